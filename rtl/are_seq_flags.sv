module are_seq_flags
  import are_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic [LINE_BITS-1:0] read0_line,
  input  logic [LINE_BITS-1:0] read1_line,
  output logic [6:0] read0_flags,
  output logic [6:0] read1_flags,
  input  logic       write0_valid,
  input  logic [LINE_BITS-1:0] write0_line,
  input  logic [6:0] write0_flags,
  input  logic       write1_valid,
  input  logic [LINE_BITS-1:0] write1_line,
  input  logic [6:0] write1_flags,
  output logic       owed_valid,
  output logic [LINE_BITS-1:0] owed_line,
  output logic [2:0] owed_round,
  output logic       owed_seq,
  output logic       owed_link,
  output logic       any_active
);

  // flags of a line: {owed, load link, seq, round[2:0], active}
  logic [6:0] rows [LINES];
  logic [LINES-1:0] active;
  logic [LINES-1:0] owed;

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
    logic [6:0] row_q;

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
    assign owed[i] = row_q[6];
  end

  // lookups
  localparam int ROW_BITS = $clog2(LINES);

  if (LINES == 256) begin : g_full
    assign read0_flags = rows[read0_line];
    assign read1_flags = rows[read1_line];
  end else begin : g_part
    assign read0_flags = (32'(read0_line) < LINES) ? rows[read0_line[ROW_BITS-1:0]] : '0;
    assign read1_flags = (32'(read1_line) < LINES) ? rows[read1_line[ROW_BITS-1:0]] : '0;
  end

  assign any_active = |active;

  // owed-line scan
  //
  // One owed line is taken per cycle, the first in line index order after
  // the line taken before, in groups of eight: the rest of the last line's
  // group, then the next group that holds an owed line, then the last line's
  // group again from its start. The taken line is read in the next cycle.
  localparam int SCAN_GROUPS = LINES / 8;
  localparam int SCAN_GROUP_BITS = $clog2(SCAN_GROUPS);

  function automatic logic [7:0] first_of_eight(input logic [7:0] mask);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int b = 1; b < 8; b++) begin
      below[b] = below[b - 1] | mask[b - 1];
    end
    first_of_eight = mask & ~below;
  endfunction

  function automatic logic [2:0] encode_eight(input logic [7:0] one_hot);
    encode_eight = '0;
    for (int b = 0; b < 8; b++) begin
      encode_eight = encode_eight | (one_hot[b] ? 3'(b) : 3'd0);
    end
  endfunction

  logic [ROW_BITS-1:0] last_q;
  logic [SCAN_GROUPS-1:0] group_any;
  logic [SCAN_GROUP_BITS-1:0] last_group;
  logic [2:0] last_index;
  logic [7:0] last_owed;
  logic [7:0] after_last;
  logic [SCAN_GROUPS-1:0] later_groups;
  logic [SCAN_GROUP_BITS-1:0] next_group;
  logic [7:0] next_owed;
  logic scan_any;
  logic [ROW_BITS-1:0] scan_line;

  assign last_group = last_q[ROW_BITS-1:3];
  assign last_index = last_q[2:0];

  always_comb begin
    for (int g = 0; g < SCAN_GROUPS; g++) begin
      group_any[g] = |owed[8 * g +: 8];
      later_groups[g] = group_any[g] && g > 32'(last_group);
    end
  end

  assign last_owed = owed[8 * last_group +: 8];
  assign after_last = last_owed & ~(8'hff >> (3'd7 - last_index));

  // the next group after the last one, wrapping round to group 0
  always_comb begin
    next_group = last_group;
    for (int g = SCAN_GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        next_group = SCAN_GROUP_BITS'(g);
      end
    end
    for (int g = SCAN_GROUPS - 1; g >= 0; g--) begin
      if (later_groups[g]) begin
        next_group = SCAN_GROUP_BITS'(g);
      end
    end
  end

  assign next_owed = owed[8 * next_group +: 8];
  assign scan_any = |group_any;

  always_comb begin
    if (|after_last) begin
      scan_line = {last_group, encode_eight(first_of_eight(after_last))};
    end else begin
      scan_line = {next_group, encode_eight(first_of_eight(next_owed))};
    end
  end

  logic scan_valid_q;
  logic [ROW_BITS-1:0] scan_line_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_q <= '1;
      scan_valid_q <= 1'b0;
    end else begin
      if (scan_any) begin
        last_q <= scan_line;
      end
      scan_valid_q <= scan_any;
    end
    scan_line_q <= scan_line;
  end

  // Read of the taken line. Its owed bit is not read again: an owed line
  // changes only by its own owed send, and the decision finds a send of the
  // four cycles before the candidate's in its bypass gap.
  logic [5:1] scan_flags;

  assign scan_flags = rows[scan_line_q][5:1];
  assign owed_valid = scan_valid_q;
  assign owed_line = LINE_BITS'(scan_line_q);
  assign owed_round = scan_flags[3:1];
  assign owed_seq = scan_flags[4];
  assign owed_link = scan_flags[5];

endmodule
