const
  TILES: 2;               -- a tile 3 follows tile 2 and reuses tile 1's slot
  SHARED_SLOT: true;      -- tile 2 reuses tile 1's slot, else it is the neighbour
  SEGMENTS: 2;
  TILE_SEGMENTS: 2;
  WINDOWS: 2;
  SEGMENT_RULE: true;     -- software keeps resident tiles within the segments
  EARLY_RELEASE: true;    -- software releases a tile before its close under an earlier window
  RELEASE_ORDER: true;    -- software keeps last releases behind those that earlier windows need

  -- The switches below hold the specified design. Make also runs them flipped
  -- one by one, and each such run must stop on the fault the rule prevents.
  RELEASE_HOLD: true;     -- a release waits for earlier windows on its tile
  RELEASE_AT_ONCE: true;  -- unless it finds the tile closed with more than one reader
  RECHECK_ON_CLOSE: true; -- a held release is checked again when a tile closes in its slot
  RELEASE_SEEN: true;     -- a window accepted after a release waits for its effect
  SEEN_BY_HOLD: true;     -- such a window holds its lookup, else its lookup answers wait
  WAKE_ON_RELEASE: true;  -- a release effect wakes waiting windows
  RELEASE_COUNTED: false; -- that wake advances the close count, else it goes to loaded waits
  CLOSE_SAMPLE: true;     -- the close count is sampled with the header read

type
  tile_t: 1 .. TILES;
  tile_ref_t: 0 .. TILES; -- 0 is no tile
  window_t: 1 .. WINDOWS;
  window_count_t: 0 .. WINDOWS;
  segment_t: 1 .. SEGMENTS;
  part_t: 1 .. TILE_SEGMENTS;
  part_count_t: 0 .. TILE_SEGMENTS;
  slot_t: 0 .. 1;
  key_t: 0 .. 1;          -- layer and coordinates
  count_t: 0 .. 7;        -- wide enough not to wrap in one run
  readers_t: 0 .. 2;
  chain_t: array [part_t] of segment_t;

  slot_state_t: enum { SLOT_FREE, SLOT_WRITING, SLOT_CLOSED };
  tile_state_t: enum { TILE_UNWRITTEN, TILE_WRITING, TILE_RESIDENT, TILE_FREED };
  writer_phase_t: enum { WRITER_FIRST, WRITER_SEGMENT, WRITER_WORDS, WRITER_CLOSE, WRITER_DONE };
  window_phase_t: enum { WINDOW_IDLE, WINDOW_LOOKUP, WINDOW_WAIT, WINDOW_READ, WINDOW_DONE };

  slot_entry_t: record
    state: slot_state_t;
    count: count_t;
    key: key_t;
    tile: tile_t;         -- identity of the tile whose header is held
    readers: readers_t;
    segments: chain_t;    -- header first segment and chain word
  end;

var
  -- WORKLOAD
  same_key: boolean;      -- tile 2 is the next image of tile 1's layer
  readers: array [tile_t] of readers_t;
  windows_sent: window_count_t;
  releases_sent: array [tile_t] of readers_t;

  -- WRITER AND ALLOCATOR
  writer: record
    phase: writer_phase_t;
    tile: tile_t;
    granted: part_count_t;
    segments: chain_t;
  end;
  segment_request: boolean;
  grant: record valid: boolean; segment: segment_t; end;
  close_message: record valid: boolean; tile: tile_t; segments: chain_t; end;
  free_map: array [segment_t] of boolean;
  free_message: record valid: boolean; segments: chain_t; end;

  -- TRACKER AND HEADER STORE
  slot: array [slot_t] of slot_entry_t;
  wait_entry: array [window_t] of record valid: boolean; sample: count_t; end;
  release: record
    valid: boolean;
    held: boolean;        -- checked and held, until a close in its slot or the windows' reads
    tile: tile_t;
    before: array [window_t] of boolean;  -- windows accepted before the release
  end;

  -- WINDOWS
  window: array [window_t] of record
    phase: window_phase_t;
    tile: tile_t;
    segments: chain_t;
    next: part_t;
  end;
  lookup_message: array [window_t] of boolean;
  header_message: array [window_t] of record
    valid: boolean;
    proceed: boolean;
    sample: count_t;
    tile: tile_t;
    segments: chain_t;
  end;
  wait_message: array [window_t] of record valid: boolean; sample: count_t; end;
  wake_message: array [window_t] of boolean;

  -- CHECKER STATE
  owner: array [segment_t] of tile_ref_t;
  bank: array [segment_t] of tile_ref_t;
  tile_state: array [tile_t] of tile_state_t;
  deadlock_status: boolean;

