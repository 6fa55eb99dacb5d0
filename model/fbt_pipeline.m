-- Ingress, bank pipeline, reduction and fence table of the slice, one rule firing per clk edge.

const
  LANES: 2;
  SOURCES: 2;                      -- source s sits in bank s and forms cluster s
  SKID: 2;
  QUEUE_DEPTH: 2;                  -- 8 in the RTL
  ENTRIES: 3;
  STAMPS: 16;                      -- 64 in the RTL
  MAX_COUNT: 1;
  COUNTERS: 3;                     -- counters that updates name: 0.0, 0.1, then 1.0
  FENCE_KINDS: 2;                  -- cluster fences of sources 0 to FENCE_KINDS-2, then device
  CREDITS: 1;
  CREDIT_LOOP: true;               -- false: cpl0 always holds a credit
  UPDATE_BUDGET: 3;                -- updates in the slice at once
  FENCE_BUDGET: 1;                 -- fences in the slice at once
  MAX_STAY: 7;                     -- acceptance edge to flag write, in edges
  DRAIN_CHECK: true;
  QUIET_LIMIT: 8;

  -- VARIANTS
  -- Setting a switch to false brings back a fault that the model was used to find.
  INGRESS_IN_HORIZON: true;
  ADMIT_FROM_WHOLE_SKID: true;
  FORWARD_ON_WORD: true;

  -- ECO REVISION AND LATE WRITE ISSUE
  ECO_RULE: false;                 -- a zero stays undrained while the next update is a write issue
  ECO_EPOCH_COMPARE: true;         -- false: that issue may be of another epoch
  ECO_QUEUE_HEAD: true;            -- false: the rule looks at the read stage only, not at an update
                                   -- entering an empty queue
  LATE_ISSUE: false;               -- the network may hold a write issue behind an acknowledgment
  LATE_GAPS: 2;                    -- edges without a take before the late issue, 2 for two or more
  LATE_AFTER_OTHER: true;          -- or after another update of its bank

type
  lane_t: 0..LANES-1;
  source_t: 0..SOURCES-1;
  epoch_t: 0..3;
  stamp_t: 0..STAMPS-1;
  count_t: 0..MAX_COUNT;
  slot_t: 0..SKID-1;
  depth_t: 0..QUEUE_DEPTH-1;
  entry_t: 0..ENTRIES-1;
  fence_id_t: 0..SKID+ENTRIES-1;   -- request register slots, then table entries
  owed_t: array [fence_id_t] of boolean;
  word_t: array [epoch_t] of count_t;
  flags_t: array [epoch_t] of boolean;
  input_t: 0..COUNTERS;            -- lane input: idle, or a counter
  fence_input_t: 0..FENCE_KINDS;   -- request input: idle, or a fence kind

  update_t: record
    valid: boolean;
    source: source_t;
    epoch: epoch_t;
    ack: boolean;                  -- false: write issued (+1), true: acknowledgment (-1)
    stamp: stamp_t;
    owed: owed_t;                  -- ghost: fences that must count this update
    late: boolean;                 -- ghost: the late issue, or the acknowledgment it follows
  end;

  read_t: record
    op: update_t;
    forward: boolean;              -- take the result register, not the SRAM data
    data: word_t;
  end;

  result_t: record
    op: update_t;
    word: word_t;
    zero: boolean;
  end;

  trail_t: record                  -- ghost of an update past the result register
    valid: boolean;
    owed: owed_t;
  end;

  request_t: record
    valid: boolean;
    source: source_t;
    epoch: epoch_t;
    device: boolean;
  end;

  fence_t: record
    valid: boolean;
    source: source_t;
    epoch: epoch_t;
    device: boolean;
    stamp: stamp_t;
    eligible: boolean;
    done: boolean;
  end;

  late_t: record                   -- ghost: a write issue that the network holds back
    valid: boolean;
    held: boolean;                 -- not yet accepted by a lane
    source: source_t;
    epoch: epoch_t;
    owed: owed_t;                  -- fences accepted while it was held
    ack_taken: boolean;            -- its bank has taken the acknowledgment ahead of it
    gaps: 0..2;                    -- since then, edges at which the bank took nothing, up to 2
    after_other: boolean;          -- since then, an edge at which the bank took another update
  end;

  edge_t: record                   -- ghost: the edge taken, inputs still to come
    taken: boolean;
    lane_ready: array [lane_t] of boolean;
    request_ready: boolean;
    progress: boolean;
  end;

  state_t: record
    -- INGRESS
    lane: array [lane_t] of array [slot_t] of update_t;
    request: array [slot_t] of request_t;

    -- BANKS
    queue: array [source_t] of array [depth_t] of update_t;
    read: array [source_t] of read_t;
    result: array [source_t] of result_t;
    no_issue_next: array [source_t] of boolean;  -- ECO: the next update is no write issue to it
    ram: array [source_t] of word_t;
    flag: array [source_t] of flags_t;
    cluster: array [source_t] of flags_t;
    bank_horizon: array [source_t] of stamp_t;
    ingress_horizon: stamp_t;

    -- CENTRE
    mask: array [source_t] of boolean;
    centre_cluster: array [source_t] of flags_t;
    centre_device: flags_t;
    horizon: stamp_t;

    -- FENCE TABLE AND COMPLETION
    table: array [entry_t] of fence_t;
    cpl_valid: boolean;
    credits: 0..CREDITS;
    credit_port: boolean;

    -- GHOSTS
    accepted: array [source_t] of word_t;        -- sum of accepted updates per counter
    flag_trail: array [source_t] of trail_t;     -- flag written at the last edge
    cluster_trail: array [source_t] of trail_t;  -- cluster bits taken at the last edge
    late: late_t;
    updates: 0..UPDATE_BUDGET;                   -- updates in the slice
    fences: 0..FENCE_BUDGET;                     -- fences in the slice
    quiet: boolean;                              -- sources stopped, network drains
    still: 0..QUIET_LIMIT;                       -- quiet edges without progress
    edge: edge_t;
  end;

