// Four-state reset check of mau_top: no valid, credit or reset output of the top or a partition is unknown after reset
`timescale 1ps / 1ps

module four_state_tb;

  import mau_pkg::*;

  localparam int CLK_PERIOD = 1000;
  localparam int CFG_PERIOD = 5000;
  localparam int PHASE_PACKETS = 24;
  localparam int WATCHED = 30;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic in_phv_valid = 1'b0;
  logic [PHV_BITS-1:0] in_phv_data = '0;
  logic cfg_in_valid = 1'b0;
  logic [7:0] cfg_in_data = '0;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic in_credit;
  logic out_phv_valid;
  logic [PHV_BITS-1:0] out_phv_data;
  logic cfg_out_valid;
  logic [7:0] cfg_out_data;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  // Clocks, cfg_clk offset so that no edges meet
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1300;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Watched signals
  logic [WATCHED-1:0] watched;
  string names [WATCHED];

  assign watched[0] = in_credit;
  assign watched[1] = out_phv_valid;
  assign watched[2] = cfg_out_valid;
  assign watched[3] = ^scan_out;
  assign watched[4] = dut.core_rst_n;
  assign watched[5] = dut.credit_enable;
  assign watched[6] = dut.ring_head_rst_n;
  assign watched[7] = dut.ring_rst_n;
  assign watched[8] = dut.station_valid;
  assign watched[9] = dut.head_valid;
  assign watched[10] = dut.u_hub.in_credit;
  assign watched[11] = dut.u_hub.link_o_valid;
  assign watched[12] = dut.u_hub.out_o_valid;
  assign watched[13] = dut.u_hub.cfg_o_valid;
  assign watched[14] = dut.u_stage0.phv_o_valid;
  assign watched[15] = dut.u_stage0.ft_o_valid;
  assign watched[16] = dut.u_stage0.ring_o_word[RING_BITS-1];
  assign watched[17] = dut.u_stage0.cfg_o_valid;
  assign watched[18] = dut.u_stage1.phv_o_valid;
  assign watched[19] = dut.u_stage1.ft_o_valid;
  assign watched[20] = dut.u_stage1.ring_o_word[RING_BITS-1];
  assign watched[21] = dut.u_stage1.cfg_o_valid;
  assign watched[22] = dut.u_stage2.phv_o_valid;
  assign watched[23] = dut.u_stage2.ft_o_valid;
  assign watched[24] = dut.u_stage2.ring_o_word[RING_BITS-1];
  assign watched[25] = dut.u_stage2.cfg_o_valid;
  assign watched[26] = dut.u_stage3.phv_o_valid;
  assign watched[27] = dut.u_stage3.ft_o_valid;
  assign watched[28] = dut.u_stage3.ring_o_word[RING_BITS-1];
  assign watched[29] = dut.u_stage3.cfg_o_valid;

  initial begin
    names[0] = "in_credit";
    names[1] = "out_phv_valid";
    names[2] = "cfg_out_valid";
    names[3] = "scan_out (all bits)";
    names[4] = "core_rst_n";
    names[5] = "credit_enable";
    names[6] = "ring_head_rst_n";
    names[7] = "ring_rst_n";
    names[8] = "station_valid";
    names[9] = "head_valid";
    names[10] = "u_hub.in_credit";
    names[11] = "u_hub.link_o_valid";
    names[12] = "u_hub.out_o_valid";
    names[13] = "u_hub.cfg_o_valid";
    for (int stage = 0; stage < STAGE_COUNT; stage++) begin
      names[14 + 4 * stage] = $sformatf("u_stage%0d.phv_o_valid", stage);
      names[15 + 4 * stage] = $sformatf("u_stage%0d.ft_o_valid", stage);
      names[16 + 4 * stage] = $sformatf("u_stage%0d.ring_o_word[79] (valid)", stage);
      names[17 + 4 * stage] = $sformatf("u_stage%0d.cfg_o_valid", stage);
    end
  end

  // Unknown samples on every edge of either clock once the first reset has ended
  bit checking = 0;
  int samples [WATCHED];
  int unknown [WATCHED];
  longint first_unknown [WATCHED];

  initial begin
    for (int i = 0; i < WATCHED; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
      first_unknown[i] = -1;
    end
  end

  task automatic sample_watched();
    for (int i = 0; i < WATCHED; i++) begin
      samples[i]++;
      if (watched[i] !== 1'b0 && watched[i] !== 1'b1) begin
        unknown[i]++;
        if (first_unknown[i] < 0) begin
          first_unknown[i] = $time;
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample_watched();
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      sample_watched();
    end
  end

  // Parser: counts credits from the end of each core reset and sends one PHV per credit
  int parser_credits = 0;
  int to_send = 0;
  int sent = 0;
  int credits_seen = 0;
  int leaving_seen = 0;

  always @(posedge clk) begin
    in_phv_valid <= 1'b0;
    in_phv_data <= '0;
    if (!rst_n) begin
      parser_credits = 0;
    end else begin
      if (in_credit === 1'b1) begin
        parser_credits++;
        credits_seen++;
      end
      if (to_send > 0 && parser_credits > 0) begin
        parser_credits--;
        to_send--;
        sent++;
        in_phv_valid <= 1'b1;
        for (int word = 0; word < PHV_WORDS; word++) begin
          in_phv_data[64 * word +: 64] <= {32'(sent), 16'(word), 16'hC0DE};
        end
      end
    end
  end

  always @(negedge clk) begin
    if (out_phv_valid === 1'b1) begin
      leaving_seen++;
    end
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  // Resets are driven just after an edge of their own clock
  task automatic set_core_reset(input logic value);
    @(posedge clk);
    #100;
    rst_n = value;
  endtask

  task automatic set_ring_reset(input logic value);
    @(posedge cfg_clk);
    #100;
    cfg_rst_n = value;
  endtask

  int phase_credits [3];
  int phase_leaving [3];
  int phase_sent [3];

  task automatic close_phase(input int phase);
    phase_credits[phase] = credits_seen;
    phase_leaving[phase] = leaving_seen;
    phase_sent[phase] = sent;
    credits_seen = 0;
    leaving_seen = 0;
    sent = 0;
  endtask

  initial begin
    bit failed;

    // Power-on: both resets together
    wait_cfg(20);
    set_ring_reset(1'b1);
    wait_clk(3);
    set_core_reset(1'b1);
    checking = 1;

    // Traffic after the first reset
    to_send = PHASE_PACKETS;
    wait_clk(250);
    close_phase(0);

    // Core reset alone in mid-traffic
    to_send = PHASE_PACKETS;
    wait_clk(40);
    set_core_reset(1'b0);
    wait_clk(8);
    set_core_reset(1'b1);
    to_send = PHASE_PACKETS;
    wait_clk(250);
    close_phase(1);

    // Ring reset alone in mid-traffic
    to_send = PHASE_PACKETS;
    wait_clk(20);
    set_ring_reset(1'b0);
    wait_cfg(3);
    set_ring_reset(1'b1);
    wait_clk(250);
    close_phase(2);
    checking = 0;

    failed = 0;
    for (int i = 0; i < WATCHED; i++) begin
      if (unknown[i] == 0) begin
        $display("%s known in all %0d samples  PASS", {names[i], ":"}, samples[i]);
      end else begin
        $display("%s unknown in %0d of %0d samples, first at %0d ns  FAIL", {names[i], ":"}, unknown[i], samples[i],
                 first_unknown[i] / 1000);
        failed = 1;
      end
    end

    // Traffic must have run in every phase, or the check saw idle logic only
    for (int phase = 0; phase < 3; phase++) begin
      $display("phase %0d: %0d credits, %0d PHVs sent, %0d PHVs out", phase, phase_credits[phase], phase_sent[phase],
               phase_leaving[phase]);
      if (phase_sent[phase] == 0 || phase_leaving[phase] == 0) begin
        $display("phase %0d: no traffic  FAIL", phase);
        failed = 1;
      end
    end

    if (failed) begin
      $display("CHECK FAIL");
    end else begin
      $display("CHECK PASS");
    end
    $finish;
  end

endmodule
