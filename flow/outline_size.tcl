# ============================================================================
# outline_size.tcl : die, core and SRAM row from the netlist
# ============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set site  [find_site $site_name]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

# ---------------------------------------------------------------- areas
# Flip-flops are counted as their scan twins, which replace them right after
# the floorplan, so that the core is sized for what is placed.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
if {[llength $macros] == 0} {
  error "outline: no SRAM in the netlist"
}

# Taps stand every 2 x tap_distance along each row, one site wide.
set tap_share [expr {$site_width / (2.0 * $tap_distance)}]
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($target_utilization - $tap_share)}]

# ---------------------------------------------------------------- die
# (w - 2m) (h - 2m) = core area with w = aspect x h
set m   $core_margin
set a   $die_aspect
set b   [expr {-2.0 * $m * ($a + 1.0)}]
set c   [expr {4.0 * $m * $m - $core_area}]
set die_height_estimate [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set sites [expr {round(($a * $die_height_estimate - 2.0 * $m) / $site_width)}]
set rows  [expr {round(($die_height_estimate - 2.0 * $m) / $row_height)}]
set die_width  [expr {$sites * $site_width + 2.0 * $m}]
set die_height [expr {$rows * $row_height + 2.0 * $m}]

# ---------------------------------------------------------------- rail clearance
# The grid's met3 bars run along the SRAM ring rows (pdn.tcl). A rail under a
# bar must belong to the bar's own net, or the rail's via stack to a strap of
# the other net shorts to the bar. clearance(phase) is the least distance from
# a bar to a rail of the other net, with rails at phase + j x row height from
# the SRAM's origin and VSS on even j.
set macro_master [[lindex $macros 0] getMaster]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set ring_rows {}
foreach mterm [$macro_master getMTerms] {
  set sig [$mterm getSigType]
  if {$sig ne "POWER" && $sig ne "GROUND"} { continue }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "met3"} { continue }
      lappend ring_rows [list $sig \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
if {[llength $ring_rows] == 0} {
  error "outline: the SRAM has no met3 supply rows"
}

proc rail_clearance {phase ring_rows row_height} {
  set clearance 1e9
  foreach ring $ring_rows {
    lassign $ring sig y0 y1
    set first [expr {int(floor(($y0 - 3.0 - $phase) / $row_height))}]
    set last  [expr {int(ceil(($y1 + 3.0 - $phase) / $row_height))}]
    for {set j $first} {$j <= $last} {incr j} {
      set rail_sig [expr {($j % 2 == 0) ? "GROUND" : "POWER"}]
      if {$rail_sig eq $sig} { continue }
      set y [expr {$phase + $j * $row_height}]
      set clearance [expr {min($clearance, max($y0 - $y, $y - $y1))}]
    }
  }
  return $clearance
}

# ---------------------------------------------------------------- SRAM row
# Rows start on multiples of the row height from the die origin, so the SRAM
# row is chosen near the middle of the die, with its top edge in the window
# over a routing cell line and its ring bars clear of the other net's rails.
set rail_period  [expr {2.0 * $row_height}]
set centred_top  [expr {($die_height + $macro_height) / 2.0}]
set centre_line  [expr {round(($centred_top - $sram_top_offset) / $gcell_pitch)}]
set best {}
for {set shift 0} {$shift <= 12 && $best eq ""} {incr shift} {
  foreach line [list [expr {$centre_line - $shift}] [expr {$centre_line + $shift}]] {
    for {set step 0} {$step <= round(($sram_top_offset_max - $sram_top_offset) / 0.005)} {incr step} {
      set top_offset [expr {$sram_top_offset + $step * 0.005}]
      set row_y [expr {round(($gcell_pitch * $line + $top_offset - $macro_height) * 200.0) / 200.0}]
      foreach parity {0 1} {
        set core_row [expr {$parity * $row_height}]
        set phase [expr {fmod($core_row - $row_y, $rail_period)}]
        if {$phase < 0} { set phase [expr {$phase + $rail_period}] }
        set clearance [rail_clearance $phase $ring_rows $row_height]
        if {$clearance >= $bar_rail_clearance && $best eq ""} {
          set best [list $row_y $top_offset $parity $phase $clearance]
        }
      }
    }
  }
}
if {$best eq ""} {
  error "outline: no SRAM row near the middle keeps the rails clear of the ring bars"
}
lassign $best macro_row_y top_offset parity rail_phase clearance

# The core starts on the rail parity found, near the nominal margin.
set core_row_count [expr {int(round($m / $row_height))}]
if {$core_row_count % 2 != $parity} { incr core_row_count }
set core_y  [expr {$core_row_count * $row_height}]
set rows    [expr {int(floor(($die_height - $core_y - $m / 2.0) / $row_height))}]
set core_x0 [expr {$site_width * round($m / $site_width)}]
set core_x1 [expr {$core_x0 + $sites * $site_width}]
set core_y1 [expr {$core_y + $rows * $row_height}]
set die_width [expr {max($die_width, $core_x1 + $core_x0)}]
set die_area  [list 0.0 0.0 $die_width $die_height]
set core_area_box [list $core_x0 $core_y $core_x1 $core_y1]

puts [format "outline: cells %.0f um2 (flip-flops as scan twins), SRAMs %.0f um2, taps %.2f %%" \
  $cell_area $macro_area [expr {100.0 * $tap_share}]]
puts [format "outline: die %.2f x %.2f um (aspect %.3f), core %.2f x %.2f um, %d rows" \
  $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y}] $rows]
puts [format "outline: SRAM row at y %.3f, top edge %.3f (%.3f over a cell line), rail clearance %.2f um" \
  $macro_row_y [expr {$macro_row_y + $macro_height}] $top_offset $clearance]

# ---------------------------------------------------------------- candidate outline
set out [open $results_dir/outline.tcl w]
puts $out "# [string repeat = 76]"
puts $out "# outline.tcl : frozen die, core and SRAM row"
puts $out "# [string repeat = 76]"
puts $out ""
puts $out [format "set %-15s {%.3f %.3f %.3f %.3f}" die_area {*}$die_area]
puts $out [format "set %-15s {%.3f %.3f %.3f %.3f}" core_area_box {*}$core_area_box]
puts $out [format "set %-15s %.3f" macro_row_y $macro_row_y]
close $out
