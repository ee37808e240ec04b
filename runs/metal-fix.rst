Metal-only fix: FIFO full seen
==============================

Release 1.4 adds bit 9 of ``FIFO_STATUS`` to the routed release 1.3 layout from
its spares and metal alone (``doc/plan.rst``, Release 1.4). ``flow/metal.tcl`` reads
the release 1.3 database, finds the tapped nets from the pins of named registers,
cuts 21 spares of groups ``register_file_1`` and ``north_port`` from their tie nets,
wires them to the fix's nets, moves D of ``register_port.cfg_rdata[9]`` onto the
new read gate and routes the changed nets with an incremental global route and a
detailed route. No cell is added, removed, resized or moved, and the fill stays.
The stage is built by ``make metal-layout`` and takes under a minute.

First choice of groups: the census reach
----------------------------------------

The first gate map put the pointer compare into group ``queue``, the nearest to
the pointer registers. The spare census, run on the release 1.3 layout with the
21 spares listed as used, then failed its reach rule: with ``queue`` and
``north_port`` both incomplete, four FIFO registers
(``queue.storage[11..15].stored[6]``) lay 20.0 to 21.2 um from a complete group's
centre, over the 20 um limit. The compare moved to ``register_file_1``, 13 um from
the pointers, and the farthest register stays at 19.4 um, as in release 1.3.
``register_port`` in its place left fourteen port registers up to 23.7 um away.
This is finding M10 of ``doc/design_review.rst``.

First route: changed nets above M4
----------------------------------

The first stage held the incremental global route to M2 to M4 and ran the
detailed route on the design's layers, M2 to M7, as the release 1.3 trial did.
The route ended with no violation, but the wiring comparison failed:

.. code-block:: text

   nets touched: 45 (21 added, 0 removed)
   layers changed: M1 (45 nets), M2 (45 nets), M3 (45 nets), M4 (33 nets), M5 (16 nets),
     M6 (6 nets), V1 (45 nets), V2 (45 nets), V3 (33 nets), V4 (16 nets), V5 (6 nets)
   fault: M5 changed on 16 nets: _00516_ _00517_ _00518_ _00519_ _00520_ _00553_ ...
   WIRE COMPARE FAIL

The guides of those nets lay on M1 to M4 (written out and read), so the detailed
router had left them. The trial's four short nets had not shown it. A detailed
route with M4 as its top layer, tried on a copy, routed 10,761 nets again, as in
the trial's first try. With the changed nets routed first and without timing
(``tools/route_first.tcl``), they kept to their guides and no other net moved:

.. code-block:: text

   nets touched: 45 (21 added, 0 removed)
   layers changed: M1 (43 nets), M2 (45 nets), M3 (45 nets), M4 (35 nets),
     V1 (43 nets), V2 (45 nets), V3 (35 nets)
   supply wiring: unchanged
   WIRE COMPARE PASS

An earlier version of the stage also checked the tapped nets' layers with the
database's wire decoder. The decoder returned only the first path of a net and
did not end on another, so the check was removed. The layers are checked after the
route on the DEF (``make metal-wires``) and on the GDS (``make metal-gds-compare``).

Three builds of the stage at four threads gave the same layout, ``final.def``
sha256 ``c0ee3c97b2e00a31``, the last with the router's options taken from
``tools/``.

Wiring and masks
----------------

The 45 changed nets are the 21 new ones, 18 tapped nets (16 signal nets, the old D
of ``cfg_rdata[9]`` and the clock leaf ``clknet_leaf_2_clk_cfg``) and the 6 tie
nets of the two groups, as the plan counted. The GDS comparison of release 1.3 and
1.4 by layer (``scripts/gds_compare.py``, allowed M1 to M4 and V1 to V3):

.. list-table::
   :header-rows: 1

   * - Layer
     - XOR area (um2)
     - Polygons
   * - M2 (20/0)
     - 0.950
     - 195
   * - V1 (21/0)
     - 0.036
     - 112
   * - V2 (25/0)
     - 0.084
     - 258
   * - M3 (30/0)
     - 5.424
     - 271
   * - V3 (35/0)
     - 0.139
     - 322
   * - M4 (40/0)
     - 5.349
     - 146

No other layer and no label differs, M1 included: the new V1 vias land on the
cells' M1 pins, whose shapes were there already. The SRAMs have no layout in the
GDS and are compared by placement. The comparison took 97 s at four threads. On
release 1.2 against release 1.3, where the spares were placed, the same command
fails and names the base layers, as it must (``make metal-gds-compare-negative``):

.. code-block:: text

   GDS COMPARE FAIL: well.pin (1/251), P_SUB.pin (3/251), Gate (7/0), GCut (10/0), Active (11/0),
     LIG (16/0), LISD (17/0), V0 (18/0), V4 (45/0), M5 (50/0), V5 (55/0), M6 (60/0), SDT (88/0),
     SLVT (97/0), LVT (98/0)

Changed paths
-------------

