Astilbe-DMEM interface
======================

Astilbe-DMEM is the 64 KB vector data memory of one DSP core. It takes up to
three 256-bit line accesses per cycle from the issue stage, one per slot, and
returns loads to the register file write ports. A DMA port moves lines in the
background and an AHB-Lite slave gives access to the BIST, ECC and statistics
registers. This document gives everything that can be seen at the ports and
registers. The internal structure is described in the design specification.

All core-side ports are on ``clk`` (900 MHz). The AHB-Lite ports are on
``hclk`` (300 MHz), which is asynchronous to ``clk``. Port delays are measured
from the mean clock arrival at the registers.

Addresses and data
------------------

A byte address ``addr[15:0]`` is divided as follows.

============  ==========================================================
Bits          Meaning
============  ==========================================================
``[4:0]``     byte in the line, ignored (every access is one aligned line)
``[7:5]``     bank (consecutive lines fall in consecutive banks)
``[15:8]``    line in the bank
============  ==========================================================

A DMA address is a line address, equal to byte address bits 15:5. Its bits
2:0 select the bank and bits 10:3 the line in the bank.

Line data are little-endian. Byte ``i`` of a line is ``data[8i+7:8i]`` and is
written when byte enable ``be[i]`` is set. Word ``w`` of a line (0 to 3) is
``data[64w+63:64w]``. Every word is protected by its own SEC-DED code.

A store with all 32 byte enables set is a full-line store. Any other store is
a partial store. A store with no byte enable set is accepted and leaves the
line unchanged. The memory contents after power-up are undefined, and a load
of a line that was never written can return any data with any ``ret_ecc``
value.

Ports
-----

``S`` and ``R`` stand for 0, 1 and 2.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     -
     - fabric clock, 3.333 ns
   * - ``hresetn``
     - in
     - 1
     - hclk
     -
     - fabric reset, active low, released synchronously to ``hclk``
   * - ``slotS_valid``
     - in
     - 1
     - clk
     - 500 ps
     - slot S carries an access
   * - ``slotS_store``
     - in
     - 1
     - clk
     - 500 ps
     - 1 for a store, 0 for a load
   * - ``slotS_addr``
     - in
     - 16
     - clk
     - 500 ps
     - byte address
   * - ``slotS_be``
     - in
     - 32
     - clk
     - 500 ps
     - byte enables of a store
   * - ``slotS_wdata``
     - in
     - 256
     - clk
     - 500 ps
     - store data
   * - ``slotS_tag``
     - in
     - 6
     - clk
     - 500 ps
     - destination register of a load, ignored for a store
   * - ``issue_hold``
     - out
     - 1
     - clk
     - 555 ps
     - the packet presented in this cycle is refused
   * - ``issue_busy``
     - out
     - 64
     - clk
     - 555 ps
     - bit r is set while a load to register r waits for replay
   * - ``retR_valid``
     - out
     - 1
     - clk
     - 445 ps
     - return port R carries load data in this cycle
   * - ``retR_tag``
     - out
     - 6
     - clk
     - 445 ps
     - destination register
   * - ``retR_data``
     - out
     - 256
     - clk
     - 445 ps
     - line data, corrected
   * - ``retR_ecc``
     - out
     - 1
     - clk
     - 445 ps
     - at least one word of the line is uncorrectable
   * - ``dma_wr_valid``
     - in
     - 1
     - clk
     - 610 ps
     - DMA write request
   * - ``dma_wr_addr``
     - in
     - 11
     - clk
     - 610 ps
     - line address
   * - ``dma_wr_data``
     - in
     - 256
     - clk
     - 610 ps
     - line data, always a full line
   * - ``dma_wr_ready``
     - out
     - 1
     - clk
     - 610 ps
     - a DMA write is accepted in this cycle if valid
   * - ``dma_rd_valid``
     - in
     - 1
     - clk
     - 610 ps
     - DMA read request
   * - ``dma_rd_addr``
     - in
     - 11
     - clk
     - 610 ps
     - line address
   * - ``dma_rd_ready``
     - out
     - 1
     - clk
     - 610 ps
     - a DMA read is accepted in this cycle if valid
   * - ``dma_rsp_valid``
     - out
     - 1
     - clk
     - 610 ps
     - read response
   * - ``dma_rsp_data``
     - out
     - 256
     - clk
     - 610 ps
     - line data, corrected
   * - ``dma_rsp_ecc``
     - out
     - 1
     - clk
     - 610 ps
     - at least one word is uncorrectable
   * - ``dma_rsp_ready``
     - in
     - 1
     - clk
     - 610 ps
     - the response is taken in this cycle if valid
   * - ``ahb_hsel`` ... ``ahb_hresp``
     - both
     -
     - hclk
     - 1,670 ps
     - AHB-Lite slave, see below
   * - ``scan_en``
     - in
     - 1
     -
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     -
     - scan test: bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 48
     -
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 48
     -
     -
     - scan chain outputs

