-- Lock-table ordering protocol of one vault, at the level of messages

const
  OPS   : 3;
  LINKS : 2;
  ADDRS : 2;
  LANES : 2;

type
  OpId   : 0..OPS-1;
  LinkId : 0..LINKS-1;
  AddrId : 0..ADDRS-1;
  LaneId : 0..LANES-1;
  Count  : 0..OPS;
  Stamp  : 0..OPS;
  Value  : 0..OPS;

  MsgKind : enum { ARRIVAL, ACQUIRE, WAIT, GRANT, RELEASE, RETIRE };

  Msg : record
    kind : MsgKind;
    op   : OpId;
  end;

  Queue : record
    count : Count;
    slot  : array [OpId] of Msg;
  end;

  -- what the link and the vault know about one operation
  OpState : enum { UNSENT, HEADER, ARRIVED, ACQUIRING, WAITING, GRANTED, READ_DONE, RELEASED, RETIRED };

  Operation : record
    link     : LinkId;
    address  : AddrId;
    lane     : LaneId;
    state    : OpState;
    complete : boolean;
    stamp    : Stamp;
    seen     : Value;
  end;

  -- both addresses hash to this one entry
  Entry : record
    busy       : boolean;
    owner      : OpId;
    tag        : AddrId;
    wait_count : Count;
    waiting    : array [OpId] of OpId;
  end;

var
  op           : array [OpId] of Operation;
  lane         : array [LaneId] of Queue;
  header_order : Queue;
  acquire_port : Queue;
  release_port : Queue;
  to_op        : array [OpId] of Queue;
  to_link      : array [LinkId] of Queue;
  entry        : Entry;
  memory       : array [AddrId] of Value;
  writes       : array [AddrId] of Value;
  next_stamp   : Stamp;
  granted      : Stamp;

-- queues

procedure push(var q : Queue; kind : MsgKind; o : OpId);
begin
  assert q.count < OPS "queue overflow";
  q.slot[q.count].kind := kind;
  q.slot[q.count].op := o;
  q.count := q.count + 1;
end;

