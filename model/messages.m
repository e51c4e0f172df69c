-- Adjacency resolver message model

const
  ENTRIES: 2;
  LOOKUPS: 2;
  DEPTH: 2;
  VERSIONS: 2;

  -- Each run checks one case: 0 lookups with a core reset first, 1 lookups
  -- with a mem reset first, 2 lookups and invalidates with either first.
  RUN_CASE: 0;

  -- resets of each domain in a run, 0 for no bound
  CORE_RESETS: 0;
  MEM_RESETS: 0;

  -- The install operation checks match(e) of whatever allocation holds e when
  -- it writes. Set FREE_AFTER_INSTALL false to free the entry at the end of
  -- the walk alone, which lets a reallocated entry pass that check.
  FREE_AFTER_INSTALL: true;

  -- The FIFOs take the far view one edge after the memory side's drain
  -- start does (HELD_STAGE), and the own reset clears the far view
  -- synchronizer. With FAR_RESET_VALUE true the own reset sets it instead,
  -- so a side that its own reset holds meets the clear term at its second
  -- edge, while the far side may still run.
  HELD_STAGE: true;
  FAR_RESET_VALUE: false;

  -- Reset rules: 3 the grade, whose logic takes each reset as the port
  -- asserts, 4 the logic takes it at an own edge through the assertion
  -- synchronizer, while the port gates close at once.
  RULES: 3;

  -- Rules 3: a reset may assert within the setup window of an own edge at
  -- which a FIFO side of its domain moves. The word being written is then
  -- written, left as it was or mixed, and the binary pointer and its Gray
  -- register each step or hold. Rules 4 need no such rule here, because
  -- only the assertion synchronizer's first stage takes the reset in its
  -- setup window, which moves the edge at which the logic takes it, and
  -- this model lets that come at any time after the port.
  WINDOW: false;


type
  Entry: 0..ENTRIES-1;
  Order: 0..LOOKUPS-1;
  Count: 0..LOOKUPS;
  Version: 0..VERSIONS-1;
  Data: 0..VERSIONS;
  Ptr: 0..2*DEPTH-1;
  Slot: 0..DEPTH-1;
  Fifo: enum { REQ, FILL };
  Side: enum { WR, RD };
  Domain: enum { CORE, MEM };
  Phase: enum { V_OFF, V_RESET, V_EARLY, V_SETTLED };
  Resets: 0..3;
  Store: enum { WRITTEN, MIXED, UNWRITTEN };

  -- Gen 2 marks a message of an allocation that a core reset has dropped.
  Gen: 0..2;

  Word: record
    entry: Entry;
    gen: Gen;
    data: Data;
    mixed: boolean;
  end;

  -- the binary pointer, the pointer that the Gray register gives the far
  -- side, and the far pointer as seen here
  FifoSide: record
    ptr: Ptr;
    code: Ptr;
    far_ptr: Ptr;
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
  -- reset views: phase of the own view and the far view as seen here
  phase: array [Domain] of Phase;
  seen: array [Domain] of boolean;
  far_held: array [Domain] of boolean;
  lagging: array [Domain] of boolean;
  owed: array [Domain] of boolean;
  resets: array [Domain] of Resets;
  core_sweep: boolean;

  -- rules 4: the port has asserted and the logic has not yet taken it
  pending: array [Domain] of boolean;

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


-- reset views

function other_domain(d: Domain): Domain;
begin
  if d = CORE then return MEM; else return CORE; endif;
end;

function view(d: Domain): boolean;
begin
  return phase[d] != V_OFF;
end;

function in_reset(d: Domain): boolean;
begin
  return phase[d] = V_RESET;
end;

function held(d: Domain): boolean;
begin
  return view(d) | far_held[d];
end;

function clears(d: Domain): boolean;
begin
  return held(d) & (far_held[d] | phase[d] = V_SETTLED);
end;

function reset_limit(d: Domain): Resets;
begin
  if d = CORE then return CORE_RESETS; else return MEM_RESETS; endif;
end;

function behind(d: Domain): boolean;
begin
  return !in_reset(d)
       & (seen[d] != view(other_domain(d)) | far_held[d] != seen[d]);
end;

-- The far side has taken this domain's view through both stages, or it is
-- in reset or has just left it, so that its own view outlasts its
-- synchronizer.
function far_side_sees(d: Domain): boolean;
begin
  return (seen[other_domain(d)] & far_held[other_domain(d)])
       | phase[other_domain(d)] = V_RESET | phase[other_domain(d)] = V_EARLY;
end;


-- FIFO functions

