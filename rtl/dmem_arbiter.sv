module dmem_arbiter
  import dmem_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic [NUM_SLOTS-1:0]                    slot_valid,
  input  logic [NUM_SLOTS-1:0]                    slot_store,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [NUM_SLOTS-1:0][15:0]              slot_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [NUM_SLOTS-1:0][BE_BITS-1:0]       slot_be,
  input  logic [NUM_SLOTS-1:0][LINE_BITS-1:0]     slot_wdata,
  input  logic [NUM_SLOTS-1:0][TAG_BITS-1:0]      slot_tag,
  input  logic                                    dma_wr_valid,
  input  logic [10:0]                             dma_wr_addr,
  input  logic [LINE_BITS-1:0]                    dma_wr_data,
  input  logic                                    dma_rd_valid,
  input  logic [10:0]                             dma_rd_addr,
  input  logic                                    rsp_pop,
  input  logic                                    bist_hold,
  input  logic                                    bist_drive,
  input  logic                                    bist_cmd_valid,
  input  logic                                    bist_cmd_write,
  input  logic [7:0]                              bist_cmd_line,
  input  logic                                    bist_cmd_pattern,
  input  logic                                    inject_armed,
  output logic                                    issue_hold_raw,
  output logic [NUM_TAGS-1:0]                     issue_busy,
  output logic                                    dma_wr_ready_raw,
  output logic                                    dma_rd_ready_raw,
  output logic                                    arb_idle,
  output logic                                    inject_used,
  output logic [NUM_BANKS-1:0]                    bank_cmd_valid,
  output logic [NUM_BANKS-1:0]                    bank_cmd_write,
  output logic [NUM_BANKS-1:0]                    bank_cmd_partial,
  output logic [NUM_BANKS-1:0]                    bank_cmd_inject,
  output logic [NUM_BANKS-1:0][7:0]               bank_cmd_line,
  output logic [NUM_BANKS-1:0][2:0]               bank_cmd_src,
  output logic [NUM_BANKS-1:0][WQ_INDEX_BITS-1:0] bank_cmd_qidx,
  output logic                                    bank_cmd_pattern,
  output logic [NUM_BANKS-1:0][3:0]               bank_enq_valid,
  output logic [NUM_BANKS-1:0][15:0]              bank_enq_index,
  output logic [BANK_ROWS-1:0][NUM_SLOTS-1:0][LINE_BITS-1:0] st_data,
  output logic [BANK_ROWS-1:0][NUM_SLOTS-1:0][BE_BITS-1:0]   st_be,
  output logic [BANK_ROWS-1:0][LINE_BITS-1:0]     dma_data,
  output logic [NUM_BANKS-1:0]                    bank_ret_valid,
  output logic [NUM_BANKS-1:0][1:0]               bank_ret_dest,
  output logic [NUM_BANKS-1:0][TAG_BITS-1:0]      bank_ret_tag,
  output logic [1:0]                              ev_lost_loads,
  output logic [2:0]                              ev_queued
);

  // queue sources: slot stores 0 to 2, then the dma write
  localparam int Sources = NUM_SLOTS + 1;
  localparam int WriteSource = NUM_SLOTS;
  localparam int WaitBits = REPLAY_ENTRIES + 1;
  localparam int AgeBits = $clog2(DMA_READ_AGE + 1);

  // capture at edge 0

  logic [NUM_SLOTS-1:0]       slot_take;
  logic [NUM_SLOTS-1:0][10:0] slot_address;
  logic                       write_take;
  logic                       read_take;

  assign slot_take = slot_valid & {NUM_SLOTS{~issue_hold_raw}};
  assign write_take = dma_wr_valid & dma_wr_ready_raw;
  assign read_take = dma_rd_valid & dma_rd_ready_raw;

  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_slot_address
    assign slot_address[slot] = slot_addr[slot][15:5];
  end

  // compares inside the packet, pairs 0-1, 0-2 and 1-2
  logic [2:0]           pair_line;
  logic [2:0]           pair_bank;
  logic [2:0]           pair_tag;
  logic [NUM_SLOTS-1:0] write_line;
  logic [NUM_SLOTS-1:0] write_bank;
  logic [NUM_SLOTS-1:0] slot_load;
  logic [NUM_SLOTS-1:0] slot_write;

  assign pair_line = {slot_address[1] == slot_address[2], slot_address[0] == slot_address[2],
                      slot_address[0] == slot_address[1]};
  assign pair_bank = {slot_address[1][2:0] == slot_address[2][2:0], slot_address[0][2:0] == slot_address[2][2:0],
                      slot_address[0][2:0] == slot_address[1][2:0]};
  assign pair_tag = {slot_tag[1] == slot_tag[2], slot_tag[0] == slot_tag[2], slot_tag[0] == slot_tag[1]};
  assign slot_load = slot_take & ~slot_store;
  assign slot_write = slot_take & slot_store;

  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_write_compare
    assign write_line[slot] = slot_address[slot] == dma_wr_addr;
    assign write_bank[slot] = slot_address[slot][2:0] == dma_wr_addr[2:0];
  end

  // order rules that the packet alone decides
  logic [NUM_SLOTS-1:1] slot_block;
  logic                 write_block;
  logic                 read_first_block;

  assign slot_block[1] = slot_store[1] ? ((slot_load[0] & pair_line[0]) | (slot_write[0] & pair_bank[0]))
                                       : ((slot_write[0] & pair_line[0]) | (slot_load[0] & pair_tag[0]));
  assign slot_block[2] = slot_store[2] ? ((slot_load[0] & pair_line[1]) | (slot_write[0] & pair_bank[1])
                                          | (slot_load[1] & pair_line[2]) | (slot_write[1] & pair_bank[2]))
                                       : ((slot_write[0] & pair_line[1]) | (slot_load[0] & pair_tag[1])
                                          | (slot_write[1] & pair_line[2]) | (slot_load[1] & pair_tag[2]));
  assign write_block = |((slot_load & write_line) | (slot_write & write_bank));

  always_comb begin
    read_first_block = write_take & (dma_wr_addr == dma_rd_addr);
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      read_first_block = read_first_block | (slot_write[slot] & (slot_address[slot] == dma_rd_addr));
    end
  end

  // writes and loads that the issue hold and the dma write ready count
  logic [NUM_BANKS-1:0][2:0] bank_add;
  logic [1:0]                load_count;
  logic [NUM_BANKS-1:0][4:0] bank_add_onehot;
  logic [3:0]                load_count_onehot;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_add[bank] = 3'(write_take & (dma_wr_addr[2:0] == 3'(bank)));
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        bank_add[bank] = bank_add[bank] + 3'(slot_write[slot] & (slot_address[slot][2:0] == 3'(bank)));
      end
    end
    load_count = 2'(slot_load[0]) + 2'(slot_load[1]) + 2'(slot_load[2]);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_add_onehot[bank] = 5'(1) << bank_add[bank];
    end
    load_count_onehot = 4'(1) << load_count;
  end

  // captured packet
  logic [NUM_SLOTS-1:0]                cap_valid;
  logic [NUM_SLOTS-1:0]                cap_store;
  logic [NUM_SLOTS-1:0]                cap_full;
  logic [NUM_SLOTS-1:0][10:0]          cap_address;
  logic [NUM_SLOTS-1:0][NUM_BANKS-1:0] cap_bank;
  logic [NUM_SLOTS-1:0][TAG_BITS-1:0]  cap_tag;
  logic [NUM_SLOTS-1:0][7:0]           cap_tag_high;
  logic [NUM_SLOTS-1:0][7:0]           cap_tag_low;
  logic [NUM_SLOTS-1:1]                cap_block;
  logic [2:0]                          cap_pair_line;
  logic [NUM_SLOTS-1:0]                cap_write_line;
  logic [NUM_SLOTS-1:0][LINE_BITS-1:0] cap_data;
  logic [NUM_SLOTS-1:0][BE_BITS-1:0]   cap_be;
  logic [NUM_BANKS-1:0][4:0]           cap_bank_add;
  logic [3:0]                          cap_load_count;

  // captured dma write
  logic                                write_valid;
  logic [10:0]                         write_address;
  logic [NUM_BANKS-1:0]                write_bank_onehot;
  logic                                write_blocked;
  logic [LINE_BITS-1:0]                write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= '0;
      cap_bank_add <= {NUM_BANKS{5'd1}};
      cap_load_count <= 4'd1;
      write_valid <= 1'b0;
    end else begin
      cap_valid <= slot_take;
      cap_bank_add <= bank_add_onehot;
      cap_load_count <= load_count_onehot;
      write_valid <= write_take;
    end
  end

  always_ff @(posedge clk) begin
    cap_store <= slot_store;
    cap_address <= slot_address;
    cap_tag <= slot_tag;
    cap_block <= slot_block;
    cap_pair_line <= pair_line;
    cap_write_line <= write_line;
    write_address <= dma_wr_addr;
    write_bank_onehot <= NUM_BANKS'(1) << dma_wr_addr[2:0];
    write_blocked <= write_block;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      cap_full[slot] <= &slot_be[slot];
      cap_bank[slot] <= NUM_BANKS'(1) << slot_address[slot][2:0];
      cap_tag_high[slot] <= 8'(1) << slot_tag[slot][5:3];
      cap_tag_low[slot] <= 8'(1) << slot_tag[slot][2:0];
    end
  end

  // store data, clocked only for stores
  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_cap_data
    logic                 data_clk;
    logic [LINE_BITS-1:0] data;
    logic [BE_BITS-1:0]   be;

    dmem_clock_gate u_gate (
      .clk     (clk),
      .enable  (slot_write[slot]),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= slot_wdata[slot];
      be <= slot_be[slot];
    end

    assign cap_data[slot] = data;
    assign cap_be[slot] = be;
  end

  logic write_clk;

  dmem_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_take),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= dma_wr_data;
  end

  // dma read register
  logic                 read_valid;
  logic [10:0]          read_address;
  logic [NUM_BANKS-1:0] read_bank_onehot;
  logic                 read_first;
  logic                 read_first_blocked;
  logic [AgeBits-1:0]   read_age;
  logic                 read_aged;
  logic [2:0]           read_reserved;
  logic                 read_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_age <= '0;
      read_aged <= 1'b0;
      read_reserved <= '0;
    end else begin
      if (read_take) begin
        read_valid <= 1'b1;
        read_first <= 1'b1;
        read_age <= '0;
        read_aged <= 1'b0;
      end else begin
        if (read_grant) begin
          read_valid <= 1'b0;
        end
        read_first <= 1'b0;
        if (read_valid && !read_aged) begin
          read_age <= read_age + 1'b1;
          read_aged <= (read_age + 1'b1) >= AgeBits'(DMA_READ_AGE);
        end
      end
      read_reserved <= read_reserved + 3'(read_take) - 3'(rsp_pop);
    end
  end

  logic [NUM_BANKS-1:0][7:0] read_line_copy;

  always_ff @(posedge clk) begin
    if (read_take) begin
      read_address <= dma_rd_addr;
      read_line_copy <= {NUM_BANKS{dma_rd_addr[10:3]}};
      read_bank_onehot <= NUM_BANKS'(1) << dma_rd_addr[2:0];
      read_first_blocked <= read_first_block;
    end
  end

  // arbitration between edges 0 and 1

  // replay queue
  logic                                           head_grant;
  logic [NUM_SLOTS-1:0]                           lose;
  logic [REPLAY_ENTRIES-1:0]                      replay_valid;
  logic [REPLAY_ENTRIES-1:0][10:0]                replay_address;
  logic [REPLAY_ENTRIES-1:0][TAG_BITS-1:0]        replay_tag;
  logic [REPLAY_ENTRIES-1:0]                      replay_level;
  logic                                           head_valid;
  logic [2:0]                                     head_index;
  logic [NUM_BANKS-1:0]                           head_bank;
  logic [NUM_BANKS-1:0][7:0]                      head_line_copy;
  logic [TAG_BITS-1:0]                            head_tag;
  logic [NUM_SLOTS-1:0][REPLAY_ENTRIES-1:0]       insert_entry;

  dmem_replay_queue u_replay (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_grant     (head_grant),
    .lose           (lose),
    .load_address   (cap_address),
    .load_tag       (cap_tag),
    .entry_valid    (replay_valid),
    .entry_address  (replay_address),
    .entry_tag      (replay_tag),
    .level          (replay_level),
    .head_valid     (head_valid),
    .head_index     (head_index),
    .head_bank      (head_bank),
    .head_line_copy (head_line_copy),
    .head_tag       (head_tag),
    .insert_entry   (insert_entry)
  );

  dmem_scoreboard u_scoreboard (
    .clk         (clk),
    .rst_n       (rst_n),
    .entry_valid (replay_valid),
    .entry_tag   (replay_tag),
    .head_grant  (head_grant),
    .head_tag    (head_tag),
    .lose        (lose),
    .load_tag    (cap_tag),
    .busy        (issue_busy)
  );

  // the replay head returns on the lowest port whose slot has no load, or a load that the head displaces
  logic [NUM_SLOTS-1:0] port_free;
  logic                 port_any;
  logic [1:0]           free_port;

  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_port
    assign port_free[slot] = ~(cap_valid[slot] & ~cap_store[slot]) | (|(cap_bank[slot] & head_bank));
  end

  assign port_any = |port_free;
  assign free_port = port_free[0] ? 2'd0 : (port_free[1] ? 2'd1 : 2'd2);

  // compares per queue source
  logic [Sources-1:0][10:0]                 source_address;
  logic [Sources-1:0][REPLAY_ENTRIES-1:0]   source_replay_hit;
  logic [Sources-1:0]                       source_read_hit;
  logic [NUM_SLOTS-1:0]                     busy_tag;

  for (genvar source = 0; source < Sources; source++) begin : g_source
    if (source < NUM_SLOTS) begin : g_slot
      logic [7:0] busy_row;

      assign source_address[source] = cap_address[source];

      // the tag is kept as two one-hot halves, so the lookup needs no wide select
      for (genvar row = 0; row < 8; row++) begin : g_row
        assign busy_row[row] = |(issue_busy[8*row +: 8] & cap_tag_low[source]);
      end
      assign busy_tag[source] = |(busy_row & cap_tag_high[source]);
    end else begin : g_write
      assign source_address[source] = write_address;
    end

    for (genvar entry = 0; entry < REPLAY_ENTRIES; entry++) begin : g_replay_hit
      assign source_replay_hit[source][entry] = replay_valid[entry]
                                                & (replay_address[entry] == source_address[source]);
    end

    assign source_read_hit[source] = read_valid & ~read_first & (read_address == source_address[source]);
  end

  // line of the previous cycle's partial store, and bank of one two cycles back
  logic [NUM_BANKS-1:0]      rmw_valid;
  logic [NUM_BANKS-1:0][7:0] rmw_line;
  logic [NUM_BANKS-1:0]      rmw_block;

  // grants
  logic [NUM_BANKS-1:0]                 grant_replay;
  logic [NUM_BANKS-1:0]                 grant_read;
  logic [NUM_BANKS-1:0][NUM_SLOTS-1:0]  grant_slot;
  logic [NUM_BANKS-1:0]                 grant_queue;
  logic [NUM_BANKS-1:0]                 grant_write;
  logic [NUM_SLOTS-1:0]                 slot_won;
  logic [NUM_SLOTS-1:0]                 queued;
  logic                                 write_queued;

  always_comb begin
    slot_won = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      slot_won = slot_won | grant_slot[bank];
    end
  end

  assign head_grant = |grant_replay;
  assign read_grant = |grant_read;
  assign lose = cap_valid & ~cap_store & ~slot_won;
  assign queued = cap_valid & cap_store & ~slot_won;
  assign write_queued = write_valid & ~|grant_write;

  // wait masks of appended writes, one bit per older load to the line
  logic [Sources-1:0][WaitBits-1:0] append_wait;
  logic [WaitBits-1:0]              head_mask;
  logic [WaitBits-1:0]              wait_live;
  logic [Sources-1:0]               append_partial;

  always_comb begin
    for (int source = 0; source < Sources; source++) begin
      append_wait[source] = {source_read_hit[source], source_replay_hit[source]};
    end
    append_wait[1][REPLAY_ENTRIES-1:0] = append_wait[1][REPLAY_ENTRIES-1:0]
                                         | ({REPLAY_ENTRIES{lose[0] & cap_pair_line[0]}} & insert_entry[0]);
    append_wait[2][REPLAY_ENTRIES-1:0] = append_wait[2][REPLAY_ENTRIES-1:0]
                                         | ({REPLAY_ENTRIES{lose[0] & cap_pair_line[1]}} & insert_entry[0])
                                         | ({REPLAY_ENTRIES{lose[1] & cap_pair_line[2]}} & insert_entry[1]);
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      append_wait[WriteSource][REPLAY_ENTRIES-1:0] = append_wait[WriteSource][REPLAY_ENTRIES-1:0]
                                                     | ({REPLAY_ENTRIES{lose[slot] & cap_write_line[slot]}}
                                                        & insert_entry[slot]);
    end
  end

  assign head_mask = WaitBits'(1) << head_index;
  assign wait_live = {read_valid, replay_valid};

  assign append_partial = {1'b0, ~cap_full};

  // write queue book and arbiter of each bank
  logic [NUM_BANKS-1:0][WQ_ENTRIES-1:0]             book_level;
  logic [NUM_BANKS-1:0]                             book_empty;
  logic [NUM_BANKS-1:0][WQ_INDEX_BITS-1:0]          book_head_index;
  logic [NUM_BANKS-1:0][7:0]                        book_head_line;
  logic [NUM_BANKS-1:0]                             book_head_partial;
  logic [NUM_BANKS-1:0][Sources-1:0]                book_append;
  logic [NUM_BANKS-1:0][Sources-1:0][WQ_INDEX_BITS-1:0] book_append_index;

  logic [NUM_BANKS-1:0]                 next_valid;
  logic [NUM_BANKS-1:0]                 next_write;
  logic [NUM_BANKS-1:0]                 next_partial;
  logic [NUM_BANKS-1:0][7:0]            next_line;
  logic [NUM_BANKS-1:0][2:0]            next_src;
  logic [NUM_BANKS-1:0][WQ_INDEX_BITS-1:0] next_qidx;
  logic [NUM_BANKS-1:0]                 next_return;
  logic [NUM_BANKS-1:0][1:0]            next_dest;
  logic [NUM_BANKS-1:0][TAG_BITS-1:0]   next_tag;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [NUM_SLOTS-1:0][7:0] slot_line_copy;
    logic [7:0]                write_line_copy;
    logic [Sources-1:0]        candidate;
    logic [Sources-1:0]        taken;
    logic                      head_ready;
    logic [NUM_SLOTS-1:0]      slot_hit;
    logic                      replay_older;
    logic                      read_older;
    logic                      replay_rmw;
    logic                      read_rmw;
    logic                      queue_rmw;
    logic                      write_rmw;
    logic [NUM_SLOTS-1:0]      slot_rmw;
    logic [NUM_SLOTS-1:0]      slot_request;
    logic [NUM_SLOTS-1:0]      slot_may;
    logic                      queue_may;
    logic                      write_may;
    logic [NUM_SLOTS-1:0]      slot_read;
    logic [NUM_SLOTS-1:0]      slot_store_grant;

    // each bank compares its own copies of the captured lines, to keep the fan-out of the capture
    // registers off the arbitration loop
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        slot_line_copy[slot] <= slot_address[slot][10:3];
      end
      write_line_copy <= dma_wr_addr[10:3];
    end

    // book
    for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_candidate
      assign candidate[slot] = cap_valid[slot] & cap_store[slot] & cap_bank[slot][bank];
    end
    assign candidate[WriteSource] = write_valid & write_bank_onehot[bank];
    assign taken = {grant_write[bank], grant_slot[bank] & cap_store};

    dmem_queue_book u_book (
      .clk            (clk),
      .rst_n          (rst_n),
      .candidate      (candidate),
      .taken          (taken),
      .append_line    ({write_line_copy, slot_line_copy}),
      .append_partial (append_partial),
      .append_wait    (append_wait),
      .drain          (grant_queue[bank]),
      .wait_live      (wait_live),
      .slot_line      (slot_line_copy),
      .replay_line    (head_line_copy[bank]),
      .replay_mask    (head_mask),
      .read_line      (read_line_copy[bank]),
      .append         (book_append[bank]),
      .level          (book_level[bank]),
      .empty          (book_empty[bank]),
      .head_index     (book_head_index[bank]),
      .head_line      (book_head_line[bank]),
      .head_partial   (book_head_partial[bank]),
      .head_ready     (head_ready),
      .slot_hit       (slot_hit),
      .replay_older   (replay_older),
      .read_older     (read_older),
      .append_index   (book_append_index[bank])
    );

    // lines blocked by a read-modify-write of the previous cycle
    assign replay_rmw = rmw_valid[bank] & (rmw_line[bank] == head_line_copy[bank]);
    assign read_rmw = rmw_valid[bank] & (rmw_line[bank] == read_line_copy[bank]);
    assign queue_rmw = rmw_valid[bank] & (rmw_line[bank] == book_head_line[bank]);
    assign write_rmw = rmw_valid[bank] & (rmw_line[bank] == write_line_copy);

    for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_slot
      logic order_block;

      if (slot == 0) begin : g_first
        assign order_block = 1'b0;
      end else begin : g_later
        assign order_block = cap_block[slot];
      end

      assign slot_rmw[slot] = rmw_valid[bank] & (rmw_line[bank] == slot_line_copy[slot]);
      assign slot_request[slot] = cap_valid[slot] & cap_bank[slot][bank];
      assign slot_may[slot] = cap_store[slot] ?
                              (book_empty[bank] & ~order_block & ~slot_rmw[slot] & ~(|source_replay_hit[slot])
                               & ~source_read_hit[slot]) :
                              (~order_block & ~slot_rmw[slot] & ~slot_hit[slot] & ~busy_tag[slot]);
    end

    assign queue_may = ~book_empty[bank] & head_ready & ~queue_rmw;
    assign write_may = book_empty[bank] & ~write_blocked & ~write_rmw & ~(|source_replay_hit[WriteSource])
                       & ~source_read_hit[WriteSource];

    dmem_arbiter_bank u_arbiter (
      .block            (rmw_block[bank] | bist_drive),
      .replay_request   (head_valid & head_bank[bank] & port_any),
      .replay_clear     (~replay_older & ~replay_rmw),
      .replay_older     (replay_older & ~replay_rmw),
      .read_request     (read_valid & read_bank_onehot[bank]),
      .read_aged        (read_aged),
      .read_clear       (~read_older & ~read_rmw),
      .read_older       (read_older & ~read_rmw),
      .read_first_block (read_first & read_first_blocked),
      .slot_request     (slot_request),
      .slot_may         (slot_may),
      .queue_may        (queue_may),
      .write_request    (write_valid & write_bank_onehot[bank]),
      .write_may        (write_may),
      .grant_replay     (grant_replay[bank]),
      .grant_read       (grant_read[bank]),
      .grant_slot       (grant_slot[bank]),
      .grant_queue      (grant_queue[bank]),
      .grant_write      (grant_write[bank])
    );

    // command of the winner
    assign slot_read = grant_slot[bank] & ~cap_store;
    assign slot_store_grant = grant_slot[bank] & cap_store;

    assign next_valid[bank] = grant_replay[bank] | grant_read[bank] | (|grant_slot[bank]) | grant_queue[bank]
                              | grant_write[bank];
    assign next_write[bank] = (|slot_store_grant) | grant_queue[bank] | grant_write[bank];
    assign next_partial[bank] = (|(slot_store_grant & ~cap_full)) | (grant_queue[bank] & book_head_partial[bank]);
    assign next_return[bank] = grant_replay[bank] | grant_read[bank] | (|slot_read);
    assign next_qidx[bank] = {WQ_INDEX_BITS{grant_queue[bank]}} & book_head_index[bank];
    assign next_src[bank] = ({3{grant_slot[bank][1]}} & SRC_SLOT1) | ({3{grant_slot[bank][2]}} & SRC_SLOT2)
                            | ({3{grant_write[bank] | grant_read[bank]}} & SRC_DMA)
                            | ({3{grant_queue[bank]}} & SRC_QUEUE);
    assign next_dest[bank] = ({2{grant_replay[bank]}} & free_port) | ({2{grant_read[bank]}} & DEST_DMA)
                             | ({2{slot_read[1]}} & 2'd1) | ({2{slot_read[2]}} & 2'd2);

    always_comb begin
      next_line[bank] = ({8{grant_replay[bank]}} & head_line_copy[bank])
                        | ({8{grant_read[bank]}} & read_line_copy[bank])
                        | ({8{grant_queue[bank]}} & book_head_line[bank])
                        | ({8{grant_write[bank]}} & write_line_copy);
      next_tag[bank] = {TAG_BITS{grant_replay[bank]}} & head_tag;
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        next_line[bank] = next_line[bank] | ({8{grant_slot[bank][slot]}} & slot_line_copy[slot]);
        next_tag[bank] = next_tag[bank] | ({TAG_BITS{slot_read[slot]}} & cap_tag[slot]);
      end
    end

    // The checks begin at the second edge with rst_n high: rst_n comes from a synchronizer
    // stage without a clear, which holds no value before the first edge after power-up.
    // checks
    assert property (@(posedge clk) disable iff (!rst_n)
                     $past(rst_n) |-> $onehot0({grant_replay[bank], grant_read[bank], grant_slot[bank], grant_queue[bank],
                               grant_write[bank]}))
      else $error("bank %0d granted to more than one request", bank);

    assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && grant_replay[bank] |-> ~slot_read[free_port])
      else $error("bank %0d replay return port %0d taken by a fresh load", bank, free_port);
  end

  // error injection goes with the lowest bank that writes
  logic                 inject_enable;
  logic [NUM_BANKS-1:0] next_inject;

  assign inject_enable = inject_armed & ~inject_used;

  logic [NUM_BANKS-1:0] write_below;

  assign write_below[0] = 1'b0;

  for (genvar bank = 1; bank < NUM_BANKS; bank++) begin : g_inject
    assign write_below[bank] = write_below[bank-1] | next_write[bank-1];
  end

  assign next_inject = {NUM_BANKS{inject_enable}} & next_write & ~write_below;

  // registers of edge 1

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_cmd_valid <= '0;
      bank_cmd_write <= '0;
      bank_cmd_partial <= '0;
      bank_cmd_inject <= '0;
      bank_cmd_line <= '0;
      bank_cmd_src <= '0;
      bank_cmd_qidx <= '0;
      bank_ret_valid <= '0;
    end else if (bist_drive) begin
      bank_cmd_valid <= {NUM_BANKS{bist_cmd_valid}};
      bank_cmd_write <= {NUM_BANKS{bist_cmd_write}};
      bank_cmd_partial <= '0;
      bank_cmd_inject <= '0;
      bank_cmd_line <= {NUM_BANKS{bist_cmd_line}};
      bank_cmd_src <= '0;
      bank_cmd_qidx <= '0;
      bank_ret_valid <= '0;
    end else begin
      bank_cmd_valid <= next_valid;
      bank_cmd_write <= next_write;
      bank_cmd_partial <= next_partial;
      bank_cmd_inject <= next_inject;
      bank_cmd_line <= next_line;
      bank_cmd_src <= next_src;
      bank_cmd_qidx <= next_qidx;
      bank_ret_valid <= next_return;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_cmd_pattern <= 1'b0;
      bank_ret_dest <= '0;
      bank_ret_tag <= '0;
      bank_enq_valid <= '0;
      bank_enq_index <= '0;
      inject_used <= 1'b0;
      ev_lost_loads <= '0;
      ev_queued <= '0;
    end else begin
      bank_cmd_pattern <= bist_cmd_pattern;
      bank_ret_dest <= next_dest;
      bank_ret_tag <= next_tag;
      bank_enq_valid <= book_append;
      bank_enq_index <= book_append_index;
      inject_used <= inject_enable & (|next_write);
      ev_lost_loads <= 2'(lose[0]) + 2'(lose[1]) + 2'(lose[2]);
      ev_queued <= 3'(queued[0]) + 3'(queued[1]) + 3'(queued[2]) + 3'(write_queued);
    end
  end

  // every captured store is either written or queued, so its data always move on.
  // Each bank row has its own copy, so that its bus starts at its own register
  // and runs along that row instead of between the rows.
  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_st_data
    logic                                data_clk;
    logic [BANK_ROWS-1:0][LINE_BITS-1:0] data;
    logic [BANK_ROWS-1:0][BE_BITS-1:0]   be;

    dmem_clock_gate u_gate (
      .clk     (clk),
      .enable  (cap_valid[slot] & cap_store[slot]),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= {BANK_ROWS{cap_data[slot]}};
      be <= {BANK_ROWS{cap_be[slot]}};
    end

    for (genvar row = 0; row < BANK_ROWS; row++) begin : g_row
      assign st_data[row][slot] = data[row];
      assign st_be[row][slot] = be[row];
    end
  end

  logic dma_data_clk;

  dmem_clock_gate u_dma_data_gate (
    .clk     (clk),
    .enable  (write_valid),
    .scan_en (scan_en),
    .gclk    (dma_data_clk)
  );

  // one copy for each bank row, as the store data
  always_ff @(posedge dma_data_clk) begin
    dma_data <= {BANK_ROWS{write_data}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_valid <= '0;
      rmw_block <= '0;
    end else begin
      rmw_valid <= next_partial;
      rmw_block <= rmw_valid;
    end
  end

  always_ff @(posedge clk) begin
    rmw_line <= next_line;
  end

  // hold, readies and idle, from registers only

  // fill levels are thermometer codes and the captured counts one-hot, so each test is an and-or
  logic                 replay_full;
  logic [NUM_BANKS-1:0] book_full;
  logic [NUM_BANKS-1:0] book_room;

  always_comb begin
    replay_full = 1'b0;
    for (int loads = 0; loads < 4; loads++) begin
      replay_full = replay_full | (cap_load_count[loads] & replay_level[REPLAY_ENTRIES - 3 - loads]);
    end
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_room
    logic [4:0] full_term;
    logic [4:0] room_term;

    for (genvar added = 0; added < 5; added++) begin : g_added
      if (WQ_DEPTH - added >= 0) begin : g_full_level
        assign full_term[added] = cap_bank_add[bank][added] & book_level[bank][WQ_DEPTH - added];
      end else begin : g_full_always
        assign full_term[added] = cap_bank_add[bank][added];
      end
      if (WQ_DEPTH - added - 1 >= 0) begin : g_room_level
        assign room_term[added] = cap_bank_add[bank][added] & ~book_level[bank][WQ_DEPTH - added - 1];
      end else begin : g_room_never
        assign room_term[added] = 1'b0;
      end
    end

    assign book_full[bank] = |full_term;
    assign book_room[bank] = |room_term;
  end

  assign issue_hold_raw = replay_full | (|book_full) | bist_hold;
  assign dma_wr_ready_raw = (&book_room) & ~bist_hold;
  assign dma_rd_ready_raw = ~read_valid & (read_reserved < 3'(RSP_ENTRIES)) & ~bist_hold;

  // arbiter accesses in flight at edges 1 to 5
  logic [4:0] sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
    end else begin
      sent <= {sent[3:0], |next_valid};
    end
  end

  assign arb_idle = ~head_valid & (&book_empty) & ~read_valid & ~(|cap_valid) & ~write_valid & ~(|sent);

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && rsp_pop |-> read_reserved != 3'd0)
    else $error("dma response taken with no entry reserved");

  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |-> read_reserved <= 3'(RSP_ENTRIES))
    else $error("dma response entries over-reserved");

  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && bist_drive |-> arb_idle)
    else $error("bist drives the banks while the arbiter is busy");

  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && head_grant |-> port_any)
    else $error("replay granted with no free return port");

endmodule
