set checkpoint 3_scan_swap
source flow/load.tcl
set_wire_rc -signal -layer $signal_wire_layer

set block [ord::get_db_block]

# the scan swap made the flops anew, outside their fences: they join again by name
proc has_prefix {name prefixes} {
  set name [string map {\\ ""} $name]
  foreach prefix $prefixes {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      return 1
    }
  }
  return 0
}
set prefixes {}
foreach {group parts} $fences {
  foreach part $parts {
    lappend prefixes $group [set ${part}_cells]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  foreach {group names} $prefixes {
    if {[has_prefix [$inst getName] $names]} {
      [$block findGroup $group] addInst $inst
      break
    }
  }
}
foreach group [$block getGroups] {
  set members [llength [$group getInsts]]
  if {!$members} {
    error "global place: the fence [$group getName] has no members"
  }
  puts "global place: fence [$group getName], $members instances"
}

# arbitration core: the data registers and the logic that only feeds them leave the arbiter's fence
set dbu [$block getDbUnitsPerMicron]
set west_group [$block findGroup west]
set data [dict create]
foreach inst [$west_group getInsts] {
  if {[has_prefix [$inst getName] $arbiter_data_cells]} {
    dict set data [$inst getName] 1
  }
}
for {set level 0} {$level < 4} {incr level} {
  foreach inst [$west_group getInsts] {
    if {[dict exists $data [$inst getName]] || [[$inst getMaster] isSequential]} {
      continue
    }
    set loads 0
    set others 0
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      set net [$term getNet]
      incr others [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          if {[dict exists $data [[$load getInst] getName]]} {
            incr loads
          } else {
            incr others
          }
        }
      }
    }
    if {$loads && !$others} {
      dict set data [$inst getName] 1
    }
  }
}
set west_box [lindex [[$west_group getRegion] getBoundaries] 0]
set x1 [$west_box xMin]
set y1 [$west_box yMin]
set x2 [$west_box xMax]
set y2 [$west_box yMax]
set core_area 0.0
set data_area 0.0
set core_insts {}
set data_insts {}
foreach inst [$west_group getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[dict exists $data [$inst getName]]} {
    lappend data_insts $inst
    set data_area [expr {$data_area + $area}]
  } else {
    lappend core_insts $inst
    set core_area [expr {$core_area + $area}]
  }
  $west_group removeInst $inst
}
set west_region [$west_group getRegion]
odb::dbGroup_destroy $west_group
odb::dbRegion_destroy $west_region
lassign [lindex $bank_columns 0] north_bank south_bank
set spine_middle [expr {([[[$block findInst $south_bank] getBBox] yMax] + [[[$block findInst $north_bank] getBBox] yMin]) / 2}]
set core_x2 [expr {$x2 - round($arbiter_core_clearance * $dbu)}]
set core_width [expr {double($core_x2 - $x1) / $dbu}]
set core_height [expr {$core_area / $arbiter_core_utilization / $core_width}]
set core_y1 [expr {max($y1, $spine_middle - round($core_height / 2 * $dbu))}]
set core_y2 [expr {min($y2, $core_y1 + round($core_height * $dbu))}]
# The placer weighs each region's density alone, so where two regions overlap their cells
# can pile up to the sum of both: the data registers take the strip less the core's box.
set data_boxes [list [list $core_x2 $core_y1 $x2 $core_y2]]
if {$core_y1 > $y1} {
  lappend data_boxes [list $x1 $y1 $x2 $core_y1]
}
if {$core_y2 < $y2} {
  lappend data_boxes [list $x1 $core_y2 $x2 $y2]
}
foreach {name boxes insts} [list arbiter_data $data_boxes $data_insts arbiter_core [list [list $x1 $core_y1 $core_x2 $core_y2]] $core_insts] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}
puts [format "global place: arbitration core %.0f um2 in %.1f x %.1f um, %d data cells (%.0f um2) over the strip" \
  $core_area $core_width [expr {double($core_y2 - $core_y1) / $dbu}] [dict size $data] $data_area]

# each column's merge and its banks' return registers in the channel east of the column, along
# the banks' read data pins, so that no merge drifts east along the chain towards the return ports
set dbu [$block getDbUnitsPerMicron]
for {set column 0} {$column < [llength $bank_columns]} {incr column} {
  lassign [lindex $bank_columns $column] north_bank south_bank
  set north_box [[$block findInst $north_bank] getBBox]
  set south_box [[$block findInst $south_bank] getBBox]
  set x1 [expr {[$north_box xMax] + round($bank_halo * $dbu)}]
  set x2 [expr {$x1 + round($merge_width * $dbu)}]
  set y1 [expr {[$south_box yMax] - round($merge_reach * $dbu)}]
  set y2 [expr {[$north_box yMin] + round($merge_reach * $dbu)}]
  set region [odb::dbRegion_create $block merge$column]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region merge$column]
  set names [list [format $merge_cells $column]]
  foreach bank [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
    lappend names [format $return_cells $bank]
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [has_prefix [$inst getName] $names]} {
      $group addInst $inst
    }
  }
  puts "global place: merge$column, [llength [$group getInsts]] instances"
}

if {$slice_placement} {
  source flow/dmem/slices.tcl
}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement {*}$global_place_options -density $place_density

# the slices are legalized with the rest
if {$slice_placement} {
  dict for {name place} $slice_place {
    [$block findInst $name] setPlacementStatus PLACED
  }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $results/4_global_place.odb
write_def $results/4_global_place.def
