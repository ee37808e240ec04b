Design review
=============

The plan was reviewed against the requirements before design work started, and a
second set of cases was read from the plan later. Each finding below was worked
as a concrete case. The fix is in the specification (``doc/plan.rst`` and
``doc/interface.rst``), and the last column names the bench run, model or layout
run that covers it. Bench runs are named by their plusargs.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One step parity bit cannot tell step n from n+2. A chip left out of the masks at two steps can send a stale arrive that releases a later step, or lead by two steps and hang the barrier. A late done pulse counts for the next step.
     - serious
     - Arrival credit per slot and cluster, counting up on arrivals and down on every release. The flag is set while the credit is above zero, and the parity is checked against the credit.
     - Barrier message model; bench run ``test=barrier``
   * - R2
     - Burst requests while a burst remains leave 16 results at burst 4 with no last request, and burst 1 never ends a transfer.
     - serious
     - Burst only while more than a burst remains, then single requests and one last-single. Words are counted as read.
     - DMA handshake model; bench run ``test=dma``
   * - R3
     - With the wrong sign of the synchronizer offset, a short delay reads a word one lap old and a 7-bit window check passes it.
     - serious
     - A word waits ``delay - S``. The legal delay range is 12 to 116, derived in the specification, and the window check compares 24-bit times.
     - Bench run ``test=sweep``
   * - R4
     - Reloading ``rx_time`` can move S by one, so a trained group shifts one slot with nothing flagged.
     - serious
     - Every reload voids the group's delays, numbered loads, a 128-cycle settle time, a never-reset time synchronizer, and loads only when two successive samples differ by one.
     - Bench run ``test=realign``
   * - R5
     - After a receive reset alone the buffer still holds old words with valid, arrive and good CRC.
     - serious
     - No word older than the last load leaves as valid. Lanes out of window are forced invalid.
     - Bench run ``test=realign``; four-state run ``xcheck``
   * - R6
     - Clock-gated registers miss their synchronous reset, and a disabled lane's last arrive word is recaptured every step.
     - serious
     - Gate enables ORed with the reset. Valid, arrive and parity flops are not gated and are forced low when disabled.
     - Bench run ``test=barrier``; four-state run ``xcheck``
   * - R7
     - A reset of one side of the latency FIFO alone shows more entries than it holds or raises a burst from a torn pointer.
     - serious
     - Each raw reset resets both sides of every crossing. ``cfg_ack`` and the DMA requests stay low until both sides are out of reset.
     - Bench run ``test=resets``
   * - R8
     - No way to start the first schedule after reset.
     - moderate
     - Idle after reset and halt. Start makes the loaded bank active at step 0.
     - Bench run ``test=barrier``
   * - R9
     - Clock insertion over 350 ps with an RVT tree, a weak gate stage and a late group.
     - serious
     - Early offsets only, LVT clock cells, ICGx2 or larger, clock trunk nets on M5 to M7 with the non-default rule on the upper half of the levels and leaf nets left to the router, clock ports in the middle of their groups.
     - Clock tree stage; ``scripts/clock_check.py``, ``scripts/clock_wires.py``; run record ``runs/clock-wiring.rst``
   * - R10
     - IR drop read against every top strap shows little, the corner was not stated, and M6 and M8 were both horizontal.
     - moderate
     - 2% at SS, straps on M5 to M9 in alternating directions, fed at the top-layer pins.
     - Sign-off ``power`` and ``ir`` checks

Lesser findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The 24-bit results cross from the receive clock to the core with no stated scheme.
     - moderate
     - Held register qualified by a synchronized toggle.
     - Sign-off ``crossings``; bench run ``test=dma``
   * - L2
     - Repeated training requests could overflow the 16-entry FIFO.
     - minor
     - One result per lane and request, and a full FIFO holds results in their lanes.
     - Bench run ``test=dma``
   * - L3
     - A lost arrive word has no stated recovery.
     - moderate
     - ``WAIT_FLAGS`` names the missing flags and ``FORCE_ARRIVE`` supplies them.
     - Bench run ``test=barrier``
   * - L4
     - Only M5 to M7 pass over a register file.
     - minor
     - Rows of register files at least 10 um apart, with 2 um halos on the sides without pins.
     - Floorplan stage; ``scripts/check_floorplan.py``
   * - L5
     - The instance estimate at 16 lanes is below 50,000, and 18 or 20 lanes do not fit the 32-bit schedule word.
     - minor
     - ``LANES`` stays at 16. The planned size is corrected in the specification, not padded.
     - Trial synthesis record in ``runs/``

