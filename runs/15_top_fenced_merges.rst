15 Top route with fenced merges and the denser grid
====================================================

``make gds-top route-top`` on the flow of commit acaa768 (comments of
``flow/dmem/settings.tcl`` aside) took the banks of run 16 through the whole
top flow: each column's merge fenced with its return registers in the channel
east of its column, reserves of 0.1 on M2 to M5 and 0.15 on M6 and M7, the
grid with M6 pairs every 10.7 um and 2.0 um M8 and M9 straps every 5.4 um,
the crosstalk cure off, the kit's hold buffers, the slot capture gates one
buffer early and the static nets treed. A second run with the old grid (M6
pairs every 20.7 um, 1.6 um M8 and M9 straps every 10.8 um) went beside it on
a copy and is not kept.

.. image:: dmem_routed_run15.png
   :width: 400

Routing
-------

=============================================  ============  ============  ============
Figure                                         run 12        run 15        old grid
=============================================  ============  ============  ============
global routes after repair, tracks over        30,323        11,341        5,389
router's count after its first pass            180,830       59,136        n/a
router's count at its time limit               21,201        2,326         1,376
setup on the global routes after repair, SS    -105.9 ps     -729.4 ps     -311.2 ps
setup on placement estimates, SS               n/a           -21.3 ps      n/a
hold buffers (tree stage, route stage)         10,870,       7,445,        8,127,
                                               6,389         16,742        10,631
instances after routing                        109,332       92,349        96,180
=============================================  ============  ============  ============

The fences took the router's count down ninefold. What is left lies in two
places: where the west strip's buses enter the spine and the first column
(x 0 to 80 um, y 200 to 240 um, 2,302 of the 3,191 markers written), and
along the bottom rows near the south pins. The denser grid costs global
route capacity (11,341 against 5,389 tracks over) but leaves a few hundred
more router violations, and it is kept for the drop. Extraction refused the
layout (RCX-0577), so the ECO stage passed it on unchanged.

.. image:: dmem_congestion_run15.png
   :width: 300

The map shows the global routes after repair, binned in 2 um squares: the
west strip beside the spine and the channel between columns 0 and 1, where
the first merge's fence holds banks 0 and 1's return registers.

Timing
------

On the global routes the return chain misses setup by up to 729 ps, from a
return register of column 0 through the four merges to the return port
registers. Each merge's gate (one ``AO221`` for each bit and lane) drives the
80 um to the next merge with no repeater, 190 to 230 ps a stage, where the
placement estimate on M5 saw some 60 ps, so the repair before routing left the
chain alone. A trial that forced repeaters on every net over 60 um from
placement on and kept them through setup repair added 24,115 buffers, took
the global routes to 30,701 tracks over, and still read -728.6 ps on them; it
was stopped and not kept.

The repair on the global routes added 16,742 hold buffers, against 7,445 at
the tree stage: on the global routes the clock wires move the skew between
the gated subtrees, and hold at FF read -66.3 ps before that repair.

Floorplan check
---------------

``check-floorplan-top`` (run on the placed DEF) passes every item but one:
``u_return.g_bank[7].tag[5]`` lies at y = 51.8 um, 130.2 um from the spine,
0.2 um beyond the rule, since its fence ended exactly at 130 um and
legalization after the fences moved it. The fence now ends 4 um inside the
rule (``merge_reach`` 120 um), which has not been laid out yet. The scan
chains, pins, straps and bumps pass.

IR drop, the flow's analysis
----------------------------

``make ir-top`` on a copy of this layout (the route's wires estimated, since
it has no extraction), at 1.25 times the virus power, with the banks of run
16 (``make ir-bank``):

=====  ======================  ======================  =========
Rail   Grid of run 12          This grid               Top share
=====  ======================  ======================  =========
VDD    26.6 mV (4.22%)         8.45 mV (1.34%)         14.18 mV
VSS    34.2 mV (5.42%)         9.14 mV (1.45%)         (2.25%)
=====  ======================  ======================  =========

.. image:: dmem_ir_flow_VSS_run15.png
   :width: 300

Each bank instance, as the top's drop at its terminals plus the bank's own
(0.38 mV on VDD and 0.51 mV on VSS), against 3% at 1.25x:

=======  ==============  ==============
Bank     VDD             VSS
=======  ==============  ==============
u_bank0  6.74 mV, 1.07%  7.40 mV, 1.17%
u_bank1  6.23 mV, 0.99%  6.59 mV, 1.05%
u_bank2  6.96 mV, 1.10%  7.11 mV, 1.13%
u_bank3  5.99 mV, 0.95%  6.19 mV, 0.98%
u_bank4  6.41 mV, 1.02%  7.07 mV, 1.12%
u_bank5  5.91 mV, 0.94%  6.16 mV, 0.98%
u_bank6  6.92 mV, 1.10%  9.65 mV, 1.53%
u_bank7  7.15 mV, 1.14%  8.22 mV, 1.30%
=======  ==============  ==============

No window passed the hot-spot stage's threshold (80% of the share), at either
level, so the stage wrote both layouts unchanged: before and after it the
drops, setup (-18.0 ps SS on placement estimates at the top), hold (+6.7 ps
FF), skew and placement are the same, and no cell moved. The flow's analysis
has read 1.7 to 2.6 times less than the sign-off on earlier layouts, so these
figures rank the grids; the sign-off's own is in run 17.

Not done
--------

The ECO stage could not run, since the route has no extraction. No timing of
the routed wires was read by the flow; the sign-off's own extraction is in
run 17.
