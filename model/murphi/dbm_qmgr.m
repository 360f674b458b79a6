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
-- so any use of stale data is an error. The head cache keeps its states, fixed
-- bits and next fields by position (head and follow) and its two bodies in
-- place, as the RTL does.
--
-- VARIANT 0 is the design. The others are broken on purpose and must fail:
--   1  an append to a cached tail writes the SRAM only (review finding O4)
--   2  a refill does not take the tail-link writes that were waiting
--   3  a pop is granted while the head is still being refilled
--   4  an append to a queue of one fills the follow slot while its head lands,
--      so the fill takes the queue's body bus from the landing refill
--   5  a new descriptor is written only when its queue already holds several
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

  -- one cache position: empty, valid, pending a refill or landing
  position_t: record
    valid: boolean;
    pending: boolean;
    landing: boolean;
    fixed: boolean;
    next: pointer_t;
  end;

  queue_rec_t: record
    nonempty: boolean;
    only_one: boolean;
    head_slot: slot_t;
    head: position_t;
    follow: position_t;
    request: array[group_t] of boolean;
    landing_group: group_t;
    head_pointer: pointer_t;
    tail: pointer_t;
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

function in_use(p: position_t): boolean;
begin
  return p.valid | p.pending | p.landing;
end;

function several(q: queue_t): boolean;
begin
  return queues[q].nonempty & !queues[q].only_one;
end;

function follow_is_tail(q: queue_t): boolean;
begin
  if !in_use(queues[q].follow) then
    return false;
  end;
  if isundefined(queues[q].head.next.at) then
    error "head descriptor's next field was never written";
  end;
  return queues[q].head.next.at = queues[q].tail.at;
end;

function fetch_addr(q: queue_t): pointer_t;
begin
  if queues[q].head.pending then
    return queues[q].head_pointer;
  end;
  return queues[q].head.next;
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

function need_link_write(q: queue_t): boolean;
begin
  if VARIANT = 1 then
    return queues[q].nonempty;
  end;
  return several(q) & !follow_is_tail(q);
end;

function need_desc_write(q: queue_t): boolean;
begin
  if VARIANT = 5 then
    return several(q);
  end;
  return true;
end;

function poppable(q: queue_t): boolean;
begin
  if VARIANT = 3 then
    return true;
  end;
  return !queues[q].nonempty | queues[q].head.valid;
end;

-- both queues want the read of one group
function contested(): boolean;
begin
  for g: group_t do
    if queues[0].request[g] & queues[1].request[g] then
      return true;
    end;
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
    if isundefined(queues[q].head.next.at) then
      error "head descriptor lost the next field of its successor";
    end;
    if queues[q].head.next.at != ghost[q].entry[1] then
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

-- Fields that no later cycle reads are undefined, so that states differ only
-- in what matters: a fixed bit is read only while its position is pending or
-- landing, a next field only while its position is in use and, when pending,
-- fixed, and a body only while its slot is valid.
procedure settle(var p: position_t);
begin
  if !p.pending & !p.landing then
    p.fixed := false;
  end;
  if !in_use(p) | (p.pending & !p.fixed) then
    undefine p.next;
  end;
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
  was_empty: array[queue_t] of boolean;
  was_one: array[queue_t] of boolean;
  was_several: array[queue_t] of boolean;
  was_follow_tail: array[queue_t] of boolean;
  was_follow_in_use: array[queue_t] of boolean;
  wants_link: array[queue_t] of boolean;
  wants_desc: array[queue_t] of boolean;

  -- pops
  engine_hit: array[queue_t] of boolean;
  trim_hit: array[queue_t] of boolean;
  queue_pop: array[queue_t] of boolean;
  engine_grant: boolean;
  trim_grant: boolean;

  -- refill
  fetch_grant: array[queue_t] of boolean;
  granted_group: array[queue_t] of group_t;
  reading: array[group_t] of boolean;
  chosen: array[group_t] of pointer_t;
  refill_desc: array[group_t] of word_t;
  hits: 0..NUM_SOURCES;
  refill: word_t;

  -- one queue's step
  now: queue_rec_t;
  offer: boolean;
  taken: boolean;
  pop: boolean;
  landing: boolean;
  head_grant: boolean;
  follow_grant: boolean;
  fill_head: boolean;
  fill_follow: boolean;
  fix_head: boolean;
  fix_follow: boolean;
  keep_pair: boolean;
  follow_refills: boolean;
  head_lands: boolean;
  head_next_landed: pointer_t;
  follow_next_landed: pointer_t;
  bus: body_t;
  h: slot_t;
  f: slot_t;
  q: queue_t;

  -- next state
  next_queues: array[queue_t] of queue_rec_t;
  next_links: array[source_t] of link_t;
  next_landings: array[group_t] of landing_t;
  wrote: boolean;
