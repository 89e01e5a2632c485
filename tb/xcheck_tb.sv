// Four-state reset check of mcs_top: no control output unknown after the resets, and no transfer while the enqueue is in reset
`timescale 1ps / 1ps

module xcheck_tb;

  localparam int CLK_LOW = 555;
  localparam int CLK_HIGH = 556;
  localparam int TCK_HALF = 20000;
  localparam int RESET_CYCLES = 8;
  localparam int TRAFFIC_CYCLES = 200;
  localparam int DRAIN_CYCLES = 40;
  localparam int SHIFT_BITS = 8;

  logic         clk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  wire          tdo;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic [3:0]   enq_valid;
  wire  [3:0]   enq_ready;
  logic         enq_type;
  logic [19:0]  enq_input;
  logic [255:0] enq_desc;
  wire  [31:0]  enq_full;
  wire          xbar_valid;
  wire  [191:0] xbar_sel;
  wire  [3:0]   rel_valid;
  wire          rel_type;
  wire  [19:0]  rel_input;
  wire  [63:0]  rel_ptr;
  wire  [127:0] rel_fanout;
  wire  [31:0]  rel_seq;

  mcs_top u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .enq_valid  (enq_valid),
    .enq_ready  (enq_ready),
    .enq_type   (enq_type),
    .enq_input  (enq_input),
    .enq_desc   (enq_desc),
    .enq_full   (enq_full),
    .xbar_valid (xbar_valid),
    .xbar_sel   (xbar_sel),
    .rel_valid  (rel_valid),
    .rel_type   (rel_type),
    .rel_input  (rel_input),
    .rel_ptr    (rel_ptr),
    .rel_fanout (rel_fanout),
    .rel_seq    (rel_seq)
  );

  // clocks
  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  always #TCK_HALF tck = ~tck;

  // checks
  logic checking = 1'b0;
  int   cycles = 0;
  int   unknowns = 0;
  int   ready_in_reset = 0;
  int   transfers = 0;
  int   configurations = 0;
  int   releases = 0;
  int   readbacks = 0;

  task automatic unknown_output(input string name);
    if (unknowns < 5)
      $display("xcheck: %s is unknown at %0t ps", name, $time);
    unknowns++;
  endtask

  always @(negedge clk) begin
    if (rst_n === 1'b0 && enq_ready !== 4'd0) begin
      if (ready_in_reset < 5)
        $display("xcheck: enq_ready is %b with rst_n low at %0t ps", enq_ready, $time);
      ready_in_reset++;
    end

    if (checking) begin
      cycles++;
      if ((^enq_ready) === 1'bx)
        unknown_output("enq_ready");
      if ((^enq_full) === 1'bx)
        unknown_output("enq_full");
      if ((^xbar_valid) === 1'bx)
        unknown_output("xbar_valid");
      if ((^rel_valid) === 1'bx)
        unknown_output("rel_valid");
      if ((^rel_type) === 1'bx)
        unknown_output("rel_type");
      if ((^tdo) === 1'bx)
        unknown_output("tdo");

      if (xbar_valid === 1'b1)
        configurations++;
      for (int lane = 0; lane < 4; lane++) begin
        if (rel_valid[lane] === 1'b1)
          releases++;
      end
      if (rel_type === 1'b1)
        readbacks++;
    end
  end

  // enqueue traffic
  // Lane inputs other than enq_valid are left unknown whenever the lane offers nothing.
  logic traffic = 1'b0;
  logic offer_all = 1'b0;
  int   sent [0:3];
  int   offer_cycle = 0;

  initial begin
    for (int lane = 0; lane < 4; lane++)
      sent[lane] = 0;
  end

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (enq_valid[lane] === 1'b1 && enq_ready[lane] === 1'b1) begin
        sent[lane] <= sent[lane] + 1;
        transfers <= transfers + 1;
      end
    end
  end

  function automatic logic [4:0] cell_input(input int lane, input int index);
    return 5'((index * 5 + lane * 9) % 32);
  endfunction

  // A few configuration packets ride on lane 0: a priority write, then reads of every register.
  function automatic logic packet_is_config(input int lane, input int index);
    return lane == 0 && (index == 3 || index == 6 || index == 9 || index == 12);
  endfunction

  function automatic logic [63:0] packet_desc(input int lane, input int index);
    logic [31:0] fanout;
    if (packet_is_config(lane, index)) begin
      case (index)
        3:       return {1'b1, 5'd0, 2'd1, 8'd0, 32'd3, 8'd0, 8'h11};
        6:       return {1'b0, 5'd0, 2'd0, 8'd0, 32'd0, 8'd0, 8'h22};
        9:       return {1'b0, 5'd0, 2'd1, 8'd0, 32'd0, 8'd0, 8'h33};
        default: return {1'b0, 5'd0, 2'd2, 8'd0, 32'd0, 8'd0, 8'h44};
      endcase
    end
    fanout = 32'd1 << ((index * 7 + lane * 3) % 32);
    if (index % 3 == 1)
      fanout = fanout | (32'd1 << ((index * 11 + lane) % 32));
    // an empty fanout is dropped at the head of the lane
    if (index % 17 == 16)
      fanout = 32'd0;
    return {16'(index * 4 + lane), fanout, 8'(index % 4), 8'(index)};
  endfunction

  always @(negedge clk) begin
    offer_cycle++;
    for (int lane = 0; lane < 4; lane++) begin
      logic [4:0] number;
      number = cell_input(lane, sent[lane]);
      if ((offer_all || (traffic && (offer_cycle + 3 * lane) % 5 < 3)) && enq_full[number] !== 1'b1) begin
        enq_valid[lane] = 1'b1;
        enq_input[5 * lane +: 5] = number;
        enq_desc[64 * lane +: 64] = packet_desc(lane, sent[lane]);
        if (lane == 0)
          enq_type = packet_is_config(lane, sent[lane]);
      end else begin
        enq_valid[lane] = 1'b0;
        enq_input[5 * lane +: 5] = 'x;
        enq_desc[64 * lane +: 64] = 'x;
        if (lane == 0)
          enq_type = 1'bx;
      end
    end
  end

  // Release skew between the core's reset synchronizer and the enqueue's lane copies. The
  // cycles are counted from the rising edge of rst_n, and the first accepting cycle must be the
  // one after edge 5 (phase 1 of slot 0), seven cycles ahead of the first xbar_valid.
  int          release_edges = -1;
  int          first_accept [0:3];
  int          first_pulse = -1;
  int          accepts_in_reset = 0;
  int          skew_failures = 0;
  logic [15:0] first_pointers [$];
  logic [15:0] released_pointers [$];

  always @(negedge clk) begin
    logic [3:0] accepting;
    accepting = enq_valid & enq_ready;
    if (release_edges >= 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (accepting[lane] === 1'b1 && first_accept[lane] < 0) begin
          first_accept[lane] = release_edges;
          if (enq_desc[64 * lane + 16 +: 32] != 32'd0)
            first_pointers.push_back(enq_desc[64 * lane + 48 +: 16]);
        end
      end
      if (xbar_valid === 1'b1 && first_pulse < 0)
        first_pulse = release_edges;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (rel_valid[lane] === 1'b1 && !(lane == 0 && rel_type === 1'b1))
        released_pointers.push_back(rel_ptr[16 * lane +: 16]);
    end

    // no lane accepts while the enqueue's logic or its lane copy is in reset
    if (checking && accepting !== 4'd0 && (u_dut.u_enqueue.rst_q !== 1'b0 || u_dut.u_enqueue.func_rst !== 1'b0 ||
        (accepting & u_dut.u_enqueue.lane_rst) !== 4'd0)) begin
      if (accepts_in_reset < 5)
        $display("xcheck: lanes %b accept at %0t ps with the enqueue in reset", accepting, $time);
      accepts_in_reset++;
    end
  end

  always @(posedge clk) begin
    if (release_edges >= 0)
      release_edges <= release_edges + 1;
  end

  // Each copy releases one edge early (1), one edge late (2), or lanes 0 and 2 early and 1 and 3
  // late (3). The forced values last across one edge and then the flops run on.
  task automatic skewed_reset(input int skew);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_edges = 0;
    for (int lane = 0; lane < 4; lane++)
      first_accept[lane] = -1;
    first_pulse = -1;
    first_pointers.delete();
    @(posedge clk);
    #1;
    if (skew == 1 || skew == 3) begin
      force u_dut.u_enqueue.\g_lane_reset[0].u_reset_sync .stages = 2'b00;
      force u_dut.u_enqueue.\g_lane_reset[2].u_reset_sync .stages = 2'b00;
    end
    if (skew == 1) begin
      force u_dut.u_enqueue.\g_lane_reset[1].u_reset_sync .stages = 2'b00;
      force u_dut.u_enqueue.\g_lane_reset[3].u_reset_sync .stages = 2'b00;
    end
    @(posedge clk);
    #1;
    release u_dut.u_enqueue.\g_lane_reset[0].u_reset_sync .stages;
    release u_dut.u_enqueue.\g_lane_reset[1].u_reset_sync .stages;
    release u_dut.u_enqueue.\g_lane_reset[2].u_reset_sync .stages;
    release u_dut.u_enqueue.\g_lane_reset[3].u_reset_sync .stages;
    if (skew == 2 || skew == 3) begin
      force u_dut.u_enqueue.\g_lane_reset[1].u_reset_sync .stages = 2'b10;
      force u_dut.u_enqueue.\g_lane_reset[3].u_reset_sync .stages = 2'b10;
    end
    if (skew == 2) begin
      force u_dut.u_enqueue.\g_lane_reset[0].u_reset_sync .stages = 2'b10;
      force u_dut.u_enqueue.\g_lane_reset[2].u_reset_sync .stages = 2'b10;
    end
    @(negedge clk);
    release u_dut.u_enqueue.\g_lane_reset[0].u_reset_sync .stages;
    release u_dut.u_enqueue.\g_lane_reset[1].u_reset_sync .stages;
    release u_dut.u_enqueue.\g_lane_reset[2].u_reset_sync .stages;
    release u_dut.u_enqueue.\g_lane_reset[3].u_reset_sync .stages;
    repeat (20) @(negedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      if (first_accept[lane] != 5 || first_pulse != 12) begin
        $display("xcheck: skew case %0d, lane %0d first accepts in the cycle after edge %0d, first xbar_valid after edge %0d",
                 skew, lane, first_accept[lane], first_pulse);
        skew_failures++;
      end
    end
  endtask

  // resets
  task automatic core_reset;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic tap_reset;
    trst_n = 1'b0;
    tms = 1'b1;
    #(2 * TCK_HALF);
    trst_n = 1'b1;
  endtask

  // TAP moves: tms and tdi change on the falling edge of tck, and tdi is known only in Shift-DR
  task automatic tap_step(input logic mode, input logic data);
    @(negedge tck);
    tms = mode;
    tdi = data;
  endtask

  task automatic enter_shift_dr;
    tap_step(1'b0, 1'bx);
    tap_step(1'b1, 1'bx);
    tap_step(1'b0, 1'bx);
    tap_step(1'b0, 1'bx);
  endtask

  task automatic read_idcode;
    enter_shift_dr();
    for (int bit_index = 0; bit_index < SHIFT_BITS; bit_index++)
      tap_step(bit_index == SHIFT_BITS - 1, bit_index[0]);
    tap_step(1'b1, 1'bx);
    tap_step(1'b0, 1'bx);
  endtask

  // The TAP reset lands in the middle of a shift.
  task automatic reset_in_shift;
    enter_shift_dr();
    for (int bit_index = 0; bit_index < 3; bit_index++)
      tap_step(1'b0, bit_index[0]);
    @(negedge tck);
    tdi = 1'bx;
    tap_reset();
    tap_step(1'b1, 1'bx);
    tap_step(1'b0, 1'bx);
  endtask

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    tms = 1'b1;
    tdi = 1'bx;
    enq_valid = '0;
    enq_type = 1'bx;
    enq_input = 'x;
    enq_desc = 'x;

    // Every flop starts unknown, and both resets are applied together at their minimum lengths.
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (4) @(negedge clk);
    fork
      core_reset();
      tap_reset();
    join
    checking = 1'b1;

    // traffic with a core reset of its own halfway, and TAP scans with a TAP reset of its own
    fork
      begin
        traffic = 1'b1;
        repeat (TRAFFIC_CYCLES) @(negedge clk);
        core_reset();
        repeat (TRAFFIC_CYCLES) @(negedge clk);
        traffic = 1'b0;
        repeat (DRAIN_CYCLES) @(negedge clk);
      end
      begin
        read_idcode();
        reset_in_shift();
      end
    join

    // skewed releases of the enqueue's reset copies, with every lane offering in every cycle
    offer_all = 1'b1;
    for (int skew = 0; skew < 4; skew++) begin
      skewed_reset(skew);
      repeat (DRAIN_CYCLES) @(negedge clk);
    end
    offer_all = 1'b0;
    repeat (4 * DRAIN_CYCLES) @(negedge clk);
    foreach (first_pointers[n]) begin
      bit found;
      found = 0;
      foreach (released_pointers[m])
        found |= released_pointers[m] == first_pointers[n];
      if (!found) begin
        $display("xcheck: cell %h, accepted in the first cycle after the last reset, was never released", first_pointers[n]);
        skew_failures++;
      end
    end

    $display("xcheck: %0d cycles checked, %0d transfers, %0d configurations, %0d releases, %0d readbacks",
             cycles, transfers, configurations, releases, readbacks);
    if (accepts_in_reset > 0 || skew_failures > 0) begin
      $display("xcheck: FAIL, %0d transfers accepted with the enqueue in reset, %0d skewed-release failures",
               accepts_in_reset, skew_failures);
      $fatal(1);
    end
    if (unknowns > 0 || ready_in_reset > 0) begin
      $display("xcheck: FAIL, %0d unknown control output samples, %0d cycles of enq_ready high in core reset",
               unknowns, ready_in_reset);
      $fatal(1);
    end
    if (transfers == 0 || configurations == 0 || releases == 0 || readbacks == 0) begin
      $display("xcheck: FAIL, the traffic did not reach every control output");
      $fatal(1);
    end
    $display("xcheck: PASS");
    $finish;
  end

endmodule
