-- Lock-table pipeline of one vault, clk_core edge by edge

const
  OPS     : 3;
  ADDRS   : 3;
  ENTRIES : 2;

type
  SlotId : 0..OPS-1;
  Count  : 0..OPS;
  AddrId : 0..ADDRS-1;
  Index  : 0..ENTRIES-1;
  Value  : 0..OPS;

  Entry : record
    busy  : boolean;
    owner : SlotId;
    head  : SlotId;
    tail  : SlotId;
    count : Count;
  end;

  PassKind : enum { ACQUIRE, RELEASE };

  Pass : record
    valid : boolean;
    kind  : PassKind;
    slot  : SlotId;
    index : Index;
  end;

  Bypass : record
    valid : boolean;
    index : Index;
    entry : Entry;
  end;

  Fifo : record
    count : Count;
    slot  : array [SlotId] of SlotId;
  end;

  OpState : enum { UNSENT, ARRIVED, ISSUED, WAITING, GRANTED, RELEASING, RETIRED, LOST };

  Operation : record
    state   : OpState;
    address : AddrId;
    stamp   : Count;
    seen    : Value;
  end;

var
  -- design state
  sram        : array [Index] of Entry;
  entry_valid : array [Index] of boolean;
  next_slot   : array [SlotId] of SlotId;
  issue       : Pass;
  compare     : Pass;
  rd_data     : Entry;
  rd_unknown  : boolean;
  rd_valid    : boolean;
  bypass      : Bypass;
  acquires    : Fifo;
  releases    : Fifo;

  -- operations and the DRAM they update
  op          : array [SlotId] of Operation;
  memory      : array [AddrId] of Value;
  writes      : array [AddrId] of Value;
  arrived     : array [Index] of Count;
  granted     : array [Index] of Count;
  reset_done  : boolean;

function index_of(a : AddrId) : Index;
begin
  if a = 2 then
    return 1;
  endif;
  return 0;
end;

procedure push(var f : Fifo; s : SlotId);
begin
  assert f.count < OPS "fifo overflow";
  f.slot[f.count] := s;
  f.count := f.count + 1;
end;

procedure pop(var f : Fifo);
begin
  for i : SlotId do
    if i < f.count - 1 then
      f.slot[i] := f.slot[i + 1];
    endif;
  endfor;
  f.count := f.count - 1;
  undefine f.slot[f.count];
end;

procedure make_idle(var e : Entry);
begin
  undefine e;
  e.busy := false;
end;

-- a grant leaves the table at the write edge; the operation reads its block then
procedure grant(s : SlotId);
var i : Index;
begin
  i := index_of(op[s].address);
  assert op[s].stamp = granted[i] "entry granted out of arrival order";
  granted[i] := granted[i] + 1;
  op[s].state := GRANTED;
  op[s].seen := memory[op[s].address];
end;

ruleset reset : boolean do
rule "edge"
  !rd_unknown & (!reset | !reset_done)
==>
var
  current    : Entry;
  updated    : Entry;
  write      : boolean;
  link_write : boolean;
  link_from  : SlotId;
  link_to    : SlotId;
  granted_to : Count;
  freed_next : Count;
  next_pass  : Pass;
begin
  -- compare and update, cycle c+1 of the pass in the compare stage
  write := false;
  link_write := false;
  granted_to := OPS;
  freed_next := OPS;
  undefine updated;
  if compare.valid then
    if bypass.valid & bypass.index = compare.index then
      current := bypass.entry;
    elsif rd_valid then
      current := rd_data;
    else
      make_idle(current);
    endif;
    write := true;
    if compare.kind = ACQUIRE then
      assert op[compare.slot].state = ISSUED "acquire pass for an operation that is not acquiring";
      if !current.busy then
        make_idle(updated);
        updated.busy := true;
        updated.owner := compare.slot;
        updated.count := 0;
        granted_to := compare.slot;
      else
        updated := current;
        if current.count = 0 then
          updated.head := compare.slot;
        else
          link_write := true;
          link_from := current.tail;
          link_to := compare.slot;
        endif;
        updated.tail := compare.slot;
        updated.count := current.count + 1;
      endif;
    else
      assert current.busy & current.owner = compare.slot "release pass from a slot that does not own the entry";
      assert op[compare.slot].state = RELEASING "release pass for an operation that is not releasing";
      if current.count = 0 then
        make_idle(updated);
      else
        updated := current;
        updated.owner := current.head;
        granted_to := current.head;
        freed_next := current.head;
        if current.count = 1 then
          undefine updated.head;
          undefine updated.tail;
        else
          updated.head := next_slot[current.head];
        endif;
        updated.count := current.count - 1;
      endif;
    endif;
  endif;

  -- issue, releases first, one pass a cycle
  undefine next_pass;
  next_pass.valid := false;
  if releases.count > 0 then
    next_pass.valid := true;
    next_pass.kind := RELEASE;
    next_pass.slot := releases.slot[0];
    next_pass.index := index_of(op[releases.slot[0]].address);
    pop(releases);
  elsif acquires.count > 0 then
    next_pass.valid := true;
    next_pass.kind := ACQUIRE;
    next_pass.slot := acquires.slot[0];
    next_pass.index := index_of(op[acquires.slot[0]].address);
    pop(acquires);
    op[next_pass.slot].state := ISSUED;
  endif;

  -- the edge: SRAM read of the issued pass, SRAM and flop writes of the compared one
  -- the valid bit is sampled with the SRAM, before this edge's write
  if issue.valid then
    rd_valid := entry_valid[issue.index];
    if write & compare.index = issue.index then
      rd_unknown := true;
      undefine rd_data;
    else
      rd_data := sram[issue.index];
    endif;
  else
    undefine rd_data;
    undefine rd_valid;
  endif;

  -- a freed entry clears its valid bit
  if write then
    sram[compare.index] := updated;
    entry_valid[compare.index] := updated.busy;
    bypass.valid := true;
    bypass.index := compare.index;
    bypass.entry := updated;
  else
    undefine bypass;
    bypass.valid := false;
  endif;

  if link_write then
    next_slot[link_from] := link_to;
  endif;
  if freed_next != OPS then
    undefine next_slot[freed_next];
  endif;

  -- results of the compared pass
  if compare.valid then
    if compare.kind = ACQUIRE & granted_to = OPS then
      op[compare.slot].state := WAITING;
    endif;
    if compare.kind = RELEASE then
      op[compare.slot].state := RETIRED;
      undefine op[compare.slot].seen;
    endif;
    if granted_to != OPS then
      if compare.kind = RELEASE then
        assert op[granted_to].state = WAITING "hand-over to a slot that is not waiting";
      endif;
      grant(granted_to);
    endif;
  endif;

  compare := issue;
  issue := next_pass;

  -- core reset clears the flops; the SRAM and the DRAM keep their contents
  if reset then
    for i : Index do
      entry_valid[i] := false;
      arrived[i] := 0;
      granted[i] := 0;
    endfor;
    undefine next_slot;
    undefine issue;
    issue.valid := false;
    undefine compare;
    compare.valid := false;
    undefine rd_data;
    undefine rd_valid;
    rd_unknown := false;
    undefine bypass;
    bypass.valid := false;
    undefine acquires;
    acquires.count := 0;
    undefine releases;
    releases.count := 0;
    for s : SlotId do
      if op[s].state != UNSENT & op[s].state != RETIRED then
        undefine op[s];
        op[s].state := LOST;
      endif;
    endfor;
    reset_done := true;
  endif;
