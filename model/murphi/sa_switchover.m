const
  PN_LAST: 2;
  PN_EXHAUSTED: 3;
  QUEUE_DEPTH: 1;
  NO_WRITE: 4;

type
  an_t: 0..1;
  pn_t: 0..PN_EXHAUSTED;
  generation_t: 0..1;
  threshold_argument_t: 0..NO_WRITE;

  -- u_sa_state word, with the generation of the key it was installed with
  word_t: record
    valid: boolean;
    pn: pn_t;
    generation: generation_t;
  end;

  lookup_phase_t: enum { LOOKUP_IDLE, LOOKUP_WAIT, LOOKUP_ACCESS, LOOKUP_CAPTURE, LOOKUP_EVALUATE, LOOKUP_DONE };
  read_kind_t: enum { READ_ACTIVE, READ_STANDBY, READ_AGAIN };

  opcode_t: enum { NO_COMMAND, INSTALL_SA, SWITCH_AN, INVALIDATE_SA };
  command_phase_t: enum { COMMAND_IDLE, COMMAND_DRAIN, COMMAND_AES, COMMAND_READ, COMMAND_READ_ACCESS,
                          COMMAND_CAPTURE, COMMAND_WRITE };

var
  -- macros, with the key generation standing for key and hash key together
  state_table: array [an_t] of word_t;
  key_table: array [an_t] of generation_t;

  -- registers of the register file and the core
  threshold: pn_t;
  active_an: an_t;
  exhausted: boolean;
  switch_pulse: 0..2;

  -- lookup of one frame
  lookup_phase: lookup_phase_t;
  lookup_read: read_kind_t;
  lookup_an: an_t;
  read_data: word_t;
  read_key: generation_t;
  state_read: word_t;
  key_read: generation_t;
  read_at_threshold: boolean;
  used_word: word_t;

  -- frames past the lookup, in flight until hashed
  queue: array [0..QUEUE_DEPTH-1] of an_t;
  queue_count: 0..QUEUE_DEPTH;

  -- command in progress
  command_phase: command_phase_t;
  command: opcode_t;
  command_an: an_t;
  command_pn: pn_t;

  -- deadlock check
  draining: boolean;


function in_flight(an: an_t): boolean;
begin
  if lookup_phase != LOOKUP_IDLE & lookup_phase != LOOKUP_WAIT & lookup_an = an then return true; end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count & queue[i] = an then return true; end;
  end;
  return false;
end;

function other(an: an_t): an_t;
begin
  return 1 - an;
end;

startstate "after the SA-state sweep"
begin
  for an: an_t do
    state_table[an].valid := false;
    state_table[an].pn := 0;
    state_table[an].generation := 0;
    key_table[an] := 0;
  end;
  threshold := 0;
  active_an := 0;
  exhausted := false;
  switch_pulse := 0;
  lookup_phase := LOOKUP_IDLE;
  undefine lookup_read;
  undefine lookup_an;
  undefine read_data;
  undefine read_key;
  undefine state_read;
  undefine key_read;
  undefine read_at_threshold;
  undefine used_word;
  undefine queue;
  queue_count := 0;
  command_phase := COMMAND_IDLE;
  command := NO_COMMAND;
  undefine command_an;
  undefine command_pn;
  draining := false;
end;

