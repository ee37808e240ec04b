Release 2.1 tests
=================

The release 2.1 testbench is the release 1.4 testbench with
``eco/release21/tb.patch``. It adds the tests below, each written from
``doc/interface.rst`` and ``doc/plan.rst`` and checked at the ports and
registers, beside the existing scoreboards and monitors. The first three were
written against the release 2.0 sources, and the section "Bench on the repaired
sources" gives the rest:

- Run ``dma`` serves seven transfers by hand, with ``dma_clr`` high at the edge
  that takes the last ``FIFO_DATA`` read of each request, one edge later, and two
  or three edges later, at burst 1 (2 words) and burst 4 (5 words). The FIFO
  holds exactly the words of the transfer. Every request must match the words
  still to read, the transfer must end on exactly one ``dma_lsreq``, and every
  word read must be a result, with bit 8 of ``FIFO_STATUS`` still clear.
- Run ``resets`` takes a ``FIFO_DATA`` read with two results in the FIFO and
  asserts ``rst_cfg_n``, then ``rst_core_n``, at each eighth of a ``clk_cfg``
  cycle from the edge that takes the read to 15/8 cycle after it (16 points
  each, every point 0.3 core cycle after its eighth, so that none falls on a clock
  edge). An acknowledge must carry the oldest
  result, and a ``FIFO_DATA`` read raised in the first cycle after the reset must
  read zero.
- Run ``errors`` holds a result of lane 0 in the FIFO through 1 and then 256
  writes of ``TIME``, each followed by a wait until both groups are settled under
  the new load numbers. The result is then read and written back to ``DELAY``. It
  must be refused, with bit 16 of ``LANE_ERRORS`` set and ``DELAY`` keeping its
  delay with bit 21 clear. A fresh result must then be accepted.

The twelve runs stay the twelve of ``designs/link_sync_release21.json``.

Runs on release 2.0
-------------------

Both commands ran on commit ``79e743d``, where ``eco/release21/`` holds only the
testbench patch, so the sources are those of release 2.0. The sign-off run already
had the three rows that commit ``5d11d3b`` adds to ``signoff/pending``:

.. code-block:: text

   make release21-src && make bench-release21 BENCH_THREADS=4
   signoff run signoff/link_sync_release21.toml --only lock,design,bench --out build/signoff/tb_bench -j 4

Runs ``dma``, ``resets`` and ``errors`` fail with their new tests. The other nine
runs pass, and so do lock and design. Each failing run gave the same lines when
run alone, and Verilator gave the same lines as the four-state simulator. With
those rows, sign-off reads ``OPEN  bench  15 of 18
items passed``.

In ``dma`` the clear at the edge of the last read, or one edge later, fails at
both bursts. The clears two and three edges later pass. The request after the
clear is decided from the words left before the read was counted, so one request
too many follows, and it reads an empty FIFO:

.. code-block:: text

   BENCH FAIL t=382830000 cycle=42115 dma: DMA request 1 where the model expects 3
   BENCH FAIL t=383100000 cycle=42145 dma: transfer of 2 at burst 1, dma_clr at the last read's edge + 0:
     DMA request 1 where 3 is due, with 1 to read
   BENCH FAIL t=383370000 cycle=42175 dma: DMA request 3 with no transfer left
   BENCH FAIL t=384100000 cycle=42255 dma: transfer of 2 at burst 1, dma_clr at the last read's edge + 0:
     FIFO_DATA read under DMA request 3 returned 00000000, which is no result
   BENCH FAIL t=396370000 cycle=43605 dma: transfer of 5 at burst 4, dma_clr at the last read's edge + 1:
     DMA request 2 where 3 is due, with 1 to read

The run stops at the bench's limit of 20 errors, two lines into its last case
(5 words, clear at the edge of the read).

In ``resets`` 14 of the 16 points of each reset, 0/8 to 13/8 cycle, acknowledge
the read with ``00200000``. That word has the result bit set over a cleared
entry. The two later points acknowledge it with the oldest result:

.. code-block:: text

   BENCH FAIL t=164030000 cycle=18045 resets: a FIFO_DATA read caught by a cfg reset 0/8 cycle after
     the edge that took it: acknowledged with 00200000, not the oldest result word (lane 1)
   BENCH FAIL t=279750000 cycle=30775 resets: FIFO_DATA reads caught by a cfg reset 0/8 to 13/8 cycle
     after the edge: 14 of 16 wrong
   BENCH FAIL t=462910000 cycle=50925 resets: FIFO_DATA reads caught by a core reset 0/8 to 13/8 cycle
     after the edge: 14 of 16 wrong

