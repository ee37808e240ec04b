Hand-off views read back
========================

The hand-off views of the layout that run ``whole2`` signed off (commit
``f63ee9a``) were written again by ``make views`` into a build folder of their
own, from ``final.odb`` and the finished SPEF files. ``make readback`` then read
them against a copy of that run's output (``READBACK_REF``), and ``make
readback-negative`` fed it four bad views. The views took about 2 minutes on 4
threads, the read-back 1 minute 40 seconds and the negative runs 1 minute 50.

The read-back has three parts. The hand-off constraints of each mode are read in
openroad, without the sign-off command's SDC procedures, on the block's own
netlist and SPEF, and each port is timed (the block column below). The LEF, one
timing view and a netlist that only instantiates ``link_sync`` are read as a
parent design, with the block placed in an empty outline, and every pin is found
on its planned edge and layer (2,224 signal pins, supplies on M9). The parent
then times its ports against the specification's budgets, setup with the SS view
and hold with the FF view (the parent column).

Budgets count from the mean clock arrival at the block's registers. Sign-off
takes that arrival at one reference register per clock (``-reference_pin``), late
in setup and early in hold. The parent's budget clocks take the same register's
arrival from the block read-back, and its midpoint must lie within 3 ps of
sign-off's mean arrival. The largest distance seen was 1.7 ps (``clk_core`` and
``clk_rxa`` at SS).

Cause and fix
-------------

The first parent run put the budget clocks at the mean arrival itself. Inputs then
read up to 20 ps better than sign-off (``east_done`` setup 238.4 ps against
218.0 ps), because the reference register of ``clk_core`` arrives 17.9 ps after
its midpoint when timed late at SS. The parent now uses the late and early
arrivals as sign-off does.

Outputs then read 16 to 22 ps better than the block read-back at SS and 7 to 11
ps better at FF (``east_data`` setup 170.7 ps, against 148.3 ps in the block
read-back and 143.4 ps at sign-off). The timing views carry the 5% derates in
their setup and hold arcs but not in their clock-to-output arcs. A view written
with the derates set to 1.0 had the same clock-to-output tables and changed setup
and hold tables. The parent therefore applies the constraints' 0.95 and 1.05
derates to cell and net delays, as the chip must. The input slacks moved by under
1 ps with them, so the check arcs are not derated twice. Every parent slack then
lay within 3.3 ps of the block read-back.

In ``shift`` the clock gates' test enable is held at 1, and openroad passes no
rising edge through such a gate, so 5 scan inputs and 5 scan outputs stay
untimed in the block read-back. Sign-off and the parent, with the ``shift``
views, time them. Those ports are compared in the parent only.

Results
-------

Slack in ps, setup at SS and hold at FF. Sign-off is the worst per-endpoint slack
of run ``whole2`` on a port of the interface. The read-back must lie within 10 ps
of sign-off, which allows for sign-off's own extraction and for its choice of a
reference register at each corner where the hand-off constraints carry one for
all. The parent must lie within 5 ps of the block read-back, which is the view's
own error.

``func``:

=================  =====  ========  ======  ======  ========  ======  ======
Interface          Ports  Setup                     Hold
-----------------  -----  ------------------------  ------------------------
\                         sign-off  block   parent  sign-off  block   parent
=================  =====  ========  ======  ======  ========  ======  ======
west A lanes in    520    399.2     398.0   398.4   6.8       7.2     6.7
west B lanes in    520    378.1     377.4   377.6   8.5       8.6     8.3
east done in       16     218.0     217.7   218.0   13.7      14.0    13.3
east slots out     1041   143.4     148.3   146.8   54.9      54.9    55.4
transmit out       2      315.4     313.7   312.4   69.5      70.3    70.9
register port in   46     5323.4    5319.2  5319.3  12.6      12.0    11.6
register port out  33     5395.7    5388.1  5386.7  67.2      68.2    68.8
DMA in             1      5483.4    5480.7  5481.4  27.6      28.0    24.7
DMA out            3      5442.3    5438.8  5437.6  84.0      85.2    85.8
scan in            16     337.3     334.1   334.3   6.3       6.1     5.6
scan out           16     270.5     271.2   269.9   56.6      56.9    57.5
=================  =====  ========  ======  ======  ========  ======  ======

``shift`` gave the same hold slacks as ``func``. Its setup slacks:

=====================  ========  ======  ======
Interface              sign-off  block   parent
=====================  ========  ======  ======
west A lanes in        5529.2    5528.0  5528.4
west B lanes in        5508.1    5507.4  5507.5
east done in           5448.0    5447.7  5448.0
east slots out         5423.4    5428.3  5426.8
transmit out           5495.4    5493.7  5492.4
register port in       5323.4    5319.2  5319.3
register port out      5395.7    5388.1  5386.7
DMA in                 5483.4    5480.7  5481.4
DMA out                5442.3    5438.8  5437.6
scan in                5467.3    5492.8  5464.3
scan out               5400.5    5401.2  5399.9
=====================  ========  ======  ======

