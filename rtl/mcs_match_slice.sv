// Output slice of the match unit: the request bits of eight outputs, this slice's part of
// the pairwise request overlap, and the taken bits and owners of its outputs. The overlap
// and requesting terms arrive from the slice further from the centre and leave towards the
// centre with this slice's own terms ORed in. The slices sit side by side along the length,
// so each boundary between them carries one set of overlap terms instead of every request.
module mcs_match_slice (
  input  logic             clk,
  input  logic             capture,
  input  logic             owner_clear,
  input  logic [31:0][7:0] slice_request,
  input  logic [31:0]      input_live,
  input  logic [495:0]     overlap_in,
  input  logic [31:0]      requesting_in,
  input  logic [31:0]      accept,
  input  logic [31:0]      accepted,
  output logic [495:0]     overlap_out,
  output logic [31:0]      requesting_out,
  output logic [7:0]       taken,
  output logic [7:0][5:0]  owner
);

  // request registers
  logic [31:0][7:0] request_q;

  for (genvar i = 0; i < 32; i++) begin : g_input
    always_ff @(posedge clk) begin
      if (capture)
        request_q[i] <= slice_request[i] & {8{input_live[i]}};
    end

    assign requesting_out[i] = requesting_in[i] | (|request_q[i]);
  end

  // overlap of each pair of inputs, j below i, at index i * (i - 1) / 2 + j
  for (genvar i = 1; i < 32; i++) begin : g_row
    for (genvar j = 0; j < i; j++) begin : g_column
      assign overlap_out[i * (i - 1) / 2 + j] = overlap_in[i * (i - 1) / 2 + j] | (|(request_q[i] & request_q[j]));
    end
  end

  // taken outputs
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      taken[o] = 1'b0;
      for (int i = 0; i < 32; i++) begin
        taken[o] = taken[o] | (accept[i] & request_q[i][o]);
      end
    end
  end

  // output owners
  // An accepted input holds every output of its request, so at most one
  // accepted input can claim an output and the owners can be ORed together.
  logic [7:0][5:0] owner_q;

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      owner[o] = owner_q[o];
      for (int i = 0; i < 32; i++) begin
        owner[o] = owner[o] | ({6{accepted[i] & request_q[i][o]}} & {1'b1, 5'(i)});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (owner_clear)
      owner_q <= '0;
    else
      owner_q <= owner;
  end

endmodule
