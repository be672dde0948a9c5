// Configuration ring node, one per partition and one at the head of the ring
//
// Every byte that is not a request for this node goes from cfg_i to the cfg_o register one
// cycle later. A WRITE or READ frame for this node is taken off the ring, held in the request
// register and handed to the clk domain by a request and acknowledge handshake (mau_cfg_bridge).
// Once the acknowledge comes back, the node sends its 7-byte response in place of the ring
// traffic and waits for the acknowledge to fall before it takes the next request.
module mau_cfg_node
  import mau_pkg::*;
(
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic clk,
  input  logic rst_n,
  input  logic config_rst_n,
  input  logic scan_en,
  input  logic [3:0] node_id,
  input  logic cfg_i_valid,
  input  logic [7:0] cfg_i_data,
  output logic cfg_o_valid,
  output logic [7:0] cfg_o_data,
  output logic config_reset,
  output logic ring_running,
  output logic reg_valid,
  output logic reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_wdata,
  input  logic reg_done,
  input  logic reg_error,
  input  logic [31:0] reg_rdata
);

  localparam logic [2:0] LAST_BYTE = 3'(FRAME_BYTES - 1);

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_REQUEST,
    NODE_RESPOND,
    NODE_RELEASE
  } node_state_t;

  node_state_t state;
  logic [2:0] byte_count;
  logic [2:0] response_count;
  logic header_for_node;
  logic frame_taken;
  logic frame_accepted;
  logic take_byte;
  logic collect_byte;
  logic request_complete;
  logic request;
  logic request_write;
  logic [47:0] request_bits;
  logic request_clk_enable;
  logic request_clk;
  logic acknowledge;
  logic acknowledge_seen;
  logic response_busy;
  logic response_error;
  logic [31:0] response_rdata;
  logic [3:0] response_op;
  logic [7:0] response_byte;
  logic responding;

  // Frame position of the byte on cfg_i; a gap starts a new frame
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      byte_count <= '0;
    end else if (!cfg_i_valid || byte_count == LAST_BYTE) begin
      byte_count <= '0;
    end else begin
      byte_count <= byte_count + 3'd1;
    end
  end

  // Requests for this node
  assign header_for_node = cfg_i_valid
                         && byte_count == 3'd0
                         && cfg_i_data[7:4] == node_id
                         && (cfg_i_data[3:0] == CFG_OP_WRITE || cfg_i_data[3:0] == CFG_OP_READ);

  // A request that arrives while another one is open is taken off the ring and dropped
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      frame_taken <= 1'b0;
      frame_accepted <= 1'b0;
    end else if (header_for_node) begin
      frame_taken <= 1'b1;
      frame_accepted <= state == NODE_IDLE;
    end else if (!cfg_i_valid || byte_count == LAST_BYTE) begin
      frame_taken <= 1'b0;
      frame_accepted <= 1'b0;
    end
  end

  assign take_byte = header_for_node || (frame_taken && cfg_i_valid);
  assign collect_byte = frame_accepted && cfg_i_valid;
  assign request_complete = collect_byte && byte_count == LAST_BYTE;

  // Request register: address and data shift in, response bytes shift out
  assign request_clk_enable = collect_byte
                            || (state == NODE_REQUEST && acknowledge_seen)
                            || (state == NODE_RESPOND && response_count != 3'd0);

  mau_clock_gate u_request_gate (
    .clk(cfg_clk),
    .enable(request_clk_enable),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (state == NODE_REQUEST) begin
      request_bits[31:0] <= response_busy || response_error || request_write ? 32'd0 : response_rdata;
    end else begin
      request_bits <= {request_bits[39:0], cfg_i_data};
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (header_for_node && state == NODE_IDLE) begin
      request_write <= cfg_i_data[3:0] == CFG_OP_WRITE;
    end
  end

  // Handshake and response
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state <= NODE_IDLE;
      request <= 1'b0;
      response_count <= '0;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (request_complete) begin
            state <= NODE_REQUEST;
            request <= 1'b1;
          end
        end
        NODE_REQUEST: begin
          if (acknowledge_seen) begin
            state <= NODE_RESPOND;
            request <= 1'b0;
            response_count <= '0;
          end
        end
        NODE_RESPOND: begin
          response_count <= response_count + 3'd1;
          if (response_count == LAST_BYTE) begin
            state <= NODE_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            state <= NODE_IDLE;
          end
        end
      endcase
    end
  end

  // The bridge's response is stable while its acknowledge is high
  always_ff @(posedge cfg_clk) begin
    if (state == NODE_REQUEST && acknowledge_seen) begin
      response_op <= response_code(response_busy, response_error, request_write);
    end
  end

  function automatic logic [3:0] response_code(logic busy, logic error, logic write);
    if (busy) begin
      return CFG_OP_BUSY;
    end
    if (error) begin
      return CFG_OP_ERROR;
    end
    return write ? CFG_OP_ACK : CFG_OP_DATA;
  endfunction

  mau_sync u_sync_acknowledge (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // Ring output register
  assign responding = state == NODE_RESPOND;
  assign response_byte = response_count == 3'd0 ? {node_id, response_op} : request_bits[47:40];

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_o_valid <= 1'b0;
    end else begin
      cfg_o_valid <= responding || (cfg_i_valid && !take_byte);
    end
  end

  always_ff @(posedge cfg_clk) begin
    cfg_o_data <= responding ? response_byte : cfg_i_data;
  end

  // clk side
  assign reg_write = request_write;
  assign reg_address = request_bits[47:32];
  assign reg_wdata = request_bits[31:0];

  mau_cfg_bridge u_bridge (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .config_rst_n(config_rst_n),
    .scan_en(scan_en),
    .request(request),
    .acknowledge(acknowledge),
    .response_busy(response_busy),
    .response_error(response_error),
    .response_rdata(response_rdata),
    .config_reset(config_reset),
    .ring_running(ring_running),
    .reg_valid(reg_valid),
    .reg_done(reg_done),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata)
  );

endmodule
