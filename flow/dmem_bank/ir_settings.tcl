# static IR at SS, at 1.25 times the virus power
set ir_supply 0.63
set ir_scale 1.25
set ir_budget_pct 0.75
set ir_total_pct 3.0

# the bank's virus power of run 10, srams included. The sign-off adds each sram's specified
# power to its model's own, and so does the analysis, so that the cells keep what is left.
set ir_power_mw 26.9
set ir_sram_mw {fakeram_256x64 2.2 fakeram7_256x32 1.3}
set ir_block_mw {}
set ir_activity 0.2

# fed over the whole of its m5 straps, which are its supply pins
set ir_sources pins
set ir_source_layer M5
set ir_layer_resistance {}

# hot spots, and what the stage may add or move
set ir_window 10.8
set ir_hot_share 0.8
set ir_strap_layers {M5}
set ir_via_connects {{M2 M5} {}}
set ir_min_strap 2.0
set ir_clock_buffers clkbuf_*
set ir_clock_gap 1.0
set ir_clock_move 2.0
set ir_route_options {}
