# ============================================================================
# metal_eco.tcl : revision B1 in metal on revision B's spares
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/copies.tcl
source $project_dir/scripts/clock_report.tcl

set reports_dir $results_dir/reports
file mkdir $reports_dir
set base_dir [setting METAL_ECO_BASE $project_dir/build/b/layout]

# ---------------------------------------------------------------- design
read_corner_views
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
  -clock ${min_clock_layer}-${max_routing_layer}

read_corner_spefs $base_dir/final
report_stage_timing metal_eco_start

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

# ---------------------------------------------------------------- REVISION value
# Bits 7:4 BASE (revision B) and 3:0 METAL (1); each bit has a tie cell.
set revision_value 0xB1
set revision_bits  8

# ---------------------------------------------------------------- voted inputs
# The decoder of each copy reads the voted word address, request and
# request-seen, as the RTL does: the majority cells behind the three copies.
# Hold repair may put buffers between a copy and its voter, so the search
# follows buffers.
proc majority_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__maj3_[0-9]+$} $master]} {
      lappend found $inst
    } elseif {[regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend found {*}[majority_loads $output] }
    }
  }
  return $found
}

proc voter_output {copies} {
  set loads {}
  foreach name $copies {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "metal eco: no net $name" }
    lappend loads [majority_loads $net]
  }
  set common {}
  foreach inst [lindex $loads 0] {
    if {$inst in [lindex $loads 1] && $inst in [lindex $loads 2]} { lappend common $inst }
  }
  if {[llength $common] != 1} { error "metal eco: [llength $common] voters of $copies" }
  return [[[lindex $common 0] findITerm X] getNet]
}

set address {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address [voter_output [lmap letter {a b c} {string cat "u_control.u_ahb.address_q.copy_$letter\[$bit\]"}]]
}
set request      [voter_output [lmap letter {a b c} {string cat "u_control.u_regs.u_request_sync_copy_$letter.stage2"}]]
set request_seen [voter_output [lmap letter {a b c} {string cat "u_control.u_regs.request_seen_q.copy_$letter"}]]

# ---------------------------------------------------------------- response flops
proc response_flop {letter bit} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "u_control.u_regs.response_q.copy_$letter\[$bit\]" $name] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "metal eco: [llength $found] flops for response_q copy $letter bit $bit" }
  return [lindex $found 0]
}

# ---------------------------------------------------------------- spare groups
# Groups of one copy, nearest first from the middle of that copy's response
# flops. A cell counts as unused while every input sits on its group's LO tie
# and no output is connected.
proc group_cells {} {
  set groups [dict create]
  foreach inst [$::block getInsts] {
    if {[regexp {^spares\.(s[0-9]+)\.copy_([abc])\.(.*)$} [$inst getName] -> site letter cell]} {
      dict set groups $letter $site $cell $inst
    }
  }
  return $groups
}

proc is_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ![string match *.tie_* [$net getName]]} { return 0 }
    } elseif {$net eq "NULL" || ![string match *.tie_lo [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc nearest_groups {groups letter point count {taken {}}} {
  lassign $point x y
  set ranked {}
  dict for {site cells} [dict get $groups $letter] {
    if {$site in $taken} { continue }
    set box [[dict get $cells nand2_2_0] getBBox]
    set unused 1
    dict for {cell inst} $cells {
      if {![string match sdfrtp_* $cell] && ![is_unused $inst]} { set unused 0 }
    }
    if {!$unused} { continue }
    lappend ranked [list [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}] $site]
  }
  if {[llength $ranked] < $count} { error "metal eco: copy $letter has [llength $ranked] unused groups" }
  return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

# A hold buffer in front of the D pins is left out of the path: the new gate
# delays the data as much, and the buffer stays where it is, with its output
# open once every copy's gate has taken its input.
proc skip_hold_buffer {net} {
  set driver [driver_of $net]
  if {![string match hold* [$driver getName]]} { return $net }
  set input [[$driver findITerm A] getNet]
  touch $input
  puts $::used_report "hold buffer [$driver getName] left out of [$net getName]"
  return $input
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "metal eco: net [$net getName] has no driver"
}

# ---------------------------------------------------------------- rewiring
set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] $net }

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal eco: no pin $pin on [$inst getName]" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A base net that the change extends to the three copies' groups is listed
# with its new loads, for the slew repair after routing.
set shared_loads [dict create]
proc attach_shared {inst pin net} {
  attach $inst $pin $net
  dict lappend ::shared_loads [$net getName] [list $inst $pin]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "metal eco: net $name exists" }
  return $net
}

proc tie_net {conb pin} {
  set net [[$conb findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$conb getName].[string tolower $pin]"]
    [$conb findITerm $pin] connect $net
  }
  return $net
}

# The floorplan holds every spare and its tie nets; the used groups are
# freed here, and whatever stays unused is held again below.
proc release_group {cells} {
  dict for {name inst} $cells {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} { $net setDoNotTouch 0 }
    }
  }
}

