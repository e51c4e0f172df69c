-- Adjacency resolver pipeline cycle model

const
  ENTRIES: 2;
  ORDERS: 3;
  TAGS: 2;
  ZERO: 2;

  -- The walk frees its entry at the tail only once the install operation
  -- has cleared match(e). Set FREE_AFTER_INSTALL false to free it at the
  -- tail step alone, which lets a lookup reallocate the entry before the
  -- install writes and so pass the install's match(e) check.
  FREE_AFTER_INSTALL: true;

type
  Entry: 0..ENTRIES-1;
  Order: 0..ORDERS-1;
  Count: 0..ORDERS;
  Tag: 0..TAGS-1;
  Way: 0..1;
  Data: 0..ZERO;
  Version: 0..1;
  Kind: enum { NONE, LOOKUP, FILL, INVAL };
  FillKind: enum { OK_ISSUED, OK_NOW, FAILED };

  Row: record
    victim: Way;
    valid: array [Way] of boolean;
    tag: array [Way] of Tag;
    data: array [Way] of Data;
  end;

  Op: record
    kind: Kind;
    tag: Tag;
    order: Order;
    entry: Entry;
    data: Data;
  end;

  Stage: record
    op: Op;
    row: Row;
    hit: boolean;
    data: Data;
  end;

  PmtEntry: record
    busy: boolean;
    match: boolean;
    issued: boolean;
    filled: boolean;
    tag: Tag;
    head: Order;
    tail: Order;
    version: Version;
  end;

  RobState: enum { R_FREE, R_PIPE, R_WAIT, R_VALID };

  RobSlot: record
    state: RobState;
    tag: Tag;
    data: Data;
    need: Version;
  end;

  WalkPhase: enum { W_IDLE, W_STEP, W_LOAD, W_END };

  State: record
    row: Row;
    s1: Stage;
    s2: Stage;
    s3: Stage;
    s4: Op;
    resolve_valid: boolean;
    resolve_order: Order;
    resolve_data: Data;

    pmt: array [Entry] of PmtEntry;
    context: array [Order] of Order;

    rob: array [Order] of RobSlot;
    rob_next: Order;
    rob_head: Order;

    engine_busy: boolean;
    engine_entry: Entry;
    engine_data: Data;
    engine_tag: Tag;
    install_wanted: boolean;
    install_placed: boolean;
    install_done: boolean;
    walk: WalkPhase;
    walk_cur: Order;
    walk_next: Order;
    walk_appends: 0..8;

    inval_req: boolean;
    inval_tag: Tag;
    inval_used: boolean;
    version: array [Tag] of Version;
    inval_effect: array [Tag] of boolean;
    quiet: boolean;
    rested: boolean;
  end;

var
  st: State;


-- functions

procedure clear_op(var op: Op);
begin
  op.kind := NONE;
  undefine op.tag;
  undefine op.order;
  undefine op.entry;
  undefine op.data;
end;

procedure clear_stage(var s: Stage);
begin
  clear_op(s.op);
  undefine s.row;
  undefine s.hit;
  undefine s.data;
end;

function is_rmw(k: Kind): boolean;
begin
  return k = FILL | k = INVAL;
end;

function lookups_in_flight(): Count;
var n: Count;
begin
  n := 0;
  if st.s1.op.kind = LOOKUP then n := n + 1; endif;
  if st.s2.op.kind = LOOKUP then n := n + 1; endif;
  if st.s3.op.kind = LOOKUP then n := n + 1; endif;
  return n;
end;

function free_entries(): Count;
var n: Count;
begin
  n := 0;
  for e: Entry do
    if !st.pmt[e].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function rob_used(): Count;
var n: Count;
begin
  n := 0;
  for o: Order do
    if st.rob[o].state != R_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function way_of(r: Row; t: Tag): 0..2;
begin
  for w: Way do
    if r.valid[w] & r.tag[w] = t then return w; endif;
  endfor;
  return 2;
end;

procedure clear_entry(var p: PmtEntry);
begin
  p.busy := false;
  p.match := false;
  p.issued := false;
  p.filled := false;
  undefine p.tag;
  undefine p.head;
  undefine p.tail;
  undefine p.version;
end;

function idle(): boolean;
begin
  return rob_used() = 0 & !st.engine_busy & free_entries() = ENTRIES
       & st.s1.op.kind = NONE & st.s2.op.kind = NONE & st.s3.op.kind = NONE
       & st.s4.kind = NONE & !st.inval_req;
end;