In ``errors`` the result held through one reload is refused, because its load
number differs. The result held through 256 reloads carries the current number
again and is accepted:

.. code-block:: text

   BENCH FAIL t=854690000 cycle=94025 errors: register 007 after lane 0's result from 256 reloads before
     was written to DELAY reads 00000000, expected 00010000 (mask 00010000)
   BENCH FAIL t=855420000 cycle=94105 errors: register 050 of lane 0 after its result from 256 reloads
     before was written reads 0220003f, expected 0000001c (mask ff2000ff)

Each line above is one line in the log and is wrapped here.

Throwaway repair
----------------

To see that each test passes once the block behaves as specified, a copy of the
release 2.0 sources under ``build/throwaway/`` (not committed) was changed in the
simplest way for each fault:

- the request logic raises no new request at an edge where a FIFO register access
  is taken or performed (a new port output for the taken access),
- the FIFO entries have no reset,
- each lane group keeps a flag per lane, set when the queue takes a result of
  the lane that carries the current load number and cleared by every reload and
  group reset, and a delay write is accepted only while the flag of its lane is
  set.

Every run of the design file then ran on the copy in the four-state simulator and
in Verilator (a direct build of the same files). The three new tests pass in
both. Every read caught by a reset was acknowledged, with the oldest result, at
all 16 points of each reset. Run ``registers`` fails in both simulators:

.. code-block:: text

   BENCH FAIL t=313560000 cycle=34495 registers: register 055 of lane 5 after an accepted write reads
     0000001e, expected 0520001e (mask ff2000ff)
   BENCH FAIL t=317140000 cycle=34889 registers: lane 5 not in its slot after a reload and a delay write

That check (``check_settle``, in the release 1.0 bench) times the settle time by
writing a result measured before a reload, with the current load number put in
bits 31:24, right after the reload. The third change refuses that word, since
the lane has no measurement under the new load. With the first two changes alone,
``registers`` passes and ``errors`` fails as on release 2.0. Whether the check
must change therefore depends on the rule that the repair states for the delay
write. A rule that ties the write to a measurement under the current load needs
a bench in which the lane is measured again after the reload before the write,
early enough to still land before the group settles.

=================================================  ==================  ==================
Figure                                             release 2.0         throwaway repair
=================================================  ==================  ==================
runs passed, four-state simulator                  9 of 12             11 of 12
runs passed, Verilator                             9 of 12             11 of 12
``dma`` cases failing                              4 of 7              0 of 7
caught reads with the oldest result, cfg reset     2 of 16             16 of 16
caught reads with the oldest result, core reset    2 of 16             16 of 16
stale result refused, 1 and 256 reloads            1 of 2              2 of 2
bench time, Verilator                              13.4 s (sign-off)   14.2 s (direct)
=================================================  ==================  ==================

Without the new tests the twelve runs took 11.6 s in Verilator under sign-off. The
new tests make ``resets`` 56 us of simulated time (31 us before) and ``errors``
103 us (37 us), and ``dma`` gains 8 us.

Bench on the repaired sources
-----------------------------

With ``eco/release21/rtl.patch`` in, eleven runs passed and ``registers`` failed
with four errors in ``check_settle``, as the throwaway repair had shown. The check
wrote the lane's result from before the reload with the new load number in bits
31:24, and the repaired rule refuses that word because the lane holds no
measurement under the new load. The bench was wrong, not the RTL.

The lane must therefore be measured again before its delay write. In the host's
order (``REALIGN``, ``TRAIN``, a ``FIFO_DATA`` read, the ``DELAY`` write) the write
cannot reach the core before the group settles. The ``REALIGN`` access holds the
port until 46 cycles after the write acts, a ``FIFO_DATA`` read takes about 50
more, and the ``DELAY`` write acts 24 cycles after it is raised, with each new
access raised at the next ``clk_cfg`` edge. The write therefore cannot act before
about 140 cycles after the reload, against 133 for the settle time, and a trial
with the lane armed before the reload gave 150. A lane made valid too early would then look the same as
a correct one. The timed cases on lanes 5 and 12 therefore arm the lane with
``TRAIN`` before the ``REALIGN`` write, let its sender send training words only
from 12 cycles after the reload has reached the core (once the load has reached
the group), and write the lane's earlier result word with the new load number at
once. That write is accepted only because the lane has measured the same latency
again under the new load, and the ``FIFO_DATA`` word read afterwards must show
that latency and number. The lane must be valid no earlier than the release 1.0
bound (136 cycles) and no more than ten cycles after it. A write that reaches the
core after the settle time fails the case. One further case on lane 5 keeps the
host's order and checks only that the lane aligns.

