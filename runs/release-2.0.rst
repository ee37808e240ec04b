Release 2.0, compact outline
============================

Release 2.0 synthesizes the sources of release 1.4 again and lays them out by the
grade's stages in an outline of 121.716 x 170.370 um, 20,736.8 um2 or 79.9% of
release 1.2's die, 1.4 times as tall as wide (``doc/plan.rst``, Release 2.0). The
configuration is ``signoff/link_sync_compact.toml``, the settings
``flow/compact.tcl`` and the make rules ``flow/compact.mk``. The runs below are in
the order they were made, and ``runs.rst`` has a row for each.

.. image:: ../doc/link_sync_compact.png
   :alt: routed layout of release 2.0, the lane buffers in four rows of four on the west side and the schedule RAMs at mid-height to their east

Layout runs
-----------

Synthesis at 909 ps (``csyn1``) gave 36,317 cells and 10,595.8 um2, memories
included, with an estimate of -33.5 ps before any layout. The netlist starts at
58.06% on the first core and 58.16% on the core of whole row pairs.

The first layout, ``compact1``, placed with +18.5 ps of setup at ideal clocks,
and the tree stage left +27.5 ps. Global routing found 96 gcell edges over the
adjusted capacity, every one with free tracks, against 102 for release 1.2's first
run, and after repair 52. All 52 lie in the 4 um strip below the lane field's
south row (x 20 to 80 um, y under 20 um), where that row's input and read logic
sits under the core's edge, and none in the channels between the rows, whose
tracks the plan counted. Detailed routing ended with no violation, and the
schedule RAMs' pins, which stand off the lane buffers' track phase, routed clean
(finding C3).

Release 1.3's spare stage then put 70 groups into the free sites of the routed
database. At 65% utilization it found too little room near the centres. Its
legalisation moved 270 spares over up to 12 rows, and the farthest cell stood
18.3 um from its group's centre (``tools/log_excerpts.rst``). The rule is 8 um. ``flow/spares_placed.tcl`` now puts the groups in on the placed
database, before the clock tree. Each cell takes the free site nearest its group's
centre, and the design's cells are legalised round them. On ``compact1b`` the
farthest cell stood 7.6 um from its centre, and a partial sign-off
(``compact1b_slack``) read +21.4 ps of setup and +8.9 ps of hold. On ``compact2``
the spares were still movable, and the legalisation of the tree and repair stages
carried three of them to 8.32 and 8.42 um, so the census failed. From ``compact3``
on, the spares stay fixed, and the census passes with 7.7 um.

The first whole sign-off run, ``compact_whole1`` on ``compact3``, failed three
checks. ``lock`` failed because the compact bench's RTL target had been added to
the locked ``tb/bench.mk``. It moved to ``tb/compact_bench.mk``. ``record``
wanted a first run with ``--record``. ``electrical`` failed on five pins:

.. code-block:: text

   fail slew/func/SS: 5 pins over; worst rebuffer52/A 0.3524 ns (at most 0.32), rebuffer66/A 0.3521 ns (at most 0.32)

All five are loads of one net of the scan enable tree, which a BUFx2 drives to 12
buffers over 80 um. Both modes hold ``scan_en`` constant by case analysis, and the
flow's timer gives a net behind a constant no slew of its own, so it read 23 ps at
that buffer's input and 158 ps at the far loads, where OpenROAD's timer, like
sign-off, read 214 and 368 ps. The parasitics of the two agreed within 7%. The eco
stage (``flow/eco.tcl``) now runs on a copy of the extracted routed database, and
a layout can name ports to be freed from case analysis for its electrical repair
alone (``eco_free_ports`` in ``flow/compact.tcl``). With ``scan_en`` freed it
resized 2 cells and inserted 2 buffers on that tree, and its hold repair at a 5 ps
margin added 264 hold buffers and resized 98 cells. 531 nets were routed again,
with no violation.

Run ``compact_whole2`` (``--record``, commit ``c2c7dff``) on that layout,
``compact4``, ended in **SIGNOFF PASS** with 29 checks passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 182 s
   PASS  ir           2 of 2 items passed, 627 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... die_area_um2=20737 core_area_um2=19462 cell_area_um2=7342.1 wire_length_um=4.8298e+05 power_mw=145.64 period_ns=0.909 setup_slack_ns=0.065174 hold_slack_ns=0.00925 ...
   SIGNOFF PASS link_sync_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The read-back of the views first failed with 12 faults (``compact_readback1``),
among them a physical netlist 115 instances short and the register port's hold
at FF 17.5 ps off sign-off. The views, mode constraints, physical netlist and
offsets had been written from the database before the eco. They now read the
eco's final database, and ``compact_readback2`` passed with no fault.

Against release 1.2
-------------------

