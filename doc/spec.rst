Astilbe-DMEM design specification
=================================

Astilbe-DMEM is the vector data memory of one baseband DSP core: 64 KB in
eight banks of 256-bit lines, with a Hsiao (72,64) SEC-DED code on every
64-bit word. Each cycle a packet can make up to three line accesses, one per
slot, and a DMA port moves lines in the background. A load that loses its
bank does not stall the packet. It goes to a replay queue and its destination
register is marked busy, so only the operations that need that register
wait. Stores never replay. A store that cannot be written at once waits in
its bank's write queue.

The block is built in ASAP7 at 900 MHz in two levels. The bank partition
``dmem_bank`` is hardened once and placed eight times as ``u_bank0`` to
``u_bank7``. The top ``dmem`` holds the arbitration, the return crossbar, the
DMA port, the AHB-Lite registers and the BIST controller. What is seen at the
ports and registers is given in the interface specification, and this
document does not repeat it.

Clocks and modes
----------------

=========  ==========  =====================================================
Clock      Period      Use
=========  ==========  =====================================================
``clk``    1.111 ns    core: slots, returns, DMA, banks, BIST
``hclk``   3.333 ns    AHB-Lite slave, asynchronous to ``clk``
=========  ==========  =====================================================

=========  ============================================================
Mode       Setting
=========  ============================================================
``func``   BIST select held at 0, both clocks at speed
``bist``   BIST select held at 1, both clocks at speed
``shift``  ``scan_en`` and ``test_mode`` at 1, both clocks at 10 ns
=========  ============================================================

Setup uncertainty is 35 ps and hold uncertainty 10 ps on every clock in every
mode. Setup is closed at the SS corner (0.63 V, 100 C) and hold at SS and FF.

In the functional and BIST modes setup from the scan inputs is a false path.
Each scan input reaches only SI pins of scan flip-flops, at the top or through
a bank's ``scan_in`` pin, by way of buffers and inverters, and every SE pin
follows ``scan_en`` through buffers and an even number of inverters. With
``scan_en`` low, as these modes hold it, each scan flip-flop loads D, so no
register or output depends on a scan input. ``make check-scan-inputs`` proves
these connections on the final netlists of both levels and refuses a netlist
with any other load on a scan input, an SE pin driven from another net, or a
statement it cannot read. Hold from the scan inputs is still timed, and the
shift mode keeps every check.

Load pipeline
-------------

Edges are counted from the edge that captures a packet at the west ports.

====  ============  =========================================================
Edge  Place         Registered at this edge
====  ============  =========================================================
0     west strip    slot requests, with the bank decoded
1     west strip    bank commands, replay queue, busy mask, next replay head,
                    store data of the three slots and DMA write data, one
                    copy for each bank row
2     bank          command and selected store data at the bank's input
3     bank macros   address and write data captured by the SRAMs
4     bank          read data after SEC-DED correction, with error flags
5     channel       one return register per bank, in the column channel
                    beside the bank's read data pins
6     east strip    return port registers, which drive the east ports
====  ============  =========================================================

The arbitration, the replay queue insert, the busy mask update and the
selection of the next replay head all lie between edges 0 and 1. A replayed
load granted between edges k and k+1 is launched at the east ports at edge
k+6. A partial store reads at edge 3, merges and registers the merged words at
edge 4, encodes them between edges 4 and 5, and writes at edge 5.

Top structure
-------------

=====================  ========================================================
Module                 Contents
=====================  ========================================================
``dmem``               the eight banks, the units below, reset synchronizers
``dmem_port_gate``     the port gating during a core reset, one gate a port
``dmem_arbiter``       slot and DMA capture, per-bank arbiters, replay queue,
                       busy scoreboard, write-queue bookkeeping, issue hold,
                       DMA read register, store data registers, bank commands
``dmem_return``        per-bank command pipeline to edge 5, return registers,
                       return crossbar, DMA response buffer, ECC event capture
``dmem_return_merge``  one column's part of the return crossbar
``dmem_bist``          March C- controller for all banks
``dmem_ahb``           AHB-Lite slave and the fabric side of the crossing
``dmem_regs``          core side of the crossing and the registers
=====================  ========================================================

``WQ_DEPTH`` and the other sizes are parameters in ``dmem_pkg``, which both
levels import, so the banks are instantiated with no parameter override.

Arbitration
-----------

Each bank has its own arbiter. All write-queue bookkeeping (valid bits,
lines, order, partial flags and wait masks) is kept in the top next to the
arbiters, and only the queued data live in the bank, so the arbiter never
waits for an answer from a bank. The state that the arbiters read is all
registered at edge 0.

==================  ========================================================
State               Contents
==================  ========================================================
captured packet     per slot: valid, store, bank (one-hot), line, full-line
                    flag, tag; data and byte enables
replay queue        8 entries in acceptance order: bank, line, tag; the head
                    is the oldest entry and is registered separately
busy mask           64 bits
write queue book    per bank, ``WQ_DEPTH`` + 3 entries in order: line,
                    partial flag, wait mask of 9 bits (one per replay entry,
                    one for the DMA read)
captured DMA write  valid, bank, line; data
DMA read register   valid, bank, line, age, first-cycle flag
read-modify-write   per bank: line of a partial store granted in the
                    previous cycle, and a flag for one granted two cycles
                    earlier
==================  ========================================================

A bank's arbiter takes the first of the following that applies.

1. A partial store was granted to the bank two cycles earlier. Nothing is
   granted, because the SRAM access would meet its write-back.
