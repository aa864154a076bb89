-- ============================================================================
-- dcr_crossing.m   Cycle model of the register-port toggle crossing
-- ============================================================================

-- Access numbers, shortest rst_n in clk cycles, flag timing, drain check
-- and seeded faults, set by make model
const
  IDS             : 4;
  CORE_LOW_MIN    : 8;
  FLAG_REGISTERED : true;
  PROGRESS        : true;
  FAULT           : 0;

type
  AccessId    : 0..IDS-1;
  LowCount    : 0..CORE_LOW_MIN;
  Answer      : 0..IDS;
  RawReset    : enum { RAW_IDLE, RAW_PULSE, RAW_HELD };
  EngineState : enum { ENGINE_IDLE, ENGINE_OPEN, ENGINE_OKAY, ENGINE_SLVERR };
  CoreState   : enum { CORE_IDLE, CORE_BUSY };

  -- Two-stage synchronizer with asynchronous assertion, then two plain
  -- flip-flops. The last one is the domain's synchronous reset.
  Synchronizer : record
    first  : boolean;
    second : boolean;
    delay  : boolean;
    reset  : boolean;
    flag   : boolean;
  end;

var
  axi_edge    : boolean;
  core_low    : LowCount;

  core_sync   : Synchronizer;
  core        : record
                  state        : CoreState;
                  request_copy : boolean;
                  response     : boolean;
                  quiet_answer : boolean;
                  taken        : AccessId;
                end;

  engine_sync : Synchronizer;
  engine      : record
                  state         : EngineState;
                  request       : boolean;
                  response_copy : boolean;
                  access        : AccessId;
                end;

  -- Ghost state
  next_id     : AccessId;
  sent        : boolean;
  sent_id     : AccessId;
  answer_id   : Answer;
  quiet       : boolean;

-- ============================================================================
-- Functions
-- ============================================================================

-- One edge of a synchronizer. A registered flag stays up one edge after the
-- last synchronous reset of its domain.
procedure step_sync(var sync : Synchronizer; raw : RawReset);
var asserted : boolean;
var second_before : boolean;
var delay_before : boolean;
var reset_before : boolean;
begin
  asserted := raw != RAW_IDLE;
  second_before := sync.second;
  delay_before := sync.delay;
  reset_before := sync.reset;
  sync.second := asserted | sync.first;
  sync.first := raw = RAW_HELD;
  sync.delay := asserted | second_before;
  sync.reset := delay_before;
  if FLAG_REGISTERED then
    sync.flag := reset_before;
  else
    sync.flag := sync.reset;
  endif;
end;

procedure reset_sync(var sync : Synchronizer);
begin
  sync.first := false;
  sync.second := false;
  sync.delay := false;
  sync.reset := false;
  sync.flag := false;
end;

function drained() : boolean;
begin
  return engine.state = ENGINE_IDLE & core.state = CORE_IDLE & core_low = 0
       & !core_sync.first & !core_sync.second & !core_sync.delay & !core_sync.reset & !core_sync.flag
       & !engine_sync.first & !engine_sync.second & !engine_sync.delay & !engine_sync.reset & !engine_sync.flag;
end;

startstate "power up"
begin
  axi_edge := false;
  core_low := 0;
  reset_sync(core_sync);
  reset_sync(engine_sync);
  core.state := CORE_IDLE;
  core.request_copy := false;
  core.response := false;
  core.quiet_answer := false;
  undefine core.taken;
  engine.state := ENGINE_IDLE;
  engine.request := false;
  engine.response_copy := false;
  undefine engine.access;
  next_id := 0;
  sent := false;
  undefine sent_id;
  answer_id := IDS;
  quiet := false;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- rst_n, once low, stays low for CORE_LOW_MIN edges. axi_rst_n has no