startstate
begin
  st.row.victim := 0;
  for w: Way do
    st.row.valid[w] := false;
    undefine st.row.tag[w];
    undefine st.row.data[w];
  endfor;
  clear_stage(st.s1);
  clear_stage(st.s2);
  clear_stage(st.s3);
  clear_op(st.s4);
  st.resolve_valid := false;
  undefine st.resolve_order;
  undefine st.resolve_data;

  for e: Entry do clear_entry(st.pmt[e]); endfor;
  undefine st.context;

  for o: Order do
    st.rob[o].state := R_FREE;
    undefine st.rob[o].tag;
    undefine st.rob[o].data;
    undefine st.rob[o].need;
  endfor;
  st.rob_next := 0;
  st.rob_head := 0;

  st.engine_busy := false;
  undefine st.engine_entry;
  undefine st.engine_data;
  undefine st.engine_tag;
  st.install_wanted := false;
  st.install_placed := false;
  st.install_done := false;
  st.walk := W_IDLE;
  undefine st.walk_cur;
  undefine st.walk_next;
  st.walk_appends := 0;

  st.inval_req := false;
  undefine st.inval_tag;
  st.inval_used := false;
  for t: Tag do
    st.version[t] := 0;
    st.inval_effect[t] := false;
  endfor;
  st.quiet := false;
  st.rested := false;
end;


-- One rising edge of core_clk. The parameters are what arrives from outside
-- at this edge: a descriptor at the head of the skid buffer (tag, or TAGS
-- for none), an INVAL request from the register file, and a fill at the
-- head of the fill FIFO (entry, or ENTRIES for none) with its kind.

ruleset lookup_tag: 0..TAGS; inval_tag: 0..TAGS; fill_entry: 0..ENTRIES; fill_kind: FillKind do
rule "edge"
  (fill_entry = ENTRIES -> fill_kind = OK_ISSUED)
  & (inval_tag != TAGS -> (!st.inval_used & !st.quiet))
  & (lookup_tag != TAGS -> !st.quiet)
  & (fill_entry != ENTRIES ->
       (st.pmt[fill_entry].busy & st.pmt[fill_entry].issued & !st.pmt[fill_entry].filled
        & !st.engine_busy))
==>
var
  n: State;
  rmw_row: Row;
  w: 0..2;
  e: Entry;
  found: boolean;
  appended: boolean;
  append_entry: Entry;
  append_order: Order;
  context_write: boolean;
  context_write_address: Order;
  context_read: boolean;
  rob_writes: 0..2;
  bank_read: boolean;
  bank_write: boolean;
  placed: boolean;
