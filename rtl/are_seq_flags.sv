module are_seq_flags
  import are_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic [LINE_BITS-1:0] read0_line,
  input  logic [LINE_BITS-1:0] read1_line,
  output logic [5:0] read0_flags,
  output logic [5:0] read1_flags,
  input  logic       write0_valid,
  input  logic [LINE_BITS-1:0] write0_line,
  input  logic [5:0] write0_flags,
  input  logic       write1_valid,
  input  logic [LINE_BITS-1:0] write1_line,
  input  logic [5:0] write1_flags,
  output logic       any_active
);

  // flags of a line: {load link, seq, round[2:0], active}
  logic [5:0] rows [LINES];
  logic [LINES-1:0] active;

  // predecoded write selects
  localparam int GROUPS = LINES / 16;

  logic [GROUPS-1:0] write0_high;
  logic [15:0] write0_low;
  logic [GROUPS-1:0] write1_high;
  logic [15:0] write1_low;

  always_comb begin
    for (int h = 0; h < GROUPS; h++) begin
      write0_high[h] = write0_valid && write0_line[7:4] == 4'(h);
      write1_high[h] = write1_valid && write1_line[7:4] == 4'(h);
    end
    for (int l = 0; l < 16; l++) begin
      write0_low[l] = write0_line[3:0] == 4'(l);
      write1_low[l] = write1_line[3:0] == 4'(l);
    end
  end

  // one gated row per line
  for (genvar i = 0; i < LINES; i++) begin : g_row
    logic hit0;
    logic hit1;
    logic row_clk;
    logic [5:0] row_q;

    assign hit0 = write0_high[i / 16] & write0_low[i % 16];
    assign hit1 = write1_high[i / 16] & write1_low[i % 16];

    are_clock_gate u_gate (
      .clk(clk),
      .enable(hit0 | hit1 | rst),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    // both ports never name one line in a cycle, so port 0 simply wins
    always_ff @(posedge row_clk) begin
      if (rst) begin
        row_q <= '0;
      end else if (hit0) begin
        row_q <= write0_flags;
      end else begin
        row_q <= write1_flags;
      end
    end

    assign rows[i] = row_q;
    assign active[i] = row_q[0];
  end

  // lookups
  if (LINES == 256) begin : g_full
    assign read0_flags = rows[read0_line];
    assign read1_flags = rows[read1_line];
  end else begin : g_part
    localparam int ROW_BITS = $clog2(LINES);

    assign read0_flags = (32'(read0_line) < LINES) ? rows[read0_line[ROW_BITS-1:0]] : '0;
    assign read1_flags = (32'(read1_line) < LINES) ? rows[read1_line[ROW_BITS-1:0]] : '0;
  end

  assign any_active = |active;

endmodule
