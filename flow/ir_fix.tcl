set checkpoint $::env(CHECKPOINT)
set ::clock_tree_built 1
source flow/load_corners.tcl
set_propagated_clock [all_clocks]
source flow/ir_analysis.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set report $results/reports/ir_fix.txt
file mkdir $results/reports
set_routing_layers -signal $signal_layers -clock $clock_layers

# trials may lower the threshold to exercise the stage where no window passes it
if {[info exists ::env(IR_HOT_SHARE)]} {
  set ir_hot_share $::env(IR_HOT_SHARE)
}

# timing on the level's extracted wires where they can be had, else on placement estimates
proc stage_timing {spef} {
  global cts_wire_layer
  if {$spef ne "" && [file exists $spef]} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    set wires "extracted wires"
  } else {
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement
    set wires "placement estimates"
  }
  set figures [dict create wires $wires]
  foreach corner {slow fast} {
    set scene [sta::find_corner $corner]
    dict set figures setup_$corner [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    dict set figures hold_$corner [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  }
  sta::redirect_string_begin
  report_clock_skew -clock clk
  set text [sta::redirect_string_end]
  puts $text
  if {![regexp {([-0-9.]+) setup skew} $text -> skew]} {
    error "ir_fix: no setup skew of clk in the report"
  }
  dict set figures skew $skew
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_tns -min
  return $figures
}

proc micron {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# rectangles binned by layer, each with a tag
set bin [expr {2 * $dbu}]
proc index_add {index layer rect {tag {}}} {
  upvar #0 $index bins
  lassign $rect x1 y1 x2 y2
  for {set i [expr {$x1 / $::bin}]} {$i <= $x2 / $::bin} {incr i} {
    for {set j [expr {$y1 / $::bin}]} {$j <= $y2 / $::bin} {incr j} {
      lappend bins($layer,$i,$j) [list $rect $tag]
    }
  }
}

# the tags of the items that a rectangle overlaps
proc index_find {index layer rect} {
  upvar #0 $index bins
  lassign $rect x1 y1 x2 y2
  set found {}
  for {set i [expr {$x1 / $::bin}]} {$i <= $x2 / $::bin} {incr i} {
    for {set j [expr {$y1 / $::bin}]} {$j <= $y2 / $::bin} {incr j} {
      if {![info exists bins($layer,$i,$j)]} {
        continue
      }
      foreach item $bins($layer,$i,$j) {
        if {[overlaps $rect [lindex $item 0]]} {
          lappend found [lindex $item 1]
        }
      }
    }
  }
  return $found
}

proc index_clear {index layer rect} {
  return [expr {![llength [index_find $index $layer $rect]]}]
}

proc grow {rect margin} {
  lassign $rect x1 y1 x2 y2
  return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# a master's shape placed in the design, for the orientations of this floorplan
proc place_rect {inst box} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  switch [$inst getOrient] {
    R0 {}
    MX {lassign [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] x1 y1 x2 y2}
    MY {lassign [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] x1 y1 x2 y2}
    R180 {lassign [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] x1 y1 x2 y2}
    default {error "ir_fix: [$inst getName] is placed [$inst getOrient]"}
  }
  return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

# signal wires, ports and macro pins that new metal keeps clear of
proc build_index {layers} {
  global block
  array unset ::signal_shapes
  set count 0
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer in $layers} {
            index_add ::signal_shapes $layer [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            incr count
          }
        }
      } else {
        set layer [[$shape getTechLayer] getName]
        if {$layer in $layers} {
          index_add ::signal_shapes $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          incr count
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $layers} {
          index_add ::signal_shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          incr count
        }
      }
    }
  }
  # macros' signal pins and obstructions; their supply pins are the grid's to join
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] eq "NULL"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in $layers} {
        index_add ::signal_shapes $layer [place_rect $inst $box]
        incr count
      }
    }
  }
  return $count
}

# supply stripes of one net on one layer
proc supply_stripes {net layer} {
  set rects {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $rects
}

proc supply_vias {} {
  set vias {}
  foreach net {VDD VSS} {
    foreach swire [[$::block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lappend vias $box
        }
      }
    }
  }
  return $vias
}

