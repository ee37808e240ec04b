Integration notes
=================

``link_sync`` is handed to chip integration as one hard block in ASAP7. It is
hardened flat, with 16 lane buffers (``fakeregfile_128x64``) and 2 schedule RAMs
(``fakeram7_256x32``) and no hardened level inside it, and it has two modes,
``func`` and ``shift``. Its ports and registers are specified in
``doc/interface.rst``, and its floorplan, clock trees and budgets in
``doc/plan.rst``. These notes give what the chip needs around the block.

Measured figures come from run ``rel1`` of release 1.0, the whole sign-off run
that ``make signoff`` made on a fresh clone of commit ``1cfd418`` with an empty
build folder, from the project's clock and scan checks and the read-back that
the same command ran on that layout, and from ``doc/offsets.rst``. The layout is
byte for byte the one of the earlier runs ``whole3`` and ``whole4``, and the
outputs of ``rel1`` that the tables below come from (the sign-off reports, the
clock, scan and read-back results and the scan chains) were compared file by
file with those of run ``whole4`` and are the same; against ``whole3`` the
sign-off report was compared, and only the bench's run time differs. Each figure is given once, in a table with
its source named beside it, and a later run replaces the tables. Figures that rest
on the memories' typical-only timing views are marked as estimates.

Release 1.1
-----------

Release 1.1 drives the slot status on bits 61:60 of every slot word of
``east_data`` (live and window miss, ``doc/interface.rst``), where release 1.0
drives zero. Bits 63:62 stay zero, and ``east_valid`` is unchanged. The change is
an ECO on the routed release 1.0 block, so the chip sees the same outline, pins,
pin order, supply straps, clock ports and modes. Inside, 64 registers join
existing ``clk_core`` leaves and the scan chains, and 32 buffers that tied bits
61:60 low are gone.

The chip takes the views of release 1.1 from ``build/eco/layout/``, which
``make`` writes with the same names and formats as release 1.0's in
``build/layout/`` (table below). The abstract LEF is unchanged in its pins and
obstructions. The timing views change on the 32 ``east_data`` pins of bits
61:60, which are now driven by registers instead of a tie cell and so carry
clock-to-output arcs like their neighbours. ``link_sync_func.sdc`` gives them the
550 ps output budget of the east port, as release 1.0's did. A chip that takes release 1.1 must not tie or
ignore bits 61:60. The figures of the tables below that come from run ``rel1``
are release 1.0's. The release 1.1 sign-off run ``rel11`` left them unchanged but
for those in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run ``rel1``)
     - Release 1.1 (run ``rel11``)
   * - Worst setup slack, SS
     - +31.5 ps
     - +31.5 ps
   * - Worst hold slack, FF
     - +5.5 ps
     - +5.5 ps
   * - East port class, setup at SS and hold at FF
     - +188.9 ps, +13.4 ps
     - +188.9 ps, +12.6 ps
   * - Steering crossbar class, setup at SS and hold at FF
     - +127.8 ps, +19.5 ps
     - +84.8 ps, +18.7 ps
   * - ``clk_core`` insertion at SS (own check)
     - 250.8 ps
     - 252.2 ps
   * - ``clk_core`` skew outside the groups (own check)
     - 25.8 ps
     - 26.3 ps
   * - Standard cells
     - 46,847
     - 47,659
   * - Power on the workload, SS
     - 132.4 mW
     - 132.6 mW
   * - Static IR drop, VDD and VSS
     - 1.14% and 1.11%
     - 1.14% and 1.11%

Release 1.2, the 1.1 GHz grade
------------------------------

Release 1.2 is a second grade of release 1.1 for chips whose link PHYs run their
word clock at 1.1 GHz. ``clk_core``, ``clk_rxa`` and ``clk_rxb`` run at 909 ps, and
``clk_cfg`` and scan shift stay at 100 MHz. Function, registers, latencies and
port budgets in absolute terms are those of release 1.1. The outline, pin shapes,
pin order, supply straps and modes are those of the release 1.1 layout, so the
chip swaps views and changes nothing else (``make grade-lef-compare`` holds the
abstract to release 1.1's). Inside, the block was synthesized and laid out again,
so its cells, placement, clock trees and scan chains are its own.

The chip takes the grade's views from ``build/grade_1100/layout/``, with the same
names and formats as in the table below. What differs for the chip:

- The SDC files define the three fast clocks at 909 ps with 27.3 ps of setup
  uncertainty, bound the crossings at 909 ps, and give the scan ports 40% of
  909 ps (363.6 ps) in ``func``. Every other budget is unchanged.
- The block contains SLVT cells (3,597 of 47,466), so its GDS has the SLVT
  implant layer and its physical netlist names SLVT cells and fillers. The chip's
  DRC, LVS and fill must take the SLVT library of the kit.
- Power on the workload at SS is 145.5 mW against 132.6 mW, and the static drop
  inside the block is 1.28% against 1.14%, both estimates on the memories'
  typical views. The chip's share of the 2% drop budget shrinks by the
  difference.
- Hold slack is +5.8 ps at FF, on ``cfg_req`` into the register port, where
  release 1.1 had +5.5 ps on ``rxa_word``. The same 8 ps hold uncertainty applies.
- The grade's Liberty views time the inputs of a gate that carry one signal one
  by one, as the block's sign-off does. The router's own timer would time them
  as switching together, which lengthened the arc of ``cfg_addr[11]`` by 7.6 ps.
  A chip timer that counts such switching inside its own logic gets none of it
  from inside the block, as in the block's sign-off. The views of releases 1.0
  and 1.1 were written with the router's default and are unchanged; their
  read-back passes with it (``runs/readback.rst``, ``runs/grade-1100.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run ``rel11``)
     - Release 1.2 (run ``grade_whole3``)
   * - Period of the fast clocks
     - 1,000 ps
     - 909 ps
   * - Worst setup slack, SS
     - +31.5 ps
     - +29.5 ps
   * - Worst hold slack, FF
     - +5.5 ps
     - +5.8 ps
   * - ``clk_core`` insertion at SS (own check)
     - 252.2 ps
     - 250.6 ps
   * - ``clk_core`` skew outside the groups (own check)
     - 26.3 ps
     - 22.1 ps
   * - Standard cells, SLVT among them
     - 47,659, none
     - 47,466, 3,597
   * - Power on the workload, SS
     - 132.6 mW
     - 145.5 mW
   * - Static IR drop, VDD
     - 1.14%
     - 1.28%

Release 1.3, spare cells
------------------------

Release 1.3 is the release 1.2 layout with a fabric of spare cells, for logic
fixes made in metal alone after the base layers. It keeps the function, clocks,
budgets, outline, pin shapes, pin order, supply straps and modes of release 1.2,
and every cell of release 1.2 keeps its master and place (``doc/plan.rst``,
Release 1.3). ``make spare-lef-compare`` holds the abstract to release 1.2's in
outline and pins. The chip takes the views from ``build/grade_1100_spare/layout/``,
with the names and formats of the table below, and these differ for it:

- The netlists hold 1,404 spare cells and 234 tie cells (``TIELOx1_ASAP7_75t_R``)
  in 78 groups, all named ``spare_<group>_<kind>_<n>`` and ``spare_<group>_tie_<n>``,
  with tie nets ``spare_<group>_low_<n>``. Every spare input is on a tie net, and
  every spare output is open. The chip's LVS sees them in ``link_sync_pg.v`` and
  in the GDS, and the logical netlist ``link_sync.v`` has them too, so a gate-level
  simulation loads their cell models. Their outputs drive nothing and their
  inputs never switch.
- The spare flops' clock pins are tied low, so they are no sinks of the clock
  tree and lie on no scan chain.
- Timing of the interface is that of release 1.2 within the router's moves of
  neighbouring wires (table below), and power adds the spares' leakage only.
- ``link_sync_shift_tt.lib`` is added, so that ``shift`` has views at SS, TT and
  FF like ``func``.
- ``link_sync_spares.tsv`` is the spare map for the chip's ECO work: instance,
  kind, cell, placement origin in um, orientation and group of every spare and
  tie cell. It is written by ``make`` from the routed layout, by the spare census.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run ``grade_whole3``)
     - Release 1.3 (run ``spare_whole2``)
   * - Worst setup slack, SS
     - +29.5 ps
     - +29.4 ps
   * - Worst hold slack, FF
     - +5.8 ps
     - +5.8 ps
   * - ``clk_core`` insertion at SS, skew outside the groups (own check)
     - 250.6 ps, 22.1 ps
     - 250.6 ps, 22.0 ps
   * - Standard cells, area
     - 47,466, 7,112.3 um2
     - 49,104, 7,321.6 um2
   * - Routed utilization
     - 51.0%
     - 51.9%
   * - Power on the workload, SS
     - 145.5 mW
     - 145.5 mW
   * - Static IR drop, VDD and VSS
     - 1.28% and 1.16%
     - 1.28% and 1.16%

