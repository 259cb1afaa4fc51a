-- one rule firing is one core_clk edge; round r arrives on link r

const
  LINES: 2;
  ROUNDS: 2;
  GENS: 2;
  ENTRIES: 2;
  SHARE: 1;
  PROGRESS: true;
  PARK_BY_SEQ: true;
  OWED: true;
  EGRESS: 0;
  EGRESS_DELAY: 4;
  RESULT_GAP: true;
  PICK_AHEAD: true;
  PICK_HISTORY: true;
  HOLD_CREDITS: true;
  LATE_PAIR: true;
  YIELD: true;
  HOLD_YIELD: 4;
  CONFLICT_RUNS: true;
  HOLD_BOUND: 6;
  REPRESENT: 3;

type
  link_t: 0..1;
  line_t: 0..LINES-1;
  round_t: 0..ROUNDS-1;
  level_t: 0..ROUNDS;
  gen_t: 0..GENS;
  entry_t: 0..ENTRIES-1;
  delay_t: 0..3;
  share_t: 0..SHARE;
  age_t: 0..16;
  run_t: 0..4;
  holds_t: 0..HOLD_BOUND;
  since_t: 0..4;

  -- abstract lanes: a running partial P(t, level) or a partner's P(p, level)
  value_t: record
    line: line_t;
    gen: gen_t;
    level: level_t;
    own: boolean;
  end;

  op_t: enum {LOAD, ADD, DRAIN, SEND};
  opsel_t: enum {BANK, SUM0, SUM1, RESULT0, RESULT1, NEG_ZERO, BANK_SEND};

  flit_t: record
    valid: boolean;
    load: boolean;
    paired: boolean;
    line: line_t;
    round: round_t;
    seq: boolean;
    value: value_t;
  end;

  -- command of one pipe, from the decision register on
  -- leaves: the sum goes to the pins in its reserved slot; otherwise the line
  -- becomes owed and the sum stays in the bank
  stage_t: record
    valid: boolean;
    op: op_t;
    line: line_t;
    round: level_t;
    gen: gen_t;
    opsel: opsel_t;
    entry: entry_t;
    incoming: value_t;
    bank: value_t;
    sum: value_t;
    leaves: boolean;
    paired: boolean;
    egress: link_t;
    delay: delay_t;
  end;

  park_t: record
    valid: boolean;
    entry: entry_t;
    line: line_t;
    round: round_t;
    seq: boolean;
    next: boolean;
    value: value_t;
  end;

  flags_t: record
    active: boolean;
    round: level_t;
    owed: boolean;
    seq: boolean;
    load_link: link_t;
    parked_current: array[round_t] of boolean;
    parked_next: array[round_t] of boolean;
    gen: gen_t;
  end;

  tag_t: record
    used: boolean;
    line: line_t;
    round: round_t;
    seq: boolean;
  end;

  table_t: record
    flags: array[line_t] of flags_t;
    tags: array[entry_t] of tag_t;
  end;

  out_t: record
    valid: boolean;
    paired: boolean;
    line: line_t;
    value: value_t;
  end;

  -- owed line taken by the scan, as read from the flag table
  candidate_t: record
    valid: boolean;
    line: line_t;
    active: boolean;
    round: level_t;
    seq: boolean;
    gen: gen_t;
    load_link: link_t;
    pair: boolean;
  end;

  -- owed send picked for the next cycle, with its credits held
  owed_pick_t: record
    valid: boolean;
    line: line_t;
    round: level_t;
    seq: boolean;
    gen: gen_t;
    egress: link_t;
    paired: boolean;
    credit: boolean;
  end;

  -- WAIT: a partner's partial or the host's load is in the router
  waiting_t: enum {IDLE, WAIT};

var
  table: table_t;
  decision: array[link_t] of stage_t;
  park_reg: park_t;
  operand: array[link_t] of stage_t;
  add4: array[link_t] of stage_t;
  add5: array[link_t] of stage_t;
  add6: array[link_t] of stage_t;
  result: array[link_t] of stage_t;
  queue: array[link_t] of array[1..3] of out_t;
  reserved: array[link_t] of array[1..9] of boolean;
  bank: array[line_t] of value_t;
  early: array[entry_t] of value_t;
  rx: array[link_t] of flit_t;
  winner: link_t;

  -- ages of each link's last HOLD_YIELD holds, newest first, 0 past 16
  -- cycles; older holds never decide a yield, so they are not kept
  window: array[link_t] of array[1..HOLD_YIELD] of age_t;

  -- cycles left of each link's conflict run, and the link whose run began first
  run_left: array[link_t] of run_t;
  run_first: link_t;

  -- owed-send scan, read and pick, one cycle each
  scan_valid: boolean;
  scan_line: line_t;
  scan_last: line_t;
  candidate: candidate_t;
  owed_pick: owed_pick_t;

  -- egress credits of the new rules (EGRESS = 0: not modelled); a credit
  -- comes back EGRESS_DELAY cycles after its flit leaves the pins
  egress_credits: array[link_t] of 0..EGRESS;
  returning: array[link_t] of array[1..EGRESS_DELAY] of boolean;

  -- environment: partners, host and the e2e credits between them
  partner_gen: array[line_t] of array[round_t] of gen_t;
  partner_state: array[line_t] of array[round_t] of waiting_t;
  partner_seq: array[line_t] of array[round_t] of boolean;
  partner_paired: array[line_t] of array[round_t] of boolean;
  partner_credits: array[round_t] of share_t;
  sent: array[line_t] of array[round_t] of gen_t;
  credits: array[round_t] of share_t;
  host_gen: array[line_t] of gen_t;
  host_state: array[line_t] of waiting_t;
  host_link: array[line_t] of link_t;
  results: array[line_t] of gen_t;

  -- holds of a waiting flit whose presentations lie within 4 cycles of each
  -- other, and the cycles since its last hold (a count of 0: none pending)
  partner_holds: array[line_t] of array[round_t] of holds_t;
  partner_since: array[line_t] of array[round_t] of since_t;
  host_holds: array[line_t] of holds_t;
  host_since: array[line_t] of since_t;

function egress_of(f: flags_t; op: op_t; r: level_t): link_t;
begin
  if op = LOAD then
    return 0;
  elsif op = SEND then
    if r < ROUNDS then
      return r;
    endif;
    return f.load_link;
  elsif r + 1 < ROUNDS then
    return r + 1;
  else
    return f.load_link;
  endif;
