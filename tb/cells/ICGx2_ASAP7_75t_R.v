// Behavioural model of the kit's integrated clock gate at drive 2 (the flow's clones), for simulation only
module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // always_latch is evaluated at time zero, so the latch opens with the first low phase
  // instead of staying unknown until an input changes
  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
