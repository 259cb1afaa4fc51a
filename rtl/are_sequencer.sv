module are_sequencer
  import are_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out,
  input  logic        rx0_valid,
  input  logic [31:0] rx0_hdr,
  input  logic        rx1_valid,
  input  logic [31:0] rx1_hdr,
  output logic        rx0_credit,
  output logic        rx0_hold,
  output logic        rx1_credit,
  output logic        rx1_hold,
  input  logic        cfg_enable,
  input  logic [5:0]  cfg_tile,
  input  logic [1:0]  cfg_epoch,
  input  logic [8:0]  cfg_lines,
  input  logic        tx0_credit,
  input  logic        tx1_credit,
  input  logic        barrier_arrive,
  output logic        barrier_done,
  output logic        cmd0_valid,
  output logic        cmd1_valid,
  output logic        cmd0_drain,
  output logic        cmd1_drain,
  output logic [2:0]  cmd0_opsel,
  output logic [2:0]  cmd1_opsel,
  output logic [7:0]  cmd0_line,
  output logic [7:0]  cmd1_line,
  output logic        cmd0_egress,
  output logic        cmd1_egress,
  output logic [1:0]  cmd0_delay,
  output logic [1:0]  cmd1_delay,
  output logic        cmd0_owed,
  output logic        cmd1_owed,
  output logic        park_valid,
  output logic        park_link,
  output logic [5:0]  park_entry,
  output logic [5:0]  drain_entry,
  output logic        tx0_valid,
  output logic        tx1_valid,
  output logic [31:0] tx0_hdr,
  output logic [31:0] tx1_hdr,
  output logic [7:0]  ev_drop,
  output logic [1:0]  ev_drops,
  output logic [1:0]  ev_holds,
  output logic        ev_accept0,
  output logic        ev_accept1,
  output logic        ev_park,
  output logic [1:0]  ev_result,
  output logic        st_idle,
  output logic        st_barrier,
  output logic        st_quiet
);

  // late class of a load or partial, known after the flag lookup
  localparam logic [1:0] CLASS_DROP = 2'd0;
  localparam logic [1:0] CLASS_IN_ORDER = 2'd1;
  localparam logic [1:0] CLASS_EARLY = 2'd2;

  // inputs of the response that are ready before the flag lookup
  typedef struct packed {
    logic [1:0] flit;
    logic [1:0] parkable;
    logic [1:0] clear;
    logic same_bank;
    logic pool;
    logic priority_link;
  } early_t;

  typedef struct packed {
    logic [1:0] accept;
    logic [1:0] park;
    logic [1:0] hold;
    logic lost;
  } outcome_t;

  function automatic outcome_t resolve(input logic [1:0] class0, input logic [1:0] class1, input early_t e);
    logic [1:0] in_order;
    logic [1:0] early;
    logic [1:0] ok;
    logic conflict;
    logic [1:0] want_park;
    outcome_t o;

    in_order[0] = class0 == CLASS_IN_ORDER;
    in_order[1] = class1 == CLASS_IN_ORDER;
    early[0] = class0 == CLASS_EARLY;
    early[1] = class1 == CLASS_EARLY;

    // two flits of one bank: the priority link takes it
    ok = e.flit & in_order & e.clear;
    conflict = ok[0] && ok[1] && e.same_bank;
    o.accept[0] = ok[0] && !(conflict && e.priority_link);
    o.accept[1] = ok[1] && !(conflict && !e.priority_link);
    o.lost = conflict;

    // one park port
    want_park = e.flit & e.parkable & (in_order | early) & ~o.accept;
    if (want_park[0] && want_park[1]) begin
      o.park[0] = !e.priority_link && e.pool;
      o.park[1] = e.priority_link && e.pool;
      o.lost = o.lost || e.pool;
    end else begin
      o.park = want_park & {2{e.pool}};
    end

    o.hold[0] = e.flit[0] && class0 != CLASS_DROP && !o.accept[0] && !o.park[0];
    o.hold[1] = e.flit[1] && class1 != CLASS_DROP && !o.accept[1] && !o.park[1];
    return o;
  endfunction

  // fields of a pipe operation, built for the incoming flit and for the
  // internal operation alike so that the outcome only selects between them
  typedef struct packed {
    logic [7:0] line;
    logic [2:0] round;
    logic seq;
    logic link;
    logic egress;
    logic [2:0] opsel;
    logic owes;
    logic needs_credit;
    logic paired;
  } pipe_t;

  function automatic logic [2:0] operand_select(input logic [7:0] line_in, input logic [1:0] valid3, input logic [1:0][7:0] line3, input logic [1:0] valid4, input logic [1:0][7:0] line4);
    if (valid3[0] && line3[0] == line_in) begin
      operand_select = OPSEL_SUM0;
    end else if (valid3[1] && line3[1] == line_in) begin
      operand_select = OPSEL_SUM1;
    end else if (valid4[0] && line4[0] == line_in) begin
      operand_select = OPSEL_RESULT0;
    end else if (valid4[1] && line4[1] == line_in) begin
      operand_select = OPSEL_RESULT1;
    end else begin
      operand_select = OPSEL_BANK;
    end
  endfunction

  // Flags written by an operation. Round 6 is the result: when it leaves the
  // line goes idle with its seq toggled, otherwise the line stays owed at 6.
  function automatic logic [6:0] written_flags(input logic [2:0] round_in, input logic seq_in, input logic link_in, input logic sends);
    if (round_in == 3'd6 && sends) begin
      written_flags = {1'b0, link_in, !seq_in, 3'd0, 1'b0};
    end else begin
      written_flags = {!sends, link_in, seq_in, round_in, 1'b1};
    end
  endfunction

  // scan chains are stitched after synthesis, and the sequencer has no reset synchronizer for test_mode to bypass
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic scan_unused;
  assign scan_unused = test_mode ^ (^scan_in);
  // verilator lint_on UNUSEDSIGNAL

  // local reset
  logic rst;

  always_ff @(posedge core_clk) begin
    rst <= core_rst;
  end

  // applied configuration and pin pulses, registered here
  logic enable_q;
  logic [5:0] tile_q;
  logic [1:0] epoch_q;
  logic [8:0] limit_q;
  logic [1:0] tx_credit_q;
  logic arrive_q;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      tile_q <= '0;
      epoch_q <= '0;
      limit_q <= '0;
      tx_credit_q <= '0;
      arrive_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
      tile_q <= cfg_tile;
      epoch_q <= cfg_epoch;
      limit_q <= (32'(cfg_lines) > LINES) ? 9'(LINES) : cfg_lines;
      tx_credit_q <= {tx1_credit, tx0_credit};
      arrive_q <= barrier_arrive;
    end
  end

  // epoch change
  logic [1:0] epoch_last_q;
  logic epoch_clear;
  logic clear;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      epoch_last_q <= '0;
    end else begin
      epoch_last_q <= epoch_q;
    end
  end

  // The first cycle of a new epoch clears the protocol state at its end, and
  // every flit presented in it is held, so that no decision is taken against
  // the state being cleared. The clear also wins over the flag, tag, credit
  // and barrier updates of the decision register in that cycle.
  assign epoch_clear = epoch_q != epoch_last_q;
  assign clear = rst || epoch_clear;

  // decision register (cycle 2)
  logic [1:0] op_valid_q;
  logic [1:0] op_drain_q;
  (* keep *) logic [1:0][7:0] op_line_q;
  (* keep *) logic [1:0][7:0] write_line_q;
  logic [1:0][2:0] op_round_q;
  logic [1:0] op_seq_q;
  logic [1:0] op_link_q;
  logic [1:0] op_sends_q;
  logic [1:0] op_paired_q;
  logic [1:0] op_owes_q;
  logic [1:0] op_credit_q;
  logic [1:0] op_egress_q;
  logic [1:0][1:0] op_delay_q;
  logic [5:0] drain_entry_q;
  logic paired_valid_q;
  logic [5:0] paired_entry_q;
  logic park_valid_q;
  logic [5:0] park_entry_q;
  logic [7:0] park_line_q;
  logic [2:0] park_round_q;
  logic park_seq_q;
  logic park_ready_q;
  logic park_load_link_q;
  logic [1:0] side_valid_q;
  logic [1:0] side_barrier_q;
  logic [1:0][16:0] side_header_q;
  logic [5:0] flit_grant_q;
  logic [1:0] live_q;
  logic [1:0] partial_q;
  logic [1:0] paired_q;
  logic [1:0] barrier_q;
  logic [1:0] credit_q;
  logic [1:0][6:0] fail_q;
  logic [1:0] hold_q;
  logic [1:0] accept_q;
  logic [1:0][2:0] round_q;
  logic [1:0] seq_q;
  logic [1:0][2:0] credits_q;
  logic [1:0] present_q;
  logic epoch_clear_q;
  logic priority_q;

  // line history of both pipes, two to four cycles back
  logic [1:0] history2_valid;
  logic [1:0][7:0] history2_line;
  logic [1:0] history3_valid;
  logic [1:0][7:0] history3_line;
  logic [1:0] history4_valid;
  logic [1:0][7:0] history4_line;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      history2_valid <= '0;
      history3_valid <= '0;
      history4_valid <= '0;
    end else begin
      history2_valid <= op_valid_q;
      history3_valid <= history2_valid;
      history4_valid <= history3_valid;
    end
    history2_line <= write_line_q;
    history3_line <= history2_line;
    history4_line <= history3_line;
  end

  // cycle 2: flags, headers and credit use of the decision register
  logic [1:0][6:0] op_flags;
  logic [1:0] op_result;
  logic [1:0][16:0] op_header;

  for (genvar n = 0; n < 2; n++) begin : g_written
    logic [2:0] kind_out;

    assign op_flags[n] = written_flags(op_round_q[n], op_seq_q[n], op_link_q[n], op_sends_q[n]);
    assign op_result[n] = op_round_q[n] == 3'd6;
    assign kind_out = op_result[n] ? KIND_RESULT : op_paired_q[n] ? KIND_PAIRED : KIND_PARTIAL;

    // a flit decided before an epoch change carries the epoch it was decided in
    assign op_header[n] = {epoch_last_q, op_line_q[n], op_seq_q[n], op_result[n] ? 3'd0 : op_round_q[n], kind_out};
  end

  // header fields
  logic [1:0] rx_valid;
  logic [1:0][31:0] rx_hdr;
  logic [1:0][2:0] kind;
  logic [1:0][2:0] round;
  logic [1:0] seq;
  logic [1:0][7:0] line;
  logic [1:0][5:0] src;
  logic [1:0][5:0] dst;
  logic [1:0][1:0] epoch;
  logic [1:0][2:0] credits;

  logic [1:0] rx_live;

  assign rx_valid = {rx1_valid, rx0_valid};
  assign rx_hdr = {rx1_hdr, rx0_hdr};
  assign rx_live = rx_valid & ~{2{epoch_clear}};

  for (genvar n = 0; n < 2; n++) begin : g_fields
    assign kind[n] = rx_hdr[n][HDR_KIND_LSB +: 3];
    assign round[n] = rx_hdr[n][HDR_ROUND_LSB +: 3];
    assign seq[n] = rx_hdr[n][HDR_SEQ_BIT];
    assign line[n] = rx_hdr[n][HDR_LINE_LSB +: 8];
    assign src[n] = rx_hdr[n][HDR_SRC_LSB +: 6];
    assign dst[n] = rx_hdr[n][HDR_DST_LSB +: 6];
    assign epoch[n] = rx_hdr[n][HDR_EPOCH_LSB +: 2];
    assign credits[n] = rx_hdr[n][HDR_CREDITS_LSB +: 3];
  end

  // flag table and owed-line scan
  logic [1:0][6:0] table_flags;
  logic owed_scan_valid;
  logic [7:0] owed_scan_line;
  logic [2:0] owed_scan_round;
  logic owed_scan_seq;
  logic owed_scan_link;
  logic any_active;

  are_seq_flags u_flags (
    .clk(core_clk),
    .rst(clear),
    .scan_en(scan_en),
    .read0_line(line[0]),
    .read1_line(line[1]),
    .read0_flags(table_flags[0]),
    .read1_flags(table_flags[1]),
    .write0_valid(op_valid_q[0]),
    .write0_line(write_line_q[0]),
    .write0_flags(op_flags[0]),
    .write1_valid(op_valid_q[1]),
    .write1_line(write_line_q[1]),
    .write1_flags(op_flags[1]),
    .owed_valid(owed_scan_valid),
    .owed_line(owed_scan_line),
    .owed_round(owed_scan_round),
    .owed_seq(owed_scan_seq),
    .owed_link(owed_scan_link),
    .any_active(any_active)
  );

  // owed-send candidate, read from the table in the cycle before
  logic owed_valid_q;
  logic [7:0] owed_line_q;
  logic [2:0] owed_round_q;
  logic owed_seq_q;
  logic owed_link_q;

  always_ff @(posedge core_clk) begin
    if (clear) begin
      owed_valid_q <= 1'b0;
    end else begin
      owed_valid_q <= owed_scan_valid;
    end
    owed_line_q <= owed_scan_line;
    owed_round_q <= owed_scan_round;
    owed_seq_q <= owed_scan_seq;
    owed_link_q <= owed_scan_link;
  end

  // early-arrival tags
  logic [1:0] duplicate;
  logic owed_pair;
  logic [5:0] owed_pair_entry;
  logic [5:0] free_low;
  logic [5:0] free_high;
  logic free_one;
  logic free_two;
  logic [1:0] candidate_valid;
  logic [1:0] drain_pick;
  logic [1:0][5:0] candidate_entry;
  logic [1:0][7:0] candidate_line;
  logic [1:0][2:0] candidate_round;
  logic [1:0] candidate_seq;
  logic [1:0] candidate_load_link;
  logic any_entry;

  are_seq_tags u_tags (
    .clk(core_clk),
    .rst(clear),
    .park_valid(park_valid_q),
    .park_entry(park_entry_q),
    .park_line(park_line_q),
    .park_round(park_round_q),
    .park_seq(park_seq_q),
    .park_ready(park_ready_q),
    .park_load_link(park_load_link_q),
    .drain_valid(|op_drain_q),
    .drain_link(op_drain_q[1]),
    .drain_entry(drain_entry_q),
    .drain_now(drain_pick),
    .advance_valid(op_valid_q & ~op_result),
    .advance_owed(~op_sends_q),
    .advance_line(write_line_q),
    .advance_round(op_round_q),
    .advance_seq(op_seq_q),
    .advance_load_link(op_link_q),
    .paired_valid(paired_valid_q),
    .paired_entry(paired_entry_q),
    .find_line(line),
    .find_round(round),
    .find_seq(seq),
    .find_hit(duplicate),
    .owed_valid(owed_scan_valid),
    .owed_line(owed_scan_line),
    .owed_round(owed_scan_round),
    .owed_seq(owed_scan_seq),
    .owed_pair(owed_pair),
    .owed_pair_entry(owed_pair_entry),
    .free_low(free_low),
    .free_high(free_high),
    .free_one(free_one),
    .free_two(free_two),
    .candidate_valid(candidate_valid),
    .candidate_entry(candidate_entry),
    .candidate_line(candidate_line),
    .candidate_round(candidate_round),
    .candidate_seq(candidate_seq),
    .candidate_load_link(candidate_load_link),
    .any_valid(any_entry)
  );

  // credit use of the decision register
  logic [1:0][1:0] egress_use;
  logic [5:0][1:0] partner_use;
  logic [5:0][1:0] owe_add;
  logic [1:0][6:0] drop_code;
  logic [1:0] line_drop;
  logic [1:0] dropped;
  logic [1:0] gain_valid;
  logic [1:0] barrier_taken;
  logic [1:0] accepted;

  for (genvar n = 0; n < 2; n++) begin : g_drop
    always_comb begin
      drop_code[n] = '0;
      for (int k = 0; k < 7; k++) begin
        if (fail_q[n][k] && drop_code[n] == '0) begin
          drop_code[n][k] = 1'b1;
        end
      end
    end

    // only a drop by the line check takes the credits field
    assign dropped[n] = |fail_q[n];
    assign line_drop[n] = drop_code[n][ERR_LINE];
    assign gain_valid[n] = live_q[n] && (partial_q[n] || paired_q[n] || barrier_q[n] || credit_q[n]) && !hold_q[n] && (!dropped[n] || drop_code[n][ERR_LINE]);
    assign barrier_taken[n] = live_q[n] && barrier_q[n] && !dropped[n];
    assign accepted[n] = accept_q[n] || (live_q[n] && (barrier_q[n] || credit_q[n]) && !dropped[n]);
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      egress_use[l] = 2'(side_valid_q[l]);
      for (int n = 0; n < 2; n++) begin
        egress_use[l] = egress_use[l] + 2'(op_valid_q[n] && op_sends_q[n] && op_egress_q[n] == l[0]);
      end
    end
    for (int p = 0; p < 6; p++) begin
      partner_use[p] = '0;
      owe_add[p] = '0;
      for (int n = 0; n < 2; n++) begin
        partner_use[p] = partner_use[p] + 2'(op_valid_q[n] && op_credit_q[n] && op_round_q[n] == 3'(p));
        owe_add[p] = owe_add[p] + 2'(op_valid_q[n] && op_owes_q[n] && op_round_q[n] == 3'(p + 1));
        owe_add[p] = owe_add[p] + 2'(partial_q[n] && line_drop[n] && round_q[n] == 3'(p));
      end
    end
  end

  // credits
  logic [1:0] egress_have1;
  logic [1:0] egress_have2;
  logic [1:0] egress_have3;
  logic [1:0] egress_room1;
  logic [1:0] egress_room2;
  logic [1:0] egress_hold;
  logic [5:0] partner_have1;
  logic [5:0] partner_have2;
  logic [5:0] partner_room1;
  logic [5:0] partner_room2;
  logic [5:0] partner_hold;
  logic [5:0][3:0] owed;
  logic [5:0] flit_request;
  logic [1:0] depart_valid;
  logic [1:0][2:0] depart_partner;
  logic [1:0][2:0] depart_count;
  logic [1:0] depart_credit_flit;
  logic [1:0] egress_refund;

  are_seq_credits u_credits (
    .clk(core_clk),
    .rst(rst),
    .clear(epoch_clear),
    .enable(enable_q),
    .tx_credit(tx_credit_q),
    .egress_use(egress_use),
    .egress_refund(egress_refund),
    .egress_hold(egress_hold),
    .egress_have1(egress_have1),
    .egress_have2(egress_have2),
    .egress_have3(egress_have3),
    .egress_room1(egress_room1),
    .egress_room2(egress_room2),
    .partner_use(partner_use),
    .partner_hold(partner_hold),
    .partner_have1(partner_have1),
    .partner_have2(partner_have2),
    .partner_room1(partner_room1),
    .partner_room2(partner_room2),
    .gain_valid(gain_valid),
    .gain_partner(round_q),
    .gain_count(credits_q),
    .owe_add(owe_add),
    .depart_valid(depart_valid),
    .depart_partner(depart_partner),
    .depart_count(depart_count),
    .depart_credit_flit(depart_credit_flit),
    .owed(owed),
    .flit_grant(flit_grant_q),
    .flit_request(flit_request)
  );

  // barrier
  logic [1:0] barrier_passed;
  logic [1:0] barrier_duplicate;
  logic barrier_request;
  logic [2:0] barrier_send_round;
  logic barrier_send_seq;
  logic barrier_overrun;
  logic barrier_busy;

  are_seq_barrier u_barrier (
    .clk(core_clk),
    .rst(clear),
    .arrive(arrive_q),
    .receive_valid(barrier_taken),
    .receive_round(round_q),
    .receive_seq(seq_q),
    .send_grant(|(side_valid_q & side_barrier_q)),
    .check_round(round),
    .check_seq(seq),
    .check_passed(barrier_passed),
    .check_duplicate(barrier_duplicate),
    .send_request(barrier_request),
    .send_round(barrier_send_round),
    .send_seq(barrier_send_seq),
    .done(barrier_done),
    .overrun(barrier_overrun),
    .in_flight(st_barrier),
    .busy(barrier_busy)
  );

  // egress slots and headers
  logic [1:0] slot_free_one;
  logic [1:0] slot_free_two;
  logic [1:0][1:0] slot_first;
  logic [1:0][1:0] slot_second;
  logic [1:0] tx_valid;
  logic [1:0][31:0] tx_hdr;
  logic [1:0] egress_busy;

  for (genvar l = 0; l < 2; l++) begin : g_egress
    logic [1:0] reserve_valid;

    assign reserve_valid[0] = op_valid_q[0] && op_sends_q[0] && op_egress_q[0] == l[0];
    assign reserve_valid[1] = op_valid_q[1] && op_sends_q[1] && op_egress_q[1] == l[0];

    are_seq_egress u_egress (
      .clk(core_clk),
      .rst(rst),
      .reserve_valid(reserve_valid),
      .reserve_delay(op_delay_q),
      .reserve_header(op_header),
      .side_valid(side_valid_q[l]),
      .side_header(side_header_q[l]),
      .tile(tile_q),
      .epoch(epoch_q),
      .owed(owed),
      .free_one(slot_free_one[l]),
      .free_two(slot_free_two[l]),
      .slot_first(slot_first[l]),
      .slot_second(slot_second[l]),
      .depart_valid(depart_valid[l]),
      .depart_partner(depart_partner[l]),
      .depart_count(depart_count[l]),
      .depart_credit_flit(depart_credit_flit[l]),
      .refund(egress_refund[l]),
      .tx_valid(tx_valid[l]),
      .tx_hdr(tx_hdr[l]),
      .busy(egress_busy[l])
    );
  end

  assign tx0_valid = tx_valid[0];
  assign tx1_valid = tx_valid[1];
  assign tx0_hdr = tx_hdr[0];
  assign tx1_hdr = tx_hdr[1];

  // room for one or two sums on each egress link, none while a barrier or
  // credit flit waits there for credits
  logic [1:0] side_request;
  logic [1:0] side_wait;
  logic [1:0] room1;
  logic [1:0] room2;

  assign room1 = slot_free_one & egress_room1 & ~side_wait;
  assign room2 = slot_free_two & egress_room2 & ~side_wait;

  // partner credits, indexed by the round of the partial sent: have before
  // the credit held for the next cycle's owed send, room after it
  logic [7:0] partner_have1_round;
  logic [7:0] partner_have2_round;
  logic [7:0] partner_room1_round;
  logic [7:0] partner_room2_round;

  assign partner_have1_round = {2'b00, partner_have1};
  assign partner_have2_round = {2'b00, partner_have2};
  assign partner_room1_round = {2'b00, partner_room1};
  assign partner_room2_round = {2'b00, partner_room2};

  // checks that need only the header
  logic [1:0] is_load;
  logic [1:0] is_partial;
  logic [1:0] is_paired;
  logic [1:0] carries_partial;
  logic [1:0] is_barrier;
  logic [1:0] is_credit;
  logic [1:0] fail_epoch;
  logic [1:0] fail_dest;
  logic [1:0] fail_kind;
  logic [1:0] fail_line;
  logic [1:0] header_fail;

  for (genvar n = 0; n < 2; n++) begin : g_checks
    logic in_range;
    logic from_partner;

    assign is_load[n] = kind[n] == KIND_LOAD;
    assign is_partial[n] = kind[n] == KIND_PARTIAL;
    assign is_paired[n] = kind[n] == KIND_PAIRED;
    assign carries_partial[n] = is_partial[n] || is_paired[n];
    assign is_barrier[n] = kind[n] == KIND_BARRIER;
    assign is_credit[n] = kind[n] == KIND_CREDIT;
    assign in_range = (n == 0) ? round[n] <= 3'd2 : (round[n] >= 3'd3 && round[n] <= 3'd5);
    assign from_partner = src[n] == (tile_q ^ (6'd1 << round[n]));

    assign fail_epoch[n] = epoch[n] != epoch_q;
    assign fail_dest[n] = dst[n] != tile_q;
    assign fail_kind[n] = !(is_load[n] || carries_partial[n] || is_barrier[n] || is_credit[n]) || ((carries_partial[n] || is_barrier[n] || is_credit[n]) && !(in_range && from_partner));
    assign fail_line[n] = (is_load[n] || carries_partial[n]) && {1'b0, line[n]} >= limit_q;
    assign header_fail[n] = fail_epoch[n] || fail_dest[n] || fail_kind[n];
  end

  // flag lookup with the forward of the decision register
  logic [1:0][6:0] flags;
  logic [1:0] flag_active;
  logic [1:0][2:0] flag_round;
  logic [1:0] flag_seq;
  logic [1:0] flag_link;
  logic [1:0] flag_owed;
  logic [1:0][1:0] line_class;
  logic [1:0] passed;
  logic [1:0] not_awaited;

  for (genvar n = 0; n < 2; n++) begin : g_lookup
    logic forward0;
    logic forward1;
    logic current;
    logic left_over;
    logic behind;
    logic due;

    assign forward0 = op_valid_q[0] && op_line_q[0] == line[n];
    assign forward1 = op_valid_q[1] && op_line_q[1] == line[n];
    assign flags[n] = forward0 ? op_flags[0] : forward1 ? op_flags[1] : table_flags[n];
    assign flag_active[n] = flags[n][0];
    assign flag_round[n] = flags[n][3:1];
    assign flag_seq[n] = flags[n][4];
    assign flag_link[n] = flags[n][5];
    assign flag_owed[n] = flags[n][6];

    assign current = flag_active[n] && seq[n] == flag_seq[n];
    assign left_over = !flag_active[n] && seq[n] != flag_seq[n];
    assign behind = (round[n] < flag_round[n] && current) || left_over;
    assign due = round[n] == flag_round[n] && current && !flag_owed[n];
    assign passed[n] = carries_partial[n] && behind;
    assign not_awaited[n] = is_paired[n] && !due;

    // a paired partial is awaited or dropped, never early; a duplicate joins
    // the class here rather than the early inputs, since its lookup is as slow
    always_comb begin
      if (carries_partial[n] && duplicate[n]) begin
        line_class[n] = CLASS_DROP;
      end else if (is_load[n]) begin
        line_class[n] = flag_active[n] ? CLASS_DROP : CLASS_IN_ORDER;
      end else if (is_paired[n]) begin
        line_class[n] = due ? CLASS_IN_ORDER : CLASS_DROP;
      end else begin
        line_class[n] = behind ? CLASS_DROP : due ? CLASS_IN_ORDER : CLASS_EARLY;
      end
    end
  end

  // Holds of each link over the last 16 cycles. The counts of the 15 older
  // cycles are registered, so only the hold of the cycle before is added
  // here. An idle link's window empties, so a yield never outlasts its holds.
  localparam int HOLD_WINDOW = 16;
  localparam int HOLD_YIELD = 4;

  function automatic logic [4:0] held_count(input logic [HOLD_WINDOW-2:0] bits);
    held_count = '0;
    for (int i = 0; i < HOLD_WINDOW - 1; i++) begin
      held_count = held_count + 5'(bits[i]);
    end
  endfunction

  logic [1:0][HOLD_WINDOW-2:0] window_q;
  logic [1:0][HOLD_WINDOW-2:0] window;
  logic [1:0] window_full_q;
  logic [1:0] window_near_q;
  logic [1:0] link_yield;
  logic yielding;

  for (genvar n = 0; n < 2; n++) begin : g_window
    logic [4:0] count;

    assign window[n] = {window_q[n][HOLD_WINDOW-3:0], hold_q[n]};
    assign count = held_count(window[n]);
    assign link_yield[n] = window_full_q[n] || (window_near_q[n] && hold_q[n]);

    always_ff @(posedge core_clk) begin
      if (clear) begin
        window_q[n] <= '0;
        window_full_q[n] <= 1'b0;
        window_near_q[n] <= 1'b0;
      end else begin
        window_q[n] <= window[n];
        window_full_q[n] <= 32'(count) >= HOLD_YIELD;
        window_near_q[n] <= 32'(count) >= HOLD_YIELD - 1;
      end
    end
  end

  assign yielding = |link_yield;

  // A flit that lost the bank or the park port to the other link gives its
  // link every conflict of the next 4 cycles, which covers its next
  // presentation, and of two runs the older wins. The loss is found in cycle
  // 2, off the response: a held partial can only have lost the park port, and
  // a held load or paired partial with its pipe, gap and bank free only the
  // bank.
  localparam logic [2:0] RUN_CYCLES = 3'd4;

  logic [1:0] pipe_free_q;
  logic same_bank_q;
  logic park_link_q;
  logic [1:0] beaten;
  logic [1:0][2:0] run_q;
  logic [1:0][2:0] run;
  logic [1:0] run_active;
  logic [1:0] run_begun;
  logic run_first_q;
  logic run_first;
  logic conflict_link;

  assign beaten[0] = hold_q[0] && (partial_q[0] ? park_valid_q && park_link_q : accept_q[1] && same_bank_q && pipe_free_q[0]);
  assign beaten[1] = hold_q[1] && (partial_q[1] ? park_valid_q && !park_link_q : accept_q[0] && same_bank_q && pipe_free_q[1]);

  for (genvar n = 0; n < 2; n++) begin : g_run
    assign run[n] = beaten[n] ? RUN_CYCLES : run_q[n];
    assign run_active[n] = run[n] != 3'd0;
    assign run_begun[n] = beaten[n] && run_q[n] == 3'd0;
  end

  always_comb begin
    if (run_active[0] && run_active[1]) begin
      run_first = run_begun[0] ? 1'b1 : run_begun[1] ? 1'b0 : run_first_q;
    end else begin
      run_first = run_active[1];
    end
  end

  assign conflict_link = (|run_active) ? run_first : priority_q;

  always_ff @(posedge core_clk) begin
    if (clear) begin
      run_q <= '0;
      run_first_q <= 1'b0;
    end else begin
      for (int n = 0; n < 2; n++) begin
        run_q[n] <= run_active[n] ? run[n] - 3'd1 : 3'd0;
      end
      run_first_q <= run_first;
    end
  end

  // drain candidates
  logic [1:0] drain_go;
  pipe_t [1:0] drain_fields;

  for (genvar n = 0; n < 2; n++) begin : g_drain
    logic gap_ok;
    logic result;

    assign gap_ok = !(op_valid_q[0] && op_line_q[0] == candidate_line[n]) && !(op_valid_q[1] && op_line_q[1] == candidate_line[n]) && !(history2_valid[0] && history2_line[0] == candidate_line[n]) && !(history2_valid[1] && history2_line[1] == candidate_line[n]);
    assign drain_go[n] = candidate_valid[n] && !epoch_clear && !yielding && gap_ok;

    assign result = candidate_round[n] == 3'd5;
    assign drain_fields[n].line = candidate_line[n];
    assign drain_fields[n].round = candidate_round[n] + 3'd1;
    assign drain_fields[n].seq = candidate_seq[n];
    assign drain_fields[n].link = candidate_load_link[n];
    assign drain_fields[n].egress = result ? candidate_load_link[n] : candidate_round[n] >= 3'd2;
    assign drain_fields[n].opsel = operand_select(candidate_line[n], history3_valid, history3_line, history4_valid, history4_line);
    assign drain_fields[n].owes = 1'b1;
    assign drain_fields[n].needs_credit = !result;
    assign drain_fields[n].paired = 1'b0;
  end

  // owed send picked in the cycle before, from registers alone
  logic send_q;
  logic [7:0] send_line_q;
  logic [2:0] send_round_q;
  logic send_seq_q;
  logic send_link_q;
  logic send_pipe_q;
  logic send_credit_q;
  logic send_paired_q;
  logic [5:0] send_entry_q;
  logic send_now;
  logic send_pair_late;
  pipe_t send_fields;

  // A send picked just before ENABLE clears finds its egress count at 0, so
  // it waits for the next pick like one that a drain displaces.
  assign send_now = send_q && enable_q && !epoch_clear && !yielding && !(|drain_go);

  // A partner's partial parked by the decision of the pick's own cycle is
  // seen only now. The send must pair with it, because the tags match a
  // round-3 entry against pipe 0 alone and would miss the advance of a kind-2
  // send on pipe 1.
  assign send_pair_late = park_valid_q && park_line_q == send_line_q && park_round_q == send_round_q && park_seq_q == send_seq_q && send_round_q != 3'd6;

  assign send_fields.line = send_line_q;
  assign send_fields.round = send_round_q;
  assign send_fields.seq = send_seq_q;
  assign send_fields.link = send_link_q;
  assign send_fields.egress = send_pipe_q;
  assign send_fields.opsel = OPSEL_SEND;
  assign send_fields.owes = 1'b0;
  assign send_fields.needs_credit = send_credit_q && !send_pair_late;
  assign send_fields.paired = send_paired_q || send_pair_late;

  // one internal operation: a drain, the priority link's first, or else the owed send
  logic internal_valid;
  logic internal_pipe;
  logic internal_lost;
  logic [1:0] internal_here;
  pipe_t internal_fields;

  assign drain_pick[0] = drain_go[0] && !(drain_go[1] && priority_q);
  assign drain_pick[1] = drain_go[1] && !(drain_go[0] && !priority_q);
  assign internal_lost = drain_go[0] && drain_go[1];
  assign internal_valid = (|drain_go) || send_now;
  assign internal_pipe = (|drain_go) ? drain_pick[1] : send_pipe_q;
  assign internal_fields = drain_pick[1] ? drain_fields[1] : drain_pick[0] ? drain_fields[0] : send_fields;
  assign internal_here[0] = internal_valid && !internal_pipe;
  assign internal_here[1] = internal_valid && internal_pipe;

  // early inputs of the response
  early_t early;
  logic [1:0] pipe_flit;
  logic [1:0] gap_ok;
  logic pool;
  logic [5:0] pool_entry;

  assign pool = (park_valid_q && park_entry_q == free_low) ? free_two : free_one;
  assign pool_entry = (park_valid_q && park_entry_q == free_low) ? free_high : free_low;

  for (genvar n = 0; n < 2; n++) begin : g_early
    assign pipe_flit[n] = rx_live[n] && (is_load[n] || carries_partial[n]) && !header_fail[n] && !fail_line[n];
    assign gap_ok[n] = !(op_valid_q[0] && op_line_q[0] == line[n]) && !(op_valid_q[1] && op_line_q[1] == line[n]) && !(history2_valid[0] && history2_line[0] == line[n]) && !(history2_valid[1] && history2_line[1] == line[n]);

    // the internal operation takes its pipe and its bank first
    assign early.clear[n] = !internal_here[n] && gap_ok[n] && !(internal_valid && internal_fields.line[0] == line[n][0]);
  end

  assign early.flit = pipe_flit;
  assign early.parkable = is_partial;
  assign early.same_bank = line[0][0] == line[1][0];
  assign early.pool = pool;
  assign early.priority_link = conflict_link;

  // every class pair is resolved in parallel; the lookup selects at the end
  outcome_t outcome_by_class [4][4];
  outcome_t outcome;

  for (genvar a = 0; a < 4; a++) begin : g_class0
    for (genvar b = 0; b < 4; b++) begin : g_class1
      assign outcome_by_class[a][b] = resolve(2'(a), 2'(b), early);
    end
  end

  // The select is a tree of two-way muxes rather than an array index, so that
  // four-state simulation keeps the bits that agree in every outcome (no
  // response while rx_valid is low) when the ungated header register holds X.
  outcome_t outcome_by_class0 [4];

  for (genvar a = 0; a < 4; a++) begin : g_select
    assign outcome_by_class0[a] = line_class[1][1] ? (line_class[1][0] ? outcome_by_class[a][3] : outcome_by_class[a][2]) : (line_class[1][0] ? outcome_by_class[a][1] : outcome_by_class[a][0]);
  end

  assign outcome = line_class[0][1] ? (line_class[0][0] ? outcome_by_class0[3] : outcome_by_class0[2]) : (line_class[0][0] ? outcome_by_class0[1] : outcome_by_class0[0]);

  // link responses
  assign rx0_hold = outcome.hold[0] || (rx_valid[0] && epoch_clear);
  assign rx1_hold = outcome.hold[1] || (rx_valid[1] && epoch_clear);
  assign rx0_credit = rx_valid[0] && !rx0_hold;
  assign rx1_credit = rx_valid[1] && !rx1_hold;

  // operations of the two pipes
  pipe_t [1:0] incoming_fields;
  pipe_t [1:0] op;
  logic [1:0] op_valid;

  for (genvar n = 0; n < 2; n++) begin : g_op
    logic result;

    assign result = !is_load[n] && round[n] == 3'd5;
    assign incoming_fields[n].line = line[n];
    assign incoming_fields[n].round = is_load[n] ? 3'd0 : round[n] + 3'd1;
    assign incoming_fields[n].seq = is_load[n] ? flag_seq[n] : seq[n];
    assign incoming_fields[n].link = is_load[n] ? n[0] : flag_link[n];
    assign incoming_fields[n].egress = is_load[n] ? 1'b0 : result ? flag_link[n] : round[n] >= 3'd2;
    assign incoming_fields[n].opsel = is_load[n] ? OPSEL_NEG_ZERO : operand_select(line[n], history3_valid, history3_line, history4_valid, history4_line);
    assign incoming_fields[n].owes = is_partial[n];
    assign incoming_fields[n].needs_credit = !result;
    assign incoming_fields[n].paired = 1'b0;

    assign op_valid[n] = internal_here[n] || outcome.accept[n];
    assign op[n] = internal_here[n] ? internal_fields : incoming_fields[n];
  end

  // Sums take slots and credits in order: the internal operation, then pipe
  // 0, then pipe 1. A sum without room stays in the bank and its line is owed.
  logic first_pipe;
  logic [1:0] sends;
  logic [1:0][1:0] op_delay;

  assign first_pipe = internal_here[1];

  always_comb begin
    logic first_valid;
    logic first_egress;
    logic [2:0] first_partner;
    logic first_credit;
    logic second_valid;
    logic second_egress;
    logic [2:0] second_partner;
    logic second_credit;
    logic first_sends;
    logic second_sends;
    logic share_link;
    logic share_partner;
    logic [1:0] first_delay;
    logic [1:0] second_delay;

    first_valid = first_pipe ? op_valid[1] : op_valid[0];
    first_egress = first_pipe ? op[1].egress : op[0].egress;
    first_partner = first_pipe ? op[1].round : op[0].round;
    first_credit = first_pipe ? op[1].needs_credit : op[0].needs_credit;
    second_valid = first_pipe ? op_valid[0] : op_valid[1];
    second_egress = first_pipe ? op[0].egress : op[1].egress;
    second_partner = first_pipe ? op[0].round : op[1].round;
    second_credit = first_pipe ? op[0].needs_credit : op[1].needs_credit;

    first_sends = first_valid && room1[first_egress] && (!first_credit || partner_room1_round[first_partner]);
    share_link = first_sends && first_egress == second_egress;
    share_partner = first_sends && first_credit && second_credit && first_partner == second_partner;
    second_sends = second_valid && (share_link ? room2[second_egress] : room1[second_egress]) && (!second_credit || (share_partner ? partner_room2_round[second_partner] : partner_room1_round[second_partner]));
    first_delay = slot_first[first_egress];
    second_delay = share_link ? slot_second[second_egress] : slot_first[second_egress];

    if (first_pipe) begin
      sends = {first_sends, second_sends};
      op_delay = {first_delay, second_delay};
    end else begin
      sends = {second_sends, first_sends};
      op_delay = {second_delay, first_delay};
    end
  end

  // barrier and credit flits, from registers alone, in the slot after the
  // last one that this cycle's sums can take
  logic [1:0] side_barrier;
  logic [1:0] side_valid;
  logic [1:0][2:0] side_round;
  logic [1:0][16:0] side_header;
  logic [5:0] flit_grant;

  for (genvar l = 0; l < 2; l++) begin : g_side
    logic barrier_here;
    logic [2:0] credit_partner;
    logic credit_here;
    logic side_seq;

    assign barrier_here = barrier_request && (barrier_send_round >= 3'd3) == l[0];

    always_comb begin
      credit_here = 1'b0;
      credit_partner = 3'(3 * l);
      for (int p = 3 * l + 2; p >= 3 * l; p--) begin
        if (flit_request[p]) begin
          credit_here = 1'b1;
          credit_partner = 3'(p);
        end
      end
    end

    // The sums of this cycle take at most two credits of the link. A flit
    // that finds fewer than three waits, and the link's sums leave the
    // returning credits to it, since on a busy link they would take every
    // one. An owed send picked for this cycle keeps its room, because its
    // credit is held.
    assign side_request[l] = (barrier_here || credit_here) && !epoch_clear;
    assign side_valid[l] = side_request[l] && egress_have3[l];
    assign side_wait[l] = side_request[l] && !egress_have3[l] && !(send_q && send_pipe_q == l[0]);
    assign side_barrier[l] = barrier_here;
    assign side_round[l] = barrier_here ? barrier_send_round : credit_partner;
    assign side_seq = barrier_here && barrier_send_seq;
    assign side_header[l] = {epoch_q, 8'd0, side_seq, side_round[l], barrier_here ? KIND_BARRIER : KIND_CREDIT};
  end

  always_comb begin
    flit_grant = '0;
    for (int l = 0; l < 2; l++) begin
      if (side_valid[l] && !side_barrier[l]) begin
        flit_grant[side_round[l]] = 1'b1;
      end
    end
  end

  // Pick of the owed send for the next cycle. The sum is read from the bank,
  // so the line must have no operation in the four cycles before that one:
  // three are in the history, and in this cycle only the owed send of the
  // line can touch it. With no barrier or credit flit on the link in this
  // cycle, the last slot of the next window stays free, and the egress and
  // partner credits are held against this cycle's sums. ENABLE must hold,
  // since its clear empties the egress counts.
  logic pick_go;
  logic pick_pipe;
  logic pick_paired;
  logic pick_credit;

  always_comb begin
    logic park_pair;
    logic result;
    logic line_quiet;
    logic internal_use;
    logic partner_ok;
    logic egress_ok;

    park_pair = park_valid_q && park_line_q == owed_line_q && park_round_q == owed_round_q && park_seq_q == owed_seq_q;
    result = owed_round_q == 3'd6;
    line_quiet = !(send_q && send_line_q == owed_line_q);
    for (int n = 0; n < 2; n++) begin
      line_quiet = line_quiet && !(op_valid_q[n] && op_line_q[n] == owed_line_q);
      line_quiet = line_quiet && !(history2_valid[n] && history2_line[n] == owed_line_q);
      line_quiet = line_quiet && !(history3_valid[n] && history3_line[n] == owed_line_q);
    end

    pick_paired = !result && (owed_pair || park_pair);
    pick_pipe = result ? owed_link_q : owed_round_q >= 3'd3;
    pick_credit = !result && !pick_paired;

    internal_use = internal_valid && internal_fields.needs_credit && internal_fields.round == owed_round_q;
    partner_ok = internal_use ? partner_have2_round[owed_round_q] : partner_have1_round[owed_round_q];
    egress_ok = (internal_valid && internal_fields.egress == pick_pipe) ? egress_have2[pick_pipe] : egress_have1[pick_pipe];

    pick_go = owed_valid_q && enable_q && !epoch_clear && line_quiet && egress_ok && !side_request[pick_pipe] && (!pick_credit || partner_ok);
  end

  always_comb begin
    partner_hold = '0;
    partner_hold[owed_round_q] = pick_go && pick_credit;
    egress_hold = '0;
    egress_hold[pick_pipe] = pick_go;
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      send_q <= 1'b0;
    end else begin
      send_q <= pick_go;
    end
    send_line_q <= owed_line_q;
    send_round_q <= owed_round_q;
    send_seq_q <= owed_seq_q;
    send_link_q <= owed_link_q;
    send_pipe_q <= pick_pipe;
    send_credit_q <= pick_credit;
    send_paired_q <= pick_paired;
    send_entry_q <= owed_pair ? owed_pair_entry : park_entry_q;
  end

  // the pick leaves the owed send room for its sum
  always @(posedge core_clk) begin
    if (!rst && send_now) begin
      assert (sends[send_pipe_q]);
    end
  end

  // raw check results, resolved into the drop code in cycle 2
  logic [1:0][6:0] fail;

  for (genvar n = 0; n < 2; n++) begin : g_fail
    assign fail[n][ERR_EPOCH] = rx_live[n] && fail_epoch[n];
    assign fail[n][ERR_DEST] = rx_live[n] && fail_dest[n];
    assign fail[n][ERR_KIND] = rx_live[n] && (fail_kind[n] || not_awaited[n]);
    assign fail[n][ERR_LINE] = rx_live[n] && fail_line[n];
    assign fail[n][ERR_LOAD_BUSY] = rx_live[n] && is_load[n] && flag_active[n];
    assign fail[n][ERR_PASSED] = rx_live[n] && (passed[n] || (is_barrier[n] && barrier_passed[n]));
    assign fail[n][ERR_DUPLICATE] = rx_live[n] && ((carries_partial[n] && duplicate[n]) || (is_barrier[n] && barrier_duplicate[n]));
  end

  // decision register
  always_ff @(posedge core_clk) begin
    if (rst) begin
      op_valid_q <= '0;
      op_drain_q <= '0;
      paired_valid_q <= 1'b0;
      park_valid_q <= 1'b0;
      side_valid_q <= '0;
      flit_grant_q <= '0;
      live_q <= '0;
      fail_q <= '0;
      hold_q <= '0;
      accept_q <= '0;
      present_q <= '0;
      epoch_clear_q <= 1'b0;
      priority_q <= 1'b0;
    end else begin
      op_valid_q <= op_valid;
      op_drain_q <= internal_here & {2{|drain_go}};
      paired_valid_q <= send_now && send_fields.paired;
      park_valid_q <= |outcome.park;
      side_valid_q <= side_valid;
      flit_grant_q <= flit_grant;
      live_q <= rx_live;
      fail_q <= fail;
      hold_q <= outcome.hold;
      accept_q <= outcome.accept;
      present_q <= rx_valid;
      epoch_clear_q <= epoch_clear;
      if (outcome.lost || internal_lost) begin
        priority_q <= !priority_q;
      end
    end
    for (int n = 0; n < 2; n++) begin
      op_line_q[n] <= op[n].line;
      op_round_q[n] <= op[n].round;
      op_seq_q[n] <= op[n].seq;
      op_link_q[n] <= op[n].link;
      op_paired_q[n] <= op[n].paired;
      op_owes_q[n] <= op[n].owes;
      op_credit_q[n] <= sends[n] && op[n].needs_credit;
      op_egress_q[n] <= op[n].egress;
    end
    op_sends_q <= sends;
    op_delay_q <= op_delay;
    drain_entry_q <= drain_pick[1] ? candidate_entry[1] : candidate_entry[0];
    paired_entry_q <= send_pair_late ? park_entry_q : send_entry_q;
    park_entry_q <= pool_entry;
    park_line_q <= outcome.park[1] ? line[1] : line[0];
    park_round_q <= outcome.park[1] ? round[1] : round[0];
    park_seq_q <= outcome.park[1] ? seq[1] : seq[0];
    park_ready_q <= outcome.park[1] ? line_class[1] == CLASS_IN_ORDER : line_class[0] == CLASS_IN_ORDER;
    park_load_link_q <= outcome.park[1] ? flag_link[1] : flag_link[0];
    pipe_free_q <= early.clear;
    same_bank_q <= early.same_bank;
    park_link_q <= outcome.park[1];
    side_barrier_q <= side_barrier;
    side_header_q <= side_header;
    partial_q <= is_partial;
    paired_q <= is_paired;
    barrier_q <= is_barrier;
    credit_q <= is_credit;
    round_q <= round;
    seq_q <= seq;
    credits_q <= credits;
  end

  // A copy of the line for the table write, the tag advance and the line
  // history, which load it heavily, so that the forward compare of the next
  // lookup sees a lightly loaded register. It needs no reset because every
  // user qualifies it with op_valid_q. Both registers carry keep, because
  // synthesis merged the two and left one register driving all 128 rows.
  always_ff @(posedge core_clk) begin
    for (int n = 0; n < 2; n++) begin
      write_line_q[n] <= op[n].line;
    end
  end

  // the write copy follows the decision register
  always @(posedge core_clk) begin
    if (!rst) begin
      for (int n = 0; n < 2; n++) begin
        if (op_valid_q[n]) begin
          assert (write_line_q[n] == op_line_q[n]);
        end
      end
    end
  end

  // Every command port has its own flop, so that the slices see clock to
  // output and not the fan-out of the decision register. The port flops are
  // stored inverted, which keeps synthesis from merging them with the
  // internal registers and lets the flop's inverted output drive the port.
  logic [1:0] cmd_valid_n_q;
  logic [1:0] cmd_drain_n_q;
  logic [1:0][7:0] cmd_line_n_q;
  logic [1:0] cmd_egress_n_q;
  logic [1:0][1:0] cmd_delay_n_q;
  logic [1:0][2:0] cmd_opsel_n_q;
  logic [1:0] cmd_owed_n_q;
  logic park_valid_n_q;
  logic park_link_n_q;
  logic [5:0] park_entry_n_q;
  logic [5:0] drain_entry_n_q;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      cmd_valid_n_q <= '1;
      cmd_drain_n_q <= '1;
      cmd_line_n_q <= '1;
      cmd_egress_n_q <= '1;
      cmd_delay_n_q <= '1;
      cmd_opsel_n_q <= '1;
      cmd_owed_n_q <= '1;
      park_valid_n_q <= 1'b1;
      park_link_n_q <= 1'b1;
      park_entry_n_q <= '1;
      drain_entry_n_q <= '1;
    end else begin
      cmd_valid_n_q <= ~op_valid;
      cmd_drain_n_q <= ~(internal_here & {2{|drain_go}});
      for (int n = 0; n < 2; n++) begin
        cmd_line_n_q[n] <= ~op[n].line;
        cmd_egress_n_q[n] <= !op[n].egress;
        cmd_opsel_n_q[n] <= ~op[n].opsel;
      end
      cmd_delay_n_q <= ~op_delay;
      cmd_owed_n_q <= ~(op_valid & ~sends);
      park_valid_n_q <= !(|outcome.park);
      park_link_n_q <= !outcome.park[1];
      park_entry_n_q <= ~pool_entry;
      drain_entry_n_q <= drain_pick[1] ? ~candidate_entry[1] : ~candidate_entry[0];
    end
  end

  // commands to the slices
  assign cmd0_valid = !cmd_valid_n_q[0];
  assign cmd1_valid = !cmd_valid_n_q[1];
  assign cmd0_drain = !cmd_drain_n_q[0];
  assign cmd1_drain = !cmd_drain_n_q[1];
  assign cmd0_opsel = ~cmd_opsel_n_q[0];
  assign cmd1_opsel = ~cmd_opsel_n_q[1];
  assign cmd0_line = ~cmd_line_n_q[0];
  assign cmd1_line = ~cmd_line_n_q[1];
  assign cmd0_egress = !cmd_egress_n_q[0];
  assign cmd1_egress = !cmd_egress_n_q[1];
  assign cmd0_delay = ~cmd_delay_n_q[0];
  assign cmd1_delay = ~cmd_delay_n_q[1];
  assign cmd0_owed = !cmd_owed_n_q[0];
  assign cmd1_owed = !cmd_owed_n_q[1];
  assign park_valid = !park_valid_n_q;
  assign park_link = !park_link_n_q;
  assign park_entry = ~park_entry_n_q;
  assign drain_entry = ~drain_entry_n_q;

  // Every hold on the pins is counted, the flits held by an epoch change
  // included. They are taken from registers a cycle later, beside hold_q,
  // which is zero for them, to keep the count off the response path.
  logic [1:0] held;

  assign held = hold_q | (present_q & {2{epoch_clear_q}});

  // events and status
  always_ff @(posedge core_clk) begin
    if (rst) begin
      ev_drop <= '0;
      ev_drops <= '0;
      ev_holds <= '0;
      ev_accept0 <= 1'b0;
      ev_accept1 <= 1'b0;
      ev_park <= 1'b0;
      ev_result <= '0;
      st_idle <= 1'b0;
      st_quiet <= 1'b0;
    end else begin
      ev_drop <= 8'(drop_code[0] | drop_code[1]);
      ev_drop[ERR_BARRIER_OVERRUN] <= barrier_overrun;
      ev_drops <= 2'(dropped[0]) + 2'(dropped[1]);
      ev_holds <= 2'(held[0]) + 2'(held[1]);
      ev_accept0 <= accepted[0];
      ev_accept1 <= accepted[1];
      ev_park <= park_valid_q;
      ev_result <= 2'(op_valid_q[0] && op_sends_q[0] && op_result[0]) + 2'(op_valid_q[1] && op_sends_q[1] && op_result[1]);
      st_idle <= !any_active && !any_entry && !barrier_busy && !arrive_q && !(|egress_busy) && !(|op_valid_q) && !park_valid_q && !(|side_valid_q) && !(|present_q) && !(|rx_valid);
      st_quiet <= !(|egress_busy) && !(|op_valid_q) && !park_valid_q && !(|side_valid_q) && !(|present_q) && !(|rx_valid);
    end
  end

endmodule
