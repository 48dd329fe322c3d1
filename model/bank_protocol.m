const
  BRANCHES: 1;
  BINS: 2;
  DEPTH: 2;
  CAPTURE_WORDS: 3;
  GAIN_MIN: -2;
  GAIN_MAX: 1;

type
  bin_t: 0..BINS-1;
  bank_t: 0..1;
  branch_t: 0..BRANCHES-1;
  gain_t: GAIN_MIN..GAIN_MAX;
  word_t: 0..CAPTURE_WORDS-1;
  sample_t: 0..CAPTURE_WORDS;
  tap_t: 0..DEPTH-1;
  step_t: 0..1;
  align_t: 0..1;
  length_t: 0..2;
  count_t: 0..2;

  kind_t: enum { CTRL_WRITE, PARAMETER_WRITE, TABLE_WRITE, TABLE_READ,
                 BANK_READ, TABLE_SYNC };
  response_t: enum { OKAY, SLVERR };
  slave_t: enum { SLAVE_IDLE, SLAVE_WAIT };
  transfer_t: enum { TRANSFER_NONE, TRANSFER_WAITING, TRANSFER_TAKEN, TRANSFER_ANSWERED };
  engine_t: enum { ENGINE_IDLE, ENGINE_WAIT, ENGINE_CAPTURE, ENGINE_PASS,
                   ENGINE_COMMIT, ENGINE_REPLAY };
  phase_t: enum { PHASE_DONE, PHASE_BOTH, PHASE_FIRST, PHASE_TOGGLE,
                  PHASE_SECOND, PHASE_READ, PHASE_COPY };
  owner_t: enum { FORWARD, ENGINE, TABLE };

  parameters_t: record
    step: step_t;
    align: align_t;
    length: length_t;
  end;

  request_t: record
    kind: kind_t;
    run: boolean;
    update: boolean;
    swap: boolean;
    auto_swap: boolean;
    value: length_t;
    branch: branch_t;
    bin: bin_t;
    gain: gain_t;
    bank: bank_t;
  end;

  command_t: record
    active: boolean;
    phase: phase_t;
    branch: branch_t;
    bin: bin_t;
    gain: gain_t;
    response: response_t;
    drop: boolean;
  end;

  coefficients_t: array [branch_t] of array [bin_t] of gain_t;

var
  -- axi domain
  slave: slave_t;
  request_flag: boolean;
  transfer: transfer_t;

  -- core registers and command execution
  acknowledge_flag: boolean;
  command: command_t;
  run: boolean;
  auto_swap: boolean;
  registers: parameters_t;
  sync_required: boolean;
  active_bank: bank_t;

  -- pulses to the engine
  update_start: boolean;
  update_parameters: parameters_t;
  swap_request: boolean;

  -- engine
  engine: engine_t;
  latched: parameters_t;
  capture: array [word_t] of bin_t;
  captured: word_t;
  sample: sample_t;
  history: bin_t;

  bank: array [branch_t] of array [bank_t] of array [bin_t] of gain_t;

  -- reset trees as both domains see them
  core_reset: boolean;
  core_reset_seen: boolean;
  axi_reset: boolean;
  axi_reset_applied: boolean;
  axi_reset_seen: boolean;
  resets_allowed: boolean;

  -- ghost state
  visible: coefficients_t;
  expected: coefficients_t;
  intended: parameters_t;
  applied: array [bank_t] of count_t;

function Saturate(v: -8..8): gain_t;
begin
  return v < GAIN_MIN ? GAIN_MIN : (v > GAIN_MAX ? GAIN_MAX : v);
end;

-- rnd(e, step) with ties away from zero
function Delta(word: bin_t; step: step_t): -2..2;
var residual: -2..2;
begin
  residual := word = 1 ? 2 : -2;
  if step = 0 then
    return residual;
  end;
  return residual > 0 ? (residual + 1) / 2 : -((1 - residual) / 2);
end;