procedure pop(var q : Queue);
begin
  for i : OpId do
    if i < q.count - 1 then
      q.slot[i] := q.slot[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure remove(var q : Queue; o : OpId);
var found : boolean;
begin
  found := false;
  for i : OpId do
    if i < q.count then
      if q.slot[i].op = o then
        found := true;
      endif;
      if found & i < q.count - 1 then
        q.slot[i] := q.slot[i + 1];
      endif;
    endif;
  endfor;
  assert found "operation missing from its lane";
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

function is_owner(s : OpState) : boolean;
begin
  return s = GRANTED | s = READ_DONE;
end;

function has_written(s : OpState) : boolean;
begin
  return s = RELEASED | s = RETIRED;
end;

-- lock table

procedure grant(o : OpId);
begin
  -- every earlier header to this entry has run to its write
  for p : OpId do
    if op[p].state != UNSENT & op[p].state != HEADER & op[p].stamp < op[o].stamp then
      assert has_written(op[p].state) "entry granted out of header order";
    endif;
  endfor;
  assert op[o].stamp = granted "entry granted out of header order";
  granted := granted + 1;
  push(to_op[o], GRANT, o);
end;

procedure lock_receive(m : Msg);
begin
  switch m.kind
  case ACQUIRE:
    assert op[m.op].state = ACQUIRING "acquire from an operation that is not acquiring";
    if !entry.busy then
      entry.busy := true;
      entry.owner := m.op;
      entry.tag := op[m.op].address;
      entry.wait_count := 0;
      grant(m.op);
    else
      -- a conflict or a hash collision waits in the same queue
      entry.waiting[entry.wait_count] := m.op;
      entry.wait_count := entry.wait_count + 1;
      push(to_op[m.op], WAIT, m.op);
    endif;
  case RELEASE:
    assert entry.busy & entry.owner = m.op "release from an operation that does not own the entry";
    if entry.wait_count = 0 then
      undefine entry;
      entry.busy := false;
    else
      entry.owner := entry.waiting[0];
      entry.tag := op[entry.owner].address;
      for i : OpId do
        if i < entry.wait_count - 1 then
          entry.waiting[i] := entry.waiting[i + 1];
        endif;
      endfor;
      entry.wait_count := entry.wait_count - 1;
      undefine entry.waiting[entry.wait_count];
      grant(entry.owner);
    endif;
  else
    error "unexpected message at the lock table";
  endswitch;
end;

-- links send each packet whole and in order, on either lane

ruleset o : OpId; l : LaneId do
  rule "link sends a header"
    op[o].state = UNSENT &
    forall p : OpId do
      (p < o & op[p].link = op[o].link) -> op[p].state != UNSENT & op[p].complete
    endforall
  ==>
  begin
    op[o].state := HEADER;
    op[o].lane := l;
    op[o].complete := false;
    op[o].stamp := next_stamp;
    next_stamp := next_stamp + 1;
    push(lane[l], ARRIVAL, o);
    push(header_order, ARRIVAL, o);
  end;
endruleset;

ruleset o : OpId do
  rule "link sends the rest of the packet"
    op[o].state = HEADER & !op[o].complete
  ==>
  begin
    op[o].complete := true;
  end;
endruleset;

-- ingress takes whole packets in header-arrival order across both lanes

rule "ingress sends an acquire"
  header_order.count > 0 & op[header_order.slot[0].op].complete
==>
  var o : OpId;
  begin
    o := header_order.slot[0].op;
    switch header_order.slot[0].kind
    case ARRIVAL:
      assert op[o].state = HEADER "arrival of an operation already taken";
      pop(header_order);
      remove(lane[op[o].lane], o);
      op[o].state := ACQUIRING;
      push(acquire_port, ACQUIRE, o);
    else
      error "unexpected message at ingress";
    endswitch;
  end;

-- lock table, one pass at a time, releases first

rule "lock table takes a release"
  release_port.count > 0
==>
begin
  lock_receive(release_port.slot[0]);
  pop(release_port);
end;

rule "lock table takes an acquire"
  acquire_port.count > 0 & release_port.count = 0
==>
begin
  lock_receive(acquire_port.slot[0]);
  pop(acquire_port);
end;

-- operation

ruleset o : OpId do
  rule "operation receives"
    to_op[o].count > 0
  ==>
  begin
    switch to_op[o].slot[0].kind
    case WAIT:
      assert op[o].state = ACQUIRING "wait for an operation that is not acquiring";
      op[o].state := WAITING;
    case GRANT:
      assert op[o].state = ACQUIRING | op[o].state = WAITING "grant for an operation that is not acquiring";
      op[o].state := GRANTED;
    else
      error "unexpected message at an operation";
    endswitch;
    pop(to_op[o]);
  end;

  rule "operation reads its block"
    op[o].state = GRANTED
  ==>
  begin
    op[o].seen := memory[op[o].address];
    op[o].state := READ_DONE;
  end;

  -- the write beat leaves, then the release and the response
  rule "operation writes its block"
    op[o].state = READ_DONE
  ==>
  begin
    assert memory[op[o].address] = op[o].seen "block changed between read and write";
    memory[op[o].address] := op[o].seen + 1;
    writes[op[o].address] := writes[op[o].address] + 1;
    op[o].state := RELEASED;
    undefine op[o].seen;
    push(release_port, RELEASE, o);
    push(to_link[op[o].link], RETIRE, o);
  end;
endruleset;

-- link

ruleset k : LinkId do
  rule "link receives"
    to_link[k].count > 0
  ==>
  var o : OpId;
  begin
    o := to_link[k].slot[0].op;
    switch to_link[k].slot[0].kind
    case RETIRE:
      assert op[o].link = k & op[o].state = RELEASED "retire for an operation the link is not waiting for";
      op[o].state := RETIRED;
    else
      error "unexpected message at a link";
    endswitch;
    pop(to_link[k]);
  end;
endruleset;

rule "all retired"
  forall o : OpId do op[o].state = RETIRED endforall
==>
begin
end;

-- every mix of links and addresses over the three operations

ruleset k0 : LinkId; k1 : LinkId; k2 : LinkId; a0 : AddrId; a1 : AddrId; a2 : AddrId do
  startstate "operations"
  begin
    undefine op;
    undefine lane;
    undefine header_order;
    undefine acquire_port;
    undefine release_port;
    undefine to_op;
    undefine to_link;
    undefine entry;
    op[0].link := k0;
    op[1].link := k1;
    op[2].link := k2;
    op[0].address := a0;
    op[1].address := a1;
    op[2].address := a2;
    for o : OpId do
      op[o].state := UNSENT;
      to_op[o].count := 0;
    endfor;
    for l : LaneId do
      lane[l].count := 0;
    endfor;
    for k : LinkId do
      to_link[k].count := 0;
    endfor;
    header_order.count := 0;
    acquire_port.count := 0;
    release_port.count := 0;
    entry.busy := false;
    for a : AddrId do
      memory[a] := 0;
      writes[a] := 0;
    endfor;
    next_stamp := 0;
    granted := 0;
  end;
endruleset;

-- checks

invariant "one owner per entry"
  forall o : OpId do
    forall p : OpId do
      (o != p & is_owner(op[o].state)) -> !is_owner(op[p].state)
    endforall
  endforall;

invariant "owner holds the entry"
  forall o : OpId do
    is_owner(op[o].state) -> (entry.busy & entry.owner = o & entry.tag = op[o].address)
  endforall;

invariant "no add lost"
  forall a : AddrId do
    memory[a] = writes[a]
  endforall;

invariant "one link's operations to one address run in arrival order"
  forall o : OpId do
    forall p : OpId do
      (p < o & op[p].link = op[o].link & op[p].address = op[o].address &
       (is_owner(op[o].state) | has_written(op[o].state)))
        -> has_written(op[p].state)
    endforall
  endforall;

liveness "every operation retires"
  forall o : OpId do op[o].state = RETIRED endforall;
