19 Release 1.0: make signoff from a clean checkout of commit 4c0f531
=====================================================================

Release 1.0 is commit 4c0f531. A fresh clone of it, with an empty ``build``,
ran ``SIGNOFF_RECORD=1 make signoff`` once (03:51 to 06:20 on the machine's
clock, 15 cores, 8 threads for each layout step): both levels from their
sources to GDS, the sign-off command on each, and every own check.

======================  =======  =========  =====================================================
Step                    Result   Time (s)   Why
======================  =======  =========  =====================================================
``layout-bank``         pass     312
``layout-top``          FAIL     3,839      the GDS was written; the top's SPEF view failed,
                                            extraction refused the route (RCX-0577)
``signoff-bank``        pass     2,699      ``SIGNOFF PASS dmem_bank: 28 passed``
``signoff-top``         FAIL     4,802      ``SIGNOFF FAIL dmem (not signed off): 16 passed``
``flat-timing``         FAIL     120        no wires for the top
``check-floorplan``     pass     4
``check-floorplan-top`` FAIL     16         one return register of bank 3, 0.4 um east of its column
``check-scan-bank``     pass     5
``check-scan-top``      pass     10
``check-reset-x``       pass     4
``check-reset-x-netlist`` pass   25
``check-bist-netlist``  pass     18         ``BIST_NETLIST: PASS, 10 runs``
======================  =======  =========  =====================================================

The bank
--------

The bank rebuilt from its sources gave the same layout as run 16 (the final
DEF and netlist equal byte for byte; the GDS differs in its date stamps only)
and passed every check, with the same figures: setup +32.9 ps at SS, hold +15.1 ps at
FF, 16,803 synthesized cells, 26.47 mW.

::

  SIGNOFF PASS dmem_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top
-------

::

  SIGNOFF FAIL dmem (not signed off): 16 passed; failed: power, corners, clocks, sdc,
  constrained, exceptions, record; open: routing, ir, drc, lvs, parasitics, slack, electrical

The source, function, placement, grid, macro and level checks passed (lock,
size, design, structure, bench, equiv, placement, coverage, rtl, crossings,
grid, gatesim, macros, mutants, levels, goals). The router stopped at its
45-minute limit inside its ninth pass, which it had begun with 3,196
violations, and its report of that moment holds 14,166; the sign-off's own
routing check counts 3,388 (``router_violations``). On that route:

- LVS found 430 shorts and 163 open nets, and the routing check 4,210
  markers in 41 failing items besides the opens.
- DRC judged 528 markers in 9 rules in its 274 sampled windows (M4 spacing
  156, M5 130, M6 88, V6 67, V5 44, V4 21, M7 16, M3 5, M2 1), nearly all at
  the west strip's side of the spine. The M7 width markers of run 17 are gone
  with the 0.64 um straps.
- The sign-off's extraction wrote a SPEF that its own timer refused
  (``STA-1670 ... SS.spef line 2184215, syntax error``): the net at that line
  has an empty ``*CONN`` section, one of the route's open nets. Every check
  that reads the SPEF therefore ended in an error: power, IR, parasitics,
  slack, clocks, electrical, sdc, exceptions, constrained and one item of
  corners. No timing, power or IR figure of the top came from this run.
- ``record`` failed because ``--record`` writes the figures instead of
  comparing them, so nothing failed under the pending row ``dmem:record``.
  The figures it wrote lack timing and power, so they were not taken into
  ``runs/signoff.csv``.

The own checks
--------------

``flat-timing`` timed the banks' netlists and wires with the top's gates
and no top wires: into the banks hold +11.6 ps at FF, out of them +44.6 ps,
and the top's own paths short of hold by up to 38.8 ps at SS for want of
their wire delay. ``check-floorplan-top`` found
``u_return.g_bank[3].tag[1]`` at x = 204.66 um, 0.37 um beyond the 12 um
that the rule allows beside bank 3, where legalization moved it out of its
fence. The scan shift through all 48 chains, the four-state reset checks and
the BIST runs on the final netlists passed.

What the release does not have
------------------------------

The top is not signed off, and its pending rows stand (``signoff/pending``).
The later commits of this record's series change the top's flow (runs 20 and
21): leaf-by-leaf scan chains, padding of missed holds only, the scan inputs'
setup false path with its proof, the router stopped after eight passes, and a
new grid. None of them is in release 1.0.
