24 Sign-off of the bit-sliced top
=================================

``make signoff`` on commit 844fe58, in a build folder that started empty,
with 8 threads for each layout and the sign-off (4 for the bank's beside
the top's layout). It rebuilt both levels to GDS and ran the sign-off command
and every own check on them.

=========================  ======  ========  ===============================================
Step                       Result  Time (s)  Note
=========================  ======  ========  ===============================================
``layout-bank``            pass    377
``layout-top``             FAIL    2,362     GDS written; the SPEF view failed (``RCX-0577``)
``signoff-bank``           pass    2,499     ``SIGNOFF PASS dmem_bank: 29 passed``
``signoff-top``            FAIL    8,128     stopped, see below
``flat-timing``            FAIL    138       no extracted wires for the top
``check-floorplan``        pass    4
``check-floorplan-top``    FAIL    24        one return register out of place
``check-scan-bank``        pass    7
``check-scan-top``         pass    14
``check-scan-inputs``      pass    19
``check-reset-x``          pass    8
``check-reset-x-netlist``  pass    27
``check-bist-netlist``     pass    23
=========================  ======  ========  ===============================================

The bank was rebuilt from the same sources as in run 16 and passes every
check again.

Route
-----

The global routes overflowed by 3,001 tracks before repair and 3,498 after
it (tracks over, summed from the global router's congestion reports), against
2,160 and 2,130 for the trial at density 0.45 of run 23, from which this flow
differs by the merge fences at 120 um and the held cells' row rounding. The
detailed router ended its eight passes with 1,727 violations and its final
count with 2,579:

::

  [WARNING DRT-9910] 2579 violations are left after 8 rounds; this call does not close the route.
  47 at ( 31.62 148.34 ) - ( 32.93 149.72 ): more nets than tracks
  40 at ( 30.24 148.54 ) - ( 31.68 149.71 ): more nets than tracks
  38 at ( 30.37 151.30 ) - ( 31.57 152.41 ): more nets than tracks

The global router's tightest area is (45.6, 145.9) um, at 146% of what the
detailed router can fill, where bank 1's west edge meets the west strip 36 um
below the spine. In the square from x = 38 to 52 um and y = 135 to 165 um,
679 of the 760 congested gcells are short of horizontal tracks, and the nets
through them are the store and DMA write buses: of the 6,755 nets that the
report lists in those gcells (a net once for each gcell), 3,020 reach bank
pins from unnamed cells such as the inverters after the store copies, 1,354
belong to the store copies, and 2,020 join only unnamed cells (buffers and
logic). The bank's west edge carries 560 store and DMA
write pins between 0 and 90 um from its spine edge, and the copies that drive
them stand in the 15 um next to it, so the buses leave the strip on M4 and M6
in the 90 um nearest the spine in both rows, where M6 also carries the
straps.

The extraction refused the route (732 faults of the layout), so the ECO stage
made no repair, and the top has no SPEF view. On the global routes the top
read -339.6 ps at SS and hold -46.3 ps before the hold repair, which added
3,808 buffers to the 2,683 of the tree stage: 6,491 hold buffers in the
routed top of 82,674 cells (4,712 in run 22).

.. image:: dmem_routed_run24.png
   :width: 400

.. image:: dmem_congestion_run24.png
   :width: 400

The second picture is the congestion after repair, red at 32 tracks over
in a 2 um pixel.

Sign-off of the top
-------------------

The top passed lock, design, size, structure, bench, coverage, placement,
crossings (13 of 13 with the scan inputs' entry), equivalence, rtl, gate-level
simulation, mutants, grid, macros, power and corners. These failed:

==============  ==========================================================
Check           Figure
==============  ==========================================================
parasitics      5 of 72,362 loaded nets without full parasitics, the
                router's open nets
electrical      215 pins over their slew at SS, 109 at TT, 85 at FF; worst
                0.626 ns at ``u_arbiter.g_st_data[0].data[426]/D``
                against 0.32 ns
slack           setup -171.5 ps at SS (599 endpoints, -18.38 ns), output
                ``dma_wr_ready`` -46.8 ps, hold -0.1 ps at FF
                (``slot0_wdata[36]``), the same in every mode
lvs             272 shorts and 5 open nets
drc             565 judged markers in nine rules (M4 spacing 232, M5 142,
                M6 58, V6 47, V5 42, V4 17, M7 16, M3 corner 7, M2 corner
                4), all between x = 24 and 40 um and y = 133 and 175 um
==============  ==========================================================

::

  fail setup/func/SS: -0.17154 ns (at least 0), u_arbiter.u_replay.head_index[1]$_SDFF_PP0_/QN
    to u_arbiter.ev_queued[1]$_SDFF_PP0_/D; 599 of 31303 endpoints miss, by 18.38 ns in all

The worst path is the grant-to-replay loop. Its cells lie at heights of
249.8, 160.7, 146.6, 225.4, 184.4 and 118.5 um in the west strip, so its
wires run some 130 um up and down the strip four times, in 1.21 ns from the
replay head to ``ev_queued``. The arbiter's fence was the whole strip above
its south end, and at density 0.45 the placer spread each bank's arbiter
along it in bank order. The slew misses are the capture registers' wires to
their row copies across the same strip.

The top's sign-off was stopped after 8,128 s to free memory for run 25's,
while three timing audits at SS had run for over 75 minutes each and held
with the rest some 20 GB. The checks still to report, among them IR drop and
routing, gave no figure, so this run has no IR figure of its own and the
IR row keeps run 22's.

Floorplan check
---------------

The top's check found ``u_return.g_bank[5].tag[0]`` 35.4 um east of its
bank's column, at x = 310.8 um. Global placement had put it in its fence at
x = 274.8 um, and legalization 0.23 um from there; the wire length pass after
legalization then moved it along the spine. The detailed placement stage now
holds the 2,128 return registers in their legal places through that pass
(commit 9c5a2a4), and the check passes on the same placement.

Trials
------

Three trials on this flow were judged on their global routes (8 threads):

==============================================================  ===========  ===========  =======
Trial                                                           over before  over after   hold
                                                                repair       repair       buffers
==============================================================  ===========  ===========  =======
this run                                                        3,001        3,498        6,491
store copies 3.2 um apart instead of 1.6 um                     3,603        3,606        6,805
merge fences at 126 um, return registers held (commit 9c5a2a4)  2,249        1,800        6,216
arbitration core in its own box (commit 3b62f75, run 25)        1,909        2,882        5,614
==============================================================  ===========  ===========  =======

Spreading the store copies moved the same wires further into the strip and
routed worse. With the fences at 126 um the routes overflowed less, but the
fence then reaches 132 um from the spine's middle, and 15 tag and error
registers of banks 3, 4, 6 and 7 stood 0.1 to 2.0 um beyond the floorplan
check's 130 um, so the fences stay at 120 um.

The arbitration core's box is the fix for the loop: on its global routes
setup read -127.9 ps (TNS -4.4 ns) against -339.6 ps (TNS -70.5 ns) on this
run's, and it was laid out and signed off as run 25.