The AHB-Lite ports are ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
``ahb_hmastlock``, ``ahb_hwdata[31:0]`` and ``ahb_hready`` (inputs), and
``ahb_hreadyout``, ``ahb_hrdata[31:0]`` and ``ahb_hresp`` (outputs).
``scan_en`` and ``test_mode`` must be low in functional use.

Packets
-------

The three slots presented in one cycle form a packet. A packet is accepted in
a cycle in which ``issue_hold`` is low. While ``issue_hold`` is high nothing
is accepted, and the issue stage presents the same packet again.
``issue_hold`` is driven from registers only and never depends on the inputs
of the same cycle. A slot with ``slotS_valid`` low is ignored.

A load that wins its bank returns its line exactly six clock edges after the
edge that accepted it, for every bank: accepted at edge n, ``retS_valid`` is
high in the cycle after edge n+6, on the load's own slot port.

A load that loses its bank is not refused. It goes to an 8-entry replay queue
and ``issue_busy[tag]`` is set from the next edge (edge n+1) on. The issue
stage holds every operation that reads or writes a register whose busy bit is
set. A replayed load returns later with its tag, in the cycle in which the
winning loads of some later packet return. It uses the lowest port whose slot
in that packet carries no load, or carries a load to the replayed load's
bank (that load then loses). ``issue_busy[r]`` clears at the
edge after the return of the last pending load to register r, so the bit is
still set in the cycle in which ``retR_valid`` carries that return. A load
captured with an empty replay queue that loses, and whose bank is free in the
next cycle, returns at edge n+7.

A store is never refused once its packet is accepted, and never replays. It
is written at once when it wins its bank, or is queued in its bank's write
queue otherwise and written in a later idle cycle of that bank.

A load loses when any of the following holds.

- Another request wins its bank (an aged DMA read, the replay head or an
  earlier slot), or a queued write drains ahead of an aged DMA read or the
  replay head.
- Its line matches a store or DMA write that is queued, or a partial store of
  the previous cycle whose write is still in flight.
- An earlier slot of the same packet stores to its line, whether that store
  is written or queued.
- ``issue_busy`` of its tag is set, or an earlier slot of the same packet
  carries a load with the same tag.
