# static IR at SS, at the virus power: the top's share of the drop, 2.25% at 1.25x, is 1.8% at 1x
set ir_supply 0.63
set ir_scale 1.0
set ir_budget_pct 1.8
set ir_total_pct 2.4

# the top's virus power of run 17, each bank at the 26.5 mW of its own run (run 16)
set ir_power_mw 246.0
set ir_sram_mw {}
set ir_block_mw {dmem_bank 26.5}
set ir_activity 0.2

# fed at the bumps' points on m9, each a 2 um square of the pad, which reaches every strap under it
set ir_sources bumps
set ir_source_layer M9
set ir_source_size 2.0

# The platform's setRC.tcl stops at m7. M8 and M9 take m7's sheet resistance, 12.53 ohm/um
# at its 0.032 um width in the tech LEF, which is 10.03 ohm/um at their own 0.040 um width.
set ir_layer_resistance [list M8 [expr {1.25311e-2 * 0.032 / 0.040}] M9 [expr {1.25311e-2 * 0.032 / 0.040}]]

# hot spots in windows of four m7 pitches, and what the stage may add or move.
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