A metal-only fix of the block is made on a copy of the spare base, as
``make spare-trial`` does for its trial (``runs/spare-trial.rst``):

#. Synthesize the fixed RTL and compare it with the release netlist, so that
   the gates that change are known.
#. For each new gate, take a spare of its kind from the nearest group in the map.
   A new flop takes its load multiplexer, reset gate and inverters from the same
   group, and its clock from the leaf buffer that clocks the registers it works
   with.
#. On the database, cut each chosen spare input from its tie net, join the
   spare's pins to the signals of the fix, and destroy the wires of every net
   whose pins changed. Leave every cell and the fill in place.
#. Route those nets again with an incremental global route, their guides held
   to the layers that the fix may change, and a detailed route on the design's
   layers, which keeps every other wire. Route the changed nets first and
   untimed, as ``flow/metal.tcl`` does, or the router may take them above their
   guides (``runs/metal-fix.rst``).
#. Sign the result off with a configuration whose ``[frozen]`` table keeps
   ``base_layers`` against the spare base and holds the layers that the fix must
   not touch in ``layers``, as ``signoff/link_sync_1100_spare_trial.toml`` does
   for M5 to M9 and V4 to V8, and compare
   the wiring layer by layer (``scripts/wire_compare.py``) to list the masks that
   changed.

Release 1.4, FIFO full seen
---------------------------

Release 1.4 is release 1.3 with bit 9 of ``FIFO_STATUS`` (FIFO full seen,
``doc/interface.rst``) built from 21 of its spares in metal alone. The chip takes
the views from ``build/grade_1100_metal/layout/``, and these differ for it:

- Function: ``FIFO_STATUS`` bit 9 reads the new sticky bit, where releases 1.0 to
  1.3 read zero. Nothing else changes.
- Masks: M2, M3, M4, V1, V2 and V3 change. The base layers, V0, M1 and M5 to M9 with
  V4 to V8 are those of release 1.3, by the GDS comparison of ``make
  metal-gds-compare``. Only those six masks are made again.
- Netlists: 20 spare gates of groups ``register_file_1`` and ``north_port`` and the
  flop ``spare_north_port_flop_0`` now carry the function, on 21 new nets named
  ``full_*`` and ``status_*``. The flop is clocked from ``clknet_leaf_2_clk_cfg``
  and is on no scan chain, so scan neither sets nor reads it. A pattern generator
  must treat it as an unknown in capture (``doc/plan.rst``, Release 1.4, Scan).
- Timing at the ports is that of release 1.3 but for the register port's read
  data, whose ``clk_core`` path to ``cfg_rdata[9]`` gains one gate (worst setup
  517.0 ps under the 909 ps bound, against 579.7). The views are written by the
  grade's rules from the fixed layout.
- The LEF equals release 1.3's in outline and pins (``make metal-lef-compare``).
- ``link_sync_spares.tsv`` gains a last column, ``use``, which is ``used`` for the
  21 spares of the fix and ``free`` for the rest. The spare census still finds
  every register within 19.4 um of a complete group's centre.

Release 2.0, compact outline
----------------------------

Release 2.0 has the function of release 1.4 in a new footprint, so it replaces
the block in the chip's floorplan rather than in its old place, and none of
release 1.4's views serve it. The chip takes the views from
``build/compact/layout/``. The figures below are from the whole sign-off run
``compact_whole2``, the LEF that ``make`` writes and ``make compact-lib-compare``
(``runs/release-2.0.rst``).

- Footprint: 121.716 x 170.370 um (20,736.8 um2), against 136.08 x 190.62 um. The
  core is inset by 2.16 um, and 2.43 um at the top.
- Pins: the same 2,224 signal ports on the same edges and layers, in the same
  order along each edge (sign-off ``frozen``, ``pin_order``), spread from 4 um
  inside each corner. The pitch is 0.156 um on the west edge and 0.153 um on the
  east, both on M4, and 0.948 um on the north edge, on M5. Every pin moves, so the
  abutting PHYs and the east array route to the new positions in the LEF.
