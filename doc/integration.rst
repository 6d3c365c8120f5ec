Astilbe-DMEM integration notes
==============================

Astilbe-DMEM sits between the DSP core's issue stage and address units on
its west edge, the register file write ports on its east edge, and the DMA
engine, the AHB-Lite fabric, clocks, resets and test pins on its south edge.
This note lists what the surrounding design must provide. The ports and
their behaviour are specified in the interface specification.

Issue stage
-----------

The issue stage must present the same packet again in every cycle in which
``issue_hold`` is high, and must hold every operation that reads or writes a
register whose ``issue_busy`` bit is set. It sees a busy bit one edge after
the load that set it was accepted, so it must not rely on ``issue_busy`` for
a load accepted in the previous cycle: the block itself makes a later load
to such a register lose and replay.

A replayed load is granted only in a cycle in which some slot carries no load
or a load to its bank. If every packet carries three loads to other banks,
the replay waits. The issue stage ends such a wait by holding the operations
that need the busy register, so that slots fall free.

Register file
-------------

Each east port writes one register per cycle. A winning load's data arrive
exactly six edges after its packet was accepted, on its own slot's port. A
replayed load arrives later on one of the three ports, with its tag. Two
returns in one cycle never carry the same tag. ``retR_ecc`` marks a line
with an uncorrectable word; what the register file does with it is the core's
choice.

DMA engine
----------

Both channels use valid and ready. The DMA engine may keep
``dma_rsp_ready`` low for as long as it likes: an accepted read has its
response entry reserved, so a stalled response channel blocks only further
reads, never writes or core accesses. A write of one line per cycle and a
read every two cycles are sustained while the core leaves a bank free.

Clocks, resets and test
-----------------------

``clk`` (900 MHz) and ``hclk`` (300 MHz) are asynchronous. ``rst_n`` may be
asserted at any time and is synchronized inside; for the first accepted
transfer to come at the third edge after its release, it must rise at least
100 ps before a ``clk`` edge. ``hresetn`` must be released synchronously to
``hclk``, as AHB-Lite requires. In functional use ``scan_en`` and
``test_mode`` must be low. In scan test, ``test_mode`` high bypasses the reset
synchronizers and ``scan_en`` high shifts the 48 chains from ``scan_in`` to
``scan_out``. Chains 0 to 31 lie in the banks (chain ``4b + c`` is chain c of
bank b) and 32 to 47 in the top. The chains through the banks invert, since
the kit's scan flip-flop has an inverting output only.

Power
-----

The block is fed from bumps on a 50 um grid over the whole block, VDD and
VSS alternating, through an M7 to M9 mesh. The static IR drop budget is 3%
at 1.25 times the power-virus power, shared as 0.75% in the banks and 2.25%
in the top. The bank's figure of run 05 is an estimate, since the SRAM
models carry no reliable power of their own.

Views
-----

``make views-bank`` writes the bank's LEF abstract and its Liberty views at
SS, TT and FF, each from a session of its own. The top is not routed yet, so
the hand-off views of the top (GDS, LEF, Liberty, netlist, SPEF and SDC) are
not built yet.
