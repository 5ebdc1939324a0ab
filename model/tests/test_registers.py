import pytest

from conftest import DESIGNS

from cmp_model.registers import BY_NAME, COUNTER_MAX, RegisterFile, id_value, id_window, rtx_period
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
    assert status & 0x1FF == 5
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


# WINDOW FULL SEEN

def posted(window, count, sent=True):
    model = ReplayWindow(window=window, epoch=3)
    for sequence in range(count):
        model.post([sequence])
        if sent:
            model.send()
    return model


def full_seen(model):
    status = model.registers.read(address("STATUS"))
    return status >> 18 & 1, status & 0x1FF


def test_window_full_seen_is_set_at_window_minus_8(window):
    model = posted(window, window - 9)
    assert full_seen(model) == (0, window - 9)
    model.post([window - 9])
    model.send()
    assert full_seen(model) == (1, window - 8)


@pytest.mark.parametrize("sent", [True, False])
def test_window_full_seen_counts_posted_batches(window, sent):
    model = posted(window, window - 9, sent)
    assert full_seen(model) == (0, window - 9)
    model.post([window - 9])
    assert full_seen(model) == (1, window - 8)


def test_window_full_seen_waits_for_the_open_batch_to_be_posted(window):
    model = posted(window, window - 9)
    assert not model.accepting_input(batch_open=True)
    assert full_seen(model) == (0, window - 9)
    model.post([window - 9])
    assert full_seen(model) == (1, window - 8)


def test_window_full_seen_is_held_while_the_window_drains_and_cleared_by_a_read(window):
    model = posted(window, window - 8)
    model.acknowledge(Ack(Kind.CUMULATIVE, 3, 5))
    assert full_seen(model) == (1, window - 14)
    assert full_seen(model) == (0, window - 14)
    assert full_seen(model) == (0, window - 14)


def test_a_full_window_in_the_read_cycle_keeps_the_bit(window):
    model = posted(window, window - 8)
    assert full_seen(model) == (1, window - 8)
    assert full_seen(model) == (1, window - 8)
    model.acknowledge(Ack(Kind.CUMULATIVE, 3, 0))
    assert full_seen(model) == (1, window - 9)
    assert full_seen(model) == (0, window - 9)
    model.post([0])
    assert full_seen(model) == (1, window - 8)


def test_core_reset_clears_window_full_seen(window):
    model = posted(window, window - 8)
    model.core_reset()
    assert full_seen(model) == (0, 0)


# ID

def test_id_per_design(design, window):
    expected_window, expected_id = DESIGNS[design]
    assert window == expected_window
    registers = ReplayWindow(window=window).registers
    assert registers.read(address("ID")) == expected_id
    registers.write(address("ID"), 0)
    assert registers.read(address("ID")) == expected_id
    assert id_window(registers.read(address("ID"))) == window


def test_id_has_no_code_outside_its_field():
    assert id_value(4) >> 12 & 0xF == 0
    assert id_value(1 << 17) >> 12 & 0xF == 0xF
    for window in (2, 3, 384, 1 << 18):
        with pytest.raises(ValueError):
            id_value(window)
