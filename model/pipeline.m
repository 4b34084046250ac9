-- Enqueue and dequeue pipelines of ports 0 and 2, one queue each, cycle by cycle as in the interface's write path and dequeue loop, with head-queue slots, tails, free lists, prefetch, link-write queues with forwarding and the watermark stall.
-- We check that every cell is in exactly one place, that each queue leaves in write order with its own data and link metadata, that no stage meets a state it does not expect, and that every queue can always drain while grants are offered.
-- Banks hold 2 cells rather than 3, because 3 cells per bank ran past five minutes, so a free list never holds two cells and a freed cell never meets a free-list read in flight, and the watermark is 0 so that so few cells still reach the stall.
-- The allocator does not avoid the bank read in the write cycle, which two banks cannot do for two lanes, and admission, credits, parity errors and reset are left out.

const
  BANKS: 2;
  WORDS: 2;
  CELLS: 4;
  NULL: 4;
  -- ports 0 and 2, as 0 and 1
  PORTS: 2;
  LANES: 2;
  SLOTS: 2;
  SEQS: 2;
  DEPTH: 4;
  WATERMARK: 0;
  NO_GRANT: 2;

type
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS;
  cell_t: 0..CELLS-1;
  pointer_t: 0..CELLS;
  port_t: 0..PORTS-1;
  grant_t: 0..PORTS;
  tag_t: 0..PORTS*SEQS-1;
  seq_t: 0..SEQS-1;
  count_t: 0..2*CELLS;
  slot_t: 0..SLOTS-1;
  fill_t: 0..SLOTS;
  depth_t: 0..DEPTH;
  index_t: 0..DEPTH-1;

  link_t: record
    pointer: pointer_t;
    tag: tag_t;
  end;

  slot_state_t: enum { RESERVED, FILLED };

  head_slot_t: record
    state: slot_state_t;
    cell: cell_t;
    tag: tag_t;
  end;

  entry_t: record
    cell: cell_t;
    tag: tag_t;
  end;

  -- one queue in each port
  queue_rec: record
    ungranted: count_t;
    head: array [slot_t] of head_slot_t;
    heads: fill_t;
    tail: array [slot_t] of cell_t;
    order: array [cell_t] of entry_t;
    seq: seq_t;
  end;

  request_t: record
    valid: boolean;
    tag: tag_t;
  end;

  response_t: record
    valid: boolean;
    cell: cell_t;
    tag: tag_t;
  end;

  write_t: record
    valid: boolean;
    address: cell_t;
    link: link_t;
  end;

  dequeue_t: record
    valid: boolean;
    port: port_t;
    cell: cell_t;
    tag: tag_t;
    refill: boolean;
    link: link_t;
  end;

  write_queue_t: record
    count: depth_t;
    entry: array [index_t] of write_t;
  end;

  state_t: record
    slot: boolean;
    ready: boolean;
    grant: grant_t;

    -- partitions
    queue: array [port_t] of queue_rec;
    request: array [port_t] of request_t;
    dequeue_stage: array [port_t] of dequeue_t;
    dequeue_out: array [port_t] of dequeue_t;
    write_stage: array [port_t] of write_t;
    write_out: array [port_t] of write_t;

    -- top
    lane: array [port_t] of request_t;
    response: array [port_t] of response_t;
    link_input: array [port_t] of write_t;
    dequeue_first: dequeue_t;
    dequeue_second: dequeue_t;
    write_queue: array [bank_t] of write_queue_t;
    prefetch: array [bank_t] of pointer_t;
    fresh: array [bank_t] of word_t;
    list: array [bank_t] of pointer_t;
    popping: array [bank_t] of boolean;

    -- memories
    link: array [cell_t] of link_t;
    data: array [cell_t] of tag_t;
  end;

var
  s: state_t;

function bank_of(c: cell_t): bank_t;
begin
  return c / WORDS;
end;

