# ============================================================================
# pdn.tcl : met1 rails, met4 straps and SRAM ring bars
# ============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

# ---------------------------------------------------------------- supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

# ---------------------------------------------------------------- core grid
# The met4 straps are the block's supply pins; met5 is left to the chip.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {met1 met4}

# The SRAM grid keeps the core straps out of each macro and its halo, and
# finds no met3 and met4 crossing there to join; pdngen stops on a grid
# without a connection. It checks the nets before the ring bars below join the
# SRAMs, so its warnings of cut-off SRAM pins are expected, and
# check_power_grid runs after the bars.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {met3 met4}

pdngen

# ---------------------------------------------------------------- SRAM ring bars
# The SRAM ring is reachable only from its own layers at the macro edge: met5
# is not used, and met4 and met3 are obstructed above and below it. Each met3
# ring row is carried out of both macro sides on a bar of its net, across the
# channel to the next SRAM or to the core edge, and joined to every met4 strap
# of that net that it crosses.
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
set srams [lsort -integer -index 0 $srams]

# The SRAM's met3 obstruction beside the windows is wide metal, which wants
# 0.4 um of spacing where the windows leave 0.3. Each bar is narrowed by the
# difference from just outside the macro to its end on the ring.
set bar_inset [expr {round(0.1 * $dbu)}]
set bar_reach [expr {round(0.4 * $dbu)}]

set bars {}
set bar_ends {}
set count [llength $srams]
for {set i 0} {$i < $count} {incr i} {
  set inst [lindex $srams $i 1]
  set origin_x [[$inst getBBox] xMin]
  set origin_y [[$inst getBBox] yMin]
  set west_limit [$core xMin]
  set east_limit [$core xMax]
  if {$i > 0} {
    set west_limit [expr {[[[lindex $srams [expr {$i - 1}] 1] getBBox] xMax] + $bar_reach}]
  }
  if {$i < $count - 1} {
    set east_limit [expr {[[[lindex $srams [expr {$i + 1}] 1] getBBox] xMin] - $bar_reach}]
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    set sig [$mterm getSigType]
    if {$sig ne "POWER" && $sig ne "GROUND"} { continue }
    set net [expr {$sig eq "POWER" ? [$block findNet VDD] : [$block findNet VSS]}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "met3"} { continue }
        set y0 [expr {$origin_y + [$box yMin]}]
        set y1 [expr {$origin_y + [$box yMax]}]
        set depth [expr {[$box dy]}]
        set west_edge $origin_x
        set east_edge [[$inst getBBox] xMax]
        lappend bars [list $net $west_limit $y0 [expr {$west_edge - $bar_reach}] $y1]
        lappend bar_ends [list $net [expr {$west_edge - $bar_reach}] [expr {$y0 + $bar_inset}] \
          [expr {$origin_x + [$box xMin] + $depth - $bar_inset}] [expr {$y1 - $bar_inset}]]
        lappend bars [list $net [expr {$east_edge + $bar_reach}] $y0 $east_limit $y1]
        lappend bar_ends [list $net [expr {$origin_x + [$box xMax] - $depth + $bar_inset}] [expr {$y0 + $bar_inset}] \
          [expr {$east_edge + $bar_reach}] [expr {$y1 - $bar_inset}]]
      }
    }
  }
}

set met3 [$tech findLayer met3]
set met4 [$tech findLayer met4]
set via3 [$tech findVia M3M4_PR]
set cut_pitch [expr {round(0.4 * $dbu)}]
set cut_margin [expr {round(0.19 * $dbu)}]

# pdngen stacks vias from every rail to the straps above it, on each row
# edge. Bar cuts keep a cut's width and spacing from those stacks' cuts.
set rail_edges {}
foreach row [$block getRows] {
  lappend rail_edges [[$row getBBox] yMin] [[$row getBBox] yMax]
}
set rail_edges [lsort -unique -integer $rail_edges]
set rail_keepout [expr {round(0.4 * $dbu)}]

proc clear_of_rails {y} {
  foreach edge $::rail_edges {
    if {abs($y - $edge) < $::rail_keepout} { return 0 }
  }
  return 1
}

proc cut_positions {low high pitch margin} {
  set span [expr {$high - $low - 2 * $margin}]
  if {$span < 0} { return {} }
  set cuts [expr {$span / $pitch + 1}]
  set start [expr {($low + $high - ($cuts - 1) * $pitch) / 2}]
  set start [expr {$start - $start % 5}]
  set positions {}
  for {set k 0} {$k < $cuts} {incr k} { lappend positions [expr {$start + $k * $pitch}] }
  return $positions
}

set bar_count 0
set via_count 0
foreach bar $bars {
  lassign $bar net x0 y0 x1 y1
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $met3 $x0 $y0 $x1 $y1 STRIPE
  incr bar_count
  foreach strap_wire [$net getSWires] {
    foreach strap [$strap_wire getWires] {
      if {[$strap isVia] || [$strap getTechLayer] ne $met4} { continue }
      set a [expr {max($x0, [$strap xMin])}]
      set b [expr {min($x1, [$strap xMax])}]
      set c [expr {max($y0, [$strap yMin])}]
      set d [expr {min($y1, [$strap yMax])}]
      if {$a >= $b || $c >= $d} { continue }
      foreach x [cut_positions $a $b $cut_pitch $cut_margin] {
        foreach y [cut_positions $c $d $cut_pitch $cut_margin] {
          if {![clear_of_rails $y]} { continue }
          odb::dbSBox_create $wire $via3 $x $y STRIPE
          incr via_count
        }
      }
    }
  }
}
foreach end $bar_ends {
  lassign $end net x0 y0 x1 y1
  odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $met3 $x0 $y0 $x1 $y1 STRIPE
}
puts "pdn: $bar_count SRAM ring bars, $via_count via3 cuts to the straps"

check_power_grid -net VDD
check_power_grid -net VSS
