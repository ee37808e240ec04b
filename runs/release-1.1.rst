Release 1.1
===========

Release 1.1 is commit ``09fda7a`` (tag ``v1.1``). It was built and signed off
twice from a fresh clone of that commit, with ``build/`` linked to an empty
folder, on 15 cores. The first build (runs ``rel11_base`` and ``rel11``) passed
``make signoff``, but the ``--release`` run that followed it was cut off when its
machine was shut down, and its result and the build were lost with it. The
whole sequence was run again on a new machine (runs ``rel11r_base``, ``rel11r``
and ``rel11_release``), and every figure of the repeat equals the first build's.

Commands
--------

.. code-block:: text

   git clone REPOSITORY link_sync && cd link_sync && git checkout 09fda7a
   mkdir -p EMPTY_FOLDER && ln -s EMPTY_FOLDER build
   make signoff SIGNOFF_JOBS=12                           # 97 minutes (first build), 92 (repeat)
   signoff run signoff/link_sync_eco.toml --release --out build/signoff/rel11_release -j 12
                                                          # run rel11_release, 34 minutes

The first build
---------------

``make signoff`` built release 1.0's layout on 4 threads (``THREADS``, pinned),
then the ECO of release 1.1 on it and the views and offsets of both, in about 23
minutes. It then ran the whole sign-off of ``signoff/link_sync.toml`` (run
``rel11_base``) and of ``signoff/link_sync_eco.toml`` (run ``rel11``) at 12 jobs,
33 and 30 minutes, and the project's own checks, X checks and read-back of both
layouts in about 11 minutes. It ended with exit 0.

The checkout did not stay clean: ``make offsets`` wrote the release 1.1 section
of ``doc/offsets.rst`` from the new layout, and nine slacks differed by 1 to 3 ps
from the committed section, which the release commit had carried over from the
``eco3`` layout. The regenerated file is committed after the release commit;
the release 1.0 section came out unchanged.

Both layouts repeat exactly. Release 1.0's ``final.def`` is byte for byte the one
of the release 1.0 build (run ``rel1``), and the ECO's ``final.def`` and its
edit list are byte for byte the ones of the development build that the partial
run ``eco4_partial`` read.

Run rel11_base (``signoff/link_sync.toml``)
-------------------------------------------

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=35586 die_area_um2=25940 core_area_um2=24547 cell_area_um2=7077.8
            wire_length_um=4.8851e+05 power_mw=132.45 period_ns=1 setup_slack_ns=0.031464
            hold_slack_ns=0.005527 timed_endpoints=38339 exceptions=14 excepted_endpoints=1162 ...
   SIGNOFF PASS link_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run ``rel1``'s.

Run rel11 (``signoff/link_sync_eco.toml``)
------------------------------------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 393 s
           note: placement: frozen.except allows 32 changes
           note: clock_tree: frozen.except allows 64 changes
   PASS  slack        42 of 42 items passed, 492 s
   PASS  lvs          7 of 7 items passed, 636 s
   PASS  drc          3 of 3 items passed, 1377 s
           note: 66462 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed, 1446 s
           note: not a full proof: 24 of 28932 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1449 s
           note: survivor 17 (all): .../eco/src/rtl/lane_group.sv:144: group_a.settle_count[4] inverted
   PASS  ir           2 of 2 items passed, 1476 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=36695 die_area_um2=25940 core_area_um2=24547 cell_area_um2=7179.6
            wire_length_um=5.1558e+05 power_mw=132.56 period_ns=1 setup_slack_ns=0.031525
            hold_slack_ns=0.005527 timed_endpoints=38659 exceptions=14 excepted_endpoints=1162 ...
   SIGNOFF PASS link_sync_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its ECO figures: 844 cells added, 32 removed, none resized or moved, 2,018 nets
routed again, against goals of 3,000, 0 and 2,500. Mutants 29 of 30 and 20 of 20
on the patched RTL, lines 100%, branches 99.4%. IR drop 1.14% on VDD and 1.11% on
VSS at 132.6 mW (an estimate, since the RAMs' power rests on their typical
views). The record compared the run's figures with the rows of ``runs/signoff.csv``
that run ``eco3`` wrote, and all 19 lay within 2%.

The project's checks that ``make signoff`` ran after sign-off, on the release
1.1 layout:

