-- Delay buffer read pipeline, one step per clock cycle

-- A frame is FRAME words (4 beats of two samples each) and a slot is four
-- cycles per word. Positions are word indices relative to the word that the
-- packer is assembling, so they shift down by one whenever a word completes.
const
  FRAME: 8;
  SLOT: 32;
  COMMIT: 0;           -- SLOT - 32, cycle 224 of the full slot
  LAST_CYCLE: 31;
  QUEUE: 4;
  RUN_MAX: 7;
  POSITION_MIN: -72;
  POSITION_MAX: 16;
  CHOICES: 15;
  -- oldest first replay start allowed, standing in for the history check
  HISTORY: -28;

type
  position_t: POSITION_MIN..POSITION_MAX;
  beats_t: 0..4;
  -- beats needed from the frame's last word, 0 for an aligned frame
  offset_t: 0..4;
  word_t: record
    position: position_t;
    beats: beats_t;
  end;
  stage_t: record
    valid: boolean;
    word: word_t;
  end;

var
  cycle: 0..LAST_CYCLE;
  run: 0..RUN_MAX;

  -- sample packer and tail copy
  input_valid: boolean;
  beats: 0..3;
  holding: boolean;
  holding_written: 0..3;
  tail_written: 0..3;

  -- read issue, capture two cycles later, reader push one cycle after that
  stage: array [1..3] of stage_t;

  -- frame reader word queue, entries 0 and 1 are the alignment window
  queue: array [0..QUEUE-1] of word_t;
  count: -3..QUEUE;
  active: boolean;
  active_start: position_t;
  active_offset: offset_t;

  -- scheduler read pointer and the segment queued behind it
  read_address: position_t;
  remaining: 0..FRAME+1;
  segment_pending: boolean;
  segment_restart: boolean;
  segment_start: position_t;
  segment_words: 0..FRAME+1;

  -- frame committed for the next slot
  next_valid: boolean;
  next_start: position_t;
  next_offset: offset_t;
  next_restart: boolean;

  -- next frame to commit, its registered readiness and age of its last beat
  candidate_start: position_t;
  candidate_offset: offset_t;
  candidate_jump: boolean;
  ready: boolean;
  age: 0..40;
  since_jump: 0..3;

function received(start: position_t; offset: offset_t; packed: 0..3): boolean;
var last: -64..64;
begin
  if offset = 0 then
    last := start + FRAME - 1;
    return last < 0;
  else
    last := start + FRAME;
    return last < 0 | (last = 0 & packed >= offset & offset < 4);
  endif;
end;

function content(position: position_t): beats_t;
begin
  if position <= -2 then
    return 4;
  elsif position = -1 then
    if holding then
      return holding_written;
    else
      return 4;
    endif;
  elsif position = 0 then
    return tail_written;
  else
    return 0;
  endif;
end;

-- Beats of a word that the active frame needs
function needed(index: -64..64): beats_t;
begin
  if active_offset != 0 & index = FRAME then
    return active_offset;
  else
    return 4;
  endif;
end;

procedure check_window(word_time: 0..FRAME-1);
var need: 1..2;
begin
  if active_offset != 0 | word_time < FRAME - 1 then
    need := 2;
  else
    need := 1;
  endif;
  assert count >= need "read lead lost, window incomplete";
  assert queue[0].position = active_start + word_time "window word out of order";
  assert queue[0].beats >= needed(word_time) "window word read before it was written";
  if need = 2 then
    assert queue[1].position = active_start + word_time + 1 "second window word out of order";
    assert queue[1].beats >= needed(word_time + 1) "second window word read before it was written";
    if word_time = FRAME - 1 then
      cover "frame ends in a partial word" queue[1].beats < 4;
    endif;
  endif;
end;

procedure pop(amount: 0..2);
begin
  for i: 1..2 do
    if i <= amount then
      for j: 0..QUEUE-2 do
        queue[j] := queue[j+1];
      end;
      undefine queue[QUEUE-1];
      count := count - 1;
    endif;
  end;
  for j: 0..QUEUE-1 do
    if j >= count then
      undefine queue[j];
    endif;
  end;
end;

procedure shift_positions();
begin
  for i: 1..3 do
    if stage[i].valid then
      stage[i].word.position := stage[i].word.position - 1;
    endif;
  end;
  for j: 0..QUEUE-1 do
    if j < count then
      queue[j].position := queue[j].position - 1;
    endif;
  end;
  if active then
    active_start := active_start - 1;
  endif;
  read_address := read_address - 1;
  if segment_pending then
    segment_start := segment_start - 1;
  endif;
  if next_valid then
    next_start := next_start - 1;
  endif;
  candidate_start := candidate_start - 1;
end;

