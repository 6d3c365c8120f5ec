22 Top grid fed as the sign-off feeds the banks
===============================================

Run 17's sign-off read the top's drop at 3.73% (VDD) and 3.69% (VSS) at the
south banks at 1x, where the flow's map read a third of that and ranked the
rows the other way round. This run finds the cause, moves the map to the
sign-off's solver, sizes a grid by a study, and lays three grids out with the
flow of this run's commits (8 threads, trial folders).

Cause
-----

Both analyses used the same layer and via resistances (to 0.3%), the same
bump points and nearly the same bank power. The sign-off's solver (OpenROAD's)
feeds each of a bank's 32 M5 straps per net at the strap's middle, so the
current runs along the strap (3.86 ohm/um) to the nearest M6 crossing of its
net. The layout tool's solver spreads it. Every bank met the top's M6 through
the same 496 via arrays per net, but the M6 pitch of 10.67 um put a pair
0.5 to 0.9 um from the north row's strap middles (y = 274.86 um) and 3.5 to
3.8 um from the south row's (y = 89.10 um), about 12 mV more on each south
bank. The top's map now runs in OpenROAD on the stage's DEF at 1x, and on run
15's layout it reads every bank node 0.7 to 2.8% above the sign-off:

========  ==========  ============  ==========  ============
Node      VDD, map    VDD, sign-off  VSS, map   VSS, sign-off
========  ==========  ============  ==========  ============
u_bank1   21.09 mV    20.80 mV      23.69 mV    23.25 mV
u_bank7   23.89 mV    23.52 mV      22.01 mV    21.68 mV
u_bank0   12.72 mV    12.40 mV      16.72 mV    16.27 mV
worst cell 10.11 mV   9.11 mV       7.83 mV     6.66 mV
========  ==========  ============  ==========  ============

The worst cell reads 11% and 18% high, since the map gives every net one
activity (0.2) where the sign-off simulates.

Grid study
----------

Each grid was drawn by the grid stage on run 15's floorplan and solved with
the eight banks at 26.5 mW and no cell power (worst bank node, 1x):

===================================================================  =============  =============
Grid                                                                 VDD            VSS
===================================================================  =============  =============
run 15's (M6 every 10.67 um, M7 every 10.8 um, 2.0 um M8 and M9)     23.65 mV       23.40 mV
M6 pair across each row's middle                                     14.47 mV       14.38 mV
and 0.48 um M8 and M9 every 1.08 um, M8 over the middle pairs        13.45 mV       12.18 mV
and M7 every 5.4 um                                                  9.47 mV        8.54 mV
and M7 every 5.4 um over the banks only                              9.71 mV        8.81 mV
===================================================================  =============  =============

The cells add about 0.25 mV at the worst bank node; 1.8% is 11.34 mV.

Layouts
-------

=============================================  ==========  ==========  ==========  ==========
Figure                                         run 21      M7 5.4 um   over banks  built
=============================================  ==========  ==========  ==========  ==========
global overflow before repair, tracks          14,309      21,717      14,451      13,891
gcell edges short of tracks                    147         574         343         151
router violations at its end                   3,549 (8)   12,304 (5)  7,976 (5)   4,723 (6)
cells in the routed layout                     80,503      84,848      83,502      80,312
hold buffers                                   4,829       7,800       6,940       4,712
=============================================  ==========  ==========  ==========  ==========

.. image:: dmem_routed_run22.png
   :width: 400

The picture is the routed top on the grid as built. The figure in brackets
is the router's rounds: it stops early when its count
falls too slowly to close (``DRT-9910``). M7 is the only vertical signal
layer over the banks, and straps every 5.4 um took a quarter of its tracks,
so the top keeps M7 every 10.8 um ("built", commit 8520dea).

The built layout reads -281.5 ps at SS on its global routes (it could not
be extracted), on the return chain from bank 7's return registers to the DMA
response entries, and hold -2.2 ps.

Sign-off of the layout with M7 every 5.4 um
-------------------------------------------

``signoff run signoff/dmem.toml --only ir,slack,electrical,clocks`` on that
layout (62 minutes with 6 cores):

::

  OPEN  slack        56 of 63 items passed
    fail setup/func/SS: -0.21993 ns (at least 0), u_return.g_bank[6].dest[0]$_DFF_P_/QN to
      u_return.g_entry[0].data[85]$_DFF_P_/D; 1413 of 31303 endpoints miss
    fail output_setup/func/SS: -0.045831 ns (at least 0), u_bist.state[1]$_SDFFE_PP0P_/QN to dma_wr_ready
    fail hold/func/FF: -0.001554 ns (at least 0), slot1_wdata[122] to u_arbiter.g_cap_data[1].data[122]$_DFF_P_/D
  OPEN  electrical   10 of 19 items passed
    fail slew/func/SS: 94 pins over; worst rebuffer26441/A 0.5071 ns (at most 0.32)
  OPEN  ir           0 of 1 items passed
    error run: macro.report: there is no file build/signoff/dmem_bank/report.json

The sign-off's extraction of this route was read without error, unlike
release 1.0's. Its setup is the return chain to the DMA entries that the
flow's global routes showed (run 21), 220 ps short at SS. The IR check needs
the bank's own sign-off report in the trial folder, which that folder
lacked, so it did not run.

Sign-off IR of the grid as built
--------------------------------

``signoff run signoff/dmem.toml --only ir`` on the built layout, with the
bank's sign-off report of run 19 beside it:

================  ==========  ==========  ===========
Node              run 17      built       of 1.8% (11.34 mV)
================  ==========  ==========  ===========
u_bank7, VDD      23.5 mV     14.23 mV    2.26%
u_bank6, VDD      n/a         13.92 mV    2.21%
u_bank5, VDD      n/a         12.90 mV    2.05%
u_bank0, VDD      12.40 mV    8.57 mV     1.36%
worst cell, VDD   9.11 mV     9.16 mV     1.45%
================  ==========  ==========  ===========

The drop at the worst bank fell from 3.73% to 2.26% and still misses 1.8%;
the cells meet it. VSS reads 2.04% (12.86 mV at u_bank1) against 3.69% in
run 17.

A first run of the same check, with the bank's report copied from the
release's folder while the trial's bank GDS differed from the release's in
its date stamps only, priced every bank at 0 W (``power/instances.tsv``) and
passed at 0.62% with no note; with the release's GDS copied as well the banks
drew their 26.47 mW. That first figure is not used.

Not done
--------

No whole sign-off was run on any layout of this run, and the built layout's
timing was read on its global routes only.
