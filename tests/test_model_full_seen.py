import importlib.util
import pathlib

import pytest

METAL_MODEL = pathlib.Path(__file__).resolve().parent.parent / "build" / "grade_1100_metal" / "src" / "model" \
    / "link_sync_model.py"


@pytest.fixture(scope="module")
def model():
    # loaded under its own name, so the released model that test_model.py imports is never shadowed
    if not METAL_MODEL.is_file():
        pytest.fail(f"{METAL_MODEL} is missing: run `make metal-src` first", pytrace=False)
    spec = importlib.util.spec_from_file_location("link_sync_model_metal", METAL_MODEL)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    if not hasattr(module, "full_seen_next"):
        pytest.fail(f"{METAL_MODEL} has no FIFO full seen bit: run `make metal-src` again", pytrace=False)
    return module


def run(model, cycles):
    """Reads of FIFO_STATUS over cycles of (entries, access), access being None, "read", "data" or a write's data."""
    status = model.FifoStatus()
    reads = []
    for entries, access in cycles:
        if access == "read":
            reads.append(status.read(entries))
        status.edge(entries, data_read=access == "data",
                    write_data=access if isinstance(access, int) else None)
    return status, reads


# set and kept

def test_bit_positions(model):
    assert (model.EMPTY_READ_BIT, model.FULL_SEEN_BIT, model.FIFO_DEPTH) == (8, 9, 16)
    assert model.FifoStatus().read(0) == 0


@pytest.mark.parametrize("entries", range(17))
def test_set_only_by_sixteen_entries(model, entries):
    assert model.full_seen_next(0, entries) == int(entries == 16)


@pytest.mark.parametrize("entries", range(17))
def test_kept_whatever_the_entries(model, entries):
    assert model.full_seen_next(1, entries) == 1


@pytest.mark.parametrize("data", [0x0, 0x100, 0x1FF, 0xFFFF_FDFF])
def test_write_with_bit_9_low_keeps_it(model, data):
    assert model.full_seen_next(1, 3, write_data=data) == 1
    assert model.full_seen_next(0, 3, write_data=data) == 0


@pytest.mark.parametrize("entries", range(16))
def test_write_with_bit_9_high_clears_it(model, entries):
    assert model.full_seen_next(1, entries, write_data=0x200) == 0
    assert model.full_seen_next(1, entries, write_data=0xFFFF_FFFF) == 0


# where requests meet

@pytest.mark.parametrize("before", [0, 1])
def test_full_wins_over_a_clearing_write(model, before):
    assert model.full_seen_next(before, 16, write_data=0x200) == 1


def test_read_in_the_first_full_cycle_gives_the_old_bit(model):
    _, reads = run(model, [(15, "read"), (16, "read"), (16, "read")])
    assert reads == [15, 16, 0x210]


def test_read_in_the_first_full_cycle_after_a_clear(model):
    # set, drained to 15 and cleared, then full again
    _, reads = run(model, [(16, None), (15, 0x200), (15, "read"), (16, "read"), (16, "read")])
    assert reads == [15, 16, 0x210]


def test_clearing_write_in_the_first_full_cycle(model):
    status, reads = run(model, [(16, None), (15, "read"), (16, 0x200), (16, "read"), (15, "read")])
    assert reads == [0x20F, 0x210, 0x20F]
    assert status.full_seen == 1


def test_clear_is_seen_only_once_the_fifo_is_below_sixteen(model):
    _, reads = run(model, [(16, None), (16, 0x200), (16, "read"), (15, 0x200), (15, "read")])
    assert reads == [0x210, 15]


# DMA transfers and bit 8

def test_transfer_that_drains_a_full_fifo(model):
    # results arrive while a transfer reads them, the FIFO fills while it stalls, then it drains to empty
    entries = [0, 2, 4, 1, 0, 6, 9, 12, 14, 16, 16, 12, 8, 4, 0]
    status, reads = run(model, [(count, "read") for count in entries])
    assert [word >> 9 for word in reads] == [0] * 10 + [1] * 5
    assert status.read(0) == 0x200


def test_bit_8_beside_bit_9(model):
    status, reads = run(model, [(0, "data"), (0, "read"), (16, "read"), (16, 0x100), (16, "read"), (0, 0x300),
                                (0, "read")])
    assert reads == [0x100, 0x110, 0x210, 0]
    assert model.empty_read_next(1, 0, data_read=True, write_data=0x100) == 1


# resets

@pytest.mark.parametrize("entries", [0, 15, 16])
def test_reset_clears_it(model, entries):
    assert model.full_seen_next(1, entries, reset=True) == 0
    assert model.full_seen_next(0, entries, write_data=0x200, reset=True) == 0


def test_first_read_after_a_reset(model):
    status, _ = run(model, [(16, None), (16, None)])
    status.edge(16, reset=True)
    assert status.read(0) == 0
    status.edge(0)
    assert status.read(0) == 0


def test_release_functions_kept(model):
    assert model.crc5(0) == 0b01110
    assert model.slot_status(1, 1, 0) == (0, 1)
    assert model.dma_requests(16, 4) == ["B", "B", "B", "S", "S", "S", "L"]
