-- FIFO flush and restart model

const
  -- Flush rules: 1 those of release 1.1 (stop, done and armed flags), 2 the
  -- request and acknowledge of the first grade patch, 3 the reset views of
  -- the 1.25 GHz grade, 4 the reset views with each domain's reset taken
  -- at its own edges through the assertion synchronizer.
  RULES: 3;

  -- A reset may assert within the setup window of an own edge. Rules 1 and
  -- 3 then let each register group that takes the reset without an
  -- asynchronous clear or set resolve old or new at that edge, and the word
  -- being written end mixed. Rules 4 let the assertion synchronizer's first
  -- stage resolve old or new, so that the logic may be reset for one edge
  -- alone. Not for rules 2.
  WINDOW: false;

  -- Clock order: the most edges of one clock in a row, 0 for no limit. With
  -- both at 0 the clocks interleave freely. 2 and 1 hold for every ratio
  -- below 2, with the write side on the faster clock.
  WR_RUN: 2;
  RD_RUN: 1;

  -- The fewest edges of the slower clock between two pairs of edges of the
  -- faster one, 0 for no limit: 7 at 889 ps against 1.000 ns, 3 at 800 ps.
  PAIR_GAP: 0;

  -- Words the write side offers in one run.
  WORDS: 2;

  -- Reset pulses of each domain in one run, at most 4. With ANY_RESETS set
  -- (rules 3 and 4), resets assert in any state and are not counted.
  WR_RESETS: 1;
  RD_RESETS: 1;
  ANY_RESETS: true;

  -- Rules 3 and 4: edges of the own clock after the release for which the
  -- view is held, and after which the far side has certainly seen it.
  HOLD: 24;
  SETTLE: 12;

  -- Rules 3 and 4: the FIFO takes the far view from a register one edge
  -- after the two-flop synchronizer that the units read.
  HELD_STAGE: true;

  -- Rules 3 and 4: the value to which the own reset sets the far view and
  -- that register, false as in the RTL. The first patch with reset views
  -- set them true.
  FAR_RESET: false;

  -- One crossing into each side at a time may reach its first flop one
  -- edge of the receiving clock after it changed. Set LATE false for plain
  -- synchronizers.
  LATE: true;

  -- Choices at an edge with a reset in its setup window: the lagging
  -- crossing, the word and one bit per register group. With the rule off
  -- one choice is left, which keeps the other runs as fast as before.
  LAGS: LATE ? 9 : 1;
  PICKS_1V1: (WINDOW & RULES = 1) ? LAGS * 3 * 64 - 1 : 0;
  PICKS_VIEWS: (WINDOW & RULES = 3) ? LAGS * 3 * 64 - 1 : 0;
  RESET_CHOICE: (RULES = 4) ? 1 : 0;

type
  Side: enum { WR, RD };
  Lag: enum { NONE, RST, PTR, STOP, DONE, ARMED, REQUEST, ACK, VIEW };
  Store: enum { WRITTEN, MIXED, UNWRITTEN };
  Pick1v1: 0..PICKS_1V1;
  PickViews: 0..PICKS_VIEWS;
  ResetChoice: 0..RESET_CHOICE;
  Group: 0..5;
  Ptr: 0..3;
  Slot: 0..1;
  Parity: 0..1;
  Run: 0..3;
  Gap: 0..PAIR_GAP;
  Count: 0..4;
  Edges: 0..HOLD - 1;
  Offered: 0..WORDS;

  -- A crossing: the wire into the first flop, which follows the far flop
  -- and can be passed by one edge of this clock while it settles, and the
  -- two flops. A Gray pointer crosses as one value.
  Flag: record
    wire: boolean;
    missed: boolean;
    first: boolean;
    second: boolean;
  end;

  PtrBus: record
    wire: Ptr;
    missed: boolean;
    first: Ptr;
    second: Ptr;
  end;

  Half: record
    rst_n: boolean;
    rst_first: boolean;
    rst_n_s: boolean;
    resets: Count;

    -- rules 4: the reset that the logic takes from the assertion
    -- synchronizer, and a reset taken at one edge so far
    logic_rst_n: boolean;
    short: boolean;

    -- binary pointer, and the Gray register that the far side samples
    ptr: Ptr;
    code: Ptr;
    stop: boolean;
    cleared: boolean;

    -- release 1.1
    done: boolean;
    armed: boolean;

    -- the first grade patch
    request: boolean;
    waiting: boolean;
    ack: boolean;
    again: boolean;

    -- reset view
    view: boolean;
    count: Edges;
    far_held: boolean;

    far_rst: Flag;
    far_ptr: PtrBus;
    far_stop: Flag;
    far_done: Flag;
    far_armed: Flag;
    far_request: Flag;
    far_ack: Flag;
    far_view: Flag;

    -- checks only
    own_clear: boolean;
    far_clear: boolean;
  end;

  Word: record
    seq: Parity;
    doomed: boolean;
    mixed: boolean;
  end;

