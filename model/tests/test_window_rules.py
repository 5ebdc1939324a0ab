import json

import pytest
from conftest import DESIGNS

from cmp_model.batch import SEQUENCE_SPACE
from cmp_model.design import BASE_DESIGN, BASE_WINDOW, REPOSITORY, DesignError, design_window, package_window
from cmp_model.registers import BY_NAME, RegisterFile
from cmp_model.window import WINDOW, Ack, Kind, ReplayWindow


def batch_words(sequence, size=3):
    return [(sequence << 8) | index for index in range(size)]


def filled(window, count, sent=True, start=0):
    model = ReplayWindow(window=window)
    model.next_post = model.next_send = model.tail = start
    for _ in range(count):
        model.post(batch_words(model.next_post))
        if sent:
            model.send()
    return model


# WINDOW FROM THE DESIGN

def test_window_of_each_design(design, window):
    assert window == DESIGNS[design][0]


def test_every_design_file_is_tested():
    found = {"design.json"} | {str(path.relative_to(REPOSITORY)) for path in (REPOSITORY / "designs").glob("*.json")}
    assert found == set(DESIGNS)


def test_model_defaults_follow_the_base_design():
    assert BASE_DESIGN == REPOSITORY / "design.json"
    assert BASE_WINDOW == WINDOW == DESIGNS["design.json"][0]
    assert ReplayWindow().window == BASE_WINDOW
    assert RegisterFile().window == BASE_WINDOW


def write_design(folder, defines=None, bench_defines=None, files=("rtl/pkg.sv",)):
    design = {"top": "t", "files": list(files), "bench": {"files": []}}
    if defines is not None:
        design["defines"] = defines
    if bench_defines is not None:
        design["bench"]["defines"] = bench_defines
    path = folder / "design.json"
    path.write_text(json.dumps(design))
    return path


def write_package(folder, text):
    (folder / "rtl").mkdir(exist_ok=True)
    (folder / "rtl" / "pkg.sv").write_text(text)


PACKAGE = "// Sizes.\n`ifndef CMP_WINDOW\n`define CMP_WINDOW 64\n`endif\npackage p;\nendpackage\n"


def test_define_wins_over_the_package_default(tmp_path):
    write_package(tmp_path, PACKAGE)
    assert design_window(write_design(tmp_path, ["CMP_TOP=t", "CMP_WINDOW=512"]), tmp_path) == 512
    assert design_window(write_design(tmp_path, None, ["CMP_WINDOW=32"]), tmp_path) == 32
    assert design_window(write_design(tmp_path, ["OTHER=1"]), tmp_path) == 64
    assert package_window(tmp_path / "rtl" / "pkg.sv") == 64


def test_package_default_of_the_repository():
    assert package_window(REPOSITORY / "rtl" / "cmp_pkg.sv") == DESIGNS["design.json"][0]


@pytest.mark.parametrize(
    "defines, bench_defines, package",
    [
        (None, None, "package p;\nendpackage\n"),
        (["CMP_WINDOW=256"], ["CMP_WINDOW=128"], PACKAGE),
        (["CMP_WINDOW=WIDE"], None, PACKAGE),
        (["CMP_WINDOW=384"], None, PACKAGE),
        (["CMP_WINDOW"], None, PACKAGE),
        ("CMP_WINDOW=256", None, PACKAGE),
        (None, None, "`define CMP_WINDOW 2*64\n"),
        (None, None, "`define CMP_WINDOW 64\n`define CMP_WINDOW 128\n"),
    ],
    ids=["no-value", "two-values", "not-a-number", "not-a-power-of-two", "empty-define",
         "not-a-list", "expression", "two-defaults"],
)
def test_window_that_cannot_be_read_fails(tmp_path, defines, bench_defines, package):
    write_package(tmp_path, package)
    with pytest.raises(DesignError):
        design_window(write_design(tmp_path, defines, bench_defines), tmp_path)


def test_missing_source_file_fails(tmp_path):
    with pytest.raises(DesignError):
        design_window(write_design(tmp_path, files=("rtl/absent.sv",)), tmp_path)


# ADMISSION

@pytest.mark.parametrize("sent", [True, False])
def test_input_stops_at_window_minus_8_in_use(window, sent):
    model = filled(window, window - 9, sent)
    assert model.free_slots == 9
    assert model.accepting_input()
    model.post(batch_words(window - 9))
    assert model.free_slots == 8
    assert not model.accepting_input()


