"""Vergennes-SW reference model at packet level.

The model follows the link protocol, the registers and the resets of the interface
specification, and moves whole packets through the crossbar in arbitration rounds. It keeps
no cycle timing, so it predicts which packets arrive where, in which order, with which answers
and counter values, but not the latency figures.
"""

from collections import deque
from dataclasses import dataclass, field
from enum import IntEnum

PORTS = 4
PRIORITIES = 4
SLOTS = 7
ROUTE_DEPTH = 256
ACK_MODULUS = 8
ACK_TIMEOUT = 4096
STATUS_INTERVAL = 1024
RESET_THRESHOLDS = 0x0123
COUNTER_MASK = 0xFFFF
REFUSED = 0xFFFFFFFF

CRC_INIT = 0xFFFF
CRC_POLYNOMIAL = 0x1021
PACKET_MARKER = 0xA
CONTROL_MARKER = 0xC

ID_VALUE = 0x56530001

# register map
REG_ID = 0x0000
REG_CONTROL = 0x0001
REG_STATUS = 0x0002
REG_THRESHOLDS = 0x0003
REG_BIST_CONTROL = 0x0004
REG_BIST_STATUS = 0x0005
REG_NODE_BASE = 0x0010
REG_PORT_BASE = 0x0020
REG_ROUTE_BASE = 0x1000

PORT_COUNTERS = (
    "RX_ACCEPTED",
    "RX_DROPPED",
    "RX_ERRORS",
    "RX_RETRIES",
    "TX_PACKETS",
    "TX_RETRANSMITS",
    "SYMBOL_ERRORS",
)


class Kind(IntEnum):
    ACCEPTED = 0
    RETRY = 1
    NOT_ACCEPTED = 2
    STATUS = 3
    LINK_REQUEST = 4
    LINK_RESPONSE = 5


# CRC and nibble coding

def crc16_nibbles(nibbles, crc=CRC_INIT):
    for nibble in nibbles:
        for bit in range(3, -1, -1):
            feedback = ((crc >> 15) & 1) ^ ((nibble >> bit) & 1)
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= CRC_POLYNOMIAL
    return crc


def crc16_bytes(data):
    nibbles = []
    for byte in data:
        nibbles += [byte >> 4, byte & 0xF]
    return crc16_nibbles(nibbles)


def to_nibbles(value, count):
    return [(value >> (4 * (count - 1 - index))) & 0xF for index in range(count)]


def from_nibbles(nibbles):
    value = 0
    for nibble in nibbles:
        value = (value << 4) | nibble
    return value


# control symbols

@dataclass(frozen=True)
class Control:
    kind: Kind
    ackid: int = 0
    free: int = 0


def encode_control(symbol):
    body = (CONTROL_MARKER << 12) | (int(symbol.kind) << 8) | ((symbol.ackid & 7) << 4) | (symbol.free & 7)
    nibbles = to_nibbles(body, 4)
    return nibbles + to_nibbles(crc16_nibbles(nibbles), 4)


def decode_control(nibbles):
    """Return the symbol, or None when the receiver must discard it."""
    if len(nibbles) != 8 or nibbles[0] != CONTROL_MARKER:
        return None
    if crc16_nibbles(nibbles[:4]) != from_nibbles(nibbles[4:]):
        return None
    body = from_nibbles(nibbles[:4])
    kind = (body >> 8) & 0xF
    if kind > Kind.LINK_RESPONSE:
        return None
    return Control(Kind(kind), (body >> 4) & 7, body & 7)


# packets

class FrameError(Exception):
    def __init__(self, reason):
        super().__init__(reason)
        self.reason = reason


@dataclass
class Packet:
    destination: int
    payload: tuple = (0,)
    priority: int = 0
    source: int = 0
    ftype: int = 0
    ackid: int = 0

    def header(self):
        return (
            (PACKET_MARKER << 28)
            | ((self.ackid & 7) << 25)
            | ((self.priority & 3) << 22)
            | ((self.ftype & 0xF) << 16)
            | ((self.destination & 0xFF) << 8)
            | (self.source & 0xFF)
        )

    def content(self):
        """Everything the switch must carry unchanged."""
        return (self.priority, self.ftype, self.destination, self.source, tuple(self.payload))


