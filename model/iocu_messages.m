-- Coherent bus protocol of the IOCU at message level

const
  CORE_COUNT : 2;
  LINE_COUNT : 1;
  ENTRY_COUNT : 3;
  RETRY_LIMIT : 1;
  DMA_LIMIT : 1;

  -- Each switch turns one fix of the design review off when set to false.
  FIX_SHARED_FROM_CLEAN_ONLY : true;
  FIX_UPGRADE_MISS_AS_RDX : true;
  FIX_WRITEBACK_SNOOPED : true;

type
  Core : 0..CORE_COUNT-1;
  Source : 0..CORE_COUNT;
  Line : 0..LINE_COUNT-1;
  Entry : 0..ENTRY_COUNT-1;
  Position : 0..ENTRY_COUNT-1;
  Value : 0..1;

  Mesi : enum { I, S, E, M };
  Command : enum { RD, RDX, UPG, WB, DMA_RD, DMA_WR };
  Answer : enum { MISS, CLEAN, DIRTY, RETRY };
  Kind : enum { MEMORY, INTERVENTION, RESP_RETRY, DONE, FAILED };
  WritebackState : enum { EMPTY, HELD, TAKEN };
  MessageType : enum { SNOOP, RESPONSE, PULL, FILL };
  Phase : enum { WAITING, SNOOPED, PULLING, READING, WRITING };

  Message : record
    kind : MessageType;
    entry : Entry;
    line : Line;
    command : Command;
    source : Source;
    result : Kind;
    shared : boolean;
    value : Value;
  end;

  CoreLine : record
    state : Mesi;
    data : Value;
    requesting : boolean;
    command : Command;
    buffered : boolean;
    awaitingFill : boolean;
    fillState : Mesi;
    answered : boolean;
    writeback : WritebackState;
    writebackData : Value;
    supplying : boolean;
    supplyData : Value;
  end;

  TrackerEntry : record
    valid : boolean;
    ordered : boolean;
    line : Line;
    source : Source;
    command : Command;
    phase : Phase;
    retries : 0..RETRY_LIMIT;
    readOutstanding : boolean;
    readValue : Value;
    data : Value;
    supplier : Core;
  end;

var
  cores : array [Core] of array [Line] of CoreLine;
  reply : array [Core] of array [Line] of record
    valid : boolean;
    answer : Answer;
  end;
  tracker : array [Entry] of TrackerEntry;
  order : array [Line] of record
    count : 0..ENTRY_COUNT;
    slot : array [Position] of Entry;
  end;
  dma : record
    buffered : boolean;
    command : Command;
    line : Line;
    outstanding : 0..DMA_LIMIT;
  end;
  memory : array [Line] of Value;
  latest : array [Line] of Value;

-- Procedures and functions

function IsRead(command : Command) : boolean;
begin
  return command = RD | command = RDX | command = DMA_RD;
end;

function FreeEntries() : 0..ENTRY_COUNT;
var count : 0..ENTRY_COUNT;
begin
  count := 0;
  for e : Entry do
    if !tracker[e].valid then count := count + 1; endif;
  endfor;
  return count;
end;

function Compose(e : Entry; kind : MessageType) : Message;
var message : Message;
begin
  undefine message;
  message.kind := kind;
  message.entry := e;
  message.line := tracker[e].line;
  message.command := tracker[e].command;
  message.source := tracker[e].source;
  return message;
end;

procedure Allocate(source : Source; command : Command; l : Line);
var chosen : Entry;
var found : boolean;
begin
  found := false;
  for e : Entry do
    if !found & !tracker[e].valid then
      chosen := e;
      found := true;
    endif;
  endfor;
  assert found "grant without a free entry";

  undefine tracker[chosen];
  tracker[chosen].valid := true;
  tracker[chosen].ordered := true;
  tracker[chosen].line := l;
  tracker[chosen].source := source;
  tracker[chosen].command := command;
  tracker[chosen].phase := WAITING;
  tracker[chosen].retries := 0;
  tracker[chosen].readOutstanding := false;

  order[l].slot[order[l].count] := chosen;
  order[l].count := order[l].count + 1;
end;

procedure Release(e : Entry);
begin
  undefine tracker[e];
  tracker[e].valid := false;
end;

