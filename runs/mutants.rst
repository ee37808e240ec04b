Mutants
=======

The first mutant run of the sign-off command (``function1``) caught 22 of 30
mutants in the draw over all modules, short of the 85% bar, and 15 of 20 in
control logic. Each survivor was read and answered with a test from the
specification. The RTL was not changed.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

Most survivors changed something that the bench never looked at: the upper
bound of the read window, a disabled slot's data, the selectivity of
write-one-to-clear bits, the credit bounds of single clusters, DMA lengths above
2,047 and the ``ERROR_COUNT`` registers. Two control survivors showed that a
training measurement taken from a data word went unnoticed because the bench's
data words carried the sender time in bits 23:0, and that a result waiting
behind a full FIFO through a reload was never produced. The bench now drives
each of these cases. The specification gained two rules the tests needed: slot
words are zero after a core reset until their lane is enabled, and a slot fed by
a disabled lane keeps its data.

One survivor stands. Inverting bit 4 of the 128-cycle settle counter still
reaches bit 7 exactly 128 counts after the clear, because the counter always
starts from zero and only bit 7 is read, so no input sequence can show it. A
settle-time check was added anyway and fails on a copy with a settle time ten
cycles short.

=====================  ===================  ====================
Figure                 Run ``function1``    Run ``mutants2``
=====================  ===================  ====================
all modules            22 of 30 (73.3%)     29 of 30 (96.7%)
control logic          15 of 20 (75%)       20 of 20 (100%)
line coverage          100%                 100%
branch coverage        not recorded         99.1%
bench time             10.9 s               14.6 s
=====================  ===================  ====================

The new checks were not yet run on the netlists when this record was written.
