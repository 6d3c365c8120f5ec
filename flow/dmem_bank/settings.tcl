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

# pins: south edge on the vertical layers, side edges beside the logic on the horizontal one;
# the west edge ends under the west macros, the east one under the check macro
set pin_layers_south {M3 M5}
set pin_layer_side M4
set pin_side_start 2.0
set pin_side_reach 84.0
set pin_side_reach_east 124.0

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
# inputs under case analysis in some mode, which need their buffer inserted by name
set case_inputs {bist_en}
# at speed bist_en changes only at a bist start or end, with no bank command within four
# cycles, so case analysis holds it and func-mode hold repair never sees it; a fixed delay
# after its port buffer gives its paths their hold in shift
set delayed_inputs {bist_en}
set input_delay_cells 3
set delay_cell BUFx2_ASAP7_75t_L

# no dffhqx4 (no scan twin), no new clock gates, rvt for the clock gate only
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* *_ASAP7_75t_R}
# name patterns of synchronizer first stages, which no chain may end on
set sync_first_stages {}

# clock tree: large lvt buffers and clusters of 64 keep it to five levels, for a short insertion
# delay at the top; estimated on M5, which has 19 ohm/um against the platform's 51 for clocks
set cts_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_cluster_size 64
set cts_wire_layer M5
set cts_max_skew 30

# repair after the tree, in ps
set setup_margin 10
# flat timing has taken 4 to 6 ps from a block's hold, and sign-off's fast corner reads
# about 4 ps below this repair's, so the bank keeps 16 ps in hand
set hold_margin 16
set repair_design_options {}
set repair_timing_options {}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set early_clock_gates {}
set static_ports {}
set static_pins {}
# extra hold at the srams' own pins, where the single view leaves the fast corner unseen
set macro_hold_margin 50

# routing
set route_repair_design 0
set route_adjustment 0.25
set route_layer_adjustments {}
set global_route_options {}
set detail_route_options {}
# the rows are filled by threshold, so each flavour needs its own fillers
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
