# ============================================================================
# slew_list.tcl : pins over a share of the slew limit, by OpenROAD's timer
# ============================================================================
# openroad -exit scripts/slew_list.tcl, with the environment:
#   SLEW_DEF     layout to time            SLEW_SPEF   its slow-corner parasitics
#   SLEW_LEFS    technology, cell and SRAM LEF files, in that order
#   SLEW_LIBS    slow-corner cell Liberty, then the SRAM's
#   SLEW_SDC     constraints of mode func  SLEW_HELD   ports freed from case analysis
#   SLEW_LIMIT   the SDC's slew limit, ns  SLEW_SHARE  share of it to stay under
#   SLEW_OUT     list to write
#
# The router's timer read the slew at one pin at 0.37 ns where OpenROAD's
# timer read 0.85 ns on the same parasitics (run route-10), so the ECO stage
# asks this timer which nets to split. The list holds one line a pin: the
# pin and its slew. Each pin is held to the share of the SDC's limit, the SRAM
# pins too, whose own 0.04 ns the sign-off configuration replaces by the
# SDC's. A missing input stops the script with an error before the list is
# written.

foreach name {SLEW_DEF SLEW_SPEF SLEW_LEFS SLEW_LIBS SLEW_SDC SLEW_HELD SLEW_LIMIT SLEW_SHARE SLEW_OUT} {
  if {![info exists ::env($name)]} { error "slew_list: $name is not set" }
}
foreach lef $::env(SLEW_LEFS) { read_lef $lef }
foreach lib $::env(SLEW_LIBS) { read_liberty $lib }
read_def $::env(SLEW_DEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
unset_case_analysis [get_ports $::env(SLEW_HELD)]
read_spef $::env(SLEW_SPEF)

set held [expr {$::env(SLEW_LIMIT) * $::env(SLEW_SHARE)}]
set_max_transition $held [current_design]
set report $::env(SLEW_OUT).rpt
report_check_types -max_slew -violators > $report

set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel
set pins [dict create]
foreach line $lines {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line - pin limit slew slack]} {
    if {$slew > $held} { dict set pins $pin $slew }
  } elseif {[regexp {VIOLATED} $line]} {
    error "slew_list: line not read: $line"
  }
}
set out [open $::env(SLEW_OUT) w]
dict for {pin slew} $pins { puts $out "$pin $slew" }
close $out
puts "slew_list: [dict size $pins] pins over [format %.3f $held] ns"
