module tb_time_step;
  timeunit 1ns;
  timeprecision 1ps;

  import rsq_pkg::*;

  localparam real PERIOD = 0.952;
  localparam int CELLS = 4;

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

  always #(PERIOD / 2.0) clk = ~clk;

  int errors = 0;
  int old_time_seen = 0;
  int new_time_seen = 0;
  int cycle = 0;
  string stage = "reset";

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d (%s): %s", cycle, stage, message);
  endfunction

  // the block's count as the specification gives it: a pulse leaves the count of its own cycle, and the
  // next cycle is time 1
  logic [KEY_BITS-1:0] count;

  // cell n goes in on plane n to output n, with a key around the step's cycle
  logic [KEY_BITS-1:0] cell_key [CELLS];
  int                  cell_sent [CELLS];
  int                  cell_shown [CELLS];
  bit                  second_due [CELLS];
  int                  accepted_beats [CELLS];
  bit                  sending [CELLS];

  function automatic logic [BEAT_BITS-1:0] beat_of(int cell_index, bit second);
    logic [BEAT_BITS-1:0] data;
    for (int word = 0; word < BEAT_BITS / 32; word++)
      data[32*word +: 32] = (32'(cell_index + 1) * 32'h9E3779B1) ^ (32'(word) << 24) ^ (second ? 32'h5A5A0000 : 32'h0);
    if (!second) begin
      data[15:0] = cell_key[cell_index];
      data[19:16] = TYPE_DATA;
      data[27:20] = 8'(1 << cell_index);
      data[31:28] = '0;
      data[63:32] = 32'(cell_index + 1);
    end
    return data;
  endfunction

  // one cycle: inputs change at the falling edge, outputs are read a quarter period later
  task automatic step(bit sync);
    for (int plane = 0; plane < CELLS; plane++) begin
      in_valid[plane] = sending[plane] && accepted_beats[plane] < 2;
      in_first[plane] = accepted_beats[plane] == 0;
      in_data[BEAT_BITS*plane +: BEAT_BITS] = in_valid[plane] ? beat_of(plane, accepted_beats[plane] == 1) : '0;
    end
    time_sync = sync;
    #(PERIOD / 4.0);
    check();
    @(negedge clk);
    count = sync ? KEY_BITS'(1) : count + 1'b1;
    cycle++;
    time_sync = 1'b0;
  endtask

  task automatic check();
    for (int plane = 0; plane < CELLS; plane++)
      if (in_valid[plane] && in_ready[plane] === 1'b1)
        accepted_beats[plane]++;

    if ($isunknown(out_valid))
      fail($sformatf("out_valid %b unknown", out_valid));
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      logic [BEAT_BITS-1:0] data;
      data = out_data[BEAT_BITS*output_index +: BEAT_BITS];
      if (out_valid[output_index] !== 1'b1)
        continue;
      if (output_index >= CELLS) begin
        fail($sformatf("output %0d shows a beat, and no cell was sent to it", output_index));
      end else if (second_due[output_index]) begin
        if (out_first[output_index] !== 1'b0 || data !== beat_of(output_index, 1'b1))
          fail($sformatf("output %0d: second beat of its cell is wrong", output_index));
        second_due[output_index] = 1'b0;
      end else if (cell_shown[output_index] >= 0) begin
        fail($sformatf("output %0d shows a beat after its one cell has left", output_index));
      end else if (out_first[output_index] !== 1'b1 || data !== beat_of(output_index, 1'b0)) begin
        fail($sformatf("output %0d: first beat of its cell is wrong", output_index));
      end else begin
        cell_shown[output_index] = cycle;
        second_due[output_index] = 1'b1;
      end
    end
  endtask

  // a cell whose first beat is accepted after three idle cycles on its plane and output
  task automatic send(int cell_index, logic [KEY_BITS-1:0] key);
    cell_key[cell_index] = key;
    cell_shown[cell_index] = -1;
    second_due[cell_index] = 1'b0;
    accepted_beats[cell_index] = 0;
    sending[cell_index] = 1'b1;
    cell_sent[cell_index] = cycle;
    do
      step(1'b0);
    while (accepted_beats[cell_index] < 2 && cycle < cell_sent[cell_index] + 20);
    if (accepted_beats[cell_index] < 2)
      fail($sformatf("plane %0d did not take its cell", cell_index));
    repeat (6)
      step(1'b0);
  endtask

  // first beat of a cell at the root by z+3 and uncontended: z+7 or z+8 (specification, Latency)
  function automatic bit shown_for(int cell_index, int release_cycle);
    return cell_shown[cell_index] >= release_cycle + 7 && cell_shown[cell_index] <= release_cycle + 8;
  endfunction

  task automatic expect_shown(int cell_index, int release_cycle, string what);
    if (!shown_for(cell_index, release_cycle))
      fail($sformatf("cell with key %0d (%s) shown in cycle %0d, expected %0d or %0d", cell_key[cell_index], what,
                     cell_shown[cell_index], release_cycle + 7, release_cycle + 8));
  endtask

  // A step in cycle p, whose count P is not 0, with the count of p+k being k. The tests of p+2 and p+3 still
  // see counts P-1 and P, so a root due in p-1 leaves at its old time whichever cycle extracts it. A root due in
  // p passes only the test of p+3, and leaves at its old time only when that test is the one before an
  // extraction cycle, else at its new one. Roots due later move with the step.
  task automatic round(int step_count);
    int p;
    logic [KEY_BITS-1:0] step_time;
    stage = $sformatf("step at count %0d", step_count);
    step_time = KEY_BITS'(step_count);
    rst_n = 1'b0;
    sending = '{default: 1'b0};
    repeat (3)
      step(1'b0);
    rst_n = 1'b1;
    repeat (4)
      step(1'b0);

    // first pulse at fabric time 0
    step(1'b1);
    repeat (12)
      step(1'b0);
    if (in_ready !== '1)
      fail($sformatf("in_ready %b after reset and time_sync", in_ready));

    send(0, step_time - 16'd1);
    send(1, step_time);
    send(2, step_time + 16'd1);
    send(3, step_time + 16'd40);

    while (count != step_time)
      step(1'b0);
    p = cycle;
    step(1'b1);
    while (cycle < p + step_count + 60)
      step(1'b0);

    for (int cell_index = 0; cell_index < CELLS; cell_index++)
      if (cell_shown[cell_index] < 0 || second_due[cell_index])
        fail($sformatf("cell with key %0d has not left", cell_key[cell_index]));
    expect_shown(0, p - 1, "due before the step, old time");
    if (shown_for(1, p))
      old_time_seen++;
    else if (shown_for(1, p + step_count))
      new_time_seen++;
    else
      fail($sformatf("cell with key %0d (due in the step's cycle) shown in cycle %0d, expected %0d or %0d at its %s",
                     cell_key[1], cell_shown[1], p + 7, p + 8,
                     $sformatf("old time, or %0d or %0d at its new one", p + step_count + 7, p + step_count + 8)));
    expect_shown(2, p + step_count + 1, "due after the step, new time");
    expect_shown(3, p + step_count + 40, "due after the step, new time");
  endtask

  initial begin
    fork
      begin
        #(20000 * PERIOD);
        $fatal(1, "watchdog at cycle %0d", cycle);
      end
    join_none
    @(negedge clk);

    // both heap phases of the step's cycle
    round(400);
    round(401);

    if (errors == 0)
      $display("PASS tb_time_step: %0d cycles; the cell due in the step's cycle left at its old time in %0d round(s), at its new time in %0d",
               cycle, old_time_seen, new_time_seen);
    else
      $display("FAIL tb_time_step: %0d errors", errors);
    $finish;
  end

endmodule
