// Configuration ring controller: one request outstanding, every response checked
module mau_tb_ring #(
  parameter int TIMEOUT_CYCLES = 4000
) (
  input  logic cfg_clk,
  output logic cfg_rst_n,
  output logic cfg_in_valid,
  output logic [7:0] cfg_in_data,
  input  logic cfg_out_valid,
  input  logic [7:0] cfg_out_data
);

  import mau_tb_pkg::*;

  logic [7:0] received [7];
  int received_count = 0;
  int frames_received = 0;
  int frames_expected = 0;
  bit receiving = 0;

  // Fragments of the frame that a ring pulse below the minimum cut
  bit stray_open = 0;
  int stray_budget = 0;
  int stray_pulse_bytes = 0;

  initial begin
    cfg_rst_n = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
  end

  function automatic logic [7:0] frame_byte(frame_t frame, int index);
    case (index)
      0: return {frame.node, frame.op};
      1: return frame.address[15:8];
      2: return frame.address[7:0];
      3: return frame.data[31:24];
      4: return frame.data[23:16];
      5: return frame.data[15:8];
      default: return frame.data[7:0];
    endcase
  endfunction

  function automatic logic [7:0] response_byte(frame_t frame, int index);
    frame_t response = frame;
    response.node = frame.rsp_node;
    response.op = frame.rsp_op;
    response.address = frame.rsp_address;
    response.data = frame.rsp_data;
    return frame_byte(response, index);
  endfunction

  function automatic bit response_byte_known(frame_t frame, int index);
    return index < 3 || frame.rsp_mask[8*(6-index) +: 8] == 8'hFF;
  endfunction

  // A fragment must be a run of consecutive bytes of the cut request or of its response
  function automatic bit fragment_of(frame_t frame, int count);
    for (int offset = 0; offset + count <= 7; offset++) begin
      bit request_fits = 1;
      bit response_fits = 1;
      for (int index = 0; index < count; index++) begin
        if (received[index] !== frame_byte(frame, offset + index)) request_fits = 0;
        if (response_byte_known(frame, offset + index) && received[index] !== response_byte(frame, offset + index)) begin
          response_fits = 0;
        end
      end
      if (request_fits || response_fits) return 1;
    end
    return 0;
  endfunction

  task automatic stray_fragment(int count);
    stray_frames++;
    stray_bytes += count;
    stray_pulse_bytes += count;
    if (verbose) $display("stray fragment of %0d bytes (first %02h) at edge %0d", count, received[0], cycle);
    if (!fragment_of(ring_pulse_abort, count)) begin
      fail($sformatf("a fragment of %0d bytes (first %02h) at edge %0d is not part of the frame that the ring pulse cut",
                     count, received[0], cycle));
    end
    if (stray_pulse_bytes > stray_budget) begin
      fail($sformatf("%0d stray bytes came out after a ring pulse, more than the %0d that the cut frame had put on the ring",
                     stray_pulse_bytes, stray_budget));
    end
  endtask

  // Response frames: seven consecutive valid bytes
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n || !receiving) begin
      received_count = 0;
    end else if (cfg_out_valid === 1'b1) begin
      received[received_count] = cfg_out_data;
      received_count++;
      if (received_count == 7) begin
        if (verbose) $display("frame out %02h %02h%02h at edge %0d", received[0], received[1], received[2], cycle);
        frames_received++;
        received_count = 0;
      end
    end else if (cfg_out_valid !== 1'b0) begin
      fail("cfg_out_valid is unknown");
    end else if (received_count != 0 && stray_open) begin
      stray_fragment(received_count);
      received_count = 0;
    end else if (received_count != 0) begin
      fail($sformatf("a response frame broke off after %0d bytes (first %02h) at edge %0d", received_count, received[0], cycle));
      received_count = 0;
    end
  end

  // Bytes change at the falling edge of cfg_clk, half a cycle away from the segment's sampling edge
  task automatic send_bytes(frame_t frame, int count);
    for (int index = 0; index < count; index++) begin
      cfg_in_valid = 1'b1;
      cfg_in_data = frame_byte(frame, index);
      @(negedge cfg_clk);
    end
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
  endtask

  task automatic check_response(frame_t frame, int expected_frames);
    int waited = 0;
    logic [31:0] data;
    while (frames_received < expected_frames) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("no response to the frame for node %0d, address %04h within %0d ring cycles", frame.node, frame.address, TIMEOUT_CYCLES));
        frames_received = expected_frames;
        return;
      end
    end
    data = {received[3], received[4], received[5], received[6]};
    last_response_data = data;
    last_response_op = received[0][3:0];

    // A frame whose register access meets a short core reset may be answered BUSY instead, with nothing done
    if (frame.busy_allowed && received[0] === {frame.node, mau_pkg::CFG_OP_BUSY} && {received[1], received[2]} === frame.address
        && data === 32'd0) begin
      return;
    end
    if (received[0] !== {frame.rsp_node, frame.rsp_op} || {received[1], received[2]} !== frame.rsp_address
        || (data & frame.rsp_mask) !== (frame.rsp_data & frame.rsp_mask)) begin
      fail($sformatf("response to node %0d op %0h address %04h: %02h %02h%02h %08h, expected %01h%01h %04h %08h under mask %08h",
                     frame.node, frame.op, frame.address, received[0], received[1], received[2], data,
                     frame.rsp_node, frame.rsp_op, frame.rsp_address, frame.rsp_data, frame.rsp_mask));
    end
  endtask

  // Phase of a cfg_clk edge within the clk period, from 0 at a rising edge of clk
  function automatic real clk_phase();
    real position = $realtime / 1ns / clk_period_ns - 0.5;
    return position - $floor(position);
  endfunction

  // Requests from the sequencer, one at a time. A frame of a configuration write under traffic marks the
  // first and last moments at which the write can land among its flow's packets.
  initial begin
    int cut_group;
    cut_group = -1;
    @(negedge cfg_clk);
    while (por_active) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    receiving = 1'b1;
    forever begin
      frame_t frame;
      int expected_frames;
      @(negedge cfg_clk);
      while (requests.size() == 0 && cfg_reset_hold == 0 && ring_pulse_length == 0) @(negedge cfg_clk);
      if (cfg_reset_hold > 0) begin
        send_bytes(cfg_reset_abort, cfg_reset_partial);
        cfg_rst_n = 1'b0;
        if (cfg_reset_hold < 10) fail($sformatf("a ring reset of %0d cycles is too short for the frame sent during it", cfg_reset_hold));
        repeat (2) @(negedge cfg_clk);

        // A whole frame sent while the ring is in reset must not be answered
        send_bytes(cfg_reset_abort, 7);
        repeat (cfg_reset_hold - 9) @(negedge cfg_clk);
        cfg_reset_hold = 0;
        frames_received = frames_expected;

        // The next frame starts in the first cycle after the reset: its first byte and the reset's end share an edge
        while (requests.size() == 0) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
      if (ring_pulse_length > 0) begin
        int release_at;
        release_at = ring_pulse_lead > 4 ? ring_pulse_lead - 4 : 0;

        // The abort frame may be answered if the pulse comes after its response is out
        frames_expected++;
        cut_group = ring_pulse_group;
        ring_pulse_group = -1;
        if (cut_group >= 0) begin
          group_start_edge[cut_group] = cycle;
          group_min[cut_group] = flow_seen[group_tag[cut_group]];
          group_bound(cut_group, group_min[cut_group], group_last[cut_group], "the flow's packets out before the frame");
        end
        for (int index = 0; index < ring_pulse_lead; index++) begin
          if (index == release_at) released = ring_pulse_release;
          cfg_in_valid = index < 7;
          cfg_in_data = index < 7 ? frame_byte(ring_pulse_abort, index) : 8'd0;
          @(negedge cfg_clk);
        end
        cfg_in_valid = 1'b0;
        cfg_in_data = '0;
        if (release_at >= ring_pulse_lead) released = ring_pulse_release;
        cfg_rst_n = 1'b0;
        if (ring_pulse_length < RING_PULSE_MINIMUM) begin
          stray_open = 1;
          stray_budget = ring_pulse_lead < 7 ? ring_pulse_lead : 7;
          stray_pulse_bytes = 0;
        end
        if (verbose) $display("ring pulse of %0d cycles, %0d cycles after the first byte of node %0d op %0h, at edge %0d",
                              ring_pulse_length, ring_pulse_lead, ring_pulse_abort.node, ring_pulse_abort.op, cycle);
        repeat (ring_pulse_length) @(negedge cfg_clk);
        ring_pulse_length = 0;
        frames_received = frames_expected;

        // As after the long reset, the next frame's first byte shares an edge with the end of the pulse
        cfg_rst_n = 1'b1;
        ring_pulses_done++;
        if (ring_pulse_alone) begin
          ring_pulse_alone = 1'b0;
          continue;
        end
      end

      // A frame that races a core reset starts at a fixed phase of clk, so that the synchronizers take its
      // request after the same number of clk edges in every trial
      frame = requests[0];
      if (frame.aligned) begin
        while (clk_phase() < 0.35 || clk_phase() >= 0.55) @(negedge cfg_clk);
      end
      frames_expected++;
      expected_frames = frames_expected;
      if (frame.group >= 0) begin
        group_start_edge[frame.group] = cycle;
        group_min[frame.group] = flow_seen[group_tag[frame.group]];
        group_bound(frame.group, group_min[frame.group], group_last[frame.group], "the flow's packets out before the frame");
      end
      if (verbose) $display("frame node %0d op %0h address %04h data %08h starts at edge %0d", frame.node, frame.op, frame.address, frame.data, cycle);
      frames_started++;
      send_bytes(frame, 7);
      check_response(frame, expected_frames);
      stray_open = 0;
      if (verbose) $display("response %02h %02h%02h at edge %0d", received[0], received[1], received[2], cycle);
      if (frame.group >= 0) begin
        group_ack_edge[frame.group] = cycle;
        group_max[frame.group] = flow_sent[group_tag[frame.group]];
        group_bound(frame.group, group_min[frame.group], group_max[frame.group], "the flow's packets sent before the acknowledge",
                    frame.busy_allowed && last_response_op == mau_pkg::CFG_OP_BUSY);
      end

      // A cut write that is done at all lands before the next frame is answered, because that frame's write waits
      // for the cut write's try to come back
      if (cut_group >= 0) begin
        group_ack_edge[cut_group] = cycle;
        group_max[cut_group] = flow_sent[group_tag[cut_group]];
        group_bound(cut_group, group_min[cut_group], group_max[cut_group],
                    "the flow's packets sent before the answer to the next frame", 1'b1);
        cut_group = -1;
      end
      void'(requests.pop_front());
      requests_done++;
    end
  end

  // A response that nobody asked for
  always @(posedge cfg_clk) begin
    if (frames_received > frames_expected) begin
      fail($sformatf("%0d response frames for %0d requests", frames_received, frames_expected));
    end
  end

endmodule
