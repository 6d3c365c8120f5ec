source flow/$design/ir_settings.tcl

# the layout tool names corners, openroad names scenes
proc ir_corner {} {
  if {[info commands sta::find_corner] eq ""} {
    return [sta::cmd_scene]
  }
  if {[sta::find_corner slow] ne "NULL"} {
    return slow
  }
  return [[sta::cmd_corner] name]
}

proc ir_scene {corner} {
  if {[info commands sta::find_corner] eq ""} {
    return [sta::find_scene $corner]
  }
  return [sta::find_corner $corner]
}

# Openroad finds an instance of a DEF by its escaped name alone, so it is given the instance itself.
proc ir_set_inst_power {corner inst watts} {
  if {[info commands psm::set_inst_power] ne ""} {
    psm::set_inst_power [sta::sta_to_db_inst $inst] [ir_scene $corner] $watts
  } else {
    set_pdnsim_inst_power -corner $corner -inst [get_full_name $inst] -power $watts
  }
}

# Each instance draws the power of the level's virus at SS, times ir_scale. SRAMs get their
# specified power on top of their model's own, as the sign-off counts them, and hardened blocks
# the power measured on their own level; the cells share the rest of the level's measured power
# in proportion to the tool's own figures at one global activity.
proc ir_set_power {} {
  set corner [ir_corner]
  set scene [ir_scene $corner]
  set_power_activity -global -activity $::ir_activity

  set cells {}
  set tool_mw 0.0
  set fixed_mw 0.0
  set sram_mw 0.0
  set block_mw 0.0
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set mw [expr {1000.0 * [lindex [sta::instance_power $inst $scene] 3]}]
    if {[dict exists $::ir_sram_mw $master]} {
      set mw [expr {$mw + [dict get $::ir_sram_mw $master]}]
      set sram_mw [expr {$sram_mw + $mw}]
    } elseif {[dict exists $::ir_block_mw $master]} {
      set mw [dict get $::ir_block_mw $master]
      set block_mw [expr {$block_mw + $mw}]
    } else {
      if {$mw > 0} {
        lappend cells $inst $mw
        set tool_mw [expr {$tool_mw + $mw}]
      }
      continue
    }
    ir_set_inst_power $corner $inst [expr {$::ir_scale * $mw / 1000.0}]
    set fixed_mw [expr {$fixed_mw + $mw}]
  }

  set cell_mw [expr {$::ir_power_mw - $fixed_mw}]
  if {$tool_mw <= 0 || $cell_mw <= 0} {
    error "ir: no power left for the cells: level $::ir_power_mw mW, srams and blocks $fixed_mw mW, cells by the tool $tool_mw mW"
  }
  set factor [expr {$cell_mw / $tool_mw}]
  foreach {inst mw} $cells {
    ir_set_inst_power $corner $inst [expr {$::ir_scale * $factor * $mw / 1000.0}]
  }

  set model [format "cells %.2f mW (the tool's %.2f mW at activity %g, times %.3f), srams %.2f mW, blocks %.2f mW, all times %g: %.2f mW" \
    $cell_mw $tool_mw $::ir_activity $factor $sram_mw $block_mw $::ir_scale [expr {$::ir_scale * $::ir_power_mw}]]
  puts "ir: power at 1x, $model"
  return $model
}

# the bumps' source points, written by the grid stage
proc ir_read_bumps {path} {
  if {![file readable $path]} {
    error "ir: no bump file $path"
  }
  set file [open $path]
  set points {VDD {} VSS {}}
  set net ""
  while {[gets $file line] >= 0} {
    if {[regexp {^sources\.(\w+) = \[} $line -> net]} {
      continue
    }
    if {[regexp {^\]} $line]} {
      set net ""
    } elseif {$net ne "" && [regexp {\["(\w+)", *([-0-9.]+), *([-0-9.]+)\]} $line -> layer x y]} {
      if {$layer ne $::ir_source_layer} {
        error "ir: a $net source of $path lies on $layer, not $::ir_source_layer"
      }
      dict lappend points $net $x $y
    }
  }
  close $file
  foreach net {VDD VSS} {
    if {![llength [dict get $points $net]]} {
      error "ir: no $net source points in $path"
    }
  }
  return $points
}

proc ir_set_sources {dir} {
  set options {}
  if {$::ir_sources eq "bumps"} {
    set points [ir_read_bumps $::results/bumps.toml]
    foreach net {VDD VSS} {
      set volts [expr {$net eq "VDD" ? $::ir_supply : 0.0}]
      set file [open $dir/$net.vsrc w]
      foreach {x y} [dict get $points $net] {
        puts $file "$x, $y, $::ir_source_size, $volts"
      }
      close $file
      dict set options $net [list -vsrc $dir/$net.vsrc]
    }
  } elseif {$::ir_sources eq "pins"} {
    # every node of the net's top layer, which holds the level's supply pins
    foreach net {VDD VSS} {
      dict set options $net {-source_type FULL}
    }
  } else {
    error "ir: unknown ir_sources $::ir_sources"
  }
  return $options
}

