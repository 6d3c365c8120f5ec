18 Top: drivers for the chain, and slew repair on the routes
=============================================================

Two routes of the top on copies of the build, after the sign-off of run 17
found the return chain 624 ps short of setup and 1,206 pins over their slew.
Neither closes the route, and neither has been signed off whole.

The first took the flow of run 15 and gave each merge gate whose output
crosses a bank a ``BUFx12f`` beside it at placement, 3,408 in all. The
second is the flow of commit 6075a4b: those drivers, the merges' fences
4 um shorter, and repair of slew, load and fan-out on the global routes with
the static nets free.

=============================================  ============  ============  ============
Figure                                         run 15        drivers       drivers and
                                                                           route repair
=============================================  ============  ============  ============
global routes after repair, tracks over        11,341        11,878        15,503
setup on the global routes after repair, SS    -729.4 ps     -279.3 ps     -137.4 ps
setup on the global routes at the end, SS      -760.3 ps     -255.5 ps     -106.2 ps
hold buffers, route stage                      16,742        10,933        4,483
instances after routing                        92,349        95,576        88,999
router's count at its time limit               2,326         1,632         4,118
=============================================  ============  ============  ============

The drivers take the chain's stages from 190 to 230 ps to what a strong
buffer gives, and the setup on the global routes gains 450 ps. Repair of
slew on the global routes gains another 150 ps and needs fewer than half the
hold buffers, but its buffers crowd the global routes (15,503 tracks over)
and the router ends with 4,118 violations.

In both, most of the router's violations lie where the west strip's buses
enter the spine and the first column (x 0 to 80 um, y 200 to 240 um: 1,283
and 2,459 of the markers written), and a second group lies along the south
banks near x 160 to 240 um, y 40 to 80 um (349 and 1,148).

The sign-off of run 17 also found the 0.8 um M7 straps of this grid wider
than the rule's 0.64 um for a vertical M7 wire (M7.W.2, 63 markers in the
windows drawn); both routes here carry them too. The grid now has 0.64 um
M7 straps, which has not been laid out.

The sign-off's slack and electrical checks alone (``--only slack,electrical``)
on both routes, with the sign-off's own extraction of their wires:

=============================================  ==============  ==============  ==============
Figure (sign-off)                              run 17          drivers         drivers and
                                                                               route repair
=============================================  ==============  ==============  ==============
setup, SS                                      -624.1 ps       -135.8 ps       -77.0 ps
endpoints that miss setup, SS                  2,020           187             42
setup TNS, SS                                  -194.7 ns       -4.5 ns         -0.53 ns
hold, worst                                    met             +2.7 ps         +0.45 ps
pins over their slew, SS                       1,206           299             113
=============================================  ==============  ==============  ==============

With the drivers alone the worst path is still the chain, and the banks'
``bist_en`` still reads 1.85 ns. With the slew repair on the global routes
the chain meets setup; the worst paths are then ``dma_wr_addr[6]`` into
``u_arbiter.read_first_blocked`` (-77.0 ps) and ``dma_wr_ready`` from the
write-queue books (-39.6 ps against its output budget), and the worst slew is
0.58 ns at a return register's input, with ``bist_en`` repaired. These
figures are read on layouts with router violations (1,632 and 4,118).

Not done
--------

Neither route could be extracted by the flow (RCX-0577), so the ECO stage
passed them on unchanged, and neither has had a whole sign-off run.
