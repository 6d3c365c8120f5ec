# Astilbe-DMEM

Astilbe-DMEM is the 64 KB vector data memory of a baseband DSP core: eight
banks of 256-bit lines with a SEC-DED code on every 64-bit word, three line
accesses per cycle from the issue stage, load replay instead of packet
stalls, a DMA port and AHB-Lite registers for BIST, ECC and statistics. It is
built in ASAP7 at 900 MHz in two levels: the bank partition `dmem_bank`,
placed eight times, and the top `dmem`.

![Routed top of run 25 (commit 3b62f75)](runs/dmem_routed_run25.png)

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

After the release the top's flow changed (runs 20 to 26): scan chains
ordered leaf by leaf after the clock tree, hold padding of the ends that miss
only, setup from the scan inputs as a false path in the functional and BIST
modes (proved on the final netlists), a router that stops after eight
passes, a power grid with an M6 pair across each bank row's middle, and the
return chains and store buses placed by bit slice with the return pins in
two bands (run 23). `make signoff` on commit `844fe58` (run 24) signed the
bank off again (`SIGNOFF PASS dmem_bank: 29 passed`); the top's router left
2,579 violations in the west strip and its sign-off read setup -171.5 ps on
the grant-to-replay loop. With the arbiter's logic, less its data
registers, placed in its own box at the spine's height (commit `3b62f75`,
run 25) the router left 442 violations and the sign-off read setup -84.5 ps
(47 endpoints), with hold met, and the top's floorplan check passes. A
second router call from the first call's wires (commit `0fb2309`, run 26)
took that route to 6 violations, the first top route that the flow can
extract; its ECO repair still moves too much and is taken back (commit
`c094236`). The ECO stage now swaps thresholds only, which moves no cell:
on run 26's route it took the sign-off's setup from -85.4 to -22.6 ps and
the route kept its 6 violations, and that route passes LVS, DRC and the
parasitics check (run 28). Deeper bank pins and delayed bank clock pins
were tried and taken back, since the route failed with them (run 27). The
flow of commit `854c752` builds run 28's layout. The top is **not signed
off**. Each figure below names its run, and each run record its commit.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, bank | 1.111 ns at SS, every mode, SS to FF | setup +32.9 ps at SS, hold +15.1 ps at FF (sign-off, run 16's layout, signed off again in run 24); a trial bank with deeper spine pins, not kept, signed off at +15.9 ps and +15.5 ps (run 27) | 16, 24, 27 |
| Clock, top | 1.111 ns at SS, every mode, SS to FF | not met: setup -22.6 ps at SS in func and bist (40 endpoints, -0.40 ns), hold and output budgets met (sign-off, run 26's route after the ECO's threshold swaps, run 28); -85.4 ps before them; -171.5 ps in run 24 | 28, 24 |
| Crossings into and out of the banks (flat) | met at SS and FF | met with both levels' extracted wires: into the banks hold +88.8 ps at FF, setup +17.4 ps at SS; out: hold +11.4 ps at FF; flat timing fails on the top's own paths (setup -53.8 ps at SS, hold -10.9 ps at FF at the slot inputs) (run 28, func mode) | 26, 28 |
| Top routing on M1 to M7 | no violation | 6 router violations, shorts against the blockage beside north banks' M5 pins; LVS, DRC and parasitics pass (sign-off of run 26's route, run 28); 442 in run 25; 2,579 in run 24 | 28, 25, 24 |
| Winning load, capture to east edge | 6 edges, every bank | 6 edges, least 6 | bench `workload` |
| Grant to busy update and next replay | 1 cycle | busy set 1 edge after capture, replay returned 7 edges after capture | bench `workload` |
| Rate | 3 accesses/cycle, DMA 0.5 line/cycle, no hold | 3.0 accesses/cycle, 1.0 DMA line/cycle, 0 hold cycles | bench `workload` |
| Store burst to one bank before the hold | as the queue rules give for `WQ_DEPTH` 6 | 3 packets, 2 with a DMA write every cycle | bench `registers` |
| Utilization in the partitions | 52% | bank 54.6% placed | 10 |
| Outline | near square | 365.90 x 363.42 um (aspect 0.993) | 12 |
| Channels between partitions | 12 um at most | 11.61 um columns, 11.88 um spine | 12 |
| SLVT share | 25% at most | bank 11.1%, top 9.7% (placed) | 16, 15 |
| Coverage of the RTL | 90% of lines and branches | top 99.3% and 98.2%, bank 97.5% and 97.3% | 16, 17 |
| Bank cells | 18,000 planned | 16,803 | 16 |
| Top cells | about 42,000 planned (locked 32,000, of which the size check admits 1.5 times) | 41,768 | 11 |
| Static IR drop at 1.25x virus power | 3% (bank 0.75%, top 2.25%) | bank 0.14% at 1x from its own pins (sign-off); top 2.20% VDD at u_bank7 and 2.04% VSS at u_bank1 at 1x on the grid with an M6 pair across each bank row's middle, against 1.8% (not met, sign-off, run 28); 2.26% in run 22; 3.73% on the old grid (run 17) | 16, 17, 22, 28 |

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
or a failing test. One was made, at commit `ef700ea`, for review case S5: a
word that a partial store replaces in full is written back clean instead of
poisoned; the bench's `ecc` run fails on the RTL before it.

