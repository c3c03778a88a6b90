# ============================================================================
# check_handoff_sdc.tcl : hand-off constraints against sign-off's port slacks
# ============================================================================
# Sign-off's timing session adds to the SDC it reads: propagated clocks, which
# the hand-off SDC sets itself; on-chip variation, which it states with
# set_operating_conditions; recovery, removal and gated-clock checks, which
# are timer settings, on by default in OpenSTA and set here as well. It adds
# no driver or load of its own at the ports: the driver and load_ff of the
# limits file's [[timing.port]] are bars that the SDC's set_driving_cell and
# set_load meet, and the hand-off SDC carries both. It times its own
# extraction of the layout, which the hand-off SPEF repeats.

set kit_dir      $::env(PDK_ROOT)/sky130A/libs.ref
set handoff_dir  $::env(HANDOFF_DIR)
set mode         $::env(MODE)
set corner       $::env(CORNER)
set figures_file $::env(CHECK_FIGURES)
set signoff_file $::env(SIGNOFF_TIMING_DIR)/$mode/$corner/sta.tsv
set sdc_file     $handoff_dir/uplink_decoder_${mode}_$corner.sdc
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} { set sdc_file $::env(CHECK_SDC) }

proc verdict {pass detail} {
  puts "CHECK [expr {$pass ? {PASS} : {FAIL}}] handoff_sdc $::mode $::corner: $detail"
  exit [expr {!$pass}]
}

if {[catch {

# ---------------------------------------------------------------- hand-off files and kit
foreach file [list $handoff_dir/uplink_decoder.v $handoff_dir/uplink_decoder_$corner.spef $sdc_file $signoff_file] {
  if {![file readable $file]} { verdict 0 "no file $file" }
}
read_liberty $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit_dir/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_verilog $handoff_dir/uplink_decoder.v
link_design uplink_decoder

# A name that matches nothing only warns and leaves its constraint out.
sta::redirect_string_begin
set failed [catch { read_sdc $sdc_file } error]
set messages [sta::redirect_string_end]
if {$failed} { verdict 0 "$sdc_file: $error" }
set warnings [regexp -all -inline -line {^Warning.*$} $messages]
if {[llength $warnings]} { verdict 0 "[llength $warnings] warnings while reading $sdc_file, first: [lindex $warnings 0]" }
read_spef $handoff_dir/uplink_decoder_$corner.spef

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ---------------------------------------------------------------- port paths
# Sign-off keeps the worst path of each endpoint alone, so a port's figure is
# taken the same way on both sides: the least slack among the endpoints whose
# worst path starts or ends at the port.
set ports {}
foreach port [get_ports *] { dict set ports [get_full_name $port] 1 }

proc take {figures side slack names} {
  upvar $figures table
  foreach name $names {
    if {![dict exists $::ports $name]} { continue }
    if {![dict exists $table $side $name] || $slack < [dict get $table $side $name]} {
      dict set table $side $name $slack
    }
  }
}

set handoff {max {} min {}}
set channel [open $figures_file w]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    set endpoint   [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    set slack      [get_property $end slack]
    if {![string is double -strict $slack]} { verdict 0 "no slack at $endpoint" }
    if {![dict exists $ports $endpoint] && ![dict exists $ports $startpoint]} { continue }
    puts $channel [join [list slack $side [$end check_role] [dict exists $ports $endpoint] $slack $endpoint $startpoint] "\t"]
    take handoff $side $slack [list $endpoint $startpoint]
  }
}
puts $channel end
close $channel

# ---------------------------------------------------------------- sign-off's figures
set signoff {max {} min {}}
set channel [open $signoff_file]
set number 0
set last ""
while {[gets $channel line] >= 0} {
  incr number
  if {$line ne ""} { set last $line }
  if {![string match "slack\t*" $line]} { continue }
  set fields [split $line "\t"]
  lassign $fields - side role is_port slack endpoint startpoint
  if {[llength $fields] != 7 || $side ni {max min} || $is_port ni {0 1} || ![string is double -strict $slack]} {
    verdict 0 "cannot parse line $number of $signoff_file: $line"
  }
  take signoff $side $slack [list $endpoint $startpoint]
}
close $channel
if {$last ne "end"} { verdict 0 "$signoff_file stops before its end line" }

# ---------------------------------------------------------------- comparison
set tolerance_ps 1.0
set failures {}
set summary {}
foreach side {max min} check {setup hold} {
  set names [lsort -unique [concat [dict keys [dict get $handoff $side]] [dict keys [dict get $signoff $side]]]]
  set largest 0.0
  set largest_at none
  foreach name $names {
    if {![dict exists $handoff $side $name]} { lappend failures "$check $name: sign-off only"; continue }
    if {![dict exists $signoff $side $name]} { lappend failures "$check $name: hand-off only"; continue }
    set ours   [dict get $handoff $side $name]
    set theirs [dict get $signoff $side $name]
    set apart  [expr {abs($ours - $theirs) * 1000.0}]
    puts [format "port %-5s %-24s hand-off %10.6f sign-off %10.6f apart %8.3f ps" $check $name $ours $theirs $apart]
    if {$apart > $largest} { set largest $apart; set largest_at $name }
    if {$apart > $tolerance_ps} { lappend failures [format "%s %s: %.3f ps apart" $check $name $apart] }
  }
  lappend summary [format "%s %d ports, largest %.3f ps at %s" $check [llength $names] $largest $largest_at]
}
foreach failure $failures { puts "differs: $failure" }
if {![llength [dict keys [dict get $handoff max]]]} { verdict 0 "no port paths timed" }
verdict [expr {[llength $failures] == 0}] "[join $summary {; }]; [llength $failures] over $tolerance_ps ps or unmatched"

} message]} {
  puts "CHECK FAIL handoff_sdc $mode $corner: $message"
  exit 1
}
