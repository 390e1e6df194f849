-- -----------------------------------------------------------------------------
-- window_pipeline.m : window table, copies and release queue per cycle
-- -----------------------------------------------------------------------------

-- One rule firing is one core clock edge. Every flop of the state is updated
-- from the values of the cycle before, as in the RTL.

const
  PEER_COUNT     : 3;
  SECTION_COUNT  : 3;
  ITERATOR_COUNT : 2;
  COPY_COUNT     : 2;
  QUEUE_DEPTH    : 1;
  SECTION_READS  : 2;
  DEFAULT_WINDOW : 1;
  WINDOW_LIMIT   : 2;   -- software keeps window plus outstanding reads within this
  COMMAND_COUNT  : 2;

  -- Start families, see the start state
  PAIR_STARTS    : 4;
  SPREAD_STARTS  : 27;

  -- Each variant undoes one rule of the design so that the checks can be shown
  -- to find the failure. The design has both false.
  NO_PARK_RETEST   : false;
  LOAD_UNDER_DRAIN : false;

type
  peer_t         : 0..PEER_COUNT-1;
  copy_t         : 0..COPY_COUNT-1;
  section_t      : 0..SECTION_COUNT-1;
  slot_t         : 0..QUEUE_DEPTH-1;
  amount_t       : 0..WINDOW_LIMIT;
  sum_t          : 0..4*WINDOW_LIMIT;

  -- the top value of each choice means none
  peer_choice_t    : 0..PEER_COUNT;
  copy_choice_t    : 0..COPY_COUNT;
  section_choice_t : 0..SECTION_COUNT;
  slot_choice_t    : 0..QUEUE_DEPTH;

  copy_state_t    : enum { COPY_FREE, COPY_LOADING, COPY_ACTIVE, COPY_WRITEBACK };
  section_state_t : enum { SECTION_READY, SECTION_ACQUIRING, SECTION_RUNNING,
                           SECTION_PARKING, SECTION_PARKED, SECTION_DONE };
  park_kind_t     : enum { PARK_WINDOW, PARK_DONE };
  drain_stage_t   : enum { DRAIN_IDLE, DRAIN_ADD, DRAIN_WRITE };
  port_use_t      : enum { PORT_IDLE, PORT_DRAIN_WRITE, PORT_WRITEBACK,
                           PORT_COMMAND, PORT_LOAD, PORT_DRAIN_READ };

  window_copy_t : record
    state  : copy_state_t;
    peer   : peer_t;
    window : amount_t;
    users  : 0..SECTION_COUNT;
  end;

  entry_t : record
    valid  : boolean;
    peer   : peer_t;
    amount : amount_t;
  end;

  section_entry_t : record
    state : section_state_t;
    peer  : peer_t;
    reads : 0..SECTION_READS;
    copy  : copy_t;
  end;

  state_t : record
    -- flow control
    copy            : array [copy_t] of window_copy_t;
    memory          : array [peer_t] of amount_t;
    read_data       : amount_t;
    queue           : array [slot_t] of entry_t;
    drain_stage     : drain_stage_t;
    drain_peer      : peer_t;
    drain_value     : amount_t;
    drain_seen      : amount_t;
    wake_valid      : boolean;
    wake_peer       : peer_t;

    -- message control and request generator
    section         : array [section_t] of section_entry_t;
    acquire_valid   : boolean;
    acquire_section : section_t;
    park_valid      : boolean;
    park_section    : section_t;
    park_kind       : park_kind_t;

    -- scatter release and window command, each held until taken
    release_valid   : boolean;
    release_peer    : peer_t;
    command_valid   : boolean;
    command_peer    : peer_t;
    command_value   : amount_t;

    -- ghost: reads not yet released, window plus those reads, commands sent
    outstanding     : array [peer_t] of amount_t;
    total           : array [peer_t] of amount_t;
    commands        : 0..COMMAND_COUNT;
  end;

var
  s : state_t;

-- -----------------------------------------------------------------------------
-- Lookups on the current cycle
-- -----------------------------------------------------------------------------