- Supply: 11 M9 straps of each rail, 1.6 um wide at a pitch of 10.8 um, VDD from
  x = 5.96 um and VSS from x = 8.56 um, running from y = 2.151 to 167.949 um,
  against 12 and 13 before. The chip's grid must land on every strap at most 43 um
  apart along it, as before. The block's own static drop is then 1.04% on VDD and
  0.86% on VSS at SS, an estimate on the memories' typical views.
- Power: 145.6 mW on the workload at SS, against 145.5 mW (estimate).
- Port timing: the same ports and as many arcs as release 1.4. At SS the west lanes'
  input setup rose by up to 17.1 ps (141.4 ps), the east array's outputs fell by
  about 20 ps (682.5 ps worst), the register port's input setup fell by 53.8 ps
  and its hold by 20.0 ps, and ``cfg_rdata`` rose by 9.7 ps (646.9 ps). Every
  path through a port meets its budget in the limits, by sign-off's ``slack``.
- Scan: the chains keep their ports, but four of them now hold registers of
  another clock, so ``scan_in`` and ``scan_out`` bits 3, 4, 7 and 8 are timed
  against a different clock than in release 1.4. ``FIFO_STATUS`` bit 9 is on a
  chain, so the X source that release 1.4 left in capture is gone.
- Spares: 69 groups in ``link_sync_spares.tsv``, every one free.

Release 2.1, three repairs
--------------------------

Release 2.1 takes release 2.0's place in the chip with the same footprint, pins,
pin order and supply straps (sign-off ``frozen`` against release 2.0), and the
chip takes its views from ``build/release21/layout/``. The register map and the
port protocols are unchanged, and the host and the DMA controller keep to the
rules of the sections DMA controller and Resets below. The figures below are from the whole
sign-off run ``r21_whole2`` and ``make release21-lib-compare``
(``runs/release-2.1.rst``).

- Port timing: the same 2,224 ports and 4,390 arcs as release 2.0. At SS the
  worst input setup of the west lanes fell by 10.4 ps (131.0 ps) and that of the
  register port rose by 75.6 ps (406.0 ps). The east array's outputs rose by
  10.0 ps (692.6 ps worst) and ``cfg_rdata`` fell by 7.3 ps (639.6 ps). The reset
  inputs' setup fell by up to 120 ps and still leaves 243.8 ps or more. Every path
  through a port meets its budget in the limits, by sign-off's ``slack``.
- Input capacitance: ``east_done[0]`` loads its driver with 11.1 fF, against at
  most 2.6 fF for an ``east_done`` pin in release 2.0, because its first buffer
  stands by the barrier logic, about 100 um from the pin.
- Scan: chains 2 and 3 and chains 7 and 8 exchanged their clock domains, so
  ``scan_in`` and ``scan_out`` bits 2, 3, 7 and 8 are timed against other clocks
  than in release 2.0.
