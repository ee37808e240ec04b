Integration notes
=================

``link_sync`` is handed to chip integration as one hard block in ASAP7. It is
hardened flat, with no hardened level inside it, and it has two modes, ``func``
and ``shift``. Its ports and registers are specified in ``doc/interface.rst``, and
its floorplan, clock trees and budgets in ``doc/plan.rst``. These notes give what
the chip needs around the block. Figures come from the layout that sign-off run
``phys1`` checked.

Hand-off views
--------------

``make``, or ``make finish``, builds the layout and writes the views into
``build/layout/`` (the make variable ``LAYOUT_DIR``). ``make eco`` writes the same
files again from the ECO database. The constraints are kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``final.gds``
     - Standard cells merged from the kit. The two memory cells are empty, because the kit has no layout for them.
   * - abstract
     - ``link_sync.lef``
     - Signal pins, supply pins, and an obstruction on M1 to M9 over the whole outline.
   * - timing
     - ``link_sync_ss.lib``, ``link_sync_tt.lib``, ``link_sync_ff.lib``
     - One corner each, from the ``func`` constraints and the extracted parasitics, without the input drivers.
   * - netlist
     - ``link_sync.v``
     - Without tap, filler and decap cells.
   * - parasitics
     - ``link_sync_ss.spef``, ``link_sync_tt.spef``, ``link_sync_ff.spef``
     - One extraction written three times, because the kit has one set of extraction rules.
   * - placement and routing
     - ``final.def``
     -
   * - constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - Each sources ``common.sdc``, ``scan_ports.sdc`` and ``crossings.sdc`` beside it, and the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``), which set the port budgets against the mean clock arrival.
   * - scheduled offsets
     - ``doc/offsets.rst``
     - Written by ``make offsets`` from the routed layout.

Outline and pins
----------------

The outline is 136.08 um wide and 190.62 um tall, with its origin at the lower
left. Signal pins are on M4 on the west and east edges and on M5 on the north
edge. The south edge has no pins. The order of the pins on each edge is given in
``doc/plan.rst`` (Floorplan, Pins). The lane pins face the PHY groups on the west,
the slot and done pins face the processor array on the east, and the register,
DMA, transmit and scan pins are on the north edge.

Supply
------

The supply pins are the block's M9 straps. They are 1.6 um wide and run from
y = 2.151 um to y = 188.469 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Left edges, x in um
   * - ``VDD``
     - 12
     - every 10.8 um from 5.96
   * - ``VSS``
     - 13
     - every 10.8 um from 3.36

The abstract blocks M1 to M9 over the whole outline, so chip wiring crosses the
block only above M9, and the chip's grid lands on these straps through V9. It must
land on every strap at intervals of at most 43 um along it, which the block's IR
budget assumes.

The IR drop limit is 2% per rail at SS, 12.6 mV of 0.63 V. ``link_sync`` is the
only hardened level, so it takes the whole limit. The drop is measured from its
M9 pins, so it does not include any drop in the chip's grid above them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - ``func``
     - ``shift``
   * - ``clk_core``
     - east, middle
     - 1.0 GHz, chip PLL
     - 100 MHz tester clock
   * - ``clk_rxa``
     - west, middle of group A
     - 1.0 GHz, PHY group A word clock
     - 100 MHz tester clock
   * - ``clk_rxb``
     - west, middle of group B
     - 1.0 GHz, PHY group B word clock
     - 100 MHz tester clock
   * - ``clk_cfg``
     - north, middle of the register port
     - 100 MHz, board controller
     - 100 MHz tester clock

The timing views carry the insertion delay of each tree as clock tree path arcs
from the clock port. The table gives them at a 20 ps transition at the port. The
minimum of ``clk_core`` is set by the early memory clock pins, and the maximum by
the latest register.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_core``
     - 77.6 to 218.5
     - 59.6 to 173.4
     - 49.3 to 147.7
   * - ``clk_rxa``
     - 107.1 to 131.0
     - 81.6 to 103.6
     - 66.8 to 87.7
   * - ``clk_rxb``
     - 101.8 to 126.4
     - 76.7 to 100.1
     - 62.2 to 85.3
   * - ``clk_cfg``
     - 59.9 to 65.8
     - 47.1 to 52.2
     - 39.3 to 43.9

Resets
------

Each domain has its own active-low reset input, ``rst_core_n``, ``rst_rxa_n``,
``rst_rxb_n`` and ``rst_cfg_n``, on the edge of its clock. What a reset of each
domain does is specified in ``doc/interface.rst``. The chip must observe these
rules:

- A reset input can be asserted at any time and in any order with the others. The
  block synchronizes the release, and each side of a crossing leaves reset only
  when every reset involved is high, so the order of release is free.
- The clocks of the domains that a reset affects must run while it is asserted and
  released, because assertion and release reach the logic through clocked flops.
- The host must hold ``cfg_req`` low while it resets the block, because the
  register that holds the request rule has no reset.
- A glitch on a reset input resets its domain, so each input must come from a
  register or another glitch-free source.
- In ``shift`` mode (``scan_mode`` high) each reset input reaches the logic
  directly, so the tester controls resets.

Asynchronous interfaces
-----------------------

The four clocks have no phase relation in ``func``. The receive clocks share the
core clock's reference, but the block treats them as asynchronous. Every crossing
is closed inside the block, through a two-flop synchronizer, a held register with
a synchronized toggle, or an asynchronous FIFO with Gray pointers. The constraints
bound each crossing and each reset input with a maximum delay and cut its hold
check.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Constraint
   * - ``clk_rxa``, ``clk_rxb``
     - ``clk_core``
     - maximum delay 1.0 ns without clock latency, no hold check
   * - ``clk_core``
     - ``clk_rxa``, ``clk_rxb``
     - maximum delay 1.0 ns without clock latency, no hold check
   * - ``clk_cfg``
     - ``clk_core``
     - maximum delay 1.0 ns without clock latency, no hold check
   * - ``clk_core``
     - ``clk_cfg``
     - maximum delay 1.0 ns without clock latency, no hold check
   * - reset inputs
     - their reset synchronizers
     - maximum delay 1.0 ns without clock latency, no hold check

The reset inputs have no port budget and need no timing relation to any clock.
Every other port is synchronous to the clock named for it in
``doc/interface.rst``, so the chip must drive and take each one in that clock's
domain. The lane ports in particular are timed against the PHY word clock that
arrives with them, not against ``clk_core``.

Port budgets
------------

The chip must meet the port budgets given in ``doc/plan.rst`` (Timing budgets,
Ports). A budget is the time taken outside the block, measured from the clock edge
at the block's registers, taken at the mean arrival of that clock's registers. An
input must arrive at its pin no later than its budget after that edge. An output
is valid at its pin at least its budget before the next edge. The minimum delay on
every port is 0, so hold on both sides is taken at that edge. The views were made
without input drivers, so the chip's own drivers and loads apply to them.

Scan
----

The block has 16 scan chains, each within one clock domain. ``scan_en`` shifts,
and ``scan_mode`` holds every clock gate open and passes the reset inputs straight
to the logic. Both are low in ``func``. In ``shift`` every clock port carries the
tester's 100 MHz clock, and the scan ports have 40% of its period outside the
block. Every register is on a chain except the 14 flops with asynchronous clear in
the seven reset synchronizers. No chain ends on the first stage of a synchronizer.
The scan flops have an inverted output only, so the shifted data inverts at every
flop.

The chains take the scan ports from west to east by their place, so the port of
each domain's chains can change with the layout. The flow writes the chains, with
every flop in shift order, to ``scan_chains.txt`` in its build folder. In the
``phys1`` layout they are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Chains, by ``scan_in`` and ``scan_out`` index
     - Flops per chain
   * - ``clk_rxa``
     - 0, 3, 6
     - 483 to 484
   * - ``clk_rxb``
     - 1, 2, 5
     - 483 to 484
   * - ``clk_core``
     - 4, 8 to 15
     - 597 to 598
   * - ``clk_cfg``
     - 7
     - 125

Memory views
------------

Both memory macros, ``fakeregfile_128x64`` and ``fakeram7_256x32``, have only a
typical timing view. The block derates their cell delays by 10%, late and early,
so the 218 ps access is taken as 240 ps. Every figure that rests on a path through
a memory, including the slacks in ``doc/offsets.rst``, is an estimate. The block's
own timing views are less affected, because every port has a register beside its
pins and no port path passes through a memory. The kit's model of the register
file has the wrong ports, so a simulation of the netlist needs the project's
model, ``rtl/macros/fakeregfile_128x64.sv``. Sign-off takes both memories as black
boxes with their LEF pins in DRC and LVS.

Open items
----------

What is not yet met or not yet checked stands in ``signoff/pending`` with its
figure, and the README gives the state of sign-off. These notes do not repeat it.
