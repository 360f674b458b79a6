-- Deming-BM queue manager pipeline, cycle by cycle

-- Two queues of egress port 0 (a lossless class and the trim class) share four
-- descriptors, the fewest with which a tail outside the head cache can be
-- appended to while the trim unit holds a packet. Descriptors 0 and 1 sit in
-- one SRAM, the last one in the other refill group and any other in a second
-- SRAM of the first group, so writes meet on one write port and refills meet
-- on one group read. Both ingress sources append to either queue, the trim
-- source appends what it popped to the trim class, engine 0 pops either queue
-- and trim pops the lossless one.
--
-- A cycle takes the inputs one at a time in phases and then steps every
-- register at once. A descriptor field that no register holds is undefined,
-- so any use of stale data is an error.
--
-- VARIANT 0 is the design. The others are broken on purpose and must fail:
--   1  an append to a cached tail writes the SRAM only (review finding O4)
--   2  a refill does not take the tail-link writes that were waiting
--   3  a pop is granted while the head is still being refilled
const
  NUM_ADDRESSES: 4;
  NUM_INGRESS: 2;
  NUM_QUEUES: 2;
  NUM_SOURCES: NUM_INGRESS + 1;
  TRIM_SOURCE: NUM_INGRESS;
  LOSSLESS_QUEUE: 0;
  TRIM_QUEUE: 1;
  ENGINE_PHASE: NUM_INGRESS + 1;
  TRIM_POP_PHASE: NUM_INGRESS + 2;
  REFILL_PHASE: NUM_INGRESS + 3;
  CLOCK_PHASE: NUM_INGRESS + 4;
  VARIANT: 0;

type
  address_t: 0..NUM_ADDRESSES-1;
  queue_t: 0..NUM_QUEUES-1;
  source_t: 0..NUM_SOURCES-1;
  slot_t: 0..1;
  group_t: 0..1;
  sram_t: 0..7;
  count_t: 0..NUM_ADDRESSES;
  phase_t: 0..CLOCK_PHASE;

  pointer_t: record
    at: address_t;
  end;

  body_t: record
    owner: address_t;
  end;

  word_t: record
    next: pointer_t;
    body: body_t;
  end;

  append_t: record
    valid: boolean;
    qid: queue_t;
    head: pointer_t;
    body: body_t;
  end;

  link_t: record
    valid: boolean;
    waited: boolean;
    addr: pointer_t;
    next: pointer_t;
  end;

  queue_rec_t: record
    nonempty: boolean;
    head_slot: slot_t;
    valid: array[slot_t] of boolean;
    pending: array[slot_t] of boolean;
    landing: array[slot_t] of boolean;
    fixed: array[slot_t] of boolean;
    head_pointer: pointer_t;
    tail: pointer_t;
    next: array[slot_t] of pointer_t;
    body: array[slot_t] of body_t;
  end;

  landing_t: record
    valid: boolean;
    addr: pointer_t;
    word: word_t;
  end;

  ghost_t: record
    count: count_t;
    entry: array[address_t] of address_t;
  end;

  owner_t: enum {ADDRESS_FREE, ADDRESS_OFFERED, ADDRESS_QUEUED, ADDRESS_TRIMMING};

var
  phase: phase_t;

  -- inputs, held by their sources until taken
  offers: array[source_t] of append_t;
  engine_valid: boolean;
  engine_qid: queue_t;
  trim_valid: boolean;
  refill_pick: queue_t;

  -- pipeline registers
  waited: array[source_t] of boolean;
  older: array[source_t] of array[source_t] of boolean;
  links: array[source_t] of link_t;
  seen: array[source_t] of link_t;
  queues: array[queue_t] of queue_rec_t;
  landings: array[group_t] of landing_t;
  sram: array[address_t] of word_t;

  -- reference
  ghost: array[queue_t] of ghost_t;
  owner: array[address_t] of owner_t;
  trim_holds: pointer_t;

-- address map

function sram_of(a: address_t): sram_t;
begin
  if a < 2 then
    return 0;
  elsif a = NUM_ADDRESSES - 1 then
    return 4;
  else
    return 1;
  end;
