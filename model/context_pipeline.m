const
  PORTS: 2;
  CONTEXTS: 2;
  LANES: 2;
  QUEUE_DEPTH: 2;
  HEADERS_PER_FRAME: 2;
  ORDERS: 2;

  -- line events that can be switched off to cut the state space
  MIDDLE_FRAGMENTS: true;
  LONG_FRAGMENTS: true;
  HEADER_LOSS: true;
  SYNC_LOSS: false;
  IDLE_CYCLES: true;

  -- FS frames with traffic in one run, so that the search is bounded; frames
  -- after the traffic stops are not counted
  FRAME_LIMIT: 2;

type
  port_t: scalarset(PORTS);
  context_t: 0..CONTEXTS-1;
  lane_t: 0..LANES-1;
  lane_count_t: 0..LANES;
  piece_t: 0..2;
  order_t: 0..ORDERS-1;
  tag_t: 0..1;
  position_t: 0..QUEUE_DEPTH-1;
  level_t: 0..QUEUE_DEPTH;
  output_t: 0..1;
  free_count_t: 0..CONTEXTS;
  ring_t: array [0..LANES-1] of boolean;

  context_state_t: enum { free, open, closing, block, stale, queued };
  kind_t: enum { SEND, STASH, JOIN, FREE };
  header_kind_t: enum { whole_sdu, first_fragment, long_first, middle_fragment, last_fragment };
  start_t: enum { no_start, start, start_unseen };
  event_t: enum { none, lost, loss };

  -- one header lane of a word, from the port filter on
  lane_word_t: record
    port: port_t;
    last: boolean;
    piece: piece_t;
    long: boolean;
    runs: boolean;
    eq: array [context_t] of boolean;
    xeq: array [lane_t] of boolean;
  end;

  word_t: record
    valid: boolean;
    after_quiet: boolean;
    sof: boolean;
    processed: boolean;
    first: boolean;
    loss: boolean;
    lost: boolean;
    count: lane_count_t;
    lane: array [lane_t] of lane_word_t;
  end;

  -- match results registered for the admission stage
  match_t: record
    hit_vec: array [context_t] of boolean;
    alloc_vec: array [context_t] of boolean;
    hit: boolean;
    multi: boolean;
    stash: boolean;
    want: boolean;
    no_context: boolean;
    context: context_t;
  end;

  descriptor_t: record
    kind: kind_t;
    context: context_t;
    port: port_t;
    unknown: boolean;
    sound: boolean;
    order: order_t;
    running: boolean;
    cut: boolean;
  end;

  stored_t: record
    valid: boolean;
    port: port_t;
    unknown: boolean;
    sound: boolean;
  end;

  source_t: record
    pending: boolean;
    piece: piece_t;
    owes: boolean;
    done: boolean;
  end;

var
  -- line side
  source: array [port_t] of source_t;
  headers: 0..HEADERS_PER_FRAME;
  in_frame: boolean;
  line_seen: boolean;
  sync_wait: 0..2;
  first_due: boolean;
  quiet: boolean;
  quiet_ends: 0..2;
  frames: 0..FRAME_LIMIT;

  -- s1: match stage
  s1: word_t;
  frame_parity: tag_t;
  live: array [context_t] of boolean;
  tag: array [context_t] of tag_t;
  match_old: array [context_t] of boolean;
  match_new: array [lane_t] of array [context_t] of boolean;
  context_port: array [context_t] of port_t;
  free_list: array [context_t] of context_t;
  free_head: context_t;
  free_tail: context_t;
  free_count: free_count_t;

  -- s2: admission stage
  s2: word_t;
  matched: array [lane_t] of match_t;
  swept: array [context_t] of boolean;
  sweep_all: boolean;
  state: array [context_t] of context_state_t;
  cont_pending: boolean;
  cont_flag: boolean;
  run_active: boolean;
  run_stash: boolean;
  run_join: boolean;
  run_context: context_t;
  run_entry: position_t;

  -- descriptor queue and output slots
  queue: array [position_t] of descriptor_t;
  skip: array [position_t] of boolean;
  head: position_t;
  tail: position_t;
  level: level_t;
  stored: level_t;
  slot: array [output_t] of descriptor_t;
  slot_valid: array [output_t] of boolean;
  current: output_t;

  -- egress
  free_valid: boolean;
  free_id: context_t;
  store: array [context_t] of stored_t;
  next_order: order_t;
  expected_order: order_t;

