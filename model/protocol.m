-- Fagnano-LFS message protocol: home agent, top, slices and link layers

const
  LINES: 2;
  BUCKETS: 2;
  LINKS: 3;
  REQUESTS: 2;
  OTHER_REQUESTS: 1;
  QUEUE_PLACES: 1;
  RETURN_PLACES: 1;
  FAILURES: 2;
  MOVES: 1;
  DEGRADES: 1;
  SNOOPS: 1;
  PATH_DEPTH: 5;

  -- design rules, each true in the design, and a false one shows its hazard
  HOLD_PER_LINK: true;
  RESERVE_PLACE: true;
  RELEASE_AFTER_FLIGHT: true;
  RELEASE_AFTER_DRAIN: true;
  LINK_DISCARDS: true;
  NOTHING_TO_FAILING: true;
  HOLD_AFTER_TOKEN: true;
  RETRY_AFTER_TOKEN: true;
  EPOCH_WAITS_FOR_QUERY: true;
  REWRITE_AT_FAILURE: true;
  REWRITE_STALE_ENTRIES: true;
  MOVE_AFTER_RELEASE: true;
  FAILURE_TAKES_MOVE: true;

  -- not in the design: with no link live, a failed link recovers with lines queued
  LAST_RESORT_RECOVERY: false;

type
  line_t: 0..LINES-1;
  bucket_t: 0..BUCKETS-1;
  link_t: 0..LINKS-1;
  seq_t: 0..REQUESTS-1;
  accepted_t: 0..REQUESTS;
  queue_count_t: 0..QUEUE_PLACES;
  return_count_t: 0..RETURN_PLACES;
  path_count_t: 0..PATH_DEPTH;
  copies_t: 0..LINKS*(PATH_DEPTH+1)+QUEUE_PLACES+RETURN_PLACES;

  link_state_t: enum {LIVE, FAILING, FAILED};
  message_kind_t: enum {NEW, REISSUE, DRAIN_TOKEN, EPOCH_TOKEN};
  epoch_state_t: enum {NO_EPOCH, EPOCH_SENT, EPOCH_TAKEN};

  -- a token has no line, and only a reissued line has seq and origin
  message_t: record
    kind: message_kind_t;
    line: line_t;
    seq: seq_t;
    origin: link_t;
  end;

  entry_t: record
    line: line_t;
    seq: seq_t;
    origin: link_t;
  end;

  -- tracker and wire hold the request number of each line, undefined when none
  slice_t: record
    path: array [0..PATH_DEPTH-1] of message_t;
    path_count: path_count_t;
    tracker: array [line_t] of seq_t;
    token_seen: boolean;
    wire: array [line_t] of seq_t;
    epoch: epoch_state_t;
    snapshot: array [line_t] of boolean;
    snapshot_query: boolean;
  end;

var
  -- home agent and the far side of the links
  accepted: array [line_t] of accepted_t;
  completed: array [line_t] of array [seq_t] of boolean;
  performed: array [line_t] of seq_t;

  -- top
  state: array [link_t] of link_state_t;
  link_down: array [link_t] of boolean;
  degraded: array [link_t] of boolean;
  table: array [bucket_t] of link_t;
  fail_hold: array [bucket_t] of array [link_t] of boolean;
  move_hold: array [bucket_t] of boolean;
  moving: boolean;
  queue: array [0..QUEUE_PLACES-1] of entry_t;
  queue_count: queue_count_t;
  returned: array [0..RETURN_PLACES-1] of entry_t;
  returned_count: return_count_t;

  -- one snoop query at a time, undefined line and owner when none
  query_line: line_t;
  query_owner: link_t;

  slice: array [link_t] of slice_t;

  failures_left: 0..FAILURES;
  moves_left: 0..MOVES;
  degrades_left: 0..DEGRADES;
  snoops_left: 0..SNOOPS;

-- Line 0 gets two requests, which the ordering checks need. The other line gets one
-- to keep the state count down.
function requests_of(l: line_t): accepted_t;
begin
  if l = 0 then
    return REQUESTS;
  endif;
  return OTHER_REQUESTS;
end;

-- bucket table

function bucket_of(l: line_t): bucket_t;
begin
  return l % BUCKETS;