end;

function group_of(a: address_t): group_t;
begin
  return sram_of(a) / 4;
end;

-- queue state as the RTL decodes it

function follow(q: queue_t): slot_t;
begin
  return 1 - queues[q].head_slot;
end;

function follow_empty(q: queue_t): boolean;
var f: slot_t;
begin
  f := follow(q);
  return !(queues[q].valid[f] | queues[q].pending[f] | queues[q].landing[f]);
end;

function head_valid(q: queue_t): boolean;
begin
  return queues[q].valid[queues[q].head_slot];
end;

function head_in_flight(q: queue_t): boolean;
var h: slot_t;
begin
  h := queues[q].head_slot;
  return queues[q].pending[h] | queues[q].landing[h];
end;

function only_one(q: queue_t): boolean;
begin
  if !queues[q].nonempty then
    return false;
  end;
  return queues[q].head_pointer.at = queues[q].tail.at;
end;

function several(q: queue_t): boolean;
begin
  if !queues[q].nonempty then
    return false;
  end;
  return queues[q].head_pointer.at != queues[q].tail.at;
end;

function follow_is_tail(q: queue_t): boolean;
begin
  if follow_empty(q) then
    return false;
  end;
  if isundefined(queues[q].next[queues[q].head_slot].at) then
    error "head descriptor's next field was never written";
  end;
  return queues[q].next[queues[q].head_slot].at = queues[q].tail.at;
end;

function fetch_request(q: queue_t): boolean;
begin
  return queues[q].pending[0] | queues[q].pending[1];
end;

function fetch_addr(q: queue_t): pointer_t;
begin
  if head_in_flight(q) then
    return queues[q].head_pointer;
  end;
  return queues[q].next[queues[q].head_slot];
end;

function fetch_at(q: queue_t): address_t;
var p: pointer_t;
begin
  p := fetch_addr(q);
  if isundefined(p.at) then
    error "refill address taken from a next field that was never written";
  end;
  return p.at;
end;

function need_desc_write(q: queue_t): boolean;
begin
  return several(q);
end;

function need_link_write(q: queue_t): boolean;
begin
  if VARIANT = 1 then
    return queues[q].nonempty;
  end;
  return several(q) & !follow_is_tail(q);
end;

function poppable(q: queue_t): boolean;
begin
  if VARIANT = 3 then
    return true;
  end;
  return !queues[q].nonempty | head_valid(q);
end;

-- both queues want a refill from one group
function contested(): boolean;
begin
  if fetch_request(0) & fetch_request(1) then
    return group_of(fetch_at(0)) = group_of(fetch_at(1));
  end;
  return false;
end;

function in_ghost(a: address_t): boolean;
begin
  for q: queue_t do
    for k: address_t do
      if k < ghost[q].count then
        if ghost[q].entry[k] = a then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- pop check against the reference queue, as the response register will show it
procedure check_pop(q: queue_t; taken: boolean);
var h: slot_t;
    a: address_t;
begin
  if ghost[q].count = 0 then
    if queues[q].nonempty then
      error "pop of an empty queue answered with a packet";
    end;
    if taken then
      error "pop of an empty queue took a head";
    end;
    return;
  end;

  if !queues[q].nonempty then
    error "pop of a queue that holds a packet answered empty";
  end;
  if !taken then
    error "granted pop did not take the head";
  end;
  h := queues[q].head_slot;
  a := ghost[q].entry[0];
  if isundefined(queues[q].body[h].owner) then
    error "pop answered from a head slot that holds no descriptor";
  end;
  if queues[q].head_pointer.at != a then
    error "pop answered with the wrong head";
  end;
  if queues[q].body[h].owner != a then
    error "pop answered with another packet's descriptor";
  end;
  if ghost[q].count > 1 then
    if isundefined(queues[q].next[h].at) then
      error "head descriptor lost the next field of its successor";
    end;
    if queues[q].next[h].at != ghost[q].entry[1] then
      error "head descriptor has the wrong next field";
    end;
  end;
end;

