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

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement {*}$global_place_options -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $results/4_global_place.odb
write_def $results/4_global_place.def