end;
endruleset;

-- the operations around the table

ruleset s : SlotId; a : AddrId do
  rule "operation arrives"
    !rd_unknown & op[s].state = UNSENT &
    forall p : SlotId do p < s -> op[p].state != UNSENT endforall
  ==>
  var i : Index;
  begin
    i := index_of(a);
    op[s].state := ARRIVED;
    op[s].address := a;
    op[s].stamp := arrived[i];
    arrived[i] := arrived[i] + 1;
    push(acquires, s);
  end;
endruleset;

-- any time after its grant the block is written and the release requested
ruleset s : SlotId do
  rule "operation writes its block"
    !rd_unknown & op[s].state = GRANTED
  ==>
  begin
    assert memory[op[s].address] = op[s].seen "block changed between read and write";
    memory[op[s].address] := op[s].seen + 1;
    writes[op[s].address] := writes[op[s].address] + 1;
    op[s].state := RELEASING;
    push(releases, s);
  end;
endruleset;

-- same-edge read and write of one address returns any value
ruleset busy : boolean; owner : SlotId; head : SlotId; tail : SlotId; count : Count do
  rule "SRAM returns an undefined entry"
    rd_unknown &
    (busy | (owner = 0 & head = 0 & tail = 0 & count = 0)) &
    (count > 0 | (head = 0 & tail = 0))
  ==>
  begin
    make_idle(rd_data);
    if busy then
      rd_data.busy := true;
      rd_data.owner := owner;
      rd_data.count := count;
      if count > 0 then
        rd_data.head := head;
        rd_data.tail := tail;
      endif;
    endif;
    rd_unknown := false;
  end;
endruleset;

ruleset b0 : boolean; b1 : boolean do
  startstate "after power-up, entries left busy by an earlier run"
  begin
    undefine sram;
    undefine next_slot;
    undefine rd_data;
    undefine rd_valid;
    undefine op;
    undefine acquires;
    undefine releases;
    undefine bypass;
    undefine issue;
    undefine compare;
    sram[0].busy := b0;
    sram[1].busy := b1;
    for i : Index do
      if sram[i].busy then
        sram[i].count := 0;
      endif;
      entry_valid[i] := false;
      arrived[i] := 0;
      granted[i] := 0;
    endfor;
    issue.valid := false;
    compare.valid := false;
    bypass.valid := false;
    rd_unknown := false;
    acquires.count := 0;
    releases.count := 0;
    for s : SlotId do
      op[s].state := UNSENT;
    endfor;
    for a : AddrId do
      memory[a] := 0;
      writes[a] := 0;
    endfor;
    reset_done := false;
  end;
endruleset;

-- checks

function holds(s : OpState) : boolean;
begin
  return s = GRANTED | s = RELEASING;
end;

invariant "one owner per entry"
  forall s : SlotId do
    forall t : SlotId do
      (s != t & holds(op[s].state) & holds(op[t].state))
        -> index_of(op[s].address) != index_of(op[t].address)
    endforall
  endforall;

invariant "no add lost"
  forall a : AddrId do
    memory[a] = writes[a]
  endforall;

liveness "every arrived operation retires"
  forall s : SlotId do
    op[s].state = UNSENT | op[s].state = RETIRED | op[s].state = LOST
  endforall;