def encode_packet(packet):
    if not 1 <= len(packet.payload) <= 64:
        raise ValueError("payload must be 1 to 64 words")
    nibbles = to_nibbles(packet.header(), 8)
    for word in packet.payload:
        nibbles += to_nibbles(word, 8)
    return nibbles + to_nibbles(crc16_nibbles(nibbles), 4)


def decode_packet(nibbles):
    words = (len(nibbles) - 4) // 8 - 1
    if len(nibbles) != 8 * (words + 1) + 4 or not 1 <= words <= 64 or nibbles[0] != PACKET_MARKER:
        raise FrameError("framing")
    if crc16_nibbles(nibbles[:-4]) != from_nibbles(nibbles[-4:]):
        raise FrameError("crc")
    header = from_nibbles(nibbles[:8])
    payload = tuple(from_nibbles(nibbles[8 + 8 * index:16 + 8 * index]) for index in range(words))
    return Packet(
        destination=(header >> 8) & 0xFF,
        payload=payload,
        priority=(header >> 22) & 3,
        source=header & 0xFF,
        ftype=(header >> 16) & 0xF,
        ackid=(header >> 25) & 7,
    )


# receiving end of a link

NORMAL = "normal"
RETRY_STOPPED = "retry-stopped"
ERROR_STOPPED = "error-stopped"


class LinkReceiver:
    def __init__(self):
        self.expected = 0
        self.state = NORMAL

    def soft_reset(self):
        # the expected ackID survives soft resets and BIST
        self.state = NORMAL

    def pin_reset(self):
        self.expected = 0
        self.state = NORMAL

    def link_request(self):
        self.state = NORMAL
        return Kind.LINK_RESPONSE, self.expected

    def packet(self, ackid, good, slot_free, route_valid):
        """Apply one received packet. Returns (answer kind or None, ackID, outcome)."""
        if self.state == RETRY_STOPPED and good and ackid == self.expected:
            self.state = NORMAL
        if self.state != NORMAL:
            return None, None, "discarded"
        if not good or ackid != self.expected:
            self.state = ERROR_STOPPED
            return Kind.NOT_ACCEPTED, self.expected, "rejected"
        if not slot_free:
            self.state = RETRY_STOPPED
            return Kind.RETRY, ackid, "retried"
        self.expected = (self.expected + 1) % ACK_MODULUS
        if not route_valid:
            return Kind.ACCEPTED, ackid, "dropped"
        return Kind.ACCEPTED, ackid, "stored"


# sending end of a link

RUN = "run"
REQUEST_DUE = "request-due"
REQUEST_SENT = "request-sent"


@dataclass
class Held:
    packet: Packet
    transmitted: bool = False


