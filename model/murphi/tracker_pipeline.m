const
  WINDOW_SLOTS: 2;
  REQUESTS: 2;

  -- The switches below hold the specified design. Make also runs them flipped
  -- one by one, and each such run must stop on the fault the rule prevents.
  RELEASE_HOLD: true;       -- a release waits for earlier windows on its tile
  RELEASE_AT_ONCE: true;    -- unless its check finds the tile closed with more than one reader
  RECHECK_ON_CLOSE: true;   -- a held release is read again when a tile closes in the slot
  RELEASE_SEEN: true;       -- a window accepted after a release waits for its effect
  SEEN_BY_HOLD: true;       -- such a window holds its lookup, else it is sent to wait in cycle 2
  SAME_CYCLE_BEFORE: true;  -- a window accepted with the release counts as earlier
  RELEASE_COUNTED: false;   -- a release effect advances the close count
  CLOSE_SAMPLE: true;       -- the close count is sampled with the header read
  CLOSE_AFTER_DRAIN: true;  -- the close waits for the staged word count to reach 0
  LAYER_COMPARE: true;      -- the header compare includes the layer number

  GRANT_NONE: 0;
  GRANT_CLOSE: WINDOW_SLOTS + 1;
  GRANT_RELEASE: WINDOW_SLOTS + 2;

type
  tile_t: 1 .. 2;
  tile_ref_t: 0 .. 2;       -- 0 is no tile
  window_t: 1 .. WINDOW_SLOTS;
  window_ref_t: 0 .. WINDOW_SLOTS;
  request_count_t: 0 .. REQUESTS;
  grant_t: 0 .. WINDOW_SLOTS + 2;
  segment_t: 1 .. 2;
  word_t: 0 .. 1;           -- word 0 is row 0's mask word in bank 0, word 1 the last word in bank 1
  word_count_t: 0 .. 2;
  staging_t: 0 .. 1;
  layer_t: 0 .. 3;
  count_t: 0 .. 3;
  readers_t: 0 .. 2;
  age_t: 0 .. 5;
  chain_t: array [word_t] of segment_t;

  slot_state_t: enum { SLOT_FREE, SLOT_WRITING, SLOT_CLOSED };
  tile_state_t: enum { TILE_UNWRITTEN, TILE_WRITING, TILE_RESIDENT, TILE_FREED };
  writer_phase_t: enum { WRITER_FIRST, WRITER_BEATS, WRITER_CLOSE, WRITER_DONE };
  window_phase_t: enum {
    WINDOW_FREE,
    WINDOW_LOOKUP,          -- header and chain read requested (cycle 1)
    WINDOW_CHECK,           -- header data out, state and coordinate check (cycle 2)
    WINDOW_WAIT,            -- wait entry compares the close count
    WINDOW_MASK,            -- mask word read (cycle 3)
    WINDOW_COUNT,           -- partial popcounts (cycle 4)
    WINDOW_OFFSET,          -- prefix sums and addresses (cycle 5)
    WINDOW_DATA             -- data read in the in-order pipeline (cycle 6)
  };
  release_phase_t: enum {
    PATH_EMPTY,
    PATH_READ,              -- header and chain read requested
    PATH_CHECK,             -- check, then write-back, free or hold at the end of the cycle
    PATH_HELD               -- held until a close in the slot or the earlier windows' reads
  };

  -- Slot state flops, close count, header and chain word of the one slot
  slot_t: record
    state: slot_state_t;
    count: count_t;
    layer: layer_t;
    tile: tile_t;           -- identity of the tile whose header is held
    readers: readers_t;
    segments: chain_t;
  end;

  machine_t: record
    slot: slot_t;
    free_map: array [segment_t] of boolean;

    writer: record
      phase: writer_phase_t;
      tile: tile_t;
      words: word_count_t;
      segments: chain_t;
    end;
    staging: array [staging_t] of record
      valid: boolean;
      word: word_t;
      segment: segment_t;
      tile: tile_t;
    end;

    window: array [window_t] of record
      phase: window_phase_t;
      tile: tile_t;
      age: age_t;           -- cycles since the request, until the window proceeds
      snapshot: slot_t;     -- header read with the close count sample
      sample: count_t;
      segments: chain_t;
    end;

    release: record
      phase: release_phase_t;
      tile: tile_t;
      before: array [window_t] of boolean;
      snapshot: slot_t;
      blocked: boolean;     -- an earlier window on the tile had not read it at the header read
    end;

    windows_sent: request_count_t;
    second_requested: boolean;
    releases_sent: array [tile_t] of readers_t;

    owner: array [segment_t] of tile_ref_t;
    content: array [segment_t] of array [word_t] of tile_ref_t;
    tile_state: array [tile_t] of tile_state_t;
  end;

