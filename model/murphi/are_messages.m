-- round r goes to the partner whose index differs in bit r, on link r

const
  TILES: 4;
  ROUNDS: 2;
  LINES: 2;
  GENS: 1;
  SHARE: 1;
  ENTRIES: 2;
  DEPTH: 3;
  EPOCHS: 2;
  BARRIER: true;
  CORE_RESET: false;
  COMMON_ORDER: false;
  PAIRED: false;
  OWED: true;

type
  tile_t: 0..TILES-1;
  round_t: 0..ROUNDS-1;
  level_t: 0..ROUNDS;
  line_t: 0..LINES-1;
  gen_t: 0..GENS;
  epoch_t: 0..EPOCHS-1;
  share_t: 0..SHARE;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  mask_t: array[tile_t] of boolean;

  kind_t: enum {LOAD, PARTIAL, BARRIER_FLIT, CREDIT_FLIT};

  flit_t: record
    kind: kind_t;
    round: round_t;
    seq: boolean;
    line: line_t;
    src: tile_t;
    epoch: epoch_t;
    credits: share_t;
    paired: boolean;
    value: mask_t;
    gen: gen_t;
  end;

  -- router buffer of one ingress link, in presentation order
  port_t: record
    buffer: array[slot_t] of flit_t;
    count: count_t;
  end;

  line_flags_t: record
    active: boolean;
    round: level_t;
    owed: boolean;
    seq: boolean;
    parked_current: array[round_t] of boolean;
    parked_next: array[round_t] of boolean;
    value: mask_t;
    gen: gen_t;
  end;

  entry_rec_t: record
    used: boolean;
    flit: flit_t;
  end;

  barrier_t: record
    in_flight: boolean;
    round: round_t;
    seq: boolean;
    send: boolean;
    received_current: array[round_t] of boolean;
    received_next: array[round_t] of boolean;
  end;

  host_t: record
    loaded: array[line_t] of gen_t;
    results: array[line_t] of gen_t;
    arrived: boolean;
    done: boolean;
  end;

  tile_rec_t: record
    ready: boolean;
    epoch: epoch_t;
    lines: array[line_t] of line_flags_t;
    entries: array[entry_t] of entry_rec_t;
    credits: array[round_t] of share_t;
    owed: array[round_t] of share_t;
    barrier: barrier_t;
    host: host_t;
    must_reset: boolean;
  end;

  phase_t: enum {START, RUN, RECOVER};

  -- SLOT: the pipeline takes no flit (bank, egress slot, bypass gap, drain)
  -- PORT: the park port is taken as well
  conflict_t: enum {NONE, SLOT, PORT};

var
  tiles: array[tile_t] of tile_rec_t;
  ports: array[tile_t] of array[round_t] of port_t;
  phase: phase_t;
  epoch: epoch_t;
  resets: 0..1;

function weight(level: 0..ROUNDS): 1..TILES;
var w: 1..TILES;
begin
  w := 1;
  for i: 1..ROUNDS do
    if i <= level then
      w := w * 2;
    endif;
  end;
  return w;
end;

function partner(t: tile_t; r: round_t): tile_t;
begin
  if (t / weight(r)) % 2 = 0 then
    return t + weight(r);
  else
    return t - weight(r);
  endif;
end;

function in_block(i: tile_t; t: tile_t; level: 0..ROUNDS): boolean;
begin
  return i / weight(level) = t / weight(level);
end;

function is_block(v: mask_t; t: tile_t; level: 0..ROUNDS): boolean;
begin
  return forall i: tile_t do v[i] = in_block(i, t, level) end;
end;

function room(t: tile_t; link: round_t): boolean;
begin
  return ports[t][link].count < DEPTH;
end;

procedure push(t: tile_t; link: round_t; f: flit_t);
begin
  assert ports[t][link].count < DEPTH "router buffer overflow";
  ports[t][link].buffer[ports[t][link].count] := f;
  ports[t][link].count := ports[t][link].count + 1;
end;

