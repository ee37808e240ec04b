"""Transaction-level reference model of link_sync."""

LANES = 16
CLUSTERS = 16
TIME_MASK = (1 << 24) - 1

DELAY_MIN = 12
DELAY_MAX = 116
WINDOW_MIN = 1
WINDOW_MAX = 120
READ_PIPELINE = 4

CREDIT_MIN = -8
CREDIT_MAX = 7

BURST_WORDS = {0: 1, 1: 4, 2: 8, 3: 16}
BURST_CODES = {words: code for code, words in BURST_WORDS.items()}

REQUEST_BURST = "B"
REQUEST_SINGLE = "S"
REQUEST_LAST = "L"


# lane word

def crc5(bits):
    """CRC-5 (x^5 + x^2 + 1, preset ones) over bits 58:0, most significant first."""
    crc = 0x1F
    for position in range(58, -1, -1):
        data = (bits >> position) & 1
        feedback = ((crc >> 4) & 1) ^ data
        crc = ((crc << 1) & 0x1E) ^ (0b00101 if feedback else 0)
    return crc


def lane_word(data, valid=1, arrive=0, parity=0):
    body = (data & ((1 << 56) - 1)) | (valid << 56) | (arrive << 57) | (parity << 58)
    return body | (crc5(body) << 59)


def training_word(sender_time, parity=0):
    return lane_word(sender_time & TIME_MASK, valid=0, arrive=1, parity=parity)


def crc_good(word):
    return crc5(word & ((1 << 59) - 1)) == (word >> 59)


def is_training(word):
    return crc_good(word) and not (word >> 56) & 1 and (word >> 57) & 1


def stored_word(word, taken=True):
    """The buffer form of a received word; None stands for unspecified data bits."""
    if not taken:
        return {"data": None, "valid": 0, "arrive": 0, "parity": 0, "crc_error": 0}
    good = crc_good(word)
    valid = int(good and (word >> 56) & 1)
    return {
        "data": word & ((1 << 56) - 1),
        "valid": valid,
        "arrive": int(valid and (word >> 57) & 1),
        "parity": (word >> 58) & 1,
        "crc_error": int(not good),
    }


# latency measurement and delay

def measured_latency(write_time, sender_time):
    return min((write_time - sender_time) & TIME_MASK, 255)


def delay_out_of_range(target, latency):
    return not DELAY_MIN <= target - latency <= DELAY_MAX


def result_word(lane, latency, target, load_number):
    latency = min(latency, 255)
    delay = (target - latency) & 0xFF
    word = delay | (latency << 8) | ((lane & 0xF) << 16) | (1 << 21) | ((load_number & 0xFF) << 24)
    if delay_out_of_range(target, latency):
        word |= 1 << 20
    return word


def delay_write_accepted(word, load_number):
    delay = word & 0xFF
    return ((word >> 24) & 0xFF) == (load_number & 0xFF) and not (word >> 20) & 1 \
        and DELAY_MIN <= delay <= DELAY_MAX


def exit_time(sender_time, target):
    """local_time of the cycle in which the word is on east_data."""
    return (sender_time + target + READ_PIPELINE) & TIME_MASK


def in_window(write_pointer, local_time, delay):
    read_time = (local_time - delay) & TIME_MASK
    distance = (write_pointer - read_time) & TIME_MASK
    return WINDOW_MIN <= distance <= WINDOW_MAX


def steady_distance(delay, offset, lag):
    """Window distance in steady state: delay less synchronizer offset and pointer lag."""
    return delay - offset - lag


# crossbar

def crossbar(lane_words, select):
    return [lane_words[select[slot]] for slot in range(LANES)]


# DMA requests

def dma_requests(length, burst):
    """Request sequence of one transfer, with a controller that reads a burst or one word per request."""
    sequence = []
    left = length
    while left > 0:
        if left > burst:
            sequence.append(REQUEST_BURST)
            left -= burst
        elif left >= 2:
            sequence.append(REQUEST_SINGLE)
            left -= 1
        else:
            sequence.append(REQUEST_LAST)
            left -= 1
    return sequence


def dma_requests_with_arrivals(length, burst, arrivals):
    """The same, with results entering the FIFO one per step in the order of arrivals.

    arrivals[k] is the number of results that enter before decision k. The sequence
    must not depend on it, only the time at which each request rises."""
    sequence = []
    left = length
    entries = 0
    step = 0
    while left > 0:
        entries += arrivals[step] if step < len(arrivals) else 1
        step += 1
        if step > 10000:
            raise RuntimeError("transfer never ends")
        if left > burst and entries >= burst:
            sequence.append(REQUEST_BURST)
            left -= burst
            entries -= burst
        elif 2 <= left <= burst and entries >= 1:
            sequence.append(REQUEST_SINGLE)
            left -= 1
            entries -= 1
        elif left == 1 and entries >= 1:
            sequence.append(REQUEST_LAST)
            left -= 1
            entries -= 1
    return sequence


# step barrier

