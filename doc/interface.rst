Interface of link_sync
======================

``link_sync`` receives sixteen lanes from the two PHY groups on its west edge and
delivers sixteen aligned slots to the processor array on its east edge. The host
reaches its registers through a request and acknowledge port on the north edge,
and a DMA controller drains the latency results through the same port. This page
gives every port and register, and the outcome wherever two requests meet on one
address or resource. Sizes are given for ``LANES = 16``.

Ports
-----

All ports are ordinary CMOS levels. Lanes 0 to 7 form group A on ``clk_rxa`` and
lanes 8 to 15 form group B on ``clk_rxb``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     - 
     - east
     - Core clock, 1.0 GHz, chip PLL.
   * - ``clk_rxa``
     - in
     - 1
     - 
     - west
     - Word clock of PHY group A, 1.0 GHz, unknown phase to ``clk_core``.
   * - ``clk_rxb``
     - in
     - 1
     - 
     - west
     - Word clock of PHY group B, 1.0 GHz, unknown phase.
   * - ``clk_cfg``
     - in
     - 1
     - 
     - north
     - Board controller clock, 100 MHz, asynchronous.
   * - ``rst_core_n``, ``rst_rxa_n``, ``rst_rxb_n``, ``rst_cfg_n``
     - in
     - 1 each
     - async
     - beside own clock
     - Active-low reset of each domain. Assertion is asynchronous; release is synchronized.
   * - ``rxa_word``
     - in
     - 512
     - ``clk_rxa``
     - west, south half
     - Lane word of lanes 0 to 7, lane *l* at bits ``64l+63:64l``.
   * - ``rxa_valid``
     - in
     - 8
     - ``clk_rxa``
     - west, south half
     - Word strobe of lanes 0 to 7. Low means no word this cycle.
   * - ``rxb_word``, ``rxb_valid``
     - in
     - 512, 8
     - ``clk_rxb``
     - west, north half
     - The same for lanes 8 to 15 (lane 8 at bits 63:0).
   * - ``east_data``
     - out
     - 1024
     - ``clk_core``
     - east
     - Slot words, slot *s* at bits ``64s+63:64s``.
   * - ``east_valid``
     - out
     - 16
     - ``clk_core``
     - east
     - Slot valid, equal to bit 56 of the slot word.
   * - ``east_release``
     - out
     - 1
     - ``clk_core``
     - east
     - One-cycle pulse for each step released.
   * - ``east_done``
     - in
     - 16
     - ``clk_core``
     - east
     - Cluster done, a one-cycle pulse per step and cluster.
   * - ``tx_arrive``, ``tx_parity``
     - out
     - 1, 1
     - ``clk_core``
     - north
     - Local arrival for the transmit block, with the step parity.
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 12, 32
     - ``clk_cfg``
     - north
     - Register request.
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - ``clk_cfg``
     - north
     - Register acknowledge and read data.
   * - ``dma_breq``, ``dma_sreq``, ``dma_lsreq``
     - out
     - 1 each
     - ``clk_cfg``
     - north
     - Burst, single and last-single requests to the DMA controller.
   * - ``dma_clr``
     - in
     - 1
     - ``clk_cfg``
     - north
     - Request clear from the DMA controller, one cycle.
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - shift clocks
     - north
     - Scan shift enable and test mode. Both are low in functional use.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - shift clocks
     - north
     - Scan chains. In functional use ``scan_out`` shows the last flop of each chain and carries no meaning.

Lane word
---------

A lane word carries 56 signal bits and an 8-bit header.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 55:0
     - data
     - Signal bits. In a training word, bits 23:0 hold the sender's time ``T``.
   * - 56
     - valid
     - The word carries signal data for its slot.
   * - 57
     - arrive
     - The sender has arrived at its current step. Counted only with valid.
   * - 58
     - parity
     - The sender's step parity.
   * - 63:59
     - crc
     - CRC-5 over bits 58:0.

