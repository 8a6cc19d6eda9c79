# Modra-RPU top settings

set design rpu_top
set black_boxes {rpu_bank rpu_scoreboard}
set macros {}
set box_macros {fakeregfile_128x64 fakeram7_64x28}
set outline_blocks {}

# Threads of every stage. The router's result depends on the count, so it
# is fixed here, an input of every stage's stamp. The top runs beside the
# partitions' sign-off, at 4 threads less than the machine's 15 cores.
set flow_threads 10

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

# Floorplan
set core_margin 0
set pin_layers_vertical_edge {M4 M6}
set pin_layers_horizontal_edge {M5 M7}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 1.0

# Cell-free strip across the band under the notch corner, for the links,
# and the span of the P'/Q' pins east of it, twice the band's width, so that
# the egress registers under them leave room for the links that pass
set crossing_width 12.0
set egress_span 136.0

# Power grid. M8 and M9 come down from bumps on a regular pitch.
set grid_script rpu_top/grid.tcl
set m5_pitch 4.32
set m6_pitch 4.32
set m7_pitch 4.32
set m7_width 0.288
set m7_group_pitch 0.864
set m7_group_count 4
set m8_pitch 4.32
set m8_width 1.16
set m8_spacing 1.0

# M9 straps, three pairs to each bump column, under the deck's 2 um maximum
# width. The columns follow the bank pitch (bump_columns.tcl).
set m9_width 1.8

# Bumps of one net along a column, in um. The flow's own drop estimate
# takes it as an integer.
set bump_pitch 40

# SRAM power in W, as the specification assumes, for the drop estimate
set macro_power {}

# Placement. The top's cells fill about 18% of its rows, and at 0.35 they
# pack beside their pins and leave a plain strip under u_bank0 (37.6 um in
# run T8). A density of 0.28 narrowed it to 29.7 um (run T9) but spread the
# junction's cells along the band, and global routing then began with 4,638
# overflows at the notch corner against 812 at 0.35 (runs T13 and T14);
# 0.22 stopped global placement (GPL-0305).
set place_density 0.35

# The third slot of each data queue goes under u_bank0, over the band: the
# band west of the notch is 68 um taller there than the logic that it
# holds, and at 0.35 its cells packed beside their pins and left 33.6 um
# under u_bank0 without cells (runs T23 to T26). The queues' heads and other
# slots are held at the band's west end beside the data pins, where run
# T26's queues stood, so that the head's load mux, which takes the pins and
# every slot, stays by the pins, and the ports' logic with it. The first box
# runs from u_bank0's west edge (82.94 um) to u_bank1's east edge (149.26
# um), and from 6 um above the band's top at the notch corner (154.58 um)
# to 2.75 um below u_bank0 (222.75 um); the second spans the data pins (81.0
# to 149.0 um) and reaches the decoder under the scoreboard, which starts
# near 166 um. Placement probes (records P5 to P11, and run V3's first
# three tops): every slot of the new queue under u_bank0 stopped the route
# stage's repair at -42.2 ps on the data pins, since the mux stood between
# pins and slots; the third slots alone drew every queue and the ports'
# logic under u_bank0 and left 29.8 um plain under the scoreboard; with the
# boxes mapped from each group's outline, a few far cells crowded the rest
# into a corner, and 21.7 um stayed plain under u_bank0. The ?
# stand for the escapes and brackets of the slot's index in the names.
set place_regions {{u_data_new.u_queue.gen_store??2??.slot_data* u_data_old.u_queue.gen_store??2??.slot_data*}
  {84.0 160.6 149.0 220.0}
  {u_data_new.u_queue.gen_store??0??.slot_data* u_data_old.u_queue.gen_store??0??.slot_data*
   u_data_new.u_queue.gen_store??1??.slot_data* u_data_old.u_queue.gen_store??1??.slot_data*
   u_data_new.u_queue.head_data* u_data_old.u_queue.head_data*} {8.0 82.6 75.0 164.0}}

# Box over the junction under the notch corner whose rows are thinned, in
# the band's lowest rows and east to the last egress columns, and the height
# at its bottom that keeps no row (floorplan.tcl, run G5)
set junction_box {190.0 81.0 330.0 121.0}
set junction_plain 12.0

set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_chains 8
set scan_enable scan_en

# Clock tree and hold. The margin covers the few ps by which hold inside a
# partition reads worse in flat timing than alone. The SRAM inputs need 50 ps
# of hold, which takes about four buffers each.
set hold_margin 6
set hold_buffer_percent 40

# Slew repair buffers every wire longer than 260 um. The estimate
# understates long wires (extracted wire capacitance 1.20 times the
# estimate at the median on nets over 10 fF, far slews twice its figure,
# run T18), and a parity link mux drove 300 um of link to a bank pin
# unbuffered, with 445 ps of slew and 359 ps of wire delay after
# extraction.
set repair_design_args {-max_wire_length 260}

# Wire figures of every estimate before extraction: the platform's, with
# signal capacitance a quarter higher and clock wires at M5's figure with a
# quarter more capacitance, as measured against the extraction of run T19
# (rc.tcl gives the figures and their measurement)
set rc_script [file join [file dirname [file normalize [info script]]] rc.tcl]
set signal_cap_scale 1.25
set clock_layer M5
set clock_cap_scale 1.25

# Routing, repair rounds on the routed design, and fill. With 0.15 of every
# layer held back, global routing needed 34 extra passes and detoured the
# links until setup read -1,293 ps (run T14). With 0.08 it converged in 7
# passes on 6% less wire, at -251.6 ps before repair (run T15).
set route_adjustment 0.08

# Repair rounds against the global route before the detailed route, each
# a global route of the whole top (about 5 minutes) and a repair
set route_repair_rounds 3

# One detailed route of 32 passes. Run T21's routing of the whole top took
# 2 h 45 min at 12 threads for them, and run T6 held 3 to 7 violations from
# its 41st pass, with over 20 minutes on one tile in one thread.
set route_passes 32

# The repair on the routed top is in eco.tcl alone
set eco_scripts {}

# Fill with every flavour, because a gap takes the implant of its neighbours
set fill_cells {FILLER_ASAP7_75t FILLERxp5_ASAP7_75t DECAPx1_ASAP7_75t DECAPx2_ASAP7_75t DECAPx4_ASAP7_75t
  DECAPx6_ASAP7_75t DECAPx10_ASAP7_75t}
