# ============================================================================
# copies.tcl : per-copy cells by name, reset tree and clock tree
# ============================================================================

# Register copies are copy_a, copy_b and copy_c inside the voted register, and
# other per-copy instances end in _copy_a, _copy_b or _copy_c.
proc copy_of_name {name} {
  set plain [string map {\\ {}} $name]
  if {[regexp {(?:^|[._])copy_([abc])(?:[.\[$]|$)} $plain -> letter]} {
    return $letter
  }
  return ""
}

proc is_sequential {master} {
  return [regexp {^sky130_fd_sc_hd__(s?e?df|dlx|dlr|s?dlclkp)} [$master getName]]
}

proc is_reset_pin {iterm} {
  return [regexp {^(RESET_B|SET_B)$} [[$iterm getMTerm] getName]]
}

# Cells whose whole fan-out ends on reset pins of one copy's registers, such
# as reset buffers and injection gates, belong to that copy as well.
proc reset_tree_cells {} {
  set block [ord::get_db_block]
  set owner [dict create]
  set candidates [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    set letter [copy_of_name [$inst getName]]
    if {$letter eq ""} { continue }
    dict set owner $inst $letter
    if {![is_sequential [$inst getMaster]]} { continue }
    foreach iterm [$inst getITerms] {
      if {[is_reset_pin $iterm] && [$iterm getNet] ne "NULL"} {
        lappend frontier [list [$iterm getNet] $letter]
      }
    }
  }

  set seen [dict create]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier item]
    lassign $item net letter
    if {[dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isBlock] || [is_sequential $master] || [dict exists $owner $driver]} { continue }
      dict set candidates $driver $letter
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend frontier [list [$input getNet] $letter]
        }
      }
    }
  }

  # Keep a candidate only while all its loads are that copy's reset pins or
  # other kept candidates of the copy.
  set changed 1
  while {$changed} {
    set changed 0
    dict for {inst letter} $candidates {
      set pure 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} { set pure 0; break }
        foreach load [$net getITerms] {
          if {$load eq $iterm || ![$load isInputSignal]} { continue }
          set load_inst [$load getInst]
          if {[dict exists $candidates $load_inst] && [dict get $candidates $load_inst] eq $letter} { continue }
          if {[dict exists $owner $load_inst] && [dict get $owner $load_inst] eq $letter
              && [is_sequential [$load_inst getMaster]] && [is_reset_pin $load]} { continue }
          set pure 0
          break
        }
        if {!$pure} { break }
      }
      if {!$pure} {
        dict unset candidates $inst
        set changed 1
      }
    }
  }
  return $candidates
}

# ---------------------------------------------------------------- clock trees
proc is_clock_repeater {master} {
  return [regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} \
    [$master getName]]
}

proc is_clock_gate {master} {
  return [regexp {^sky130_fd_sc_hd__s?dlclkp_[0-9]+$} [$master getName]]
}

# Owners of the sinks below each cell of the clock trees, from the clock
# ports down: copy letters, or "shared" for a sink of no copy. Buffers,
# inverters and delay cells pass the clock on, and clock gates from CLK.
# Antenna diodes clock nothing and are no sinks.
proc clock_tree_owners {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port $::clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "copies: no clock port $port" }
    lappend nets [$bterm getNet]
  }

  set order {}
  set outputs [dict create]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[dict exists $outputs $inst]} { continue }
      set master [$inst getMaster]
      if {![is_clock_repeater $master]
          && !([is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK")} { continue }
      set driven {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend driven [$output getNet] }
      }
      dict set outputs $inst $driven
      lappend order $inst
      lappend nets {*}$driven
    }
  }

  # A cell is reached after its driver, so in reverse order every cell's
  # loads are known before the cell.
  set owners [dict create]
  foreach inst [lreverse $order] {
    set found {}
    foreach net [dict get $outputs $inst] {
      if {[llength [$net getBTerms]] > 0} { lappend found shared }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} { continue }
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] getType] eq "CORE_ANTENNACELL"} { continue }
        if {[dict exists $owners $load_inst]} {
          lappend found {*}[dict get $owners $load_inst]
        } else {
          set letter [copy_of_name [$load_inst getName]]
          lappend found [expr {$letter eq "" ? "shared" : $letter}]
        }
      }
    }
    dict set owners $inst [lsort -unique $found]
  }
  return $owners
}

# Every named per-copy cell, every reset-tree cell and every clock cell that
# serves one copy joins its copy's group.
proc group_copies {} {
  set block [ord::get_db_block]
  set added 0
  set groups [dict create]
  foreach letter {a b c} {
    set group [$block findGroup copy_$letter]
    if {$group eq "NULL"} { error "copies: no group copy_$letter" }
    dict set groups $letter $group
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} { continue }
    set letter [copy_of_name [$inst getName]]
    if {$letter eq ""} { continue }
    [dict get $groups $letter] addInst $inst
    incr added
  }
  # Repair can move a grouped buffer onto another copy's reset or clock
  # tree, so a tree cell follows the copy that it serves now, and a clock
  # cell that serves no single copy leaves the groups.
  set serves [reset_tree_cells]
  set unowned {}
  dict for {inst owners} [clock_tree_owners] {
    if {[llength $owners] == 1 && $owners ne "shared"} {
      dict set serves $inst $owners
    } else {
      lappend unowned $inst
    }
  }
  dict for {inst letter} $serves {
    set group [dict get $groups $letter]
    set current [$inst getGroup]
    if {$current eq $group} { continue }
    if {$current ne "NULL"} { $current removeInst $inst }
    $group addInst $inst
    incr added
  }
  foreach inst $unowned {
    set current [$inst getGroup]
    if {$current ne "NULL" && [copy_of_name [$inst getName]] eq ""} { $current removeInst $inst }
  }
  return $added
}
