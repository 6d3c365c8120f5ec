module dmem_scoreboard
  import dmem_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic [REPLAY_ENTRIES-1:0]                entry_valid,
  input  logic [REPLAY_ENTRIES-1:0][TAG_BITS-1:0]  entry_tag,
  input  logic                                     head_grant,
  input  logic [TAG_BITS-1:0]                      head_tag,
  input  logic [NUM_SLOTS-1:0]                     lose,
  input  logic [NUM_SLOTS-1:0][TAG_BITS-1:0]       load_tag,
  output logic [NUM_TAGS-1:0]                      busy
);

  // a granted replay holds its tag until the edge after its return launch
  localparam int FlightStages = 6;

  logic [FlightStages-1:0]               flight_valid;
  logic [FlightStages-1:0][TAG_BITS-1:0] flight_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[FlightStages-2:0], head_grant};
    end
  end

  always_ff @(posedge clk) begin
    flight_tag <= {flight_tag[FlightStages-2:0], head_tag};
  end

  // the oldest flight leaves unless another holder has its tag
  logic                last_valid;
  logic [TAG_BITS-1:0] last_tag;
  logic                keep;
  logic [NUM_TAGS-1:0] clear;
  logic [NUM_TAGS-1:0] set;

  assign last_valid = flight_valid[FlightStages-1];
  assign last_tag = flight_tag[FlightStages-1];

  always_comb begin
    keep = 1'b0;
    for (int entry = 0; entry < REPLAY_ENTRIES; entry++) begin
      keep = keep | (entry_valid[entry] & (entry_tag[entry] == last_tag));
    end
    for (int stage = 0; stage < FlightStages - 1; stage++) begin
      keep = keep | (flight_valid[stage] & (flight_tag[stage] == last_tag));
    end
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      keep = keep | (lose[slot] & (load_tag[slot] == last_tag));
    end
  end

  always_comb begin
    clear = {NUM_TAGS{last_valid & ~keep}} & (NUM_TAGS'(1) << last_tag);
    set = '0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      set = set | ({NUM_TAGS{lose[slot]}} & (NUM_TAGS'(1) << load_tag[slot]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~clear) | set;
    end
  end

  // checks
  // The checks begin at the second edge with rst_n high: rst_n comes from a synchronizer
  // stage without a clear, which holds no value before the first edge after power-up.
  for (genvar entry = 0; entry < REPLAY_ENTRIES; entry++) begin : g_check_entry
    assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && entry_valid[entry] |-> busy[entry_tag[entry]])
      else $error("replay entry %0d waits with its tag not busy", entry);
  end

  for (genvar stage = 0; stage < FlightStages; stage++) begin : g_check_flight
    assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && flight_valid[stage] |-> busy[flight_tag[stage]])
      else $error("granted replay in stage %0d with its tag not busy", stage);
  end

endmodule
