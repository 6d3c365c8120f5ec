# Astilbe-DMEM

Astilbe-DMEM is the 64 KB vector data memory of a baseband DSP core: eight
banks of 256-bit lines with a SEC-DED code on every 64-bit word, three line
accesses per cycle from the issue stage, load replay instead of packet
stalls, a DMA port and AHB-Lite registers for BIST, ECC and statistics. It is
built in ASAP7 at 900 MHz in two levels: the bank partition `dmem_bank`,
placed eight times, and the top `dmem`.

![Routed top of run 31 (layout 31e, flow of commit 7a0b131)](runs/dmem_routed_run31.png)

**Release 1.0 is commit `4c0f531`.** One `make signoff` from a clean
checkout of it rebuilt both levels and ran the sign-off on each (run 19): the
bank partition is **signed off** (`SIGNOFF PASS dmem_bank: 28 passed`) and the
top is **not signed off** (`SIGNOFF FAIL dmem: 16 passed`). The bank passes
every check in the func, bist and shift modes at SS, TT and FF, with setup
+32.9 ps at SS and 15.1 ps of hold kept at FF for flat timing, on the same
layout as run 16. The top passes the source, function, placement, grid,
crossing and macro checks. Its route is not clean (3,388 violations by the
sign-off's count, 430 LVS shorts, 163 opens, 528 judged DRC markers), and
the sign-off's own extraction of it wrote a SPEF with an empty net that its
timer refused, so its timing, power and IR checks ended in errors. Of the own
checks, the scan, reset and BIST simulations on the final netlists pass;
flat timing (no top wires) and the top's floorplan check (one return
register 0.4 um out of place) fail.

After the release the top's flow changed (runs 20 to 28): scan chains
ordered leaf by leaf after the clock tree, hold padding of the ends that miss
only, setup from the scan inputs as a false path in the functional and BIST
modes (proved on the final netlists), a power grid with an M6 pair across
each bank row's middle, the return chains and store buses placed by bit
slice, the arbitration core in its own box at the spine's height (run 25),
and a second router call from the first call's wires (run 26). Run 26's
route had 6 router violations and passed LVS, DRC and parasitics, with
setup -22.6 ps at SS after the ECO stage's threshold swaps (run 28).

