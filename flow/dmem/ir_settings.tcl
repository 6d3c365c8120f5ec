# static IR at SS, at 1.25 times the virus power
set ir_supply 0.63
set ir_scale 1.25
set ir_budget_pct 2.25
set ir_total_pct 3.0

# the top's virus power of run 13, each bank at the 26.9 mW of its own run (run 10)
set ir_power_mw 262.6
set ir_sram_mw {}
set ir_block_mw {dmem_bank 26.9}
set ir_activity 0.2

# fed at the bumps' points on m9, each a square of ir_source_size um.
# The kit gives m8 and m9 no resistance, so they take the sign-off's 0.01 kohm/um.
set ir_sources bumps
set ir_source_layer M9
set ir_source_size 1.0
set ir_layer_resistance {M8 0.01 M9 0.01}

# hot spots in windows of two m7 pitches, and what the stage may add or move.
# Cut pitches are the grid stage's; m9 stripes keep off the pads.
set ir_window 21.6
set ir_hot_share 0.8
set ir_strap_layers {M9 M8 M7 M6}
set ir_via_connects {{M5 M6} {} {M6 M7} 0.078 {M7 M8} {} {M8 M9} 0.114}
set ir_min_strap 5.4
set ir_clock_buffers clkbuf_*
set ir_clock_gap 1.0
set ir_clock_move 2.0
set ir_route_options $detail_route_options