var
  same_key: boolean;        -- tile 2 is the next image of tile 1's layer, else layer 2
  readers: array [tile_t] of readers_t;
  st: machine_t;

-- TILE NAMES

function layer_of(t: tile_t): layer_t;
begin
  if t = 2 & !same_key then
    return 2;
  end;
  return 0;
end;

-- Both tiles have the same coordinates, so only the layer can differ.
function header_matches(layer: layer_t; t: tile_t): boolean;
begin
  return !LAYER_COMPARE | layer = layer_of(t);
end;

-- CURRENT CYCLE

function in_flight(w: window_t): boolean;
begin
  return st.window[w].phase != WINDOW_FREE;
end;

function oldest(w: window_t): boolean;
begin
  return forall v: window_t do v >= w | !in_flight(v) end;
end;

function mask_reader(w: window_t): boolean;
begin
  return st.window[w].phase = WINDOW_MASK
    & forall v: window_t do v >= w | st.window[v].phase != WINDOW_MASK end;
end;

function data_reader(w: window_t): boolean;
begin
  return st.window[w].phase = WINDOW_DATA & oldest(w);
end;

function bank_read(b: word_t): boolean;
begin
  if b = 0 then
    return exists w: window_t do st.window[w].phase = WINDOW_MASK end;
  end;
  return exists w: window_t do data_reader(w) end;
end;

function release_blocked(): boolean;
begin
  return RELEASE_HOLD & exists w: window_t do
    st.release.before[w] & in_flight(w) & layer_of(st.window[w].tile) = layer_of(st.release.tile)
  end;
end;

-- Outcome of the check cycle. A release that leaves a reader frees nothing, so
-- earlier windows need not hold it.
function release_holds(): boolean;
var snap: slot_t;
begin
  if !st.release.blocked then
    return false;
  end;
  if !RELEASE_AT_ONCE then
    return true;
  end;
  snap := st.release.snapshot;
  if snap.state != SLOT_CLOSED then
    return true;
  end;
  return snap.layer != layer_of(st.release.tile) | snap.readers < 2;
end;

function release_writes(): boolean;
begin
  return st.release.phase = PATH_CHECK & !release_holds();
end;

function release_waits(): boolean;
begin
  return st.release.phase = PATH_READ | st.release.phase = PATH_HELD
    | (st.release.phase = PATH_CHECK & release_holds());
end;

function release_blocks(w: window_t): boolean;
begin
  return RELEASE_SEEN & st.release.phase != PATH_EMPTY & !st.release.before[w];
end;

function free_segment(): segment_t;
begin
  for g: segment_t do
    if st.free_map[g] then
      return g;
    end;
  end;
  error "no free segment";
end;

function any_free_segment(): boolean;
begin
  return exists g: segment_t do st.free_map[g] end;
end;

function free_window(): window_ref_t;
begin
  for w: window_t do
    if !in_flight(w) then
      return w;
    end;
  end;
  return 0;
end;

-- SOFTWARE RULE

function window_requested(t: tile_t): boolean;
begin
  return exists w: window_t do in_flight(w) & st.window[w].tile = t end;
