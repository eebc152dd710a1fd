-- Node 0 meets the span with its east port and node 1 with its west port.
-- link[n] is the direction that node n receives, so link[n].failed is the
-- signal fail of node n on this span. psm[n].forced is node n's force bit
-- for the span.

const
  CHANGE_LIMIT: 3;

type
  node_t: 0..1;
  request_t: enum { NR, WTR, SF };
  state_t: enum { IDLE, HOLDOFF, SIGNAL_FAIL, WAIT, REMOTE };
  message_t: record
    request: request_t;
    switched: boolean;
  end;

var
  psm: array [node_t] of record
    state: state_t;
    forced: boolean;
    guard: boolean;
    changes: 0..CHANGE_LIMIT;
  end;
  link: array [node_t] of record
    failed: boolean;
    mirror: message_t;
    fresh: boolean;
  end;
  quiet: boolean;

function other(n: node_t): node_t;
begin
  return 1 - n;
end;

function is_switched(s: state_t): boolean;
begin
  return s = SIGNAL_FAIL | s = WAIT | s = REMOTE;
end;

function transmitted(n: node_t): message_t;
var m: message_t;
begin
  switch psm[n].state
  case SIGNAL_FAIL:
    m.request := SF;
  case WAIT:
    m.request := WTR;
  else
    m.request := NR;
  endswitch;
  m.switched := is_switched(psm[n].state);
  return m;
end;

function fail(n: node_t): boolean;
begin
  return link[n].failed | psm[n].forced;
end;

-- received aps counts only with no fail, the guard over and a message
-- received since the last hunt
function trusted(n: node_t): boolean;
begin
  return !fail(n) & !psm[n].guard & !isundefined(link[n].mirror.request);
end;

function received(n: node_t): request_t;
begin
  return link[n].mirror.request;
end;

function handles(s: state_t; m: message_t): boolean;
begin
  switch s
  case IDLE, WAIT, REMOTE:
    return m.request = NR | m.switched;
  else
    return false;
  endswitch;
end;

function next_state(n: node_t): state_t;
var s: state_t;
begin
  s := psm[n].state;
  if psm[n].forced then
    return SIGNAL_FAIL;
  endif;
  if link[n].failed then
    if s = IDLE | s = HOLDOFF then
      return HOLDOFF;
    endif;
    return SIGNAL_FAIL;
  endif;
  switch s
  case SIGNAL_FAIL:
    return WAIT;
  case WAIT:
    return WAIT;
  case REMOTE:
    if trusted(n) & received(n) = NR then
      return IDLE;
    endif;
    return REMOTE;
  else
    if trusted(n) & received(n) != NR then
      return REMOTE;
    endif;
    return IDLE;
  endswitch;
end;

function wtr_expiry_state(n: node_t): state_t;
begin
  if trusted(n) & received(n) = NR then
    return IDLE;
  endif;
  return REMOTE;
end;

procedure step(n: node_t; s: state_t);
begin
  if is_switched(psm[n].state) & !is_switched(s) then
    assert link[n].fresh "unswitched on a stale mirror";
  endif;
  if is_switched(psm[n].state) != is_switched(s) then
    assert psm[n].changes < CHANGE_LIMIT "switch oscillates";
    psm[n].changes := psm[n].changes + 1;
  endif;
  psm[n].state := s;
  assert next_state(n) = s "state changes again on the same inputs";
end;

procedure react(n: node_t);
var s: state_t;
begin
  s := next_state(n);
  if s != psm[n].state then
    step(n, s);
  endif;
end;

procedure new_epoch();
begin
  for n: node_t do
    psm[n].changes := 0;
  endfor;
end;

function settled(): boolean;
begin
  for n: node_t do
    if psm[n].state = HOLDOFF then
      return false;
    endif;
    -- a forced node's guard runs for as long as the force
    if !fail(n) then
      if psm[n].guard | !link[n].fresh | isundefined(link[n].mirror.request) then
        return false;
      endif;
      if link[n].mirror != transmitted(other(n)) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

startstate "reset"
begin
  for n: node_t do
    psm[n].state := IDLE;
    psm[n].forced := false;
    psm[n].guard := false;
    psm[n].changes := 0;
    link[n].failed := false;
    undefine link[n].mirror;
    link[n].fresh := false;
  endfor;
  quiet := false;
end;

-- from here on no direction fails or is restored
rule "failures stop" !quiet ==>
begin
  quiet := true;
end;

