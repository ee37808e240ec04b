Release 1.3 build
=================

Release 1.3 is commit ``ddf0aae``. It was cloned into a fresh
folder beside the locked files, with ``build/`` linked to an empty folder, and
built with::

    make signoff SIGNOFF_JOBS=12
    signoff run signoff/link_sync_1100_spare.toml --release --out build/signoff/rel14_release -j 12

``make signoff`` exited 0 after 161 minutes. The four layouts came out byte for
byte as before:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``final.def`` sha256
     - Sign-off run
     - Verdict
   * - release 1.0
     - ``203f083a``
     - ``rel14_base``
     - SIGNOFF PASS, 29 passed
   * - release 1.1
     - ``02465dd4``
     - ``rel14_eco``
     - SIGNOFF PASS, 30 passed
   * - release 1.2, the 1.1 GHz grade
     - ``b60570de``
     - ``rel14_grade``
     - SIGNOFF PASS, 30 passed
   * - release 1.3, the spare base
     - ``f19d5887``
     - ``rel14``
     - SIGNOFF PASS, 30 passed

The spare base's run passed ``lock`` and ``record`` as well, its figures within
2% of the rows that run ``spare_whole2`` wrote. Every own check of the four
layouts passed: clock insertion, skew and offsets, clock wiring, hold-buffer area
and SLVT share, the floorplan targets, the scan shift simulation, the X checks,
the read-back of the views with no fault, for the grade and the spare base the
SLVT paths, the abstract against the release before and the path classes, and
for the spare base the census and its three faulty copies. The spare map came out
the same as in the working build, and the checkout stayed clean.

The release run on the same build (``rel14_release``) took 22 minutes and
ended::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS link_sync_1100_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``release`` true and nothing left unrun in its report.

The spare base's own figures in this build equal those of ``spare_whole2``:
setup +29.4 ps at SS, hold +5.8 ps at FF, 1.28% of drop on VDD at 145.5 mW (an
estimate), 1,638 cells added, 399 nets routed again, 67,647 DRC markers in rules
that stock blocks break too, mutants 29 of 30.

Not run on this build: the metal-only trial (run ``spare_trial2`` on commit
``fc273b2``, which differs from the release commit in the trial's configuration
and in documents), ``make readback-negative`` and ``make eco-xcheck-negative``.

The landing check, ``.ci/run`` on a fresh clone of ``c757b23`` with an empty
``HOME``, passed 18 of 18 steps in 13 minutes (run ``ci15``). It now also reads
every sign-off configuration, the spare base's and the trial's among them.

Status at release
-----------------

Release 1.3 is the release 1.2 layout with a fabric of spare cells, so that a
logic fix found after the base layers are made can be built from spares and
metal alone (``doc/plan.rst``, Release 1.3). The spare stage reads the routed
release 1.2 database, takes the fill out, places 78 groups of 18 RVT spares and 3
tie cells in free sites with every release cell locked, routes the tie nets and
puts the fill back. The spare base has its own sign-off configuration,
``signoff/link_sync_1100_spare.toml``, with the grade's locked limits at 909 ps, a
``[frozen]`` table that keeps ports, pins, pin order, outline, placement, clock
tree and logic of release 1.2 with the spares excepted, and goals set from the
plan. Its whole sign-off run ``spare_whole2`` ended in SIGNOFF PASS, every own
check passed on it, and the spare census passed (``spare-base.rst``).
``signoff/pending`` was empty at the release.

A metal-only trial on a copy of the spare base puts two spare inverters into a
register port input (``make spare-trial``). It changed 4 nets on M1 to M4 and V1
to V3 and nothing else, and its sign-off in the groups that a metal change can
break passed with its base layers frozen (run ``spare_trial2`` on commit
``fc273b2``, which corrects the trial's configuration after the release commit,
``spare-trial.rst``). The trial is not released.

Targets at release
------------------

Every target of the grade holds on the spare base. The figures are from the whole
sign-off run ``spare_whole2`` of ``signoff/link_sync_1100_spare.toml`` (with
``--record``) at commit ``675c3c4``, and from the project's own checks on the same
layout (``make spare-own-checks``, ``spare-census``, ``spare-lef-compare``), as
the Source column says. Run ``rel14`` of the release build gave the same sign-off
figures. Targets not in the table (crossing bounds, port budgets, step release
and loop, throughput, offsets, mutants and coverage, signal layers) are those of
release 1.2 (``release-1.2.rst``, Targets at release), and the same run
passed them. Power and drop rest on the RAMs' typical-only views and are
estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Setup at SS, hold at FF, 909 ps
     - no negative slack
     - +29.4 ps and +5.8 ps (release 1.2: +29.5 and +5.8)
     - run ``spare_whole2``: sign-off ``slack``
   * - Core skew, insertion
     - 80 ps, under 350 ps
     - 22.0 ps; 250.6, 149.8, 145.4 and 81.9 ps (core, rxa, rxb, cfg)
     - ``scripts/clock_check.py`` on the layout of run ``spare_whole2``
   * - Hold buffers, SLVT
     - under 10% of area, under 25% of cells
     - 3.06%, 7.33% (3,597 of 49,104 cells)
     - ``scripts/cell_mix_check.py`` on the layout of run ``spare_whole2``
   * - Static IR drop
     - under 2% per rail
     - 1.28% on VDD, 1.16% on VSS, at 145.5 mW (estimates)
     - run ``spare_whole2``: sign-off ``ir``, ``power``
   * - DRC and LVS
     - no class of error beyond a stock block's
     - none (67,647 markers in rules that stock blocks break too)
     - run ``spare_whole2``: sign-off ``drc``, ``lvs``
   * - Frozen against release 1.2
     - ports, pins, pin order, outline, placement, clock tree and logic, spares excepted
     - all kept
     - run ``spare_whole2``: sign-off ``frozen``; ``scripts/lef_compare.py``
   * - Spare goals (set from the plan)
     - at most 1,638 cells added, none removed, resized or moved, at most 1,000 nets routed again
     - 1,638 added, 0, 0, 0, 399 nets routed again
     - run ``spare_whole2``: sign-off ``goals``
   * - Spare share of standard-cell area
     - about 1% to 3%
     - 2.94% (209.3 um2 in 78 groups, 1,404 spares and 234 tie cells)
     - ``scripts/spare_census.py`` on the layout of run ``spare_whole2``
   * - Reach of the spare fabric
     - every register within 20 um of a complete group's centre, each cell within 8 um of its centre
     - 19.4 um (95th percentile 14.0 um), 7.1 um; nearest spare of each kind at most 21.7 um
     - ``scripts/spare_census.py`` on the layout of run ``spare_whole2``
   * - Routed utilization
     - same outline
     - 51.86% (release 1.2: 51.0%)
     - run ``spare_whole2``: sign-off ``placement``