function copy_of(p : peer_t) : copy_choice_t;
begin
  for c : copy_t do
    if s.copy[c].state != COPY_FREE then
      if s.copy[c].peer = p then
        return c;
      end;
    end;
  end;
  return COPY_COUNT;
end;

function in_use(c : copy_choice_t) : boolean;
begin
  if c = COPY_COUNT then
    return false;
  end;
  return s.copy[c].state = COPY_ACTIVE | s.copy[c].state = COPY_WRITEBACK;
end;

function free_copy() : copy_choice_t;
begin
  for c : copy_t do
    if s.copy[c].state = COPY_FREE then
      return c;
    end;
  end;
  return COPY_COUNT;
end;

function slot_of(p : peer_t) : slot_choice_t;
begin
  for q : slot_t do
    if s.queue[q].valid then
      if s.queue[q].peer = p then
        return q;
      end;
    end;
  end;
  return QUEUE_DEPTH;
end;

function free_slot() : slot_choice_t;
begin
  for q : slot_t do
    if !s.queue[q].valid then
      return q;
    end;
  end;
  return QUEUE_DEPTH;
end;

function queued(p : peer_t) : amount_t;
begin
  if slot_of(p) = QUEUE_DEPTH then
    return 0;
  end;
  return s.queue[slot_of(p)].amount;
end;

-- a drain of the peer is between its read and its write
function draining(p : peer_t) : boolean;
begin
  return s.drain_stage != DRAIN_IDLE & s.drain_peer = p;
end;

-- Window of a peer wherever it is held. A copy in use holds all of it;
-- otherwise u_window, the queue and a drain in progress share it.
function window_of(p : peer_t) : sum_t;
var
  sum : sum_t;
begin
  if in_use(copy_of(p)) then
    return s.copy[copy_of(p)].window;
  end;
  sum := s.memory[p] + queued(p);
  if s.drain_stage = DRAIN_ADD & s.drain_peer = p then
    sum := sum + s.drain_value;
  elsif s.drain_stage = DRAIN_WRITE & s.drain_peer = p then
    sum := sum + s.drain_value - s.memory[p];
  end;
  return sum;
end;

function holders(c : copy_t) : 0..SECTION_COUNT;
var
  count : 0..SECTION_COUNT;
begin
  count := 0;
  for k : section_t do
    if s.section[k].state = SECTION_RUNNING | s.section[k].state = SECTION_PARKING then
      if s.section[k].copy = c then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function iterators_busy() : 0..SECTION_COUNT;
var
  count : 0..SECTION_COUNT;
begin
  count := 0;
  for k : section_t do
    if s.section[k].state = SECTION_ACQUIRING | s.section[k].state = SECTION_RUNNING then
      count := count + 1;
    end;
  end;
  return count;
end;

function first_ready() : section_choice_t;
begin
  for k : section_t do
    if s.section[k].state = SECTION_READY then
      return k;
    end;
  end;
  return SECTION_COUNT;
end;

-- a peer that a section works for or that still has reads outstanding
function active_peer(p : peer_t) : boolean;
begin
  if s.outstanding[p] > 0 then
    return true;
  end;
  return exists k : section_t do
    s.section[k].state != SECTION_DONE & s.section[k].peer = p
  end;
end;

function checked(value : sum_t) : amount_t;
begin
  if value > WINDOW_LIMIT then
    error "window above its limit: a release counted twice";
  end;
  return value;
end;

-- -----------------------------------------------------------------------------
-- One core clock cycle
-- -----------------------------------------------------------------------------

procedure cycle(take_section : section_choice_t;
                new_release  : peer_choice_t;
                new_command  : peer_choice_t;
                new_value    : amount_t);
