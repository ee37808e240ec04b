Release 1.2
===========

Release 1.2 is commit ``e4cc4d0`` (tag ``v1.2.1``). It adds the 1.1 GHz grade of
release 1.1 (``runs/grade-1100.rst``) and keeps releases 1.0 and 1.1 as they
were. The first release commit, ``13e681d`` (tag ``v1.2``), failed one own check,
the read-back of the grade's views; ``e4cc4d0`` writes the grade's views with a
gate's joint inputs timed one by one, as sign-off times them, and changes nothing
else that ``make`` builds. Both were built and signed off from a fresh clone with
``build/`` linked to an empty folder, on 15 cores.

Release commit ``e4cc4d0``
--------------------------

.. code-block:: text

   git clone REPOSITORY link_sync && cd link_sync && git checkout v1.2.1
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

Release 1.2 was first tagged on commit ``13e681d`` (tag ``v1.2``). It was built and signed off from a fresh clone of that commit, with
``build/`` linked to an empty folder, on 15 cores, while a second fresh clone ran
the landing check beside it.

Commands of the first build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   git clone REPOSITORY link_sync && cd link_sync && git checkout v1.2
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
