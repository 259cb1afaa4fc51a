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
  output logic        ev_result,
  output logic        st_idle,
  output logic        st_barrier,
  output logic        st_quiet
);

  // late class of a load or partial, known after the flag lookup
  localparam logic [1:0] CLASS_DROP = 2'd0;
  localparam logic [1:0] CLASS_IN_ORDER = 2'd1;
  localparam logic [1:0] CLASS_EARLY = 2'd2;

  // inputs of the decision that are ready before the flag lookup
  typedef struct packed {
    logic [1:0] flit;
    logic [1:0] load;
    logic round5;
    logic [1:0] gap_ok;
    logic [1:0] egress;
    logic [1:0] partner_ok;
    logic [1:0] bank;
    logic [1:0] drain_ok;
    logic [1:0] drain_egress;
    logic [1:0] drain_bank;
    logic same_ii;
    logic same_id;
    logic same_di;
    logic [1:0] egress_have1;
    logic [1:0] egress_have2;
    logic [1:0] free_two;
    logic partner0_have2;
    logic pool;
    logic priority_link;
  } early_t;

  typedef struct packed {
    logic [1:0] accept;
    logic [1:0] drain;
    logic [1:0] park;
    logic [1:0] hold;
    logic lost;
  } outcome_t;

  function automatic logic pair_conflict(input logic same_line, input logic bank0, input logic bank1, input logic egress0, input logic egress1, input logic both_loads, input logic [1:0] room_for_two, input logic partner0_have2);
    logic shared_egress;
    shared_egress = egress0 == egress1 && !room_for_two[egress0];
    pair_conflict = same_line || bank0 == bank1 || shared_egress || (both_loads && !partner0_have2);
  endfunction

  function automatic outcome_t resolve(input logic [1:0] class0, input logic [1:0] class1, input logic result_link1, input early_t e);
    logic [1:0] in_order;
    logic [1:0] early;
    logic [1:0] egress;
    logic [1:0] incoming_ok;
    logic [1:0] drain_op;
    logic [1:0] incoming_op;
    logic conflict_dd;
    logic conflict_di;
    logic conflict_id;
    logic conflict_ii;
    logic [1:0] want_park;
    logic [1:0] room_for_two;
    logic [1:0] flit;
    logic [1:0] load;
    logic [1:0] have1;
    outcome_t o;

    in_order[0] = class0 == CLASS_IN_ORDER;
    in_order[1] = class1 == CLASS_IN_ORDER;
    early[0] = class0 == CLASS_EARLY;
    early[1] = class1 == CLASS_EARLY;
    egress[0] = e.egress[0];
    egress[1] = e.round5 ? result_link1 : e.egress[1];

    flit = e.flit;
    load = e.load;
    have1 = e.egress_have1;
    incoming_ok[0] = flit[0] && in_order[0] && e.gap_ok[0] && have1[egress[0]] && e.partner_ok[0];
    incoming_ok[1] = flit[1] && in_order[1] && e.gap_ok[1] && have1[egress[1]] && e.partner_ok[1];

    // two drains always meet on the single read port
    room_for_two = e.free_two & e.egress_have2;
    conflict_dd = 1'b1;
    conflict_di = pair_conflict(e.same_di, e.drain_bank[0], e.bank[1], e.drain_egress[0], egress[1], 1'b0, room_for_two, e.partner0_have2);
    conflict_id = pair_conflict(e.same_id, e.bank[0], e.drain_bank[1], egress[0], e.drain_egress[1], 1'b0, room_for_two, e.partner0_have2);
    conflict_ii = pair_conflict(e.same_ii, e.bank[0], e.bank[1], egress[0], egress[1], e.load[0] && e.load[1], room_for_two, e.partner0_have2);

    // the priority link takes its pipe first
    drain_op = '0;
    incoming_op = '0;
    o.lost = 1'b0;
    if (!e.priority_link) begin
      drain_op[0] = e.drain_ok[0];
      incoming_op[0] = !e.drain_ok[0] && incoming_ok[0];
      drain_op[1] = e.drain_ok[1] && !(drain_op[0] && conflict_dd) && !(incoming_op[0] && conflict_id);
      incoming_op[1] = !drain_op[1] && incoming_ok[1] && !(drain_op[0] && conflict_di) && !(incoming_op[0] && conflict_ii);
      o.lost = (e.drain_ok[1] && !drain_op[1]) || (incoming_ok[1] && !drain_op[1] && !incoming_op[1]);
    end else begin
      drain_op[1] = e.drain_ok[1];
      incoming_op[1] = !e.drain_ok[1] && incoming_ok[1];
      drain_op[0] = e.drain_ok[0] && !(drain_op[1] && conflict_dd) && !(incoming_op[1] && conflict_di);
      incoming_op[0] = !drain_op[0] && incoming_ok[0] && !(drain_op[1] && conflict_id) && !(incoming_op[1] && conflict_ii);
      o.lost = (e.drain_ok[0] && !drain_op[0]) || (incoming_ok[0] && !drain_op[0] && !incoming_op[0]);
    end

    // one park port
    want_park = flit & ~load & (in_order | early) & ~incoming_op;
    if (want_park[0] && want_park[1]) begin
      o.park[0] = !e.priority_link && e.pool;
      o.park[1] = e.priority_link && e.pool;
      o.lost = o.lost || e.pool;
    end else begin
      o.park = want_park & {2{e.pool}};
    end

    o.accept = incoming_op;
    o.drain = drain_op;
    o.hold[0] = e.flit[0] && !(class0 == CLASS_DROP) && !incoming_op[0] && !o.park[0];
    o.hold[1] = e.flit[1] && !(class1 == CLASS_DROP) && !incoming_op[1] && !o.park[1];
    return o;
  endfunction

  // fields of a pipe operation, built for the incoming flit and for the drain
  // candidate alike so that the outcome only selects between them
  typedef struct packed {
    logic [7:0] line;
    logic result;
    logic egress;
    logic [5:0] flags;
    logic [16:0] header;
    logic [5:0] partner;
  } pipe_t;

  function automatic pipe_t pipe_fields(input logic load, input logic [7:0] line_in, input logic [2:0] round_in, input logic seq_in, input logic link, input logic [1:0] epoch_in);
    logic [2:0] out_round;
    pipe_t f;

    f.line = line_in;
    f.result = !load && round_in == 3'd5;
    f.egress = load ? 1'b0 : (f.result ? link : round_in >= 3'd2);
    out_round = (load || f.result) ? 3'd0 : round_in + 3'd1;
    f.flags = f.result ? {link, !seq_in, 3'd0, 1'b0} : {link, seq_in, out_round, 1'b1};
    f.header = {epoch_in, line_in, seq_in, out_round, f.result ? KIND_RESULT : KIND_PARTIAL};
    f.partner = f.result ? 6'd0 : 6'd1 << out_round;
    return f;
  endfunction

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
  logic [1:0][7:0] op_line_q;
  logic [1:0][5:0] op_flags_q;
  logic [1:0] op_advance_q;
  logic [1:0] op_result_q;
  logic [1:0] op_egress_q;
  logic [1:0][1:0] op_delay_q;
  logic [1:0][16:0] op_header_q;
  logic [1:0][7:0] write_line_q;
  logic [1:0][5:0] write_flags_q;
  logic [5:0] drain_entry_q;
  logic park_valid_q;
  logic [5:0] park_entry_q;
  logic [7:0] park_line_q;
  logic [2:0] park_round_q;
  logic park_seq_q;
  logic park_ready_q;
  logic park_load_link_q;
  logic [1:0] side_valid_q;
  logic [1:0] side_barrier_q;
  logic [1:0][1:0] side_delay_q;
  logic [1:0][16:0] side_header_q;
  logic [5:0] flit_grant_q;
  logic [1:0][1:0] egress_use_q;
  logic [5:0][1:0] partner_use_q;
  logic [1:0] gain_valid_q;
  logic [1:0][2:0] gain_partner_q;
  logic [1:0][2:0] gain_count_q;
  logic [5:0][1:0] owe_add_q;
  logic [1:0] barrier_valid_q;
  logic [1:0][2:0] barrier_round_q;
  logic [1:0] barrier_seq_q;
  logic [1:0][6:0] drop_code_q;
  logic [1:0] hold_q;
  logic [1:0] accept_q;
  logic [1:0] present_q;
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

  // flag table
  logic [1:0][5:0] table_flags;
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
    .write0_flags(write_flags_q[0]),
    .write1_valid(op_valid_q[1]),
    .write1_line(write_line_q[1]),
    .write1_flags(write_flags_q[1]),
    .any_active(any_active)
  );

  // early-arrival tags
  logic [1:0] duplicate;
  logic [5:0] free_low;
  logic [5:0] free_high;
  logic free_one;
  logic free_two;
  logic [1:0] candidate_valid;
  logic [1:0][5:0] candidate_entry;
  logic [1:0][7:0] candidate_line;
  logic [1:0][2:0] candidate_round;
  logic [1:0] candidate_seq;
  logic [1:0] candidate_load_link;
  logic any_entry;
  logic [1:0][2:0] advance_round;
  logic [1:0] advance_seq;
  logic [1:0] advance_load_link;

  for (genvar n = 0; n < 2; n++) begin : g_advance
    assign advance_round[n] = write_flags_q[n][3:1];
    assign advance_seq[n] = write_flags_q[n][4];
    assign advance_load_link[n] = write_flags_q[n][5];
  end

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
    .advance_valid(op_valid_q & op_advance_q),
    .advance_line(write_line_q),
    .advance_round(advance_round),
    .advance_seq(advance_seq),
    .advance_load_link(advance_load_link),
    .find_line(line),
    .find_round(round),
    .find_seq(seq),
    .find_hit(duplicate),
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

  // credits
  logic [1:0] egress_have1;
  logic [1:0] egress_have2;
  logic [1:0] egress_have3;
  logic [5:0] partner_have1;
  logic partner0_have2;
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
    .egress_use(egress_use_q),
    .egress_refund(egress_refund),
    .egress_have1(egress_have1),
    .egress_have2(egress_have2),
    .egress_have3(egress_have3),
    .partner_use(partner_use_q),
    .partner_have1(partner_have1),
    .partner0_have2(partner0_have2),
    .gain_valid(gain_valid_q),
    .gain_partner(gain_partner_q),
    .gain_count(gain_count_q),
    .owe_add(owe_add_q),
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
    .receive_valid(barrier_valid_q),
    .receive_round(barrier_round_q),
    .receive_seq(barrier_seq_q),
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
  logic [1:0] slot_free_two;
  logic [1:0] slot_free_three;
  logic [1:0][1:0] slot_first;
  logic [1:0][1:0] slot_second;
  logic [1:0][1:0] slot_third;
  logic [1:0] tx_valid;
  logic [1:0][31:0] tx_hdr;
  logic [1:0] egress_busy;

  for (genvar l = 0; l < 2; l++) begin : g_egress
    logic [2:0] reserve_valid;
    logic [2:0][1:0] reserve_delay;
    logic [2:0][16:0] reserve_header;

    assign reserve_valid[0] = op_valid_q[0] && op_egress_q[0] == l[0];
    assign reserve_valid[1] = op_valid_q[1] && op_egress_q[1] == l[0];
    assign reserve_valid[2] = side_valid_q[l];
    assign reserve_delay = {side_delay_q[l], op_delay_q[1], op_delay_q[0]};
    assign reserve_header = {side_header_q[l], op_header_q[1], op_header_q[0]};

    are_seq_egress u_egress (
      .clk(core_clk),
      .rst(rst),
      .reserve_valid(reserve_valid),
      .reserve_delay(reserve_delay),
      .reserve_header(reserve_header),
      .tile(tile_q),
      .epoch(epoch_q),
      .owed(owed),
      .free_two(slot_free_two[l]),
      .free_three(slot_free_three[l]),
      .slot_first(slot_first[l]),
      .slot_second(slot_second[l]),
      .slot_third(slot_third[l]),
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

  // checks that need only the header
  logic [1:0] is_load;
  logic [1:0] is_partial;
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
    assign is_barrier[n] = kind[n] == KIND_BARRIER;
    assign is_credit[n] = kind[n] == KIND_CREDIT;
    assign in_range = (n == 0) ? round[n] <= 3'd2 : (round[n] >= 3'd3 && round[n] <= 3'd5);
    assign from_partner = src[n] == (tile_q ^ (6'd1 << round[n]));

    assign fail_epoch[n] = epoch[n] != epoch_q;
    assign fail_dest[n] = dst[n] != tile_q;
    assign fail_kind[n] = !(is_load[n] || is_partial[n] || is_barrier[n] || is_credit[n]) || ((is_partial[n] || is_barrier[n] || is_credit[n]) && !(in_range && from_partner));
    assign fail_line[n] = (is_load[n] || is_partial[n]) && {1'b0, line[n]} >= limit_q;
    assign header_fail[n] = fail_epoch[n] || fail_dest[n] || fail_kind[n];
  end

  // flag lookup with the forward of the decision register
  logic [1:0][5:0] flags;
  logic [1:0] flag_active;
  logic [1:0][2:0] flag_round;
  logic [1:0] flag_seq;
  logic [1:0] flag_link;
  logic [1:0][1:0] line_class;
  logic [1:0] passed;

  for (genvar n = 0; n < 2; n++) begin : g_lookup
    logic forward0;
    logic forward1;
    logic current;

    assign forward0 = op_valid_q[0] && op_line_q[0] == line[n];
    assign forward1 = op_valid_q[1] && op_line_q[1] == line[n];
    assign flags[n] = forward0 ? op_flags_q[0] : forward1 ? op_flags_q[1] : table_flags[n];
    assign flag_active[n] = flags[n][0];
    assign flag_round[n] = flags[n][3:1];
    assign flag_seq[n] = flags[n][4];
    assign flag_link[n] = flags[n][5];

    logic left_over;

    assign current = flag_active[n] && seq[n] == flag_seq[n];
    assign left_over = !flag_active[n] && seq[n] != flag_seq[n];
    assign passed[n] = is_partial[n] && ((current && round[n] < flag_round[n]) || left_over);

    logic behind;
    logic due;

    assign behind = (round[n] < flag_round[n] && current) || left_over;
    assign due = round[n] == flag_round[n] && current;
    assign line_class[n] = is_load[n] ? (flag_active[n] ? CLASS_DROP : CLASS_IN_ORDER) : behind ? CLASS_DROP : due ? CLASS_IN_ORDER : CLASS_EARLY;
  end

  // drain candidates
  logic [1:0] candidate_go;
  logic [1:0] drain_egress;
  logic [1:0] drain_gap_ok;

  for (genvar n = 0; n < 2; n++) begin : g_drain
    logic blocked;
    logic to_partner;

    // the decision register may already drain this candidate
    assign blocked = op_valid_q[n] && op_drain_q[n] && drain_entry_q == candidate_entry[n];
    assign drain_gap_ok[n] = !(op_valid_q[0] && op_line_q[0] == candidate_line[n]) && !(op_valid_q[1] && op_line_q[1] == candidate_line[n]) && !(history2_valid[0] && history2_line[0] == candidate_line[n]) && !(history2_valid[1] && history2_line[1] == candidate_line[n]);
    assign drain_egress[n] = (candidate_round[n] == 3'd5) ? candidate_load_link[n] : candidate_round[n] >= 3'd2;
    assign to_partner = candidate_round[n] == 3'd5 || partner_have1[candidate_round[n] + 3'd1];
    assign candidate_go[n] = candidate_valid[n] && !epoch_clear && !blocked && drain_gap_ok[n] && egress_have1[drain_egress[n]] && to_partner;
  end

  // early inputs of the decision
  early_t early;
  logic [1:0] pipe_flit;
  logic [1:0] incoming_egress;
  logic pool;
  logic [5:0] pool_entry;

  assign pool = (park_valid_q && park_entry_q == free_low) ? free_two : free_one;
  assign pool_entry = (park_valid_q && park_entry_q == free_low) ? free_high : free_low;

  for (genvar n = 0; n < 2; n++) begin : g_early
    assign pipe_flit[n] = rx_live[n] && (is_load[n] || is_partial[n]) && !header_fail[n] && !fail_line[n] && !(is_partial[n] && duplicate[n]);
    assign incoming_egress[n] = !is_load[n] && round[n] >= 3'd2;
    assign early.gap_ok[n] = !(op_valid_q[0] && op_line_q[0] == line[n]) && !(op_valid_q[1] && op_line_q[1] == line[n]) && !(history2_valid[0] && history2_line[0] == line[n]) && !(history2_valid[1] && history2_line[1] == line[n]);
    assign early.partner_ok[n] = is_load[n] ? partner_have1[0] : (round[n] == 3'd5 || partner_have1[round[n] + 3'd1]);
    assign early.bank[n] = line[n][0];
    assign early.drain_bank[n] = candidate_line[n][0];
  end

  assign early.flit = pipe_flit;
  assign early.load = is_load;
  assign early.round5 = is_partial[1] && round[1] == 3'd5;
  assign early.egress = incoming_egress;
  assign early.drain_ok = candidate_go;
  assign early.drain_egress = drain_egress;
  assign early.same_ii = line[0] == line[1];
  assign early.same_id = line[0] == candidate_line[1];
  assign early.same_di = candidate_line[0] == line[1];
  assign early.egress_have1 = egress_have1;
  assign early.egress_have2 = egress_have2;
  assign early.free_two = slot_free_two;
  assign early.partner0_have2 = partner0_have2;
  assign early.pool = pool;
  assign early.priority_link = priority_q;

  // every class pair is resolved in parallel; the lookup selects at the end
  outcome_t outcome_by_class [4][4][2];
  outcome_t outcome;

  for (genvar a = 0; a < 4; a++) begin : g_class0
    for (genvar b = 0; b < 4; b++) begin : g_class1
      for (genvar r = 0; r < 2; r++) begin : g_result_link
        assign outcome_by_class[a][b][r] = resolve(2'(a), 2'(b), r[0], early);
      end
    end
  end

  // The select is a tree of two-way muxes rather than an array index, so that
  // four-state simulation keeps the bits that agree in every outcome (no
  // response while rx_valid is low) when the ungated header register holds X.
  outcome_t outcome_by_class1 [4][4];
  outcome_t outcome_by_class0 [4];

  for (genvar a = 0; a < 4; a++) begin : g_select
    for (genvar b = 0; b < 4; b++) begin : g_link1
      assign outcome_by_class1[a][b] = flag_link[1] ? outcome_by_class[a][b][1] : outcome_by_class[a][b][0];
    end

    assign outcome_by_class0[a] = line_class[1][1] ? (line_class[1][0] ? outcome_by_class1[a][3] : outcome_by_class1[a][2]) : (line_class[1][0] ? outcome_by_class1[a][1] : outcome_by_class1[a][0]);
  end

  assign outcome = line_class[0][1] ? (line_class[0][0] ? outcome_by_class0[3] : outcome_by_class0[2]) : (line_class[0][0] ? outcome_by_class0[1] : outcome_by_class0[0]);

  // link responses
  assign rx0_hold = outcome.hold[0] || (rx_valid[0] && epoch_clear);
  assign rx1_hold = outcome.hold[1] || (rx_valid[1] && epoch_clear);
  assign rx0_credit = rx_valid[0] && !rx0_hold;
  assign rx1_credit = rx_valid[1] && !rx1_hold;

  // operations of the two pipes, selected late by the outcome
  pipe_t [1:0] incoming_fields;
  pipe_t [1:0] drain_fields;
  logic [1:0][2:0] incoming_opsel;
  logic [1:0][2:0] drain_opsel;
  logic [1:0] op_valid;
  pipe_t [1:0] op;
  logic [1:0][2:0] op_opsel;
  logic [1:0][1:0] on_link;

  for (genvar n = 0; n < 2; n++) begin : g_op
    assign incoming_fields[n] = pipe_fields(is_load[n], line[n], round[n], flag_seq[n], is_load[n] ? n[0] : flag_link[n], epoch_q);
    assign drain_fields[n] = pipe_fields(1'b0, candidate_line[n], candidate_round[n], candidate_seq[n], candidate_load_link[n], epoch_q);
    assign incoming_opsel[n] = is_load[n] ? OPSEL_NEG_ZERO : operand_select(line[n], history3_valid, history3_line, history4_valid, history4_line);
    assign drain_opsel[n] = operand_select(candidate_line[n], history3_valid, history3_line, history4_valid, history4_line);

    assign op_valid[n] = outcome.accept[n] || outcome.drain[n];
    assign op[n] = outcome.drain[n] ? drain_fields[n] : incoming_fields[n];
    assign op_opsel[n] = outcome.drain[n] ? drain_opsel[n] : incoming_opsel[n];

    // pipe n takes a slot of egress link l
    for (genvar l = 0; l < 2; l++) begin : g_link
      assign on_link[n][l] = outcome.drain[n] ? drain_fields[n].egress == l[0] : outcome.accept[n] && incoming_fields[n].egress == l[0];
    end
  end

  // egress slots of the pipes, then of barrier and credit flits
  logic [1:0][1:0] op_delay;
  logic [1:0][1:0] delay1;
  logic [1:0] side_request;
  logic [1:0] side_barrier;
  logic [1:0][2:0] side_round;
  logic [1:0] side_seq;
  logic [1:0] side_valid;
  logic [1:0][1:0] side_delay;
  logic [1:0][16:0] side_header;
  logic [5:0] flit_grant;

  assign op_delay[0] = outcome.drain[0] ? slot_first[drain_fields[0].egress] : slot_first[incoming_fields[0].egress];

  // pipe 1 takes the second free slot when pipe 0 uses its egress link
  for (genvar s = 0; s < 2; s++) begin : g_delay1
    logic egress1;

    assign egress1 = s == 0 ? incoming_fields[1].egress : drain_fields[1].egress;
    assign delay1[s] = on_link[0][egress1] ? slot_second[egress1] : slot_first[egress1];
  end

  assign op_delay[1] = outcome.drain[1] ? delay1[1] : delay1[0];

  for (genvar l = 0; l < 2; l++) begin : g_side
    logic barrier_here;
    logic [2:0] credit_partner;
    logic credit_here;
    logic none;
    logic one;
    logic two;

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

    assign side_request[l] = (barrier_here || credit_here) && !epoch_clear;
    assign side_barrier[l] = barrier_here;
    assign side_round[l] = barrier_here ? barrier_send_round : credit_partner;
    assign side_seq[l] = barrier_here && barrier_send_seq;
    assign side_header[l] = {epoch_q, 8'd0, side_seq[l], side_round[l], barrier_here ? KIND_BARRIER : KIND_CREDIT};

    // pipes on this link: none, one or two
    assign none = !on_link[0][l] && !on_link[1][l];
    assign one = on_link[0][l] ^ on_link[1][l];
    assign two = on_link[0][l] && on_link[1][l];

    assign side_valid[l] = side_request[l] && ((none && egress_have1[l]) || (one && slot_free_two[l] && egress_have2[l]) || (two && slot_free_three[l] && egress_have3[l]));
    assign side_delay[l] = none ? slot_first[l] : one ? slot_second[l] : slot_third[l];
  end

  always_comb begin
    flit_grant = '0;
    for (int l = 0; l < 2; l++) begin
      if (side_valid[l] && !side_barrier[l]) begin
        flit_grant[side_round[l]] = 1'b1;
      end
    end
  end

  // credit use and return
  logic [1:0][1:0] egress_use;
  logic [5:0][1:0] partner_use;
  logic [5:0][1:0] owe_add;
  logic [1:0] gain_valid;
  logic [1:0][6:0] drop_code;
  logic [1:0] dropped;
  logic [1:0] barrier_taken;
  logic [1:0] accepted;
  logic [1:0] owe_incoming;
  logic [1:0][5:0] partner_take;
  logic [1:0] drain_taken;

  for (genvar n = 0; n < 2; n++) begin : g_outcome
    logic [6:0] fail;

    assign fail[ERR_EPOCH] = fail_epoch[n];
    assign fail[ERR_DEST] = fail_dest[n];
    assign fail[ERR_KIND] = fail_kind[n];
    assign fail[ERR_LINE] = fail_line[n];
    assign fail[ERR_LOAD_BUSY] = is_load[n] && flag_active[n];
    assign fail[ERR_PASSED] = passed[n] || (is_barrier[n] && barrier_passed[n]);
    assign fail[ERR_DUPLICATE] = (is_partial[n] && duplicate[n]) || (is_barrier[n] && barrier_duplicate[n]);

    always_comb begin
      drop_code[n] = '0;
      for (int k = 0; k < 7; k++) begin
        if (rx_live[n] && fail[k] && drop_code[n] == '0) begin
          drop_code[n][k] = 1'b1;
        end
      end
    end

    assign dropped[n] = |drop_code[n];
    assign barrier_taken[n] = rx_live[n] && is_barrier[n] && !dropped[n];
    assign accepted[n] = outcome.accept[n] || (rx_live[n] && (is_barrier[n] || is_credit[n]) && !dropped[n]);

    // only a drop by the line check takes the credits field
    assign gain_valid[n] = rx_live[n] && (is_partial[n] || is_barrier[n] || is_credit[n]) && !outcome.hold[n] && (!dropped[n] || drop_code[n][ERR_LINE]);
    assign owe_incoming[n] = rx_live[n] && is_partial[n] && (outcome.accept[n] || drop_code[n][ERR_LINE]);
    assign partner_take[n] = outcome.drain[n] ? drain_fields[n].partner : incoming_fields[n].partner & {6{outcome.accept[n]}};
  end

  assign drain_taken = outcome.drain;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      egress_use[l] = 2'(on_link[0][l]) + 2'(on_link[1][l]) + 2'(side_valid[l]);
    end
    for (int p = 0; p < 6; p++) begin
      partner_use[p] = 2'(partner_take[0][p]) + 2'(partner_take[1][p]);
      owe_add[p] = '0;
      for (int n = 0; n < 2; n++) begin
        owe_add[p] = owe_add[p] + 2'(drain_taken[n] && candidate_round[n] == 3'(p)) + 2'(owe_incoming[n] && round[n] == 3'(p));
      end
    end
  end

  // decision register
  always_ff @(posedge core_clk) begin
    if (rst) begin
      op_valid_q <= '0;
      op_drain_q <= '0;
      op_line_q <= '0;
      op_flags_q <= '0;
      op_advance_q <= '0;
      op_result_q <= '0;
      op_egress_q <= '0;
      op_delay_q <= '0;
      op_header_q <= '0;
      drain_entry_q <= '0;
      park_valid_q <= 1'b0;
      park_entry_q <= '0;
      park_line_q <= '0;
      park_round_q <= '0;
      park_seq_q <= 1'b0;
      park_ready_q <= 1'b0;
      park_load_link_q <= 1'b0;
      side_valid_q <= '0;
      side_barrier_q <= '0;
      side_delay_q <= '0;
      side_header_q <= '0;
      flit_grant_q <= '0;
      egress_use_q <= '0;
      partner_use_q <= '0;
      gain_valid_q <= '0;
      gain_partner_q <= '0;
      gain_count_q <= '0;
      owe_add_q <= '0;
      barrier_valid_q <= '0;
      barrier_round_q <= '0;
      barrier_seq_q <= '0;
      drop_code_q <= '0;
      hold_q <= '0;
      accept_q <= '0;
      present_q <= '0;
      priority_q <= 1'b0;
    end else begin
      op_valid_q <= op_valid;
      op_drain_q <= outcome.drain;
      for (int n = 0; n < 2; n++) begin
        op_line_q[n] <= op[n].line;
        op_flags_q[n] <= op[n].flags;
        op_advance_q[n] <= !op[n].result;
        op_result_q[n] <= op[n].result;
        op_egress_q[n] <= op[n].egress;
        op_header_q[n] <= op[n].header;
      end
      op_delay_q <= op_delay;
      drain_entry_q <= outcome.drain[1] ? candidate_entry[1] : candidate_entry[0];
      park_valid_q <= |outcome.park;
      park_entry_q <= pool_entry;
      park_line_q <= outcome.park[1] ? line[1] : line[0];
      park_round_q <= outcome.park[1] ? round[1] : round[0];
      park_seq_q <= outcome.park[1] ? seq[1] : seq[0];
      park_ready_q <= outcome.park[1] ? line_class[1] == CLASS_IN_ORDER : line_class[0] == CLASS_IN_ORDER;
      park_load_link_q <= outcome.park[1] ? flag_link[1] : flag_link[0];
      side_valid_q <= side_valid;
      side_barrier_q <= side_barrier;
      side_delay_q <= side_delay;
      side_header_q <= side_header;
      flit_grant_q <= flit_grant;
      egress_use_q <= egress_use;
      partner_use_q <= partner_use;
      gain_valid_q <= gain_valid;
      gain_partner_q <= round;
      gain_count_q <= credits;
      owe_add_q <= owe_add;
      barrier_valid_q <= barrier_taken;
      barrier_round_q <= round;
      barrier_seq_q <= seq;
      drop_code_q <= drop_code;
      hold_q <= outcome.hold;
      accept_q <= accepted;
      present_q <= rx_valid;
      if (outcome.lost) begin
        priority_q <= !priority_q;
      end
    end
  end

  // Copies of the line and flags for the table write, the tag advance and the
  // line history, which load them heavily, so that the forward compare of the
  // next lookup sees a lightly loaded register. They need no reset because
  // every user qualifies them with op_valid_q.
  always_ff @(posedge core_clk) begin
    for (int n = 0; n < 2; n++) begin
      write_line_q[n] <= op[n].line;
      write_flags_q[n] <= op[n].flags;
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
      park_valid_n_q <= 1'b1;
      park_link_n_q <= 1'b1;
      park_entry_n_q <= '1;
      drain_entry_n_q <= '1;
    end else begin
      cmd_valid_n_q <= ~op_valid;
      cmd_drain_n_q <= ~outcome.drain;
      for (int n = 0; n < 2; n++) begin
        cmd_line_n_q[n] <= ~op[n].line;
        cmd_egress_n_q[n] <= !op[n].egress;
      end
      cmd_delay_n_q <= ~op_delay;
      cmd_opsel_n_q <= ~op_opsel;
      park_valid_n_q <= !(|outcome.park);
      park_link_n_q <= !outcome.park[1];
      park_entry_n_q <= ~pool_entry;
      drain_entry_n_q <= outcome.drain[1] ? ~candidate_entry[1] : ~candidate_entry[0];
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
  assign park_valid = !park_valid_n_q;
  assign park_link = !park_link_n_q;
  assign park_entry = ~park_entry_n_q;
  assign drain_entry = ~drain_entry_n_q;

  // events and status
  always_ff @(posedge core_clk) begin
    if (rst) begin
      ev_drop <= '0;
      ev_drops <= '0;
      ev_holds <= '0;
      ev_accept0 <= 1'b0;
      ev_accept1 <= 1'b0;
      ev_park <= 1'b0;
      ev_result <= 1'b0;
      st_idle <= 1'b0;
      st_quiet <= 1'b0;
    end else begin
      ev_drop <= 8'(drop_code_q[0] | drop_code_q[1]);
      ev_drop[ERR_BARRIER_OVERRUN] <= barrier_overrun;
      ev_drops <= 2'(|drop_code_q[0]) + 2'(|drop_code_q[1]);
      ev_holds <= 2'(hold_q[0]) + 2'(hold_q[1]);
      ev_accept0 <= accept_q[0];
      ev_accept1 <= accept_q[1];
      ev_park <= park_valid_q;
      ev_result <= |(op_valid_q & op_result_q);
      st_idle <= !any_active && !any_entry && !barrier_busy && !arrive_q && !(|egress_busy) && !(|op_valid_q) && !park_valid_q && !(|side_valid_q) && !(|present_q) && !(|rx_valid);
      st_quiet <= !(|egress_busy) && !(|op_valid_q) && !park_valid_q && !(|side_valid_q) && !(|present_q) && !(|rx_valid);
    end
  end

endmodule
