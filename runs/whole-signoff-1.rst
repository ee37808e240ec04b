First whole sign-off
====================

Run ``whole1`` was the first whole sign-off of ``link_sync``, on the layout that
the committed flow of commit ``e51a5d2`` built, with the testbench and sign-off
configuration of commit ``84189d5``. Both modes were timed at SS, TT and FF with
extracted parasitics. 27 checks passed and one failed.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  power        6 of 6 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 2.223 % (at most 2), 14 mV at group_a.lanes[6].buffer.ram.regfile (52.127, 72.192)
   PASS  drc          3 of 3 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_lane_bits_per_cycle=64 ... bench_cycles_per_step=2 bench_release_latency_cycles=4 ...
            power_mw=132.01 period_ns=1 setup_slack_ns=0.01962 hold_slack_ns=0.005161 ...
   SIGNOFF FAIL link_sync (not signed off): 27 passed; failed: ir

The workload drew 132.0 mW, 1.2 mW of it in each lane buffer and 0.5 mW in each
schedule RAM as the limits give them. The drop on VDD was 14 mV, 2.22% of
0.63 V, at a lane buffer of column 2. The six worst nodes were all lane buffers
of columns 1 and 2, where the RAMs' current meets the densest standard cells.
VSS stayed within the limit. The feed is the block's own M9 straps, which lay
21.6 um apart with M8 at the same pitch and M7 at 10.8 um, so each lane buffer
drew its current through one M8 band and at most one M7 strap above it.

Signals use M2 to M7 only, so M8 and M9 carry no signal and can be made denser
for free. M7 is the least used signal layer (43,489 um of 487,331). The next
layout halves the pitch of M7, M8 and M9 (``grid-density.rst``).

The other figures of this run: setup slack +19.6 ps (func, SS), hold slack
+5.2 ps (func, FF), clock latency 209 ps and register skew 30 ps by the
sign-off's count, 46,826 placed cells, 35,660 synthesized cells, wire length
487,331 um, no router or DRC violation, LVS clean. The bench figures met every
goal: 64 bits per lane per cycle, 2 cycles per step and a release latency of 4
cycles. Figures that rest on the RAMs' typical-only views are estimates.
