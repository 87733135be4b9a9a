-- Lock-table pipeline of one vault, clk_core edge by edge, with the quick release and the
-- direct grant to the row chains.
-- Left out: DRAM timing (an operation reads its block when it is placed and writes it at any later
-- time), plain reads, slot reuse, the header SRAM lookup and chain entries of the row chains (a
-- listed grant is placed at any time, a direct offer is taken or refused at will), flit credits,
-- the response path, and more than one core reset.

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
  Queued : 0..ENTRIES;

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

  Grant : record
    valid : boolean;
    slot  : SlotId;
  end;

  OpState : enum { UNSENT, ARRIVED, ISSUED, WAITING, LISTED, PLACED, RELEASING, RETIRED, LOST };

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
  queued      : Queued;
  list_grant  : Grant;

  -- row chains
  grant_list  : Fifo;

  -- operations and the DRAM they update
  op          : array [SlotId] of Operation;
  memory      : array [AddrId] of Value;
  writes      : array [AddrId] of Value;
  arrived     : array [Index] of Count;
  granted     : array [Index] of Count;
  placed      : array [Index] of Count;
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

-- an idle entry reads as all zeros in the RTL
function queue_length(e : Entry) : Count;
begin
  if e.busy then
    return e.count;
  endif;
  return 0;
end;

-- the table grants at the write edge
procedure grant(s : SlotId);
var i : Index;
begin
  i := index_of(op[s].address);
  assert op[s].stamp = granted[i] "entry granted out of arrival order";
  granted[i] := granted[i] + 1;
end;

-- a placed operation reads its block
procedure place(s : SlotId);
var i : Index;
begin
  i := index_of(op[s].address);
  assert op[s].stamp = placed[i] "entry placed out of arrival order";
  placed[i] := placed[i] + 1;
  op[s].state := PLACED;
  op[s].seen := memory[op[s].address];
end;

ruleset reset : boolean; direct_ready : boolean do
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
  idle       : boolean;
  direct     : boolean;
  quick      : boolean;
  release_at : Index;
  released   : SlotId;
begin
  -- quick release, decided from the registers ahead of this edge
  quick := false;
  if releases.count > 0 then
    released := releases.slot[0];
    release_at := index_of(op[released].address);
    quick := queued = 0 &
             !(issue.valid & issue.index = release_at) &
             !(compare.valid & compare.index = release_at);
  endif;
  if quick then
    assert entry_valid[release_at] "quick release of an entry that is not valid";
  endif;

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

  -- direct grant, from the bypass and the valid bit only
  direct := false;
  if compare.valid & compare.kind = ACQUIRE then
    if bypass.valid & bypass.index = compare.index then
      idle := !bypass.entry.busy;
    else
      idle := !rd_valid;
    endif;
    direct := idle & direct_ready;
  endif;

  -- queue count over all entries
  if write then
    if queue_length(current) = 0 & queue_length(updated) != 0 then
      queued := queued + 1;
    elsif queue_length(current) != 0 & queue_length(updated) = 0 then
      queued := queued - 1;
    endif;
  endif;

  -- issue, releases first, one pass a cycle; a quick release lets the acquire go too
  undefine next_pass;
  next_pass.valid := false;
  if quick then
    pop(releases);
  endif;
  if releases.count > 0 & !quick then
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

  if quick then
    entry_valid[release_at] := false;
  endif;

  if link_write then
    next_slot[link_from] := link_to;
  endif;
  if freed_next != OPS then
    undefine next_slot[freed_next];
  endif;

  -- the grant list takes last edge's grant
  if list_grant.valid then
    push(grant_list, list_grant.slot);
  endif;
  undefine list_grant;
  list_grant.valid := false;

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
    if direct then
      for k : SlotId do
        if k < grant_list.count then
          assert index_of(op[grant_list.slot[k]].address) != compare.index "direct grant beside a listed grant of its entry";
        endif;
      endfor;
      place(compare.slot);
    elsif granted_to != OPS then
      op[granted_to].state := LISTED;
      list_grant.valid := true;
      list_grant.slot := granted_to;
    endif;
  endif;

  if quick then
    op[released].state := RETIRED;
    undefine op[released].seen;
  endif;

  compare := issue;
  issue := next_pass;

  -- core reset clears the flops; the SRAM and the DRAM keep their contents
  if reset then
    for i : Index do
      entry_valid[i] := false;
      arrived[i] := 0;
      granted[i] := 0;
      placed[i] := 0;
    endfor;
    queued := 0;
    undefine list_grant;
    list_grant.valid := false;
    undefine grant_list;
    grant_list.count := 0;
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

-- the row chains place listed grants in list order, at any time
rule "row chain places a listed grant"
  !rd_unknown & grant_list.count > 0
==>
var s : SlotId;
begin
  s := grant_list.slot[0];
  assert op[s].state = LISTED "listed grant for an operation that is not listed";
  pop(grant_list);
  place(s);
end;

-- any time after its placement the block is written and the release requested
ruleset s : SlotId do
  rule "operation writes its block"
    !rd_unknown & op[s].state = PLACED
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
    undefine list_grant;
    undefine grant_list;
    sram[0].busy := b0;
    sram[1].busy := b1;
    for i : Index do
      if sram[i].busy then
        sram[i].count := 0;
      endif;
      entry_valid[i] := false;
      arrived[i] := 0;
      granted[i] := 0;
      placed[i] := 0;
    endfor;
    queued := 0;
    list_grant.valid := false;
    grant_list.count := 0;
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
  return s = LISTED | s = PLACED | s = RELEASING;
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
