source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# names keep the netlist's escapes before brackets
proc has_prefix {name prefixes} {
  set name [string map {\\ ""} $name]
  foreach prefix $prefixes {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      return 1
    }
  }
  return 0
}

proc part_of {name} {
  foreach part {arbiter south dma east spine} {
    if {[has_prefix $name [set ::${part}_cells]]} {
      return $part
    }
  }
  return ""
}

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# banks, found by their master
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [$inst getName]
  }
}
if {[lsort $banks] ne [lsort [concat {*}$bank_columns]]} {
  error "floorplan: the netlist has the banks [lsort $banks], the settings place [concat {*}$bank_columns]"
}
set bank_cell [$db findMaster $bank_master]
set bank_width [expr {double([$bank_cell getWidth]) / $dbu}]
set bank_height [expr {double([$bank_cell getHeight]) / $dbu}]

# each part's logic: its registers and the cells that feed them, first come first served,
# with the scan flops that replace its flops
set parts {arbiter south dma east spine other}
foreach part $parts {
  set part_area($part) 0.0
  set part_flops($part) 0
}
set owner [dict create]
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set part [part_of [$inst getName]]
  if {$part eq ""} {
    continue
  }
  dict set owner [$inst getName] $part
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend queue [$pin getNet] $part
    }
  }
}
while {[llength $queue]} {
  set next {}
  foreach {net part} $queue {
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[dict exists $owner [$inst getName]] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        continue
      }
      dict set owner [$inst getName] $part
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet] $part
        }
      }
    }
  }
  set queue $next
}

