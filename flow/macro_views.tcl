# ============================================================================
# macro_views.tcl : run-time copies of the SRAM LEF and Liberty
# ============================================================================
# Usage: tclsh macro_views.tcl KIT_LEF KIT_LIB OUT_DIR

lassign $argv kit_lef kit_lib out_dir
file mkdir $out_dir

# ---------------------------------------------------------------- ring access
# The abstract wraps the macro in a 0.14 um met3 obstruction frame, and the
# corners inside the supply ring are obstructed too, though the layout has no
# met3 there. Windows are cut into the met3 obstruction where the grid's met3
# bars join the ring rows from both sides (pdn.tcl), with met3 spacing around.
set spacing 0.30

proc subtract {rect window} {
  lassign $rect x0 y0 x1 y1
  lassign $window wx0 wy0 wx1 wy1
  if {$wx0 >= $x1 || $wx1 <= $x0 || $wy0 >= $y1 || $wy1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$wy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $wy0] }
  if {$wy1 < $y1} { lappend pieces [list $x0 $wy1 $x1 $y1] }
  set ya [expr {max($y0, $wy0)}]
  set yb [expr {min($y1, $wy1)}]
  if {$wx0 > $x0} { lappend pieces [list $x0 $ya $wx0 $yb] }
  if {$wx1 < $x1} { lappend pieces [list $wx1 $ya $x1 $yb] }
  return $pieces
}

# ---------------------------------------------------------------- LEF
set in [open $kit_lef]
set text [read $in]
close $in

if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
  error "no SIZE in $kit_lef"
}

# Each met3 row of the supply pins is joined over a square of its own height
# at both ends, as pdn.tcl draws it.
set windows {}
foreach {-> body} [regexp -all -inline {PIN\s+(?:vccd1|vssd1)\s*\n(.*?)END\s+(?:vccd1|vssd1)} $text] {
  foreach {-> x0 y0 x1 y1} [regexp -all -inline {LAYER\s+met3\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $body] {
    set height [expr {$y1 - $y0}]
    set wy0 [expr {$y0 - $spacing}]
    set wy1 [expr {$y1 + $spacing}]
    lappend windows [list 0.0 $wy0 [expr {$x0 + $height + $spacing}] $wy1]
    lappend windows [list [expr {$x1 - $height - $spacing}] $wy0 $width $wy1]
  }
}
if {[llength $windows] == 0} {
  error "no met3 supply rows in $kit_lef"
}

set output {}
set layer ""
set in_obs 0
set in_input_pin 0
set antenna_added 0
set windows_cut 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line]} {
    set in_input_pin 0
  }
  if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
    set in_input_pin 1
    lappend output $line
    continue
  }
  if {$in_input_pin && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
    set in_input_pin 0
  }
  if {$in_input_pin && [regexp {^\s*PORT\s*$} $line]} {
    lappend output "      ANTENNAGATEAREA 0.06 ;"
    incr antenna_added
    set in_input_pin 0
  }
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    lappend output $line
    continue
  }
  if {$in_obs && $layer eq "met3" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    set pieces [list [list $x0 $y0 $x1 $y1]]
    foreach window $windows {
      set next {}
      foreach piece $pieces { lappend next {*}[subtract $piece $window] }
      set pieces $next
    }
    if {[llength $pieces] != 1 || [lindex $pieces 0] ne [list $x0 $y0 $x1 $y1]} { incr windows_cut }
    foreach piece $pieces {
      lassign $piece a b c d
      if {$c - $a > 0.001 && $d - $b > 0.001} {
        lappend output [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $a $b $c $d]
      }
    }
    continue
  }
  lappend output $line
}

if {$antenna_added == 0 || $windows_cut == 0} {
  error "nothing changed in $kit_lef: $antenna_added antenna values, $windows_cut obstructions cut"
}

set out [open [file join $out_dir [file tail $kit_lef]] w]
puts -nonewline $out [join $output "\n"]
close $out

# ---------------------------------------------------------------- Liberty
# The 0.04 ns transition limit on the address and mask pins is met by no cell
# at ss. The copy drops it, and the SDC holds those pins to its own limit.
set in [open $kit_lib]
set text [read $in]
close $in

set count [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*$\n} $text "" text]
if {$count == 0} {
  error "no 0.04 ns transition limit found in $kit_lib"
}

set out [open [file join $out_dir [file tail $kit_lib]] w]
puts -nonewline $out $text
close $out

puts "macro views: $antenna_added input pins with antenna values, $windows_cut obstructions cut, $count transition limits dropped"