# drop of VDD below the supply and rise of VSS above 0, in mV, per instance
proc ir_read_voltages {path net} {
  if {![file readable $path] || [file size $path] == 0} {
    error "ir: no voltage file $path"
  }
  set file [open $path]
  gets $file header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "ir: unknown columns in $path: $header"
  }
  set drops {}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {1000.0 * ($net eq "VDD" ? $::ir_supply - $volts : $volts)}]
    lappend drops [list $inst $x $y $drop]
  }
  close $file
  if {![llength $drops]} {
    error "ir: no instances in $path"
  }
  return $drops
}

# analysis of both nets into dir; returns per net the list {inst x y drop} of every instance
proc ir_analyze {dir} {
  file mkdir $dir
  set corner [ir_corner]
  foreach {layer resistance} $::ir_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_pdnsim_net_voltage -net VDD -voltage $::ir_supply -corner $corner
  set_pdnsim_net_voltage -net VSS -voltage 0 -corner $corner
  set sources [ir_set_sources $dir]
  set result {}
  foreach net {VDD VSS} {
    file delete $dir/$net.voltage.csv
    psm::clear_solvers
    analyze_power_grid -net $net -corner $corner {*}[dict get $sources $net] -voltage_file $dir/$net.voltage.csv
    dict set result $net [ir_read_voltages $dir/$net.voltage.csv $net]
  }
  return $result
}

proc ir_worst {drops} {
  set worst [lindex $drops 0]
  foreach item $drops {
    if {[lindex $item 3] > [lindex $worst 3]} {
      set worst $item
    }
  }
  return $worst
}

proc ir_percent {mv} {
  return [expr {100.0 * $mv / 1000.0 / $::ir_supply}]
}

# the instances of hardened blocks, whose drop the tool reports as their worst terminal's
proc ir_blocks {} {
  set blocks {}
  foreach master [dict keys $::ir_block_mw] {
    foreach inst [get_cells -quiet -filter "ref_name == $master"] {
      lappend blocks [get_full_name $inst]
    }
  }
  return [lsort -dictionary $blocks]
}

proc ir_write_summary {path title model result {block_own {}}} {
  set file [open $path w]
  puts $file $title
  puts $file "power: $model"
  puts $file [format "budget: %.2f%% (%.2f mV) of %g V" $::ir_budget_pct [expr {$::ir_budget_pct * 10 * $::ir_supply}] $::ir_supply]
  puts $file ""
  puts $file [format "%-6s %10s %9s  %s" rail "drop (mV)" "drop (%)" "worst place"]
  foreach net {VDD VSS} {
    lassign [ir_worst [dict get $result $net]] inst x y mv
    puts $file [format "%-6s %10.2f %9.3f  %s (%.1f, %.1f)" $net $mv [ir_percent $mv] $inst $x $y]
  }
  set blocks [ir_blocks]

  # worst cell, blocks apart
  if {[llength $blocks]} {
    puts $file ""
    puts $file [format "%-6s %10s %9s  %s" rail "drop (mV)" "drop (%)" "worst cell"]
    foreach net {VDD VSS} {
      set cells {}
      foreach item [dict get $result $net] {
        if {[lsearch -exact $blocks [string map {\\ {}} [lindex $item 0]]] < 0} {
          lappend cells $item
        }
      }
      lassign [ir_worst $cells] inst x y mv
      puts $file [format "%-6s %10.2f %9.3f  %s (%.1f, %.1f)" $net $mv [ir_percent $mv] $inst $x $y]
    }

    puts $file ""
    puts $file "blocks: the top's drop at the terminals, the block's own at the top's scale, and their sum, in mV and % of the supply"
    puts $file [format "%-10s %-4s %8s %8s %8s %8s  %s" block rail top own sum "sum (%)" limit]
    foreach net {VDD VSS} {
      set drops {}
      foreach item [dict get $result $net] {
        dict set drops [lindex $item 0] [lindex $item 3]
      }
      foreach block $blocks {
        if {![dict exists $drops $block]} {
          error "ir: no $net voltage for block $block"
        }
        set top [dict get $drops $block]
        if {[dict exists $block_own $net]} {
          set own [dict get $block_own $net]
          set sum [expr {$top + $own}]
          set verdict [expr {[ir_percent $sum] <= $::ir_total_pct ? "within" : "over"}]
          puts $file [format "%-10s %-4s %8.2f %8.2f %8.2f %8.3f  %s %g%%" $block $net $top $own $sum [ir_percent $sum] $verdict $::ir_total_pct]
        } else {
          puts $file [format "%-10s %-4s %8.2f %8s %8s %8s  %s" $block $net $top - - - "no figure of the block's own"]
        }
      }
    }
  }
  close $file
}

# the worst drop of each rail from a summary of this procedure, scaled from its power to ir_scale
proc ir_read_summary {path} {
  if {![file readable $path]} {
    error "ir: no summary $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {static IR at (\S+) times} $text -> scale]} {
    error "ir: no power scale in $path"
  }
  set worst {}
  foreach net {VDD VSS} {
    if {![regexp -line "^$net +(\\S+) " $text -> mv]} {
      error "ir: no $net line in $path"
    }
    dict set worst $net [expr {$mv * $::ir_scale / $scale}]
  }
  return $worst
}
