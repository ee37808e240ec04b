import importlib.util
import pathlib

import pytest

RELEASE21_MODEL = pathlib.Path(__file__).resolve().parent.parent / "build" / "release21" / "src" / "model" \
    / "link_sync_model.py"


@pytest.fixture(scope="module")
def model():
    # loaded under its own name, so the released model that test_model.py imports is never shadowed
    if not RELEASE21_MODEL.is_file():
        pytest.fail(f"{RELEASE21_MODEL} is missing: run `make release21-src` first", pytrace=False)
    spec = importlib.util.spec_from_file_location("link_sync_model_release21", RELEASE21_MODEL)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# delay write acceptance

LATENCY = 19
TARGET = 90


def measured(model, load_number, latency=LATENCY):
    held = model.HeldResult()
    held.take(latency, load_number, load_number)
    return held, model.result_word(0, latency, TARGET, load_number)


def test_result_of_the_current_load_accepted(model):
    held, word = measured(model, 1)
    assert held.accepts(word, 1)


@pytest.mark.parametrize("reloads", [1, 2, 255, 256, 512])
def test_result_from_before_a_reload_refused(model, reloads):
    held, word = measured(model, 1)
    load_number = 1
    for _ in range(reloads):
        load_number = (load_number + 1) & 0xFF
        held.reload()
    assert not held.accepts(word, load_number)
    assert not held.accepts((word & 0x00FF_FFFF) | (load_number << 24), load_number)


def test_old_word_with_another_latency_refused_beside_a_current_result(model):
    held, old_word = measured(model, 1)
    for _ in range(256):
        held.reload()
    held.take(LATENCY + 10, 1, 1)
    assert not held.accepts(old_word, 1)
    assert held.accepts(model.result_word(0, LATENCY + 10, TARGET, 1), 1)


def test_result_taken_with_an_older_number_is_not_held(model):
    held = model.HeldResult()
    held.take(LATENCY, 4, 5)
    assert held.latency is None
    assert not held.accepts(model.result_word(0, LATENCY, TARGET, 4), 4)
    assert not held.accepts(model.result_word(0, LATENCY, TARGET, 5), 5)


@pytest.mark.parametrize("reloads", [1, 256])
def test_result_that_waited_in_its_lane_through_reloads_refused(model, reloads):
    held, _ = measured(model, 1)
    for _ in range(reloads):
        held.reload(result_waiting=True)
    # after 256 reloads the waiting result's number equals the group's again
    number = (1 + reloads) & 0xFF if reloads != 256 else 1
    held.take(LATENCY, 1, number)
    assert held.latency is None
    assert not held.accepts(model.result_word(0, LATENCY, TARGET, 1), number)

    # the next result, measured under the current load, is held again
    held.take(LATENCY, number, number)
    assert held.accepts(model.result_word(0, LATENCY, TARGET, number), number)


def test_group_reset_drops_the_held_result(model):
    held, word = measured(model, 3)
    held.reset()
    assert not held.accepts(word, 3)


def test_range_and_out_of_range_bit_still_checked(model):
    held, word = measured(model, 2)
    for delay, accepted in [(11, False), (12, True), (116, True), (117, False)]:
        assert held.accepts((word & ~0xFF) | delay, 2) is accepted
    assert not held.accepts(word | 1 << 20, 2)
    assert not held.accepts(model.result_word(0, LATENCY, TARGET, 3), 2)


def test_no_result_held_refuses_every_word(model):
    assert not model.delay_write_accepted(model.result_word(0, LATENCY, TARGET, 1), 1, None)


# dma requests while a FIFO_DATA read is in flight

@pytest.mark.parametrize("words_left, entries, burst", [(2, 2, 1), (5, 4, 4), (3, 1, 4), (1, 1, 4), (17, 16, 16)])
def test_no_request_raised_while_a_read_is_in_flight(model, words_left, entries, burst):
    assert model.dma_request_next(None, words_left, entries, burst) is not None
    assert model.dma_request_next(None, words_left, entries, burst, read_in_flight=True) is None


def test_request_that_is_high_still_drops_on_the_clear(model):
    burst = model.REQUEST_BURST
    assert model.dma_request_next(burst, 2, 2, 1, read_in_flight=True) == burst
    assert model.dma_request_next(burst, 2, 2, 1, clear=True, read_in_flight=True) is None


@pytest.mark.parametrize("clear_at", [0, 1, 2])
def test_clear_from_the_edge_of_the_last_read(model, clear_at):
    # length 2, burst 1, two results: edge E samples the read of the burst request's only word
    side = model.DmaReadSide(2, 1, entries=2)
    assert side.edge() == model.REQUEST_BURST
    requests = [side.edge(read=True, clear=clear_at == 0)]
    for offset in range(1, 5):
        requests.append(side.edge(clear=clear_at == offset))
    assert side.words_left == 1 and side.words_read == 1
    # the burst request drops on its clear, none rises from a stale count at E+1 or E+2, and the last
    # single request for the word left follows at E+3
    expected = [model.REQUEST_BURST if offset < clear_at else None for offset in range(3)]
    assert requests[:3] == expected
    assert requests[3:] == [model.REQUEST_LAST] * 2


def controller(model, request, burst, clear_at):
    """Edges of a controller that reads a burst or one word, one read per four edges, and clears with its
    last read or clear_at edges after it."""
    count = burst if request == model.REQUEST_BURST else 1
    for index in range(count):
        last = index == count - 1
        yield True, last and clear_at == 0
        for offset in (1, 2, 3):
            yield False, last and clear_at == offset


def run_transfer(model, length, burst, clear_at, arrival_gap=0):
    side = model.DmaReadSide(length, burst, entries=0 if arrival_gap else length)
    to_push = length if arrival_gap else 0
    served = []
    actions = None
    after_end = 0
    for edge in range(20000):
        action = next(actions, None) if actions is not None else None
        if action is None:
            actions = None
            action = (False, False)
            if side.request is not None:
                served.append(side.request)
                actions = controller(model, side.request, burst, clear_at)
                action = next(actions)
        pushes = 1 if to_push and edge % arrival_gap == 0 else 0
        to_push -= pushes
        side.edge(read=action[0], clear=action[1], pushes=pushes)

        # a few edges more, in which no request may rise
        if side.words_left == 0 and not side.reads:
            after_end += 1
            if after_end > 20:
                break
    return side, served


@pytest.mark.parametrize("clear_at", [0, 1, 2])
@pytest.mark.parametrize("burst", [1, 4, 8, 16])
@pytest.mark.parametrize("length", [1, 2, 4, 5, 7, 8, 17])
def test_transfer_ends_on_one_last_single_request(model, length, burst, clear_at):
    side, served = run_transfer(model, length, burst, clear_at)
    assert served == model.dma_requests(length, burst)
    assert (side.words_read, side.empty_reads) == (length, 0)


@pytest.mark.parametrize("clear_at", [0, 1, 2])
@pytest.mark.parametrize("burst", [1, 4])
def test_transfer_with_results_arriving_during_it(model, burst, clear_at):
    side, served = run_transfer(model, 9, burst, clear_at, arrival_gap=7)
    assert served == model.dma_requests(9, burst)
    assert (side.words_read, side.empty_reads) == (9, 0)
