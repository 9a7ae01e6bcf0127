-- Commit pipeline without the bin version check

const
  KEYS: 3;
  BINS: 3;
  PATTERNS: 2;
  WILDCARD_DEPTH: 2;
  HANDLES: 2;
  PENDING_DEPTH: 2;
  RESULT_DEPTH: 2;
  WRITE_BUFFER_DEPTH: 1;
  SEQUENCE_SPACE: 16;
  EIGHTH_SIZE: 2;
  VERSION_MODULUS: 4;
  COUNT_MODULUS: 4;
  WALK_CYCLES: 1;

type
  key_t: 0..KEYS-1;
  bin_t: 0..BINS-1;
  bank_t: 0..1;
  lane_t: 0..1;
  pattern_t: 0..PATTERNS-1;
  handle_t: scalarset(HANDLES);
  handle_count_t: 0..HANDLES;
  pending_index_t: 0..PENDING_DEPTH-1;
  pending_count_t: 0..PENDING_DEPTH;
  result_count_t: 0..RESULT_DEPTH;
  wildcard_index_t: 0..WILDCARD_DEPTH-1;
  wildcard_count_t: 0..WILDCARD_DEPTH;
  write_count_t: 0..WRITE_BUFFER_DEPTH;
  sequence_t: 0..SEQUENCE_SPACE-1;
  eighth_t: 0..7;
  version_t: 0..VERSION_MODULUS-1;
  return_count_t: 0..COUNT_MODULUS-1;
  window_age_t: 1..3;
  walk_t: 0..WALK_CYCLES;

  owner_t: enum { FREE, QUEUED, REQUEUED, ENGINE, FIRMWARE };
  kind_t: enum { ARRIVAL, POST };
  firmware_state_t: enum { RUNNING, PAUSED, RELEASE_SENT, RELEASED, REPOSTING };
  response_t: enum { NO_RESPONSE, RELEASE_DONE, RELEASE_REFUSED };

  post_t: record
    owner: owner_t;
    wildcard: boolean;
    key: key_t;
    pattern: pattern_t;
  end;

  operation_t: record
    kind: kind_t;
    key: key_t;
    handle: handle_t;
  end;

  wildcard_hit_t: record
    valid: boolean;
    index: wildcard_index_t;
    sequence: sequence_t;
    handle: handle_t;
  end;

  -- one operation in RD, SL or CM
  slot_t: record
    full: boolean;
    index: pending_index_t;
    read_version: version_t;
    collided: boolean;
    bin_hit: boolean;
    bin_sequence: sequence_t;
    bin_handle: handle_t;
    bin_free: boolean;
    bin_overflow: boolean;
    hits: array [0..1] of wildcard_hit_t;
    wildcard_version: version_t;
  end;

  stage_t: array [lane_t] of slot_t;

  meta_t: record
    valid: boolean;
    version: version_t;
    overflow: boolean;
  end;

  row_t: record
    key: key_t;
    sequence: sequence_t;
    handle: handle_t;
  end;

  write_entry_t: record
    bin: bin_t;
    row: row_t;
  end;

  window_entry_t: record
    written: boolean;
    bin: bin_t;
    version: version_t;
  end;

  wildcard_entry_t: record
    pattern: pattern_t;
    sequence: sequence_t;
    handle: handle_t;
  end;

  written_t: array [bank_t] of window_entry_t;

  -- CM reads these as registered at the start of the cycle
  register_snapshot_t: record
    hold: boolean;
    wildcard_version: version_t;
    wildcard_overflow: boolean;
  end;

var
  posts: array [handle_t] of post_t;

  -- operation queue, kept until commit
  pending: array [pending_index_t] of operation_t;
  pending_count: pending_count_t;
  dispatched: pending_count_t;
  wildcard_dispatched_last: boolean;

  read_stage: stage_t;
  select_stage: stage_t;
  commit_stage: stage_t;

  -- bank memories
  meta: array [bin_t] of meta_t;
  sram: array [bin_t] of row_t;
  write_buffer: array [bank_t] of array [0..WRITE_BUFFER_DEPTH-1] of write_entry_t;
  write_count: array [bank_t] of write_count_t;
  version_window: array [bank_t] of array [window_age_t] of window_entry_t;

  -- wildcard list
  wildcard_list: array [wildcard_index_t] of wildcard_entry_t;
  wildcard_count: wildcard_count_t;
  wildcard_version: version_t;
  wildcard_overflow: boolean;
  removed_last: wildcard_index_t;

  -- post sequence and its window
  next_sequence: sequence_t;
  eighth_live: array [eighth_t] of handle_count_t;

  -- return hold
  hold: boolean;
  returned_count: return_count_t;
  walk: walk_t;
  release_pending: boolean;
  release_count: return_count_t;
  response: response_t;

  results: array [0..RESULT_DEPTH-1] of boolean;
  result_count: result_count_t;

  -- firmware
  firmware_state: firmware_state_t;
  held: array [0..HANDLES-1] of handle_t;
  held_count: handle_count_t;
  taken_count: return_count_t;
  written_count: return_count_t;
  repost_left: handle_count_t;

  -- reference: live posts in order
  reference: array [0..HANDLES-1] of handle_t;
  reference_count: handle_count_t;

