Release 1.0
===========

Release 1.0 is commit ``1cfd418``. It was built and signed off from a fresh
clone of that commit, with ``build/`` linked to an empty folder, on 15 cores.

Commands
--------

.. code-block:: text

   git clone REPOSITORY link_sync && cd link_sync && git checkout 1cfd418
   mkdir -p EMPTY_FOLDER && ln -s EMPTY_FOLDER build
   make signoff SIGNOFF_JOBS=12                       # run rel1, 53 minutes
   signoff run signoff/link_sync.toml --release -j 12 # run rel1_release, 47 minutes
   make equiv-routed                                  # own proof of the routed netlist
   make readback-negative READBACK_REF=COPY_OF_REL1   # the read-back fed bad views
   make model                                         # the Murphi models

``make signoff`` built the layout on 4 threads (``THREADS``, pinned) in about 8
minutes, ran the whole sign-off run ``rel1`` at 12 jobs in 35 minutes, and then
the project's own checks, the X check, the scan shift simulation and the
read-back of the hand-off views against ``rel1`` in about 10 minutes. Since every
sign-off run empties its folder, ``rel1``'s folder was copied before the
``--release`` run, and the negative read-back was pointed at that copy. The
checkout stayed clean: ``git status`` showed no change after ``make signoff``,
``doc/offsets.rst`` included.

Run rel1 (``make signoff``)
---------------------------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 599 s
   PASS  bench        16 of 16 items passed, 746 s
   PASS  ir           2 of 2 items passed, 1394 s
   PASS  drc          3 of 3 items passed, 1416 s
   PASS  mutants      2 of 2 items passed, 1487 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=35586 die_area_um2=25940 core_area_um2=24547 cell_area_um2=7077.8
            wire_length_um=4.8851e+05 power_mw=132.45 period_ns=1 setup_slack_ns=0.031464
            hold_slack_ns=0.005527 timed_endpoints=38339 exceptions=14 excepted_endpoints=1162 ...
   SIGNOFF PASS link_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks that ``make signoff`` runs after sign-off:

.. code-block:: text

   SS clk_core: 5400 sinks, insertion 250.8 ps, skew 25.8 ps over 5382
   SS clk_rxa: 1460 sinks, insertion 146.8 ps, skew 17.0 ps over 1452
   SS clk_rxb: 1460 sinks, insertion 137.3 ps, skew 11.4 ps over 1452
   SS clk_cfg: 127 sinks, insertion 83.0 ps, skew 1.7 ps over 127
   clock_check: PASS
   trunk: 122 nets (23 with a non-default rule), 4966.9 um, 97.9% on M5,M6,M7
   clock_wires: PASS
   hold buffers 3109, 259.6 um2, 3.67% of cell area
   cell_mix_check: PASS
   floorplan_targets: PASS
   scan_shift_sim: PASS
   XCHECK PASS
   readback: PASS, 0 faults

``make signoff`` ended with exit status 0.

Run rel1_release (``--release``)
--------------------------------

``signoff run signoff/link_sync.toml --release -j 12`` ran every check again on
the same checkout and build folder, with the release bars: nothing may be open,
and the ``record`` check compares the run's figures with ``runs/signoff.csv``.
It took 47 minutes, part of them beside the negative read-back. Its report has
``release`` set and no check left out:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 787 s
   PASS  slack        42 of 42 items passed, 1116 s
   PASS  drc          3 of 3 items passed, 1549 s
   PASS  mutants      2 of 2 items passed, 1621 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... setup_slack_ns=0.031464 hold_slack_ns=0.005527 ...
   SIGNOFF PASS link_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure and item equals ``rel1``'s but the bench's run time (19.2 s).

Comparison with the signed-off layout
-------------------------------------

The layout is the one that runs ``whole3`` and ``whole4`` signed off:

- ``final.def``, the abstract LEF, the five Liberty views, both netlists, the
  three SPEF files, both hand-off SDC files, the picture and ``doc/offsets.rst``
  are byte for byte those of ``whole4``'s build folder.
- ``final.gds`` has the same size and differs only in the date stamps of its
  library and structure headers (1 library and 192 structure records, found by
  walking the records of both files).
