# ============================================================================
# cts.tcl : clock trees, timing repair in both modes, legalization
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/copies.tcl
source $project_dir/scripts/clock_report.tcl

set reports_dir $results_dir/reports
file mkdir $reports_dir

# ---------------------------------------------------------------- settings
set clock_root_buffer       sky130_fd_sc_hd__clkbuf_16
set clock_buffers           {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_max_skew          0.15
set clock_max_sink_slew     0.25
set clock_delay_cells       {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2
                             sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_2
                             sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_trim_cells        {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
                             sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
                             sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
                             sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2
                             sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2
                             sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2}
set clock_balance_tolerance 0.05

# ---------------------------------------------------------------- design
read_corner_views
read_db $results_dir/placed.odb
read_modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
  -clock ${min_clock_layer}-${max_routing_layer}
set_placement_padding -masters $npc_padded_masters -left 1 -right 1

# ---------------------------------------------------------------- control inputs
# Placement has built the tree of scan_en already; the report shows it before
# anything else changes.
foreach port {scan_en scan_mode rst_n hresetn} { report_port_tree $port }

# ---------------------------------------------------------------- copy bands
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [expr {double([[find_site $site_name] getHeight]) / $dbu}]

# Lower left corner, in microns, of the site in a copy's bands nearest a
# point, and the top of that band.
proc band_place_near {letter x y} {
  set best {}
  foreach box [[[$::block findGroup copy_$letter] getRegion] getBoundaries] {
    set x0 [expr {[$box xMin] / double($::dbu)}]
    set y0 [expr {[$box yMin] / double($::dbu)}]
    set x1 [expr {[$box xMax] / double($::dbu)}]
    set y1 [expr {[$box yMax] / double($::dbu)}]
    set place_x [expr {min(max($x, $x0), $x1 - 10.0)}]
    set place_y [expr {$y0 + $::row_height * floor((min(max($y, $y0), $y1 - $::row_height) - $y0) / $::row_height)}]
    set distance [expr {hypot($place_x - $x, $place_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $place_x $place_y $y1]
    }
  }
  return [lrange $best 1 end]
}

proc port_center {port} {
  set box [[$::block findBTerm $port] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ---------------------------------------------------------------- reset drivers per copy
# A buffer that drives the resets of all three copies can clear them in one
# transient, and the voters would not see it. Placement buffers rst_n and
# hresetn like any other net, so those buffers are taken out and each port
# drives one buffer per copy, in that copy's band nearest the pin. The pin's
# own net stays as it is, so that no repair puts a shared buffer back.
set reset_ports  {rst_n hresetn}
set reset_buffer sky130_fd_sc_hd__buf_4

proc port_buffers {port} {
  set buffers {}
  set nets [list [[$::block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} { continue }
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $buffers
}

# A load belongs to the copy in its cell's name, or to the copy whose reset
# tree holds it (the scan bypasses of the synchronizers). A load of no copy
# would have to share some copy's driver, so it stops the stage.
proc split_reset_port {port tree_cells} {
  set loads [dict create]
  set strays {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]]] {
    if {[get_property $pin direction] ne "input"} { continue }
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [$::block findInst $name]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} { continue }
    set letter [copy_of_name $name]
    if {$letter eq "" && [dict exists $tree_cells $inst]} { set letter [dict get $tree_cells $inst] }
    if {$letter eq ""} {
      lappend strays [get_full_name $pin]
      puts "cts: $port load [get_full_name $pin] belongs to no copy"
    } else {
      dict lappend loads $letter $pin
    }
  }
  if {[llength $strays] > 0} {
    error "cts: [llength $strays] loads of $port belong to no copy, first [lindex $strays 0]"
  }

  lassign [port_center $port] x y
  set drivers {}
  foreach letter {a b c} {
    if {![dict exists $loads $letter]} { error "cts: $port resets no register of copy $letter" }
    set place [lrange [band_place_near $letter $x $y] 0 1]
    set driver [insert_buffer -load_pins [dict get $loads $letter] -buffer_cell $::reset_buffer \
      -location $place -buffer_name ${port}_driver_$letter -net_name ${port}_tree_$letter]
    set_dont_touch $driver
    lappend drivers [get_full_name $driver]
    puts [format "cts: %s driver of copy %s at %.2f %.2f drives %d loads" \
      $port $letter {*}$place [llength [dict get $loads $letter]]]
  }
  [[$::block findBTerm $port] getNet] setDoNotTouch 1
  return $drivers
}

# remove_buffers with no names strips every buffer of the design, clock
# trees too, so it is called only with a list that is not empty.
set taken 0
foreach port $reset_ports {
  set buffers [port_buffers $port]
  if {[llength $buffers] > 0} {
    remove_buffers {*}[lmap inst $buffers { $inst getName }]
    incr taken [llength $buffers]
  }
  set left [port_buffers $port]
  if {[llength $left] > 0} { error "cts: [llength $left] buffers stay on $port, first [[lindex $left 0] getName]" }
}
puts "cts: $taken placement buffers taken off the reset ports"

set reset_tree [reset_tree_cells]
set reset_drivers [dict create]
foreach port $reset_ports {
  dict set reset_drivers $port [split_reset_port $port $reset_tree]
}

# ---------------------------------------------------------------- port buffers
# Sign-off wants a buffer between each switching input and its logic. Repair
# in placement took out some that did not pay, so each input that meets
# logic gets one again, under dont_touch so that later repairs keep it. The
# reset ports have their drivers per copy already.
set port_buffer sky130_fd_sc_hd__buf_4
set added 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} { continue }
  if {[$bterm getName] in $clock_ports || [$bterm getName] in $reset_ports} { continue }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    if {![regexp {__(buf|clkbuf)_} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {$bare} {
    set_dont_touch [insert_buffer -net [$net getName] -buffer_cell $port_buffer \
      -buffer_name port_buffer -net_name port_net]
    incr added
  }
}
puts "cts: $added inputs got a buffer"

# The voters of agg_data drive their ports and the readback logic at once,
# and repair splits only some of them (route-05). Each output whose driver
# is no buffer or inverter gets a buffer at its pin, and every port driver
# stays under dont_touch so that later repairs cannot take it out.
set added 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT"} { continue }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {$master eq $tie_master} { continue }
    if {[regexp {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp)_[0-9]+$} $master]} {
      $driver setDoNotTouch 1
    } else {
      set_dont_touch [insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell $port_buffer \
        -buffer_name port_buffer -net_name port_net]
      incr added
    }
    break
  }
}
puts "cts: $added outputs got a buffer"

# ---------------------------------------------------------------- clock roots per copy
# A cell on a tree that serves two copies can clock both at once, and the
# voters would not see it. Each clock is split at its port into one root per
# copy, in that copy's band nearest the port, and a shared root in the free
# rows above copy A's band for the sinks of no copy (SRAM clock pins and
# lockup latches).
proc output_net {inst_name} {
  return [get_full_name [get_nets -of_objects [get_pins $inst_name/X]]]
}

proc split_clock_port {port} {
  lassign [port_center $port] x y

  set sinks [dict create]
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]]] {
    if {[get_property $pin direction] eq "input"} { dict lappend sinks [clock_pin_copy $pin] $pin }
  }

  set roots [dict create]
  foreach tree $::clock_trees {
    if {![dict exists $sinks $tree]} { continue }
    if {$tree eq "shared"} {
      lassign [band_place_near a $x $y] place_x - top
      set place [list $place_x $top]
    } else {
      set place [lrange [band_place_near $tree $x $y] 0 1]
    }
    set root [insert_buffer -load_pins [dict get $sinks $tree] -buffer_cell $::clock_root_buffer \
      -location $place -buffer_name ${port}_root_$tree -net_name ${port}_tree_$tree]
    dict set roots $tree [get_full_name $root]
    puts [format "cts: %s root of tree %s at %.2f %.2f drives %d sinks" \
      $port $tree {*}$place [llength [dict get $sinks $tree]]]
  }
  return $roots
}

