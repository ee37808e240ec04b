Release bars on the whole3 layout
=================================

Run ``release_try`` was ``signoff run signoff/link_sync.toml --release`` on the
layout and build folder of run ``whole3`` (commit ``1888c02``, with the
``runs/signoff.csv`` that ``whole3`` recorded and that a later commit holds), to
learn the release bars before a release. It is not the release: that needs a
clean checkout of the release commit, ``make signoff`` from an empty build
folder, and then ``--release``.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   figures: ... setup_slack_ns=0.031464 hold_slack_ns=0.005527 ...
   SIGNOFF PASS link_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that ``whole3`` passed passed again with the same figures, and the
record check compared the run's main figures with ``runs/signoff.csv`` and found
them within 2%. Nothing stood open. ``drc`` ran the deck on the same 56 of 280
windows as in a plain run, so a release run takes no longer (37 minutes at 12
jobs).