procedure ghost_pop(q: queue_t);
begin
  for k: address_t do
    if k + 1 < ghost[q].count then
      ghost[q].entry[k] := ghost[q].entry[k + 1];
    end;
  end;
  ghost[q].count := ghost[q].count - 1;
  undefine ghost[q].entry[ghost[q].count];
end;

procedure ghost_push(q: queue_t; a: address_t);
begin
  if in_ghost(a) then
    error "descriptor appended twice";
  end;
  ghost[q].entry[ghost[q].count] := a;
  ghost[q].count := ghost[q].count + 1;
end;

-- one clock edge

procedure clock();
var
  -- append control
  ahead: array[source_t] of array[source_t] of boolean;
  same_queue_ahead: array[source_t] of boolean;
  same_sram_ahead: array[source_t] of boolean;
  link_blocks: array[source_t] of boolean;
  link_drain: array[source_t] of boolean;
  app_ready: array[source_t] of boolean;
  accept: array[source_t] of boolean;
  desc_write: array[source_t] of boolean;
  link_load: array[source_t] of boolean;
  queue_offer: array[queue_t] of boolean;
  queue_app: array[queue_t] of boolean;
  app_head: array[queue_t] of pointer_t;
  app_body: array[queue_t] of body_t;

  -- decoded queue state
  was_one: array[queue_t] of boolean;
  was_several: array[queue_t] of boolean;
  was_follow_tail: array[queue_t] of boolean;
  was_follow_empty: array[queue_t] of boolean;

  -- pops
  engine_hit: array[queue_t] of boolean;
  trim_hit: array[queue_t] of boolean;
  queue_pop: array[queue_t] of boolean;
  engine_grant: boolean;
  trim_grant: boolean;

  -- refill
  requesting: array[group_t] of array[queue_t] of boolean;
  fetch_grant: array[queue_t] of boolean;
  reading: array[group_t] of boolean;
  chosen: array[group_t] of pointer_t;
  refill_desc: array[group_t] of word_t;
  hits: 0..NUM_SOURCES;
  refill: word_t;

  -- next state
  next_queues: array[queue_t] of queue_rec_t;
  next_links: array[source_t] of link_t;
  next_landings: array[group_t] of landing_t;
  keep_pair: boolean;
  fix_head: boolean;
  fix_follow: boolean;
  h: slot_t;
  f: slot_t;
  q: queue_t;
  wrote: boolean;
