# ============================================================================
# clock_report.tcl : insertion delay, skew and slew per clock and copy
# ============================================================================
# Sourced by a layout stage once its timing is loaded, or run alone from the
# project's root with CLOCK_REPORT_STAGE set to a saved stage (cts, final).

# ---------------------------------------------------------------- sinks
# Clock pins are sorted into SRAM pins, clock gates and registers. Flops
# and latches count as registers, the lockup latches among them.
proc clock_sink_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {[string match *sram* $master]} { return sram }
  if {[string match *dlclkp* $master]} { return gate }
  return register
}

proc clock_gate_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin lib_pin_name] eq "CLK"} { lappend pins $pin }
      }
    }
  }
  return $pins
}

# The late and early arrival of the clock edge that a pin takes, counted
# from that edge at the source.
proc clock_pin_arrival {pin scene clock} {
  with_output_to_variable text {report_arrival -scene $scene -digits 5 $pin}
  set period [get_property [get_clocks $clock] period]
  foreach {source offset} [list "($clock ^) r " 0.0 "($clock v) f " [expr {$period / 2.0}]] {
    set at [string first $source $text]
    if {$at < 0} { continue }
    set rest [string range $text [expr {$at + [string length $source]}] end]
    if {[scan $rest {%f:%f} early late] == 2} {
      return [list [expr {$early - $offset}] [expr {$late - $offset}]]
    }
  }
  return {}
}

proc mean_pin_latency {pins clock scene} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_pin_arrival $pin $scene $clock]
    if {$arrival eq ""} { continue }
    set sum [expr {$sum + [lindex $arrival 1]}]
    incr count
  }
  if {$count == 0} { error "no arrival of $clock at [llength $pins] pins" }
  return [expr {$sum / $count}]
}

# ---------------------------------------------------------------- copies
# A sink belongs to the copy in its cell's name; SRAM pins and lockup
# latches belong to none and hang on the shared tree.
set clock_trees {a b c shared}

proc clock_pin_copy {pin} {
  set letter [copy_of_name [get_full_name [get_cells -of_objects $pin]]]
  return [expr {$letter eq "" ? "shared" : $letter}]
}

# Register and SRAM clock pins of one clock, by tree
proc clock_sinks_by_copy {clock} {
  set sinks [dict create]
  foreach tree $::clock_trees { dict set sinks $tree {} }
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    dict lappend sinks [clock_pin_copy $pin] $pin
  }
  return $sinks
}

proc clock_summary {values} {
  set count [llength $values]
  if {$count == 0} { return [format "%6d %9s %9s %9s" 0 - - -] }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [format "%6d %9.3f %9.3f %9.3f" $count $low $high $mean]
}