# the logic behind some parts' registers, up to the next register or port, goes with them
set behind [dict create]
set queue {}
foreach {instance part} $owner {
  if {$part in $fence_output_cones && [[[$block findInst $instance] getMaster] isSequential]} {
    foreach pin [[$block findInst $instance] getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend queue [$pin getNet] $part
      }
    }
  }
}
while {[llength $queue]} {
  set next {}
  foreach {net part} $queue {
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[dict exists $behind [$inst getName]] || [dict exists $owner [$inst getName]]
          || [$master isBlock] || [$master isSequential]} {
        continue
      }
      dict set behind [$inst getName] $part
      dict set owner [$inst getName] $part
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet] $part
        }
      }
    }
  }
  set queue $next
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set part [expr {[dict exists $owner $name] ? [dict get $owner $name] : "other"}]
  set area [master_area $master]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} [$master getName] -> drive vt]} {
    set area [master_area [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
    incr part_flops($part)
  }
  set part_area($part) [expr {$part_area($part) + $area}]
}
foreach part $parts {
  puts [format "floorplan: %-7s %8.1f um2, %5d flops" $part $part_area($part) $part_flops($part)]
}

# rows: south banks on the core's south edge, north ones on its north edge, the
# spine between. The south origin is the first row at least a margin up that
# puts the mirrored side pins of a south bank on the top's tracks.
set bank_h [$bank_cell getHeight]
set row [expr {round($row_height * $dbu)}]
set pitch [expr {round($side_pin_pitch * $dbu)}]
set offset [expr {round($side_pin_offset * $dbu)}]
set south [expr {round($core_margin * $dbu)}]
while {($south + $bank_h - 2 * $offset) % $pitch} {
  incr south $row
}
set step [expr {round($bank_step_y * $dbu)}]
set north [expr {($south + $bank_h + round($gap_limit * $dbu)) / $step * $step}]
set south_y [expr {double($south) / $dbu}]
set north_y [expr {double($north) / $dbu}]
set core_x0 $core_margin
set core_y0 $south_y
set spine [expr {$north_y - $south_y - $bank_height}]
set core_y1 [expr {$north_y + $bank_height}]
set core_height [expr {$core_y1 - $core_y0}]

# strips from their logic; the south end of the west strip holds the south and dma parts
set south_area [expr {$part_area(south) + $part_area(dma)}]
set west_area [expr {$part_area(arbiter) + $south_area}]
set west_width [expr {ceil($west_area / $core_height / $west_utilization / $site_width) * $site_width}]
set west_width [expr {max($west_width, $strip_min_width)}]
set east_width [expr {ceil($part_area(east) / $core_height / $east_utilization / $site_width) * $site_width}]
set east_width [expr {max($east_width, $strip_min_width)}]
set south_height [expr {ceil($south_area / $west_width / $west_utilization / $row_height) * $row_height}]

# columns west to east, each gap as wide as the limit allows on the pin grid
set columns {}
set x [expr {ceil(($core_x0 + $west_width) / $bank_step_x) * $bank_step_x}]
foreach pair $bank_columns {
  lappend columns $x
  set last_x $x
  set x [expr {floor(($x + $bank_width + $gap_limit) / $bank_step_x) * $bank_step_x}]
}
set core_x1 [expr {$core_x0 + ceil(($last_x + $bank_width + $east_width - $core_x0) / $site_width) * $site_width}]
set die_width [expr {$core_x1 + $core_margin}]
set die_height [expr {$core_y1 + $core_margin}]
puts [format "floorplan: south banks at y %.3f, north banks at y %.3f" $south_y $north_y]
puts [format "floorplan: die %.3f x %.3f um, west strip %.2f um, east strip %.2f um, spine %.2f um, columns at %s" \
  $die_width $die_height [expr {[lindex $columns 0] - $core_x0}] [expr {$core_x1 - $last_x - $bank_width}] $spine \
  [join [lmap c $columns {format %.3f $c}] " "]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

foreach x $columns pair $bank_columns {
  lassign $pair north south
  place_macro -macro_name $north -location [list $x $north_y] -orientation $north_orient -exact
  place_macro -macro_name $south -location [list $x $south_y] -orientation $south_orient -exact
  [$block findInst $north] setPlacementStatus FIRM
  [$block findInst $south] setPlacementStatus FIRM
}

# rows cut around the banks, then welltaps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $bank_halo -halo_width_y $bank_halo

# a placement blockage in front of the west pins of the first column's banks, west of the rows' end cells
set end_width [[[ord::get_db] findMaster $tap_cell] getWidth]
foreach bank [lindex $bank_columns 0] {
  set inst [$block findInst $bank]
  set edge [[$inst getBBox] xMin]
  set pin_y {}
  foreach term [$inst getITerms] {
    set box [$term getBBox]
    if {[$box xMin] == $edge} {
      lappend pin_y [$box yMin] [$box yMax]
    }
  }
  set x2 [expr {$edge - round($bank_halo * $dbu) - $end_width}]
  set x1 [expr {$x2 - round($west_pin_keepout * $dbu)}]
  set y1 [tcl::mathfunc::min {*}$pin_y]
  set y2 [tcl::mathfunc::max {*}$pin_y]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  puts [format "floorplan: no cells in front of the west pins of %s, x %.3f to %.3f, y %.3f to %.3f" \
    $bank [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($y2) / $dbu}]]
}

# Fences, for global placement: the arbiter in the west strip, the registers,
# bist, resets and dma response buffer in its south end, the return ports in
# the east strip. No other cell may enter a fence, so the arbiter and south
# parts take the logic that feeds them along, and the dma buffer its read
# multiplexer. The banks' return registers and the crossbar's merges get
# their fences in the column channels at global placement, after the scan swap.
proc fence {name box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  return [odb::dbGroup_create $region $name]
}
set west_edge [expr {[lindex $columns 0] - $bank_halo}]
set east_edge [expr {$last_x + $bank_width + $bank_halo}]
set south_top [expr {$core_y0 + $south_height}]
set boxes(west) [list $core_x0 $south_top $west_edge $core_y1]
set boxes(south) [list $core_x0 $core_y0 $west_edge $south_top]
set boxes(east) [list $east_edge $core_y0 $core_x1 $core_y1]
foreach {name parts} $fences {
  set group [fence $name $boxes($name)]
  foreach inst [$block getInsts] {
    set instance [$inst getName]
    if {[dict exists $owner $instance] && [dict get $owner $instance] in $parts
        && ([[$inst getMaster] isSequential] || [dict get $owner $instance] in $fence_cones
            || [dict exists $behind $instance])} {
      $group addInst $inst
    }
  }
}

# Pins: slot controls and issue outputs west, beside the spine, with the store
# data and byte enables spread along the whole edge, one stretch for each byte
# of the three slots from byte 0 at the south end; returns east in the same
# order, in two bands (below); the rest south, near the west strip.
set spine_y [expr {$south_y + $bank_height + $spine / 2}]
set control_pins [get_ports {slot*_valid slot*_store slot*_addr* slot*_tag* issue_*}]
set_io_pin_constraint -pin_names $control_pins \
  -region left:[expr {$spine_y - $control_pin_reach}]-[expr {$spine_y + $control_pin_reach}]
set lanes [expr {32 * 3}]
set stretch [expr {$die_height / $lanes}]
for {set byte 0} {$byte < 32} {incr byte} {
  foreach slot {0 1 2} {
    set lane [list slot${slot}_be\[$byte\]]
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
      lappend lane slot${slot}_wdata\[$bit\]
    }
    set low [expr {(3 * $byte + $slot) * $stretch}]
    set_io_pin_constraint -pin_names [get_ports $lane] -region left:$low-[expr {$low + $stretch}]
  }
}
set_io_pin_constraint -pin_names [get_ports {ret*_valid ret*_tag* ret*_ecc}] \
  -region right:[expr {$spine_y - $control_pin_reach}]-[expr {$spine_y + $control_pin_reach}]