end;

function home_of(b: bucket_t): link_t;
begin
  return b % LINKS;
end;

-- A degraded home link gives away the buckets with bit 2 set in the design. With
-- two buckets we give away those with bit 0 clear, so that a degrade of link 0
-- moves bucket 0, where line 0 and its two requests are.
function gives_away(b: bucket_t): boolean;
begin
  return b % 2 = 0;
end;

function any_live(): boolean;
begin
  return exists k: link_t do state[k] = LIVE endexists;
end;

function alternate(h: link_t): link_t;
begin
  for step := 1 to LINKS - 1 do
    if state[(h + step) % LINKS] = LIVE & !degraded[(h + step) % LINKS] then
      return (h + step) % LINKS;
    endif;
  endfor;
  for step := 1 to LINKS - 1 do
    if state[(h + step) % LINKS] = LIVE then
      return (h + step) % LINKS;
    endif;
  endfor;
  return h;
end;

-- only called with a live link somewhere
function chosen(b: bucket_t): link_t;
var h: link_t;
begin
  h := home_of(b);
  if state[h] = LIVE then
    if degraded[h] & gives_away(b) & alternate(h) != h then
      return alternate(h);
    endif;
    return h;
  endif;
  return alternate(h);
end;

function fail_held(b: bucket_t): boolean;
begin
  return exists k: link_t do fail_hold[b][k] endexists;
end;

function bucket_held(b: bucket_t): boolean;
begin
  return move_hold[b] | fail_held(b);
end;

procedure rewrite_link(k: link_t);
begin
  if any_live() then
    for b: bucket_t do
      if table[b] = k then
        table[b] := chosen(b);
      endif;
    endfor;
  endif;
end;

-- where lines are

function in_path(k: link_t; i: 0..PATH_DEPTH-1; kind: message_kind_t): boolean;
begin
  return i < slice[k].path_count & slice[k].path[i].kind = kind;
end;

function in_flight(): copies_t;
var n: copies_t;
begin
  n := 0;
  for k: link_t do
    for i: 0..PATH_DEPTH-1 do
      if in_path(k, i, REISSUE) then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

function new_in_path(l: line_t): boolean;
begin
  return exists k: link_t do exists i: 0..PATH_DEPTH-1 do
    in_path(k, i, NEW) & slice[k].path[i].line = l
  endexists endexists;
end;

-- copies of line l that the unit holds, of request s only unless every_request
function copies(l: line_t; s: seq_t; every_request: boolean): copies_t;
var n: copies_t;
begin
  n := 0;
  for k: link_t do
    if !isundefined(slice[k].tracker[l]) then
      if every_request | slice[k].tracker[l] = s then
        n := n + 1;
      endif;
    endif;
    for i: 0..PATH_DEPTH-1 do
      if in_path(k, i, REISSUE) then
        if slice[k].path[i].line = l & (every_request | slice[k].path[i].seq = s) then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  for i: 0..QUEUE_PLACES-1 do
    if i < queue_count then
      if queue[i].line = l & (every_request | queue[i].seq = s) then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i: 0..RETURN_PLACES-1 do
    if i < returned_count then
      if returned[i].line = l & (every_request | returned[i].seq = s) then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function line_copies(l: line_t): copies_t;
begin
  return copies(l, 0, true);
end;

-- lines of failed link k that are queued, returned or on their way to a survivor
function origin_busy(k: link_t; count_flight: boolean): boolean;
begin
  if exists i: 0..QUEUE_PLACES-1 do i < queue_count & queue[i].origin = k endexists then
    return true;
  endif;
  if !count_flight then
    return false;
  endif;
  if exists i: 0..RETURN_PLACES-1 do i < returned_count & returned[i].origin = k endexists then
    return true;
  endif;
  return exists j: link_t do exists i: 0..PATH_DEPTH-1 do
    in_path(j, i, REISSUE) & slice[j].path[i].origin = k
  endexists endexists;
end;

-- The walker uses only places that no reissued line has reserved.
function queue_room(): boolean;
begin
  if RESERVE_PLACE then
    return queue_count + returned_count + in_flight() < QUEUE_PLACES;
  endif;
  return queue_count < QUEUE_PLACES;
end;