procedure clock(arrive: boolean; consume: boolean; opcode: opcode_t; an_argument: an_t; pn_argument: pn_t;
                threshold_argument: threshold_argument_t);
  var accesses: 0..3;
  var software_switch: boolean;
  var command_waiting: boolean;
  var command_port_busy: boolean;
  var port_grant: boolean;
  var waited_on: boolean;
  var candidate: an_t;
  var lookup_issue: boolean;
  var read_standby: boolean;
  var read_again: boolean;
  var switch_now: boolean;
  var final: boolean;
  var drop_now: boolean;
  var exhausted_now: boolean;
  var word: word_t;
  var start_active: an_t;
  var took_last: boolean;
  var next_phase: lookup_phase_t;
  begin
    -- values of the cycle's start
    accesses := 0;
    start_active := active_an;
    software_switch := command_phase = COMMAND_IDLE & opcode = SWITCH_AN;
    command_waiting := command_phase != COMMAND_IDLE;
    command_port_busy := command_phase = COMMAND_READ | command_phase = COMMAND_READ_ACCESS
                       | command_phase = COMMAND_CAPTURE | command_phase = COMMAND_WRITE;
    port_grant := (command_phase = COMMAND_READ & (lookup_phase = LOOKUP_IDLE | lookup_phase = LOOKUP_WAIT))
                | (command_phase = COMMAND_WRITE & lookup_phase != LOOKUP_EVALUATE);
    waited_on := false;
    if command_phase = COMMAND_DRAIN then
      waited_on := in_flight(command_an);
    end;

    -- a read of the SA that a command waits on is held
    lookup_issue := false;
    undefine candidate;
    if lookup_phase = LOOKUP_WAIT then
      if lookup_read = READ_ACTIVE then
        candidate := active_an;
      else
        candidate := other(lookup_an);
      end;
      lookup_issue := !command_port_busy;
      if command_waiting then
        if candidate = command_an then
          lookup_issue := false;
        end;
      end;
    end;
    read_standby := false;
    read_again := false;
    switch_now := false;
    final := false;
    took_last := false;
    next_phase := lookup_phase;

    -- integrity pass
    if consume & queue_count > 0 then
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    end;

    -- switch event, two cycles long
    if switch_pulse > 0 then
      switch_pulse := switch_pulse - 1;
    end;

    -- lookup
    switch lookup_phase
    case LOOKUP_IDLE:
      if arrive then
        next_phase := LOOKUP_WAIT;
        lookup_read := READ_ACTIVE;
      end;
    case LOOKUP_WAIT:
      if lookup_issue then
        lookup_an := candidate;
        read_data := state_table[candidate];
        read_key := key_table[candidate];
        accesses := accesses + 1;
        next_phase := LOOKUP_ACCESS;
      end;
    case LOOKUP_ACCESS:
      next_phase := LOOKUP_CAPTURE;
    case LOOKUP_CAPTURE:
      state_read := read_data;
      key_read := read_key;
      read_at_threshold := read_data.pn >= threshold;
      undefine read_data;
      undefine read_key;
      next_phase := LOOKUP_EVALUATE;
    case LOOKUP_EVALUATE:
      word := state_read;
      drop_now := !word.valid | word.pn = PN_EXHAUSTED;
      if lookup_read = READ_ACTIVE then
        read_standby := word.valid & read_at_threshold;
      elsif lookup_read = READ_STANDBY then
        switch_now := word.valid & !read_at_threshold & word.pn != PN_LAST
                    & active_an = other(lookup_an) & !software_switch;
        read_again := !switch_now;
      end;
      final := !read_standby & !read_again;
      if read_standby then
        lookup_read := READ_STANDBY;
        next_phase := LOOKUP_WAIT;
      elsif read_again then
        lookup_read := READ_AGAIN;
        next_phase := LOOKUP_WAIT;
      else
        exhausted_now := word.valid & (word.pn = PN_EXHAUSTED | word.pn = PN_LAST) & lookup_an = active_an;
        if !drop_now then
          assert word = state_table[lookup_an] "frame used a stale packet number";
          assert key_read = word.generation "packet number and key from different installs";
          took_last := word.pn = PN_LAST;
          state_table[lookup_an].pn := word.pn + 1;
          accesses := accesses + 1;
        end;
        if switch_now then
          switch_pulse := 2;
        end;
        if exhausted_now then
          exhausted := true;
        end;
        used_word := word;
        next_phase := LOOKUP_DONE;
      end;
      undefine read_at_threshold;
      undefine key_read;
      if !final then
        undefine state_read;
      end;
    case LOOKUP_DONE:
      assert state_read = used_word "lookup registers changed before the handover";
      if queue_count < QUEUE_DEPTH then
        queue[queue_count] := lookup_an;
        queue_count := queue_count + 1;
        next_phase := LOOKUP_IDLE;
        undefine lookup_read;
        undefine lookup_an;
        undefine state_read;
        undefine used_word;
      end;
    end;

    -- active AN, by a SWITCH or by the automatic switch
    if switch_now then
      active_an := lookup_an;
      exhausted := false;
    end;
    if software_switch then
      active_an := an_argument;
      exhausted := false;
    end;

    -- commands
    switch command_phase
    case COMMAND_IDLE:
      if opcode = INSTALL_SA | opcode = INVALIDATE_SA then
        command := opcode;
        command_an := an_argument;
        if opcode = INSTALL_SA then
          command_pn := pn_argument;
        end;
        command_phase := COMMAND_DRAIN;
      end;
    case COMMAND_DRAIN:
      if !waited_on then
        if command = INSTALL_SA then
          command_phase := COMMAND_AES;
        else
          command_phase := COMMAND_READ;
        end;
      end;
    case COMMAND_AES:
      command_phase := COMMAND_WRITE;
    case COMMAND_READ:
      if port_grant then
        read_data := state_table[command_an];
        accesses := accesses + 1;
        command_phase := COMMAND_READ_ACCESS;
      end;
    case COMMAND_READ_ACCESS:
      command_phase := COMMAND_CAPTURE;
    case COMMAND_CAPTURE:
      -- the read of an invalidate lands in the lookup's state register
      state_read := read_data;
      undefine read_data;
      command_phase := COMMAND_WRITE;
    case COMMAND_WRITE:
      if port_grant then
        if command = INSTALL_SA then
          key_table[command_an] := 1 - key_table[command_an];
          state_table[command_an].valid := true;
          state_table[command_an].pn := command_pn;
          state_table[command_an].generation := key_table[command_an];
          if command_an = start_active then
            exhausted := false;
          end;
        else
          assert state_read = state_table[command_an] "SA state changed during its read-modify-write";
          state_table[command_an].valid := false;
          undefine state_read;
        end;
        accesses := accesses + 1;
        command_phase := COMMAND_IDLE;
        command := NO_COMMAND;
        undefine command_an;
        undefine command_pn;
      end;
    end;

    lookup_phase := next_phase;
    if threshold_argument != NO_WRITE then
      threshold := threshold_argument;
    end;

    assert accesses <= 1 "two accesses to the SA memories in one cycle";

    -- a frame that takes the last packet number of the active SA leaves EXHAUSTED set, unless a SWITCH
    -- in the same cycle clears it
    if took_last & !software_switch & lookup_an = active_an then
      assert exhausted "last packet number taken without EXHAUSTED";
    end;
  end;

