-- ============================================================================
-- uld_port_pipeline.m : frame buffer port pipeline, cycle by cycle
-- ============================================================================

-- Both words of a slot sit in one macro, so that every requester meets on
-- the same two ports. The odd macro repeats the same pattern.

const
  SLOT_COUNT   : 2;
  WORD_COUNT   : 2;
  WORD_TOTAL   : 4;
  UPSET_BUDGET : 1;

  -- The release and the head_ready that answers it pass four registers (readout
  -- output, port arrival, head_ready, readout arrival), so the readout leaves
  -- a lane alone for four cycles after its release.
  HOLD_OFF     : 4;

type
  slot_t         : 0..SLOT_COUNT-1;
  word_t         : 0..WORD_COUNT-1;
  address_t      : 0..WORD_TOTAL-1;
  any_address_t  : 0..WORD_TOTAL;
  used_t         : 0..SLOT_COUNT;
  queue_t        : 0..1;
  count_t        : 0..2;
  bits_t         : 1..2;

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

  source_t : enum { P_FILL, P_WRITER, P_ENGINE, P_SCRUBBER, P_READOUT };

  flags_t : array [word_t] of boolean;

  -- writer inputs, one a cycle
  writer_input_t : enum { IN_NONE, IN_OPEN_CLEAN, IN_OPEN_NONE, IN_OPEN_WORD0,
                          IN_OPEN_WORD1, IN_OPEN_BOTH, IN_OPEN_FAILED,
                          IN_WORD, IN_CLOSE, IN_ABORT };

  correction_t : record
    slot    : slot_t;
    flagged : flags_t;
    failed  : boolean;
    arrived : boolean;
  end;

  request_t : record
    valid   : boolean;
    word    : word_t;
    release : boolean;
  end;

var
  -- ------------------------------------------------------------------ macro
  memory      : array [slot_t] of array [word_t] of content_t;
  upsets_left : 0..UPSET_BUDGET;

  -- ------------------------------------------------------------------ port control and slot table
  fill_address   : any_address_t;
  buffer_ready   : boolean;
  head           : slot_t;
  tail           : slot_t;
  used           : used_t;
  done           : array [slot_t] of boolean;
  uncorrectable  : array [slot_t] of boolean;
  slot_available : boolean;
  head_ready_out : boolean;
  request_in     : request_t;

  -- ------------------------------------------------------------------ lane writer
  writer : record
    state     : enum { W_IDLE, W_OPEN, W_GAP };
    slot      : slot_t;
    next_word : 0..WORD_COUNT;
    clean     : boolean;
    failed    : boolean;
    flagged   : flags_t;
  end;

  -- ------------------------------------------------------------------ corrections in lane order
  queue       : array [queue_t] of correction_t;
  queue_count : count_t;

  -- ------------------------------------------------------------------ read-modify-write engine
  engine : record
    state        : enum { E_IDLE, E_READ, E_WAIT, E_MODIFY };
    word         : word_t;
    captured     : content_t;
    double_found : boolean;
  end;

  -- ------------------------------------------------------------------ scrubber
  scrubber : record
    state     : enum { S_IDLE, S_WAIT, S_DECODE, S_PENDING };
    address   : address_t;
    captured  : content_t;
    cancelled : boolean;
  end;

  -- ------------------------------------------------------------------ readout and its crossing
  readout : record
    state : enum { R_IDLE, R_READ };
    word  : word_t;
    hold  : 0..HOLD_OFF;
  end;
  head_ready_in : boolean;
  request_out   : request_t;

  -- ------------------------------------------------------------------ checker state
  owner         : array [slot_t] of owner_t;
  generation    : array [slot_t] of 0..1;
  accepted       : array [queue_t] of slot_t;
  accepted_count : count_t;
  frame_damaged : boolean;
  frame_double  : boolean;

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

