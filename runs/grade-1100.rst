1.1 GHz grade
=============

The grade synthesizes the patched sources of release 1.1 at 909 ps and lays them
out with the release stages on the release 1.1 outline, macros, grid and pins
(``doc/plan.rst``, Release 1.2). The runs below are in the order they were made.
Timing from synthesis and from the flow's own stages is an estimate of those
tools; only the sign-off runs give sign-off figures.

.. image:: ../doc/link_sync_1100.png
   :alt: routed layout of the 1.1 GHz grade, the lane buffers in four columns on the west side and the schedule RAMs near the centre, as in release 1.1

Synthesis
---------

At the release's medium effort, synthesis at 909 ps left the lane B window check
235.6 ps short by its own estimate (ideal clocks, wires by fan-out). The path
ran from ``time_base.local_time[0]`` through 18 FAx1 carries of the 24-bit sum
to ``in_window_read``. Release 1.0 at 1.0 GHz had come out of synthesis 217.1 ps
short and closed after layout, so the estimate alone did not rule medium effort
out. The medium netlist was not laid out. High effort builds at medium as well
and keeps the better result, and it came out 206 ps ahead by the same estimate.

=========  ========  =================  =============  ======  ============
Run        Effort    Worst (estimate)   TNS            Cells   Area (um2)
=========  ========  =================  =============  ======  ============
``gsyn1``  medium    -235.6 ps          -5,669.3 ps    36,894  10,689.8
``gsyn2``  high      -29.6 ps           -1,042.3 ps    35,928  10,575.7
=========  ========  =================  =============  ======  ============

After ``gsyn2`` the worst estimated paths end at group B's receive time and load
number registers, and the window check is no longer among the 20 worst. The
grade's settings keep high effort. Its netlist starts at 46.03% utilization on
the frozen outline, against 45.99% for release 1.0.

First placed timing at 909 ps
-----------------------------

``make grade-placed-classes`` times the placed DEF at SS with ideal clocks and
placement parasitics, and sorts each endpoint's worst setup path into the classes
of ``runs/worst-paths.rst``. ``make placed-classes`` does the same for release 1.0
at 1.0 GHz. Neither layout has had timing repair at this point.

=============================  ====================  ==================
Class                          Release 1.0, 1.0 GHz  Grade, 909 ps
=============================  ====================  ==================
lane write                     +29.2                 +12.1
lane read                      -87.5                 +45.4
steering crossbar              +83.5                 +45.7
register file and port         -21.4                 +30.0
latency FIFO                   +51.2                 +89.8
barrier loop                   +57.7                 +53.6
crossing bounds                +135.2                +85.5
control, time base and resets  +84.8                 +88.8
east ports                     +207.5                +134.5
north ports                    +355.1                +270.9
schedule read (estimate)       +475.4                +330.8
west ports                     +456.5                +377.8
scan                           +241.7                +279.3
=============================  ====================  ==================

Every class of the grade met at placement. The two classes that release 1.0
missed there, and that the plan expected to miss by 30 to 57 ps at 909 ps, came
out of high-effort synthesis with 45.4 and 30.0 ps. The lane write class, whose
CRC syndrome the plan expected 8 ps short, is the closest.

Layout
------

Run ``grade1`` reached global routing with +22.9 ps of setup and +10.0 ps of hold
after repair, and no real overflow (102 gcell edges over the adjusted capacity,
every one with free tracks). The fill then stopped, because the repair had
placed SLVT cells and the fill offered no SLVT filler for their implant. The
grade's settings add SLVT fillers, and run ``grade2`` went on from the same
netlist and placement, which came out unchanged, to a detailed route with no
violation.

Repair after the clock tree swapped 8,338 cells between threshold voltages and
inserted 2,340 hold buffers, and on global routes swapped 3,555 more and
inserted 398. The result has 3,597 SLVT cells, 7.58% of 47,466 cells, against the
limit of 25%. ``make grade-slvt-paths`` names the worst setup path through each
of them: 1,819 are on lane write paths (the CRC syndromes and receive times),
1,088 on the crossbar, 320 on the register file and port, 164 on lane read and
the rest spread over seven classes.

==========  =================  ================  ==============  ============
Run         Setup (flow)       Hold (flow)       Stage           DRC
==========  =================  ================  ==============  ============
``grade1``  +22.9 ps           +10.0 ps          fill, stopped   not routed
``grade2``  +25.0 ps           +7.0 ps           finished        0
==========  =================  ================  ==============  ============