Cases from the second reading
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Credits have no defined value at start. Keeping them releases step 0 early, and clearing them at start discards an arrival that came before the start.
     - serious
     - Clear credits is a command accepted only in idle. Start clears nothing.
     - Barrier message model; bench run ``test=barrier``
   * - S2
     - An armed swap takes effect in different repetitions on different chips.
     - serious
     - ``SWAP_AT`` names a repetition common to all chips, and a passed one is refused.
     - Barrier message model; bench run ``test=schedule``
   * - S3
     - An asynchronously asserted reset clears the two flops of a toggle handshake at different edges, which looks like a new result.
     - serious
     - Two plain flops after each reset synchronizer. Every synchronous reset and clock-gate enable comes from the second, so assertion is synchronous and timed.
     - ``rtl/reset_sync.sv``; bench run ``test=resets``
   * - S4
     - A delay measured before a reload validates a lane in the wrong slot.
     - serious
     - Load numbers in every result. A delay write under an old number is refused.
     - Bench run ``test=errors``
   * - S5
     - Halting one chip stops its neighbours from completing their halt.
     - serious
     - ``HALT_AT`` names a common repetition, and abort takes a waiting barrier to idle at once.
     - Barrier message model; bench run ``test=schedule``

Found by the bench after the freeze
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A read caught by ``rst_core_n`` three edges after its request is acknowledged with ``cfg_rdata`` 0, because the register file cleared its read data in reset while the acknowledge was still crossing to ``clk_cfg``.
     - serious
     - The read data register has no reset and loads only with a read.
     - Bench run ``test=resets``
   * - B2
     - The interface gave the release cycle that swaps two sides: a ``SCHEDULE`` write there is refused because the swap is still armed, but a read there was to return the bank just left. The RTL reads the armed bank, so run ``test=schedule`` failed at that cycle.
     - minor
     - The interface now treats that cycle as before the swap for reads too: a read returns the armed bank. The RTL is unchanged.
     - Bench run ``test=schedule``

Release 1.1 ECO
---------------

The slot status change was reviewed from the requirements, the interface change
and the ECO plan before the patches were written into the layout, with concrete
cases worked against the release database, its scan chain list and the patched
netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The release bench fails every slot whose bits 63:60 are not zero, so the first live slot fails every run of the ECO's bench and every mutant counts as caught. The bench and model patches were optional in the make rules.
     - serious
     - Bench and model patches check bits 63:62 zero and bits 61:60 in every slot, with directed cases in run ``test=status``. Both patches are required inputs of ``make eco-src``.
     - ECO sign-off ``bench``, ``mutants``; bench run ``test=status``
   * - E2
     - Lane 3 aligned and in window with its strobe low for sender time ``T``: the slot reads live high with bits 59:56 zero, exactly as an idle word of parity 0. The interface said that live high and valid low means an idle word.
     - minor
     - The interface lists what live high with valid low can carry (idle, training, CRC error, strobe low) and states that a strobe-low cycle and an idle word of parity 0 look the same. No RAM bit records a taken word, and adding one is a receiver change outside this ECO.
     - ``doc/interface.rst``, Slot status
   * - E3
     - Stitching each new register ahead of its nearest member puts all 32 ``east_status`` registers in the eastern chain (about 631 flops), while an even share over the nine ``clk_core`` chains links ``east_status`` of slot 15 to ``queue.word[26]`` 100.6 um away, behind the synchronizer stage ``group_b.result_sync.stage1[7]``.
     - serious
     - A register joins only chains with a member within 25 um, the shortest first, where it adds the least scan wire, never ahead of or behind a synchronizer stage and never behind a flop that drives an output port. The chain lengths and the reason that two western chains take none are in the plan. The port rule was added after read-back: a scan branch on ``east_flags[1]`` of slot 5 had cost ``east_data[377]`` 50 ps.
     - ECO scan shift simulation, sign-off ``crossings`` and ``slack`` in ``shift``
   * - E4
     - The 32 lane read registers' nets gain 16 to 30 loads and the select registers' nets 5 to 11, but the plan let repair touch new nets only. ``word_good`` of lane a0 would drive about 28 pins on one QN.
     - serious
     - Release nets that gain loads are left free for repair, which buffers them at their drivers. Every other release cell and net is don't touch.
     - ECO sign-off ``slack``, ``electrical``
   * - E5
     - The plan named no ``[frozen]`` table. The ECO removes the 32 buffers that drove bits 61:60 from the tie cells and the fill under new cells, and adds 64 clock sinks, which the placement and clock tree checks count.
     - serious
     - ``[frozen]`` keeps ports, placement, clock tree, pins, pin order and outline, and lists the new registers, the 32 buffers and the removed fill under ``except`` with the reason.
     - ECO sign-off ``frozen``, ``goals``
   * - E6
     - The cell goal left the fill that closes the gaps around about 1,100 new cells underived: 1,500 to 2,500 fill cells are possible, which can exceed 3,000 added cells with no fault in the design.
     - minor
     - Goals set from dry runs of the stage on the release database before the first sign-off run.
     - ECO sign-off ``goals``
   * - E7
     - One slot's flag registers lie up to 46 um apart, and 12 of the 48 ``east_flags`` registers are not at the east edge, so "beside the slot's flag registers" named no place.
     - minor
     - One start rule per register in the plan: ``east_status`` at its pin, ``slot_status`` at the mean of its drivers.
     - ECO layout run, ``doc/plan.rst``

