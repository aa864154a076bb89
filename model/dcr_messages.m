-- ============================================================================
-- dcr_messages.m   Message model of slices, fills and broadcast
-- ============================================================================

-- Sizes and versions
const
  SLICES       : 2;
  ROB_ENTRIES  : 2;
  BEATS        : 1;
  LINE_MAX     : 1;
  SURFACE_MAX  : 1;
  COLOR_MAX    : 1;
  LINES        : 2;

-- Drain check on or off, and seeded faults, set by make model
  PROGRESS     : true;
  FAULT        : 0;

type
  SliceId        : 0..SLICES-1;
  EntryId        : 0..ROB_ENTRIES-1;
  EntryCount     : 0..ROB_ENTRIES;
  BeatSlot       : 0..BEATS-1;
  BeatCount      : 0..BEATS;
  Line           : scalarset(LINES);
  LineVersion    : 0..LINE_MAX;
  SurfaceVersion : 0..SURFACE_MAX;
  ColorVersion   : 0..COLOR_MAX;

  EntryState     : enum { ENTRY_FREE, ENTRY_QUEUED, ENTRY_MISSING, ENTRY_WAITING, ENTRY_DONE };
  DescriptorKind : enum { KIND_CLEAR, KIND_FETCHED };
  BeatKind       : enum { BEAT_FILL, BEAT_SURFACE, BEAT_CLEAR, BEAT_INVALIDATE };
  AccessKind     : enum { ACCESS_INVALIDATE, ACCESS_SURFACE, ACCESS_CLEAR };
  RequestState   : enum { REQUEST_NONE, REQUEST_ASKED, REQUEST_READ };

  -- Entry 0 is the ROB head, and the ROB shifts on release.
  Entry : record
    state : EntryState;
    line  : Line;
  end;

  Beat : record
    kind    : BeatKind;
    target  : SliceId;
    line    : Line;
    version : LineVersion;
    surface : SurfaceVersion;
    color   : ColorVersion;
    stray   : boolean;
  end;

  -- Surface version 0 stands for an entry that is not valid.
  SliceState : record
    rob        : array[EntryId] of Entry;
    count      : EntryCount;
    miss       : record valid : boolean; line : Line; entry : EntryId; stale : boolean; end;
    cache      : record valid : boolean; line : Line; version : LineVersion; end;
    surface    : SurfaceVersion;
    color      : ColorVersion;
    request    : record state : RequestState; line : Line; version : LineVersion; end;
    beats      : array[BeatSlot] of Beat;
    beat_count : BeatCount;
  end;

var
  slices            : array[SliceId] of SliceState;
  memory            : array[Line] of LineVersion;
  committed_line    : array[Line] of LineVersion;
  committed_surface : SurfaceVersion;
  committed_color   : ColorVersion;
  written_color     : ColorVersion;
  access            : record
                        open     : boolean;
                        kind     : AccessKind;
                        snapshot : array[Line] of LineVersion;
                        surface  : SurfaceVersion;
                        color    : ColorVersion;
                        sent     : boolean;
                        left     : boolean;
                      end;
  stray             : record valid : boolean; target : SliceId; line : Line; version : LineVersion; end;
  quiet             : boolean;

-- ============================================================================
-- Functions
-- ============================================================================

function kind_of(version : LineVersion) : DescriptorKind;
begin
  if version = 0 then
    return KIND_CLEAR;
  else
    return KIND_FETCHED;
  endif;
end;

function next_queued(s : SliceId) : EntryCount;
begin
  for e : EntryId do
    if slices[s].rob[e].state = ENTRY_QUEUED then
      return e;
    endif;
  endfor;
  return ROB_ENTRIES;
end;

procedure free_entry(var entry : Entry);
begin
  undefine entry;
  entry.state := ENTRY_FREE;
end;

procedure clear_miss(s : SliceId);
begin
  undefine slices[s].miss;
  slices[s].miss.valid := false;
end;

procedure clear_cache(s : SliceId);
begin
  undefine slices[s].cache;
  slices[s].cache.valid := false;
end;

procedure clear_request(s : SliceId);
begin
  undefine slices[s].request;
  slices[s].request.state := REQUEST_NONE;
