module dmem_bist
  import dmem_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic                      arb_idle,

  // bank commands through the arbiter's edge-1 registers
  output logic                      bist_hold,
  output logic                      bist_drive,
  output logic                      bist_en,
  output logic                      bist_clear,
  output logic                      bist_cmd_valid,
  output logic                      bist_cmd_write,
  output logic [7:0]                bist_cmd_line,
  output logic                      bist_cmd_pattern,

  // results
  input  logic [NUM_BANKS-1:0]      bank_fail,
  input  logic [NUM_BANKS-1:0][7:0] bank_fail_line,
  input  logic [NUM_BANKS-1:0][2:0] bank_fail_macro,
  output logic                      running,
  output logic                      done,
  output logic [NUM_BANKS-1:0]      result_fail,
  output logic [NUM_BANKS-1:0][7:0] result_line,
  output logic [NUM_BANKS-1:0][2:0] result_macro
);

  // the select is static for the banks and untimed in both modes, so no
  // command comes within SETTLE_CYCLES of a change
  localparam int SETTLE_CYCLES = 4;
  // edge-1 command register, bank pipeline to the compare at edge 4, sticky flag
  localparam int FLUSH_CYCLES = 8;
  localparam int LAST_ELEMENT = 5;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    SETUP,
    MARCH,
    FLUSH,
    RELEASE
  } state_t;

  state_t     state;
  logic [3:0] wait_count;
  logic [2:0] element;
  logic [7:0] line;
  logic       second;
  logic       descending;
  logic       single;
  logic       element_end;
  logic       wait_end;

  // march c-: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign single = (element == 3'd0) | (element == 3'd5);
  assign element_end = (line == (descending ? 8'd0 : 8'd255)) & (single | second);
  assign wait_end = wait_count == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      line <= '0;
      second <= 1'b0;
      bist_en <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            done <= 1'b0;
          end
        end

        DRAIN: begin
          if (arb_idle) begin
            state <= SETUP;
            bist_en <= 1'b1;
            wait_count <= 4'(SETTLE_CYCLES - 1);
          end
        end

        SETUP: begin
          wait_count <= wait_count - 4'd1;
          if (wait_end) begin
            state <= MARCH;
            element <= '0;
            line <= '0;
            second <= 1'b0;
          end
        end

        MARCH: begin
          second <= ~single & ~second;
          if (element_end) begin
            if (element == 3'(LAST_ELEMENT)) begin
              state <= FLUSH;
              wait_count <= 4'(FLUSH_CYCLES - 1);
            end else begin
              element <= element + 3'd1;
              line <= ((element == 3'd2) | (element == 3'd3)) ? 8'd255 : 8'd0;
              second <= 1'b0;
            end
          end else if (single | second) begin
            line <= descending ? line - 8'd1 : line + 8'd1;
          end
        end

        FLUSH: begin
          wait_count <= wait_count - 4'd1;
          if (wait_end) begin
            state <= RELEASE;
            bist_en <= 1'b0;
            wait_count <= 4'(SETTLE_CYCLES - 1);
          end
        end

        RELEASE: begin
          wait_count <= wait_count - 4'd1;
          if (wait_end) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign running = state != IDLE;
  assign bist_hold = running;
  assign bist_drive = running & (state != DRAIN);
  assign bist_clear = state == SETUP;

  // commands
  // element 0 writes, element 5 reads, the others read then write the line
  logic expected;

  assign expected = (element == 3'd2) | (element == 3'd4);
  assign bist_cmd_valid = state == MARCH;
  assign bist_cmd_line = line;
  assign bist_cmd_write = (element == 3'd0) | (~single & second);
  assign bist_cmd_pattern = (element == 3'd0) ? 1'b0 : expected ^ bist_cmd_write;

  // results are shown from the end of a run to the next start
  assign result_fail = bank_fail & {NUM_BANKS{done}};

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      result_line[bank] = result_fail[bank] ? bank_fail_line[bank] : 8'd0;
      result_macro[bank] = result_fail[bank] ? bank_fail_macro[bank] : 3'd0;
    end
  end

  // The checks begin at the second edge with rst_n high: rst_n comes from a synchronizer
  // stage without a clear, which holds no value before the first edge after power-up.
  // the select never changes next to a command
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && bist_cmd_valid |-> bist_en && $past(bist_en, SETTLE_CYCLES));
  for (genvar distance = 1; distance <= SETTLE_CYCLES; distance++) begin : g_settle
    assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $fell(bist_en) |-> !$past(bist_cmd_valid, distance));
  end

endmodule
