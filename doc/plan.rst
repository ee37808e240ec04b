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
A group whose reset overlaps the core reset is reloaded once, after the later
release, so its load number is 1, as after a core reset alone.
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
carry no valid, arrive or parity bit. The number is kept through receive resets
and wraps after 256 reloads, so it cannot tell on its own a result of the current
load from one that has waited through 256 reloads, in the host or behind a full
FIFO. Each lane therefore holds the latency of its latest result taken by the
queue, with a flag that the result carries the current load number. Every reload
and group reset clears the flag, and a result that was still waiting in its lane
at a reload never sets it. A delay write is accepted only while the flag is set
and the write carries the held latency and the current number. No word written
before a load can leave the block as valid, however many reloads have passed.

Latency measurement
-------------------

A write to ``TRAIN`` names lanes to measure. The mask crosses to each group as a
held value with a toggle. Each named lane takes the first good training word
that it receives after the request arrives and computes ``L = r - T``, where
``r`` is the ``rx_time`` value used as that word's write address and ``T`` is the
word's time field. Because ``L`` and the write address come from the same
``rx_time``, the offset ``S`` cancels. The lane holds ``L`` (held at 255 when
larger) with its load number and toggles a flag to the core. Every request for
a lane whose result is not yet queued merges with the pending one, whether the
lane has measured or not, and so does a request that arrives in the cycle in
which the lane's result is taken. A lane
measures only after ``rx_time`` has been loaded since the group's reset, and a
training word written in the cycle before a load is skipped, so a result never
pairs a latency from before a load with the number after it.

On the core side an arbiter takes the waiting lane with the lowest number, one
result every three core cycles, forms the
result word (``doc/interface.rst``) with ``delay = TARGET - L``, and writes it
into a 16-entry asynchronous FIFO. A lane holds at most one result, so one
request to all sixteen lanes fits an empty FIFO. When the FIFO is full the
result waits in its lane.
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
``local_time = T + L + delay + 4``, which is ``T + TARGET + 4`` for
``delay = TARGET - L``.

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
``east_release``. ``tx_parity`` is ``p`` of that cycle B. Start, abort and clear credits act in
the cycle that their register write reaches the barrier. ``FORCE_ARRIVE``,
``SWAP_AT`` and ``HALT_AT`` act one cycle later, because they are registered
beside the barrier to keep the register port's data off the loop. Start, abort and a halt that acts clear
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
on, except that one naming the current repetition is refused when it acts in
the cycle of that repetition's last release. The release that ends a halting
repetition r still pulses ``east_release`` and counts every credit down, and no
``tx_arrive`` follows it. After it ``BARRIER_STATUS`` reads repetition r + 1 and
step 0. Abort disarms both, wins over a release in the same cycle, and keeps the
credits, ``p``, the step index and the repetition count. Credits count arrivals
and done pulses while idle as well as while running.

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
synchronous resets act. From release 2.1 the 16 FIFO entry gates are the
exception. They are enabled by a write alone, because the entries have no reset.
The valid, arrive and parity flops are never gated and are forced low for a
disabled lane or slot.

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

RTL freeze
----------

The RTL was frozen at commit ``5bb40c1``, the RTL of the layout that the sign-off
run ``whole2`` passed. After the freeze an RTL change needs a reason from a
report, a review or a failing test, named in its commit. One change has been made
since. The bench run ``test=resets`` found that a read caught by ``rst_core_n``
was acknowledged with zero data, because the register file cleared its read data
in reset while the acknowledge was still crossing to ``clk_cfg``. The read data
register now has no reset. The outline stays as frozen.

Size
----

``LANES`` is 16. A schedule word holds 16 arrive bits and 16 done bits, so 16 is
the most lanes that the required 256x32 schedule RAMs allow. At 16 lanes the block
is smaller than the requirement's estimate of 50,000 placed instances, and the
planned size is corrected here to the measured one. No logic is added to reach
the estimate.

The figures below come from one build of the layout flow, the one that sign-off
run ``phys1`` checked. Instances are counted without tap, filler and decap cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard cells
     - Registers
     - Macros
     - Cell area (um2)
   * - synthesis
     - 35,678
     - 8,413
     - 18
     - 6,089 (flops counted as scan flops)
   * - placed, with port buffers and scan chains
     - 43,627
     - 8,413
     - 18
     - 6,717
   * - routed, with clock trees and hold buffers
     - 46,826
     - 8,413
     - 18
     - 7,044

The planned size of ``link_sync`` is therefore about 47,000 placed instances
(46,826 standard cells and 18 macros). The routed cells are made up as follows.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - registers
     - 8,413
   * - logic gates
     - 21,724
   * - inverters
     - 6,595
   * - buffers at the ports and from slew, fan-out and setup repair
     - 5,456
   * - hold buffers
     - 2,935
   * - clock buffers, 18 of them for the early memory groups
     - 510
   * - clock gates
     - 48
   * - tie cells
     - 1,145

Floorplan
---------

Outline
~~~~~~~

The outline was derived once, from the netlist of the RTL freeze, and is now
frozen with it. The floorplan stage takes the die and core boxes below as given
(``die_area`` and ``core_area`` in ``flow/settings.tcl``), so a later netlist
change cannot move the outline, and the floorplan checks hold the layout to them
and report the starting utilization and aspect against 46% and 1.4.

At the freeze the standard cells took
6,089.3 um2, with every flop counted as the scan flop that replaces it. The macros
take 5,196.6 um2, which is 16 x 8.36 x 33.6 um plus 2 x 8.36 x 42.0 um. At the
starting utilization of 46% the core needs 11,285.9 / 0.46 = 24,534.6 um2. With a
margin m = 2.16 um on every side and a die 1.4 times as tall as wide, the die
width w solves (w - 2m)(1.4w - 2m) = 24,534.6 um2, which gives w = 136.09 um. The
core width is then rounded to whole sites of 0.054 um and the core height to whole
pairs of 0.27 um rows. The core box is (2.16, 2.16) to (133.92, 188.46) um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - core
     - 131.76 x 186.30 um, 24,546.9 um2
   * - die
     - 136.08 x 190.62 um, 25,939.6 um2
   * - height over width
     - 1.401
   * - starting utilization
     - 45.98%
   * - routed utilization, with taps
     - 50.7%

Tap cells stand in every row at most 25 um apart.

Regions
~~~~~~~

The data flow runs from west to east. Lane words enter on the west edge, wait in
the lane buffers, cross the crossbar and leave on the east edge. The barrier sits
between the slot registers and the east done registers, and the host logic lies
along the north edge below its pins. Only the memories and the pins are placed by
script. Timing-driven global placement, at a target density of 0.60, puts the
logic in the regions below, and the table gives where most of each unit's cells
lie.

.. list-table::
   :header-rows: 1

   * - Region
     - Place (um from the lower left)
     - Contents
   * - input strip
     - x 2.2 to 8.2, full height
     - port buffers and lane input registers, group A in the south half and group B in the north half
   * - lane buffer field
     - x 8.2 to 83.9
     - 16 register files, the receivers' CRC and write registers, the lane read registers
   * - schedule RAMs
     - x 85.9 to 114.6, y 74.4 to 116.4
     - the two schedule banks, facing each other across a 12 um channel
   * - barrier
     - x 97 to 124, y 115 to 145
     - credits, flags, step index, release and the ``tx_arrive`` registers
   * - crossbar
     - x 103 to 127, y 31 to 114
     - 16 slices, each with its slot register
   * - east registers
     - x 127 to 132, along the east pins
     - ``east_data``, ``east_valid``, ``east_release`` and the done input registers
   * - north logic
     - x 62 to 109, y 137 to 170
     - register port, latency queue, DMA requests

Lane buffer field
~~~~~~~~~~~~~~~~~

The 16 lane buffers stand in four columns of four. Lane *l* of a group is in
column *l* mod 4, counted from the west, and group A fills the two south rows.
Every buffer is mirrored (MY), so its M4 pins face east into the channel that
holds its lane's receiver and reader logic. The columns are about 18.9 um apart,
which spreads them over 62% of the core width after the 6 um input strip.

.. list-table::
   :header-rows: 1

   * - Row, from the south
     - Lanes
     - y of the lower edge (um)
   * - 0
     - group A lanes 0 to 3
     - 8.688
   * - 1
     - group A lanes 4 to 7
     - 55.248
   * - 2
     - group B lanes 0 to 3 (lanes 8 to 11)
     - 101.808
   * - 3
     - group B lanes 4 to 7 (lanes 12 to 15)
     - 148.416

The columns start at x = 10.075, 28.939, 47.947 and 66.811 um.

A register file blocks M1 to M4, so only M5 to M7 pass over it, and of these only
M6 runs east to west. The lane buses and each row's read and write logic therefore
need channels on M2 to M4 between the rows. Rows must be at least 10 um apart,
which gives each channel about 200 M4 tracks at the 0.048 um pitch. The rows are
spread over the core height at a quarter of it, about 46.6 um, which leaves at
least 12.96 um between them.

Every memory has a 2 um halo on each side, in which no row is cut. The halo keeps
cells, and the rail vias under the core straps, clear of the memory's edges, so
that the router reaches the M4 pins from M3 and M5.

Every lane buffer column is placed with its x origin at 0.139 um modulo 0.144 um.
0.144 um is the least common multiple of the M3 pitch (0.036 um) and the M5 pitch
(0.048 um), and only at this phase do the M3 and M5 tracks meet the mirrored
buffer's M4 pins where the router can use them. Columns at other phases left about
1,400 M4 spacing violations at their pin edges, which detailed routing did not
remove. The macro script stops when a column lies off this phase.

Schedule RAMs
~~~~~~~~~~~~~

The two schedule RAMs stand at mid-height just east of the field, bank 0 mirrored
(MY) and bank 1 unmirrored (R0), so their pins face each other across a 12 um
channel. The barrier registers lie just north of that channel, between the slot
registers and the east done registers, so the mask read from either bank meets the
flags within a short distance.

Pins
~~~~

