// Weight staging: index and palette ports, assembly buffers and broadcast registers.
// Each port fills its own assembly buffer through a port register, and once both are full the
// sequencer's load token copies the block into the broadcast registers. These drive the palette
// bus to every partition and each partition's index bits, and we hold them until the next token,
// at least five cycles later, so the east bank still reads them when the token gets there.
module weight_staging #(
  parameter int PE_DEPTH = yakushima_pkg::PE_DEPTH
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // index port
  input  logic                          idx_valid,
  output logic                          idx_ready,
  input  logic [63:0]                   idx_data,

  // palette port
  input  logic                          pal_valid,
  output logic                          pal_ready,
  input  logic [127:0]                  pal_data,

  // load token
  output logic                          weights_staged,
  input  logic                          token_issue,

  // broadcast buses
  output logic [255:0]                  palette_bus,
  output logic [7:0][4*PE_DEPTH-1:0]    west_index,
  output logic [7:0][4*PE_DEPTH-1:0]    east_index
);

  localparam int INDEX_COUNT_BITS = $clog2(PE_DEPTH + 1);
  localparam logic [INDEX_COUNT_BITS-1:0] INDEX_BEATS = INDEX_COUNT_BITS'(PE_DEPTH);
  localparam logic [INDEX_COUNT_BITS-1:0] INDEX_LAST = INDEX_COUNT_BITS'(PE_DEPTH - 1);

  // index port register
  logic [63:0] idx_port_data;
  logic        idx_port_valid;

  always_ff @(posedge clk) begin
    idx_port_data <= idx_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idx_port_valid <= 1'b0;
    end else begin
      idx_port_valid <= idx_valid & idx_ready;
    end
  end

  // index beat count, ready covers the beat still in the port register
  logic [INDEX_COUNT_BITS-1:0] idx_written;
  logic [INDEX_COUNT_BITS-1:0] idx_written_next;

  assign idx_written_next = token_issue ? '0 : idx_written + INDEX_COUNT_BITS'(idx_port_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idx_written <= '0;
      idx_ready <= 1'b0;
    end else begin
      idx_written <= idx_written_next;
      idx_ready <= (idx_valid & idx_ready) ? (idx_written_next < INDEX_LAST) : (idx_written_next < INDEX_BEATS);
    end
  end

  // index assembly buffer
  logic [PE_DEPTH-1:0][63:0] index_beat;

  for (genvar b = 0; b < PE_DEPTH; b++) begin : g_index_beat
    logic        beat_clk;
    logic [63:0] beat;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (idx_port_valid & (idx_written == INDEX_COUNT_BITS'(b))),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat <= idx_port_data;
    end

    assign index_beat[b] = beat;
  end

  // palette port register
  logic [127:0] pal_port_data;
  logic         pal_port_valid;

  always_ff @(posedge clk) begin
    pal_port_data <= pal_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pal_port_valid <= 1'b0;
    end else begin
      pal_port_valid <= pal_valid & pal_ready;
    end
  end

  // palette beat count
  logic [1:0] pal_written;
  logic [1:0] pal_written_next;

  assign pal_written_next = token_issue ? 2'd0 : pal_written + 2'(pal_port_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pal_written <= 2'd0;
      pal_ready <= 1'b0;
    end else begin
      pal_written <= pal_written_next;
      pal_ready <= (pal_valid & pal_ready) ? (pal_written_next == 2'd0) : (pal_written_next != 2'd2);
    end
  end

  // palette assembly buffer, entries 0 to 7 then 8 to 15
  logic [1:0][127:0] palette_beat;

  for (genvar b = 0; b < 2; b++) begin : g_palette_beat
    logic         beat_clk;
    logic [127:0] beat;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pal_port_valid & (pal_written == 2'(b))),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat <= pal_port_data;
    end

    assign palette_beat[b] = beat;
  end

  assign weights_staged = (idx_written == INDEX_BEATS) & (pal_written == 2'd2);

  // broadcast registers
  logic broadcast_clk;

  clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (token_issue),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  // index bits of each partition
  logic [7:0][4*PE_DEPTH-1:0] west_index_bits;
  logic [7:0][4*PE_DEPTH-1:0] east_index_bits;

  for (genvar g = 0; g < 8; g++) begin : g_column_index
    for (genvar r = 0; r < PE_DEPTH; r++) begin : g_row
      assign west_index_bits[g][4*r +: 4] = index_beat[r][8*g +: 4];
      assign east_index_bits[g][4*r +: 4] = index_beat[r][8*g+4 +: 4];
    end
  end

  always_ff @(posedge broadcast_clk) begin
    palette_bus <= palette_beat;
    west_index <= west_index_bits;
    east_index <= east_index_bits;
  end

endmodule
