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
