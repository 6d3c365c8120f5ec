`timescale 1ns/1ps

module dmem_tb_check (
  input logic              clk,
  input logic              rst_n,
  input logic [2:0]        slot_valid,
  input logic [2:0]        slot_store,
  input logic [2:0][15:0]  slot_addr,
  input logic [2:0][31:0]  slot_be,
  input logic [2:0][255:0] slot_wdata,
  input logic [2:0][5:0]   slot_tag,
  input logic              issue_hold,
  input logic [63:0]       issue_busy,
  input logic [2:0]        ret_valid,
  input logic [2:0][5:0]   ret_tag,
  input logic [2:0][255:0] ret_data,
  input logic [2:0]        ret_ecc,
  input logic              dma_wr_valid,
  input logic [10:0]       dma_wr_addr,
  input logic [255:0]      dma_wr_data,
  input logic              dma_wr_ready,
  input logic              dma_rd_valid,
  input logic [10:0]       dma_rd_addr,
  input logic              dma_rd_ready,
  input logic              dma_rsp_valid,
  input logic [255:0]      dma_rsp_data,
  input logic              dma_rsp_ecc,
  input logic              dma_rsp_ready
);

  // expected answer of a load or DMA read, taken at acceptance
  typedef struct {
    int           id;
    int           capture;
    int           slot;
    logic [5:0]   tag;
    logic [10:0]  line;
    logic [255:0] data;
    logic [255:0] care;
    bit           ecc_known;
    bit           ecc;
    bit           case_valid;
    logic [255:0] case_data;
    bit           case_ecc;
    int           case_id;
    bit           busy_next;
    bit           classified;
    bit           loser;
    int           launch;
    bit           in_window;
  } rsp_expect_t;

  // stored state of one word, as the next read will see it
  typedef enum int {
    WORD_UNKNOWN = 0,
    WORD_CLEAN = 1,
    WORD_SINGLE = 2,
    WORD_DOUBLE = 3
  } word_state_t;

  localparam logic [31:0] ALL_BYTES = 32'hFFFF_FFFF;

  localparam int LATENCY = 6;
  localparam int DRAIN_CYCLES = 40;
  localparam int CASE_RECORDS = 16384;

  // failures, logged here and printed by one process, the first few of each kind
  int    errors = 0;
  string failure_text [$];
  real   failure_time [$];
  int    error_kinds [string];

  function automatic void failure(input string message);
    errors++;
    failure_text.push_back(message);
    failure_time.push_back($realtime);
  endfunction

  always @(posedge clk) begin
    while (failure_text.size() > 0) begin
      string message;
      string kind;
      real at;
      message = failure_text.pop_front();
      at = failure_time.pop_front();
      kind = "";
      for (int i = 0; i < message.len() && i < 32 && !(message[i] inside {["0":"9"]}); i++)
        kind = {kind, string'(message[i])};
      error_kinds[kind] = error_kinds.exists(kind) ? error_kinds[kind] + 1 : 1;
      if (error_kinds[kind] <= 5) $display("ERROR at %0.3f ns: %s", at, message);
      if (error_kinds[kind] == 5) $display("further errors of this kind are counted only");
    end
  end

  function automatic void report_errors();
    foreach (error_kinds[kind]) $display("%m: %0d errors beginning \"%s\"", error_kinds[kind], kind);
  endfunction

  function automatic logic [255:0] byte_mask(input logic [31:0] be);
    logic [255:0] mask;
    for (int i = 0; i < 32; i++) mask[8*i +: 8] = {8{be[i]}};
    return mask;
  endfunction

  // edge index of the last clk edge; a sample at edge m sees the cycle after edge m-1
  int edge_index = 0;

  // memory model
  logic [255:0] mem_data [2048];
  logic [31:0]  mem_known [2048];
  word_state_t  mem_word [2048][4];
  int           mem_written [2048];
  int           drained_edge = 0;
  int           quiet_run = 0;

  initial begin
    for (int line = 0; line < 2048; line++) begin
      mem_data[line] = '0;
      mem_known[line] = '0;
      mem_written[line] = 0;
      for (int w = 0; w < 4; w++) mem_word[line][w] = WORD_UNKNOWN;
    end
  end

  // loads in flight and recently returned
  rsp_expect_t loads [int];
  int          tag_queue [64][$];
  int          await_busy [$];
  int          unclassified [$];
  int          next_id = 0;
  int          outcome_latency [int];

  // DMA reads
  rsp_expect_t dma_queue [$];
  int          last_dma_read = -100;
  bit          rsp_stalled = 1'b0;
  logic [255:0] rsp_stalled_data = '0;
  logic        rsp_stalled_ecc = 1'b0;

  // busy mask of each cycle, by edge index
  logic [63:0] busy_history [16];
  int          busy_history_edge [16];
  bit          busy_history_check [16];

  initial begin
    for (int i = 0; i < 16; i++) begin
      busy_history[i] = '0;
      busy_history_edge[i] = -1;
      busy_history_check[i] = 1'b0;
    end
  end

  // reset tracking
  bit  armed = 1'b0;
  bit  reset_active = 1'b1;
  int  reset_fall_edge = 0;
  real release_time = 0.0;
  bit  release_seen = 1'b0;
  int  release_edge = -1;
  bit  release_exact = 1'b0;
  int  first_slot_accept = -1;
  int  first_wr_accept = -1;
  int  first_rd_accept = -1;

  // counter images
  int lost_count = 0;
  int hold_count = 0;
  bit hold_count_on = 1'b0;
  int ecc_corr_expected = 0;
  int ecc_uncorr_expected = 0;
  bit ecc_exact = 1'b1;

  // totals
  int loads_accepted = 0;
  int stores_accepted = 0;
  int partials_accepted = 0;
  int dma_writes_accepted = 0;
  int dma_reads_accepted = 0;
  int returns_checked = 0;
  int responses_checked = 0;
  int replays_seen = 0;
  int last_response_edge = -1;
  logic hold_before = 1'b1;
  int hold_fall_edge = -1;

  // workload window and figures
  bit  window_on = 1'b0;
  int  window_cycles = 0;
  int  window_slots = 0;
  int  window_dma = 0;
  int  window_hold = 0;
  int  window_latency_min = 1000000;
  int  window_latency_max = -1;
  logic [7:0] window_banks = '0;
  int  busy_latency_max = -1;
  int  replay_latency_min = 1000000;

  // directed case expectations
  bit           case_mode = 1'b0;
  logic [287:0] case_expect [CASE_RECORDS];
  int           case_next = 0;

  // outputs sampled early in the cycle, for the registered-output check
  bit          early_valid = 1'b0;
  logic        early_hold = 1'b0;
  logic        early_wr_ready = 1'b0;
  logic        early_rd_ready = 1'b0;
  logic [63:0] early_busy = '0;

  // occupancy of the replay and write queues, and the hold and readies they give
  dmem_tb_queues u_queues (
    .slot_valid    (slot_valid),
    .slot_store    (slot_store),
    .slot_addr     (slot_addr),
    .slot_be       (slot_be),
    .slot_tag      (slot_tag),
    .issue_hold    (issue_hold),
    .issue_busy    (issue_busy),
    .dma_wr_valid  (dma_wr_valid),
    .dma_wr_addr   (dma_wr_addr),
    .dma_wr_ready  (dma_wr_ready),
    .dma_rd_valid  (dma_rd_valid),
    .dma_rd_addr   (dma_rd_addr),
    .dma_rd_ready  (dma_rd_ready),
    .dma_rsp_valid (dma_rsp_valid),
    .dma_rsp_ready (dma_rsp_ready)
  );

  // model updates
  function automatic void count_read(input logic [10:0] line);
    bit corrected = 1'b0;
    bit uncorrectable = 1'b0;
    for (int w = 0; w < 4; w++) begin
      case (mem_word[line][w])
        WORD_UNKNOWN: ecc_exact = 1'b0;
        WORD_SINGLE: corrected = 1'b1;
        WORD_DOUBLE: uncorrectable = 1'b1;
        default: ;
      endcase
    end
    if (corrected) ecc_corr_expected++;
    if (uncorrectable) ecc_uncorr_expected++;
  endfunction

  function automatic void apply_write(input logic [10:0] line, input logic [31:0] be, input logic [255:0] data);
    logic [255:0] mask = byte_mask(be);
    if (be == ALL_BYTES) begin
      mem_data[line] = data;
      mem_known[line] = ALL_BYTES;
      for (int w = 0; w < 4; w++) mem_word[line][w] = WORD_CLEAN;
    end else begin
      // the read of the read-modify-write is counted like any other read
      count_read(line);
      mem_data[line] = (mem_data[line] & ~mask) | (data & mask);
      mem_known[line] = mem_known[line] | be;
      // a word is written back with fresh check bits unless it was uncorrectable and keeps a byte of its own
      for (int w = 0; w < 4; w++)
        if (mem_word[line][w] == WORD_SINGLE || be[8*w +: 8] == 8'hFF) mem_word[line][w] = WORD_CLEAN;
    end
    mem_written[line] = edge_index;
  endfunction

  function automatic rsp_expect_t snapshot(input logic [10:0] line);
    rsp_expect_t expect_line;
    bit unknown = 1'b0;
    bit double = 1'b0;
    logic [255:0] care = byte_mask(mem_known[line]);
    for (int w = 0; w < 4; w++) begin
      if (mem_word[line][w] == WORD_UNKNOWN) unknown = 1'b1;
      if (mem_word[line][w] == WORD_DOUBLE) begin
        double = 1'b1;
        care[64*w +: 64] = '0;
      end
    end
    expect_line.id = next_id++;
    expect_line.capture = edge_index;
    expect_line.slot = -1;
    expect_line.tag = '0;
    expect_line.line = line;
    expect_line.data = mem_data[line];
    expect_line.care = care;
    expect_line.ecc_known = double || !unknown;
    expect_line.ecc = double;
    expect_line.case_valid = 1'b0;
    expect_line.case_data = '0;
    expect_line.case_ecc = 1'b0;
    expect_line.case_id = -1;
    expect_line.busy_next = 1'b0;
    expect_line.classified = 1'b0;
    expect_line.loser = 1'b0;
    expect_line.launch = -1;
    expect_line.in_window = window_on;
    count_read(line);
    return expect_line;
  endfunction

  // a reset may or may not complete writes that were not yet done
  function automatic void forget_undrained();
    for (int line = 0; line < 2048; line++)
      if (mem_written[line] > drained_edge) forget_line(11'(line));
  endfunction

  function automatic void forget_line(input logic [10:0] line);
    mem_known[line] = '0;
    for (int w = 0; w < 4; w++) mem_word[line][w] = WORD_UNKNOWN;
  endfunction

  function automatic void forget_all();
    for (int line = 0; line < 2048; line++) forget_line(11'(line));
  endfunction

  // error planted by ECC_INJECT in a word that the test has just written
  function automatic void plant(input logic [10:0] line, input int word, input int flips);
    mem_word[line][word] = flips == 1 ? WORD_SINGLE : WORD_DOUBLE;
  endfunction

  // queries of the tests
  function automatic int pending();
    int count = dma_queue.size();
    foreach (loads[id]) if (loads[id].launch < 0) count++;
    return count;
  endfunction

  function automatic int load_latency(input int capture, input int slot);
    int key = capture * 4 + slot;
    return outcome_latency.exists(key) ? outcome_latency[key] : -1;
  endfunction

  function automatic void clear_counts();
    lost_count = 0;
    hold_count = 0;
    u_queues.queued_writes = 0;
    clear_ecc();
  endfunction

  function automatic void clear_ecc();
    ecc_corr_expected = 0;
    ecc_uncorr_expected = 0;
    ecc_exact = 1'b1;
  endfunction

  // a write of BIST_CTRL.START is under way, so the hold may rise for BIST
  function automatic void expect_bist();
    u_queues.bist_armed = 1'b1;
  endfunction

  function automatic void window(input bit on);
    window_on = on;
  endfunction

  function automatic void load_cases(input string path);
    for (int i = 0; i < CASE_RECORDS; i++) case_expect[i] = {4'hF, 284'h0};
    $readmemh(path, case_expect);
    case_next = 0;
    case_mode = 1'b1;
  endfunction

  function automatic rsp_expect_t attach_case(input rsp_expect_t expect_line, input logic [3:0] kind);
    logic [287:0] record = case_expect[case_next];
    rsp_expect_t result = expect_line;
    if (record[287:284] != kind || (kind == 4'h1 && record[277:272] != expect_line.tag)) begin
      failure($sformatf("case expectation %0d is kind %0h tag %0d, but a %s with tag %0d was accepted",
                        case_next, record[287:284], record[277:272], kind == 4'h1 ? "load" : "DMA read",
                        expect_line.tag));
      return result;
    end
    result.case_valid = 1'b1;
    result.case_ecc = record[280];
    result.case_id = int'(record[271:264]);
    result.case_data = record[255:0];
    case_next++;
    return result;
  endfunction

  function automatic bit cases_complete();
    return case_expect[case_next][287:284] == 4'h0;
  endfunction

  function automatic void print_figures();
    $display("FIGURE accesses_per_cycle %0.3f", window_cycles > 0 ? real'(window_slots) / real'(window_cycles) : 0.0);
    $display("FIGURE dma_lines_per_cycle %0.3f", window_cycles > 0 ? real'(window_dma) / real'(window_cycles) : 0.0);
    $display("FIGURE issue_hold_cycles %0d", window_hold);
    $display("FIGURE load_latency_max %0d", window_latency_max);
    $display("FIGURE load_latency_min %0d", window_latency_min);
    $display("FIGURE busy_set_latency %0d", busy_latency_max);
    $display("FIGURE replay_latency_min %0d", replay_latency_min);
  endfunction

  // comparison of one answer with its expectation
  function automatic void compare(input rsp_expect_t expect_line, input string source, input logic [255:0] data,
                                  input logic ecc);
    logic [255:0] wrong = (data ^ expect_line.data) & expect_line.care;
    string what = $sformatf("%s of line 0x%03h (bank %0d, line %0d) captured at edge %0d", source,
                            expect_line.line, expect_line.line[2:0], expect_line.line[10:3], expect_line.capture);
    if (wrong != '0)
      failure($sformatf("%s: data %h, expected %h under care mask %h", what, data, expect_line.data,
                        expect_line.care));
    if (expect_line.ecc_known && ecc !== expect_line.ecc)
      failure($sformatf("%s: ecc flag %b, expected %b", what, ecc, expect_line.ecc));
    if (expect_line.case_valid) begin
      if (data !== expect_line.case_data)
        failure($sformatf("%s, case %0d: data %h, case file expects %h", what, expect_line.case_id, data,
                          expect_line.case_data));
      if (ecc !== expect_line.case_ecc)
        failure($sformatf("%s, case %0d: ecc flag %b, case file expects %b", what, expect_line.case_id, ecc,
                          expect_line.case_ecc));
    end
  endfunction

  function automatic void check_gating(input string when);
    if (issue_hold !== 1'b1 || dma_wr_ready !== 1'b0 || dma_rd_ready !== 1'b0 || ret_valid !== 3'b000 ||
        dma_rsp_valid !== 1'b0)
      failure($sformatf("ports not gated %s: issue_hold %b dma_wr_ready %b dma_rd_ready %b ret_valid %b dma_rsp_valid %b",
                        when, issue_hold, dma_wr_ready, dma_rd_ready, ret_valid, dma_rsp_valid));
  endfunction

  // an access taken while the ports must be gated counts as the first one after the release
  function automatic void note_gated_accepts();
    if (slot_valid != '0 && !issue_hold && first_slot_accept < 0) first_slot_accept = edge_index;
    if (dma_wr_valid && dma_wr_ready && first_wr_accept < 0) first_wr_accept = edge_index;
    if (dma_rd_valid && dma_rd_ready && first_rd_accept < 0) first_rd_accept = edge_index;
  endfunction

  function automatic void check_returns();
    logic [2:0]  winner_ports = '0;
    logic [63:0] tags_seen = '0;
    int          replay_port = -1;
    int          replay_bank = -1;
    int          replays = 0;
    for (int r = 0; r < 3; r++) begin
      int tag;
      int id;
      int latency;
      rsp_expect_t entry;
      if (!ret_valid[r]) continue;
      tag = int'(ret_tag[r]);
      if (tags_seen[tag]) failure($sformatf("two returns with tag %0d in one cycle", tag));
      tags_seen[tag] = 1'b1;
      if (tag_queue[tag].size() == 0) begin
        failure($sformatf("return on port %0d with tag %0d, which has no load pending", r, tag));
        continue;
      end
      id = tag_queue[tag].pop_front();
      entry = loads[id];
      latency = edge_index - 1 - entry.capture;
      if (u_queues.launch_of(entry.capture * 4 + entry.slot) != edge_index - 1)
        failure($sformatf("load of slot %0d with tag %0d captured at edge %0d returned at edge %0d, the arbitration rules give edge %0d",
                          entry.slot, tag, entry.capture, edge_index - 1,
                          u_queues.launch_of(entry.capture * 4 + entry.slot)));
      compare(entry, $sformatf("load in slot %0d tag %0d returned on port %0d", entry.slot, tag, r),
              ret_data[r], ret_ecc[r]);
      returns_checked++;
      entry.launch = edge_index - 1;
      if (latency < LATENCY) begin
        failure($sformatf("load with tag %0d returned %0d edges after capture", tag, latency));
      end else if (latency == LATENCY) begin
        if (r != entry.slot)
          failure($sformatf("load of slot %0d with tag %0d returned at six edges on port %0d", entry.slot, tag, r));
        winner_ports[r] = 1'b1;
        entry.classified = 1'b1;
        entry.loser = 1'b0;
      end else begin
        replays++;
        replay_port = r;
        replay_bank = int'(entry.line[2:0]);
        replays_seen++;
        if (latency < replay_latency_min) replay_latency_min = latency;
      end
      if (entry.in_window && !entry.busy_next) begin
        if (latency < window_latency_min) window_latency_min = latency;
        if (latency > window_latency_max) window_latency_max = latency;
        window_banks[entry.line[2:0]] = 1'b1;
      end
      outcome_latency[entry.capture * 4 + entry.slot] = latency;
      loads[id] = entry;
    end
    if (replays > 1) begin
      failure($sformatf("%0d replayed loads returned in one cycle", replays));
    end else if (replays == 1) begin
      // the replay returns with the winning loads of the packet accepted six edges earlier, on the
      // lowest port whose slot in that packet carries no load or a load to the replay's bank
      int packet = edge_index - 1 - LATENCY;
      int lowest = 0;
      if (packet >= 0 && packet_edge[packet % 16] == packet) begin
        while (lowest < 3 && packet_loads[packet % 16][lowest] && int'(packet_banks[packet % 16][lowest]) != replay_bank)
          lowest++;
      end else begin
        lowest = -1;
      end
      if (replay_port != lowest)
        failure($sformatf("replayed load returned on port %0d; the packet of edge %0d has loads %b, so its port is %0d",
                          replay_port, packet, packet_loads[packet % 16], lowest));
    end
  endfunction

  function automatic void check_responses();
    if (rsp_stalled && (dma_rsp_valid !== 1'b1 || dma_rsp_data !== rsp_stalled_data ||
                        dma_rsp_ecc !== rsp_stalled_ecc))
      failure("DMA response dropped or changed while dma_rsp_ready was low");
    rsp_stalled = 1'b0;
    if (!dma_rsp_valid) return;
    if (dma_queue.size() == 0) begin
      failure("DMA response with no read pending");
    end else if (dma_rsp_ready) begin
      rsp_expect_t entry = dma_queue.pop_front();
      compare(entry, "DMA read", dma_rsp_data, dma_rsp_ecc);
      responses_checked++;
      last_response_edge = edge_index;
    end else begin
      rsp_stalled = 1'b1;
      rsp_stalled_data = dma_rsp_data;
      rsp_stalled_ecc = dma_rsp_ecc;
    end
  endfunction

  function automatic logic [63:0] busy_expected(input int cycle);
    logic [63:0] busy = '0;
    foreach (loads[id]) begin
      if (loads[id].classified && loads[id].loser && loads[id].capture + 1 <= cycle &&
          (loads[id].launch < 0 || loads[id].launch >= cycle))
        busy[loads[id].tag] = 1'b1;
    end
    return busy;
  endfunction

  // loads captured two and seven edges ago
  function automatic void classify();
    while (await_busy.size() > 0) begin
      int id = await_busy[0];
      rsp_expect_t entry;
      if (loads.exists(id) && loads[id].capture > edge_index - 2) break;
      void'(await_busy.pop_front());
      if (!loads.exists(id)) continue;
      entry = loads[id];
      entry.busy_next = issue_busy[entry.tag];
      loads[id] = entry;
    end

    while (unclassified.size() > 0) begin
      int id = unclassified[0];
      rsp_expect_t entry;
      if (loads.exists(id) && loads[id].capture > edge_index - 7) break;
      void'(unclassified.pop_front());
      if (!loads.exists(id) || loads[id].launch >= 0) continue;
      entry = loads[id];
      if (!entry.busy_next)
        failure($sformatf("load captured at edge %0d in slot %0d with tag %0d neither returned six edges later nor set its busy bit",
                          entry.capture, entry.slot, entry.tag));
      entry.classified = 1'b1;
      entry.loser = 1'b1;
      lost_count++;
      if (busy_history_edge[entry.capture % 16] == entry.capture && !busy_history[entry.capture % 16][entry.tag]) begin
        for (int k = entry.capture + 1; k <= entry.capture + 6; k++) begin
          if (busy_history_edge[k % 16] == k && busy_history[k % 16][entry.tag]) begin
            if (k - entry.capture > busy_latency_max) busy_latency_max = k - entry.capture;
            break;
          end
        end
      end
      loads[id] = entry;
    end
  endfunction

  function automatic void check_busy();
    int slot_index = (edge_index - 1) % 16;
    int cycle = edge_index - 7;
    int ids [$];
    busy_history[slot_index] = issue_busy;
    busy_history_edge[slot_index] = edge_index - 1;
    busy_history_check[slot_index] = !reset_active;
    if (cycle >= 0 && busy_history_edge[cycle % 16] == cycle && busy_history_check[cycle % 16]) begin
      logic [63:0] expected = busy_expected(cycle);
      if (busy_history[cycle % 16] !== expected)
        failure($sformatf("issue_busy in the cycle after edge %0d is %h, expected %h", cycle,
                          busy_history[cycle % 16], expected));
    end
    foreach (loads[id]) if (loads[id].launch >= 0 && loads[id].launch < edge_index - 10) ids.push_back(id);
    foreach (ids[i]) loads.delete(ids[i]);
  endfunction

  // loads of the packet accepted at each edge, and their banks, for the replay port rule
  logic [2:0]      packet_loads [16];
  logic [2:0][2:0] packet_banks [16];
  int              packet_edge [16];

  // accesses accepted at this edge, in the order slot 0, 1, 2, DMA write, DMA read
  function automatic int take_accepts();
    int accepted = 0;
    packet_edge[edge_index % 16] = edge_index;
    packet_loads[edge_index % 16] = '0;
    for (int s = 0; s < 3; s++) packet_banks[edge_index % 16][s] = slot_addr[s][7:5];
    if (!issue_hold) begin
      for (int s = 0; s < 3; s++) packet_loads[edge_index % 16][s] = slot_valid[s] && !slot_store[s];
      for (int s = 0; s < 3; s++) begin
        logic [10:0] line = slot_addr[s][15:5];
        if (!slot_valid[s]) continue;
        accepted++;
        if (first_slot_accept < 0) first_slot_accept = edge_index;
        if (slot_store[s]) begin
          stores_accepted++;
          if (slot_be[s] != ALL_BYTES) partials_accepted++;
          apply_write(line, slot_be[s], slot_wdata[s]);
        end else begin
          rsp_expect_t entry = snapshot(line);
          entry.slot = s;
          entry.tag = slot_tag[s];
          if (case_mode) entry = attach_case(entry, 4'h1);
          loads[entry.id] = entry;
          tag_queue[entry.tag].push_back(entry.id);
          await_busy.push_back(entry.id);
          unclassified.push_back(entry.id);
          loads_accepted++;
        end
      end
      if (window_on) window_slots += accepted;
    end

    if (dma_wr_valid && dma_wr_ready) begin
      accepted++;
      dma_writes_accepted++;
      if (first_wr_accept < 0) first_wr_accept = edge_index;
      if (window_on) window_dma++;
      apply_write(dma_wr_addr, ALL_BYTES, dma_wr_data);
    end

    if (dma_rd_valid && dma_rd_ready) begin
      rsp_expect_t entry = snapshot(dma_rd_addr);
      accepted++;
      dma_reads_accepted++;
      if (first_rd_accept < 0) first_rd_accept = edge_index;
      if (window_on) window_dma++;
      if (case_mode) entry = attach_case(entry, 4'h2);
      if (edge_index - last_dma_read < 2)
        failure($sformatf("DMA reads accepted at edges %0d and %0d", last_dma_read, edge_index));
      last_dma_read = edge_index;
      dma_queue.push_back(entry);
      if (dma_queue.size() > 4)
        failure($sformatf("%0d DMA reads accepted and not answered, the response buffer has four entries",
                          dma_queue.size()));
    end
    return accepted;
  endfunction

  // clk edge
  always @(posedge clk) begin
    int accepted;
    edge_index++;

    if (!armed && !rst_n && edge_index >= reset_fall_edge + 2) armed = 1'b1;

    if (release_seen && release_edge < 0) begin
      release_exact = ($realtime - release_time) >= 0.1;
      release_edge = release_exact ? edge_index : edge_index + 1;
    end

    if (armed && (!rst_n || reset_active)) begin
      check_gating($sformatf("at edge %0d during reset", edge_index));
      if (edge_index >= reset_fall_edge + 3 && issue_busy !== '0)
        failure($sformatf("issue_busy %h during reset", issue_busy));
    end

    if (armed && rst_n && release_exact && edge_index == release_edge + 2 &&
        (issue_hold !== 1'b0 || dma_wr_ready !== 1'b1 || dma_rd_ready !== 1'b1))
      failure($sformatf("in the cycle before edge E1+2 after the reset release: issue_hold %b dma_wr_ready %b dma_rd_ready %b",
                        issue_hold, dma_wr_ready, dma_rd_ready));

    if (armed && rst_n && !reset_active && early_valid &&
        (issue_hold !== early_hold || dma_wr_ready !== early_wr_ready || dma_rd_ready !== early_rd_ready ||
         issue_busy !== early_busy))
      failure("issue_hold, issue_busy or a DMA ready changed within a cycle");

    if (armed && !reset_active) begin
      u_queues.step(edge_index);
      while (u_queues.notes.size() > 0) failure(u_queues.notes.pop_front());
      check_returns();
      check_responses();
      check_busy();
      classify();
      accepted = take_accepts();
      if (hold_count_on && issue_hold) hold_count++;
      if (!issue_hold && hold_before) hold_fall_edge = edge_index - 1;
      hold_before = issue_hold;
      if (window_on) begin
        window_cycles++;
        if (issue_hold) window_hold++;
      end
      if (accepted > 0 || pending() > 0) quiet_run = 0;
      else quiet_run++;
      if (quiet_run >= DRAIN_CYCLES) drained_edge = edge_index - DRAIN_CYCLES;
    end else begin
      check_busy();
      if (armed) note_gated_accepts();
    end

    if (rst_n && reset_active && release_edge >= 0 && edge_index >= release_edge + 1) begin
      reset_active = 1'b0;
      hold_count_on = 1'b1;
    end
  end

  always @(posedge clk) begin
    #0.05;
    early_hold = issue_hold;
    early_wr_ready = dma_wr_ready;
    early_rd_ready = dma_rd_ready;
    early_busy = issue_busy;
    early_valid = rst_n && !reset_active;
  end

  // core reset: the model drops everything in flight
  always @(negedge rst_n) begin
    reset_active = 1'b1;
    release_seen = 1'b0;
    release_edge = -1;
    release_exact = 1'b0;
    reset_fall_edge = edge_index;
    forget_undrained();
    u_queues.clear();
    loads.delete();
    for (int t = 0; t < 64; t++) tag_queue[t].delete();
    await_busy.delete();
    unclassified.delete();
    dma_queue.delete();
    rsp_stalled = 1'b0;
    early_valid = 1'b0;
    for (int i = 0; i < 16; i++) busy_history_check[i] = 1'b0;
    clear_counts();
    hold_count_on = 1'b0;
    first_slot_accept = -1;
    first_wr_accept = -1;
    first_rd_accept = -1;
    quiet_run = 0;
    #0.002;
    if (armed) check_gating("right after rst_n fell");
  end

  always @(posedge rst_n) begin
    release_time = $realtime;
    release_seen = 1'b1;
    #0.002;
    if (armed && reset_active) check_gating("right after rst_n rose");
  end

endmodule

module dmem_tb_queues (
  input logic [2:0]        slot_valid,
  input logic [2:0]        slot_store,
  input logic [2:0][15:0]  slot_addr,
  input logic [2:0][31:0]  slot_be,
  input logic [2:0][5:0]   slot_tag,
  input logic              issue_hold,
  input logic [63:0]       issue_busy,
  input logic              dma_wr_valid,
  input logic [10:0]       dma_wr_addr,
  input logic              dma_wr_ready,
  input logic              dma_rd_valid,
  input logic [10:0]       dma_rd_addr,
  input logic              dma_rd_ready,
  input logic              dma_rsp_valid,
  input logic              dma_rsp_ready
);

  localparam int REPLAY_ENTRIES = 8;
  localparam int SLOTS = 3;
  localparam int READ_AGE = 8;
  localparam int RETURN_EDGES = 6;
  localparam int RESPONSE_ENTRIES = 4;

  typedef struct packed {
    logic [31:0] key;
    logic [10:0] line;
    logic [5:0]  tag;
  } replay_t;

  // waits holds one bit per replay queue position, the head in bit 0
  typedef struct packed {
    logic [10:0] line;
    logic        partial;
    logic [15:0] waits;
    logic        wait_read;
  } write_t;

  typedef struct packed {
    logic        valid;
    logic        store;
    logic        partial;
    logic [10:0] line;
    logic [5:0]  tag;
  } access_t;

  int wq_depth = 6;

  initial void'($value$plusargs("wq_depth=%d", wq_depth));

  // state at the last edge
  replay_t     replay [$];
  write_t      book [8][$];
  bit          read_valid = 1'b0;
  logic [10:0] read_line = '0;
  int          read_age = 0;
  bit          read_first = 1'b0;
  int          reads_open = 0;
  bit          rmw_valid [8];
  logic [10:0] rmw_line [8];
  bit          rmw_bank [8];
  int          busy_until [64];

  // accesses accepted at the last edge
  access_t     packet [SLOTS];
  int          packet_edge = -1;
  bit          write_valid = 1'b0;
  logic [10:0] write_line = '0;

  // outputs expected in the cycle after the last edge
  bit          expect_valid = 1'b0;
  logic        expect_hold = 1'b0;
  logic        expect_wr_ready = 1'b0;
  logic        expect_rd_ready = 1'b0;
  logic [63:0] expect_busy = '0;
  string       expect_reason = "";

  // BIST
  bit bist_armed = 1'b0;
  bit bist_running = 1'b0;
  int bist_begin = -1;
  int bist_replays = 0;
  int bist_loads = 0;
  int bist_writes = 0;
  int bist_reads = 0;

  // launch edge of every load, by capture edge * 4 + slot
  int launch [int];
  int queued_writes = 0;
  int compared = 0;
  int compared_high = 0;
  int compared_full = 0;

  string notes [$];

  function automatic void note(input string message);
    notes.push_back(message);
  endfunction

  function automatic void clear();
    replay.delete();
    for (int b = 0; b < 8; b++) begin
      book[b].delete();
      rmw_valid[b] = 1'b0;
      rmw_line[b] = '0;
      rmw_bank[b] = 1'b0;
    end
    for (int t = 0; t < 64; t++) busy_until[t] = -1;
    for (int s = 0; s < SLOTS; s++) packet[s] = '0;
    packet_edge = -1;
    write_valid = 1'b0;
    read_valid = 1'b0;
    read_first = 1'b0;
    read_age = 0;
    reads_open = 0;
    expect_valid = 1'b0;
    bist_armed = 1'b0;
    bist_running = 1'b0;
    launch.delete();
    queued_writes = 0;
  endfunction

  initial clear();

  function automatic int launch_of(input int key);
    return launch.exists(key) ? launch[key] : -1;
  endfunction

  function automatic bit idle();
    bit empty = replay.size() == 0 && !read_valid;
    for (int b = 0; b < 8; b++) if (book[b].size() > 0) empty = 1'b0;
    return empty;
  endfunction

  function automatic logic [63:0] busy_at(input int edge_number);
    logic [63:0] busy = '0;
    foreach (replay[i]) busy[replay[i].tag] = 1'b1;
    for (int t = 0; t < 64; t++) if (busy_until[t] >= edge_number) busy[t] = 1'b1;
    return busy;
  endfunction

  // arbitration helpers
  function automatic bit rmw_blocks(input logic [10:0] line);
    return rmw_valid[line[2:0]] && rmw_line[line[2:0]] == line;
  endfunction

  function automatic bit read_protects(input logic [10:0] line);
    return read_valid && !read_first && read_line == line;
  endfunction

  function automatic bit protects(input logic [10:0] line);
    foreach (replay[i]) if (replay[i].line == line) return 1'b1;
    return read_protects(line);
  endfunction

  function automatic bit older_write(input logic [10:0] line, input bit head, input int limit);
    int b = int'(line[2:0]);
    for (int i = 0; i < limit && i < book[b].size(); i++)
      if (book[b][i].line == line && (head ? !book[b][i].waits[0] : !book[b][i].wait_read)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit may_drain(input int b, input int old_entries);
    return old_entries > 0 && book[b][0].waits == '0 && !book[b][0].wait_read && !rmw_blocks(book[b][0].line);
  endfunction

  function automatic void append_write(input logic [10:0] line, input bit partial, input bit wait_read);
    write_t entry;
    int b = int'(line[2:0]);
    entry.line = line;
    entry.partial = partial;
    entry.waits = '0;
    foreach (replay[i]) if (replay[i].line == line) entry.waits[i] = 1'b1;
    entry.wait_read = wait_read;
    if (book[b].size() >= wq_depth + 3)
      note($sformatf("queue model: bank %0d queue holds %0d entries, more than WQ_DEPTH + 3", b, book[b].size()));
    book[b].push_back(entry);
    queued_writes++;
  endfunction

  // one cycle of the arbiters: the packet accepted at the edge that starts it, and the state at that edge
  function automatic void arbitrate(input int cycle);
    bit          taken [8];
    bit          queued_bank [8];
    int          old_entries [8];
    int          count_at_edge [8];
    bit          rmw_next [8];
    logic [10:0] rmw_next_line [8];
    logic [10:0] stored [$];
    logic [63:0] busy = busy_at(cycle);
    logic [63:0] tags_seen = '0;
    bit          port_free = 1'b0;

    for (int b = 0; b < 8; b++) begin
      taken[b] = rmw_bank[b];
      queued_bank[b] = 1'b0;
      old_entries[b] = book[b].size();
      count_at_edge[b] = book[b].size();
      rmw_next[b] = 1'b0;
      rmw_next_line[b] = '0;
    end

    // aged DMA read, then the replay head; neither rule applies while its line is the last cycle's partial store
    if (read_valid && read_age >= READ_AGE && !taken[read_line[2:0]] && !rmw_blocks(read_line)) begin
      int bank = int'(read_line[2:0]);
      if (older_write(read_line, 1'b0, book[bank].size())) begin
        if (may_drain(bank, old_entries[bank])) drain(bank, taken, old_entries, rmw_next, rmw_next_line);
      end else begin
        grant_read(taken);
      end
    end

    if (replay.size() > 0) begin
      int bank = int'(replay[0].line[2:0]);
      for (int s = 0; s < SLOTS; s++)
        if (!packet[s].valid || packet[s].store || int'(packet[s].line[2:0]) == bank) port_free = 1'b1;
      if (port_free && !taken[bank] && !rmw_blocks(replay[0].line)) begin
        if (older_write(replay[0].line, 1'b1, book[bank].size())) begin
          if (may_drain(bank, old_entries[bank])) drain(bank, taken, old_entries, rmw_next, rmw_next_line);
        end else begin
          grant_head(cycle, taken);
        end
      end
    end

    // slots in order
    for (int s = 0; s < SLOTS; s++) begin
      logic [10:0] line = packet[s].line;
      int bank = int'(line[2:0]);
      bit line_stored = 1'b0;
      if (!packet[s].valid) continue;
      foreach (stored[i]) if (stored[i] == line) line_stored = 1'b1;
      if (!packet[s].store) begin
        int key = packet_edge * 4 + s;
        logic [5:0] tag = packet[s].tag;
        if (!taken[bank] && !rmw_blocks(line) && !line_stored && !busy[tag] && !tags_seen[tag] &&
            !older_entry(line, old_entries[bank])) begin
          taken[bank] = 1'b1;
          launch[key] = cycle + RETURN_EDGES;
        end else begin
          replay_t entry;
          entry.key = 32'(key);
          entry.line = line;
          entry.tag = tag;
          if (replay.size() >= REPLAY_ENTRIES)
            note($sformatf("queue model: a load lost at edge %0d with %0d loads already waiting for replay", cycle,
                           replay.size()));
          replay.push_back(entry);
        end
        tags_seen[tag] = 1'b1;
      end else begin
        if (!taken[bank] && count_at_edge[bank] == 0 && !queued_bank[bank] && !rmw_blocks(line) && !protects(line)) begin
          taken[bank] = 1'b1;
          if (packet[s].partial) begin
            rmw_next[bank] = 1'b1;
            rmw_next_line[bank] = line;
          end
        end else begin
          append_write(line, packet[s].partial, read_protects(line));
          queued_bank[bank] = 1'b1;
        end
        stored.push_back(line);
      end
    end

    // queue heads
    for (int b = 0; b < 8; b++)
      if (!taken[b] && may_drain(b, old_entries[b])) drain(b, taken, old_entries, rmw_next, rmw_next_line);

    // DMA write, then the DMA read
    if (write_valid) begin
      int bank = int'(write_line[2:0]);
      if (!taken[bank] && count_at_edge[bank] == 0 && !queued_bank[bank] && !rmw_blocks(write_line) &&
          !protects(write_line))
        taken[bank] = 1'b1;
      else
        append_write(write_line, 1'b0, read_protects(write_line));
    end

    // A queued write that waits for the read is younger and does not hold it back. A slot store earlier in this
    // cycle was queued with the read's wait bit although the read may now be granted, and the bit clears with it.
    if (read_valid && !taken[read_line[2:0]] && !rmw_blocks(read_line)) begin
      int bank = int'(read_line[2:0]);
      bit newer = 1'b0;
      if (read_first) begin
        foreach (stored[i]) if (stored[i] == read_line) newer = 1'b1;
        if (write_valid && write_line == read_line) newer = 1'b1;
      end
      if (!newer && !older_write(read_line, 1'b0, read_first ? old_entries[bank] : book[bank].size()))
        grant_read(taken);
    end

    // registered at the end of the cycle
    if (read_valid) begin
      read_first = 1'b0;
      if (read_age < READ_AGE) read_age++;
    end
    for (int b = 0; b < 8; b++) begin
      rmw_bank[b] = rmw_valid[b];
      rmw_valid[b] = rmw_next[b];
      rmw_line[b] = rmw_next_line[b];
    end
  endfunction

  function automatic bit older_entry(input logic [10:0] line, input int limit);
    int b = int'(line[2:0]);
    for (int i = 0; i < limit && i < book[b].size(); i++) if (book[b][i].line == line) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void drain(input int b, inout bit taken [8], inout int old_entries [8], inout bit rmw_next [8],
                                inout logic [10:0] rmw_next_line [8]);
    write_t entry = book[b].pop_front();
    taken[b] = 1'b1;
    old_entries[b]--;
    if (entry.partial) begin
      rmw_next[b] = 1'b1;
      rmw_next_line[b] = entry.line;
    end
  endfunction

  function automatic void grant_head(input int cycle, inout bit taken [8]);
    replay_t head = replay.pop_front();
    taken[head.line[2:0]] = 1'b1;
    launch[int'(head.key)] = cycle + RETURN_EDGES;
    if (busy_until[head.tag] < cycle + RETURN_EDGES) busy_until[head.tag] = cycle + RETURN_EDGES;
    for (int b = 0; b < 8; b++)
      for (int i = 0; i < book[b].size(); i++) book[b][i].waits = book[b][i].waits >> 1;
  endfunction

  function automatic void grant_read(inout bit taken [8]);
    taken[read_line[2:0]] = 1'b1;
    read_valid = 1'b0;
    for (int b = 0; b < 8; b++)
      for (int i = 0; i < book[b].size(); i++) book[b][i].wait_read = 1'b0;
  endfunction

  // the outputs that the state at this edge and the accesses accepted at it give
  function automatic void expect_outputs(input int edge_number);
    int loads = 0;
    int writes [8];
    expect_reason = "";
    for (int b = 0; b < 8; b++) writes[b] = book[b].size();
    for (int s = 0; s < SLOTS; s++) begin
      if (packet[s].valid && !packet[s].store) loads++;
      if (packet[s].valid && packet[s].store) writes[packet[s].line[2:0]]++;
    end
    if (write_valid) writes[write_line[2:0]]++;
    expect_hold = replay.size() + loads + SLOTS > REPLAY_ENTRIES;
    expect_wr_ready = 1'b1;
    if (expect_hold) expect_reason = $sformatf(" (%0d loads waiting for replay, %0d accepted)", replay.size(), loads);
    for (int b = 0; b < 8; b++) begin
      if (writes[b] > wq_depth) begin
        expect_hold = 1'b1;
        expect_reason = {expect_reason, $sformatf(" (bank %0d: %0d writes)", b, writes[b])};
      end
      if (writes[b] >= wq_depth) expect_wr_ready = 1'b0;
    end
    expect_rd_ready = !read_valid && reads_open < RESPONSE_ENTRIES;
    expect_busy = busy_at(edge_number);
    expect_valid = 1'b1;
  endfunction

  // called at every clk edge out of reset, before the edge's own updates
  function automatic void step(input int edge_index);
    logic want_hold = expect_hold;
    logic want_wr_ready = expect_wr_ready;
    logic want_rd_ready = expect_rd_ready;

    // the cycle after the last edge
    if (expect_valid) begin
      if (bist_armed && !bist_running && issue_hold && !dma_wr_ready && !dma_rd_ready &&
          (!want_hold || want_wr_ready || want_rd_ready)) begin
        bist_running = 1'b1;
        bist_begin = edge_index - 1;
        bist_replays = replay.size();
        bist_loads = 0;
        foreach (launch[key]) if (launch[key] > bist_begin) bist_loads++;
        bist_writes = 0;
        for (int b = 0; b < 8; b++) bist_writes += book[b].size();
        bist_reads = reads_open;
      end
      if (bist_running && !issue_hold) begin
        bist_running = 1'b0;
        bist_armed = 1'b0;
        if (!idle())
          note($sformatf("queue model: BIST ended at edge %0d with loads, writes or a DMA read still waiting",
                         edge_index - 1));
      end
      if (bist_running) begin
        want_hold = 1'b1;
        want_wr_ready = 1'b0;
        want_rd_ready = 1'b0;
      end
      compared++;
      if (want_hold) compared_high++;
      if (!want_wr_ready) compared_full++;
      if (issue_hold !== want_hold)
        note($sformatf("issue_hold %b in the cycle after edge %0d, the queue rules give %b%s", issue_hold,
                       edge_index - 1, want_hold, bist_running ? " (BIST)" : expect_reason));
      if (dma_wr_ready !== want_wr_ready)
        note($sformatf("dma_wr_ready %b in the cycle after edge %0d, the queue rules give %b%s", dma_wr_ready,
                       edge_index - 1, want_wr_ready, bist_running ? " (BIST)" : expect_reason));
      if (dma_rd_ready !== want_rd_ready)
        note($sformatf("dma_rd_ready %b in the cycle after edge %0d, expected %b (DMA read register %s, %0d reads open)",
                       dma_rd_ready, edge_index - 1, want_rd_ready, read_valid ? "full" : "empty", reads_open));
      if (issue_busy !== expect_busy)
        note($sformatf("issue_busy %h in the cycle after edge %0d, the queue model gives %h", issue_busy,
                       edge_index - 1, expect_busy));
    end

    arbitrate(edge_index - 1);

    // accesses accepted at this edge
    for (int s = 0; s < SLOTS; s++) begin
      packet[s] = '0;
      if (!issue_hold && slot_valid[s]) begin
        packet[s].valid = 1'b1;
        packet[s].store = slot_store[s];
        packet[s].partial = slot_be[s] != 32'hFFFF_FFFF;
        packet[s].line = slot_addr[s][15:5];
        packet[s].tag = slot_tag[s];
      end
    end
    packet_edge = edge_index;
    write_valid = dma_wr_valid && dma_wr_ready;
    write_line = dma_wr_addr;
    if (dma_rsp_valid && dma_rsp_ready) reads_open--;
    if (dma_rd_valid && dma_rd_ready) begin
      if (read_valid) note($sformatf("DMA read accepted at edge %0d while the DMA read register is full", edge_index));
      read_valid = 1'b1;
      read_line = dma_rd_addr;
      read_age = 0;
      read_first = 1'b1;
      reads_open++;
    end

    expect_outputs(edge_index);
  endfunction

endmodule