-- remove the head flit, or move it behind the waiting flits when held
procedure pop_head(t: tile_t; link: round_t; held: boolean);
var head: flit_t;
begin
  alias p: ports[t][link] do
    head := p.buffer[0];
    for i: slot_t do
      if i + 1 < p.count then
        p.buffer[i] := p.buffer[i + 1];
      endif;
    end;
    if held then
      p.buffer[p.count - 1] := head;
    else
      undefine p.buffer[p.count - 1];
      p.count := p.count - 1;
    endif;
  end;
end;

function is_paired(t: tile_t; l: line_t; r: round_t): boolean;
begin
  return (PAIRED | OWED) & tiles[t].lines[l].parked_current[r];
end;

-- paired: partner r's partial of this line, round and sequence is parked
-- here, so its line awaits this one and needs no entry for it
procedure send_partial(t: tile_t; r: round_t; l: line_t; paired: boolean);
var f: flit_t;
begin
  alias tile: tiles[t] do
    undefine f;
    f.kind := PARTIAL;
    f.round := r;
    f.seq := tile.lines[l].seq;
    f.line := l;
    f.src := t;
    f.epoch := tile.epoch;
    f.credits := tile.owed[r];
    f.value := tile.lines[l].value;
    f.gen := tile.lines[l].gen;
    f.paired := paired;
    if !paired then
      assert tile.credits[r] > 0 "partial sent without an end-to-end credit";
      tile.credits[r] := tile.credits[r] - 1;
    endif;
    tile.owed[r] := 0;
    push(partner(t, r), r, f);
  end;
end;

-- old rules: an accepted load or partial whose sum can leave now
function can_send(t: tile_t; l: line_t; r: 0..ROUNDS): boolean;
begin
  if r = ROUNDS then
    return true;
  endif;
  return (tiles[t].credits[r] > 0 | is_paired(t, l, r)) & room(partner(t, r), r);
end;

-- the sum of an accept or drain at level r leaves at once, or the line is owed;
-- under the old rules the caller has checked can_send
procedure send_or_owe(t: tile_t; l: line_t; r: round_t);
begin
  if !OWED then
    send_partial(t, r, l, is_paired(t, l, r));
  elsif tiles[t].credits[r] > 0 & room(partner(t, r), r) then
    send_partial(t, r, l, false);
  else
    tiles[t].lines[l].owed := true;
    cover "sum stays in the bank, owed" true;
  endif;
end;

procedure finish_line(t: tile_t; l: line_t);
begin
  alias line: tiles[t].lines[l] do
    assert is_block(line.value, t, ROUNDS) "result is not the sum of all tiles";
    if tiles[t].epoch = epoch then
      tiles[t].host.results[l] := tiles[t].host.results[l] + 1;
    endif;
    line.active := false;
    line.seq := !line.seq;
    line.parked_current := line.parked_next;
    for r: round_t do
      line.parked_next[r] := false;
    end;
    undefine line.round;
    undefine line.owed;
    undefine line.value;
    line.gen := line.gen + 1;
  end;
end;

-- add an in-order partial to its line and pass the sum on
procedure add_partial(t: tile_t; f: flit_t);
begin
  alias line: tiles[t].lines[f.line] do
    assert line.active & line.round = f.round & line.seq = f.seq "add out of round order";
    assert !OWED | !line.owed "add to an owed line";
    assert f.gen = line.gen "partial of another allreduce";
    assert is_block(line.value, t, f.round) "running partial is not the round-ordered sum";
    assert is_block(f.value, partner(t, f.round), f.round) "incoming partial is not the round-ordered sum";
    for i: tile_t do
      line.value[i] := line.value[i] | f.value[i];
    end;
    if !f.paired then
      assert tiles[t].owed[f.round] < SHARE "owed credit overflow";
      tiles[t].owed[f.round] := tiles[t].owed[f.round] + 1;
    endif;
    if f.round + 1 = ROUNDS then
      finish_line(t, f.line);
    else
      line.round := f.round + 1;
      send_or_owe(t, f.line, f.round + 1);
    endif;
  end;
