# ============================================================================
# macros.tcl : SRAM row, halos and channel blockages
# ============================================================================

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site  [find_site $site_name]

# ---------------------------------------------------------------- lane order
# West to east: lane 0 even, lane 0 odd, lane 1 even, and so on.
set sram_list {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {g_lane\[([0-9]+)\]\.u_buffer\.u_sram_(even|odd)\.u_macro$} $name -> lane half]} {
    error "macros: block instance $name is no lane SRAM"
  }
  lappend sram_list [list [expr {2 * $lane + ($half eq "odd")}] $inst]
}
set sram_list [lsort -integer -index 0 $sram_list]
set sram_count [llength $sram_list]
for {set i 0} {$i < $sram_count} {incr i} {
  if {[lindex $sram_list $i 0] != $i} {
    error "macros: SRAM $i of the lane order is missing"
  }
}

# ---------------------------------------------------------------- row
# The free width is shared equally by the seven channels and the two ends.
# Where that leaves channels under the minimum, the ends give way.
set macro_master [[lindex $sram_list 0 1] getMaster]
set macro_width  [$macro_master getWidth]
set macro_height [$macro_master getHeight]
set site_width   [$site getWidth]
set free_width   [expr {[$core dx] - $sram_count * $macro_width}]
set gap_sites    [expr {int(floor(double($free_width) / ($sram_count + 1) / $site_width))}]
set min_sites    [expr {int(ceil($min_channel * $dbu / $site_width))}]
set gap          [expr {max($gap_sites, $min_sites) * $site_width}]
set end_gap      [expr {($free_width - ($sram_count - 1) * $gap) / 2}]
set end_gap      [expr {$end_gap - $end_gap % $site_width}]
if {$end_gap < 0} {
  error "macros: the core is too narrow for $sram_count SRAMs with $min_channel um channels"
}
set row_y        [expr {round($macro_row_y * $dbu)}]

set sram_boxes {}
for {set i 0} {$i < $sram_count} {incr i} {
  set inst [lindex $sram_list $i 1]
  set x [expr {[$core xMin] + $end_gap + $i * ($macro_width + $gap)}]
  $inst setOrient R0
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  lappend sram_boxes [list $x $row_y [expr {$x + $macro_width}] [expr {$row_y + $macro_height}]]
  puts [format "macros: %-45s R0 at (%.3f, %.3f)" [string map {\\ {}} [$inst getName]] \
    [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]]
}
puts [format "macros: channels %.2f um, ends %.2f um" [expr {double($gap) / $dbu}] [expr {double($end_gap) / $dbu}]]

# ---------------------------------------------------------------- channel blockages
# Soft blockages keep the placer's logic out of the channels, to leave their
# routing to the SRAMs' side pins. Repair buffers may still go there.
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
for {set i 0} {$i < $sram_count - 1} {incr i} {
  lassign [lindex $sram_boxes $i] x0 y0 x1 y1
  set next_x0 [lindex $sram_boxes [expr {$i + 1}] 0]
  set blockage [odb::dbBlockage_create $block [expr {$x1 + $halo_x}] [expr {$y0 - $halo_y}] \
    [expr {$next_x0 - $halo_x}] [expr {$y1 + $halo_y}]]
  $blockage setSoft
}
