import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import link_sync_model as model  # noqa: E402


def cluster(index):
    return 1 << (model.LANES + index)


def crc_by_division(body):
    """CRC as the remainder of (preset * x^59 + body * x^5) over x^5 + x^2 + 1."""
    dividend = (0x1F << 59) ^ (body << 5)
    polynomial = 0b100101
    for position in range(63, 4, -1):
        if (dividend >> position) & 1:
            dividend ^= polynomial << (position - 5)
    return dividend


# lane word

def test_crc_matches_polynomial_division():
    generator = random.Random(1)
    for body in [0, (1 << 59) - 1] + [generator.getrandbits(59) for _ in range(200)]:
        assert model.crc5(body) == crc_by_division(body)


def test_crc_of_zero_body():
    # the preset runs through 59 zero bits; the register repeats every 31 shifts, so this is its state after 28
    assert model.crc5(0) == crc_by_division(0) == 0b01110


def test_crc_catches_every_single_bit_error():
    word = model.lane_word(0x00123456789ABC, valid=1, arrive=1, parity=1)
    assert model.crc_good(word)
    for bit in range(64):
        assert not model.crc_good(word ^ (1 << bit))


def test_stored_word_fields():
    good = model.lane_word(0xABCDEF, valid=1, arrive=1, parity=1)
    assert model.stored_word(good) == {"data": 0xABCDEF, "valid": 1, "arrive": 1, "parity": 1, "crc_error": 0}
    bad = good ^ (1 << 3)
    stored = model.stored_word(bad)
    assert (stored["valid"], stored["arrive"], stored["parity"], stored["crc_error"]) == (0, 0, 1, 1)
    assert model.stored_word(good, taken=False)["valid"] == 0
    arrive_without_valid = model.lane_word(5, valid=0, arrive=1)
    assert model.is_training(arrive_without_valid)
    assert model.stored_word(arrive_without_valid)["arrive"] == 0


# latency and delay

def test_result_word_fields():
    word = model.result_word(lane=9, latency=40, target=70, load_number=3)
    assert word & 0xFF == 30
    assert (word >> 8) & 0xFF == 40
    assert (word >> 16) & 0xF == 9
    assert not (word >> 20) & 1
    assert (word >> 21) & 1
    assert (word >> 22) & 3 == 0
    assert word >> 24 == 3


def test_review_r3_example_is_refused():
    # target 42 and latency 40 give delay 2, which would read a word one lap old
    word = model.result_word(lane=0, latency=40, target=42, load_number=1)
    assert word & 0xFF == 2
    assert (word >> 20) & 1
    assert not model.delay_write_accepted(word, 1)
    assert not model.delay_write_accepted(word & ~(1 << 20), 1)


@pytest.mark.parametrize("delay,accepted", [(11, False), (12, True), (116, True), (117, False)])
def test_delay_range_ends(delay, accepted):
    word = model.result_word(lane=0, latency=20, target=20 + delay, load_number=7)
    assert model.delay_write_accepted(word, 7) is accepted


def test_delay_from_an_older_load_is_refused():
    word = model.result_word(lane=4, latency=30, target=60, load_number=5)
    assert model.delay_write_accepted(word, 5)
    assert not model.delay_write_accepted(word, 6)


def test_latency_is_held_at_255():
    assert model.measured_latency(1000, 10) == 255
    assert model.measured_latency(5, 10) == 255
    word = model.result_word(lane=0, latency=model.measured_latency(1000, 10), target=100, load_number=0)
    assert (word >> 8) & 0xFF == 255
    assert (word >> 20) & 1


def test_exit_time():
    assert model.exit_time(1000, 40) == 1044
    assert model.exit_time(model.TIME_MASK, 0) == 3


def test_every_legal_delay_stays_in_window():
    local_time = 5000
    for delay in range(model.DELAY_MIN, model.DELAY_MAX + 1):
        for offset_and_lag in range(4, 11):
            write_pointer = local_time - delay + model.steady_distance(delay, offset_and_lag, 0)
            assert model.in_window(write_pointer, local_time, delay)


