Building
========

The project needs the installed ``signoff`` command, which is its sign-off, and
four installed tools for synthesis, placement and routing, simulation and
equivalence. ``tools/README.rst`` names them, their versions and the step each
one runs, and ``tools/tools.mk`` holds their command lines. OpenROAD, KLayout,
Verilator and Yosys do the rest. The ASAP7 platform is read from
``$FLOW_HOME/platforms/asap7``. ``build/`` holds every result and is not
committed, so make it a link to a roomy folder first.

Each layout stage saves its database and reruns only when the content of its
inputs changes. The make targets are these.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make ci``
     - The test command. Function checks with coverage and mutants of release 1.0 and of the release 2.1 sources at 909 ps, the flows of both releases through placement with their checks, the proofs of both placed netlists, early sign-off of both, the floorplan targets of both, a read of every sign-off configuration and the unit tests. It ends with a line ``N passed, N failed``.
   * - ``make test``
     - The unit tests (``python3 -m pytest -q tests``), after the sources of releases 1.1, 1.4 and 2.1 are patched, whose reference models they test.
   * - ``make``
     - The release 1.0 layout from the committed files and every hand-off view under ``build/layout``: DEF, GDS, abstract LEF, Liberty for ``func`` at SS, TT and FF and for ``shift`` at SS and FF, the logical and physical netlists, SPEF (one extraction written for SS, TT and FF, since the kit has one set of rules), ``link_sync_func.sdc``, ``link_sync_shift.sdc`` and the pictures. Then release 2.0 in the compact outline under ``build/compact/layout``, which release 2.1's frozen ports, pins and outline are compared with, and release 2.1 under ``build/release21/layout`` with the same files, ``shift`` at TT as well and the spare map ``link_sync_spares.tsv``, and ``doc/offsets.rst`` for releases 1.0 and 2.1.
   * - ``make signoff``
     - The layouts, then the whole sign-off runs of ``signoff/link_sync.toml`` and ``signoff/link_sync_release21.toml``, and after each the project's own checks of that layout: for release 1.0 the own checks, the X check and the read-back of the views; for release 2.1 its own checks with the compact outline's figures, the floorplan check, the SLVT paths, the X check of its sources, the read-back, the path classes, the spare census, every bench run at gate level and every bench run in the simulator through the compact bench top. The layouts run on ``THREADS`` threads (4, pinned so that they repeat exactly) and releases 2.0 and 2.1 on 8, pinned in their settings; ``SIGNOFF_JOBS`` (default ``THREADS``) sets the sign-off runs' jobs only.
   * - ``make eco-src``, ``make eco-synth``, ``make eco-layout``, ``make eco-views``
     - The release sources copied to ``build/eco/src`` with the patches of ``eco/`` applied, their synthesis, the ECO stage on the routed release database, and the hand-off views of its result.
   * - ``make own-checks``, ``make readback``, ``make readback-negative``, ``make eco-own-checks``, ``make eco-readback``
     - The project's own checks of the targets that sign-off does not measure, the parent read-back of the hand-off views, and the read-back fed bad views; the ``eco-`` targets run them on the release 1.1 layout.
   * - ``make bench``, ``make bench-fourstate``, ``make xcheck``, ``make eco-xcheck``, ``make eco-xcheck-negative``
     - The release testbench in Verilator and in four-state simulation, the short X check of the released and of the patched RTL, and the patched X check on a copy that must fail.
   * - ``make model``
     - The Murphi models (needs the ``rumur`` package), outside CI.
   * - ``make eco``, ``make eco-trial``
     - A timing-repair ECO on the release 1.0 database with the hand-off written again from its result, and a trial of it on a copy under a hold uncertainty that leaves misses to repair. Neither is part of release 1.1.
   * - ``make equiv-synth``, ``make equiv-placed``, ``make equiv-routed``, ``make eco-equiv-routed``
     - Equivalence proofs of each netlist against the RTL, and of the release 1.1 routed netlist against the patched RTL.
   * - ``make grade-place``, ``make grade-layout``, ``make grade-views``, ``make grade-signoff-slack``
     - The 1.1 GHz grade through placement, to the routed layout, its hand-off views, and a partial sign-off of its timing.
   * - ``make grade-own-checks``, ``make grade-slvt-paths``, ``make grade-lef-compare``, ``make grade-readback``, ``make grade-paths``, ``make grade-equiv-placed``, ``make grade-equiv-routed``, ``make grade-placed-classes``
     - The own checks, SLVT path names, the abstract against release 1.1's, the read-back, the path classes of its sign-off run, its proofs against the patched RTL, and its placed timing by class.
   * - ``make spare-groups``, ``make spare-layout``, ``make spare-views``, ``make spare-own-checks``, ``make spare-census``, ``make spare-census-negative``, ``make spare-readback``, ``make spare-lef-compare``, ``make spare-signoff-slack``
     - The spare groups found on the release 1.2 database, the spare base, its hand-off views and spare map, its own checks, the spare census and the census fed faulty layouts, the read-back, the abstract against release 1.2's, and a partial sign-off of its timing.
   * - ``make spare-trial``, ``make spare-trial-signoff``
     - The metal-only trial on a copy of the spare base, with the changed path at SS and FF and its wiring compared layer by layer, and its sign-off in the groups that a metal change can break. It is not part of release 1.3.
   * - ``make metal-src``, ``make metal-synth``, ``make metal-layout``, ``make metal-views``, ``make metal-signoff-slack``
     - The release sources with the patches of ``eco/`` and ``eco/metal/`` applied under ``build/grade_1100_metal/src``, their synthesis for sign-off's equivalence check, the fix's stage on the routed spare base, its hand-off views and spare map, and a partial sign-off of its timing.
   * - ``make metal-own-checks``, ``make metal-census``, ``make metal-wires``, ``make metal-gds-compare``, ``make metal-gds-compare-negative``, ``make metal-changed-paths``, ``make metal-bench-gates``, ``make metal-bench-old``, ``make metal-xcheck``, ``make metal-xcheck-negative``, ``make metal-readback``, ``make metal-lef-compare``, ``make metal-equiv-routed``
     - The own checks of the fix, the census of the spares left, the wiring and GDS comparisons with release 1.3 and the GDS comparison that must fail, the changed paths before and after, the gate-level bench on the fix and on release 1.3, the X check and its faulty copy, the read-back, the abstract against release 1.3's, and the own proof against the patched sources.

   * - ``make compact-synth``, ``make compact-place``, ``make compact-spares``, ``make compact-cts``, ``make compact-route``, ``make compact-routed``, ``make compact-eco``, ``make compact-layout``, ``make compact-views``, ``make compact-signoff-slack``
     - Release 2.0 by stage: synthesis of the release 1.4 sources, the floorplan and placement in the compact outline, the spare groups on the placed database, the clock trees, routing, the extracted routed database, the eco stage on a copy of it, the final layout and its hand-off views, and a partial sign-off of its timing.
   * - ``make compact-own-checks``, ``make compact-check-floorplan``, ``make compact-flow-checks``, ``make compact-census``, ``make compact-readback``, ``make compact-slvt-paths``, ``make compact-paths``, ``make compact-placed-classes``, ``make compact-equiv-placed``, ``make compact-equiv-routed``, ``make compact-early-signoff``, ``make compact-bench-gates``, ``make bench-compact``
     - Release 2.0's own checks, floorplan check, flow checks, spare census, read-back, SLVT paths, path classes, placed timing by class, proofs of its placed and routed netlists, early sign-off of its placement, every bench run on its routed netlist, and every bench run on the release 1.4 RTL through the compact bench top.
   * - ``make release21-src``, ``make release21-synth``, ``make release21-place``, ``make release21-spares``, ``make release21-cts``, ``make release21-route``, ``make release21-routed``, ``make release21-eco``, ``make release21-layout``, ``make release21-views``, ``make release21-signoff-slack``
     - Release 2.1 by stage, by the compact rules with its own sources, folders, settings (``flow/release21.tcl``) and configuration: the release 2.0 sources with the patches of ``eco/release21/`` under ``build/release21/src``, then the same stages as release 2.0.
   * - ``make release21-own-checks``, ``make release21-check-floorplan``, ``make release21-flow-checks``, ``make release21-census``, ``make release21-readback``, ``make release21-slvt-paths``, ``make release21-paths``, ``make release21-placed-classes``, ``make release21-equiv-placed``, ``make release21-equiv-routed``, ``make release21-early-signoff``, ``make release21-bench-gates``, ``make bench-release21``, ``make release21-xcheck``, ``make release21-lib-compare``
     - The same checks of release 2.1, its X check, and the port timing of its views against release 2.0's.

