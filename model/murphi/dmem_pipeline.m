-- arbitration pipeline of Astilbe-DMEM, one rule chain per clock cycle

const
  SLOTS: 3;
  BANKS: 2;
  LINES: 2;
  STORE_LINES: 2;
  PARTIAL_LINES: 2;
  OTHER_LINES: 1;
  TAGS: 2;
  REPLAY_ENTRIES: 4;
  WQ_DEPTH: 1;
  WQ_ENTRIES: 4;
  DMA_PORT: false;
  DMA_READ_AGE: 2;
  DMA_READ_LIMIT: 5;
  RSP_ENTRIES: 1;
  RETURN_EDGES: 2;

  -- literal readings of rules the models read otherwise
  HEAD_BLOCKS_BANK: false;
  DMA_WRITE_ALWAYS_WAITS: false;
  NEW_ENTRY_KEEPS_DMA_BIT: false;
  DMA_READ_WAITS_ON_ANY_WRITE: false;
  HEAD_BEFORE_AGED_READ: false;
  BLOCKED_LINE_DRAINS: false;

type
  bank_t: 0..BANKS-1;
  line_t: 0..LINES-1;
  tag_t: scalarset(TAGS);
  bit_t: 0..1;
  value_t: 0..3;
  rpos_t: 0..REPLAY_ENTRIES-1;
  rcount_t: 0..REPLAY_ENTRIES;
  wpos_t: 0..WQ_ENTRIES-1;
  wcount_t: 0..WQ_ENTRIES;
  kind_t: enum { NONE, LOAD, STORE };

  replay_t: record
    bank: bank_t;
    line: line_t;
    tag: tag_t;
    expect: value_t;
  end;

  write_t: record
    line: line_t;
    partial: boolean;
    data: bit_t;
    waits: array [rpos_t] of boolean;
    wait_dma: boolean;
  end;

  rmw_t: record
    valid: boolean;
    line: line_t;
    merged: value_t;
  end;

var
  -- watched line (bank 0, line 0): two bytes, byte 0 in bit 0
  mem: value_t;
  arch: value_t;

  rq: array [rpos_t] of replay_t;
  rq_count: rcount_t;
  wq: array [bank_t] of array [wpos_t] of write_t;
  wq_count: array [bank_t] of wcount_t;

  dr_valid: boolean;
  dr_bank: bank_t;
  dr_line: line_t;
  dr_age: 0..DMA_READ_LIMIT;
  dr_first: boolean;
  dr_behind: boolean;
  dr_expect: value_t;

  rmw1: array [bank_t] of rmw_t;
  rmw2: array [bank_t] of rmw_t;
  busy_hold: array [tag_t] of 0..RETURN_EDGES;
  rsp_reserved: 0..RSP_ENTRIES;
  rsp_ready: 0..RSP_ENTRIES;

  -- outputs registered at the last edge
  hold: boolean;
  wr_ready: boolean;
  rd_ready: boolean;

  -- values held within one cycle
  phase: 0..4;
  port_free: boolean;
  has_head: boolean;
  head_bank: bank_t;
  head_tag: tag_t;
  head_granted: boolean;
  taken: array [bank_t] of boolean;
  writeback: array [bank_t] of boolean;
  busy0: array [tag_t] of boolean;
  rq_count0: rcount_t;
  wq_count0: array [bank_t] of wcount_t;
  old_entries: array [bank_t] of wcount_t;
  dr_old: boolean;
  dr_bank0: bank_t;
  dr_line0: line_t;
  rmw_new: array [bank_t] of rmw_t;
  blocked_drain: array [bank_t] of boolean;
  blocked_drain_line: array [bank_t] of line_t;
  rmw_active0: boolean;
  pending0: boolean;
  port_seen: boolean;
  store_line: array [bank_t] of array [line_t] of boolean;
  queued_bank: array [bank_t] of boolean;
  load_tag: array [tag_t] of boolean;
  packet_loads: 0..SLOTS;
  bank_writes: array [bank_t] of 0..SLOTS+1;
  accepted: boolean;
  granted: boolean;

function watched(b: bank_t; l: line_t): boolean;
begin
  return b = 0 & l = 0;
end;

function full_value(x: bit_t): value_t;
begin
  return x * 3;
end;

function merge(v: value_t; x: bit_t): value_t;
begin
  return (v / 2) * 2 + x;
end;

function rmw_line(b: bank_t; l: line_t): boolean;
begin
  return rmw1[b].valid & rmw1[b].line = l;
