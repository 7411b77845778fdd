source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/limits.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$signal_wire_layers ne ""} {
  set_wire_rc -signal -layers $signal_wire_layers
}
if {$estimate_from_rules} {
  estimate_from_rules $extraction_rules
}
set_dont_use $dont_use

set_routing_layers -signal $signal_layers -clock $clock_route_layers
foreach {layer adjustment} $layer_adjustments {
  if {[string range $layer 1 end] <= [string range $top_layer 1 end]} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# global route, long nets on the upper layers
keep_long_nets_up
global_route -guide_file $build_dir/route.guide -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair on global routes
global_route -start_incremental
# the nets over the route stage's slew aim, alone. the aim stays the slew limit of the repairs that follow.
if {$route_slew ne ""} {
  set_max_transition $route_slew [current_design]
  set nets [limit_nets $build_dir/route_limits.rpt]
  puts "route: [llength $nets] nets over the slew aim of $route_slew ps or the load limit"
  if {[llength $nets]} {
    set kept [hold_nets_but $nets]
    repair_design
    release_nets $kept
  }
}
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin {*}$route_hold_options
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $build_dir/global_route.odb

# the kit's technology file has no antenna rules, so the router's own cure and the check below find nothing to mend
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
check_antennas

write_db $build_dir/route.odb
write_def $build_dir/route.def
