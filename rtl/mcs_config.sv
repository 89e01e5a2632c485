// Configuration registers, drop counters and the readback queue.
// Writes go to shadow copies that become active at the slot boundary. Reads wait in a
// four-entry queue until lane 0 of the release stream has a free cycle, and at every slot
// start we mask just enough lane-0 inputs for the waiting reads to leave within that slot.
module mcs_config (
  input  logic             clk,
  input  logic             func_rst,
  input  logic             cfg_valid,
  input  logic             cfg_write,
  input  logic [1:0]       cfg_select,
  input  logic [4:0]       cfg_input,
  input  logic [31:0]      cfg_data,
  input  logic [7:0]       cfg_tag,
  input  logic [2:0]       empty_drops,
  input  logic [7:0]       bank_drop,
  input  logic [31:0]      matched,
  output logic [31:0]      enable_mask,
  output logic [63:0]      priority_level,
  output logic [31:0]      readback_mask,
  output logic             rb_valid,
  output logic [4:0]       rb_input,
  output logic [1:0]       rb_select,
  output logic [31:0]      rb_data,
  output logic [7:0]       rb_tag,
  output logic             rb_pop
);

  logic       rst_q;
  logic [2:0] phase;

  always_ff @(posedge clk) begin
    rst_q <= func_rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      phase <= '0;
    else
      phase <= phase + 3'd1;
  end

  // packet decode
  logic config_write;
  logic config_read;

  assign config_write = cfg_valid & cfg_write;
  assign config_read = cfg_valid & ~cfg_write;

  // shadow and active copies
  logic [31:0]      enable_shadow;
  logic [31:0][1:0] priority_shadow;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      enable_shadow <= '1;
      priority_shadow <= '0;
    end else if (config_write) begin
      if (cfg_select == 2'd0)
        enable_shadow <= cfg_data;
      if (cfg_select == 2'd1)
        priority_shadow[cfg_input] <= cfg_data[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      enable_mask <= '1;
      priority_level <= '0;
    end else if (phase == 3'd7) begin
      enable_mask <= enable_shadow;
      priority_level <= priority_shadow;
    end
  end

  // drop counters
  logic [15:0] full_drop_count;
  logic [15:0] empty_drop_count;
  logic [3:0]  full_drop_step;
  logic [16:0] full_drop_sum;
  logic [16:0] empty_drop_sum;
  logic        drop_clear;

  always_comb begin
    full_drop_step = '0;
    for (int b = 0; b < 8; b++) begin
      full_drop_step = full_drop_step + 4'(bank_drop[b]);
    end
  end

  assign full_drop_sum = {1'b0, full_drop_count} + 17'(full_drop_step);
  assign empty_drop_sum = {1'b0, empty_drop_count} + 17'(empty_drops);
  assign drop_clear = config_write & (cfg_select == 2'd2);

  always_ff @(posedge clk) begin
    if (rst_q | drop_clear) begin
      full_drop_count <= '0;
      empty_drop_count <= '0;
    end else begin
      full_drop_count <= full_drop_sum[16] ? 16'hffff : full_drop_sum[15:0];
      empty_drop_count <= empty_drop_sum[16] ? 16'hffff : empty_drop_sum[15:0];
    end
  end

  // read value
  logic [31:0] read_value;

  always_comb begin
    case (cfg_select)
      2'd0:    read_value = enable_shadow;
      2'd1:    read_value = {30'd0, priority_shadow[cfg_input]};
      2'd2:    read_value = {full_drop_count, empty_drop_count};
      default: read_value = '0;
    endcase
  end

  // readback queue
  // Entry 0 is always the head, so the readback fields leave straight from
  // flops. A pop shifts the queue down and a push fills the first free entry.
  logic [3:0][46:0] queue_entry;
  logic [2:0]       queue_count;
  logic [2:0]       count_after_pop;

  assign count_after_pop = queue_count - 3'(rb_pop);

  always_ff @(posedge clk) begin
    if (rst_q)
      queue_count <= '0;
    else
      queue_count <= count_after_pop + 3'(config_read && count_after_pop < 3'd4);
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (config_read && count_after_pop == 3'(entry))
        queue_entry[entry] <= {cfg_input, cfg_select, read_value, cfg_tag};
      else if (rb_pop && entry < 3)
        queue_entry[entry] <= queue_entry[entry + 1];
    end
  end

  assign rb_valid = queue_count != 3'd0;
  assign {rb_input, rb_select, rb_data, rb_tag} = queue_entry[0];

  // lane-0 inputs released in the last slot
  logic [7:0] lane_zero_busy;

  always_ff @(posedge clk) begin
    if (rst_q)
      lane_zero_busy <= '0;
    else if (phase == 3'd7) begin
      for (int bank = 0; bank < 8; bank++) begin
        lane_zero_busy[bank] <= matched[4 * bank];
      end
    end
  end

  // The release copies that the banks put on lane 0 are exactly these bits, so the pop is
  // decided here from flops rather than from the release bus across the die.
  assign rb_pop = rb_valid & ~lane_zero_busy[phase];

  // readback mask
  // Reads beyond the free lane-0 cycles are k - (8 - busy), that is k + busy - 8.
  logic [3:0] busy_count;
  logic [3:0] demand;
  logic [2:0] mask_count;
  logic [2:0] mask_start;
  logic [2:0] mask_offset;
  logic [31:0] mask_next;

  always_comb begin
    busy_count = '0;
    for (int bank = 0; bank < 8; bank++) begin
      busy_count = busy_count + 4'(lane_zero_busy[bank]);
    end
    demand = busy_count + 4'(queue_count);
    mask_count = demand > 4'd8 ? 3'(demand - 4'd8) : 3'd0;

    mask_next = '0;
    for (int bank = 0; bank < 8; bank++) begin
      mask_offset = 3'(bank) - mask_start;
      mask_next[4 * bank] = mask_offset < mask_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q || phase == 3'd7)
      readback_mask <= '0;
    else if (phase == 3'd0)
      readback_mask <= mask_next;
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      mask_start <= '0;
    else if (phase == 3'd0)
      mask_start <= mask_start + mask_count;
  end

endmodule