end;

function sum_of(running: value_t; incoming: value_t; op: op_t): value_t;
var v: value_t;
begin
  v := running;
  if op = LOAD then
    v := incoming;
  elsif op != SEND then
    v.level := running.level + 1;
  endif;
  return v;
end;

procedure finish_line(var f: flags_t);
begin
  f.active := false;
  undefine f.round;
  undefine f.owed;
  undefine f.load_link;
  f.seq := !f.seq;
  f.parked_current := f.parked_next;
  for r: round_t do
    f.parked_next[r] := false;
  end;
  f.gen := f.gen + 1;
end;

-- flag write of the decision register, also used as the forward
procedure apply_decisions(var t: table_t);
begin
  for p: link_t do
    if decision[p].valid then
      alias f: t.flags[decision[p].line] do
        if decision[p].op = LOAD then
          f.active := true;
          f.round := 0;
          f.owed := !decision[p].leaves;
          f.load_link := p;
        elsif decision[p].op = SEND then
          f.owed := false;
          if decision[p].round = ROUNDS then
            finish_line(f);
          endif;
        else
          if decision[p].op = DRAIN then
            t.tags[decision[p].entry].used := false;
            undefine t.tags[decision[p].entry].line;
            undefine t.tags[decision[p].entry].round;
            undefine t.tags[decision[p].entry].seq;
            f.parked_current[decision[p].round] := false;
          endif;
          f.round := decision[p].round + 1;
          f.owed := !decision[p].leaves;
          if f.round = ROUNDS & decision[p].leaves then
            finish_line(f);
          endif;
        endif;
      end;
    endif;
  end;
  if park_reg.valid then
    t.tags[park_reg.entry].used := true;
    t.tags[park_reg.entry].line := park_reg.line;
    t.tags[park_reg.entry].round := park_reg.round;
    t.tags[park_reg.entry].seq := park_reg.seq;
    -- PARK_BY_SEQ: the park's flag follows the flit's own seq bit, so a line
    -- completed on the other link in the same cycle cannot misfile it
    if PARK_BY_SEQ & park_reg.seq != t.flags[park_reg.line].seq
       | !PARK_BY_SEQ & park_reg.next then
      t.flags[park_reg.line].parked_next[park_reg.round] := true;
    else
      t.flags[park_reg.line].parked_current[park_reg.round] := true;
    endif;
  endif;
end;

-- an operation of the line was decided in the two cycles before
function same_line_busy(l: line_t): boolean;
begin
  return exists p: link_t do
    (decision[p].valid & decision[p].line = l)
    | (operand[p].valid & operand[p].line = l)
  end;
end;

-- an operation of the line was decided in the four cycles before
function line_recent(l: line_t): boolean;
begin
  return same_line_busy(l) | exists p: link_t do
    (add4[p].valid & add4[p].line = l)
    | (add5[p].valid & add5[p].line = l)
  end;
end;

-- running partial: bypass at gaps 3 and 4, bank at 5 or more
function select_operand(l: line_t): opsel_t;
begin
  for p: link_t do
    if add4[p].valid & add4[p].line = l then
      if p = 0 then return SUM0; else return SUM1; endif;
    endif;
  end;
  for p: link_t do
    if add5[p].valid & add5[p].line = l then
      if p = 0 then return RESULT0; else return RESULT1; endif;
    endif;
  end;
  return BANK;
end;

function egress_ok(g: link_t): boolean;
begin
  return EGRESS = 0 | egress_credits[g] > 0;
end;

procedure take_egress(g: link_t);
begin
  if EGRESS > 0 then
    egress_credits[g] := egress_credits[g] - 1;
  endif;
end;

function free_slot(e: link_t; taken: array[1..10] of boolean): 0..4;
begin
  for d: delay_t do
    if !taken[7 + d] then
      return d;
    endif;
  end;
  return 4;
end;

function free_entry(t: table_t): 0..ENTRIES;
begin
  for e: entry_t do
    if !t.tags[e].used then
      return e;
    endif;
  end;
  return ENTRIES;
end;

function flags_consistent(t: table_t): boolean;
begin
  return forall l: line_t do forall r: round_t do
    t.flags[l].parked_current[r] =
      (exists e: entry_t do t.tags[e].used & t.tags[e].line = l & t.tags[e].round = r
                           & t.tags[e].seq = t.flags[l].seq end)
    & t.flags[l].parked_next[r] =
      (exists e: entry_t do t.tags[e].used & t.tags[e].line = l & t.tags[e].round = r
                           & t.tags[e].seq != t.flags[l].seq end)
  end end;
end;

-- the entry holds a partial that its line awaits now
function drainable(t: table_t; x: entry_t; p: link_t): boolean;
begin
  if !(t.tags[x].used & t.tags[x].round = p) then
    return false;
  endif;
  alias f: t.flags[t.tags[x].line] do
    if !(f.active & f.seq = t.tags[x].seq & f.round = p) then
      return false;
    endif;
    if OWED then
      return !f.owed;
    endif;
    return true;
  end;
end;

-- level of the partial that an operation sends, ROUNDS for a result
function sent_level(o: stage_t): level_t;
begin
  if o.op = LOAD then
    return 0;
  elsif o.op = SEND then
    return o.round;
  else
    return o.round + 1;
  endif;
end;

-- this tile's credits of partner r: held, or in a partial on its way out
function own_credits(r: round_t): 0..SHARE * 8;
var n: 0..SHARE * 8;
begin
  n := credits[r];
  if HOLD_CREDITS & owed_pick.valid then
    if owed_pick.credit & owed_pick.round = r then n := n + 1; endif;
  endif;
  for p: link_t do
    if decision[p].valid then
      if decision[p].leaves & !decision[p].paired & sent_level(decision[p]) = r then n := n + 1; endif;
    endif;
    if operand[p].valid then
      if operand[p].leaves & !operand[p].paired & sent_level(operand[p]) = r then n := n + 1; endif;
    endif;
    if add4[p].valid then
      if add4[p].leaves & !add4[p].paired & add4[p].sum.level = r then n := n + 1; endif;
    endif;
    if add5[p].valid then
      if add5[p].leaves & !add5[p].paired & add5[p].sum.level = r then n := n + 1; endif;
    endif;
    if add6[p].valid then
      if add6[p].leaves & !add6[p].paired & add6[p].sum.level = r then n := n + 1; endif;
    endif;
    if result[p].valid then
      if result[p].leaves & !result[p].paired & result[p].sum.level = r then n := n + 1; endif;
    endif;
    for i: 1..3 do
      if queue[p][i].valid then
        if !queue[p][i].paired & queue[p][i].value.level = r then n := n + 1; endif;
      endif;
    end;
  end;
  return n;