2. The DMA read, from its ninth cycle in the register (a read accepted at
   edge a is arbitrated here from edge a+8). If an older queued write to its
   line exists (an entry of the bank's queue to its line without the read's
   wait bit), the queue head drains instead, if it may. If its line is the
   line of a partial store granted in the previous cycle, this rule does not
   apply, nothing is granted or drained on its behalf, and the bank goes to
   the next rule, as it does when neither the read nor the queue head can be
   granted.
3. The replay head, if it targets the bank and a return port is free (some
   slot carries no load, or a load to the head's bank), under the same rules
   as the aged read.
4. The first slot, in order 0, 1, 2, that targets the bank and may take it. A
   load may take it unless its line is the line of the previous cycle's
   partial store, matches a queued write of the bank or an earlier slot's
   store in the packet, or its tag is busy or equal to an earlier slot load's
   tag. A store may take it only if the bank's queue is empty, no earlier slot
   is queued to the bank in this cycle, its line is not the previous cycle's
   partial store's, and no older load protects its line.
5. The queue head, if it may drain: its wait mask is clear and its line is not
   the previous cycle's partial store's.
6. The captured DMA write, under the rules of a store.
7. The DMA read, under the rules of a load (it has no tag). Only writes
   accepted before it hold it back: an entry of the bank's queue to its line
   without the read's wait bit, or in its first cycle a store of the same
   packet or the DMA write to its line. A write accepted after it carries its
   wait bit and waits for it instead. A store accepted in the cycle in which
   the read is granted gets no wait bit for it.

The aged read comes before the replay head because an unbroken stream of
slot loads to one bank keeps a replay head in that bank. A read ages at most
once in nine cycles, so the replay head loses little.

Loads that do not take their bank lose. A store that does not take its bank
is queued, and so is a DMA write, in the cycle in which it is arbitrated.
Entries are appended in the order slot 0, 1, 2, DMA write. A new entry gets a
wait bit for each older load to its line that has not been granted: every
replay entry with the same bank and line (including loads of earlier slots
that lose in this cycle, and excluding the head if it is granted in this
cycle), and the DMA read if it targets the line, is older (out of its first
cycle, for slot stores and the DMA write alike) and is not granted in this
cycle. The bit of a replay entry or of the DMA read clears in every entry
when that load is granted.

A line is protected by an older load in exactly the case in which a wait bit
would be set, so a store to a protected line is always queued. Write queues
and the replay queue are both in acceptance order, so a queue head that waits
for a load never waits for a younger one, and the replay head never waits
for a queued write that waits for a younger load. The Murphi models check
this.

The replay head is granted only on a free return port. If every packet
carries three loads to other banks the head waits, which the issue stage
ends by holding the operations that need the busy register.

Loads that lose go into the replay queue at its tail in slot order, and each
sets ``busy[tag]`` at edge 1. The next head, registered at edge 1, is the
oldest entry left after the head's grant, which can be a load inserted in
the same cycle. A replay entry's tag stays busy until the edge after its
return launch (six edges after its grant), unless another replay entry or
another granted replay holds the same tag, or a load to it loses in the same
cycle.

A read-modify-write blocks its own line in the cycle after its grant and the
whole bank in the cycle after that. Every access to that line then loses or
is queued, whatever its source.

ECC injection is armed by the register block. The first write granted with
ARM set (lowest bank first) carries the inject flag, and the arbiter pulses
``inject_used``, which clears ARM.

While BIST runs, the arbiter raises the hold and lowers the DMA readies, and
once it is idle (queues, replay queue and DMA read register empty, no packet
or DMA write captured, nothing granted in the last five cycles) the BIST
controller drives the bank commands through the same edge-1 registers.

Bank interface
--------------

The bank's inputs are driven from the top's edge-1 registers and captured by
the bank at edge 2, except the reset and the static ones. Its outputs come
from its own edge-4 registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset logic, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the bank's four scan chains
   * - ``bist_en``
     - in
     - 1
     - quasi-static BIST select: raw 288-bit access, code bypassed
   * - ``bist_clear``
     - in
     - 1
     - clears the BIST result at the start of a run
   * - ``cmd_valid``
     - in
     - 1
     - an SRAM access in this cycle
   * - ``cmd_write``
     - in
     - 1
     - write (1) or read (0)
   * - ``cmd_partial``
     - in
     - 1
     - a write done as read-modify-write
   * - ``cmd_line``
     - in
     - 8
     - line in the bank
   * - ``cmd_src``
     - in
     - 3
     - write data: 0 to 2 a slot's store bus, 3 the DMA bus, 4 a queue entry
   * - ``cmd_qidx``
     - in
     - 4
     - queue entry that drains (with ``cmd_src`` 4)
   * - ``cmd_inject``
     - in
     - 1
     - flip the injection bits in this write
   * - ``cmd_pattern``
     - in
     - 1
     - BIST data: writes and expected reads are this bit in all 288 bits
   * - ``enq_valid``
     - in
     - 4
     - append the store of slot 0, 1, 2 or the DMA write to the queue data
   * - ``enq_index``
     - in
     - 16
     - entry of each appended source, 4 bits each
   * - ``st_data``
     - in
     - 3 x 256
     - store buses of the three slots
   * - ``st_be``
     - in
     - 3 x 32
     - byte enables of the three slots
   * - ``dma_data``
     - in
     - 256
     - DMA write bus (full line)
   * - ``inj_word``, ``inj_bit_a``, ``inj_bit_b``
     - in
     - 2, 7, 7
     - static injection settings (bit numbers above 71 flip nothing)
   * - ``rd_valid``
     - out
     - 1
     - a read finished at edge 4 (load, DMA read or partial store's read)
   * - ``rd_data``
     - out
     - 256
     - corrected line data
   * - ``rd_line``
     - out
     - 8
     - line of that read
   * - ``rd_corrected``, ``rd_uncorrectable``
     - out
     - 4, 4
     - per-word error flags (zero in BIST mode)
   * - ``bist_fail``
     - out
     - 1
     - sticky: a BIST read mismatched since ``bist_clear``
   * - ``bist_fail_line``, ``bist_fail_macro``
     - out
     - 8, 3
     - line and macro (0 to 3 data, 4 check) of the first mismatch

Inside the bank, the edge-2 register holds the command and the write data
selected from the three store buses, the DMA bus and the queue entry. The
queue data (256 data and 32 byte-enable bits an entry) are written straight
from the buses at edge 2. Between edges 2 and 3 the data are encoded and the
SRAM pins are driven: chip enable, address, write enable and the 72-bit
codewords of four words, split over the four ``fakeram_256x64`` macros and
the ``fakeram7_256x32`` that holds the check byte of word w in bits 8w+7 to
8w. A read decodes and corrects between edges 3 and 4. For a partial store,
the store data and byte enables are held at edge 3 and merged with the
corrected line at edge 4, the merged line is encoded between 4 and 5 and
written at edge 5 with the edge-2 line number held to then.

A word that the partial store's read found uncorrectable, and of which the
store keeps at least one byte, is written with its check byte inverted
(encoded check bits XOR 0xFF). That syndrome has even weight and is never a
column of the code, so the word keeps decoding as uncorrectable. A word whose
eight byte enables are all set is encoded afresh from the store's bytes.

In BIST mode a write stores ``cmd_pattern`` in all 288 bits and a read
compares all 288 raw bits with it. The first mismatch sets the sticky flag
and records its line and the lowest mismatching macro.

SRAM chip enables are held low while ``scan_en`` is high.

Outside test mode ``rst_n`` comes from flip-flops of the top's reset logic,
so it changes only at ``clk`` edges and every bank register takes it at the
same edge. The SRAMs are not reset.

Error correcting code
---------------------

The code is a Hsiao (72,64) code. Data bit i has as its column of the
8-row parity check matrix the i-th 8-bit value of weight three, counted in
increasing numerical order, for i from 0 to 55, and for i from 56 to 63 the
(i-56)-th value of weight five. Check bit j has the unit column j. The check
bits are the parity of the data bits whose columns have a one in that row. A
zero syndrome is clean; a syndrome that equals a column is a single error in
that bit, which is corrected; any other syndrome is uncorrectable.

Return path
-----------

``dmem_return`` delays each bank's destination (return port 0 to 2, the DMA
response buffer, or none) and tag from edge 1 to edge 5, where it is
registered with the bank's read data in a return register beside the bank.
The crossbar between edges 5 and 6 is a chain of four merges, one for each
column of banks. A merge ORs the data, tag and error flag of each of its two
banks, gated by the bank's destination, into the selections of the three
return ports that come from the column to its west, and passes them on to the
east. It does the same for the DMA response in the other direction. Column 3
delivers the port selections to the return port registers in the east strip,
and column 0 delivers the DMA selection to the response buffer at the south
end of the west strip. The chains carry one selection per destination along
the die (1,046 wires in all) where a single selection from all eight banks
would gather 2,048 wires at each end. At most one bank is valid for a
destination in a cycle, which an assertion checks. The merges keep their
borders through synthesis, so that the chains are not rebuilt as trees.

The DMA response buffer has four entries, reserved by the arbiter when a read
is accepted and freed when a response is taken.

ECC events are taken from the return registers at edge 5 for every read:
loads, DMA reads and partial stores' reads.

Register crossing
-----------------

The AHB-Lite slave on ``hclk`` captures an address phase, and for a write the
data of the data phase, into holding registers that have no reset and change
only when a new transfer starts. It then raises a request level, which
reaches ``clk`` through a two-flop synchronizer. The core side does the
register access, loads the read data into its own holding register (no
reset), and raises an acknowledge level, synchronized back to ``hclk``. The
slave then ends the data phase with ``ahb_hreadyout`` high and lowers the
request, and the core lowers the acknowledge in turn (four-phase handshake).

Each side sees the other's reset through a synchronizer on its own clock,
which, like the core's, asserts the logic's reset at an edge of that clock.
The core side abandons a request that it has not yet acted on when the
fabric reset is seen. The fabric side answers ERROR while the core is seen in
reset, including a transfer that is waiting for its acknowledge.

Resets, test and clock gating
-----------------------------

Every functional flip-flop has a synchronous reset or none, since ASAP7's
scan flip-flops have no asynchronous reset. Only the reset synchronizers use
asynchronous flip-flops, and they are bypassed in ``test_mode`` and kept off
the scan chains.

Only the port gating follows the core reset synchronizer's asynchronous
clear, which forces ``issue_hold`` high, the DMA readies low and every return
and response valid low as soon as ``rst_n`` falls. The logic's reset comes
from a plain flip-flop beside the synchronizer's second stage, which samples
the first stage. The clear empties the first stage at once, so every fall of
``rst_n``, however short, gives the logic one reset edge at least, and every
flip-flop of the core and the banks takes it at the same edge, whatever the
skew of the reset tree. That flip-flop and the second stage rise together at
the release.

The gating has a chain of its own, two flip-flops that ``rst_n`` clears
at once and that rise two edges after the release, as the second stage
does. It is the AND of ``rst_n``, the gating chain's second stage and the
logic chain's second stage. A pulse that falls after one edge and rises
before the next leaves the logic chain's second stage high until that next
edge, although the logic takes the reset only at the edge after it; the
gating chain, cleared at once, keeps the ports closed through that cycle.
The logic chain's second stage in the AND keeps them closed where the two
chains settle a release near an edge one cycle apart. Each first stage
feeds its second stage alone, so no value that may still settle reaches a
port. The synchronizers on ``hclk`` drive no gating, and their logic resets
follow their second stage alone. The gates themselves sit in a module that
synthesis keeps whole (``dmem_port_gate``), so each is the last cell before
its port and the gating's path does not pass through the ready and valid
logic. The AHB slave's reset is ``hresetn`` with its assertion held to
the next ``hclk`` edge by a flip-flop, and its release taken at once. In the
one ``hclk`` cycle after a release that flip-flop is still low, so an
``hresetn`` that falls again within it reaches the slave at once. Every
register of the slave was reset at the edge before, and from that state the
request to the core cannot rise within one cycle, so no transfer starts.

Clock gates, SRAMs and synchronizers are instantiated through wrappers. The
clock gates' test enable is ``scan_en``. Scan flip-flops are swapped in after
the floorplan and stitched by location after the first global placement. A
chain holds at most 1,000 flip-flops. Each bank has four chains of its own,
which the top connects to ``scan_in[4b+3:4b]`` and ``scan_out[4b+3:4b]``, and
the top's own registers form chains 32 to 47.

Sizes
-----

``WQ_DEPTH`` is 6, the value in the required range of 2 to 6 that brings the
bank nearest its planned 18,000 cells. A burst of packets that each store
three lines to one otherwise idle bank then has three packets accepted before
``issue_hold`` rises, because the bank writes one store a cycle and the hold
test counts 3, 5 and then 7 writes, or two packets when a DMA write to the
bank comes with each packet (the store bursts of the testbench). The first
synthesis of each level gave these counts (run 01).

================  ======================  =========  ===========
Level             Cells at synthesis      Registers  Plan
================  ======================  =========  ===========
``dmem_bank``     16,827                  3,740      18,000
``dmem``          41,768 (banks aside)    10,941     42,000
================  ======================  =========  ===========

The bank's queue data take 288 flip-flops an entry, 2,592 at nine entries.
The top was first planned at 16,000 cells, an estimate that left out the
registers which the port budgets and the crossings call for: the edge-0
capture and edge-1 store registers (with one copy of the store and DMA data
for each bank row), the return registers beside each bank with the chained
merges, and the write-queue books of eight banks. It is planned at about
42,000 cells from its synthesis at RTL freeze (run 11). The size check of
the sign-off admits 1.5 times the locked figure of 32,000 in logic cells.
Each unit below was synthesized alone with the top's script (``make
synth-units``); the rest of the top is the reset synchronizers and the port
gating.