-- A transaction completes only at the head of its line, and its entry stays
-- valid until an outstanding memory read has returned.
procedure Complete(e : Entry);
var l : Line;
begin
  l := tracker[e].line;
  assert order[l].count > 0 & order[l].slot[0] = e "completion out of grant order";
  for k : Position do
    if k + 1 < order[l].count then
      order[l].slot[k] := order[l].slot[k + 1];
    endif;
  endfor;
  order[l].count := order[l].count - 1;
  undefine order[l].slot[order[l].count];

  if tracker[e].source = CORE_COUNT then
    dma.outstanding := dma.outstanding - 1;
  endif;

  tracker[e].ordered := false;
  undefine tracker[e].phase;
  undefine tracker[e].data;
  undefine tracker[e].supplier;
  if !tracker[e].readOutstanding then
    Release(e);
  endif;
end;

procedure Invalidate(c : Core; l : Line);
begin
  cores[c][l].state := I;
  undefine cores[c][l].data;
end;

-- Core side of the bus

-- A busy core may answer RETRY, but never for a line that it holds in its
-- writeback buffer or has requested itself.
function MayRetry(c : Core; message : Message) : boolean;
begin
  return message.source != c
    & !cores[c][message.line].requesting
    & cores[c][message.line].writeback = EMPTY;
end;

procedure CoreSnoop(c : Core; message : Message; busy : boolean);
var l : Line;
var answer : Answer;
begin
  l := message.line;
  if cores[c][l].answered | reply[c][l].valid then
    Error "snoop before the previous combined response";
  endif;

  if busy then
    answer := RETRY;
  elsif FIX_WRITEBACK_SNOOPED & cores[c][l].writeback = HELD then
    answer := DIRTY;
  else
    switch cores[c][l].state
    case M: answer := DIRTY;
    case S, E: answer := CLEAN;
    case I: answer := MISS;
    endswitch;
  endif;

  reply[c][l].valid := true;
  reply[c][l].answer := answer;
  cores[c][l].answered := true;
end;

procedure CoreResponse(c : Core; message : Message);
var l : Line;
var requester : boolean;
begin
  l := message.line;
  requester := message.source = c;
  if !cores[c][l].answered then
    Error "combined response without an answer";
  endif;
  cores[c][l].answered := false;

  if message.result = FAILED & requester then
    cores[c][l].requesting := false;
    undefine cores[c][l].command;
  endif;

  if message.result != RESP_RETRY & message.result != FAILED then
    switch message.command

    case RD:
      if requester then
        cores[c][l].awaitingFill := true;
        if FIX_SHARED_FROM_CLEAN_ONLY then
          if message.result = INTERVENTION then
            cores[c][l].fillState := M;
          elsif message.shared then
            cores[c][l].fillState := S;
          else
            cores[c][l].fillState := E;
          endif;
        else
          if message.shared then
            cores[c][l].fillState := S;
          else
            cores[c][l].fillState := E;
          endif;
        endif;
      else
        switch cores[c][l].state
        case M:
          cores[c][l].supplying := true;
          cores[c][l].supplyData := cores[c][l].data;
          Invalidate(c, l);
        case E, S:
          cores[c][l].state := S;
        case I:
        endswitch;
        if FIX_WRITEBACK_SNOOPED & cores[c][l].writeback = HELD then
          cores[c][l].writeback := TAKEN;
        endif;
      endif;

    case RDX, DMA_WR:
      if requester then
        cores[c][l].awaitingFill := true;
        cores[c][l].fillState := M;
      else
        if cores[c][l].state = M then
          cores[c][l].supplying := true;
          cores[c][l].supplyData := cores[c][l].data;
        endif;
        Invalidate(c, l);
        if FIX_WRITEBACK_SNOOPED & cores[c][l].writeback = HELD then
          cores[c][l].writeback := TAKEN;
        endif;
      endif;

    case UPG:
      if message.result != DONE then
        Error "upgrade completed with data";
      endif;
      if requester then
        if cores[c][l].state = I then
          -- only without the fix: the core writes into its stale copy
          cores[c][l].data := memory[l];
        endif;
        cores[c][l].state := M;
        cores[c][l].requesting := false;
        undefine cores[c][l].command;
      else
        Invalidate(c, l);
      endif;

    case WB:
      if requester then
        cores[c][l].requesting := false;
        undefine cores[c][l].command;
        if FIX_WRITEBACK_SNOOPED & message.result = INTERVENTION
           & cores[c][l].writeback = HELD then
          cores[c][l].writeback := TAKEN;
        endif;
      endif;

    case DMA_RD:
    endswitch;
  endif;