var
  s: state_t;

-- STAMP ARITHMETIC
-- Stamps are held relative to the stamp counter, so the counter reads zero in every state
-- and each held stamp steps back by one at every edge. This renames states and changes no
-- behaviour, and the compare below wraps exactly as the modular compare of the RTL does.

const
  NOW: 0;

function age(x: stamp_t): stamp_t;
begin
  return (NOW + STAMPS - x) % STAMPS;
end;

procedure step(var x: stamp_t);
begin
  x := (x + STAMPS - 1) % STAMPS;
end;

function older(a: stamp_t; b: stamp_t): stamp_t;
begin
  if age(a) >= age(b) then
    return a;
  end;
  return b;
end;

-- Update a, held in lane la, goes ahead of update b in lane lb: older stamp, then lower lane.
function ahead(a: update_t; la: lane_t; b: update_t; lb: lane_t): boolean;
begin
  if age(a.stamp) != age(b.stamp) then
    return age(a.stamp) > age(b.stamp);
  end;
  return la < lb;
end;

-- The horizon has passed a stamp once every update that may still be missing from the
-- centre bits is strictly younger than it.
function passed(x: stamp_t): boolean;
begin
  return age(x) > age(s.horizon);
end;

-- CLEARING

procedure clear_update(var u: update_t);
begin
  undefine u;
  u.valid := false;
end;

procedure clear_owed(var o: owed_t);
begin
  for i: fence_id_t do
    o[i] := false;
  end;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.op.valid := false;
end;

procedure clear_result(var r: result_t);
begin
  undefine r;
  r.op.valid := false;
end;

procedure clear_trail(var t: trail_t);
begin
  undefine t;
  t.valid := false;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_fence(var f: fence_t);
begin
  undefine f;
  f.valid := false;
end;

procedure clear_late(var l: late_t);
begin
  undefine l;
  l.valid := false;
end;

-- GHOST: WHICH FENCES MUST COUNT AN UPDATE

procedure rename_owed(var o: owed_t; written: boolean; entry: entry_t; accepted: boolean;
                      accepted_slot: slot_t);
begin
  if written then
    o[SKID + entry] := o[0];
    for k: slot_t do
      if k < SKID - 1 then
        o[k] := o[k + 1];
      end;
    end;
    o[SKID - 1] := false;
  end;
  if accepted then
    o[accepted_slot] := true;
  end;
end;

procedure rename_update(var u: update_t; written: boolean; entry: entry_t; accepted: boolean;
                        accepted_slot: slot_t);