var
  side: array [Side] of Half;
  slot: array [Slot] of Word;
  next_word: Parity;
  offered: Offered;
  reader_reset: boolean;
  rested: boolean;
  last_clock: Side;
  run: Run;
  gap: Gap;


-- codes

function gray(p: Ptr): Ptr;
begin
  -- the two-bit code is its own inverse
  if p = 2 then return 3; elsif p = 3 then return 2; else return p; endif;
end;

function other(s: Side): Side;
begin
  if s = WR then return RD; else return WR; endif;
end;

function resets_allowed(s: Side): Count;
begin
  if s = WR then return WR_RESETS; else return RD_RESETS; endif;
end;


-- window choices

function pick_lag(pick: 0..LAGS * 3 * 64 - 1): Lag;
var
  i: 0..9;
begin
  i := 0;
  for l: Lag do
    if i = pick % LAGS then return l; endif;
    i := i + 1;
  endfor;
  return NONE;
end;

function pick_word(pick: 0..LAGS * 3 * 64 - 1): Store;
begin
  switch (pick / LAGS) % 3
    case 0: return WRITTEN;
    case 1: return MIXED;
    else return UNWRITTEN;
  endswitch;
end;

-- a group that takes its value with the reset
function takes_new(pick: 0..LAGS * 3 * 64 - 1; group: Group): boolean;
var
  rest: 0..63;
begin
  rest := pick / (LAGS * 3);
  for i: Group do
    if i < group then rest := rest / 2; endif;
  endfor;
  return rest % 2 = 1;
end;

function views(): boolean;
begin
  return RULES >= 3;
end;

-- the reset that the side's logic takes
function logic_n(s: Side): boolean;
begin
  if RULES = 4 then return side[s].logic_rst_n; else return side[s].rst_n_s; endif;
end;


-- flow

function running(s: Side): boolean;
begin
  return logic_n(s) & !side[s].stop;
end;

function can_push(): boolean;
begin
  return running(WR) & offered < WORDS
       & (side[WR].ptr + 4 - gray(side[WR].far_ptr.second)) % 4 != 2;
end;

function can_pop(): boolean;
begin
  return running(RD) & side[RD].code != side[RD].far_ptr.second;
end;


-- wires: each follows its far flop at once, except the one left to lag

procedure settle_except(s: Side; keep: Lag);
begin
  alias h: side[s] do
    alias f: side[other(s)] do
      if !views() & keep != RST then
        h.far_rst.wire := f.rst_n_s;
        h.far_rst.missed := false;
      endif;
      if keep != PTR then
        h.far_ptr.wire := f.code;
        h.far_ptr.missed := false;
      endif;
      if RULES = 1 then
        if keep != STOP then
          h.far_stop.wire := f.stop;
          h.far_stop.missed := false;
        endif;
        if keep != DONE then
          h.far_done.wire := f.done;
          h.far_done.missed := false;
        endif;
        if keep != ARMED then
          h.far_armed.wire := f.armed;
          h.far_armed.missed := false;
        endif;
      elsif RULES = 2 then
        if keep != REQUEST then
          h.far_request.wire := f.request;
          h.far_request.missed := false;
        endif;
        if keep != ACK then
          h.far_ack.wire := f.ack;
          h.far_ack.missed := false;
        endif;
      else
        if keep != VIEW then
          h.far_view.wire := f.view;
          h.far_view.missed := false;
        endif;
      endif;
    endalias;
  endalias;
end;

procedure settle_wires(s: Side);
begin
  settle_except(s, NONE);
end;

function lag_allowed(keep: Lag): boolean;
begin
  return keep = NONE
       | (LATE & (keep = PTR
                  | (!views() & keep = RST)
                  | (RULES = 1 & (keep = STOP | keep = DONE | keep = ARMED))
                  | (RULES = 2 & (keep = REQUEST | keep = ACK))
                  | (views() & keep = VIEW)));
end;

