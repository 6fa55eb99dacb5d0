-- Counter, fence and barrier messages of the slice, each message applied in one step.

const
  SOURCES: 2;
  CLUSTERS: 2;                     -- source s is in cluster s, and the last cluster takes the rest
  ENTRIES: 3;
  WRITES: 2;                       -- writes in flight at once
  MAX_FANOUT: 1;
  EPOCH_LIMIT: 7;                  -- ghost epochs run 0 to EPOCH_LIMIT, folded back by 4
  CHECKED_EPOCHS: 2;               -- e and e-1; 3 brings back the earlier check of e-2 as well

  -- DUTIES OF SOURCES, NETWORK AND SOFTWARE
  FENCES_PER_SOURCE: 1;            -- 2 breaks the duty (design review R3)
  SKEW: 1;                         -- a source fences epoch e once the others in scope opened e+1-SKEW
  NETWORK_ORDERED: true;           -- false: an acknowledgment may overtake its write's +1 or +N
  MASK_SET_IN_FLIGHT: false;       -- true: a mask bit may be set while a device fence is in flight
  OWN_BIT_KEPT: true;              -- false: a device fence may run while its own cluster is masked off
  DEVICE_SKEW: false;              -- true: every fence keeps the skew against every other source

  -- REDUCTIONS
  BARRIER: true;                   -- false: no arrivals

  -- PROPERTIES
  FAR_AHEAD_EXCUSED: true;         -- a source more than two epochs ahead may hold a fence
  WAIT_CYCLE_CHECKED: false;       -- fences of three sources must not hold each other in a cycle

type
  source_t: 0..SOURCES-1;
  cluster_t: 0..CLUSTERS-1;
  epoch_t: 0..3;
  ghost_epoch_t: 0..EPOCH_LIMIT;
  entry_t: 0..ENTRIES-1;
  write_t: 0..WRITES-1;
  count_t: -(WRITES*(MAX_FANOUT+1))..WRITES*(MAX_FANOUT+1);

  write_rec: record
    valid: boolean;
    source: source_t;
    epoch: ghost_epoch_t;
    issued: boolean;               -- its +1 has been accepted
    fanout: 0..MAX_FANOUT;
    fanout_sent: boolean;          -- its +N has been accepted
    acks: 0..MAX_FANOUT+1;         -- acknowledgments still to come
    owed: array [entry_t] of boolean;   -- ghost: fences that must wait for it
  end;

  fence_rec: record
    valid: boolean;
    source: source_t;
    epoch: ghost_epoch_t;          -- the slice holds it modulo 4
    device: boolean;
  end;

var
  -- SOURCES
  epoch: array [source_t] of ghost_epoch_t;
  in_flight: array [source_t] of 0..FENCES_PER_SOURCE;
  arrived: array [source_t] of boolean;

  -- NETWORK
  write: array [write_t] of write_rec;

  -- SLICE
  counter: array [source_t] of array [epoch_t] of count_t;
  table: array [entry_t] of fence_rec;
  mask: array [cluster_t] of boolean;
  arrivals: 0..SOURCES-1;
  release_sent: boolean;
  second_fence_error: boolean;

  -- GHOST
  early: boolean;                  -- a fence completed before a write it had to wait for
  quiet: boolean;                  -- sources and software send nothing new

-- HELPERS

procedure clear_write(var w: write_rec);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_fence(var f: fence_rec);
begin
  undefine f;
  f.valid := false;
end;

function cluster_of(src: source_t): cluster_t;
begin
  if src < CLUSTERS then
    return src;
  end;
  return CLUSTERS - 1;
end;

function in_scope(f: fence_rec; src: source_t): boolean;
begin
  if f.device then
    return mask[cluster_of(src)];
  end;
  return cluster_of(src) = cluster_of(f.source);
end;

function window_drained(f: fence_rec): boolean;
begin
  for src: source_t do
    if in_scope(f, src) then
      for d: 0..CHECKED_EPOCHS-1 do
        if counter[src][(f.epoch + 4 - d) % 4] != 0 then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

procedure retire(w: write_t);
begin
  if write[w].issued & write[w].fanout_sent & write[w].acks = 0 then
    clear_write(write[w]);
  end;
end;

-- Ghost epochs move down by 4 together once every one of them is 4 or more, so that the
-- slice's 2-bit epochs are unchanged and the state space stays finite.
procedure fold_epochs();
var low: boolean;
begin
  low := exists src: source_t do epoch[src] < 4 end;
  for w: write_t do
    if write[w].valid then
      if write[w].epoch < 4 then low := true; end;
    end;
  end;
  for i: entry_t do
    if table[i].valid then
      if table[i].epoch < 4 then low := true; end;
    end;
  end;
  if !low then
    for src: source_t do
      epoch[src] := epoch[src] - 4;
    end;
    for w: write_t do
      if write[w].valid then
        write[w].epoch := write[w].epoch - 4;
      end;
    end;
    for i: entry_t do
      if table[i].valid then
        table[i].epoch := table[i].epoch - 4;
      end;
    end;
  end;
