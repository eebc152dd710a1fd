-- One node, cycle by cycle. The PSM of span e drives the variant of port w,
-- which loops port e's selection back onto the ring. Each rule firing is one
-- clk_core edge.

const
  POSITIONS: 10;
  HOLD_CYCLES: 3;
  LATENCY_LIMIT: 8;

type
  position_t: 0..POSITIONS-1;
  state_t: enum { IDLE, HOLDOFF, SIGNAL_FAIL, WAIT, REMOTE };
  received_t: enum { UNKNOWN, NR, WTR, SF };
  variant_t: enum { NORMAL, WRAPPED, STEERED };
  word_t: record
    variant: variant_t;
    pace: boolean;
    position: position_t;
  end;
  block_t: record
    valid: boolean;
    looped: boolean;
    position: position_t;
  end;

var
  holdoff_zero: boolean;
  sf: boolean;
  force: boolean;
  state: state_t;
  variant: variant_t;
  hold: 0..HOLD_CYCLES;
  gate: boolean;
  pace: boolean;
  position: position_t;
  address: word_t;
  ram: word_t;
  entry: word_t;
  mirror_loaded: boolean;
  splice: block_t;
  transmit: block_t;
  last_position: position_t;
  latency: 0..LATENCY_LIMIT;
  departure: 0..LATENCY_LIMIT;

function is_switched(s: state_t): boolean;
begin
  return s = SIGNAL_FAIL | s = WAIT | s = REMOTE;
end;

function expiry_state(r: received_t): state_t;
begin
  if r = NR then
    return IDLE;
  endif;
  return REMOTE;
end;

-- r is the trusted received request (UNKNOWN while the guard runs) and
-- expire marks the last tick of the running timer
function next_state(s: state_t; fail: boolean; forced: boolean; r: received_t; expire: boolean): state_t;
begin
  if forced then
    return SIGNAL_FAIL;
  endif;
  if fail then
    switch s
    case IDLE:
      if holdoff_zero then
        return SIGNAL_FAIL;
      endif;
      return HOLDOFF;
    case HOLDOFF:
      if expire then
        return SIGNAL_FAIL;
      endif;
      return HOLDOFF;
    else
      return SIGNAL_FAIL;
    endswitch;
  endif;
  switch s
  case SIGNAL_FAIL, WAIT:
    if expire then
      return expiry_state(r);
    endif;
    return WAIT;
  case REMOTE:
    if r = NR then
      return IDLE;
    endif;
    return REMOTE;
  else
    if r = WTR | r = SF then
      return REMOTE;
    endif;
    return IDLE;
  endswitch;
end;

function is_protection(v: variant_t): boolean;
begin
  return v != NORMAL;
end;

function paced_word(v: variant_t; p: boolean; at: position_t): word_t;
var w: word_t;
begin
  w.variant := v;
  w.pace := p;
  w.position := at;
  if !p then
    undefine w.variant;
    undefine w.position;
  endif;
  return w;
end;

procedure copy_position(var target: position_t; source: position_t);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  endif;
end;

procedure clear_word(var w: word_t);
begin
  w.pace := false;
  undefine w.variant;
  undefine w.position;
end;

ruleset zero: boolean do
  startstate "reset released"
  begin
    holdoff_zero := zero;
    sf := false;
    force := false;
    state := IDLE;
    variant := NORMAL;
    hold := 0;
    gate := false;
    pace := false;
    position := 0;
    address := paced_word(NORMAL, false, 0);
    ram := paced_word(NORMAL, false, 0);
    entry := paced_word(NORMAL, false, 0);
    mirror_loaded := false;
    splice.valid := false;
    splice.looped := false;
    undefine splice.position;
    transmit := splice;
    undefine last_position;
    undefine latency;
    undefine departure;
  end;
end;

