// Queue bank for inputs 4*BANK to 4*BANK+3: one SRAM, four windows and the release copies.
// Every cell is written to the SRAM at {queue, tail} and reaches its window by a read, one read per cycle
// for the lowest queue whose list has room. Each window requests for its input in the first cycle of every
// iteration. The cells that left at the end of a slot are driven onto the release bus in phase BANK.
module mcs_bank #(
  parameter int BANK         = 0,
  parameter int WINDOW_DEPTH = 3
) (
  input  logic             clk,
  input  logic             func_rst,
  input  logic             scan_en,
  input  logic             wr_valid,
  input  logic [1:0]       wr_input,
  input  logic [63:0]      wr_desc,
  output logic             drop,
  output logic [3:0]       drop_queue,
  input  logic [31:0]      free_mask,
  output logic [127:0]     request,
  input  logic [3:0]       accepted,
  output logic [3:0]       bus_valid,
  output logic [3:0][15:0] bus_ptr,
  output logic [3:0][31:0] bus_fanout,
  output logic [3:0][7:0]  bus_seq,
  input  logic             mbist_active,
  input  logic             mbist_read,
  input  logic             mbist_write,
  input  logic [6:0]       mbist_addr,
  input  logic             mbist_data,
  input  logic             mbist_compare,
  input  logic             mbist_expect,
  input  logic             mbist_clear,
  output logic             mbist_fail
);

  // reset and slot phase
  logic       rst_q;
  logic [2:0] phase;

  always_ff @(posedge clk) begin
    rst_q <= func_rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // write register
  logic        write_valid_q;
  logic [1:0]  write_queue_q;
  logic [63:0] write_desc_q;
  logic        write_clk;

  mcs_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (wr_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_queue_q <= wr_input;
    write_desc_q <= wr_desc;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= wr_valid;
    end
  end

  // per-queue state
  logic [3:0][4:0] tail;
  logic [3:0][4:0] head;
  logic [3:0][5:0] unread;
  logic [3:0][5:0] stored;
  logic [3:0]      depart;
  logic [3:0]      full;
  logic [3:0]      almost_full;
  logic [3:0]      release_valid;
  logic [3:0]      want_read;
  logic [3:0]      read_grant;
  logic [3:0]      land;
  logic            write_enable;
  logic            read_enable;
  logic [1:0]      read_queue;
  logic            read_valid_q;
  logic [1:0]      read_queue_q;
  logic [63:0]     read_data;

  // A full queue drops the cell in the cycle it would be written. The drop leaves the bank
  // from a register, because the enqueue and the configuration sit up to 200 um away.
  logic full_drop;

  assign full_drop = write_valid_q & (stored[write_queue_q] == 6'd32);
  assign write_enable = write_valid_q & ~full_drop;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      drop <= 1'b0;
      drop_queue <= '0;
    end else begin
      drop <= full_drop;
      drop_queue <= {4{full_drop}} & (4'b0001 << write_queue_q);
    end
  end

  // refill read for the lowest queue with an unread word and room in its list
  assign read_grant[0] = want_read[0];
  assign read_grant[1] = want_read[1] & ~want_read[0];
  assign read_grant[2] = want_read[2] & ~|want_read[1:0];
  assign read_grant[3] = want_read[3] & ~|want_read[2:0];
  assign read_enable = |want_read;
  assign read_queue = {read_grant[3] | read_grant[2], read_grant[3] | read_grant[1]};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_valid_q <= 1'b0;
      read_queue_q <= '0;
    end else begin
      read_valid_q <= read_enable;
      read_queue_q <= read_queue;
    end
  end

  // iteration strobes
  logic snapshot;
  logic select;
  logic hold;
  logic slot_end;

  assign snapshot = phase == 3'd0;
  assign select = (phase == 3'd1) | (phase == 3'd3) | (phase == 3'd5);
  assign hold = (phase == 3'd3) | (phase == 3'd5);
  assign slot_end = phase == 3'd7;

  // release bus, driven in this bank's phase only
  logic turn;

  assign turn = phase == BANK[2:0];

  for (genvar q = 0; q < 4; q++) begin : g_queue
    logic        write_here;
    logic        read_here;
    logic        room;
    logic [15:0] release_ptr;
    logic [31:0] release_fanout;
    logic [7:0]  release_seq;

    assign write_here = write_enable & (write_queue_q == q);
    assign read_here = read_grant[q];
    assign land[q] = read_valid_q & (read_queue_q == q);

    // a read still in flight takes the last free place
    assign room = land[q] ? ~almost_full[q] : ~full[q];
    assign want_read[q] = (unread[q] != 6'd0) & room;

    always_ff @(posedge clk) begin
      if (rst_q) begin
        tail[q] <= '0;
        head[q] <= '0;
        unread[q] <= '0;
        stored[q] <= '0;
      end else begin
        tail[q] <= tail[q] + {4'd0, write_here};
        head[q] <= head[q] + {4'd0, read_here};
        unread[q] <= unread[q] + {5'd0, write_here} - {5'd0, read_here};
        stored[q] <= stored[q] + {5'd0, write_here} - {5'd0, depart[q]};
      end
    end

    mcs_window #(
      .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_window (
      .clk            (clk),
      .rst            (rst_q),
      .scan_en        (scan_en),
      .snapshot       (snapshot),
      .select         (select),
      .hold           (hold),
      .slot_end       (slot_end),
      .land           (land[q]),
      .land_desc      (read_data),
      .accepted       (accepted[q]),
      .free_mask      (free_mask),
      .request        (request[32*q +: 32]),
      .depart         (depart[q]),
      .full           (full[q]),
      .almost_full    (almost_full[q]),
      .release_valid  (release_valid[q]),
      .release_ptr    (release_ptr),
      .release_fanout (release_fanout),
      .release_seq    (release_seq)
    );

    assign bus_valid[q] = turn & release_valid[q];
    assign bus_ptr[q] = {16{bus_valid[q]}} & release_ptr;
    assign bus_fanout[q] = {32{bus_valid[q]}} & release_fanout;
    assign bus_seq[q] = {8{bus_valid[q]}} & release_seq;
  end

  // queue store
  logic [6:0] read_address;
  logic [6:0] write_address;

  assign read_address = {read_queue, head[read_queue]};
  assign write_address = {write_queue_q, tail[write_queue_q]};

  mcs_sram_128x64 u_sram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_desc_q),
    .mbist_active  (mbist_active),
    .mbist_read    (mbist_read),
    .mbist_write   (mbist_write),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .read_data     (read_data)
  );

  // The fail flag survives the functional reset, which is held during a test run.
  always_ff @(posedge clk) begin
    if (mbist_clear) begin
      mbist_fail <= 1'b0;
    end else if (mbist_compare && read_data != {64{mbist_expect}}) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