end;

function protected(b: bank_t; l: line_t): boolean;
begin
  return (exists i: rpos_t do i < rq_count & rq[i].bank = b & rq[i].line = l endexists)
       | (dr_valid & !dr_first & dr_bank = b & dr_line = l);
end;

function dma_wait(b: bank_t; l: line_t): boolean;
begin
  if NEW_ENTRY_KEEPS_DMA_BIT then
    return dr_old & dr_bank0 = b & dr_line0 = l;
  else
    return dr_valid & !dr_first & dr_bank = b & dr_line = l;
  endif;
end;

function older_write(b: bank_t; l: line_t; head: boolean; limit: wcount_t): boolean;
begin
  return exists i: wpos_t do
    i < limit & wq[b][i].line = l
    & (head -> !wq[b][i].waits[0]) & (!head -> !wq[b][i].wait_dma)
  endexists;
end;

function queue_may_drain(b: bank_t): boolean;
begin
  return old_entries[b] > 0
       & (forall i: rpos_t do !wq[b][0].waits[i] endforall)
       & !wq[b][0].wait_dma
       & !rmw_line(b, wq[b][0].line);
end;

-- sram access, moved back to the grant because every access has the same offset
procedure sram_write(b: bank_t; l: line_t; partial: boolean; x: bit_t);
begin
  if partial then
    rmw_new[b].valid := true;
    rmw_new[b].line := l;
    if watched(b, l) then
      rmw_new[b].merged := merge(mem, x);
    endif;
  elsif watched(b, l) then
    mem := full_value(x);
  endif;
end;

procedure take(b: bank_t);
begin
  assert !taken[b] "two grants to one bank";
  assert !writeback[b] "SRAM access meets a partial store's write-back";
  taken[b] := true;
  granted := true;
end;

procedure drain(b: bank_t);
var x: bit_t;
begin
  take(b);
  x := 0;
  if watched(b, wq[b][0].line) then
    x := wq[b][0].data;
  endif;
  sram_write(b, wq[b][0].line, wq[b][0].partial, x);
  for i: wpos_t do
    if i + 1 < wq_count[b] then
      wq[b][i] := wq[b][i + 1];
    endif;
  endfor;
  wq_count[b] := wq_count[b] - 1;
  undefine wq[b][wq_count[b]];
  old_entries[b] := old_entries[b] - 1;
end;

procedure append_write(b: bank_t; l: line_t; partial: boolean; x: bit_t; dma_bit: boolean);
begin
  if wq_count[b] = WQ_ENTRIES then
    error "write queue overflow";
  endif;
  wq[b][wq_count[b]].line := l;
  wq[b][wq_count[b]].partial := partial;
  if watched(b, l) then
    wq[b][wq_count[b]].data := x;
  endif;
  for i: rpos_t do
    wq[b][wq_count[b]].waits[i] := i < rq_count & rq[i].bank = b & rq[i].line = l;
  endfor;
  wq[b][wq_count[b]].wait_dma := dma_bit;
  wq_count[b] := wq_count[b] + 1;
end;

procedure append_replay(b: bank_t; l: line_t; g: tag_t; expect: value_t);
begin
  if rq_count = REPLAY_ENTRIES then
    error "replay queue overflow";
  endif;
  rq[rq_count].bank := b;
  rq[rq_count].line := l;
  rq[rq_count].tag := g;
  if watched(b, l) then
    rq[rq_count].expect := expect;
  endif;
  rq_count := rq_count + 1;
end;

procedure grant_head();
var b: bank_t;
begin
  b := rq[0].bank;
  take(b);
  if watched(b, rq[0].line) & mem != rq[0].expect then
    error "replayed load returned wrong data";
  endif;
  head_granted := true;
  head_tag := rq[0].tag;

  -- remove the head and its wait bit
  for i: rpos_t do
    if i + 1 < rq_count then
      rq[i] := rq[i + 1];
    endif;
  endfor;
  rq_count := rq_count - 1;
  undefine rq[rq_count];
  for bb: bank_t do
    for w: wpos_t do
      if w < wq_count[bb] then
        for i: rpos_t do
          if i + 1 < REPLAY_ENTRIES then
            wq[bb][w].waits[i] := wq[bb][w].waits[i + 1];
          else
            wq[bb][w].waits[i] := false;
          endif;
        endfor;
      endif;
    endfor;
  endfor;
end;