-- settings 0 and 1 differ in every field, setting 2 overruns the capture
function ParameterSet(choice: 0..2): parameters_t;
var result: parameters_t;
begin
  result.step := choice = 1 ? 1 : 0;
  result.align := choice = 1 ? 0 : 1;
  result.length := choice = 0 ? 1 : 2;
  return result;
end;

function Busy(): boolean;
begin
  return engine != ENGINE_IDLE | update_start;
end;

function CommitPending(): boolean;
begin
  return engine = ENGINE_COMMIT & !swap_request;
end;

function LastSample(length: length_t): sample_t;
begin
  return DEPTH - 2 + length;
end;

function Claims(owner: owner_t; k: bank_t): boolean;
begin
  if core_reset then
    return false;
  end;
  switch owner
  case FORWARD:
    return run & k = active_bank;
  case ENGINE:
    return engine != ENGINE_IDLE & k != active_bank;
  case TABLE:
    return command.active & command.phase != PHASE_DONE
           & (command.phase = PHASE_BOTH | command.phase = PHASE_COPY | k != active_bank);
  end;
  return false;
end;

function LiveWriteOpen(): boolean;
begin
  return command.active
         & (command.phase = PHASE_TOGGLE | command.phase = PHASE_SECOND);
end;

function Owners(k: bank_t): 0..3;
begin
  return (Claims(FORWARD, k) ? 1 : 0) + (Claims(ENGINE, k) ? 1 : 0) + (Claims(TABLE, k) ? 1 : 0);
end;

procedure Access(owner: owner_t; k: bank_t);
begin
  assert Claims(owner, k) & Owners(k) = 1 "bank accessed by an actor that does not own it alone";
end;

procedure ClearEngine();
begin
  engine := ENGINE_IDLE;
  undefine latched;
  undefine capture;
  undefine captured;
  undefine sample;
  undefine history;
  undefine expected;
  undefine intended;
  undefine applied;
end;

procedure ClearCommand();
begin
  undefine command;
  command.active := false;
end;

-- ghost: the pass applied in sample order to the committed words
procedure ComputeExpected();
var delta: -2..2;
begin
  expected := visible;
  for n: sample_t do
    if n >= DEPTH - 1 & n <= LastSample(intended.length) then
      delta := Delta(capture[n + intended.align], intended.step);
      for k: tap_t do
        for b: branch_t do
          expected[b][capture[n - k]] :=
            Saturate(expected[b][capture[n - k]] + (b = 0 ? delta : -delta));
        end;
      end;
    end;
  end;
end;

procedure StartRun();
begin
  sample := DEPTH - 1;
  history := capture[0];
end;

procedure Commit();
begin
  swap_request := false;
  active_bank := 1 - active_bank;
  visible := expected;
  engine := ENGINE_REPLAY;
  StartRun();
end;

-- one captured sample: tap 0 and the cross gain on b(n), tap 1 on b(n-1)
procedure EngineSample();
var delta: -2..2;
var target: bin_t;
var shadow: bank_t;
begin
  shadow := 1 - active_bank;
  delta := Delta(capture[sample + latched.align], latched.step);
  for k: tap_t do
    target := k = 0 ? capture[sample] : history;
    for b: branch_t do
      Access(ENGINE, shadow);
      bank[b][shadow][target] := Saturate(bank[b][shadow][target] + (b = 0 ? delta : -delta));
    end;
  end;
  history := capture[sample];
  sample := sample + 1;

  if sample > LastSample(latched.length) then
    assert applied[shadow] = 0 "update applied twice to one bank";
    applied[shadow] := applied[shadow] + 1;
    undefine sample;
    undefine history;
    if engine = ENGINE_PASS then
      if auto_swap then
        Commit();
      else
        engine := ENGINE_COMMIT;
      end;
    else
      assert applied[0] = 1 & applied[1] = 1 "update lost from one bank";
      ClearEngine();
    end;
  end;
end;

procedure ClearCore();
begin
  acknowledge_flag := false;
  ClearCommand();
  run := false;
  auto_swap := false;
  registers.step := 0;
  registers.align := 0;
  registers.length := 0;
  sync_required := true;
  active_bank := 0;
  update_start := false;
  undefine update_parameters;
  swap_request := false;
  ClearEngine();
  undefine visible;