begin
  if u.valid then
    rename_owed(u.owed, written, entry, accepted, accepted_slot);
  end;
end;

procedure rename_trail(var t: trail_t; written: boolean; entry: entry_t; accepted: boolean;
                       accepted_slot: slot_t);
begin
  if t.valid then
    rename_owed(t.owed, written, entry, accepted, accepted_slot);
  end;
end;

function owes(u: update_t; id: fence_id_t): boolean;
begin
  return u.valid & u.owed[id];
end;

function trail_owes(t: trail_t; id: fence_id_t): boolean;
begin
  return t.valid & t.owed[id];
end;

procedure rename_late(var l: late_t; written: boolean; entry: entry_t; accepted: boolean;
                      accepted_slot: slot_t);
begin
  if l.valid then
    if l.held then
      rename_owed(l.owed, written, entry, accepted, accepted_slot);
    end;
  end;
end;

-- An update that fence id must count and that the centre bits do not show yet.
function unreflected(id: fence_id_t): boolean;
begin
  for l: lane_t do
    for k: slot_t do
      if owes(s.lane[l][k], id) then return true; end;
    end;
  end;
  for b: source_t do
    for k: depth_t do
      if owes(s.queue[b][k], id) then return true; end;
    end;
    if owes(s.read[b].op, id) | owes(s.result[b].op, id) then return true; end;
    if trail_owes(s.flag_trail[b], id) | trail_owes(s.cluster_trail[b], id) then return true; end;
  end;
  if s.late.valid then
    if s.late.held & s.late.owed[id] then return true; end;
  end;
  return false;
end;

-- FENCE COMPARE

function window_drained(f: fence_t): boolean;
var e: epoch_t;
begin
  for d: 0..1 do
    e := (f.epoch + 4 - d) % 4;
    if f.device then
      if !s.centre_device[e] then return false; end;
    else
      if !s.centre_cluster[f.source][e] then return false; end;
    end;
  end;
  return true;
end;

-- INPUT DECODE
-- A lane input names a counter: 0.0, 0.1 or 1.0. It is a write issue while the counter has
-- room and an acknowledgment once it is full, so the network never acknowledges a write that
-- was not issued. A request input is a cluster fence of source 0 (or of both sources with three
-- kinds) or a device fence of source 0, all for epoch 1, whose window holds both update epochs.

function lane_source(c: input_t): source_t;
begin
  return (c - 1) / 2;
end;

function lane_epoch(c: input_t): epoch_t;
begin
  return (c - 1) % 2;
end;

function fence_device(f: fence_input_t): boolean;
begin
  return f = FENCE_KINDS;
end;

function fence_source(f: fence_input_t): source_t;
begin
  if fence_device(f) then
    return 0;
  end;
  return f - 1;
end;

-- QUIET MODE
-- Sources send nothing new, the network acknowledges every outstanding write at once, lane 0
-- taking the lowest counter while the budget allows, and the router returns every credit.

function late_counter(c: input_t): boolean;
begin
  if c = 0 | !s.late.valid then
    return false;
  end;
  return s.late.held & s.late.source = lane_source(c) & s.late.epoch = lane_epoch(c);
end;

function full_counter(skip: input_t): input_t;
begin
  for c: input_t do
    if c != 0 & c != skip then
      if s.accepted[lane_source(c)][lane_epoch(c)] = MAX_COUNT
         | late_counter(c) & s.accepted[lane_source(c)][lane_epoch(c)] = 0 then
        return c;
      end;
    end;
  end;
  return 0;
end;

function credit_due(): boolean;
begin
  return CREDIT_LOOP & CREDITS - s.credits > 0;
end;

function quiet_inputs(c0: input_t; c1: input_t; fence: fence_input_t; credit: boolean): boolean;
var want0: input_t; want1: input_t;
begin
  want0 := 0;
  want1 := 0;
  if s.edge.lane_ready[0] & s.updates < UPDATE_BUDGET then
    want0 := full_counter(0);
  end;
  if s.edge.lane_ready[1] & s.updates + (want0 = 0 ? 0 : 1) < UPDATE_BUDGET then
    want1 := full_counter(want0);
  end;
  return c0 = want0 & c1 = want1 & fence = 0 & credit = credit_due();
end;