Each interface has its pins on the edge that faces its partner, and each clock
port stands in the middle of its group's pins, so that the tree starts at the
centre of the registers it serves. Pins are spread evenly over each edge, from 4
um inside one corner to 4 um inside the other. No pin is on the south edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Order
   * - west
     - M4
     - 1,044
     - From the south: group A lanes 0 to 3, ``clk_rxa``, ``rst_rxa_n``, lanes 4 to 7, then group B in the same pattern in the north half. Each lane has its 64 word bits and then its valid.
   * - east
     - M4
     - 1,059
     - From the south: slots 0 to 7, ``clk_core``, ``rst_core_n``, ``east_release``, slots 8 to 15. Each slot has its 64 data bits, its valid and its done input.
   * - north
     - M5
     - 121
     - From the west: ``scan_in`` and ``scan_out`` 0 to 7, ``scan_en``, ``scan_mode``, the register port and DMA pins with ``clk_cfg`` and ``rst_cfg_n`` in their middle, ``tx_arrive``, ``tx_parity``, ``scan_in`` and ``scan_out`` 8 to 15.
   * - south
     - none
     - 0
     -

The supply pins are on M9 (see Power grid).

Routing layers
~~~~~~~~~~~~~~

Signals are routed on M2 to M7. M1 is used only inside the cells, and M8 and M9
carry only the power grid.

Clock nets follow two rules by tree level. Trunk nets, from the clock port down to
the inputs of the last buffers and of the memory clock buffers, are routed on M5 to
M7, and the upper half of each tree's levels takes the tree stage's non-default
rule (``CTS_NDR_0``, wider and spaced). Only the stubs and via stacks down to the
buffer pins use lower layers. Leaf nets, from the last buffers to the register and
memory clock pins, are routed on any signal layer at the router's choice, and most
of their wire lies on M2 to M4. A leaf net spans one sink cluster of at most 40 um
(24 um of wire on average), so it is short against the trunk, and the spread it
adds between registers is part of the measured skew (25.8 ps on ``clk_core`` in
run ``whole3``, against 80 ps). Lifting every leaf onto M5 would add a via stack
from M1 to M5 at each of the 8,447 sinks and take tracks on M5 and M6, which
already carry 37% of all routed wire. The rule is checked on every routed layout by ``scripts/clock_wires.py``, which fails
when the trunk nets have less than 90% of their wire on M5 to M7.

The figures below are from ``scripts/clock_wires.py`` on the layout of run
``whole3``. The 34 leaf nets with the non-default rule are the nets of the early
memory clock buffers and the short nets from the upper levels to them.

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Wire (um)
     - M2 to M4
     - M5 to M7
   * - trunk
     - 122 (23 with the rule)
     - 4,966.9
     - 2.1%
     - 97.9%
   * - leaf
     - 456 (34 with the rule)
     - 11,164.9
     - 78.1%
     - 21.9%

All routed wiring, clock nets included, is split as follows in run ``whole3``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire (um)
   * - M1
     - 0
   * - M2
     - 62,195
   * - M3
     - 107,949
   * - M4
     - 96,848
   * - M5
     - 94,681
   * - M6
     - 87,833
   * - M7
     - 39,000
   * - M8, M9
     - 0

Power grid
----------

The grid has rails on M1 and M2 along every row and straps on M5 to M9 in
alternating directions. Every layer is joined to the next one up, and M2 is joined
to M5 through stacked vias. The V6 and V8 arrays use cut pitches of 0.078 um and
0.114 um, because the default arrays break the spacing rules of those cuts.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
   * - M1, M2 rails
     - horizontal
     - 0.018
     -
     - 0.27 (every row)
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 0.128
     - 5.4
   * - M8
     - horizontal
     - 1.6
     - 1.0
     - 10.8
   * - M9
     - vertical
     - 1.6
     - 1.0
     - 10.8
   * - M5 over each memory
     - vertical
     - 0.12
     - 0.072
     - 2.16

Each memory has a grid of its own, M5 straps across its M4 supply pins that join
the core grid at M6. Its halo is 1 um, half the row halo, so that the core straps
still reach the rails beside each memory. The block's supply pins are the M9
straps, twelve of VDD and thirteen of VSS, running the full core height. The chip's grid
lands on them.

IR drop budget
~~~~~~~~~~~~~~

The limit is 2% of 0.63 V, 12.6 mV on each of VDD and VSS, at the SS corner.
``link_sync`` is the only hardened level, so the whole limit is its own. The
budget assumes that the block is fed at its M9 pins and that the chip's grid lands
on every M9 strap at intervals of at most 43 um along it. The specification takes
1.2 mW per lane buffer and 0.5 mW per schedule RAM, 20.2 mW in all. Sign-off
counts the memories' power from their typical Liberty views together with those
figures, 114.3 mW in run ``whole3``, so the workload brings the block to 132 mW,
about 210 mA per rail at 0.63 V. The drop therefore rests on a memory power well
above the specification's and is an estimate.

A first estimate from the plan's 70 mA per rail put the drop near 9 mV with M7 at
a 10.8 um pitch and M8 and M9 at 21.6 um. The workload's current is three times
that, and the sign-off run ``whole1`` read 14 mV (2.22%) at a lane buffer, where
the memories' current meets the densest cells and each buffer drew through one M8
band and at most one M7 strap. M8 and M9 carry no signal and M7 is the least used
signal layer, so their pitch was halved. The trial run ``trial_ir`` then read
5.7 mV (0.91%) on VDD and 5.4 mV (0.85%) on VSS, at the root buffer of
``clk_rxa``. The figure of the latest whole run is in the README. The memories'
power is the limits' fixed figure, so the drop near them is an estimate.

Clock trees and scheduled skew
------------------------------

Trees
~~~~~

Each clock has its own tree. The clock ports drive an LVT root buffer (BUFx24),
and the tree is built of LVT buffers (BUFx8, BUFx12f and BUFx16f). Every clock
gate is an LVT ICGx2, and the clock tree stage replaces any gate of another size
or threshold voltage. Each gate serves one region of registers, so the gate stage
appears once on any path. The 48 gates are all on ``clk_core``, one for each
lane's read registers, each slot register and each FIFO entry. Clock trunk nets run on
M5 to M7 and leaf nets on the router's choice of layers (see Routing layers). The tree builder is bounded to 60 ps of skew, below the 80 ps target, so
that it does not trade skew for slack.

The figures below are late arrivals at SS with the 5% derate, from
``scripts/clock_check.py`` on the ``phys1`` layout and its extracted parasitics.
Skew is taken between the registers of a clock, midway between early and late
arrival, and the memory clock pins are left out of it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Memory clock pins
     - Insertion (ps)
     - Mean at registers (ps)
     - Skew outside groups (ps)
   * - ``clk_core``
     - 5,382
     - 18
     - 248.3
     - 209.6
     - 29.0
   * - ``clk_rxa``
     - 1,452
     - 8
     - 151.3
     - 129.8
     - 15.5
   * - ``clk_rxb``
     - 1,452
     - 8
     - 139.0
     - 119.4
     - 16.5
   * - ``clk_cfg``
     - 127
     - 0
     - 87.4
     - 79.9
     - 2.3

Every clock stays under the 350 ps insertion limit and the 80 ps skew limit.

Insertion budget
~~~~~~~~~~~~~~~~

The insertion budget at SS is split over the stages of the deepest path. An RVT
tree on this die would take about 380 ps by itself, so the tree is LVT and the
gate stage is an ICGx2. The measured column is the latest ``clk_core`` register,
which sits behind a lane read gate, together with the deepest trunk to a register
without a gate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Budget (ps)
     - Measured (ps)
   * - port buffer
     - port wire and root BUFx24
     - 60
     - 56.4
   * - trunk
     - BUFx16f and BUFx12f levels, and the buffer after a gate
     - 150
     - 95.7 behind the gate, 128.9 without one
   * - gate stage
     - ICGx2
     - 50
     - 36.2
   * - leaves
     - last BUFx8 level and its wire
     - 70
     - 60.0
   * - total
     -
     - 330
     - 248.3

Scheduled groups
~~~~~~~~~~~~~~~~

Three groups of memory clock pins run ahead of the registers of their clock. An
offset is the mean arrival at the clock's registers less the arrival at the memory
pin, so a positive offset is early, and each must lie from 0 to 150 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Offset at SS (ps)
     - Reason
     - Buys
     - Spends
   * - ``lane_read``
     - 16 ``rclk``
     - 54 to 88
     - The read address and enable need 50 ps of hold at the RAM.
     - hold on the read address, setup from RAM data to the lane read register
     - setup of the read address subtract
   * - ``lane_write``
     - 16 ``wclk``
     - 16 to 37
     - The write address and data need 50 ps of hold at the RAM.
     - hold on the write address and data
     - setup of the write data
   * - ``schedule``
     - 2 ``clk``
     - 94 to 113
     - The barrier cycle B starts with the schedule RAM access.
     - setup of the barrier cycle
     - setup into the schedule RAM, from ``step_index`` and the write data

Every offset is early. The memory clock pins are taken off their nets before the
tree is built, so the tree is balanced over the registers alone. Each pin then
gets a buffer of its own, whose input taps the branch that arrives closest to the
mean register arrival less the offset, within 150 um of the pin. A memory clock
pin loads its net like about fifty register pins, which is why each has its own
buffer. Because every tap is higher in the tree than the registers' leaves, no
offset adds insertion delay. A late group would add up to 150 ps of insertion
delay on top of the tree, past the 350 ps limit, and none is used.

Each offset starts at 60 ps, the hold that the RAM inputs need, and then moves up
to 140 ps to balance setup between the paths into the memory and out of it.
``lane_read`` aims at 60 ps, because the subtract has the least setup, and
``schedule`` aims at 136 ps. The taps reach these aims within the spread that the
table shows. The receive trees have only three levels, so the earliest branch
within reach of the field gives ``lane_write`` only 16 to 37 ps, and hold repair
covers the rest. The slack on each side of every group, and the offset of every
sink, are in ``doc/offsets.rst``, which a script writes from the routed layout.
Those slacks rest on the typical-only memory views and are estimates.

``link_sync`` is hardened as one level, so timing across a hierarchy of hardened
levels does not apply to it.

Timing budgets
--------------

Conditions
~~~~~~~~~~

Setup targets apply at SS (0.63 V, 100 C) and hold targets at SS and FF. Sign-off
times setup and hold at SS, TT and FF, each corner alone with its extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - setup uncertainty, 1.0 GHz clocks
     - 30 ps (3% of the period)
   * - setup uncertainty, ``clk_cfg``
     - 300 ps (3% of the period)
   * - hold uncertainty, every clock
     - 8 ps
   * - on-chip variation, cells and nets
     - late x1.05, early x0.95
   * - memories, cell delay
     - late x1.10, early x0.90 (typical view only)
   * - input drivers and output loads
     - ``BUFx4_ASAP7_75t_R``, 10 fF

Barrier cycle
~~~~~~~~~~~~~

