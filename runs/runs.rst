Runs
====

Every run below was made by ``make`` with 8 threads, from the commit its
record names. Timing is at the SS corner (0.63 V, 100 C) with 5% derates on cells
and nets, 35 ps setup and 10 ps hold uncertainty, placement parasitics and
ideal clocks up to placement; run 04 reads extracted parasitics with the
clock tree built.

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

   * - 05 bank sign-off
     - bank
     - sign-off, 25 of 27 checks
     - +5.6
     - 0
     - -3.3 (shift, FF)
     - n/a
     - 0
     - 11,544 um2 core
   * - 04 bank routing
     - bank
     - detailed route, GDS
     - 0 (+1.1 at SS, func; +32.3 before the bist_en buffer)
     - 0
     - +5.9 at SS, +0.9 at FF
     - 994 tracks over reduced capacity, none over full
     - 0
     - 26,990 instances, 59%
   * - 06 bank second route
     - bank
     - detailed route, GDS, views
     - 0 (+30.7 at SS, func)
     - 0
     - +4.9 at SS, +0.8 at FF
     - 627 tracks over reduced capacity, none over full
     - 0
     - 25,497 cells and macros, 59%
   * - 07 top route
     - top
     - detailed route, GDS
     - -335.6 on global routes (not extracted)
     - -157,829
     - -17.1 on global routes
     - 211,163 tracks
     - 849,949 router violations
     - 360.45 x 363.42 um die, 87,999 cells and macros
   * - 08 bank sign-off
     - bank
     - sign-off PASS, 27 checks
     - +32.6
     - 0
     - +0.13 (FF)
     - n/a
     - 0
     - 11,544 um2 core, 26.8 mW
   * - 09 top sign-off
     - top
     - sign-off, stopped in its DRC; 11 checks pass
     - -216.8 (sign-off's extraction of a layout with shorts)
     - n/a
     - -7.7 (FF)
     - n/a
     - 390,254 markers in 167 of 274 windows
     - IR 6.9% (VDD), 7.1% (VSS)

   * - 10 bank side pins
     - bank
     - sign-off PASS, 27 checks
     - +18.9
     - 0
     - +0.85 (FF)
     - n/a
     - 0
     - 11,544 um2 core, 26.9 mW
   * - 11 top floorplan
     - top
     - global route trials on the placed top
     - met after placement
     - 0
     - n/a
     - 211,163 to 3,153 tracks (reserves of run 07); 48,021 with 0.1 and 0.15
     - not run
     - 365.90 x 363.42 um die, 41,768 cells synthesized
   * - 12 top route
     - top
     - detailed route, GDS
     - -105.9 on global routes (not extracted)
     - -1,590
     - +2.5 on global routes
     - 30,323 tracks
     - 21,201 router violations
     - 109,332 instances
   * - 13 top sign-off
     - top
     - whole sign-off to its end, SIGNOFF FAIL, 19 checks pass
     - -87.4 (sign-off's extraction)
     - -200.9
     - -2.6 (FF)
     - n/a
     - 3,304 judged markers in 274 windows
     - IR 7.26% (VDD), 7.31% (VSS)

   * - 14 top buffers, clock, merges
     - top
     - trials at the tree and global routes; a route stopped in its third pass
     - -621 on global routes
     - n/a
     - n/a
     - 200 to 31,134 tracks (trials)
     - 276,965 router violations, rising
     - 80,342 instances after the tree
   * - 15 top, fenced merges
     - top
     - detailed route (time limit), GDS
     - -729.4 on global routes; -21.3 on placement estimates
     - n/a
     - +4.9 on global routes
     - 11,341 tracks
     - 2,326 router violations
     - 92,349 instances
   * - 16 bank sign-off
     - bank
     - whole sign-off, SIGNOFF PASS, 28 checks
     - +32.9 (sign-off)
     - 0
     - +15.1 (FF)
     - 0
     - 0 judged markers
     - 3,659 um2 cells, IR 0.14%

   * - 17 top sign-off
     - top
     - whole sign-off on the layout of run 15
     - -624.1 (sign-off's extraction)
     - -194,700
     - met (FF)
     - n/a
     - 719 judged markers in 274 windows; LVS 329 shorts, 2 opens
     - IR 3.73% (VDD), 3.69% (VSS)
   * - 18 top, chain drivers
     - top
     - detailed route (time limit), GDS; sign-off's slack and slew only
     - -135.8 and -77.0 (sign-off's extraction)
     - -4,497 and -532
     - +2.7 and +0.45
     - 11,878 and 15,503 tracks
     - 1,632 and 4,118 router violations
     - 95,576 and 88,999 instances
   * - 19 release 1.0
     - both
     - ``make signoff`` from a clean checkout of 4c0f531
     - bank +32.9 (sign-off); top not timed (its SPEF refused)
     - n/a
     - bank +15.1 (FF)
     - 11,652 tracks before repair
     - bank SIGNOFF PASS; top 3,388 router violations, 528 judged markers, LVS 430 shorts, 163 opens
     - 94,653 instances, 18,919 hold buffers
   * - 20 top hold buffers
     - top
     - detailed route and global-route trials
     - -159.9 (global routes)
     - -10,453
     - -3.2 (global routes)
     - 7,010 hold buffers in the best trial
     - 4,007 router violations
     - 89,618 instances
   * - 21 top, leaf-by-leaf chains
     - top
     - detailed route (eight passes), GDS, global-route trials
     - -291.6 (global routes)
     - n/a
     - +2.4 (global routes)
     - 14,309 tracks before repair
     - 3,549 router violations
     - 80,503 instances, 4,829 hold buffers
   * - 22 top grid
     - top
     - three grids routed; sign-off's slack, slew and IR on one
     - -219.9 (sign-off's extraction, M7 every 5.4 um); -281.5 (global routes, grid as built)
     - -67,780
     - -1.6 (FF)
     - 13,891 tracks before repair (grid as built)
     - 12,304, 7,976 and 4,723 router violations
     - 80,312 instances, 4,712 hold buffers (grid as built)
   * - 23 top bit slices
     - top
     - global-route trials, three routed
     - -317 (global routes, density 0.45)
     - n/a
     - n/a
     - 2,160 tracks before repair (density 0.45)
     - 1,362 router violations (density 0.45)
     - 6,344 hold buffers (density 0.45)
   * - 24 sign-off of the bit slices
     - both
     - GDS at both levels, whole sign-off of each, own checks
     - -171.5 (sign-off's extraction)
     - -18,380
     - -0.1 (FF)
     - 3,001 tracks before repair
     - 2,579 router violations
     - 82,674 instances, 6,491 hold buffers
   * - 25 top arbitration core
     - top
     - GDS, own checks, whole sign-off of the top
     - -127.9 (global routes)
     - -4,370 (global routes)
     - -3.2 (global routes, after repair)
     - 1,909 tracks before repair
     - 442 router violations
     - 79,841 instances, 5,614 hold buffers
   * - 26 top second route
     - top
     - detailed route in two calls, extraction, ECO taken back
     - -132.7 (flow's extraction)
     - -1,937
     - -0.7 (flow's extraction)
     - 1,909 tracks before repair
     - 6 router violations
     - 79,841 instances, 5,614 hold buffers
   * - 27 bank pins, clock pins
     - bank
     - sign-off
     - +15.9 (sign-off)
     - 0
     - +15.5 (sign-off)
     - n/a
     - 0 router violations
     - 16,803 cells
   * - 27 bank pins, clock pins
     - top
     - global route (ten trials), two routed
     - -103.1 to -312.6 (global routes)
     - n/a
     - -15.4 to +1.7
     - 1,560 to 46,898 tracks
     - 1,576 and 2,070 router violations (routed trials)
     - 5,621 to 7,422 hold buffers
   * - 28 threshold swaps
     - top
     - sign-off of run 26's route, ECO by threshold swaps, sign-off's timing after them
     - -22.6 (sign-off)
     - -399
     - met (sign-off)
     - as run 25
     - 6 router violations, DRC and LVS pass
     - 31 cells swapped to SLVT
   * - 29 arbitration and reset repairs
     - bank
     - sign-off, layout rebuilt identical
     - +32.9 (sign-off, as run 16)
     - 0
     - +15.1 (sign-off)
     - n/a
     - 0 router violations
     - 27,183 cells in the final netlist, 12.0% SLVT
   * - 29 arbitration and reset repairs
     - top
     - sign-off of trial 29c (five trials)
     - -114.3 (sign-off)
     - -17,620
     - -4.5 (sign-off)
     - tightest global-route edge 145%
     - 1,181 router markers and one open (sign-off); 282 judged DRC markers, 130 LVS shorts
     - 66,134 cells in the final netlist, 8.2% SLVT; 2,033 hold buffers
   * - 30 top routed clean
     - bank
     - sign-off, layout rebuilt identical
     - +32.9 (sign-off, as run 16)
     - 0
     - +15.1 (sign-off)
     - n/a
     - 0 router violations
     - 27,183 cells in the final netlist, 12.0% SLVT
   * - 30 top routed clean
     - top
     - sign-off of layout 30g (eight trials)
     - +8.7 (sign-off)
     - 0
     - +4.3 (sign-off)
     - tightest global-route area 136%
     - 0 router violations; DRC, LVS and routing pass (sign-off)
     - 65,395 cells in the final netlist, 14.4% SLVT; 2,374 hold buffers
   * - 31 core reset gating
     - bank
     - sign-off, layout unchanged
     - +32.9 (sign-off, as run 16)
     - 0
     - +15.1 (sign-off)
     - n/a
     - 0 router violations
     - 27,183 cells in the final netlist, 12.0% SLVT
   * - 31 core reset gating
     - top
     - sign-off of layout 31e (five layouts)
     - +10.9 (sign-off); -7.5 flat (BIST)
     - 0
     - +4.5 (sign-off)
     - n/a
     - 0 router violations; DRC, LVS and routing pass (sign-off); 626 and 219 on layouts 31a and 31d
     - 68,511 cells in the final netlist, 16.1% SLVT; IR 2.20% and 2.03%
   * - 32 flat timing in the ECO passes
     - top
     - ECO stage again on run 31's route, flat timing, own checks and whole sign-off (FAIL on ir and levels)
     - +18.7 flat (func and BIST); +23.0 (sign-off)
     - 0
     - +5.2 flat; +4.5 (sign-off)
     - n/a
     - 0 router violations
     - 68,513 cells in the final netlist, 16.1% SLVT

Records
-------

- ``01_first_synthesis.rst``: cell counts and the choice of ``WQ_DEPTH``.
- ``02_bank_placement.rst``: the bank placed at 900 MHz.
- ``03_top_placement.rst``: the top placed with the eight banks.
- ``04_bank_route.rst``: the bank's clock tree, routing and GDS.
- ``05_bank_signoff.rst``: the bank's first whole sign-off run.
- ``06_bank_second_route.rst``: the bank laid out again with its port buffers
  kept and ``bist_en`` delayed, and its views from the routed bank.
- ``07_top_route.rst``: the top's clock tree and routing, which does not close,
  and the count of wires across the die that explains it.
- ``08_bank_signoff.rst``: the bank's passing sign-off, with its IR maps.
- ``09_top_signoff.rst``: the top's first whole sign-off, flat timing and the
  project's own checks on the final netlists.
- ``10_bank_side_pins.rst``: the bank with its data pins on its side edges,
  and its passing sign-off.
- ``11_top_floorplan.rst``: the global-route trials that decided the top's
  floorplan.
- ``12_top_route.rst``: the top's clock tree and routing on that floorplan.
- ``13_top_signoff.rst``: the top's second whole sign-off run and the
  project's own checks on the final netlists.
- ``14_top_buffers_and_merges.rst``: trials that took the crosstalk cure off,
  allowed the kit's hold buffers and fenced the merges, and a stopped route.
- ``15_top_fenced_merges.rst``: the top routed with fenced merges and the
  denser grid.
- ``16_bank_signoff.rst``: the bank with the S5 fix and the ECO stage, signed
  off.
- ``17_top_signoff.rst``: the top's whole sign-off on the fenced merges,
  flat timing and the project's own checks on the final netlists.
- ``18_top_chain_drivers.rst``: routes with drivers for the return chain and
  slew repair on the global routes.
- ``19_release_1_0.rst``: release 1.0, ``make signoff`` from a clean checkout.
- ``20_top_hold_buffers.rst``: where the top's hold buffers come from, the
  scan chains leaf by leaf, and padding of missed ends only.
- ``21_top_leaf_chains.rst``: the top routed with those changes and the scan
  inputs' false path, and the setup repair on the global routes taken back.
- ``22_top_grid.rst``: why the flow's IR map read a third of the sign-off's,
  the grid study, and three grids laid out.
- ``23_top_bit_slices.rst``: the return chains and store buses placed by bit
  slice, the return pins in two bands, and the west strip's crossing.
- ``24_top_signoff.rst``: ``make signoff`` on the bit-sliced top, where the
  store buses leave the west strip, and the return registers held through the
  wire length pass.
- ``25_top_arbitration_core.rst``: the arbitration core in its own box at the
  spine's height.
- ``26_top_second_route.rst``: a second router call from the first call's
  wires, the first top route the flow extracts, and the ECO stage's guard.
- ``27_bank_pins_and_clock_pins.rst``: deeper bank pins on the spine edge,
  the banks' clock pins delayed to the top registers' mean, and the tree's
  setup margin.
- ``28_top_threshold_eco.rst``: the sign-off of run 26's route, and the ECO
  stage's threshold swaps on it.
- ``29_reset_and_arbitration_repairs.rst``: both levels laid out after the
  arbitration and reset repairs, five top trials, the route kept from the
  router's first call and finished, and the sign-off of both levels.
- ``30_top_route_closed.rst``: the west strip's crossing and the overlapping
  regions behind run 29's violations, the arbitration core's box 20 um clear
  of the banks, the spine's M5 straps short of the banks, the ECO stage's
  rounds on the route, and the sign-off of both levels.
- ``31_core_reset_gating.rst``: the short core reset pulse and the gating's
  own reset chain, the port gates kept whole, the router's further call, the
  blockage in front of the west pins, the ECO passes at one corner, and the
  sign-off of both levels.
- ``32_flat_aware_eco.rst``: why flat timing and the timing with the banks'
  views differed on the top's own paths, the ECO passes that time the top as
  flat timing does, and the top laid out again from run 31's route.
