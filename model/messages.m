-- Adjacency resolver message model

const
  ENTRIES: 2;
  LOOKUPS: 2;
  DEPTH: 1;
  VERSIONS: 2;

  -- Each run checks one case to stay under five minutes: 0 core reset,
  -- 1 mem reset, 2 invalidates with no reset.
  RUN_CASE: 0;

  -- The install operation checks match(e) of whatever allocation holds e when
  -- it writes. Set FREE_AFTER_INSTALL false to free the entry at the end of
  -- the walk alone, which lets a reallocated entry pass that check.
  FREE_AFTER_INSTALL: true;

  -- A side raises done one edge after it clears its pointer, so the far
  -- pointer synchronizer has settled by the time the far done is seen. Set
  -- DONE_AFTER_CLEAR false to raise done at the edge of the clear.
  DONE_AFTER_CLEAR: true;


type
  Entry: 0..ENTRIES-1;
  Order: 0..LOOKUPS-1;
  Count: 0..LOOKUPS;
  Version: 0..VERSIONS-1;
  Data: 0..VERSIONS;
  Gen: 0..1;
  Ptr: 0..2*DEPTH-1;
  Slot: 0..DEPTH-1;
  Fifo: enum { REQ, FILL };
  Side: enum { WR, RD };

  Word: record
    entry: Entry;
    gen: Gen;
    data: Data;
  end;

  FifoSide: record
    stop: boolean;
    done: boolean;
    cleared: boolean;
    ptr: Ptr;
    far_ptr: Ptr;
    far_ptr_stale: boolean;
    far_stop: boolean;
    far_done: boolean;
  end;

  FifoState: record
    side: array [Side] of FifoSide;
    slot: array [Slot] of Word;
  end;

  LookupState: enum { L_FREE, L_WAIT, L_READY };

  Lookup: record
    state: LookupState;
    entry: Entry;
    data: Data;
    need: Version;
  end;

  PmtEntry: record
    busy: boolean;
    match: boolean;
    issued: boolean;
    gen: Gen;
  end;

  Read: record
    busy: boolean;
    gen: Gen;
    version: Version;
  end;

var
  -- domains and far-reset views
  core_rst: boolean;
  core_sweep: boolean;
  mem_rst: boolean;
  core_sees_mem_rst: boolean;
  mem_sees_core_rst: boolean;

  fifo: array [Fifo] of FifoState;

  -- core side
  rob: array [Order] of Lookup;
  head: Order;
  tail: Order;
  used: Count;
  pmt: array [Entry] of PmtEntry;
  cache_valid: boolean;
  cache_data: Version;

  engine_busy: boolean;
  engine_entry: Entry;
  engine_data: Data;
  engine_installable: boolean;
  engine_installed: boolean;
  engine_walked: boolean;

  -- memory side and hub
  ar_valid: boolean;
  ar_entry: Entry;
  ar_gen: Gen;
  hub: array [Entry] of Read;
  draining: boolean;

  -- software and checks
  version: Version;
  floor: Version;
  inval_pending: boolean;
  quiet: boolean;
  rested: boolean;
  core_reset_used: boolean;
  mem_reset_used: boolean;


-- FIFO functions

function core_side(f: Fifo): Side;
begin
  if f = REQ then return WR; else return RD; endif;
end;

function mem_side(f: Fifo): Side;
begin
  if f = REQ then return RD; else return WR; endif;
end;

function other(s: Side): Side;
begin
  if s = WR then return RD; else return WR; endif;
end;

function own_reset(f: Fifo; s: Side): boolean;
begin
  if s = core_side(f) then return core_rst; else return mem_rst; endif;
end;

function far_reset_seen(f: Fifo; s: Side): boolean;
begin
  if s = core_side(f) then return core_sees_mem_rst; else return mem_sees_core_rst; endif;
end;

function cause(f: Fifo; s: Side): boolean;
begin
  return own_reset(f, s) | far_reset_seen(f, s);
end;

-- A side gives and takes nothing from the edge at which it sees a cause.
function running(f: Fifo; s: Side): boolean;
begin
  return !fifo[f].side[s].stop & !cause(f, s);
end;

function can_write(f: Fifo): boolean;
begin
  return running(f, WR)
       & (fifo[f].side[WR].ptr + 2*DEPTH - fifo[f].side[WR].far_ptr) % (2*DEPTH) < DEPTH;
end;

function can_read(f: Fifo): boolean;
begin
  return running(f, RD) & fifo[f].side[RD].ptr != fifo[f].side[RD].far_ptr;
