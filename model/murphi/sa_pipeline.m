const
  ANS: 2;
  PN_MAX: 2;
  AES_CYCLES: 2;
  MASK_DEPTH: 2;
  CONTEXT_DEPTH: 2;

type
  an_t: scalarset(ANS);
  pn_t: 0..PN_MAX;
  generation_t: 0..1;
  aes_count_t: 0..AES_CYCLES;

  -- u_sa_state word, with the generation of the key it was installed with
  state_word_t: record
    valid: boolean;
    pn: pn_t;
    generation: generation_t;
  end;

  -- u_sa_key word, key and hash key by generation
  key_word_t: record
    key: generation_t;
    hash_key: generation_t;
  end;

  -- frame between the state read and the state write-back
  front_t: record
    valid: boolean;
    an: an_t;
    state: state_word_t;
    key: key_word_t;
  end;

  -- frame after the use stage
  frame_t: record
    an: an_t;
    drop: boolean;
    masked: boolean;
  end;

  write_back_t: record
    valid: boolean;
    an: an_t;
    state: state_word_t;
  end;

  aes_job_t: enum { AES_IDLE, AES_MASK, AES_HASH_KEY };

  opcode_t: enum { NO_COMMAND, INSTALL_SA, SWITCH_AN, INVALIDATE_SA };
  phase_t: enum { IDLE, WAIT, AES_WAIT, AES_RUN, WRITE, RMW_READ, RMW_WRITE, DONE };

var
  -- macros
  state_table: array [an_t] of state_word_t;
  key_table: array [an_t] of key_word_t;

  -- core registers
  active_an: an_t;
  exhausted: boolean;

  -- frame input from the frame queue
  frame_valid: boolean;

  -- read, data and use stages
  read_stage: front_t;
  data_stage: front_t;
  last_write: write_back_t;

  -- frames after the use stage, head in the AES
  masks: array [0..MASK_DEPTH-1] of frame_t;
  mask_count: 0..MASK_DEPTH;
  aes_job: aes_job_t;
  aes_count: aes_count_t;

  -- context FIFO and the frame being hashed
  contexts: array [0..CONTEXT_DEPTH-1] of frame_t;
  context_count: 0..CONTEXT_DEPTH;
  hashing: boolean;
  hashing_an: an_t;

  -- command in progress
  phase: phase_t;
  command: opcode_t;
  command_an: an_t;
  command_pn: pn_t;
  rmw_word: state_word_t;

  -- deadlock check
  draining: boolean;


procedure clear_front(var stage: front_t);
begin
  undefine stage;
  stage.valid := false;
end;

function in_flight(an: an_t): boolean;
begin
  if read_stage.valid & read_stage.an = an then return true; end;
  if data_stage.valid & data_stage.an = an then return true; end;
  for i: 0..MASK_DEPTH-1 do
    if i < mask_count & masks[i].an = an then return true; end;
  end;
  for i: 0..CONTEXT_DEPTH-1 do
    if i < context_count & contexts[i].an = an then return true; end;
  end;
  if hashing & hashing_an = an then return true; end;
  return false;
end;

function blocking(): boolean;
begin
  return phase != IDLE & phase != DONE & command != SWITCH_AN;
end;

function pipeline_empty(): boolean;
begin
  return !read_stage.valid & !data_stage.valid & mask_count = 0
    & context_count = 0 & !hashing & aes_job = AES_IDLE;
end;

ruleset first: an_t do
startstate "after the SA-state sweep"
begin
  -- the sweep clears the state words, and the keys keep their power-up values
  for an: an_t do
    state_table[an].valid := false;
    state_table[an].pn := 0;
    state_table[an].generation := 0;
    key_table[an].key := 0;
    key_table[an].hash_key := 1;
  end;
  active_an := first;
  exhausted := false;
  frame_valid := false;
  clear_front(read_stage);
  clear_front(data_stage);
  undefine last_write;
  last_write.valid := false;
  undefine masks;
  mask_count := 0;
  aes_job := AES_IDLE;
  aes_count := 0;
  undefine contexts;
  context_count := 0;
  hashing := false;
  undefine hashing_an;
  phase := IDLE;
  command := NO_COMMAND;
  undefine command_an;
  undefine command_pn;
  undefine rmw_word;
  draining := false;
