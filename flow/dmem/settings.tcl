set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set core_margin 1.08

# banks: two rows of four; each column holds a pair, bank 2c north and 2c+1
# south, since the return crossbar and the dma multiplexer join a pair in
# their first gates
set bank_master dmem_bank
set bank_columns {{u_bank0 u_bank1} {u_bank2 u_bank3} {u_bank4 u_bank5} {u_bank6 u_bank7}}
# north row pins face south, south row pins face north: every bank faces the spine
set north_orient R0
set south_orient MX
set gap_limit 12.0
# height over width of the die within one plus or minus this
set aspect_tolerance 0.1
set bank_halo 0.54
# no cell this far in front of the first column's west pins: 560 M4 pins take almost every
# track along 79 um of each bank's edge, and the router's violations gathered beside them
# where cells crowded to the rows' ends (626 and 219 on two layouts of run 31)
set west_pin_keepout 2.16
# a bank origin x on this step keeps its m3 and m5 pins on the top's tracks
set bank_step_x 0.432
# north origins on this step keep the m4 side pins on the top's tracks (m4 pitch and offset below)
set bank_step_y 2.16
set side_pin_pitch 0.048
set side_pin_offset 0.012

# strips along the west and east edges, sized from the logic they hold, at
# low utilizations: the arbitration loop needs a compact block beside the
# spine, and the return ports crowd where the crossbar meets the east strip
set west_utilization 0.35
set east_utilization 0.2
set strip_min_width 5.4
# instance name prefixes of the registers of each part of the floorplan
# The core reset synchronizer with the arbiter: its port gating meets the ready and hold logic at
# the arbitration core, and from the south end its first stage's path ran 115 um up to it and
# back down to the DMA ports (run 31)
set arbiter_cells {u_arbiter. u_core_reset.}
set south_cells {u_ahb. u_regs. u_bist. u_core_reset u_fabric_reset}
set dma_cells {u_return.g_entry u_return.write_pointer u_return.read_pointer u_return.count}
set east_cells {u_return.g_port u_return.ret_valid}
set spine_cells {u_return.g_bank u_return.bank_valid u_return.pipe_ u_return.err_}
# fences and the parts they hold; of the parts named here the logic that feeds the registers joins too
set fences {west arbiter south {south dma} east east}
set fence_cones {arbiter south}
# and of these the logic behind the registers, up to the ports
set fence_output_cones {dma}
# The arbitration core (the arbiter's fence less its data registers and their input logic)
# in a box at the spine's height on the strip's west side: spread over the whole strip, the
# grant-to-replay loop ran 130 um up and down it four times (run 24). The data registers
# keep the rest of the strip, where their slices hold them.
set arbiter_data_cells {u_arbiter.g_st_data u_arbiter.g_cap_data u_arbiter.dma_data}
# Every store and DMA bit crosses the spine in the band between the box and the banks, from its
# south row copy to its north one: with 12 um left clear, some 1,800 nets crossed one cut of the
# strip and the router left 1,202 violations there (run 30). 20 um took them to 6.
set arbiter_core_utilization 0.55
set arbiter_core_clearance 20.0
# each bank's return registers, by name, checked within this distance of the
# spine and beside the bank, whose read data pins run up its east edge
set return_cells {u_return.g_bank[%d].}
set return_reach 130.0
# each column's merge with its banks' return registers fenced in the channel east of the
# column, within the read data pins' reach of the spine and 4 um inside the floorplan
# check's 130 um, so that legalization does not carry a register beyond it. The data
# registers, held at their pins (flow/dmem/slices.tcl), may stand up to 4 um beyond it;
# with the fence at the pins' reach the placer put tag and error registers 2 um beyond
# the check's bound (run 23)
set merge_cells {u_return.g_column[%d].u_merge}
set merge_reach 120.0
set merge_width 10.53
# bit slices (flow/dmem/slices.tcl): return registers, merge gates and store
# registers held at their bits' pin heights or lanes during global placement,
# at these distances in um from the bank edge beside them
set slice_placement 1
set slice_register_x 0.3
set slice_merge_x 2.2
set slice_merge_step 2.0
set slice_store_x 1.8
set slice_store_step 1.6
# lanes of the return chains end this far from a bank's edge or the store pins
set slice_lane_margin 1.0
# strong drivers after the merge gates whose wires cross a bank
set merge_driver_cells {u_return.g_column*.u_merge.*}
set merge_driver_buffer BUFx12f_ASAP7_75t_L
set merge_driver_reach 30.0

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins: west and east edges on the horizontal layers, south edge on the vertical ones
set pin_layers_side {M4 M6}
set pin_layers_south {M5 M7}
# south pins from the west edge to this far past the west strip; slot controls this far either side of the spine.
# South pins under the first south bank drew the dma response multiplexer into the first column
# channel, and its 968 wires from the response buffer across the first cut, so they stay under the strip.
set south_pin_reach 0.0
set control_pin_reach 40.0

