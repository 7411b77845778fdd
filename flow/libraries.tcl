set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/$sram_master.lef

proc read_corner {corner args} {
  global lib_dir sram_master level
  set code [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT SLVT} {
    foreach library [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${code}_nldm_2*.lib.gz \
                           $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_2*.lib] {
      read_liberty {*}$args $library
    }
  }

  # the sram has a typical view only, used at every corner
  read_liberty {*}$args $lib_dir/$sram_master.lib

  if {$level eq "exu_top"} {
    foreach master {exu_thread exu_exec} {
      read_liberty {*}$args $::env(PART_DIR)/$master/final/${master}_$corner.lib
    }
  }
}

# routed partitions' abstracts at the top
if {$level eq "exu_top"} {
  foreach master {exu_thread exu_exec} {
    read_lef $::env(PART_DIR)/$master/final/$master.lef
  }
}

# one corner where a stage names it, else slow and fast together for repair
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
  read_corner $::env(CORNER)
} else {
  set corners {slow fast}
  define_corners {*}$corners
  foreach corner $corners {
    read_corner $corner -corner $corner
  }
}