function unsettled(s: Side): boolean;
begin
  alias h: side[s] do
    alias f: side[other(s)] do
      return (!views() & h.far_rst.wire != f.rst_n_s)
           | h.far_ptr.wire != f.code
           | (RULES = 1
              & (h.far_stop.wire != f.stop | h.far_done.wire != f.done
                 | h.far_armed.wire != f.armed))
           | (RULES = 2
              & (h.far_request.wire != f.request | h.far_ack.wire != f.ack))
           | (views() & h.far_view.wire != f.view);
    endalias;
  endalias;
end;

-- a wire passed by one edge of this clock
function settling(s: Side): boolean;
begin
  alias h: side[s] do
    return unsettled(s)
         & ((!views() & h.far_rst.missed) | h.far_ptr.missed
            | (RULES = 1 & (h.far_stop.missed | h.far_done.missed | h.far_armed.missed))
            | (RULES = 2 & (h.far_request.missed | h.far_ack.missed))
            | (views() & h.far_view.missed));
  endalias;
end;

-- The first flops take their wires. A wire that has not settled by this
-- edge must settle before the next one.
procedure take_wires(s: Side);
begin
  alias h: side[s] do
    alias f: side[other(s)] do
      if h.rst_n_s then
        h.far_rst.second := h.far_rst.first;
        h.far_rst.first := h.far_rst.wire;
      else
        h.far_rst.second := false;
        h.far_rst.first := false;
      endif;
      h.far_rst.missed := h.far_rst.wire != f.rst_n_s;

      h.far_ptr.second := h.far_ptr.first;
      h.far_ptr.first := h.far_ptr.wire;
      h.far_ptr.missed := h.far_ptr.wire != f.code;

      if RULES = 1 then
        h.far_stop.second := h.far_stop.first;
        h.far_stop.first := h.far_stop.wire;
        h.far_stop.missed := h.far_stop.wire != f.stop;
        h.far_done.second := h.far_done.first;
        h.far_done.first := h.far_done.wire;
        h.far_done.missed := h.far_done.wire != f.done;
        h.far_armed.second := h.far_armed.first;
        h.far_armed.first := h.far_armed.wire;
        h.far_armed.missed := h.far_armed.wire != f.armed;
      else
        if h.rst_n_s then
          h.far_request.second := h.far_request.first;
          h.far_request.first := h.far_request.wire;
        else
          h.far_request.second := false;
          h.far_request.first := false;
        endif;
        h.far_request.missed := h.far_request.wire != f.request;
        h.far_ack.second := h.far_ack.first;
        h.far_ack.first := h.far_ack.wire;
        h.far_ack.missed := h.far_ack.wire != f.ack;
      endif;
    endalias;
  endalias;
end;


startstate
begin
  for s: Side do
    alias h: side[s] do
      h.rst_n := true;
      h.rst_first := true;
      h.rst_n_s := true;
      h.resets := 0;
      h.logic_rst_n := true;
      h.short := false;
      h.ptr := 0;
      h.code := 0;
      h.stop := false;
      h.cleared := false;
      h.own_clear := false;
      h.far_clear := false;
      h.far_ptr.first := 0;
      h.far_ptr.second := 0;
      h.far_ptr.missed := false;

      if views() then
        undefine h.far_rst;
      else
        h.far_rst.first := true;
        h.far_rst.second := true;
        h.far_rst.missed := false;
      endif;

      if RULES = 1 then
        h.done := false;
        h.armed := true;
        h.far_stop.first := false;
        h.far_stop.second := false;
        h.far_stop.missed := false;
        h.far_done.first := false;
        h.far_done.second := false;
        h.far_done.missed := false;
        h.far_armed.first := true;
        h.far_armed.second := true;
        h.far_armed.missed := false;
        undefine h.request;
        undefine h.waiting;
        undefine h.ack;
        undefine h.again;
        undefine h.far_request;
        undefine h.far_ack;
      elsif RULES = 2 then
        h.request := false;
        h.waiting := false;
        h.ack := false;
        h.again := false;
        h.far_request.first := false;
        h.far_request.second := false;
        h.far_request.missed := false;
        h.far_ack.first := false;
        h.far_ack.second := false;
        h.far_ack.missed := false;
        undefine h.done;
        undefine h.armed;
        undefine h.far_stop;
        undefine h.far_done;
        undefine h.far_armed;
      else
        h.view := false;
        h.count := HOLD - 1;
        h.far_view.first := false;
        h.far_view.second := false;
        h.far_view.missed := false;
        if HELD_STAGE then h.far_held := false; else undefine h.far_held; endif;
        undefine h.done;
        undefine h.armed;
        undefine h.request;
        undefine h.waiting;
        undefine h.ack;
        undefine h.again;
        undefine h.far_stop;
        undefine h.far_done;
        undefine h.far_armed;
        undefine h.far_request;
        undefine h.far_ack;
      endif;
      if !views() then
        undefine h.view;
        undefine h.count;
        undefine h.far_view;
        undefine h.far_held;
      endif;
    endalias;
  endfor;
  for s: Side do settle_wires(s); endfor;
  undefine slot;
  next_word := 0;
  offered := 0;
  reader_reset := false;
  rested := false;
  undefine last_clock;
  undefine run;
  if PAIR_GAP > 0 then gap := PAIR_GAP; else undefine gap; endif;
