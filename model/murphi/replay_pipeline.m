-- Replay manager pipeline, one firing of the rule for each core_clk cycle.

const
  WINDOW: 4;
  SEQ_SPACE: 8;
  BATCH_WORDS: 2;
  BUFFER_WORDS: 8;

  -- Protections. Each is set false once in the checks that must fail.
  RANGE_CHECK_AT_COMMIT: true;   -- false: the acknowledged bit alone
  RELEASE_FROM_REGISTERS: true;  -- false: updated tail with the previous read state
  HOLD_READ: true;
  HOLD_QUEUED: true;             -- false: a batch is held only from its header read
  HOLD_YOUNGER: true;            -- false: the window holds the older entry only
  OLDEST_FIRST: true;            -- false: the younger entry goes first once ready
  EXCLUDE_OLDER: true;           -- false: the search does not skip the older entry

type
  Seq: 0..SEQ_SPACE-1;
  Slot: 0..WINDOW-1;
  Address: 0..BUFFER_WORDS-1;
  Word: 0..BATCH_WORDS-1;
  AckInput: 0..2*SEQ_SPACE;     -- 0 idle, then cumulative 0 to 7, then selective 0 to 7
  Entry: 0..1;                   -- 0 older, 1 younger
  Stage: enum { SELECTED, MACRO, READY };   -- PORT left out

  Fetch: record
    valid: boolean;
    stage: Stage;
    replay: boolean;
    seq: Seq;
    start: Address;              -- captured in the MACRO stage
  end;

  Content: record
    seq: Seq;
    word: Word;
  end;

var
  -- ACK PORT AND TIMER
  ack_valid: boolean;
  ack_selective: boolean;
  ack_seq: Seq;
  expiry: boolean;               -- held until the window records it

  -- WINDOW
  tail: Seq;
  next_send: Seq;                -- one past the newest sent
  next_pick: Seq;                -- next first transmission to pick
  next_post: Seq;
  acked: array [Slot] of boolean;
  missing: array [Slot] of boolean;
  mark: array [Slot] of Seq;     -- newest sent when the batch last went out
  descriptor: array [Slot] of Address;

  -- SCHEDULER AND DESCRIPTOR ENTRIES
  entry: array [Entry] of Fetch;

  -- READ ISSUE AND BANKS
  next_valid: boolean;
  next_replay: boolean;
  next_seq: Seq;
  next_start: Address;
  next_acked: boolean;           -- acknowledged bit of the next batch, one cycle late
  read_valid: boolean;
  read_seq: Seq;
  read_start: Address;
  read_word: Word;               -- next word to read
  bank_valid: boolean;
  bank_address: Address;
  bank_seq: Seq;
  bank_word: Word;
  header_seq: Seq;               -- batch of the last header on the egress

  -- SEQUENCER
  write_count: Word;             -- words of next_post already written
  write_valid: boolean;
  write_address: Address;
  write_content: Content;
  buffer: array [Address] of Content;

-- SEQUENCE ARITHMETIC

function slot(s: Seq): Slot;
begin
  return s % WINDOW;
end;

function forward(s: Seq; n: 0..SEQ_SPACE): Seq;
begin
  return (s + n) % SEQ_SPACE;
end;

function distance(first: Seq; last: Seq): 0..SEQ_SPACE-1;
begin
  return (last + SEQ_SPACE - first) % SEQ_SPACE;
end;

function outstanding(s: Seq): boolean;
begin
  return distance(tail, s) < distance(tail, next_send);
end;

function older_than(s: Seq; point: Seq): boolean;
begin
  return distance(s, next_post) > distance(point, next_post);
end;

function entry_held(e: Entry): boolean;
begin
  return HOLD_QUEUED & entry[e].valid & (HOLD_YOUNGER | e = 0);
end;

function release_point(): Seq;
var point: Seq;
begin
  point := tail;
  if HOLD_READ & read_valid & older_than(read_seq, point) then
    point := read_seq;
  end;
  if HOLD_QUEUED & next_valid & older_than(next_seq, point) then
    point := next_seq;
  end;
  for e: Entry do
    if entry_held(e) & older_than(entry[e].seq, point) then
      point := entry[e].seq;
    end;
  end;
  return point;
