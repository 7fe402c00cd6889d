module tb_release;
  timeunit 1ns;
  timeprecision 1ps;

  import rsq_pkg::*;

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          time_sync = 1'b0;
  logic [PLANES-1:0]             in_valid = '0;
  logic [PLANES-1:0]             in_first = '0;
  logic [PLANES*BEAT_BITS-1:0]   in_data = '0;
  logic [PLANES-1:0]             in_ready;
  logic [PLANES-1:0]             in_error;
  logic [OUTPUTS-1:0]            out_valid;
  logic [OUTPUTS-1:0]            out_first;
  logic [OUTPUTS*BEAT_BITS-1:0]  out_data;
  logic [OUTPUTS-1:0]            out_ready = '1;
  logic                          scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]        scan_in = '0;
  logic [SCAN_CHAINS-1:0]        scan_out;

  rsq_top dut (.*);

  always #0.476 clk = ~clk;

  localparam logic [KEY_BITS-1:0] EQ_DELAY = 16'h0040;

  int errors = 0;
  int edge_count = 0;

  function automatic void fail(string message);
    errors++;
    $error("edge %0d: %s", edge_count, message);
  endfunction

  // fabric time, 0 in the cycle of the last time_sync pulse
  int sync_cycle = 0;
  int sync_request = -1;

  function automatic logic [KEY_BITS-1:0] fabric_time(int cycle);
    return KEY_BITS'(cycle - sync_cycle);
  endfunction

  function automatic logic precedes(logic [KEY_BITS-1:0] a, logic [KEY_BITS-1:0] b);
    logic [KEY_BITS-1:0] difference;
    difference = a - b;
    return difference[KEY_BITS-1];
  endfunction

  logic [KEY_BITS-1:0] skew [PLANES];

  // link drivers
  logic [BEAT_BITS-1:0] drive_data [PLANES][$];
  logic                 drive_first [PLANES][$];
  int                   drive_gap [PLANES][$];
  int                   idle_left [PLANES];
  bit                   loaded [PLANES];

  // cells sent, by id
  logic [BEAT_BITS-1:0] cell_first_beat [int];
  logic [BEAT_BITS-1:0] cell_second_beat [int];
  logic [OUTPUTS-1:0]   cell_mask [int];
  logic [KEY_BITS-1:0]  cell_key [int];
  logic [KEY_BITS-1:0]  cell_release [int];
  bit                   cell_in_limits [int];
  int                   cell_due [int];
  int                   next_id = 1;

  // input side
  int                   open_input [PLANES];
  int                   previous_bits [PLANES];

  // output side, indexed by id * OUTPUTS + output
  int                   taken_count [int];
  int                   taken_cycle [int];
  int                   outstanding [OUTPUTS];
  int                   open_output [OUTPUTS];
  bit                   showing [OUTPUTS];
  int                   shown_cycle [OUTPUTS];
  bit                   last_in_limits [OUTPUTS];
  logic [KEY_BITS-1:0]  last_key [OUTPUTS];

  function automatic logic [BEAT_BITS-1:0] pattern(int id, int beat);
    logic [BEAT_BITS-1:0] value;
    for (int word = 0; word < BEAT_BITS / 32; word++) begin
      value[32*word +: 32] = (id * 32'h9e3779b1) ^ (word * 32'h85ebca6b) ^ (beat * 32'hc2b2ae35);
    end
    return value;
  endfunction

  function automatic string offset_text(int value);
    return (value < 0) ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  function automatic int mask_bits(logic [OUTPUTS-1:0] mask);
    int count;
    count = 0;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      count += int'(mask[output_index]);
    end
    return count;
  endfunction

  // a beat accepted in cycle
  function automatic void accept_beat(int plane, logic first, logic [BEAT_BITS-1:0] data, int cycle);
    int id;
    int lead;
    int bits;
    if (first) begin
      open_input[plane] = (data[TYPE_LSB +: 4] == TYPE_DATA) ? int'(data[63:32]) : 0;
      return;
    end
    id = open_input[plane];
    open_input[plane] = -1;
    if (id <= 0) return;

    bits = mask_bits(cell_mask[id]);
    lead = int'($signed(cell_release[id] - fabric_time(cycle)));
    cell_due[id] = cycle + lead;
    if (cell_in_limits[id] && lead < 14 * (previous_bits[plane] + bits) + 16) begin
      fail($sformatf("cell %0d on plane %0d accepted with lead %0d, below L2", id, plane, lead));
    end
    previous_bits[plane] = bits;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (cell_mask[id][output_index]) outstanding[output_index]++;
    end
  endfunction

  // a beat taken at output_index in cycle
  function automatic void take_beat(int output_index, logic first, logic [BEAT_BITS-1:0] data, int cycle);
    int id;
    int index;
    if (first) begin
      id = int'(data[63:32]);
      if (open_output[output_index] > 0) begin
        fail($sformatf("output %0d first beat of cell %0d inside cell %0d", output_index, id,
                       open_output[output_index]));
      end
      if (!cell_first_beat.exists(id) || !cell_mask[id][output_index]) begin
        fail($sformatf("output %0d unexpected cell %0d", output_index, id));
        open_output[output_index] = 0;
        return;
      end
      if (data !== cell_first_beat[id]) fail($sformatf("output %0d first beat of cell %0d differs", output_index, id));
      if (cell_in_limits[id] && shown_cycle[output_index] < cell_due[id] + 6) begin
        fail($sformatf("output %0d cell %0d shown in cycle %0d, release cycle %0d", output_index, id,
                       shown_cycle[output_index], cell_due[id]));
      end
      if (cell_in_limits[id] && last_in_limits[output_index] && precedes(cell_key[id], last_key[output_index])) begin
        fail($sformatf("output %0d cell %0d with key %h after key %h", output_index, id, cell_key[id],
                       last_key[output_index]));
      end
      last_in_limits[output_index] = cell_in_limits[id];
      last_key[output_index] = cell_key[id];
      open_output[output_index] = id;
      taken_cycle[id * OUTPUTS + output_index] = cycle;
    end else begin
      id = open_output[output_index];
      open_output[output_index] = -1;
      if (id < 0) begin
        fail($sformatf("output %0d second beat without a first", output_index));
        return;
      end
      if (id == 0) return;
      if (data !== cell_second_beat[id]) fail($sformatf("output %0d second beat of cell %0d differs", output_index, id));
      index = id * OUTPUTS + output_index;
      taken_count[index] = taken_count.exists(index) ? taken_count[index] + 1 : 1;
      if (taken_count[index] > 1) fail($sformatf("output %0d cell %0d taken %0d times", output_index, id, taken_count[index]));
      outstanding[output_index]--;
    end
  endfunction

  // everything sampled at the rising edge, for the cycle that it ends
  always @(posedge clk) begin
    int cycle;
    edge_count++;
    cycle = edge_count - 1;

    if (rst_n) begin
      // outputs
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if (out_valid[output_index] !== 1'b0 && out_valid[output_index] !== 1'b1) begin
          fail($sformatf("output %0d out_valid unknown", output_index));
        end else if (out_valid[output_index]) begin
          if (!showing[output_index]) shown_cycle[output_index] = cycle;
          showing[output_index] = 1'b1;
          if (out_ready[output_index]) begin
            take_beat(output_index, out_first[output_index], out_data[output_index*BEAT_BITS +: BEAT_BITS], cycle);
            showing[output_index] = 1'b0;
          end
        end
      end

      if (in_error !== '0) fail($sformatf("in_error %b", in_error));

      // inputs
      for (int plane = 0; plane < PLANES; plane++) begin
        if (in_valid[plane] && in_ready[plane] === 1'b1) begin
          accept_beat(plane, drive_first[plane][0], drive_data[plane][0], cycle);
          void'(drive_data[plane].pop_front());
          void'(drive_first[plane].pop_front());
          void'(drive_gap[plane].pop_front());
          loaded[plane] = 1'b0;
        end
      end
    end

    // time_sync when asked, and at every fabric time 0
    if (edge_count == sync_request || edge_count - sync_cycle == 65536) begin
      time_sync <= 1'b1;
      sync_cycle = edge_count;
    end else begin
      time_sync <= 1'b0;
    end

    // offer the next beats
    for (int plane = 0; plane < PLANES; plane++) begin
      if (!loaded[plane] && drive_data[plane].size() > 0) begin
        loaded[plane] = 1'b1;
        idle_left[plane] = drive_gap[plane][0];
      end
      if (loaded[plane] && idle_left[plane] == 0) begin
        in_valid[plane] <= 1'b1;
        in_first[plane] <= drive_first[plane][0];
        in_data[plane*BEAT_BITS +: BEAT_BITS] <= drive_data[plane][0];
      end else begin
        if (loaded[plane]) idle_left[plane]--;
        in_valid[plane] <= 1'b0;
        in_first[plane] <= 1'b0;
      end
    end
  end

  // stimulus tasks, called between rising edges
  function automatic void send_beat(int plane, logic first, logic [BEAT_BITS-1:0] data, int gap);
    drive_data[plane].push_back(data);
    drive_first[plane].push_back(first);
    drive_gap[plane].push_back(gap);
  endfunction

  function automatic int send_cell(int plane, logic [OUTPUTS-1:0] mask, logic [KEY_BITS-1:0] release_time,
                                   int gap, bit in_limits);
    logic [BEAT_BITS-1:0] first_data;
    int id;
    id = next_id;
    next_id++;
    first_data = pattern(id, 0);
    first_data[TIMESTAMP_LSB +: KEY_BITS] = release_time - EQ_DELAY - skew[plane];
    first_data[TYPE_LSB +: 4] = TYPE_DATA;
    first_data[MASK_LSB +: OUTPUTS] = mask;
    first_data[31:28] = 4'(plane);
    first_data[63:32] = id;
    cell_first_beat[id] = first_data;
    cell_second_beat[id] = pattern(id, 1);
    cell_mask[id] = mask;
    cell_key[id] = release_time - EQ_DELAY;
    cell_release[id] = release_time;
    cell_in_limits[id] = in_limits;
    send_beat(plane, 1'b1, first_data, gap);
    send_beat(plane, 1'b0, cell_second_beat[id], 0);
    return id;
  endfunction

  function automatic logic [31:0] config_entry(logic [3:0] address, logic [15:0] value);
    return {1'b1, 11'h000, address, value};
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit plane_idle(int plane);
    return drive_data[plane].size() == 0 && !in_valid[plane];
  endfunction

  function automatic bit output_idle(int output_index);
    return outstanding[output_index] == 0 && open_output[output_index] < 0;
  endfunction

  function automatic bit idle();
    for (int plane = 0; plane < PLANES; plane++) begin
      if (!plane_idle(plane) || open_input[plane] >= 0) return 1'b0;
    end
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (!output_idle(output_index)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_idle(string phase, int limit);
    int waited;
    waited = 0;
    while (!idle() && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!idle()) fail($sformatf("%s: traffic still outstanding", phase));
    cycles(4);
    $display("edge %0d: %s done", edge_count, phase);
  endtask

  task automatic wait_output(int output_index, int limit);
    int waited;
    waited = 0;
    while ((!output_idle(output_index) || !plane_idle(0) || !plane_idle(4)) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!output_idle(output_index)) fail($sformatf("output %0d still holds cells", output_index));
  endtask

  int seed = 1;
  int trial;
  int output_index;
  int plane;
  int bits;
  int lead;
  int release_offset;
  int due;
  int pulse;
  int first_taken;
  int first_id;
  int second_id;
  int second_taken;
  logic [OUTPUTS-1:0] mask;
  int sent_bits [PLANES];
  int trial_first [$];
  int trial_second [$];
  int trial_output [$];
  int trial_phase [$];
  int trial_offset [$];

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int index = 0; index < PLANES; index++) begin
      loaded[index] = 1'b0;
      idle_left[index] = 0;
      open_input[index] = -1;
      previous_bits[index] = 0;
      sent_bits[index] = 0;
      skew[index] = 16'h0000;
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      outstanding[index] = 0;
      open_output[index] = -1;
      showing[index] = 1'b0;
      last_in_limits[index] = 1'b0;
    end

    // reset, then the first time_sync
    cycles(6);
    rst_n = 1'b1;
    cycles(4);
    sync_request = edge_count + 1;
    cycles(12);
    if (in_ready !== '1) fail($sformatf("in_ready %b after the first time_sync", in_ready));

    // skews and equalization delay
    send_beat(0, 1'b1, {{(BEAT_BITS-20){1'b0}}, TYPE_CONFIG, 16'h0000}, 0);
    send_beat(0, 1'b0, {config_entry(CFG_ADDR_EQ_DELAY, EQ_DELAY), config_entry(6, 16'h0016),
                        config_entry(5, 16'hfff5), config_entry(4, 16'h0024),
                        config_entry(3, 16'h0103), config_entry(2, 16'h0002),
                        config_entry(1, 16'h7001), config_entry(0, 16'h0010)}, 0);
    skew[0] = 16'h0010;
    skew[1] = 16'h7001;
    skew[2] = 16'h0002;
    skew[3] = 16'h0103;
    skew[4] = 16'h0024;
    skew[5] = 16'hfff5;
    skew[6] = 16'h0016;
    wait_idle("configuration", 100);

    // traffic within the limits, with the outputs stalling at random
    for (int cycle = 0; cycle < 3000; cycle++) begin
      for (output_index = 0; output_index < OUTPUTS; output_index++) begin
        out_ready[output_index] = $urandom_range(0, 4) != 0;
      end
      for (plane = 0; plane < PLANES; plane++) begin
        if (plane_idle(plane) && $urandom_range(0, 11) == 0) begin
          if ($urandom_range(0, 3) == 0) begin
            mask = OUTPUTS'($urandom_range(1, 255));
          end else begin
            mask = OUTPUTS'(1 << $urandom_range(0, OUTPUTS - 1));
          end
          bits = mask_bits(mask);
          lead = 14 * (sent_bits[plane] + bits) + 40 + $urandom_range(0, 400);
          sent_bits[plane] = bits;
          void'(send_cell(plane, mask, fabric_time(edge_count) + KEY_BITS'(lead), 0, 1'b1));
        end
      end
      cycles(1);
    end
    out_ready = '1;
    wait_idle("traffic within the limits", 2000);

    // A cell from plane 7 to every output turns each round-robin pointer to plane 0, so that plane 0 is granted
    // ahead of plane 4 when both offer a cell in one cycle. Every trial below leaves the pointer after plane 4.
    void'(send_cell(7, '1, fabric_time(edge_count) + 16'd300, 0, 1'b1));
    wait_idle("round-robin pointers to plane 0", 1000);

    // late cell A at the root, then B with a key more than 2^15 after A's, which compares as earlier
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = 0; offset < 24; offset++) begin
        trial = phase * 24 + offset;
        output_index = trial % OUTPUTS;
        wait_output(output_index, 8000);
        while (edge_count % 2 != phase) cycles(1);
        trial_output.push_back(output_index);
        trial_phase.push_back(phase);
        trial_offset.push_back(offset);
        trial_first.push_back(send_cell(0, OUTPUTS'(1 << output_index), fabric_time(edge_count) - 16'd30000, 0, 1'b0));
        trial_second.push_back(send_cell(4, OUTPUTS'(1 << output_index),
                                         fabric_time(edge_count + offset) + 16'd5000, offset, 1'b0));
        cycles(offset + 8);
      end
    end
    wait_idle("late cell under a key beyond the window", 8000);
    foreach (trial_first[index]) begin
      first_taken = taken_cycle[trial_first[index] * OUTPUTS + trial_output[index]];
      second_taken = taken_cycle[trial_second[index] * OUTPUTS + trial_output[index]];
      $display("  phase %0d offset %2d output %0d: %s first, B taken in cycle z%s", trial_phase[index],
               trial_offset[index], trial_output[index], (first_taken < second_taken) ? "A" : "B",
               offset_text(second_taken - cell_due[trial_second[index]]));
    end

    // A behind B, so that it cannot pass it. Once A is more than 2^15 cycles past its release time it reads as
    // not yet due, and it leaves only when the difference wraps round.
    wait_output(0, 8000);
    second_id = send_cell(4, OUTPUTS'(1), fabric_time(edge_count) + 16'd5000, 0, 1'b0);
    first_id = send_cell(0, OUTPUTS'(1), fabric_time(edge_count) - 16'd30000, 4, 1'b0);
    wait_idle("late cell behind a cell ahead", 40000);
    $display("  output 0: B taken in cycle z%s, A in cycle z%s",
             offset_text(taken_cycle[second_id * OUTPUTS] - cell_due[second_id]),
             offset_text(taken_cycle[first_id * OUTPUTS] - cell_due[first_id]));

    // time 0 while nothing is held
    trial_first.delete();
    trial_output.delete();
    trial_offset.delete();
    sync_request = edge_count + 1;
    cycles(4);

    // cell X at the root, and a time_sync from z-1 to z+3 around its release cycle z that steps the time back
    trial = 0;
    for (int phase = 0; phase < 2; phase++) begin
      for (int shift = -2; shift <= 2; shift++) begin
        output_index = trial % OUTPUTS;
        release_offset = 3000 + 40 * trial;
        if ((sync_cycle + release_offset) % 2 != phase) release_offset++;
        due = sync_cycle + release_offset;
        while (edge_count < due - 300) cycles(1);
        trial_output.push_back(output_index);
        trial_offset.push_back(1 + shift);
        trial_first.push_back(send_cell(trial % PLANES, OUTPUTS'(1 << output_index), KEY_BITS'(release_offset), 0, 1'b0));
        pulse = due + 1 + shift;
        while (edge_count < pulse - 1) cycles(1);
        sync_request = pulse;
        $display("edge %0d: phase %0d, time_sync in cycle z%s of output %0d, time stepped back by %0d", edge_count,
                 phase, offset_text(1 + shift), output_index, pulse - due + release_offset);
        cycles(4);
        trial++;
      end
    end
    wait_idle("time step at the release cycle", 8000);
    foreach (trial_first[index]) begin
      first_taken = taken_cycle[trial_first[index] * OUTPUTS + trial_output[index]];
      $display("  time_sync in cycle z%s, output %0d: X taken in cycle z%s", offset_text(trial_offset[index]),
               trial_output[index], offset_text(first_taken - cell_due[trial_first[index]]));
    end

    // every cell exactly once on every output of its mask
    foreach (cell_mask[id]) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if (cell_mask[id][index] && !taken_count.exists(id * OUTPUTS + index)) begin
          fail($sformatf("cell %0d never left output %0d", id, index));
        end
      end
    end

    cycles(10);
    if (errors == 0) begin
      $display("PASS tb_release, %0d edges, %0d cells", edge_count, next_id - 1);
    end else begin
      $fatal(1, "FAIL tb_release, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "FAIL tb_release, timeout");
  end

endmodule