end;

-- partner r's credits of this tile: held, in a partial presented or held in
-- the router, or in an entry (the park register counts until its tag is
-- written, a drain until its tag is freed)
function partner_credits_total(r: round_t): 0..SHARE * 8;
var n: 0..SHARE * 8;
begin
  n := partner_credits[r];
  for l: line_t do
    if partner_state[l][r] = WAIT then
      if !partner_paired[l][r] then n := n + 1; endif;
    endif;
  end;
  for x: entry_t do
    if table.tags[x].used then
      if table.tags[x].round = r
         & !(exists p: link_t do decision[p].valid & decision[p].op = DRAIN & decision[p].entry = x end) then
        n := n + 1;
      endif;
    endif;
  end;
  if park_reg.valid then
    if park_reg.round = r then n := n + 1; endif;
  endif;
  return n;
end;

function settled(): boolean;
begin
  return (forall l: line_t do results[l] = GENS end)
       & (forall e: entry_t do !table.tags[e].used end)
       & (forall p: link_t do !rx[p].valid & !decision[p].valid & !result[p].valid end);
end;

-- a hold of the flit presented on link p; a count above 0 means that its last
-- hold lies within 4 cycles
procedure count_hold(p: link_t);
begin
  if rx[p].load then
    alias n: host_holds[rx[p].line] do
      cover "load held again within 4 cycles" n > 0;
      if n > 0 then
        assert n < HOLD_BOUND "flit presented again within 4 cycles held more often than the bound";
        n := n + 1;
      else
        n := 1;
      endif;
      host_since[rx[p].line] := 0;
    end;
  else
    alias n: partner_holds[rx[p].line][p] do
      cover "partial held again within 4 cycles" n > 0;
      if n > 0 then
        assert n < HOLD_BOUND "flit presented again within 4 cycles held more often than the bound";
        n := n + 1;
      else
        n := 1;
      endif;
      partner_since[rx[p].line][p] := 0;
    end;
  endif;
end;

startstate "reset"
begin
  for l: line_t do
    table.flags[l].active := false;
    undefine table.flags[l].round;
    undefine table.flags[l].owed;
    table.flags[l].seq := false;
    undefine table.flags[l].load_link;
    for r: round_t do
      table.flags[l].parked_current[r] := false;
      table.flags[l].parked_next[r] := false;
      partner_gen[l][r] := 0;
      partner_state[l][r] := IDLE;
      partner_seq[l][r] := false;
      undefine partner_paired[l][r];
      sent[l][r] := 0;
    end;
    table.flags[l].gen := 0;
    undefine bank[l];
    host_gen[l] := 0;
    host_state[l] := IDLE;
    undefine host_link[l];
    results[l] := 0;
  end;
  for e: entry_t do
    table.tags[e].used := false;
    undefine table.tags[e].line;
    undefine table.tags[e].round;
    undefine table.tags[e].seq;
    undefine early[e];
  end;
  for p: link_t do
    undefine decision[p]; decision[p].valid := false;
    undefine operand[p]; operand[p].valid := false;
    undefine add4[p]; add4[p].valid := false;
    undefine add5[p]; add5[p].valid := false;
    undefine add6[p]; add6[p].valid := false;
    undefine result[p]; result[p].valid := false;
    undefine rx[p]; rx[p].valid := false;
    for i: 1..3 do
      undefine queue[p][i]; queue[p][i].valid := false;
    end;
    for i: 1..9 do
      reserved[p][i] := false;
    end;
  end;
  undefine park_reg; park_reg.valid := false;
  winner := 0;
  for p: link_t do
    for k: 1..HOLD_YIELD do
      window[p][k] := 0;
    end;
    run_left[p] := 0;
  end;
  run_first := 0;
  for l: line_t do
    for r: round_t do
      partner_holds[l][r] := 0;
      undefine partner_since[l][r];
    end;
    host_holds[l] := 0;
    undefine host_since[l];
  end;
  scan_valid := false;
  undefine scan_line;
  scan_last := LINES - 1;
  undefine candidate; candidate.valid := false;
  undefine owed_pick; owed_pick.valid := false;
  for x: link_t do
    egress_credits[x] := EGRESS;
    for i: 1..EGRESS_DELAY do
      returning[x][i] := false;
    end;
  end;
  for r: round_t do
    partner_credits[r] := SHARE;
    credits[r] := SHARE;
  end;
end;

-- pick0 and pick1: what the router presents on each link for the next cycle
-- (0 nothing, 1..LINES the partner's partial of line pick-1, LINES+1..2*LINES
-- the host's load of line pick-LINES-1, 2*LINES+1..3*LINES the partner's
-- paired partial of line pick-2*LINES-1)

-- a pick that cannot present a flit after this cycle gives the successor of
-- pick 0, so it is not fired
function may_present(i: link_t; pick: 0..3*LINES): boolean;
begin
  if pick = 0 then
    return true;
  elsif pick <= LINES then
    return partner_state[pick - 1][i] = WAIT | partner_gen[pick - 1][i] < GENS;
  elsif pick <= 2*LINES then
    return host_state[pick - LINES - 1] = WAIT & host_link[pick - LINES - 1] = i
         | host_state[pick - LINES - 1] = IDLE & host_gen[pick - LINES - 1] < GENS;
  endif;
  return OWED & (partner_state[pick - 2*LINES - 1][i] = WAIT | partner_gen[pick - 2*LINES - 1][i] < GENS);
end;