-- newest value of a link word at the top, as a refill read sees it
function newest(c: cell_t): link_t;
var l: link_t;
begin
  l := s.link[c];
  for i: index_t do
    if i < s.write_queue[bank_of(c)].count then
      if s.write_queue[bank_of(c)].entry[i].address = c then
        cover "refill forwarded from a link-write queue" true;
        l := s.write_queue[bank_of(c)].entry[i].link;
      end;
    end;
  end;
  for p: port_t do
    if s.link_input[p].valid then
      if s.link_input[p].address = c then
        l := s.link_input[p].link;
      end;
    end;
  end;
  for p: port_t do
    if s.write_out[p].valid then
      if s.write_out[p].address = c then
        l := s.write_out[p].link;
      end;
    end;
  end;
  return l;
end;

-- the free list as its queued writes will leave it
function next_free(c: cell_t): pointer_t;
var l: link_t;
begin
  l := s.link[c];
  for i: index_t do
    if i < s.write_queue[bank_of(c)].count then
      if s.write_queue[bank_of(c)].entry[i].address = c then
        l := s.write_queue[bank_of(c)].entry[i].link;
      end;
    end;
  end;
  return l.pointer;
end;

-- ownership
function places(c: cell_t): count_t;
var n: count_t;
    p: pointer_t;
    steps: count_t;
begin
  n := 0;
  if c % WORDS >= s.fresh[bank_of(c)] then
    n := n + 1;
  end;
  if s.prefetch[bank_of(c)] = c then
    n := n + 1;
  end;
  p := s.list[bank_of(c)];
  steps := 0;
  while p != NULL & steps < WORDS do
    if p = c then
      n := n + 1;
    end;
    p := next_free(p);
    steps := steps + 1;
  end;
  for q: port_t do
    for i: count_t do
      if i < s.queue[q].ungranted then
        if s.queue[q].order[i].cell = c then
          n := n + 1;
        end;
      end;
    end;
    if s.response[q].valid & s.response[q].cell = c then
      n := n + 1;
    end;
    if s.dequeue_stage[q].valid & s.dequeue_stage[q].cell = c then
      n := n + 1;
    end;
    if s.dequeue_out[q].valid & s.dequeue_out[q].cell = c then
      n := n + 1;
    end;
  end;
  if s.dequeue_first.valid & s.dequeue_first.cell = c then
    n := n + 1;
  end;
  if s.dequeue_second.valid & s.dequeue_second.cell = c then
    n := n + 1;
  end;
  return n;
end;

function list_length(b: bank_t): count_t;
var p: pointer_t;
    n: count_t;
begin
  p := s.list[b];
  n := 0;
  while p != NULL & n < WORDS do
    p := next_free(p);
    n := n + 1;
  end;
  if p != NULL then
    return CELLS;
  end;
  return n;
end;

function above_watermark(): boolean;
begin
  return exists b: bank_t do s.write_queue[b].count > WATERMARK end;
end;

function candidate(p: port_t): boolean;
begin
  return s.queue[p].heads > 0 & s.queue[p].head[0].state = FILLED;
end;

procedure push_write(var x: state_t; c: cell_t; l: link_t);
var b: bank_t;
begin
  b := bank_of(c);
  assert x.write_queue[b].count < DEPTH "link-write queue overflow";
  x.write_queue[b].entry[x.write_queue[b].count].valid := true;
  x.write_queue[b].entry[x.write_queue[b].count].address := c;
  x.write_queue[b].entry[x.write_queue[b].count].link := l;
  x.write_queue[b].count := x.write_queue[b].count + 1;
end;

procedure shift_write(var x: state_t; b: bank_t);
begin
  for i := 0 to DEPTH-2 do
    if i + 1 < x.write_queue[b].count then
      x.write_queue[b].entry[i] := x.write_queue[b].entry[i+1];
    else
      undefine x.write_queue[b].entry[i];
    end;
  end;
  undefine x.write_queue[b].entry[DEPTH-1];
  x.write_queue[b].count := x.write_queue[b].count - 1;
end;

procedure clear_dequeue(var d: dequeue_t);
begin
  undefine d;
  d.valid := false;
end;

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_response(var r: response_t);
begin
  undefine r;
  r.valid := false;
end;

procedure trim_tails(var r: queue_rec);
begin
  for i: slot_t do
    if i >= r.ungranted then
      undefine r.tail[i];
    end;
  end;
end;