function bank_of(b: bin_t): bank_t;
begin
  if b = 2 then return 1; else return 0; end;
end;

-- bins 0 and 1 share meta row 0 of bank 0
function meta_row(b: bin_t): bank_t;
begin
  return bank_of(b);
end;

function pattern_matches(p: pattern_t; key: key_t): boolean;
begin
  if p = 0 then return key <= 1; else return key >= 1; end;
end;

function post_matches(h: handle_t; key: key_t): boolean;
begin
  if posts[h].wildcard then
    return pattern_matches(posts[h].pattern, key);
  else
    return posts[h].key = key;
  end;
end;

function eighth_of(s: sequence_t): eighth_t;
begin
  return s / EIGHTH_SIZE;
end;

-- true if sequence a is older than b
function older(a: sequence_t; b: sequence_t): boolean;
var
  distance: 0..SEQUENCE_SPACE-1;
begin
  distance := (b + SEQUENCE_SPACE - a) % SEQUENCE_SPACE;
  return distance > 0 & distance < SEQUENCE_SPACE / 2;
end;

function window_blocks(): boolean;
begin
  return next_sequence % EIGHTH_SIZE = 0
         & eighth_live[(eighth_of(next_sequence) + 4) % 8] > 0;
end;

function is_wildcard_post(op: operation_t): boolean;
begin
  return op.kind = POST & posts[op.handle].wildcard;
end;

function bin_of_operation(op: operation_t): bin_t;
begin
  return op.key;
end;

function in_flight(): 0..6;
var
  n: 0..6;
begin
  n := 0;
  for l: lane_t do
    if read_stage[l].full then n := n + 1; end;
    if select_stage[l].full then n := n + 1; end;
    if commit_stage[l].full then n := n + 1; end;
  end;
  return n;
end;

procedure clear_slot(var s: slot_t);
begin
  undefine s;
  s.full := false;
end;

procedure free_post(h: handle_t);
begin
  posts[h].owner := FREE;
  undefine posts[h].wildcard;
  undefine posts[h].key;
  undefine posts[h].pattern;
end;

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

procedure remove_held(h: handle_t);
var
  found: boolean;
begin
  found := false;
  for i := 0 to HANDLES-1 do
    if i < held_count then
      if found then
        held[i-1] := held[i];
      elsif held[i] = h then
        found := true;
      end;
    end;
  end;
  assert found "post missing from the held list";
  held_count := held_count - 1;
  undefine held[held_count];
end;

procedure push_result(is_return: boolean);
begin
  if result_count = RESULT_DEPTH then
    error "result queue overflow";
  end;
  results[result_count] := is_return;
  result_count := result_count + 1;
end;

procedure record_meta_write(b: bin_t; var written: written_t);
begin
  meta[b].version := (meta[b].version + 1) % VERSION_MODULUS;
  if written[bank_of(b)].written then
    error "two meta writes to one bank at one edge";
  end;
  written[bank_of(b)].written := true;
  written[bank_of(b)].bin := b;
  written[bank_of(b)].version := meta[b].version;
end;

procedure add_reference(h: handle_t);
begin
  if posts[h].owner = QUEUED then
    reference[reference_count] := h;
    reference_count := reference_count + 1;
  end;
end;

-- return a post to firmware
procedure return_post(h: handle_t);
begin
  add_reference(h);
  hold := true;
  returned_count := (returned_count + 1) % COUNT_MODULUS;
  push_result(true);
  posts[h].owner := FIRMWARE;
  held[held_count] := h;
  held_count := held_count + 1;
end;

-- insert a post and take the next sequence
procedure take_sequence(h: handle_t);
begin
  add_reference(h);
  posts[h].owner := ENGINE;
  eighth_live[eighth_of(next_sequence)] := eighth_live[eighth_of(next_sequence)] + 1;
  next_sequence := (next_sequence + 1) % SEQUENCE_SPACE;
end;

-- reference winner: oldest live post that matches
procedure reference_winner(key: key_t; var found: boolean; var winner: handle_t);
begin
  found := false;
  undefine winner;
  for i := 0 to HANDLES-1 do
    if i < reference_count & !found then
      if post_matches(reference[i], key) then
        found := true;
        winner := reference[i];
      end;
    end;
  end;
end;