function work_done(): boolean;
begin
  return isundefined(query_line)
    & forall l: line_t do
        accepted[l] = requests_of(l)
        & forall s: seq_t do s < accepted[l] -> completed[l][s] endforall
      endforall;
end;

-- request path of a slice

procedure push_new(k: link_t; l: line_t);
begin
  assert slice[k].path_count < PATH_DEPTH "request path overflow";
  slice[k].path[slice[k].path_count].kind := NEW;
  slice[k].path[slice[k].path_count].line := l;
  slice[k].path_count := slice[k].path_count + 1;
end;

procedure push_reissue(k: link_t; e: entry_t);
begin
  assert slice[k].path_count < PATH_DEPTH "request path overflow";
  slice[k].path[slice[k].path_count].kind := REISSUE;
  slice[k].path[slice[k].path_count].line := e.line;
  slice[k].path[slice[k].path_count].seq := e.seq;
  slice[k].path[slice[k].path_count].origin := e.origin;
  slice[k].path_count := slice[k].path_count + 1;
end;

procedure push_token(k: link_t; kind: message_kind_t);
begin
  assert slice[k].path_count < PATH_DEPTH "request path overflow";
  slice[k].path[slice[k].path_count].kind := kind;
  slice[k].path_count := slice[k].path_count + 1;
end;

procedure pop(k: link_t);
begin
  for i: 0..PATH_DEPTH-1 do
    if i + 1 < slice[k].path_count then
      slice[k].path[i] := slice[k].path[i + 1];
    endif;
  endfor;
  slice[k].path_count := slice[k].path_count - 1;
  undefine slice[k].path[slice[k].path_count];
end;

-- reissue queue and return buffer

procedure queue_append(l: line_t; s: seq_t; origin: link_t);
begin
  assert queue_count < QUEUE_PLACES "reissue queue overflow";
  queue[queue_count].line := l;
  queue[queue_count].seq := s;
  queue[queue_count].origin := origin;
  queue_count := queue_count + 1;
end;

procedure queue_pop();
begin
  for i: 0..QUEUE_PLACES-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure return_line(l: line_t; s: seq_t; origin: link_t);
begin
  assert returned_count < RETURN_PLACES "return buffer overflow";
  returned[returned_count].line := l;
  returned[returned_count].seq := s;
  returned[returned_count].origin := origin;
  returned_count := returned_count + 1;
end;

-- An accepted line goes on the link at once. A line that the transmitter had not
-- started when the drain token came is the same as a copy that the link discards.
procedure send(k: link_t; l: line_t);
begin
  assert isundefined(slice[k].wire[l]) "two copies of a line on one link";
  slice[k].wire[l] := slice[k].tracker[l];
end;

procedure retire(k: link_t; l: line_t);
begin
  undefine slice[k].tracker[l];
  if slice[k].epoch = EPOCH_TAKEN then
    slice[k].snapshot[l] := false;
  endif;
end;

procedure answer_query();
begin
  if slice[query_owner].epoch = EPOCH_TAKEN then
    slice[query_owner].snapshot_query := false;
  endif;
  undefine query_line;
  undefine query_owner;
end;

-- reset

startstate "reset"
begin
  for l: line_t do
    accepted[l] := 0;
    for s: seq_t do
      completed[l][s] := false;
    endfor;
  endfor;
  undefine performed;

  for k: link_t do
    state[k] := LIVE;
    degraded[k] := false;
  endfor;
  undefine link_down;
  for b: bucket_t do
    table[b] := home_of(b);
    for k: link_t do
      fail_hold[b][k] := false;
    endfor;
    move_hold[b] := false;
  endfor;
  moving := false;
  undefine queue;
  queue_count := 0;
  undefine returned;
  returned_count := 0;

  undefine query_line;
  undefine query_owner;

  for k: link_t do
    undefine slice[k].path;
    slice[k].path_count := 0;
    undefine slice[k].tracker;
    slice[k].token_seen := false;
    undefine slice[k].wire;
    slice[k].epoch := NO_EPOCH;
    undefine slice[k].snapshot;
    undefine slice[k].snapshot_query;
  endfor;

  failures_left := FAILURES;
  moves_left := MOVES;
  degrades_left := DEGRADES;
  snoops_left := SNOOPS;
