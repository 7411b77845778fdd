set ::env(LEVEL) exu_top
set ::env(BUILD_DIR) $::env(PART_DIR)/exu_top
source [file dirname [info script]]/../flow/settings.tcl

set corner $::env(CORNER)
set code [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
  foreach library [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${code}_nldm_2*.lib.gz \
                         $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_2*.lib] {
    read_liberty $library
  }
}
read_liberty $lib_dir/$sram_master.lib

set scope $::env(SCOPE)
foreach part [expr {$scope eq "exu_top" ? {exu_thread exu_exec exu_top} : [list $scope]}] {
  read_verilog $::env(PART_DIR)/$part/final/$part.v
}
set ::clock_tree_built 1

proc worst {side} {
  return [format %.1f [worst_slack -$side]]
}

# a partition alone, with its own constraints and parasitics, for the comparison
if {$scope ne "exu_top"} {
  link_design $scope
  read_sdc constraints/${scope}_func.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(PART_DIR)/$scope/final/$scope.spef
  set file [open $::env(PART_DIR)/$scope/own_timing_$corner.txt w]
  puts $file "[worst max] [worst min]"
  close $file
  puts "own timing $scope at $corner: setup [worst max] ps, hold [worst min] ps"
  exit
}

# the flat top, every partition's parasitics under its instance
link_design exu_top
read_sdc constraints/exu_top_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PART_DIR)/exu_top/final/exu_top.spef
foreach {instance master orientation} $partitions {
  read_spef -path $instance $::env(PART_DIR)/$master/final/$master.spef
}
set own [dict create exu_top {- -}]
foreach part {exu_thread exu_exec} {
  set file [open $::env(PART_DIR)/$part/own_timing_$corner.txt]
  dict set own $part [string trim [read $file]]
  close $file
}

# worst slack at the registers of each instance, seen flat
set flat {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  set owner exu_top
  if {[regexp {^(u_thread[0-3]|u_exec)/} $name -> instance]} {
    set owner $instance
  }
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {![dict exists $flat $owner $side] || $slack < [dict get $flat $owner $side]} {
      dict set flat $owner $side $slack
    }
  }
}

puts "flat timing at $corner: setup [worst max] ps, hold [worst min] ps, tns [format %.1f [total_negative_slack -max]] ps"
puts [format "%-10s %-10s %10s %10s %10s %10s" instance level "own setup" "own hold" "flat setup" "flat hold"]
foreach owner [lsort [dict keys $flat]] {
  set master [expr {$owner eq "exu_top" ? "exu_top" : [dict get {u_thread0 exu_thread u_thread1 exu_thread u_thread2 exu_thread u_thread3 exu_thread u_exec exu_exec} $owner]}]
  lassign [dict get $own $master] own_setup own_hold
  puts [format "%-10s %-10s %10s %10s %10.1f %10.1f" $owner $master $own_setup $own_hold \
    [dict get $flat $owner max] [dict get $flat $owner min]]
}

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
