21 Top with leaf-by-leaf chains, padding of missed ends only, and no setup path from the scan inputs
=====================================================================================================

``make gds-top route-top`` with 8 threads on the flow of commit ef3c8c1 (in a
trial folder): the chains restitched leaf by leaf after the tree, hold
padding of the ends that miss only, setup from ``scan_in`` false in the
functional and BIST modes, 1.7 um M8 and M9 straps, and the router stopped
after eight passes. The banks are those of run 16. Five trials went from
this run's tree stage to the global routes after repair
(``make global-route-top``) to find why its setup repair did not hold.

Hold buffers and routes
-----------------------

=============================================  ==========  ==========  ==========
Figure                                         run 18      run 19      run 21
=============================================  ==========  ==========  ==========
hold buffers, tree stage                       7,166       7,688       3,105
hold buffers in the routed layout              11,619      18,919      4,829
cells in the routed layout                     88,999      94,653      80,503
``load_slew`` buffers (slew repair on routes)  7,611       7,504       6,831
global overflow before repair, tracks          14,420      11,652      14,309
router violations after eight passes           4,229       3,196       3,549
=============================================  ==========  ==========  ==========

The hold buffers fell to 42% of run 18's and a quarter of run 19's, and the
layout holds 8,500 fewer cells. The tree stage found 2,903 ends to pad
against 6,761 in run 18; the rest come from the ports and from the slot
capture registers (run 20). The router's count after eight passes stayed
where it was: the hot spots are where they were, at the west strip's side of
the spine and in the channel beside column 1 at y = 40 to 80 um.

Setup on the global routes
--------------------------

With the scan inputs' setup false, the setup repair on the global routes no
longer stopped early on ``scan_in[30]``. It reached -67.7 ps, then mended the
holds that the global routes had moved (-32.4 ps at FF before it started),
reached its cap of hold buffers (``RSZ-0508``), and was taken back whole,
since hold ended worse than it found it (``RSZ-9930``). The same happened in
run 19. The trials, each from this run's tree stage:

==================================================  ===========  ==============  ============
Global routes after repair                          setup (ps)   setup repair    hold buffers
==================================================  ===========  ==============  ============
as run 21                                           -308.3       taken back      4,829
setup repair told to pad missed holds only          -308.3       taken back      4,829
setup repair keeping every cell in place            -308.3       taken back      4,829
hold repaired before setup                          n/a          taken back      not kept
higher cap of hold buffers (50%)                    -308.3       taken back      4,829
setup repair by buffering alone                     -309.3       taken back      4,829
no setup repair on the global routes                -289.5       none            4,829
==================================================  ===========  ==============  ============

The first option is taken and has no effect with ``-setup`` (``LPN-0003``).
Repairing hold first took 1,729 buffers; the setup repair then reached
-91.1 ps and placed 10,248 more hold buffers in its own passes before it was
taken back, and that trial's database was not kept. The top now
leaves setup to the tree stage and the ECO stage on the route's extraction
(commit ae46049).

The routed layout reads -291.6 ps at SS on the global routes (the route
could not be extracted, RCX-0577), on the return chain from bank 6's return
registers through the four merges to the DMA response entries in the west
strip:

::

  Startpoint: u_return.g_bank[6].dest[0]$_DFF_P_
  Endpoint: u_return.g_entry[2].data[45]$_DFF_P_
   648.3  648.3   clock network delay (propagated)
  ...
   178.5 1235.2 v u_return.g_column[2].u_merge._0870_/Y (AO221x2_ASAP7_75t_L)
   ...
   525.7 1636.7   clock network delay (propagated)
          -291.6   slack (VIOLATED)

The launching return register is clocked 123 ps after the capturing entry,
and each merge hop takes 80 to 180 ps. In run 18 the repair on the global
routes held, and the sign-off read -77.0 ps on that layout.

Not done
--------

The layout was not signed off. On its final netlists the leaf-by-leaf chains
pass the chain trace and the shift simulation (``make check-scan-top``:
``SCAN_SHIFT: PASS, 48 chains, 2190 shifts``), and ``make
check-scan-inputs`` passes. Its placed chains passed the floorplan check only
after the check learned to pass through clock inverters (commit 09b7cbd).