end;

-- home agent and steering

-- A request that the top holds changes no state, so only the steered case is a
-- rule. The home agent keeps one request a line in flight, as the resend rule
-- gives it. The tracker model covers the timing of requests to one line.
ruleset l: line_t do
  rule "steer request"
    accepted[l] < requests_of(l)
    & !new_in_path(l)
    & !bucket_held(bucket_of(l))
    & state[table[bucket_of(l)]] = LIVE
    & slice[table[bucket_of(l)]].path_count < PATH_DEPTH
  ==>
  begin
    push_new(table[bucket_of(l)], l);
  end;
end;

-- slice decisions

ruleset k: link_t do
  rule "accept request"
    slice[k].path_count > 0
    & slice[k].path[0].kind = NEW
    & !(HOLD_AFTER_TOKEN & slice[k].token_seen)
    & isundefined(slice[k].tracker[slice[k].path[0].line])
  ==>
  var l: line_t;
  begin
    l := slice[k].path[0].line;
    assert line_copies(l) = 0 "line accepted while outstanding elsewhere";
    slice[k].tracker[l] := accepted[l];
    send(k, l);
    accepted[l] := accepted[l] + 1;
    pop(k);
  end;

  rule "accept reissued line"
    slice[k].path_count > 0
    & slice[k].path[0].kind = REISSUE
    & !(HOLD_AFTER_TOKEN & slice[k].token_seen)
    & isundefined(slice[k].tracker[slice[k].path[0].line])
  ==>
  var l: line_t;
  begin
    l := slice[k].path[0].line;
    slice[k].tracker[l] := slice[k].path[0].seq;
    send(k, l);
    pop(k);
  end;

  -- Any request can be held for a resource (busy, full set, full buffers), so a
  -- hold is always possible.
  rule "hold request"
    slice[k].path_count > 0
    & slice[k].path[0].kind = NEW
  ==>
  begin
    pop(k);
  end;

  rule "hold reissued line"
    slice[k].path_count > 0
    & slice[k].path[0].kind = REISSUE
  ==>
  begin
    cover "reissued line held by a survivor" true;
    return_line(slice[k].path[0].line, slice[k].path[0].seq, slice[k].path[0].origin);
    pop(k);
  end;

  rule "take drain token"
    slice[k].path_count > 0
    & slice[k].path[0].kind = DRAIN_TOKEN
  ==>
  begin
    slice[k].token_seen := true;
    if !isundefined(query_owner) then
      if query_owner = k & RETRY_AFTER_TOKEN then
        cover "waiting snoop answered retry at the drain token" true;
        answer_query();
      endif;
    endif;
    pop(k);
  end;

  rule "take epoch token"
    slice[k].path_count > 0
    & slice[k].path[0].kind = EPOCH_TOKEN
  ==>
  begin
    assert slice[k].epoch = EPOCH_SENT "epoch token without a move";
    slice[k].epoch := EPOCH_TAKEN;
    for l: line_t do
      slice[k].snapshot[l] := !isundefined(slice[k].tracker[l]);
    endfor;
    slice[k].snapshot_query := false;
    if !isundefined(query_owner) then
      slice[k].snapshot_query := EPOCH_WAITS_FOR_QUERY & query_owner = k;
    endif;
    pop(k);
  end;
end;

-- far side of the links

-- A later request to a line must never be performed ahead of an earlier one. A
-- completion for a line that the walker has taken is dropped.
ruleset k: link_t; l: line_t do
  rule "far side completes"
    !isundefined(slice[k].wire[l])
    & !(state[k] = FAILING & link_down[k])
  ==>
  var s: seq_t;
  begin
    s := slice[k].wire[l];
    if !isundefined(performed[l]) then
      assert s >= performed[l] "line performed out of order";
      cover "line performed twice" s = performed[l];
    endif;
    performed[l] := s;
    undefine slice[k].wire[l];
    if isundefined(slice[k].tracker[l]) then
      cover "completion dropped after the walker took its line" true;
    else
      assert slice[k].tracker[l] = s "completion retires a later request";
      assert !completed[l][s] "completion returned twice";
      completed[l][s] := true;
      retire(k, l);
    endif;
  end;