end;

function CoreMayTake(): boolean;
begin
  return !core_reset & !axi_reset & !command.active & !update_start & !swap_request
         & request_flag != acknowledge_flag;
end;

-- command execution
procedure WriteControl(run_value: boolean; update: boolean; swap: boolean; auto: boolean);
begin
  if (update & swap)
     | (run_value & sync_required)
     | (update & !(run_value & !Busy() & !sync_required & registers.length >= 1
                   & registers.length + registers.align + DEPTH - 1 <= CAPTURE_WORDS))
     | (swap & !CommitPending()) then
    command.response := SLVERR;
    return;
  end;

  -- RUN = 0 aborts a capture, also one still waiting for its first word
  if !run_value & (engine = ENGINE_WAIT | engine = ENGINE_CAPTURE) then
    ClearEngine();
  end;

  run := run_value;
  auto_swap := auto;
  if update then
    update_start := true;
    update_parameters := registers;
    intended := registers;
  end;
  if swap | (auto & CommitPending()) then
    swap_request := true;
  end;
end;

procedure WriteTable(branch: branch_t; bin: bin_t; gain: gain_t);
begin
  if Busy() then
    command.response := SLVERR;
    return;
  end;
  if !run then
    command.phase := PHASE_BOTH;
    for k: bank_t do
      Access(TABLE, k);
      bank[branch][k][bin] := gain;
    end;
    if !sync_required then
      visible[branch][bin] := gain;
    end;
    command.phase := PHASE_DONE;
  else
    command.phase := PHASE_FIRST;
    Access(TABLE, 1 - active_bank);
    bank[branch][1 - active_bank][bin] := gain;
    command.phase := PHASE_TOGGLE;
    command.branch := branch;
    command.bin := bin;
    command.gain := gain;
  end;
end;

procedure Take(r: request_t);
begin
  assert transfer != TRANSFER_NONE "phantom request";
  assert transfer = TRANSFER_WAITING "request run twice";
  transfer := TRANSFER_TAKEN;
  command.active := true;
  command.phase := PHASE_DONE;
  command.response := OKAY;
  command.drop := false;

  switch r.kind
  case CTRL_WRITE:
    WriteControl(r.run, r.update, r.swap, r.auto_swap);
  case PARAMETER_WRITE:
    registers := ParameterSet(r.value);
  case TABLE_WRITE:
    WriteTable(r.branch, r.bin, r.gain);
  case TABLE_READ:
    if Busy() then
      command.response := SLVERR;
    else
      command.phase := PHASE_READ;
      Access(TABLE, 1 - active_bank);
      command.phase := PHASE_DONE;
    end;
  case BANK_READ:
    if run | Busy() then
      command.response := SLVERR;
    else
      command.phase := PHASE_BOTH;
      Access(TABLE, r.bank);
      command.phase := PHASE_DONE;
    end;
  case TABLE_SYNC:
    if run | Busy() then
      command.response := SLVERR;
    else
      command.phase := PHASE_COPY;
      command.bin := 0;
    end;
  end;
end;

startstate "power-on reset, banks unequal"
begin
  slave := SLAVE_IDLE;
  request_flag := false;
  transfer := TRANSFER_NONE;
  ClearCore();
  for b: branch_t do
    for k: bank_t do
      for i: bin_t do
        bank[b][k][i] := 0;
      end;
    end;
  end;
  bank[0][1][0] := GAIN_MIN;
  bank[BRANCHES-1][0][1] := GAIN_MAX;
  core_reset := true;
  core_reset_seen := false;
  axi_reset := true;
  axi_reset_applied := false;
  axi_reset_seen := false;
  resets_allowed := true;
end;

-- software on the axi bus
rule "software starts a transfer"
  slave = SLAVE_IDLE & !axi_reset & !core_reset
==>
begin
  request_flag := !request_flag;
  transfer := TRANSFER_WAITING;
  slave := SLAVE_WAIT;
end;

rule "slave takes the answer"
  slave = SLAVE_WAIT & !axi_reset & !core_reset & request_flag = acknowledge_flag
