-- SIZES
const
  WORDS: 6;          -- buffer words, bank = address bit 0
  SLOTS: 3;          -- descriptor store entries
  MAX_WORDS: 2;      -- truncation limit
  LINE_WORDS: 3;     -- longest frame the partition sends
  QUEUE: 2;          -- write queue entries
  COMMITS: 3;        -- commit queue entries
  ELASTIC: 3;        -- elastic stage entries behind the output register
  EXPECTED: 11;      -- scoreboard: a full buffer plus the read pipeline
  STALL_LIMIT: 9;    -- cycles with committed work and nothing offered on the stream

type
  addr_t: 0..WORDS-1;
  ptr_t: 0..2*WORDS-1;
  bank_t: 0..1;
  value_t: 0..1;
  len_t: 1..MAX_WORDS;
  slot_t: 0..SLOTS-1;

  input_t: enum { IDLE, START, START_END_GOOD, START_END_BAD, MIDDLE, END_GOOD, END_BAD, ABORT };

  word_t: record
    data: value_t;
    first: boolean;
    last: boolean;
    error_bit: boolean;
  end;

  queue_entry_t: record
    addr: addr_t;
    data: value_t;
  end;

  commit_entry_t: record
    start: addr_t;
    len: len_t;
    error_bit: boolean;
    wait: 0..QUEUE;
  end;

  descriptor_t: record
    start: addr_t;
    len: len_t;
    error_bit: boolean;
  end;

var
  -- PARTITION
  line_open: boolean;
  line_words: 0..LINE_WORDS;

  -- OPEN FRAME
  frame_open: boolean;
  frame_start: ptr_t;
  frame_kept: 0..MAX_WORDS;
  frame_dropped: boolean;
  frame_truncated: boolean;
  frame_data: array[0..MAX_WORDS-1] of value_t;

  -- WRITE SIDE
  write_ptr: ptr_t;
  queue: array[0..QUEUE-1] of queue_entry_t;
  queue_count: 0..QUEUE;
  commits: array[0..COMMITS-1] of commit_entry_t;
  commit_count: 0..COMMITS;
  desc_used: 0..SLOTS;

  -- DESCRIPTOR STORE
  store: array[slot_t] of descriptor_t;
  store_wr: slot_t;
  store_rd: slot_t;
  store_count: 0..SLOTS;
  fetch_valid: boolean;
  fetch_desc: descriptor_t;

  -- READER
  next_valid: boolean;
  next_desc: descriptor_t;
  cur_valid: boolean;
  cur_addr: addr_t;
  cur_left: len_t;
  cur_first: boolean;
  cur_error: boolean;
  free_ptr: ptr_t;

  -- READ PIPELINE
  macro_valid: boolean;
  macro_bank: bank_t;
  macro_word: word_t;
  bank_rdata: array[bank_t] of value_t;
  out_reg_valid: boolean;
  out_reg_word: word_t;
  elastic: array[0..ELASTIC-1] of word_t;
  elastic_count: 0..ELASTIC;

  -- BANKS
  mem: array[addr_t] of value_t;
  live: array[addr_t] of boolean;

  -- SCOREBOARD
  expected: array[0..EXPECTED-1] of word_t;
  expected_count: 0..EXPECTED;
  stall: 0..STALL_LIMIT;

function used(w: ptr_t; f: ptr_t): 0..2*WORDS-1;
begin
  return (w + 2*WORDS - f) % (2*WORDS);
end;

function in_queue(a: addr_t): boolean;
begin
  for i: 0..QUEUE-1 do
    if i < queue_count then
      if queue[i].addr = a then
        return true;
      end;
    end;
  end;
  return false;
end;

-- At most one word in the whole state carries data 1. The design never looks at data, so a word delivered in
-- place of another shows on the path that marks the expected one, and marking one word at a time keeps the
-- state count near that of the control alone.
function marked(v: value_t): boolean;
begin
  return !isundefined(v) & v = 1;
end;

function marked_anywhere(): boolean;
begin
  for i: 0..MAX_WORDS-1 do
    if marked(frame_data[i]) then return true; end;
  end;
  for i: 0..QUEUE-1 do
    if marked(queue[i].data) then return true; end;
  end;
  for i: addr_t do
    if marked(mem[i]) then return true; end;
  end;
  for b: bank_t do
    if marked(bank_rdata[b]) then return true; end;
  end;
  if marked(out_reg_word.data) then return true; end;
  for i: 0..ELASTIC-1 do
    if marked(elastic[i].data) then return true; end;
  end;
  for i: 0..EXPECTED-1 do
    if marked(expected[i].data) then return true; end;
  end;
  return false;
