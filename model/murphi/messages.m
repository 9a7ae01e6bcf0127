-- Tag-matching engine message protocol

const
  KEYS: 2;
  BINS: 2;
  WILDCARD_DEPTH: 1;
  HANDLES: 3;
  BUFFER_DEPTH: 1;
  QUEUE_DEPTH: 1;
  RESULT_DEPTH: 1;
  COUNT_MODULUS: 4;

type
  key_t: 0..KEYS-1;
  bin_t: 0..BINS-1;
  seed_t: 0..1;
  handle_t: scalarset(HANDLES);
  handle_count_t: 0..HANDLES;
  buffer_count_t: 0..BUFFER_DEPTH;
  order_count_t: 0..2*BUFFER_DEPTH;
  queue_count_t: 0..QUEUE_DEPTH;
  result_count_t: 0..RESULT_DEPTH;
  wildcard_count_t: 0..WILDCARD_DEPTH;
  return_count_t: 0..COUNT_MODULUS-1;

  owner_t: enum { FREE, INGRESS, ENGINE, MATCHING, RETURNING, FIRMWARE };
  port_t: enum { ARRIVAL_PORT, POST_PORT };
  kind_t: enum { ARRIVAL, POST };
  result_kind_t: enum { MATCHED, UNEXPECTED, RETURNED };
  firmware_state_t: enum { RUNNING, PAUSED, RELEASE_SENT, RELEASED, REPOSTING, SEED_SENT, CLEAR_SENT };
  request_t: enum { NO_REQUEST, RELEASE, SEED, LIST_CLEAR };
  response_t: enum { NO_RESPONSE, RELEASE_DONE, RELEASE_REFUSED, SEED_DONE, SEED_REFUSED, CLEAR_DONE, CLEAR_REFUSED };

  post_t: record
    owner: owner_t;
    wildcard: boolean;
    key: key_t;
  end;

  -- expected winner from the reference, taken at acceptance
  arrival_t: record
    key: key_t;
    matches: boolean;
    winner: handle_t;
  end;

  operation_t: record
    kind: kind_t;
    arrival: arrival_t;
    handle: handle_t;
  end;

  result_t: record
    kind: result_kind_t;
    handle: handle_t;
    firmware_flag: boolean;
    arrival: arrival_t;
  end;

  bin_entry_t: record
    valid: boolean;
    handle: handle_t;
  end;

var
  posts: array [handle_t] of post_t;

  -- ingress buffers and their acceptance order
  post_buffer: array [0..BUFFER_DEPTH-1] of handle_t;
  post_count: buffer_count_t;
  arrival_buffer: array [0..BUFFER_DEPTH-1] of arrival_t;
  arrival_count: buffer_count_t;
  accept_order: array [0..2*BUFFER_DEPTH-1] of port_t;
  accept_count: order_count_t;

  queue: array [0..QUEUE_DEPTH-1] of operation_t;
  queue_count: queue_count_t;

  -- engine
  seed: seed_t;
  bins: array [bin_t] of bin_entry_t;
  overflow: array [bin_t] of boolean;
  wildcard_list: array [0..WILDCARD_DEPTH-1] of handle_t;
  wildcard_count: wildcard_count_t;
  wildcard_overflow: boolean;
  engine_order: array [0..HANDLES-1] of handle_t;
  engine_count: handle_count_t;
  hold: boolean;
  returned_count: return_count_t;
  request: request_t;
  request_count: return_count_t;
  response: response_t;

  results: array [0..RESULT_DEPTH-1] of result_t;
  result_count: result_count_t;

  -- firmware
  firmware_state: firmware_state_t;
  held: array [0..HANDLES-1] of handle_t;
  held_count: handle_count_t;
  taken_count: return_count_t;
  written_count: return_count_t;
  repost_left: handle_count_t;

  -- reference: live posts in acceptance order
  reference: array [0..HANDLES-1] of handle_t;
  reference_count: handle_count_t;

function bin_of(key: key_t; s: seed_t): bin_t;
begin
  return (key + s) % BINS;
end;

function post_matches(h: handle_t; key: key_t): boolean;
begin
  return posts[h].wildcard | posts[h].key = key;
end;

