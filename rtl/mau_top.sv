// Segment top: four stages, the ring hub, the entry station, resets and the configuration ring ends
module mau_top
  import mau_pkg::*;
(
  input  logic clk,
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic in_phv_valid,
  input  logic [PHV_BITS-1:0] in_phv_data,
  output logic in_credit,
  output logic out_phv_valid,
  output logic [PHV_BITS-1:0] out_phv_data,
  input  logic cfg_in_valid,
  input  logic [7:0] cfg_in_data,
  output logic cfg_out_valid,
  output logic [7:0] cfg_out_data,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int HUB_SCAN_FIRST = STAGE_COUNT * STAGE_SCAN_CHAINS;
  localparam int TOP_SCAN_FIRST = HUB_SCAN_FIRST + HUB_SCAN_CHAINS;

  logic core_rst_n;
  logic [STAGE_COUNT:0] partition_rst_n;
  logic config_rst_n;
  logic [STAGE_COUNT:0] partition_config_rst_n;
  logic credit_enable;
  logic hub_credit;
  logic ring_head_rst_n;
  logic ring_rst_n;

  logic [STAGE_COUNT-1:0] phv_valid;
  logic [STAGE_COUNT-1:0][SIDE_BITS-1:0] phv_side;
  logic [STAGE_COUNT-1:0][PHV_BITS-1:0] phv_data;
  logic [STAGE_COUNT-1:1][RING_BITS-1:0] ring_word;
  logic [STAGE_COUNT-1:0] ring_cfg_valid;
  logic [STAGE_COUNT-1:0][7:0] ring_cfg_data;

  logic link_valid;
  logic [SIDE_BITS-1:0] link_side;
  logic [PHV_BITS-1:0] link_data;
  logic entry_valid;
  logic [SIDE_BITS-1:0] entry_side;
  logic [PHV_BITS-1:0] entry_data;
  logic station_valid;
  logic [SIDE_BITS-1:0] station_side;
  logic [PHV_BITS-1:0] station_data;
  logic leave_valid;
  logic [PHV_BITS-1:0] leave_data;

  logic head_valid;
  logic [7:0] head_data;
  logic hub_cfg_valid;
  logic [7:0] hub_cfg_data;

  // Resets
  mau_top_reset u_reset (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .core_rst_n(core_rst_n),
    .partition_rst_n(partition_rst_n),
    .config_rst_n(config_rst_n),
    .partition_config_rst_n(partition_config_rst_n),
    .credit_enable(credit_enable),
    .ring_head_rst_n(ring_head_rst_n),
    .ring_rst_n(ring_rst_n)
  );

  // Configuration ring head and tail
  mau_top_config u_config (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .head_rst_n(ring_head_rst_n),
    .config_rst_n(config_rst_n),
    .scan_en(scan_en),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .head_valid(head_valid),
    .head_data(head_data),
    .tail_valid(hub_cfg_valid),
    .tail_data(hub_cfg_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data)
  );

  // Entry station
  mau_top_station u_station (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(entry_valid),
    .in_side(entry_side),
    .in_data(entry_data),
    .out_valid(station_valid),
    .out_side(station_side),
    .out_data(station_data)
  );

  // Stages; the ring leaves stage 0 unused and the feedthroughs of stages 1 and 2 are idle
  /* verilator lint_off PINCONNECTEMPTY */
  mau_stage u_stage0 (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(partition_rst_n[0]),
    .cfg_rst_n(ring_rst_n),
    .config_rst_n(partition_config_rst_n[0]),
    .stage_id(2'd0),
    .phv_i_valid(station_valid),
    .phv_i_side(station_side),
    .phv_i_data(station_data),
    .phv_o_valid(phv_valid[0]),
    .phv_o_side(phv_side[0]),
    .phv_o_data(phv_data[0]),
    .ring_i_word(ring_word[1]),
    .ring_o_word(),
    .ft_i_valid(link_valid),
    .ft_i_side(link_side),
    .ft_i_data(link_data),
    .ft_o_valid(entry_valid),
    .ft_o_side(entry_side),
    .ft_o_data(entry_data),
    .cfg_i_valid(head_valid),
    .cfg_i_data(head_data),
    .cfg_o_valid(ring_cfg_valid[0]),
    .cfg_o_data(ring_cfg_data[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0 +: STAGE_SCAN_CHAINS]),
    .scan_out(scan_out[0 +: STAGE_SCAN_CHAINS])
  );

  mau_stage u_stage1 (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(partition_rst_n[1]),
    .cfg_rst_n(ring_rst_n),
    .config_rst_n(partition_config_rst_n[1]),
    .stage_id(2'd1),
    .phv_i_valid(phv_valid[0]),
    .phv_i_side(phv_side[0]),
    .phv_i_data(phv_data[0]),
    .phv_o_valid(phv_valid[1]),
    .phv_o_side(phv_side[1]),
    .phv_o_data(phv_data[1]),
    .ring_i_word(ring_word[2]),
    .ring_o_word(ring_word[1]),
    .ft_i_valid(1'b0),
    .ft_i_side('0),
    .ft_i_data('0),
    .ft_o_valid(),
    .ft_o_side(),
    .ft_o_data(),
    .cfg_i_valid(ring_cfg_valid[0]),
    .cfg_i_data(ring_cfg_data[0]),
    .cfg_o_valid(ring_cfg_valid[1]),
    .cfg_o_data(ring_cfg_data[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[STAGE_SCAN_CHAINS +: STAGE_SCAN_CHAINS]),
    .scan_out(scan_out[STAGE_SCAN_CHAINS +: STAGE_SCAN_CHAINS])
  );

  mau_stage u_stage2 (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(partition_rst_n[2]),
    .cfg_rst_n(ring_rst_n),
    .config_rst_n(partition_config_rst_n[2]),
    .stage_id(2'd2),
    .phv_i_valid(phv_valid[1]),
    .phv_i_side(phv_side[1]),
    .phv_i_data(phv_data[1]),
    .phv_o_valid(phv_valid[2]),
    .phv_o_side(phv_side[2]),
    .phv_o_data(phv_data[2]),
    .ring_i_word(ring_word[3]),
    .ring_o_word(ring_word[2]),
    .ft_i_valid(1'b0),
    .ft_i_side('0),
    .ft_i_data('0),
    .ft_o_valid(),
    .ft_o_side(),
    .ft_o_data(),
    .cfg_i_valid(ring_cfg_valid[1]),
    .cfg_i_data(ring_cfg_data[1]),
    .cfg_o_valid(ring_cfg_valid[2]),
    .cfg_o_data(ring_cfg_data[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*STAGE_SCAN_CHAINS +: STAGE_SCAN_CHAINS]),
    .scan_out(scan_out[2*STAGE_SCAN_CHAINS +: STAGE_SCAN_CHAINS])
  );

  mau_stage u_stage3 (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(partition_rst_n[3]),
    .cfg_rst_n(ring_rst_n),
    .config_rst_n(partition_config_rst_n[3]),
    .stage_id(2'd3),
    .phv_i_valid(phv_valid[2]),
    .phv_i_side(phv_side[2]),
    .phv_i_data(phv_data[2]),
    .phv_o_valid(phv_valid[3]),
    .phv_o_side(phv_side[3]),
    .phv_o_data(phv_data[3]),
    .ring_i_word('0),
    .ring_o_word(ring_word[3]),
    .ft_i_valid(leave_valid),
    .ft_i_side('0),
    .ft_i_data(leave_data),
    .ft_o_valid(out_phv_valid),
    .ft_o_side(),
    .ft_o_data(out_phv_data),
    .cfg_i_valid(ring_cfg_valid[2]),
    .cfg_i_data(ring_cfg_data[2]),
    .cfg_o_valid(ring_cfg_valid[3]),
    .cfg_o_data(ring_cfg_data[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3*STAGE_SCAN_CHAINS +: STAGE_SCAN_CHAINS]),
    .scan_out(scan_out[3*STAGE_SCAN_CHAINS +: STAGE_SCAN_CHAINS])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Ring hub
  mau_hub u_hub (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(partition_rst_n[STAGE_COUNT]),
    .cfg_rst_n(ring_rst_n),
    .config_rst_n(partition_config_rst_n[STAGE_COUNT]),
    .in_valid(in_phv_valid),
    .in_data(in_phv_data),
    .in_credit(hub_credit),
    .stale_i_valid(phv_valid[STAGE_COUNT-1]),
    .stale_i_side(phv_side[STAGE_COUNT-1]),
    .stale_i_data(phv_data[STAGE_COUNT-1]),
    .link_o_valid(link_valid),
    .link_o_side(link_side),
    .link_o_data(link_data),
    .out_o_valid(leave_valid),
    .out_o_data(leave_data),
    .cfg_i_valid(ring_cfg_valid[STAGE_COUNT-1]),
    .cfg_i_data(ring_cfg_data[STAGE_COUNT-1]),
    .cfg_o_valid(hub_cfg_valid),
    .cfg_o_data(hub_cfg_data),
    .scan_en(scan_en),
    .scan_in(scan_in[HUB_SCAN_FIRST +: HUB_SCAN_CHAINS]),
    .scan_out(scan_out[HUB_SCAN_FIRST +: HUB_SCAN_CHAINS])
  );

  // Credits to the parser, masked while the reset pipeline is in reset
  assign in_credit = hub_credit & credit_enable;

  // The top's own chains are stitched by the flow
  assign scan_out[TOP_SCAN_FIRST +: TOP_OWN_SCAN_CHAINS] = '0;

endmodule