Cycle B of the step loop starts at the schedule RAM clock and ends at the flag,
credit and step index registers. The budget column is the one set for the design,
and the measured column is the worst path at SS in the ``phys1`` layout, from bank
0 to a flag register. It is an estimate, because it rests on the typical memory
view.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget (ps)
     - Measured (ps)
   * - RAM access, 218 ps derated by 10%
     - 240
     - 239.8
   * - reduce, release and next-step logic
     - 150
     - 493.2
   * - wire
     - 200
     - 37.7
   * - library setup
     - 40
     - 38.6
   * - setup uncertainty
     - 30
     - 30.0
   * - total
     - 660
     - 839.3
   * - time available, the 1,000 ps period and the early RAM clock
     - 1,000
     - 1,073.9
   * - slack
     - 340
     - 234.5

The logic takes more than planned, because the release fans out to every credit
and flag through three inverter stages. The cycle still closes on the budget's
spare time and on the schedule group, whose RAM clock leads the capturing
register's clock by 73.9 ps after common-path pessimism is removed.

Read cycle
~~~~~~~~~~

The read pipeline has two cycles around the lane buffer. The cycle that ends at R0
computes ``local_time[6:0] - delay`` and captures it in the RAM. The cycle that
ends at R1 holds the RAM access. The ``lane_read`` offset moves time from the
first to the second. Both rows are estimates at SS in the ``phys1`` layout.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Path
     - Slack at SS (ps)
   * - address, to R0
     - ``time_base.local_time`` through the subtract to ``raddr_in`` of a lane buffer
     - 123.0
   * - data, to R1
     - ``rclk`` through the 240 ps access to the lane read register
     - 671.1

Ports
~~~~~

Every port has a register beside its pins. Port budgets are taken from the clock
edge at the mean arrival of that clock's registers, and the minimum delay on every
port is 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget outside the block
   * - west lanes
     - ``rxa_word``, ``rxa_valid``
     - ``clk_rxa``
     - input 400 ps
   * - west lanes
     - ``rxb_word``, ``rxb_valid``
     - ``clk_rxb``
     - input 400 ps
   * - east array
     - ``east_data``, ``east_valid``, ``east_release``
     - ``clk_core``
     - output 550 ps
   * - east array
     - ``east_done``
     - ``clk_core``
     - input 500 ps
   * - transmit block
     - ``tx_arrive``, ``tx_parity``
     - ``clk_core``
     - output 450 ps
   * - register port
     - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``dma_clr``
     - ``clk_cfg``
     - input 4 ns
   * - register port
     - ``cfg_ack``, ``cfg_rdata``, ``dma_breq``, ``dma_sreq``, ``dma_lsreq``
     - ``clk_cfg``
     - output 4 ns
   * - scan
     - ``scan_in``, ``scan_out``
     - the clock of the chain
     - 40% of its period

Every port path met in sign-off run ``phys1``. The worst were an output setup
slack of 158 ps at SS on ``east_data`` and an input hold slack of 5.2 ps at FF on
``rxa_word``. The port registers of each clock lie within 16.4 ps of the mean
arrival.

Hold buffers
~~~~~~~~~~~~

About 1,300 memory input pins need 50 ps of hold at every corner. Without the
early groups they were estimated to need about 4,000 hold buffers, 5% of the
standard-cell area. With them the ``phys1`` layout has 2,935 hold buffers of 244.2
um2, 3.47% of the 7,044.5 um2 of standard cells, against the limit of 10%. About
1,100 of them lie within 15 um of the west edge, on the lane input paths, whose
minimum input delay is 0.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Timing is closed with LVT and RVT cells. SLVT cells may be used only on named
paths that LVT and RVT cannot close. The flow loads no SLVT library, and the
``phys1`` layout has no SLVT cell, against the limit of 25% of cells. It has 6,621
LVT cells (14.1%) and 40,205 RVT cells.

Release 1.1 ECO: slot status
----------------------------

Release 1.1 adds the live and window miss bits of ``doc/interface.rst`` (slot
status) to bits 61:60 of every slot word. The change is made as a functional ECO
on the routed database of release 1.0. Its RTL, bench and model changes are
patches in ``eco/``, which ``make`` applies to a copy of the released sources, and
the release 1.0 layout is rebuilt unchanged before the ECO stage reads it.

Changed logic
~~~~~~~~~~~~~

The lane read register already holds both facts for the word that it reads:
``word_good`` (aligned and in window) masks the valid, arrive and parity bits,
and ``window_error`` (aligned and out of window) feeds the error counters. The
lane reader puts them on bits 60 and 61 of its read word, so no register of the
reader changes. In the crossbar each slot gets two registers beside its flag
register (``slot_status``) and two beside its output register (``east_status``).
``slot_status`` takes bits 61:60 of the selected lane under the same
``lane_enable`` mask as the flags, on the ungated ``clk_core``, and resets with
the core. The new bits therefore follow the flags through ``XBAR_SELECT``
changes, disables and resets cycle for cycle.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - D input
     - Place
   * - ``crossbar.slots[s].slot_status[1:0]``
     - 32
     - 16-to-1 select of ``window_error`` and ``word_good`` by ``XBAR_SELECT``, masked by the selected ``lane_enable``
     - beside the slot's flag registers
   * - ``crossbar.slots[s].east_status[1:0]``
     - 32
     - ``slot_status``
     - beside the slot's ``east_data`` pins

Netlist change
~~~~~~~~~~~~~~

The patched RTL is synthesized with the release script, and
``flow/eco_cones.py`` compares the two netlists. Every net gets a 64-bit
signature from simulating both netlists with the same random values at the same
registers and ports. An endpoint (a register input or an output port) is changed
when it is new, when its signature differs, or when the registers and ports that
its cone starts from differ and a SAT proof of the two cones finds them unequal.
Resynthesis moves the starts of 29 CRC syndrome and FIFO endpoints without
changing their function, and the proof keeps them out. 96 endpoints change: the
64 new registers and the 32 ports of bits 61:60.

The cones of the changed endpoints are then cut wherever a net of the new
netlist has the signature of a net that the routed release database still drives
and a SAT proof of the two cones finds them equal. This reuses 478 release nets,
such as the decoded select terms and the selected lane enable of each slot, so
that the ECO copies 527 cells (64 registers and 463 gates) and loads 332 release
nets. Without the reuse it would copy 1,046 cells. A cone stops at register
outputs, input ports, macro outputs and reused nets, which keep their names in
the routed database. The 32 buffers that drove bits 61:60 from the slot's tie
cell lose their load and are removed with any other gate left without one.

Placement, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

Every release cell is locked from the first legalization to the last. An
``east_status`` register and its port buffer start at their port, on the east
edge. A ``slot_status`` register and the other new cells start at the mean
position of what they connect to, where a release net counts by its driver
alone, so the select logic settles between the lane read registers, the select
registers and the slot's registers. Detailed placement then legalizes only the
new cells. Fill and decap cells come out only where a new cell lands, and the
gaps are filled again.

The new registers are the release's scan flop (``SDFHx1``). Each joins the
``clk_core`` leaf net of the nearest crossbar flag register, which is ungated, so
the tree keeps its buffers, places and nets, and only gains 64 sinks on existing
leaves. Each new register joins a ``clk_core`` chain that has a member within 25
um of it, the shortest such chain first. Within that chain it goes ahead of the
member where it adds the least scan wire, and takes that member's scan enable
net. A member that is a synchronizer stage, or follows one, takes no new
register ahead of it, and neither does a member that follows a flop whose output
reaches an output port within three cells, since the scan wire would then load an
``east_data`` path. The nine ``clk_core`` chains run in strips from west to east,
and every new register lies in the eastern half, so the two western chains keep
their 597 and 598 flops and the others grow to 605 to 607. Spreading the
registers evenly over all nine, to 604 or 605, would need scan wires of up to 100
um across the die, for a shift that is two cycles shorter. The other seven chains
are unchanged. The chain list is written again for the shift simulation.

Repair and routing
~~~~~~~~~~~~~~~~~~

The release cells and the release nets that gain no load are marked don't
touch, so slew, setup and hold repair acts on the new cells and nets and on the
release nets that the new cells load, whose drivers it may buffer. The 32 lane
read registers' nets gain 16 to 30 pins each, since every slot selects from
every lane, and the 300 reused release nets gain one to five (two on most). Repair uses the release's
margins. Only nets whose pins changed lose their wires and are routed again, in
one incremental global route and a detailed route. The hand-off views, GDS and
SPEF are then written from the result by the release's finishing scripts.

Budgets
~~~~~~~

The read register to ``slot_status`` path repeats the flag path of the crossbar
class, worst setup slack +127.8 ps at SS in release 1.0, through new select
logic that reads release nets with more loads. ``east_status`` to
its pin is shorter than the worst release path of the east port class,
``east_flags[1]`` of slot 5 at +188.9 ps against the 550 ps output delay, because
the register sits at its pin. ``slot_status`` to ``east_status`` runs 6 to 60 um
across the crossbar and needs no hold buffer unless the two land close together.

The ECO's sign-off goals were set before its first sign-off run, from this plan
and the first dry run of the stage, which copied 1,046 cells: at most 3,000 cells
added (the copied cells, repair buffers, and the fill cells that close the gaps
around new cells), no release cell moved, and at most 2,500 nets routed again
(about 1,050 new nets, the repair buffers' nets, the release nets that gain
loads, 32 port nets, the clock leaves, scan and scan enable nets that gain a pin,
and neighbours that the router moves). The sign-off check counts no fill cell.
The first partial sign-off run of that layout counted 2,646 nets routed again,
above the goal, and the reuse of release nets above brought the count down
instead of the goal going up.

Release 1.2: 1.1 GHz grade
--------------------------

Release 1.2 is a faster grade of release 1.1 for systems whose link PHYs run their
word clock at 1.1 GHz. ``clk_core``, ``clk_rxa`` and ``clk_rxb`` run at 909 ps, and
``clk_cfg`` and scan shift stay at 100 MHz. Function, register map, latencies and
testbench are those of release 1.1, and the outline, ports, pin shapes and pin
order are those of the release 1.1 layout, so the chip swaps views and changes
nothing else. Every target of the specification applies at the new period:
27.3 ps of setup uncertainty, 8 ps of hold uncertainty, crossing bounds of at most
909 ps, and the port budgets unchanged in absolute terms.

Build route
~~~~~~~~~~~

