source flow/flat_load.tcl

puts "flat dmem, mode $mode, corner $::env(VIEW_CORNER), top $top_netlist with [dict get $wires top],\
  banks $bank_netlist with [dict get $wires u_bank0]"
puts "banks linked: [llength $banks], sram instances: [llength $srams]"
puts "unlinked instances: [llength $unlinked]"
foreach name $unlinked {
  puts "  unlinked $name"
}

puts "bank pins: [llength [get_pins u_bank0/* -filter {direction == input}]] inputs,\
  [llength [get_pins u_bank0/* -filter {direction == output}]] outputs"
foreach note $spef_notes {
  puts $note
}

# drivers left without wires, apart from those that drive nothing
set unannotated [dict create]
set dangling [dict create]
dict for {level pins} [annotation_by_level unannotated $levels] {
  dict set unannotated $level {}
  dict set dangling $level {}
  foreach pin $pins {
    set driver [get_pins -quiet $pin]
    if {$driver eq ""} {
      set driver [get_ports -quiet $pin]
    }
    set net [get_nets -quiet -of_objects $driver]
    set text ""
    if {$net ne ""} {
      with_output_to_variable text {report_net [get_full_name $net]}
    }
    if {$net eq "" || [regexp {Number of loads: 0\M} $text]} {
      dict lappend dangling $level $pin
    } else {
      dict lappend unannotated $level $pin
    }
  }
}
puts "drivers without parasitics: [counts $unannotated]"
puts "drivers without parasitics or loads: [counts $dangling]"

# every endpoint constrained
set constrained [check_setup -verbose -unconstrained_endpoints]
puts "unconstrained endpoints: [expr {$constrained ? "none" : "found"}]"

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1

# paths across a bank boundary, register to register; the srams are among the bank's registers
set top_registers {}
set bank_registers {}
foreach cell [all_registers -cells] {
  if {[string match {u_bank[0-7]/*} [get_full_name $cell]]} {
    lappend bank_registers $cell
  } else {
    lappend top_registers $cell
  }
}
puts "registers: top [llength $top_registers], banks [llength $bank_registers]"
foreach {direction from to} [list "into the banks" $top_registers $bank_registers \
    "out of the banks" $bank_registers $top_registers] {
  foreach {side delay} {setup max hold min} {
    puts "crossing $direction, $side"
    report_checks -path_delay $delay -from $from -to $to -group_path_count 3 -sort_by_slack -digits 1
  }
}
