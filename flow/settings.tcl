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

# outline per level
switch $level {
  exu_thread {
    set die {0 0 59.4 69.12}
    set core_margin 0.54
    set target_utilization 54
    set signal_layers M2-M5
    set top_layer M5
    set scan_chains 2
  }
  exu_exec {
    set die {0 0 49.2 69.12}
    set core_margin 0.54
    set target_utilization 58
    set signal_layers M2-M6
    set top_layer M6
    set scan_chains 2
  }
  exu_top {
    set die {0 0 196.0 156.24}
    set core_margin 0.54
    set edge_margin 4.0
    set channel 10.0
    set target_utilization 0
    set signal_layers M2-M7
    set top_layer M7
    set scan_chains 2
  }
}

# sram column, thread only
set sram_halo 0.54
set hold_strip 4.0

# bumps at the top, per rail
set bump_pitch 50.0
set bump_width 16.0