The grade is built from synthesis on, not as an ECO on the release 1.1 database.
Every class with less than about 90 ps of setup margin at 1.0 GHz falls short at
909 ps (next section). Together they hold about 5,600 endpoints, and the limiting
paths are deep logic (a 27-cell read multiplexer and a 24-bit ripple sum) whose
structure only synthesis at the new period can change. An ECO keeps its netlist,
placement and tree, so it could only size and swap thousands of cells in place.
The grade keeps none of those, only the outline and the pins. The patched sources
of release 1.1 are synthesized with the release script at the grade's clocks, and
the release's floorplan, macro, pin and grid stages run unchanged on the new
netlist. They find every object by query and take the outline from the frozen
settings, so the macros, pins and grid come out where release 1.1 has them.
The sign-off configuration holds ports, pins, pin order and outline to the
release 1.1 layout. The grade's settings (``flow/grade_1100.tcl``) change only the
constraints folder, the synthesis effort and the threshold voltages open to
repair. Releases 1.0 and 1.1 build as before.

Synthesis at medium effort left the window check 235.6 ps short by its own
estimate, with ideal clocks, against 217.1 ps at 1.0 GHz for release 1.0, which
layout then closed. At high effort the same sources come out 29.6 ps short, at
the receive time and load number registers of group B, with the window check no
longer among the 20 worst paths and with fewer cells (35,928 against 36,894), so
the grade synthesizes at high effort.

Classes at 909 ps
~~~~~~~~~~~~~~~~~

The same paths at 909 ps lose 91 ps of period and carry 2.7 ps less uncertainty,
so a class margin S at 1.0 GHz becomes about S - 88.3 ps. Margins are those of run
``whole3`` at SS (``runs/worst-paths.rst``).

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 GHz (ps)
     - 909 ps, same layout (ps)
     - Cause
     - Fix
   * - register file and port
     - +31.5
     - -56.8
     - read multiplexer from the decoded ``select[0]`` to ``read_early[0]``, 27 cells
     - synthesis at the new period; SLVT on the decode and the AND4 and AO22 stages; last, an RTL patch that holds ``select`` one-hot (below)
   * - lane read
     - +57.5
     - -30.8
     - window check ``write_pointer + delay + ~local_time``, a 24-bit sum rippling through FAx1 carries, with ``local_time`` reaching 16 lanes through repeaters
     - carry-select sums from synthesis at high effort; SLVT on the carries that still miss
   * - lane write
     - +80.2
     - -8.1
     - CRC syndrome, 13 XOR stages, 11 of 16 cells RVT
     - LVT and SLVT by repair
   * - latency FIFO
     - +86.3
     - -2.0
     - lane pick through two fan-out buffers and the 8-bit ``target - latency`` subtract
     - synthesis and repair buffering
   * - control, time base and resets
     - +126.2
     - +37.9
     - Gray to binary decode of the write pointer, 18 cells
     - none needed
   * - steering crossbar
     - +127.8
     - +39.5
     - select decode and two fan-out buffers into the slot multiplexer
     - none needed
   * - barrier loop
     - +161.6
     - +73.3
     - ``active_bank`` fan-out to the mask multiplexers and the reduce
     - none needed
   * - east ports
     - +188.9
     - +100.6
     - slot flag register through the output buffer, against 550 ps outside
     - none needed

Placement is free inside the frozen outline and pins. The lane buffer field,
the crossbar and the east registers keep their regions, because the macros and
pins that set them do not move.

Budgets at 909 ps
~~~~~~~~~~~~~~~~~

Each budget below is derived once. The margins at 1.0 GHz are those of run
``whole3`` at SS, from its tables or its read-back (``runs/worst-paths.rst``), and
the same paths at 909 ps keep about 88.3 ps less. Every row that touches a RAM
rests on the memories' typical views, with the 218 ps access derated by 10% to
240 ps, and is an estimate.

.. list-table::
   :header-rows: 1

   * - Path
     - Time available at 909 ps
     - Margin at 1.0 GHz (ps)
     - Expected at 909 ps (ps)
   * - read address, ``local_time[6:0] - delay`` to ``raddr_in``
     - 909 ps less the ``lane_read`` offset, 27.3 ps and the RAM's setup
     - +98.7 with an offset of 90 ps (estimate)
     - +10 at the same offset (estimate)
   * - read data, ``rclk`` through the 240 ps access to the lane read register
     - 909 ps plus the ``lane_read`` offset, less 27.3 ps and the flop's setup
     - +671.1 in run ``phys1`` (estimate)
     - about +550 (estimate)
   * - barrier cycle B, schedule RAM output to ``credit[2][3]``
     - 909 ps plus the ``schedule`` lead of about 74 ps after pessimism removal
     - +213.8 in the read-back (estimate)
     - +125 (estimate)
   * - barrier cycle B, ``active_bank`` to ``credit[2][3]``
     - 909 ps
     - +161.6
     - +73
   * - schedule read, cycle A, ``step_index`` to ``addr_in``
     - 909 ps less the ``schedule`` offset, 27.3 ps and the RAM's setup
     - +441.3 in the read-back (estimate)
     - +353 (estimate)
   * - schedule read, host write, ``register_file.select[2]`` to ``we_in``
     - 909 ps less the ``schedule`` offset, 27.3 ps and the RAM's setup
     - +323.2 (estimate)
     - +235 (estimate)
   * - east outputs, 550 ps outside
     - 909 - 550 - 27.3 = 331.7 ps from the mean clock arrival
     - +188.9
     - +100.6
   * - transmit outputs, 450 ps outside
     - 909 - 450 - 27.3 = 431.7 ps
     - +333.2
     - +244.9
   * - west inputs, 400 ps outside
     - 909 - 400 - 27.3 = 481.7 ps, less the flop's setup
     - +370.0
     - +281.7
   * - register port and DMA, 4 ns outside on ``clk_cfg``
     - unchanged, 10 ns period
     - over +333.2, the worst of the north class being ``tx_arrive``
     - unchanged
   * - scan ports, 40% of the chain's period
     - 909 - 363.6 - 27.3 = 518.1 ps in ``func``, 10 ns in ``shift``
     - +256.5
     - +204.6
   * - crossings, ``set_max_delay`` bound
     - 909 ps
     - +186.0 on the 1 ns bound
     - +95

The scan ports keep 40% of their chain's period, so their budget in ``func`` falls
to 363.6 ps with the clock. Every other port keeps its budget in absolute terms.

The ``lane_read`` group aims at the 60 ps that the RAM's hold needs, because a
larger offset spends the read address's margin for data that has over 500 ps to
spare. The aim is a floor, not a bound. The clock tree stage takes the branch
whose arrival comes closest, and release 1.1 realized 54 to 90 ps, so the read
address is budgeted at the 90 ps of lane b5, where it keeps only about +10 ps.
It is a repair path of the stages after the tree. The ``schedule`` group aims at
60 ps plus half the difference between its capture and launch slacks, at most
140 ps. Its launch side, cycle B, keeps about +125 ps, and its worst capture
path, the host write enable, about +235 ps. The chosen branch can miss the aim by
30 to 50 ps, so a realized offset above 150 ps is possible. The clock check after
routing fails on any offset outside 0 to 150 ps.

Offsets and hold
~~~~~~~~~~~~~~~~

The three groups of release 1.1 are derived again by the same clock tree stage
on the grade's tree, with the same rules, so the offsets and the hold that they
spend at FF follow the new tree. An early ``lane_read`` or ``schedule`` clock
spends hold on the paths out of the RAM, whose access is at least 100 ps at FF,
and buys hold on the paths into it, which need 50 ps. The FF hold of the RAM
output paths at each realized offset is taken from the grade's section of
``doc/offsets.rst``. An early
``lane_write`` clock buys hold on the write address and data. SLVT cells go only
on setup paths that repair finds short, and those are long paths, so they take
little from hold. Hold repair at SS and FF runs after every setup repair, with the
release's margins. Each sink's offset with its capture and launch slacks (setup
at SS, hold at FF) is in the grade's section of ``doc/offsets.rst``.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis and placement use LVT and RVT, as in release 1.1. The repair after the
clock tree and on global routes also has the SLVT libraries. Its setup repair
sizes every cell for slack and area together, and its slew and hold repair is
not driven by paths, so SLVT is not held to the paths that miss. Instead every
SLVT cell is named after the fact with the worst setup path through it and that
path's class (``scripts/slvt_paths.py``). The fill takes SLVT fillers beside SLVT
cells, whose implant differs. The limit is 25% of cells. The cell mix check gives
the share, and the sign-off power check gives the leakage that SLVT adds.

Power, IR drop and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification scales the memories to 1.32 mW per lane buffer and 0.55 mW per
schedule RAM, 22.2 mW in all. Sign-off counts the memories from their typical
views, about 114 mW at 1.0 GHz in run ``whole3`` and about 126 mW at 1.1 GHz, so
the block comes to about 146 mW against 132.6 mW. Drop grows with current on the
same grid, from 1.14% to about 1.26%, under the 2% limit, and it is an estimate for
the same reason as in release 1.1. The outline is that of release 1.1, 24,546.9
um2 of core. The grade's netlist at high effort counts 6,101.7 um2 of standard
cells with every flop as its scan twin, against 6,092.3 um2 for release 1.0, so
it starts at 46.03% against 45.99%. The floorplan check holds the starting
utilization to 46% within half a point, which leaves 116 um2 more.

Testbench at 909 ps
~~~~~~~~~~~~~~~~~~~

The grade runs the testbench of release 1.1 unchanged, at the period that
sign-off gives it from the grade's design file (``designs/link_sync_1100.json``).
Two properties of the bench need more than release 1.1's design file gives.

The bench is written in a 1 ps time precision, in which half of 909 ps cannot be
represented, so the core clock ran at 910 ps against a ``clk_cfg`` of 9,090 ps.
The bench schedules its register port work in whole ``clk_cfg`` periods of ten
core cycles, so the barrier run's forced arrivals then slipped by a cycle and it
failed three of its checks. The design file therefore builds the bench at a time
precision of 100 fs, in which both clocks are exact.

The bench also derives ``clk_cfg`` as ten core periods, so at 909 ps it clocks the
register port at 9.09 ns, faster than the 10 ns that the grade signs off.
Sign-off's power check needs a workload whose busiest clock runs at its signed-off
period and whose other clocks are never faster, so no run of the bench alone
can serve it. The grade's bench top is therefore a wrapper
(``tb/link_sync_1100_tb.sv``) that holds the release bench unchanged and, when a
run gives ``+cfg_period_ns``, drives its ``clk_cfg`` from a clock of its own.
Every run of release 1.1 runs through the wrapper as before. A twelfth run,
``test=workload`` with ``+cfg_period_ns=10``, runs the core and receive clocks at
909 ps against ``clk_cfg`` at 10 ns, and it is the power workload. It is the only
run with the two clocks apart. The runs that count ``clk_cfg`` cycles against core
cycles keep the fixed ratio.

