-- Vergennes-SW link messages: one data direction and its acknowledge path

-- Left out to keep the run short: data in the reverse direction and the sending end's own
-- status, the route drop, the receiver's answer queue (answers go straight onto the wire),
-- rst_n (it resets both ends), and more than one soft reset of each end.

const
  ACK_MODULUS: 4;
  WINDOW: 3;
  PACKETS: 3;
  BUFFERS: 3;
  WIRE_SLOTS: 2;
  RESETS: 1;
  PATTERNS: 8;

  -- Largest free count that a control symbol carries. The deep-buffer derivative holds more
  -- buffers than its 3-bit field can count, and run.sh also checks a copy with this below BUFFERS.
  REPORTED_MAX: BUFFERS;

  -- A partner whose buffer is busy for reasons of its own may answer packet-retry at any time.
  PARTNER_RETRIES: true;

type
  AckId: 0..ACK_MODULUS - 1;
  PacketId: 0..PACKETS - 1;
  PacketCount: 0..PACKETS;
  HeldCount: 0..WINDOW;
  Priority: 0..1;
  FreeCount: 0..BUFFERS;
  WireIndex: 0..WIRE_SLOTS - 1;

  Kind: enum { PACKET, LINK_REQUEST, ACCEPTED, RETRY, NOT_ACCEPTED, LINK_RESPONSE, STATUS };

  Message: record
    kind: Kind;
    ackid: AckId;
    id: PacketId;
    priority: Priority;
    free: FreeCount;
  end;

  Wire: record
    count: 0..WIRE_SLOTS;
    slot: array [WireIndex] of Message;
  end;

var
  -- sending end (link_tx)
  tx_mode: enum { RUN, REQUEST_DUE, REQUEST_SENT };
  tx_oldest: AckId;
  tx_granted: 0..PACKETS;
  tx_held: 0..WINDOW;
  tx_sent: 0..WINDOW;
  tx_free: FreeCount;
  tx_resets: 0..RESETS;
  priority: array [PacketId] of Priority;
  discarded: array [PacketId] of boolean;
  freed: array [PacketId] of boolean;

  -- receiving end (link_rx and its ingress buffer)
  rx_mode: enum { NORMAL, RETRY_STOPPED, ERROR_STOPPED };
  rx_expected: AckId;
  rx_used: 0..BUFFERS;
  rx_reported: FreeCount;
  rx_next: 0..PACKETS;
  rx_resets: 0..RESETS;
  accepted: array [PacketId] of boolean;

  forward: Wire;
  backward: Wire;

-- functions

function threshold(p: Priority): FreeCount;
begin
  if p = 0 then
    return 1;
  end;
  return 0;
end;

function rx_free(): FreeCount;
begin
  return BUFFERS - rx_used;
end;

function rx_report(): FreeCount;
begin
  if rx_free() > REPORTED_MAX then
    return REPORTED_MAX;
  end;
  return rx_free();
end;

function first_held(): PacketCount;
begin
  return tx_granted - tx_held;
end;

function offset(a: AckId): AckId;
begin
  return (a + ACK_MODULUS - tx_oldest) % ACK_MODULUS;
end;

function in_window(a: AckId): boolean;
begin
  return !isundefined(tx_oldest) & offset(a) < tx_sent;
end;

function wire_holds(w: Wire; k: Kind): boolean;
begin
  for i: WireIndex do
    if i < w.count & w.slot[i].kind = k then
      return true;
    end;
  end;
  return false;
end;

procedure push(var w: Wire; m: Message);
begin
  assert w.count < WIRE_SLOTS "wire overflow";
  w.slot[w.count] := m;
  w.count := w.count + 1;
end;

procedure pop(var w: Wire; position: WireIndex);
begin
  for i: WireIndex do
    if i >= position & i + 1 < w.count then
      w.slot[i] := w.slot[i + 1];
    end;
  end;
  w.count := w.count - 1;
  undefine w.slot[w.count];
end;

procedure answer(k: Kind; a: AckId);
var m: Message;
begin
  undefine m;
  m.kind := k;
  m.ackid := a;
  m.free := rx_report();
  push(backward, m);
  rx_reported := rx_report();
end;

-- Free the n oldest held packets. Each one must have been accepted by the partner.
procedure release(n: HeldCount);
var id: PacketId;
begin
  for i: 0..WINDOW - 1 do
    if i < n then
      id := first_held();
      assert !freed[id] "buffer freed twice";
      assert accepted[id] "buffer freed before its packet was accepted";
      freed[id] := true;
      tx_held := tx_held - 1;
      tx_sent := tx_sent - 1;
      tx_oldest := (tx_oldest + 1) % ACK_MODULUS;
    end;
  end;
