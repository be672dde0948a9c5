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

  logic core_first;
  logic pin_rst_n;
  logic ring_first;
  logic ring_seen_n;

  always_ff @(posedge clk) begin
    core_first <= rst_n;
    core_rst_n <= core_first;
  end

  // Each partition takes its reset from a second-stage register of its own (stages 0 to 3, then
  // the hub), which the flow places next to the partition's pin. A single register reached all
  // five pins across the die and was the top's worst path. All of them equal core_rst_n.
  for (genvar k = 0; k <= STAGE_COUNT; k++) begin : g_partition
    always_ff @(posedge clk) begin
      partition_rst_n[k] <= core_first;
    end
  end

  // The hub takes the reset three edges after the port, so credits it returns in between would
  // reach a parser that has already cleared its count. We copy the partitions' reset pin register
  // and keep in_credit low while any register of the pipeline holds a reset.
  always_ff @(posedge clk) begin
    pin_rst_n <= core_rst_n;
  end

  assign credit_enable = core_first & core_rst_n & pin_rst_n;

  // Power-on decision
  // The ring reset crosses into clk once, here, through two flops, and the core reset is compared
  // after its own two registers. Both copies then show the ports as they stood at the same clk edge,
  // so every node gets one decision, taken from the overlap at the ports.
  mau_sync u_sync_ring_reset (
    .clk(clk),
    .rst_n(1'b1),
    .d(cfg_rst_n),
    .q(ring_seen_n)
  );

  always_ff @(posedge clk) begin
    config_rst_n <= core_rst_n | ring_seen_n;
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
