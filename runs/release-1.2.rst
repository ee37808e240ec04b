Release 1.2
===========

Release 1.2 is commit ``e4cc4d0``. It adds the 1.1 GHz grade of
release 1.1 (``runs/grade-1100.rst``) and keeps releases 1.0 and 1.1 as they
were. The first release commit, ``13e681d``, failed one own check,
the read-back of the grade's views; ``e4cc4d0`` writes the grade's views with a
gate's joint inputs timed one by one, as sign-off times them, and changes nothing
else that ``make`` builds. Both were built and signed off from a fresh clone with
``build/`` linked to an empty folder, on 15 cores.

Release commit ``e4cc4d0``
--------------------------

.. code-block:: text

   git clone REPOSITORY link_sync && cd link_sync && git checkout e4cc4d0
   mkdir -p EMPTY_FOLDER && ln -s EMPTY_FOLDER build
   make signoff SIGNOFF_JOBS=12                           # 146 minutes, exit 0
   signoff run signoff/link_sync_1100.toml --release --out build/signoff/rel13_release -j 12
                                                          # run rel13_release, 24 minutes

The clone lay in a folder beside which the specification's locked files were not
found at first, so the sign-off runs of the release 1.0 and 1.1 configurations
(``rel13_base``, ``rel13_eco``) report ``lock`` as not applicable. The locked
files were then made visible beside the clone, and the grade's run (``rel13``)
and the release run compared them and passed ``lock``; ``signoff run ... --only
lock`` of the other two configurations on the same clone then passed too (3 of 3
and 2 of 2 items).

``make signoff`` built the three layouts on 4 threads (``THREADS``, pinned),
which came out byte for byte as in the first build: ``final.def`` SHA-256
``203f083a``, ``02465dd4`` and ``b60570de``. The netlists, SPEF, SDC, abstract
LEF and every Liberty view of releases 1.0 and 1.1 are byte for byte those of
the first build. The grade's five Liberty views differ from the first build's,
as the change intends, and are byte for byte those of run ``grade_readback2``.
``doc/offsets.rst`` came out equal to the committed file, and the checkout stayed
clean.

==================  ===============================  ===============  ==========  =========  ========  ==========
Run                 Configuration                    Verdict          Setup, SS   Hold, FF   Power     IR drop
==================  ===============================  ===============  ==========  =========  ========  ==========
``rel13_base``      ``signoff/link_sync.toml``       PASS, 28 checks  +31.5 ps    +5.5 ps    132.4 mW  1.14%
``rel13_eco``       ``signoff/link_sync_eco.toml``   PASS, 29 checks  +31.5 ps    +5.5 ps    132.6 mW  1.14%
``rel13``           ``signoff/link_sync_1100.toml``  PASS, 30 checks  +29.5 ps    +5.8 ps    145.5 mW  1.28%
==================  ===============================  ===============  ==========  =========  ========  ==========

Power and drop rest on the memories' typical views and are estimates.

.. code-block:: text

   SIGNOFF PASS link_sync: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS link_sync_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS link_sync_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check of the three layouts passed: the clock, clock wiring, cell mix,
floorplan and scan shift checks on each, the X checks of the released and the
patched RTL, the read-back of the views of each layout with no fault, and on the
grade the SLVT path names, the abstract against release 1.1's and the path
classes. ``make signoff`` ran every step and exited 0. The grade's read-back:

.. code-block:: text

   func   setup  ss     register port inputs            46    5311.9    5306.8    5306.9
   readback: PASS, 0 faults

``signoff run signoff/link_sync_1100.toml --release`` on the same build, alone on
the machine (run ``rel13_release``):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=145.5 period_ns=0.909 setup_slack_ns=0.029456 hold_slack_ns=0.005761 ...
   SIGNOFF PASS link_sync_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its ``report.json`` has ``"release": true`` and nothing under ``not_run``.

The landing check, ``.ci/run`` on a fresh clone of ``e67524e`` with an empty
``HOME`` (run ``ci13``; ``e4cc4d0`` differs from it in documents only): 17 steps
passed and none failed, in 14 minutes 20 seconds, among them the grade's bench
at 909 ps (18 of 18 items). It ran alone, before the build above. The same
check on a fresh clone of ``478f0f6``, the records after the release commit,
passed 17 of 17 steps in 14 minutes 19 seconds (run ``ci14``).

Not run on this build: ``make readback-negative`` and ``make
eco-xcheck-negative``.

First release commit ``13e681d``
--------------------------------

The first release commit of release 1.2 was ``13e681d``. It was built and signed
off from a fresh clone of that commit, with ``build/`` linked to an empty folder,
on 15 cores, while a second fresh clone ran the landing check beside it.

Commands of the first build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   git clone REPOSITORY link_sync && cd link_sync && git checkout 13e681d
   mkdir -p EMPTY_FOLDER && ln -s EMPTY_FOLDER build
   make signoff SIGNOFF_JOBS=12                           # 162 minutes, exit 2 (the grade's read-back)
   signoff run signoff/link_sync_1100.toml --release --out build/signoff/rel12_release -j 12
                                                          # run rel12_release, 41 minutes