set groups [group_cells]
set used_report [open $reports_dir/metal_eco_cells.rpt w]
set used 0
set voters [lmap net [concat $address [list $request $request_seen]] {driver_of $net}]
foreach letter {a b c} {
  set flops [lmap bit {0 1 2 3 4 5 6 7 32} {response_flop $letter $bit}]

  # The decoder stands by the voters that feed it, and its buffer drives the
  # hit across to the value gates, which stand by the response flops.
  set first_site [nearest_groups $groups $letter [centre $voters] 1]
  set first_gate [dict get $groups $letter $first_site nand2_2_0]
  set decoder_sites [concat $first_site [nearest_groups $groups $letter [centre [list $first_gate]] 1 $first_site]]
  set value_sites [nearest_groups $groups $letter [centre $flops] 2 $decoder_sites]
  foreach site [concat $decoder_sites $value_sites] { release_group [dict get $groups $letter $site] }
  lassign [lmap site $decoder_sites {dict get $groups $letter $site}] d0 d1
  set value_groups [lmap site $value_sites {dict get $groups $letter $site}]
  set prefix revision.copy_$letter

  # address 0x01C (word 7) with the request's first cycle
  set upper  [new_net $prefix.upper]
  set middle_near [new_net $prefix.middle_near]
  set middle [new_net $prefix.middle]
  set lower  [new_net $prefix.lower]
  set both   [new_net $prefix.both]
  set near   [new_net $prefix.hit_near]
  set hit    [new_net $prefix.hit]
  set decoder [list \
    [dict get $d0 nor4_1_0]  {A 9 B 8 C 7 D 6} $upper \
    [dict get $d1 nor4_1_0]  {A 5 B 4 C 3 D seen} $middle_near \
    [dict get $d0 nand4_1_0] {A 2 B 1 C 0 D request} $lower]
  foreach {inst inputs output} $decoder {
    foreach {pin source} $inputs {
      switch -- $source {
        seen    { attach_shared $inst $pin $request_seen }
        request { attach_shared $inst $pin $request }
        default { attach_shared $inst $pin [lindex $address $source] }
      }
    }
    attach $inst Y $output
  }
  attach [dict get $d1 buf_4_0] A $middle_near
  attach [dict get $d1 buf_4_0] X $middle
  attach [dict get $d0 nand2_2_0] A $upper
  attach [dict get $d0 nand2_2_0] B $middle
  attach [dict get $d0 nand2_2_0] Y $both
  attach [dict get $d0 nor2_2_0] A $both
  attach [dict get $d0 nor2_2_0] B $lower
  attach [dict get $d0 nor2_2_0] Y $near
  attach [dict get $d0 buf_4_0] A $near
  attach [dict get $d0 buf_4_0] X $hit
  set logic [list [dict get $d0 nor4_1_0] [dict get $d1 nor4_1_0] [dict get $d0 nand4_1_0] \
    [dict get $d0 nand2_2_0] [dict get $d0 nor2_2_0] [dict get $d0 buf_4_0] [dict get $d1 buf_4_0]]

  # Value bits: the read word of an unmapped address is 0, so only the bits
  # that read 1 take a gate, an a21o (hit AND the HI tie, OR the old data) in
  # the slot of the two value groups that adds least wire between the bit's
  # data driver and its flop.
  set slots {}
  foreach group $value_groups {
    foreach cell {a21o_2_0 a21o_2_1} { lappend slots [list $group $cell] }
  }
  set gated_bits 0
  for {set bit 0} {$bit < $revision_bits} {incr bit} {
    if {!(($revision_value >> $bit) & 1)} { continue }
    incr gated_bits
    set flop [lindex $flops $bit]
    set data [skip_hold_buffer [[$flop findITerm D] getNet]]
    lassign [centre [list [driver_of $data]]] driver_x driver_y
    lassign [centre [list $flop]] flop_x flop_y
    set best ""
    foreach slot $slots {
      lassign [centre [list [dict get {*}$slot]]] x y
      set detour [expr {abs($x - $driver_x) + abs($y - $driver_y) + abs($x - $flop_x) + abs($y - $flop_y)}]
      if {$best eq "" || $detour < [lindex $best 0]} { set best [list $detour $slot] }
    }
    set slot [lindex $best 1]
    set slots [lsearch -all -inline -not -exact $slots $slot]
    lassign $slot group cell
    set gate [dict get $group $cell]
    set conb [dict get $group conb_1_free]
    set level HI
    attach $gate A1 $hit
    attach $gate A2 [tie_net $conb $level]
    attach_shared $gate B1 $data
    set next [new_net $prefix.data_$bit]
    attach $gate X $next
    attach $flop D $next
    puts $used_report [format "copy %s bit %d: %s, %s %s" $letter $bit [$gate getName] [$conb getName] $level]
  }

  # ERROR cleared on a hit
  set group [lindex $value_groups 0]
  set flop [lindex $flops end]
  set error_now [[$flop findITerm D] getNet]
  set error_low [new_net $prefix.error_n]
  set error_next [new_net $prefix.error]
  attach_shared [dict get $group inv_2_0] A $error_now
  attach [dict get $group inv_2_0] Y $error_low
  attach [dict get $group nor2_2_0] A $error_low
  attach [dict get $group nor2_2_0] B $hit
  attach [dict get $group nor2_2_0] Y $error_next
  attach $flop D $error_next
  lappend logic [dict get $group inv_2_0] [dict get $group nor2_2_0]

  foreach inst $logic {
    puts $used_report "copy $letter logic: [$inst getName]"
  }
  incr used [expr {[llength $logic] + $gated_bits + [llength $value_sites]}]
  puts "metal eco: copy $letter decoder in groups [join $decoder_sites {, }], value gates in groups [join $value_sites {, }]"
}