function is_open(input : writer_input_t) : boolean;
begin
  return input = IN_OPEN_CLEAN | input = IN_OPEN_NONE | input = IN_OPEN_WORD0 |
         input = IN_OPEN_WORD1 | input = IN_OPEN_BOTH | input = IN_OPEN_FAILED;
end;

function input_allowed(input : writer_input_t) : boolean;
begin
  if is_open(input) then
    return writer.state = W_IDLE & slot_available;
  end;
  switch input
  case IN_NONE:  return true;
  case IN_WORD:  return writer.state = W_OPEN & writer.next_word < WORD_COUNT;
  case IN_CLOSE: return writer.state = W_OPEN & writer.next_word = WORD_COUNT;
  case IN_ABORT: return writer.state = W_OPEN;
  else           return false;
  endswitch;
end;

-- first flagged word from a given word on, WORD_COUNT when none is left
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

-- the one word with a single error, WORD_TOTAL when there is none
function single_word() : any_address_t;
var
  found : any_address_t;
begin
  found := WORD_TOTAL;
  for address : address_t do
    if memory[slot_of(address)][word_of(address)].secded = SINGLE then
      found := address;
    end;
  end;
  return found;
end;

procedure pop_queue();
begin
  if queue_count = 2 then
    queue[0] := queue[1];
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

procedure push_accepted(slot : slot_t);
begin
  accepted[accepted_count] := slot;
  accepted_count           := accepted_count + 1;
end;

procedure pop_accepted();
begin
  if accepted_count = 2 then
    accepted[0] := accepted[1];
  end;
  undefine accepted[accepted_count - 1];
  accepted_count := accepted_count - 1;
end;

procedure finish_frame();
var
  slot : slot_t;
begin
  slot := queue[0].slot;
  assert owner[slot] = O_ENGINE "engine completes a slot it does not own";
  done[slot]          := true;
  uncorrectable[slot] := queue[0].failed | engine.double_found;
  owner[slot]         := O_READY;
  pop_queue();
  engine.state := E_IDLE;
  undefine engine.word;
  undefine engine.captured;
  undefine engine.double_found;
end;

procedure scrubber_advance();
begin
  undefine scrubber;
  scrubber.state := S_IDLE;
end;

-- ============================================================================
-- reset
-- ============================================================================

startstate "core reset"
begin
  for slot : slot_t do
    for word : word_t do
      memory[slot][word].generation := 0;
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

  fill_address   := 0;
  buffer_ready   := false;
  head           := 0;
  tail           := 0;
  used           := 0;
  slot_available := false;
  head_ready_out := false;
  undefine request_in;
  request_in.valid := false;

  undefine writer;
  writer.state := W_IDLE;

  undefine queue;
  queue_count := 0;

  undefine engine;
  engine.state := E_IDLE;

  undefine scrubber;
  scrubber.state := S_IDLE;

  undefine readout;
  readout.state := R_IDLE;
  readout.hold  := 0;
  head_ready_in := false;
  undefine request_out;
  request_out.valid := false;

  undefine accepted;
  accepted_count := 0;
  frame_damaged := false;
  frame_double  := false;
end;

-- ============================================================================
-- one clock cycle
-- ============================================================================

-- A scrubber read of a word without a single error changes nothing, so the
-- scrubber is shown reading only the word that has one, at any free cycle.
-- The readout may pause at any cycle, which stands for aggregator stalls and
-- for turns given to other lanes.

ruleset input : writer_input_t; arrival : boolean; readout_moves : boolean;
        scrub_moves : boolean do
rule "clock"
  input_allowed(input) &
  (!arrival | (queue_count > 0 & !queue[queue_count - 1].arrived)) &
  (!scrub_moves | (scrubber.state = S_IDLE & single_word() != WORD_TOTAL))
