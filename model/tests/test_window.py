import pytest

from cmp_model.batch import SEQUENCE_SPACE
from cmp_model.registers import BY_NAME
from cmp_model.window import Ack, Kind, ModelError, ReplayWindow, next_epoch


def batch_words(sequence, size=3):
    return [(sequence << 8) | index for index in range(size)]


def cumulative(window, sequence):
    return Ack(Kind.CUMULATIVE, window.epoch, sequence)


def selective(window, sequence):
    return Ack(Kind.SELECTIVE, window.epoch, sequence)


def loaded(count, window=256, buffer_words=4096, size=3, sent=None):
    model = ReplayWindow(window=window, buffer_words=buffer_words)
    for sequence in range(count):
        model.post(batch_words(sequence, size))
    for _ in range(count if sent is None else sent):
        model.send()
    return model


def counter(model, name):
    return model.registers.values[name]


# POSTS, FIRST TRANSMISSIONS AND CUMULATIVE ACKS

def test_first_transmissions_in_order():
    model = loaded(3, sent=0)
    sent = [model.send() for _ in range(3)]
    assert [(s, replay) for s, replay, _ in sent] == [(0, False), (1, False), (2, False)]
    assert sent[1][2] == batch_words(1)
    assert model.send() is None
    assert model.outstanding == 3


def test_cumulative_ack_frees_up_to_its_batch():
    model = loaded(4)
    assert model.acknowledge(cumulative(model, 2))
    assert (model.tail, model.outstanding, model.free_slots) == (3, 1, 255)
    assert model.registers.read(BY_NAME["SEQUENCE"].address) == (3 << 16) | 4


def test_ack_word_layout():
    ack = Ack.from_word(0x8A05_0102 | 0x7F << 24)
    assert (ack.kind, ack.epoch, ack.sequence) == (Kind.SELECTIVE, 5, 0x0102)
    assert Ack(Kind.CUMULATIVE, 1, 7).word() == 0x0001_0007


# SELECTIVE ACKS AND REPLAY

def test_selective_ack_marks_older_batches_missing():
    model = loaded(5)
    model.acknowledge(selective(model, 3))
    assert model.missing_batches() == [0, 1, 2]
    assert model.tail == 0


def test_replay_oldest_first_ahead_of_first_transmissions():
    model = loaded(5, sent=3)
    model.acknowledge(selective(model, 2))
    order = [model.send()[:2] for _ in range(4)]
    assert order == [(0, True), (1, True), (3, False), (4, False)]
    assert counter(model, "CNT_REPLAYS") == 2


def test_replay_equals_first_copy():
    model = loaded(2, size=5, sent=0)
    first = model.send()[2]
    model.send()
    model.acknowledge(selective(model, 1))
    assert model.send() == (0, True, first)


def test_selective_ack_sent_before_the_replay_does_not_mark_again():
    model = loaded(3, sent=2)
    model.acknowledge(selective(model, 1))
    model.send()
    # Batch 1 was first sent before the replay of 0, so its ack may be old news.
    model.acknowledge(selective(model, 1))
    assert model.missing_batches() == []
    model.send()
    model.acknowledge(selective(model, 2))
    assert model.missing_batches() == [0]


def test_selective_ack_of_acknowledged_batch_still_marks():
    model = loaded(4)
    model.acknowledge(selective(model, 3))
    model.send()
    model.send()
    model.send()
    model.acknowledge(selective(model, 3))
    assert model.missing_batches() == []


# DROPPED ACKS

@pytest.mark.parametrize("sequence", [0, 5, 6, 0xFFFF])
def test_ack_outside_the_outstanding_range_is_dropped(sequence):
    model = loaded(7, sent=5)
    model.acknowledge(cumulative(model, 0))
    before = (model.tail, list(model.acked), list(model.missing))
    assert not model.acknowledge(cumulative(model, sequence))
    assert not model.acknowledge(selective(model, sequence))
    assert (model.tail, list(model.acked), list(model.missing)) == before
    assert counter(model, "CNT_ACK_DROPPED") == 2