end;

function window_allowed(t: tile_t): boolean;
begin
  if st.releases_sent[t] >= readers[t] then
    return false;
  end;
  if t = 1 & st.second_requested then
    return false;
  end;
  if t = 2 & same_key & st.releases_sent[1] < readers[1] then
    return false;
  end;
  return true;
end;

function release_allowed(t: tile_t; request: tile_ref_t): boolean;
begin
  if st.releases_sent[t] >= readers[t] then
    return false;
  end;
  if t = 2 & st.releases_sent[1] < readers[1] then
    return false;
  end;
  if !RELEASE_HOLD then
    return st.tile_state[t] = TILE_RESIDENT;
  end;
  return st.tile_state[t] = TILE_RESIDENT | window_requested(t) | request = t;
end;

function all_done(): boolean;
begin
  return st.writer.phase = WRITER_DONE
    & st.release.phase = PATH_EMPTY
    & !st.staging[0].valid
    & (forall t: tile_t do st.releases_sent[t] = readers[t] end)
    & (forall w: window_t do !in_flight(w) end);
end;

-- INPUTS OF ONE CYCLE

function close_requested(): boolean;
begin
  return st.writer.phase = WRITER_CLOSE & (!CLOSE_AFTER_DRAIN | !st.staging[0].valid);
end;

function beat_taken(): boolean;
begin
  switch st.writer.phase
  case WRITER_FIRST:
    return st.slot.state = SLOT_FREE & any_free_segment();
  case WRITER_BEATS:
    return st.writer.words = 0 | any_free_segment();
  else
    return false;
  end;
end;

function inputs_valid(request: tile_ref_t; release_tile: tile_ref_t; beat: boolean;
                      drain: boolean; grant: grant_t): boolean;
begin
  if request != 0 then
    if st.windows_sent >= REQUESTS | free_window() = 0 | !window_allowed(request) then
      return false;
    end;
  end;
  if release_tile != 0 then
    if release_waits() | !release_allowed(release_tile, request) then
      return false;
    end;
  end;
  if beat & !beat_taken() then
    return false;
  end;
  if drain then
    if !st.staging[0].valid then
      return false;
    end;
    if bank_read(st.staging[0].word) then
      return false;
    end;
  end;
  if grant != GRANT_NONE & release_writes() then
    return false;
  end;
  if grant = GRANT_CLOSE then
    return close_requested();
  end;
  if grant = GRANT_RELEASE then
    return st.release.phase = PATH_READ;
  end;
  if grant != GRANT_NONE then
    return st.window[grant].phase = WINDOW_LOOKUP & !(SEEN_BY_HOLD & release_blocks(grant));
  end;
  return true;
end;

-- START

procedure clear_window(var window_state: machine_t; w: window_t);
begin
  window_state.window[w].phase := WINDOW_FREE;
  undefine window_state.window[w].tile;
  undefine window_state.window[w].age;
  undefine window_state.window[w].snapshot;
  undefine window_state.window[w].sample;
  undefine window_state.window[w].segments;
end;

procedure clear_release(var release_state: machine_t);
begin
  release_state.release.phase := PATH_EMPTY;
  undefine release_state.release.tile;
  undefine release_state.release.snapshot;
  undefine release_state.release.blocked;
  for w: window_t do
    release_state.release.before[w] := false;
  end;
end;

procedure free_slot(var slot_state: machine_t);
begin
  slot_state.slot.state := SLOT_FREE;
  undefine slot_state.slot.layer;
  undefine slot_state.slot.tile;
  undefine slot_state.slot.readers;
  undefine slot_state.slot.segments;
end;