Releases 1.1 to 1.4 were made as ECOs and metal changes of earlier layouts, and
release 2.1 does not need their stages. Their scripts, settings, configurations and
make targets stay in the tree (the ``eco-``, ``grade-``, ``spare-`` and ``metal-``
targets, ``make eco`` and ``make eco-trial``), outside ``make``, ``make signoff``
and CI. They run at commit ``f3b579e``, release 2.0, whose ``make signoff`` builds
and signs off every release from 1.0 to 2.0. Their patches of the RTL, testbench
and models stay in use, since the release 2.1 sources are built from them.

The RTL is in ``rtl/``, one module per file, with the register file's simulation
model in ``rtl/macros/``. The testbench, the grade's wrapper that gives ``clk_cfg``
a clock of its own and the compact top that clocks the bench in 100 fs are in
``tb/``, the reference model and the Murphi models in ``model/``, and the unit
tests with their cases in ``tests/``. The constraints by mode are in
``constraints/``, those of the grade in ``constraints/grade_1100/``. The layout
stages are in ``flow/``, one Tcl script each, with their settings in
``flow/settings.tcl``, the grade's in ``flow/grade_1100.tcl``, release 2.0's in
``flow/compact.tcl``, the spare fabric's in ``flow/spare_settings.tcl`` and the
metal fix's gates and taps in ``flow/metal_settings.tcl``. ``scripts/`` holds the
project's own checks, the read-back of the hand-off views, the path classes of the
sign-off timing and the GDS merge. ``signoff/`` holds the sign-off
configurations, the specification's locked limits and the list of open items,
``eco/`` the release 1.1 patches with their make rules, ``eco/metal/`` the release
1.4 patches, and ``designs/`` the design descriptions. ``doc/`` holds the
specification (``plan.rst``), the interface, the design review, the models, the
offsets and the integration notes, ``runs/`` the table of runs and a record of
each run that decided something, and ``tools/`` everything that names the
installed tools.
