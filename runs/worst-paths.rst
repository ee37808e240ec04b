Worst paths by class in run whole3
==================================

Run ``whole3`` signed off the layout of commit ``1888c02`` with +31.5 ps of setup
slack at SS and +5.5 ps of hold slack at FF. The RTL differs from run ``whole2`` in
one place (commit ``634ade0``, where ``read_data`` of the register file lost its
reset), and the layout was rebuilt from a clean build folder on the same frozen
outline, so synthesis, placement, the clock tree and routing all ran again.

The run's timing tables hold one row for each endpoint and path group, with the
slack and the startpoint of the worst path into it. ``scripts/path_classes.py``
sorts the setup rows at SS (setup, recovery and output setup) and the hold rows at
FF (hold and output hold) of both modes into path classes taken from the RTL, and
gives the worst margin of each class. The command reads the folder that the run
wrote:

.. code-block:: text

   python3 scripts/path_classes.py build/signoff/link_sync/timing

The figures below were read from a copy of that folder in
``build/ref_whole3/timing``, which also holds the run's ``setup.rpt`` and
``hold.rpt`` of each mode and corner. The script stops with exit code 1 on a
missing table, a line that it cannot parse, a row that fits no class, a row
between clocks that no ``set_max_delay`` bounds, and a RAM pin in a class that does
not reach that RAM. ``tests/test_path_classes.py`` runs one folder of each kind
from ``tests/cases/path_classes``.

| func/SS: 19,398 setup rows, worst +31.5 ps
| func/FF: 19,104 hold rows, worst +5.5 ps
| shift/SS: 19,391 setup rows, worst +186.0 ps
| shift/FF: 19,104 hold rows, worst +5.5 ps

Classes
-------

A row takes the first class, in the order of the table, whose startpoint and
endpoint patterns it matches. In a pattern, ``*`` stands for a name part without a
dot or slash and ``**`` for any name. The crossing class takes every row whose
start and end registers are on two clocks that a ``set_max_delay`` of the
constraints bounds, and every row from the four raw reset inputs, which carry the
same kind of bound. Clocks come from the tables' clock sinks, so the class
follows the constraints as the run read them.

