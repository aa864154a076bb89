-- ============================================================================
-- dcr_pipeline.m   Cycle model of one slice's lookup pipeline
-- ============================================================================

-- Sizes
const
  ROB_DEPTH    : 3;
  REPLAY_DEPTH : 4;
  FETCH_DEPTH  : 5;
  OUTPUT_DEPTH : 2;
  WAYS         : 2;
  LINES        : 2;

-- Error injection, drain check and seeded faults, set by make model
  INJECT       : true;
  PROGRESS     : true;
  FAULT        : 0;

type
  Line        : 0..LINES-1;
  TapChoice   : 0..LINES;
  Version     : 0..1;
  Way         : 0..WAYS-1;
  RobIndex    : 0..ROB_DEPTH-1;
  ReplaySlot  : 0..REPLAY_DEPTH-1;
  ReplayCount : 0..REPLAY_DEPTH;
  FetchSlot   : 0..FETCH_DEPTH-1;
  FetchCount  : 0..FETCH_DEPTH;
  OutputCount : 0..OUTPUT_DEPTH;
  HeldCount   : 0..REPLAY_DEPTH+3;
  Completion  : 0..ROB_DEPTH;

  Kind         : enum { KIND_CLEAR, KIND_FETCHED, KIND_ERROR };
  ReplayStage  : enum { REPLAY_WAITING, REPLAY_SURFACE, REPLAY_ADDRESS };
  EntryState   : enum { ENTRY_FREE, ENTRY_ALLOCATED, ENTRY_WAITING, ENTRY_DONE, ENTRY_OUTPUT };
  BeatKind     : enum { BEAT_NONE, BEAT_FILL, BEAT_SURFACE, BEAT_CLEAR, BEAT_INVALIDATE };
  Stimulus     : enum { SEND_NONE, SEND_FILL, SEND_SURFACE, SEND_CLEAR, SEND_INVALIDATE,
                        SEND_INVALIDATE_INJECT };
  Entry        : record state : EntryState; line : Line; end;
  RequestState : enum { REQUEST_NONE, REQUEST_ASKED, REQUEST_READ };

  -- Replay queue entry, oldest in slot 0. Stages are edges 0, 1 and 2.
  ReplayEntry : record
    line      : Line;
    allocated : boolean;
    rob       : RobIndex;
    stage     : ReplayStage;
    surface   : boolean;
  end;

  WayEntry : record
    valid   : boolean;
    line    : Line;
    version : Version;
    bad     : boolean;
  end;

var
  -- Port and replay queue
  tap_ready    : boolean;
  replay       : array[ReplaySlot] of ReplayEntry;
  replay_count : ReplayCount;

  -- Tag, code and decode stages (edges 3, 4, 5)
  tag_stage    : record valid : boolean; rob : RobIndex; line : Line; no_lookup : boolean; way : Way; end;
  code_stage   : record valid : boolean; rob : RobIndex; line : Line; kind : Kind; end;
  decode_stage : record valid : boolean; rob : RobIndex; line : Line; kind : Kind; color : Version; end;

  -- Miss register and fill request
  miss         : record valid : boolean; rob : RobIndex; line : Line; way : Way; stale : boolean; end;
  request      : record state : RequestState; line : Line; version : Version; end;

  -- Tables
  surface      : boolean;
  surface_out  : boolean;
  ways         : array[Way] of WayEntry;
  lru          : Way;
  previous     : record way : Way; failed : boolean; end;
  inject       : array[Way] of boolean;
  color        : Version;
  color_out    : Version;
  bypass       : record valid : boolean; color : Version; end;

  -- Install held back by fault 2
  late         : record valid : boolean; wait : boolean; way : Way; line : Line; version : Version; end;

  -- Broadcast register
  beat         : record kind : BeatKind; line : Line; version : Version; surface : boolean; inject : boolean; end;

  -- ROB and descriptor output stage
  rob          : array[RobIndex] of Entry;
  rob_head     : RobIndex;
  rob_tail     : RobIndex;
  output_count : OutputCount;

  -- Fetch queue, L1 and completion register
  fetch        : array[FetchSlot] of RobIndex;
  fetch_count  : FetchCount;
  outstanding  : array[RobIndex] of boolean;
  completion   : record valid : boolean; tag : RobIndex; end;

  -- Environment
  memory       : array[Line] of Version;
  floor        : array[Line] of Version;
  quiet        : boolean;

