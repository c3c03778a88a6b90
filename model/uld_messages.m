-- ============================================================================
-- uld_messages.m : frame buffer messages between writer, engine, scrubber, readout
-- ============================================================================

-- Every message travels on its own channel with any delay, so this model
-- holds for every register count on the strip. The lane writer sits in the
-- same column as the port control and acts on it directly.

const
  SLOT_COUNT   : 2;
  WORD_COUNT   : 2;
  WORD_TOTAL   : 4;
  UPSET_BUDGET : 1;
  FRAME_BUDGET : 6;

type
  slot_t    : 0..SLOT_COUNT-1;
  word_t    : 0..WORD_COUNT-1;
  address_t : 0..WORD_TOTAL-1;
  used_t    : 0..SLOT_COUNT;
  queue_t   : 0..1;
  count_t   : 0..2;
  bits_t    : 1..2;

  -- generation 2 marks the all-zero word of the initial fill
  generation_t : 0..2;

  secded_t : enum { CLEAN, SINGLE, DOUBLE };

  content_t : record
    generation : generation_t;
    unfixed    : boolean;
    corrupt    : boolean;
    secded     : secded_t;
  end;

  owner_t : enum { O_FREE, O_WRITER, O_DECODER, O_ENGINE, O_READY, O_READOUT };

  flags_t : array [word_t] of boolean;

  correction_t : record
    slot    : slot_t;
    flagged : flags_t;
    failed  : boolean;
    arrived : boolean;
  end;

  -- ------------------------------------------------------------------ messages
  engine_request_t : record
    kind : enum { ER_NONE, ER_READ, ER_WRITE };
    slot : slot_t;
    word : word_t;
    data : content_t;
  end;

  engine_reply_t : record
    kind : enum { EP_NONE, EP_DATA, EP_WRITTEN };
    data : content_t;
  end;

  tag_message_t : record
    valid         : boolean;
    slot          : slot_t;
    uncorrectable : boolean;
  end;

  scrub_request_t : record
    kind    : enum { SR_NONE, SR_READ, SR_WRITE_BACK, SR_DROP };
    address : address_t;
    data    : content_t;
  end;

  scrub_reply_t : record
    kind : enum { SP_NONE, SP_DATA, SP_WRITTEN, SP_CANCELLED };
    data : content_t;
  end;

  head_message_t : record
    valid         : boolean;
    uncorrectable : boolean;
  end;

  readout_request_t : record
    valid   : boolean;
    word    : word_t;
    release : boolean;
  end;

  readout_reply_t : record
    count : count_t;
    data  : array [queue_t] of content_t;
  end;

var
  -- ------------------------------------------------------------------ macro pair
  memory      : array [slot_t] of array [word_t] of content_t;
  upsets_left : 0..UPSET_BUDGET;
  frames_left : 0..FRAME_BUDGET;

  -- ------------------------------------------------------------------ port control, slot table and tag store
  head           : slot_t;
  tail           : slot_t;
  used           : used_t;
  done           : array [slot_t] of boolean;
  uncorrectable  : array [slot_t] of boolean;
  head_announced : boolean;
  watch : record
    active    : boolean;
    address   : address_t;
    cancelled : boolean;
  end;

  -- ------------------------------------------------------------------ channels
  corrections      : array [queue_t] of correction_t;
  correction_count : count_t;
  engine_request   : engine_request_t;
  engine_reply     : engine_reply_t;
  tag_message      : tag_message_t;
  scrub_request    : scrub_request_t;
  scrub_reply      : scrub_reply_t;
  head_message     : head_message_t;
  readout_request  : readout_request_t;
  readout_reply    : readout_reply_t;

  -- ------------------------------------------------------------------ lane writer
  writer : record
    state   : enum { W_IDLE, W_OPEN };
    slot    : slot_t;
    written : 0..WORD_COUNT;
    clean   : boolean;
    failed  : boolean;
    flagged : flags_t;
  end;

  -- ------------------------------------------------------------------ read-modify-write engine
  engine : record
    state        : enum { E_IDLE, E_READ, E_WAIT_DATA, E_WAIT_WRITTEN, E_TAG };
    word         : word_t;
    double_found : boolean;
  end;

  -- ------------------------------------------------------------------ scrubber
  scrubber : record
    state   : enum { S_IDLE, S_WAIT_DATA, S_WAIT_RESULT };
    address : address_t;
  end;

  -- ------------------------------------------------------------------ readout
  readout : record
    state         : enum { R_IDLE, R_READING };
    next_word     : 0..WORD_COUNT;
    received      : 0..WORD_COUNT;
    uncorrectable : boolean;
  end;

  -- ------------------------------------------------------------------ checker state
  owner          : array [slot_t] of owner_t;
  generation     : array [slot_t] of 0..1;
  accepted       : array [queue_t] of slot_t;
  accepted_count : count_t;
  frame_damaged  : boolean;