end;

-- Partner stores a good packet. Its ackID was checked by the caller.
procedure store(m: Message);
begin
  assert rx_free() > threshold(m.priority) "flow-control reserve entered";
  assert m.id >= rx_next "packet delivered twice or out of order";
  for j: PacketId do
    if j >= rx_next & j < m.id then
      assert discarded[j] "packet skipped without a reset";
    end;
  end;
  accepted[m.id] := true;
  rx_next := m.id + 1;
  rx_used := rx_used + 1;
  rx_expected := (rx_expected + 1) % ACK_MODULUS;
  answer(ACCEPTED, m.ackid);
end;

-- Start with any expected ackID, so that the window wraps in some runs, and with every
-- pattern of priorities over the packets.

ruleset start: AckId; pattern: 0..PATTERNS - 1 do
  startstate "start"
  var bits: 0..PATTERNS - 1;
  begin
    tx_mode := REQUEST_DUE;
    undefine tx_oldest;
    tx_granted := 0;
    tx_held := 0;
    tx_sent := 0;
    tx_free := 0;
    tx_resets := RESETS;
    bits := pattern;
    for j: PacketId do
      priority[j] := bits % 2;
      bits := bits / 2;
      discarded[j] := false;
      freed[j] := false;
      accepted[j] := false;
    end;
    rx_mode := NORMAL;
    rx_expected := start;
    rx_used := 0;
    rx_reported := 0;
    rx_next := 0;
    rx_resets := RESETS;
    forward.count := 0;
    undefine forward.slot;
    backward.count := 0;
    undefine backward.slot;
  endstartstate;
end;

-- sender: grant, send, time-outs

rule "grant a packet into the egress buffer"
  tx_granted < PACKETS & tx_held < WINDOW & tx_free > tx_held + threshold(priority[tx_granted])
==>
  tx_granted := tx_granted + 1;
  tx_held := tx_held + 1;
endrule;

rule "send a packet"
  tx_mode = RUN & tx_sent < tx_held & forward.count < WIRE_SLOTS
==>
var m: Message;
begin
  undefine m;
  m.kind := PACKET;
  m.ackid := (tx_oldest + tx_sent) % ACK_MODULUS;
  m.id := first_held() + tx_sent;
  m.priority := priority[m.id];
  push(forward, m);
  tx_sent := tx_sent + 1;
endrule;

rule "send link-request"
  tx_mode = REQUEST_DUE & forward.count < WIRE_SLOTS
==>
var m: Message;
begin
  undefine m;
  m.kind := LINK_REQUEST;
  push(forward, m);
  tx_mode := REQUEST_SENT;
endrule;

-- The 4,096-cycle time-outs are taken only when no answer is still on its way. This is the
-- assumption that the time-out exceeds the longest round trip of the link.
rule "acknowledge time-out"
  tx_mode = RUN & tx_sent > 0
  & !wire_holds(forward, PACKET)
  & !wire_holds(backward, ACCEPTED) & !wire_holds(backward, RETRY)
  & !wire_holds(backward, NOT_ACCEPTED) & !wire_holds(backward, LINK_RESPONSE)
==>
  tx_mode := REQUEST_DUE;
endrule;

rule "link-request time-out"
  tx_mode = REQUEST_SENT
  & !wire_holds(forward, LINK_REQUEST) & !wire_holds(backward, LINK_RESPONSE)
==>
  tx_mode := REQUEST_DUE;
endrule;

-- sender: control symbols from the partner

rule "receive a control symbol"
  backward.count > 0
==>
var m: Message;
begin
  m := backward.slot[0];
  pop(backward, 0);

  -- Symbols that arrive while a link-request is due or outstanding are ignored, free count
  -- included, because after a reset they describe the partner's buffer before our packets
  -- still on the wire were stored. The link-response carries a count that includes them.
  if tx_mode = RUN then
    tx_free := m.free;
  end;

  switch m.kind
  case ACCEPTED:
    if tx_mode != RUN then
    elsif in_window(m.ackid) then
      release(offset(m.ackid) + 1);
    else
      error "packet-accepted outside the window";
    end;

  case RETRY:
    if tx_mode != RUN then
    elsif in_window(m.ackid) then
      release(offset(m.ackid));
      tx_sent := 0;
    else
      error "packet-retry outside the window";
    end;

  case NOT_ACCEPTED:
    if tx_mode = RUN then
      tx_mode := REQUEST_DUE;
    end;

  case LINK_RESPONSE:
    -- A response that arrives before our own link-request went out, or in normal running, is
    -- left over from before a reset and is ignored.
    if tx_mode != REQUEST_SENT then
    elsif tx_sent = 0 then
      tx_free := m.free;
      -- nothing sent since the reset or resume: number the held packets from the answer
      tx_oldest := m.ackid;
      tx_mode := RUN;
    elsif offset(m.ackid) <= tx_sent then
      tx_free := m.free;
      release(offset(m.ackid));
      tx_sent := 0;
      tx_mode := RUN;
    else
      error "link-response ackID outside the window";
    end;

  case STATUS:

  else
    error "unexpected symbol at the sender";
  end;