-- TILE NAMES

function slot_of(t: tile_t): slot_t;
begin
  if t = 2 & !SHARED_SLOT then
    return 1;
  end;
  return 0;
end;

function key_of(t: tile_t): key_t;
begin
  if t != 1 & !same_key then
    return 1;
  end;
  return 0;
end;

-- The tile written before t in t's slot, 0 if none.
function slot_before(t: tile_t): tile_ref_t;
begin
  if t = 2 & SHARED_SLOT then
    return 1;
  end;
  if t = 3 then
    return 1;
  end;
  return 0;
end;

function covers(window_tile: tile_t; t: tile_t): boolean;
begin
  return slot_of(window_tile) = slot_of(t) & key_of(window_tile) = key_of(t);
end;

function last_sent(t: tile_t): boolean;
begin
  return releases_sent[t] >= readers[t];
end;

-- ORDERING CONDITIONS

function release_held(): boolean;
begin
  return exists w: window_t do
    release.before[w]
    & window[w].phase != WINDOW_DONE
    & covers(window[w].tile, release.tile)
  end;
end;

-- A release that leaves a reader frees nothing, so earlier windows need not hold it.
function frees_nothing(): boolean;
var s: slot_t;
begin
  s := slot_of(release.tile);
  if slot[s].state != SLOT_CLOSED then
    return false;
  end;
  return slot[s].key = key_of(release.tile) & slot[s].readers > 1;
end;

function release_blocks(w: window_t): boolean;
begin
  return RELEASE_SEEN
    & release.valid
    & slot_of(release.tile) = slot_of(window[w].tile)
    & !release.before[w];
end;

function older_windows_done(w: window_t): boolean;
begin
  return forall v: window_t do v >= w | window[v].phase = WINDOW_DONE end;
end;

function any_free_segment(): boolean;
begin
  return exists g: segment_t do free_map[g] end;
end;

-- Live deadlock bit as we propose it: the writer waits for a segment with no
-- free in progress, the oldest window in flight waits on a tile with no wake
-- pending, and the release path is empty or held by an earlier window.
procedure update_status();
var oldest_waits: boolean; found: boolean;
begin
  oldest_waits := false;
  found := false;
  for w: window_t do
    if !found & window[w].phase != WINDOW_IDLE & window[w].phase != WINDOW_DONE then
      found := true;
      if window[w].phase = WINDOW_WAIT & wait_entry[w].valid then
        oldest_waits := slot[slot_of(window[w].tile)].count = wait_entry[w].sample;
      end;
    end;
  end;
  deadlock_status := writer.phase = WRITER_SEGMENT & !grant.valid
    & !any_free_segment() & !free_message.valid & oldest_waits
    & (!release.valid | (release.held & release_held()));
end;

-- SOFTWARE RULE

-- Tiles counted by the segment rule for a window on t. A tile of t's own
-- slot is left out, because t is written only after it has been freed.
function resident_tiles(t: tile_t): tile_ref_t;
var count: tile_ref_t;
begin
  count := 1;
  for u: tile_t do
    if u < t & slot_of(u) != slot_of(t) & !last_sent(u) then
      count := count + 1;
    end;
  end;
  return count;
end;

