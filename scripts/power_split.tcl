# ============================================================================
# power_split.tcl : register power with data pins held quiet
# ============================================================================
# Reads the final database, parasitics and activity of a finished power
# check, sets every non-clock pin of every register to no toggles and
# writes each register's power. What is left is the clock pin's share.

set run_dir  $::env(POWER_RUN)
set out_file $::env(POWER_SPLIT)
set kit_lib  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

read_liberty $kit_lib
read_liberty $run_dir/power/macro0.lib
read_db $run_dir/layout/final.odb

set spef $run_dir/parasitics/tt_025C_1v80.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run_dir/power/ports.sdc

# ---------------------------------------------------------------- workload activity
namespace eval ::so {}
source $run_dir/activity/activity.tcl

# ---------------------------------------------------------------- quiet data pins
# The duty comes from the table, since asking the timer for a pin's activity
# propagates every activity again after each change.
set registers [all_registers -cells]
foreach register $registers {
  foreach pin [get_pins -of_objects $register] {
    if {[$pin is_pwr_gnd] || [get_property $pin direction] eq "internal"} continue
    if {[get_property $pin lib_pin_name] in {CLK CLK_N GATE_N}} continue
    set name [string map {\\ {} / .} [get_full_name $pin]]
    set duty [expr {[info exists ::so::activity($name)] ? [lindex $::so::activity($name) 1] : 0.5}]
    sta::set_power_pin_activity $pin 0 $duty
  }
}

# ---------------------------------------------------------------- register power
set table [open $out_file w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach register $registers {
  set name [string map {\\ {}} [get_full_name $register]]
  puts $table [join [list $name [get_property $register ref_name] {*}[sta::instance_power $register [sta::cmd_scene]]] \t]
}
close $table
puts "REGISTERS [llength $registers]"
