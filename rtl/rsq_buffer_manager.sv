module rsq_buffer_manager
  import rsq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  allocate,
  output logic [SLOT_BITS-1:0]  free_pointer,

  input  logic                  release_valid,
  input  logic [SLOT_BITS-1:0]  release_slot
);

  localparam int LEVELS = SLOT_BITS;

  logic [SLOTS-1:0] free_map;

  // bitmap, one bit per slot, set when free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      if (allocate)
        free_map[free_pointer] <= 1'b0;
      if (release_valid)
        free_map[release_slot] <= 1'b1;
    end
  end

  // lowest free slot as a balanced tree of pairs
  logic [SLOTS-1:0] found [0:LEVELS];
  logic [SLOT_BITS-1:0] index [0:LEVELS][SLOTS];

  always_comb begin
    for (int node = 0; node < SLOTS; node++) begin
      found[0][node] = free_map[node];
      index[0][node] = '0;
    end

    for (int level = 1; level <= LEVELS; level++) begin
      for (int node = 0; node < SLOTS; node++) begin
        found[level][node] = 1'b0;
        index[level][node] = '0;
      end

      for (int node = 0; node < (SLOTS >> level); node++) begin
        found[level][node] = found[level-1][2*node] | found[level-1][2*node+1];
        if (found[level-1][2*node]) begin
          index[level][node] = index[level-1][2*node];
        end else begin
          index[level][node] = index[level-1][2*node+1];
          index[level][node][level-1] = 1'b1;
        end
      end
    end
  end

  // registered pointer, stale for one cycle after an allocation
  always_ff @(posedge clk) begin
    if (!rst_n)
      free_pointer <= '0;
    else
      free_pointer <= index[LEVELS][0];
  end

  // checks
  // The checks start at the first reset: before it, the registers hold their power-up state, which a
  // gate-level run draws at random. The flag feeds the checks alone, so synthesis removes it.
  logic checks_on = 1'b0;
  always_ff @(posedge clk)
    if (!rst_n)
      checks_on <= 1'b1;

  double_allocation: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) allocate |-> free_map[free_pointer]);
  stale_pointer: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) allocate |=> !allocate);
  double_release: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) release_valid |-> !free_map[release_slot]);
  lowest_free_slot: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    $past(rst_n) === 1'b1 && $past(free_map) != '0 |->
    (($past(free_map) >> free_pointer) & SLOTS'(1)) != '0 && ($past(free_map) & ((SLOTS'(1) << free_pointer) - SLOTS'(1))) == '0);

endmodule
