// Hub configuration and status registers
//
// Requests come from the configuration node in the clk domain. A write lands at the end of the
// request cycle through the register's clock gate and the response is registered one cycle
// later. A write to MEM_WRITE is answered only when its bubble has come back without a retry.
// The bubble carries MEM_DATA and MEM_WRITE as they stand, which the controller leaves alone
// until the answer, since it keeps one request outstanding. A ring reset drops a write that has
// not started and abandons one that is out. The registers take their reset values on a power-on
// reset only, so a core reset keeps them.
module mau_hub_regs
  import mau_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic config_reset,
  input  logic ring_running,
  input  logic scan_en,

  input  logic reg_valid,
  input  logic reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic reg_done,
  output logic reg_error,
  output logic [31:0] reg_rdata,

  input  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count,
  input  logic overflow_event,
  input  logic bubble_idle,
  input  logic bubble_done,

  output logic [KEY_BYTES-1:0][5:0] tag_select,
  output logic [KEY_BITS-1:0][FLOW_TAG_BITS-1:0] tag_hash,
  output logic [PHV_BITS/2-1:0] memory_data,
  output bubble_header_t memory_header,
  output logic memory_start,
  output logic memory_abandon
);

  localparam logic [31:0] ID_VALUE = 32'h5A00_0004;
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0001;
  localparam logic [15:0] TAG_SELECT_LO_ADDRESS = 16'h0004;
  localparam logic [15:0] TAG_SELECT_HI_ADDRESS = 16'h0005;
  localparam logic [15:0] TAG_HASH_ADDRESS = 16'h0100;
  localparam logic [15:0] MEM_DATA_ADDRESS = 16'h0200;
  localparam logic [15:0] MEM_WRITE_ADDRESS = 16'h0210;

  localparam int HASH_WORDS = KEY_BITS / 2;
  localparam int DATA_WORDS = PHV_BITS / 2 / 32;
  localparam int COUNT_BITS = $bits(queue_count);

  logic write_strobe;
  logic [KEY_BYTES/2-1:0][5:0] select_low;
  logic [KEY_BYTES/2-1:0][5:0] select_high;
  logic [HASH_WORDS-1:0][31:0] hash_word;
  logic [DATA_WORDS-1:0][31:0] data_word;
  logic [12:0] memory_write;
  logic overflow;
  logic memory_request;
  logic memory_write_hit;
  logic [31:0] read_value;
  logic read_known;

  assign write_strobe = reg_valid && reg_write;

  // Tag key select, byte k at bits 8k+5:8k of its word
  mau_cfg_word #(
    .WIDTH(24),
    .RESET_VALUE({6'd3, 6'd2, 6'd1, 6'd0})
  ) u_select_low (
    .clk(clk),
    .config_reset(config_reset),
    .scan_en(scan_en),
    .write(write_strobe && reg_address == TAG_SELECT_LO_ADDRESS),
    .write_data({reg_wdata[29:24], reg_wdata[21:16], reg_wdata[13:8], reg_wdata[5:0]}),
    .value(select_low)
  );

  mau_cfg_word #(
    .WIDTH(24),
    .RESET_VALUE({6'd7, 6'd6, 6'd5, 6'd4})
  ) u_select_high (
    .clk(clk),
    .config_reset(config_reset),
    .scan_en(scan_en),
    .write(write_strobe && reg_address == TAG_SELECT_HI_ADDRESS),
    .write_data({reg_wdata[29:24], reg_wdata[21:16], reg_wdata[13:8], reg_wdata[5:0]}),
    .value(select_high)
  );

  assign tag_select = {select_high, select_low};

  // Tag hash, rows 2w and 2w+1 in word w
  for (genvar w = 0; w < HASH_WORDS; w++) begin : g_hash
    localparam logic [15:0] LOW_ROW = 16'(1 << ((2 * w) % FLOW_TAG_BITS));
    localparam logic [15:0] HIGH_ROW = 16'(1 << ((2 * w + 1) % FLOW_TAG_BITS));

    mau_cfg_word #(
      .WIDTH(32),
      .RESET_VALUE({HIGH_ROW, LOW_ROW})
    ) u_word (
      .clk(clk),
      .config_reset(config_reset),
      .scan_en(scan_en),
      .write(write_strobe && reg_address == TAG_HASH_ADDRESS + 16'(w)),
      .write_data(reg_wdata),
      .value(hash_word[w])
    );
  end

  assign tag_hash = hash_word;

  // Memory write data and command
  for (genvar w = 0; w < DATA_WORDS; w++) begin : g_data
    mau_cfg_word #(
      .WIDTH(32),
      .RESET_VALUE('0)
    ) u_word (
      .clk(clk),
      .config_reset(config_reset),
      .scan_en(scan_en),
      .write(write_strobe && reg_address == MEM_DATA_ADDRESS + 16'(w)),
      .write_data(reg_wdata),
      .value(data_word[w])
    );
  end

  assign memory_data = data_word;

  assign memory_write_hit = reg_address == MEM_WRITE_ADDRESS;

  mau_cfg_word #(
    .WIDTH(13),
    .RESET_VALUE('0)
  ) u_memory_write (
    .clk(clk),
    .config_reset(config_reset),
    .scan_en(scan_en),
    .write(write_strobe && memory_write_hit),
    .write_data({reg_wdata[16], reg_wdata[12:10], reg_wdata[9:8], reg_wdata[6:0]}),
    .value(memory_write)
  );

  always_comb begin
    memory_header = '0;
    memory_header.address = memory_write[6:0];
    memory_header.bank = memory_write[11:9];
    memory_header.stage = memory_write[8:7];
    memory_header.to_bank = memory_write[12];
  end

  // A new write waits until the previous bubble is back, which only happens after a ring reset
  always_ff @(posedge clk) begin
    if (!rst_n || !ring_running) begin
      memory_request <= 1'b0;
    end else if (write_strobe && memory_write_hit) begin
      memory_request <= 1'b1;
    end else if (bubble_idle) begin
      memory_request <= 1'b0;
    end
  end

  assign memory_start = memory_request && bubble_idle;
  assign memory_abandon = !ring_running;

  // Sticky overflow; a new overflow wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (config_reset) begin
      overflow <= 1'b0;
    end else if (overflow_event) begin
      overflow <= 1'b1;
    end else if (write_strobe && reg_address == STATUS_ADDRESS && reg_wdata[0]) begin
      overflow <= 1'b0;
    end
  end

  // Read
  always_comb begin
    read_value = '0;
    read_known = 1'b1;
    if (reg_address == ID_ADDRESS) begin
      read_value = ID_VALUE;
    end else if (reg_address == STATUS_ADDRESS) begin
      read_value[8 +: COUNT_BITS] = queue_count;
      read_value[0] = overflow;
    end else if (reg_address == TAG_SELECT_LO_ADDRESS) begin
      read_value = {2'b00, select_low[3], 2'b00, select_low[2], 2'b00, select_low[1], 2'b00, select_low[0]};
    end else if (reg_address == TAG_SELECT_HI_ADDRESS) begin
      read_value = {2'b00, select_high[3], 2'b00, select_high[2], 2'b00, select_high[1], 2'b00, select_high[0]};
    end else if (reg_address[15:5] == TAG_HASH_ADDRESS[15:5]) begin
      read_value = hash_word[reg_address[4:0]];
    end else if (reg_address[15:3] == MEM_DATA_ADDRESS[15:3]) begin
      read_value = data_word[reg_address[2:0]];
    end else if (memory_write_hit) begin
      read_value = {15'd0, memory_write[12], 3'd0, memory_write[11:9], memory_write[8:7], 1'b0, memory_write[6:0]};
    end else begin
      read_known = 1'b0;
    end
  end

  // Response, one cycle after the request; the read data is taken only with the request because
  // the address comes from the ring side
  always_ff @(posedge clk) begin
    reg_done <= (reg_valid && !(reg_write && memory_write_hit)) || bubble_done;
    reg_error <= reg_valid && !read_known;
    if (reg_valid) begin
      reg_rdata <= read_value;
    end
  end

endmodule
