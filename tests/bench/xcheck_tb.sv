`timescale 1ns / 1ps

// Four-state check: no control output of yakushima_sa is unknown once both resets have acted
module xcheck_tb;

  localparam int DEPTH = 5;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic act_valid = 1'b0;
  logic [32*DEPTH-1:0] act_data = '0;
  logic idx_valid = 1'b0;
  logic [63:0] idx_data = '0;
  logic pal_valid = 1'b0;
  logic [127:0] pal_data = '0;
  logic out_credit = 1'b0;
  logic hsel = 1'b0;
  logic [7:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire act_ready;
  wire idx_ready;
  wire pal_ready;
  wire out_valid;
  wire [255:0] out_data;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire [16:0] scan_out;

  yakushima_sa dut (
    .clk(clk),
    .rst_n(rst_n),
    .act_valid(act_valid),
    .act_ready(act_ready),
    .act_data(act_data),
    .idx_valid(idx_valid),
    .idx_ready(idx_ready),
    .idx_data(idx_data),
    .pal_valid(pal_valid),
    .pal_ready(pal_ready),
    .pal_data(pal_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_credit(out_credit),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  always #0.4445 clk = ~clk;

  initial begin
    #1.313;
    forever #1.25 hclk = ~hclk;
  end

  int errors = 0;
  bit checking = 1'b0;
  int outputs = 0;

  always @(posedge clk) begin
    if (checking && (^{act_ready, idx_ready, pal_ready, out_valid}) === 1'bx) begin
      errors++;
      if (errors < 10)
        $display("XCHECK FAIL at %0.3f ns: act_ready %b idx_ready %b pal_ready %b out_valid %b", $realtime,
                 act_ready, idx_ready, pal_ready, out_valid);
    end
    if (out_valid === 1'b1)
      outputs++;
    out_credit <= out_valid === 1'b1;
  end

  always @(posedge hclk) begin
    if (checking && (^{hreadyout, hresp}) === 1'bx) begin
      errors++;
      if (errors < 10)
        $display("XCHECK FAIL at %0.3f ns: hreadyout %b hresp %b", $realtime, hreadyout, hresp);
    end
  end

  task automatic ahb_write(input logic [7:0] addr, input logic [31:0] data);
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
  endtask

  initial begin
    // A bad stimulus for showing that the check can fail: the core reset is never applied
    if ($test$plusargs("skip_core_reset"))
      rst_n = 1'b1;
    repeat (8) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    repeat (16) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;

    ahb_write(8'h08, 32'd8);
    ahb_write(8'h04, 32'd1);

    // One block of weights and sixteen rows of random data
    @(posedge clk);
    for (int beat = 0; beat < DEPTH + 2 + 16; beat++) begin
      idx_valid <= beat < DEPTH;
      idx_data <= {$urandom, $urandom};
      pal_valid <= beat < 2;
      pal_data <= {$urandom, $urandom, $urandom, $urandom};
      @(posedge clk);
      while ((idx_valid && !idx_ready) || (pal_valid && !pal_ready))
        @(posedge clk);
    end
    idx_valid <= 1'b0;
    pal_valid <= 1'b0;
    for (int row = 0; row < 8; row++) begin
      act_valid <= 1'b1;
      act_data <= {$urandom, $urandom, $urandom, $urandom};
      @(posedge clk);
      while (act_ready !== 1'b1)
        @(posedge clk);
    end
    act_valid <= 1'b0;
    repeat (80) @(posedge clk);

    if (outputs != 8) begin
      errors++;
      $display("XCHECK FAIL: %0d outputs for 8 rows", outputs);
    end
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown control outputs", errors);
    $finish;
  end

  initial begin
    #3000;
    $display("XCHECK FAIL: watchdog expired");
    $finish;
  end

endmodule
