Runs
====

One row per run that reached a stage worth recording. Slacks are at SS for setup
and FF for hold, in ns, from the flow's own timing unless the row names the
sign-off command. Figures that rest on the typical-only RAM views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