Release 1.2 grade plan
----------------------

The grade's section of the plan was read against the requirements at 909 ps,
with the grade's limits and constraints and the class margins of run ``whole3``.
Every budget was recomputed. The constraints match the limits, and the port,
crossing, hold, IR drop, insertion and outline cases closed. The faults below
were fixed in the plan before the grade's flow ran past its first clock tree.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The read address was budgeted at +40 ps with the ``lane_read`` offset at 60 ps, but the tap choice has no upper bound and lane b5 realized 90 ps in run ``whole3``, which leaves +10.4 ps at 909 ps, within the read-back's 17.5 ps spread from sign-off.
     - serious
     - Budgeted at the realized 90 ps (+10 ps), with the aim stated as a floor. The address is left to the repair after the tree and on global routes.
     - Grade sign-off ``slack``, lane read class in the grade's path classes
   * - G2
     - A ``schedule`` aim of up to 140 ps with a tap error of 28 to 50 ps can realize 164 to 168 ps, over the 150 ps limit, with nothing in the clock tree stage to stop it.
     - serious
     - The plan states that the aim is not a bound. The clock check after routing fails on any offset outside 0 to 150 ps. The clock tree stage is shared with releases 1.0 and 1.1, so its tap rule is not changed.
     - Grade own check ``clock-check``, ``doc/offsets.rst``
   * - G3
     - The ``schedule`` aim was argued with a cycle B spare of 146 ps from run ``phys1`` and cycle A at +353 ps, while the table gives +125 ps and the worst RAM input is the host write enable at +235 ps.
     - minor
     - Both figures corrected, and the host write added to the budget table.
     - ``doc/plan.rst``, grade sign-off ``slack``
   * - G4
     - "gain 2.7 ps of uncertainty" reads as S - 93.7 ps, while the uncertainty falls from 30 to 27.3 ps.
     - minor
     - Reworded.
     - ``doc/plan.rst``
   * - G5
     - The register file class needs 56.8 ps, and its last fix was an RTL patch that the grade, built from the release 1.1 sources, had no place for, nor a bench, proof or X check of its own.
     - serious
     - The plan names the patch file, the copy it applies to after the slot status patch, and the checks that read that copy.
     - ``doc/plan.rst`` (RTL patch); not used unless three layout attempts miss
   * - G6
     - The scan ports keep 40% of the period, 363.6 ps in ``func``, so their budget is not unchanged in absolute terms.
     - minor
     - Stated, with the scan row (+204.6 ps expected).
     - Grade sign-off ``sdc`` and ``slack``
   * - G7
     - "each offset spends at FF what it spent in release 1.1" cannot hold on a rebuilt tree. Up to 46 ps more of ``schedule`` offset would be spent on the RAM output paths, with no FF margin given.
     - minor
     - The FF hold of the RAM output paths is taken from the grade's offset table.
     - ``doc/offsets.rst``, grade sign-off ``slack`` at FF
   * - G8
     - SLVT was said to go only on paths that miss, but slew, hold and the area sizing of setup repair place cells without regard to paths.
     - minor
     - The plan says so, and every SLVT cell is named with the worst path through it and its class.
     - ``scripts/slvt_paths.py``, grade own check ``cell-mix-check``
   * - G9
     - The floorplan check allows 46% within half a point, 128 um2 over the frozen netlist, and the plan gave no area for the grade's netlist.
     - minor
     - The grade's synthesized area (6,101.7 um2, 46.03%) is in the plan.
     - Grade ``check_floorplan``, CI