function idle(): boolean;
begin
  return s.updates = 0 & s.fences = 0 & !s.late.valid
         & forall b: source_t do forall e: epoch_t do s.accepted[b][e] = 0 end end;
end;

rule "sources stop"
  DRAIN_CHECK & !s.edge.taken & !s.quiet
==>
begin
  s.quiet := true;
  s.still := 0;
end;

-- LATE WRITE ISSUE
-- The source has sent a write issue to a counter whose earlier write is still out, and the network
-- holds it until that write's acknowledgment has been accepted. Fences of its scope accepted
-- meanwhile must count it, and the horizon cannot make them wait for it.

ruleset c: input_t do
rule "late issue sent"
  LATE_ISSUE & c != 0 & !s.edge.taken & !s.quiet & !s.late.valid
  & s.accepted[lane_source(c)][lane_epoch(c)] = MAX_COUNT
==>
begin
  s.late.valid := true;
  s.late.held := true;
  s.late.source := lane_source(c);
  s.late.epoch := lane_epoch(c);
  clear_owed(s.late.owed);
  s.late.ack_taken := false;
  s.late.gaps := 0;
  s.late.after_other := false;
end;
end;

-- CLOCK EDGE
-- An edge fires as two rules so that the pipeline is computed once for all inputs: "edge"
-- moves every register, and "inputs" then adds what the ports accepted at that same edge.

rule "edge"
  !s.edge.taken
==>
var
  n: state_t;
  selected: 0..ENTRIES;
  written: boolean;
  entry: entry_t;
  operand: word_t;
  count: 0..MAX_COUNT;
  e: epoch_t;
  head: update_t;
  writing: boolean;
  forward: boolean;
  taken: array [lane_t] of array [slot_t] of boolean;
  room: 0..QUEUE_DEPTH;
  tail: 0..QUEUE_DEPTH;
  found: boolean;
  best_l: lane_t;
  best_k: slot_t;
  fill: 0..SKID;
  progress: boolean;
  hold: boolean;
  entering: update_t;
