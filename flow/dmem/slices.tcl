# Bit slices of the buses that cross the bank rows. Every bank of a row has
# its pins at the same heights, so a register or gate put at the height of its
# bit's bank pin sends that bit straight along the row on M6. Placed by
# wire length alone, the merges gathered at both ends of their fences and
# their 1,024 chain wires a column crowded two 40 um bands (run 22).
# The cells placed here are held while the rest is placed around them.

proc slice_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc slice_pin_y {inst pin} {
  lassign [[$inst findITerm $pin] getAvgXY] ok x y
  return $y
}

# register and bank pins that a net reaches, through buffers and inverters
proc slice_sinks {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set master [[$term getInst] getMaster]
        if {[$master isBlock] || [$master isSequential]} {
          lappend found $term
        } else {
          foreach output [[$term getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc slice_median {values} {
  set values [lsort -real $values]
  lindex $values [expr {[llength $values] / 2}]
}

proc slice_output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return NULL
}

set slice_block [ord::get_db_block]
set slice_dbu [$slice_block getDbUnitsPerMicron]
set slice_place [dict create]

# return registers beside their bank's read data pins
set column_east {}
for {set column 0} {$column < [llength $bank_columns]} {incr column} {
  lassign [lindex $bank_columns $column] north_bank south_bank
  lappend column_east [expr {double([[[$slice_block findInst $north_bank] getBBox] xMax]) / $slice_dbu + $bank_halo}]
}
foreach inst [$slice_block getInsts] {
  if {![regexp {^u_return\.g_bank\[([0-9]+)\]\.data\[([0-9]+)\]} [slice_name $inst] -> bank bit]} continue
  set column [expr {$bank / 2}]
  set bank_inst [$slice_block findInst [lindex $bank_columns $column [expr {$bank % 2}]]]
  dict set slice_place [$inst getName] [list [expr {[lindex $column_east $column] + $slice_register_x}] \
    [expr {double([slice_pin_y $bank_inst rd_data\[$bit\]]) / $slice_dbu}]]
}

# merge gates by the port or dma bit whose chain they carry, found from the
# return port and response registers back to the return registers; the hit
# decoders feed every bit and are left to the placer
set slice_keys [dict create]
foreach inst [$slice_block getInsts] {
  set name [slice_name $inst]
  if {[regexp {^u_return\.g_port\[([0-9])\]\.data\[([0-9]+)\]} $name -> port bit]} {
  } elseif {[regexp {^u_return\.g_entry\[0\]\.data\[([0-9]+)\]} $name -> bit]} {
    set port 3
  } else {
    continue
  }
  set nets [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set driver [$term getInst]
        set master [$driver getMaster]
        if {[$master isSequential] || [$master isBlock] || [dict exists $seen [$driver getName]]} continue
        dict set seen [$driver getName] 1
        dict lappend slice_keys [$driver getName] [list $port $bit]
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
}

# Each chain runs in a lane over the bank rows beyond the store bus, whose
# 1,120 wires a row take about two thirds of the M6 tracks beside their pins.
# The dma lanes run over the south row, the nearest to the response buffer,
# with the port lanes of the lowest return pins, so that each row carries
# 512; the port lanes keep the order of their pins, to reach them nearly
# straight.
proc slice_row_pins {bank patterns} {
  set heights {}
  foreach term [$bank getITerms] {
    foreach pattern $patterns {
      if {[string match $pattern [[$term getMTerm] getName]]} {
        lassign [$term getAvgXY] ok x y
        lappend heights [expr {double($y) / $::slice_dbu}]
        break
      }
    }
  }
  lsort -real $heights
}
set store_pins {st_data* st_be* dma_data*}
set north_inst [$slice_block findInst [lindex $bank_columns 0 0]]
set south_inst [$slice_block findInst [lindex $bank_columns 0 1]]
set south_stores [slice_row_pins $south_inst $store_pins]
set north_stores [slice_row_pins $north_inst $store_pins]
set bands [dict create \
  south [list [expr {double([[$south_inst getBBox] yMin]) / $slice_dbu + $slice_lane_margin}] \
    [expr {[lindex $south_stores 0] - $slice_lane_margin}]] \
  north [list [expr {[lindex $north_stores end] + $slice_lane_margin}] \
    [expr {double([[$north_inst getBBox] yMax]) / $slice_dbu - $slice_lane_margin}]]]

set port_lanes {}
set dma_lanes {}
for {set bit 0} {$bit < 256} {incr bit} {
  for {set port 0} {$port < 3} {incr port} {
    set box [[$slice_block findBTerm ret${port}_data\[$bit\]] getBBox]
    lappend port_lanes [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $slice_dbu}] $port $bit]
  }
}
set port_lanes [lsort -real -index 0 $port_lanes]
set south_ports [expr {([llength $port_lanes] + 256) / 2 - 256}]
set south_top [lindex $port_lanes [expr {$south_ports - 1}] 0]
for {set bit 0} {$bit < 256} {incr bit} {
  lappend dma_lanes [list [expr {($bit + 0.5) * $south_top / 256}] 3 $bit]
}
set lanes [dict create \
  south [concat $dma_lanes [lrange $port_lanes 0 [expr {$south_ports - 1}]]] \
  north [lrange $port_lanes $south_ports end]]
set lane_place [dict create]
foreach row {south north} {
  lassign [dict get $bands $row] low high
  set row_lanes [lsort -real -index 0 [dict get $lanes $row]]
  set count [llength $row_lanes]
  set index 0
  foreach lane $row_lanes {
    lassign $lane key port bit
    dict set lane_place $port,$bit [list $index [expr {$low + ($index + 0.5) * ($high - $low) / $count}]]
    incr index
  }
  puts [format "slices: %d lanes over the %s row from y %.2f to %.2f um" $count $row $low $high]
}

set merged 0
dict for {name keys} $slice_keys {
  if {[llength $keys] != 1} continue
  set display [string map {\\ ""} $name]
  if {![regexp {^u_return\.g_column\[([0-9])\]\.u_merge} $display -> column]} continue
  lassign [lindex $keys 0] port bit
  lassign [dict get $lane_place $port,$bit] index y
  dict set slice_place $name [list [expr {[lindex $column_east $column] + $slice_merge_x + ($index % 4) * $slice_merge_step}] $y]
  incr merged
}
puts "slices: $merged merge gates on their lanes"

# Store and dma write data registers at their bank pins' height, along the
# west strip's east side, each with the inverter after it. Left to the placer,
# that inverter went to the middle of its row's four banks, and each bit ran
# over the first bank twice. The capture registers are left to the placer:
# held between their slot pin and their two copies they took the cells of the
# hold repair to the spine, and the global routes after repair overflowed
# four times as much.
set west_edge [expr {double([[[$slice_block findInst [lindex $bank_columns 0 0]] getBBox] xMin]) / $slice_dbu - $bank_halo}]
set stores 0
set followers 0
foreach inst [$slice_block getInsts] {
  set name [slice_name $inst]
  if {[regexp {^u_arbiter\.g_st_data\[([0-9])\]\.(data|be)\[} $name -> slot]} {
  } elseif {[string match {u_arbiter.dma_data\[*} $name]} {
    set slot 3
  } else {
    continue
  }
  set heights {}
  foreach term [slice_sinks [slice_output_net $inst]] {
    if {[[[$term getInst] getMaster] isBlock]} {
      lassign [$term getAvgXY] ok x y
      lappend heights $y
    }
  }
  if {![llength $heights]} {
    error "slices: $name reaches no bank pin"
  }
  set place [list [expr {$west_edge - $slice_store_x - $slot * $slice_store_step}] \
    [expr {double([slice_median $heights]) / $slice_dbu}]]
  dict set slice_place [$inst getName] $place
  incr stores
  foreach term [[slice_output_net $inst] getITerms] {
    set follower [$term getInst]
    if {[$term isInputSignal] && ![[$follower getMaster] isSequential] && [llength [lsearch -all -inline \
        [lmap input [$follower getITerms] {$input isInputSignal}] 1]] == 1} {
      dict set slice_place [$follower getName] $place
      incr followers
    }
  }
}
puts "slices: $stores store and dma data registers at their pins, with $followers inverters after them"

# Held on the grid of rows and sites while the rest is placed, each row taken
# on the spine's side of its height: a return register at a read data pin
# 124 um from the spine edge stands 0.06 um inside the floorplan check's bound.
set site [expr {round($site_width * $slice_dbu)}]
set row [expr {round($row_height * $slice_dbu)}]
set spine_middle [expr {([[$south_inst getBBox] yMax] + [[$north_inst getBBox] yMin]) / 2}]
dict for {name place} $slice_place {
  lassign $place x y
  set y [expr {round($y * $slice_dbu)}]
  if {$y < $spine_middle} {
    set y [expr {($y + $row - 1) / $row * $row}]
  } else {
    set y [expr {$y / $row * $row}]
  }
  set inst [$slice_block findInst $name]
  $inst setLocation [expr {round($x * $slice_dbu) / $site * $site}] $y
  $inst setPlacementStatus FIRM
}
puts "slices: [dict size $slice_place] cells held"