end;

-- A Gray pointer crossing between two running sides only delays the far
-- view, so it is taken at once there. Around a flush each view moves on its
-- own rule.
function steady(f: Fifo): boolean;
begin
  return running(f, WR) & running(f, RD)
       & !fifo[f].side[WR].far_ptr_stale & !fifo[f].side[RD].far_ptr_stale;
end;

procedure push(f: Fifo; w: Word);
begin
  fifo[f].slot[fifo[f].side[WR].ptr % DEPTH] := w;
  fifo[f].side[WR].ptr := (fifo[f].side[WR].ptr + 1) % (2*DEPTH);
  if steady(f) then
    fifo[f].side[RD].far_ptr := fifo[f].side[WR].ptr;
  endif;
end;

procedure pop(f: Fifo; var w: Word);
begin
  w := fifo[f].slot[fifo[f].side[RD].ptr % DEPTH];
  assert !isundefined(w.entry) "read of a slot never written";
  undefine fifo[f].slot[fifo[f].side[RD].ptr % DEPTH];
  fifo[f].side[RD].ptr := (fifo[f].side[RD].ptr + 1) % (2*DEPTH);
  if steady(f) then
    fifo[f].side[WR].far_ptr := fifo[f].side[RD].ptr;
  endif;
end;

procedure reset_fifo(f: Fifo);
begin
  for s: Side do
    fifo[f].side[s].stop := false;
    fifo[f].side[s].done := false;
    fifo[f].side[s].cleared := false;
    fifo[f].side[s].ptr := 0;
    fifo[f].side[s].far_ptr := 0;
    fifo[f].side[s].far_ptr_stale := false;
    fifo[f].side[s].far_stop := false;
    fifo[f].side[s].far_done := false;
  endfor;
  undefine fifo[f].slot;
end;


-- core functions

function pmt_free(): boolean;
begin
  return exists e: Entry do !pmt[e].busy endexists;
end;

function pmt_match(): boolean;
begin
  return exists e: Entry do pmt[e].busy & pmt[e].match endexists;
end;

function core_ready(): boolean;
begin
  return !core_rst & !core_sweep;
end;

function waiters(e: Entry): boolean;
begin
  return exists o: Order do rob[o].state = L_WAIT & rob[o].entry = e endexists;
end;

procedure clear_engine();
begin
  engine_busy := false;
  undefine engine_entry;
  undefine engine_data;
  undefine engine_installable;
  undefine engine_installed;
  undefine engine_walked;
end;

procedure free_entry(e: Entry);
begin
  pmt[e].busy := false;
  pmt[e].match := false;
  pmt[e].issued := false;
end;

procedure clear_lookup(o: Order);
begin
  rob[o].state := L_FREE;
  undefine rob[o].entry;
  undefine rob[o].data;
  undefine rob[o].need;
end;

procedure clear_read(e: Entry);
begin
  hub[e].busy := false;
  undefine hub[e].gen;
  undefine hub[e].version;
end;

function hub_busy(): boolean;
begin
  return exists e: Entry do hub[e].busy endexists;
end;

function outstanding(): boolean;
begin
  return used > 0 | exists e: Entry do pmt[e].busy endexists | engine_busy;
end;

function all_running(): boolean;
begin
  return forall f: Fifo do forall s: Side do running(f, s) endforall endforall;
end;


startstate
begin
  core_rst := false;
  core_sweep := false;
  mem_rst := false;
  core_sees_mem_rst := false;
  mem_sees_core_rst := false;
  for f: Fifo do reset_fifo(f); endfor;

  for o: Order do clear_lookup(o); endfor;
  head := 0;
  tail := 0;
  used := 0;
  for e: Entry do
    free_entry(e);
    pmt[e].gen := 0;
  endfor;
  cache_valid := false;
  undefine cache_data;
  clear_engine();

  ar_valid := false;
  undefine ar_entry;
  undefine ar_gen;
  for e: Entry do clear_read(e); endfor;
  draining := false;

  version := 0;
  floor := 0;
  inval_pending := false;
  quiet := false;
  rested := false;
  core_reset_used := false;
  mem_reset_used := false;
end;


-- FIFO side control, one edge of its own clock

function clears(f: Fifo; s: Side): boolean;
begin
  return fifo[f].side[s].stop & !fifo[f].side[s].done & fifo[f].side[s].far_stop;
end;