procedure clear_word(var w: word_t);
begin
  undefine w;
  w.valid := false;
  w.after_quiet := false;
  w.sof := false;
  w.loss := false;
  w.lost := false;
  w.count := 0;
end;

function wrap(p: position_t; step: 0..4): position_t;
begin
  return (p + step) % QUEUE_DEPTH;
end;

function context_wrap(c: context_t; step: 0..4): context_t;
begin
  return (c + step) % CONTEXTS;
end;

function owed(): 0..PORTS;
var
  count: 0..PORTS;
begin
  count := 0;
  for p: port_t do
    if source[p].owes then
      count := count + 1;
    end;
  end;
  return count;
end;

-- OLT side: whether it may send this header next
function allowed(p: port_t; kind: header_kind_t): boolean;
begin
  if !in_frame | headers >= HEADERS_PER_FRAME then
    return false;
  end;
  if kind = middle_fragment & !MIDDLE_FRAGMENTS then
    return false;
  end;
  if kind = long_first & !LONG_FRAGMENTS then
    return false;
  end;
  if kind = last_fragment | kind = middle_fragment then
    return source[p].owes;
  end;
  return !quiet & !source[p].owes & !source[p].done & headers + owed() < HEADERS_PER_FRAME;
end;

function second_allowed(first_port: port_t; first_kind: header_kind_t;
                        p: port_t; kind: header_kind_t): boolean;
var
  owing: 0..PORTS;
begin
  if headers + 1 >= HEADERS_PER_FRAME then
    return false;
  end;
  if kind = middle_fragment & !MIDDLE_FRAGMENTS then
    return false;
  end;
  if kind = long_first & !LONG_FRAGMENTS then
    return false;
  end;
  owing := owed();
  if first_kind = last_fragment | first_kind = middle_fragment then
    owing := owing - 1;
  end;
  if p = first_port then
    if first_kind != whole_sdu & first_kind != last_fragment then
      return false;
    end;
    return (kind = whole_sdu | kind = first_fragment | kind = long_first)
           & !quiet & headers + 1 + owing < HEADERS_PER_FRAME;
  end;
  if kind = last_fragment | kind = middle_fragment then
    return source[p].owes;
  end;
  return !quiet & !source[p].owes & !source[p].done & headers + 1 + owing < HEADERS_PER_FRAME;
end;

-- the OLT sends a header, and the word carries it when the block sees it
procedure emit(var w: word_t; p: port_t; kind: header_kind_t);
var
  last: boolean;
  l: lane_t;
begin
  last := kind = whole_sdu | kind = last_fragment;
  if kind = whole_sdu | kind = first_fragment | kind = long_first then
    source[p].piece := 0;
  end;

  if line_seen then
    l := w.count;
    w.lane[l].port := p;
    w.lane[l].last := last;
    w.lane[l].piece := source[p].piece;
    w.lane[l].long := kind = long_first;
    w.lane[l].runs := false;
    w.count := w.count + 1;
  end;

  source[p].owes := false;
  source[p].pending := !last;
  if last then
    source[p].piece := 0;
  else
    source[p].piece := (source[p].piece = 0 ? 1 : 2);
    source[p].done := true;
  end;
  headers := headers + 1;
end;

