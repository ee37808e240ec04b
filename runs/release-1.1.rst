Release 1.1
===========

Release 1.1 is commit ``09fda7a``. It was built and signed off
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

Status at release
-----------------

Release 1.1 adds the slot status bits of ``doc/interface.rst`` (live and window
miss, bits 61:60 of every slot word), made as a functional ECO on the routed
database of release 1.0 (``doc/plan.rst``, Release 1.1 ECO). The released RTL and
testbench are unchanged. The RTL, bench, X-check and model changes are patches in
``eco/``, which ``make`` applies to a copy. The ECO has its own sign-off
configuration, ``signoff/link_sync_eco.toml``, with the same locked limits, a
``[frozen]`` table against the release 1.0 layout and its own goals. Its runs are
recorded in ``eco-slot-status.rst``.

From a fresh clone of the release commit, ``make signoff SIGNOFF_JOBS=12``
rebuilt release 1.0's layout byte for byte, then the ECO on it, and ran the whole
sign-off of both configurations (runs ``rel11_base`` and ``rel11``), which both
ended in SIGNOFF PASS, and the project's own checks and read-back of both
layouts, which passed. The ``--release`` run after it was cut off by a shutdown
of its machine, so the whole sequence was repeated on a new machine from a fresh
clone. ``make signoff`` there (runs ``rel11r_base`` and ``rel11r``) gave every
figure of the first build, and ``signoff run signoff/link_sync_eco.toml
--release`` (run ``rel11_release``) passed the release bars with SIGNOFF PASS.
``signoff/pending`` was empty.

Targets at release
------------------

Every figure is of the release 1.1 layout of commit ``09fda7a``, from the
sign-off run ``rel11`` or from the project's own checks that ``make signoff`` ran
on the same layout, as the Source column says. The repeat runs ``rel11r`` and
``rel11_release`` of the same commit gave the same figures. Timing through the
RAMs, the offsets and the drop near the RAMs rest on the RAMs' typical-only views
and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Clocks ``clk_core``, ``clk_rxa``, ``clk_rxb``
     - 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV
     - setup slack +31.5 ps (worst of both modes and all corners)
     - run ``rel11``: sign-off ``slack``
   * - Hold at FF
     - no negative slack, 8 ps uncertainty
     - hold slack +5.5 ps
     - run ``rel11``: sign-off ``slack``
   * - Setup uncertainty
     - 3% of each period
     - 30 ps and 300 ps in the SDC
     - run ``rel11``: sign-off ``sdc``
   * - Step release to the east pins
     - within 4 core cycles
     - 4 cycles
     - run ``rel11``: bench figure ``release_latency_cycles``
   * - Step loop
     - 2 cycles
     - 2.0 cycles per step
     - run ``rel11``: bench figure ``cycles_per_step``
   * - Throughput
     - 64 bits per lane per cycle
     - 64
     - run ``rel11``: bench figure ``lane_bits_per_cycle``
   * - Core skew outside the scheduled groups
     - at most 80 ps
     - 26.3 ps (``clk_core``), 17.0 and 11.4 ps (receive clocks)
     - run ``rel11``: ``scripts/clock_check.py``
   * - Scheduled offsets
     - each at most 150 ps
     - lane read 64 to 99 ps, lane write 15 to 37 ps, schedule 107 to 129 ps, all early (SS)
     - run ``rel11``: ``scripts/clock_check.py``, ``doc/offsets.rst``
   * - Insertion delay
     - under 350 ps on every clock
     - 252.2, 146.8, 137.3 and 83.0 ps (core, rxa, rxb, cfg)
     - run ``rel11``: ``scripts/clock_check.py``
   * - Hold buffers
     - under 10% of standard-cell area
     - 3.64% (3,128 cells)
     - run ``rel11``: ``scripts/cell_mix_check.py``
   * - SLVT cells
     - under 25% of cells
     - 0%
     - run ``rel11``: ``scripts/cell_mix_check.py``
   * - Starting utilization
     - 46%
     - 45.99% (release 1.0 floorplan, kept)
     - run ``rel11``: ``scripts/floorplan_targets.py``
   * - Outline
     - 1.4 times as tall as wide, frozen at 25,900 to 25,980 um2
     - 136.08 x 190.62 um (1.401), 25,939.6 um2, unchanged by the ECO
     - run ``rel11``: sign-off ``goals``, ``frozen``
   * - Signal layers
     - M1 to M7
     - none above M7; clock trunks 97.9% on M5 to M7
     - run ``rel11``: sign-off ``routing``, ``scripts/clock_wires.py``
   * - Static IR drop
     - under 2% per rail at SS
     - 1.14% on VDD (7.2 mV), 1.11% on VSS (7.0 mV), at 133 mW
     - run ``rel11``: sign-off ``ir``
   * - DRC and LVS
     - no class of error beyond a stock block's
     - none
     - run ``rel11``: sign-off ``drc``, ``lvs``
   * - Mutants, coverage
     - 85% and 70% of mutants, 90% of lines and branches
     - 29 of 30 and 20 of 20 on the patched RTL, lines 100%, branches 99.4%
     - run ``rel11``: sign-off ``mutants``, ``coverage``
   * - Size
     - about 50,000 placed instances (estimate)
     - 47,659 standard cells and 18 macros
     - run ``rel11``: sign-off ``placement``
   * - ECO extent (goals set from the ECO plan)
     - at most 3,000 cells added, none moved, at most 2,500 nets routed again
     - 844 added, 32 removed, 0 resized, 0 moved, 2,018 nets routed again
     - run ``rel11``: sign-off ``frozen``, ``goals``

Open items of the ECO
---------------------

These weaknesses belong to the release 1.1 ECO alone.

- The ECO's scan chains are 597 to 607 flops long. Every new register joins a
  chain with a member within 25 um, so the two western ``clk_core`` chains took
  none (``doc/plan.rst``).
- The ECO's cone analysis finds a changed endpoint by its signature over 64
  random vectors or by a change of its starts. An endpoint whose function changed
  with the same starts and the same signature would be missed. The equivalence
  checks of the ECO's sign-off stand behind it.
- The release commit ``09fda7a`` carries the release 1.1 section of
  ``doc/offsets.rst`` from the ``eco3`` layout, nine slacks 1 to 3 ps off. ``make
  signoff`` writes it again from the built layout, and the corrected file is
  commit ``fa82084``.
- The ``record`` check of ``signoff/link_sync_eco.toml`` compares a run's figures
  with the rows of ``runs/signoff.csv`` that run ``eco3`` wrote, before the scan
  fix. Runs ``rel11``, ``rel11r`` and ``rel11_release`` lay within its 2% on all
  19 figures, and the rows were not written again from the release layout.
