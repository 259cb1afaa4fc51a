-- round r goes to the partner whose index differs in bit r, on link r.
-- a tile is named by its two index bits, each a scalarset, because flipping
-- a bit of every index maps the exchange onto itself. rumur then keeps one
-- state of each group of four, and the model takes one or two rounds only.
-- the lines are a scalarset too. no rule tells one line from another except
-- the hosts' common load order, which the first loads record in order.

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
  column_t: scalarset(2);
  row_t: scalarset(TILES / 2);
  round_t: 0..ROUNDS-1;
  level_t: 0..ROUNDS;
  line_t: scalarset(LINES);
  gen_t: 0..GENS;
  epoch_t: 0..EPOCHS-1;
  share_t: 0..SHARE;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  mask_t: array[column_t] of array[row_t] of boolean;

  kind_t: enum {LOAD, PARTIAL, BARRIER_FLIT, CREDIT_FLIT};

  flit_t: record
    kind: kind_t;
    round: round_t;
    seq: boolean;
    line: line_t;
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
  tiles: array[column_t] of array[row_t] of tile_rec_t;
  ports: array[column_t] of array[row_t] of array[round_t] of port_t;
  phase: phase_t;
  epoch: epoch_t;
  resets: 0..1;
  -- order[m][l]: every host loads line m before line l. it is cleared once
  -- no host has a load left, since no rule reads it after that.
  order: array[line_t] of array[line_t] of boolean;

function other_column(x: column_t): column_t;
begin
  for u: column_t do
    if u != x then
      return u;
    endif;
  end;
  error "a column without a partner";
end;

function other_row(y: row_t): row_t;
begin
  for v: row_t do
    if v != y then
      return v;
    endif;
  end;
  error "a row without a partner";
end;

function partner_column(x: column_t; r: round_t): column_t;
begin
  if r = 0 then
    return other_column(x);
  endif;
  return x;
end;

function partner_row(y: row_t; r: round_t): row_t;
begin
  if r = 0 then
    return y;
  endif;
  return other_row(y);
end;

-- tile (i, j) is in the block that tile (x, y) has summed after level rounds
function in_block(i: column_t; j: row_t; x: column_t; y: row_t; level: level_t): boolean;
begin
  return (level >= 1 | i = x) & (level >= 2 | j = y);
end;

function is_block(v: mask_t; x: column_t; y: row_t; level: level_t): boolean;
begin
  return forall i: column_t do forall j: row_t do
    v[i][j] = in_block(i, j, x, y, level)
  end end;
end;

function room(x: column_t; y: row_t; link: round_t): boolean;
begin
  return ports[x][y][link].count < DEPTH;
end;

function partner_room(x: column_t; y: row_t; r: round_t): boolean;
begin
  return room(partner_column(x, r), partner_row(y, r), r);
end;

procedure push(x: column_t; y: row_t; link: round_t; f: flit_t);
begin
  alias p: ports[x][y][link] do
    assert p.count < DEPTH "router buffer overflow";
    p.buffer[p.count] := f;
    p.count := p.count + 1;
  end;
end;

procedure push_to_partner(x: column_t; y: row_t; r: round_t; f: flit_t);
begin
  push(partner_column(x, r), partner_row(y, r), r, f);
end;

-- remove the head flit, or move it behind the waiting flits when held
procedure pop_head(x: column_t; y: row_t; link: round_t; held: boolean);
var head: flit_t;
begin
  alias p: ports[x][y][link] do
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

function is_paired(x: column_t; y: row_t; l: line_t; r: round_t): boolean;
begin
  return (PAIRED | OWED) & tiles[x][y].lines[l].parked_current[r];
end;

-- paired: partner r's partial of this line, round and sequence is parked
-- here, so its line awaits this one and needs no entry for it
procedure send_partial(x: column_t; y: row_t; r: round_t; l: line_t; paired: boolean);
var f: flit_t;
begin
  alias tile: tiles[x][y] do
    undefine f;
    f.kind := PARTIAL;
    f.round := r;
    f.seq := tile.lines[l].seq;
    f.line := l;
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
    push_to_partner(x, y, r, f);
  end;
end;

-- old rules: an accepted load or partial whose sum can leave now
function can_send(x: column_t; y: row_t; l: line_t; r: level_t): boolean;
begin
  if r = ROUNDS then
    return true;
  endif;
  return (tiles[x][y].credits[r] > 0 | is_paired(x, y, l, r)) & partner_room(x, y, r);
end;

