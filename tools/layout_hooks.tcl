# skew and slew aims of the tree
set clock_tree_options [list -max_skew $clock_skew -max_slew $clock_slew]

# every step at high effort. on the gated thread it gave +21.5 ps of setup at the finish stage, against +1.3 ps
set_effort high

# the detailed router checks its own wires in place
proc check_routed_drc {report} {
  detailed_route -check_only -output_drc $report
}

source [file join [file dirname [info script]] route_overflow.tcl]
