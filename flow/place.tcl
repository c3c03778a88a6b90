# ============================================================================
# place.tcl : global placement, scan chains, repair, legalization
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/copies.tcl

# ---------------------------------------------------------------- design
read_views
read_db $results_dir/floorplan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
  -clock ${min_clock_layer}-${max_routing_layer}

# conb_1 beside some cells breaks npc.2 in the kit's rules.
set_placement_padding -masters $npc_padded_masters -left 1 -right 1

# ---------------------------------------------------------------- timing-driven placement
# Nets are weighted by slack, but the placer repairs nothing itself: its
# repairs at high overflow added 80 % and then 360 % of cell area here and
# the placement diverged. Repair follows on the spread placement.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# ---------------------------------------------------------------- spare cells
# Revision B only; the spare flops join the chains below.
if {$spare_cells} {
  source $flow_dir/spares.tcl
  puts "place: [group_copies] spare cells joined their copy's bands"
}

# ---------------------------------------------------------------- scan chains
source $flow_dir/scan_stitch.tcl

# Lockup latches are new instances and need their supply pins joined.
global_connect
write_db $results_dir/stitched.odb

# ---------------------------------------------------------------- electrical repair
# Buffers that repair adds to a copy's reset tree join that copy's bands.
estimate_parasitics -placement
repair_design
puts "place: [group_copies] cells joined their copy's bands after repair_design"
detailed_placement

# ---------------------------------------------------------------- timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin

# Sizing in repair_timing leaves a few slews over the limit; one more pass of
# repair_design clears them.
estimate_parasitics -placement
repair_design
puts "place: [group_copies] cells joined their copy's bands after repair_timing"
detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------- save
write_db  $results_dir/placed.odb
write_def $results_dir/placed.def
write_verilog $results_dir/placed.v