- A partial store won its bank two cycles earlier (the cycle is taken by that
  store's write).

A store is queued, and not written at once, when any of the following holds.

- Its bank's queue is not empty, or an earlier slot of the packet is queued
  to the same bank.
- Another request wins the bank.
- An older load or DMA read to its line has not been granted yet. The store
  is then kept in the queue until that load has been granted.
- Its line is blocked by a partial store of the previous cycle, or the bank
  by one of two cycles earlier.

Issue hold
----------

``issue_hold`` in a cycle is computed from the packet accepted at the
previous edge, which is being arbitrated, and from the queue state at that
edge. It is high when any of the following holds.

- The replay queue occupancy plus the loads of the accepted packet plus three
  exceeds eight.
- For some bank, its queued writes plus the accepted packet's stores to it
  plus an accepted DMA write to it exceed ``WQ_DEPTH`` (6).
- The core is in reset (see Resets).
- BIST has been started and has not finished.

A burst of three-store packets to one bank that never wins therefore has
the integer part of ``WQ_DEPTH`` / 3, plus one, packets accepted before the
hold rises (three for ``WQ_DEPTH`` = 6). Each bank queue has
``WQ_DEPTH`` + 3 entries, so the three stores of the last packet accepted
with the hold low always find room.

DMA
---

Both DMA channels transfer when valid and ready are high in the same cycle.
``dma_wr_ready`` and ``dma_rd_ready`` are driven from registers only, and a
request that has not been taken may be withdrawn or changed.

Outside a core reset and BIST, ``dma_wr_ready`` is high exactly while, for
every bank, the queued writes plus the accepted packet's stores plus an
accepted DMA write are below ``WQ_DEPTH``. An accepted DMA write is written or queued in the next cycle.
It can take one line every cycle.

``dma_rd_ready`` is high while the DMA read register is empty and one of the
four response buffer entries is free. An accepted read reserves its entry at
once, so a read never waits for ``dma_rsp_ready``, and a response taken at
edge e frees its entry for the cycle after e. The read waits in its register
until its bank is free. From its ninth cycle in the register it goes ahead
of the replay head and the slots, but never ahead of a write to its own line
that was accepted before it. The channel takes one read every two cycles.

A read accepted at edge a with no older write to its line queued (a store of
its packet and the DMA write accepted with it count as older) is granted at
the latest between edges a+11 and a+12, whatever the slots carry. Before edge
a+8 it waits while its bank is taken, or while a partial store blocks its line
or bank. A read behind older queued writes to its line waits until they have
drained, and the queue drains in order, so it can wait for an older replayed
load to the line of any entry ahead of them, and so for a free return port.

A read granted between edges k and k+1 enters the response buffer at edge
k+6, as a replayed load returns, and is shown then if no older response
waits. Responses come in acceptance order on ``dma_rsp_valid``,
``dma_rsp_data`` and ``dma_rsp_ecc``, and stay valid until ``dma_rsp_ready``
is high.

Ordering
--------

Accesses to one line take effect in the order in which the block accepts
them. Within one cycle that order is slot 0, slot 1, slot 2, the DMA write,
then the DMA read. A load or DMA read returns the data of every earlier
accepted write to its line and of no later one. Where requests meet on one
line, bank or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two slots to one line in a packet, store then load
     - the load loses and replays, and returns the store's data
   * - Two slots to one line, load then store
     - the load returns the old data; if the load loses, the store is
       queued and is written only after the load has been granted
   * - Two stores to one line in a packet
     - the later slot's data is the final content
   * - Two slots to one bank, different lines
     - the lower slot wins; a losing load replays, a losing store is queued
   * - Two loads to one tag in a packet
     - the later one loses and replays, so they return in slot order
   * - A load to a line with a queued store, or with a store written in an
       earlier cycle
     - the load returns the store's data (replaying until the queued store
       is written)
   * - A load that lost, then a later store to its line
     - the store is queued and held until the load is granted; the load
       returns the old data
   * - Replay head against the slots
     - the replay head takes its bank when a return port is free, no aged
       DMA read takes the bank, and neither the previous cycle's partial
       store nor one of two cycles earlier blocks its line or bank; if an
       older write to its line is queued, the queue head drains instead;
       either way a slot load to that bank loses
   * - A partial store and the accesses behind it
     - the partial store reads the line, merges and writes it two cycles
       later; an access to its line in the next cycle, or to its bank two
       cycles later, loses or is queued
   * - A DMA write and a slot store to one line in a cycle
     - the slot store is older, so the DMA data are the final content
   * - A DMA read and a slot store or DMA write to one line in a cycle
     - the read returns the new data
   * - A DMA read waiting, then a later slot store to its line
     - the store is queued until the read is granted; the read returns the
       old data
   * - A DMA write and slot loads to one line in a cycle
     - the loads are older and return the old data
   * - A full write queue
     - cannot occur: ``issue_hold`` and ``dma_wr_ready`` keep room for every
       store that is accepted
   * - Returns of different lines
     - the order is free, except that two loads to one tag return in
       acceptance order

Two DMA reads are answered in acceptance order. The order between a DMA
response and load returns is free.

ECC
---

