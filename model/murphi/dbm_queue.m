-- Deming-BM cell and queue protocol at message level

-- Two banks of two cells with one write-buffer entry each are the smallest
-- buffer in which a four-cell packet fills the buffer, two packets contend for
-- cells and credits, and the cells of one packet are written out of order.
-- One ingress port sends into one lossless queue, and the trim unit moves its
-- head packets to the lossy queue of the same port. Packet numbers are reused,
-- so traffic never ends.
--
-- VARIANT 0 is the design. The others are broken on purpose and must fail:
--   1  the write tracker appends in completion order, not arrival order
--   2  a packet is appended when its cells are written, before its link is
--   3  the trim unit works on the head packet without popping it first
--   4  a credit stands for an empty buffer entry, without a free index
const
  NUM_BANKS: 2;
  NUM_INDICES: 2;
  WB_DEPTH: 1;
  MAX_LENGTH: 4;
  NUM_PACKETS: 2;
  CREDIT_LIMIT: 2;
  READS_IN_FLIGHT: 2;
  VARIANT: 0;

type
  bank_t: 0..NUM_BANKS-1;
  index_t: 0..NUM_INDICES-1;
  packet_t: scalarset(NUM_PACKETS);
  seq_t: 0..MAX_LENGTH-1;
  length_t: 1..MAX_LENGTH;
  count_t: 0..MAX_LENGTH;
  pending_t: 0..MAX_LENGTH+1;
  queue_t: 0..1;
  slot_t: 0..NUM_PACKETS-1;
  live_t: 0..NUM_PACKETS;

  address_t: record
    bank: bank_t;
    index: index_t;
  end;

  cell_state_t: enum {CELL_FREE, CELL_BUFFERED, CELL_STORED, CELL_READING};

  cell_t: record
    state: cell_state_t;
    owner: packet_t;
    seq: seq_t;
    data_packet: packet_t;
    data_seq: seq_t;
    link: address_t;
  end;

  phase_t: enum {
    PKT_IDLE,
    PKT_ARRIVING,
    PKT_WAITING,
    PKT_QUEUED,
    PKT_DEQUEUING,
    PKT_TRIMMING,
    PKT_TRIMMED,
    PKT_TRIM_DEQUEUING
  };

  packet_rec_t: record
    phase: phase_t;
    length: length_t;
    sent: count_t;
    cells: array[seq_t] of address_t;
    pending: pending_t;
    link_pending: boolean;
  end;

  fifo_t: record
    count: live_t;
    entry: array[slot_t] of packet_t;
  end;

  buffer_t: record
    count: 0..WB_DEPTH;
    entry: array[0..WB_DEPTH-1] of index_t;
  end;

  ingress_t: record
    valid: boolean;
    packet: packet_t;
    seq: seq_t;
  end;

  request_t: record
    valid: boolean;
    queue: queue_t;
  end;

  engine_t: record
    busy: boolean;
    packet: packet_t;
    next: count_t;
    link3: address_t;
    reads: 0..READS_IN_FLIGHT;
    read_seq: array[0..READS_IN_FLIGHT-1] of seq_t;
  end;

  trim_t: record
    busy: boolean;
    packet: packet_t;
    next: count_t;
    link3: address_t;
  end;

var
  cells: array[bank_t] of array[index_t] of cell_t;
  buffers: array[bank_t] of buffer_t;
  packets: array[packet_t] of packet_rec_t;
  arrivals: fifo_t;
  queues: array[queue_t] of fifo_t;
  done_messages: array[packet_t] of pending_t;
  credits: 0..CREDIT_LIMIT;
  ingress: ingress_t;
  request: request_t;
  engine: engine_t;
  trim: trim_t;

-- helpers

function free_cells(b: bank_t): 0..NUM_INDICES;
var n: 0..NUM_INDICES;
begin
  n := 0;
  for i: index_t do
    if cells[b][i].state = CELL_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function buffered_cells(b: bank_t): 0..NUM_INDICES;
var n: 0..NUM_INDICES;
begin
  n := 0;
  for i: index_t do
    if cells[b][i].state = CELL_BUFFERED then
      n := n + 1;
    end;
  end;
  return n;
