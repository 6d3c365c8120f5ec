module dmem_queue_book
  import dmem_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [NUM_SLOTS:0]                     candidate,
  input  logic [NUM_SLOTS:0]                     taken,
  input  logic [NUM_SLOTS:0][7:0]                append_line,
  input  logic [NUM_SLOTS:0]                     append_partial,
  input  logic [NUM_SLOTS:0][REPLAY_ENTRIES:0]   append_wait,
  input  logic                                   drain,
  input  logic [REPLAY_ENTRIES:0]                wait_live,
  input  logic [NUM_SLOTS-1:0][7:0]              slot_line,
  input  logic [7:0]                             replay_line,
  input  logic [REPLAY_ENTRIES:0]                replay_mask,
  input  logic [7:0]                             read_line,
  output logic [NUM_SLOTS:0]                     append,
  output logic [WQ_ENTRIES-1:0]                  level,
  output logic                                   empty,
  output logic [WQ_INDEX_BITS-1:0]               head_index,
  output logic [7:0]                             head_line,
  output logic                                   head_partial,
  output logic                                   head_ready,
  output logic [NUM_SLOTS-1:0]                   slot_hit,
  output logic                                   replay_older,
  output logic                                   read_older,
  output logic [NUM_SLOTS:0][WQ_INDEX_BITS-1:0]  append_index
);

  // appended sources: slot stores 0 to 2, then the dma write
  localparam int Sources = NUM_SLOTS + 1;

  // one wait bit per replay entry and one for the dma read, the last
  localparam int ReadBit = REPLAY_ENTRIES;
  localparam int WaitBits = REPLAY_ENTRIES + 1;

  logic [WQ_ENTRIES-1:0]                entry_valid;
  logic [WQ_ENTRIES-1:0][7:0]           entry_line;
  logic [WQ_ENTRIES-1:0]                entry_partial;
  logic [WQ_ENTRIES-1:0][WaitBits-1:0]  entry_wait;
  logic [WQ_ENTRIES-1:0]                head_onehot;
  logic [WQ_INDEX_BITS-1:0]             tail_index;

  // tail positions, wrapped at WQ_ENTRIES
  logic [Sources:0][WQ_INDEX_BITS-1:0] tail_plus;
  logic [Sources:0][WQ_ENTRIES-1:0]    tail_plus_onehot;

  for (genvar offset = 0; offset <= Sources; offset++) begin : g_tail
    logic [WQ_INDEX_BITS:0] sum;

    assign sum = {1'b0, tail_index} + (WQ_INDEX_BITS + 1)'(offset);
    assign tail_plus[offset] = (sum >= (WQ_INDEX_BITS + 1)'(WQ_ENTRIES)) ?
                               WQ_INDEX_BITS'(sum - (WQ_INDEX_BITS + 1)'(WQ_ENTRIES)) : WQ_INDEX_BITS'(sum);
    assign tail_plus_onehot[offset] = WQ_ENTRIES'(1) << tail_plus[offset];
  end

  // the candidates come from the capture registers and at most one of them is written at once, so
  // the late grant only picks between two positions worked out in advance
  logic [Sources-1:0][1:0] candidate_before;
  logic [Sources-1:0]      taken_before;
  logic [2:0]      candidate_count;
  logic            taken_any;

  assign candidate_before[0] = 2'd0;
  assign taken_before[0] = 1'b0;

  for (genvar source = 1; source < Sources; source++) begin : g_before
    assign candidate_before[source] = candidate_before[source-1] + 2'(candidate[source-1]);
    assign taken_before[source] = taken_before[source-1] | taken[source-1];
  end

  assign candidate_count = 3'(candidate_before[Sources-1]) + 3'(candidate[Sources-1]);
  assign taken_any = |taken;
  assign append = candidate & ~taken;

  logic [Sources-1:0][WQ_ENTRIES-1:0] append_onehot;

  for (genvar source = 0; source < Sources; source++) begin : g_source
    logic [1:0] lower;

    assign lower = (candidate_before[source] == 2'd0) ? 2'd0 : candidate_before[source] - 2'd1;
    assign append_index[source] = taken_before[source] ? tail_plus[lower] : tail_plus[candidate_before[source]];
    assign append_onehot[source] = taken_before[source] ? tail_plus_onehot[lower]
                                                        : tail_plus_onehot[candidate_before[source]];
  end

  // entries
  logic [WQ_ENTRIES-1:0] entry_write;

  for (genvar entry = 0; entry < WQ_ENTRIES; entry++) begin : g_entry
    logic [Sources-1:0]  select;
    logic [7:0]          next_line;
    logic                next_partial;
    logic [WaitBits-1:0] next_wait;

    for (genvar source = 0; source < Sources; source++) begin : g_select
      assign select[source] = append[source] & append_onehot[source][entry];
    end

    assign entry_write[entry] = |select;

    always_comb begin
      next_line = '0;
      next_partial = 1'b0;
      next_wait = '0;
      for (int source = 0; source < Sources; source++) begin
        next_line = next_line | ({8{select[source]}} & append_line[source]);
        next_partial = next_partial | (select[source] & append_partial[source]);
        next_wait = next_wait | ({WaitBits{select[source]}} & append_wait[source]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
      end else begin
        entry_valid[entry] <= (entry_valid[entry] & ~(drain & head_onehot[entry])) | entry_write[entry];
      end
    end

    // a wait bit counts only while its load is pending, and a bit left by a granted load is cleared
    // at the next edge, which is soon enough because a replay entry or the dma read register is never
    // filled again at the edge at which it empties
    always_ff @(posedge clk) begin
      if (entry_write[entry]) begin
        entry_line[entry] <= next_line;
        entry_partial[entry] <= next_partial;
        entry_wait[entry] <= next_wait;
      end else begin
        entry_wait[entry] <= entry_wait[entry] & wait_live;
      end
    end
  end

  // the fill level is a thermometer code with bit i set while more than i entries are valid, and it
  // moves up by the candidates, or by one less when the bank takes one of them or drains its head
  logic [WQ_ENTRIES+Sources:0] level_padded;
  logic [WQ_ENTRIES-1:0] level_up;
  logic [WQ_ENTRIES-1:0] level_down;
  logic [2:0]            count_down;

  assign level_padded = {1'b0, level, {Sources{1'b1}}};
  assign count_down = (candidate_count == 3'd0) ? 3'd0 : candidate_count - 3'd1;

  always_comb begin
    for (int index = 0; index < WQ_ENTRIES; index++) begin
      level_up[index] = 1'b0;
      level_down[index] = 1'b0;
      for (int added = 0; added <= Sources; added++) begin
        level_up[index] = level_up[index]
                          | ((candidate_count == 3'(added)) & level_padded[index + Sources - added]);
        level_down[index] = level_down[index]
                            | ((candidate_count == 3'(added)) & level_padded[index + Sources + 1 - added]);
      end
    end
  end

  // pointers
  logic [WQ_INDEX_BITS-1:0] head_next;
  logic [WQ_INDEX_BITS-1:0] tail_next;

  always_comb begin
    case (taken_any ? count_down : candidate_count)
      3'd0: tail_next = tail_plus[0];
      3'd1: tail_next = tail_plus[1];
      3'd2: tail_next = tail_plus[2];
      3'd3: tail_next = tail_plus[3];
      default: tail_next = tail_plus[4];
    endcase
  end

  assign head_next = (head_index == WQ_INDEX_BITS'(WQ_ENTRIES - 1)) ? '0 : head_index + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_index <= '0;
      head_onehot <= WQ_ENTRIES'(1);
      tail_index <= '0;
      level <= '0;
    end else begin
      if (drain) begin
        head_index <= head_next;
        head_onehot <= {head_onehot[WQ_ENTRIES-2:0], head_onehot[WQ_ENTRIES-1]};
      end
      tail_index <= tail_next;
      level <= (taken_any | drain) ? level_down : level_up;
    end
  end

  assign empty = ~level[0];

  // head of the queue
  always_comb begin
    head_line = '0;
    head_partial = 1'b0;
    head_ready = 1'b1;
    for (int entry = 0; entry < WQ_ENTRIES; entry++) begin
      head_line = head_line | ({8{head_onehot[entry]}} & entry_line[entry]);
      head_partial = head_partial | (head_onehot[entry] & entry_partial[entry]);
      head_ready = head_ready & ~(head_onehot[entry] & (|(entry_wait[entry] & wait_live)));
    end
  end

  // line compares: slot loads, replay head and dma read against older writes
  always_comb begin
    slot_hit = '0;
    replay_older = 1'b0;
    read_older = 1'b0;
    for (int entry = 0; entry < WQ_ENTRIES; entry++) begin
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        slot_hit[slot] = slot_hit[slot] | (entry_valid[entry] & (entry_line[entry] == slot_line[slot]));
      end
      replay_older = replay_older | (entry_valid[entry] & (entry_line[entry] == replay_line)
                                     & ~(|(entry_wait[entry] & wait_live & replay_mask)));
      read_older = read_older | (entry_valid[entry] & (entry_line[entry] == read_line)
                                 & ~(entry_wait[entry][ReadBit] & wait_live[ReadBit]));
    end
  end

  // The checks begin at the second edge with rst_n high: rst_n comes from a synchronizer
  // stage without a clear, which holds no value before the first edge after power-up.
  // checks
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |-> (level & (level + 1'b1)) == '0)
    else $error("write queue level is no thermometer code");

  assert property (@(posedge clk) disable iff (!rst_n)
                   $past(rst_n) |-> $onehot0(taken) && (taken & ~candidate) == '0 && !(drain && taken_any))
    else $error("write queue given a source that is no candidate, or two grants");

  assert property (@(posedge clk) disable iff (!rst_n)
                   $past(rst_n) |-> $countones(entry_valid) + $countones(append) <= WQ_ENTRIES)
    else $error("write queue above %0d entries", WQ_ENTRIES);

  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |-> (entry_write & entry_valid) == '0)
    else $error("write queue append into a full entry");

  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |-> $countones(entry_valid) == $countones(level))
    else $error("write queue count differs from its valid entries");

  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && drain |-> (|(entry_valid & head_onehot)) && head_ready)
    else $error("write queue drains an empty or waiting head");

endmodule