function window_allowed(t: tile_t): boolean;
var before: tile_ref_t;
begin
  if last_sent(t) then
    return false;
  end;
  if exists w: window_t do
       window[w].phase != WINDOW_IDLE & window[w].tile > t & slot_of(window[w].tile) = slot_of(t)
     end then
    return false;
  end;
  before := slot_before(t);
  if before != 0 & same_key then
    if !last_sent(before) then
      return false;
    end;
  end;
  if SEGMENT_RULE & resident_tiles(t) * TILE_SEGMENTS > SEGMENTS then
    return false;
  end;
  return true;
end;

-- A last release is held by the windows before it, and they read in order,
-- so it must not be requested ahead of a last release that a tile of one of
-- them waits for.
function last_release_allowed(t: tile_t): boolean;
var before: tile_ref_t;
begin
  for w: window_t do
    if window[w].phase != WINDOW_IDLE & window[w].phase != WINDOW_DONE then
      before := slot_before(window[w].tile);
      if before != 0 & before != t then
        if !last_sent(before) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function release_allowed(t: tile_t): boolean;
var before: tile_ref_t;
begin
  if last_sent(t) then
    return false;
  end;
  before := slot_before(t);
  if before != 0 then
    if !last_sent(before) then
      return false;
    end;
  end;
  if RELEASE_ORDER & releases_sent[t] + 1 = readers[t] & !last_release_allowed(t) then
    return false;
  end;
  if !RELEASE_HOLD | !EARLY_RELEASE then
    return tile_state[t] = TILE_RESIDENT;
  end;
  return tile_state[t] = TILE_RESIDENT
    | exists w: window_t do window[w].phase != WINDOW_IDLE & window[w].tile = t end;
end;

function all_done(): boolean;
begin
  return writer.phase = WRITER_DONE
    & !release.valid & !free_message.valid
    & (forall t: tile_t do releases_sent[t] = readers[t] end)
    & (forall w: window_t do window[w].phase = WINDOW_IDLE | window[w].phase = WINDOW_DONE end);
end;

-- START

ruleset shared_key: boolean; first_readers: readers_t; second_readers: readers_t; third_readers: readers_t do
  startstate "workload"
  begin
    assume "neighbour tiles differ" SHARED_SLOT | TILES = 3 | !shared_key;
    assume "tile 3 only beside a neighbour" TILES = 2 | !SHARED_SLOT;
    assume "no reader count for a missing tile" TILES = 3 | third_readers = 0;
    assume "of three tiles only tile 2 has two readers" TILES = 2 | (first_readers = 1 & second_readers = 2 & third_readers = 1 & !shared_key);
    same_key := shared_key;
    readers[1] := first_readers;
    readers[2] := second_readers;
    for t: tile_t do
      if t = 3 then
        readers[t] := third_readers;
      end;
    end;
    windows_sent := 0;
    for t: tile_t do
      releases_sent[t] := 0;
      tile_state[t] := TILE_UNWRITTEN;
    end;

    writer.phase := WRITER_FIRST;
    writer.tile := 1;
    writer.granted := 0;
    undefine writer.segments;
    segment_request := false;
    grant.valid := false;
    undefine grant.segment;
    close_message.valid := false;
    undefine close_message.tile;
    undefine close_message.segments;
    for g: segment_t do
      free_map[g] := true;
      owner[g] := 0;
      bank[g] := 0;
    end;
    free_message.valid := false;
    undefine free_message.segments;

    for s: slot_t do
      slot[s].state := SLOT_FREE;
      slot[s].count := 0;
      undefine slot[s].key;
      undefine slot[s].tile;
      undefine slot[s].readers;
      undefine slot[s].segments;
    end;
    release.valid := false;
    release.held := false;
    undefine release.tile;
    for w: window_t do
      release.before[w] := false;
      wait_entry[w].valid := false;
      undefine wait_entry[w].sample;
      window[w].phase := WINDOW_IDLE;
      undefine window[w].tile;
      undefine window[w].segments;
      undefine window[w].next;
      lookup_message[w] := false;
      header_message[w].valid := false;
      undefine header_message[w].proceed;
      undefine header_message[w].sample;
      undefine header_message[w].tile;
      undefine header_message[w].segments;
      wait_message[w].valid := false;
      undefine wait_message[w].sample;
      wake_message[w] := false;
    end;
    deadlock_status := false;
  end;