endrule;

-- partner: packets and link-requests

rule "receive link-request"
  forward.count > 0 & forward.slot[0].kind = LINK_REQUEST & backward.count < WIRE_SLOTS
==>
  pop(forward, 0);
  answer(LINK_RESPONSE, rx_expected);
  rx_mode := NORMAL;
endrule;

rule "receive a packet"
  forward.count > 0 & forward.slot[0].kind = PACKET
  & backward.count < WIRE_SLOTS
==>
var m: Message;
begin
  m := forward.slot[0];
  pop(forward, 0);

  if rx_mode = RETRY_STOPPED & m.ackid = rx_expected then
    rx_mode := NORMAL;
  end;

  if rx_mode = NORMAL then
    if m.ackid != rx_expected then
      answer(NOT_ACCEPTED, rx_expected);
      rx_mode := ERROR_STOPPED;
    elsif rx_free() = 0 then
      answer(RETRY, m.ackid);
      rx_mode := RETRY_STOPPED;
    else
      store(m);
    end;
  end;
endrule;

rule "receive a corrupted packet"
  forward.count > 0 & forward.slot[0].kind = PACKET
  & backward.count < WIRE_SLOTS
==>
  pop(forward, 0);
  if rx_mode = NORMAL then
    answer(NOT_ACCEPTED, rx_expected);
    rx_mode := ERROR_STOPPED;
  end;
endrule;

rule "partner busy, packet-retry"
  PARTNER_RETRIES & forward.count > 0 & forward.slot[0].kind = PACKET
  & rx_mode != ERROR_STOPPED & forward.slot[0].ackid = rx_expected
  & backward.count < WIRE_SLOTS
==>
var a: AckId;
begin
  a := forward.slot[0].ackid;
  pop(forward, 0);
  answer(RETRY, a);
  rx_mode := RETRY_STOPPED;
endrule;

-- partner: buffer drain and status

rule "forward a stored packet"
  rx_used > 0
==>
  rx_used := rx_used - 1;
endrule;

-- Status is due when the free count changed since the last control symbol. The 1,024-cycle
-- repetition is taken only when the backward wire is empty, which is when the link is idle.
rule "send status"
  backward.count < WIRE_SLOTS & (rx_report() != rx_reported | backward.count = 0)
==>
var m: Message;
begin
  undefine m;
  m.kind := STATUS;
  m.free := rx_report();
  push(backward, m);
  rx_reported := rx_report();
endrule;

-- wires: any symbol may be lost; a corrupted control symbol is discarded, which is the same

ruleset i: WireIndex do
  rule "lose a forward symbol"
    i < forward.count
  ==>
    pop(forward, i);
  endrule;

  rule "lose a backward symbol"
    i < backward.count
  ==>
    pop(backward, i);
  endrule;
end;

-- soft resets of either end

rule "soft reset of the sending end"
  tx_resets > 0
==>
  for j: PacketId do
    if j >= first_held() & j < tx_granted then
      discarded[j] := true;
    end;
  end;
  tx_held := 0;
  tx_sent := 0;
  undefine tx_oldest;
  tx_free := 0;
  tx_mode := REQUEST_DUE;
  tx_resets := tx_resets - 1;
endrule;

rule "soft reset of the receiving end"
  rx_resets > 0
==>
  rx_used := 0;
  rx_mode := NORMAL;
  rx_resets := rx_resets - 1;
endrule;

-- properties

invariant "sent packets are held"
  tx_sent <= tx_held;

invariant "no acceptance beyond what was sent"
  forall j: PacketId do accepted[j] -> j < tx_granted end;

liveness "every packet is delivered or discarded and every buffer is free"
  tx_granted = PACKETS & tx_held = 0
  & forall j: PacketId do accepted[j] | discarded[j] end;