-- shortest width.
ruleset core_raw : RawReset; engine_raw : RawReset; master : boolean; finish : boolean do
  rule "edge"
    ((core_low > 0 & core_low < CORE_LOW_MIN) -> core_raw = RAW_HELD)
    & (core_raw = RAW_IDLE | !quiet | (core_low > 0 & core_low < CORE_LOW_MIN))
    & (core_raw != RAW_PULSE | CORE_LOW_MIN <= 1)
    & (engine_raw = RAW_IDLE | (!quiet & axi_edge))
    & (!master | (!quiet & axi_edge))
    & (!finish | core.state = CORE_BUSY)
  ==>
  var
    core_reset        : boolean;
    core_flag         : boolean;
    core_response     : boolean;
    engine_reset      : boolean;
    engine_flag       : boolean;
    engine_request    : boolean;
    answered          : Answer;
  begin
    -- Values before the edge, as each side samples them
    core_reset := core_sync.reset;
    core_flag := core_sync.flag;
    core_response := core.response;
    engine_reset := engine_sync.reset;
    engine_flag := engine_sync.flag;
    engine_request := engine.request;
    answered := answer_id;

    -- ========================================================================
    -- Core domain, every clk edge
    -- ========================================================================

    if core_reset then
      core.state := CORE_IDLE;
      core.response := false;
      core.quiet_answer := false;
      undefine core.taken;
      answer_id := IDS;
    else
      switch core.state
      case CORE_IDLE:
        if engine_request != core.request_copy & !engine_flag then
          assert sent "access that the engine never sent";
          core.state := CORE_BUSY;
          core.request_copy := engine_request;
          core.taken := sent_id;
          sent := false;
          undefine sent_id;
        endif;
      case CORE_BUSY:
        if engine_flag then
          core.quiet_answer := true;
        endif;
        if finish then
          -- Fault 2: answer an access that an engine reset has orphaned
          if !core.quiet_answer | FAULT = 2 then
            core.response := !core.response;
            answer_id := core.taken;
          endif;
          core.state := CORE_IDLE;
          core.quiet_answer := false;
          undefine core.taken;
        endif;
      endswitch;
    endif;

    -- Fault 1: no following while a flag is up
    if (core_reset | engine_flag) & FAULT != 1 then
      core.request_copy := engine_request;
    endif;

    step_sync(core_sync, core_raw);
    if core_raw = RAW_HELD then
      if core_low < CORE_LOW_MIN then
        core_low := core_low + 1;
      endif;
    else
      core_low := 0;
    endif;

    -- ========================================================================
    -- Engine domain, every axi_clk edge
    -- ========================================================================

    if axi_edge then
      if engine_reset then
        engine.state := ENGINE_IDLE;
        engine.request := false;
        undefine engine.access;
      else
        switch engine.state
        case ENGINE_IDLE:
          if master then
            engine.access := next_id;
            next_id := (next_id + 1) % IDS;
            if core_flag then
              engine.state := ENGINE_SLVERR;
            else
              engine.state := ENGINE_OPEN;
              engine.request := !engine.request;
              sent := true;
              sent_id := engine.access;
            endif;
          endif;
        case ENGINE_OPEN:
          -- Fault 3: no SLVERR while the core is in reset
          if core_flag & FAULT != 3 then
            engine.state := ENGINE_SLVERR;
          elsif core_response != engine.response_copy & !core_flag then
            assert answered = engine.access "response returned to another access";
            engine.state := ENGINE_OKAY;
            engine.response_copy := core_response;
          endif;
        case ENGINE_OKAY, ENGINE_SLVERR:
          -- The master takes the response at once
          engine.state := ENGINE_IDLE;
          undefine engine.access;
        endswitch;
      endif;

      if (engine_reset | core_flag) & FAULT != 1 then
        engine.response_copy := core_response;
      endif;

      step_sync(engine_sync, engine_raw);
    endif;

    axi_edge := !axi_edge;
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

liveness "every access is answered once resets and the master stop"
  !quiet | drained();

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "no response waits without an access"
  engine.state = ENGINE_IDLE & core.state = CORE_IDLE & !core_sync.reset & !engine_sync.reset
  & !core_sync.flag & !engine_sync.flag
  -> (core.response = engine.response_copy & core.request_copy = engine.request);
