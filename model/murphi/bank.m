-- One bank of sib_part, one rule per clock edge

-- Two words of two pixels and a count that saturates at MAX are enough for
-- every collision. A hit carries only its count, since the sum takes the
-- same path through the queue, the forward register and the macro.
const
  DEPTH: 2;
  MAX: 3;
  SLOT_MAX: 1;
  HELD: (DEPTH + 2) * MAX;
  -- Readout requests to one bank every four edges are the densest steady
  -- raster pattern. The drain limits are the smallest that hold at depth 2
  -- (9 and 16 at depth 3).
  PERIOD: 4;
  QUIET_DRAIN: 7;
  READOUT_DRAIN: 12;

type
  word_t: 0 .. 1;
  pixel_t: 0 .. 1;
  count_t: 0 .. MAX;
  index_t: 0 .. DEPTH - 1;
  size_t: 0 .. DEPTH;
  held_t: 0 .. HELD;
  data_t: array [pixel_t] of count_t;
  fresh_t: array [0 .. 1] of word_t;
  entry_t: record
    word: word_t;
    increment: data_t;
  end;
  request_t: record
    valid: boolean;
    word: word_t;
  end;
  -- slot choice: 0 is no slot, else word, pixel and count packed
  slot_t: 0 .. 4 * SLOT_MAX;
  bank_t: record
    queue: array [index_t] of entry_t;
    size: size_t;
    memory: array [word_t] of data_t;
    read_data: data_t;
    pending: boolean;
    pending_entry: entry_t;
    forward_recent: boolean;
    forward_word: word_t;
    forward_data: data_t;
    readout: array [0 .. 2] of request_t;
    -- hits not yet read out, dropped or saturated
    held: array [word_t] of array [pixel_t] of held_t;
  end;

var
  bank: bank_t;

function slot_word(s: slot_t): word_t;
begin
  return ((s - 1) / SLOT_MAX) / 2;
end;

function slot_pixel(s: slot_t): pixel_t;
begin
  return ((s - 1) / SLOT_MAX) % 2;
end;

function slot_count(s: slot_t): count_t;
begin
  return (s - 1) % SLOT_MAX + 1;
end;

procedure release(var b: bank_t; w: word_t; p: pixel_t; c: count_t);
begin
  assert b.held[w][p] >= c "more hits left the bank than entered it";
  b.held[w][p] := b.held[w][p] - c;
end;

-- Count saturation drops the whole update of a pixel, and the drop is counted.
procedure accumulate(var b: bank_t; w: word_t; old: data_t; increment: data_t);
var
  sum: 0 .. 2 * MAX;
begin
  for p: pixel_t do
    sum := old[p] + increment[p];
    if sum > MAX then
      cover "count saturates" true;
      release(b, w, p, increment[p]);
      b.memory[w][p] := old[p];
    else
      b.memory[w][p] := sum;
    end;
  end;
  b.forward_word := w;
  b.forward_data := b.memory[w];
end;

-- Queue insertion rules 1 to 4 for one slot
procedure insert(var b: bank_t; s: slot_t; start_size: size_t; old_size: size_t; var taken: size_t; var fresh_word: fresh_t);
var
  w: word_t;
  p: pixel_t;
  c: count_t;
  target: index_t;
  found: boolean;
begin
  w := slot_word(s);
  p := slot_pixel(s);
  c := slot_count(s);
  assert b.held[w][p] + c <= HELD "model: hit counter range";
  b.held[w][p] := b.held[w][p] + c;
  found := false;

  -- rule 1: youngest waiting entry of the word with room in the pixel
  for i := DEPTH - 1 to 0 by -1 do
    if !found & i < old_size then
      if b.queue[i].word = w & b.queue[i].increment[p] + c <= MAX then
        found := true;
        target := i;
        cover "hit added into a waiting entry" true;
      end;
    end;
  end;

  -- rule 2: the new entry that a lower slot of this edge took for the word
  if !found then
    for n := 0 to 1 do
      if !found & n < taken then
        if fresh_word[n] = w then
          found := true;
          target := old_size + n;
          cover "hit joins a new entry of this edge" true;
        end;
      end;
    end;
  end;

  -- rule 3: a new entry if one was free at the start of the edge
  if !found & start_size + taken < DEPTH then
    found := true;
    target := old_size + taken;
    fresh_word[taken] := w;
    taken := taken + 1;
    b.queue[target].word := w;
    for q: pixel_t do
      b.queue[target].increment[q] := 0;
    end;
  end;

  -- rule 4: drop
  if !found then
    cover "hit dropped on a full queue" true;
    release(b, w, p, c);
  else
    assert b.queue[target].increment[p] + c <= MAX "entry count overflow";
    b.queue[target].increment[p] := b.queue[target].increment[p] + c;
  end;
end;

-- The macro does at most one access an edge: the clear of a readout captured
-- three edges ago, the read of one captured two edges ago, the write of the
-- entry read at the previous edge, or the issue of the oldest entry. The
-- queue then takes this edge's slots.
procedure edge(var b: bank_t; first: slot_t; second: slot_t; request: 0 .. 2);
var
  accesses: 0 .. 3;
  issued: boolean;
  wrote: boolean;
  w: word_t;
  start_size: size_t;
  old_size: size_t;
  taken: size_t;
  fresh_word: fresh_t;
