// Self-checking testbench of the segment; the run is chosen by +test=<name>
module mau_tb;

  import mau_tb_pkg::*;

  localparam int CREDITS = mau_pkg::CREDIT_COUNT;
  localparam int SCAN_CHAINS = mau_pkg::TOP_SCAN_CHAINS;
  localparam int RESET_SETTLE = 32;

  // cfg_clk runs 0.2% slower than 5.0 ns, so that its edges slide across the clk period and the frames of every
  // run cross the synchronizers at many phases
  localparam real CFG_PERIOD_NS = 5.01;

  real period_ns = 1.0;
  bit sizes_checked = 0;
  longint watchdog_limit = 0;
  int queue_highest = -1;

  // Clocks
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ns = period_ns;
    // verilator lint_off ZERODLY
    forever #(period_ns * 0.5 * 1ns) clk = ~clk;
    // verilator lint_on ZERODLY
  end

  initial begin
    #(1.3ns);
    forever #(CFG_PERIOD_NS * 0.5 * 1ns) cfg_clk = ~cfg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // PHVs inside the segment, from the ports: sent and neither out nor dropped by a core reset
  int most_inside = 0;

  always @(negedge clk) begin
    int resident;
    resident = next_to_send - outputs - flushed_count;
    if (resident > most_inside) most_inside = resident;
  end

  // Segment and its neighbours
  logic rst_n = 1'b0;
  logic cfg_rst_n;
  logic controller_rst_n;
  logic overlap_rst_n = 1'b1;
  logic in_phv_valid;
  logic [mau_pkg::PHV_BITS-1:0] in_phv_data;
  logic in_credit;
  logic out_phv_valid;
  logic [mau_pkg::PHV_BITS-1:0] out_phv_data;
  logic cfg_in_valid;
  logic [7:0] cfg_in_data;
  logic cfg_out_valid;
  logic [7:0] cfg_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  mau_top dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .in_phv_valid(in_phv_valid),
    .in_phv_data(in_phv_data),
    .in_credit(in_credit),
    .out_phv_valid(out_phv_valid),
    .out_phv_data(out_phv_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data),
    .scan_en(1'b0),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  mau_tb_parser #(.CREDITS(CREDITS)) parser (
    .clk(clk),
    .rst_n(rst_n),
    .in_credit(in_credit),
    .in_phv_valid(in_phv_valid),
    .in_phv_data(in_phv_data)
  );

  mau_tb_monitor monitor (
    .clk(clk),
    .out_phv_valid(out_phv_valid),
    .out_phv_data(out_phv_data)
  );

  // The ring controller's own resets, and the one that reset_overlap places against rst_n
  assign cfg_rst_n = controller_rst_n & overlap_rst_n;

  mau_tb_ring ring (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(controller_rst_n),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data)
  );

  // Watchdog
  always @(posedge clk) begin
    if (watchdog_limit > 0 && cycle > watchdog_limit) begin
      fail($sformatf("watchdog: the run is still going after %0d cycles (%0d of %0d packets out, %0d sent)",
                     watchdog_limit, outputs, packet_count, next_to_send));
      $finish;
    end
  end

  // Case files
  function automatic int open_case(string file, bit needed);
    int handle = $fopen({"tests/cases/", test_name, "/", file}, "r");
    if (handle == 0 && needed) fail($sformatf("cannot read tests/cases/%s/%s", test_name, file));
    return handle;
  endfunction

  function automatic bit content(string line);
    return line.len() > 1 && line[0] != "#";
  endfunction

  task automatic load_packets();
    int handle = open_case("packets.txt", 1);
    string line;
    while ($fgets(line, handle) != 0) begin
      int serial, packet_gap, packet_strict, latency, packet_role, dependent, packet_optional;
      logic [15:0] tag;
      logic [mau_pkg::PHV_BITS-1:0] phv_in, phv_out;
      if (!content(line)) continue;
      if ($sscanf(line, "%d %h %d %d %d %d %d %d %h %h", serial, tag, packet_gap, packet_strict, latency, packet_role,
                  dependent, packet_optional, phv_in, phv_out) != 10) begin
        fail($sformatf("unreadable line in packets.txt: %s", line));
      end
      add_packet(serial, tag, packet_gap, packet_strict[0], latency, packet_role, dependent[0], packet_optional[0], phv_in, phv_out);
    end
    $fclose(handle);
  endtask

  task automatic load_alternates();
    int handle = open_case("alternates.txt", 0);
    string line;
    if (handle == 0) return;
    while ($fgets(line, handle) != 0) begin
      int group, ahead, serial, word;
      logic [63:0] value;
      change_t change;
      if (!content(line)) continue;
      if ($sscanf(line, "%d %d %d %d %h", group, ahead, serial, word, value) != 5) begin
        fail($sformatf("unreadable line in alternates.txt: %s", line));
      end
      change.ahead = ahead;
      change.word = word;
      change.value = value;
      changes[serial].push_back(change);
    end
    $fclose(handle);
  endtask

  // Sequencer steps. State that the parser and the ring also use changes at the falling edge of clk.
  task automatic ring_request(frame_t frame);
    int target = requests_done + requests.size() + 1;
    requests.push_back(frame);
    while (requests_done < target) @(negedge clk);
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    por_active = 1'b1;
    repeat (100) @(negedge clk);
    por_active = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    // Leave the access in the first cycle after a reset to the runs that test it
    repeat (100) @(negedge clk);
  endtask

  task automatic drain(int limit);
    longint stop = cycle + longint'(limit);
    while (next_to_send < released || missing(released) > 0) begin
      repeat (8) @(negedge clk);
      if (cycle > stop) begin
        fail($sformatf("%0d packets still missing %0d cycles after the drain began", missing(released), limit));
        break;
      end
    end
    repeat (64) @(negedge clk);
  endtask

  task automatic core_reset(int low, int total);
    int phase_end;
    short_pulse = 0;
    @(negedge clk);
    rst_n = 1'b0;
    phase_end = released;
    for (int serial = next_to_send; serial < phase_end; serial++) begin
      flushed[serial] = 1'b1;
      flushed_count++;
    end
    next_to_send = phase_end;
    offered_in_reset = low - 2;
    repeat (low) @(negedge clk);
    released = total;
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    drop_in_flight(phase_end);
  endtask

  // A pulse of exactly low cycles. PHVs are offered from its second cycle until the reset has passed the
  // hub's pin register and logic, two cycles after the pulse, and a frame queued with it starts right away.
  task automatic core_pulse(int low, int total, bit with_frame, frame_t frame);
    int phase_end = released;
    @(negedge clk);
    rst_n = 1'b0;
    for (int serial = next_to_send; serial < phase_end; serial++) begin
      flushed[serial] = 1'b1;
      flushed_count++;
    end
    next_to_send = phase_end;
    offered_in_reset = low + 2;
    if (low < CORE_PULSE_MINIMUM) begin
      pulses_below_minimum++;
      short_pulse = pulses_below_minimum;
      survivors[short_pulse] = 0;
      survivors_replayed[short_pulse] = 0;
      late_after_pulse[short_pulse] = 0;
    end else begin
      short_pulse = 0;
    end
    repeat (low) @(negedge clk);
    released = total;
    rst_n = 1'b1;
    short_pulse_edge = cycle;
    if (with_frame) requests.push_back(frame);
    if (verbose) $display("core pulse of %0d cycles ends at edge %0d", low, cycle);
    repeat (4) @(negedge clk);
    drop_in_flight(phase_end);
  endtask

  // A register write races a short core reset: the pulse starts offset cycles after the frame's first byte.
  // BUSY means nothing was written, and the read that follows tells which answer was right.
  int pulses_below_minimum = 0;
  int race_busy = 0;
  int race_done = 0;
  logic [31:0] race_value [logic [19:0]];

  task automatic core_race(int low, int offset, int total, bit aligned, logic [3:0] node, logic [15:0] address,
                           logic [31:0] first, logic [31:0] value, logic [31:0] mask);
    frame_t write;
    frame_t read;
    frame_t none;
    int started = frames_started;
    int target = requests_done + requests.size() + 1;
    if (!race_value.exists({node, address})) race_value[{node, address}] = first;
    write.node = node;
    write.op = mau_pkg::CFG_OP_WRITE;
    write.address = address;
    write.data = value;
    write.rsp_node = node;
    write.rsp_op = mau_pkg::CFG_OP_ACK;
    write.rsp_address = address;
    write.rsp_data = '0;
    write.rsp_mask = '0;
    write.group = -1;
    write.busy_allowed = 1'b1;
    write.aligned = aligned;
    requests.push_back(write);
    while (frames_started == started) @(negedge clk);
    repeat (offset) @(negedge clk);
    core_pulse(low, total, 1'b0, none);
    while (requests_done < target) @(negedge clk);
    if (last_response_op == mau_pkg::CFG_OP_BUSY) begin
      race_busy++;
    end else begin
      race_done++;
      race_value[{node, address}] = value;
    end
    if (verbose) $display("race: pulse %0d cycles after the first byte, answer %0h", offset, last_response_op);

    read = write;
    read.op = mau_pkg::CFG_OP_READ;
    read.data = '0;
    read.rsp_op = mau_pkg::CFG_OP_DATA;
    read.rsp_data = race_value[{node, address}];
    read.rsp_mask = mask;
    read.busy_allowed = 1'b0;
    read.aligned = 1'b0;
    ring_request(read);
  endtask

  // A MEM_WRITE races a core reset pulse that starts offset cycles after the frame's first byte. The frame is a
  // configuration write whose moment the outputs of its flow give, and a BUSY answer also leaves the write undone.
  int memory_busy = 0;
  int memory_done = 0;

  task automatic core_race_write(int low, int offset, frame_t write);
    frame_t none;
    int started = frames_started;
    int target = requests_done + requests.size() + 1;
    write.busy_allowed = 1'b1;
    write.aligned = 1'b1;
    requests.push_back(write);
    while (frames_started == started) @(negedge clk);
    repeat (offset) @(negedge clk);
    core_pulse(low, released, 1'b0, none);
    while (requests_done < target) @(negedge clk);
    if (last_response_op == mau_pkg::CFG_OP_BUSY) memory_busy++;
    else memory_done++;
    $display("%s: MEM_WRITE %08h with a core pulse %0d cycles after its first byte, answer %0h", test_name, write.data,
             offset, last_response_op);
  endtask

  // A ring pulse cuts a frame, and a core pulse follows gap clk cycles after the ring pulse's end. The next frame
  // starts in the first ring cycle after the core pulse and must be answered exactly.
  task automatic ring_core_pulse(int ring_low, int lead, frame_t cut, int gap, int low, frame_t frame);
    int pulses = ring_pulses_done;
    int target = requests_done + requests.size() + 1;
    ring_pulse_abort = cut;
    ring_pulse_lead = lead;
    ring_pulse_release = released;
    ring_pulse_group = -1;
    ring_pulse_alone = 1'b1;
    ring_pulse_length = ring_low;
    while (ring_pulses_done == pulses) @(negedge clk);
    repeat (gap) @(negedge clk);
    core_pulse(low, released, 1'b1, frame);
    while (requests_done < target) @(negedge clk);
  endtask

  // Both resets against each other. Each changes 10 ps after a rising edge of its own clock, as a synchronous reset
  // does, because the segment decides a power-on from the levels that those edges sample. cfg_rst_n is low for
  // exactly three ring cycles from an edge chosen so that the next clk edge comes 0.2 to 0.8 cycles later, and rst_n
  // for low cycles from the clk edge offset cycles after that one.
  localparam int OVERLAP_LEAD = 6;
  localparam real OVERLAP_LAG_LOW = 0.2;
  localparam real OVERLAP_LAG_HIGH = 0.8;
  localparam real OVERLAP_MARGIN = 0.1;
  localparam realtime OVERLAP_HOLD = 10ps;

  // Time from a moment to the next rising edge of clk, in clk cycles
  function automatic real lag_to_rising_clk(real moment_ns);
    real position = moment_ns / period_ns - 0.5;
    return $ceil(position) - position;
  endfunction

  function automatic real overlap_cycles(real ring_fall, real ring_rise, real core_fall, real core_rise, real shift);
    real fall = core_fall + shift * period_ns;
    real rise = core_rise + shift * period_ns;
    return ((ring_rise < rise ? ring_rise : rise) - (ring_fall > fall ? ring_fall : fall)) / period_ns;
  endfunction

  task automatic reset_overlap(int low, int offset, bit power_on);
    real ring_start, core_start, ring_fall, ring_rise, core_fall, core_rise, overlap, early, late;
    bit measured;
    string expected;
    if (next_to_send < released || missing(released) > 0 || requests.size() != 0) begin
      fail("the resets of reset_overlap need a drained segment and an idle ring");
    end
    short_pulse = 0;
    @(posedge cfg_clk);
    while (lag_to_rising_clk($realtime / 1ns + OVERLAP_LEAD * CFG_PERIOD_NS) < OVERLAP_LAG_LOW
           || lag_to_rising_clk($realtime / 1ns + OVERLAP_LEAD * CFG_PERIOD_NS) >= OVERLAP_LAG_HIGH) begin
      @(posedge cfg_clk);
    end
    ring_start = $realtime / 1ns + OVERLAP_LEAD * CFG_PERIOD_NS;
    core_start = ring_start + (lag_to_rising_clk(ring_start) + offset) * period_ns;
    if (core_start <= $realtime / 1ns) fail($sformatf("reset_overlap cannot start rst_n %0d cycles ahead", -offset));
    fork
      begin
        repeat (OVERLAP_LEAD) @(posedge cfg_clk);
        #(OVERLAP_HOLD) overlap_rst_n = 1'b0;
        ring_fall = $realtime / 1ns;
        repeat (RING_PULSE_MINIMUM) @(posedge cfg_clk);
        #(OVERLAP_HOLD) overlap_rst_n = 1'b1;
        ring_rise = $realtime / 1ns;
      end
      begin
        while ($realtime / 1ns < core_start - 0.25 * period_ns) @(posedge clk);
        #(OVERLAP_HOLD) rst_n = 1'b0;
        core_fall = $realtime / 1ns;
        repeat (low) @(posedge clk);
        #(OVERLAP_HOLD) rst_n = 1'b1;
        core_rise = $realtime / 1ns;
      end
    join
    @(negedge clk);

    // Overlap in clk cycles, negative for a gap. The interface leaves the outcome open between 2 cycles of overlap
    // and 1 of gap, so it must not change with rst_n shifted by the margin either way.
    overlap = overlap_cycles(ring_fall, ring_rise, core_fall, core_rise, 0.0);
    early = overlap_cycles(ring_fall, ring_rise, core_fall, core_rise, -OVERLAP_MARGIN);
    late = overlap_cycles(ring_fall, ring_rise, core_fall, core_rise, OVERLAP_MARGIN);
    measured = early >= 2.0 - 1e-6 && late >= 2.0 - 1e-6;
    expected = "resets alone";
    if (power_on) expected = "power-on";
    $display("%s: %0d-cycle core reset %0d cycles from the ring reset's edge, overlap %0.2f cycles, %s", test_name, low,
             offset, overlap, expected);
    if (!measured && (early > -1.0 + 1e-6 || late > -1.0 + 1e-6)) begin
      fail($sformatf("an overlap of %0.2f cycles is where the interface leaves the outcome open", overlap));
    end else if (measured != power_on) begin
      fail($sformatf("an overlap of %0.2f cycles does not give the %s that the case expects", overlap, expected));
    end

    // Frames go only once every credit is back
    begin
      longint stop;
      stop = cycle + 200;
      while (parser_credits < CREDITS && cycle < stop) @(negedge clk);
      if (parser_credits < CREDITS) fail($sformatf("%0d credits came back after reset_overlap, not %0d", parser_credits, CREDITS));
    end
  endtask

  // Figures
  task automatic throughput(int first, int last);
    longint accepted = longint'(last) - longint'(first);
    longint span = sent_edge[last] - sent_edge[first];
    longint out_span = out_edge[last] - out_edge[first];
    real rate = accepted * 1000.0 / (span * period_ns);
    $display("FIGURE throughput_mpps %0.1f", rate);

    // Steady traffic, for the power window of this run: rising edge k of clk comes at (k + 0.5) periods
    $display("FIGURE workload_from_ns %0.1f", (sent_edge[first] + 0.5) * period_ns);
    $display("FIGURE workload_to_ns %0.1f", (sent_edge[last] + 0.5) * period_ns);
    $display("throughput: %0d PHVs accepted in %0d cycles, and they left in %0d cycles", accepted, span, out_span);
    if (span != accepted || out_span != accepted) begin
      fail($sformatf("the workload did not run at one PHV per cycle: %0d PHVs in %0d cycles in, %0d out", accepted, span, out_span));
    end
  endtask

  // The first reader that sees the ring write fixes its edge: it reads at E_2 of stage 0, one edge after the write
  task automatic ring_write(int writer, int word, logic [63:0] value);
    int last_old = -1;
    int first_new = -1;
    longint cycles;
    for (int serial = writer + 1; serial < packet_count; serial++) begin
      if (role[serial] != 2) continue;
      if (seen_phv[serial][64*word +: 64] === value) begin
        first_new = serial;
        break;
      end
      last_old = serial;
    end
    if (first_new < 0 || last_old < 0 || sent_edge[first_new] != sent_edge[last_old] + 1) begin
      fail($sformatf("the readers do not bracket the ring write (last old %0d, first new %0d)", last_old, first_new));
      return;
    end
    cycles = (sent_edge[first_new] + TO_STAGE0_READ - 1) - (sent_edge[writer] + TO_STAGE3_RESULT);
    $display("FIGURE ring_write_cycles %0d", cycles);
    $display("ring_write: the reader %0d cycles behind the writer is the first to see the new word", sent_edge[first_new] - sent_edge[writer]);
    if (cycles != PLANNED_RING_WRITE) begin
      fail($sformatf("the ring write took %0d cycles from stage 3's result register to stage 0's bank, not the planned %0d",
                     cycles, PLANNED_RING_WRITE));
    end
  endtask

  // A replay's extra latency is the stale return plus the stage span
  task automatic stale_return();
    int writers [$];
    int readers [$];
    for (int serial = 0; serial < packet_count; serial++) begin
      if (role[serial] == 1) writers.push_back(serial);
      if (role[serial] == 2) readers.push_back(serial);
    end
    if (writers.size() == 0 || writers.size() != readers.size()) begin
      fail("the case has no writer and reader pairs");
      return;
    end
    foreach (readers[pair]) begin
      int writer = writers[pair];
      int reader = readers[pair];
      longint writer_latency = out_edge[writer] - 1 - sent_edge[writer];
      longint reader_latency = out_edge[reader] - 1 - sent_edge[reader];
      longint base = pair == 0 ? FIXED_LATENCY : writer_latency;
      longint cycles = reader_latency - base - STAGE_SPAN;
      if (sent_edge[reader] != sent_edge[writer] + 1) begin
        fail($sformatf("pair %0d: the reader did not enter one cycle behind the writer", pair));
      end
      if (pair == 0) begin
        $display("FIGURE stale_return_cycles %0d", cycles);
      end
      $display("stale_return: pair %0d, writer left after %0d cycles, reader after %0d, return %0d cycles",
               pair, writer_latency, reader_latency, cycles);
      if (cycles != PLANNED_STALE_RETURN) begin
        fail($sformatf("pair %0d: the stale return took %0d cycles from stage 3's output to stage 0's input, not the planned %0d",
                       pair, cycles, PLANNED_STALE_RETURN));
      end
    end
  endtask

  // Landing of a configuration write under traffic, from the last packet of its flow that read the old word and
  // the first that read the new one, on their final passes through the target stage
  function automatic longint read_edge(int serial, int stage);
    return out_edge[serial] - (FIXED_LATENCY + 1) + TO_STAGE0_READ + STAGE_CYCLES * stage;
  endfunction

  task automatic write_landing(int group, int stage, int witness, int grace);
    logic [15:0] tag = group_tag[group];
    int serials [$] = flow_serials[tag];
    int position [$] = serials.find_first_index(serial) with (serial == witness);
    int low = -1;
    int high = -1;
    int entered = 0;
    int entered_flow = 0;
    int overtaken = 0;
    int latest_ahead = -1;
    longint start = group_start_edge[group];
    longint ack = group_ack_edge[group];
    for (int ahead = group_first[group]; ahead <= group_last[group]; ahead++) begin
      if (!group_alive[group][ahead]) continue;
      if (low < 0) low = ahead;
      high = ahead;
    end
    if (low < 0 || (witness >= 0 && position.size() == 0)) begin
      fail($sformatf("configuration write %0d: packet %0d is not of its flow, or no moment is left", group, witness));
      return;
    end
    for (int serial = 0; serial < packet_count; serial++) begin
      if (sent_edge[serial] < start || sent_edge[serial] > ack) continue;
      entered++;
      if (flow_tag[serial] == tag) entered_flow++;
    end
    $display("%s: configuration write %0d began at edge %0d and was acknowledged at edge %0d, %0d cycles later, while %0d packets entered, %0d of them of its flow",
             test_name, group, start, ack, ack - start, entered, entered_flow);

    // A read on the landing edge still returns the old word, and the acknowledge follows the landing
    if (low == high) begin
      longint earliest = low > 0 ? read_edge(serials[low - 1], stage) : start;
      longint latest = ack;
      if (low < serials.size() && read_edge(serials[low], stage) - 1 < latest) latest = read_edge(serials[low], stage) - 1;
      $display("%s: configuration write %0d landed in stage %0d on an edge from %0d to %0d, %0d to %0d cycles after its frame began, with %0d of its flow's %0d packets ahead",
               test_name, group, stage, earliest, latest, earliest - start, latest - start, low, serials.size());
    end

    // Packets of the flow that entered long after the frame and still went ahead of the write
    for (int ahead = 0; ahead < low; ahead++) begin
      if (sent_edge[serials[ahead]] - start <= longint'(grace)) continue;
      overtaken++;
      latest_ahead = serials[ahead];
    end
    $display("%s: configuration write %0d: %0d packets of its flow entered more than %0d cycles after the frame began and went ahead of it",
             test_name, group, overtaken, grace);
    if (overtaken > 0) begin
      fail($sformatf("configuration write %0d starved: packet %0d of its flow entered %0d cycles after the frame began and still went ahead of it, one of %0d",
                     group, latest_ahead, sent_edge[latest_ahead] - start, overtaken));
    end
    if (witness < 0) return;

    if (position[0] > 0) begin
      int previous = serials[position[0] - 1];
      $display("%s: packet %0d of the flow entered at edge %0d, %0d cycles after the frame began, and the next, packet %0d, at edge %0d",
               test_name, previous, sent_edge[previous], sent_edge[previous] - start, witness, sent_edge[witness]);
    end
    if (high > position[0]) begin
      fail($sformatf("configuration write %0d had not landed when packet %0d of its flow entered at edge %0d, %0d cycles after the frame began; it was acknowledged at edge %0d",
                     group, witness, sent_edge[witness], sent_edge[witness] - start, ack));
    end
  endtask

  // Flow order across the arrival-number wrap. A pair is an older packet that was replayed and a newer one of its
  // flow that entered before the older one left, with the wrap between their arrival numbers. A close pair entered
  // within one loop time, before the older packet could be back in the hub, so the hub's tag match cannot have held
  // the newer one.
  task automatic arrival_wraps(int wraps, int least_pairs, int least_close);
    localparam int RANGE = 1 << mau_pkg::ARRIVAL_BITS;
    int pairs [int];
    int close [int];
    int highest = -1;
    foreach (entry_number[serial]) begin
      if (entry_number[serial] > highest) highest = entry_number[serial];
    end
    for (int wrap = 1; wrap <= wraps; wrap++) begin
      pairs[wrap] = 0;
      close[wrap] = 0;
    end
    foreach (flow_serials[tag]) begin
      int serials [$] = flow_serials[tag];
      foreach (serials[older]) begin
        int first = serials[older];
        if (out_edge[first] < 0 || entry_number[first] < 0) continue;
        if (out_edge[first] - 1 - sent_edge[first] <= FIXED_LATENCY + STAGE_SPAN) continue;
        for (int newer = older + 1; newer < serials.size(); newer++) begin
          int second = serials[newer];
          int wrap = entry_number[second] / RANGE;
          if (sent_edge[second] < 0 || sent_edge[second] >= out_edge[first]) break;
          if (wrap == entry_number[first] / RANGE || !pairs.exists(wrap)) continue;
          pairs[wrap]++;
          if (sent_edge[second] - sent_edge[first] < longint'(mau_pkg::LOOP_REGISTERS)) close[wrap]++;
        end
      end
    end
    $display("%s: %0d new packets since the last reset, %0d arrival-number wraps", test_name, highest + 1, highest / RANGE);
    for (int wrap = 1; wrap <= wraps; wrap++) begin
      $display("%s: wrap %0d: %0d pairs of one flow held in order across it, %0d of them within one loop time",
               test_name, wrap, pairs[wrap], close[wrap]);
      if (highest < wrap * RANGE) begin
        fail($sformatf("the run never reached arrival-number wrap %0d", wrap));
      end else if (pairs[wrap] < least_pairs || close[wrap] < least_close) begin
        fail($sformatf("wrap %0d is crossed by %0d pairs, %0d within one loop time, not the %0d and %0d that the case needs",
                       wrap, pairs[wrap], close[wrap], least_pairs, least_close));
      end
    end
  endtask

  task automatic poll_hub(int count);
    frame_t frame;
    frame.node = mau_pkg::NODE_HUB;
    frame.op = mau_pkg::CFG_OP_READ;
    frame.address = 16'h0001;
    frame.data = '0;
    frame.rsp_node = mau_pkg::NODE_HUB;
    frame.rsp_op = mau_pkg::CFG_OP_DATA;
    frame.rsp_address = 16'h0001;
    frame.rsp_data = '0;
    frame.rsp_mask = 32'h1;
    frame.group = -1;
    repeat (count) begin
      ring_request(frame);
      if (verbose) $display("hub status %08h at edge %0d, %0d sent, %0d out", last_response_data, cycle, next_to_send, outputs);
      if (int'(last_response_data[14:8]) > queue_highest) queue_highest = int'(last_response_data[14:8]);
    end
  endtask

  task automatic finish_run();
    if (packet_count == 0 || outputs == 0) fail("the run sent no packet through the segment");
    if (requests.size() != 0) fail("ring requests are still waiting at the end");
    if (missing(packet_count) != 0) fail($sformatf("%0d packets never left", missing(packet_count)));
    if (parser_credits != CREDITS) begin
      fail($sformatf("the parser holds %0d credits once the segment is drained, not %0d", parser_credits, CREDITS));
    end
    foreach (group_tag[group]) begin
      int flow_packets = flow_serials[group_tag[group]].size();
      if (group_max[group] >= flow_packets) begin
        fail($sformatf("configuration write %0d: no packet of its flow entered after the acknowledge", group));
      end
      for (int ahead = group_first[group]; ahead <= group_last[group]; ahead++) begin
        if (group_alive[group][ahead]) begin
          $display("%s: configuration write %0d fits %0d of its flow's packets ahead of it", test_name, group, ahead);
        end
      end
    end
    $display("%s: %0d PHVs out of %0d sent, %0d replays that read the write which made them stale, at most %0d PHVs inside at once",
             test_name, outputs, next_to_send, replayed_after_write, most_inside);
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Script
  initial begin : sequencer
    int handle;
    string line;
    string command;
    static bit ended = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no run named: give +test=<name>");
    end
    verbose = $test$plusargs("verbose");
    keep_going = $test$plusargs("keep_going");
    load_packets();
    load_alternates();
    $display("%s: %0d packets", test_name, packet_count);
    handle = open_case("script.txt", 1);
    while (!ended && $fgets(line, handle) != 0) begin
      if (!content(line)) continue;
      void'($sscanf(line, "%s", command));
      case (command)
        "sizes": begin
          int salu, stages, credits, depth;
          void'($sscanf(line, "%s %d %d %d %d", command, salu, stages, credits, depth));
          if (salu != mau_pkg::SALU_COUNT || stages != mau_pkg::STAGE_COUNT || credits != mau_pkg::CREDIT_COUNT
              || depth != mau_pkg::QUEUE_DEPTH) begin
            fail($sformatf("the case was generated for SALU_COUNT %0d, STAGE_COUNT %0d, CREDIT_COUNT %0d, QUEUE_DEPTH %0d, and mau_pkg has %0d, %0d, %0d, %0d: regenerate the cases",
                           salu, stages, credits, depth, mau_pkg::SALU_COUNT, mau_pkg::STAGE_COUNT, mau_pkg::CREDIT_COUNT,
                           mau_pkg::QUEUE_DEPTH));
          end
          sizes_checked = 1;
        end
        "watchdog": begin
          int limit;
          void'($sscanf(line, "%s %d", command, limit));
          watchdog_limit = longint'(limit);
        end
        "group": begin
          int group, first, last;
          logic [15:0] tag;
          void'($sscanf(line, "%s %d %h %d %d", command, group, tag, first, last));
          group_of_tag[tag] = group;
          group_tag[group] = tag;
          group_first[group] = first;
          group_last[group] = last;
          group_min[group] = 0;
          group_max[group] = 0;
          for (int ahead = first; ahead <= last; ahead++) group_alive[group][ahead] = 1'b1;
        end
        "reset": begin
          if (!sizes_checked) fail("the case does not say which sizes it was generated for");
          power_on_reset();
        end
        "cfg", "cfg_group": begin
          frame_t frame;
          int group;
          group = -1;
          if (command == "cfg") begin
            if ($sscanf(line, "%s %h %h %h %h %h %h %h %h %h", command, frame.node, frame.op, frame.address, frame.data,
                        frame.rsp_node, frame.rsp_op, frame.rsp_address, frame.rsp_data, frame.rsp_mask) != 10) begin
              fail($sformatf("unreadable frame: %s", line));
            end
          end else if ($sscanf(line, "%s %d %h %h %h %h %h %h %h %h %h", command, group, frame.node, frame.op, frame.address,
                               frame.data, frame.rsp_node, frame.rsp_op, frame.rsp_address, frame.rsp_data, frame.rsp_mask) != 11) begin
            fail($sformatf("unreadable frame: %s", line));
          end
          frame.group = group;
          ring_request(frame);
        end
        "cfg_reset": begin
          frame_t abort;
          frame_t frame;
          int partial, hold;
          if ($sscanf(line, "%s %d %d %h %h %h %h %h %h %h %h %h %h %h %h %h", command, partial, hold, abort.node, abort.op,
                      abort.address, abort.data, frame.node, frame.op, frame.address, frame.data, frame.rsp_node,
                      frame.rsp_op, frame.rsp_address, frame.rsp_data, frame.rsp_mask) != 16) begin
            fail($sformatf("unreadable line: %s", line));
          end
          frame.group = -1;
          cfg_reset_abort = abort;
          cfg_reset_partial = partial;
          cfg_reset_hold = hold;
          ring_request(frame);
        end
        "release": begin
          int count;
          void'($sscanf(line, "%s %d", command, count));
          released = count;
        end
        "wait_sent": begin
          int count;
          void'($sscanf(line, "%s %d", command, count));
          while (next_to_send < count) @(negedge clk);
        end
        "wait_out": begin
          int serial;
          void'($sscanf(line, "%s %d", command, serial));
          while (out_edge[serial] < 0) @(negedge clk);
        end
        "drain": begin
          int limit;
          void'($sscanf(line, "%s %d", command, limit));
          drain(limit);
        end
        "core_reset": begin
          int low, total;
          void'($sscanf(line, "%s %d %d", command, low, total));
          core_reset(low, total);
        end
        "core_reset_begin": begin
          @(negedge clk);
          rst_n = 1'b0;
          // Let the reset reach every node through its pipeline and the ring-side synchronizers first
          repeat (RESET_SETTLE) @(negedge clk);
          offered_in_reset = 8;
        end
        "core_reset_end": begin
          int total;
          void'($sscanf(line, "%s %d", command, total));
          @(negedge clk);
          released = total;
          rst_n = 1'b1;
        end
        "core_pulse": begin
          int low, total, fields;
          frame_t frame;
          fields = $sscanf(line, "%s %d %d %h %h %h %h %h %h %h %h %h", command, low, total, frame.node, frame.op,
                           frame.address, frame.data, frame.rsp_node, frame.rsp_op, frame.rsp_address, frame.rsp_data,
                           frame.rsp_mask);
          if (fields != 3 && fields != 12) fail($sformatf("unreadable line: %s", line));
          frame.group = -1;
          frame.busy_allowed = 1'b0;
          frame.aligned = 1'b0;
          begin
            int target;
            target = requests_done + requests.size() + 1;
            core_pulse(low, total, fields == 12, frame);
            if (fields == 12) while (requests_done < target) @(negedge clk);
          end
        end
        "core_race": begin
          int low, offset, total, aligned;
          logic [3:0] node;
          logic [15:0] address;
          logic [31:0] first, value, mask;
          if ($sscanf(line, "%s %d %d %d %d %h %h %h %h %h", command, low, offset, total, aligned, node, address, first,
                      value, mask) != 10) begin
            fail($sformatf("unreadable line: %s", line));
          end
          core_race(low, offset, total, aligned[0], node, address, first, value, mask);
        end
        "core_race_write": begin
          int low, offset, group;
          frame_t frame;
          if ($sscanf(line, "%s %d %d %d %h %h %h %h %h %h %h %h %h", command, low, offset, group, frame.node, frame.op,
                      frame.address, frame.data, frame.rsp_node, frame.rsp_op, frame.rsp_address, frame.rsp_data,
                      frame.rsp_mask) != 13) begin
            fail($sformatf("unreadable line: %s", line));
          end
          frame.group = group;
          core_race_write(low, offset, frame);
        end
        "ring_core_pulse": begin
          int ring_low, lead, gap, low;
          frame_t cut;
          frame_t frame;
          if ($sscanf(line, "%s %d %d %h %h %h %h %d %d %h %h %h %h %h %h %h %h %h", command, ring_low, lead, cut.node, cut.op,
                      cut.address, cut.data, gap, low, frame.node, frame.op, frame.address, frame.data, frame.rsp_node,
                      frame.rsp_op, frame.rsp_address, frame.rsp_data, frame.rsp_mask) != 18) begin
            fail($sformatf("unreadable line: %s", line));
          end
          frame.group = -1;
          frame.busy_allowed = 1'b0;
          frame.aligned = 1'b0;
          ring_core_pulse(ring_low, lead, cut, gap, low, frame);
        end
        "expect_memory_races": begin
          $display("%s: %0d raced MEM_WRITEs answered BUSY, %0d ACK", test_name, memory_busy, memory_done);
          if (memory_busy == 0 || memory_done == 0) begin
            fail($sformatf("the raced MEM_WRITEs did not meet the reset from both sides: %0d BUSY, %0d ACK", memory_busy,
                           memory_done));
          end
          memory_busy = 0;
          memory_done = 0;
        end
        "expect_races": begin
          $display("%s: %0d raced writes answered BUSY, %0d done", test_name, race_busy, race_done);
          if (race_busy == 0 || race_done == 0) begin
            fail($sformatf("the raced writes did not meet the reset from both sides: %0d BUSY, %0d done", race_busy, race_done));
          end
          race_busy = 0;
          race_done = 0;
        end
        "ring_pulse": begin
          frame_t frame;
          int low, lead, total, cut_group, next_group;
          bit grouped;

          // Two more fields give the groups of the cut write and of the next frame
          cut_group = -1;
          next_group = -1;
          grouped = $sscanf(line, "%s %d %d %d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %d %d", command, low,
                            lead, total, ring_pulse_abort.node, ring_pulse_abort.op, ring_pulse_abort.address,
                            ring_pulse_abort.data, ring_pulse_abort.rsp_node, ring_pulse_abort.rsp_op,
                            ring_pulse_abort.rsp_address, ring_pulse_abort.rsp_data, ring_pulse_abort.rsp_mask,
                            frame.node, frame.op, frame.address, frame.data, frame.rsp_node, frame.rsp_op,
                            frame.rsp_address, frame.rsp_data, frame.rsp_mask, cut_group, next_group) == 24;
          if (!grouped && $sscanf(line, "%s %d %d %d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", command, low,
                                  lead, total, ring_pulse_abort.node, ring_pulse_abort.op, ring_pulse_abort.address,
                                  ring_pulse_abort.data, ring_pulse_abort.rsp_node, ring_pulse_abort.rsp_op,
                                  ring_pulse_abort.rsp_address, ring_pulse_abort.rsp_data, ring_pulse_abort.rsp_mask,
                                  frame.node, frame.op, frame.address, frame.data, frame.rsp_node, frame.rsp_op,
                                  frame.rsp_address, frame.rsp_data, frame.rsp_mask) != 22) begin
            fail($sformatf("unreadable line: %s", line));
          end
          frame.group = next_group;
          ring_pulse_group = cut_group;
          frame.busy_allowed = 1'b0;
          frame.aligned = 1'b0;
          ring_pulse_lead = lead;
          ring_pulse_release = total;
          ring_pulse_length = low;
          ring_request(frame);
        end
        "reset_overlap": begin
          int low, offset, power_on;
          if ($sscanf(line, "%s %d %d %d", command, low, offset, power_on) != 4) fail($sformatf("unreadable line: %s", line));
          reset_overlap(low, offset, power_on[0]);
        end
        "section": begin
          string title;
          title = line.substr(8, line.len() - 1);
          if (title.len() > 0 && title[title.len() - 1] == "\n") title = title.substr(0, title.len() - 2);
          $display("%s: %s", test_name, title);
        end
        "expect_first_send": begin
          int serial;
          void'($sscanf(line, "%s %d", command, serial));
          while (sent_edge[serial] < 0) @(negedge clk);
          if (sent_edge[serial] != first_credit_after_reset + 1) begin
            fail($sformatf("packet %0d entered at edge %0d, not in the first cycle after the first credit (edge %0d)",
                           serial, sent_edge[serial], first_credit_after_reset));
          end
        end
        "expect_strays": begin
          $display("%s: %0d stray fragments with %0d bytes came out of cfg_out after ring pulses below the minimum",
                   test_name, stray_frames, stray_bytes);
          stray_frames = 0;
          stray_bytes = 0;
        end
        "expect_survivors": begin
          $display("%s: short core pulse %0d: %0d packets in flight left after it, %0d of them by a replay, new packets up to %0d cycles late",
                   test_name, short_pulse, survivors[short_pulse], survivors_replayed[short_pulse], late_after_pulse[short_pulse]);
          if (short_pulse == 0) fail("no core pulse below the minimum came before expect_survivors");
          else if (late_after_pulse[short_pulse] > survivors_replayed[short_pulse]) begin
            fail($sformatf("after short core pulse %0d a fixed packet left %0d cycles late, more than the %0d replays of survivors",
                           short_pulse, late_after_pulse[short_pulse], survivors_replayed[short_pulse]));
          end
        end
        "credit_race": begin
          void'($sscanf(line, "%s %d", command, credit_race_serial));
          credit_race = 1'b1;
          credit_race_hits = 0;
        end
        "expect_credit_race": begin
          $display("%s: %0d PHVs offered without a credit in the cycle of the first returned credit", test_name, credit_race_hits);
          if (credit_race_hits != 1) fail($sformatf("the parser offered %0d PHVs in the cycle of the first returned credit, not 1",
                                                    credit_race_hits));
          credit_race = 1'b0;
        end
        "throughput": begin
          int first, last;
          void'($sscanf(line, "%s %d %d", command, first, last));
          throughput(first, last);
        end
        "ring_write": begin
          int writer, word;
          logic [63:0] value;
          void'($sscanf(line, "%s %d %d %h", command, writer, word, value));
          ring_write(writer, word, value);
        end
        "stale_return": stale_return();
        "arrival_wraps": begin
          int wraps, least_pairs, least_close;
          void'($sscanf(line, "%s %d %d %d", command, wraps, least_pairs, least_close));
          arrival_wraps(wraps, least_pairs, least_close);
        end
        "write_landing": begin
          int group, stage, witness, grace;
          void'($sscanf(line, "%s %d %d %d %d", command, group, stage, witness, grace));
          write_landing(group, stage, witness, grace);
        end
        "poll_hub": begin
          int count;
          void'($sscanf(line, "%s %d", command, count));
          poll_hub(count);
        end
        "expect_queue_at_least": begin
          int count;
          void'($sscanf(line, "%s %d", command, count));
          $display("%s: the highest queue count read was %0d", test_name, queue_highest);
          if (queue_highest < count) begin
            fail($sformatf("the stale queue was never seen at its reserve threshold: highest count read %0d, threshold %0d",
                           queue_highest, count));
          end
        end
        "expect_starved": begin
          int count;
          void'($sscanf(line, "%s %d", command, count));
          $display("%s: the parser waited up to %0d cycles for a credit", test_name, starved_longest);
          if (starved_longest < count) begin
            fail($sformatf("credits were never withheld: the parser waited at most %0d cycles", starved_longest));
          end
        end
        "end": begin
          ended = 1;
          finish_run();
        end
        default: fail($sformatf("unknown script step: %s", line));
      endcase
    end
    if (!ended) fail("the script ended without its end step");
  end

endmodule