- Supply and power: 145.5 mW on the workload at SS. The block's own static drop
  is 1.68% on VDD and 1.39% on VSS, against 1.04% and 0.86%, with the same straps
  (estimates on the memories' typical views).
- Spares: 72 groups in ``link_sync_spares.tsv``, every one free.

Hand-off views
--------------

``make`` builds the layout, writes the views into ``build/layout/`` (the make
variable ``LAYOUT_DIR``) and writes ``doc/offsets.rst`` from it and from release
2.1. It then builds release 2.0 into ``build/compact/layout/`` and release 2.1
into ``build/release21/layout/``, each with the same files and the spare map.
The views of releases 1.1 to 1.4 are built at ``f3b579e`` (release 2.0).
``make eco``, a timing-repair ECO that is not part of any release, writes the
release 1.0 files again from its own database.

.. list-table::
   :header-rows: 1

   * - File
     - Format
     - Use
   * - ``final.gds``
     - GDS
     - Layout for the chip's merge, DRC and LVS. The standard cells are merged from the kit. The two memory cells, ``fakeregfile_128x64`` and ``fakeram7_256x32``, are empty because the kit has no layout for them, and the chip must merge their layout.
   * - ``final.def``
     - DEF
     - Placed and routed block, with the pin positions given under Outline and pins.
   * - ``link_sync.lef``
     - LEF abstract
     - Floorplan and routing of the chip. It holds the signal pins, the supply pins and an obstruction on M1 to M9 over the whole outline.
   * - ``link_sync_ss.lib``, ``link_sync_tt.lib``, ``link_sync_ff.lib``
     - Liberty
     - Timing of the block in ``func``, one corner each, each written in a session of its own from the extracted parasitics. They leave out the input driving cells, and the chip's own drivers and loads apply to them.
   * - ``link_sync_shift_ff.lib``, ``link_sync_shift_ss.lib``
     - Liberty
     - Timing of the block in ``shift``, written in the same way. FF is the corner that limits hold in shift, and SS gives its setup.
   * - ``link_sync.v``
     - Verilog
     - Logical netlist for simulation and timing, without tap, filler and decap cells and without supply connections. A simulation needs the project's register file model (see Memory views).
   * - ``link_sync_pg.v``
     - Verilog
     - Physical netlist with the tap, filler and decap cells and the supply connections, for the chip's LVS.
   * - ``link_sync_ss.spef``, ``link_sync_tt.spef``, ``link_sync_ff.spef``
     - SPEF
     - Parasitics of the routed block. They are one extraction written three times, because the kit has one set of extraction rules.
   * - ``link_sync_func.sdc``, ``link_sync_shift.sdc``
     - SDC
     - Constraints of each mode, written by the timer from the project's constraints. Each file stands alone. Port budgets, uncertainties, derates, exceptions and case analysis are plain commands in it. The chip reads ``link_sync_func.sdc`` in functional mode and ``link_sync_shift.sdc`` in shift.
   * - ``doc/offsets.rst``
     - reStructuredText
     - Every scheduled clock offset with its reason and the slack on each side, written by ``make offsets`` from the routed layout.

``make readback`` is the check of these views. It reads the LEF, the Liberty views
and the netlist into a parent design, as the chip will, finds every pin on its
planned edge and layer, and times each interface against the budgets. Its results
are in ``runs/readback.rst``.

The files in ``constraints/`` are not meant for the chip. They source the sign-off
command's SDC procedures, which set the port budgets from clock arrivals inside
the block. The written SDC files take their place.

Timing the block in the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The written SDC files are in ps and fF and have no ``set_units`` line, so they are
read in a session whose libraries set those units, as the kit's do. Each port
budget carries ``-reference_pin``, the clock pin of the register nearest the
clock's mean arrival, so the files apply as they stand when the block is timed
flat from ``link_sync.v`` and its SPEF.

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference register of the port budgets
   * - ``clk_core``
     - ``crossbar.slots[13].slot_data[3]$_SDFF_PP0_/CLK``
   * - ``clk_rxa``
     - ``group_a.lanes[5].receiver.stored_syndrome[0]$_DFF_P_/CLK``
   * - ``clk_rxb``
     - ``group_b.lanes[6].receiver.word[54]$_DFF_P_/CLK``
   * - ``clk_cfg``
     - ``register_port.cfg_rdata[12]$_DFFE_PP_/CLK``

``link_sync_func.sdc`` and ``link_sync_shift.sdc`` name the same register for each
clock. The ``clk_core`` register sits behind the clock gate of slot 13, whose test
enable is ``scan_mode``. In ``shift`` the ``clk_core`` budgets of
``link_sync_shift.sdc`` therefore count from a register behind a slot clock gate
whose test enable is held at 1. A timer that passes no clock edge through a clock
gate with a held enable, such as OpenSTA, finds no arrival at that pin and drops
those budgets. A chip timed with such a tool should time ``shift`` with the
``shift`` Liberty views, or take the arrival of that register from ``func``,
because both modes use the same trees.

With the Liberty views the chip sees no inner pin. It then times its paths to the
block from the arrival of these registers, late at SS for setup and early at FF
for hold, as in the table below, measured by the read-back on the layout of run
``rel1``. The views' clock-to-output arcs do not carry the 5% on-chip variation,
although their setup and hold arcs do, so the chip applies its own 0.95 and 1.05
derates to the views' cell delays, as it does to its own cells.

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference arrival, late at SS (ps)
     - Reference arrival, early at FF (ps)
   * - ``clk_core``
     - 235.8
     - 123.2
   * - ``clk_rxa``
     - 136.0
     - 72.0
   * - ``clk_rxb``
     - 130.7
     - 67.5
   * - ``clk_cfg``
     - 82.0
     - 41.8

Outline and pins
----------------

The outline is 136.08 um wide and 190.62 um tall, with its origin at the lower
left. Signal pins lie on the die edge, on M4 on the west and east edges and on M5
on the north edge. The south edge has no pins. Each M4 pin is 0.084 um deep and
0.024 um wide, and each M5 pin 0.024 um wide and 0.084 um deep. The lane pins face
the PHY groups on the west, the slot and done pins face the processor array on the
east, and the register, DMA, transmit and scan pins are on the north edge. Each
clock port stands in the middle of its group's pins, so that its tree starts at
the centre of the registers it serves.

Positions below are pin centres in um, read from the ``PINS`` section of
``final.def`` of run ``rel1``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Spacing (um)
   * - west
     - M4
     - 1,044
     - y 4.092 to 186.540
     - 0.144 or 0.192, on the M4 tracks
   * - east
     - M4
     - 1,059
     - y 4.092 to 186.540
     - 0.144 or 0.192, on the M4 tracks
   * - north
     - M5
     - 121
     - x 4.524 to 131.532
     - 1.056, and 1.104 at six places
   * - south
     -
     - 0
     -
     -

West edge
~~~~~~~~~

Group A (``clk_rxa``) fills the south half and group B (``clk_rxb``) the north
half. Within each lane the word bits run upward in bit order, followed by the
lane's valid.

.. list-table::
   :header-rows: 1

   * - Lane
     - Pins, from the south
     - y (um)
   * - 0
     - ``rxa_word[0]`` to ``rxa_word[63]``, ``rxa_valid[0]``
     - 4.092 to 15.276
   * - 1
     - ``rxa_word[64]`` to ``rxa_word[127]``, ``rxa_valid[1]``
     - 15.468 to 26.652
   * - 2
     - ``rxa_word[128]`` to ``rxa_word[191]``, ``rxa_valid[2]``
     - 26.844 to 38.028
   * - 3
     - ``rxa_word[192]`` to ``rxa_word[255]``, ``rxa_valid[3]``
     - 38.220 to 49.404
   * -
     - ``clk_rxa``
     - 49.548
   * -
     - ``rst_rxa_n``
     - 49.740
   * - 4
     - ``rxa_word[256]`` to ``rxa_word[319]``, ``rxa_valid[4]``
     - 49.932 to 61.116
   * - 5
     - ``rxa_word[320]`` to ``rxa_word[383]``, ``rxa_valid[5]``
     - 61.308 to 72.492
   * - 6
     - ``rxa_word[384]`` to ``rxa_word[447]``, ``rxa_valid[6]``
     - 72.636 to 83.868
   * - 7
     - ``rxa_word[448]`` to ``rxa_word[511]``, ``rxa_valid[7]``
     - 84.012 to 95.244
   * - 8
     - ``rxb_word[0]`` to ``rxb_word[63]``, ``rxb_valid[0]``
     - 95.388 to 106.572
   * - 9
     - ``rxb_word[64]`` to ``rxb_word[127]``, ``rxb_valid[1]``
     - 106.764 to 117.948
   * - 10
     - ``rxb_word[128]`` to ``rxb_word[191]``, ``rxb_valid[2]``
     - 118.140 to 129.324
   * - 11
     - ``rxb_word[192]`` to ``rxb_word[255]``, ``rxb_valid[3]``
     - 129.516 to 140.700
   * -
     - ``clk_rxb``
     - 140.892
   * -
     - ``rst_rxb_n``
     - 141.036
   * - 12
     - ``rxb_word[256]`` to ``rxb_word[319]``, ``rxb_valid[4]``
     - 141.228 to 152.412
   * - 13
     - ``rxb_word[320]`` to ``rxb_word[383]``, ``rxb_valid[5]``
     - 152.604 to 163.788
   * - 14
     - ``rxb_word[384]`` to ``rxb_word[447]``, ``rxb_valid[6]``
     - 163.980 to 175.164
   * - 15
     - ``rxb_word[448]`` to ``rxb_word[511]``, ``rxb_valid[7]``
     - 175.356 to 186.540

East edge
~~~~~~~~~

Within each slot the data bits run upward in bit order, followed by the slot's
valid and its done input.

.. list-table::
   :header-rows: 1

   * - Slot
     - Pins, from the south
     - y (um)
   * - 0
     - ``east_data[0]`` to ``east_data[63]``, ``east_valid[0]``, ``east_done[0]``
     - 4.092 to 15.276
   * - 1
     - ``east_data[64]`` to ``east_data[127]``, ``east_valid[1]``, ``east_done[1]``
     - 15.468 to 26.700
   * - 2
     - ``east_data[128]`` to ``east_data[191]``, ``east_valid[2]``, ``east_done[2]``
     - 26.844 to 38.076
   * - 3
     - ``east_data[192]`` to ``east_data[255]``, ``east_valid[3]``, ``east_done[3]``
     - 38.220 to 49.452
   * - 4
     - ``east_data[256]`` to ``east_data[319]``, ``east_valid[4]``, ``east_done[4]``
     - 49.596 to 60.828
   * - 5
     - ``east_data[320]`` to ``east_data[383]``, ``east_valid[5]``, ``east_done[5]``
     - 60.972 to 72.204
   * - 6
     - ``east_data[384]`` to ``east_data[447]``, ``east_valid[6]``, ``east_done[6]``
     - 72.396 to 83.580
   * - 7
     - ``east_data[448]`` to ``east_data[511]``, ``east_valid[7]``, ``east_done[7]``
     - 83.772 to 94.956
   * -
     - ``clk_core``
     - 95.148
   * -
     - ``rst_core_n``
     - 95.292
   * -
     - ``east_release``
     - 95.484
   * - 8
     - ``east_data[512]`` to ``east_data[575]``, ``east_valid[8]``, ``east_done[8]``
     - 95.676 to 106.860
   * - 9
     - ``east_data[576]`` to ``east_data[639]``, ``east_valid[9]``, ``east_done[9]``
     - 107.052 to 118.236
   * - 10
     - ``east_data[640]`` to ``east_data[703]``, ``east_valid[10]``, ``east_done[10]``
     - 118.428 to 129.612
   * - 11
     - ``east_data[704]`` to ``east_data[767]``, ``east_valid[11]``, ``east_done[11]``
     - 129.804 to 140.988
   * - 12
     - ``east_data[768]`` to ``east_data[831]``, ``east_valid[12]``, ``east_done[12]``
     - 141.180 to 152.412
   * - 13
     - ``east_data[832]`` to ``east_data[895]``, ``east_valid[13]``, ``east_done[13]``
     - 152.556 to 163.788
   * - 14
     - ``east_data[896]`` to ``east_data[959]``, ``east_valid[14]``, ``east_done[14]``
     - 163.932 to 175.164
   * - 15
     - ``east_data[960]`` to ``east_data[1023]``, ``east_valid[15]``, ``east_done[15]``
     - 175.308 to 186.540

North edge
~~~~~~~~~~

The scan pins stand in pairs at both ends. The register port's write and read data
bits alternate, bit by bit.

.. list-table::
   :header-rows: 1

   * - Pins, from the west
     - x (um)
   * - ``scan_in[0]``, ``scan_out[0]`` and so on to ``scan_in[7]``, ``scan_out[7]``
     - 4.524 to 20.412
   * - ``scan_en``
     - 21.468
   * - ``scan_mode``
     - 22.524
   * - ``cfg_req``
     - 23.580
   * - ``cfg_write``
     - 24.636
   * - ``cfg_addr[0]`` to ``cfg_addr[11]``
     - 25.692 to 37.356
   * - ``cfg_wdata[0]``, ``cfg_rdata[0]`` and so on to ``cfg_wdata[12]``, ``cfg_rdata[12]``
     - 38.412 to 64.860
   * - ``cfg_wdata[13]``
     - 65.916
   * - ``clk_cfg``
     - 66.972
   * - ``rst_cfg_n``
     - 68.028
   * - ``cfg_rdata[13]``
     - 69.084
   * - ``cfg_wdata[14]``, ``cfg_rdata[14]`` and so on to ``cfg_wdata[31]``, ``cfg_rdata[31]``
     - 70.140 to 107.196
   * - ``cfg_ack``
     - 108.252
   * - ``dma_clr``
     - 109.308
   * - ``dma_breq``
     - 110.364
   * - ``dma_sreq``
     - 111.420
   * - ``dma_lsreq``
     - 112.476
   * - ``tx_arrive``
     - 113.580
   * - ``tx_parity``
     - 114.636
   * - ``scan_in[8]``, ``scan_out[8]`` and so on to ``scan_in[15]``, ``scan_out[15]``
     - 115.692 to 131.532

Supply
------

The supply pins are the M9 straps of the block's grid. They run the full core
height and are 1.6 um wide. Each VDD strap has a VSS strap 1.0 um west of it,
and one more VSS strap stands at the east end.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Left edges, x (um)
     - y (um)
   * - ``VDD``
     - 12
     - 5.96 to 124.76, every 10.8
     - 2.151 to 188.469
   * - ``VSS``
     - 13
     - 3.36 to 132.96, every 10.8
     - 2.151 to 188.469, the easternmost to 188.560

The abstract blocks M1 to M9 over the whole outline, so chip wiring crosses the
block only above M9, and the chip's grid lands on these straps through V9.

The IR drop limit is 2% per rail at SS, 12.6 mV of 0.63 V. The plan gives the
block the whole limit, because ``link_sync`` holds no hardened level below it. The
block's figure is measured from its M9 pins. The drop in the chip's grid down to
those pins adds to it, and the chip's own budget must allow for the sum.

The figure rests on one feed assumption. Sign-off holds every M9 pin shape at the
ideal supply over its whole length. To stay close to that, the chip's grid must
land on every strap at intervals of at most 43 um along it, which is the
assumption of the block's IR budget (``doc/plan.rst``, Power grid, IR drop
budget). The drop along a strap between two landings is not in the figure. The
memories' share of the power rests on their typical-only views and on the
specification's fixed power (1.2 mW per lane buffer and 0.5 mW per schedule RAM),
so every figure in the table below is an estimate.

