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

The return data pins lie on the east edge in two bands, so that the return
buses cross the block straight. Each band takes its bytes in order, with the
three ports interleaved byte by byte (byte 0 of ports 0, 1 and 2, then byte
1), each byte of a port in a stretch of its own. The pins are on M4 and M6.
The tags, valids and error flags stand within 40 um of the die's middle
height. The register file's write ports should face these bands.

===========  ==================  ===========================================  ====
Band         Height (um)         Bytes                                        Pins
===========  ==================  ===========================================  ====
south        3.2 to 56.2         0 to 9 of every port, 10 of ports 0 and 1    256
north        307.7 to 360.8      10 of port 2, 11 to 31 of every port         512
===========  ==================  ===========================================  ====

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
100 ps before a ``clk`` edge. A pulse shorter than a clock period, even one
with no edge while it is low, is a whole reset. ``hresetn`` must be released synchronously to
``hclk``, as AHB-Lite requires, and must stay low across at least three
rising ``hclk`` edges, since the AHB slave takes its assertion on an edge.
In functional use ``scan_en`` and
``test_mode`` must be low. In scan test, ``test_mode`` high bypasses the reset
synchronizers and ``scan_en`` high shifts the 48 chains from ``scan_in`` to
``scan_out``. Chains 0 to 31 lie in the banks (chain ``4b + c`` is chain c of
bank b) and 32 to 47 in the top. The chains through the banks invert, since
the kit's scan flip-flop has an inverting output only.

The functional and BIST constraints among the hand-off views make setup from
``scan_in`` a false path, so a chip-level timing run with them reports no
setup path from the scan inputs. This holds only while ``scan_en`` is low, as
functional use requires, since the scan inputs then reach nothing but the SI
pins of scan flip-flops that load D. Hold from ``scan_in`` is still checked,
and scan-test timing takes its setup from the shift-mode constraints.

Port timing
-----------

Every port budget of the specification counts from the mean clock arrival at
the block's registers, not from the clock pin. The mode constraints among
the hand-off views name, for each budget, the register whose clock arrival
lies nearest that mean at SS and FF (``-reference_pin``), so a timing run
that reads them must time the block's clock tree as built. The block's
minimum input delay is 0 on every port, and its minimum output delay 0.

The top's clock tree has an insertion of about 0.5 ns at SS from ``clk`` to
its registers, and each bank's clock pin is reached about 0.25 ns earlier,
by the bank's own insertion delay, so that the registers on both sides of a
crossing are clocked together. ``hclk`` reaches its registers in under
0.1 ns.

Power
-----

The block is fed from bumps on a 50 um grid over the whole block, VDD and
VSS alternating, each pad 16 um wide on the M9 straps of its rail. M8 and M9
carry power only, as 0.48 um straps every 1.08 um for each rail, and M7 (every
10.8 um) and the M6 pairs between the bus corridors, one across the middle of
each bank row, reach the banks' M5 straps. The
static IR drop budget is 3% at 1.25 times the power-virus power, shared as
0.75% in the banks and 2.25% in the top. The specification's power grid
section gives the currents and the measured drop. The SRAM models carry no
reliable power of their own, so every drop figure rests on the specified
access power of 2.2 mW and 1.3 mW a macro and is an estimate.

Views
-----

``make views`` writes each level's views into ``build/dmem_bank/views`` and
``build/dmem/views``: the GDS, the LEF abstract, the gate-level netlist,
SPEF and a Liberty view at SS, TT and FF (each corner in a session of its
own), and the SDC of the func, bist and shift modes. The Liberty views are
written against constraints with the clocks and the 5% derates only, so the
surrounding design gives drivers, loads and port delays; the derates reach
only the setup and hold arcs of a view, and the surrounding design must
derate its clock-to-output arcs itself. ASAP7 has one set of extraction
rules, so the three SPEF files of a level describe the same wires.

Not checked
-----------

- The top is not signed off: its static IR drop at the worst bank misses the
  top's share, as ``signoff/pending`` states (run 31). Every other check of
  that sign-off passed. The project's flat timing across both levels meets
  setup and hold in every mode at SS and FF on the current layout (run 32).
- Timing of the SRAM models, which have a typical view only and carry a 10%
  derate instead; every slack through them is an estimate.
- Scan shift and BIST on the final netlists run without delays (zero-delay
  simulation), so they check connectivity and function, not timing.
- No antenna rule is checked, since the kit's technology file has none.
