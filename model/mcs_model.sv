// Reference model of mcs_top: lanes, queue store and windows to the cycle, matching per slot
package mcs_model_pkg;

  typedef struct {
    bit [4:0]  input_number;
    bit [63:0] desc;
    bit        is_config;
    longint    age;
    longint    first_eligible_slot;
    longint    lead_slot;
  } entry_t;

  typedef struct {
    bit [4:0]  input_number;
    bit [1:0]  select;
    bit [31:0] value;
    bit [7:0]  tag;
    longint    enter_cycle;
    longint    deadline;
  } readback_t;

  typedef enum int {
    EVENT_ACCEPT,
    EVENT_DROP_EMPTY,
    EVENT_DROP_FULL,
    EVENT_DEPART,
    EVENT_READBACK
  } event_kind_t;

  typedef struct {
    event_kind_t kind;
    entry_t      entry;
    readback_t   readback;
    longint      slot;
    longint      cycle;
  } event_t;

  function automatic bit [31:0] fanout_of(bit [63:0] desc);
    return desc[47:16];
  endfunction

  function automatic bit [7:0] flow_of(bit [63:0] desc);
    return desc[15:8];
  endfunction

  class mcs_model;

    int depth;

    // slot timing
    int     phase;
    longint slot;
    longint cycle;

    // lane buffers, oldest first
    entry_t lanes[4][$];
    longint next_age;

    // queue store, behind the enqueue's and the bank's write registers
    bit     write_busy[8];
    entry_t write_word[8];
    bit     bank_busy[8];
    entry_t bank_word[8];
    entry_t store[32][$];
    entry_t list[32][$];
    bit     read_busy[32];
    entry_t read_word[32];
    int     stored[32];
    int     occupancy[32];
    int     counted[32];

    // configuration
    bit [31:0] shadow_enable;
    bit [31:0] active_enable;
    bit [1:0]  shadow_priority[32];
    bit [1:0]  active_priority[32];
    int        full_drops;
    int        empty_drops;
    int        full_drops_late;
    int        empty_drops_late;
    readback_t readbacks[$];

    // matching
    int pointer[4];
    int rotation;
    bit matched[32];
    int matched_place[32];
    bit masked[32];
    int eligible_count[32];
    bit stream_busy[32];
    entry_t stream[32];
    bit tail_busy[4];
    entry_t tail[4];

    // registered outputs of the current cycle
    bit [3:0]   enq_ready;
    bit [31:0]  enq_full;
    bit         xbar_valid;
    bit [191:0] xbar_sel;
    bit [3:0]   rel_valid;
    bit         rel_type;
    bit [19:0]  rel_input;
    bit [63:0]  rel_ptr;
    bit [127:0] rel_fanout;
    bit [31:0]  rel_seq;

    // what happened at the last edge, for the scoreboard
    event_t events[$];

    // statistics
    bit     backlogged[32];
    longint busy_windows;
    longint busy_eligible;
    longint bank_writes[8];
    longint bank_reads[8];
    int     masked_total;

    function new(int window_depth);
      depth = window_depth;
      busy_windows = 0;
      busy_eligible = 0;
      masked_total = 0;
      for (int b = 0; b < 8; b++) begin
        bank_writes[b] = 0;
        bank_reads[b] = 0;
      end
      reset();
    endfunction

    function void reset();
      phase = 0;
      slot = 0;
      cycle = 0;
      for (int l = 0; l < 4; l++) begin
        lanes[l].delete();
      end
      next_age = 0;
      for (int b = 0; b < 8; b++) begin
        write_busy[b] = 0;
        bank_busy[b] = 0;
      end
      for (int q = 0; q < 32; q++) begin
        store[q].delete();
        list[q].delete();
        read_busy[q] = 0;
        stored[q] = 0;
        occupancy[q] = 0;
        counted[q] = 0;
        shadow_priority[q] = 0;
        active_priority[q] = 0;
        matched[q] = 0;
        masked[q] = 0;
        eligible_count[q] = 0;
        stream_busy[q] = 0;
        backlogged[q] = 0;
      end
      for (int l = 0; l < 4; l++) begin
        tail_busy[l] = 0;
      end
      shadow_enable = '1;
      active_enable = '1;
      full_drops = 0;
      empty_drops = 0;
      full_drops_late = 0;
      empty_drops_late = 0;
      readbacks.delete();
      for (int p = 0; p < 4; p++) begin
        pointer[p] = 0;
      end
      rotation = 0;
      enq_ready = '0;
      enq_full = '0;
      xbar_valid = 0;
      xbar_sel = '0;
      clear_release_outputs();
      events.delete();
      match_slot();
    endfunction

    function void clear_release_outputs();
      rel_valid = '0;
      rel_type = 0;
      rel_input = '0;
      rel_ptr = '0;
      rel_fanout = '0;
      rel_seq = '0;
    endfunction

    // Cells held anywhere in the design, for a reset that loses them
    function int cells_inside();
      int count;
      count = 0;
      for (int q = 0; q < 32; q++) begin
        count += occupancy[q];
      end
      return count;
    endfunction

    function bit lanes_empty();
      for (int l = 0; l < 4; l++) begin
        if (lanes[l].size() != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit idle();
      if (!lanes_empty() || readbacks.size() != 0) begin
        return 0;
      end
      for (int q = 0; q < 32; q++) begin
        if (occupancy[q] != 0 || stream_busy[q]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function int reads_in_lane_zero();
      int count;
      count = 0;
      foreach (lanes[0][e]) begin
        if (lanes[0][e].is_config && !lanes[0][e].desc[63]) begin
          count++;
        end
      end
      return count;
    endfunction

    function bit [31:0] register_value(bit [1:0] select, bit [4:0] input_number);
      case (select)
        2'd0: return shadow_enable;
        2'd1: return {30'd0, shadow_priority[input_number]};
        2'd2: return {full_drops[15:0], empty_drops[15:0]};
        default: return '0;
      endcase
    endfunction

    function int drops_noted(event_kind_t kind);
      int count;
      count = 0;
      foreach (events[n]) begin
        count += int'(events[n].kind == kind);
      end
      return count;
    endfunction

    function void note(event_kind_t kind, entry_t entry);
      event_t item;
      item.kind = kind;
      item.entry = entry;
      item.slot = slot;
      item.cycle = cycle;
      events.push_back(item);
    endfunction

    // One rising edge of clk: the inputs are those held during the current cycle
    function void step(bit [3:0] valid, bit config_type, bit [19:0] inputs, bit [255:0] descs);
      bit     leaves[4];
      int     chosen[8];
      bit     issue[32];
      entry_t issued[32];
      bit     write_config;
      bit     read_config;
      readback_t new_read;
      bit     clear_drops;
      bit [1:0]  config_select;
      bit [31:0] config_data;
      bit [4:0]  config_input;
      int     next_phase;
      entry_t stream_next[32];
      bit     stream_next_busy[32];
      entry_t leaving;

      events.delete();
      write_config = 0;
      read_config = 0;
      clear_drops = 0;

      // lane heads
      for (int b = 0; b < 8; b++) begin
        chosen[b] = -1;
      end
      for (int l = 0; l < 4; l++) begin
        leaves[l] = 0;
        if (lanes[l].size() != 0) begin
          entry_t head;
          head = lanes[l][0];
          if (head.is_config) begin
            leaves[l] = 1;
            config_select = head.desc[57:56];
            config_data = head.desc[47:16];
            config_input = head.input_number;
            if (head.desc[63]) begin
              write_config = 1;
            end else begin
              read_config = 1;
              new_read.input_number = head.input_number;
              new_read.select = head.desc[57:56];
              new_read.value = register_value(head.desc[57:56], head.input_number);
              new_read.tag = head.desc[7:0];
              new_read.enter_cycle = cycle;
              new_read.deadline = -1;
            end
          end else if (fanout_of(head.desc) == 0) begin
            leaves[l] = 1;
            occupancy[head.input_number]--;
            note(EVENT_DROP_EMPTY, head);
          end else begin
            bit older;
            older = 0;
            for (int k = 0; k < 4; k++) begin
              foreach (lanes[k][e]) begin
                if (!lanes[k][e].is_config && lanes[k][e].input_number == head.input_number &&
                    lanes[k][e].age < head.age) begin
                  older = 1;
                end
              end
            end
            if (!older) begin
              int bank;
              bank = head.input_number / 4;
              if (chosen[bank] < 0 || lanes[chosen[bank]][0].age > head.age) begin
                chosen[bank] = l;
              end
            end
          end
        end
      end
      for (int b = 0; b < 8; b++) begin
        if (chosen[b] >= 0) begin
          leaves[chosen[b]] = 1;
        end
      end

      // refill reads issued this cycle see the store before this edge's writes
      for (int q = 0; q < 32; q++) begin
        issue[q] = 0;
      end
      for (int b = 0; b < 8; b++) begin
        for (int q = 4 * b; q < 4 * b + 4; q++) begin
          if (store[q].size() != 0 && list[q].size() + int'(read_busy[q]) < depth + 1) begin
            issue[q] = 1;
            issued[q] = store[q].pop_front();
            bank_reads[b]++;
            break;
          end
        end
      end

      // bank writes registered last cycle
      for (int b = 0; b < 8; b++) begin
        if (bank_busy[b]) begin
          int q;
          q = bank_word[b].input_number;
          if (stored[q] >= 32) begin
            occupancy[q]--;
            note(EVENT_DROP_FULL, bank_word[b]);
          end else begin
            store[q].push_back(bank_word[b]);
            stored[q]++;
            bank_writes[b]++;
          end
        end
      end

      // departures at the end of phase 7
      if (phase == 7) begin
        xbar_sel = '0;
        for (int q = 0; q < 32; q++) begin
          stream_next_busy[q] = 0;
          if (matched[q]) begin
            leaving = list[q][matched_place[q]];
            list[q].delete(matched_place[q]);
            stored[q]--;
            occupancy[q]--;
            stream_next_busy[q] = 1;
            stream_next[q] = leaving;
            for (int o = 0; o < 32; o++) begin
              if (leaving.desc[16 + o]) begin
                xbar_sel[6 * o +: 6] = {1'b1, q[4:0]};
              end
            end
            note(EVENT_DEPART, leaving);
          end
        end

        // phase 0 still carries the previous stream's last cycle
        for (int l = 0; l < 4; l++) begin
          tail_busy[l] = stream_busy[28 + l];
          tail[l] = stream[28 + l];
        end
        for (int q = 0; q < 32; q++) begin
          stream_busy[q] = stream_next_busy[q];
          stream[q] = stream_next[q];
        end
        active_enable = shadow_enable;
        for (int q = 0; q < 32; q++) begin
          active_priority[q] = shadow_priority[q];
        end
      end

      // refill landings, after any departure
      for (int q = 0; q < 32; q++) begin
        if (read_busy[q]) begin
          list[q].push_back(read_word[q]);
        end
        read_busy[q] = issue[q];
        read_word[q] = issued[q];
      end

      // lane heads into the enqueue's write registers, and those into the banks'
      for (int b = 0; b < 8; b++) begin
        bank_busy[b] = write_busy[b];
        bank_word[b] = write_word[b];
        write_busy[b] = 0;
        if (chosen[b] >= 0) begin
          write_busy[b] = 1;
          write_word[b] = lanes[chosen[b]][0];
        end
      end
      for (int l = 0; l < 4; l++) begin
        if (leaves[l]) begin
          void'(lanes[l].pop_front());
        end
      end

      // enq_full sees the occupancy as it stood after the previous edge
      for (int q = 0; q < 32; q++) begin
        enq_full[q] = counted[q] >= 25;
      end

      // transfers
      for (int l = 0; l < 4; l++) begin
        if (valid[l] && enq_ready[l]) begin
          entry_t item;
          item.input_number = inputs[5 * l +: 5];
          item.desc = descs[64 * l +: 64];
          item.is_config = (l == 0) && config_type;
          item.age = next_age++;
          item.first_eligible_slot = -1;
          item.lead_slot = -1;
          if (!item.is_config) begin
            occupancy[item.input_number]++;
            note(EVENT_ACCEPT, item);
          end
          lanes[l].push_back(item);
        end
      end

      // configuration registers
      if (write_config) begin
        case (config_select)
          2'd0: shadow_enable = config_data;
          2'd1: shadow_priority[config_input] = config_data[1:0];
          2'd2: clear_drops = 1;
          default: ;
        endcase
      end
      // drops are counted one edge after their cycle, and a clear at that edge loses them
      if (clear_drops) begin
        full_drops = 0;
        empty_drops = 0;
      end else begin
        full_drops = (full_drops + full_drops_late > 65535) ? 65535 : full_drops + full_drops_late;
        empty_drops = (empty_drops + empty_drops_late > 65535) ? 65535 : empty_drops + empty_drops_late;
      end
      // Counted from the events: Verilator 5.046 folded a local count of this cycle's drops to zero here.
      full_drops_late = drops_noted(EVENT_DROP_FULL);
      empty_drops_late = drops_noted(EVENT_DROP_EMPTY);

      // next cycle, a read leaving the head now shows two cycles later at the earliest
      next_phase = (phase + 1) % 8;
      compute_release_outputs(next_phase);
      if (read_config) begin
        readbacks.push_back(new_read);
      end
      cycle++;
      phase = next_phase;
      if (phase == 0) begin
        slot++;
      end
      xbar_valid = (phase == 0);
      for (int l = 0; l < 4; l++) begin
        enq_ready[l] = lanes[l].size() <= 1;
      end
      if (readbacks.size() + reads_in_lane_zero() >= 4) begin
        enq_ready[0] = 0;
      end
      for (int q = 0; q < 32; q++) begin
        counted[q] = occupancy[q];
      end
      if (phase == 0) begin
        match_slot();
      end
    endfunction

    // Release stream and readback for the cycle that follows, lane 0 reads popped here
    function void compute_release_outputs(int next_phase);
      int     c;
      int     q;
      bit     busy;
      entry_t shown_entry;
      clear_release_outputs();
      c = (next_phase == 0) ? 7 : next_phase - 1;
      for (int l = 0; l < 4; l++) begin
        q = 4 * c + l;
        busy = (next_phase == 0) ? tail_busy[l] : stream_busy[q];
        shown_entry = (next_phase == 0) ? tail[l] : stream[q];
        if (busy) begin
          rel_valid[l] = 1;
          rel_input[5 * l +: 5] = q[4:0];
          rel_ptr[16 * l +: 16] = shown_entry.desc[63:48];
          rel_fanout[32 * l +: 32] = shown_entry.desc[47:16];
          rel_seq[8 * l +: 8] = shown_entry.desc[7:0];
        end
      end
      if (!rel_valid[0] && readbacks.size() != 0) begin
        readback_t item;
        event_t shown;
        item = readbacks.pop_front();
        rel_valid[0] = 1;
        rel_type = 1;
        rel_input[4:0] = item.input_number;
        rel_ptr[15:0] = {14'd0, item.select};
        rel_fanout[31:0] = item.value;
        rel_seq[7:0] = item.tag;
        shown.kind = EVENT_READBACK;
        shown.readback = item;
        shown.slot = slot;
        shown.cycle = cycle + 1;
        events.push_back(shown);
      end
    endfunction

    // Order key at an output: priority, then at or after the level's pointer, then low input number
    function int order_key(int i);
      int level;
      level = active_priority[i];
      return level * 64 + ((i >= pointer[level]) ? 32 : 0) + (31 - i);
    endfunction

    // The whole matching of a slot from the window contents frozen at phase 0
    function void match_slot();
      bit [31:0] open_outputs;
      bit [31:0] request[32];
      int        place[32];
      bit        requests[32];
      bit        blocked[32][4];
      int        free_lane_zero;
      int        waiting;

      open_outputs = active_enable;
      for (int i = 0; i < 32; i++) begin
        matched[i] = 0;
        masked[i] = 0;
      end

      // readback masking
      free_lane_zero = 0;
      for (int c = 0; c < 8; c++) begin
        if (!stream_busy[4 * c]) begin
          free_lane_zero++;
        end
      end
      waiting = readbacks.size();
      foreach (readbacks[r]) begin
        if (readbacks[r].deadline < 0) begin
          readbacks[r].deadline = cycle + 16;
        end
      end
      if (waiting > free_lane_zero) begin
        int m;
        m = waiting - free_lane_zero;
        for (int j = 0; j < m; j++) begin
          masked[4 * ((rotation + j) % 8)] = 1;
        end
        rotation = (rotation + m) % 8;
        masked_total += m;
      end

      // eligible entries and blocked bits
      for (int i = 0; i < 32; i++) begin
        eligible_count[i] = (list[i].size() < depth) ? list[i].size() : depth;
        for (int j = 0; j < eligible_count[i]; j++) begin
          blocked[i][j] = 0;
          for (int k = 0; k < j; k++) begin
            if (flow_of(list[i][k].desc) == flow_of(list[i][j].desc)) begin
              blocked[i][j] = 1;
            end
          end
          if (list[i][j].first_eligible_slot < 0) begin
            list[i][j].first_eligible_slot = slot;
          end
        end
        if (eligible_count[i] > 0 && list[i][0].lead_slot < 0) begin
          list[i][0].lead_slot = slot;
        end
        if (stream_busy[i] && backlogged[i]) begin
          busy_windows++;
          busy_eligible += eligible_count[i];
        end
        backlogged[i] = list[i].size() + int'(read_busy[i]) + store[i].size() >= depth + 1;
      end

      // three iterations
      for (int iteration = 1; iteration <= 3; iteration++) begin
        int        order[$];
        bit [31:0] claimed;

        for (int i = 0; i < 32; i++) begin
          requests[i] = 0;
          if (!matched[i] && !masked[i]) begin
            for (int j = 0; j < eligible_count[i]; j++) begin
              if (!blocked[i][j] && (fanout_of(list[i][j].desc) & ~open_outputs) == 0) begin
                requests[i] = 1;
                request[i] = fanout_of(list[i][j].desc);
                place[i] = j;
                break;
              end
            end
          end
          if (requests[i]) begin
            order.push_back(i);
          end
        end
        order.rsort() with (order_key(item));

        claimed = '0;
        foreach (order[n]) begin
          int i;
          i = order[n];
          if ((request[i] & claimed) == 0) begin
            matched[i] = 1;
            matched_place[i] = place[i];
            open_outputs &= ~request[i];
          end
          claimed |= request[i];
        end

        if (iteration == 1) begin
          for (int level = 0; level < 4; level++) begin
            for (int n = 0; n < 32; n++) begin
              int i;
              i = (pointer[level] + n) % 32;
              if (requests[i] && active_priority[i] == level) begin
                pointer[level] = (i + 1) % 32;
                break;
              end
            end
          end
        end
      end
    endfunction

  endclass

endpackage
