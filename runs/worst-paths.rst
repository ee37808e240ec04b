Worst paths by class in run whole2
==================================

Run ``whole2`` signed off the layout of commit ``f63ee9a`` with +26.1 ps of setup
slack at SS and +6.3 ps of hold slack at FF. Its timing tables hold one row for
each endpoint and path group, with the slack and the startpoint of the worst path
into it. ``scripts/path_classes.py`` sorts the setup rows at SS (setup, recovery
and output setup) and the hold rows at FF (hold and output hold) of both modes
into path classes taken from the RTL, and gives the worst margin of each class.
The figures below come from the copy of that run's tables in
``build/ref_whole2/timing``:

.. code-block:: text

   python3 scripts/path_classes.py build/ref_whole2/timing

A later whole run is read with ``build/signoff/link_sync/timing`` as the folder,
and the tables below are pasted from its output. The script stops with
exit code 1 on a missing table, a line that it cannot parse, a row that fits no
class, a row between clocks that no ``set_max_delay`` bounds, and a RAM pin in a
class that does not reach that RAM. ``tests/test_path_classes.py`` runs one
folder of each kind from ``tests/cases/path_classes``.

| func/SS: 19,398 setup rows, worst +26.1 ps
| func/FF: 19,104 hold rows, worst +6.3 ps
| shift/SS: 19,391 setup rows, worst +201.5 ps
| shift/FF: 19,104 hold rows, worst +6.3 ps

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

Timing folder build/ref_whole2/timing. Slacks in ps, setup at SS and hold at FF.
A slack marked estimate is on a path that starts or ends at a RAM pin, so it rests
on the RAMs' typical-only views.

=============================  =================  ==================  ================  ================  =========  ========================================================================
Class                          Setup func         Setup shift         Hold func         Hold shift        Endpoints  RAM pins
=============================  =================  ==================  ================  ================  =========  ========================================================================
scan                           +270.5             +5400.5             +6.3              +6.3              8,415      none
crossing bounds                +201.5             +201.5              none              none              294        none
west ports                     +378.1             +5508.1             +6.8              +6.8              1,040      none
east ports                     +143.4             +5423.4             +13.7             +13.7             993        none
north ports                    +315.4             +5323.4             +12.6             +12.6             90         none
schedule read                  +305.8 (estimate)  +9035.8 (estimate)  +65.8 (estimate)  +65.8 (estimate)  84         schedule RAM inputs and host read-back, on the worst row of 84 endpoints
barrier loop                   +194.0             +8924.0             +29.5             +29.5             411        schedule RAM output, on no endpoint's worst row
lane read                      +119.0             +8849.0             +34.4             +34.4             1,152      lane buffer read port, on the worst row of 474 endpoints
lane write                     +109.2             +8839.2             +12.7 (estimate)  +12.7 (estimate)  2,880      lane buffer write port, on the worst row of 1,072 endpoints
register file and port         +26.1              +8506.0             +32.6             +32.6             985        none
latency FIFO                   +97.8              +8783.1             +30.4             +30.4             582        none
steering crossbar              +154.7             +8884.7             +25.2             +25.2             1,936      none
control, time base and resets  +132.9             +8862.9             +20.6             +20.6             539        none
=============================  =================  ==================  ================  ================  =========  ========================================================================

No class is within 10 ps of failing setup or 3 ps of failing hold.

Five worst setup paths, func at SS:

======  ======================  ============================================  ===================================================
Slack   Class                   Endpoint                                      Startpoint
======  ======================  ============================================  ===================================================
+26.1   register file and port  ``register_file.read_early[0]$_SDFF_PP0_/D``  ``register_file.select[3]$_SDFFE_PP0P_/QN``
+72.9   register file and port  ``register_file.read_early[1]$_SDFF_PP0_/D``  ``register_file.select[1]$_SDFFE_PP0P_/QN``
+95.6   register file and port  ``register_file.read_early[4]$_SDFF_PP0_/D``  ``register_file.select[3]$_SDFFE_PP0P_/QN``
+97.8   latency FIFO            ``queue.word[20]$_DFFE_PP_/D``                ``queue.result_taken[5]$_DFF_P_/QN``
+109.2  lane write              ``group_b.time_base.rx_time[17]$_DFF_P_/D``   ``group_b.time_base.previous_sample[0]$_DFF_P_/QN``
======  ======================  ============================================  ===================================================

Five worst setup paths, shift at SS:

======  ===============  ==============================  ============================================================
Slack   Class            Endpoint                        Startpoint
======  ===============  ==============================  ============================================================
+201.5  crossing bounds  ``queue.word[20]$_DFFE_PP_/D``  ``group_a.lanes[4].receiver.result_latency[0]$_DFFE_PP_/QN``
+248.6  crossing bounds  ``queue.word[7]$_DFFE_PP_/D``   ``group_a.lanes[4].receiver.result_latency[0]$_DFFE_PP_/QN``
+258.6  crossing bounds  ``queue.word[6]$_DFFE_PP_/D``   ``group_a.lanes[4].receiver.result_latency[0]$_DFFE_PP_/QN``
+294.9  crossing bounds  ``queue.word[5]$_DFFE_PP_/D``   ``group_a.lanes[4].receiver.result_latency[0]$_DFFE_PP_/QN``
+349.1  crossing bounds  ``queue.word[4]$_DFFE_PP_/D``   ``group_a.lanes[4].receiver.result_latency[0]$_DFFE_PP_/QN``
======  ===============  ==============================  ============================================================

Five worst hold paths, func at FF (shift at FF gives the same five):

=====  ==========  =================================================  =================
Slack  Class       Endpoint                                           Startpoint
=====  ==========  =================================================  =================
+6.3   scan        ``group_a.lanes[7].receiver.word[58]$_DFF_P_/SI``  ``scan_in[3]``
+6.8   west ports  ``group_a.lanes[5].receiver.word[1]$_DFF_P_/D``    ``rxa_word[321]``
+7.2   west ports  ``group_a.lanes[5].receiver.word[40]$_DFF_P_/D``   ``rxa_word[360]``
+7.5   west ports  ``group_a.lanes[5].receiver.word[49]$_DFF_P_/D``   ``rxa_word[369]``
+7.6   west ports  ``group_a.lanes[5].receiver.word[48]$_DFF_P_/D``   ``rxa_word[368]``
=====  ==========  =================================================  =================

In ``shift`` every clock runs at 100 MHz, so only the crossing bounds, which stay
at 1 ns, keep a setup margin of the same size as in ``func``. Hold does not
depend on the period, and both modes give the same hold margins.

What limits each class
----------------------

The limiting paths were read in the run's ``setup.rpt`` and ``hold.rpt`` where
they appear there, and otherwise in a read-back of the layout (see below). Margins
are the run's own, in ``func``.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS
     - Hold at FF
   * - scan
     - +270.5 ps, ``result_latency[4]`` of lane a7 through one buffer and the output buffer to ``scan_out[3]``, against the 400 ps output budget
     - +6.3 ps, ``scan_in[3]`` through its input buffer alone to the first flop of its chain, with a minimum input delay of 0 at the mean register arrival and this flop clocked about 10 ps after the mean
   * - crossing bounds
     - +201.5 ps, ``result_latency[0]`` of lane a4 (``clk_rxa``) through the FIFO's lane multiplexer and its 8-bit ``target - latency`` subtract to ``queue.word[20]``, within the 1 ns bound
     - none, the crossings have no hold check
   * - west ports
     - +378.1 ps, the 400 ps input delay, the input buffer and two hold buffers
     - +6.8 ps, ``rxa_word[321]`` through the input buffer and one hold buffer into lane a5, with a minimum input delay of 0 and the capturing flop about 9 ps after the mean arrival
   * - east ports
     - +143.4 ps, ``east_flags[1]`` of slot 1 through an inverter and the output buffer, against the 550 ps output delay
     - +13.7 ps, ``east_done[11]`` through the input buffer, the reset gate and two hold buffers
   * - north ports
     - +315.4 ps, ``tx_parity`` through an inverter and the output buffer, against the 450 ps output delay
     - +12.6 ps, ``cfg_req`` through its input buffer
   * - schedule read
     - +305.8 ps (estimate), a host schedule write decoded from ``register_file.select[0]`` to ``we_in`` of bank 0, against the RAM's 50 ps setup. Cycle A (``step_index`` to ``addr_in``) has 474 ps in the read-back.
     - +65.8 ps (estimate), ``access_wdata[25]`` to ``wd_in[25]`` of bank 0, against the RAM's 50 ps hold
   * - barrier loop
     - +194.0 ps, ``active_bank`` to ``flag[31]``. The bank select reaches the mask multiplexer through a BUFx2 with 24 loads, after the RAM data, and the path goes on through the mask reduce and the release fan-out to every flag.
     - +29.5 ps, the arm value ``arm_registered[1]`` into ``swap_at[1]``
   * - lane read
     - +119.0 ps, the window check of lane a7 (``write_pointer + delay + ~local_time`` in 24 bits and the compare) to ``in_window_read``. The read address subtract has +145.4 ps (estimate), from ``group_b.delay[16]`` to ``raddr_in[6]`` of lane b2, whose last full adder (FAx1) drives the RAM pin with a 231 ps stage in the read-back.
     - +34.4 ps, ``in_window_read`` to ``window_error``. The read address has +40.9 ps (estimate) and the RAM data +133.3 ps (estimate).
   * - lane write
     - +109.2 ps, the receive time of group B, where ``sample == previous_sample + 1`` runs through a chain of ten OR gates to ``rx_time[17]``. The buffer write data has +448.1 ps (estimate).
     - +12.7 ps (estimate), ``stored[25]`` of lane b1 through one inverter to ``wdata_in[25]``, against the RAM's 50 ps hold, with the ``lane_write`` offset at only 21 to 38 ps
   * - register file and port
     - +26.1 ps, the read multiplexer from the decoded ``select[3]`` to ``read_early[0]``, 28 cells deep (lines below)
     - +32.6 ps, ``target[0]`` into itself through its enable multiplexer
   * - latency FIFO
     - +97.8 ps, the lane pick ``result_taken[5]`` (22 loads) through the lane multiplexer and the 8-bit subtract to ``queue.word[20]``
     - +30.4 ps, stage 1 to stage 2 of the read pointer synchronizer
   * - steering crossbar
     - +154.7 ps, ``xbar_select[31]``, whose SDFHx1 drives 12 fF with a 168 ps stage in the read-back, then two buffers of 33 and 28 loads into the 16-to-1 multiplexer of slot 7
     - +25.2 ps, ``slot_data[40]`` to ``east_bits[40]`` of slot 9
   * - control, time base and resets
     - +132.9 ps, the Gray to binary decode of group B's write pointer, ``pointer_sync.stage2[23]`` through a chain of 16 cells, mostly XOR, to ``write_pointer[2]``
     - +20.6 ps, ``meta_n`` to ``sync_n`` of the group A reset synchronizer