## Build and test

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with the ASAP7 platform of the flow
scripts in `$FLOW_HOME`. The test command is

    make ci

which runs the sign-off command's source checks (lock, design, bench,
mutants, coverage) at both levels, the bank's flow through detailed placement with its
equivalence proof, the early sign-off of both levels, and the floorplan
check. Other targets:

| Target | Result |
|---|---|
| `make signoff` | both levels from their sources to GDS, the sign-off command on each, and every own check below, with a summary in `build/signoff/summary.txt`; the bank's sign-off runs beside the top's layout (`SIGNOFF_BESIDE_JOBS`, 4 cores) and the own checks beside the top's sign-off (`SIGNOFF_JOBS`, 8 cores); `SIGNOFF_RECORD=1` writes each level's figures to `runs/signoff.csv` |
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
| `make check-scan-inputs` | the scan inputs reach only SI pins and every SE pin follows `scan_en`, on the final netlists: the proof of the setup false path from `scan_in` in the functional and BIST constraints |
| `make global-route-top` | a top trial judged on its global routes after repair (`build/dmem/8_global_route.odb`), outside the stage stamps |
| `make synth-units` | each unit of the top synthesized alone, for its size |
| `make bumps-top` | the bumps as the top's supply sources for sign-off |
| `signoff run signoff/dmem_bank.toml`, then `signoff/dmem.toml` | the whole sign-off of each level |
| `make -f model/model.mk model` | the Murphi models (outside CI, needs `rumur`) |

Each of the project's own checks has a twin that must see it fail on a bad
input (`check-floorplan-bad`, `check-constraints-bad`, `flat-summary-bad`,
`check-scan-bank-bad`, `check-scan-top-bad`, `check-reset-x-bad`,
`check-reset-x-netlist-bad`, `check-bist-netlist-bad`, `check-scan-inputs-bad`, `ir-map-bad`).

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

The bank's views are complete (run 16). The top's views, SPEF and Liberty
included, were first written from the route of run 26, which the flow can
extract; they come from a layout that is not signed off. Every figure that rests on the SRAMs' typical-only models (their delays,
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

- The top does not route cleanly: 6 router violations on the layout that
  the flow builds, all shorts between a top wire's end and a north bank's
  blockage beside an M5 pin on its spine edge, which neither LVS nor DRC
  sees (run 28). The arbitration core's box routes only at the edge of its
  capacity: when the placement moved with deeper bank pins (run 27), the
  router left 1,576 violations there, and its wires fill some 80 to 90% of
  M2 to M5 inside it on the global routes.
- Setup: -22.6 ps at SS on 40 endpoints in the arbitration logic after the
  ECO's threshold swaps (run 28), from -85.4 ps. The swaps stopped there;
  what remains needs sizing or buffering, which the box cannot take on the
  routed layout.
- Slew: 101 pins over their limit at SS, worst 0.555 ns at the store copies'
  inputs, on the capture-to-copy wires across the west strip (run 28).
- IR drop: 2.20% (VDD) and 2.04% (VSS) at the worst bank at 1x on the grid as
  built, against 1.8%, from 3.73% and 3.69% on the old grid (runs 28, 17). The
  sign-off feeds each bank strap at its middle, and the grid crosses both
  rows' middles; denser M7, which the grid study needs for about 1.5%, left
  the router over 7,900 violations (run 22), so M7 stays at 10.8 um.
- Hold buffers: 5,614 in the routed top of run 25 and 6,491 in run 24,
  against 18,919 in release 1.0; the return registers beside the banks'
  pins and the early slot capture gates keep most of them, short of the
  tenfold cut.
- The top's record (`runs/signoff.csv`) keeps run 13's figures, since each
  layout moves them until the top closes.
- The core reset's immediate assertion beyond its synchronizer is listed
  with its reason in the crossing check, which does not verify it; the
  bench's `core_reset` run exercises it (the core reset alone in mid-traffic,
  and an access in the first cycle after its release).
- What the testbench does not check is listed in [tb/README.rst](tb/README.rst).

Each pending row and its best figure:

| Row | Best figure | Run |
|---|---|---|
| `dmem:routing` | 6 router violations on the layout the flow builds (run 28); 1,576 with deeper bank pins (run 27); 442 in run 25; 2,579 in run 24 | 28, 27, 25, 24 |
| `dmem:slack` | -22.6 ps on 40 endpoints after the ECO's threshold swaps (run 28); -85.4 ps before them | 28 |
| `dmem:electrical` | 94 pins over their slew at SS (run 22); 101 in run 28 | 22, 28 |
| `dmem:ir` | 2.20% VDD and 2.04% VSS at the worst bank at 1x on the grid as built (run 28); 3.73% and 3.69% on the old grid | 28, 22, 17 |
| `dmem:record` | runs/signoff.csv keeps run 13's figures of the top | 19 |
| `flat_timing` | with both levels' wires, crossings met; the top's own paths setup -53.8 ps at SS, hold -10.9 ps at FF at the slot inputs, whose cause (banks' registers 25 ps early) a buffer at each bank's clock pin addresses, not yet on a route that keeps it | 28, 27 |