A single-bit error in a word is corrected in the returned data and counted. A
double-bit error in a word sets ``retR_ecc`` (or ``dma_rsp_ecc``) for the line
and is counted, and the word is returned as read, uncorrected. Errors found by
the read of a partial store are counted too. The partial store writes a
corrected word back with fresh check bits. A word that it found uncorrectable
is written with a poisoned check byte if the store keeps at least one of its
old bytes, so that every later read of that word still reports it as
uncorrectable until a store or DMA write replaces all eight of its bytes. A
word whose eight bytes the store replaces is written with fresh check bits,
since none of its old data remain.

AHB-Lite registers
------------------

The slave takes 32-bit transfers (``ahb_hsize`` = 2) to word-aligned
addresses. Other sizes receive an ERROR response. ``ahb_hburst``,
``ahb_hprot`` and ``ahb_hmastlock`` are ignored, and each beat of a burst is
a single transfer. A read of an unmapped address returns 0 and a write to one
is ignored, both with OKAY. Each access is passed to the core clock domain, so
at the rated clocks ``ahb_hreadyout`` is low for four or five ``hclk`` cycles
of its data phase.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x444D_0001
   * - 0x004
     - ``BIST_CTRL``
     - RW
     - [0] START: writing 1 starts BIST; reads 1 while BIST runs
   * - 0x008
     - ``BIST_STATUS``
     - RO
     - [0] DONE, [1] RUNNING, [2] FAIL (any bank), [15:8] fail flag of each
       bank
   * - 0x010 + 4b
     - ``BIST_RESULT0`` to ``BIST_RESULT7``
     - RO
     - [0] FAIL, [10:8] MACRO (0 to 3 data, 4 check), [23:16] LINE of the
       first failing read of bank b
   * - 0x040
     - ``ECC_CORRECTED``
     - RO, write clears
     - reads with at least one corrected word
   * - 0x044
     - ``ECC_UNCORRECTABLE``
     - RO, write clears
     - reads with at least one uncorrectable word
   * - 0x048
     - ``ECC_LAST``
     - RO, write clears
     - [0] VALID, [1] UNCORRECTABLE, [3:2] WORD, [6:4] BANK, [15:8] LINE of
       the last read with an error
   * - 0x04C
     - ``ECC_INJECT``
     - RW
     - [6:0] BIT_A, [7] EN_A, [14:8] BIT_B, [15] EN_B, [17:16] WORD, [31]
       ARM
   * - 0x060
     - ``LOST_LOADS``
     - RO, write clears
     - loads that lost their bank when accepted
   * - 0x064
     - ``QUEUED_STORES``
     - RO, write clears
     - slot stores and DMA writes that were queued
   * - 0x068
     - ``HOLD_CYCLES``
     - RO, write clears
     - cycles with ``issue_hold`` high, reset cycles excepted

Bits that are not listed read 0 and ignore writes (for example ``ECC_INJECT``
bits 30 to 18). ``MACRO`` and ``LINE`` of ``BIST_RESULTb`` read 0 while its
``FAIL`` is 0. Counters saturate at 0xFFFF_FFFF. Writing any value to a
counter or to ``ECC_LAST`` clears it.

In ``ECC_LAST`` a line with an uncorrectable word reports the lowest such
word, and otherwise the lowest corrected word. Of several reads with errors
in one cycle, the lowest bank is recorded.

``ECC_INJECT`` flips chosen bits of the codeword of the next write to any
bank. Codeword bits 0 to 63 are the data bits of the word and 64 to 71 its
check bits. With ARM set, the next write that reaches an SRAM (a store
written at once, a queued store or DMA write as it drains, a partial store's
write-back, or a DMA write) has bit BIT_A (if EN_A) and bit BIT_B (if EN_B)
of word WORD inverted, and ARM clears. BIST writes take no flips, and ARM
stays set through BIST. A bit named by both BIT_A and BIT_B, with both
enabled, is inverted once. A bit number above 71 flips nothing. In a word
written with fresh check bits, one flip gives a corrected error at the next
read and two give an uncorrectable one. In a poisoned word the flips add to
the inverted check byte, and the code decides the outcome.

BIST
----

