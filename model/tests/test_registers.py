import pytest

from cmp_model.registers import BY_NAME, COUNTER_MAX, RegisterFile, rtx_period
from cmp_model.window import Ack, Kind, ReplayWindow


def address(name):
    return BY_NAME[name].address


@pytest.mark.parametrize(
    "name, value",
    [("ID", 0x434D5002), ("CONTROL", 1), ("BATCH_LIMIT", 1024), ("RTX_INTERVAL", 256),
     ("SEQUENCE", 0), ("CNT_IN_BYTES", 0), ("CNT_TIMEOUTS", 0)],
)
def test_reset_values(name, value):
    assert RegisterFile().read(address(name)) == value


def test_writes_keep_to_their_fields():
    registers = RegisterFile()
    registers.write(address("CONTROL"), 0xFFFFFFFE)
    assert registers.read(address("CONTROL")) == 0
    assert not registers.enabled
    registers.write(address("BATCH_LIMIT"), 0xFFFF)
    assert registers.read(address("BATCH_LIMIT")) == 0x7FF
    assert registers.batch_limit == 1024
    registers.write(address("RTX_INTERVAL"), 0x12345)
    assert registers.read(address("RTX_INTERVAL")) == 0x2345


def test_read_only_and_unlisted_addresses():
    registers = RegisterFile()
    registers.write(address("ID"), 0)
    registers.write(0x06, 5)
    assert registers.read(address("ID")) == 0x434D5002
    assert registers.read(0x06) == 0
    assert registers.read(0xFF) == 0


def test_counter_clears_on_read_and_keeps_later_counts():
    registers = RegisterFile()
    registers.count("CNT_EG_WORDS", 5)
    assert registers.read(address("CNT_EG_WORDS")) == 5
    # an increment in the cycle of the read lands in the new count
    registers.count("CNT_EG_WORDS")
    assert registers.read(address("CNT_EG_WORDS")) == 1
    assert registers.read(address("CNT_EG_WORDS")) == 0


def test_counter_saturates_and_ignores_writes():
    registers = RegisterFile()
    registers.count("CNT_IN_BYTES", COUNTER_MAX - 1)
    registers.count("CNT_IN_BYTES", 10)
    registers.write(address("CNT_IN_BYTES"), 0)
    assert registers.read(address("CNT_IN_BYTES")) == COUNTER_MAX


@pytest.mark.parametrize("interval, period", [(0, 64), (1, 64), (256, 16384), (0xFFFF, 0xFFFF * 64)])
def test_timer_period(interval, period):
    assert rtx_period(interval) == period


def test_status_and_sequence_follow_the_window():
    model = ReplayWindow(epoch=7)
    for sequence in range(5):
        model.post([sequence])
    for _ in range(4):
        model.send()
    model.acknowledge(Ack(Kind.SELECTIVE, 7, 2))
    status = model.registers.read(address("STATUS"))
    assert status & 0x1FF == 4
    assert status >> 16 & 1 == 1
    assert status >> 17 & 1 == 1
    assert status >> 24 == 7
    assert model.registers.read(address("SEQUENCE")) == 5
    model.acknowledge(Ack(Kind.CUMULATIVE, 7, 3))
    assert model.registers.read(address("SEQUENCE")) == (4 << 16) | 5


def test_core_reset_returns_registers_to_reset_values():
    model = ReplayWindow()
    model.registers.write(address("RTX_INTERVAL"), 3)
    model.registers.count("CNT_BATCHES", 9)
    model.core_reset()
    assert model.registers.read(address("RTX_INTERVAL")) == 256
    assert model.registers.read(address("CNT_BATCHES")) == 0


def full_window(size=4):
    model = ReplayWindow(window=size, epoch=3)
    for sequence in range(size):
        model.post([sequence])
        model.send()
    return model


def test_window_full_seen_is_set_when_the_window_fills():
    model = ReplayWindow(window=4, epoch=3)
    for sequence in range(3):
        model.post([sequence])
        model.send()
    assert model.registers.read(address("STATUS")) >> 18 & 1 == 0
    model.post([3])
    model.send()
    assert model.registers.read(address("STATUS")) >> 18 & 1 == 1


def test_window_full_seen_is_held_while_the_window_drains_and_cleared_by_a_read():
    model = full_window()
    model.acknowledge(Ack(Kind.CUMULATIVE, 3, 1))
    status = model.registers.read(address("STATUS"))
    assert status & 0x1FF == 2 and status >> 18 & 1 == 1
    assert model.registers.read(address("STATUS")) >> 18 & 1 == 0


def test_a_full_window_in_the_read_cycle_keeps_the_bit():
    model = full_window()
    assert model.registers.read(address("STATUS")) >> 18 & 1 == 1
    assert model.registers.read(address("STATUS")) >> 18 & 1 == 1
    model.acknowledge(Ack(Kind.CUMULATIVE, 3, 0))
    assert model.registers.read(address("STATUS")) >> 18 & 1 == 1
    assert model.registers.read(address("STATUS")) >> 18 & 1 == 0


def test_core_reset_clears_window_full_seen():
    model = full_window()
    model.core_reset()
    assert model.registers.read(address("STATUS")) >> 18 & 1 == 0
