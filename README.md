# Astilbe-DMEM

Astilbe-DMEM is the 64 KB vector data memory of a baseband DSP core: eight
banks of 256-bit lines with a SEC-DED code on every 64-bit word, three line
accesses per cycle from the issue stage, load replay instead of packet
stalls, a DMA port and AHB-Lite registers for BIST, ECC and statistics. It is
built in ASAP7 at 900 MHz in two levels: the bank partition `dmem_bank`,
placed eight times, and the top `dmem`.

![Routed top, run 15](runs/dmem_routed_run15.png)

The bank partition is **signed off**: `signoff run signoff/dmem_bank.toml`
passes all 28 checks in the func, bist and shift modes at SS, TT and FF, with
the fix of review case S5 in its RTL and 15.1 ps of hold kept at FF for flat
timing (run 16, commit e81723d, whose bank flow the later commits leave
unchanged). The top is **not signed off**. Each column's merge of the return
crossbar is now fenced beside its column, which took the router's violations
from 21,201 (run 12) to 2,326 (run 15), and a denser grid halved the
sign-off's IR drop to 3.7%. Its sign-off on that layout (run 17, SIGNOFF
FAIL, 21 checks pass) passes the source, function, crossing, power, clock and
hold checks, and fails on LVS (329 shorts, 2 opens), parasitics (2 nets),
setup (-624 ps at SS on the return chain, whose wires crossed each bank with
no repeater), slew (the banks' `bist_en` and 1,206 pins at SS), IR drop (3.7%
against 1.8%), DRC (719 judged markers) and the routing check. Drivers beside
the merge gates and slew repair on the global routes then brought the
sign-off's setup to -77 ps and its slew misses to 113 pins, on a route with
4,118 router violations (run 18). The top's figures come from the flow of
commit acaa768 (runs 15 and 17) and commit 6075a4b (run 18). Release 1.0 has
not been made.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, bank | 1.111 ns at SS, every mode, SS to FF | setup +32.9 ps at SS, hold +15.1 ps at FF (sign-off) | 16 |
| Clock, top | 1.111 ns at SS, every mode, SS to FF | not met: setup -624.1 ps at SS on the return chain (2,020 endpoints), hold met in every mode and corner (run 17); -77.0 ps on 42 endpoints with drivers for the chain (run 18); both on the sign-off's extraction of layouts with router violations | 17, 18 |
| Crossings into and out of the banks (flat) | met at SS and FF | into the banks: setup +510.9 ps at SS, hold +10.1 ps at FF; out: setup +449.2 ps, hold +37.3 ps; top without wires, so `make flat-timing` fails (top-only hold -43.4 ps at SS) | 17 |
| Top routing on M1 to M7 | no violation | 11,341 tracks of global overflow, 2,326 router violations (21,201 in run 12, 849,949 in run 07); LVS 329 shorts and 2 opens; DRC 719 judged markers (3,304 in run 13) | 15, 17 |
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
| Static IR drop at 1.25x virus power | 3% (bank 0.75%, top 2.25%) | bank 0.14% at 1x from its own pins (sign-off); top 3.73% VDD and 3.69% VSS at the banks' terminals at 1x, against 1.8% (not met, sign-off); the flow's own analysis at 1.25x puts every bank within 3% with its own drop (0.94% to 1.53%) | 16, 17, 15 |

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

The bank's views are complete (run 16). The top's route cannot be extracted
yet, so `make views` fails at its SPEF and the top has no SPEF or Liberty
view; its GDS, LEF, netlist and SDC come from a layout that is not signed
off. Every figure that rests on the SRAMs' typical-only models (their delays,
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

- The top does not route cleanly: with each merge fenced beside its column
  the router leaves 2,326 violations (run 15), most where the west strip's
  buses enter the spine and the first column. Its sign-off therefore fails
  LVS (329 shorts, 2 opens), DRC (719 judged markers), parasitics (2 nets)
  and the routing check, and the flow cannot extract it.
- Setup: the return chain missed by 624 ps at SS (run 17), since each
  merge's gate drove the 80 um to the next across a bank, where no row gives
  a repeater a place. With strong drivers beside the gates and slew repair on
  the global routes the chain meets setup, and the sign-off reads -77.0 ps
  (`dma_wr_addr[6]` into `u_arbiter.read_first_blocked`) and -39.6 ps at
  `dma_wr_ready`, but those buffers crowd the routes (4,118 router
  violations, run 18).
- The top's IR drop is 3.73% (VDD) and 3.69% (VSS) at the banks' terminals,
  against 1.8% (run 17); the flow's own analysis reads 3.5 times less on the
  same layout, which is not yet explained.
- Slew: the banks' `bist_en` (1.9 ns) and 1,206 pins at SS on the routed
  wires (run 17), 113 pins with slew repair on the global routes (run 18);
  the grid's 0.8 um M7 straps broke M7's width rule, and are 0.64 um since.
- The record of the top's main figures is to be renewed by its next whole
  run, since the layout of run 15 moved them.
- Hold buffers: the routed top of run 15 carries about 24,000, most added by
  the repair on the global routes, where the clock wires move the skew
  between gated subtrees; repairing slew there first cut the route stage's
  share from 16,742 to 4,483 (run 18).
- Flat timing has no wires at the top; without them the crossings meet
  timing both ways (into the banks hold +10.1 ps at FF).
- The core reset's immediate assertion beyond its synchronizer is listed
  with its reason in the crossing check, which does not verify it; the
  bench's `core_reset` run exercises it (the core reset alone in mid-traffic,
  and an access in the first cycle after its release).
- Release 1.0 (one `make signoff` from a clean checkout) has not been run.
- What the testbench does not check is listed in [tb/README.rst](tb/README.rst).