class LinkTransmitter:
    """The egress buffer and the ackID window of one link."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.held = deque()
        self.oldest = None
        self.sent = 0
        self.mode = REQUEST_DUE
        self.partner_free = 0
        self.symbol_errors = 0

    def accepts(self, priority, thresholds):
        return len(self.held) < SLOTS and self.partner_free - len(self.held) > thresholds[priority]

    def grant(self, packet):
        assert len(self.held) < SLOTS
        self.held.append(Held(packet))

    def next_packet(self):
        """Next packet to send with its ackID, and whether it was sent before."""
        if self.mode != RUN or self.sent >= len(self.held):
            return None, False
        entry = self.held[self.sent]
        again = entry.transmitted
        entry.transmitted = True
        packet = Packet(**{**entry.packet.__dict__, "ackid": (self.oldest + self.sent) % ACK_MODULUS})
        self.sent += 1
        return packet, again

    def take_link_request(self):
        if self.mode != REQUEST_DUE:
            return False
        self.mode = REQUEST_SENT
        return True

    def timeout(self):
        if self.mode == RUN and self.sent > 0:
            self.mode = REQUEST_DUE
        elif self.mode == REQUEST_SENT:
            self.mode = REQUEST_DUE

    def _offset(self, ackid):
        return (ackid - self.oldest) % ACK_MODULUS

    def _release(self, count):
        for _ in range(count):
            self.held.popleft()
            self.sent -= 1
            self.oldest = (self.oldest + 1) % ACK_MODULUS

    def receive(self, symbol):
        """Apply a control symbol from the partner. Returns the packets it acknowledged."""
        before = [entry.packet for entry in self.held]

        # While a link-request is due or outstanding, every symbol but its link-response is
        # ignored, free count included, because it may predate packets still on the wire.
        if symbol.kind == Kind.LINK_RESPONSE:
            if self.mode != REQUEST_SENT:
                self.symbol_errors += 1
                return []
            self.partner_free = symbol.free
            if self.sent == 0:
                self.oldest = symbol.ackid
            elif self._offset(symbol.ackid) <= self.sent:
                self._release(self._offset(symbol.ackid))
                self.sent = 0
            else:
                self.symbol_errors += 1
                return []
            self.mode = RUN
            return before[:len(before) - len(self.held)]

        if self.mode != RUN:
            return []
        self.partner_free = symbol.free

        if symbol.kind in (Kind.ACCEPTED, Kind.RETRY):
            if self.oldest is None or self._offset(symbol.ackid) >= self.sent:
                self.symbol_errors += 1
                return []
            if symbol.kind == Kind.ACCEPTED:
                self._release(self._offset(symbol.ackid) + 1)
            else:
                self._release(self._offset(symbol.ackid))
                self.sent = 0
        elif symbol.kind == Kind.NOT_ACCEPTED:
            self.mode = REQUEST_DUE
        return before[:len(before) - len(self.held)]


# the switch

@dataclass
class Descriptor:
    packet: Packet
    egress: int


class Port:
    def __init__(self):
        self.routes = [0] * ROUTE_DEPTH
        self.receiver = LinkReceiver()
        self.transmitter = LinkTransmitter()
        self.counters = dict.fromkeys(PORT_COUNTERS, 0)
        self.reset_fabric()

    def reset_fabric(self):
        self.used = 0
        self.queues = [deque() for _ in range(PRIORITIES)]
        self.answers = deque()
        self.receiver.soft_reset()
        self.transmitter.reset()
        self.last_free_sent = None

    def free(self):
        return SLOTS - self.used

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & COUNTER_MASK

    def route(self, destination):
        entry = self.routes[destination] if destination < ROUTE_DEPTH else 0
        return entry & 3 if entry & 4 else None


class Switch:
    def __init__(self):
        self.ports = [Port() for _ in range(PORTS)]
        self.pin_reset()

    # resets

    def pin_reset(self):
        for port in self.ports:
            port.routes = [0] * ROUTE_DEPTH
            port.receiver.pin_reset()
            port.counters = dict.fromkeys(PORT_COUNTERS, 0)
            port.reset_fabric()
        self.control = 0
        self._core_registers()

    def _core_registers(self):
        self.thresholds = RESET_THRESHOLDS
        self.node_packets = [0] * PORTS
        self.node_last = [[0] * PRIORITIES for _ in range(PORTS)]
        self.bist_done = False
        self.bist_pass = False
        self.bist_fail = 0

    def _fabric_reset(self):
        for port in self.ports:
            port.reset_fabric()

    def core_in_reset(self):
        return bool(self.control & 1)

    def port_in_reset(self):
        return bool(self.control & 2)

    def fabric_in_reset(self):
        return self.control & 3 != 0

    def set_control(self, value):
        value &= 3
        if value & 1 and not self.control & 1:
            self._core_registers()
        if value & 2 and not self.control & 2:
            for port in self.ports:
                port.counters = dict.fromkeys(PORT_COUNTERS, 0)
        if value and not self.control:
            self._fabric_reset()
        self.control = value

    def run_bist(self, failing=0):
        """A whole BIST run. failing has one bit per memory that the run finds faulty."""
        if self.core_in_reset():
            return
        self._fabric_reset()
        self.bist_done = True
        self.bist_fail = failing & 0xFF
        self.bist_pass = self.bist_fail == 0

    def threshold_list(self):
        return [(self.thresholds >> (4 * priority)) & 7 for priority in range(PRIORITIES)]

    # registers

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return self.control
        if address == REG_STATUS:
            return (self.control & 3) | (4 if self.fabric_in_reset() else 0)
        if self.core_in_reset():
            return REFUSED
        if address == REG_THRESHOLDS:
            return self.thresholds
        if address == REG_BIST_STATUS:
            return int(self.bist_done) << 1 | int(self.bist_pass) << 2 | self.bist_fail << 8
        if REG_NODE_BASE <= address < REG_NODE_BASE + 4 * PORTS:
            node, index = divmod(address - REG_NODE_BASE, 4)
            if index == 1:
                return self.node_packets[node]
            return 0
        if REG_PORT_BASE <= address < REG_PORT_BASE + 8 * PORTS:
            if self.port_in_reset():
                return REFUSED
            number, index = divmod(address - REG_PORT_BASE, 8)
            if index < len(PORT_COUNTERS):
                return self._port_counter(number, index)
            return 0
        if REG_ROUTE_BASE <= address < REG_ROUTE_BASE + 0x100 * PORTS:
            number, entry = divmod(address - REG_ROUTE_BASE, 0x100)
            return self.ports[number].routes[entry] if entry < ROUTE_DEPTH else 0
        return 0

    def _port_counter(self, number, index):
        port = self.ports[number]
        if PORT_COUNTERS[index] == "SYMBOL_ERRORS":
            return (port.counters["SYMBOL_ERRORS"] + port.transmitter.symbol_errors) & COUNTER_MASK
        return port.counters[PORT_COUNTERS[index]]

    def write(self, address, value):
        if address == REG_CONTROL:
            self.set_control(value)
            return
        if self.core_in_reset():
            return
        if address == REG_THRESHOLDS:
            self.thresholds = value & 0x7777
        elif address == REG_BIST_CONTROL:
            if value & 1:
                self.run_bist()
        elif REG_NODE_BASE <= address < REG_NODE_BASE + 4 * PORTS:
            node, index = divmod(address - REG_NODE_BASE, 4)
            if index == 1:
                self.node_packets[node] = 0
        elif REG_PORT_BASE <= address < REG_PORT_BASE + 8 * PORTS:
            if not self.port_in_reset():
                number, index = divmod(address - REG_PORT_BASE, 8)
                if index < len(PORT_COUNTERS):
                    self.ports[number].counters[PORT_COUNTERS[index]] = 0
                    if PORT_COUNTERS[index] == "SYMBOL_ERRORS":
                        self.ports[number].transmitter.symbol_errors = 0
        elif REG_ROUTE_BASE <= address < REG_ROUTE_BASE + 0x100 * PORTS:
            number, entry = divmod(address - REG_ROUTE_BASE, 0x100)
            if entry < ROUTE_DEPTH:
                self.ports[number].routes[entry] = value & 7

    def set_route(self, port, destination, egress):
        self.write(REG_ROUTE_BASE + 0x100 * port + destination, 4 | egress)

    # link input

    def receive_frame(self, number, nibbles):
        """One frame from the partner on link number. Returns the packet stored, if any."""
        port = self.ports[number]
        if self.fabric_in_reset() or not nibbles:
            return None
        if nibbles[0] == CONTROL_MARKER:
            symbol = decode_control(nibbles)
            if symbol is None:
                port.count("SYMBOL_ERRORS")
            elif symbol.kind == Kind.LINK_REQUEST:
                port.answers.append(Control(*port.receiver.link_request()))
            else:
                port.transmitter.receive(symbol)
            return None
        try:
            packet = decode_packet(nibbles)
            good = True
        except FrameError:
            packet = None
            good = False
        ackid = packet.ackid if packet else None
        route = port.route(packet.destination) if packet else None
        kind, answer_ackid, outcome = port.receiver.packet(ackid, good, port.free() > 0, route is not None)
        if kind is not None:
            port.answers.append(Control(kind, answer_ackid))
        if outcome == "rejected":
            port.count("RX_ERRORS")
        elif outcome == "retried":
            port.count("RX_RETRIES")
        elif outcome == "dropped":
            port.count("RX_DROPPED")
        elif outcome == "stored":
            port.count("RX_ACCEPTED")
            port.used += 1
            port.queues[packet.priority].append(Descriptor(packet, route))
            return packet
        return None

    # crossbar

    def arbitrate(self):
        """One arbitration round. Returns the grants as (ingress, egress, packet)."""
        if self.fabric_in_reset():
            return []
        thresholds = self.threshold_list()
        offers = {}
        for number, port in enumerate(self.ports):
            for priority in range(PRIORITIES - 1, -1, -1):
                if not port.queues[priority]:
                    continue
                head = port.queues[priority][0]
                if self.ports[head.egress].transmitter.accepts(priority, thresholds):
                    offers[number] = (priority, head.egress)
                    break

        grants = []
        for node in range(PORTS):
            requests = {number: priority for number, (priority, egress) in offers.items() if egress == node}
            if not requests:
                continue
            best = max(requests.values())
            order = [(self.node_last[node][best] + step) % PORTS for step in range(1, PORTS + 1)]
            winner = next(number for number in order if requests.get(number) == best)
            self.node_last[node][best] = winner
            descriptor = self.ports[winner].queues[best].popleft()
            self.ports[winner].used -= 1
            self.ports[node].transmitter.grant(descriptor.packet)
            self.node_packets[node] = (self.node_packets[node] + 1) & COUNTER_MASK
            grants.append((winner, node, descriptor.packet))
        return grants

    # link output

    def transmit(self, number, status_timer_expired=False):
        """Next frame for link number, as (kind, value): a Control, a Packet or None."""
        port = self.ports[number]
        if self.fabric_in_reset():
            return None
        free = port.free()
        if port.answers:
            symbol = port.answers.popleft()
            return self._control(port, Control(symbol.kind, symbol.ackid, free))
        if port.transmitter.take_link_request():
            return self._control(port, Control(Kind.LINK_REQUEST, 0, free))
        if free != port.last_free_sent or status_timer_expired:
            return self._control(port, Control(Kind.STATUS, 0, free))
        packet, again = port.transmitter.next_packet()
        if packet is None:
            return None
        port.count("TX_RETRANSMITS" if again else "TX_PACKETS")
        return packet

    def _control(self, port, symbol):
        port.last_free_sent = symbol.free
        return symbol


# scenarios: a partner on each link and packets offered to each port

@dataclass
class Partner:
    """A link partner that numbers, answers and forwards packets by the same rules."""

    buffers: int = SLOTS
    drains: bool = True
    obeys_free: bool = True
    lose_answer: set = field(default_factory=set)
    retry: set = field(default_factory=set)
    corrupt: set = field(default_factory=set)


@dataclass
class Result:
    deliveries: dict
    answers: dict
    counters: dict
    node_packets: list
    rounds: int
    timeouts: int


class _PartnerEnd:
    def __init__(self, behaviour, offers):
        self.behaviour = behaviour
        self.offers = deque(offers)
        self.inflight = None
        self.next_ackid = None
        self.waiting_response = False
        self.request_sent = False
        self.switch_free = 0
        self.sent = 0
        self.received = 0
        self.used = 0
        self.receiver = LinkReceiver()
        self.delivered = []
        self.answers = []


def run(offers, routes, partners=None, thresholds=None, rounds=10000, actions=None):
    """Run a scenario to quiescence.

    offers maps a port to the packets its partner sends to the switch, routes maps a port to
    {destination: egress}, partners maps a port to a Partner, and actions maps a round to a
    callable that is given the switch (a reset or a register write in mid-traffic).
    """
    partners = partners or {}
    actions = actions or {}
    switch = Switch()
    if thresholds is not None:
        switch.write(REG_THRESHOLDS, thresholds)
    for number, table in routes.items():
        for destination, egress in table.items():
            switch.set_route(number, destination, egress)
    ends = [_PartnerEnd(partners.get(number, Partner()), offers.get(number, [])) for number in range(PORTS)]
    for end in ends:
        end.request_sent = True

    timeouts = 0
    for step in range(rounds):
        if step in actions:
            actions[step](switch)
            for end in ends:
                end.waiting_response = True
                end.request_sent = True

        progress = False

        # partner to switch: a link-request after every reset, then packets
        for number, end in enumerate(ends):
            if end.request_sent:
                switch.receive_frame(number, encode_control(Control(Kind.LINK_REQUEST)))
                end.request_sent = False
                end.waiting_response = True
                progress = True
            elif end.offers and not end.waiting_response and end.inflight is None:
                if end.behaviour.obeys_free and end.switch_free == 0:
                    continue
                packet = end.offers[0]
                sent = Packet(**{**packet.__dict__, "ackid": end.next_ackid})
                nibbles = encode_packet(sent)
                if end.sent in end.behaviour.corrupt:
                    nibbles = nibbles[:-1] + [nibbles[-1] ^ 1]
                end.sent += 1
                end.inflight = packet
                switch.receive_frame(number, nibbles)
                progress = True

        # crossbar
        if switch.arbitrate():
            progress = True

        # switch to partner
        for number, end in enumerate(ends):
            while True:
                frame = switch.transmit(number)
                if frame is None:
                    break
                progress = True
                if isinstance(frame, Control):
                    end.answers.append(frame)
                    _partner_takes_control(switch, number, end, frame)
                    continue
                _partner_takes_packet(switch, number, end, frame)
                break

            if end.behaviour.drains and end.used:
                end.used -= 1
                switch.receive_frame(number, encode_control(Control(Kind.STATUS, 0, end.behaviour.buffers - end.used)))
                progress = True

        if progress:
            continue

        # nothing moved: let the acknowledge time-outs run out
        expired = False
        for number, port in enumerate(switch.ports):
            if port.transmitter.mode == RUN and port.transmitter.sent > 0 or port.transmitter.mode == REQUEST_SENT:
                port.transmitter.timeout()
                expired = True
        if not expired:
            break
        timeouts += 1

    counters = {number: {name: switch._port_counter(number, index) for index, name in enumerate(PORT_COUNTERS)} for number in range(PORTS)}
    return Result(
        deliveries={number: end.delivered for number, end in enumerate(ends)},
        answers={number: end.answers for number, end in enumerate(ends)},
        counters=counters,
        node_packets=list(switch.node_packets),
        rounds=step + 1,
        timeouts=timeouts,
    )


def _partner_takes_control(switch, number, end, symbol):
    end.switch_free = symbol.free
    if symbol.kind == Kind.LINK_REQUEST:
        kind, ackid = end.receiver.link_request()
        switch.receive_frame(number, encode_control(Control(kind, ackid, end.behaviour.buffers - end.used)))
    elif symbol.kind == Kind.LINK_RESPONSE and end.waiting_response:
        end.next_ackid = symbol.ackid
        end.waiting_response = False
        end.inflight = None
    elif symbol.kind == Kind.ACCEPTED and end.inflight is not None and symbol.ackid == end.next_ackid:
        end.offers.popleft()
        end.inflight = None
        end.next_ackid = (end.next_ackid + 1) % ACK_MODULUS
    elif symbol.kind == Kind.RETRY and end.inflight is not None:
        end.inflight = None
    elif symbol.kind == Kind.NOT_ACCEPTED and end.inflight is not None:
        end.inflight = None
        end.request_sent = True


def _partner_takes_packet(switch, number, end, packet):
    index = end.received
    end.received += 1
    behaviour = end.behaviour
    if index in behaviour.corrupt:
        kind, ackid, outcome = end.receiver.packet(packet.ackid, False, True, True)
    elif index in behaviour.retry:
        kind, ackid, outcome = end.receiver.packet(packet.ackid, True, False, True)
    else:
        room = end.used < behaviour.buffers
        kind, ackid, outcome = end.receiver.packet(packet.ackid, True, room, True)
    if outcome == "stored":
        end.used += 1
        end.delivered.append(packet)
    if kind is None or index in behaviour.lose_answer:
        return
    switch.receive_frame(number, encode_control(Control(kind, ackid, behaviour.buffers - end.used)))