-- partition edge 1: the grant removes the head entry and reserves a slot for its refill
procedure take_grant(var n: state_t; p: port_t);
var more: boolean;
begin
  alias r: n.queue[p] do
    assert r.heads > 0 & r.head[0].state = FILLED "grant of a queue whose head slot is not filled";
    assert r.head[0].cell = r.order[0].cell "queue order broken";
    assert r.head[0].tag = r.order[0].tag "link metadata differs from the cell written";
    more := r.ungranted > SLOTS;

    n.dequeue_stage[p].valid := true;
    n.dequeue_stage[p].port := p;
    n.dequeue_stage[p].cell := r.head[0].cell;
    n.dequeue_stage[p].tag := r.head[0].tag;
    n.dequeue_stage[p].refill := more;
    undefine n.dequeue_stage[p].link;

    for i := 0 to SLOTS-2 do
      if i + 1 < r.heads then
        r.head[i] := r.head[i+1];
      else
        undefine r.head[i];
      end;
    end;
    undefine r.head[SLOTS-1];
    r.heads := r.heads - 1;
    if more then
      r.head[r.heads].state := RESERVED;
      r.heads := r.heads + 1;
    end;

    for i := 0 to CELLS-2 do
      if i + 1 < r.ungranted then
        r.order[i] := r.order[i+1];
      else
        undefine r.order[i];
      end;
    end;
    undefine r.order[CELLS-1];
    r.ungranted := r.ungranted - 1;
    trim_tails(r);
  end;
end;

-- partition edge e+2: the response enters the head queue or links behind the oldest tail
procedure take_response(var n: state_t; p: port_t; c: cell_t; t: tag_t);
begin
  alias r: n.queue[p] do
    if r.ungranted < SLOTS then
      assert r.heads = r.ungranted "direct enqueue finds the head queue out of step";
      r.head[r.heads].state := FILLED;
      r.head[r.heads].cell := c;
      r.head[r.heads].tag := t;
      r.heads := r.heads + 1;
    else
      n.write_stage[p].valid := true;
      n.write_stage[p].address := r.tail[SLOTS-1];
      n.write_stage[p].link.pointer := c;
      n.write_stage[p].link.tag := t;
    end;

    for i := SLOTS-1 to 1 by -1 do
      if i - 1 < r.ungranted then
        r.tail[i] := r.tail[i-1];
      end;
    end;
    r.tail[0] := c;
    r.order[r.ungranted].cell := c;
    r.order[r.ungranted].tag := t;
    r.ungranted := r.ungranted + 1;
    trim_tails(r);
  end;
end;

-- partition edge 5: the refill fills the oldest reserved slot
procedure take_refill(var n: state_t; p: port_t; l: link_t);
var found: boolean;
begin
  assert !isundefined(l.pointer) & l.pointer != NULL "refill reads a link word never written";
  found := false;
  for i: slot_t do
    if !found & i < n.queue[p].heads then
      if n.queue[p].head[i].state = RESERVED then
        n.queue[p].head[i].state := FILLED;
        n.queue[p].head[i].cell := l.pointer;
        n.queue[p].head[i].tag := l.tag;
        found := true;
      end;
    end;
  end;
  assert found "refill data without a reserved head slot";
end;

-- idle link and data words are undefined, so stale values do not split states
procedure forget_idle();
var live: array [cell_t] of boolean;
    held: array [cell_t] of boolean;
    p: pointer_t;
    steps: count_t;
begin
  for c: cell_t do
    live[c] := false;
    held[c] := false;
  end;
  for b: bank_t do
    p := s.list[b];
    steps := 0;
    while p != NULL & steps < WORDS do
      live[p] := true;
      p := next_free(p);
      steps := steps + 1;
    end;
  end;
  for q: port_t do
    for i: count_t do
      if i < s.queue[q].ungranted then
        held[s.queue[q].order[i].cell] := true;
        if i + SLOTS < s.queue[q].ungranted then
          live[s.queue[q].order[i].cell] := true;
        end;
      end;
    end;
    if s.response[q].valid then
      held[s.response[q].cell] := true;
    end;
    if s.dequeue_stage[q].valid then
      held[s.dequeue_stage[q].cell] := true;
      live[s.dequeue_stage[q].cell] := s.dequeue_stage[q].refill;
    end;
    if s.dequeue_out[q].valid then
      held[s.dequeue_out[q].cell] := true;
      live[s.dequeue_out[q].cell] := s.dequeue_out[q].refill;
    end;
  end;
  if s.dequeue_first.valid then
    held[s.dequeue_first.cell] := true;
    live[s.dequeue_first.cell] := s.dequeue_first.refill;
  end;
  if s.dequeue_second.valid then
    held[s.dequeue_second.cell] := true;
  end;
  for c: cell_t do
    if !live[c] then
      undefine s.link[c];
    end;
    if !held[c] then
      undefine s.data[c];
    end;
  end;