RTL patch
~~~~~~~~~

An RTL change is the last lever. It must keep every port's cycle behaviour and
needs a reason from a report. It would go in ``eco/grade_1100_rtl.patch``,
applied by ``make`` to a copy of the release 1.1 sources after the slot status
patch, and the grade's design file, equivalence, X check and bench run would read
that copy. The locked bench must pass on it unchanged. Release 1.1 keeps its own
copy.

Release 1.3: spare cells
------------------------

Release 1.3 is the release 1.2 layout with a fabric of spare cells, so that a
logic fix found after the base layers are made can be built from spares and
metal alone. Function, timing constraints, outline, ports, pin shapes and pin
order are those of release 1.2. The spares go into the free sites of the routed
release 1.2 database. The fill is taken out, the spare groups are placed and
legalised with every release cell locked, their tie nets are routed, and the fill
is put back (``flow/spares.tcl``). No cell of release 1.2 is moved, resized or
removed, and its clock tree, scan chains and routing stay as they are, except
where the router has to move a neighbouring wire for a new pin.

Fixes to serve
~~~~~~~~~~~~~~

The fabric is sized for the fixes that this design is most likely to need, and
each kind of spare is there because one of them needs it.

.. list-table::
   :header-rows: 1

   * - Fix
     - Example in this design
     - Spares it takes
   * - a changed register field or compare
     - a new bit of ``LANE_ENABLE``, a changed window or parity compare
     - a flop, its reset gate (AND2), a two-input multiplexer for the load, XOR2 or XNOR2 and a NAND or NOR to fold the compare
   * - an output held or inverted
     - ``east_valid`` held low while a lane is not aligned, an inverted ``dma_*`` request
     - AND2, NOR2 or NAND2 to hold, an inverter or XOR2 to invert
   * - a flop added to a pipeline stage
     - one more stage on ``tx_arrive`` or on a slot flag
     - a flop, an inverter for its QN output, buffers where hold needs delay
   * - a changed select of the crossbar or the barrier mask
     - a select bit decoded from another register, a mask bit forced
     - the multiplexer, AOI21, OAI21, AOI22 and OAI22, NAND3 and NOR3 for the decode

The kit has no multiplexer cell, and synthesis builds this design's multiplexers
from AO22 and OA22 gates, so the spare multiplexer is an AO22 with one of the
group's inverters on its select. The registers of this design are SDFHx1 scan
flops without a reset pin, and synthesis builds each synchronous reset as a gate
in front of D, so the spare flop is the same SDFHx1 and its reset is the spare
AND2. Every drive is the one that the grade's netlist uses most for the kind. The
fractional drives are left out, as in synthesis, because they crowd pin access.

Group
~~~~~

Every group holds the same cells, so that any fix finds a complete set in the
nearest group.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Area (um2)
   * - inverter
     - ``INVx1_ASAP7_75t_R``
     - 2
     - 0.087
   * - buffer
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - 0.146
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - 0.175
   * - NAND3, NOR3
     - ``NAND3x1``, ``NOR3x1``
     - 1 each
     - 0.321
   * - AOI21, OAI21
     - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 0.233
   * - AOI22, OAI22
     - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 0.292
   * - XOR2, XNOR2
     - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - 0.350
   * - two-input multiplexer
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - 0.131
   * - AND2 (flop reset)
     - ``AND2x2_ASAP7_75t_R``
     - 1
     - 0.087
   * - flop
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - 0.729
   * - tie cell
     - ``TIELOx1_ASAP7_75t_R``
     - 3
     - 0.131
   * - group
     -
     - 21
     - 2.683

All spares are RVT. RVT is the flavor of 81% of the grade's standard cells, so a
spare mostly has the delay of the gates that a fix replaces or extends. The
threshold voltage is set by the base layers and cannot be changed by a metal fix.
SLVT is left out, because the fabric is already near the top of its area range
and because SLVT is held to the paths that need it. A fix on an SLVT path pays for
this: an RVT gate is 1.5 to 1.6 times slower than its SLVT twin at SS, 10 to 18 ps
for each gate that it replaces (NAND2x1 27.0 against 17.0 ps, AO22x1 48.1 against
29.7 ps, at 30 ps of slew and 2 fF).

A group serves one new flop with its load multiplexer, reset gate and read-back
gate (a flop, the AO22, the AND2, both inverters and an AOI21 or NAND2), or one
changed compare or select. A wider change, such as a field of two bits, takes the
second flop of the group and the multiplexer and reset gate of a neighbouring
group, with the longer wire that this costs.

The group holds no clock buffer and no clock gate. A fix that adds a flop clocks
it from an existing leaf buffer of its clock tree, which adds one sink of 0.52 fF.
The registers of this design take their enables through a multiplexer in front
of D, and the tree's 48 clock gates gate whole units, so no fix of the kinds above
needs a new clock gate.

Reach and groups
~~~~~~~~~~~~~~~~

A fix takes its spare from the nearest group, so its signal leaves its register
and comes back over about twice the distance to that group. The reach is set by
the area. With every register within a Manhattan distance of 20 um of a group
centre the design needs 78 groups, 2.94% of the standard-cell area, and with 15 um
it would need 115, 4.3%, above the range that production blocks carry. Every register therefore
lies within 20 um of a group centre (``spare_reach`` in
``flow/spare_settings.tcl``).

The detour is the price of the fix. The router's signal wire carries 0.173 fF/um.
An x1 spare at SS drives 6.4 to 6.7 ps more for each fF (their Liberty tables,
1.44 to 2.88 fF), about 1.1 ps for each um, and a BUFx2 3.7 ps/fF, about 0.64 ps
for each um. A detour of 40 um therefore costs about 45 ps from an x1 spare, and
about 26 ps where a spare buffer drives the long leg. At the largest distance to a
spare of one kind, 28 um by the rule below, the round trip of 56 um costs about
63 ps from an x1 spare, plus 10 to 17 ps at the next stage from the slower edge.
A fix is therefore planned against the slack of its path at SS with a budget of
about 45 ps for each spare stage at the reach, and up to 80 ps at the edge of the
spread. The legaliser places the cells
of a group round its centre, each within 8 um of it (``spare_spread``), so a
register can lie up to 28 um from the nearest spare of one kind. The census
measures that distance for every kind as well.

The groups follow the data flow first (``flow/spare_groups.tcl``). Each stands at
the median place of the registers that it serves, found by name:

.. list-table::
   :header-rows: 1

   * - Groups
     - Registers
     - Count
   * - ``lane_a0_write`` to ``lane_b7_write``
     - each lane receiver and buffer writer, in the channel east of its lane buffer
     - 16
   * - ``lane_a0_read`` to ``lane_b7_read``
     - each lane reader, with its read address and window check
     - 16
   * - ``crossbar_0`` to ``crossbar_3``
     - the slot registers of the crossbar, in four parts from south to north
     - 4
   * - ``barrier``
     - the barrier's flags, credits, step index and release
     - 1
   * - ``schedule``
     - in the 12 um channel between the two schedule RAMs
     - 1
   * - ``register_file_0``, ``register_file_1``
     - the register file, in two parts
     - 2
   * - ``register_port``, ``queue``
     - the register port's core side and the latency FIFO
     - 2
   * - ``east_port_0`` to ``east_port_2``
     - the ``east_*`` output and done input registers
     - 3
   * - ``north_port``
     - the register port's ``clk_cfg`` registers and the ``tx_*`` registers
     - 1

A regular grid of 20 um stands behind them. A grid point gets a group only where
a register lies farther than 20 um from every group before it, and a point over a
macro gives way to the median place of the registers that it serves. A register
that is still beyond the bound gets a group of its own. On the release 1.2
database the script finds 46 groups along the data flow, 31 on the grid and one
of its own, 78 in all, and the farthest register lies 19.4 um from a group centre.

Size
~~~~

The 78 groups hold 1,404 spares and 234 tie cells, 209.3 um2 in all, which is
2.94% of the 7,112.3 um2 of standard cells of release 1.2. Production blocks carry
about 1% to 3%. The figure follows from the group and the reach above, and no
spare is added to reach a size. The spares raise the routed utilization from 51.0%
to 51.9% of the core, and they add their leakage to the power that sign-off reads,
but no current of their own, since none of their inputs switches.

Ties and marking
~~~~~~~~~~~~~~~~

Every spare input is tied low through one of the three tie cells of its group,
each of which serves at most 16 inputs, so that each tie net stays short and
inside its group. A fix frees an input by cutting its wire from the tie net,
without touching a rail. All inputs are tied low, so that one kind of tie cell
serves the group and every spare output rests at a fixed value. The outputs are
left open. The spares and their tie nets are marked not to be touched, the stage
runs after the scan chains are stitched and after the last repair, and the fill
is placed around them, so no spare joins a chain, a repair or the fill.

The spare flop's clock input is tied low with its other inputs. With CLK, D, SE and
SI all held, no node of the flop switches, and nothing in the tree sees it as a
sink, so the clock tree of release 1.2 stays as it is. A fix cuts CLK from the tie
net and joins it to the leaf buffer that clocks the registers it works with, in
the region of the group. The sink adds 0.52 fF to that leaf, and the branch wire to
it, up to 28 um at 0.145 fF/um for a clock wire, adds up to 4.1 fF more. 353 of the
422 leaf buffers that drive registers are BUFx8 LVT cells, which drive 0.82 ps/fF
at SS, so the leaf's other sinks arrive up to about 4 ps later at SS and the new
flop up to about 4 ps after them. The fix's sign-off times every path on that leaf
again. At FF the SDFHx1 gives 35 to 43 ps from clock to QN and
needs at most 8 ps of hold on D, against 8 ps of hold uncertainty, so a path
between flops of one leaf through at least one spare gate meets hold with about
20 ps to spare. Between leaves that differ by more than that, the group's buffers
add 13 to 19 ps each at FF. The scheduled offsets are on the memories' clock pins
only, never on registers. Out of a memory, the 218 ps access of its view covers a
launch up to 150 ps early, and into a memory the early capture makes hold easier.