begin
  for q: queue_t do
    was_one[q] := only_one(q);
    was_several[q] := several(q);
    was_follow_tail[q] := follow_is_tail(q);
    was_follow_empty[q] := follow_empty(q);
  end;

  -- The append offered first goes ahead, and of two offered in one cycle the
  -- lower source. One append per queue and cycle, one new descriptor per SRAM,
  -- and a waiting tail-link write has its SRAM's write port first.
  for r: source_t do
    for s: source_t do
      if r = s then
        ahead[r][s] := false;
      elsif waited[r] & waited[s] then
        ahead[r][s] := older[r][s];
      else
        ahead[r][s] := waited[r] | (!waited[s] & r < s);
      end;
    end;
  end;

  for s: source_t do
    same_queue_ahead[s] := false;
    same_sram_ahead[s] := false;
    link_blocks[s] := false;
    if offers[s].valid then
      for r: source_t do
        if ahead[r][s] & offers[r].valid then
          if offers[r].qid = offers[s].qid then
            same_queue_ahead[s] := true;
          end;
          if sram_of(offers[r].head.at) = sram_of(offers[s].head.at) then
            same_sram_ahead[s] := true;
          end;
        end;
        if links[r].valid then
          if sram_of(links[r].addr.at) = sram_of(offers[s].head.at) then
            link_blocks[s] := true;
          end;
        end;
      end;
    end;
  end;

  for s: source_t do
    link_drain[s] := links[s].valid;
    if links[s].valid then
      for r: source_t do
        if r != s & links[r].valid then
          if sram_of(links[r].addr.at) = sram_of(links[s].addr.at)
             & ((links[r].waited & !links[s].waited) | (links[r].waited = links[s].waited & r < s)) then
            link_drain[s] := false;
          end;
        end;
      end;
    end;
  end;

  for s: source_t do
    app_ready[s] := !same_queue_ahead[s] & !same_sram_ahead[s] & !link_blocks[s]
                    & !(links[s].valid & !link_drain[s]);
    accept[s] := offers[s].valid & app_ready[s];
    desc_write[s] := false;
    link_load[s] := false;
    if accept[s] then
      desc_write[s] := need_desc_write(offers[s].qid);
      link_load[s] := need_link_write(offers[s].qid);
    end;
    if link_load[s] & links[s].valid & !link_drain[s] then
      error "tail-link register overwritten";
    end;
  end;

  for q: queue_t do
    queue_offer[q] := false;
    queue_app[q] := false;
    undefine app_head[q];
    undefine app_body[q];
    for s: source_t do
      if offers[s].valid & !same_queue_ahead[s] & offers[s].qid = q then
        if queue_offer[q] then
          error "two appends offered to one queue go ahead together";
        end;
        queue_offer[q] := true;
        queue_app[q] := accept[s];
        app_head[q] := offers[s].head;
        app_body[q] := offers[s].body;
      end;
    end;
  end;

  -- pops: trim yields to the engine on the same queue
  for q: queue_t do
    engine_hit[q] := engine_valid & engine_qid = q;
    trim_hit[q] := trim_valid & q = LOSSLESS_QUEUE & !engine_hit[q];
    queue_pop[q] := (engine_hit[q] | trim_hit[q]) & head_valid(q);
    if VARIANT = 3 then
      queue_pop[q] := (engine_hit[q] | trim_hit[q]) & queues[q].nonempty;
    end;
  end;
  engine_grant := engine_valid & poppable(engine_qid);
  trim_grant := trim_valid & poppable(LOSSLESS_QUEUE) & !engine_hit[LOSSLESS_QUEUE];

  -- refill reads, one per group and cycle
  for g: group_t do
    reading[g] := false;
    undefine chosen[g];
    for q: queue_t do
      requesting[g][q] := false;
      if fetch_request(q) then
        if group_of(fetch_at(q)) = g then
          requesting[g][q] := true;
          reading[g] := true;
        end;
      end;
    end;
  end;
  for q: queue_t do
    fetch_grant[q] := false;
  end;
  for g: group_t do
    if reading[g] then
      if requesting[g][0] & requesting[g][1] then
        q := refill_pick;
      elsif requesting[g][0] then
        q := 0;
      else
        q := 1;
      end;
      fetch_grant[q] := true;
      chosen[g] := fetch_addr(q);
    end;
  end;

  -- refill data of last cycle's reads, with the tail links that were waiting then
  for g: group_t do
    undefine refill_desc[g];
    if landings[g].valid then
      refill_desc[g] := landings[g].word;
      hits := 0;
      for s: source_t do
        if seen[s].valid & VARIANT != 2 then
          if seen[s].addr.at = landings[g].addr.at then
            refill_desc[g].next := seen[s].next;
            hits := hits + 1;
          end;
        end;
      end;
      if hits > 1 then
        error "two tail links for one refilled word";
      end;
    end;
  end;

  -- pops against the reference queues
  if engine_grant then
    check_pop(engine_qid, queue_pop[engine_qid]);
  end;
  if trim_grant then
    check_pop(LOSSLESS_QUEUE, queue_pop[LOSSLESS_QUEUE]);
  end;
  for q: queue_t do
    if queue_pop[q] & !((engine_grant & engine_qid = q) | (trim_grant & q = LOSSLESS_QUEUE)) then
      error "head taken without a grant";
    end;
  end;

  -- queues
  for q: queue_t do
    next_queues[q] := queues[q];
    h := queues[q].head_slot;
    f := follow(q);
    fix_head := queue_app[q] & was_one[q] & VARIANT != 1;
    fix_follow := queue_app[q] & was_several[q] & was_follow_tail[q] & VARIANT != 1;
    keep_pair := was_several[q] & (!was_follow_tail[q] | queue_app[q]);

    undefine refill;
    if queues[q].landing[0] | queues[q].landing[1] then
      refill := refill_desc[group_of(fetch_at(q))];
    end;

    for i: slot_t do
      next_queues[q].valid[i] := queues[q].valid[i] | queues[q].landing[i];
      next_queues[q].pending[i] := queues[q].pending[i] & !fetch_grant[q];
      next_queues[q].landing[i] := queues[q].pending[i] & fetch_grant[q];
      if queues[q].landing[i] then
        if !queues[q].fixed[i] then
          next_queues[q].next[i] := refill.next;
        end;
        next_queues[q].body[i] := refill.body;
      end;
    end;

    -- append: an empty queue fills the head slot, a queue of one the following
    -- slot, and a tail held in a slot gets its next field fixed
    if queue_app[q] then
      if !queues[q].nonempty then
        next_queues[q].valid[h] := true;
        if !queues[q].landing[h] then
          next_queues[q].body[h] := app_body[q];
        end;
        next_queues[q].head_pointer := app_head[q];
      end;
      if was_one[q] then
        next_queues[q].valid[f] := true;
        if !queues[q].landing[f] then
          next_queues[q].body[f] := app_body[q];
        end;
      end;
      if fix_head then
        next_queues[q].fixed[h] := true;
        next_queues[q].next[h] := app_head[q];
      end;
      if fix_follow then
        next_queues[q].fixed[f] := true;
        next_queues[q].next[f] := app_head[q];
      end;
      next_queues[q].tail := app_head[q];
    end;

    -- the head has landed, so the following address is known
    if queues[q].landing[h] & was_several[q] & was_follow_empty[q] then
      next_queues[q].pending[f] := true;
      next_queues[q].fixed[f] := false;
    end;

    -- pop: the following slot becomes the head and the freed slot refills
    if queue_pop[q] then
      next_queues[q].head_slot := f;
      if fix_head then
        next_queues[q].head_pointer := app_head[q];
      else
        next_queues[q].head_pointer := queues[q].next[h];
      end;
      next_queues[q].valid[h] := false;
      next_queues[q].pending[h] := keep_pair & next_queues[q].valid[f];
      next_queues[q].landing[h] := false;
      next_queues[q].fixed[h] := false;
    end;

    next_queues[q].nonempty := queue_app[q] | (queues[q].nonempty & !(queue_pop[q] & was_one[q]));

    -- idle fields
    for i: slot_t do
      if !next_queues[q].valid[i] & !next_queues[q].landing[i] then
        undefine next_queues[q].body[i];
        if !next_queues[q].fixed[i] then
          undefine next_queues[q].next[i];
        end;
      end;
      if !next_queues[q].valid[i] & !next_queues[q].pending[i] & !next_queues[q].landing[i] then
        next_queues[q].fixed[i] := false;
      end;
    end;
    if !next_queues[q].nonempty then
      undefine next_queues[q].head_pointer;
      undefine next_queues[q].tail;
    end;
  end;

  -- SRAM reads see the word before this edge's write
  for g: group_t do
    next_landings[g].valid := reading[g];
    undefine next_landings[g].addr;
    undefine next_landings[g].word;
    if reading[g] then
      next_landings[g].addr := chosen[g];
      next_landings[g].word := sram[chosen[g].at];
      if owner[chosen[g].at] != ADDRESS_QUEUED then
        error "refill read of a descriptor that no queue holds";
      end;
    end;
  end;

  -- SRAM writes: a waiting tail link first, else a new descriptor
  for k: sram_t do
    wrote := false;
    for s: source_t do
      if links[s].valid & link_drain[s] then
        if sram_of(links[s].addr.at) = k then
          sram[links[s].addr.at].next := links[s].next;
          wrote := true;
        end;
      end;
    end;
    for s: source_t do
      if desc_write[s] then
        if sram_of(offers[s].head.at) = k then
          if wrote then
            error "new descriptor and tail link on one write port";
          end;
          for g: group_t do
            if reading[g] then
              if chosen[g].at = offers[s].head.at then
                error "refill read of a descriptor written in the same cycle";
              end;
            end;
          end;
          sram[offers[s].head.at].body := offers[s].body;
          wrote := true;
        end;
      end;
    end;
  end;

  -- tail-link registers and the snapshot that the next refill sees
  for s: source_t do
    seen[s] := links[s];
    seen[s].waited := false;
    next_links[s] := links[s];
    next_links[s].valid := link_load[s] | (links[s].valid & !link_drain[s]);
    next_links[s].waited := !link_load[s] & links[s].valid & !link_drain[s];
    if link_load[s] then
      next_links[s].addr := queues[offers[s].qid].tail;
      next_links[s].next := offers[s].head;
    end;
    if !next_links[s].valid then
      undefine next_links[s].addr;
      undefine next_links[s].next;
    end;
  end;

  -- offer order
  for r: source_t do
    for s: source_t do
      older[r][s] := ahead[r][s];
    end;
  end;
  for s: source_t do
    waited[s] := offers[s].valid & !app_ready[s];
  end;
  for r: source_t do
    for s: source_t do
      if !(waited[r] & waited[s]) then
        older[r][s] := false;
      end;
    end;
  end;

  -- reference: pops, then the appends of this edge
  if engine_grant then
    if ghost[engine_qid].count > 0 then
      owner[ghost[engine_qid].entry[0]] := ADDRESS_FREE;
      undefine sram[ghost[engine_qid].entry[0]];
      ghost_pop(engine_qid);
    end;
    engine_valid := false;
    undefine engine_qid;
  end;
  if trim_grant then
    if ghost[LOSSLESS_QUEUE].count > 0 then
      trim_holds.at := ghost[LOSSLESS_QUEUE].entry[0];
      owner[trim_holds.at] := ADDRESS_TRIMMING;
      undefine sram[trim_holds.at];
      ghost_pop(LOSSLESS_QUEUE);
    end;
    trim_valid := false;
  end;
  for q: queue_t do
    if queue_app[q] then
      ghost_push(q, app_head[q].at);
      owner[app_head[q].at] := ADDRESS_QUEUED;
    end;
  end;
  for s: source_t do
    if accept[s] then
      offers[s].valid := false;
      undefine offers[s].qid;
      undefine offers[s].head;
      undefine offers[s].body;
    end;
  end;

  queues := next_queues;
  links := next_links;
  landings := next_landings;
  undefine refill_pick;
