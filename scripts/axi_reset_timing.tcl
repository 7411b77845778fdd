set ::env(LEVEL) exu_top
set ::env(BUILD_DIR) $::env(PART_DIR)/exu_top
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/grade.tcl

set forced_sdc $::env(FORCED_SDC)
set budget_sdc [expr {[info exists ::env(BUDGET_SDC)] ? $::env(BUDGET_SDC) : ""}]
set failures 0
puts "run: s_axi_aresetn to axi_rst_q1, $grade MHz, func mode, slow corner"

proc require {path} {
  if {![file readable $path]} {
    puts "FAIL: $path is missing"
    puts "axi reset timing: FAIL"
    exit 1
  }
  puts "input: $path"
  return $path
}

# slow corner libraries, with the sequential copies that flat timing reads
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
  foreach library [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_2*.lib.gz] {
    read_liberty $library
  }
  foreach library [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_2*.lib] {
    read_liberty [require $::env(GATE_LIB_DIR)/[file tail $library]]
  }
}
read_liberty [require $lib_dir/$sram_master.lib]

# flat netlists with sign-off's parasitics of this grade
foreach level {exu_thread exu_exec exu_top} {
  read_verilog [require $::env(PART_DIR)/$level/final/$level.v]
}
link_design exu_top
read_sdc [require $::env(PART_DIR)/exu_top/final/[constraints_name exu_top func $grade]_slow.sdc]
set_propagated_clock [all_clocks]

proc signoff_spef {level} {
  return [require $::env(SIGNOFF_RUNS)/[configuration $level $::grade].whole/parasitics/SS.spef]
}
read_spef [signoff_spef exu_top]
foreach {instance master orientation} $partitions {
  read_spef -path $instance [signoff_spef $master]
}

source [file dirname [info script]]/parasitics_check.tcl
if {![check_annotation]} {
  puts "axi reset timing: FAIL"
  exit 1
}

if {$budget_sdc ne ""} {
  read_sdc [require $budget_sdc]
}

set port [get_ports s_axi_aresetn]
set capture [get_pins -quiet {u_clock_reset.axi_rst_q1*/D}]
if {[llength $capture] != 1} {
  puts "FAIL: no capture register u_clock_reset.axi_rst_q1 in the top's netlist"
  puts "axi reset timing: FAIL"
  exit 1
}
set core_period [sta::time_sta_ui [[get_clocks core_clk] period]]

# the path under one state of the divider, with the axi cycle that this state gives it
proc time_release {state ratio} {
  set ends [find_timing_paths -from $::port -to $::capture -path_delay max]
  if {[llength $ends] != 1 || [[lindex $ends 0] is_unconstrained]} {
    puts "FAIL: $state: no constrained path from s_axi_aresetn to axi_rst_q1"
    incr ::failures
    return {}
  }
  set end [lindex $ends 0]
  set clock [get_name [$end target_clk]]
  set period [sta::time_sta_ui [[$end target_clk] period]]
  if {$clock ne "axi_clk" || abs($period - $ratio * $::core_period) > 0.01} {
    puts "FAIL: $state: captured by $clock of $period ps, not axi_clk of $ratio core periods"
    incr ::failures
    return {}
  }
  set slack [sta::time_sta_ui [$end slack]]
  puts [format "release %-13s axi cycle %6.1f ps  arrival %7.1f ps  required %7.1f ps  setup %6.1f ps" $state $period \
    [sta::time_sta_ui [$end data_arrival_time]] [sta::time_sta_ui [$end data_required_time]] $slack]
  report_checks -from $::port -to $::capture -path_delay max -format full_clock -digits 1
  return $slack
}

# released at the last forced edge or later, and captured at the next free axi edge
set free [time_release free_divider 2]
if {$free ne {} && $free < 0} {
  puts "FAIL: a release of s_axi_aresetn with its axi cycle misses setup by [format %.1f [expr {-$free}]] ps"
  incr failures
}

# a release inside the forced divider. a joint reset must not release the port there, so the margin is
# only recorded and never decides the check.
read_sdc [require $forced_sdc]
set forced [time_release forced_divider 1]
if {$forced ne {}} {
  puts "forced divider at $grade MHz: [expr {$forced < 0 ? "misses" : "meets"}] setup, outside the release rule"
}

if {$failures} {
  puts "axi reset timing: FAIL"
  exit 1
}
puts "axi reset timing: PASS"