====================  =========  =============================================
Unit                  Cells      Contents
====================  =========  =============================================
``u_arbiter``         27,043     capture and edge-1 store registers, eight
                                 bank arbiters, write-queue books, replay
                                 queue, busy scoreboard
``u_return``          12,755     edge-5 return registers, chained merges,
                                 return port registers, DMA response buffer
``u_regs``            1,397      AHB-Lite registers, ECC log, counters
``u_ahb``             253        AHB-Lite slave and its side of the crossing
``u_bist``            251        March C- controller
====================  =========  =============================================

Floorplan
---------

The die is 365.96 x 362.88 um. The eight banks stand in two rows of four. The
north row is placed R0 and the south row MX, so that each bank's spine edge
and the logic beside it face the spine, the horizontal channel between the
rows. Column c holds banks 2c (north) and 2c+1 (south), which the return
crossbar joins in one merge. The columns are 11.61 um apart and the spine is
11.88 um high, within the 12 um limit on every gap between partitions.

================  ===========  =============================================
Region            Size (um)    Contents
================  ===========  =============================================
west strip        41.3 wide    slot capture, arbiters, replay queue, busy
                               scoreboard, write-queue books, edge-1 store
                               and DMA data, the core reset synchronizer;
                               at its south end the DMA port and response
                               buffer, AHB slave, registers, BIST, the
                               fabric reset synchronizer and the core
                               reset's synchronizer on ``hclk``