From the flow's own timing with one corner loaded in each session
(``make metal-changed-paths``, ``flow/metal_paths.tcl``), slack in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.3, SS setup
     - Release 1.4, SS setup
     - Release 1.3, FF hold
     - Release 1.4, FF hold
   * - into D of the fix's flop
     - none
     - 9,242.9
     - none
     - 66.1
   * - into D of ``cfg_rdata[9]``, worst
     - 579.7
     - 517.0
     - 73.0
     - 57.0
   * - through ``write_pointer_sync.stage2`` QN, worst of five
     - 8,521.1
     - 8,430.4
     - 19.8
     - 36.8
   * - through ``read_pointer_gray`` QN, worst of five (crossing into the core, 909 ps bound)
     - 688.8
     - 644.8
     - 17.9
     - 33.7
   * - through ``port_state`` QN, worst of two
     - 8,760.3
     - 8,690.6
     - 25.9
     - 32.3
   * - through ``hold_write`` QN (crossing into the core)
     - 643.1
     - 615.5
     - 27.9
     - 36.0
   * - through ``hold_wdata[9]`` QN (crossing into the core)
     - 701.7
     - 641.3
     - 21.5
     - 40.9
   * - through ``reset_cfg.hold2_n`` QN
     - 8,622.4
     - 8,476.4
     - 26.0
     - 53.2

The worst setup into ``cfg_rdata[9]`` is the ``clk_core`` path under the 909 ps
bound, which loses 62.7 ps to the AO22 and its wire, more than the plan's 48 ps
estimate of the gate alone. Its worst hold is now the one-gate path from
``hold_write``, 57.0 ps, where the plan expected about 40. Every tapped net gained
hold and lost 28 to 146 ps of setup, on paths with at least 615 ps to spare. The
``clk_cfg`` sinks number 128 against 127, with arrivals of 40.0 to 42.0 ps at FF
and 5,083.5 to 5,086.6 ps at SS, as the timer reports them, in both releases.
The own clock check gives ``clk_cfg`` an insertion of 82.0 ps at SS and a skew of
2.2 ps over its 128 sinks. The new sink is the latest of them:

.. list-table::
   :header-rows: 1

   * - Clock pin on leaf 2 (early, late arrival, ps)
     - Release 1.3, SS
     - Release 1.4, SS
     - Release 1.3, FF
     - Release 1.4, FF
   * - ``spare_north_port_flop_0``
     - tied
     - 69.0, 82.0
     - tied
     - 41.7, 49.1
   * - ``queue.read_empty``, an old sink of the leaf
     - 67.8, 80.5
     - 68.3, 81.1
     - 40.7, 47.8
     - 41.0, 48.1
   * - ``register_port.cfg_rdata[9]`` (leaf 3)
     - 68.6, 80.8
     - 68.6, 80.8
     - 40.6, 47.3
     - 40.6, 47.3

The leaf's old sinks arrive 0.3 to 0.6 ps later, since the leaf net was routed
again with one more load.

Sign-off
--------

The first whole run, ``metal_whole1``, was stopped after a minute, because the
bench patch changed after it started. ``metal_whole2`` (``--record``, commit
``566bb9b``, 32 minutes at 12 jobs) ended in SIGNOFF PASS:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 325 s
   PASS  frozen       17 of 17 items passed, 353 s
   PASS  equiv        6 of 6 items passed, 652 s
   PASS  rtl          7 of 7 items passed, 945 s
   PASS  gatesim      24 of 24 items passed, 1418 s
   PASS  drc          3 of 3 items passed, 1443 s
   PASS  mutants      2 of 2 items passed, 1535 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS link_sync_1100_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found 0 changes in the base layers, placement, ports, pins, pin
order, outline and each held layer, and counted 0 cells added, removed, resized or
moved and 45 nets routed again, within the goals set from the plan (at most 90).
``equiv`` paired the spare flop with the resynthesized ``queue.full_seen`` register
without an entry of its own. The figures equal release 1.3's: setup +29.4 ps at SS,
hold +5.8 ps at FF, 1.28% and 1.16% of drop at 145.5 mW (estimates on the RAMs'
typical views), 67,647 DRC markers in rules that stock blocks break too, mutants
29 of 30 and 20 of 20, lines 100% and branches 99.4%. ``record`` wrote 17 rows to
``runs/signoff.csv``.

Own checks on the same layout all passed: clock insertion and skew (``clk_cfg``
82.0 ps and 2.2 ps over 128 sinks, ``clk_core`` 250.6 ps and 22.0 ps), clock
wiring, hold buffers 3.06% and SLVT 7.33%, the floorplan targets, the scan shift
simulation through all 16 chains with 156 spare flops off them, of which
``spare_north_port_flop_0`` is clocked, the X check of the patched sources and
its faulty copy, the abstract against release 1.3's (2,226 pins), the wiring and
GDS comparisons, and the spare census with the 21 spares in use.

Bench on release 1.3's netlist
------------------------------

The release 1.4 bench at gate level on release 1.3's routed netlist
(``make metal-bench-old``) fails as it must, in runs ``dma`` and ``resets``:

.. code-block:: text

   FAIL dma 18 s: BENCH FAIL t=129120000 cycle=14189 dma: register 061 full seen with 16 results
     reads 00000010, expected 00000210 (mask 0000031f)
   FAIL resets 22 s: BENCH FAIL t=163480000 cycle=17965 resets: register 061 full before a cfg reset
     reads 00000010, expected 00000210 (mask 0000031f)

Other failures on the way
-------------------------

Several make commands started side by side raced on the stamps of the grade's
stages (``mv: cannot stat 'build/grade_1100/flow/stamps/scan_chains.new'``) and
stopped. Nothing was damaged, and the targets passed when run again from one make
command. Make targets of this project are run one command at a time.
