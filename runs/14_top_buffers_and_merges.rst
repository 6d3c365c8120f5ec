14 Top buffers, clock and the merges' places
=============================================

Trials on the placement of run 12 and a stopped route, which decided how the
top is buffered, clocked and placed. Each trial changed one thing on a copy
of the placed top and was read at the clock tree or the global routes; none
of its databases is kept.

Buffers against switching neighbours
------------------------------------

The layout tool buffers nets that run over hardened blocks or into their
inputs against crosstalk unless told not to (``tools/layout_hook.tcl``).
No limit of the specification asks for it. With that cure off, the repair
after the tree removed 13,276 buffers that placement had added and inserted
5,193, against 4,504 and 8,047 with it on, and the top fell from 104,907 to
92,493 instances at the same setup (-0.06 ps against +4.46 ps on placement
estimates).

Hold padding
------------

Before hold repair the top missed hold at 2,659 endpoints by 72.1 ns in sum.
The slot capture registers took 51.3 ns of it (862 endpoints, -59.5 ps on
average, -75.3 ps worst), the rest being scan links between registers behind
different clock gates and the store data registers.

The slot inputs' minimum delay of 0 counts from the register at the mean
clock arrival (``-reference_pin``). The path to that register and the path to
a capture register share the tree to the clock gate's parent buffer, about
300 ps, but a port's reference earns no credit for the shared part, so the
5% derates open a gap of about 0.1 times the insertion delay of some 520 ps
at SS. Two changes act on it:

======================================  =========  ==========  ===============
Trial (CTS stage, run 12 placement)     Hold       Hold        Instances
                                        endpoints  buffers
======================================  =========  ==========  ===============
crosstalk cure on, buffers only         4,582      12,643      104,907
cure off, buffers only                  4,182      12,180      92,493
cure off, hold buffers, static nets     2,659      6,635       86,912
as above, slot gates one buffer early   3,142      7,434       88,652
======================================  =========  ==========  ===============

With the kit's hold buffers (``HB1xp67`` to ``HB4xp67``), which hold more
delay in one cell, the count halves (that trial also repaired the static nets
with their case analysis lifted, which adds a few buffers). Moving each slot's capture gate onto
the net ahead of its leaf buffer clocks the capture registers 25 ps earlier,
within the 55.5 ps port skew that the sign-off allows, and cuts their need
from 51.3 ns to 30.1 ns, but the repair then padded more scan links and
inserted more cells, so the count did not fall. The flow keeps both. A
hold margin of 0 in place of 5 ps changed the count by under 1%.

The merges' places
------------------

On the placement of run 12 the merges of columns 0 and 1 stood near x = 200
um, over the channel between columns 1 and 2, and the merge of column 2
beside column 3: placed by wire length, each merge follows the chain east
towards the return ports, and pulls its banks' return registers along. The
read data of four banks then run along the spine to the channel between
columns 1 and 2, the hot spot of run 12.

====================================================  =================
Global routes, tree built (reserves on M6 and M7)     Tracks over
====================================================  =================
run 12 placement, crosstalk cure off (0.15)           31,134
same, no reserve on M6 and M7 (0)                     632
each merge fenced in the channel east of its column   15,427
(0.15)
fenced merges, no reserve on M6 and M7 (0)            200
====================================================  =================

Each column's merge is now fenced with its two banks' return registers in
the channel east of the column, as far up and down as the read data pins
reach (124 um from the banks' spine edges; 120 um since run 15, see its floorplan check).

The stopped route
-----------------

The route of this run took the fenced merges, no reserve on M6 and M7, and a
denser grid (M6 pairs every 10.7 um, M7 straps 0.8 um wide, M8 and M9 2.0 um
wide every 5.4 um). Its global routes overflowed by 234 tracks, but the
detailed router's count rose from 154,987 after its first pass to 276,965
before its third, mostly shorts on M6 (35,763) and M7 (28,491) and cut
spacing on V6 (13,328), so it was stopped. With no reserve the global routes
promise M6 and M7 tracks that the straps' via arrays and the pin access of
the channels do not leave. The reserves of 0.15 on M6 and M7 are kept.

On the global routes its setup missed by 621 ps, from a bank's return
register in column 0 through the four merges to the return port registers,
since the chain now crosses the die as planned instead of gathering near the
east end.