spine             11.88 high   command buses with their repeaters
column channels   11.61 wide   the edge-5 return registers of the banks to
                               their west, the merge of that column, and bus
                               repeaters
east strip        10.96 wide   the merge of column 3 with its banks' return
                               registers, and the return port registers of
                               edge 6
================  ===========  =============================================

The bank's core is sized from its synthesized cell area, with the scan
flip-flops that replace its flip-flops, and the macro area, at 52%
utilization:

.. math::

   A_{core} = \frac{2{,}553 + 273 + 3{,}160}{0.52} = 11{,}510\ \mu m^2

which at the plan's shape gives 67.0 x 172.3 um. The five macros sit at the
bank's outer end in two rows, the data macros in pairs mirrored about 10 um
pin channels that open toward the logic, since each macro has its pins on one
side. The check macro stands beside the outer pair with its pins on a 6 um
channel, so the logic reaches up the east side to 128 um from the spine edge
and up the west side to 84 um.

The bank's data pins lie on M4 along its side edges, beside the logic. The
west edge, from 2 to 84 um above the spine edge, takes the lanes of the west
macros' words (0 and 2), each lane the 24 store bits of one byte of the three
slots, their three byte enables and the eight DMA bits (560 pins). The east
edge, from 2 to 124 um, takes the lanes of words 1 and 3 with the read data of
the same byte of both words (816 pins). Each lane has a span of its own, so
the lanes spread at about 6 pins per micron. The spine edge keeps the
commands, results, clock, reset and test pins on M3 and M5, each of the
layer's least length (84 nm on M5). The top router's wire ends stand 7 nm
beyond two of these pins on each north bank, into the bank's blockage (run
26). Pins 0.2 um deep moved those markers to end-of-line rules at the same
two places and changed the top's placement, whose route then failed (run
27), so the pins keep their least length. A bank's pins
were first all on its spine edge, 20 pins per micron, which the top could not
route (see Routing capacity of the top).

