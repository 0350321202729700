-- Cell credit link across the partition boundary, with core reset
--
-- Not modelled: the egress links with flit credits, the ingress drop of flits
-- beyond their credits, the ingress enable, and data beyond the word index and
-- cell parity. rst_n enters already synchronized, and either end may see it one
-- cycle after the other.

const
  CAPACITY: 2;
  WORDS_PER_CELL: 2;
  QUEUE_WORDS: CAPACITY * WORDS_PER_CELL;
  GRANT_DELAY: 8;

  -- rst_n low for 16 cycles leaves at least 15 after its synchronizer
  RESET_CYCLES: 15;

type
  credit_count: 0..CAPACITY;
  queue_count: 0..QUEUE_WORDS;
  grant_count: 0..GRANT_DELAY;
  reset_count: 0..RESET_CYCLES;
  bit: 0..1;

  -- index is the word within its cell, tag alternates from cell to cell
  word: record
    index: bit;
    tag: bit;
  end;

  stage: record
    valid: boolean;
    data: word;
  end;

  -- which end sees the core reset one cycle late
  lag_kind: enum { receiver_lags, sender_lags, no_lag };

var
  -- core reset
  reset_now: boolean;
  reset_before: boolean;
  reset_length: reset_count;
  reset_lag: lag_kind;
  resets_allowed: boolean;

  -- sender end (top)
  credit: credit_count;
  send_index: bit;
  send_tag: bit;
  data_out: stage;
  credit_in: boolean;

  -- receiver end (partition)
  data_in: stage;
  queue: array [0..QUEUE_WORDS - 1] of word;
  count: queue_count;
  write_index: bit;
  write_tag: bit;
  owed: credit_count;
  grant_wait: grant_count;
  credit_out: boolean;

-- reset seen by each end
function sender_reset(): boolean;
begin
  if !reset_now & !reset_before then
    return false;
  end;
  if reset_lag = sender_lags then
    return reset_before;
  end;
  return reset_now;
end;

function receiver_reset(): boolean;
begin
  if !reset_now & !reset_before then
    return false;
  end;
  if reset_lag = receiver_lags then
    return reset_before;
  end;
  return reset_now;
end;

procedure clear_stage(var s: stage);
begin
  s.valid := false;
  undefine s.data;
end;

procedure reset_sender();
begin
  credit := 0;
  send_index := 0;
  send_tag := 0;
  clear_stage(data_out);
  credit_in := false;
end;

procedure reset_receiver();
begin
  clear_stage(data_in);
  undefine queue;
  count := 0;
  write_index := 0;
  write_tag := 0;
  owed := CAPACITY;
  grant_wait := GRANT_DELAY - 1;
  credit_out := false;
end;

-- power-up reset, already long enough to end
ruleset lag: lag_kind do
  startstate "power-up reset"
    reset_now := true;
    reset_before := true;
    reset_length := RESET_CYCLES;
    reset_lag := lag;
    resets_allowed := true;
    reset_sender();
    reset_receiver();
  end;
end;

-- one core clock cycle
ruleset send: boolean; read: boolean; reset_next: boolean; lag_next: lag_kind do
  rule "cycle"
    -- reset stays low for RESET_CYCLES at least and may then end in any cycle
    (reset_now -> (reset_next | reset_length = RESET_CYCLES))
    & (reset_next & !reset_now -> resets_allowed)
    & (!(reset_next & !reset_now & !reset_before) -> lag_next = no_lag)
  ==>
  var
    sender_in_reset: boolean;
    receiver_in_reset: boolean;
    take: boolean;
    next_credit: 0..CAPACITY + 1;
    next_data_out: stage;
    next_data_in: stage;
    head: word;
    next_owed: 0..CAPACITY + 1;
    pulse: boolean;
  begin
    sender_in_reset := sender_reset();
    receiver_in_reset := receiver_reset();

    -- sender, one word per cycle, a credit per cell
    take := false;
    clear_stage(next_data_out);
    if !sender_in_reset & send & (send_index = 1 | credit > 0) then
      take := (send_index = 0);
      next_data_out.valid := true;
      next_data_out.data.index := send_index;
      next_data_out.data.tag := send_tag;
    end;

    -- sender credit counter
    next_credit := credit;
    if take then
      next_credit := next_credit - 1;
    end;
    if credit_in then
      next_credit := next_credit + 1;
    end;
    if !sender_in_reset then
      assert next_credit <= CAPACITY "credit beyond capacity";
    end;

    -- receiver queue write, checked for framing and space
    next_data_in := data_out;
    if !receiver_in_reset & data_in.valid then
      assert count < QUEUE_WORDS "write into a full queue";
      assert data_in.data.index = write_index "cell misframed";
      assert data_in.data.tag = write_tag "cell out of order";
    end;

    -- queue reader returns a credit on the last word of a cell
    next_owed := owed;
    if !receiver_in_reset & read & count > 0 then
      head := queue[0];
      for i: 0..QUEUE_WORDS - 2 do
        queue[i] := queue[i + 1];
      end;
      undefine queue[QUEUE_WORDS - 1];
      count := count - 1;
      if head.index = WORDS_PER_CELL - 1 then
        next_owed := next_owed + 1;
      end;
    end;
    if !receiver_in_reset & data_in.valid then
      queue[count] := data_in.data;
      count := count + 1;
      write_index := 1 - write_index;
      if write_index = 0 then
        write_tag := 1 - write_tag;
      end;
    end;

    -- owed credits, one pulse per cycle after the grant delay
    pulse := false;
    if !receiver_in_reset then
      if grant_wait > 0 then
        grant_wait := grant_wait - 1;
      elsif owed > 0 then
        pulse := true;
        next_owed := next_owed - 1;
      end;
      assert next_owed <= CAPACITY "owed beyond capacity";
    end;

    -- boundary registers, one on each side in each direction
    credit_in := credit_out;
    credit_out := pulse;
    data_in := next_data_in;
    data_out := next_data_out;

    -- sender state
    if !sender_in_reset then
      credit := next_credit;
      if next_data_out.valid then
        send_index := 1 - send_index;
        if send_index = 0 then
          send_tag := 1 - send_tag;
        end;
      end;
    end;
    if !receiver_in_reset then
      owed := next_owed;
    end;

    -- synchronous reset of each end
    if sender_in_reset then
      reset_sender();
    end;
    if receiver_in_reset then
      reset_receiver();
    end;

    -- core reset sequence, a lagging end keeps its lag into a reset that follows at once
    if reset_next & !reset_now then
      reset_length := 1;
      if !reset_before then
        reset_lag := lag_next;
      end;
    elsif reset_next then
      if reset_length < RESET_CYCLES then
        reset_length := reset_length + 1;
      end;
    else
      reset_length := 0;
      if !reset_now then
        undefine reset_lag;
      end;
    end;
    reset_before := reset_now;
    reset_now := reset_next;
  end;
end;

-- the model stops resetting in any state, for the drain check below
rule "last reset"
  resets_allowed
==>
  resets_allowed := false;
end;

-- the sender can regain full credit
liveness "full credit after drain"
  !reset_now & !reset_before & credit = CAPACITY & count = 0
  & !data_out.valid & !data_in.valid & owed = 0;