# the width of most of a layer's stripes, across their run
proc stripe_width {layer horizontal} {
  set counts {}
  foreach net {VDD VSS} {
    foreach rect [supply_stripes $net $layer] {
      lassign $rect x1 y1 x2 y2
      dict incr counts [expr {$horizontal ? $y2 - $y1 : $x2 - $x1}]
    }
  }
  if {![dict size $counts]} {
    error "ir_fix: no supply stripes on $layer"
  }
  set best 0
  dict for {width count} $counts {
    if {$best == 0 || $count > [dict get $counts $best]} {
      set best $width
    }
  }
  return $best
}

# a stretch from lo to hi, less the intervals that a keep-out list takes from it
proc stretch_pieces {lo hi blocked} {
  set pieces [list [list $lo $hi]]
  foreach cut $blocked {
    lassign $cut c1 c2
    set next {}
    foreach piece $pieces {
      lassign $piece p1 p2
      if {$c2 <= $p1 || $c1 >= $p2} {
        lappend next $piece
        continue
      }
      if {$c1 > $p1} {
        lappend next [list $p1 $c1]
      }
      if {$c2 < $p2} {
        lappend next [list $c2 $p2]
      }
    }
    set pieces $next
  }
  return $pieces
}

proc make_rect {horizontal along1 along2 cross1 cross2} {
  if {$horizontal} {
    return [list $along1 $cross1 $along2 $cross2]
  }
  return [list $cross1 $along1 $cross2 $along2]
}

