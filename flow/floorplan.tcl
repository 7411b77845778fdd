source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/scan.tcl

read_verilog $::env(NETLIST)
link_design $level
set block [ord::get_db_block]

# outline
lassign $die die_lx die_ly die_ux die_uy
set core [list [expr {$die_lx + $core_margin}] [expr {$die_ly + $core_margin}] \
              [expr {$die_ux - $core_margin}] [expr {$die_uy - $core_margin}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# sram column on the east edge
if {$level eq "exu_thread"} {
  lassign [ord::get_core_area] core_lx core_ly core_ux core_uy
  set srams [macro_instances]
  set sram_width [microns [[[lindex $srams 0] getMaster] getWidth]]
  set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]
  set column_height [expr {[llength $srams] * $sram_height}]

  # sram origins sit on the M4 track pitch so their pins land on tracks
  set column_x [expr {floor(($core_ux - $sram_width) / 0.048) * 0.048}]
  set column_y [expr {ceil(($core_ly + ($core_uy - $core_ly - $column_height) / 2.0) / 0.048) * 0.048}]
  set y $column_y
  foreach sram $srams {
    place_macro -macro_name [$sram getName] -location [list $column_x $y] -orientation R0 -exact
    set y [expr {$y + $sram_height}]
  }

  # the soft blockage keeps logic out of the strip so that hold buffers on the sram inputs find room
  set strip_ux [expr {$column_x - $sram_halo}]
  create_blockage -region [list [expr {$strip_ux - $hold_strip}] $column_y $strip_ux [expr {$column_y + $column_height}]] -soft
}

# partitions at the top
if {$level eq "exu_top"} {
  set south_y [expr {$die_ly + $edge_margin}]
  set thread_master [[$block findInst u_thread0] getMaster]
  set thread_width [microns [$thread_master getWidth]]
  set row_height [microns [$thread_master getHeight]]
  set north_y [expr {$south_y + $row_height + $channel}]
  set west_x [expr {$die_lx + $edge_margin}]
  set middle_x [expr {$west_x + $thread_width + $channel}]
  set east_x [expr {$middle_x + $thread_width + $channel}]

  set positions [dict create \
    u_thread0 [list $west_x $north_y] u_thread1 [list $middle_x $north_y] \
    u_thread2 [list $west_x $south_y] u_thread3 [list $middle_x $south_y] \
    u_exec [list $east_x $south_y]]
  foreach {instance master orientation} $partitions {
    place_macro -macro_name $instance -location [dict get $positions $instance] -orientation $orientation -exact
  }
}

# taps and macro keep-outs
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# pins
place_level_pins

# power grid
source [file dirname [info script]]/pdn.tcl

# scan flops
scan_replace

report_design_area

# abstract for the top, until the placed one replaces it
if {$level ne "exu_top"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
