-- requests and messages of one Astilbe-DMEM bank, without cycle timing

const
  SLOTS: 2;
  LINES: 2;
  TAGS: 2;
  REPLAY_ENTRIES: 2;
  WQ_ENTRIES: 2;
  CMD_DEPTH: 1;

type
  line_t: 0..LINES-1;
  tag_t: scalarset(TAGS);
  value_t: 0..1;
  rpos_t: 0..REPLAY_ENTRIES-1;
  wpos_t: 0..WQ_ENTRIES-1;
  cpos_t: 0..CMD_DEPTH-1;

  load_t: record
    line: line_t;
    tag: tag_t;
    expect: value_t;
  end;

  write_t: record
    line: line_t;
    data: value_t;
    waits: array [rpos_t] of boolean;
    wait_dma: boolean;
  end;

  cmd_kind_t: enum { READ_LOAD, READ_DMA, WRITE };

  -- bank command, in grant order
  cmd_t: record
    kind: cmd_kind_t;
    line: line_t;
    data: value_t;
    load: load_t;
    replayed: boolean;
  end;

  dma_state_t: enum { DMA_IDLE, DMA_WAITING, DMA_GRANTED };

var
  mem: array [line_t] of value_t;
  arch: array [line_t] of value_t;

  rq: array [rpos_t] of load_t;
  rq_count: 0..REPLAY_ENTRIES;
  wq: array [wpos_t] of write_t;
  wq_count: 0..WQ_ENTRIES;

  dma_state: dma_state_t;
  dma_line: line_t;
  dma_expect: value_t;

  cmd: array [cpos_t] of cmd_t;
  cmd_count: 0..CMD_DEPTH;

  -- packet being accepted
  open: boolean;
  slot: 0..SLOTS;
  dma_done: boolean;
  taken: boolean;
  queued: boolean;
  store_line: array [line_t] of boolean;
  load_tag: array [tag_t] of boolean;
  busy_seen: array [tag_t] of boolean;

  -- no new requests once set
  quiet: boolean;

function busy(g: tag_t): boolean;
begin
  return (exists i: rpos_t do i < rq_count & rq[i].tag = g endexists)
       | (exists i: cpos_t do i < cmd_count & cmd[i].kind = READ_LOAD & cmd[i].replayed
                              & cmd[i].load.tag = g endexists);
end;

function queued_line(l: line_t): boolean;
begin
  return exists i: wpos_t do i < wq_count & wq[i].line = l endexists;
end;

function protected(l: line_t): boolean;
begin
  return (exists i: rpos_t do i < rq_count & rq[i].line = l endexists)
       | (dma_state = DMA_WAITING & dma_line = l);
end;

procedure send_cmd(c: cmd_t);
begin
  if cmd_count = CMD_DEPTH then
    error "bank command channel full";
  endif;
  cmd[cmd_count] := c;
  cmd_count := cmd_count + 1;
end;

procedure send_read(l: line_t; g: tag_t; expect: value_t; replayed: boolean);
var c: cmd_t;
begin
  undefine c;
  c.kind := READ_LOAD;
  c.line := l;
  c.load.line := l;
  c.load.tag := g;
  c.load.expect := expect;
  c.replayed := replayed;
  send_cmd(c);
end;

procedure send_write(l: line_t; x: value_t);
var c: cmd_t;
begin
  undefine c;
  c.kind := WRITE;
  c.line := l;
  c.data := x;
  send_cmd(c);
end;

procedure send_dma_read();
var c: cmd_t;
begin
  undefine c;
  c.kind := READ_DMA;
  c.line := dma_line;
  send_cmd(c);
  dma_state := DMA_GRANTED;
  for i: wpos_t do
    if i < wq_count then
      wq[i].wait_dma := false;
    endif;
  endfor;
end;

procedure queue_write(l: line_t; x: value_t; dma_bit: boolean);
begin
  if wq_count = WQ_ENTRIES then
    error "write queue overflow";
  endif;
  wq[wq_count].line := l;
  wq[wq_count].data := x;
  for i: rpos_t do
    wq[wq_count].waits[i] := i < rq_count & rq[i].line = l;
  endfor;
  wq[wq_count].wait_dma := dma_bit;
  wq_count := wq_count + 1;
end;

procedure close_packet();
begin
  open := false;
  undefine slot;
  undefine dma_done;
  undefine taken;
  undefine queued;
  undefine store_line;
  undefine load_tag;
  undefine busy_seen;
end;

startstate "reset"
begin
  for l: line_t do
    mem[l] := 0;
    arch[l] := 0;
  endfor;
  undefine rq;
  rq_count := 0;
  undefine wq;
  wq_count := 0;
  dma_state := DMA_IDLE;
  undefine dma_line;
  undefine dma_expect;
  undefine cmd;
  cmd_count := 0;
  open := false;
  undefine slot;
  undefine dma_done;
  undefine taken;
  undefine queued;
  undefine store_line;
  undefine load_tag;
  undefine busy_seen;
  quiet := false;
end;

-- issue stage and DMA

rule "stop issuing"
  !open & !quiet
==>
begin
  quiet := true;
end;

rule "packet"
  !open & !quiet
==>
begin
  open := true;
  slot := 0;
  dma_done := false;
  taken := false;
  queued := false;
  for l: line_t do
    store_line[l] := false;
  endfor;
  for g: tag_t do
    load_tag[g] := false;
    busy_seen[g] := busy(g);
  endfor;
end;

