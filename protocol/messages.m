-- Burst ordering and buffer ownership in the MRDB top
--
-- The decoder gives each accepted burst the next tag of its channel and
-- direction, which names its buffer entry (even tags in A, odd in B), and
-- queues reads for return in command order. Host write words and DRAM read
-- words fill entries, and the channel write side and the interleaver empty
-- them, one word message at a time and with no timing, so every order of the
-- messages is explored. The clock switch stops acceptance, drains and then
-- changes the mode.

const
  -- Bursts in flight per channel and direction. The real buffers hold 32
  -- per SRAM, and the fixed latencies keep far fewer in flight.
  TAGS: 2;
  QUEUE: 2 * TAGS;

  -- Bursts in flight in all, to keep the run short
  LIMIT: 4;

  -- 1: the switch waits until every accepted burst has left
  DRAIN: 1;

  -- 1: the interleaver takes the two channels in strict turn
  ALTERNATE: 0;

  -- Channels the host sends commands to, from PC0 up
  BUSY_CHANNELS: 2;

type
  Mode: enum { ONE_N, MR };
  Direction: enum { READ, WRITE };
  Phase: enum { RUNNING, DRAINING, CENTRING };
  Channel: 0..1;
  Tag: 0..TAGS - 1;
  Word: 0..1;
  Depth: 0..QUEUE;
  Place: 0..QUEUE - 1;
  Load: 0..TAGS;
  Entry: 0..TAGS - 1;

  Burst: record
    channel: Channel;
    tag: Tag;
  end;

  -- A burst the DRAM answers. Discarded reads are answered too, because the
  -- register clock driver sends every command to the DRAMs.
  Answer: record
    tag: Tag;
    accepted: boolean;
  end;

  BurstQueue: array [Place] of Burst;
  TagQueue: array [Entry] of Tag;
  AnswerQueue: array [Entry] of Answer;

  Buffer: record
    data: array [Word] of Burst;
    due: boolean;
  end;

var
  -- Clock switch
  mode: Mode;
  requested: Mode;
  target: Mode;
  phase: Phase;

  -- Decoder and sequencer
  next_tag: array [Direction] of array [Channel] of Tag;
  return_queue: BurstQueue;
  return_count: Depth;
  write_queue: BurstQueue;
  write_count: Depth;
  fill: array [Channel] of TagQueue;
  fill_count: array [Channel] of Load;
  send: array [Channel] of TagQueue;
  send_count: array [Channel] of Load;
  buffer: array [Direction] of array [Channel] of array [Tag] of Buffer;
  return_word: Word;
  send_word: array [Channel] of Word;
  turn: Channel;

  -- Host and DRAMs
  host_stopped: boolean;
  outstanding: array [Direction] of array [Channel] of Load;
  host_expect: BurstQueue;
  expect_count: Depth;
  host_owes: BurstQueue;
  owes_count: Depth;
  host_word: Word;
  dram_answer: array [Channel] of AnswerQueue;
  answer_count: array [Channel] of Load;
  answer_word: array [Channel] of Word;
  dram_expect: array [Channel] of TagQueue;
  dram_count: array [Channel] of Load;

-- Queues
procedure pop_burst(var queue: BurstQueue; var count: Depth);
begin
  for i: Place do
    if i + 1 < count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  count := count - 1;
  undefine queue[count];
end;

procedure pop_tag(var queue: TagQueue; var count: Load);
begin
  for i: Entry do
    if i + 1 < count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  count := count - 1;
  undefine queue[count];
end;

procedure pop_answer(var queue: AnswerQueue; var count: Load);
begin
  for i: Entry do
    if i + 1 < count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  count := count - 1;
  undefine queue[count];
end;

-- Buffer entries
procedure write_entry(d: Direction; c: Channel; t: Tag; w: Word; value: Burst);
begin
  if w = 0 then
    assert isundefined(buffer[d][c][t].data[0].tag) & isundefined(buffer[d][c][t].data[1].tag)
      "buffer entry overwritten before it was read";
  else
    assert !isundefined(buffer[d][c][t].data[0].tag) & isundefined(buffer[d][c][t].data[1].tag)
      "second word of a burst out of turn";
  endif;
  buffer[d][c][t].data[w] := value;
end;

function readable(d: Direction; c: Channel; t: Tag; w: Word): boolean;
begin
  return !isundefined(buffer[d][c][t].data[w].tag) | buffer[d][c][t].due;
end;

procedure release_entry(d: Direction; c: Channel; t: Tag);
begin
  undefine buffer[d][c][t].data;
  buffer[d][c][t].due := false;
end;

-- A word leaving the core must be the word of the burst its command asked for
procedure check_word(d: Direction; c: Channel; t: Tag; w: Word; expected: Burst);
begin
  assert !isundefined(buffer[d][c][t].data[w].tag) "stale buffer word sent";
  assert buffer[d][c][t].data[w].channel = expected.channel
    & buffer[d][c][t].data[w].tag = expected.tag "burst sent with another burst's data";
end;

