-- Fagnano-LFS slice tracker pipeline, cycle by cycle

const
  SETS: 2;
  WAYS: 2;
  WINDOW: 3;
  RESEND_GAP: 4;
  LAZY_HOME: false;
  PROGRESS: true;

  -- design rules, each true in the design, and a false one shows its hazard
  TOP_FILTER: true;
  SLICE_FILTER: true;
  RESEND_ORDER: true;
  RESEND_GAP_RULE: true;
  YOUNGER_WAITS: true;
  LOOKUP_BYPASS: true;
  SNOOP_BYPASS: true;
  WALKER_BYPASS_AT_DATA: true;
  OWN_BUFFER_HOLD: true;
  COMPLETION_BEFORE_WALKER: true;
  BUFFER_KEEPS_NEW_ROW: true;

type
  line_t: enum {X, Y, Z, V};
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  age_t: 0..WINDOW;
  gap_t: 0..RESEND_GAP;

  -- W and R are the home agent's writeback and read of line X, in that order
  request_t: enum {REQ_W, REQ_R, REQ_Y, REQ_Z, REQ_V, TOKEN};
  input_t: enum {IN_NONE, IN_W, IN_R, IN_Y, IN_Z, IN_V, IN_TOKEN};
  home_state_t: enum {UNSENT, IN_FLIGHT, HELD, ACCEPTED, DONE};
  walker_state_t: enum {WALK_IDLE, WALK_READ, WALK_DATA, WALK_SEND, WALK_DONE};
  query_state_t: enum {NO_QUERY, QUERY_WAIT, QUERY_DATA};
  completion_t: 0..SETS*WAYS;
  snoop_t: enum {SNOOP_NONE, SNOOP_X, SNOOP_V};

  row_t: array [way_t] of line_t;

  -- a request that the top held travels with top_held set and is answered hold
  stage_t: record
    request: request_t;
    top_held: boolean;
  end;

var
  -- top
  busy: boolean;
  top_filter: age_t;

  -- slice pipeline
  input: stage_t;
  lookup: stage_t;
  lookup_row: row_t;
  slice_filter: age_t;
  token_seen: boolean;

  -- tracker storage
  sram: array [set_t] of row_t;
  valid: array [set_t] of array [way_t] of boolean;
  buffer_used: boolean;
  buffer_set: set_t;
  buffer_row: row_t;

  -- what the tracker must hold
  truth: array [set_t] of array [way_t] of line_t;

  walker: walker_state_t;
  walker_set: set_t;
  walker_row: row_t;

  query: query_state_t;
  query_line: line_t;
  query_row: row_t;

  -- home agent
  home: array [request_t] of home_state_t;
  launch_age: array [request_t] of gap_t;

function line_of(r: request_t): line_t;
begin
  switch r
  case REQ_W, REQ_R: return X;
  case REQ_Y: return Y;
  case REQ_Z: return Z;
  else return V;
  endswitch;
end;

function set_of(l: line_t): set_t;
begin
  if l = V then
    return 1;
  endif;
  return 0;
end;

function request_of(i: input_t): request_t;
begin
  switch i
  case IN_W: return REQ_W;
  case IN_R: return REQ_R;
  case IN_Y: return REQ_Y;
  case IN_Z: return REQ_Z;
  case IN_V: return REQ_V;
  else return TOKEN;
  endswitch;
end;

function is_request(st: stage_t): boolean;
begin
  return !isundefined(st.request) & st.request != TOKEN;
end;

function is_token(st: stage_t): boolean;
begin
  return !isundefined(st.request) & st.request = TOKEN;
end;

-- Only line X is followed by the held-line filters, so a filter is the age of the
-- last hold of X. Other lines are held by the filters in the design too, and
-- letting them through here only adds behaviour.
function in_window(age: age_t; l: line_t): boolean;
begin
  return l = X & age < WINDOW;
end;

-- row as every reader sees it: the write buffer's copy wins over the SRAM's
function through_buffer(s: set_t; r: row_t; bypass: boolean): row_t;
begin
  if bypass & buffer_used & buffer_set = s then
    return buffer_row;
  endif;
  return r;
end;

function stored_matches(s: set_t; w: way_t): boolean;
var r: row_t;
begin
  r := through_buffer(s, sram[s], true);
  return !isundefined(r[w]) & r[w] = truth[s][w];
end;

