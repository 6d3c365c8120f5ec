29 Layout of the arbitration and reset repairs
=============================================

The RTL repairs of design review rows D1 to D3 (commits ``c29a6f9`` and
``3aa5a47``: the aged DMA read ranked before the replay head, the replay
head and aged read masked by the partial-line match, and reset
synchronizers whose second stage is a plain flip-flop) were laid out at
both levels with 8 threads for each layout. The bank's synthesized netlist
did not change, so its layout was rebuilt identical (the same
``9_final.def``). The top was laid out in three trials of the flow and two
trials that were not kept, all from the repaired RTL. The flow of commit
``854c752`` (run 28's) was first rebuilt on this machine from its own
sources: it gave run 26's route again, with 6 router violations.

Trials
------

=====================================  =========  =============  =============  =================
Trial (commit)                         Hold       Router, first  Router,        Kept
                                       buffers    call           second call
=====================================  =========  =============  =============  =================
29a: repairs, flow as run 28           6,092      2,379          about 3,354    no
(``614ae6a``)
29b: the data copies' clock gates      2,371      506            1,588          no
early (``431b7c6``)
29c: two-stage synchronizers, first    2,033      1,202          1,944          first call, then
call kept when the second is worse                                              finished: 1,036
(``3aa5a47``)
A: core box at 0.50, 6 um clearance    not read   22,616 after   stopped        no
                                                  two passes
P: one site of padding on the          not read   1,059          1,378          no
arbitration core's cells
=====================================  =========  =============  =============  =================

Trials 29a to 29c changed the top's flow as follows. The clock-pin delay
buffers of the banks (run 27) were applied again, and the clock gates of the
edge-1 data copies (``cap_data``, ``st_data``, the write gate and the DMA
data gate) were built early, which took the hold buffers from 6,092 to
2,371. The route stage is now two make steps: ``8_route_calls``
(``flow/route.tcl``) runs the router's calls and keeps the first call's
database when the second ends with more violations (``8_route_kept.txt``),
and ``8_route`` (``flow/route_finish.tcl``) runs the router's finishing pass
on the kept database, which took 29c from 1,202 markers to 1,036 (67 windows
solved, 121 given up).

The violations of every trial lie in the west strip between x = 13 and
45 um and y = 139 and 175 um, inside the arbitration core's box, where the
repaired arbitration logic is denser than run 26's. Trial A (a lower
density in a larger box) routed far worse and was stopped. Trial P padded
the core's cells by one site each, which gave no real gain. Neither was
committed.

Layout 29c
----------

Layout 29c was built by the flow of commit ``3dc9a1d``: its router calls
are those of trial 29c at commit ``3aa5a47``, whose inputs are the same, and
the finishing pass ran as the ``8_route`` step of that commit. Later commits
leave its flow and netlists unchanged. Its shorts stop the flow's
extraction (``RCX-0577``, 315 faults), so the ECO stage repaired nothing
and the top has no SPEF or Liberty view from the flow. Threshold flavours of
the final netlists (``make check-vt-share``, commit ``4aa986f``)::

  dmem_bank: 27183 cells, slvt 3273 (12.0%), lvt 23897, rvt 13; limit 25%: pass; not counted: 1 fakeram7_256x32, 4 fakeram_256x64
  dmem: 66134 cells, slvt 5433 (8.2%), lvt 60678, rvt 23; limit 25%: pass; not counted: 8 dmem_bank

.. image:: dmem_routed_run29.png
   :width: 400

Sign-off
--------

The top's whole sign-off ran on layout 29c at commit ``3dc9a1d``
(``signoff run signoff/dmem.toml -j 8``) and took 7,043 s:

::

  SIGNOFF FAIL dmem (not signed off): 16 passed; failed: bench, coverage, mutants, gatesim, power, drc, lvs, parasitics, levels; open: routing, ir, slack, electrical, record