end;


-- words

procedure doom_all();
begin
  for i: Slot do
    if !isundefined(slot[i].seq) then slot[i].doomed := true; endif;
  endfor;
end;

procedure push(s: Side);
var i: Slot;
begin
  i := side[s].ptr % 2;
  assert isundefined(slot[i].seq) "word overwritten before it was read";
  slot[i].seq := next_word;
  slot[i].doomed := reader_reset;
  slot[i].mixed := false;
  next_word := 1 - next_word;
  offered := offered + 1;
end;

procedure pop(s: Side);
var i: Slot;
begin
  i := side[s].ptr % 2;
  assert !isundefined(slot[i].seq) "word read twice or after its flush";
  assert !slot[i].mixed "mixed word delivered";
  assert !slot[i].doomed "word read after a reset that drops it";
  if !isundefined(slot[1 - i].seq) then
    assert slot[i].seq = next_word "words read out of order";
  endif;
  undefine slot[i];
end;

-- A stopped side clears at every edge until it resumes, and a clear of a
-- pointer that is already 0 changes nothing.
procedure clear_pointer(s: Side);
begin
  assert (side[s].ptr = 0 & side[s].code = 0) | side[other(s)].stop
    "pointer cleared while the far side runs";
  side[s].ptr := 0;
  side[s].code := 0;
  side[s].own_clear := true;
  if side[other(s)].stop then
    side[other(s)].far_clear := true;
  endif;
  if s = WR & side[RD].stop then
    undefine slot;
    reader_reset := false;
  endif;
end;

procedure move(s: Side);
begin
  if s = WR then push(s); else pop(s); endif;
  side[s].ptr := (side[s].ptr + 1) % 4;
  side[s].code := gray(side[s].ptr);
end;

-- A move at an edge whose setup window holds a reset. The old value of a
-- group is that of the move, the new one that of no move. The write enable
-- of the word resolves bit by bit, so the word is written, left as it was,
-- or mixed.
procedure move_in_window(s: Side; word: Store; bin_new: boolean; code_new: boolean);
var
  next: Ptr;
begin
  alias h: side[s] do
    next := (h.ptr + 1) % 4;
    if s = RD then
      pop(s);
    elsif word = UNWRITTEN then
      offered := offered + 1;
    else
      push(s);
      if word = MIXED then
        slot[h.ptr % 2].mixed := true;
      endif;
    endif;
    if !bin_new then h.ptr := next; endif;
    if !code_new then h.code := gray(next); endif;
  endalias;
end;

-- A side that resumes after the far side cleared its pointer must have
-- cleared its own. The read side's stop drops the words not yet read, and
-- the write side's stop ends the words written after a read side reset.
procedure set_stop(s: Side; next: boolean);
begin
  alias h: side[s] do
    if h.stop & !next then
      assert h.own_clear | !h.far_clear "side resumes without clearing its pointer";
    endif;
    if !h.stop & next then
      h.own_clear := false;
      h.far_clear := false;
      if s = RD then doom_all(); else reader_reset := false; endif;
    endif;
    h.stop := next;
  endalias;
end;

-- reset synchronizer: asserts at once, releases after two edges
procedure take_reset(s: Side);
begin
  alias h: side[s] do
    if h.rst_n then
      h.rst_n_s := h.rst_first;
      h.rst_first := true;
    endif;
  endalias;
end;

-- The port asserts: the reset synchronizer clears at once.
procedure assert_port(s: Side);
begin
  alias h: side[s] do
    h.rst_n := false;
    h.rst_first := false;
    h.rst_n_s := false;
    if !ANY_RESETS then
      h.resets := h.resets + 1;
    endif;
  endalias;
