// Enqueue lanes with their two-entry buffers, steering of cells to the banks and the queue occupancy.
// Every cycle each lane offers its head. A configuration packet or a cell with an empty fanout leaves
// at once, and a cell goes to its bank when no buffer holds an older cell of its input and it is the
// oldest head for that bank. We keep acceptance order as a 4-bit cycle stamp per entry plus the lane.
// Each bank's choice of lane is registered here and its write again in the bank, so the long
// wire to the bank starts from a register.
module mcs_enqueue (
  input  logic             clk,
  input  logic             func_rst,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic [3:0]       enq_valid,
  output logic [3:0]       enq_ready,
  input  logic             enq_type,
  input  logic [19:0]      enq_input,
  input  logic [255:0]     enq_desc,
  output logic [31:0]      enq_full,
  output logic [7:0]       wr_valid,
  output logic [7:0][1:0]  wr_input,
  output logic [7:0][63:0] wr_desc,
  input  logic [7:0][3:0]  bank_drop_queue,
  input  logic [31:0]      matched,
  output logic             cfg_valid,
  output logic             cfg_write,
  output logic [1:0]       cfg_select,
  output logic [4:0]       cfg_input,
  output logic [31:0]      cfg_data,
  output logic [7:0]       cfg_tag,
  output logic [2:0]       empty_drops,
  input  logic             rb_pop
);

  // An entry waits at most eight cycles, so two stamps in the buffers are at most seven apart and
  // the first is earlier when the second minus the first, modulo 16, lies in 1 to 7.
  function automatic logic earlier(input logic [3:0] first, input logic [3:0] second);
    logic [3:0] distance;
    distance = second - first;
    return (distance != 4'd0) && !distance[3];
  endfunction

  // reset and slot phase
  logic       rst_q;
  logic [2:0] phase;
  logic [3:0] cycle_stamp;

  always_ff @(posedge clk) begin
    rst_q <= func_rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      phase <= '0;
      cycle_stamp <= '0;
    end else begin
      phase <= phase + 3'd1;
      cycle_stamp <= cycle_stamp + 4'd1;
    end
  end

  // lane buffers
  logic [3:0]            ready_q;
  logic [3:0]            accept;
  logic [3:0][1:0]       entry_valid;
  logic [3:0][1:0][4:0]  entry_input;
  logic [3:0][1:0][63:0] entry_desc;
  logic [3:0][1:0][3:0]  entry_stamp;
  logic [1:0]            entry_config;
  logic [3:0]            write_pointer;
  logic [3:0]            read_pointer;
  logic [3:0][1:0]       entry_load;
  logic [3:0]            leave;

  // Each lane has its own reset synchronizer beside its pins, so that the reset term of
  // enq_ready starts near the pin. The ready registers follow the core's reset, which is
  // released at least two cycles after these, so they decide the first accepting cycle.
  logic [3:0] lane_rst;

  for (genvar l = 0; l < 4; l++) begin : g_lane_reset
    mcs_reset_sync #(
      .TEST_FOLLOWS_PIN (1'b0)
    ) u_reset_sync (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .rst       (lane_rst[l])
    );
  end

  assign enq_ready = ready_q & ~lane_rst;
  assign accept = enq_valid & enq_ready;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic        gated_clk;
      logic [4:0]  input_number;
      logic [63:0] desc;
      logic [3:0]  stamp;

      assign entry_load[l][e] = accept[l] & (write_pointer[l] == e);

      mcs_clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_load[l][e]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        input_number <= enq_input[5*l +: 5];
        desc <= enq_desc[64*l +: 64];
        stamp <= cycle_stamp;
      end

      assign entry_input[l][e] = input_number;
      assign entry_desc[l][e] = desc;
      assign entry_stamp[l][e] = stamp;

      // only lane 0 carries configuration packets
      if (l == 0) begin : g_type
        logic packet_type;

        always_ff @(posedge gated_clk) begin
          packet_type <= enq_type;
        end

        assign entry_config[e] = packet_type;
      end

      always_ff @(posedge clk) begin
        if (rst_q) begin
          entry_valid[l][e] <= 1'b0;
        end else if (entry_load[l][e]) begin
          entry_valid[l][e] <= 1'b1;
        end else if (leave[l] && read_pointer[l] == e) begin
          entry_valid[l][e] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_q) begin
        write_pointer[l] <= 1'b0;
        read_pointer[l] <= 1'b0;
      end else begin
        write_pointer[l] <= write_pointer[l] ^ accept[l];
        read_pointer[l] <= read_pointer[l] ^ leave[l];
      end
    end
  end

  // heads and second entries
  logic [3:0]       head_valid;
  logic [3:0][4:0]  head_input;
  logic [3:0][1:0]  head_queue;
  logic [3:0][63:0] head_desc;
  logic [3:0][3:0]  head_stamp;
  logic [3:0]       head_cell;
  logic [3:0]       second_cell;
  logic [3:0][4:0]  second_input;
  logic [3:0][3:0]  second_stamp;
  logic             head_config;
  logic             second_config;

  assign head_config = head_valid[0] & entry_config[read_pointer[0]];
  assign second_config = entry_config[~read_pointer[0]];

  for (genvar l = 0; l < 4; l++) begin : g_head
    assign head_valid[l] = entry_valid[l][read_pointer[l]];
    assign head_input[l] = entry_input[l][read_pointer[l]];
    assign head_queue[l] = head_input[l][1:0];
    assign head_desc[l] = entry_desc[l][read_pointer[l]];
    assign head_stamp[l] = entry_stamp[l][read_pointer[l]];
    assign second_input[l] = entry_input[l][~read_pointer[l]];
    assign second_stamp[l] = entry_stamp[l][~read_pointer[l]];

    if (l == 0) begin : g_typed
      assign head_cell[l] = head_valid[l] & ~head_config;
      assign second_cell[l] = entry_valid[l][~read_pointer[l]] & ~second_config;
    end else begin : g_untyped
      assign head_cell[l] = head_valid[l];
      assign second_cell[l] = entry_valid[l][~read_pointer[l]];
    end
  end

  // acceptance order between heads
  logic [3:0][3:0] head_older;

  for (genvar l = 0; l < 4; l++) begin : g_order
    for (genvar m = 0; m < 4; m++) begin : g_against
      if (l < m) begin : g_lower
        assign head_older[l][m] = ~earlier(head_stamp[m], head_stamp[l]);
      end else if (l > m) begin : g_higher
        assign head_older[l][m] = earlier(head_stamp[l], head_stamp[m]);
      end else begin : g_self
        assign head_older[l][m] = 1'b0;
      end
    end
  end

  // A cell waits while any buffer holds an older cell of its input.
  logic [3:0] blocked;
  logic [3:0] empty_fanout;
  logic [3:0] candidate;

  for (genvar l = 0; l < 4; l++) begin : g_block
    logic [3:0] by_head;
    logic [3:0] by_second;

    for (genvar m = 0; m < 4; m++) begin : g_other
      if (m == l) begin : g_self
        assign by_head[m] = 1'b0;
        assign by_second[m] = 1'b0;
      end else if (m < l) begin : g_lower
        assign by_head[m] = head_cell[m] & (head_input[m] == head_input[l]) & head_older[m][l];
        assign by_second[m] = second_cell[m] & (second_input[m] == head_input[l]) & ~earlier(head_stamp[l], second_stamp[m]);
      end else begin : g_higher
        assign by_head[m] = head_cell[m] & (head_input[m] == head_input[l]) & head_older[m][l];
        assign by_second[m] = second_cell[m] & (second_input[m] == head_input[l]) & earlier(second_stamp[m], head_stamp[l]);
      end
    end

    assign blocked[l] = |by_head | |by_second;
    assign empty_fanout[l] = head_cell[l] & (head_desc[l][47:16] == 32'd0);
    assign candidate[l] = head_cell[l] & ~empty_fanout[l] & ~blocked[l];
  end

  // oldest candidate per bank
  logic [3:0] win;

  for (genvar l = 0; l < 4; l++) begin : g_win
    logic [3:0] beaten;

    for (genvar m = 0; m < 4; m++) begin : g_other
      assign beaten[m] = candidate[m] & (head_input[m][4:2] == head_input[l][4:2]) & head_older[m][l];
    end

    assign win[l] = candidate[l] & ~|beaten;
  end

  assign leave[0] = head_config | empty_fanout[0] | win[0];
  assign leave[3:1] = empty_fanout[3:1] | win[3:1];

  // bank write stage
  // Each bank's choice of lane is registered beside the lanes, and in the next cycle the
  // cell is read from the lane entry that it left and selected by those registers. That
  // entry is written again at the end of that next cycle at the earliest: with both
  // entries full the lane's ready was low, and with one full its write pointer was on the
  // other entry. The bank registers the write, so the long wire to the bank starts from
  // the choice registers.
  logic [3:0]       read_pointer_q;
  logic [3:0][1:0]  left_queue;
  logic [3:0][63:0] left_desc;

  always_ff @(posedge clk) begin
    read_pointer_q <= read_pointer;
  end

  // no entry loaded in the cycle its cell leaves
  for (genvar l = 0; l < 4; l++) begin : g_left_check
    always_ff @(posedge clk) begin
      if (!rst_q) begin
        assert (!(leave[l] && entry_load[l][read_pointer[l]]));
      end
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_left
    assign left_queue[l] = entry_input[l][read_pointer_q[l]][1:0];
    assign left_desc[l] = entry_desc[l][read_pointer_q[l]];
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank_port
    logic [3:0]  pick;
    logic [3:0]  pick_q;
    logic        valid_q;
    logic [1:0]  port_queue;
    logic [63:0] port_desc;

    for (genvar l = 0; l < 4; l++) begin : g_lane_pick
      assign pick[l] = win[l] & (head_input[l][4:2] == b);
    end

    always_ff @(posedge clk) begin
      if (rst_q) begin
        pick_q <= '0;
        valid_q <= 1'b0;
      end else begin
        pick_q <= pick;
        valid_q <= |pick;
      end
    end

    always_comb begin
      port_queue = '0;
      port_desc = '0;
      for (int l = 0; l < 4; l++) begin
        port_queue = port_queue | ({2{pick_q[l]}} & left_queue[l]);
        port_desc = port_desc | ({64{pick_q[l]}} & left_desc[l]);
      end
    end

    assign wr_valid[b] = valid_q;
    assign wr_input[b] = port_queue;
    assign wr_desc[b] = port_desc;
  end

  // configuration packet at the head of lane 0
  assign cfg_valid = head_config;
  assign cfg_write = head_desc[0][63];
  assign cfg_select = head_desc[0][57:56];
  assign cfg_input = head_input[0];
  assign cfg_data = head_desc[0][47:16];
  assign cfg_tag = head_desc[0][7:0];

  // Removals are counted one cycle late, from registers, like the arrivals below. A late
  // removal only holds the count up for a cycle, so the enq_full bound still holds.
  logic [3:0] empty_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      empty_q <= '0;
    end else begin
      empty_q <= empty_fanout;
    end
  end

  always_comb begin
    empty_drops = '0;
    for (int l = 0; l < 4; l++) begin
      empty_drops = empty_drops + {2'd0, empty_q[l]};
    end
  end

  // Reads accepted and not yet returned. Lane 0 keeps one place so that a read always fits.
  logic [2:0] reads;
  logic [2:0] reads_next;
  logic       read_accept;

  assign read_accept = accept[0] & enq_type & ~enq_desc[63];
  assign reads_next = reads + {2'd0, read_accept} - {2'd0, rb_pop};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      reads <= '0;
    end else begin
      reads <= reads_next;
    end
  end

  // ready for the next cycle
  for (genvar l = 0; l < 4; l++) begin : g_ready
    logic [1:0] count;
    logic [1:0] count_next;
    logic       reads_allow;

    assign count = {1'b0, entry_valid[l][0]} + {1'b0, entry_valid[l][1]};
    assign count_next = count + {1'b0, accept[l]} - {1'b0, leave[l]};

    if (l == 0) begin : g_reserve
      assign reads_allow = reads_next < 3'd4;
    end else begin : g_free
      assign reads_allow = 1'b1;
    end

    // func_rst is looked at as well, so that ready is already low in the first cycle of an MBIST reset.
    always_ff @(posedge clk) begin
      ready_q[l] <= ~rst_q & ~func_rst & (count_next < 2'd2) & reads_allow;
    end
  end

  // queue occupancy
  // Transfers are counted one cycle late, from registers, so that the input pins land
  // in flops; the threshold of 25 allows for the four cells of the uncounted cycle.
  // Removals are decoded to their input before they are registered, so that each input's
  // counter sees only its own flops for them. Transfers are registered by their lane as they
  // arrive, because their decode would not fit behind the pins' input delay.
  logic [3:0]      port_cell;
  logic [3:0]      arrival_q;
  logic [3:0][4:0] arrival_input_q;

  assign port_cell[0] = accept[0] & ~enq_type;
  assign port_cell[3:1] = accept[3:1];

  always_ff @(posedge clk) begin
    if (rst_q)
      arrival_q <= '0;
    else
      arrival_q <= port_cell;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      arrival_input_q[l] <= enq_input[5*l +: 5];
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_input
    logic [5:0] occupancy;
    logic [5:0] occupancy_next;
    logic [2:0] arrivals;
    logic [2:0] removals;
    logic [3:0] empty_hit_q;
    logic       departed_q;

    always_ff @(posedge clk) begin
      if (rst_q) begin
        empty_hit_q <= '0;
        departed_q <= 1'b0;
      end else begin
        for (int l = 0; l < 4; l++) begin
          empty_hit_q[l] <= empty_fanout[l] & (head_input[l] == i);
        end
        departed_q <= matched[i] & (phase == 3'd7);
      end
    end

    always_comb begin
      arrivals = '0;
      removals = '0;
      for (int l = 0; l < 4; l++) begin
        arrivals = arrivals + {2'd0, arrival_q[l] & (arrival_input_q[l] == i)};
        removals = removals + {2'd0, empty_hit_q[l]};
      end
      removals = removals + {2'd0, departed_q};
      removals = removals + {2'd0, bank_drop_queue[i/4][i%4]};
    end

    assign occupancy_next = occupancy + {3'd0, arrivals} - {3'd0, removals};

    always_ff @(posedge clk) begin
      if (rst_q) begin
        occupancy <= '0;
        enq_full[i] <= 1'b0;
      end else begin
        occupancy <= occupancy_next;
        enq_full[i] <= occupancy_next >= 6'd25;
      end
    end
  end

endmodule
