-- Burst sequencer of the MRDB top, cycle by cycle
--
-- Every accepted command becomes one burst whose SRAM accesses and port
-- cycles sit at fixed offsets from its command edge, as in the sequencer's
-- tables. Each rule firing is one core edge: the host may issue one command,
-- then every burst in flight performs the accesses that its table puts on
-- that edge. Reads of an edge see the SRAM as it was before the edge, so a
-- read on the edge that writes its word finds the old word.

const
  WL: 4;
  RL: 4;

  -- Bursts per channel and direction in the model (A holds even tags, B odd)
  TAGS: 2;

  -- Least distance between any two writes. The host port takes two cycles
  -- a burst, so 1 lets write data of two bursts meet on one edge.
  WRITE_GAP: 2;

  -- Sequencer tables, in edges after the command edge
  WRITE_FILL_0: WL + 7;
  WRITE_FILL_1: WL + 8;
  WRITE_SEND_0: WL + 8;
  WRITE_SEND_1_MR: WL + 10;
  WRITE_SEND_1_1N: WL + 9;
  READ_FILL_0: RL + 9;
  READ_FILL_1_MR: RL + 11;
  READ_FILL_1_1N: RL + 10;
  READ_RETURN_0: RL + 11;
  READ_RETURN_1: RL + 12;
  HOST_START: RL + 14;

  -- Return queue: a read enters at its push edge and leaves on the edge
  -- before its first SRAM read
  RETURN_PUSH: RL + 9;
  RETURN_DEPTH: 4;

  MAX_HOLD: 1;
  HOLD_LIMIT: 3;
  LAST_AGE: HOST_START + HOLD_LIMIT + 2;
  IN_FLIGHT: 16;
  GAP_LIMIT: 4;

type
  Mode: enum { ONE_N, MR };
  Direction: enum { READ, WRITE };
  Channel: 0..1;
  Tag: 0..TAGS - 1;
  Word: 0..1;
  Age: 0..LAST_AGE;
  Hold: 0..HOLD_LIMIT;
  Gap: 0..GAP_LIMIT;
  Slot: 0..IN_FLIGHT - 1;
  Count: 0..IN_FLIGHT;
  Use: 0..8;

  Burst: record
    direction: Direction;
    channel: Channel;
    tag: Tag;
    age: Age;
    hold: Hold;
  end;

var
  mode: Mode;
  stream: Direction;
  bursts: array [Slot] of Burst;
  count: Count;
  next_tag: array [Direction] of array [Channel] of Tag;
  since: array [Direction] of array [Channel] of Gap;
  since_any: array [Direction] of Gap;
  hold_next: 0..HOLD_LIMIT + 2;

  -- SRAM words: the tag of the burst that wrote it, undefined when free
  word: array [Direction] of array [Channel] of array [Tag] of array [Word] of Tag;

  -- Port and bus users on the current edge
  host_port: Use;
  read_select: Use;
  write_slice: Use;
  pc_write_slice: array [Channel] of Use;
  pc_read_slice: array [Channel] of Use;
  sram_write: array [Direction] of array [Channel] of array [0..1] of Use;
  sram_read: array [Direction] of array [Channel] of array [0..1] of Use;

function channel_gap(): Gap;
begin
  if mode = MR then
    return 4;
  else
    return 2;
  endif;
end;

function second_write(): Age;
begin
  if mode = MR then
    return WRITE_SEND_1_MR;
  else
    return WRITE_SEND_1_1N;
  endif;
end;

function second_fill(): Age;
begin
  if mode = MR then
    return READ_FILL_1_MR;
  else
    return READ_FILL_1_1N;
  endif;
end;

procedure clear_uses();
begin
  host_port := 0;
  read_select := 0;
  write_slice := 0;
  for c: Channel do
    pc_write_slice[c] := 0;
    pc_read_slice[c] := 0;
    for d: Direction do
      for s := 0 to 1 do
        sram_write[d][c][s] := 0;
        sram_read[d][c][s] := 0;
      endfor;
    endfor;
  endfor;
end;

-- SRAM accesses
procedure sram_read_word(b: Burst; w: Word);
begin
  sram_read[b.direction][b.channel][b.tag % 2] := sram_read[b.direction][b.channel][b.tag % 2] + 1;
  assert sram_read[b.direction][b.channel][b.tag % 2] <= 1 "two reads of one SRAM on one edge";
  assert !isundefined(word[b.direction][b.channel][b.tag][w]) "word read on or before the edge that writes it";
  assert word[b.direction][b.channel][b.tag][w] = b.tag "word read holds another burst";
  undefine word[b.direction][b.channel][b.tag][w];
end;

procedure sram_write_word(b: Burst; w: Word);
begin
  sram_write[b.direction][b.channel][b.tag % 2] := sram_write[b.direction][b.channel][b.tag % 2] + 1;
  assert sram_write[b.direction][b.channel][b.tag % 2] <= 1 "two writes of one SRAM on one edge";
  assert isundefined(word[b.direction][b.channel][b.tag][w]) "word overwritten before it was read";
  word[b.direction][b.channel][b.tag][w] := b.tag;
end;

