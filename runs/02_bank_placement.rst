02 Bank placement
=================

``make place-bank`` took the bank from synthesis to detailed placement in
about 20 s: floorplan sized for 52% utilization counting the macros, macro and
pin placement, power grid, scan flop swap, timing-driven global placement,
scan stitching by location and detailed placement.

.. image:: dmem_bank_placed.png
   :width: 200

The core is 67.0 x 172.3 um at 54.4% utilization. The four data macros stand
in two rows at the north end, each pair mirrored about a 10 um pin channel
under a soft blockage, and the check macro stands beside the north pair. The
logic gathers toward the south pins. The four scan chains hold 935 flip-flops
each. SLVT cells are 8.1% of 19,143.

=====  ===========  ==========  =========
Mode   Worst setup  Worst hold  TNS
=====  ===========  ==========  =========
func   +29.8 ps     +8.7 ps     0
bist   +121.3 ps    +8.7 ps     0
=====  ===========  ==========  =========

The worst setup path runs from ``cmd_src[2]`` through the edge-2 write data
select to ``s2_data``. The port budget gives that input 611 ps, and the select
of five 288-bit sources fills most of the rest. The SRAM read through the
decoder to ``rd_uncorrectable`` comes next.

The placed netlist with its scan chains was proved equal to the RTL with
``scan_en`` held low (``make equiv-bank-placed``), and the floorplan check
passed every item. Not run: clock tree, routing, extraction and any sign-off
timing. The slack above rests on the SRAMs' typical-only model with a 10%
derate, so it is an estimate.