ERROR_COMMAND = 1 << 16
ERROR_SCHEDULE = 1 << 17
ERROR_SWAP_HALT = 1 << 18

COMMAND_START = 1
COMMAND_ABORT = 2
COMMAND_CLEAR = 3


class StepBarrier:
    """Barrier state between events; settle() releases every step that can go."""

    def __init__(self):
        self.credits = [0] * (LANES + CLUSTERS)
        self.overflow = 0
        self.errors = 0
        self.parity = 0
        self.running = False
        self.active = 0
        self.banks = [[0] * 256, [0] * 256]
        self.lengths = [0, 0]
        self.step = 0
        self.repetition = 0
        self.swap_at = None
        self.halt_at = None
        self.swap_value = 0
        self.halt_value = 0
        self.releases = 0
        self.tx_arrivals = 0
        self.tx_parity = 0
        self.tx_sent = False

    # counters

    def _add(self, index, amount):
        value = self.credits[index] + amount
        if value > CREDIT_MAX:
            value = CREDIT_MAX
            self.overflow |= 1 << index
        elif value < CREDIT_MIN:
            value = CREDIT_MIN
            self.overflow |= 1 << index
        self.credits[index] = value

    def flags(self):
        word = 0
        for index, credit in enumerate(self.credits):
            if credit > 0:
                word |= 1 << index
        return word

    # inputs

    def arrive(self, slot, parity):
        expected = self.parity ^ (self.credits[slot] & 1)
        if parity != expected:
            self.errors |= 1 << slot
        self._add(slot, 1)

    def done(self, clusters):
        for cluster in range(CLUSTERS):
            if (clusters >> cluster) & 1:
                self._add(LANES + cluster, 1)

    def force(self, mask):
        for index in range(LANES + CLUSTERS):
            if (mask >> index) & 1:
                self._add(index, 1)

    # host

    def inactive(self):
        return self.active ^ 1

    def write_schedule(self, step, word):
        if self.swap_at is not None:
            self.errors |= ERROR_SCHEDULE
            return
        self.banks[self.inactive()][step] = word & 0xFFFFFFFF

    def write_length(self, steps_minus_one):
        if self.swap_at is not None:
            return
        self.lengths[self.inactive()] = steps_minus_one & 0xFF

    def command(self, code):
        if code == COMMAND_START:
            if self.running:
                self.errors |= ERROR_COMMAND
                return
            self.active = self.inactive()
            self.step = 0
            self.repetition = 0
            self.running = True
            self.tx_sent = False
            self.swap_at = None
            self.halt_at = None
        elif code == COMMAND_ABORT:
            self.running = False
            self.swap_at = None
            self.halt_at = None
        elif code == COMMAND_CLEAR:
            if self.running:
                self.errors |= ERROR_COMMAND
                return
            self.credits = [0] * (LANES + CLUSTERS)
            self.parity = 0

    def arm_swap(self, repetition):
        if not self.running or repetition < self.repetition:
            self.errors |= ERROR_SWAP_HALT
            return
        self.swap_at = repetition
        self.swap_value = repetition

    def arm_halt(self, repetition):
        if not self.running or repetition < self.repetition:
            self.errors |= ERROR_SWAP_HALT
            return
        self.halt_at = repetition
        self.halt_value = repetition

    def clear_errors(self, mask):
        self.errors &= ~mask

    def clear_overflow(self, mask):
        self.overflow &= ~mask

    # reads

    def mask(self):
        return self.banks[self.active][self.step]

    def wait_flags(self):
        if not self.running:
            return 0
        return self.mask() & ~self.flags() & 0xFFFFFFFF

    def status(self):
        word = int(self.running) | (self.active << 1)
        word |= int(self.swap_at is not None) << 2
        word |= int(self.halt_at is not None) << 3
        word |= (self.step & 0xFF) << 8
        word |= (self.repetition & 0xFFFF) << 16
        return word

    # step loop

    def _release(self):
        last = self.step == self.lengths[self.active]
        self.releases += 1
        self.parity ^= 1
        for index in range(LANES + CLUSTERS):
            self._add(index, -1)
        self.tx_sent = False
        if not last:
            self.step += 1
            return
        self.step = 0
        ended = self.repetition
        self.repetition = (self.repetition + 1) & 0xFFFF
        if self.swap_at == ended:
            self.active ^= 1
            self.swap_at = None
        if self.halt_at == ended:
            # a halt that acts disarms a later swap too
            self.running = False
            self.halt_at = None
            self.swap_at = None

    def settle(self, limit=64):
        """Release while the current mask is met; returns the number of releases."""
        count = 0
        while self.running:
            flags = self.flags()
            mask = self.mask()
            done_mask = mask >> LANES
            if not self.tx_sent and (done_mask & ~(flags >> LANES)) == 0:
                self.tx_arrivals += 1
                self.tx_parity = self.parity
                self.tx_sent = True
            if mask & ~flags:
                break
            self._release()
            count += 1
            if count > limit:
                raise RuntimeError("barrier releases without end")
        return count