# ---------------------------------------------------------------- report
# Insertion is the late arrival at each sink, derates included. Skew is the
# spread of late arrivals over registers and SRAM pins together, which is
# wider than the skew between registers that a path joins.
proc report_clock_insertion {file_name {mode func} {clocks {clk hclk}}} {
  set out [open $file_name w]
  puts $out [format "%-6s %-14s %-11s %6s %9s %9s %9s" clock corner sinks count min_ns max_ns mean_ns]
  set summary {}
  foreach clock $clocks {
    set pins [concat [get_pins -quiet [all_registers -clock $clock -clock_pins]] [clock_gate_pins]]
    foreach corner $::corner_names {
      set scene ${mode}_$corner
      set late [dict create register {} sram {} gate {}]
      set tree_late [dict create]
      foreach tree $::clock_trees { dict set tree_late $tree {} }
      foreach pin $pins {
        set arrival [clock_pin_arrival $pin $scene $clock]
        if {$arrival eq ""} { continue }
        set kind [clock_sink_kind $pin]
        dict lappend late $kind [lindex $arrival 1]
        if {$kind ne "gate"} { dict lappend tree_late [clock_pin_copy $pin] [lindex $arrival 1] }
      }
      foreach kind {register sram gate} {
        puts $out [format "%-6s %-14s %-11s %s" $clock $corner $kind [clock_summary [dict get $late $kind]]]
      }
      set sinks [concat [dict get $late register] [dict get $late sram]]
      if {[llength $sinks] > 0} {
        set skew [expr {[tcl::mathfunc::max {*}$sinks] - [tcl::mathfunc::min {*}$sinks]}]
        set registers [dict get $late register]
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        set sram_offset "-"
        if {[llength [dict get $late sram]] > 0} {
          set srams [dict get $late sram]
          set sram_offset [format %.3f [expr {[tcl::mathop::+ {*}$srams] / [llength $srams] - $mean}]]
        }
        puts $out [format "%-6s %-14s %-11s skew %.3f ns, SRAM mean less register mean %s ns" \
          $clock $corner all $skew $sram_offset]
        lappend summary [format "clock report: %s %s skew %.3f ns, insertion %.3f to %.3f ns" \
          $clock $corner $skew [tcl::mathfunc::min {*}$sinks] [tcl::mathfunc::max {*}$sinks]]
      }

      # One tree per copy and a shared one. Skew between copies spans the
      # registers and SRAM pins of all three copies, since voters join them.
      set means {}
      set skews {}
      set copy_means {}
      set copy_sinks {}
      foreach tree $::clock_trees {
        set values [dict get $tree_late $tree]
        puts $out [format "%-6s %-14s %-11s %s" $clock $corner "tree $tree" [clock_summary $values]]
        if {[llength $values] == 0} {
          lappend means -
          lappend skews -
          continue
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend means [format %.3f $mean]
        lappend skews [format %.3f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
        if {$tree ne "shared"} {
          lappend copy_means $mean
          lappend copy_sinks {*}$values
        }
      }
      if {[llength $copy_means] > 0} {
        set spread [expr {[tcl::mathfunc::max {*}$copy_means] - [tcl::mathfunc::min {*}$copy_means]}]
        set across [expr {[tcl::mathfunc::max {*}$copy_sinks] - [tcl::mathfunc::min {*}$copy_sinks]}]
        puts $out [format "%-6s %-14s %-11s means of the copies %.3f ns apart, skew across copies %.3f ns" \
          $clock $corner copies $spread $across]
        lappend summary [format "clock report: %s %s trees %s mean %s ns, skew %s ns" \
          $clock $corner [join $::clock_trees /] [join $means /] [join $skews /]]
        lappend summary [format "clock report: %s %s copies' means %.3f ns apart, skew across copies %.3f ns" \
          $clock $corner $spread $across]
      }
    }
  }

  # Worst sink slew over all corners, an upper bound on the typical one that
  # sign-off limits.
  set worst_slew 0.0
  set worst_pin ""
  foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $out [format "worst sink slew over all corners %.3f ns at %s" $worst_slew $worst_pin]
  lappend summary [format "clock report: worst sink slew %.3f ns" $worst_slew]
  close $out
  foreach line $summary { puts $line }
}

# ---------------------------------------------------------------- fan-out trees
# Buffers, levels and the largest fan-out below a port, through buffers and
# inverters, to show that a control input has a tree of its own.
proc report_port_tree {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set buffers 0
  set sinks 0
  set depth 0
  set widest 0
  set level [list $net]
  while {[llength $level] > 0} {
    set next {}
    foreach net $level {
      set fanout 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        incr fanout
        set inst [$iterm getInst]
        if {[regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} {
          incr buffers
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $fanout)}]
    }
    if {[llength $next] > 0} { incr depth }
    set level $next
  }
  puts [format "port tree: %-9s %6d sinks, %4d buffers in %d levels, largest fan-out %d" \
    $port $sinks $buffers $depth $widest]
}

# ---------------------------------------------------------------- timing of a stage
# Worst paths of each mode and corner, slack in both directions and the
# electrical limits, in one file for the stage.
proc report_stage_timing {stage} {
  set out $::results_dir/reports/${stage}_timing.rpt
  report_design_area                                > $out
  report_worst_slack -max -digits 3                >> $out
  report_worst_slack -min -digits 3                >> $out
  report_tns -digits 3                             >> $out
  report_tns -min -digits 3                        >> $out
  foreach {mode file} $::mode_sdc_files {
    foreach corner $::corner_names {
      set channel [open $out a]
      puts $channel "\n==== ${mode}_$corner"
      close $channel
      report_checks -path_delay min_max -scenes ${mode}_$corner -format end -group_path_count 3 >> $out
    }
  }
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $out
  report_checks -path_delay min -group_path_count 3 >> $out
  report_check_types -max_slew -max_capacitance -violators >> $out
  puts [format "%s: setup %.3f ns, hold %.3f ns" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# ---------------------------------------------------------------- alone
if {[info exists ::env(CLOCK_REPORT_STAGE)]} {
  set stage $::env(CLOCK_REPORT_STAGE)
  source [file join [file dirname [info script]] .. flow config.tcl]
  source $flow_dir/copies.tcl
  read_corner_views
  read_db $results_dir/$stage.odb
  set ::clock_tree_built 1
  read_modes
  source $platform_dir/setRC.tcl
  if {$stage eq "final"} {
    extract_corners $results_dir/final
  } else {
    estimate_parasitics -placement
  }
  file mkdir $results_dir/reports
  report_stage_timing ${stage}_alone
  report_clock_insertion $results_dir/reports/${stage}_clocks.rpt
  foreach port {scan_en scan_mode rst_n hresetn} { report_port_tree $port }
}
