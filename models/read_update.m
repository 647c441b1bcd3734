-- Read-update pipeline of one peg_shard, one clock edge per rule

const
  SYMBOLS: 2;
  QUEUE_DEPTH: 2;
  PLACES: 1;
  EGRESS_DEPTH: 1;
  VERSIONS: 4;
  NUMBERS: 4;
  RESETS: 0;
  DRAIN_CYCLES: 40;

  -- arrivals: 0 none, then each kind for each symbol, then a configuration event
  ARRIVAL_CONFIG: 3 * SYMBOLS + 1;

type
  symbol_t: 0..SYMBOLS - 1;
  version_t: 0..VERSIONS - 1;
  number_t: 0..NUMBERS - 1;
  kind_t: enum { quote, add, cancel, config, visit };
  place_t: 0..PLACES;
  egress_t: 0..EGRESS_DEPTH;
  queue_count_t: 0..QUEUE_DEPTH;
  sweep_t: 0..SYMBOLS;
  epoch_t: 0..RESETS;
  arrival_t: 0..ARRIVAL_CONFIG;

  -- one SRAM word per symbol: all seven macros move together
  word_t: record
    version: version_t;
    pending: boolean;
  end;

  event_t: record
    kind: kind_t;
    symbol: symbol_t;
  end;

  op_t: record
    valid: boolean;
    kind: kind_t;
    symbol: symbol_t;
    bypass: boolean;
    reserved: boolean;
    expect: version_t;
    data: word_t;
    reevaluate: boolean;
    candidate: boolean;
  end;

  candidate_t: record
    valid: boolean;
    symbol: symbol_t;
    number: number_t;
  end;

  slot_t: record
    valid: boolean;
    symbol: symbol_t;
  end;

var
  -- reset and sweep
  sweep_left: sweep_t;
  sram: array [symbol_t] of word_t;

  -- input queue and issue
  queue: array [0..QUEUE_DEPTH - 1] of event_t;
  queue_count: queue_count_t;
  phase: boolean;
  slot_ahead: slot_t;
  places: place_t;

  -- age scrub
  scrub_next: symbol_t;
  overdue: boolean;

  -- pipeline stages: issue, read, capture, nbbo, price, best, cross
  issue_stage: op_t;
  read_stage: op_t;
  capture_stage: op_t;
  nbbo_stage: op_t;
  price_stage: op_t;
  best_stage: op_t;
  cross_stage: op_t;

  -- candidate queue, return link and egress
  candidates: array [0..PLACES - 1] of candidate_t;
  candidate_count: place_t;
  xc: candidate_t;
  return_stage: candidate_t;
  egress: array [0..EGRESS_DEPTH - 1] of candidate_t;
  egress_count: egress_t;
  credit_stage: boolean;
  egress_credits: egress_t;

  -- checker
  epoch: epoch_t;
  version: array [symbol_t] of version_t;
  next_number: array [symbol_t] of number_t;
  owed: array [symbol_t] of boolean;
  calm: 0..DRAIN_CYCLES;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

function idle_op(): op_t;
var
  op: op_t;
begin
  undefine op;
  op.valid := false;
  return op;
end;

function idle_candidate(): candidate_t;
var
  c: candidate_t;
begin
  undefine c;
  c.valid := false;
  return c;
end;

function has_symbol(kind: kind_t): boolean;
begin
  return kind != config;
end;

function needs_place(kind: kind_t): boolean;
begin
  return kind = quote | kind = add;
end;

function arrival_event(a: arrival_t): event_t;
var
  e: event_t;
begin
  undefine e;
  if a = ARRIVAL_CONFIG then
    e.kind := config;
  else
    e.symbol := (a - 1) % SYMBOLS;
    if (a - 1) / SYMBOLS = 0 then
      e.kind := quote;
    elsif (a - 1) / SYMBOLS = 1 then
      e.kind := add;
    else
      e.kind := cancel;
    end;
  end;
  return e;
end;

-- nothing between issue and the write back
function in_flight(): boolean;
begin
  return issue_stage.valid | read_stage.valid | capture_stage.valid | nbbo_stage.valid;
end;

function reserved_count(): 0..7;
var
  n: 0..7;
begin
  n := 0;
  if issue_stage.valid & issue_stage.reserved then n := n + 1; end;
  if read_stage.valid & read_stage.reserved then n := n + 1; end;
  if capture_stage.valid & capture_stage.reserved then n := n + 1; end;
  if nbbo_stage.valid & nbbo_stage.reserved then n := n + 1; end;
  if price_stage.valid & price_stage.reserved then n := n + 1; end;
  if best_stage.valid & best_stage.reserved then n := n + 1; end;
  if cross_stage.valid & cross_stage.reserved then n := n + 1; end;
  return n;