procedure reset_machine();
begin
  free_slot(st);
  st.slot.count := 0;
  for g: segment_t do
    st.free_map[g] := true;
    st.owner[g] := 0;
    for b: word_t do
      st.content[g][b] := 0;
    end;
  end;
  st.writer.phase := WRITER_FIRST;
  st.writer.tile := 1;
  st.writer.words := 0;
  undefine st.writer.segments;
  for i: staging_t do
    st.staging[i].valid := false;
    undefine st.staging[i].word;
    undefine st.staging[i].segment;
    undefine st.staging[i].tile;
  end;
  for w: window_t do
    clear_window(st, w);
  end;
  clear_release(st);
  st.windows_sent := 0;
  st.second_requested := false;
  for t: tile_t do
    st.releases_sent[t] := 0;
    st.tile_state[t] := TILE_UNWRITTEN;
  end;
end;

ruleset shared_key: boolean; first_readers: readers_t; second_readers: readers_t do
  startstate "workload"
  begin
    same_key := shared_key;
    readers[1] := first_readers;
    readers[2] := second_readers;
    reset_machine();
  end;
end;

rule "finished"
  all_done()
==>
begin
  reset_machine();
end;

-- CLOCK CYCLE

ruleset request: tile_ref_t; release_tile: tile_ref_t; beat: boolean; drain: boolean; grant: grant_t do
  rule "cycle"
    !all_done() & inputs_valid(request, release_tile, beat, drain, grant)
  ==>
  var
    nx: machine_t;
    snap: slot_t;
    t: tile_t;
    g: segment_t;
    w: window_ref_t;
    proceed: boolean;
    close_distance: array [0 .. 6] of boolean;
  begin
    nx := st;
    for d: 0 .. 6 do
      close_distance[d] := false;
    end;

    -- Release hold
    if st.release.phase = PATH_CHECK & release_holds() then
      nx.release.phase := PATH_HELD;
      undefine nx.release.snapshot;
      undefine nx.release.blocked;
      cover "a release is held before its tile closes" st.release.snapshot.state != SLOT_CLOSED;
      cover "a tile closes in the check cycle of a held release" grant = GRANT_CLOSE;
    end;
    if st.release.phase = PATH_HELD & !release_blocked() then
      nx.release.phase := PATH_READ;
    end;
    if RECHECK_ON_CLOSE & grant = GRANT_CLOSE & nx.release.phase = PATH_HELD then
      nx.release.phase := PATH_READ;
      cover "a held release is read again at a close" true;
    end;

    -- Release write, second cycle of the read-modify-write
    if release_writes() then
      cover "a release that frees nothing passes an earlier window" st.release.blocked;
      snap := st.release.snapshot;
      t := st.release.tile;
      if snap.state != SLOT_CLOSED then
        error "bad release: slot not closed";
      end;
      if snap.layer != layer_of(t) | snap.readers = 0 then
        error "bad release: tile not resident";
      end;
      assert snap.tile = t "release takes effect on another tile";
      nx.slot.readers := snap.readers - 1;
      if snap.readers = 1 then
        free_slot(nx);
        for b: word_t do
          nx.free_map[snap.segments[b]] := true;
          nx.owner[snap.segments[b]] := 0;
        end;
        nx.tile_state[t] := TILE_FREED;
      end;
      if RELEASE_COUNTED then
        nx.slot.count := (st.slot.count + 1) % 4;
      end;
      clear_release(nx);
    end;

    -- Header and chain port
    if grant = GRANT_RELEASE then
      nx.release.phase := PATH_CHECK;
      nx.release.snapshot := st.slot;
      nx.release.blocked := release_blocked();
    elsif grant = GRANT_CLOSE then
      t := st.writer.tile;
      if st.slot.state != SLOT_WRITING then
        error "close for a slot that is not being written";
      end;
      nx.slot.state := SLOT_CLOSED;
      nx.slot.count := (st.slot.count + 1) % 4;
      nx.slot.layer := layer_of(t);
      nx.slot.tile := t;
      nx.slot.readers := readers[t];
      nx.slot.segments := st.writer.segments;
      nx.tile_state[t] := TILE_RESIDENT;
      if readers[t] = 0 then
        free_slot(nx);
        for b: word_t do
          nx.free_map[st.writer.segments[b]] := true;
          nx.owner[st.writer.segments[b]] := 0;
        end;
        nx.tile_state[t] := TILE_FREED;
      end;
      for v: window_t do
        if in_flight(v) & st.window[v].tile = t & !isundefined(st.window[v].age) then
          close_distance[st.window[v].age + 1] := true;
        end;
      end;
      if request = t then
        close_distance[0] := true;
      end;
      nx.writer.words := 0;
      undefine nx.writer.segments;
      if t = 1 then
        nx.writer.tile := 2;
        nx.writer.phase := WRITER_FIRST;
      else
        nx.writer.phase := WRITER_DONE;
      end;
    elsif grant != GRANT_NONE then
      nx.window[grant].phase := WINDOW_CHECK;
      nx.window[grant].snapshot := st.slot;
    end;

    -- Window slots
    for v: window_t do
      switch st.window[v].phase
      case WINDOW_CHECK:
        snap := st.window[v].snapshot;
        proceed := false;
        if snap.state = SLOT_CLOSED then
          proceed := header_matches(snap.layer, st.window[v].tile)
            & !(!SEEN_BY_HOLD & release_blocks(v));
        end;
        undefine nx.window[v].snapshot;
        if proceed then
          assert snap.tile = st.window[v].tile "window proceeds on another tile";
          nx.window[v].phase := WINDOW_MASK;
          nx.window[v].segments := snap.segments;
          undefine nx.window[v].age;
        else
          nx.window[v].phase := WINDOW_WAIT;
          if CLOSE_SAMPLE then
            nx.window[v].sample := snap.count;
          else
            nx.window[v].sample := nx.slot.count;
          end;
        end;

      case WINDOW_WAIT:
        if st.slot.count != st.window[v].sample then
          nx.window[v].phase := WINDOW_LOOKUP;
          undefine nx.window[v].sample;
        end;

      case WINDOW_MASK:
        if mask_reader(v) then
          t := st.window[v].tile;
          g := st.window[v].segments[0];
          assert st.tile_state[t] = TILE_RESIDENT "window reads a freed tile";
          assert st.owner[g] = t "window reads a segment of another tile";
          assert st.content[g][0] = t "window returns another tile's data";
          nx.window[v].phase := WINDOW_COUNT;
        end;

      case WINDOW_COUNT:
        nx.window[v].phase := WINDOW_OFFSET;

      case WINDOW_OFFSET:
        nx.window[v].phase := WINDOW_DATA;

      case WINDOW_DATA:
        if data_reader(v) then
          t := st.window[v].tile;
          g := st.window[v].segments[1];
          assert st.tile_state[t] = TILE_RESIDENT "window reads a freed tile";
          assert st.owner[g] = t "window reads a segment of another tile";
          assert st.content[g][1] = t "window returns another tile's data";
          clear_window(nx, v);
          nx.release.before[v] := false;
        end;
      else
      end;

      if nx.window[v].phase = WINDOW_LOOKUP | nx.window[v].phase = WINDOW_CHECK
         | nx.window[v].phase = WINDOW_WAIT then
        if st.window[v].age < 5 then
          nx.window[v].age := st.window[v].age + 1;
        end;
      end;
    end;

    -- Line staging drain, lowest priority at its bank
    if drain then
      g := st.staging[0].segment;
      t := st.staging[0].tile;
      assert st.owner[g] = t "staged word written into a segment of another tile";
      nx.content[g][st.staging[0].word] := t;
      nx.staging[0] := st.staging[1];
      nx.staging[1].valid := false;
      undefine nx.staging[1].word;
      undefine nx.staging[1].segment;
      undefine nx.staging[1].tile;
    end;

    -- Writer
    if beat then
      t := st.writer.tile;
      if st.writer.phase = WRITER_FIRST then
        g := free_segment();
        nx.slot.state := SLOT_WRITING;
        nx.tile_state[t] := TILE_WRITING;
        nx.free_map[g] := false;
        nx.owner[g] := t;
        nx.writer.segments[0] := g;
        nx.writer.phase := WRITER_BEATS;
      else
        if st.writer.words = 0 then
          g := st.writer.segments[0];
        else
          g := free_segment();
          nx.free_map[g] := false;
          nx.owner[g] := t;
          nx.writer.segments[1] := g;
          nx.writer.phase := WRITER_CLOSE;
        end;
        if nx.staging[0].valid then
          nx.staging[1].valid := true;
          nx.staging[1].word := st.writer.words;
          nx.staging[1].segment := g;
          nx.staging[1].tile := t;
        else
          nx.staging[0].valid := true;
          nx.staging[0].word := st.writer.words;
          nx.staging[0].segment := g;
          nx.staging[0].tile := t;
        end;
        nx.writer.words := st.writer.words + 1;
      end;
    end;

    -- Request and release ports
    w := 0;
    if request != 0 then
      w := free_window();
      nx.window[w].phase := WINDOW_LOOKUP;
      nx.window[w].tile := request;
      nx.window[w].age := 0;
      nx.windows_sent := st.windows_sent + 1;
      if request = 2 then
        nx.second_requested := true;
      end;
    end;
    if release_tile != 0 then
      nx.release.phase := PATH_READ;
      nx.release.tile := release_tile;
      nx.releases_sent[release_tile] := st.releases_sent[release_tile] + 1;
      for v: window_t do
        nx.release.before[v] := nx.window[v].phase != WINDOW_FREE & (SAME_CYCLE_BEFORE | v != w);
      end;
    end;

    st := nx;

    cover "close in the request cycle" close_distance[0];
    cover "close 1 cycle after the request" close_distance[1];
    cover "close 2 cycles after the request" close_distance[2];
    cover "close 3 cycles after the request" close_distance[3];
    cover "close 4 cycles after the request" close_distance[4];
  end;
