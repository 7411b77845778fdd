source [file dirname [info script]]/settings.tcl

set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/$sram_master.lef
if {$level eq "exu_top"} {
  foreach master {exu_thread exu_exec} {
    read_lef $::env(PART_DIR)/$master/final/$master.lef
  }
}
read_def $::env(DEF)

# the routed picture leaves out the grid, so that the cells and signal wires show
set options {}
if {[info exists ::env(HIDE_POWER)]} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image -resolution 0.1 {*}$options $::env(PICTURE)

# a copy about 1000 pixels wide for the readme
if {[info exists ::env(SMALL_PICTURE)]} {
  lassign [ord::get_die_area] die_lx die_ly die_ux die_uy
  save_image -resolution [expr {($die_ux - $die_lx) / 1000.0}] {*}$options $::env(SMALL_PICTURE)
}
