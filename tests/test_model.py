import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import switch as model  # noqa: E402
from switch import Control, Kind, Packet  # noqa: E402


def packets(count, destination, priority=0, base=0):
    return [Packet(destination=destination, payload=(base + index,), priority=priority) for index in range(count)]


def contents(delivered):
    return [packet.payload[0] for packet in delivered]


# coding

def test_crc_check_value():
    assert model.crc16_bytes(b"123456789") == 0x29B1


def test_control_round_trip():
    for kind in Kind:
        symbol = Control(kind, 5, 3)
        nibbles = model.encode_control(symbol)
        assert len(nibbles) == 8
        assert nibbles[0] == 0xC
        assert model.decode_control(nibbles) == symbol


def test_control_discarded_on_crc_length_or_type():
    nibbles = model.encode_control(Control(Kind.ACCEPTED, 1, 7))
    assert model.decode_control(nibbles[:-1]) is None
    assert model.decode_control(nibbles[:-1] + [nibbles[-1] ^ 2]) is None
    body = [0xC, 0x7, 0x0, 0x0]
    assert model.decode_control(body + model.to_nibbles(model.crc16_nibbles(body), 4)) is None


def test_packet_round_trip_and_length():
    packet = Packet(destination=0x42, payload=(0x11223344, 0xDEADBEEF), priority=2, source=9, ftype=5, ackid=6)
    nibbles = model.encode_packet(packet)
    assert len(nibbles) == 8 * 3 + 4
    assert nibbles[0] == 0xA
    assert model.decode_packet(nibbles) == packet


def test_packet_framing_and_crc_errors():
    nibbles = model.encode_packet(Packet(destination=1, payload=(1,)))
    with pytest.raises(model.FrameError) as error:
        model.decode_packet(nibbles + [0])
    assert error.value.reason == "framing"
    with pytest.raises(model.FrameError) as error:
        model.decode_packet(nibbles[:-1] + [nibbles[-1] ^ 8])
    assert error.value.reason == "crc"
    assert len(model.encode_packet(Packet(destination=1, payload=tuple(range(64))))) == 524


# receiver rules

def test_receiver_table():
    receiver = model.LinkReceiver()
    assert receiver.packet(0, True, True, True) == (Kind.ACCEPTED, 0, "stored")
    assert receiver.packet(1, True, True, False) == (Kind.ACCEPTED, 1, "dropped")
    assert receiver.packet(5, True, True, True) == (Kind.NOT_ACCEPTED, 2, "rejected")
    assert receiver.packet(2, True, True, True) == (None, None, "discarded")
    assert receiver.link_request() == (Kind.LINK_RESPONSE, 2)
    assert receiver.packet(2, True, False, True) == (Kind.RETRY, 2, "retried")
    assert receiver.packet(3, True, True, True) == (None, None, "discarded")
    assert receiver.packet(2, True, True, True) == (Kind.ACCEPTED, 2, "stored")


def test_receiver_keeps_expected_through_soft_reset():
    receiver = model.LinkReceiver()
    for ackid in range(3):
        receiver.packet(ackid, True, True, True)
    receiver.soft_reset()
    assert receiver.expected == 3
    receiver.pin_reset()
    assert receiver.expected == 0


# transmitter rules

def started(free=7, response=0):
    transmitter = model.LinkTransmitter()
    assert transmitter.take_link_request()
    transmitter.receive(Control(Kind.LINK_RESPONSE, response, free))
    return transmitter


def send(transmitter, count):
    for index in range(count):
        transmitter.grant(Packet(destination=0, payload=(index,)))
    return [transmitter.next_packet()[0].ackid for _ in range(count)]


def test_transmitter_numbers_from_link_response_and_wraps():
    transmitter = started(response=6)
    assert send(transmitter, 3) == [6, 7, 0]
    acknowledged = transmitter.receive(Control(Kind.ACCEPTED, 7, 7))
    assert contents(acknowledged) == [0, 1]
    assert len(transmitter.held) == 1


def test_transmitter_retry_resends_from_retried_packet():
    transmitter = started()
    send(transmitter, 3)
    transmitter.receive(Control(Kind.RETRY, 1, 7))
    assert len(transmitter.held) == 2
    packet, again = transmitter.next_packet()
    assert (packet.ackid, again) == (1, True)


def test_transmitter_not_accepted_then_link_response_frees_before_returned_ackid():
    transmitter = started()
    send(transmitter, 3)
    transmitter.receive(Control(Kind.NOT_ACCEPTED, 1, 7))
    assert transmitter.next_packet() == (None, False)
    assert transmitter.take_link_request()
    freed = transmitter.receive(Control(Kind.LINK_RESPONSE, 2, 5))
    assert contents(freed) == [0, 1]
    assert transmitter.next_packet()[0].ackid == 2