end;

function usable_entries(): 0..NUM_BANKS*WB_DEPTH;
var n: 0..NUM_BANKS*WB_DEPTH;
begin
  n := 0;
  for b: bank_t do
    if VARIANT = 4 | WB_DEPTH - buffers[b].count <= free_cells(b) then
      n := n + WB_DEPTH - buffers[b].count;
    else
      n := n + free_cells(b);
    end;
  end;
  return n;
end;

function in_flight(): 0..1;
begin
  if ingress.valid then
    return 1;
  end;
  return 0;
end;

function has_room(b: bank_t): boolean;
begin
  return buffers[b].count < WB_DEPTH & free_cells(b) > 0;
end;

function is_live(p: packet_t): boolean;
begin
  return packets[p].phase != PKT_IDLE;
end;

function in_lossless_path(p: packet_t): boolean;
begin
  return packets[p].phase = PKT_ARRIVING
       | packets[p].phase = PKT_WAITING
       | packets[p].phase = PKT_QUEUED;
end;

function arrival_rank(p: packet_t): slot_t;
var r: slot_t;
begin
  r := 0;
  for s: slot_t do
    if s < arrivals.count then
      if arrivals.entry[s] = p then
        r := s;
      end;
    end;
  end;
  return r;
end;

function older(o: packet_t; p: packet_t): boolean;
begin
  return is_live(o) & o != p & arrival_rank(o) < arrival_rank(p);
end;

procedure fifo_push(var f: fifo_t; p: packet_t);
begin
  assert f.count < NUM_PACKETS "fifo overflow";
  f.entry[f.count] := p;
  f.count := f.count + 1;
end;

procedure fifo_remove(var f: fifo_t; p: packet_t);
var found: boolean;
begin
  found := false;
  for s: slot_t do
    if s < f.count then
      if found then
        f.entry[s - 1] := f.entry[s];
      elsif f.entry[s] = p then
        found := true;
      end;
    end;
  end;
  assert found "packet not in fifo";
  f.count := f.count - 1;
  undefine f.entry[f.count];
end;

procedure free_cell(a: address_t);
begin
  cells[a.bank][a.index].state := CELL_FREE;
  undefine cells[a.bank][a.index].owner;
  undefine cells[a.bank][a.index].seq;
  undefine cells[a.bank][a.index].data_packet;
  undefine cells[a.bank][a.index].data_seq;
  undefine cells[a.bank][a.index].link;
end;

procedure retire(p: packet_t);
begin
  fifo_remove(arrivals, p);
  packets[p].phase := PKT_IDLE;
  undefine packets[p].length;
  undefine packets[p].sent;
  undefine packets[p].cells;
  undefine packets[p].pending;
  undefine packets[p].link_pending;
end;

-- Leaving the lossless queue: every older packet of the port must have left it already
procedure check_lossless_order(p: packet_t);
begin
  for o: packet_t do
    if older(o, p) & in_lossless_path(o) then
      error "packet left the lossless queue ahead of an older packet of its port";
    end;
  end;
end;

procedure check_trimmed_order(p: packet_t);
begin
  for o: packet_t do
    if older(o, p) & (packets[o].phase = PKT_TRIMMED | in_lossless_path(o)) then
      error "trimmed packet left ahead of an older packet";
    end;
  end;
end;

-- start state

startstate "reset"
begin
  for b: bank_t do
    for i: index_t do
      cells[b][i].state := CELL_FREE;
      undefine cells[b][i].owner;
      undefine cells[b][i].seq;
      undefine cells[b][i].data_packet;
      undefine cells[b][i].data_seq;
      undefine cells[b][i].link;
    end;
    buffers[b].count := 0;
    undefine buffers[b].entry;
  end;
  for p: packet_t do
    packets[p].phase := PKT_IDLE;
    undefine packets[p].length;
    undefine packets[p].sent;
    undefine packets[p].cells;
    undefine packets[p].pending;
    undefine packets[p].link_pending;
    done_messages[p] := 0;
  end;
  arrivals.count := 0;
  undefine arrivals.entry;
  for q: queue_t do
    queues[q].count := 0;
    undefine queues[q].entry;
  end;
  credits := 0;
  ingress.valid := false;
  undefine ingress.packet;
  undefine ingress.seq;
  request.valid := false;
  undefine request.queue;
  engine.busy := false;
  undefine engine.packet;
  undefine engine.next;
  undefine engine.link3;
  engine.reads := 0;
  undefine engine.read_seq;
  trim.busy := false;
  undefine trim.packet;
  undefine trim.next;
  undefine trim.link3;