Found by sign-off in the grade
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G10
     - The release bench in 1 ps precision at ``+period_ns=0.909`` rounds the core's half period to 455 ps, while ``clk_cfg`` keeps 9,090 ps, so ten core cycles no longer fill one ``clk_cfg`` period and run ``test=barrier`` fails three checks (run ``grade_whole1``).
     - serious
     - The grade's design file builds the bench at 100 fs, in which both clocks are exact. That precision reaches only files without a directive of their own, so the bench kept 1 ps and its clocks were exact only in Verilator. ``tb/link_sync_compact_tb.sv`` drives the four clocks in 100 fs (``runs/bench-precision.rst``).
     - Grade sign-off ``bench``, ``coverage``, ``mutants``; ``make bench-compact``
   * - G11
     - The release bench clocks ``clk_cfg`` at ten core periods, 9.09 ns at the grade's period, so no run applies the specified 10 ns and sign-off's power check refuses the workload (run ``grade_whole2``), which leaves IR drop unmeasured.
     - serious
     - The grade's bench top wraps the release bench unchanged and gives ``clk_cfg`` a clock of its own when a run asks for it. The workload run at 909 ps with ``clk_cfg`` at 10 ns is the power workload.
     - Grade sign-off ``bench``, ``power``, ``ir``
   * - G12
     - The read-back of the grade's views finds the register port inputs 8.4 ps pessimistic against the block's own timing, over the 5 ps tolerance.
     - minor
     - The router's timer, which writes the views, times the inputs of a gate that carry one signal as switching together, and sign-off and the parent's timer do not: the view's arc of ``cfg_addr[11]`` was 7.6 ps over its path. The grade's views are now written with such inputs timed one by one (``tools/view_timing.tcl``), and the interface agrees within 0.1 ps (run ``grade_readback2``).
     - ``make grade-readback``

Findings on the spare plan
--------------------------

The spare section of the plan was reviewed against the requirements alone, with
the kit's Liberty, LEF and RC data to recompute from, and without the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A new flop whose launch register sits in a scheduled group 150 ps early would need 131 to 140 ps of delay at FF, four to six groups' buffers.
     - none
     - No change. The scheduled offsets are on the memories' clock pins only. Out of a memory the 218 ps access covers an early launch, and into a memory the early capture eases hold. The plan says so.
     - ``doc/offsets.rst``; trial hold at FF (``runs/spare-trial.rst``)
   * - S2
     - The reach was derived from a BUFx2's 3.7 ps/fF, but 16 of the 18 spares are x1 drives at 6.4 to 6.7 ps/fF, and a kind can lie 28 um away, so the detour costs 62 to 64 ps, not 26 ps.
     - medium
     - The reach is now derived from the area (20 um gives 2.94%, 15 um would give 4.3%), and the plan gives the detour's cost as a budget: about 45 ps for each spare stage at the reach, up to 80 ps at the edge of the spread.
     - Spare census (``make spare-census``): largest and 95th-percentile distance by kind
   * - S3
     - The leaf load of a spare flop was given as its 0.52 fF pin, without the branch wire of up to 28 um (about 4 fF more), which moves every sink of a BUFx2 leaf by up to 15 ps at SS.
     - medium
     - The plan counts the branch. 353 of the 422 register leaves are BUFx8 LVT at 0.82 ps/fF, about 4 ps at SS, and the fix's sign-off times every path of the leaf again.
     - Sign-off of each fix (``timing``)
   * - S4
     - RVT spares on SLVT paths are 1.5 to 1.6 times slower than the gates they replace, 10 to 18 ps a gate, and crossbar-select and barrier-mask fixes fall on such paths.
     - medium
     - Kept as RVT: SLVT spares would take the fabric over 3%. The plan states the cost, and a fix on an SLVT path budgets it.
     - Open: no fix on an SLVT path has been tried
   * - S5
     - The bound of 1,000 nets routed again counted two nets for each violation of the first detailed-route pass, but later passes can move more nets than that.
     - medium
     - The bound stands as set before the first sign-off run and is stated as a margin, not a proof. The frozen check counted 399 nets, of which 234 are the tie nets.
     - Spare sign-off ``goals``
   * - S6
     - A group holds two flops but one AO22 and one AND2, so a two-bit field fix cannot be built in one group.
     - low
     - The plan states the group's capacity, one new flop with load, reset and read-back, and that a wider change takes cells of a neighbouring group.
     - Spare census: every group complete
   * - S7
     - Spares beside SLVT cells were said to keep the implant rules in the same way as the fill, but an RVT spare cannot take its neighbour's flavor.
     - low
     - The plan gives the real reason: RVT cells draw no threshold-voltage layer, and the kit's one rule forbids two flavors to overlap.
     - Spare sign-off ``drc``

