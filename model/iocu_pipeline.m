-- Request pipeline of the IOCU with its three tables, one rule firing per
-- core_clk cycle

const
  REQUESTER_COUNT : 1;
  LINE_COUNT : 2;
  TRANSACTION_COUNT : 2;
  SLOT_COUNT : 2;
  ENTRY_COUNT : 2;
  ROW_COUNT : 2;

  -- Each switch turns one fix off when set to false.
  FIX_COMPLETE_FORWARD : true;
  FIX_MOVE_FORWARD : true;
  FIX_STAGE4_BYPASS : true;
  FIX_ROW_IN_MATCH : true;
  FIX_SLOT_UNTIL_ENTRY : true;
  FIX_FILL_TAG : true;
  FIX_GRANT_COVERS_PIPELINE : true;

type
  Requester : 0..REQUESTER_COUNT-1;
  Line : 0..LINE_COUNT-1;
  Transaction : 0..TRANSACTION_COUNT-1;
  Slot : 0..SLOT_COUNT-1;
  Entry : 0..ENTRY_COUNT-1;
  Row : 0..ROW_COUNT-1;
  EntryChoice : 0..ENTRY_COUNT;

  -- what the transaction needs after its snoop, if it does not end with DONE
  -- or FAILED
  Kind : enum { CORE_READ, DMA_READ, WRITE };

  -- where an element sits
  Table : enum { IN_SLOT, IN_ENTRY, IN_ROW };
  Place : record
    table : Table;
    index : 0..3;
  end;

  SlotState : enum { WAITING, SNOOPED, PULLING, MEMORY_READY, ISSUING };

  -- fields that move with a transaction from table to table
  Element : record
    valid : boolean;
    transaction : Transaction;
    line : Line;
    tail : boolean;
    linked : boolean;
    successor : Slot;
  end;

  SlotRecord : record
    element : Element;
    requester : Requester;
    kind : Kind;
    state : SlotState;
    -- waiting with its link still set; cleared by the predecessor's completion
    held : boolean;
  end;

  EntryRecord : record
    element : Element;
    requester : Requester;
    kind : Kind;
    tag : Slot;
    row : Row;
  end;

  RowRecord : record
    busy : boolean;
    element : Element;
    requester : Requester;
    tag : Slot;
    coreRead : boolean;
    filled : boolean;
  end;

  -- Per cycle: one grant, one table event and one last beat at the pins.
  -- Events 0..SLOT_COUNT*4-1 are combined responses (slot, answer), then pull
  -- done per slot, memory issue per slot, fill per row, release per row, wake
  -- per slot, and last the empty event.
  GrantChoice : 0..(3*LINE_COUNT*REQUESTER_COUNT);
  EventChoice : 0..(SLOT_COUNT*4 + SLOT_COUNT + SLOT_COUNT + ROW_COUNT + ROW_COUNT + SLOT_COUNT);

var
  -- ghost view of every transaction
  live : array [Transaction] of boolean;
  transactionLine : array [Transaction] of Line;
  transactionRequester : array [Transaction] of Requester;
  snooped : array [Transaction] of boolean;
  ahead : array [Transaction] of array [Transaction] of boolean;

  stage3 : record
    valid : boolean;
    transaction : Transaction;
    requester : Requester;
    kind : Kind;
    line : Line;
  end;
  stage4 : record
    valid : boolean;
    transaction : Transaction;
    requester : Requester;
    kind : Kind;
    line : Line;
    hit : boolean;
    target : Place;
    predecessor : Transaction;
  end;

  slots : array [Slot] of SlotRecord;
  entries : array [Entry] of EntryRecord;
  rows : array [Row] of RowRecord;
  fillPending : array [Slot] of array [Requester] of boolean;

  -- memory port: the AR or AW register and the registered last beat
  issue : record
    valid : boolean;
    slot : Slot;
    entry : Entry;
    row : Row;
  end;
  lastBeat : record
    valid : boolean;
    entry : Entry;
  end;
  outstanding : array [Entry] of boolean;

-- Helpers

function MakePlace(table : Table; index : 0..3) : Place;
var place : Place;
begin
  place.table := table;
  place.index := index;
  return place;
end;

function SlotUsable(s : Slot; r : Requester) : boolean;
begin
  return !slots[s].element.valid & (!FIX_FILL_TAG | !fillPending[s][r]);
end;

