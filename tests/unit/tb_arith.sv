// Unit testbench for fp16_mul and fp32_add against generated vectors
module tb_arith;

  localparam int MUL_LATENCY = 2;
  localparam int ADD_LATENCY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // devices under test
  logic        mul_valid = 1'b0;
  logic [15:0] mul_a = '0;
  logic [15:0] mul_b = '0;
  logic        mul_out_valid;
  logic [31:0] mul_product;
  logic        add_valid = 1'b0;
  logic [31:0] add_a = '0;
  logic [31:0] add_b = '0;
  logic        add_out_valid;
  logic [31:0] add_sum;

  fp16_mul u_mul (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .in_valid    (mul_valid),
    .a           (mul_a),
    .b           (mul_b),
    .out_valid   (mul_out_valid),
    .product     (mul_product)
  );

  fp32_add u_add (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .in_valid    (add_valid),
    .a           (add_a),
    .b           (add_b),
    .out_valid   (add_out_valid),
    .sum         (add_sum)
  );

  // expected results in issue order
  typedef struct {
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] expected;
    int          issued;
    int          line;
  } entry_t;

  entry_t mul_queue[$];
  entry_t add_queue[$];
  int     mul_file;
  int     add_file;
  int     mul_line = 0;
  int     add_line = 0;
  bit     mul_done = 1'b0;
  bit     add_done = 1'b0;
  int     mul_checked = 0;
  int     add_checked = 0;
  int     errors = 0;

  task automatic check(string name, ref entry_t queue[$], input logic [31:0] actual,
                       input int latency, ref int checked);
    entry_t head;
    if (queue.size() == 0) begin
      $display("ERROR %s: output with no vector in flight at cycle %0d", name, cycle);
      errors++;
      return;
    end
    head = queue.pop_front();
    checked++;
    if (actual !== head.expected || cycle - head.issued != latency) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %s line %0d: %h op %h gives %h after %0d cycles, expected %h after %0d",
                 name, head.line, head.a, head.b, actual, cycle - head.issued,
                 head.expected, latency);
      end
    end
  endtask

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = ".";
    end
    mul_file = $fopen({directory, "/mul_vectors.txt"}, "r");
    add_file = $fopen({directory, "/add_vectors.txt"}, "r");
    if (mul_file == 0 || add_file == 0) begin
      $fatal(1, "cannot open the vector files in %s", directory);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    forever begin
      @(negedge clk);

      // outputs of the last edge
      if (mul_out_valid) begin
        check("fp16_mul", mul_queue, mul_product, MUL_LATENCY, mul_checked);
      end
      if (add_out_valid) begin
        check("fp32_add", add_queue, add_sum, ADD_LATENCY, add_checked);
      end

      if (mul_done && add_done && mul_queue.size() == 0 && add_queue.size() == 0) begin
        break;
      end

      // next operands, with random bubbles
      mul_valid = 1'b0;
      if (!mul_done && $urandom_range(9) >= 2) begin
        entry_t item;
        logic [15:0] a;
        logic [15:0] b;
        if ($fscanf(mul_file, "%h %h %h\n", a, b, item.expected) == 3) begin
          mul_line++;
          item.a = 32'(a);
          item.b = 32'(b);
          item.issued = cycle;
          item.line = mul_line;
          mul_queue.push_back(item);
          mul_a = a;
          mul_b = b;
          mul_valid = 1'b1;
        end else begin
          mul_done = 1'b1;
        end
      end

      add_valid = 1'b0;
      if (!add_done && $urandom_range(9) >= 2) begin
        entry_t item;
        if ($fscanf(add_file, "%h %h %h\n", item.a, item.b, item.expected) == 3) begin
          add_line++;
          item.issued = cycle;
          item.line = add_line;
          add_queue.push_back(item);
          add_a = item.a;
          add_b = item.b;
          add_valid = 1'b1;
        end else begin
          add_done = 1'b1;
        end
      end
    end

    $display("fp16_mul: %0d of %0d vectors checked", mul_checked, mul_line);
    $display("fp32_add: %0d of %0d vectors checked", add_checked, add_line);
    if (errors != 0 || mul_checked != mul_line || add_checked != add_line) begin
      $fatal(1, "FAIL: %0d mismatches", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
