Trial synthesis and the lane count
==================================

The first synthesis of the full RTL (commit ``5bb40c1``, ``LANES = 16``) at SS
with LVT and RVT cells gave 35,678 cells, 8,413 of them registers, and
10,568 um2 of Liberty area. Synthesis estimated the worst slack at -95 ps, on the
path from ``local_time`` through the 24-bit window compare of a lane reader,
which it built as a ripple of 29 cells.

The requirement estimates 50,000 placed instances and accepts 12 to 20 lanes.
The 32-bit schedule word holds 16 arrive bits and 16 done bits, so 16 lanes is
the most the planned RAMs allow, and ``LANES`` stays at 16. Placement brought the
count to 43,608 instances and routing to 46,826 (sign-off run ``phys1``). The
specification gives this measured size instead of the estimate, and no logic was
added to reach 50,000.

=========================  ==========
Figure                     Value
=========================  ==========
cells after synthesis      35,678
registers                  8,413
placed instances           43,608
routed instances           46,826
sign-off ``size`` check    pass, 35,660 of 100,000 planned
=========================  ==========