function UsableCount(r : Requester) : 0..SLOT_COUNT;
var count : 0..SLOT_COUNT;
begin
  count := 0;
  for s : Slot do
    if SlotUsable(s, r) then count := count + 1; endif;
  endfor;
  return count;
end;

function PipelineCount() : 0..2;
var count : 0..2;
begin
  count := 0;
  if stage3.valid then count := count + 1; endif;
  if stage4.valid then count := count + 1; endif;
  return count;
end;

function IdBusy(e : Entry) : boolean;
begin
  return outstanding[e] | (issue.valid & issue.entry = e)
    | entries[e].element.valid;
end;

function RowFree(w : Row) : boolean;
begin
  return !rows[w].busy & !(issue.valid & slots[issue.slot].kind != WRITE
                           & issue.row = w);
end;

function ElementAt(place : Place) : Element;
begin
  switch place.table
  case IN_SLOT: return slots[place.index].element;
  case IN_ENTRY: return entries[place.index].element;
  else return rows[place.index].element;
  endswitch;
end;

function PlaceOf(t : Transaction) : Place;
var place : Place;
begin
  place := MakePlace(IN_SLOT, 0);
  for s : Slot do
    if slots[s].element.valid & slots[s].element.transaction = t then
      place := MakePlace(IN_SLOT, s);
    endif;
  endfor;
  for e : Entry do
    if entries[e].element.valid & entries[e].element.transaction = t then
      place := MakePlace(IN_ENTRY, e);
    endif;
  endfor;
  for w : Row do
    if rows[w].busy & rows[w].element.valid & rows[w].element.transaction = t then
      place := MakePlace(IN_ROW, w);
    endif;
  endfor;
  return place;
end;

-- Start

startstate "reset"
  undefine transactionLine;
  undefine transactionRequester;
  undefine ahead;
  undefine stage3;
  undefine stage4;
  undefine slots;
  undefine entries;
  undefine rows;
  undefine issue;
  undefine lastBeat;
  for t : Transaction do
    live[t] := false;
    snooped[t] := false;
  endfor;
  stage3.valid := false;
  stage4.valid := false;
  for s : Slot do
    slots[s].element.valid := false;
    for r : Requester do
      fillPending[s][r] := false;
    endfor;
  endfor;
  for e : Entry do
    entries[e].element.valid := false;
    outstanding[e] := false;
  endfor;
  for w : Row do
    rows[w].busy := false;
  endfor;
  issue.valid := false;
  lastBeat.valid := false;
endstartstate;

-- One clock cycle

-- the slot of a table event, or the row of a fill or release
function EventIndex(event : EventChoice) : 0..63;
begin
  if event < SLOT_COUNT*4 then return event / 4;
  elsif event < SLOT_COUNT*5 then return event - SLOT_COUNT*4;
  elsif event < SLOT_COUNT*6 then return event - SLOT_COUNT*5;
  elsif event < SLOT_COUNT*6 + ROW_COUNT then return event - SLOT_COUNT*6;
  elsif event < SLOT_COUNT*6 + ROW_COUNT*2 then return event - SLOT_COUNT*6 - ROW_COUNT;
  else return event - SLOT_COUNT*6 - ROW_COUNT*2;
  endif;
end;

function AnyRowFree() : boolean;
begin
  return exists w : Row do RowFree(w) endexists;
end;

function IdAvailable(e : Entry; beat : EntryChoice) : boolean;
begin
  return !IdBusy(e) | (beat = e & !(issue.valid & issue.entry = e));
end;

function GrantEnabled(grant : GrantChoice) : boolean;
var requester : Requester;
begin
  if grant = 3*LINE_COUNT*REQUESTER_COUNT then return true; endif;
  requester := (grant / 3) / LINE_COUNT;
  if !(exists u : Transaction do !live[u] endexists) then return false; endif;
  return !FIX_GRANT_COVERS_PIPELINE | UsableCount(requester) > PipelineCount();
end;