def test_transmitter_ignores_acknowledge_outside_window():
    transmitter = started()
    send(transmitter, 2)
    assert transmitter.receive(Control(Kind.ACCEPTED, 4, 7)) == []
    assert transmitter.symbol_errors == 1
    assert len(transmitter.held) == 2


def test_lost_acknowledge_recovers_by_time_out():
    transmitter = started()
    send(transmitter, 1)
    transmitter.timeout()
    assert transmitter.take_link_request()
    assert contents(transmitter.receive(Control(Kind.LINK_RESPONSE, 1, 7))) == [0]
    assert not transmitter.held


def test_stale_symbols_after_reset_are_ignored():
    transmitter = started()
    send(transmitter, 2)
    transmitter.reset()
    assert transmitter.partner_free == 0
    assert transmitter.take_link_request()
    transmitter.receive(Control(Kind.ACCEPTED, 0, 6))
    assert transmitter.partner_free == 0
    assert not transmitter.accepts(3, [3, 2, 1, 0])
    transmitter.receive(Control(Kind.LINK_RESPONSE, 2, 5))
    assert transmitter.partner_free == 5


def test_link_response_without_request_is_ignored():
    transmitter = started()
    send(transmitter, 2)
    transmitter.receive(Control(Kind.LINK_RESPONSE, 0, 7))
    assert transmitter.next_packet() == (None, False)
    assert transmitter.symbol_errors == 1


def test_flow_control_counts_packets_until_acknowledged():
    transmitter = started(free=4)
    thresholds = [3, 2, 1, 0]
    assert transmitter.accepts(0, thresholds)
    transmitter.grant(Packet(destination=0))
    assert not transmitter.accepts(0, thresholds)
    assert transmitter.accepts(1, thresholds)
    for _ in range(3):
        transmitter.grant(Packet(destination=0))
    assert not transmitter.accepts(3, thresholds)


# switch

def test_registers_and_routes():
    switch = model.Switch()
    assert switch.read(model.REG_ID) == 0x56530001
    assert switch.read(model.REG_THRESHOLDS) == 0x0123
    switch.set_route(1, 17, 3)
    assert switch.read(model.REG_ROUTE_BASE + 0x100 + 17) == 7
    assert switch.read(0x0777) == 0


def test_arbitration_priority_then_round_robin():
    offers = {number: packets(2, 9, priority=3, base=10 * number) for number in range(3)}
    offers[3] = packets(1, 9, priority=0, base=30)
    routes = {number: {9: 2} for number in range(PORTS)}
    result = model.run(offers, routes)
    assert contents(result.deliveries[2]) == [10, 20, 0, 11, 21, 1, 30]


def test_round_robin_kept_for_each_priority():
    switch = model.Switch()
    switch.write(model.REG_THRESHOLDS, 0)
    transmitter = switch.ports[0].transmitter
    transmitter.partner_free = 1
    for number in (2, 3):
        for index in range(3):
            packet = Packet(destination=0, payload=(10 * number + index,), priority=0)
            switch.ports[number].queues[0].append(model.Descriptor(packet, 0))
            switch.ports[number].used += 1

    # a priority-3 packet from port 1 waits at every grant after a priority-0 one
    sources = []
    for _ in range(12):
        grants = switch.arbitrate()
        if not grants:
            break
        source, _, packet = grants[0]
        sources.append(source)
        transmitter.held.clear()
        if packet.priority == 0:
            urgent = Packet(destination=0, payload=(len(sources),), priority=3)
            switch.ports[1].queues[3].append(model.Descriptor(urgent, 0))
            switch.ports[1].used += 1
    assert sources == [2, 1, 3, 1, 2, 1, 3, 1, 2, 1, 3, 1]


def test_unroutable_packet_is_accepted_dropped_and_counted():
    offers = {0: [Packet(destination=3, payload=(1,)), Packet(destination=4, payload=(2,))]}
    result = model.run(offers, {0: {4: 1}})
    assert contents(result.deliveries[1]) == [2]
    assert result.counters[0]["RX_DROPPED"] == 1
    assert result.counters[0]["RX_ACCEPTED"] == 1


def test_corrupted_packet_is_answered_and_resent():
    partners = {0: model.Partner(corrupt={1})}
    result = model.run({0: packets(3, 5)}, {0: {5: 2}}, partners=partners)
    assert contents(result.deliveries[2]) == [0, 1, 2]
    assert result.counters[0]["RX_ERRORS"] == 1
    assert [answer.kind for answer in result.answers[0]].count(Kind.NOT_ACCEPTED) == 1


def test_lost_acknowledge_on_egress_delivers_once():
    partners = {2: model.Partner(lose_answer={1, 3})}
    result = model.run({0: packets(4, 5)}, {0: {5: 2}}, partners=partners)
    assert contents(result.deliveries[2]) == [0, 1, 2, 3]
    assert result.timeouts == 1
    assert result.counters[2]["TX_RETRANSMITS"] == 0