function domain_of(f: Fifo; s: Side): Domain;
begin
  if (f = REQ) = (s = WR) then return CORE; else return MEM; endif;
end;

function other(s: Side): Side;
begin
  if s = WR then return RD; else return WR; endif;
end;

function running(f: Fifo; s: Side): boolean;
begin
  return !held(domain_of(f, s));
end;

function can_write(f: Fifo): boolean;
begin
  return running(f, WR)
       & (fifo[f].side[WR].ptr + 2*DEPTH - fifo[f].side[WR].far_ptr) % (2*DEPTH) < DEPTH;
end;

function can_read(f: Fifo): boolean;
begin
  return running(f, RD) & fifo[f].side[RD].code != fifo[f].side[RD].far_ptr;
end;

-- A running far side whose view is up to date takes a step of the Gray
-- pointer at once. Any other change reaches it through "sync far pointer".
procedure step_code(f: Fifo; s: Side; next: Ptr);
var
  old: Ptr;
begin
  old := fifo[f].side[s].code;
  fifo[f].side[s].code := next;
  if running(f, other(s)) & fifo[f].side[other(s)].far_ptr = old then
    fifo[f].side[other(s)].far_ptr := next;
  endif;
end;

procedure step_ptr(f: Fifo; s: Side);
begin
  fifo[f].side[s].ptr := (fifo[f].side[s].ptr + 1) % (2*DEPTH);
  step_code(f, s, fifo[f].side[s].ptr);
end;

procedure push(f: Fifo; w: Word);
begin
  fifo[f].slot[fifo[f].side[WR].ptr % DEPTH] := w;
  fifo[f].slot[fifo[f].side[WR].ptr % DEPTH].mixed := false;
  step_ptr(f, WR);
end;

procedure pop(f: Fifo; var w: Word);
begin
  w := fifo[f].slot[fifo[f].side[RD].ptr % DEPTH];
  assert !isundefined(w.entry) "FIFO read of a word already read or flushed";
  assert !w.mixed "mixed word delivered";
  undefine fifo[f].slot[fifo[f].side[RD].ptr % DEPTH];
  step_ptr(f, RD);
end;

-- A move at an edge whose setup window holds a reset of the side's domain.
-- The word is written, left as it was or mixed, as the write enable
-- resolves bit by bit, and the pointer and its Gray register each step or
-- hold. A word read here goes to a unit that the reset clears, so it is
-- never delivered.
procedure move_in_window(f: Fifo; s: Side; var w: Word; word: Store;
                         bin_new: boolean; code_new: boolean);
var
  next: Ptr;
  i: Slot;
begin
  i := fifo[f].side[s].ptr % DEPTH;
  next := (fifo[f].side[s].ptr + 1) % (2*DEPTH);
  if s = WR & word != UNWRITTEN then
    fifo[f].slot[i] := w;
    fifo[f].slot[i].mixed := word = MIXED;
  endif;
  if !bin_new then fifo[f].side[s].ptr := next; endif;
  if !code_new then step_code(f, s, next); endif;
end;

-- A word left behind once both pointers and both views of them are 0 can't
-- be read by a correct FIFO, so it is undefined, and a read of one is an
-- error.
procedure tidy(f: Fifo);
begin
  if forall s: Side do
       fifo[f].side[s].ptr = 0 & fifo[f].side[s].code = 0
       & fifo[f].side[s].far_ptr = 0
     endforall then
    undefine fifo[f].slot;
  endif;
end;

procedure clear_side(f: Fifo; s: Side);
begin
  fifo[f].side[s].ptr := 0;
  fifo[f].side[s].code := 0;
  tidy(f);
end;

-- Clear the pointer of every side of one domain that meets its clear term
procedure clear_domain(d: Domain);
begin
  if clears(d) then
    for f: Fifo do
      for s: Side do
        if domain_of(f, s) = d then clear_side(f, s); endif;
      endfor;
    endfor;
  endif;
end;

-- A held side's far pointer synchronizer is held cleared.
procedure hold_domain(d: Domain);
begin
  for f: Fifo do
    for s: Side do
      if domain_of(f, s) = d then fifo[f].side[s].far_ptr := 0; endif;
    endfor;
    tidy(f);
  endfor;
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
  return !in_reset(CORE) & !core_sweep;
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

procedure clear_ar();
begin
  ar_valid := false;
  undefine ar_entry;
  undefine ar_gen;
end;

function hub_busy(): boolean;
begin
  return exists e: Entry do hub[e].busy endexists;
end;

function outstanding(): boolean;
begin
  return used > 0 | exists e: Entry do pmt[e].busy endexists | engine_busy;
end;

