// Shift bench: one pattern word per cycle into every scan_in, scan_out sampled before each edge
`timescale 1ns / 1ps

module shift_bench #(
  parameter int CHAINS = 1,
  parameter int CYCLES = 1
);

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] patterns [CYCLES];
  string pattern_file;
  string observed_file;
  int observed;

  scan_shift_dut dut (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 10 ns, the shift period of both clocks
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("observed=%s", observed_file)) begin
      $display("shift_bench: +patterns= and +observed= are needed");
      $finish;
    end
    $readmemh(pattern_file, patterns);
    observed = $fopen(observed_file, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = patterns[cycle];
      #2;
      $fwrite(observed, "%h\n", scan_out);
      #3;
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end
    $fclose(observed);
    $finish;
  end

endmodule