function sources_open(): boolean;
begin
  return firmware_state = RUNNING | firmware_state = SEED_SENT | firmware_state = CLEAR_SENT;
end;

function engine_idle(): boolean;
begin
  return post_count = 0 & arrival_count = 0 & queue_count = 0;
end;

-- list helpers
procedure remove_reference(h: handle_t);
var
  found: boolean;
begin
  found := false;
  for i := 0 to HANDLES-1 do
    if i < reference_count then
      if found then
        reference[i-1] := reference[i];
      elsif reference[i] = h then
        found := true;
      end;
    end;
  end;
  assert found "post missing from the reference";
  reference_count := reference_count - 1;
  undefine reference[reference_count];
end;

procedure remove_engine_order(h: handle_t);
var
  found: boolean;
begin
  found := false;
  for i := 0 to HANDLES-1 do
    if i < engine_count then
      if found then
        engine_order[i-1] := engine_order[i];
      elsif engine_order[i] = h then
        found := true;
      end;
    end;
  end;
  assert found "post missing from the engine order";
  engine_count := engine_count - 1;
  undefine engine_order[engine_count];
end;

procedure push_result(r: result_t);
begin
  if result_count = RESULT_DEPTH then
    error "result queue overflow";
  end;
  results[result_count] := r;
  result_count := result_count + 1;
end;

procedure push_accept(p: port_t);
begin
  accept_order[accept_count] := p;
  accept_count := accept_count + 1;
end;

-- accept a post at the post port
procedure accept_post(h: handle_t);
begin
  post_buffer[post_count] := h;
  post_count := post_count + 1;
  push_accept(POST_PORT);
end;

-- accept an arrival and take its reference winner
procedure accept_arrival(key: key_t);
var
  a: arrival_t;
begin
  a.key := key;
  a.matches := false;
  undefine a.winner;
  for i := 0 to HANDLES-1 do
    if i < reference_count & !a.matches then
      if post_matches(reference[i], key) then
        a.matches := true;
        a.winner := reference[i];
      end;
    end;
  end;
  if a.matches then
    remove_reference(a.winner);
  end;
  arrival_buffer[arrival_count] := a;
  arrival_count := arrival_count + 1;
  push_accept(ARRIVAL_PORT);
end;

procedure new_post(h: handle_t; wildcard: boolean; key: key_t);
begin
  posts[h].owner := INGRESS;
  posts[h].wildcard := wildcard;
  if wildcard then
    undefine posts[h].key;
  else
    posts[h].key := key;
  end;
  reference[reference_count] := h;
  reference_count := reference_count + 1;
  accept_post(h);
end;

-- engine commit of a post
procedure engine_post(h: handle_t);
var
  r: result_t;
  b: bin_t;
  full: boolean;
begin
  assert posts[h].owner = INGRESS "post enters the engine twice";
  if posts[h].wildcard then
    full := wildcard_count = WILDCARD_DEPTH;
  else
    b := bin_of(posts[h].key, seed);
    full := bins[b].valid;
  end;

  if hold | full then
    hold := true;
    returned_count := (returned_count + 1) % COUNT_MODULUS;
    if posts[h].wildcard then
      wildcard_overflow := true;
    else
      overflow[b] := true;
    end;
    posts[h].owner := RETURNING;
    r.kind := RETURNED;
    r.handle := h;
    r.firmware_flag := false;
    undefine r.arrival;
    push_result(r);
  else
    posts[h].owner := ENGINE;
    if posts[h].wildcard then
      wildcard_list[wildcard_count] := h;
      wildcard_count := wildcard_count + 1;
    else
      bins[b].valid := true;
      bins[b].handle := h;
    end;
    engine_order[engine_count] := h;
    engine_count := engine_count + 1;
  end;
end;

-- engine commit of an arrival: oldest hit in the bin or the list
procedure engine_arrival(a: arrival_t);
var
  r: result_t;
  b: bin_t;
  found: boolean;
  winner: handle_t;