def test_window_refuses_a_word_one_lap_old():
    # the r3 case: the address is read three cycles before it is written
    local_time = 5000
    delay = 2
    write_pointer = local_time - delay - 3
    assert not model.in_window(write_pointer, local_time, delay)
    assert ((write_pointer - (local_time - delay)) & 0x7F) == 125


def test_crossbar():
    select = [(slot * 5 + 3) % model.LANES for slot in range(model.LANES)]
    words = [100 + lane for lane in range(model.LANES)]
    assert model.crossbar(words, select)[2] == 113


# DMA requests

def test_review_r2_example():
    B, S, L = model.REQUEST_BURST, model.REQUEST_SINGLE, model.REQUEST_LAST
    assert model.dma_requests(16, 4) == [B, B, B, S, S, S, L]


@pytest.mark.parametrize("length", [1, 4, 7, 8, 16, 33])
@pytest.mark.parametrize("burst", [1, 4, 8, 16])
def test_every_transfer_ends_on_one_last_single(length, burst):
    sequence = model.dma_requests(length, burst)
    assert sequence[-1] == model.REQUEST_LAST
    assert sequence.count(model.REQUEST_LAST) == 1
    words = sum(burst if r == model.REQUEST_BURST else 1 for r in sequence)
    assert words == length


def test_burst_of_one():
    assert model.dma_requests(4, 1) == ["B", "B", "B", "L"]


def test_sequence_does_not_depend_on_arrival_times():
    generator = random.Random(3)
    for _ in range(300):
        length = generator.randint(1, 20)
        burst = generator.choice([1, 4, 8, 16])
        arrivals = [generator.choice([0, 0, 1, 2, 5]) for _ in range(400)]
        assert model.dma_requests_with_arrivals(length, burst, arrivals) == model.dma_requests(length, burst)


# step barrier

def loaded_barrier(masks):
    barrier = model.StepBarrier()
    for step, mask in enumerate(masks):
        barrier.write_schedule(step, mask)
    barrier.write_length(len(masks) - 1)
    return barrier


def test_idle_after_reset_releases_nothing():
    barrier = model.StepBarrier()
    barrier.done(0xFFFF)
    assert barrier.settle() == 0
    assert barrier.wait_flags() == 0


def test_review_r8_first_release_uses_loaded_mask():
    barrier = loaded_barrier([cluster(5)])
    barrier.command(model.COMMAND_START)
    assert barrier.active == 1
    assert barrier.wait_flags() == cluster(5)
    barrier.done(1 << 3)
    assert barrier.settle() == 0
    barrier.done(1 << 5)
    assert barrier.settle() == 1


def test_review_r1_late_remote_does_not_release_step_twelve():
    # slot 3 is left out of steps 10 and 11 and sends its step-10 arrive after step 11 released
    masks = [cluster(0)] * 10 + [cluster(0), cluster(0), (1 << 3) | cluster(0)]
    barrier = loaded_barrier(masks)
    barrier.command(model.COMMAND_START)
    for step in range(10):
        barrier.arrive(3, parity=step & 1)
        barrier.done(1)
        assert barrier.settle() == 1
    barrier.done(1)
    barrier.done(1)
    assert barrier.settle() == 2
    barrier.arrive(3, parity=0)
    barrier.done(1)
    assert barrier.settle() == 0
    assert barrier.step == 12
    barrier.arrive(3, parity=1)
    assert barrier.settle() == 0
    barrier.arrive(3, parity=0)
    assert barrier.settle() == 1
    assert barrier.errors == 0


def test_review_r1_remote_two_steps_ahead_does_not_hang():
    masks = [cluster(0), cluster(0), (1 << 3) | cluster(0)]
    barrier = loaded_barrier(masks)
    barrier.command(model.COMMAND_START)
    for step in range(3):
        barrier.arrive(3, parity=step & 1)
    for _ in range(3):
        barrier.done(1)
    assert barrier.settle() == 3
    assert barrier.errors == 0


