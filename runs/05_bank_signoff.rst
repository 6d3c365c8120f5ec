05 Bank sign-off
================

``signoff run signoff/dmem_bank.toml --record`` judged the routed bank of run
04 (the layout with the ``bist_en`` buffer). It took 10 minutes on 12 cores.
Verdict: ``SIGNOFF FAIL``, 25 checks passed and two failed.

Lines from the report::

    FAIL  electrical   18 of 19 items passed, 119 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: bist_en, inj_word[0]
    FAIL  slack        53 of 54 items passed, 121 s
            fail hold/shift/FF: -0.003348 ns (at least 0), bist_en to rd_data[21]$_DFF_P_/D; 1 of 7826 endpoints miss, by 0.003348 ns in all
    PASS  gatesim      24 of 24 items passed, 517 s
    PASS  mutants      2 of 2 items passed, 542 s
    PASS  drc          3 of 3 items passed, 557 s
    PASS  ir           2 of 2 items passed, 638 s
    SIGNOFF FAIL dmem_bank (not signed off): 25 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures went to ``runs/signoff.csv``: setup slack +5.6 ps, hold slack
-3.3 ps, 26.6 mW on the workload, 16,827 synthesized cells, a core of
11,544 um2 with 3,546 um2 of cells.

Causes. The flow repairs hold with the func constraints, in which
``bist_en`` is held at 0 by case analysis, so its paths are never repaired;
in shift mode the port toggles and one path to the edge-4 read register
misses hold by 3.3 ps at FF. The port buffers that the placement stage puts
on every input are bypassed later: repair after the clock tree adds loads to
the port nets of ``bist_en`` and ``inj_word[0]`` beside their buffers.

An earlier run on the first routing (before the ``bist_en`` buffer) also
failed the bench's BIST fault case in the gate-level simulations, since the
SRAM model looked for ``u_bank0.u_check`` and a netlist names the macro
``\\u_check.u_ram``; the model now matches bank and macro apart, and gatesim
passes. That run also found ``test_mode`` unread in the bank, now allowed with
its reason.

Both misses stand in ``signoff/pending``. The next layout must repair hold in
every mode and keep the port nets free of added loads. The power and IR
figures rest on the fakeram models' own Liberty, so they are estimates, and
IR was judged with the bank's own supply pins as ideal sources.

A trial layout, not committed, tried both cures: hold repaired with the case
analysis on ``bist_en`` lifted, and every input port net set dont-touch after
its buffer. ``signoff run --only slack,electrical`` on it then passed the port
buffers and hold (+1.3 ps), but setup missed by 6.1 ps at SS in func, from
``inj_bit_b[4]`` to ``u_data3.u_ram/wd_in[37]``: with the port nets untouchable,
repair could no longer speed up the injection inputs, which carry the full
611 ps input budget. The next attempt keeps the hold cure and restores the
port buffers only where repair removed them.
