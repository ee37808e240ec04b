Metal-only trial on the spare base
==================================

The trial proves the spare fabric and the method of a metal-only fix before a
real fix needs them. On a copy of the spare base, ``flow/spare_trial.tcl`` puts
the two inverters of the nearest spare group, ``north_port``, 5.8 um away, into
the D input of ``register_port.hold_wdata[0]``, a ``clk_cfg`` register whose path
from ``cfg_wdata[0]`` has about 5.5 ns of setup to spare. The inverters' inputs
are cut from their tie net, the net that fed D now feeds the first inverter, and
two new nets join the second inverter to D. The function is unchanged, so the
locked bench and equivalence with the same RTL hold. No cell moves, and the fill
stays. The trial is built by ``make spare-trial`` and is not released.

First try: the router's top layer lowered
-----------------------------------------

The first run gave the detailed router M4 as its top layer, so that the change
could use M2 to M4 only. The router then took every wire above M4 as a fault and
began to route 10,716 nets again. The run was stopped. A lower top layer on a
routed database moves every net that uses the layers above it.

Second try: only the changed nets' guides held low
--------------------------------------------------

The stage now holds the routing layers to M2 to M4 only for the incremental
global route, which makes guides for the nets whose pins changed, and runs the
detailed route on the design's layers, M2 to M7, so that every other wire stays
(commit ``ed1f226``). The route ended with no violation and no antenna fault.
Two builds of the trial gave the same layout (``final.def`` sha256 ``c68b7267``).

The wiring of the trial against the spare base, from ``scripts/wire_compare.py``::

    nets touched: 4 (2 added, 0 removed)
    layers changed: M1 (4 nets), M2 (4 nets), M3 (4 nets), M4 (1 nets),
      V1 (4 nets), V2 (4 nets), V3 (1 nets)
    supply wiring: unchanged

.. list-table::
   :header-rows: 1

   * - Net
     - Layers changed
   * - ``_13173_``, the net that fed D, now ending at the first inverter
     - M1, M2, M3, V1, V2
   * - ``spare_north_port_low_0``, the tie net that lost two inputs
     - M1, M2, M3, V1, V2
   * - ``spare_trial_middle``, new
     - M1, M2, M3, V1, V2
   * - ``spare_trial_output``, new
     - M1, M2, M3, M4, V1, V2, V3

The masks that changed are M1 to M4 and V1 to V3. M1 changes only in the pads of
the V1 vias on the cells' pins. M5 to M9, V4 to V8 and the supply wiring are
unchanged.

The changed path, from the flow's own timing with one corner loaded in each
session (``flow/spare_trial_paths.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Spare base
     - Trial
   * - Setup of ``cfg_wdata[0]`` to ``register_port.hold_wdata[0]``, SS
     - +5,542.7 ps
     - +5,496.2 ps
   * - Hold of the same path, FF
     - +25.6 ps
     - +42.1 ps
   * - Cells added, moved
     - 
     - 0, 0
   * - Nets routed again
     - 
     - 4

The inverter pair adds 36.7 ps at SS, and the rest of the 46.5 ps is the longer
wire to the group and back.

Sign-off of the trial
---------------------

``signoff/link_sync_1100_spare_trial.toml`` holds the trial to the grade's
locked limits, with ``base_layers``, ports, pins, pin order and outline frozen
against the spare base, and it is run in the groups that a metal change can break
(``make spare-trial-signoff``: ``--only logic,layout,timing,decks``).

The first run named the layers that the change may use, M1 to M4 and V1 to V3,
under ``layers``. Sign-off holds the layers that ``layers`` names unchanged, so
its ``frozen`` check failed on exactly the change::

    FAIL  frozen       5 of 12 items passed, 315 s
            fail layer/M1: 3 changes: _13173_ (VIA12 new at 78.057 168.399), ...
            fail layer/M4: 1 changes: spare_trial_output (VIA34 new at 78.417 169.548)

The run was stopped there. ``layers`` now names the layers that the change may
not touch, V0, M5 to M9 and V4 to V8, and the change may use the rest.

The second run (``spare_trial2``, commit ``fc273b2``) ended::

    PASS  equiv        6 of 6 items passed, 273 s
    PASS  frozen       16 of 16 items passed, 295 s
    PASS  slack        42 of 42 items passed, 401 s
    PASS  lvs          7 of 7 items passed, 462 s
    PASS  rtl          7 of 7 items passed, 800 s
    PASS  drc          3 of 3 items passed, 992 s
    SIGNOFF PARTIAL link_sync_1100_spare_trial (not signed off): 22 passed; not applicable: antenna;
      not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

``base_layers`` and every held layer report 0 changes. The frozen check counts 0
cells added, removed, resized or moved and 4 nets routed again, so the trial's
goals hold, though ``goals`` itself was not run: it also judges the bench's
figures, which a partial run does not make. Equivalence with the synthesized
netlist and with the patched RTL held, and so did setup (+29.4 ps at SS), hold
(+5.8 ps at FF), IR drop (1.28%), LVS and DRC (no violation), all as on the
spare base. The bench, its coverage and mutants and the gate-level simulation
were not run on the trial, which is not released.