end;

-- SOFTWARE REQUESTS

ruleset t: tile_t do
  rule "request window"
    windows_sent < WINDOWS & window_allowed(t)
  ==>
  var w: window_t;
  begin
    w := windows_sent + 1;
    windows_sent := w;
    window[w].phase := WINDOW_LOOKUP;
    window[w].tile := t;
    lookup_message[w] := true;
    update_status();
  end;

  rule "request release"
    !release.valid & release_allowed(t)
  ==>
  begin
    releases_sent[t] := releases_sent[t] + 1;
    release.valid := true;
    release.tile := t;
    for w: window_t do
      release.before[w] := window[w].phase != WINDOW_IDLE & window[w].phase != WINDOW_DONE;
    end;
    update_status();
  end;
end;

-- WRITER

rule "first beat"
  writer.phase = WRITER_FIRST & slot[slot_of(writer.tile)].state = SLOT_FREE
==>
begin
  slot[slot_of(writer.tile)].state := SLOT_WRITING;
  tile_state[writer.tile] := TILE_WRITING;
  writer.phase := WRITER_SEGMENT;
  segment_request := true;
  update_status();
end;

ruleset g: segment_t do
  rule "segment grant"
    segment_request & free_map[g]
  ==>
  begin
    if grant.valid then
      error "segment granted twice";
    end;
    assert owner[g] = 0 "free segment has an owner";
    free_map[g] := false;
    owner[g] := writer.tile;
    segment_request := false;
    grant.valid := true;
    grant.segment := g;
    update_status();
  end;
end;

rule "segment taken"
  grant.valid
==>
begin
  if writer.phase != WRITER_SEGMENT then
    error "segment grant while the writer does not wait";
  end;
  writer.granted := writer.granted + 1;
  writer.segments[writer.granted] := grant.segment;
  grant.valid := false;
  undefine grant.segment;
  writer.phase := WRITER_WORDS;
  update_status();
end;

rule "write words"
  writer.phase = WRITER_WORDS
==>
var g: segment_t;
begin
  g := writer.segments[writer.granted];
  assert owner[g] = writer.tile "words written into a segment of another tile";
  bank[g] := writer.tile;
  if writer.granted < TILE_SEGMENTS then
    writer.phase := WRITER_SEGMENT;
    segment_request := true;
  else
    writer.phase := WRITER_CLOSE;
    close_message.valid := true;
    close_message.tile := writer.tile;
    close_message.segments := writer.segments;
  end;
  update_status();
end;

-- TRACKER

rule "close"
  close_message.valid & (readers[close_message.tile] > 0 | !free_message.valid)
==>
var s: slot_t; t: tile_t;
begin
  t := close_message.tile;
  s := slot_of(t);
  if slot[s].state != SLOT_WRITING | writer.phase != WRITER_CLOSE then
    error "close for a slot that is not being written";
  end;
  slot[s].key := key_of(t);
  slot[s].tile := t;
  slot[s].readers := readers[t];
  slot[s].segments := close_message.segments;
  slot[s].count := (slot[s].count + 1) % 8;
  slot[s].state := SLOT_CLOSED;
  tile_state[t] := TILE_RESIDENT;

  if readers[t] = 0 then
    free_message.valid := true;
    free_message.segments := slot[s].segments;
    slot[s].state := SLOT_FREE;
    undefine slot[s].key;
    undefine slot[s].tile;
    undefine slot[s].readers;
    undefine slot[s].segments;
    tile_state[t] := TILE_FREED;
  end;

  close_message.valid := false;
  undefine close_message.tile;
  undefine close_message.segments;
  writer.granted := 0;
  undefine writer.segments;
  if t < TILES then
    writer.tile := t + 1;
    writer.phase := WRITER_FIRST;
  else
    writer.phase := WRITER_DONE;
  end;
  if RECHECK_ON_CLOSE & release.held & slot_of(release.tile) = s then
    release.held := false;
    cover "a held release is checked again at a close" true;
  end;
  update_status();
