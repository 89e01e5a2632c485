// Memory BIST sequencer. A rising edge of the synchronized start level runs March C- on all eight macros at
// once, one operation per cycle on a broadcast bus, and every bank compares its own read data against the
// expected bit that we send one cycle after the read. The functional logic is held in reset for the whole run.
// The state goes to the TAP as a Gray code: idle 00, running 01, done 11, and 10 for one cycle on the way back.
// Done holds until the TAP has taken the result, so no start write or TAP reset can hide a finished run.
module mcs_mbist (
  input  logic       clk,
  input  logic       core_rst,
  output logic       func_rst,
  input  logic       start,
  input  logic       taken,
  output logic [1:0] state,
  output logic       active,
  output logic       read,
  output logic       write,
  output logic [6:0] addr,
  output logic       data,
  output logic       compare,
  output logic       expect_value,
  output logic       clear
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] RUNNING = 2'b01;
  localparam logic [1:0] DONE = 2'b11;
  localparam logic [1:0] LEAVING = 2'b10;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [6:0] LAST_ADDRESS = 7'd127;

  logic start_sync;
  logic start_history;
  logic start_rise;
  logic run_start;
  logic taken_sync;
  logic drained;

  logic       issuing;
  logic [2:0] element;
  logic [6:0] address;
  logic       second_op;

  logic op_read;
  logic op_write;
  logic op_value;
  logic paired;
  logic descending;
  logic next_descending;
  logic address_done;
  logic last_address;

  // start edge
  mcs_sync #(
    .RESET_VALUE (1'b0),
    .ASYNC_RESET (1'b0)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (start),
    .q     (start_sync)
  );

  // History resets to 1, so a start level that is already high when either reset ends is not an edge.
  always_ff @(posedge clk) begin
    if (core_rst)
      start_history <= 1'b1;
    else
      start_history <= start_sync;
  end

  assign start_rise = start_sync & ~start_history;

  // A rise in the LEAVING cycle is dropped, because LEAVING to RUNNING would change both state bits.
  // The TAP takes a result and writes start on opposite edges of tck, so this needs clk below 200 MHz.
  assign run_start = start_rise & (state != LEAVING);

  // result taken by the TAP
  mcs_sync #(
    .RESET_VALUE (1'b0),
    .ASYNC_RESET (1'b0)
  ) u_taken_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (taken),
    .q     (taken_sync)
  );

  // A core reset leaves done through LEAVING, so that the TAP sees one bit change at a time.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= (state == DONE) ? LEAVING : IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_rise)
            state <= RUNNING;
        end
        RUNNING: begin
          if (drained & ~start_rise)
            state <= DONE;
        end
        DONE: begin
          if (start_rise)
            state <= RUNNING;
          else if (taken_sync)
            state <= LEAVING;
        end
        LEAVING: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    func_rst <= core_rst | (state == RUNNING);
    clear <= core_rst | run_start;
  end

  // march cursor, one cycle ahead of the bus
  assign paired = (element != 3'd0) & (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign op_read = (element != 3'd0) & ~second_op;
  assign op_write = (element == 3'd0) | second_op;
  assign op_value = element[0] ^ op_read;
  assign address_done = ~paired | second_op;
  assign last_address = descending ? (address == 7'd0) : (address == LAST_ADDRESS);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      issuing <= 1'b0;
      element <= 3'd0;
      address <= 7'd0;
      second_op <= 1'b0;
    end else if (run_start) begin
      issuing <= 1'b1;
      element <= 3'd0;
      address <= 7'd0;
      second_op <= 1'b0;
    end else if (issuing) begin
      second_op <= ~address_done;
      if (address_done & last_address) begin
        if (element == LAST_ELEMENT) begin
          issuing <= 1'b0;
        end else begin
          element <= element + 3'd1;
          address <= next_descending ? LAST_ADDRESS : 7'd0;
        end
      end else if (address_done) begin
        address <= descending ? address - 7'd1 : address + 7'd1;
      end
    end
  end

  // Operation bus. The first operation follows the start by two cycles, because each
  // wrapper registers active as its select and must have switched before it.
  always_ff @(posedge clk) begin
    if (core_rst | run_start) begin
      read <= 1'b0;
      write <= 1'b0;
      addr <= 7'd0;
      data <= 1'b0;
    end else begin
      read <= issuing & op_read;
      write <= issuing & op_write;
      addr <= address;
      data <= op_value;
    end
  end

  // Compare in the cycle that the read data is on the macro outputs. A restart drops the
  // compare of a read still in flight, so the clear at the restart cannot race it.
  always_ff @(posedge clk) begin
    if (core_rst | run_start) begin
      compare <= 1'b0;
      expect_value <= 1'b0;
    end else begin
      compare <= read;
      expect_value <= data;
    end
  end

  // The run ends one cycle after its last compare, so the fail flags are settled before the TAP sees done.
  assign drained = ~issuing & ~read & ~write & ~compare;

  always_ff @(posedge clk) begin
    if (core_rst)
      active <= 1'b0;
    else if (run_start)
      active <= 1'b1;
    else if (drained)
      active <= 1'b0;
  end

endmodule
