30 Top routed clean, and the ECO stage's rounds
===============================================

Both levels were built from commit ``c4fd999`` on a new machine, with 8
threads for each layout. The bank came out as in run 29, and the top gave
trial 29c again, pass for pass: 1,202 router violations after the first
call, 1,944 after the second, 1,036 markers after the finishing pass.
Every violation lay in the west strip between x = 12 and 44 um and y = 132
and 172 um, in the arbitration core's box and the band beside the banks.

Cause
-----

Two things crowd that place. First, the placer weighs each region's density
alone, and the data registers' region (the whole west strip) overlapped the
core's box. On the global placement of 29c, 4 um bins between x = 12 and
28 um and y = 132 and 152 um stood at 90 to 115% of their area, against the
box's 55%, and held 290 of the slot capture registers
(``u_arbiter.g_cap_data``); legalized, they filled the rows.

Second, every store and DMA write bit crosses the spine in the strip, from
its south row copy to its north one. Counted from the placed pins of 29c,
one cut of the strip 32 um south of the spine's middle is crossed by 1,842
nets:

=================================================  =====  ===============
Nets across y = 150 um in the west strip            Nets  Mean span (um)
=================================================  =====  ===============
every pin in the 12 um band beside the banks        778   70
every pin in the core's box                         736   37
pins in both                                        328   69
=================================================  =====  ===============

The band's M3, M5 and M7 hold about 770 tracks before straps and reserves,
so the band alone could not carry its own crossing, which spilled into the
box among the core's pins.

Trials
------

Each trial below ran the top from its global placement, with 8 threads,
but 30b and 30c, which ran from 30a's clock tree.

=============================================  ==============  ==============  ==============
Trial                                          Router, first   Router,         Kept or
                                               call            second call     finished
=============================================  ==============  ==============  ==============
29c rebuilt                                    1,202           1,944           1,036
30a: data registers in the strip less the      1,654           1,654           1,472
box (commit ``3ec0cec``, first part)
30b: 30a, 64 passes in the first call          1,194 after     stopped         --
                                               23 passes
30c: 30a, wires allowed off the tracks         the same as     --              --
                                               30a, pass for
                                               pass
30d: 30a, 16 um clear                          791 after five  stopped         --
                                               passes
30e: 30a, 16 um clear, box at 0.50             7               5               5
30f: 30a, 20 um clear (commit ``3ec0cec``)     12              6               6
30g: 30f, spine M5 straps 0.4 um short of      0               --              0
the banks (commit ``9e68fb9``)
30h: 30g, M7 straps every 5.4 um               736 after       stopped         --
                                               eleven passes
30i: 30g, the banks' own M7 straps with a      516             48              48
pair beside each bank's middle strap
=============================================  ==============  ==============  ==============

With the overlap removed, the box stood at an even 55% (30a), but the
router did no better, so the crossing, not the overlap, decided it. A 20 um
band (the box 20.7 x 266.9 um) closed the strip. On the extracted routes
30f read setup -58.0 ps at SS and hold -12.5 ps at FF with 778 hold
buffers, and 30e -107.8 ps and +0.04 ps with 2,017, so the flow keeps 30f's
box.

The six violations left on 30e and 30f were the shorts of run 26: a top M5
wire's via on a north bank's spine pin, its enclosure 7 nm into the bank's
blockage (``rd_line[6]`` of bank 0 at x = 79.97 um, four pins of bank 2 at
x = 155.6 and 157.7 um, one of bank 4 at x = 237.7 um). Each pin stood on
the track of a top M5 strap that ended 0.112 um short of the bank:

::

  M5 120 + SHAPE STRIPE ( 155632 176576 ) ( 155632 187808 )
  violation type: Short
    srcs: net:net32689 inst:u_bank2
    bbox = (155.6160, 187.9200) - (155.6400, 188.0110) on Layer M5

The bank grid's halo of 0.4 um (30g) ends the spine's M5 straps 0.79 um
short of the north banks, where no row stands, and the router's first call
then closed the route.

Trials 30h and 30i were made for the IR drop, which the sign-off reads at
each bank's middle M5 strap. Trial 30h put M7 straps every 5.4 um on 30g's
placement, and its router stood at 736 violations after eleven passes when
it was stopped. Trial 30i gave the banks a macro grid with M7 straps of
their own, every 5.4 um relative to each bank, and an M7 pair beside each
bank's middle strap, two straps more over each bank. Its router left 516
violations after the first call and 48 after the second call and the
finishing pass, all in the west strip's band between x = 30 and 43 um and
y = 150 and 163 um, where 30g has none. The strip still routes at the edge
of its capacity, and a change that moves the placement or the global routes
near the banks' west edge can take it back to hundreds.

ECO stage
---------

On 30f's route the layout tool's repair in rounds (``repair_on_routes`` in
the hook), each round routed and extracted again and undone when it leaves
the route or the timing worse, took setup from -58.0 to -0.1 ps and hold
from -12.5 to +5.2 ps with a 10 ps target, and the route kept its six
shorts. The ECO stage now makes that repair at the top, aiming at 20 ps
(commit ``9e68fb9``). On 30g's route:

::

  [INFO RCX-0910] Routed: setup slack -50.635, total -3440.941, hold slack -9.577, pins at or over limits 116.
  [INFO RCX-0911] Round 1 kept: setup slack -3.136, total -5.677, hold slack 2.055, pins at or over limits 5.
  [INFO RCX-0911] Round 2 kept: setup slack -0.247, total -0.247, hold slack 5.027, pins at or over limits 1.
  [INFO RCX-0911] Round 3 kept: setup slack 24.476, total 0.000, hold slack 5.032, pins at or over limits 0.