The cases of a new flop in the crossbar region, a register field bit in the
register file (six cells of one group), hold between flops of one leaf (about
20 ps to spare at FF), utilization (51.0% to 51.9%) and IR drop (2.8 uW of spare
leakage at SS) found no fault. Routing access to a group inside the lane buffer
field was not worked by the review, which had no layout data; the spare stage's
route ended with no violation.

Findings on the metal-only fix
------------------------------

The release 1.4 section of the plan was reviewed against the requirements, the
plan and ``doc/interface.rst`` alone, without RTL, netlist or layout. Every gate
equation was evaluated over all its inputs, and the Gray compare over all 32 by
32 pointer pairs, also in the states that one reset alone leaves.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The read OAI22 was described as "each input pair tied together". Read as A1 = A2 = QN and B1 = B2 = ``rst_cfg``, it gives NAND(QN, ``rst_cfg``), and a read of ``FIFO_STATUS`` with the bit clear returns bit 9 high.
     - serious
     - The plan names the pins (QN on A1 and B1, ``rst_cfg`` on A2 and B2), and ``flow/metal_settings.tcl`` gives the pin of every gate.
     - Bench runs ``dma`` and ``resets`` at gate level; sign-off ``equiv`` and ``rtl``
   * - M2
     - The shortest new path is ``hold_write`` through the AO22 to ``cfg_rdata[9]``, one gate on one leaf, not the reset path, and the plan's gate counts for the pointer paths were wrong.
     - medium
     - The plan lists every new pair of start and end with its gates and expected hold at FF.
     - Sign-off ``timing``; run record, changed paths at FF
   * - M3
     - The tapped nets and clock leaf 2 lose their wiring and are routed again whole, so every sink of the leaf and every old load of a tapped net gets a new delay, while the plan spoke of short added branches.
     - medium
     - The plan says that they are routed again, and the run record compares the ``clk_cfg`` skew and insertion, the worst path through each tapped net and the crossing bounds before and after.
     - Own clock check; run record
   * - M4
     - The detailed router keeps the layers up to M7, and nothing in it stops a neighbour that it moves from going onto M5 to M7, which are held.
     - medium
     - The wiring comparison fails if any net changes on a layer other than M1 to M4 and V1 to V3, and so do sign-off's frozen layers and the GDS comparison. It failed on the first route, which took 22 changed nets to M5 and M6, and the changed nets are now routed first and untimed, which keeps them to their guides. M1 changes only where pin access uses it.
     - ``make metal-wires``, ``make metal-gds-compare``; sign-off ``frozen``
   * - M5
     - No bench run was named for the new bit, its collisions or each reset alone.
     - medium
     - Runs ``dma`` and ``resets`` carry the cases, and ``doc/interface.rst`` names them.
     - Bench runs ``dma`` and ``resets``
   * - M6
     - The plan said that each reset clears the bit two edges after it asserts. ``rst_cfg`` is high from the second edge, so the bit reads zero from the third, and an access that completes at the second edge may still read it set.
     - low
     - The plan states the third edge, as for bit 8.
     - Bench run ``resets``
   * - M7
     - The AO22 in series with the old D of ``cfg_rdata[9]`` costs about 48 ps at SS, so the ``clk_core`` path ends near 530 ps of slack, not 540.
     - low
     - Figures corrected in the plan.
     - Sign-off ``timing``
   * - M8
     - The reason given for the OR on the old D, that ``local_rdata[9]`` was zero at every address, is false: bit 9 of ``FIFO_DATA`` is bit 1 of ``L``.
     - low
     - The plan's reason is now that the old D is low whenever ``c`` is high.
     - Sign-off ``equiv`` and ``rtl``
   * - M9
     - It was not clear whether the QN of ``reset_cfg.hold2_n`` is the reset in scan mode, since the synchronizer has a scan bypass, and the read gates are unobserved while the flop's state is unknown.
     - low
     - The bypass lies ahead of the two hold flops, so the tap is the reset in every mode, and the plan says so. The scan statement counts the read gates and how a pattern can set the flop.
     - Scan shift simulation; sign-off ``equiv``
   * - M10
     - With spares of ``queue`` and ``north_port`` in use, four FIFO registers are 20.0 to 21.2 um from a complete group, over the fabric's 20 um reach. Found by the spare census run on the release 1.3 layout with the used spares listed.
     - medium
     - The pointer compare moves to ``register_file_1``, which keeps the farthest register at 19.4 um.
     - Spare census of the fixed layout

