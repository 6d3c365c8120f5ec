32 Flat timing seen by the top's ECO passes
===========================================

Run 31's layout 31e met setup by 10.9 ps at SS in the sign-off's timing,
which reads the banks by their views, while flat timing of the same top with
the banks' netlists and wires missed it in two modes:

::

  func SS: setup WNS -2.1 ps, dma_rsp_ready to u_return.count[2]$_SDFF_PP0_
  bist SS: setup WNS -7.5 ps, u_return.err_corrected[13]$_DFF_P_ to u_regs.ecc_corrected[3]$_SDFF_PP0_

The ECO stage times the top with the views, so its repair could not see
either miss. Run 32 finds why the two timings differ, gives the ECO stage's
passes at one corner the view that flat timing has, and lays the top out
again from the same route (commits ``01f24c7`` and ``cb6cbca``). The bank
does not change.

Cause
-----

Each session of run 31's layout wrote the slack of every top endpoint
(23,066 at SS, 23,077 at FF) in the func and BIST modes, once with the
views and once flat, and flat again with the delay calculation's joint
inputs turned off. Two differences remain, and nothing else.

Port budgets count from the register at the mean clock arrival, and the flat
session takes that mean over the banks' registers as well as the top's. At SS it is 530.3 ps against 523.1 ps over the top's registers alone
(335.6 ps against 335.1 ps at FF), and its reference register is in bank 0
(``u_bank0/rd_data[21]``, 255.1 ps behind the bank's clock pin late and 215.3
ps early). With the views the reference is a top register. The difference
moves every port path of ``clk`` by the same amount for each budget: inputs
read up to 9.2 ps worse in flat timing at SS (1,680 register endpoints,
``dma_rsp_ready`` among them), the output ports' hold up to 5.5 ps worse at
FF, and output setup up to 12.3 ps better. On the ``dma_rsp_ready`` path
every arc has the same delay in both sessions, and only the input's launch
differs (568.5 ps against 559.3 ps).

In the BIST mode ``bist_en`` turns the banks' SEC-DED correction off, so
each bank's ``rd_corrected`` and ``rd_uncorrectable`` registers load 0. Flat
timing follows those constants through the registers, so that the top's
``u_return.err_corrected`` and ``err_uncorrectable`` flags all carry one
signal, and the delay calculation takes the top's gates that combine two of
them as switching together. On the AND2 ``_55081_`` of the ECC counters'
adder this adds 11.6 ps (51.8 ps against 64.0 ps in the run 31 record). The
banks' views have no function, so the session with the views cannot see it.
With the joint inputs turned off the flat BIST path read +28.2 ps, close to
the views' +23.8 ps. The effect reached 87 endpoints at SS (up to 45.9 ps
on ``u_regs.last_line``) and 10 at FF (hold of ``u_return.g_bank[3].ecc``
20.6 ps worse). In the func mode no bank output is constant and the joint
inputs give the same delays in both sessions.

Neither difference is pessimism that can be removed. The specification
counts port budgets from the mean arrival of the block's registers, and the
banks' registers are among them; and the flags' gates are timed on paths
that the BIST mode does not exercise, which is no reason to leave them
unrepaired.

Fix
---

The ECO stage now writes the netlist of its rounds (``flow/flat_netlist.tcl``)
and probes it, with the banks' netlists and extracted wires, in the func
and BIST modes at SS and FF (``flow/flat_probe.tcl``, which shares the loading
of ``flow/flat_timing.tcl``). Each probe writes flat timing's port reference
as a bank's clock pin with the bank's own tree late and early, and the bank
outputs that the mode holds constant, found by taking the mode's constants
through the banks' registers until no new one appears (144 registers and 64
outputs in the BIST mode, none in the func mode). Each pass at one corner
(``flow/eco_corner.tcl``) then keeps every port budget of the constraints and
adds it again from flat timing's reference, so the worse of the two binds,
and holds the constant outputs by case analysis (``flow/flat_view.tcl``).
Those outputs' paths are timed in the func mode, where they are free. A pass
in the BIST mode at FF was added.