end;

procedure CorePull(c : Core; message : Message; var value : Value);
var l : Line;
begin
  l := message.line;
  if cores[c][l].supplying then
    value := cores[c][l].supplyData;
    cores[c][l].supplying := false;
    undefine cores[c][l].supplyData;
  elsif cores[c][l].state = M then
    value := cores[c][l].data;
  elsif cores[c][l].writeback != EMPTY then
    value := cores[c][l].writebackData;
    if cores[c][l].writeback = TAKEN | message.command = WB then
      cores[c][l].writeback := EMPTY;
      undefine cores[c][l].writebackData;
    endif;
  else
    Error "pull of a line that the core does not hold";
  endif;

  -- A DMA read leaves the line in M, so the core may store between the
  -- combined response and the pull, and the read returns the newer data.
  if message.command = DMA_RD then
    assert value = latest[l] "DMA read of a stale line";
  endif;
end;

procedure CoreFill(c : Core; message : Message);
var l : Line;
begin
  l := message.line;
  if !cores[c][l].awaitingFill | message.source != c then
    Error "fill without a request";
  endif;
  cores[c][l].state := cores[c][l].fillState;
  cores[c][l].data := message.value;
  cores[c][l].awaitingFill := false;
  cores[c][l].requesting := false;
  undefine cores[c][l].fillState;
  undefine cores[c][l].command;
end;

-- Fills leave in four beats, and the transaction completes once the last
-- beat is out, so the core installs before any later snoop of the line.
procedure Deliver(e : Entry; value : Value);
var message : Message;
begin
  switch tracker[e].command
  case RD, RDX:
    message := Compose(e, FILL);
    message.value := value;
    CoreFill(tracker[e].source, message);
  case DMA_RD:
  else
    Error "read data for a transaction that reads nothing";
  endswitch;
  Complete(e);
end;

-- Start

startstate "reset"
  undefine cores;
  undefine reply;
  undefine tracker;
  undefine order;
  undefine dma;

  for c : Core do
    for l : Line do
      cores[c][l].state := I;
      cores[c][l].requesting := false;
      cores[c][l].buffered := false;
      cores[c][l].awaitingFill := false;
      cores[c][l].answered := false;
      cores[c][l].writeback := EMPTY;
      cores[c][l].supplying := false;
      reply[c][l].valid := false;
    endfor;
  endfor;

  for e : Entry do
    tracker[e].valid := false;
  endfor;

  for l : Line do
    order[l].count := 0;
    memory[l] := 0;
    latest[l] := 0;
  endfor;

  dma.buffered := false;
  dma.outstanding := 0;
endstartstate;

-- Core activity

ruleset c : Core; l : Line do

  rule "core stores"
    (cores[c][l].state = E | cores[c][l].state = M) & !cores[c][l].answered
  ==>
  begin
    cores[c][l].state := M;
    cores[c][l].data := 1 - cores[c][l].data;
    latest[l] := cores[c][l].data;
  endrule;

  rule "core drops a clean line"
    (cores[c][l].state = S | cores[c][l].state = E) & !cores[c][l].answered
  ==>
  begin
    Invalidate(c, l);
  endrule;

  rule "core evicts a dirty line"
    cores[c][l].state = M & !cores[c][l].answered
    & cores[c][l].writeback = EMPTY & !cores[c][l].requesting
  ==>
  begin
    cores[c][l].writeback := HELD;
    cores[c][l].writebackData := cores[c][l].data;
    Invalidate(c, l);
    cores[c][l].requesting := true;
    cores[c][l].buffered := true;
    cores[c][l].command := WB;
  endrule;

  rule "core sends the writeback again"
    cores[c][l].writeback = HELD & !cores[c][l].requesting
  ==>
  begin
    cores[c][l].requesting := true;
    cores[c][l].buffered := true;
    cores[c][l].command := WB;
  endrule;

  ruleset command : Command do
    rule "core requests"
      !cores[c][l].requesting & cores[c][l].writeback != HELD
      & ((command = UPG & cores[c][l].state = S)
         | ((command = RD | command = RDX) & cores[c][l].state = I))
    ==>
    begin
      cores[c][l].requesting := true;
      cores[c][l].buffered := true;
      cores[c][l].command := command;
    endrule;
  endruleset;

