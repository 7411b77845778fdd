source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl

set final_dir $build_dir/final
read_db $final_dir/$level.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $final_dir/$level.spef

write_timing_model -library_name ${level}_$::env(CORNER) $final_dir/${level}_$::env(CORNER).lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the abstract blocks every layer that the partition uses, so the top crosses it only above
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $final_dir/$level.lef
}
