# Astilbe-DMEM

Astilbe-DMEM is the 64 KB vector data memory of a baseband DSP core: eight
banks of 256-bit lines with a SEC-DED code on every 64-bit word, three line
accesses per cycle from the issue stage, load replay instead of packet
stalls, a DMA port and AHB-Lite registers for BIST, ECC and statistics. It is
built in ASAP7 at 900 MHz in two levels: the bank partition `dmem_bank`,
placed eight times, and the top `dmem`.

![Routed top of run 32 (flow of commit cb6cbca)](runs/dmem_routed_run32.png)

**Release 1.0 is commit `4c0f531`**, at which the bank was signed off and the
top was not (run 19). What holds now is below, and each figure names its run.

The bank partition is **signed off**: `SIGNOFF PASS dmem_bank: 28 passed`
(commit `9cbe506`, run 31), with setup +32.9 ps at SS and hold +15.1 ps at
FF, on the same layout as run 16.

The top is **not signed off**. Its layout of run 32 keeps run 31's route and
repairs it in an ECO stage whose passes at one corner time the top as flat
timing does. Flat timing with both levels' extracted wires meets setup by
18.7 ps at SS and hold by 5.2 ps at FF in every mode, and every own check
passes on the final netlists. The top's last whole sign-off that ended is
that of run 31's layout (commit `fb90298`): `SIGNOFF OPEN dmem: 28 passed;
open: ir`, every check passing but the static IR drop, 2.20% (VDD) and 2.03%
(VSS) at 1x against 1.8%, which run 32 does not address. The whole sign-off
of run 32's layout (commit `cb6cbca`) read `SIGNOFF FAIL dmem: 27 passed;
failed: ir, levels`, with setup +23.0 ps at SS and hold +4.5 ps at FF in
every mode: the bank's GDS had been written again by date after the bank's
sign-off, so the levels check did not match it, and without the bank's
report the banks' power was missing from the IR check, which is not taken
as met. The bank's sign-off passed again on the rewritten GDS (29 passed),
and the top's levels check alone then passed; the top's IR check was not
run again (runs/32_flat_aware_eco.rst).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, bank | 1.111 ns at SS, every mode, SS to FF | setup +32.9 ps at SS, hold +15.1 ps at FF (sign-off, run 16's layout, signed off again in runs 24, 29, 30 and 31); a trial bank with deeper spine pins, not kept, signed off at +15.9 ps and +15.5 ps (run 27) | 16, 31 |
| Clock, top | 1.111 ns at SS, every mode, SS to FF | met in flat timing with both levels' extracted wires: setup +18.7 ps at SS and hold +5.2 ps at FF in every mode (`make flat-timing`, run 32); the sign-off, with the banks' views, setup +23.0 ps at SS and hold +4.5 ps at FF in every mode (run 32) | 32 |
| Crossings into and out of the banks (flat) | met at SS and FF | met with both levels' extracted wires (`make flat-timing`, every mode): into the banks setup +21.4 ps at SS and hold +45.9 ps at FF, out of them setup +99.8 ps at SS and hold +14.1 ps at FF (run 32) | 32 |
| Top routing on M1 to M7 | no violation | met: no router violation after the ECO stage, and the sign-off's routing, DRC, LVS and parasitics checks pass (run 32, on run 31's route) | 32 |
| Winning load, capture to east edge | 6 edges, every bank | 6 edges, least 6 | bench `workload` |
| Grant to busy update and next replay | 1 cycle | busy set 1 edge after capture, replay returned 7 edges after capture | bench `workload` |
| Rate | 3 accesses/cycle, DMA 0.5 line/cycle, no hold | 3.0 accesses/cycle, 1.0 DMA line/cycle, 0 hold cycles | bench `workload` |
| Store burst to one bank before the hold | as the queue rules give for `WQ_DEPTH` 6 | 3 packets, 2 with a DMA write every cycle | bench `registers` |
| Utilization in the partitions | 52% | bank 54.6% placed | 10 |
| Outline | near square | 365.90 x 363.42 um (aspect 0.993) | 12 |
| Channels between partitions | 12 um at most | 11.61 um columns, 11.88 um spine | 12 |
| SLVT share | 25% at most, every level | final netlists (`make check-vt-share`): bank 12.0% (3,273 of 27,183 cells), top 16.1% (11,047 of 68,513 cells, banks and SRAMs not counted) | 32 |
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
stage (`flow/eco.tcl`, then `flow/eco_corner.tcl` at the top) runs on every
route, and no script of an earlier ECO is left out of it. Up to commit
`c4fd999` the top's ECO stage swapped thresholds alone (run 28); from commit
`9e68fb9` it repairs in rounds on the route (run 30), and from commit
`cb6cbca` its passes at one corner time the top as flat timing does (run 32).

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

The bank's views are written from its layout of run 31, the same as run 16's,
and the top's from run 32's layout.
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
- What the testbench does not check is listed in [tb/README.rst](tb/README.rst).

| Row | Best figure | Run |
|---|---|---|
| `dmem:ir` | 2.20% and 2.03% at the worst bank at 1x on the grid as built (runs 30 and 31); 3.73% and 3.69% on the old grid | 31, 30, 17 |