end;
end;

procedure clock(arrive: boolean; consume: boolean;
                opcode: opcode_t; an_argument: an_t; pn_argument: pn_t);
  var previous_write: write_back_t;
  var state_accesses: 0..3;
  var key_accesses: 0..3;
  var hashing_at_start: boolean;
  var aes_idle_at_start: boolean;
  var command_waiting: boolean;
  var credit: 0..4;
  var word: state_word_t;
  var entry: frame_t;
  var fresh: generation_t;
  var new_an: an_t;
  var switch_now: boolean;
  var blocked: boolean;
  var assigned_an: an_t;
  begin
    blocked := blocking();
    assigned_an := active_an;
    previous_write := last_write;
    undefine last_write;
    last_write.valid := false;
    state_accesses := 0;
    key_accesses := 0;
    hashing_at_start := hashing;
    aes_idle_at_start := aes_job = AES_IDLE;
    credit := mask_count;
    if read_stage.valid then credit := credit + 1; end;
    if data_stage.valid then credit := credit + 1; end;
    command_waiting := false;
    if phase = WAIT then
      command_waiting := in_flight(command_an);
    end;
    switch_now := phase = IDLE & opcode = SWITCH_AN;
    new_an := active_an;
    if switch_now then
      new_an := an_argument;
    end;

    -- integrity pass
    if hashing & consume then
      hashing := false;
      undefine hashing_an;
    end;
    if !hashing_at_start & consume & context_count > 0 then
      entry := contexts[0];
      if !entry.drop then
        assert entry.masked "context without a mask";
        hashing := true;
        hashing_an := entry.an;
      end;
      for i: 0..CONTEXT_DEPTH-1 do
        if i + 1 < context_count then
          contexts[i] := contexts[i + 1];
        end;
      end;
      context_count := context_count - 1;
      undefine contexts[context_count];
    end;

    -- AES
    if aes_job != AES_IDLE then
      if aes_count = 1 then
        if aes_job = AES_MASK then
          masks[0].masked := true;
        else
          phase := WRITE;
        end;
        aes_job := AES_IDLE;
        aes_count := 0;
      else
        aes_count := aes_count - 1;
      end;
    end;

    -- head of the mask queue into the context FIFO
    if mask_count > 0 & (masks[0].drop | masks[0].masked) & context_count < CONTEXT_DEPTH then
      contexts[context_count] := masks[0];
      context_count := context_count + 1;
      for i: 0..MASK_DEPTH-1 do
        if i + 1 < mask_count then
          masks[i] := masks[i + 1];
        end;
      end;
      mask_count := mask_count - 1;
      undefine masks[mask_count];
    end;

    -- an install's hash key goes first, but only between two masks
    if aes_idle_at_start & aes_job = AES_IDLE then
      if phase = AES_WAIT then
        aes_job := AES_HASH_KEY;
        aes_count := AES_CYCLES;
        phase := AES_RUN;
      elsif mask_count > 0 & !masks[0].drop & !masks[0].masked then
        aes_job := AES_MASK;
        aes_count := AES_CYCLES;
      end;
    end;

    -- use stage: packet number from the SRAM or from last cycle's write-back
    if data_stage.valid then
      word := data_stage.state;
      if previous_write.valid & previous_write.an = data_stage.an then
        word := previous_write.state;
      end;
      undefine entry;
      entry.an := data_stage.an;
      entry.masked := false;
      entry.drop := !word.valid | word.pn = PN_MAX;
      if !entry.drop then
        assert data_stage.key.key = data_stage.key.hash_key "mask and hash key from different keys";
        assert data_stage.key.key = word.generation "packet number and key from different installs";
        -- next_pn only rises, so a use of the latest value is never a repeat
        assert word = state_table[data_stage.an] "packet number used twice under one key";
        word.pn := word.pn + 1;
        state_table[data_stage.an] := word;
        state_accesses := state_accesses + 1;
        last_write.valid := true;
        last_write.an := data_stage.an;
        last_write.state := word;
      end;
      if word.valid & word.pn = PN_MAX & data_stage.an = new_an then
        exhausted := true;
      end;
      assert mask_count < MASK_DEPTH "mask queue overflow";
      masks[mask_count] := entry;
      mask_count := mask_count + 1;
      clear_front(data_stage);
    end;

    -- read data into its register
    if read_stage.valid then
      data_stage := read_stage;
      clear_front(read_stage);
    end;

    -- commands
    switch phase
    case IDLE:
      if opcode != NO_COMMAND then
        command := opcode;
        command_an := an_argument;
        if opcode = SWITCH_AN then
          active_an := an_argument;
          exhausted := false;
          phase := DONE;
        else
          phase := WAIT;
          if opcode = INSTALL_SA then
            command_pn := pn_argument;
          end;
        end;
      end;
    case WAIT:
      if !command_waiting then
        if command = INSTALL_SA then
          phase := AES_WAIT;
        else
          phase := RMW_READ;
        end;
      end;
    case WRITE:
      if state_accesses = 0 then
        fresh := 1 - key_table[command_an].key;
        key_table[command_an].key := fresh;
        key_table[command_an].hash_key := fresh;
        key_accesses := key_accesses + 1;
        state_table[command_an].valid := true;
        state_table[command_an].pn := command_pn;
        state_table[command_an].generation := fresh;
        state_accesses := state_accesses + 1;
        if command_an = active_an then
          exhausted := false;
        end;
        phase := DONE;
      end;
    case RMW_READ:
      if state_accesses = 0 then
        rmw_word := state_table[command_an];
        state_accesses := state_accesses + 1;
        phase := RMW_WRITE;
      end;
    case RMW_WRITE:
      if state_accesses = 0 then
        assert rmw_word = state_table[command_an] "SA state changed during its read-modify-write";
        rmw_word.valid := false;
        state_table[command_an] := rmw_word;
        undefine rmw_word;
        state_accesses := state_accesses + 1;
        phase := DONE;
      end;
    case DONE:
      phase := IDLE;
      command := NO_COMMAND;
      undefine command_an;
      undefine command_pn;
    else
    end;

    -- read stage: the frame takes its SA from the active AN
    if frame_valid & !blocked & credit < MASK_DEPTH & state_accesses = 0 then
      read_stage.valid := true;
      read_stage.an := assigned_an;
      read_stage.state := state_table[assigned_an];
      read_stage.key := key_table[assigned_an];
      state_accesses := state_accesses + 1;
      key_accesses := key_accesses + 1;
      frame_valid := false;
    end;
    if arrive then
      frame_valid := true;
    end;

    assert state_accesses <= 1 "two accesses to u_sa_state in one cycle";
    assert key_accesses <= 1 "two accesses to u_sa_key in one cycle";
  end;

function quiet(): boolean;
begin
  return phase = IDLE & !frame_valid & pipeline_empty();
end;

ruleset arrive: boolean; consume: boolean;
        opcode: opcode_t; an_argument: an_t; pn_argument: pn_t do
  rule "cycle"
    !draining
    & (opcode = NO_COMMAND -> pn_argument = 0)
    & (opcode = SWITCH_AN | opcode = INVALIDATE_SA -> pn_argument = 0)
  ==>
  begin
    clock(arrive, consume, opcode, an_argument, pn_argument);
  end;
end;

-- with no new frame or command and the integrity pass always ready, every
-- state must drain, and a cycle that changes nothing on the way is a deadlock
rule "start draining"
  !draining & !quiet()
==>
begin
  draining := true;
end;

rule "drain"
  draining & !quiet()
==>
var an: an_t;
begin
  an := active_an;
  clock(false, true, NO_COMMAND, an, 0);
end;

rule "drained"
  draining & quiet()
==>
begin
  draining := false;
end;

invariant "exhausted status follows the active SA"
  exhausted -> state_table[active_an].pn = PN_MAX;