-- The PMT flush clears issued of every entry but the one whose fill is
-- being walked. The RTL keeps the engine's entry until the engine is idle,
-- but once the walk has freed the entry the flush outlasts the install,
-- which clears that bit at a later flush edge.
procedure flush_pmt();
begin
  for e: Entry do
    if !(engine_busy & !engine_walked & engine_entry = e) then
      pmt[e].issued := false;
    endif;
  endfor;
end;


startstate
begin
  for d: Domain do
    phase[d] := V_OFF;
    seen[d] := false;
    far_held[d] := false;
    lagging[d] := false;
    undefine owed[d];
    resets[d] := 0;
    pending[d] := false;
  endfor;
  core_sweep := false;
  for f: Fifo do
    for s: Side do
      fifo[f].side[s].ptr := 0;
      fifo[f].side[s].code := 0;
      fifo[f].side[s].far_ptr := 0;
    endfor;
    undefine fifo[f].slot;
  endfor;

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

  clear_ar();
  for e: Entry do clear_read(e); endfor;
  draining := false;

  version := 0;
  floor := 0;
  inval_pending := false;
  quiet := false;
  rested := false;
end;


-- A change of the far view that a domain owes may pass its synchronizer
-- unseen if the far view changes again first. Once the first flop has it,
-- the held stage takes it.
procedure far_view_changes(d: Domain);
begin
  if lagging[d] & seen[d] != owed[d] then
    lagging[d] := false;
    undefine owed[d];
  endif;
end;

-- The FIFO sides of a domain take the far view: a side that sees it rise
-- is held, with its far pointer synchronizer cleared, and clears its
-- pointer at once, and the core's PMT flushes.
procedure take_far_view(d: Domain);
begin
  far_held[d] := seen[d];
  if lagging[d] & far_held[d] = owed[d] then
    lagging[d] := false;
    undefine owed[d];
  endif;
  if far_held[d] then
    hold_domain(d);
    clear_domain(d);
    if d = CORE then
      flush_pmt();
    endif;
  endif;
end;


-- resets

-- A reset asserts in any state until its domain has used its resets. In
-- cases 0 and 1 the first reset is of the domain that the case names.
function may_reset(d: Domain): boolean;
begin
  return !quiet & !in_reset(d) & !pending[d]
       & (reset_limit(d) = 0 | resets[d] < reset_limit(d))
       & (RUN_CASE = 2
          | (RUN_CASE = 0 & (d = CORE | resets[CORE] > 0))
          | (RUN_CASE = 1 & (d = MEM | resets[MEM] > 0)));
end;

procedure count_reset(d: Domain);
begin
  if reset_limit(d) > 0 | resets[d] = 0 then
    resets[d] := resets[d] + 1;
  endif;
end;

procedure core_reset();
begin
  if !view(CORE) then far_view_changes(MEM); endif;
  phase[CORE] := V_RESET;
  seen[CORE] := FAR_RESET_VALUE;
  far_held[CORE] := FAR_RESET_VALUE;
  lagging[CORE] := false;
  undefine owed[CORE];
  hold_domain(CORE);
  core_sweep := false;

  -- lookups, results, PMT and fill engine are dropped at once
  for o: Order do clear_lookup(o); endfor;
  head := 0;
  tail := 0;
  used := 0;
  for e: Entry do
    free_entry(e);
    pmt[e].gen := 0;
  endfor;
  clear_engine();

  -- every message in flight now belongs to a dropped allocation
  for f: Fifo do
    for i: Slot do
      if !isundefined(fifo[f].slot[i].entry) then
        fifo[f].slot[i].gen := 2;
      endif;
    endfor;
  endfor;
  if ar_valid then ar_gen := 2; endif;
  for e: Entry do
    if hub[e].busy then hub[e].gen := 2; endif;
  endfor;

  -- the sweep after reset clears every tag row, so a pending invalidate is done
  cache_valid := false;
  undefine cache_data;
  if inval_pending then
    inval_pending := false;
    floor := version;
  endif;
end;

-- the hub takes the memory reset from the port
procedure hub_reset();
begin
  for e: Entry do clear_read(e); endfor;
end;

procedure mem_reset();
begin
  if !view(MEM) then far_view_changes(CORE); endif;
  phase[MEM] := V_RESET;
  seen[MEM] := FAR_RESET_VALUE;
  far_held[MEM] := FAR_RESET_VALUE;
  lagging[MEM] := false;
  undefine owed[MEM];
  hold_domain(MEM);
  clear_ar();
  draining := false;
end;

rule "core reset asserts"
  may_reset(CORE)
==>
begin
  count_reset(CORE);
  if RULES = 4 then
    pending[CORE] := true;
  else
    core_reset();
  endif;
