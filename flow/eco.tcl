source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/limits.tcl

read_db $build_dir/route.odb
set ::clock_tree_built 1

# sign-off times the shift mode as well, where every port refers to scan_clk and every clock gate is open.
# its fast corner joins the repair as a scene of its own, so that hold is restored in both modes, while
# setup is kept in the functional mode at both corners. the shift mode's setup has nanoseconds in hand.
if {[info exists ::env(SHIFT_SDC)]} {
  read_sdc -mode func $::env(SDC)
  set_propagated_clock [all_clocks]
  # the fast corner's files: the cells' FF views, the partitions' fast views and the sram's one view
  set fast_files {}
  foreach library [get_libs *] {
    set file [get_property $library filename]
    if {[regexp {_FF_nldm_|_fast\.lib$} [file tail $file]] || [file tail $file] eq "$sram_master.lib"} {
      lappend fast_files $file
    }
  }
  set_mode shift
  define_scene shift_fast -mode shift -liberty [lsort -unique $fast_files]
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
} else {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
if {$estimate_from_rules} {
  estimate_from_rules $extraction_rules
}
set_dont_use $dont_use

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco_before.spef
read_spef $build_dir/eco_before.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min -group_path_count 10 -format end
proc report_scenes {} {
  foreach scene [get_scenes] {
    puts [format "eco: scene %s setup %.1f ps, hold %.1f ps" [get_full_name $scene] \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}
report_scenes

# nets over the slew aim or the load limit on extracted wires. a rerouted net can come out over the aim
# again, so the round is repeated, up to three times.
set_max_transition $eco_slew [current_design]
for {set round 0} {$round < 3} {incr round} {
  set limit_nets [limit_nets $build_dir/eco_limits.rpt]
  puts "eco: [llength $limit_nets] nets over the slew aim of $eco_slew ps or the load limit"
  if {[llength $limit_nets] == 0} {
    break
  }
  if {[llength $limit_nets] > $eco_slew_nets} {
    error "eco: [llength $limit_nets] nets over the slew aim, more than the $eco_slew_nets that a round may reroute"
  }
  set kept [hold_nets_but $limit_nets]
  global_route -start_incremental
  repair_design
  detailed_placement
  global_route -end_incremental
  release_nets $kept
  detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1

  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/eco_limits.spef
  read_spef $build_dir/eco_limits.spef
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# last misses on extracted wires, mended on the routed database
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach scene [get_scenes] {
  set setup [expr {min($setup, [sta::worst_slack_scene $scene max] * 1e12)}]
  set hold [expr {min($hold, [sta::worst_slack_scene $scene min] * 1e12)}]
}
puts [format "eco: setup %.1f ps, hold %.1f ps before" $setup $hold]
if {$setup < 0 || $hold < $eco_hold_margin} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin {*}$route_hold_options
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
  check_antennas

  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/eco_after.spef
  read_spef $build_dir/eco_after.spef
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_scenes
}

# router markers left from the route are taken up again around their places
proc router_markers {report} {
  check_routed_drc $report
  set markers 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
  return $markers
}

set markers [router_markers $build_dir/eco_markers.rpt]
puts "eco: $markers router markers before"
for {set pass 1} {$markers > 0 && $pass <= 2} {incr pass} {
  detailed_route -output_drc $build_dir/eco_drc.rpt -or_seed $pass -verbose 1
  set markers [router_markers $build_dir/eco_markers.rpt]
  puts "eco: $markers router markers after pass $pass"
}

write_db $build_dir/eco.odb
