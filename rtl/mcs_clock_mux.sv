// Clock select wrapper
module mcs_clock_mux (
  input  logic select,
  input  logic clock0,
  input  logic clock1,
  output logic clock_out
);

  // The select is a mode pin that only changes with both clocks stopped, so a plain mux is enough.
  assign clock_out = select ? clock1 : clock0;

endmodule