end;

rule "mem reset asserts"
  may_reset(MEM)
==>
begin
  count_reset(MEM);
  hub_reset();
  if RULES = 4 then
    pending[MEM] := true;
  else
    mem_reset();
  endif;
end;

-- Rules 4: the logic takes the reset two or three own edges after the
-- port. Until then the port gates hold fib_ready, rw_valid, ARVALID and
-- RREADY low, and the rest of the domain runs.
ruleset d: Domain do
  rule "reset reaches the logic"
    pending[d]
  ==>
  begin
    pending[d] := false;
    if d = CORE then core_reset(); else mem_reset(); endif;
  end;
end;

-- Rules 3: a reset asserts within the setup window of an edge at which a
-- FIFO side of its domain moves.

function issue_ready(e: Entry): boolean;
begin
  return core_ready() & pmt[e].busy & !pmt[e].issued
       & (forall i: Entry do i < e -> !(pmt[i].busy & !pmt[i].issued) endforall)
       & can_write(REQ);
end;

function beat_ready(e: Entry; v: Data): boolean;
begin
  return !in_reset(MEM) & !pending[MEM] & hub[e].busy
       & (draining | can_write(FILL))
       & (v = VERSIONS | (v >= hub[e].version & v <= version));
end;

ruleset e: Entry; word: Store; bin_new: boolean; code_new: boolean do
  rule "core reset asserts in the setup window of a request write"
    RULES = 3 & WINDOW & may_reset(CORE) & issue_ready(e)
  ==>
  var w: Word;
  begin
    w.entry := e;
    w.gen := pmt[e].gen;
    undefine w.data;
    w.mixed := false;
    move_in_window(REQ, WR, w, word, bin_new, code_new);
    count_reset(CORE);
    core_reset();
  end;
end;

ruleset e: Entry; v: Data; word: Store; bin_new: boolean; code_new: boolean do
  rule "mem reset asserts in the setup window of a fill write"
    RULES = 3 & WINDOW & may_reset(MEM) & beat_ready(e, v) & !draining
  ==>
  var w: Word;
  begin
    w.entry := e;
    w.gen := hub[e].gen;
    w.data := v;
    w.mixed := false;
    move_in_window(FILL, WR, w, word, bin_new, code_new);
    count_reset(MEM);
    hub_reset();
    mem_reset();
  end;
end;

ruleset bin_new: boolean; code_new: boolean do
  rule "core reset asserts in the setup window of a fill read"
    RULES = 3 & WINDOW & may_reset(CORE)
    & core_ready() & !engine_busy & can_read(FILL)
  ==>
  var w: Word;
  begin
    move_in_window(FILL, RD, w, WRITTEN, bin_new, code_new);
    count_reset(CORE);
    core_reset();
  end;

  rule "mem reset asserts in the setup window of a request read"
    RULES = 3 & WINDOW & may_reset(MEM)
    & !in_reset(MEM) & !draining & !ar_valid & can_read(REQ)
  ==>
  var w: Word;
  begin
    move_in_window(REQ, RD, w, WRITTEN, bin_new, code_new);
    count_reset(MEM);
    hub_reset();
    mem_reset();
  end;
end;

ruleset d: Domain do
  rule "reset releases"
    in_reset(d)
  ==>
  begin
    phase[d] := V_EARLY;
    if d = CORE then
      core_sweep := true;
    endif;
  end;

  -- The view settles at least 15 own edges after it rose and falls 11 own
  -- edges after it settles. Under the clock bound each span holds at least
  -- five far edges, and the far FIFO sides take a view within four. So the
  -- far side has taken the view when it settles, and a change of the far
  -- view that is on its way at the settle is taken before the fall.
  rule "view settles"
    phase[d] = V_EARLY & far_side_sees(d) & !lagging[d]
  ==>
  begin
    phase[d] := V_SETTLED;
    if behind(d) then
      lagging[d] := true;
      owed[d] := view(other_domain(d));
    endif;
    clear_domain(d);
  end;

  -- The settled side has cleared at the first edge of its settled count.
  rule "view falls"
    phase[d] = V_SETTLED & !lagging[d]
  ==>
  begin
    phase[d] := V_OFF;
    far_view_changes(other_domain(d));
    clear_domain(d);
  end;

  -- The far view reaches a domain through one synchronizer. The memory
  -- side's drain start takes it there, and the FIFO sides, with the PMT
  -- behind the core's, one edge later through the held stage. Each group of
  -- registers takes it at one edge.
  -- The held stage takes every value of the second flop.
  rule "far view seen"
    !in_reset(d) & seen[d] != view(other_domain(d))
    & (!HELD_STAGE | far_held[d] = seen[d])
  ==>
  begin
    seen[d] := !seen[d];
    if d = MEM & seen[d] then
      -- start of a drain: every read taken before now is dropped on return
      draining := true;
    endif;
    if !HELD_STAGE then
      take_far_view(d);
    endif;
  end;

  rule "far view held"
    HELD_STAGE & !in_reset(d) & far_held[d] != seen[d]
  ==>
  begin
    take_far_view(d);
  end;