end;

procedure take_credits(t: tile_t; f: flit_t);
begin
  assert tiles[t].credits[f.round] + f.credits <= SHARE "end-to-end credit overflow";
  tiles[t].credits[f.round] := tiles[t].credits[f.round] + f.credits;
end;

function free_entry(t: tile_t): 0..ENTRIES;
begin
  for e: entry_t do
    if !tiles[t].entries[e].used then
      return e;
    endif;
  end;
  return ENTRIES;
end;

-- the engine never reads an entry by its index here, so the entries are kept
-- sorted by line, round and sequence, and pools that differ only in their
-- order are one state
function entry_key(f: flit_t): 0..LINES * ROUNDS * 2;
begin
  if f.seq then
    return (f.line * ROUNDS + f.round) * 2 + 1;
  endif;
  return (f.line * ROUNDS + f.round) * 2;
end;

procedure sort_entries(t: tile_t);
var swap: entry_rec_t;
begin
  for pass: entry_t do
    for e: entry_t do
      if e + 1 < ENTRIES then
        if !tiles[t].entries[e].used & tiles[t].entries[e + 1].used then
          swap := tiles[t].entries[e];
          tiles[t].entries[e] := tiles[t].entries[e + 1];
          tiles[t].entries[e + 1] := swap;
        elsif tiles[t].entries[e].used & tiles[t].entries[e + 1].used then
          if entry_key(tiles[t].entries[e].flit) > entry_key(tiles[t].entries[e + 1].flit) then
            swap := tiles[t].entries[e];
            tiles[t].entries[e] := tiles[t].entries[e + 1];
            tiles[t].entries[e + 1] := swap;
          endif;
        endif;
      endif;
    end;
  end;
end;

procedure park(t: tile_t; f: flit_t; next: boolean);
var e: 0..ENTRIES;
begin
  e := free_entry(t);
  assert e < ENTRIES "early-arrival pool empty for a credited partial";
  if next then
    assert !tiles[t].lines[f.line].parked_next[f.round] "parked flag already set";
  else
    assert !tiles[t].lines[f.line].parked_current[f.round] "parked flag already set";
  endif;
  tiles[t].entries[e].used := true;
  tiles[t].entries[e].flit := f;
  if next then
    tiles[t].lines[f.line].parked_next[f.round] := true;
  else
    tiles[t].lines[f.line].parked_current[f.round] := true;
  endif;
  sort_entries(t);
end;

procedure reset_core(t: tile_t);
begin
  alias tile: tiles[t] do
    tile.ready := false;
    undefine tile.epoch;
    for l: line_t do
      tile.lines[l].active := false;
      tile.lines[l].seq := false;
      undefine tile.lines[l].round;
      undefine tile.lines[l].owed;
      undefine tile.lines[l].value;
      for r: round_t do
        tile.lines[l].parked_current[r] := false;
        tile.lines[l].parked_next[r] := false;
      end;
      tile.lines[l].gen := 0;
    end;
    for e: entry_t do
      tile.entries[e].used := false;
      undefine tile.entries[e].flit;
    end;
    for r: round_t do
      tile.credits[r] := SHARE;
      tile.owed[r] := 0;
      tile.barrier.received_current[r] := false;
      tile.barrier.received_next[r] := false;
    end;
    tile.barrier.in_flight := false;
    undefine tile.barrier.round;
    tile.barrier.seq := false;
    tile.barrier.send := false;
  end;
end;

function settled(t: tile_t): boolean;
begin
  alias tile: tiles[t] do
    return (forall l: line_t do tile.host.results[l] = GENS end)
         & (tile.host.done | !BARRIER)
         & (forall r: round_t do tile.credits[r] = SHARE & tile.owed[r] = 0 & ports[t][r].count = 0 end)
         & (forall e: entry_t do !tile.entries[e].used end);
  end;
end;

