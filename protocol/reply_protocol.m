-- -----------------------------------------------------------------------------
-- reply_protocol.m : reply beats, host credits and tag release
-- -----------------------------------------------------------------------------

const
  TAG_COUNT       : 2;
  PEER_COUNT      : 2;
  READ_BEATS      : 2;
  WINDOW_BEATS    : 2;
  CREDIT_POOL     : 2;
  BUFFER_DEPTH    : 2;
  PATH_DEPTH      : 2;
  RELEASE_DEPTH   : 1;
  STRAY_BEATS     : 1;

  -- Each variant undoes one rule of the design so that the checks can be shown
  -- to find the failure. The design has all three false.
  PASS_BUFFER     : false;
  RESERVE_ONE     : false;
  STRAY_ANY_TIME  : false;

type
  tag_t        : scalarset(TAG_COUNT);
  peer_t       : scalarset(PEER_COUNT);
  index_t      : 0..READ_BEATS-1;
  length_t     : 1..READ_BEATS;
  generation_t : 0..1;
  credit_t     : 0..CREDIT_POOL;

  -- generation and stray are ghost fields that name the read a beat belongs to
  beat_t : record
    tag        : tag_t;
    index      : index_t;
    last       : boolean;
    crossing   : boolean;
    generation : generation_t;
    stray      : boolean;
  end;

  entry_t : record
    live       : boolean;
    peer       : peer_t;
    length     : length_t;
    generation : generation_t;
  end;

  read_t : record
    active : boolean;
    sent   : array [index_t] of boolean;
  end;

  stage_t : record
    beat      : beat_t;
    looked_up : boolean;
    reserved  : 0..2;
    writes    : 0..2;
    target    : generation_t;
  end;

var
  -- engine: tag table and windows
  table         : array [tag_t] of entry_t;
  window        : array [peer_t] of 0..WINDOW_BEATS;

  -- transport: reads it must answer
  reads         : array [tag_t] of read_t;
  port_valid    : boolean;
  port          : beat_t;
  strays        : 0..STRAY_BEATS;
  stray_waiting : boolean;
  stray_tag     : tag_t;

  -- engine: reply buffer, write path and release queue
  buffer_count  : 0..BUFFER_DEPTH;
  buffer        : array [0..BUFFER_DEPTH-1] of beat_t;
  path_count    : 0..PATH_DEPTH;
  path          : array [0..PATH_DEPTH-1] of stage_t;
  release_count : 0..RELEASE_DEPTH;
  releases      : array [0..RELEASE_DEPTH-1] of tag_t;
  credits       : credit_t;

  -- host: credits granted and unused, writes not yet answered, bytes written
  host_granted  : credit_t;
  host_pending  : credit_t;
  written       : array [tag_t] of array [index_t] of boolean;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

function credit_need() : credit_t;
begin
  if RESERVE_ONE then
    return 1;
  end;
  return 2;
end;

-- A last beat may enter the write path only while the release queue can take
-- its release after those of the last beats already in the path.
function release_room(last : boolean) : boolean;
var
  pending : 0..RELEASE_DEPTH + PATH_DEPTH + 1;
begin
  pending := release_count;
  for k : 0..PATH_DEPTH-1 do
    if k < path_count then
      if path[k].beat.last then
        pending := pending + 1;
      end;
    end;
  end;
  if last then
    pending := pending + 1;
  end;
  return pending <= RELEASE_DEPTH;
end;

function path_reserved() : 0..2*PATH_DEPTH;
var
  total : 0..2*PATH_DEPTH;
begin
  total := 0;
  for k : 0..PATH_DEPTH-1 do
    if k < path_count then
      total := total + path[k].reserved;
    end;
  end;
  return total;
end;

function live_beats(p : peer_t) : 0..TAG_COUNT*READ_BEATS;
var
  total : 0..TAG_COUNT*READ_BEATS;
begin
  total := 0;
  for t : tag_t do
    if table[t].live then
      if table[t].peer = p then
        total := total + table[t].length;
      end;
    end;
  end;
  return total;
end;

function belongs(b : beat_t) : boolean;
begin
  if b.stray then
    return true;
  end;
  return table[b.tag].live & table[b.tag].generation = b.generation;
end;