BIST runs from the edge at which a write of 1 to ``BIST_CTRL.START`` reaches
the core clock domain until the edge that sets ``BIST_STATUS.DONE``. That edge
clears ``DONE``, and from it ``START`` and ``RUNNING`` read 1, ``issue_hold``
is high and both DMA readies are low. A ``START`` written while BIST runs is
ignored. BIST first waits until the write queues, the replay queue and the DMA
read register are empty and no access has been granted for five cycles. Four
cycles later the March C- sequence runs on all eight banks together, over all
256 lines and all 288 bits of each line, with the code bypassed: write 0 up;
read 0 and write 1 up; read 1 and write 0 up; read 0 and write 1 down; read 1
and write 0 down; read 0. It takes 2,560 cycles, then 8 cycles for the
pipeline to empty and 4 more before ``DONE`` is set. The memory contents are
lost. At the edge that sets ``DONE``, ``RUNNING`` clears, ``issue_hold`` and
the readies are released, and each bank's result stays in ``BIST_RESULTb``
until the next start. Pending DMA responses are still delivered during BIST.

Resets
------

``rst_n`` may be asserted at any time and is released through a two-flop
synchronizer on ``clk``. From the moment ``rst_n`` falls until the
synchronizer releases the core, ``issue_hold`` is high, ``dma_wr_ready`` and
``dma_rd_ready`` are low and every ``retR_valid`` and ``dma_rsp_valid`` is
low. The core's logic, ``issue_busy`` included, takes the reset at the second
``clk`` edge after ``rst_n`` falls, or at the third if it falls within about
100 ps before an edge. The reset empties the replay queue, the write queues,
the DMA read register and the response buffer, clears ``issue_busy``, the
counters, the ECC log, ``ECC_INJECT``, ``BIST_STATUS`` and the BIST results,
and drops queued stores and pending replays. The SRAM contents are kept.
Writes granted before that edge may or may not complete, and a partial store
completes as a partial store or not at all.

If ``rst_n`` rises at least 100 ps before a ``clk`` edge E1, the first packet
and the first DMA write or read can be accepted at the third edge after it,
E1 + 2: ``issue_hold`` is low and the DMA readies are high in the cycle
before E1 + 2. If the setup is not met, everything happens one cycle later.
This also holds for a pulse that falls after one edge and rises before the
next, with no edge while ``rst_n`` is low: the next edge is E1, the logic
takes the reset at E1 + 1, and nothing is accepted before E1 + 2.

During a core reset an AHB access receives an ERROR response. An AHB access
that is in flight when the core reset begins either completes with its full
data or receives an ERROR response. The first access after the core reset is
served normally once the synchronizer on ``hclk`` has seen the release, at
most three ``hclk`` edges after ``rst_n`` rises.

``hresetn`` resets the AHB slave and the fabric side of the register crossing.
The slave enters reset at the second rising ``hclk`` edge after ``hresetn``
falls, or at the third if it falls within about 100 ps before an edge, so
``hresetn`` must be low across at least three rising edges. It is
released synchronously to ``hclk`` as AHB-Lite requires, the slave takes the
release at once, and it accepts an address phase in the first ``hclk`` cycle
after ``hresetn`` rises, with ``ahb_hreadyout`` high. ``hclk`` may stop while
``hresetn`` is low, once those three rising edges have passed, since the core
does not need it. During a fabric reset the core keeps working and its
registers keep their contents. A register write that was in flight is either
done with its full data or not at all, and a read is dropped.

Figures of the workload run
---------------------------

The testbench's workload run prints these lines, which the specification's
goals read.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
     - Goal
   * - ``FIGURE accesses_per_cycle``
     - slot accesses accepted per cycle in the measured window
     - at least 3.0
   * - ``FIGURE dma_lines_per_cycle``
     - DMA lines transferred per cycle in the window
     - at least 0.5
   * - ``FIGURE issue_hold_cycles``
     - cycles with ``issue_hold`` high in the window
     - 0
   * - ``FIGURE load_latency_max``
     - edges from capture to return launch, over winning loads in all banks
     - at most 6
   * - ``FIGURE load_latency_min``
     - the same, least value
     - equal to the maximum
   * - ``FIGURE busy_set_latency``
     - edges from a losing load's capture to its busy bit's launch
     - at most 1
   * - ``FIGURE replay_latency_min``
     - edges from capture to return for a load that lost with an empty
       replay queue and a free bank in the next cycle
     - at most 7
