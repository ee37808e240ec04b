Release 2.1 tests on the release 2.0 sources
============================================

The release 2.1 testbench is the release 1.4 testbench with
``eco/release21/tb.patch``. It adds three tests, each written from
``doc/interface.rst`` and ``doc/plan.rst`` and checked at the ports and
registers, beside the existing scoreboards and monitors:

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

Not checked
-----------

- Gate-level runs, coverage, mutants and the X check were not run with the new
  tests.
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
- The 256 reloads are all ``TIME`` writes. Reloads from ``REALIGN`` or a receive
  reset, and a result that waits in its lane rather than in the FIFO, are not
  driven. The test takes lane 0 of group A only.
- The refused write is judged by ``LANE_ERRORS`` and ``DELAY`` with every lane
  disabled, because aligned lanes read out of window when ``TIME`` is written.
  Whether the lane would have aligned is therefore not seen at ``east_data``.