end;

-- start state

startstate "reset"
begin
  phase := 0;
  for s: source_t do
    offers[s].valid := false;
    undefine offers[s].qid;
    undefine offers[s].head;
    undefine offers[s].body;
    waited[s] := false;
    for r: source_t do
      older[r][s] := false;
    end;
    links[s].valid := false;
    links[s].waited := false;
    undefine links[s].addr;
    undefine links[s].next;
    seen[s].valid := false;
    seen[s].waited := false;
    undefine seen[s].addr;
    undefine seen[s].next;
  end;
  engine_valid := false;
  undefine engine_qid;
  trim_valid := false;
  undefine refill_pick;
  for q: queue_t do
    queues[q].nonempty := false;
    queues[q].head_slot := 0;
    for i: slot_t do
      queues[q].valid[i] := false;
      queues[q].pending[i] := false;
      queues[q].landing[i] := false;
      queues[q].fixed[i] := false;
    end;
    undefine queues[q].head_pointer;
    undefine queues[q].tail;
    undefine queues[q].next;
    undefine queues[q].body;
    ghost[q].count := 0;
    undefine ghost[q].entry;
  end;
  for g: group_t do
    landings[g].valid := false;
    undefine landings[g].addr;
    undefine landings[g].word;
  end;
  undefine sram;
  for a: address_t do
    owner[a] := ADDRESS_FREE;
  end;
  undefine trim_holds;
