set checkpoint 5_scan_stitch
source flow/load.tcl
set_wire_rc -signal -layer $signal_wire_layer

set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# The fences have guided global placement. Legalizing within them would carry
# the cells that repairs add, or that stand at a fence's edge, out of it and
# far from their pins, so from here on every cell only moves locally.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# each merge gate whose output crosses a bank to the next merge gets a strong driver beside it:
# no row stands over a bank, so repair finds no place for a repeater along such a wire
set dbu [$block getDbUnitsPerMicron]
set driven 0
foreach inst [$block getInsts] {
  if {![string match $merge_driver_cells [string map {\\ ""} [$inst getName]]]} continue
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set far 0
    set x0 [lindex [$inst getLocation] 0]
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && abs([lindex [[$load getInst] getLocation] 0] - $x0) > round($merge_driver_reach * $dbu)} {
        set far 1
      }
    }
    if {$far} {
      set name [$net getName]
      set base [regsub -all {[^A-Za-z0-9_]} $name _]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $merge_driver_buffer -net $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${base}_drive -net_name ${base}_far
      incr driven
    }
  }
}
puts "detail place: $driven merge outputs driven across a bank"

estimate_parasitics -placement

# port buffers, then slew, load and fan-out, then setup
buffer_ports -buffer_cell $port_buffer
repair_design {*}$repair_design_options
repair_timing -setup
puts "detail place: [expr {[llength [$block getInsts]] - $start_cells}] cells added by the repairs"

detailed_placement

# The wire length pass moves a cell to the best place for its nets, and took one
# of bank 5's tag registers 36 um along the spine, beyond the return registers'
# reach (run 24), so the return registers keep their legal places through it
set return_prefixes [lmap bank [concat {*}$bank_columns] {format $return_cells [string range $bank 6 end]}]
set held {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach prefix $return_prefixes {
    if {[string equal -length [string length $prefix] $prefix $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
}
improve_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "detail place: [llength $held] return registers held through the wire length pass"
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -digits 1

# cells of the top, taps, endcaps and banks aside, and their threshold mix
array set vt_cells {L 0 SL 0 R 0}
set logic_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $tap_cell && [regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
    incr vt_cells($vt)
    incr logic_cells
  }
}
puts [format "vt mix: %d cells, lvt %d, slvt %d (%.1f%%), rvt %d" $logic_cells \
  $vt_cells(L) $vt_cells(SL) [expr {100.0 * $vt_cells(SL) / $logic_cells}] $vt_cells(R)]

write_db $results/6_detail_place.odb
write_def $results/6_detail_place.def
write_verilog -remove_cells [list $tap_cell] $results/6_detail_place.v
