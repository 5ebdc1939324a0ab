from dataclasses import dataclass
from enum import Enum

from .batch import effective_limit
from .design import BASE_WINDOW

COUNTER_MAX = 0xFFFFFFFF
ID_NAME = 0x434D
ID_VERSION = 0x002
ID_WINDOW_BITS = 4


class Access(Enum):
    RO = "RO"
    RW = "RW"
    RC = "RC"


@dataclass(frozen=True)
class Register:
    address: int
    name: str
    access: Access
    reset: int
    mask: int


REGISTERS = [
    Register(0x00, "ID", Access.RO, None, 0xFFFFFFFF),  # reset from the window, see id_value
    Register(0x01, "CONTROL", Access.RW, 0x1, 0x1),
    Register(0x02, "BATCH_LIMIT", Access.RW, 1024, 0x7FF),
    Register(0x03, "RTX_INTERVAL", Access.RW, 256, 0xFFFF),
    Register(0x04, "STATUS", Access.RO, 0, 0xFF0701FF),
    Register(0x05, "SEQUENCE", Access.RO, 0, 0xFFFFFFFF),
    Register(0x08, "CNT_IN_BYTES", Access.RC, 0, 0xFFFFFFFF),
    Register(0x09, "CNT_EG_WORDS", Access.RC, 0, 0xFFFFFFFF),
    Register(0x0A, "CNT_BATCHES", Access.RC, 0, 0xFFFFFFFF),
    Register(0x0B, "CNT_REPLAYS", Access.RC, 0, 0xFFFFFFFF),
    Register(0x0C, "CNT_ACK_DROPPED", Access.RC, 0, 0xFFFFFFFF),
    Register(0x0D, "CNT_TIMEOUTS", Access.RC, 0, 0xFFFFFFFF),
]

BY_ADDRESS = {register.address: register for register in REGISTERS}
BY_NAME = {register.name: register for register in REGISTERS}


def id_value(window):
    """ID for a window: name, then log2(WINDOW) - 2 in bits 15:12, then the version."""
    field = window.bit_length() - 3
    if window & (window - 1) or not 0 <= field < 1 << ID_WINDOW_BITS:
        raise ValueError(f"ID bits 15:12 have no code for a window of {window}")
    return (ID_NAME << 16) | (field << 12) | ID_VERSION


def id_window(identity):
    """Window that an ID value shows."""
    return 1 << (((identity >> 12) & 0xF) + 2)


def rtx_period(interval_register):
    """Timer period in core cycles. An interval of 0 counts as 1."""
    return max(1, interval_register & 0xFFFF) * 64


class RegisterFile:
    """Core-domain registers. Status fields come from a source object when one is given."""

    def __init__(self, status_source=None, window=BASE_WINDOW):
        if status_source is not None and status_source.window != window:
            raise ValueError(f"register file for a window of {window} on a window of {status_source.window}")
        self.status_source = status_source
        self.window = window
        self.reset()

    def reset(self):
        self.values = {register.name: register.reset for register in REGISTERS}
        self.window_full_seen = False

    # WINDOW FULL SEEN

    def _window_full(self):
        source = self.status_source
        return source is not None and source.window_full

    def note_window(self):
        """STATUS bit 18 is set in every cycle in which the window is full (WINDOW - 8 or more in use)."""
        if self._window_full():
            self.window_full_seen = True

    # COUNTERS

    def count(self, name, amount=1):
        if BY_NAME[name].access is not Access.RC:
            raise KeyError(f"{name} is not a counter")
        self.values[name] = min(COUNTER_MAX, self.values[name] + amount)

    # SETTINGS

    @property
    def enabled(self):
        return bool(self.values["CONTROL"] & 1)

    @property
    def batch_limit(self):
        return effective_limit(self.values["BATCH_LIMIT"])

    @property
    def timer_period(self):
        return rtx_period(self.values["RTX_INTERVAL"])

    # ACCESS

    def _live(self, name):
        source = self.status_source
        if source is None:
            return self.values[name]
        if name == "STATUS":
            return (
                (source.status_count & 0x1FF)
                | (int(source.replay_pending) << 16)
                | (int(source.compressor_idle) << 17)
                | (int(self.window_full_seen) << 18)
                | ((source.epoch & 0xFF) << 24)
            )
        return (source.next_post & 0xFFFF) | ((source.tail & 0xFFFF) << 16)

    def read(self, address):
        """Value returned to the ring. A counter read clears it. Counts made later in the same cycle land in the new count."""
        register = BY_ADDRESS.get(address)
        if register is None:
            return 0
        if register.name == "ID":
            return id_value(self.window)
        if register.name == "STATUS":
            value = self._live(register.name) & register.mask
            # The read clears the bit, but a full window in the read's cycle sets it again.
            self.window_full_seen = self._window_full()
            return value
        if register.name == "SEQUENCE":
            return self._live(register.name) & register.mask
        value = self.values[register.name] & register.mask
        if register.access is Access.RC:
            self.values[register.name] = 0
        return value

    def write(self, address, value):
        register = BY_ADDRESS.get(address)
        if register is None or register.access is not Access.RW:
            return
        self.values[register.name] = value & register.mask
