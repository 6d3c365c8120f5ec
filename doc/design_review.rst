Design review
=============

The plan was reviewed before design work by engineers who had no part in it,
with only the requirements and the plan in hand. They worked concrete cases
through it and reported the faults they could show. A second reading of the
plan added six cases (S1 to S6), and model checking of the arbitration
rules before the arbitration RTL was written found three more (M1 to M3).
The change of the floorplan after the first full pass (the banks' data pins
on their side edges, one bus per bank row, and the return crossbar chained by
column) had the same kind of review, given the requirements, the plan and a
note of the change with the figures of its trial (C1 to C5). The placement
of the return chains and store buses by bit slice, with the return data pins
in two bands, was reviewed the same way, given the requirements, the
floorplan section and the integration note (P1 to P6). Three defects found in the
RTL after the layout (D1 to D3) changed the arbitration order and the
resets, and that change had the same review, given the requirements and
the specification (N1 to N5). A fourth defect (D4) came in with the repair
of D3. The table gives each failing case, its
severity, the fix that the specification now holds (or the reason for none),
and the test or run that covers it. Test names are runs of the top-level
testbench (``+test=NAME``) or directed cases in ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A bank holds ``WQ_DEPTH`` - 1 stores. The accepted packet queues a
       store to it and a DMA write to it is queued in the same cycle, so a
       hold test that counts only stores stays low. The next packet brings
       three more stores while the replay head takes the bank, and
       ``WQ_DEPTH`` + 4 stores arrive for ``WQ_DEPTH`` + 3 entries.
     - serious
     - The accepted DMA write counts in the hold test. ``dma_wr_ready`` is
       high only while every bank's queued writes plus accepted stores plus
       an accepted DMA write are below ``WQ_DEPTH``. An accepted DMA write is
       written or queued in its arbitration cycle.
     - case ``queue_fill_replay_head``; queue-bound assertions in the arbiter;
       runs ``random`` (two seeds); pipeline model
   * - R2
     - A DMA write waits outside a full queue while a later slot store to
       the same line is queued ahead of it, so the line ends with the older
       DMA data.
     - serious
     - Same fix as R1: the DMA write never waits outside the queue, so it
       keeps its acceptance order.
     - case ``dma_write_then_store``
   * - R3
     - DMA read not ordered: (a) a DMA write and a DMA read to one line in
       one cycle return old data; (b) a waiting DMA read is overtaken by a
       later full-line store that wins the bank; (c) an aged read passes an
       older queued store to its line.
     - serious
     - The DMA write ranks above the DMA read. The waiting read is kept in
       one register with its line and obeys the load rules: it waits on
       older queued, in-flight or same-cycle writes to its line, the queue
       head drains first (also after aging), and later writes to its line
       are queued until it is granted.
     - cases ``dma_read_same_step``, ``dma_read_then_store``,
       ``aged_dma_read``; run ``dma``; message model
   * - R4
     - A slot 0 load loses (busy tag, or an earlier slot took the bank) and
       a slot 1 full-line store to the same line wins, so the replayed load
       returns the newer data. Likewise two loads with one tag where the
       first loses.
     - serious
     - The protecting rules apply within a cycle in acceptance order: a
       later store to the line of a load that loses in the same cycle is
       queued and waits for it, and a load whose tag belongs to an earlier
       slot's load loses.
     - cases ``lost_load_then_store``, ``two_loads_one_tag``; pipeline model
   * - R5
     - A read-modify-write reads a word with a double error, merges and
       encodes afresh, so later loads see a clean word with wrong data.
     - serious
     - A word found uncorrectable during read-modify-write is written back
       with its check byte inverted, which always decodes as
       uncorrectable.
     - run ``ecc``
   * - R6
     - Ports accept transfers in reset windows: (a) a synchronized AHB reset
       keeps the slave in reset for the first address phase after
       ``hresetn`` rises; (b) a registered ``dma_wr_ready`` stays high to the
       next edge after ``rst_n`` falls.
     - serious
     - The AHB slave is reset by ``hresetn`` itself. The core reset
       synchronizer's asynchronous output forces the DMA readies low,
       ``issue_hold`` high and the valids low at once. The interface
       specification states the setup that ``rst_n`` needs and the cycle of
       the first accepted transfer.
     - runs ``rst`` and ``hrst``
   * - R7
     - Crossing data are reset with their domain, so a write in flight
       writes 0 or a read returns 0 with OKAY.
     - serious
     - The holding registers of the crossing have no reset and change only
       when a transfer starts. A transfer caught by either reset completes
       with its full data or does not take place.
     - run ``hrst``; the crossing is listed as qualified held data in the
       sign-off configuration
   * - R8
     - The top's clock tree balanced to the bank clock pins clocks the bank
       registers later by the bank's insertion delay, so edge 1 to edge 2
       paths miss hold at FF.
     - serious
     - Each bank clock pin arrives earlier than the top's registers by the
       bank's insertion delay, taken from its timing view. The bank keeps
       that delay small and leaves hold margin at its ports.
     - flat timing across the hierarchy in every mode at SS and FF (run 09):
       into the banks hold +31.1 ps at FF and setup +391.8 ps at SS, out of
       them hold +50.0 ps and setup +457.3 ps, but with no wires at the
       top, whose routing does not close; the top's sign-off timing, read
       on that layout with its shorts, misses setup by 216.8 ps on the top's
       own paths and hold by 7.7 ps at ``scan_in[32]`` (run 09); not met
   * - R9
     - A 30 um spine is a 30 um gap between the bank rows, against the
       12 um channel limit.
     - serious
     - The spine is a 12 um channel. The top's cells go in the spine, the
       column channels and two strips along the west and east die edges.
     - the floorplan check on the placed top (runs 03 and 07): columns
       11.61 um apart, spine 11.88 um
   * - R10
     - The top's own structures come to about 20,000 cells, above the
       16,000 estimate.
     - minor
     - The estimate stays 16,000 and the limit 32,000. The first synthesis
       counts the cells and the specification records them.
     - first synthesis of each level, in the run records
   * - R11
     - The physical queue of ``WQ_DEPTH`` + 3 entries lies outside the
       range of 2 to 6.
     - minor
     - None. The range applies to ``WQ_DEPTH``, the entries that a store
       burst fills before the hold rises. A queue of two entries could never
       take the three stores of the last packet accepted with the hold low.
     - the store bursts of run ``registers`` (``store_burst`` alone): a
       burst of full-line stores to one bank has 3 packets accepted before
       the hold rises, and 2 with a DMA write to the bank offered every
       cycle, in every bank, as the specification's rules give for
       ``WQ_DEPTH`` = 6
   * - R12
     - M7 is vertical, so the buses cannot run west to east on M7.
     - minor
     - The buses run west to east on M6 in corridors over the bank rows. M7
       carries drops and north-south runs, and IR fixes go on M7 to M9.
     - the top's global route, its congestion map and layer use (run 07):
       the buses do run over the banks on M6 (38% of M6 used), but the
       route overflows by 211,163 tracks along the spine, where every bank
       pin lies; not met
   * - S1
     - A bank's queue holds a store to line B. The packet brings a store to
       line A of that bank in slot 0 and a load of A in slot 1. The store is
       queued, the load finds no queued write to A and no other winner, and
       returns the old line.
     - serious
     - A load loses when an earlier slot of the same packet stores to its
       line, whether the store is written or queued. The DMA read in its
       first cycle is held back by same-cycle stores and the DMA write to
       its line.
     - case ``store_queued_then_load``
   * - S2
     - With the response buffer full and ``dma_rsp_ready`` low, an accepted
       DMA read waits for an entry, a later store to its line is held behind
       it, the bank's queue fills and ``dma_wr_ready`` falls. A DMA engine
       that takes its next response only after its write is accepted then
       waits for ever.
     - serious
     - A DMA read reserves its response entry when it is accepted, and
       ``dma_rd_ready`` is low while no entry is free, so an accepted read
       never depends on ``dma_rsp_ready``.
     - run ``dma`` (``dma_rsp_ready`` held low with reads and stores to one
       line)
   * - S3
     - The plan did not say when ``issue_busy`` clears, and one bit can cover
       two pending loads to the same register.
     - serious
     - ``issue_busy[r]`` clears at the edge after the return launch of the
       last pending load to r, and stays set while another replay to r is
       queued or in flight.
     - bench assertions on every run; case ``two_loads_one_tag``
   * - S4
     - A word found uncorrectable by a partial store's read is written back
       with the encoded check byte inverted. If that byte decoded as clean or
       as a single error for some data value, a later read would return that
       word without the flag, or miscorrect it.
     - serious
     - None needed. The syndrome of an inverted check byte is 0xFF for any
       data, of weight eight, which is neither zero nor a column of the code
       (weights one, three and five), so the word always reads as
       uncorrectable.
     - run ``ecc``: words of all-zero, all-one and random data in each word of
       a bank 0 line, made uncorrectable by two check-bit flips and written
       back poisoned twice by partial stores to other words, then read by
       loads (flag set, ``ECC_LAST`` on the word) and a DMA read
   * - S5
     - A partial store whose byte enables cover all eight bytes of a word that
       its read found uncorrectable wrote that word back poisoned, although
       it keeps none of the old bytes. The new data then read as
       uncorrectable until a full-line store or DMA write replaced the line.
     - serious
     - Such a word is encoded afresh with clean check bits. Only a word that
       keeps at least one unwritten byte is written back poisoned.
     - run ``ecc``: a double error in word 1 of a bank 0 line stays
       uncorrectable after a store of seven of its bytes and reads clean with
       the new bytes after a store of all eight; the same for word 2 with a
       store over words 2 and 3. The run fails on the bank RTL before the fix
   * - S6
     - BIST started through ``BIST_CTRL`` while loads, stores and DMA transfers
       are in flight could run the March C- sequence over lines with queued
       stores or pending replays, and answer loads or DMA reads with March
       data.
     - serious
     - None needed. The start raises ``issue_hold`` and lowers both DMA
       readies at once, and the sequence waits until the queues, the replay
       queue and the DMA read register are empty and no access is in flight.
     - run ``bist``: a ``BIST_CTRL`` write beside traffic of partial stores,
       loads and DMA reads to one bank, which met four replays, seven queued
       writes and an open DMA read; every access answered with its data at
       the launch edge that the arbitration rules give, hold and readies
       checked every cycle, all banks pass. The run fails when the sequence
       does not wait for an idle block
   * - M1
     - The replay head has a free port but needs a queued store to drain
       first, and that store waits for an older DMA read of the line. Read
       as "the first rule that applies", the replay head's rule holds the
       bank every cycle, so the DMA read is never granted: a deadlock.
     - serious
     - When neither the replay head nor the queue head can be granted, the
       replay head's rule does not apply and the bank goes to the next rule.
     - case ``replay_head_waits_for_dma_read``; pipeline model
   * - M2
     - A DMA write and a DMA read of one line are accepted together. The
       write is queued with a wait bit for the read, taken as older, and the
       read then finds no older write and returns the old data.
     - serious
     - The DMA read counts as older than a new write only once it is out of
       its first cycle, for slot stores and the DMA write alike.
     - cases ``dma_read_same_step``, ``dma_write_read_bank_taken``;
       pipeline model
   * - M3
     - A store to the DMA read's line is queued with the read's wait bit in
       the cycle in which the read is granted. The bit is never cleared and
       the store waits for ever.
     - serious
     - No wait bit is set for a DMA read that is granted in the same cycle,
       as for the replay head.
     - case ``dma_read_granted_with_new_store``; pipeline model
   * - C1
     - The return chain carries 1,046 wires between columns (three port
       selections east, the DMA selection west). Over a bank only M6 runs
       west to east, and the spine has some 650 horizontal tracks, yet the
       merges sit between their north and south return registers, at the
       spine, so the chain and the spine-edge commands ask 1,224 tracks there.
     - serious
     - Not changed yet. Fencing each merge in its channel raised the global
       overflow from 5,345 to 58,130 tracks, since a merge's wires then met in
       a fence 10 um wide. The chain's share of the spine stays an open item
       of the top's routing.
     - global routes of run 11, detailed route of run 12
   * - C2
     - The top is further over its cell limit: 41,768 cells at synthesis
       against the 32,000 of the specification, 1,120 of them the second
       copy of the store and DMA data registers.
     - serious
     - Kept: with one register the branch point of each bit is left to the
       repair's buffer trees, which put the trunk of the bus in the spine
       and crowded the channels (run 11). The cell count stays an open item.
     - synthesis of run 11
   * - C3
     - The trial seemed to lack the second DMA data register: the register
       count it was read from rose by 864, not 1,120.
     - minor
     - None needed. That count was of an earlier synthesis; the trial's
       synthesis has 10,941 registers, 1,120 more than before, and the
       copies stay apart because every register is kept.
     - synthesis of run 11
   * - C4
     - The first merge's west inputs and the last merge's east inputs are
       tied to zero behind the kept borders, leaving gates whose inputs are
       constant and untestable.
     - minor
     - None needed. Synthesis carries constants into kept modules and builds
       the end merges as variants of their own (15 and 16 ports against 19,
       and 134.5 and 149.9 um2 against 157.2 um2), with no gate for the tied
       inputs.
     - synthesis of run 11
   * - C5
     - The edge-5 return registers now stand in the column channels, up to
       125 um from the spine, where the plan balances no clock, and their
       hold from the banks' outputs rests on the skew to the bank's early
       clock pin.
     - minor
     - The tree builder reaches the registers in the channels like any
       other sink, and the crossings are timed with propagated clocks at SS
       and FF by the flow, by flat timing and by the top's sign-off.
     - timing of run 12; flat timing; the top's sign-off (run 13)
   * - P1
     - Every store and DMA write bit runs from its south copy's height to its
       north copy's inside the west strip, some 1,120 wires across the
       spine's height. The strip's 40.7 um leave about 2,160 vertical tracks
       there after the reserves and straps, and the crossing takes 52% of
       them where the arbiter's cells stand densest, so a lower placement
       density cannot remove the router's last violations.
     - serious
     - Fixed in the floorplan, within the frozen outline. The arbitration
       core has its own box at the spine's height, which leaves the strip's
       20 um beside the banks to the copies and the crossing, and the data
       registers take the strip less the box. With 12 um left clear the
       router's count was 442 (run 25) and 1,202 on the repaired RTL (run
       29); with 20 um the route closes (run 30).
     - routes of runs 23 (1,362 violations, all in the strip), 24 (2,579),
       25 (442), 29 (1,202) and 30 (none); the top's sign-off routing check
       (run 30)
   * - P2
     - The DMA return from bank 6's outermost read data pin runs some 312 um
       down its channel to the south lanes, three 81 um hops west and 72 um
       to the response buffer, about 624 um and four merge gates in 1,076 ps;
       the Manhattan distance between those ends is hardly shorter, so no
       placement closes its setup (-250 to -320 ps on global routes).
     - serious
     - Not changed in the RTL. A register stage after the merge of column 2 would answer
       DMA reads from columns 2 and 3 one cycle later, which keeps their
       order since DMA reads are granted at least two cycles apart, but it
       changes the DMA read latency, so it needs the interface
       specification, the reference model and the testbench changed.
       Drivers after the merge gates and the ECO stage's rounds on the route
       close it without that stage: the top's sign-off meets setup by
       8.7 ps at SS (run 30).
     - timing of runs 23 and 24; the top's sign-off (run 30)
   * - P3
     - A return register held at a read data pin 124 um from the spine edge
       stands 129.94 um from the spine's middle. Held cells were snapped down
       to a row, which in the south row moves them away from the spine, to
       130.14 um, beyond the floorplan check's 130 um.
     - minor
     - Held cells now take the row on the spine's side of their height.
     - ``make check-floorplan-top``
   * - P4
     - Within 84 um of the spine both side edges of a bank carry store pins,
       and about 953 bus wires take some 94% of the M6 left over a row, so
       IR straps added on M6 there would take the buses' tracks.
     - minor
     - Stated in the floorplan section; IR straps over the banks go on M7
       to M9.
     - global routes of run 23
   * - P5
     - The floorplan section gave the die as 365.9 x 363.4 um, but the
       floorplan stage builds 365.958 x 362.880 um, and the bank 69.174 x
       173.88 um, not 174.42 um.
     - minor
     - The section states the built outlines, within the frozen ones whose
       areas the locked limits hold as ceilings.
     - floorplan stage's report
   * - P6
     - The integration note gave the return pins' bands but not which bytes
       and ports each holds, nor their layers, so a neighbour could not
       place its write ports from it (byte 10 is split between the bands).
     - minor
     - A table gives each band's bytes and pin count, and the layers.
     - pins of the floorplan stage (run 23)
   * - D1
     - Bank 2: slot 0 load line 3 wins, partial stores to lines 0 and 1 are
       queued; next packet, a full store to line 0 is queued and a load of
       line 0 (tag 2) loses and becomes the replay head while the queue head
       drains by rule 5; next packet, a load of line 2 (tag 3). The head's
       line is the previous cycle's partial store, so rule 2 does not apply,
       but its older-write condition still drained the queue head, and tag 3
       lost and replayed. The same held for an aged DMA read under rule 3.
     - serious
     - The older-write condition of the replay head's and the aged read's
       rules counts only when the rule applies: in a cycle in which the
       request's line is the previous cycle's partial store, neither a grant
       nor a drain is made on its behalf.
     - ``partial`` run (the case above and its aged-read form); pipeline model
       ``pipeline_rmw`` and its literal reading ``fault_blocked_drain``
   * - D2
     - Slot 0 loads to bank 3 every cycle, DMA reads of line 0 of each bank
       in turn. Once a load to bank 3 replays, the replay head (rule 2) takes
       bank 3 in every cycle, since a slot load to its bank counts as a free
       port, and the aged read (rule 3) waits as long as the stream lasts:
       373 cycles with ``dma_rd_ready`` low.
     - serious
     - The aged DMA read ranks ahead of the replay head. A read ages at most
       once in nine cycles, so the head loses little. A read with no older
       write to its line queued is granted at the latest between edges a+11
       and a+12, as the interface specification states.
     - ``dma`` run (the stream, with and without a replay head at the start,
       each read's response by edge a+17); pipeline model ``pipeline_stream``
       and its literal reading ``fault_head_first``
   * - D3
     - A partial store is a bank's edge-1 command and ``rst_n`` falls just
       before the next edge. The synchronizer's output, cleared at once, was
       the logic's synchronous reset, so the edge could clear ``s2_partial``
       and keep ``s2_write``: the SRAMs then wrote the store bus over all 32
       bytes of the line with fresh check bits, which read back clean.
     - serious
     - Each reset synchronizer gives the logic its reset from a plain second
       stage, so every flip-flop takes the reset on one edge; only the port
       gating follows ``rst_n`` at once. The AHB slave takes ``hresetn``'s
       assertion on an ``hclk`` edge. The sign-off's crossing entry that
       waived every endpoint of ``rst_n`` is gone.
     - ``make check-reset-edge`` on the synthesized and final netlists (it
       fails on the netlist of the earlier RTL, 1,176 inputs, and on a copy
       whose core reset's second stage is cleared at once, in CI); the
       partial stores cut by a reset in the ``core_reset`` and
       ``fabric_reset`` runs; the sign-off's crossing check (run 29)
   * - N1
     - Read as the synchronizer's output or a flip-flop sampling it, the new
       logic reset missed a reset pulse that ended just before an edge: the
       ports were gated for a cycle, no register was reset, and busy bits of
       dropped returns stayed.
     - serious
     - The logic's flip-flop is the synchronizer's second stage and samples
       the first, which the clear empties at once, so every fall of
       ``rst_n`` gives one reset edge. The design specification states it.
     - ``core_reset`` run (a reset 3 ps before an edge, and three pulses
       that rise again before the next edge, see D4)
   * - N2
     - A slot load lost its bank to a queue head drained ahead of an aged read
       or the replay head, a case that the interface specification's list of
       reasons for a loss, and its replay head row, did not give.
     - minor
     - Both now give the drain, and the replay head row the partial-store
       blocks.
     - the bench's queue model, which predicts every load's launch edge
   * - N3
     - ``hresetn`` low across exactly two ``hclk`` edges, falling just before
       the first: the slave's flip-flop misses the first edge and the release
       follows the second, so the slave is never reset and can wait for an
       acknowledge that the reset core side never gives.
     - serious
     - ``hresetn`` must be low across three rising ``hclk`` edges (interface
       specification and integration notes); the slave enters reset at the
       second or third.
     - ``fabric_reset`` run (resets over four edges, falling 3 ps before an
       edge); shorter pulses are outside the specification and not run
   * - N4
     - The interface's DMA section said that a read waits before its ninth
       cycle only while its bank is taken, and that a drain ahead of it waits
       only for an older load to its own line. A partial store's line and bank
       blocks also hold it, and the queue ahead of an older write drains in
       order, so it can wait for an older replay of another line.
     - minor
     - The DMA section states both.
     - ``dma`` run; pipeline model bound
   * - N5
     - ``hresetn`` falling again within the ``hclk`` cycle after its release
       reaches the AHB slave at once, not on an edge.
     - minor
     - None needed: every slave register was reset at the edge before, and
       its request to the core cannot rise within that cycle. The design
       specification states it. The core's reset has no such cycle, since its
       second stage is a flip-flop.
     - by reasoning only, not simulated
   * - D4
     - ``rst_n`` falls 112 ps after edge E0 and rises 191 ps before E1, in
       mid-traffic. The port gating was ``rst_n`` AND the synchronizer's
       second stage, which held 1 until E1, so the ports opened again as
       ``rst_n`` rose. A packet, a DMA write and a DMA read were taken at E1,
       and the logic's reset at E2 dropped them.
     - serious
     - The gating has a chain of its own, cleared at once, and is ``rst_n``
       AND that chain's second stage AND the logic chain's second stage, so
       the ports stay closed until the release after E2. Each first stage
       feeds its second stage alone. The design specification states it. No
       other gating follows a raw reset, and the synchronizers on ``hclk``
       drive none.
     - ``core_reset`` run: pulses of 0.808 ns, 20 ps and 0.998 ns between two
       edges, the ports gated at every edge and 2 ps after each rise, the
       first transfers taken exactly at E1 + 2 (it fails on the RTL before the
       repair, commit ``b746ae4``); the sign-off's crossing check, which
       failed a first repair whose gating read the logic chain's first stage
       (run 31)
