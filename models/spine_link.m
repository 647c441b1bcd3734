-- Spine link of Damodar-PEG, one clock edge per rule

const
  SHARDS: 2;
  LANES: 2;
  QUEUE_DEPTH: 2;
  SKID_DEPTH: 2;
  RESET_STRETCH: 16;
  SWEEP_CYCLES: 2;
  SEQUENCES: 4;
  RESETS: 2;

  -- lane choices: 0 idle, 1..SHARDS one shard, then a configuration packet, then code 3
  CHOICE_CONFIG: SHARDS + 1;
  CHOICE_DROPPED: SHARDS + 2;

type
  shard_t: 0..SHARDS - 1;
  lane_t: 0..LANES - 1;
  sequence_t: 0..SEQUENCES - 1;
  credit_t: 0..QUEUE_DEPTH;
  skid_count_t: 0..SKID_DEPTH;
  stretch_t: 0..RESET_STRETCH;
  sweep_t: 0..SWEEP_CYCLES;
  epoch_t: 0..RESETS;
  choice_t: 0..CHOICE_DROPPED;
  mask_t: 0..3;

  -- lane word, with one sequence number for each shard that the lane names
  word_t: record
    epoch: epoch_t;
    sequence: array [shard_t] of sequence_t;
  end;

  lane_entry_t: record
    valid: boolean;
    names: array [shard_t] of boolean;
    word: word_t;
  end;

  beat_t: array [lane_t] of lane_entry_t;

  entry_t: record
    epoch: epoch_t;
    sequence: sequence_t;
  end;

var
  -- reset
  reset_left: stretch_t;
  shard_reset: boolean;

  -- ingress skid and router
  ready: boolean;
  skid: array [0..SKID_DEPTH - 1] of beat_t;
  skid_count: skid_count_t;
  credits: array [shard_t] of credit_t;
  filled: array [shard_t] of boolean;

  -- spine stage, data bits gated
  stage_valid: array [shard_t] of array [lane_t] of boolean;
  stage_data: array [lane_t] of word_t;
  stage_credit: array [shard_t] of boolean;

  -- shards
  link_valid: array [shard_t] of array [lane_t] of boolean;
  link_data: array [shard_t] of array [lane_t] of entry_t;
  queue: array [shard_t] of array [0..QUEUE_DEPTH - 1] of entry_t;
  queue_count: array [shard_t] of credit_t;
  bc_credit: array [shard_t] of boolean;
  sweep_left: array [shard_t] of sweep_t;
  initial_left: array [shard_t] of credit_t;

  -- checker
  epoch: epoch_t;
  shard_epoch: array [shard_t] of epoch_t;
  next_sent: array [shard_t] of sequence_t;

function names_shard(choice: choice_t; s: shard_t): boolean;
begin
  return choice = s + 1 | choice = CHOICE_CONFIG;
end;

function mask_bit(mask: mask_t; s: shard_t): boolean;
var
  m: mask_t;
begin
  m := mask;
  for i: shard_t do
    if i < s then
      m := m / 2;
    end;
  end;
  return m % 2 = 1;
end;

function lanes_for(beat: beat_t; s: shard_t): 0..LANES;
var
  n: 0..LANES;