-- Stop rises with a cause and falls once the cause has gone and the far
-- side's done has been seen.
function next_stop(f: Fifo; s: Side): boolean;
begin
  alias x: fifo[f].side[s] do
    if cause(f, s) then
      return true;
    elsif x.stop & x.cleared & x.far_done then
      return false;
    else
      return x.stop;
    endif;
  endalias;
end;

function next_done(f: Fifo; s: Side): boolean;
begin
  alias x: fifo[f].side[s] do
    if !x.stop & next_stop(f, s) then
      return false;
    elsif clears(f, s) then
      return true;
    elsif x.done & !x.far_stop then
      return false;
    else
      return x.done;
    endif;
  endalias;
end;

ruleset f: Fifo; s: Side do
  rule "fifo side edge"
    clears(f, s)
    | next_stop(f, s) != fifo[f].side[s].stop
    | next_done(f, s) != fifo[f].side[s].done
  ==>
  var
    n_stop: boolean;
    n_done: boolean;
  begin
    n_stop := next_stop(f, s);
    n_done := next_done(f, s);

    if clears(f, s) then
      assert fifo[f].side[other(s)].stop "pointer cleared while the far side runs";
      fifo[f].side[s].ptr := 0;
      fifo[f].side[s].cleared := true;
      if fifo[f].side[other(s)].far_ptr != 0 then
        fifo[f].side[other(s)].far_ptr_stale := true;
      endif;
      if s = WR then
        undefine fifo[f].slot;
      endif;
    endif;

    if !fifo[f].side[s].stop & n_stop then
      fifo[f].side[s].cleared := false;
    endif;

    fifo[f].side[s].stop := n_stop;
    fifo[f].side[s].done := n_done;
  end;
end;

-- Each far view is updated on its own, in any order. With done raised one
-- edge after the clear, the pointer view is taken with the phase view while
-- a flush runs.
ruleset f: Fifo; s: Side do
  rule "sync far phase"
    fifo[f].side[s].far_stop != fifo[f].side[other(s)].stop
    | fifo[f].side[s].far_done != fifo[f].side[other(s)].done
    | (DONE_AFTER_CLEAR & !steady(f)
       & (fifo[f].side[s].far_ptr != fifo[f].side[other(s)].ptr
          | fifo[f].side[s].far_ptr_stale))
  ==>
  begin
    if DONE_AFTER_CLEAR then
      fifo[f].side[s].far_ptr := fifo[f].side[other(s)].ptr;
      fifo[f].side[s].far_ptr_stale := false;
    endif;
    fifo[f].side[s].far_stop := fifo[f].side[other(s)].stop;
    fifo[f].side[s].far_done := fifo[f].side[other(s)].done;
  end;

  rule "sync far pointer"
    (fifo[f].side[s].far_ptr != fifo[f].side[other(s)].ptr
     | fifo[f].side[s].far_ptr_stale)
    & (!DONE_AFTER_CLEAR | steady(f)
       | (fifo[f].side[s].far_stop = fifo[f].side[other(s)].stop
          & fifo[f].side[s].far_done = fifo[f].side[other(s)].done))
  ==>
  begin
    fifo[f].side[s].far_ptr := fifo[f].side[other(s)].ptr;
    fifo[f].side[s].far_ptr_stale := false;
  end;
end;

-- A running side never works from a pointer view older than a far clear.
invariant "fifo side runs on a stale far pointer"
  forall f: Fifo do forall s: Side do
    !(running(f, s) & fifo[f].side[s].far_ptr_stale)
  endforall endforall;

invariant "fifo holds more words than its depth"
  forall f: Fifo do
    (running(f, WR) & running(f, RD))
    -> (fifo[f].side[WR].ptr + 2*DEPTH - fifo[f].side[RD].ptr) % (2*DEPTH) <= DEPTH
  endforall;


-- resets

-- A reset asserts only after the flush of the last one has ended on both
-- sides of both FIFOs.
function settled(): boolean;
begin
  return !core_rst & !mem_rst & !core_sees_mem_rst & !mem_sees_core_rst
       & forall f: Fifo do forall s: Side do
           !fifo[f].side[s].stop & !fifo[f].side[s].done
           & fifo[f].side[s].far_stop = fifo[f].side[other(s)].stop
           & fifo[f].side[s].far_done = fifo[f].side[other(s)].done
         endforall endforall;
end;

rule "core reset asserts"
  RUN_CASE = 0 & !quiet & !core_reset_used & settled()
