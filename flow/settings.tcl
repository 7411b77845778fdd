set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# cell library
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_cells {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
set scan_flop SDFHx1_ASAP7_75t_L
set scan_buffer BUFx4_ASAP7_75t_L
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *RVT*}
set sram_master fakeregfile_32x46

# partitions as placed at the top
set partitions {
  u_thread0 exu_thread R0
  u_thread1 exu_thread R0
  u_thread2 exu_thread MX
  u_thread3 exu_thread MX
  u_exec    exu_exec   R0
}

# outline per level, fixed at rtl freeze
switch $level {
  exu_thread {
    set die_size {68.904 71.550}
    set core_margin 0.54
    set target_utilization 54
    set signal_layers M2-M5
    set top_layer M5
    set scan_chains 2
  }
  exu_exec {
    set die_size {46.926 71.550}
    set core_margin 0.54
    set target_utilization 58
    set signal_layers M2-M6
    set top_layer M6
    set scan_chains 2
  }
  exu_top {
    set die_size {241.812 161.190}
    set core_margin 0.54
    set edge_margin 4.0
    set west_margin 4.15
    set channel 10.0
    set column_channel 11.85
    set aspect_ratio 1.5
    set target_utilization 0
    set signal_layers M2-M7
    set top_layer M7
    set scan_chains 2
  }
}

# options of the timed global placement, per level. at the top the placer's own early repair kept the
# buffers and sizes that it chose on the first rough placement (534 um2 of 642 in release 1.3), while the
# placement ended 78.6 ps over the target; the top leaves repair to the later stages.
set timed_placement_options {}
if {$level eq "exu_top"} {
  set timed_placement_options {-keep_resize_below_overflow 0}
}

# rows above and below the sram column leave room for the core straps that the column's straps join
set column_rows 6

# sram column, thread only
set sram_halo 0.54
set hold_strip 4.0

# bumps at the top: pitch per rail and pad size
set bump_pitch 50.0
set bump_width 16.0

# M8 and M9 straps at the top, at the deck's widest and closest
set top_strap_width 2.0
set top_strap_spacing 1.0
set top_via_pitch 0.4

# pick region at the top, south-west corner of the top region
set pick_utilization 50

# the top's channels: a quarter of their rows for the top's cells, the rest for wires, and every second
# M5 strap pair joined to the rails. joining only every fourth pair leaves rail pieces in the channel cut
# off from the grid.
set channel_density 25

# the crossings of the channels and this far beside them
set crossing_density 10

set crossing_reach 12.0
set channel_strap_step 2