An RVT cell draws no threshold-voltage layer, and the SLVT layer of an SLVT cell
ends at the cell's boundary, so an RVT spare can abut an SLVT cell. The kit's one
rule on these layers forbids layers of two flavors to overlap. The fill that goes
back after the spares takes fillers of the flavor of the cells beside it, as in
the grade. The legaliser keeps the placement rules, ``check_placement`` runs after
the fill in the stage, and sign-off's DRC reads the result.

Sign-off goals
~~~~~~~~~~~~~~

The spare base is signed off with the limits of the grade at 909 ps
(``signoff/link_sync_1100_spare.toml``). Its ``[frozen]`` table keeps ports, pins,
pin order, outline, placement, clock tree and logic against the release 1.2
layout, with the spares and tie cells (``spare_*``) as the only exception. The
goals were set from this plan before the first sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Reason
   * - cells added
     - at most 1,638
     - the 78 groups of 21 cells
   * - cells removed, resized, moved
     - 0
     - no release cell changes
   * - nets routed again
     - at most 1,000
     - the 234 tie nets, and the release nets that the router moves to reach the new pins; a run of the stage before the first sign-off run met 333 spacing and short violations in its first detailed-route pass, and the bound allows about two moved nets for each of them with a margin

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix is made on a copy of the spare base. Its logic is synthesized from the
fixed RTL and compared with the release netlist. The few cells that change are
mapped onto spares of the nearest groups by kind. On the database each chosen
spare's input is cut from its tie net and joined to the signals of the fix, and
the nets whose pins changed lose their wires and are routed again, with every
cell, the fill and the rest of the wiring left in place. The result is signed off
with ``base_layers`` frozen against the spare base and with the metal and via
layers that the fix must not touch held by ``layers``, so that only the masks of
the others may change. ``make spare-trial`` builds
such a change that keeps the function (``runs/spare-trial.rst``).

Release 1.4: metal-only fix
---------------------------

Release 1.4 adds bit 9 of ``FIFO_STATUS``, FIFO full seen (``doc/interface.rst``),
to the routed release 1.3 layout in metal alone, as a fix found after the base
layers are made is built on a real die. Spare gates and one spare flop of the
release 1.3 fabric are cut from their tie nets and wired into the function. No
cell is added, removed, resized or moved, the fill stays, and only the nets that
the fix changes are routed again. The RTL and bench change as patches in
``eco/metal/`` on top of the release 1.1 patches, and the bench checks the bit in
its runs ``dma`` and ``resets`` (``doc/interface.rst``, Testbench runs).

Logic
~~~~~

The RTL compares the synchronized write pointer with the read pointer in Gray
code. The FIFO holds 16 entries exactly when ``write_gray_seen`` and
``read_pointer_gray`` differ in bits 4 and 3 alone, because Gray coding is linear
over XOR and the Gray code of 16 is ``11000``. Both registers are in the
``clk_cfg`` domain, so the compare adds no crossing. The RTL states the compare
this way so that the routed gates and the RTL agree register for register.

The registers are SDFHx1 with a QN output only, so every tapped register gives
the complement of its value. Spare inputs that a gate does not need stay on their
tie nets. The gates are those of the spare kinds, with ``N`` marking a complement.

.. list-table::
   :header-rows: 1

   * - Net
     - Function
     - Spare cell
   * - ``x4n``, ``x3n``
     - XNOR of write and read Gray bits 4 and 3 (high when equal)
     - XNOR2 of group ``register_file_1``, XNOR2 of group ``north_port``
   * - ``e2``
     - XNOR of bit 2, as OAI21 of the two QN nets and their NAND2
     - NAND2 and OAI21 of ``register_file_1``
   * - ``e1``
     - XOR of write bit 1's QN and the read bit 1 itself
     - XOR2 of ``register_file_1``
   * - ``e0``
     - XNOR of bit 0, as AO22 of both values and both complements
     - two inverters and the AO22 of ``register_file_1``
   * - ``full``
     - NOR3 of NAND3(``e2``, ``e1``, ``e0``), ``x4n`` and ``x3n``
     - NAND3 and NOR3 of ``register_file_1``
   * - ``c``
     - local access to address 1: NAND3 of the address decode, ``port_state[0]`` and ``port_state[1]N``, then an inverter
     - inverter (``port_state[0]``), NAND3 and inverter of ``north_port``
   * - ``w``
     - ``hold_write`` and ``hold_wdata[9]``, NOR2 of their QN nets
     - NOR2 of ``north_port``
   * - ``h``
     - bit kept: AOI21(``c``, ``w``, flop QN), that is ``S`` and not a clearing write
     - AOI21 of ``north_port``
   * - ``y``, ``d``
     - NOR3(``full``, ``h``) with its third input on the tie net, then AOI22 with ``rst_cfg`` on A1 and A2 and ``y`` on B1 and B2, which is the reset gate in front of D
     - NOR3 and AOI22 of ``north_port``
   * - flop
     - ``S``, the bit, clocked by ``clk_cfg``, SE and SI kept on the tie net
     - SDFHx1 ``flop_0`` of ``north_port``
   * - ``rs``, ``rt``
     - ``S`` and not ``rst_cfg``, an OAI22 with the flop's QN on A1 and B1 and ``rst_cfg`` on A2 and B2, then AND2 with ``c``
     - OAI22 and AND2 of ``north_port``
   * - read
     - AO22(``rt``, ``hold_write`` QN, old D, old D) into D of ``cfg_rdata[9]``
     - AO22 of ``north_port``

The flop's next state is ``~rst_cfg & (full | S & ~(c & w))``, and the new D of
``cfg_rdata[9]`` is its old D OR ``c & ~hold_write & S & ~rst_cfg``. The old D is
low whenever ``c`` is high, because bit 9 of ``FIFO_STATUS`` reads zero in
release 1.3, and low in reset, so the OR adds exactly the read of bit 9. The fix
takes 20 gates and one flop, 9 cells of ``register_file_1`` and 12 of
``north_port``. The
pin of every gate is given in ``flow/metal_settings.tcl``, because a pair swapped
on an AO22, AOI22 or OAI22 changes its function.

The control, the flop and the read gates go to ``north_port`` (centre 83.5,
170.8 um), the complete group nearest the registers that they read and drive. The
port state, address, write flag and ``cfg_rdata[9]`` registers lie 5 to 10 um
from its centre. The far ends are ``hold_wdata[9]`` (about 24 um) and the reset
register ``reset_cfg.hold2_n`` (63.3, 155.5 um, about 25 um).

The pointer compare goes to ``register_file_1`` (92.5, 149.5 um), about 13 um from
the ten pointer registers. Groups ``queue`` (88.4, 171.9 um) and ``register_port``
(79.6, 153.5 um) are nearer, but a group with one spare in use no longer counts
as complete, and the fabric must keep every register within 20 um of a complete
group's centre (``Release 1.3: spare cells``). With ``north_port`` in use, taking
``queue`` as well leaves four FIFO registers 20.0 to 21.2 um from a complete
group, and taking ``register_port`` leaves fourteen port registers up to 23.7 um
away. With ``north_port`` and ``register_file_1`` in use the farthest register
stays at 19.4 um, as in release 1.3. These figures come from the spare census
run on the release 1.3 layout with the used spares listed.

Tapped nets
~~~~~~~~~~~

Every net is found from the pins of named registers, never by a net name.

.. list-table::
   :header-rows: 1

   * - Net
     - Found as
   * - write Gray bits 4 to 0
     - QN of ``queue.write_pointer_sync.stage2[4:0]``
   * - read Gray bits 4, 3, 2, 0
     - QN of ``queue.read_pointer_gray[i]``
   * - read Gray bit 1
     - Y of the inverter whose input is QN of ``queue.read_pointer_gray[1]``
   * - address is 1
     - Y of the AND4 whose inputs are QN of ``register_port.hold_address[3:1]`` and the Y of the inverter on QN of ``hold_address[0]``
   * - port state, write flag, data bit 9
     - QN of ``register_port.port_state[1:0]``, ``hold_write`` and ``hold_wdata[9]``
   * - ``rst_cfg``
     - QN of ``reset_cfg.hold2_n``
   * - old D of bit 9
     - the net on D of ``register_port.cfg_rdata[9]``
   * - clock
     - the ``clk_cfg`` leaf net on CLK of ``queue.read_empty``

Two register outputs are taken one gate later. The QN nets of
``read_pointer_gray[1]`` and ``hold_address[2]`` are also the scan hop to a far
register, and their wiring runs on M5 and M6. Routing either net again would change
those layers, so read bit 1 is taken after its inverter, whose net lies on M1 to
M3, and the address bits after the AND4 that decodes address 1, on M1 to M4.
The stage checks the master and the input nets of both cells and stops if either
differs. Every other tapped net lies on M1 to M4 in release 1.3.

Clock and reset
~~~~~~~~~~~~~~~

The flop is clocked from ``clkbuf_leaf_2_clk_cfg``, the leaf of
``FIFO_STATUS`` bit 8 (``queue.read_empty``) and of the read pointers. Its net is
routed on M1 to M4 in release 1.3, unlike leaves 1, 3 and 5, whose nets reach M5
to M7. The leaf drives 24 sinks. The flop adds one SDFHx1 clock pin (about 0.6 fF)
and a few micrometres of M2 and M3, so the leaf's arrival moves well under 1 ps.
In release 1.3 the ``clk_cfg`` sinks of the fix arrive at 40.6 to 41.5 ps at FF
and 67.7 to 68.6 ps at SS, so the flop adds no skew that matters at a 10 ns
period.

The reset is a gate in front of D, as synthesis builds a synchronous reset for
this flop kind: the AOI22 forces D low while ``rst_cfg`` is high. ``rst_cfg``
follows both ``rst_cfg_n`` and ``rst_core_n``. It is high from the second
``clk_cfg`` edge after either asserts, so the bit reads zero from the third, as
bit 8 does. The scan bypass of the reset synchronizer lies ahead of its two hold
flops, so the QN of ``reset_cfg.hold2_n`` is the reset that the cfg logic uses in
every mode.

Layers and masks
~~~~~~~~~~~~~~~~

The changed nets are routed with guides on M2 to M4 and vias V1 to V3, and
reach the cells' pins on M1 (the layers of the release 1.3 trial). The detailed
router keeps the design's own layer range, because a lowered top layer on a
routed database routes every net above it again. Nothing in the router keeps a
neighbour that it moves off M5 to M7, so the check is made after the route: the
wiring of every net is compared layer by layer with release 1.3, sign-off's
``[frozen]`` table holds the base layers and V0, M5 to M9 and V4 to V8, and the
GDS comparison of ``make metal-gds-compare`` names every layer whose shapes
differ. The masks that change are M1 to M4 and V1 to V3.