# New stripes on the bump layer keep off the pads, whose source points are the grid stage's.
proc layer_keepouts {layer} {
  global ir_sources ir_source_layer block dbu
  set rects {}
  if {$ir_sources ne "bumps" || $layer ne $ir_source_layer} {
    return $rects
  }
  set die [$block getDieArea]
  set pitch [expr {round($::bump_pitch * $dbu)}]
  set half [expr {round($::bump_pad * $dbu / 2)}]
  for {set y [expr {$pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
    for {set x [expr {$pitch / 2}]} {$x < [$die xMax]} {incr x $pitch} {
      lappend rects [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    }
  }
  return $rects
}

# New stripes go into the gaps between a layer's own, at most one a gap in each hot window.
# A gap belongs to the net of the stripe below or west of it; where only one net is hot, that
# net takes every gap. On a layer that carries signals a stripe takes the first free place
# from the gap's middle outwards.
proc add_stripes {hot signal_layers} {
  global tech block dbu window core ir_strap_layers ir_min_strap
  set stripes {}
  set swires {}
  foreach net {VDD VSS} {
    dict set swires $net [odb::dbSWire_create [$block findNet $net] ROUTED]
  }
  lassign $core core_x1 core_y1 core_x2 core_y2
  set min_length [expr {round($ir_min_strap * $dbu)}]
  foreach layer $ir_strap_layers {
    set tech_layer [$tech findLayer $layer]
    set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
    set width [stripe_width $layer $horizontal]
    set spacing [$tech_layer getSpacing $width $window]
    set pitch [$tech_layer getPitch]
    set keepouts [layer_keepouts $layer]
    set existing {}
    foreach net {VDD VSS} {
      foreach rect [supply_stripes $net $layer] {
        lappend existing [list $net $rect]
      }
    }
    foreach net {VDD VSS} {
      set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
      foreach key [dict get $hot $net] {
        lassign $key i j
        set area [list [expr {max($i * $window, $core_x1)}] [expr {max($j * $window, $core_y1)}] \
          [expr {min(($i + 1) * $window, $core_x2)}] [expr {min(($j + 1) * $window, $core_y2)}]]
        lassign $area x1 y1 x2 y2
        if {$x1 >= $x2 || $y1 >= $y2} {
          continue
        }
        lassign [expr {$horizontal ? [list $x1 $x2 $y1 $y2] : [list $y1 $y2 $x1 $x2]}] along1 along2 cross1 cross2
        # the lanes of the stripes that run through the window, wherever they lie across it
        set lanes {}
        foreach item $existing {
          lassign $item owner rect
          lassign $rect r1 r2 r3 r4
          if {$horizontal ? ($r1 < $x2 && $x1 < $r3) : ($r2 < $y2 && $y1 < $r4)} {
            lappend lanes [expr {$horizontal ? [list $r2 $r4 $owner] : [list $r1 $r3 $owner]}]
          }
        }
        set lanes [lsort -integer -index 0 $lanes]
        set along_index [expr {$horizontal ? $i : $j}]
        for {set k 0} {$k + 1 < [llength $lanes]} {incr k} {
          lassign [lindex $lanes $k] - low owner
          set high [lindex $lanes [expr {$k + 1}] 0]
          if {$high <= $cross1 || $low >= $cross2} {
            continue
          }
          if {$owner ne $net && [dict exists $::hot_set $other,$i,$j]} {
            continue
          }
          if {[info exists used($layer,$low,$along_index)]} {
            continue
          }
          set first [expr {max($low, $cross1) + $spacing + $width / 2}]
          set last [expr {min($high, $cross2) - $spacing - ($width - $width / 2)}]
          if {$first > $last} {
            continue
          }
          set middle [expr {($low + $high) / 2}]
          set middle [expr {$middle - $middle % 2}]
          for {set step 0} {$step * $pitch <= max($middle - $first, $last - $middle)} {incr step} {
            set placed 0
            foreach centre [list [expr {$middle + $step * $pitch}] [expr {$middle - $step * $pitch}]] {
              if {$centre < $first || $centre > $last} {
                continue
              }
              set lane1 [expr {$centre - $width / 2}]
              set lane2 [expr {$lane1 + $width}]
              set blocked {}
              foreach keepout $keepouts {
                lassign $keepout k1 k2 k3 k4
                lassign [expr {$horizontal ? [list $k1 $k3 $k2 $k4] : [list $k2 $k4 $k1 $k3]}] a1 a2 c1 c2
                if {$c1 < $lane2 + $spacing && $lane1 - $spacing < $c2} {
                  lappend blocked [list [expr {$a1 - $spacing}] [expr {$a2 + $spacing}]]
                }
              }
              set rects {}
              foreach piece [stretch_pieces $along1 $along2 $blocked] {
                lassign $piece p1 p2
                if {$p2 - $p1 < $min_length} {
                  continue
                }
                lappend rects [make_rect $horizontal $p1 $p2 $lane1 $lane2]
              }
              # clear of signals, and of new stripes but those of this net in this lane
              set free [llength $rects]
              foreach rect $rects {
                set wide [grow $rect $spacing]
                if {$layer in $signal_layers && ![index_clear ::signal_shapes $layer $wide]} {
                  set free 0
                }
                foreach tag [index_find ::new_stripes $layer $wide] {
                  if {$tag ne [list $net $lane1]} {
                    set free 0
                  }
                }
              }
              if {!$free} {
                continue
              }
              foreach rect $rects {
                lassign $rect r1 r2 r3 r4
                set box [odb::dbSBox_create [dict get $swires $net] $tech_layer $r1 $r2 $r3 $r4 STRIPE]
                index_add ::new_stripes $layer $rect [list $net $lane1]
                lappend stripes [list $net $layer $rect $box]
              }
              set used($layer,$low,$along_index) 1
              set placed 1
              break
            }
            if {$placed} {
              break
            }
          }
        }
      }
    }
  }
  return $stripes
}

# vias by the grid generator on the wires as they stand, with the grid stage's cut pitches;
# a stack that would touch a signal wire is taken out
proc connect_stripes {stripes signal_layers} {
  global block tech ir_via_connects
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        set old([$box getId]) 1
      }
    }
  }
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -existing -name ir_fix
  foreach {layers cut_pitch} $ir_via_connects {
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid ir_fix -layers $layers
    } else {
      add_pdn_connect -grid ir_fix -layers $layers -cut_pitch $cut_pitch
    }
  }
  pdngen

  # the generator also patches small metal at some stacks; those patches go with their stacks
  set stacks {}
  set ::patches {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[info exists old([$box getId])]} {
          continue
        }
        if {[$box isVia]} {
          dict lappend stacks "$net [$box getViaXY]" $box
        } else {
          lappend ::patches $box
        }
      }
    }
  }
  set removed 0
  dict for {place boxes} $stacks {
    set touches 0
    foreach box $boxes {
      foreach shape [$box getViaBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] ne "ROUTING" || [$layer getName] ni $signal_layers} {
          continue
        }
        set rect [grow [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] [$layer getSpacing]]
        if {![index_clear ::signal_shapes [$layer getName] $rect]} {
          set touches 1
        }
      }
    }
    if {$touches} {
      foreach box $boxes {
        odb::dbSBox_destroy $box
      }
      dict unset stacks $place
      incr removed
    }
  }
  puts "ir_fix: [dict size $stacks] new via stacks, $removed taken out where they would touch a signal"
  return [dict values $stacks]
}