startstate
begin
  for p: port_t do
    source[p].pending := false;
    source[p].piece := 0;
    source[p].owes := false;
    source[p].done := false;
  end;
  headers := 0;
  in_frame := false;
  line_seen := false;
  sync_wait := 0;
  first_due := true;
  quiet := false;
  quiet_ends := 0;
  frames := 0;

  clear_word(s1);
  frame_parity := 0;
  for c: context_t do
    live[c] := false;
    tag[c] := 0;
    match_old[c] := false;
    undefine context_port[c];
    free_list[c] := c;
  end;
  for j: lane_t do
    for c: context_t do
      match_new[j][c] := false;
    end;
  end;
  free_head := 0;
  free_tail := 0;
  free_count := CONTEXTS;

  clear_word(s2);
  undefine matched;
  for k: lane_t do
    for c: context_t do
      matched[k].hit_vec[c] := false;
      matched[k].alloc_vec[c] := false;
    end;
    matched[k].hit := false;
    matched[k].stash := false;
    matched[k].want := false;
    matched[k].no_context := false;
  end;
  for c: context_t do
    swept[c] := false;
    state[c] := free;
    undefine store[c];
    store[c].valid := false;
  end;
  sweep_all := false;
  cont_pending := false;
  cont_flag := false;
  run_active := false;
  run_stash := false;
  run_join := false;
  undefine run_context;
  undefine run_entry;

  undefine queue;
  for i: position_t do
    skip[i] := false;
  end;
  head := 0;
  tail := 0;
  level := 0;
  stored := 0;
  undefine slot;
  for n: output_t do
    slot_valid[n] := false;
  end;
  current := 0;

  free_valid := false;
  undefine free_id;
  next_order := 0;
  expected_order := 0;
end;

rule "traffic stops"
  !quiet & forall p: port_t do !source[p].pending end
==>
begin
  quiet := true;
end;

-- one core_clk cycle: the word w enters s1 (its compares are made here, in s0)
procedure cycle(w: word_t; ring_ok: ring_t; egress_done: boolean);
var
  -- egress
  desc_valid: boolean;
  d: descriptor_t;
  desc_ready: boolean;
  free_valid_next: boolean;
  free_id_next: context_t;
  found: boolean;

  -- admission
  sof: boolean;
  cut_sof: boolean;
  cut_loss: boolean;
  in_run: boolean;
  run_ends: boolean;
  run_holds: boolean;
  cut_stash: boolean;
  cut_join: boolean;
  cont_now: boolean;
  hit_block: boolean;
  want: array [lane_t] of boolean;
  elig: array [lane_t] of boolean;
  admit: array [lane_t] of boolean;
  cut_now: boolean;
  ahead: 0..LANES;
  room: level_t;
  free_request: boolean;
  free_context: context_t;
  free_push: boolean;
  pushes: 0..LANES;
  lane_state: context_state_t;
  state_next: array [context_t] of context_state_t;
  writers: 0..LANES;
  new_run: boolean;
  e: descriptor_t;
  position: position_t;
  after_cut: boolean;
  cut_entry: position_t;

  -- queue head and output slots
  head_ready: boolean;
  pop: boolean;
  load: boolean;
  fill: output_t;
  valid_next: array [output_t] of boolean;

  -- match stage
  parity: tag_t;
  parity_next: tag_t;
  next_frame: boolean;
  hit_vec: array [lane_t] of array [context_t] of boolean;
  hit: array [lane_t] of boolean;
  hits: 0..CONTEXTS;
  need: array [lane_t] of boolean;
  go: array [lane_t] of boolean;
  alloc_vec: array [lane_t] of array [context_t] of boolean;
  alloc_id: array [lane_t] of context_t;
  needs: 0..LANES;
  alloc_count: 0..LANES;
  allocated: array [context_t] of boolean;
  hit_any: boolean;
  hit_keeps: boolean;
  swept_now: array [context_t] of boolean;
  live_next: array [context_t] of boolean;
  tag_next: array [context_t] of tag_t;
  match_next: array [context_t] of boolean;
  candidate: context_t;
  port_next: array [context_t] of port_t;
  port_load: array [context_t] of boolean;

  -- s0
  next_word: word_t;
  first: boolean;
