# Astilbe-DMEM

Astilbe-DMEM is the 64 KB vector data memory of a baseband DSP core: eight
banks of 256-bit lines with a SEC-DED code on every 64-bit word, three line
accesses per cycle from the issue stage, load replay instead of packet
stalls, a DMA port and AHB-Lite registers for BIST, ECC and statistics. It is
built in ASAP7 at 900 MHz in two levels: the bank partition `dmem_bank`,
placed eight times, and the top `dmem`.

![Routed top, run 12](runs/dmem_routed.png)

The bank partition is **signed off**: `signoff run signoff/dmem_bank.toml`
passes all 27 checks in the func, bist and shift modes at SS, TT and FF with
its data pins on its side edges (run 10). The top is **not signed off**. After
the first pass showed that its floorplan could not route (run 07), the banks'
data pins moved to their side edges, the return crossbar was chained by
column and each bank row got its own store and DMA bus (runs 10 and 11).
The top now reaches a GDS with 21,201 router violations left, against
849,949 before (run 12). Its whole sign-off ran to its end in all three
modes (run 13): 19 checks pass, and it fails where the router's violations
reach (routing, DRC, LVS, parasitics), on timing by 87.4 ps of setup and 2.6
ps of hold, on IR drop, on the slew of the banks' `test_mode` pins and on
three clock pins' slew at TT.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, bank | 1.111 ns at SS, every mode, SS to FF | setup +18.9 ps at SS, hold +0.85 ps at FF (sign-off) | 10 |
| Clock, top | 1.111 ns at SS, every mode, SS to FF | not met: setup -87.4 ps at SS (5 endpoints), hold -2.6 ps at FF (4 endpoints), on the sign-off's extraction of a layout with router violations | 13 |
| Crossings into and out of the banks (flat) | met at SS and FF | into the banks: setup +435.3 ps at SS, hold -1.1 ps at FF; out: setup +471.7 ps, hold +48.6 ps; top without wires | 13 |
| Top routing on M1 to M7 | no violation | 30,323 tracks of global overflow, 21,201 router violations (849,949 in run 07) | 12 |
| Winning load, capture to east edge | 6 edges, every bank | 6 edges, least 6 | bench `workload` |
| Grant to busy update and next replay | 1 cycle | busy set 1 edge after capture, replay returned 7 edges after capture | bench `workload` |
| Rate | 3 accesses/cycle, DMA 0.5 line/cycle, no hold | 3.0 accesses/cycle, 1.0 DMA line/cycle, 0 hold cycles | bench `workload` |
| Store burst to one bank before the hold | as the queue rules give for `WQ_DEPTH` 6 | 3 packets, 2 with a DMA write every cycle | bench `registers` |
| Utilization in the partitions | 52% | bank 54.6% placed | 10 |
| Outline | near square | 365.90 x 363.42 um (aspect 0.993) | 12 |
| Channels between partitions | 12 um at most | 11.61 um columns, 11.88 um spine | 12 |
| SLVT share | 25% at most | bank 8.1%, top 10.8% | 02, 11 |
| Coverage of the RTL | 90% of lines and branches | top 99.3% and 97.8%, bank 97.5% and 97.3% | 10, 13 |
| Bank cells | 18,000 planned | 16,827 | 01 |
| Top cells | 16,000 planned, 32,000 ceiling | 41,768 (over) | 11 |
| Static IR drop at 1.25x virus power | 3% (bank 0.75%, top 2.25%) | bank 0.20% VDD and 0.22% VSS at 1x from its own pins; top 7.26% VDD and 7.31% VSS at the banks' terminals, 3.4% at its own cells, against 1.8% (not met) | 10, 13 |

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
or a failing test.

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
| `make place-bank`, `make place-top` | each level through detailed placement, in `build/` |
| `make gds-bank route-bank`, `make gds-top route-top` | each level through the clock tree, routing, fill and GDS, with timing at SS and FF |
| `make views-bank` | the routed bank's LEF abstract and timing views, a corner a session |
| `make equiv-bank-placed` | the placed bank proved equal to the RTL |
| `make check-floorplan`, `make check-floorplan-top` | the floorplan and scan targets |
| `make flat-timing` | the top with its eight banks' gates and wires, every mode at SS and FF |
| `make check-scan-bank`, `make check-scan-top` | scan shift through every chain of the final netlists |
| `make check-reset-x` | no control output unknown after reset, in four-state simulation |
| `make bumps-top` | the bumps as the top's supply sources for sign-off |
| `signoff run signoff/dmem_bank.toml`, then `signoff/dmem.toml` | the whole sign-off of each level |
| `make -f model/model.mk model` | the Murphi models (outside CI, needs `rumur`) |

Each of the project's own checks has a twin that must see it fail on a bad
input (`check-floorplan-bad`, `check-constraints-bad`, `flat-summary-bad`,
`check-scan-bank-bad`, `check-scan-top-bad`, `check-reset-x-bad`).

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

- The top does not route cleanly: 21,201 router violations are left where
  the return chain's merges meet the spine over column 2 and in the channel
  between columns 1 and 2 (runs 11 and 12). Its sign-off therefore fails
  LVS (956 shorts, 5 opens), DRC (3,304 judged markers), parasitics and the
  routing check, and timing is read on a layout with shorts (setup -87.4 ps
  at 5 endpoints, hold -2.6 ps at 4).
- The top's IR drop is 7.26% (VDD) and 7.31% (VSS) at the banks' terminals
  and 3.4% at its own cells, against 1.8%; about half of it lies in the
  banks' M5 straps between the top's M6 straps.
- The banks' `test_mode` net is held constant by case analysis and was never
  buffered (3.42 ns slew); three return registers' clock pins exceed the
  60 ps clock slew at TT.
- The routed top carries about 17,000 hold buffers, mostly on the slot
  inputs and the return registers, whose clocks arrive behind clock gates
  later than the mean arrival that the port budgets are taken from.
- Flat timing has no wires at the top, and without them the crossings into
  the banks miss hold by 1.1 ps at FF.
- The top has 41,768 cells at synthesis against the plan's ceiling of 32,000.
- The bank's hold at FF has 0.85 ps to spare.
- The core reset's immediate assertion beyond its synchronizer is listed
  with its reason in the crossing check, which does not verify it; the
  bench's `core_reset` run exercises it (the core reset alone in mid-traffic,
  and an access in the first cycle after its release).
- The testbench's surviving mutants and what it does not check are listed in
  [tb/README.rst](tb/README.rst).