-- Reads of one edge, taken before its writes
procedure read_phase(b: Burst);
begin
  if b.direction = WRITE then
    if b.age = WRITE_SEND_0 then
      sram_read_word(b, 0);
    endif;
    if b.age = second_write() then
      sram_read_word(b, 1);
    endif;
    if b.age = WRITE_SEND_0 | b.age = second_write() then
      pc_write_slice[b.channel] := pc_write_slice[b.channel] + 1;
      assert pc_write_slice[b.channel] <= 1 "two words on one channel's write slice";
    endif;
  else
    if b.age = READ_RETURN_0 + b.hold then
      sram_read_word(b, 0);
    endif;
    if b.age = READ_RETURN_1 + b.hold then
      sram_read_word(b, 1);
    endif;
    if b.age = READ_RETURN_0 + b.hold | b.age = READ_RETURN_1 + b.hold then
      read_select := read_select + 1;
      assert read_select <= 1 "two words on the read select on one edge";
    endif;
    if b.age = HOST_START + b.hold | b.age = HOST_START + 1 + b.hold then
      host_port := host_port + 1;
      assert host_port <= 1 "two bursts on the host port in one cycle";
    endif;
  endif;
end;

procedure write_phase(b: Burst);
begin
  if b.direction = WRITE then
    if b.age = WRITE_FILL_0 then
      sram_write_word(b, 0);
    endif;
    if b.age = WRITE_FILL_1 then
      sram_write_word(b, 1);
    endif;
    if b.age = WRITE_FILL_0 | b.age = WRITE_FILL_1 then
      write_slice := write_slice + 1;
      assert write_slice <= 1 "host write data of two bursts on one edge";
    endif;
  else
    if b.age = READ_FILL_0 then
      sram_write_word(b, 0);
    endif;
    if b.age = second_fill() then
      sram_write_word(b, 1);
    endif;
    if b.age = READ_FILL_0 | b.age = second_fill() then
      pc_read_slice[b.channel] := pc_read_slice[b.channel] + 1;
      assert pc_read_slice[b.channel] <= 1 "two words on one channel's read slice";
    endif;
  endif;
end;

function finished(b: Burst): boolean;
begin
  if b.direction = WRITE then
    return b.age >= second_write();
  else
    return b.age >= HOST_START + 1 + b.hold;
  endif;
end;

procedure retire();
var
  kept: Count;
begin
  kept := 0;
  for i: Slot do
    if i < count then
      if !finished(bursts[i]) then
        bursts[kept] := bursts[i];
        kept := kept + 1;
      endif;
    endif;
  endfor;
  for i: Slot do
    if i >= kept then
      undefine bursts[i];
    endif;
  endfor;
  count := kept;
end;

procedure age_counters();
begin
  for d: Direction do
    if since_any[d] < GAP_LIMIT then
      since_any[d] := since_any[d] + 1;
    endif;
    for c: Channel do
      if since[d][c] < GAP_LIMIT then
        since[d][c] := since[d][c] + 1;
      endif;
    endfor;
  endfor;
  if hold_next > 0 then
    hold_next := hold_next - 1;
  endif;
end;

-- Host spacing rules
function allowed(d: Direction; c: Channel): boolean;
begin
  if since[d][c] + 1 < channel_gap() then
    return false;
  endif;
  if mode = ONE_N & since_any[d] + 1 < 2 then
    return false;
  endif;
  if d = WRITE & since_any[d] + 1 < WRITE_GAP then
    return false;
  endif;
  return true;
end;

procedure issue(d: Direction; c: Channel);
var
  gap: Gap;
begin
  assert count < IN_FLIGHT "burst table full";
  gap := since_any[d];
  bursts[count].direction := d;
  bursts[count].channel := c;
  bursts[count].tag := next_tag[d][c];
  bursts[count].age := 0;
  bursts[count].hold := 0;
  if d = READ then
    assert hold_next <= HOLD_LIMIT "read held past the model's range";
    bursts[count].hold := hold_next;
    assert hold_next <= MAX_HOLD "read held more than one cycle";
    assert gap < 2 | hold_next = 0 "read two or more cycles after the previous one is held";
    hold_next := hold_next + 2;
  endif;
  count := count + 1;
  next_tag[d][c] := (next_tag[d][c] + 1) % TAGS;
  since[d][c] := 0;
  since_any[d] := 0;
end;

procedure edge();
var
  queued: Count;
begin
  clear_uses();
  for i: Slot do
    if i < count then
      read_phase(bursts[i]);
    endif;
  endfor;
  for i: Slot do
    if i < count then
      write_phase(bursts[i]);
    endif;
  endfor;
  queued := 0;
  for i: Slot do
    if i < count then
      if bursts[i].direction = READ
         & bursts[i].age >= RETURN_PUSH
         & bursts[i].age < READ_RETURN_0 - 1 + bursts[i].hold then
        queued := queued + 1;
      endif;
    endif;
  endfor;
  assert queued <= RETURN_DEPTH "return queue overflows";

  retire();
  clear_uses();
end;

procedure advance();
begin
  for i: Slot do
    if i < count then
      assert bursts[i].age < LAST_AGE "burst never retired";
      bursts[i].age := bursts[i].age + 1;
    endif;
  endfor;
  age_counters();
end;

-- Reads and writes share no SRAM and no bus, so each run drives one
-- direction only, which keeps the state count to the sum of the two.
ruleset m: Mode; s: Direction do
  startstate "idle"
  begin
    mode := m;
    stream := s;
    count := 0;
    undefine bursts;
    undefine word;
    for d: Direction do
      since_any[d] := GAP_LIMIT;
      for c: Channel do
        next_tag[d][c] := 0;
        since[d][c] := GAP_LIMIT;
      endfor;
    endfor;
    hold_next := 0;
    clear_uses();
  end;
end;

rule "no command"
  true
==>
begin
  advance();
  edge();
end;

ruleset d: Direction; c: Channel do
  rule "command"
    d = stream & allowed(d, c)
  ==>
  begin
    advance();
    issue(d, c);
    edge();
  end;
end;