begin
  -- egress: the descriptor in the current output slot
  desc_valid := slot_valid[current];
  desc_ready := false;
  free_valid_next := false;
  undefine free_id_next;
  if desc_valid then
    d := slot[current];
    assert !d.cut "a cut frame reaches the egress";
    desc_ready := d.kind = FREE | egress_done;
    if desc_ready then
      switch d.kind
      case SEND:
        assert d.sound "incomplete SDU leaves as a whole SDU without the unknown flag";
        assert d.order = expected_order "packet out of admission order";
        expected_order := (expected_order + 1) % ORDERS;

      case STASH:
        assert state[d.context] != free "STASH for a free context";
        assert !store[d.context].valid "STASH over a fragment that is still held";
        store[d.context].valid := true;
        store[d.context].port := d.port;
        store[d.context].unknown := d.unknown;
        store[d.context].sound := d.sound;

      case JOIN:
        assert state[d.context] = closing "JOIN for a context that is not closing";
        assert store[d.context].valid "JOIN with no stored fragment";
        assert store[d.context].port = d.port "JOIN across ports";
        assert store[d.context].unknown | (store[d.context].sound & d.sound)
          "joined packet is not exactly the two fragments of one SDU";
        assert d.order = expected_order "packet out of admission order";
        expected_order := (expected_order + 1) % ORDERS;
        free_valid_next := true;
        free_id_next := d.context;

      case FREE:
        assert state[d.context] = queued "FREE for a context whose FREE was not queued";
        free_valid_next := true;
        free_id_next := d.context;
      end;
    end;
  end;

  -- admission: frame state and cut
  sof := s2.valid & s2.sof;
  cut_sof := run_active & sof;
  in_run := run_active & !cut_sof & s2.valid;
  run_ends := in_run;
  cut_loss := run_active & !cut_sof & !run_ends & s2.loss;
  run_holds := run_active & !cut_sof & !cut_loss & !run_ends;
  cut_stash := cut_sof & run_stash;
  cut_join := (cut_sof | cut_loss) & run_join;
  cont_now := (sof ? cont_pending : cont_flag);

  -- admission: context rules, the blocking view after the cut repair
  for k: lane_t do
    if k < s2.count then
      if matched[k].hit then
        hit_block := false;
        for c: context_t do
          if matched[k].hit_vec[c] then
            assert state[c] = open | state[c] = block "a header matches a context that is neither open nor blocking";
            if state[c] = block then
              hit_block := true;
            end;
            if cut_stash then
              if run_context = c & state[c] = open then
                hit_block := true;
              end;
            end;
          end;
        end;
        want[k] := s2.lane[k].last & !hit_block & !matched[k].multi;
      else
        want[k] := matched[k].want;
      end;
    else
      want[k] := false;
    end;
  end;

  free_request := false;
  undefine free_context;
  for c: context_t do
    if !free_request & state[c] = stale then
      free_request := true;
      free_context := c;
    end;
  end;

  -- admission: queue room, lanes take consecutive entries
  room := QUEUE_DEPTH - level;
  ahead := 0;
  for k: lane_t do
    cut_now := false;
    if s2.loss & k < s2.count then
      cut_now := s2.lane[k].runs;
    end;
    elig[k] := want[k] & ring_ok[k] & !cut_now;
    admit[k] := elig[k] & room > ahead;
    if elig[k] then
      ahead := ahead + 1;
    end;
  end;
  free_push := free_request & ahead = 0 & room != 0;

  -- admission: next state of every context
  for c: context_t do
    state_next[c] := state[c];
    if cut_stash | cut_join then
      if run_context = c then
        if cut_stash & state[c] = open then
          state_next[c] := block;
        end;
        if cut_join & state[c] = closing then
          state_next[c] := stale;
        end;
      end;
    end;
    if swept[c] then
      state_next[c] := stale;
    end;
    if free_push & free_context = c then
      state_next[c] := queued;
    end;
    if free_valid & free_id = c then
      state_next[c] := free;
    end;

    writers := 0;
    for k: lane_t do
      if k < s2.count then
        if matched[k].hit_vec[c] then
          if !s2.lane[k].last then
            lane_state := (sweep_all ? stale : block);
          elsif want[k] & admit[k] then
            lane_state := closing;
          else
            lane_state := stale;
          end;
          state_next[c] := lane_state;
          writers := writers + 1;
        end;
        if matched[k].alloc_vec[c] then
          if sweep_all then
            lane_state := stale;
          else
            lane_state := (want[k] & admit[k] ? open : block);
          end;
          state_next[c] := lane_state;
          writers := writers + 1;
        end;
      end;
    end;
    assert writers <= 1 "two lanes write one context";
    assert !(writers = 1 & free_valid & free_id = c) "admission and the egress write one context";
  end;

  -- queue: the cut frame's entry is skipped, with its ghost marked
  if cut_sof | cut_loss then
    cut_entry := run_entry;
    found := false;
    after_cut := false;
    for i: 0..QUEUE_DEPTH-1 do
      position := wrap(head, i);
      if i < level then
        if after_cut & queue[position].kind != STASH & queue[position].kind != FREE then
          queue[position].order := (queue[position].order + ORDERS - 1) % ORDERS;
        end;
        if queue[position].running then
          assert !found "two running frames";
          found := true;
          after_cut := queue[position].kind != STASH;
          queue[position].running := false;
          queue[position].cut := true;
        end;
      end;
    end;
    assert found "a cut frame has no entry in the queue";
    if after_cut then
      next_order := (next_order + ORDERS - 1) % ORDERS;
    end;
  end;
  if run_ends then
    for i: position_t do
      if !isundefined(queue[i].running) then
        queue[i].running := false;
      end;
    end;
  end;

  -- queue head into a free output slot, the egress turns to the other slot
  head_ready := stored != 0;
  if run_active then
    if run_entry = head then
      head_ready := false;
    end;
  end;
  pop := head_ready & (skip[head] | !(slot_valid[0] & slot_valid[1]));
  load := pop & !skip[head];
  fill := (slot_valid[current] ? 1 - current : current);
  for n: output_t do
    valid_next[n] := (load & fill = n) | (slot_valid[n] & !(desc_ready & current = n));
  end;
  if pop then
    if skip[head] then
      assert queue[head].cut "an admitted frame is skipped";
    else
      assert !queue[head].running "a descriptor leaves before its frame's last word";
      slot[fill] := queue[head];
    end;
    undefine queue[head];
    skip[head] := false;
    head := wrap(head, 1);
  end;
  for n: output_t do
    slot_valid[n] := valid_next[n];
    if !valid_next[n] then
      undefine slot[n];
    end;
  end;
  if desc_ready then
    current := 1 - current;
  end;

  -- queue: pushes of this cycle, written at the tail
  new_run := false;
  pushes := 0;
  for k: lane_t do
    if admit[k] then
      undefine e;
      e.running := s2.lane[k].runs;
      e.cut := false;
      if matched[k].hit then
        e.kind := JOIN;
        e.port := s2.lane[k].port;
        e.context := matched[k].context;
        e.sound := s2.lane[k].piece = 1 & s2.lane[k].last;
      elsif matched[k].stash then
        e.kind := STASH;
        e.port := s2.lane[k].port;
        e.context := matched[k].context;
        e.unknown := cont_now;
        e.sound := s2.lane[k].piece = 0;
      else
        e.kind := SEND;
        e.sound := cont_now | (s2.lane[k].piece = 0 & s2.lane[k].last);
      end;
      if e.kind != STASH then
        e.order := next_order;
        next_order := (next_order + 1) % ORDERS;
      end;
      position := wrap(tail, pushes);
      queue[position] := e;
      skip[position] := false;
      if s2.lane[k].runs then
        assert !new_run "two lanes start a running frame";
        new_run := true;
        run_stash := e.kind = STASH;
        run_join := e.kind = JOIN;
        if e.kind = SEND then
          undefine run_context;
        else
          run_context := e.context;
        end;
        run_entry := position;
      end;
      pushes := pushes + 1;
    end;
  end;
  if free_push then
    undefine e;
    e.kind := FREE;
    e.context := free_context;
    e.running := false;
    e.cut := false;
    queue[tail] := e;
    skip[tail] := false;
    pushes := 1;
  end;

  if cut_sof | cut_loss then
    skip[cut_entry] := true;
  end;
  stored := level - (pop ? 1 : 0);
  level := level + pushes - (pop ? 1 : 0);
  tail := wrap(tail, pushes);

  -- admission: running frame and continuation flag
  if new_run then
    run_active := true;
  else
    run_active := run_holds;
    if !run_holds then
      run_stash := false;
      run_join := false;
      undefine run_context;
      undefine run_entry;
    end;
  end;
  if sof then
    cont_flag := cont_pending;
    cont_pending := !s2.processed | s2.first | s2.lost | s2.loss;
  else
    cont_pending := cont_pending | s2.lost | s2.loss;
  end;
  for k: lane_t do
    if k < s2.count & matched[k].no_context then
      cont_pending := true;
    end;
  end;

  -- egress write of free, one cycle after the descriptor
  if free_valid then
    assert state[free_id] = closing | state[free_id] = queued "egress frees a context that admission owns";
    undefine store[free_id];
    store[free_id].valid := false;
    undefine context_port[free_id];
  end;
  state := state_next;

  -- match stage
  parity := (s1.valid & s1.sof ? 1 - frame_parity : frame_parity);
  next_frame := w.valid & w.sof;
  parity_next := (next_frame ? 1 - parity : parity);

  needs := 0;
  alloc_count := 0;
  for c: context_t do
    allocated[c] := false;
  end;
  for k: lane_t do
    hit[k] := false;
    need[k] := false;
    go[k] := false;
    undefine alloc_id[k];
    hits := 0;
    for c: context_t do
      hit_vec[k][c] := false;
      alloc_vec[k][c] := false;
    end;
    if k < s1.count then
      for c: context_t do
        hit_vec[k][c] := s1.lane[k].eq[c] & match_old[c];
        for j: lane_t do
          if s1.lane[k].xeq[j] & match_new[j][c] then
            hit_vec[k][c] := true;
          end;
        end;
        if hit_vec[k][c] then
          hit[k] := true;
          hits := hits + 1;
        end;
      end;
      need[k] := !s1.lane[k].last & !hit[k];
      if need[k] then
        -- candidate number needs goes to this lane
        if free_count > needs then
          go[k] := true;
          candidate := free_list[context_wrap(free_head, needs)];
          alloc_id[k] := candidate;
          alloc_vec[k][candidate] := true;
          allocated[candidate] := true;
          alloc_count := alloc_count + 1;
        end;
        needs := needs + 1;
      end;
    end;

    matched[k].hit_vec := hit_vec[k];
    matched[k].alloc_vec := alloc_vec[k];
    matched[k].hit := hit[k];
    matched[k].multi := hits > 1;
    matched[k].stash := need[k];
    if k < s1.count then
      matched[k].want := (s1.lane[k].last ? true : go[k] & !s1.lane[k].long);
    else
      matched[k].want := false;
    end;
    matched[k].no_context := need[k] & !go[k];
    undefine matched[k].context;
    if hit[k] then
      for c: context_t do
        if hit_vec[k][c] then
          matched[k].context := c;
        end;
      end;
    elsif go[k] then
      matched[k].context := alloc_id[k];
    end;
  end;

  -- liveness, tags and the match view of the next word
  for c: context_t do
    hit_any := false;
    hit_keeps := false;
    for k: lane_t do
      if hit_vec[k][c] then
        hit_any := true;
        if !s1.lane[k].last then
          hit_keeps := true;
        end;
      end;
    end;
    swept_now[c] := live[c] & (s1.loss | (s1.valid & s1.sof & tag[c] = parity));
    if allocated[c] then
      live_next[c] := !s1.loss;
    elsif hit_any then
      live_next[c] := hit_keeps & !s1.loss;
    else
      live_next[c] := live[c] & !swept_now[c];
    end;
    tag_next[c] := (allocated[c] | hit_any ? parity : tag[c]);
    match_next[c] := live_next[c] & tag_next[c] != parity_next;
  end;

  -- ports load at allocation, before the next word's compares are used
  for c: context_t do
    port_load[c] := false;
    undefine port_next[c];
  end;
  for k: lane_t do
    if need[k] & go[k] then
      port_load[alloc_id[k]] := true;
      port_next[alloc_id[k]] := s1.lane[k].port;
    end;
  end;

  -- s0 compares of the incoming word, against the registers as they are now
  next_word := w;
  for k: lane_t do
    if k < w.count then
      first := true;
      for j: lane_t do
        if j < k & w.lane[j].port = w.lane[k].port then
          first := false;
        end;
      end;
      for c: context_t do
        if isundefined(context_port[c]) then
          next_word.lane[k].eq[c] := false;
        else
          next_word.lane[k].eq[c] := first & w.lane[k].port = context_port[c];
        end;
      end;
      for j: lane_t do
        next_word.lane[k].xeq[j] := first & j < s1.count & s1.valid & w.lane[k].port = s1.lane[j].port;
      end;
    end;
  end;

  -- match stage registers
  for c: context_t do
    swept[c] := swept_now[c];
    live[c] := live_next[c];
    tag[c] := tag_next[c];
    match_old[c] := match_next[c] & !allocated[c];
    if port_load[c] then
      context_port[c] := port_next[c];
    end;
  end;
  for j: lane_t do
    for c: context_t do
      match_new[j][c] := alloc_vec[j][c] & next_frame & !s1.loss;
    end;
  end;
  sweep_all := s1.loss;
  frame_parity := parity;

  -- free list: allocations leave the head, the egress free joins the tail
  for i: 0..LANES-1 do
    if i < alloc_count then
      undefine free_list[free_head];
      free_head := context_wrap(free_head, 1);
    end;
  end;
  free_count := free_count - alloc_count;
  if free_valid then
    free_list[free_tail] := free_id;
    free_tail := context_wrap(free_tail, 1);
    free_count := free_count + 1;
  end;

  free_valid := free_valid_next;
  if free_valid_next then
    free_id := free_id_next;
  else
    undefine free_id;
  end;

  -- words move on
  if sof & s2.after_quiet & quiet_ends < 2 then
    quiet_ends := quiet_ends + 1;
  end;
  s2 := s1;
  for k: lane_t do
    if k >= s2.count then
      undefine s2.lane[k];
      undefine matched[k];
      for c: context_t do
        matched[k].hit_vec[c] := false;
        matched[k].alloc_vec[c] := false;
      end;
      matched[k].hit := false;
      matched[k].stash := false;
      matched[k].want := false;
      matched[k].no_context := false;
    else
      undefine s2.lane[k].eq;
      undefine s2.lane[k].xeq;
    end;
  end;
  s1 := next_word;

  -- Only tags relative to the frame parity and orders relative to the next
  -- expected packet matter, so both are kept relative to cut the states.
  for c: context_t do
    if !live[c] then
      tag[c] := 0;
    elsif frame_parity = 1 then
      tag[c] := 1 - tag[c];
    end;
  end;
  frame_parity := 0;
  if expected_order != 0 then
    for i: position_t do
      if !isundefined(queue[i].order) then
        queue[i].order := (queue[i].order + ORDERS - expected_order) % ORDERS;
      end;
    end;
    for n: output_t do
      if !isundefined(slot[n].order) then
        slot[n].order := (slot[n].order + ORDERS - expected_order) % ORDERS;
      end;
    end;
    next_order := (next_order + ORDERS - expected_order) % ORDERS;
    expected_order := 0;
  end;