begin
  n := s;
  progress := false;
  n.edge.taken := true;
  for l: lane_t do
    n.edge.lane_ready[l] := !s.lane[l][SKID - 1].valid;
  end;
  n.edge.request_ready := !s.request[SKID - 1].valid;

  -- COMPLETION SELECT AND CREDITS
  selected := ENTRIES;
  for i: entry_t do
    if selected = ENTRIES & s.table[i].valid then
      if s.table[i].done then
        selected := i;
      end;
    end;
  end;
  n.cpl_valid := false;
  if selected != ENTRIES & (!CREDIT_LOOP | s.credits > 0) then
    clear_fence(n.table[selected]);
    n.cpl_valid := true;
    n.fences := n.fences - 1;
    progress := true;
  end;
  if CREDIT_LOOP then
    n.credits := s.credits - (n.cpl_valid ? 1 : 0) + (s.credit_port ? 1 : 0);
    n.credit_port := false;
  end;

  -- FENCE COMPARE
  for i: entry_t do
    if s.table[i].valid then
      if !s.table[i].done then
        if !s.table[i].eligible & passed(s.table[i].stamp) then
          n.table[i].eligible := true;
          undefine n.table[i].stamp;
          progress := true;
        end;
        if n.table[i].eligible & window_drained(s.table[i]) then
          assert !unreflected(SKID + i) "fence compared before its updates reached the centre";
          undefine n.table[i];
          n.table[i].valid := true;
          n.table[i].done := true;
        end;
      end;
    end;
  end;

  -- TABLE WRITE, LOWEST FREE ENTRY
  written := false;
  entry := 0;
  if s.request[0].valid then
    for i: entry_t do
      if !written & !s.table[i].valid then
        written := true;
        entry := i;
      end;
    end;
  end;
  if written then
    n.table[entry].valid := true;
    n.table[entry].source := s.request[0].source;
    n.table[entry].epoch := s.request[0].epoch;
    n.table[entry].device := s.request[0].device;
    n.table[entry].stamp := (NOW + STAMPS - 1) % STAMPS;
    n.table[entry].eligible := false;
    n.table[entry].done := false;
    for k: slot_t do
      if k < SKID - 1 then
        n.request[k] := s.request[k + 1];
      end;
    end;
    clear_request(n.request[SKID - 1]);
    progress := true;
  end;

  -- CENTRE: SCOPE MASK, DEVICE AND, HORIZON
  for b: source_t do
    n.centre_cluster[b] := s.cluster[b];
  end;
  for ep: epoch_t do
    n.centre_device[ep] := forall b: source_t do !s.mask[b] | s.cluster[b][ep] end;
  end;
  n.horizon := older(s.bank_horizon[0], s.bank_horizon[1]);
  if INGRESS_IN_HORIZON then
    n.horizon := older(n.horizon, s.ingress_horizon);
  end;

  -- CLUSTER AND, HORIZON REPORTS
  for b: source_t do
    n.cluster[b] := s.flag[b];
    n.cluster_trail[b] := s.flag_trail[b];
    n.bank_horizon[b] := NOW;
    for k: depth_t do
      if s.queue[b][k].valid then
        n.bank_horizon[b] := older(n.bank_horizon[b], s.queue[b][k].stamp);
      end;
    end;
    if s.read[b].op.valid then
      n.bank_horizon[b] := older(n.bank_horizon[b], s.read[b].op.stamp);
    end;
    if s.result[b].op.valid then
      n.bank_horizon[b] := older(n.bank_horizon[b], s.result[b].op.stamp);
    end;
  end;
  n.ingress_horizon := NOW;
  for l: lane_t do
    for k: slot_t do
      if s.lane[l][k].valid then
        n.ingress_horizon := older(n.ingress_horizon, s.lane[l][k].stamp);
      end;
    end;
  end;

  -- FLAG WRITE
  -- The ECO revision keeps a zero undrained when the next update that the bank takes is a write
  -- issue to the same word and epoch. That update is now in the read stage, whose forward bit and
  -- epoch are tested here and whose op was recorded one edge earlier (NEXT UPDATE below), or at the
  -- queue head, compared in full one edge earlier as it entered the empty queue.
  for b: source_t do
    if s.result[b].op.valid then
      hold := false;
      if ECO_RULE then
        if s.read[b].op.valid then
          hold := s.read[b].forward
                  & (!ECO_EPOCH_COMPARE | s.read[b].op.epoch = s.result[b].op.epoch);
        else
          hold := s.queue[b][0].valid;
        end;
        hold := hold & !s.no_issue_next[b];
      end;
      n.flag[b][s.result[b].op.epoch] := s.result[b].zero & !hold;
      n.flag_trail[b].valid := true;
      n.flag_trail[b].owed := s.result[b].op.owed;
      n.updates := n.updates - 1;
      progress := true;
    else
      clear_trail(n.flag_trail[b]);
    end;
  end;

  -- UPDATE LOOP AND SRAM WRITE
  for b: source_t do
    if s.read[b].op.valid then
      if s.read[b].forward then
        operand := s.result[b].word;
      else
        operand := s.read[b].data;
      end;
      assert operand = s.ram[b] "update loop used a stale word";
      e := s.read[b].op.epoch;
      if s.read[b].op.ack then
        assert operand[e] > 0 "acknowledgment found its counter at zero";
        count := operand[e] - 1;
      else
        assert operand[e] < MAX_COUNT "counter beyond its range";
        count := operand[e] + 1;
      end;
      operand[e] := count;
      n.ram[b] := operand;
      n.result[b].op := s.read[b].op;
      n.result[b].word := operand;
      n.result[b].zero := count = 0;
    else
      clear_result(n.result[b]);
    end;
  end;

  -- ARBITRATION AND SRAM READ
  -- One source per bank, so every update meets the word that the loop writes at this edge.
  for b: source_t do
    head := s.queue[b][0];
    if head.valid then
      writing := s.read[b].op.valid;
      if FORWARD_ON_WORD then
        forward := writing;
      else
        forward := writing & s.read[b].op.epoch = head.epoch;
      end;
      assert !(writing & !forward) "word read at the edge at which it is written";
      n.read[b].op := head;
      n.read[b].op.late := false;
      n.read[b].forward := forward;
      if forward then
        undefine n.read[b].data;
      else
        n.read[b].data := s.ram[b];
      end;
    else
      clear_read(n.read[b]);
    end;
  end;

  -- GHOST: ORDER IN WHICH THE BANK TAKES THE LATE ISSUE
  if s.late.valid then
    head := s.queue[s.late.source][0];
    if head.valid & head.late then
      if head.ack then
        n.late.ack_taken := true;
      else
        clear_late(n.late);
      end;
    elsif s.late.ack_taken then
      if head.valid then
        n.late.after_other := true;
      elsif s.late.gaps < 2 then
        n.late.gaps := s.late.gaps + 1;
      end;
    end;
  end;

  -- BANK QUEUE: HEAD OUT, OLDEST LANE ENTRIES IN
  for l: lane_t do
    for k: slot_t do
      taken[l][k] := false;
    end;
  end;
  for b: source_t do
    tail := 0;
    for k: depth_t do
      if k < QUEUE_DEPTH - 1 then
        n.queue[b][k] := s.queue[b][k + 1];
        if s.queue[b][k + 1].valid then tail := tail + 1; end;
      end;
    end;
    clear_update(n.queue[b][QUEUE_DEPTH - 1]);
    room := QUEUE_DEPTH - tail;
    found := true;
    while room > 0 & found do
      found := false;
      best_l := 0;
      best_k := 0;
      for l: lane_t do
        for k: slot_t do
          if s.lane[l][k].valid & !taken[l][k] then
            if s.lane[l][k].source = b & (ADMIT_FROM_WHOLE_SKID | k = 0) then
              if !found | ahead(s.lane[l][k], l, s.lane[best_l][best_k], best_l) then
                found := true;
                best_l := l;
                best_k := k;
              end;
            end;
          end;
        end;
      end;
      if found then
        taken[best_l][best_k] := true;
        n.queue[b][tail] := s.lane[best_l][best_k];
        tail := tail + 1;
        room := room - 1;
      end;
    end;
  end;

  -- NEXT UPDATE
  -- Loaded with the read stage. The update that follows the one in the read stage is the head
  -- taken at this edge, of which only the op is kept, or with the queue empty the update entering
  -- it. With none entering, the RTL compares zero fields, a write issue of epoch 0 to word 0. The
  -- model takes word 0 as the bank's own word, so only the head valid term of the flag write
  -- masks it.
  for b: source_t do
    if ECO_RULE & s.read[b].op.valid then
      head := s.queue[b][0];
      entering := n.queue[b][0];
      if head.valid then
        n.no_issue_next[b] := head.ack;
      elsif entering.valid then
        n.no_issue_next[b] := !(ECO_QUEUE_HEAD & !entering.ack
                                & (!ECO_EPOCH_COMPARE | entering.epoch = s.read[b].op.epoch));
      else
        n.no_issue_next[b] := !(ECO_QUEUE_HEAD & (!ECO_EPOCH_COMPARE | s.read[b].op.epoch = 0));
      end;
    else
      undefine n.no_issue_next[b];
    end;
  end;

  -- ADMISSION ORDER
  for l: lane_t do
    for k: slot_t do
      if taken[l][k] then
        for l2: lane_t do
          for k2: slot_t do
            if s.lane[l2][k2].valid & !taken[l2][k2] & s.lane[l2][k2].source = s.lane[l][k].source then
              if l2 = l then
                assert !ahead(s.lane[l2][k2], l2, s.lane[l][k], l) "lane order broken in a bank";
              end;
              if s.lane[l2][k2].epoch = s.lane[l][k].epoch then
                assert !ahead(s.lane[l2][k2], l2, s.lane[l][k], l) "acceptance order broken on a counter";
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- LANE REGISTERS DRAIN
  for l: lane_t do
    fill := 0;
    for k: slot_t do
      clear_update(n.lane[l][k]);
    end;
    for k: slot_t do
      if s.lane[l][k].valid & !taken[l][k] then
        n.lane[l][fill] := s.lane[l][k];
        fill := fill + 1;
      end;
    end;
  end;

  -- GHOST: FENCE MOVED INTO THE TABLE
  if written then
    for l: lane_t do
      for k: slot_t do
        rename_update(n.lane[l][k], written, entry, false, 0);
      end;
    end;
    for b: source_t do
      for k: depth_t do
        rename_update(n.queue[b][k], written, entry, false, 0);
      end;
      rename_update(n.read[b].op, written, entry, false, 0);
      rename_update(n.result[b].op, written, entry, false, 0);
      rename_trail(n.flag_trail[b], written, entry, false, 0);
      rename_trail(n.cluster_trail[b], written, entry, false, 0);
    end;
    rename_late(n.late, written, entry, false, 0);
  end;

  -- STAMP COUNTER ADVANCES
  for l: lane_t do
    for k: slot_t do
      if n.lane[l][k].valid then step(n.lane[l][k].stamp); end;
    end;
  end;
  for b: source_t do
    for k: depth_t do
      if n.queue[b][k].valid then step(n.queue[b][k].stamp); end;
    end;
    if n.read[b].op.valid then step(n.read[b].op.stamp); end;
    if n.result[b].op.valid then step(n.result[b].op.stamp); end;
    step(n.bank_horizon[b]);
  end;
  step(n.ingress_horizon);
  step(n.horizon);
  for i: entry_t do
    if n.table[i].valid then
      if !n.table[i].done then
        if !n.table[i].eligible then step(n.table[i].stamp); end;
      end;
    end;
  end;

  n.edge.progress := progress;
  s := n;
