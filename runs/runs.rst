Runs
====

Every run below was made by ``make`` from the commit it names, with 8
threads. Timing is at the SS corner (0.63 V, 100 C) with 5% derates on cells
and nets, 35 ps setup and 10 ps hold uncertainty, placement parasitics and
ideal clocks, since no clock tree is built yet. Overflow and DRC counts need a
global and a detailed route, which no run has reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - 01 first synthesis
     - bank
     - synthesis
     - 0 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 14,536 cells at ``WQ_DEPTH`` 4
   * - 01 first synthesis
     - top
     - synthesis
     - 0 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 34,991 cells, banks as black boxes
   * - 02 bank placement
     - bank
     - detailed placement
     - 0 (+29.8 func, +121.3 bist)
     - 0
     - +8.7
     - not run
     - not run
     - 67.0 x 172.3 um core, 54.4%, 16,827 cells synthesized
   * - 03 top placement
     - top
     - detailed placement
     - 0 (+11.6 func and bist)
     - 0
     - +8.9
     - not run
     - not run
     - 360.5 x 363.4 um die, 37,118 cells synthesized, 76,166 placed

Records
-------

- ``01_first_synthesis.rst``: cell counts and the choice of ``WQ_DEPTH``.
- ``02_bank_placement.rst``: the bank placed at 900 MHz.
- ``03_top_placement.rst``: the top placed with the eight banks.