end;

procedure cycle(launch: array [port_t] of boolean; choice: grant_t; swap: boolean);
var n: state_t;
    read_bank: bank_t;
    reading: boolean;
    b: bank_t;
    c: pointer_t;
    taken: array [bank_t] of boolean;
    claimed: count_t;
    prefetched: count_t;
    l: link_t;
    freed: boolean;
begin
  n := s;

  -- partition: grant first, then refill data, then write response
  for p: port_t do
    clear_dequeue(n.dequeue_stage[p]);
    clear_write(n.write_stage[p]);
  end;
  if s.grant != NO_GRANT then
    cover "a grant meets a write response of its queue" s.response[s.grant].valid;
    take_grant(n, s.grant);
  end;
  if s.dequeue_second.valid & s.dequeue_second.refill then
    take_refill(n, s.dequeue_second.port, s.dequeue_second.link);
  end;
  for p: port_t do
    if s.response[p].valid then
      take_response(n, p, s.response[p].cell, s.response[p].tag);
      n.data[s.response[p].cell] := s.response[p].tag;
    end;
    n.dequeue_out[p] := s.dequeue_stage[p];
    n.write_out[p] := s.write_stage[p];
    n.link_input[p] := s.write_out[p];
  end;

  -- data bank read of the dequeued cell at edge 5
  freed := false;
  if s.dequeue_second.valid then
    c := s.dequeue_second.cell;
    assert !isundefined(s.data[c]) & s.data[c] = s.dequeue_second.tag "egress data differs from the cell written";
    undefine n.data[c];
    freed := true;
  end;

  -- refill read at edge 3, with the newest word at edge 4
  clear_dequeue(n.dequeue_first);
  reading := false;
  for p: port_t do
    if s.dequeue_out[p].valid then
      n.dequeue_first := s.dequeue_out[p];
      if s.dequeue_out[p].refill then
        reading := true;
        read_bank := bank_of(s.dequeue_out[p].cell);
      end;
    end;
  end;
  n.dequeue_second := s.dequeue_first;
  if s.dequeue_first.valid & s.dequeue_first.refill then
    n.dequeue_second.link := newest(s.dequeue_first.cell);
    undefine n.link[s.dequeue_first.cell];
  end;

  -- freed cell: prefetch if empty, which drops a free-list read in flight, else the list head
  for bb: bank_t do
    n.popping[bb] := false;
    if freed & bank_of(c) = bb & s.prefetch[bb] = NULL then
        n.prefetch[bb] := c;
    elsif s.popping[bb] then
      cover "a free-list read completes" true;
      assert !exists i: index_t do i < s.write_queue[bb].count & s.write_queue[bb].entry[i].address = s.list[bb] end
        "free-list read meets a queued write";
      n.prefetch[bb] := s.list[bb];
      n.list[bb] := s.link[s.list[bb]].pointer;
      undefine n.link[s.list[bb]];
    elsif s.prefetch[bb] = NULL & s.fresh[bb] < WORDS then
      n.prefetch[bb] := bb * WORDS + s.fresh[bb];
      n.fresh[bb] := s.fresh[bb] + 1;
    end;
    if freed & bank_of(c) = bb & s.prefetch[bb] != NULL then
      cover "a freed cell goes onto a free list" true;
      l.pointer := s.list[bb];
      undefine l.tag;
      push_write(n, c, l);
      n.list[bb] := c;
    end;

    -- link bank port: refill read, else oldest queued write, else free-list read
    if !(reading & read_bank = bb) then
      if s.write_queue[bb].count > 0 then
        n.link[s.write_queue[bb].entry[0].address] := s.write_queue[bb].entry[0].link;
        shift_write(n, bb);
      elsif s.prefetch[bb] = NULL & n.prefetch[bb] = NULL & !s.popping[bb] & s.list[bb] != NULL then
        n.popping[bb] := true;
      end;
    end;
  end;

  for p: port_t do
    if s.link_input[p].valid then
      push_write(n, s.link_input[p].address, s.link_input[p].link);
    end;
  end;

  -- allocation from the lane registers, lanes on different banks
  for bb: bank_t do
    taken[bb] := false;
  end;
  cover "both lanes allocate in one cycle" forall p: port_t do s.lane[p].valid end;
  for p: port_t do
    clear_response(n.response[p]);
    if s.lane[p].valid then
      c := NULL;
      for i: bank_t do
        b := swap ? BANKS - 1 - i : i;
        if c = NULL & !taken[b] & s.prefetch[b] != NULL then
          c := s.prefetch[b];
          taken[b] := true;
          n.prefetch[b] := NULL;
        end;
      end;
      assert c != NULL "a promised write finds no prefetched pointer";
      n.response[p].valid := true;
      n.response[p].cell := c;
      n.response[p].tag := s.lane[p].tag;
    end;
    n.lane[p] := s.request[p];
  end;

  -- launch in a ready slot
  for p: port_t do
    clear_request(n.request[p]);
    if s.slot & s.ready & launch[p] then
      n.request[p].valid := true;
      n.request[p].tag := p * SEQS + s.queue[p].seq;
      n.queue[p].seq := (s.queue[p].seq + 1) % SEQS;
    end;
  end;

  -- wr_ready one slot ahead, for both lanes
  claimed := 0;
  prefetched := 0;
  for p: port_t do
    if s.lane[p].valid then
      claimed := claimed + 1;
    end;
    if s.request[p].valid then
      claimed := claimed + 1;
    end;
  end;
  for bb: bank_t do
    if s.prefetch[bb] != NULL then
      prefetched := prefetched + 1;
    end;
  end;
  n.slot := !s.slot;
  n.ready := n.slot & !above_watermark() & prefetched >= claimed + LANES;

  -- grant
  cover "the watermark holds back a grant" above_watermark() & exists p: port_t do candidate(p) end;
  n.grant := choice;
  if choice != NO_GRANT then
    assert candidate(choice) & s.grant != choice & !above_watermark() "grant rule broken";
  end;

  s := n;
  forget_idle();
