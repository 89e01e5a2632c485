// Core reset synchronizer
module mcs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stages;

  // asserted at once, released after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stages <= 2'b11;
    else
      stages <= {stages[0], 1'b0};
  end

  // Scan test takes the reset straight from the pin, so the tester controls it and these flops stay off the chains.
  assign rst = test_mode ? ~rst_n : stages[1];

endmodule