end;

procedure push(s : SliceId; beat : Beat);
begin
  assert slices[s].beat_count < BEATS "broadcast queue overflow";
  slices[s].beats[slices[s].beat_count] := beat;
  slices[s].beat_count := slices[s].beat_count + 1;
end;

procedure pop(s : SliceId);
begin
  for slot : BeatSlot do
    if slot < BEATS-1 then
      slices[s].beats[slot] := slices[s].beats[slot+1];
    endif;
  endfor;
  undefine slices[s].beats[BEATS-1];
  slices[s].beat_count := slices[s].beat_count - 1;
end;

-- Code decoded: clear read, or fetch request to the L1
procedure resolve(s : SliceId; e : EntryId; version : LineVersion);
begin
  alias entry : slices[s].rob[e] do
    if kind_of(version) = KIND_CLEAR then
      entry.state := ENTRY_DONE;
    else
      entry.state := ENTRY_WAITING;
    endif;
    undefine entry.line;
  endalias;
end;

procedure take_fill(s : SliceId; beat : Beat);
begin
  alias slice : slices[s] do
    if slice.miss.valid then
      if slice.miss.line = beat.line then
        assert slice.rob[slice.miss.entry].state = ENTRY_MISSING "fill for an entry that is not missing";
        resolve(s, slice.miss.entry, beat.version);
        if !slice.miss.stale then
          slice.cache.valid := true;
          slice.cache.line := beat.line;
          slice.cache.version := beat.version;
        endif;
        clear_miss(s);
        return;
      endif;
    endif;

    -- Dropped and counted. Only a fill from before a reset may land here.
    if !beat.stray then
      error "fill that no miss waits for";
    endif;
  endalias;
end;

function fills_in_flight(s : SliceId) : 0..SLICES*BEATS+1;
var count : 0..SLICES*BEATS+1;
begin
  count := 0;
  if slices[s].request.state != REQUEST_NONE then
    count := count + 1;
  endif;
  for k : SliceId do
    for slot : BeatSlot do
      if k <= s & slot < slices[k].beat_count then
        if slices[k].beats[slot].kind = BEAT_FILL & slices[k].beats[slot].target = s & !slices[k].beats[slot].stray then
          count := count + 1;
        endif;
      endif;
    endfor;
  endfor;
  return count;
end;

-- A fill on its way that holds a line older than an answered invalidate
function old_fill_unmarked(s : SliceId) : boolean;
begin
  if !slices[s].miss.valid then
    return false;
  endif;
  if slices[s].miss.stale then
    return false;
  endif;
  if slices[s].request.state = REQUEST_READ then
    if slices[s].request.version < committed_line[slices[s].request.line] then
      return true;
    endif;
  endif;
  for k : SliceId do
    for slot : BeatSlot do
      if k <= s & slot < slices[k].beat_count then
        alias beat : slices[k].beats[slot] do
          if beat.kind = BEAT_FILL & beat.target = s & !beat.stray then
            if beat.version < committed_line[beat.line] then
              return true;
            endif;
          endif;
        endalias;
      endif;
    endfor;
  endfor;
  return false;
end;

function drained() : boolean;
begin
  for s : SliceId do
    if slices[s].count != 0 | slices[s].miss.valid | slices[s].request.state != REQUEST_NONE | slices[s].beat_count != 0 then
      return false;
    endif;
  endfor;
  return !access.open & !stray.valid;
end;

-- ============================================================================
-- Reset
-- ============================================================================

procedure core_reset();
begin
  for s : SliceId do
    for e : EntryId do
      free_entry(slices[s].rob[e]);
    endfor;
    slices[s].count := 0;
    clear_miss(s);
    clear_cache(s);
    slices[s].surface := 0;

    -- Fault 2: L2 goes on serving a request from before the reset
    if FAULT = 2 & slices[s].request.state = REQUEST_READ & !stray.valid then
      stray.valid := true;
      stray.target := s;
      stray.line := slices[s].request.line;
      stray.version := slices[s].request.version;
    endif;
    clear_request(s);

    for slot : BeatSlot do
      undefine slices[s].beats[slot];
    endfor;
    slices[s].beat_count := 0;
  endfor;

  -- Open access answered SLVERR
  undefine access;
  access.open := false;

  for l : Line do
    committed_line[l] := memory[l];
  endfor;
  committed_surface := 0;