var
  n              : state_t;
  acquire_peer   : peer_t;
  share_copy     : copy_choice_t;
  load_wanted    : boolean;
  load_copy      : copy_choice_t;
  command_copy   : copy_choice_t;
  command_write  : boolean;
  command_done   : boolean;
  drain_slot     : slot_choice_t;
  port           : port_use_t;
  writeback_copy : copy_choice_t;
  release_done   : boolean;
  release_copy   : copy_choice_t;
  release_slot   : slot_choice_t;
  release_new    : boolean;
  take_copy      : copy_choice_t;
  drop_copy      : copy_choice_t;
  park_peer      : peer_t;
  value          : sum_t;
  grant          : section_choice_t;
begin
  n := s;
  n.park_valid := false;
  undefine n.park_section;
  undefine n.park_kind;

  -- acquire: share a copy in use, else load a free one
  share_copy := COPY_COUNT;
  load_wanted := false;
  if s.acquire_valid then
    acquire_peer := s.section[s.acquire_section].peer;
    if in_use(copy_of(acquire_peer)) then
      share_copy := copy_of(acquire_peer);
    elsif copy_of(acquire_peer) = COPY_COUNT then
      load_wanted := free_copy() < COPY_COUNT
                     & (LOAD_UNDER_DRAIN | !draining(acquire_peer));
    end;
  end;

  -- window command: a copy in use takes it, otherwise u_window
  command_copy := COPY_COUNT;
  command_write := false;
  if s.command_valid then
    if in_use(copy_of(s.command_peer)) then
      command_copy := copy_of(s.command_peer);
    elsif copy_of(s.command_peer) = COPY_COUNT then
      command_write := !draining(s.command_peer);
    end;
  end;

  -- drain candidate: one drain at a time, never for a peer with a copy
  drain_slot := QUEUE_DEPTH;
  if s.drain_stage = DRAIN_IDLE then
    for q : slot_t do
      if drain_slot = QUEUE_DEPTH & s.queue[q].valid then
        if copy_of(s.queue[q].peer) = COPY_COUNT then
          drain_slot := q;
        end;
      end;
    end;
  end;

  -- u_window port: one read or write a cycle, in this order
  port := PORT_IDLE;
  writeback_copy := COPY_COUNT;
  if s.drain_stage = DRAIN_WRITE then
    port := PORT_DRAIN_WRITE;
  else
    for c : copy_t do
      if port = PORT_IDLE & s.copy[c].state = COPY_WRITEBACK & share_copy != c then
        port := PORT_WRITEBACK;
        writeback_copy := c;
      end;
    end;
    if port = PORT_IDLE & command_write then
      port := PORT_COMMAND;
    end;
    if port = PORT_IDLE & load_wanted then
      port := PORT_LOAD;
    end;
    if port = PORT_IDLE & drain_slot < QUEUE_DEPTH then
      port := PORT_DRAIN_READ;
    end;
  end;

  -- A copy in its write-back cycle is leaving, so a command for it waits.
  if command_copy < COPY_COUNT & command_copy = writeback_copy then
    command_copy := COPY_COUNT;
  end;
  command_done := command_copy < COPY_COUNT | port = PORT_COMMAND;

  -- release: held in a command cycle so that two wakes never meet
  release_done := false;
  release_copy := COPY_COUNT;
  release_slot := QUEUE_DEPTH;
  release_new := false;
  if s.release_valid & !command_done then
    if copy_of(s.release_peer) < COPY_COUNT then
      release_done := true;
      release_copy := copy_of(s.release_peer);
    elsif slot_of(s.release_peer) < QUEUE_DEPTH then
      release_done := true;
      release_slot := slot_of(s.release_peer);
    elsif free_slot() < QUEUE_DEPTH then
      release_done := true;
      release_slot := free_slot();
      release_new := true;
    end;
  end;

  -- request generator: check and take on the flop copy
  take_copy := COPY_COUNT;
  if take_section < SECTION_COUNT then
    if s.copy[s.section[take_section].copy].window = 0 then
      n.section[take_section].state := SECTION_PARKING;
      n.park_valid := true;
      n.park_section := take_section;
      n.park_kind := PARK_WINDOW;
    else
      take_copy := s.section[take_section].copy;
      n.outstanding[s.section[take_section].peer] :=
        s.outstanding[s.section[take_section].peer] + 1;
      n.section[take_section].reads := s.section[take_section].reads - 1;
      if s.section[take_section].reads = 1 then
        n.section[take_section].state := SECTION_PARKING;
        n.park_valid := true;
        n.park_section := take_section;
        n.park_kind := PARK_DONE;
      end;
    end;
  end;

  -- park from the last cycle: its section leaves the copy
  drop_copy := COPY_COUNT;
  if s.park_valid then
    if s.section[s.park_section].state != SECTION_PARKING then
      error "park for a section that is not parking";
    end;
    drop_copy := s.section[s.park_section].copy;
    if s.copy[drop_copy].state != COPY_ACTIVE then
      error "drop for a copy that is not in use";
    end;
  end;

  -- copies
  for c : copy_t do
    switch s.copy[c].state
    case COPY_LOADING:
      value := s.read_data + queued(s.copy[c].peer);
      if release_copy = c then
        value := value + 1;
      end;
      n.copy[c].window := checked(value);
      n.copy[c].state := COPY_ACTIVE;
      n.copy[c].users := 1;
      if slot_of(s.copy[c].peer) < QUEUE_DEPTH then
        n.queue[slot_of(s.copy[c].peer)].valid := false;
        undefine n.queue[slot_of(s.copy[c].peer)].peer;
        undefine n.queue[slot_of(s.copy[c].peer)].amount;
      end;
      if !s.acquire_valid then
        error "copy loaded without an acquire";
      end;
      n.section[s.acquire_section].state := SECTION_RUNNING;
      n.section[s.acquire_section].copy := c;
      n.acquire_valid := false;
      undefine n.acquire_section;

    case COPY_ACTIVE, COPY_WRITEBACK:
      -- a command replaces the window after this cycle's take
      value := s.copy[c].window;
      if take_copy = c then
        value := value - 1;
      end;
      if command_copy = c then
        value := s.command_value;
      end;
      if release_copy = c then
        value := value + 1;
      end;

      if writeback_copy = c then
        n.memory[s.copy[c].peer] := checked(value);
        n.copy[c].state := COPY_FREE;
        undefine n.copy[c].peer;
        undefine n.copy[c].window;
        undefine n.copy[c].users;
      else
        n.copy[c].window := checked(value);
        if drop_copy = c then
          n.copy[c].users := n.copy[c].users - 1;
        end;
        if share_copy = c then
          n.copy[c].users := n.copy[c].users + 1;
        end;
        if n.copy[c].users = 0 then
          n.copy[c].state := COPY_WRITEBACK;
        else
          n.copy[c].state := COPY_ACTIVE;
        end;
      end;

    case COPY_FREE:
    end;
  end;

  -- acquire done by sharing, or load started
  if share_copy < COPY_COUNT then
    n.section[s.acquire_section].state := SECTION_RUNNING;
    n.section[s.acquire_section].copy := share_copy;
    n.acquire_valid := false;
    undefine n.acquire_section;
  end;
  undefine n.read_data;
  if port = PORT_LOAD then
    load_copy := free_copy();
    n.copy[load_copy].state := COPY_LOADING;
    n.copy[load_copy].peer := acquire_peer;
    n.copy[load_copy].users := 0;
    undefine n.copy[load_copy].window;
    n.read_data := s.memory[acquire_peer];
  end;

  -- drain by read, add and write
  switch s.drain_stage
  case DRAIN_ADD:
    n.drain_stage := DRAIN_WRITE;
    n.drain_value := checked(s.read_data + s.drain_value);
  case DRAIN_WRITE:
    if s.memory[s.drain_peer] != s.drain_seen then
      error "u_window word changed between a drain's read and write";
    end;
    n.memory[s.drain_peer] := s.drain_value;
    n.drain_stage := DRAIN_IDLE;
    undefine n.drain_peer;
    undefine n.drain_value;
    undefine n.drain_seen;
  case DRAIN_IDLE:
  end;
  if port = PORT_DRAIN_READ then
    -- a release that merges into the entry in its read cycle goes with it
    value := s.queue[drain_slot].amount;
    if release_slot = drain_slot then
      value := value + 1;
    end;
    n.drain_stage := DRAIN_ADD;
    n.drain_peer := s.queue[drain_slot].peer;
    n.drain_value := checked(value);
    n.drain_seen := s.memory[s.queue[drain_slot].peer];
    n.read_data := s.memory[s.queue[drain_slot].peer];
    n.queue[drain_slot].valid := false;
    undefine n.queue[drain_slot].peer;
    undefine n.queue[drain_slot].amount;
  end;

  -- release into the merging queue
  if release_slot < QUEUE_DEPTH & !(port = PORT_DRAIN_READ & release_slot = drain_slot) then
    if release_new then
      n.queue[release_slot].valid := true;
      n.queue[release_slot].peer := s.release_peer;
      n.queue[release_slot].amount := 1;
    else
      n.queue[release_slot].amount := checked(s.queue[release_slot].amount + 1);
    end;
  end;

  -- command written to u_window discards the queued amount
  if port = PORT_COMMAND then
    n.memory[s.command_peer] := s.command_value;
    if slot_of(s.command_peer) < QUEUE_DEPTH then
      n.queue[slot_of(s.command_peer)].valid := false;
      undefine n.queue[slot_of(s.command_peer)].peer;
      undefine n.queue[slot_of(s.command_peer)].amount;
    end;
  end;

  -- release and command handshakes, wake
  n.wake_valid := false;
  undefine n.wake_peer;
  if release_done then
    if s.outstanding[s.release_peer] = 0 then
      error "release for a peer with no read outstanding";
    end;
    n.outstanding[s.release_peer] := n.outstanding[s.release_peer] - 1;
    n.release_valid := false;
    undefine n.release_peer;
    n.wake_valid := true;
    n.wake_peer := s.release_peer;
  end;
  if command_done then
    n.total[s.command_peer] := checked(s.command_value + n.outstanding[s.command_peer]);
    n.command_valid := false;
    undefine n.command_peer;
    undefine n.command_value;
    n.wake_valid := true;
    n.wake_peer := s.command_peer;
  end;

  -- message control: wake parked sections of the peer
  if s.wake_valid then
    for k : section_t do
      if s.section[k].state = SECTION_PARKED & s.section[k].peer = s.wake_peer then
        n.section[k].state := SECTION_READY;
      end;
    end;
  end;

  -- message control: park, with the window tested again
  if s.park_valid then
    park_peer := s.section[s.park_section].peer;
    undefine n.section[s.park_section].copy;
    if s.park_kind = PARK_DONE then
      n.section[s.park_section].state := SECTION_DONE;
      undefine n.section[s.park_section].peer;
      undefine n.section[s.park_section].reads;
    elsif !NO_PARK_RETEST
          & (n.copy[drop_copy].window > 0
             | (s.wake_valid & s.wake_peer = park_peer)) then
      n.section[s.park_section].state := SECTION_READY;
    else
      n.section[s.park_section].state := SECTION_PARKED;
    end;
  end;

  -- message control: grant to an idle iterator
  if !s.acquire_valid & iterators_busy() < ITERATOR_COUNT then
    grant := first_ready();
    if grant < SECTION_COUNT then
      n.section[grant].state := SECTION_ACQUIRING;
      n.acquire_valid := true;
      n.acquire_section := grant;
    end;
  end;

  -- environment: next release and command
  if new_release < PEER_COUNT & !n.release_valid then
    if n.outstanding[new_release] > 0 then
      n.release_valid := true;
      n.release_peer := new_release;
    end;
  end;
  if new_command < PEER_COUNT & !n.command_valid then
    if new_value + n.total[new_command] <= WINDOW_LIMIT & n.commands < COMMAND_COUNT then
      n.command_valid := true;
      n.command_peer := new_command;
      n.command_value := new_value;
      n.commands := n.commands + 1;
    end;
  end;

  s := n;