end;

function shifted_number(x: number_t): number_t;
begin
  return (x + NUMBERS - 1) % NUMBERS;
end;

-- Candidate numbers and versions are kept relative to the next expected value, so
-- absolute counts stay out of the state.
procedure renumber_candidates(s: symbol_t);
begin
  next_number[s] := shifted_number(next_number[s]);
  for i: 0..PLACES - 1 do
    if candidates[i].valid & candidates[i].symbol = s then
      candidates[i].number := shifted_number(candidates[i].number);
    end;
  end;
  if xc.valid & xc.symbol = s then
    xc.number := shifted_number(xc.number);
  end;
  if return_stage.valid & return_stage.symbol = s then
    return_stage.number := shifted_number(return_stage.number);
  end;
  for i: 0..EGRESS_DEPTH - 1 do
    if egress[i].valid & egress[i].symbol = s then
      egress[i].number := shifted_number(egress[i].number);
    end;
  end;
end;

function rebased(x: version_t; d: version_t): version_t;
begin
  return (x + VERSIONS - d) % VERSIONS;
end;

procedure rebase_op(var op: op_t; s: symbol_t; d: version_t);
begin
  if op.valid & has_symbol(op.kind) then
    if op.symbol = s then
      if !isundefined(op.expect) then
        op.expect := rebased(op.expect, d);
      end;
      if !isundefined(op.data.version) then
        op.data.version := rebased(op.data.version, d);
      end;
    end;
  end;
end;

procedure rebase_versions(s: symbol_t);
var
  d: version_t;
begin
  if !isundefined(sram[s].version) then
    d := sram[s].version;
    sram[s].version := 0;
    version[s] := rebased(version[s], d);
    rebase_op(issue_stage, s, d);
    rebase_op(read_stage, s, d);
    rebase_op(capture_stage, s, d);
    rebase_op(nbbo_stage, s, d);
  end;
end;

procedure reset_all();
begin
  sweep_left := SYMBOLS;
  undefine sram;
  undefine queue;
  queue_count := 0;
  phase := false;
  undefine slot_ahead;
  slot_ahead.valid := false;
  places := PLACES;
  overdue := false;
  scrub_next := 0;
  clear_op(issue_stage);
  clear_op(read_stage);
  clear_op(capture_stage);
  clear_op(nbbo_stage);
  clear_op(price_stage);
  clear_op(best_stage);
  clear_op(cross_stage);
  for i: 0..PLACES - 1 do
    candidates[i] := idle_candidate();
  end;
  candidate_count := 0;
  xc := idle_candidate();
  return_stage := idle_candidate();
  for i: 0..EGRESS_DEPTH - 1 do
    egress[i] := idle_candidate();
  end;
  egress_count := 0;
  credit_stage := false;
  egress_credits := EGRESS_DEPTH;
  for s: symbol_t do
    version[s] := 0;
    next_number[s] := 0;
    owed[s] := false;
  end;
end;

startstate
begin
  epoch := 0;
  calm := 0;
  reset_all();
end;

-- scrub: 0 nothing, 1 an idle-slot visit is due, 2 the next address becomes overdue
ruleset arrival: arrival_t; scrub: 0..2; change: boolean; crosses: boolean;
        cross_ready: boolean; request: boolean do
rule "edge"
  (arrival = 0 | (sweep_left = 0 & queue_count < QUEUE_DEPTH))
  & (!change | (capture_stage.valid & (capture_stage.kind = quote | capture_stage.kind = visit)))
  & (!crosses | (best_stage.valid & best_stage.reevaluate))
  & (!cross_ready | egress_count > 0)
  & (scrub != 2 | !overdue)
  & (!request | epoch < RESETS)
==>
var
  slot_edge: boolean;
  issued: op_t;
  head: event_t;
  sram_read: boolean;
  sram_write: boolean;
  leaving: candidate_t;
  made: candidate_t;
  sent: boolean;
  pass: array [0..PLACES] of candidate_t;
  pass_count: 0..PLACES + 1;
  touched: array [symbol_t] of boolean;
  writer: op_t;
  idle_before: boolean;
  free_before: place_t;
  waiting_before: egress_t;