begin
  n := 0;
  for l: lane_t do
    if beat[l].valid & beat[l].names[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function carries_event(beat: beat_t): boolean;
begin
  return exists l: lane_t do exists s: shard_t do beat[l].valid & beat[l].names[s] end end;
end;

function held(s: shard_t): 0..16;
var
  n: 0..16;
begin
  n := credits[s] + queue_count[s] + initial_left[s];
  if stage_credit[s] then n := n + 1; end;
  if bc_credit[s] then n := n + 1; end;
  for l: lane_t do
    if stage_valid[s][l] then n := n + 1; end;
    if link_valid[s][l] then n := n + 1; end;
  end;
  return n;
end;

procedure clear_shard(s: shard_t);
begin
  for l: lane_t do
    link_valid[s][l] := false;
    undefine link_data[s][l];
  end;
  undefine queue[s];
  queue_count[s] := 0;
  bc_credit[s] := false;
  sweep_left[s] := SWEEP_CYCLES;
  initial_left[s] := QUEUE_DEPTH;
  shard_epoch[s] := epoch;
  next_sent[s] := 0;
end;

-- Sequence numbers are kept relative to the next event that the shard expects, so
-- the head of an intact queue always holds 0. Renumbering after each issue keeps the
-- absolute count out of the state.
function shifted(x: sequence_t): sequence_t;
begin
  return (x + SEQUENCES - 1) % SEQUENCES;
end;

procedure renumber(s: shard_t);
begin
  next_sent[s] := shifted(next_sent[s]);
  for i: 0..SKID_DEPTH - 1 do
    for l: lane_t do
      if !isundefined(skid[i][l].word.sequence[s]) then
        skid[i][l].word.sequence[s] := shifted(skid[i][l].word.sequence[s]);
      end;
    end;
  end;
  for l: lane_t do
    if !isundefined(stage_data[l].sequence[s]) then
      stage_data[l].sequence[s] := shifted(stage_data[l].sequence[s]);
    end;
    if !isundefined(link_data[s][l].sequence) then
      link_data[s][l].sequence := shifted(link_data[s][l].sequence);
    end;
  end;
  for i: 0..QUEUE_DEPTH - 1 do
    if !isundefined(queue[s][i].sequence) then
      queue[s][i].sequence := shifted(queue[s][i].sequence);
    end;
  end;
end;

procedure clear_top();
begin
  ready := false;
  undefine skid;
  skid_count := 0;
  for s: shard_t do
    credits[s] := 0;
    filled[s] := false;
    stage_credit[s] := false;
    for l: lane_t do
      stage_valid[s][l] := false;
    end;
  end;
end;

startstate
begin
  reset_left := RESET_STRETCH;
  shard_reset := true;
  clear_top();
  undefine stage_data;
  epoch := 0;
  for s: shard_t do
    clear_shard(s);
  end;
end;

ruleset lane0: 0..SHARDS; lane1: choice_t; request: boolean; pops: mask_t do
rule "edge"
  (ready | (lane0 = 0 & lane1 = 0))
  & (!request | epoch < RESETS)
  & (forall s: shard_t do !mask_bit(pops, s) | (!shard_reset & queue_count[s] > 0) end)
==>
var
  top_reset: boolean;
  accepting: boolean;
  send: boolean;
  taken: boolean;
  open: boolean;
  old_bc_credit: array [shard_t] of boolean;
  old_stage_credit: array [shard_t] of boolean;
  head: beat_t;
  incoming: beat_t;
  count: 0..QUEUE_DEPTH + 1;
begin
  top_reset := reset_left > 0;
  old_bc_credit := bc_credit;
  old_stage_credit := stage_credit;
  accepting := ready & (lane0 != 0 | lane1 != 0);
  if accepting then
    assert !top_reset "a port accepts during reset";
  end;

  -- shards
  for s: shard_t do
    if shard_reset then
      for l: lane_t do
        assert !stage_valid[s][l] "an event reaches a shard in reset";
      end;
      clear_shard(s);
    else
      -- issue
      taken := false;
      if mask_bit(pops, s) then
        assert queue[s][0].epoch = shard_epoch[s] "an event from before the reset";
        assert queue[s][0].sequence = 0 "an event lost, repeated or reordered";
        for i := 1 to QUEUE_DEPTH - 1 do
          queue[s][i - 1] := queue[s][i];
        end;
        undefine queue[s][QUEUE_DEPTH - 1];
        queue_count[s] := queue_count[s] - 1;
        taken := true;
      end;

      -- credit pulse
      if sweep_left[s] = 0 & initial_left[s] > 0 then
        assert !taken "an initial credit meets a freed entry";
        bc_credit[s] := true;
        initial_left[s] := initial_left[s] - 1;
      else
        bc_credit[s] := taken;
      end;
      if sweep_left[s] > 0 then
        sweep_left[s] := sweep_left[s] - 1;
      end;

      -- merge in lane order
      for l: lane_t do
        if link_valid[s][l] then
          assert queue_count[s] < QUEUE_DEPTH "input queue overflow";
          queue[s][queue_count[s]] := link_data[s][l];
          queue_count[s] := queue_count[s] + 1;
        end;
      end;

      -- link register
      for l: lane_t do
        link_valid[s][l] := stage_valid[s][l];
        if stage_valid[s][l] then
          link_data[s][l].epoch := stage_data[l].epoch;
          link_data[s][l].sequence := stage_data[l].sequence[s];
        else
          undefine link_data[s][l];
        end;
      end;
    end;
  end;

  -- top
  if top_reset then
    clear_top();
  else
    -- router
    head := skid[0];
    send := skid_count > 0;
    if send then
      for s: shard_t do
        if lanes_for(head, s) > credits[s] then
          send := false;
        end;
      end;
    end;
    for s: shard_t do
      count := credits[s];
      if send then
        count := count - lanes_for(head, s);
      end;
      if old_stage_credit[s] then
        assert count < QUEUE_DEPTH "a credit counted twice";
        count := count + 1;
      end;
      credits[s] := count;
      if count = QUEUE_DEPTH then
        filled[s] := true;
      end;
    end;

    -- spine stage
    for s: shard_t do
      for l: lane_t do
        stage_valid[s][l] := send & head[l].valid & head[l].names[s];
      end;
    end;
    -- A stopped stage keeps its data bits, and the model holds them undefined, so any
    -- read of them without a valid bit fails the run.
    if send & carries_event(head) then
      for l: lane_t do
        stage_data[l] := head[l].word;
      end;
    else
      undefine stage_data;
    end;
    stage_credit := old_bc_credit;

    -- skid
    if send then
      for i := 1 to SKID_DEPTH - 1 do
        skid[i - 1] := skid[i];
      end;
      undefine skid[SKID_DEPTH - 1];
      skid_count := skid_count - 1;
    end;
    if accepting then
      assert skid_count < SKID_DEPTH "skid overflow";
      for l: lane_t do
        undefine incoming[l];
        incoming[l].valid := false;
        for s: shard_t do
          incoming[l].names[s] := false;
        end;
      end;
      if lane0 != 0 then
        incoming[0].valid := true;
        for s: shard_t do
          incoming[0].names[s] := names_shard(lane0, s);
        end;
      end;
      if lane1 != 0 then
        incoming[1].valid := true;
        for s: shard_t do
          incoming[1].names[s] := names_shard(lane1, s);
        end;
      end;
      for l: lane_t do
        if incoming[l].valid & exists s: shard_t do incoming[l].names[s] end then
          incoming[l].word.epoch := epoch;
          for s: shard_t do
            if incoming[l].names[s] then
              incoming[l].word.sequence[s] := next_sent[s];
              next_sent[s] := (next_sent[s] + 1) % SEQUENCES;
            end;
          end;
        end;
      end;
      skid[skid_count] := incoming;
      skid_count := skid_count + 1;
    end;

    -- ready flop
    -- It loads from the synchronizer output, the same input that loads the stretch
    -- counter, so ready falls at the edge where the internal reset rises.
    open := forall s: shard_t do filled[s] end;
    ready := !request & open & skid_count < SKID_DEPTH;
  end;

  -- checker renumbering
  for s: shard_t do
    if mask_bit(pops, s) & !shard_reset then
      renumber(s);
    end;
  end;

  -- reset synchronizer and row register
  shard_reset := top_reset;
  if request then
    reset_left := RESET_STRETCH;
    epoch := epoch + 1;
    for s: shard_t do
      next_sent[s] := 0;
    end;
  elsif reset_left > 0 then
    reset_left := reset_left - 1;
  end;
end;
end;

invariant "credit conservation"
  (reset_left = 0 & !shard_reset) -> forall s: shard_t do held(s) = QUEUE_DEPTH end;

invariant "ports closed in reset"
  (reset_left > 0 | shard_reset) -> !ready;

-- Every state can drain the link and reopen the ports without another reset.
liveness "link drains"
  epoch < RESETS
  | (ready & skid_count = 0 & forall s: shard_t do queue_count[s] = 0 end);
