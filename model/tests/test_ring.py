import pytest

from cmp_model.registers import BY_NAME, RegisterFile
from cmp_model.ring import IDLE, Command, Packet, PacketError, RingSlave, split_packets, travel


def ring(count):
    return [RingSlave(RegisterFile()) for _ in range(count)]


def test_packet_bytes():
    packet = Packet(Command.WRITE_REQUEST, 2, 0x03, 0x11223344)
    assert packet.to_bytes() == bytes([0xA2, 2, 3, 0x44, 0x33, 0x22, 0x11])
    assert Packet.from_bytes(packet.to_bytes()) == packet


def test_unknown_command_is_rejected():
    with pytest.raises(PacketError):
        Packet.from_bytes(bytes([0xA3, 0, 0, 0, 0, 0, 0]))


def test_split_packets_keeps_zero_data_bytes():
    read = Packet(Command.READ_REQUEST, 0, 0x00)
    answer = Packet(Command.READ_ANSWER, 0, 0x05, 0)
    stream = bytes([IDLE, IDLE]) + read.to_bytes() + bytes([IDLE]) + answer.to_bytes()
    assert split_packets(stream) == [read, answer]


def test_hop_count_picks_the_engine():
    slaves = ring(3)
    request = Packet(Command.WRITE_REQUEST, 1, BY_NAME["RTX_INTERVAL"].address, 9)
    passed, answers = travel(request, slaves)
    assert passed is None
    assert answers == [Packet(Command.WRITE_ANSWER, 0, 0x03, 9)]
    assert [slave.registers.values["RTX_INTERVAL"] for slave in slaves] == [256, 9, 256]


def test_request_past_the_last_engine_returns_with_its_hop_spent():
    passed, answers = travel(Packet(Command.READ_REQUEST, 4, 0x00), ring(3))
    assert passed == Packet(Command.READ_REQUEST, 1, 0x00) and answers == []


def test_read_answer_carries_the_value():
    slave = RingSlave(RegisterFile())
    assert slave.receive(Packet(Command.READ_REQUEST, 0, 0x00)) is None
    assert slave.answer() == Packet(Command.READ_ANSWER, 0, 0x00, 0x434D5002)


def test_write_to_read_only_register_is_answered():
    slave = RingSlave(RegisterFile())
    slave.receive(Packet(Command.WRITE_REQUEST, 0, 0x00, 5))
    assert slave.answer() == Packet(Command.WRITE_ANSWER, 0, 0x00, 5)
    assert slave.registers.read(0x00) == 0x434D5002


def test_second_request_while_busy():
    slave = RingSlave(RegisterFile())
    slave.receive(Packet(Command.WRITE_REQUEST, 0, 0x01, 0))
    second = Packet(Command.WRITE_REQUEST, 0, 0x03, 7)
    assert slave.receive(second) == Packet(Command.BUSY, 0, 0x03, 7)
    slave.answer()
    assert slave.registers.values["RTX_INTERVAL"] == 256
    assert slave.registers.values["CONTROL"] == 0


def test_request_during_core_reset_is_not_ready():
    slave = RingSlave(RegisterFile())
    slave.core_in_reset = True
    request = Packet(Command.READ_REQUEST, 0, 0x0C)
    assert slave.receive(request) == Packet(Command.NOT_READY, 0, 0x0C)
    assert slave.answer() is None


def test_answers_pass_unchanged():
    answer = Packet(Command.READ_ANSWER, 0, 0x04, 0x1234)
    assert travel(answer, ring(2)) == (answer, [])
