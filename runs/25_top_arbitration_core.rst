25 Top with the arbitration core in its own box
==============================================

Commit 3b62f75, laid out and signed off by ``scripts/signoff.sh`` (the
script of ``make signoff``) in a trial folder, with 8 threads for each layout
and the top's sign-off. The bank's layout and the top's synthesis were
copied from run 24's build, whose inputs are the same, and every later stage
was built there.

Cause and fix
-------------

Run 24's sign-off found the grant-to-replay loop 171.5 ps short at SS, its
path running up and down the west strip, because the arbiter's fence was the
whole strip and the placer spread each bank's arbiter along it. The
arbitration core (the arbiter's fence less the data registers of edges 0
and 1 and the logic that feeds only them) now has its own box at the spine's
height, on the strip's west side with 12 um left clear beside the banks,
and the data registers keep the whole strip:

::

  global place: arbitration core 3037 um2 in 28.7 x 192.3 um, 4230 data cells (1182 um2) over the strip

The detailed placement stage also holds the return registers through the
wire length pass (commit 9c5a2a4).

Layout
------

==========================================  ==========  ==========
Figure                                      run 24      run 25
==========================================  ==========  ==========
setup after the tree, before repair (ps)    -88.2       -33.8
setup on the global routes (ps)             -339.6      -127.9
setup TNS on the global routes (ns)         -70.5       -4.4
overflow before repair (tracks)             3,001       1,909
overflow after repair (tracks)              3,498       2,882
router violations after eight passes        1,727       355
router violations at its end                2,579       442
hold buffers                                6,491       5,614
cells in the routed layout                  82,674      79,841
==========================================  ==========  ==========

Of the 442 violations, 420 lie in the west strip between y = 140 and 180 um,
inside the core's box and beside the banks, and the congestion map shows
the rest of the overflow at the strip's west edge, where the slot control
pins enter the box:

::

  20 at ( 14.39 155.66 ) - ( 15.47 156.51 ): more nets than tracks
  16 at ( 33.25 164.34 ) - ( 34.26 165.44 ): more nets than tracks
  Cells under those on the low layers: 9 AO32x1_ASAP7_75t_L, 7 SDFHx1_ASAP7_75t_L, 5 AO221x1_ASAP7_75t_L, ...

Two neighbours of the box were judged on their global routes:

===================================================  ===========  ===========  ==========
Box                                                  over before  over after   setup on
                                                     repair       repair       the routes
===================================================  ===========  ===========  ==========
0.55, 12 um clear (this run): 28.7 x 192.3 um        1,909        2,882        -127.9 ps
0.45, 12 um clear: 28.7 x 235.0 um                   1,920        2,173        -282.2 ps
0.55, 16 um clear: 24.7 x 223.4 um                   3,691        3,490        -156.7 ps
===================================================  ===========  ===========  ==========

Neither was better on both counts, so the box stays as it is.

The flow's extraction still refused the route (145 faults of the layout), so
the ECO stage made no repair and the top has no SPEF view.

.. image:: dmem_routed_run25.png
   :width: 400

.. image:: dmem_congestion_run25.png
   :width: 400

The congestion picture is after repair, red at 22 tracks over in a 2 um
pixel.

Sign-off
--------

=========================  ======  ========  ===============================================
Step                       Result  Time (s)  Note
=========================  ======  ========  ===============================================
``layout-bank``            pass    67        built in run 24's folder, repeated here
``layout-top``             FAIL    1,322     GDS written; the SPEF view failed (``RCX-0577``)
``signoff-bank``           pass    2,767     ``SIGNOFF PASS dmem_bank: 28 passed``
``flat-timing``            FAIL    142       no extracted wires for the top
``check-floorplan``        pass    6
``check-floorplan-top``    pass    24        every return register within the rule
``check-scan-bank``        pass    8
``check-scan-top``         pass    13
``check-scan-inputs``      pass    14
``check-reset-x``          pass    6
``check-reset-x-netlist``  pass    29
``check-bist-netlist``     pass    18
=========================  ======  ========  ===============================================

Flat timing without the top's wires meets hold across the crossings (into
the banks +14.8 ps at FF, out of them +32.6 ps), and the top's own paths
miss hold by up to 25.1 ps at SS for want of their wire delay.

The bank's sign-off, repeated beside the top's layout, passed again
(``SIGNOFF PASS dmem_bank: 28 passed``; the lock check was reported not
applicable in the trial folder, and it passed in run 24 and in CI). The top's sign-off
passed size, design, structure, bench, coverage, equivalence, crossings, rtl,
gate-level simulation, mutants, placement, grid, macros, power and corners,
and failed these, against run 24:

==============  ==================================  ==================================
Check           run 24                              run 25
==============  ==================================  ==================================
slack           setup -171.5 ps (599 endpoints,     setup -84.5 ps (47 endpoints,
                -18.38 ns), ``dma_wr_ready``        -0.63 ns) in func and bist; hold,
                -46.8 ps, hold -0.1 ps              outputs and shift met
electrical      215 pins over their slew at SS,     102 pins at SS, 31 at FF, worst
                worst 0.626 ns                      0.555 ns; one output 25.8 fF
                                                    against 23.04 fF
lvs             272 shorts, 5 opens                 65 shorts, 2 opens
parasitics      5 nets without full parasitics      2 nets
drc             565 judged markers in nine rules    109 in nine rules
==============  ==================================  ==================================

::

  fail setup/func/SS: -0.084458 ns (at least 0), u_arbiter.cap_tag_low[20]$_DFF_P_/QN
    to u_arbiter.inject_used$_SDFF_PP0_/D; 47 of 31303 endpoints miss, by 0.6325 ns in all

The top's sign-off had run for 2 h 30 min and was still in its three
timing audits at SS when this record was last written; its IR drop and
routing checks had not reported, so run 25 gives no IR figure and no
``SIGNOFF`` line, and the signoff-top step has no result here.

The slew misses are the capture registers' wires to their row copies, as in
run 24. The DRC markers and the router's violations lie in the same place,
in the west strip beside the spine.
