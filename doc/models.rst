Protocol models
===============

Three protocols of the block are model-checked in Murphi before their RTL is
written: the step barrier's arrival credits as seen between chips, the
barrier's two-cycle pipeline, and the DMA request handshake of the latency
queue. The models are in ``model/murphi``. They are checked with rumur (Debian
package ``rumur``), whose generated C is compiled with ``-O2 -mcx16``.
``make model`` (``model/murphi/model.mk``) builds and runs all three in
``build/murphi`` with 4 threads and a limit of 300 s each. It runs outside CI
and fails when any model fails or runs past the limit.

Each model states the rules as decided for the specification. The constant
``VARIANT`` selects one rule broken on purpose, and the comment beside each
variant names the check it must fail. ``make model`` checks every variant in a
copy (``model/murphi/check_variants``, one thread so that the first error found
is the same on every run) and fails unless each one fails with its named check.
Cover statements mark situations that each model must reach, and a cover that
is never reached fails the run. Fields that have no meaning in a state are
undefined, so that idle values do not multiply the states.

Barrier credit protocol
-----------------------

``barrier_messages.m`` holds three chips, each a complete barrier, and the six
links between them. Every link carries arrive words in order, each with the
sender's step parity, and delivers them after any delay. A chip's arrival
credits count the words of both remote chips and the done pulses of its own
processor array, which is a single cluster in every done mask. The array
finishes each step as soon as it enters it, so a chip sends its arrive word for
a step when the step begins (link delay covers the array's own time). A release
decrements all three credits, toggles the parity and enters the next step.

Two schedules are used, with the masks below (remote chips waited for in each
step, the local done being in every mask). Every pair of chips waits for each
other at least once per repetition, and chip 1 is left out of chip 0's steps 1
and 2, so it can lead or lag chip 0 by two steps.

===== ========================= ==================
chip  schedule 0 (3 steps)      schedule 1 (2 steps)
===== ========================= ==================
0     {1, 2}, {2}, {2}          {1, 2}, {}
1     {0}, {2}, {}              {2}, {0}
2     {}, {0, 1}, {0}           {0}, {1}
===== ========================= ==================

The host follows the multi-chip procedure. It begins a run when every chip is
idle and no word is in flight, sends CLEAR_CREDITS to every chip, then START to
every chip. START activates schedule 0. While the chips run, the host may name
one repetition (0 or 1) for SWAP_AT, which activates schedule 1, then one for
HALT_AT, or it may ABORT every chip. Each command goes to the chips in the order
0, 1, 2, and the chips keep running between commands. When any chip refuses a
command, the host aborts every chip. The repetition count saturates above 1,
where every named repetition is refused.

Ghost state tags every arrive word and done pulse with the run, schedule, step
and repetition of its sender. The checks are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - fails when
   * - release before a masked arrival
     - a chip releases a step while a masked credit is zero or below
   * - arrival from another run counted, arrival counted for another step
     - the word consumed by a release was sent in another run, or for another
       schedule, step or repetition than the one released
   * - arrive words counted out of order
     - a link delivers a word that does not follow the previous one
   * - parity check fired
     - an arrive word's parity differs from p XOR credit bit 0
   * - arrival credit overflow, underflow
     - a credit would leave -8..+7
   * - CLEAR_CREDITS or START refused in the host procedure
     - a command of the procedure reaches a chip in a state that refuses it
   * - an armed halt is never passed
     - a chip runs past the repetition its armed halt names
   * - deadlock
     - no rule other than a stutter can fire, for example a chip waiting for a
       chip that has halted

A run with a refused SWAP_AT leaves the chips on different schedules until the
host aborts them, so step, schedule and repetition are not compared in such a
run. Every other check stays on. In the schedules above the credits stayed
within -3..+4 and at most 6 words were in flight on one link.

The model shows why START must neither keep nor clear credits on its own. A
START that keeps credits lets a chip release step 0 of a new run on words left
from an aborted one, before the other chips have started. A START that clears
credits discards the step-0 word of a chip started earlier. The next word from
that chip is then taken for step 0, and PARITY_ERR is the first symptom. With
the parity check ignored, the chips run one step apart and hang at the next
halt. A halt without a repetition number stops the chips at different steps,
so a chip that still needs a halted one hangs. A swap without one changes the
schedule of one chip a repetition before another. A HALT_AT refused by one
chip leaves it waiting for the halted ones, and only ABORT frees it.

The model leaves out lost or CRC-failed words and FORCE_ARRIVE, host writes to
the schedule window (a schedule is tracked by identity, not by bank), done
pulses that arrive after ABORT, more than one cluster, resets, and repetitions
above 1. The host sends each command to the chips in a fixed order and aborts
by its own choice only before it has sent HALT_AT.

Barrier pipeline
----------------

``barrier_pipeline.m`` is one barrier, clock edge by clock edge. It holds the
credit table and registered flags of two slots and one cluster, two schedule
banks of two steps, the mask register read from the active bank, step parity,
the release register, ``tx_arrive`` and its sent flag, and the armed swap and
halt. Each edge takes an arrive word on either slot, a done pulse and one host
command (START, ABORT, CLEAR_CREDITS, swap or halt at the end of the current
repetition). Arrive words carry the parity of the remote step, and a remote may
lead by at most two steps. The done pulse comes only after the cluster was
released into its step.

====== =============================== ===============================
bank   step 0                          step 1
====== =============================== ===============================
0      slot 0, slot 1, cluster         slot 1
1      slot 0                          slot 1, cluster
====== =============================== ===============================

The only stalls are the wait in cycle B while a masked flag is clear, and the
only bypass is the sum of increment and release decrement in one cycle. The
checks are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - fails when
   * - release before a masked arrival
     - a step releases while an arrival masked by the schedule (not by the
       mask register) has not been counted
   * - credit differs from arrivals less releases
     - a credit differs from the number of arrivals less releases since the
       last CLEAR_CREDITS, which drops a word arriving in its own cycle
   * - release later than two cycles with every mask met
     - a step takes more than two cycles although every masked arrival was
       counted at the start of each of its B cycles
   * - mask from the wrong bank or step
     - the mask register in cycle B is not the schedule word of the step
   * - step released without tx_arrive
     - a step releases and ``tx_arrive`` has not fired and does not fire in
       that cycle
   * - release in an ABORT cycle
     - the release and ABORT coincide and the release happens
   * - parity check fired
     - as above

The model leaves out FORCE_ARRIVE, the sticky overflow bit (the bounds are not
reached), host writes to the schedule window, repetition numbers, and the done
and ``east_release`` port registers. The schedule RAM is a register read in
cycle A.

DMA handshake
-------------

``dma_handshake.m`` is the read side of the latency queue, clock edge by clock
edge on ``clk_cfg``, with a DMA controller. The host programs a burst size of 1
or 4 and a length of 1, 2, 4, 5, 7, 8 or 17 words once the previous transfer is
over. The core side pushes up to two words per ``clk_cfg`` cycle at any time,
including up to two words of the next transfer. The read side sees the write
pointer through its synchronizer, modelled as a view that lags by any number of
cycles and never runs ahead. A ``FIFO_DATA`` read is sampled at one edge and
counted at the second edge after it, as the register port performs it, and the
request logic raises nothing in the two cycles between. The controller waits any
time before it takes a request, starts each read once the previous one is counted,
with stalls, and pulses ``dma_clr`` for one cycle, sampled with its last read, one
edge later, or any time after that. The checks are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - fails when
   * - at most one request high
     - two of ``dma_breq``, ``dma_sreq``, ``dma_lsreq`` are high
   * - request rises in a cycle of dma_clr
     - a request is raised from a cycle in which ``dma_clr`` is high
   * - read of an empty FIFO
     - a read finds no word, or none visible on the read side, when it is counted
   * - read past the programmed length, transfer ends without dma_lsreq
     - the last word is read for another request than ``dma_lsreq``
   * - dma_lsreq ends the transfer with words still to read
     - the words read at the end of a ``dma_lsreq`` differ from the length
   * - deadlock
     - a transfer can no longer finish

It leaves out bursts of 8 and 16, resets, and other accesses to the register
port. The port takes a new read no earlier than three edges after the previous
one, and the controller here may start one at the third edge, which only adds
behaviour. DMA_CTRL is written only between
transfers, so a write that replaces a transfer in progress is not checked. A
controller that is in a burst at that moment still reads its words, and the
specification must say whether they count against the new length.

Results
-------

The figures come from one ``make model`` run with rumur 2025.02.02 and gcc
12.4, 4 threads, on the shared 15-core build machine. The whole target, with
compilation and the 29 broken-rule runs, took 4 min 24 s. The traces of the
broken rules are left in ``build/murphi/NAME.variantN.log``. The DMA model's
row comes from a later run of that model alone, with the read counted two edges
after it is sampled (release 2.1). Before that the model counted a read at the
edge that sampled it, so a request raised from a count that missed a taken read
could not occur, and the model passed with a rule that lets one rise. With the
read delayed, that rule fails at a length of 1 and a burst of 1, where the clear
comes one edge after the read, a second ``dma_lsreq`` rises at the edge that
counts the read, and the controller reads past the length. A late drop (broken
rule 3) now first fails in the same way, before the read of an empty FIFO that
it gave with reads counted at once.

The message model was cut down to meet the limit. A first version, with the
host sending each command to the chips in any order, the array's done pulse as
an event of its own and a looser second schedule, passed 37 million states in
10 minutes without finishing. The fixed command order, an array that finishes
each step at once and a second schedule in which every pair of chips waits for
each other bring it to 4.6 million states.

================= ========== ============ ========== ============
model             states     rules fired  run time   memory
================= ========== ============ ========== ============
barrier_messages  4,590,432  22,495,174   64.3 s     745 MB
barrier_pipeline  8,798      120,510      0.4 s      2.3 MB
dma_handshake     34,826     529,954      0.9 s      3.0 MB
================= ========== ============ ========== ============

All three models pass, and every cover is reached. Each broken rule fails with
its own check:

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - model
     - broken rule
     - check that fails
   * - messages
     - START keeps credits, no CLEAR_CREDITS
     - arrival from another run counted
   * - messages
     - START clears credits
     - parity check fired
   * - messages
     - halt at the next step boundary
     - deadlock
   * - messages
     - halt at the end of the current repetition
     - deadlock
   * - messages
     - swap at the end of the current repetition
     - arrival counted for another step
   * - messages
     - no ABORT
     - deadlock
   * - messages
     - CLEAR_CREDITS before the links are quiet
     - parity check fired
   * - messages
     - expected parity p alone
     - parity check fired
   * - messages
     - chip 2 waits for no one
     - arrival credit underflow
   * - messages
     - link may deliver a word before the one sent earlier
     - arrive words counted out of order
   * - messages
     - flag set at credit 0
     - release before a masked arrival
   * - messages
     - host begins a run with a chip running
     - CLEAR_CREDITS refused in the host procedure
   * - messages
     - HALT_AT accepted for a passed repetition
     - an armed halt is never passed
   * - pipeline
     - release drops a same-cycle arrival
     - credit differs from arrivals less releases
   * - pipeline
     - CLEAR_CREDITS keeps a same-cycle arrival
     - credit differs from arrivals less releases
   * - pipeline
     - flags registered from the credit register
     - release later than two cycles with every mask met
   * - pipeline
     - compare in cycle A with the previous mask
     - release before a masked arrival
   * - pipeline
     - expected parity from p after the toggle
     - parity check fired
   * - pipeline
     - bank select one cycle late after a swap
     - mask from the wrong bank or step
   * - pipeline
     - ``tx_arrive`` suppressed by a release
     - step released without tx_arrive
   * - pipeline
     - release goes ahead in an ABORT cycle
     - release in an ABORT cycle
   * - DMA
     - burst while at least a burst remains
     - transfer ends without dma_lsreq
   * - DMA
     - request may rise in the ``dma_clr`` cycle
     - request rises in a cycle of dma_clr
   * - DMA
     - request drops a cycle late
     - read past the programmed length
   * - DMA
     - count misses the last cycle's read
     - read of an empty FIFO
   * - DMA
     - single request without a word
     - read of an empty FIFO
   * - DMA
     - request raised while one is outstanding
     - at most one request high
   * - DMA
     - last-single waits for a full burst
     - deadlock
   * - DMA
     - last-single raised with two words left
     - dma_lsreq ends the transfer with words still to read
   * - DMA
     - request may rise while a read is sampled and not yet counted
     - read past the programmed length

Rules the models fixed
----------------------

Writing the models required the following decisions. Each is a rule that the
specification must state.

1. Every chip sends exactly one arrive word per step on every link, masked or
   not, carrying p before the release toggles it. This holds also when the
   step releases in the cycle in which its done part is first met.
2. Credits count arrive words and done pulses in IDLE as well as in RUN.
3. CLEAR_CREDITS must have reached every chip before any chip is started, and
   is required before every START, after ABORT on a single chip too. A
   pipeline run without it found that a done pulse of an aborted step stays in
   the cluster credit, so step 0 of the next run releases without a new done
   pulse, and seven ABORT and START pairs bring the credit to +7.
4. The links are quiet when no arrive word is in flight and no done pulse is
   pending. The specification gives the wait after the last chip went idle.
   A word that arrives after CLEAR_CREDITS counts for step 0 of the next run.
5. HALT_AT r and SWAP_AT r are accepted in RUN when r is at least the current
   repetition, the current one included, and act at the release of the last
   step of repetition r. The halting release pulses ``east_release`` and
   decrements every credit, and no ``tx_arrive`` follows it.
6. The processor array sends one done pulse per step, only after it has been
   released into the step (by START for step 0), and none after the halting
   release until the next START.
7. ABORT disarms an armed halt and swap and keeps the credits, p and the
   repetition count.
8. When any chip refuses HALT_AT or SWAP_AT, the host aborts every chip and
   starts again with CLEAR_CREDITS. After a refused SWAP_AT the chips run
   different schedules from the end of repetition r, so the steps after it are
   void. The host names r far enough ahead to cover its own command latency
   over all chips.
9. The repetition count does not wrap within a run.
10. START activates the inactive bank, so the host loads the same schedule
    into the inactive bank of every chip before START and before SWAP_AT.
11. Words from one link are counted in the order sent.
12. The flags are registered from the credit table's next value, at the same
    edge as the credits.
13. Increments and the release decrement of one credit in one cycle add.
14. An arrive word or done pulse in the CLEAR_CREDITS cycle is dropped, so
    the credit becomes zero. In the host procedure no word arrives then.
15. The expected parity uses p and the credit before the edge, also in a
    release cycle.
16. The mask is read in cycle A and held until the release, and the compare
    never happens in cycle A.
17. The bank select and ``step_index`` change at the release edge, so step 0
    after a swap reads the new bank in its cycle A.
18. ``tx_arrive`` fires in the cycle in which the done part is first met, also
    when the step releases in that cycle, and the release clears its sent
    flag.
19. ABORT wins over a release in the same cycle: no ``east_release``, no
    decrement, p unchanged.
20. DMA requests are evaluated from the remaining count and the read-side FIFO
    count before the edge. The read-side count includes every read counted up
    to that edge, and its write pointer may lag. No request is raised while a
    ``FIFO_DATA`` read has been sampled and not yet counted.
21. After ``dma_clr`` every request is low for at least one cycle before the
    next one rises.
22. ``dma_clr`` may come with the last read or in a later cycle.
23. With a burst size of 1, every word but the last is requested with
    ``dma_breq``.
24. Words of the next transfer may enter the FIFO before DMA_CTRL is written
    and while the current transfer runs. The current transfer never reads
    them, because every request depends on the words left.

Bench cases
-----------

Each counterexample becomes a case of the top-level testbench, written as the
stimulus at this block's ports and the outcome that the rules give. The bench
plays the remote chips by driving arrive words on slots, with the parity of the
remote step.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - case
     - stimulus
     - expected outcome
   * - B1
     - Step 0 masks slot s and cluster c. After CLEAR_CREDITS and START, drive
       the done pulse and one word on s (parity 0), then ABORT before the
       release. START again without CLEAR_CREDITS, and repeat the case with
       CLEAR_CREDITS before the second START.
     - Without CLEAR_CREDITS both credits read 1 and step 0 releases at once.
       With it, step 0 waits for a new done pulse and a new word on s.
   * - B2
     - After CLEAR_CREDITS, drive two words on slot s (parity 0, then 1)
       while idle, then START with s masked in steps 0 and 1.
     - START leaves credit s at 2, steps 0 and 1 release without further words
       on s, PARITY_ERR stays clear.
   * - B3
     - HALT_AT r during step 1 of repetition r.
     - Steps run on to the last step of r, whose release pulses
       ``east_release`` and leaves the barrier IDLE, and no ``tx_arrive``
       follows.
   * - B4
     - HALT_AT r and SWAP_AT r during repetition r + 1.
     - Both refused with the refused bit set, nothing armed, the barrier keeps
       running.
   * - B5
     - ABORT while waiting in cycle B with a masked flag clear.
     - IDLE in the next cycle, no ``east_release``, credits and p unchanged.
   * - B6
     - SWAP_AT r during repetition r - 1, with banks whose step 0 masks
       differ.
     - Repetition r runs on the old bank, step 0 of repetition r + 1 is
       released by the new bank's mask, and schedule window writes are refused
       while armed.
   * - B7
     - After CLEAR_CREDITS, a word with parity 1 on slot s.
     - PARITY_ERR for s set, credit s reads 1.
   * - B8
     - Slot s is left out of steps n and n + 1 and masked in n + 2. Release n
       and n + 1 without s, then drive its words for n and n + 1.
     - Credit s goes to -2 and back to 0 with PARITY_ERR clear, and step n + 2
       waits for the word of n + 2.
   * - B9
     - Drive the words of slot s for steps n, n + 1 and n + 2 before step n
       releases.
     - Credit s reaches 3, PARITY_ERR stays clear, and each step consumes one.
   * - B10
     - Slot s is left out of nine consecutive steps, then drive eight words
       ahead on another slot.
     - Credit s holds at -8 and the other at +7, each with its overflow bit.
   * - B11
     - CLEAR_CREDITS and START while running.
     - Both refused, credits and state unchanged.
   * - C1
     - A word on slot s in the cycle of a release, credit s at 1.
     - Credit s reads 1 after the release.
   * - C2
     - A word on slot s in the CLEAR_CREDITS cycle.
     - Credit s reads 0.
   * - C3
     - Every masked word and done pulse of each step arrives in its cycle A.
     - One release every 2 cycles (``FIGURE cycles_per_step`` 2).
   * - C4
     - After a release, the next step's mask is not met but the previous mask
       is.
     - No release in the cycle after a release.
   * - C5
     - Remote one step ahead (credit 1), its next word (parity 1) in the
       cycle of a release.
     - PARITY_ERR stays clear.
   * - C6
     - A step whose whole mask is met in its first cycle B, once with an empty
       done part.
     - ``tx_arrive`` pulses exactly once in the step, in that cycle with the
       release.
   * - C7
     - ABORT in a cycle B in which the mask is met.
     - No ``east_release``, credits and p unchanged, IDLE.
   * - D1
     - Burst size 1, length 1, one result.
     - One ``dma_lsreq`` and no other request.
   * - D2
     - Burst size 4, length 5. The controller reads the last word of a
       request in its ``dma_clr`` cycle.
     - Every request is low in the cycle after ``dma_clr`` and the next
       request rises no earlier than the cycle after that.
   * - D3
     - Burst size 1, length 2, one result pushed, the second much later.
     - ``dma_breq`` for the first word, then no request until the second word
       is visible, then ``dma_lsreq``.
   * - D4
     - Burst size 4, length 5, results pushed one at a time.
     - No request until four words are visible, then ``dma_breq``, then
       ``dma_lsreq`` for the fifth word. A single request is raised only once
       no more than a burst is left.
   * - D5
     - Burst size 4, length 1, one result, then two results of the next
       transfer.
     - ``dma_lsreq`` with one word, and the next transfer's words stay in the
       FIFO.
   * - D6
     - Burst size 4, length 2.
     - ``dma_sreq`` then ``dma_lsreq``, two words read.
   * - D7
     - Burst size 4, length 17, the FIFO full before the first request.
     - Four ``dma_breq`` and one ``dma_lsreq``, 17 words read.
   * - D8
     - Burst size 1, length 2, two results. The controller reads the word of
       the ``dma_breq`` with ``dma_clr`` sampled at the same edge E, then at
       E+1, then at E+2.
     - No request at E+1 or E+2 other than the ``dma_breq`` before its clear,
       then ``dma_lsreq`` at E+3 for the second word, and no further request.