The CRC uses the polynomial x^5 + x^2 + 1 with the register preset to all ones.
Bits 58 down to 0 are shifted in, most significant first, and the final register
value, without inversion, is the field (bit 63 is the register's most significant
bit). For one input bit ``d`` the register ``c`` becomes
``{c[3:0], 1'b0} ^ ((c[4] ^ d) ? 5'b00101 : 5'b00000)``.

A word is taken only in a cycle where its ``rxa_valid`` or ``rxb_valid`` bit is
high. A taken word whose CRC field matches is good. A good word with valid low
and arrive high is a training word. A good word with valid and arrive low is
idle.

The delay buffer stores every cycle's word in this form, and the slot carries
bits 59:0 of it to ``east_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Stored field
   * - 55:0
     - data as received
   * - 56
     - valid: word taken, good, valid bit set
   * - 57
     - arrive: as valid, and the arrive bit set
   * - 58
     - parity as received
   * - 59
     - crc error: word taken and CRC field wrong
   * - 63:60
     - zero (on ``east_data`` bits 61:60 carry the slot status)

In a cycle with the strobe low, the stored word is all zeros apart from the data
bits, which are unspecified.

On ``east_data`` the valid, arrive and parity bits of a slot are low while its
lane is not aligned, not enabled, or read out of window. The data bits and bit 59
of such a slot are unspecified, with two exceptions. After a core reset every
slot word is zero until the lane that feeds the slot is enabled. While the lane
that feeds a slot is disabled, the slot's data bits and bit 59 keep their value,
also when ``XBAR_SELECT`` moves the slot to another disabled lane.
``east_valid[s]`` equals ``east_data[64s+56]``.

Slot status
-----------

From release 1.1, bits 61:60 of each slot word carry the status of the lane
that feeds the slot, so that the processor array can tell a live slot that
carries an idle word from a slot whose lane gives it nothing. Release 1.0
drives zero on bits 63:60.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - High when
   * - 60
     - live
     - The lane that feeds the slot is enabled and aligned, and its read for this cycle was in window, whatever the word holds. Live is high exactly when bits 58:56 of the slot pass unmasked.
   * - 61
     - window miss
     - That lane is enabled and aligned, but its read for this cycle was out of window.
   * - 63:62
     - zero
     -

Both bits belong to the word of the same cycle and leave with it (Slot
timing). They are low while the lane that feeds the slot is
disabled or not aligned, and at most one of them is high. They follow
``XBAR_SELECT`` exactly as the word does, and after a core reset they are zero
until the lane that feeds the slot is enabled and then aligned. ``east_valid``
is unchanged.

Live says that the slot's header was read, not what the lane sent. With live
high and valid low, the slot carries an idle word, a training word (arrive
high), a word with a CRC error (bit 59 high), or the stored zeros of a cycle in
which the lane's strobe was low. The last cannot be told apart from an idle word
of parity 0, because the delay buffer stores no taken bit.
With live low the slot carries nothing, and window miss says whether its lane was
read out of window.

Slot timing
-----------

A word that its sender sent at sender time ``T`` (the time in a training word,
and one more for each following word of that lane) is on ``east_data`` in the
``clk_core`` cycle in which ``local_time`` equals ``T + L + DELAY[lane] + 4``,
once the lane is aligned. ``L`` is bits 15:8 of the accepted ``DELAY`` write, and
the 4 is the read pipeline (address, RAM, crossbar, output register). When the
result word is written back unchanged and ``TARGET`` has not changed since the
queue took the result, ``DELAY`` is ``TARGET - L`` and the word leaves at
``T + TARGET + 4``. All slots aligned that way in one cycle carry words with
equal ``T + TARGET``. Bits 63:62 of every slot word are zero (bits 63:60 in release 1.0).

Register port
-------------

The port uses a four-phase handshake on ``clk_cfg``. The host raises ``cfg_req``
with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable. The block performs the
access and raises ``cfg_ack``, with ``cfg_rdata`` valid for a read. The host then
lowers ``cfg_req``, and the block lowers ``cfg_ack`` in a following cycle.
``cfg_rdata`` is zero while ``cfg_ack`` is low and for a write.

A request is taken only when ``cfg_req`` has been low in at least one ``clk_cfg``
cycle since the previous request was taken. The host must hold ``cfg_req`` low
while it resets the block, because the register that holds this rule has no
reset. An access to a core register, or to an unused address outside ``0x060``
to ``0x06F``, takes about 3 core cycles and 4 to 6 ``clk_cfg`` cycles. Accesses
to the FIFO and DMA registers (``0x060`` to ``0x06F``) are served on ``clk_cfg``
and take 2 cycles. The ``clk_cfg`` cycles count from the edge that first samples
``cfg_req`` high to the edge that raises ``cfg_ack``.

Addresses count 32-bit words. Unused addresses read zero and ignore writes, and
reads of the write-only registers (``REALIGN``, ``BARRIER_CMD``,
``FORCE_ARRIVE``) return zero. Every register except ``SCHEDULE`` resets with
``rst_core_n``, and those marked cfg also reset with ``rst_cfg_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4C530001``
     - Block identifier and version.
   * - ``0x001``
     - ``LANE_ENABLE``
     - RW
     - 0
     - [15:0] lane enable.
   * - ``0x002``
     - ``TIME``
     - RW
     - 0
     - [23:0] ``local_time``. A write loads it and reloads both groups.
   * - ``0x003``
     - ``REALIGN``
     - WO
     - 
     - [0] reload group A, [1] reload group B.
   * - ``0x004``
     - ``TRAIN``
     - RW
     - 0
     - Write [15:0]: request a measurement on each lane named. Read [15:0]: lanes whose measurement is not yet queued.
   * - ``0x005``
     - ``GROUP_STATUS``
     - RO
     - 0
     - [7:0] load number of group A, [15:8] of group B, [16] group A settled, [17] group B settled.
   * - ``0x006``
     - ``LANE_STATUS``
     - RO
     - 0
     - [15:0] lane aligned.
   * - ``0x007``
     - ``LANE_ERRORS``
     - RW1C
     - 0
     - [15:0] read out of window (judged as in ``ERROR_COUNT``), [31:16] delay write refused. Sticky.
   * - ``0x010``
     - ``BARRIER_CMD``
     - WO
     - 
     - [1:0]: 1 start, 2 abort, 3 clear credits. 0 does nothing.
   * - ``0x011``
     - ``BARRIER_STATUS``
     - RO
     - 0
     - [0] running, [1] active bank, [2] swap armed, [3] halt armed, [15:8] step index, [31:16] repetition.
   * - ``0x012``
     - ``SWAP_AT``
     - RW
     - 0
     - [15:0] repetition. A write arms a swap at the end of that repetition. Read gives the last accepted value.
   * - ``0x013``
     - ``HALT_AT``
     - RW
     - 0
     - [15:0] repetition. A write arms a halt at the end of that repetition. Read gives the last accepted value.
   * - ``0x014``
     - ``SCHED_LENGTH``
     - RW
     - 0
     - [7:0] steps minus one of the inactive bank. Refused while a swap is armed.
   * - ``0x015``
     - ``WAIT_FLAGS``
     - RO
     - 0
     - [15:0] slots and [31:16] clusters that the current step's mask names and whose flag was clear in the latest cycle B. Zero while idle. It is registered in each cycle B, so it reads zero from a release until the next step's first cycle B.
   * - ``0x016``
     - ``FORCE_ARRIVE``
     - WO
     - 
     - [15:0] slots, [31:16] clusters. Adds one to the credit of each named.
   * - ``0x017``
     - ``BARRIER_ERRORS``
     - RW1C
     - 0
     - [15:0] parity error per slot, [16] command refused, [17] schedule write refused, [18] swap or halt refused. Sticky.
   * - ``0x018``
     - ``CREDIT_OVERFLOW``
     - RW1C
     - 0
     - [15:0] slots, [31:16] clusters whose credit held at a bound. Sticky.
   * - ``0x019``
     - ``RELEASE_COUNT``
     - RO
     - 0
     - [31:0] releases since core reset.
   * - ``0x020`` + lane
     - ``ERROR_COUNT``
     - RO, write clears
     - 0
     - [15:0] words read with a CRC error, [31:16] reads out of window. Both count only reads of an aligned lane, a CRC error only when the read is in window, and both saturate. A read is judged by its lane's alignment in the cycle of its address, while the slot masks by ``LANE_ENABLE`` two cycles later, so up to three reads around the write that disables a lane can count although their slot shows them masked.
   * - ``0x030`` + lane
     - ``TARGET``
     - RW
     - 0
     - [7:0] compiled latency of the lane.
   * - ``0x040`` + slot
     - ``XBAR_SELECT``
     - RW
     - slot
     - [3:0] physical lane that feeds the slot.
   * - ``0x050`` + lane
     - ``DELAY``
     - RW
     - 0
     - Write: a result word (below). Read: [7:0] delay, [21] delay accepted under the current load number, [31:24] that load number while [21] is set, else zero.
   * - ``0x060``
     - ``FIFO_DATA``
     - RO, cfg
     - 
     - Read takes the oldest result word. Zero when empty.
   * - ``0x061``
     - ``FIFO_STATUS``
     - RW1C, cfg
     - 0
     - [4:0] entries, [8] read while empty, [9] FIFO full seen (release 1.4). Bits 8 and 9 are sticky, and a write of 1 clears each.
   * - ``0x062``
     - ``DMA_CTRL``
     - RW, cfg
     - 0
     - [1:0] burst (0: 1, 1: 4, 2: 8, 3: 16 words), [27:16] transfer length. Read gives the burst code, [27:16] the words left, [31] active, high while words are left.
   * - ``0x100`` + step
     - ``SCHEDULE``
     - RW
     - not reset
     - Word of the inactive bank: [15:0] arrive mask (slots), [31:16] done mask (clusters). The banks keep their words through a core reset and are unknown after power-up.

Result word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - delay, ``TARGET - L`` modulo 256
   * - 15:8
     - ``L``, the measured latency, held at 255 when larger
   * - 19:16
     - lane
   * - 20
     - out of range: ``TARGET - L`` lies outside 12 to 116
   * - 21
     - one, which marks a result
   * - 23:22
     - zero
   * - 31:24
     - load number of the lane's group when it was measured

Each lane holds its latest result taken by the queue, as long as that result
carries the group's current load number and no reload or reset of the group has
come since it was taken. A result that was still waiting in its lane behind a full
FIFO when the group reloaded is never held. A write to ``DELAY`` is accepted when
the lane holds a result, bits 15:8 equal that result's latency, bits 31:24 equal
the group's current load number, bit 20 is zero and bits 7:0 lie from 12 to 116.
Otherwise it changes nothing and sets the lane's refused bit in ``LANE_ERRORS``.
A result from before a reload is therefore refused however many reloads have
passed, and after a reload the lane must be measured again. The host normally
writes the result word back unchanged, and it may change bits 7:0.

FIFO full seen
--------------

From release 1.4, bit 9 of ``FIFO_STATUS`` records that the FIFO has been full
since the host last cleared it, so that a host that reads the FIFO late can tell
that lanes waited behind it. Releases 1.0 to 1.3 read zero in bit 9.

The bit is set at the ``clk_cfg`` edge that follows any cycle in which bits 4:0
read 16. It stays set until a write to ``FIFO_STATUS`` with bit 9 high. A write
with bit 9 low leaves it as it is. It resets with bit 8, so ``rst_cfg_n`` and
``rst_core_n`` each clear it. The bit is set whatever the cause of the full FIFO,
and a DMA transfer in progress neither sets nor clears it.

DMA requests
------------

Writing ``DMA_CTRL`` with a length ``N`` of 1 or more starts a transfer of ``N``
words with burst size ``B``, and a length of 0 stops the transfer. An access to
``FIFO_DATA`` or ``DMA_CTRL`` is taken at the ``clk_cfg`` edge E that samples its
``cfg_req`` high with the port idle, and it is performed at E+2, the edge at which
``cfg_ack`` rises. A read of ``FIFO_DATA`` is counted at E+2. A write of
``DMA_CTRL`` replaces a transfer in progress and drops every request at E+2,
including one that would be raised at that edge, without a clear.

At most one request is high. A request is raised only when none is high, when
``dma_clr`` is low, when no read of ``FIFO_DATA`` is taken and not yet counted (at
E+1 and E+2), and when the FIFO holds enough words:

.. list-table::
   :header-rows: 1

   * - Words left
     - FIFO entries
     - Request
   * - more than ``B``
     - ``B`` or more
     - ``dma_breq``
   * - 2 to ``B``
     - 1 or more
     - ``dma_sreq``
   * - 1
     - 1 or more
     - ``dma_lsreq``

A request stays high until ``dma_clr`` is sampled high and is low in the next
cycle. Only reads of ``FIFO_DATA`` that take an entry count against the words
left. Every transfer therefore ends on exactly one ``dma_lsreq``, provided that
each clear is sampled no earlier than the edge that takes the request's last read. For example,
16 results at burst 4 give three burst requests, three single requests and one
last-single request.

While ``DMA_CTRL`` bit 31 is set, only the DMA controller may read ``FIFO_DATA``.
A request decided at the edge E of another reader's ``FIFO_DATA`` read is not held
back, so that read can take the word that the request was raised for, and the
controller's read then finds the FIFO empty. It returns zero, is not counted and
sets ``FIFO_STATUS`` bit 8.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``XBAR_SELECT`` written while its slot carries traffic
     - The select changes at one core edge. Every slot word comes whole from the old or the new lane.
   * - ``DELAY`` written with a new value while the lane is aligned
     - The read address moves at one core edge, so the slot can repeat or skip words once. The lane stays aligned. The host disables the lane first if that matters.
   * - ``DELAY`` written while a reload of its group is pending
     - Refused, because the result carries the old load number.
   * - ``DELAY`` write performed at the core edge that takes a new result of the same lane
     - The write is judged against the result that the lane held before that edge. The new result is held from that edge on.
   * - Result taken at the core edge at which a receive reset of its group (``rst_rxa_n`` or ``rst_rxb_n``) reaches the core
     - The result enters the FIFO with the latency, lane and load number of its measurement, because the receiver's result registers have no reset. It is not held, so a ``DELAY`` write of it is refused.
   * - ``TIME`` written while lanes are aligned
     - The read made in the first cycle after the write uses the new ``local_time`` with the lanes' old delays, so that slot word can repeat or skip, or be read out of window and count as an error. The reload then ends their alignment.
   * - ``SCHEDULE`` or ``SCHED_LENGTH`` written while a swap is armed
     - Refused, with the schedule-write bit (17) set in ``BARRIER_ERRORS``.
   * - ``SWAP_AT`` or ``HALT_AT`` naming a repetition already passed, or written while idle
     - Refused, with bit 18 set. Nothing is armed.
   * - Swap and halt armed for the same repetition
     - Both act at its end. The new bank becomes active and the barrier goes idle.
   * - Start, or clear credits, while running
     - Refused, with bit 16 set.
   * - Arrive word and release in one cycle
     - Both count. The credit keeps its value.
   * - ``FORCE_ARRIVE`` bit and arrive word in one cycle
     - Both count, so the credit rises by two.
   * - Clear credits and an arrive word in one cycle
     - The clear wins, so the credit is zero. The word's parity is still checked, against ``p`` and the credit before the clear.
   * - Abort in the cycle in which a step's done mask is first met
     - No ``tx_arrive`` follows.
   * - ``SCHEDULE`` read in the cycle of a swap
     - It reads the bank that is inactive in the cycle the access reaches the barrier. In the release cycle that swaps, that is still the armed bank, which becomes active at the next edge, just as a write in that cycle is refused because the swap is still armed.
   * - ``SWAP_AT`` or ``HALT_AT`` written while already armed
     - The new repetition replaces the armed one, if it is not passed.
   * - ``SWAP_AT`` or ``HALT_AT`` written in the cycle a halt acts
     - Refused.
   * - ``SWAP_AT`` or ``HALT_AT`` naming the current repetition and acting in the cycle of its last release
     - Refused, with bit 18 set.
   * - Clearing write to ``LANE_ERRORS``, ``BARRIER_ERRORS`` or ``CREDIT_OVERFLOW`` in the cycle that sets one of its bits
     - The bit stays set.
   * - ``ERROR_COUNT`` written in the cycle of a count
     - Both fields read zero after the write, and that count is lost.
   * - FIFO push and pop in one cycle
     - Both happen. The pop takes the oldest entry, which is never the one being pushed into an empty FIFO.
   * - FIFO full when a result is ready
     - The result waits in its lane. Nothing is lost, and later results of other lanes wait behind it in lane order.
   * - ``FIFO_STATUS`` written with bit 9 high in a cycle in which the FIFO holds 16 entries
     - The bit stays set, because the set wins. No entry can leave the FIFO in that cycle, since only a read of ``FIFO_DATA`` on the same port takes one, so the FIFO still holds 16 at the next edge.
   * - ``FIFO_STATUS`` read in the first cycle in which the FIFO holds 16 entries
     - Bits 4:0 read 16 and bit 9 reads its value from before that cycle. The bit is set at the next edge.
   * - ``DMA_CTRL`` write performed at the edge at which a request would be raised
     - The write wins. No request is high after that edge, and the first request of the new transfer is decided at the next edge or later.
   * - ``dma_clr`` in the cycle a new result enters the FIFO
     - The request drops. The new entry counts from the next decision.
   * - ``dma_clr`` sampled at the edge E that takes the request's last read of ``FIFO_DATA``, or at E+1 or E+2
     - The request drops at the edge that samples the clear. No request is raised at E+1 or E+2, and the next one is decided at E+3 or later from the count that includes the read.
   * - Result waiting in its lane behind a full FIFO while its group reloads
     - The result enters the FIFO once there is room, with its load number, and a ``DELAY`` write of it is refused whatever that number is.
   * - Two training requests for one lane before its result is queued
     - They merge into one measurement.
   * - Register access in flight when either ``rst_core_n`` or ``rst_cfg_n`` asserts
     - An access that completes in the first two ``clk_cfg`` edges after the assertion can still be acknowledged, because the reset reaches the port logic through two timed flops. A read acknowledged then returns what it returns without the reset, and a read of ``FIFO_DATA`` the oldest result word, because the FIFO entries have no reset. Any later one is never acknowledged, and the host lowers ``cfg_req`` and repeats it. A core register access that already reached the core when ``rst_cfg_n`` alone asserts may take effect. A reset that falls at the edge that takes the access can give either outcome: the access is acknowledged as above, a ``FIFO_DATA`` read with the oldest result word, or it is not acknowledged.
   * - Request raised in the first ``clk_cfg`` cycle after a reset ends
     - Performed once the block has left reset. ``cfg_ack`` stays low until then.

Resets
------

Each reset clears its synchronizers at once, without a clock. Both its assertion
and its release then reach the logic through two more flops on each clock that it
affects, so the logic enters reset two edges after the input falls and leaves it
two to four edges after the input rises. A reset of one domain
also resets both sides of every crossing into or out of that domain.

Every reset input must be held low for at least four cycles of the slowest clock
that it resets. That is 40 ns (four ``clk_cfg`` cycles) for ``rst_core_n`` and
``rst_cfg_n``, and 4 ns for ``rst_rxa_n`` and ``rst_rxb_n``, whose logic runs on
``clk_core`` and the group's own receive clock, both at 1 GHz. A shorter pulse on
``rst_cfg_n`` can let the ``clk_core`` side of the FIFO leave reset before the
``clk_cfg`` side enters it. Results waiting in their lanes are then written from
entry 0 on while a ``FIFO_DATA`` read in flight still sees the old write pointer,
so that read can return a new result in place of the oldest one, and the new
result is read a second time after the reset. The outcomes on this page assume
pulses of at least that length.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Outcome
   * - ``rst_core_n``
     - Every register returns to its reset value. ``local_time`` is 0, the barrier is idle with zero credits and parity, the FIFO is empty, the DMA transfer stops, and every lane is unaligned. The receive groups and the cfg side of the port are reset with it. After the release both groups are reloaded, so the load numbers become 1.
   * - ``rst_rxa_n`` or ``rst_rxb_n``
     - That group's receivers and the core side of its crossings are reset. Its lanes become unaligned, and their pending requests are dropped with their measurements, so ``TRAIN`` reads zero for those lanes. A ``TRAIN`` write that names a lane of the group while it is in reset is dropped. A reload of the group follows the release. The load number is kept and increases with the reload. The other group, the barrier and the FIFO run on.
   * - ``rst_cfg_n``
     - The register port, the FIFO on both sides and the DMA logic are reset. Queued results are lost and requests drop. Core registers, the lanes and the barrier run on.

While a domain behind a port is in reset, the port takes nothing. ``cfg_ack``
and the DMA requests fall within three ``clk_cfg`` edges after ``rst_cfg_n`` or
``rst_core_n`` falls, and stay low while either holds the port in reset. Lane words are ignored while their group is in reset, and
``east_done`` is ignored while the core is in reset.

Testbench runs
--------------

The testbench selects one run with ``+test=NAME``. The table names the run that
drives each collision and bound of this page and checks its outcome. Every
collision is driven except the seven that the table lists as not driven. Four
more are driven, but part or all of their outcome is not checked, and the table
says which part. The testbench of release 1.1, which ``make eco-src`` patches from the released one, adds run ``status`` and the slot status checks.
The testbench of release 1.4 (``make metal-src``) adds the checks of ``FIFO_STATUS``
bit 9 to runs ``dma``, ``resets`` and ``registers``. The testbench of release 2.1
(``make release21-src``) adds the last eight cases of the table to runs ``dma``,
``resets``, ``errors`` and ``registers``. Whether the set or a clearing
write wins in one cycle cannot be seen at the ports, since the FIFO still holds 16
entries at the next edge either way. The bench drives that collision and checks its
outcome, and the reference model's tests check the rule cycle by cycle.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
   * - Release 1.1 slot status: bits 63:62 zero, never both status bits high, live exactly when bits 58:56 pass, a live word is the word of ``T + TARGET + 4``
     - every run of the release 1.1 testbench
   * - Live slot with an idle word, and with a strobe-low cycle
     - ``status``
   * - Disabled lane after reset, beside running lanes, and enabled again
     - ``status``
   * - Lane enabled before training, and after a receive reset
     - ``status``
   * - Read too early (``d`` below 1) and too late (``d`` above 120), window miss high
     - ``status``, ``errors``, ``window``
   * - ``XBAR_SELECT`` moved while running, between window miss and live lanes, live and live, disabled and live
     - ``status``, ``registers``
   * - Receive reset and core reset in mid-traffic, ``LANE_ENABLE`` written in the first ``clk_cfg`` cycle after the core reset
     - ``status``
   * - Slot timing, ``local_time`` exactly ``T + TARGET + 4``
     - every run
   * - Read window, ``d`` = 120 in window and 121 out, lower end at ``d`` = 1
     - ``window``
   * - ``ERROR_COUNT`` saturation of both fields
     - ``window``
   * - ``L`` held at 255, result and ``DELAY`` range 12 to 116
     - ``errors``, ``sweep``
   * - Credit held at a bound
     - ``barrier``
   * - Transfer length above 2,047 words
     - ``dma``
   * - ``XBAR_SELECT`` written while its slot carries traffic
     - ``registers``
   * - ``DELAY`` written with a new value while the lane is aligned
     - ``registers``
   * - ``DELAY`` written while a reload of its group is pending
     - ``errors``
   * - ``TIME`` written while lanes are aligned
     - ``registers``, which writes ``TIME`` with every lane aligned and checks that the reload ends their alignment. The read of the first cycle after the write is not checked. The slot check treats the lanes as unaligned from before the write, and no ``ERROR_COUNT`` or ``LANE_ERRORS`` read follows.
   * - ``DELAY`` write performed at the core edge that takes a new result of the same lane
     - not driven
   * - Result taken at the core edge at which a receive reset of its group reaches the core
     - not driven
   * - ``SCHEDULE`` or ``SCHED_LENGTH`` written while a swap is armed
     - ``schedule``
   * - ``SWAP_AT`` or ``HALT_AT`` naming a passed repetition, or written while idle
     - ``schedule``
   * - Swap and halt armed for the same repetition
     - ``schedule``
   * - Start, or clear credits, while running
     - ``schedule``
   * - Arrive word and release in one cycle
     - ``barrier``
   * - ``FORCE_ARRIVE`` bit and arrive word in one cycle
     - ``barrier``
   * - Clear credits and an arrive word in one cycle
     - ``barrier``, for the credit only. The parity of the word is not checked, because the run never reads ``BARRIER_ERRORS`` there.
   * - Abort in the cycle in which a step's done mask is first met
     - not driven
   * - ``SCHEDULE`` read in the cycle of a swap
     - ``schedule``
   * - ``SWAP_AT`` or ``HALT_AT`` written while already armed
     - ``schedule``
   * - ``SWAP_AT`` or ``HALT_AT`` written in the cycle a halt acts
     - ``schedule``
   * - ``SWAP_AT`` or ``HALT_AT`` naming the current repetition and acting in the cycle of its last release
     - not driven
   * - Clearing write to ``LANE_ERRORS`` in a cycle that sets one of its bits
     - ``status``, not checked. The write clears bits 15:0 while reads out of window set them in every cycle, so the bit reads set afterwards whichever wins.
   * - Clearing write to ``BARRIER_ERRORS`` or ``CREDIT_OVERFLOW`` in a cycle that sets one of its bits
     - not driven
   * - ``ERROR_COUNT`` written in the cycle of a count
     - ``window``, which clears the count of a lane that counts in every cycle and checks that counting starts again. That the count of the write's own cycle is lost is not checked.
   * - FIFO push and pop in one cycle
     - ``dma``
   * - FIFO full when a result is ready
     - ``dma``
   * - FIFO full seen (``FIFO_STATUS`` bit 9) set by a full FIFO, kept after the FIFO drains, after a write with bit 9 low and after a write of bit 9 to ``DMA_CTRL``, cleared by a write with bit 9 high
     - ``dma``
   * - FIFO full seen set by a FIFO that fills during a DMA transfer, and kept while the transfer drains it
     - ``dma``
   * - ``FIFO_STATUS`` written with bit 9 high in a cycle in which the FIFO holds 16 entries
     - ``dma``
   * - ``FIFO_STATUS`` read in the first cycle in which the FIFO holds 16 entries
     - ``dma``
   * - FIFO full seen cleared by ``rst_cfg_n`` and by ``rst_core_n`` alone in mid-traffic, and ``FIFO_STATUS`` read in the first ``clk_cfg`` cycle after each
     - ``resets``
   * - ``DMA_CTRL`` write performed at the edge at which a request would be raised
     - not driven
   * - ``dma_clr`` in the cycle a new result enters the FIFO
     - ``dma``
   * - Two training requests for one lane before its result is queued
     - ``dma``
   * - Register access in flight when ``rst_core_n`` or ``rst_cfg_n`` asserts
     - ``resets``
   * - Request raised in the first ``clk_cfg`` cycle after a reset ends
     - ``resets``
   * - Each reset alone, in mid-traffic
     - ``resets``, ``realign``
   * - ``TRAIN`` write that names a lane of a group in receive reset
     - not driven
   * - ``dma_clr`` at the edge that takes the last read of a request, one edge later, and two or three edges later, at burst 1 and 4
     - ``dma``
   * - ``FIFO_DATA`` read caught by ``rst_cfg_n`` or ``rst_core_n`` alone, the reset asserted at each eighth of a ``clk_cfg`` cycle from the edge that takes the read to seven eighths after the next edge, and a ``FIFO_DATA`` read in the first ``clk_cfg`` cycle after each reset
     - ``resets``
   * - A result held in the FIFO through one reload and through 256 reloads, then written to ``DELAY``, and a fresh result after them
     - ``errors``
   * - A result that waits in its lane behind a full FIFO through one reload and through 256 reloads, then written to ``DELAY``
     - ``errors``
   * - Two results of one lane under one load with different latencies, the older written before and after the newer
     - ``errors``
   * - A lane's result written to ``DELAY`` while its next result waits in the lane behind a full FIFO, and again after that result has entered the FIFO
     - ``errors``
   * - ``DELAY`` written while the lane of the same number in the other group holds a result with the same latency and load number
     - ``errors``
   * - Lane measured again after a reload and its delay accepted before the group settles, valid from the settle time on
     - ``registers``
