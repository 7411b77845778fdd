# the top may come from another folder than the partitions, as a metal-only change of it does
set top_dir [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : "$::env(PART_DIR)/exu_top"}]
set ::env(LEVEL) exu_top
set ::env(BUILD_DIR) $top_dir
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/grade.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set scope $::env(SCOPE)
set logs $::env(FLAT_LOGS)
set failures 0

# a partition's result must come from this session, never from an earlier one
set result $logs/own_timing_${scope}_${grade}_${mode}_$corner.txt
file delete $result
puts "run: $scope, $grade MHz, $mode mode, $corner corner, [clock format [clock seconds] -format {%Y-%m-%d %H:%M UTC} -gmt 1]"

# a missing input ends the session at once
proc require {path} {
  if {![file readable $path]} {
    puts "FAIL: $path is missing"
    puts "flat timing: FAIL"
    exit 1
  }
  puts "input: $path"
  return $path
}

# sta passes no rising edge through a clock gate whose SE is held at 1, so in shift mode the gated
# registers would go untimed. the sequential libraries are read from the copies without that arc
# condition where the build gives them, as the hand-off check reads them.
set code [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM
set seq_dir [expr {[info exists ::env(GATE_LIB_DIR)] ? $::env(GATE_LIB_DIR) : $lib_dir}]
foreach vt {LVT SLVT} {
  foreach library [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${code}_nldm_2*.lib.gz] {
    read_liberty $library
  }
  foreach library [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_2*.lib] {
    read_liberty [require $seq_dir/[file tail $library]]
  }
}
read_liberty [require $lib_dir/$sram_master.lib]

set final_dirs [dict create exu_thread $::env(PART_DIR)/exu_thread/final exu_exec $::env(PART_DIR)/exu_exec/final \
  exu_top $top_dir/final]
foreach part [expr {$scope eq "exu_top" ? {exu_thread exu_exec exu_top} : [list $scope]}] {
  read_verilog [require [dict get $final_dirs $part]/$part.v]
}
set ::clock_tree_built 1

proc worst {side} {
  return [format %.1f [worst_slack -$side]]
}

proc check_slack {what} {
  foreach {side name} {max setup min hold} {
    if {[worst_slack -$side] < 0} {
      puts "FAIL: $name slack of $what is [worst $side] ps"
      incr ::failures
    }
  }
}

proc finish {} {
  if {$::failures} {
    puts "flat timing: FAIL"
    exit 1
  }
  puts "flat timing: PASS"
  exit
}

# a partition alone, with its own constraints and parasitics, for the comparison
if {$scope ne "exu_top"} {
  link_design $scope
  read_sdc [require constraints/[constraints_name $scope $mode $grade].sdc]
  set_propagated_clock [all_clocks]
  read_spef [require [dict get $final_dirs $scope]/$scope.spef]
  set file [open $result w]
  puts $file "[worst max] [worst min]"
  close $file
  puts "own timing $scope $grade MHz $mode $corner: setup [worst max] ps, hold [worst min] ps"
  check_slack "$scope alone"
  finish
}

# the flat top, every partition's parasitics under its instance. the top's port budgets count from the
# mean arrival of its own registers, as its sign-off resolves them at this corner. the flat design's mean
# would take the partitions' registers in, so the top's constraints are read as the hand-off resolves them.
link_design exu_top
read_sdc [require $top_dir/final/[constraints_name exu_top $mode $grade]_$corner.sdc]

# The register-file macro gets the thread's 10% derate in place of the top's 5%, because it has a typical
# view only. The lines are read from the thread's constraints of this grade and mode, so the two cannot
# drift apart.
set thread_sdc constraints/[constraints_name exu_thread $mode $grade].sdc
if {[info exists ::env(SRAM_DERATE_SDC)]} {
  set thread_sdc $::env(SRAM_DERATE_SDC)
}
set file [open [require $thread_sdc]]
set derates 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_timing_derate\s} $line] && [string match *$sram_master* $line]} {
    puts "sram derate: $line"
    eval $line
    incr derates
  }
}
close $file
if {!$derates} {
  puts "FAIL: $thread_sdc has no derate on $sram_master"
  incr failures
}

set_propagated_clock [all_clocks]
read_spef [require [dict get $final_dirs exu_top]/exu_top.spef]
foreach {instance master orientation} $partitions {
  read_spef -path $instance [require [dict get $final_dirs $master]/$master.spef]
}
set own [dict create exu_top {- -}]
foreach part {exu_thread exu_exec} {
  set file [open [require $logs/own_timing_${part}_${grade}_${mode}_$corner.txt]]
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

puts "flat timing $grade MHz $mode $corner: setup [worst max] ps, hold [worst min] ps, tns [format %.1f [total_negative_slack -max]] ps"
check_slack "the flat top"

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
proc worst_through {side args} {
  set worst {}
  foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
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
      set worst [worst_through $side -through $pins]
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
if {$unmeasured} {
  puts "FAIL: $unmeasured boundary groups or pins not measured"
  incr failures
}

# Reads from the srams carry their derate, and writes into them only the setup and hold of their view.
set srams [get_cells -hierarchical -filter "ref_name == $sram_master" *]
if {[llength $srams] != 16} {
  puts "FAIL: [llength $srams] instances of $sram_master found flat, 16 expected"
  incr failures
}
foreach {direction key} {read -from write -to} {
  foreach side {max min} {
    set worst [worst_through $side $key $srams]
    if {$worst eq {}} {
      puts "FAIL: no $side path on the sram $direction side"
      incr failures
      set worst {inf {}}
    }
    dict set sram_paths $direction $side $worst
  }
  puts [format "sram %-5s setup %8.1f  hold %8.1f  worst at %s and %s" $direction \
    [lindex [dict get $sram_paths $direction max] 0] [lindex [dict get $sram_paths $direction min] 0] \
    [get_full_name [lindex [dict get $sram_paths $direction max] 1]] \
    [get_full_name [lindex [dict get $sram_paths $direction min] 1]]]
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

# the worst read path of an sram at each side
foreach side {max min} {
  set end [lindex [dict get $sram_paths read $side] 1]
  if {$end ne {}} {
    puts "sram path: read [dict get {max setup min hold} $side]"
    report_checks -from $srams -to $end -path_delay $side -digits 1
  }
}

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

# the worst issue loop with its clock paths, whose common part carries no derate
puts "issue loop path: setup, with the clock paths"
report_checks -through [get_pins {u_thread*/grant[*]}] -path_delay max -format full_clock_expanded -digits 1

finish