end;

ruleset c0: input_t; c1: input_t; fence: fence_input_t; credit: boolean do
rule "inputs"
  s.edge.taken
  & (c0 = 0 | s.edge.lane_ready[0])
  & (c1 = 0 | s.edge.lane_ready[1])
  & (fence = 0 | s.edge.request_ready)
  & (!credit | credit_due())
  & s.updates + (c0 = 0 ? 0 : 1) + (c1 = 0 ? 0 : 1) <= UPDATE_BUDGET
  & s.fences + (fence = 0 ? 0 : 1) <= FENCE_BUDGET
  & (!s.quiet | quiet_inputs(c0, c1, fence, credit))
==>
var
  c: input_t;
  fill: 0..SKID;
  slot: slot_t;
  progress: boolean;
begin
  progress := s.edge.progress;

  -- LANES ACCEPT
  for l: lane_t do
    if l = 0 then c := c0; else c := c1; end;
    if c != 0 then
      fill := 0;
      for k: slot_t do
        if s.lane[l][k].valid then fill := fill + 1; end;
      end;
      s.lane[l][fill].valid := true;
      s.lane[l][fill].source := lane_source(c);
      s.lane[l][fill].epoch := lane_epoch(c);
      s.lane[l][fill].ack := s.accepted[lane_source(c)][lane_epoch(c)] = MAX_COUNT;
      s.lane[l][fill].stamp := (NOW + STAMPS - 1) % STAMPS;
      clear_owed(s.lane[l][fill].owed);
      s.lane[l][fill].late := late_counter(c);
      if s.lane[l][fill].late & !s.lane[l][fill].ack then
        s.lane[l][fill].owed := s.late.owed;
        s.late.held := false;
        undefine s.late.owed;
      end;
      if s.lane[l][fill].ack then
        s.accepted[lane_source(c)][lane_epoch(c)] := s.accepted[lane_source(c)][lane_epoch(c)] - 1;
      else
        s.accepted[lane_source(c)][lane_epoch(c)] := s.accepted[lane_source(c)][lane_epoch(c)] + 1;
      end;
      s.updates := s.updates + 1;
      progress := true;
    end;
  end;

  -- REQUEST ACCEPTED
  -- Every update accepted at this edge or earlier and not yet in the centre bits is owed to it.
  if fence != 0 then
    fill := 0;
    for k: slot_t do
      if s.request[k].valid then fill := fill + 1; end;
    end;
    slot := fill;
    s.request[slot].valid := true;
    s.request[slot].source := fence_source(fence);
    s.request[slot].epoch := 1;
    s.request[slot].device := fence_device(fence);
    s.fences := s.fences + 1;
    for l: lane_t do
      for k: slot_t do
        rename_update(s.lane[l][k], false, 0, true, slot);
      end;
    end;
    for b: source_t do
      for k: depth_t do
        rename_update(s.queue[b][k], false, 0, true, slot);
      end;
      rename_update(s.read[b].op, false, 0, true, slot);
      rename_update(s.result[b].op, false, 0, true, slot);
      rename_trail(s.flag_trail[b], false, 0, true, slot);
      rename_trail(s.cluster_trail[b], false, 0, true, slot);
    end;
    if s.late.valid then
      rename_late(s.late, false, 0, fence_device(fence) | fence_source(fence) = s.late.source, slot);
    end;
  end;

  if CREDIT_LOOP then
    s.credit_port := credit;
  end;

  -- GHOST: DRAIN PROGRESS
  if s.quiet then
    if progress then
      s.still := 0;
    else
      assert s.still < QUIET_LIMIT - 1 "slice stopped draining";
      s.still := s.still + 1;
    end;
    if idle() then
      s.quiet := false;
      s.still := 0;
    end;
  end;

  undefine s.edge;
  s.edge.taken := false;
