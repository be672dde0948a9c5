// Head and tail of the configuration ring, with the top's own registers (node 5)
module mau_top_config
  import mau_pkg::*;
(
  input  logic clk,
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic head_rst_n,
  input  logic config_rst_n,
  input  logic scan_en,
  input  logic cfg_in_valid,
  input  logic [7:0] cfg_in_data,
  output logic head_valid,
  output logic [7:0] head_data,
  input  logic tail_valid,
  input  logic [7:0] tail_data,
  output logic cfg_out_valid,
  output logic [7:0] cfg_out_data
);

  localparam logic [31:0] ID_VALUE = 32'h5A00_0005;
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] SCRATCH_ADDRESS = 16'h0001;

  logic ring_valid;
  logic [7:0] ring_data;
  logic config_reset;
  logic reg_valid;
  logic reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata;
  logic reg_done;
  logic reg_error;
  logic [31:0] reg_rdata;
  logic [31:0] scratch;
  logic [31:0] read_value;
  logic read_known;

  // Ring input register, cleared by the reset port itself
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ring_valid <= 1'b0;
    end else begin
      ring_valid <= cfg_in_valid;
    end
  end

  always_ff @(posedge cfg_clk) begin
    ring_data <= cfg_in_data;
  end

  // Head node
  mau_cfg_node u_cfg_node (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(head_rst_n),
    .clk(clk),
    .rst_n(rst_n),
    .config_rst_n(config_rst_n),
    .scan_en(scan_en),
    .node_id(mau_pkg::NODE_TOP),
    .cfg_i_valid(ring_valid),
    .cfg_i_data(ring_data),
    .cfg_o_valid(head_valid),
    .cfg_o_data(head_data),
    .config_reset(config_reset),
    /* verilator lint_off PINCONNECTEMPTY */
    .ring_running(),
    /* verilator lint_on PINCONNECTEMPTY */
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata)
  );

  // Registers
  mau_cfg_word #(
    .WIDTH(32),
    .RESET_VALUE('0)
  ) u_scratch (
    .clk(clk),
    .config_reset(config_reset),
    .scan_en(scan_en),
    .write(reg_valid && reg_write && reg_address == SCRATCH_ADDRESS),
    .write_data(reg_wdata),
    .value(scratch)
  );

  always_comb begin
    read_value = '0;
    read_known = 1'b1;
    if (reg_address == ID_ADDRESS) begin
      read_value = ID_VALUE;
    end else if (reg_address == SCRATCH_ADDRESS) begin
      read_value = scratch;
    end else begin
      read_known = 1'b0;
    end
  end

  // The read data is taken only with the request because the address comes from the ring side
  always_ff @(posedge clk) begin
    reg_done <= reg_valid;
    reg_error <= reg_valid && !read_known;
    if (reg_valid) begin
      reg_rdata <= read_value;
    end
  end

  // Tail register
  always_ff @(posedge cfg_clk) begin
    if (!head_rst_n) begin
      cfg_out_valid <= 1'b0;
    end else begin
      cfg_out_valid <= tail_valid;
    end
  end

  always_ff @(posedge cfg_clk) begin
    cfg_out_data <= tail_data;
  end

endmodule