The partial sign-off run ``grade_slack`` (``--only slack,electrical``) on the
``grade2`` layout gave +29.5 ps of setup at SS and +5.8 ps of hold at FF, and no
electrical violation.

The bench at 909 ps
-------------------

The first whole sign-off run, ``grade_whole1``, failed ``bench`` and stopped
``coverage``:

.. code-block:: text

   BENCH FAIL t=48354000 cycle=53137 barrier: arrive word 1 cycles from a forced arrival: parity error 0
   BENCH FAIL t=52472000 cycle=57662 barrier: slot 9: 0 releases after clear credits and an arrive word 1 cycles apart, expected 1

48,354,000 ps over 53,137 cycles is 910 ps a cycle. The bench is written in 1 ps
precision, so the core's half period of 454.5 ps was rounded, while ``clk_cfg``,
ten core periods by the bench's own rule, kept 9,090 ps. Its register port work
is scheduled in whole ``clk_cfg`` periods, so the barrier run's forced arrivals
slipped by a cycle. The run was stopped. With the bench built at 100 fs in the
grade's design file, ``grade_bench1`` passed every run, but failed the item that
asks some run to clock ``clk_cfg`` at its 10 ns, since every run gave it 9.09 ns.
``grade_bench2`` added a run of ``test=registers`` at ``+period_ns=1.0`` and passed
18 of 18 items.

Run ``grade_whole2`` then passed 27 checks and failed two:

.. code-block:: text

   FAIL  power        5 of 6 items passed
        fail period/clk_cfg: the workload test=workload runs clk_cfg at 9.09 ns, and the mode func signs it off at 10 ns
   ERROR ir           0 of 1 items passed

The power check wants the busiest clock at its signed-off period and every other
clock no faster, and the bench cannot run the core at 909 ps with ``clk_cfg`` at
10 ns. An extra bench that wrapped the release bench and forced its ``clk_cfg``
from a 10 ns clock (``grade_power1``) changed nothing, because the power check
takes its workload from the main bench. The grade's bench top became that wrapper,
which forces the clock only when a run gives ``+cfg_period_ns``, and the
``test=registers`` run at 1.0 ns gave way to ``test=workload +cfg_period_ns=10``.
In ``grade_power2`` (``--only design,bench,power,ir``) every bench run passed and
the power and IR checks passed.

Whole sign-off
--------------

Run ``grade_whole3`` of ``signoff/link_sync_1100.toml`` on the ``grade2`` layout,
with ``--record``, which wrote the grade's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  frozen       4 of 4 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... power_mw=145.5 period_ns=0.909 setup_slack_ns=0.029456 hold_slack_ns=0.005761 ...
   SIGNOFF PASS link_sync_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The path classes of its timing tables (``make grade-paths``) leave every class at
909 ps with more margin than the plan expected. Setup at SS and hold at FF, in ps:

=============================  =================  ================  =====================
Class                          Setup, grade       Hold, grade       Setup, release 1.0
=============================  =================  ================  =====================
lane write                     +29.5              +12.5 (estimate)  +80.2 at 1.0 GHz
lane read                      +61.7              +35.1             +57.5 at 1.0 GHz
register file and port         +67.3              +34.9             +31.5 at 1.0 GHz
latency FIFO                   +100.9             +31.9             +86.3 at 1.0 GHz
crossing bounds                +105.5             none              +186.0 at 1.0 GHz
east ports                     +123.0             +16.1             +188.9 at 1.0 GHz
steering crossbar              +128.3             +19.6             +127.8 at 1.0 GHz
barrier loop                   +133.0             +35.5             +161.6 at 1.0 GHz
control, time base and resets  +164.0             +17.7             +126.2 at 1.0 GHz
schedule read                  +191.4 (estimate)  +42.7 (estimate)  +323.2 at 1.0 GHz
north ports                    +241.4             +5.8              +333.2 at 1.0 GHz
scan                           +249.0             +9.6              +256.5 at 1.0 GHz
west ports                     +307.9             +7.3              +370.0 at 1.0 GHz
=============================  =================  ================  =====================

The worst setup path is now the CRC syndrome of lane a4, from ``word[57]`` to
``stored_syndrome[3]``, and the worst hold path ``cfg_req`` into
``register_port.request_pin`` at +5.8 ps. The read address of lane read, which the
plan budgeted at about +10 ps with a 90 ps offset, has +101 ps of capture setup
at SS in ``doc/offsets.rst`` with offsets of 59 to 105 ps.