begin
  b := bin_of(a.key, seed);
  found := false;
  for i := 0 to HANDLES-1 do
    if i < engine_count & !found then
      if post_matches(engine_order[i], a.key) then
        if posts[engine_order[i]].wildcard
           | (bins[b].valid & bins[b].handle = engine_order[i]) then
          found := true;
          winner := engine_order[i];
        end;
      end;
    end;
  end;

  r.arrival := a;
  if found then
    assert posts[winner].owner = ENGINE "matched a post that the engine does not own";
    if posts[winner].wildcard then
      for i := 0 to WILDCARD_DEPTH-1 do
        if i < wildcard_count then
          if wildcard_list[i] = winner then
            for j := 0 to WILDCARD_DEPTH-1 do
              if j >= i & j + 1 < wildcard_count then
                wildcard_list[j] := wildcard_list[j+1];
              end;
            end;
          end;
        end;
      end;
      wildcard_count := wildcard_count - 1;
      undefine wildcard_list[wildcard_count];
    else
      bins[b].valid := false;
      undefine bins[b].handle;
    end;
    remove_engine_order(winner);
    posts[winner].owner := MATCHING;
    r.kind := MATCHED;
    r.handle := winner;
    r.firmware_flag := false;
  else
    r.kind := UNEXPECTED;
    undefine r.handle;
    r.firmware_flag := hold | overflow[b] | wildcard_overflow;
  end;
  push_result(r);
end;

startstate "reset"
begin
  for h: handle_t do
    posts[h].owner := FREE;
    undefine posts[h].wildcard;
    undefine posts[h].key;
  end;
  undefine post_buffer;
  post_count := 0;
  undefine arrival_buffer;
  arrival_count := 0;
  undefine accept_order;
  accept_count := 0;
  undefine queue;
  queue_count := 0;

  seed := 0;
  for b: bin_t do
    bins[b].valid := false;
    undefine bins[b].handle;
    overflow[b] := false;
  end;
  undefine wildcard_list;
  wildcard_count := 0;
  wildcard_overflow := false;
  undefine engine_order;
  engine_count := 0;
  hold := false;
  returned_count := 0;
  request := NO_REQUEST;
  undefine request_count;
  response := NO_RESPONSE;
  undefine results;
  result_count := 0;

  firmware_state := RUNNING;
  undefine held;
  held_count := 0;
  taken_count := 0;
  undefine written_count;
  undefine repost_left;
  undefine reference;
  reference_count := 0;
end;

-- sources: new posts and arrivals
ruleset h: handle_t; wildcard: boolean; key: key_t do
  rule "accept post"
    sources_open() & posts[h].owner = FREE & post_count < BUFFER_DEPTH
    & (!wildcard | key = 0)
  ==>
    new_post(h, wildcard, key);
  end;

  -- same edge: the post is ordered first
  ruleset arrival_key: key_t do
    rule "accept post and arrival at one edge"
      sources_open() & posts[h].owner = FREE & post_count < BUFFER_DEPTH
      & arrival_count < BUFFER_DEPTH & (!wildcard | key = 0)
    ==>
      new_post(h, wildcard, key);
      accept_arrival(arrival_key);
    end;
  end;
end;

ruleset key: key_t do
  rule "accept arrival"
    sources_open() & arrival_count < BUFFER_DEPTH
  ==>
    accept_arrival(key);
  end;
end;

-- hash stage: move operations into the queue in acceptance order
rule "enter operation queue"
  accept_count > 0 & queue_count < QUEUE_DEPTH
==>
  if accept_order[0] = POST_PORT then
    queue[queue_count].kind := POST;
    undefine queue[queue_count].arrival;
    queue[queue_count].handle := post_buffer[0];
    for i := 0 to BUFFER_DEPTH-1 do
      if i + 1 < post_count then
        post_buffer[i] := post_buffer[i+1];
      end;
    end;
    post_count := post_count - 1;
    undefine post_buffer[post_count];
  else
    queue[queue_count].kind := ARRIVAL;
    queue[queue_count].arrival := arrival_buffer[0];
    undefine queue[queue_count].handle;
    for i := 0 to BUFFER_DEPTH-1 do
      if i + 1 < arrival_count then
        arrival_buffer[i] := arrival_buffer[i+1];
      end;
    end;
    arrival_count := arrival_count - 1;
    undefine arrival_buffer[arrival_count];
  end;
  queue_count := queue_count + 1;
  for i := 0 to 2*BUFFER_DEPTH-1 do
    if i + 1 < accept_count then
      accept_order[i] := accept_order[i+1];
    end;
  end;
  accept_count := accept_count - 1;
  undefine accept_order[accept_count];