==>
begin
  assert transfer = TRANSFER_ANSWERED "answer without execution";
  transfer := TRANSFER_NONE;
  slave := SLAVE_IDLE;
end;

-- core domain
-- the held address and data are chosen when the core takes them, since
-- nothing reads them earlier
ruleset run_value: boolean; update: boolean; swap: boolean; auto: boolean do
  rule "core takes a CTRL write"
    CoreMayTake()
  ==>
  var r: request_t;
  begin
    undefine r;
    r.kind := CTRL_WRITE;
    r.run := run_value;
    r.update := update;
    r.swap := swap;
    r.auto_swap := auto;
    Take(r);
  end;
end;

ruleset value: 0..2 do
  rule "core takes STEP, ALIGN and PASS_LEN writes"
    CoreMayTake()
  ==>
  var r: request_t;
  begin
    undefine r;
    r.kind := PARAMETER_WRITE;
    r.value := value;
    Take(r);
  end;
end;

ruleset k: bank_t do
  rule "core takes a bank read"
    CoreMayTake()
  ==>
  var r: request_t;
  begin
    undefine r;
    r.kind := BANK_READ;
    r.bank := k;
    Take(r);
  end;
end;

ruleset branch: branch_t; bin: bin_t; gain: gain_t do
  rule "core takes a table write"
    CoreMayTake()
  ==>
  var r: request_t;
  begin
    undefine r;
    r.kind := TABLE_WRITE;
    r.branch := branch;
    r.bin := bin;
    r.gain := gain;
    Take(r);
  end;
end;

rule "core takes a table read"
  CoreMayTake()
==>
var r: request_t;
begin
  undefine r;
  r.kind := TABLE_READ;
  Take(r);
end;

rule "core takes a sync"
  CoreMayTake()
==>
var r: request_t;
begin
  undefine r;
  r.kind := TABLE_SYNC;
  Take(r);
end;

rule "live write toggles the bank"
  !core_reset & command.active & command.phase = PHASE_TOGGLE
==>
begin
  active_bank := 1 - active_bank;
  visible[command.branch][command.bin] := command.gain;
  command.phase := PHASE_SECOND;
end;

rule "live write repeats on the new shadow"
  !core_reset & command.active & command.phase = PHASE_SECOND
==>
begin
  Access(TABLE, 1 - active_bank);
  bank[command.branch][1 - active_bank][command.bin] := command.gain;
  command.phase := PHASE_DONE;
  undefine command.branch;
  undefine command.bin;
  undefine command.gain;
end;

rule "sync copies a word"
  !core_reset & command.active & command.phase = PHASE_COPY
==>
begin
  for b: branch_t do
    Access(TABLE, 0);
    Access(TABLE, 1);
    bank[b][1][command.bin] := bank[b][0][command.bin];
  end;
  if command.bin = BINS - 1 then
    sync_required := false;
    for b: branch_t do
      for i: bin_t do
        visible[b][i] := bank[b][0][i];
      end;
    end;
    command.phase := PHASE_DONE;
    undefine command.bin;
  else
    command.bin := command.bin + 1;
  end;
end;

-- the answer of a command taken before an axi reset is dropped
rule "core answers"
  !core_reset & command.active & command.phase = PHASE_DONE
==>
begin
  if !command.drop & !axi_reset then
    acknowledge_flag := request_flag;
    assert transfer != TRANSFER_ANSWERED "request answered twice";
    if transfer = TRANSFER_TAKEN then
      transfer := TRANSFER_ANSWERED;
    end;
  end;
  ClearCommand();
end;

-- engine
rule "engine takes update_start"
  !core_reset & update_start
==>
begin
  if engine != ENGINE_IDLE then
    error "update_start reaches a busy engine";
  end;
  engine := ENGINE_WAIT;
  latched := update_parameters;
  undefine update_parameters;
  update_start := false;
  applied[0] := 0;
  applied[1] := 0;
end;

rule "engine takes swap_request"
  !core_reset & swap_request
