31 Core reset gating repaired, the top laid out again
=====================================================

The core reset synchronizer's port gating was ``rst_n`` AND the second
stage. A pulse on ``rst_n`` that fell after one ``clk`` edge and rose before
the next left the second stage at 1 until that edge, so the ports opened as
``rst_n`` rose, although the first stage was empty and the logic took the
reset only one edge later (design review row D4). The ``core_reset`` run of
the testbench now gives ``rst_n`` three such pulses in mid-traffic (commit
``17146a7``). On the RTL before the repair that run failed:

::

  ERROR at 11812.708 ns: ports not gated at edge 10633 during reset: issue_hold 0 dma_wr_ready 1 dma_rd_ready 1 ret_valid 001 dma_rsp_valid 0
  ERROR at 11812.985 ns: after rst_n rose before edge 10633 the packet was accepted at edge 10633, the DMA write at 10633 and the DMA read at 10633
  BENCH FAIL   (9 checks failed, 3 of each kind)

The repair came in two steps. The first (commit ``1f986f8``) added the first
stage to the gating, and the sign-off's crossing check refused it, since a
reset chain's first stage must feed its second stage alone:

::

  fail reset/rst_n: rst_n to u_core_reset.meta: stage 1 of 2 (u_core_reset.meta) must feed one flip-flop of its own clock and nothing else, and feeds dma_rd_ready, dma_rsp_valid, dma_wr_ready and 5 more

The second (commit ``ccc87cd``) gives the gating a chain of its own, two
flip-flops that ``rst_n`` clears at once, and takes the AND of ``rst_n``,
that chain's second stage and the logic chain's second stage. Every bench
run passes on it, with the packet, the DMA write and the DMA read accepted
at E1 + 2 after each pulse, and the reset-edge check finds each first stage
feeding its second alone. The gates themselves then went into a module that
synthesis keeps whole (commit ``61bfb3e``, see below).

The bank's RTL and netlist did not change, and its layout is the same file
for file (``9_final.def`` and ``9_final.v`` compared). Its whole sign-off
was run again at commits ``8c43d49`` and ``9cbe506``, each time
``SIGNOFF PASS dmem_bank: 28 passed``, with setup +32.9 ps and hold +15.1
ps. The top was laid out five times (31a to 31e), each with 8 threads.

Router
------

On run 30's flow with the first repair (31a) the router's first call left
626 violations and the second call 9, all between x = 20 and 50 um and
y = 150 and 180 um, beside the spine end of bank 1's west pins, where 560 M4
pins take almost every M4 track over 79 um of the bank's edge. The mending
windows gave up on all 9. A third call, in a session that read the second
call's route afresh, closed it in 18 s. The finishing stage now makes that
call where the kept route has violations (commit ``320da07``).

Layout 31d, with the port gates in their own module, left 219 violations
after the first call, 42 after the second and the further call, and 38
markers after mending, again between x = 20 and 50 um and y = 140 and
170 um. On 31a a 4 um column there, beside the bank's edge, stood at 100%
of its area, with 425 slew buffers, 210 hold buffers and 178 store data
registers in x = 33 to 42 um, y = 150 to 180 um. A placement blockage
2.16 um wide in front of the west pins of banks 0 and 1, west of the rows'
end cells (commit ``9cbe506``), leaves the router room at the pins, and on
31e the first call closed the route.

Timing of the gating path
-------------------------

On 31a the ECO stage read +17.9 ps setup and +5.1 ps hold, but flat timing
and the flow's own reports of one corner read otherwise:

========================  ===========  ==============  ==============
Figure (ps)               ECO stage    report, SS/FF   flat timing
========================  ===========  ==============  ==============
setup at SS               +17.9        -33.9           -26.6
hold at FF                +5.1         -8.9            -2.0
========================  ===========  ==============  ==============

Every failing setup path began at the first stage, ``u_core_reset.meta``,
and ended at ``dma_wr_ready``, ``dma_rd_ready`` or a return valid. Both
stages sat at the south end of the west strip (x = 16, y = 62 and 72 um),
and synthesis had merged the gating into the ready logic at the arbitration
core (x = 35, y = 177 um), from where the result ran back down to the DMA
ports at the south edge:

::

  u_core_reset.meta$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_SL)  656.7
  _44517_/Y (INVx4_ASAP7_75t_SL)    at y = 62    678.3
  remap44522/Y (INVx6_ASAP7_75t_SL) at y = 103   699.4
  remap44523/Y (NOR2x2_ASAP7_75t_SL) at y = 139  757.3
  _44520_/Y (OA222x2_ASAP7_75t_SL)  at y = 177   855.4
  ...
  dma_wr_ready (out)                              1024.1
  slack (VIOLATED)                                 -26.6

The same path from the second stage arrived 31 ps earlier, so it had met
setup narrowly before the repair. The kit's only flop with an asynchronous
clear (``DFFASRHQNx1``) is slower from the clock than the second stage's
scan flop (``SDFHx4``).

The ECO stage times both corners in one session and reads the route's wires
after the constraints. There the port budgets referred to
``u_regs.ecc_corrected[10]``, with 515.3 ps of clock latency and 64.6 ps of
common-path credit, and in flat timing to a bank register with 503.5 ps and
27.9 ps, so the stage read this path 48 ps better. Read with the wires
before the constraints and one corner loaded, the worst hold at SS of
layout 31b was +1.5 ps on ``slot1_wdata[33]``, where the flow's report
(constraints first) read +11.9 ps and the sign-off -1.8 ps.

A multicycle path from the first stage was not taken: its rise at an edge
is masked by the second stage in that cycle, but a glitch from it through
the merged ready logic could still reach a port at the next edge.

Fixes
-----