# spare cells for metal-only changes, in groups on a grid over the standard-cell area. a group holds
# these cells, in the order in which they stand side by side, and its tie cells. two ao21 and two ao22
# a group, since each bit of a changed counter took one of those or an xor2 or oa21 in release 1.2.
set spare_mix {
  inv   INVx2_ASAP7_75t_L   2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  ao21  AO21x1_ASAP7_75t_L  2
  flop  SDFHx1_ASAP7_75t_L  1
  oa21  OA21x2_ASAP7_75t_L  1
  ao22  AO22x1_ASAP7_75t_L  2
  xor2  XOR2x1_ASAP7_75t_L  1
  buf2  BUFx2_ASAP7_75t_L   1
  buf6  BUFx6f_ASAP7_75t_L  1
  flop  SDFHx1_ASAP7_75t_L  1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_ties 2
set spare_clock_port clk

# a region whose free share is below this holds only die margin or channel and gets no group
set spare_region_share 15

# grid as columns and rows, the total of groups, and the control logic by register name. the regions
# that hold most of the control logic take a second group each, up to the total.
switch $level {
  exu_thread {
    set spare_grid {3 3}
    set spare_groups 12
    set spare_control {u_scoreboard.* u_csr.* u_control.* u_ibuf.*}
    set spare_control_except {u_ibuf.g_entry*}
  }
  exu_exec {
    set spare_grid {2 4}
    set spare_groups 10
    set spare_control {
      rst_n_q* valid_q* live_epoch_q* late_valid_q* late_clmul_q* late_tid_q* late_rd_q*
      u_request_queue.head_valid_q* u_request_queue.*_read_q* u_request_queue.*_write_q*
      u_request_queue.body_count_q* u_request_queue.st_accept*
      u_divider.busy_q* u_divider.count_q* u_divider.tid_q* u_divider.rd_q*
      u_load_align.valid_q* u_load_align.error_q*
    }
    set spare_control_except {}
  }
  exu_top {
    set spare_grid {2 5}
    set spare_groups 11
    set spare_control {
      u_control_registers.* u_axi_slave.* u_pick.* u_clock_reset.*
      u_writeback.pending_valid* u_writeback.pending_tid* u_writeback.older* u_writeback.wb_valid*
      u_writeback.wb_hold* u_writeback.rel_valid* u_writeback.mrq_free* u_writeback.retire_count*
      u_writeback.stop_load_error* u_writeback.evt_valid* u_writeback.ecc_*
    }
    set spare_control_except {}
  }
}

# keep-outs of the spare grid in database units: macros and partitions with their halo, and blockages
proc spare_obstacles {block} {
  global sram_halo level
  set halo [expr {round($sram_halo * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # at the top the four threads, the channels between them and the die margin around them are one
  # keep-out: the channels and the margin carry the boundary wires, and the logic that a change would
  # patch stands in the east column
  if {$level eq "exu_top"} {
    set core [$block getCoreArea]
    set threads_ux [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
      expr {[string match u_thread* [$inst getName]] ? [[$inst getBBox] xMax] : [continue]}
    }]]
    lappend boxes [list [$core xMin] [$core yMin] [expr {$threads_ux + $halo}] [$core yMax]]
  }

  # keep-outs that touch are taken as one, so that the sram column and its strip form a single box
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box lx ly ux uy
      set rest {}
      foreach other $result {
        lassign $other other_lx other_ly other_ux other_uy
        if {$other_lx <= $ux && $other_ux >= $lx && $other_ly <= $uy && $other_uy >= $ly} {
          set lx [expr {min($lx, $other_lx)}]
          set ly [expr {min($ly, $other_ly)}]
          set ux [expr {max($ux, $other_ux)}]
          set uy [expr {max($uy, $other_uy)}]
          set merged 1
        } else {
          lappend rest $other
        }
      }
      set result [linsert $rest end [list $lx $ly $ux $uy]]
    }
    set boxes $result
  }
  return $boxes
}

# regions of the spare grid as {name lx ly ux uy free_um2}. a keep-out along a core edge that covers
# more than half of it is cut off first, so that the grid spans only the standard-cell area.
proc spare_regions {block obstacles} {
  global spare_grid
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] lx ly ux uy
  set trimmed 1
  while {$trimmed} {
    set trimmed 0
    foreach box $obstacles {
      lassign $box box_lx box_ly box_ux box_uy
      set span_x [expr {min($box_ux, $ux) - max($box_lx, $lx)}]
      set span_y [expr {min($box_uy, $uy) - max($box_ly, $ly)}]
      if {$span_x <= 0 || $span_y <= 0} {
        continue
      }
      if {$box_ux >= $ux && 2 * $span_y > $uy - $ly} {
        set ux $box_lx
        set trimmed 1
      } elseif {$box_lx <= $lx && 2 * $span_y > $uy - $ly} {
        set lx $box_ux
        set trimmed 1
      } elseif {$box_uy >= $uy && 2 * $span_x > $ux - $lx} {
        set uy $box_ly
        set trimmed 1
      } elseif {$box_ly <= $ly && 2 * $span_x > $ux - $lx} {
        set ly $box_uy
        set trimmed 1
      }
    }
  }

  lassign $spare_grid columns rows
  set regions {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set region_lx [expr {$lx + ($ux - $lx) * $column / $columns}]
      set region_ux [expr {$lx + ($ux - $lx) * ($column + 1) / $columns}]
      set region_ly [expr {$ly + ($uy - $ly) * $row / $rows}]
      set region_uy [expr {$ly + ($uy - $ly) * ($row + 1) / $rows}]

      # free area on the grid of all keep-out edges inside the region
      set xs [list $region_lx $region_ux]
      set ys [list $region_ly $region_uy]
      foreach box $obstacles {
        lassign $box box_lx box_ly box_ux box_uy
        foreach x [list $box_lx $box_ux] {
          if {$x > $region_lx && $x < $region_ux} {
            lappend xs $x
          }
        }
        foreach y [list $box_ly $box_uy] {
          if {$y > $region_ly && $y < $region_uy} {
            lappend ys $y
          }
        }
      }
      set xs [lsort -integer -unique $xs]
      set ys [lsort -integer -unique $ys]
      set free 0.0
      foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
          set covered 0
          foreach box $obstacles {
            lassign $box box_lx box_ly box_ux box_uy
            if {$box_lx <= $x0 && $box_ux >= $x1 && $box_ly <= $y0 && $box_uy >= $y1} {
              set covered 1
              break
            }
          }
          if {!$covered} {
            set free [expr {$free + double($x1 - $x0) * ($y1 - $y0)}]
          }
        }
      }
      lappend regions [list x${column}y$row $region_lx $region_ly $region_ux $region_uy \
                         [expr {$free / $units / $units}]]
    }
  }
  return $regions
}

