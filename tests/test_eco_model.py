import importlib.util
import pathlib

import pytest

ECO_MODEL = pathlib.Path(__file__).resolve().parent.parent / "build" / "eco" / "src" / "model" / "link_sync_model.py"


@pytest.fixture(scope="module")
def model():
    # loaded under its own name, so the released model that test_model.py imports is never shadowed
    if not ECO_MODEL.is_file():
        pytest.fail(f"{ECO_MODEL} is missing: run `make eco-src` first", pytrace=False)
    spec = importlib.util.spec_from_file_location("link_sync_model_eco", ECO_MODEL)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    if not hasattr(module, "slot_status"):
        pytest.fail(f"{ECO_MODEL} has no slot status: run `make eco-src` again", pytrace=False)
    return module


def identity():
    return list(range(16))


# live and window miss

@pytest.mark.parametrize("enabled, aligned, in_window, live, window_miss", [
    (0, 0, 0, 0, 0),
    (0, 0, 1, 0, 0),
    (0, 1, 0, 0, 0),
    (0, 1, 1, 0, 0),
    (1, 0, 0, 0, 0),
    (1, 0, 1, 0, 0),
    (1, 1, 0, 0, 1),
    (1, 1, 1, 1, 0),
])
def test_slot_status(model, enabled, aligned, in_window, live, window_miss):
    assert model.slot_status(enabled, aligned, in_window) == (live, window_miss)


def test_status_bit_positions(model):
    assert (model.LIVE_BIT, model.WINDOW_MISS_BIT) == (60, 61)
    stored = model.stored_word(model.lane_word(0x123, valid=1, arrive=1, parity=1))
    live = model.slot_word(model.slot_fields(stored, 1, 1, 1))
    assert live >> 56 == 0b0001_0111
    missed = model.slot_word(model.slot_fields(stored, 1, 1, 0), data=0xFF_FFFF_FFFF_FFFF, crc_error=1)
    assert missed >> 56 == 0b0010_1000
    assert missed >> 62 == 0


def test_read_window_ends(model):
    # d = write_pointer - (local_time - delay): 0 and 121 miss, 1 and 120 are live
    local_time = 5000
    delay = 30
    read_time = local_time - delay
    for distance, expected in [(-1, (0, 1)), (0, (0, 1)), (1, (1, 0)), (120, (1, 0)), (121, (0, 1))]:
        in_window = model.in_window(read_time + distance, local_time, delay)
        assert model.slot_status(1, 1, in_window) == expected, distance


def test_read_window_across_the_time_wrap(model):
    local_time = 10
    delay = 40
    write_pointer = (local_time - delay + 3) & model.TIME_MASK
    assert model.slot_status(1, 1, model.in_window(write_pointer, local_time, delay)) == (1, 0)
    assert model.slot_status(1, 1, model.in_window(write_pointer + 120, local_time, delay)) == (0, 1)


# live exactly when the flags pass

def test_idle_word_is_live_with_valid_low(model):
    stored = model.stored_word(model.lane_word(0xABC, valid=0, arrive=0, parity=1))
    fields = model.slot_fields(stored, 1, 1, 1)
    assert (fields["live"], fields["valid"], fields["arrive"], fields["parity"]) == (1, 0, 0, 1)


def test_strobe_low_cycle_is_live_with_a_zero_header(model):
    fields = model.slot_fields(model.stored_word(0, taken=False), 1, 1, 1)
    assert (fields["live"], fields["window_miss"], fields["valid"], fields["arrive"], fields["parity"]) \
        == (1, 0, 0, 0, 0)


def test_flags_pass_exactly_when_live(model):
    words = [
        model.lane_word(0x55, valid=1, arrive=1, parity=1),
        model.lane_word(0x55, valid=0, arrive=0, parity=1),
        model.training_word(0x123456),
        model.lane_word(0x55, valid=1, arrive=1, parity=1) ^ (1 << 7),
    ]
    for word in words:
        stored = model.stored_word(word)
        for enabled in (0, 1):
            for aligned in (0, 1):
                for in_window in (0, 1):
                    fields = model.slot_fields(stored, enabled, aligned, in_window)
                    flags = (fields["valid"], fields["arrive"], fields["parity"])
                    if fields["live"]:
                        assert flags == (stored["valid"], stored["arrive"], stored["parity"])
                        assert fields["crc_error"] == stored["crc_error"]
                    else:
                        assert flags == (0, 0, 0)
                        assert fields["data"] is None and fields["crc_error"] is None
                    assert not (fields["live"] and fields["window_miss"])


def test_crc_error_word_is_live(model):
    stored = model.stored_word(model.lane_word(0x55, valid=1, arrive=1, parity=0) ^ (1 << 40))
    fields = model.slot_fields(stored, 1, 1, 1)
    assert (fields["live"], fields["valid"], fields["crc_error"]) == (1, 0, 1)


# crossbar

def test_statuses_follow_the_select(model):
    # lane 3 live, lane 9 enabled and aligned but out of window, lane 12 disabled, lane 14 not aligned
    enable = 0xFFFF & ~(1 << 12)
    aligned = 0xFFFF & ~(1 << 14)
    in_window = 0xFFFF & ~(1 << 9)
    select = identity()
    select[0] = 3
    select[1] = 9
    select[2] = 12
    select[3] = 14
    statuses = model.slot_statuses(select, enable, aligned, in_window)
    assert statuses[:4] == [(1, 0), (0, 1), (0, 0), (0, 0)]
    select[1] = 3
    assert model.slot_statuses(select, enable, aligned, in_window)[1] == (1, 0)


def test_two_slots_on_one_lane(model):
    select = [5] * 16
    assert model.slot_statuses(select, 1 << 5, 1 << 5, 0) == [(0, 1)] * 16


def test_every_status_zero_after_core_reset(model):
    # LANE_ENABLE and the accepted delays reset to zero and XBAR_SELECT to the slot number
    assert model.slot_statuses(identity(), 0, 0, 0xFFFF) == [(0, 0)] * 16
    assert model.slot_statuses(identity(), 0xFFFF, 0, 0xFFFF) == [(0, 0)] * 16


def test_release_functions_kept(model):
    assert model.crc5(0) == 0b01110
    assert model.exit_time(100, 40) == 144
    assert model.crossbar(list(range(100, 116)), [15 - slot for slot in range(16)])[0] == 115