function EventEnabled(event : EventChoice; beat : EntryChoice) : boolean;
var index : 0..63;
begin
  index := EventIndex(event);
  if event < SLOT_COUNT*4 then
    return slots[index].element.valid & slots[index].state = SNOOPED;
  elsif event < SLOT_COUNT*5 then
    return slots[index].element.valid & slots[index].state = PULLING
      & (slots[index].kind = WRITE | AnyRowFree());
  elsif event < SLOT_COUNT*6 then
    return slots[index].element.valid & slots[index].state = MEMORY_READY
      & (exists e : Entry do IdAvailable(e, beat) endexists)
      & (slots[index].kind = WRITE | AnyRowFree());
  elsif event < SLOT_COUNT*6 + ROW_COUNT then
    return rows[index].busy & rows[index].coreRead & rows[index].element.valid;
  elsif event < SLOT_COUNT*6 + ROW_COUNT*2 then
    return rows[index].busy & !rows[index].coreRead & rows[index].filled;
  elsif event < SLOT_COUNT*7 + ROW_COUNT*2 then
    return slots[index].element.valid & slots[index].state = WAITING
      & !slots[index].held;
  else
    return true;
  endif;
end;

ruleset grant : GrantChoice; event : EventChoice; beat : EntryChoice do
  rule "cycle"
    (beat = ENTRY_COUNT | outstanding[beat])
    & GrantEnabled(grant) & EventEnabled(event, beat)
  ==>
  var before : record
    slots : array [Slot] of SlotRecord;
    entries : array [Entry] of EntryRecord;
    rows : array [Row] of RowRecord;
  end;
  var source : array [Transaction] of Place;
  var sourceElement : array [Transaction] of Element;
  var granting : boolean;
  var grantKind : Kind;
  var grantLine : Line;
  var grantRequester : Requester;
  var grantTransaction : Transaction;
  var found : boolean;
  var index : 0..63;
  var completes : array [Transaction] of boolean;
  var moves : array [Transaction] of boolean;
  var destination : array [Transaction] of Place;
  var wake : array [Slot] of boolean;
  var allocated : Slot;
  var waiting : boolean;
  var target : Place;
  var hit : boolean;
  var bypass : boolean;
  var hitPlace : Place;
  var hitTransaction : Transaction;
  var element : Element;
  var t : Transaction;
  var w : Row;
  var pullRow : Row;
  var issuing : boolean;
  var issueEntry : Entry;
  var issueRow : Row;
  begin
    before.slots := slots;
    before.entries := entries;
    before.rows := rows;
    for u : Transaction do
      completes[u] := false;
      moves[u] := false;
      if live[u] & exists s : Slot do slots[s].element.valid & slots[s].element.transaction = u endexists
         | exists e : Entry do entries[e].element.valid & entries[e].element.transaction = u endexists
         | exists v : Row do rows[v].busy & rows[v].element.valid & rows[v].element.transaction = u endexists then
        source[u] := PlaceOf(u);
        sourceElement[u] := ElementAt(source[u]);
      else
        undefine source[u];
        undefine sourceElement[u];
      endif;
    endfor;
    for s : Slot do
      wake[s] := false;
    endfor;
    issuing := false;
    index := EventIndex(event);

    -- a free row for a pull or a read
    found := false;
    for v : Row do
      if !found & RowFree(v) then
        pullRow := v;
        found := true;
      endif;
    endfor;

    -- decode the grant: kind, line and requester of a new transaction
    granting := grant != 3*LINE_COUNT*REQUESTER_COUNT;
    if granting then
      switch grant % 3
      case 0: grantKind := CORE_READ;
      case 1: grantKind := DMA_READ;
      else grantKind := WRITE;
      endswitch;
      grantLine := (grant / 3) % LINE_COUNT;
      grantRequester := (grant / 3) / LINE_COUNT;
      found := false;
      for u : Transaction do
        if !found & !live[u] then
          grantTransaction := u;
          found := true;
        endif;
      endfor;
    endif;

    -- last beat or write response at the pins
    if beat != ENTRY_COUNT then
      outstanding[beat] := false;
    endif;

    -- the registered last beat frees its entry, and a core read moves to its row
    if lastBeat.valid then
      element := before.entries[lastBeat.entry].element;
      assert element.valid "last beat of an entry that holds nothing";
      t := element.transaction;
      if before.entries[lastBeat.entry].kind = CORE_READ then
        moves[t] := true;
        destination[t] := MakePlace(IN_ROW, before.entries[lastBeat.entry].row);
      else
        completes[t] := true;
      endif;
    endif;

    -- the AR or AW register loaded in the last cycle: the slot moves to its entry
    if issue.valid then
      t := before.slots[issue.slot].element.transaction;
      moves[t] := true;
      destination[t] := MakePlace(IN_ENTRY, issue.entry);
    endif;

    -- the table event of this cycle
    if event < SLOT_COUNT*4 then
      t := before.slots[index].element.transaction;
      switch event % 4
      case 0:
        -- DONE or FAILED
        completes[t] := true;
      case 1:
        -- MEMORY
        slots[index].state := MEMORY_READY;
      case 2:
        -- INTERVENTION
        slots[index].state := PULLING;
      else
        -- RETRY, after which the scheduler may snoop it in any later cycle
        slots[index].state := WAITING;
        slots[index].held := false;
        snooped[t] := false;
      endswitch;
    elsif event < SLOT_COUNT*5 then
      -- pull done
      t := before.slots[index].element.transaction;
      switch before.slots[index].kind
      case WRITE:
        slots[index].state := MEMORY_READY;
      case DMA_READ:
        completes[t] := true;
      else
        moves[t] := true;
        destination[t] := MakePlace(IN_ROW, pullRow);
      endswitch;
    elsif event < SLOT_COUNT*6 then
      -- memory issue with an ID that is free, or freed at the pins now
      issuing := true;
      found := false;
      for e : Entry do
        if !found & IdAvailable(e, beat) then
          issueEntry := e;
          found := true;
        endif;
      endfor;
      assert !outstanding[issueEntry] "memory ID reused while its access is outstanding";
      if before.slots[index].kind != WRITE then
        issueRow := pullRow;
      endif;
      slots[index].state := ISSUING;
    elsif event < SLOT_COUNT*6 + ROW_COUNT then
      -- last fill beat of a core read
      completes[before.rows[index].element.transaction] := true;
    elsif event < SLOT_COUNT*6 + ROW_COUNT*2 then
      -- a DMA port frees the row of a line that it has sent
      undefine rows[index];
      rows[index].busy := false;
    elsif event < SLOT_COUNT*7 + ROW_COUNT*2 then
      -- the scheduler snoops a slot that waits without a link
      slots[index].state := SNOOPED;
      t := before.slots[index].element.transaction;
      for u : Transaction do
        assert !(u != t & live[u] & snooped[u] & !completes[u]
                 & transactionLine[u] = transactionLine[t])
          "two transactions of one line between snoop and completion";
      endfor;
      snooped[t] := true;
    endif;

    -- stage 4: allocate a slot, snooped at once or waiting
    if stage4.valid then
      found := false;
      for s : Slot do
        if !found & SlotUsable(s, stage4.requester) then
          allocated := s;
          found := true;
        endif;
      endfor;
      if !found then
        error "stage 4 finds no slot for its request";
      endif;

      waiting := stage4.hit;
      if waiting & FIX_COMPLETE_FORWARD & completes[stage4.predecessor] then
        waiting := false;
      endif;

      undefine slots[allocated];
      slots[allocated].element.valid := true;
      slots[allocated].element.transaction := stage4.transaction;
      slots[allocated].element.line := stage4.line;
      slots[allocated].element.tail := true;
      slots[allocated].element.linked := false;
      slots[allocated].requester := stage4.requester;
      slots[allocated].kind := stage4.kind;
      if waiting then
        slots[allocated].state := WAITING;
        slots[allocated].held := true;
      else
        slots[allocated].state := SNOOPED;
        slots[allocated].held := false;
        for u : Transaction do
          assert !(u != stage4.transaction & live[u] & snooped[u] & !completes[u]
                   & transactionLine[u] = stage4.line)
            "two transactions of one line between snoop and completion";
        endfor;
        snooped[stage4.transaction] := true;
      endif;
    endif;

    -- stage 3: match against all three tables and, through the bypass, stage 4
    if stage3.valid then
      hit := false;
      bypass := false;
      if FIX_STAGE4_BYPASS & stage4.valid & stage4.line = stage3.line then
        bypass := true;
        hit := true;
        hitTransaction := stage4.transaction;
        hitPlace := MakePlace(IN_SLOT, allocated);
      else
        for s : Slot do
          if before.slots[s].element.valid
             & (FIX_SLOT_UNTIL_ENTRY | before.slots[s].state != ISSUING)
             & before.slots[s].element.tail
             & before.slots[s].element.line = stage3.line then
            hit := true;
            hitPlace := MakePlace(IN_SLOT, s);
            hitTransaction := before.slots[s].element.transaction;
          endif;
        endfor;
        for e : Entry do
          if before.entries[e].element.valid & before.entries[e].element.tail
             & before.entries[e].element.line = stage3.line then
            hit := true;
            hitPlace := MakePlace(IN_ENTRY, e);
            hitTransaction := before.entries[e].element.transaction;
          endif;
        endfor;
        for v : Row do
          if FIX_ROW_IN_MATCH & before.rows[v].busy & before.rows[v].element.valid
             & before.rows[v].element.tail
             & before.rows[v].element.line = stage3.line then
            hit := true;
            hitPlace := MakePlace(IN_ROW, v);
            hitTransaction := before.rows[v].element.transaction;
          endif;
        endfor;
        if hit then
          if FIX_COMPLETE_FORWARD & completes[hitTransaction] then
            hit := false;
          elsif FIX_MOVE_FORWARD & moves[hitTransaction] then
            hitPlace := destination[hitTransaction];
          endif;
        endif;
      endif;
    endif;

    -- completions free their places and wake their successors
    for u : Transaction do
      if completes[u] then
        for f : Transaction do
          assert !(ahead[u][f] & live[f])
            "same-line transactions complete out of grant order";
        endfor;
        target := source[u];
        element := sourceElement[u];
        if element.linked then
          wake[element.successor] := true;
        endif;
        switch target.table
        case IN_SLOT:
          undefine slots[target.index];
          slots[target.index].element.valid := false;
          -- a DMA read's pulled line stays in a row until the port has sent it
          if before.slots[target.index].kind = DMA_READ
             & before.slots[target.index].state = PULLING then
            undefine rows[pullRow];
            rows[pullRow].busy := true;
            rows[pullRow].element.valid := false;
            rows[pullRow].coreRead := false;
            rows[pullRow].filled := true;
          endif;
        case IN_ENTRY:
          if before.entries[target.index].kind = DMA_READ then
            rows[before.entries[target.index].row].filled := true;
          endif;
          if !(issue.valid & issue.entry = target.index) then
            undefine entries[target.index];
            entries[target.index].element.valid := false;
          endif;
        else
          fillPending[before.rows[target.index].tag][before.rows[target.index].requester] := false;
          undefine rows[target.index];
          rows[target.index].busy := false;
        endswitch;
        live[u] := false;
        snooped[u] := false;
        undefine transactionLine[u];
        undefine transactionRequester[u];
        undefine ahead[u];
        for f : Transaction do
          if live[f] then ahead[f][u] := false; endif;
        endfor;
      endif;
    endfor;

    -- moves copy the element with its link and its tail flag
    for u : Transaction do
      if moves[u] then
        target := source[u];
        element := sourceElement[u];
        if target.table = IN_SLOT then
          w := destination[u].index;
          if destination[u].table = IN_ENTRY then
            assert !entries[w].element.valid | (lastBeat.valid & lastBeat.entry = w)
              "entry written over a transaction that still holds it";
            entries[w].element := element;
            entries[w].requester := before.slots[target.index].requester;
            entries[w].kind := before.slots[target.index].kind;
            entries[w].tag := target.index;
            if before.slots[target.index].kind != WRITE then
              entries[w].row := issue.row;
              undefine rows[issue.row];
              rows[issue.row].busy := true;
              rows[issue.row].element.valid := false;
              rows[issue.row].requester := before.slots[target.index].requester;
              rows[issue.row].tag := target.index;
              rows[issue.row].coreRead := before.slots[target.index].kind = CORE_READ;
              rows[issue.row].filled := false;
            else
              undefine entries[w].row;
            endif;
          else
            undefine rows[w];
            rows[w].busy := true;
            rows[w].element := element;
            rows[w].requester := before.slots[target.index].requester;
            rows[w].tag := target.index;
            rows[w].coreRead := true;
            rows[w].filled := false;
          endif;
          if before.slots[target.index].kind = CORE_READ then
            fillPending[target.index][before.slots[target.index].requester] := true;
          endif;
          undefine slots[target.index];
          slots[target.index].element.valid := false;
        else
          rows[destination[u].index].element := element;
          if !(issue.valid & issue.entry = target.index) then
            undefine entries[target.index];
            entries[target.index].element.valid := false;
          endif;
        endif;
      endif;
    endfor;

    -- stage 4 writes the link at its predecessor's place, or where it moves to
    if stage4.valid & waiting then
      t := stage4.predecessor;
      target := stage4.target;
      if FIX_MOVE_FORWARD & moves[t] then
        target := destination[t];
      endif;
      switch target.table
      case IN_SLOT:
        if slots[target.index].element.valid
           & slots[target.index].element.transaction = t then
          slots[target.index].element.tail := false;
          slots[target.index].element.linked := true;
          slots[target.index].element.successor := allocated;
        endif;
      case IN_ENTRY:
        if entries[target.index].element.valid
           & entries[target.index].element.transaction = t then
          entries[target.index].element.tail := false;
          entries[target.index].element.linked := true;
          entries[target.index].element.successor := allocated;
        endif;
      else
        if rows[target.index].busy & rows[target.index].element.valid
           & rows[target.index].element.transaction = t then
          rows[target.index].element.tail := false;
          rows[target.index].element.linked := true;
          rows[target.index].element.successor := allocated;
        endif;
      endswitch;
    endif;

    -- wake-ups
    for s : Slot do
      if wake[s] & slots[s].element.valid & slots[s].state = WAITING then
        slots[s].held := false;
      endif;
    endfor;

    -- memory port registers
    if issue.valid then
      outstanding[issue.entry] := true;
    endif;
    if issuing then
      issue.valid := true;
      issue.slot := index;
      issue.entry := issueEntry;
      if before.slots[index].kind != WRITE then
        issue.row := issueRow;
      else
        undefine issue.row;
      endif;
    else
      undefine issue;
      issue.valid := false;
    endif;
    if beat != ENTRY_COUNT then
      lastBeat.valid := true;
      lastBeat.entry := beat;
    else
      undefine lastBeat;
      lastBeat.valid := false;
    endif;

    -- advance stages 3 and 4
    if stage3.valid then
      stage4.valid := true;
      stage4.transaction := stage3.transaction;
      stage4.requester := stage3.requester;
      stage4.kind := stage3.kind;
      stage4.line := stage3.line;
      stage4.hit := hit;
      if hit then
        stage4.target := hitPlace;
        stage4.predecessor := hitTransaction;
      else
        undefine stage4.target;
        undefine stage4.predecessor;
      endif;
    else
      undefine stage4;
      stage4.valid := false;
    endif;

    -- grant into stage 3
    if granting then
      live[grantTransaction] := true;
      transactionLine[grantTransaction] := grantLine;
      transactionRequester[grantTransaction] := grantRequester;
      snooped[grantTransaction] := false;
      for f : Transaction do
        ahead[grantTransaction][f] := f != grantTransaction & live[f]
                                     & transactionLine[f] = grantLine;
      endfor;
      stage3.valid := true;
      stage3.transaction := grantTransaction;
      stage3.requester := grantRequester;
      stage3.kind := grantKind;
      stage3.line := grantLine;
    else
      undefine stage3;
      stage3.valid := false;
    endif;
  endrule;