==>
begin
  core_reset_used := true;
  core_rst := true;
  core_sweep := false;

  -- lookups, results, PMT and fill engine are dropped at once
  for o: Order do clear_lookup(o); endfor;
  head := 0;
  tail := 0;
  used := 0;
  for e: Entry do free_entry(e); endfor;
  clear_engine();

  -- the sweep after reset clears every tag row, so a pending invalidate is done
  cache_valid := false;
  undefine cache_data;
  if inval_pending then
    inval_pending := false;
    floor := version;
  endif;
end;

-- A reset and its far view each last long enough for every FIFO side that
-- takes them to stop, or to hold done from a flush that has not ended.
function sides_stopped(core: boolean): boolean;
begin
  return forall f: Fifo do
    (core -> (fifo[f].side[core_side(f)].stop | fifo[f].side[core_side(f)].done))
    & (!core -> (fifo[f].side[mem_side(f)].stop | fifo[f].side[mem_side(f)].done))
  endforall;
end;

rule "core reset releases"
  core_rst & mem_sees_core_rst & sides_stopped(true)
==>
begin
  core_rst := false;
  core_sweep := true;
end;

-- The 256-cycle sweep outlasts the far view of the reset.
rule "tag sweep ends"
  core_sweep & !mem_sees_core_rst
==>
begin
  core_sweep := false;
end;

rule "mem sees core reset change"
  mem_sees_core_rst != core_rst & (core_rst | sides_stopped(false))
==>
begin
  mem_sees_core_rst := core_rst;

  -- start of a drain: every read taken before the reset is dropped on return
  if core_rst then
    draining := true;
  endif;
end;

rule "mem reset asserts"
  RUN_CASE = 1 & !quiet & !mem_reset_used & settled()
==>
begin
  mem_reset_used := true;
  mem_rst := true;
  ar_valid := false;
  undefine ar_entry;
  undefine ar_gen;
  for e: Entry do clear_read(e); endfor;
  draining := false;
end;

rule "mem reset releases"
  mem_rst & core_sees_mem_rst & sides_stopped(false)
==>
begin
  mem_rst := false;
end;

rule "core sees mem reset change"
  core_sees_mem_rst != mem_rst & (mem_rst | sides_stopped(true))
==>
begin
  core_sees_mem_rst := mem_rst;

  -- every read issued and not yet filled is issued again once the FIFOs run
  if mem_rst then
    for e: Entry do
      if pmt[e].busy & !(engine_busy & !engine_walked & engine_entry = e) then
        pmt[e].issued := false;
      endif;
    endfor;
  endif;
end;


-- lookups

rule "lookup"
  !quiet & core_ready() & used < LOOKUPS
  & (cache_valid | pmt_match() | pmt_free())
==>
var
  e: Entry;
begin
  alias l: rob[tail] do
    l.need := floor;
    if cache_valid then
      l.state := L_READY;
      l.data := cache_data;
    elsif pmt_match() then
      for i: Entry do
        if pmt[i].busy & pmt[i].match then e := i; endif;
      endfor;
      -- appends stop once the fill of e has been taken and found failed
      assert !(engine_busy & !engine_walked & engine_entry = e & !engine_installable)
        "append to a failed entry";
      l.state := L_WAIT;
      l.entry := e;
    else
      e := ENTRIES - 1;
      for i: Entry do
        if !pmt[ENTRIES - 1 - i].busy then e := ENTRIES - 1 - i; endif;
      endfor;
      pmt[e].busy := true;
      pmt[e].match := true;
      pmt[e].issued := false;
      pmt[e].gen := 1 - pmt[e].gen;
      l.state := L_WAIT;
      l.entry := e;
    endif;
  endalias;
  tail := (tail + 1) % LOOKUPS;
  used := used + 1;
end;

rule "result taken"
  rob[head].state = L_READY
==>
begin
  assert rob[head].data = VERSIONS | rob[head].data >= rob[head].need
    "lookup after an invalidate got data read before it";
  clear_lookup(head);
  head := (head + 1) % LOOKUPS;
  used := used - 1;
end;


-- invalidate: software updates memory, then writes INVAL

rule "software update and INVAL write"
  RUN_CASE = 2 & !quiet & !inval_pending & !core_rst & version < VERSIONS - 1
==>
begin
  version := version + 1;
  inval_pending := true;
end;

rule "invalidate takes effect"
  inval_pending & core_ready()
==>
begin
  cache_valid := false;
  undefine cache_data;
  for e: Entry do
    if pmt[e].busy then pmt[e].match := false; endif;
  endfor;
  inval_pending := false;
  floor := version;