end;

-- -----------------------------------------------------------------------------
-- Clock
-- -----------------------------------------------------------------------------

ruleset take_section : section_choice_t;
        new_release  : peer_choice_t;
        new_command  : peer_choice_t;
        new_value    : 0..1 do
  rule "clock"
    (take_section = SECTION_COUNT | s.section[take_section].state = SECTION_RUNNING)
    & (new_command = PEER_COUNT & new_value = 0
       | new_command < PEER_COUNT & active_peer(new_command))
  ==>
  begin
    cycle(take_section, new_release, new_command, new_value);
  end;
end;

-- -----------------------------------------------------------------------------
-- Start: after the u_window walk
-- -----------------------------------------------------------------------------

-- Pair starts put two sections of two reads each on peers 0 and 1, with two
-- window commands. Spread starts put three sections of one read each on any
-- of three peers, with one command, so that a copy must be written back before
-- a third peer can use it.
ruleset start : 0..PAIR_STARTS+SPREAD_STARTS-1 do
  startstate
  begin
    undefine s;
    for c : copy_t do
      s.copy[c].state := COPY_FREE;
    end;
    for p : peer_t do
      s.memory[p] := DEFAULT_WINDOW;
      s.outstanding[p] := 0;
      s.total[p] := DEFAULT_WINDOW;
    end;
    for q : slot_t do
      s.queue[q].valid := false;
    end;
    s.drain_stage := DRAIN_IDLE;
    s.wake_valid := false;
    s.acquire_valid := false;
    s.park_valid := false;
    s.release_valid := false;
    s.command_valid := false;

    if start < PAIR_STARTS then
      for k : section_t do
        if k < 2 then
          s.section[k].state := SECTION_READY;
          s.section[k].reads := 2;
        else
          s.section[k].state := SECTION_DONE;
        end;
      end;
      s.section[0].peer := start % 2;
      s.section[1].peer := start / 2;
      s.commands := 0;
    else
      for k : section_t do
        s.section[k].state := SECTION_READY;
        s.section[k].reads := 1;
      end;
      s.section[0].peer := (start - PAIR_STARTS) % 3;
      s.section[1].peer := ((start - PAIR_STARTS) / 3) % 3;
      s.section[2].peer := (start - PAIR_STARTS) / 9;
      s.commands := COMMAND_COUNT - 1;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "one copy per peer"
  forall c : copy_t do forall d : copy_t do
    (c != d & s.copy[c].state != COPY_FREE & s.copy[d].state != COPY_FREE)
      -> s.copy[c].peer != s.copy[d].peer
  end end;