end;

-- A side clears its pointer at an edge after it meets its clear term. The
-- rules above have done so already, except for a side that the far view
-- reset value lets clear in its own reset. Without the held stage such a
-- clear by the memory side is never seen by a running core side: a core
-- edge falls between the mem edge that sets the far view synchronizer and
-- the mem edge that clears, so the core takes the view no later than its
-- pointer synchronizer takes the clear.
ruleset f: Fifo; s: Side do
  rule "fifo side clears"
    clears(domain_of(f, s)) & fifo[f].side[s].ptr != 0
    & ((domain_of(f, s) = MEM & !HELD_STAGE) -> held(CORE))
  ==>
  begin
    clear_side(f, s);
  end;

  rule "sync far pointer"
    running(f, s) & fifo[f].side[s].far_ptr != fifo[f].side[other(s)].code
  ==>
  begin
    fifo[f].side[s].far_ptr := fifo[f].side[other(s)].code;
    tidy(f);
  end;
end;

invariant "fifo holds more words than its depth"
  forall f: Fifo do
    (running(f, WR) & running(f, RD))
    -> (fifo[f].side[WR].ptr + 2*DEPTH - fifo[f].side[RD].ptr) % (2*DEPTH) <= DEPTH
  endforall;

-- The 256-cycle sweep outlasts the core view.
rule "tag sweep ends"
  core_sweep & !view(CORE)
==>
begin
  core_sweep := false;
end;


-- lookups

rule "lookup"
  !quiet & core_ready() & !pending[CORE] & used < LOOKUPS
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
  rob[head].state = L_READY & !pending[CORE]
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
  RUN_CASE = 2 & !quiet & !inval_pending & !in_reset(CORE) & version < VERSIONS - 1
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

-- The request register is folded into the write of the request FIFO. The
-- flush that clears it finds the word in the FIFO instead, which the flush
-- clears as well.
ruleset e: Entry do
  rule "issue"
    issue_ready(e)
  ==>
  var w: Word;
  begin
    w.entry := e;
    w.gen := pmt[e].gen;
    undefine w.data;
    w.mixed := false;
    push(REQ, w);
    pmt[e].issued := true;
  end;
end;

rule "request into AR register"
  !in_reset(MEM) & !draining & !ar_valid & can_read(REQ)
==>
var w: Word;
begin
  pop(REQ, w);
  ar_valid := true;
  ar_entry := w.entry;
  ar_gen := w.gen;
end;

-- An address already offered stays on ARVALID until ARREADY.
rule "ARREADY"
  !in_reset(MEM) & !pending[MEM] & ar_valid
==>
begin
  assert !hub[ar_entry].busy "second read in flight for one entry";
  hub[ar_entry].busy := true;
  hub[ar_entry].gen := ar_gen;
  hub[ar_entry].version := version;
  clear_ar();
end;

-- The hub may return any outstanding read, with the memory contents of any
-- moment since the read was accepted, and OK or a failed status.
-- Capture and check registers are folded into the write of the fill FIFO.
ruleset e: Entry; v: Data do
  rule "R beat"
    beat_ready(e, v)
  ==>
  var w: Word;
  begin
    if !draining then
      w.entry := e;
      w.gen := hub[e].gen;
      w.data := v;
      w.mixed := false;
      push(FILL, w);
    endif;
    clear_read(e);
  end;
end;

-- The count of reads in flight is not cleared by the far view, so the drain
-- ends only when every read taken before it has returned. It lasts at least
-- one edge, so the FIFO's held stage has taken the far view by then.
rule "drain ends"
  draining & !hub_busy() & !ar_valid & far_held[MEM] = seen[MEM]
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


-- Inputs and resets stop for good at some point. From then on a state that
-- is not idle must move, so a stuttering state is a deadlock. Every rule
-- left then moves a lookup, a read, a view or a drain forward.
rule "inputs stop"
  !quiet
==>
begin
  quiet := true;
end;

rule "rest"
  quiet & !outstanding() & core_ready()
  & forall d: Domain do !held(d) & !pending[d] endforall
==>
begin
  rested := !rested;
end;