# regions that hold a group, by their free share
proc spare_served {block regions} {
  global spare_region_share
  set units [$block getDbUnitsPerMicron]
  set served {}
  foreach region $regions {
    lassign $region name lx ly ux uy free
    set area [expr {double($ux - $lx) * ($uy - $ly) / $units / $units}]
    if {100.0 * $free >= $spare_region_share * $area} {
      lappend served $region
    }
  }
  return $served
}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root BUFx16f_ASAP7_75t_L
set sram_clock_buffer BUFx12_ASAP7_75t_L
set clock_skew 25
set clock_slew 45
set clock_layer M5
set clock_tree_options {}

# layers of the clock nets at global routing. the tree is built and repaired on M5 values; at the top the
# router had put trunk pieces on M2 and M3, where a BUFx8 stage took 72 ps against its estimate, and the
# registers farthest from the root read up to 44 ps of hold less on global routes than after the tree.
set clock_route_layers $signal_layers
if {$level eq "exu_top"} {
  set clock_route_layers M5-M7
}

# signal wires of the top for estimates and repair before extraction. its nets over 60 um run two thirds
# and more of their length on M6 and M7 and extract at 18 to 22 ohm per um, against 32 in the kit's average,
# which had repair buffer them as much slower wires. the values of M6 and M7 gave the fewest buffers and
# the best slack on global routes.
set signal_wire_layers {}
if {$level eq "exu_top"} {
  set signal_wire_layers {M6 M7}
}

# the tree, route and eco stages estimate wires from the extraction rules. on the kit's layer values a global
# route of the top read one clock trunk stage at 60.1 ps against 29.8 ps extracted, and padded 62 registers
# behind it that sign-off read at +64 ps. placement keeps the layer values that its channels were sized on.
set estimate_from_rules 1

# timing repair. exu_exec aims further, since the port budgets of its output paths count from a tree that
# its clock gates make later and more spread. at 60 ps the top's setup at its east input dc_req_ready,
# which the view of exu_exec bounds, fell by 32.6 ps at 800 mhz.
set setup_margin 20
if {$level eq "exu_exec"} {
  set setup_margin 80
}

# hold aim on global routes, which the tree stage's trial route and the route stage read. no stage pads on
# the placement's estimate. with the extraction rules, 99% of the padded ends read at most 2.9 ps above
# sign-off on the partitions' global routes and 4.0 ps on the top's, and the eco stage takes the last 1%.
set hold_margin 4
set route_hold_options {}
if {$level eq "exu_top"} {
  set hold_margin 5
}

# eco slew aim, below the cells' 320 ps because the sign-off extraction reads long nets a few percent slower
set eco_slew 290

