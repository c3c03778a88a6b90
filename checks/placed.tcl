# ============================================================================
# placed.tcl : constraint, macro and supply checks after placement
# ============================================================================

source flow/config.tcl

set sdc_file  $::env(CHECK_SDC)
set def_file  $::env(CHECK_DEF)
set mode_name [file rootname [file tail $sdc_file]]

proc verdict {name failures detail} {
  if {$failures == 0} {
    puts "CHECK PASS $::mode_name $name: $detail"
  } else {
    puts "CHECK FAIL $::mode_name $name: $detail"
  }
}

# ---------------------------------------------------------------- design
read_views
read_def $def_file
source $platform_dir/setRC.tcl

# ---------------------------------------------------------------- constraints that match nothing
# Every warning while the SDC is read counts, since a name that matches
# nothing only warns and leaves its constraint out.
utl::teeStringBegin
read_sdc $sdc_file
set warnings [regexp -all -inline -line {^\[WARNING [^\n]*} [utl::teeStringEnd]]
verdict constraints_match [llength $warnings] "[llength $warnings] warnings while reading $sdc_file"

# ---------------------------------------------------------------- unconstrained endpoints
utl::teeStringBegin
check_setup -verbose
set gaps [string trim [utl::teeStringEnd]]
verdict constrained [string length $gaps] [expr {$gaps eq "" ? "check_setup is clean" : [lindex [split $gaps "\n"] 0]}]

# ---------------------------------------------------------------- macros
set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}

set illegal {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend illegal "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend illegal "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} { continue }
    set peer [$other getBBox]
    if {[$box xMin] < [$peer xMax] && [$peer xMin] < [$box xMax] &&
        [$box yMin] < [$peer yMax] && [$peer yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
verdict macros [expr {[llength $illegal] + ([llength $macros] != 8)}] \
  "[llength $macros] macros[expr {[llength $illegal] ? ": [join [lrange $illegal 0 4] {; }]" : ", fixed, inside the die, on grid, apart"}]"

if {[catch {check_placement} message]} {
  verdict legal_cells 1 $message
} else {
  verdict legal_cells 0 "check_placement is clean"
}

# ---------------------------------------------------------------- supplies
set open_pins 0
set supply_pins 0
set example ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { continue }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr open_pins
      if {$example eq ""} { set example "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
verdict supplies $open_pins "$open_pins of $supply_pins supply pins off a supply net of their kind[expr {$example eq "" ? "" : ", such as $example"}]"

# ---------------------------------------------------------------- supply grid
# Each supply net has to be one piece that reaches every cell and macro pin.
set pieces {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  utl::teeStringBegin
  set failed [catch {check_power_grid -net [$net getName]} message]
  set text [utl::teeStringEnd]
  foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR) PSM[^\n]*} $text] { lappend pieces [string range $line 0 160] }
  if {$failed} { lappend pieces "[$net getName]: $message" }
}
verdict supply_grid [llength $pieces] [expr {[llength $pieces] ? [lindex $pieces 0] : "every supply net is in one piece"}]