end;

-- The side's logic takes the reset. The view sets and holds the side at
-- once.
procedure reset_logic(s: Side);
begin
  if s = RD then
    doom_all();
    reader_reset := !side[WR].stop;
  endif;
  if views() then
    side[s].view := true;
    set_stop(s, true);
  endif;
end;

-- Rules 4: the logic's reset just after an edge. The port reaches the
-- logic through the two flops of the reset synchronizer and the two of the
-- assertion synchronizer, so the reset asserts and releases only at own
-- edges. A port that asserts between two edges gives a reset of at least
-- two edges. One that asserts in the setup window of an edge, where the
-- first assertion flop keeps its old value, and releases before that edge
-- gives a reset of one edge. With the window rule any sequence of reset
-- and run at the own edges can therefore occur, and the model takes the
-- next value freely rather than follow the port through the four flops.
function reset_allowed(s: Side; next: ResetChoice): boolean;
begin
  alias h: side[s] do
    if next = 1 then
      return !h.logic_rst_n | ANY_RESETS | h.resets < resets_allowed(s);
    else
      return h.logic_rst_n | WINDOW | !h.short;
    endif;
  endalias;
end;

procedure take_logic_reset(s: Side; next: ResetChoice);
begin
  alias h: side[s] do
    if next = 0 then
      h.logic_rst_n := true;
      h.short := false;
    elsif h.logic_rst_n then
      if !ANY_RESETS then
        h.resets := h.resets + 1;
      endif;
      h.logic_rst_n := false;
      h.short := !WINDOW;
      reset_logic(s);
    else
      h.short := false;
    endif;
  endalias;
end;

function run_limit(s: Side): Run;
begin
  if s = WR then return WR_RUN; else return RD_RUN; endif;
end;

procedure end_edge(s: Side; keep: Lag);
begin
  settle_except(other(s), keep);
  if WR_RUN + RD_RUN > 0 then
    if !isundefined(last_clock) & last_clock = s then
      run := run + 1;
      if PAIR_GAP > 0 then gap := 0; endif;
    else
      last_clock := s;
      run := 1;
      if PAIR_GAP > 0 & run_limit(s) = 1 & gap < PAIR_GAP then gap := gap + 1; endif;
    endif;
  endif;
end;

function edge_allowed(s: Side): boolean;
begin
  return !settling(s)
       & (run_limit(s) = 0 | isundefined(last_clock) | last_clock != s | run < run_limit(s))
       & (PAIR_GAP = 0 | isundefined(last_clock) | last_clock != s | gap = PAIR_GAP);
end;

function move_allowed(s: Side): boolean;
begin
  return (s = WR & can_push()) | (s = RD & can_pop());
end;


-- resets: the raw input, asserted and released at any time

-- A reset after the first asserts before the FIFO is quiet again, because
-- one on a quiet FIFO repeats the first. Rules 3 and 4 take resets in any
-- state.
function quiet(): boolean;
begin
  if views() then return false; endif;
  return running(WR) & running(RD) & !unsettled(WR) & !unsettled(RD)
       & forall s: Side do
           side[s].far_rst.first & side[s].far_rst.second
           & side[s].far_ptr.first = side[s].far_ptr.wire
           & side[s].far_ptr.second = side[s].far_ptr.wire
           & (RULES = 1
              -> (side[s].far_stop.first = side[s].far_stop.wire
                  & side[s].far_stop.second = side[s].far_stop.wire
                  & side[s].far_done.first = side[s].far_done.wire
                  & side[s].far_done.second = side[s].far_done.wire
                  & side[s].far_armed.first = side[s].far_armed.wire
                  & side[s].far_armed.second = side[s].far_armed.wire))
           & (RULES = 2
              -> (side[s].far_request.first = side[s].far_request.wire
                  & side[s].far_request.second = side[s].far_request.wire
                  & side[s].far_ack.first = side[s].far_ack.wire
                  & side[s].far_ack.second = side[s].far_ack.wire))
         endforall;
end;

function may_assert(s: Side): boolean;
begin
  return side[s].rst_n & (ANY_RESETS | side[s].resets < resets_allowed(s))
       & (side[WR].resets + side[RD].resets = 0 | !quiet());
end;

