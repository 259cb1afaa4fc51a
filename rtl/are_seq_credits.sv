module are_seq_credits (
  input  logic            clk,
  input  logic            rst,
  input  logic            clear,
  input  logic            enable,
  input  logic [1:0]      tx_credit,
  input  logic [1:0][1:0] egress_use,
  input  logic [1:0]      egress_refund,
  input  logic [1:0]      egress_hold,
  output logic [1:0]      egress_have1,
  output logic [1:0]      egress_have2,
  output logic [1:0]      egress_have3,
  output logic [1:0]      egress_room1,
  output logic [1:0]      egress_room2,
  input  logic [5:0][1:0] partner_use,
  input  logic [5:0]      partner_hold,
  output logic [5:0]      partner_have1,
  output logic [5:0]      partner_have2,
  output logic [5:0]      partner_room1,
  output logic [5:0]      partner_room2,
  input  logic [1:0]      gain_valid,
  input  logic [1:0][2:0] gain_partner,
  input  logic [1:0][2:0] gain_count,
  input  logic [5:0][1:0] owe_add,
  input  logic [1:0]      depart_valid,
  input  logic [1:0][2:0] depart_partner,
  input  logic [1:0][2:0] depart_count,
  input  logic [1:0]      depart_credit_flit,
  output logic [5:0][3:0] owed,
  input  logic [5:0]      flit_grant,
  output logic [5:0]      flit_request
);

  localparam int EGRESS_MAX = 31;
  localparam int OWED_WAIT = 16;

  // a count that reaches need, from its flags for 1 to 5
  function automatic logic reaches(input logic [5:1] at_least, input logic signed [4:0] need);
    if (need <= 5'sd0) begin
      reaches = 1'b1;
    end else begin
      reaches = at_least[3'(need)];
    end
  endfunction

  // egress credits per link
  for (genvar l = 0; l < 2; l++) begin : g_egress
    logic [4:0] count_q;
    logic [6:1] at_least_q;
    logic [5:0] sum;
    logic [4:0] count_d;

    assign sum = 6'(count_q) + 6'(tx_credit[l]) + 6'(egress_refund[l]) - 6'(egress_use[l]);
    assign count_d = (sum > 6'(EGRESS_MAX)) ? 5'(EGRESS_MAX) : sum[4:0];

    always_ff @(posedge clk) begin
      if (rst || !enable) begin
        count_q <= '0;
        at_least_q <= '0;
      end else begin
        count_q <= count_d;
        for (int k = 1; k <= 6; k++) begin
          at_least_q[k] <= 32'(count_d) >= k;
        end
      end
    end

    // The decision of the cycle before is not yet in the count, and the
    // count reads 0 from the first cycle that the link is not ready, although
    // the register clears only at its end.
    logic [6:1] usable;

    assign usable = at_least_q & {6{enable}};

    always_comb begin
      case (egress_use[l])
        2'd0: {egress_have3[l], egress_have2[l], egress_have1[l]} = usable[3:1];
        2'd1: {egress_have3[l], egress_have2[l], egress_have1[l]} = usable[4:2];
        2'd2: {egress_have3[l], egress_have2[l], egress_have1[l]} = usable[5:3];
        default: {egress_have3[l], egress_have2[l], egress_have1[l]} = usable[6:4];
      endcase
    end

    // the sums of this cycle see the credit held for the owed send of the next
    always_comb begin
      case (3'(egress_use[l]) + 3'(egress_hold[l]))
        3'd0: {egress_room2[l], egress_room1[l]} = usable[2:1];
        3'd1: {egress_room2[l], egress_room1[l]} = usable[3:2];
        3'd2: {egress_room2[l], egress_room1[l]} = usable[4:3];
        3'd3: {egress_room2[l], egress_room1[l]} = usable[5:4];
        default: {egress_room2[l], egress_room1[l]} = usable[6:5];
      endcase
    end
  end

  // end-to-end credits and owed credits per partner
  for (genvar p = 0; p < 6; p++) begin : g_partner
    localparam logic [3:0] SHARE = (p < 4) ? 4'd11 : 4'd10;
    localparam int LINK = (p < 3) ? 0 : 1;
    logic [3:0] count_q;
    logic [5:1] at_least_q;
    logic [2:0] gain;
    logic [5:0] sum;
    logic [3:0] count_d;
    logic [3:0] owed_q;
    logic [2:0] taken;
    logic departs;
    logic [4:0] owed_sum;
    logic [3:0] owed_d;
    logic [4:0] age_q;
    logic pending_q;

    assign gain = (gain_valid[LINK] && gain_partner[LINK] == 3'(p)) ? gain_count[LINK] : 3'd0;
    assign sum = 6'(count_q) + 6'(gain) - 6'(partner_use[p]);
    assign count_d = (sum > 6'd15) ? 4'd15 : sum[3:0];

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        count_q <= SHARE;
        for (int k = 1; k <= 5; k++) begin
          at_least_q[k] <= 32'(SHARE) >= k;
        end
      end else begin
        count_q <= count_d;
        for (int k = 1; k <= 5; k++) begin
          at_least_q[k] <= 32'(count_d) >= k;
        end
      end
    end

    // The decision of the cycle before is not yet in the count: its spend
    // and the credits it took from a flit's header are forwarded, and the
    // sums of this cycle also see the credit held for the owed send of the
    // next.
    logic signed [4:0] change;
    logic signed [4:0] held_change;

    assign change = 5'(partner_use[p]) - 5'(gain);
    assign held_change = change + 5'(partner_hold[p]);

    always_comb begin
      partner_have1[p] = reaches(at_least_q, change + 5'sd1);
      partner_have2[p] = reaches(at_least_q, change + 5'sd2);
      partner_room1[p] = reaches(at_least_q, held_change + 5'sd1);
      partner_room2[p] = reaches(at_least_q, held_change + 5'sd2);
    end

    // owed credits leave in the header of each flit to the partner
    assign departs = depart_valid[LINK] && depart_partner[LINK] == 3'(p);
    assign taken = departs ? depart_count[LINK] : 3'd0;
    assign owed_sum = 5'(owed_q) - 5'(taken) + 5'(owe_add[p]);
    assign owed_d = (owed_sum > 5'd15) ? 4'd15 : owed_sum[3:0];

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        owed_q <= '0;
        age_q <= '0;
        pending_q <= 1'b0;
      end else begin
        owed_q <= owed_d;
        if (owed_d == 4'd0 || departs) begin
          age_q <= '0;
        end else if (age_q < 5'(OWED_WAIT)) begin
          age_q <= age_q + 5'd1;
        end
        if (flit_grant[p]) begin
          pending_q <= 1'b1;
        end else if (departs && depart_credit_flit[LINK]) begin
          pending_q <= 1'b0;
        end
      end
    end

    assign owed[p] = owed_q;
    assign flit_request[p] = owed_q != 4'd0 && age_q == 5'(OWED_WAIT) && !pending_q && !flit_grant[p];
  end

endmodule
