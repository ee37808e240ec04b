link_sync specification
=======================

``link_sync`` is the link deskew and cycle synchronizer of the emulator chip. It
takes one 64-bit word per cycle from each of sixteen receive lanes, holds each
lane in a time-indexed delay buffer, reads every lane on the core clock at the
slot that the compiled schedule expects, steers physical lanes to logical slots,
and releases emulation steps when the step's barrier mask is met. It is hardened
flat in ASAP7 at 1.0 GHz as one level with two modes, ``func`` and ``shift``.
Ports, registers and the outcome of colliding requests are given in
``doc/interface.rst``.

Throughput is 64 aligned bits per lane per cycle, 1,024 bits at 16 lanes. The
barrier releases at most one step every two cycles. Both latencies below are
fixed, because the compiled schedule assumes them.

Clocks and domains
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``clk_core``
     - 1.0 ns
     - time base, lane readers, crossbar, barrier, schedule RAMs, register file, FIFO write side
   * - ``clk_rxa``
     - 1.0 ns
     - receivers and buffer write ports of lanes 0 to 7
   * - ``clk_rxb``
     - 1.0 ns
     - receivers and buffer write ports of lanes 8 to 15
   * - ``clk_cfg``
     - 10 ns
     - register port, FIFO read side, DMA requests

The receive clocks share the core clock's reference, so their phase is unknown
but does not drift. They are still treated as asynchronous. Every crossing is one
of: a two-flop synchronizer (``sync_cell``) on a single bit or a Gray code, a
held register qualified by a synchronized toggle, or an asynchronous FIFO with
Gray pointers. In ``shift`` every clock port carries the tester's 100 MHz shift
clock and ``scan_mode`` and ``scan_en`` are high.

Resets
------

Each domain has an active-low reset input. Inside, each reset reaches a reset
synchronizer (``reset_sync``) on every clock whose logic it must reset: two flops
with asynchronous clear, followed by two ordinary flops on the same clock. All
synchronous resets and clock-gate enables are driven from the last of these, so
that assertion as well as release is synchronous and timed. A reset of one domain
also resets both sides of every crossing into or out of that domain. The
synchronizer on each side therefore takes the AND of the raw resets involved:

.. list-table::
   :header-rows: 1

   * - Synchronized reset
     - Clock
     - Raw resets
     - Resets
   * - core
     - ``clk_core``
     - core
     - time base, barrier, crossbar, register file, load numbers
   * - core of group A, of group B
     - ``clk_core``
     - core, rxa (rxb)
     - lane readers, result and load handshakes, write-pointer synchronizers
   * - core of cfg
     - ``clk_core``
     - core, cfg
     - register port core side, FIFO write side, queue arbiter
   * - group A, group B
     - ``clk_rxa`` (``clk_rxb``)
     - core, rxa (rxb)
     - receivers, ``rx_time``, load and result handshakes
   * - cfg
     - ``clk_cfg``
     - core, cfg
     - register port cfg side, FIFO read side, DMA requests

The Gray time synchronizer of each group is never reset. In ``scan_mode`` each
reset synchronizer passes its raw input, so the tester controls resets.

Time base and receive time
--------------------------

``local_time`` is a 24-bit counter on ``clk_core`` that counts every cycle and is
loaded by a write to ``TIME``. Its Gray code is registered and passed to each
group, where a never-reset two-flop synchronizer samples it. The group converts
each sample to binary and keeps a free-running 24-bit ``rx_time``.

A group loads ``rx_time`` only when the core asks for it, and then only in a
cycle where two successive synchronized samples differ by exactly one, so a
sample taken during a change is never loaded. A dithering synchronizer therefore
can never skip or repeat a write address. After a load, ``rx_time`` equals
``local_time - S``. The offset ``S`` is the synchronizer latency, 2 to 4 cycles,
and it can change by one from one load to the next.

Loads and load numbers
----------------------

The core reloads a group after the core reset ends, after the group's reset
ends, after a write to ``TIME`` (both groups) and after a write to ``REALIGN``.
The core keeps an 8-bit load number for each group, reset only by
``rst_core_n``. For each reload it increments the number, clears the accepted
delay of every lane in the group, and sends the request with the number to the
group as a held value with a toggle. The group loads ``rx_time``, stores the
number and returns a toggle. At most one reload of a group is outstanding.
Reloads asked for while one is outstanding merge into one request, sent after it
with the newest number, so the numbers skipped are never used. The request
leaves three core cycles after its cause, so that a new ``local_time`` reaches
the group's synchronizer first.

A group is settled 128 core cycles after the core has seen the acknowledge of its
current load number. By then every buffer word has been written after the load.
A lane is aligned when it is enabled, it has a delay accepted under the current
load number, and its group is settled. A reload or a group reset clears the
accepted flag of each lane but keeps the delay value, which only a core reset
clears. A delay write is refused while the group is in reset and in the cycle of
a reload request. Slots fed by a lane that is not aligned
carry no valid, arrive or parity bit. No word written before a load can leave the
block as valid, because every result carries the load number of its measurement
and a delay write is accepted only under the current one. The number is kept
through receive resets and wraps after 256 reloads, far more than the results the
FIFO and the host hold at once.