The west pins (``slot*``, ``issue_*``) are spread along the west edge, one
stretch for each byte of the three slots from byte 0 at the south end. The
return data pins (``ret*_data``) lie along the east edge in the same byte
order, in two bands beyond the banks' store pins: the first 32 stretches
between the south row's outer edge and its lowest store pin, the other 64
between the north row's highest store pin and its outer edge (see Bit
slices). The return controls stand beside the spine, and the south pins lie
along the south edge under the west strip. Partitions route on M1 to M5 and the top on M1 to
M7. M8 and M9 carry power only. The bank grid has M1 and M2 rails and M5
straps, which are its supply pins. The top joins them with M6 straps between
the bus corridors, and M7, M8 and M9 form a mesh up to bumps on a 50 um grid,
VDD and VSS alternating.

The store and DMA buses run east on M6 over the bank rows, one bus for each
row from its own copy of the edge-1 registers, and drop in each column
channel to the side pins, which stand at the same height in every bank of a
row. A single bus for both rows branched from the spine into every channel,
where the branches to the north and the south pins crowded the channels'
vertical tracks.

Routing capacity of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first floorplan had all of a bank's 1,380 data pins on its spine edge, a
single bus for both rows, and one selection of all eight banks per return
destination. It did not route on M2 to M7 (run 07): the spine took some 40
pins per micron from its two banks against 49 vertical tracks per micron on M3
and M5, and 5,459 nets crossed the cut east of the west strip against 6,354
horizontal tracks. The global routes ended 211,163 tracks over capacity and
the detailed router left 849,949 violations. A trial global route on M2 to M8
still overflowed by 166,142 tracks, since the overflow lay where the pins
were.

The side pins, the chained crossbar and the per-row buses each removed part
of it. Global routes of the placed top, on the same settings (run 11):

=============================================  ==================
Step                                           Tracks over
=============================================  ==================
run 07: spine pins, one bus, flat crossbar     211,163
store pins on the sides, chained crossbar      106,957
read data to the east side, no return fences   8,593
one bus per row, timing-driven placement       43,779
one bus per row, placement by wire length      5,345
DMA pins on the sides, one DMA bus per row     3,153
=============================================  ==================

Timing-driven global placement buffered the buses into some 45,000
repeaters, whose pins crowded the channels, so the top is placed by wire
length and repaired afterwards.

Placed by wire length alone, each merge of the return chain follows the chain
east towards the return ports: on the placement of run 12 the merges of
columns 0 and 1 stood over the channel between columns 1 and 2 and drew four
banks' return registers after them, so the read data of those banks ran along
the spine, and the router ended with 21,201 violations there. Each merge is
therefore fenced with its two banks' return registers in the channel east of
its column, as far from the banks' spine edges as their read data pins
reach (run 14). Fencing a merge
alone in a narrow box had raised the overflow (run 11); with its registers
and the whole height of the read data pins, the router's count fell to 2,326
(run 15). The chain's wires then cross the die as planned, 80 um from one
merge's gate to the next, and these wires need repeaters, which repair before
routing, going by estimates on M5, does not see (run 15).

Bit slices
~~~~~~~~~~

Every bank of a row has its pins at the same heights, so a bus bit that
starts at its pins' height runs straight along the row on M6. The global
placement stage holds these cells at fixed places while it places the rest
(``flow/dmem/slices.tcl``):

- each return register beside its bank's read data pin;
- each store and DMA write data register of edge 1, with the inverter after
  it, on the west strip's east side at its bank pins' height;
- each merge gate on a lane of its chain.

The store and DMA write buses of a row take 1,120 of the M6 tracks over the
121 um beside their pins, about two thirds, and within 84 um of the spine,
where both side edges carry their pins, about 953 wires take some 94% of the
M6 left after the straps and the reserve (review case P4). Straps added
there for IR would take tracks that the buses need. The return chains therefore run
in lanes beyond them, over the 53 um between each row's store pins and its
outer edge. The DMA lanes run over the south row, the nearer to the response
buffer, with the port lanes of the 256 lowest return pins, so that each row
carries 512 lanes; the return data pins lie in the same two bands, in lane
order. Placed by wire length, the merges had gathered at both ends of their
fences, and each column's 1,024 chain wires crowded two 40 um bands there
(run 22). The capture registers are left to the placer: held at their slot
pins or between the pins and their two copies, they took the hold repair's
cells into the west strip and the global routes after repair overflowed more.

The west strip carries the one crossing between the rows that the buses
need. Every store and DMA write bit runs from its south copy's height to its
north copy's, some 1,120 wires across the spine's height (run 23). On the
placement of run 29, 1,842 nets crossed the strip 32 um south of the spine,
778 of them with every pin in the band between the arbitration core's box
and the banks, whose three vertical layers have about 770 tracks in 12 um
before straps and reserves. The top is placed at a density of 0.45.

