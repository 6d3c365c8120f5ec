20 Top hold buffers: scan links between leaves, and padding of ends that met hold
==================================================================================

The top's layouts carried 11,619 hold buffers (run 18) and 18,919 (run 19),
where the review asked for a tenfold cut. This run reads where they come
from and removes two causes. The layouts were made by ``make`` with 8
threads from the flow of commit 4c0f531 with the changes named below, in
trial folders outside the repository; none of them was signed off.

Where the hold buffers come from
--------------------------------

Run 18's tree-stage database (``7_cts.odb``) was timed at FF alone on
placement estimates, with its 7,166 hold buffers taken out again and the
constraints read after the estimates. 3,000 to 4,300 ends then fell below
the 5 ps margin, worst at -52 ps. The largest groups:

=================================================  =====  ===========
Startpoint to endpoint                             Ends   Worst (ps)
=================================================  =====  ===========
``u_return.g_entry`` to ``g_entry`` SI (scan)      847    -10.2
slot write data to ``g_cap_data`` D                687    -46.6
``g_cap_data`` to ``g_st_data`` D                  548    -20.8
``g_st_data`` to ``g_st_data`` SI (scan)           433    -27.8
``g_port`` to ``g_port`` SI (scan)                 231    -5.4
``g_cap_data`` to ``g_cap_data`` SI (scan)         218    -12.0
``dma_wr_data`` to ``write_data`` D                200    -34.4
=================================================  =====  ===========

All 2,541 scan links that missed joined flip-flops on two different leaves
of the tree, and no link within one leaf missed: the chains were stitched by
placement before the tree stood, so a link between leaves meets their skew
with no common path to take back. The port groups follow from the budgets: a
port's minimum delay of 0 counts from the early arrival of its reference
register (5% below its mean), while the capture register is judged at its
late arrival, with no common-path credit between the two, some 40 ps in
all. The capture-to-store group comes from the slot capture gates, which
are clocked early on purpose (see the specification's clocking section).

Scan chains leaf by leaf
------------------------

``flow/scan_reorder.tcl`` now orders each chain's flip-flops leaf by leaf
once the tree stands (first trial, folder ``t20``). The links between leaves
fell from 5,202 to 1,117, the ends that the tree stage's two hold passes
found from 4,465 to 2,741, and its hold buffers from 7,166 to 4,547.

Padding of ends that met the margin
-----------------------------------

On the global routes the repair padded every end within the 5 ps margin,
also those that met it. In ``t20`` its last pass found 401 ends, the worst
at -0.1 ps, and placed 6,091 hold buffers for them. Two trials went on from
``t20``'s tree stage to the global routes after repair
(``make global-route-top``):

==========================================  ==========  ==========  ============
Global routes after repair                  t20         margin 0    missed only
==========================================  ==========  ==========  ============
ends in the last hold pass                  401         14          401
hold buffers of the last pass               6,091       5,085       449
hold buffers in the layout                  12,675      11,646      7,010
setup, SS (ps)                              -209.1      -160.3      -158.8
hold (ps)                                   +3.2        -7.2        -11.0
==========================================  ==========  ==========  ============

A margin of 0 left the padding as it was. Padding only the ends that miss
(the top's ``hold_padding`` setting, ``missed_only``) took 5,642 buffers off,
and is now the top's choice at every stage; the bank keeps its repair. The
holds that the global routes then leave are for the ECO stage on the route's
extraction.

Routes
------

``t20`` was routed to the end. Its router left 3,397 violations after its
eighth pass and 4,007 when its 45-minute limit cut the ninth pass short, the
same pattern as runs 18 (4,229 and 5,041) and 19 (3,196 and 14,166). The top's
router now stops after eight passes. Extraction refused the route
(RCX-0577), so its timing was read on the global routes: setup -159.9 ps at
SS from ``u_arbiter.g_st_data[2].data[505]`` to ``u_bank7`` (the south row's
store bus to the farthest bank) and -146.7 ps from ``scan_in[28]`` into
``u_bank7``'s chain, hold -3.2 ps.

=============================================  ==========  ==========  ==========
Figure                                         run 18      run 19      t20
=============================================  ==========  ==========  ==========
hold buffers, tree stage                       7,166       7,688       4,547
hold buffers, route stage                      4,483       16,434      8,128
hold buffers in the routed layout              11,619      18,919      12,652
cells in the routed layout                     88,999      94,653      89,618
router violations after eight passes           4,229       3,196       3,397
router violations at the time limit            5,041       14,166      4,007
=============================================  ==========  ==========  ==========

Not done
--------

No trial of this run was signed off. The scan reorder's chains were checked
by the chain trace and the shift simulation on run 21's final netlists.
The port groups and the capture-to-store group keep their hold buffers, so
the tenfold cut is not reached by these two changes.