function outstanding(v: array [set_t] of array [way_t] of boolean; l: line_t): boolean;
begin
  return exists s: set_t do exists w: way_t do
    v[s][w] & truth[s][w] = l
  endexists endexists;
end;

function home_flight(): boolean;
begin
  return home[REQ_W] = IN_FLIGHT | home[REQ_R] = IN_FLIGHT;
end;

function line_age(): gap_t;
begin
  if launch_age[REQ_W] < launch_age[REQ_R] then
    return launch_age[REQ_W];
  endif;
  return launch_age[REQ_R];
end;

-- The resend rule: oldest first, after every answer for the line, and RESEND_GAP
-- cycles after the last launch to the line. Without the ordering part each request
-- keeps the gap from its own last launch only.
function resend_legal(r: request_t): boolean;
begin
  if home[r] != HELD then
    return false;
  endif;
  if RESEND_ORDER then
    return !home_flight()
           & (r = REQ_R -> home[REQ_W] != HELD)
           & (RESEND_GAP_RULE -> line_age() >= RESEND_GAP);
  endif;
  return RESEND_GAP_RULE -> launch_age[r] >= RESEND_GAP;
end;

-- A held request goes again as soon as the home agent may send it, unless the
-- home agent is lazy and may wait longer.
function home_resend(): input_t;
begin
  if LAZY_HOME then
    return IN_NONE;
  endif;
  if resend_legal(REQ_W) then
    return IN_W;
  endif;
  if resend_legal(REQ_R) then
    return IN_R;
  endif;
  return IN_NONE;
end;

function home_done(): boolean;
begin
  return home[REQ_W] = DONE & home[REQ_R] = DONE;
end;

-- what the environment may offer the top in this cycle
function input_allowed(i: input_t): boolean;
var resend: input_t;
begin
  resend := home_resend();
  if resend != IN_NONE then
    return i = resend;
  endif;
  switch i
  case IN_NONE, IN_Y, IN_Z, IN_V: return true;
  case IN_W: return home[REQ_W] = UNSENT | resend_legal(REQ_W);
  case IN_R:
    return (home[REQ_R] = UNSENT & home[REQ_W] != UNSENT
            & (YOUNGER_WAITS -> home[REQ_W] != HELD))
           | resend_legal(REQ_R);
  else return home_done() & !token_seen & walker = WALK_IDLE
              & !is_token(input) & !is_token(lookup);
  endswitch;
end;

procedure age(var filter: age_t; held_x: boolean);
begin
  if held_x then
    filter := 0;
  elsif filter < WINDOW then
    filter := filter + 1;
  endif;
end;

procedure age_launch(r: request_t; launch: boolean);
begin
  if launch then
    launch_age[r] := 1;
  elsif launch_age[r] < RESEND_GAP then
    launch_age[r] := launch_age[r] + 1;
  endif;
end;

procedure home_answer(r: request_t; held: boolean);
begin
  if r = REQ_W | r = REQ_R then
    if held then
      home[r] := HELD;
    else
      home[r] := ACCEPTED;
    endif;
  endif;
end;

-- reset

startstate "reset"
begin
  busy := false;
  top_filter := WINDOW;

  undefine input;
  undefine lookup;
  undefine lookup_row;
  slice_filter := WINDOW;
  token_seen := false;

  undefine sram;
  for s: set_t do
    for w: way_t do
      valid[s][w] := false;
    endfor;
  endfor;
  buffer_used := false;
  undefine buffer_set;
  undefine buffer_row;
  undefine truth;

  walker := WALK_IDLE;
  undefine walker_set;
  undefine walker_row;

  query := NO_QUERY;
  undefine query_line;
  undefine query_row;

  undefine home;
  home[REQ_W] := UNSENT;
  home[REQ_R] := UNSENT;
  undefine launch_age;
  launch_age[REQ_W] := RESEND_GAP;
  launch_age[REQ_R] := RESEND_GAP;
end;

-- one clock cycle