end;

function commit_allowed(s: Seq): boolean;
begin
  if RANGE_CHECK_AT_COMMIT then
    return outstanding(s) & !acked[slot(s)];
  end;
  return !acked[slot(s)];
end;

function queued(s: Seq): boolean;
begin
  for e: Entry do
    if entry[e].valid & entry[e].seq = s then
      return true;
    end;
  end;
  return next_valid & next_seq = s;
end;

function excluded(s: Seq): boolean;
begin
  -- a pick needs the younger entry free, so only the older one can hold s
  if EXCLUDE_OLDER & entry[0].valid & entry[0].seq = s then
    return true;
  end;
  return next_valid & next_seq = s;
end;

-- WINDOW UPDATE

procedure take_ack(selective: boolean; n: Seq);
var s: Seq;
begin
  if !outstanding(n) then
    return;
  end;

  if !selective then
    s := tail;
    while s != forward(n, 1) do
      acked[slot(s)] := true;
      s := forward(s, 1);
    end;
  else
    acked[slot(n)] := true;
    s := tail;
    while s != n do
      if !acked[slot(s)] & distance(tail, n) > distance(tail, mark[slot(s)]) then
        missing[slot(s)] := true;
      end;
      s := forward(s, 1);
    end;
  end;

  while tail != next_send & acked[slot(tail)] do
    tail := forward(tail, 1);
  end;
end;

-- IDLE FIELDS

procedure tidy();
var s: Seq;
begin
  -- an ack that the window update will find out of range acts as no ack
  if ack_valid then
    if !outstanding(ack_seq) then
      ack_valid := false;
    end;
  end;
  if !ack_valid then
    undefine ack_selective;
    undefine ack_seq;
  end;
  for e: Entry do
    if !entry[e].valid then
      undefine entry[e].stage;
      undefine entry[e].replay;
      undefine entry[e].seq;
    end;
    if !entry[e].valid | entry[e].stage != READY then
      undefine entry[e].start;
    end;
  end;
  if !next_valid then
    undefine next_replay;
    undefine next_seq;
    undefine next_start;
    undefine next_acked;
  end;
  if !read_valid then
    undefine read_seq;
    undefine read_start;
    undefine read_word;
  end;
  if !bank_valid then
    undefine bank_address;
    undefine bank_seq;
    undefine bank_word;
  end;
  if !write_valid then
    undefine write_address;
    undefine write_content;
  end;
  -- mark and missing only count for batches sent and not yet freed
  for i: 0..WINDOW-1 do
    s := forward(tail, i);
    if !outstanding(s) then
      undefine missing[slot(s)];
      undefine mark[slot(s)];
    end;
  end;
end;

-- ONE CYCLE