Latency measurement
-------------------

A write to ``TRAIN`` names lanes to measure. The mask crosses to each group as a
held value with a toggle. Each named lane takes the first good training word
that it receives after the request arrives and computes ``L = r - T``, where
``r`` is the ``rx_time`` value used as that word's write address and ``T`` is the
word's time field. Because ``L`` and the write address come from the same
``rx_time``, the offset ``S`` cancels. The lane holds ``L`` (held at 255 when
larger) with its load number and toggles a flag to the core. A second request
for a lane that has not yet been measured merges with the first, and so does a
request that arrives in the cycle in which the lane's result is taken. A lane
measures only after ``rx_time`` has been loaded since the group's reset, and a
training word written in the cycle before a load is skipped, so a result never
pairs a latency from before a load with the number after it.

On the core side an arbiter takes the waiting lane with the lowest number, one
result every three core cycles, forms the
result word (``doc/interface.rst``) with ``delay = TARGET - L``, and writes it
into a 16-entry asynchronous FIFO. Each lane queues one result per request, so
sixteen lanes fit the FIFO. When the FIFO is full the result waits in its lane.
The read side on ``clk_cfg`` drives the DMA requests.

Delay range and window check
----------------------------

A word written with ``rx_time = r`` is read in the core cycle in which
``local_time - delay = r``. It was written ``S`` cycles after ``local_time``
passed ``r``, so it waits ``delay - S`` cycles in the buffer.

The reader checks every read against the group's write pointer, which is
``rx_time`` crossed back to the core in Gray code and lags it by up to 5 cycles.
With ``t_read = local_time - delay`` and ``d = wp - t_read`` in 24-bit
arithmetic, a read is in window when ``1 <= d <= 120``. The lower bound means the
word was written at least one cycle before the read, measured on a pointer that
can only lag. The upper bound leaves the 5 cycles of lag and one cycle of margin
before the address is written again 128 cycles later. The check uses full-width
times, so a word one lap old is never taken as current. A read out of window
clears the slot's valid, arrive and parity bits. For an aligned lane it also sets
the lane's sticky bit and counts in ``ERROR_COUNT``. A lane that is not aligned
reports nothing.

In steady state ``d = delay - S - lag``. The group loads ``rx_time`` with the
synchronized sample itself, so ``S`` is 2 or 3, and the write pointer is taken
from the write register, so it lags by 4, or 5 when a synchronizer is slow to
resolve. ``S + lag`` therefore lies from 6 to 8 cycles, inside the 4 to 10 that
the range allows for. A delay from 12 to 116 is therefore always in window, and the result and
the delay write refuse values outside that range. A compiled target must lie
between ``L + 12`` and ``L + 116`` for every lane.

Core read pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Register and place
   * - R0
     - address ``local_time[6:0] - delay`` captured by the RAM
     - RAM, lane buffer field
   * - R1
     - RAM data (218 ps) captured
     - lane read register, beside its RAM
   * - R2
     - crossbar
     - slot register, centre
   * - R3
     - output
     - ``east_data`` register, east edge

The window check runs beside the address, so its result reaches the slot register
with the word. A word with sender time ``T`` leaves in the cycle with
``local_time = T + TARGET + 4``.

Receive pipeline
----------------

Each lane registers its word and strobe at the west pins (input register),
computes the CRC into the write register, and registers the CRC comparison
before the RAM input, so the CRC logic has a cycle of its own. The stored word is
written into the buffer at address ``rx_time[6:0]`` in every cycle, taken or not,
and during reset with an all-zero header. The training measurement is taken one
cycle after the write register. The write mask of the register file is tied
high. ``L`` is ``r - T`` in 24-bit arithmetic, held at 255 when larger, so a
``T`` ahead of ``r`` also gives 255. The out-of-range bit of the result comes from
the full difference ``TARGET - L``, not from the delay modulo 256.

Step barrier
------------

Each logical slot and each cluster has an arrival credit, a 4-bit two's
complement counter from -8 to +7. It counts up on every arrive word of its slot
(valid, CRC good, in window, from the slot register after the crossbar), on every
``east_done`` pulse of its cluster and on each ``FORCE_ARRIVE`` bit. It counts
down by one on every release, masked or not. An arrival and a release in one
cycle cancel. A count that would leave the range holds at the bound and sets a
sticky overflow bit. A flag is set while its credit is above zero.

A chip that a schedule leaves out of some masks can run ahead of or behind this
one. With the credit range, another chip may lead by up to 7 steps and lag by up
to 8, and a compiled schedule must keep every pair of chips within that. The
step parity ``p`` toggles on every release. An arrive word is expected to carry
``p`` XOR bit 0 of its slot's credit, and a mismatch sets the slot's sticky
parity bit. The arrival still counts, so a lost arrive shows as a parity error at
the next one.