end;
end;

-- RESET, AFTER THE SWEEP

startstate
begin
  for l: lane_t do
    for k: slot_t do
      clear_update(s.lane[l][k]);
    end;
  end;
  for k: slot_t do
    clear_request(s.request[k]);
  end;
  for b: source_t do
    for k: depth_t do
      clear_update(s.queue[b][k]);
    end;
    clear_read(s.read[b]);
    clear_result(s.result[b]);
    undefine s.no_issue_next[b];
    for e: epoch_t do
      s.ram[b][e] := 0;
      s.flag[b][e] := true;
      s.cluster[b][e] := true;
      s.centre_cluster[b][e] := true;
      s.accepted[b][e] := 0;
    end;
    s.bank_horizon[b] := 0;
    s.mask[b] := true;
    clear_trail(s.flag_trail[b]);
    clear_trail(s.cluster_trail[b]);
  end;
  s.ingress_horizon := 0;
  for e: epoch_t do
    s.centre_device[e] := true;
  end;
  s.horizon := 0;
  for i: entry_t do
    clear_fence(s.table[i]);
  end;
  s.cpl_valid := false;
  if CREDIT_LOOP then
    s.credits := CREDITS;
    s.credit_port := false;
  else
    undefine s.credits;
    undefine s.credit_port;
  end;
  clear_late(s.late);
  s.updates := 0;
  s.fences := 0;
  s.quiet := false;
  s.still := 0;
  undefine s.edge;
  s.edge.taken := false;
