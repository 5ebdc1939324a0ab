from dataclasses import dataclass
from enum import IntEnum

from .batch import MAX_BATCH_WORDS, SEQUENCE_SPACE
from .design import BASE_WINDOW
from .registers import RegisterFile

WINDOW = BASE_WINDOW
BUFFER_WORDS = 4096
RESERVE_BATCHES = 2                                 # largest batches kept room for in the buffer
COMPRESSOR_SLOTS = 8                                # batches still inside the compressor
SPARE_SLOTS = 1                                     # keeps a full window from looking empty
ADMISSION_SLOTS = COMPRESSOR_SLOTS + SPARE_SLOTS
EPOCH_LAST = 255


class Kind(IntEnum):
    CUMULATIVE = 0
    SELECTIVE = 1


@dataclass(frozen=True)
class Ack:
    kind: Kind
    epoch: int
    sequence: int

    def word(self):
        return (int(self.kind) << 31) | ((self.epoch & 0xFF) << 16) | (self.sequence & 0xFFFF)

    @classmethod
    def from_word(cls, word):
        return cls(Kind(word >> 31 & 1), (word >> 16) & 0xFF, word & 0xFFFF)


def next_epoch(epoch):
    """Epoch after a core reset. It wraps from 255 to 1, so 0 only follows a reset of both domains."""
    return 1 if epoch >= EPOCH_LAST else epoch + 1


def distance(first, last):
    return (last - first) % SEQUENCE_SPACE


@dataclass
class Descriptor:
    sequence: int
    start: int
    length: int


class ModelError(AssertionError):
    pass