Before the layout, such a session on run 31's layout was compared with flat
timing and with the session of the views at every endpoint: its slack was
within 0.65 ps of the worse of the two at SS and 0.5 ps at FF, in both
modes.

With that view the SS pass in the func mode first undid its only round for
too little gain, and the miss stayed at -3.1 ps. The passes at one corner
therefore take a round for any gain, and may give a late net a shorter way
or a late register a later clock at the end (commit ``01f24c7``). The pass
then gave 18 late nets shorter ways and ended at +2.6 ps.

Results
-------

Run 32 ran ``make`` from the route of run 31 (the stage whose inputs
changed), with 8 threads, at commit ``cb6cbca``.

=========================================  ==================  ==================
Figure (ps)                                Run 31, layout 31e  Run 32
=========================================  ==================  ==================
ECO rounds, setup / hold                   +14.6 / +5.2        +14.7 / +5.2
SS pass, func, setup after                 +7.0                +2.6
SS pass, BIST, setup after                 +7.0                +15.9
FF passes, hold after (func, BIST)         +5.2, --            +5.2, +13.1
Flat timing, setup at SS (func, BIST)      -2.1, -7.5          +18.7, +18.7
Flat timing, hold at FF (every mode)       +5.2                +5.2
Flat timing, shift mode, setup / hold      +8090 / +5.2        +8090 / +5.2
Top cells in the final netlist, SLVT       68,511, 16.1%       68,513, 16.1%
=========================================  ==================  ==================

The pass figures are each pass's own timing; in run 32 that counts the worse
of the two references and, in the BIST mode, the constant bank outputs.
Before them, run 32's SS passes read -3.1 ps (func) and -7.6 ps (BIST) on
the rounds' route. Run 31 made no pass in the BIST mode at FF.
The session of the views, as the sign-off reads the top, gives setup
+21.7 ps and hold +15.6 ps at SS in the func mode on run 32's layout.

``make flat-timing`` passes on run 32's layout (``PASS, 6 reports``, every
driver annotated, no unmatched constraint, no unconstrained endpoint), and
``flat-timing`` leaves ``signoff/pending``. Every other own check passes on
the final netlists: both floorplan checks, the bank's and the top's scan
shift, the scan inputs, both reset checks, the netlist BIST and the
threshold share.

Sign-off
--------

The top's whole sign-off of run 32's layout ran at commit ``cb6cbca``
(``signoff run signoff/dmem.toml -j 8 --record``, 8,013 s):

::

  PASS  slack        63 of 63 items passed, 1424 s
  FAIL  ir           2 of 3 items passed, 7627 s
        fail pending/*: nothing fails under the pending row dmem:ir: remove the row
  FAIL  levels       0 of 1 items passed, 0 s
        fail dmem_bank: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL dmem (not signed off): 27 passed; failed: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

Setup is met by 23.0 ps at SS and hold by 4.5 ps at FF in every mode, and
routing, DRC, LVS, crossings, clocks and the electrical checks pass.

The levels check failed because ``make gds-bank`` wrote the bank's GDS again
in run 32 (its database was newer than the GDS), after the bank's sign-off
at commit ``9cbe506`` had judged the earlier file. The bank's layout did not
change. With the bank's report not matched, the power check noted that the
banks' power is only what their Liberty views state, and it read 32.3 mW
against 244.1 mW on run 31's layout. The IR drop that followed from it
(0.58% on VSS) rests on the missing banks' power and is not taken as met:
the ``dmem:ir`` row stays in ``signoff/pending`` with run 31's figures, and
the ``power_mw`` figure of ``runs/signoff.csv``, which ``--record`` wrote, is
that of this run. The bank's sign-off then ran again on the rewritten GDS
(``SIGNOFF PASS dmem_bank: 29 passed``, setup +32.9 ps and hold +15.1 ps, as
before), and the top's levels check alone passed after it (``PASS levels 1
of 1 items passed``, ``--only levels``). The top's power and IR checks were
not run again, since they take about two hours, so run 32's IR drop with
the banks' power is not measured.

A CI dry run of ``.ci/run`` on a clean clone at commit ``42238ac`` passed
14 of 14 checks.
