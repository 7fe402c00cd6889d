`timescale 1ns/1ps

module rsq_tb;
  import rsq_pkg::*;

  localparam int MAX_EVENTS = 4096;
  localparam int POWER_UP_CYCLES = 2;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_DATA = 4096;
  localparam int MAX_EXPECT = 65536;
  localparam int MAX_CELLS = 32768;
  localparam int MAX_CHANGES = 256;
  localparam int MAX_CHECKS = 64;

  // event kinds and out_ready modes, as in tb/bench_cases.py
  localparam int EVENT_RST_N = 1;
  localparam int EVENT_READY = 2;
  localparam int EVENT_WINDOW_START = 3;
  localparam int EVENT_WINDOW_END = 4;
  localparam int EVENT_END = 5;
  localparam int EVENT_INITIAL_TIME = 6;
  localparam int EVENT_LIMITS = 7;
  localparam int EVENT_ACCEPTED = 8;
  localparam int EVENT_PROBE = 9;
  localparam int EVENT_PROBE_COUNT = 10;
  localparam int EVENT_RST_N_PULSE = 11;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_1010 = 2;
  localparam int READY_1100 = 3;
  localparam int READY_RANDOM = 4;
  localparam int READY_ONE_IN = 5;

  // checks at the ports, in cycles
  localparam int EARLIEST_AFTER_RELEASE = 6;
  localparam int LATEST_AFTER_RELEASE = 10;
  localparam int LATEST_AFTER_SECOND_BEAT = 13;
  localparam int READY_AFTER_RESET = 8;
  localparam int WINDOW_MARGIN = 1;
  localparam int OUTSTANDING_LIMIT = HEAP_ENTRIES - 3;
  localparam int LEAD_LIMIT = 16384;
  localparam int DRAIN_WINDOW = 8192;
  localparam int DRAIN_CYCLES = 2 * HEAP_ENTRIES + 16;
  localparam int TAKEN_BY = 8192;
  localparam int HISTORY = 256;

  // clock
  real period_ns;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // block
  logic                         rst_n;
  logic                         time_sync;
  logic [PLANES-1:0]            in_valid;
  logic [PLANES-1:0]            in_first;
  logic [PLANES*BEAT_BITS-1:0]  in_data;
  logic [PLANES-1:0]            in_ready;
  logic [PLANES-1:0]            in_error;
  logic [OUTPUTS-1:0]           out_valid;
  logic [OUTPUTS-1:0]           out_first;
  logic [OUTPUTS*BEAT_BITS-1:0] out_data;
  logic [OUTPUTS-1:0]           out_ready;
  logic                         scan_en;
  logic [SCAN_CHAINS-1:0]       scan_in;
  logic [SCAN_CHAINS-1:0]       scan_out;

  rsq_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .time_sync (time_sync),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .in_error  (in_error),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_data  (out_data),
    .out_ready (out_ready),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run files
  string test;
  logic [95:0]  event_memory  [0:MAX_EVENTS];
  logic [159:0] beat_memory   [0:MAX_BEATS];
  logic [255:0] data_memory   [0:MAX_DATA];
  logic [127:0] expect_memory [0:MAX_EXPECT];
  int event_count;
  int beat_count;
  int expect_count;
  int event_next;

  int plane_beats [PLANES][$];
  int expect_queue [OUTPUTS][$];

  // run state
  int cycle;
  int end_cycle;
  int errors;
  int initial_time;
  int limits_declared;
  int limits_seen;
  int window_start;
  int window_end;
  logic trace;
  int max_messages;

  // reset and time
  logic [2:0] rst_n_history;
  int pulse_cycle;
  int reset_epoch;
  int reset_start;
  int release_cycle;
  int sync_cycle;
  logic ready_seen [PLANES];

  // links in
  int beat_position [PLANES];
  int last_accept [PLANES];
  int pending_beat [PLANES];
  int pending_cycle [PLANES];
  logic [255:0] pending_data [PLANES];
  int error_due [PLANES][$];

  // own framing and configuration tracker
  logic         partial_valid [PLANES];
  int           partial_id [PLANES];
  logic [255:0] partial_data [PLANES];
  int           partial_accept [PLANES];
  logic [15:0]  partial_key [PLANES];
  logic [7:0]   mask_previous [PLANES];
  logic [15:0]  skew [PLANES];
  logic [15:0]  eq_delay;
  int           eq_change_cycle [MAX_CHANGES];
  logic [15:0]  eq_change_value [MAX_CHANGES];
  int           eq_changes;

  // cells by id
  logic         cell_valid [MAX_CELLS];
  logic [255:0] cell_first [MAX_CELLS];
  logic [255:0] cell_second [MAX_CELLS];
  int           cell_plane [MAX_CELLS];
  int           cell_first_accept [MAX_CELLS];
  int           cell_second_accept [MAX_CELLS];
  int           cell_epoch [MAX_CELLS];
  logic [15:0]  cell_key [MAX_CELLS];
  logic [7:0]   cell_mask [MAX_CELLS];
  logic [7:0]   cell_shown [MAX_CELLS];
  logic [7:0]   cell_taken [MAX_CELLS];
  logic         cell_exempt [MAX_CELLS];
  int           cell_lead_minimum [MAX_CELLS];
  int           cell_lead [MAX_CELLS];
  int           highest_id;

  // links out
  int           ready_mode [OUTPUTS];
  int           ready_param [OUTPUTS];
  int           ready_start [OUTPUTS];
  logic [31:0]  ready_random [OUTPUTS];
  logic         out_held [OUTPUTS];
  logic         out_held_first [OUTPUTS];
  logic [255:0] out_held_data [OUTPUTS];
  logic         out_expect_second [OUTPUTS];
  int           out_current [OUTPUTS];
  int           outstanding [OUTPUTS];
  logic [15:0]  shown_key [OUTPUTS][HISTORY];
  int           shown_cycle [OUTPUTS][HISTORY];
  int           shown_count [OUTPUTS];
  int           window_beats [OUTPUTS];
  int           ready_low_count [OUTPUTS];
  logic         ready_window [OUTPUTS][DRAIN_WINDOW];
  logic         suspended;

  // beat counts and probe cells from the model
  int accepted_cycle [MAX_CHECKS];
  int accepted_plane [MAX_CHECKS];
  int accepted_count [MAX_CHECKS];
  int accepted_checks;
  int probe_cell [MAX_CHECKS];
  int probe_output [MAX_CHECKS];
  int probe_deadline [MAX_CHECKS];
  int probes;
  int probes_expected;
  int probes_shown;

  // measured latencies of uncontended cells
  int arrival_latency_min;
  int arrival_latency_max;
  int release_latency_min;
  int release_latency_max;

  // payload shared with the generator

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] result;
    result = value;
    result = result ^ (result >> 16);
    result = result * 32'h7FEB352D;
    result = result ^ (result >> 15);
    result = result * 32'h846CA68B;
    result = result ^ (result >> 16);
    return result;
  endfunction

  function automatic logic [31:0] payload_word(input int cell_id, input int index);
    logic [31:0] seed;
    seed = (32'(cell_id) << 4) + 32'(index) + 32'h9E3779B9;
    return mix32(seed);
  endfunction

  function automatic logic [255:0] generated_beat(input int cell_id, input logic [31:0] header,
                                                  input logic second);
    logic [255:0] data;
    data = '0;
    if (!second) begin
      data[31:0] = header;
      data[63:32] = 32'(cell_id);
      for (int index = 2; index < 8; index++)
        data[32*index +: 32] = payload_word(cell_id, index);
    end else begin
      for (int index = 0; index < 8; index++)
        data[32*index +: 32] = payload_word(cell_id, 8 + index);
      data[31:16] = 16'h0FF1;
    end
    return data;
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] result;
    result = value;
    result = result ^ (result << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  // serial numbers

  function automatic logic [15:0] fabric_time(input int at);
    return 16'(initial_time + at);
  endfunction

  function automatic int signed16(input logic [15:0] value);
    return value[15] ? int'(value) - 65536 : int'(value);
  endfunction

  function automatic logic key_before(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return difference[15];
  endfunction

  function automatic logic eligible(input logic [15:0] now, input logic [15:0] key,
                                    input logic [15:0] delay);
    logic [15:0] difference;
    difference = now - key - delay;
    return !difference[15];
  endfunction

  function automatic int popcount(input logic [7:0] mask);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      count += int'(mask[bit_index]);
    return count;
  endfunction

  // reporting

  task automatic fail(input string message);
    errors++;
    if (errors <= max_messages)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic limit_broken(input int limit, input string message);
    if ((limits_declared >> limit) & 1) begin
      if (!((limits_seen >> limit) & 1))
        $display("note cycle %0d: L%0d broken as planned: %s", cycle, limit, message);
      limits_seen |= 1 << limit;
      if (limit != 2)
        suspended = 1'b1;
    end else begin
      fail($sformatf("traffic breaks L%0d: %s", limit, message));
    end
  endtask

  // equalization delay seen by the eligibility tests

  function automatic logic [15:0] eq_lowest(input int from, input int to);
    logic [15:0] lowest;
    lowest = 16'hFFFF;
    for (int index = 0; index < eq_changes; index++) begin
      int stop;
      stop = index + 1 < eq_changes ? eq_change_cycle[index + 1] : to + 1;
      if (stop > from && eq_change_cycle[index] <= to && eq_change_value[index] < lowest)
        lowest = eq_change_value[index];
    end
    return lowest;
  endfunction

  function automatic logic [15:0] eq_at(input int at);
    logic [15:0] value;
    value = 16'h0;
    for (int index = 0; index < eq_changes; index++)
      if (eq_change_cycle[index] <= at)
        value = eq_change_value[index];
    return value;
  endfunction

  // setup

  task automatic load_run();
    string prefix;
    logic [95:0] record;
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end
    prefix = {"tests/cases/bench_", test};
    $readmemh({prefix, ".events.hex"}, event_memory);
    $readmemh({prefix, ".beats.hex"}, beat_memory);
    $readmemh({prefix, ".data.hex"}, data_memory);
    $readmemh({prefix, ".expect.hex"}, expect_memory);
    if ($isunknown(event_memory[0]) || $isunknown(beat_memory[0]) || $isunknown(expect_memory[0])) begin
      $display("BENCH FAIL cannot read the files of run %s", test);
      $finish;
    end
    event_count = int'(event_memory[0][31:0]);
    beat_count = int'(beat_memory[0][31:0]);
    expect_count = int'(expect_memory[0][31:0]);

    end_cycle = -1;
    window_start = -1;
    window_end = -1;
    limits_declared = 0;
    accepted_checks = 0;
    probes = 0;
    probes_expected = 0;
    probes_shown = 0;
    for (int index = 1; index <= event_count; index++) begin
      record = event_memory[index];
      if ((int'(record[63:56]) == EVENT_ACCEPTED && accepted_checks == MAX_CHECKS)
          || (int'(record[63:56]) == EVENT_PROBE && probes == MAX_CHECKS)) begin
        $display("BENCH FAIL run %s has more than %0d checks of one kind", test, MAX_CHECKS);
        $finish;
      end
      case (int'(record[63:56]))
        EVENT_INITIAL_TIME: initial_time = int'(record[31:0]);
        EVENT_END: end_cycle = int'(record[95:64]);
        EVENT_WINDOW_START: window_start = int'(record[95:64]);
        EVENT_WINDOW_END: window_end = int'(record[95:64]);
        EVENT_ACCEPTED: begin
          accepted_cycle[accepted_checks] = int'(record[95:64]);
          accepted_plane[accepted_checks] = int'(record[55:48]);
          accepted_count[accepted_checks] = int'(record[31:0]);
          accepted_checks++;
        end
        EVENT_PROBE: begin
          probe_deadline[probes] = int'(record[95:64]);
          probe_output[probes] = int'(record[55:48]);
          probe_cell[probes] = int'(record[31:0]);
          probes++;
        end
        EVENT_PROBE_COUNT: probes_expected = int'(record[31:0]);
        default: ;
      endcase
    end
    if (end_cycle < 0) begin
      $display("BENCH FAIL run %s has no end", test);
      $finish;
    end

    for (int index = 1; index <= beat_count; index++)
      plane_beats[int'(beat_memory[index][159:156])].push_back(index);
    for (int index = 1; index <= expect_count; index++)
      expect_queue[int'(expect_memory[index][127:120])].push_back(index);
    $display("run %s: %0d cycles, %0d beats, %0d expected releases", test, end_cycle, beat_count,
             expect_count);
  endtask

  task automatic clear_block_state();
    for (int plane = 0; plane < PLANES; plane++) begin
      partial_valid[plane] = 1'b0;
      mask_previous[plane] = '0;
      skew[plane] = '0;
      error_due[plane].delete();
    end
    eq_delay = '0;
    eq_change_cycle[0] = cycle;
    eq_change_value[0] = '0;
    eq_changes = 1;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      out_held[output_index] = 1'b0;
      out_expect_second[output_index] = 1'b0;
      shown_count[output_index] = 0;
      outstanding[output_index] = 0;
    end
  endtask

  // stimulus of one cycle

  task automatic apply_events(input int at);
    logic [95:0] record;
    while (event_next <= event_count && int'(event_memory[event_next][95:64]) <= at) begin
      record = event_memory[event_next];
      case (int'(record[63:56]))
        EVENT_RST_N: rst_n = record[0];
        EVENT_RST_N_PULSE: begin
          rst_n = 1'b0;
          pulse_cycle = at;
        end
        EVENT_LIMITS: limits_declared |= int'(record[31:0]);
        EVENT_READY: begin
          for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
            if (int'(record[55:48]) == output_index || int'(record[55:48]) >= OUTPUTS) begin
              ready_mode[output_index] = int'(record[47:40]);
              ready_param[output_index] = int'(record[31:0]);
              ready_start[output_index] = at;
              ready_random[output_index] = (32'(record[31:0]) << 8) + 32'(output_index) + 1;
              if (ready_random[output_index] == 0)
                ready_random[output_index] = 1;
            end
          end
        end
        default: ;
      endcase
      event_next++;
    end
  endtask

  function automatic logic ready_value(input int output_index, input int at);
    int step;
    step = at - ready_start[output_index];
    case (ready_mode[output_index])
      READY_LOW: return 1'b0;
      READY_HIGH: return 1'b1;
      READY_1010: return step % 2 == 0;
      READY_1100: return step % 4 < 2;
      READY_RANDOM: begin
        ready_random[output_index] = xorshift(ready_random[output_index]);
        return int'(ready_random[output_index][7:0]) < ready_param[output_index];
      end
      READY_ONE_IN: return step % ready_param[output_index] == 0;
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [255:0] beat_data(input int index);
    logic [159:0] record;
    record = beat_memory[index];
    if (record[154])
      return data_memory[int'(record[103:72])];
    return generated_beat(int'(record[63:32]), record[31:0], record[152]);
  endfunction

  task automatic drive(input int at);
    logic [PLANES-1:0] valid;
    logic [PLANES-1:0] first;
    logic [PLANES*BEAT_BITS-1:0] data;
    logic [OUTPUTS-1:0] ready;
    apply_events(at);
    time_sync = fabric_time(at) == 16'h0;
    for (int plane = 0; plane < PLANES; plane++) begin
      int index;
      valid[plane] = 1'b0;
      first[plane] = 1'b1;
      data[256*plane +: 256] = {8{payload_word(at, plane)}};
      if (beat_position[plane] < plane_beats[plane].size()) begin
        logic [159:0] record;
        index = plane_beats[plane][beat_position[plane]];
        record = beat_memory[index];
        if (at >= int'(record[135:104]) && at >= last_accept[plane] + 1 + int'(record[151:136])) begin
          valid[plane] = 1'b1;
          first[plane] = record[155];
          data[256*plane +: 256] = beat_data(index);
        end
      end
    end
    for (int output_index = 0; output_index < OUTPUTS; output_index++)
      ready[output_index] = ready_value(output_index, at);
    in_valid = valid;
    in_first = first;
    in_data = data;
    out_ready = ready;
  endtask

  // own tracker: the beat accepted in cycle at - 1 is in the header check stage in cycle at

  task automatic header_stage(input int at, input logic block_running);
    logic [31:0] writes [8];
    logic write_present;
    write_present = 1'b0;
    for (int plane = 0; plane < PLANES; plane++) begin
      logic [159:0] record;
      logic [255:0] data;
      logic dropped;
      int index;
      if (pending_cycle[plane] != at - 1)
        continue;
      index = pending_beat[plane];
      record = beat_memory[index];
      data = pending_data[plane];
      pending_cycle[plane] = -1;
      if (!block_running)
        continue;
      dropped = 1'b0;
      if (record[155]) begin
        if (partial_valid[plane])
          dropped = 1'b1;
        partial_valid[plane] = 1'b1;
        partial_id[plane] = int'(record[63:32]);
        partial_data[plane] = data;
        partial_accept[plane] = at - 1;
        partial_key[plane] = data[15:0] + skew[plane];
      end else if (!partial_valid[plane]) begin
        dropped = 1'b1;
      end else begin
        logic [3:0] cell_type;
        logic [7:0] mask;
        partial_valid[plane] = 1'b0;
        cell_type = partial_data[plane][19:16];
        mask = partial_data[plane][27:20];
        if (cell_type == TYPE_CONFIG && plane == 0) begin
          for (int entry = 0; entry < 8; entry++)
            writes[entry] = data[32*entry +: 32];
          write_present = 1'b1;
        end else if (cell_type != TYPE_DATA || mask == 0) begin
          dropped = 1'b1;
        end else begin
          accept_cell(plane, partial_id[plane], mask, at - 1, data);
        end
      end
      if (dropped)
        error_due[plane].push_back(at + 1);
      if (dropped != record[153])
        fail($sformatf("plane %0d beat %0d: the testbench finds it %s a dropped cell, the model %s",
                       plane, index, dropped ? "ends" : "does not end", record[153] ? "does" : "does not"));
    end

    // writes take effect at the end of this cycle
    if (write_present) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (writes[entry][31]) begin
          if (writes[entry][19:16] < 4'(PLANES))
            skew[int'(writes[entry][19:16])] = writes[entry][15:0];
          else if (writes[entry][19:16] == CFG_ADDR_EQ_DELAY)
            eq_delay = writes[entry][15:0];
        end
      end
      if (eq_delay != eq_change_value[eq_changes - 1]) begin
        check_held_cells(eq_delay);
        // the eligibility tests take the new delay from w+3, two cycles after the header check
        if (eq_changes < MAX_CHANGES) begin
          eq_change_cycle[eq_changes] = at + 2;
          eq_change_value[eq_changes] = eq_delay;
          eq_changes++;
        end
      end
    end
  endtask

  task automatic accept_cell(input int plane, input int cell_id, input logic [7:0] mask,
                             input int second_accept, input logic [255:0] second);
    int lead;
    int minimum;
    if (cell_id <= 0 || cell_id >= MAX_CELLS) begin
      fail($sformatf("plane %0d: cell id %0d out of range", plane, cell_id));
      return;
    end
    if (cell_id > highest_id)
      highest_id = cell_id;
    cell_valid[cell_id] = 1'b1;
    cell_first[cell_id] = partial_data[plane];
    cell_second[cell_id] = second;
    cell_plane[cell_id] = plane;
    cell_first_accept[cell_id] = partial_accept[plane];
    cell_second_accept[cell_id] = second_accept;
    cell_epoch[cell_id] = reset_epoch;
    cell_key[cell_id] = partial_key[plane];
    cell_mask[cell_id] = mask;
    cell_shown[cell_id] = '0;
    cell_taken[cell_id] = '0;
    for (int output_index = 0; output_index < OUTPUTS; output_index++)
      if (mask[output_index])
        outstanding[output_index]++;

    // lead and its limits
    lead = signed16(partial_key[plane] + eq_delay - fabric_time(second_accept));
    minimum = 14 * (popcount(mask_previous[plane]) + popcount(mask)) + 16;
    mask_previous[plane] = mask;
    cell_lead[cell_id] = lead;
    cell_lead_minimum[cell_id] = minimum;
    cell_exempt[cell_id] = lead < minimum;
    if (lead < minimum)
      limit_broken(2, $sformatf("cell %0d has a lead of %0d, below %0d", cell_id, lead, minimum));
    if (lead > LEAD_LIMIT)
      limit_broken(3, $sformatf("cell %0d has a lead of %0d", cell_id, lead));
  endtask

  task automatic check_held_cells(input logic [15:0] new_delay);
    for (int cell_id = 1; cell_id <= highest_id; cell_id++) begin
      int lead;
      if (!cell_valid[cell_id] || cell_epoch[cell_id] != reset_epoch || cell_taken[cell_id] == cell_mask[cell_id])
        continue;
      lead = signed16(cell_key[cell_id] + new_delay - fabric_time(cell_second_accept[cell_id]));
      if (lead < cell_lead_minimum[cell_id] || lead > LEAD_LIMIT)
        limit_broken(5, $sformatf("cell %0d held across a delay write has a lead of %0d", cell_id, lead));
    end
  endtask

  // a first beat shown on an output

  task automatic first_shown(input int output_index, input int cell_id, input int at);
    int expect_index;
    int position;
    int head;
    logic [127:0] record;
    logic [15:0] now;

    if (cell_id <= 0 || cell_id >= MAX_CELLS || !cell_valid[cell_id] || cell_epoch[cell_id] != reset_epoch
        || !cell_mask[cell_id][output_index]) begin
      fail($sformatf("output %0d shows cell %0d, which was not sent to it", output_index, cell_id));
      return;
    end
    if (cell_shown[cell_id][output_index]) begin
      fail($sformatf("output %0d shows cell %0d a second time", output_index, cell_id));
      return;
    end
    cell_shown[cell_id][output_index] = 1'b1;

    for (int index = 0; index < probes; index++)
      if (probe_cell[index] == cell_id && probe_output[index] == output_index && at <= probe_deadline[index])
        probes_shown++;

    // model's order; a late cell may leave anywhere in its range, and the others pass it
    position = -1;
    head = -1;
    if (cell_exempt[cell_id]) begin
      for (int search = 0; search < expect_queue[output_index].size(); search++) begin
        if (int'(expect_memory[expect_queue[output_index][search]][95:64]) == cell_id) begin
          position = search;
          break;
        end
      end
    end
    while (position < 0) begin
      head = -1;
      for (int search = 0; search < expect_queue[output_index].size(); search++) begin
        logic [127:0] candidate;
        candidate = expect_memory[expect_queue[output_index][search]];
        if (candidate[114]) begin
          if (int'(candidate[95:64]) == cell_id) begin
            position = search;
            break;
          end
          continue;
        end
        if (head < 0) begin
          head = search;
          record = candidate;
        end else if (candidate[111:96] != record[111:96]) begin
          break;
        end
        if (int'(candidate[95:64]) == cell_id) begin
          position = search;
          break;
        end
      end
      if (position >= 0 || head < 0 || !record[112])
        break;
      expect_queue[output_index].delete(head);
    end
    if (position < 0) begin
      if (head < 0) begin
        fail($sformatf("output %0d shows cell %0d (key %0d), the model expects no more cells",
                       output_index, cell_id, cell_key[cell_id]));
      end else begin
        fail($sformatf("output %0d shows cell %0d (key %0d), the model expects cell %0d (key %0d)",
                       output_index, cell_id, cell_key[cell_id], int'(record[95:64]), int'(record[111:96])));
        // take the cell out of the list wherever it is, so that one fault is reported once
        for (int search = 0; search < expect_queue[output_index].size(); search++) begin
          if (int'(expect_memory[expect_queue[output_index][search]][95:64]) == cell_id) begin
            expect_queue[output_index].delete(search);
            break;
          end
        end
      end
    end else begin
      expect_index = expect_queue[output_index][position];
      expect_queue[output_index].delete(position);
      record = expect_memory[expect_index];
      if (at < int'(record[63:32]) - WINDOW_MARGIN || at > int'(record[31:0]) + WINDOW_MARGIN)
        fail($sformatf("output %0d shows cell %0d in cycle %0d, the model gives %0d to %0d",
                       output_index, cell_id, at, int'(record[63:32]), int'(record[31:0])));
      if (record[113])
        check_uncontended(output_index, cell_id, at);
    end

    // never before z+6
    now = fabric_time(at - EARLIEST_AFTER_RELEASE);
    if (!eligible(now, cell_key[cell_id], eq_lowest(cell_second_accept[cell_id], at - 3)))
      fail($sformatf("output %0d shows cell %0d (key %0d) in cycle %0d, before its release cycle plus %0d",
                     output_index, cell_id, cell_key[cell_id], at, EARLIEST_AFTER_RELEASE));

    // timestamp order, without the model: no cell shown while this one was held may have a later key
    if (!suspended && !cell_exempt[cell_id]) begin
      for (int back = 1; back <= HISTORY && back <= shown_count[output_index]; back++) begin
        int slot;
        slot = (shown_count[output_index] - back) % HISTORY;
        if (shown_cycle[output_index][slot] <= cell_second_accept[cell_id])
          break;
        if (key_before(cell_key[cell_id], shown_key[output_index][slot])) begin
          fail($sformatf("output %0d shows key %0d (cell %0d) after key %0d, shown in cycle %0d",
                         output_index, cell_key[cell_id], cell_id, shown_key[output_index][slot],
                         shown_cycle[output_index][slot]));
          break;
        end
      end
      shown_key[output_index][shown_count[output_index] % HISTORY] = cell_key[cell_id];
      shown_cycle[output_index][shown_count[output_index] % HISTORY] = at;
      shown_count[output_index]++;
    end
  endtask

  task automatic check_uncontended(input int output_index, input int cell_id, input int at);
    int release_at;
    int release_before;
    int arrival_bound;
    // a delay written just before may have made the cell due under the old value
    release_at = at - signed16(fabric_time(at) - cell_key[cell_id] - eq_at(at));
    release_before = at - signed16(fabric_time(at) - cell_key[cell_id] - eq_at(at - LATEST_AFTER_RELEASE));
    if (release_before > release_at)
      release_at = release_before;
    arrival_bound = cell_second_accept[cell_id] + LATEST_AFTER_SECOND_BEAT;
    if (at > arrival_bound && at > release_at + LATEST_AFTER_RELEASE)
      fail($sformatf("output %0d shows uncontended cell %0d in cycle %0d, after both cycle %0d and z+%0d = %0d",
                     output_index, cell_id, at, arrival_bound, LATEST_AFTER_RELEASE,
                     release_at + LATEST_AFTER_RELEASE));
    if (cell_lead[cell_id] < 0) begin
      if (at - cell_first_accept[cell_id] < arrival_latency_min)
        arrival_latency_min = at - cell_first_accept[cell_id];
      if (at - cell_first_accept[cell_id] > arrival_latency_max)
        arrival_latency_max = at - cell_first_accept[cell_id];
    end else if (release_at > cell_second_accept[cell_id] + 7) begin
      if (at - release_at < release_latency_min)
        release_latency_min = at - release_at;
      if (at - release_at > release_latency_max)
        release_latency_max = at - release_at;
    end
  endtask

  // one cycle at the ports

  task automatic check_cycle(input int at);
    logic running;
    logic block_running;
    logic [15:0] now;

    // the next edge samples rst_n high after a pulse, so the block is back a cycle sooner
    rst_n_history = at == pulse_cycle ? 3'b001 : {rst_n_history[1:0], rst_n};
    running = &rst_n_history;
    now = fabric_time(at);

    // reset and time base
    if (!rst_n) begin
      if (release_cycle >= 0 || at == 0) begin
        reset_start = at;
        reset_epoch++;
        clear_block_state();
      end
      release_cycle = -1;
      sync_cycle = -1;
      for (int plane = 0; plane < PLANES; plane++)
        ready_seen[plane] = 1'b0;
    end
    if ((rst_n || at == pulse_cycle) && release_cycle < 0)
      release_cycle = at;
    if (rst_n && release_cycle >= 0 && sync_cycle < 0 && at >= release_cycle + 2 && now == 16'h0)
      sync_cycle = at;
    block_running = running;

    // a start from random state is judged from the second edge, once the reset has reached every register
    if (!running) begin
      if (out_valid != '0 && at >= POWER_UP_CYCLES)
        fail($sformatf("out_valid %b during reset", out_valid));
      if (in_error != '0 && at != reset_start && at >= POWER_UP_CYCLES)
        fail($sformatf("in_error %b during reset", in_error));
      clear_block_state();
    end
    if ((sync_cycle < 0 || at <= sync_cycle) && at >= POWER_UP_CYCLES && in_ready != '0)
      fail($sformatf("in_ready %b before the first time_sync after reset has been taken", in_ready));
    for (int plane = 0; plane < PLANES; plane++) begin
      if (in_ready[plane])
        ready_seen[plane] = 1'b1;
      if (sync_cycle >= 0 && at == (sync_cycle > release_cycle ? sync_cycle : release_cycle) + READY_AFTER_RESET
          && !ready_seen[plane])
        fail($sformatf("in_ready of plane %0d still low %0d cycles after reset and time_sync", plane,
                       READY_AFTER_RESET));
    end

    // header check stage of the beats accepted in the previous cycle
    header_stage(at, block_running);

    // in_error, judged once reset has acted
    for (int plane = 0; plane < PLANES; plane++) begin
      logic due;
      if (at == reset_start || at < POWER_UP_CYCLES)
        continue;
      due = error_due[plane].size() > 0 && error_due[plane][0] == at;
      if (due)
        void'(error_due[plane].pop_front());
      if (in_error[plane] !== due)
        fail($sformatf("in_error of plane %0d is %b, expected %b", plane, in_error[plane], due));
    end

    if (trace && $test$plusargs("outstanding"))
      $display("cycle %0d: outstanding %0d %0d %0d %0d %0d %0d %0d %0d", at, outstanding[0], outstanding[1],
               outstanding[2], outstanding[3], outstanding[4], outstanding[5], outstanding[6], outstanding[7]);
    if (trace)
      $display("cycle %0d: rst_n %b in_valid %b in_first %b in_ready %b in_error %b out_valid %b out_ready %b",
               at, rst_n, in_valid, in_first, in_ready, in_error, out_valid, out_ready);

    // beats accepted in this cycle
    for (int plane = 0; plane < PLANES; plane++) begin
      if (in_valid[plane] && in_ready[plane]) begin
        int index;
        logic [159:0] record;
        index = plane_beats[plane][beat_position[plane]];
        record = beat_memory[index];
        pending_beat[plane] = index;
        pending_data[plane] = in_data[256*plane +: 256];
        pending_cycle[plane] = at;
        last_accept[plane] = at;
        beat_position[plane]++;
      end
    end

    // beats accepted so far, where the model fixes the count
    for (int index = 0; index < accepted_checks; index++)
      if (accepted_cycle[index] == at && beat_position[accepted_plane[index]] != accepted_count[index])
        fail($sformatf("plane %0d has %0d beats accepted by cycle %0d, the model gives %0d",
                       accepted_plane[index], beat_position[accepted_plane[index]], at,
                       accepted_count[index]));

    // outputs
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      logic [255:0] data;
      data = out_data[256*output_index +: 256];
      if (out_valid[output_index] && running) begin
        if (out_held[output_index]) begin
          if (data !== out_held_data[output_index] || out_first[output_index] !== out_held_first[output_index])
            fail($sformatf("output %0d changes a beat that was not taken", output_index));
        end else if (out_first[output_index]) begin
          if (out_expect_second[output_index])
            fail($sformatf("output %0d shows a first beat where a second beat is due", output_index));
          first_shown(output_index, int'(data[63:32]), at);
        end else if (!out_expect_second[output_index]) begin
          fail($sformatf("output %0d shows a second beat where a first beat is due", output_index));
        end
        if (out_ready[output_index])
          beat_taken(output_index, data, out_first[output_index], at);
        out_held[output_index] = !out_ready[output_index];
        out_held_first[output_index] = out_first[output_index];
        out_held_data[output_index] = data;
      end else begin
        out_held[output_index] = 1'b0;
      end

      // L4 on the ready that this testbench drives
      if (at >= DRAIN_WINDOW && !ready_window[output_index][at % DRAIN_WINDOW])
        ready_low_count[output_index]--;
      ready_window[output_index][at % DRAIN_WINDOW] = out_ready[output_index];
      if (!out_ready[output_index])
        ready_low_count[output_index]++;
      if (ready_low_count[output_index] > DRAIN_WINDOW - DRAIN_CYCLES)
        limit_broken(4, $sformatf("out_ready of output %0d low in %0d of %0d cycles", output_index,
                                  ready_low_count[output_index], DRAIN_WINDOW));
      if (outstanding[output_index] > OUTSTANDING_LIMIT)
        limit_broken(1, $sformatf("output %0d has %0d cells outstanding", output_index,
                                  outstanding[output_index]));
    end

    // model cells that are overdue
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      while (expect_queue[output_index].size() > 0) begin
        logic [127:0] record;
        record = expect_memory[expect_queue[output_index][0]];
        if (at <= int'(record[31:0]) + WINDOW_MARGIN)
          break;
        if (!record[112])
          fail($sformatf("output %0d has not shown cell %0d (key %0d) by cycle %0d", output_index,
                         int'(record[95:64]), int'(record[111:96]), int'(record[31:0]) + WINDOW_MARGIN));
        void'(expect_queue[output_index].pop_front());
      end
    end

    // order checks resume once every output has drained
    if (suspended) begin
      logic empty;
      empty = 1'b1;
      for (int output_index = 0; output_index < OUTPUTS; output_index++)
        if (outstanding[output_index] != 0)
          empty = 1'b0;
      if (empty)
        suspended = 1'b0;
    end
  endtask

  task automatic beat_taken(input int output_index, input logic [255:0] data, input logic first, input int at);
    if (first) begin
      int cell_id;
      cell_id = int'(data[63:32]);
      out_current[output_index] = cell_id;
      out_expect_second[output_index] = 1'b1;
      if (cell_id > 0 && cell_id < MAX_CELLS && cell_valid[cell_id]) begin
        if (data !== cell_first[cell_id])
          fail($sformatf("output %0d: first beat of cell %0d is %h..., the beat sent %h...", output_index,
                         cell_id, data[255:192], cell_first[cell_id][255:192]));
        if (!cell_taken[cell_id][output_index])
          outstanding[output_index]--;
        cell_taken[cell_id][output_index] = 1'b1;
        if (!suspended && !cell_exempt[cell_id]
            && at > cell_second_accept[cell_id] + cell_lead[cell_id] + TAKEN_BY)
          fail($sformatf("output %0d takes the first beat of cell %0d in cycle %0d, after its release cycle plus %0d",
                         output_index, cell_id, at, TAKEN_BY));
      end
    end else begin
      int cell_id;
      cell_id = out_current[output_index];
      out_expect_second[output_index] = 1'b0;
      if (cell_id > 0 && cell_id < MAX_CELLS && data !== cell_second[cell_id])
        fail($sformatf("output %0d: second beat of cell %0d is %h..., the beat sent %h...", output_index,
                       cell_id, data[255:192], cell_second[cell_id][255:192]));
    end
    if (at >= window_start && at < window_end)
      window_beats[output_index]++;
  endtask

  // end of run

  task automatic finish_run();
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      while (expect_queue[output_index].size() > 0) begin
        logic [127:0] record;
        record = expect_memory[expect_queue[output_index].pop_front()];
        if (!record[112])
          fail($sformatf("output %0d never showed cell %0d (key %0d)", output_index,
                         int'(record[95:64]), int'(record[111:96])));
      end
    end

    // every cell of the last epoch within the limits is taken by z + 8192
    if (!suspended) begin
      for (int cell_id = 1; cell_id <= highest_id; cell_id++) begin
        if (!cell_valid[cell_id] || cell_epoch[cell_id] != reset_epoch || cell_exempt[cell_id])
          continue;
        if (cell_taken[cell_id] != cell_mask[cell_id]
            && cell_second_accept[cell_id] + cell_lead[cell_id] + TAKEN_BY < end_cycle)
          fail($sformatf("cell %0d (key %0d) not taken on outputs %b by its release cycle plus %0d",
                         cell_id, cell_key[cell_id], cell_mask[cell_id] & ~cell_taken[cell_id], TAKEN_BY));
      end
    end
    if (probes > 0 && probes_shown != probes_expected)
      fail($sformatf("%0d of %0d probe cells shown by their deadlines, the model gives %0d", probes_shown,
                     probes, probes_expected));
    for (int limit = 1; limit <= 5; limit++)
      if (((limits_declared >> limit) & 1) && !((limits_seen >> limit) & 1))
        fail($sformatf("the run was to break L%0d, and the link agents did not see it", limit));

    if (window_start >= 0 && window_end > window_start) begin
      int lowest;
      lowest = window_beats[0];
      for (int output_index = 1; output_index < OUTPUTS; output_index++)
        if (window_beats[output_index] < lowest)
          lowest = window_beats[output_index];
      $display("FIGURE output_gbps %0.1f", lowest * 256.0 / ((window_end - window_start) * period_ns));
    end
    if (test == "latency") begin
      $display("FIGURE latency_old_key_min %0d", arrival_latency_min);
      $display("FIGURE latency_old_key_max %0d", arrival_latency_max);
      $display("FIGURE latency_release_min %0d", release_latency_min);
      $display("FIGURE latency_release_max %0d", release_latency_max);
    end
    if (errors > max_messages)
      $display("%0d more errors not shown", errors - max_messages);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // main loop

  initial begin
    errors = 0;
    cycle = 0;
    event_next = 1;
    reset_epoch = 0;
    release_cycle = -1;
    sync_cycle = -1;
    pulse_cycle = -1;
    rst_n_history = '0;
    suspended = 1'b0;
    highest_id = 0;
    limits_seen = 0;
    arrival_latency_min = 1 << 30;
    arrival_latency_max = 0;
    release_latency_min = 1 << 30;
    release_latency_max = 0;
    for (int plane = 0; plane < PLANES; plane++) begin
      beat_position[plane] = 0;
      last_accept[plane] = -(1 << 20);
      pending_cycle[plane] = -1;
      ready_seen[plane] = 1'b0;
    end
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      ready_mode[output_index] = READY_HIGH;
      ready_start[output_index] = 0;
      window_beats[output_index] = 0;
      ready_low_count[output_index] = 0;
    end
    for (int cell_id = 0; cell_id < MAX_CELLS; cell_id++)
      cell_valid[cell_id] = 1'b0;
    clear_block_state();
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("messages=%d", max_messages))
      max_messages = 30;
    load_run();

    // a hung run ends here
    fork
      begin
        #((end_cycle + 1000) * period_ns);
        $display("BENCH FAIL watchdog at cycle %0d", cycle);
        $finish;
      end
    join_none

    // inputs change at the falling edge and outputs are read a quarter period later, because
    // simulators differ in what a process resumed at the rising edge sees
    forever begin
      drive(cycle);
      #(period_ns / 4.0);
      check_cycle(cycle);
      if (cycle == end_cycle)
        finish_run();

      // a pulse ends between the check and the rising edge
      if (cycle == pulse_cycle) begin
        #(period_ns / 8.0);
        rst_n = 1'b1;
      end
      cycle++;
      @(negedge clk);
    end
  end

endmodule
