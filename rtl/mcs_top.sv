// Scheduler plane top level: unit instances and wiring
module mcs_top #(
  parameter int WINDOW_DEPTH = 3
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           tck,
  input  logic           trst_n,
  input  logic           tms,
  input  logic           tdi,
  output logic           tdo,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out,
  input  logic [3:0]     enq_valid,
  output logic [3:0]     enq_ready,
  input  logic           enq_type,
  input  logic [19:0]    enq_input,
  input  logic [255:0]   enq_desc,
  output logic [31:0]    enq_full,
  output logic           xbar_valid,
  output logic [191:0]   xbar_sel,
  output logic [3:0]     rel_valid,
  output logic           rel_type,
  output logic [19:0]    rel_input,
  output logic [63:0]    rel_ptr,
  output logic [127:0]   rel_fanout,
  output logic [31:0]    rel_seq
);

  // resets
  logic core_rst;
  logic func_rst;

  // enqueue to banks
  logic [7:0]      wr_valid;
  logic [7:0][1:0] wr_input;
  logic [7:0][63:0] wr_desc;
  logic [7:0]      bank_drop;
  logic [7:0][3:0] bank_drop_queue;

  // enqueue to configuration
  logic        cfg_valid;
  logic        cfg_write;
  logic [1:0]  cfg_select;
  logic [4:0]  cfg_input;
  logic [31:0] cfg_data;
  logic [7:0]  cfg_tag;
  logic [2:0]  empty_drops;

  // configuration to match and output
  logic [31:0] enable_mask;
  logic [63:0] priority_level;
  logic [31:0] readback_mask;
  logic        rb_valid;
  logic [4:0]  rb_input;
  logic [1:0]  rb_select;
  logic [31:0] rb_data;
  logic [7:0]  rb_tag;
  logic        rb_pop;

  // match loop
  logic [31:0]        free_mask;
  logic [7:0][127:0]  bank_request;
  logic [31:0]        accepted;
  logic [31:0]        matched;
  logic [191:0]       slot_owner;

  // release bus, one driver per bank
  logic [7:0][3:0]        bus_valid;
  logic [7:0][3:0][15:0]  bus_ptr;
  logic [7:0][3:0][31:0]  bus_fanout;
  logic [7:0][3:0][7:0]   bus_seq;

  // memory test
  logic        mbist_active;
  logic        mbist_read;
  logic        mbist_write;
  logic [6:0]  mbist_addr;
  logic        mbist_data;
  logic        mbist_compare;
  logic        mbist_expect;
  logic        mbist_clear;
  logic [7:0]  mbist_fail;
  logic        mbist_start;
  logic        mbist_taken;
  logic [1:0]  mbist_state;

  mcs_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  mcs_enqueue u_enqueue (
    .clk             (clk),
    .func_rst        (func_rst),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .enq_valid       (enq_valid),
    .enq_ready       (enq_ready),
    .enq_type        (enq_type),
    .enq_input       (enq_input),
    .enq_desc        (enq_desc),
    .enq_full        (enq_full),
    .wr_valid        (wr_valid),
    .wr_input        (wr_input),
    .wr_desc         (wr_desc),
    .bank_drop_queue (bank_drop_queue),
    .matched         (matched),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_select      (cfg_select),
    .cfg_input       (cfg_input),
    .cfg_data        (cfg_data),
    .cfg_tag         (cfg_tag),
    .empty_drops     (empty_drops),
    .rb_pop          (rb_pop)
  );

  mcs_config u_config (
    .clk            (clk),
    .func_rst       (func_rst),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_select     (cfg_select),
    .cfg_input      (cfg_input),
    .cfg_data       (cfg_data),
    .cfg_tag        (cfg_tag),
    .empty_drops    (empty_drops),
    .bank_drop      (bank_drop),
    .matched        (matched),
    .enable_mask    (enable_mask),
    .priority_level (priority_level),
    .readback_mask  (readback_mask),
    .rb_valid       (rb_valid),
    .rb_input       (rb_input),
    .rb_select      (rb_select),
    .rb_data        (rb_data),
    .rb_tag         (rb_tag),
    .rb_pop         (rb_pop)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    mcs_bank #(
      .BANK         (b),
      .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_bank (
      .clk           (clk),
      .func_rst      (func_rst),
      .scan_en       (scan_en),
      .wr_valid      (wr_valid[b]),
      .wr_input      (wr_input[b]),
      .wr_desc       (wr_desc[b]),
      .drop          (bank_drop[b]),
      .drop_queue    (bank_drop_queue[b]),
      .free_mask     (free_mask),
      .request       (bank_request[b]),
      .accepted      (accepted[4*b+3:4*b]),
      .bus_valid     (bus_valid[b]),
      .bus_ptr       (bus_ptr[b]),
      .bus_fanout    (bus_fanout[b]),
      .bus_seq       (bus_seq[b]),
      .mbist_active  (mbist_active),
      .mbist_read    (mbist_read),
      .mbist_write   (mbist_write),
      .mbist_addr    (mbist_addr),
      .mbist_data    (mbist_data),
      .mbist_compare (mbist_compare),
      .mbist_expect  (mbist_expect),
      .mbist_clear   (mbist_clear),
      .mbist_fail    (mbist_fail[b])
    );
  end

  mcs_match u_match (
    .clk            (clk),
    .func_rst       (func_rst),
    .bank_request   (bank_request),
    .enable_mask    (enable_mask),
    .priority_level (priority_level),
    .readback_mask  (readback_mask),
    .free_mask      (free_mask),
    .accepted       (accepted),
    .matched        (matched),
    .slot_owner     (slot_owner)
  );

  mcs_output u_output (
    .clk        (clk),
    .func_rst   (func_rst),
    .slot_owner (slot_owner),
    .bus_valid  (bus_valid),
    .bus_ptr    (bus_ptr),
    .bus_fanout (bus_fanout),
    .bus_seq    (bus_seq),
    .rb_valid   (rb_valid),
    .rb_input   (rb_input),
    .rb_select  (rb_select),
    .rb_data    (rb_data),
    .rb_tag     (rb_tag),
    .rb_pop     (rb_pop),
    .xbar_valid (xbar_valid),
    .xbar_sel   (xbar_sel),
    .rel_valid  (rel_valid),
    .rel_type   (rel_type),
    .rel_input  (rel_input),
    .rel_ptr    (rel_ptr),
    .rel_fanout (rel_fanout),
    .rel_seq    (rel_seq)
  );

  mcs_mbist u_mbist (
    .clk           (clk),
    .core_rst      (core_rst),
    .func_rst      (func_rst),
    .start         (mbist_start),
    .taken         (mbist_taken),
    .state         (mbist_state),
    .active        (mbist_active),
    .read          (mbist_read),
    .write         (mbist_write),
    .addr          (mbist_addr),
    .data          (mbist_data),
    .compare       (mbist_compare),
    .expect_value  (mbist_expect),
    .clear         (mbist_clear)
  );

  mcs_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .clk         (clk),
    .test_mode   (test_mode),
    .mbist_start (mbist_start),
    .mbist_taken (mbist_taken),
    .mbist_state (mbist_state),
    .mbist_fail  (mbist_fail)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
