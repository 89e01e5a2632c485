// Lookahead window and prefetch register of one input queue, kept as one list of WINDOW_DEPTH+1 cells.
// At phase 0 we freeze which window cells may request in the slot and which are blocked by an older cell
// of their flow. In each iteration the oldest of them whose fanout fits the free mask requests. At the end
// of the slot the accepted cell leaves, the cells above it move down, and a refill read lands behind them.
module mcs_window #(
  parameter int WINDOW_DEPTH = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        snapshot,
  input  logic        select,
  input  logic        hold,
  input  logic        slot_end,
  input  logic        land,
  input  logic [63:0] land_desc,
  input  logic        accepted,
  input  logic [31:0] free_mask,
  output logic [31:0] request,
  output logic        depart,
  output logic        full,
  output logic        almost_full,
  output logic        release_valid,
  output logic [15:0] release_ptr,
  output logic [31:0] release_fanout,
  output logic [7:0]  release_seq
);

  localparam int LAST = WINDOW_DEPTH;

  logic [LAST:0]       valid;
  logic [LAST:0][63:0] entry;
  logic [LAST:0][31:0] fanout;
  logic [LAST:0][7:0]  flow;

  for (genvar k = 0; k <= LAST; k++) begin : g_field
    assign fanout[k] = entry[k][47:16];
    assign flow[k] = entry[k][15:8];
  end

  assign full = valid[LAST];
  assign almost_full = valid[LAST-1];

  // frozen candidates
  logic [WINDOW_DEPTH-1:0] blocked;
  logic [WINDOW_DEPTH-1:0] candidate;

  always_comb begin
    blocked = '0;
    for (int k = 1; k < WINDOW_DEPTH; k++) begin
      for (int j = 0; j < WINDOW_DEPTH - 1; j++) begin
        if (j < k) begin
          blocked[k] = blocked[k] | (valid[j] & (flow[j] == flow[k]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate <= '0;
    end else if (snapshot) begin
      candidate <= valid[WINDOW_DEPTH-1:0] & ~blocked;
    end
  end

  // fit check and oldest select
  logic [WINDOW_DEPTH-1:0] fits;
  logic [WINDOW_DEPTH-1:0] first;

  for (genvar k = 0; k < WINDOW_DEPTH; k++) begin : g_fit
    assign fits[k] = candidate[k] & ~|(fanout[k] & ~free_mask);

    if (k == 0) begin : g_oldest
      assign first[k] = fits[k];
    end else begin : g_younger
      assign first[k] = fits[k] & ~|fits[k-1:0];
    end
  end

  always_comb begin
    request = '0;
    for (int k = 0; k < WINDOW_DEPTH; k++) begin
      request = request | ({32{first[k]}} & fanout[k]);
    end
  end

  // selection of each iteration and the accepted one
  logic [WINDOW_DEPTH-1:0] selected;
  logic [WINDOW_DEPTH-1:0] leave_index;
  logic                    leave_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      selected <= '0;
    end else if (select) begin
      selected <= first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || slot_end) begin
      leave_pending <= 1'b0;
      leave_index <= '0;
    end else if (hold && accepted && !leave_pending) begin
      leave_pending <= 1'b1;
      leave_index <= selected;
    end
  end

  // departure and compaction
  logic [WINDOW_DEPTH-1:0] leaving;
  logic [LAST:0]           shift;
  logic [LAST:0]           moved_valid;
  logic [LAST:0]           land_here;
  logic [LAST:0]           load;

  always_comb begin
    leaving = '0;
    if (slot_end) begin
      leaving = leave_pending ? leave_index : selected & {WINDOW_DEPTH{accepted}};
    end
  end

  assign depart = |leaving;

  for (genvar k = 0; k <= LAST; k++) begin : g_move
    logic        gated_clk;
    logic [63:0] desc;

    if (k == 0) begin : g_bottom
      assign shift[k] = leaving[k];
    end else if (k < LAST) begin : g_middle
      assign shift[k] = shift[k-1] | leaving[k];
    end else begin : g_top
      assign shift[k] = shift[k-1];
    end

    if (k < LAST) begin : g_below_top
      assign moved_valid[k] = shift[k] ? valid[k+1] : valid[k];
      assign load[k] = land_here[k] | (shift[k] & valid[k+1]);
    end else begin : g_at_top
      assign moved_valid[k] = ~shift[k] & valid[k];
      assign load[k] = land_here[k];
    end

    // a landing read takes the first empty place after the departure
    if (k == 0) begin : g_land_bottom
      assign land_here[k] = land & ~moved_valid[k];
    end else begin : g_land_above
      assign land_here[k] = land & ~moved_valid[k] & moved_valid[k-1];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[k] <= 1'b0;
      end else begin
        valid[k] <= moved_valid[k] | land_here[k];
      end
    end

    mcs_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[k]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    if (k < LAST) begin : g_shifting
      always_ff @(posedge gated_clk) begin
        desc <= land_here[k] ? land_desc : entry[k+1];
      end
    end else begin : g_prefetch
      always_ff @(posedge gated_clk) begin
        desc <= land_desc;
      end
    end

    assign entry[k] = desc;
  end

  // release copy
  logic [63:0] leaving_entry;
  logic        release_clk;

  always_comb begin
    leaving_entry = '0;
    for (int k = 0; k < WINDOW_DEPTH; k++) begin
      leaving_entry = leaving_entry | ({64{leaving[k]}} & entry[k]);
    end
  end

  mcs_clock_gate u_release_gate (
    .clk       (clk),
    .enable    (depart),
    .scan_en   (scan_en),
    .gated_clk (release_clk)
  );

  always_ff @(posedge release_clk) begin
    release_ptr <= leaving_entry[63:48];
    release_fanout <= leaving_entry[47:16];
    release_seq <= leaving_entry[7:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else if (slot_end) begin
      release_valid <= depart;
    end
  end

endmodule