close $used_report

# Spares left unused keep their holds.
proc hold_unused_spares {} {
  dict for {letter sites} $::groups {
    dict for {site cells} $sites {
      dict for {name inst} $cells {
        if {[string match sdfrtp_* $name] || ![is_unused $inst]} { continue }
        $inst setDoNotTouch 1
      }
      foreach name {conb_1_tie conb_1_free} {
        foreach iterm [[dict get $cells $name] getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$iterm isOutputSignal]} { $net setDoNotTouch 1 }
        }
      }
    }
  }
}
hold_unused_spares

# The outputs of bypassed hold buffers are left open, as a spare's are.
dict for {name net} $touched {
  set terms [$net getITerms]
  if {[llength $terms] == 1 && [[lindex $terms 0] isOutputSignal] && [llength [$net getBTerms]] == 0} {
    [lindex $terms 0] disconnect
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

if {[llength [$block getInsts]] != $cells_before} { error "metal eco: the cell count changed" }
puts "metal eco: $used spare cells used (logic and tie cells), [dict size $touched] nets touched"

# ---------------------------------------------------------------- routing of the touched nets
set layer_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc route_touched {tag} {
  global_route -start_incremental
  set report [open $::reports_dir/metal_eco_nets$tag.rpt w]
  dict for {name net} $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $report $name
  }
  close $report
  global_route -end_incremental -congestion_report_file $::reports_dir/metal_eco_congestion$tag.rpt
  detailed_route \
    -output_drc           $::reports_dir/metal_eco_drc$tag.rpt \
    -bottom_routing_layer $::min_routing_layer \
    -top_routing_layer    $::max_routing_layer \
    -verbose              1

  # Diodes would be new cells: an antenna fault stops the stage.
  set antennas [check_antennas -report_file $::reports_dir/metal_eco_antennas$tag.rpt]
  puts "metal eco: $antennas antenna violations after detailed route"
  if {$antennas > 0} { error "metal eco: antenna violations on the rerouted nets" }
  set ::touched [dict create]
}
route_touched ""

# ---------------------------------------------------------------- slew of the extended nets
# An extended net whose slew the timer reads over the limit on the routed
# wires gets a spare buf_4, the free one nearest its driver, for its new
# loads. Other extended nets keep their driver alone, so no path takes a
# buffer's delay without need.
extract_corners $results_dir/metal_eco
set slew_report $reports_dir/metal_eco_slews.rpt
report_check_types -max_slew -violators > $slew_report
set over {}
set channel [open $slew_report]
foreach line [split [read $channel] "\n"] {
  if {![string match *VIOLATED* $line]} { continue }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
  if {[llength $pin] != 1} { continue }
  set name [get_full_name [get_nets -of_objects $pin]]
  if {[dict exists $shared_loads $name] && $name ni $over} { lappend over $name }
}
close $channel

set used_report [open $reports_dir/metal_eco_cells.rpt a]
foreach name $over {
  set net [$block findNet $name]
  lassign [centre [list [driver_of $net]]] x y
  set best ""
  dict for {letter sites} $groups {
    dict for {site cells} $sites {
      if {![is_unused [dict get $cells buf_4_0]]} { continue }
      set box [[dict get $cells buf_4_0] getBBox]
      set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $letter $site] }
    }
  }
  if {$best eq ""} { error "metal eco: no free buf_4 for $name" }
  lassign $best distance letter site
  set cells [dict get $groups $letter $site]
  set buffer [dict get $cells buf_4_0]
  release_group [dict create buf_4_0 $buffer conb_1_tie [dict get $cells conb_1_tie]]
  set buffered [new_net revision.buffer_[llength [dict keys $touched]]_[string map {/ _ . _} $name]]
  attach $buffer A $net
  attach $buffer X $buffered
  foreach load [dict get $shared_loads $name] { attach {*}$load $buffered }
  puts $used_report [format "buffer %s: %s for %d new loads, %.0f um from the driver" \
    [$buffer getName] $name [llength [dict get $shared_loads $name]] $distance]
  incr used
}
close $used_report
puts "metal eco: [llength $over] extended nets over the slew limit got a buffer"
if {[llength $over] > 0} {
  hold_unused_spares
  route_touched _buffers
}
if {[llength [$block getInsts]] != $cells_before} { error "metal eco: the cell count changed" }

# ---------------------------------------------------------------- save
write_db  $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v

extract_corners $results_dir/final
report_stage_timing final
report_clock_insertion $reports_dir/final_clocks.rpt