- Passed: lock, size, structure, design, equivalence, crossings (12 of 12,
  with no crossing entry for the core reset beyond its synchronizers), rtl,
  placement, grid, corners, macros, clocks, exceptions, constrained, sdc,
  goals.
- bench, coverage and mutants failed or ended in errors on the bench of that
  commit, before the testbench followed the new rule order. They were run
  again with ``--only`` on later commits and pass at both levels (commit
  ``4aa986f``: top bench 16 of 16, coverage 3 of 3, mutants 2 of 2; bank 15
  of 15, 3 of 3, 2 of 2).
- gatesim: 0 of 24, since the RTL assertions judged the first clock edge,
  before the reset synchronizer's second stage has a value. With the
  assertions waiting for rst_n high at the edge before (commit ``12f5bd9``),
  ``--only gatesim`` passes 24 of 24 at both levels on the same netlists.
- routing: 1,181 markers by the sign-off's count and one open net
  (``net6138``); drc: 282 judged markers in 9 spacing rules, all inside the
  core's box (274 of 1,369 windows run); lvs: 130 shorts and the same open;
  parasitics: ``net6138``.
- slack: setup -114.3 ps at SS in func and bist (696 endpoints, -17.62 ns),
  output setup -55.6 ps at ``scan_out[20]``, hold -4.5 ps at FF (6 scan
  inputs); electrical: 164 pins over their slew at SS, worst 0.665 ns.
- power, levels and ir ended in errors because the bank's report was
  missing. After the bank's sign-off below, ``--only levels,power,ir`` at
  commit ``4aa986f`` passed levels and power (each bank counted with the
  26.47 mW of its own run), and ir read VDD 2.20% (13.8 mV at ``u_bank7``)
  and VSS 2.04% (12.8 mV at ``u_bank1``) against 1.8%, as in run 28.

The bank's whole sign-off at commit ``a04b354`` passed 28 checks and failed
gatesim (0 of 24) for the same assertion timing. Run again at commit
``4aa986f`` (``signoff run signoff/dmem_bank.toml -j 6``, 2,200 s beside
other runs)::

  PASS  slack        54 of 54 items passed, 856 s
  PASS  gatesim      24 of 24 items passed, 1350 s
  PASS  mutants      2 of 2 items passed, 1426 s
  SIGNOFF PASS dmem_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +32.9 ps at SS and hold +15.1 ps at FF, as in run 16.

Own checks
----------

``make check-reset-edge`` (commit ``4aa986f``) passes on both final
netlists (5 sources at the top, no asynchronous flip-flop in the bank) and
fails on the top synthesized from commit ``1adef59``, before the repair,
with 1,176 violations. ``make check-vt-share`` passes (figures above), and
``check-vt-share-bad`` sees it fail.

The other own checks of ``make signoff``, run one by one on layout 29c:

=========================  ======  ===================================================
Check                      Result  Note
=========================  ======  ===================================================
``check-floorplan``        pass
``check-floorplan-top``    pass
``check-scan-bank``        pass
``check-scan-top``         pass
``check-scan-inputs``      pass
``check-reset-x``          FAIL,   ``issue_busy`` unknown at 2.224 ns: the bench set
                           then    ``rst_n`` low by its declaration, which gives no
                           pass    falling edge, so the first stage cleared only at
                                   the first clock edge; driven low at time 0 from
                                   unknown, the reset acts at the second edge as the
                                   interface specification states, and all three
                                   seeds pass (``check-reset-x-bad`` still fails)
``check-reset-x-netlist``  pass    with the bench as changed
``check-bist-netlist``     pass
``flat-timing``            FAIL    first stopped on the banks' clock-pin delay
                                   buffers, which share the banks' name prefix;
                                   with the banks found by their cell, it runs and
                                   fails: no extracted top wires, hold WNS -37.4 ps
                                   at FF, into the banks -2.4 ps at FF
                                   (``u_arbiter.dma_data[30]`` to ``u_bank0``),
                                   without the top's wire delay
=========================  ======  ===================================================
