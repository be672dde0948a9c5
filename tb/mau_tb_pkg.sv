// Case data, scoreboard state and checks used by every testbench module
package mau_tb_pkg;

  typedef logic [mau_pkg::PHV_BITS-1:0] phv_t;

  // Word 7 of every case's PHV carries a signature and the packet's serial number
  localparam int SERIAL_LSB = mau_pkg::PHV_BITS - 64;

  // Latencies of the plan, in cycles, counted from the edge that samples in_phv_valid
  localparam longint FIXED_LATENCY = 30;
  localparam longint STAGE_SPAN = 23;
  localparam longint TO_STAGE0_READ = 7;
  localparam longint TO_STAGE3_RESULT = 27;
  localparam longint PLANNED_RING_WRITE = 5;
  localparam longint PLANNED_STALE_RETURN = 4;
  localparam longint STAGE_CYCLES = 6;

  // Latency classes of the case files
  localparam int LATENCY_ANY = 0;
  localparam int LATENCY_FIXED = 1;
  localparam int LATENCY_REPLAYED = 2;

  typedef struct {
    logic [3:0] node;
    logic [3:0] op;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] rsp_node;
    logic [3:0] rsp_op;
    logic [15:0] rsp_address;
    logic [31:0] rsp_data;
    logic [31:0] rsp_mask;
    int group;
    bit busy_allowed;
    bit aligned;
  } frame_t;

  typedef struct {
    int ahead;
    int word;
    logic [63:0] value;
  } change_t;

  string test_name = "";
  longint cycle = 0;
  int failures = 0;

  // Packets of the case
  int packet_count = 0;
  phv_t in_phv [$];
  phv_t out_phv [$];
  logic [15:0] flow_tag [$];
  longint gap [$];
  bit strict [$];
  int latency_class [$];
  int role [$];
  bit ring_dependent [$];
  bit optional [$];

  // What happened to each packet
  longint sent_edge [$];
  int entry_number [$];
  longint out_edge [$];
  phv_t seen_phv [$];
  bit flushed [$];
  int flushed_count = 0;

  // Flows, by flow tag
  int flow_serials [logic [15:0]][$];
  int flow_next [logic [15:0]];
  int flow_seen [logic [15:0]];
  int flow_sent [logic [15:0]];

  // Configuration writes whose moment among one flow's packets is read from the ports
  int group_of_tag [logic [15:0]];
  logic [15:0] group_tag [int];
  int group_first [int];
  int group_last [int];
  bit group_alive [int][int];
  int group_min [int];
  int group_max [int];
  longint group_start_edge [int];
  longint group_ack_edge [int];
  change_t changes [int][$];

  // Parser and ring state that the sequencer reads
  int released = 0;
  int next_to_send = 0;
  int entered_since_reset = 0;
  int parser_credits = 0;
  int starved_run = 0;
  int starved_longest = 0;
  longint first_credit_after_reset = -1;
  int offered_in_reset = 0;
  int outputs = 0;
  int replayed_after_write = 0;
  bit checking = 0;
  bit verbose = 0;
  bit keep_going = 0;

  frame_t requests [$];
  int requests_done = 0;
  logic [31:0] last_response_data = 0;
  logic [3:0] last_response_op = 0;
  int frames_started = 0;
  real clk_period_ns = 1.0;
  bit por_active = 1;
  int cfg_reset_partial = 0;
  int cfg_reset_hold = 0;
  frame_t cfg_reset_abort;

  // Short ring reset: the abort frame is cut or still on the ring when the pulse starts, lead cycles after its
  // first byte, and release lets the parser send up to that packet a few cycles before the pulse
  int ring_pulse_length = 0;
  int ring_pulse_lead = 0;
  int ring_pulse_release = 0;
  frame_t ring_pulse_abort;

  // A cut MEM_WRITE whose moment among its flow's packets the bench takes from the ports, as for a group, and
  // which may also never be done
  int ring_pulse_group = -1;

  // A ring pulse with no frame after it, for a core pulse that follows
  bit ring_pulse_alone = 0;
  int ring_pulses_done = 0;

  // Below the minimum pulse: what the interface still allows, counted per pulse
  localparam int CORE_PULSE_MINIMUM = 2;
  localparam int RING_PULSE_MINIMUM = 3;
  localparam int PARTITION_EDGES = 5;
  int short_pulse = 0;
  longint short_pulse_edge = -1;
  int survivor_pulse [int];
  int survivors [int];
  int survivors_replayed [int];
  longint late_after_pulse [int];
  int stray_frames = 0;
  int stray_bytes = 0;

  // A PHV offered without a credit in the cycle of the first returned credit
  bit credit_race = 0;
  int credit_race_serial = 0;
  int credit_race_hits = 0;

  // A failed check ends the run; +keep_going prints it and carries on, for diagnosis only
  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s: %s", test_name, reason);
    if (!keep_going) $error("%s", reason);
  endfunction

  function automatic string word_difference(phv_t seen, phv_t expected);
    for (int word = 0; word < mau_pkg::PHV_WORDS; word++) begin
      if (seen[64*word +: 64] !== expected[64*word +: 64]) begin
        return $sformatf("word %0d is %016h, expected %016h", word, seen[64*word +: 64], expected[64*word +: 64]);
      end
    end
    return "no difference";
  endfunction

  function automatic void add_packet(int serial, logic [15:0] tag, int packet_gap, bit packet_strict, int latency,
                                     int packet_role, bit dependent, bit packet_optional, phv_t phv_in,
                                     phv_t phv_out);
    if (serial != packet_count) begin
      fail($sformatf("packet file out of order at serial %0d", serial));
    end
    in_phv.push_back(phv_in);
    out_phv.push_back(phv_out);
    flow_tag.push_back(tag);
    gap.push_back(longint'(packet_gap));
    strict.push_back(packet_strict);
    latency_class.push_back(latency);
    role.push_back(packet_role);
    ring_dependent.push_back(dependent);
    optional.push_back(packet_optional);
    sent_edge.push_back(-1);
    entry_number.push_back(-1);
    out_edge.push_back(-1);
    seen_phv.push_back('0);
    flushed.push_back(1'b0);
    flow_serials[tag].push_back(serial);
    if (!flow_next.exists(tag)) begin
      flow_next[tag] = 0;
      flow_seen[tag] = 0;
      flow_sent[tag] = 0;
    end
    packet_count++;
  endfunction

  // Expected output of a packet of a group's flow when ahead of the flow's packets go before the write
  function automatic phv_t group_expected(int group, int ahead, int serial);
    phv_t expected = out_phv[serial];
    int found [mau_pkg::PHV_WORDS];
    change_t listed [$];
    for (int word = 0; word < mau_pkg::PHV_WORDS; word++) found[word] = group_last[group];
    if (changes.exists(serial)) listed = changes[serial];
    foreach (listed[index]) begin
      change_t change = listed[index];
      if (change.ahead >= ahead && change.ahead < found[change.word]) begin
        found[change.word] = change.ahead;
        expected[64*change.word +: 64] = change.value;
      end
    end
    return expected;
  endfunction

  function automatic int group_alive_count(int group);
    int count = 0;
    for (int ahead = group_first[group]; ahead <= group_last[group]; ahead++) begin
      if (group_alive[group][ahead]) count++;
    end
    return count;
  endfunction

  // Keep only the moments of the write from low to high packets of the flow ahead of it. A write that may never be
  // done also keeps the last moment, behind every packet of the flow.
  function automatic void group_bound(int group, int low, int high, string why, bit or_never = 0);
    for (int ahead = group_first[group]; ahead <= group_last[group]; ahead++) begin
      if ((ahead < low || ahead > high) && !(or_never && ahead == group_last[group])) group_alive[group][ahead] = 0;
    end
    if (group_alive_count(group) == 0) begin
      fail($sformatf("configuration write %0d: %s leaves no moment for it (%0d to %0d of its flow's packets ahead, generated %0d to %0d)",
                     group, why, low, high, group_first[group], group_last[group]));
    end
  endfunction

  // Scoreboard: every output is the next packet of its flow and equals the model's PHV
  function automatic void observe(longint sample, phv_t phv);
    int serial = phv[SERIAL_LSB +: 32];
    logic [15:0] tag;
    int position;
    int expected_serial;
    longint latency;
    if (serial < 0 || serial >= packet_count) begin
      fail($sformatf("edge %0d: an output carries no packet of this case (word 7 %016h)", sample, phv[SERIAL_LSB +: 64]));
      return;
    end
    if (sent_edge[serial] < 0) begin
      fail($sformatf("edge %0d: packet %0d left but was never sent", sample, serial));
      return;
    end
    if (flushed[serial] && survivor_pulse.exists(serial) && out_edge[serial] < 0) begin
      survivor(sample, serial, phv);
      return;
    end
    if (flushed[serial]) begin
      fail($sformatf("edge %0d: packet %0d, sent at edge %0d, left after the core reset that dropped it", sample, serial,
                     sent_edge[serial]));
      return;
    end
    if (out_edge[serial] >= 0) begin
      fail($sformatf("edge %0d: packet %0d left twice (first at edge %0d)", sample, serial, out_edge[serial]));
      return;
    end
    tag = flow_tag[serial];
    if (verbose) $display("seen %0d edge %0d flow %04h sent %0d", serial, sample, tag, sent_edge[serial]);
    position = flow_next[tag];
    while (position < flow_serials[tag].size() && flushed[flow_serials[tag][position]]) position++;
    expected_serial = position < flow_serials[tag].size() ? flow_serials[tag][position] : -1;
    if (expected_serial != serial) begin
      fail($sformatf("edge %0d: flow %04h sent packet %0d out of order, packet %0d is still due", sample, tag, serial, expected_serial));
      if (!keep_going) return;
      out_edge[serial] = sample;
      outputs++;
      return;
    end
    flow_next[tag] = position + 1;
    out_edge[serial] = sample;
    seen_phv[serial] = phv;
    outputs++;
    latency = sample - 1 - sent_edge[serial];
    if (verbose) $display("out %0d edge %0d flow %04h latency %0d", serial, sample, flow_tag[serial], latency);

    // A survivor's replay takes a link slot, so new packets after a short pulse may wait a cycle in the input buffer
    if (latency_class[serial] == LATENCY_FIXED && latency > FIXED_LATENCY && short_pulse > 0
        && sent_edge[serial] > short_pulse_edge) begin
      if (latency - FIXED_LATENCY > late_after_pulse[short_pulse]) late_after_pulse[short_pulse] = latency - FIXED_LATENCY;
    end else if (latency_class[serial] == LATENCY_FIXED && latency != FIXED_LATENCY) begin
      fail($sformatf("packet %0d left %0d cycles after it entered, not the fixed %0d", serial, latency, FIXED_LATENCY));
      return;
    end
    if (latency_class[serial] == LATENCY_REPLAYED && latency <= FIXED_LATENCY + STAGE_SPAN) begin
      fail($sformatf("packet %0d left after %0d cycles, so it was not replayed, but the case makes it stale", serial, latency));
      return;
    end

    if (group_of_tag.exists(tag)) begin
      int group = group_of_tag[tag];
      int ahead_seen = flow_seen[tag];
      string first_miss = "";
      for (int ahead = group_first[group]; ahead <= group_last[group]; ahead++) begin
        phv_t expected;
        if (!group_alive[group][ahead]) continue;
        expected = group_expected(group, ahead, serial);
        if (phv !== expected) begin
          if (first_miss == "") first_miss = $sformatf("with %0d ahead %s", ahead, word_difference(phv, expected));
          group_alive[group][ahead] = 0;
        end
      end
      if (group_alive_count(group) == 0) begin
        fail($sformatf("packet %0d (output %0d of its flow) fits no moment of configuration write %0d: %s",
                       serial, ahead_seen, group, first_miss));
        return;
      end
    end else if (phv !== out_phv[serial]) begin
      if (ring_dependent[serial] && latency > FIXED_LATENCY + STAGE_SPAN) begin
        fail($sformatf("packet %0d was replayed, and its output misses the write that made it stale in the model: %s",
                       serial, word_difference(phv, out_phv[serial])));
      end else begin
        fail($sformatf("packet %0d at edge %0d: %s", serial, sample, word_difference(phv, out_phv[serial])));
      end
      return;
    end
    if (ring_dependent[serial] && latency > FIXED_LATENCY + STAGE_SPAN) replayed_after_write++;
    flow_seen[tag]++;
  endfunction

  // A packet in flight at a 1-cycle core pulse may leave after it, once per partition edge, as a whole packet that
  // keeps every word its own stages left alone and its place in its flow
  function automatic void survivor(longint sample, int serial, phv_t phv);
    int pulse = survivor_pulse[serial];
    logic [15:0] tag = flow_tag[serial];
    out_edge[serial] = sample;
    seen_phv[serial] = phv;
    survivors[pulse]++;
    if (sample - 1 - sent_edge[serial] > FIXED_LATENCY + STAGE_SPAN) survivors_replayed[pulse]++;
    $display("%s: packet %0d, in flight at short pulse %0d, left at edge %0d (survivor %0d)", test_name, serial, pulse,
             sample, survivors[pulse]);
    if (survivors[pulse] > PARTITION_EDGES) begin
      fail($sformatf("edge %0d: packet %0d is survivor %0d of one short core pulse, more than one per partition edge (%0d)",
                     sample, serial, survivors[pulse], PARTITION_EDGES));
    end
    for (int word = 0; word < mau_pkg::PHV_WORDS; word++) begin
      if (out_phv[serial][64*word +: 64] === in_phv[serial][64*word +: 64] && phv[64*word +: 64] !== in_phv[serial][64*word +: 64]) begin
        fail($sformatf("edge %0d: packet %0d survived a short core pulse changed: word %0d is %016h, and its stages leave it at %016h",
                       sample, serial, word, phv[64*word +: 64], in_phv[serial][64*word +: 64]));
        break;
      end
    end
    foreach (flow_serials[tag][position]) begin
      int other = flow_serials[tag][position];
      if (other > serial && out_edge[other] >= 0 && out_edge[other] < sample) begin
        fail($sformatf("edge %0d: packet %0d survived a short core pulse but left after packet %0d of its flow", sample,
                       serial, other));
        break;
      end
    end
  endfunction

  // After a core reset: a packet sent before it and not out by now was dropped
  function automatic void drop_in_flight(int below);
    for (int serial = 0; serial < below; serial++) begin
      if (out_edge[serial] < 0 && !flushed[serial]) begin
        if (!optional[serial] && sent_edge[serial] >= 0) begin
          fail($sformatf("packet %0d was dropped by the core reset, but the case needs it out before the reset", serial));
        end
        flushed[serial] = 1'b1;
        flushed_count++;
        if (short_pulse > 0 && sent_edge[serial] >= 0) survivor_pulse[serial] = short_pulse;
      end
    end
  endfunction

  function automatic int missing(int below);
    int count = 0;
    for (int serial = 0; serial < below; serial++) begin
      if (out_edge[serial] < 0 && !flushed[serial]) count++;
    end
    return count;
  endfunction

endpackage