-- ============================================================================
-- functions
-- ============================================================================

function slot_of(address : address_t) : slot_t;
begin
  return address / WORD_COUNT;
end;

function word_of(address : address_t) : word_t;
begin
  return address % WORD_COUNT;
end;

function address_of(slot : slot_t; word : word_t) : address_t;
begin
  return slot * WORD_COUNT + word;
end;

function next_slot(slot : slot_t) : slot_t;
begin
  return (slot + 1) % SLOT_COUNT;
end;

function next_flagged(flagged : flags_t; start : 0..WORD_COUNT) : 0..WORD_COUNT;
var
  found : 0..WORD_COUNT;
begin
  found := WORD_COUNT;
  for word : word_t do
    if word >= start & found = WORD_COUNT & flagged[word] then
      found := word;
    end;
  end;
  return found;
end;

function same_data(a : content_t; b : content_t) : boolean;
begin
  return a.generation = b.generation & a.unfixed = b.unfixed & a.corrupt = b.corrupt;
end;

-- every port 0 write passes here, so that a watched word sees it
procedure port0_write(address : address_t; data : content_t);
begin
  memory[slot_of(address)][word_of(address)] := data;
  if watch.active then
    if watch.address = address then
      watch.cancelled := true;
    end;
  end;
end;

-- the head is offered once, when it is complete and corrected
procedure announce_head();
begin
  if used > 0 & done[head] & !head_announced then
    assert !head_message.valid "second head offer before the first was taken";
    head_message.valid         := true;
    head_message.uncorrectable := uncorrectable[head];
    head_announced             := true;
  end;
end;

procedure clear_engine_request();
begin
  undefine engine_request;
  engine_request.kind := ER_NONE;
end;

procedure clear_engine_reply();
begin
  undefine engine_reply;
  engine_reply.kind := EP_NONE;
end;

procedure clear_scrub_request();
begin
  undefine scrub_request;
  scrub_request.kind := SR_NONE;
end;

procedure clear_scrub_reply();
begin
  undefine scrub_reply;
  scrub_reply.kind := SP_NONE;
end;

procedure engine_next(start : 0..WORD_COUNT);
var
  word : 0..WORD_COUNT;
begin
  word := next_flagged(corrections[0].flagged, start);
  if word = WORD_COUNT then
    engine.state := E_TAG;
    undefine engine.word;
  else
    engine.state := E_READ;
    engine.word  := word;
  end;
end;

-- ============================================================================
-- reset, after the initial fill
-- ============================================================================

startstate "buffer ready"
begin
  for slot : slot_t do
    for word : word_t do
      memory[slot][word].generation := 2;
      memory[slot][word].unfixed    := false;
      memory[slot][word].corrupt    := false;
      memory[slot][word].secded     := CLEAN;
    end;
    done[slot]          := false;
    uncorrectable[slot] := false;
    owner[slot]         := O_FREE;
    generation[slot]    := 0;
  end;
  upsets_left := UPSET_BUDGET;
  frames_left := FRAME_BUDGET;

  head           := 0;
  tail           := 0;
  used           := 0;
  head_announced := false;
  undefine watch;
  watch.active := false;

  undefine corrections;
  correction_count := 0;
  clear_engine_request();
  clear_engine_reply();
  undefine tag_message;
  tag_message.valid := false;
  clear_scrub_request();
  clear_scrub_reply();
  undefine head_message;
  head_message.valid := false;
  undefine readout_request;
  readout_request.valid := false;
  undefine readout_reply;
  readout_reply.count := 0;

  undefine writer;
  writer.state := W_IDLE;
  undefine engine;
  engine.state := E_IDLE;
  undefine scrubber;
  scrubber.state := S_IDLE;
  undefine readout;
  readout.state := R_IDLE;

  undefine accepted;
  accepted_count := 0;
  frame_damaged  := false;
end;

-- ============================================================================
-- lane writer, acting on the port control directly
-- ============================================================================