.. list-table::
   :header-rows: 1

   * - Class
     - Rows
     - Logic
   * - scan
     - to ``**/SI`` or ``scan_out[*]``, from ``scan_in[*]``
     - scan inputs, chain links and scan outputs, in both modes
   * - crossing bounds
     - between bounded clocks, from ``rst_*_n``
     - Gray pointers, held words and toggles between receive, core and register clocks, raw resets
   * - west ports
     - from ``rxa_word[*]``, ``rxa_valid[*]``, ``rxb_word[*]``, ``rxb_valid[*]``
     - lane input registers
   * - east ports
     - from ``east_done[*]``, to ``east_data[*]``, ``east_valid[*]``, ``east_release``
     - done input registers, slot output registers, release register
   * - north ports
     - from ``cfg_*``, ``dma_clr``, to ``cfg_*``, ``dma_*``, ``tx_*``
     - register port, DMA handshake, transmit arrive and parity
   * - schedule read
     - to ``barrier.banks[*].ram.ram/*``, then from ``barrier.banks[*].ram.ram/rd_out[*]``
     - schedule RAM address, enables and write data (cycle A and host writes), host read-back
   * - barrier loop
     - to ``barrier.*/*``
     - credits, flags, step index, release and every other register of the step barrier
   * - lane read
     - to ``group_*.lanes[*].buffer.ram.regfile/raddr_in[*]`` and ``ren_in``, to ``group_*.lanes[*].reader.*/*`` and its read gate, from ``.../rdata_out[*]``
     - read address subtract, window check, lane read registers
   * - lane write
     - to ``group_*.lanes[*].buffer.ram.regfile/w*``, ``group_*.lanes[*].receiver.*/*``, ``group_*.time_base.*/*`` and its synchronizers, ``group_*.train_sync.*/*``, ``group_*.train_acknowledge$*/*``
     - receive side of each group: input, CRC and training registers, receive time, buffer write port
   * - register file and port
     - to ``register_file.*/*``, ``register_port.*/*`` and its synchronizers
     - register decode, read multiplexer, counters, both sides of the register port
   * - latency FIFO
     - to ``queue.*/*``, ``queue.storage[*].*/*`` and entry gates, ``queue.*_sync.*/*``
     - lane pick, result word, FIFO entries, DMA requests
   * - steering crossbar
     - to ``crossbar.slots[*].*/*`` and slot gates
     - slot and east output registers
   * - control, time base and resets
     - to ``time_base.*/*``, ``group_*.*/*``, ``group_*.*_sync.*/*``, ``reset_*.*/*``
     - local time, delays, loads, training requests, write pointer crossing, reset synchronizers

Margins
-------

Timing folder build/ref_whole3/timing. Slacks in ps, setup at SS and hold at FF. A slack marked estimate is on a path that starts or ends at a RAM pin, so it rests on the RAMs' typical-only views.

=============================  =================  ==================  ================  ================  =========  ========================================================================
Class                          Setup func         Setup shift         Hold func         Hold shift        Endpoints  RAM pins
=============================  =================  ==================  ================  ================  =========  ========================================================================
scan                           +256.5             +5386.5             +10.0             +10.0             8,415      none
crossing bounds                +186.0             +186.0              none              none              294        none
west ports                     +370.0             +5500.0             +5.5              +5.5              1,040      none
east ports                     +188.9             +5468.9             +13.4             +13.4             993        none
north ports                    +333.2             +5355.5             +10.8             +10.8             90         none
schedule read                  +323.2 (estimate)  +9053.2 (estimate)  +67.8 (estimate)  +67.8 (estimate)  84         schedule RAM inputs and host read-back, on the worst row of 84 endpoints
barrier loop                   +161.6             +8891.6             +31.4             +31.4             411        schedule RAM output, on no endpoint's worst row
lane read                      +57.5              +8787.4             +38.5             +38.5             1,152      lane buffer read port, on the worst row of 578 endpoints
lane write                     +80.2              +8810.2             +14.6 (estimate)  +14.6 (estimate)  2,880      lane buffer write port, on the worst row of 1,072 endpoints
register file and port         +31.5              +8560.3             +31.1             +31.1             983        none
latency FIFO                   +86.3              +8816.3             +34.8             +34.8             582        none
steering crossbar              +127.8             +8857.8             +19.5             +19.5             1,936      none
control, time base and resets  +126.2             +8856.2             +20.4             +20.4             539        none
=============================  =================  ==================  ================  ================  =========  ========================================================================

No class is within 10 ps of failing setup or 3 ps of failing hold.

Five worst setup paths, func at SS:

=====  ======================  ==========================================================  =================================================
Slack  Class                   Endpoint                                                    Startpoint
=====  ======================  ==========================================================  =================================================
+31.5  register file and port  ``register_file.read_early[0]$_SDFF_PP0_/D``                ``register_file.select[0]$_SDFFE_PP0P_/QN``
+57.5  lane read               ``group_b.lanes[5].reader.in_window_read$_DFF_P_/D``        ``time_base.local_time[1]$_SDFF_PP0_/QN``
+64.0  lane read               ``group_b.lanes[3].reader.in_window_read$_DFF_P_/D``        ``time_base.local_time[1]$_SDFF_PP0_/QN``
+77.8  lane read               ``group_b.lanes[2].reader.in_window_read$_DFF_P_/D``        ``time_base.local_time[1]$_SDFF_PP0_/QN``
+80.2  lane write              ``group_b.lanes[3].receiver.stored_syndrome[2]$_DFF_P_/D``  ``group_b.lanes[3].receiver.word[39]$_DFF_P_/QN``
=====  ======================  ==========================================================  =================================================

Five worst setup paths, shift at SS:

======  ===============  ==============================  ============================================================
Slack   Class            Endpoint                        Startpoint
======  ===============  ==============================  ============================================================
+186.0  crossing bounds  ``queue.word[20]$_DFFE_PP_/D``  ``group_a.lanes[1].receiver.result_latency[0]$_DFFE_PP_/QN``
+233.7  crossing bounds  ``queue.word[7]$_DFFE_PP_/D``   ``group_a.lanes[1].receiver.result_latency[0]$_DFFE_PP_/QN``
+264.9  crossing bounds  ``queue.word[6]$_DFFE_PP_/D``   ``group_a.lanes[1].receiver.result_latency[0]$_DFFE_PP_/QN``
+284.7  crossing bounds  ``queue.word[5]$_DFFE_PP_/D``   ``group_a.lanes[1].receiver.result_latency[0]$_DFFE_PP_/QN``
+309.4  crossing bounds  ``queue.word[4]$_DFFE_PP_/D``   ``group_a.lanes[1].receiver.result_latency[0]$_DFFE_PP_/QN``
======  ===============  ==============================  ============================================================

Five worst hold paths, func at FF (shift at FF gives the same five):

=====  ==========  ================================================  =================
Slack  Class       Endpoint                                          Startpoint
=====  ==========  ================================================  =================
+5.5   west ports  ``group_a.lanes[3].receiver.word[42]$_DFF_P_/D``  ``rxa_word[234]``
+5.8   west ports  ``group_a.lanes[3].receiver.word[28]$_DFF_P_/D``  ``rxa_word[220]``
+5.8   west ports  ``group_a.lanes[3].receiver.word[31]$_DFF_P_/D``  ``rxa_word[223]``
+6.6   west ports  ``group_a.lanes[3].receiver.word[57]$_DFF_P_/D``  ``rxa_word[249]``
+6.8   west ports  ``group_a.lanes[3].receiver.word[56]$_DFF_P_/D``  ``rxa_word[248]``
=====  ==========  ================================================  =================

In ``shift`` every clock runs at 100 MHz, so only the crossing bounds, which stay
at 1 ns, keep a setup margin of the same size as in ``func``. Hold does not
depend on the period, and both modes give the same hold margins.

Changes from run whole2
-----------------------

Setup is ``func`` at SS and hold is ``func`` at FF, in ps, from the two runs'
tables. Run ``whole2`` signed off the layout of commit ``f63ee9a``.

=============================  ==================  ==================  =================  =================
Class                          Setup ``whole2``    Setup ``whole3``    Hold ``whole2``    Hold ``whole3``
=============================  ==================  ==================  =================  =================
scan                           +270.5              +256.5              +6.3               +10.0
crossing bounds                +201.5              +186.0              none               none
west ports                     +378.1              +370.0              +6.8               +5.5
east ports                     +143.4              +188.9              +13.7              +13.4
north ports                    +315.4              +333.2              +12.6              +10.8
schedule read                  +305.8 (estimate)   +323.2 (estimate)   +65.8 (estimate)   +67.8 (estimate)
barrier loop                   +194.0              +161.6              +29.5              +31.4
lane read                      +119.0              +57.5               +34.4              +38.5
lane write                     +109.2              +80.2               +12.7 (estimate)   +14.6 (estimate)
register file and port         +26.1               +31.5               +32.6              +31.1
latency FIFO                   +97.8               +86.3               +30.4              +34.8
steering crossbar              +154.7              +127.8              +25.2              +19.5
control, time base and resets  +132.9              +126.2              +20.6              +20.4
=============================  ==================  ==================  =================  =================

The register file read multiplexer is still the worst setup path and gained
5.4 ps. Its data path is 8 ps longer, but it now arrives falling at
``read_early[0]``, whose setup time is 20.0 ps against 33.1 ps in ``whole2``. The
RTL change is off this path. It only touches ``read_data``, whose worst setup went
from +252.3 to +377.2 ps.

Lane read lost the most, 61.5 ps. The reader's RTL did not change, but the new
netlist builds the window check (``write_pointer + delay + ~local_time``)
differently. In ``whole2`` its worst path started at group A's write pointer and
ran through 25 cells of MAJ, OAI21 and AO21 carry logic in 810 ps. In ``whole3``
it starts at ``local_time[1]``, which reaches lane b5 through two INVx4 repeaters,
and the carry ripples through five RVT FAx1 cells with 58 to 93 ps slews, 18 cells
in 877 ps. The skew between its clocks is within 3 ps of that in ``whole2``. The
read address subtract of the same lane also starts at ``local_time`` and fell from
+145.4 to +98.7 ps (estimate), partly because the ``lane_read`` offset of lane b5
in the offset table of commit ``1888c02`` grew from 74 to 90 ps at SS, and that
offset is paid for by the subtract.

The barrier loop lost 32.4 ps, almost all of it in the clock. In the read-back the
data path from ``active_bank`` is only 5 ps longer than in ``whole2``, but the
capture clock of ``credit[2][3]`` arrives 54.7 ps before the launch clock (39.5 ps
for ``flag[31]`` in ``whole2``), and the two clock paths part at the root buffer,
so the reconvergence credit falls from 21.5 to 6.4 ps.

The lane write limit moved from the receive time of group B, which now has
+127.1 ps, to the CRC syndrome of lane b3. Its XOR tree takes 847 ps against
804 ps for the worst CRC of ``whole2``, with 11 of its 16 cells RVT against 4 of
17. The crossbar lost 26.9 ps, about half of it at the endpoint. In the read-back
the last NAND2x1 of the slot 13 multiplexer drives 6.4 fF with a 106 ps slew,
which raises the setup time of ``slot_data[33]`` to 50 ps against 36 ps. The
paths do not show why east ports gained 45.5 ps. The other classes moved by less
than 20 ps.

The worst hold moved from ``scan_in[3]`` (+6.3 ps) to the west inputs of lane a3
(+5.5 ps). The input buffer and one hold buffer take 34.0 ps, and the capturing
flop is clocked 17.0 ps after the mean arrival that the minimum input delay of 0
refers to, against 9.2 ps for lane a5 in ``whole2``.

What limits each class
----------------------

The limiting paths were read in the run's ``setup.rpt`` and ``hold.rpt`` where they
appear there, and otherwise in the read-back of the layout (see below). Margins
are the run's own, in ``func``. Figures marked as in the read-back come from that
session.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS
     - Hold at FF
   * - scan
     - +256.5 ps, ``time_sync.stage2[7]`` of group A, whose SDFHx1 drives 10 fF with a 153 ps stage in the read-back, then a slew buffer and the output buffer to ``scan_out[3]``, against the 400 ps output budget
     - +10.0 ps, ``scan_in[6]`` through its input buffer alone to ``time_sync.stage1[22]`` of group A, the first flop of its chain, with a minimum input delay of 0 at the mean register arrival and this flop clocked about 20 ps after the mean in the read-back
   * - crossing bounds
     - +186.0 ps, ``result_latency[0]`` of lane a1 (``clk_rxa``) through the FIFO's lane multiplexer and its 8-bit ``target - latency`` subtract, a ripple of six FAx1 carries, to ``queue.word[20]``, within the 1 ns bound
     - none, the crossings have no hold check
   * - west ports
     - +370.0 ps, the 400 ps input delay, the input buffer and three hold buffers into lane b1
     - +5.5 ps, ``rxa_word[234]`` through the input buffer and one hold buffer into lane a3, with a minimum input delay of 0 and the capturing flop 17.0 ps after the mean arrival
   * - east ports
     - +188.9 ps, ``east_flags[1]`` of slot 5 through an inverter and the output buffer, against the 550 ps output delay
     - +13.4 ps, ``east_done[7]`` through the input buffer, the reset gate and one hold buffer
   * - north ports
     - +333.2 ps, ``tx_arrive`` through an inverter and the output buffer, against the 450 ps output delay
     - +10.8 ps, ``cfg_wdata[8]`` through its input buffer and one AO32 into ``register_port.hold_wdata[8]``
   * - schedule read
     - +323.2 ps (estimate), a host schedule write decoded from ``register_file.select[2]`` to ``we_in`` of bank 0, ending in an AND3x1 with a 96 ps stage in the read-back, against the RAM's 50 ps setup. Cycle A (``step_index`` to ``addr_in``) has 441.3 ps in the read-back.
     - +67.8 ps (estimate), ``access_wdata[20]`` to ``wd_in[20]`` of bank 0, against the RAM's 50 ps hold
   * - barrier loop
     - +161.6 ps, ``active_bank`` to ``credit[2][3]``. The bank select reaches the mask multiplexers through an INVx4 of 46 loads and an INVx8 of 48 loads, and the path goes on through four OR stages of the mask reduce and two BUFx3 of the release fan-out (17 and 5 loads).
     - +31.4 ps, ``slot_flags[2]`` of slot 5 through one full adder and an AND2 into ``barrier.parity_error[5]``
   * - lane read
     - +57.5 ps, the window check of lane b5 from ``local_time[1]`` through the 24-bit sum and the compare to ``in_window_read``. The read address subtract has +98.7 ps (estimate), from ``local_time[0]`` to ``raddr_in[6]`` of lane b5, whose last FAx1 drives the RAM pin with a 176 ps stage in the read-back.
     - +38.5 ps, ``aligned_read`` to ``window_error`` of lane b6. The read address has +54.7 ps (estimate) and the RAM data +137.1 ps (estimate).
   * - lane write
     - +80.2 ps, the CRC of lane b3, from ``word[39]`` through 13 XOR and XNOR stages to ``stored_syndrome[2]``. The buffer write data has +453.6 ps (estimate).
     - +14.6 ps (estimate), ``stored[54]`` of lane a1 through one inverter to ``wdata_in[54]``, against the RAM's 50 ps hold, with the ``lane_write`` offset of that lane at 18 ps at FF in the offset table
   * - register file and port
     - +31.5 ps, the read multiplexer from the decoded ``select[0]`` to ``read_early[0]``, 27 cells deep (lines below)
     - +31.1 ps, ``register_port.warm[0]`` to ``warm[1]`` through one NOR2
   * - latency FIFO
     - +86.3 ps, the lane pick ``result_taken[4]`` through a BUFx2 of 10 loads and a BUFx4 of 19 loads, the lane multiplexer and the 8-bit subtract to ``queue.word[20]``
     - +34.8 ps, stage 1 to stage 2 of the read pointer synchronizer
   * - steering crossbar
     - +127.8 ps, ``xbar_select[55]`` through its decode and two buffers of 26 and 21 loads into the multiplexer of slot 13, whose last NAND2x1 gives a 106 ps slew at ``slot_data[33]`` in the read-back
     - +19.5 ps, ``slot_data[46]`` to ``east_bits[46]`` of slot 1
   * - control, time base and resets
     - +126.2 ps, the Gray to binary decode of group A's write pointer, ``pointer_sync.stage2[23]`` through a chain of 18 cells, mostly XNOR, to ``write_pointer[2]``
     - +20.4 ps, ``meta_n`` to ``sync_n`` of the group A reset synchronizer

The worst path of the run, from ``setup.rpt`` of ``func`` at SS (ns):

.. code-block:: text

   Startpoint: register_file.select[0]$_SDFFE_PP0P_
   Endpoint: register_file.read_early[0]$_SDFF_PP0_
                       0.0278    0.0007    0.2473 ^ register_file.select[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        4    2.9186    0.0446    0.0780    0.3252 v register_file.select[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        ...  26 cells of the read multiplexer
        1    0.5870    0.0139    0.0106    1.1587 v remap10188/Y (OAI21x1_ASAP7_75t_L)
                                           1.1588   data arrival time
                       0.0252    0.0014    1.2079 ^ register_file.read_early[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0300    1.1779   clock uncertainty
                                 0.0322    1.2102   clock reconvergence pessimism
                                -0.0200    1.1902   library setup time
                                           0.0315   slack (MET)

Closest classes
---------------

No class is within 10 ps of failing setup or 3 ps of failing hold, so no change is
made. The closest are the read multiplexer at +31.5 ps and lane read at +57.5 ps
for setup, and the west, scan and north inputs at +5.5, +10.0 and +10.8 ps for
hold.

If the read multiplexer came within 10 ps, an ECO on the routed database would
first upsize the decode of ``select`` and the AND4 and AO22 stages of the
multiplexer, which are already LVT. If that fell short, an RTL patch would hold
``select`` one-hot, so that the decode leaves the path. For lane read the five
FAx1 carry cells and the MAJx2 cells ahead of them are RVT, and an ECO would swap
them to LVT first. The three input classes have 256 to 370 ps of setup margin, so
they would get one more hold buffer on each input bit, by a larger hold margin for
those ports in the hold repair.

RAM views
---------

Every row of the schedule read class starts or ends at a schedule RAM pin, so all
its margins are estimates. The lane write hold margin and the lane read address
and data margins are estimates too. The worst lane read, lane write and barrier
loop setup paths do not touch a RAM.

The barrier loop's cycle B starts at the schedule RAM output, but at SS every
barrier endpoint has a worse path from ``active_bank``, and the tables keep only
that one. The read-back of ``whole3`` gives 213.8 ps from the RAM output to
``credit[2][3]``, the worst barrier register for that start, against 149.6 ps for
the ``active_bank`` path into the same flop. A RAM access about 64 ps slower than
its derated typical view would therefore make cycle B the limit of the class. In
``whole2`` that distance was 26 ps. The worst RAM path gained 5 ps, and the
distance grew because the ``active_bank`` path lost its clock credit (see above).

Read-back and what was not checked
----------------------------------

The tables keep only the worst path of each endpoint and path group, and the
reports only five paths of each group, so the paths behind them were read again
in an openroad session on the DEF and the flow's SPEFs of run ``whole3``, with the
committed SDC, propagated clocks and the kit's SS and FF libraries, at two
threads. The DEF read is a copy of the clean build's ``build/layout/final.def``,
and its SHA-256 matches the one listed in the run's ``report.json``. The session
script, path lists and logs stay in ``build/paths3``. Its main commands were:

.. code-block:: text

   read_def build/layout/final.def
   set ::clock_tree_built 1
   read_sdc constraints/func.sdc
   set_propagated_clock [all_clocks]
   read_spef build/layout/link_sync_ss.spef
   report_checks -path_delay max -through [get_pins barrier.banks*.ram.ram/rd_out*] -to [get_pins barrier.*/D]
   report_checks -path_delay max -from [get_pins barrier.step_index*/CLK] -to [get_pins barrier.banks*.ram.ram/addr_in*]

The read-back is not a sign-off figure. It uses the flow's parasitics, not those
that sign-off extracts, and the flow writes the same SPEF for SS and FF. On the
worst path it gives +27.1 ps against the run's +31.5 ps. Other setup class limits
differ by up to 17.5 ps (the crossbar) and hold limits by up to 2.4 ps, with the
west inputs at +3.2 ps against the run's +5.5 ps. Its figures therefore locate the
limiting stages and compare paths within one session. Only ``func`` was read back.
The TT tables, hold at SS and setup at FF were not read by the script, although
sign-off checks them. A path that is not the worst into its endpoint is classified
only where a read-back names it, as for the barrier loop above.