end;

function pending(): boolean;
begin
  return commit_count > 0 | store_count > 0 | fetch_valid | next_valid | cur_valid
       | macro_valid | out_reg_valid | elastic_count > 0;
end;

procedure expect(data: value_t; first: boolean; last: boolean; error_bit: boolean);
begin
  assert "scoreboard overflow" expected_count < EXPECTED;
  expected[expected_count].data := data;
  expected[expected_count].first := first;
  expected[expected_count].last := last;
  expected[expected_count].error_bit := error_bit;
  expected_count := expected_count + 1;
end;

procedure bank_write(a: addr_t; v: value_t);
begin
  assert "write over a committed word not yet read" !live[a];
  mem[a] := v;
end;

-- ONE CORE CYCLE
procedure cycle(kind: input_t; d: value_t; ready: boolean);
var
  is_word: boolean;
  is_start: boolean;
  is_end: boolean;
  is_done: boolean;
  is_bad: boolean;
  entry_start: ptr_t;
  entry_kept: 0..MAX_WORDS;
  entry_dropped: boolean;
  entry_truncated: boolean;
  entry_data: array[0..MAX_WORDS-1] of value_t;
  keep: boolean;
  rollback: boolean;
  accept: boolean;
  stream_valid: boolean;
  stream_word: word_t;
  taken: boolean;
  taken_direct: boolean;
  issue_request: boolean;
  issue_bank: bank_t;
  force_write: boolean;
  conflict: boolean;
  issue_go: boolean;
  queue_go: boolean;
  direct_go: boolean;
  write_addr: addr_t;
  commit_go: boolean;
  fetch_go: boolean;
  last_read: boolean;
  load_cur: boolean;
  new_out_reg_word: word_t;
  new_macro_word: word_t;
  issue_value: value_t;
  head: commit_entry_t;
  fetched: descriptor_t;
  old_fetch_valid: boolean;
  old_fetch_desc: descriptor_t;
  a: addr_t;