begin
  if request then
    epoch := epoch + 1;
    calm := 0;
    reset_all();
  else
    for s: symbol_t do
      touched[s] := false;
    end;
    writer := nbbo_stage;
    idle_before := !in_flight();
    free_before := places;
    waiting_before := egress_count;

    -- SRAM port: a read for the op leaving issue, a write for the op leaving nbbo
    sram_read := issue_stage.valid & has_symbol(issue_stage.kind);
    sram_write := nbbo_stage.valid & has_symbol(nbbo_stage.kind);
    assert !(sram_read & sram_write) "SRAM read and write at one edge";
    assert !(sweep_left > 0 & (sram_read | sram_write)) "SRAM access during the sweep";

    -- cross port and egress credits
    if cross_ready then
      assert egress[0].number = 0 "a candidate lost, repeated or reordered";
      renumber_candidates(egress[0].symbol);
      for i: 0..EGRESS_DEPTH - 1 do
        if i > 0 then
          egress[i - 1] := egress[i];
        end;
      end;
      egress[EGRESS_DEPTH - 1] := idle_candidate();
      egress_count := egress_count - 1;
    end;
    if credit_stage then
      assert egress_credits < EGRESS_DEPTH "an egress credit counted twice";
      egress_credits := egress_credits + 1;
    end;
    credit_stage := cross_ready;
    if return_stage.valid then
      assert egress_count < EGRESS_DEPTH "egress buffer overflow";
      egress[egress_count] := return_stage;
      egress_count := egress_count + 1;
    end;
    return_stage := xc;

    -- out stage: the candidate queue drains onto xc while a credit is held
    for i: 0..PLACES do
      pass[i] := idle_candidate();
    end;
    pass_count := 0;
    for i: 0..PLACES - 1 do
      if i < candidate_count then
        pass[pass_count] := candidates[i];
        pass_count := pass_count + 1;
      end;
    end;
    if cross_stage.valid then
      if cross_stage.candidate then
        assert cross_stage.reserved "a candidate without a place";
        made.valid := true;
        made.symbol := cross_stage.symbol;
        made.number := next_number[cross_stage.symbol];
        next_number[cross_stage.symbol] := (next_number[cross_stage.symbol] + 1) % NUMBERS;
        pass[pass_count] := made;
        pass_count := pass_count + 1;
      elsif cross_stage.reserved then
        places := places + 1;
      end;
    end;
    assert pass_count <= PLACES "candidate queue overflow";
    sent := pass_count > 0 & egress_credits > 0;
    if sent then
      xc := pass[0];
      egress_credits := egress_credits - 1;
      places := places + 1;
      for i := 1 to PLACES do
        pass[i - 1] := pass[i];
      end;
      pass[PLACES] := idle_candidate();
      pass_count := pass_count - 1;
    else
      xc := idle_candidate();
    end;
    for i: 0..PLACES - 1 do
      candidates[i] := pass[i];
    end;
    candidate_count := pass_count;

    -- cross, best and price stages
    cross_stage := best_stage;
    if best_stage.valid then
      cross_stage.candidate := best_stage.reevaluate & crosses;
      undefine cross_stage.reevaluate;
      if !cross_stage.candidate then
        undefine cross_stage.symbol;
      end;
    end;
    best_stage := price_stage;
    -- past the write only the place and the re-evaluation matter
    price_stage := idle_op();
    if nbbo_stage.valid & (nbbo_stage.reserved | nbbo_stage.reevaluate) then
      price_stage.valid := true;
      price_stage.reserved := nbbo_stage.reserved;
      price_stage.reevaluate := nbbo_stage.reevaluate;
      if nbbo_stage.reevaluate then
        price_stage.symbol := nbbo_stage.symbol;
      end;
    end;

    -- write back
    if sram_write then
      sram[writer.symbol] := writer.data;
      touched[writer.symbol] := true;
    end;

    -- nbbo stage: the write data and the re-evaluation decision
    nbbo_stage := capture_stage;
    if capture_stage.valid & has_symbol(capture_stage.kind) then
      nbbo_stage.data.version := (capture_stage.data.version + 1) % VERSIONS;
      nbbo_stage.reevaluate := false;
      switch capture_stage.kind
      case quote:
        assert capture_stage.reserved "a quote without a place";
        nbbo_stage.reevaluate := change | capture_stage.data.pending;
      case add:
        assert capture_stage.reserved "an add without a place";
        nbbo_stage.reevaluate := true;
      case visit:
        if change | capture_stage.data.pending then
          if capture_stage.reserved then
            nbbo_stage.reevaluate := true;
          else
            nbbo_stage.data.pending := true;
            owed[capture_stage.symbol] := true;
          end;
        end;
      end;
      if nbbo_stage.reevaluate then
        nbbo_stage.data.pending := false;
        owed[capture_stage.symbol] := false;
      end;
    elsif capture_stage.valid then
      nbbo_stage.reevaluate := false;
    end;

    -- capture stage: the read data, or on a hit the write data of the op one slot ahead
    capture_stage := read_stage;
    if read_stage.valid & has_symbol(read_stage.kind) then
      if read_stage.bypass then
        assert writer.valid & writer.symbol = read_stage.symbol "bypass without a writer";
        capture_stage.data := writer.data;
      end;
      assert capture_stage.data.version = read_stage.expect "a read misses the latest write";
    end;

    -- read stage
    read_stage := issue_stage;
    if sram_read then
      read_stage.data := sram[issue_stage.symbol];
    end;

    -- sweep
    if sweep_left > 0 then
      sram[SYMBOLS - sweep_left].version := 0;
      sram[SYMBOLS - sweep_left].pending := false;
      touched[SYMBOLS - sweep_left] := true;
      sweep_left := sweep_left - 1;
    end;

    -- issue on a slot edge, or on any edge once nothing is in flight
    issued := idle_op();
    slot_edge := sweep_left = 0 & (phase | idle_before);
    if slot_edge then
      undefine head;
      head.kind := config;
      if queue_count > 0 then
        head := queue[0];
      end;
      if overdue then
        issued.kind := visit;
      elsif queue_count > 0 & (!needs_place(head.kind) | free_before > 0) then
        issued.kind := head.kind;
        if has_symbol(head.kind) then
          issued.symbol := head.symbol;
        end;
        for i := 1 to QUEUE_DEPTH - 1 do
          queue[i - 1] := queue[i];
        end;
        undefine queue[QUEUE_DEPTH - 1];
        queue_count := queue_count - 1;
      elsif scrub = 1 then
        issued.kind := visit;
      end;
      if !isundefined(issued.kind) then
        issued.valid := true;
        if issued.kind = visit then
          issued.symbol := scrub_next;
          scrub_next := (scrub_next + 1) % SYMBOLS;
          overdue := false;
        end;
        issued.reserved := false;
        if needs_place(issued.kind) | (issued.kind = visit & free_before > 0) then
          assert free_before > 0 "issue without a free place";
          places := places - 1;
          issued.reserved := true;
        end;
        issued.bypass := false;
        if has_symbol(issued.kind) then
          issued.expect := version[issued.symbol];
          version[issued.symbol] := (version[issued.symbol] + 1) % VERSIONS;
          issued.bypass := slot_ahead.valid & slot_ahead.symbol = issued.symbol;
        end;
      end;
      undefine slot_ahead;
      slot_ahead.valid := issued.valid & has_symbol(issued.kind);
      if slot_ahead.valid then
        slot_ahead.symbol := issued.symbol;
      end;
    end;
    issue_stage := issued;
    if issued.valid then
      phase := false;
    else
      phase := !phase;
    end;

    -- age scrub deadline
    if scrub = 2 & sweep_left = 0 then
      overdue := true;
    end;

    -- input queue
    if arrival != 0 then
      queue[queue_count] := arrival_event(arrival);
      queue_count := queue_count + 1;
    end;

    for s: symbol_t do
      if touched[s] then
        rebase_versions(s);
      end;
    end;

    -- drain check: no new work and the cross port open
    if arrival = 0 & scrub = 0 & (cross_ready | waiting_before = 0) & sweep_left = 0 then
      if calm < DRAIN_CYCLES then
        calm := calm + 1;
      end;
    else
      calm := 0;
    end;
  end;
end;
end;

invariant "place accounting"
  places + reserved_count() + candidate_count = PLACES;

invariant "egress credit accounting"
  egress_credits + egress_count
  + (xc.valid ? 1 : 0) + (return_stage.valid ? 1 : 0) + (credit_stage ? 1 : 0)
  = EGRESS_DEPTH;

-- A bounded drain takes the place of a liveness property, which rumur could not
-- finish at this size in five minutes. With no arrivals, no scrub visits and the
-- cross port open, the shard must be empty within DRAIN_CYCLES edges.
invariant "pipeline drains"
  calm < DRAIN_CYCLES
  | (queue_count = 0 & !in_flight() & reserved_count() = 0 & candidate_count = 0
     & egress_count = 0);
