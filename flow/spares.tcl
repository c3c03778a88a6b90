# ============================================================================
# spares.tcl : spare cells of revision B in each copy's bands
# ============================================================================
# Sourced by place.tcl after global placement when SPARE_CELLS is 1
# (specification, section 16.9). A site of the grid below holds one group
# of spare cells for each copy, on one row in the middle of that copy's band
# of the same period, so each copy's spares stay in its own bands and any two
# copies of a spare are a free strip (10.88 um) apart. A site is used only
# where each copy has registers placed around it: spares in the empty
# corners of the strip stretched the clock trees by about 1.5 ns (run
# spares-02) and would serve no change. The groups are fixed, so the
# legalizer moves the logic off them and never moves them, and a later
# metal-only revision finds every spare where this script put it.
#
# In each group the first tie cell holds every spare input low, the
# flip-flop's D included. The flip-flop is clocked from clk and reset from
# the nearest register of its copy, like the copy's other registers, so it
# sits on that copy's clock and reset trees and leaves reset known. It is a
# scan flop, so the chain stitching puts it into a chain of its copy. Only
# one site in spare_flop_pitch has flops: each clocked spare costs clock
# power on every edge, and with a flop at every site revision B drew
# 175.32 mW against its goal of 175 (run signoff-10). Logic outputs stay
# open. The second tie cell is free for a metal revision's constants.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site  [find_site $site_name]
set site_width [$site getWidth]
set row_height [$site getHeight]
set step   [expr {($band_rows + $free_rows) * $row_height}]
set period [expr {[llength $band_copies] * $step}]

# ---------------------------------------------------------------- masters
set spare_masters {}
foreach {kind count} [concat $spare_logic_mix [list $spare_flop 1 $tie_master 2]] {
  set master [[ord::get_db] findMaster $kind]
  if {$master eq "NULL"} { error "spares: no master $kind" }
  dict set spare_masters $kind $master
}

# ---------------------------------------------------------------- blocked areas
# A site is left out where any copy's group would meet a macro, its halo or
# a hard blockage. The channels between the SRAMs carry soft blockages only.
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend blocked [list \
    [expr {[$box xMin] - round($macro_halo_x * $dbu)}] [expr {[$box yMin] - round($macro_halo_y * $dbu)}] \
    [expr {[$box xMax] + round($macro_halo_x * $dbu)}] [expr {[$box yMax] + round($macro_halo_y * $dbu)}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { continue }
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_overlaps {x0 y0 x1 y1} {
  foreach box $::blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 1 }
  }
  return 0
}

# Taps already stand in every row: a group steps over them.
set tap_spans [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} { continue }
  set box [$inst getBBox]
  dict lappend tap_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

proc row_taps {y} {
  if {![dict exists $::tap_spans $y]} { return {} }
  return [lsort -integer -index 0 [dict get $::tap_spans $y]]
}

proc row_orient {y} {
  foreach row [$::block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} { return [$row getOrient] }
  }
  error "spares: no row at y $y"
}

# Cells of one group from left to right: a tie cell keeps a free site on both
# sides (npc.2, as the legalizer pads it), and neither tie cell stands at an
# end of the group, where the placer's cells come next.
proc group_layout {{flop 1}} {
  set logic {}
  foreach {kind count} $::spare_logic_mix {
    for {set k 0} {$k < $count} {incr k} { lappend logic [list $kind $k] }
  }
  set flops [expr {$flop ? [list [list $::spare_flop 0]] : {}}]
  return [concat [lrange $logic 0 0] gap [list [list $::tie_master tie]] gap [lrange $logic 1 end-1] \
    $flops gap [list [list $::tie_master free]] gap [lrange $logic end end]]
}

proc cell_name {site_index letter kind k} {
  regsub {^sky130_fd_sc_hd__} $kind {} short
  return [format "spares.s%02d.copy_%s.%s_%s" $site_index $letter $short $k]
}

proc group_width {} {
  set width 0
  foreach item [group_layout] {
    if {$item eq "gap"} {
      incr width $::site_width
    } else {
      incr width [[dict get $::spare_masters [lindex $item 0]] getWidth]
    }
  }
  return $width
}

# ---------------------------------------------------------------- one group
proc place_group {site_index letter x y} {
  set flop [expr {$site_index % $::spare_flop_pitch == 0}]
  set orient [row_orient $y]
  set taps [row_taps $y]
  set clock_net [[$::block findBTerm clk] getNet]
  set scan_enable [$::block findNet scan_en]
  set prefix [format "spares.s%02d.copy_%s" $site_index $letter]
  set lo [odb::dbNet_create $::block $prefix.tie_lo]
  set cells 0
  set area 0
  set cursor $x
  foreach item [group_layout $flop] {
    if {$item eq "gap"} {
      incr cursor $::site_width
      continue
    }
    lassign $item kind k
    set master [dict get $::spare_masters $kind]
    set width [$master getWidth]
    # step over any tap in the way, and keep one away from a tie cell's sides
    set pad [expr {$kind eq $::tie_master ? $::site_width : 0}]
    foreach span $taps {
      lassign $span t0 t1
      if {$cursor - $pad < $t1 && $t0 < $cursor + $width + $pad} { set cursor [expr {$t1 + $pad}] }
    }
    set inst [odb::dbInst_create $::block $master [cell_name $site_index $letter $kind $k]]
    $inst setOrient $orient
    $inst setLocation $cursor $y
    $inst setPlacementStatus FIRM
    incr cursor $width
    incr cells
    set area [expr {$area + $width * $::row_height}]
    if {$kind eq $::tie_master} {
      if {$k eq "tie"} {
        [$inst findITerm LO] connect $lo
      }
      $inst setDoNotTouch 1
      continue
    }
    if {$kind eq $::spare_flop} {
      # Not held: the tree builder must take it as a sink.
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm D] connect $lo
      [$inst findITerm RESET_B] connect [nearest_reset $letter $cursor $y]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $lo }
    }
    $inst setDoNotTouch 1
  }
  # held once every spare input is on it
  $lo setDoNotTouch 1
  return [list $cells $area $cursor]
}