end;

ruleset w: window_t do
  rule "lookup"
    lookup_message[w] & !header_message[w].valid & !(SEEN_BY_HOLD & release_blocks(w))
  ==>
  var s: slot_t;
  begin
    if window[w].phase != WINDOW_LOOKUP then
      error "lookup from a window that does not look up";
    end;
    s := slot_of(window[w].tile);
    lookup_message[w] := false;
    header_message[w].valid := true;
    header_message[w].sample := slot[s].count;
    header_message[w].proceed := false;
    if slot[s].state = SLOT_CLOSED then
      if slot[s].key = key_of(window[w].tile) & !release_blocks(w) then
        header_message[w].proceed := true;
        header_message[w].tile := slot[s].tile;
        header_message[w].segments := slot[s].segments;
      end;
    end;
    update_status();
  end;

  rule "header response"
    header_message[w].valid
  ==>
  begin
    if window[w].phase != WINDOW_LOOKUP then
      error "header response to a window that does not look up";
    end;
    if header_message[w].proceed then
      assert header_message[w].tile = window[w].tile "window proceeds on another tile";
      window[w].phase := WINDOW_READ;
      window[w].segments := header_message[w].segments;
      window[w].next := 1;
    else
      window[w].phase := WINDOW_WAIT;
      wait_message[w].valid := true;
      wait_message[w].sample := header_message[w].sample;
    end;
    header_message[w].valid := false;
    undefine header_message[w].proceed;
    undefine header_message[w].sample;
    undefine header_message[w].tile;
    undefine header_message[w].segments;
    update_status();
  end;

  rule "wait"
    wait_message[w].valid
  ==>
  begin
    if window[w].phase != WINDOW_WAIT | wait_entry[w].valid then
      error "wait from a window that does not wait";
    end;
    wait_entry[w].valid := true;
    if CLOSE_SAMPLE then
      wait_entry[w].sample := wait_message[w].sample;
    else
      wait_entry[w].sample := slot[slot_of(window[w].tile)].count;
    end;
    wait_message[w].valid := false;
    undefine wait_message[w].sample;
    update_status();
  end;

  rule "wake on close"
    wait_entry[w].valid & slot[slot_of(window[w].tile)].count != wait_entry[w].sample
  ==>
  begin
    if wake_message[w] then
      error "second wake for one wait";
    end;
    wake_message[w] := true;
    wait_entry[w].valid := false;
    undefine wait_entry[w].sample;
    update_status();
  end;

  rule "woken"
    wake_message[w]
  ==>
  begin
    if window[w].phase != WINDOW_WAIT then
      error "wake for a window that does not wait";
    end;
    wake_message[w] := false;
    window[w].phase := WINDOW_LOOKUP;
    lookup_message[w] := true;
    update_status();
  end;

  -- The first read is the lookahead mask read, the others wait for the
  -- in-order data pipeline.
  rule "read"
    window[w].phase = WINDOW_READ & (window[w].next = 1 | older_windows_done(w))
  ==>
  var g: segment_t;
  begin
    g := window[w].segments[window[w].next];
    assert tile_state[window[w].tile] = TILE_RESIDENT "window reads a freed tile";
    assert owner[g] = window[w].tile "window reads a segment of another tile";
    assert bank[g] = window[w].tile "window returns another tile's data";
    if window[w].next = TILE_SEGMENTS then
      window[w].phase := WINDOW_DONE;
      undefine window[w].segments;
      undefine window[w].next;
    else
      window[w].next := window[w].next + 1;
    end;
    update_status();
  end;
end;

