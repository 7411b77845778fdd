# skew and slew aims of the tree
set clock_tree_options [list -max_skew $clock_skew -max_slew $clock_slew]

# every step at high effort. on the gated thread it gave +21.5 ps of setup at the finish stage, against +1.3 ps
set_effort high

# the route stage pads only the ends that miss the hold margin. by default the router also pads ends that
# meet it narrowly, and at the top about 1,300 scan links sit within 8 ps of the margin. on the release 1.1
# top that padding took 946 of the route stage's 984 hold buffers.
set route_hold_options {-hold_missed_only}

# the detailed router checks its own wires in place
proc check_routed_drc {report} {
  detailed_route -check_only -output_drc $report
}

# estimates of placement and global routes that foretell the extraction from its rules
proc estimate_from_rules {rules} {
  set_extraction_rules_file $rules
}

# the routers and repairs keep the given nets, and the nets behind new buffers on them, to the layers
proc keep_nets_on_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

source [file join [file dirname [info script]] route_overflow.tcl]