-- The logic takes the reset as the port asserts. Rules 4 take it at an
-- edge instead.
ruleset s: Side; keep: boolean do
  rule "reset asserts"
    RULES != 4 & may_assert(s) & (keep -> LATE)
  ==>
  begin
    assert_port(s);
    reset_logic(s);

    if !keep then
      settle_wires(other(s));
    elsif views() then
      settle_except(other(s), VIEW);
    else
      settle_except(other(s), RST);
    endif;
  end;
end;

ruleset s: Side do
  rule "reset releases"
    !side[s].rst_n
  ==>
  begin
    side[s].rst_n := true;
  end;
end;


-- the lagging wire settles

ruleset s: Side do
  rule "wire settles"
    unsettled(s)
  ==>
  begin
    settle_wires(s);
  end;
end;

-- release 1.1: the flush flags at an edge, with the own synchronized
-- reset as given

procedure flags_1v1(s: Side; own_n: boolean; var clearing: boolean;
                    var next_stop: boolean; var next_done: boolean;
                    var next_armed: boolean);
var
  reset: boolean;
  cause: boolean;
begin
  alias h: side[s] do
    reset := !own_n | !h.far_rst.second | !h.far_armed.second;
    cause := reset | (h.far_stop.second & !h.done);
    clearing := h.stop & h.far_stop.second & h.armed;

    if cause then
      next_stop := true;
    elsif h.far_done.second & h.armed then
      next_stop := false;
    else
      next_stop := h.stop;
    endif;

    if reset & h.far_done.second then
      next_armed := false;
    elsif !h.far_done.second then
      next_armed := true;
    else
      next_armed := h.armed;
    endif;

    if reset | (cause & !h.stop) then
      next_done := false;
    elsif clearing & h.cleared then
      next_done := true;
    elsif !h.far_stop.second then
      next_done := false;
    else
      next_done := h.done;
    endif;
  endalias;
end;

-- release 1.1: one rising edge of one side's clock

ruleset s: Side; moving: boolean; keep: Lag do
  rule "clock edge, release 1.1"
    RULES = 1 & lag_allowed(keep) & edge_allowed(s) & (moving -> move_allowed(s))
  ==>
  var
    clearing: boolean;
    next_stop: boolean;
    next_done: boolean;
    next_armed: boolean;
  begin
    alias h: side[s] do

      -- flush control
      flags_1v1(s, h.rst_n_s, clearing, next_stop, next_done, next_armed);

      -- pointer and words
      if clearing then
        clear_pointer(s);
      elsif moving then
        move(s);
      endif;

      set_stop(s, next_stop);
      h.done := next_done;
      h.armed := next_armed;
      h.cleared := clearing;

      take_wires(s);
      take_reset(s);
    endalias;
    end_edge(s, keep);
  end;
end;

-- release 1.1: an edge with the reset asserting in its setup window. The
-- reset reaches the push and pop enables, the stop, done and armed flags
-- and the far reset synchronizer, each of which takes the value that it
-- would have without the reset (old) or with it (new). The clear term and
-- so the cleared flag hold no reset term.

ruleset s: Side; moving: boolean; pick: Pick1v1 do
  rule "clock edge with a reset in its setup window, release 1.1"
    RULES = 1 & WINDOW & side[s].rst_n_s
    & (pick_word(pick) != WRITTEN -> (moving & s = WR))
    & ((takes_new(pick, 0) | takes_new(pick, 1)) -> moving)
    & lag_allowed(pick_lag(pick)) & edge_allowed(s) & (moving -> move_allowed(s))
    & may_assert(s)
  ==>
  var
    clearing: boolean;
    old_stop: boolean;
    old_done: boolean;
    old_armed: boolean;
    new_stop: boolean;
    new_done: boolean;
    new_armed: boolean;
  begin
    alias h: side[s] do

      -- flush control without and with the reset
      flags_1v1(s, true, clearing, old_stop, old_done, old_armed);
      flags_1v1(s, false, clearing, new_stop, new_done, new_armed);

      -- pointer and words
      if clearing then
        clear_pointer(s);
      elsif moving then
        move_in_window(s, pick_word(pick), takes_new(pick, 0), takes_new(pick, 1));
      endif;

      set_stop(s, takes_new(pick, 2) ? new_stop : old_stop);
      h.done := takes_new(pick, 3) ? new_done : old_done;
      h.armed := takes_new(pick, 4) ? new_armed : old_armed;
      h.cleared := clearing;

      take_wires(s);
      if takes_new(pick, 5) then
        h.far_rst.first := false;
        h.far_rst.second := false;
      endif;

      assert_port(s);
      reset_logic(s);
    endalias;
    end_edge(s, pick_lag(pick));
  end;
