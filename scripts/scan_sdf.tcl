set level $::env(LEVEL)
set corner $::env(CORNER)
set sdf $::env(SDF)
set build $::env(BUILD)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc require {path} {
  if {![file readable $path]} {
    puts "FAIL: $path is missing"
    exit 1
  }
  puts "input: $path"
  return $path
}

# kit libraries of the corner, the sequential ones from the copies that flat timing reads. the clock gate
# condition that the copies lack disables an arc for timing only, so the kit's own files give the same sdf.
foreach vt {LVT SLVT} {
  foreach library [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${corner}_nldm_2*.lib.gz] {
    read_liberty $library
  }
  foreach library [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_2*.lib] {
    read_liberty [require $::env(GATE_LIB_DIR)/[file tail $library]]
  }
}
read_liberty [require $::env(SRAM_VIEW)]

# the top is written with every partition under its instance, so that a wire that crosses a boundary gets
# one delay from its driver to each load, as the simulator takes it
set parts [expr {$level eq "exu_top" ? {exu_thread exu_exec exu_top} : [list $level]}]
foreach part $parts {
  read_verilog [require $build/$part/final/$part.v]
}
link_design $level
read_sdc [require constraints/${level}_shift.sdc]
set_propagated_clock [all_clocks]

set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/signoff/$level.whole/parasitics/$corner.spef"}]
read_spef [require $spef]
if {$level eq "exu_top"} {
  foreach {instance master} {u_thread0 exu_thread u_thread1 exu_thread u_thread2 exu_thread u_thread3 exu_thread
                             u_exec exu_exec} {
    read_spef -path $instance [require $build/signoff/$master.whole/parasitics/$corner.spef]
  }
}
source [file dirname [info script]]/parasitics_check.tcl
if {![check_annotation]} {
  exit 1
}

write_sdf -digits 3 -no_timestamp $sdf
puts "sdf: $sdf"