startstate "reset"
begin
  phase := START;
  epoch := 0;
  resets := 0;
  for t: tile_t do
    reset_core(t);
    tiles[t].must_reset := false;
    for l: line_t do
      tiles[t].host.loaded[l] := 0;
      tiles[t].host.results[l] := 0;
    end;
    tiles[t].host.arrived := false;
    tiles[t].host.done := false;
    for link: round_t do
      undefine ports[t][link].buffer;
      ports[t][link].count := 0;
    end;
  end;
end;

-- software: apply, confirm, then issue

ruleset t: tile_t do
  rule "apply"
    phase != RUN & !tiles[t].ready & !tiles[t].must_reset
  ==>
  begin
    tiles[t].ready := true;
    tiles[t].epoch := epoch;
  end;
end;

rule "confirm"
  phase != RUN & (forall t: tile_t do tiles[t].ready & tiles[t].epoch = epoch end)
==>
begin
  phase := RUN;
end;

ruleset t: tile_t; l: line_t; link: round_t do
  rule "load"
    phase = RUN
    & tiles[t].host.loaded[l] = tiles[t].host.results[l]
    & tiles[t].host.loaded[l] < GENS
    & room(t, link)
    & (!COMMON_ORDER | forall m: line_t do
         (m < l -> tiles[t].host.loaded[m] > tiles[t].host.loaded[l])
         & (m > l -> tiles[t].host.loaded[m] >= tiles[t].host.loaded[l]) end)
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.kind := LOAD;
    f.line := l;
    f.src := t;
    f.epoch := epoch;
    push(t, link, f);
    tiles[t].host.loaded[l] := tiles[t].host.loaded[l] + 1;
  end;
end;

ruleset t: tile_t do
  rule "barrier arrive"
    BARRIER & phase = RUN & tiles[t].ready & !tiles[t].host.arrived
  ==>
  begin
    tiles[t].host.arrived := true;
    tiles[t].barrier.in_flight := true;
    tiles[t].barrier.round := 0;
    tiles[t].barrier.send := true;
  end;
end;

-- engine: barrier steps

ruleset t: tile_t do
  rule "barrier send"
    tiles[t].ready & tiles[t].barrier.in_flight & tiles[t].barrier.send
    & room(partner(t, tiles[t].barrier.round), tiles[t].barrier.round)
  ==>
  var f: flit_t;
  begin
    alias b: tiles[t].barrier do
      undefine f;
      f.kind := BARRIER_FLIT;
      f.round := b.round;
      f.seq := b.seq;
      f.src := t;
      f.epoch := tiles[t].epoch;
      f.credits := tiles[t].owed[b.round];
      tiles[t].owed[b.round] := 0;
      push(partner(t, b.round), b.round, f);
      b.send := false;
    end;
  end;

  rule "barrier step"
    tiles[t].ready & tiles[t].barrier.in_flight & !tiles[t].barrier.send
    & tiles[t].barrier.received_current[tiles[t].barrier.round]
  ==>
  begin
    alias b: tiles[t].barrier do
      b.received_current[b.round] := false;
      if b.round + 1 = ROUNDS then
        b.in_flight := false;
        undefine b.round;
        b.seq := !b.seq;
        b.received_current := b.received_next;
        for r: round_t do
          b.received_next[r] := false;
        end;
        if tiles[t].epoch = epoch then
          tiles[t].host.done := true;
        endif;
      else
        b.round := b.round + 1;
        b.send := true;
      endif;
    end;
  end;
end;

-- engine: credit flit after the owed-credit timer

ruleset t: tile_t; r: round_t do
  rule "credit flit"
    tiles[t].ready & tiles[t].owed[r] > 0 & room(partner(t, r), r)
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.kind := CREDIT_FLIT;
    f.round := r;
    f.src := t;
    f.epoch := tiles[t].epoch;
    f.credits := tiles[t].owed[r];
    tiles[t].owed[r] := 0;
    push(partner(t, r), r, f);
  end;
end;

-- router presents its head flit and the engine decides it; a conflict stands
-- for a bank, slot, bypass gap or park port that the pipeline model resolves

