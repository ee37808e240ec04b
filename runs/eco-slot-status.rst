ECO runs for release 1.1 (slot status)
======================================

The slot status bits of release 1.1 were added by the ECO stage
(``flow/eco_functional.tcl``) to the routed database of release 1.0, whose
layout ``make`` rebuilt byte for byte first. Each run below started from that
database, with 4 threads. Figures from the ECO stage's own timing are the
flow's, after extraction. The sign-off figures come from the configuration
``signoff/link_sync_eco.toml``.

Dry run 1: centroid placement
-----------------------------

The first stage copied the cones of the 96 changed endpoints from the patched
netlist, 1,046 cells, and started every cell at the mean position of the pins
that it connects to. The select logic of the slots then gathered beside the
lane read registers (around x = 70 to 90 um, y = 80 to 100 um), where the
register file's error counters already fill the rows. Detailed placement moved
496 cells by up to 21.9 um, and detailed routing stalled between 50 and 70
violations after 30 iterations, shorts and spacing faults between new and
release nets on M2 to M5, all in that area (``tools/log_excerpts.rst``). The run
was stopped. Each slot's select logic now starts at the slot's valid
flag register, and its output logic at its pins.

The same run showed two faults of the stage itself, both fixed before the next
run. Repair moved 108 release cells by one site, because the release cells were
locked only around detailed placement; they now stay locked from the first
legalization to the last, and the stage stops if any release cell moves. The
fill that came back overlapped 54 release cells, because the legalizer filled the
gaps from rows it had read before the fill was restored; it now reads the rows
again first.

Dry run 2: anchored placement
-----------------------------

With the anchors, 264 cells moved by up to 8.8 um, and the route ended with no
violation. Setup was +19.5 ps and hold +3.8 ps. A partial sign-off run
(``--only frozen,goals``) then read::

    FAIL  frozen       6 of 7 items passed
            fail listed: 1 frozen.except names that match no change: FILLER_*
    FAIL  goals        2 of 7 items passed
            pass cells_added: 1262 (at most 3000)
            pass cells_moved: 0 (at most 0)
            fail nets_rerouted: 2646 (at most 2500)

The frozen check counts no fill cell, so ``FILLER_*`` left the ``except`` list.
A comparison of the two DEF files gave 1,230 new nets, 286 release nets whose
pins changed, and 1,144 release nets whose pins stayed but whose wires the
router moved. The goal stays as the plan set it. Instead, the cone analysis
now reuses release nets that already compute a net of the new cones, found by
signature and proved by SAT, so that fewer new nets cross the crossbar.

Dry run 3: reuse, checked against the synthesized netlist
---------------------------------------------------------

The reuse cut the copy to 527 cells, with 478 release nets reused. The route
ended clean with 755 moved neighbours, and the partial counts fell to about
2,100 nets. The whole sign-off run on this layout (``eco2``) was stopped after
``equiv`` and the activity run failed::

    FAIL  equiv        5 of 6 items passed
            fail registers: 4 of 8477 registers' next states differ from the synthesised netlist:
            crossbar.slots[13].slot_status[0], crossbar.slots[13].slot_status[1],
            crossbar.slots[6].slot_status[0], crossbar.slots[6].slot_status[1]
    ERROR power  the workload test=workload fails on the final netlist: BENCH FAIL t=4546000
            cycle=4545 workload: slot 6: bits 58:56 are 001 with live low

Two reused nets, driven by ``_38999_`` and ``_54186_``, carried in the routed
database the complement of what the same instances drive in the synthesized
netlist, since the release's repair had changed those gates' inputs while the
endpoints stayed equal. The reuse had been proved against the synthesized
netlist. The cone analysis now reads the netlist written from the routed
database on the release side, so that every reused net is proved against the
logic that the database really has. The same run also showed that the hand-off
views of the first ECO layout had been kept after the layout changed (a
``gds/wires`` failure of ``lvs`` in the stopped run ``eco1``): the ECO's make
rule now deletes them whenever it writes the layout again.

Sign-off run eco3
-----------------

The stage of commit ``ffdb174`` copies 508 cells (64 registers and 444 gates), reuses 500
release nets, reads 324 release nets and removes the 32 buffers that drove bits
61:60 from the tie cells. Detailed placement moved 84 new cells by up to 7.3 um.
Repair added 150 buffers against slew, 166 for setup and 17 for hold, all on new
nets or on release nets that the new cells load, and resized 20 new cells. The
route ended with no violation after 7 iterations. The 64 registers joined 25
``clk_core`` leaves, and the ``clk_core`` chains hold 597, 598, 605, 606, 606,
606, 606, 607 and 607 flops. The flow read setup +19.4 ps and hold +4.5 ps after
extraction.