end;

-- credits

rule "return credit"
  credits < CREDIT_LIMIT & usable_entries() > credits + in_flight()
==>
begin
  credits := credits + 1;
end;

-- MAC

ruleset p: packet_t; l: length_t do
  rule "start packet"
    packets[p].phase = PKT_IDLE
    & !exists o: packet_t do packets[o].phase = PKT_ARRIVING end
  ==>
  begin
    packets[p].phase := PKT_ARRIVING;
    packets[p].length := l;
    packets[p].sent := 0;
    packets[p].pending := 0;
    packets[p].link_pending := false;
    fifo_push(arrivals, p);
  end;
end;

ruleset p: packet_t do
  rule "send cell"
    packets[p].phase = PKT_ARRIVING
    & packets[p].sent < packets[p].length
    & credits > 0
    & !ingress.valid
  ==>
  begin
    credits := credits - 1;
    ingress.valid := true;
    ingress.packet := p;
    ingress.seq := packets[p].sent;
    packets[p].sent := packets[p].sent + 1;
  end;
end;

-- Steering: any bank with buffer room and a free index, the lowest free index
ruleset b: bank_t do
  rule "capture cell"
    ingress.valid & has_room(b)
  ==>
  var p: packet_t;
      s: seq_t;
      a: address_t;
      chosen: boolean;
  begin
    p := ingress.packet;
    s := ingress.seq;
    chosen := false;
    for i: index_t do
      if !chosen & cells[b][i].state = CELL_FREE then
        a.bank := b;
        a.index := i;
        chosen := true;
      end;
    end;

    cells[a.bank][a.index].state := CELL_BUFFERED;
    cells[a.bank][a.index].owner := p;
    cells[a.bank][a.index].seq := s;
    buffers[b].entry[buffers[b].count] := a.index;
    buffers[b].count := buffers[b].count + 1;
    packets[p].cells[s] := a;
    packets[p].pending := packets[p].pending + 1;

    -- link of cell 0 names cell 3
    if s = 3 then
      packets[p].link_pending := true;
      packets[p].pending := packets[p].pending + 1;
    end;

    if s = packets[p].length - 1 then
      packets[p].phase := PKT_WAITING;
    end;

    ingress.valid := false;
    undefine ingress.packet;
    undefine ingress.seq;
  end;
end;

-- banks

ruleset b: bank_t do
  rule "write buffered cell"
    buffers[b].count > 0
  ==>
  var i: index_t;
      p: packet_t;
  begin
    i := buffers[b].entry[0];
    if cells[b][i].state != CELL_BUFFERED then
      error "write buffer holds a cell that is not buffered";
    end;
    p := cells[b][i].owner;
    cells[b][i].state := CELL_STORED;
    cells[b][i].data_packet := p;
    cells[b][i].data_seq := cells[b][i].seq;
    for k: 0..WB_DEPTH-1 do
      if k + 1 < buffers[b].count then
        buffers[b].entry[k] := buffers[b].entry[k + 1];
      end;
    end;
    buffers[b].count := buffers[b].count - 1;
    undefine buffers[b].entry[buffers[b].count];
    done_messages[p] := done_messages[p] + 1;
  end;
end;

ruleset p: packet_t do
  rule "write link"
    is_live(p) & packets[p].link_pending
  ==>
  var a: address_t;
  begin
    a := packets[p].cells[0];
    cells[a.bank][a.index].link := packets[p].cells[3];
    packets[p].link_pending := false;
    done_messages[p] := done_messages[p] + 1;
  end;
end;

-- write tracker

