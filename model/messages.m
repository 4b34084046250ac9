-- Buffer-manager messages between ports 0 and 2, one queue each, and the top, each delivered after any delay: link write, dequeue with its refill read, refill data and free, with allocation, data write and write response taken as one step.
-- We check that every cell is in exactly one place, that each queue leaves in write order with its own data and link metadata, that no side gets a message its state does not expect, and that every queue can always drain.
-- Banks hold 2 cells rather than 3, because 3 cells per bank ran past five minutes, and timing, the link-write queues, forwarding, the write promise and the watermark are left to the pipeline model.
-- Admission, credits, parity errors and reset are left out.

const
  BANKS: 2;
  WORDS: 2;
  CELLS: 4;
  NULL: 4;
  -- ports 0 and 2, as 0 and 1
  PORTS: 2;
  QUEUES: 2;
  SLOTS: 2;
  SEQS: 2;
  DEPTH: 2;

type
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS;
  cell_t: 0..CELLS-1;
  pointer_t: 0..CELLS;
  port_t: 0..PORTS-1;
  queue_t: 0..QUEUES-1;
  tag_t: 0..QUEUES*SEQS-1;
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

  queue_rec: record
    ungranted: count_t;
    head: array [slot_t] of head_slot_t;
    heads: fill_t;
    tail: array [slot_t] of cell_t;
    order: array [cell_t] of entry_t;
    seq: seq_t;
  end;

  -- messages
  kind_t: enum { LINK_WRITE, DEQUEUE };

  upward_t: record
    kind: kind_t;
    queue: queue_t;
    cell: cell_t;
    link: link_t;
    refill: boolean;
  end;

  refill_t: record
    queue: queue_t;
    link: link_t;
  end;

  upward_chan: record
    count: depth_t;
    message: array [index_t] of upward_t;
  end;

  refill_chan: record
    count: depth_t;
    message: array [index_t] of refill_t;
  end;

  free_chan: record
    count: depth_t;
    message: array [index_t] of cell_t;
  end;

var
  queues: array [queue_t] of queue_rec;

  upward: array [port_t] of upward_chan;
  refill: array [port_t] of refill_chan;
  freed: free_chan;

  link: array [cell_t] of link_t;
  data: array [cell_t] of tag_t;
  prefetch: array [bank_t] of pointer_t;
  fresh: array [bank_t] of word_t;
  list: array [bank_t] of pointer_t;

function port_of(q: queue_t): port_t;
begin
  return q % PORTS;
end;

function bank_of(c: cell_t): bank_t;
begin
  return c / WORDS;
end;

-- ownership
function places(c: cell_t): count_t;
var n: count_t;
    p: pointer_t;
    steps: count_t;
begin
  n := 0;
  if c % WORDS >= fresh[bank_of(c)] then
    n := n + 1;
  end;
  if prefetch[bank_of(c)] = c then
    n := n + 1;
  end;
  p := list[bank_of(c)];
  steps := 0;
  while p != NULL & steps < WORDS do
    if p = c then
      n := n + 1;
    end;
    p := link[p].pointer;
    steps := steps + 1;
  end;
  for q: queue_t do
    for i: count_t do
      if i < queues[q].ungranted then
        if queues[q].order[i].cell = c then
          n := n + 1;
        end;
      end;
    end;
  end;
  for x: port_t do
    for i: index_t do
      if i < upward[x].count then
        if upward[x].message[i].kind = DEQUEUE & upward[x].message[i].cell = c then
          n := n + 1;
        end;
      end;
    end;
  end;
  for i: index_t do
    if i < freed.count then
      if freed.message[i] = c then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function list_length(b: bank_t): count_t;
var p: pointer_t;
    n: count_t;
begin
  p := list[b];
  n := 0;
  while p != NULL & n < WORDS do
    p := link[p].pointer;
    n := n + 1;
  end;
  if p != NULL then
    return CELLS;
  end;
  return n;
end;

