# Delta bank settings

set design rpu_bank
set black_boxes {}
set macros {fakeregfile_128x64}
set outline_blocks {}

# Threads of every stage. The router's result depends on the count, so it
# is fixed here, an input of every stage's stamp. Both partitions build side
# by side in 8 threads.
set flow_threads 4

# Libraries. The first flavour gives the flops, so LVT leads. Repair keeps
# off the scan flops and clock gates, the flops that have no scan twin, and
# the kit's weakest drives.
set vt_list {LVT RVT SLVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQNx1*}

# Synthesis
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.898
set abc_period 833

# Floorplan. The utilization target holds at sign-off, so the core is sized
# for the cells that the tree, hold and repair add to the scan netlist. They
# added 9.7% of its area in run F5 and 9.9% in run F9, which was sized for
# 10.7% and signed off at 52.9%.
set utilization 0.53
set sign_off_growth 0.107
set core_margin 1.08
set macro_halo 1.0
set pin_layers {M3 M5}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set grid_script lib/partition_grid.tcl
set grid_pin_layer M6
set m5_pitch 2.16
set m6_pitch 4.32

# SRAM power in W, as the specification assumes, for the drop estimate
set macro_power {fakeregfile_128x64 0.0025}

# Placement
set place_density 0.62
set signal_layers M2-M6
set clock_layers M4-M6

# Scan
set scan_chains 8
set scan_enable scan_en

# Clock tree and hold. The margin covers the few ps by which hold inside a
# partition reads worse in flat timing than alone. The SRAM inputs need 50 ps
# of hold, which takes about four buffers each.
set hold_margin 6
set hold_buffer_percent 40

# Routing and fill
set route_adjustment 0.25

# Fill with every flavour, because a gap takes the implant of its neighbours
set fill_cells {FILLER_ASAP7_75t FILLERxp5_ASAP7_75t DECAPx1_ASAP7_75t DECAPx2_ASAP7_75t DECAPx4_ASAP7_75t
  DECAPx6_ASAP7_75t DECAPx10_ASAP7_75t}