def test_the_open_batch_counts_against_admission(window):
    model = filled(window, window - 10)
    assert model.accepting_input(batch_open=True)
    model.post(batch_words(window - 10))
    assert model.accepting_input()
    assert not model.accepting_input(batch_open=True)


def test_a_freed_slot_lets_input_in_again(window):
    model = filled(window, window - 8)
    assert not model.accepting_input()
    assert not model.acknowledge(Ack(Kind.CUMULATIVE, model.epoch + 1, 0))
    assert not model.accepting_input()
    model.acknowledge(Ack(Kind.SELECTIVE, model.epoch, 1))
    assert not model.accepting_input()
    model.acknowledge(Ack(Kind.CUMULATIVE, model.epoch, 0))
    assert model.tail == 2 and model.accepting_input()


def test_a_replay_being_read_keeps_its_slot(window):
    model = filled(window, window - 8)
    model.expire()
    assert model.commit(*model.pick())
    model.acknowledge(Ack(Kind.CUMULATIVE, model.epoch, 0))
    assert model.tail == 1 and model.free_slots == 8
    assert not model.accepting_input()
    assert model.registers.read(BY_NAME["STATUS"].address) & 0x1FF == window - 8
    model.finish()
    assert model.free_slots == 9 and model.accepting_input()


def test_admission_never_reaches_the_window(window):
    model = filled(window, 0)
    admitted = 0
    while model.accepting_input(batch_open=True):
        model.post(batch_words(admitted))
        admitted += 1

    # up to eight batches still inside the compressor are posted after input stops
    for extra in range(8):
        model.post(batch_words(admitted + extra))
    assert model.status_count == window - 1 and model.free_slots == 1


# SEQUENCE SPACE AGAINST THE WINDOW

def test_window_divides_and_stays_far_below_the_sequence_space(window):
    assert SEQUENCE_SPACE == 1 << 16
    assert SEQUENCE_SPACE % window == 0
    assert window - 1 < SEQUENCE_SPACE // 2


@pytest.mark.parametrize("size", [384, 3, 1 << 16])
def test_window_that_breaks_the_sequence_space_is_refused(size):
    with pytest.raises(ValueError):
        ReplayWindow(window=size)


def test_ack_range_is_unambiguous_across_the_wrap(window):
    start = SEQUENCE_SPACE - (window - 8) // 2
    model = filled(window, window - 8, start=start)
    outstanding = [(start + i) % SEQUENCE_SPACE for i in range(window - 8)]
    in_range = [sequence for sequence in range(SEQUENCE_SPACE) if model.is_outstanding(sequence)]
    assert sorted(in_range) == sorted(outstanding)

    # acks of the previous lap of the slots, and half the space away, are dropped
    for sequence in [start - 1, start - window, outstanding[-1] + 1, (start + SEQUENCE_SPACE // 2) % SEQUENCE_SPACE]:
        assert not model.acknowledge(Ack(Kind.CUMULATIVE, model.epoch, sequence % SEQUENCE_SPACE))
    assert model.tail == start and model.registers.values["CNT_ACK_DROPPED"] == 4
    assert model.acknowledge(Ack(Kind.CUMULATIVE, model.epoch, outstanding[-1]))
    assert model.outstanding == 0 and model.free_slots == window


# SLOTS ACROSS THE 16-BIT WRAP

def test_slot_is_sequence_modulo_window_across_the_wrap(window):
    start = SEQUENCE_SPACE - window // 2
    model = filled(window, window - 9, sent=False, start=start)
    sequences = [(start + i) % SEQUENCE_SPACE for i in range(window - 9)]
    assert SEQUENCE_SPACE - 1 in sequences and 0 in sequences
    rows = [model.slot(sequence) for sequence in sequences]
    assert rows == [sequence % window for sequence in sequences]
    assert len(set(rows)) == len(rows)
    assert model.slot(SEQUENCE_SPACE - 1) == window - 1 and model.slot(0) == 0
    for sequence in sequences:
        assert model.descriptors[sequence % window].sequence == sequence

    first = {}
    for _ in sequences:
        sequence, replay, words = model.send()
        assert not replay and words == batch_words(sequence)
        first[sequence] = words
    model.acknowledge(Ack(Kind.SELECTIVE, model.epoch, sequences[-1]))
    assert model.missing_batches() == sequences[:-1]
    for expected in sequences[:-1]:
        assert model.send() == (expected, True, first[expected])