ruleset t: tile_t; link: round_t; conflict: conflict_t do
  rule "decide"
    tiles[t].ready & ports[t][link].count > 0
  ==>
  var f: flit_t;
  var held: boolean;
  var in_order: boolean;
  begin
    f := ports[t][link].buffer[0];
    held := false;
    alias tile: tiles[t] do

      if f.epoch != tile.epoch then
        -- dropped whole; only stale flits of an old epoch can get here
        assert resets > 0 "epoch drop without a core reset";

      elsif f.kind = LOAD then
        alias line: tile.lines[f.line] do
          assert !line.active "load on a busy line";
          if conflict = NONE & (OWED | can_send(t, f.line, 0)) then
            line.active := true;
            line.round := 0;
            line.owed := false;
            for i: tile_t do
              line.value[i] := (i = t);
            end;
            send_or_owe(t, f.line, 0);
          else
            held := true;
          endif;
        end;

      elsif f.kind = CREDIT_FLIT then
        take_credits(t, f);

      elsif f.kind = BARRIER_FLIT then
        alias b: tile.barrier do
          if f.seq = b.seq then
            assert !(b.in_flight & f.round < b.round) "barrier flit for a passed round";
            assert !b.received_current[f.round] "duplicate barrier flit";
            b.received_current[f.round] := true;
          else
            assert !b.received_next[f.round] "duplicate barrier flit";
            b.received_next[f.round] := true;
          endif;
        end;

      else
        alias line: tile.lines[f.line] do
          in_order := line.active & f.seq = line.seq & f.round = line.round;
          if in_order then
            in_order := !line.owed;
          endif;

          if f.paired then
            -- a paired partial has no entry here: accepted or held, never parked
            assert in_order "paired partial not awaited";
            assert !line.parked_current[f.round] "duplicate partial";
            if conflict = NONE & (OWED | can_send(t, f.line, f.round + 1)) then
              add_partial(t, f);
            else
              cover "paired partial held" true;
              held := true;
            endif;

          elsif in_order then
            assert !line.parked_current[f.round] "duplicate partial";
            if conflict = NONE & (OWED | can_send(t, f.line, f.round + 1)) then
              add_partial(t, f);
            elsif conflict = PORT then
              held := true;
            else
              park(t, f, false);
            endif;

          elsif f.seq = line.seq then
            -- early, or for the round that an owed line has not sent yet
            assert !line.active | f.round > line.round | f.round = line.round & line.owed
              "partial for a passed round";
            assert !line.parked_current[f.round] "duplicate partial";
            if conflict = PORT then
              held := true;
            else
              park(t, f, false);
            endif;

          else
            assert line.active "next-sequence partial on an idle line";
            assert !line.parked_next[f.round] "duplicate partial";
            if conflict = PORT then
              held := true;
            else
              park(t, f, true);
            endif;
          endif;
        end;
      endif;
    end;

    -- a hold waits only for the engine's own pipeline
    assert !OWED | !held | conflict != NONE "flit held without a pipeline conflict";

    -- a held flit keeps its credits field for its next presentation
    if f.epoch = tiles[t].epoch & f.kind != LOAD & f.kind != CREDIT_FLIT & !held then
      take_credits(t, f);
    endif;
    pop_head(t, link, held);
  end;
end;

-- engine: drain a parked entry whose round has come

function drainable(t: tile_t; e: entry_t): boolean;
begin
  alias tile: tiles[t] do
    if !tile.entries[e].used then
      return false;
    endif;
    alias f: tile.entries[e].flit do
      alias line: tile.lines[f.line] do
        if !(line.active & line.seq = f.seq & line.round = f.round) then
          return false;
        endif;
        if OWED then
          return !line.owed;
        endif;
        return can_send(t, f.line, f.round + 1);
      end;
    end;
  end;
end;

ruleset t: tile_t; e: entry_t do
  rule "drain"
    tiles[t].ready & drainable(t, e)
  ==>
  var f: flit_t;
  begin
    f := tiles[t].entries[e].flit;
    tiles[t].entries[e].used := false;
    undefine tiles[t].entries[e].flit;
    assert tiles[t].lines[f.line].parked_current[f.round] "drained entry without its parked flag";
    tiles[t].lines[f.line].parked_current[f.round] := false;
    sort_entries(t);
    add_partial(t, f);
  end;