begin
  -- INPUT DECODE
  is_word := kind != IDLE & kind != ABORT;
  is_start := kind = START | kind = START_END_GOOD | kind = START_END_BAD;
  is_end := kind = START_END_GOOD | kind = START_END_BAD | kind = END_GOOD | kind = END_BAD;
  is_done := is_end | kind = ABORT;
  is_bad := kind = START_END_BAD | kind = END_BAD | kind = ABORT;

  -- STREAM OUTPUT AND PROGRESS
  -- The stall count grows in each cycle that committed work exists and nothing is offered, and clears when
  -- a word is taken. Offered words must be held, so with a fair ready every committed word leaves.
  if elastic_count > 0 then
    stream_valid := true;
    stream_word := elastic[0];
  else
    stream_valid := out_reg_valid;
    if out_reg_valid then
      stream_word := out_reg_word;
    end;
  end;
  taken := stream_valid & ready;
  taken_direct := taken & elastic_count = 0;
  if taken | !pending() then
    stall := 0;
  elsif !stream_valid then
    assert "committed frame makes no progress" stall < STALL_LIMIT;
    stall := stall + 1;
  end;
  if taken then
    assert "word delivered that no committed frame holds" expected_count > 0;
    assert "word out of order or with wrong data" stream_word = expected[0];
    for i: 0..EXPECTED-2 do
      expected[i] := expected[i+1];
    end;
    undefine expected[EXPECTED-1];
    expected_count := expected_count - 1;
  end;

  -- BANK ARBITRATION
  issue_request := cur_valid & (elastic_count + (out_reg_valid ? 1 : 0) + (macro_valid ? 1 : 0) < ELASTIC);
  if cur_valid then
    issue_bank := cur_addr % 2;
  else
    issue_bank := 0;
  end;
  force_write := queue_count = QUEUE;
  conflict := queue_count > 0 & issue_request & (queue[0].addr % 2 = issue_bank);
  issue_go := issue_request & !(force_write & conflict);
  queue_go := queue_count > 0 & (force_write | !conflict);
  cover "a read waits for a full write queue" issue_request & !issue_go;
  cover "a queued write waits for a read" queue_count > 0 & !queue_go;

  -- DESCRIPTOR PORT
  commit_go := commit_count > 0 & commits[0].wait = 0;
  fetch_go := !commit_go & store_count > 0 & !fetch_valid & !next_valid;
  cover "a fetch waits for a commit" commit_go & store_count > 0 & !fetch_valid & !next_valid;
  cover "the elastic stage stops reads" cur_valid & !issue_request;
  cover "the commit queue is full" commit_count = COMMITS;

  -- INCOMING WORD
  if is_start then
    assert "start inside an open frame" !frame_open;
    entry_start := write_ptr;
    entry_kept := 0;
    entry_dropped := false;
    entry_truncated := false;
  elsif is_word | is_done then
    assert "word or verdict with no open frame" frame_open;
    entry_start := frame_start;
    entry_kept := frame_kept;
    entry_dropped := frame_dropped;
    entry_truncated := frame_truncated;
    entry_data := frame_data;
  end;

  keep := false;
  rollback := false;
  if is_word then
    if entry_dropped then
      keep := false;
    elsif entry_kept = MAX_WORDS then
      entry_truncated := true;
    elsif used(write_ptr, free_ptr) = WORDS then
      cover "a frame finds no free word" true;
      entry_dropped := true;
      rollback := true;
    else
      keep := true;
    end;
  end;

  -- VERDICT
  accept := false;
  if is_done then
    cover "a good frame finds the descriptors full" !is_bad & !entry_dropped & desc_used = SLOTS;
    cover "a truncated frame commits" !is_bad & !entry_dropped & desc_used < SLOTS & entry_truncated;
    if is_bad | entry_dropped | desc_used = SLOTS then
      rollback := true;
      keep := false;
    else
      accept := true;
    end;
  end;

  -- A word goes straight to its bank when the queue is empty, the bank is free and the buffer is not full,
  -- kept or not, as in the RTL. A word that is not kept lands on a free word. Only kept words are queued.
  write_addr := write_ptr % WORDS;
  direct_go := is_word & queue_count = 0 & used(write_ptr, free_ptr) < WORDS
             & !(issue_request & write_addr % 2 = issue_bank);
  if keep then
    entry_data[entry_kept] := d;
    entry_kept := entry_kept + 1;
  end;

  -- BANK OPERATIONS
  if issue_go & queue_go then
    assert "read and queued write on one bank" queue[0].addr % 2 != issue_bank;
  end;
  if issue_go & direct_go then
    assert "read and direct write on one bank" write_addr % 2 != issue_bank;
  end;
  if issue_go then
    a := cur_addr;
    assert "read of a word still in the write queue" !in_queue(a);
    assert "read of a word not committed or already read" live[a];
    issue_value := mem[a];
    live[a] := false;
    undefine mem[a];
    new_macro_word.first := cur_first;
    new_macro_word.last := cur_left = 1;
    new_macro_word.error_bit := (cur_left = 1) & cur_error;
  end;
  if queue_go then
    bank_write(queue[0].addr, queue[0].data);
  end;
  if direct_go then
    bank_write(write_addr, d);
  end;

  -- DESCRIPTOR STORE
  if commit_go then
    head := commits[0];
    for j: 0..MAX_WORDS-1 do
      if j < head.len then
        a := (head.start + j) % WORDS;
        assert "commit before its words left the write queue" !in_queue(a);
        assert "commit over a committed word" !live[a];
        assert "commit of a word never written" !isundefined(mem[a]);
        live[a] := true;
      end;
    end;
    assert "descriptor slot overwritten before its fetch" isundefined(store[store_wr].start);
    store[store_wr].start := head.start;
    store[store_wr].len := head.len;
    store[store_wr].error_bit := head.error_bit;
    store_wr := (store_wr + 1) % SLOTS;
    store_count := store_count + 1;
    for i: 0..COMMITS-2 do
      commits[i] := commits[i+1];
    end;
    undefine commits[COMMITS-1];
    commit_count := commit_count - 1;
  end;
  old_fetch_valid := fetch_valid;
  old_fetch_desc := fetch_desc;
  if fetch_go then
    fetched := store[store_rd];
    undefine store[store_rd];
    store_rd := (store_rd + 1) % SLOTS;
    store_count := store_count - 1;
    fetch_valid := true;
    fetch_desc := fetched;
  else
    fetch_valid := false;
    undefine fetch_desc;
  end;

  -- WRITE QUEUE
  if queue_go then
    for i: 0..QUEUE-2 do
      queue[i] := queue[i+1];
    end;
    undefine queue[QUEUE-1];
    queue_count := queue_count - 1;
    for i: 0..COMMITS-1 do
      if i < commit_count & commits[i].wait > 0 then
        commits[i].wait := commits[i].wait - 1;
      end;
    end;
  end;
  if keep & !direct_go then
    assert "write queue overflow" queue_count < QUEUE;
    queue[queue_count].addr := write_addr;
    queue[queue_count].data := d;
    queue_count := queue_count + 1;
  end;

  -- WRITE POINTER AND COMMIT QUEUE
  if rollback then
    write_ptr := entry_start;
  elsif keep then
    write_ptr := (write_ptr + 1) % (2*WORDS);
  end;
  if accept then
    assert "commit queue overflow" commit_count < COMMITS;
    commits[commit_count].start := entry_start % WORDS;
    commits[commit_count].len := entry_kept;
    commits[commit_count].error_bit := entry_truncated;
    commits[commit_count].wait := queue_count;
    commit_count := commit_count + 1;
    desc_used := desc_used + 1;
    for j: 0..MAX_WORDS-1 do
      if j < entry_kept then
        expect(entry_data[j], j = 0, j = entry_kept - 1, (j = entry_kept - 1) & entry_truncated);
      end;
    end;
  end;
  if is_done then
    frame_open := false;
    undefine frame_start;
    undefine frame_kept;
    undefine frame_dropped;
    undefine frame_truncated;
    undefine frame_data;
  elsif is_word then
    frame_open := true;
    frame_start := entry_start;
    frame_kept := entry_kept;
    frame_dropped := entry_dropped;
    frame_truncated := entry_truncated;
    frame_data := entry_data;
  end;

  -- READER
  last_read := issue_go & cur_left = 1;
  load_cur := (!cur_valid | last_read) & next_valid;
  if issue_go then
    if last_read then
      cur_valid := false;
      undefine cur_addr;
      undefine cur_left;
      undefine cur_first;
      undefine cur_error;
    else
      cur_addr := (cur_addr + 1) % WORDS;
      cur_left := cur_left - 1;
      cur_first := false;
    end;
  end;
  if load_cur then
    assert "frame does not follow the last word read" next_desc.start = ((free_ptr + (issue_go ? 1 : 0)) % WORDS);
    cur_valid := true;
    cur_addr := next_desc.start;
    cur_left := next_desc.len;
    cur_first := true;
    cur_error := next_desc.error_bit;
    next_valid := false;
    undefine next_desc;
  end;
  if old_fetch_valid then
    assert "descriptor fetched into a full next register" !next_valid;
    next_valid := true;
    next_desc := old_fetch_desc;
    desc_used := desc_used - 1;
  end;
  if issue_go then
    free_ptr := (free_ptr + 1) % (2*WORDS);
  end;

  -- OUTPUT REGISTER AND ELASTIC STAGE
  if macro_valid then
    new_out_reg_word := macro_word;
    new_out_reg_word.data := bank_rdata[macro_bank];
  end;
  if taken & !taken_direct then
    for i: 0..ELASTIC-2 do
      elastic[i] := elastic[i+1];
    end;
    undefine elastic[ELASTIC-1];
    elastic_count := elastic_count - 1;
  end;
  if out_reg_valid & !taken_direct then
    assert "elastic stage overflow" elastic_count < ELASTIC;
    elastic[elastic_count] := out_reg_word;
    elastic_count := elastic_count + 1;
  end;
  out_reg_valid := macro_valid;
  if macro_valid then
    out_reg_word := new_out_reg_word;
  else
    undefine out_reg_word;
  end;

  -- MACRO READ STAGE
  undefine bank_rdata;
  if issue_go then
    bank_rdata[issue_bank] := issue_value;
    macro_valid := true;
    macro_bank := issue_bank;
    macro_word := new_macro_word;
  else
    macro_valid := false;
    undefine macro_bank;
    undefine macro_word;
  end;

  -- STREAM RULE
  if stream_valid & !taken then
    if elastic_count > 0 then
      assert "offered word changed before it was taken" elastic[0] = stream_word;
    else
      assert "offered word withdrawn before it was taken" false;
    end;
  end;
