module are_seq_barrier (
  input  logic            clk,
  input  logic            rst,
  input  logic            arrive,
  input  logic [1:0]      receive_valid,
  input  logic [1:0][2:0] receive_round,
  input  logic [1:0]      receive_seq,
  input  logic            send_grant,
  input  logic [1:0][2:0] check_round,
  input  logic [1:0]      check_seq,
  output logic [1:0]      check_passed,
  output logic [1:0]      check_duplicate,
  output logic            send_request,
  output logic [2:0]      send_round,
  output logic            send_seq,
  output logic            done,
  output logic            overrun,
  output logic            in_flight,
  output logic            busy
);

  logic seq_q;
  logic [2:0] round_q;
  logic send_q;
  logic [5:0] current_q;
  logic [5:0] next_q;

  // flits received in the decision register
  logic [5:0] current_new;
  logic [5:0] next_new;

  always_comb begin
    current_new = '0;
    next_new = '0;
    for (int n = 0; n < 2; n++) begin
      if (receive_valid[n] && receive_round[n] < 3'd6) begin
        if (receive_seq[n] == seq_q) begin
          current_new[receive_round[n]] = 1'b1;
        end else begin
          next_new[receive_round[n]] = 1'b1;
        end
      end
    end
  end

  // cycle-1 checks
  logic [5:0] current_seen;
  logic [5:0] next_seen;

  assign current_seen = current_q | current_new;
  assign next_seen = next_q | next_new;

  for (genvar n = 0; n < 2; n++) begin : g_check
    logic [5:0] seen;
    assign check_passed[n] = in_flight ? (check_seq[n] == seq_q && check_round[n] < round_q) : check_seq[n] != seq_q;
    assign seen = (check_seq[n] == seq_q) ? current_seen : next_seen;
    assign check_duplicate[n] = check_round[n] < 3'd6 && seen[check_round[n]];
  end

  // the next round is taken only after this tile's own flit of the round has a slot
  logic sending;
  logic step;

  assign sending = send_q && !send_grant;
  assign step = in_flight && !sending && current_seen[round_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_q <= 1'b0;
      round_q <= '0;
      send_q <= 1'b0;
      in_flight <= 1'b0;
      current_q <= '0;
      next_q <= '0;
      done <= 1'b0;
      overrun <= 1'b0;
    end else begin
      done <= 1'b0;
      overrun <= arrive && in_flight;
      send_q <= sending;
      current_q <= current_seen;
      next_q <= next_seen;
      if (arrive && !in_flight) begin
        in_flight <= 1'b1;
        round_q <= 3'd0;
        send_q <= 1'b1;
      end else if (step) begin
        if (round_q == 3'd5) begin
          done <= 1'b1;
          in_flight <= 1'b0;
          seq_q <= !seq_q;
          round_q <= 3'd0;
          current_q <= next_seen;
          next_q <= '0;
        end else begin
          current_q[round_q] <= 1'b0;
          round_q <= round_q + 3'd1;
          send_q <= 1'b1;
        end
      end
    end
  end

  assign send_request = sending;
  assign send_round = round_q;
  assign send_seq = seq_q;
  assign busy = in_flight | send_q;

endmodule
