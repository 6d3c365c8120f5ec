13 Top sign-off on the new floorplan
====================================

``signoff run signoff/dmem.toml --record -j 8`` (commit b336dfb, on the
layout of run 12 and the banks of run 10) judged the top in all three modes at
SS, TT and FF, to its end in 173 minutes. Unlike run 09, it went through its
DRC (all 274 sampled windows, in about an hour) and its timing audits (about
110 minutes, one port at a time in each mode). Verdict: ``SIGNOFF FAIL``, 19
checks passed.

Lines from the report::

    PASS  bench        16 of 16 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 222 s
    FAIL  crossings    12 of 13 items passed, 319 s
            fail pending/*: nothing fails under the pending row dmem:crossings: remove the row
    PASS  mutants      2 of 2 items passed, 1049 s
    OPEN  lvs          5 of 7 items passed, 1260 s
            fail shorts: 956 shorts
            fail opens: 5 of 99019 nets open
    FAIL  parasitics   0 of 3 items passed, 2397 s
            fail SS: 6 of 98976 loaded nets have no or partial parasitics (unrouted or open?)
    OPEN  electrical   10 of 19 items passed, 2398 s
            fail slew/func/SS: 53 pins over; worst u_bank7/test_mode 3.42 ns (at most 0.3199)
    OPEN  slack        58 of 63 items passed, 2403 s
            fail setup/func/SS: -0.087446 ns (at least 0), dma_wr_addr[10] to u_arbiter.write_blocked$_DFF_P_/D; 5 of 31351 endpoints miss
            fail hold/func/FF: -0.002564 ns (at least 0), u_return.g_bank[3].data[5]$_DFF_P_/QN to u_return.g_bank[2].data[37]$_DFF_P_/SI; 4 of 31351 endpoints miss
    OPEN  drc          3 of 12 items passed, 4801 s
    OPEN  ir           0 of 2 items passed, 8836 s
            fail drop/VDD: 7.2595 % (at most 1.8), 45.7 mV at u_bank6 (319.36, 275.13)
            fail drop/VSS: 7.3114 % (at most 1.8), 46.1 mV at u_bank2 (157.6, 275.124)
    OPEN  clocks       21 of 24 items passed, 8890 s
            fail slew/func/TT: 72.303 ps (at most 60), u_return.g_bank[4].data[71]$_DFF_P_/CLK; 3 of 10941 pins over
    PASS  constrained  26 of 26 items passed, 8890 s
    PASS  sdc          30 of 30 items passed, 8896 s
    OPEN  routing      3 of 44 items passed, 10364 s
            fail opens: 6 of 99017 signal nets open
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row dmem:levels: remove the row
    PASS  goals        7 of 7 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row dmem:record: remove the row
    SIGNOFF FAIL dmem (not signed off): 19 passed; failed: crossings, parasitics, levels, record; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Passed: lock, size, design, structure, bench, equiv, coverage (top 99.3% of
lines, 97.8% of branches), placement, rtl, gatesim, mutants, power (262.6 mW
on the workload at SS, each bank counted with the 26.9 mW of its own run),
grid, macros, corners, exceptions, constrained, sdc and goals. The levels
check found the bank's report of run 10 passing on the same GDS, and the
record check wrote the top's figures to ``runs/signoff.csv``; both, and the
crossing check, failed only because their rows in ``signoff/pending`` had
nothing left under them, and those rows were removed. The crossing check
passes on its own items. The core reset's
immediate assertion beyond its synchronizer is listed with its reason, and
the check says so: "listed with a reason, and not verified: other/rst_n".
Its only failure is that the pending row for it has nothing left under it.

What fails
----------

==========================  ======================  ===========================
Check                       Run 09 (layout 07)      Run 13 (layout 12)
==========================  ======================  ===========================
setup, SS                   -216.8 ps, 458 ends     -87.4 ps, 5 ends
hold, FF                    -7.7 ps                 -2.6 ps, 4 ends
LVS shorts                  837                     956, and 5 opens
DRC, judged rules           not reached             3,304 markers in 9 rules
electrical                  3.1 ns slew             3.42 ns slew, 53 pins
IR, VDD / VSS               6.91% / 7.13%           7.26% / 7.31%
clock pin slew, TT          not reached             72.3 ps on 3 of 10,941 pins
==========================  ======================  ===========================

The DRC markers that the check judges lie where the router left its
violations: M4 spacing (1,390), M5 (602), M6 (476), V6 (386), V5 (173), M7
(124), V4 (94), M3 (57) and M2 (2). Another 323,131 markers fall in 15 rules
that stock blocks break too, which the check does not judge. The shorts and
opens of the LVS check, the six nets without parasitics, and the routing
check's 6 open nets and 25,397 markers in 40 rules are the same router
violations.

Timing is nearly met on the sign-off's own extraction of this layout, shorts
and all. The worst setup misses run from ``dma_wr_addr[10]``, with its
610 ps budget, to the arbiter's ``write_blocked`` (-87.4 ps) and
``read_first_blocked`` (-51.1 ps) in the west strip, and from ``scan_in[30]``
to the first scan flip-flop of ``u_bank7`` (-31.1 ps), which the functional
mode times against its 500 ps budget. The four hold misses are scan paths
between the return registers of banks 3 and 2, in the channel east of
column 1. The slew at the banks'
``test_mode`` pins is that of a net which case analysis holds, which repair
never buffered (run 12's trial buffered ``bist_en`` but not ``test_mode``).

The IR drop is as in run 09. About half of it at a bank's terminal lies in
the bank's own M5 strap between the top's M6 straps, 20.7 um apart (0.96 mA
along 5.6 um of a 0.12 um strap in run 09's currents), and the rest in the
grid above. The top's own cells drop 3.4% on VDD, worst in the north of the
east strip.

Own checks
----------

Run on the final netlists of runs 10 and 12, each with its twin on a bad
input:

=====================  ===============================================  ===============================
Check                  Result                                           Bad input
=====================  ===============================================  ===============================
check-scan-top         48 chains, 2,190 shifts, pass                    fails on the cut copy
check-scan-bank        4 chains, pass                                   fails on the cut copy
check-reset-x          pass, three seeds                                fails without the count reset
check-floorplan-top    7 misses: some return registers of seven banks   fails on a turned bank
                       lie beyond 130 um of the spine or 12 um beside
                       their bank
flat-timing            fails: no extracted wires at the top; into the   (run 09)
                       banks setup +435.3 ps (SS), hold -1.1 ps (FF,
                       ``dma_data[5]`` into bank 0's queue)
=====================  ===============================================  ===============================

Not done
--------

The top's routing still leaves 21,201 router violations (run 12), so LVS,
DRC, parasitics and part of the timing fail on faults of the layout rather
than of the design. The hot spots and their cause are in runs 11 and 12.