end;

-- CANONICAL FORM
-- Only the bank bit of an address matters to the design, so each state is stored with its addresses turned
-- by an even count until the read pointer is 0 or 1, and with the descriptor ring turned until its read
-- slot is 0. Words outside the used region are forgotten, so a read of one fails as a read of an
-- undefined value.
procedure rotate();
var
  r: ptr_t;
  rs: slot_t;
  old_mem: array[addr_t] of value_t;
  old_live: array[addr_t] of boolean;
  old_store: array[slot_t] of descriptor_t;
begin
  r := free_ptr - free_ptr % 2;
  if r != 0 then
    free_ptr := free_ptr - r;
    write_ptr := (write_ptr + 2*WORDS - r) % (2*WORDS);
    if frame_open then
      frame_start := (frame_start + 2*WORDS - r) % (2*WORDS);
    end;
    for i: 0..QUEUE-1 do
      if i < queue_count then
        queue[i].addr := (queue[i].addr + 2*WORDS - r) % WORDS;
      end;
    end;
    for i: 0..COMMITS-1 do
      if i < commit_count then
        commits[i].start := (commits[i].start + 2*WORDS - r) % WORDS;
      end;
    end;
    for i: slot_t do
      if !isundefined(store[i].start) then
        store[i].start := (store[i].start + 2*WORDS - r) % WORDS;
      end;
    end;
    if fetch_valid then
      fetch_desc.start := (fetch_desc.start + 2*WORDS - r) % WORDS;
    end;
    if next_valid then
      next_desc.start := (next_desc.start + 2*WORDS - r) % WORDS;
    end;
    if cur_valid then
      cur_addr := (cur_addr + 2*WORDS - r) % WORDS;
    end;
    old_mem := mem;
    old_live := live;
    for i: addr_t do
      if isundefined(old_mem[(i + r) % WORDS]) then
        undefine mem[i];
      else
        mem[i] := old_mem[(i + r) % WORDS];
      end;
      live[i] := old_live[(i + r) % WORDS];
    end;
  end;
  for i: addr_t do
    if (i + WORDS - free_ptr % WORDS) % WORDS >= used(write_ptr, free_ptr) then
      undefine mem[i];
    end;
  end;
  rs := store_rd;
  if rs != 0 then
    old_store := store;
    for i: slot_t do
      store[i] := old_store[(i + rs) % SLOTS];
    end;
    store_rd := 0;
    store_wr := (store_wr + SLOTS - rs) % SLOTS;
  end;
