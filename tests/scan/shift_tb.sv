// Scan shift testbench around the generated shift_dut wrapper
`timescale 1ns / 1ps

module shift_tb #(
  parameter int Chains = 4
);

  localparam int MaxCycles = 1 << 16;

  logic clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;
  logic [Chains-1:0] stimulus [MaxCycles];
  string stimulus_file;
  string response_file;
  int cycles;
  int response;

  shift_dut dut (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 100 MHz shift clock
  always #5 clk = ~clk;

  // Drive each bit before its rising edge and record scan_out after it
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("cycles=%d", cycles) || cycles > MaxCycles) begin
      $fatal(1, "shift_tb needs +stimulus=FILE +response=FILE +cycles=N (N <= %0d)", MaxCycles);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    scan_in = stimulus[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      $fwrite(response, "%h\n", scan_out);
      if (cycle + 1 < cycles) begin
        scan_in = stimulus[cycle + 1];
      end
    end
    $fclose(response);
    $finish;
  end

endmodule