Cycles after the ``REALIGN`` write acts in the core (``registers``, both
simulators gave the same figures):

========================================================  ===========  ===========  ==========
Case                                                      write acts   first valid  judged
========================================================  ===========  ===========  ==========
host's order, lane 5                                      230          236          no
``TRAIN`` first, then read and write (trial, not kept)    150          156          no
``TRAIN`` first, earlier word written at once, 5 and 12   80           142          yes
========================================================  ===========  ===========  ==========

Throwaway copies of the repaired RTL under ``/tmp`` (not committed) showed what
the timed case catches. A lane aligned without the settle term was valid 86 cycles
after the reload and failed. A settle time eight cycles longer gave 150 and failed
on the upper bound. A settle count started at the request rather than at the
acknowledge gave 138 and passed, because the lower bound counts one cycle for each
two-flop crossing.

Run ``errors`` gained four cases:

- A result that waits in its lane. Sixteen results fill the FIFO, lane 0 measures
  again and ``TRAIN`` keeps bit 0 set, group A is reloaded 1 and then 256 times by
  ``REALIGN``, and the FIFO is read out until the waiting word has entered and left
  it. After 256 reloads that word carries the current load number, so only the rule
  that a result still waiting at a reload is never held refuses it.
- Two results of lane 0 under one load, with latencies about 10 apart. The older is
  refused before and after the newer, which is accepted, and ``DELAY`` keeps the
  accepted delay.
- A held result while the next one waits. Each lane of a group has a result read
  from the FIFO, the other group's lanes fill the FIFO, and the group measures
  again at another latency, so its new results wait. Each held result must then be
  accepted with ``LANE_ERRORS`` clear. Once the new results have entered the FIFO
  the held ones are refused and the new ones accepted. Both groups are driven.
- A delay write reaches only its own group. Lanes 0 and 8 are given results of one
  latency and load number with different delays, and a write to either must leave
  the other's ``DELAY`` unchanged.

The last two cases answer two survivors of the first sign-off run below. Throwaway
copies of the RTL without the flag of a result waiting at a reload, with the held
latency ignored, with the held latency loaded in every cycle but the take (on lane
3 of each group), and with group A's delay write not decoded by group, each failed
``errors``.

Runs on the repaired sources
----------------------------

.. code-block:: text

   make release21-src && make bench-release21 BENCH_THREADS=4
   signoff run signoff/link_sync_release21.toml --only lock,design,bench,coverage,mutants --out build/signoff/tb2 -j 4

The first sign-off run was made on the bench of ``eb2affc`` (its text then
differed by one reworded comment). Every run passed, and the bench check failed
only on the three rows of ``signoff/pending``, under which nothing failed any more,
so ``cfcadb3`` removes them and the file is empty. Coverage passed. Mutants passed
with three survivors:

.. code-block:: text

   FAIL  bench        18 of 21 items passed, 167 s
           fail pending/run/test=dma: nothing fails under the pending row link_sync_release21:bench:run/test=dma: remove the row
   note: survivor 95 (control): .../rtl/lane_group.sv:305: group_b.result_take[3] inverted as the condition of
     'held_latency <= result_latency[8*lane +: 8];', in the logic of group_b.lanes[3].held_latency
   note: survivor 99 (control): .../rtl/register_file.sv:180: '!group' stuck at 1 in
     'write_now && (select == SELECT_DELAY) && lane_in_range && !group', in the logic of group_a.delay_write