-- flags: 0 clean, 1 word 1 flagged, 2 both words flagged, 3 BCH failure
ruleset flags : 0..3 do
rule "frame open"
  writer.state = W_IDLE & used < SLOT_COUNT & frames_left > 0
==>
begin
  frames_left       := frames_left - 1;
  assert owner[tail] = O_FREE "writer opens a slot that is not free";
  writer.state      := W_OPEN;
  writer.slot       := tail;
  writer.written    := 0;
  writer.clean      := flags = 0;
  writer.failed     := flags = 3;
  writer.flagged[0] := flags = 2;
  writer.flagged[1] := flags = 1 | flags = 2;
  owner[tail]       := O_WRITER;
  generation[tail]  := 1 - generation[tail];
  tail              := next_slot(tail);
  used              := used + 1;
end;
end;

rule "frame word"
  writer.state = W_OPEN & writer.written < WORD_COUNT
==>
var
  data : content_t;
begin
  assert owner[writer.slot] = O_WRITER "writer stores into a slot it does not own";
  data.generation := generation[writer.slot];
  data.unfixed    := writer.flagged[writer.written];
  data.corrupt    := false;
  data.secded     := CLEAN;
  port0_write(address_of(writer.slot, writer.written), data);
  writer.written := writer.written + 1;
end;

rule "frame close"
  writer.state = W_OPEN & writer.written = WORD_COUNT
==>
begin
  accepted[accepted_count] := writer.slot;
  accepted_count           := accepted_count + 1;
  if writer.clean then
    done[writer.slot]          := true;
    uncorrectable[writer.slot] := false;
    owner[writer.slot]         := O_READY;
    announce_head();
  else
    assert correction_count < 2 "correction queue overflows";
    corrections[correction_count].slot    := writer.slot;
    corrections[correction_count].flagged := writer.flagged;
    corrections[correction_count].failed  := writer.failed;
    corrections[correction_count].arrived := false;
    correction_count                      := correction_count + 1;
    owner[writer.slot]                    := O_DECODER;
  end;
  undefine writer;
  writer.state := W_IDLE;
end;

-- lane disabled mid-frame
rule "frame abort"
  writer.state = W_OPEN
==>
begin
  owner[writer.slot] := O_FREE;
  tail               := writer.slot;
  used               := used - 1;
  undefine writer;
  writer.state := W_IDLE;
end;

-- ============================================================================
-- shared decoder
-- ============================================================================

rule "correction message"
  correction_count > 0 & !corrections[correction_count - 1].arrived
==>
begin
  if !corrections[0].arrived then
    corrections[0].arrived := true;
  else
    corrections[1].arrived := true;
  end;
end;

-- ============================================================================
-- read-modify-write engine
-- ============================================================================

rule "engine takes a correction"
  engine.state = E_IDLE & correction_count > 0 & corrections[0].arrived
==>
begin
  assert owner[corrections[0].slot] = O_DECODER "correction for a slot that is not waiting for one";
  owner[corrections[0].slot] := O_ENGINE;
  engine.double_found        := false;
  engine_next(0);
end;

rule "engine read"
  engine.state = E_READ & engine_request.kind = ER_NONE
==>
begin
  engine_request.kind := ER_READ;
  engine_request.slot := corrections[0].slot;
  engine_request.word := engine.word;
  engine.state        := E_WAIT_DATA;
end;

rule "engine receives"
  engine_reply.kind != EP_NONE
==>
begin
  switch engine.state
  case E_WAIT_DATA:
    if engine_reply.kind != EP_DATA then
      error "engine receives a write answer while it waits for data";
    end;
    if engine_reply.data.secded = DOUBLE then
      engine.double_found := true;
      engine_next(engine.word + 1);
    elsif engine_request.kind = ER_NONE then
      engine_request.kind            := ER_WRITE;
      engine_request.slot            := corrections[0].slot;
      engine_request.word            := engine.word;
      engine_request.data.generation := engine_reply.data.generation;
      engine_request.data.unfixed    := false;
      engine_request.data.corrupt    := engine_reply.data.corrupt;
      engine_request.data.secded     := CLEAN;
      engine.state                   := E_WAIT_WRITTEN;
    else
      error "engine request channel busy";
    end;
  case E_WAIT_WRITTEN:
    if engine_reply.kind != EP_WRITTEN then
      error "engine receives data while it waits for a write answer";
    end;
    engine_next(engine.word + 1);
  else
    error "engine receives an answer it did not ask for";
  endswitch;
  clear_engine_reply();
