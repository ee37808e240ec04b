Whole sign-off on the denser grid
=================================

Run ``whole2`` was the whole sign-off of the layout that commit ``f63ee9a``
builds from a clean build folder, with the grid of ``grid-density.rst``. Every
check passed or had nothing to judge.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... cell_area_um2=7027.6 wire_length_um=4.8859e+05 power_mw=132 period_ns=1
            setup_slack_ns=0.026085 hold_slack_ns=0.006313 ...
   SIGNOFF PASS link_sync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout passed as well (``make own-checks``
and ``make xcheck``):

.. code-block:: text

   SS clk_core: 5400 sinks, insertion 243.9 ps, skew 20.8 ps over 5382
   SS clk_rxa: 1460 sinks, insertion 154.5 ps, skew 13.3 ps over 1452
   SS clk_rxb: 1460 sinks, insertion 140.8 ps, skew 9.1 ps over 1452
   SS clk_cfg: 127 sinks, insertion 89.1 ps, skew 1.9 ps over 127
   clock_check: PASS
   hold buffers 2734, 224.0 um2, 3.19% of cell area
   SLVT cells 0, 0.00% of cells
   starting utilization 45.98% (outline 136.080 x 190.620 um ...)
   scan_shift_sim: PASS
   XCHECK PASS

==================  ===================  ===================
Figure              Run ``whole1``       Run ``whole2``
==================  ===================  ===================
verdict             FAIL (ir)            PASS
setup slack at SS   +19.6 ps             +26.1 ps
hold slack at FF    +5.2 ps              +6.3 ps
drop on VDD         2.223%               0.905%
drop on VSS         within limit         0.855%
power               132.0 mW             132.0 mW
placed cells        46,826               46,599
hold buffers        3.47% of area        3.19% of area
wire length         487,331 um           488,586 um
==================  ===================  ===================

Figures that rest on the RAMs' typical-only views (timing through the RAMs, the
offsets and the drop near the RAMs) are estimates. The run wrote its figures to
``runs/signoff.csv``.
