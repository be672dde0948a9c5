// Stage partition
//
// A PHV passes a six-cycle pipeline from the input register (E_0) to the output register (E_5).
// In c1 we select the flow key and the action index, in c2 we hash one index per bank and start
// the bank and action reads, in c3 we decide whether the packet is stale and take its reservation,
// in c4 the stateful ALUs run, and in c5 the PHV words and the write slot are written back. The
// ring station, the configuration node and the feedthrough sit beside the pipeline.
module mau_stage
  import mau_pkg::*;
(
  input  logic clk,
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic config_rst_n,
  input  logic [1:0] stage_id,

  input  logic phv_i_valid,
  input  logic [SIDE_BITS-1:0] phv_i_side,
  input  logic [PHV_BITS-1:0] phv_i_data,
  output logic phv_o_valid,
  output logic [SIDE_BITS-1:0] phv_o_side,
  output logic [PHV_BITS-1:0] phv_o_data,

  input  logic [RING_BITS-1:0] ring_i_word,
  output logic [RING_BITS-1:0] ring_o_word,

  input  logic ft_i_valid,
  input  logic [SIDE_BITS-1:0] ft_i_side,
  input  logic [PHV_BITS-1:0] ft_i_data,
  output logic ft_o_valid,
  output logic [SIDE_BITS-1:0] ft_o_side,
  output logic [PHV_BITS-1:0] ft_o_data,

  input  logic cfg_i_valid,
  input  logic [7:0] cfg_i_data,
  output logic cfg_o_valid,
  output logic [7:0] cfg_o_data,

  input  logic scan_en,
  // The flow stitches the chains, so scan_in has no load in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [STAGE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [STAGE_SCAN_CHAINS-1:0] scan_out
);

  // Pin registers for resets, strap and configuration ring
  logic core_rst_n;
  logic ring_rst_n;
  logic power_on_rst_n;
  logic [1:0] stage;
  logic cfg_in_valid;
  logic [7:0] cfg_in_data;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    power_on_rst_n <= config_rst_n;
    stage <= stage_id;
  end

  always_ff @(posedge cfg_clk) begin
    ring_rst_n <= cfg_rst_n;
  end

  // Input pin registers follow the reset pins themselves, one cycle ahead of the logic behind them,
  // so a transfer in the first cycle after a reset ends is taken
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_in_valid <= 1'b0;
    end else begin
      cfg_in_valid <= cfg_i_valid;
    end
  end

  always_ff @(posedge cfg_clk) begin
    cfg_in_data <= cfg_i_data;
  end

  // Configuration
  logic config_reset;
  logic reg_valid;
  logic reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata;
  logic reg_done;
  logic reg_error;
  logic [31:0] reg_rdata;
  logic [BANK_COUNT-1:0] held_full_event;
  logic ring_parity_event;
  logic [BANK_COUNT-1:0] bank_shared;
  logic [5:0] action_select;
  logic [KEY_BYTES-1:0][5:0] key_select;
  logic [BANK_COUNT-1:0][4:0] window;
  logic [BANK_COUNT-1:0][KEY_BITS-1:0][BANK_INDEX_BITS-1:0] hash;

  mau_cfg_node u_node (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(ring_rst_n),
    .clk(clk),
    .rst_n(core_rst_n),
    .config_rst_n(power_on_rst_n),
    .scan_en(scan_en),
    .node_id({2'b00, stage}),
    .cfg_i_valid(cfg_in_valid),
    .cfg_i_data(cfg_in_data),
    .cfg_o_valid(cfg_o_valid),
    .cfg_o_data(cfg_o_data),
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

  mau_stage_config u_config (
    .clk(clk),
    .config_reset(config_reset),
    .scan_en(scan_en),
    .stage_id(stage),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata),
    .held_full_event(held_full_event),
    .ring_parity_event(ring_parity_event),
    .bank_shared(bank_shared),
    .action_select(action_select),
    .key_select(key_select),
    .window(window),
    .hash(hash)
  );

  // Feedthrough
  mau_stage_feedthrough u_feedthrough (
    .ft_i_valid(ft_i_valid),
    .ft_i_side(ft_i_side),
    .ft_i_data(ft_i_data),
    .ft_o_valid(ft_o_valid),
    .ft_o_side(ft_o_side),
    .ft_o_data(ft_o_data)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // c0: input register
  logic e0_valid;
  phv_side_t e0_side;
  logic [PHV_BITS-1:0] e0_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
    end else begin
      e0_valid <= phv_i_valid;
    end
  end

  always_ff @(posedge clk) begin
    e0_side <= phv_i_valid ? phv_i_side : '0;
    e0_data <= phv_i_data;
  end

  // c1: key crossbar, partial hashes, action index, activity
  logic e0_active;
  logic e0_resume;
  logic e1_valid;
  logic e1_active;
  logic e1_resume;
  phv_side_t e1_side;
  logic [PHV_BITS-1:0] e1_data;
  logic [KEY_BITS-1:0] key;
  logic [BANK_COUNT-1:0][BANK_INDEX_BITS-1:0] hash_index;
  logic [ACTION_INDEX_BITS-1:0] e1_action_index;

  // A replay passes the stages before its resume stage untouched
  assign e0_active = e0_valid & ~e0_side.bubble & ~e0_side.stale & ~(e0_side.replay & (e0_side.resume > stage));
  assign e0_resume = e0_active & e0_side.replay & (e0_side.resume == stage);

  mau_stage_key_crossbar u_key_crossbar (
    .clk(clk),
    .data(e0_data),
    .key_select(key_select),
    .action_select(action_select),
    .key(key),
    .action_index(e1_action_index)
  );

  // Hashes, folded per key byte at E_1 and combined in c2
  for (genvar b = 0; b < BANK_COUNT; b++) begin : g_hash
    mau_stage_hash u_hash (
      .clk(clk),
      .key(key),
      .matrix(hash[b]),
      .index(hash_index[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      e1_valid <= 1'b0;
      e1_active <= 1'b0;
      e1_resume <= 1'b0;
    end else begin
      e1_valid <= e0_valid;
      e1_active <= e0_active;
      e1_resume <= e0_resume;
    end
  end

  always_ff @(posedge clk) begin
    e1_side <= e0_side;
    e1_data <= e0_data;
  end

  // c2: bank indices, SRAM addresses, bubble decode
  // The retry and zero bits of the header are not used in c2
  /* verilator lint_off UNUSEDSIGNAL */
  bubble_header_t e1_header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic e1_bubble_here;
  logic [BANK_COUNT-1:0][BANK_INDEX_BITS-1:0] e1_index;
  // Bits above the last ALU's slice are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ACTION_BITS-1:0] action_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic e2_valid;
  logic e2_active;
  logic e2_resume;
  logic [BANK_COUNT-1:0] e2_bubble_bank;
  phv_side_t e2_side;
  logic [PHV_BITS-1:0] e2_data;
  logic [BANK_COUNT-1:0][BANK_INDEX_BITS-1:0] e2_index;

  assign e1_header = e1_data[BUBBLE_HEADER_LSB +: $bits(bubble_header_t)];
  assign e1_bubble_here = e1_valid & e1_side.bubble & (e1_header.stage == stage);

  // A bubble carries its bank index in the header
  for (genvar b = 0; b < BANK_COUNT; b++) begin : g_index
    assign e1_index[b] = e1_side.bubble ? e1_header.address : hash_index[b];
  end

  mau_stage_action_port u_action_port (
    .clk(clk),
    .read_enable(e1_active),
    .read_index(e1_action_index),
    .write_enable(e1_bubble_here & ~e1_header.to_bank),
    .write_index(e1_header.address[ACTION_INDEX_BITS-1:0]),
    .write_data(e1_data[ACTION_BITS-1:0]),
    .row(action_row)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      e2_valid <= 1'b0;
      e2_active <= 1'b0;
      e2_resume <= 1'b0;
      e2_bubble_bank <= '0;
    end else begin
      e2_valid <= e1_valid;
      e2_active <= e1_active;
      e2_resume <= e1_resume;
      for (int b = 0; b < BANK_COUNT; b++) begin
        e2_bubble_bank[b] <= e1_bubble_here & e1_header.to_bank & (e1_header.bank == 3'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    e2_side <= e1_side;
    e2_data <= e1_data;
    e2_index <= e1_index;
  end

  // c3: lookups, stale decision, operands and bypass
  alu_slice_t [BANK_COUNT-1:0] slice;
  logic [BANK_COUNT-1:0] window_hit;
  logic [BANK_COUNT-1:0] mark_hit;
  logic [BANK_COUNT-1:0] held_hit;
  logic [BANK_COUNT-1:0] held_recorded;
  logic filter_hit;
  logic [BANK_COUNT-1:0] reserve;
  logic [BANK_COUNT-1:0] hold_increment;
  logic [BANK_COUNT-1:0] hold_release;
  logic stale;
  logic retry;
  logic [BANK_COUNT-1:0] bubble_blocked;
  logic bubble_placed;
  logic [BANK_COUNT-1:0] write_local;
  logic [PHV_WORDS-1:0][BANK_COUNT-1:0] phv_select;
  logic [BANK_COUNT-1:0] remote_select;
  logic fill_write;
  logic [BANK_COUNT-1:0] ring_write;
  logic [BANK_COUNT-1:0] ring_mark;
  logic [BANK_COUNT-1:0] ring_unmark;
  logic [BANK_INDEX_BITS-1:0] ring_index;
  logic [BANK_DATA_BITS-1:0] ring_data;
  bubble_header_t e2_header;
  logic [PHV_BITS-1:0] e2_data_next;
  logic e3_valid;
  phv_side_t e3_side;
  logic [PHV_BITS-1:0] e3_data;
  logic [BANK_COUNT-1:0][BANK_INDEX_BITS-1:0] e3_index;
  phv_side_t side_next;

  for (genvar b = 0; b < BANK_COUNT; b++) begin : g_slice
    assign slice[b] = action_row[SLICE_BITS * b +: SLICE_BITS];
  end

  mau_stage_flow_filter u_flow_filter (
    .clk(clk),
    .rst_n(core_rst_n),
    .query_tag(e0_side.flow_tag),
    .query_arrival(e0_side.arrival),
    .next_tag(e1_side.flow_tag),
    .next_arrival(e1_side.arrival),
    .late_tag(e2_side.flow_tag),
    .late_arrival(e2_side.arrival),
    .insert(e2_valid & ~e2_side.bubble & stale),
    .hit(filter_hit)
  );

  for (genvar b = 0; b < BANK_COUNT; b++) begin : g_table
    mau_stage_window u_window (
      .clk(clk),
      .rst_n(core_rst_n),
      .window(window[b]),
      .next_index(e1_index[b]),
      .index(e2_index[b]),
      .reserve(reserve[b]),
      .hit(window_hit[b])
    );

    // A replay in its resume stage and a bubble see the waiting marks, not the stale readers' counts
    mau_stage_held u_held (
      .clk(clk),
      .rst_n(core_rst_n),
      .next_index(e1_index[b]),
      .lookup_index(e2_index[b]),
      .ignore_count(e2_resume | e2_bubble_bank[b]),
      .hit(held_hit[b]),
      .recorded(held_recorded[b]),
      .increment(hold_increment[b]),
      .decrement(hold_release[b]),
      .ring_mark(ring_mark[b]),
      .ring_unmark(ring_unmark[b]),
      .ring_write(ring_write[b]),
      .ring_index(ring_index),
      .full_event(held_full_event[b])
    );
  end

  mau_stage_config_mark u_config_mark (
    .clk(clk),
    .rst_n(core_rst_n),
    .blocked(bubble_blocked),
    .placed(bubble_placed),
    .bubble_index(e2_header.address),
    .lookup_index(e2_index),
    .hit(mark_hit)
  );

  mau_stage_stale_decision u_stale_decision (
    .clk(clk),
    .rst_n(core_rst_n),
    .stage_id(stage),
    .bank_shared(bank_shared),
    .active(e2_active),
    .resume_here(e2_resume),
    .bubble_bank(e2_bubble_bank),
    .stale_in(e2_side.stale),
    .hold_mask_in(e2_side.hold_mask[BANK_COUNT-1:0]),
    .resv_valid(e2_side.resv_valid),
    .resv_held(e2_side.resv_held),
    .slot_valid(e2_side.slot.valid),
    .slice(slice),
    .window_hit(window_hit),
    .mark_hit(mark_hit),
    .held_hit(held_hit),
    .held_recorded(held_recorded),
    .filter_hit(filter_hit),
    .reserve(reserve),
    .hold_increment(hold_increment),
    .hold_release(hold_release),
    .stale(stale),
    .retry(retry),
    .bubble_blocked(bubble_blocked),
    .bubble_placed(bubble_placed),
    .write_local(write_local),
    .phv_select(phv_select),
    .remote_select(remote_select),
    .fill_write(fill_write),
    .side_e3(e3_side),
    .index_e3(e3_index),
    .side_next(side_next)
  );

  // Retry bit of a bubble that found its SHARED entry reserved or waiting
  always_comb begin
    e2_header = e2_data[BUBBLE_HEADER_LSB +: $bits(bubble_header_t)];
    e2_header.retry = e2_header.retry | retry;
    e2_data_next = e2_data;
    e2_data_next[BUBBLE_HEADER_LSB +: $bits(bubble_header_t)] = e2_header;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
    end
  end

  always_ff @(posedge clk) begin
    e3_side <= e2_side;
    e3_data <= e2_data_next;
    e3_index <= e2_index;
  end

  // c4: stateful ALUs
  logic [BANK_COUNT-1:0] result_write;
  logic [BANK_COUNT-1:0][BANK_INDEX_BITS-1:0] result_index;
  logic [BANK_COUNT-1:0][BANK_DATA_BITS-1:0] result_data;
  logic [BANK_COUNT-1:0][BANK_DATA_BITS-1:0] phv_value;
  logic e4_valid;
  phv_side_t e4_side;
  logic [PHV_BITS-1:0] e4_data;

  for (genvar b = 0; b < BANK_COUNT; b++) begin : g_lane
    logic [BANK_DATA_BITS-1:0] old_value;
    logic take_result;
    logic take_written;
    logic take_old;
    logic [BANK_DATA_BITS-1:0] written_data;
    logic [BANK_DATA_BITS-1:0] operand;
    logic carry_in;
    logic select_sum;
    logic select_max;
    logic select_min;
    logic select_and;
    logic select_or;
    logic select_xor;
    logic select_set;
    logic select_old;
    logic source_new;

    mau_stage_bank_port u_bank_port (
      .clk(clk),
      .rst_n(core_rst_n),
      .shared(bank_shared[b]),
      .read_enable(e1_active),
      .read_index(hash_index[b]),
      .lookup_index(e2_index[b]),
      .next_write(write_local[b]),
      .next_index(e3_index[b]),
      .result_write(result_write[b]),
      .result_index(result_index[b]),
      .result_data(result_data[b]),
      .ring_write(ring_write[b]),
      .ring_index(ring_index),
      .ring_data(ring_data),
      .old_value(old_value),
      .take_result(take_result),
      .take_written(take_written),
      .take_old(take_old),
      .written_data(written_data)
    );

    mau_stage_operand u_operand (
      .clk(clk),
      .opcode(slice[b].opcode),
      .operand_immediate(slice[b].operand_immediate),
      .operand_word(slice[b].operand_word),
      .immediate(slice[b].immediate),
      .phv_source_new(slice[b].phv_source_new),
      .bubble_write(e2_bubble_bank[b]),
      .data(e2_data),
      .operand(operand),
      .carry_in(carry_in),
      .select_sum(select_sum),
      .select_max(select_max),
      .select_min(select_min),
      .select_and(select_and),
      .select_or(select_or),
      .select_xor(select_xor),
      .select_set(select_set),
      .select_old(select_old),
      .source_new(source_new)
    );

    mau_stage_alu u_alu (
      .clk(clk),
      .rst_n(core_rst_n),
      .old_value(old_value),
      .take_result(take_result),
      .take_written(take_written),
      .take_old(take_old),
      .written_data(written_data),
      .operand(operand),
      .carry_in(carry_in),
      .select_sum(select_sum),
      .select_max(select_max),
      .select_min(select_min),
      .select_and(select_and),
      .select_or(select_or),
      .select_xor(select_xor),
      .select_set(select_set),
      .select_old(select_old),
      .source_new(source_new),
      .write(write_local[b]),
      .index(e3_index[b]),
      .result_write(result_write[b]),
      .result_index(result_index[b]),
      .result_data(result_data[b]),
      .phv_value(phv_value[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      e4_valid <= 1'b0;
    end else begin
      e4_valid <= e3_valid;
    end
  end

  always_ff @(posedge clk) begin
    e4_side <= side_next;
    e4_data <= e3_data;
  end

  // c5: write-back, write slot, output register
  logic [PHV_BITS-1:0] data_next;
  ring_word_t slot_next;
  logic spent;
  phv_side_t out_side;
  ring_word_t ring_slot;
  logic last_stage;

  mau_stage_writeback u_writeback (
    .clk(clk),
    .rst_n(core_rst_n),
    .phv_select(phv_select),
    .remote_select(remote_select),
    .fill_write(fill_write),
    .last_stage(last_stage),
    .bubble(e4_side.bubble),
    .replay(e4_side.replay),
    .stale(e4_side.stale),
    .resv_valid(e4_side.resv_valid),
    .resv_held(e4_side.resv_held),
    .resv_stage(e4_side.resv_stage),
    .resv_bank(e4_side.resv_bank),
    .resv_index(e4_side.resv_index),
    .slot(e4_side.slot),
    .data(e4_data),
    .phv_value(phv_value),
    .result_data(result_data),
    .data_next(data_next),
    .slot_next(slot_next),
    .spent(spent)
  );

  // Stage 3 sends the slot on the ring and clears it in its output
  assign last_stage = stage == 2'd3;
  assign ring_slot = e4_valid ? slot_next : '0;

  always_comb begin
    out_side = e4_side;
    out_side.slot = last_stage ? '0 : slot_next;
    if (spent) begin
      out_side.resv_valid = 1'b0;
      out_side.resv_held = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phv_o_valid <= 1'b0;
      phv_o_side <= '0;
    end else begin
      phv_o_valid <= e4_valid;
      phv_o_side <= e4_valid ? out_side : '0;
    end
  end

  always_ff @(posedge clk) begin
    phv_o_data <= data_next;
  end

  // Ring station
  mau_stage_ring u_ring (
    .clk(clk),
    .rst_n(rst_n),
    .stage_id(stage),
    .bank_shared(bank_shared),
    .ring_i_word(ring_i_word),
    .slot_word(ring_slot),
    .ring_o_word(ring_o_word),
    .write_enable(ring_write),
    .mark(ring_mark),
    .unmark(ring_unmark),
    .index(ring_index),
    .data(ring_data),
    .parity_error(ring_parity_event)
  );

endmodule
