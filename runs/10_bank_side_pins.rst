10 Bank with its data pins on the side edges
============================================

The top could not reach the bank's pins in run 07: all 1,380 data pins stood
on the 69 um spine edge, some 20 pins per micron, against about 15 M7 tracks
per micron for the drops from the buses on M6. The bank's outline, macros and
grid stayed as they were, and its pins moved (commit 118ace5):

==========  ======================  ======================================
Edge        Span from spine edge    Pins
==========  ======================  ======================================
west (M4)   2 to 84 um              store, byte-enable and DMA lanes of
                                    words 0 and 2 (560)
east (M4)   2 to 124 um             the same lanes of words 1 and 3, with
                                    the read data of both columns (816)
spine       whole edge (M3, M5)     commands, results, clock, reset, test
==========  ======================  ======================================

The west edge ends below the west macros, the east edge below the check
macro, where the logic reaches further up. Each lane has a span of its own, so
the pins spread at about 6 per micron.

``make route-bank gds-bank views-bank check-floorplan`` laid the bank out
again, and ``signoff run signoff/dmem_bank.toml --record`` judged it in all
three modes at SS, TT and FF (31 minutes with ``-j 6``)::

    PASS  routing      6 of 6 items passed, 482 s
    PASS  slack        54 of 54 items passed, 746 s
    PASS  ir           2 of 2 items passed, 1369 s
    PASS  drc          3 of 3 items passed, 1430 s
    PASS  mutants      2 of 2 items passed, 1460 s
    SIGNOFF PASS dmem_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

======================  ==================  ==================
Figure                  Run 08              Run 10
======================  ==================  ==================
setup, SS (sign-off)    +32.6 ps            +18.9 ps
hold, FF (sign-off)     +0.13 ps            +0.85 ps
router violations       0                   0
power, workload         26.8 mW             26.9 mW
IR drop, VDD / VSS      0.104% / 0.117%     0.199% / 0.215%
======================  ==================  ==================

The worst setup path runs from ``inj_bit_b[5]`` with its 611 ps input budget
to ``u_data3.u_ram/wd_in[16]``, and the worst hold is the scan path from
``wb_data[8]`` to ``s2_be[2]`` (SI) at FF. The logic now gathers in two lobes
beside the side edges, and the drop rose with the clock buffers that stand at
the foot of the macro rows.

.. image:: dmem_bank_routed.png
   :width: 160

A first version of the new pins, with the DMA data still on the spine edge,
also passed the whole sign-off (setup +19.5 ps, hold +3.3 ps at FF). It was
replaced because the top's DMA bus along the spine crowded the spine over
the middle columns (run 11).

Not changed: the bank's hold at FF keeps less than a picosecond of margin,
which flat timing can take (``signoff/pending``, ``bank_hold_margin``).