The clock hookup on leaf 2, set against clear, a write with bit 9 low, a write of
bit 9 to another address, a read in the cycle the FIFO becomes full, the reset
gate and the cell and net counts found no fault.

One finding came later, from the bench's faulty copies. A copy in which a clearing
write wins over the set passes every run, because no entry can leave the FIFO in
the cycle of a ``FIFO_STATUS`` write, so the bit is set again at the next edge.
The rule is kept, as the RTL, the gates and the model state it, and
``doc/interface.rst`` says that the ports cannot tell the two apart. The model's
tests (``tests/test_model_full_seen.py``) check it cycle by cycle, and sign-off's
equivalence check compares the register's next state.

Findings on the release 2.0 plan
--------------------------------

The section "Release 2.0: compact outline" of ``doc/plan.rst`` was read against
the requirements, the locked limits of the compact outline and the kit's LEF
views before the first layout was routed, by a reviewer who had no part in the
plan. Every derived figure was recomputed. The rows give each finding as a
failing case, and the last column the check or layout run that shows it. Runs
are named as in ``runs/runs.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan moved the floorplan check's starting utilization from 46% to 58% without saying why. The cells and memories (11,318.5 um2) need a core of 24,605 um2 at 46%, more than the whole die of 20,750 um2 that the release allows.
     - serious
     - The release's requirement sets the starting utilization aside and keeps every other target. The plan now says so and derives the 58% that the check holds.
     - ``make compact-check-floorplan`` (58.16% against 58%)
   * - C2
     - The plan put the routed cells at 60% of the free sites. With the 2 um halos the free sites are about 10,900 um2, so about 7,560 um2 of cells take 69%, three points under the placement density of 0.72. The lane field loses 45% of its free area while the east region keeps 77%.
     - serious
     - The plan's figures are corrected, the lane field's overflow at global routing is named as the test, and a narrower field share with wider column channels is the fallback.
     - Runs ``compact1`` to ``compact3``: global routing without real overflow and a detailed route without violation
   * - C3
     - Both schedule RAMs stand off the 0.144 um track phase that the lane buffers need for their M4 pins (0.054 and 0.110 um). By the lane buffers' rule their pins may not be reachable from M3 and M5.
     - medium
     - Kept. Both banks of release 1.2 stood off the phase too (0.036 um) and routed without a violation, and a bank has 75 pins against a lane buffer's 212. The plan states it.
     - Runs ``compact1`` to ``compact3``: 0 detailed-route violations; sign-off ``drc``
   * - C4
     - The plan said every offset falls between 60 and 140 ps. Earlier layouts realized the lane write clocks at 16 to 37 ps and the read clocks at 54 to 90 ps. A read clock early by 110 ps would take setup from the read address while the 150 ps offset check passes. The plan also expected insertion to fall by 10%, although most of it is buffer delay.
     - medium
     - The plan gives each group's realized range and reads the setup of every ``raddr_in`` path after the tree. The insertion estimate is 10 to 30 ps less.
     - Own clock check's offset table with its slack on both sides; sign-off ``slack``
   * - C5
     - Nothing in the plan covered the chip's integration. The M9 supply pins are 10 or 11 a rail, not 11 or 12, since 12 straps at 10.8 um need 120.4 um against a core of 117.4 um.
     - medium
     - The plan has an integration section and the corrected pin count, and ``doc/integration.rst`` gives the changes against release 1.4.
     - The LEF that ``make`` writes, ``scripts/readback.py``
   * - C6
     - The plan's arithmetic for the row gaps was wrong (four rows with 10 um gaps need 164.4 um, or 168.4 um with halos, not 178.4 um), and the script's lowered bound of 6 um would pass a channel cut by a quarter.
     - low
     - The arithmetic is corrected. The floorplan check of the compact outline fails any gap under 7.5 um, against 7.85 um planned.
     - ``make compact-check-floorplan``
   * - C7
     - The core of 166.05 um held 615 rows, an odd count, so its top rail was not its bottom rail, while release 1.0 kept whole pairs of rows.
     - low
     - The core keeps whole pairs of rows (614), and the odd row goes to the top margin of 2.43 um.
     - ``make compact-check-floorplan`` failed the 615-row floorplan of ``compact1`` on its core box and passed ``compact2``
   * - C8
     - ``core_utilization`` of 0.58 could derive an outline of 121.77 x 170.48 um, over the area bound and off the grids, if the floorplan took it as release 1.0 did.
     - low
     - The floorplan takes the die and core boxes alone, and the setting is only the check's target. The plan says so.
     - Floorplan log; sign-off ``goals`` (``die_area_um2``)
   * - C9
     - The plan expected about 60 spare groups. The 46 groups along the data flow are fixed by unit, not by area, so about 70 come out, and the plan named no check of the spare stage.
     - low
     - The plan expects about 70 and the spare census judges the fabric on the routed layout.
     - ``make compact-census``

