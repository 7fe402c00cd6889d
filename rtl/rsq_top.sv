module rsq_top
  import rsq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          time_sync,

  input  logic [PLANES-1:0]             in_valid,
  input  logic [PLANES-1:0]             in_first,
  input  logic [PLANES*BEAT_BITS-1:0]   in_data,
  output logic [PLANES-1:0]             in_ready,
  output logic [PLANES-1:0]             in_error,

  output logic [OUTPUTS-1:0]            out_valid,
  output logic [OUTPUTS-1:0]            out_first,
  output logic [OUTPUTS*BEAT_BITS-1:0]  out_data,
  input  logic [OUTPUTS-1:0]            out_ready,

  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  // reset
  logic sync_rst_n;

  rsq_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (sync_rst_n)
  );

  // one reset stage per partition, and a copy of the partitions' own pin stage
  logic [OUTPUTS-1:0] egress_rst_n_q;
  logic               egress_release_q;
  logic               egress_live_q;

  always_ff @(posedge clk) begin
    egress_rst_n_q <= {OUTPUTS{sync_rst_n}};
    egress_release_q <= sync_rst_n;
    egress_live_q <= egress_release_q;
  end

  // The partitions leave reset two edges after the synchronizer. Until then their outputs hold state
  // from before the reset: the allocator stays in reset and out_valid stays low until egress_live_q rises.
  // The net is kept whole, because the layout drives each out_valid gate from it by a repeater chain.
  (* keep *) logic partitions_live;

  assign partitions_live = sync_rst_n & egress_live_q;

  // time base
  logic [KEY_BITS-1:0] time_now;
  logic                time_set;

  rsq_time_base u_time_base (
    .clk       (clk),
    .rst_n     (sync_rst_n),
    .time_sync (time_sync),
    .time_now  (time_now),
    .time_set  (time_set)
  );

  // configuration registers
  logic                 config_write [PLANES];
  logic [BEAT_BITS-1:0] config_data [PLANES];
  logic [KEY_BITS-1:0]  skew [PLANES];
  logic [KEY_BITS-1:0]  cfg_eq_delay;

  rsq_config_decoder u_config_decoder (
    .clk          (clk),
    .rst_n        (sync_rst_n),
    .config_write (config_write[0]),
    .config_data  (config_data[0]),
    .skew         (skew),
    .eq_delay     (cfg_eq_delay)
  );

  // input stages
  logic                 accept_enable;
  logic [PLANES-1:0]    ready;
  logic [PLANES-1:0]    request;
  logic [OUTPUTS-1:0]   request_mask [PLANES];
  logic [OUTPUTS-1:0]   plane_grant [PLANES];
  logic [BEAT_BITS-1:0] plane_data [PLANES];
  logic [KEY_BITS-1:0]  plane_key [PLANES];

  assign accept_enable = egress_live_q & time_set;

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane
    rsq_input_stage #(
      .PLANE (plane)
    ) u_input_stage (
      .clk           (clk),
      .rst_n         (sync_rst_n),
      .scan_en       (scan_en),
      .accept_enable (accept_enable),
      .link_valid    (in_valid[plane]),
      .link_first    (in_first[plane]),
      .link_data     (in_data[plane*BEAT_BITS +: BEAT_BITS]),
      .link_ready    (ready[plane]),
      .link_error    (in_error[plane]),
      .skew          (skew[plane]),
      .config_write  (config_write[plane]),
      .config_data   (config_data[plane]),
      .request       (request[plane]),
      .request_mask  (request_mask[plane]),
      .grant         (plane_grant[plane]),
      .send_data     (plane_data[plane]),
      .send_key      (plane_key[plane])
    );
  end

  assign in_ready = ready & {PLANES{sync_rst_n}};

  // allocator and crossbar
  logic [OUTPUTS-1:0]   egress_credit;
  logic [PLANES-1:0]    owner [OUTPUTS];
  logic [OUTPUTS-1:0]   send_first;
  logic [OUTPUTS-1:0]   send_second;
  logic [OUTPUTS-1:0]   egress_valid;
  logic [OUTPUTS-1:0]   egress_first;
  logic [BEAT_BITS-1:0] egress_data [OUTPUTS];
  logic [KEY_BITS-1:0]  egress_key [OUTPUTS];

  rsq_allocator u_allocator (
    .clk          (clk),
    .rst_n        (partitions_live),
    .request      (request),
    .request_mask (request_mask),
    .plane_grant  (plane_grant),
    .in_credit    (egress_credit),
    .owner        (owner),
    .send_first   (send_first),
    .send_second  (send_second)
  );

  rsq_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (sync_rst_n),
    .plane_data   (plane_data),
    .plane_key    (plane_key),
    .owner        (owner),
    .send_first   (send_first),
    .send_second  (send_second),
    .egress_valid (egress_valid),
    .egress_first (egress_first),
    .egress_data  (egress_data),
    .egress_key   (egress_key)
  );

  // partitions
  logic [OUTPUTS-1:0] egress_out_valid;

  assign out_valid = egress_out_valid & {OUTPUTS{partitions_live}};
  assign scan_out[TOP_CHAINS-1:0] = '0;

  rsq_egress u_egress_0 (
    .clk          (clk),
    .rst_n        (egress_rst_n_q[0]),
    .in_valid     (egress_valid[0]),
    .in_first     (egress_first[0]),
    .in_data      (egress_data[0]),
    .in_key       (egress_key[0]),
    .in_credit    (egress_credit[0]),
    .out_valid    (egress_out_valid[0]),
    .out_first    (out_first[0]),
    .out_data     (out_data[0*BEAT_BITS +: BEAT_BITS]),
    .out_ready    (out_ready[0]),
    .time_now     (time_now),
    .cfg_eq_delay (cfg_eq_delay),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CHAINS + 0*EGRESS_CHAINS +: EGRESS_CHAINS]),
    .scan_out     (scan_out[TOP_CHAINS + 0*EGRESS_CHAINS +: EGRESS_CHAINS])
  );

  rsq_egress u_egress_1 (
    .clk          (clk),
    .rst_n        (egress_rst_n_q[1]),
    .in_valid     (egress_valid[1]),
    .in_first     (egress_first[1]),
    .in_data      (egress_data[1]),
    .in_key       (egress_key[1]),
    .in_credit    (egress_credit[1]),
    .out_valid    (egress_out_valid[1]),
    .out_first    (out_first[1]),
    .out_data     (out_data[1*BEAT_BITS +: BEAT_BITS]),
    .out_ready    (out_ready[1]),
    .time_now     (time_now),
    .cfg_eq_delay (cfg_eq_delay),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CHAINS + 1*EGRESS_CHAINS +: EGRESS_CHAINS]),
    .scan_out     (scan_out[TOP_CHAINS + 1*EGRESS_CHAINS +: EGRESS_CHAINS])
  );

  rsq_egress u_egress_2 (
    .clk          (clk),
    .rst_n        (egress_rst_n_q[2]),
    .in_valid     (egress_valid[2]),
    .in_first     (egress_first[2]),
    .in_data      (egress_data[2]),
    .in_key       (egress_key[2]),
    .in_credit    (egress_credit[2]),
    .out_valid    (egress_out_valid[2]),
    .out_first    (out_first[2]),
    .out_data     (out_data[2*BEAT_BITS +: BEAT_BITS]),
    .out_ready    (out_ready[2]),
    .time_now     (time_now),
    .cfg_eq_delay (cfg_eq_delay),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CHAINS + 2*EGRESS_CHAINS +: EGRESS_CHAINS]),
    .scan_out     (scan_out[TOP_CHAINS + 2*EGRESS_CHAINS +: EGRESS_CHAINS])
  );

  rsq_egress u_egress_3 (
    .clk          (clk),
    .rst_n        (egress_rst_n_q[3]),
    .in_valid     (egress_valid[3]),
    .in_first     (egress_first[3]),
    .in_data      (egress_data[3]),
    .in_key       (egress_key[3]),
    .in_credit    (egress_credit[3]),
    .out_valid    (egress_out_valid[3]),
    .out_first    (out_first[3]),
    .out_data     (out_data[3*BEAT_BITS +: BEAT_BITS]),
    .out_ready    (out_ready[3]),
    .time_now     (time_now),
    .cfg_eq_delay (cfg_eq_delay),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CHAINS + 3*EGRESS_CHAINS +: EGRESS_CHAINS]),
    .scan_out     (scan_out[TOP_CHAINS + 3*EGRESS_CHAINS +: EGRESS_CHAINS])
  );

  rsq_egress u_egress_4 (
    .clk          (clk),
    .rst_n        (egress_rst_n_q[4]),
    .in_valid     (egress_valid[4]),
    .in_first     (egress_first[4]),
    .in_data      (egress_data[4]),
    .in_key       (egress_key[4]),
    .in_credit    (egress_credit[4]),
    .out_valid    (egress_out_valid[4]),
    .out_first    (out_first[4]),
    .out_data     (out_data[4*BEAT_BITS +: BEAT_BITS]),
    .out_ready    (out_ready[4]),
    .time_now     (time_now),
    .cfg_eq_delay (cfg_eq_delay),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CHAINS + 4*EGRESS_CHAINS +: EGRESS_CHAINS]),
    .scan_out     (scan_out[TOP_CHAINS + 4*EGRESS_CHAINS +: EGRESS_CHAINS])
  );

  rsq_egress u_egress_5 (
    .clk          (clk),
    .rst_n        (egress_rst_n_q[5]),
    .in_valid     (egress_valid[5]),
    .in_first     (egress_first[5]),
    .in_data      (egress_data[5]),
    .in_key       (egress_key[5]),
    .in_credit    (egress_credit[5]),
    .out_valid    (egress_out_valid[5]),
    .out_first    (out_first[5]),
    .out_data     (out_data[5*BEAT_BITS +: BEAT_BITS]),
    .out_ready    (out_ready[5]),
    .time_now     (time_now),
    .cfg_eq_delay (cfg_eq_delay),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CHAINS + 5*EGRESS_CHAINS +: EGRESS_CHAINS]),
    .scan_out     (scan_out[TOP_CHAINS + 5*EGRESS_CHAINS +: EGRESS_CHAINS])
  );

  rsq_egress u_egress_6 (
    .clk          (clk),
    .rst_n        (egress_rst_n_q[6]),
    .in_valid     (egress_valid[6]),
    .in_first     (egress_first[6]),
    .in_data      (egress_data[6]),
    .in_key       (egress_key[6]),
    .in_credit    (egress_credit[6]),
    .out_valid    (egress_out_valid[6]),
    .out_first    (out_first[6]),
    .out_data     (out_data[6*BEAT_BITS +: BEAT_BITS]),
    .out_ready    (out_ready[6]),
    .time_now     (time_now),
    .cfg_eq_delay (cfg_eq_delay),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CHAINS + 6*EGRESS_CHAINS +: EGRESS_CHAINS]),
    .scan_out     (scan_out[TOP_CHAINS + 6*EGRESS_CHAINS +: EGRESS_CHAINS])
  );

  rsq_egress u_egress_7 (
    .clk          (clk),
    .rst_n        (egress_rst_n_q[7]),
    .in_valid     (egress_valid[7]),
    .in_first     (egress_first[7]),
    .in_data      (egress_data[7]),
    .in_key       (egress_key[7]),
    .in_credit    (egress_credit[7]),
    .out_valid    (egress_out_valid[7]),
    .out_first    (out_first[7]),
    .out_data     (out_data[7*BEAT_BITS +: BEAT_BITS]),
    .out_ready    (out_ready[7]),
    .time_now     (time_now),
    .cfg_eq_delay (cfg_eq_delay),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CHAINS + 7*EGRESS_CHAINS +: EGRESS_CHAINS]),
    .scan_out     (scan_out[TOP_CHAINS + 7*EGRESS_CHAINS +: EGRESS_CHAINS])
  );

  // checks
  // The release stage is a copy of the partitions' pin stage, so the two must agree one edge apart.
  logic checks_on = 1'b0;
  always_ff @(posedge clk)
    if (!sync_rst_n)
      checks_on <= 1'b1;

  live_follows_partitions: assert property (@(posedge clk) disable iff (!checks_on || sync_rst_n !== 1'b1) egress_live_q === $past(&egress_rst_n_q));

endmodule