endruleset;

-- Properties

invariant "a waiting slot that holds its link is the successor of a live element of its line"
  forall s : Slot do
    (slots[s].element.valid & slots[s].state = WAITING & slots[s].held)
    -> (exists f : Slot do
          slots[f].element.valid & slots[f].element.linked
          & slots[f].element.successor = s
          & slots[f].element.line = slots[s].element.line
        endexists
        | exists e : Entry do
          entries[e].element.valid & entries[e].element.linked
          & entries[e].element.successor = s
          & entries[e].element.line = slots[s].element.line
        endexists
        | exists w : Row do
          rows[w].busy & rows[w].element.valid & rows[w].element.linked
          & rows[w].element.successor = s
          & rows[w].element.line = slots[s].element.line
        endexists)
  endforall;

invariant "a core never has two reads waiting for fills under one tag"
  forall v : Row do forall w : Row do
    (v != w & rows[v].busy & rows[w].busy & rows[v].element.valid
     & rows[w].element.valid & rows[v].coreRead & rows[w].coreRead
     & rows[v].requester = rows[w].requester)
    -> rows[v].tag != rows[w].tag
  endforall endforall;

invariant "a core read in flight never shares its tag with a slot of the same core"
  forall e : Entry do forall s : Slot do
    (entries[e].element.valid & entries[e].kind = CORE_READ
     & slots[s].element.valid & slots[s].kind = CORE_READ
     & slots[s].requester = entries[e].requester)
    -> entries[e].tag != s
  endforall endforall;

liveness "the pipeline drains"
  forall u : Transaction do !live[u] endforall
  & !stage3.valid & !stage4.valid;
