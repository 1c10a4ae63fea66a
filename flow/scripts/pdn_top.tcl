# Top power grid
source flow/scripts/session.tcl
open_checkpoint 2_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid: M1 and M2 rails, M5 straps, M7 straps over everything and the
# M8 and M9 mesh; the M6 straps follow below
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}] -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch \
  -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] -offset $m7_strap_offset -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -pitch $mesh_strap_pitch \
  -spacing [expr {$mesh_strap_pitch / 2 - $mesh_strap_width}] -offset $mesh_strap_offset -snap_to_grid
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width -pitch $mesh_strap_pitch \
  -spacing [expr {$mesh_strap_pitch / 2 - $mesh_strap_width}] -offset $mesh_strap_offset -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M7 M8}

# Space the V8 cuts 114 nm apart, since closer ones break the deck
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: the M7 straps land on their M6 supply pins. Space the V6 cuts
# 78 nm apart, since pdngen's default leaves 34 nm between them and the deck
# wants 45
define_pdn_grid -macro -name partitions -cells {mstb_port} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Codeword stores: wide M5 straps on each macro's M4 bars
set strap_span [expr {4 * $m5_macro_strap_pitch / 2 + $m5_macro_strap_width}]
define_pdn_grid -macro -name stores -cells $macro_names -voltage_domains CORE -starts_with POWER \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid stores -layer M5 -width $m5_macro_strap_width -pitch $m5_macro_strap_pitch \
  -spacing [expr {$m5_macro_strap_pitch / 2 - $m5_macro_strap_width}] \
  -offset [expr {(8.36 - $strap_span) / 2 + $macro_halo + $m5_macro_strap_width / 2}]
add_pdn_connect -grid stores -layers {M4 M5}

pdngen
set block [ord::get_db_block]

# One-track M6 straps on the level's own tracks, so that the reserved ones
# stay free: one VDD and one VSS every m6_strap_pitch over the spine and the
# outer channels, and one in every gap over the codeword stores, whose 3.5 mW
# each would otherwise crowd the single V5 cuts. They stay clear of the
# core's edges and 0.5 um inside the stores, where the M5 and M7 straps end,
# and 0.1 um short of the partitions. pdngen builds no via from a wide M5
# strap to them and trims them to its own vias, so they are drawn here
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set core [$block getCoreArea]
set clearance 100
set walls {}
set stores {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set blocked 0
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[$obstruction getTechLayer] eq $m6} {
      set blocked 1
      break
    }
  }
  if {$blocked} {
    lappend walls $box
  } else {
    lappend stores $box
  }
}
set step [expr {round($m6_strap_pitch / 2 / 0.192)}]
set first [expr {int(ceil(([$core yMin] / double($dbu) + 0.3 - 0.016) / 0.192))}]
set last [expr {int(floor(([$core yMax] / double($dbu) - 0.3 - 0.016) / 0.192))}]
set straps {}
for {set gap $first} {$gap <= $last} {incr gap} {
  set y [expr {round((0.016 + 0.192 * $gap) * $dbu)}]
  set net [expr {$gap % 2 == 0 ? "VDD" : "VSS"}]
  if {$gap % $step != 0} {
    foreach store $stores {
      lassign $store x0 y0 x1 y1
      if {$y > $y0 + 500 && $y < $y1 - 500} {
        dict lappend straps $net [list $y $x0 $x1]
      }
    }
    continue
  }
  set cuts [list [$core xMin] [$core xMax]]
  foreach wall [lsort -integer -index 0 $walls] {
    lassign $wall x0 y0 x1 y1
    if {$y >= $y0 && $y <= $y1} {
      set cuts [linsert $cuts end-1 [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
    }
  }
  foreach {x0 x1} $cuts {
    if {$x1 - $x0 > 1000} {
      dict lappend straps $net [list $y $x0 $x1]
    }
  }
}

# Draw them with VIA56 cuts 0.16 um apart on every M5 crossing and VIA67
# cuts 78 nm apart across every M7 crossing, each cut inside both wires
proc net_shapes {net layer} {
  set shapes {}
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}
set counts {}
foreach net {VDD VSS} {
  set wire [lindex [[$block findNet $net] getSWires] 0]
  set crossings [list $via56 [net_shapes $net $m5] 160 $via67 [net_shapes $net $m7] 78]
  foreach strap [dict get $straps $net] {
    lassign $strap y x0 x1
    odb::dbSBox_create $wire $m6 $x0 [expr {$y - 16}] $x1 [expr {$y + 16}] STRIPE
    dict incr counts "$net M6 straps"
    foreach {via shapes pitch} $crossings {
      foreach shape $shapes {
        lassign $shape sx0 sy0 sx1 sy1
        set low [expr {max($sx0 + 16, $x0 + 27)}]
        set high [expr {min($sx1 - 16, $x1 - 27)}]
        if {$y < $sy0 + 40 || $y > $sy1 - 40 || $high < $low} {
          continue
        }
        set number [expr {($high - $low) / $pitch + 1}]
        set span [expr {($number - 1) * $pitch}]
        set centre [expr {($low + $high) / 2}]
        for {set cut 0} {$cut < $number} {incr cut} {
          odb::dbSBox_create $wire $via [expr {$centre - $span / 2 + $cut * $pitch}] $y STRIPE
          dict incr counts "[$via getName] cuts"
        }
      }
    }
  }
}
dict for {item count} $counts {
  puts "pdn: $count $item"
}

# Fail on any floating part of the grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/reports/grid_$net.rpt} message]} {
    write_db $out/3_pdn_failed.odb
    error "pdn: floating grid on $net, see 3_pdn_failed.odb: $message"
  }
}

report_stage 3_pdn
write_db $out/3_pdn.odb