The worst path of the run, from ``setup.rpt`` of ``func`` at SS (ns):

.. code-block:: text

   Startpoint: register_file.select[3]$_SDFFE_PP0P_
   Endpoint: register_file.read_early[0]$_SDFF_PP0_
                       0.0317    0.0017    0.2360 ^ register_file.select[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.7322    0.0350    0.0712    0.3072 ^ register_file.select[3]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        ...  27 cells of the read multiplexer
        1    0.5576    0.0208    0.0157    1.1396 ^ _40566_/Y (AOI21x1_ASAP7_75t_L)
                                           1.1396   data arrival time
                       0.0266    0.0007    1.1982 ^ register_file.read_early[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0300    1.1682   clock uncertainty
                                 0.0306    1.1988   clock reconvergence pessimism
                                -0.0331    1.1657   library setup time
                                           0.0261   slack (MET)

No class is within 10 ps of failing setup or 3 ps of failing hold, so no change
is proposed. The closest are the register read multiplexer at +26.1 ps and the
hold of the scan and west lane inputs at +6.3 and +6.8 ps, which the minimum
input delay of 0 at the mean arrival bounds.

RAM views
---------

Every row of the schedule read class starts or ends at a schedule RAM pin, so all
its margins are estimates. The lane write hold margin and the lane read address
and data margins are estimates too. The worst lane read, lane write and barrier
loop setup paths do not touch a RAM. The barrier loop's cycle B starts at the
schedule RAM output, but at SS every barrier endpoint has a worse path from
``active_bank``, and the tables keep only that one. The read-back gives 208.6 ps
from the RAM output to ``flag[31]`` against 182.8 ps for the ``active_bank``
path, so a RAM access about 26 ps slower than its derated typical view would make
cycle B the limit of the class.

Read-back and what was not checked
----------------------------------

The tables keep only the worst path of each endpoint and path group, and the
reports only five paths of each group, so the paths behind them were read again
in an openroad session on ``build/layout/final.def`` with the SPEF of each corner
in ``build/layout``, the committed SDC, propagated clocks and the kit's SS and FF
libraries, at two threads. The open timer cannot read ``build/flow/final.odb``,
which the router writes in a newer database schema, so the session read the DEF.
The session script and its logs stay in ``build/paths``. Its main commands were:

.. code-block:: text

   read_def build/layout/final.def
   set ::clock_tree_built 1
   read_sdc constraints/func.sdc
   set_propagated_clock [all_clocks]
   read_spef build/layout/link_sync_ss.spef
   report_checks -path_delay max -through [get_pins barrier.banks*.ram.ram/rd_out*] -to [get_pins barrier.flag*/D]
   report_checks -path_delay max -from [get_pins barrier.step_index*/CLK] -to [get_pins barrier.banks*.ram.ram/addr_in*]

The read-back uses the flow's parasitics, not those that sign-off extracts. On
the worst path it gives +21.4 ps against the run's +26.1 ps, and other class
limits differ by up to 15 ps, so its figures locate the limiting stages and
compare paths within one session, and are not sign-off figures. Only ``func`` was
read back. The TT tables, hold at SS and setup at FF were not read by the script,
although sign-off checks them. A path that is not the worst into its endpoint is
classified only where a read-back names it, as for the barrier loop above.