==>
var
  port0_write     : boolean;
  port0_read      : boolean;
  port0_source    : source_t;
  port0_address   : address_t;
  port0_data      : content_t;
  port1_read      : boolean;
  port1_source    : source_t;
  port1_address   : address_t;
  read0_data      : content_t;
  read1_data      : content_t;
  scrub_slot      : slot_t;
  scrub_word      : word_t;
  engine_slot     : slot_t;
  readout_address : address_t;
  scrub_target    : any_address_t;
  released        : boolean;
  first           : 0..WORD_COUNT;
  following       : 0..WORD_COUNT;
  old_head_ready  : boolean;
  old_request     : request_t;
begin
  port0_write     := false;
  port0_read      := false;
  port0_source    := P_FILL;
  port0_address   := 0;
  port1_read      := false;
  port1_source    := P_FILL;
  port1_address   := 0;
  engine_slot     := 0;
  readout_address := 0;
  scrub_target    := WORD_TOTAL;
  if scrub_moves then
    scrub_target := single_word();
  end;
  released        := false;

  if scrubber.state != S_IDLE then
    scrub_slot := slot_of(scrubber.address);
    scrub_word := word_of(scrubber.address);
  end;
  if queue_count > 0 then
    engine_slot := queue[0].slot;
  end;
  if request_in.valid then
    readout_address := address_of(head, request_in.word);
  end;

  -- port 0: fill, writer, engine, scrubber write-back
  if fill_address < WORD_TOTAL then
    port0_write   := true;
    port0_source  := P_FILL;
    port0_address := fill_address;
    port0_data.generation := 2;
    port0_data.unfixed    := false;
    port0_data.corrupt    := false;
    port0_data.secded     := CLEAN;
  elsif input = IN_WORD then
    port0_write   := true;
    port0_source  := P_WRITER;
    port0_address := address_of(writer.slot, writer.next_word);
    port0_data.generation := generation[writer.slot];
    port0_data.unfixed    := writer.flagged[writer.next_word];
    port0_data.corrupt    := false;
    port0_data.secded     := CLEAN;
    assert owner[writer.slot] = O_WRITER "writer stores into a slot it does not own";
  elsif engine.state = E_READ then
    port0_read    := true;
    port0_source  := P_ENGINE;
    port0_address := address_of(engine_slot, engine.word);
  elsif engine.state = E_MODIFY & engine.captured.secded != DOUBLE then
    port0_write   := true;
    port0_source  := P_ENGINE;
    port0_address := address_of(engine_slot, engine.word);
    port0_data.generation := engine.captured.generation;
    port0_data.unfixed    := false;
    port0_data.corrupt    := engine.captured.secded = DOUBLE;
    port0_data.secded     := CLEAN;
  elsif scrubber.state = S_PENDING & !scrubber.cancelled &
        !(request_in.valid & readout_address = scrubber.address) then
    port0_write   := true;
    port0_source  := P_SCRUBBER;
    port0_address := scrubber.address;
    port0_data    := scrubber.captured;
  end;

  -- port 1: readout, then scrubber read
  if request_in.valid then
    port1_read    := true;
    port1_source  := P_READOUT;
    port1_address := readout_address;
  elsif buffer_ready & scrub_moves &
        !(port0_write & port0_address = scrub_target) then
    port1_read    := true;
    port1_source  := P_SCRUBBER;
    port1_address := scrub_target;
  end;

  -- checks on this edge
  if port0_write & port1_read then
    assert port0_address != port1_address "port 1 reads the word that port 0 writes";
  end;
  if port0_source = P_ENGINE & (port0_read | port0_write) then
    assert owner[engine_slot] = O_ENGINE "engine touches a slot it does not own";
    assert memory[engine_slot][engine.word].generation = generation[engine_slot]
      "engine works on a word of another frame";
  end;
  if port0_write & port0_source = P_SCRUBBER then
    assert memory[scrub_slot][scrub_word].generation = scrubber.captured.generation &
           memory[scrub_slot][scrub_word].unfixed = scrubber.captured.unfixed &
           memory[scrub_slot][scrub_word].corrupt = scrubber.captured.corrupt
      "scrubber write-back overwrites newer data";
  end;
  if port1_read & port1_source = P_READOUT then
    assert owner[head] = O_READY | owner[head] = O_READOUT
      "readout reads a slot that is not complete and corrected";
    assert memory[head][request_in.word].generation = generation[head]
      "readout reads a word of another frame";
  end;

  -- macro access at the edge
  if port0_read then
    read0_data := memory[slot_of(port0_address)][word_of(port0_address)];
  end;
  if port1_read then
    read1_data := memory[slot_of(port1_address)][word_of(port1_address)];
  end;
  if port0_write then
    memory[slot_of(port0_address)][word_of(port0_address)] := port0_data;
  end;

  -- a write between the scrubber's read and its write-back cancels it
  if scrubber.state != S_IDLE then
    if port0_write & port0_source != P_SCRUBBER & port0_address = scrubber.address then
      scrubber.cancelled := true;
    end;
  end;

  -- initial fill
  if fill_address < WORD_TOTAL then
    fill_address := fill_address + 1;
  else
    buffer_ready := true;
  end;

  -- readout requests arriving at the port
  if request_in.valid then
    if owner[head] = O_READY then
      owner[head] := O_READOUT;
    end;
    if read1_data.unfixed | read1_data.corrupt then
      frame_damaged := true;
    end;
    if read1_data.secded = DOUBLE then
      frame_double := true;
    end;
    if request_in.release then
      assert owner[head] = O_READOUT "readout releases a slot it does not own";
      assert accepted_count > 0 & accepted[0] = head "frames leave out of acceptance order";
      assert !frame_damaged | uncorrectable[head] | frame_double
        "frame leaves with an uncorrected word and no uncorrectable flag";
      owner[head]         := O_FREE;
      done[head]          := false;
      uncorrectable[head] := false;
      head                := next_slot(head);
      pop_accepted();
      frame_damaged       := false;
      frame_double        := false;
      released            := true;
    end;
  end;

  -- read-modify-write engine
  switch engine.state
  case E_IDLE:
    if queue_count > 0 & queue[0].arrived then
      assert owner[queue[0].slot] = O_DECODER "correction for a slot that is not waiting for one";
      owner[queue[0].slot] := O_ENGINE;
      engine.double_found  := false;
      first := next_flagged(queue[0].flagged, 0);
      if first = WORD_COUNT then
        finish_frame();
      else
        engine.state := E_READ;
        engine.word  := first;
      end;
    end;
  case E_READ:
    if port0_read then
      engine.captured := read0_data;
      engine.state    := E_WAIT;
    end;
  case E_WAIT:
    engine.state := E_MODIFY;
  case E_MODIFY:
    if engine.captured.secded = DOUBLE | (port0_write & port0_source = P_ENGINE) then
      if engine.captured.secded = DOUBLE then
        engine.double_found := true;
      end;
      following := next_flagged(queue[0].flagged, engine.word + 1);
      if following = WORD_COUNT then
        finish_frame();
      else
        engine.word  := following;
        engine.state := E_READ;
        undefine engine.captured;
      end;
    end;
  endswitch;

  -- correction message from the shared decoder
  if arrival then
    if queue_count = 2 & !queue[0].arrived then
      queue[0].arrived := true;
    else
      queue[queue_count - 1].arrived := true;
    end;
  end;

  -- lane writer
  if is_open(input) then
    assert owner[tail] = O_FREE "writer opens a slot that is not free";
    writer.state      := W_OPEN;
    writer.slot       := tail;
    writer.next_word  := 0;
    writer.clean      := input = IN_OPEN_CLEAN;
    writer.failed     := input = IN_OPEN_FAILED;
    writer.flagged[0] := input = IN_OPEN_WORD0 | input = IN_OPEN_BOTH;
    writer.flagged[1] := input = IN_OPEN_WORD1 | input = IN_OPEN_BOTH;
    owner[tail]       := O_WRITER;
    generation[tail]  := 1 - generation[tail];
    tail              := next_slot(tail);
    used              := used + 1;
  end;
  switch input
  case IN_WORD:
    writer.next_word := writer.next_word + 1;
  case IN_CLOSE:
    push_accepted(writer.slot);
    if writer.clean then
      done[writer.slot]          := true;
      uncorrectable[writer.slot] := false;
      owner[writer.slot]         := O_READY;
    else
      assert queue_count < 2 "correction queue overflows";
      queue[queue_count].slot    := writer.slot;
      queue[queue_count].flagged := writer.flagged;
      queue[queue_count].failed  := writer.failed;
      queue[queue_count].arrived := false;
      queue_count                := queue_count + 1;
      owner[writer.slot]         := O_DECODER;
    end;
    undefine writer;
    writer.state := W_GAP;
  case IN_ABORT:
    owner[writer.slot] := O_FREE;
    tail               := writer.slot;
    used               := used - 1;
    undefine writer;
    writer.state := W_GAP;
  case IN_NONE:
    if writer.state = W_GAP then
      writer.state := W_IDLE;
    end;
  endswitch;
  if released then
    used := used - 1;
  end;

  -- scrubber
  switch scrubber.state
  case S_IDLE:
    if port1_read & port1_source = P_SCRUBBER then
      scrubber.address   := port1_address;
      scrubber.captured  := read1_data;
      scrubber.cancelled := false;
      scrubber.state     := S_WAIT;
    end;
  case S_WAIT:
    scrubber.state := S_DECODE;
  case S_DECODE:
    if scrubber.captured.secded = SINGLE & !scrubber.cancelled then
      scrubber.captured.secded := CLEAN;
      scrubber.state           := S_PENDING;
    else
      scrubber_advance();
    end;
  case S_PENDING:
    if scrubber.cancelled | (port0_write & port0_source = P_SCRUBBER) then
      scrubber_advance();
    end;
  endswitch;

  -- readout, one register stage on each side of the crossing
  old_head_ready := head_ready_in;
  old_request    := request_out;
  head_ready_in  := head_ready_out;
  request_in     := old_request;
  if !old_request.valid then
    undefine request_in;
    request_in.valid := false;
  end;
  if readout.hold > 0 then
    readout.hold := readout.hold - 1;
  end;
  undefine request_out;
  request_out.valid := false;
  switch readout.state
  case R_IDLE:
    if readout_moves & old_head_ready & readout.hold = 0 then
      request_out.valid   := true;
      request_out.word    := 0;
      request_out.release := WORD_COUNT = 1;
      readout.state       := R_READ;
      readout.word        := 1;
    end;
  case R_READ:
    if readout_moves then
      request_out.valid   := true;
      request_out.word    := readout.word;
      request_out.release := readout.word = WORD_COUNT - 1;
      if readout.word = WORD_COUNT - 1 then
        readout.state := R_IDLE;
        readout.hold  := HOLD_OFF;
        undefine readout.word;
      else
        readout.word := readout.word + 1;
      end;
    end;
  endswitch;

  -- registered outputs of the slot table
  slot_available := buffer_ready & used < SLOT_COUNT;
  head_ready_out := used > 0 & done[head];
end;
end;

-- ============================================================================
-- upset in a stored word between two edges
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

invariant "engine owns the slot it corrects"
  engine.state != E_IDLE -> owner[queue[0].slot] = O_ENGINE;

invariant "one slot in the readout's hands"
  !(owner[0] = O_READOUT & owner[1] = O_READOUT);

invariant "slot count matches the owners"
  used = (owner[0] != O_FREE ? 1 : 0) + (owner[1] != O_FREE ? 1 : 0);

liveness "every frame can leave"
  used = 0 & queue_count = 0 & writer.state != W_OPEN & scrubber.state = S_IDLE;