-- The inputs of a cycle are what the top is offered, the completion of way done - 1
-- (none for 0), a snoop query and the queue's ready for the walker. Every register
-- is computed from the state at the start of the cycle. The SRAM port serves the
-- lookup of the input register first, then the walker, a snoop query and last a
-- write-buffer write.
ruleset offered: input_t; done: completion_t; snoop: snoop_t; ready: boolean do
  rule "cycle"
    input_allowed(offered)
    & (done > 0 -> valid[(done - 1) / WAYS][(done - 1) % WAYS])
    & (snoop != SNOOP_NONE -> query = NO_QUERY & !token_seen)
    & (!(walker = WALK_DATA | walker = WALK_SEND) -> ready)
  ==>
  var
    completes: boolean;
    done_set: set_t;
    done_way: way_t;
    old_valid: array [set_t] of array [way_t] of boolean;
    lookup_read: boolean;
    walker_read: boolean;
    query_read: boolean;
    buffer_write: boolean;
    accepted: boolean;
    accept_set: set_t;
    new_row: row_t;
    s: set_t;
    l: line_t;
    held: boolean;
    found: boolean;
    free_way: way_t;
    row: row_t;
    hit: boolean;
    top_held_x: boolean;
    slice_held_x: boolean;
    next_input: stage_t;
    next_lookup_row: row_t;
    drained: array [way_t] of boolean;
    lost: boolean;
  begin
    old_valid := valid;
    completes := done > 0;
    if completes then
      done_set := (done - 1) / WAYS;
      done_way := (done - 1) % WAYS;
    else
      done_set := 0;
      done_way := 0;
    endif;
    top_held_x := false;
    slice_held_x := false;
    undefine next_lookup_row;
    undefine next_input;
    accepted := false;
    undefine accept_set;
    undefine new_row;

    -- port use
    lookup_read := is_request(input) & !input.top_held;
    walker_read := !lookup_read & walker = WALK_READ;
    query_read := !lookup_read & !walker_read & query = QUERY_WAIT;
    buffer_write := !lookup_read & !walker_read & !query_read & buffer_used;

    -- completion from the link
    if completes then
      valid[done_set][done_way] := false;
      if truth[done_set][done_way] = X then
        if home[REQ_W] = ACCEPTED then
          home[REQ_W] := DONE;
        elsif home[REQ_R] = ACCEPTED then
          home[REQ_R] := DONE;
        else
          error "completion of line X with no accepted request";
        endif;
      endif;
    endif;

    -- decision on the row read in the last cycle
    if is_request(lookup) then
      l := line_of(lookup.request);
      if lookup.top_held then
        home_answer(lookup.request, true);
      else
        s := set_of(l);
        row := through_buffer(s, lookup_row, LOOKUP_BYPASS);
        found := false;
        undefine free_way;
        for w: way_t do
          if !old_valid[s][w] & !found then
            found := true;
            free_way := w;
          endif;
        endfor;
        hit := exists w: way_t do
                 old_valid[s][w] & !isundefined(row[w]) & row[w] = l
               endexists;
        held := token_seen
                | (SLICE_FILTER & in_window(slice_filter, l))
                | hit
                | !found
                | (OWN_BUFFER_HOLD & buffer_used & buffer_set != s);
        cover "held for a full set" !found & !token_seen;
        cover "held for a full write buffer" buffer_used & buffer_set != s & !token_seen;
        cover "read held while the writeback is outstanding" hit & lookup.request = REQ_R;
        cover "line X held by the slice's filter alone"
          l = X & in_window(slice_filter, l) & !hit & found & !token_seen
          & !(buffer_used & buffer_set != s);
        cover "lookup finds a way that only the write buffer holds"
          exists w: way_t do
            old_valid[s][w] & !isundefined(row[w])
            & (isundefined(lookup_row[w]) | lookup_row[w] != row[w])
          endexists;
        if held then
          slice_held_x := l = X;
          home_answer(lookup.request, true);
        else
          assert !outstanding(old_valid, l) "line accepted while outstanding";
          if lookup.request = REQ_R then
            assert home[REQ_W] = ACCEPTED | home[REQ_W] = DONE "read accepted ahead of the writeback";
          endif;
          home_answer(lookup.request, false);
          new_row := row;
          new_row[free_way] := l;
          valid[s][free_way] := true;
          truth[s][free_way] := l;
          accepted := true;
          accept_set := s;
        endif;
      endif;
    elsif !isundefined(lookup.request) then
      token_seen := true;
      walker := WALK_READ;
      walker_set := 0;
      query := NO_QUERY;
      undefine query_line;
      undefine query_row;
    endif;

    -- drain walker
    if walker = WALK_DATA | walker = WALK_SEND then
      if walker = WALK_DATA & WALKER_BYPASS_AT_DATA then
        walker_row := through_buffer(walker_set, walker_row, true);
      elsif walker = WALK_SEND & !WALKER_BYPASS_AT_DATA then
        walker_row := through_buffer(walker_set, walker_row, true);
      endif;
      cover "walker waits while the write buffer writes its set"
        !ready & buffer_write & buffer_set = walker_set;
      if ready then
        cover "completion in the walker's send cycle"
          completes & done_set = walker_set & old_valid[done_set][done_way];
        for w: way_t do
          drained[w] := old_valid[walker_set][w];
          if completes & done_set = walker_set & done_way = w then
            if COMPLETION_BEFORE_WALKER then
              drained[w] := false;
            elsif drained[w] then
              error "line both completed and drained";
            endif;
          endif;
          if drained[w] then
            cover "walker drains a line" true;
            assert !isundefined(walker_row[w]) & walker_row[w] = truth[walker_set][w] "walker sent a wrong line";
            valid[walker_set][w] := false;
          endif;
        endfor;
        if walker_set = SETS - 1 then
          walker := WALK_DONE;
          undefine walker_set;
        else
          walker := WALK_READ;
          walker_set := walker_set + 1;
        endif;
        undefine walker_row;
      else
        walker := WALK_SEND;
      endif;
    elsif walker = WALK_READ & walker_read then
      walker_row := sram[walker_set];
      walker := WALK_DATA;
    endif;

    -- snoop query
    if query = QUERY_DATA then
      row := through_buffer(set_of(query_line), query_row, SNOOP_BYPASS);
      hit := exists w: way_t do
               old_valid[set_of(query_line)][w] & !isundefined(row[w]) & row[w] = query_line
             endexists;
      assert hit = outstanding(old_valid, query_line) "snoop answer differs from the tracker";
      cover "snoop hit that only the write buffer shows"
        hit & !exists w: way_t do
                 old_valid[set_of(query_line)][w] & !isundefined(query_row[w])
                 & query_row[w] = query_line
               endexists;
      query := NO_QUERY;
      undefine query_line;
      undefine query_row;
    elsif query = QUERY_WAIT & query_read then
      query_row := sram[set_of(query_line)];
      query := QUERY_DATA;
    endif;
    if snoop != SNOOP_NONE & !token_seen then
      query := QUERY_WAIT;
      query_line := (snoop = SNOOP_X) ? X : V;
    endif;

    -- SRAM port and write buffer
    if lookup_read then
      next_lookup_row := sram[set_of(line_of(input.request))];
    endif;
    lost := false;
    if buffer_write then
      cover "decision updates the row that is being written" accepted & accept_set = buffer_set;
      sram[buffer_set] := buffer_row;
      lost := accepted & accept_set = buffer_set & !BUFFER_KEEPS_NEW_ROW;
      buffer_used := false;
      undefine buffer_set;
      undefine buffer_row;
    endif;
    if accepted & !lost then
      if !buffer_used | buffer_set = accept_set then
        buffer_used := true;
        buffer_set := accept_set;
        buffer_row := new_row;
      endif;
    endif;

    -- top hold check
    if offered != IN_NONE then
      next_input.request := request_of(offered);
      next_input.top_held := false;
      if offered != IN_TOKEN then
        cover "top holds a request while the slice is busy" busy;
        cover "home agent resends the writeback" offered = IN_W & home[REQ_W] = HELD;
        if busy | (TOP_FILTER & in_window(top_filter, line_of(request_of(offered)))) then
          top_held_x := line_of(request_of(offered)) = X;
          next_input.top_held := true;
        endif;
      endif;
      if offered = IN_W | offered = IN_R then
        home[request_of(offered)] := IN_FLIGHT;
      elsif next_input.top_held then
        undefine next_input;
      endif;
    endif;

    -- pipeline and filters
    lookup := input;
    lookup_row := next_lookup_row;
    input := next_input;
    age(top_filter, top_held_x);
    age(slice_filter, slice_held_x);
    busy := buffer_used;

    age_launch(REQ_W, offered = IN_W);
    age_launch(REQ_R, offered = IN_R);
  end;
end;

-- properties

invariant "SRAM and write buffer hold every valid way"
  forall s: set_t do forall w: way_t do
    valid[s][w] -> stored_matches(s, w)
  endforall endforall;

invariant "walker leaves nothing behind"
  walker = WALK_DONE -> forall s: set_t do forall w: way_t do !valid[s][w] endforall endforall;

liveness "requests finish and the walk ends"
  !PROGRESS | (home_done() & walker = WALK_DONE);