# supply: rails on m1 and m2; m5 straps in the top's rows, m6 straps that join
# the banks' m5 straps between the bus corridors, then an m7, m8, m9 mesh to the bumps
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.16
set m5_offset 1.0
# the top's m5 straps stop this far from a bank's edge; rows end 0.54 um from it anyway
set bank_grid_halo 0.4
# m6 pairs about every 10.9 um: the grid stage stretches the pitch to put a
# pair across the middle of each bank row, where the sign-off's solver feeds each
# of the bank's m5 straps. M7 at its widest, 0.64 um, every 10.8 um: every 5.4 um
# took some 4 mV off the banks' drop, but the router then stopped with 12,304
# violations, and 7,976 with the closer straps over the banks alone (run 22)
set m6_width 0.288
set m6_spacing 0.096
set corridor_height 10.0
set m7_width 0.64
set m7_pitch 10.8
# m8 and m9 straps under 0.5 um wide, which the tech LEF spaces by 0.04 um;
# straps over 1 um wide need 1 um beside a long run
set upper_width 0.48
set upper_pitch 1.08
set bump_pitch 50.0
set bump_pad 16.0
# contact points along a strap under a pad, from the pad's centre
set bump_contacts {-6.0 -3.0 0.0 3.0 6.0}

set signal_layers M2-M7
set clock_layers M4-M7

# the top's own chains are 32 to 47, divided between its two clocks
set scan_chains 16
set scan_first_chain 32
set scan_chain_limit 1000
set scan_clocks {clk hclk}

# Every store and dma write bit crosses from its south row copy to its north one
# in the west strip, some 1,120 wires at the spine, where the arbiter's cells
# stand densest. At 0.6 the router left 2,229 violations there, at 0.45 1,362
# (run 23); 0.40 and 0.45 with sparser M5 straps routed no better globally.
set place_density 0.45
# placement by wire length alone: timing-driven placement buffered the buses
# into some 45,000 repeaters, whose pins crowded the channels; repair after
# placement buffers only what needs it
set global_place_options {}
# wires before routing are estimated on m5: the long ones are the buses on m6,
# and the platform's average of all layers, at 32 ohm/um, doubled the repeaters
set signal_wire_layer M5
set repair_design_options {}
set repair_timing_options {}
set port_buffer BUFx3_ASAP7_75t_L

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* *_ASAP7_75t_R}
set sync_first_stages {u_ahb.u_ack_sync.meta* u_regs.u_req_sync.meta*}

# clock tree: as in the bank, large lvt buffers estimated on m5; the banks' clock
# pins are sinks whose insertion delay comes from their timing view
set cts_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_cluster_size 64
set cts_wire_layer M5
set cts_max_skew 30
# buffers in front of each bank's clock pin, up to this many, bring its registers to the top's mean
set block_clock_pins {u_bank*/clk}
set block_clock_view *dmem_bank_SS.lib
set block_clock_buffer BUFx4_ASAP7_75t_L
set block_clock_most_buffers 4

# the capture gates of the slots and the DMA write one buffer early: a port's hold is judged
# from the mean arrival with no credit for the tree that its reference and the register
# share. The store and DMA data copies that take the captured data go early with them,
# since a copy clocked at the mean missed hold behind an early capture register.
set early_clock_gates {u_arbiter.g_cap_data*.u_gate.u_icg u_arbiter.g_st_data*.u_gate.u_icg
  u_arbiter.u_write_gate.u_icg u_arbiter.u_dma_data_gate.u_icg}
# chains taken leaf by leaf once the tree stands (flow/scan_reorder.tcl)
set scan_leaf_order 1
# held by case analysis in every mode, so repair leaves them unbuffered unless told
set static_ports {test_mode scan_en}
set static_pins {u_bist.bist_en$_*/QN}

# repair after the tree, in ps; hold padding may use the kit's hold buffers
set setup_margin 10
set hold_margin 5
# pad only the ends that miss the margin: padding those that met it narrowly as well took
# 6,091 buffers on the global routes for 401 ends within 5 ps, against 449 (run 20)
set hold_padding missed_only
# Setup is repaired at the tree stage and on the route's extraction, not on the global
# routes: there the repair met the holds that the routed clock wires had moved, could not
# mend them within its cap of buffers, and was taken back whole, in run 19 and in every
# trial of run 21 (with sizing, with buffering alone, with hold repaired first)
set route_repair_setup 0
# On the routed layout, repair in rounds of the layout tool's own, each routed and extracted
# again and taken back if it leaves the route or the timing worse, setup and hold together.
# A single repair that buffered and moved cells had touched 4,690 nets, which the router could
# not lay again (run 26), so threshold swaps alone served until the route was clean; on run
# 30's route they took setup from -50.6 to -49.0 ps, and the rounds from -58.0 to -0.1 ps with
# hold at +5.2 ps on a trial route of the same flow (run 30).
set eco_routed_rounds 1
set eco_setup_margin 20
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
# Without a reserve on M6 and M7 the global routes promised tracks that the
# straps' via arrays and the channels' pin access did not leave, and the
# detailed router's count rose from pass to pass, so both keep 15%. The route
# is taken as it ends after eight passes of the detailed router: a time limit
# cut the ninth pass short in runs 18 to 20, each time with more violations
# than the eighth had left (3,196 against 14,166 in run 19).
# slew repair again on the global routes, where the long nets first show their length
set route_repair_design 1
set route_adjustment 0.1
set route_layer_adjustments {M6 0.15 M7 0.15}
set global_route_options {-allow_congestion}
set detail_route_options {-droute_end_iter 8}
# From the first call's wires a second call of eight passes took run 25's route from
# 442 violations to 6; on a far worse trial route of run 23 it had doubled them
set detail_route_again_options {-droute_end_iter 8}
# A call on the kept wires read afresh, before the markers are mended, took run 31's route from
# the second call's 9 violations to none in 18 s
set detail_route_finish_options {-droute_end_iter 8}
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