end;

-- engine: owed send from the bank, paired when partner r's partial is parked

function can_send_owed(t: tile_t; l: line_t): boolean;
begin
  alias line: tiles[t].lines[l] do
    if !(OWED & tiles[t].ready & line.active) then
      return false;
    endif;
    if !line.owed then
      return false;
    endif;
    return room(partner(t, line.round), line.round)
         & (line.parked_current[line.round] | tiles[t].credits[line.round] > 0);
  end;
end;

ruleset t: tile_t; l: line_t do
  rule "owed send"
    can_send_owed(t, l)
  ==>
  begin
    alias line: tiles[t].lines[l] do
      line.owed := false;
      cover "owed send with a credit" !line.parked_current[line.round];
      cover "paired owed send" line.parked_current[line.round];
      send_partial(t, line.round, l, line.parked_current[line.round]);
    end;
  end;
end;

-- core reset of one tile, and recovery by core reset and a new epoch everywhere

ruleset t: tile_t do
  rule "core reset"
    CORE_RESET & resets = 0 & phase = RUN
  ==>
  begin
    resets := resets + 1;
    reset_core(t);
    phase := RECOVER;
    epoch := epoch + 1;
    for u: tile_t do
      tiles[u].must_reset := (u != t);
      for l: line_t do
        tiles[u].host.loaded[l] := 0;
        tiles[u].host.results[l] := 0;
      end;
      tiles[u].host.arrived := false;
      tiles[u].host.done := false;
    end;
  end;

  rule "recovery reset"
    phase = RECOVER & tiles[t].must_reset
  ==>
  begin
    reset_core(t);
    tiles[t].must_reset := false;
  end;
end;

-- properties

-- credits of t toward its partner p on round r: held by t, in partials from t
-- on their way or parked at p, owed back by p, or in flits from p to t
function credits_conserved(t: tile_t; r: round_t): boolean;
var n: 0..TILES * ROUNDS * (DEPTH + ENTRIES + 3) * (SHARE + 1);
var p: tile_t;
begin
  p := partner(t, r);
  n := tiles[t].credits[r] + tiles[p].owed[r];
  for i: slot_t do
    if i < ports[p][r].count then
      if ports[p][r].buffer[i].kind = PARTIAL & !ports[p][r].buffer[i].paired then
        n := n + 1;
      endif;
    endif;
    if i < ports[t][r].count then
      if ports[t][r].buffer[i].kind != LOAD then
        n := n + ports[t][r].buffer[i].credits;
      endif;
    endif;
  end;
  for e: entry_t do
    if tiles[p].entries[e].used then
      if tiles[p].entries[e].flit.src = t then
        n := n + 1;
      endif;
    endif;
  end;
  return n = SHARE;
end;

function paired_awaited(t: tile_t; f: flit_t): boolean;
begin
  alias line: tiles[t].lines[f.line] do
    if !(line.active & line.seq = f.seq & line.round = f.round) then
      return false;
    endif;
    return !line.owed & !line.parked_current[f.round];
  end;
end;

invariant "end-to-end credits conserved"
  resets > 0 | forall t: tile_t do forall r: round_t do credits_conserved(t, r) end end;

invariant "every paired partial is awaited by its receiver"
  resets > 0 | forall t: tile_t do forall link: round_t do forall i: slot_t do
    i >= ports[t][link].count
    | ports[t][link].buffer[i].kind != PARTIAL
    | !ports[t][link].buffer[i].paired
    | paired_awaited(t, ports[t][link].buffer[i])
  end end end;

invariant "no paired partial is parked"
  forall t: tile_t do forall e: entry_t do
    !tiles[t].entries[e].used | !tiles[t].entries[e].flit.paired
  end end;

liveness "every allreduce and the barrier complete"
  phase = RUN & forall t: tile_t do settled(t) end;