The die and core arithmetic, the memory area, the column pitch and phase, the pin
pitches, the track counts between the rows, the growth from the release 1.2
layout, the scaling of the static drop, the signal layers and the scan chains
found no fault.

One finding came from the layout rather than the review. The plan put the spares
in by release 1.3's stage after routing. On the routed ``compact1`` database that
stage moved 270 spares over up to 12 rows, and the farthest cell stood 18.3 um
from its group's centre, over the rule's 8 um. The spares now go in on the placed
database and stay fixed (``flow/spares_placed.tcl``).

Findings on the release 2.1 plan
--------------------------------

The section "Release 2.1: three repairs" of ``doc/plan.rst`` was read with the
rules that it changed in ``doc/interface.rst``, ``doc/integration.rst`` and
``doc/models.rst``, against the requirements, and each case was worked edge by
edge. Every outcome in the table was then checked in the release 2.1 RTL
(``make release21-src``). No finding changes the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A pulse of a few ns on ``rst_cfg_n`` during a ``FIFO_DATA`` read while results wait in their lanes. The ``clk_core`` side of the FIFO leaves reset before the ``clk_cfg`` side enters it and writes the waiting results from entry 0 on. The read performed at E+2 still sees the old write pointer and returns the new word of entry 0 in place of the oldest, and that word is read again after the reset. The register port was worked through the same pulse. Its core side arms only after it has seen the request level low, so it does not perform an access twice.
     - serious
     - A rule of use. Every reset input is held low for at least four cycles of the slowest clock that it resets, 40 ns for ``rst_core_n`` and ``rst_cfg_n`` and 4 ns for the receive resets, whose two clocks both run at 1 GHz (``doc/interface.rst`` and ``doc/integration.rst``, Resets).
     - The bench drives only legal input. It holds ``rst_core_n`` and ``rst_cfg_n`` low for over 40 ns and the receive resets for over 4 ns. Run ``resets``.
   * - F2
     - A ``DELAY`` write performed at the core edge that takes a new result of the same lane, and a result taken at the edge at which a receive reset reaches the core, had no stated outcome. The held result was described as the latest one that entered the FIFO, although the held registers are loaded at the take.
     - medium
     - Both outcomes are stated in ``doc/interface.rst`` (Where requests meet). The write is judged against the result held before that edge, and a result taken at the reset edge enters the FIFO but is not held. The held result is the latest one taken by the queue.
     - Not driven by the bench.
   * - F3
     - ``TARGET`` written between the take and the ``DELAY`` write, or bits 7:0 of the result word changed. The write is accepted and the word leaves at ``T + L + DELAY + 4``, not at the ``T + TARGET + 4`` that Slot timing gave for every aligned lane.
     - medium
     - Slot timing states ``local_time = T + L + DELAY + 4``, which is ``T + TARGET + 4`` when the result word is written back unchanged and ``TARGET`` has not changed since the queue took the result.
     - Every run checks ``T + TARGET + 4`` with result words written back unchanged. Run ``registers`` writes ``DELAY`` with a new value.
   * - F4
     - A ``DMA_CTRL`` write during a transfer, taken at E and performed at E+2. A request of the old transfer can rise at E+1 and is dropped at E+2 without a clear, and a request decided at E+2 met the write with no stated winner.
     - medium
     - ``doc/interface.rst`` states that the write drops every request at E+2 and wins over one raised there. ``doc/integration.rst`` (DMA controller) requires the host to write ``DMA_CTRL`` only while bit 31 is clear or with the controller's channel disabled.
     - A rule of use, and the bench drives only legal input. Run ``dma`` writes ``DMA_CTRL`` during a transfer only while its DMA controller is stalled or not serving.
   * - F5
     - A host read of ``FIFO_DATA`` during a transfer. The request decided at the read's own edge E is not held back, so ``dma_lsreq`` rises for the word that the host's read takes at E+2. The controller's read then finds the FIFO empty, returns zero and sets ``FIFO_STATUS`` bit 8.
     - medium
     - While ``DMA_CTRL`` bit 31 is set, only the DMA controller reads ``FIFO_DATA`` (``doc/interface.rst``, DMA requests, and ``doc/integration.rst``, DMA controller).
     - A rule of use, and the bench drives only legal input. In run ``dma`` the reads of ``FIFO_DATA`` during a transfer are made in the controller's role.
   * - F6
     - A result taken at the core edge at which a receive reset arrives. The plan said that the receiver's result registers hold from the measurement until the next request, and a reset was taken to change them without a toggle, so that the FIFO word and ``held_latency`` could catch reset or changing bits.
     - medium
     - None in the RTL, where the case has been the same since release 1.0. The result registers have no reset, and a lane whose result waits is not armed, so no measurement loads them before the take. The word enters the FIFO with the latency, lane and load number of its measurement and is not held, so a ``DELAY`` write of it is refused. The plan and ``doc/interface.rst`` state this.
     - Not driven at that edge. Run ``resets`` resets group A with measurements pending.
   * - F7
     - The plan gave no area for release 2.1, and the 160 added flops could break the floorplan check's 58% target.
     - medium
     - The plan gives the size: 37,149 cells and 10,711.1 um2 against 36,317 cells and 10,595.8 um2, and 58.81% starting utilization in the same core against 58.16%. ``flow/release21.tcl`` sets 0.588 and the floorplan check holds the release to 58.8%.
     - ``make release21-check-floorplan`` (outline ``release21``); ``tests/test_checks.py``, in which release 2.0's 58.16% fails release 2.1's target
   * - F8
     - The plan said that the port performs a ``FIFO_DATA`` read at the edge after the one at which it takes it, which is E+1, while ``doc/interface.rst`` and the plan's next clause say E+2.
     - low
     - The plan says that the read is performed and counted at the second edge after E, when ``cfg_ack`` rises.
     - Run ``dma`` fails a ``FIFO_DATA`` acknowledge that does not come two ``clk_cfg`` cycles after the request.
   * - F9
     - The plan gave 6 ns for the path into the request hold. The 10 ns period less 4 ns of input delay and 0.3 ns of uncertainty leaves 5.7 ns, less the flop's setup.
     - low
     - Corrected to 5.7 ns.
     - Sign-off ``slack``
   * - F10
     - No budget was given for three new paths: ``result_take`` fanning out to the 160 held flops, the 8-bit compare of a ``DELAY`` write, and the receiver's result registers into the held registers under the 909 ps bound.
     - low
     - The plan gives the slack of each new path from the release 2.1 sign-off run.
     - Sign-off ``slack``, run ``r21_whole2`` (``runs/release-2.1.rst``)
   * - F11
     - The bench's reset sweep across a ``FIFO_DATA`` read starts at the edge that takes the read. A reset that falls exactly at that edge can give either outcome, so the expected result there was open.
     - low
     - ``doc/interface.rst`` states that either outcome is correct there: the read is acknowledged with the oldest word, or it is not acknowledged. The bench is unchanged, and it already fails only a late acknowledge or a wrong word.
     - Run ``resets``
   * - F12
     - The plan said that every clock gate's enable is ORed with its domain's synchronized reset. That no longer holds for the 16 FIFO entry gates.
     - low
     - The plan names them as the exception, enabled by a write alone.
     - Run ``resets`` reads ``FIFO_DATA`` in the first ``clk_cfg`` cycle after each reset.

The clear at each edge around the last read for bursts of 1, 4 and 16 and
lengths from 1 to over 2,047, a held reset around a read, a short ``rst_core_n``
pulse, unknowns after power-up, reloads of every cause wherever the result stood,
a reload and a take in one cycle, two measurements under one load, the flop counts
and the 5.7 ns of the DMA path found no fault.