The build (first build)
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` built release 1.0's layout, the release 1.1 ECO on it and the
grade, each on 4 threads (``THREADS``, pinned), with their views and offsets, in
about 33 minutes. The three layouts repeat exactly:

==============  ========================================  =====================================
Layout          ``final.def`` SHA-256                     Same as
==============  ========================================  =====================================
Release 1.0     ``203f083a``                              run ``rel1``, the release 1.0 build
Release 1.1     ``02465dd4``                              runs ``rel11`` and ``rel11r``
Grade           ``b60570de``                              run ``grade2``, the development build
==============  ========================================  =====================================

``make offsets`` wrote ``doc/offsets.rst`` equal to the committed file, and the
checkout stayed clean.

Sign-off runs (first build)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` then ran the whole sign-off of the three configurations at 12
jobs, each followed by the own checks of its layout.

==================  ===============================  ===============  ==========  =========  ========  ==========
Run                 Configuration                    Verdict          Setup, SS   Hold, FF   Power     IR drop
==================  ===============================  ===============  ==========  =========  ========  ==========
``rel12_base``      ``signoff/link_sync.toml``       PASS, 29 checks  +31.5 ps    +5.5 ps    132.4 mW  1.14%
``rel12_eco``       ``signoff/link_sync_eco.toml``   PASS, 30 checks  +31.5 ps    +5.5 ps    132.6 mW  1.14%
``rel12``           ``signoff/link_sync_1100.toml``  PASS, 30 checks  +29.5 ps    +5.8 ps    145.5 mW  1.28%
==================  ===============================  ===============  ==========  =========  ========  ==========

Every figure of ``rel12_base`` and ``rel12_eco`` equals runs ``rel11r_base`` and
``rel11r``, and every figure of ``rel12`` equals run ``grade_whole3``. The grade's
``record`` check compared 19 figures with the rows that ``grade_whole3`` wrote and
passed. Power and drop rest on the memories' typical views and are estimates.

.. code-block:: text

   SIGNOFF PASS link_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS link_sync_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS link_sync_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks (first build)
~~~~~~~~~~~~~~~~~~~~~~~~

On each layout the clock, clock wiring, cell mix, floorplan and scan shift
checks passed, and so did the X checks of the released and the patched RTL. The
read-back of the views passed on releases 1.0 and 1.1 with no fault. On the grade,
the SLVT path names (3,597 cells), the abstract against release 1.1's and the
path classes passed, and the read-back failed with the four faults of the miss in
``signoff/pending``, with the same figures as on the development build:

.. code-block:: text

   fault: func setup at ss: register port inputs, parent slack 5298.5 ps against block 5306.8 ps, tolerance 5 ps
   readback: FAIL, 4 faults

That fault is the only reason for the exit code 2 of ``make signoff``, which ran
every step.

Release run (first build)
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/link_sync_1100.toml --release`` on the same build, while
the grade's own checks ran beside it (run ``rel12_release``):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=145.5 period_ns=0.909 setup_slack_ns=0.029456 hold_slack_ns=0.005761 ...
   SIGNOFF PASS link_sync_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its ``report.json`` has ``"release": true`` and nothing under ``not_run``.