Three RTL defects were then repaired (design review rows D1 to D3, see RTL
freeze below) and both levels laid out again (runs 29 and 30). The bank's
netlist did not change and its layout is the same. It is **signed off** at
commit `9e68fb9` (`SIGNOFF PASS dmem_bank: 29 passed`). On the repaired RTL
the top first routed with 1,036 markers in the west strip (run 29). With the
arbitration core's box 20 um clear of the banks, the data registers placed
around the box and the spine's M5 straps ending short of the banks, the top
routes with no violation, and the ECO stage's repair in rounds on the route
meets setup and hold (run 30). The top's whole sign-off at commit `7385896`
reads `SIGNOFF OPEN dmem: 28 passed; open: ir`, so the top is **not signed
off**: every check passes but the static IR drop, 2.20% (VDD) and 2.03% (VSS)
at 1x against 1.8%.
A fourth RTL defect, a short core reset pulse that opened the port gating
before the logic had taken the reset, was then repaired (design review row
D4) and the top laid out again five times (run 31). The gating now has a
reset chain of its own and its gates sit in a module that synthesis keeps
whole; the core reset synchronizer is placed with the arbitration core, a
placement blockage stands in front of the first column's west pins, the
router gets one more call where the kept route has violations, and the ECO
stage makes a pass at each corner alone after its rounds. The bank did not
change and is **signed off** again (`SIGNOFF PASS dmem_bank: 28 passed`,
commit `9cbe506`). The top's whole sign-off of layout 31e at commit
`fb90298` reads `SIGNOFF OPEN dmem: 28 passed; open: ir`, so the top is **not signed off**: every check passes but the static IR drop, 2.20% (VDD) and 2.03% (VSS) at 1x against 1.8%, as in run 30.
The own checks pass but flat timing, which misses setup at SS by 7.5 ps in
the BIST mode and 2.1 ps in the func mode (run 31).
Each figure below names its run, and each run record its commit.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, bank | 1.111 ns at SS, every mode, SS to FF | setup +32.9 ps at SS, hold +15.1 ps at FF (sign-off, run 16's layout, signed off again in runs 24, 29, 30 and 31); a trial bank with deeper spine pins, not kept, signed off at +15.9 ps and +15.5 ps (run 27) | 16, 31 |
| Clock, top | 1.111 ns at SS, every mode, SS to FF | met: setup +10.9 ps at SS and hold +4.5 ps at FF in every mode (sign-off, run 31); +8.7 ps and +4.3 ps in run 30 | 31, 30 |
| Crossings into and out of the banks (flat) | met at SS and FF | met with both levels' extracted wires (`make flat-timing`, every mode): into the banks setup +21.6 ps at SS and hold +45.9 ps at FF, out of them setup +99.4 ps at SS and hold +14.1 ps at FF (run 31); the top's own paths miss setup at SS by 7.5 ps (BIST) and 2.1 ps (func) in the same run, see the open items | 31 |
| Top routing on M1 to M7 | no violation | met: no router violation, and the sign-off's routing, DRC, LVS and parasitics checks pass (run 31); layouts 31a and 31d left 626 and 219 after the router's first call | 31 |
| Winning load, capture to east edge | 6 edges, every bank | 6 edges, least 6 | bench `workload` |
| Grant to busy update and next replay | 1 cycle | busy set 1 edge after capture, replay returned 7 edges after capture | bench `workload` |
| Rate | 3 accesses/cycle, DMA 0.5 line/cycle, no hold | 3.0 accesses/cycle, 1.0 DMA line/cycle, 0 hold cycles | bench `workload` |
| Store burst to one bank before the hold | as the queue rules give for `WQ_DEPTH` 6 | 3 packets, 2 with a DMA write every cycle | bench `registers` |
| Utilization in the partitions | 52% | bank 54.6% placed | 10 |
| Outline | near square | 365.90 x 363.42 um (aspect 0.993) | 12 |
| Channels between partitions | 12 um at most | 11.61 um columns, 11.88 um spine | 12 |
| SLVT share | 25% at most, every level | final netlists (`make check-vt-share`): bank 12.0% (3,273 of 27,183 cells), top 16.1% (11,007 of 68,511 cells, banks and SRAMs not counted) | 31 |
| Coverage of the RTL | 90% of lines and branches | top 99.3% and 98.7%, bank 97.5% and 97.3% | 31 |
| Bank cells | 18,000 planned | 16,803 | 16 |
| Top cells | about 42,000 planned (locked 32,000, of which the size check admits 1.5 times) | 41,800 | 31 |
| Static IR drop at 1.25x virus power | 3% (bank 0.75%, top 2.25%) | bank 0.14% at 1x from its own pins (sign-off, run 31); top 2.20% (VDD, 13.9 mV at u_bank7) and 2.03% (VSS, 12.8 mV at u_bank1) against 1.8% at 1x (not met, sign-off, run 31); 2.20% and 2.03% in run 30; 3.73% on the old grid (run 17) | 31, 30, 17 |

The bench figures come from the sign-off command's bench check, which runs
the workload on the RTL. The run records are in [runs/](runs/runs.rst).

## RTL freeze

The RTL was frozen at commit `5bd5f9e`, with `WQ_DEPTH` = 6. The top's
routing report of run 07 called for one change, at commit `5d0cbd8`: the
return crossbar is chained by bank column, and the edge-1 store and DMA data
registers have one copy for each bank row. Function, latency and the bank's
RTL are unchanged. The outlines at 52% utilization in the partitions are
69.174 x 174.42 um for the bank (core 67.0 x 172.3 um) and 365.90 x 363.42 um
for the die. A later RTL change needs a reason from a report, a review finding
or a failing test. These were made:

- commit `ef700ea`, for review case S5: a word that a partial store replaces
  in full is written back clean instead of poisoned; the bench's `ecc` run
  fails on the RTL before it.
- commits `c29a6f9` and `3aa5a47`, for review rows D1 to D3: the aged DMA
  read ranks before the replay head, the replay head and the aged read yield
  to a partial store of their line in the cycle before, and each reset
  synchronizer gives the logic its reset from a plain second stage. The
  `partial` and `dma` runs fail on the RTL before the first two, and `make
  check-reset-edge` on the netlist before the third.
- commit `12f5bd9`: the RTL assertions begin one edge after a reset, since
  the synchronizers' second stage has no value before the first edge; the
  sign-off's gate-level check failed every run before it. The synthesized
  netlists are unchanged.
- commits `1f986f8` and `ccc87cd`, for review row D4: the core reset's port
  gating has a two-stage chain of its own, cleared at once, so a pulse on
  `rst_n` between two edges keeps the ports closed until the logic has taken
  the reset; the `core_reset` run fails on the RTL before them.

No ECO patch of an earlier layout is kept apart from the flow: the ECO
stage (`flow/eco.tcl`) runs on every route. Up to commit `c4fd999` the top's
ECO stage swapped thresholds alone (run 28); from commit `9e68fb9` it repairs
in rounds on the route (run 30).

## Build and test

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with the ASAP7 platform of the flow
scripts in `$FLOW_HOME`. The test command is

    make ci

which runs the sign-off command's source checks (lock, design, bench,
mutants, coverage) at both levels, the bank's flow through detailed placement with its
equivalence proof, the early sign-off of both levels, and the floorplan
check, with the reset-edge check on the synthesized netlists and its run on
a bad input. Other targets:

| Target | Result |
|---|---|
| `make signoff` | both levels from their sources to GDS, the sign-off command on each, and every own check below, with a summary in `build/signoff/summary.txt`; the bank's sign-off runs beside the top's layout and the own checks (`SIGNOFF_BESIDE_JOBS`, 4 cores), and the top's sign-off after it (`SIGNOFF_JOBS`, 8 cores), since its levels check reads the bank's report; `SIGNOFF_RECORD=1` writes each level's figures to `runs/signoff.csv` |
| `make place-bank`, `make place-top` | each level through detailed placement, in `build/` |
| `make gds-bank route-bank`, `make gds-top route-top` | each level through the clock tree, routing, the ECO stage on the routed wires, fill and GDS, with timing at SS and FF |
| `make views`, `make views-bank`, `make views-top` | the hand-off views of each level in `build/LEVEL/views/`: GDS, LEF abstract, netlist, SPEF and Liberty at SS, TT and FF, and the SDC of each mode (see the integration notes) |
| `make ir-map-bank`, `make ir-map-top` | the flow's static IR maps at 1.25 times the virus power |
| `make ir-bank`, `make ir-top` | the IR hot-spot stage on the routed layout, with maps and timing before and after (taken by the final stage with `IR_FIX_BANK=1` or `IR_FIX_TOP=1`) |
| `make equiv-bank-placed` | the placed bank proved equal to the RTL |
| `make check-floorplan`, `make check-floorplan-top` | the floorplan and scan targets |
| `make flat-timing` | the top with its eight banks' gates and wires, every mode at SS and FF |
| `make check-scan-bank`, `make check-scan-top` | scan shift through every chain of the final netlists |
| `make check-reset-x`, `make check-reset-x-netlist` | no control output unknown after reset, in four-state simulation, on the RTL and on the final netlists |
| `make check-bist-netlist` | March C- through the AHB-Lite registers on the final netlists, clean and with a fault planted in each bank |
| `make check-reset-edge` | no asynchronously asserted reset reaches a synchronous input other than a synchronizer's next stage, in functional mode, on the final netlists of both levels (CI runs it on the synthesized ones) |
| `make check-vt-share` | the SLVT share of each level's final netlist, against 25% |
| `make check-scan-inputs` | the scan inputs reach only SI pins and every SE pin follows `scan_en`, on the final netlists: the proof of the setup false path from `scan_in` in the functional and BIST constraints |
| `make global-route-top` | a top trial judged on its global routes after repair (`build/dmem/8_global_route.odb`), outside the stage stamps |
| `make synth-units` | each unit of the top synthesized alone, for its size |
| `make bumps-top` | the bumps as the top's supply sources for sign-off |
| `signoff run signoff/dmem_bank.toml`, then `signoff/dmem.toml` | the whole sign-off of each level |
| `make -f model/model.mk model` | the Murphi models (outside CI, needs `rumur`) |

