# ============================================================================
# scan_swap.tcl : flip-flops replaced by their scan twins
# ============================================================================

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

# odb swaps masters only with equal pin lists, so each flip-flop is rebuilt
# under its own name with the scan twin, and its nets are joined again.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master] || [regexp {__se?df} [$master getName]]} { continue }
  set twin [scan_twin $master]
  if {$twin eq ""} {
    lappend missing [$master getName]
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
if {[llength $missing] > 0} {
  error "scan swap: no scan twin for [lsort -unique $missing]"
}
puts "scan swap: $swapped flip-flops replaced"
