01 First synthesis
==================

Both levels were synthesized at full size with a 1,111 ps clock at the SS
corner, LVT and SLVT cells, registers kept by name, and the bank's SRAMs as
macros (``make synth-bank``, ``make synth-top``). The figures below are the
synthesis tool's own counts.

======================  ==========  =========  =============
Netlist                 Cells       Registers  Plan
======================  ==========  =========  =============
bank, ``WQ_DEPTH`` 2    12,733      2,588      18,000
bank, ``WQ_DEPTH`` 4    14,536      3,164      18,000
bank, ``WQ_DEPTH`` 6    16,827      3,740      18,000
top, ``WQ_DEPTH`` 4     34,991      9,019      16,000
top, ``WQ_DEPTH`` 6     37,118      9,821      16,000
======================  ==========  =========  =============

The write queue depth was set to 6, the value in the range 2 to 6 that comes
nearest the planned 18,000 bank cells. The bank stays 7% under its plan. Its
size follows from the queue data (288 flip-flops an entry), the four encoders
and decoders and the SRAM wrappers, and nothing was added to reach a size.

The top is more than twice its estimate of 16,000 and above the plan's
ceiling of 32,000 (twice the estimate). The size check of the sign-off
command allows 1.5 times its ``cells`` figure (48,000), so it passes there.
The cells come from structures the specification requires:

==============================  ========  ================================
Unit                            Cells     Main content
==============================  ========  ================================
``dmem_arbiter``                24,800    eight write-queue books (13,600),
                                          capture and store data registers
``dmem_return``                 11,600    eight edge-5 return registers,
                                          three port registers, four
                                          response entries
``dmem_regs``, ``dmem_ahb``,    2,000     registers and the crossing
``dmem_bist``
==============================  ========  ================================

The miss stands in ``signoff/pending`` under the project's own key
``top_cells``.