procedure grant_dma_read();
begin
  take(dr_bank);
  if watched(dr_bank, dr_line) & mem != dr_expect then
    error "DMA read returned wrong data";
  endif;
  assert rsp_ready < rsp_reserved "DMA read granted without a response entry";
  rsp_ready := rsp_ready + 1;
  for bb: bank_t do
    for w: wpos_t do
      if w < wq_count[bb] & (!NEW_ENTRY_KEEPS_DMA_BIT | w < old_entries[bb]) then
        wq[bb][w].wait_dma := false;
      endif;
    endfor;
  endfor;
  dr_valid := false;
  undefine dr_bank;
  undefine dr_line;
  undefine dr_age;
  undefine dr_first;
  undefine dr_behind;
  undefine dr_expect;
end;

-- rules 2 and 3: the aged DMA read, or the replay head
procedure arbitrate_older(b: bank_t; l: line_t; head: boolean);
var blocked: boolean;
begin
  blocked := rmw_line(b, l);
  if taken[b] then
    -- a drain for a blocked line is harmless where this rule drains the same head
    if blocked_drain[b] & !blocked then
      if l = blocked_drain_line[b] | older_write(b, l, head, wq_count[b]) then
        blocked_drain[b] := false;
      else
        error "request lost its bank to a rule that does not apply";
      endif;
    endif;
  elsif older_write(b, l, head, wq_count[b]) & (!blocked | BLOCKED_LINE_DRAINS)
        & queue_may_drain(b) then
    if blocked then
      blocked_drain[b] := true;
      blocked_drain_line[b] := wq[b][0].line;
    endif;
    drain(b);
  elsif blocked | older_write(b, l, head, wq_count[b]) then
    if HEAD_BLOCKS_BANK then
      taken[b] := true;
    endif;
  elsif head then
    grant_head();
  else
    grant_dma_read();
  endif;
end;

procedure aged_read_rule();
begin
  if dr_valid & dr_age >= DMA_READ_AGE then
    arbitrate_older(dr_bank, dr_line, false);
  endif;
end;

procedure head_rule();
begin
  if has_head & port_free then
    arbitrate_older(head_bank, rq[0].line, true);
  endif;
end;

procedure slot_load(b: bank_t; l: line_t; g: tag_t);
var expect: value_t;
    may_win: boolean;
begin
  accepted := true;
  packet_loads := packet_loads + 1;
  expect := 0;
  if watched(b, l) then
    expect := arch;
  endif;
  may_win := !rmw_line(b, l) & !store_line[b][l] & !busy0[g] & !load_tag[g]
              & !(exists i: wpos_t do i < old_entries[b] & wq[b][i].line = l endexists);
  if taken[b] & blocked_drain[b] & l != blocked_drain_line[b] & may_win then
    error "request lost its bank to a rule that does not apply";
  endif;
  if !taken[b] & may_win then
    take(b);
    if exists i: rpos_t do i < rq_count & rq[i].tag = g endexists then
      error "load passes an older load to its tag";
    endif;
    if watched(b, l) & mem != expect then
      error "load returned wrong data";
    endif;
  else
    append_replay(b, l, g, expect);
  endif;
  load_tag[g] := true;
  if has_head & b = head_bank then
    port_seen := true;
  endif;
end;

procedure slot_store(b: bank_t; l: line_t; p: boolean; x: bit_t);
begin
  accepted := true;
  bank_writes[b] := bank_writes[b] + 1;
  if watched(b, l) then
    if p then
      arch := merge(arch, x);
    else
      arch := full_value(x);
    endif;
  endif;
  if !taken[b] & wq_count0[b] = 0 & !queued_bank[b] & !rmw_line(b, l) & !protected(b, l) then
    take(b);
    sram_write(b, l, p, x);
  else
    append_write(b, l, p, x, dma_wait(b, l));
    queued_bank[b] := true;
  endif;
  store_line[b][l] := true;
  port_seen := true;
end;

