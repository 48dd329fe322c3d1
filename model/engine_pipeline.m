const
  DEPTH: 2;
  LENGTH_MAX: 3;
  ALIGN: 1;
  FIELD_START: -1;
  BIN_COUNT: 3;
  FIELD_MIN: -2;
  FIELD_MAX: 1;
  LATENCY: 4;
  PERIOD: 2 * DEPTH + 3;
  SPAN: 10 + DEPTH * (DEPTH - 1);
  LAST_SLOT: DEPTH - 2 + LENGTH_MAX;
  WORDS: DEPTH - 1 + LENGTH_MAX + ALIGN;
  LAST_CYCLE: LAST_SLOT * PERIOD + SPAN;

type
  bin_t: scalarset(BIN_COUNT);
  field_t: FIELD_MIN..FIELD_MAX;
  field_index_t: 0..DEPTH;
  word_t: array [field_index_t] of field_t;
  table_t: array [bin_t] of word_t;
  bank_index_t: 0..1;
  tap_t: 0..DEPTH-1;
  slot_t: 0..LAST_SLOT;
  word_index_t: 0..WORDS-1;
  cycle_t: 0..LAST_CYCLE;
  length_t: 1..LENGTH_MAX;
  delta_t: -1..1;
  stage_t: 1..LATENCY;
  phase_t: enum { PASS, COMMIT, REPLAY, DONE };

  capture_t: record
    bin: bin_t;
    drive: boolean;
    feedback: boolean;
  end;

  update_t: record
    valid: boolean;
    sample: slot_t;
    tap: tap_t;
    match: boolean;
    address: bin_t;
    word: word_t;
  end;

  write_t: record
    pending: boolean;
    address: bin_t;
    word: word_t;
  end;

  engine_t: record
    phase: phase_t;
    cycle: cycle_t;
    shadow: bank_index_t;

    capture_data: capture_t;
    sample_bin: bin_t;
    sample_other_drive: boolean;
    feedback: boolean;
    residual: boolean;
    bin_history: array [tap_t] of bin_t;
    drive_history: array [tap_t] of boolean;
    operand: boolean;
    multiplier: array [stage_t] of delta_t;
    cross_hold: delta_t;

    shadow_data: word_t;
    last_read_address: bin_t;
    last_read_valid: boolean;
    read_stage: update_t;
    raw_stage: update_t;
    merge_stage: update_t;
    write_register: write_t;
  end;

var
  engine: engine_t;
  capture: array [word_index_t] of capture_t;
  bank: array [bank_index_t] of table_t;
  length: length_t;

  -- ghost state
  sequential: table_t;
  next_sample: slot_t;
  next_tap: tap_t;
  last_write: cycle_t;

function Saturate(v: -4..4): field_t;
begin
  return v < FIELD_MIN ? FIELD_MIN : (v > FIELD_MAX ? FIELD_MAX : v);
end;

function Sign(positive: boolean): delta_t;
begin
  return positive ? 1 : -1;
end;

function LastSlot(): slot_t;
begin
  return DEPTH - 2 + length;
end;

-- ghost: update u_k of sample n, computed from the capture
function Update(word: word_t; n: slot_t; k: tap_t): word_t;
var result: word_t;
var residual: delta_t;
begin
  result := word;
  residual := Sign(capture[n + ALIGN].feedback);
  result[k] := Saturate(result[k] + residual * Sign(capture[n - k].drive));
  if k = 0 then
    result[DEPTH] := Saturate(result[DEPTH] + residual * -Sign(capture[n].drive));
  end;
  return result;
end;

function Uniform(value: field_t): word_t;
var result: word_t;
begin
  for f: field_index_t do
    result[f] := value;
  end;
  return result;
end;

-- ghost: every update of the pass in sample order
function Reference(): table_t;
var result: table_t;
begin
  for b: bin_t do
    result[b] := Uniform(FIELD_START);
  end;
  for n: slot_t do
    if n >= DEPTH - 1 & n <= LastSlot() then
      for k: tap_t do
        result[capture[n - k].bin] := Update(result[capture[n - k].bin], n, k);
      end;
    end;
  end;
  return result;
end;

-- only the fields that some slot reads are kept, the rest stay undefined
procedure Fill(j: word_index_t; choice: capture_t);
begin
  capture[j] := choice;
  if j > LastSlot() then
    undefine capture[j].bin;
    undefine capture[j].drive;
  end;
  if j < DEPTH - 1 + ALIGN | j > LastSlot() + ALIGN then
    undefine capture[j].feedback;
  end;
end;

