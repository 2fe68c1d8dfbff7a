// Scan shift bench: random bits into every chain, both sides written out each cycle
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SCAN_PERIOD = 10.0;

  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

  // The netlist's top module is renamed scan_dut, so one bench serves both levels.
  // Its other inputs stay unconnected, since shift depends on none of them.
  scan_dut dut (
    .scan_clk (scan_clk),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // scan_in changes at the falling edge, scan_out is read a quarter period before the rising edge
  initial begin
    int cycles;
    string dump;
    int file;
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("dump=%s", dump)) begin
      $fatal(1, "need +cycles=N and +dump=FILE");
    end
    file = $fopen(dump, "w");
    if (file == 0) begin
      $fatal(1, "cannot write %s", dump);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      scan_in = 8'($urandom);
      #(SCAN_PERIOD / 4);
      $fwrite(file, "%02x %02x\n", scan_in, scan_out);
    end
    $fclose(file);
    $finish;
  end

endmodule
