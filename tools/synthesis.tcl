lassign $argv level netlist out threads
set sources [lrange $argv 4 end]
set platform $env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

set_thread_count $threads

# slow corner, lvt and slvt logic, lvt flops
foreach family {INVBUF SIMPLE AO OA} {
  foreach vt {LVT SLVT} {
    read_liberty [glob $nldm/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz]
  }
}
read_liberty [glob $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]

# the macro view is in ns and pf, so it is read after the cells set the units
if {$level eq "exu_thread"} {
  read_liberty $nldm/fakeregfile_32x46.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_32x46.lef
flow_source $platform/setRC.tcl

# weak cells, flops without a scan twin or with a set, clear or falling edge, and latches
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers keep their names and polarity for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# partitions are hardened blocks at the top
if {$level eq "exu_top"} {
  read_rtl -top $level -blackbox exu_thread -blackbox exu_exec $sources
} else {
  read_rtl -top $level $sources
}

read_sdc -read_dir /opt/signoff constraints/${level}_900_func.sdc

synthesize -stages $out/stages

write_netlist $netlist
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt

# word-level reference of the same sources for the equivalence check
write_reference -findings $out/reference.found $out/reference.v
