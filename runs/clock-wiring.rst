Clock wiring by tree level
==========================

Finding R9 of the design review and the plan asked for clock wiring on M5 and
above, but the routed layout of run ``whole2`` has most of its leaf wiring on M2
to M4. The router's clock layer range (M5 to M7) applies only to nets that reach
no register or memory clock pin, so the trunk nets follow it and the leaf nets
are routed like signals. ``scripts/clock_wires.py`` was written to measure this.
It traces each tree in the routed DEF from the clock port through buffers and
clock gates, and sums the wire of every net by layer and level.

Trunk nets hold 98.0% of their wire on M5 to M7. The rest is the short stubs and
via stacks down to the buffer pins. Leaf nets hold 77.8% of theirs on M2 to M4.
A leaf net serves one cluster of at most 40 um, with 24 um of wire on average,
and the skew it adds is within the measured 20.8 ps on ``clk_core``. Lifting
every leaf to M5 would add a stack of four vias at each of the 8,447 sinks and
take tracks on M5 and M6, which carry 37% of all routed wire. The plan therefore
states the rule that the layout follows (trunks on M5 to M7 with the non-default
rule on the upper half of the levels, leaves on the router's choice), R9 now says
so, and the check fails a layout whose trunk nets have under 90% of their wire on
M5 to M7. It was seen to fail on a case with one trunk net moved to M3.

Wire by level on the layout of run ``whole2`` (commit ``f63ee9a``), in um.
Levels count from the clock port. The leaf nets at levels 2 and 3 of
``clk_core`` and level 2 of the receive clocks are the early memory clock nets.

.. code-block:: text

   clock level kind nets ndr M2 M3 M4 M5 M6 M7 total_um vias
   clk_cfg 0 trunk 1 1 0.0 0.0 0.0 0.1 20.0 22.1 42.2 8
   clk_cfg 1 trunk 1 1 0.0 0.1 1.9 10.7 51.5 10.6 74.8 47
   clk_cfg 2 leaf 6 0 31.8 73.0 66.4 17.1 0.0 0.0 188.3 376
   clk_core 0 trunk 1 1 0.0 0.0 0.1 2.2 33.9 0.0 36.2 7
   clk_core 1 trunk 1 1 0.1 1.0 3.6 1.8 27.3 62.0 95.8 66
   clk_core 2 leaf 10 10 0.4 0.1 2.4 2.8 520.8 270.1 796.5 122
   clk_core 2 trunk 3 3 0.2 1.7 1.2 7.1 82.8 157.8 250.8 112
   clk_core 3 leaf 8 8 0.1 0.1 1.9 10.0 151.3 56.2 219.5 68
   clk_core 3 trunk 9 9 2.2 12.0 16.3 53.2 268.2 224.8 576.8 305
   clk_core 4 trunk 59 0 7.5 8.6 7.5 290.1 877.4 482.4 1673.6 1648
   clk_core 5 leaf 232 0 1566.6 2333.2 1188.4 321.2 142.6 35.6 5587.6 12140
   clk_core 5 trunk 13 0 4.0 9.5 1.8 46.9 341.5 161.9 565.5 350
   clk_core 6 leaf 49 0 199.7 394.6 275.3 84.6 92.6 49.5 1096.3 2085
   clk_rxa 0 trunk 1 1 0.0 0.0 0.1 0.6 20.5 12.0 33.2 9
   clk_rxa 1 trunk 1 1 0.2 0.6 0.7 4.4 35.9 70.4 112.2 71
   clk_rxa 2 leaf 8 8 0.1 0.1 5.0 19.6 150.2 26.8 201.8 68
   clk_rxa 2 trunk 5 0 1.2 0.9 1.8 62.7 193.1 205.8 465.5 425
   clk_rxa 3 leaf 68 0 486.1 604.4 236.8 74.3 62.5 0.0 1464.2 3795
   clk_rxb 0 trunk 1 1 0.0 0.0 0.1 0.0 20.7 1.0 21.8 9
   clk_rxb 1 trunk 1 1 0.9 0.6 0.4 6.5 40.0 73.3 121.7 76
   clk_rxb 2 leaf 8 8 0.1 0.1 1.0 2.4 107.4 82.1 193.1 74
   clk_rxb 2 trunk 6 0 0.8 0.8 3.7 88.2 220.4 151.4 465.3 431
   clk_rxb 3 leaf 68 0 469.8 594.9 198.2 83.0 102.5 20.8 1469.1 3772
   sinks clk_cfg 127, clk_core 5400, clk_rxa 1460, clk_rxb 1460, 8447 in all
   trunk: 103 nets (20 with a non-default rule), 4535.5 um, 98.0% on M5,M6,M7
   leaf: 457 nets (34 with a non-default rule), 11216.5 um, 22.2% on M5,M6,M7

The layout was not changed, so insertion, skew and the scheduled offsets are
those of ``scripts/clock_check.py`` on the same layout, late at SS and FF with the
extracted parasitics. All are within their limits (insertion under 350 ps, skew
outside the groups at most 80 ps, each offset early and at most 150 ps).

==================  ===============  ===============
Figure              SS (ps)          FF (ps)
==================  ===============  ===============
insertion, core     243.9            151.8
insertion, rxa      154.5            95.0
insertion, rxb      140.8            88.7
insertion, cfg      89.1             53.2
skew, core          20.8             19.2
lane read offsets   54.0 to 91.4     24.2 to 48.1
lane write offsets  21.2 to 38.3     6.9 to 25.7
schedule offsets    104.3 to 106.4   61.5 to 63.8
==================  ===============  ===============

The read-data fix moved the netlist, and run ``whole3`` signed off a layout built
again on the same outline (commit ``1888c02``). The check gives the same split
there, and insertion, skew and offsets stay inside their limits.

.. code-block:: text

   sinks clk_cfg 127, clk_core 5400, clk_rxa 1460, clk_rxb 1460, 8447 in all
   trunk: 122 nets (23 with a non-default rule), 4966.9 um, 97.9% on M5,M6,M7
   leaf: 456 nets (34 with a non-default rule), 11164.9 um, 21.9% on M5,M6,M7
   clock_wires: PASS

==================  ===============  ===============
Figure (whole3)     SS (ps)          FF (ps)
==================  ===============  ===============
insertion, core     250.8            157.8
insertion, rxa      146.8            97.8
insertion, rxb      137.3            88.6
insertion, cfg      83.0             50.1
skew, core          25.8             27.6
lane read offsets   63.1 to 97.9     32.2 to 49.5
lane write offsets  14.7 to 36.6     2.0 to 25.6
schedule offsets    106.5 to 128.0   58.2 to 79.7
==================  ===============  ===============

Not done: the leaf nets were not rerouted on M5 and above, so the effect of that
choice on insertion and skew is reasoned, not measured.
