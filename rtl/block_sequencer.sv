// Block sequencer: row acceptance, block tags, load tokens and output credits.
// The port register reports each accepted row one cycle late (row_taken), so the counters here
// lag the port by one edge, and act_ready alone looks at act_valid to choose between the ready
// values for a row taken at this edge and for none. A load token moves the staged block to the
// broadcast registers, at most once in five cycles and only after row 0 of the block before it.
module block_sequencer #(
  parameter int CREDITS = yakushima_pkg::CREDITS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,   // the rst_n pin itself, read only by the checks

  // activation handshake
  input  logic        act_valid,
  output logic        act_ready,
  input  logic        row_taken,
  output logic        row_tag,

  // credits
  input  logic        out_credit,

  // weight blocks
  input  logic        weights_staged,
  output logic        token_issue,
  output logic        token_bank,

  // configuration from the register side
  input  logic        config_load,
  input  logic        config_enable,
  input  logic [15:0] config_rows,
  input  logic        fabric_rst_n,

  // status
  output logic        status_enabled,
  output logic        status_stalled,
  output logic [5:0]  status_credits,
  output logic [31:0] row_count,
  output logic [31:0] block_count
);

  localparam logic [5:0] CREDIT_FULL = 6'(CREDITS);

  // four blocked edges after a token keep the next one five cycles away
  localparam logic [2:0] TOKEN_GAP = 3'd4;

  logic        enabled;
  logic [15:0] rows_active;
  logic [15:0] row_position;
  logic        parity;
  logic        block_loaded;
  logic [2:0]  token_wait;
  logic        load_parity;
  logic        credit_return;
  logic [5:0]  credit_count;

  // row position
  logic row_first;
  logic row_last;
  logic row_second_last;
  logic next_first;
  logic next_last;

  assign row_first = row_position == 16'd0;
  assign row_last = row_position == rows_active - 16'd1;
  assign row_second_last = row_position == rows_active - 16'd2;

  // position of the row on offer once row_taken has been counted
  assign next_first = row_taken ? row_last : row_first;
  assign next_last = row_taken ? row_second_last : row_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_position <= 16'd0;
      parity <= 1'b0;
    end else if (row_taken) begin
      row_position <= row_last ? 16'd0 : row_position + 16'd1;
      parity <= parity ^ row_last;
    end
  end

  assign row_tag = parity ^ (row_taken & row_last);

  // enable copy and running block length
  logic enabled_next;
  logic adopt_length;

  always_comb begin
    enabled_next = enabled;
    if (config_load) begin
      enabled_next = config_enable;
    end
    if (!fabric_rst_n) begin
      enabled_next = 1'b0;
    end
  end

  assign adopt_length = config_load & config_enable & !enabled & next_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      rows_active <= 16'd8;
    end else begin
      enabled <= enabled_next;
      if (adopt_length) begin
        rows_active <= config_rows;
      end
    end
  end

  // load tokens
  logic block_loaded_next;

  assign token_issue = rst_n & weights_staged & !block_loaded & (token_wait == 3'd0);
  assign token_bank = load_parity;
  assign block_loaded_next = token_issue | (block_loaded & !(row_taken & row_first));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_loaded <= 1'b0;
      load_parity <= 1'b0;
      token_wait <= 3'd0;
    end else begin
      block_loaded <= block_loaded_next;
      load_parity <= load_parity ^ token_issue;
      if (token_issue) begin
        token_wait <= TOKEN_GAP;
      end else if (token_wait != 3'd0) begin
        token_wait <= token_wait - 3'd1;
      end
    end
  end

  // credits
  logic [5:0] credit_next;

  always_comb begin
    credit_next = credit_count;
    if (credit_return && !row_taken && credit_count != CREDIT_FULL) begin
      credit_next = credit_count + 6'd1;
    end
    if (row_taken && !credit_return) begin
      credit_next = credit_count - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credit_count <= CREDIT_FULL;
    end else begin
      credit_return <= out_credit;
      credit_count <= credit_next;
    end
  end

  // activation ready
  logic ready_if_idle;
  logic ready_if_taken;

  assign ready_if_idle = enabled_next & (credit_next != 6'd0) & (!next_first | block_loaded_next);
  assign ready_if_taken = enabled_next & (credit_next > 6'd1) & (!next_last | block_loaded_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_ready <= 1'b0;
    end else begin
      act_ready <= (act_valid & act_ready) ? ready_if_taken : ready_if_idle;
    end
  end

  // row and block counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count <= 32'd0;
      block_count <= 32'd0;
    end else if (row_taken) begin
      row_count <= row_count + 32'd1;
      block_count <= block_count + 32'(row_first);
    end
  end

  assign status_enabled = enabled;
  assign status_stalled = enabled & (credit_count != 6'd0) & row_first & !block_loaded;
  assign status_credits = credit_count;

  // checks
  // They are off while the rst_n pin is low too: from power-up the reset synchronizer holds its
  // start value until the first clock edge, while the pin already holds the core in reset.
  block_length_check : assert property (
    @(posedge clk) disable iff (!rst_n || !rst_pin_n)
    rows_active >= 16'd8
  );

  token_gap_check : assert property (
    @(posedge clk) disable iff (!rst_n || !rst_pin_n)
    !(token_issue && token_wait != 3'd0)
  );

  block_order_check : assert property (
    @(posedge clk) disable iff (!rst_n || !rst_pin_n)
    !(act_valid && act_ready && next_first) || block_loaded
  );

  credit_limit_check : assert property (
    @(posedge clk) disable iff (!rst_n || !rst_pin_n)
    credit_count <= CREDIT_FULL
  );

endmodule