# share of the slew limit that placement's repair keeps in hand. with none the eco stage found 68 of the
# top's long nets over its aim on drawn wires, up to 518 ps at the pins of the far threads, and with 35% it
# found 50. their buffers belong in placement, where they are spread under the channels' density limits.
set placement_slew_margin 0
if {$level eq "exu_top"} {
  set placement_slew_margin 35
}

# nets that the eco stage's slew round may reroute at once. in release 1.4 a round of 62 nets took 272 nets
# with it and left shorts or thousands of router markers, where rounds of up to 50 routed clean in release 1.5.
set eco_slew_nets 50

# hold that the eco stage restores on extracted wires: 2 ps over the most that its extraction read above
# sign-off or flat timing, 2.6 ps in the partitions and 3.1 ps at the top, the same in both modes
set eco_hold_margin 5

# the kit's delay cells, barred by the dont-use list, are free to hold repair alone. an sram input asks
# 50 ps of hold, which took up to seven BUFx2 a pin.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# long nets of the top keep to M4 to M7. 20 of the eco stage's 50 slew nets in release 1.6 ran 30 to 133 um
# on M2 and M3, where the extraction read up to 2.65 times the global route's slew.
set long_net_length {}
set long_net_layers {}
if {$level eq "exu_top"} {
  set long_net_length 100
  set long_net_layers M4-M7
}

# slew repair of the route stage, on the nets over route_slew ps alone. the extraction read 1 net in 10 at
# 1.8 times its global-route slew or more, and 220 ps left 1 to 6 nets to the eco stage, 290 ps left 21.
set route_slew {}
if {$level eq "exu_top"} {
  set route_slew 220
}

# setup that the eco stage's hold repair keeps. the top keeps 30 ps, which no hold buffer fits into,
# since its input paths read about 35 ps worse here than at sign-off. exu_exec keeps 30 ps too: its 80 ps
# aim lies above the worst setup slack at 900 MHz, which left the hold of registers on critical drivers
# unrepaired.
set eco_setup_margin $setup_margin
if {$level in {exu_top exu_exec}} {
  set eco_setup_margin 30
}

# routing
# the top keeps more of each layer, since every partition pin meets its wire in the channels. with its
# logic out of the channels the top fills about a quarter of its tracks, and detailed routing needs no
# reserve on M4 and M7: M4 carries the channel's crossings between the via stacks of the M5 straps, and
# M7 only the long runs above the partitions. M2 keeps 5%: with repair's buffers out of the channel, the
# first global route's last overflows were single M2 tracks in a few gcells where the channel's traffic
# turns, each with free tracks, and detailed routing stayed clean at 5%.
set layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.2 M7 0.2}
if {$level eq "exu_top"} {
  set layer_adjustments {M2 0.05 M3 0.1 M4 0.0 M5 0.05 M6 0.05 M7 0.0}
}

# in the thread every M5 strap pair drops an M2 to M5 via stack at each rail, and the straps and stacks
# already take tracks out of M2 to M5 in every strap column. the full reserve on top of them left the
# route stage 7 tracks over, nearly all in strap columns, so less is kept back there.
if {$level eq "exu_thread"} {
  set layer_adjustments {M2 0.4 M3 0.4 M4 0.15 M5 0.1}
}

set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
set extraction_rules $platform_dir/rcx_patterns.rules

# routed wires checked in place
proc check_routed_drc {report} {
  drt::check_drc -output_file $report
}

# estimates that foretell the extraction from its rules. OpenROAD's estimates know only the layer values,
# so without the hooks they stay as they are.
proc estimate_from_rules {rules} {
  puts "estimates: the layer values alone, without the router's hooks"
}

# a range of routing layers for given nets. OpenROAD has no such range for single nets, so without the
# hooks the nets route on the signal layers.
proc keep_nets_on_layers {nets layers} {
  puts "routing layers: [llength $nets] nets keep the signal layers, without the router's hooks"
}

# the router's own commands and options, where the tool include names them
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
