proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        lappend matched $name
      }
    }
    if {$matched eq {}} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# spread ports evenly along one edge, alternating over the given layers
proc place_pin_row {names edge from to layers} {
  lassign [ord::get_die_area] die_lx die_ly die_ux die_uy
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      bottom { set location [list $along $die_ly] }
      top    { set location [list $along $die_uy] }
      left   { set location [list $die_lx $along] }
      right  { set location [list $die_ux $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc place_level_pins {} {
  global level core_margin edge_margin channel
  lassign [ord::get_die_area] die_lx die_ly die_ux die_uy
  set block [ord::get_db_block]

  switch $level {
    exu_thread {
      # every pin on the south edge, which faces the channel, west of the sram column
      set column_x [expr {double([[[lindex [macro_instances] 0] getBBox] xMin]) / [$block getDbUnitsPerMicron]}]
      set middle [expr {($die_ux + $die_lx) / 2.0}]
      set west_end [expr {$die_lx + 1.0}]
      set east_end [expr {$column_x - 1.0}]
      place_pin_row [ports_matching {fe_valid fe_op_valid* fe_op0* fe_op1* credit_* redir_*
                                     evt_* wb_valid wb_rd* wb_data* wb_flip* rel_* wb_hold stop_load_error}] \
        bottom $west_end [expr {$middle - 0.3}] {M3 M5}
      place_pin -pin_name clk -layer M5 -location [list $middle $die_ly] -force_to_die_boundary
      place_pin_row [ports_matching {iss* cand_* grant* halted stop_cause* rf_ready
                                     thread_index* rst_n scan_en scan_in* scan_out*}] \
        bottom [expr {$middle + 0.3}] $east_end {M3 M5}
    }
    exu_exec {
      # operands and results north, data cache east
      set middle [expr {($die_ux + $die_lx) / 2.0}]
      place_pin_row [ports_matching {rst_n scan_en scan_in* scan_out* ex_op*}] \
        top [expr {$die_lx + 1.0}] [expr {$middle - 0.3}] {M3 M5}
      place_pin -pin_name clk -layer M5 -location [list $middle $die_uy] -force_to_die_boundary
      place_pin_row [ports_matching {ex_result* mul_result* div_result* load_result* st_accept}] \
        top [expr {$middle + 0.3}] [expr {$die_ux - 1.0}] {M3 M5}
      place_pin_row [ports_matching {dc_req_* dc_rsp_*}] \
        right [expr {$die_ly + 1.0}] [expr {$die_uy - 1.0}] {M4}
    }
    exu_top {
      # front end west: control at the channel mouth, operands on M6 beside u_thread0 and u_thread2
      set north_box [[$block findInst u_thread0] getBBox]
      set south_box [[$block findInst u_thread2] getBBox]
      set units [$block getDbUnitsPerMicron]
      set mouth_ly [expr {double([$south_box yMax]) / $units}]
      set mouth_uy [expr {double([$north_box yMin]) / $units}]
      place_pin_row [ports_matching {fe_valid fe_tid* fe_op_valid* fe_credit_* fe_redirect_*}] \
        left [expr {$mouth_ly + 0.5}] [expr {$mouth_uy - 0.5}] {M4}
      place_pin_row [ports_matching {fe_op0*}] \
        left [expr {double([$north_box yMin]) / $units}] [expr {double([$north_box yMax]) / $units}] {M6}
      place_pin_row [ports_matching {fe_op1*}] \
        left [expr {double([$south_box yMin]) / $units}] [expr {double([$south_box yMax]) / $units}] {M6}

      # data cache east, beside u_exec
      set exec_box [[$block findInst u_exec] getBBox]
      place_pin_row [ports_matching {dc_req_* dc_rsp_*}] \
        right [expr {double([$exec_box yMin]) / $units}] [expr {double([$exec_box yMax]) / $units}] {M4}

      # bus interface, clock, resets and scan north, over the top region
      set region_lx [expr {double([$exec_box xMin]) / $units}]
      set region_ux [expr {double([$exec_box xMax]) / $units}]
      set middle [expr {($region_lx + $region_ux) / 2.0}]
      place_pin_row [ports_matching {s_axi_aw* s_axi_w* s_axi_b* axi_phase rst_n}] \
        top $region_lx [expr {$middle - 0.3}] {M5}
      place_pin -pin_name clk -layer M5 -location [list $middle $die_uy] -force_to_die_boundary
      place_pin_row [ports_matching {s_axi_aresetn s_axi_ar* s_axi_r* scan_en scan_in* scan_out*}] \
        top [expr {$middle + 0.3}] $region_ux {M5}
    }
  }

  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      error "port [$bterm getName] has no place"
    }
  }
}