# A new stripe must join the grid above and below, or twice on its one side; one that does not
# is taken out with its via stacks.
proc keep_joined_stripes {stripes stacks} {
  global tech ir_via_connects
  array unset ::stripe_index
  foreach item $stripes {
    lassign $item net layer rect box
    index_add ::stripe_index $layer $rect [$box getId]
  }
  set joins {}
  set number 0
  foreach stack $stacks {
    foreach box $stack {
      set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
      set bottom [[$via getBottomLayer] getRoutingLevel]
      foreach shape [$box getViaBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        set side [expr {$bottom < [$layer getRoutingLevel] ? "below" : "above"}]
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        foreach id [index_find ::stripe_index [$layer getName] $rect] {
          dict lappend joins $id,$side $number
        }
      }
    }
    incr number
  }

  set kept {}
  set dropped 0
  foreach item $stripes {
    lassign $item net layer rect box
    set level [[$tech findLayer $layer] getRoutingLevel]
    set partners {}
    foreach {layers cut_pitch} $ir_via_connects {
      if {$layer in $layers} {
        foreach partner $layers {
          if {$partner ne $layer} {
            lappend partners [expr {[[$tech findLayer $partner] getRoutingLevel] < $level ? "below" : "above"}]
          }
        }
      }
    }
    set id [$box getId]
    set below [expr {[dict exists $joins $id,below] ? [llength [lsort -unique [dict get $joins $id,below]]] : 0}]
    set above [expr {[dict exists $joins $id,above] ? [llength [lsort -unique [dict get $joins $id,above]]] : 0}]
    if {"below" in $partners && "above" in $partners} {
      set joined [expr {$below > 0 && $above > 0}]
    } else {
      set joined [expr {$below + $above >= 2}]
    }
    if {$joined} {
      lappend kept $item
      continue
    }
    foreach side {below above} {
      if {[dict exists $joins $id,$side]} {
        foreach number [lsort -unique [dict get $joins $id,$side]] {
          if {![info exists gone($number)]} {
            set gone($number) 1
            foreach via [lindex $stacks $number] {
              odb::dbSBox_destroy $via
            }
          }
        }
      }
    }
    odb::dbSBox_destroy $box
    incr dropped
  }
  set left {}
  for {set number 0} {$number < [llength $stacks]} {incr number} {
    if {![info exists gone($number)]} {
      lappend left [lindex $stacks $number]
    }
  }
  puts "ir_fix: [llength $kept] new stripes joined to the grid, $dropped taken out"
  return [list $kept $left]
}

# the shapes that the connectivity check of a net finds cut off
proc cut_off_shapes {net path} {
  file delete $path
  if {![catch {check_power_grid -net $net -error_file $path}]} {
    return {}
  }
  if {![file readable $path]} {
    error "ir_fix: the check of $net failed without a report"
  }
  set file [open $path]
  set rects {}
  foreach {-> x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $file]] {
    lappend rects [list [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]]
  }
  close $file
  if {![llength $rects]} {
    error "ir_fix: the check of $net failed and $path names no shape"
  }
  return $rects
}

# patches that no longer touch a via of the stage are taken out
proc drop_orphan_patches {stacks} {
  array unset ::stack_index
  foreach stack $stacks {
    foreach box $stack {
      foreach shape [$box getViaBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          index_add ::stack_index [$layer getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] 1
        }
      }
    }
  }
  set left {}
  foreach box $::patches {
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[llength [index_find ::stack_index [[$box getTechLayer] getName] $rect]]} {
      lappend left $box
    } else {
      odb::dbSBox_destroy $box
    }
  }
  set ::patches $left
}

