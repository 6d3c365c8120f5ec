23 Top with bit slices and return pin bands
==========================================

Trials from the flow of commit 0761c88 (the grid of run 22) onward, each in
a trial folder with 8 threads, judged on the global routes after repair
(``make global-route-top``) and, where those looked better, routed. The
banks are those of run 16.

Cause
-----

On run 22's built layout the router left 4,723 violations after six passes,
911 of them in one 20 um square of the channel between columns 1 and 2 at
y = 60 um, and the rest at the same height in the other channels and in the
west strip beside the spine. The placement showed why: each column's merge
stood at the two ends of its fence, 625 of column 0's gates between y = 40
and 80 um and 392 between 280 and 320 um, and almost none between. A merge
gate's two return registers lie anywhere along its bank pair's read data
pins, so wire length did not hold it to any height, and the chain gates of
all four columns gathered at the fence ends. Each column's 1,024 chain wires
then crossed the banks in two bands of 40 um, and the registers' wires ran
down the channels to them (the channels' vertical overflow of 652 tracks
in one 20 um square).

Fix
---

The global placement stage now holds cells at their bits' heights
(``flow/dmem/slices.tcl``, commit fc21e37):

- each return register beside its bank's read data pin;
- each merge gate on a lane of its port or DMA bit, found by tracing back
  from the return port and response registers; the lanes lie beyond the
  banks' store pins, the DMA lanes and the port lanes of the lowest 256
  return pins over the south row and the other 512 over the north row;
- each store and DMA write register of edge 1 with its inverter, on the
  west strip's east side at its bank pins' height.

The return data pins moved into the same two bands on the east edge, so that
each port lane runs straight to its pin. A first try held the lanes at the
read data pins' heights, alternating rows, and put them among the store
buses: 51,966 tracks over before repair. Holding the capture registers too
(at their pins, or between their pin and their two copies) took the hold
repair's cells into the west strip.

Global routes
-------------

=====================================================  ===========  ===========  =======  ===========
Trial                                                  over before  over after   hold     router
                                                       repair       repair       buffers  (8 passes)
=====================================================  ===========  ===========  =======  ===========
run 22 built (merges by wire length)                   15,251       21,552       4,712    4,723 (6)
slices, capture registers held between pins            4,388        18,635       8,786    stopped
slices, capture registers free                         6,751        4,618        5,502    2,229
and return pin bands, store inverters held             4,150        3,894        8,361    not routed
and density 0.45                                       2,160        2,130        6,344    1,362
density 0.45 and M5 straps every 3.24 um               3,561        3,692        9,527    not routed
density 0.40                                           2,006        2,620        7,117    not routed
density 0.45, capture registers at their slot pins     1,767        5,287        7,802    not routed
=====================================================  ===========  ===========  =======  ===========

Overflow is the sum over the global router's congested gcells in its
reports. The router with the first slices fell from 131,231 to 42,592 in
three passes, against 14,710 in run 22, and was stopped. The hold buffers
vary by some 3,000 between trials that differ little; most of the added ones
serve the return registers, now beside the banks' pins (2,451 in the routed
trial at 0.45, 986 in run 22), and the store copies.

The router's count at 0.45 (commit 257785f), pass by pass:
57,604, then 4,786 at the third pass, 2,132 at the fifth, 1,106 at the
eighth, and 1,362 at its end. Of the 1,362, 1,340 lie in the west strip
from x = 20 to 47 um and y = 120 to 180 um, and none in the channels or the
east strip:

::

  Violations left: ... more nets than tracks
  48 at ( 27.45 151.44 ) - ( 28.80 152.64 ): more nets than tracks

A second call of the router on the 0.6 route went from 1,076 to 2,020 and
stopped (``DRT-9984``, the count falls too slowly), and the layout tool's
mender of markers left 2,180 of 2,229.

The west strip
--------------

A count of the nets whose pins span the line y = 150 um with a pin west of
x = 46 um found 1,965, of which 865 come from the capture registers (to
their two row copies), 256 from the DMA write data register (to its two
copies) and the rest from the arbiter. Each store and DMA write bit must
reach both rows from one source, so some 1,120 wires cross the spine's
height inside the 41 um strip, where the arbiter's cells stand at up to 89%
of the rows at density 0.6. Lower density helped; the same wires remain.

Partial sign-off
----------------

A whole sign-off of the routed trial at 0.45 was started and cut off when
its machine stopped. Before that it had reported the source, function,
equivalence, mutant, coverage, grid, power and placement checks as passed
(each bank 26.47 mW at the virus activity), and the crossing check as
failed with 10 of 12 entries passing. The scan inputs, a false path in the
functional and BIST modes since run 21, had no entry of their own; with an
entry that lists them into the banks as a static crossing in those two modes
(commit 844fe58) the check passed 13 of 13 on the same layout. Its timing, electrical, IR,
DRC, LVS and routing checks never reported; run 24 signs off the layout of
the same flow.

Not done
--------

The trials were judged on global routes; only three were routed. The floorplan
check failed on the routed trial at 0.45: tag and error registers of banks 3
to 7 lay 2.0 to 2.8 um beyond 130 um from the spine, since the fence had been
widened to 126 um; it is back at 120 um (commit e3ba188). The west strip
would need some 63 um instead of 41 um for its crossing wires at the
router's usual share of the tracks, which the frozen outline does not leave.