Static IR drop in run ``rel1``, on the workload test in ``func`` at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - drop on ``VDD``
     - 7.17 mV (1.14%)
   * - drop on ``VSS``
     - 7.0 mV (1.11%)
   * - worst node on ``VDD``
     - an inverter (``_37873_``) beside the lane 6 buffer, x 58.509 um, y 82.35 um
   * - worst node on ``VSS``
     - a ``clk_rxb`` tree buffer (``clkbuf_3_2__f_clk_rxb``), x 21.168 um, y 163.62 um
   * - block power
     - 132.4 mW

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

Each clock has its own tree inside the block, from its port to the registers and
memory clock pins. The sign-off command sets every port budget from the mean
clock arrival at the block's registers. That mean is therefore the arrival that
the chip's trees must balance against. The chip's tree should treat each clock pin
of the block as a sink whose own insertion delay is that mean. The Liberty views
also carry each tree as minimum and maximum clock tree path arcs of its clock
pin.

The table gives three arrivals from the clock port. The mean at the registers is
the sign-off figure ``clock_arrival_CLOCK_func_CORNER_ns`` of run ``rel1``,
averaged over the clock's registers. The register range and the latest sink come
from the project's clock check (``scripts/clock_check.py``, ``build/checks/clock.json``)
on the same layout. Its register range is taken midway between early and late
arrival and leaves the memory clock pins out. Its latest sink is the late arrival,
with the 5% derate, at the latest clock pin of the tree, memory pins included.
That is the insertion delay that the specification limits to under 350 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean at registers (ps)
     - Registers, earliest to latest (ps)
     - Latest sink (ps)
   * - ``clk_core``
     - SS
     - 216.2
     - 204.4 to 230.2
     - 250.8
   * - ``clk_rxa``
     - SS
     - 123.8
     - 116.9 to 133.9
     - 146.8
   * - ``clk_rxb``
     - SS
     - 119.8
     - 113.8 to 125.2
     - 137.3
   * - ``clk_cfg``
     - SS
     - 76.3
     - 74.7 to 76.5
     - 83.0
   * - ``clk_core``
     - FF
     - 134.1
     - 118.6 to 146.2
     - 157.8
   * - ``clk_rxa``
     - FF
     - 78.7
     - 69.7 to 89.7
     - 97.8
   * - ``clk_rxb``
     - FF
     - 74.2
     - 66.1 to 81.4
     - 88.6
   * - ``clk_cfg``
     - FF
     - 45.7
     - 44.4 to 46.4
     - 50.1

