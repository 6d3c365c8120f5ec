26 Top routed a second time from its own wires
==============================================

The route of run 25 taken further in a trial folder with 8 threads, by the
flow of commits 0fb2309 (a second call of the router from the first call's
wires) and c094236 (the ECO stage's guard). Placement, tree and the first
router call repeat run 25's exactly: 442 violations after eight passes.

Route
-----

The router's own advice on run 25's route was that a further call goes on
from its wires and may close the route (``DRT-9984``). The second call of
eight passes went from 442 to 6 in three rounds:

::

  route: 442 violations left, routing again from these wires
  [WARNING DRT-9910] 6 violations are left after 3 rounds; this layout does not close.
  Violations left: 6 Short on M5.
    2 at ( 155.62 187.92 ) - ( 155.78 188.01 ): pins or wires hemmed in by obstructions or supply wires

All six are shorts of 24 x 91 nm between a top wire's end and the blockage
of a north bank (banks 0, 2 and 4) over one of its M5 pins on the spine
edge, at y = 187.92 um; none is between two nets. The pins are 84 nm deep
(``rd_line[6]`` of bank 0 at 37.632 to 37.656 um along the edge, say), and
the wire's end reaches 7 nm beyond the pin into the blockage. Deeper M5 pins
on the bank's spine edge, or a blockage held back from them in its
abstract, would remove them; either changes the bank, which must then be
signed off again. The same second call on a
trial route of run 23, with 1,076 violations, had ended with 2,020.

The flow's extraction took this route, the first top route it could
extract. On the extracted wires the flow read setup -132.7 ps at SS
(TNS -1.94 ns) and hold -0.66 ps at FF.

ECO stage
---------

The ECO stage then repaired setup on the extracted wires for the first
time. It inserted 959 buffers and 201 hold buffers and legalized the moved
cells, which touched 4,690 nets; routed again, they left 16,304 violations,
which the extraction refused, and the stage stopped the flow. The stage now
takes such a repair back and passes the route on with its extraction
(commit c094236):

::

  eco: the repair's route left 16304 violations against the route's 6, so the repair is taken back

A trial repair limited to the cells of failing paths, by sizing and
threshold swaps only (``-few_cells -sequence {size vt_swap}``), resized 119
cells and added 193 hold buffers, which touched 506 nets; routed again they
left 48 violations, and 30 after a second call of the router, against the
route's 6, so the guard took it back as well. That trial was not committed.
The repair must leave the route as clean as it found it before it can serve
the top; that is still open.

Views and flat timing
---------------------

With the route extracted, ``make views-top`` wrote the top's SPEF at SS, TT
and FF and its Liberty views for the first time, and ``make flat-timing``
ran with the top's extracted wires and the banks' in every mode:

=======  ======  =========  =========  ========  ========  ==========  ==========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Into banks  Out of
                 (ps)       (ps)       (ps)      (ps)      hold (ps)   banks hold
=======  ======  =========  =========  ========  ========  ==========  ==========
func     SS      -132.7     -1,826.0   -9.4      -41.7     +163.8      +39.7
func     FF      +146.1     0          -11.3     -662.9    +88.8       +11.4
=======  ======  =========  =========  ========  ========  ==========  ==========

The bist and shift modes read the same hold figures, and bist the same
setup. Every path across the banks' boundaries meets setup and hold at both
corners (into the banks setup +16.1 ps at SS, out of them +230.4 ps); the
misses are the top's own paths, which the ECO stage was to repair. The check
fails on them.

Not done
--------

No whole sign-off was run on this layout, and the own checks other than
flat timing were not run on its netlist.
