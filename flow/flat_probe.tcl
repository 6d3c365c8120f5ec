source flow/flat_load.tcl

set probe [open $::env(FLAT_PROBE_FILE) w]
puts $probe "# written by flow/flat_probe.tcl from the flat netlists and wires, mode $mode, corner $::env(VIEW_CORNER)"

# port reference: the register at the mean clock arrival of all registers, banks' included.
# In the banks it is reached as the bank's clock pin plus the bank's own tree, which a
# session with the banks' views can take as that pin and an offset.
set reference [dict get [at_mean_arrival clk] -reference_pin]
set reference_name [get_full_name $reference]
set entry $reference_name
set late 0.0
set early 0.0
if {[regexp {^(u_bank[0-7])/} $reference_name -> bank]} {
  set entry $bank/clk
  set late [expr {[get_property $reference arrival_max_rise] - [get_property [get_pins $entry] arrival_max_rise]}]
  set early [expr {[get_property $reference arrival_min_rise] - [get_property [get_pins $entry] arrival_min_rise]}]
}
puts "port reference of clk: $reference_name, taken as $entry with [format %.2f $late] ps late and\
  [format %.2f $early] ps early"
puts $probe "set flat_reference_pin [list $entry]"
puts $probe "set flat_reference_late [format %.3f $late]"
puts $probe "set flat_reference_early [format %.3f $early]"

# registers in the banks whose next state is a constant of the mode, held at it until no
# more appear; the timer then reads their loads as one signal
proc next_state {cell} {
  set value X
  set select [get_pins -quiet [get_full_name $cell]/SE]
  set data [get_pins -quiet [get_full_name $cell]/D]
  if {$data eq ""} {
    return X
  }
  if {$select ne ""} {
    switch [sta::pin_sim_logic_value $select] {
      0 {set value [sta::pin_sim_logic_value $data]}
      1 {set value [sta::pin_sim_logic_value [get_pins [get_full_name $cell]/SI]]}
    }
  } else {
    set value [sta::pin_sim_logic_value $data]
  }
  # an asynchronous set or reset that can act leaves the register free
  foreach name {SETN RESETN} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne "" && [sta::pin_sim_logic_value $pin] ne "1"} {
      return X
    }
  }
  return $value
}

set bank_registers {}
foreach cell [all_registers -cells -edge_triggered] {
  if {[string match {u_bank[0-7]/*} [get_full_name $cell]]} {
    lappend bank_registers $cell
  }
}
set held [dict create]
set round 0
while 1 {
  incr round
  set found {}
  foreach cell $bank_registers {
    set name [get_full_name $cell]
    if {[dict exists $held $name]} continue
    set value [next_state $cell]
    if {$value in {0 1}} {
      lappend found $name $value
    }
  }
  foreach {name value} $found {
    dict set held $name $value
    foreach pin [get_pins -quiet $name/Q] {
      set_case_analysis $value $pin
    }
    foreach pin [get_pins -quiet $name/QN] {
      set_case_analysis [expr {1 - $value}] $pin
    }
  }
  puts "constant registers, round $round: [expr {[llength $found] / 2}]"
  if {![llength $found]} break
}

set constant_pins {}
foreach bank $bank_names {
  foreach pin [get_pins -filter "direction == output" $bank/*] {
    set name [get_full_name $pin]
    set driver {}
    foreach other [get_pins -quiet -filter "direction == output" -of_objects [get_nets $name]] {
      if {![get_property $other is_hierarchical]} {
        lappend driver $other
      }
    }
    if {[llength $driver] != 1} {
      error "$name: [llength $driver] drivers inside the bank"
    }
    set value [sta::pin_sim_logic_value $driver]
    if {$value in {0 1}} {
      lappend constant_pins $name $value
    }
  }
}
puts "bank outputs held constant in mode $mode: [expr {[llength $constant_pins] / 2}]"
foreach {pin value} $constant_pins {
  puts "  $pin $value"
}
puts $probe "set flat_constant_pins [list $constant_pins]"
close $probe