- Every figure and item of ``rel1``'s sign-off report equals ``whole4``'s and
  ``whole3``'s, except the bench's run time (19.3 s, against 18.8 and 17.5 s)
  and the ``record`` check, which those runs wrote and this one compared. The
  sign-off folder's reports (``*.rpt``, ``*.csv``, ``*.txt``) are the same files
  as ``whole4``'s.
- The results of the project's checks (``build/checks/*.json``), the read-back's
  tables and the flow's scan chains are the same files as ``whole4``'s.

The README's targets at release 1.0 and ``doc/integration.rst`` therefore carry
``rel1``'s figures, which are those of the earlier runs.

Own proof of the routed netlist
-------------------------------

Sign-off's ``rtl`` check proved 28,726 of its 28,740 compare points between the
RTL and the synthesised netlist and left 14 (next states of CRC syndrome bits in
nine lanes) to 64 random runs of 20,000 cycles, which found no difference. The
project's own proof of the routed netlist (``build/layout/link_sync.v``) against
the RTL, ``make equiv-routed`` on the release layout, ended equivalent in under a
minute: a proof at the ports with registers not paired one to one, with
``scan_en`` held at 0 and ``scan_out`` left out. The scan path is left to the
scan shift simulation.

Models
------

``make model`` on the release checkout (rumur, 4 threads) found no error in the
three models (``barrier_messages`` 4,590,432 states in 62 s,
``barrier_pipeline`` 8,798 states, ``dma_handshake`` 17,423 states) and saw
each of the 29 broken variants fail with its own check, exit status 0.

Negative read-back
------------------

``make readback-negative`` on the release views, against the copy of ``rel1``,
found each of its four bad inputs and ended with exit status 0:

.. code-block:: text

   fault: abstract: east_valid[0] on west M4, planned east M4
   fault: func setup at ss: the parent read-back leaves 1 west A lanes inputs untimed that sign-off times, first rxa_word[0]
   fault: func: rxa_word[0] max input delay 0.45 ns, the specification's budget 0.4 ns
   fault: physical netlist: 1 instances without both supplies, first FILLER_0_1014

Landing check
-------------

``.ci/run`` on a fresh clone of ``d3c305a`` (the first commit of these records;
it differs from ``1cfd418`` only in ``README.rst``, ``doc/`` and ``runs/``), with
an empty ``HOME``, ran the README's test command in 13 minutes:
``7 passed, 0 failed``, exit status 0.

Not run for the release
-----------------------

- ``make eco`` and ``make eco-trial``: the release layout needed no ECO; the
  trial on the ``whole3`` layout is in ``eco-trial.rst`` and was not signed off.
- ``make equiv-synth`` and ``make equiv-placed`` on this checkout:
  ``equiv-routed`` proves the final netlist directly, and CI proves the placed
  one on every landing.
- ``make bench-fourstate``, the whole bench in four-state simulation: the
  release ran the short X check (``make xcheck``) in four states, and sign-off's
  ``bench`` and ``gatesim`` checks.
- LVS of the physical netlist ``link_sync_pg.v``: the kit has no LVS deck; the
  read-back counts its instances and supply connections only.
- The read-back leaves out the TT views, setup at FF, hold at SS and the reset
  ports, as in ``readback.rst``.
- Sign-off's ``drc`` ran the deck on 56 of the die's 280 windows, as in every
  run, and does not judge 64,665 markers in 16 rules that the kit's stock blocks
  break too.

Figures that rest on the RAMs' typical-only views (timing through the RAMs, the
offsets, power and the drop near the RAMs) are estimates.

Status at release
-----------------

Release 1.0 contains the full RTL at 16 lanes with its specification, reference
model, Murphi models and testbench, the constraints for ``func`` and ``shift``,
and the layout flow from synthesis to GDS on the frozen outline, with scan,
scheduled clock groups and an ECO stage. Its hand-off views (GDS, abstract LEF,
Liberty for both modes, logical and physical netlists, SPEF and a
self-contained SDC per mode) are read back as a parent design
(``readback.rst``). The clock routing rule by tree level is recorded in
``clock-wiring.rst`` and the worst paths by class in ``worst-paths.rst``. The
layout is signed off in both modes, and from a clean checkout with the release
bars.

Release 1.0 is still built by ``make`` in the later releases. Its layout comes
out byte for byte in ``build/layout`` before the ECO of release 1.1 reads it, and
``signoff/link_sync.toml`` signs it off.