end;

-- inputs

ruleset s: 0..NUM_INGRESS-1; q: queue_t; a: address_t do
  rule "ingress offers an append"
    phase = s & !offers[s].valid & owner[a] = ADDRESS_FREE
  ==>
  begin
    owner[a] := ADDRESS_OFFERED;
    offers[s].valid := true;
    offers[s].qid := q;
    offers[s].head.at := a;
    offers[s].body.owner := a;
    phase := phase + 1;
  end;
end;

ruleset s: 0..NUM_INGRESS-1 do
  rule "ingress offers nothing new"
    phase = s
  ==>
  begin
    phase := phase + 1;
  end;
end;

rule "trim appends the packet it popped"
  phase = TRIM_SOURCE & !isundefined(trim_holds.at) & !offers[TRIM_SOURCE].valid
==>
var a: address_t;
begin
  a := trim_holds.at;
  owner[a] := ADDRESS_OFFERED;
  offers[TRIM_SOURCE].valid := true;
  offers[TRIM_SOURCE].qid := TRIM_QUEUE;
  offers[TRIM_SOURCE].head.at := a;
  offers[TRIM_SOURCE].body.owner := a;
  undefine trim_holds;
  phase := phase + 1;
end;

rule "trim appends nothing new"
  phase = TRIM_SOURCE