-- CM of an arrival; returns false to replay
function commit_arrival(s: slot_t; op: operation_t; removed_before: boolean;
                        registers: register_snapshot_t;
                        var written: written_t;
                        var removed_now: wildcard_index_t): boolean;
var
  b: bin_t;
  newest: version_t;
  pick: wildcard_hit_t;
  use_bin: boolean;
  use_wildcard: boolean;
  expected_found: boolean;
  expected: handle_t;
  firmware_flag: boolean;
  firmware_found: boolean;
  firmware_post: handle_t;
  matched: handle_t;
begin
  b := bin_of_operation(op);

  -- check the bin version through the window
  alias w: version_window[bank_of(b)] do
    if w[3].written & meta_row(w[3].bin) = meta_row(b) then
      return false;
    end;
    newest := s.read_version;
    if w[2].written & w[2].bin = b then newest := w[2].version; end;
    if w[1].written & w[1].bin = b then newest := w[1].version; end;
  end;

  -- check the wildcard version
  if s.wildcard_version != registers.wildcard_version then
    return false;
  end;

  if s.collided then
    error "commit used a meta read that collided with a write";
  end;
  if s.read_version != meta[b].version then
    error "stale commit: bin version changed since the read";
  end;

  -- correct the wildcard hit for last cycle's removal
  pick := s.hits[0];
  if removed_before & pick.valid then
    if pick.index = removed_last then
      pick := s.hits[1];
      if pick.valid then
        pick.index := pick.index - 1;
      end;
    elsif pick.index > removed_last then
      pick.index := pick.index - 1;
    end;
  end;
  if pick.valid then
    if pick.index >= wildcard_count then
      error "corrected wildcard index beyond the list";
    end;
    if wildcard_list[pick.index].handle != pick.handle then
      error "corrected wildcard index points at another entry";
    end;
  end;

  -- final winner by sequence
  use_bin := s.bin_hit;
  use_wildcard := pick.valid;
  if use_bin & use_wildcard then
    if older(s.bin_sequence, pick.sequence) then
      use_wildcard := false;
    else
      use_bin := false;
    end;
  end;

  reference_winner(op.key, expected_found, expected);

  if use_bin then
    matched := s.bin_handle;
    meta[b].valid := false;
    undefine sram[b];
    record_meta_write(b, written);
    eighth_live[eighth_of(s.bin_sequence)] := eighth_live[eighth_of(s.bin_sequence)] - 1;
  elsif use_wildcard then
    matched := pick.handle;
    eighth_live[eighth_of(pick.sequence)] := eighth_live[eighth_of(pick.sequence)] - 1;
    for i := 0 to WILDCARD_DEPTH-1 do
      if i >= pick.index & i + 1 < wildcard_count then
        wildcard_list[i] := wildcard_list[i+1];
      end;
    end;
    wildcard_count := wildcard_count - 1;
    undefine wildcard_list[wildcard_count];
    removed_now := pick.index;
  end;

  if use_bin | use_wildcard then
    if posts[matched].owner != ENGINE then
      error "matched a post that the engine does not own";
    end;
    if !post_matches(matched, op.key) then
      error "handle of a post with another key";
    end;
    if !expected_found | expected != matched then
      error "hardware matched a post other than the oldest";
    end;
    remove_reference(matched);
    free_post(matched);
  else
    -- firmware searches its held list when flagged
    firmware_flag := registers.hold | s.bin_overflow | registers.wildcard_overflow;
    firmware_found := false;
    if firmware_flag then
      for i := 0 to HANDLES-1 do
        if i < held_count & !firmware_found then
          if post_matches(held[i], op.key) then
            firmware_found := true;
            firmware_post := held[i];
          end;
        end;
      end;
    end;
    if firmware_found then
      if !expected_found | expected != firmware_post then
        error "firmware matched a post other than the oldest";
      end;
      remove_held(firmware_post);
      remove_reference(firmware_post);
      free_post(firmware_post);
    elsif expected_found then
      error "arrival reported unexpected while a matching post is live";
    end;
  end;
  push_result(false);
  return true;
end;

-- CM of a fully specified post; returns false to replay
function commit_post(s: slot_t; op: operation_t; older_returned: boolean;
                     var written: written_t;
                     var returned: boolean;
                     var write_entry: write_entry_t): boolean;
var
  b: bin_t;
  newest: version_t;
