Runs
====

One row per run that reached a stage worth recording. Slacks are at SS for setup
and FF for hold, in ns, from the flow's own timing unless the row names the
sign-off command. Figures that rest on the typical-only RAM views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial synthesis
     - ``5bb40c1``
     - synthesis
     - -0.095 (estimate)
     - -2.024
     -
     -
     -
     - 10,568 (Liberty)
     - ``trial-synthesis.rst``
   * - place R1
     - ``5bb40c1``
     - stopped in scan stitching
     -
     -
     -
     - 0.099
     -
     -
     - ``placement.rst``
   * - place R3
     - ``a25a9e9``
     - placed
     - -0.0002
     - -0.0002
     - +0.0129 (SS)
     - 0.099
     -
     - 6,720
     - ``placement.rst``
   * - route R1
     - ``a25a9e9`` with the back end in progress
     - detailed routing, stopped
     - +0.0109 (global route)
     - 0
     - +0.0056
     - 0
     - about 1,400
     -
     - ``routing-track-phase.rst``
   * - route R2, lane buffers moved by hand
     - ``a25a9e9`` with the back end in progress
     - routed
     - +0.0051
     - 0
     - +0.0051
     - 0
     - 0
     -
     - ``routing-track-phase.rst``
   * - ``phys1`` (sign-off, logic to decks)
     - ``e51a5d2``
     - routed, GDS
     - +0.0196
     - 0
     - +0.0052
     - 0
     - 0
     - 7,044
     - ``first-pass.rst``
   * - ``function1`` (sign-off, function)
     - ``f72167f``
     - routed, GDS
     -
     -
     -
     -
     -
     -
     - ``first-pass.rst``, ``mutants.rst``
   * - ``mutants2`` (sign-off, bench and mutants)
     - ``84189d5``
     - RTL
     -
     -
     -
     -
     -
     -
     - ``mutants.rst``
   * - ``whole1`` (whole sign-off)
     - ``84189d5``, layout of ``e51a5d2``
     - routed, GDS
     - +0.0196
     - 0
     - +0.0052
     - 0
     - 0
     - 7,044
     - ``whole-signoff-1.rst``
   * - ``trial_ir`` (sign-off, power to DRC)
     - the grid change of ``f63ee9a``, in its own build folder
     - routed, GDS
     - +0.0261
     - 0
     - +0.0063
     - 0
     - 0
     -
     - ``grid-density.rst``
   * - ``whole2`` (whole sign-off)
     - ``f63ee9a``
     - routed, GDS
     - +0.0261
     - 0
     - +0.0063
     - 0
     - 0
     - 7,028
     - ``whole-signoff-2.rst``
   * - ``whole3`` paths by class (sign-off timing)
     - ``1888c02``
     - routed, timing read by path class
     - +0.0315
     - 0
     - +0.0055
     -
     -
     -
     - ``worst-paths.rst``
   * - ``readback`` (hand-off views read back against ``whole2``)
     - layout of ``f63ee9a``
     - hand-off views, parent read-back
     -
     -
     -
     -
     -
     -
     - ``readback.rst``
   * - clean rebuild (flow only)
     - ``17d6d73``
     - routed, GDS, views
     -
     -
     -
     -
     - 0
     -
     - ``clock-wiring.rst``; the DEF was byte-identical to the ``whole2`` layout
   * - ``bench3`` (sign-off design, bench, coverage, mutants)
     - ``a029794``
     - RTL bench, one listed miss
     -
     -
     -
     -
     -
     -
     - ``bench-collisions.rst``
   * - ``whole3`` (whole sign-off, ``--record``)
     - ``1888c02``
     - routed, GDS, from an empty build folder
     - +0.0315
     - 0
     - +0.0055
     - 0
     - 0
     - 7,078
     - ``whole-signoff-3.rst``
   * - ``readback`` against ``whole3``
     - ``9bb67ee`` on the layout of ``1888c02``
     - hand-off views, parent read-back
     -
     -
     -
     -
     -
     -
     - ``readback.rst``
   * - ``eco_trial`` (ECO stage, hold uncertainty 25 ps)
     - ``8a1ff09`` on the routed database of ``1888c02``
     - ECO, routed
     - +0.0248 (flow)
     - 0
     - -0.0113 to +0.0031 (flow)
     -
     - 0
     -
     - ``eco-trial.rst``
   * - ``release_try`` (sign-off ``--release``)
     - the layout of ``1888c02``
     - routed, GDS, release bars
     - +0.0315
     - 0
     - +0.0055
     - 0
     - 0
     - 7,078
     - ``release-trial.rst``
   * - ``whole4`` (whole sign-off, ``--record``)
     - ``d56485f``, the layout of ``1888c02``
     - routed, GDS, own checks, read-back
     - +0.0315
     - 0
     - +0.0055
     - 0
     - 0
     - 7,078
     - ``whole-signoff-3.rst``
   * - ``rel1`` (release 1.0, ``make signoff`` from a fresh clone)
     - ``1cfd418``
     - routed, GDS, whole sign-off, own checks, read-back
     - +0.0315
     - 0
     - +0.0055
     - 0
     - 0
     - 7,078
     - ``release-1.0.rst``
   * - ``rel1_release`` (sign-off ``--release``)
     - ``1cfd418``, the layout of ``rel1``
     - release bars
     - +0.0315
     - 0
     - +0.0055
     - 0
     - 0
     - 7,078
     - ``release-1.0.rst``
   * - ECO dry run 1 (centroid placement)
     - uncommitted stage before ``c57561a``, without the anchors
     - detailed route, stopped at 50 to 70 violations
     -
     -
     -
     - 0
     - 50 to 70
     -
     - ``eco-slot-status.rst``
   * - ECO dry run 2 (anchored placement)
     - uncommitted stage before ``c57561a``, without the reuse
     - route, partial sign-off ``frozen,goals``
     - +0.0195
     - 0
     - +0.0038
     - 0
     - 0
     -
     - ``eco-slot-status.rst``
   * - ``eco2`` (reuse proved against the synthesized netlist)
     - uncommitted stage before ``c57561a``, reuse proved on the synthesized netlist
     - sign-off, stopped at ``equiv`` and ``power``
     -
     -
     -
     - 0
     - 0
     -
     - ``eco-slot-status.rst``
   * - ``eco3`` (sign-off of release 1.1)
     - ``960dd62``, the stage and configuration of ``ffdb174``
     - whole sign-off, SIGNOFF PASS
     - +0.0315
     - 0
     - +0.0042
     - 0
     - 0
     - 7,179
     - ``eco-slot-status.rst``
   * - ``eco4_partial`` (scan fix, ``--only slack,electrical,frozen,goals,equiv``)
     - ``09fda7a``
     - partial sign-off
     - +0.0315
     - 0
     - +0.0055
     - 0
     -
     -
     - ``eco-slot-status.rst``
   * - ``rel11_base`` (``make signoff``, release 1.0 configuration)
     - ``09fda7a``
     - whole sign-off, SIGNOFF PASS
     - +0.0315
     - 0
     - +0.0055
     - 0
     - 0
     - 7,078
     - ``release-1.1.rst``
   * - ``rel11`` (``make signoff``, release 1.1 configuration)
     - ``09fda7a``
     - whole sign-off, SIGNOFF PASS
     - +0.0315
     - 0
     - +0.0055
     - 0
     - 0
     - 7,180
     - ``release-1.1.rst``
   * - ``rel11r_base`` (``make signoff`` repeated on a new machine, release 1.0 configuration)
     - ``09fda7a``
     - whole sign-off, SIGNOFF PASS
     - +0.0315
     - 0
     - +0.0055
     - 0
     - 0
     - 7,078
     - ``release-1.1.rst``
   * - ``rel11r`` (``make signoff`` repeated on a new machine, release 1.1 configuration)
     - ``09fda7a``
     - whole sign-off, SIGNOFF PASS
     - +0.0315
     - 0
     - +0.0055
     - 0
     - 0
     - 7,180
     - ``release-1.1.rst``
   * - ``rel11_release`` (sign-off ``--release``, release 1.1 configuration)
     - ``09fda7a``, the layout of ``rel11r``
     - release bars
     - +0.0315
     - 0
     - +0.0055
     - 0
     - 0
     - 7,180
     - ``release-1.1.rst``
   * - ``gsyn1`` (synthesis at 909 ps, medium effort)
     - ``6bb8481`` without its effort line
     - synthesis
     - -0.2356 (estimate)
     - -5.669
     - -
     - -
     - -
     - 10,690 (Liberty)
     - ``grade-1100.rst``
   * - ``gsyn2`` (synthesis at 909 ps, high effort)
     - ``6bb8481``
     - synthesis
     - -0.0296 (estimate)
     - -1.042
     - -
     - -
     - -
     - 10,576 (Liberty)
     - ``grade-1100.rst``
   * - ``grade1``
     - ``6bb8481``
     - global route, stopped at the fill
     - +0.0229
     - 0
     - +0.0100
     - 0 (102 edges over, all with free tracks)
     - -
     - -
     - ``grade-1100.rst``
   * - ``grade2``
     - ``913cbab``
     - finished
     - +0.0250
     - 0
     - +0.0070
     - 0
     - 0
     - 7,112
     - ``grade-1100.rst``
   * - ``grade_slack`` (sign-off ``--only slack,electrical``)
     - ``913cbab``, the layout of ``grade2``
     - slack
     - +0.0295
     - 0
     - +0.0058
     - -
     - -
     - 7,112
     - ``grade-1100.rst``
   * - ``grade_whole1`` (sign-off, stopped)
     - ``034070a`` with the fill change of ``913cbab``
     - bench failed
     - -
     - -
     - -
     - -
     - -
     - 7,112
     - ``grade-1100.rst``
   * - ``grade_bench1``, ``grade_bench2`` (sign-off ``--only bench``)
     - trial design files on ``034070a``, the second committed as ``913cbab``
     - bench, 16 and 18 of 18 items
     - -
     - -
     - -
     - -
     - -
     - -
     - ``grade-1100.rst``
   * - ``grade_whole2`` (sign-off)
     - ``913cbab``, the layout of ``grade2``
     - sign-off, power and IR failed
     - +0.0295
     - 0
     - +0.0058
     - 0
     - 0
     - 7,112
     - ``grade-1100.rst``
   * - ``grade_power1``, ``grade_power2`` (sign-off ``--only design,bench,power,ir``)
     - trial configurations on ``8c8f623``, the second committed as ``41b277d``; the layout of ``grade2``
     - power and IR, failed and passed
     - -
     - -
     - -
     - -
     - -
     - 7,112
     - ``grade-1100.rst``
   * - ``grade_whole3`` (sign-off, ``--record``)
     - ``41b277d``, the layout of ``grade2``
     - SIGNOFF PASS, 29 checks
     - +0.0295
     - 0
     - +0.0058
     - 0
     - 0
     - 7,112
     - ``grade-1100.rst``
   * - ``rel12_base`` (``make signoff`` from a fresh clone, release 1.0 configuration)
     - ``13e681d``
     - SIGNOFF PASS, 29 checks
     - +0.0315
     - 0
     - +0.0055
     - 0
     - 0
     - 7,078
     - ``release-1.2.rst``
   * - ``rel12_eco`` (``make signoff`` from a fresh clone, release 1.1 configuration)
     - ``13e681d``
     - SIGNOFF PASS, 30 checks
     - +0.0315
     - 0
     - +0.0055
     - 0
     - 0
     - 7,180
     - ``release-1.2.rst``
   * - ``rel12`` (``make signoff`` from a fresh clone, grade configuration)
     - ``13e681d``
     - SIGNOFF PASS, 30 checks
     - +0.0295
     - 0
     - +0.0058
     - 0
     - 0
     - 7,112
     - ``release-1.2.rst``
   * - ``rel12_release`` (sign-off ``--release``, grade configuration)
     - ``13e681d``, the layout of ``rel12``
     - release bars, SIGNOFF PASS
     - +0.0295
     - 0
     - +0.0058
     - 0
     - 0
     - 7,112
     - ``release-1.2.rst``
   * - ``grade_readback2`` (the grade's views written again, ``make grade-readback``)
     - ``e67524e``, the layout of ``grade_whole3``
     - read-back passed, no fault
     - -
     - -
     - -
     - -
     - -
     - 7,112
     - ``grade-1100.rst``
   * - ``rel11_readback_probe`` (release 1.1's views written with the grade's hook into a scratch folder, read back)
     - ``e67524e``, the layout of ``rel11``
     - read-back passed, no fault; views not kept
     - -
     - -
     - -
     - -
     - -
     - 7,180
     - ``grade-1100.rst``
   * - ``ci13`` (``.ci/run`` on a fresh clone)
     - ``e67524e``
     - 17 of 17 steps passed
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-1.2.rst``
   * - ``rel13_base`` (``make signoff`` from a fresh clone, release 1.0 configuration)
     - ``e4cc4d0``
     - SIGNOFF PASS, 28 checks (lock not applicable)
     - +0.0315
     - 0
     - +0.0055
     - 0
     - 0
     - 7,078
     - ``release-1.2.rst``
   * - ``rel13_eco`` (``make signoff`` from a fresh clone, release 1.1 configuration)
     - ``e4cc4d0``
     - SIGNOFF PASS, 29 checks (lock not applicable)
     - +0.0315
     - 0
     - +0.0055
     - 0
     - 0
     - 7,180
     - ``release-1.2.rst``
   * - ``rel13`` (``make signoff`` from a fresh clone, grade configuration)
     - ``e4cc4d0``
     - SIGNOFF PASS, 30 checks; every own check passed
     - +0.0295
     - 0
     - +0.0058
     - 0
     - 0
     - 7,112
     - ``release-1.2.rst``
   * - ``rel13_release`` (sign-off ``--release``, grade configuration)
     - ``e4cc4d0``, the layout of ``rel13``
     - release bars, SIGNOFF PASS
     - +0.0295
     - 0
     - +0.0058
     - 0
     - 0
     - 7,112
     - ``release-1.2.rst``
   * - ``ci14`` (``.ci/run`` on a fresh clone)
     - ``478f0f6``
     - 17 of 17 steps passed
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-1.2.rst``
   * - ``spare_stage1`` (spare stage, scratch folder)
     - before ``1af3695``
     - stopped in legalisation: the fill was locked with the release cells
     - -
     - -
     - -
     - -
     - -
     - -
     - ``spare-base.rst``
   * - ``spare_stage2`` (spare stage, then ``make spare-views``)
     - ``1af3695``
     - routed, 0 violations; census failed reach on 13 kinds, then passed under the corrected rule
     - +0.0249
     - 0
     - +0.0070
     - 0
     - 0
     - 7,322
     - ``spare-base.rst``
   * - ``spare_frozen`` (sign-off ``--only frozen,goals``)
     - ``1af3695``
     - frozen PASS; goals not judged in a partial run
     - -
     - -
     - -
     - -
     - -
     - 7,322
     - ``spare-base.rst``
   * - ``spare_whole1`` (sign-off, spare base)
     - ``1af3695``
     - SIGNOFF FAIL, 29 passed; record failed: no row in ``runs/signoff.csv``
     - +0.0294
     - 0
     - +0.0058
     - 0
     - 0
     - 7,322
     - ``spare-base.rst``
   * - ``spare_whole2`` (sign-off ``--record``, spare base)
     - ``675c3c4``
     - SIGNOFF PASS, 29 checks
     - +0.0294
     - 0
     - +0.0058
     - 0
     - 0
     - 7,322
     - ``spare-base.rst``
   * - ``trial_route1`` (metal trial, top layer M4)
     - before ``ed1f226``
     - stopped in detailed route: 10,716 nets above M4 would be routed again
     - -
     - -
     - -
     - -
     - -
     - -
     - ``spare-trial.rst``
   * - ``trial_route2`` (metal trial)
     - ``ed1f226``
     - routed, 0 violations, 4 nets touched
     - +0.0249
     - 0
     - +0.0070
     - 0
     - 0
     - 7,322
     - ``spare-trial.rst``
   * - ``spare_trial1`` (sign-off of the trial, four groups)
     - ``ed1f226``
     - stopped after frozen failed on the layers that the change uses
     - -
     - -
     - -
     - -
     - -
     - 7,322
     - ``spare-trial.rst``
   * - ``spare_trial2`` (sign-off of the trial, four groups)
     - ``fc273b2``
     - SIGNOFF PARTIAL, 22 passed, none failed
     - +0.0294
     - 0
     - +0.0058
     - 0
     - 0
     - 7,322
     - ``spare-trial.rst``
   * - ``rel14_base`` (``make signoff`` from a fresh clone, release 1.0 configuration)
     - ``ddf0aae``
     - SIGNOFF PASS, 29 checks; every own check passed
     - +0.0315
     - 0
     - +0.0055
     - 0
     - 0
     - 7,078
     - ``release-1.3.rst``
   * - ``rel14_eco`` (``make signoff`` from a fresh clone, release 1.1 configuration)
     - ``ddf0aae``
     - SIGNOFF PASS, 30 checks; every own check passed
     - +0.0315
     - 0
     - +0.0055
     - 0
     - 0
     - 7,180
     - ``release-1.3.rst``
   * - ``rel14_grade`` (``make signoff`` from a fresh clone, grade configuration)
     - ``ddf0aae``
     - SIGNOFF PASS, 30 checks; every own check passed
     - +0.0295
     - 0
     - +0.0058
     - 0
     - 0
     - 7,112
     - ``release-1.3.rst``
   * - ``rel14`` (``make signoff`` from a fresh clone, spare base configuration)
     - ``ddf0aae``
     - SIGNOFF PASS, 30 checks; every own check passed, the census included
     - +0.0294
     - 0
     - +0.0058
     - 0
     - 0
     - 7,322
     - ``release-1.3.rst``
   * - ``rel14_release`` (sign-off ``--release``, spare base configuration)
     - ``ddf0aae``, the layout of ``rel14``
     - release bars, SIGNOFF PASS
     - +0.0294
     - 0
     - +0.0058
     - 0
     - 0
     - 7,322
     - ``release-1.3.rst``
   * - ``ci15`` (``.ci/run`` on a fresh clone)
     - ``c757b23``
     - 18 of 18 steps passed
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-1.3.rst``
   * - ``metal_route1`` (metal fix, spares of ``register_file_1`` and ``north_port``)
     - before ``3e5a8ab``
     - routed, 0 violations, 45 nets; 22 of them on M5 and M6, so the wiring comparison failed
     - -
     - -
     - -
     - 0
     - 0
     - 7,322
     - ``metal-fix.rst``
   * - ``metal_top4`` (copy of the fix, detailed route with M4 on top)
     - before ``3e5a8ab``
     - 10,761 nets routed again; not kept
     - -
     - -
     - -
     - -
     - -
     - -
     - ``metal-fix.rst``
   * - ``metal_route2`` (metal fix, changed nets first and untimed)
     - ``3e5a8ab``
     - routed, 0 violations, 45 nets on M1 to M4; ``final.def`` ``c0ee3c97`` in three builds
     - -
     - -
     - -
     - 0
     - 0
     - 7,322
     - ``metal-fix.rst``
   * - ``metal_slack`` (sign-off ``slack``, ``electrical``)
     - ``3e5a8ab``
     - SIGNOFF PARTIAL, 2 passed
     - +0.0294
     - 0
     - +0.0058
     - 0
     - 0
     - 7,322
     - ``metal-fix.rst``
   * - ``metal_whole1`` (sign-off ``--record``)
     - ``cad70c8``
     - stopped: the bench patch changed after the run started
     - -
     - -
     - -
     - -
     - -
     - -
     - ``metal-fix.rst``
   * - ``metal_whole2`` (sign-off ``--record``, release 1.4)
     - ``566bb9b``
     - SIGNOFF PASS, 29 checks
     - +0.0294
     - 0
     - +0.0058
     - 0
     - 0
     - 7,322
     - ``metal-fix.rst``
   * - ``metal_release`` (sign-off ``--release``, release 1.4, working build)
     - ``d5afdee``
     - release bars, SIGNOFF PASS, 30 checks
     - +0.0294
     - 0
     - +0.0058
     - 0
     - 0
     - 7,322
     - ``release-1.4.rst``
   * - ``rel15`` (``make signoff`` from a fresh clone)
     - ``d5afdee``
     - cut off when its machine shut down, after ``rel15_base`` and ``rel15_eco`` had passed and the five layouts had come out byte for byte
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-1.4.rst``
   * - ``ci16`` (``.ci/run`` on a fresh clone)
     - ``20bc47f``
     - 20 of 20 steps passed
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-1.4.rst``
   * - ``rel16_base`` (``make signoff`` from a fresh clone, release 1.0 configuration)
     - ``d5afdee``
     - SIGNOFF PASS, 29 checks; every own check passed
     - +0.0315
     - 0
     - +0.0055
     - 0
     - 0
     - 7,078
     - ``release-1.4.rst``
   * - ``rel16_eco`` (``make signoff`` from a fresh clone, release 1.1 configuration)
     - ``d5afdee``
     - SIGNOFF PASS, 30 checks; every own check passed
     - +0.0315
     - 0
     - +0.0055
     - 0
     - 0
     - 7,180
     - ``release-1.4.rst``
   * - ``rel16_grade`` (``make signoff`` from a fresh clone, grade configuration)
     - ``d5afdee``
     - SIGNOFF PASS, 30 checks; every own check passed
     - +0.0295
     - 0
     - +0.0058
     - 0
     - 0
     - 7,112
     - ``release-1.4.rst``
   * - ``rel16_spare`` (``make signoff`` from a fresh clone, spare base configuration)
     - ``d5afdee``
     - SIGNOFF PASS, 30 checks; every own check passed
     - +0.0294
     - 0
     - +0.0058
     - 0
     - 0
     - 7,322
     - ``release-1.4.rst``
   * - ``rel16`` (``make signoff`` from a fresh clone, release 1.4 configuration)
     - ``d5afdee``
     - SIGNOFF PASS, 30 checks; every own check passed
     - +0.0294
     - 0
     - +0.0058
     - 0
     - 0
     - 7,322
     - ``release-1.4.rst``
   * - ``rel16_release`` (sign-off ``--release``, release 1.4, the layout of ``rel16``)
     - ``d5afdee``
     - release bars, SIGNOFF PASS, 30 checks
     - +0.0294
     - 0
     - +0.0058
     - 0
     - 0
     - 7,322
     - ``release-1.4.rst``
   * - ``rel16_gate_probe`` (gate-level bench runs ``registers`` and ``barrier`` on the fix's netlist, by hand)
     - ``d5afdee``
     - ``registers`` passed; ``barrier`` failed in the simulator, as on RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-1.4.rst``
   * - bench precision (the release 1.4 bench in the simulator at 909 ps, RTL and synthesized netlist, by hand)
     - ``8d413ff``
     - ``barrier`` failed through ``link_sync_1100_tb`` at a 910 ps core; all twelve runs passed through ``link_sync_compact_tb`` at 909.0 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - ``bench-precision.rst``
   * - ``csyn1`` (synthesis of the release 1.4 sources for release 2.0)
     - ``1304c15``
     - synthesis
     - -0.033 (estimate)
     - -0.356
     - -
     - -
     - -
     - 10,596 (Liberty, memories included)
     - ``release-2.0.rst``
   * - ``compact1`` (first compact layout, 615 rows, spares by release 1.3's stage after routing)
     - ``1304c15``
     - routed; spare stage failed the 8 um spread (18.3 um)
     - +0.0238 (global route)
     - 0
     - +0.0102
     - 0 (96 edges over the adjusted capacity, all with free tracks)
     - 0
     - -
     - ``release-2.0.rst``
   * - ``compact1b`` (spares on the placed database, 615 rows)
     - working tree before ``86c5128``
     - routed with views; sign-off ``--only slack,electrical`` as ``compact1b_slack``
     - +0.0214 (sign-off)
     - 0
     - +0.0089 (sign-off)
     - 0
     - 0
     - -
     - ``release-2.0.rst``
   * - ``compact2`` (core of 614 rows)
     - working tree before ``86c5128``
     - routed; census failed the spread (8.42 um), the tree stage's legalisation had moved 3 spares
     - -
     - -
     - -
     - 0
     - 0
     - -
     - ``release-2.0.rst``
   * - ``compact3`` (spares held fixed; whole sign-off as ``compact_whole1``, with the compact bench top of ``b4de471``)
     - ``86c5128``
     - SIGNOFF FAIL: lock (tb/bench.mk), electrical (5 pins of the scan enable tree at 352 ps against 320), record
     - +0.0652
     - 0
     - +0.0062
     - 0
     - 0
     - 7,320
     - ``release-2.0.rst``
   * - ``compact4`` (eco stage with the scan enable freed for the electrical repair; whole sign-off as ``compact_whole2``, ``--record``)
     - ``c2c7dff``
     - SIGNOFF PASS, 29 checks
     - +0.0652
     - 0
     - +0.0093
     - 0
     - 0
     - 7,342
     - ``release-2.0.rst``
   * - ``compact_readback1`` (``make compact-readback`` on ``compact4``)
     - ``20cfec3``
     - 12 faults: the views were written from the database before the eco
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-2.0.rst``
   * - ``compact_readback2`` (views from the eco's database)
     - ``f3b579e``
     - passed with no fault
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-2.0.rst``
   * - ``compact_gates`` (``make compact-bench-gates`` on ``compact4``)
     - ``20cfec3``
     - all twelve bench runs passed on the routed netlist in the simulator
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-2.0.rst``
   * - ``rel20`` (``make signoff SIGNOFF_JOBS=10`` on a fresh clone)
     - ``f3b579e``
     - six configurations, SIGNOFF PASS each; every own check passed; layouts byte for byte
     - +0.0652 (release 2.0)
     - 0
     - +0.0093
     - 0
     - 0
     - 7,342
     - ``release-2.0.rst``
   * - ``compact_release`` (sign-off ``--release`` of release 2.0)
     - ``f3b579e``
     - release bars, SIGNOFF PASS, 30 checks
     - +0.0652
     - 0
     - +0.0093
     - 0
     - 0
     - 7,342
     - ``release-2.0.rst``
   * - ``ci20`` (``.ci/run`` on a fresh clone, empty ``HOME``)
     - ``5eb7003``
     - 20 of 20 steps passed, 9 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-2.0.rst``
   * - ``tb_bench`` (sign-off ``--only lock,design,bench`` of release 2.1)
     - ``79e743d``, the release 2.0 sources under the release 2.1 bench
     - bench, 15 of 18 items, the three failing runs listed
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-2.1-tests.rst``
   * - ``tb2`` first (sign-off ``--only lock,design,bench,coverage,mutants`` of release 2.1)
     - ``eb2affc``
     - bench, 18 of 21 items, every run passed and three pending rows stood over nothing; coverage passed; mutants passed with three survivors
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-2.1-tests.rst``
   * - ``tb2`` (sign-off ``--only lock,design,bench,coverage,mutants`` of release 2.1)
     - ``1d1128a``
     - SIGNOFF PARTIAL, bench 18 of 18, lines 709 of 709, branches 337 of 339, mutants 29 of 30 and 20 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-2.1-tests.rst``
   * - ``tb2_rel20`` (four-state simulator, runs ``dma``, ``resets``, ``errors``, ``registers``)
     - ``1d1128a``, the release 2.0 sources under the release 2.1 bench
     - ``dma``, ``resets`` and ``errors`` fail with their new tests, ``registers`` passes
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-2.1-tests.rst``
   * - ``r21a`` (release 2.1 sources through the compact flow, synthesis to the eco stage)
     - ``0abae35``
     - routed, eco stage; 13 gcell edges over the adjusted capacity by 13 tracks, all with free tracks
     - +0.0317
     - 0
     - +0.0093
     - 0
     - 0
     - 7,380
     - ``release-2.1.rst``
   * - ``r21_slack`` (sign-off ``--only slack,electrical`` on ``r21a``)
     - ``0abae35``
     - SIGNOFF PARTIAL, slack and electrical passed
     - +0.0363
     - 0
     - +0.0083
     - -
     - -
     - -
     - ``release-2.1.rst``
   * - ``r21_floorplan1`` (``make release21-check-floorplan`` on ``r21a``)
     - ``0abae35``
     - 1 miss: starting utilization 58.81% against the compact outline's 58%
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-2.1.rst``
   * - ``r21_whole1`` (whole sign-off of ``r21a``, ``--record``)
     - ``8eef3dd``
     - SIGNOFF PASS, 29 checks
     - +0.0363
     - 0
     - +0.0083
     - 0
     - 0
     - 7,380
     - ``release-2.1.rst``
   * - ``r21_readback1`` (``make release21-readback`` on ``r21a``)
     - ``8eef3dd``
     - 6 faults: east done inputs' setup 11.9 ps better in the views than in sign-off, and no sign-off setup figure for ``dma_clr``
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-2.1.rst``
   * - ``compact_probe`` (sign-off ``--only ir,exceptions`` of release 2.0 on this machine)
     - ``8eef3dd``
     - SIGNOFF PARTIAL, drop 1.04% and 0.86% as recorded, 1,162 excepted endpoints
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-2.1.rst``
   * - ``r21b`` (east done input buffers at BUFx4 in the eco stage)
     - ``b73d6a9``
     - routed, eco stage
     - +0.0317
     - 0
     - +0.0093
     - 0
     - 0
     - 7,380
     - ``release-2.1.rst``
   * - ``r21_whole2`` (whole sign-off of ``r21b``, ``--record``)
     - ``b73d6a9``
     - SIGNOFF PASS, 29 checks
     - +0.0363
     - 0
     - +0.0083
     - 0
     - 0
     - 7,380
     - ``release-2.1.rst``
   * - ``r21_readback2`` (``make release21-readback`` and ``release21-readback-negative`` on ``r21b``)
     - ``273c84f``
     - read-back passed with no fault; the faulty view failed as it must
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-2.1.rst``
   * - ``rel21`` (``make signoff`` on a fresh clone)
     - ``9b0d1bc``
     - SIGNOFF PASS for releases 1.0 and 2.1 (29 and 30 checks), every own check passed, 51 minutes
     - +0.0363
     - 0
     - +0.0083
     - 0
     - 0
     - 7,380
     - ``release-2.1.rst``
   * - ``ci21`` (``.ci/run`` on a fresh clone, empty ``HOME``)
     - ``9b0d1bc``
     - 16 of 16 steps passed, 8 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-2.1.rst``
