module tb_reset;
  timeunit 1ns;
  timeprecision 1ps;

  import rsq_pkg::*;

  localparam real PERIOD = 0.952;
  localparam int LEAD = 80;
  localparam int FILL_ROUNDS = HEAP_ENTRIES + 4;
  localparam int DRAIN_LIMIT = 4000;

  logic                          clk = 1'b0;
  logic                          rst_n;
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

  // clock, stopped until the power-up reset is over
  bit clock_on = 1'b0;

  initial forever begin
    #(PERIOD / 2.0);
    if (clock_on)
      clk = ~clk;
  end

  // partition state seen by the checks
  logic [OUTPUTS-1:0] heap_phase;
  logic [7:0]         heap_held [OUTPUTS];
  logic [7:0]         credit [OUTPUTS];

  assign heap_phase = {dut.u_egress_7.phase, dut.u_egress_6.phase, dut.u_egress_5.phase, dut.u_egress_4.phase,
                       dut.u_egress_3.phase, dut.u_egress_2.phase, dut.u_egress_1.phase, dut.u_egress_0.phase};
  assign heap_held[0] = 8'(dut.u_egress_0.held);
  assign heap_held[1] = 8'(dut.u_egress_1.held);
  assign heap_held[2] = 8'(dut.u_egress_2.held);
  assign heap_held[3] = 8'(dut.u_egress_3.held);
  assign heap_held[4] = 8'(dut.u_egress_4.held);
  assign heap_held[5] = 8'(dut.u_egress_5.held);
  assign heap_held[6] = 8'(dut.u_egress_6.held);
  assign heap_held[7] = 8'(dut.u_egress_7.held);

  for (genvar output_index = 0; output_index < OUTPUTS; output_index++) begin : g_credit
    assign credit[output_index] = 8'(dut.u_allocator.credit_q[output_index]);
  end

  int errors = 0;
  int max_messages = 40;
  int cycle = 0;
  string stage = "power-up";

  function automatic void fail(string message);
    errors++;
    if (errors <= max_messages)
      $error("cycle %0d (%s): %s", cycle, stage, message);
  endfunction

  // fabric time, restarted with each reset so that the next time_sync comes soon
  logic [KEY_BITS-1:0] fabric;

  // cells
  localparam int MAX_CELLS = 16384;
  int                   next_id = 1;
  int                   epoch = 0;
  int                   cell_epoch [MAX_CELLS];
  int                   cell_output [MAX_CELLS];
  logic [KEY_BITS-1:0]  cell_key [MAX_CELLS];
  bit                   cell_accepted [MAX_CELLS];
  bit                   cell_shown [MAX_CELLS];

  function automatic logic [BEAT_BITS-1:0] beat_of(int cell_id, bit second);
    logic [BEAT_BITS-1:0] data;
    for (int word = 0; word < BEAT_BITS / 32; word++)
      data[32*word +: 32] = (32'(cell_id) * 32'h9E3779B1) ^ (32'(word) << 24) ^ (second ? 32'h5A5A0000 : 32'h0);
    if (!second) begin
      data[15:0] = cell_key[cell_id];
      data[19:16] = TYPE_DATA;
      data[27:20] = 8'(1 << cell_output[cell_id]);
      data[31:28] = '0;
      data[63:32] = 32'(cell_id);
    end
    return data;
  endfunction

  // link drivers, one queue of beats per plane
  int  drive_cell [PLANES][$];
  bit  drive_second [PLANES][$];
  int  partial [PLANES];

  task automatic send(int plane, int output_index, logic [KEY_BITS-1:0] key);
    int cell_id;
    cell_id = next_id++;
    cell_epoch[cell_id] = epoch;
    cell_output[cell_id] = output_index;
    cell_key[cell_id] = key;
    cell_accepted[cell_id] = 1'b0;
    cell_shown[cell_id] = 1'b0;
    drive_cell[plane].push_back(cell_id);
    drive_second[plane].push_back(1'b0);
    drive_cell[plane].push_back(cell_id);
    drive_second[plane].push_back(1'b1);
  endtask

  // output trackers
  bit                   expect_second [OUTPUTS];
  int                   current [OUTPUTS];
  logic [KEY_BITS-1:0]  last_key [OUTPUTS];
  bit                   key_seen [OUTPUTS];
  int                   outstanding [OUTPUTS];
  bit                   in_reset;

  // every reset of the block: the cells held are lost and the trackers start again
  task automatic reset_taken();
    epoch++;
    for (int plane = 0; plane < PLANES; plane++) begin
      drive_cell[plane].delete();
      drive_second[plane].delete();
      partial[plane] = 0;
    end
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      expect_second[output_index] = 1'b0;
      key_seen[output_index] = 1'b0;
      outstanding[output_index] = 0;
    end
  endtask

  always @(negedge rst_n) begin
    in_reset = 1'b1;
    reset_taken();
  end

  // one cycle: inputs change at the falling edge, outputs are read a quarter period later
  task automatic step();
    for (int plane = 0; plane < PLANES; plane++) begin
      in_valid[plane] = drive_cell[plane].size() > 0;
      in_first[plane] = in_valid[plane] ? !drive_second[plane][0] : 1'b1;
      in_data[BEAT_BITS*plane +: BEAT_BITS] = in_valid[plane] ? beat_of(drive_cell[plane][0], drive_second[plane][0]) : '0;
    end
    time_sync = fabric == 0;
    #(PERIOD / 4.0);
    check();
    @(negedge clk);
    fabric++;
    cycle++;
  endtask

  task automatic check();
    // nothing moves from the fall of rst_n until the block has synchronized its release
    if (in_reset || !rst_n) begin
      if (out_valid !== '0)
        fail($sformatf("out_valid %b during reset", out_valid));
      if (in_ready !== '0)
        fail($sformatf("in_ready %b during reset", in_ready));
    end
    if (rst_n)
      in_reset = 1'b0;
    if ($isunknown(out_valid) || $isunknown(in_ready))
      fail($sformatf("out_valid %b, in_ready %b unknown", out_valid, in_ready));

    // links in
    for (int plane = 0; plane < PLANES; plane++) begin
      if (in_valid[plane] && in_ready[plane] === 1'b1) begin
        int cell_id;
        cell_id = drive_cell[plane].pop_front();
        if (drive_second[plane].pop_front()) begin
          if (partial[plane] == cell_id) begin
            cell_accepted[cell_id] = 1'b1;
            outstanding[cell_output[cell_id]]++;
          end
          partial[plane] = 0;
        end else begin
          partial[plane] = cell_id;
        end
      end
    end

    // links out
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      logic [BEAT_BITS-1:0] data;
      data = out_data[BEAT_BITS*output_index +: BEAT_BITS];
      if (out_valid[output_index] !== 1'b1)
        continue;
      if (expect_second[output_index]) begin
        if (out_first[output_index] !== 1'b0)
          fail($sformatf("output %0d shows a first beat where the second beat of cell %0d is due", output_index,
                         current[output_index]));
        else if (data !== beat_of(current[output_index], 1'b1))
          fail($sformatf("output %0d: second beat of cell %0d is wrong", output_index, current[output_index]));
        if (out_ready[output_index])
          expect_second[output_index] = 1'b0;
      end else begin
        int cell_id;
        cell_id = int'(data[63:32]);
        if (out_first[output_index] !== 1'b1) begin
          fail($sformatf("output %0d shows a second beat where a first beat is due", output_index));
        end else if (cell_id <= 0 || cell_id >= next_id || cell_epoch[cell_id] != epoch || !cell_accepted[cell_id]
                     || cell_output[cell_id] != output_index) begin
          fail($sformatf("output %0d shows cell %0d, which it does not hold since the last reset", output_index,
                         cell_id));
        end else if (cell_shown[cell_id]) begin
          fail($sformatf("output %0d shows cell %0d a second time", output_index, cell_id));
        end else begin
          if (data !== beat_of(cell_id, 1'b0))
            fail($sformatf("output %0d: first beat of cell %0d is wrong", output_index, cell_id));
          if (key_seen[output_index] && 16'(cell_key[cell_id] - last_key[output_index]) >= 16'h8000)
            fail($sformatf("output %0d shows key %0d after key %0d", output_index, cell_key[cell_id],
                           last_key[output_index]));
          if (out_ready[output_index]) begin
            cell_shown[cell_id] = 1'b1;
            current[output_index] = cell_id;
            expect_second[output_index] = 1'b1;
            last_key[output_index] = cell_key[cell_id];
            key_seen[output_index] = 1'b1;
            outstanding[output_index]--;
          end
        end
      end
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  // every cell sent since the reset leaves its output, so no output has stopped granting
  task automatic drain();
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = 1'b0;
      for (int plane = 0; plane < PLANES; plane++)
        busy |= drive_cell[plane].size() > 0;
      for (int output_index = 0; output_index < OUTPUTS; output_index++)
        busy |= outstanding[output_index] != 0 || expect_second[output_index];
      if (busy)
        step();
      waited++;
    end while (busy && waited < DRAIN_LIMIT);
    if (busy) begin
      for (int output_index = 0; output_index < OUTPUTS; output_index++)
        if (outstanding[output_index] != 0)
          fail($sformatf("output %0d has not shown %0d cells in %0d cycles, credit counter %0d", output_index,
                         outstanding[output_index], DRAIN_LIMIT, credit[output_index]));
      for (int plane = 0; plane < PLANES; plane++)
        if (drive_cell[plane].size() > 0)
          fail($sformatf("plane %0d has %0d beats left to send", plane, drive_cell[plane].size()));
    end
    idle(12);
  endtask

  // back from reset: in_ready after time_sync, every credit counter at HEAP_ENTRIES, every heap empty
  task automatic restart();
    fabric = 16'(-8);
    idle(24);
    if (in_ready !== '1)
      fail($sformatf("in_ready %b after reset and time_sync", in_ready));
    for (int output_index = 0; output_index < OUTPUTS; output_index++)
      if (credit[output_index] != HEAP_ENTRIES || heap_held[output_index] != 0)
        fail($sformatf("output %0d starts with credit counter %0d and %0d cells in its heap", output_index,
                       credit[output_index], heap_held[output_index]));
  endtask

  task automatic random_traffic(int cycles);
    for (int index = 0; index < cycles; index++) begin
      for (int plane = 0; plane < PLANES; plane++)
        if (drive_cell[plane].size() == 0 && $urandom_range(99) < 20)
          send(plane, $urandom_range(OUTPUTS - 1), fabric + 16'(LEAD));
      for (int output_index = 0; output_index < OUTPUTS; output_index++)
        out_ready[output_index] = $urandom_range(99) < 80;
      step();
    end
    out_ready = '1;
  endtask

  // every output filled to exactly its credits with out_ready low and no cell due: the heaps
  // take HEAP_ENTRIES cells each and the rest wait in the planes
  task automatic fill_to_credits();
    logic [KEY_BITS-1:0] base;
    stage = {stage, ", fill"};
    out_ready = '0;
    base = fabric + 16'(2 * FILL_ROUNDS + 300);
    for (int round_index = 0; round_index < FILL_ROUNDS; round_index++) begin
      for (int plane = 0; plane < PLANES; plane++)
        send(plane, (plane + round_index) % OUTPUTS, base + 16'(2 * round_index));
      idle(2);
    end
    idle(60);
    for (int output_index = 0; output_index < OUTPUTS; output_index++)
      if (heap_held[output_index] != HEAP_ENTRIES || credit[output_index] != 0)
        fail($sformatf("output %0d holds %0d cells with credit counter %0d after the fill, %0d and 0 expected",
                       output_index, heap_held[output_index], credit[output_index], HEAP_ENTRIES));
    out_ready = '1;
    drain();
  endtask

  // a cell every two cycles to every output, due soon, so that every output releases and returns credits
  task automatic stream(int rounds);
    for (int round_index = 0; round_index < rounds; round_index++) begin
      for (int plane = 0; plane < PLANES; plane++)
        send(plane, (plane + round_index) % OUTPUTS, fabric + 16'(LEAD));
      idle(2);
    end
  endtask

  // rst_n low for part of one cycle after the rising edge that ends a cycle of the given heap phase
  task automatic pulse(bit phase, real start, real width);
    while (heap_phase[0] !== phase)
      step();
    for (int output_index = 1; output_index < OUTPUTS; output_index++)
      if (heap_phase[output_index] !== phase)
        fail("the partitions' heap phases differ");
    stage = $sformatf("pulse in phase %0d at %0.2f ns for %0.2f ns", phase, start, width);
    fork
      begin
        @(posedge clk);
        #(start);
        rst_n = 1'b0;
        #(width);
        rst_n = 1'b1;
      end
    join_none
    idle(2);
  endtask

  // rst_n low over three edges, which every version of the block takes, so that each pulse meets a working block
  task automatic full_reset();
    stage = "reset over three edges";
    rst_n = 1'b0;
    idle(3);
    rst_n = 1'b1;
    restart();
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("messages=%d", max_messages));

    // a watchdog for a run that hangs
    fork
      begin
        #(60000 * PERIOD);
        $fatal(1, "watchdog at cycle %0d", cycle);
      end
    join_none

    // rst_n asserted and released while clk is stopped, then the clock starts
    rst_n = 1'b1;
    #(PERIOD / 8.0);
    rst_n = 1'b0;
    #(3 * PERIOD);
    if (out_valid !== '0 || in_ready !== '0)
      fail($sformatf("out_valid %b, in_ready %b while rst_n is low before the clock runs", out_valid, in_ready));
    rst_n = 1'b1;
    #(2 * PERIOD);
    clock_on = 1'b1;
    @(negedge clk);
    restart();
    random_traffic(400);
    drain();
    fill_to_credits();
    stage = "power-up, traffic";
    random_traffic(300);
    drain();

    // pulses between two edges while every output releases at the full rate
    for (int phase = 0; phase < 2; phase++) begin
      for (int place = 0; place < 2; place++) begin
        full_reset();
        stream(60);
        pulse(1'(phase), place == 0 ? 0.05 : PERIOD / 2.0 + 0.1, 0.3);
        restart();
        fill_to_credits();
        stage = {stage, ", traffic"};
        random_traffic(200);
        drain();
      end
    end

    if (errors == 0)
      $display("PASS tb_reset: %0d cycles, %0d cells", cycle, next_id - 1);
    else
      $display("FAIL tb_reset: %0d errors", errors);
    $finish;
  end

endmodule
