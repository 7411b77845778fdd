source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl

read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# fill every row, taps stay
filler_placement $fill_cells
global_connect
check_placement -verbose
check_routed_drc $build_dir/final/drc.rpt

# written before extraction, which drops the router's patches
set final_dir $build_dir/final
write_db $final_dir/$level.odb
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $final_dir/$level.spef
read_spef $final_dir/$level.spef
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