end;

-- PROPERTIES

-- A flag held by a write issue at the queue head is clear at zero for one edge while that issue
-- is in the read stage and the result stage is empty.
invariant "flags follow the counters"
  forall b: source_t do
    forall e: epoch_t do
      (s.result[b].op.valid & s.result[b].op.epoch = e)
      | (ECO_RULE & !s.result[b].op.valid & s.read[b].op.valid & !s.read[b].op.ack
         & s.read[b].op.epoch = e & !s.flag[b][e] & s.ram[b][e] = 0)
      | s.flag[b][e] = (s.ram[b][e] = 0)
    end
  end;

-- The result, read and queue registers of a bank hold updates in acceptance order, so the
-- oldest of them is the first valid one.
invariant "bank pipeline in acceptance order"
  forall b: source_t do
    (!s.result[b].op.valid | !s.read[b].op.valid | age(s.result[b].op.stamp) >= age(s.read[b].op.stamp))
    & (!s.read[b].op.valid | !s.queue[b][0].valid | age(s.read[b].op.stamp) >= age(s.queue[b][0].stamp))
    & (!s.result[b].op.valid | !s.queue[b][0].valid | age(s.result[b].op.stamp) >= age(s.queue[b][0].stamp))
    & forall k: depth_t do
        k = 0 | !s.queue[b][k].valid | age(s.queue[b][k - 1].stamp) >= age(s.queue[b][k].stamp)
      end
  end;

-- Runs that leave out an order of the late issue drop every state in which it has occurred.
assume "late issue taken in an order under test"
  !s.late.valid | s.late.gaps <= LATE_GAPS & (LATE_AFTER_OTHER | !s.late.after_other);

invariant "stay bound"
  (forall l: lane_t do forall k: slot_t do
     !s.lane[l][k].valid | age(s.lane[l][k].stamp) < MAX_STAY end end)
  & (forall b: source_t do
       (forall k: depth_t do !s.queue[b][k].valid | age(s.queue[b][k].stamp) < MAX_STAY end)
       & (!s.read[b].op.valid | age(s.read[b].op.stamp) < MAX_STAY)
       & (!s.result[b].op.valid | age(s.result[b].op.stamp) < MAX_STAY)
     end);