procedure end_cycle();
begin
  -- idle cycles make progress
  if !accepted & pending0 & !granted & !rmw_active0 then
    error "no progress in an idle cycle";
  endif;

  -- registered outputs for the next cycle
  hold := rq_count0 + packet_loads + SLOTS > REPLAY_ENTRIES
        | exists b: bank_t do wq_count0[b] + bank_writes[b] > WQ_DEPTH endexists;
  wr_ready := forall b: bank_t do wq_count0[b] + bank_writes[b] < WQ_DEPTH endforall;

  for g: tag_t do
    if busy_hold[g] > 0 then
      busy_hold[g] := busy_hold[g] - 1;
    endif;
  endfor;
  if head_granted then
    busy_hold[head_tag] := RETURN_EDGES;
  endif;

  -- wait bound of a read with no older write to its line
  if dr_valid then
    dr_behind := dr_behind | older_write(dr_bank, dr_line, false, wq_count[dr_bank]);
    if !dr_behind & dr_age = DMA_READ_LIMIT then
      error "aged DMA read waits past its bound";
    endif;
    dr_first := false;
    -- a read behind an older write stops counting once aged, to save states
    if dr_age < (dr_behind ? DMA_READ_AGE : DMA_READ_LIMIT) then
      dr_age := dr_age + 1;
    endif;
  endif;

  for b: bank_t do
    rmw2[b] := rmw1[b];
    rmw1[b] := rmw_new[b];
    if !rmw1[b].valid then
      undefine rmw1[b];
      rmw1[b].valid := false;
    endif;
    if !rmw2[b].valid then
      undefine rmw2[b];
      rmw2[b].valid := false;
    endif;
  endfor;

  undefine port_free;
  undefine has_head;
  undefine head_bank;
  undefine head_tag;
  undefine head_granted;
  undefine taken;
  undefine writeback;
  undefine busy0;
  undefine rq_count0;
  undefine wq_count0;
  undefine old_entries;
  undefine dr_old;
  undefine dr_bank0;
  undefine dr_line0;
  undefine rmw_new;
  undefine blocked_drain;
  undefine blocked_drain_line;
  undefine rmw_active0;
  undefine pending0;
  undefine port_seen;
  undefine store_line;
  undefine queued_bank;
  undefine load_tag;
  undefine packet_loads;
  undefine bank_writes;
  undefine accepted;
  undefine granted;
  phase := 0;
end;

startstate "reset"
begin
  mem := 0;
  arch := 0;
  undefine rq;
  rq_count := 0;
  undefine wq;
  for b: bank_t do
    wq_count[b] := 0;
    undefine rmw1[b];
    rmw1[b].valid := false;
    undefine rmw2[b];
    rmw2[b].valid := false;
  endfor;
  dr_valid := false;
  undefine dr_bank;
  undefine dr_line;
  undefine dr_age;
  undefine dr_first;
  undefine dr_behind;
  undefine dr_expect;
  for g: tag_t do
    busy_hold[g] := 0;
  endfor;
  rsp_reserved := 0;
  rsp_ready := 0;
  hold := false;
  wr_ready := true;
  rd_ready := true;
  phase := 0;
end;

-- edge values, write-backs, rules 1 to 3
ruleset free: boolean do
  rule "cycle start"
    phase = 0 & (free | (rq_count > 0 & !hold & BANKS > 1))
  ==>
  begin
    port_free := free;
    has_head := rq_count > 0;
    if has_head then
      head_bank := rq[0].bank;
    endif;
    head_granted := false;
    rq_count0 := rq_count;
    for g: tag_t do
      busy0[g] := busy_hold[g] > 0
                | exists i: rpos_t do i < rq_count & rq[i].tag = g endexists;
      load_tag[g] := false;
    endfor;
    dr_old := dr_valid;
    if dr_valid then
      dr_bank0 := dr_bank;
      dr_line0 := dr_line;
    endif;
    pending0 := rq_count > 0 | dr_valid;
    rmw_active0 := false;
    accepted := false;
    granted := false;
    port_seen := false;
    packet_loads := 0;
    for b: bank_t do
      wq_count0[b] := wq_count[b];
      old_entries[b] := wq_count[b];
      pending0 := pending0 | wq_count[b] > 0;
      rmw_active0 := rmw_active0 | rmw1[b].valid | rmw2[b].valid;
      taken[b] := false;
      writeback[b] := false;
      queued_bank[b] := false;
      bank_writes[b] := 0;
      undefine rmw_new[b];
      rmw_new[b].valid := false;
      blocked_drain[b] := false;
      undefine blocked_drain_line[b];
      for l: line_t do
        store_line[b][l] := false;
      endfor;
    endfor;

    -- partial store write-backs, and rule 1
    for b: bank_t do
      if rmw2[b].valid then
        writeback[b] := true;
        taken[b] := true;
        if watched(b, rmw2[b].line) then
          mem := rmw2[b].merged;
        endif;
      endif;
    endfor;

    if HEAD_BEFORE_AGED_READ then
      head_rule();
      aged_read_rule();
    else
      aged_read_rule();
      head_rule();
    endif;

    phase := 1;
  end;