-- the sum of an accept or drain at level r leaves at once, or the line is owed;
-- under the old rules the caller has checked can_send
procedure send_or_owe(x: column_t; y: row_t; l: line_t; r: round_t);
begin
  if !OWED then
    send_partial(x, y, r, l, is_paired(x, y, l, r));
  elsif tiles[x][y].credits[r] > 0 & partner_room(x, y, r) then
    send_partial(x, y, r, l, false);
  else
    tiles[x][y].lines[l].owed := true;
    cover "sum stays in the bank, owed" true;
  endif;
end;

procedure finish_line(x: column_t; y: row_t; l: line_t);
begin
  alias tile: tiles[x][y] do
    alias line: tile.lines[l] do
      assert is_block(line.value, x, y, ROUNDS) "result is not the sum of all tiles";
      if tile.epoch = epoch then
        tile.host.results[l] := tile.host.results[l] + 1;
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
end;

-- add an in-order partial to its line and pass the sum on
procedure add_partial(x: column_t; y: row_t; f: flit_t);
begin
  alias tile: tiles[x][y] do
    alias line: tile.lines[f.line] do
      assert line.active & line.round = f.round & line.seq = f.seq "add out of round order";
      assert !OWED | !line.owed "add to an owed line";
      assert f.gen = line.gen "partial of another allreduce";
      assert is_block(line.value, x, y, f.round) "running partial is not the round-ordered sum";
      assert is_block(f.value, partner_column(x, f.round), partner_row(y, f.round), f.round)
        "incoming partial is not the round-ordered sum";
      for i: column_t do
        for j: row_t do
          line.value[i][j] := line.value[i][j] | f.value[i][j];
        end;
      end;
      if !f.paired then
        assert tile.owed[f.round] < SHARE "owed credit overflow";
        tile.owed[f.round] := tile.owed[f.round] + 1;
      endif;
      if f.round + 1 = ROUNDS then
        finish_line(x, y, f.line);
      else
        line.round := f.round + 1;
        send_or_owe(x, y, f.line, f.round + 1);
      endif;
    end;
  end;
end;

procedure take_credits(x: column_t; y: row_t; f: flit_t);
begin
  alias tile: tiles[x][y] do
    assert tile.credits[f.round] + f.credits <= SHARE "end-to-end credit overflow";
    tile.credits[f.round] := tile.credits[f.round] + f.credits;
  end;
end;

function free_entry(x: column_t; y: row_t): 0..ENTRIES;
begin
  for e: entry_t do
    if !tiles[x][y].entries[e].used then
      return e;
    endif;
  end;
  return ENTRIES;
end;

-- the engine never reads an entry by its index here, so the entries are kept
-- sorted by round and sequence, and pools that differ only in that order are
-- one state. entries of two lines at one round and sequence keep their order
-- of arrival, since a scalarset has no order.
function entry_key(f: flit_t): 0..ROUNDS * 2;
begin
  if f.seq then
    return f.round * 2 + 1;
  endif;
  return f.round * 2;
end;

procedure sort_entries(x: column_t; y: row_t);
var swap: entry_rec_t;
begin
  alias entries: tiles[x][y].entries do
    for pass: entry_t do
      for e: entry_t do
        if e + 1 < ENTRIES then
          if !entries[e].used & entries[e + 1].used then
            swap := entries[e];
            entries[e] := entries[e + 1];
            entries[e + 1] := swap;
          elsif entries[e].used & entries[e + 1].used then
            if entry_key(entries[e].flit) > entry_key(entries[e + 1].flit) then
              swap := entries[e];
              entries[e] := entries[e + 1];
              entries[e + 1] := swap;
            endif;
          endif;
        endif;
      end;
    end;
  end;
end;

-- the credits field was taken when the flit was parked, so it is dead in the
-- entry
procedure park(x: column_t; y: row_t; f: flit_t; next: boolean);
var e: 0..ENTRIES;
begin
  alias tile: tiles[x][y] do
    e := free_entry(x, y);
    assert e < ENTRIES "early-arrival pool empty for a credited partial";
    if next then
      assert !tile.lines[f.line].parked_next[f.round] "parked flag already set";
    else
      assert !tile.lines[f.line].parked_current[f.round] "parked flag already set";
    endif;
    tile.entries[e].used := true;
    tile.entries[e].flit := f;
    undefine tile.entries[e].flit.credits;
    if next then
      tile.lines[f.line].parked_next[f.round] := true;
    else
      tile.lines[f.line].parked_current[f.round] := true;
    endif;
  end;
  sort_entries(x, y);
end;

procedure reset_core(x: column_t; y: row_t);
begin
  alias tile: tiles[x][y] do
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

