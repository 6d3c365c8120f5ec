16 Bank with the S5 fix, the ECO stage and a wider hold margin
==============================================================

``make gds-bank route-bank views-bank`` on commit e81723d, then
``signoff run signoff/dmem_bank.toml --record``. The bank's RTL carries the
fix of review case S5 (a word that a partial store replaces in full is
written back clean), which the bench's ``ecc`` run shows failing on the RTL
before it. The layout is the floorplan of run 10 with the layout tool's
crosstalk cure off, the kit's hold buffers allowed, a hold margin of 16 ps
instead of 5, and the ECO stage on the routed wires.

Result: **SIGNOFF PASS**, 28 checks (frozen, antenna, rebuilt, levels,
faults and record not applicable; the record was written).

::

    PASS  slack        54 of 54 items passed
    PASS  clocks       15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    SIGNOFF PASS dmem_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold
----

Repair before routing goes by estimated wires; on the route's own extraction
the bank's hold at FF read -4.6 ps with a margin of 16 ps (a first try with
12 ps read +8.7 ps, and a margin of 5 ps gave +0.85 ps at sign-off in run
10): the routed clock wires move the skew between gated subtrees by about
20 ps. The ECO stage repairs on the extraction, 761 hold buffers here, and
routes the 1,562 changed nets again in 16 s.

========================================  ===========  ===========
Figure                                    run 10       run 16
========================================  ===========  ===========
setup, SS (sign-off)                      +18.9 ps     +32.9 ps
hold, FF (sign-off)                       +0.85 ps     +15.1 ps
flow's report after routing, hold FF      n/a          +10.9 ps
flow's report after the ECO, hold FF      n/a          +16.0 ps
cells at synthesis                        16,827       16,803
cell area                                 3,826 um2    3,659 um2
clock insertion, SS                       about 245 ps 242 ps
static IR drop at 1x, worst rail          0.22%        0.14% (0.87 mV)
power (virus)                             26.9 mW      26.5 mW
========================================  ===========  ===========

The margin of 15.1 ps covers the 4 to 6 ps that flat timing has been seen to
take from a block's hold. The cell area fell with the crosstalk cure off,
although the wider margin and the ECO stage added hold buffers (7,752 in all).

Not done
--------

Flat timing with the bank's new wires was not run, since the top has no
extraction (run 15).