def test_ack_of_another_epoch_is_dropped():
    model = loaded(2)
    assert not model.acknowledge(Ack(Kind.CUMULATIVE, model.epoch + 1, 0))
    assert model.tail == 0
    assert counter(model, "CNT_ACK_DROPPED") == 1


def test_nothing_outstanding_drops_every_ack():
    model = loaded(2, sent=0)
    assert not model.acknowledge(cumulative(model, 0))


# RETRANSMISSION TIMER

def test_timer_marks_the_oldest_unacknowledged_batch():
    model = loaded(3)
    model.registers.write(BY_NAME["RTX_INTERVAL"].address, 2)
    model.acknowledge(selective(model, 1))
    model.send()
    model.acknowledge(cumulative(model, 0))
    assert model.tick(127) == 0
    assert model.tick(1) == 1
    assert model.missing_batches() == [2]
    assert counter(model, "CNT_TIMEOUTS") == 1


def test_timer_restarts_when_the_tail_moves():
    model = loaded(3)
    model.registers.write(BY_NAME["RTX_INTERVAL"].address, 1)
    model.tick(60)
    model.acknowledge(cumulative(model, 0))
    assert model.tick(60) == 0
    assert model.tick(4) == 1


def test_timer_stops_with_nothing_outstanding():
    model = loaded(1)
    model.registers.write(BY_NAME["RTX_INTERVAL"].address, 0)
    model.acknowledge(cumulative(model, 0))
    assert model.tick(10_000) == 0
    model.post(batch_words(1))
    model.send()
    assert model.tick(63) == 0 and model.tick(1) == 1


def test_expiry_after_an_ack_in_the_same_cycle():
    model = loaded(3)
    model.acknowledge(cumulative(model, 0))
    model.expire()
    assert model.missing_batches() == [1]


def test_expiry_marks_a_batch_whatever_its_replay_history():
    model = loaded(2)
    model.acknowledge(selective(model, 1))
    model.send()
    model.acknowledge(selective(model, 1))
    assert model.missing_batches() == []
    model.expire()
    assert model.send()[:2] == (0, True)


# COMMITTED REPLAYS AND BUFFER SPACE

def test_replay_acknowledged_before_commit_is_not_sent():
    model = loaded(3)
    model.acknowledge(selective(model, 2))
    sequence, replay = model.pick()
    model.acknowledge(cumulative(model, 1))
    assert not model.commit(sequence, replay)
    assert model.pick() is None


def test_committed_replay_keeps_its_space_until_its_last_read():
    model = loaded(4, window=4, buffer_words=8, size=2)
    first = list(model.buffer[0:2])
    model.acknowledge(selective(model, 1))
    assert model.commit(*model.pick())
    model.acknowledge(cumulative(model, 3))
    assert (model.tail, model.release_point, model.free_slots) == (4, 0, 0)
    with pytest.raises(ModelError):
        model.post(batch_words(4, 2))
    assert model.finish() == first
    assert model.free_slots == 4
    model.post(batch_words(4, 2))


def test_admission_reserves_two_batches_and_nine_slots(window):
    model = ReplayWindow(window=window)
    count = 0
    while model.accepting_input():
        model.post(batch_words(count))
        count += 1
    assert count == window - 8
    model.send()
    model.acknowledge(cumulative(model, 0))
    assert model.accepting_input()

    model = ReplayWindow(window=window)
    while model.accepting_input():
        model.post([0] * 130)
    assert model.words_in_use + 2 * 130 > 4096
    assert model.words_in_use == 30 * 130


def test_window_must_be_a_power_of_two():
    with pytest.raises(ValueError):
        ReplayWindow(window=384)


def test_replays_across_the_sequence_wrap(window):
    model = ReplayWindow(window=window)
    model.next_post = model.next_send = model.tail = SEQUENCE_SPACE - (window - 55)
    first = {}
    for _ in range(window):
        sequence = model.post(batch_words(model.next_post & 0xFF))
        first[sequence] = model.send()[2]
    model.acknowledge(selective(model, 3))
    assert len(model.missing_batches()) == window - 52
    for _ in range(window - 52):
        sequence, replay, words = model.send()
        assert replay and words == first[sequence]