end;

-- slots 0 to 2 (rule 4), then the queue heads (rule 5)
function slot_allowed(k: kind_t; b: bank_t): boolean;
begin
  return (hold -> k = NONE)
       & ((has_head & !port_free) -> (k = LOAD & b != head_bank))
       & ((has_head & port_free & phase = SLOTS & !port_seen) -> (k != LOAD | b = head_bank));
end;

procedure slot_done();
begin
  if phase = SLOTS then
    for bb: bank_t do
      if !taken[bb] & queue_may_drain(bb) then
        drain(bb);
      endif;
    endfor;
  endif;
  phase := phase + 1;
end;

rule "slot idle"
  phase >= 1 & phase <= SLOTS & slot_allowed(NONE, 0)
==>
begin
  port_seen := true;
  slot_done();
end;

ruleset b: bank_t; l: line_t; g: tag_t do
  rule "slot load"
    phase >= 1 & phase <= SLOTS & slot_allowed(LOAD, b) & (b != 0 -> l < OTHER_LINES)
  ==>
  begin
    slot_load(b, l, g);
    slot_done();
  end;
end;

ruleset b: bank_t; l: line_t; p: boolean; x: bit_t do
  rule "slot store"
    phase >= 1 & phase <= SLOTS & slot_allowed(STORE, b)
    & (b = 0 -> (l < STORE_LINES & (p -> l < PARTIAL_LINES)))
    & (b != 0 -> (l < OTHER_LINES & !p)) & (!watched(b, l) -> x = 0)
  ==>
  begin
    slot_store(b, l, p, x);
    slot_done();
  end;
end;

-- DMA write (rule 6), DMA read (rule 7), end of the cycle
ruleset wv: boolean; wb: bank_t; wl: line_t; wx: bit_t;
        rv: boolean; rb: bank_t; rl: line_t; pop: boolean do
  rule "dma"
    phase = SLOTS + 1
    & (!wv -> (wb = 0 & wl = 0 & wx = 0))
    & (wv -> (DMA_PORT & wr_ready & wb = 0 & (!watched(wb, wl) -> wx = 0)))
    & (!rv -> (rb = 0 & rl = 0))
    & (rv -> (DMA_PORT & rd_ready & rb = 0))
    & (pop -> rsp_ready > 0)
  ==>
  var dma_bit: boolean;
  begin
    if wv then
      accepted := true;
      bank_writes[wb] := bank_writes[wb] + 1;
      if watched(wb, wl) then
        arch := full_value(wx);
      endif;
      dma_bit := dma_wait(wb, wl) | (DMA_WRITE_ALWAYS_WAITS & rv & rb = wb & rl = wl);
      if !taken[wb] & wq_count0[wb] = 0 & !queued_bank[wb] & !rmw_line(wb, wl)
         & !protected(wb, wl) & !dma_bit then
        take(wb);
        sram_write(wb, wl, false, wx);
      else
        append_write(wb, wl, false, wx, dma_bit);
      endif;
    endif;

    if rv then
      assert !dr_valid "DMA read accepted with the register full";
      accepted := true;
      dr_valid := true;
      dr_bank := rb;
      dr_line := rl;
      dr_age := 0;
      dr_first := true;
      dr_behind := false;
      if watched(rb, rl) then
        dr_expect := arch;
      endif;
      rsp_reserved := rsp_reserved + 1;
    endif;
    rd_ready := !(dr_old | rv) & rsp_reserved < RSP_ENTRIES;

    if dr_valid & !taken[dr_bank] & !rmw_line(dr_bank, dr_line)
       & !older_write(dr_bank, dr_line, false, dr_first ? old_entries[dr_bank] : wq_count[dr_bank])
       & !(DMA_READ_WAITS_ON_ANY_WRITE
           & exists i: wpos_t do i < wq_count[dr_bank] & wq[dr_bank][i].line = dr_line endexists)
       & (dr_first -> (!store_line[dr_bank][dr_line] & !(wv & wb = dr_bank & wl = dr_line))) then
      grant_dma_read();
    endif;

    if pop then
      rsp_ready := rsp_ready - 1;
      rsp_reserved := rsp_reserved - 1;
    endif;

    end_cycle();
  end;
end;