end;

rule "engine completes the tag"
  engine.state = E_TAG & !tag_message.valid
==>
begin
  tag_message.valid         := true;
  tag_message.slot          := corrections[0].slot;
  tag_message.uncorrectable := corrections[0].failed | engine.double_found;
  if correction_count = 2 then
    corrections[0] := corrections[1];
  end;
  undefine corrections[correction_count - 1];
  correction_count := correction_count - 1;
  undefine engine;
  engine.state := E_IDLE;
end;

-- ============================================================================
-- port control
-- ============================================================================

rule "port serves the engine"
  engine_request.kind != ER_NONE & engine_reply.kind = EP_NONE
==>
var
  slot : slot_t;
  word : word_t;
begin
  slot := engine_request.slot;
  word := engine_request.word;
  assert owner[slot] = O_ENGINE "engine touches a slot it does not own";
  assert memory[slot][word].generation = generation[slot] "engine works on a word of another frame";
  switch engine_request.kind
  case ER_READ:
    engine_reply.kind := EP_DATA;
    engine_reply.data := memory[slot][word];
  case ER_WRITE:
    port0_write(address_of(slot, word), engine_request.data);
    engine_reply.kind := EP_WRITTEN;
  endswitch;
  clear_engine_request();
end;

rule "tag store takes the engine result"
  tag_message.valid
==>
begin
  assert owner[tag_message.slot] = O_ENGINE "engine completes a slot it does not own";
  done[tag_message.slot]          := true;
  uncorrectable[tag_message.slot] := tag_message.uncorrectable;
  owner[tag_message.slot]         := O_READY;
  undefine tag_message;
  tag_message.valid := false;
  announce_head();
end;

rule "port serves the scrubber"
  scrub_request.kind != SR_NONE & scrub_reply.kind = SP_NONE
==>
var
  address : address_t;
begin
  address := scrub_request.address;
  switch scrub_request.kind
  case SR_READ:
    if watch.active then
      error "scrubber reads again before its last read was settled";
    end;
    scrub_reply.kind := SP_DATA;
    scrub_reply.data := memory[slot_of(address)][word_of(address)];
    watch.active     := true;
    watch.address    := address;
    watch.cancelled  := false;
  case SR_WRITE_BACK:
    if !watch.active | watch.address != address then
      error "write-back of a word the scrubber did not read";
    end;
    if watch.cancelled then
      scrub_reply.kind := SP_CANCELLED;
    else
      assert same_data(memory[slot_of(address)][word_of(address)], scrub_request.data)
        "scrubber write-back overwrites newer data";
      watch.active := false;
      port0_write(address, scrub_request.data);
      scrub_reply.kind := SP_WRITTEN;
    end;
    undefine watch;
    watch.active := false;
  case SR_DROP:
    if !watch.active | watch.address != address then
      error "scrubber drops a read it did not make";
    end;
    undefine watch;
    watch.active := false;
  endswitch;
  clear_scrub_request();
end;

rule "port serves the readout"
  readout_request.valid & readout_reply.count < 2
==>
var
  data : content_t;
begin
  assert owner[head] = O_READY | owner[head] = O_READOUT
    "readout reads a slot that is not complete and corrected";
  assert memory[head][readout_request.word].generation = generation[head]
    "readout reads a word of another frame";
  if owner[head] = O_READY then
    owner[head] := O_READOUT;
  end;
  data := memory[head][readout_request.word];
  if data.unfixed | data.corrupt then
    frame_damaged := true;
  end;
  readout_reply.data[readout_reply.count] := data;
  readout_reply.count := readout_reply.count + 1;
  if readout_request.release then
    assert accepted_count > 0 & accepted[0] = head "frames leave out of acceptance order";
    if accepted_count = 2 then
      accepted[0] := accepted[1];
    end;
    undefine accepted[accepted_count - 1];
    accepted_count      := accepted_count - 1;
    owner[head]         := O_FREE;
    done[head]          := false;
    uncorrectable[head] := false;
    head                := next_slot(head);
    used                := used - 1;
    head_announced      := false;
    announce_head();
  end;
  undefine readout_request;
  readout_request.valid := false;
end;

-- ============================================================================
-- scrubber
-- ============================================================================

-- Reads of a word without a single error change nothing, so the scrubber
-- is shown reading only such a word, at any time and in any order.
ruleset address : address_t do
rule "scrubber read"
  scrubber.state = S_IDLE & scrub_request.kind = SR_NONE &
  memory[slot_of(address)][word_of(address)].secded = SINGLE