ruleset pick0: 0..3*LINES; pick1: 0..3*LINES do
  rule "core_clk"
    (OWED | pick0 <= 2*LINES & pick1 <= 2*LINES) & may_present(0, pick0) & may_present(1, pick1)
  ==>
  var eff: table_t;
  var next_decision: array[link_t] of stage_t;
  var next_park: park_t;
  var held: array[link_t] of boolean;
  var taken: array[link_t] of array[1..10] of boolean;
  var order: array[link_t] of link_t;
  var p: link_t;
  var q: link_t;
  var l: line_t;
  var d: 0..4;
  var e: 0..ENTRIES;
  var g: link_t;
  var drained: boolean;
  var lost: boolean;
  var in_order: boolean;
  var can_go: boolean;
  var internal: boolean;
  var internal_pipe: link_t;
  var pair: boolean;
  var reason: boolean;
  var drain_entry: array[link_t] of 0..ENTRIES;
  var next_operand: array[link_t] of stage_t;
  var next_add4: array[link_t] of stage_t;
  var v: value_t;
  var out: out_t;
  var pick: 0..3*LINES;
  var yielding: boolean;
  var quiet: boolean;
  var late: boolean;
  var next_scan_valid: boolean;
  var next_scan_line: line_t;
  var next_candidate: candidate_t;
  var next_pick: owed_pick_t;
  var beaten: array[link_t] of boolean;
  var begun: array[link_t] of boolean;
  var left: run_t;
  var back: boolean;
  var waiting: boolean;
  begin

    -- lookup: table with the forward of the decision register
    eff := table;
    apply_decisions(eff);
    assert flags_consistent(eff) "parked flags disagree with the entries";

    for i: link_t do
      undefine next_decision[i];
      next_decision[i].valid := false;
      held[i] := false;
      beaten[i] := false;
      for j: 1..10 do
        taken[i][j] := (j <= 9) & reserved[i][j];
      end;
    end;
    undefine next_park;
    next_park.valid := false;
    drained := false;
    lost := false;
    internal := false;
    internal_pipe := 0;
    undefine next_pick;
    next_pick.valid := false;

    -- a link in a conflict run wins the bank and the park port, the older
    -- run first; otherwise the link that lost the last conflict
    order[0] := winner;
    if exists i: link_t do run_left[i] > 0 end then
      order[0] := run_first;
    endif;
    order[1] := 1 - order[0];

    -- no drain or owed send while 4 of a link's responses in the 16 cycles
    -- before were holds
    yielding := YIELD & exists i: link_t do window[i][HOLD_YIELD] > 0 end;
    waiting := owed_pick.valid | exists x: entry_t do exists r: link_t do drainable(eff, x, r) end end;
    cover "drain or owed send held back by the yield" yielding & OWED & waiting;

    if OWED then

      -- internal operation first: a drain, else an owed send
      for i: link_t do
        drain_entry[i] := ENTRIES;
        for x: entry_t do
          if drain_entry[i] = ENTRIES & !yielding & drainable(eff, x, i) then
            if !same_line_busy(eff.tags[x].line) then
              drain_entry[i] := x;
            endif;
          endif;
        end;
      end;
      if drain_entry[0] < ENTRIES & drain_entry[1] < ENTRIES then
        p := winner;
        lost := true;
      elsif drain_entry[0] < ENTRIES then
        p := 0;
      elsif drain_entry[1] < ENTRIES then
        p := 1;
      endif;
      if drain_entry[0] < ENTRIES | drain_entry[1] < ENTRIES then
        l := eff.tags[drain_entry[p]].line;
        alias f: eff.flags[l] do
          next_decision[p].valid := true;
          next_decision[p].op := DRAIN;
          next_decision[p].line := l;
          next_decision[p].round := p;
          next_decision[p].entry := drain_entry[p];
          next_decision[p].opsel := select_operand(l);
          next_decision[p].paired := false;
          g := egress_of(f, DRAIN, p);
          d := free_slot(g, taken[g]);
          next_decision[p].egress := g;
          next_decision[p].leaves := d < 4 & egress_ok(g) & (p + 1 = ROUNDS | credits[(p + 1) % ROUNDS] > 0);
          if !next_decision[p].leaves then
            undefine next_decision[p].egress;
          endif;
          if next_decision[p].leaves then
            next_decision[p].delay := d;
            taken[g][7 + d] := true;
            take_egress(g);
            if p + 1 < ROUNDS then
              credits[p + 1] := credits[p + 1] - 1;
            endif;
          endif;
          partner_credits[p] := partner_credits[p] + 1;
          cover "drain makes its line owed" !next_decision[p].leaves;
        end;
        internal := true;
        internal_pipe := p;
      endif;

      -- owed send picked in the cycle before; a drain or the yield drops it
      -- and gives its held credits back
      if PICK_AHEAD & owed_pick.valid then
        g := owed_pick.egress;
        if internal | yielding then
          if HOLD_CREDITS then
            if EGRESS > 0 then
              egress_credits[g] := egress_credits[g] + 1;
            endif;
            if owed_pick.credit then
              credits[owed_pick.round] := credits[owed_pick.round] + 1;
            endif;
          endif;
          cover "picked owed send dropped" true;
        else
          assert !line_recent(owed_pick.line) "owed send within four cycles of an operation of its line";
          alias f: eff.flags[owed_pick.line] do
            assert f.active "owed send of a line that is not owed";
            assert f.owed & f.round = owed_pick.round & f.seq = owed_pick.seq & f.gen = owed_pick.gen
              "owed send of a line that is not owed";
          end;

          -- a partner's partial parked by the decision of the pick's cycle
          late := LATE_PAIR & owed_pick.round < ROUNDS & !owed_pick.paired & park_reg.valid;
          if late then
            late := park_reg.line = owed_pick.line & park_reg.round = owed_pick.round & park_reg.seq = owed_pick.seq;
          endif;
          cover "owed send paired late" late;
          pair := owed_pick.paired | late;
          if owed_pick.round < ROUNDS then
            assert pair | !eff.flags[owed_pick.line].parked_current[owed_pick.round]
              "owed send spends a credit beside a parked partial of its partner";
          endif;

          d := free_slot(g, taken[g]);
          if HOLD_CREDITS then
            assert d < 4 "picked owed send found no egress slot or credit";
            if late & owed_pick.credit then
              credits[owed_pick.round] := credits[owed_pick.round] + 1;
            endif;
          else
            assert d < 4 & egress_ok(g) & (pair | owed_pick.round = ROUNDS | credits[owed_pick.round % ROUNDS] > 0)
              "picked owed send found no egress slot or credit";
            take_egress(g);
            if owed_pick.round < ROUNDS & !pair then
              credits[owed_pick.round] := credits[owed_pick.round] - 1;
            endif;
          endif;

          next_decision[g].valid := true;
          next_decision[g].op := SEND;
          next_decision[g].line := owed_pick.line;
          next_decision[g].round := owed_pick.round;
          next_decision[g].gen := owed_pick.gen;
          next_decision[g].opsel := BANK_SEND;
          next_decision[g].egress := g;
          next_decision[g].delay := d;
          next_decision[g].leaves := true;
          next_decision[g].paired := pair;
          taken[g][7 + d] := true;
          cover "owed send of a partial with a credit" owed_pick.round < ROUNDS & !pair;
          cover "paired owed send" pair;
          cover "owed send of a result" owed_pick.round = ROUNDS;
          internal := true;
          internal_pipe := g;
        endif;
      endif;

      -- pick for the next cycle, from registers: no operation of the line in
      -- the three cycles before nor its owed send in this one, and an egress
      -- credit and a partner credit held against the sums of this cycle
      if PICK_AHEAD & candidate.valid then
        l := candidate.line;
        quiet := !PICK_HISTORY | !same_line_busy(l) & !exists p: link_t do
          add4[p].valid & add4[p].line = l
          | next_decision[p].valid & next_decision[p].op = SEND & next_decision[p].line = l
        end;
        if quiet & candidate.active then
          if candidate.round < ROUNDS then
            g := candidate.round;
          else
            g := candidate.load_link;
          endif;
          pair := false;
          if candidate.round < ROUNDS then
            pair := candidate.pair;
            if park_reg.valid then
              if park_reg.line = l & park_reg.round = candidate.round & park_reg.seq = candidate.seq then
                pair := true;
              endif;
            endif;
          endif;
          if egress_ok(g) & (candidate.round = ROUNDS | pair | credits[candidate.round % ROUNDS] > 0) then
            next_pick.valid := true;
            next_pick.line := l;
            next_pick.round := candidate.round;
            next_pick.seq := candidate.seq;
            next_pick.gen := candidate.gen;
            next_pick.egress := g;
            next_pick.paired := pair;
            next_pick.credit := candidate.round < ROUNDS & !pair;
            if HOLD_CREDITS then
              take_egress(g);
              if next_pick.credit then
                credits[candidate.round] := credits[candidate.round] - 1;
              endif;
            endif;
          endif;
        endif;
      endif;

      -- the owed send of the rules as first written, chosen in its own cycle
      for m: line_t do
        if !PICK_AHEAD & !internal & !yielding then
          alias f: eff.flags[m] do
            if f.active then
              -- with RESULT_GAP false an owed result skips the gap; that
              -- variant runs only as a record that must fail
              if f.owed & (!line_recent(m) | !RESULT_GAP & f.round = ROUNDS) then
                g := egress_of(f, SEND, f.round);
                d := free_slot(g, taken[g]);
                pair := false;
                if f.round < ROUNDS then
                  pair := f.parked_current[f.round];
                endif;
                if d < 4 & egress_ok(g) & (f.round = ROUNDS | pair | credits[f.round % ROUNDS] > 0) then
                  take_egress(g);
                  next_decision[g].valid := true;
                  next_decision[g].op := SEND;
                  next_decision[g].line := m;
                  next_decision[g].round := f.round;
                  next_decision[g].gen := f.gen;
                  next_decision[g].opsel := BANK_SEND;
                  next_decision[g].egress := g;
                  next_decision[g].delay := d;
                  next_decision[g].leaves := true;
                  next_decision[g].paired := pair;
                  taken[g][7 + d] := true;
                  if f.round < ROUNDS & !pair then
                    credits[f.round] := credits[f.round] - 1;
                  endif;
                  internal := true;
                  internal_pipe := g;
                endif;
              endif;
            endif;
          end;
        endif;
      end;

      -- incoming flits, the link that lost the last conflict first
      for i: link_t do
        p := order[i];
        q := 1 - p;
        if rx[p].valid then
          l := rx[p].line;
          alias f: eff.flags[l] do
            if rx[p].load then
              in_order := !f.active;
              assert in_order "load on a busy line";
            else
              in_order := f.active & f.seq = rx[p].seq & f.round = rx[p].round;
              if in_order then
                in_order := !f.owed;
              endif;
              if f.seq = rx[p].seq then
                if f.active then
                  assert f.round <= rx[p].round "partial for a passed round";
                  if f.round = rx[p].round then
                    assert !rx[p].paired | !f.owed "paired partial not awaited";
                  endif;
                endif;
                assert !f.parked_current[rx[p].round] "duplicate partial";
              else
                assert f.active "next-sequence partial on an idle line";
                assert !f.parked_next[rx[p].round] "duplicate partial";
              endif;
              assert !rx[p].paired | in_order "paired partial not awaited";
            endif;

            can_go := false;
            if in_order & !next_decision[p].valid & !same_line_busy(l) then
              if next_decision[q].valid & (next_decision[q].line = l | next_decision[q].line % 2 = l % 2) then
                if !(internal & internal_pipe = q) then
                  lost := true;
                  beaten[p] := true;
                  cover "conflict decided by a conflict run" order[0] != winner;
                endif;
              else
                can_go := true;
              endif;
            endif;

            if can_go then
              next_decision[p].valid := true;
              next_decision[p].line := l;
              next_decision[p].paired := false;
              next_decision[p].incoming := rx[p].value;
              if rx[p].load then
                next_decision[p].op := LOAD;
                next_decision[p].opsel := NEG_ZERO;
                g := 0;
              else
                next_decision[p].op := ADD;
                next_decision[p].round := rx[p].round;
                next_decision[p].opsel := select_operand(l);
                g := egress_of(f, ADD, p);
                if !rx[p].paired then
                  partner_credits[p] := partner_credits[p] + 1;
                endif;
              endif;
              next_decision[p].egress := g;
              cover "paired partial accepted" rx[p].paired;
            elsif !rx[p].load & !rx[p].paired & !next_park.valid then
              e := free_entry(eff);
              assert e < ENTRIES "early-arrival pool empty for a credited partial";
              next_park.valid := true;
              next_park.entry := e;
              next_park.line := l;
              next_park.round := rx[p].round;
              next_park.seq := rx[p].seq;
              next_park.next := f.seq != rx[p].seq;
              next_park.value := rx[p].value;
              eff.tags[e].used := true;
              eff.tags[e].line := l;
              eff.tags[e].round := rx[p].round;
              eff.tags[e].seq := rx[p].seq;
            else
              -- a hold only ever waits for an operation of this engine
              reason := next_decision[p].valid
                      | same_line_busy(l)
                      | next_decision[q].valid & (next_decision[q].line = l | next_decision[q].line % 2 = l % 2)
                      | !rx[p].load & !rx[p].paired & next_park.valid;
              assert reason "flit held while the engine takes no step";
              cover "paired partial held" rx[p].paired;
              if !rx[p].load & !rx[p].paired & next_park.valid then
                lost := true;
                beaten[p] := true;
                cover "conflict decided by a conflict run" order[0] != winner;
              endif;
              count_hold(p);
              held[p] := true;
            endif;
          end;
        endif;
      end;

      -- sums of the accepts take slots and credits in pipe order
      for y: link_t do
        if next_decision[y].valid & !(internal & internal_pipe = y) then
          g := next_decision[y].egress;
          d := free_slot(g, taken[g]);
          if next_decision[y].op = LOAD then
            next_decision[y].leaves := d < 4 & egress_ok(g) & credits[0] > 0;
          else
            next_decision[y].leaves := d < 4 & egress_ok(g) & (y + 1 = ROUNDS | credits[(y + 1) % ROUNDS] > 0);
          endif;
          cover "accept makes its line owed" !next_decision[y].leaves;
          if next_decision[y].leaves then
            next_decision[y].delay := d;
            taken[g][7 + d] := true;
            take_egress(g);
            if next_decision[y].op = LOAD then
              credits[0] := credits[0] - 1;
            elsif y + 1 < ROUNDS then
              credits[y + 1] := credits[y + 1] - 1;
            endif;
          else
            undefine next_decision[y].egress;
          endif;
        endif;
      end;

    else

      -- rules of the frozen RTL: accept needs the egress slot and the credit
      for i: link_t do
        p := order[i];
        q := 1 - p;

        -- drain first, in the slot of its round's link
        if !drained then
          for x: entry_t do
            if !next_decision[p].valid & eff.tags[x].used & eff.tags[x].round = p
               & !(next_park.valid & next_park.entry = x) then
              l := eff.tags[x].line;
              alias f: eff.flags[l] do
                if f.active & f.seq = eff.tags[x].seq & f.round = p
                   & !same_line_busy(l)
                   & !(next_decision[q].valid & (next_decision[q].line = l | next_decision[q].line % 2 = l % 2)) then
                  d := free_slot(egress_of(f, DRAIN, p), taken[egress_of(f, DRAIN, p)]);
                  if d < 4 & (p + 1 = ROUNDS | credits[(p + 1) % ROUNDS] > 0) then
                    next_decision[p].valid := true;
                    next_decision[p].op := DRAIN;
                    next_decision[p].line := l;
                    next_decision[p].round := p;
                    next_decision[p].entry := x;
                    next_decision[p].egress := egress_of(f, DRAIN, p);
                    next_decision[p].delay := d;
                    next_decision[p].leaves := true;
                    next_decision[p].paired := false;
                    next_decision[p].opsel := select_operand(l);
                    taken[next_decision[p].egress][7 + d] := true;
                    if p + 1 < ROUNDS then
                      credits[p + 1] := credits[p + 1] - 1;
                    endif;
                    partner_credits[p] := partner_credits[p] + 1;
                    drained := true;
                  endif;
                endif;
              end;
            endif;
          end;
        endif;

        -- the incoming flit of this link
        if rx[p].valid then
          l := rx[p].line;
          alias f: eff.flags[l] do
            if rx[p].load then
              in_order := !f.active;
              assert in_order "load on a busy line";
            else
              in_order := f.active & f.seq = rx[p].seq & f.round = rx[p].round;
              if f.seq = rx[p].seq then
                assert !(f.active & f.round > rx[p].round) "partial for a passed round";
                assert !f.parked_current[rx[p].round] "duplicate partial";
              else
                assert f.active "next-sequence partial on an idle line";
                assert !f.parked_next[rx[p].round] "duplicate partial";
              endif;
            endif;

            can_go := false;
            if in_order & !next_decision[p].valid & !same_line_busy(l) then
              if next_decision[q].valid & (next_decision[q].line = l | next_decision[q].line % 2 = l % 2) then
                lost := true;
              else
                if rx[p].load then
                  d := free_slot(0, taken[0]);
                  can_go := d < 4 & credits[0] > 0;
                else
                  d := free_slot(egress_of(f, ADD, p), taken[egress_of(f, ADD, p)]);
                  can_go := d < 4 & (p + 1 = ROUNDS | credits[(p + 1) % ROUNDS] > 0);
                endif;
              endif;
            endif;

            if can_go then
              next_decision[p].valid := true;
              next_decision[p].line := l;
              next_decision[p].delay := d;
              next_decision[p].leaves := true;
              next_decision[p].paired := false;
              if rx[p].load then
                next_decision[p].op := LOAD;
                next_decision[p].opsel := NEG_ZERO;
                next_decision[p].egress := 0;
                credits[0] := credits[0] - 1;
              else
                next_decision[p].op := ADD;
                next_decision[p].round := rx[p].round;
                next_decision[p].opsel := select_operand(l);
                next_decision[p].egress := egress_of(f, ADD, p);
                if p + 1 < ROUNDS then
                  credits[p + 1] := credits[p + 1] - 1;
                endif;
                partner_credits[p] := partner_credits[p] + 1;
              endif;
              next_decision[p].incoming := rx[p].value;
              taken[next_decision[p].egress][7 + d] := true;
            elsif !rx[p].load & !next_park.valid then
              e := free_entry(eff);
              assert e < ENTRIES "early-arrival pool empty for a credited partial";
              next_park.valid := true;
              next_park.entry := e;
              next_park.line := l;
              next_park.round := rx[p].round;
              next_park.seq := rx[p].seq;
              next_park.next := f.seq != rx[p].seq;
              next_park.value := rx[p].value;
              eff.tags[e].used := true;
              eff.tags[e].line := l;
              eff.tags[e].round := rx[p].round;
              eff.tags[e].seq := rx[p].seq;
            else
              if !rx[p].load & next_park.valid then
                lost := true;
              endif;
              count_hold(p);
              held[p] := true;
            endif;
          end;
        endif;
      end;
    endif;

    if lost then
      winner := 1 - winner;
    endif;

    -- hold window: every age one cycle older, this cycle's hold at age 1
    if YIELD & OWED then
      for i: link_t do
        for k: 1..HOLD_YIELD do
          if window[i][k] = 16 then
            window[i][k] := 0;
          elsif window[i][k] > 0 then
            window[i][k] := window[i][k] + 1;
          endif;
        end;
        if rx[i].valid & held[i] then
          for k: 2..HOLD_YIELD do
            window[i][HOLD_YIELD + 2 - k] := window[i][HOLD_YIELD + 1 - k];
          end;
          window[i][1] := 1;
        endif;

        -- the k-th newest hold can still count in a yield only up to age
        -- 16 - HOLD_YIELD + k, since at most one hold a cycle joins it
        for k: 1..HOLD_YIELD do
          if window[i][k] > 16 - HOLD_YIELD + k then
            window[i][k] := 0;
          endif;
        end;
      end;
    endif;

    -- conflict runs: 4 cycles from a hold that lost to the other link; a
    -- partial that lost the bank but was parked starts none
    if CONFLICT_RUNS then
      for i: link_t do
        beaten[i] := beaten[i] & held[i];
        left := 0;
        if run_left[i] > 0 then
          left := run_left[i] - 1;
        endif;
        begun[i] := beaten[i] & left = 0;
        if beaten[i] then
          left := 4;
        endif;
        run_left[i] := left;
      end;
      if run_left[0] > 0 & run_left[1] > 0 then
        if begun[0] then
          run_first := 1;
        elsif begun[1] then
          run_first := 0;
        endif;
      elsif run_left[1] > 0 then
        run_first := 1;
      else
        run_first := 0;
      endif;
    endif;

    -- router: responses; a held flit waits in the router, and its count of
    -- holds ends 5 cycles after its last hold
    for i: link_t do
      if rx[i].valid then
        if rx[i].load then
          if !held[i] then
            host_state[rx[i].line] := IDLE;
            undefine host_link[rx[i].line];
            host_holds[rx[i].line] := 0;
            undefine host_since[rx[i].line];
          endif;
        else
          if !held[i] then
            partner_state[rx[i].line][i] := IDLE;
            undefine partner_paired[rx[i].line][i];
            partner_gen[rx[i].line][i] := partner_gen[rx[i].line][i] + 1;
            partner_holds[rx[i].line][i] := 0;
            undefine partner_since[rx[i].line][i];
          endif;
        endif;
      endif;
    end;
    for m: line_t do
      if host_holds[m] > 0 then
        if host_since[m] = 4 then
          host_holds[m] := 0;
          undefine host_since[m];
        else
          host_since[m] := host_since[m] + 1;
        endif;
      endif;
      for r: round_t do
        if partner_holds[m][r] > 0 then
          if partner_since[m][r] = 4 then
            partner_holds[m][r] := 0;
            undefine partner_since[m][r];
          else
            partner_since[m][r] := partner_since[m][r] + 1;
          endif;
        endif;
      end;
    end;

    -- egress: the sums that leave the pins at this edge
    for x: link_t do
      if EGRESS > 0 then
        if returning[x][1] then
          egress_credits[x] := egress_credits[x] + 1;
        endif;
        for i: 1..EGRESS_DELAY-1 do
          returning[x][i] := returning[x][i + 1];
        end;
        returning[x][EGRESS_DELAY] := false;
      endif;
      out := queue[x][1];
      for y: link_t do
        if result[y].valid & result[y].leaves then
          if result[y].delay = 0 & result[y].egress = x then
            assert !out.valid "two sums in one egress slot";
            out.valid := true;
            out.paired := result[y].paired;
            out.line := result[y].line;
            out.value := result[y].sum;
          endif;
        endif;
      end;
      assert out.valid = reserved[x][1] "egress slot reservation missed";
      if out.valid & EGRESS > 0 then
        returning[x][EGRESS_DELAY] := true;
      endif;
      if out.valid then
        if out.value.level = ROUNDS then
          assert out.value.gen = results[out.line] "result of the wrong allreduce";
          results[out.line] := results[out.line] + 1;
        else
          assert out.value.level = x "partial on the wrong link";
          sent[out.line][x] := sent[out.line][x] + 1;
          if !out.paired then
            credits[x] := credits[x] + 1;
          endif;
        endif;
      endif;
      for i: 1..2 do
        queue[x][i] := queue[x][i + 1];
      end;
      undefine queue[x][3];
      queue[x][3].valid := false;
      for i: 1..8 do
        reserved[x][i] := reserved[x][i + 1];
      end;
      reserved[x][9] := false;
    end;
    for y: link_t do
      if result[y].valid & result[y].leaves then
        if result[y].delay > 0 then
          assert !queue[result[y].egress][result[y].delay].valid "egress queue slot taken";
          queue[result[y].egress][result[y].delay].valid := true;
          queue[result[y].egress][result[y].delay].paired := result[y].paired;
          queue[result[y].egress][result[y].delay].line := result[y].line;
          queue[result[y].egress][result[y].delay].value := result[y].sum;
        endif;
      endif;
    end;
    for x: link_t do
      for i: 6..9 do
        reserved[x][i] := taken[x][i + 1];
      end;
    end;

    -- slice: operand select at the end of cycle 3, bank and early-buffer read
    -- at the end of cycle 2 (old data on a same-edge write)
    for y: link_t do
      next_add4[y] := operand[y];
      if operand[y].valid then
        alias o: operand[y] do
          switch o.opsel
          case BANK: v := o.bank;
          case BANK_SEND: v := o.bank;
          case SUM0: v := add6[0].sum;
          case SUM1: v := add6[1].sum;
          case RESULT0: v := result[0].sum;
          case RESULT1: v := result[1].sum;
          case NEG_ZERO: undefine v;
          endswitch;
          if o.op = LOAD then
            next_add4[y].sum := o.incoming;
          elsif o.op = SEND then
            -- owed send: the bank row plus -0, bit for bit the running sum
            if o.round = ROUNDS then
              assert !isundefined(v.level) "owed result read the bank before the sum of the last round was written";
              assert v.level = ROUNDS "owed result read the bank before the sum of the last round was written";
            endif;
            assert !isundefined(v.gen) "owed send read an empty row";
            assert v.own & v.line = o.line & v.level = o.round & v.gen = o.gen "owed send read a stale row";
            next_add4[y].sum := v;
          else
            assert !isundefined(v.gen) "operand read from an empty row";
            assert v.own & v.line = o.line & v.level = o.round & v.gen = o.incoming.gen "stale running partial";
            assert !o.incoming.own & o.incoming.line = o.line & o.incoming.level = o.round "wrong incoming partial";
            next_add4[y].sum := sum_of(v, o.incoming, o.op);
          endif;
        end;
        -- dead after the operand select
        undefine next_add4[y].opsel;
        undefine next_add4[y].bank;
        undefine next_add4[y].incoming;
        undefine next_add4[y].entry;
        undefine next_add4[y].gen;
        undefine next_add4[y].round;
        undefine next_add4[y].op;
      endif;
    end;

    for y: link_t do
      next_operand[y] := decision[y];
      if decision[y].valid then
        next_operand[y].bank := bank[decision[y].line];
        if decision[y].op = DRAIN then
          -- the tag is freed on this edge, so the entry's data is dead
          next_operand[y].incoming := early[decision[y].entry];
          undefine early[decision[y].entry];
        endif;
      endif;
    end;

    -- bank write at the end of cycle 6; a result that leaves leaves its row
    -- dead until the next load, and any read of it is an error
    for y: link_t do
      if add6[y].valid then
        if add6[y].sum.level = ROUNDS & add6[y].leaves then
          undefine bank[add6[y].line];
        else
          bank[add6[y].line] := add6[y].sum;
        endif;
      endif;
    end;

    -- park writes the early-arrival entry at the end of cycle 2
    if park_reg.valid then
      early[park_reg.entry] := park_reg.value;
    endif;

    -- read of the line that the scan took; its owed bit is not read again
    undefine next_candidate;
    next_candidate.valid := scan_valid;
    if scan_valid then
      alias f: table.flags[scan_line] do
        next_candidate.line := scan_line;
        next_candidate.active := f.active;
        if f.active then
          next_candidate.round := f.round;
          next_candidate.seq := f.seq;
          next_candidate.gen := f.gen;
          next_candidate.load_link := f.load_link;
          next_candidate.pair := false;
          if f.round < ROUNDS then
            next_candidate.pair := exists x: entry_t do
              table.tags[x].used & table.tags[x].line = scan_line
              & table.tags[x].round = f.round & table.tags[x].seq = f.seq
            end;
            if park_reg.valid then
              if park_reg.line = scan_line & park_reg.round = f.round & park_reg.seq = f.seq then
                next_candidate.pair := true;
              endif;
            endif;
          endif;
        endif;
      end;
    endif;

    -- scan: the first owed line after the last one taken
    next_scan_valid := false;
    undefine next_scan_line;
    for i: 1..LINES do
      l := (scan_last + i) % LINES;
      if !next_scan_valid & table.flags[l].active then
        if table.flags[l].owed then
          next_scan_valid := true;
          next_scan_line := l;
        endif;
      endif;
    end;

    -- flag write from the decision register
    apply_decisions(table);

    for y: link_t do
      result[y] := add6[y];
      add6[y] := add5[y];
      add5[y] := add4[y];
      add4[y] := next_add4[y];
      operand[y] := next_operand[y];
      decision[y] := next_decision[y];
    end;
    park_reg := next_park;
    scan_valid := next_scan_valid;
    undefine scan_line;
    if next_scan_valid then
      scan_line := next_scan_line;
      scan_last := next_scan_line;
    endif;
    candidate := next_candidate;
    owed_pick := next_pick;

    -- router: present the next flits
    for i: link_t do
      undefine rx[i];
      rx[i].valid := false;
      if i = 0 then pick := pick0; else pick := pick1; endif;
      if pick >= 1 & pick <= LINES | pick > 2*LINES then
        if pick <= LINES then l := pick - 1; else l := pick - 2*LINES - 1; endif;
        -- a held flit comes back no earlier than its hold reaches the router
        back := true;
        if partner_holds[l][i] > 0 then
          back := partner_since[l][i] >= REPRESENT;
        endif;
        if partner_state[l][i] = WAIT & pick <= LINES & back
           | partner_state[l][i] = IDLE & partner_gen[l][i] < GENS
             & (pick <= LINES & partner_credits[i] > 0 & sent[l][i] >= partner_gen[l][i]
                -- paired: this tile's partial of the same allreduce has left
                -- as a partial and waits parked at the partner
                | pick > 2*LINES & sent[l][i] > partner_gen[l][i]) then
          if partner_state[l][i] = IDLE then
            partner_paired[l][i] := pick > 2*LINES;
            if pick <= LINES then
              partner_credits[i] := partner_credits[i] - 1;
            endif;
          endif;
          partner_state[l][i] := WAIT;
          rx[i].valid := true;
          rx[i].load := false;
          rx[i].paired := partner_paired[l][i];
          rx[i].line := l;
          rx[i].round := i;
          rx[i].seq := (partner_gen[l][i] % 2 = 1);
          rx[i].value.line := l;
          rx[i].value.gen := partner_gen[l][i];
          rx[i].value.level := i;
          rx[i].value.own := false;
        endif;
      elsif pick > LINES then
        l := pick - LINES - 1;
        back := true;
        if host_holds[l] > 0 then
          back := host_since[l] >= REPRESENT;
        endif;
        if host_state[l] = WAIT & host_link[l] = i & back
           | host_state[l] = IDLE & host_gen[l] = results[l] & host_gen[l] < GENS then
          if host_state[l] = IDLE then
            host_gen[l] := host_gen[l] + 1;
            host_link[l] := i;
          endif;
          host_state[l] := WAIT;
          rx[i].valid := true;
          rx[i].load := true;
          rx[i].paired := false;
          rx[i].line := l;
          rx[i].value.line := l;
          rx[i].value.gen := host_gen[l] - 1;
          rx[i].value.level := 0;
          rx[i].value.own := true;
        endif;
      endif;
    end;
  end;
end;

invariant "end-to-end credits conserved"
  forall r: round_t do own_credits(r) = SHARE & partner_credits_total(r) = SHARE end;

function egress_held(x: link_t): 0..EGRESS + 13;
var n: 0..EGRESS + 13;
begin
  n := egress_credits[x];
  if HOLD_CREDITS & owed_pick.valid then
    if owed_pick.egress = x then n := n + 1; endif;
  endif;
  for i: 1..9 do
    if reserved[x][i] then n := n + 1; endif;
  end;
  for i: 1..EGRESS_DELAY do
    if returning[x][i] then n := n + 1; endif;
  end;
  return n;
end;

invariant "egress credits conserved"
  EGRESS = 0 | forall x: link_t do egress_held(x) = EGRESS end;

liveness "every allreduce completes and every entry is freed"
  !PROGRESS | settled();
