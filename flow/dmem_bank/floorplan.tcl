source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area of the synthesized netlist, with the scan flops that replace its flops
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set data_macros {}
set check_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + double([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  switch -- [$master getName] \
    $macro_data {lappend data_macros [$inst getName]} \
    $macro_check {lappend check_macros [$inst getName]}
}
set data_macros [lsort -dictionary $data_macros]
if {[llength $data_macros] != 4 || [llength $check_macros] != 1} {
  error "floorplan: expected four $macro_data and one $macro_check, found [llength $data_macros] and [llength $check_macros]"
}
set check_macro [lindex $check_macros 0]
set data_master [[$block findInst [lindex $data_macros 0]] getMaster]
set check_master [[$block findInst $check_macro] getMaster]
set data_width [expr {double([$data_master getWidth]) / $dbu}]
set data_height [expr {double([$data_master getHeight]) / $dbu}]
set check_width [expr {double([$check_master getWidth]) / $dbu}]

# core from the utilization, in the plan's shape, but wide enough for a macro row
set core_area [expr {($cell_area + $scan_area + $macro_area) / $core_utilization}]
set row_width [expr {2 * $data_width + $pair_channel + $check_channel + $check_width}]
set core_width [expr {max(sqrt($core_area / $core_aspect), $row_width)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]
set rows [expr {2 * int(ceil($core_area / $core_width / $row_height / 2))}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: cells %.1f um2, scan flops %.1f um2 more, macros %.1f um2, core %.2f x %.2f um (%d rows of %d sites)" \
  $cell_area $scan_area $macro_area $core_width $core_height $rows $sites]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macro rows at the north end; y on a multiple of 2.16 um puts the M4 pins on track and the edges on rows
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set macro_step 2.16
set north_y [expr {floor(($core_top - $data_height) / $macro_step) * $macro_step}]
set south_y [expr {floor(($north_y - $data_height) / $macro_step) * $macro_step}]
set west_x $core_left
set east_x [expr {ceil(($core_left + $data_width + $pair_channel - $core_margin) / $site_width) * $site_width + $core_margin}]
set check_x [expr {floor(($core_right - $check_width - $core_margin) / $site_width) * $site_width + $core_margin}]

lassign $data_orient west_orient east_orient
set macro_sites [list \
  [list [lindex $data_macros 0] $west_x $north_y $west_orient] \
  [list [lindex $data_macros 1] $east_x $north_y $east_orient] \
  [list [lindex $data_macros 2] $west_x $south_y $west_orient] \
  [list [lindex $data_macros 3] $east_x $south_y $east_orient] \
  [list $check_macro $check_x $north_y $check_orient]]
foreach placement $macro_sites {
  lassign $placement name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# keep-outs: soft over the pin channels, so that only buffers go there
set pair_left [expr {$west_x + $data_width}]
create_blockage -region [list $pair_left $south_y $east_x $core_top] -soft
set check_left [expr {$east_x + $data_width}]
create_blockage -region [list $check_left $north_y $check_x $core_top] -soft

# rows cut around the macros, then welltaps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins: the store lanes on the side edges beside the logic, where the top's
# buses on m6 reach them from the column channels, the words of the west macros
# on the west edge and those of the east macros on the east edge. Each lane
# keeps the three slots' bits, their byte enables and the dma bits together in
# a span of its own. The read data leave by the east edge into the channel,
# where the top's return registers stand. The spine edge keeps the commands.
set middle [expr {$die_width / 2}]
set lane_count 16
set west_span [expr {($pin_side_reach - $pin_side_start) / $lane_count}]
set east_span [expr {($pin_side_reach_east - $pin_side_start) / $lane_count}]
foreach word {0 1 2 3} {
  for {set byte [expr {8 * $word}]} {$byte < 8 * $word + 8} {incr byte} {
    set lane {}
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
      lappend lane st_data\[$bit\] st_data\[[expr {$bit + 256}]\] st_data\[[expr {$bit + 512}]\]
    }
    lappend lane st_be\[$byte\] st_be\[[expr {$byte + 32}]\] st_be\[[expr {$byte + 64}]\]
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
      lappend lane dma_data\[$bit\]
    }
    # lanes of words 0 and 1 nearest the spine edge, 2 and 3 above them
    set slot [expr {($word / 2) * 8 + $byte % 8}]
    if {$word % 2 == 0} {
      set low [expr {$pin_side_start + $slot * $west_span}]
      set_io_pin_constraint -pin_names $lane -region left:$low-[expr {$low + $west_span}]
    } else {
      # an east lane also takes the read data of its byte and of the same byte of the west word
      for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
        lappend lane rd_data\[$bit\] rd_data\[[expr {$bit - 64}]\]
      }
      set low [expr {$pin_side_start + $slot * $east_span}]
      set_io_pin_constraint -pin_names $lane -region right:$low-[expr {$low + $east_span}]
    }
  }
}

set_io_pin_constraint -pin_names clk -region bottom:[expr {$middle - 2}]-[expr {$middle + 2}]
set commands {rst_n scan_en test_mode scan_in* bist_en bist_clear cmd_* enq_* inj_*}
set_io_pin_constraint -pin_names [get_ports $commands] -region bottom:0-$middle
set outputs {rd_valid rd_line* rd_corrected* rd_uncorrectable* bist_fail* scan_out*}
set_io_pin_constraint -pin_names [get_ports $outputs] -region bottom:$middle-$die_width
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layers_south -min_distance 1 -min_distance_in_tracks

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
