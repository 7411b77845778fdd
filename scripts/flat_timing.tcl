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

# boundary groups as the partitions' constraints budget them, first match wins
set groups {
  exu_thread {
    issue_out      output {cand_*}
    issue_in       input  {grant}
    writeback      input  {wb_* rel_* stop_load_error}
    registered_in  input  {*}
    registered_out output {*}
  }
  exu_exec {
    registered_in  input  {rst_n scan_en scan_in ex_op}
    registered_out output {scan_out ex_result mul_result div_result load_result st_accept}
    east_in        input  {dc_*}
    east_out       output {dc_*}
  }
}

# slack and endpoint of the worst path through any of the pins
proc worst_through {pins side} {
  set worst {}
  foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [[$end path] pin]]
    }
  }
  return $worst
}

# worst paths through each group of each instance. the clock pin belongs to no group.
set unmeasured 0
set members_of {}
set boundary {}
set endpoints {}
foreach {instance master orientation} $partitions {
  set members {}
  foreach pin [get_pins $instance/*] {
    set port [regsub {\[[0-9]+\]$} [string range [get_full_name $pin] [string length $instance/] end] {}]
    if {$port eq "clk"} {
      continue
    }
    set direction [get_property $pin direction]
    set found ""
    foreach {group group_direction patterns} [dict get $groups $master] {
      if {$direction ne $group_direction} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          set found $group
          break
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found eq ""} {
      puts "FAIL: $instance/$port ($direction) is in no boundary group"
      incr unmeasured
      continue
    }
    dict lappend members $found $pin
  }
  dict set members_of $instance $members

  foreach {group group_direction patterns} [dict get $groups $master] {
    if {![dict exists $members $group]} {
      puts "FAIL: no pin of $instance in $group"
      incr unmeasured
      continue
    }
    set pins [dict get $members $group]
    foreach side {max min} {
      set worst [worst_through $pins $side]
      if {$worst eq {}} {
        puts "FAIL: no $side path through $group of $instance"
        incr unmeasured
        set worst {inf {}}
      }
      dict set boundary $instance $group $side [lindex $worst 0]
      dict set endpoints $instance $group $side [lindex $worst 1]
    }
    puts [format "boundary %-10s %-14s %4d pins  setup %8.1f  hold %8.1f" $instance $group [llength $pins] \
      [dict get $boundary $instance $group max] [dict get $boundary $instance $group min]]
  }
}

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

# the worst path through each group, over the instances of its partition
foreach master {exu_thread exu_exec} {
  foreach {group group_direction patterns} [dict get $groups $master] {
    foreach side {max min} {
      set worst ""
      foreach {instance instance_master orientation} $partitions {
        if {$instance_master eq $master && [dict exists $boundary $instance $group $side] &&
            ($worst eq "" || [dict get $boundary $instance $group $side] < [dict get $boundary $worst $group $side])} {
          set worst $instance
        }
      }
      if {$worst eq "" || [dict get $endpoints $worst $group $side] eq {}} {
        continue
      }
      puts "boundary path: $master $group [dict get {max setup min hold} $side], worst at $worst"
      report_checks -through [dict get $members_of $worst $group] -to [dict get $endpoints $worst $group $side] \
        -path_delay $side -digits 1
    }
  }
}

if {$unmeasured} {
  puts "flat timing: FAIL, $unmeasured boundary groups or pins not measured"
  exit 1
}