end;

-- engine: one operation from the queue head
rule "commit operation"
  queue_count > 0 & result_count < RESULT_DEPTH
==>
  if queue[0].kind = POST then
    engine_post(queue[0].handle);
  else
    engine_arrival(queue[0].arrival);
  end;
  for i := 0 to QUEUE_DEPTH-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i+1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- engine: control requests
rule "apply control request"
  request != NO_REQUEST
==>
  if response != NO_RESPONSE then
    error "control request while a response is pending";
  end;
  switch request
  case RELEASE:
    -- the atomic engine has nothing in flight, so the drain is empty
    if returned_count = request_count then
      hold := false;
      for b: bin_t do
        overflow[b] := false;
      end;
      wildcard_overflow := false;
      returned_count := 0;
      response := RELEASE_DONE;
    else
      response := RELEASE_REFUSED;
    end;
  case SEED:
    if engine_idle() & engine_count = 0 then
      seed := 1 - seed;
      response := SEED_DONE;
    else
      response := SEED_REFUSED;
    end;
  case LIST_CLEAR:
    if engine_idle() then
      for i := 0 to WILDCARD_DEPTH-1 do
        if i < wildcard_count then
          posts[wildcard_list[i]].owner := FREE;
          remove_reference(wildcard_list[i]);
          remove_engine_order(wildcard_list[i]);
          undefine posts[wildcard_list[i]].wildcard;
          undefine posts[wildcard_list[i]].key;
        end;
      end;
      undefine wildcard_list;
      wildcard_count := 0;
      response := CLEAR_DONE;
    else
      response := CLEAR_REFUSED;
    end;
  end;
  request := NO_REQUEST;
  undefine request_count;
end;

-- firmware: take one result
rule "firmware takes result"
  result_count > 0
==>
  alias r: results[0] do
    switch r.kind
    case MATCHED:
      if !r.arrival.matches then
        error "hardware match where the reference has none";
      end;
      if r.handle != r.arrival.winner then
        error "hardware matched a post other than the oldest";
      end;
      if !post_matches(r.handle, r.arrival.key) then
        error "handle of a post with another key";
      end;
      assert posts[r.handle].owner = MATCHING "matched result for a post not matched in the engine";
      posts[r.handle].owner := FREE;
      undefine posts[r.handle].wildcard;
      undefine posts[r.handle].key;

    case UNEXPECTED:
      -- search the held list, oldest first
      if r.firmware_flag then
        for i := 0 to HANDLES-1 do
          if i < held_count & isundefined(r.handle) then
            if post_matches(held[i], r.arrival.key) then
              r.handle := held[i];
            end;
          end;
        end;
      end;
      if isundefined(r.handle) then
        if r.arrival.matches then
          error "arrival reported unexpected while a matching post is live";
        end;
      else
        if !r.arrival.matches | r.handle != r.arrival.winner then
          error "firmware matched a post other than the oldest";
        end;
        assert posts[r.handle].owner = FIRMWARE "firmware match of a post it does not hold";
        for i := 0 to HANDLES-1 do
          if i < held_count then
            if held[i] = r.handle then
              for j := 0 to HANDLES-1 do
                if j >= i & j + 1 < held_count then
                  held[j] := held[j+1];
                end;
              end;
            end;
          end;
        end;
        held_count := held_count - 1;
        undefine held[held_count];
        posts[r.handle].owner := FREE;
        undefine posts[r.handle].wildcard;
        undefine posts[r.handle].key;
      end;

    case RETURNED:
      if posts[r.handle].owner != RETURNING then
        error "returned post that the engine did not return";
      end;
      posts[r.handle].owner := FIRMWARE;
      held[held_count] := r.handle;
      held_count := held_count + 1;
      taken_count := (taken_count + 1) % COUNT_MODULUS;
    end;
  end;
  for i := 0 to RESULT_DEPTH-1 do
    if i + 1 < result_count then
      results[i] := results[i+1];
    end;
  end;
  result_count := result_count - 1;
  undefine results[result_count];