procedure Start();
begin
  engine.cycle := 0;
  engine.last_read_valid := false;
  undefine engine.capture_data;
  undefine engine.shadow_data;
  for s: stage_t do
    undefine engine.multiplier[s];
  end;
  engine.read_stage.valid := false;
  engine.raw_stage.valid := false;
  engine.merge_stage.valid := false;
  engine.write_register.pending := false;
  for b: bin_t do
    sequential[b] := Uniform(FIELD_START);
  end;
  next_sample := DEPTH - 1;
  next_tap := 0;
  undefine last_write;
end;

-- register copies that keep an unloaded register undefined
procedure MoveDrive(var destination: boolean; var source: boolean);
begin
  if isundefined(source) then
    undefine destination;
  else
    destination := source;
  end;
end;

procedure MoveBin(var destination: bin_t; var source: bin_t);
begin
  if isundefined(source) then
    undefine destination;
  else
    destination := source;
  end;
end;

procedure MoveDelta(var destination: delta_t; var source: delta_t);
begin
  if isundefined(source) then
    undefine destination;
  else
    destination := source;
  end;
end;

procedure ClearUpdate(var stage: update_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure Clock(choice: capture_t);
var next: engine_t;
var t: 0..LAST_CYCLE;
var capture_accesses: 0..4;
var shadow_accesses: 0..4;
var issues: 0..4;
var address: bin_t;
var word: word_t;
var delta: delta_t;
begin
  next := engine;
  capture_accesses := 0;
  shadow_accesses := 0;
  issues := 0;
  undefine next.capture_data;
  undefine next.shadow_data;
  ClearUpdate(next.read_stage);
  ClearUpdate(next.raw_stage);
  ClearUpdate(next.merge_stage);
  next.write_register.pending := false;

  -- multiplier
  for s: stage_t do
    if s = 1 then
      undefine next.multiplier[s];
    else
      MoveDelta(next.multiplier[s], engine.multiplier[s - 1]);
    end;
  end;

  -- slot events, two slots in flight
  for j: slot_t do
    if j <= LastSlot() & engine.cycle >= j * PERIOD & engine.cycle - j * PERIOD <= SPAN then
      t := engine.cycle - j * PERIOD;

      if t = 0 then
        if isundefined(capture[j].drive) & isundefined(capture[j].feedback) then
          Fill(j, choice);
        end;
        capture_accesses := capture_accesses + 1;
        next.capture_data := capture[j];
      end;

      if t = 1 & j >= DEPTH - 1 then
        if isundefined(capture[j + ALIGN].drive) & isundefined(capture[j + ALIGN].feedback) then
          Fill(j + ALIGN, choice);
        end;
        capture_accesses := capture_accesses + 1;
        next.capture_data := capture[j + ALIGN];
      end;

      -- the other branch's drive is modelled as the inverted own drive
      if t = 1 then
        next.sample_bin := engine.capture_data.bin;
        next.sample_other_drive := !engine.capture_data.drive;
        next.drive_history[0] := engine.capture_data.drive;
        for k: tap_t do
          if k > 0 then
            MoveDrive(next.drive_history[k], engine.drive_history[k - 1]);
          end;
        end;
      end;

      if t = 2 & j >= DEPTH - 1 then
        next.feedback := engine.capture_data.feedback;
      end;

      if t = 3 then
        next.bin_history[0] := engine.sample_bin;
        for k: tap_t do
          if k > 0 then
            MoveBin(next.bin_history[k], engine.bin_history[k - 1]);
          end;
        end;
      end;

      if j >= DEPTH - 1 then
        -- cross operand and delta
        if t = 3 then
          next.residual := engine.feedback;
          next.operand := engine.sample_other_drive;
        end;
        if t = 4 then
          issues := issues + 1;
          next.multiplier[1] := Sign(engine.residual) * Sign(engine.operand);
        end;
        if t = 4 + LATENCY then
          next.cross_hold := engine.multiplier[LATENCY];
        end;

        for k: tap_t do
          if t = 4 + k * DEPTH then
            next.operand := engine.drive_history[k];
          end;
          if t = 5 + k * DEPTH then
            issues := issues + 1;
            next.multiplier[1] := Sign(engine.residual) * Sign(engine.operand);
          end;

          -- shadow read of u_k, compared with the previous read
          if t = 6 + k * DEPTH then
            address := engine.bin_history[k];
            shadow_accesses := shadow_accesses + 1;
            next.shadow_data := bank[engine.shadow][address];
            next.read_stage.valid := true;
            next.read_stage.sample := j;
            next.read_stage.tap := k;
            next.read_stage.address := address;
            next.read_stage.match := engine.last_read_valid & engine.last_read_address = address;
            next.last_read_address := address;
            next.last_read_valid := true;
          end;
        end;
      end;
    end;
  end;

  -- read-modify-write
  if engine.read_stage.valid then
    next.raw_stage := engine.read_stage;
    next.raw_stage.word := engine.shadow_data;
  end;

  if engine.raw_stage.valid then
    next.merge_stage := engine.raw_stage;
    next.merge_stage.address := engine.last_read_address;
    if engine.raw_stage.match then
      next.merge_stage.word := engine.write_register.word;
    end;
    assert engine.last_read_address = engine.raw_stage.address "write address is not the address read";
    assert next.merge_stage.word = sequential[engine.raw_stage.address]
      "merged word misses an earlier update";
  end;

  if engine.merge_stage.valid then
    alias update: engine.merge_stage do
      assert update.sample = next_sample & update.tap = next_tap "update out of sample order";
      word := update.word;
      delta := engine.multiplier[LATENCY];
      word[update.tap] := Saturate(word[update.tap] + delta);
      if update.tap = 0 then
        word[DEPTH] := Saturate(word[DEPTH] + engine.cross_hold);
      end;
      sequential[update.address] := Update(sequential[update.address], update.sample, update.tap);
      assert word = sequential[update.address] "update adds the wrong delta";
      next.write_register.pending := true;
      next.write_register.address := update.address;
      next.write_register.word := word;
      if update.tap = DEPTH - 1 then
        next_tap := 0;
        if update.sample < LastSlot() then
          next_sample := update.sample + 1;
        end;
      else
        next_tap := update.tap + 1;
      end;
    end;
  end;

  if engine.write_register.pending then
    shadow_accesses := shadow_accesses + 1;
    bank[engine.shadow][engine.write_register.address] := engine.write_register.word;
    last_write := engine.cycle;
  end;

  assert capture_accesses <= 1 "two capture buffer accesses in one cycle";
  assert shadow_accesses <= 1 "two shadow bank accesses in one cycle";
  assert issues <= 1 "two multiplier issues in one cycle";

  -- end of the pass or replay
  if engine.cycle = LastSlot() * PERIOD + SPAN then
    assert last_write = engine.cycle "last write is not at the scheduled cycle";
    assert !next.read_stage.valid & !next.raw_stage.valid & !next.merge_stage.valid
           & !next.write_register.pending "an update is still in flight";
    assert bank[engine.shadow] = Reference() "shadow bank differs from the sequential updates";
    if engine.phase = PASS then
      assert forall b: bin_t do bank[1 - engine.shadow][b] = Uniform(FIELD_START) end
        "pass changed the active bank";
    else
      assert bank[1 - engine.shadow] = Reference() "replay changed the active bank";
    end;
    next.phase := engine.phase = PASS ? COMMIT : DONE;
    undefine next.cycle;
  else
    next.cycle := engine.cycle + 1;
  end;
  engine := next;
end;

ruleset l: length_t do
  startstate "pass of length l"
  begin
    undefine engine;
    undefine capture;
    length := l;
    for k: bank_index_t do
      for b: bin_t do
        bank[k][b] := Uniform(FIELD_START);
      end;
    end;
    engine.phase := PASS;
    engine.shadow := 0;
    Start();
  end;
end;

ruleset bin: bin_t; drive: boolean; feedback: boolean do
  rule "clock"
    engine.phase = PASS | engine.phase = REPLAY
  ==>
  var choice: capture_t;
  begin
    choice.bin := bin;
    choice.drive := drive;
    choice.feedback := feedback;
    Clock(choice);
  end;
end;

-- the write register and the last read address keep the pass's values
rule "swap"
  engine.phase = COMMIT
==>
begin
  engine.phase := REPLAY;
  engine.shadow := 1 - engine.shadow;
  Start();
end;

function Known(n: word_index_t): boolean;
begin
  return !isundefined(capture[n].bin);
end;

cover "forwarded within a sample"
  engine.raw_stage.valid & engine.raw_stage.match & engine.raw_stage.tap > 0;

cover "forwarded across samples"
  engine.raw_stage.valid & engine.raw_stage.match & engine.raw_stage.tap = 0;

cover "b(n) = b(n-2), b(n-1) different"
  exists n := 2 to WORDS - 1 do
    Known(n) & Known(n - 1) & Known(n - 2)
    & capture[n].bin = capture[n - 2].bin & capture[n].bin != capture[n - 1].bin
  end;

cover "three equal bins"
  exists n := 2 to WORDS - 1 do
    Known(n) & Known(n - 1) & Known(n - 2)
    & capture[n].bin = capture[n - 1].bin & capture[n].bin = capture[n - 2].bin
  end;

cover "replay done"
  engine.phase = DONE;