end;


-- the grade: one rising edge of one side's clock

ruleset s: Side; moving: boolean; keep: Lag do
  rule "clock edge, grade"
    RULES = 2 & lag_allowed(keep) & edge_allowed(s) & (moving -> move_allowed(s))
  ==>
  var
    own_reset: boolean;
    far_request: boolean;
    far_ack: boolean;
    clear_own: boolean;
    clear_far: boolean;
    next_request: boolean;
    next_waiting: boolean;
    next_ack: boolean;
    next_again: boolean;
  begin
    alias h: side[s] do

      -- clear for the own request once the far side has taken it, and for a
      -- far request once stopped
      own_reset := !h.rst_n_s;
      far_request := h.far_request.second;
      far_ack := h.far_ack.second;
      clear_own := h.request & far_ack;
      clear_far := far_request & h.stop & !h.ack;

      -- A reset of either domain asks for a flush of this side's own. While
      -- the request is up and not yet cleared for, the reset joins it.
      if own_reset | !h.far_rst.second then
        next_again := true;
      elsif clear_own then
        next_again := false;
      else
        next_again := h.again;
      endif;

      -- request: raised only once the far acknowledge of the last one has
      -- fallen, dropped one edge after the clear, then the wait for that
      -- acknowledge to fall
      if own_reset then
        next_request := h.request | !far_ack;
      elsif h.request & far_ack & h.cleared & !h.again then
        next_request := false;
      elsif h.again & !h.request & !far_ack then
        next_request := true;
      else
        next_request := h.request;
      endif;

      if own_reset | !far_ack then
        next_waiting := false;
      elsif h.request & !next_request then
        next_waiting := true;
      else
        next_waiting := h.waiting;
      endif;

      -- acknowledge: raised one edge after the clear, held while the far
      -- request is seen up. The own reset clears that view, not the
      -- acknowledge itself, so the acknowledge falls only after a fall of
      -- the request as seen here.
      if clear_far & h.cleared then
        next_ack := true;
      elsif !far_request then
        next_ack := false;
      else
        next_ack := h.ack;
      endif;

      -- pointer and words
      if clear_own | clear_far then
        clear_pointer(s);
      elsif moving then
        move(s);
      endif;

      set_stop(s, own_reset | next_request | next_waiting | next_ack | next_again | far_request);
      h.cleared := clear_own | clear_far;
      h.request := next_request;
      h.waiting := next_waiting;
      h.ack := next_ack;
      h.again := next_again;

      take_wires(s);
      take_reset(s);
    endalias;
    end_edge(s, keep);
  end;
end;


-- the grade: one rising edge of one side's clock, with reset views

ruleset s: Side; moving: boolean; keep: Lag; next_reset: ResetChoice do
  rule "clock edge, reset views"
    views() & lag_allowed(keep) & edge_allowed(s) & (moving -> move_allowed(s))
    & (RULES = 4 -> reset_allowed(s, next_reset))
  ==>
  var
    own_n: boolean;
    far: boolean;
    held: boolean;
    settled: boolean;
  begin
    alias h: side[s] do
      alias f: side[other(s)] do

        -- held by either view, and cleared once the far side is held too
        own_n := logic_n(s);
        if HELD_STAGE then far := h.far_held; else far := h.far_view.second; endif;
        held := h.view | far;
        settled := own_n & h.count >= SETTLE;
        if held & (far | settled) then
          clear_pointer(s);
        elsif moving then
          move(s);
        endif;

        -- view and its count, and the far view in the own reset
        if !own_n then
          h.view := true;
          h.count := 0;
          if HELD_STAGE then h.far_held := FAR_RESET; endif;
          h.far_view.second := FAR_RESET;
          h.far_view.first := FAR_RESET;
        else
          h.view := h.count != HOLD - 1;
          if h.count != HOLD - 1 then
            h.count := h.count + 1;
          endif;
          if HELD_STAGE then h.far_held := h.far_view.second; endif;
          h.far_view.second := h.far_view.first;
          h.far_view.first := h.far_view.wire;
        endif;
        h.far_view.missed := h.far_view.wire != f.view;

        -- pointer synchronizer, cleared while held
        if held then
          h.far_ptr.second := 0;
          h.far_ptr.first := 0;
        else
          h.far_ptr.second := h.far_ptr.first;
          h.far_ptr.first := h.far_ptr.wire;
        endif;
        h.far_ptr.missed := h.far_ptr.wire != f.code;

        if HELD_STAGE then far := h.far_held; else far := h.far_view.second; endif;
        set_stop(s, h.view | far);

        if RULES = 4 then
          take_logic_reset(s, next_reset);
        endif;
        take_reset(s);
      endalias;
    endalias;
    end_edge(s, keep);
  end;
