12 Top route on the new floorplan
=================================

``make route-top gds-top`` (commit 294ec01) took the floorplan of run 11 with
the banks of run 10 through the clock tree, routing, fill and the GDS merge.
The top now nearly routes: the router's count fell from 849,949 violations in
run 07 to 21,201, but it does not close.

.. image:: dmem_routed.png
   :width: 400

Clock tree and repair
---------------------

``clk`` has 533 buffers in 15 levels and ``hclk`` 4. Repair after the tree
added 7,902 buffers for setup and 10,561 for hold, and repair on the global
routes another 6,389 for hold, so the routed top holds 109,332 instances. The
hold fixes sit mostly on the slot inputs of the west strip
(``u_arbiter.g_cap_data``, -77.7 ps before repair) and on the return registers
beside the banks (``u_return.g_bank``, -35.6 ps). The slot inputs' minimum
delay of 0 is taken from the mean clock arrival of the top's registers, and
the capture registers, each slot's behind its clock gate, are clocked later
than that mean. The return registers, also behind clock gates, capture what
the banks launch from their early clock pins. A tree with less spread between
its gated and ungated leaves would spare most of these buffers.

Routing
-------

=============================================  ==================
Global routes, reserves 0.1 (M2-M5), 0.15      30,323 tracks over
(M6, M7), after repair
Detailed routing, after its sixth pass         21,201 violations
Extraction                                     refused (RCX-0577)
Setup on the global routes, SS                 -105.9 ps
Hold on the global routes                      +2.5 ps
=============================================  ==================

The router's violations after each pass: 180,830, 159,673, 86,968, 51,012,
45,665, 28,888 and 21,201. Those left are end-of-line keep-outs on M4 and M2
(2,627 and 2,432), shorts on M6 (2,205) and M2 (1,151), and cut spacing on V6
(926), and they lie where the global routes overflowed:

.. image:: dmem_congestion.png
   :width: 300

The map shows the 20,000 worst gcell edges of the global routes after
repair, binned in 2 um squares. The spine over column 2 holds the return
chain between the merges of columns 1, 2 and 3, and the channel between
columns 1 and 2 holds the south bank's read data on their way up to the
merge at the spine, the store buses' drops and the clock's rise from the
south edge. The router's worst gcells lie at (204.5, 177.2) and
(272.1, 177.1), where those channels meet the spine.

The worst setup paths on the global routes start at the scan inputs of the
south edge and end at the first scan flip-flop of the north-east banks
(``scan_in[30]`` to ``u_bank7``, -105.9 ps), which the functional mode times
against its 500 ps input budget, and at ``dma_wr_addr[10]`` into
``u_arbiter.write_blocked`` (-91.6 ps).

Trials that were stopped
------------------------

Two trials on a copy of the tree were stopped and not kept. One put the
return registers of banks 6 and 7 and the last merge into the east strip's
fence (run 11). The other placed the top at a density of 0.5 instead of 0.6,
with a site of padding beside every cell, and repaired the nets under case
analysis: its global routes overflowed by 98,266 tracks after repair, since
the padded cells spilled out of the channels, and the router's count rose to
329,513 after its third pass. That repair buffered ``bist_en`` to every bank,
but left ``test_mode`` unbuffered, since repair saw no slew to mend on it.

Not done
--------

No timing of the routed wires was read, since the layout could not be
extracted. The fixes for the top's ``bist_en`` and ``test_mode`` nets (repair
of nets under case analysis) were not in this layout.