Timing
~~~~~~

Figures of release 1.3 come from the flow's timer on its routed database. The
``clk_cfg`` period is 10 ns, so setup is never in question inside the domain, and
the table gives hold at FF for every new pair of start and end, with an
estimate of the setup where a bound is tight.

.. list-table::
   :header-rows: 1

   * - Start to end
     - Gates
     - Expected
   * - ``hold_write`` to ``cfg_rdata[9]``, through the AO22
     - 1
     - hold about 40 ps, the shortest new path
   * - ``reset_cfg.hold2_n`` to the flop, through the AOI22 (about 25 um)
     - 1
     - hold about 45 ps
   * - flop to itself, through AOI21, NOR3 and AOI22
     - 3
     - hold over 60 ps
   * - ``hold_write`` and ``hold_wdata[9]`` to the flop
     - 4
     - hold over 70 ps
   * - pointer bits 4 and 3 to the flop
     - 4
     - hold over 70 ps
   * - pointer bits 2 and 0 to the flop
     - 6
     - hold over 90 ps
   * - port state and address decode to the flop
     - 6
     - hold over 90 ps
   * - flop, ``reset_cfg.hold2_n``, port state or address decode to ``cfg_rdata[9]``
     - 3 to 5
     - hold over 60 ps
   * - ``clk_core`` to ``cfg_rdata[9]`` (set_max_delay 909, now through the AO22)
     - old cone and AO22
     - setup 579.7 ps in release 1.3, about 530 ps with the AO22 (48 ps at SS) and its wire
   * - other paths into ``cfg_rdata[9]``
     - old cone and AO22
     - setup 8,530.3 ps in release 1.3, about 8,480 ps, and hold 73.0 ps, more with the AO22

The tapped nets, the old D of ``cfg_rdata[9]`` and the clock leaf lose their wiring
and are routed again whole, with their guides on M2 to M4. Every sink of leaf 2
therefore gets a new arrival, and each tapped net a new delay to its old loads
as well as one to three new x1 inputs. The pointer nets also carry the read
pointer into the core's synchronizer under the 909 ps bound. The run record
therefore compares, before and after at SS and FF, the skew and insertion of
``clk_cfg``, the worst path through each tapped net, and the crossing bounds. The
hold uncertainty is 8 ps, and every new path is expected to keep a margin of at
least 30 ps at FF.

Nets routed again
~~~~~~~~~~~~~~~~~

