# ============================================================================
# synth.tcl : gatesyn synthesis of uplink_decoder for sky130hd
# ============================================================================
lassign $argv out threads sdc macro_lib macro_lef
set sources [lrange $argv 5 end]

set_thread_count $threads

# ---------------------------------------------------------------- libraries
# The slow corner goes first and sets the units. The macro view comes last.
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cells    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

read_liberty -dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*} $cells
read_liberty $macro_lib

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $macro_lef
flow_source $platform/setRC.tcl

# ---------------------------------------------------------------- registers
# Every copy of a voted register must survive, with its own name and polarity,
# although the copies are equal from reset on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------- hierarchy
# Units stay modules so that their cells can be counted. The netlist is written flat.
set_keep_hierarchy {
  uld_lane_rx uld_frame_buffer uld_rmw uld_scrubber
  uld_locator uld_chien uld_corrector uld_readout
  uld_regs uld_ahb_slave uld_reset_gen
}

# ---------------------------------------------------------------- design
read_rtl -top uplink_decoder {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# The kit's clock gates that uld_clock_gate places stay, also where an enable
# is constant.
set gates [get_cells -hierarchical *.u_cell]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} { set_dont_touch $gates }

# ---------------------------------------------------------------- synthesis
file mkdir $out/stages
synthesize -stages $out/stages

# ---------------------------------------------------------------- results
write_netlist -flat -paths $out/uplink_decoder.v
write_register_record -flat $out/registers.tsv

report_results               > $out/results.txt
report_cell_usage            > $out/cells_by_module.txt
report_cell_usage -flat      > $out/cells.txt
report_design_area           > $out/area.txt
report_estimate              > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
report_check_types           > $out/electrical.txt
report_self_check            > $out/self_check.txt