# CORE RESET AND EPOCHS

def test_core_reset_starts_a_new_epoch():
    model = loaded(3)
    epoch = model.epoch
    model.core_reset()
    assert (model.epoch, model.next_post, model.outstanding) == (epoch + 1, 0, 0)
    model.post(batch_words(0))
    model.send()
    assert not model.acknowledge(Ack(Kind.CUMULATIVE, epoch, 0))
    assert model.outstanding == 1


def test_epoch_skips_zero_at_the_wrap():
    assert next_epoch(1) == 2
    assert next_epoch(255) == 1


# COUNTEREXAMPLES OF THE MODEL CHECKS

def test_message_check_held_replay_and_late_cumulative_ack():
    # Batch 0 is replayed on a timer expiry, and the ack of its first copy
    # arrives while the replay is read.
    model = loaded(1, window=2, buffer_words=6, size=3)
    first = list(model.buffer[0:3])
    model.expire()
    assert model.commit(*model.pick())
    model.acknowledge(cumulative(model, 0))
    assert model.release_point == 0
    model.post(batch_words(1))
    with pytest.raises(ModelError):
        model.post(batch_words(2))
    assert model.finish() == first
    model.post(batch_words(2))


def test_message_check_lost_last_batch_needs_the_timer():
    model = loaded(1)
    model.registers.write(BY_NAME["RTX_INTERVAL"].address, 1)
    assert model.pick() is None
    assert model.tick(64) == 1
    assert model.send()[:2] == (0, True)


def test_message_check_lost_replay_with_the_window_full():
    model = loaded(2, window=2, buffer_words=6)
    model.acknowledge(selective(model, 1))
    assert model.send()[:2] == (0, True)
    model.acknowledge(selective(model, 1))
    assert model.pick() is None and model.free_slots == 0
    model.expire()
    assert model.send()[:2] == (0, True)
    model.acknowledge(cumulative(model, 1))
    assert model.free_slots == 2


def test_message_check_ack_of_the_previous_epoch():
    model = loaded(1)
    model.core_reset()
    model.post(batch_words(0))
    model.post(batch_words(1))
    model.send()
    model.send()
    assert not model.acknowledge(Ack(Kind.CUMULATIVE, model.epoch - 1, 0))
    assert counter(model, "CNT_ACK_DROPPED") == 1
    model.acknowledge(selective(model, 1))
    assert model.send()[:2] == (0, True)


def test_pipeline_check_slot_reused_between_pick_and_commit():
    # The pick is made on the registered state in the cycle in which a
    # cumulative ack frees the batch. The sequencer then reuses its slot and
    # words before the header read.
    model = loaded(4, window=4, buffer_words=8, size=2, sent=2)
    model.expire()
    sequence, replay = model.pick()
    assert (sequence, replay) == (0, True)
    model.acknowledge(cumulative(model, 0))
    model.post(batch_words(4, 2))
    assert model.acked[model.slot(0)] is False
    assert not model.commit(sequence, replay)
    assert model.send()[:2] == (2, False)


def test_pipeline_check_ack_applied_as_the_replay_commits():
    model = loaded(4, window=4, buffer_words=8, size=2, sent=2)
    first = list(model.buffer[0:2])
    model.expire()
    assert model.commit(*model.pick())
    model.acknowledge(cumulative(model, 0))
    assert (model.tail, model.release_point) == (1, 0)
    with pytest.raises(ModelError):
        model.post(batch_words(4, 2))
    assert model.finish() == first


def test_pipeline_check_ack_before_the_last_read_of_a_first_transmission():
    model = loaded(4, window=4, buffer_words=8, size=2, sent=0)
    first = list(model.buffer[0:2])
    assert model.commit(0, False)
    model.acknowledge(cumulative(model, 0))
    assert model.release_point == 0
    with pytest.raises(ModelError):
        model.post(batch_words(4, 2))
    assert model.finish() == first
