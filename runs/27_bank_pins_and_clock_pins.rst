27 Deeper bank pins, delayed bank clock pins and the tree's setup margin
========================================================================

The bank of commit 7b91018 laid out and signed off in a trial folder with 8
threads, and six top trials on it, judged on their global routes (3 threads
each) or routed (8 threads). The top's placement repeats exactly at 3 and 8
threads: the trials' clock arrivals after the tree agree to the tenth of a
picosecond.

Bank pins
---------

Run 26's six router violations were top wire ends 7 nm beyond 84 nm deep M5
pins of the north banks, into their blockage. The bank's pins on the spine
edge (M3 and M5) are now 0.2 um deep (commit 7b91018). The bank's route is
still clean, and its own timing moved a little:

=========================================  ==========  ==========
Bank figure                                run 24      run 27
=========================================  ==========  ==========
router violations                          0           0
setup at SS, flow's extraction (ps)        +25.1       +10.3
hold at FF, flow's extraction (ps)         +16.0       +15.7
setup at SS, sign-off (ps)                 +32.9       +15.9
hold, sign-off (ps)                        +15.1       +15.5
sign-off                                   PASS, 29    PASS, 28
=========================================  ==========  ==========

::

  SIGNOFF PASS dmem_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a trial folder, as in run 25. The bank
was built again by the flows of the later commits, whose shared scripts
changed: its routed DEF, netlist and SS view came out identical by hash, at
3 threads and at 8.

Bank clock pins
---------------

Flat timing of run 26 failed hold on the slot inputs (slot0_wdata[234] to
its capture register, -11.3 ps at FF). The port budgets refer to the mean
clock arrival at the registers, and the banks' 29,960 registers were clocked
earlier than the top's 10,871 (late arrivals with both levels' wires):

==========  ==============  ===============  ==================  ==============
Corner      top registers   bank registers   capture registers   bank clock pins
==========  ==============  ===============  ==================  ==============
SS          571.7 ps        544.6 ps         551.6 ps            288.6 ps
FF          363.4 ps        341.7 ps         350.9 ps            188.3 ps
==========  ==============  ===============  ==================  ==============

So the mean over all registers fell below the capture registers. The tree
builder had put each bank's clock pin where the view's insertion delay
(246.6 ps at SS) leaves the bank's registers 27 ps before the top's mean.
After the tree, buffers now go in front of each bank's clock pin until its
arrival plus that insertion delay meets the mean of the top's registers
(commit e378309): one BUFx4 each, and then

::

  clock: u_bank0/clk at 323.9 ps after 1 buffers, its registers +5.0 ps from the top's mean of 565.6 ps
  clock: u_bank3/clk at 317.5 ps after 1 buffers, its registers -1.5 ps from the top's mean of 565.6 ps
  clock: u_bank6/clk at 329.1 ps after 1 buffers, its registers +10.2 ps from the top's mean of 565.6 ps

Global routes
-------------

Each trial below starts from the same placement; setup and hold are at the
end of the global route stage, after its slew and hold repair.

==========================================  ========  ========  ========  ========  ============
Trial                                       setup     setup     hold      overflow  hold buffers
                                            at tree   on routes on routes (tracks)
                                            (ps)      (ps)      (ps)
==========================================  ========  ========  ========  ========  ============
as run 26                                   +6.2      -312.6    -12.0     1,560     7,422
tree setup margin 100 ps                    +3.4      -131.2    -6.7      5,803     7,371
margin 60 ps, core box at 0.50              +8.0      -207.4    +1.7      1,778     7,087
bank clock pins delayed                     +4.5      -209.7    -11.1     1,598     5,672
delayed, margin 60 ps                       +0.8      -200.4    -11.9     5,790     stopped
delayed, margin 100 ps                      +1.9      -103.1    -9.4      1,807     6,221
==========================================  ========  ========  ========  ========  ============

With the new bank the worst paths on the global routes of the first trial
are crossings into the east banks (``u_bank6/enq_index[9]`` -263.0 ps,
``scan_out[31]`` -214.6 ps) and the arbitration core's bookkeeping
(``u_arbiter.g_bank[2].u_book.entry_wait[60]`` -123.8 ps). Delaying the bank
clock pins helps the crossings into the banks and takes 1,750 hold buffers
off. The overflow of 5,800 tracks in two trials, with 1,500 gcell edges
short of tracks, is the global router's, not the margin's: the trial at
100 ps with delayed pins came out at 1,807.

