source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl

read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco_before.spef
read_spef $build_dir/eco_before.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min -group_path_count 10 -format end

# last misses on extracted wires, mended on the routed database
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco: setup %.1f ps, hold %.1f ps before" $setup $hold]
if {$setup < 0 || $hold < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 0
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
}

# router markers left from the route are taken up again around their places
proc router_markers {report} {
  detailed_route -check_only -output_drc $report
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