end;


-- issue and memory side

ruleset e: Entry do
  rule "issue"
    core_ready() & pmt[e].busy & !pmt[e].issued
    & (forall i: Entry do i < e -> !(pmt[i].busy & !pmt[i].issued) endforall)
    & can_write(REQ)
  ==>
  var w: Word;
  begin
    w.entry := e;
    w.gen := pmt[e].gen;
    undefine w.data;
    push(REQ, w);
    pmt[e].issued := true;
  end;
end;

rule "request into AR register"
  !mem_rst & !draining & !ar_valid & can_read(REQ)
==>
var w: Word;
begin
  pop(REQ, w);
  ar_valid := true;
  ar_entry := w.entry;
  ar_gen := w.gen;
end;

rule "ARREADY"
  !mem_rst & ar_valid
==>
begin
  assert !hub[ar_entry].busy "second read in flight for one entry";
  hub[ar_entry].busy := true;
  hub[ar_entry].gen := ar_gen;
  hub[ar_entry].version := version;
  ar_valid := false;
  undefine ar_entry;
  undefine ar_gen;
end;

-- The hub may return any outstanding read, with the memory contents of any
-- moment since the read was accepted, and OK or a failed status.
-- Capture and check registers are folded into the write of the fill FIFO.
ruleset e: Entry; v: Data do
  rule "R beat"
    !mem_rst & hub[e].busy & (draining | can_write(FILL))
    & (v = VERSIONS | (v >= hub[e].version & v <= version))
  ==>
  var w: Word;
  begin
    if !draining then
      w.entry := e;
      w.gen := hub[e].gen;
      w.data := v;
      push(FILL, w);
    endif;
    clear_read(e);
    if draining & !hub_busy() & !ar_valid then
      draining := false;
    endif;
  end;
end;

rule "drain ends"
  draining & !hub_busy() & !ar_valid
==>
begin
  draining := false;
end;

-- fill engine and walk

rule "fill taken"
  core_ready() & !engine_busy & can_read(FILL)
==>
var w: Word;
begin
  pop(FILL, w);
  assert pmt[w.entry].busy & pmt[w.entry].issued "fill for an entry that did not ask";
  assert pmt[w.entry].gen = w.gen "fill from an earlier allocation of the entry";
  engine_busy := true;
  engine_entry := w.entry;
  engine_data := w.data;
  engine_installable := w.data != VERSIONS & pmt[w.entry].match;
  engine_installed := !engine_installable;
  engine_walked := false;
  if !engine_installable then
    pmt[w.entry].match := false;
  endif;
end;

rule "install"
  engine_busy & !engine_installed
==>
begin
  if pmt[engine_entry].busy & pmt[engine_entry].match then
    assert engine_data != VERSIONS "failed read installed";
    cache_valid := true;
    cache_data := engine_data;
    pmt[engine_entry].match := false;
  endif;
  engine_installed := true;
end;

ruleset o: Order do
  rule "walk step"
    engine_busy & !engine_walked & rob[o].state = L_WAIT & rob[o].entry = engine_entry
  ==>
  begin
    assert engine_data = VERSIONS | engine_data >= rob[o].need
      "waiter gets data read before an invalidate it follows";
    rob[o].state := L_READY;
    rob[o].data := engine_data;
    undefine rob[o].entry;
  end;
end;

rule "walk ends"
  engine_busy & !engine_walked & !waiters(engine_entry)
  & (engine_installed | !FREE_AFTER_INSTALL)
==>
begin
  free_entry(engine_entry);
  engine_walked := true;
end;

rule "fill engine idle"
  engine_busy & engine_walked & engine_installed
==>
begin
  clear_engine();
end;


-- checks

invariant "installed line older than a completed invalidate"
  (cache_valid & !inval_pending) -> cache_data >= floor;

invariant "two entries match one index"
  !(pmt[0].busy & pmt[0].match & pmt[1].busy & pmt[1].match);

invariant "waiter on a free entry"
  forall o: Order do
    rob[o].state = L_WAIT -> pmt[rob[o].entry].busy
  endforall;


-- Inputs stop for good at some point. From then on a state that is not
-- idle must move, so a stuttering state is a deadlock. Every rule left
-- then moves a lookup, a read or a flush forward.
rule "inputs stop"
  !quiet
==>
begin
  quiet := true;
end;

rule "rest"
  quiet & !outstanding() & core_ready() & !mem_rst & all_running()
==>
begin
  rested := !rested;
end;