invariant "copy users match sections"
  forall c : copy_t do
    (s.copy[c].state = COPY_ACTIVE -> s.copy[c].users = holders(c) & holders(c) > 0)
    & (s.copy[c].state != COPY_ACTIVE -> holders(c) = 0)
  end;

invariant "no queue entry or drain beside a copy in use"
  forall c : copy_t do
    in_use(c) -> (slot_of(s.copy[c].peer) = QUEUE_DEPTH & !draining(s.copy[c].peer))
  end;

invariant "no load under a drain of its peer"
  forall c : copy_t do
    s.copy[c].state = COPY_LOADING -> !draining(s.copy[c].peer)
  end;

invariant "window conserved"
  forall p : peer_t do window_of(p) + s.outstanding[p] = s.total[p] end;

invariant "parked section with an open window is woken"
  forall k : section_t do
    (s.section[k].state = SECTION_PARKED & window_of(s.section[k].peer) > 0)
      -> (s.wake_valid & s.wake_peer = s.section[k].peer)
  end;

-- A section may wait for good only on software, when its peer's window is zero
-- and no read is outstanding to refill it.
liveness "every section finishes"
  (forall k : section_t do
     s.section[k].state = SECTION_DONE
     | (s.section[k].state = SECTION_PARKED & s.total[s.section[k].peer] = 0)
   end)
  & (forall p : peer_t do s.outstanding[p] = 0 end);
