ECO stage on a layout with hold misses
======================================

The ECO stage (``flow/eco.tcl``) had run only on a layout with nothing to fix.
Run ``eco_trial`` ran it on a copy of the routed database of run ``whole3``
(commit ``1888c02``) under one extra constraint file,
``tests/cases/eco/tight_hold.sdc``, which raises the hold uncertainty of every
clock from the specification's 8 ps to 25 ps. The layout then misses hold at
2,700 endpoints. ``make eco-trial`` repeats the run in ``build/eco_trial``; this
one ran at two threads beside a sign-off run.

.. code-block:: text

   worst slack max 24.82
   worst slack min -11.34
   [INFO RSZ-0046] Found 2700 endpoints with hold violations.
       final |     146 |    3755 |            0 |    +2.3% |   3.081 |   0.000 | register_file.lane_chosen\[1\]$_SDFFE_PP0P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: 7456 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 24.82
   worst slack min 3.08

The stage inserted 3,755 hold buffers and resized 146 cells, moved only new and
resized cells, filled the rows again, and routed the 7,456 touched nets again
with no router violation. Timed on its own extraction after routing, setup kept
+24.8 ps and hold went from -11.3 ps to +3.1 ps under the 25 ps uncertainty, and
no slew, capacitance or fanout limit was broken. The stage aims at a 5 ps hold
margin and stopped short of it (RSZ-0064), so a real ECO of this size would need
a second round or a larger margin.

==================  ==============  ==============
Figure              before          after
==================  ==============  ==============
hold slack          -11.34 ps       +3.08 ps
setup slack         +24.82 ps       +24.82 ps
hold buffers added                  3,755
cells resized                       146
nets routed again                   7,456
router violations                   0
==================  ==============  ==============

Slacks are the flow's own, at the slow and fast corners together, not sign-off
figures. Sign-off, the GDS and the views were not run on the trial database, and
the trial layout is not the signed-off one.