ruleset p: packet_t do
  rule "take write done"
    done_messages[p] > 0
  ==>
  begin
    if !is_live(p) then
      error "write done for a packet that is not in the buffer";
    end;
    if packets[p].pending = 0 then
      error "write done that no write is waiting for";
    end;
    packets[p].pending := packets[p].pending - 1;
    done_messages[p] := done_messages[p] - 1;
  end;
end;

ruleset p: packet_t do
  rule "append packet"
    packets[p].phase = PKT_WAITING
    & (packets[p].pending = 0
       | (VARIANT = 2 & packets[p].pending = 1 & packets[p].link_pending))
    & (VARIANT = 1
       | !exists o: packet_t do older(o, p) & (packets[o].phase = PKT_ARRIVING | packets[o].phase = PKT_WAITING) end)
  ==>
  begin
    packets[p].phase := PKT_QUEUED;
    fifo_push(queues[0], p);
  end;
end;

-- scheduler and dequeue engine

ruleset q: queue_t do
  rule "request dequeue"
    !request.valid
  ==>
  begin
    request.valid := true;
    request.queue := q;
  end;
end;

rule "pop for dequeue"
  request.valid & !engine.busy
==>
var q: queue_t;
    p: packet_t;
begin
  q := request.queue;
  request.valid := false;
  undefine request.queue;

  -- an empty queue is answered at once
  if queues[q].count > 0 then
    p := queues[q].entry[0];
    fifo_remove(queues[q], p);
    if q = 0 then
      check_lossless_order(p);
      if packets[p].phase != PKT_QUEUED then
        error "dequeue took a packet that is not queued";
      end;
      packets[p].phase := PKT_DEQUEUING;
    else
      check_trimmed_order(p);
      if packets[p].phase != PKT_TRIMMED then
        error "dequeue took a packet that is not trimmed";
      end;
      packets[p].phase := PKT_TRIM_DEQUEUING;
    end;
    engine.busy := true;
    engine.packet := p;
    engine.next := 0;
  end;
end;

rule "issue read"
  engine.busy
  & engine.next < packets[engine.packet].length
  & engine.reads < READS_IN_FLIGHT
  & (engine.next < 3 | !isundefined(engine.link3.bank))
==>
var p: packet_t;
    a: address_t;
begin
  p := engine.packet;
  if engine.next < 3 then
    a := packets[p].cells[engine.next];
  else
    a := engine.link3;
  end;

  switch cells[a.bank][a.index].state
  case CELL_FREE:
    error "read of a free cell";
  case CELL_BUFFERED:
    error "read of a cell still in its write buffer";
  case CELL_READING:
    error "cell read twice";
  else
  end;

  cells[a.bank][a.index].state := CELL_READING;
  engine.read_seq[engine.reads] := engine.next;
  engine.reads := engine.reads + 1;
  engine.next := engine.next + 1;
end;

-- The bank returns reads in issue order and frees each cell as it reads it
rule "complete read"
  engine.reads > 0
==>
var p: packet_t;
    s: seq_t;
    a: address_t;
begin
  p := engine.packet;
  s := engine.read_seq[0];
  if s < 3 then
    a := packets[p].cells[s];
  else
    a := engine.link3;
  end;

  if cells[a.bank][a.index].state != CELL_READING then
    error "read data for a cell that is not being read";
  end;
  if cells[a.bank][a.index].data_packet != p | cells[a.bank][a.index].data_seq != s then
    error "read returned data that was not written to this cell";
  end;

  if s = 0 & packets[p].length > 3 then
    if isundefined(cells[a.bank][a.index].link.bank) then
      error "link read before it was written";
    end;
    engine.link3 := cells[a.bank][a.index].link;
  end;

  free_cell(a);
  undefine packets[p].cells[s];

  for k: 0..READS_IN_FLIGHT-1 do
    if k + 1 < engine.reads then
      engine.read_seq[k] := engine.read_seq[k + 1];
    end;
  end;
  engine.reads := engine.reads - 1;
  undefine engine.read_seq[engine.reads];

  if s = packets[p].length - 1 then
    retire(p);
    engine.busy := false;
    undefine engine.packet;
    undefine engine.next;
    undefine engine.link3;
  end;
end;

-- trim unit

rule "pop for trim"
  !trim.busy & queues[0].count > 0
  & (VARIANT != 3 | packets[queues[0].entry[0]].phase = PKT_QUEUED)