Survivor 95 follows the receiver's result while it waits behind a full FIFO. Survivor
99 sends a group B write to group A as well, where the refused bit is masked by the
chosen lane, so only a changed ``DELAY`` of the other group shows it. Both commands
were then run again on ``1d1128a``. All twelve runs passed in the four-state
simulator, and the sign-off run read ``SIGNOFF PARTIAL`` with lock, design, bench,
coverage and mutants passed:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 154 s
   PASS  coverage     3 of 3 items passed, 159 s
   PASS  mutants      2 of 2 items passed, 283 s
           note: survivor 17 (all): .../rtl/lane_group.sv:147: group_a.settle_count[4] inverted (Yosys's $dff, pin Q, bit 4 of 8)

Survivor 17 changes no output. With bit 4 of the stored count inverted, the counter
still reaches a value with bit 7 set after exactly 128 increments from zero and
stops there, as a step-by-step enumeration of the count shows, and the count is
read nowhere else. A throwaway copy with that change gave the same settle figures in
``registers`` and passed ``registers`` and ``realign``. The proof in the mutant
check did not finish within its time.

=================================================  ===============  ===============
Figure                                             ``eb2affc``      ``1d1128a``
=================================================  ===============  ===============
runs passed, four-state simulator                  12 of 12         12 of 12
runs passed, Verilator                             12 of 12         12 of 12
bench items (sign-off)                             18 of 21         18 of 18
lines covered                                      not kept         709 of 709
branches covered                                   not kept         337 of 339
mutants caught, all draws                          29 of 30         29 of 30
mutants caught, control                            18 of 20         20 of 20
bench time, Verilator                              not kept         14.2 s
=================================================  ===============  ===============

The branches not reached are the ``else`` of ``lane_group.sv`` line 86 and the
scan arm of ``reset_sync.sv`` line 26. The first run's mutant counts are taken from
its survivor notes, because the second run replaced its report. Run ``errors`` now ends at 130 us of
simulated time (103 us before these cases).

New tests on release 2.0
------------------------

``eco/release21/tb.patch`` of ``1d1128a`` was applied, after ``eco/*.patch`` and
``eco/metal/*.patch`` and without the other patches of ``eco/release21/``, to a copy
of the sources under ``/tmp``, and runs ``dma``, ``resets``, ``errors`` and
``registers`` ran in the four-state simulator. ``dma`` stopped at 20 errors and
``resets`` failed with 4, as before. ``registers`` passed, since release 2.0 accepts
the earlier word under the new number. ``errors`` failed with 10 errors. Its first
two are those of the 256 reloads in the FIFO, and the new cases gave these (one
line each in the log):

.. code-block:: text

   BENCH FAIL t=1100390000 cycle=121055 errors: register 007 after lane 0's result that waited in the lane
     through 256 reloads was written to DELAY reads 00000000, expected 00010000 (mask 00010000)
   BENCH FAIL t=1111840000 cycle=122315 errors: register 007 after lane 0's older result of one load was
     written reads 00000000, expected 00010000 (mask 00010000)
   BENCH FAIL t=1116930000 cycle=122875 errors: register 050 of lane 0 after its older result followed its
     newer one reads 03200035, expected 0320002b (mask ff2000ff)
   BENCH FAIL t=1174930000 cycle=129255 errors: register 007 after group 0's older results were written once
     the newer ones had entered the FIFO reads 00000000, expected 00ff0000 (mask ffff0000)
   BENCH FAIL t=1245290000 cycle=136995 errors: register 007 after group 1's older results were written once
     the newer ones had entered the FIFO reads 00000000, expected ff000000 (mask ffff0000)

The result that waited through one reload is refused on release 2.0 too, by its
load number. The held results written while the next ones waited, and the write of
one group's lane, pass on release 2.0, which has no held result. The other eight
runs were not run on release 2.0 with this bench.

Not checked
-----------

- The settle check no longer follows the host's order. Its timed cases write a
  word that the host has not yet read, which the rule accepts only because the lane
  has measured the same latency again. Should the synchronizer offset change by one
  at the reload, the latency changes and the case fails rather than passing.
- The lower settle bound lies 6 cycles below the measured 142, so a settle time up
  to 6 cycles short passes (the count started at the request gave 138). Only lanes
  5 and 12 are timed, after ``REALIGN`` alone, at the compact top's fixed clock
  phases. Reloads from ``TIME`` or a receive reset are not timed.
- The bench's own model of a delay write (``run_write_delay``) still judges by load
  number and range alone. The held-result rule is checked by explicit register
  reads in ``stale_result``, ``waited_in_lane``, ``newer_result`` and
  ``held_while_next_waits``, and ``write_delay`` is used only where the rule
  accepts.
- Gate-level runs and the X check were not run with these tests.
- Only ``FIFO_DATA`` reads are swept against the resets. ``FIFO_STATUS`` and
  ``DMA_CTRL`` reads caught by a reset are not checked. A throwaway variant of the
  sweep on release 2.0 read ``FIFO_STATUS`` as 2 entries at all 16 points of
  each reset.
- The swept reset never coincides with a ``clk_cfg`` or ``clk_core`` edge, and
  the host always lowers ``cfg_req`` at the first edge after the assertion.
- The controller of the ``dma`` test reads the words of a burst back to back and
  clears only with the last read. A controller that pauses within a burst, bursts
  of 8 and 16, and a clear at the edge of the last read under a ``DMA_CTRL``
  write are not driven.
- Results waiting through reloads are driven on lane 0 of group A only, through
  ``TIME`` writes in the FIFO and ``REALIGN`` writes in the lane. Reloads from a
  receive reset are not driven.
- Refused writes are judged by ``LANE_ERRORS`` and ``DELAY`` with every lane
  disabled, because aligned lanes read out of window when ``TIME`` is written.
  Whether the lane would have aligned is therefore not seen at ``east_data``.