Release 1.2's figures are from its whole run ``grade_whole3`` and the own checks
on its layout (``release-1.2.rst``), release 2.0's from run ``compact_whole2`` and
the own checks on its layout. Power and drop rest on the memories' typical-only
views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - Die area
     - 25,939.6 um2 (136.08 x 190.62 um)
     - 20,736.8 um2 (121.716 x 170.370 um), 79.9%
   * - Starting and routed utilization
     - 46.03% and 51.0%
     - 58.16% and 65.4%
   * - Standard-cell area, placed instances
     - 7,112.3 um2, 47,466 cells
     - 7,342.1 um2, 49,334 cells (1,449 spares and ties included)
   * - Wire length
     - 512,214 um
     - 482,976 um
   * - Global-route overflow
     - none (102 gcell edges over the adjusted capacity, all with free tracks)
     - none (96 edges before repair and 52 after, all with free tracks)
   * - Setup at SS, hold at FF
     - +29.5 ps, +5.8 ps
     - +65.2 ps, +9.3 ps
   * - Core skew
     - 22.1 ps (``clk_core``)
     - 27.9 ps (``clk_core``), 28.0 and 11.7 ps (receive clocks)
   * - Insertion at SS
     - 250.6, 149.8, 145.4 and 81.9 ps (core, rxa, rxb, cfg)
     - 246.6, 157.8, 141.9 and 80.4 ps
   * - Scheduled offsets at SS
     - lane read 59 to 105 ps, lane write 22 to 41 ps, schedule 67 to 121 ps
     - lane read 50.0 to 80.8 ps, lane write 17.2 to 41.7 ps, schedule 92.6 to 94.6 ps
   * - Hold buffers
     - 3.15% of area
     - 3.73% of area (3,431 cells)
   * - SLVT cells
     - 7.58%
     - 8.70% (4,291 cells)
   * - Power at SS (workload)
     - 145.5 mW
     - 145.6 mW
   * - Static drop
     - 1.28% on VDD, 1.16% on VSS
     - 1.04% on VDD, 0.86% on VSS, fed at 11 M9 pins of each rail
   * - DRC
     - none (67,264 markers in rules that stock blocks break too)
     - none (54,030 such markers)

Setup improved by 36 ps, and the worst path is a lane write CRC syndrome
(+65.2 ps). The shorter die brought the drop down against the plan's estimate of 1.6%,
because the 11 pins of each rail now lie closer to the lane buffers.

By class, setup at SS and hold at FF (``make compact-paths``):

.. code-block:: text

   Class                          Setup func   Hold func
   lane write                     +65.2        +9.2 (estimate)
   lane read                      +114.7       +32.1
   control, time base and resets  +133.4       +20.8
   steering crossbar              +134.1       +19.7
   east ports                     +138.4       +13.5
   barrier loop                   +157.6       +34.9
   crossing bounds                +181.7       -
   latency FIFO                   +182.8       +31.6

Own checks
----------

On the layout of ``compact4``: the clock check, clock wiring, cell mix, floorplan
targets with the compact figures (58.16% against 58%, height over width 1.3997)
and the scan shift simulation of all 16 chains passed (``make
compact-own-checks``). ``queue.full_seen``, the flop of ``FIFO_STATUS`` bit 9, is
on a chain. The spare census passed with 69 groups, 2.59% of the cell area, every
register within 19.76 um of a complete group's centre and every cell within 7.72
um of its own (``make compact-census``). The X check of the release 1.4 sources,
the SLVT paths and the read-back passed. All twelve bench runs passed at gate
level on the routed netlist (``make compact-bench-gates``) and on the RTL in the
simulator through the compact bench top (``make bench-compact``), ``barrier``
among them (``bench-precision.rst``).

``make compact-lib-compare`` compares the timing views with release 1.4's. The
same 2,224 ports and 4,390 arcs are in both. At SS the functional ports' worst
figures moved by at most 54 ps (the register port's input setup, 54 ps less), and
the scan ports' by up to 90 ps. Four scan chains changed their clock domain, so the
related clocks of ``scan_in`` and ``scan_out`` bits 3, 4, 7 and 8 differ
(``doc/integration.rst``, Release 2.0).

Release build
-------------

.. code-block:: text

   git clone ... && git checkout f3b579e      # build/ linked to an empty folder
   make signoff SIGNOFF_JOBS=10               # 152 minutes, no failed step (run rel20)
   signoff run signoff/link_sync_compact.toml --release   # SIGNOFF PASS, 16 minutes (run compact_release)

The six verdicts of ``rel20``, and the release run:

.. code-block:: text

   SIGNOFF PASS link_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS link_sync_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS link_sync_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS link_sync_1100_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS link_sync_1100_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS link_sync_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS link_sync_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults    (compact_release, report.json release true, not_run empty)

Run ``rel20`` rebuilt every layout from the committed files. Releases 1.0 to 1.4
came out byte for byte (``final.def`` 203f083a, 02465dd4, b60570de, f19d5887 and
c0ee3c97), and release 2.0 as 49250202, the layout of ``compact4``. All six
configurations ended in **SIGNOFF PASS** (29 checks for ``link_sync.toml`` and
30 for each of the others), and every own check after them passed: the release
1.4 bench failed on release 1.3's netlist as it must, and release 2.0's twelve
bench runs passed at gate level and in the simulator. The compact sign-off gave
the figures of ``compact_whole2``. ``make`` made ``doc/offsets.rst`` again with
the compact layout's section, committed after the release commit. The release
run ``compact_release`` on the same layout, built in the working folder, passed
with ``release`` true and nothing left out. ``.ci/run`` on a fresh clone of
``5eb7003`` with an empty ``HOME`` passed 20 of 20 steps in 9 minutes (run
``ci20``).

Not run
-------

The placed utilization is reported, not bounded: ``build/compact/flow/placed.json``
gives 6,716.0 um2 of placed cells, 61.2% with the memories, between the starting
58.16% and the routed 65.4%. The gate-level runs start from registers at 0 and take no cell delays. No layout
of a narrower lane field or wider channels was made, since the first field routed.
The scan enable tree was freed from case analysis only in the eco's electrical
repair, and the other nets behind constants (``scan_mode``, the resets in
``shift``) were not timed free; sign-off's ``electrical`` check found no other
slew or load over its limit.
