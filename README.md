# Astilbe-DMEM

Astilbe-DMEM is the 64 KB vector data memory of a baseband DSP core: eight
banks of 256-bit lines with a SEC-DED code on every 64-bit word, three line
accesses per cycle from the issue stage, load replay instead of packet
stalls, a DMA port and AHB-Lite registers for BIST, ECC and statistics. It is
built in ASAP7 at 900 MHz in two levels: the bank partition `dmem_bank`,
placed eight times, and the top `dmem`.

![Placed top, run 03](runs/dmem_placed.png)

The design is **not signed off**. Both levels are synthesized and placed.
The bank is also routed with its clock tree and has a GDS, and has had one
whole sign-off run; the top has no clock tree or routing yet.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 1.111 ns at SS | bank routed: +32.3 ps setup at SS, hold +8.4 ps at SS and +2.5 ps at FF; top placed: +11.6 ps, ideal clocks | 04, 03 |
| Winning load, capture to east edge | 6 edges, every bank | 6 edges, least 6 | bench `workload` |
| Grant to busy update and next replay | 1 cycle | busy set 1 edge after capture, replay returned 7 edges after capture | bench `workload` |
| Rate | 3 accesses/cycle, DMA 0.5 line/cycle, no hold | 3.0 accesses/cycle, 1.0 DMA line/cycle, 0 hold cycles | bench `workload` |
| Utilization in the partitions | 52% | 54.4% | 02 |
| Outline | near square | 360.5 x 363.4 um | 03 |
| Channels between partitions | 12 um at most | 11.61 um columns, 11.88 um spine | 03 |
| SLVT share | 25% at most | bank 8.1%, top 11.9% | 02, 03 |
| Coverage of the RTL | 90% of lines and branches | top 99.3% and 97.8%, bank 97.5% and 97.3% | sign-off coverage check |
| Bank cells | 18,000 planned | 16,827 | 01 |
| Top cells | 16,000 planned, 32,000 ceiling | 37,118 (over) | 01 |
| Static IR drop at 1.25x virus power | 3% (bank 0.75%, top 2.25%) | bank passes its limit at 1x with ideal pins (estimate); top not run | 05 |
| Setup and hold, every mode, SS and FF | met | bank: setup +5.6 ps, hold -3.3 ps in shift at FF; top not run | 05 |

The bench figures come from the sign-off command's bench check
(`signoff run signoff/dmem_bank.toml --only bench`), which runs the workload
on the RTL. The run records are in [runs/](runs/runs.rst).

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
| `make views-bank` | the bank's LEF abstract and timing views |
| `make equiv-bank-placed` | the placed bank proved equal to the RTL |
| `make check-floorplan`, `make check-floorplan-top` | the floorplan and scan targets |
| `make -f model/model.mk model` | the Murphi models (outside CI, needs `rumur`) |

## Documents

- [doc/spec.rst](doc/spec.rst): the design specification.
- [doc/interface.rst](doc/interface.rst): ports, registers, ordering and resets.
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests.
- [doc/integration.rst](doc/integration.rst): what the surrounding design must provide.
- [model/README.rst](model/README.rst): the protocol models.
- [tb/README.rst](tb/README.rst): the testbench runs.

## Open items

`signoff/pending` lists every check that is not met, with its figure and
cause.
