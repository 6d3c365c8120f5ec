# Each input but the clock must reach the logic through one buffer on its port net. Setup
# repair may hang new loads on a port net, so a new buffer then takes every load.

proc input_port_nets {} {
  set nets {}
  foreach port [all_inputs -no_clocks] {
    set net [get_nets -quiet -of_objects $port]
    if {$net ne ""} {
      lappend nets $net
    }
  }
  return $nets
}

# a net is well buffered when it has exactly one load, and that load is a buffer
proc port_net_buffered {net} {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1} {
    return 0
  }
  set cell [get_cells -of_objects $loads]
  return [string match "BUF*" [get_property $cell ref_name]]
}

proc restore_port_buffers {buffer_cell} {
  set mended 0
  foreach net [input_port_nets] {
    if {![port_net_buffered $net]} {
      set name [get_full_name $net]
      set base [regsub -all {[^A-Za-z0-9_]} $name _]
      insert_buffer -buffer_cell $buffer_cell -net $name \
        -buffer_name ${base}_port_buffer -net_name ${base}_port_net
      incr mended
    }
  }
  puts "port buffers restored on $mended input nets"
}

# the setting hold_padding picks which ends hold repair pads (a key of the layout
# hook's hold_padding_options)
proc hold_padding_args {} {
  if {![info exists ::hold_padding]} {
    return {}
  }
  return [dict get $::hold_padding_options $::hold_padding]
}

# hold repair keeps off the port nets, so that each keeps its one buffer
proc repair_hold_inside {hold_margin {hold_cells {}}} {
  set nets [input_port_nets]
  set_dont_touch $nets
  if {[llength $hold_cells]} {
    unset_dont_use [get_lib_cells $hold_cells]
  }
  repair_timing -hold -hold_margin $hold_margin {*}[hold_padding_args]
  if {[llength $hold_cells]} {
    set_dont_use [get_lib_cells $hold_cells]
  }
  unset_dont_touch $nets
}

# Nets held constant by case analysis in every mode get no slew repair, so their
# trees are built with the case analysis lifted; the caller reads the constraints again.
proc lift_static_nets {ports pins} {
  foreach port $ports {
    unset_case_analysis [get_ports $port]
  }
  foreach pin $pins {
    unset_case_analysis [get_pins $pin]
  }
}

# A clock gate moved onto the net ahead of its driver is clocked one buffer
# earlier; the registers behind it then sit before the mean arrival.
proc clock_one_buffer_earlier {patterns} {
  set block [ord::get_db_block]
  set moved 0
  foreach pattern $patterns {
    foreach cell [get_cells $pattern] {
      set inst [$block findInst [get_full_name $cell]]
      set clock_pin ""
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getSigType] eq "CLOCK"} {
          set clock_pin $term
        }
      }
      if {$clock_pin eq ""} {
        set clock_pin [$inst findITerm CLK]
      }
      set net [$clock_pin getNet]
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "clock_one_buffer_earlier: [$inst getName] is not driven by a clock buffer"
      }
      set upper [[$driver findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $upper
      puts "clock: [$inst getName] moved from [$net getName] to [$upper getName], ahead of [$driver getName]"
      incr moved
    }
  }
  return $moved
}

# late arrival of a pin at the slow corner, in ps
proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# mean late arrival at the clock pins of the rising edge registers of a clock
proc register_mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "register_mean_arrival: no register of $clock has an arrival"
  }
  return [expr {$sum / $count}]
}

# the late insertion delay behind a block's clock pin, from its view (first entry of the table)
proc view_insertion_delay {view_file} {
  set channel [open $view_file]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $text -> delay]} {
    error "view_insertion_delay: no max_clock_tree_path in $view_file"
  }
  return $delay
}

# Each block's clock pin is delayed by buffers in front of it until its registers, at the
# pin's arrival plus the view's insertion delay, are no earlier than the mean of the top's
# registers by more than half a buffer.
proc delay_block_clock_pins {clock clock_pins view_file buffer_cell most_buffers} {
  set insertion [view_insertion_delay $view_file]
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach name $clock_pins {
    set target [register_mean_arrival $clock]
    set arrival [late_arrival $name]
    set step 0.0
    set added 0
    while {$target - $arrival - $insertion > $step / 2 && $added < $most_buffers} {
      lassign [split $name /] inst_name term_name
      set box [[[$block findInst $inst_name] findITerm $term_name] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      set base [regsub -all {[^A-Za-z0-9_]} $name _]
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] -location [list $x $y] \
        -buffer_name ${base}_delay -net_name ${base}_delay_net
      estimate_parasitics -placement
      set before $arrival
      set arrival [late_arrival $name]
      set step [expr {$arrival - $before}]
      incr added
    }
    puts [format "clock: %s at %.1f ps after %d buffers, its registers %+.1f ps from the top's mean of %.1f ps" \
      $name $arrival $added [expr {$arrival + $insertion - $target}] $target]
  }
}
