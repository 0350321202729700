-- One binary node, cycle by cycle, with its input queue and two branch queues
--
-- Not modelled: reset, which the credit link model covers, the root's drop of an
-- empty bitmap, the upstream credits (the writer fills the input queue whenever
-- it has room), throughput, and data beyond the cell's order and word index.

const
  INPUT_CELLS: 2;
  BRANCH_CELLS: 2;
  INPUT_WORDS: 2 * INPUT_CELLS;
  BRANCH_WORDS: 2 * BRANCH_CELLS;
  POSITIONS: INPUT_CELLS + BRANCH_CELLS + 2;

type
  branch: 0..1;
  bit: 0..1;
  position: 0..POSITIONS - 1;
  branch_set: 0..3;
  credit_count: 0..BRANCH_CELLS;
  input_size: 0..INPUT_WORDS;
  branch_size: 0..BRANCH_WORDS;

  -- ahead counts the cells before this one on each branch it needs and is
  -- left undefined for a branch it does not need, so it also stands for the
  -- bitmap. index is the word within the cell.
  word: record
    ahead: array [branch] of position;
    index: bit;
  end;

  stage: record
    valid: boolean;
    data: word;
  end;

  branch_queue: record
    words: array [0..BRANCH_WORDS - 1] of word;
    count: branch_size;
  end;

var
  -- node edges read the input queue and write the branch queues, queue edges do the rest
  node_edge: boolean;

  -- input queue and its writer
  input_words: array [0..INPUT_WORDS - 1] of word;
  input_count: input_size;
  source_index: bit;
  source_ahead: array [branch] of position;
  source_cell: word;

  -- read in flight and head register
  fetch: stage;
  head: stage;
  cell_branches: branch_set;

  -- branch queues and credit return
  queues: array [branch] of branch_queue;
  credit: array [branch] of credit_count;
  owed: array [branch] of credit_count;
  pulse: array [branch] of boolean;

  -- branch readers
  reader_index: array [branch] of bit;

function needs_branch(n: branch_set; b: branch): boolean;
begin
  if b = 0 then
    return n = 1 | n = 3;
  end;
  return n = 2 | n = 3;
end;

function cell_needs(w: word): branch_set;
var
  n: branch_set;
begin
  n := 0;
  if !isundefined(w.ahead[0]) then
    n := n + 1;
  end;
  if !isundefined(w.ahead[1]) then
    n := n + 2;
  end;
  return n;
end;

function cells_held(b: branch): credit_count;
var
  cells: 0..BRANCH_WORDS;
begin
  cells := 0;
  for i: 0..BRANCH_WORDS - 1 do
    if i < queues[b].count then
      if queues[b].words[i].index = 0 then
        cells := cells + 1;
      end;
    end;
  end;
  if reader_index[b] = 1 then
    cells := cells + 1;
  end;
  return cells;
end;

procedure push_branch(b: branch; w: word);
var
  stored: word;
begin
  assert queues[b].count < BRANCH_WORDS "write into a full branch queue";
  stored := w;
  undefine stored.ahead[1 - b];
  queues[b].words[queues[b].count] := stored;
  queues[b].count := queues[b].count + 1;
end;

-- one cell fewer ahead on branch b, for every word still on its way there
procedure move_up(var w: word; b: branch);
begin
  if !isundefined(w.ahead[b]) then
    w.ahead[b] := w.ahead[b] - 1;
  end;
end;

procedure leave_branch(b: branch);
begin
  for i: 0..INPUT_WORDS - 1 do
    move_up(input_words[i], b);
  end;
  move_up(fetch.data, b);
  move_up(head.data, b);
  for i: 0..BRANCH_WORDS - 1 do
    move_up(queues[b].words[i], b);
  end;
  move_up(source_cell, b);
  source_ahead[b] := source_ahead[b] - 1;
end;

-- reader check of order, wholeness and destination
procedure read_branch(b: branch);
var
  w: word;
begin
  w := queues[b].words[0];
  for i: 0..BRANCH_WORDS - 2 do
    queues[b].words[i] := queues[b].words[i + 1];
  end;
  undefine queues[b].words[BRANCH_WORDS - 1];
  queues[b].count := queues[b].count - 1;

  assert w.index = reader_index[b] "cell not whole at its branch";
  assert !isundefined(w.ahead[b]) "cell at a branch it does not need";
  assert w.ahead[b] = 0 "cell out of order at its branch";
  reader_index[b] := 1 - reader_index[b];

  -- last word of the cell returns its credit
  if reader_index[b] = 0 then
    leave_branch(b);
    owed[b] := owed[b] + 1;
  end;