The fix makes 21 new nets (the outputs of 20 gates and the flop's QN), taps 18
existing nets (16 signal nets, the old D of ``cfg_rdata[9]`` and the clock leaf),
and cuts spare inputs from the 6 tie nets of the two groups, which are routed
again with their remaining loads. That is 45 nets. The release 1.3 trial moved no
neighbouring wire. The bound on nets routed again is set at 90, twice the
count, so that the router may move as many neighbours as it routes nets before
the goal fails. It is a margin, not a proof.

Scan
~~~~

The flop is on no scan chain, because a metal fix cannot stitch it without moving
the chains' order and their own wiring. Its SE and SI stay tied low, and the
chains and their order stay those of release 1.3. Scan therefore neither sets nor
reads the bit. In capture its state is unknown to the pattern generator, which
must treat it as an X source into ``cfg_rdata[9]`` and keep a local read of
address 1 out of capture cycles. The gates that compute ``full``, the clear and
the reset gate are observed only through the flop, and the read gates only while
its state is known, so their faults, about 100 stuck-at faults or 0.04% of the
block's, are untested by ordinary scan patterns. A pattern can set the flop to
zero by holding ``rst_cfg`` over two capture cycles, which would let the read
gates be tested. The bench covers the
function instead, and the chip's tests can reach the bit through the register
port. The scan shift simulation lists the flop as off the chains.

Release 2.0: compact outline
----------------------------

Release 2.0 is the next full mask set of the 1.1 GHz grade. The sources of
release 1.4 (release 1.0 RTL with the patches of ``eco/`` and ``eco/metal/``) are
synthesized again and laid out in a new outline of at most 20,750 um2, 80% of
release 1.2's die, still 1.4 times as tall as wide. Every other target of the
grade stands. The stages, constraints, cells and clock scheme are release 1.2's.
The settings of the release (``flow/compact.tcl``) source the grade's and derive
again each figure that release 1.2 fixed for its own outline. The configuration
is ``signoff/link_sync_compact.toml``.

Size
~~~~

Synthesis of the release 1.4 sources at 909 ps (high effort) gives 36,317 cells
and 10,595.8 um2, of which 5,196.6 um2 are the 18 memories and 5,399.2 um2 are
standard cells. Counted as the scan flops that replace them, the cells take
6,121.9 um2, 32.6 um2 more than at the RTL freeze, which is the FIFO full seen
logic and the grade's stronger synthesis.

Release 1.2 grew from 45.98% starting to 51.0% routed utilization on its core of
24,546.9 um2, which is 1,233 um2 or 20% of its starting cell area, for scan
stitching, the clock trees, port buffers, hold buffers and repair. The spare
fabric of release 1.3 added 209.3 um2 (2.94% of the cell area). The same growth
and spares on the release 1.4 netlist give about 7,560 um2 of cells, and 12,760
um2 with the memories.

Outline
~~~~~~~

The die is the largest on the site grid (0.054 um) and row grid (0.27 um) within
20,750 um2 at a height of 1.4 times the width. Its width is
sqrt(20,750 / 1.4) = 121.74 um, rounded down to 2,254 sites, 121.716 um. Its
height is the most whole rows that keep the area within the bound, 631 rows or
170.370 um. The core keeps release 1.2's margin of 2.16 um below and beside it.
It holds whole pairs of rows, as release 1.0's did, so that its top rail is the
same net as its bottom one. 615 rows would fit, so the odd row goes to the top
margin, which is 2.43 um, and the core has 614 rows.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Release 1.2
     - Release 2.0
   * - die
     - 136.08 x 190.62 um, 25,939.6 um2
     - 121.716 x 170.370 um, 20,736.8 um2 (79.9%)
   * - height over width
     - 1.401
     - 1.3998
   * - core
     - 131.76 x 186.30 um, 24,546.9 um2
     - 117.396 x 165.780 um, 19,461.9 um2
   * - starting utilization
     - 45.98%
     - 58.16%
   * - routed utilization, expected
     - 51.0%
     - about 65%, spares included

The specification's starting utilization of 46% cannot hold in this release. At
46% the cells and memories (11,318.5 um2) would need a core of 24,605 um2, more
than the whole die that the release allows, so the release's own requirement sets
it aside and every other target stands. The floorplan check holds release 2.0 to
58% instead, with the usual half point of tolerance.

The memories and their 2 um halos take 8,573 um2, which leaves about 10,900 um2
of sites. Routed, the other cells are expected to take about 69% of them, against
about 45% in release 1.2. The loss falls mostly on the lane field, whose free area
drops from about 6,700 to 3,650 um2 while the east region keeps about 77% of its
own. Global placement therefore targets a density of 0.72 in place of 0.60, so
that the placer leaves room for the tree, hold buffers and repair without
spreading the lane logic away from its buffers. The lane field's overflow at
global routing is the test of this figure, and the fallback is a narrower field
share with wider channels between the columns.

Memories
~~~~~~~~

The memories keep release 1.2's arrangement, scaled to the smaller core, so the
data still flows from west to east. The 16 lane buffers stand in four rows of
four on the west side, mirrored (MY) so that their M4 pins face east into the
channel that holds each lane's receiver and reader logic. The rows are spread over
the core height at a quarter of it, 41.45 um, which leaves 7.85 um between rows
and 3.92 um above and below the field. Release 1.2 had 12.96 um between rows.
Four rows with gaps of 10 um and halos at both core edges need 168.4 um, more
than the core's 165.78 um, so the widest equal gap is about 9 um with the field
flush against the core edges. The quarter pitch is kept, because the strips above
and below the field carry the input and read logic of the outer rows. The macro
script's own bound is lowered to 6 um, and the floorplan check fails any gap
under 7.5 um, so a row moved by more than a rounding step is caught. Routing
between the rows is judged at global routing (Routing below).
The columns keep the field at 62% of the core width after the 6 um input strip,
16.70 um apart, at x = 10.075, 26.779, 43.483 and 60.187 um, each on the track
phase of 0.139 um modulo 0.144 um that the M4 pins need. The schedule RAMs have
the same pin geometry but stand off that phase (0.054 and 0.110 um), as both
banks of release 1.2 did (0.036 um) without a routing violation at their pins,
since a bank has 75 pins against a lane buffer's 212. The detailed route's
violation count at the bank pins decides.

The two schedule RAMs stand at mid-height just east of the field, bank 0 mirrored
(MY) at x = 76.95 um and bank 1 unmirrored (R0) 12 um further east, so their pins
face each other across the channel that holds the barrier's mask reads, as in
release 1.2. That leaves 13.9 um between bank 1 and the core's east edge. Every
memory keeps its 2 um halo.

Pins
~~~~

The pins keep release 1.2's edges, layers and order, spread evenly from 4 um
inside one corner to 4 um inside the other.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Pitch, release 1.2
     - Pitch, release 2.0
   * - west
     - M4
     - 1,044
     - 0.175 um
     - 0.156 um (3.2 M4 tracks)
   * - east
     - M4
     - 1,059
     - 0.172 um
     - 0.153 um (3.2 M4 tracks)
   * - north
     - M5
     - 121
     - 1.06 um
     - 0.94 um

Every pitch is over three M4 tracks (0.048 um) or many M5 tracks, so each pin
keeps a free track on either side for its access.

Routing
~~~~~~~

Signals stay on M2 to M7. The busiest cut is east to west through a row of the
lane field, where each row's 260 write bits come in from the west pins and its
256 read bits leave towards the crossbar. A register file blocks M1 to M4, so over
a buffer only M6 runs east to west, 525 tracks at the 0.064 um pitch over its
33.6 um. Between two rows the 7.91 um channel has 219 M2, 164 M4 and 123 M6
tracks. With the global router's 25% reduction and the M6 straps the row band
offers about 740 horizontal tracks against a demand of about 600 where the two
buses overlap, against about 990 in release 1.2. Congestion is therefore expected
in the field's middle columns, in the channels between rows, and it is judged
from the congestion map at global routing.

The 1,024 bits of the crossbar output cross the east region's 44.6 um to the east
pins. That region has 1,059 pins on 166 um of edge and about 7,600 horizontal
tracks after the reduction, so it is not expected to bind. The crossbar's slices
and slot registers lie there between the schedule RAMs and the east registers, in
about 80% of release 1.2's area.

Power grid
~~~~~~~~~~

The grid keeps release 1.2's layers, widths and pitches, so it starts at the same
offsets from the core's lower left corner. The M9 straps at 10.8 um give 10 or 11
supply pins of each rail across the 117.4 um core, against 12 and 13 in release
1.2. The drop estimate still assumes that the chip lands on every M9 strap at
most 43 um apart along it. The block's power stays about
145 mW (release 1.3, an estimate on the memories' typical views), while the area
falls to 80%, so the current density rises by about 1.25 times. With the same
strap pitch the static drop at a point scales about with the current density, so
the expected drop is about 1.6% on VDD and 1.45% on VSS, against release 1.3's
1.28% and 1.16%, under the 2% limit. These figures rest on the memories' typical
views and are estimates.

Clock trees and offsets
~~~~~~~~~~~~~~~~~~~~~~~

The trees are built as in release 1.2, with the tree builder bounded to 60 ps of
skew. Its root and leaf sizes stay. The register field is about 10% shorter in
each direction. Most of the insertion is buffer delay, which the outline does not
change, so insertion is expected to fall by 10 to 30 ps on ``clk_core`` and less
on the smaller receive trees. The memory
clock pins are again taken off the tree and hung on early buffers. The tree stage
derives each scheduled offset on the built tree from the setup slack into and out
of the memories, aiming between 60 and 140 ps, so every offset is derived again
for the new distances and none is carried over. The realized offsets differ by
group, as in the earlier releases: the write clocks of the lane buffers come out
at about 20 to 40 ps, the read clocks at 50 to 90 ps and the schedule banks at 60
to 140 ps. A read clock that comes out early takes setup from the read address,
so the setup of every ``raddr_in`` path is read after the tree. The own clock check holds each offset
within 150 ps and reports its per-sink table with its slack on both sides at SS
and FF.

Timing budget
~~~~~~~~~~~~~

The budgets by path class are release 1.2's (Release 1.2, Budgets at 909 ps).
Shorter wires help the classes that cross the die: lane read into the crossbar,
the crossbar and the east ports, and the barrier loop between the schedule RAMs
and the slot registers. They are expected to gain 10 to 20 ps at SS. They take
from hold at FF, where data paths get shorter while the clock's insertion changes
less, so more hold buffers are expected, within the 10% bound. The tighter lane
field may lengthen detours in the channels between rows, so lane write and lane
read are the classes to watch at placement.

Hold buffers, SLVT and repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Repair keeps release 1.2's margins and cells. Release 1.3 had 3.06% of area in
hold buffers and 7.33% of cells in SLVT, well inside the limits of 10% and 25%,
and release 2.0 is expected near those figures.

Spare fabric
~~~~~~~~~~~~

The spares follow release 1.3's rules: 1 to 3% of the standard-cell area, every
register within 20 um of a complete group's centre, and every cell of a group
within 8 um of its centre. The groups and their centres come from release 1.3's
group script, which places 46 groups along the data flow and fills in a grid
behind them where a register is out of reach, about 70 in all. In release 1.3 the
groups went into the free sites of the routed database. At this density that
leaves too little free room near a centre: on the first routed compact layout,
legalisation moved 270 spares over up to 12 rows, and the farthest cell stood
18.3 um from its centre against the rule's 8 um. The spares therefore go in on
the placed database, ahead of the clock tree. Each cell takes the free site
nearest its group's centre, and the design's cells are legalised round them, so
the tree, repair and routing see the spares from the start. The spares then stay
fixed, because the later legalisation of the tree and repair stages carried a few
of them just past 8 um (8.42 um at most, run ``compact2``).

Scan
~~~~

The flop of ``FIFO_STATUS`` bit 9 is an ordinary register of the release 1.4
netlist, so it is swapped for its scan twin and stitched by location like every
other register, on one of the 16 chains. The scan shift simulation flushes every
chain, this flop included.

Figures derived again
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 1.2
     - Release 2.0
   * - ``die_area``, ``core_area``
     - fixed boxes
     - derived from the area bound, the aspect and the grids
   * - core margin at the top
     - 2.16 um
     - 2.43 um (whole pairs of rows)
   * - ``core_utilization``
     - 0.46
     - 0.58
   * - ``lane_row_gap_min``
     - 10 um
     - 6 um (rows at a quarter of the core height, 7.91 um apart)
   * - ``place_density``
     - 0.60
     - 0.72
   * - spare fabric
     - after routing
     - on the placed database
   * - floorplan check's outline, utilization and gap
     - release 1.2's
     - release 2.0's (58%, gap of 7.5 um)
   * - ``thread_count``
     - 4
     - 8, pinned, so the layout repeats

The lane field share (0.62), input strip (6 um), schedule channel (12 um), halos
(2 um), pin margin (4 um), tap distance (25 um), grid pitches and spare reach
(20 um) are rules rather than figures of the old outline, and they stay.

Integration
~~~~~~~~~~~

Release 2.0 is a new footprint, so none of release 1.4's views can stand in for
it. The chip takes a new LEF of 121.716 x 170.370 um with the same 2,224 ports,
on the same edges, layers and order, at the pitches above. The supply pins are
the M9 straps, fewer than before, and the chip's grid must land on each of them
as before. Liberty for both modes at SS, TT and FF, the netlists, SPEF, SDC of
each mode, the GDS and the spare map are made again. ``doc/integration.rst``
gives what changes against release 1.4: footprint, pin positions, power pins,
port timing and power.

Release 2.1: three repairs
--------------------------

Release 2.1 is release 2.0 with three repairs of the latency queue, the register
port and the lane groups, made as ``eco/release21/rtl.patch`` on the release 2.0
sources. The ports and register map are unchanged. The sign-off configuration is
``signoff/link_sync_release21.toml``, which freezes release 2.0's ports, pins and
outline.

Size
~~~~

Synthesis of the release 2.1 sources at 909 ps gives 37,149 cells and
10,711.1 um2, against release 2.0's 36,317 cells and 10,595.8 um2. Counted as the
scan flops that replace them, the standard cells take 6,248.8 um2, 126.9 um2 more
than in release 2.0, so the release starts at 58.81% utilization in the same core
of 19,461.9 um2, against 58.16%. ``flow/release21.tcl`` sets ``core_utilization``
to 0.588, and the floorplan check holds release 2.1 to 58.8% under its own outline
(``scripts/check_floorplan.py``, outline ``release21``). The specification's 46%
stays set aside in the compact outline, as for release 2.0.

DMA requests and the FIFO_DATA read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port takes a ``FIFO_DATA`` read in the cycle after the edge E that
samples ``cfg_req``, and performs and counts it at the second edge after E, when
``cfg_ack`` rises. The words left and the read-side entries therefore include it
only from that edge. In the cycle in which the
port takes such a read it drives ``data_read_taken``, decoded from ``take``,
``cfg_write`` and ``cfg_addr``. The queue raises no request while
``data_read_taken`` or its own read strobe is high. Both are ``clk_cfg`` logic,
and ``cfg_addr`` already feeds ``take_local`` in the same cycle, so the path adds
a few gates to the 5.7 ns that the port's input delay leaves (the 10 ns period
less 4 ns of input delay and 0.3 ns of uncertainty), less the flop's setup. No
flop is added.

FIFO entries
~~~~~~~~~~~~

The 16 entries of 29 bits have no reset, and their clock gates are enabled only
by a write, without the reset term. A read on ``clk_cfg`` can still be performed
at the two edges before the cfg side's own reset acts, while the ``clk_core``
side of the FIFO is already in reset, so the entry that it reads must keep its
word. An entry is read only below the synchronized write pointer, so its value
after power-up is never seen, and the read data stays zero while the FIFO is
empty. The other ``clk_core`` values read on the ``clk_cfg`` side are safe in the
same window. The write pointer and the acknowledge level of the port cross
through two-flop synchronizers, so their reset values reach the ``clk_cfg`` logic
no earlier than its own reset, and the register file's read data has no reset.
No flop is added.

Held result of each lane
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane of a group has three registers on ``clk_core``, loaded in the cycle in
which the queue takes the lane's result (``result_take``):

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Next value
     - Reset
   * - ``held_latency``
     - 8
     - the result's latency, at each take
     - none, read only while ``measurement_held`` is set
   * - ``measurement_held``
     - 1
     - set at a take when the result's number equals the load number and ``reload_waited`` is clear, else cleared, and cleared at every reload (``ask``)
     - group reset
   * - ``reload_waited``
     - 1
     - set at a reload while the lane's result is ready and not yet taken, cleared at a take
     - group reset

A delay write is accepted when, besides the earlier checks, the named lane's
``measurement_held`` is set and its ``held_latency`` equals bits 15:8 of the
write. A reload in the cycle of a take clears the flag, and a take in the cycle
of a reload clears ``reload_waited``, since that result leaves the lane. The 16
lanes add 160 flops.

The latency and load number come from the receiver's result registers on the
receive clock, which hold them from the measurement until the next request, and
that request waits until the result is taken. These registers have no reset, so a
receive reset leaves them as they are. The core loads them only when
``result_take`` is high, which follows from the synchronized result toggle, as the
queue's result word does, so the crossing is qualified and has its own entry in
``signoff/link_sync_release21.toml``. The compare on a delay write reads only
``clk_core`` registers.

Timing
~~~~~~

The new paths have the slack below at 909 ps in the sign-off run ``r21_whole2``,
setup at SS and hold at FF. The worst setup of the block is +36.3 ps, on a lane
write path that the repairs do not touch.

.. list-table::
   :header-rows: 1

   * - Path
     - Setup
     - Hold
   * - ``result_take`` into ``held_latency``, 16 loads a group
     - +273.5 ps
     - +21.9 ps
   * - Load number compare into ``measurement_held``
     - +207.7 ps
     - +22.3 ps
   * - Reload into ``reload_waited``
     - +232.8 ps
     - +20.8 ps
   * - ``DELAY`` write acceptance, with the held latency compare
     - +197.9 ps
     - +19.3 ps
   * - ``cfg_addr`` into the DMA request flops (``clk_cfg``)
     - +5,302.1 ps
     - +25.2 ps

The hold figures are those of the scan inputs of the same flops, which bind there.