class ReplayWindow:
    """Replay manager at transaction level: one call per post, commit, last read, ack or expiry."""

    def __init__(self, window=WINDOW, buffer_words=BUFFER_WORDS, epoch=1, registers=None):
        if window < 1 or window & (window - 1) or SEQUENCE_SPACE % window:
            raise ValueError("the window must be a power of two")
        if window > SEQUENCE_SPACE // 2:
            raise ValueError("the window must stay below half the sequence space, or acks turn ambiguous")
        self.window = window
        self.buffer_words = buffer_words
        self.registers = registers if registers is not None else RegisterFile(status_source=self, window=window)
        self.epoch = epoch
        self.compressor_idle = True
        self._clear()

    def _clear(self):
        self.buffer = [None] * self.buffer_words
        self.head = 0
        self.descriptors = [None] * self.window
        self.acked = [False] * self.window
        self.missing = [False] * self.window
        self.mark = [0] * self.window
        self.next_post = 0
        self.next_send = 0
        self.tail = 0
        self.reading = None
        self.reading_replay = False
        self.reading_words = []
        self.elapsed = 0

    def core_reset(self):
        self.epoch = next_epoch(self.epoch)
        self.registers.reset()
        self._clear()

    # RANGES

    def slot(self, sequence):
        return sequence % self.window

    @property
    def outstanding(self):
        return distance(self.tail, self.next_send)

    def is_outstanding(self, sequence):
        return distance(self.tail, sequence) < self.outstanding

    @property
    def release_point(self):
        """Oldest batch whose space is kept: the tail, or a batch still being read behind it."""
        if self.reading is not None and distance(self.reading, self.next_post) > distance(self.tail, self.next_post):
            return self.reading
        return self.tail

    def live(self):
        start = self.release_point
        return [(start + i) % SEQUENCE_SPACE for i in range(distance(start, self.next_post))]

    @property
    def words_in_use(self):
        return sum(self.descriptors[self.slot(s)].length for s in self.live())

    @property
    def status_count(self):
        """STATUS bits 8:0: posted batches that are not freed."""
        return distance(self.release_point, self.next_post)

    @property
    def free_slots(self):
        return self.window - self.status_count

    @property
    def window_full(self):
        """Too few free slots to take input, whatever the buffer holds."""
        return self.status_count >= self.window - COMPRESSOR_SLOTS

    def accepting_input(self, batch_open=False, open_words=0):
        """Admission. A batch being assembled takes a slot and the words written so far."""
        if open_words and not batch_open:
            raise ModelError("words of a batch that is not open")
        return (
            self.words_in_use + open_words + RESERVE_BATCHES * MAX_BATCH_WORDS <= self.buffer_words
            and self.free_slots - int(batch_open) >= ADMISSION_SLOTS
        )

    @property
    def replay_pending(self):
        return bool(self.missing_batches()) or (self.reading is not None and self.reading_replay)

    def missing_batches(self):
        sequences = [(self.tail + i) % SEQUENCE_SPACE for i in range(self.outstanding)]
        return [s for s in sequences if self.missing[self.slot(s)] and not self.acked[self.slot(s)]]

    # POST

    def post(self, words):
        if self.free_slots < 1:
            raise ModelError("post with no free window slot")
        if self.words_in_use + len(words) > self.buffer_words:
            raise ModelError("post with no room in the replay buffer")
        sequence = self.next_post
        row = self.slot(sequence)
        self.descriptors[row] = Descriptor(sequence, self.head, len(words))
        for word in words:
            self.buffer[self.head] = word
            self.head = (self.head + 1) % self.buffer_words
        self.acked[row] = False
        self.missing[row] = False
        self.next_post = (sequence + 1) % SEQUENCE_SPACE
        self.registers.count("CNT_BATCHES")
        self.registers.note_window()
        return sequence

    # SCHEDULING AND READS

    def pick(self):
        """Next batch for the egress: the oldest missing batch, else the next first transmission."""
        if self.reading is not None:
            return None
        waiting = self.missing_batches()
        if waiting:
            return waiting[0], True
        if self.next_send != self.next_post:
            return self.next_send, False
        return None

    def commit(self, sequence, replay):
        """Header read of a picked batch. Returns False when a replay is no longer wanted."""
        if self.reading is not None:
            raise ModelError("commit while another batch is read")
        row = self.slot(sequence)
        if replay:
            # The slot may already hold a newer batch, so the range is checked as well as the bit.
            if not self.is_outstanding(sequence) or self.acked[row]:
                return False
            self.mark[row] = (self.next_send - 1) % SEQUENCE_SPACE
            self.registers.count("CNT_REPLAYS")
        else:
            if sequence != self.next_send:
                raise ModelError(f"first transmission of {sequence} while {self.next_send} is next")
            if self.outstanding == 0:
                self.elapsed = 0
            self.mark[row] = sequence
            self.next_send = (sequence + 1) % SEQUENCE_SPACE
        self.missing[row] = False
        self.registers.note_window()
        descriptor = self.descriptors[row]
        self.reading = sequence
        self.reading_replay = replay
        self.reading_words = [self.buffer[descriptor.start]]
        return True

    def finish(self):
        """Reads the rest of the committed batch and returns its words. Its space may be reused after this."""
        if self.reading is None:
            raise ModelError("no batch is being read")
        descriptor = self.descriptors[self.slot(self.reading)]
        for index in range(1, descriptor.length):
            self.reading_words.append(self.buffer[(descriptor.start + index) % self.buffer_words])
        words = self.reading_words
        self.registers.count("CNT_EG_WORDS", len(words))
        self.reading = None
        self.reading_replay = False
        self.reading_words = []
        return words

    def send(self):
        """Pick, commit and read one whole batch. Returns (sequence, replay, words) or None."""
        while True:
            choice = self.pick()
            if choice is None:
                return None
            if self.commit(*choice):
                return choice[0], choice[1], self.finish()

    # ACKNOWLEDGMENTS

    def acknowledge(self, ack):
        """Applies one ack word or Ack. Returns False when it is dropped and counted."""
        if not isinstance(ack, Ack):
            ack = Ack.from_word(ack)
        if ack.epoch != self.epoch or not self.is_outstanding(ack.sequence):
            self.registers.count("CNT_ACK_DROPPED")
            return False

        if ack.kind == Kind.CUMULATIVE:
            for i in range(distance(self.tail, ack.sequence) + 1):
                self.acked[self.slot(self.tail + i)] = True
        else:
            self.acked[self.slot(ack.sequence)] = True
            for i in range(distance(self.tail, ack.sequence)):
                row = self.slot(self.tail + i)
                newer = distance(self.tail, ack.sequence) > distance(self.tail, self.mark[row])
                if not self.acked[row] and newer:
                    self.missing[row] = True

        moved = False
        while self.tail != self.next_send and self.acked[self.slot(self.tail)]:
            self.tail = (self.tail + 1) % SEQUENCE_SPACE
            moved = True
        if moved:
            self.elapsed = 0
        self.registers.note_window()
        return True

    # RETRANSMISSION TIMER

    def expire(self):
        """Timer expiry: the oldest unacknowledged batch becomes missing and the timer restarts."""
        if not self.outstanding:
            return False
        self.missing[self.slot(self.tail)] = True
        self.registers.count("CNT_TIMEOUTS")
        self.elapsed = 0
        return True

    def tick(self, cycles=1):
        """Runs the timer for a number of core cycles. Returns the number of expiries."""
        if not self.outstanding:
            self.elapsed = 0
            return 0
        period = self.registers.timer_period
        expiries = (self.elapsed + cycles) // period
        remainder = (self.elapsed + cycles) % period
        for _ in range(expiries):
            self.expire()
        self.elapsed = remainder
        return expiries