==>
begin
  scrub_request.kind    := SR_READ;
  scrub_request.address := address;
  scrubber.state        := S_WAIT_DATA;
  scrubber.address      := address;
end;
end;

rule "scrubber receives"
  scrub_reply.kind != SP_NONE & scrub_request.kind = SR_NONE
==>
begin
  switch scrubber.state
  case S_WAIT_DATA:
    if scrub_reply.kind != SP_DATA then
      error "scrubber receives a write-back answer while it waits for data";
    end;
    scrub_request.address := scrubber.address;
    if scrub_reply.data.secded = SINGLE then
      scrub_request.kind        := SR_WRITE_BACK;
      scrub_request.data        := scrub_reply.data;
      scrub_request.data.secded := CLEAN;
      scrubber.state            := S_WAIT_RESULT;
    else
      scrub_request.kind := SR_DROP;
      undefine scrubber;
      scrubber.state := S_IDLE;
    end;
  case S_WAIT_RESULT:
    if scrub_reply.kind != SP_WRITTEN & scrub_reply.kind != SP_CANCELLED then
      error "scrubber receives data while it waits for a write-back answer";
    end;
    undefine scrubber;
    scrubber.state := S_IDLE;
  else
    error "scrubber receives an answer it did not ask for";
  endswitch;
  clear_scrub_reply();
end;

-- ============================================================================
-- readout
-- ============================================================================

-- The next offer can arrive before the last data of the frame being read,
-- so the readout takes it only once it has every word of that frame.
rule "readout takes the head"
  head_message.valid & readout.state = R_IDLE
==>
begin
  readout.state         := R_READING;
  readout.next_word     := 0;
  readout.received      := 0;
  readout.uncorrectable := head_message.uncorrectable;
  undefine head_message;
  head_message.valid := false;
end;

rule "readout read"
  readout.state = R_READING & readout.next_word < WORD_COUNT & !readout_request.valid
==>
begin
  readout_request.valid   := true;
  readout_request.word    := readout.next_word;
  readout_request.release := readout.next_word = WORD_COUNT - 1;
  readout.next_word       := readout.next_word + 1;
end;

rule "readout receives"
  readout_reply.count > 0
==>
begin
  if readout.state != R_READING | readout.received = readout.next_word then
    error "readout receives data it did not ask for";
  end;
  if readout_reply.data[0].secded = DOUBLE then
    readout.uncorrectable := true;
  end;
  readout.received := readout.received + 1;
  if readout_reply.count = 2 then
    readout_reply.data[0] := readout_reply.data[1];
  end;
  undefine readout_reply.data[readout_reply.count - 1];
  readout_reply.count := readout_reply.count - 1;
  if readout.received = WORD_COUNT then
    assert !frame_damaged | readout.uncorrectable
      "frame leaves with an uncorrected word and no uncorrectable flag";
    frame_damaged := false;
    undefine readout;
    readout.state := R_IDLE;
  end;
end;

-- ============================================================================
-- upset in a stored word
-- ============================================================================

ruleset address : address_t; bits : bits_t do
rule "upset"
  upsets_left > 0 & memory[slot_of(address)][word_of(address)].secded = CLEAN
==>
begin
  upsets_left := upsets_left - 1;
  if bits = 1 then
    memory[slot_of(address)][word_of(address)].secded := SINGLE;
  else
    memory[slot_of(address)][word_of(address)].secded := DOUBLE;
  end;
end;
end;

-- ============================================================================
-- properties
-- ============================================================================

invariant "writer owns its open slot"
  writer.state = W_OPEN -> owner[writer.slot] = O_WRITER;

invariant "one slot in the readout's hands"
  !(owner[0] = O_READOUT & owner[1] = O_READOUT);

invariant "slot count matches the owners"
  used = (owner[0] != O_FREE ? 1 : 0) + (owner[1] != O_FREE ? 1 : 0);

-- The run ends after a fixed number of frames, so a state in which no rule
-- can fire is a deadlock unless everything has drained.
function drained() : boolean;
begin
  return frames_left = 0 & used = 0 & correction_count = 0 & writer.state = W_IDLE &
         readout.state = R_IDLE & scrubber.state = S_IDLE & scrub_request.kind = SR_NONE &
         !head_message.valid & readout_reply.count = 0;
end;

rule "drained"
  drained()
==>
begin
end;