ruleset ack_in: AckInput; expire_in: boolean; ready_in: boolean; write_in: boolean do
  rule "cycle"
    -- inputs that cannot change the outcome are left out
    (ack_in = 0 | distance(tail, (ack_in - 1) % SEQ_SPACE) <= distance(tail, next_send))
    & (!expire_in | (tail != next_send & !expiry))
    & (!ready_in | read_valid
       | (next_valid & !next_acked & (!next_replay | commit_allowed(next_seq))))
    & (!write_in | write_count > 0 | distance(release_point(), next_post) < WINDOW
       | (!RELEASE_FROM_REGISTERS & ack_valid))
  ==>
  var release: Seq;
  var old_release: Seq;
  var old_next_send: Seq;
  var commit: boolean;
  var drop: boolean;
  var word_read: boolean;
  var picking: boolean;
  var new_pick_replay: boolean;
  var new_pick_seq: Seq;
  var free: Entry;
  var handing: boolean;
  var hand: Entry;
  var watch_acked: boolean;
  var address: Address;
  var s: Seq;
  var c: Content;
  begin
    old_release := release_point();
    release := old_release;
    old_next_send := next_send;

    -- EGRESS CHECK AT THE BANK SAMPLE
    if bank_valid then
      if isundefined(buffer[bank_address].seq) then
        error "data: read of a buffer word never written";
      end;
      c := buffer[bank_address];
      if bank_word = 0 then
        if c.seq != bank_seq | c.word != 0 then
          error "data: header word of another batch";
        end;
        header_seq := c.seq;
      else
        if c.seq != header_seq | c.word != bank_word then
          error "data: word of another batch after the header";
        end;
        if bank_word = BATCH_WORDS - 1 then
          undefine header_seq;
        end;
      end;
    end;

    -- BUFFER WRITE LANDS, AFTER THE READ ON THE SAME BANK
    if write_valid then
      buffer[write_address] := write_content;
    end;

    -- COMMIT AND READ DECISIONS ON REGISTERED STATE
    commit := false;
    drop := false;
    word_read := false;
    if read_valid then
      word_read := ready_in;
    elsif next_valid then
      if next_acked | (next_replay & !commit_allowed(next_seq)) then
        drop := true;
      else
        commit := ready_in;
      end;
    end;

    -- HAND-OVER, OLDER ENTRY FIRST
    hand := 0;
    if !OLDEST_FIRST & entry[1].valid & entry[1].stage = READY then
      hand := 1;
    end;
    handing := !next_valid & entry[hand].valid & entry[hand].stage = READY;
    if handing then
      watch_acked := entry[hand].replay & acked[slot(entry[hand].seq)];
    elsif next_valid then
      watch_acked := next_replay & acked[slot(next_seq)];
    end;

    -- SCHEDULER DECISION ON REGISTERED STATE
    picking := false;
    for i: 0..WINDOW-1 do
      s := forward(tail, i);
      if !picking & !entry[1].valid & outstanding(s) then
        if missing[slot(s)] & !acked[slot(s)] & !excluded(s) then
          picking := true;
          new_pick_replay := true;
          new_pick_seq := s;
        end;
      end;
    end;
    if !picking & !entry[1].valid & next_pick != next_post then
      picking := true;
      new_pick_replay := false;
      new_pick_seq := next_pick;
    end;

    -- WINDOW UPDATE FROM THE ACK REGISTER, THEN THE EXPIRY
    if ack_valid then
      take_ack(ack_selective, ack_seq);
    end;
    if expiry & tail != next_send then
      missing[slot(tail)] := true;
    end;
    if !RELEASE_FROM_REGISTERS then
      release := release_point();
    end;

    -- READ ISSUE AND COMMIT
    bank_valid := false;
    if word_read then
      bank_valid := true;
      bank_address := read_start + read_word;
      bank_seq := read_seq;
      bank_word := read_word;
      if read_word = BATCH_WORDS - 1 then
        read_valid := false;
      else
        read_word := read_word + 1;
      end;
    end;
    if commit then
      if !next_replay & next_seq != old_next_send then
        error "order: first transmission committed out of sequence";
      end;
      bank_valid := true;
      bank_address := next_start;
      bank_seq := next_seq;
      bank_word := 0;
      read_valid := true;
      read_seq := next_seq;
      read_start := next_start;
      read_word := 1;
      if next_replay then
        mark[slot(next_seq)] := forward(old_next_send, SEQ_SPACE - 1);
      else
        mark[slot(next_seq)] := next_seq;
        next_send := forward(next_send, 1);
      end;
      missing[slot(next_seq)] := false;
    end;

    -- NEXT REGISTER
    if commit | drop then
      next_valid := false;
    elsif handing then
      next_valid := true;
      next_replay := entry[hand].replay;
      next_seq := entry[hand].seq;
      next_start := entry[hand].start;
      next_acked := watch_acked;
    elsif next_valid then
      next_acked := watch_acked;
    end;

    -- DESCRIPTOR FETCH AND PICK
    for e: Entry do
      if entry[e].valid then
        switch entry[e].stage
          case SELECTED: entry[e].stage := MACRO;
          case MACRO:
            entry[e].stage := READY;
            entry[e].start := descriptor[slot(entry[e].seq)];
          case READY:
        end;
      end;
    end;
    if handing then
      if hand = 0 then
        entry[0] := entry[1];
      end;
      entry[1].valid := false;
    end;
    if picking then
      if entry[0].valid then
        free := 1;
      else
        free := 0;
      end;
      entry[free].valid := true;
      entry[free].stage := SELECTED;
      entry[free].replay := new_pick_replay;
      entry[free].seq := new_pick_seq;
      if !new_pick_replay then
        next_pick := forward(next_pick, 1);
      end;
    end;

    -- SEQUENCER WRITE AND POST
    write_valid := false;
    if write_in & (write_count > 0 | distance(release, next_post) < WINDOW) then
      address := slot(next_post) * BATCH_WORDS + write_count;
      if read_valid & slot(read_seq) = slot(next_post) then
        error "ownership: buffer word of a committed batch reused before its last read";
      end;
      if HOLD_QUEUED & queued(forward(next_post, SEQ_SPACE - WINDOW)) then
        error "ownership: window row of a queued batch reused before its hand-over or read";
      end;
      write_valid := true;
      write_address := address;
      write_content.seq := next_post;
      write_content.word := write_count;
      if write_count = BATCH_WORDS - 1 then
        descriptor[slot(next_post)] := slot(next_post) * BATCH_WORDS;
        acked[slot(next_post)] := false;
        next_post := forward(next_post, 1);
        write_count := 0;
      else
        write_count := write_count + 1;
      end;
    end;

    -- PORT REGISTERS
    ack_valid := ack_in != 0;
    if ack_valid then
      ack_selective := ack_in > SEQ_SPACE;
      ack_seq := (ack_in - 1) % SEQ_SPACE;
    end;
    expiry := expire_in;

    tidy();

    if distance(release_point(), next_post) > distance(old_release, next_post) then
      error "ownership: release point moved back";
    end;
  end;
