set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# cell library
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_cells {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
set scan_flop SDFHx1_ASAP7_75t_L
set scan_buffer BUFx4_ASAP7_75t_L
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *RVT*}
set sram_master fakeregfile_32x46

# partitions as placed at the top
set partitions {
  u_thread0 exu_thread R0
  u_thread1 exu_thread R0
  u_thread2 exu_thread MX
  u_thread3 exu_thread MX
  u_exec    exu_exec   R0
}

# outline per level, fixed at rtl freeze
switch $level {
  exu_thread {
    set die_size {68.904 71.550}
    set core_margin 0.54
    set target_utilization 54
    set signal_layers M2-M5
    set top_layer M5
    set scan_chains 2
  }
  exu_exec {
    set die_size {46.926 71.550}
    set core_margin 0.54
    set target_utilization 58
    set signal_layers M2-M6
    set top_layer M6
    set scan_chains 2
  }
  exu_top {
    set die_size {241.812 161.190}
    set core_margin 0.54
    set edge_margin 4.0
    set channel 10.0
    set aspect_ratio 1.5
    set target_utilization 0
    set signal_layers M2-M7
    set top_layer M7
    set scan_chains 2
  }
}

# rows above and below the sram column leave room for the core straps that the column's straps join
set column_rows 6

# sram column, thread only
set sram_halo 0.54
set hold_strip 4.0

# bumps at the top: pitch per rail and pad size
set bump_pitch 50.0
set bump_width 16.0

# M8 and M9 straps at the top, at the deck's widest and closest
set top_strap_width 2.0
set top_strap_spacing 1.0
set top_via_pitch 0.4

# pick region at the top, south-west corner of the top region
set pick_utilization 50

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root BUFx16f_ASAP7_75t_L
set sram_clock_buffer BUFx12_ASAP7_75t_L
set clock_skew 25
set clock_slew 45
set clock_layer M5
set clock_tree_options {}

# timing repair
set setup_margin 20
set hold_margin 12

# eco slew aim, below the cells' 320 ps because the sign-off extraction reads long nets a few percent slower
set eco_slew 290

# routing
# the top keeps more of each layer, since every partition pin meets its wire in the channels
set layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.2 M7 0.2}
if {$level eq "exu_top"} {
  set layer_adjustments {M2 0.2 M3 0.15 M4 0.15 M5 0.1 M6 0.1 M7 0.1}
}
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
set extraction_rules $platform_dir/rcx_patterns.rules

# routed wires checked in place
proc check_routed_drc {report} {
  drt::check_drc -output_file $report
}

# the router's own commands and options, where the tool include names them
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