endruleset;

-- DMA port

ruleset l : Line; command : Command do
  rule "DMA port requests a line"
    (command = DMA_RD | command = DMA_WR)
    & !dma.buffered & dma.outstanding < DMA_LIMIT
  ==>
  begin
    dma.buffered := true;
    dma.command := command;
    dma.line := l;
  endrule;
endruleset;

-- Arbiter and tracker

ruleset c : Core; l : Line do
  rule "grant a core request"
    cores[c][l].buffered & FreeEntries() > 0
  ==>
  begin
    cores[c][l].buffered := false;
    Allocate(c, cores[c][l].command, l);
  endrule;
endruleset;

rule "grant the DMA queue"
  dma.buffered & FreeEntries() > 0
==>
begin
  dma.buffered := false;
  dma.outstanding := dma.outstanding + 1;
  Allocate(CORE_COUNT, dma.command, dma.line);
  undefine dma.command;
  undefine dma.line;
endrule;

-- Snoop, answers and combined response

-- A snoop reaches every core in the same cycle. At most one core is busy
-- (busy = CORE_COUNT means none), which is enough to reach every retry.
ruleset l : Line; busy : Source do
  rule "snoop the head of a line"
    order[l].count > 0 & tracker[order[l].slot[0]].phase = WAITING
    & (busy = CORE_COUNT
       | MayRetry(busy, Compose(order[l].slot[0], SNOOP)))
  ==>
  var e : Entry;
  var message : Message;
  begin
    e := order[l].slot[0];
    tracker[e].phase := SNOOPED;
    message := Compose(e, SNOOP);
    for c : Core do
      CoreSnoop(c, message, c = busy);
    endfor;
  endrule;
endruleset;

ruleset l : Line do

  rule "combine the answers"
    order[l].count > 0 & tracker[order[l].slot[0]].phase = SNOOPED
  ==>
  var e : Entry;
  var command : Command;
  var source : Source;
  var result : Kind;
  var shared : boolean;
  var dirty : boolean;
  var supplier : Core;
  var becomesRdx : boolean;
  var message : Message;
  begin
    e := order[l].slot[0];
    command := tracker[e].command;
    source := tracker[e].source;
    becomesRdx := false;
    for c : Core do
      assert reply[c][l].valid "combined response before every answer";
    endfor;

    -- combine in priority order
    dirty := false;
    for c : Core do
      if !dirty & reply[c][l].answer = DIRTY
         & ((command = WB & c = source) | (command != WB & c != source)) then
        dirty := true;
        supplier := c;
      endif;
    endfor;

    if exists c : Core do reply[c][l].answer = RETRY endexists then
      if tracker[e].retries = RETRY_LIMIT then
        result := FAILED;
      else
        result := RESP_RETRY;
        tracker[e].retries := tracker[e].retries + 1;
      endif;
    elsif FIX_UPGRADE_MISS_AS_RDX & command = UPG & reply[source][l].answer = MISS then
      result := RESP_RETRY;
      becomesRdx := true;
    elsif !FIX_UPGRADE_MISS_AS_RDX & command = UPG then
      result := DONE;
    elsif !FIX_WRITEBACK_SNOOPED & command = WB then
      result := INTERVENTION;
      supplier := source;
    elsif dirty then
      result := INTERVENTION;
    elsif command = WB | command = UPG then
      result := DONE;
    else
      result := MEMORY;
    endif;

    shared := exists c : Core do
      c != source
      & (reply[c][l].answer = CLEAN
         | (!FIX_SHARED_FROM_CLEAN_ONLY & reply[c][l].answer = DIRTY))
    endexists;

    message := Compose(e, RESPONSE);
    message.result := result;
    message.shared := shared;
    for c : Core do
      reply[c][l].valid := false;
      undefine reply[c][l].answer;
      CoreResponse(c, message);
    endfor;

    if becomesRdx then
      tracker[e].command := RDX;
    endif;

    switch result
    case FAILED, DONE:
      Complete(e);

    case RESP_RETRY:
      tracker[e].phase := WAITING;

    case INTERVENTION:
      if command = DMA_WR then
        tracker[e].data := 1 - latest[l];
        latest[l] := tracker[e].data;
      endif;
      tracker[e].supplier := supplier;
      tracker[e].phase := PULLING;

    case MEMORY:
      switch command
      case RD, RDX, DMA_RD:
        -- The read is issued only now, after the combined response.
        assert memory[l] = latest[l] "memory read of a stale line";
        tracker[e].readOutstanding := true;
        tracker[e].phase := READING;
      case DMA_WR:
        tracker[e].data := 1 - latest[l];
        latest[l] := tracker[e].data;
        tracker[e].phase := WRITING;
      else
        Error "memory response for a transaction that moves no data";
      endswitch;
    endswitch;
  endrule;

  -- The pull and the four data beats are one step, because the core drives
  -- exactly the data that it holds when the pull arrives.
  rule "pull the dirty line"
    order[l].count > 0 & tracker[order[l].slot[0]].phase = PULLING
  ==>
  var e : Entry;
  var value : Value;
  begin
    e := order[l].slot[0];
    CorePull(tracker[e].supplier, Compose(e, PULL), value);

    switch tracker[e].command
    case RD, RDX, DMA_RD:
      Deliver(e, value);
    case WB:
      tracker[e].data := value;
      tracker[e].phase := WRITING;
    case DMA_WR:
      -- the write covers the whole line, so the merge keeps only DMA bytes
      tracker[e].phase := WRITING;
    else
      Error "pulled data for an upgrade";
    endswitch;
  endrule;

