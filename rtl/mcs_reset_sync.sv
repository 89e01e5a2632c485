// Reset synchronizer: asserted at once, released after two edges of clk
module mcs_reset_sync #(
  // With test_mode high the output follows the pin (1) or stays low (0).
  parameter bit TEST_FOLLOWS_PIN = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stages <= 2'b11;
    else
      stages <= {stages[0], 1'b0};
  end

  // Scan test takes the reset straight from the pin, so the tester controls it and these flops stay off the chains.
  if (TEST_FOLLOWS_PIN) begin : g_pin
    assign rst = test_mode ? ~rst_n : stages[1];
  end else begin : g_quiet
    assign rst = ~test_mode & stages[1];
  end

endmodule
