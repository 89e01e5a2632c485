`timescale 1ns/1ps
// Self-checking testbench of mcs_top against the reference model
module mcs_tb;

  import mcs_model_pkg::*;
  import mcs_sram_fault_pkg::*;

  localparam int WINDOW_DEPTH = 3;
  localparam real TCK_PERIOD = 40.0;
  localparam int RESET_CYCLES = 8;
  localparam real TRST_NS = 40.0;

  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_CONTROL = 4'b1000;
  localparam bit [3:0] IR_STATUS = 4'b1001;
  localparam bit [3:0] IR_BYPASS = 4'b1111;
  localparam bit [31:0] IDCODE = 32'h14D5301F;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic [3:0]   enq_valid = '0;
  wire  [3:0]   enq_ready;
  logic         enq_type = 1'b0;
  logic [19:0]  enq_input = '0;
  logic [255:0] enq_desc = '0;
  wire  [31:0]  enq_full;
  wire          xbar_valid;
  wire  [191:0] xbar_sel;
  wire  [3:0]   rel_valid;
  wire          rel_type;
  wire  [19:0]  rel_input;
  wire  [63:0]  rel_ptr;
  wire  [127:0] rel_fanout;
  wire  [31:0]  rel_seq;

  mcs_top dut (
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
  real period_ns = 1.111;
  real clk_low_ns;
  real clk_high_ns;
  bit  clk_running = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    clk_low_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_high_ns = period_ns - clk_low_ns;
    forever begin
      #(clk_low_ns);
      if (clk_running) begin
        clk = 1'b1;
      end
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // tck falls on multiples of its period, later by any stretched low phase
  real tck_stretch_ns = 0.0;
  real tck_shift_ns = 0.0;

  initial begin
    forever begin
      #(TCK_PERIOD / 2.0) tck = ~tck;
      if (!tck && tck_stretch_ns > 0.0) begin
        #(tck_stretch_ns);
        tck_shift_ns += tck_stretch_ns;
        tck_stretch_ns = 0.0;
      end
    end
  end

  // failures
  int errors = 0;
  int max_errors = 1;
  string test_name = "workload";
  realtime watchdog_ns = 200000.0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    if (errors >= max_errors) begin
      $finish(0);
    end
  endfunction

  // xorshift generator, so that a seed repeats in every simulator
  bit [31:0] random_state = 32'h2545F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  mcs_model model = new(WINDOW_DEPTH);

  // ---------------------------------------------------------------------------------------------
  // Scoreboard

  typedef struct {
    bit [4:0]  input_number;
    bit [31:0] fanout;
    bit [7:0]  flow;
    bit [7:0]  sequence_tag;
  } cell_record_t;

  cell_record_t outstanding[int];
  int           flow_cells[int][$];
  longint       depart_slot[int];
  longint       accept_slot[int];
  int           accept_phase[int];
  longint       eligible_slot[int];
  longint       accepted_cells = 0;
  longint       released_cells = 0;
  longint       empty_dropped = 0;
  longint       full_dropped = 0;
  longint       lost_cells = 0;
  longint       max_lead_wait = 0;
  longint       max_broadcast_wait = -1;
  longint       broadcasts_departed = 0;
  longint       max_read_latency = 0;
  longint       readbacks_seen = 0;
  longint       count_from_slot = -1;
  longint       count_to_slot = -1;
  bit           first_accept_checked = 1;
  int           first_accepts = 0;
  int           departures_counted[32];

  typedef struct {
    bit [4:0]  input_number;
    bit [1:0]  select;
    bit [31:0] value;
    bit [7:0]  tag;
  } readback_value_t;

  readback_value_t readback_log[$];
  bit [191:0]      xbar_history[longint];
  longint          xbar_pulses = 0;
  longint          first_pulse_cycle = -1;
  longint          last_pulse_cycle = -1;
  longint          max_xbar_latency = 0;
  longint          slots_fully_matched = 0;
  longint          slots_counted = 0;

  function automatic int flow_key(bit [4:0] input_number, bit [7:0] flow);
    return {input_number, flow};
  endfunction

  function automatic void forget_cell(int pointer);
    cell_record_t record;
    int key;
    record = outstanding[pointer];
    key = flow_key(record.input_number, record.flow);
    for (int n = 0; n < flow_cells[key].size(); n++) begin
      if (flow_cells[key][n] == pointer) begin
        flow_cells[key].delete(n);
        break;
      end
    end
    outstanding.delete(pointer);
  endfunction

  function automatic void lose_all_cells();
    lost_cells += outstanding.size();
    outstanding.delete();
    flow_cells.delete();
  endfunction

  function automatic void score_model_events();
    foreach (model.events[n]) begin
      event_t item;
      int pointer;
      item = model.events[n];
      pointer = item.entry.desc[63:48];
      case (item.kind)
        EVENT_ACCEPT: begin
          cell_record_t record;
          // with offers in every cycle, the first transfer after a reset is in phase 1 of slot 0
          if (!first_accept_checked) begin
            first_accept_checked = 1;
            first_accepts++;
            if (offer_every_cycle && (item.slot != 0 || item.cycle != 1)) begin
              fail($sformatf("first transfer after reset in slot %0d cycle %0d", item.slot, item.cycle));
            end
          end
          if (outstanding.exists(pointer)) begin
            fail($sformatf("pointer %h accepted while still outstanding", pointer));
          end
          record.input_number = item.entry.input_number;
          record.fanout = fanout_of(item.entry.desc);
          record.flow = flow_of(item.entry.desc);
          record.sequence_tag = item.entry.desc[7:0];
          outstanding[pointer] = record;
          accept_slot[pointer] = item.slot;
          accept_phase[pointer] = item.cycle % 8;
          flow_cells[flow_key(record.input_number, record.flow)].push_back(pointer);
          accepted_cells++;
        end
        EVENT_DROP_EMPTY, EVENT_DROP_FULL: begin
          if (!outstanding.exists(pointer)) begin
            fail($sformatf("drop of unknown pointer %h", pointer));
          end else begin
            forget_cell(pointer);
          end
          if (item.kind == EVENT_DROP_EMPTY) begin
            empty_dropped++;
          end else begin
            full_dropped++;
          end
        end
        EVENT_DEPART: begin
          longint wait_slots;
          depart_slot[pointer] = item.slot;
          if (item.slot >= count_from_slot && item.slot < count_to_slot) begin
            departures_counted[item.entry.input_number]++;
          end
          eligible_slot[pointer] = item.entry.first_eligible_slot;
          wait_slots = item.slot - item.entry.lead_slot;
          if (item.entry.lead_slot >= 0 && wait_slots > max_lead_wait) begin
            max_lead_wait = wait_slots;
          end
          if (fanout_of(item.entry.desc) == '1) begin
            broadcasts_departed++;
            if (wait_slots > max_broadcast_wait) begin
              max_broadcast_wait = wait_slots;
            end
          end
        end
        EVENT_READBACK: begin
          readbacks_seen++;
          if (item.readback.deadline >= 0 && item.cycle > item.readback.deadline) begin
            fail($sformatf("readback returned %0d cycles after its bound", item.cycle - item.readback.deadline));
          end
          if (item.cycle - item.readback.enter_cycle > max_read_latency) begin
            max_read_latency = item.cycle - item.readback.enter_cycle;
          end
        end
        default: ;
      endcase
    end
  endfunction

  // Releases seen at the ports: a known cell, its whole descriptor, the oldest of its flow
  function automatic void score_releases();
    for (int l = 0; l < 4; l++) begin
      if (rel_valid[l] && !(l == 0 && rel_type)) begin
        int pointer;
        int key;
        cell_record_t record;
        pointer = rel_ptr[16 * l +: 16];
        if (!outstanding.exists(pointer)) begin
          fail($sformatf("lane %0d released pointer %h, which is not outstanding", l, pointer));
          continue;
        end
        record = outstanding[pointer];
        if (record.input_number != rel_input[5 * l +: 5] || record.fanout != rel_fanout[32 * l +: 32] ||
            record.sequence_tag != rel_seq[8 * l +: 8]) begin
          fail($sformatf("release of pointer %h does not carry its descriptor", pointer));
        end
        key = flow_key(record.input_number, record.flow);
        if (flow_cells[key].size() == 0 || flow_cells[key][0] != pointer) begin
          fail($sformatf("pointer %h of input %0d flow %0d released out of order", pointer, record.input_number,
                         record.flow));
        end
        forget_cell(pointer);
        released_cells++;
      end
    end
    if (rel_valid[0] && rel_type) begin
      readback_value_t item;
      item.input_number = rel_input[4:0];
      item.select = rel_ptr[1:0];
      item.value = rel_fanout[31:0];
      item.tag = rel_seq[7:0];
      readback_log.push_back(item);
    end
    if (xbar_valid) begin
      int count;
      count = 0;
      for (int o = 0; o < 32; o++) begin
        count += xbar_sel[6 * o + 5];
      end
      xbar_history[model.slot - 1] = xbar_sel;
      if (first_pulse_cycle < 0) begin
        first_pulse_cycle = model.cycle;
      end
      last_pulse_cycle = model.cycle;
      xbar_pulses++;
      slots_counted++;
      if (count == 32) begin
        slots_fully_matched++;
      end
      // a slot starts at its phase 0, and its configuration shows at the next phase 0
      if (model.cycle - slot_start_cycle > max_xbar_latency) begin
        max_xbar_latency = model.cycle - slot_start_cycle;
      end
      slot_start_cycle = model.cycle;
    end
  endfunction

  longint slot_start_cycle = 0;

  // Occupancy as enq_full counts it, from transfers at the pins, departures in xbar_sel and the
  // model's drops. enq_full in cycle k must show the count after the edge that ended k-2.
  int       port_count[32];
  bit [3:0] ready_before = '0;
  bit [31:0] full_before_cycle = '0;
  int       full_rises[32];
  int       full_falls[32];

  function automatic void clear_port_count();
    for (int i = 0; i < 32; i++) begin
      port_count[i] = 0;
    end
  endfunction

  function automatic void track_occupancy();
    bit [31:0] departed;
    for (int i = 0; i < 32; i++) begin
      if (enq_full[i] !== (port_count[i] >= 25)) begin
        fail($sformatf("enq_full[%0d] %b with %0d cells counted two edges back", i, enq_full[i], port_count[i]));
      end
      if (enq_full[i] && !full_before_cycle[i]) begin
        full_rises[i]++;
      end
      if (!enq_full[i] && full_before_cycle[i]) begin
        full_falls[i]++;
      end
    end
    full_before_cycle = enq_full;

    // events at the edge that ended the previous cycle
    for (int l = 0; l < 4; l++) begin
      if (enq_valid[l] && ready_before[l] && !(l == 0 && enq_type)) begin
        port_count[enq_input[5 * l +: 5]]++;
      end
    end
    departed = '0;
    if (xbar_valid) begin
      for (int o = 0; o < 32; o++) begin
        if (xbar_sel[6 * o + 5]) begin
          departed[xbar_sel[6 * o +: 5]] = 1'b1;
        end
      end
    end
    for (int i = 0; i < 32; i++) begin
      port_count[i] -= int'(departed[i]);
    end
    foreach (model.events[n]) begin
      if (model.events[n].kind == EVENT_DROP_EMPTY || model.events[n].kind == EVENT_DROP_FULL) begin
        port_count[model.events[n].entry.input_number]--;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Traffic generator

  typedef enum int {
    FANOUT_UNICAST,
    FANOUT_PERMUTATION,
    FANOUT_TABLE,
    FANOUT_MULTICAST
  } fanout_kind_t;

  typedef struct {
    bit [4:0]  input_number;
    bit [63:0] desc;
    bit        is_config;
    int        at_phase;
  } offer_t;

  bit           traffic_on = 0;
  int           lane_rate = 100;
  bit [3:0]     lane_set = 4'hF;
  bit [31:0]    input_set = '1;
  fanout_kind_t fanout_kind = FANOUT_UNICAST;
  bit [31:0]    fanout_table[32];
  int           permutation[32];
  int           flows = 1;
  bit           obey_full = 1;
  int           occupancy_limit = 32;
  int           config_rate = 0;
  int           config_write_rate = 50;
  int           reads_per_slot = 8;
  int           reads_this_slot = 0;
  int           empty_rate = 0;
  int           broadcast_rate = 0;
  bit           refused_offers = 1;
  bit           offer_every_cycle = 0;
  bit           lanes_held = 0;
  bit           all_lanes_next = 0;
  bit           burst_mark = 0;
  bit [2:0]     occupancy_seen[4];
  offer_t       directed[4][$];
  bit [15:0]    next_pointer = 0;
  bit [7:0]     sequence_counter[32][256];
  bit [7:0]     flow_codes[8] = '{8'h00, 8'h01, 8'h80, 8'h12, 8'hFF, 8'h40, 8'h24, 8'h08};

  bit [3:0]     driven_valid = '0;
  bit           driven_type = 1'b0;
  bit [19:0]    driven_input = '0;
  bit [255:0]   driven_desc = '0;

  function automatic bit [15:0] take_pointer();
    bit [15:0] pointer;
    if (next_pointer == 16'hFFFF) begin
      next_pointer = 0;
    end
    pointer = next_pointer;
    next_pointer++;
    return pointer;
  endfunction

  function automatic bit [31:0] pick_outputs(int size, bit [31:0] allowed);
    bit [31:0] chosen;
    int        available;
    chosen = '0;
    available = $countones(allowed);
    if (size > available) begin
      size = available;
    end
    while ($countones(chosen) < size) begin
      int o;
      o = random_below(32);
      if (allowed[o]) begin
        chosen[o] = 1'b1;
      end
    end
    return chosen;
  endfunction

  function automatic bit [31:0] make_fanout(int input_number);
    if (broadcast_rate > 0 && chance(broadcast_rate)) begin
      return '1;
    end
    case (fanout_kind)
      FANOUT_UNICAST: return pick_outputs(1, '1);
      FANOUT_PERMUTATION: return 32'd1 << permutation[input_number];
      FANOUT_TABLE: return fanout_table[input_number];
      default: begin
        int draw;
        int size;
        draw = random_below(100);
        if (draw < 30) begin
          size = 1;
        end else if (draw < 55) begin
          size = 2;
        end else if (draw < 80) begin
          size = 3 + random_below(2);
        end else if (draw < 95) begin
          size = 5 + random_below(4);
        end else begin
          size = 9 + random_below(24);
        end
        return pick_outputs(size, '1);
      end
    endcase
  endfunction

  function automatic bit [63:0] make_cell_desc(int input_number, bit [31:0] fanout, int flow_index);
    bit [7:0] flow;
    bit [7:0] tag;
    flow = flow_codes[flow_index % 8];
    tag = sequence_counter[input_number][flow];
    sequence_counter[input_number][flow] = tag + 8'd1;
    return {take_pointer(), fanout, flow, tag};
  endfunction

  function automatic bit [63:0] make_config_desc(bit write, bit [1:0] select, bit [31:0] data, bit [7:0] tag);
    bit [63:0] desc;
    desc = {random_word(), random_word()};
    desc[63] = write;
    desc[57:56] = select;
    desc[47:16] = data;
    desc[7:0] = tag;
    return desc;
  endfunction

  function automatic int choose_input(ref int planned[32]);
    int start;
    start = random_below(32);
    for (int n = 0; n < 32; n++) begin
      int i;
      i = (start + n * 7) % 32;
      if (input_set[i] && !(obey_full && model.enq_full[i]) && model.occupancy[i] + planned[i] < occupancy_limit) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void drive_garbage(int l);
    driven_valid[l] = 1'b1;
    driven_input[5 * l +: 5] = random_below(32);
    driven_desc[64 * l +: 64] = {16'hFFFF, random_word(), 16'h0001};
  endfunction

  function automatic void generate_offers(bit running);
    int planned[32];
    driven_valid = '0;
    driven_type = random_below(2);
    driven_input = {random_word(), random_word()};
    for (int w = 0; w < 8; w++) begin
      driven_desc[32 * w +: 32] = random_word();
    end
    for (int i = 0; i < 32; i++) begin
      planned[i] = 0;
    end
    if (running && model.phase == 0) begin
      reads_this_slot = 0;
    end

    if (running && burst_mark) begin
      for (int l = 0; l < 4; l++) begin
        occupancy_seen[l][model.lanes[l].size()] = 1'b1;
      end
      burst_mark = 0;
    end

    for (int l = 0; l < 4; l++) begin
      if (!running) begin
        if (traffic_on && refused_offers && (offer_every_cycle || chance(50))) begin
          drive_garbage(l);
        end
        continue;
      end

      // directed offers wait for ready and their phase
      if (directed[l].size() != 0) begin
        offer_t item;
        item = directed[l][0];
        if (model.enq_ready[l] && (item.at_phase < 0 || item.at_phase == model.phase)) begin
          driven_valid[l] = 1'b1;
          driven_input[5 * l +: 5] = item.input_number;
          driven_desc[64 * l +: 64] = item.desc;
          if (l == 0) begin
            driven_type = item.is_config;
          end
          void'(directed[l].pop_front());
        end
        continue;
      end

      if (!traffic_on || lanes_held || !lane_set[l]) begin
        continue;
      end
      if (!(all_lanes_next || chance(lane_rate))) begin
        continue;
      end
      if (!model.enq_ready[l]) begin
        if (refused_offers) begin
          drive_garbage(l);
        end
        continue;
      end

      // configuration packets on lane 0
      if (l == 0 && config_rate > 0 && reads_this_slot < reads_per_slot && chance(config_rate)) begin
        bit        write;
        bit [1:0]  select;
        bit [31:0] data;
        write = chance(config_write_rate);
        select = random_below(4);
        data = random_word();
        if (write && select == 2'd0) begin
          data = '1;
          if (chance(50)) begin
            data[random_below(32)] = 1'b0;
          end
        end
        if (!write) begin
          reads_this_slot++;
        end
        driven_valid[0] = 1'b1;
        driven_type = 1'b1;
        driven_input[4:0] = random_below(32);
        driven_desc[63:0] = make_config_desc(write, select, data, random_word());
        continue;
      end

      begin
        int i;
        bit [31:0] fanout;
        i = choose_input(planned);
        if (i < 0) begin
          continue;
        end
        planned[i]++;
        fanout = (empty_rate > 0 && chance(empty_rate)) ? 32'd0 : make_fanout(i);
        driven_valid[l] = 1'b1;
        if (l == 0) begin
          driven_type = 1'b0;
        end
        driven_input[5 * l +: 5] = i;
        driven_desc[64 * l +: 64] = make_cell_desc(i, fanout, random_below(flows));
      end
    end
    all_lanes_next = 0;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Core domain: model step, comparison of every output in every cycle, resets

  typedef enum int {
    CORE_RESET,
    CORE_WAKE,
    CORE_RUN
  } core_state_t;

  core_state_t core_state = CORE_RESET;
  int          reset_age = 0;
  int          wake_edges = 0;
  bit          rst_hold = 1;
  int          rst_pulse_request = 0;
  int          rst_pulse_left = 0;
  bit          mbist_window = 0;
  bit          in_mbist = 0;
  longint      bench_cycle = 0;
  longint      mbist_entry_cycle = 0;
  realtime     mbist_entry_time = 0;
  realtime     mbist_exit_time = 0;
  int          mbist_entries = 0;
  int          mbist_exits = 0;
  int          core_wakes = 0;
  int          last_wake_edges = 0;

  function automatic string output_difference();
    if (enq_ready !== model.enq_ready) begin
      return $sformatf("enq_ready %h, expected %h", enq_ready, model.enq_ready);
    end
    if (enq_full !== model.enq_full) begin
      return $sformatf("enq_full %h, expected %h", enq_full, model.enq_full);
    end
    if (xbar_valid !== model.xbar_valid) begin
      return $sformatf("xbar_valid %b, expected %b", xbar_valid, model.xbar_valid);
    end
    if (xbar_sel !== model.xbar_sel) begin
      for (int o = 0; o < 32; o++) begin
        if (xbar_sel[6 * o +: 6] !== model.xbar_sel[6 * o +: 6]) begin
          return $sformatf("xbar_sel of output %0d %h, expected %h", o, xbar_sel[6 * o +: 6],
                           model.xbar_sel[6 * o +: 6]);
        end
      end
    end
    if (rel_valid !== model.rel_valid || rel_type !== model.rel_type) begin
      return $sformatf("rel_valid %b rel_type %b, expected %b %b", rel_valid, rel_type, model.rel_valid,
                       model.rel_type);
    end
    for (int l = 0; l < 4; l++) begin
      if (rel_input[5 * l +: 5] !== model.rel_input[5 * l +: 5] || rel_ptr[16 * l +: 16] !== model.rel_ptr[16 * l +: 16] ||
          rel_fanout[32 * l +: 32] !== model.rel_fanout[32 * l +: 32] || rel_seq[8 * l +: 8] !== model.rel_seq[8 * l +: 8]) begin
        return $sformatf("release lane %0d input %h ptr %h fanout %h seq %h, expected %h %h %h %h", l,
                         rel_input[5 * l +: 5], rel_ptr[16 * l +: 16], rel_fanout[32 * l +: 32], rel_seq[8 * l +: 8],
                         model.rel_input[5 * l +: 5], model.rel_ptr[16 * l +: 16], model.rel_fanout[32 * l +: 32],
                         model.rel_seq[8 * l +: 8]);
      end
    end
    return "";
  endfunction

  function automatic string reset_difference(bit all_outputs);
    if (enq_ready !== 4'h0) begin
      return $sformatf("enq_ready %h in reset", enq_ready);
    end
    if (!all_outputs) begin
      return "";
    end
    if (enq_full !== '0 || xbar_valid !== 1'b0 || xbar_sel !== '0) begin
      return $sformatf("enq_full %h xbar_valid %b xbar_sel %h in reset", enq_full, xbar_valid, xbar_sel);
    end
    if (rel_valid !== '0 || rel_type !== 1'b0 || rel_input !== '0 || rel_ptr !== '0 || rel_fanout !== '0 ||
        rel_seq !== '0) begin
      return "release stream not idle in reset";
    end
    return "";
  endfunction

  // resets that found cells in the enqueue's and in the banks' write registers
  int resets_in_enqueue_stage[2] = '{0, 0};
  int resets_in_bank_stage[2] = '{0, 0};

  // 1: a cell in an enqueue write register only, 2: in a bank write register only, 3: both
  int reset_when_stage = 0;

  function automatic bit enqueue_stage_busy();
    for (int b = 0; b < 8; b++) begin
      if (model.write_busy[b]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit bank_stage_busy();
    for (int b = 0; b < 8; b++) begin
      if (model.bank_busy[b]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit write_stage_is(int stage);
    case (stage)
      1: return enqueue_stage_busy() && !bank_stage_busy();
      2: return bank_stage_busy() && !enqueue_stage_busy();
      default: return enqueue_stage_busy() && bank_stage_busy();
    endcase
  endfunction

  function automatic void enter_reset(bit by_mbist);
    resets_in_enqueue_stage[by_mbist] += int'(enqueue_stage_busy());
    resets_in_bank_stage[by_mbist] += int'(bank_stage_busy());

    core_state = CORE_RESET;
    reset_age = 0;
    in_mbist = by_mbist;
    mbist_window = 0;
    lose_all_cells();
    model.reset();
    clear_port_count();
    full_before_cycle = '0;
    if (by_mbist) begin
      mbist_entries++;
      mbist_entry_cycle = bench_cycle;
      mbist_entry_time = $realtime;
    end
  endfunction

  function automatic void wake_model();
    string difference;
    model.reset();
    model.step('0, 1'b0, '0, '0);
    clear_port_count();
    first_accept_checked = 0;
    core_state = CORE_RUN;
    core_wakes++;
    last_wake_edges = wake_edges;
    slot_start_cycle = model.cycle - 1;
    if (in_mbist) begin
      mbist_exits++;
      mbist_exit_time = $realtime;
      if (bench_cycle - mbist_entry_cycle < 1280) begin
        fail($sformatf("MBIST held the core for %0d cycles only", bench_cycle - mbist_entry_cycle));
      end
    end
    in_mbist = 0;
    difference = output_difference();
    if (difference != "") begin
      fail({"first cycle out of reset: ", difference});
    end
    all_lanes_next = 1;
  endfunction

  always @(negedge clk) begin
    string difference;
    bench_cycle++;

    case (core_state)
      CORE_RUN: begin
        model.step(driven_valid, driven_type, driven_input, driven_desc);
        difference = output_difference();
        if (difference != "") begin
          if (mbist_window && enq_ready === 4'h0) begin
            enter_reset(1);
          end else begin
            fail($sformatf("cycle %0d slot %0d phase %0d: %s", model.cycle, model.slot, model.phase, difference));
          end
        end else begin
          track_occupancy();
          score_model_events();
          score_releases();
        end
      end
      CORE_RESET: begin
        reset_age++;
        if (in_mbist && rst_n && enq_ready === 4'hF) begin
          wake_model();
        end else begin
          difference = reset_difference(reset_age >= 4);
          if (difference != "") begin
            fail(difference);
          end
        end
      end
      default: begin
        wake_edges++;
        if (enq_ready === 4'hF && (test_mode ? wake_edges == 3 : wake_edges == 4 || wake_edges == 5)) begin
          wake_model();
        end else begin
          difference = reset_difference(1);
          if (difference != "") begin
            fail($sformatf("%0d edges after rst_n rose: %s", wake_edges, difference));
          end else if (wake_edges >= (test_mode ? 3 : 5)) begin
            fail($sformatf("enq_ready did not rise by edge %0d after rst_n rose", test_mode ? 3 : 5));
          end
        end
      end
    endcase

    if (reset_when_stage != 0 && core_state == CORE_RUN && rst_n && write_stage_is(reset_when_stage)) begin
      rst_pulse_request = RESET_CYCLES;
      reset_when_stage = 0;
    end

    // rst_n changes only here, half a cycle away from the edges
    if (!rst_n) begin
      if (rst_pulse_left > 0) begin
        rst_pulse_left--;
      end
      if (!rst_hold && rst_pulse_left == 0) begin
        rst_n = 1'b1;
        core_state = CORE_WAKE;
        wake_edges = 0;
        in_mbist = 0;
      end
    end else if (rst_hold || rst_pulse_request > 0) begin
      rst_pulse_left = rst_pulse_request;
      rst_pulse_request = 0;
      rst_n = 1'b0;
      enter_reset(0);
      #0.05;
      if (enq_ready !== 4'h0) begin
        fail("enq_ready not forced low by rst_n");
      end
    end

    generate_offers(core_state == CORE_RUN);
    enq_valid = driven_valid;
    enq_type = driven_type;
    enq_input = driven_input;
    enq_desc = driven_desc;
    ready_before = enq_ready;
  end

  // ---------------------------------------------------------------------------------------------
  // TAP mirror: tdo checked at every rising tck edge, and only allowed to change on a falling one

  typedef enum int {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TLR;
  bit [3:0]   tap_ir = IR_IDCODE;
  bit [3:0]   ir_shift = '0;
  bit [31:0]  dr_shift = '0;
  bit [31:0]  dr_known = '0;
  int         dr_length = 1;
  bit         tap_start = 0;
  bit         tdo_expected = 0;
  bit         tdo_known = 1;
  bit         tap_armed = 0;
  bit         arc_seen[16][2];
  realtime    trst_fall_time = -1.0;
  int         trst_hold = 2;
  realtime    update_dr_time = 0;
  realtime    capture_dr_time = 0;
  longint     update_dr_cycle = 0;
  bit         start_rose = 0;
  event       update_dr_entered;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TLR: return mode ? TLR : RTI;
      RTI: return mode ? SELECT_DR : RTI;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RTI;
      SELECT_IR: return mode ? TLR : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RTI;
    endcase
  endfunction

  function automatic void tap_mirror_reset();
    tap_state = TLR;
    tap_ir = IR_IDCODE;
    tap_start = 0;
    tdo_expected = 0;
    tdo_known = 1;
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_mirror_reset();
      trst_fall_time = $realtime;
      trst_hold = 2;
    end else if (trst_hold != 0) begin
      // the release of trst_n takes two rising tck edges
      trst_hold--;
      tap_mirror_reset();
    end else begin
      if (tap_armed && tdo_known && tdo !== tdo_expected) begin
        fail($sformatf("tdo %b in TAP state %s, expected %b", tdo, tap_state.name(), tdo_expected));
      end
      case (tap_state)
        TLR: begin
          tap_ir = IR_IDCODE;
          tap_start = 0;
        end
        CAPTURE_DR: begin
          capture_dr_time = $realtime;
          dr_known = '1;
          case (tap_ir)
            IR_IDCODE: begin
              dr_length = 32;
              dr_shift = IDCODE;
            end
            IR_CONTROL: begin
              dr_length = 1;
              dr_shift = {31'd0, tap_start};
            end
            IR_STATUS: begin
              dr_length = 10;
              dr_shift = '0;
              dr_known = '0;
            end
            default: begin
              dr_length = 1;
              dr_shift = '0;
            end
          endcase
        end
        SHIFT_DR: begin
          dr_shift = dr_shift >> 1;
          dr_known = dr_known >> 1;
          dr_shift[dr_length - 1] = tdi;
          dr_known[dr_length - 1] = 1'b1;
        end
        CAPTURE_IR: ir_shift = 4'b0101;
        SHIFT_IR: ir_shift = {tdi, ir_shift[3:1]};
        UPDATE_IR: ;
        default: ;
      endcase
      arc_seen[tap_state][tms] = 1'b1;
      tap_state = tap_next(tap_state, tms);
      if (tap_state == UPDATE_DR) begin
        update_dr_time = $realtime;
        update_dr_cycle = bench_cycle;
        if (tap_ir == IR_CONTROL) begin
          start_rose = !tap_start && dr_shift[0];
          tap_start = dr_shift[0];
        end
        ->update_dr_entered;
      end
      if (tap_state == UPDATE_IR) begin
        tap_ir = ir_shift;
      end
    end
  end

  always @(negedge tck) begin
    if (trst_n) begin
      tdo_known = 1;
      if (tap_state == SHIFT_DR) begin
        tdo_expected = dr_shift[0];
        tdo_known = dr_known[0];
      end else if (tap_state == SHIFT_IR) begin
        tdo_expected = ir_shift[0];
      end else begin
        tdo_expected = 0;
      end
    end
  end

  always @(tdo) begin
    if (tap_armed && trst_n === 1'b1 && $realtime != trst_fall_time) begin
      realtime offset;
      offset = $realtime - tck_shift_ns - TCK_PERIOD * $floor(($realtime - tck_shift_ns) / TCK_PERIOD);
      if (offset > 0.001 && offset < TCK_PERIOD - 0.001) begin
        fail("tdo changed away from a falling tck edge");
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // TAP driver

  task automatic tap_clock(input bit mode, input bit data, output bit seen);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    seen = tdo;
  endtask

  // The state is read at the falling edge, after the mirror has taken the last rising one.
  task automatic tap_walk(input bit mode);
    @(negedge tck);
    tms = mode;
    tdi = (tap_state == SHIFT_IR) ? 1'b1 : random_below(2);
    @(posedge tck);
  endtask

  task automatic tap_move(input bit mode);
    bit seen;
    tap_clock(mode, random_below(2), seen);
  endtask

  task automatic tap_idle(input int count);
    repeat (count) tap_move(0);
  endtask

  task automatic tap_reset_by_tms();
    repeat (5) tap_move(1);
    tap_move(0);
  endtask

  // from Run-Test/Idle back to it
  task automatic tap_ir_scan(input bit [3:0] code, output bit [3:0] captured);
    bit seen;
    tap_move(1);
    tap_move(1);
    tap_move(0);
    tap_move(0);
    for (int b = 0; b < 4; b++) begin
      tap_clock(b == 3, code[b], seen);
      captured[b] = seen;
    end
    tap_move(1);
    tap_move(0);
  endtask

  task automatic tap_dr_scan(input int length, input bit [31:0] data, output bit [31:0] captured);
    bit seen;
    captured = '0;
    tap_move(1);
    tap_move(0);
    tap_move(0);
    for (int b = 0; b < length; b++) begin
      tap_clock(b == length - 1, data[b], seen);
      captured[b] = seen;
    end
    tap_move(1);
    tap_move(0);
  endtask

  task automatic tap_instruction(input bit [3:0] code);
    bit [3:0] captured;
    tap_ir_scan(code, captured);
    if (captured != 4'b0101) begin
      fail($sformatf("IR captured %b, expected 0101", captured));
    end
  endtask

  task automatic read_idcode(input bit select);
    bit [31:0] value;
    if (select) begin
      tap_instruction(IR_IDCODE);
    end
    tap_dr_scan(32, random_word(), value);
    if (value != IDCODE) begin
      fail($sformatf("IDCODE %h, expected %h", value, IDCODE));
    end
  endtask

  task automatic write_start(input bit value);
    bit [31:0] captured;
    tap_instruction(IR_CONTROL);
    tap_dr_scan(1, {31'd0, value}, captured);
  endtask

  task automatic read_status(output bit [9:0] status);
    bit [31:0] captured;
    tap_instruction(IR_STATUS);
    tap_dr_scan(10, random_word(), captured);
    status = captured[9:0];
  endtask

  task automatic expect_status(input bit [9:0] expected, input string context_text);
    bit [9:0] status;
    read_status(status);
    if (status != expected) begin
      fail($sformatf("%s: MBIST status %b, expected %b", context_text, status, expected));
    end
  endtask

  // Capture-DR of the status at the first rising tck edge at or after a given time. A DR scan
  // from Run-Test/Idle captures at its third edge.
  task automatic expect_status_at(input realtime when, input bit [9:0] expected, input string context_text);
    bit [31:0] captured;
    if (tap_ir != IR_STATUS) begin
      tap_instruction(IR_STATUS);
    end
    while ($realtime + 3.0 * TCK_PERIOD < when) begin
      tap_move(0);
    end
    tap_dr_scan(10, random_word(), captured);
    if (capture_dr_time < when || capture_dr_time >= when + TCK_PERIOD) begin
      fail($sformatf("%s: status captured at %0.1f ns, not at the first edge after %0.1f ns", context_text,
                     capture_dr_time, when));
    end
    if (captured[9:0] != expected) begin
      fail($sformatf("%s: MBIST status %b, expected %b", context_text, captured[9:0], expected));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Test helpers

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic slots(input int count);
    cycles(8 * count);
  endtask

  task automatic wait_running(input int limit);
    int waited;
    waited = 0;
    while (core_state != CORE_RUN) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("core did not come out of reset");
        return;
      end
    end
  endtask

  // A minimum-length reset as soon as the write registers hold cells as asked
  task automatic reset_at_write_stage(input int stage);
    int waited;
    reset_when_stage = stage;
    waited = 0;
    while (reset_when_stage != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("the write registers never held cells as case %0d asks", stage));
        reset_when_stage = 0;
        return;
      end
    end
    lanes_held = 0;
    @(posedge clk);
    while (rst_pulse_request != 0 || rst_pulse_left != 0 || !rst_n) begin
      @(posedge clk);
    end
    wait_running(20);
  endtask

  // test_mode changes only while clk is stopped, and tck is low too so that the TAP's clock mux
  // makes no edge
  task automatic set_test_mode(input bit value);
    @(negedge clk);
    clk_running = 0;
    @(negedge tck);
    #1.0;
    test_mode = value;
    #1.0;
    clk_running = 1;
  endtask

  task automatic pulse_rst(input int length);
    rst_pulse_request = length;
    @(posedge clk);
    while (rst_pulse_request != 0 || rst_pulse_left != 0 || !rst_n) begin
      @(posedge clk);
    end
  endtask

  // The controller stays in Test-Logic-Reset for two rising tck edges after the
  // release, then the first access moves it to Run-Test/Idle.
  task automatic pulse_trst();
    trst_n = 1'b0;
    #(TRST_NS);
    trst_n = 1'b1;
    tap_move(1);
    tap_move(1);
    tap_move(0);
  endtask

  task automatic wait_directed(input int limit);
    int waited;
    waited = 0;
    while (directed[0].size() + directed[1].size() + directed[2].size() + directed[3].size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("directed offers were not taken");
        return;
      end
    end
    cycles(1);
  endtask

  task automatic wait_lanes_empty();
    int waited;
    waited = 0;
    while (core_state == CORE_RUN && !model.lanes_empty()) begin
      @(posedge clk);
      waited++;
      if (waited > 64) begin
        fail("lane buffers did not drain");
        return;
      end
    end
  endtask

  function automatic int send_cell(int lane, int input_number, bit [31:0] fanout, int flow_index, int at_phase);
    offer_t item;
    item.input_number = input_number;
    item.desc = make_cell_desc(input_number, fanout, flow_index);
    item.is_config = 0;
    item.at_phase = at_phase;
    directed[lane].push_back(item);
    return item.desc[63:48];
  endfunction

  function automatic void send_config(bit write, bit [1:0] select, int input_number, bit [31:0] data, bit [7:0] tag,
                                      int at_phase);
    offer_t item;
    item.input_number = input_number;
    item.desc = make_config_desc(write, select, data, tag);
    item.is_config = 1;
    item.at_phase = at_phase;
    directed[0].push_back(item);
  endfunction

  task automatic config_write(bit [1:0] select, int input_number, bit [31:0] data);
    send_config(1, select, input_number, data, random_word(), -1);
    wait_directed(200);
  endtask

  // Read a register and compare the readback with what the test knows it holds
  task automatic config_read(bit [1:0] select, int input_number, bit [31:0] expected);
    int  waited;
    bit [7:0] tag;
    readback_value_t seen;
    tag = random_word();
    readback_log.delete();
    send_config(0, select, input_number, '0, tag, -1);
    wait_directed(200);
    waited = 0;
    while (readback_log.size() == 0) begin
      @(posedge clk);
      waited++;
      if (waited > 64) begin
        fail("readback did not return");
        return;
      end
    end
    seen = readback_log.pop_front();
    if (seen.value != expected || seen.select != select || seen.tag != tag || seen.input_number != input_number) begin
      fail($sformatf("readback of select %0d input %0d gave %h tag %h, expected %h tag %h", select, input_number,
                     seen.value, seen.tag, expected, tag));
    end
  endtask

  task automatic traffic_off();
    traffic_on = 0;
    config_rate = 0;
    broadcast_rate = 0;
    empty_rate = 0;
  endtask

  task automatic default_traffic();
    traffic_on = 1;
    lane_rate = 100;
    lane_set = 4'hF;
    input_set = '1;
    fanout_kind = FANOUT_UNICAST;
    flows = 1;
    obey_full = 1;
    occupancy_limit = 32;
    config_rate = 0;
    config_write_rate = 50;
    reads_per_slot = 8;
    empty_rate = 0;
    broadcast_rate = 0;
    refused_offers = 1;
  endtask

  // Every accepted record has left, apart from the drops the model named
  task automatic drain(input int limit_slots);
    int waited;
    traffic_off();
    wait_directed(8 * limit_slots);
    if (core_state == CORE_RUN && model.shadow_enable != '1) begin
      config_write(0, 0, '1);
    end
    waited = 0;
    while (core_state == CORE_RUN && (!model.idle() || outstanding.size() != 0)) begin
      @(posedge clk);
      waited++;
      if (waited > 8 * limit_slots) begin
        fail($sformatf("%0d cells still outstanding after %0d slots, %0d of them inside the design", outstanding.size(),
                       limit_slots, model.cells_inside()));
        return;
      end
    end
    cycles(16);
    if (outstanding.size() != 0) begin
      fail($sformatf("%0d cells never left", outstanding.size()));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // MBIST helpers

  localparam bit [9:0] STATUS_PASS = 10'b00_0000_0001;
  localparam bit [9:0] STATUS_ABORTED = 10'b00_0000_0010;

  realtime mbist_start_time = 0;
  longint  start_latency = -1;

  function automatic bit [9:0] status_fail(int macro);
    return 10'b1 | (10'b100 << macro);
  endfunction

  function automatic void plant_fault(int macro);
    fault_address = random_below(128);
    fault_bit = random_below(64);
    fault_value = random_below(2);
    fault_macro = macro;
  endfunction

  // Lanes go quiet first, so that the model expects ready on every lane when the run takes the core
  task automatic start_mbist(input int fault = -1);
    int waited;
    write_start(0);
    lanes_held = 1;
    wait_lanes_empty();
    cycles(2);
    mbist_window = 1;
    write_start(1);
    mbist_start_time = update_dr_time;
    waited = 0;
    while (!in_mbist && core_state == CORE_RUN) begin
      @(posedge clk);
      waited++;
      if (waited > 200) begin
        fail("MBIST did not start after start rose");
        break;
      end
    end
    if (in_mbist) begin
      start_latency = mbist_entry_cycle - update_dr_cycle;
      if (fault >= 0) begin
        plant_fault(fault);
      end
    end
    lanes_held = 0;
  endtask

  task automatic finish_mbist();
    wait_running(2400);
    fault_macro = -1;
    if (mbist_exit_time - mbist_start_time > 2000.0) begin
      fail($sformatf("MBIST took %0.1f ns", mbist_exit_time - mbist_start_time));
    end
  endtask

  task automatic wait_until_time(realtime when);
    while ($realtime < when) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_phase(int phase);
    @(posedge clk);
    while (core_state != CORE_RUN || model.phase != phase) begin
      @(posedge clk);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Runs timed against the rising clk edge at which the core becomes done

  localparam int RUN_EDGES = 1286;

  realtime start_rise_time = 0;
  realtime done_time = 0;

  function automatic bit same_time(realtime a, realtime b);
    return a - b < 0.002 && b - a < 0.002;
  endfunction

  // Steps 2 to 4 of the procedure. Done is the 1,286th rising clk edge, counted from the first one
  // after the start bit rises.
  task automatic start_timed_run();
    bit [31:0] captured;
    tap_instruction(IR_CONTROL);
    tap_dr_scan(1, 32'd0, captured);
    mbist_window = 1;
    fork
      tap_dr_scan(1, 32'd1, captured);
      begin
        @(update_dr_entered);
        @(negedge tck);
        start_rise_time = $realtime;
        @(posedge clk);
        done_time = $realtime + (RUN_EDGES - 1) * (clk_low_ns + clk_high_ns);
      end
    join
    mbist_start_time = update_dr_time;
  endtask

  // Idle in Run-Test/Idle until the next falling tck edge is at the given time. One low phase of
  // tck is stretched for it, as a tester may stop tck while it is low.
  task automatic idle_until_fall(input realtime fall_time);
    longint period_ps;
    longint gap_ps;
    period_ps = longint'(TCK_PERIOD * 1000.0);
    tap_move(0);
    gap_ps = longint'((fall_time - $realtime - TCK_PERIOD / 2.0) * 1000.0);
    if (gap_ps < 0 || (gap_ps < period_ps && gap_ps != 0)) begin
      fail($sformatf("no falling tck edge can be placed at %0.3f ns", fall_time));
      return;
    end
    tck_stretch_ns = (gap_ps % period_ps) / 1000.0;
    while ($realtime + TCK_PERIOD / 2.0 < fall_time - 0.001) begin
      tap_move(0);
    end
  endtask

  // The controller passes the first two rising tck edges after the release in Test-Logic-Reset,
  // and tms low at the third takes it to Run-Test/Idle.
  task automatic trst_at(input realtime when, input realtime length);
    if (when > $realtime) begin
      #(when - $realtime);
    end
    trst_n = 1'b0;
    #(length);
    trst_n = 1'b1;
    tap_idle(3);
  endtask

  // rst_n falls at the first falling clk edge after the given time
  task automatic rst_at(input realtime when, output realtime fall_time);
    if (when > $realtime) begin
      #(when - $realtime);
    end
    fork
      pulse_rst(RESET_CYCLES);
      begin
        @(negedge rst_n);
        fall_time = $realtime;
      end
    join
  endtask

  task automatic expect_clean_run(input string context_text);
    start_mbist();
    finish_mbist();
    wait_until_time(mbist_start_time + 2000.0);
    expect_status(STATUS_PASS, context_text);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    longint writes_before[8];
    longint reads_before[8];
    int     busy_slots;

    // inputs 0-15 in pairs on eight output pairs, inputs 16-31 in fours on four output quads
    for (int i = 0; i < 16; i++) begin
      fanout_table[i] = 32'h3 << (2 * (i % 8));
      fanout_table[16 + i] = 32'hF << (16 + 4 * (i % 4));
    end
    default_traffic();
    fanout_kind = FANOUT_TABLE;
    flows = 4;
    occupancy_limit = 12;
    slots(40);

    xbar_pulses = 0;
    slots_counted = 0;
    slots_fully_matched = 0;
    first_pulse_cycle = -1;
    for (int b = 0; b < 8; b++) begin
      writes_before[b] = model.bank_writes[b];
      reads_before[b] = model.bank_reads[b];
    end
    busy_slots = 400;
    slots(busy_slots);
    if (slots_fully_matched != slots_counted) begin
      fail($sformatf("%0d of %0d slots matched all 32 outputs", slots_fully_matched, slots_counted));
    end
    for (int b = 0; b < 8; b++) begin
      if (model.bank_writes[b] - writes_before[b] < busy_slots / 4 || model.bank_reads[b] - reads_before[b] < busy_slots / 4) begin
        fail($sformatf("bank %0d wrote %0d and read %0d words in %0d slots", b, model.bank_writes[b] - writes_before[b],
                       model.bank_reads[b] - reads_before[b], busy_slots));
      end
    end
    $display("FIGURE slot_cycles %0.3f", real'(last_pulse_cycle - first_pulse_cycle) / real'(xbar_pulses - 1));
    $display("FIGURE xbar_latency_cycles %0d", max_xbar_latency);
    if (last_pulse_cycle - first_pulse_cycle != 8 * (xbar_pulses - 1) || max_xbar_latency != 8) begin
      fail("configurations not one per eight cycles");
    end
    drain(64);
  endtask

  task automatic test_unicast();
    longint windows;
    longint eligible;
    real    mean;

    // queues filled to the threshold first, so that every window and prefetch register stays full
    config_write(0, 0, '0);
    default_traffic();
    flows = 8;
    slots(36);
    config_write(0, 0, '1);
    slots(4);
    windows = model.busy_windows;
    eligible = model.busy_eligible;
    slots(120);
    windows = model.busy_windows - windows;
    eligible = model.busy_eligible - eligible;
    mean = real'(eligible) / real'(windows);
    $display("FIGURE eligible_per_busy_window %0.3f", mean);
    if (windows < 1000 || eligible != WINDOW_DEPTH * windows) begin
      fail($sformatf("%0.3f eligible entries per busy window over %0d windows", mean, windows));
    end
    drain(64);
  endtask

  task automatic test_multicast();
    int     first;
    int     second;
    int     broadcast;
    int     cells[$];
    longint both;

    // input 0 alone on output 5 moves the level-0 pointer to 1
    first = send_cell(0, 0, 32'h20, 0, -1);
    drain(16);

    // then inputs 0 and 1 both lead with {5, 6}
    first = send_cell(0, 0, 32'h60, 0, 1);
    second = send_cell(1, 1, 32'h60, 0, 1);
    drain(16);
    both = eligible_slot[first] > eligible_slot[second] ? eligible_slot[first] : eligible_slot[second];
    if (depart_slot[first] > both + 1 || depart_slot[second] > both + 1 || depart_slot[second] != both) begin
      fail($sformatf("cells for {5, 6} left in slots %0d and %0d, both eligible in %0d", depart_slot[first],
                     depart_slot[second], both));
    end

    // a broadcast on input 0 with alternating unicasts behind it, inputs 1 and 2 saturating 5 and 6
    default_traffic();
    input_set = 32'h6;
    lane_set = 4'h7;
    fanout_kind = FANOUT_TABLE;
    fanout_table[1] = 32'h20;
    fanout_table[2] = 32'h40;
    slots(6);
    max_broadcast_wait = -1;
    broadcast = send_cell(3, 0, '1, 0, -1);
    for (int n = 0; n < 12; n++) begin
      void'(send_cell(3, 0, (n % 2) ? 32'h40 : 32'h20, 1 + n % 2, -1));
    end
    slots(40);
    if (!depart_slot.exists(broadcast) || max_broadcast_wait > 31) begin
      fail($sformatf("broadcast behind unicast pressure waited %0d slots", max_broadcast_wait));
    end
    drain(80);

    // random multicast, every leading record matched within 32 slots
    default_traffic();
    fanout_kind = FANOUT_MULTICAST;
    flows = 4;
    lane_rate = 60;
    occupancy_limit = 10;
    max_lead_wait = 0;
    slots(250);
    drain(200);
    if (max_lead_wait > 31) begin
      fail($sformatf("a leading multicast cell waited %0d slots", max_lead_wait));
    end

    // broadcast wait under full unicast load
    default_traffic();
    flows = 4;
    broadcast_rate = 2;
    max_broadcast_wait = -1;
    broadcasts_departed = 0;
    slots(300);
    drain(400);
    $display("FIGURE broadcast_wait_slots %0d", max_broadcast_wait);
    if (broadcasts_departed < 20 || max_broadcast_wait > 31) begin
      fail($sformatf("%0d broadcasts, longest wait %0d slots", broadcasts_departed, max_broadcast_wait));
    end

    // the record that moves up from the prefetch register is the only one that fits
    config_write(0, 0, ~32'h3);
    cells.push_back(send_cell(1, 5, 32'h1, 0, -1));
    cells.push_back(send_cell(1, 5, 32'h2, 1, -1));
    cells.push_back(send_cell(1, 5, 32'h1, 2, -1));
    cells.push_back(send_cell(1, 5, 32'h4, 3, -1));
    wait_directed(100);
    slots(4);
    if (depart_slot.exists(cells[1]) || depart_slot.exists(cells[3])) begin
      fail("cells left while their outputs were disabled or out of the window");
    end
    config_write(0, 0, ~32'h1);
    slots(4);
    if (!depart_slot.exists(cells[1]) || !depart_slot.exists(cells[3]) ||
        depart_slot[cells[3]] != depart_slot[cells[1]] + 1) begin
      fail("the prefetched cell was not matched in the slot after the departure ahead of it");
    end
    config_write(0, 0, '1);
    drain(16);
  endtask

  task automatic test_burst();
    int cell_a;
    int cell_b;
    for (int l = 0; l < 4; l++) begin
      occupancy_seen[l] = '0;
    end

    // a prefix on every lane subset, then all four lanes into the same bank
    for (int pattern = 0; pattern < 45; pattern++) begin
      int bank;
      bank = pattern % 8;
      default_traffic();
      fanout_kind = FANOUT_TABLE;
      input_set = 32'hF << (4 * bank);
      occupancy_limit = 24;
      lane_set = 1 + pattern % 15;
      cycles(1 + pattern / 15);
      lane_set = 4'hF;
      burst_mark = 1;
      cycles(6);
      traffic_off();
      wait_lanes_empty();
      cycles(8 * (pattern % 3));
    end
    drain(64);
    for (int l = 0; l < 4; l++) begin
      if (occupancy_seen[l] != 3'b111) begin
        fail($sformatf("lane %0d started bursts only from occupancies %b", l, occupancy_seen[l]));
      end
    end

    // P and X for bank 1 in one cycle, A and B for input 0 in the next: A leaves before B
    for (int n = 0; n < 3; n++) begin
      void'(send_cell(0, 4, 32'h10, 0, 2 + n));
      void'(send_cell(1, 5, 32'h20, 0, 2 + n));
      cell_a = send_cell(1, 0, 32'h1, 0, 3 + n);
      cell_b = send_cell(2, 0, 32'h2, 0, 3 + n);
      drain(16);
      if (depart_slot[cell_a] >= depart_slot[cell_b]) begin
        fail("cell A did not leave before cell B");
      end
    end

    // The same with A four cycles older than B: X waits behind six older cells for bank 1,
    // A waits behind X in lane 3, and B, transferred in phase 7, reaches the head of lane 0
    // while A is still a second entry.
    wait_lanes_empty();
    for (int l = 0; l < 3; l++) begin
      void'(send_cell(l, 4 + l, 32'h10 << l, 0, 1));
      void'(send_cell(l, 4 + l, 32'h10 << l, 0, 2));
    end
    void'(send_cell(3, 7, 32'h80, 0, 2));
    cell_a = send_cell(3, 0, 32'h1, 0, 3);
    cell_b = send_cell(0, 0, 32'h2, 0, 7);
    drain(32);
    if (depart_slot[cell_a] >= depart_slot[cell_b]) begin
      fail("cell A, four cycles older, did not leave before cell B");
    end

    // four lanes with cells of one input and one flow in one cycle leave in lane order
    for (int n = 0; n < 4; n++) begin
      int cells[4];
      wait_lanes_empty();
      wait_phase(0);
      for (int l = 0; l < 4; l++) begin
        cells[l] = send_cell(l, 8 * n + 3, 32'd1 << (5 * n + l), 0, 2 * n + 1);
      end
      drain(16);
      for (int l = 0; l < 3; l++) begin
        if (depart_slot[cells[l]] >= depart_slot[cells[l + 1]]) begin
          fail($sformatf("cells of input %0d from lanes %0d and %0d left in slots %0d and %0d", 8 * n + 3, l, l + 1,
                         depart_slot[cells[l]], depart_slot[cells[l + 1]]));
        end
      end
    end

    // Four cells into one idle bank in one cycle are written one cycle apart, and each reaches
    // its window six cycles after its transfer plus one cycle per lane ahead of it.
    for (int p = 0; p < 8; p++) begin
      int cells[4];
      wait_phase((p + 7) % 8);
      for (int l = 0; l < 4; l++) begin
        cells[l] = send_cell(l, 4 * p + ((p % 2 == 1) ? 3 - l : l), 32'd1 << ((4 * p + 9 + l) % 32), 0, p);
      end
      drain(16);
      for (int l = 0; l < 4; l++) begin
        longint expected;
        expected = accept_slot[cells[l]] + (p + 6 + l + 7) / 8;
        if (accept_phase[cells[l]] != p || depart_slot[cells[l]] != expected) begin
          fail($sformatf("lane %0d cell sent in phase %0d: accepted in phase %0d, left in slot %0d, expected %0d", l, p,
                         accept_phase[cells[l]], depart_slot[cells[l]], expected));
        end
      end
    end
  endtask

  task automatic test_config();
    bit [31:0] mask;
    int        departed[32];
    int        lane_zero_low;
    int        lane_zero_high;
    int        lost;
    longint    first_slot;
    longint    masked_before;

    // every register written and read, a read after a write in lane order
    mask = random_word();
    config_write(0, 0, mask);
    config_read(0, 0, mask);
    for (int i = 0; i < 32; i += 5) begin
      config_write(1, i, i % 4);
      config_read(1, i, i % 4);
    end
    config_read(1, 1, 0);
    config_read(2, 7, 0);
    config_write(3, 3, '1);
    config_read(3, 3, 0);
    readback_log.delete();
    send_config(1, 0, 0, 32'h0F0F_F0F0, 8'h11, -1);
    send_config(0, 0, 0, '0, 8'h12, -1);
    send_config(1, 1, 9, 32'h2, 8'h13, -1);
    send_config(0, 1, 9, '0, 8'h14, -1);
    wait_directed(100);
    slots(3);
    if (readback_log.size() != 2 || readback_log[0].value != 32'h0F0F_F0F0 || readback_log[1].value != 32'h2) begin
      fail("reads right behind writes did not return the written values");
    end
    config_write(0, 0, '1);
    for (int i = 0; i < 32; i += 5) begin
      config_write(1, i, 0);
    end
    config_write(1, 9, 0);

    // a write leaving the head in phase 6 applies from the next slot, one in phase 7 a slot later
    default_traffic();
    fanout_kind = FANOUT_TABLE;
    input_set = 32'h100;
    fanout_table[8] = 32'h8;
    slots(6);
    send_config(1, 0, 0, ~32'h8, 8'h21, 5);
    wait_directed(40);
    first_slot = model.slot;
    slots(3);
    if (xbar_history[first_slot][6 * 3 + 5] != 1'b1 || xbar_history[first_slot + 1][6 * 3 + 5] != 1'b0) begin
      fail("enable write in phase 6 did not apply at the next slot start");
    end
    send_config(1, 0, 0, '1, 8'h22, 6);
    wait_directed(40);
    first_slot = model.slot;
    slots(3);
    if (xbar_history[first_slot + 1][6 * 3 + 5] != 1'b0 || xbar_history[first_slot + 2][6 * 3 + 5] != 1'b1) begin
      fail("enable write in phase 7 did not apply one slot later");
    end
    drain(64);

    // readback under permutation saturation, with the queues filled first
    default_traffic();
    for (int i = 0; i < 32; i++) begin
      permutation[i] = (i * 13 + 5) % 32;
    end
    fanout_kind = FANOUT_PERMUTATION;
    config_write(0, 0, '0);
    occupancy_limit = 28;
    slots(40);
    config_write(0, 0, '1);
    slots(3);
    config_rate = 100;
    config_write_rate = 0;
    reads_per_slot = 8;
    readbacks_seen = 0;
    max_read_latency = 0;
    wait_phase(1);
    first_slot = model.slot + 1;
    masked_before = model.masked_total;
    count_from_slot = first_slot;
    count_to_slot = first_slot + 20;
    for (int i = 0; i < 32; i++) begin
      departures_counted[i] = 0;
    end
    slots(19);
    wait_phase(1);
    config_rate = 0;
    slots(2);
    lane_zero_low = 1000;
    lane_zero_high = 0;
    lost = 0;
    for (int i = 0; i < 32; i++) begin
      if (i % 4 != 0 && departures_counted[i] != 20) begin
        fail($sformatf("input %0d was matched in %0d of 20 saturated slots", i, departures_counted[i]));
      end
      if (i % 4 == 0) begin
        lane_zero_low = departures_counted[i] < lane_zero_low ? departures_counted[i] : lane_zero_low;
        lane_zero_high = departures_counted[i] > lane_zero_high ? departures_counted[i] : lane_zero_high;
        lost += 20 - departures_counted[i];
      end
    end
    $display("readback under saturation: %0d reads, longest %0d cycles, %0d masked matches, lane-0 inputs matched %0d to %0d times",
             readbacks_seen, max_read_latency, model.masked_total - masked_before, lane_zero_low, lane_zero_high);
    if (readbacks_seen < 30 || lane_zero_high - lane_zero_low > 1 || lost != model.masked_total - masked_before) begin
      fail("readback masking did not share the lost matches evenly");
    end

    // one read and then three, still under saturation, so that an odd count waits at a slot start
    config_read(0, 0, '1);
    readback_log.delete();
    for (int n = 0; n < 3; n++) begin
      send_config(0, 1, 4 * n, '0, 8'h60 + n, -1);
    end
    wait_directed(100);
    slots(4);
    if (readback_log.size() != 3 || readback_log[2].tag != 8'h62 || readback_log[2].value != 32'd0) begin
      fail($sformatf("%0d of three reads under saturation returned", readback_log.size()));
    end
    drain(64);

    // priority: input 0 at 3 on output 0 against input 3 at 1, inputs 1 and 2 at 0 alternate on output 5
    config_write(1, 0, 3);
    config_write(1, 3, 1);
    default_traffic();
    fanout_kind = FANOUT_TABLE;
    input_set = 32'hF;
    fanout_table[0] = 32'h1;
    fanout_table[1] = 32'h20;
    fanout_table[2] = 32'h20;
    fanout_table[3] = 32'h1;
    slots(6);
    first_slot = model.slot;
    slots(24);
    for (longint s = first_slot; s < first_slot + 20; s++) begin
      bit [5:0] zero_select;
      bit [5:0] five_now;
      bit [5:0] five_next;
      zero_select = xbar_history[s][0 +: 6];
      five_now = xbar_history[s][30 +: 6];
      five_next = xbar_history[s + 1][30 +: 6];
      if (zero_select != 6'h20 || !(five_now == 6'h21 || five_now == 6'h22) || five_next == five_now) begin
        fail($sformatf("slot %0d: output 0 select %h, output 5 selects %h then %h", s, zero_select, five_now, five_next));
        break;
      end
    end
    drain(64);
    config_write(1, 0, 0);
    config_write(1, 3, 0);
  endtask

  task automatic test_full();
    longint full_before;

    // an obeying neighbour against a stalled queue
    config_write(0, 0, ~32'h200);
    default_traffic();
    fanout_kind = FANOUT_TABLE;
    fanout_table[9] = 32'h200;
    input_set = 32'h200;
    slots(12);
    if (!model.enq_full[9] || full_dropped != 0 || model.occupancy[9] < 25) begin
      fail("queue did not fill to the threshold without drops");
    end
    config_read(2, 0, 32'h0);

    // a neighbour that ignores enq_full loses the cells that find no place
    obey_full = 0;
    occupancy_limit = 1000;
    slots(2);
    traffic_off();
    cycles(16);
    if (full_dropped == 0) begin
      fail("no cell was dropped for a full queue");
    end
    config_read(2, 0, {full_dropped[15:0], 16'd0});

    // The cell sent in phase 2 is dropped in phase 5 and counted at the end of phase 6, so a
    // read leaving the head in phase 6 shows the old count and one in phase 7 the new.
    wait_lanes_empty();
    wait_phase(0);
    full_before = full_dropped;
    readback_log.delete();
    void'(send_cell(1, 9, 32'h200, 0, 2));
    send_config(0, 2, 0, '0, 8'h51, 5);
    send_config(0, 2, 0, '0, 8'h52, 6);
    wait_directed(40);
    cycles(8);
    if (full_dropped != full_before + 1 || readback_log.size() != 2 ||
        readback_log[0].value != {full_before[15:0], 16'd0} || readback_log[1].value != {full_before[15:0] + 16'd1, 16'd0}) begin
      fail($sformatf("full-queue drop in phase 5 not counted at the end of phase 6 (%0d readbacks)", readback_log.size()));
    end

    // a write to the full queue at the edge where its first cell departs
    if (model.stored[9] != 32) begin
      fail("queue of input 9 not full before the departure case");
    end
    full_before = full_dropped;
    send_config(1, 0, 0, '1, 8'h41, 2);
    wait_directed(40);
    wait_phase(6);
    void'(send_cell(1, 9, 32'h200, 0, 4));
    wait_directed(40);
    cycles(8);
    if (full_dropped != full_before + 1) begin
      fail("a write meeting a departure was not dropped by the full queue");
    end
    drain(64);

    // empty fanouts are dropped and counted, and the input goes on
    for (int n = 0; n < 12; n++) begin
      void'(send_cell(n % 4, 12, (n % 3 == 1) ? 32'd0 : (32'd1 << n), 0, -1));
    end
    wait_directed(100);
    drain(32);
    config_read(2, 0, {full_dropped[15:0], empty_dropped[15:0]});

    // Thirty empty-fanout cells of every input on every lane, even inputs first and odd
    // inputs after, so that a drop taken from a neighbouring input's occupancy cannot be
    // cancelled by that input's own drops. No enq_full may rise.
    for (int parity = 0; parity < 2; parity++) begin
      for (int n = 0; n < 30; n++) begin
        for (int i = parity; i < 32; i += 2) begin
          for (int l = 0; l < 4; l++) begin
            void'(send_cell(l, i, 32'd0, 0, -1));
          end
        end
      end
      wait_directed(1000);
      cycles(8);
      if (model.enq_full != '0) begin
        fail("enq_full rose after empty-fanout drops");
      end
    end
    config_read(2, 0, {full_dropped[15:0], empty_dropped[15:0]});

    // An empty-fanout drop one cycle ahead of a clearing write is counted at the clear's edge
    // and lost. One in the clear's own cycle is counted after it.
    wait_lanes_empty();
    wait_phase(0);
    void'(send_cell(1, 13, 32'd0, 0, 2));
    send_config(1, 2, 0, '0, 8'h31, 3);
    wait_directed(40);
    cycles(4);
    config_read(2, 0, 32'h0);
    wait_lanes_empty();
    wait_phase(0);
    void'(send_cell(1, 13, 32'd0, 0, 3));
    send_config(1, 2, 0, '0, 8'h32, 3);
    wait_directed(40);
    cycles(4);
    config_read(2, 0, 32'h1);
    void'(send_cell(2, 13, 32'd0, 0, -1));
    wait_directed(40);
    cycles(4);
    config_read(2, 0, 32'h2);

    // all four lanes on one input up to the threshold
    full_before = full_dropped;
    config_write(0, 0, ~32'h4000_0000);
    default_traffic();
    fanout_kind = FANOUT_TABLE;
    fanout_table[30] = 32'h4000_0000;
    input_set = 32'h4000_0000;
    lane_rate = 70;
    slots(12);
    if (full_dropped != full_before || !model.enq_full[30]) begin
      fail("four lanes at the threshold lost cells or did not fill the queue");
    end

    // One departure a slot, and the neighbour holds the queue at 25, so the count crosses the
    // threshold down and up again in every slot.
    full_rises[30] = 0;
    full_falls[30] = 0;
    occupancy_limit = 25;
    config_write(0, 0, '1);
    slots(20);
    traffic_off();
    if (full_dropped != full_before || full_rises[30] < 10 || full_falls[30] < 10) begin
      fail($sformatf("enq_full of input 30 rose %0d and fell %0d times around the threshold, %0d drops",
                     full_rises[30], full_falls[30], full_dropped - full_before));
    end
    drain(64);
    config_write(2, 0, '0);
    config_read(2, 0, 32'h0);
  endtask

  // tms path that takes every arc of the controller once, from Run-Test/Idle
  localparam bit EVERY_ARC[44] = '{0, 1, 0, 1, 0, 0, 1, 0, 0, 1, 1, 1, 0, 0, 1, 0, 1, 1, 0, 1, 1, 0, 1, 0, 0, 1, 0, 0, 1, 1, 1, 1, 0, 0, 1, 0, 1, 1, 0, 1, 1, 1, 1, 0};

  task automatic test_tap();
    bit [31:0] captured;
    bit [31:0] pattern;
    bit [3:0]  codes[2];
    bit        seen;
    default_traffic();
    fanout_kind = FANOUT_MULTICAST;
    lane_rate = 40;
    flows = 4;

    // IDCODE selected by the reset
    tap_move(0);
    read_idcode(0);

    // bypass, and an unused code that selects it too
    codes = '{IR_BYPASS, 4'b0110};
    for (int n = 0; n < 2; n++) begin
      tap_instruction(codes[n]);
      pattern = random_word();
      tap_dr_scan(32, pattern, captured);
      if (captured != {pattern[30:0], 1'b0}) begin
        fail($sformatf("bypass with code %b gave %h for %h", codes[n], captured, pattern));
      end
    end

    // Test-Logic-Reset by tms selects IDCODE again
    tap_reset_by_tms();
    read_idcode(0);

    // every state and every arc, Shift-IR fed with ones so that no MBIST instruction is loaded
    tap_instruction(IR_IDCODE);
    for (int n = 0; n < 44; n++) begin
      tap_walk(EVERY_ARC[n]);
    end
    for (int n = 0; n < 120; n++) begin
      tap_walk(chance(35));
    end
    for (int s = 0; s < 16; s++) begin
      if (!arc_seen[s][0] || !arc_seen[s][1]) begin
        fail($sformatf("TAP arc from state %0d not taken", s));
      end
    end
    if (tap_ir == IR_CONTROL || tap_ir == IR_STATUS || tap_start) begin
      fail("the walk loaded an MBIST instruction");
    end
    tap_reset_by_tms();

    // IDCODE shifted with pauses
    tap_move(1);
    tap_move(0);
    tap_move(0);
    for (int b = 0; b < 32; b++) begin
      bit pause;
      pause = (b % 9 == 4) || (b == 31);
      tap_clock(pause, 1'b0, seen);
      captured[b] = seen;
      if (pause && b != 31) begin
        tap_move(0);
        tap_move(0);
        tap_move(1);
        tap_move(0);
      end
    end
    tap_move(1);
    tap_move(0);
    if (captured != IDCODE) begin
      fail($sformatf("IDCODE read through pauses as %h", captured));
    end
    drain(200);
  endtask

  task automatic test_mbist();
    bit [9:0] status;
    realtime  started;
    default_traffic();
    fanout_kind = FANOUT_MULTICAST;
    lane_rate = 50;
    flows = 4;
    tap_move(0);

    // a pass on all macros, traffic refused during the run and configuration back at reset values after it
    config_write(0, 0, ~32'h10);
    config_write(1, 3, 2);
    slots(8);
    // The start bit rises at the falling tck edge after the edge into Update-DR, and the result
    // must be in the status 1,590 ns later. A longer march loads it at least one tck period late.
    start_mbist();
    expect_status(10'd0, "right after the first start");
    fork
      finish_mbist();
      expect_status_at(mbist_start_time + TCK_PERIOD / 2.0 + 1590.0, STATUS_PASS, "first run at its latest load");
    join
    wait_until_time(mbist_start_time + 2000.0);
    expect_status(STATUS_PASS, "first run");
    config_read(0, 0, '1);
    config_read(1, 3, 0);

    // a second run does not show the first result early
    slots(6);
    start_mbist();
    expect_status(10'd0, "right after the second start");
    finish_mbist();
    wait_until_time(mbist_start_time + 2000.0);
    expect_status(STATUS_PASS, "second run");

    // starts that find a cell in the write registers, which the run clears like a core reset
    for (int d = 0; d < 4; d++) begin
      int waited;
      write_start(0);
      lanes_held = 1;
      wait_lanes_empty();
      cycles(4);
      mbist_window = 1;
      fork
        write_start(1);
        begin
          @(update_dr_entered);
          cycles(start_latency - 4 + d);
          void'(send_cell(1, 9 + d, 32'd1 << d, 0, -1));
        end
      join
      mbist_start_time = update_dr_time;
      waited = 0;
      while (!in_mbist && core_state == CORE_RUN && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      lanes_held = 0;
      finish_mbist();
      wait_until_time(mbist_start_time + 2000.0);
      expect_status(STATUS_PASS, "run started over a cell in the write registers");
    end
    if (resets_in_enqueue_stage[1] + resets_in_bank_stage[1] == 0) begin
      fail("no MBIST start met a cell in the write registers");
    end
    $display("MBIST starts over the write registers: %0d with a cell in an enqueue register, %0d in a bank register",
             resets_in_enqueue_stage[1], resets_in_bank_stage[1]);

    // a stuck bit in macro 3 fails macro 3 only
    start_mbist(3);
    finish_mbist();
    fault_macro = -1;
    wait_until_time(mbist_start_time + 2000.0);
    expect_status(status_fail(3), "planted fault in macro 3");

    // rst_n, then Capture-DR of the status at every tck offset from 0 to 4
    tap_instruction(IR_STATUS);
    for (int offset = 0; offset < 5; offset++) begin
      bit [31:0] captured;
      @(posedge tck);
      fork
        begin
          tap_idle(4);
          tap_dr_scan(10, '0, captured);
        end
        begin
          #((7 - offset) * TCK_PERIOD - 5.0);
          pulse_rst(RESET_CYCLES);
        end
      join
      if (captured[9:0] != status_fail(3)) begin
        fail($sformatf("status %b captured %0d tck edges after rst_n", captured[9:0], offset));
      end
      wait_running(40);
    end

    // rst_n during a run
    start_mbist();
    cycles(500);
    pulse_rst(RESET_CYCLES);
    wait_running(20);
    slots(4);
    expect_status(STATUS_ABORTED, "rst_n during the run");

    // trst_n during a run: it finishes and its result loads
    start_mbist(6);
    started = mbist_start_time;
    cycles(300);
    pulse_trst();
    finish_mbist();
    fault_macro = -1;
    wait_until_time(started + 2000.0);
    tap_move(0);
    expect_status(status_fail(6), "trst_n during the run");

    // rst_n at each tck offset of the status crossing: the result or aborted, never a pass
    for (int offset = 0; offset < 5; offset++) begin
      start_mbist(offset);
      started = mbist_start_time;
      finish_mbist();
      #(offset * TCK_PERIOD + 7.0 * offset);
      pulse_rst(RESET_CYCLES);
      wait_running(20);
      wait_until_time(started + 2000.0);
      read_status(status);
      if (status != status_fail(offset) && !(offset < 4 && status == STATUS_ABORTED)) begin
        fail($sformatf("rst_n %0d tck periods into the status crossing: status %b", offset, status));
      end
    end

    // trst_n at each tck offset of the status crossing: the result or cleared
    for (int offset = 0; offset < 5; offset++) begin
      start_mbist(5 + offset % 3);
      started = mbist_start_time;
      finish_mbist();
      #(offset * TCK_PERIOD + 9.0 * offset);
      pulse_trst();
      tap_move(0);
      wait_until_time(started + 2000.0);
      read_status(status);
      if (status != 10'd0 && !(offset < 4 && status == status_fail(5 + offset % 3))) begin
        fail($sformatf("trst_n %0d tck periods into the status crossing: status %b", offset, status));
      end
    end
    drain(200);
  endtask

  // MBIST status at the end of a run, around TAP and core resets, and with clk too slow
  task automatic test_mbist_handshake();
    bit [9:0]  status;
    bit [31:0] captured;
    realtime   offsets[$];
    realtime   first_edge;
    realtime   reset_edge;
    realtime   rst_fall;
    int        loaded = 0;
    int        cleared = 0;
    int        aborted = 0;
    int        kept = 0;
    watchdog_ns = $realtime + 800000.0;
    traffic_off();
    tap_move(0);

    // start written 0 from well before done to after the load, with MBIST_CONTROL still selected.
    // Update-DR of the scan falls five tck periods after its first falling edge.
    offsets = '{-120.0, -40.0, -12.0, -4.0, -1.5, -0.5, 0.3, 0.6, 1.0, 1.5, 2.5, 4.0, 6.0, 9.0, 12.0, 15.0, 17.0, 19.0,
                21.0, 25.0, 40.0, 160.0};
    foreach (offsets[n]) begin
      start_timed_run();
      idle_until_fall(done_time + offsets[n] - 5.0 * TCK_PERIOD);
      tap_dr_scan(1, 32'd0, captured);
      if (!same_time(update_dr_time + TCK_PERIOD / 2.0, done_time + offsets[n])) begin
        fail($sformatf("start written 0 at %0.3f ns, planned for %0.3f ns", update_dr_time + TCK_PERIOD / 2.0,
                       done_time + offsets[n]));
      end
      tap_idle(30);
      expect_status(STATUS_PASS, $sformatf("start written 0 at %0.1f ns from done", offsets[n]));
      finish_mbist();
    end
    expect_clean_run("run after the start writes around done");

    // trst_n 1.6 ns before done, with the run still in progress
    start_timed_run();
    trst_at(done_time - 1.6, TRST_NS);
    tap_idle(20);
    expect_status(STATUS_PASS, "trst_n 1.6 ns before done");
    tap_idle(200);
    expect_status(STATUS_PASS, "200 tck periods after trst_n 1.6 ns before done");
    finish_mbist();

    // trst_n across done and the load, with the first rising tck edge after done at 32 or 6 ns.
    // Falling before the second edge, trst_n lets the result load after it. Falling more than 6 ns
    // after the third, where the status loads, it clears the status for good.
    for (int k = 0; k < 2; k++) begin
      if (k == 0) begin
        offsets = '{-10.0, -5.0, -2.0, -0.8, 0.3, 1.0, 2.0, 4.0, 8.0, 13.0, 20.0, 30.0, 60.0, 100.0, 125.0, 200.0};
      end else begin
        offsets = '{30.0, 44.0, 50.0, 60.0, 90.0, 120.0, 140.0};
      end
      foreach (offsets[n]) begin
        string context_text;
        start_timed_run();
        first_edge = done_time + ((k == 0) ? 32.0 : 6.0);
        idle_until_fall(first_edge - 4.5 * TCK_PERIOD);
        trst_at(done_time + offsets[n], TRST_NS);
        tap_idle(20);
        read_status(status);
        context_text = $sformatf("trst_n at %0.1f ns from done and %0.1f ns from the first tck edge after it",
                                 offsets[n], done_time + offsets[n] - first_edge);
        if (done_time + offsets[n] < first_edge + TCK_PERIOD) begin
          if (status != STATUS_PASS) begin
            fail($sformatf("%s: MBIST status %b, expected %b", context_text, status, STATUS_PASS));
          end
        end else if (done_time + offsets[n] > first_edge + 2.0 * TCK_PERIOD + 6.0) begin
          if (status != 10'd0) begin
            fail($sformatf("%s: MBIST status %b, expected 0", context_text, status));
          end
        end else if (status == STATUS_PASS) begin
          loaded++;
        end else if (status == 10'd0) begin
          cleared++;
        end else begin
          fail($sformatf("%s: MBIST status %b, expected %b or 0", context_text, status, STATUS_PASS));
        end
        finish_mbist();
      end
    end
    $display("trst_n around the load: %0d results loaded, %0d cleared", loaded, cleared);
    expect_clean_run("run after trst_n around done");

    // start written 0 one to six tck edges after the 1, then a TAP reset after the load
    for (int n = 1; n <= 6; n++) begin
      for (int by_tms = 0; by_tms < 2; by_tms++) begin
        string reset_name;
        reset_name = by_tms ? "Test-Logic-Reset" : $sformatf("trst_n of %0d ns", 20 * n + 20);
        start_timed_run();
        tap_idle(n - 1);
        tap_dr_scan(1, 32'd0, captured);
        tap_idle(40);
        expect_status(STATUS_PASS, $sformatf("start written 0 %0d tck edges after the 1", n));
        finish_mbist();
        if (by_tms) begin
          tap_reset_by_tms();
        end else begin
          trst_at($realtime + 7.0, 20.0 * n + 20.0);
        end
        expect_status(10'd0, {reset_name, " after the load"});
        tap_idle(30);
        expect_status(10'd0, {reset_name, " after the load, 30 tck periods later"});
      end
    end
    expect_clean_run("run after TAP resets that followed a load");

    // clk at 50 and at 100 MHz, too slow for the TAP to see the run start
    for (int n = 0; n < 2; n++) begin
      real half_period;
      string clock_name;
      half_period = (n == 0) ? 10.0 : 5.0;
      clock_name = $sformatf("clk at %0d MHz", int'(500.0 / half_period));
      clk_low_ns = half_period;
      clk_high_ns = half_period;
      cycles(4);
      start_timed_run();
      expect_status_at(start_rise_time + 2000.0, STATUS_ABORTED, {clock_name, ", 2 us after the start"});
      while ($realtime + 18.0 * TCK_PERIOD < start_rise_time + 30000.0) begin
        tap_dr_scan(10, random_word(), captured);
        if (captured[9:0] != STATUS_ABORTED) begin
          fail($sformatf("%s, %0.1f ns after the start: MBIST status %b, expected %b", clock_name,
                         capture_dr_time - start_rise_time, captured[9:0], STATUS_ABORTED));
        end
      end
      expect_status_at(start_rise_time + 30000.0, STATUS_ABORTED, {clock_name, ", 30 us after the start"});
      clk_low_ns = $floor(period_ns * 500.0) / 1000.0;
      clk_high_ns = period_ns - clk_low_ns;
      wait_running(100);
      expect_clean_run({"run after one with ", clock_name});
    end

    // trst_n and then rst_n in one run: the run stops, and aborted shows by the fifth rising tck
    // edge after rst_n falls
    start_timed_run();
    cycles(200);
    trst_at($realtime + 3.0, TRST_NS);
    tap_instruction(IR_STATUS);
    @(posedge tck);
    reset_edge = $realtime;
    #5.0;
    rst_at($realtime, rst_fall);
    expect_status_at(reset_edge + 5.0 * TCK_PERIOD - 1.0, STATUS_ABORTED, "rst_n after trst_n in one run");
    wait_running(40);
    wait_until_time(start_rise_time + 2000.0);
    expect_status(STATUS_ABORTED, "rst_n after trst_n in one run, after the time of a whole run");
    expect_clean_run("run after rst_n and trst_n in one run");

    // Test-Logic-Reset entered by tms around done, three rising edges from Run-Test/Idle. The
    // result loads while the controller stays there.
    offsets = '{-50.0, -12.0, -3.0, -0.6, 0.4, 2.0, 6.0, 15.0, 30.0, 39.0, 50.0, 70.0};
    foreach (offsets[n]) begin
      start_timed_run();
      idle_until_fall(done_time + offsets[n] - 2.5 * TCK_PERIOD);
      repeat (3) tap_move(1);
      if (!same_time($realtime, done_time + offsets[n])) begin
        fail($sformatf("Test-Logic-Reset entered at %0.3f ns, planned for %0.3f ns", $realtime,
                       done_time + offsets[n]));
      end
      repeat (6) tap_move(1);
      tap_move(0);
      expect_status(STATUS_PASS, $sformatf("Test-Logic-Reset entered %0.1f ns from done", offsets[n]));
      finish_mbist();
    end
    expect_clean_run("run after Test-Logic-Reset around done");

    // rst_n of minimum length around done, with the first rising tck edge after done at 20.3 or
    // 4.2 ns: aborted before that edge, the result from it on, and either within 3 ns of it
    for (int k = 0; k < 2; k++) begin
      if (k == 0) begin
        offsets = '{-3.0, 0.2, 5.2, 10.2, 15.2, 16.7, 17.8, 18.9, 20.0, 21.1, 22.2, 23.3, 25.2, 30.2, 40.2, 60.2};
      end else begin
        offsets = '{0.2, 1.5, 2.6, 4.0, 5.1, 6.2, 8.2};
      end
      foreach (offsets[n]) begin
        string context_text;
        start_timed_run();
        first_edge = done_time + ((k == 0) ? 20.3 : 4.2);
        idle_until_fall(first_edge - 4.5 * TCK_PERIOD);
        rst_at(done_time + offsets[n], rst_fall);
        wait_running(40);
        wait_until_time(start_rise_time + 2000.0);
        read_status(status);
        context_text = $sformatf("rst_n at %0.3f ns from done and %0.3f ns from the first tck edge after it",
                                 rst_fall - done_time, rst_fall - first_edge);
        if (rst_fall < first_edge - 3.0) begin
          if (status != STATUS_ABORTED) begin
            fail($sformatf("%s: MBIST status %b, expected %b", context_text, status, STATUS_ABORTED));
          end
        end else if (rst_fall > first_edge + 3.0) begin
          if (status != STATUS_PASS) begin
            fail($sformatf("%s: MBIST status %b, expected %b", context_text, status, STATUS_PASS));
          end
        end else if (status == STATUS_ABORTED) begin
          aborted++;
        end else if (status == STATUS_PASS) begin
          kept++;
        end else begin
          fail($sformatf("%s: MBIST status %b, expected %b or %b", context_text, status, STATUS_ABORTED,
                         STATUS_PASS));
        end
      end
    end
    $display("rst_n within 3 ns of the first tck edge after done: %0d aborted, %0d results kept", aborted, kept);
    expect_clean_run("run after rst_n around done");
    drain(200);
  endtask

  // Resets alone, together, at their minimum lengths, and at each cycle of the MBIST crossings
  task automatic test_reset();
    bit [9:0]  status;
    bit [31:0] captured;
    realtime   started;

    default_traffic();
    fanout_kind = FANOUT_MULTICAST;
    lane_rate = 60;
    flows = 4;
    config_rate = 5;
    occupancy_limit = 12;
    tap_move(0);
    slots(20);

    // rst_n alone leaves the TAP instruction as it was
    tap_instruction(IR_BYPASS);
    pulse_rst(RESET_CYCLES);
    wait_running(20);
    tap_dr_scan(8, 8'hA5, captured);
    if (captured[7:0] != 8'h4A) begin
      fail("rst_n changed the TAP instruction");
    end
    slots(10);

    // trst_n alone, ending 2 ns before a rising tck edge that already moves the controller
    @(negedge tck);
    tms = 1'b0;
    #(TCK_PERIOD / 2.0 - 2.0);
    pulse_trst();
    read_idcode(0);
    slots(10);

    // both together
    @(negedge tck);
    tms = 1'b0;
    #(TCK_PERIOD / 2.0 - 2.0);
    fork
      pulse_rst(RESET_CYCLES);
      pulse_trst();
    join
    read_idcode(0);
    wait_running(20);
    slots(10);

    // Minimum-length resets with cells in the write registers, in full traffic and with a lone
    // cell in an enqueue register or in a bank register. Every lane offers in every cycle of
    // the reset and after it.
    default_traffic();
    fanout_kind = FANOUT_MULTICAST;
    flows = 4;
    occupancy_limit = 12;
    offer_every_cycle = 1;
    for (int n = 0; n < 6; n++) begin
      int accepts;
      accepts = first_accepts;
      if (n % 3 == 0) begin
        slots(3);
      end else begin
        lanes_held = 1;
        wait_lanes_empty();
        cycles(4);
        void'(send_cell(n % 4, 4 * n + 1, 32'd1 << n, 0, -1));
      end
      reset_at_write_stage((n % 3 == 0) ? 3 : n % 3);
      cycles(2);
      if (first_accepts != accepts + 1) begin
        fail("no transfer in the first accepting cycle after the reset");
      end
      slots(4);
    end
    offer_every_cycle = 0;
    if (resets_in_enqueue_stage[0] < 4 || resets_in_bank_stage[0] < 4) begin
      fail($sformatf("%0d resets met cells in the enqueue registers and %0d in the bank registers",
                     resets_in_enqueue_stage[0], resets_in_bank_stage[0]));
    end
    default_traffic();
    fanout_kind = FANOUT_MULTICAST;
    lane_rate = 60;
    flows = 4;
    config_rate = 5;
    occupancy_limit = 12;

    // random points of traffic and of a TAP shift
    for (int n = 0; n < 4; n++) begin
      tap_instruction(IR_IDCODE);
      fork
        tap_dr_scan(32, random_word(), captured);
        begin
          cycles(random_below(1200));
          if (n % 2 == 0) begin
            pulse_rst(RESET_CYCLES);
          end else begin
            pulse_trst();
          end
        end
      join
      tap_reset_by_tms();
      wait_running(20);
      slots(4 + random_below(10));
    end

    // after one and after two MBIST runs, no reset alone starts a run
    for (int run = 0; run < 2; run++) begin
      int entries;
      start_mbist();
      finish_mbist();
      wait_until_time(mbist_start_time + 2000.0);
      expect_status(STATUS_PASS, "run before the resets");
      entries = mbist_entries;
      pulse_rst(RESET_CYCLES);
      wait_running(20);
      slots(12);
      expect_status(STATUS_PASS, "after rst_n");
      pulse_trst();
      tap_move(0);
      slots(12);
      expect_status(10'd0, "after trst_n");
      tap_reset_by_tms();
      slots(12);
      expect_status(10'd0, "after Test-Logic-Reset");
      if (mbist_entries != entries) begin
        fail("a reset alone started an MBIST run");
      end
      start_mbist();
      finish_mbist();
      wait_until_time(mbist_start_time + 2000.0);
      expect_status(STATUS_PASS, "run after the resets");
    end

    // rst_n at each clk cycle of the start crossing: no run survives and the status shows aborted
    $display("MBIST starts %0d cycles after the rising tck edge into Update-DR", start_latency);
    for (int offset = start_latency - 6; offset <= start_latency + 1; offset++) begin
      write_start(0);
      lanes_held = 1;
      wait_lanes_empty();
      mbist_window = 1;
      fork
        write_start(1);
        begin
          @(update_dr_entered);
          if (offset > 0) begin
            cycles(offset);
          end
          pulse_rst(RESET_CYCLES);
        end
      join
      lanes_held = 0;
      wait_running(40);
      slots(12);
      expect_status(STATUS_ABORTED, $sformatf("rst_n %0d cycles into the start crossing", offset));
    end

    // trst_n at each other clk cycle of the start crossing: no run, or a run that completes and loads
    for (int offset = start_latency - 6; offset <= start_latency + 1; offset += 2) begin
      int entries;
      write_start(0);
      lanes_held = 1;
      wait_lanes_empty();
      mbist_window = 1;
      entries = mbist_entries;
      fork
        write_start(1);
        begin
          @(update_dr_entered);
          started = $realtime;
          if (offset > 0) begin
            cycles(offset);
          end
          pulse_trst();
        end
      join
      cycles(200);
      lanes_held = 0;
      mbist_window = 0;
      wait_running(2400);
      wait_until_time(started + 2000.0);
      tap_move(0);
      read_status(status);
      if (mbist_entries != entries && status != STATUS_PASS) begin
        fail($sformatf("trst_n %0d cycles into the start crossing: a run but status %b", offset, status));
      end
      if (mbist_entries == entries && status != 10'd0) begin
        fail($sformatf("trst_n %0d cycles into the start crossing: no run but status %b", offset, status));
      end
    end
    drain(1000);

    // Capture mode: rst_n bypasses the core's synchronizer and acts as a synchronous reset, so
    // the core must hold in reset while it is low and leave it at the second edge after it
    // rises. The TAP runs on clk and is parked in Test-Logic-Reset by tms, so its mirror is
    // off until trst_n puts both back in step.
    tap_armed = 0;
    @(negedge tck);
    tms = 1'b1;
    rst_hold = 1;
    cycles(RESET_CYCLES);
    set_test_mode(1);
    cycles(2 * RESET_CYCLES);
    default_traffic();
    fanout_kind = FANOUT_MULTICAST;
    flows = 4;
    occupancy_limit = 12;
    offer_every_cycle = 1;
    rst_hold = 0;
    wait_running(20);
    if (last_wake_edges != 3) begin
      fail($sformatf("core out of reset at rising edge %0d after rst_n rose in test mode", last_wake_edges - 1));
    end
    slots(12);
    offer_every_cycle = 0;
    drain(200);

    // back to functional use with the core running
    set_test_mode(0);
    default_traffic();
    fanout_kind = FANOUT_MULTICAST;
    flows = 4;
    occupancy_limit = 12;
    slots(6);
    pulse_trst();
    tap_armed = 1;
    read_idcode(0);
    drain(1000);
  endtask

  task automatic test_random();
    for (int step = 0; step < 14; step++) begin
      default_traffic();
      flows = 1 + random_below(8);
      lane_rate = 20 + random_below(81);
      occupancy_limit = 4 + random_below(29);
      config_rate = random_below(3) == 0 ? random_below(15) : 0;
      config_write_rate = random_below(100);
      empty_rate = random_below(4) == 0 ? random_below(10) : 0;
      case (random_below(6))
        0: fanout_kind = FANOUT_UNICAST;
        1: fanout_kind = FANOUT_MULTICAST;
        2: begin
          fanout_kind = FANOUT_MULTICAST;
          broadcast_rate = 1 + random_below(5);
        end
        3: begin
          fanout_kind = FANOUT_UNICAST;
          input_set = 32'hF << (4 * random_below(8));
        end
        4: begin
          fanout_kind = FANOUT_PERMUTATION;
          for (int i = 0; i < 32; i++) begin
            permutation[i] = (i * (2 * random_below(16) + 1) + random_below(32)) % 32;
          end
        end
        default: begin
          fanout_kind = FANOUT_MULTICAST;
          input_set = random_word() | random_word();
        end
      endcase
      slots(10 + random_below(50));
      if (random_below(3) == 0) begin
        traffic_off();
        cycles(random_below(200));
      end
      if (random_below(8) == 0) begin
        pulse_rst(RESET_CYCLES);
        wait_running(20);
      end
    end
    traffic_off();
    config_write(0, 0, '1);
    drain(1000);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL %s: watchdog at %0.1f ns", test_name, $realtime);
        $finish(0);
      end
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    end
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 1;
    end
    for (int i = 0; i < 32; i++) begin
      fanout_table[i] = 32'd1 << i;
      permutation[i] = i;
      for (int f = 0; f < 256; f++) begin
        sequence_counter[i][f] = 0;
      end
    end
    for (int s = 0; s < 16; s++) begin
      arc_seen[s][0] = 0;
      arc_seen[s][1] = 0;
    end

    // both resets from power-up
    #(TRST_NS + 5.0);
    trst_n = 1'b1;
    tap_armed = 1;
    repeat (2) @(posedge tck);
    repeat (20) @(posedge clk);
    rst_hold = 0;
    wait_running(20);

    case (test_name)
      "workload": test_workload();
      "unicast": test_unicast();
      "multicast": test_multicast();
      "burst": test_burst();
      "config": test_config();
      "full": test_full();
      "tap": test_tap();
      "mbist": begin
        test_mbist();
        test_mbist_handshake();
      end
      "reset": test_reset();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d cells accepted, %0d released, %0d empty and %0d full drops, %0d lost to resets, %0d cycles",
             test_name, accepted_cells, released_cells, empty_dropped, full_dropped, lost_cells, bench_cycle);
    $display("%s: %0d MBIST runs, core out of its last reset at rising edge %0d after rst_n rose", test_name,
             mbist_exits, last_wake_edges - 1);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish(0);
  end

endmodule
