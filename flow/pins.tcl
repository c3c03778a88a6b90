# ============================================================================
# pins.tcl : block pins by interface and edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}(\\\[(\[0-9\]+)\\\])?\$" $name -> - index]} {
      lappend names [list [expr {$index eq "" ? 0 : $index}] $name]
    }
  }
  if {[llength $names] == 0} {
    error "pins: no port matches $pattern"
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $names] { lappend sorted [lindex $entry 1] }
  return $sorted
}

# Pins are 1 um long at the least width of their layer, centred on the
# nearest track.
proc on_track {layer_name position} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($position * $dbu - $origin) / double($step))}]
  return [expr {double($origin + $index * $step) / $dbu}]
}

proc pin_at {name edge position} {
  global pin_layer_vertical pin_layer_horizontal die_x0 die_y0 die_x1 die_y1
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set vertical_width   [expr {double([[[[ord::get_db] getTech] findLayer $pin_layer_vertical] getWidth]) / $dbu}]
  set horizontal_width [expr {double([[[[ord::get_db] getTech] findLayer $pin_layer_horizontal] getWidth]) / $dbu}]
  switch $edge {
    south - north {
      set x [on_track $pin_layer_vertical $position]
      set y [expr {$edge eq "south" ? $die_y0 + 0.5 : $die_y1 - 0.5}]
      place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] -pin_size [list $vertical_width 1.0]
    }
    west - east {
      set y [on_track $pin_layer_horizontal $position]
      set x [expr {$edge eq "west" ? $die_x0 + 0.5 : $die_x1 - 0.5}]
      place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x $y] -pin_size [list 1.0 $horizontal_width]
    }
  }
}

proc spread {names edge from to} {
  set count [llength $names]
  set pitch [expr {($to - $from) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    pin_at [lindex $names $i] $edge [expr {$from + ($i + 0.5) * $pitch}]
  }
}

# ---------------------------------------------------------------- SRAM pairs
set pair_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set name [string map {\\ {}} [$inst getName]]
  regexp {g_lane\[([0-9]+)\]} $name -> lane
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  if {[dict exists $pair_spans $lane]} {
    lassign [dict get $pair_spans $lane] a b
    set x0 [expr {min($a, $x0)}]
    set x1 [expr {max($b, $x1)}]
  }
  dict set pair_spans $lane [list $x0 $x1]
}

# ---------------------------------------------------------------- e-link lanes, south
# Lane n's byte is spread under its SRAM pair, bit 0 to the west.
set elink_bits [port_bits elink_data]
set lane_count [dict size $pair_spans]
set lane_width [expr {[llength $elink_bits] / $lane_count}]
dict for {lane span} $pair_spans {
  lassign $span x0 x1
  spread [lrange $elink_bits [expr {$lane * $lane_width}] [expr {($lane + 1) * $lane_width - 1}]] south $x0 $x1
}

# ---------------------------------------------------------------- core clock and reset, south centre
set centre_x [expr {($die_x0 + $die_x1) / 2.0}]
set tracks   [expr {10.0 * [[[[ord::get_db] getTech] findLayer $pin_layer_vertical] getPitch] / $dbu}]
pin_at clk   south [expr {$centre_x - $tracks}]
pin_at rst_n south [expr {$centre_x + $tracks}]

# ---------------------------------------------------------------- aggregator, north centre
set aggregator [concat [port_bits agg_data] [port_bits agg_valid] [port_bits agg_last] [port_bits agg_ready]]
set span [expr {[llength $aggregator] * $north_pin_pitch}]
spread $aggregator north [expr {$centre_x - $span / 2.0}] [expr {$centre_x + $span / 2.0}]

# ---------------------------------------------------------------- AHB-Lite and error flag, west
set west_pins {}
foreach pattern {hclk hresetn hsel haddr htrans hwrite hsize hwdata hready hrdata hreadyout hresp uncorrectable_error} {
  lappend west_pins {*}[port_bits $pattern]
}
spread $west_pins west [expr {$die_y0 + $corner_keepout}] [expr {$die_y1 - $corner_keepout}]

# ---------------------------------------------------------------- scan, east
set east_pins [concat [port_bits scan_in] [port_bits scan_mode] [port_bits scan_en] [port_bits scan_out]]
spread $east_pins east [expr {$die_y0 + $corner_keepout}] [expr {$die_y1 - $corner_keepout}]

# ---------------------------------------------------------------- every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} { continue }
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: port [$bterm getName] has no place"
  }
}