def test_partner_retry_is_resent():
    partners = {2: model.Partner(retry={0})}
    result = model.run({0: packets(2, 5)}, {0: {5: 2}}, partners=partners)
    assert contents(result.deliveries[2]) == [0, 1]
    assert result.counters[2]["TX_RETRANSMITS"] == 1


def test_full_partner_holds_low_priority_in_reserve():
    partners = {2: model.Partner(buffers=4, drains=False)}
    offers = {0: packets(3, 5, priority=0), 1: packets(3, 6, priority=3, base=10)}
    result = model.run(offers, {0: {5: 2}, 1: {6: 2}}, partners=partners)
    assert contents(result.deliveries[2]) == [10, 11, 12]
    assert contents(model.run(offers, {0: {5: 2}}, partners=partners).deliveries[2]) == [0]


def test_ingress_full_answers_retry():
    partners = {0: model.Partner(obeys_free=False), 2: model.Partner(buffers=1, drains=False)}
    offers = {0: packets(10, 5, priority=3)}
    result = model.run(offers, {0: {5: 2}}, partners=partners, rounds=200)
    assert result.counters[0]["RX_RETRIES"] >= 1
    assert result.counters[0]["RX_ACCEPTED"] == 8


def test_core_reset_keeps_routes_counters_and_expected_ackid():
    switch = model.Switch()
    switch.set_route(0, 5, 2)
    switch.receive_frame(0, model.encode_control(Control(Kind.LINK_REQUEST)))
    switch.receive_frame(0, model.encode_packet(Packet(destination=5, ackid=0)))
    switch.write(model.REG_THRESHOLDS, 0x0000)
    switch.write(model.REG_CONTROL, 1)
    assert switch.read(model.REG_STATUS) == 0b101
    assert switch.read(model.REG_THRESHOLDS) == model.REFUSED
    switch.write(model.REG_CONTROL, 0)
    assert switch.read(model.REG_THRESHOLDS) == 0x0123
    assert switch.read(model.REG_ROUTE_BASE + 5) == 6
    assert switch.read(model.REG_PORT_BASE) == 1
    assert switch.ports[0].receiver.expected == 1
    assert switch.ports[0].used == 0


def test_port_reset_clears_port_counters_only():
    switch = model.Switch()
    switch.ports[0].count("RX_ERRORS")
    switch.node_packets[1] = 4
    switch.write(model.REG_CONTROL, 2)
    assert switch.read(model.REG_PORT_BASE + 2) == model.REFUSED
    assert switch.read(model.REG_NODE_BASE + 4 + 1) == 4
    switch.write(model.REG_CONTROL, 0)
    assert switch.read(model.REG_PORT_BASE + 2) == 0


def test_pin_reset_clears_everything():
    switch = model.Switch()
    switch.set_route(2, 1, 1)
    switch.ports[2].receiver.expected = 5
    switch.write(model.REG_CONTROL, 3)
    switch.pin_reset()
    assert switch.read(model.REG_CONTROL) == 0
    assert switch.read(model.REG_ROUTE_BASE + 0x200 + 1) == 0
    assert switch.ports[2].receiver.expected == 0


def test_bist_discards_buffered_packets_and_links_restart():
    switch = model.Switch()
    switch.set_route(0, 5, 2)
    switch.receive_frame(0, model.encode_control(Control(Kind.LINK_REQUEST)))
    switch.receive_frame(0, model.encode_packet(Packet(destination=5, ackid=0)))
    switch.write(model.REG_BIST_CONTROL, 1)
    assert switch.read(model.REG_BIST_STATUS) == 0b110
    assert switch.ports[0].used == 0
    assert switch.ports[0].receiver.expected == 1
    assert switch.ports[2].transmitter.take_link_request()


def test_reset_in_mid_traffic_loses_only_buffered_packets():
    offers = {0: packets(12, 5)}
    actions = {4: lambda switch: switch.write(model.REG_CONTROL, 1), 5: lambda switch: switch.write(model.REG_CONTROL, 0)}
    result = model.run(offers, {0: {5: 2}}, actions=actions)
    delivered = contents(result.deliveries[2])
    assert delivered == sorted(set(delivered))
    assert delivered[-1] == 11


def test_status_repeats_on_idle_link():
    switch = model.Switch()
    switch.write(model.REG_CONTROL, 0)
    assert switch.transmit(1) == Control(Kind.LINK_REQUEST, 0, 7)
    assert switch.transmit(1) is None
    assert switch.transmit(1, status_timer_expired=True) == Control(Kind.STATUS, 0, 7)


PORTS = model.PORTS