==>
begin
  phase := phase + 1;
end;

ruleset q: queue_t do
  rule "engine asks for a packet"
    phase = ENGINE_PHASE & !engine_valid
  ==>
  begin
    engine_valid := true;
    engine_qid := q;
    phase := phase + 1;
  end;
end;

rule "engine asks for nothing new"
  phase = ENGINE_PHASE
==>
begin
  phase := phase + 1;
end;

rule "trim asks for a packet"
  phase = TRIM_POP_PHASE & !trim_valid & isundefined(trim_holds.at)
==>
begin
  trim_valid := true;
  phase := phase + 1;
end;

-- the trim unit drops its request when the pause ends before the grant
rule "trim withdraws its request"
  phase = TRIM_POP_PHASE & trim_valid
==>
begin
  trim_valid := false;
  phase := phase + 1;
end;

rule "trim asks for nothing new"
  phase = TRIM_POP_PHASE
==>
begin
  phase := phase + 1;
end;

-- The refill pointer rotates over all sixteen queues, so either of two
-- queues may win a group.
ruleset q: queue_t do
  rule "refill priority"
    phase = REFILL_PHASE & contested()
  ==>
  begin
    refill_pick := q;
    phase := CLOCK_PHASE;
  end;
end;

rule "no refill contest"
  phase = REFILL_PHASE & !contested()
==>
begin
  phase := CLOCK_PHASE;
end;

rule "clock"
  phase = CLOCK_PHASE
==>
begin
  clock();
  phase := 0;
end;

-- invariants, between edges

invariant "a queue that holds packets knows its head and tail"
  forall q: queue_t do
    !queues[q].nonempty | (!isundefined(queues[q].head_pointer.at) & !isundefined(queues[q].tail.at))
  end;

invariant "queue status matches the reference"
  phase != 0 | forall q: queue_t do queues[q].nonempty = (ghost[q].count > 0) end;

invariant "length by address matches the reference"
  phase != 0 | forall q: queue_t do
    only_one(q) = (ghost[q].count = 1) & several(q) = (ghost[q].count > 1)
  end;

invariant "at most one refill per queue"
  forall q: queue_t do
    !((queues[q].pending[0] | queues[q].landing[0]) & (queues[q].pending[1] | queues[q].landing[1]))
  end;

invariant "a slot is in one state"
  forall q: queue_t do
    forall i: slot_t do
      !(queues[q].valid[i] & queues[q].pending[i])
      & !(queues[q].valid[i] & queues[q].landing[i])
      & !(queues[q].pending[i] & queues[q].landing[i])
    end
  end;

invariant "the head of a queue is cached or on its way"
  forall q: queue_t do
    !queues[q].nonempty | head_valid(q) | head_in_flight(q)
  end;

invariant "a queue of several holds its second descriptor once the head is cached"
  forall q: queue_t do
    !(several(q) & head_valid(q)) | !follow_empty(q)
  end;

invariant "every queued descriptor has one owner"
  forall a: address_t do
    (owner[a] = ADDRESS_QUEUED) = in_ghost(a)
  end;

-- progress

liveness "every append is taken"
  forall s: source_t do !offers[s].valid end;

liveness "every pop is granted"
  !engine_valid & !trim_valid;

liveness "the queues drain"
  forall q: queue_t do ghost[q].count = 0 end;