end;

-- the grade: an edge with the reset asserting in its setup window. The view
-- sets asynchronously and holds the side, so the push and pop enables fall.
-- The pointer and its Gray register, the count, the far view synchronizer,
-- the held stage and the pointer synchronizer each take the value that they
-- would have without the reset (old) or with it (new).

ruleset s: Side; moving: boolean; pick: PickViews do
  rule "clock edge with a reset in its setup window, reset views"
    RULES = 3 & WINDOW & side[s].rst_n_s
    & (pick_word(pick) != WRITTEN -> (moving & s = WR))
    & (takes_new(pick, 4) -> HELD_STAGE)
    & lag_allowed(pick_lag(pick)) & edge_allowed(s) & (moving -> move_allowed(s))
    & may_assert(s)
  ==>
  var
    bin_new: boolean;
    code_new: boolean;
    far: boolean;
    held: boolean;
    settled: boolean;
    second: boolean;
    old_ptr: Ptr;
    old_code: Ptr;
  begin
    bin_new := takes_new(pick, 0);
    code_new := takes_new(pick, 1);
    alias h: side[s] do
      alias f: side[other(s)] do

        -- The old value clears while held as before, the new one for the
        -- far view alone, since the reset clears the settled term.
        if HELD_STAGE then far := h.far_held; else far := h.far_view.second; endif;
        held := h.view | far;
        settled := h.count >= SETTLE;
        if far then
          clear_pointer(s);
        elsif held & settled then
          old_ptr := h.ptr;
          old_code := h.code;
          clear_pointer(s);
          if bin_new then h.ptr := old_ptr; endif;
          if code_new then h.code := old_code; endif;
        elsif moving then
          move_in_window(s, pick_word(pick), bin_new, code_new);
        endif;

        -- count, far view synchronizer and held stage
        if takes_new(pick, 2) then
          h.count := 0;
        elsif h.count != HOLD - 1 then
          h.count := h.count + 1;
        endif;
        second := h.far_view.second;
        if takes_new(pick, 3) then
          h.far_view.second := FAR_RESET;
          h.far_view.first := FAR_RESET;
        else
          h.far_view.second := h.far_view.first;
          h.far_view.first := h.far_view.wire;
        endif;
        if HELD_STAGE then
          h.far_held := takes_new(pick, 4) ? FAR_RESET : second;
        endif;
        h.far_view.missed := h.far_view.wire != f.view;

        -- pointer synchronizer, cleared by the old hold or the new one
        if held | takes_new(pick, 5) then
          h.far_ptr.second := 0;
          h.far_ptr.first := 0;
        else
          h.far_ptr.second := h.far_ptr.first;
          h.far_ptr.first := h.far_ptr.wire;
        endif;
        h.far_ptr.missed := h.far_ptr.wire != f.code;

        assert_port(s);
        reset_logic(s);
      endalias;
    endalias;
    end_edge(s, pick_lag(pick));
  end;
end;


-- checks

-- Once no word is left to offer, a state that is not idle must move, so a
-- state that stutters is a deadlock.
rule "idle"
  running(WR) & running(RD) & side[WR].ptr = side[RD].ptr
  & side[WR].rst_n & side[RD].rst_n
  & !unsettled(WR) & !unsettled(RD)
==>
begin
  rested := !rested;
end;

-- While both sides run, the words not yet read are exactly those between the
-- two pointers.
invariant "FIFO contents differ from its pointers"
  (running(WR) & running(RD))
  -> ((side[WR].ptr + 4 - side[RD].ptr) % 4 <= 2
      & forall i: Slot do
          !isundefined(slot[i].seq)
          = ((side[WR].ptr + 4 - side[RD].ptr) % 4 = 2
             | ((side[WR].ptr + 4 - side[RD].ptr) % 4 = 1 & side[RD].ptr % 2 = i))
        endforall);

-- From every state the FIFO can run again on both sides.
liveness "both sides run again"
  running(WR) & running(RD);