.. code-block:: text

   SS clk_core: 5464 sinks, insertion 252.2 ps, skew 26.3 ps over 5446
   SS clk_rxa: 1460 sinks, insertion 146.8 ps, skew 17.0 ps over 1452
   SS clk_rxb: 1460 sinks, insertion 137.3 ps, skew 11.4 ps over 1452
   SS clk_cfg: 127 sinks, insertion 83.0 ps, skew 1.7 ps over 127
   clock_check: PASS
   trunk: 122 nets (23 with a non-default rule), 4966.9 um, 97.9% on M5,M6,M7
   clock_wires: PASS
   hold buffers 3128, 261.1 um2, 3.64% of cell area
   cell_mix_check: PASS
   floorplan_targets: PASS
   scan_shift_sim: PASS
   XCHECK PASS
   func   setup  ss     east slots outputs            1041     188.9     181.6     181.3
   readback: PASS, 0 faults

The scan shift simulation went through all 16 chains, the ``clk_core`` chains
597, 598, 605, 606, 606, 606, 606, 607 and 607 flops long. The same checks on the
release 1.0 layout passed with the figures of run ``rel1``.

The repeat on a new machine
---------------------------

On the new machine, ``make signoff SIGNOFF_JOBS=12`` in a fresh clone of
``09fda7a`` ended with exit 0 after 92 minutes. Its sign-off runs
``rel11r_base`` and ``rel11r`` ended in SIGNOFF PASS with 29 and 30 checks
passed, and their figures lines are character for character those of
``rel11_base`` and ``rel11`` above, as are the ECO figures of ``frozen`` (844
added, 32 removed, 0 resized, 0 moved, 2,018 nets routed again) and the DRC
marker counts (64,665 and 66,462). The project's own checks, the X checks, the
scan shift simulation and the read-back passed on both layouts with the
figures above. ``doc/offsets.rst`` came out equal to the committed file.
After the ``--release`` run, the project's proofs of the routed netlists in the
same checkout, ``make equiv-routed`` (release 1.0 against the released RTL) and
``make eco-equiv-routed`` (release 1.1 against the patched RTL), both ended
equivalent, with the scan enable held at 0 and the scan outputs left out.

A fresh clone of release 1.0's commit ``1cfd418``, built on the same machine with
``make build/layout/final.def`` (5 minutes), gave a ``final.def`` byte for byte
equal to the one that the release 1.1 checkout built first. The SHA-256 sums of
the repeat:

.. code-block:: text

   203f083ab12eb66b8020c3cbb9b1fb9ec75d8ccb9ae9149248e77376a34b0c47  build/layout/final.def (1cfd418 and 09fda7a)
   02465dd4a850a82402a3dcc6ea39a595c6b134103fa2e3a5fec28d944428712b  build/eco/layout/final.def (09fda7a)

Run rel11_release
-----------------

The release bars of the ECO configuration, on the layout of run ``rel11r``, with
nothing open in ``signoff/pending``:

.. code-block:: text

   signoff 1.6d: link_sync_eco (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 375 s
           note: placement: frozen.except allows 32 changes
           note: clock_tree: frozen.except allows 64 changes
   PASS  equiv        6 of 6 items passed, 432 s
   PASS  bench        17 of 17 items passed, 456 s
   PASS  slack        42 of 42 items passed, 487 s
   PASS  lvs          7 of 7 items passed, 578 s
   PASS  rtl          7 of 7 items passed, 1051 s
           note: not a full proof: 24 of 28932 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1314 s
           note: 66462 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1430 s
           note: survivor 17 (all): .../eco/src/rtl/lane_group.sv:144: group_a.settle_count[4] inverted
   PASS  sdc          25 of 25 items passed, 2044 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... setup_slack_ns=0.031525 hold_slack_ns=0.005527 ...
   SIGNOFF PASS link_sync_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its ``report.json`` reads ``"release": true``, verdict ``PASS``, nothing in
``not_run``, and names as inputs the two ``final.def`` files of the sums above.
The run took 34 minutes at 12 jobs, alone on the machine. The checks left out
of the excerpt passed as in run ``rel11``.

Landing check
-------------

``.ci/run`` on a fresh clone of ``e4c51ed`` (it differs from ``09fda7a`` only in
``README.rst``, ``doc/`` and ``runs/``), with an empty ``HOME``, ran the README's
test command in 13 minutes: ``9 passed, 0 failed``, exit status 0. The function
checks of the patched sources (bench 17 of 17, coverage, mutants) ran beside the
flow steps, as on every landing.

Not run for the release
-----------------------

- ``make eco`` and ``make eco-trial``, the timing-repair ECO: the release 1.1
  layout met every limit without it.
- ``make bench-fourstate`` on the patched sources: the release ran the short X
  check of the patched RTL (``make eco-xcheck``) in four states.
- ``make model``, the Murphi models: the ECO adds no handshake or state machine
  that they model. The slot status is predicted by the patched Python reference
  model, whose own tests (``tests/test_eco_model.py``) ran in the landing check.