The step loop is fixed at two cycles. In cycle A the step index addresses the
active schedule RAM. In cycle B the 32-bit mask from the RAM is compared with the
flags, and when every masked flag is set the barrier releases: the step index
advances (wrapping after the bank's length), ``p`` toggles, every credit counts
down and ``east_release`` pulses. A step whose flags are not yet set stays in
cycle B. With every mask met the barrier releases every second cycle.
``tx_arrive`` pulses once per step, two cycles after the first cycle B in which
the step's done mask is met, because it leaves through the same two registers as
``east_release``. ``tx_parity`` is ``p`` of that cycle B. Commands and
``FORCE_ARRIVE`` act one cycle after the register write reaches the barrier,
because they are registered beside it. Start, abort and a halt that acts clear
both armed flags.

Release latency: the done input register at the east edge (E0), the credit
register (E1), the release register (E2) and the ``east_release`` register (E3).
A done pulse that completes a step's mask gives ``east_release`` 3 or 4 cycles
after E0, depending on whether the step is in cycle A or B.

Schedule banks and commands
---------------------------

Two 256x32 RAMs hold two schedules. After reset the barrier is idle, bank 0 is
active and the host writes bank 1. Each bank has its length in steps. The host
writes only the inactive bank.

.. list-table::
   :header-rows: 1

   * - Command
     - Accepted
     - Effect
   * - start
     - idle
     - The inactive bank becomes active, step 0, repetition 0, running. Credits and parity are kept.
   * - abort
     - always
     - Idle at once, without a release. Credits are kept.
   * - clear credits
     - idle
     - Every credit and ``p`` become 0.
   * - ``SWAP_AT`` r
     - running, r not passed
     - When the last step of repetition r releases, the other bank becomes active and repetition r+1 starts at step 0.
   * - ``HALT_AT`` r
     - running, r not passed
     - When the last step of repetition r releases, the barrier goes idle.

A schedule repeats from step 0 until a swap or halt acts. The repetition count is
16 bits, counts from the start and must not wrap within a run. ``SWAP_AT`` and
``HALT_AT`` are accepted while running for any repetition from the current one
on. The release that ends a halting repetition still pulses ``east_release`` and
counts every credit down, and no ``tx_arrive`` follows it. Abort disarms both,
wins over a release in the same cycle, and keeps the credits, ``p`` and the
repetition count. Credits count arrivals and done pulses while idle as well as
while running.

The chips of a system are started together like this. All are halted at a common
repetition (or aborted), the links fall quiet, every chip gets clear credits,
and then every chip gets start. Quiet means that no arrive word is in flight on
any link and no done pulse is pending. Clear credits is needed before every
start, also on one chip after an abort, because a done pulse of an aborted step
stays in its credit. Every chip loads the same schedule into its inactive bank
before start and before a swap. If any chip refuses ``SWAP_AT`` or ``HALT_AT``,
the host aborts every chip and starts again from clear credits, so the host names
a repetition far enough ahead to reach every chip first. The array sends one
done pulse per cluster and step, only after the step has begun, and every chip
sends exactly one arrive word per step on every link, masked or not, so the
credits stay in step. Arrivals count from the clear, and start clears
nothing, so an arrival that reaches a chip before its own start is kept. Swaps
and halts name a repetition common to all chips, so all chips change schedule and
stop at the same point whatever the order in which their ports were written. A
barrier that waits for a chip that has stopped can always be taken to idle by
abort.

A lost arrive word (a CRC error on its lane) leaves its flag clear. ``WAIT_FLAGS``
names the flags that hold the current step, and ``FORCE_ARRIVE`` adds the missing
arrival.

Clock gates and enables
-----------------------

Clock gates (``clock_gate``, an LVT ICG cell with its test enable on
``scan_mode``) gate the lane read registers and slot data registers by lane
enable. Each gate's enable is ORed with its domain's synchronized reset, so
synchronous resets act. The valid, arrive and parity flops are never gated and
are forced low for a disabled lane or slot.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Clocks
     - Wrapper
   * - lane buffers
     - ``fakeregfile_128x64``, 8.36 x 33.6 um
     - 16
     - write on the group's rx clock, read on ``clk_core``
     - ``lane_buffer_ram``
   * - schedule banks
     - ``fakeram7_256x32``, 8.36 x 42.0 um
     - 2
     - ``clk_core``
     - ``schedule_ram``

Both macros have only a typical timing view, so their delays are derated by 10%
and the 218 ps access is taken as 240 ps. Figures resting on these views are
estimates. The kit's model of the register file has the wrong ports, so the
project has its own (``rtl/macros/fakeregfile_128x64.sv``), which reads the old word
when a read and a write of one address meet.