Spread over the whole strip, the arbiter put its grant-to-replay loop
through some 130 um of the strip's height four times, and that loop missed
setup by 171.5 ps (run 24). The arbitration core, which is the arbiter's
fence less the data registers of edges 0 and 1 and the logic that feeds
only them, therefore has a box of its own, sized for 0.55 utilization and
centred on the spine, on the strip's west side with 20 um left clear beside
the banks (3,041 um2 in 20.7 x 266.9 um). The data registers take the rest
of the strip, where the bit slices hold the copies. The placer weighs each
region's density alone, so a data region over the whole strip let the slot
capture registers pile onto the core's cells at up to 115% (run 30). With
the box 12 um clear of the banks the router left 1,202 violations in the
band and the box south of the spine, and with 20 um it closes (run 30).

Legalization moves the return registers only a little, but the wire length
pass after it can carry one far along the spine (35.4 um in run 24), so the
return registers are held in their legal places through that pass.

The reserves are 0.1 on M2 to M5 and 0.15 on M6 and M7. Without a reserve on
M6 and M7 the global routes promised tracks that the straps' via arrays and
the channels' pin access did not leave, and the router's count rose from
pass to pass (run 14).

Power grid and IR drop
----------------------

Each rail may drop 3% (18.9 mV at 0.63 V) at 1.25 times the power-virus
power, shared as 0.75% (4.73 mV) inside a bank and 2.25% (14.18 mV) in the
top from the bumps to the banks' terminals and to the top's own cells. The
sign-off judges the same shares at 1x, against 0.6% and 1.8%.

At 1.25x a bank draws 53.4 mA (26.9 mW, run 10) and the top's own cells 94 mA
(47.4 mW, the top's 262.6 mW of run 13 less eight banks), 521 mA a rail in
all. The 49 bumps on the 50 um grid, 25 VDD and 24 VSS, each carry about
21 mA into the M9 straps under their 16 um pads.

The sign-off's solver feeds each supply pin of a bank, one of its 32 M5
straps per net, at the strap's middle, so a bank's current runs along its
straps (3.86 ohm/um) to the nearest M6 crossing of its net and then rises
through M7, M8 and M9 to the bumps. On the grid of run 15 (M6 pairs every
10.67 um, M7 every 10.8 um, 2.0 um M8 and M9 straps every 5.4 um) an M6 pair
crossed the north row's strap middles but lay 3.5 to 3.8 um from the south
row's, and the sign-off read 3.73% (VDD) and 3.69% (VSS) at the south banks'
nodes at 1x (run 17). The grid follows from that feed:

- The M6 pitch is stretched to about 10.93 um, so that a pair straddles the
  middle of each bank row (VSS below, VDD above), and an M8 strap of each
  net lies over the middle M6 strap of its net.
- Each bank's whole current leaves the middle pair through the M7 straps
  that cross it. M7 straps (0.64 um, the widest a vertical M7 wire may be)
  stand every 10.8 um for each net. Every 5.4 um would take about 4 mV off
  the banks' drop, but M7 is the only vertical signal layer over the banks,
  and the router then stopped with 12,304 violations, and with the closer
  straps over the banks alone with 7,976, against 3,549 on the grid of run 21
  (run 22). On run 30's placement, which routes clean with M7 every 10.8 um,
  M7 every 5.4 um left 736 violations after eleven passes.
- The top's M5 straps end 0.4 um short of the banks (the bank grid's halo),
  where no row stands. A strap that ran to within 0.11 um of a north bank's
  spine pin on the pin's own track left the router only a via whose
  enclosure reached into the bank's blockage, six shorts in runs 26 and 30.
- M8 and M9 carry power only. Straps wider than 1 um need 1 um beside a long
  run, which the 2.0 um straps of run 15 broke, so they are 0.48 um straps
  every 1.08 um for each net, which the kit spaces by 0.04 um.

In the grid study of run 22, on run 15's floorplan with the banks at 26.5 mW,
the M6 pairs across the rows' middles with the fine M8 and M9 mesh read
13.45 mV (2.13%, VDD) and 12.18 mV (1.93%, VSS) at the worst bank node with
M7 every 10.8 um, and 9.47 mV (1.50%) and 8.54 mV (1.36%) with M7 every
5.4 um, from the banks' current alone; the top's cells add about 0.25 mV
there. Moving an M6 pair onto the row middles was worth about 9 mV at the
south banks. The grid as built therefore still misses the 1.8% by some
0.4% at 1x, and the drop that is left lies in M7. The sign-off feeds a bank's
whole current at the middle of its middle strap, up to 5 um along the M6 pair
from the nearest M7 strap of that net, and an M7 pair beside that strap took
the sign-off's figure from 2.24% to 0.67% (VDD) in a trial that is not yet in
the flow (run 30).

The top's map (``make ir-map-top``) runs in OpenROAD on the stage's DEF, with
the sign-off's feed of the banks' pins, and read every bank node of run 15
within 0.7 to 2.8% above the sign-off. Its cells take one activity, so its
worst cell reads 11% (VDD) and 18% (VSS) above the sign-off's. The bank's
map still reads about a third of the bank's sign-off figure (0.30 against
0.87 mV at 1x), probably for the same feed of the SRAMs' pins; this has not
been checked. Only the sign-off's figure judges the budget.