==>
begin
  if engine != ENGINE_COMMIT then
    error "swap_request reaches an engine that waits for no commit";
  end;
  Commit();
end;

rule "engine reads and writes the shadow"
  !core_reset & (engine = ENGINE_PASS | engine = ENGINE_REPLAY)
==>
begin
  EngineSample();
end;

-- forward path, one sample per rule
ruleset bin: bin_t do
  rule "sample with both valids"
    !core_reset & run
  ==>
  begin
    for b: branch_t do
      Access(FORWARD, active_bank);
    end;
    if engine = ENGINE_WAIT then
      capture[0] := bin;
      captured := 1;
      engine := ENGINE_CAPTURE;
    elsif engine = ENGINE_CAPTURE then
      capture[captured] := bin;
      if captured = CAPTURE_WORDS - 1 then
        undefine captured;
        engine := ENGINE_PASS;
        StartRun();
        ComputeExpected();
      else
        captured := captured + 1;
      end;
    end;
  end;
end;

rule "sample with a valid low"
  !core_reset & run
==>
begin
  for b: branch_t do
    Access(FORWARD, active_bank);
  end;
  if engine = ENGINE_CAPTURE then
    ClearEngine();
  end;
end;

-- resets
rule "core reset asserted"
  resets_allowed & !core_reset
==>
begin
  core_reset := true;
  core_reset_seen := false;
  ClearCore();
end;

rule "axi domain sees the core reset"
  core_reset & !core_reset_seen
==>
begin
  request_flag := false;
  if slave = SLAVE_WAIT then
    transfer := TRANSFER_NONE;
    slave := SLAVE_IDLE;
  end;
  core_reset_seen := true;
end;

rule "core reset released"
  core_reset & core_reset_seen
==>
begin
  core_reset := false;
  undefine core_reset_seen;
end;

rule "axi reset asserted"
  resets_allowed & !axi_reset
==>
begin
  axi_reset := true;
  axi_reset_applied := false;
  axi_reset_seen := false;
end;

rule "axi domain takes its reset"
  axi_reset & !axi_reset_applied
==>
begin
  slave := SLAVE_IDLE;
  request_flag := false;
  transfer := TRANSFER_NONE;
  axi_reset_applied := true;
end;

rule "core sees the axi reset"
  axi_reset & !axi_reset_seen
==>
begin
  if !core_reset then
    acknowledge_flag := false;
    if command.active then
      command.drop := true;
    end;
  end;
  axi_reset_seen := true;
end;

rule "axi reset released"
  axi_reset & axi_reset_applied & axi_reset_seen
==>
begin
  axi_reset := false;
  undefine axi_reset_applied;
  undefine axi_reset_seen;
end;

rule "resets end for good"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- properties
invariant "one owner per bank"
  forall k: bank_t do Owners(k) <= 1 end;

invariant "banks equal when idle"
  !core_reset & !Busy() & !sync_required & !LiveWriteOpen()
  -> forall b: branch_t do forall i: bin_t do bank[b][0][i] = bank[b][1][i] end end;

invariant "active bank holds the committed words"
  !core_reset & !sync_required
  -> forall b: branch_t do forall i: bin_t do bank[b][active_bank][i] = visible[b][i] end end;

invariant "flags equal unless a transfer waits"
  !core_reset & !axi_reset & slave != SLAVE_WAIT -> request_flag = acknowledge_flag;

invariant "capture only while running"
  engine = ENGINE_WAIT | engine = ENGINE_CAPTURE -> run;

liveness "quiescent without further resets"
  !resets_allowed & !core_reset & !axi_reset & slave = SLAVE_IDLE & !command.active
  & engine = ENGINE_IDLE & !update_start;

cover "commit by SWAP"
  engine = ENGINE_REPLAY & !auto_swap;

cover "commit by AUTO_SWAP"
  engine = ENGINE_REPLAY & auto_swap;

cover "live write between its two writes"
  LiveWriteOpen() & run;

cover "command completes after an axi reset"
  command.active & command.drop & command.phase = PHASE_DONE;

cover "pass finished while RUN = 0"
  engine = ENGINE_COMMIT & !run;