The same trees serve ``shift``, and sign-off finds the same arrivals in both modes.

Scheduled offsets
-----------------

Three groups of memory clock pins are clocked ahead of the registers of their
clock, to move time between the paths into a memory and the paths out of it. An
offset is the mean arrival at the clock's registers less the arrival at the memory
clock pin, midway between early and late, so a positive offset is early. Each must
lie from 0 to 150 ps, and every one is early. The offset of every sink, the reason
for each group and the slack on each side are in ``doc/offsets.rst``, which
``make offsets`` writes from the routed layout.

The offsets lie inside the block and need nothing from the chip. The port
budgets do not depend on them, because no port path starts or ends at a memory.

The offsets below come from the clock check on the ``rel1`` layout. They are
estimates, because the slacks that they balance rest on the memories'
typical-only views.

.. list-table::
   :header-rows: 1

   * - Group
     - Memory clock pins
     - Clock
     - Offset at SS (ps)
     - Offset at FF (ps)
   * - ``lane_read``
     - 16 ``rclk``
     - ``clk_core``
     - 63.1 to 97.9
     - 32.2 to 49.5
   * - ``lane_write``
     - 8 ``wclk``
     - ``clk_rxa``
     - 16.3 to 31.3
     - 3.2 to 19.1
   * - ``lane_write``
     - 8 ``wclk``
     - ``clk_rxb``
     - 14.7 to 36.6
     - 2.0 to 25.6
   * - ``schedule``
     - 2 ``clk``
     - ``clk_core``
     - 106.5 to 128.0
     - 58.2 to 79.7

Ports and budgets
-----------------

Every port has a register beside its pins. Every port except the reset inputs is
synchronous to the clock named for it in ``doc/interface.rst``, and the chip must
drive and take each one in that clock's domain. The lane ports in particular are
timed against the PHY word clock that arrives with them, not against
``clk_core``.

A budget is the time taken outside the block, counted from the clock edge at the
mean arrival of that clock's registers. An input must arrive at its pin no later
than its budget after that edge. An output is valid at its pin at least its budget
before the next edge. The minimum delay on every port is 0, so hold on both sides
is taken at that edge.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - ``func``
     - ``shift``
   * - west lanes
     - ``rxa_word``, ``rxa_valid``
     - ``clk_rxa``
     - input 400 ps
     - input 4 ns
   * - west lanes
     - ``rxb_word``, ``rxb_valid``
     - ``clk_rxb``
     - input 400 ps
     - input 4 ns
   * - east array
     - ``east_data``, ``east_valid``, ``east_release``
     - ``clk_core``
     - output 550 ps
     - output 4 ns
   * - east array
     - ``east_done``
     - ``clk_core``
     - input 500 ps
     - input 4 ns
   * - transmit block
     - ``tx_arrive``, ``tx_parity``
     - ``clk_core``
     - output 450 ps
     - output 4 ns
   * - register port, DMA
     - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``dma_clr``
     - ``clk_cfg``
     - input 4 ns
     - input 4 ns
   * - register port, DMA
     - ``cfg_ack``, ``cfg_rdata``, ``dma_breq``, ``dma_sreq``, ``dma_lsreq``
     - ``clk_cfg``
     - output 4 ns
     - output 4 ns
   * - scan
     - ``scan_in``, ``scan_out``
     - the clock of the chain
     - 40% of its period
     - 40% of its period
   * - resets
     - ``rst_core_n``, ``rst_rxa_n``, ``rst_rxb_n``, ``rst_cfg_n``
     - none
     - no budget
     - no budget

For its own sign-off the block drives every input through a ``BUFx4_ASAP7_75t_R``
and loads every output with 10 fF. The Liberty views leave the input drivers out.

Port timing in run ``rel1``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Where
   * - worst output setup slack, ``func`` at SS
     - 188.9 ps
     - ``east_data[377]``
   * - worst output hold slack, ``func`` at FF
     - 52.7 ps
     - ``east_data[663]``
   * - worst hold slack of the block, at FF in both modes
     - 5.5 ps
     - from ``rxa_word[234]`` to a lane receiver's data input
   * - port registers from the mean arrival, every clock and corner
     - within 11.5 ps
     - ``clk_core`` at SS

Register port
~~~~~~~~~~~~~

