# an end on a partition's pin takes the worst hold path through that pin, and a partition's own end the
# worst over its copies
set ::env(LEVEL) exu_top
set ::env(BUILD_DIR) $::env(PART_DIR)/exu_top
source [file dirname [info script]]/../flow/settings.tcl

proc require {path} {
  if {![file readable $path]} {
    error "hold_ends_flat: $path is missing"
  }
  return $path
}

set corner $::env(CORNER)
set code [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
  foreach library [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${code}_nldm_2*.lib.gz] {
    read_liberty $library
  }
  foreach library [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_2*.lib] {
    read_liberty [require $::env(GATE_LIB_DIR)/[file tail $library]]
  }
}
read_liberty [require $lib_dir/$sram_master.lib]
foreach part {exu_thread exu_exec exu_top} {
  read_verilog [require $::env(PART_DIR)/$part/final/$part.v]
}
link_design exu_top
set ::clock_tree_built 1
read_sdc [require $::env(TOP_SDC)]
set_propagated_clock [all_clocks]
read_spef [require $::env(SPEF_exu_top)]
foreach {instance master orientation} $partitions {
  read_spef -path $instance [require $::env(SPEF_$master)]
}

set instances {}
if {[info exists ::env(INSTANCES)]} {
  set instances $::env(INSTANCES)
}
set in [open [require $::env(ENDS)]]
set out [open $::env(OUT) w]
puts $out "end\tflat_slack_ps\tflat_end"
foreach name [split [string trim [read $in]] \n] {
  set pins {}
  if {$instances eq ""} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    lappend pins $pin
  } else {
    foreach instance $instances {
      lappend pins [get_pins -quiet $instance/$name]
    }
  }
  if {"" in $pins} {
    error "hold_ends_flat: end $name not found"
  }
  set worst {}
  set worst_end -
  foreach pin $pins {
    foreach path_end [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
        set worst_end [get_full_name [[$path_end path] pin]]
      }
    }
  }
  if {$worst eq {}} {
    puts $out "$name\tNA\t-"
  } else {
    puts $out [format "%s\t%.2f\t%s" $name $worst $worst_end]
  }
}
close $in
close $out
puts "hold_ends_flat: done"
