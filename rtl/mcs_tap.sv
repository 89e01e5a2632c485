// IEEE 1149.1 test access port with IDCODE, BYPASS and the two MBIST registers. The control bit is a level
// that the core turns into a run on its rising edge. The status register watches the core's Gray-coded
// state through synchronizers: it loads done and the fail flags when it first sees the state done, unless
// the run was already marked aborted, and it marks the run aborted when the core is seen idle after a start.
// The core holds done until it sees mbist_taken, our copy of the done we have acted on.
module mcs_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  input  logic       clk,
  input  logic       test_mode,
  output logic       mbist_start,
  output logic       mbist_taken,
  input  logic [1:0] mbist_state,
  input  logic [7:0] mbist_fail
);

  // controller state codes as in IEEE 1149.1
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN = 4'h7;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN = 4'h4;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] UPDATE_IR = 4'hD;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CONTROL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h14D5301F;

  logic tap_clk;
  logic tap_rst_n;

  logic [3:0] tap_state;
  logic [3:0] next_state;

  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] data_shift;
  logic [31:0] data_capture;
  logic [31:0] data_shifted;

  logic [1:0] core_state;
  logic [7:0] core_fail;
  logic       start_seen;
  logic       start_write;
  logic       core_done;
  logic       reset_entry;

  logic       armed;
  logic       state_fresh;
  logic       status_done;
  logic       status_aborted;
  logic [7:0] status_fail;

  // Scan test clocks the TAP from clk and holds its reset off, so its flops can sit on the chains.
  mcs_clock_mux u_clock_mux (
    .select    (test_mode),
    .clock0    (tck),
    .clock1    (clk),
    .clock_out (tap_clk)
  );

  // trst_n is asserted at once and released over two tck edges, so that no flop of
  // the controller leaves reset on the edge that the release races.
  logic tap_rst;

  mcs_reset_sync u_reset_sync (
    .clk       (tap_clk),
    .rst_n     (trst_n),
    .test_mode (test_mode),
    .rst       (tap_rst)
  );

  assign tap_rst_n = ~tap_rst | test_mode;

  // controller
  always_ff @(posedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n)
      tap_state <= TEST_LOGIC_RESET;
    else
      tap_state <= next_state;
  end

  always_comb begin
    case (tap_state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  // instruction register
  always_ff @(posedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n)
      ir_shift <= IR_CAPTURE;
    else if (tap_state == CAPTURE_IR)
      ir_shift <= IR_CAPTURE;
    else if (tap_state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  always_ff @(negedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n)
      instruction <= IDCODE;
    else if (tap_state == TEST_LOGIC_RESET)
      instruction <= IDCODE;
    else if (tap_state == UPDATE_IR)
      instruction <= ir_shift;
  end

  // data registers
  always_comb begin
    case (instruction)
      IDCODE:        data_capture = IDCODE_VALUE;
      MBIST_CONTROL: data_capture = {31'd0, mbist_start};
      MBIST_STATUS:  data_capture = {22'd0, status_fail, status_aborted, status_done};
      default:       data_capture = 32'd0;
    endcase
  end

  // One shift register serves every data register. TDI enters at the selected register's top bit.
  always_comb begin
    data_shifted = {tdi, data_shift[31:1]};
    if (instruction == MBIST_STATUS)
      data_shifted[9] = tdi;
    else if (instruction != IDCODE)
      data_shifted[0] = tdi;
  end

  always_ff @(posedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n)
      data_shift <= 32'd0;
    else if (tap_state == CAPTURE_DR)
      data_shift <= data_capture;
    else if (tap_state == SHIFT_DR)
      data_shift <= data_shifted;
  end

  always_ff @(negedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n)
      mbist_start <= 1'b0;
    else if (tap_state == TEST_LOGIC_RESET)
      mbist_start <= 1'b0;
    else if ((tap_state == UPDATE_DR) & (instruction == MBIST_CONTROL))
      mbist_start <= data_shift[0];
  end

  // test data out
  always_ff @(negedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n)
      tdo <= 1'b0;
    else if (tap_state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (tap_state == SHIFT_DR)
      tdo <= data_shift[0];
    else
      tdo <= 1'b0;
  end

  // Core state and fail flags cross together. The flags are stable whenever the state reads done, and
  // sampling both at the same edge keeps a core reset that clears the flags from posing as a pass.
  for (genvar b = 0; b < 2; b++) begin : g_state_sync
    mcs_sync #(
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (tap_clk),
      .rst_n (tap_rst_n),
      .d     (mbist_state[b]),
      .q     (core_state[b])
    );
  end

  for (genvar m = 0; m < 8; m++) begin : g_fail_sync
    mcs_sync #(
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (tap_clk),
      .rst_n (tap_rst_n),
      .d     (mbist_fail[m]),
      .q     (core_fail[m])
    );
  end

  // status
  always_ff @(posedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      mbist_taken <= 1'b0;
      start_seen <= 1'b0;
    end else begin
      mbist_taken <= (core_state == 2'b11);
      start_seen <= mbist_start;
    end
  end

  assign start_write = mbist_start & ~start_seen;
  assign core_done = (core_state == 2'b11) & ~mbist_taken;
  assign reset_entry = (tap_state == SELECT_IR_SCAN) & tms;

  // Test-Logic-Reset clears the status on entry only, so a run that ends while the controller
  // rests there still loads. After a start the synchronized state is stale for two edges, so it
  // is ignored for one more edge after arming. A TAP reset disarms, and the TAP arms again when
  // it sees a run in progress, so that a core reset later in that run still shows aborted.
  always_ff @(posedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      armed <= 1'b0;
      state_fresh <= 1'b0;
      status_done <= 1'b0;
      status_aborted <= 1'b0;
      status_fail <= 8'd0;
    end else if (reset_entry) begin
      armed <= 1'b0;
      status_done <= 1'b0;
      status_aborted <= 1'b0;
      status_fail <= 8'd0;
    end else if (start_write) begin
      armed <= 1'b1;
      state_fresh <= 1'b0;
      status_done <= 1'b0;
      status_aborted <= 1'b0;
      status_fail <= 8'd0;
    end else if (armed & ~state_fresh) begin
      state_fresh <= 1'b1;
    end else if (core_done) begin
      armed <= 1'b0;
      if (!status_aborted) begin
        status_done <= 1'b1;
        status_fail <= core_fail;
      end
    end else if (armed & (core_state == 2'b00)) begin
      armed <= 1'b0;
      status_aborted <= 1'b1;
    end else if (~armed & ~status_done & ~status_aborted & (core_state == 2'b01)) begin
      armed <= 1'b1;
      state_fresh <= 1'b1;
    end
  end

endmodule