end;

-- PROPERTIES

invariant "a free segment has no owner"
  forall g: segment_t do st.free_map[g] -> st.owner[g] = 0 end;

invariant "segments of a closed tile are its own"
  st.slot.state = SLOT_CLOSED ->
    forall b: word_t do st.owner[st.slot.segments[b]] = st.slot.tile end;

invariant "a closed slot has every word in the banks"
  st.slot.state = SLOT_CLOSED ->
    forall b: word_t do st.content[st.slot.segments[b]][b] = st.slot.tile end;

invariant "a window that has its tile never loses it"
  forall w: window_t do
    (st.window[w].phase = WINDOW_MASK | st.window[w].phase = WINDOW_COUNT
     | st.window[w].phase = WINDOW_OFFSET | st.window[w].phase = WINDOW_DATA)
    -> st.tile_state[st.window[w].tile] = TILE_RESIDENT
  end;

invariant "a waiting window whose tile is ready is woken"
  forall w: window_t do
    (st.window[w].phase = WINDOW_WAIT & st.slot.state = SLOT_CLOSED & !release_blocks(w))
    -> (!header_matches(st.slot.layer, st.window[w].tile) | st.slot.count != st.window[w].sample)
  end;

liveness "the workload completes"
  all_done();

cover "a release is held by an earlier window"
  st.release.phase = PATH_HELD & release_blocked();

cover "a window waits for an earlier release"
  exists w: window_t do
    (st.window[w].phase = WINDOW_LOOKUP | st.window[w].phase = WINDOW_WAIT)
    & release_blocks(w) & st.slot.state = SLOT_CLOSED
  end;

cover "a window on layer 2 waits behind layer 0"
  exists w: window_t do
    st.window[w].phase = WINDOW_WAIT & st.slot.state = SLOT_CLOSED & st.slot.layer != layer_of(st.window[w].tile)
  end;
