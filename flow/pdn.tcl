add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

switch $level {
  exu_thread {
    define_pdn_grid -name core -voltage_domains CORE -pins M5
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.168 -pitch 4.32 -offset 0.3 -extend_to_boundary
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}

    # the sram rails are on M4. straps of the sram grid meet them on the lines of the core straps, so
    # that joining pieces below can carry the core straps through the column.
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set sram_x [expr {double([[[lindex [macro_instances] 0] getBBox] xMin]) / $units}]
    lassign [ord::get_core_area] core_lx core_ly core_ux core_uy
    set strap_x [expr {$core_lx + 0.3 + ceil(($sram_x + 0.5 - $core_lx - 0.3) / 4.32) * 4.32}]
    set first [expr {$strap_x - floor(($strap_x - $sram_x - 0.3) / 2.16) * 2.16}]
    define_pdn_grid -name sram -macro -cells $sram_master -halo 0 -voltage_domains CORE
    add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.168 -pitch 2.16 -offset [expr {$first - $sram_x}]
    add_pdn_connect -grid sram -layers {M4 M5}
  }
  exu_exec {
    define_pdn_grid -name core -voltage_domains CORE -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.168 -pitch 4.32 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.288 -pitch 4.32 -offset 0.5 -extend_to_boundary
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
  }
  exu_top {
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.168 -pitch 4.32 -offset 0.3

    # the M6 pitch and offset keep every strap at least 0.5 um from the ends of the threads' M5 pins and
    # off the 1.6 um at each thread's edge where two pin shapes overlap, because pdngen makes no via on a
    # pin's end or on overlapping shapes. they also put a pair of straps over each margin row band and
    # leave only two pairs in the channel, whose horizontal tracks are the scarcest.
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.288 -pitch 5.44 -offset 0.844 -extend_to_boundary
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.2 -extend_to_boundary
    add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_strap_spacing \
      -pitch [expr {2 * ($top_strap_width + $top_strap_spacing)}] -offset 0.5 -extend_to_boundary
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    # cut pitches that keep the via arrays within the drc deck's spacing. M8 and M9 cross every few
    # microns, so their arrays are kept sparse.
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $top_via_pitch

    # M9 straps as the bump map lists them, the rails alternating as on M8
    source [file dirname [info script]]/bumps.tcl
    lassign [ord::get_core_area] core_lx core_ly core_ux core_uy
    add_pdn_stripe -grid core -layer M9 -nets {VDD VSS} -width $top_strap_width -spacing $top_strap_spacing \
      -pitch [expr {2 * ($top_strap_width + $top_strap_spacing)}] -offset [expr {[lindex $m9_straps 0 1] - $core_lx}] \
      -extend_to_boundary

    # partition rails join the grid from their top layer
    define_pdn_grid -name thread -macro -cells exu_thread -halo 0 -voltage_domains CORE
    add_pdn_connect -grid thread -layers {M5 M6}
    define_pdn_grid -name exec -macro -cells exu_exec -halo 0 -voltage_domains CORE
    add_pdn_connect -grid exec -layers {M6 M7} -cut_pitch 0.078
  }
}

file delete -force $build_dir/pdn_failed_vias.rpt
pdngen -failed_via_report $build_dir/pdn_failed_vias.rpt

# the drop analysis feeds the grid where the bump map puts the straps, so the two must agree
if {$level eq "exu_top"} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set built {}
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend built [list $net [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]]]
        }
      }
    }
  }
  set built [lsort -unique -real -index 1 $built]
  if {$built ne [lsort -real -index 1 $m9_straps]} {
    error "pdn: the M9 straps differ from the bump map's: [llength $built] built, [llength $m9_straps] listed"
  }
  puts "pdn: [llength $built] M9 straps as the bump map lists them"
}

# in the horizontal channel west of exu_exec, only every second M5 strap pair reaches the rails. each pair
# takes an M2 to M5 via stack at every rail, and these stacks bound the channel's horizontal tracks at its
# busiest cut, east of u_thread1 and u_thread3. no pair reaches them in the first 3 um east of u_thread1's
# west edge either, where the traffic of the vertical channel turns along the threads' first pins: the
# stacks there cut M2 from 28 tracks a gcell to 21, and the first global route overflowed in those gcells.
if {$level eq "exu_top"} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set channel_ly [[[$block findInst u_thread2] getBBox] yMax]
  set channel_uy [[[$block findInst u_thread0] getBBox] yMin]
  set channel_ux [[[$block findInst u_exec] getBBox] xMin]
  set mouth_lx [[[$block findInst u_thread1] getBBox] xMin]
  set mouth_ux [expr {$mouth_lx + round(3.0 * $units)}]
  lassign [ord::get_core_area] core_lx core_ly core_ux core_uy
  set removed 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box yMin] < $channel_ly || [$box yMax] > $channel_uy || [$box xMax] > $channel_ux} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        if {[lsearch -regexp $layers {^M[345]$}] < 0} {
          continue
        }
        set pair [expr {int(floor((([$box xMin] + [$box xMax]) / 2.0 / $units - $core_lx - 0.3) / 4.32 + 0.2))}]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$pair % $channel_strap_step != 0 || ($middle > $mouth_lx && $middle < $mouth_ux)} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  puts "pdn: $removed M5 strap pieces and vias taken out of the channel"
}

# straps stop short of the sram column on both sides. an M5 piece along each strap line over the column
# joins the core straps above and below it with the sram straps. the pieces are also pins, since M5 is too
# thin to carry the srams' current along the column from its ends.
if {$level eq "exu_thread"} {
  set block [ord::get_db_block]
  set m5 [[ord::get_db_tech] findLayer M5]
  set column_ux [expr {$sram_x + [microns [[[ord::get_db] findMaster $sram_master] getWidth]]}]
  foreach net {VSS VDD} x [list $first [expr {$first + 0.288}]] {
    set swire [lindex [[$block findNet $net] getSWires] 0]
    set port [lindex [[$block findNet $net] getBTerms] 0]
    for {} {$x + 0.06 < $column_ux} {set x [expr {$x + 2.16}]} {
      set center [expr {round($x * $units)}]
      set box [list [expr {$center - 60}] [expr {round($core_ly * $units)}] [expr {$center + 60}] [expr {round($core_uy * $units)}]]
      odb::dbSBox_create $swire $m5 {*}$box STRIPE
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $m5 {*}$box
      $pin setPlacementStatus FIRM
      puts [format "pdn: %s joined along x %.3f" $net $x]
    }
  }
}