-- partition side
procedure enqueue(q: queue_t; c: cell_t; t: tag_t);
var p: port_t;
begin
  p := port_of(q);
  alias r: queues[q] do
    if r.ungranted < SLOTS then
      assert r.heads = r.ungranted "direct enqueue finds the head queue out of step";
      cover "a direct enqueue lands behind a reserved slot" r.heads > 0 & r.head[0].state = RESERVED;
      r.head[r.heads].state := FILLED;
      r.head[r.heads].cell := c;
      r.head[r.heads].tag := t;
      r.heads := r.heads + 1;
    else
      assert upward[p].count < DEPTH "link-write channel overflow";
      upward[p].message[upward[p].count].kind := LINK_WRITE;
      upward[p].message[upward[p].count].queue := q;
      upward[p].message[upward[p].count].cell := r.tail[SLOTS-1];
      upward[p].message[upward[p].count].link.pointer := c;
      upward[p].message[upward[p].count].link.tag := t;
      undefine upward[p].message[upward[p].count].refill;
      upward[p].count := upward[p].count + 1;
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
    for i: slot_t do
      if i >= r.ungranted then
        undefine r.tail[i];
      end;
    end;
  end;
end;

procedure dequeue(q: queue_t);
var p: port_t;
    more: boolean;
begin
  p := port_of(q);
  alias r: queues[q] do
    assert r.heads > 0 & r.head[0].state = FILLED "grant of a queue whose head slot is not filled";
    assert r.head[0].cell = r.order[0].cell "queue order broken";
    assert r.head[0].tag = r.order[0].tag "link metadata differs from the cell written";
    more := r.ungranted > SLOTS;

    assert upward[p].count < DEPTH "dequeue channel overflow";
    upward[p].message[upward[p].count].kind := DEQUEUE;
    upward[p].message[upward[p].count].queue := q;
    upward[p].message[upward[p].count].cell := r.head[0].cell;
    upward[p].message[upward[p].count].link.pointer := r.head[0].cell;
    upward[p].message[upward[p].count].link.tag := r.head[0].tag;
    upward[p].message[upward[p].count].refill := more;
    upward[p].count := upward[p].count + 1;

    for i := 0 to SLOTS-2 do
      r.head[i] := r.head[i+1];
    end;
    undefine r.head[SLOTS-1];
    r.heads := r.heads - 1;
    if more then
      r.head[r.heads].state := RESERVED;
      r.heads := r.heads + 1;
    end;

    for i := 0 to CELLS-2 do
      r.order[i] := r.order[i+1];
    end;
    undefine r.order[CELLS-1];
    r.ungranted := r.ungranted - 1;
    for i: slot_t do
      if i >= r.ungranted then
        undefine r.tail[i];
      end;
    end;
  end;
end;

-- top side
procedure release(c: cell_t);
var b: bank_t;
begin
  b := bank_of(c);
  if prefetch[b] = NULL then
    prefetch[b] := c;
  else
    cover "a freed cell goes onto a free list" true;
    link[c].pointer := list[b];
    undefine link[c].tag;
    list[b] := c;
  end;
end;

startstate
begin
  for q: queue_t do
    undefine queues[q];
    queues[q].ungranted := 0;
    queues[q].heads := 0;
    queues[q].seq := 0;
  end;
  for p: port_t do
    undefine upward[p];
    upward[p].count := 0;
    undefine refill[p];
    refill[p].count := 0;
  end;
  undefine freed;
  freed.count := 0;
  undefine link;
  undefine data;
  for b: bank_t do
    prefetch[b] := NULL;
    fresh[b] := 0;
    list[b] := NULL;
  end;
end;

-- allocate, write and write response in one step
ruleset q: queue_t; b: bank_t do
  rule "allocate"
    prefetch[b] != NULL & upward[port_of(q)].count < DEPTH
  ==>
  var c: cell_t;
      t: tag_t;
  begin
    c := prefetch[b];
    prefetch[b] := NULL;
    t := q * SEQS + queues[q].seq;
    queues[q].seq := (queues[q].seq + 1) % SEQS;
    data[c] := t;
    enqueue(q, c, t);
  end;
end;

-- the top grants a candidate, which is a filled head slot
ruleset q: queue_t do
  rule "grant"
    queues[q].heads > 0 & queues[q].head[0].state = FILLED & upward[port_of(q)].count < DEPTH
  ==>
  begin
    dequeue(q);
  end;
