// clk side of the configuration node's request and acknowledge handshake
//
// The request level from the ring side is synchronized, gives one reg_valid pulse and raises
// the acknowledge once reg_done returns, with the response held in registers until the request
// falls. The bridge is reset by the ring reset only, so it keeps answering while the core is in
// reset: a request that meets a core reset is acknowledged as busy without a register access. The
// configuration registers are reset from config_rst_n, the power-on decision that the top makes
// once for every node.
module mau_cfg_bridge (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic config_rst_n,
  input  logic scan_en,
  input  logic request,
  output logic acknowledge,
  output logic response_busy,
  output logic response_error,
  output logic [31:0] response_rdata,
  output logic config_reset,
  output logic ring_running,
  output logic reg_valid,
  input  logic reg_done,
  input  logic reg_error,
  input  logic [31:0] reg_rdata
);

  logic request_seen;
  logic pending;
  logic access_pulse;
  logic start;
  logic answer_busy;
  logic answer_done;
  logic rdata_clk;

  // Synchronizers; their flops take no reset so that a core reset cannot disturb them
  mau_sync u_sync_ring_reset (
    .clk(clk),
    .rst_n(1'b1),
    .d(cfg_rst_n),
    .q(ring_running)
  );

  mau_sync u_sync_request (
    .clk(clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_seen)
  );

  // Power-on reset of the configuration registers
  always_ff @(posedge clk) begin
    config_reset <= !config_rst_n;
  end

  // Handshake
  assign start = request_seen && !acknowledge && !pending;
  // A response that is already on its way wins over a core reset that starts under it
  assign answer_busy = (start && !rst_n) || (pending && !rst_n && !reg_done);
  assign answer_done = pending && reg_done;
  assign reg_valid = access_pulse && rst_n;

  always_ff @(posedge clk) begin
    if (!ring_running) begin
      acknowledge <= 1'b0;
      pending <= 1'b0;
      access_pulse <= 1'b0;
    end else begin
      access_pulse <= start && rst_n;
      if (start && rst_n) begin
        pending <= 1'b1;
      end else if (answer_busy || answer_done) begin
        pending <= 1'b0;
      end
      if (answer_busy || answer_done) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Response, bundled with the acknowledge
  always_ff @(posedge clk) begin
    if (answer_busy || answer_done) begin
      response_busy <= answer_busy;
      response_error <= answer_done && reg_error;
    end
  end

  mau_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(answer_done),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    response_rdata <= reg_rdata;
  end

endmodule