end;

-- line side of one cycle: what the OLT sends and what the block sees of it
procedure line_start(kind: start_t; processed: boolean);
begin
  for p: port_t do
    source[p].owes := source[p].pending;
    source[p].done := false;
  end;
  headers := 0;
  in_frame := true;
  line_seen := processed;
end;

function start_word(kind: start_t): word_t;
var
  w: word_t;
begin
  clear_word(w);
  w.valid := true;
  w.after_quiet := quiet;
  if kind != no_start then
    if frames < FRAME_LIMIT then
      frames := frames + 1;
    end;
    w.sof := true;
    w.processed := kind = start & sync_wait = 0;
    w.first := w.processed & first_due;
    if sync_wait > 0 then
      sync_wait := sync_wait - 1;
    elsif kind = start then
      first_due := false;
    end;
    line_start(kind, w.processed);
  end;
  return w;
end;

-- the last seen header may run on into the next word; then the line event of the word
procedure finish_word(var w: word_t; runs: boolean; event: event_t; idle: boolean);
begin
  if runs & w.count > 0 then
    w.lane[w.count - 1].runs := true;
  end;
  if event = lost then
    w.lost := line_seen;
    line_seen := false;
  end;
  if event = loss | idle then
    w.loss := true;
    line_seen := false;
    sync_wait := 2;
    first_due := true;
  end;
  for k: lane_t do
    if k >= w.count then
      undefine w.lane[k];
    end;
  end;