end;

startstate
begin
  undefine s;
  s.slot := true;
  s.ready := false;
  s.grant := NO_GRANT;
  for p: port_t do
    s.queue[p].ungranted := 0;
    s.queue[p].heads := 0;
    s.queue[p].seq := 0;
    clear_request(s.request[p]);
    clear_dequeue(s.dequeue_stage[p]);
    clear_dequeue(s.dequeue_out[p]);
    clear_write(s.write_stage[p]);
    clear_write(s.write_out[p]);
    clear_request(s.lane[p]);
    clear_response(s.response[p]);
    clear_write(s.link_input[p]);
  end;
  clear_dequeue(s.dequeue_first);
  clear_dequeue(s.dequeue_second);
  for b: bank_t do
    s.write_queue[b].count := 0;
    s.prefetch[b] := NULL;
    s.fresh[b] := 0;
    s.list[b] := NULL;
    s.popping[b] := false;
  end;
end;

-- one clock cycle, with the launches, the grant and the bank order chosen freely
ruleset launch0: boolean; launch1: boolean; choice: grant_t; swap: boolean do
  rule "cycle"
    (choice = NO_GRANT | (candidate(choice) & s.grant != choice & !above_watermark()))
    & ((!launch0 & !launch1) | (s.slot & s.ready))
  ==>
  var launch: array [port_t] of boolean;
  begin
    launch[0] := launch0;
    launch[1] := launch1;
    cycle(launch, choice, swap);
  end;
end;

invariant "every cell in exactly one place"
  forall c: cell_t do places(c) = 1 end;

invariant "free lists end"
  forall b: bank_t do list_length(b) <= WORDS end;

invariant "head queue holds the next ungranted cells"
  forall p: port_t do
    s.queue[p].heads = (s.queue[p].ungranted < SLOTS ? s.queue[p].ungranted : SLOTS)
  end;

liveness "every queue drains"
  forall p: port_t do s.queue[p].ungranted = 0 & !s.dequeue_out[p].valid end
  & !s.dequeue_second.valid;
