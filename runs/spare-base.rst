Spare base of release 1.3
=========================

The spare stage reads the routed release 1.2 database, takes the fill out, places
the 78 groups of ``doc/plan.rst`` (Release 1.3) in the free sites with every
release cell locked, routes their tie nets and puts the fill back
(``flow/spares.tcl``). The groups come from ``flow/spare_groups.tcl``, which reads
the same database and writes 46 groups along the data flow, 31 on the 20 um grid
and one of its own, with the farthest register 19.4 um from a group centre.

First try: no free site
-----------------------

The first run of the stage locked every placed instance and then removed the
fill. The fill was locked too and stayed, so the legaliser saw the core 87% full
of fixed cells and found no site for any of the 1,638 new cells. The stage now
removes the fill before it locks the release cells.

Stage run
---------

With the fill out, the core holds 12,601.8 um2 of fixed cells, 52.2% of it, and
the legaliser placed every new cell. 74 cells moved over more than one row, the
farthest 8.3 um from its place ahead of legalisation, and the farthest cell lies
6.6 um from its group's centre by its origin. The route of the tie nets started
with 333 violations, 332 of them on M2, and ended with none after five passes in
4 s. The fill put back 60,941 cells, 935 fewer than release 1.2 has. Two builds of
the stage, with the same inputs, gave the same layout (``final.def`` sha256
``f19d5887``).

The wiring against release 1.2, from ``scripts/wire_compare.py``::

    nets touched: 399 (234 added, 0 removed)
    layers changed: M1 (250 nets), M2 (396 nets), M3 (397 nets), M4 (265 nets),
      M5 (8 nets), M6 (3 nets), V1 (250 nets), V2 (394 nets), V3 (265 nets),
      V4 (7 nets), V5 (3 nets)
    supply wiring: unchanged

The 234 added nets are the tie nets. The router moved the wires of 165 release
nets, none of whose pins changed, 160 of them on M4 and below. Five of them are
clock leaf nets, whose sinks and drivers are unchanged.

Census
------

The first census of the stage's layout failed its reach check on 13 of the 15
kinds. It held every register to 20 um of a spare of each kind, and the
legaliser had spread each group's cells up to about 7 um round the centre that
the groups script had held to 20 um, so the farthest inverter lay 21.71 um from a
register. The plan was corrected: every register lies within 20 um of a complete
group's centre, every cell within 8 um of its centre (``spare_spread``), and the
distance to each kind is reported with the bound of both. The census now passes
(``make spare-census``)::

    spare area 2.94% of 7112.31 um2 of standard cells, 78 groups, 8477 registers, reach limit 20 um
    register to a complete group's centre: largest 19.39 um, p95 13.99 um
    cell to its group's centre: largest 7.10 um, limit 8 um
    SPARE CENSUS PASS

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Farthest register (um)
     - 95th percentile (um)
   * - inverter
     - 156
     - 6.82
     - 21.71
     - 13.99
   * - buffer
     - 156
     - 11.37
     - 21.55
     - 13.88
   * - NAND2, NOR2
     - 78, 78
     - 6.82, 6.82
     - 20.87, 20.76
     - 14.07, 13.90
   * - NAND3, NOR3
     - 78, 78
     - 12.51, 12.51
     - 20.03, 20.03
     - 14.04, 13.93
   * - AOI21, OAI21
     - 78, 78
     - 9.10, 9.10
     - 19.79, 20.01
     - 14.09, 14.34
   * - AOI22, OAI22
     - 78, 78
     - 11.37, 11.37
     - 20.66, 21.20
     - 14.34, 14.28
   * - XOR2, XNOR2
     - 78, 78
     - 13.65, 13.65
     - 21.68, 21.30
     - 14.45, 14.39
   * - multiplexer (AO22)
     - 78
     - 10.24
     - 20.74
     - 14.09
   * - AND2
     - 78
     - 6.82
     - 21.41
     - 14.12
   * - flop
     - 156
     - 56.86
     - 19.71
     - 13.18
   * - tie
     - 234
     - 10.24
     -
     -

``make spare-census-negative`` runs the census on three faulty copies of the
layout, and each fails with its own line::

    fault: ties: spare_barrier_inv_0/A is on spare_crossbar_0_low_0, not driven by a tie of group barrier, ...
    fault: outputs: spare_barrier_and2_0/Y is on _00001_
    fault: groups: group barrier lacks spare_barrier_and2_0

Own checks
----------

The clock check and the scan shift simulation first failed on the spare base.
The clock check read the 156 spare flops as clock sinks without an arrival, and
the scan check found 156 scan flops on no chain. Both now take the spares' name
prefix (``CHECK_SPARES``): a spare flop with a tied clock is left out of the
sinks, and a spare may stay off the chains, while an unclocked register outside
the prefix and a spare on a chain still fail (commit ``675c3c4``). Every own
check of the grade then passed on the spare base:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock insertion at SS, ``clk_core``, ``clk_rxa``, ``clk_rxb``, ``clk_cfg``
     - 250.6, 149.8, 145.4 and 81.9 ps
   * - ``clk_core`` skew outside the groups, SS and FF
     - 22.0 and 20.8 ps
   * - clock trunks on M5 to M7
     - 97.6%
   * - hold buffers
     - 2,729 cells, 224.1 um2, 3.06% of cell area
   * - SLVT
     - 3,597 of 49,104 cells, 7.33%
   * - starting utilization, outline
     - 46.03%, 136.080 x 190.620 um
   * - scan shift through the 16 chains
     - pass
   * - X check of the patched RTL
     - pass