end;

startstate "reset"
begin
  for l : Line do
    memory[l] := 0;
    committed_line[l] := 0;
  endfor;
  for s : SliceId do
    slices[s].color := 0;
    clear_request(s);
  endfor;
  committed_color := 0;
  written_color := 0;
  undefine stray;
  stray.valid := false;
  quiet := false;
  core_reset();
end;

rule "core reset"
  !quiet
==>
begin
  core_reset();
end;

-- ============================================================================
-- Slice
-- ============================================================================

ruleset s : SliceId; l : Line do
  rule "tap"
    !quiet & slices[s].count < ROB_ENTRIES & !slices[s].miss.valid
  ==>
  begin
    alias slice : slices[s] do
      slice.rob[slice.count].state := ENTRY_QUEUED;
      slice.rob[slice.count].line := l;
      slice.count := slice.count + 1;
    endalias;
  end;
end;

ruleset s : SliceId do
  rule "lookup"
    (FAULT = 4 | !slices[s].miss.valid) & next_queued(s) != ROB_ENTRIES
  ==>
  var e : EntryId;
  var hit : boolean;
  begin
    e := next_queued(s);
    alias slice : slices[s]; entry : slices[s].rob[e] do
      hit := false;
      if slice.cache.valid then
        hit := slice.cache.line = entry.line;
      endif;

      if slice.surface = 0 then
        entry.state := ENTRY_DONE;
        undefine entry.line;
      elsif hit then
        resolve(s, e, slice.cache.version);
      else
        assert slice.request.state = REQUEST_NONE "second fill request from one slice";
        entry.state := ENTRY_MISSING;
        slice.miss.valid := true;
        slice.miss.line := entry.line;
        slice.miss.entry := e;
        slice.miss.stale := false;
        slice.request.state := REQUEST_ASKED;
        slice.request.line := entry.line;
      endif;
    endalias;
  end;

  -- A slice lags its north neighbour by exactly one beat in the column.
  rule "beat"
    slices[s].beat_count > 0 & (s = SLICES-1 | slices[(s+1) % SLICES].beat_count < BEATS)
  ==>
  var beat : Beat;
  begin
    beat := slices[s].beats[0];
    pop(s);
    alias slice : slices[s] do
      switch beat.kind
      case BEAT_FILL:
        if beat.target = s then
          take_fill(s, beat);
        endif;
      case BEAT_SURFACE:
        slice.surface := beat.surface;
      case BEAT_CLEAR:
        slice.color := beat.color;
      case BEAT_INVALIDATE:
        clear_cache(s);
        if slice.miss.valid & FAULT != 1 then
          slice.miss.stale := true;
        endif;
      endswitch;
    endalias;

    if s < SLICES-1 then
      push(s+1, beat);
    elsif beat.kind != BEAT_FILL then
      access.left := true;
    endif;
  end;
end;

-- The L1 holds a request for every waiting entry and answers in any order.
ruleset s : SliceId; e : EntryId do
  rule "completion"
    slices[s].rob[e].state = ENTRY_WAITING
  ==>
  begin
    slices[s].rob[e].state := ENTRY_DONE;
  end;
end;

ruleset s : SliceId do
  rule "descriptor accepted"
    slices[s].rob[0].state = ENTRY_DONE
  ==>
  begin
    alias slice : slices[s] do
      for e : EntryId do
        if e < ROB_ENTRIES-1 then
          slice.rob[e] := slice.rob[e+1];
        endif;
      endfor;
      free_entry(slice.rob[ROB_ENTRIES-1]);
      if slice.miss.valid then
        assert slice.miss.entry > 0 "missing entry released";
        slice.miss.entry := slice.miss.entry - 1;
      endif;
      slice.count := slice.count - 1;
    endalias;
  end;
end;

-- ============================================================================
-- Top, L2 and register writes
-- ============================================================================

