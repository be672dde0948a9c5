// Reset pipelines of the top: two registers per reset, the second one for the top and once per
// partition, and the power-on decision for every node's configuration registers
module mau_top_reset
  import mau_pkg::*;
(
  input  logic clk,
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  output logic core_rst_n,
  output logic [STAGE_COUNT:0] partition_rst_n,
  output logic config_rst_n,
  output logic [STAGE_COUNT:0] partition_config_rst_n,
  output logic credit_enable,
  output logic ring_head_rst_n,
  output logic ring_rst_n
);

  localparam int CORE_MATCH_STAGES = 5;

  logic core_first;
  logic feed_rst_n;
  logic pin_rst_n;
  logic ring_first;
  logic ring_seen_n;
  logic [CORE_MATCH_STAGES-1:0] core_match;
  logic config_late_n;
  logic hold_rst_n;

  always_ff @(posedge clk) begin
    core_first <= rst_n;
    core_rst_n <= core_first;
  end

  // Each partition takes its reset from a second-stage register of its own (stages 0 to 3, then
  // the hub), which the flow places next to the partition's pin. A single register reached all
  // five pins across the die and was the top's worst path. A core reset holds the partitions until
  // the power-on decision for it is known, and a power-on until their configuration registers are
  // reset, so a packet never meets configuration that is about to be reset.
  assign hold_rst_n = core_first & core_rst_n & (&core_match) & config_rst_n & config_late_n;

  for (genvar k = 0; k <= STAGE_COUNT; k++) begin : g_partition
    always_ff @(posedge clk) begin
      partition_rst_n[k] <= hold_rst_n;
    end
  end

  // The hub takes the reset from these registers, so credits it returns before a reset reaches it
  // would reach a parser that has already cleared its count. We copy the partitions' reset register
  // and its pin register and keep in_credit low while any register of the pipeline holds a reset.
  always_ff @(posedge clk) begin
    feed_rst_n <= hold_rst_n;
    pin_rst_n <= feed_rst_n;
  end

  assign credit_enable = core_first & feed_rst_n & pin_rst_n;

  // Power-on decision
  // The ring reset crosses into clk once, here, from its first register, which follows the port by
  // one cfg_clk period (5 ns). The core reset waits five more clk registers, so both copies show the
  // ports as they stood at the same clk edge and every node gets one decision from their overlap.
  mau_sync u_sync_ring_reset (
    .clk(clk),
    .rst_n(1'b1),
    .d(ring_first),
    .q(ring_seen_n)
  );

  always_ff @(posedge clk) begin
    core_match <= {core_match[CORE_MATCH_STAGES-2:0], core_rst_n};
    config_rst_n <= core_match[CORE_MATCH_STAGES-1] | ring_seen_n;
    config_late_n <= config_rst_n;
  end

  for (genvar k = 0; k <= STAGE_COUNT; k++) begin : g_partition_config
    always_ff @(posedge clk) begin
      partition_config_rst_n[k] <= config_rst_n;
    end
  end

  always_ff @(posedge cfg_clk) begin
    ring_first <= cfg_rst_n;
    ring_rst_n <= ring_first;
  end

  // The head node takes a frame whose first byte shares an edge with the end of the ring reset, so
  // it leaves reset one register after the port, in time for that byte
  assign ring_head_rst_n = ring_first;

endmodule