function drained(): boolean;
begin
  if return_count > 0 | write_count > 0 then
    return false;
  endif;
  for c: Channel do
    if fill_count[c] > 0 | send_count[c] > 0 then
      return false;
    endif;
  endfor;
  return true;
end;

function quiet(): boolean;
begin
  if !drained() | owes_count > 0 | expect_count > 0 then
    return false;
  endif;
  for c: Channel do
    if answer_count[c] > 0 | dram_count[c] > 0 then
      return false;
    endif;
  endfor;
  return true;
end;

function in_flight(): 0..4 * TAGS;
var
  total: 0..4 * TAGS;
begin
  total := 0;
  for d: Direction do
    for c: Channel do
      total := total + outstanding[d][c];
    endfor;
  endfor;
  return total;
end;

-- Oldest queued read of a channel, for the strict-turn interleaver
function oldest(c: Channel): Depth;
var
  found: Depth;
begin
  found := QUEUE;
  for i: Place do
    if i < return_count & found = QUEUE then
      if return_queue[i].channel = c then
        found := i;
      endif;
    endif;
  endfor;
  return found;
end;

function next_return(): Depth;
begin
  if return_count = 0 then
    return QUEUE;
  endif;
  if ALTERNATE = 1 then
    return oldest(turn);
  endif;
  return 0;
end;

startstate "reset"
begin
  mode := ONE_N;
  requested := ONE_N;
  undefine target;
  phase := RUNNING;
  for d: Direction do
    for c: Channel do
      next_tag[d][c] := 0;
      outstanding[d][c] := 0;
      for t: Tag do
        undefine buffer[d][c][t].data;
        buffer[d][c][t].due := false;
      endfor;
    endfor;
  endfor;
  undefine return_queue;
  return_count := 0;
  undefine write_queue;
  write_count := 0;
  undefine fill;
  undefine send;
  undefine dram_answer;
  undefine dram_expect;
  for c: Channel do
    fill_count[c] := 0;
    send_count[c] := 0;
    send_word[c] := 0;
    answer_count[c] := 0;
    answer_word[c] := 0;
    dram_count[c] := 0;
  endfor;
  return_word := 0;
  turn := 0;
  host_stopped := false;
  undefine host_expect;
  expect_count := 0;
  undefine host_owes;
  owes_count := 0;
  host_word := 0;
end;

-- Host commands. The spacing rules and fixed latencies bound the bursts in
-- flight, which the model takes as at most TAGS per channel and direction.
ruleset d: Direction; c: Channel do
  rule "command"
    !host_stopped & c < BUSY_CHANNELS & outstanding[d][c] < TAGS & in_flight() < LIMIT
  ==>
  var
    burst: Burst;
  begin
    outstanding[d][c] := outstanding[d][c] + 1;

    if phase != RUNNING then
      -- Discarded: the DRAM still answers a read, and gets no data for a write
      if d = READ then
        dram_answer[c][answer_count[c]].accepted := false;
        answer_count[c] := answer_count[c] + 1;
      else
        outstanding[d][c] := outstanding[d][c] - 1;
      endif;
    elsif d = READ then
      burst.channel := c;
      burst.tag := next_tag[d][c];
      next_tag[d][c] := (next_tag[d][c] + 1) % TAGS;
      return_queue[return_count] := burst;
      return_count := return_count + 1;
      fill[c][fill_count[c]] := burst.tag;
      fill_count[c] := fill_count[c] + 1;
      host_expect[expect_count] := burst;
      expect_count := expect_count + 1;
      dram_answer[c][answer_count[c]].tag := burst.tag;
      dram_answer[c][answer_count[c]].accepted := true;
      answer_count[c] := answer_count[c] + 1;
    else
      burst.channel := c;
      burst.tag := next_tag[d][c];
      next_tag[d][c] := (next_tag[d][c] + 1) % TAGS;
      write_queue[write_count] := burst;
      write_count := write_count + 1;
      send[c][send_count[c]] := burst.tag;
      send_count[c] := send_count[c] + 1;
      host_owes[owes_count] := burst;
      owes_count := owes_count + 1;
      dram_expect[c][dram_count[c]] := burst.tag;
      dram_count[c] := dram_count[c] + 1;
    endif;
  end;
end;

-- Host write data, in command order
rule "host write word"
  owes_count > 0
==>
var
  slot: Burst;
begin
  if write_count = 0 then
    error "host write data with no write command";
  endif;
  slot := write_queue[0];
  write_entry(WRITE, slot.channel, slot.tag, host_word, host_owes[0]);
  if host_word = 1 then
    pop_burst(write_queue, write_count);
    pop_burst(host_owes, owes_count);
    host_word := 0;
  else
    host_word := 1;
  endif;
end;

