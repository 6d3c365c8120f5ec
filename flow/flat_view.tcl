# Timing of the top with the banks' views as flat timing reads it, from the probe of the
# flat netlists (flow/flat_probe.tcl) for this mode and corner. Source it before read_sdc,
# and call flat_view_constants after it.
source $::env(FLAT_PROBE_FILE)

# Port budgets of clk count from the mean arrival of the registers, which flat timing takes
# over the banks' registers too. Each budget is kept as the constraints give it and added again
# from flat timing's reference, so the worse of the two binds. A reference register in a bank
# is taken as the bank's clock pin with the bank's own tree added to an input's delay and
# taken from an output's, on the side of the clock that the check reads: late for launch,
# early for capture.
proc flat_port_delay {command arguments} {
  set clock ""
  set positions {}
  set sides {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-clock -reference_pin}} {
      if {$word eq "-clock"} {
        set clock [lindex $arguments $index+1]
      } else {
        set reference_at [expr {$index + 1}]
      }
      incr index
    } elseif {$word in {-max -min}} {
      lappend sides $word
    } elseif {[string is double -strict $word] && ![llength $positions]} {
      lappend positions $index
    }
  }
  $command {*}$arguments
  if {$clock ne "clk" || ![info exists reference_at]} {
    return
  }
  if {![llength $sides]} {
    set sides {-max -min}
  }
  set delay_at [lindex $positions 0]
  set arguments [lreplace $arguments $reference_at $reference_at $::flat_reference_pin]
  foreach side $sides {
    if {$command eq "::flat_view_set_input_delay"} {
      set offset [expr {$side eq "-max" ? $::flat_reference_late : $::flat_reference_early}]
    } else {
      set offset [expr {$side eq "-max" ? -$::flat_reference_early : -$::flat_reference_late}]
    }
    set delay [expr {[lindex $arguments $delay_at] + $offset}]
    set call [lreplace $arguments $delay_at $delay_at $delay]
    foreach flag [list $side -add_delay] {
      if {$flag ni $call} {
        lappend call $flag
      }
    }
    $command {*}$call
  }
}

rename set_input_delay ::flat_view_set_input_delay
rename set_output_delay ::flat_view_set_output_delay
proc set_input_delay {args} {
  flat_port_delay ::flat_view_set_input_delay $args
}
proc set_output_delay {args} {
  flat_port_delay ::flat_view_set_output_delay $args
}

# Bank outputs that the mode holds constant inside the bank: flat timing reads the gates that
# they reach as switching together, which the banks' views cannot show. Their paths from the
# banks are the same in the mode that leaves them free, and are repaired there.
proc flat_view_constants {} {
  rename ::set_input_delay {}
  rename ::set_output_delay {}
  rename ::flat_view_set_input_delay ::set_input_delay
  rename ::flat_view_set_output_delay ::set_output_delay
  foreach {pin value} $::flat_constant_pins {
    set_case_analysis $value [get_pins $pin]
  }
  puts "flat view: port reference of clk $::flat_reference_pin, +$::flat_reference_late ps late,\
    +$::flat_reference_early ps early; [expr {[llength $::flat_constant_pins] / 2}] bank outputs held"
}