Each of the project's own checks has a twin that must see it fail on a bad
input (`check-floorplan-bad`, `check-constraints-bad`, `flat-summary-bad`,
`check-scan-bank-bad`, `check-scan-top-bad`, `check-reset-x-bad`,
`check-reset-x-netlist-bad`, `check-bist-netlist-bad`, `check-scan-inputs-bad`, `ir-map-bad`,
`check-reset-edge-bad`, `check-vt-share-bad`).

## Hand-off views

`make views` writes each level's views from its final layout into
`build/dmem_bank/views/` and `build/dmem/views/`. LEVEL stands for
`dmem_bank` or `dmem`.

| View | Files | Made from |
|---|---|---|
| GDS | `LEVEL.gds` | the level's merged GDS; the SRAM macros are empty cells, since the kit has no GDS of them |
| LEF abstract | `LEVEL.lef` | the final layout's pins and supply straps, every routing layer of the level blocked over its area |
| Netlist | `LEVEL.v` | the final stage's netlist, without taps and fillers; the top's instantiates `dmem_bank` |
| SPEF | `LEVEL_SS.spef`, `LEVEL_TT.spef`, `LEVEL_FF.spef` | extraction of the final layout with the kit's one set of rules, a session per corner |
| Liberty | `LEVEL_SS.lib`, `LEVEL_TT.lib`, `LEVEL_FF.lib` | the final layout with that corner's SPEF against `constraints/LEVEL_view.sdc` (clocks and derates only), a session per corner; the top's through the banks' views of the same corner |
| SDC | `LEVEL_func.sdc`, `LEVEL_bist.sdc`, `LEVEL_shift.sdc` | each mode's constraints with the clocks propagated and the port budgets resolved to their reference registers |

Both levels' views are written from the layouts of run 31: the bank's as in
run 16, and the top's from a layout whose sign-off is open on its IR drop.
Every figure that rests on the SRAMs' typical-only models (their delays,
with a 10% derate, and their access power in the IR figures) is an estimate.

## Documents

- [doc/spec.rst](doc/spec.rst): the design specification.
- [doc/interface.rst](doc/interface.rst): ports, registers, ordering and resets.
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests.
- [doc/integration.rst](doc/integration.rst): what the surrounding design must provide.
- [model/README.rst](model/README.rst): the protocol models.
- [tb/README.rst](tb/README.rst): the testbench runs.

## Open items

`signoff/pending` lists every check that is not met, with its figure and
cause. In short:

- IR drop: 2.20% (VDD) and 2.03% (VSS) at the worst bank at 1x against 1.8%
  (runs 30 and 31). The sign-off feeds each bank's whole current at the middle
  of its middle M5 strap, and the top's nearest M7 strap of that net stands up
  to 5 um away along the M6 pair. An M7 pair beside each bank's middle strap
  read 0.67% and 0.58% at the sign-off's IR check (trial 30i), but it is not
  in the flow yet (run 30).
- Flat timing (own check): setup at SS misses by 7.5 ps in the BIST mode and
  by 2.1 ps in the func mode on the top's own paths, where the sign-off's
  timing with the banks' views meets setup by 10.9 ps. The flat session's
  delay calculation adds a delay for gate inputs that switch together, which
  the session with the banks' views does not add (run 31).
- What the testbench does not check is listed in [tb/README.rst](tb/README.rst).

| Row | Best figure | Run |
|---|---|---|
| `dmem:ir` | 2.20% and 2.03% at the worst bank at 1x on the grid as built (runs 30 and 31); 3.73% and 3.69% on the old grid | 31, 30, 17 |
| `flat-timing` | setup -7.5 ps (BIST) and -2.1 ps (func) at SS; hold met | 31 |
