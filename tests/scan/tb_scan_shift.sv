// Shift-mode harness for the gate-level netlist
`timescale 1ns/1ps

module tb_scan_shift;

  parameter int CHAINS = 24;
  parameter int CYCLES = 1000;
  localparam real SCAN_PERIOD = 10.0;

  // Functional clocks held low, resets released
  logic core_clk = 1'b0;
  logic mc_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic mc_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  handaxe_pce dut (
    .core_clk   (core_clk),
    .mc_clk     (mc_clk),
    .cfg_clk    (cfg_clk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .mc_rst_n   (mc_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic [CHAINS-1:0] patterns [0:CYCLES-1];
  string pattern_file;
  string output_file;
  int output_handle;

  // One bit per chain each cycle, scan_out sampled after every rising edge
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("scan_out=%s", output_file)) begin
      $fatal(1, "patterns and scan_out files must be given");
    end
    $readmemb(pattern_file, patterns);
    output_handle = $fopen(output_file, "w");
    if (output_handle == 0) begin
      $fatal(1, "cannot write %s", output_file);
    end
    #(SCAN_PERIOD);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = patterns[cycle];
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
      $fdisplay(output_handle, "%b", scan_out);
    end
    $fclose(output_handle);
    $finish;
  end

endmodule