end;

-- link write, or dequeue with its refill read, in the order sent
ruleset p: port_t do
  rule "link message"
    upward[p].count > 0 & refill[p].count < DEPTH & freed.count < DEPTH
  ==>
  var c: cell_t;
      q: queue_t;
      live: boolean;
  begin
    alias m: upward[p].message[0] do
      c := m.cell;
      q := m.queue;
      if m.kind = LINK_WRITE then
        live := false;
        for i: count_t do
          if i < queues[q].ungranted then
            if queues[q].order[i].cell = c then
              live := true;
            end;
          end;
        end;
        for i: index_t do
          if i < upward[p].count then
            if upward[p].message[i].kind = DEQUEUE & upward[p].message[i].cell = c then
              live := true;
            end;
          end;
        end;
        assert live "link write to a cell that is not in its queue";
        link[c] := m.link;
      else
        assert data[c] = m.link.tag "egress data differs from the cell written";
        undefine data[c];
        if m.refill then
          cover "a dequeue reads its link word" true;
          assert !isundefined(link[c].pointer) "refill reads a link word never written";
          assert refill[p].count < DEPTH "refill channel overflow";
          refill[p].message[refill[p].count].queue := q;
          refill[p].message[refill[p].count].link := link[c];
          refill[p].count := refill[p].count + 1;
        end;
        undefine link[c];
        assert freed.count < DEPTH "free channel overflow";
        freed.message[freed.count] := c;
        freed.count := freed.count + 1;
      end;
    end;
    for i := 0 to DEPTH-2 do
      upward[p].message[i] := upward[p].message[i+1];
    end;
    undefine upward[p].message[DEPTH-1];
    upward[p].count := upward[p].count - 1;
  end;
end;

-- refill data fills the oldest reserved head slot
ruleset p: port_t do
  rule "refill data"
    refill[p].count > 0
  ==>
  var q: queue_t;
      found: boolean;
  begin
    q := refill[p].message[0].queue;
    found := false;
    for i: slot_t do
      if !found & i < queues[q].heads then
        if queues[q].head[i].state = RESERVED then
          queues[q].head[i].state := FILLED;
          queues[q].head[i].cell := refill[p].message[0].link.pointer;
          queues[q].head[i].tag := refill[p].message[0].link.tag;
          found := true;
        end;
      end;
    end;
    assert found "refill data without a reserved head slot";
    for i := 0 to DEPTH-2 do
      refill[p].message[i] := refill[p].message[i+1];
    end;
    undefine refill[p].message[DEPTH-1];
    refill[p].count := refill[p].count - 1;
  end;
end;

rule "free"
  freed.count > 0
==>
begin
  release(freed.message[0]);
  for i := 0 to DEPTH-2 do
    if i + 1 < freed.count then
      freed.message[i] := freed.message[i+1];
    end;
  end;
  undefine freed.message[DEPTH-1];
  freed.count := freed.count - 1;
end;

-- prefetch refill, fresh cells before the list
ruleset b: bank_t do
  rule "prefetch"
    prefetch[b] = NULL & (fresh[b] < WORDS | list[b] != NULL)
  ==>
  var c: cell_t;
  begin
    if fresh[b] < WORDS then
      prefetch[b] := b * WORDS + fresh[b];
      fresh[b] := fresh[b] + 1;
    else
      c := list[b];
      prefetch[b] := c;
      list[b] := link[c].pointer;
      undefine link[c];
    end;
  end;
end;

invariant "every cell in exactly one place"
  forall c: cell_t do places(c) = 1 end;

invariant "free lists end"
  forall b: bank_t do list_length(b) <= WORDS end;

invariant "head queue holds the next ungranted cells"
  forall q: queue_t do
    queues[q].heads = (queues[q].ungranted < SLOTS ? queues[q].ungranted : SLOTS)
  end;

liveness "every queue drains"
  forall q: queue_t do queues[q].ungranted = 0 end
  & forall p: port_t do upward[p].count = 0 & refill[p].count = 0 end;