Landing check (first build)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` on a second fresh clone of ``13e681d`` with an empty ``HOME``, beside
the build above: 15 steps passed and none failed, in 18 minutes 13 seconds. The
grade's flow through placement ran beside release 1.0's, and its early sign-off
passed lock, placement, exceptions, constrained and sdc.

Not run (first build)
~~~~~~~~~~~~~~~~~~~~~

The grade's bench runs at 909 ps are not part of CI, which runs the same sources
and bench at 1.0 GHz in the ECO's configuration. ``make readback-negative`` and
``make eco-xcheck-negative`` were not run on this build.

Status at release
-----------------

Release 1.2 adds the 1.1 GHz grade of release 1.1. ``clk_core``, ``clk_rxa`` and
``clk_rxb`` run at 909 ps, with the function, testbench, outline, ports, pin
shapes and pin order of release 1.1 (``doc/plan.rst``, Release 1.2). The grade is
synthesized from the patched sources of release 1.1 at the new period and laid
out again by the release stages, with its own constraints
(``constraints/grade_1100/``) and settings (``flow/grade_1100.tcl``). Its own
sign-off configuration, ``signoff/link_sync_1100.toml``, has the locked limits at
909 ps and a ``[frozen]`` table that holds its outline, ports, pins and pin order
to the release 1.1 layout.

At ``e4cc4d0``, ``make signoff SIGNOFF_JOBS=12`` from a fresh clone rebuilt the
three layouts byte for byte and ran the whole sign-off of the three
configurations, which all ended in SIGNOFF PASS (runs ``rel13_base``,
``rel13_eco`` and ``rel13``). Every own check of the three layouts passed, the
read-back of the grade's views included, and the command exited 0 after 146
minutes. ``signoff run signoff/link_sync_1100.toml --release`` on the same build
passed the release bars with SIGNOFF PASS (run ``rel13_release``). The grade is
signed off at every target of the specification, and ``signoff/pending`` was
empty. The landing check passed 17 of 17 steps on commit ``e67524e``, which
differs from the release commit in documents only (run ``ci13``), and again on
``478f0f6``, the records after it (run ``ci14``).

The first release commit, ``13e681d``, signed off the same three layouts (runs
``rel12_base``, ``rel12_eco``, ``rel12``, ``rel12_release``) but failed one own
check, the read-back of the grade's views, 8.4 ps over its tolerance on the
register port inputs. The cause was the router's timing of a gate's inputs that
carry one signal as switching together, which sign-off does not do
(``grade-1100.rst``). ``e4cc4d0`` writes the grade's views with such inputs timed
one by one and changes no layout, and no view of releases 1.0 and 1.1.

Targets at release
------------------

Every figure is of the grade's layout, from the whole sign-off run
``grade_whole3`` of ``signoff/link_sync_1100.toml`` or from the project's own
checks on the same layout (``make grade-own-checks``, ``grade-slvt-paths``,
``grade-lef-compare``), as the Source column says. Runs ``rel12`` and ``rel13``
of the two release builds gave the same figures. Figures through the RAMs, the
offsets, the power and the drop rest on the RAMs' typical-only views and are
estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Clocks ``clk_core``, ``clk_rxa``, ``clk_rxb``
     - 1.1 GHz (909 ps) at SS, 0.63 V, 100 C, 5% OCV
     - setup slack +29.5 ps (worst of both modes and all corners)
     - run ``grade_whole3``: sign-off ``slack``
   * - Hold at FF
     - no negative slack, 8 ps uncertainty
     - hold slack +5.8 ps
     - run ``grade_whole3``: sign-off ``slack``
   * - Setup uncertainty
     - 3% of each period
     - 27.3 ps and 300 ps in the SDC
     - run ``grade_whole3``: sign-off ``sdc``
   * - Crossing bounds
     - at most 909 ps
     - 909 ps, worst margin +105.5 ps
     - run ``grade_whole3``: sign-off ``sdc``, ``scripts/path_classes.py``
   * - Step release, step loop, throughput
     - within 4 cycles, 2 cycles, 64 bits per lane per cycle
     - 4 cycles, 2.0 cycles per step, 64
     - run ``grade_whole3``: bench figures
   * - Core skew outside the scheduled groups
     - at most 80 ps
     - 22.1 ps (``clk_core``), 11.6 and 13.3 ps (receive clocks)
     - ``scripts/clock_check.py`` on the grade layout
   * - Scheduled offsets
     - each at most 150 ps
     - lane read 59 to 105 ps, lane write 22 to 41 ps, schedule 67 to 121 ps, all early (SS)
     - ``scripts/clock_check.py``, ``doc/offsets.rst``
   * - Insertion delay
     - under 350 ps on every clock
     - 250.6, 149.8, 145.4 and 81.9 ps (core, rxa, rxb, cfg)
     - ``scripts/clock_check.py``
   * - Hold buffers
     - under 10% of standard-cell area
     - 3.15% (2,729 cells)
     - ``scripts/cell_mix_check.py``
   * - SLVT cells
     - under 25% of cells
     - 7.58% (3,597 cells), each named with its worst path in ``runs/grade-1100.rst``
     - ``scripts/cell_mix_check.py``, ``scripts/slvt_paths.py``
   * - Starting utilization
     - 46%
     - 46.03% (the grade's netlist on the frozen outline)
     - ``scripts/floorplan_targets.py``
   * - Outline, ports and pins
     - those of release 1.1
     - 136.08 x 190.62 um, 25,939.6 um2; ports, pin shapes and pin order unchanged
     - run ``grade_whole3``: sign-off ``frozen``, ``goals``; ``scripts/lef_compare.py``
   * - Signal layers
     - M1 to M7
     - none above M7; clock trunks 97.6% on M5 to M7
     - run ``grade_whole3``: sign-off ``routing``, ``scripts/clock_wires.py``
   * - Static IR drop
     - under 2% per rail at SS, memories at 1.32 and 0.55 mW
     - 1.28% on VDD (8.1 mV), 1.16% on VSS (7.3 mV), at 145.5 mW
     - run ``grade_whole3``: sign-off ``ir``, ``power``
   * - DRC and LVS
     - no class of error beyond a stock block's
     - none (67,264 markers in rules that stock blocks break too)
     - run ``grade_whole3``: sign-off ``drc``, ``lvs``
   * - Mutants, coverage
     - 85% and 70% of mutants, 90% of lines and branches
     - 29 of 30 and 20 of 20, lines 100%, branches 99.4%
     - run ``grade_whole3``: sign-off ``mutants``, ``coverage``
   * - Size
     - about 50,000 placed instances (estimate)
     - 47,466 standard cells and 18 macros
     - run ``grade_whole3``: sign-off ``placement``
   * - Read-back of the hand-off views (own check)
     - every pin on its planned edge; each interface within 10 ps of sign-off and 5 ps of the block's own timing
     - passed with no fault; register port inputs 5,306.9 ps in the parent, 5,306.8 in the block, 5,311.9 in sign-off
     - run ``grade_readback2``: ``make grade-readback`` against ``grade_whole3``
