04 Bank clock tree and routing
==============================

``make gds-bank`` took the placed bank through the clock tree, repair,
routing, fill and the GDS merge. Timing is read with extracted parasitics,
one corner a session (``make route-bank``).

.. image:: dmem_bank_routed.png
   :width: 200

The tree has 174 LVT buffers (BUFx12 to BUFx24) in clusters of 64 and five
levels: 194 to 203 ps of insertion at SS and 9.4 ps of skew. A first build
with the default clusters and smaller buffers had 234 to 252 ps and eight
levels. The bank's insertion delay is what the top's tree must lead the
bank's clock pin by, so it was kept small.

Repair after the tree added 4,356 hold buffers, mostly for FF hold under the
5% derates, and repair on the global routes 1,154 more. The first global
route overflowed by 21,019 tracks. After repair 710 gcell edges stayed over
their reduced capacity (994 tracks), all within their full capacity, and the
detailed router ended with no violation after 7,352 at its first pass.

=========================  ==============  ==============  ==============
Stage                      Setup at SS     Hold at SS      Hold at FF
=========================  ==============  ==============  ==============
after the tree, estimated  -4.0 ps         +12.8 ps        -0.4 ps
routed, extracted          +32.3 ps        +8.4 ps         +2.5 ps
rerun with bist_en buffer  +1.1 ps         +5.9 ps         +0.9 ps
=========================  ==============  ==============  ==============

The sign-off run on the first routing found ``bist_en`` without a port
buffer (the placer's port buffering skips an input held by case analysis),
so the flow now inserts one by name, and the bank was laid out again from
detailed placement. Repair then closed setup with 1.1 ps to spare, against
32.3 ps before: the router's result moves by tens of picoseconds between
runs, and the margin is thin.

The routed bank has 26,990 instances with taps, at 59% utilization, and
233,760 um of signal wire. Its final netlist was proved equal to the RTL with
``scan_en`` low, in a session run by hand (no make target yet).

Unmet: the SRAM data inputs have 19.9 ps of hold beyond the library's 50 ps
and the 10 ps uncertainty at FF, not the further 50 ps the flow asks for.
The worst run from the ``inj_bit_*`` inputs, and the SRAMs are clocked about
40 ps before the flip-flops. Asking for the margin again on the global routes
cost 85 ps of setup, so it was dropped. The kit has no GDS of the fakeram
macros, so they are empty cells in the merged GDS. Only func mode was timed;
bist and shift were not.