The block's ``shift`` scan inputs are held to sign-off's worst over the ports that
openroad times (5494.8 ps). The physical netlist has 115,115 instances, as the
layout has, each joined to ``VDD`` and ``VSS``.

Run whole3
----------

After the read-data fix the layout was built again, and run ``whole3`` signed it
off. ``make readback`` on that layout and run (commit ``1888c02``) first stopped
on a ``shift`` view that it could not time:

.. code-block:: text

   fault: cannot run: build/readback/views/parent_shift_ss.log: timer ended with 1
   [ERROR STA-0562] set_clock_latency -inf is not a known keyword or flag.

The hand-off ``shift`` constraints now count the ``clk_core`` budgets from
``crossbar.slots[13].slot_data[3]``, a register behind a slot clock gate. In
``shift`` that gate's test enable is held, openroad passes no edge through it,
and the register had no arrival. Both modes share the same trees, so the read-back
now takes such a register's arrival from the ``func`` session at the same corner
and says so in a note. The block session still drops every ``clk_core`` budget in
``shift``, since the timer sees no arrival at the reference pin, so those ports
count as untimed in the block read-back, like the scan ports behind held gates,
and the parent is held to sign-off alone on them. The read-back then passed:

.. code-block:: text

   shift  setup  ss     east slots outputs            1041    5468.9         -    5461.8  (977 ports untimed in the block read-back, clock gate held open)
   note: shift ss: arrival at crossbar.slots[13].slot_data[3]$_SDFF_PP0_/CLK taken from func, its clock gate is held open
   readback: PASS, 0 faults

``func`` on the ``whole3`` layout, slack in ps:

=================  =====  ========  ======  ======  ========  ======  ======
Interface          Ports  Setup                     Hold
-----------------  -----  ------------------------  ------------------------
\                         sign-off  block   parent  sign-off  block   parent
=================  =====  ========  ======  ======  ========  ======  ======
west A lanes in    520    400.1     399.5   399.6   5.5       5.8     5.7
west B lanes in    520    370.0     370.0   370.0   10.7      11.2    11.0
east done in       16     255.6     253.9   254.0   13.4      13.5    13.3
east slots out     1041   188.9     182.1   181.8   52.7      52.9    53.0
transmit out       2      333.2     331.7   331.0   67.3      67.9    68.0
register port in   46     5355.5    5352.4  5352.2  10.8      10.7    10.3
register port out  33     5433.7    5429.5  5428.4  68.8      69.7    70.1
DMA in             1      5499.7    5497.5  5497.5  31.5      32.0    29.0
DMA out            3      5461.1    5459.1  5458.3  82.8      84.2    84.6
scan in            16     338.0     333.3   333.1   10.0      10.6    10.4
scan out           16     256.5     249.6   249.2   61.2      61.7    61.7
=================  =====  ========  ======  ======  ========  ======  ======

A chip that times the block flat in ``shift`` with a timer that passes no edge
through a held clock gate meets the same dropped budgets. ``doc/integration.rst``
says so, and the ``shift`` Liberty views carry those interfaces.

Release run rel1
----------------

``make signoff`` on the release commit ``1cfd418`` read the views back against
its own sign-off run ``rel1`` and passed (``readback: PASS, 0 faults``). Its
result files are byte for byte those of the read-back against run ``whole4``,
and its ``func`` table is the ``whole3`` table above, since the views and the
sign-off reports are the same (``release-1.0.rst``).
``make readback-negative`` on the release views found each of the four bad
inputs below again.

Negative runs
-------------

Each bad view was made from the good one at run time by
``scripts/readback_faults.py``, and each read-back failed on exactly one fault:

.. code-block:: text

   east_valid[0] moved to the west edge of the LEF
   fault: abstract: east_valid[0] on west M4, planned east M4
   setup arc of rxa_word[0] taken out of the SS view
   fault: func setup at ss: the parent read-back leaves 1 west A lanes inputs untimed that sign-off times, first rxa_word[0]
   max input delay of rxa_word[0] set to 450 ps in the func constraints
   fault: func: rxa_word[0] max input delay 0.45 ns, the specification's budget 0.4 ns
   VSS connection taken off one filler in the physical netlist
   fault: physical netlist: 1 instances without both supplies, first FILLER_0_1014

A missing sign-off folder ended as ``fault: cannot run: .../sta.tsv: missing``.

Not checked
-----------

- The TT views, setup at FF and hold at SS were not read back.
- The reset inputs have no budget and were not compared. Recovery and removal
  arcs, pulse-width and period arcs on the clock pins, and the clock tree path
  arcs were not read.
- The GDS was kept as before and not read back. The LEF's obstructions were
  checked for presence on M1 to M7 only, and no wire was routed to a pin.
- The physical netlist was checked for its instance count and supply pins, not by
  LVS.
- The tables above the section on run ``whole3`` come from a copy of run
  ``whole2``. The negative runs were repeated on the ``whole3`` layout.
- In ``shift`` the block read-back cannot time the ``clk_core`` interfaces and the
  scan ports behind held clock gates, so only the parent compares them with
  sign-off.
- Slacks through the memories rest on their typical-only views and are estimates.
  No port path in this table passes through a memory.