function settled(x: column_t; y: row_t): boolean;
begin
  alias tile: tiles[x][y] do
    return (forall l: line_t do tile.host.results[l] = GENS end)
         & (tile.host.done | !BARRIER)
         & (forall r: round_t do tile.credits[r] = SHARE & tile.owed[r] = 0 & ports[x][y][r].count = 0 end)
         & (forall e: entry_t do !tile.entries[e].used end);
  end;
end;

startstate "reset"
begin
  assert TILES = 2 & ROUNDS = 1 | TILES = 4 & ROUNDS = 2 "the model takes two tiles and one round or four and two";
  phase := START;
  epoch := 0;
  resets := 0;
  clear order;
  for x: column_t do
    for y: row_t do
      reset_core(x, y);
      tiles[x][y].must_reset := false;
      for l: line_t do
        tiles[x][y].host.loaded[l] := 0;
        tiles[x][y].host.results[l] := 0;
      end;
      tiles[x][y].host.arrived := false;
      tiles[x][y].host.done := false;
      for link: round_t do
        undefine ports[x][y][link].buffer;
        ports[x][y][link].count := 0;
      end;
    end;
  end;
end;

-- software: apply, confirm, then issue

ruleset x: column_t; y: row_t do
  rule "apply"
    phase != RUN & !tiles[x][y].ready & !tiles[x][y].must_reset
  ==>
  begin
    tiles[x][y].ready := true;
    tiles[x][y].epoch := epoch;
  end;
end;

rule "confirm"
  phase != RUN & (forall x: column_t do forall y: row_t do
    tiles[x][y].ready & tiles[x][y].epoch = epoch end end)
==>
begin
  phase := RUN;
end;

ruleset x: column_t; y: row_t; l: line_t; link: round_t do
  rule "load"
    phase = RUN
    & tiles[x][y].host.loaded[l] = tiles[x][y].host.results[l]
    & tiles[x][y].host.loaded[l] < GENS
    & room(x, y, link)
    & (!COMMON_ORDER | forall m: line_t do m = l
         | tiles[x][y].host.loaded[m] > tiles[x][y].host.loaded[l]
         | tiles[x][y].host.loaded[m] = tiles[x][y].host.loaded[l] & !order[m][l] end)
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.kind := LOAD;
    f.line := l;
    f.epoch := epoch;
    push(x, y, link, f);
    if COMMON_ORDER then
      for m: line_t do
        if m != l & tiles[x][y].host.loaded[m] = tiles[x][y].host.loaded[l] then
          order[l][m] := true;
        endif;
      end;
    endif;
    tiles[x][y].host.loaded[l] := tiles[x][y].host.loaded[l] + 1;
    if (!CORE_RESET | resets > 0) & forall u: column_t do forall v: row_t do forall m: line_t do
         tiles[u][v].host.loaded[m] = GENS end end end then
      clear order;
    endif;
  end;
end;

ruleset x: column_t; y: row_t do
  rule "barrier arrive"
    BARRIER & phase = RUN & tiles[x][y].ready & !tiles[x][y].host.arrived
  ==>
  begin
    tiles[x][y].host.arrived := true;
    tiles[x][y].barrier.in_flight := true;
    tiles[x][y].barrier.round := 0;
    tiles[x][y].barrier.send := true;
  end;
end;

-- engine: barrier steps

ruleset x: column_t; y: row_t do
  rule "barrier send"
    tiles[x][y].ready & tiles[x][y].barrier.in_flight & tiles[x][y].barrier.send
    & partner_room(x, y, tiles[x][y].barrier.round)
  ==>
  var f: flit_t;
  begin
    alias b: tiles[x][y].barrier do
      undefine f;
      f.kind := BARRIER_FLIT;
      f.round := b.round;
      f.seq := b.seq;
      f.epoch := tiles[x][y].epoch;
      f.credits := tiles[x][y].owed[b.round];
      tiles[x][y].owed[b.round] := 0;
      push_to_partner(x, y, b.round, f);
      b.send := false;
    end;
  end;

  rule "barrier step"
    tiles[x][y].ready & tiles[x][y].barrier.in_flight & !tiles[x][y].barrier.send
    & tiles[x][y].barrier.received_current[tiles[x][y].barrier.round]
  ==>
  begin
    alias b: tiles[x][y].barrier do
      b.received_current[b.round] := false;
      if b.round + 1 = ROUNDS then
        b.in_flight := false;
        undefine b.round;
        b.seq := !b.seq;
        b.received_current := b.received_next;
        for r: round_t do
          b.received_next[r] := false;
        end;
        if tiles[x][y].epoch = epoch then
          tiles[x][y].host.done := true;
        endif;
      else
        b.round := b.round + 1;
        b.send := true;
      endif;
    end;
  end;