-- ============================================================================
-- Functions
-- ============================================================================

function kind_of(version : Version) : Kind;
begin
  if version = 0 then
    return KIND_CLEAR;
  else
    return KIND_FETCHED;
  endif;
end;

function other(way : Way) : Way;
begin
  return (way + 1) % WAYS;
end;

-- Taps between the port and the decode stage
function held() : HeldCount;
var count : HeldCount;
begin
  count := replay_count;
  if tag_stage.valid then
    count := count + 1;
  endif;
  if code_stage.valid then
    count := count + 1;
  endif;
  if miss.valid then
    count := count + 1;
  endif;
  return count;
end;

procedure remove_oldest_replay();
begin
  for slot : ReplaySlot do
    if slot < REPLAY_DEPTH-1 then
      replay[slot] := replay[slot+1];
    endif;
  endfor;
  undefine replay[REPLAY_DEPTH-1];
  replay_count := replay_count - 1;
end;

procedure clear_tag_stage();
begin
  undefine tag_stage;
  tag_stage.valid := false;
end;

procedure clear_code_stage();
begin
  undefine code_stage;
  code_stage.valid := false;
end;

procedure clear_decode_stage();
begin
  undefine decode_stage;
  decode_stage.valid := false;
end;

procedure clear_miss();
begin
  undefine miss;
  miss.valid := false;
end;

procedure clear_request();
begin
  undefine request;
  request.state := REQUEST_NONE;
end;

procedure clear_beat();
begin
  undefine beat;
  beat.kind := BEAT_NONE;
end;

-- The oldest entry not yet freed is renumbered 0. Nothing depends on the
-- pointer values, and this divides the states by about ROB_DEPTH.
procedure rotate();
var base    : RobIndex;
var entries : array[RobIndex] of Entry;
var fetched : array[RobIndex] of boolean;
begin
  base := (rob_head + ROB_DEPTH - output_count) % ROB_DEPTH;
  if base = 0 then
    return;
  endif;

  entries := rob;
  fetched := outstanding;
  for r : RobIndex do
    rob[r] := entries[(r + base) % ROB_DEPTH];
    outstanding[r] := fetched[(r + base) % ROB_DEPTH];
  endfor;

  rob_head := (rob_head + ROB_DEPTH - base) % ROB_DEPTH;
  rob_tail := (rob_tail + ROB_DEPTH - base) % ROB_DEPTH;
  for slot : ReplaySlot do
    if slot < replay_count then
      if replay[slot].allocated then
        replay[slot].rob := (replay[slot].rob + ROB_DEPTH - base) % ROB_DEPTH;
      endif;
    endif;
  endfor;
  if tag_stage.valid then
    tag_stage.rob := (tag_stage.rob + ROB_DEPTH - base) % ROB_DEPTH;
  endif;
  if code_stage.valid then
    code_stage.rob := (code_stage.rob + ROB_DEPTH - base) % ROB_DEPTH;
  endif;
  if decode_stage.valid then
    decode_stage.rob := (decode_stage.rob + ROB_DEPTH - base) % ROB_DEPTH;
  endif;
  if miss.valid then
    miss.rob := (miss.rob + ROB_DEPTH - base) % ROB_DEPTH;
  endif;
  for slot : FetchSlot do
    if slot < fetch_count then
      fetch[slot] := (fetch[slot] + ROB_DEPTH - base) % ROB_DEPTH;
    endif;
  endfor;
  if completion.valid then
    completion.tag := (completion.tag + ROB_DEPTH - base) % ROB_DEPTH;
  endif;
end;

function first_outstanding() : Completion;
begin
  for r : RobIndex do
    if outstanding[r] then
      return r;
    endif;
  endfor;
  return ROB_DEPTH;
end;

function drained() : boolean;
begin
  for r : RobIndex do
    if rob[r].state != ENTRY_FREE | outstanding[r] then
      return false;
    endif;
  endfor;
  return replay_count = 0 & !tag_stage.valid & !code_stage.valid & !decode_stage.valid
       & !miss.valid & request.state = REQUEST_NONE & fetch_count = 0
       & !completion.valid & beat.kind = BEAT_NONE;
