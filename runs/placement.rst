Placement and scan stitching
============================

The first placement of the real netlist (commit ``5bb40c1``) stopped in the scan
stitching stage. The rule that no chain may end on a synchronizer's first stage
moved the offending last flop one place up. Where the last two flops both sampled
another clock, the two swapped places forever, and the run was ended after 30
minutes of CPU time.

The stitcher now searches back along the chain for the nearest flop that samples
nothing from outside its own clock and moves that one to the end. The next run
finished every stage in about 80 seconds.

=====================  ==================  =================
Figure                 First run           After the fix
=====================  ==================  =================
stage reached          scan stitching      placed
setup WNS at SS        not reached         -0.2 ps
hold WNS at SS         not reached         +12.9 ps
placement overflow     0.099               0.099
chains                 not stitched        16 (rxa 3, rxb 3, core 9, cfg 1)
=====================  ==================  =================

The worst placed path was ``time_base.local_time`` to a lane reader's window
flag, with ideal clocks. It was left to the clock-tree stage, where timing repair
recovered it (``first-pass.rst``). Hold at FF was not timed at placement.
