11 Top floorplan for routing
============================

Run 07 showed that the top could not route: its global routes ended
211,163 tracks over capacity, with the overflow within some 25 um of the
spine. Each trial below was judged by a global route of the placed top
(``global_route -allow_congestion`` on the detailed placement, M2 to M7),
with the cause of what was left read from the router's congestion report,
by the nets in the worst gcells and the registers that drive them.

Trials
------

All rows but the last use a reserve of 0.05 on M2 to M5 and none on M6 and
M7, as run 07 did, so that they compare with it.

====================================================  ===========  ============================================
Change                                                Tracks over  Where the rest lay, and what drove it
====================================================  ===========  ============================================
run 07 floorplan                                      211,163      spine; bank pins at 20 per micron
store pins on the bank's sides, chained crossbar      106,957      spine and first channel; store buses
                                                                   branching from a trunk in the spine
read data on the bank's east side, no return fences   8,593        spine over column 2; DMA bus and chain
one store bus per bank row, timing-driven placement   43,779       channels; 45,454 repeaters
the same, placement by wire length                    5,345        spine over column 2; chain merges
merges fenced in their channels (10 um wide)          58,130       the fences, 2,000 wires each
DMA pins on the sides, one DMA bus per row            3,153        spine over column 2, channel 1-2
the same, reserves of 0.1 (M2 to M5), 0.15 (M6, M7)   48,021       as above, mostly M6 (27,044)
two merges a column, each row's in its channel        153,597      the merge fences at the channels' middle
====================================================  ===========  ============================================

The changes kept are the bank's side pins (run 10), the chained crossbar and
one store and DMA bus per row (commit 5d0cbd8), placement by wire length,
the DMA buffer's read multiplexer fenced with the buffer, and no fence for
the return registers or the merges. The last trial was made on a copy of the
tree and was not kept.

What is left
------------

The merges of the return chain sit where their two banks' return registers
meet, at the spine, so the chain's 1,046 wires still run along the spine and
along the channel between columns 1 and 2, where the south bank's read data
also rise to them. Fencing the merges away from the spine moved the crowding
into the fences. The trial reserves of 0.15 on M6 and M7 show what the
straps really leave: on those, M6 carries 59% of its tracks on average and
overflows where the buses and the chain meet.

======================  ================  ==============
Figure                  Run 07            This floorplan
======================  ================  ==============
top cells synthesized   37,118            41,768
registers               9,821             10,941
die (um)                360.45 x 363.42   365.90 x 363.42
cells after placement   76,220            73,865
SLVT share              10.3%             10.8%
======================  ================  ==============

A later trial on a copy of the tree put the return registers of banks 6 and
7, whose read data face the east strip, and the last column's merge into the
east strip's fence, and repaired the nets that case analysis holds. Its
global routes after repair overflowed by 22,511 tracks against the 30,323 of
run 12, but the detailed router's count fell more slowly (65,511 after its
third pass, against 45,665), so the run was stopped and the change not kept.