end;

-- ============================================================================
-- Reset
-- ============================================================================

-- L2 and the L1 are reset with the core, as the interface requires. The
-- macros keep their contents, but nothing reads an invalid way after a
-- reset, so the model drops them.
procedure core_reset();
begin
  tap_ready := false;
  for slot : ReplaySlot do
    undefine replay[slot];
  endfor;
  replay_count := 0;
  clear_tag_stage();
  clear_code_stage();
  clear_decode_stage();
  clear_miss();
  clear_request();

  surface := false;
  undefine surface_out;
  for w : Way do
    undefine ways[w];
    ways[w].valid := false;
    inject[w] := false;
  endfor;
  lru := 0;
  previous.way := 0;
  previous.failed := false;
  undefine color_out;
  undefine bypass;
  bypass.valid := false;
  clear_beat();
  undefine late;
  late.valid := false;

  for r : RobIndex do
    undefine rob[r];
    rob[r].state := ENTRY_FREE;
    outstanding[r] := false;
  endfor;
  rob_head := 0;
  rob_tail := 0;
  output_count := 0;
  for slot : FetchSlot do
    undefine fetch[slot];
  endfor;
  fetch_count := 0;
  undefine completion;
  completion.valid := false;

  for l : Line do
    floor[l] := memory[l];
  endfor;
end;

startstate "reset"
begin
  color := 0;
  for l : Line do
    memory[l] := 0;
  endfor;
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
-- Environment between edges
-- ============================================================================

rule "L2 reads line"
  request.state = REQUEST_ASKED
==>
begin
  request.state := REQUEST_READ;
  request.version := memory[request.line];
end;

-- Only line 0 is rewritten. The two lines are alike, and this halves the
-- states.
rule "metadata rewritten"
  !quiet & memory[0] = 0
==>
begin
  memory[0] := 1;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- One ready input drives both desc_ready and l1req_ready, to keep the number
