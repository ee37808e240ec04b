Bench collisions and the read-data fault
========================================

The bench gained a directed case for every collision and bound of
``doc/interface.rst`` that it had not reached: ``dma_clr`` in the cycle a result
enters the FIFO, FIFO push and pop in one cycle, the read window bound at 120 and
121 (new run ``test=window``), ``ERROR_COUNT`` saturation, ``local_time``
exactly, ``DELAY`` and ``XBAR_SELECT`` writes while the lane runs, schedule
writes against an armed swap, the arrive-word collisions at the barrier, and a
register access in flight at each reset alone. The bench drives every clock, so
each case places one domain's edges against another's, and where a write must
land in one core cycle it sweeps the write's timing across the port's crossing.

Run ``bench3`` (``signoff run --only design,bench,coverage,mutants`` on commit
``a029794``) failed one case, and coverage and mutants could not run:

.. code-block:: text

   FAIL  bench  15 of 16 items passed
           run/test=resets: BENCH FAIL t=21685000 cycle=21685 resets: read of ID
           acknowledged at edge 2 after a core reset that asserted 3 edges after
           the request, with 00000000
   ERROR coverage  run test=resets of link_sync_tb does not pass
   ERROR mutants   with no mutant on, run test=resets of link_sync_tb does not pass

The register file cleared ``read_data`` in reset. A core reset that asserts
while the acknowledge level of a read is still in its two-flop synchronizer on
``clk_cfg`` cleared the data two core edges later, and the cfg side then took the
cleared word with the acknowledge. ``doc/interface.rst`` says that ``cfg_rdata``
is valid whenever ``cfg_ack`` is high. The same case under ``rst_cfg_n`` alone,
and writes under either reset, passed. The miss was committed as a listed miss in
``signoff/pending``, and commit ``634ade0`` then took ``read_data`` out of the
reset branch, so it loads only with a read. Finding B1 in
``doc/design_review.rst`` keeps it.

Each new case was seen to fail once on a copy of the RTL with a planted fault: a
window bound of 121, an error count that wraps, ``local_time`` starting at 1, a
forced arrival and an arrive word counted once, an arrive word lost in a release
cycle, a schedule write let through while armed, an empty FIFO read returning the
entry, and ``dma_clr`` ignored for a new request.

==========================  ========================  ======================
Figure                      ``bench3`` (``a029794``)   after the fix
==========================  ========================  ======================
bench runs passed           9 of 10                   10 of 10
bench time, Verilator       19.9 s                    17.8 s
lines covered               not run                   100%
branches covered            not run                   99.4%
mutants caught              not run                   29 of 30
control mutants caught      not run                   20 of 20
==========================  ========================  ======================

The figures after the fix come from the same ``--only`` groups on a copy of the
RTL with the fix, before it was committed. The whole run ``whole3`` gives the
figures of the committed RTL (``whole-signoff-3.rst``). The surviving mutant is
the settle counter bit of ``runs/mutants.rst``.

The last three collisions
-------------------------

Three collisions were still driven by no run: clear credits with an arrive word
in one cycle, a ``SCHEDULE`` read in the cycle of a swap, and ``SWAP_AT`` or
``HALT_AT`` written in the cycle a halt acts. Runs ``test=barrier`` and
``test=schedule`` now sweep each over five cycles around the collision, and a
planted fault in a scratch copy of the RTL, caught only at the same cycle,
showed that each sweep reaches it. At commit ``2d40bc8`` the read failed:

.. code-block:: text

   BENCH FAIL t=99845000 cycle=99845 schedule: SCHEDULE read with the swap 0 cycles
   from its arrival reads 5a000002, expected 5a000001

The RTL reads the bank that is inactive in the cycle the read reaches the
barrier, and in the release cycle that swaps this is still the armed bank.
``doc/interface.rst`` gave the bank just left, but it also refuses a
``SCHEDULE`` write in that same cycle because the swap is still armed, so the
two rows disagreed about which side of the swap the cycle lies on. The miss was
committed as a listed miss, and commit ``d56485f`` then made the interface take
the cycle as before the swap for reads too (finding B2). The RTL and the layout
are unchanged, and all ten runs pass (18.8 s in Verilator in run ``whole4``). Clear credits against
an arrive word and the arm writes against a halt gave the stated outcomes at
once. Gate-level runs of the new cases were not made.