# The return data leave in two bands beyond the banks' store pins, where the
# return chains run over the rows (flow/dmem/slices.tcl), so that each chain
# runs straight to its pin: the first 32 byte stretches along the south band,
# the other 64 along the north band.
set store_y {}
foreach bank [lindex $bank_columns 0] {
  foreach term [[$block findInst $bank] getITerms] {
    foreach pattern {st_data* st_be* dma_data*} {
      if {[string match $pattern [[$term getMTerm] getName]]} {
        lassign [$term getAvgXY] ok x y
        lappend store_y [expr {double($y) / $dbu}]
      }
    }
  }
}
set store_y [lsort -real $store_y]
set south_band [list [expr {$south_y + $slice_lane_margin}] [expr {[lindex $store_y 0] - $slice_lane_margin}]]
set north_band [list [expr {[lindex $store_y end] + $slice_lane_margin}] [expr {$core_y1 - $slice_lane_margin}]]
for {set byte 0} {$byte < 32} {incr byte} {
  foreach port {0 1 2} {
    set lane {}
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
      lappend lane ret${port}_data\[$bit\]
    }
    set stretch_index [expr {3 * $byte + $port}]
    if {$stretch_index < 32} {
      lassign $south_band band_low band_high
      set band_stretch [expr {($band_high - $band_low) / 32}]
    } else {
      lassign $north_band band_low band_high
      set band_stretch [expr {($band_high - $band_low) / 64}]
      incr stretch_index -32
    }
    set low [expr {$band_low + $stretch_index * $band_stretch}]
    set_io_pin_constraint -pin_names [get_ports $lane] -region right:$low-[expr {$low + $band_stretch}]
  }
}
set south_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![string match slot* $name] && ![string match issue_* $name] && ![string match ret* $name]} {
    lappend south_pins $port
  }
}
set south_end [expr {[lindex $columns 0] + $south_pin_reach}]
set_io_pin_constraint -pin_names $south_pins -region bottom:0-$south_end
place_pins -hor_layers $pin_layers_side -ver_layers $pin_layers_south -min_distance 1 -min_distance_in_tracks

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
