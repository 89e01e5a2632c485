// Crossbar configuration and release stream registers, with readback insertion on lane 0
module mcs_output (
  input  logic                  clk,
  input  logic                  func_rst,
  input  logic [191:0]          slot_owner,
  input  logic [7:0][3:0]       bus_valid,
  input  logic [7:0][3:0][15:0] bus_ptr,
  input  logic [7:0][3:0][31:0] bus_fanout,
  input  logic [7:0][3:0][7:0]  bus_seq,
  input  logic                  rb_valid,
  input  logic [4:0]            rb_input,
  input  logic [1:0]            rb_select,
  input  logic [31:0]           rb_data,
  input  logic [7:0]            rb_tag,
  input  logic                  rb_pop,
  output logic                  xbar_valid,
  output logic [191:0]          xbar_sel,
  output logic [3:0]            rel_valid,
  output logic                  rel_type,
  output logic [19:0]           rel_input,
  output logic [63:0]           rel_ptr,
  output logic [127:0]          rel_fanout,
  output logic [31:0]           rel_seq
);

  logic       rst_q;
  logic [2:0] phase;

  always_ff @(posedge clk) begin
    rst_q <= func_rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      phase <= '0;
    else
      phase <= phase + 3'd1;
  end

  // crossbar configuration
  always_ff @(posedge clk) begin
    if (rst_q) begin
      xbar_valid <= 1'b0;
      xbar_sel <= '0;
    end else if (phase == 3'd7) begin
      xbar_valid <= 1'b1;
      xbar_sel <= slot_owner;
    end else begin
      xbar_valid <= 1'b0;
    end
  end

  // merge the bank buses
  logic [3:0]       lane_valid;
  logic [3:0][15:0] lane_ptr;
  logic [3:0][31:0] lane_fanout;
  logic [3:0][7:0]  lane_seq;

  always_comb begin
    lane_valid = '0;
    lane_ptr = '0;
    lane_fanout = '0;
    lane_seq = '0;
    for (int b = 0; b < 8; b++) begin
      lane_valid = lane_valid | bus_valid[b];
      lane_ptr = lane_ptr | bus_ptr[b];
      lane_fanout = lane_fanout | bus_fanout[b];
      lane_seq = lane_seq | bus_seq[b];
    end
  end

  // release stream
  // A bank may leave a stale payload beside a clear valid bit, so every
  // lane is gated with its own valid before it reaches the port.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      rel_valid <= '0;
      rel_type <= 1'b0;
      rel_input <= '0;
      rel_ptr <= '0;
      rel_fanout <= '0;
      rel_seq <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        rel_valid[lane] <= lane_valid[lane];
        rel_input[5 * lane +: 5] <= {5{lane_valid[lane]}} & {phase, 2'(lane)};
        rel_ptr[16 * lane +: 16] <= {16{lane_valid[lane]}} & lane_ptr[lane];
        rel_fanout[32 * lane +: 32] <= {32{lane_valid[lane]}} & lane_fanout[lane];
        rel_seq[8 * lane +: 8] <= {8{lane_valid[lane]}} & lane_seq[lane];
      end
      rel_type <= rb_pop;

      if (rb_pop) begin
        rel_valid[0] <= 1'b1;
        rel_input[4:0] <= rb_input;
        rel_ptr[15:0] <= {14'd0, rb_select};
        rel_fanout[31:0] <= rb_data;
        rel_seq[7:0] <= rb_tag;
      end
    end
  end

endmodule
