module are_slice (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic [127:0] rx0_lanes,
  input  logic [127:0] rx1_lanes,
  input  logic         cmd0_valid,
  input  logic         cmd0_drain,
  input  logic [2:0]   cmd0_opsel,
  input  logic [7:0]   cmd0_line,
  input  logic         cmd0_egress,
  input  logic [1:0]   cmd0_delay,
  input  logic         cmd0_owed,
  input  logic         cmd1_valid,
  input  logic         cmd1_drain,
  input  logic [2:0]   cmd1_opsel,
  input  logic [7:0]   cmd1_line,
  input  logic         cmd1_egress,
  input  logic [1:0]   cmd1_delay,
  input  logic         cmd1_owed,
  input  logic         park_valid,
  input  logic         park_link,
  input  logic [5:0]   park_entry,
  input  logic [5:0]   drain_entry,
  output logic [127:0] tx0_lanes,
  output logic [127:0] tx1_lanes
);

  // Scan chains are stitched after synthesis, and test_mode only acts at the
  // reset synchronizers of the top.
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic unused_test;
  assign unused_test = test_mode ^ (^scan_in);
  // verilator lint_on UNUSEDSIGNAL

  logic rst;

  always_ff @(posedge core_clk) begin
    rst <= core_rst;
  end

  // commands by pipe
  logic [1:0] cmd_valid;
  logic [1:0] cmd_drain;
  logic [1:0][2:0] cmd_opsel;
  logic [1:0][7:0] cmd_line;
  logic [1:0] cmd_egress;
  logic [1:0][1:0] cmd_delay;
  logic [1:0] cmd_owed;

  assign cmd_valid = {cmd1_valid, cmd0_valid};
  assign cmd_drain = {cmd1_drain, cmd0_drain};
  assign cmd_opsel = {cmd1_opsel, cmd0_opsel};
  assign cmd_line = {cmd1_line, cmd0_line};
  assign cmd_egress = {cmd1_egress, cmd0_egress};
  assign cmd_delay = {cmd1_delay, cmd0_delay};
  assign cmd_owed = {cmd1_owed, cmd0_owed};

  // lane input registers (end of cycle 1)
  logic [1:0][127:0] lanes_in;

  always_ff @(posedge core_clk) begin
    lanes_in[0] <= rx0_lanes;
    lanes_in[1] <= rx1_lanes;
  end

  // early-arrival buffer: park written at the end of cycle 2, drain read in cycle 2
  logic early_read;
  logic [127:0] early_write_data;
  logic [127:0] early_read_data;

  assign early_read = (cmd0_valid & cmd0_drain) | (cmd1_valid & cmd1_drain);
  assign early_write_data = park_link ? lanes_in[1] : lanes_in[0];

  are_ram_64x64 u_early_low (
    .clk(core_clk),
    .read_enable(early_read),
    .read_address(drain_entry),
    .read_data(early_read_data[63:0]),
    .write_enable(park_valid),
    .write_address(park_entry),
    .write_data(early_write_data[63:0])
  );

  are_ram_64x64 u_early_high (
    .clk(core_clk),
    .read_enable(early_read),
    .read_address(drain_entry),
    .read_data(early_read_data[127:64]),
    .write_enable(park_valid),
    .write_address(park_entry),
    .write_data(early_write_data[127:64])
  );

  // pipeline valids
  logic [1:0] valid3;
  logic [1:0] valid4;
  logic [1:0] valid5;
  logic [1:0] valid6;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      valid3 <= '0;
      valid4 <= '0;
      valid5 <= '0;
      valid6 <= '0;
    end else begin
      valid3 <= cmd_valid;
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
    end
  end

  // sums of cycle 6 and result registers, seen by both pipes
  logic [1:0][127:0] sum6;
  logic [1:0][127:0] result;
  logic [1:0][7:0] line6;
  logic [1:0] egress6;
  logic [1:0][1:0] delay6;
  logic [1:0] owed6;
  logic [1:0][127:0] bank_read_data;

  for (genvar p = 0; p < 2; p++) begin : g_pipe
    logic stage3_clk;
    logic stage4_clk;
    logic stage5_clk;
    logic stage6_clk;
    logic result_clk;

    are_clock_gate u_stage3_gate (
      .clk(core_clk),
      .enable(cmd_valid[p]),
      .test_enable(scan_en),
      .gated_clk(stage3_clk)
    );

    are_clock_gate u_stage4_gate (
      .clk(core_clk),
      .enable(valid3[p]),
      .test_enable(scan_en),
      .gated_clk(stage4_clk)
    );

    are_clock_gate u_stage5_gate (
      .clk(core_clk),
      .enable(valid4[p]),
      .test_enable(scan_en),
      .gated_clk(stage5_clk)
    );

    are_clock_gate u_stage6_gate (
      .clk(core_clk),
      .enable(valid5[p]),
      .test_enable(scan_en),
      .gated_clk(stage6_clk)
    );

    are_clock_gate u_result_gate (
      .clk(core_clk),
      .enable(valid6[p]),
      .test_enable(scan_en),
      .gated_clk(result_clk)
    );

    // stage 3: command and lanes, with the operand select decoded
    logic [127:0] lanes3;
    logic drain3;
    logic select_sum0;
    logic select_sum1;
    logic select_result0;
    logic select_result1;
    logic select_neg_zero;
    logic [7:0] line3;
    logic egress3;
    logic [1:0] delay3;
    logic owed3;

    // an owed send adds -0 to the bank row, so its incoming lanes are forced here
    always_ff @(posedge stage3_clk) begin
      if (cmd_opsel[p] == are_pkg::OPSEL_SEND) begin
        lanes3 <= {4{32'h8000_0000}};
      end else begin
        lanes3 <= lanes_in[p];
      end
      drain3 <= cmd_drain[p];
      select_sum0 <= cmd_opsel[p] == are_pkg::OPSEL_SUM0;
      select_sum1 <= cmd_opsel[p] == are_pkg::OPSEL_SUM1;
      select_result0 <= cmd_opsel[p] == are_pkg::OPSEL_RESULT0;
      select_result1 <= cmd_opsel[p] == are_pkg::OPSEL_RESULT1;
      select_neg_zero <= cmd_opsel[p] == are_pkg::OPSEL_NEG_ZERO;
      line3 <= cmd_line[p];
      egress3 <= cmd_egress[p];
      delay3 <= cmd_delay[p];
      owed3 <= cmd_owed[p];
    end

    // operand select (cycle 3)
    logic [127:0] incoming;
    logic [127:0] partial_early;
    logic [127:0] partial;

    assign incoming = drain3 ? early_read_data : lanes3;

    always_comb begin
      if (select_result0) begin
        partial_early = result[0];
      end else if (select_result1) begin
        partial_early = result[1];
      end else if (select_neg_zero) begin
        partial_early = {4{32'h8000_0000}};
      end else begin
        partial_early = bank_read_data[line3[0]];
      end
    end

    // the stage-6 sums enter last, as they close the bypass loop
    always_comb begin
      if (select_sum0) begin
        partial = sum6[0];
      end else if (select_sum1) begin
        partial = sum6[1];
      end else begin
        partial = partial_early;
      end
    end

    // adders, stages 4 to 6
    for (genvar j = 0; j < 4; j++) begin : g_lane
      are_fp32_add u_add (
        .stage4_clk(stage4_clk),
        .stage5_clk(stage5_clk),
        .stage6_clk(stage6_clk),
        .operand_a(incoming[32*j+31:32*j]),
        .operand_b(partial[32*j+31:32*j]),
        .sum(sum6[p][32*j+31:32*j])
      );
    end

    // command through stages 4 to 6
    logic [7:0] line4;
    logic egress4;
    logic [1:0] delay4;
    logic owed4;
    logic [7:0] line5;
    logic egress5;
    logic [1:0] delay5;
    logic owed5;

    always_ff @(posedge stage4_clk) begin
      line4 <= line3;
      egress4 <= egress3;
      delay4 <= delay3;
      owed4 <= owed3;
    end

    always_ff @(posedge stage5_clk) begin
      line5 <= line4;
      egress5 <= egress4;
      delay5 <= delay4;
      owed5 <= owed4;
    end

    logic [7:0] line_last;
    logic egress_last;
    logic [1:0] delay_last;
    logic owed_last;
    logic [127:0] result_data;

    always_ff @(posedge stage6_clk) begin
      line_last <= line5;
      egress_last <= egress5;
      delay_last <= delay5;
      owed_last <= owed5;
    end

    always_ff @(posedge result_clk) begin
      result_data <= sum6[p];
    end

    assign line6[p] = line_last;
    assign egress6[p] = egress_last;
    assign delay6[p] = delay_last;
    assign owed6[p] = owed_last;
    assign result[p] = result_data;
  end

  // accumulate banks: line bit 0 selects the bank, bits 7:1 the row
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic read0;
    logic read1;
    logic read_enable;
    logic [6:0] read_row;
    logic write0;
    logic write1;
    logic write_enable;
    logic [6:0] write_row;
    logic [127:0] write_data;

    assign read0 = cmd0_valid & (cmd0_opsel == are_pkg::OPSEL_BANK || cmd0_opsel == are_pkg::OPSEL_SEND) & (cmd0_line[0] == 1'(b));
    assign read1 = cmd1_valid & (cmd1_opsel == are_pkg::OPSEL_BANK || cmd1_opsel == are_pkg::OPSEL_SEND) & (cmd1_line[0] == 1'(b));
    assign read_enable = read0 | read1;
    assign read_row = read1 ? cmd1_line[7:1] : cmd0_line[7:1];

    assign write0 = valid6[0] & (line6[0][0] == 1'(b));
    assign write1 = valid6[1] & (line6[1][0] == 1'(b));
    assign write_enable = write0 | write1;
    assign write_row = write1 ? line6[1][7:1] : line6[0][7:1];
    assign write_data = write1 ? sum6[1] : sum6[0];

    are_ram_128x64 u_low (
      .clk(core_clk),
      .read_enable(read_enable),
      .read_address(read_row),
      .read_data(bank_read_data[b][63:0]),
      .write_enable(write_enable),
      .write_address(write_row),
      .write_data(write_data[63:0])
    );

    are_ram_128x64 u_high (
      .clk(core_clk),
      .read_enable(read_enable),
      .read_address(read_row),
      .read_data(bank_read_data[b][127:64]),
      .write_enable(write_enable),
      .write_address(write_row),
      .write_data(write_data[127:64])
    );
  end

  // egress queues (end of cycle 6); an owed sum stays in the bank
  logic [1:0] leaves6;

  assign leaves6 = valid6 & ~owed6;

  are_slice_egress u_egress0 (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .write0(leaves6[0] & ~egress6[0]),
    .delay0(delay6[0]),
    .sum0(sum6[0]),
    .write1(leaves6[1] & ~egress6[1]),
    .delay1(delay6[1]),
    .sum1(sum6[1]),
    .lanes(tx0_lanes)
  );

  are_slice_egress u_egress1 (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .write0(leaves6[0] & egress6[0]),
    .delay0(delay6[0]),
    .sum0(sum6[0]),
    .write1(leaves6[1] & egress6[1]),
    .delay1(delay6[1]),
    .sum1(sum6[1]),
    .lanes(tx1_lanes)
  );

endmodule