begin
  b := bin_of_operation(op);
  alias w: version_window[bank_of(b)] do
    if w[3].written & meta_row(w[3].bin) = meta_row(b) then
      return false;
    end;
    newest := s.read_version;
    if w[2].written & w[2].bin = b then newest := w[2].version; end;
    if w[1].written & w[1].bin = b then newest := w[1].version; end;
  end;
  if s.collided then
    error "commit used a meta read that collided with a write";
  end;
  if s.read_version != meta[b].version then
    error "stale commit: bin version changed since the read";
  end;

  returned := hold | older_returned | !s.bin_free | window_blocks();
  if returned then
    meta[b].overflow := true;
    record_meta_write(b, written);
    return_post(op.handle);
  else
    if meta[b].valid then
      error "post overwrote a live way";
    end;
    meta[b].valid := true;
    record_meta_write(b, written);
    write_entry.bin := b;
    write_entry.row.key := op.key;
    write_entry.row.sequence := next_sequence;
    write_entry.row.handle := op.handle;
    take_sequence(op.handle);
  end;
  return true;
end;

-- CM of a wildcard post; it never replays
procedure commit_wildcard_post(op: operation_t; older_returned: boolean;
                               var returned: boolean);
begin
  returned := hold | older_returned | wildcard_count = WILDCARD_DEPTH | window_blocks();
  if returned then
    wildcard_overflow := true;
    return_post(op.handle);
  else
    wildcard_list[wildcard_count].pattern := posts[op.handle].pattern;
    wildcard_list[wildcard_count].sequence := next_sequence;
    wildcard_list[wildcard_count].handle := op.handle;
    wildcard_count := wildcard_count + 1;
    wildcard_version := (wildcard_version + 1) % VERSION_MODULUS;
    take_sequence(op.handle);
  end;
end;

procedure shift_sequence(var value: sequence_t; delta: sequence_t);
begin
  if !isundefined(value) then
    value := (value + SEQUENCE_SPACE - delta) % SEQUENCE_SPACE;
  end;
end;

-- Rotate every sequence by whole eighths so that the counter stays in the
-- first eighth. The window rule and the compare see only differences and
-- eighths relative to the counter, so the rotation changes no outcome.
procedure renumber_sequences();
var
  delta: sequence_t;
  shift: eighth_t;
  counts: array [eighth_t] of handle_count_t;
begin
  shift := eighth_of(next_sequence);
  delta := shift * EIGHTH_SIZE;
  if delta != 0 then
    next_sequence := next_sequence - delta;
    for e: eighth_t do
      counts[e] := eighth_live[(e + shift) % 8];
    end;
    eighth_live := counts;
    for b: bin_t do
      shift_sequence(sram[b].sequence, delta);
    end;
    for k: bank_t do
      for i := 0 to WRITE_BUFFER_DEPTH-1 do
        shift_sequence(write_buffer[k][i].row.sequence, delta);
      end;
    end;
    for i := 0 to WILDCARD_DEPTH-1 do
      shift_sequence(wildcard_list[i].sequence, delta);
    end;
    for l: lane_t do
      shift_sequence(read_stage[l].bin_sequence, delta);
      shift_sequence(select_stage[l].bin_sequence, delta);
      shift_sequence(commit_stage[l].bin_sequence, delta);
      for j := 0 to 1 do
        shift_sequence(commit_stage[l].hits[j].sequence, delta);
      end;
    end;
  end;
end;

startstate "reset"
begin
  for h: handle_t do
    free_post(h);
  end;
  undefine pending;
  pending_count := 0;
  dispatched := 0;
  wildcard_dispatched_last := false;
  for l: lane_t do
    clear_slot(read_stage[l]);
    clear_slot(select_stage[l]);
    clear_slot(commit_stage[l]);
  end;
  for b: bin_t do
    meta[b].valid := false;
    meta[b].version := 0;
    meta[b].overflow := false;
  end;
  undefine sram;
  undefine write_buffer;
  for k: bank_t do
    write_count[k] := 0;
    for a: window_age_t do
      undefine version_window[k][a];
      version_window[k][a].written := false;
    end;
  end;
  undefine wildcard_list;
  wildcard_count := 0;
  wildcard_version := 0;
  wildcard_overflow := false;
  undefine removed_last;
  next_sequence := 0;
  for e: eighth_t do
    eighth_live[e] := 0;
  end;
  hold := false;
  returned_count := 0;
  walk := WALK_CYCLES;
  release_pending := false;
  undefine release_count;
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

-- sources
ruleset key: key_t do
  rule "queue arrival"
    firmware_state = RUNNING & pending_count < PENDING_DEPTH
  ==>
    pending[pending_count].kind := ARRIVAL;
    pending[pending_count].key := key;
    undefine pending[pending_count].handle;
    pending_count := pending_count + 1;
  end;
end;

ruleset h: handle_t; wildcard: boolean; key: key_t; pattern: pattern_t do
  rule "queue post"
    firmware_state = RUNNING & pending_count < PENDING_DEPTH & posts[h].owner = FREE
    & (wildcard -> key = 0) & (!wildcard -> pattern = 0)
  ==>
    posts[h].owner := QUEUED;
    posts[h].wildcard := wildcard;
    if wildcard then
      posts[h].pattern := pattern;
      undefine pending[pending_count].key;
    else
      posts[h].key := key;
      pending[pending_count].key := key;
    end;
    pending[pending_count].kind := POST;
    pending[pending_count].handle := h;
    pending_count := pending_count + 1;
  end;
