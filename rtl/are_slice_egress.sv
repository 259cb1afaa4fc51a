module are_slice_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         write0,
  input  logic [1:0]   delay0,
  input  logic [127:0] sum0,
  input  logic         write1,
  input  logic [1:0]   delay1,
  input  logic [127:0] sum1,
  output logic [127:0] lanes
);

  // The slot that leaves at an edge is slot_now, and a sum that waits d slots
  // goes to slot_now + d modulo 3. A sum that waits 3 slots reuses the slot that
  // leaves on the same edge, so three slots are enough.
  logic [1:0] slot_now;
  logic [2:0] slot_full;
  logic [2:0][127:0] slot_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_now <= 2'd0;
    end else if (slot_now == 2'd2) begin
      slot_now <= 2'd0;
    end else begin
      slot_now <= slot_now + 2'd1;
    end
  end

  // target slot of each sum
  logic [2:0] target0;
  logic [2:0] target1;

  assign target0 = slot_select(slot_now, delay0);
  assign target1 = slot_select(slot_now, delay1);

  // slot writes
  logic queue0;
  logic queue1;
  logic [2:0] slot_write;
  logic [2:0] slot_clk;

  assign queue0 = write0 & (delay0 != 2'd0);
  assign queue1 = write1 & (delay1 != 2'd0);

  for (genvar k = 0; k < 3; k++) begin : g_slot
    assign slot_write[k] = (queue0 & target0[k]) | (queue1 & target1[k]);

    are_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_write[k]),
      .test_enable(scan_en),
      .gated_clk(slot_clk[k])
    );

    logic [127:0] data;

    always_ff @(posedge slot_clk[k]) begin
      data <= (queue1 & target1[k]) ? sum1 : sum0;
    end

    assign slot_data[k] = data;

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_full[k] <= 1'b0;
      end else begin
        slot_full[k] <= slot_write[k] | (slot_full[k] & (slot_now != 2'(k)));
      end
    end
  end

  // output register, zero in a slot that no sum has reserved
  logic direct0;
  logic direct1;
  logic leave;
  logic lanes_busy;
  logic lanes_clk;
  logic [127:0] lanes_next;

  assign direct0 = write0 & (delay0 == 2'd0) & ~rst;
  assign direct1 = write1 & (delay1 == 2'd0) & ~rst;
  assign leave = slot_full[slot_now] & ~rst;

  always_comb begin
    if (direct0) begin
      lanes_next = sum0;
    end else if (direct1) begin
      lanes_next = sum1;
    end else if (leave) begin
      lanes_next = slot_data[slot_now];
    end else begin
      lanes_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lanes_busy <= 1'b0;
    end else begin
      lanes_busy <= direct0 | direct1 | leave;
    end
  end

  // the register clears in the cycle after its last sum, and during reset
  are_clock_gate u_lanes_gate (
    .clk(clk),
    .enable(direct0 | direct1 | leave | lanes_busy | rst),
    .test_enable(scan_en),
    .gated_clk(lanes_clk)
  );

  always_ff @(posedge lanes_clk) begin
    lanes <= lanes_next;
  end

  function automatic logic [2:0] slot_select(input logic [1:0] now, input logic [1:0] delay);
    logic [2:0] index;
    index = {1'b0, now} + {1'b0, delay};
    if (index >= 3'd3) begin
      index = index - 3'd3;
    end
    slot_select = 3'b001 << index;
  endfunction

endmodule
