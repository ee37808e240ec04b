The bench's 1 ps precision at 909 ps
====================================

In the simulator the release 1.4 bench failed its ``barrier`` run at
``+period_ns=0.909`` on the RTL and on the fix's netlist, while Verilator and
sign-off passed it:

.. code-block:: text

   BENCH FAIL t=483540000 cycle=53137 barrier: arrive word 1 cycles from a forced arrival: parity error 0
   BENCH FAIL t=524720000 cycle=57662 barrier: slot 9: 0 releases after clear credits and an arrive word 1 cycles apart, expected 1
   BENCH FAIL t=526350000 cycle=57841 barrier: slot 9: 1 releases after one more forced arrival, clear 1 cycles from the arrive word

Cause
-----

``tb/link_sync_tb.sv`` opens with ``timescale 1ns / 1ps``. IEEE 1800-2017,
section 22.7, rounds every delay to the precision of the module that holds it, so
``#(period_ns / 2)`` waits 455 ps and the core runs at 910 ps, while
``#(cfg_period_ns / 2)`` is an exact 4,545 ps and ``clk_cfg`` keeps 9,090 ps. The
design file's 100 fs reaches only the files without a directive of their own (the
RTL), and the 100 fs of ``tb/link_sync_1100_tb.sv`` only that top, so the fix of
finding G10 never reached the bench. Verilator runs the whole model at its finest
precision and rounds no delay to its own module's, which is why its clocks were
exact. A three-line module in 1 ps, clocked from a top in 100 fs, gives edges at
455.0, 910.0 and 1365.0 ps in the simulator and in Icarus, and at 454.5, 909.0
and 1363.5 ps in Verilator.

The 10 ps lost in every ``clk_cfg`` period moves its edge one core period in 91
``clk_cfg`` periods. The bench takes ``request_cycle`` 91                  ps after the
``clk_cfg`` edge on which it raises ``cfg_req``, and the port's request reaches
the core through two ``clk_core`` flops. ``landing`` is measured once, on the
forced arrival of cluster 3, and ``force_with_arrive`` plans its arrive words
from it. Edges and events in the simulator, from a monitor at 100 fs:

=====================  ==========================  ==========================
Event                  ``landing`` measured        failing case, offset 1
=====================  ==========================  ==========================
``clk_cfg`` rises      36,000,945.0 ps             47,981,565.0 ps
nearest core rise      36,000,965.0 ps (20 after)  47,981,115.0 ps (450 before)
``cfg_req`` rises      cycle 39,562                cycle 52,727
``request_level``      36,019,125.0 ps             47,999,745.0 ps
``force_registered``   cycle 39,586 (24 later)     cycle 52,752 (25 later)
arrive word of slot 9  -                           cycle 52,752
=====================  ==========================  ==========================

The core edge 20 ps after the ``clk_cfg`` edge was already in ``request_cycle``
but came before the request, so ``landing`` came out one cycle short. The arrive
word planned one cycle after the forced arrival met it in cycle 52,752 and counted
as offset 0, with no parity error. The five offsets of ``force_with_arrive`` fell
at -3, -2, -1, 0 and +1 instead of -2 to +2, and the clear cases moved the same
way. In Verilator every ``clk_cfg`` edge falls 454.5 ps after a core rise, on the
core's falling edge, and every forced arrival lands 25 cycles after its request,
both when ``landing`` is measured (cycle 39,445) and in the case (cycles 52,620
and 52,621). Edges that coincide therefore decide nothing. The register port's
flops use only rising edges and non-blocking updates, so the order of two edges
in one time step does not change what they take.

The bench's rule of ten core cycles to a ``clk_cfg`` period holds only when both
clocks are exact, so the fault is in how the project built the bench, not in the
simulator. Every other run in the simulator passed at a 910 ps core, and so did
the gate-level runs ``dma``, ``resets`` and ``registers``, none of them at 909 ps.

Fix
---

``tb/link_sync_compact_tb.sv`` wraps the release bench unchanged and drives its
four clocks in 100 fs. ``clk_cfg`` toggles on every tenth core edge, or runs on
its own with ``+cfg_period_ns``. The receive clocks start on the first edge of the
bench's own and take its shift, slip and stop requests. The bench's receive
processes take a long shift on their first falling edge and sleep past the
watchdog, so no request is taken twice. ``make bench-compact`` runs every entry
of ``designs/link_sync_1100_metal.json`` through it. Overriding every file's
precision on the simulator's command line also passed the twelve runs, but it
changes the cell models' precision too and names a tool option, so it was not
taken.

With the new top the simulator's log of each of the twelve runs equals, line for
line, Verilator's log of the same run through ``link_sync_1100_tb``.

==================================================  =====================  ==================
Figure                                              ``link_sync_1100_tb``  new top
==================================================  =====================  ==================
core period in the simulator                        910.0 ps               909.0 ps
receive clock period in the simulator               910.0 ps               909.0 ps
``clk_cfg`` period in the simulator                 9,090.0 ps             9,090.0 ps
runs passed, simulator, RTL                         11 of 12               12 of 12
runs passed, Verilator, RTL                         12 of 12               12 of 12
runs passed, simulator, synthesized netlist         11 of 12               12 of 12
==================================================  =====================  ==================

The RTL is the release 1.4 source tree of ``make metal-src``, and the netlist is
``make metal-synth`` of it (36,317 instances), run by
``scripts/gate_bench.py`` with a copy of the design file that names the new top.
The run ``workload +cfg_period_ns=10`` was started by hand, since the script
picks the first entry of each name. No routed netlist was simulated, because none
was built in this checkout, and sign-off was not run. The design file and the
gate-level targets still name ``link_sync_1100_tb``.