-- of rule instances down. Once stimulus stops, the environment answers at
-- once, which keeps the drain check small.
-- Tap choice LINES stands for no tap.
ruleset tap : TapChoice; ready : boolean; complete : Completion; send : Stimulus do
  rule "edge"
    (tap = LINES | !quiet)
    & (!ready | output_count > 0 | fetch_count > 0)
    & (complete = ROB_DEPTH | outstanding[complete])
    & (!quiet | (ready = (output_count > 0 | fetch_count > 0)
                 & complete = first_outstanding()
                 & (send = SEND_FILL) = (request.state = REQUEST_READ)))
    & (send = SEND_NONE
       | (send = SEND_FILL & request.state = REQUEST_READ)
       | (send = SEND_CLEAR & !quiet & color = 0)
       | (send = SEND_INVALIDATE_INJECT & !quiet & INJECT)
       | (send != SEND_FILL & send != SEND_CLEAR & send != SEND_INVALIDATE_INJECT & !quiet))
  ==>
  var
    accept          : boolean;
    miss_before     : boolean;
    replay_before   : ReplayCount;
    held_before     : HeldCount;
    fetch_before    : FetchCount;
    fill_taken      : boolean;
    install         : boolean;
    missed          : boolean;
    tag_read        : boolean;
    line_read       : boolean;
    surface_write   : boolean;
    surface_read    : boolean;
    output_before   : OutputCount;
    desc_ready      : boolean;
    l1req_ready     : boolean;
    oldest          : RobIndex;
    victim          : Way;
    found           : boolean;
    hit_way         : Way;
    hit             : boolean;
    used_color      : Version;
    next_waiting    : ReplayCount;
  begin
    -- Values before the edge
    desc_ready := ready & output_count > 0;
    l1req_ready := ready & fetch_count > 0;
    accept := tap != LINES & tap_ready;
    miss_before := miss.valid;
    replay_before := replay_count;
    held_before := held();
    fetch_before := fetch_count;
    fill_taken := false;
    install := false;
    missed := false;
    tag_read := false;
    line_read := false;
    surface_write := beat.kind = BEAT_SURFACE;
    surface_read := false;

    -- ========================================================================
    -- Descriptor port and ROB head
    -- ========================================================================

    output_before := output_count;
    if desc_ready then
      oldest := (rob_head + ROB_DEPTH - output_count) % ROB_DEPTH;
      assert rob[oldest].state = ENTRY_OUTPUT "descriptor stage out of step with the ROB";
      undefine rob[oldest];
      rob[oldest].state := ENTRY_FREE;
      output_count := output_count - 1;
    endif;

    if rob[rob_head].state = ENTRY_DONE & output_before <= 1 then
      rob[rob_head].state := ENTRY_OUTPUT;
      rob_head := (rob_head + 1) % ROB_DEPTH;
      output_count := output_count + 1;
    endif;

    -- ========================================================================
    -- Completions and fetch queue
    -- ========================================================================

    if completion.valid then
      if rob[completion.tag].state = ENTRY_WAITING then
        rob[completion.tag].state := ENTRY_DONE;
      else
        error "completion that no entry waits for";
      endif;
    endif;
    undefine completion;
    completion.valid := false;
    if complete != ROB_DEPTH then
      outstanding[complete] := false;
      completion.valid := true;
      completion.tag := complete;
    endif;

    if l1req_ready then
      assert !outstanding[fetch[0]] "fetch tag reused while outstanding";
      outstanding[fetch[0]] := true;
      for slot : FetchSlot do
        if slot + 1 < fetch_count then
          fetch[slot] := fetch[slot+1];
        else
          undefine fetch[slot];
        endif;
      endfor;
      fetch_count := fetch_count - 1;
    endif;

    -- ========================================================================
    -- Edge 6: ROB write
    -- ========================================================================

    if decode_stage.valid then
      alias entry : rob[decode_stage.rob] do
        assert entry.state = ENTRY_ALLOCATED "ROB entry written twice or never allocated";
        assert entry.line = decode_stage.line "ROB entry written by another tap";
        undefine entry.line;
        switch decode_stage.kind
        case KIND_CLEAR:
          used_color := bypass.valid ? bypass.color : color_out;
          assert used_color >= decode_stage.color "old clear color after a same-cycle write";
          entry.state := ENTRY_DONE;
        case KIND_ERROR:
          entry.state := ENTRY_DONE;
        case KIND_FETCHED:
          entry.state := ENTRY_WAITING;
        endswitch;
      endalias;
    endif;
    undefine color_out;
    undefine bypass;
    bypass.valid := false;

    -- ========================================================================
    -- Edge 5: decode, clear read or fetch request
    -- ========================================================================

    clear_decode_stage();
    if code_stage.valid then
      decode_stage.valid := true;
      decode_stage.rob := code_stage.rob;
      decode_stage.line := code_stage.line;
      decode_stage.kind := code_stage.kind;
      switch code_stage.kind
      case KIND_CLEAR:
        color_out := color;
        decode_stage.color := color;
        if beat.kind = BEAT_CLEAR & FAULT != 5 then
          bypass.valid := true;
          bypass.color := 1;
        endif;
        if beat.kind = BEAT_CLEAR then
          decode_stage.color := 1;
        endif;
      case KIND_FETCHED:
        assert fetch_count < FETCH_DEPTH "fetch queue overflow";
        fetch[fetch_count] := code_stage.rob;
        fetch_count := fetch_count + 1;
      endswitch;
    endif;

    -- ========================================================================
    -- Edge 4: code register, from the line array or a fill
    -- ========================================================================

    clear_code_stage();
    if tag_stage.valid then
      code_stage.valid := true;
      code_stage.rob := tag_stage.rob;
      code_stage.line := tag_stage.line;
      if tag_stage.no_lookup then
        code_stage.kind := KIND_ERROR;
      else
        assert ways[tag_stage.way].line = tag_stage.line "code read from another line";
        code_stage.kind := kind_of(ways[tag_stage.way].version);
      endif;
    endif;

    if beat.kind = BEAT_FILL then
      if miss.valid then
        if miss.line = beat.line then
          fill_taken := true;
        endif;
      endif;
      if !fill_taken then
        error "fill that no miss waits for";
      endif;
      assert !code_stage.valid "code register taken twice";
      code_stage.valid := true;
      code_stage.rob := miss.rob;
      code_stage.line := miss.line;
      code_stage.kind := kind_of(beat.version);
      install := !miss.stale | FAULT = 1;
    endif;

    -- ========================================================================
    -- Edge 3: tag compare, hit or miss and squash
    -- ========================================================================

    -- The tap behind a registered miss is masked here and squashed below.
    clear_tag_stage();
    if replay_count > 0 & !miss_before then
      if replay[0].stage = REPLAY_ADDRESS then
        alias tap : replay[0] do
          if !tap.surface then
            tag_stage.valid := true;
            tag_stage.rob := tap.rob;
            tag_stage.line := tap.line;
            tag_stage.no_lookup := true;
          else
            hit := false;
            found := false;
            for w : Way do
              if ways[w].valid then
                if ways[w].bad then
                  if !found then
                    found := true;
                    victim := w;
                  endif;
                  if w = previous.way then
                    previous.failed := true;
                  endif;
                elsif ways[w].line = tap.line & !hit then
                  hit := true;
                  hit_way := w;
                endif;
              endif;
            endfor;

            if hit then
              line_read := true;
              tag_stage.valid := true;
              tag_stage.rob := tap.rob;
              tag_stage.line := tap.line;
              tag_stage.no_lookup := false;
              tag_stage.way := hit_way;
              lru := other(hit_way);
            else
              -- Victim: failed way, else invalid way, else LRU, never the
              -- failed way of the previous fill twice
              if !found then
                for w : Way do
                  if !ways[w].valid & !found then
                    found := true;
                    victim := w;
                  endif;
                endfor;
              endif;
              if !found then
                victim := lru;
              endif;
              if victim = previous.way & previous.failed then
                victim := other(victim);
              endif;

              assert !miss.valid "second miss outstanding";
              missed := true;
              miss.valid := true;
              miss.rob := tap.rob;
              miss.line := tap.line;
              miss.way := victim;
              miss.stale := false;
              assert request.state = REQUEST_NONE "second fill request";
              request.state := REQUEST_ASKED;
              request.line := tap.line;
            endif;
          endif;
        endalias;
        remove_oldest_replay();
      endif;
    endif;

    -- ========================================================================
    -- Edges 1 and 2: surface read and code address
    -- ========================================================================

    if miss_before then
      for slot : ReplaySlot do
        if slot < replay_count then
          replay[slot].stage := REPLAY_WAITING;
          undefine replay[slot].surface;
        endif;
      endfor;
    else
      for slot : ReplaySlot do
        if slot < replay_count then
          if replay[slot].stage = REPLAY_SURFACE then
            assert surface_out "surface read lost to a table write";
            tag_read := true;
            replay[slot].stage := REPLAY_ADDRESS;
            replay[slot].surface := surface;
          endif;
        endif;
      endfor;

      -- Oldest tap not yet issued, unless stopped or the table takes a write
      next_waiting := REPLAY_DEPTH;
      for slot : ReplaySlot do
        if slot < replay_count & next_waiting = REPLAY_DEPTH then
          if replay[slot].stage = REPLAY_WAITING then
            next_waiting := slot;
          endif;
        endif;
      endfor;
      -- The entry is allocated at the first surface read, which waits for a
      -- free entry. Fault 7: a replayed tap takes a new entry.
      if next_waiting != REPLAY_DEPTH & (!surface_write | FAULT = 4) then
        alias tap : replay[next_waiting] do
          if !tap.allocated | FAULT = 7 then
            if rob[rob_tail].state = ENTRY_FREE then
              rob[rob_tail].state := ENTRY_ALLOCATED;
              rob[rob_tail].line := tap.line;
              tap.allocated := true;
              tap.rob := rob_tail;
              rob_tail := (rob_tail + 1) % ROB_DEPTH;
              surface_read := true;
            endif;
          else
            surface_read := true;
          endif;
          if surface_read then
            tap.stage := REPLAY_SURFACE;
          endif;
        endalias;
      endif;
    endif;

    -- Fault 2: the install, two edges after the fill
    if late.valid & late.wait then
      late.wait := false;
    elsif late.valid then
      assert !tag_read & !line_read "tag or line macro read during a fill write";
      ways[late.way].valid := true;
      ways[late.way].line := late.line;
      ways[late.way].version := late.version;
      ways[late.way].bad := inject[late.way];
      lru := other(late.way);
      previous.way := late.way;
      previous.failed := false;
      undefine late;
      late.valid := false;
    endif;

    -- Surface macro output holds the read, and a write spoils it. Only
    -- fault 4 can read it after a write, so only it keeps the flag.
    surface_out := true;
    if surface_write then
      surface := beat.surface;
      surface_out := FAULT != 4;
    endif;

    -- ========================================================================
    -- Edge 0: tap into the replay queue
    -- ========================================================================

    if accept then
      assert replay_count < REPLAY_DEPTH "replay queue overflow";
      replay[replay_count].line := tap;
      replay[replay_count].allocated := false;
      replay[replay_count].stage := REPLAY_WAITING;
      replay_count := replay_count + 1;
    endif;

    -- ========================================================================
    -- Broadcast beat taken at this edge
    -- ========================================================================

    switch beat.kind
    case BEAT_FILL:
      -- Fault 2: install one edge late, after the replay has restarted
      if install & FAULT = 2 then
        late.valid := true;
        late.wait := true;
        late.way := miss.way;
        late.line := miss.line;
        late.version := beat.version;
      elsif install then
        assert !tag_read & !line_read "tag or line macro read during a fill write";
        ways[miss.way].valid := true;
        ways[miss.way].line := miss.line;
        ways[miss.way].version := beat.version;
        ways[miss.way].bad := inject[miss.way];
        lru := other(miss.way);
        previous.way := miss.way;
        previous.failed := false;
      endif;
      clear_miss();
      clear_request();
    case BEAT_CLEAR:
      color := 1;
    case BEAT_INVALIDATE:
      for w : Way do
        ways[w].valid := false;
        inject[w] := false;
        if !tag_stage.valid | tag_stage.no_lookup | tag_stage.way != w then
          undefine ways[w].line;
          undefine ways[w].version;
          undefine ways[w].bad;
        endif;
      endfor;
      inject[0] := beat.inject;
      lru := 0;
      previous.way := 0;
      previous.failed := false;
      if miss.valid & !missed then
        miss.stale := true;
      endif;
      for l : Line do
        floor[l] := memory[l];
      endfor;
    else
    endswitch;

    clear_beat();
    switch send
    case SEND_FILL:
      beat.kind := BEAT_FILL;
      beat.line := request.line;
      beat.version := request.version;
    case SEND_SURFACE:
      beat.kind := BEAT_SURFACE;
      beat.surface := true;
    case SEND_CLEAR:
      beat.kind := BEAT_CLEAR;
    case SEND_INVALIDATE:
      beat.kind := BEAT_INVALIDATE;
      beat.inject := false;
    case SEND_INVALIDATE_INJECT:
      beat.kind := BEAT_INVALIDATE;
      beat.inject := true;
    else
    endswitch;
    if send = SEND_FILL then
      request.state := REQUEST_NONE;
      undefine request.version;
    endif;

    -- ========================================================================
    -- tap_ready for the next cycle
    -- ========================================================================

    -- Queue counts after this edge. Fault 3 counts before it.
    tap_ready := !miss_before;
    if FAULT = 3 then
      tap_ready := tap_ready & replay_before < REPLAY_DEPTH;
    else
      tap_ready := tap_ready & replay_count < REPLAY_DEPTH;
    endif;
    if FAULT = 6 then
      tap_ready := tap_ready & FETCH_DEPTH - fetch_before > held_before;
    else
      tap_ready := tap_ready & FETCH_DEPTH - fetch_count > held();
    endif;

    rotate();
  end;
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

liveness "every tap leaves once stimulus stops"
  !quiet | drained();

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "no stale line cached"
  forall w : Way do
    (ways[w].valid -> ways[w].version >= floor[ways[w].line])
  endforall;

invariant "a fill older than an invalidate is marked stale"
  !(miss.valid & !miss.stale & request.state = REQUEST_READ & request.version < floor[request.line])
  & !(miss.valid & !miss.stale & beat.kind = BEAT_FILL & beat.version < floor[beat.line]);