end;

-- each branch queue sends one pulse per cycle while it owes credits
procedure return_credits();
begin
  for b: branch do
    if pulse[b] then
      assert credit[b] < BRANCH_CELLS "credit beyond capacity";
      credit[b] := credit[b] + 1;
    end;
    pulse[b] := owed[b] > 0;
    if pulse[b] then
      owed[b] := owed[b] - 1;
    end;
  end;
end;

startstate "after reset"
  node_edge := true;
  undefine input_words;
  input_count := 0;
  source_index := 0;
  undefine source_cell;
  fetch.valid := false;
  undefine fetch.data;
  head.valid := false;
  undefine head.data;
  undefine cell_branches;
  for b: branch do
    undefine queues[b].words;
    queues[b].count := 0;
    credit[b] := 0;
    owed[b] := BRANCH_CELLS;
    pulse[b] := false;
    source_ahead[b] := 0;
    reader_index[b] := 0;
  end;
end;

-- node edge: admission, branch writes and the next input read
rule "node edge"
  node_edge
==>
var
  take: array [branch] of boolean;
  free: boolean;
  n: branch_set;
begin
  for b: branch do
    take[b] := false;
  end;
  free := !head.valid;

  -- first word needs a credit on every branch it goes to
  if head.valid & head.data.index = 0 then
    n := cell_needs(head.data);
    if forall b: branch do needs_branch(n, b) -> credit[b] > 0 end then
      for b: branch do
        if needs_branch(n, b) then
          take[b] := true;
          push_branch(b, head.data);
        end;
      end;
      cell_branches := n;
      free := true;
    else
      assert exists b: branch do
        needs_branch(n, b) & credit[b] = 0
        & (cells_held(b) = BRANCH_CELLS | owed[b] > 0 | pulse[b])
      end "sibling stalled before the branch queue filled";
    end;

  -- second word follows without a check
  elsif head.valid then
    for b: branch do
      if needs_branch(cell_branches, b) then
        push_branch(b, head.data);
      end;
    end;
    undefine cell_branches;
    free := true;
  end;
  if free then
    head.valid := false;
    undefine head.data;
  end;

  -- next read only when the head will be free
  if free & input_count > 0 then
    fetch.valid := true;
    fetch.data := input_words[0];
    for i: 0..INPUT_WORDS - 2 do
      input_words[i] := input_words[i + 1];
    end;
    undefine input_words[INPUT_WORDS - 1];
    input_count := input_count - 1;
  end;

  -- credit counters and returns
  for b: branch do
    if take[b] then
      credit[b] := credit[b] - 1;
    end;
  end;
  return_credits();

  node_edge := false;
end;

-- queue edge: head load, input writes, branch reads
ruleset read0: boolean; read1: boolean; source: branch_set do
  rule "queue edge"
    !node_edge
    & (source_index = 1 -> source <= 1)
    & (source > 0 -> input_count < INPUT_WORDS)
  ==>
  var
    read: array [branch] of boolean;
  begin
    read[0] := read0;
    read[1] := read1;

    -- head register takes the word read on the last node edge
    if fetch.valid then
      assert !head.valid "head register overwritten";
      head := fetch;
      fetch.valid := false;
      undefine fetch.data;
    end;

    -- upstream writes a word whenever the input queue has room
    if source > 0 then
      if source_index = 0 then
        undefine source_cell;
        for b: branch do
          if needs_branch(source, b) then
            source_cell.ahead[b] := source_ahead[b];
            source_ahead[b] := source_ahead[b] + 1;
          end;
        end;
      end;
      source_cell.index := source_index;
      input_words[input_count] := source_cell;
      input_count := input_count + 1;
      source_index := 1 - source_index;
      if source_index = 0 then
        undefine source_cell;
      end;
    end;

    -- branch readers, which may block
    for b: branch do
      if read[b] & queues[b].count > 0 then
        read_branch(b);
      end;
    end;

    -- credit returns run on every edge
    return_credits();

    node_edge := true;
  end;
end;

-- each branch holds its credits, its queue and its returns
invariant "credits conserved"
  forall b: branch do
    credit[b] + owed[b] + (pulse[b] ? 1 : 0) + cells_held(b) = BRANCH_CELLS
  end;

-- every cell can leave and every credit come back
liveness "drained"
  input_count = 0 & !fetch.valid & !head.valid & source_index = 0
  & forall b: branch do
    queues[b].count = 0 & credit[b] = BRANCH_CELLS
  end;
