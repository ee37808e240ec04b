First full pass
===============

The committed flow built the layout from a clean build folder in about ten
minutes (commit ``e51a5d2``): synthesis, floorplan, placement with scan, clock
trees with the early RAM groups, timing repair at SS and FF, routing, the
hand-off views and the GDS. The router finished with no violation and the flow's
own timing read +15.4 ps of setup and +10.1 ps of hold.

Two sign-off runs then read that layout. Run ``phys1`` took the logic, timing,
layout and deck groups, and run ``function1`` the function group with power and
IR.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   FAIL  structure    5 of 6 items passed
           fail constant_output: 64 constant outputs not listed under [[allow]]
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 1704 crossings with no [[crossing]] entry
   figures: ... setup_slack_ns=0.01962 hold_slack_ns=0.005161 ...

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  gatesim      9 of 18 items passed
           fail final/test=workload: ... scan_out is ff9f in functional use
   FAIL  mutants      1 of 2 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught

The 64 constant outputs are bits 63:60 of every slot word, which the stored word
format defines as zero, and they are now listed with that reason. The crossings
had no entries yet. They are now listed by scheme (synchronizers of Gray codes,
toggles and levels, the raw resets, and five held-data crossings qualified by
their toggles), and a run of ``structure`` and ``crossings`` alone (``xing``)
passed both.

The netlist runs failed only because the bench required ``scan_out`` to be low
in functional use. After scan stitching it shows the last flop of each chain, so
the specification and the bench now require it only to be known. Power and IR
could not run for the same reason. Eight mutants survived in the draw over all
modules, and the bench gained tests aimed at each (``mutants.rst``).

==================  ==================  ================
Check               Run ``phys1``       After the fix
==================  ==================  ================
structure           fail                pass (``xing``)
crossings           fail                pass (``xing``)
setup at SS         +19.6 ps            unchanged
hold at FF          +5.2 ps             unchanged
router violations   0                   unchanged
DRC, LVS            pass                unchanged
==================  ==================  ================

The clock figures of the project's own check on this layout, at SS: insertion
248.3 ps on ``clk_core``, 151.3 on ``clk_rxa``, 139.0 on ``clk_rxb`` and 87.4 on
``clk_cfg``, and skew outside the scheduled groups of at most 29.0 ps. Hold
buffers are 3.47% of the standard-cell area, and no SLVT cell is used. Timing
through the RAMs rests on their typical-only views and is an estimate.