begin
  n := st;
  appended := false;
  context_write := false;
  context_read := false;
  rob_writes := 0;
  bank_read := false;
  bank_write := false;

  -- write the ROB from the resolve register
  if st.resolve_valid then
    alias r: n.rob[st.resolve_order] do
      assert r.state = R_PIPE "resolve writes an order number not in flight";
      assert st.resolve_data = ZERO | st.resolve_data >= r.need
        "hit after an invalidate returns data read before it";
      r.state := R_VALID;
      r.data := st.resolve_data;
    endalias;
    rob_writes := rob_writes + 1;
    n.resolve_valid := false;
    undefine n.resolve_order;
    undefine n.resolve_data;
  endif;

  -- clear match(e) four edges after a fill install was placed
  if st.s4.kind = FILL then
    n.pmt[st.s4.entry].match := false;
    n.install_done := true;
  endif;
  clear_op(n.s4);

  -- resolve the operation in S3
  switch st.s3.op.kind
  case LOOKUP:
    if st.s3.hit then
      n.resolve_valid := true;
      n.resolve_order := st.s3.op.order;
      n.resolve_data := st.s3.data;
    else
      found := false;
      for i: Entry do
        if st.pmt[i].busy & st.pmt[i].match & st.pmt[i].tag = st.s3.op.tag then
          assert !found "two entries match one index";
          found := true;
          e := i;
        endif;
      endfor;
      if found then
        -- append to the list of e
        assert st.pmt[e].busy "append into a free entry";
        context_write := true;
        context_write_address := st.pmt[e].tail;
        n.context[st.pmt[e].tail] := st.s3.op.order;
        n.pmt[e].tail := st.s3.op.order;
        appended := true;
        append_entry := e;
        append_order := st.s3.op.order;
        n.rob[st.s3.op.order].state := R_WAIT;
        if st.engine_busy & st.engine_entry = e then
          assert st.walk_appends < 8 "walk of one entry appended to without bound";
          n.walk_appends := st.walk_appends + 1;
        endif;
      else
        -- allocate the lowest free entry
        found := false;
        for i: Entry do
          if !found & !st.pmt[i].busy then
            found := true;
            e := i;
          endif;
        endfor;
        assert found "miss finds no free entry";
        n.pmt[e].busy := true;
        n.pmt[e].match := true;
        n.pmt[e].issued := false;
        n.pmt[e].filled := false;
        n.pmt[e].tag := st.s3.op.tag;
        n.pmt[e].head := st.s3.op.order;
        n.pmt[e].tail := st.s3.op.order;
        undefine n.pmt[e].version;
        n.rob[st.s3.op.order].state := R_WAIT;
      endif;
    endif;

  case INVAL:
    rmw_row := st.s3.row;
    w := way_of(rmw_row, st.s3.op.tag);
    if w != 2 then
      rmw_row.valid[w] := false;
      undefine rmw_row.tag[w];
      undefine rmw_row.data[w];
    endif;
    assert st.row = st.s3.row "row changed between the read and the write of an invalidate";
    n.row := rmw_row;
    bank_write := true;
    for i: Entry do
      if st.pmt[i].busy & st.pmt[i].match & st.pmt[i].tag = st.s3.op.tag then
        n.pmt[i].match := false;
      endif;
    endfor;
    n.inval_effect[st.s3.op.tag] := true;

  case FILL:
    if st.pmt[st.s3.op.entry].match then
      rmw_row := st.s3.row;
      w := way_of(rmw_row, st.s3.op.tag);
      if w = 2 then
        if !rmw_row.valid[0] then
          w := 0;
        elsif !rmw_row.valid[1] then
          w := 1;
        else
          w := rmw_row.victim;
        endif;
      endif;
      rmw_row.valid[w] := true;
      rmw_row.tag[w] := st.s3.op.tag;
      rmw_row.data[w] := st.s3.op.data;
      rmw_row.victim := 1 - w;
      assert st.s3.op.data != ZERO "failed read installed";
      assert st.row = st.s3.row "row changed between the read and the write of a fill";
      n.row := rmw_row;
      bank_write := true;
    endif;
    n.s4 := st.s3.op;
  else
  endswitch;

  -- compare in S2, result into S3
  n.s3 := st.s2;
  if st.s2.op.kind = LOOKUP then
    w := way_of(st.s2.row, st.s2.op.tag);
    n.s3.hit := w != 2;
    if w != 2 then
      n.s3.data := st.s2.row.data[w];
    else
      undefine n.s3.data;
    endif;
  endif;

  -- read the bank for the operation in S1
  n.s2 := st.s1;
  if st.s1.op.kind != NONE then
    n.s2.row := st.row;
    bank_read := true;
  endif;
  assert !(bank_read & bank_write) "read and write of one bank at one edge";

  -- walk: one step every two edges, at an edge free of resolve writes
  switch st.walk
  case W_STEP:
    if !st.resolve_valid then
      alias r: n.rob[st.walk_cur] do
        assert r.state = R_WAIT "walk writes an order number that is not waiting";
        assert st.engine_data = ZERO | st.engine_data >= r.need
          "waiter gets data read before an invalidate it follows";
        r.state := R_VALID;
        r.data := st.engine_data;
      endalias;
      rob_writes := rob_writes + 1;
      if st.walk_cur != st.pmt[st.engine_entry].tail then
        context_read := true;
        assert !(context_write & context_write_address = st.walk_cur)
          "read and write of one context address at one edge";
        n.walk_next := st.context[st.walk_cur];
        n.walk := W_LOAD;
      elsif appended & append_entry = st.engine_entry then
        n.walk_next := append_order;
        n.walk := W_LOAD;
      elsif FREE_AFTER_INSTALL & st.install_wanted & !st.install_done
            & !(st.s4.kind = FILL) then
        n.walk := W_END;
      else
        clear_entry(n.pmt[st.engine_entry]);
        n.walk := W_IDLE;
        undefine n.walk_cur;
      endif;
    endif;
  case W_LOAD:
    n.walk_cur := st.walk_next;
    undefine n.walk_next;
    n.walk := W_STEP;
  case W_END:
    if appended & append_entry = st.engine_entry then
      n.walk_next := append_order;
      n.walk := W_LOAD;
    elsif st.install_done | st.s4.kind = FILL then
      clear_entry(n.pmt[st.engine_entry]);
      n.walk := W_IDLE;
      undefine n.walk_cur;
    endif;
  else
  endswitch;
  assert rob_writes <= 1 "two ROB adjacency writes at one edge";

  -- fill engine done when the walk has ended and the install has cleared match
  if st.engine_busy & n.walk = W_IDLE & (!st.install_wanted | n.install_done) then
    n.engine_busy := false;
    undefine n.engine_entry;
    undefine n.engine_data;
    undefine n.engine_tag;
    n.install_wanted := false;
    n.install_placed := false;
    n.install_done := false;
    n.walk_appends := 0;
  endif;

  -- take a fill
  if fill_entry != ENTRIES then
    alias p: st.pmt[fill_entry] do
      n.engine_busy := true;
      n.engine_entry := fill_entry;
      n.engine_tag := p.tag;
      n.pmt[fill_entry].filled := true;
      switch fill_kind
      case OK_ISSUED: n.engine_data := p.version;
      case OK_NOW:    n.engine_data := st.version[p.tag];
      case FAILED:    n.engine_data := ZERO;
      endswitch;
      n.install_wanted := fill_kind != FAILED & p.match;
      n.install_placed := false;
      n.install_done := false;
      n.walk_appends := 0;
      if !n.install_wanted then
        n.pmt[fill_entry].match := false;
      endif;
      n.walk := W_STEP;
      n.walk_cur := p.head;
    endalias;
  endif;

  -- sequencer: place at most one operation
  placed := false;
  clear_stage(n.s1);
  if st.install_wanted & !st.install_placed
     & !is_rmw(st.s1.op.kind) & !is_rmw(st.s2.op.kind) then
    n.s1.op.kind := FILL;
    n.s1.op.entry := st.engine_entry;
    n.s1.op.tag := st.engine_tag;
    n.s1.op.data := st.engine_data;
    n.install_placed := true;
    placed := true;
  endif;
  if !placed & st.inval_req & !is_rmw(st.s1.op.kind) & !is_rmw(st.s2.op.kind) then
    n.s1.op.kind := INVAL;
    n.s1.op.tag := st.inval_tag;
    n.inval_req := false;
    undefine n.inval_tag;
    placed := true;
  endif;
  if !placed & lookup_tag != TAGS
     & rob_used() < ORDERS
     & free_entries() > lookups_in_flight()
     & (st.walk = W_IDLE | st.walk = W_END)
     & !is_rmw(st.s2.op.kind) then
    n.s1.op.kind := LOOKUP;
    n.s1.op.tag := lookup_tag;
    n.s1.op.order := st.rob_next;
    assert st.rob[st.rob_next].state = R_FREE "order number reused while in flight";
    n.rob[st.rob_next].state := R_PIPE;
    n.rob[st.rob_next].tag := lookup_tag;
    n.rob[st.rob_next].need := st.inval_effect[lookup_tag] ? 1 : 0;
    n.rob_next := (st.rob_next + 1) % ORDERS;
    placed := true;
  endif;

  -- issue the lowest entry that is busy and not issued
  found := false;
  for i: Entry do
    if !found & st.pmt[i].busy & !st.pmt[i].issued then
      found := true;
      n.pmt[i].issued := true;
      n.pmt[i].version := st.version[st.pmt[i].tag];
    endif;
  endfor;

  -- head of the ROB leaves in order
  if st.rob[st.rob_head].state = R_VALID then
    n.rob[st.rob_head].state := R_FREE;
    undefine n.rob[st.rob_head].tag;
    undefine n.rob[st.rob_head].data;
    undefine n.rob[st.rob_head].need;
    n.rob_head := (st.rob_head + 1) % ORDERS;
  endif;

  -- software updates memory and writes INVAL
  if inval_tag != TAGS then
    n.version[inval_tag] := 1;
    n.inval_req := true;
    n.inval_tag := inval_tag;
    n.inval_used := true;
  endif;

  st := n;