# via stacks that touch a cut-off shape are taken out, which can leave stripes to go in turn
proc drop_cut_off_stacks {stacks rects} {
  set left {}
  set dropped 0
  foreach stack $stacks {
    set touches 0
    foreach box $stack {
      foreach rect $rects {
        if {[overlaps [grow $rect 1] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
          set touches 1
        }
      }
    }
    if {$touches} {
      foreach box $stack {
        odb::dbSBox_destroy $box
      }
      incr dropped
    } else {
      lappend left $stack
    }
  }
  puts "ir_fix: $dropped via stacks taken out that the grid check found cut off"
  return $left
}

# A clock buffer in a hot window with another nearer than ir_clock_gap um moves ir_clock_move um
# away from the clock buffers around it, weighted by their nearness; legalization follows.
proc spread_clock_buffers {hot} {
  global block dbu window core ir_clock_gap ir_clock_move ir_clock_buffers
  lassign $core core_x1 core_y1 core_x2 core_y2
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match $ir_clock_buffers [$inst getName]]} {
      set box [$inst getBBox]
      lappend buffers [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set gap [expr {$ir_clock_gap * $dbu}]
  set step [expr {$ir_clock_move * $dbu}]
  set moves {}
  foreach item $buffers {
    lassign $item inst x y
    if {[$inst isFixed] || "[expr {$x / $window}] [expr {$y / $window}]" ni $hot} {
      continue
    }
    set nearest $window
    set push_x 0.0
    set push_y 0.0
    foreach other $buffers {
      lassign $other other_inst other_x other_y
      set dx [expr {double($x - $other_x)}]
      set dy [expr {double($y - $other_y)}]
      set distance [expr {hypot($dx, $dy)}]
      if {$other_inst eq $inst || $distance > $window} {
        continue
      }
      if {$distance == 0} {
        set dx 1.0
        set distance 1.0
      }
      set nearest [expr {min($nearest, $distance)}]
      set push_x [expr {$push_x + $dx / ($distance * $distance)}]
      set push_y [expr {$push_y + $dy / ($distance * $distance)}]
    }
    set length [expr {hypot($push_x, $push_y)}]
    if {$nearest < $gap && $length > 0} {
      lappend moves [list $inst [expr {$step * $push_x / $length}] [expr {$step * $push_y / $length}]]
    }
  }
  foreach move $moves {
    lassign $move inst dx dy
    set box [$inst getBBox]
    set new_x [expr {max($core_x1, min(round([$box xMin] + $dx), $core_x2 - [$box getDX]))}]
    set new_y [expr {max($core_y1, min(round([$box yMin] + $dy), $core_y2 - [$box getDY]))}]
    $inst setLocation $new_x $new_y
  }
  return [llength $moves]
}

# before: timing as the routed layout has it, and the drop at the virus power
set route_spef [expr {[file exists $results/$checkpoint.spef] ? "$results/$checkpoint.spef" : ""}]
puts "ir_fix: timing before"
set before [stage_timing $route_spef]
set model [ir_set_power]
set result [ir_analyze $results/ir/ir_fix_before]
set worst_before {}
foreach net {VDD VSS} {
  dict set worst_before $net [lindex [ir_worst [dict get $result $net]] 3]
}

# hot windows of each net. The analysis gives a block one figure, its worst terminal, so a
# block over the threshold makes every window over it hot.
set window [expr {round($ir_window * $dbu)}]
set core [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]]
set threshold [expr {$ir_hot_share * $ir_budget_pct * 10 * $ir_supply}]
set blocks {}
foreach name [ir_blocks] {
  dict set blocks $name [[$block findInst $name] getBBox]
}
set hot {VDD {} VSS {}}
set hot_set {}
foreach net {VDD VSS} {
  foreach item [dict get $result $net] {
    lassign $item inst x y mv
    if {$mv <= $threshold} {
      continue
    }
    if {[dict exists $blocks $inst]} {
      set box [dict get $blocks $inst]
      set keys {}
      for {set i [expr {[$box xMin] / $window}]} {$i <= [$box xMax] / $window} {incr i} {
        for {set j [expr {[$box yMin] / $window}]} {$j <= [$box yMax] / $window} {incr j} {
          lappend keys "$i $j"
        }
      }
    } else {
      set keys [list "[expr {int($x * $dbu) / $window}] [expr {int($y * $dbu) / $window}]"]
    }
    foreach key $keys {
      if {![dict exists $hot_set $net,[join $key ,]]} {
        dict set hot_set $net,[join $key ,] 1
        dict lappend hot $net $key
      }
    }
  }
}
set hot_count [expr {[llength [dict get $hot VDD]] + [llength [dict get $hot VSS]]}]
set hot_all [lsort -unique [concat [dict get $hot VDD] [dict get $hot VSS]]]
set file [open $results/ir/ir_fix_before/hot_windows.txt w]
foreach net {VDD VSS} {
  foreach key [dict get $hot $net] {
    lassign $key i j
    puts $file [format "%s %.1f %.1f %.1f %.1f" $net [micron [expr {$i * $window}]] [micron [expr {$j * $window}]] \
      [micron [expr {($i + 1) * $window}]] [micron [expr {($j + 1) * $window}]]]
  }
}
close $file
set rule [format "windows of %g um whose worst drop passes %g of the %g%% budget (%.2f mV)" \
  $ir_window $ir_hot_share $ir_budget_pct $threshold]
