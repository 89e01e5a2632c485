// Two-flop synchronizer
module mcs_sync #(
  parameter bit RESET_VALUE = 1'b0,
  parameter bit ASYNC_RESET = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_stage;

  // Core-side copies go without a reset, because no scan flop of the kit has an
  // asynchronous one; the stages settle two cycles after their input does.
  if (ASYNC_RESET) begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_stage <= RESET_VALUE;
        q <= RESET_VALUE;
      end else begin
        first_stage <= d;
        q <= first_stage;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      first_stage <= d;
      q <= first_stage;
    end
  end

endmodule