rule "slot idle"
  open & slot < SLOTS
==>
begin
  slot := slot + 1;
end;

-- the issue stage sees busy bits a cycle late, so any register may come
ruleset l: line_t; g: tag_t; win: boolean do
  rule "slot load"
    open & slot < SLOTS
    & (win -> (!taken & !queued_line(l) & !store_line[l] & !busy_seen[g] & !load_tag[g]
               & cmd_count < CMD_DEPTH))
    & (!win -> rq_count < REPLAY_ENTRIES)
  ==>
  begin
    if win then
      if exists i: rpos_t do i < rq_count & rq[i].tag = g endexists then
        error "load passes an older load to its register";
      endif;
      taken := true;
      send_read(l, g, arch[l], false);
    else
      rq[rq_count].line := l;
      rq[rq_count].tag := g;
      rq[rq_count].expect := arch[l];
      rq_count := rq_count + 1;
    endif;
    load_tag[g] := true;
    slot := slot + 1;
  end;
end;

ruleset l: line_t; x: value_t; win: boolean do
  rule "slot store"
    open & slot < SLOTS
    & (win -> (!taken & wq_count = 0 & !queued & !protected(l) & cmd_count < CMD_DEPTH))
    & (!win -> wq_count < WQ_ENTRIES)
  ==>
  begin
    arch[l] := x;
    if win then
      taken := true;
      send_write(l, x);
    else
      queue_write(l, x, dma_state = DMA_WAITING & dma_line = l);
      queued := true;
    endif;
    store_line[l] := true;
    slot := slot + 1;
  end;
end;

rule "no DMA write"
  open & slot = SLOTS & !dma_done
==>
begin
  dma_done := true;
end;

ruleset l: line_t; x: value_t; win: boolean do
  rule "DMA write"
    open & slot = SLOTS & !dma_done
    & (win -> (!taken & wq_count = 0 & !queued & !protected(l) & cmd_count < CMD_DEPTH))
    & (!win -> wq_count < WQ_ENTRIES)
  ==>
  begin
    arch[l] := x;
    if win then
      taken := true;
      send_write(l, x);
    else
      queue_write(l, x, dma_state = DMA_WAITING & dma_line = l);
      queued := true;
    endif;
    store_line[l] := true;
    dma_done := true;
  end;
end;

rule "no DMA read"
  open & dma_done
==>
begin
  close_packet();
end;

-- in its first cycle every queued write and every write of the packet is older
ruleset l: line_t; win: boolean do
  rule "DMA read"
    open & dma_done & dma_state = DMA_IDLE
    & (win -> (!taken & !queued_line(l) & !store_line[l] & cmd_count < CMD_DEPTH))
  ==>
  begin
    dma_line := l;
    dma_expect := arch[l];
    if win then
      send_dma_read();
    else
      dma_state := DMA_WAITING;
    endif;
    close_packet();
  end;
end;

-- arbiter

rule "replay head"
  !open & rq_count > 0 & cmd_count < CMD_DEPTH
  & !(exists i: wpos_t do i < wq_count & wq[i].line = rq[0].line & !wq[i].waits[0] endexists)
==>
begin
  send_read(rq[0].line, rq[0].tag, rq[0].expect, true);
  for i: rpos_t do
    if i + 1 < rq_count then
      rq[i] := rq[i + 1];
    endif;
  endfor;
  rq_count := rq_count - 1;
  undefine rq[rq_count];
  for w: wpos_t do
    if w < wq_count then
      for i: rpos_t do
        if i + 1 < REPLAY_ENTRIES then
          wq[w].waits[i] := wq[w].waits[i + 1];
        else
          wq[w].waits[i] := false;
        endif;
      endfor;
    endif;
  endfor;
end;

rule "queue head"
  !open & wq_count > 0 & cmd_count < CMD_DEPTH
  & (forall i: rpos_t do !wq[0].waits[i] endforall) & !wq[0].wait_dma
==>
begin
  send_write(wq[0].line, wq[0].data);
  for i: wpos_t do
    if i + 1 < wq_count then
      wq[i] := wq[i + 1];
    endif;
  endfor;
  wq_count := wq_count - 1;
  undefine wq[wq_count];
end;

rule "waiting DMA read"
  !open & dma_state = DMA_WAITING & cmd_count < CMD_DEPTH
  & !(exists i: wpos_t do i < wq_count & wq[i].line = dma_line & !wq[i].wait_dma endexists)
==>
begin
  send_dma_read();
end;

-- bank, with the return at its read

rule "bank"
  !open & cmd_count > 0
==>
begin
  switch cmd[0].kind
  case WRITE:
    mem[cmd[0].line] := cmd[0].data;
  case READ_LOAD:
    if mem[cmd[0].line] != cmd[0].load.expect then
      error "load returned wrong data";
    endif;
  case READ_DMA:
    if dma_state != DMA_GRANTED then
      error "DMA response with no read granted";
    endif;
    if mem[cmd[0].line] != dma_expect then
      error "DMA read returned wrong data";
    endif;
    dma_state := DMA_IDLE;
    undefine dma_line;
    undefine dma_expect;
  endswitch;
  for i: cpos_t do
    if i + 1 < cmd_count then
      cmd[i] := cmd[i + 1];
    endif;
  endfor;
  cmd_count := cmd_count - 1;
  undefine cmd[cmd_count];
end;

liveness "every accepted request completes"
  !open & rq_count = 0 & wq_count = 0 & dma_state = DMA_IDLE & cmd_count = 0;