endruleset;

-- Memory

ruleset e : Entry do

  rule "memory returns read data"
    tracker[e].valid & tracker[e].readOutstanding
  ==>
  begin
    tracker[e].readOutstanding := false;
    tracker[e].readValue := memory[tracker[e].line];
    if !tracker[e].ordered then
      Release(e);
    elsif tracker[e].phase = READING then
      Deliver(e, tracker[e].readValue);
    endif;
  endrule;

  rule "memory takes a write"
    tracker[e].valid & tracker[e].ordered & tracker[e].phase = WRITING
  ==>
  begin
    memory[tracker[e].line] := tracker[e].data;
    Complete(e);
  endrule;

endruleset;

-- Properties

-- A core between its answer and the combined response still shows its old
-- state, although every core takes the response in the same cycle, so the
-- copy invariants leave such a core out.

function Settled(c : Core; l : Line) : boolean;
begin
  return !cores[c][l].answered;
end;

invariant "at most one owner, and no sharer beside it"
  forall l : Line do forall c : Core do
    (Settled(c, l) & (cores[c][l].state = E | cores[c][l].state = M))
    -> forall d : Core do
         d = c | !Settled(d, l) | cores[d][l].state = I
       endforall
  endforall endforall;

invariant "every valid copy holds the latest value"
  forall l : Line do forall c : Core do
    (Settled(c, l) & cores[c][l].state != I) -> cores[c][l].data = latest[l]
  endforall endforall;

invariant "a clean copy means memory is current"
  forall l : Line do forall c : Core do
    (Settled(c, l) & (cores[c][l].state = S | cores[c][l].state = E))
    -> memory[l] = latest[l]
  endforall endforall;

invariant "a held writeback holds the latest value"
  forall l : Line do forall c : Core do
    (Settled(c, l) & cores[c][l].writeback = HELD)
    -> cores[c][l].writebackData = latest[l]
  endforall endforall;

invariant "no store is lost"
  forall l : Line do
    (order[l].count = 0
     & forall c : Core do
         cores[c][l].state != M & cores[c][l].writeback = EMPTY
         & !cores[c][l].supplying
       endforall)
    -> memory[l] = latest[l]
  endforall;

invariant "one transaction per line past its snoop"
  forall e : Entry do
    (tracker[e].valid & tracker[e].ordered & tracker[e].phase != WAITING)
    -> order[tracker[e].line].slot[0] = e
  endforall;

liveness "the tracker drains"
  forall e : Entry do !tracker[e].valid endforall;
