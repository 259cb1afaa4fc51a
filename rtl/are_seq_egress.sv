module are_seq_egress
  import are_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [1:0]       reserve_valid,
  input  logic [1:0][1:0]  reserve_delay,
  input  logic [1:0][16:0] reserve_header,
  input  logic             side_valid,
  input  logic [16:0]      side_header,
  input  logic [5:0]       tile,
  input  logic [1:0]       epoch,
  input  logic [5:0][3:0]  owed,
  output logic             free_one,
  output logic             free_two,
  output logic [1:0]       slot_first,
  output logic [1:0]       slot_second,
  output logic             depart_valid,
  output logic [2:0]       depart_partner,
  output logic [2:0]       depart_count,
  output logic             depart_credit_flit,
  output logic             refund,
  output logic             tx_valid,
  output logic [31:0]      tx_hdr,
  output logic             busy
);

  // Slot k holds the flit that reaches the tx register k cycles from now. A
  // reservation of the decision register with delay d lands in slot 4 + d.
  // A barrier or credit flit lands in slot 8, one past the last slot that the
  // decision of its own cycle can take, so it never meets a sum.
  localparam int SLOTS = 8;

  logic [SLOTS:1] slot_valid_q;
  logic [SLOTS:1][16:0] slot_header_q;
  logic [SLOTS:1] slot_valid_d;

  always_comb begin
    for (int k = 1; k < SLOTS; k++) begin
      slot_valid_d[k] = slot_valid_q[k + 1];
    end
    slot_valid_d[SLOTS] = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (reserve_valid[i]) begin
        slot_valid_d[4 + 32'(reserve_delay[i])] = 1'b1;
      end
    end
    if (side_valid) begin
      slot_valid_d[SLOTS] = 1'b1;
    end
  end

  // The headers shift and take their writes in the register itself: a
  // next-state net would equal the output of the slot above, and synthesis
  // would name the flops after it. The last slot holds no header without a
  // flit, since a bit that only a flit could set would be held as a constant
  // by synthesis and the RTL comparison could not pair it.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= '0;
    end else begin
      slot_valid_q <= slot_valid_d;
    end
    for (int k = 1; k < SLOTS; k++) begin
      slot_header_q[k] <= slot_header_q[k + 1];
    end
    for (int i = 0; i < 2; i++) begin
      if (reserve_valid[i]) begin
        slot_header_q[4 + 32'(reserve_delay[i])] <= reserve_header[i];
      end
    end
    slot_header_q[SLOTS] <= side_valid ? side_header : '0;
  end

  // free slots of the window seen by the decision: delays 0 to 3
  logic [2:0] reserved_now;
  logic [3:0] free;

  always_comb begin
    reserved_now = '0;
    for (int i = 0; i < 2; i++) begin
      if (reserve_valid[i] && reserve_delay[i] != 2'd0) begin
        reserved_now[reserve_delay[i] - 2'd1] = 1'b1;
      end
    end
  end

  assign free[0] = !slot_valid_q[6] && !reserved_now[0];
  assign free[1] = !slot_valid_q[7] && !reserved_now[1];
  assign free[2] = !slot_valid_q[8] && !reserved_now[2];
  assign free[3] = !side_valid;

  always_comb begin
    int found;
    found = 0;
    slot_first = 2'd3;
    slot_second = 2'd3;
    for (int k = 0; k < 4; k++) begin
      if (free[k]) begin
        if (found == 0) begin
          slot_first = 2'(k);
        end else if (found == 1) begin
          slot_second = 2'(k);
        end
        found = found + 1;
      end
    end
    free_one = found >= 1;
    free_two = found >= 2;
  end

  // header assembly one cycle ahead of the tx register
  logic [2:0] next_kind;
  logic [2:0] next_round;
  logic next_seq;
  logic [7:0] next_line;
  logic next_result;
  logic [3:0] next_owed;
  logic [5:0] next_dst;
  logic [1:0] next_epoch;
  logic fresh;
  logic empty_credit;
  logic send;

  assign next_kind = slot_header_q[1][2:0];
  assign next_round = slot_header_q[1][5:3];
  assign next_seq = slot_header_q[1][6];
  assign next_line = slot_header_q[1][14:7];
  assign next_epoch = slot_header_q[1][16:15];
  assign next_result = next_kind == KIND_RESULT;
  assign next_owed = owed[next_round];
  assign next_dst = next_result ? tile : tile ^ (6'd1 << next_round);

  // a flit decided before an epoch change leaves with its own epoch and no credits
  assign fresh = next_epoch == epoch;
  assign depart_valid = slot_valid_q[1] && !next_result && fresh;
  assign depart_partner = next_round;
  assign depart_count = (next_owed > 4'd7) ? 3'd7 : next_owed[2:0];
  assign depart_credit_flit = next_kind == KIND_CREDIT;

  // A partial to the same partner can leave between the request of a credit
  // flit and its slot and take every owed credit, and an epoch change clears
  // them. The credit flit is then not sent and its egress credit is returned.
  assign empty_credit = depart_credit_flit && !(depart_valid && next_owed != 4'd0);
  assign send = slot_valid_q[1] && !empty_credit;
  assign refund = slot_valid_q[1] && empty_credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
      tx_hdr <= '0;
    end else begin
      tx_valid <= send;
      if (send) begin
        tx_hdr <= {depart_valid ? depart_count : 3'd0, next_epoch, next_dst, tile, next_line, next_seq, next_round, next_kind};
      end else begin
        tx_hdr <= '0;
      end
    end
  end

  assign busy = (|slot_valid_q) | tx_valid;

endmodule