end;

function event_allowed(event: event_t): boolean;
begin
  switch event
  case none:
    return true;
  case lost:
    return HEADER_LOSS & line_seen;
  case loss:
    return SYNC_LOSS;
  end;
end;

-- whether a header may open the frame that this word starts
function start_allowed(p: port_t; kind: header_kind_t): boolean;
var
  pending: 0..PORTS;
begin
  if kind = middle_fragment & !MIDDLE_FRAGMENTS then
    return false;
  end;
  if kind = long_first & !LONG_FRAGMENTS then
    return false;
  end;
  if kind = last_fragment | kind = middle_fragment then
    return source[p].pending;
  end;
  pending := 0;
  for q: port_t do
    if source[q].pending then
      pending := pending + 1;
    end;
  end;
  return !quiet & !source[p].pending & pending < HEADERS_PER_FRAME;
end;

function may_start(): boolean;
begin
  return (frames < FRAME_LIMIT | quiet) & forall p: port_t do !source[p].owes end;
end;

-- Choices that change nothing are taken one way only: the ring check of a
-- lane that is not in the admission stage, and the egress step without a
-- descriptor that can wait.
function choice(ring_first: boolean; ring_second: boolean; egress_done: boolean): boolean;
begin
  if !ring_first & s2.count < 1 then
    return false;
  end;
  if !ring_second & s2.count < 2 then
    return false;
  end;
  if !egress_done then
    if !slot_valid[current] then
      return false;
    end;
    return slot[current].kind != FREE;
  end;
  return true;
