Early clock groups of the RAMs
==============================

The scheduled groups take the RAM clock pins early by hanging them on a higher
branch of the finished tree. Trials on a stand-in netlist and then the real one
settled how.

Falling back to the clock port for a RAM that had no branch within reach made two
read clock pins late, not early, with 290 ps of arrival and 235 ps of slew. The
script now never falls back to the port. Hanging the RAM pins straight on the
branches failed too. A RAM clock pin is 25 fF, as much as about 50 register clock
pins, so the root net grew from 32 to 160 fF and the offsets spread from -243 to
+145 ps. Each RAM clock pin now gets its own buffer at the nearest pin of the
chosen branch.

The receive trees are only about four levels deep, so the write group reaches 16
to 46 ps where the plan asked for about 60. Hold at the RAM inputs still passes at
FF, and the offsets in ``doc/offsets.rst`` are those the tree gives.

=============  ======================  ==================
Group          First try (stand-in)    Committed scripts
=============  ======================  ==================
lane read      -1 to 78 ps             54 to 88 ps
lane write     18 to 49 ps             16 to 37 ps
schedule       82 to 85 ps             94 to 113 ps
=============  ======================  ==================

The committed figures are at SS from the routed layout of ``first-pass.rst``,
each corner timed alone with extracted parasitics. They rest on the RAMs'
typical-only views and are estimates.
