# ============================================================================
# bands.tcl : copy bands fenced across the core
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set row_height [[find_site $site_name] getHeight]

# Each period holds six rows of copy A, four free rows, six rows of B, four
# free, six of C and four free. Free rows hold voters and shared logic, and
# their 10.88 um keep every copy's cells that far from the other copies.
set step   [expr {($band_rows + $free_rows) * $row_height}]
set period [expr {[llength $band_copies] * $step}]

set index 0
foreach letter $band_copies {
  set region [odb::dbRegion_create $block copy_$letter]
  $region setRegionType EXCLUSIVE
  set boxes 0
  for {set y [expr {[$core yMin] + $index * $step}]} {$y < [$core yMax]} {incr y $period} {
    set top [expr {min($y + $band_rows * $row_height, [$core yMax])}]
    odb::dbBox_create $region [$core xMin] $y [$core xMax] $top
    incr boxes
  }
  odb::dbGroup_create $region copy_$letter
  puts "bands: copy $letter in $boxes bands"
  incr index
}

group_copies
foreach letter $band_copies {
  set group [$block findGroup copy_$letter]
  puts "bands: copy $letter holds [llength [$group getInsts]] cells"
}