end;
end;

-- Inputs stop for good at some point. From then on a state that is not
-- idle must move at some edge, so a stuttering state is a deadlock.
rule "inputs stop"
  !st.quiet
==>
begin
  st.quiet := true;
end;

rule "rest"
  st.quiet & idle()
==>
begin
  st.rested := !st.rested;
end;


-- checks

invariant "one tag valid in both ways"
  !(st.row.valid[0] & st.row.valid[1] & st.row.tag[0] = st.row.tag[1]);

invariant "two read-modify-writes between read and write"
  !(is_rmw(st.s2.op.kind) & is_rmw(st.s3.op.kind))
  & !(is_rmw(st.s1.op.kind) & is_rmw(st.s2.op.kind))
  & !(is_rmw(st.s1.op.kind) & is_rmw(st.s3.op.kind));

invariant "waiter with no entry busy"
  free_entries() = ENTRIES -> forall o: Order do st.rob[o].state != R_WAIT endforall;

invariant "line installed from a read older than a completed invalidate"
  forall w: Way do
    (st.row.valid[w] & st.inval_effect[st.row.tag[w]])
    -> st.row.data[w] >= 1
  endforall;

invariant "two entries match one index"
  forall i: Entry do forall j: Entry do
    (i != j & st.pmt[i].busy & st.pmt[i].match & st.pmt[j].busy & st.pmt[j].match)
    -> st.pmt[i].tag != st.pmt[j].tag
  endforall endforall;