-- DRAM read data, in command order on each channel
ruleset c: Channel do
  rule "dram read word"
    answer_count[c] > 0
  ==>
  var
    value: Burst;
  begin
    if dram_answer[c][0].accepted then
      if fill_count[c] = 0 then
        error "read burst with no read command";
      endif;
      value.channel := c;
      value.tag := dram_answer[c][0].tag;
      write_entry(READ, c, fill[c][0], answer_word[c], value);
      if answer_word[c] = 1 then
        pop_tag(fill[c], fill_count[c]);
      endif;
    endif;

    if answer_word[c] = 1 then
      if !dram_answer[c][0].accepted then
        outstanding[READ][c] := outstanding[READ][c] - 1;
      endif;
      pop_answer(dram_answer[c], answer_count[c]);
      answer_word[c] := 0;
    else
      answer_word[c] := 1;
    endif;
  end;
end;

-- Channel write side
ruleset c: Channel do
  rule "pc write word"
    send_count[c] > 0 & readable(WRITE, c, send[c][0], send_word[c])
  ==>
  var
    slot: Tag;
    expected: Burst;
  begin
    slot := send[c][0];
    if dram_count[c] = 0 then
      error "write burst that the DRAM did not ask for";
    endif;
    expected.channel := c;
    expected.tag := dram_expect[c][0];
    check_word(WRITE, c, slot, send_word[c], expected);
    if send_word[c] = 1 then
      release_entry(WRITE, c, slot);
      pop_tag(send[c], send_count[c]);
      pop_tag(dram_expect[c], dram_count[c]);
      outstanding[WRITE][c] := outstanding[WRITE][c] - 1;
      send_word[c] := 0;
    else
      send_word[c] := 1;
    endif;
  end;
end;

-- Interleaver, from the return queue
rule "host read word"
  next_return() < return_count
  & readable(READ, return_queue[next_return()].channel, return_queue[next_return()].tag, return_word)
==>
var
  place: Place;
  slot: Burst;
begin
  place := next_return();
  slot := return_queue[place];
  if expect_count = 0 then
    error "read burst that the host did not ask for";
  endif;
  check_word(READ, slot.channel, slot.tag, return_word, host_expect[0]);
  if return_word = 1 then
    release_entry(READ, slot.channel, slot.tag);
    for i: Place do
      if i >= place & i + 1 < return_count then
        return_queue[i] := return_queue[i + 1];
      endif;
    endfor;
    return_count := return_count - 1;
    undefine return_queue[return_count];
    pop_burst(host_expect, expect_count);
    outstanding[READ][slot.channel] := outstanding[READ][slot.channel] - 1;
    return_word := 0;
    if ALTERNATE = 1 then
      turn := 1 - turn;
    endif;
  else
    return_word := 1;
  endif;
end;

-- Clock switch
ruleset m: Mode do
  rule "write CLK_CTRL"
    !host_stopped & requested != m
  ==>
  begin
    requested := m;
  end;
end;

rule "switch request seen"
  phase = RUNNING & requested != mode
==>
begin
  phase := DRAINING;
  target := requested;
end;

rule "switch clock"
  phase = DRAINING & (DRAIN = 0 | drained())
==>
begin
  -- Without the drain, data in the capture FIFOs is lost when they centre,
  -- while the sequencer still reads those entries at their set times.
  for c: Channel do
    for i: Entry do
      if i < fill_count[c] then
        buffer[READ][c][fill[c][i]].due := true;
      endif;
    endfor;
    undefine fill[c];
    fill_count[c] := 0;
    for i: Entry do
      if i < answer_count[c] then
        if !dram_answer[c][i].accepted then
          outstanding[READ][c] := outstanding[READ][c] - 1;
        endif;
      endif;
    endfor;
    undefine dram_answer[c];
    answer_count[c] := 0;
    answer_word[c] := 0;
  endfor;
  for i: Place do
    if i < write_count then
      buffer[WRITE][write_queue[i].channel][write_queue[i].tag].due := true;
    endif;
  endfor;
  undefine write_queue;
  write_count := 0;
  undefine host_owes;
  owes_count := 0;
  host_word := 0;

  mode := target;
  undefine target;
  phase := CENTRING;
end;

rule "capture FIFOs centred"
  phase = CENTRING
==>
begin
  phase := RUNNING;
end;

-- The host may stop for good, after which everything must drain
rule "host stops"
  !host_stopped
==>
begin
  host_stopped := true;
end;

-- Everything delivered. This rule only keeps the deadlock check from
-- taking the end state for a deadlock.
rule "quiet"
  host_stopped & phase = RUNNING & requested = mode & quiet()
==>
begin
end;

-- Ownership: one queued burst per entry
invariant "entry owned by one burst"
  forall c: Channel do forall t: Tag do
    (forall i: Place do forall j: Place do
      (i < j & j < return_count & return_queue[i].channel = c & return_queue[i].tag = t)
        -> !(return_queue[j].channel = c & return_queue[j].tag = t)
    end end)
    & (forall i: Place do forall j: Place do
      (i < j & j < write_count & write_queue[i].channel = c & write_queue[i].tag = t)
        -> !(write_queue[j].channel = c & write_queue[j].tag = t)
    end end)
  end end;

invariant "switch only when drained"
  DRAIN = 0 | phase != CENTRING | drained();