end;

-- START

startstate
begin
  ack_valid := false;
  expiry := false;
  tail := 0;
  next_send := 0;
  next_pick := 0;
  next_post := 0;
  for i: Slot do
    acked[i] := true;
  end;
  undefine missing;
  undefine mark;
  undefine descriptor;
  for e: Entry do
    entry[e].valid := false;
  end;
  next_valid := false;
  read_valid := false;
  bank_valid := false;
  undefine header_seq;
  write_count := 0;
  write_valid := false;
  undefine buffer;
  tidy();
end;

-- PROPERTIES

invariant "pointers in order"
  distance(tail, next_send) <= distance(tail, next_pick)
  & distance(tail, next_pick) <= distance(tail, next_post)
  & distance(release_point(), next_post) <= WINDOW;

invariant "descriptor port used by one entry at a time"
  !(entry[0].valid & entry[1].valid
    & (entry[0].stage = entry[1].stage & entry[0].stage != READY));

invariant "no batch in two entries or in an entry and next"
  !(entry[0].valid & entry[1].valid & entry[0].seq = entry[1].seq)
  & forall e: Entry do !(entry[e].valid & next_valid & entry[e].seq = next_seq) end;

invariant "first transmissions queued in sequence order"
  forall e: Entry do
    (entry[e].valid & !entry[e].replay & next_valid & !next_replay
       -> distance(next_send, next_seq) < distance(next_send, entry[e].seq))
  end
  & (entry[0].valid & !entry[0].replay & entry[1].valid & !entry[1].replay
     -> distance(next_send, entry[0].seq) < distance(next_send, entry[1].seq));

-- Collisions the checks above must reach.
cover "replay read while its batch is already acknowledged"
  read_valid & distance(read_seq, next_post) > distance(tail, next_post);

cover "queued replay whose batch is freed before its commit"
  (next_valid & next_replay & !outstanding(next_seq))
  | exists e: Entry do entry[e].valid & entry[e].replay & !outstanding(entry[e].seq) end;

cover "registered ack covers the batch being read"
  ack_valid & read_valid & outstanding(read_seq)
  & ((!ack_selective & distance(tail, ack_seq) >= distance(tail, read_seq))
     | (ack_selective & ack_seq = read_seq));

cover "two entries queued, a replay behind a first transmission"
  entry[0].valid & entry[1].valid & !entry[0].replay & entry[1].replay;

cover "registered ack covers a queued replay before its hand-over"
  ack_valid & exists e: Entry do
    entry[e].valid & entry[e].replay & outstanding(entry[e].seq)
    & ((!ack_selective & distance(tail, ack_seq) >= distance(tail, entry[e].seq))
       | (ack_selective & ack_seq = entry[e].seq))
  end;

cover "batch queued again while its replay is read"
  read_valid & queued(read_seq);
