03 Top placement
================

``make place-top`` placed the top with the eight banks read from the placed
bank's abstract and its SS timing view (``make views-bank``). The run took
about 40 s after synthesis.

.. image:: dmem_placed.png
   :width: 300

The die is 360.5 x 363.4 um (aspect 1.008). Each column holds a bank pair,
bank 2c north (R0) and 2c+1 south (MX), since the return crossbar and the DMA
multiplexer join those pairs in their first gates. Every gap between banks is
under 12 um: 11.61 um between columns and 11.88 um for the spine. The west
strip (36.5 um) holds the arbiter, the south end of it the DMA port,
registers, BIST and resets, and the east strip (10.3 um) the return port
registers.

Placement added 37,000 buffers to the 37,118 synthesized cells, mostly
repeaters on the three store buses, which reach all eight banks, and on the
2,048 return wires. SLVT cells are 11.9%.

The worst setup slack is +11.6 ps in func and bist, from the DMA response
buffer's read pointer through the 4-to-1 response multiplexer to
``dma_rsp_data``, against the 610 ps output budget. The worst hold slack is
+8.9 ps with ideal clocks, which says little before the tree is built.

The floorplan check missed one item: one of the 795 return port registers
was legalized into the east end of the spine, outside the east strip. It is
listed in ``signoff/pending``. Not run: clock tree, routing and static IR
drop. An early IR estimate of the top alone, with the banks' power left out,
read 2.5% on VDD and 3.6% on VSS against the limit of 1.8%, so the M8 and M9
mesh and the bump feed need work before IR sign-off.