end;

-- firmware: recovery from the return hold
rule "firmware pauses sources"
  firmware_state = RUNNING & held_count > 0
==>
  firmware_state := PAUSED;
end;

rule "firmware writes release"
  firmware_state = PAUSED & engine_idle()
==>
  if request != NO_REQUEST then
    error "release written while a request is pending";
  end;
  request := RELEASE;
  request_count := taken_count;
  written_count := taken_count;
  firmware_state := RELEASE_SENT;
end;

-- Take every result that was queued before the release first, because an
-- unexpected arrival among them may still pair with a held post.
rule "firmware starts reposting"
  firmware_state = RELEASED & result_count = 0
==>
  if held_count > 0 then
    firmware_state := REPOSTING;
    repost_left := held_count;
  else
    firmware_state := RUNNING;
  end;
end;

rule "firmware reposts held post"
  firmware_state = REPOSTING & repost_left > 0 & post_count < BUFFER_DEPTH
==>
  posts[held[0]].owner := INGRESS;
  accept_post(held[0]);
  for i := 0 to HANDLES-1 do
    if i + 1 < held_count then
      held[i] := held[i+1];
    end;
  end;
  held_count := held_count - 1;
  undefine held[held_count];
  repost_left := repost_left - 1;
  if repost_left = 0 then
    firmware_state := RUNNING;
    undefine repost_left;
  end;
end;

-- firmware: seed change and wildcard clear
rule "firmware writes seed"
  firmware_state = RUNNING
==>
  request := SEED;
  firmware_state := SEED_SENT;
end;

rule "firmware clears wildcard list"
  firmware_state = RUNNING
==>
  request := LIST_CLEAR;
  firmware_state := CLEAR_SENT;
end;

-- firmware: control responses
rule "firmware takes response"
  response != NO_RESPONSE
==>
  switch response
  case RELEASE_DONE:
    if firmware_state != RELEASE_SENT then
      error "release done without a release";
    end;
    taken_count := (taken_count + COUNT_MODULUS - written_count) % COUNT_MODULUS;
    undefine written_count;
    firmware_state := RELEASED;
  case RELEASE_REFUSED:
    if firmware_state != RELEASE_SENT then
      error "release refused without a release";
    end;
    undefine written_count;
    firmware_state := PAUSED;
  case SEED_DONE, SEED_REFUSED:
    if firmware_state != SEED_SENT then
      error "seed response without a seed write";
    end;
    firmware_state := RUNNING;
  case CLEAR_DONE, CLEAR_REFUSED:
    if firmware_state != CLEAR_SENT then
      error "clear response without a clear";
    end;
    firmware_state := RUNNING;
  end;
  response := NO_RESPONSE;
end;

-- ownership
invariant "post owned once"
  forall h: handle_t do
    (posts[h].owner = ENGINE ->
       (exists i: 0..HANDLES-1 do i < engine_count & engine_order[i] = h end))
    & (posts[h].owner = FIRMWARE ->
       (exists i: 0..HANDLES-1 do i < held_count & held[i] = h end))
    & !((exists i: 0..HANDLES-1 do i < engine_count & engine_order[i] = h end)
        & (exists i: 0..HANDLES-1 do i < held_count & held[i] = h end))
  end;

invariant "firmware holds only posts younger than the engine"
  hold | held_count = 0 | firmware_state = RELEASE_SENT | firmware_state = RELEASED
  | firmware_state = REPOSTING;

invariant "overflow flags only under the hold"
  (exists b: bin_t do overflow[b] end) | wildcard_overflow -> hold;

liveness "engine drains"
  engine_idle() & result_count = 0;

-- reachability of the control paths
cover "seed change applied"
  response = SEED_DONE;

cover "seed change refused"
  response = SEED_REFUSED;

cover "wildcard clear applied"
  response = CLEAR_DONE;

cover "wildcard clear refused"
  response = CLEAR_REFUSED;

cover "release refused"
  response = RELEASE_REFUSED;

cover "reposting"
  firmware_state = REPOSTING;

cover "flagged unexpected arrival queued"
  result_count > 0 & results[0].kind = UNEXPECTED & results[0].firmware_flag;