ruleset fail: boolean; force_next: boolean; r: received_t; expire: boolean; steer: boolean; pace_next: boolean do
  -- 25 of 36 cycles are paced, so two unpaced cycles never follow each other
  rule "clock" pace | pace_next ==>
  var
    state_next: state_t;
    variant_next: variant_t;
    splice_next: block_t;
  begin
    undefine departure;
    state_next := next_state(state, sf, force, r, expire);
    if force then
      assert state_next = SIGNAL_FAIL "forced span not switched at the next edge";
    endif;
    if is_switched(state_next) then
      if steer then
        variant_next := STEERED;
      else
        variant_next := WRAPPED;
      endif;
    else
      variant_next := NORMAL;
    endif;

    -- splice, stage d to e
    splice_next.valid := entry.pace;
    splice_next.looped := entry.pace & is_protection(entry.variant);
    copy_position(splice_next.position, entry.position);
    if splice_next.looped then
      assert mirror_loaded "looped block from a mirror not loaded with its map entry";
    endif;

    -- transmit, stage e to f
    if splice.valid then
      if !isundefined(last_position) then
        assert splice.position = (last_position + 1) % POSITIONS "transmit out of order";
      endif;
      last_position := splice.position;
    endif;
    if !isundefined(latency) then
      if splice.valid & splice.looped then
        assert latency < LATENCY_LIMIT "first wrapped block later than 8 cycles";
        departure := latency + 1;
        undefine latency;
      elsif !fail & !force_next then
        undefine latency;
      else
        assert latency < LATENCY_LIMIT - 1 "no wrapped block within 8 cycles";
        latency := latency + 1;
      endif;
    endif;
    transmit := splice;
    splice := splice_next;

    -- loopback mirror, clocked by the gate
    mirror_loaded := gate;

    -- map pipeline
    entry := ram;
    ram := address;
    address := paced_word(variant, pace, position);
    if pace then
      position := (position + 1) % POSITIONS;
    endif;
    pace := pace_next;

    -- loopback gate enable register
    if is_protection(variant_next) | hold != 0 then
      gate := true;
    else
      gate := false;
    endif;
    if is_protection(variant_next) then
      hold := HOLD_CYCLES;
    elsif hold != 0 then
      hold := hold - 1;
    endif;

    -- edge 0 of the wrap: the signal fail register rises on an unswitched span
    -- with hold-off zero, or the force rises on one with any hold-off
    if fail & !sf & !is_switched(state_next) & holdoff_zero then
      latency := 0;
    endif;
    if force_next & !force & !is_switched(state_next) & isundefined(latency) then
      latency := 0;
    endif;

    variant := variant_next;
    state := state_next;
    sf := fail;
    force := force_next;
  end;
end;

-- the gate enable is held high in reset, so that gated flops see their reset
rule "core reset" true ==>
begin
  sf := false;
  state := IDLE;
  variant := NORMAL;
  hold := 0;
  mirror_loaded := gate;
  gate := true;
  entry := ram;
  clear_word(entry);
  ram := address;
  clear_word(ram);
  address := paced_word(NORMAL, false, 0);
  pace := false;
  position := 0;
  splice.valid := false;
  splice.looped := false;
  undefine splice.position;
  transmit := splice;
  undefine last_position;
  undefine latency;
  undefine departure;
end;

invariant "gate closes only after the last wrapped word has passed"
  !gate -> !((address.pace & is_protection(address.variant)) | (ram.pace & is_protection(ram.variant)))

cover "first wrapped block leaves at edge 6"
  !isundefined(departure) & departure = 6

cover "first wrapped block leaves at edge 7"
  !isundefined(departure) & departure = 7

-- with a hold-off only the force starts a measured wrap
cover "forced wrap with a hold-off leaves at edge 6"
  !isundefined(departure) & departure = 6 & !holdoff_zero

cover "forced wrap with a hold-off leaves at edge 7"
  !isundefined(departure) & departure = 7 & !holdoff_zero

cover "looped block transmitted"
  transmit.valid & transmit.looped

cover "gate closed with the last looped block in the splice register"
  !gate & splice.looped