end;

function expected_count(src: source_t; e: epoch_t): count_t;
var total: count_t;
begin
  total := 0;
  for w: write_t do
    if write[w].valid then
      if write[w].source = src & write[w].epoch % 4 = e then
        total := total + (write[w].issued ? 1 : 0) + (write[w].fanout_sent ? write[w].fanout : 0)
                 - (write[w].fanout + 1 - write[w].acks);
      end;
    end;
  end;
  return total;
end;

function arrived_count(): 0..SOURCES;
var total: 0..SOURCES;
begin
  total := 0;
  for src: source_t do
    if arrived[src] then total := total + 1; end;
  end;
  return total;
end;

-- SOURCES WRITE

ruleset src: source_t; fanout: 0..MAX_FANOUT do
rule "write sent"
  !quiet & exists w: write_t do !write[w].valid end
==>
var slot: write_t; found: boolean;
begin
  found := false;
  slot := 0;
  for w: write_t do
    if !found & !write[w].valid then
      found := true;
      slot := w;
    end;
  end;
  write[slot].valid := true;
  write[slot].source := src;
  write[slot].epoch := epoch[src];
  write[slot].issued := false;
  write[slot].fanout := fanout;
  write[slot].fanout_sent := fanout = 0;
  write[slot].acks := fanout + 1;
  for i: entry_t do
    write[slot].owed[i] := false;
  end;
end;
end;

-- EVENT LANES

ruleset w: write_t do
rule "write issue accepted (+1)"
  write[w].valid & !write[w].issued
==>
begin
  counter[write[w].source][write[w].epoch % 4] := counter[write[w].source][write[w].epoch % 4] + 1;
  write[w].issued := true;
  retire(w);
end;

rule "fan-out accepted (+N)"
  write[w].valid & !write[w].fanout_sent
==>
begin
  counter[write[w].source][write[w].epoch % 4] :=
    counter[write[w].source][write[w].epoch % 4] + write[w].fanout;
  write[w].fanout_sent := true;
  retire(w);
end;

rule "acknowledgment accepted (-1)"
  write[w].valid & write[w].acks > 0
  & (!NETWORK_ORDERED | write[w].issued & write[w].fanout_sent)
==>
begin
  if NETWORK_ORDERED then
    assert counter[write[w].source][write[w].epoch % 4] > 0 "acknowledgment to a drained counter";
  end;
  counter[write[w].source][write[w].epoch % 4] := counter[write[w].source][write[w].epoch % 4] - 1;
  write[w].acks := write[w].acks - 1;
  retire(w);
end;
end;

-- FENCES
-- A source fences only after every +1 of its own writes has been accepted.

ruleset src: source_t; device: boolean do
rule "fence accepted"
  !quiet
  & in_flight[src] < FENCES_PER_SOURCE
  & (!device | mask[cluster_of(src)] | !OWN_BIT_KEPT)
  & epoch[src] < EPOCH_LIMIT
  & (forall other: source_t do
       other = src
       | !(DEVICE_SKEW | (device ? mask[cluster_of(other)] : cluster_of(other) = cluster_of(src)))
       | epoch[src] + 1 <= epoch[other] + SKEW
     end)
  & (forall w: write_t do !write[w].valid | write[w].source != src | write[w].issued end)
  & (exists i: entry_t do !table[i].valid end)
==>
var slot: entry_t; found: boolean;
begin
  if exists i: entry_t do table[i].valid & table[i].source = src end then
    second_fence_error := true;
  end;
  found := false;
  slot := 0;
  for i: entry_t do
    if !found & !table[i].valid then
      found := true;
      slot := i;
    end;
  end;
  table[slot].valid := true;
  table[slot].source := src;
  table[slot].epoch := epoch[src];
  table[slot].device := device;
  for w: write_t do
    if write[w].valid then
      write[w].owed[slot] := write[w].issued & write[w].epoch <= epoch[src];
    end;
  end;
  epoch[src] := epoch[src] + 1;
  in_flight[src] := in_flight[src] + 1;
  fold_epochs();
end;
end;

ruleset i: entry_t do
rule "fence completed"
  table[i].valid & window_drained(table[i])
==>
begin
  for w: write_t do
    if write[w].valid then
      if write[w].owed[i] & in_scope(table[i], write[w].source) then
        early := true;
      end;
      write[w].owed[i] := false;
    end;
  end;
  assert in_flight[table[i].source] > 0 "completion for a source with no fence";
  in_flight[table[i].source] := in_flight[table[i].source] - 1;
  clear_fence(table[i]);
end;
end;

