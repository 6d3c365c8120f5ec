module dmem_replay_queue
  import dmem_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           head_grant,
  input  logic [NUM_SLOTS-1:0]                           lose,
  input  logic [NUM_SLOTS-1:0][10:0]                     load_address,
  input  logic [NUM_SLOTS-1:0][TAG_BITS-1:0]             load_tag,
  output logic [REPLAY_ENTRIES-1:0]                      entry_valid,
  output logic [REPLAY_ENTRIES-1:0][10:0]                entry_address,
  output logic [REPLAY_ENTRIES-1:0][TAG_BITS-1:0]        entry_tag,
  output logic [REPLAY_ENTRIES-1:0]                      level,
  output logic                                           head_valid,
  output logic [2:0]                                     head_index,
  output logic [NUM_BANKS-1:0]                           head_bank,
  output logic [NUM_BANKS-1:0][7:0]                      head_line_copy,
  output logic [TAG_BITS-1:0]                            head_tag,
  output logic [NUM_SLOTS-1:0][REPLAY_ENTRIES-1:0]       insert_entry
);

  // tail positions
  logic [2:0]                                 tail_index;
  logic [NUM_SLOTS-1:0][REPLAY_ENTRIES-1:0]   tail_onehot;

  for (genvar offset = 0; offset < NUM_SLOTS; offset++) begin : g_tail
    logic [2:0] position;

    assign position = tail_index + 3'(offset);
    assign tail_onehot[offset] = REPLAY_ENTRIES'(1) << position;
  end

  // losers go in at the tail in slot order
  assign insert_entry[0] = tail_onehot[0];
  assign insert_entry[1] = lose[0] ? tail_onehot[1] : tail_onehot[0];
  assign insert_entry[2] = (lose[0] & lose[1]) ? tail_onehot[2]
                                               : ((lose[0] | lose[1]) ? tail_onehot[1] : tail_onehot[0]);

  // entries
  logic [REPLAY_ENTRIES-1:0] entry_write;
  logic [REPLAY_ENTRIES-1:0] entry_release;

  for (genvar entry = 0; entry < REPLAY_ENTRIES; entry++) begin : g_entry
    logic [NUM_SLOTS-1:0] select;
    logic [10:0]          next_address;
    logic [TAG_BITS-1:0]  next_tag;

    for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_select
      assign select[slot] = lose[slot] & insert_entry[slot][entry];
    end

    assign entry_write[entry] = |select;
    assign entry_release[entry] = head_grant & (head_index == 3'(entry));

    always_comb begin
      next_address = '0;
      next_tag = '0;
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        next_address = next_address | ({11{select[slot]}} & load_address[slot]);
        next_tag = next_tag | ({TAG_BITS{select[slot]}} & load_tag[slot]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
      end else begin
        entry_valid[entry] <= (entry_valid[entry] & ~entry_release[entry]) | entry_write[entry];
      end
    end

    always_ff @(posedge clk) begin
      if (entry_write[entry]) begin
        entry_address[entry] <= next_address;
        entry_tag[entry] <= next_tag;
      end
    end
  end

  // the entry behind the head, from registers only
  logic [2:0]          second_index;
  logic [10:0]         second_address;
  logic [TAG_BITS-1:0] second_tag;

  assign second_index = head_index + 3'd1;
  assign second_address = entry_address[second_index];
  assign second_tag = entry_tag[second_index];

  // first loser of the packet
  logic [10:0]         fresh_address;
  logic [TAG_BITS-1:0] fresh_tag;

  always_comb begin
    if (lose[0]) begin
      fresh_address = load_address[0];
      fresh_tag = load_tag[0];
    end else if (lose[1]) begin
      fresh_address = load_address[1];
      fresh_tag = load_tag[1];
    end else begin
      fresh_address = load_address[2];
      fresh_tag = load_tag[2];
    end
  end

  // next head
  logic                head_keep;
  logic                head_advance;
  logic                head_load;
  logic [10:0]         next_head_address;
  logic [TAG_BITS-1:0] next_head_tag;

  assign head_keep = head_valid & ~head_grant;
  assign head_advance = head_valid & head_grant & level[1];
  assign head_load = ~head_keep;
  assign next_head_address = head_advance ? second_address : fresh_address;
  assign next_head_tag = head_advance ? second_tag : fresh_tag;

  // occupancy as a thermometer code, level[i] set while more than i entries are valid
  logic [REPLAY_ENTRIES+4:0] level_padded;
  logic [4:0]                level_shift;
  logic [REPLAY_ENTRIES-1:0] level_next;

  assign level_padded = {1'b0, level, 4'b1111};
  assign head_valid = level[0];

  // count of losers decoded straight from the three late bits
  logic [3:0] lost;

  assign lost[0] = ~lose[0] & ~lose[1] & ~lose[2];
  assign lost[1] = (lose[0] & ~lose[1] & ~lose[2]) | (~lose[0] & lose[1] & ~lose[2])
                   | (~lose[0] & ~lose[1] & lose[2]);
  assign lost[2] = (lose[0] & lose[1] & ~lose[2]) | (lose[0] & ~lose[1] & lose[2])
                   | (~lose[0] & lose[1] & lose[2]);
  assign lost[3] = lose[0] & lose[1] & lose[2];

  always_comb begin
    level_shift = '0;
    for (int count = 0; count < 4; count++) begin
      level_shift[count] = level_shift[count] | (lost[count] & head_grant);
      level_shift[count + 1] = level_shift[count + 1] | (lost[count] & ~head_grant);
    end
  end

  always_comb begin
    for (int index = 0; index < REPLAY_ENTRIES; index++) begin
      level_next[index] = 1'b0;
      for (int shift = 0; shift < 5; shift++) begin
        level_next[index] = level_next[index] | (level_shift[shift] & level_padded[index + 5 - shift]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_index <= '0;
      head_index <= '0;
      level <= '0;
      head_bank <= '0;
    end else begin
      tail_index <= ({3{lost[0]}} & tail_index) | ({3{lost[1]}} & (tail_index + 3'd1))
                    | ({3{lost[2]}} & (tail_index + 3'd2)) | ({3{lost[3]}} & (tail_index + 3'd3));
      head_index <= head_index + 3'(head_grant);
      level <= level_next;
      if (head_load) begin
        head_bank <= NUM_BANKS'(1) << next_head_address[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_line_copy <= {NUM_BANKS{next_head_address[10:3]}};
      head_tag <= next_head_tag;
    end
  end

  // The checks begin at the second edge with rst_n high: rst_n comes from a synchronizer
  // stage without a clear, which holds no value before the first edge after power-up.
  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
                   $past(rst_n) |-> $countones(entry_valid) + $countones(lose) <= REPLAY_ENTRIES)
    else $error("replay queue above %0d entries", REPLAY_ENTRIES);

  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |-> (level & (level + 1'b1)) == '0)
    else $error("replay queue level is no thermometer code");

  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |-> (entry_write & entry_valid) == '0)
    else $error("replay insert into a full entry");

  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |-> $countones(entry_valid) == $countones(level))
    else $error("replay queue level differs from its valid entries");

  assert property (@(posedge clk) disable iff (!rst_n)
                   $past(rst_n) && head_valid |-> entry_valid[head_index] && entry_tag[head_index] == head_tag
                                  && head_bank == NUM_BANKS'(1) << entry_address[head_index][2:0]
                                  && head_line_copy == {NUM_BANKS{entry_address[head_index][10:3]}})
    else $error("replay head registers differ from their entry");

endmodule
