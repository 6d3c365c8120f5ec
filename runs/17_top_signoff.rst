17 Top sign-off of the fenced merges
====================================

``signoff run signoff/dmem.toml -j 6`` on the layout of run 15 (commit
acaa768 with the bumps of commit ccdd599), with the banks of run 16.

Result
------

**SIGNOFF FAIL**, 21 checks pass, in 181 minutes. The clock check passes on
the design: its one failing item is the pending row of run 13 for the clock
pins' slew, which no longer fails and is removed. The record check fails
because the top's figures moved with the new layout (cell area 10,056
against 14,570 um2, power 246.0 against 262.6 mW, setup and wire length),
which the next whole run is to record.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 132 s
    PASS  design       14 of 14 items passed, 133 s
    PASS  structure    7 of 7 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 389 s
    PASS  crossings    12 of 12 items passed, 516 s
    PASS  placement    4 of 4 items passed, 595 s
    PASS  rtl          6 of 6 items passed, 874 s
    PASS  bench        16 of 16 items passed, 945 s
    PASS  coverage     3 of 3 items passed, 985 s
    PASS  gatesim      24 of 24 items passed, 1125 s
    PASS  mutants      2 of 2 items passed, 2402 s
    PASS  grid         7 of 7 items passed, 2409 s
    OPEN  lvs          5 of 7 items passed, 2577 s
    PASS  macros       7 of 7 items passed, 2762 s
    PASS  power        4 of 4 items passed, 2780 s
    OPEN  parasitics   0 of 3 items passed, 3156 s
    OPEN  electrical   1 of 19 items passed, 3157 s
    OPEN  slack        57 of 63 items passed, 3163 s
    PASS  corners      14 of 14 items passed, 3163 s
    OPEN  ir           0 of 2 items passed, 3461 s
    OPEN  drc          3 of 13 items passed, 6368 s
    OPEN  routing      3 of 43 items passed, 9043 s
    PASS  exceptions   3 of 3 items passed, 10820 s
    FAIL  clocks       24 of 25 items passed, 10820 s
    PASS  constrained  26 of 26 items passed, 10821 s
    PASS  sdc          30 of 30 items passed, 10833 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    FAIL  record       19 of 23 items passed, 0 s
    SIGNOFF FAIL dmem (not signed off): 21 passed; failed: clocks, record; open: routing, ir, drc, lvs, parasitics, slack, electrical

What passed
-----------

The source, function and equivalence checks pass on the new RTL (bench 16
runs, mutants, coverage of 99.3% of lines and 98.2% of branches, gate-level
simulation, equivalence), and so do the crossings, placement, the grid,
power (246.0 mW), corners, the macros, the exceptions, constraints and SDC,
and the clocks: the three clock pins at 72.3 ps of slew at TT in run 13 are
within 60 ps now, and the port registers sit within the port skew. Hold is met in every mode at SS, TT and FF,
where run 13 missed it by 2.6 ps at FF. The shift mode meets setup and hold.

What failed
-----------

=====================  ==============================  ==============================
Check                  Run 13                          Run 17
=====================  ==============================  ==============================
LVS                    956 shorts, 5 opens             329 shorts, 2 opens
parasitics             6 nets without full wires       2 nets
setup, SS              -87.4 ps, 5 endpoints           -624.1 ps, 2,020 endpoints
hold, FF               -2.6 ps, 4 endpoints            met
slew, SS               53 pins (``test_mode``, 3.42    1,206 pins (the banks'
                       ns)                             ``bist_en``, 1.887 ns)
IR drop, 1x            7.26% VDD, 7.31% VSS            3.73% VDD, 3.69% VSS
=====================  ==============================  ==============================

=====================  ==============================  ==============================
Check                  Run 13                          Run 17
=====================  ==============================  ==============================
routing check          6 opens, 25,397 markers in 40   2 opens, 3,478 markers in 38
                       rules                           rules (EOL keep-outs on M2 to
                                                       M6 1,651, M6 shorts 378)
DRC, judged rules      3,304 markers in 9 rules        719 markers in 10 rules
=====================  ==============================  ==============================

The DRC markers lie in the 274 windows that the deck drew, most at the west
strip's side of the spine where the router left its violations; 63 of them
are the 0.8 um M7 straps of the new grid, wider than M7.W.2 allows (0.64
um), which the grid now keeps to.

The setup miss is the return chain: from a bank's return register in column
0 through the four merges to the return port registers, each merge's single
gate driving the 80 um to the next across a bank, where no row gives a
repeater a place. The flow read -729 ps for it on the global routes and
-21 ps on placement estimates, so its repair before routing did not act.
``rst_n`` into the bank command registers misses its 1,111 ps bound by
138 ps on the same routes. The slew misses are long nets that the repair on
placement estimates did not see, the worst the BIST select to the banks,
which repair on the tree stage treated with its case analysis lifted but at
placement lengths.

The IR drop halved with the denser grid (M6 pairs every 10.7 um, 2.0 um M8
and M9 straps every 5.4 um): 23.5 mV on VDD at ``u_bank7`` and 23.3 mV on
VSS at ``u_bank1``, both at the banks' terminals near the south edge, against
11.3 mV allowed at 1x. The flow's own analysis read 6.8 mV at 1x on the same
layout (run 15), 3.5 times less: it ranks grids, and only the sign-off's
figure judges them.

.. image:: dmem_ir_VDD_run17.png
   :width: 300

Flat timing and the project's own checks
----------------------------------------

``make flat-timing`` on the final netlists of runs 15 and 16, the banks with
their extracted wires and the top without any (it has no extraction):

==========================  ================  ================
Crossing                    setup, SS         hold, FF
==========================  ================  ================
into the banks              +510.9 ps         +10.1 ps
out of the banks            +449.2 ps         +37.3 ps
==========================  ================  ================

The crossings meet timing both ways; run 13 had missed hold into the banks by
1.1 ps before the bank kept 15 ps in hand. The check fails, for want of the
top's wires and on the top's own paths, which miss hold by up to 43.4 ps at
SS without their wire delay.

On the same netlists the project's simulations pass, and each failing twin
fails as it must: ``check-scan-bank`` (4 chains) and ``check-scan-top`` (48
chains, 2,190 shifts), ``check-reset-x`` and ``check-reset-x-netlist`` (three
seeds each, no control output unknown), and ``check-bist-netlist`` (10 BIST
runs: a clean run, a fault planted in each bank, read back with its bank,
macro and line, and a clean run again). ``check-floorplan-top`` fails on one
return register of bank 7 (run 15).

Not done
--------

Flat timing with the top's wires, since extraction refuses the route. The
release run of ``make signoff`` from a clean checkout.
