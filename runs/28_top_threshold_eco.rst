28 Sign-off of run 26's route, and threshold swaps on it
========================================================

Run 26's routed top (the flow of commit c094236, with the bank of run 24) was
signed off as it stood, and the ECO stage of commit 996255d was run on the
same route in a copy of its folder, with 8 threads. The flow of commit
854c752, which takes back run 27's bank pins and bank clock pins, is that of
c094236 with this ECO stage, so it rebuilds this layout.

Sign-off of run 26's route
--------------------------

The whole sign-off ran on the route with its 6 router violations, all
shorts between a top wire's end and a north bank's blockage beside an M5
pin:

==============  ====================================  ===================================
Check           run 25                                run 26's route
==============  ====================================  ===================================
lvs             65 shorts, 2 opens                    passed
drc             109 judged markers in nine rules      passed (274 sampled windows)
parasitics      2 nets without full parasitics        passed
slack           setup -84.5 ps (47 endpoints)         setup -85.4 ps (47 endpoints)
electrical      102 pins over their slew at SS        101 pins at SS, 1 output 25.8 fF
==============  ====================================  ===================================

::

  FAIL  lvs          7 of 8 items passed, 1890 s
          fail pending/*: nothing fails under the pending row dmem:lvs: remove the row
  FAIL  drc          3 of 4 items passed, 5528 s
          fail pending/*: nothing fails under the pending row dmem:drc: remove the row
  fail setup/func/SS: -0.085362 ns (at least 0), u_arbiter.cap_tag_low[20]$_DFF_P_/QN
    to u_arbiter.inject_used$_SDFF_PP0_/D; 47 of 31303 endpoints miss, by 0.6479 ns in all

The router's six shorts are against the bank's blockage, not against metal
of another net, so neither the merged GDS's trace nor the deck sees them.
The run also passed size, design, structure, bench, coverage, equiv,
crossings, rtl, gatesim, mutants, placement, grid, macros and corners.
Power and IR ended in errors, since no report of the bank's own sign-off
stood in that folder (they were run again after the swaps, below). Routing,
clocks, sdc, constrained, exceptions, levels, goals and record had not
ended after three hours, with the timing audits at SS still running, and
their results are not known.

Threshold swaps on the route
----------------------------

The ECO stage's earlier repairs resized or buffered cells, which moved their
neighbours in the arbitration core's box and broke the route there (runs 26
and 27). Swapping a cell between LVT and SLVT keeps its place, size and pins,
so the ECO stage of commit 996255d swaps thresholds only, aims at 10 ps of
setup and pads no hold:

::

  [INFO RSZ-0051] Resized 31 instances: 0 up, 0 up match, 0 down, 31 VT
  eco: 64 nets routed again
  [WARNING DRT-9910] 6 violations are left after 0 rounds; this layout does not close.

The repair removed the wires of the swapped cells' nets, and the router laid
those 64 nets again with no new violation. On the flow's extraction:

===========================  ===========  ===========
Figure                       route        after swaps
===========================  ===========  ===========
setup at SS (ps)             -132.7       -45.0
setup TNS (ns)               -3.22        -1.58
hold, worst corner (ps)      -5.8         -5.8
router violations            6            6
===========================  ===========  ===========

The swaps stop at -50.9 ps on the repair's own estimate, and a second trial
with a higher price of period against area (``set_opt_config
-area_per_period 30``, not kept) found no further swap that gained.

Sign-off after the swaps
------------------------

The layout after the swaps was finished, merged to GDS and judged by the
sign-off's timing, parasitics, LVS and routing checks (``--only``), and
flat timing ran in the func mode at SS and FF:

::

  fail setup/func/SS: -0.022608 ns (at least 0), u_arbiter.u_replay.entry_valid[4]$_SDFF_PP0_/QN
    to u_arbiter.ev_queued[1]$_SDFF_PP0_/D; 40 of 31303 endpoints miss, by 0.3986 ns in all
  FAIL  lvs          7 of 8 items passed, 945 s
          fail pending/*: nothing fails under the pending row dmem:lvs: remove the row

==========================  ====================  ====================
Figure                      run 26's route        after the swaps
==========================  ====================  ====================
setup at SS, sign-off       -85.4 ps, 47 ends     -22.6 ps, 40 ends
setup TNS, sign-off         -0.648 ns             -0.399 ns
hold and output budgets     met                   met
slew at SS                  101 pins              101 pins
LVS, parasitics             passed                passed
flat setup at SS (top)      -132.7 ps             -53.8 ps
flat hold at FF             -11.3 ps              -10.9 ps
==========================  ====================  ====================

The flat hold misses are the slot inputs' capture registers, judged against
the mean arrival of all registers, which the banks' registers pull down
(run 27). Every path across the banks' boundaries meets setup and hold in
flat timing (into the banks setup +17.4 ps at SS, hold +88.8 ps at FF; out
of them hold +11.4 ps at FF).

The slew misses are unchanged: the store copies' inputs at the end of the
capture-to-copy wires across the west strip (0.555 ns against 0.32 ns). The
swaps do not touch them, and a repeater there would move cells in the box.

Power and IR drop were judged after the swaps with the bank's sign-off
report beside them (the bank of run 24, signed off again here, 28 passed):

::

  fail drop/VDD: 2.1971 % (at most 1.8), 13.8 mV at u_bank7 (319.36, 89.1)
  fail drop/VSS: 2.0354 % (at most 1.8), 12.8 mV at u_bank1 (76.816, 89.105)
  PASS  power        4 of 4 items passed, 911 s
          note: each dmem_bank counts with the 26.47 mW of its own run

The total is 243.5 mW at the workload. A first IR run on run 26's route read
0.69% and 0.76%, but it had no bank report that matched the bank's GDS, so
it counted the banks with no power (``macro_power_mw`` 0) and is not a
figure of the design. The drop at 1x stays some 0.4 points over the top's
share, as in run 22.

Not done
--------

DRC and the sign-off's remaining checks ran on run 26's route before the
swaps, not after them; the swaps moved no cell and the router laid 64 nets
again with no new violation. Flat timing in the bist and shift modes and the
own scan, reset and BIST simulations were not run on this layout. The whole
``make signoff`` of commit 854c752 was not run in this session.