The register port is a four-phase request and acknowledge handshake on
``clk_cfg`` with a 12-bit word address and 32-bit data, specified in
``doc/interface.rst`` (Register port). It has 4 ns of the 10 ns period outside the
block in each direction. The host's request, address and write data must
therefore be stable at the pins no later than 4 ns after the ``clk_cfg`` edge, and
the block's acknowledge and read data are valid at the pins no later than 6 ns
after it. The block registers ``cfg_req`` on ``clk_cfg`` without a synchronizer,
so the host side must run on ``clk_cfg`` or cross into it before the pins.

An access to a core register takes 4 to 6 ``clk_cfg`` cycles and an access to the
FIFO and DMA registers 2 cycles, each counted from the edge that first samples
``cfg_req`` high to the edge that raises ``cfg_ack``. A new request is taken only
after ``cfg_req`` has been low in at least one cycle since the previous one was
taken. The host must hold ``cfg_req`` low while it resets the block, because the
register that holds this rule has no reset.

DMA controller
~~~~~~~~~~~~~~

The latency results leave through a 16-entry FIFO that the chip's DMA controller
drains. The block raises burst, single and last-single requests to one channel of
the controller and takes the controller's clear, all on ``clk_cfg``. The hookup
follows the peripheral request and clear signals described in *Integration of ARM
PrimeCell PL081 DMA Controller*, in its passages on the DMA request and response
signals and on clearing each request.

.. list-table::
   :header-rows: 1

   * - Block pin
     - Direction
     - Controller signal
     - Use
   * - ``dma_breq``
     - out
     - burst request (BREQ)
     - Raised while more than a burst of words is left and the FIFO holds at least a burst.
   * - ``dma_sreq``
     - out
     - single request (SREQ)
     - Raised for one word while 2 to a burst of words are left.
   * - ``dma_lsreq``
     - out
     - last single request (LSREQ)
     - Raised for the last word of the transfer. Every transfer ends on exactly one.
   * - none
     -
     - last burst request (LBREQ)
     - Tied low, because the block never ends a transfer on a burst.
   * - ``dma_clr``
     - in
     - clear (CLR) of the channel
     - Drops the request that is high.

The host writes the transfer length and the burst size into ``DMA_CTRL``. The
block is therefore the flow controller of each transfer and marks its end. The
controller's burst size must equal the burst in ``DMA_CTRL`` (1, 4, 8 or 16
words), and each single request moves one 32-bit word. The block has no bus port
of its own. The controller reads every word from ``FIFO_DATA`` (``0x060``) through
the chip's path to the register port. The words left count down as they are read there. The
request rules and an example are in ``doc/interface.rst`` (DMA requests).

While a transfer is active (``DMA_CTRL`` bit 31 set), only the controller may read
``FIFO_DATA``. A read by the host can take the word that a request was just
raised for, and the controller then reads zero from an empty FIFO. The host must
write ``DMA_CTRL`` only while bit 31 is clear or while the controller's channel
is disabled. The write is performed two ``clk_cfg`` edges after the edge that
samples it, and a request of the old transfer can rise in between and is then
dropped without a clear, while the controller may already be serving it.

``dma_clr`` enters the request logic on ``clk_cfg`` without a synchronizer. A
request drops in the cycle after ``dma_clr`` is sampled high, and no new request
is raised while it is high. The clear must therefore be high at one rising edge
of ``clk_cfg`` at least for each request, and a longer clear only delays the next
request. It may be sampled at any edge from the one that takes the request's last
read of ``FIFO_DATA`` (``doc/interface.rst``, DMA requests), and never before that
edge. If the controller runs on another clock, the chip must cross the requests
into it and the clear into ``clk_cfg``. A reset of ``rst_cfg_n`` or ``rst_core_n``
drops any request and stops the transfer. The host must then stop the controller's
channel and start the transfer again on both sides.

Resets
------

Each domain has its own active-low reset input, beside its clock port. Inside the
block, seven reset synchronizers (``rtl/reset_sync.sv``) each take the AND of the
raw inputs involved in their logic, clear two flops at once without a clock, and
pass the result through two ordinary flops on their clock. A domain's logic
therefore enters reset two edges after an input falls, and it leaves reset two to
four edges after the last of its inputs rises. What a reset of each domain alone
does is specified in ``doc/interface.rst`` (Resets).

.. list-table::
   :header-rows: 1

   * - Logic
     - Clock
     - Leaves reset when these are all high
   * - time base, barrier, crossbar, register file, load numbers
     - ``clk_core``
     - ``rst_core_n``
   * - lane readers and core side of the group A (B) crossings
     - ``clk_core``
     - ``rst_core_n``, ``rst_rxa_n`` (``rst_rxb_n``)
   * - register port core side, FIFO write side, queue arbiter
     - ``clk_core``
     - ``rst_core_n``, ``rst_cfg_n``
   * - receivers and receive time of group A (B)
     - ``clk_rxa`` (``clk_rxb``)
     - ``rst_core_n``, ``rst_rxa_n`` (``rst_rxb_n``)
   * - register port cfg side, FIFO read side, DMA requests
     - ``clk_cfg``
     - ``rst_core_n``, ``rst_cfg_n``

The order of release is free. Because each side of a crossing leaves reset only
when every input involved is high, any order of release leaves the two sides
consistent. After ``rst_core_n`` is released both receive groups are reloaded, and
after a group's reset its own group is reloaded. The chip must observe these
rules:

- A reset input can be asserted at any time and in any order with the others.
- Each reset input must stay low for at least four cycles of the slowest clock
  that it resets: 40 ns for ``rst_core_n`` and ``rst_cfg_n``, and 4 ns for
  ``rst_rxa_n`` and ``rst_rxb_n``. A shorter pulse on ``rst_cfg_n`` can let the
  ``clk_core`` side of the FIFO leave reset before the ``clk_cfg`` side enters it,
  so a ``FIFO_DATA`` read in flight can return a new result in place of the
  oldest one and that result is read again after the reset.
- The clocks of every domain that an input affects must run while it is asserted
  and while it is released, because both reach the logic through clocked flops.
  ``rst_core_n`` affects all four clocks, and each other input affects its own
  clock and ``clk_core``.
- After any stop of a receive word clock the host must realign the group
  (``REALIGN``, then ``TRAIN`` and ``DELAY``). ``rx_time`` resumes where it
  stopped, so after a stop of N cycles every word is written N addresses behind
  and read N cycles sooner after it arrives. A short stop leaves the reads in
  window, so the lanes stay aligned and nothing is flagged.
- A glitch on a reset input resets its domain, so each input must come from a
  register or another glitch-free source.
- The host must hold ``cfg_req`` low while it resets the block (see Register port).
- The reset inputs need no timing relation to any clock. The constraints bound
  them inside the block.