ruleset s : SliceId do
  rule "L2 reads line"
    slices[s].request.state = REQUEST_ASKED
  ==>
  begin
    slices[s].request.state := REQUEST_READ;
    slices[s].request.version := memory[slices[s].request.line];
  end;

  rule "fill return"
    slices[s].request.state = REQUEST_READ & slices[0].beat_count < BEATS
  ==>
  var beat : Beat;
  begin
    undefine beat;
    beat.kind := BEAT_FILL;
    beat.target := s;
    beat.line := slices[s].request.line;
    beat.version := slices[s].request.version;
    beat.stray := false;
    push(0, beat);
    clear_request(s);
  end;
end;

rule "pre-reset fill return"
  stray.valid & slices[0].beat_count < BEATS
==>
var beat : Beat;
begin
  undefine beat;
  beat.kind := BEAT_FILL;
  beat.target := stray.target;
  beat.line := stray.line;
  beat.version := stray.version;
  beat.stray := true;
  push(0, beat);
  undefine stray;
  stray.valid := false;
end;

ruleset l : Line do
  rule "metadata rewritten"
    !quiet & memory[l] < LINE_MAX
  ==>
  begin
    memory[l] := memory[l] + 1;
  end;
end;

rule "invalidate written"
  !quiet & !access.open
==>
begin
  undefine access;
  access.open := true;
  access.kind := ACCESS_INVALIDATE;
  for l : Line do
    access.snapshot[l] := memory[l];
  endfor;
  access.sent := false;
  access.left := false;
end;

rule "surface written"
  !quiet & !access.open
==>
begin
  undefine access;
  access.open := true;
  access.kind := ACCESS_SURFACE;
  access.surface := SURFACE_MAX;
  access.sent := false;
  access.left := false;
end;

rule "clear written"
  !quiet & !access.open & written_color < COLOR_MAX
==>
begin
  written_color := written_color + 1;
  undefine access;
  access.open := true;
  access.kind := ACCESS_CLEAR;
  access.color := written_color;
  access.sent := false;
  access.left := false;
end;

rule "table beat sent"
  access.open & !access.sent & slices[0].beat_count < BEATS
==>
var beat : Beat;
begin
  undefine beat;
  switch access.kind
  case ACCESS_INVALIDATE:
    beat.kind := BEAT_INVALIDATE;
  case ACCESS_SURFACE:
    beat.kind := BEAT_SURFACE;
    beat.surface := access.surface;
  case ACCESS_CLEAR:
    beat.kind := BEAT_CLEAR;
    beat.color := access.color;
  endswitch;
  push(0, beat);
  access.sent := true;
end;

-- Fault 3: answer once the beat has left the top
rule "write answered"
  access.open & (access.left | (FAULT = 3 & access.sent))
==>
begin
  switch access.kind
  case ACCESS_INVALIDATE:
    for l : Line do
      if access.snapshot[l] > committed_line[l] then
        committed_line[l] := access.snapshot[l];
      endif;
    endfor;
  case ACCESS_SURFACE:
    committed_surface := access.surface;
  case ACCESS_CLEAR:
    committed_color := access.color;
  endswitch;
  undefine access;
  access.open := false;
end;

-- ============================================================================
-- Progress
-- ============================================================================

rule "stimulus stops"
  PROGRESS & !quiet
==>
begin
  quiet := true;
end;

rule "stimulus resumes"
  quiet & drained()
==>
begin
  quiet := false;
end;

liveness "every tap and write completes once stimulus stops"
  !quiet | drained();

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "no stale line cached"
  forall s : SliceId do
    (slices[s].cache.valid -> slices[s].cache.version >= committed_line[slices[s].cache.line])
  endforall;

invariant "answered table writes reached every slice"
  forall s : SliceId do
    slices[s].surface >= committed_surface & slices[s].color >= committed_color
  endforall;

invariant "a fill older than an answered invalidate is marked stale"
  forall s : SliceId do
    !old_fill_unmarked(s)
  endforall;

invariant "one fill request per slice"
  forall s : SliceId do
    fills_in_flight(s) <= 1 & (fills_in_flight(s) = 1 -> slices[s].miss.valid)
  endforall;