-- SCOPE MASK
-- Software sets a bit only while no device fence is in flight, because the sources of a cluster
-- outside the mask were not held to the skew duty of the pending device fences. It clears a bit
-- only while no source of that cluster has a device fence in flight, and a source issues a
-- device fence only while its own bit is set: a device fence that skips its own cluster lets the
-- source open epochs past its own outstanding writes.

function device_fence_in_flight(src: source_t): boolean;
begin
  return exists i: entry_t do table[i].valid & table[i].device & table[i].source = src end;
end;

ruleset c: cluster_t do
rule "scope mask written"
  !quiet
  & (mask[c] | MASK_SET_IN_FLIGHT | !(exists src: source_t do device_fence_in_flight(src) end))
  & (!mask[c] | !OWN_BIT_KEPT
     | !(exists src: source_t do cluster_of(src) = c & device_fence_in_flight(src) end))
==>
begin
  mask[c] := !mask[c];
end;
end;

-- BARRIER, ONE GROUP OF BOTH SOURCES

ruleset src: source_t do
rule "arrival accepted"
  BARRIER & !quiet & !arrived[src]
==>
begin
  assert !release_sent "arrival before the release reached every source";
  arrived[src] := true;
  if arrivals = SOURCES - 1 then
    assert forall other: source_t do arrived[other] end "release with a source missing";
    arrivals := 0;
    release_sent := true;
  else
    arrivals := arrivals + 1;
  end;
end;
end;

rule "release delivered"
  release_sent
==>
begin
  for src: source_t do
    assert arrived[src] "release to a source that did not arrive";
    arrived[src] := false;
  end;
  release_sent := false;
end;

-- DRAIN
-- Once sources and software stop, every step left delivers a message or completes a fence, so
-- the slice drains unless some state has no step at all, which the deadlock check reports.

function drained(): boolean;
begin
  return (forall w: write_t do !write[w].valid end)
         & (forall i: entry_t do !table[i].valid end)
         & !release_sent;
end;

rule "sources stop"
  !quiet
==>
begin
  quiet := true;
end;

rule "sources resume"
  quiet & drained()
==>
begin
  quiet := false;
end;

-- RESET

startstate
begin
  for src: source_t do
    epoch[src] := 0;
    in_flight[src] := 0;
    arrived[src] := false;
    for e: epoch_t do
      counter[src][e] := 0;
    end;
  end;
  for c: cluster_t do
    mask[c] := true;
  end;
  for w: write_t do
    clear_write(write[w]);
  end;
  for i: entry_t do
    clear_fence(table[i]);
  end;
  arrivals := 0;
  release_sent := false;
  second_fence_error := false;
  early := false;
  quiet := false;
end;

-- PROPERTIES

invariant "counters hold the sum of accepted updates"
  forall src: source_t do
    forall e: epoch_t do
      counter[src][e] = expected_count(src, e)
    end
  end;

invariant "arrivals counted once"
  arrivals = (release_sent ? 0 : arrived_count());

invariant "an early completion is flagged"
  !early | second_fence_error;

invariant "fences wait for their writes"
  !early;

-- A fence must not wait for writes newer than its own epoch, or two fences can wait on each
-- other for as long as their sources keep writing.
function own_epochs_drained(f: fence_rec): boolean;
begin
  return forall w: write_t do
           !write[w].valid | !in_scope(f, write[w].source) | write[w].epoch > f.epoch
         end;
end;

-- Cluster fences let a cluster run ahead of a device fence, and its writes in e+3 and later land
-- in the checked slots. That wait ends once the cluster opens an epoch two past e, unless a
-- fence of its own is held in turn.
function far_ahead(f: fence_rec): boolean;
begin
  return exists src: source_t do in_scope(f, src) & epoch[src] > f.epoch + 2 end;
end;

invariant "fences wait only for their own epochs"
  forall i: entry_t do
    !table[i].valid | window_drained(table[i]) | !own_epochs_drained(table[i])
    | FAR_AHEAD_EXCUSED & far_ahead(table[i])
  end;

-- A source whose own fence is in flight stays in its open epoch and may keep writing there. A
-- fence that reads that epoch waits for as long as the source goes on. Fences that can be held
-- around a cycle in this way complete only once every source of the cycle stops writing.
function holds(x: source_t; y: source_t): boolean;
begin
  return x != y & in_flight[y] = FENCES_PER_SOURCE
         & exists i: entry_t do
             table[i].valid & table[i].source = x & in_scope(table[i], y)
             & exists d: 0..CHECKED_EPOCHS-1 do (table[i].epoch + 4 - d) % 4 = epoch[y] % 4 end
           end;
end;

invariant "fences never hold each other in a cycle"
  !WAIT_CYCLE_CHECKED
  | !exists x: source_t do
       exists y: source_t do
         holds(x, y) & (holds(y, x) | exists z: source_t do holds(y, z) & holds(z, x) end)
       end
     end;