Power
-----

From the sign-off power check on the workload, at SS, with the memories from
their typical views and the specification's figures (estimates):

=====================  ========================  ======================
Figure                 Release 1.1, 1.0 GHz      Grade, 1.1 GHz
=====================  ========================  ======================
Run                    ``rel11``                 ``grade_whole3``
Total                  132.6 mW                  145.5 mW
Memories               114.3 mW                  125.5 mW
Leakage                2.47 mW                   2.72 mW
Standard-cell leakage  0.145 mW (LVT and RVT)    0.403 mW, 0.260 of it SLVT
Static IR drop, VDD    1.14% (7.2 mV)            1.28% (8.1 mV)
=====================  ========================  ======================

The SLVT cells add about 0.26 mW of leakage, which the cells of release 1.1
(LVT and RVT only) did not have. The memories' leakage is 2.32 mW in both.

Own checks and read-back
------------------------

On the ``grade2`` layout, ``make grade-own-checks`` passed the clock, clock
wiring, cell mix, floorplan and scan shift checks (all 16 chains, 125 to 605
flops), ``make grade-lef-compare`` found the abstract's outline and 2,226 pins
equal to release 1.1's, ``make grade-equiv-routed`` proved the routed netlist
equal to the patched RTL with the scan enable held at 0, and the X check of the
patched sources passed. ``make grade-readback`` against run ``grade_whole3``
failed on one interface:

.. code-block:: text

   fault: func setup at ss: register port inputs, parent slack 5298.5 ps against signoff 5311.9 ps, tolerance 10 ps
   fault: func setup at ss: register port inputs, parent slack 5298.5 ps against block 5306.8 ps, tolerance 5 ps
   readback: FAIL, 4 faults

The other two faults are the same figures in ``shift``. In the block the path
runs from ``cfg_addr[11]`` through its input buffer, two OR4x1, an AO32x1 and an
OA33x2 to ``register_port.request_level``, 354.7 ps inside the block, against a
capture clock that arrives 57.9 ps after the clock pin at the early derate. In
the parent the view gives ``cfg_addr[11]`` a library setup time of 325.9 ps
against ``clk_cfg``. With the 3.4 ps up to the pin, that is 7.6 ps more than the
block's 354.7 ps of data path less its 57.9 ps of capture clock plus the flop's
25 ps of setup, and the parent's clock reaches the pin 0.8 ps earlier, which
makes up the 8.4 ps. Both sessions launch from the same 81.4 ps reference
latency. The same interface of release 1.1 agrees within 0.2 ps.

The cause was found in run ``grade_readback2``. Timing the path in the router's
session that writes the views, from the same database, constraints and
parasitics, gave the AO32x1 and the OA33x2 2.1 and 8.5 ps more than the block's
read-back session. ``report_dcalc`` on the OA33x2 showed the same table values in
both sessions, and in the router's session a further delay of 7.9 ps for the
gate's joint inputs (excerpt in ``tools/log_excerpts.rst``): its timer times the
inputs of a gate that carry one signal as switching together
(``tools/README.rst``), and sign-off and the read-back time them one by one. The grade's views were written again with that off
(``tools/view_timing.tcl``, sourced by ``flow/views.tcl`` for the grade only) from
the unchanged layout of ``grade_whole3``. Of the five Liberty files 933 to 1,079
lines changed. ``make grade-readback`` against ``grade_whole3`` then passed with
no fault: the register port inputs read 5,306.9 ps in the parent against 5,306.8
in the block and 5,311.9 in sign-off, and every other interface came out as
before. The abstract LEF came out byte for byte as before. The views of releases
1.0 and 1.1 are written with the router's default as released, and their
read-back passes with it. In probe ``rel11_readback_probe``, release 1.1's four
read-back views were written with the same hook into a scratch folder and read
back against the development build's sign-off of the release 1.1 configuration
(``build/signoff/link_sync_eco``, whose setup, hold and power equal run
``rel11``'s): it passed, and one interface moved by more
than 0.05 ps, the DMA input's hold at FF, from 29.0 to 31.7 ps against 32.0 in the
block. Release 1.1's views are thus up to 2.7 ps pessimistic on the interfaces,
within the tolerance; they were not changed.

Not checked here
----------------

The flow's placed and global-route figures are its own estimates and were not
compared with sign-off's. No run clocks the core at 909 ps against a
``clk_cfg`` of 10 ns except the workload. The SLVT path names come from the
flow's parasitics, not sign-off's.