end;

-- RESET
startstate "reset"
begin
  line_open := false;
  line_words := 0;
  frame_open := false;
  undefine frame_start;
  undefine frame_kept;
  undefine frame_dropped;
  undefine frame_truncated;
  undefine frame_data;
  write_ptr := 0;
  undefine queue;
  queue_count := 0;
  undefine commits;
  commit_count := 0;
  desc_used := 0;
  undefine store;
  store_wr := 0;
  store_rd := 0;
  store_count := 0;
  fetch_valid := false;
  undefine fetch_desc;
  next_valid := false;
  undefine next_desc;
  cur_valid := false;
  undefine cur_addr;
  undefine cur_left;
  undefine cur_first;
  undefine cur_error;
  free_ptr := 0;
  macro_valid := false;
  undefine macro_bank;
  undefine macro_word;
  undefine bank_rdata;
  out_reg_valid := false;
  undefine out_reg_word;
  undefine elastic;
  elastic_count := 0;
  undefine mem;
  for i: addr_t do
    live[i] := false;
  end;
  undefine expected;
  expected_count := 0;
  stall := 0;
end;

-- CLOCK
-- The partition sends at most one word a cycle, a verdict with the end word or alone as an abort, and a
-- start after every verdict. Ready is only chosen when a word is offered, since it changes nothing else.
ruleset kind: input_t; d: value_t; ready: boolean do
  rule "cycle"
    (kind = IDLE | kind = ABORT -> d = 0)
    & (ready -> elastic_count > 0 | out_reg_valid)
    & (d = 1 -> !marked_anywhere())
    & (kind = START | kind = START_END_GOOD | kind = START_END_BAD -> !line_open)
    & (kind = MIDDLE -> line_open & line_words < LINE_WORDS - 1)
    & (kind = END_GOOD | kind = END_BAD | kind = ABORT -> line_open)
  ==>
  begin
    cycle(kind, d, ready);
    rotate();
    if kind = START then
      line_open := true;
      line_words := 1;
    elsif kind = MIDDLE then
      line_words := line_words + 1;
    elsif kind != IDLE then
      line_open := false;
      line_words := 0;
    end;
  end;
end;

-- PROPERTIES
invariant "descriptor count matches the tables"
  desc_used = commit_count + store_count + (fetch_valid ? 1 : 0);

invariant "write pointer never passes the read side"
  used(write_ptr, free_ptr) <= WORDS;

