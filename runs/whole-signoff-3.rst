Whole sign-off on the frozen outline
====================================

Run ``whole3`` was the whole sign-off, with ``--record``, of the layout that
commit ``1888c02`` builds from an empty build folder in a fresh clone. The
floorplan took the outline frozen in the limits (136.08 x 190.62 um) as given,
the RTL held the read-data fix of ``bench-collisions.rst``, and the bench had its
ten runs. Every check passed or had nothing to judge, the outline goal included.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       28 of 28 items passed
   PASS  goals        6 of 6 items passed
   figures: ... synth_cells=35586 die_area_um2=25940 core_area_um2=24547 cell_area_um2=7077.8
            wire_length_um=4.8851e+05 power_mw=132.45 period_ns=1 setup_slack_ns=0.031464
            hold_slack_ns=0.005527 ...
   SIGNOFF PASS link_sync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same layout (``make own-checks xcheck``),
and the hand-off views read back against this run (``make readback``,
``readback.rst``):

.. code-block:: text

   SS clk_core: 5400 sinks, insertion 250.8 ps, skew 25.8 ps over 5382
   SS clk_rxa: 1460 sinks, insertion 146.8 ps, skew 17.0 ps over 1452
   SS clk_rxb: 1460 sinks, insertion 137.3 ps, skew 11.4 ps over 1452
   SS clk_cfg: 127 sinks, insertion 83.0 ps, skew 1.7 ps over 127
   clock_check: PASS
   trunk: 122 nets (23 with a non-default rule), 4966.9 um, 97.9% on M5,M6,M7
   clock_wires: PASS
   hold buffers 3109, 259.6 um2, 3.67% of cell area
   SLVT cells 0, 0.00% of cells
   starting utilization 45.99% (outline 136.080 x 190.620 um ...)
   scan_shift_sim: PASS
   XCHECK PASS

The layout is new, because the RTL change moved the netlist: the same floorplan,
grid and macro places, with cells placed, clocked and routed again. The limits
that moved most are the IR drop, now at a logic cell near the lane buffers, and
the lane write offsets, whose least is now 14.7 ps at SS and 2.0 ps at FF. Both
stay inside their limits.

==================  ===================  ===================
Figure              Run ``whole2``       Run ``whole3``
==================  ===================  ===================
verdict             PASS                 PASS
setup slack at SS   +26.1 ps             +31.5 ps
hold slack at FF    +6.3 ps              +5.5 ps
drop on VDD         0.905%               1.138%
drop on VSS         0.855%               1.111%
power               132.0 mW             132.4 mW
placed cells        46,599               46,847
hold buffers        3.19% of area        3.67% of area
wire length         488,586 um           488,506 um
lines, branches     100%, 99.1%          100%, 99.4%
mutants             29 of 30, 20 of 20   29 of 30, 20 of 20
bench time          14.6 s               17.5 s
==================  ===================  ===================

Figures that rest on the RAMs' typical-only views (timing through the RAMs, the
offsets and the drop near the RAMs) are estimates. The run wrote its figures to
``runs/signoff.csv``. ``drc`` ran the deck on 56 of the die's 280 windows, as it
does in every run, and left 64,665 markers in rules that the kit's stock blocks
break too.

Run whole4
----------

The bench then gained the last three collisions, and the interface took the swap
cycle as before the swap for ``SCHEDULE`` reads (finding B2), with no change to
the RTL or the flow. Run ``whole4`` signed off commit ``d56485f`` with
``--record`` in the same build folder, whose stages found nothing to redo, so
the layout is byte for byte that of ``whole3``. Every figure matched, the bench
took 18.8 s, and ``runs/signoff.csv`` came out unchanged. The project's own
checks and the read-back passed again on it.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... setup_slack_ns=0.031464 hold_slack_ns=0.005527 ...
   SIGNOFF PASS link_sync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