proc report_clock_cells {when} {
  set counts [dict create a 0 b 0 c 0 shared 0 mixed 0]
  dict for {inst owners} [clock_tree_owners] {
    dict incr counts [expr {[llength $owners] > 1 ? "mixed" : $owners}]
  }
  puts "cts: clock cells by tree $when: $counts"
}

set clock_roots [dict create]
foreach port $clock_ports {
  dict set clock_roots $port [split_clock_port $port]
}

# Every gated net gets a tree of its own; the builder leaves any net that
# is not listed as it is.
set root_nets {}
dict for {port roots} $clock_roots {
  dict for {tree root} $roots { lappend root_nets [output_net $root] }
}
set gated_nets {}
dict for {inst owners} [clock_tree_owners] {
  if {[is_clock_gate [$inst getMaster]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "cts: [llength $root_nets] root nets, [llength $gated_nets] nets behind clock gates"

puts "cts: [group_copies] cells joined their copy's bands with the roots"
detailed_placement

# ---------------------------------------------------------------- clock trees
# The nets get no wider rule, to keep tracks for the signals. The hook adds
# the skew and slew bounds and keeps the per-copy clock gates from being
# copied, so each stays one of its copy's cells.
proc build_clock_trees {nets} {
  set ::clock_tree_nets $nets
  estimate_parasitics -placement
  if {![hook clock_tree]} {
    clock_tree_synthesis \
      -root_buf  $::clock_root_buffer \
      -buf_list  $::clock_buffers \
      -apply_ndr none \
      -clk_nets  $nets
  }
}

# A root's tree is balanced against the gated trees only if these stand
# already, so the nets behind the gates are built first.
build_clock_trees $gated_nets
report_clock_cells "behind the gates"
build_clock_trees $root_nets
report_clock_cells "after the tree"

puts "cts: [group_copies] cells joined their copy's bands after the tree"
detailed_placement

# ---------------------------------------------------------------- trees balanced to each other
# Every data path crosses between copies through the voters, and in shift
# mode the tester pulses clk and hclk on one edge, so every tree is delayed
# to the latest copy of clk at the slow corner, where the gaps are widest.
# Delay cells go in just ahead of the top of each tree, where each drives a
# short wire; the root keeps the long wire from the port. Whole cells add
# 0.15 ns or more at ss, so a cell that overshoots by more than the
# tolerance is taken out again, a tree left short gets one more of the
# fastest kind, and once the chains are legal their cells are sized from
# the top back, in steps of a few tens of picoseconds.
set balance_scene func_[lindex $corner_names 0]

proc root_gap {port pins target} {
  return [expr {$target - [mean_pin_latency $pins $port $::balance_scene]}]
}

proc delay_clock_root {port tree root pins target} {
  set tops {}
  foreach pin [get_pins -of_objects [get_nets [output_net $root]]] {
    if {[get_property $pin direction] eq "input"} { lappend tops $pin }
  }
  set location [[$::block findInst [get_full_name [get_cells -of_objects [lindex $tops 0]]]] getLocation]
  set place [list [expr {[lindex $location 0] / double($::dbu)}] [expr {[lindex $location 1] / double($::dbu)}]]

  set gap [root_gap $port $pins $target]
  set added {}
  foreach cell $::clock_delay_cells {
    while {$gap > $::clock_balance_tolerance} {
      set delay [insert_buffer -load_pins $tops -buffer_cell $cell -location $place \
        -buffer_name ${port}_delay_$tree -net_name ${port}_delay_$tree]
      estimate_parasitics -placement
      set left [root_gap $port $pins $target]
      if {$left < -$::clock_balance_tolerance} {
        remove_buffers $delay
        estimate_parasitics -placement
        break
      }
      lappend added [get_full_name $delay]
      set gap $left
    }
  }
  if {$gap > $::clock_balance_tolerance} {
    set delay [insert_buffer -load_pins $tops -buffer_cell [lindex $::clock_delay_cells end] -location $place \
      -buffer_name ${port}_delay_$tree -net_name ${port}_delay_$tree]
    lappend added [get_full_name $delay]
    estimate_parasitics -placement
  }
  return $added
}

proc trim_clock_root {port pins target cells} {
  set gap [root_gap $port $pins $target]
  set sized 0
  foreach cell [lreverse $cells] {
    if {abs($gap) <= $::clock_balance_tolerance} { break }
    set best {}
    foreach master $::clock_trim_cells {
      replace_cell $cell $master
      estimate_parasitics -placement
      set left [root_gap $port $pins $target]
      if {$best eq "" || abs($left) < abs([lindex $best 1])} { set best [list $master $left] }
    }
    replace_cell $cell [lindex $best 0]
    estimate_parasitics -placement
    set gap [lindex $best 1]
    incr sized
  }
  return [list $sized $gap]
}

estimate_parasitics -placement
set clock_sinks [dict create]
foreach port $clock_ports {
  dict set clock_sinks $port [clock_sinks_by_copy $port]
}
set target 0.0
foreach tree {a b c} {
  set target [expr {max($target, [mean_pin_latency [dict get $clock_sinks clk $tree] clk $balance_scene])}]
}

set delay_cells [dict create]
dict for {port roots} $clock_roots {
  dict for {tree root} $roots {
    dict set delay_cells $port $tree [delay_clock_root $port $tree $root [dict get $clock_sinks $port $tree] $target]
  }
}
puts "cts: [group_copies] cells joined their copy's bands after balancing"
detailed_placement

estimate_parasitics -placement
set fixed_cells {}
dict for {port roots} $clock_roots {
  dict for {tree root} $roots {
    set pins  [dict get $clock_sinks $port $tree]
    set added [dict get $delay_cells $port $tree]
    lappend fixed_cells $root {*}$added
    lassign [trim_clock_root $port $pins $target $added] sized gap
    puts [format "cts: %s tree %s, %d delay cells, %d of them sized, %.3f ns short of %.3f ns" \
      $port $tree [llength $added] $sized $gap $target]
  }
}

# Later repairs would size or take out the roots and delay cells.
foreach cell $fixed_cells { set_dont_touch [get_cells $cell] }
detailed_placement
global_connect

# ---------------------------------------------------------------- constraints behind the tree
set ::clock_tree_built 1
reread_modes
estimate_parasitics -placement

# Worst recovery (or bound) and removal slack of each reset port, by scene.
proc report_reset_paths {file_name when} {
  set out [open $file_name w]
  foreach port $::reset_ports {
    foreach {mode sdc} $::mode_sdc_files {
      foreach corner $::corner_names {
        set scene ${mode}_$corner
        set line [format "%-8s %-18s" $port $scene]
        foreach delay {max min} {
          set ends [find_timing_paths -from [get_ports $port] -path_delay $delay -scenes $scene \
            -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
          if {[llength $ends] == 0} {
            append line [format " %s %8s" $delay -]
            continue
          }
          set worst [lindex $ends 0]
          append line [format " %s %8.3f (%d ends)" $delay [get_property $worst slack] [llength $ends]]
          puts $out [format "%-8s %-18s %s %8.3f ns at %s" $port $scene $delay [get_property $worst slack] \
            [get_full_name [get_property $worst endpoint]]]
        }
        puts "reset paths $when: $line"
      }
    }
  }
  close $out
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_clock_insertion $reports_dir/cts_clocks_before_repair.rpt
report_reset_paths $reports_dir/cts_resets_before_repair.rpt "before repair"

# ---------------------------------------------------------------- timing repair
free_held_ports
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
reread_modes
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

puts "cts: [group_copies] cells joined their copy's bands after repair"
detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------- reset drivers after repair
# Each reset pin must still drive its three buffers alone, each of the same
# cell and serving its own copy's resets only.
set serves [reset_tree_cells]
dict for {port drivers} $reset_drivers {
  set loads {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName] }
  }
  if {[lsort $loads] ne [lsort $drivers]} { error "cts: $port drives [join $loads {, }] after repair" }
  foreach name $drivers letter {a b c} {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set owner [expr {[dict exists $serves $inst] ? "copy [dict get $serves $inst]" : "no single copy"}]
    set group [expr {[$inst getGroup] eq "NULL" ? "no group" : [[$inst getGroup] getName]}]
    if {$master ne $reset_buffer || $owner ne "copy $letter" || $group ne "copy_$letter"} {
      error "cts: $name is $master in $group and serves $owner after repair"
    }
    lassign [$inst getLocation] x y
    puts [format "cts: %s (%s) at %.2f %.2f in group %s" $name $master \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $group]
  }
}

# ---------------------------------------------------------------- save
write_db  $results_dir/cts.odb
write_def $results_dir/cts.def

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_stage_timing cts
report_clock_insertion $reports_dir/cts_clocks.rpt
report_reset_paths $reports_dir/cts_resets.rpt "after repair"
foreach port {scan_en scan_mode rst_n hresetn} { report_port_tree $port }
