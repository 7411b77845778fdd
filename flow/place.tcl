source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/scan.tcl

read_db $build_dir/floorplan.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
if {$signal_wire_layers ne ""} {
  set_wire_rc -signal -layers $signal_wire_layers
}
set_dont_use $dont_use

# first pass for the chain order, then the timed placement
global_placement -skip_io -density 0.65
scan_stitch
global_placement -timing_driven -density 0.65 {*}$timed_placement_options

# a buffer at every switching port, so that the budgets see a known driver and load
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin $placement_slew_margin

# repair puts its buffers on the straight line of each net, which at the top runs along the channel in front
# of the threads' pins: 608 of them stood between u_thread1 and u_thread3, on nets that could pass over the
# partitions, and the channel's first global route overflowed there. the buffers are spread once more under
# the channels' density limits, which steer global placement only. legalization refuses those limits, since
# fixed taps stand under them.
set density_limits [lmap blockage [[ord::get_db_block] getBlockages] {
  expr {[$blockage getMaxDensity] > 0 ? $blockage : [continue]}
}]
if {$density_limits ne {}} {
  global_placement -incremental -density 0.65
  foreach blockage $density_limits {
    odb::dbBlockage_destroy $blockage
  }
}
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
detailed_placement
check_placement -verbose

# an unconnected supply stops the flow here rather than at sign-off
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
  }
}
puts "placed cells: $cells"

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
