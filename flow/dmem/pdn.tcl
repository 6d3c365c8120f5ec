set checkpoint 1_floorplan
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# middle of each bank row
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set bank_middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set box [$inst getBBox]
    lappend bank_middles [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
lassign [lsort -unique -real $bank_middles] south_middle north_middle
set row_distance [expr {$north_middle - $south_middle}]

# rails and m5 straps in the top's rows; m6 over everything, one pair to each bus corridor.
# The sign-off feeds each of a bank's m5 straps at its middle, so the m6 pitch is stretched
# until a pair straddles the middle of both bank rows (vss below, vdd above).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
set m6_pitch [expr {$corridor_height + 2 * $m6_width + $m6_spacing}]
set m6_pitch [expr {$row_distance / round($row_distance / $m6_pitch)}]
set m6_offset [expr {fmod($south_middle - $core_y - ($m6_width + $m6_spacing) / 2, $m6_pitch)}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $m6_offset -snap_to_grid

# mesh to the bumps, each net's straps halfway between the other's; an m8 strap of each net
# lies over its m6 strap in the middle of a bank row, so the bank's current rises straight up
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch \
  -offset [expr {$m7_pitch / 4}] -snap_to_grid
set m8_pitch [expr {$row_distance / int($row_distance / $upper_pitch)}]
set m8_offset [expr {fmod($south_middle - $core_y - $m8_pitch / 4, $m8_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing [expr {$m8_pitch / 2 - $upper_width}] -pitch $m8_pitch \
  -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing [expr {$upper_pitch / 2 - $upper_width}] -pitch $upper_pitch \
  -offset [expr {$upper_pitch / 4}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Via arrays at the default cut pitch break the V6 spacing rule between m6
# and m7, and the sign-off's wire check between m8 and m9, so these two
# connects space their cuts out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# banks: their m5 straps meet the m6 straps that cross them. The halo ends the spine's m5
# straps short of the banks' edges, since a strap that ran up to a north bank's spine pin
# on its own track left the router no way onto that pin but a via into the bank's blockage
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $bank_master -halo $bank_grid_halo
add_pdn_connect -grid bank -layers {M5 M6}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# bumps on a square grid, vdd and vss alternating like a chessboard; each
# feeds the m9 straps of its net under its pad, with a source point every few
# microns along the part of the strap that the pad covers
proc strap_centres {net layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  return $straps
}
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set straps(VDD) [strap_centres VDD M9]
set straps(VSS) [strap_centres VSS M9]
set points(VDD) {}
set points(VSS) {}
set bumps 0
for {set row 0} {($row + 0.5) * $bump_pitch < $die_height} {incr row} {
  for {set column 0} {($column + 0.5) * $bump_pitch < $die_width} {incr column} {
    set x [expr {($column + 0.5) * $bump_pitch}]
    set y [expr {($row + 0.5) * $bump_pitch}]
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set found 0
    foreach strap $straps($net) {
      lassign $strap strap_x y1 y2
      if {abs($strap_x - $x) <= $bump_pad / 2 && $y1 <= $y && $y <= $y2} {
        foreach offset $bump_contacts {
          set contact_y [expr {$y + $offset}]
          if {$y1 <= $contact_y && $contact_y <= $y2} {
            lappend points($net) [format {["M9", %.3f, %.3f]} $strap_x $contact_y]
          }
        }
        incr found
      }
    }
    if {!$found} {
      error "pdn: no $net strap on M9 under the bump at $x $y"
    }
    incr bumps
  }
}
set file [open $results/bumps.toml w]
puts $file "# supply bumps of the top: source points along each strap of the bump's net under its pad"
puts $file "# written by flow/dmem/pdn.tcl from the grid of 2_pdn.odb"
puts $file {[power]}
foreach net {VDD VSS} {
  puts $file "sources.$net = \[\n  [join $points($net) ",\n  "]\n\]"
}
close $file
puts "pdn: $bumps bumps, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS source points, in $results/bumps.toml"

write_db $results/2_pdn.odb
write_def $results/2_pdn.def