rule "release check"
  release.valid & !release.held & !free_message.valid
==>
var s: slot_t; t: tile_t;
begin
  t := release.tile;
  s := slot_of(t);

  -- Held
  if RELEASE_HOLD & release_held() & !(RELEASE_AT_ONCE & frees_nothing()) then
    release.held := true;
    cover "a release is held before its tile closes" slot[s].state != SLOT_CLOSED;
    update_status();
    return;
  end;
  cover "a release that frees nothing passes an earlier window" release_held();

  -- Takes effect
  if slot[s].state != SLOT_CLOSED then
    error "bad release: slot not closed";
  end;
  if slot[s].key != key_of(t) | slot[s].readers = 0 then
    error "bad release: tile not resident";
  end;
  assert slot[s].tile = t "release takes effect on another tile";

  slot[s].readers := slot[s].readers - 1;
  if slot[s].readers = 0 then
    free_message.valid := true;
    free_message.segments := slot[s].segments;
    slot[s].state := SLOT_FREE;
    undefine slot[s].key;
    undefine slot[s].tile;
    undefine slot[s].readers;
    undefine slot[s].segments;
    tile_state[t] := TILE_FREED;
  end;

  if WAKE_ON_RELEASE then
    if RELEASE_COUNTED then
      slot[s].count := (slot[s].count + 1) % 8;
    else
      for w: window_t do
        if wait_entry[w].valid & slot_of(window[w].tile) = s then
          if wake_message[w] then
            error "second wake for one wait";
          end;
          wake_message[w] := true;
          wait_entry[w].valid := false;
          undefine wait_entry[w].sample;
        end;
      end;
    end;
  end;

  release.valid := false;
  undefine release.tile;
  for w: window_t do
    release.before[w] := false;
  end;
  update_status();
end;

rule "release checked again"
  release.valid & release.held & !release_held()
==>
begin
  release.held := false;
  update_status();
end;

-- ALLOCATOR

rule "segments returned"
  free_message.valid
==>
var g: segment_t;
begin
  for p: part_t do
    g := free_message.segments[p];
    if free_map[g] then
      error "segment freed twice";
    end;
    free_map[g] := true;
    owner[g] := 0;
  end;
  free_message.valid := false;
  undefine free_message.segments;
  update_status();
end;

rule "finished"
  all_done()
==>
begin
end;

-- PROPERTIES

invariant "a free segment has no owner"
  forall g: segment_t do free_map[g] -> owner[g] = 0 end;

invariant "segments of the tile being written are its own"
  forall p: part_t do
    p <= writer.granted -> owner[writer.segments[p]] = writer.tile
  end;

invariant "segments of a closed tile are its own"
  forall s: slot_t do
    slot[s].state = SLOT_CLOSED ->
      forall p: part_t do owner[slot[s].segments[p]] = slot[s].tile end
  end;

invariant "a window that has its tile never loses it"
  forall w: window_t do
    window[w].phase = WINDOW_READ -> tile_state[window[w].tile] = TILE_RESIDENT
  end;

invariant "a waiting window whose tile is ready is woken"
  forall w: window_t do
    (wait_entry[w].valid
     & slot[slot_of(window[w].tile)].state = SLOT_CLOSED
     & !release_blocks(w))
    -> (slot[slot_of(window[w].tile)].key != key_of(window[w].tile)
        | slot[slot_of(window[w].tile)].count != wait_entry[w].sample)
  end;

invariant "the deadlock bit stays low while the software rule holds"
  SEGMENT_RULE -> !deadlock_status;

liveness "the workload completes"
  all_done();

cover "a window waits on its tile"
  exists w: window_t do window[w].phase = WINDOW_WAIT end;

cover "a waiting window is woken"
  exists w: window_t do wake_message[w] end;

cover "a release is held by an earlier window"
  release.held & release_held();

cover "tile 2 takes a segment of tile 1"
  tile_state[2] = TILE_WRITING & tile_state[1] = TILE_FREED & writer.granted > 0;
