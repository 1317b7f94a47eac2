// Unit testbench for a west and an east pe_partition of one column, driven cycle by cycle
module tb_partition #(
  parameter int PE_DEPTH = 4
) ();

  logic clk = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // port values for the next edge
  logic                   rst_n = 1'b0;
  logic                   west_act_valid = 1'b0;
  logic                   west_act_tag = 1'b0;
  logic [16*PE_DEPTH-1:0] west_act_data = '0;
  logic                   west_load_valid = 1'b0;
  logic                   west_load_bank = 1'b0;
  logic [4*PE_DEPTH-1:0]  west_idx_data = '0;
  logic                   east_act_valid = 1'b0;
  logic                   east_act_tag = 1'b0;
  logic [16*PE_DEPTH-1:0] east_act_data = '0;
  logic                   east_load_valid = 1'b0;
  logic                   east_load_bank = 1'b0;
  logic [4*PE_DEPTH-1:0]  east_idx_data = '0;
  logic [255:0]           pal_data = '0;
  logic [31:0]            west_sum_unused = '0;
  logic [31:0]            west_sum_out;
  logic [31:0]            east_sum_out;
  logic [3:0]             west_scan_out;
  logic [3:0]             east_scan_out;

  pe_partition #(
    .PE_DEPTH (PE_DEPTH)
  ) u_west (
    .clk        (clk),
    .rst_n      (rst_n),
    .east_bank  (1'b0),
    .act_valid  (west_act_valid),
    .act_tag    (west_act_tag),
    .act_data   (west_act_data),
    .load_valid (west_load_valid),
    .load_bank  (west_load_bank),
    .pal_data   (pal_data),
    .idx_data   (west_idx_data),
    .west_sum   (west_sum_unused),
    .sum_out    (west_sum_out),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (west_scan_out)
  );

  // the west output register feeds the east input register directly, as across the spine
  pe_partition #(
    .PE_DEPTH (PE_DEPTH)
  ) u_east (
    .clk        (clk),
    .rst_n      (rst_n),
    .east_bank  (1'b1),
    .act_valid  (east_act_valid),
    .act_tag    (east_act_tag),
    .act_data   (east_act_data),
    .load_valid (east_load_valid),
    .load_bank  (east_load_bank),
    .pal_data   (pal_data),
    .idx_data   (east_idx_data),
    .west_sum   (west_sum_out),
    .sum_out    (east_sum_out),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (east_scan_out)
  );

  // expectations for the edge just taken
  logic        west_known = 1'b0;
  logic [31:0] west_expected = '0;
  logic        east_known = 1'b0;
  logic [31:0] east_expected = '0;
  int          errors = 0;
  int          checks = 0;
  int          line = 0;

  task automatic compare(string name, logic [31:0] actual, logic [31:0] expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %s sum_out after line %0d: %h, expected %h", name, line, actual, expected);
      end
    end
  endtask

  initial begin
    string path;
    int    file;
    if (!$value$plusargs("stimulus=%s", path)) begin
      $fatal(1, "no +stimulus file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    forever begin
      @(negedge clk);

      if (west_known) begin
        compare("west", west_sum_out, west_expected);
      end
      if (east_known) begin
        compare("east", east_sum_out, east_expected);
      end

      if ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                  rst_n,
                  west_act_valid, west_act_tag, west_act_data, west_load_valid, west_load_bank,
                  west_idx_data,
                  east_act_valid, east_act_tag, east_act_data, east_load_valid, east_load_bank,
                  east_idx_data,
                  pal_data, west_sum_unused,
                  west_known, west_expected, east_known, east_expected) != 19) begin
        break;
      end
      line++;
    end

    $display("pe_partition depth %0d: %0d lines, %0d checks", PE_DEPTH, line, checks);
    if (errors != 0 || line == 0) begin
      $fatal(1, "FAIL: %0d mismatches", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