The hot-spot stage (``flow/ir_fix.tcl``)
cuts each level into windows (10.8 um in the bank, 21.6 um at the top) and
treats a window as hot when an instance in it drops more than 80% of the
level's budget at 1.25x. There it may add stripes of the layer's strap width
in the gaps between straps (M5 in the bank; M6 to M9 at the top, M9 kept off
the pads), their vias at the grid's cut pitches, and move a clock buffer that
has another within 1 um by 2 um; it adds, removes and resizes no cell. It
routes the moved nets again, extracts, times each corner, and is not taken
when a drop rises or a met check misses.

Timing margins
--------------

Every path below is budgeted against the 1,111 ps period less 35 ps of setup
uncertainty, at the SS corner with 5% derates.

========================  ==========  ================================================
Path                      Budget      What is left
========================  ==========  ================================================
west ports to edge 0      500 ps in   541 ps for the bank decode and the capture
edge 0 to ``issue_hold``  555 ps out  521 ps from the registers through the hold terms
edge 1 to bank edge 2     611 ps in   465 ps in the bank for the write-data select
                                      and setup; the top has 611 ps to cross the spine
bank edge 4 to edge 5     444 ps out  632 ps in the bank from its clock; 444 ps of wire
                                      to the return register beside the bank
SRAM read, edge 3 to 4    --          about 800 ps for decode and correction after a
                                      240 ps clock-to-output (218 ps typical plus 10%)
edge 6 to east ports      445 ps out  the port registers drive the ports directly
DMA ports                 610 ps      466 ps for the response multiplexer after its
                                      registers, and 466 ps into the capture
========================  ==========  ================================================

The bank's port budgets (611 ps in, 444 ps out) are its own and are held by
its sign-off configuration. The SRAM models have a typical view only, so
their delays carry a 10% derate, and every slack that rests on them is an
estimate.

Clocking
--------

``clk`` enters at the south edge. In the bank the tree has about 220 LVT
buffers in eight levels for 3,745 sinks, with about 245 ps of insertion at
SS. The bank's timing views carry that insertion as the clock pin's tree
delay, and the top's tree builder balances each bank's clock pin that much
earlier than the top's own registers, so that the registers on both sides of
a crossing are clocked together. The builder leaves the banks' registers
some 25 ps before the top's (run 26), and with four registers in five inside
the banks that pulls the mean arrival of all registers, to which flat timing
refers the slot ports' budgets, below the capture registers. A buffer in
front of each bank's clock pin after the tree brought the banks' registers
to the top's mean on the global routes (run 27), and the clock tree stage
adds it (one ``BUFx4`` at each bank in run 30). ``hclk`` drives only the
AHB slave and its synchronizers at the south end of the west strip.

Port budgets count from the register at the mean clock arrival, and a port's
reference register and the register that captures the port share the tree
only up to the clock gate's parent buffer, for which a port path earns no
common-path credit. With 5% derates on an insertion of some 520 ps at SS,
the slot inputs' minimum delay of 0 leaves each capture register 60 to 75 ps
short of hold. Each slot's capture gate is therefore moved after the tree
onto the net ahead of its leaf buffer, which clocks the 288 capture
registers of a slot about 25 ps before the mean, within the sign-off's port
skew of 5% of the period (55.5 ps). Hold repair may use the kit's hold
buffers (``HB1xp67`` to ``HB4xp67``), which hold more delay in one cell than
the smallest buffer. It pads only the ends that miss its 5 ps margin: padding the ends
that met it narrowly as well took some 6,000 buffers for 401 ends on the
global routes of run 20. Setup is repaired at the tree stage and on the
route's extraction, not on the global routes, where the repair could not keep
hold and was taken back whole (run 21).

The top's scan chains are stitched by placement before the tree is built.
A shift between flip-flops on different leaves of the tree meets their skew
with no common path to take back, and on the layout of run 18 every scan link
that missed hold at FF joined two leaves, while no link within one leaf
missed. Once the tree stands, each chain therefore keeps its flip-flops but
takes them leaf by leaf (``flow/scan_reorder.tcl``), the leaves in the order
the chain first reaches them, which leaves about 1,100 links between leaves
of some 5,200 (run 20).