- In ``scan_mode`` each synchronizer passes its raw input past its two clearing
  flops, and the tester controls every reset through the two ordinary flops.

Constraints and exceptions
--------------------------

The written SDC files come from these sources in ``constraints/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``func.sdc``
     - Clocks of the functional mode, uncertainties, case analysis, and the port budgets by interface. It sources the three files below.
   * - ``shift.sdc``
     - The 100 MHz shift clock on every clock port, uncertainties, case analysis, and the port budgets of shift. It sources the three files below.
   * - ``common.sdc``
     - Input drivers, output loads, 5% derates early and late on cells and nets, and 10% on the memories' cells.
   * - ``scan_ports.sdc``
     - Budgets of the scan ports, each against the clock that owns its chain.
   * - ``crossings.sdc``
     - Bounds on the clock crossings and the reset inputs.

Every exception has a written reason beside it in its file. There are no
multicycle paths, disabled arcs or clock groups, and no false path other than the
hold cuts below.

.. list-table::
   :header-rows: 1

   * - Exception
     - File, mode
     - Commands
     - What it is for
   * - scan off
     - ``func.sdc``, ``func``
     - ``set_case_analysis 0`` on ``scan_en`` and ``scan_mode``
     - Shift is off in functional operation, the clock gates pass only their functional enable, and the reset synchronizers act.
   * - scan on
     - ``shift.sdc``, ``shift``
     - ``set_case_analysis 1`` on ``scan_en`` and ``scan_mode``
     - Every scan flop takes its scan input, the clock gates are held open, and the resets come from the tester.
   * - receive groups to core
     - ``crossings.sdc``, both
     - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold`` from ``clk_rxa`` and ``clk_rxb`` to ``clk_core``
     - The Gray write pointers and the acknowledge and result toggles enter synchronizers, and the latency results are held until their toggle has crossed. The bound keeps each word within one core period, and asynchronous clocks have no hold relation.
   * - core to receive groups
     - ``crossings.sdc``, both
     - the same, from ``clk_core`` to ``clk_rxa`` and ``clk_rxb``
     - ``local_time`` in Gray code and the load and training requests enter synchronizers, and the training mask is held until its request has crossed.
   * - ``clk_cfg`` to core
     - ``crossings.sdc``, both
     - the same, from ``clk_cfg`` to ``clk_core``
     - The FIFO read pointer in Gray code and the request level enter synchronizers, and the address and write data are held until the request has crossed.
   * - core to ``clk_cfg``
     - ``crossings.sdc``, both
     - the same, from ``clk_core`` to ``clk_cfg``
     - The FIFO write pointer in Gray code and the acknowledge level enter synchronizers, and the FIFO words and read data are held until then.
   * - reset inputs
     - ``crossings.sdc``, both
     - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold`` from the four reset ports
     - Each raw reset clears its synchronizers directly, and their own stages take up the release.

Exceptions in run ``rel1``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - exceptions, both modes
     - 14, each with a reason
   * - endpoints that an exception covers
     - 1,162
   * - longest maximum delay
     - 1.0 ns

Scan
----

.. list-table::
   :header-rows: 1

   * - Use
     - ``scan_mode``
     - ``scan_en``
     - Effect
   * - functional
     - low
     - low
     - Normal operation. ``scan_out`` shows the last flop of each chain and carries no meaning.
   * - shift
     - high
     - high
     - Every scan flop takes its scan input, every clock gate is held open, and the reset synchronizers pass the tester's resets.

In ``shift`` every clock port carries the tester's clock, and the scan ports have
the budgets given under Ports and budgets. The constraints have no capture
mode, so a capture cycle (``scan_mode`` high and ``scan_en`` low) is not timed in
the views.

Each chain lies within one clock domain. Every register is on a chain except the
14 flops with asynchronous clear in the seven reset synchronizers. The scan flops
have an inverted output only. The shifted data therefore inverts at every flop,
and a chain of odd length delivers its input inverted.

The chains take the scan ports from west to east by the place of their flops, so
the port of each domain's chains can change with the layout. The flow writes the
chains, with every flop in shift order from ``scan_in``, to ``scan_chains.txt`` in
its build folder. The table is counted from that file for the ``rel1`` layout.
The inversion column comes from the project's scan shift simulation on the same
layout (``build/checks/scan.json``).

.. list-table::
   :header-rows: 1

   * - Chain (``scan_in``, ``scan_out`` index)
     - Clock
     - Flops
     - Output inverted
   * - 0
     - ``clk_rxa``
     - 483
     - yes
   * - 1
     - ``clk_rxb``
     - 483
     - yes
   * - 2
     - ``clk_rxb``
     - 484
     - no
   * - 3
     - ``clk_rxa``
     - 484
     - no
   * - 4
     - ``clk_core``
     - 597
     - yes
   * - 5
     - ``clk_rxb``
     - 483
     - yes
   * - 6
     - ``clk_rxa``
     - 483
     - yes
   * - 7
     - ``clk_cfg``
     - 125
     - yes
   * - 8
     - ``clk_core``
     - 597
     - yes
   * - 9
     - ``clk_core``
     - 597
     - yes
   * - 10
     - ``clk_core``
     - 597
     - yes
   * - 11
     - ``clk_core``
     - 598
     - no
   * - 12
     - ``clk_core``
     - 597
     - yes
   * - 13
     - ``clk_core``
     - 597
     - yes
   * - 14
     - ``clk_core``
     - 597
     - yes
   * - 15
     - ``clk_core``
     - 597
     - yes
   * - all 16
     -
     - 8,399
     -

Memory views
------------

Both memory macros, ``fakeregfile_128x64`` and ``fakeram7_256x32``, have only a
typical timing view. The block derates their cell delays by 10%, late and early,
so the 218 ps access is taken as 240 ps. Every figure that rests on a path through
a memory is an estimate, and so are the scheduled offsets. The block's own timing
views are less affected, because every port has a register beside its pins and no
port path passes through a memory.

The kit's model of the register file has the wrong ports, so a simulation of the
netlist needs the project's model, ``rtl/macros/fakeregfile_128x64.sv``. Sign-off
takes both memories as black boxes with their LEF pins in DRC and LVS, and the
chip's own checks must use their real layout once it is merged.

Open items
----------

What is not yet met or not yet checked stands in ``signoff/pending`` with its
figure, and the README gives the state of sign-off. These notes do not repeat it.