==>
var p: packet_t;
begin
  p := queues[0].entry[0];
  if VARIANT != 3 then
    fifo_remove(queues[0], p);
    check_lossless_order(p);
  end;
  packets[p].phase := PKT_TRIMMING;
  trim.busy := true;
  trim.packet := p;
  trim.next := 1;
end;

-- Link-only read of cell 0 to find cell 3, and cell 0 stays
rule "trim reads link"
  trim.busy
  & packets[trim.packet].length > 3
  & isundefined(trim.link3.bank)
==>
var a: address_t;
begin
  a := packets[trim.packet].cells[0];
  if cells[a.bank][a.index].state != CELL_STORED then
    error "trim read the link of a cell that is not stored";
  end;
  if isundefined(cells[a.bank][a.index].link.bank) then
    error "trim read a link before it was written";
  end;
  trim.link3 := cells[a.bank][a.index].link;
end;

rule "trim frees cell"
  trim.busy
  & trim.next < packets[trim.packet].length
  & (trim.next < 3 | !isundefined(trim.link3.bank))
==>
var p: packet_t;
    a: address_t;
begin
  p := trim.packet;
  if trim.next < 3 then
    a := packets[p].cells[trim.next];
  else
    a := trim.link3;
  end;

  if cells[a.bank][a.index].state = CELL_FREE then
    error "double free";
  end;
  if cells[a.bank][a.index].state != CELL_STORED
     | cells[a.bank][a.index].owner != p
     | cells[a.bank][a.index].seq != trim.next then
    error "trim freed a cell that its packet does not hold";
  end;

  free_cell(a);
  undefine packets[p].cells[trim.next];
  trim.next := trim.next + 1;
end;

rule "trim appends"
  trim.busy
  & trim.next = packets[trim.packet].length
==>
var p: packet_t;
begin
  p := trim.packet;
  if VARIANT = 3 then
    if queues[0].count = 0 then
      error "trimmed packet is gone from its queue";
    end;
    if queues[0].entry[0] != p then
      error "trimmed packet is no longer at the head of its queue";
    end;
    fifo_remove(queues[0], p);
  end;
  if packets[p].phase != PKT_TRIMMING then
    error "trimmed packet was taken by a dequeue";
  end;
  packets[p].length := 1;
  packets[p].phase := PKT_TRIMMED;
  fifo_push(queues[1], p);
  trim.busy := false;
  undefine trim.packet;
  undefine trim.next;
  undefine trim.link3;
end;

-- ownership

invariant "every cell held by a packet is owned by it"
  forall p: packet_t do
    forall s: seq_t do
      isundefined(packets[p].cells[s].bank)
      | (cells[packets[p].cells[s].bank][packets[p].cells[s].index].state != CELL_FREE
         & cells[packets[p].cells[s].bank][packets[p].cells[s].index].owner = p
         & cells[packets[p].cells[s].bank][packets[p].cells[s].index].seq = s)
    end
  end;

invariant "no leaked cell"
  forall b: bank_t do
    forall i: index_t do
      cells[b][i].state = CELL_FREE
      | (is_live(cells[b][i].owner)
         & !isundefined(packets[cells[b][i].owner].cells[cells[b][i].seq].bank)
         & packets[cells[b][i].owner].cells[cells[b][i].seq].bank = b
         & packets[cells[b][i].owner].cells[cells[b][i].seq].index = i)
    end
  end;

invariant "write buffer holds exactly the buffered cells"
  forall b: bank_t do
    buffers[b].count = buffered_cells(b)
  end;

invariant "an admitted cell always finds a usable entry"
  !ingress.valid | exists b: bank_t do has_room(b) end;

invariant "credits never exceed usable entries"
  credits + in_flight() <= usable_entries();

invariant "no cell is read while no dequeue runs"
  engine.busy | engine.reads = 0;

-- progress

liveness "every packet is eventually dequeued or trimmed"
  forall p: packet_t do packets[p].phase = PKT_IDLE end;

liveness "every request is answered"
  !request.valid;

liveness "the trim unit finishes its packet"
  !trim.busy;