procedure step(port: boolean; choice: 0..CHOICES);
var phase: 0..3;
var inflight: 0..3;
var credit: boolean;
var read: boolean;
var tail_write: boolean;
var write: boolean;
var issued: stage_t;
var amount: 0..2;
var completed: boolean;
var was_ready: boolean;
var jump_delta: -1..1;
var jump_offset: offset_t;
begin
  phase := cycle % 4;

  -- window in use for the beat computed in this cycle
  if active & phase = 3 then
    if cycle = LAST_CYCLE then
      check_window(0);
    else
      check_window((cycle + 1) / 4);
    endif;
  endif;

  -- frame issue window: sent no later than the first slot 40 cycles after its last beat
  if cycle = LAST_CYCLE & !next_valid & ready & !isundefined(age) then
    assert age + 1 < 40 "ready frame not sent";
  endif;

  -- access schedule, read in phase 0, write or free slot in phase 2
  inflight := 0;
  for i: 1..3 do
    if stage[i].valid then
      inflight := inflight + 1;
    endif;
  end;
  if active then
    credit := count + inflight < QUEUE + 1;
  else
    credit := count + inflight < QUEUE;
  endif;
  read := false;
  write := false;
  tail_write := false;
  if phase = 0 then
    read := remaining > 0 & credit;
  elsif phase = 2 then
    if holding then
      write := true;
    elsif remaining > 0 & credit then
      read := true;
      cover "read in a free write slot" true;
    elsif beats > tail_written then
      tail_write := true;
      cover "partial word written" true;
    endif;
  endif;
  issued.valid := read;
  if read then
    issued.word.position := read_address;
    issued.word.beats := content(read_address);
  else
    undefine issued.word;
  endif;

  -- capture pipeline and reader push
  if stage[3].valid then
    assert phase = 1 | phase = 3 "push in a pop cycle";
    if count < 0 then
      count := count + 1;
    else
      assert count < QUEUE "reader queue overflow";
      queue[count] := stage[3].word;
      count := count + 1;
    endif;
  endif;
  stage[3] := stage[2];
  stage[2] := stage[1];
  stage[1] := issued;

  -- reader pops at the end of each word time, and at the slot end
  if phase = 2 then
    if cycle = LAST_CYCLE - 1 then
      -- the last word of an unaligned frame stays only for a continuation
      if active then
        amount := 1;
        if active_offset != 0 & !(next_valid & !next_restart) then
          amount := 2;
        endif;
      else
        amount := 0;
      endif;
      pop(amount);
      active := next_valid;
      if next_valid then
        active_start := next_start;
        active_offset := next_offset;
      else
        undefine active_start;
        undefine active_offset;
      endif;
    elsif active then
      pop(1);
    endif;
  endif;

  -- read pointer, then the segment behind it
  if read then
    read_address := read_address + 1;
    remaining := remaining - 1;
  elsif remaining = 0 & segment_pending then
    if segment_restart then
      read_address := segment_start;
    endif;
    remaining := segment_words;
    segment_pending := false;
    undefine segment_start;
    undefine segment_restart;
    undefine segment_words;
  endif;

  -- commit at cycle 224
  if cycle = COMMIT then
    if ready & !segment_pending then
      next_valid := true;
      next_start := candidate_start;
      next_offset := candidate_offset;
      next_restart := candidate_jump | !active;
      segment_pending := true;
      segment_restart := next_restart;
      segment_start := candidate_start;
      if next_restart & candidate_offset != 0 then
        segment_words := FRAME + 1;
        cover "unaligned jump" candidate_jump;
        cover "unaligned restart after an empty slot" !active;
      else
        segment_words := FRAME;
      endif;
      if candidate_jump then
        since_jump := 0;
      elsif since_jump < 3 then
        since_jump := since_jump + 1;
      endif;

      -- next candidate, continuation or the first replay of a step
      if choice = 0 then
        candidate_start := candidate_start + FRAME;
        candidate_jump := false;
      else
        assert since_jump = 3 "step too early";
        jump_delta := (choice - 1) / 5 - 1;
        jump_offset := (choice - 1) % 5;
        candidate_start := candidate_start - 2 * FRAME + jump_delta;
        candidate_offset := jump_offset;
        candidate_jump := true;
      endif;
    else
      next_valid := false;
      undefine next_start;
      undefine next_offset;
      undefine next_restart;
    endif;
  endif;

  -- packer and its tail copy
  if write then
    holding := false;
    holding_written := 0;
  endif;
  if tail_write then
    tail_written := beats;
  endif;
  completed := false;
  if input_valid then
    if beats = 3 then
      assert !holding "packer holding register overrun";
      holding := true;
      holding_written := tail_written;
      beats := 0;
      tail_written := 0;
      completed := true;
    else
      beats := beats + 1;
    endif;
  endif;
  input_valid := port;
  if port then
    run := run + 1;
  else
    run := 0;
  endif;

  if completed then
    shift_positions();
  endif;

  -- registered readiness of the candidate and age of its last beat
  was_ready := ready;
  ready := candidate_jump | received(candidate_start, candidate_offset, beats);
  if !ready then
    undefine age;
  elsif candidate_jump then
    age := 40;
  elsif !was_ready | isundefined(age) then
    age := 2;
  elsif age < 40 then
    age := age + 1;
  endif;

  if cycle = LAST_CYCLE then
    cycle := 0;
  else
    cycle := cycle + 1;
  endif;
end;

startstate
begin
  cycle := 0;
  run := 0;
  input_valid := false;
  beats := 0;
  holding := false;
  holding_written := 0;
  tail_written := 0;
  for i: 1..3 do
    stage[i].valid := false;
    undefine stage[i].word;
  end;
  undefine queue;
  count := 0;
  active := false;
  undefine active_start;
  undefine active_offset;
  read_address := 0;
  remaining := 0;
  segment_pending := false;
  undefine segment_restart;
  undefine segment_start;
  undefine segment_words;
  next_valid := false;
  undefine next_start;
  undefine next_offset;
  undefine next_restart;
  candidate_start := 0;
  candidate_offset := 0;
  candidate_jump := false;
  ready := false;
  undefine age;
  since_jump := 0;
end;

ruleset port: boolean; choice: 0..CHOICES do
  rule "clock"
    (!port | run < RUN_MAX)
    & (choice = 0 | (cycle = COMMIT & ready & !segment_pending & since_jump >= 2
                     & candidate_start - 2 * FRAME - 1 >= HISTORY))
  ==>
  begin
    step(port, choice);
  end;
end;

liveness "frames keep flowing"
  active;
