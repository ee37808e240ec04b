Release 1.4 build
=================

Release 1.4 is commit ``d5afdee``. It was cloned into a fresh folder beside the
locked files, with ``build/`` linked to an empty folder, and built with::

    make signoff SIGNOFF_JOBS=12

which exited 0 after 229 minutes, under the four-hour guide, so ``make
signoff`` leaves nothing out. The release bars were then run on the same fresh
build::

    signoff run signoff/link_sync_1100_metal.toml --release -j 12 --out build/signoff/release

The five layouts came out byte for byte as before:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``final.def`` sha256
     - Sign-off run
     - Verdict
   * - release 1.0
     - ``203f083a``
     - ``rel16_base``
     - SIGNOFF PASS, 29 passed
   * - release 1.1
     - ``02465dd4``
     - ``rel16_eco``
     - SIGNOFF PASS, 30 passed
   * - release 1.2, the 1.1 GHz grade
     - ``b60570de``
     - ``rel16_grade``
     - SIGNOFF PASS, 30 passed
   * - release 1.3, the spare base
     - ``f19d5887``
     - ``rel16_spare``
     - SIGNOFF PASS, 30 passed
   * - release 1.4, the metal-only fix
     - ``c0ee3c97``
     - ``rel16``
     - SIGNOFF PASS, 30 passed

Every configuration passed ``lock`` against the locked limits beside the clone.
After each sign-off run the project's own checks of that layout ran, and all
passed: the clock, cell mix, floorplan and scan shift checks, the X checks and
the read-back of the views of every layout; for the grade, the spare base and the
fix the SLVT paths, the abstracts against the release before and the path
classes; for the spare base the census and its faulty copies; for release 1.4 the
X check's faulty copy, which failed as it must, the census with its
21 spares in use (``SPARE CENSUS PASS``), the wiring comparison with release 1.3
(45 nets touched, changed layers M1 to M4 and V1 to V3, supply wiring
unchanged), the GDS comparison (M2, V1, V2, M3, V3 and M4 differ, all allowed,
``GDS COMPARE PASS``) and its run fed release 1.2, which failed as it must, the
changed paths, the gate-level bench on the fix (``dma`` and ``resets`` pass) and
on release 1.3's netlist, which failed as it must. ``make readback-negative`` and
``make eco-xcheck-negative`` are not part of ``make signoff`` and were not run
on this build. The failing lines on release 1.3's netlist were::

    FAIL dma 14 s: BENCH FAIL t=129120000 cycle=14189 dma: register 061 full seen with 16 results
      reads 00000010, expected 00000210 (mask 0000031f)
    FAIL resets 15 s: BENCH FAIL t=163480000 cycle=17965 resets: register 061 full before a cfg reset
      reads 00000010, expected 00000210 (mask 0000031f)

The release run on the fresh build (``rel16_release``) took 25 minutes and
ended::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS link_sync_1100_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``release`` true and nothing left unrun in its report, and setup +29.4 ps at
SS, hold +5.8 ps at FF, 145.5 mW (an estimate), the figures of ``metal_whole2``.

An earlier release run on the working build of the same commit
(``metal_release``), whose five layouts are byte for byte those of the fresh
build, also passed. It took 31 minutes and ended::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS link_sync_1100_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``release`` true and nothing left unrun in its report. Its figures equal
those of ``metal_whole2``: setup +29.4 ps at SS, hold +5.8 ps at FF, 1.28% of drop
on VDD at 145.5 mW (an estimate), no cell added, removed, resized or moved, 45
nets routed again.

An earlier fresh build of the same commit (``rel15``) was cut off when its
machine shut down, after ``rel15_base`` and ``rel15_eco`` had passed and its five
layouts had come out with the hashes above. ``rel16`` is the build that ran to the
end.

Landing check
-------------

``.ci/run`` on a fresh clone of ``20bc47f`` with an empty ``HOME`` passed 20 of
20 steps in 16 minutes (``ci16``). The commits after ``d5afdee`` change records
and documentation only.

Gate-level probe
----------------

The gate-level targets run the bench's ``dma`` and ``resets`` runs only. On the
fixed netlist of the fresh build, ``scripts/gate_bench.py`` was also run by hand
with ``--runs registers barrier`` (probe ``rel16_gate_probe``). ``registers``
passed in 16 s. ``barrier`` failed as it does on RTL in the simulator at 909 ps
(``tools/README.rst``)::

    FAIL barrier 28 s: BENCH FAIL t=483540000 cycle=53137 barrier: arrive word 1 cycles
      from a forced arrival: parity error 0

So the ``registers`` run could join the gate-level targets; it is not in the
release's targets, and the probe is not part of ``make signoff``. The
``barrier`` failure stays an open item of the simulator, not of the netlist,
since the same run fails on the RTL there and passes in sign-off's runs.