function quiet(): boolean;
begin
  return command_phase = COMMAND_IDLE & lookup_phase = LOOKUP_IDLE & queue_count = 0 & switch_pulse = 0;
end;

ruleset arrive: boolean; consume: boolean; opcode: opcode_t; an_argument: an_t; pn_argument: pn_t;
        threshold_argument: threshold_argument_t do
  rule "cycle"
    !draining
    & (opcode != INSTALL_SA -> pn_argument = 0)
    & (opcode = NO_COMMAND -> an_argument = 0)
    & (opcode != NO_COMMAND -> command_phase = COMMAND_IDLE)
    & (arrive -> lookup_phase = LOOKUP_IDLE)
    & (consume -> queue_count > 0)
    & threshold_argument != threshold
  ==>
  begin
    clock(arrive, consume, opcode, an_argument, pn_argument, threshold_argument);
  end;
end;

-- with no new frame, command or threshold write and the integrity pass always ready, every state
-- must drain, and a cycle that changes nothing on the way is a deadlock
rule "start draining"
  !draining & !quiet()
==>
begin
  draining := true;
end;

rule "drain"
  draining & !quiet()
==>
begin
  clock(false, true, NO_COMMAND, 0, 0, NO_WRITE);
end;

rule "drained"
  draining & quiet()
==>
begin
  draining := false;
end;

invariant "exhausted status follows the active SA"
  exhausted -> state_table[active_an].pn = PN_EXHAUSTED;

invariant "a switch never lands the stream on an exhausted SA"
  switch_pulse = 2 -> state_table[active_an].pn < PN_EXHAUSTED;
