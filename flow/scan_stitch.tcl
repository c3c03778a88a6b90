# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set row_height [[find_site $site_name] getHeight]
set period [expr {[llength $band_copies] * ($band_rows + $free_rows) * $row_height}]

# ---------------------------------------------------------------- clock roots
# A register's clock is followed back through clock gates and buffers to its
# port; chains change clock only through a lockup latch.
proc clock_root {inst} {
  set edge ""
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK_N]
    set edge ":fall"
  }
  if {$iterm eq "NULL"} { return "unclocked" }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return "[$bterm getName]$edge" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "undriven" }
    set gate [$driver getInst]
    set next "NULL"
    foreach input [$gate getITerms] {
      if {![$input isInputSignal]} { continue }
      set pin [[$input getMTerm] getName]
      if {$pin eq "CLK" || $pin eq "A"} { set next [$input getNet] }
    }
    if {$next eq "NULL"} { return "[$gate getName]$edge" }
    set net $next
  }
  return "unknown"
}

# ---------------------------------------------------------------- scan flops
# A synchronizer's two stages stay together as one unit, first stage ahead,
# so that no chain ends on a first stage.
set units [dict create]
set stage_two [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {__s(e?df)} [$master getName]]} { continue }
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set letter [copy_of_name $name]
  set root [clock_root $inst]
  if {[regexp {^(.*sync[^.]*)\.stage2(.*)$} $name -> prefix suffix]} {
    dict set stage_two "$prefix.stage1$suffix" $inst
    continue
  }
  dict set units $inst [list $letter $root $x $y]
}
set paired 0
dict for {inst info} $units {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $stage_two $name]} {
    dict set units $inst [linsert $info end [dict get $stage_two $name]]
    dict unset stage_two $name
    incr paired
  }
}
if {[dict size $stage_two] > 0} {
  error "scan stitch: second stages without a first: [dict keys $stage_two]"
}

# ---------------------------------------------------------------- order
# Copy by copy, one clock after the other, serpentine through each copy's
# bands from south to north, so that chains stay in one copy's bands.
set copies [concat $band_copies [list ""]]
set roots [lsort -unique [lmap {inst info} $units {lindex $info 1}]]
set order {}
set last_root ""
foreach letter $copies {
  set present {}
  foreach root $roots {
    dict for {inst info} $units {
      if {[lindex $info 0] eq $letter && [lindex $info 1] eq $root} { lappend present $root; break }
    }
  }
  if {$last_root in $present} {
    set present [concat [list $last_root] [lsearch -all -inline -not -exact $present $last_root]]
  }
  foreach root $present {
    set keyed {}
    dict for {inst info} $units {
      lassign $info unit_letter unit_root x y
      if {$unit_letter ne $letter || $unit_root ne $root} { continue }
      set stripe [expr {int(($y - [$core yMin]) / $period)}]
      set along [expr {$stripe % 2 == 0 ? $x : -$x}]
      lappend keyed [list $stripe $along $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
    set last_root $root
  }
}

# Every chain must end on a core-clock register, since scan_out is timed on
# clk in functional mode. A trailing run on another clock changes places with
# the core-clock run ahead of it, and a chain is only cut after a clk register.
set tail_start [llength $order]
while {$tail_start > 0 && [lindex [dict get $units [lindex $order [expr {$tail_start - 1}]]] 1] ne "clk"} {
  incr tail_start -1
}
if {$tail_start > 0 && $tail_start < [llength $order]} {
  set run_start $tail_start
  while {$run_start > 0 && [lindex [dict get $units [lindex $order [expr {$run_start - 1}]]] 1] eq "clk"} {
    incr run_start -1
  }
  set order [concat [lrange $order 0 [expr {$run_start - 1}]] \
    [lrange $order $tail_start end] [lrange $order $run_start [expr {$tail_start - 1}]]]
}

# ---------------------------------------------------------------- chains
set flop_count [expr {[dict size $units] + $paired}]
set target [expr {double($flop_count) / $scan_chains}]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc attach_scan_out {chain inst} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  $bterm connect [output_net $inst Q]
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The scan outputs are tied low in the netlist until the chains exist.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [port_net "scan_out\[$chain\]"]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $tie }
    }
  }
  if {[llength [$net getITerms]] > 0} {
    error "scan stitch: scan_out\[$chain\] has loads besides its tie"
  }
}

set lockup [[ord::get_db] findMaster $lockup_master]
set chain 0
set length 0
set lockups 0
set previous ""
set previous_root ""
set counted 0
set chain_lengths {}
set link_length 0
foreach inst $order {
  set info [dict get $units $inst]
  set root [lindex $info 1]
  set members [list $inst]
  if {[llength $info] > 4} { lappend members [lindex $info 4] }

  if {$previous ne "" && $previous_root eq "clk" && $chain < $scan_chains - 1 && $counted >= ($chain + 1) * $target} {
    attach_scan_out $chain $previous
    lappend chain_lengths $length
    incr chain
    set length 0
    set previous ""
  }

  foreach member $members {
    set scan_data [$member findITerm SCD]
    if {$previous eq ""} {
      $scan_data connect [port_net "scan_in\[$chain\]"]
    } elseif {$root ne $previous_root} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect [output_net $previous Q]
      # The latch belongs to no copy, so it is clocked at the port of the
      # launching clock and never behind a copy's clock gate, which scan_en
      # opens in shift mode anyway.
      [$latch findITerm GATE_N] connect [port_net [lindex [split $previous_root :] 0]]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $latch_net
      $scan_data connect $latch_net
      set box [$member getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      incr lockups
    } else {
      $scan_data connect [output_net $previous Q]
    }
    if {$previous ne ""} {
      set a [$previous getBBox]
      set b [$member getBBox]
      incr link_length [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]
    }
    set previous $member
    set previous_root $root
    incr length
    incr counted
  }
}
attach_scan_out $chain $previous
lappend chain_lengths $length

if {[llength $chain_lengths] != $scan_chains} {
  error "scan stitch: [llength $chain_lengths] chains made, $scan_chains wanted"
}
puts "scan stitch: $flop_count flip-flops in $scan_chains chains ([join $chain_lengths {, }]), $paired synchronizers kept in order, $lockups lockup latches"
puts [format "scan stitch: links %.1f mm in all, %.1f um a flip-flop" \
  [expr {$link_length / 1e3 / [[[ord::get_db] getTech] getDbUnitsPerMicron]}] \
  [expr {double($link_length) / $flop_count / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]]
