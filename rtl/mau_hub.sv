// Ring hub partition
//
// New PHVs from the parser are tagged with their flow tag and arrival number, checked against the
// flows that are waiting for a replay and sent to stage 0 on the entry link. Packets from stage 3
// either leave on the output path or, when stale, wait in the stale queue and are replayed ahead
// of new packets. The hub returns the parser's credits, keeps the queue's reserve and sends the
// bubbles for configuration writes to memories, which go ahead of everything else.
module mau_hub
  import mau_pkg::*;
(
  input  logic clk,
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic config_rst_n,

  input  logic in_valid,
  input  logic [PHV_BITS-1:0] in_data,
  output logic in_credit,

  input  logic stale_i_valid,
  input  logic [SIDE_BITS-1:0] stale_i_side,
  input  logic [PHV_BITS-1:0] stale_i_data,

  output logic link_o_valid,
  output logic [SIDE_BITS-1:0] link_o_side,
  output logic [PHV_BITS-1:0] link_o_data,

  output logic out_o_valid,
  output logic [PHV_BITS-1:0] out_o_data,

  input  logic cfg_i_valid,
  input  logic [7:0] cfg_i_data,
  output logic cfg_o_valid,
  output logic [7:0] cfg_o_data,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HUB_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [HUB_SCAN_CHAINS-1:0] scan_out
);

  // A packet sent stale from the link register at edge e is back in the stale input register at
  // e + LOOP_REGISTERS - 1. Both registers are match candidates of their own, so the sent-stale
  // record covers the positions in between.
  localparam int SENT_DEPTH = LOOP_REGISTERS - 2;
  localparam int CANDIDATES = QUEUE_DEPTH + CREDIT_COUNT + SENT_DEPTH + 3;

  logic core_rst_n;
  logic ring_rst_n;
  logic power_on_rst_n;
  logic ring_running;
  logic memory_abandon;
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

  logic [KEY_BYTES-1:0][5:0] tag_select;
  logic [KEY_BITS-1:0][FLOW_TAG_BITS-1:0] tag_hash;
  logic [PHV_BITS/2-1:0] memory_data;
  bubble_header_t memory_header;
  logic memory_start;

  logic in_accept;
  logic input_valid;
  logic [PHV_BITS-1:0] input_data;
  logic [FLOW_TAG_BITS-1:0] flow_tag;
  logic matched_valid;
  logic [FLOW_TAG_BITS-1:0] matched_tag;
  logic matched_held;
  logic matched_decision;

  logic buffer_push;
  logic buffer_pop;
  logic [PHV_BITS-1:0] new_data;
  logic buffer_valid;
  logic [FLOW_TAG_BITS-1:0] buffer_tag;
  logic buffer_held;
  logic [CREDIT_COUNT-1:0] buffer_entry_held;
  logic [CREDIT_COUNT-1:0][FLOW_TAG_BITS-1:0] buffer_entry_tag;

  logic replay_valid;
  phv_side_t replay_side;
  logic [PHV_BITS-1:0] replay_data;
  logic bubble_returned;
  logic bubble_retry;
  logic [QUEUE_DEPTH-1:0] row_valid;
  logic [QUEUE_DEPTH-1:0][FLOW_TAG_BITS-1:0] row_tag;
  logic head_valid;
  logic [FLOW_TAG_BITS-1:0] head_tag;
  logic stale_packet;
  logic [FLOW_TAG_BITS-1:0] stale_tag;
  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count;
  logic overflow;

  logic bubble_request;
  logic bubble_next;
  logic [PHV_BITS-1:0] bubble_data;
  logic bubble_idle;
  logic bubble_done;
  logic take_replay;
  logic take_new;

  logic link_held;
  logic [FLOW_TAG_BITS-1:0] link_tag;
  logic [SENT_DEPTH-1:0] sent_valid;
  logic [SENT_DEPTH-1:0][FLOW_TAG_BITS-1:0] sent_tag;
  logic [CANDIDATES-1:0] candidate_valid;
  logic [CANDIDATES-1:0][FLOW_TAG_BITS-1:0] candidate_tag;

  // Reset and ring input registers at the pins
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    power_on_rst_n <= config_rst_n;
  end

  always_ff @(posedge cfg_clk) begin
    ring_rst_n <= cfg_rst_n;
  end

  always_ff @(posedge cfg_clk) begin
    if (!ring_rst_n) begin
      ring_valid <= 1'b0;
    end else begin
      ring_valid <= cfg_i_valid;
    end
  end

  always_ff @(posedge cfg_clk) begin
    ring_data <= cfg_i_data;
  end

  // Configuration
  mau_cfg_node u_cfg_node (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(ring_rst_n),
    .clk(clk),
    .rst_n(core_rst_n),
    .config_rst_n(power_on_rst_n),
    .scan_en(scan_en),
    .node_id(mau_pkg::NODE_HUB),
    .cfg_i_valid(ring_valid),
    .cfg_i_data(ring_data),
    .cfg_o_valid(cfg_o_valid),
    .cfg_o_data(cfg_o_data),
    .config_reset(config_reset),
    .ring_running(ring_running),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata)
  );

  mau_hub_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .config_reset(config_reset),
    .ring_running(ring_running),
    .scan_en(scan_en),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata),
    .queue_count(queue_count),
    .overflow_event(overflow),
    .bubble_idle(bubble_idle),
    .bubble_done(bubble_done),
    .tag_select(tag_select),
    .tag_hash(tag_hash),
    .memory_data(memory_data),
    .memory_header(memory_header),
    .memory_start(memory_start),
    .memory_abandon(memory_abandon)
  );

  // New packets
  mau_hub_credit u_credit (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_accept(in_accept),
    .in_credit(in_credit),
    .take_new(take_new),
    .queue_count(queue_count)
  );

  mau_hub_intake u_intake (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_accept(in_accept),
    .in_data(in_data),
    .tag_select(tag_select),
    .tag_hash(tag_hash),
    .input_valid(input_valid),
    .input_data(input_data),
    .flow_tag(flow_tag),
    .matched_valid(matched_valid),
    .matched_tag(matched_tag)
  );

  // Flow order candidates
  assign candidate_valid = {
    sent_valid,
    buffer_entry_held,
    link_held,
    stale_packet,
    head_valid,
    row_valid
  };

  assign candidate_tag = {
    sent_tag,
    buffer_entry_tag,
    link_tag,
    stale_tag,
    head_tag,
    row_tag
  };

  mau_hub_match #(
    .CANDIDATES(CANDIDATES)
  ) u_match (
    .clk(clk),
    .query_tag(flow_tag),
    .candidate_valid(candidate_valid),
    .candidate_tag(candidate_tag),
    .ahead_valid(matched_valid),
    .ahead_tag(matched_tag),
    .held(matched_held)
  );

  mau_hub_sent_stale #(
    .DEPTH(SENT_DEPTH)
  ) u_sent_stale (
    .clk(clk),
    .rst_n(core_rst_n),
    .link_held(link_held),
    .link_tag(link_tag),
    .sent_valid(sent_valid),
    .sent_tag(sent_tag)
  );

  // The match register's decision is one cycle old, so it also takes the stale input register of
  // the cycle in which the packet leaves it
  assign matched_decision = matched_held || (stale_packet && stale_tag == matched_tag);

  mau_hub_buffer u_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write(input_valid),
    .write_data(input_data),
    .push(buffer_push),
    .push_tag(matched_tag),
    .push_held(matched_decision),
    .stale_valid(stale_packet),
    .stale_tag(stale_tag),
    .pop(buffer_pop),
    .head_data(new_data),
    .head_valid(buffer_valid),
    .head_tag(buffer_tag),
    .head_held(buffer_held),
    .entry_held(buffer_entry_held),
    .entry_tag(buffer_entry_tag)
  );

  // Stale packets and the output path
  mau_hub_queue u_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .stale_i_valid(stale_i_valid),
    .stale_i_side(stale_i_side),
    .stale_i_data(stale_i_data),
    .out_o_valid(out_o_valid),
    .out_o_data(out_o_data),
    .replay_valid(replay_valid),
    .replay_side(replay_side),
    .replay_data(replay_data),
    .take_replay(take_replay),
    .bubble_request(bubble_request),
    .bubble_next(bubble_next),
    .bubble_returned(bubble_returned),
    .bubble_retry(bubble_retry),
    .row_valid(row_valid),
    .row_tag(row_tag),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .stale_packet(stale_packet),
    .stale_tag(stale_tag),
    .queue_count(queue_count),
    .overflow(overflow)
  );

  mau_hub_bubble u_bubble (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(memory_start),
    .abandon(memory_abandon),
    .write_data(memory_data),
    .header(memory_header),
    .bubble_returned(bubble_returned),
    .bubble_retry(bubble_retry),
    .bubble_request(bubble_request),
    .bubble_next(bubble_next),
    .bubble_data(bubble_data),
    .idle(bubble_idle),
    .done(bubble_done)
  );

  // Entry link
  mau_hub_link u_link (
    .clk(clk),
    .rst_n(core_rst_n),
    .replay_valid(replay_valid),
    .replay_side(replay_side),
    .replay_data(replay_data),
    .bubble_request(bubble_request),
    .bubble_data(bubble_data),
    .new_data(new_data),
    .buffer_valid(buffer_valid),
    .buffer_tag(buffer_tag),
    .buffer_held(buffer_held),
    .matched_valid(matched_valid),
    .matched_tag(matched_tag),
    .matched_held(matched_decision),
    .take_replay(take_replay),
    .take_new(take_new),
    .buffer_pop(buffer_pop),
    .buffer_push(buffer_push),
    .link_o_valid(link_o_valid),
    .link_o_side(link_o_side),
    .link_o_data(link_o_data),
    .link_held(link_held),
    .link_tag(link_tag)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