The nets held by case analysis in every mode (``test_mode``, ``scan_en`` and
the BIST select register's output at the top) get no slew repair while the
case analysis holds, so the clock tree stage lifts it, repairs them as free
nets and reads the constraints again.

The bank's ``bist_en`` input is held by case analysis in the functional and
BIST modes. It changes at every BIST start and end, and no bank command comes
within four cycles of a change. Its port buffer is followed by three fixed
buffers, which give its paths their hold in shift at no cost at speed.

Repair before detailed routing goes by estimated wires, and the routed clock
wires then move the skew between gated subtrees by some 20 ps at FF. Each
level therefore has an ECO stage on its routed layout (``flow/eco.tcl``),
which repairs setup and hold on the route's own extraction, routes the nets
whose pins changed or whose cells moved again, and extracts anew. The bank
keeps a hold margin of 16 ps in its repairs, since flat timing has been seen
to take 4 to 6 ps from a block's hold.

The repair is taken back when its route leaves more violations than the
route it started from, or cannot be extracted, and the routed layout then
passes on with its own extraction. At the top a single repair on run 26's
route moved the cells of 4,690 nets and their new wires left 16,304
violations. The top's ECO stage therefore repairs in rounds, each of a few
cells near one another, routed and extracted again and undone when it leaves
the route or the timing worse, and aims at 20 ps of setup and 5 ps of hold.
On run 30's route three rounds took setup on the flow's extraction from
-50.6 to +24.5 ps and hold from -9.6 to +5.0 ps, with the route still clean.
The bank's ECO stage makes one repair of setup and hold and routes the
touched nets again.

A larger setup margin at the tree stage was tried against the 130 ps that
the arbitration core loses from the tree's estimates to the extracted route.
At 100 ps the global routes read -103 ps instead of -210 ps, but the repair
filled the arbitration core's box and the router left 2,070 violations there
(run 27), so the margin stays at 10 ps.

The top's router gets a second call of eight passes from the first call's
wires when violations are left, which took run 25's route from 442
violations to 6 (run 26). Where the kept call still leaves violations, the
finishing stage reads that route afresh and calls the router once more
before mending. The route of runs 31 and 32 closes in the first call.

The core reset synchronizer is placed with the arbitration core, beside the
ready and hold logic that its port gating meets.

The ECO stage's rounds time both corners in one session and read the
route's wires after the constraints, so the port budgets refer to another
register than when the layout is timed one corner at a time. After the
rounds the top's ECO stage therefore makes a pass at one corner and mode
each (``flow/eco_corner.tcl``), in a session that reads the wires before the
constraints: SS in the func and BIST modes, then FF in both, so that hold is
mended last. Each pass repairs in the same rounds, takes a round for any
gain, and is taken back if its route is not clean.

The passes time the top as flat timing does, which the banks' views alone
cannot, for two reasons. Flat timing takes the mean clock arrival of the
port budgets over the banks' registers too, and its reference register lies
in a bank: at SS the mean is about 7 ps later than over the top's registers
alone, so every input path of ``clk`` has less time and every output more.
And in the BIST mode the banks' decoders do not correct, so ``rd_corrected``
and ``rd_uncorrectable`` are constant 0, and flat timing reads the top's
gates that combine two of these flags as switching together, which costs
those gates up to 12 ps at SS. The ECO stage therefore writes the netlist of
its rounds and probes it with the banks' netlists and wires
(``flow/flat_probe.tcl``) in each mode at each corner. A pass keeps every port
budget of the constraints and adds it again from flat timing's reference,
taken as the bank's clock pin plus the bank's own tree, so that the worse of
the two binds, and holds the bank outputs that the mode makes constant by
case analysis (``flow/flat_view.tcl``). Their paths are the same in the
func mode, whose passes time them. On run 31's layout such a session and
flat timing agreed within 1 ps at every endpoint of the top (run 32).

A placement blockage 2.16 um wide stands in front of the west pins of the
first column's banks, west of the rows' end cells. Those 560 M4 pins take
almost every track along 79 um of each bank's edge, and without the blockage
the cells fill the rows' ends in front of them and the router's violations
gather there (run 31).

Verification
------------

Two Murphi models check the arbitration rules (see the models' notes for
their sizes and what they leave out). A Python reference model gives the
expected data of the directed cases in ``tests/cases``. The self-checking
testbench drives only the ports and checks every return against an
acceptance-order memory model. Its workload run is the power virus of the
requirements: every packet makes three accesses to distinct banks,
alternating full-line stores and loads with LFSR data, and the DMA writes one
line to an idle bank every cycle. A model of the queues, built from the
arbitration rules above, predicts ``issue_hold``, both DMA readies,
``issue_busy`` and the launch edge of every load in every cycle, and the
bench fails on any difference.

On the final netlists the project's own checks shift every scan chain of both
levels, run the four-state reset check, and run March C- through the AHB-Lite
registers with a fault planted in each bank in turn, reading back the bank,
macro and line of each; these simulations have no delays.

RTL freeze
----------

The RTL was frozen at commit ``5bd5f9e`` with ``WQ_DEPTH`` = 6. The first full
pass through layout and sign-off (runs 04 to 09) called for no change to the
banks. The top's routing report of run 07 called for one change, made at
commit ``5d0cbd8``: the return crossbar is chained by column, and the store
and DMA data registers of edge 1 have one copy for each bank row. Function,
latency and ``WQ_DEPTH`` are unchanged, and the bank's RTL is as it was. A
later change to the RTL needs a reason from a report, a review finding or a
failing test. Review case S5 gave one, at commit ``ef700ea``: the bank
poisons only a word that keeps an unwritten byte (see Bank interface).
Review rows D1 to D3 gave three more, at commits ``c29a6f9`` and
``3aa5a47``: the arbitration order of rules 2 and 3, the partial-line match
of the replay head and the aged DMA read, and the reset synchronizers'
plain second stage (see Arbitration, and Resets, test and clock gating). The RTL assertions begin
one edge after a reset since commit ``12f5bd9``, with the same netlists.

The outlines come from 52% utilization in the partitions.

=====  ==============================  ============================================
Level  Outline (um)                    Basis
=====  ==============================  ============================================
bank   69.174 x 174.42, core 67.0 x    11,510 um2 of core for cells, scan
       172.3                           flip-flops and macros at 52%
die    365.90 x 363.42 (aspect 0.99)   eight banks in two rows of four, 11.61 um
                                       columns, an 11.88 um spine, and the west
                                       and east strips
=====  ==============================  ============================================

The die is 5.5 um wider than at the first freeze (360.45 um), since the west
strip is sized from its logic and now holds the second copy of the edge-1
data registers. The floorplan stages build the bank at 69.174 x 173.88 um
and the die at 365.958 x 362.880 um, within these outlines, whose areas the
locked limits hold as ceilings.
