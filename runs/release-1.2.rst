Release 1.2
===========

Release 1.2 is commit ``13e681d`` (tag ``v1.2``). It adds the 1.1 GHz grade of
release 1.1 (``runs/grade-1100.rst``) and keeps releases 1.0 and 1.1 as they
were. It was built and signed off from a fresh clone of that commit, with
``build/`` linked to an empty folder, on 15 cores, while a second fresh clone ran
the landing check beside it.

Commands
--------

.. code-block:: text

   git clone REPOSITORY link_sync && cd link_sync && git checkout v1.2
   mkdir -p EMPTY_FOLDER && ln -s EMPTY_FOLDER build
   make signoff SIGNOFF_JOBS=12                           # 162 minutes, exit 2 (the grade's read-back)
   signoff run signoff/link_sync_1100.toml --release --out build/signoff/rel12_release -j 12
                                                          # run rel12_release, 41 minutes

The build
---------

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

Sign-off runs
-------------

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

Own checks
----------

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

Release run
-----------

``signoff run signoff/link_sync_1100.toml --release`` on the same build, while
the grade's own checks ran beside it (run ``rel12_release``):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=145.5 period_ns=0.909 setup_slack_ns=0.029456 hold_slack_ns=0.005761 ...
   SIGNOFF PASS link_sync_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its ``report.json`` has ``"release": true`` and nothing under ``not_run``.

Landing check
-------------

``.ci/run`` on a second fresh clone of ``13e681d`` with an empty ``HOME``, beside
the build above: 15 steps passed and none failed, in 18 minutes 13 seconds. The
grade's flow through placement ran beside release 1.0's, and its early sign-off
passed lock, placement, exceptions, constrained and sdc.

Not run
-------

The grade's bench runs at 909 ps are not part of CI, which runs the same sources
and bench at 1.0 GHz in the ECO's configuration. ``make readback-negative`` and
``make eco-xcheck-negative`` were not run on this build.