end;

-- engine: credit flit after the owed-credit timer

ruleset x: column_t; y: row_t; r: round_t do
  rule "credit flit"
    tiles[x][y].ready & tiles[x][y].owed[r] > 0 & partner_room(x, y, r)
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.kind := CREDIT_FLIT;
    f.round := r;
    f.epoch := tiles[x][y].epoch;
    f.credits := tiles[x][y].owed[r];
    tiles[x][y].owed[r] := 0;
    push_to_partner(x, y, r, f);
  end;
end;

-- router presents its head flit and the engine decides it; a conflict stands
-- for a bank, slot, bypass gap or park port that the pipeline model resolves.
-- a conflict changes nothing for a barrier or credit flit, and a load or
-- paired partial is held under either kind, so those fire once per outcome.

function conflict_matters(f: flit_t; conflict: conflict_t): boolean;
begin
  if conflict = NONE then
    return true;
  elsif f.kind = LOAD then
    return conflict = SLOT;
  elsif f.kind = PARTIAL then
    return !f.paired | conflict = SLOT;
  endif;
  return false;
end;

ruleset x: column_t; y: row_t; link: round_t; conflict: conflict_t do
  rule "decide"
    tiles[x][y].ready & ports[x][y][link].count > 0
    & conflict_matters(ports[x][y][link].buffer[0], conflict)
  ==>
  var f: flit_t;
  var held: boolean;
  var in_order: boolean;
  begin
    f := ports[x][y][link].buffer[0];
    held := false;
    alias tile: tiles[x][y] do

      if f.epoch != tile.epoch then
        -- dropped whole; only stale flits of an old epoch can get here
        assert resets > 0 "epoch drop without a core reset";

      elsif f.kind = LOAD then
        alias line: tile.lines[f.line] do
          assert !line.active "load on a busy line";
          if conflict = NONE & (OWED | can_send(x, y, f.line, 0)) then
            line.active := true;
            line.round := 0;
            line.owed := false;
            for i: column_t do
              for j: row_t do
                line.value[i][j] := (i = x & j = y);
              end;
            end;
            send_or_owe(x, y, f.line, 0);
          else
            held := true;
          endif;
        end;

      elsif f.kind = CREDIT_FLIT then
        take_credits(x, y, f);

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
            if conflict = NONE & (OWED | can_send(x, y, f.line, f.round + 1)) then
              add_partial(x, y, f);
            else
              cover "paired partial held" true;
              held := true;
            endif;

          elsif in_order then
            assert !line.parked_current[f.round] "duplicate partial";
            if conflict = NONE & (OWED | can_send(x, y, f.line, f.round + 1)) then
              add_partial(x, y, f);
            elsif conflict = PORT then
              held := true;
            else
              park(x, y, f, false);
            endif;

          elsif f.seq = line.seq then
            -- early, or for the round that an owed line has not sent yet
            assert !line.active | f.round > line.round | f.round = line.round & line.owed
              "partial for a passed round";
            assert !line.parked_current[f.round] "duplicate partial";
            if conflict = PORT then
              held := true;
            else
              park(x, y, f, false);
            endif;

          else
            assert line.active "next-sequence partial on an idle line";
            assert !line.parked_next[f.round] "duplicate partial";
            if conflict = PORT then
              held := true;
            else
              park(x, y, f, true);
            endif;
          endif;
        end;
      endif;
    end;

    -- a hold waits only for the engine's own pipeline
    assert !OWED | !held | conflict != NONE "flit held without a pipeline conflict";

    -- a held flit keeps its credits field for its next presentation
    if f.epoch = tiles[x][y].epoch & f.kind != LOAD & f.kind != CREDIT_FLIT & !held then
      take_credits(x, y, f);
    endif;
    pop_head(x, y, link, held);
  end;
end;

-- engine: drain a parked entry whose round has come

function drainable(x: column_t; y: row_t; e: entry_t): boolean;
begin
  alias tile: tiles[x][y] do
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
        return can_send(x, y, f.line, f.round + 1);
      end;
    end;
  end;
end;

ruleset x: column_t; y: row_t; e: entry_t do
  rule "drain"
    tiles[x][y].ready & drainable(x, y, e)
  ==>
  var f: flit_t;
  begin
    alias tile: tiles[x][y] do
      f := tile.entries[e].flit;
      tile.entries[e].used := false;
      undefine tile.entries[e].flit;
      assert tile.lines[f.line].parked_current[f.round] "drained entry without its parked flag";
      tile.lines[f.line].parked_current[f.round] := false;
    end;
    sort_entries(x, y);
    add_partial(x, y, f);
  end;
