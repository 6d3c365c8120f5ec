# core size: cells and macros of the netlist over the core
set core_utilization 0.52
# height over width of the bank in the floorplan of the top
set core_aspect [expr {159.0 / 62.0}]
set core_margin 1.08

set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# macros: two rows at the north end, each data pair mirrored about its pin channel
set macro_data fakeram_256x64
set macro_check fakeram7_256x32
set pair_channel 10.0
set check_channel 6.0
set macro_halo 2.0
# pins face the channel: west and east macro of a data pair, and the check macro
set data_orient {MY R0}
set check_orient R0

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins: south edge on the vertical layers, south end of the side edges on the horizontal one
set pin_layers_south {M3 M5}
set pin_layer_side M4
set pin_side_reach 30.0

# supply: rails on M1 and M2, straps on M5 that are also the bank's supply pins
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.16
set strap_offset 1.0

set signal_layers M2-M5
set clock_layers M4-M5

set scan_chains 4
set scan_chain_limit 1000

set place_density 0.65
# lvt at the ports keeps slvt for the late paths
set port_buffer BUFx3_ASAP7_75t_L

# no dffhqx4 (no scan twin), no new clock gates, rvt for the clock gate only
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* *_ASAP7_75t_R}
# name patterns of synchronizer first stages, which no chain may end on
set sync_first_stages {}