procedure enter_path(b : beat_t);
begin
  assert path_count < PATH_DEPTH "write path overflow";
  path[path_count].beat := b;
  path[path_count].looked_up := false;
  path[path_count].reserved := credit_need();
  undefine path[path_count].writes;
  undefine path[path_count].target;
  path_count := path_count + 1;
  credits := credits - credit_need();
end;

procedure remove_stage(k : 0..PATH_DEPTH-1);
begin
  for j : 0..PATH_DEPTH-1 do
    if j >= k & j + 1 < path_count then
      path[j] := path[j + 1];
    end;
  end;
  path_count := path_count - 1;
  undefine path[path_count];
end;

-- -----------------------------------------------------------------------------
-- Issue
-- -----------------------------------------------------------------------------

-- A stray beat is safe only while its tag stays free until its lookup, which
-- for a buffered beat is when it leaves the buffer.
ruleset t : tag_t; p : peer_t; length : length_t do
  rule "engine issues read"
    !table[t].live & window[p] >= length
    & (STRAY_ANY_TIME | !(stray_waiting & stray_tag = t))
  ==>
  begin
    if reads[t].active then
      error "transport receives a read for a tag it still answers";
    end;

    table[t].live := true;
    table[t].peer := p;
    table[t].length := length;
    table[t].generation := 1 - table[t].generation;
    window[p] := window[p] - length;

    reads[t].active := true;
    for i : index_t do
      reads[t].sent[i] := i >= length;
      written[t][i] := false;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Transport
-- -----------------------------------------------------------------------------

ruleset t : tag_t; i : index_t; crossing : boolean do
  rule "transport sends beat"
    !port_valid & reads[t].active & !reads[t].sent[i]
  ==>
  var
    last : boolean;
  begin
    last := forall j : index_t do j = i | reads[t].sent[j] end;
    reads[t].sent[i] := true;

    port_valid := true;
    port.tag := t;
    port.index := i;
    port.last := last;
    port.crossing := crossing;
    port.generation := table[t].generation;
    port.stray := false;

    if last then
      reads[t].active := false;
      undefine reads[t].sent;
    end;
  end;
end;

-- A reply to a read from before a core reset, for a tag that is free now
ruleset t : tag_t; last : boolean; crossing : boolean do
  rule "transport sends stray beat"
    !port_valid & strays < STRAY_BEATS & !table[t].live
  ==>
  begin
    strays := strays + 1;
    stray_waiting := true;
    stray_tag := t;

    port_valid := true;
    port.tag := t;
    port.index := 0;
    port.last := last;
    port.crossing := crossing;
    undefine port.generation;
    port.stray := true;
  end;
end;

-- -----------------------------------------------------------------------------
-- Engine: acceptance, buffer, lookup and host writes
-- -----------------------------------------------------------------------------

-- A beat takes the write path only with the buffer empty and two credits free,
-- otherwise it goes behind the beats in the buffer.
rule "engine accepts beat"
  port_valid
  & (buffer_count < BUFFER_DEPTH
     | ((buffer_count = 0 | PASS_BUFFER) & credits >= credit_need()
        & release_room(port.last)))
==>
begin
  if (buffer_count = 0 | PASS_BUFFER) & credits >= credit_need()
     & release_room(port.last) then
    enter_path(port);
  else
    buffer[buffer_count] := port;
    buffer_count := buffer_count + 1;
  end;
  port_valid := false;
  undefine port;
end;

rule "buffer drains"
  buffer_count > 0 & credits >= credit_need() & release_room(buffer[0].last)
==>
begin
  enter_path(buffer[0]);
  for j : 0..BUFFER_DEPTH-1 do
    if j + 1 < buffer_count then
      buffer[j] := buffer[j + 1];
    end;
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
end;

-- Lookups go in path order, so the looked-up stages form a prefix.
ruleset k : 0..PATH_DEPTH-1 do
  rule "engine looks up tag"
    k < path_count & !path[k].looked_up & (k = 0 | path[k - 1].looked_up)
  ==>
  var
    b : beat_t;
  begin
    b := path[k].beat;
    if b.stray then
      stray_waiting := false;
      undefine stray_tag;
    end;

    if !table[b.tag].live then
      if !b.stray then
        error "beat of a live read dropped as a free tag";
      end;
      credits := credits + path[k].reserved;
      remove_stage(k);
    else
      if b.stray then
        error "stray beat finds its tag allocated to a new read";
      end;
      path[k].looked_up := true;
      path[k].target := table[b.tag].generation;
      if b.crossing then
        path[k].writes := 2;
      else
        path[k].writes := 1;
        if path[k].reserved = 2 then
          path[k].reserved := 1;
          credits := credits + 1;
        end;
      end;
    end;
  end;