# ---------------------------------------------------------------- registers around a site
set copy_flops [dict create a {} b {} c {}]
foreach inst [$block getInsts] {
  if {![is_sequential [$inst getMaster]]} { continue }
  set letter [copy_of_name [$inst getName]]
  if {$letter eq ""} { continue }
  set box [$inst getBBox]
  dict lappend copy_flops $letter [list [$box xMin] [$box yMin]]
}

# Reset net of the register of a copy nearest a point. Only registers
# clocked straight from clk count, and no synchronizer: the AHB slave's
# registers take the hclk domain's reset, and a spare on it failed recovery
# by 6 ns (run spares-04).
set clock_net [[$block findBTerm clk] getNet]
set copy_resets [dict create a {} b {} c {}]
foreach inst [$block getInsts] {
  set letter [copy_of_name [$inst getName]]
  set reset [$inst findITerm RESET_B]
  set clock [$inst findITerm CLK]
  if {$letter eq "" || $reset eq "NULL" || $clock eq "NULL" || ![is_sequential [$inst getMaster]]} { continue }
  if {[$reset getNet] eq "NULL" || [$clock getNet] ne $clock_net || [string match *sync* [$inst getName]]} { continue }
  if {[llength [[$reset getNet] getBTerms]] > 0} { continue }
  set box [$inst getBBox]
  dict lappend copy_resets $letter [list [$box xMin] [$box yMin] [$reset getNet]]
}

proc nearest_reset {letter x y} {
  set best ""
  set best_distance 0
  foreach entry [dict get $::copy_resets $letter] {
    lassign $entry px py net
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "spares: no register of copy $letter with a reset" }
  return $best
}

proc flops_near {letter x y} {
  set reach_x [expr {$::spare_reach_x * $::dbu}]
  set reach_y [expr {$::spare_reach_y * $::dbu}]
  set count 0
  foreach point [dict get $::copy_flops $letter] {
    lassign $point px py
    if {abs($px - $x) <= $reach_x && abs($py - $y) <= $reach_y} { incr count }
  }
  return $count
}

# ---------------------------------------------------------------- the grid
# The regular columns, and in the periods that the SRAM row takes, one column
# in each channel between SRAMs and in each end strip beside the row.
set width [group_width]
set core_width [expr {[$core xMax] - [$core xMin]}]
set regular {}
for {set column 0} {$column < $spare_columns} {incr column} {
  lappend regular [expr {[$core xMin] + ($column + 0.5) * $core_width / $spare_columns}]
}
set sram_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_edges [list [$box xMin] [$box xMax]]
  }
}
set sram_edges [lsort -integer -index 0 $sram_edges]
set between [list [$core xMin]]
foreach edge $sram_edges { lappend between {*}$edge }
lappend between [$core xMax]
set row_columns {}
foreach {east west} $between {
  lappend row_columns [expr {($east + $west) / 2.0}]
}
set sparse 0
set sites 0
set skipped 0
set total_cells 0
set total_area 0
set index 0
for {set p 0} {[$core yMin] + ($p + 1) * $period <= [$core yMax]} {incr p} {
  set period_y0 [expr {[$core yMin] + $p * $period}]
  set columns $regular
  if {[spare_overlaps [$core xMin] $period_y0 [$core xMax] [expr {$period_y0 + $period}]]} {
    set columns [concat $regular $row_columns]
  }
  foreach centre $columns {
    set x [expr {[$core xMin] + $site_width * round(($centre - $width / 2.0 - [$core xMin]) / $site_width)}]
    # one row in the middle of each copy's band of period p
    set rows {}
    set copy 0
    set free 1
    foreach letter $band_copies {
      set y [expr {[$core yMin] + $p * $period + $copy * $step + $spare_band_row * $row_height}]
      lappend rows $letter $y
      # room for taps that the group steps over
      if {[spare_overlaps $x $y [expr {$x + $width + 16 * $site_width}] [expr {$y + $row_height}]]} { set free 0 }
      incr copy
    }
    if {!$free} {
      incr skipped
      continue
    }
    foreach {letter y} $rows {
      if {[flops_near $letter [expr {$x + $width / 2}] $y] < $spare_min_flops} { set free 0 }
    }
    if {!$free} {
      incr sparse
      continue
    }
    # a later column of the row may not land on this site
    foreach {letter y} $rows {
      lassign [place_group $index $letter $x $y] cells area end
      incr total_cells $cells
      set total_area [expr {$total_area + $area}]
      lappend blocked [list [expr {$x - 2 * $site_width}] $y [expr {$end + 2 * $site_width}] [expr {$y + $row_height}]]
    }
    incr sites
    incr index
  }
}
puts [format "spares: %d sites of %d copy groups (%d left out on macros and channels, %d with too few registers), %d cells, %.0f um2" \
  $sites [expr {3 * $sites}] $skipped $sparse $total_cells [expr {$total_area / double($dbu * $dbu)}]]