end;

-- engine: owed send from the bank, paired when partner r's partial is parked

function can_send_owed(x: column_t; y: row_t; l: line_t): boolean;
begin
  alias tile: tiles[x][y] do
    alias line: tile.lines[l] do
      if !(OWED & tile.ready & line.active) then
        return false;
      endif;
      if !line.owed then
        return false;
      endif;
      return partner_room(x, y, line.round)
           & (line.parked_current[line.round] | tile.credits[line.round] > 0);
    end;
  end;
end;

ruleset x: column_t; y: row_t; l: line_t do
  rule "owed send"
    can_send_owed(x, y, l)
  ==>
  begin
    alias line: tiles[x][y].lines[l] do
      line.owed := false;
      cover "owed send with a credit" !line.parked_current[line.round];
      cover "paired owed send" line.parked_current[line.round];
      send_partial(x, y, line.round, l, line.parked_current[line.round]);
    end;
  end;
end;

-- core reset of one tile, and recovery by core reset and a new epoch everywhere

ruleset x: column_t; y: row_t do
  rule "core reset"
    CORE_RESET & resets = 0 & phase = RUN
  ==>
  begin
    resets := resets + 1;
    reset_core(x, y);
    phase := RECOVER;
    epoch := epoch + 1;
    for u: column_t do
      for v: row_t do
        tiles[u][v].must_reset := !(u = x & v = y);
        for l: line_t do
          tiles[u][v].host.loaded[l] := 0;
          tiles[u][v].host.results[l] := 0;
        end;
        tiles[u][v].host.arrived := false;
        tiles[u][v].host.done := false;
      end;
    end;
  end;

  rule "recovery reset"
    phase = RECOVER & tiles[x][y].must_reset
  ==>
  begin
    reset_core(x, y);
    tiles[x][y].must_reset := false;
  end;
end;

-- properties

-- credits of tile (x, y) toward its partner on round r: held, in partials on
-- their way to the partner or parked there, owed back by the partner, or in
-- flits from the partner on their way back
function credits_conserved(x: column_t; y: row_t; r: round_t): boolean;
var n: 0..(2 * DEPTH + ENTRIES + 2) * SHARE + DEPTH;
var u: column_t;
var v: row_t;
begin
  u := partner_column(x, r);
  v := partner_row(y, r);
  alias out: ports[u][v][r]; back: ports[x][y][r]; p: tiles[u][v] do
    n := tiles[x][y].credits[r] + p.owed[r];
    for i: slot_t do
      if i < out.count then
        if out.buffer[i].kind = PARTIAL then
          if !out.buffer[i].paired then
            n := n + 1;
          endif;
        endif;
      endif;
      if i < back.count then
        if back.buffer[i].kind != LOAD then
          n := n + back.buffer[i].credits;
        endif;
      endif;
    end;
    for e: entry_t do
      if p.entries[e].used then
        if p.entries[e].flit.round = r then
          n := n + 1;
        endif;
      endif;
    end;
  end;
  return n = SHARE;
end;

function paired_awaited(x: column_t; y: row_t; f: flit_t): boolean;
begin
  alias line: tiles[x][y].lines[f.line] do
    if !(line.active & line.seq = f.seq & line.round = f.round) then
      return false;
    endif;
    return !line.owed & !line.parked_current[f.round];
  end;
end;

-- these are checked by rules, so once for every state: rumur checks an
-- invariant on every successor before it looks the state up, which took most
-- of the run time

rule "end-to-end credits conserved"
  resets = 0 & !(forall x: column_t do forall y: row_t do forall r: round_t do
    credits_conserved(x, y, r)
  end end end)
==>
begin
  error "end-to-end credits conserved";
end;

rule "every paired partial is awaited by its receiver"
  resets = 0 & !(forall x: column_t do forall y: row_t do forall link: round_t do
    forall i: slot_t do
      i >= ports[x][y][link].count
      | ports[x][y][link].buffer[i].kind != PARTIAL
      | !ports[x][y][link].buffer[i].paired
      | paired_awaited(x, y, ports[x][y][link].buffer[i])
    end
  end end end)
==>
begin
  error "every paired partial is awaited by its receiver";
end;

rule "no paired partial is parked"
  !(forall x: column_t do forall y: row_t do forall e: entry_t do
    !tiles[x][y].entries[e].used | !tiles[x][y].entries[e].flit.paired
  end end end)
==>
begin
  error "no paired partial is parked";
end;

liveness "every allreduce and the barrier complete"
  phase = RUN & forall x: column_t do forall y: row_t do settled(x, y) end end;