end;

rule "engine writes host line"
  path_count > 0 & path[0].looked_up
==>
var
  b : beat_t;
begin
  b := path[0].beat;

  if host_granted = 0 then
    error "host write without a credit";
  end;
  host_granted := host_granted - 1;
  host_pending := host_pending + 1;
  if path[0].reserved > 0 then
    path[0].reserved := path[0].reserved - 1;
  elsif credits > 0 then
    credits := credits - 1;
  end;
  path[0].writes := path[0].writes - 1;

  if path[0].writes = 0 then
    if path[0].target != b.generation then
      error "beat written into another read's buffer";
    end;
    if !table[b.tag].live | table[b.tag].generation != b.generation then
      error "beat written after its tag was released";
    end;
    if written[b.tag][b.index] then
      error "beat written twice";
    end;
    written[b.tag][b.index] := true;

    if b.last then
      if release_count >= RELEASE_DEPTH then
        error "release queue overflow";
      end;
      releases[release_count] := b.tag;
      release_count := release_count + 1;
    end;

    remove_stage(0);
  end;
end;

rule "flow control takes release"
  release_count > 0
==>
var
  t : tag_t;
begin
  t := releases[0];
  if !table[t].live then
    error "release of a free tag";
  end;
  for i : index_t do
    if i < table[t].length & !written[t][i] then
      error "tag released before all its beats were written";
    end;
  end;

  window[table[t].peer] := window[table[t].peer] + table[t].length;
  table[t].live := false;
  undefine table[t].peer;
  undefine table[t].length;
  undefine written[t];

  for j : 0..RELEASE_DEPTH-1 do
    if j + 1 < release_count then
      releases[j] := releases[j + 1];
    end;
  end;
  release_count := release_count - 1;
  undefine releases[release_count];
end;

-- -----------------------------------------------------------------------------
-- Host
-- -----------------------------------------------------------------------------

rule "host returns credit"
  host_pending > 0
==>
begin
  host_pending := host_pending - 1;
  host_granted := host_granted + 1;
  credits := credits + 1;
end;

-- -----------------------------------------------------------------------------
-- Start: after the core reset and the window walk
-- -----------------------------------------------------------------------------

startstate
begin
  for t : tag_t do
    table[t].live := false;
    undefine table[t].peer;
    undefine table[t].length;
    table[t].generation := 0;
    reads[t].active := false;
    undefine reads[t].sent;
    undefine written[t];
  end;
  for p : peer_t do
    window[p] := WINDOW_BEATS;
  end;

  port_valid := false;
  undefine port;
  strays := 0;
  stray_waiting := false;
  undefine stray_tag;

  buffer_count := 0;
  undefine buffer;
  path_count := 0;
  undefine path;
  release_count := 0;
  undefine releases;
  credits := CREDIT_POOL;

  host_granted := CREDIT_POOL;
  host_pending := 0;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "credits conserved"
  credits + path_reserved() = host_granted
  & host_granted + host_pending = CREDIT_POOL;

invariant "window conserved"
  forall p : peer_t do window[p] + live_beats(p) = WINDOW_BEATS end;

invariant "transport answers only live reads"
  forall t : tag_t do reads[t].active -> table[t].live end;

-- A tag is owned by one read until every beat of that read is written.
invariant "beats in flight belong to live reads"
  (port_valid -> belongs(port))
  & (forall k : 0..BUFFER_DEPTH-1 do k < buffer_count -> belongs(buffer[k]) end)
  & (forall k : 0..PATH_DEPTH-1 do k < path_count -> belongs(path[k].beat) end);

liveness "every read completes"
  !port_valid & buffer_count = 0 & path_count = 0 & release_count = 0
  & host_pending = 0
  & (forall t : tag_t do !table[t].live end);
