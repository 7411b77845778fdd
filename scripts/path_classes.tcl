source [file dirname [info script]]/../flow/settings.tcl

# the mean clock arrival of the constraints leaves out the srams and partitions, which only the database
# tells apart from registers, so this runs in openroad
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/$sram_master.lef
if {$level eq "exu_top"} {
  foreach part {exu_thread exu_exec} {
    read_lef $::env(PART_DIR)/$part/final/$part.lef
  }
}

set corner $::env(CORNER)
set code [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
  foreach library [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${code}_nldm_2*.lib*] {
    read_liberty $library
  }
}
read_liberty $::env(SRAM_VIEW)
if {$level eq "exu_top"} {
  foreach part {exu_thread exu_exec} {
    read_liberty $::env(PART_DIR)/$part/final/${part}_$corner.lib
  }
}

read_verilog $build_dir/final/$level.v
link_design $level
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# classes by their start and end points, the first match of a path's ends naming it
proc registers {pattern} {
  return [get_pins -quiet -hierarchical $pattern]
}
# a pipe's result register by bit: data is bits 78 to 109, the rest are the event and release fields
proc result_bits {low high} {
  set pins {}
  foreach pin [registers result_q*/D] {
    if {[regexp {result_q\[\d+\]\[(\d+)\]} [get_full_name $pin] -> bit] && $bit >= $low && $bit <= $high} {
      lappend pins $pin
    }
  }
  return $pins
}
set ports_in [all_inputs -no_clocks]
set ports_out [all_outputs]
set classes {}
switch $level {
  exu_thread {
    lappend classes \
      "grant in"             [list -from [get_ports {grant[*]}]] \
      "issue loop out"       [list -to [get_ports cand_*]] \
      "writeback in"         [list -from [get_ports {wb_* rel_* stop_load_error}]] \
      "other inputs"         [list -from $ports_in] \
      "other outputs"        [list -to $ports_out] \
      "scoreboard"           [list -to [registers u_scoreboard.*/D]] \
      "instruction buffer"   [list -to [registers u_ibuf.*/D]] \
      "operand read"         [list -to [registers u_operand.*/D]] \
      "register file"        [list -to [get_pins u_regfile.*/*]] \
      "csr and control"      [list -to [concat [registers u_csr.*/D] [registers u_control.*/D]]]
  }
  exu_exec {
    lappend classes \
      "east inputs"          [list -from [get_ports dc_*]] \
      "east outputs"         [list -to [get_ports dc_*]] \
      "other inputs"         [list -from $ports_in] \
      "other outputs"        [list -to $ports_out] \
      "multiplier"           [list -to [concat [registers u_multiplier.*/D] [registers mul_result_q*/D]]] \
      "carry-less multiply"  [list -to [registers u_clmul.*/D]] \
      "divider step"         [list -to [registers u_divider.*/D]] \
      "request queue"        [list -from [registers u_request_queue.*/CLK]] \
      "address generation"   [list -to [registers u_request_queue.*/D]] \
      "load align"           [list -to [registers u_load_align.*/D]] \
      "alu result"           [list -to [result_bits 78 109]] \
      "branch and events"    [list -to [registers result_q*/D]]
  }
  exu_top {
    lappend classes \
      "issue loop"           [list -through [get_pins {u_thread*/grant[*]}]] \
      "writeback out"        [list -to [get_pins {u_thread*/wb_* u_thread*/rel_* u_thread*/stop_load_error}]] \
      "operands to exu_exec" [list -to [get_pins u_exec/ex_op*]] \
      "results from exu_exec" [list -from [get_pins {u_exec/ex_result* u_exec/mul_result* u_exec/div_result* u_exec/load_result*}]] \
      "west ports"           [list -through [get_ports fe_*]] \
      "east ports"           [list -through [get_ports dc_*]] \
      "axi ports"            [list -through [get_ports s_axi_*]] \
      "other ports"          [list -through [concat $ports_in $ports_out]] \
      "into partitions"      [list -to [get_pins {u_thread*/* u_exec/*}]] \
      "from partitions"      [list -from [get_pins {u_thread*/* u_exec/*}]] \
      "top registers"        [list -to [all_registers -data_pins]]
  }
}

proc ends {path} {
  return [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# each path is counted in its first class, so later classes leave out the earlier ones' ends
set taken {}
puts "classes: $level, $::env(MODE) mode, $corner corner, [file tail $::env(SDC)]"
foreach {name selection} $classes {
  foreach side {max min} {
    set paths [find_timing_paths {*}$selection -path_delay $side -group_path_count 400 -endpoint_path_count 1 \
      -sort_by_slack]
    set worst ""
    foreach path $paths {
      set key "$side [ends $path]"
      if {[dict exists $taken $key]} {
        continue
      }
      set worst $path
      break
    }
    foreach path $paths {
      dict set taken "$side [ends $path]" 1
    }
    if {$worst eq ""} {
      puts [format "class %-22s %-5s none" $name [dict get {max setup min hold} $side]]
      continue
    }
    puts [format "class %-22s %-5s %8.1f ps  skew %6.1f ps  %s -> %s" $name [dict get {max setup min hold} $side] \
      [expr {[$worst slack] * 1e12}] [expr {[$worst clk_skew] * 1e12}] {*}[ends $worst]]
  }
}

# the worst setup path in full, with the clock paths and their common part
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
if {$level eq "exu_top"} {
  report_checks -path_delay max -through [get_pins {u_thread*/grant[*]}] -format full_clock_expanded -digits 1
}
report_clock_skew -digits 1
