module are_seq_tags
  import are_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            park_valid,
  input  logic [ENTRY_BITS-1:0]      park_entry,
  input  logic [LINE_BITS-1:0]      park_line,
  input  logic [2:0]      park_round,
  input  logic            park_seq,
  input  logic            park_ready,
  input  logic            park_load_link,
  input  logic            drain_valid,
  input  logic            drain_link,
  input  logic [ENTRY_BITS-1:0]      drain_entry,
  input  logic [1:0]      drain_now,
  input  logic [1:0]      advance_valid,
  input  logic [1:0]      advance_owed,
  input  logic [1:0][LINE_BITS-1:0] advance_line,
  input  logic [1:0][2:0] advance_round,
  input  logic [1:0]      advance_seq,
  input  logic [1:0]      advance_load_link,
  input  logic            paired_valid,
  input  logic [ENTRY_BITS-1:0]      paired_entry,
  input  logic [1:0][LINE_BITS-1:0] find_line,
  input  logic [1:0][2:0] find_round,
  input  logic [1:0]      find_seq,
  output logic [1:0]      find_hit,
  input  logic            owed_valid,
  input  logic [LINE_BITS-1:0]      owed_line,
  input  logic [2:0]      owed_round,
  input  logic            owed_seq,
  output logic            owed_pair,
  output logic [ENTRY_BITS-1:0]      owed_pair_entry,
  output logic [ENTRY_BITS-1:0]      free_low,
  output logic [ENTRY_BITS-1:0]      free_high,
  output logic            free_one,
  output logic            free_two,
  output logic [1:0]      candidate_valid,
  output logic [1:0][ENTRY_BITS-1:0] candidate_entry,
  output logic [1:0][LINE_BITS-1:0] candidate_line,
  output logic [1:0][2:0] candidate_round,
  output logic [1:0]      candidate_seq,
  output logic [1:0]      candidate_load_link,
  output logic            any_valid
);

  // first and last set bit as one-hot masks, through log-depth prefix ors
  function automatic logic [ENTRIES-1:0] first_one(input logic [ENTRIES-1:0] mask);
    logic [ENTRIES-1:0] below;
    below = mask << 1;
    for (int s = 1; s < ENTRIES; s = s * 2) begin
      below = below | (below << s);
    end
    first_one = mask & ~below;
  endfunction

  function automatic logic [ENTRIES-1:0] last_one(input logic [ENTRIES-1:0] mask);
    logic [ENTRIES-1:0] above;
    above = mask >> 1;
    for (int s = 1; s < ENTRIES; s = s * 2) begin
      above = above | (above >> s);
    end
    last_one = mask & ~above;
  endfunction

  // at least two set bits, from a tree of pairwise any and two flags
  function automatic logic two_or_more(input logic [ENTRIES-1:0] mask);
    logic [ENTRIES-1:0] any;
    logic [ENTRIES-1:0] two;
    any = mask;
    two = '0;
    for (int width = ENTRIES / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        two[i] = two[2 * i] | two[2 * i + 1] | (any[2 * i] & any[2 * i + 1]);
        any[i] = any[2 * i] | any[2 * i + 1];
      end
    end
    two_or_more = two[0];
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [ENTRIES-1:0] one_hot);
    encode = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      encode = encode | (one_hot[e] ? ENTRY_BITS'(e) : '0);
    end
  endfunction

  // tags
  (* keep *) logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] ready_q;
  logic [ENTRIES-1:0] link_q;
  (* keep *) logic [ENTRIES-1:0] seq_q;
  (* keep *) logic [ENTRIES-1:0][LINE_BITS-1:0] line_q;
  (* keep *) logic [ENTRIES-1:0][2:0] round_q;

  // The duplicate lookup of cycle 1 reads its own copy of the keys, written
  // with the tags, so that the compare can be placed near the header pins
  // while the tags stay with their advance, owed and drain logic. Both sets
  // carry keep, because synthesis would otherwise merge each copy with its
  // twin.
  (* keep *) logic [ENTRIES-1:0] lookup_valid_q;
  (* keep *) logic [ENTRIES-1:0] lookup_seq_q;
  (* keep *) logic [ENTRIES-1:0][LINE_BITS-1:0] lookup_line_q;
  (* keep *) logic [ENTRIES-1:0][2:0] lookup_round_q;

  logic [ENTRIES-1:0] valid_d;
  logic [ENTRIES-1:0] ready_d;
  logic [ENTRIES-1:0] link_d;
  logic [ENTRIES-1:0] seq_d;
  logic [LINE_BITS-1:0] line_d [ENTRIES];
  logic [2:0] round_d [ENTRIES];

  // park against the advances of the same decision
  logic [1:0] park_meets;
  logic park_drainable;
  logic park_link;

  for (genvar i = 0; i < 2; i++) begin : g_park_meets
    assign park_meets[i] = advance_valid[i] && park_line == advance_line[i] && park_round == advance_round[i] && park_seq == advance_seq[i];
  end

  // An early partial keeps the load link of its lookup, which is current
  // while its line is active: a paired owed send can make it drainable
  // without another advance.
  assign park_drainable = park_ready | (|(park_meets & ~advance_owed));

  always_comb begin
    if (park_ready) begin
      park_link = park_load_link;
    end else if (park_meets[0]) begin
      park_link = advance_load_link[0];
    end else if (park_meets[1]) begin
      park_link = advance_load_link[1];
    end else begin
      park_link = park_load_link;
    end
  end

  // a load on pipe 1 reaches round 0 of its line
  logic load1;
  logic park_load1;

  assign load1 = advance_valid[1] && advance_round[1] == 3'd0;
  assign park_load1 = park_round == 3'd0 && park_line == find_line[1];

  // lines named by the link 1 flit of cycle 1
  logic [ENTRIES-1:0] find1_line;
  logic [ENTRIES-1:0] load1_match_q;

  // next state of each entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic park_hit;
    logic drain_hit;
    logic paired_hit;
    logic [1:0] meets;
    logic by_pipe1;
    logic key_valid;
    logic [LINE_BITS-1:0] key_line;
    logic [2:0] key_round;
    logic key_seq;
    logic key_meets;

    assign park_hit = park_valid && park_entry == ENTRY_BITS'(e);
    assign drain_hit = drain_valid && drain_entry == ENTRY_BITS'(e);
    assign paired_hit = paired_valid && paired_entry == ENTRY_BITS'(e);

    // Rounds 1 to 3 are reached only on pipe 0 and rounds 4 and 5 only on
    // pipe 1, so each tag compares with one advance. Round 0 is also reached
    // by a load on pipe 1, which is matched on the line alone in cycle 1 and
    // registered. Every entry of an idle line holds the line's sequence, so
    // the load's match needs no sequence bit.
    assign by_pipe1 = round_q[e] >= 3'd4;
    assign key_valid = by_pipe1 ? advance_valid[1] : advance_valid[0];
    assign key_line = by_pipe1 ? advance_line[1] : advance_line[0];
    assign key_round = by_pipe1 ? advance_round[1] : advance_round[0];
    assign key_seq = by_pipe1 ? advance_seq[1] : advance_seq[0];
    assign key_meets = valid_q[e] && key_valid && line_q[e] == key_line && round_q[e] == key_round && seq_q[e] == key_seq;
    assign meets[0] = key_meets && !by_pipe1;
    assign meets[1] = (key_meets && by_pipe1) || (valid_q[e] && load1 && load1_match_q[e]);

    assign find1_line[e] = lookup_line_q[e] == find_line[1];

    always_ff @(posedge clk) begin
      load1_match_q[e] <= (lookup_valid_q[e] && find1_line[e] && lookup_round_q[e] == 3'd0) || (park_hit && park_load1);
    end

    always_comb begin
      valid_d[e] = !rst && (park_hit || (valid_q[e] && !drain_hit));
      line_d[e] = park_hit ? park_line : line_q[e];
      round_d[e] = park_hit ? park_round : round_q[e];
      seq_d[e] = park_hit ? park_seq : seq_q[e];
      if (park_hit) begin
        ready_d[e] = park_drainable;
        link_d[e] = park_link;
      end else begin
        ready_d[e] = (ready_q[e] & ~drain_hit) | (|(meets & ~advance_owed)) | paired_hit;
        if (meets[0]) begin
          link_d[e] = advance_load_link[0];
        end else if (meets[1]) begin
          link_d[e] = advance_load_link[1];
        end else begin
          link_d[e] = link_q[e];
        end
      end
    end

    always_ff @(posedge clk) begin
      line_q[e] <= line_d[e];
      round_q[e] <= round_d[e];
      seq_q[e] <= seq_d[e];
      link_q[e] <= link_d[e];
    end

    // the lookup copy takes the same writes from its own state
    always_ff @(posedge clk) begin
      lookup_valid_q[e] <= !rst && (park_hit || (lookup_valid_q[e] && !drain_hit));
      if (park_hit) begin
        lookup_line_q[e] <= park_line;
        lookup_round_q[e] <= park_round;
        lookup_seq_q[e] <= park_seq;
      end
    end
  end

  always_ff @(posedge clk) begin
    valid_q <= valid_d;
    ready_q <= ready_d & valid_d;
  end

  // lookup copies against the tags
  always @(posedge clk) begin
    if (!rst) begin
      assert (lookup_valid_q == valid_q);
      for (int e = 0; e < ENTRIES; e++) begin
        if (valid_q[e]) begin
          assert (lookup_line_q[e] == line_q[e] && lookup_round_q[e] == round_q[e] && lookup_seq_q[e] == seq_q[e]);
        end
      end
    end
  end

  // duplicate lookup of cycle 1, with the park of the decision before
  for (genvar n = 0; n < 2; n++) begin : g_find
    logic [ENTRIES-1:0] same;
    for (genvar e = 0; e < ENTRIES; e++) begin : g_same
      if (n == 1) begin : g_shared
        assign same[e] = lookup_valid_q[e] && find1_line[e] && lookup_round_q[e] == find_round[n] && lookup_seq_q[e] == find_seq[n];
      end else begin : g_own
        assign same[e] = lookup_valid_q[e] && lookup_line_q[e] == find_line[n] && lookup_round_q[e] == find_round[n] && lookup_seq_q[e] == find_seq[n];
      end
    end
    assign find_hit[n] = (|same) | (park_valid && park_line == find_line[n] && park_round == find_round[n] && park_seq == find_seq[n]);
  end

  // Partner's partial for the owed-line candidate, with the park of the
  // decision register. A park decided while the result is registered is
  // compared by the decision itself.
  logic [ENTRIES-1:0] owed_same;
  logic owed_park;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_owed_same
    assign owed_same[e] = valid_q[e] && line_q[e] == owed_line && round_q[e] == owed_round && seq_q[e] == owed_seq;
  end

  assign owed_park = park_valid && park_line == owed_line && park_round == owed_round && park_seq == owed_seq;

  always_ff @(posedge clk) begin
    owed_pair <= owed_valid && ((|owed_same) || owed_park);
    owed_pair_entry <= (|owed_same) ? encode(owed_same) : park_entry;
  end

  // free entries for the next decision
  logic [ENTRIES-1:0] free_mask;
  logic [ENTRY_BITS-1:0] low_free;
  logic [ENTRY_BITS-1:0] high_free;

  assign free_mask = ~valid_d;
  assign low_free = encode(first_one(free_mask));
  assign high_free = encode(last_one(free_mask));

  always_ff @(posedge clk) begin
    free_low <= low_free;
    free_high <= high_free;
    free_one <= |free_mask;
    free_two <= two_or_more(free_mask);
  end

  // round-robin drain candidate per link
  //
  // The pick reads the tags with the drain of the decision register and
  // its park of an in-order partial forwarded, so that such a partial is
  // drainable at once, and leaves out the candidate that this cycle's
  // decision drains, so that a link can drain in every cycle. An advance,
  // also one that meets the park of its own decision, makes its entry
  // drainable from the next cycle, which is as soon as the bypass gap allows
  // the drain.
  logic [ENTRIES-1:0] parked;
  logic [ENTRIES-1:0] drained_q;
  logic [ENTRIES-1:0] lower_q;
  logic [ENTRIES-1:0] upper_q;
  logic [1:0][ENTRIES-1:0] offered_q;
  logic [1:0] park_to;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_drainable
    assign lower_q[e] = ready_q[e] && round_q[e] < 3'd3;
    assign upper_q[e] = ready_q[e] && round_q[e] >= 3'd3;
  end

  assign park_to[0] = park_valid && park_ready && park_round < 3'd3;
  assign park_to[1] = park_valid && park_ready && park_round >= 3'd3;

  // The entries that the decision register drains and parks come as masks
  // registered with it, so that the pick needs no decode: the drained one as
  // it was offered, the parked one from the pool's choice, which takes the
  // highest free entry when the park before took the lowest.
  logic [ENTRIES-1:0] pool_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      drained_q <= '0;
    end else begin
      drained_q <= (offered_q[0] & {ENTRIES{drain_now[0]}}) | (offered_q[1] & {ENTRIES{drain_now[1]}});
    end
    for (int e = 0; e < ENTRIES; e++) begin
      pool_q[e] <= ((park_valid && park_entry == free_low) ? free_high : free_low) == ENTRY_BITS'(e);
    end
  end

  assign parked = pool_q & {ENTRIES{park_valid}};

  always @(posedge clk) begin
    if (!rst) begin
      for (int e = 0; e < ENTRIES; e++) begin
        assert (drained_q[e] == (drain_valid && drain_entry == ENTRY_BITS'(e)));
        assert (parked[e] == (park_valid && park_entry == ENTRY_BITS'(e)));
      end
    end
  end

  // entries above the lowest set bit of a mask, through log-depth prefix ors
  function automatic logic [ENTRIES-1:0] above(input logic [ENTRIES-1:0] mask);
    logic [ENTRIES-1:0] prefix;
    prefix = mask << 1;
    for (int s = 1; s < ENTRIES; s = s * 2) begin
      prefix = prefix | (prefix << s);
    end
    above = prefix;
  endfunction

  // entries after the parked one, for its place in the round-robin order
  logic [ENTRIES-1:0] after_pool;

  assign after_pool = above(pool_q);

  for (genvar n = 0; n < 2; n++) begin : g_candidate
    logic [ENTRIES-1:0] window_q;
    logic [ENTRIES-1:0] after_offered_q;
    logic [ENTRIES-1:0] window;
    logic [ENTRIES-1:0] drainable;
    logic [1:0][ENTRIES-1:0] masks;
    logic [1:0][ENTRIES-1:0] windows;
    logic [1:0][ENTRIES-1:0] tag_pick;
    logic [1:0][ENTRIES-1:0] tag_after;
    logic [1:0] park_first;
    logic [1:0] any;
    logic [ENTRIES-1:0] pick;
    logic [ENTRIES-1:0] from_tags;
    logic [ENTRIES-1:0] after_tags;
    logic take_park;
    logic [LINE_BITS-1:0] pick_line;
    logic [2:0] pick_round;
    logic pick_seq;
    logic pick_link;

    // Both picks are made before this cycle's decision is known: one keeps
    // the candidate offered now, the other leaves it out and starts after
    // it, as a drain of it requires, and the decision chooses late. Each
    // picks among the tags, and the entry that the decision register parks
    // takes the pick's place where it comes first in the round-robin order,
    // so the park's timing stays off the pick.
    assign drainable = (n == 0 ? lower_q : upper_q) & ~drained_q;
    assign masks[0] = drainable;
    assign masks[1] = drainable & ~offered_q[n];
    assign windows[0] = window_q;
    assign windows[1] = after_offered_q;

    // The first entry in the window and the first of all are found side by
    // side from the prefixes that also give the window after the pick, and
    // the park's order is decided from the masks, so that neither waits for
    // the pick.
    for (genvar i = 0; i < 2; i++) begin : g_pick
      logic [ENTRIES-1:0] in_window;
      logic [ENTRIES-1:0] window_above;
      logic [ENTRIES-1:0] all_above;
      logic any_in_window;
      logic park_inside;

      assign in_window = masks[i] & windows[i];
      assign window_above = above(in_window);
      assign all_above = above(masks[i]);
      assign any_in_window = |in_window;
      assign any[i] = |masks[i];
      assign tag_pick[i] = any_in_window ? in_window & ~window_above : masks[i] & ~all_above;
      assign tag_after[i] = any_in_window ? window_above : all_above;

      // the parked entry is never drainable itself
      assign park_inside = |(pool_q & windows[i]);
      assign park_first[i] = park_to[n] && (park_inside ? !(|(in_window & ~after_pool)) : !any_in_window && !(|(masks[i] & ~after_pool)));
    end

    assign from_tags = drain_now[n] ? tag_pick[1] : tag_pick[0];
    assign after_tags = drain_now[n] ? tag_after[1] : tag_after[0];
    assign take_park = drain_now[n] ? park_first[1] : park_first[0];
    assign pick = take_park ? pool_q : from_tags;
    assign window = drain_now[n] ? after_offered_q : window_q;

    always_comb begin
      pick_line = '0;
      pick_round = '0;
      pick_seq = 1'b0;
      pick_link = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        pick_line = pick_line | (from_tags[e] ? line_q[e] : '0);
        pick_round = pick_round | (from_tags[e] ? round_q[e] : '0);
        pick_seq = pick_seq | (from_tags[e] & seq_q[e]);
        pick_link = pick_link | (from_tags[e] & link_q[e]);
      end
    end

    // A drain of entry 63 leaves an empty window, which picks the same entry
    // as the full window after reset.
    always_ff @(posedge clk) begin
      if (rst) begin
        window_q <= '1;
        candidate_valid[n] <= 1'b0;
      end else begin
        window_q <= window;
        candidate_valid[n] <= park_to[n] || (drain_now[n] ? any[1] : any[0]);
      end
      offered_q[n] <= pick;
      after_offered_q <= take_park ? after_pool : after_tags;
      candidate_entry[n] <= take_park ? park_entry : encode(from_tags);
      candidate_line[n] <= take_park ? park_line : pick_line;
      candidate_round[n] <= take_park ? park_round : pick_round;
      candidate_seq[n] <= take_park ? park_seq : pick_seq;
      candidate_load_link[n] <= take_park ? park_load_link : pick_link;
    end

    // the candidate is drainable, and never the entry being drained
    always @(posedge clk) begin
      if (!rst && candidate_valid[n]) begin
        assert (ready_q[candidate_entry[n]] && valid_q[candidate_entry[n]]);
        assert (!(drain_valid && drain_entry == candidate_entry[n]));
      end
    end
  end

  always_ff @(posedge clk) begin
    any_valid <= |valid_d;
  end

endmodule