end;

ruleset ring_first: boolean; ring_second: boolean; egress_done: boolean do

  rule "clock, no word"
    IDLE_CYCLES & choice(ring_first, ring_second, egress_done)
  ==>
  var
    w: word_t;
    ring: ring_t;
  begin
    clear_word(w);
    ring[0] := ring_first;
    ring[1] := ring_second;
    cycle(w, ring, egress_done);
  end;

  rule "clock, no word, sync loss"
    IDLE_CYCLES & SYNC_LOSS & in_frame & choice(ring_first, ring_second, egress_done)
  ==>
  var
    w: word_t;
    ring: ring_t;
  begin
    clear_word(w);
    finish_word(w, false, none, true);
    ring[0] := ring_first;
    ring[1] := ring_second;
    cycle(w, ring, egress_done);
  end;

  ruleset kind: start_t; event: event_t do
    rule "clock, word without headers"
      choice(ring_first, ring_second, egress_done) & event_allowed(event)
      & (kind = no_start ? in_frame : may_start())
    ==>
    var
      w: word_t;
      ring: ring_t;
    begin
      w := start_word(kind);
      finish_word(w, false, event, false);
      ring[0] := ring_first;
      ring[1] := ring_second;
      cycle(w, ring, egress_done);
    end;

    ruleset first_port: port_t; first_kind: header_kind_t; runs: boolean do
      rule "clock, one header"
        event = none & choice(ring_first, ring_second, egress_done)
        & (kind = no_start ? allowed(first_port, first_kind)
                           : may_start() & start_allowed(first_port, first_kind))
      ==>
      var
        w: word_t;
        ring: ring_t;
      begin
        w := start_word(kind);
        emit(w, first_port, first_kind);
        finish_word(w, runs, none, false);
        ring[0] := ring_first;
        ring[1] := ring_second;
        cycle(w, ring, egress_done);
      end;
    end;
  end;

  ruleset first_port: port_t; first_kind: header_kind_t;
          second_port: port_t; second_kind: header_kind_t do
    rule "clock, two headers"
      choice(ring_first, ring_second, egress_done)
      & allowed(first_port, first_kind)
      & second_allowed(first_port, first_kind, second_port, second_kind)
    ==>
    var
      w: word_t;
      ring: ring_t;
    begin
      clear_word(w);
      w.valid := true;
      w.after_quiet := quiet;
      emit(w, first_port, first_kind);
      emit(w, second_port, second_kind);
      finish_word(w, false, none, false);
      ring[0] := ring_first;
      ring[1] := ring_second;
      cycle(w, ring, egress_done);
    end;
  end;
end;

invariant "no open or blocking context two frame ends after traffic stops"
  quiet & quiet_ends = 2
  -> forall c: context_t do state[c] != open & state[c] != block end;

invariant "every context free once the egress has drained"
  quiet & quiet_ends = 2 & level = 0 & !slot_valid[0] & !slot_valid[1] & !free_valid
  & forall c: context_t do state[c] != stale end
  -> forall c: context_t do state[c] = free end;
