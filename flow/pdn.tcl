add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# a single strap of one rail at a given position
proc add_strap {layer net center width} {
  lassign [ord::get_die_area] die_lx die_ly die_ux die_uy
  set span [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL" ? $die_ux - $die_lx : $die_uy - $die_ly}]
  add_pdn_stripe -grid core -layer $layer -nets $net -width $width \
    -offset [expr {$center - $width / 2.0}] -pitch $span -number_of_straps 1 -extend_to_boundary
}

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

    # these offsets keep every M6 and M7 strap clear of the partition edges, because a strap that
    # overlaps a partition's pins by a sliver gets no via there
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.288 -pitch 4.32 -offset 0.1 -extend_to_boundary
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.2 -extend_to_boundary
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 11.7 -extend_to_boundary
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    # cut pitches that keep the via arrays within the drc deck's spacing
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    # rows in the north and south margins meet the M7 straps through a pair of M6 straps of their own
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [ord::get_core_area] core_lx core_ly core_ux core_uy
    set partitions_ly inf
    set partitions_uy 0
    foreach {instance master orientation} $partitions {
      set box [[[ord::get_db_block] findInst $instance] getBBox]
      set partitions_ly [expr {min($partitions_ly, double([$box yMin]) / $units)}]
      set partitions_uy [expr {max($partitions_uy, double([$box yMax]) / $units)}]
    }
    foreach middle [list [expr {($core_ly + $partitions_ly) / 2.0}] [expr {($partitions_uy + $core_uy) / 2.0}]] {
      add_strap M6 VDD [expr {$middle - 0.3}] 0.288
      add_strap M6 VSS [expr {$middle + 0.3}] 0.288
    }

    # M9 straps under every bump: a regular column per rail every 50 um, and a column of each rail over
    # each sram column, since the rows of srams draw several times the current of the logic.
    # the two straps over a column stand 4.8 um apart, since the grid drops one of two that stand closer.
    set sram_columns {}
    foreach {instance master orientation} $partitions {
      if {$master eq "exu_thread"} {
        set box [[[ord::get_db_block] findInst $instance] getBBox]
        set column_x [expr {double([$box xMax]) / $units - 3.4}]
        if {[lsearch -real $sram_columns $column_x] < 0} {
          lappend sram_columns $column_x
        }
      }
    }
    set bump_columns {}
    foreach column_x $sram_columns {
      lappend bump_columns VDD [expr {$column_x - 2.4}] VSS [expr {$column_x + 2.4}]
    }
    lassign $die die_lx die_ly die_ux die_uy
    set rail 0
    for {set x [expr {$die_lx + $bump_pitch / 4.0}]} {$x < $die_ux - $bump_width / 2.0} {set x [expr {$x + $bump_pitch / 2.0}]} {
      set clear 1
      foreach column_x $sram_columns {
        if {abs($x - $column_x) < $bump_width} {
          set clear 0
        }
      }
      if {$clear} {
        lappend bump_columns [lindex {VDD VSS} [expr {$rail % 2}]] $x
      }
      incr rail
    }
    foreach {net x} $bump_columns {
      add_strap M9 $net $x 1.6
    }

    # partition rails join the grid from their top layer
    define_pdn_grid -name thread -macro -cells exu_thread -halo 0 -voltage_domains CORE
    add_pdn_connect -grid thread -layers {M5 M6}
    define_pdn_grid -name exec -macro -cells exu_exec -halo 0 -voltage_domains CORE
    add_pdn_connect -grid exec -layers {M6 M7} -cut_pitch 0.078
  }
}

pdngen -failed_via_report $build_dir/pdn_failed_vias.rpt

# a bump of each rail where each of its M9 straps crosses every second M8 strap of the same rail, so
# about every 50 um. a bump between two M8 straps would feed the grid through 12 um of M9 first.
if {$level eq "exu_top"} {
  set bump_file [open $build_dir/bumps.toml w]
  foreach net {VDD VSS} first {0 1} {
    set columns {}
    set rows {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        switch [[$box getTechLayer] getName] {
          M9 { lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] }
          M8 { lappend rows [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] }
        }
      }
    }
    set rows [lsort -real -unique $rows]
    set points {}
    foreach x [lsort -real -unique $columns] {
      for {set index $first} {$index < [llength $rows]} {incr index 2} {
        lappend points [format {["M9", %.3f, %.3f]} $x [lindex $rows $index]]
      }
    }
    puts $bump_file "sources.$net = \[[join $points {, }]\]"
  }
  close $bump_file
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
