set checkpoint 8_route
set ::clock_tree_built 1
source flow/load_corners.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing on the route's own extraction, a file for each corner, since repair before
# detailed routing went by estimates that the routed clock wires then moved
# a route left with faults has no extraction; it passes on unchanged, to be judged as it is
set spef $results/8_route.spef
if {![file exists $spef]} {
  puts "eco: no extraction of the route in $spef, so no repair is made and the route passes on unchanged"
  write_db $results/8_eco.odb
  write_def $results/8_eco.def
  file delete $results/8_eco.spef
  exit 0
}
read_spef -corner slow $spef
read_spef -corner fast $spef

proc report_eco {title} {
  puts "eco: $title"
  report_worst_slack -max
  report_wns
  report_tns
  report_worst_slack -min
  report_wns -min
  report_tns -min
}
report_eco "before, extracted"

# what each net connects and where each cell stands, to find the wires that the repair breaks
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach term [$net getITerms] {
      lappend names "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}
set block [ord::get_db_block]
if {[info exists eco_routed_rounds] && $eco_routed_rounds} {
  repair_on_routes $eco_setup_margin $hold_margin $hold_cells $detail_route_options
} else {
  set pins_before [net_pins]
  set places_before [cell_places]
  global_route -start_incremental
  # the ECO may take its own, narrower moves, so that few cells change on the routed layout
  if {[info exists eco_repair_timing_options]} {
    repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_repair_timing_options
  } else {
    repair_timing -setup -setup_margin $setup_margin {*}$repair_timing_options
  }
  restore_port_buffers $port_buffer
  if {![info exists eco_repair_hold] || $eco_repair_hold} {
    repair_hold_inside $hold_margin $hold_cells
  }
  detailed_placement
  check_placement -verbose

  # wires of nets whose pins changed or whose cells moved are laid again
  set touched {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  dict for {name place} [cell_places] {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
      foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $results/reports/congestion_eco.rpt
  detailed_route -output_drc $results/reports/eco_drc.rpt -verbose 1 {*}$detail_route_options
  if {[info exists detail_route_again_options] && [detailed_route_num_drvs] > 0} {
    puts "eco: [detailed_route_num_drvs] violations left, routing again from these wires"
    detailed_route -output_drc $results/reports/eco_drc.rpt -verbose 1 {*}$detail_route_again_options
  }
}
check_placement
global_connect

write_db $results/8_eco.odb
write_def $results/8_eco.def

# The repair is taken back when its route leaves more violations than the one it started
# from, or cannot be extracted: on run 25's route it moved the cells of 4,690 nets, and
# their new wires left 16,304 violations
set route_violations 0
set report [open $results/reports/route_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr route_violations
  }
}
close $report
set eco_violations [detailed_route_num_drvs]
file delete $results/8_eco.spef
if {$eco_violations > $route_violations
    || [catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
  puts "eco: the repair's route left $eco_violations violations against the route's $route_violations, so the repair is taken back"
  foreach suffix {odb def spef} {
    file copy -force $results/8_route.$suffix $results/8_eco.$suffix
  }
  exit 0
}
write_spef $results/8_eco.spef
read_spef -corner slow $results/8_eco.spef
read_spef -corner fast $results/8_eco.spef
report_eco "after, extracted"
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "cells: [llength [$block getInsts]]"