ruleset n: node_t do

  rule "direction fails" !quiet & !link[n].failed ==>
  begin
    link[n].failed := true;
    link[n].fresh := false;
    psm[n].guard := true;
    new_epoch();
    react(n);
  end;

  -- a restore with hunt clears the mirror, one without it leaves the mirror
  -- stale until the next delivery
  ruleset hunt: boolean do
    rule "direction restored" !quiet & link[n].failed ==>
    begin
      link[n].failed := false;
      if hunt then
        undefine link[n].mirror;
      endif;
      new_epoch();
      react(n);
    end;
  end;

  -- the force is set and cleared from software at any time
  rule "force set" !quiet & !psm[n].forced ==>
  begin
    psm[n].forced := true;
    psm[n].guard := true;
    new_epoch();
    react(n);
  end;

  -- the guard outlasts one delivery after the clear, as after a restore
  rule "force cleared" !quiet & psm[n].forced ==>
  begin
    psm[n].forced := false;
    link[n].fresh := false;
    new_epoch();
    react(n);
  end;

  -- a core reset clears the psm and the mirror, and the reader hunts again;
  -- the force is a control register and stays
  rule "core reset" !quiet ==>
  begin
    psm[n].state := IDLE;
    psm[n].guard := true;
    undefine link[n].mirror;
    link[n].fresh := false;
    new_epoch();
    react(n);
  end;

  rule "aps delivered"
    !link[n].failed & (!link[n].fresh | isundefined(link[n].mirror.request) | link[n].mirror != transmitted(other(n)))
  ==>
  begin
    link[n].mirror := transmitted(other(n));
    link[n].fresh := true;
    if trusted(n) then
      assert handles(psm[n].state, link[n].mirror) "unexpected request";
    endif;
    react(n);
  end;

  -- timing assumption: the guard outlasts the delivery of one message
  rule "guard expires" psm[n].guard & !fail(n) & link[n].fresh ==>
  begin
    psm[n].guard := false;
    if trusted(n) then
      assert handles(psm[n].state, link[n].mirror) "unexpected request";
    endif;
    react(n);
  end;

  rule "hold-off expires" psm[n].state = HOLDOFF ==>
  begin
    step(n, SIGNAL_FAIL);
  end;

  rule "wtr expires" psm[n].state = WAIT ==>
  begin
    step(n, wtr_expiry_state(n));
  end;

end;

invariant "failed span switched at both ends"
  settled() -> forall n: node_t do
    !link[n].failed | (is_switched(psm[0].state) & is_switched(psm[1].state))
  end

invariant "forced span switched at both ends"
  settled() -> forall n: node_t do
    !psm[n].forced | (is_switched(psm[0].state) & is_switched(psm[1].state))
  end

invariant "forced span never in hold-off"
  forall n: node_t do !psm[n].forced | psm[n].state = SIGNAL_FAIL end

invariant "span ends agree"
  settled() -> is_switched(psm[0].state) = is_switched(psm[1].state)

invariant "no span stuck switched"
  (settled() & forall n: node_t do !fail(n) & psm[n].state != WAIT end)
    -> forall n: node_t do psm[n].state = IDLE end

liveness "span returns to normal once failures stop"
  !quiet | fail(0) | fail(1) | (psm[0].state = IDLE & psm[1].state = IDLE)

cover "both ends in wait to restore"
  psm[0].state = WAIT & psm[1].state = WAIT

cover "signal fail received during wait to restore"
  exists n: node_t do psm[n].state = WAIT & trusted(n) & received(n) = SF end

cover "hold-off while the far end has switched"
  exists n: node_t do psm[n].state = HOLDOFF & psm[other(n)].state = SIGNAL_FAIL end

cover "stale mirror after a restore"
  exists n: node_t do !link[n].failed & !link[n].fresh & !isundefined(link[n].mirror.request) end

cover "both directions failed and switched"
  psm[0].state = SIGNAL_FAIL & psm[1].state = SIGNAL_FAIL

cover "switch held after wait to restore by the far end"
  exists n: node_t do psm[n].state = REMOTE & psm[other(n)].state = WAIT end

cover "both ends forced"
  psm[0].forced & psm[1].forced

cover "forced span with its direction failed"
  exists n: node_t do psm[n].forced & link[n].failed end

cover "forced span with the far end in wait to restore"
  exists n: node_t do psm[n].forced & psm[other(n)].state = WAIT end

cover "forced span seen by the far end"
  exists n: node_t do psm[n].forced & psm[other(n)].state = REMOTE & trusted(other(n)) end