def test_arrive_and_release_cancel():
    barrier = loaded_barrier([1 << 2])
    barrier.command(model.COMMAND_START)
    barrier.arrive(2, parity=0)
    assert barrier.settle() == 1
    assert barrier.credits[2] == 0


def test_parity_error_counts_the_arrival():
    barrier = loaded_barrier([1 << 6])
    barrier.command(model.COMMAND_START)
    barrier.arrive(6, parity=1)
    assert barrier.errors == 1 << 6
    assert barrier.settle() == 1


def test_credit_holds_at_bounds():
    barrier = model.StepBarrier()
    for _ in range(9):
        barrier.force(1 << 4)
    assert barrier.credits[4] == model.CREDIT_MAX
    assert barrier.overflow == 1 << 4


def test_start_clears_nothing():
    barrier = model.StepBarrier()
    barrier.command(model.COMMAND_CLEAR)
    barrier.done(1 << 4)
    barrier.write_schedule(0, cluster(4))
    barrier.command(model.COMMAND_START)
    assert barrier.settle() == 1


def test_clear_and_start_refused_while_running():
    barrier = loaded_barrier([cluster(0)])
    barrier.command(model.COMMAND_START)
    barrier.command(model.COMMAND_CLEAR)
    barrier.command(model.COMMAND_START)
    assert barrier.errors == model.ERROR_COMMAND
    assert barrier.active == 1


def test_swap_at_acts_at_the_end_of_that_repetition():
    barrier = loaded_barrier([cluster(0), cluster(0)])
    barrier.command(model.COMMAND_START)
    barrier.write_schedule(0, cluster(1))
    barrier.arm_swap(2)
    barrier.write_schedule(0, cluster(2))
    assert barrier.errors == model.ERROR_SCHEDULE
    for release in range(6):
        assert barrier.active == 1
        barrier.done(1)
        assert barrier.settle() == 1
    assert (barrier.active, barrier.repetition, barrier.step) == (0, 3, 0)
    assert barrier.mask() == cluster(1)
    barrier.arm_swap(2)
    assert barrier.errors & model.ERROR_SWAP_HALT


def test_swap_or_halt_refused_while_idle():
    barrier = model.StepBarrier()
    barrier.arm_swap(0)
    barrier.arm_halt(0)
    assert barrier.errors == model.ERROR_SWAP_HALT
    assert barrier.swap_at is None and barrier.halt_at is None


def test_halt_at_stops_at_the_end_of_that_repetition():
    barrier = loaded_barrier([cluster(0), cluster(0), cluster(0)])
    barrier.command(model.COMMAND_START)
    barrier.arm_halt(1)
    for _ in range(6):
        assert barrier.running
        barrier.done(1)
        barrier.settle()
    assert not barrier.running


def test_swap_and_halt_at_one_repetition():
    barrier = loaded_barrier([cluster(0)])
    barrier.command(model.COMMAND_START)
    barrier.arm_swap(0)
    barrier.arm_halt(0)
    barrier.done(1)
    assert barrier.settle() == 1
    assert not barrier.running
    assert barrier.active == 0


def test_abort_is_immediate_and_keeps_credits():
    barrier = loaded_barrier([(1 << 12) | cluster(7)])
    barrier.command(model.COMMAND_START)
    barrier.done(1 << 7)
    assert barrier.settle() == 0
    barrier.command(model.COMMAND_ABORT)
    assert not barrier.running and barrier.wait_flags() == 0
    barrier.arrive(12, parity=0)
    assert barrier.settle() == 0
    assert barrier.credits[model.LANES + 7] == 1


def test_tx_arrive_once_per_step_with_parity():
    barrier = loaded_barrier([(1 << 1) | cluster(0), cluster(0)])
    barrier.command(model.COMMAND_START)
    barrier.done(1)
    barrier.settle()
    assert (barrier.tx_arrivals, barrier.tx_parity) == (1, 0)
    barrier.done(1)
    barrier.settle()
    assert barrier.tx_arrivals == 1
    barrier.arrive(1, parity=0)
    barrier.settle()
    assert (barrier.tx_arrivals, barrier.tx_parity) == (2, 1)