The threshold swaps of the earlier ECO stage had reached -49.0 ps on the
same route. The route stayed clean.

Layout 30g
----------

============================================  ==============  ==============
Figure                                        29c             30g
============================================  ==============  ==============
tightest global-route area                    139%            136%
hold buffers before routing                   2,033           2,374
router violations after its first call        1,202           0
markers after the finishing pass              1,036           0
setup at SS, flow's extraction (ps)           not extracted   -50.6
setup after the ECO stage (ps)                not extracted   +24.5
hold after the ECO stage (ps)                 not extracted   +5.0
cells in the final netlist (own count)        66,134          65,395
SLVT share of the final netlist               8.2%            14.4%
============================================  ==============  ==============

.. image:: dmem_routed_run30.png
   :width: 400

Own checks
----------

Every own check of ``make signoff`` ran on layout 30g at commit ``9e68fb9``
(``make views-top`` first) and passed: ``check-floorplan``,
``check-floorplan-top``, ``check-scan-bank``, ``check-scan-top``,
``check-scan-inputs``, ``check-reset-x``, ``check-reset-x-netlist``,
``check-reset-edge``, ``check-bist-netlist``, ``check-vt-share`` and
``flat-timing``. Flat timing with both levels' extracted wires:

=======  ======  =========  ========  ==========  ==========  ==========  ==========
Mode     Corner  Setup WNS  Hold WNS  Into banks  Into banks  Out of      Out of
                 (ps)       (ps)      setup (ps)  hold (ps)   banks       banks hold
                                                              setup (ps)  (ps)
=======  ======  =========  ========  ==========  ==========  ==========  ==========
func     SS      +13.3      +20.5     +29.3       +123.3      +115.6      +42.0
func     FF      +162.5     +3.8      +423.0      +69.0       +562.4      +11.4
bist     SS      +1.4       +20.5     +74.0       +123.3      +115.6      +42.0
bist     FF      +162.5     +3.8      +479.1      +69.0       +562.4      +11.4
=======  ======  =========  ========  ==========  ==========  ==========  ==========

The shift mode meets setup by over 8 ns and reads the same hold figures.

Sign-off
--------

The bank's whole sign-off at commit ``9e68fb9`` (``signoff run
signoff/dmem_bank.toml -j 6``)::

  SIGNOFF PASS dmem_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +32.9 ps at SS and hold +15.1 ps at FF, as in run 16.

A first top run of routing, parasitics, slack and electrical alone (``--only``,
4 cores) passed every item of the four checks, which failed only because
their pending rows had nothing left under them:

::

  FAIL  routing      6 of 7 items passed, 1554 s
          fail pending/*: nothing fails under the pending row dmem:routing: remove the row
  figures: wire_length_um=2.5102e+06 period_ns=1.111 setup_slack_ns=0.008712 hold_slack_ns=0.004313

The whole top sign-off then ran on layout 30g at commit ``7385896``
(``signoff run signoff/dmem.toml -j 8 --record``, 8,610 s with the bank's
report of the run above beside it):

::

  OPEN  ir           0 of 2 items passed, 8610 s
          fail drop/VDD: 2.2032 % (at most 1.8), 13.9 mV at u_bank7 (319.36, 89.1)
          fail drop/VSS: 2.0311 % (at most 1.8), 12.8 mV at u_bank1 (76.816, 89.105)
  figures: ... synth_cells=41733 ... power_mw=244.34 period_ns=1.111 setup_slack_ns=0.008712 hold_slack_ns=0.004313
  SIGNOFF OPEN dmem (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Routing, DRC, LVS, parasitics, slack (setup +8.7 ps at SS, hold +4.3 ps at
FF), electrical, clocks, levels and the rest pass. The record check wrote
its 21 figures to ``runs/signoff.csv``, which held run 13's. The IR row's
reason in ``signoff/pending`` was rewritten after the run with its figures;
its key is unchanged.

IR drop at the banks' feed
--------------------------

The sign-off's IR check feeds each bank's whole current at one node, the
middle of the bank's middle M5 strap (u_bank7 at x = 319.36 um), and the
top's nearest M7 strap of that net stood up to 5 um away along the M6 pair.
Two trials put an M7 pair beside that strap:

- 30i (above): its IR check alone (``--only ir``, 4 cores) read 0.67% (VDD,
  4.2 mV) and 0.58% (VSS, 3.6 mV), against 2.24% and 2.03% on 30g.
- 30j: each bank column gets a grid of its own that draws the core's M7
  straps over the banks where they were, and the pair in the gap beside the
  middle strap (a change to ``flow/dmem/pdn.tcl``, not committed). The router's
  first call closed the route, and the ECO rounds reached setup +9.9 ps and
  hold +5.1 ps on the flow's extraction. Its whole sign-off was started and
  had passed 22 checks, slack, electrical, LVS, DRC and parasitics among them,
  when this record was written; its timing audits, routing, IR and the checks
  after them had not ended. Every own check on it passed but flat timing,
  which missed setup by 19.5 ps at SS in the BIST mode, from
  ``u_return.err_corrected[0]`` through the ECC counters' adder to
  ``u_regs.ecc_corrected[24]``, a mode that the ECO stage does not repair.

So the pair is not in the flow yet: its BIST-mode setup and a finished
sign-off are the next steps.

Not done
--------

The whole ``make signoff`` was not run in one pass: the bank's sign-off, the
top's layout, the own checks and the top's sign-off were run one after the
other on the same commit's flow, as listed above.
