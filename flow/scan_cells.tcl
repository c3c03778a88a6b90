# ============================================================================
# scan_cells.tcl : scan twins of the kit's flip-flops
# ============================================================================

# Every sky130hd flip-flop dfXXX_N has a scan twin sdfXXX_N (edfxtp: sedfxtp)
# with the same data, clock and reset pins plus SCD and SCE.
proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $name -> prefix base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${prefix}s$base]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

proc is_flop {master} {
  return [regexp {^sky130_fd_sc_hd__s?e?df[a-z]+_[0-9]+$} [$master getName]]
}