The whole sign-off run ``eco3`` (``signoff run signoff/link_sync_eco.toml -j 12
--record``) ended::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 32 changes
            note: clock_tree: frozen.except allows 64 changes
    PASS  goals        9 of 9 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 24 of 28932 compare points rest on 20000 random cycles
    SIGNOFF PASS link_sync_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed on the same layout: clock insertion, skew and
offsets, clock wiring, hold-buffer area and SLVT share, the floorplan targets,
the X check of the patched RTL and its negative, and the scan shift simulation
through all 16 chains.

Before and after, release 1.0 from run ``rel1``, the ``eco3`` layout, and release
1.1 from run ``rel11`` (``runs/release-1.1.rst``), setup at SS and hold at FF:

==============================  ==================  ==================  ==================
Figure                          Release 1.0         ``eco3``            Release 1.1
==============================  ==================  ==================  ==================
Cells added                                         841                 844
Cells removed                                       32                  32
Cells resized                                       0                   0
Cells moved                                         0                   0 (goal: 0)
Nets routed again                                   1,965               2,018 (goal: 2,500)
Standard cells                  46,847              47,656              47,659
Cell area (um2)                 7,077.8             7,179.4             7,179.6
Crossbar class, setup           +127.8 ps           +87.8 ps            +84.8 ps
Crossbar class, hold            +19.5 ps            +18.6 ps            +18.7 ps
East port class, setup          +188.9 ps           +139.6 ps           +188.9 ps
East port class, hold           +13.4 ps            +12.1 ps            +12.6 ps
Scan class, hold                +10.0 ps            +4.2 ps             +10.0 ps
Worst setup, worst hold         +31.5 ps, +5.5 ps   +31.5 ps, +4.2 ps   +31.5 ps, +5.5 ps
Static IR drop, VDD and VSS     1.14%, 1.11%        1.14%, 1.11%        1.14%, 1.11%
DRC violations                  0                   0                   0
DRC markers in stock rules      64,665              66,430              66,462
==============================  ==================  ==================  ==================

The class figures come from ``scripts/path_classes.py`` on each run's timing
folder. The crossbar lost 43 ps of setup on the new select logic and keeps 84.8
ps. In ``eco3`` the east port class lost 49 ps to a scan wire (next section),
which the fix gave back.

The project's own proof of the routed netlist against the patched RTL (``make
eco-equiv-routed``) ended equivalent on the ``eco3`` layout and again on the
release 1.1 layout, whose netlist is byte for byte the one of run ``rel11``, with
registers not paired one to one and the scan enable held at 0
(``tools/log_excerpts.rst``). It so covers the 24 compare points that sign-off's
``rtl`` check left to random cycles.

Read-back of eco3, and the scan fix
-----------------------------------

The read-back of the ``eco3`` views as a parent design (``make eco-readback``)
failed on one class::

    fault: func setup at ss: east slots outputs, block slack 128.8 ps against signoff 139.6 ps, tolerance 10 ps
    fault: func setup at ss: east slots outputs, parent slack 128.2 ps against signoff 139.6 ps, tolerance 10 ps

The worst east output in both was ``east_data[377]``, driven by ``east_flags[1]``
of slot 5, whose release slack was +188.9 ps at sign-off and +182.1 ps in the
views. The stitching had put the new ``slot_status[0]`` of slot 5 ahead of
``barrier.parity_error[5]``, so the output net of ``east_flags[1]`` took a scan
wire to the new register instead of its old short one. The path lost about 50 ps,
and the views, which model that wire more pessimistically than sign-off's own
timing, missed sign-off by 10.8 ps. A new register now goes where it adds the
least scan wire, and never behind a flop that reaches an output port within
three cells. On the layout of that stage (commit ``09fda7a``), the views gave
the east outputs +181.6 ps again, and a partial sign-off run (``--only
slack,electrical,frozen,goals,equiv``) read setup +31.5 ps, hold +5.5 ps, east
port class +188.9 ps as in release 1.0, 844 cells added, none moved and 2,018
nets routed again. The new registers lie 845 um in all from the flops ahead of
them in their chains, none of which drives a port. The layout changed with the fix, so
release 1.1 is signed off on run ``rel11`` of that commit, repeated as
``rel11r`` on a new machine (``runs/release-1.1.rst``), and not on ``eco3``.