end;

-- failover

-- A link that fails with linkN_up low delivers nothing more. A forced failure
-- leaves the link layer running until linkN_active falls.
ruleset k: link_t; down: boolean do
  rule "link fails"
    state[k] = LIVE
    & failures_left > 0
  ==>
  begin
    cover "failure while lines are queued or reissued"
      queue_count + returned_count + in_flight() > 0;
    state[k] := FAILING;
    link_down[k] := down;
    failures_left := failures_left - 1;
    for b: bucket_t do
      if table[b] = k then
        fail_hold[b][k] := true;
        if FAILURE_TAKES_MOVE then
          move_hold[b] := false;
        endif;
      endif;
    endfor;
    if REWRITE_AT_FAILURE then
      rewrite_link(k);
    endif;
    push_token(k, DRAIN_TOKEN);
  end;
end;

ruleset k: link_t; l: line_t do
  rule "walker sends line"
    state[k] = FAILING
    & slice[k].token_seen
    & !isundefined(slice[k].tracker[l])
    & queue_room()
  ==>
  begin
    queue_append(l, slice[k].tracker[l], k);
    retire(k, l);
  end;
end;

-- The link layer discards what it holds when linkN_active falls at the end of
-- the drain.
ruleset k: link_t do
  rule "drain done"
    state[k] = FAILING
    & slice[k].token_seen
    & forall l: line_t do isundefined(slice[k].tracker[l]) endforall
  ==>
  begin
    state[k] := FAILED;
    undefine link_down[k];
    if LINK_DISCARDS then
      undefine slice[k].wire;
    endif;
    rewrite_link(k);
  end;

  -- A link can recover before its buckets are released, so a live link releases too.
  rule "release buckets"
    (RELEASE_AFTER_DRAIN -> state[k] != FAILING)
    & (exists b: bucket_t do fail_hold[b][k] endexists)
    & !origin_busy(k, RELEASE_AFTER_FLIGHT)
  ==>
  begin
    cover "release while another failure still holds the bucket"
      exists b: bucket_t do exists j: link_t do
        j != k & fail_hold[b][k] & fail_hold[b][j]
      endexists endexists;
    for b: bucket_t do
      if fail_hold[b][k] then
        if HOLD_PER_LINK then
          fail_hold[b][k] := false;
        else
          for j: link_t do
            fail_hold[b][j] := false;
          endfor;
        endif;
      endif;
    endfor;
  end;

  rule "link recovers"
    state[k] = FAILED
    & (!origin_busy(k, true) | (LAST_RESORT_RECOVERY & !any_live()))
    & slice[k].path_count = 0
    & slice[k].epoch != EPOCH_SENT
  ==>
  begin
    cover "link recovers" true;
    state[k] := LIVE;
    slice[k].token_seen := false;
  end;

  rule "link degrades"
    state[k] = LIVE
    & !degraded[k]
    & degrades_left > 0
  ==>
  begin
    degraded[k] := true;
    degrades_left := degrades_left - 1;
  end;
end;

-- A reissue starts only with a return-buffer entry free for every line in flight.
rule "reissue head"
  queue_count > 0
  & (NOTHING_TO_FAILING
     -> state[table[bucket_of(queue[0].line)]] = LIVE)
  & (!NOTHING_TO_FAILING
     -> state[table[bucket_of(queue[0].line)]] != FAILED)
  & returned_count + in_flight() < RETURN_PLACES
  & slice[table[bucket_of(queue[0].line)]].path_count < PATH_DEPTH
==>
begin
  push_reissue(table[bucket_of(queue[0].line)], queue[0]);
  queue_pop();
end;

rule "return to queue"
  returned_count > 0
  & (RESERVE_PLACE | queue_count < QUEUE_PLACES)
==>
begin
  queue_append(returned[0].line, returned[0].seq, returned[0].origin);
  for i: 0..RETURN_PLACES-1 do
    if i + 1 < returned_count then
      returned[i] := returned[i + 1];
    endif;
  endfor;
  returned_count := returned_count - 1;
  undefine returned[returned_count];
end;