begin
  accesses := 0;
  issued := false;
  wrote := false;

  -- readout clear, request captured three edges ago
  if b.readout[2].valid then
    w := b.readout[2].word;
    assert b.read_data = b.memory[w] "readout data differs from the word it clears";
    for p: pixel_t do
      release(b, w, p, b.read_data[p]);
      b.memory[w][p] := 0;
    end;
    b.forward_word := w;
    b.forward_data := b.memory[w];
    undefine b.read_data;
    wrote := true;
    accesses := accesses + 1;
  end;

  -- readout read, request captured two edges ago
  if b.readout[1].valid then
    w := b.readout[1].word;
    b.read_data := b.memory[w];
    accesses := accesses + 1;
  end;

  -- write of the entry read at the previous edge
  if b.pending then
    accumulate(b, b.pending_entry.word, b.read_data, b.pending_entry.increment);
    undefine b.read_data;
    b.pending := false;
    undefine b.pending_entry;
    wrote := true;
    accesses := accesses + 1;
  end;

  assert accesses <= 1 "two macro accesses at one edge";

  -- issue of the oldest entry
  if accesses = 0 & b.size > 0 then
    if b.forward_recent & b.forward_word = b.queue[0].word then
      cover "write-only issue after an accumulate" exists p: pixel_t do b.forward_data[p] != 0 end;
      cover "write-only issue after a readout clear" forall p: pixel_t do b.forward_data[p] = 0 end;
      cover "write-only issue right after a readout request" b.readout[0].valid;
      accumulate(b, b.queue[0].word, b.forward_data, b.queue[0].increment);
      wrote := true;
      issued := true;
    elsif !b.readout[0].valid then
      b.read_data := b.memory[b.queue[0].word];
      b.pending := true;
      b.pending_entry := b.queue[0];
      issued := true;
    end;
  end;
  b.forward_recent := wrote;
  if !wrote then
    undefine b.forward_word;
    undefine b.forward_data;
  end;

  -- queue update
  start_size := b.size;
  if issued then
    for i := 0 to DEPTH - 2 do
      if i + 1 < b.size then
        b.queue[i] := b.queue[i + 1];
      end;
    end;
    undefine b.queue[b.size - 1];
    b.size := b.size - 1;
  end;
  old_size := b.size;
  taken := 0;
  if first != 0 then
    insert(b, first, start_size, old_size, taken, fresh_word);
  end;
  if second != 0 then
    insert(b, second, start_size, old_size, taken, fresh_word);
  end;
  b.size := old_size + taken;

  -- readout request pipeline
  b.readout[2] := b.readout[1];
  b.readout[1] := b.readout[0];
  if request = 0 then
    b.readout[0].valid := false;
    undefine b.readout[0].word;
  else
    b.readout[0].valid := true;
    b.readout[0].word := request - 1;
    cover "readout of a word with a waiting entry"
      exists i: index_t do i < b.size & b.queue[i].word = request - 1 end;
  end;
end;

function in_flight(w: word_t; p: pixel_t): held_t;
var
  total: held_t;
begin
  alias b: bank do
    total := b.memory[w][p];
    if b.pending then
      if b.pending_entry.word = w then
        total := total + b.pending_entry.increment[p];
      end;
    end;
    for i: index_t do
      if i < b.size then
        if b.queue[i].word = w then
          total := total + b.queue[i].increment[p];
        end;
      end;
    end;
  end;
  return total;
end;

-- Run on with no more hits, with a readout request every PERIOD edges from
-- edge FIRST (none if FIRST is 0), and report whether the queue and the
-- pipeline are empty after LIMIT edges.
function drains(first: 0 .. PERIOD; limit: 0 .. 32): boolean;
var
  b: bank_t;
  request: 0 .. 2;
begin
  b := bank;
  for t := 1 to limit do
    -- with no hits an empty bank stays empty
    if b.size = 0 & !b.pending then
      return true;
    end;
    request := 0;
    if first != 0 & t >= first & (t - first) % PERIOD = 0 & !b.readout[0].valid then
      request := 1;
    end;
    edge(b, 0, 0, request);
  end;
  return b.size = 0 & !b.pending;
end;

startstate
begin
  for i: index_t do
    undefine bank.queue[i];
  end;
  bank.size := 0;
  for w: word_t do
    for p: pixel_t do
      bank.memory[w][p] := 0;
      bank.held[w][p] := 0;
    end;
  end;
  undefine bank.read_data;
  bank.pending := false;
  undefine bank.pending_entry;
  bank.forward_recent := false;
  undefine bank.forward_word;
  undefine bank.forward_data;
  for k := 0 to 2 do
    bank.readout[k].valid := false;
    undefine bank.readout[k].word;
  end;
end;

-- Requests to one bank are at least two edges apart.
ruleset first: slot_t; second: slot_t; request: 0 .. 2 do
rule "clock edge"
  (first != 0 | second = 0)
  & (second = 0 | slot_word(first) != slot_word(second) | slot_pixel(first) != slot_pixel(second))
  & (request = 0 | !bank.readout[0].valid)
==>
begin
  -- Every state fires this rule once with no input, so the drain checks
  -- run once a state instead of once a successor.
  if first = 0 & second = 0 & request = 0 then
    assert drains(0, QUIET_DRAIN) "the queue does not drain when hits stop";
    for f: 1 .. PERIOD do
      assert drains(f, READOUT_DRAIN) "the queue does not drain when hits stop during a readout";
    end;
  end;

  edge(bank, first, second, request);
end;
end;

-- Properties

invariant "every hit is in exactly one place"
  forall w: word_t do
    forall p: pixel_t do
      bank.held[w][p] = in_flight(w, p)
    end
  end;