begin
  for q: queue_t do
    was_empty[q] := !queues[q].nonempty;
    was_one[q] := queues[q].only_one;
    was_several[q] := several(q);
    was_follow_tail[q] := follow_is_tail(q);
    was_follow_in_use[q] := in_use(queues[q].follow);
    wants_link[q] := need_link_write(q);
    wants_desc[q] := need_desc_write(q);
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
      desc_write[s] := wants_desc[offers[s].qid];
      link_load[s] := wants_link[offers[s].qid];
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

  -- Pops. Trim is granted only while the engine of the queue's port asks for
  -- no queue at all, so the engine also wins a queue that both ask for.
  for q: queue_t do
    engine_hit[q] := engine_valid & engine_qid = q;
    trim_hit[q] := trim_valid & q = LOSSLESS_QUEUE & !engine_valid;
    queue_pop[q] := (engine_hit[q] | trim_hit[q]) & queues[q].head.valid;
    if VARIANT = 3 then
      queue_pop[q] := (engine_hit[q] | trim_hit[q]) & queues[q].nonempty;
    end;
  end;
  engine_grant := engine_valid & poppable(engine_qid);
  trim_grant := trim_valid & poppable(LOSSLESS_QUEUE) & !engine_valid;

  -- refill reads from the registered requests, one per group and cycle
  for q: queue_t do
    fetch_grant[q] := false;
    undefine granted_group[q];
  end;
  for g: group_t do
    reading[g] := false;
    undefine chosen[g];
    if queues[0].request[g] | queues[1].request[g] then
      if queues[0].request[g] & queues[1].request[g] then
        q := refill_pick;
      elsif queues[0].request[g] then
        q := 0;
      else
        q := 1;
      end;
      reading[g] := true;
      fetch_grant[q] := true;
      granted_group[q] := g;
      chosen[g] := fetch_addr(q);
      if isundefined(chosen[g].at) then
        error "refill address taken from a next field that was never written";
      end;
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
    now := queues[q];
    next_queues[q] := now;
    h := now.head_slot;
    f := 1 - h;
    offer := queue_offer[q];
    taken := queue_app[q];
    pop := queue_pop[q];
    head_grant := now.head.pending & fetch_grant[q];
    follow_grant := now.follow.pending & fetch_grant[q];
    landing := now.head.landing | now.follow.landing;

    undefine refill;
    if landing then
      if !landings[now.landing_group].valid then
        error "landing without a refill read";
      end;
      if (now.head.landing & landings[now.landing_group].addr.at != now.head_pointer.at)
         | (now.follow.landing & landings[now.landing_group].addr.at != now.head.next.at) then
        error "landing data belongs to another refill";
      end;
      refill := refill_desc[now.landing_group];
    end;

    -- Append targets. While the head lands, an append to a queue of one
    -- leaves the follow slot empty and refills it from the new word.
    fill_head := was_empty[q];
    fill_follow := was_one[q] & !now.head.landing;
    if VARIANT = 4 then
      fill_follow := was_one[q];
    end;
    fix_head := was_one[q] & VARIANT != 1;
    fix_follow := was_several[q] & was_follow_tail[q] & VARIANT != 1;

    -- next fields at the end of this cycle, before any pop; an offer that is
    -- not taken loads its head too, which means nothing until one is taken
    head_next_landed := now.head.next;
    if fix_head & offer then
      head_next_landed := app_head[q];
    elsif now.head.landing & !now.head.fixed then
      head_next_landed := refill.next;
    end;
    follow_next_landed := now.follow.next;
    if fix_follow & offer then
      follow_next_landed := app_head[q];
    elsif now.follow.landing & !now.follow.fixed then
      follow_next_landed := refill.next;
    end;

    keep_pair := was_several[q] & (!was_follow_tail[q] | taken);
    follow_refills := pop & keep_pair & (now.follow.valid | now.follow.landing);
    head_lands := now.head.landing & !was_follow_in_use[q] & (was_several[q] | (was_one[q] & taken));
    if VARIANT = 4 then
      head_lands := now.head.landing & !was_follow_in_use[q] & was_several[q];
    end;

    -- positions in place: append, landing and refill issue
    next_queues[q].head.valid := now.head.valid | now.head.landing | (fill_head & taken);
    next_queues[q].head.pending := now.head.pending & !head_grant;
    next_queues[q].head.landing := head_grant;
    next_queues[q].head.fixed := now.head.fixed | (fix_head & offer);
    if (fix_head & offer) | (now.head.landing & !now.head.fixed) then
      next_queues[q].head.next := head_next_landed;
    end;
    next_queues[q].follow.valid := now.follow.valid | now.follow.landing | (fill_follow & taken);
    next_queues[q].follow.pending := (now.follow.pending & !follow_grant) | head_lands;
    next_queues[q].follow.landing := follow_grant;
    next_queues[q].follow.fixed := (now.follow.fixed | (fix_follow & offer))
                                   & !(now.head.landing & !was_follow_in_use[q]);
    if (fix_follow & offer) | (now.follow.landing & !now.follow.fixed) then
      next_queues[q].follow.next := follow_next_landed;
    end;

    -- pop: the follow position becomes the head, and the freed slot refills
    -- behind the new head once that head is known
    if pop then
      next_queues[q].head_slot := f;
      next_queues[q].head.valid := next_queues[q].follow.valid;
      next_queues[q].head.pending := now.follow.pending & !follow_grant;
      next_queues[q].head.landing := follow_grant;
      next_queues[q].head.fixed := now.follow.fixed | (fix_follow & offer);
      next_queues[q].head.next := follow_next_landed;
      next_queues[q].follow.valid := false;
      next_queues[q].follow.pending := follow_refills;
      next_queues[q].follow.landing := false;
      next_queues[q].follow.fixed := false;
    end;

    -- pointers
    if pop then
      next_queues[q].head_pointer := head_next_landed;
    elsif was_empty[q] & offer then
      next_queues[q].head_pointer := app_head[q];
    end;
    if taken then
      next_queues[q].tail := app_head[q];
    end;

    -- length
    next_queues[q].nonempty := taken | (now.nonempty & !(pop & was_one[q]));
    if taken then
      next_queues[q].only_one := was_empty[q] | (was_one[q] & pop);
    else
      next_queues[q].only_one := (was_one[q] & !pop) | (was_several[q] & pop & was_follow_tail[q]);
    end;

    -- refill requests by group
    if fetch_grant[q] then
      next_queues[q].request[0] := false;
      next_queues[q].request[1] := false;
      next_queues[q].landing_group := granted_group[q];
    end;
    if follow_refills then
      if isundefined(follow_next_landed.at) then
        error "refill address taken from a next field that was never written";
      end;
      next_queues[q].request[group_of(follow_next_landed.at)] := true;
    end;
    if head_lands then
      if isundefined(head_next_landed.at) then
        error "refill address taken from a next field that was never written";
      end;
      next_queues[q].request[group_of(head_next_landed.at)] := true;
    end;

    -- bodies: one bus a queue, the landing refill or else the offered append
    if landing then
      bus := refill.body;
    else
      bus := app_body[q];
    end;
    if now.head.landing | (fill_head & offer) then
      next_queues[q].body[h] := bus;
    end;
    if now.follow.landing | (fill_follow & offer) then
      next_queues[q].body[f] := bus;
    end;

    -- idle fields
    settle(next_queues[q].head);
    settle(next_queues[q].follow);
    if !next_queues[q].head.valid then
      undefine next_queues[q].body[next_queues[q].head_slot];
    end;
    if !next_queues[q].follow.valid then
      undefine next_queues[q].body[1 - next_queues[q].head_slot];
    end;
    if !next_queues[q].head.landing & !next_queues[q].follow.landing then
      undefine next_queues[q].landing_group;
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
      if isundefined(sram[chosen[g].at].body.owner) then
        error "refill read a descriptor that was never written";
      end;
    end;
  end;

  -- SRAM writes: a waiting tail link first, else a new descriptor
  for k: sram_t do
    wrote := false;
    for s: source_t do
      if links[s].valid & link_drain[s] then
        if sram_of(links[s].addr.at) = k then
          if owner[links[s].addr.at] != ADDRESS_QUEUED then
            error "tail-link write to a descriptor that no queue holds";
          end;
          sram[links[s].addr.at].next := links[s].next;
          wrote := true;
        end;
      end;
    end;
    for s: source_t do
      if desc_write[s] then
        if sram_of(offers[s].head.at) = k then
          if wrote then
            error "two writes on one SRAM write port";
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
    queues[q].only_one := false;
    queues[q].head_slot := 0;
    queues[q].head.valid := false;
    queues[q].head.pending := false;
    queues[q].head.landing := false;
    queues[q].head.fixed := false;
    undefine queues[q].head.next;
    queues[q].follow.valid := false;
    queues[q].follow.pending := false;
    queues[q].follow.landing := false;
    queues[q].follow.fixed := false;
    undefine queues[q].follow.next;
    for g: group_t do
      queues[q].request[g] := false;
    end;
    undefine queues[q].landing_group;
    undefine queues[q].head_pointer;
    undefine queues[q].tail;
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