-- An entry that still names a link that is not live, because no link was live
-- when it was rewritten, follows the table rule once a link is live again.
ruleset b: bucket_t do
  rule "rewrite stale entry"
    REWRITE_STALE_ENTRIES
    & (state[table[b]] = FAILED | (REWRITE_AT_FAILURE & state[table[b]] = FAILING))
    & any_live()
  ==>
  begin
    table[b] := chosen(b);
  end;
end;

-- bucket moves

function may_move(b: bucket_t): boolean;
begin
  if MOVE_AFTER_RELEASE & fail_held(b) then
    return false;
  endif;
  return state[table[b]] = LIVE & chosen(b) != table[b];
end;

rule "move starts"
  !moving
  & moves_left > 0
  & exists b: bucket_t do may_move(b) endexists
==>
begin
  moving := true;
  moves_left := moves_left - 1;
  for b: bucket_t do
    if may_move(b) then
      move_hold[b] := true;
    endif;
  endfor;
  for k: link_t do
    push_token(k, EPOCH_TOKEN);
    slice[k].epoch := EPOCH_SENT;
  endfor;
end;

rule "move ends"
  moving
  & forall k: link_t do
      slice[k].epoch = EPOCH_TAKEN
      & !slice[k].snapshot_query
      & forall l: line_t do !slice[k].snapshot[l] endforall
    endforall
==>
begin
  for b: bucket_t do
    if move_hold[b] then
      table[b] := chosen(b);
      move_hold[b] := false;
    endif;
  endfor;
  for k: link_t do
    slice[k].epoch := NO_EPOCH;
    undefine slice[k].snapshot;
    undefine slice[k].snapshot_query;
  endfor;
  moving := false;
end;

-- snoops

-- A snoop to a held bucket or to a link that is not live is answered retry by the
-- router and changes nothing, so only a routed snoop is a rule.
ruleset l: line_t do
  rule "snoop routed to owner"
    isundefined(query_line)
    & snoops_left > 0
    & !bucket_held(bucket_of(l))
    & state[table[bucket_of(l)]] = LIVE
  ==>
  begin
    query_line := l;
    query_owner := table[bucket_of(l)];
    snoops_left := snoops_left - 1;
  end;
end;

-- A miss must mean that the unit holds no copy of the line.
rule "owner answers query"
  !isundefined(query_line)
==>
begin
  if isundefined(slice[query_owner].tracker[query_line]) then
    assert line_copies(query_line) = 0 "snoop answered miss for an outstanding line";
    cover "snoop miss" true;
  else
    cover "snoop hit" true;
  endif;
  answer_query();
end;

rule "idle"
  work_done()
==>
begin
end;

-- properties

invariant "a line is outstanding in one place at most"
  forall l: line_t do line_copies(l) <= 1 endforall;

invariant "no accepted request is lost"
  forall l: line_t do forall s: seq_t do
    s < accepted[l]
    -> (completed[l][s] -> copies(l, s, false) = 0)
       & (!completed[l][s] -> copies(l, s, false) = 1)
  endforall endforall;

invariant "bucket held while its line is away from the trackers"
  forall l: line_t do
    line_copies(l) > 0
    & forall k: link_t do isundefined(slice[k].tracker[l]) endforall
    -> bucket_held(bucket_of(l))
  endforall;

liveness "every request completes"
  work_done();

-- Each cover must be reached, so a run that misses a case fails. A cover that only
-- one configuration can reach is true in the other from the start.
cover "walker waits for a queue place"
  exists k: link_t do
    state[k] = FAILING & slice[k].token_seen & !queue_room()
    & exists l: line_t do !isundefined(slice[k].tracker[l]) endexists
  endexists;

cover "second failure during a reissue"
  exists j: link_t do exists k: link_t do
    j != k & state[j] = FAILED & state[k] = FAILING
    & queue_count + returned_count + in_flight() > 0
  endexists endexists;

cover "every link down"
  FAILURES < LINKS | forall k: link_t do state[k] != LIVE endforall;

cover "failure during a move"
  MOVES = 0 | (moving & exists k: link_t do state[k] = FAILING endexists);

cover "move waits for a line in a snapshot"
  MOVES = 0
  | exists k: link_t do exists l: line_t do
      slice[k].epoch = EPOCH_TAKEN & slice[k].snapshot[l]
    endexists endexists;