end;

-- one core clock edge
rule "clock"
  true
==>
var
  issue: array [lane_t] of boolean;
  issue_index: array [lane_t] of pending_index_t;
  issue_wildcard: array [lane_t] of boolean;
  b: bin_t;
  issue_count: 0..2;
  first_lane: lane_t;
  next_read: stage_t;
  next_select: stage_t;
  next_commit: stage_t;
  written: written_t;
  removed_now: wildcard_index_t;
  removed_before: boolean;
  flush: boolean;
  older_returned: boolean;
  returned: boolean;
  ok: boolean;
  order: array [0..1] of lane_t;
  write_entry: write_entry_t;
  new_entries: array [bank_t] of write_entry_t;
  sram_read: array [bank_t] of boolean;
  credit: 0..12;
  bank: bank_t;
  registers: register_snapshot_t;
begin
  registers.hold := hold;
  registers.wildcard_version := wildcard_version;
  registers.wildcard_overflow := wildcard_overflow;
  for k: bank_t do
    undefine written[k];
    written[k].written := false;
    undefine new_entries[k];
    sram_read[k] := false;
  end;
  undefine removed_now;
  removed_before := !isundefined(removed_last);
  flush := false;
  older_returned := false;
  issue_count := 0;
  for l: lane_t do
    issue[l] := false;
    issue_wildcard[l] := false;
    undefine issue_index[l];
    clear_slot(next_read[l]);
  end;

  -- choose operations for DS from the queue head
  credit := result_count + in_flight();
  if walk = 0 & !release_pending & dispatched < pending_count then
    alias op: pending[dispatched] do
      if is_wildcard_post(op) then
        first_lane := 0;
        if dispatched + 1 < pending_count then
          if pending[dispatched+1].kind = ARRIVAL | !is_wildcard_post(pending[dispatched+1]) then
            if bank_of(bin_of_operation(pending[dispatched+1])) = 0 then
              first_lane := 1;
            end;
          end;
        end;
      else
        first_lane := bank_of(bin_of_operation(op));
      end;
      ok := credit + 1 <= RESULT_DEPTH;
      if op.kind = ARRIVAL & wildcard_dispatched_last then
        ok := false;
      end;
      if !is_wildcard_post(op) then
        bank := bank_of(bin_of_operation(op));
        if write_count[bank] = WRITE_BUFFER_DEPTH then
          ok := false;
        end;
        for i := 0 to WRITE_BUFFER_DEPTH-1 do
          if i < write_count[bank] then
            if write_buffer[bank][i].bin = bin_of_operation(op) then
              ok := false;
            end;
          end;
        end;
      end;
      if ok then
        issue[first_lane] := true;
        issue_wildcard[first_lane] := is_wildcard_post(op);
        issue_index[first_lane] := dispatched;
        issue_count := 1;
      end;
    end;

    -- second operation in the other lane
    if issue_count = 1 & dispatched + 1 < pending_count then
      alias op: pending[dispatched+1] do
        ok := credit + 2 <= RESULT_DEPTH;
        if op.kind = ARRIVAL then
          if pending[dispatched].kind = ARRIVAL | is_wildcard_post(pending[dispatched])
             | wildcard_dispatched_last then
            ok := false;
          end;
        end;
        if !is_wildcard_post(op) then
          bank := bank_of(bin_of_operation(op));
          if bank = first_lane then
            ok := false;
          end;
          if write_count[bank] = WRITE_BUFFER_DEPTH then
            ok := false;
          end;
          for i := 0 to WRITE_BUFFER_DEPTH-1 do
            if i < write_count[bank] then
              if write_buffer[bank][i].bin = bin_of_operation(op) then
                ok := false;
              end;
            end;
          end;
        end;
        if ok then
          issue[1 - first_lane] := true;
          issue_wildcard[1 - first_lane] := is_wildcard_post(op);
          issue_index[1 - first_lane] := dispatched + 1;
          issue_count := 2;
        end;
      end;
    end;
  end;

  -- read at this edge (data from before the edge's writes)
  for l: lane_t do
    if issue[l] then
      alias op: pending[issue_index[l]] do
        next_read[l].full := true;
        next_read[l].index := issue_index[l];
        if !is_wildcard_post(op) then
          b := bin_of_operation(op);
          sram_read[bank_of(b)] := true;
          next_read[l].read_version := meta[b].version;
          next_read[l].collided := false;
          if op.kind = ARRIVAL then
            next_read[l].bin_overflow := meta[b].overflow;
            next_read[l].bin_hit := false;
            if meta[b].valid then
              if isundefined(sram[b].key) then
                error "read of an SRAM row whose write is still buffered";
              end;
              if sram[b].key = op.key then
                next_read[l].bin_hit := true;
                next_read[l].bin_sequence := sram[b].sequence;
                next_read[l].bin_handle := sram[b].handle;
              end;
            end;
          else
            next_read[l].bin_free := !meta[b].valid;
          end;
        end;
      end;
    end;
  end;

  -- SL: register the two lowest-index wildcard hits
  for l: lane_t do
    next_commit[l] := select_stage[l];
    if select_stage[l].full then
      if pending[select_stage[l].index].kind = ARRIVAL then
        alias hits: next_commit[l].hits do
          hits[0].valid := false;
          hits[1].valid := false;
          for i := 0 to WILDCARD_DEPTH-1 do
            if i < wildcard_count then
              if pattern_matches(wildcard_list[i].pattern, pending[select_stage[l].index].key) then
                if !hits[0].valid then
                  hits[0].valid := true;
                  hits[0].index := i;
                  hits[0].sequence := wildcard_list[i].sequence;
                  hits[0].handle := wildcard_list[i].handle;
                elsif !hits[1].valid then
                  hits[1].valid := true;
                  hits[1].index := i;
                  hits[1].sequence := wildcard_list[i].sequence;
                  hits[1].handle := wildcard_list[i].handle;
                end;
              end;
            end;
          end;
          for j := 0 to 1 do
            if !hits[j].valid then
              undefine hits[j];
              hits[j].valid := false;
            end;
          end;
        end;
        next_commit[l].wildcard_version := wildcard_version;
      end;
    end;
    next_select[l] := read_stage[l];
  end;

  -- CM in age order
  order[0] := 0;
  order[1] := 1;
  if commit_stage[0].full & commit_stage[1].full then
    if commit_stage[1].index < commit_stage[0].index then
      order[0] := 1;
      order[1] := 0;
    end;
  end;
  for o := 0 to 1 do
    alias l: order[o] do
      if commit_stage[l].full & !flush then
        if commit_stage[l].index != 0 then
          error "commit out of queue order";
        end;
        alias op: pending[0] do
          returned := false;
          if op.kind = ARRIVAL then
            ok := commit_arrival(commit_stage[l], op, removed_before, registers, written, removed_now);
          elsif posts[op.handle].wildcard then
            commit_wildcard_post(op, older_returned, returned);
            ok := true;
          else
            undefine write_entry;
            ok := commit_post(commit_stage[l], op, older_returned, written, returned, write_entry);
            if ok & !isundefined(write_entry.bin) then
              new_entries[bank_of(write_entry.bin)] := write_entry;
            end;
          end;
          if returned then
            older_returned := true;
          end;
        end;
        if ok then
          -- retire from the queue
          for i := 0 to PENDING_DEPTH-1 do
            if i + 1 < pending_count then
              pending[i] := pending[i+1];
            end;
          end;
          pending_count := pending_count - 1;
          undefine pending[pending_count];
          dispatched := dispatched - 1;
          for m: lane_t do
            if commit_stage[m].full & m != l then
              commit_stage[m].index := commit_stage[m].index - 1;
            end;
            if next_commit[m].full then next_commit[m].index := next_commit[m].index - 1; end;
            if next_select[m].full then next_select[m].index := next_select[m].index - 1; end;
            if next_read[m].full then next_read[m].index := next_read[m].index - 1; end;
          end;
          clear_slot(commit_stage[l]);
        else
          flush := true;
        end;
      end;
    end;
  end;

  -- replay: flush the operation and everything younger
  if flush then
    for l: lane_t do
      clear_slot(commit_stage[l]);
      clear_slot(next_commit[l]);
      clear_slot(next_select[l]);
      clear_slot(next_read[l]);
    end;
    dispatched := 0;
    issue_count := 0;
  else
    dispatched := dispatched + issue_count;
  end;

  -- a read sharing the edge with a meta write of its row gets no defined data
  for l: lane_t do
    if next_read[l].full then
      if !isundefined(next_read[l].read_version) then
        b := bin_of_operation(pending[next_read[l].index]);
        if written[meta_row(b)].written then
          next_read[l].collided := true;
        end;
      end;
    end;
  end;

  -- write buffers: drain when the bank is not read, then accept the new row
  for k: bank_t do
    if !sram_read[k] & write_count[k] > 0 then
      sram[write_buffer[k][0].bin] := write_buffer[k][0].row;
      for i := 0 to WRITE_BUFFER_DEPTH-1 do
        if i + 1 < write_count[k] then
          write_buffer[k][i] := write_buffer[k][i+1];
        end;
      end;
      write_count[k] := write_count[k] - 1;
      undefine write_buffer[k][write_count[k]];
    end;
    if !isundefined(new_entries[k].bin) then
      if write_count[k] = WRITE_BUFFER_DEPTH then
        error "write buffer overflow";
      end;
      write_buffer[k][write_count[k]] := new_entries[k];
      write_count[k] := write_count[k] + 1;
    end;
  end;

  -- version window
  for k: bank_t do
    version_window[k][3] := version_window[k][2];
    version_window[k][2] := version_window[k][1];
    version_window[k][1] := written[k];
  end;

  if isundefined(removed_now) then
    undefine removed_last;
  else
    removed_last := removed_now;
  end;
  wildcard_dispatched_last := !flush & (issue_wildcard[0] | issue_wildcard[1]);

  for l: lane_t do
    commit_stage[l] := next_commit[l];
    select_stage[l] := next_select[l];
    read_stage[l] := next_read[l];
  end;

  renumber_sequences();

  -- Renumber versions that no operation in flight holds. Only equality
  -- between a held read and the current value matters, so this is exact.
  for c: bin_t do
    if !(exists l: lane_t do
           (read_stage[l].full & !isundefined(read_stage[l].read_version)
            & bin_of_operation(pending[read_stage[l].index]) = c)
           | (select_stage[l].full & !isundefined(select_stage[l].read_version)
              & bin_of_operation(pending[select_stage[l].index]) = c)
           | (commit_stage[l].full & !isundefined(commit_stage[l].read_version)
              & bin_of_operation(pending[commit_stage[l].index]) = c)
         end) then
      meta[c].version := 0;
      for a: window_age_t do
        if version_window[bank_of(c)][a].written & version_window[bank_of(c)][a].bin = c then
          version_window[bank_of(c)][a].version := 0;
        end;
      end;
    end;
  end;
  if !(exists l: lane_t do
         commit_stage[l].full & !isundefined(commit_stage[l].wildcard_version)
       end) then
    wildcard_version := 0;
  end;

  -- release: compare once drained, then walk the meta rows
  if walk > 0 then
    walk := walk - 1;
    if walk = 0 then
      for b: bin_t do
        meta[b].overflow := false;
      end;
      wildcard_overflow := false;
    end;
  elsif release_pending & in_flight() = 0 then
    if release_count = returned_count then
      hold := false;
      returned_count := 0;
      walk := WALK_CYCLES;
      response := RELEASE_DONE;
    else
      response := RELEASE_REFUSED;
    end;
    release_pending := false;
    undefine release_count;
  end;
end;

-- result port
rule "firmware takes result"
  result_count > 0
==>
  if results[0] then
    taken_count := (taken_count + 1) % COUNT_MODULUS;
  end;
  for i := 0 to RESULT_DEPTH-1 do
    if i + 1 < result_count then
      results[i] := results[i+1];
    end;
  end;
  result_count := result_count - 1;
  undefine results[result_count];
end;

-- firmware recovery from the hold
rule "firmware pauses sources"
  firmware_state = RUNNING & held_count > 0
==>
  firmware_state := PAUSED;
end;

rule "firmware writes release"
  firmware_state = PAUSED & pending_count = 0
==>
  release_pending := true;
  release_count := taken_count;
  written_count := taken_count;
  firmware_state := RELEASE_SENT;
end;

rule "firmware takes release response"
  response != NO_RESPONSE
==>
  if firmware_state != RELEASE_SENT then
    error "release response without a release";
  end;
  if response = RELEASE_DONE then
    taken_count := (taken_count + COUNT_MODULUS - written_count) % COUNT_MODULUS;
    firmware_state := RELEASED;
  else
    firmware_state := PAUSED;
  end;
  undefine written_count;
  response := NO_RESPONSE;
end;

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
  firmware_state = REPOSTING & pending_count < PENDING_DEPTH
==>
  posts[held[0]].owner := REQUEUED;
  pending[pending_count].kind := POST;
  pending[pending_count].handle := held[0];
  if posts[held[0]].wildcard then
    undefine pending[pending_count].key;
  else
    pending[pending_count].key := posts[held[0]].key;
  end;
  pending_count := pending_count + 1;
  remove_held(held[0]);
  repost_left := repost_left - 1;
  if repost_left = 0 then
    firmware_state := RUNNING;
    undefine repost_left;
  end;
end;

-- wildcard clear, applied only with nothing queued or in flight
rule "firmware clears wildcard list"
  firmware_state = RUNNING & pending_count = 0 & wildcard_count > 0
==>
  for i := 0 to WILDCARD_DEPTH-1 do
    if i < wildcard_count then
      alias e: wildcard_list[i] do
        eighth_live[eighth_of(e.sequence)] := eighth_live[eighth_of(e.sequence)] - 1;
        remove_reference(e.handle);
        free_post(e.handle);
      end;
    end;
  end;
  undefine wildcard_list;
  wildcard_count := 0;
  wildcard_version := (wildcard_version + 1) % VERSION_MODULUS;
end;

-- live posts counted from the memories
function live_in_eighth(e: eighth_t): 0..BINS+WILDCARD_DEPTH;
var
  n: 0..BINS+WILDCARD_DEPTH;
  row: row_t;
begin
  n := 0;
  for b: bin_t do
    if meta[b].valid then
      row := sram[b];
      for i := 0 to WRITE_BUFFER_DEPTH-1 do
        if i < write_count[bank_of(b)] then
          if write_buffer[bank_of(b)][i].bin = b then
            row := write_buffer[bank_of(b)][i].row;
          end;
        end;
      end;
      if eighth_of(row.sequence) = e then n := n + 1; end;
    end;
  end;
  for i := 0 to WILDCARD_DEPTH-1 do
    if i < wildcard_count then
      if eighth_of(wildcard_list[i].sequence) = e then n := n + 1; end;
    end;
  end;
  return n;
end;

function in_engine(h: handle_t): boolean;
begin
  for b: bin_t do
    if meta[b].valid then
      if !isundefined(sram[b].handle) then
        if sram[b].handle = h then return true; end;
      end;
      for i := 0 to WRITE_BUFFER_DEPTH-1 do
        if i < write_count[bank_of(b)] then
          if write_buffer[bank_of(b)][i].bin = b & write_buffer[bank_of(b)][i].row.handle = h then
            return true;
          end;
        end;
      end;
    end;
  end;
  for i := 0 to WILDCARD_DEPTH-1 do
    if i < wildcard_count then
      if wildcard_list[i].handle = h then return true; end;
    end;
  end;
  return false;
end;

function in_held(h: handle_t): boolean;
begin
  for i := 0 to HANDLES-1 do
    if i < held_count then
      if held[i] = h then return true; end;
    end;
  end;
  return false;
end;

invariant "sequence window counts"
  forall e: eighth_t do eighth_live[e] = live_in_eighth(e) end;

invariant "post owned once"
  forall h: handle_t do
    (posts[h].owner = ENGINE -> in_engine(h) & !in_held(h))
    & (posts[h].owner = FIRMWARE -> in_held(h) & !in_engine(h))
    & (posts[h].owner != ENGINE -> !in_engine(h))
  end;

invariant "live sequences within half the space"
  forall b: bin_t do forall c: bin_t do
    (meta[b].valid & meta[c].valid & !isundefined(sram[b].sequence) & !isundefined(sram[c].sequence))
    -> (b = c | older(sram[b].sequence, sram[c].sequence) | older(sram[c].sequence, sram[b].sequence))
  end end;

invariant "overflow flags only under the hold"
  ((exists b: bin_t do meta[b].overflow end) | wildcard_overflow) -> (hold | walk > 0);

-- reachability of the hazards
cover "meta read collided with a write"
  exists l: lane_t do
    commit_stage[l].full & !isundefined(commit_stage[l].collided) & commit_stage[l].collided
  end;

cover "first wildcard hit removed by the previous commit"
  exists l: lane_t do
    commit_stage[l].full & !isundefined(removed_last) & !isundefined(commit_stage[l].hits[0].valid)
    & commit_stage[l].hits[0].valid & commit_stage[l].hits[0].index = removed_last
    & commit_stage[l].hits[1].valid
  end;

cover "wildcard hit above a removed entry"
  exists l: lane_t do
    commit_stage[l].full & !isundefined(removed_last) & !isundefined(commit_stage[l].hits[0].valid)
    & commit_stage[l].hits[0].valid & commit_stage[l].hits[0].index > removed_last
  end;

cover "sequence window blocks the next post"
  window_blocks();

cover "stale version caught in the window"
  exists l: lane_t do
    commit_stage[l].full & !isundefined(commit_stage[l].read_version)
    & commit_stage[l].read_version != meta[bin_of_operation(pending[commit_stage[l].index])].version
  end;

cover "two operations at CM"
  commit_stage[0].full & commit_stage[1].full;

cover "full write buffer with a commit pending in its bank"
  exists l: lane_t do
    write_count[l] = WRITE_BUFFER_DEPTH & commit_stage[l].full
    & !isundefined(commit_stage[l].bin_free)
  end;

cover "firmware holds a post while the engine holds another"
  held_count > 0 & (exists h: handle_t do posts[h].owner = ENGINE end);

cover "release walk"
  walk > 0 & !hold;

cover "wildcard list full"
  wildcard_count = WILDCARD_DEPTH;