invariant "length flag matches the reference"
  phase != 0 | forall q: queue_t do queues[q].only_one = (ghost[q].count = 1) end;

invariant "head and tail pointers match the reference"
  phase != 0 | forall q: queue_t do
    ghost[q].count = 0
    | (queues[q].head_pointer.at = ghost[q].entry[0]
       & queues[q].tail.at = ghost[q].entry[ghost[q].count - 1])
  end;

invariant "at most one refill per queue"
  forall q: queue_t do
    !((queues[q].head.pending | queues[q].head.landing)
      & (queues[q].follow.pending | queues[q].follow.landing))
  end;

invariant "a position is in one state"
  forall q: queue_t do
    !(queues[q].head.valid & queues[q].head.pending)
    & !(queues[q].head.valid & queues[q].head.landing)
    & !(queues[q].head.pending & queues[q].head.landing)
    & !(queues[q].follow.valid & queues[q].follow.pending)
    & !(queues[q].follow.valid & queues[q].follow.landing)
    & !(queues[q].follow.pending & queues[q].follow.landing)
  end;

invariant "the head of a queue is cached or on its way"
  forall q: queue_t do
    queues[q].nonempty = in_use(queues[q].head)
  end;

invariant "a queue of several holds its second descriptor once the head is cached"
  forall q: queue_t do
    !(several(q) & queues[q].head.valid) | in_use(queues[q].follow)
  end;

invariant "a second descriptor only in a queue of several"
  forall q: queue_t do
    !in_use(queues[q].follow) | several(q)
  end;

invariant "refill requests match the pending position"
  forall q: queue_t do
    forall g: group_t do
      queues[q].request[g]
      = ((queues[q].head.pending | queues[q].follow.pending) & group_of(fetch_at(q)) = g)
    end
  end;

invariant "two tail-link writes to one descriptor"
  forall r: source_t do
    forall s: source_t do
      r = s | !links[r].valid | !links[s].valid | links[r].addr.at != links[s].addr.at
    end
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
