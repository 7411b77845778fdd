set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/$sram_master.lef

# slow corner, lvt and slvt
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/$sram_master.lib

# partition views at the top
if {$level eq "exu_top"} {
  foreach {instance master orientation} $partitions {
    if {![info exists loaded($master)]} {
      read_lef $::env(PART_DIR)/$master/$master.lef
      if {[file exists $::env(PART_DIR)/$master/$master.lib]} {
        read_liberty $::env(PART_DIR)/$master/$master.lib
      }
      set loaded($master) 1
    }
  }
}
