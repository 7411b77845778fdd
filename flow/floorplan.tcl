source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/scan.tcl

read_verilog $::env(NETLIST)
link_design $level
set block [ord::get_db_block]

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
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# the pick's registers keep its name, and its gates are traced back from the grants and those registers
proc pick_instances {} {
  set block [ord::get_db_block]
  set found [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    if {[string match u_pick.* [$inst getName]]} {
      dict set found [$inst getName] $inst
      lappend pending $inst
    }
  }
  foreach instance {u_thread0 u_thread1 u_thread2 u_thread3} {
    foreach iterm [[$block findInst $instance] getITerms] {
      if {[string match grant* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    if {[string match *dbInst* $item]} {
      set nets {}
      foreach iterm [$item getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    } else {
      set nets [list $item]
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {![$iterm isOutputSignal] || [$master isBlock] || [dict exists $found [$driver getName]]
            || [regexp {^(SDF|DFF|ICG|TIE)} [$master getName]]} {
          continue
        }
        dict set found [$driver getName] $driver
        lappend pending $driver
      }
    }
  }
  return [dict values $found]
}

# scan flops first, so that the outline is sized with them
swap_scan_flops

foreach library [[ord::get_db] getLibs] {
  set site_db [$library findSite $site]
  if {$site_db ne "NULL"} {
    break
  }
}
set site_width [microns [$site_db getWidth]]
set row_height [microns [$site_db getHeight]]

# the outline is fixed, and the one that the netlist would give is printed beside it
lassign $die_size die_width die_height
set die [list 0 0 $die_width $die_height]

# partition outline from the cell area: core height from the sram column, width at the target utilization
if {$level ne "exu_top"} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set sram_master_db [[ord::get_db] findMaster $sram_master]
  set column_height [expr {4 * [microns [$sram_master_db getHeight]]}]
  set core_height [expr {[snap $column_height $row_height] + 2 * $column_rows * $row_height}]
  set core_width [snap [expr {$cell_area / ($target_utilization / 100.0) / $core_height}] $site_width]
  set core_size [list [expr {$die_width - 2 * $core_margin}] [expr {$die_height - 2 * $core_margin}]]
  puts [format "outline: cells %.1f um2 at %.1f%% of the fixed core %.3f x %.3f um, netlist would give die %.3f x %.3f um" \
    $cell_area [expr {100.0 * $cell_area / ([lindex $core_size 0] * [lindex $core_size 1])}] {*}$core_size \
    [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
}

# top outline: two rows of partitions around the channel, die width from the aspect ratio
if {$level eq "exu_top"} {
  set thread_master [[$block findInst u_thread0] getMaster]
  set exec_master [[$block findInst u_exec] getMaster]
  set thread_width [microns [$thread_master getWidth]]
  set thread_height [microns [$thread_master getHeight]]
  set exec_width [microns [$exec_master getWidth]]
  set partition_height [expr {max($thread_height, [microns [$exec_master getHeight]])}]
  set rows_height [snap [expr {2 * ($partition_height + $edge_margin) + $channel}] $row_height]
  set ratio_width [snap [expr {$aspect_ratio * $rows_height}] $site_width]
  set needed [expr {$west_margin + $edge_margin + 2 * ($thread_width + $column_channel) + $exec_width}]
  if {$die_width < $needed || $die_height < 2 * ($partition_height + $edge_margin) + $channel} {
    error "outline: the fixed die $die_width x $die_height um cannot hold the partitions ($needed um wide)"
  }
  puts [format "outline: fixed die %.3f x %.3f um, partitions would give %.3f x %.3f um, east column %.2f um for u_exec of %.2f um" \
    $die_width $die_height $ratio_width $rows_height [expr {$die_width - $needed + $exec_width}] $exec_width]
}

lassign $die die_lx die_ly die_ux die_uy
set core [list [expr {$die_lx + $core_margin}] [expr {$die_ly + $core_margin}] \
              [expr {$die_ux - $core_margin}] [expr {$die_uy - $core_margin}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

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

# partitions at the top, u_exec at the west side of the east column
if {$level eq "exu_top"} {
  set south_y $edge_margin
  set north_y [expr {$south_y + $partition_height + $channel}]
  set west_x $west_margin
  set middle_x [expr {$west_x + $thread_width + $column_channel}]
  set east_x [expr {$middle_x + $thread_width + $column_channel}]

  set positions [dict create \
    u_thread0 [list $west_x $north_y] u_thread1 [list $middle_x $north_y] \
    u_thread2 [list $west_x $south_y] u_thread3 [list $middle_x $south_y] \
    u_exec [list $east_x $south_y]]
  # no -exact, so that the partitions' pins land on the routing tracks
  foreach {instance master orientation} $partitions {
    place_macro -macro_name $instance -location [dict get $positions $instance] -orientation $orientation
  }

  # pick logic: its registers by name and the gates between the candidates and the grants
  set pick [pick_instances]
  set pick_area 0.0
  foreach inst $pick {
    set master [$inst getMaster]
    set pick_area [expr {$pick_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set pick_side [snap [expr {sqrt($pick_area / ($pick_utilization / 100.0))}] $row_height]
  set pick_box [list $east_x $north_y [expr {$east_x + $pick_side}] [expr {$north_y + $pick_side}]]
  set units [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block pick_region]
  lassign [lmap value $pick_box {expr {round($value * $units)}}] box_lx box_ly box_ux box_uy
  odb::dbBox_create $region $box_lx $box_ly $box_ux $box_uy
  set group [odb::dbGroup_create $region pick_group]
  foreach inst $pick {
    $group addInst $inst
  }
  puts [format "pick region: %d cells, %.1f um2 in %.2f um square at %.2f %.2f" \
    [llength $pick] $pick_area $pick_side $east_x $north_y]
}

# the channels carry every boundary wire, and the top's cells may fill only part of their rows. where
# the channels cross, both directions of traffic meet, so the placer leaves more of the rows free there.
if {$level eq "exu_top"} {
  set thread_ux [expr {$middle_x + $thread_width}]
  set band_ly [expr {$south_y + $partition_height}]
  set band_uy $north_y
  set crossings [list [list [expr {$west_x + $thread_width}] $middle_x] [list $thread_ux $east_x]]
  set from $edge_margin
  foreach crossing $crossings {
    lassign $crossing cross_lx cross_ux
    set reach_lx [expr {$cross_lx - $crossing_reach}]
    set reach_ux [expr {min($cross_ux + $crossing_reach, $east_x)}]
    create_blockage -region [list $from $band_ly $reach_lx $band_uy] -max_density $channel_density
    create_blockage -region [list $reach_lx $band_ly $reach_ux $band_uy] -max_density $crossing_density
    create_blockage -region [list $cross_lx $south_y $cross_ux $band_ly] -max_density $channel_density
    create_blockage -region [list $cross_lx $band_uy $cross_ux [expr {$north_y + $partition_height}]] -max_density $channel_density
    set from $reach_ux
  }
}

# taps and macro keep-outs
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# pins
place_level_pins

# power grid
source [file dirname [info script]]/pdn.tcl

report_design_area

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
