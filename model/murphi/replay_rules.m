-- Frame scheduler replay rules, one step per quarter slot (64 cycles)

-- Sizes in units of 128 samples: a frame is 4 units, the buffer 32, the
-- history limit 28 (3,584 samples) and the largest delay 4 (512 samples).
const
  FRAME: 4;
  BUFFER: 32;
  HISTORY: 28;
  DELAY_MAX: 4;
  RUN_MAX: 7;
  LAG_MAX: 40;

type
  delay_t: 0..DELAY_MAX;
  -- W - FRAME*k, samples received relative to the next normal frame k
  lag_t: -8..LAG_MAX;
  -- frame indices relative to k
  index_t: -6..0;
  kind_t: enum { Normal, Replay };
  frame_t: record
    kind: kind_t;
    index: index_t;
    delay: delay_t;
    replay_flag: boolean;
  end;

var
  quarter: 0..3;
  run: 0..RUN_MAX;
  lag: lag_t;

  -- delay model handshake
  model_busy: boolean;
  model_integer: delay_t;

  -- scheduler
  previous_delay: delay_t;
  frame_delay: delay_t;
  decided: boolean;
  replays: 0..3;
  replay_delay: delay_t;
  reset_count: 0..3;
  slot_valid: boolean;
  slot: frame_t;

  -- order checker on the frame output
  last_normal: index_t;
  last_normal_delay: delay_t;
  seen_replays: 0..3;
  last_replay: index_t;
  seen_replay_delay: delay_t;
  sent_normals: 0..3;

procedure shift_indices();
begin
  if slot_valid then
    slot.index := slot.index - 1;
  endif;
  last_normal := last_normal - 1;
  if seen_replays > 0 then
    last_replay := last_replay - 1;
  endif;
end;

procedure initialise();
begin
  quarter := 0;
  lag := 0;
  model_busy := false;
  model_integer := 0;
  previous_delay := 0;
  frame_delay := 0;
  decided := true;
  replays := 0;
  undefine replay_delay;
  reset_count := 0;
  slot_valid := false;
  undefine slot;
  last_normal := -1;
  last_normal_delay := 0;
  seen_replays := 0;
  undefine last_replay;
  undefine seen_replay_delay;
  sent_normals := 0;
end;

-- Step decision at cycle 64 of the slot that carries frame k-1
procedure step_decision();
var need: 0..255;
begin
  if slot_valid & slot.kind = Normal & !decided then
    if model_busy then
      error "step decision before the delay of frame k is ready";
    endif;
    if model_integer != previous_delay then
      need := lag + 3 * FRAME + model_integer;
      if need <= HISTORY then
        replays := 3;
        replay_delay := model_integer;
        frame_delay := model_integer;
        cover "step taken" true;
        cover "step to the largest delay" model_integer = DELAY_MAX;
        cover "step to zero delay" model_integer = 0;
      else
        frame_delay := previous_delay;
        cover "step deferred" true;
      endif;
    else
      frame_delay := model_integer;
    endif;
    decided := true;
    undefine model_integer;
  endif;
end;

-- Frame output checker, run when a frame starts
procedure check_frame(f: frame_t);
begin
  if f.kind = Normal then
    assert f.index = last_normal + 1 "normal frame out of order";
    if seen_replays > 0 then
      assert seen_replays = 3 "normal frame after fewer than three replays";
      assert f.delay = seen_replay_delay "frame after replays not at the new delay";
    else
      assert f.delay = last_normal_delay "delay changed without replays";
    endif;
    assert f.replay_flag = (sent_normals < 3) "replay flag of a normal frame";
    last_normal := f.index;
    last_normal_delay := f.delay;
    if sent_normals < 3 then
      sent_normals := sent_normals + 1;
    endif;
    seen_replays := 0;
    undefine last_replay;
    undefine seen_replay_delay;
  else
    assert f.replay_flag "replay frame without its flag";
    if seen_replays = 0 then
      assert f.index = last_normal - 2 "first replay is not frame k-3";
      seen_replay_delay := f.delay;
    else
      assert f.index = last_replay + 1 "replays out of order";
      assert f.delay = seen_replay_delay "replays at different delays";
    endif;
    assert seen_replays < 3 "more than three replays";
    seen_replays := seen_replays + 1;
    last_replay := f.index;
  endif;
end;

-- One quarter slot passes, with or without one unit of input
procedure tick(input: 0..1);
var unit: -64..64;
var candidate: frame_t;
var ready: boolean;
begin
  -- input bound of 7 in 8
  if input = 1 then
    run := run + 1;
  else
    run := 0;
  endif;
  lag := lag + input;

  -- unit read in this quarter must be received and not yet overwritten
  if slot_valid then
    unit := FRAME * slot.index - slot.delay + quarter;
    assert unit < lag "read of a sample not yet received";
    assert lag - unit <= BUFFER "read of an overwritten sample";
  endif;

  if quarter = 3 then
    -- commit the next slot's frame at cycle 224
    if replays > 0 then
      candidate.kind := Replay;
      candidate.index := -replays;
      candidate.delay := replay_delay;
      candidate.replay_flag := true;
    else
      assert decided "frame committed before its delay decision";
      candidate.kind := Normal;
      candidate.index := 0;
      candidate.delay := frame_delay;
      candidate.replay_flag := reset_count < 3;
    endif;
    ready := FRAME * candidate.index - candidate.delay + FRAME <= lag;

    -- slot boundary
    if ready then
      if candidate.kind = Replay then
        replays := replays - 1;
        if replays = 0 then
          undefine replay_delay;
        endif;
      else
        if model_busy then
          error "advance while the delay model is busy";
        endif;
        previous_delay := candidate.delay;
        decided := false;
        model_busy := true;
        undefine model_integer;
        if reset_count < 3 then
          reset_count := reset_count + 1;
        endif;
        lag := lag - FRAME;
        slot_valid := false;
        shift_indices();
        candidate.index := candidate.index - 1;
      endif;
      slot_valid := true;
      slot := candidate;
      check_frame(candidate);
    else
      cover "replay waits for input" candidate.kind = Replay;
      slot_valid := false;
      undefine slot;
    endif;
    quarter := 0;
  else
    quarter := quarter + 1;
    if quarter = 1 then
      step_decision();
    endif;
  endif;
end;

startstate
begin
  run := 0;
  initialise();
end;

ruleset input: 0..1 do
  rule "quarter slot"
    !model_busy & (input = 0 | run < RUN_MAX)
  ==>
  begin
    tick(input);
  end;
end;

ruleset value: delay_t do
  rule "delay model answers"
    model_busy
  ==>
  begin
    model_busy := false;
    model_integer := value;
  end;
end;

rule "reset"
  true
==>
begin
  initialise();
end;

invariant "lane falls behind without bound"
  lag < LAG_MAX - 2;

invariant "delay model value held only while idle"
  model_busy -> isundefined(model_integer);

-- once input arrives the lane sends a normal frame again
liveness "normal frames keep flowing"
  slot_valid & slot.kind = Normal;