- Commit ``ac7d762``: the core reset synchronizer joins the arbitration
  core's placement group (the box spans y = 48 to 315 um). On 31b the
  synchronizer stood at nearly the same place (y = 69 and 71 um), but the
  ready logic now lay between it and the DMA ports (``_44520_`` at
  y = 103 um), the tree clocked both stages 57 ps earlier, and the path
  arrived at 879.3 ps instead of 1,024.1 ps.
- Commits ``20292d4`` and ``7a0b131``: after the ECO stage's rounds, passes
  at one corner each (``flow/eco_corner.tcl``), which read the wires before
  the constraints so that the port budgets follow that corner's extracted
  clock arrivals: SS in the func mode, SS in the BIST mode, then FF. A pass
  whose route is not clean is taken back. On 31c the SS pass took setup on
  its reading from -33.5 to -4.4 ps and stopped short of its target.
- Commit ``61bfb3e``: the seven port gates in ``dmem_port_gate``, a module
  that synthesis keeps whole, so that each gate is the last cell before its
  port and the ready and valid logic is finished before it. On 31e no path
  from the reset synchronizer is among the worst at SS.

Layouts
-------

====================================  ===========  ===========  ===========  ===========  ===========
Figure                                31a          31b          31c          31d          31e
====================================  ===========  ===========  ===========  ===========  ===========
RTL (commit)                          ``1f986f8``  ``1f986f8``  ``ccc87cd``  ``61bfb3e``  ``61bfb3e``
router, first call                    626          0            0            219          0
router, second call                   9            --           --           42           --
further call, then mending            0            --           --           42, 38       --
ECO rounds, setup / hold (ps)         +17.9 / +5.1 +19.9 / +5.2 -36.9 / +5.7 not          +14.6 / +5.2
                                                                             extracted
SS pass, setup / hold (ps)            --           --           -4.4 / +20.2 --           +7.0 / +15.6
FF pass, hold (ps)                    --           --           +5.7         --           +5.2
flat timing, setup at SS, func /      -26.6 /      +13.0 /      not run      not run      -2.1 / -7.5
BIST (ps)                             -26.6        +12.1
flat timing, hold at FF (ps)          -2.0         +2.9         not run      not run      +5.2
====================================  ===========  ===========  ===========  ===========  ===========

The 31a figures in the ECO rows are the stage's rounds before the passes
existed, and 31b's likewise.

Sign-off
--------

Layout 31b, whole sign-off at commit ``8c43d49`` (``make signoff``), stopped
after 45 minutes, once its crossings and slack checks had failed and the
RTL had to change; 19 checks had passed, LVS and DRC among them:

::

  FAIL  crossings    11 of 12 items passed, 156 s
  FAIL  slack        60 of 63 items passed, 1186 s
          fail hold/func/SS: -0.001832 ns (at least 0), slot1_wdata[33] to u_arbiter.g_cap_data[1].data[33]$_DFF_P_/D; 2 of 31356 endpoints miss, by 0.001955 ns in all
  PASS  drc          3 of 3 items passed, 2178 s

Layout 31e, whole sign-off at commit ``fb90298`` (``signoff run
signoff/dmem.toml -j 8 --record``, 7,778 s, with the bank's report of its
run at ``9cbe506`` beside it):

::

  PASS  crossings    12 of 12 items passed, 160 s
  PASS  slack        63 of 63 items passed, 1318 s
  PASS  drc          3 of 3 items passed, 2178 s
  OPEN  ir           0 of 2 items passed, 7372 s
          fail drop/VDD: 2.2027 % (at most 1.8), 13.9 mV at u_bank7 (319.36, 89.1)
          fail drop/VSS: 2.0295 % (at most 1.8), 12.8 mV at u_bank1 (76.816, 89.105)
  PASS  routing      6 of 6 items passed, 7778 s
  figures: synth_cells=41800 ... power_mw=244.1 period_ns=1.111 setup_slack_ns=0.010905 hold_slack_ns=0.00454
  SIGNOFF OPEN dmem (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup is met by 10.9 ps at SS and hold by 4.5 ps at FF in every mode. The IR
drop is run 30's, since the grid did not change. The record check wrote the
top's figures to ``runs/signoff.csv``, and the bank's run wrote the bank's.
Every own check passes on 31e but flat timing (below): the floorplan, scan,
reset, BIST and threshold checks. The top's final netlist has 68,511 cells,
16.1% of them SLVT, and 4,596 cells named ``hold*``.

A CI dry run of ``.ci/run`` on a clean clone at ``fb90298`` passed 14 of 14
in about 13 minutes.

.. image:: dmem_routed_run31.png
   :width: 400

Not done
--------

- Flat timing of 31e misses setup at SS by 2.1 ps in the func mode
  (``dma_rsp_ready`` to ``u_return.count[2]``) and by 7.5 ps in the BIST mode
  (``u_return.err_corrected[13]`` through the ECC counters' adder to
  ``u_regs.ecc_corrected[3]``). On the second path flat timing and the flow's
  timing with the banks' views have the same clocks, loads and slews, but
  ``_55081_`` (AND2x2) takes 64.0 ps flat against 51.8 ps. The delay
  calculation of the flat session adds 11.6 ps there for inputs that switch
  together (its A and B come from ``err_corrected[12]`` and ``[13]``), and
  the session with the banks' views adds nothing on that arc. Why the two
  differ was not established; the ECO stage, which times the top with the
  banks' views, does not repair it.
  The row ``flat-timing`` in ``signoff/pending`` lists it.
- ``make signoff`` was not run in one pass on 31e. Its layout steps, the
  bank's sign-off (at ``9cbe506``), the top's sign-off and the own checks ran
  one after the other on the same commit's flow, since a first pass on
  31b was stopped and a second was started while the top's GDS was still
  being written.