puts "ir_fix: [llength [dict get $hot VDD]] VDD and [llength [dict get $hot VSS]] VSS windows hot, $rule"

proc router_violations {path} {
  if {![file readable $path]} {
    return "-"
  }
  set file [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# the router's report of the stage that made the input, or of the route
set violations_before "-"
foreach path [list $results/reports/[regsub {^[0-9]+_} $checkpoint {}]_drc.rpt $results/reports/route_drc.rpt] {
  if {[file readable $path]} {
    set violations_before [router_violations $path]
    break
  }
}
set added_stripes {}
set vias_added 0
set pushed 0
set moved {}
set rerouted 0
set wires_after $route_spef
if {$hot_count == 0} {
  puts "ir_fix: no window passes the threshold, so the routed layout is written unchanged"
  set after $before
  set worst_after $worst_before
  set violations_after $violations_before
  write_db $results/8_ir.odb
  write_def $results/8_ir.def
  if {$route_spef ne ""} {
    file copy -force $route_spef $results/8_ir.spef
  }
} else {
  foreach inst [$block getInsts] {
    set place([$inst getName]) [$inst getLocation]
  }

  # signal layers that the new stripes and their vias reach
  set levels {}
  foreach {layers cut_pitch} $ir_via_connects {
    foreach layer $layers {
      lappend levels [[$tech findLayer $layer] getRoutingLevel]
    }
  }
  lassign [split $signal_layers -] low high
  set low [expr {max([[$tech findLayer $low] getRoutingLevel], [tcl::mathfunc::min {*}$levels])}]
  set high [expr {min([[$tech findLayer $high] getRoutingLevel], [tcl::mathfunc::max {*}$levels])}]
  set signal_list {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
      lappend signal_list [$layer getName]
    }
  }
  puts "ir_fix: [build_index $signal_list] signal shapes on $signal_list"

  # stripes and their vias, until the grid is whole
  set supply_vias_before [llength [supply_vias]]
  global_route -start_incremental
  set added_stripes [add_stripes $hot $signal_list]
  set stacks [connect_stripes $added_stripes $signal_list]
  lassign [keep_joined_stripes $added_stripes $stacks] added_stripes stacks
  drop_orphan_patches $stacks
  for {set round 0} {1} {incr round} {
    set rects {}
    foreach net {VDD VSS} {
      lappend rects {*}[cut_off_shapes $net $results/reports/ir_fix_grid_$net.rpt]
    }
    if {![llength $rects]} {
      break
    }
    if {$round == 3} {
      error "ir_fix: the grid is still cut off after three rounds, see $results/reports/ir_fix_grid_*.rpt"
    }
    set stacks [drop_cut_off_stacks $stacks $rects]
    lassign [keep_joined_stripes $added_stripes $stacks] added_stripes stacks
    drop_orphan_patches $stacks
  }
  set vias_added [expr {[llength [supply_vias]] - $supply_vias_before}]

  # clock buffers, and the wires of all that moved
  set pushed [spread_clock_buffers $hot_all]
  detailed_placement
  check_placement -verbose
  set nets {}
  foreach inst [$block getInsts] {
    if {[$inst getLocation] ne $place([$inst getName])} {
      lassign $place([$inst getName]) x0 y0
      lassign [$inst getLocation] x1 y1
      lappend moved [list [$inst getName] [micron [expr {hypot($x1 - $x0, $y1 - $y0)}]]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set rerouted [dict size $nets]
  global_route -end_incremental
  detailed_route -output_drc $results/reports/ir_fix_drc.rpt {*}$ir_route_options
  global_connect
  set violations_after [router_violations $results/reports/ir_fix_drc.rpt]

  write_db $results/8_ir.odb
  write_def $results/8_ir.def

  # timing on the same kind of wires as before
  file delete $results/8_ir.spef
  set wires_after ""
  if {$route_spef ne ""} {
    if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
      error "ir_fix: the routed level was extracted before the stage and cannot be now: $message"
    }
    write_spef $results/8_ir.spef
    set wires_after $results/8_ir.spef
  }
  puts "ir_fix: timing after"
  set after [stage_timing $wires_after]
  set result [ir_analyze $results/ir/ir_fix_after]
  set worst_after {}
  foreach net {VDD VSS} {
    dict set worst_after $net [lindex [ir_worst [dict get $result $net]] 3]
  }
}

# the stage must lower the drop and keep setup and hold where they were met
set worse {}
foreach net {VDD VSS} {
  if {[dict get $worst_after $net] > [dict get $worst_before $net]} {
    lappend worse "the $net drop rose"
  }
}
foreach figure {setup_slow setup_fast hold_slow hold_fast} {
  if {[dict get $before $figure] >= 0 && [dict get $after $figure] < 0} {
    lappend worse "$figure is now missed"
  }
}

# the record of the stage
set counts {}
set lengths {}
foreach item $added_stripes {
  lassign $item net layer rect
  lassign $rect x1 y1 x2 y2
  dict incr counts $layer
  dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) + max($x2 - $x1, $y2 - $y1)}]
}
set file [open $report w]
puts $file "$design: IR hot-spot stage on $checkpoint, static IR at $ir_scale times the virus power at SS"
puts $file "power: $model"
puts $file "hot spots: $rule"
puts $file "hot windows: [llength [dict get $hot VDD]] VDD, [llength [dict get $hot VSS]] VSS"
if {$hot_count == 0} {
  puts $file "no window passes the threshold: 8_ir is the routed layout unchanged"
}
foreach layer $ir_strap_layers {
  set count [expr {[dict exists $lengths $layer] ? [dict get $counts $layer] : 0}]
  set length [expr {[dict exists $lengths $layer] ? [micron [dict get $lengths $layer]] : 0}]
  puts $file [format "stripes on %s: %d, %.1f um" $layer $count $length]
}
puts $file "supply vias added: $vias_added"
set longest 0.0
foreach item $moved {
  set longest [expr {max($longest, [lindex $item 1])}]
}
puts $file [format "clock buffers pushed: %d; cells moved: %d, at most %.2f um; nets routed again: %d" \
  $pushed [llength $moved] $longest $rerouted]
puts $file "timing before on [dict get $before wires], after on [dict get $after wires]"
puts $file ""
puts $file [format "%-28s %10s %10s" figure before after]
foreach net {VDD VSS} {
  set mv_before [dict get $worst_before $net]
  set mv_after [dict get $worst_after $net]
  puts $file [format "%-28s %10.2f %10.2f" "$net drop (mV)" $mv_before $mv_after]
  puts $file [format "%-28s %10.3f %10.3f" "$net drop (%)" [ir_percent $mv_before] [ir_percent $mv_after]]
}
foreach {figure label} {setup_slow "setup, slow corner (ps)" setup_fast "setup, fast corner (ps)"
    hold_slow "hold, slow corner (ps)" hold_fast "hold, fast corner (ps)" skew "clk skew, setup (ps)"} {
  puts $file [format "%-28s %10.1f %10.1f" $label [dict get $before $figure] [dict get $after $figure]]
}
puts $file [format "%-28s %10s %10s" "cells moved" 0 [llength $moved]]
puts $file [format "%-28s %10s %10s" "router violations" $violations_before $violations_after]
close $file
puts [read [open $report]]
if {[llength $worse]} {
  error "ir_fix: [join $worse {, }]; the layout is not taken"
}
