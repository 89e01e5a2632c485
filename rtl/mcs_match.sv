// Match unit: three request, grant and accept iterations per slot, two cycles each.
// The banks' requests are captured in the first cycle of an iteration. In the second,
// every output grants the requester with the highest class, an input that holds all the
// grants of its request accepts, and its outputs leave the free mask. The grants are not
// formed one output at a time: a registered precedence matrix and the pairwise overlap of
// the requests give the accepts directly, so the second cycle stays shallow. The request
// registers and the overlap live in four output slices, two on each side of this logic.
module mcs_match (
  input  logic              clk,
  input  logic              func_rst,
  input  logic [7:0][127:0] bank_request,
  input  logic [31:0]       enable_mask,
  input  logic [63:0]       priority_level,
  input  logic [31:0]       readback_mask,
  output logic [31:0]       free_mask,
  output logic [31:0]       accepted,
  output logic [31:0]       matched,
  output logic [191:0]      slot_owner
);

  logic       rst_q;
  logic [2:0] phase;
  logic       capture;
  logic       resolve;

  always_ff @(posedge clk) begin
    rst_q <= func_rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      phase <= '0;
    else
      phase <= phase + 3'd1;
  end

  // phases 1, 3, 5 and 2, 4, 6
  assign capture = phase[0] & (phase != 3'd7);
  assign resolve = ~phase[0] & (phase != 3'd0);

  // class registers
  logic [31:0]       input_live;
  logic [3:0][4:0]   level_pointer;
  logic [31:0][2:0]  class_q;
  logic [31:0]       at_or_after;

  // Matched and readback-masked inputs are cleared on capture rather than in
  // the grant cycle. Both masks are stable from capture to use.
  assign input_live = ~(matched | readback_mask);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      at_or_after[i] = 5'(i) >= level_pointer[priority_level[2 * i +: 2]];
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_input
    // The class bits load every cycle. The pointers move at the end of phase 2,
    // so iterations 2 and 3 already see the new pointers.
    always_ff @(posedge clk) begin
      class_q[i][2:1] <= priority_level[2 * i +: 2];
      class_q[i][0] <= at_or_after[i];
    end
  end

  // precedence
  // ahead_q[i][j] is set when input j goes before input i at every output: a higher
  // class, or the same class and a lower number. It is loaded every cycle, so the pointer
  // move at the end of phase 2 reaches iterations 2 and 3 in time. Only j < i is stored;
  // for j > i the relation is the complement of ahead_q[j][i].
  logic [31:0][2:0]  class_next;
  logic [31:0][31:0] ahead_q;
  logic [31:0][31:0] ahead;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      class_next[i] = {priority_level[2 * i +: 2], at_or_after[i]};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < i; j++) begin
        ahead_q[i][j] <= class_next[j] >= class_next[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 32; j++) begin
        if (j < i)
          ahead[i][j] = ahead_q[i][j];
        else if (j > i)
          ahead[i][j] = ~ahead_q[j][i];
        else
          ahead[i][j] = 1'b0;
      end
    end
  end

  // output slices
  // Slices 0 and 1 lie west of this logic and pass their overlap terms east, slices 2
  // and 3 lie east and pass them west. Each boundary then carries one set of terms.
  logic [3:0][31:0][7:0] slice_request;
  logic [3:0][495:0]     overlap_in;
  logic [3:0][495:0]     overlap_out;
  logic [3:0][31:0]      requesting_in;
  logic [3:0][31:0]      requesting_out;
  logic [31:0]           accept;
  logic [31:0]           taken;
  logic                  owner_clear;

  assign owner_clear = rst_q | (phase == 3'd0);

  assign overlap_in[0] = '0;
  assign overlap_in[1] = overlap_out[0];
  assign overlap_in[2] = overlap_out[3];
  assign overlap_in[3] = '0;
  assign requesting_in[0] = '0;
  assign requesting_in[1] = requesting_out[0];
  assign requesting_in[2] = requesting_out[3];
  assign requesting_in[3] = '0;

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    for (genvar i = 0; i < 32; i++) begin : g_input
      assign slice_request[slice][i] = bank_request[i / 4][32 * (i % 4) + 8 * slice +: 8];
    end

    mcs_match_slice u_slice (
      .clk            (clk),
      .capture        (capture),
      .owner_clear    (owner_clear),
      .slice_request  (slice_request[slice]),
      .input_live     (input_live),
      .overlap_in     (overlap_in[slice]),
      .requesting_in  (requesting_in[slice]),
      .accept         (accept),
      .accepted       (accepted),
      .overlap_out    (overlap_out[slice]),
      .requesting_out (requesting_out[slice]),
      .taken          (taken[8 * slice +: 8]),
      .owner          (slot_owner[48 * slice +: 48])
    );
  end

  // accept
  // An output grants the first of its requesters in that order, so an input holds every
  // grant of its request exactly when no input ahead of it asks for one of its outputs.
  // Testing that per pair of inputs keeps the grant cycle about a dozen gates deep.
  logic [495:0]      pair_overlap;
  logic [31:0][31:0] overlap;
  logic [31:0]       requesting;
  logic [31:0]       beaten;

  assign pair_overlap = overlap_out[1] | overlap_out[2];
  assign requesting = requesting_out[1] | requesting_out[2];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 32; j++) begin
        if (j < i)
          overlap[i][j] = pair_overlap[i * (i - 1) / 2 + j];
        else if (j > i)
          overlap[i][j] = pair_overlap[j * (j - 1) / 2 + i];
        else
          overlap[i][j] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      beaten[i] = |(ahead[i] & overlap[i]);
      accept[i] = requesting[i] & ~beaten[i];
    end
  end

  // free mask, matched inputs and accepts
  always_ff @(posedge clk) begin
    if (rst_q) begin
      free_mask <= '0;
      matched <= '0;
    end else if (phase == 3'd0) begin
      free_mask <= enable_mask;
      matched <= '0;
    end else if (resolve) begin
      free_mask <= free_mask & ~taken;
      matched <= matched | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q | ~resolve)
      accepted <= '0;
    else
      accepted <= accept;
  end

  // level pointers, moved after iteration 1 only
  logic [3:0][31:0] level_requester;
  logic [3:0][31:0] level_after;
  logic [3:0][31:0] requester_seen;
  logic [3:0][31:0] after_seen;
  logic [3:0][31:0] level_first;
  logic [3:0][4:0]  pointer_next;

  for (genvar level = 0; level < 4; level++) begin : g_level
    for (genvar i = 0; i < 32; i++) begin : g_input
      assign level_requester[level][i] = requesting[i] & (class_q[i][2:1] == 2'(level));
      assign level_after[level][i] = level_requester[level][i] & class_q[i][0];
    end

    always_comb begin
      requester_seen[level] = level_requester[level];
      after_seen[level] = level_after[level];
      for (int stage = 0; stage < 5; stage++) begin
        requester_seen[level] = requester_seen[level] | (requester_seen[level] << (1 << stage));
        after_seen[level] = after_seen[level] | (after_seen[level] << (1 << stage));
      end
    end

    assign level_first[level] = after_seen[level][31] ? level_after[level] & ~(after_seen[level] << 1) : level_requester[level] & ~(requester_seen[level] << 1);

    always_comb begin
      pointer_next[level] = '0;
      for (int i = 0; i < 32; i++) begin
        pointer_next[level] = pointer_next[level] | ({5{level_first[level][i]}} & 5'(i + 1));
      end
    end

    always_ff @(posedge clk) begin
      if (rst_q)
        level_pointer[level] <= '0;
      else if (phase == 3'd2 && requester_seen[level][31])
        level_pointer[level] <= pointer_next[level];
    end
  end

endmodule
