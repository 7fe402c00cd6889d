module rsq_release
  import rsq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  phase,

  input  logic [KEY_BITS-1:0]   time_now,
  input  logic [KEY_BITS-1:0]   eq_delay,

  input  logic                  root_valid,
  input  logic [KEY_BITS-1:0]   root_key,
  input  logic [SLOT_BITS-1:0]  root_pointer,
  input  logic                  room,
  output logic                  extract,

  output logic                  read_first,
  output logic [SLOT_BITS-1:0]  read_first_slot,
  input  logic [BEAT_BITS-1:0]  first_data,
  output logic                  read_second,
  output logic [SLOT_BITS-1:0]  read_second_slot,
  input  logic [BEAT_BITS-1:0]  second_data,

  output logic                  beat_valid,
  output logic                  beat_first,
  output logic [BEAT_BITS-1:0]  beat_data,

  output logic                  release_valid,
  output logic [SLOT_BITS-1:0]  release_slot
);

  // eligibility register
  logic [KEY_BITS-1:0] age;
  logic                eligible;

  assign age = time_now - root_key - eq_delay;

  always_ff @(posedge clk) begin
    if (!rst_n)
      eligible <= 1'b0;
    else
      eligible <= root_valid & !age[KEY_BITS-1];
  end

  // extraction in odd cycles
  // the register judged the root of the even cycle before, and an insertion in that cycle
  // can only bring a smaller key to the root, which is eligible too while keys stay in the window
  assign extract = phase & eligible & room & root_valid;

  assign read_first = extract;
  assign read_first_slot = root_pointer;

  // bank 1 read in the next cycle
  logic [SLOT_BITS-1:0] second_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_second <= 1'b0;
    else
      read_second <= extract;
  end

  always_ff @(posedge clk) begin
    if (extract)
      second_slot <= root_pointer;
  end

  assign read_second_slot = second_slot;

  // slot release after the second read
  always_ff @(posedge clk) begin
    if (!rst_n)
      release_valid <= 1'b0;
    else
      release_valid <= read_second;
  end

  always_ff @(posedge clk) begin
    if (read_second)
      release_slot <= second_slot;
  end

  // read data to the output queue
  assign beat_valid = read_second | release_valid;
  assign beat_first = read_second;
  assign beat_data = read_second ? first_data : second_data;

  // checks
  // The checks start at the first reset: before it, the registers hold their power-up state, which a
  // gate-level run draws at random. The flag feeds the checks alone, so synthesis removes it.
  logic checks_on = 1'b0;
  always_ff @(posedge clk)
    if (!rst_n)
      checks_on <= 1'b1;

  eligible_root_kept: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) phase && eligible |-> root_valid);
  // The extraction acts on the eligibility register, which judged the root of the cycle before with that
  // cycle's time and delay. The root extracted is that root, or a key inserted in that cycle that precedes it.
  // Neither part assumes that keys stay in the window, so both hold beyond the limits and across a time step.
  extract_eligible: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    extract |-> $past(root_valid) && $past(KEY_BITS'(time_now - root_key - eq_delay)) < KEY_BITS'(1 << (KEY_BITS - 1)));
  extract_judged_root: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    extract |-> (root_pointer == $past(root_pointer) && root_key == $past(root_key))
                || KEY_BITS'(root_key - $past(root_key)) >= KEY_BITS'(1 << (KEY_BITS - 1)));

endmodule