Routes
------

Two trials were routed with both router calls. The one with delayed pins
and a 100 ps margin was routed first. Its repair filled
the arbitration core's box, and the router left 1,585 violations after its
first call and 2,070 after the second, all in the west strip between
y = 120 and 180 um, against 442 and 6 in run 26. The margin went back to
10 ps (commit 483e056), and setup is left to the ECO stage's sizing on the
extracted route (commit 7533fe9), which run 28 narrowed to threshold swaps.

The trial with delayed pins and the 10 ps margin of commit 483e056 was
routed as well. Its global routes are those of the fourth trial above, and
its router went the same way as the other:

::

  [WARNING DRT-9910] 1483 violations are left after 8 rounds; this call does not close the route.
  route: 1483 violations left, routing again from these wires
  [WARNING DRT-9910] 1576 violations are left after 6 rounds; this call does not close the route.
  [INFO DRT-9984] Why: the count falls too slowly to reach 0 (1475 to 1478 in 16 passes). Cure: more room
    at the places above: a lower density or more padding, a larger die, or more layers.

Of the 1,576 violations, 1,564 lie in the west strip between x = 0 and 60 um
and y = 110 and 190 um, inside and beside the arbitration core's box, which
holds the same 3,037 um2 of cells in the same 28.7 x 192.3 um as in run 25.
End-of-line rules make up most of them (660 end-of-line keep-out, 283
end-of-line spacing, 255 shorts, 246 cut spacing). The other 12 include five
end-of-line and corner markers at x = 155.6 and 157.7 um on the north banks'
spine edge, where run 26 had its shorts: the deeper pins changed their kind
there, not their number. The route of run 26 came from the same box, with
the bank pins 84 nm deep and no delay buffers at the banks' clock pins. The
placement inside the box moved with the new pin shapes (the first trial's
global routes already read -312.6 ps against run 26's -110.4 ps), and the
router went from 6 violations to over 1,500 with no change inside the box.
The box routes only at the edge of its capacity, so its density, not the
router's settings, is the next thing to change.

Two changes to the west strip were tried against this. With the core's box
at 0.50 utilization (211.5 um tall) the global routes overflowed by 5,552
tracks after repair and the router's first call stood at 1,671 violations
after seven passes, no better, and was stopped. With the slot capture
registers fenced east of the box beside the store copies that they feed,
the global routes overflowed by 6,475 tracks at the strip's east edge
(x = 40 to 60 um), against 1,598, and setup read -259.7 ps, so that trial
went no further. Neither change was kept.

The global router sees no overflow inside the box while the detailed router
fails there, so the box's demand was measured by taking capacity off M2 to
M5 inside it on the global routes (``set_global_routing_region_adjustment``
over the box, not kept):

==================================  ================  ============
Box, capacity taken off M2 to M5    overflow          setup on
                                    (tracks)          the routes
==================================  ================  ============
0.55, none (as routed above)        1,598             -209.7 ps
0.55, 35%                           46,898            -181.2 ps
0.55, 20%                           15,857            -217.7 ps
0.45, 20%                           20,362            -209.3 ps
==================================  ================  ============

So the wires of the box and those crossing it fill some 80 to 90% of M2 to
M5 there, more than the detailed router finishes among cells this dense,
and a taller box at 0.45 did not lower that share on the global routes.
Through the cut at x = 20 um the crossing nets use about a quarter of the
horizontal tracks of M2, M4 and M6 (405 to 457 nets in each 30 um band
against 1,863 tracks, counted from the placed pins), so the demand comes
mostly from the box's own pins and short wires. Why the taller box does not
relieve it is not yet known; the next pass must find it before the box
changes again.

Neither route could be extracted (``RCX-0577``), so the ECO stage passed
them on unchanged, flat timing was not run, and no sign-off of the top was
made in this run.

Not done
--------

The flat timing of the delayed bank clock pins, and the ECO stage's sizing
on an extracted route, are untried: both need a clean route. The deeper
pins and the delayed clock pins were taken back (commit 854c752), so that
the flow builds run 26's route again (run 28).
