# Synthesis

yosys -import
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set output_dir $::env(OUTPUT_DIR)
set report_dir $output_dir/reports
file mkdir $report_dir

# Liberty copies, unpacked at run time under the build folder
set kit_copies $::env(KIT_DIR)
set cell_libs {}
foreach vt $vt_list {
  foreach lib [kit_cell_libs $vt slow] {
    lappend cell_libs $kit_copies/[regsub {\.gz$} [file tail $lib] {}]
  }
}
set flop_lib [lsearch -inline -glob $cell_libs *SEQ_[lindex $vt_list 0]_*]

# Read cells and macros as black boxes
foreach lib $cell_libs {
  read_liberty -lib $lib
}
foreach macro $macros {
  read_liberty -lib [kit_macro_lib $macro]
}

# The front end elaborates the bodies of black boxes too, with their macros
if {[info exists box_macros]} {
  foreach macro $box_macros {
    read_liberty -lib [kit_macro_lib $macro]
  }
}

# Read the RTL
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions]
foreach box $black_boxes {
  lappend slang_args --blackboxed-module $box
}
puts "Reading [llength $::env(RTL_FILES)] RTL files for $design"
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Keep the clock gates that the RTL instantiates
setattr -set keep 1 t:ICG*

# Keep apart the copies of a register that the RTL names *_copy, each of
# which drives its own loads; generic synthesis merges equal registers
yosys proc
setattr -set keep 1 w:*_copy {%ci1:+$dff[Q]} {t:$dff} %i

# Generic synthesis, without ABC and without the kit's adder map
synth -top $design -flatten -noabc

# Name each flop after the register that it holds
yosys rename -wire -suffix _reg t:\$_*DFF*
opt_clean

# Map flops to the one flop that has a scan twin
set flop_dont_use {}
foreach cell {DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQNx1* SDF* ICG* DHL* DLL*} {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$flop_dont_use
opt

# Map logic for delay at the clock period
set constraints $output_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load"
close $handle
set abc_args {}
foreach lib $cell_libs {
  lappend abc_args -liberty $lib
}
foreach cell $dont_use {
  lappend abc_args -dont_use $cell
}
abc {*}$abc_args -constr $constraints -D $abc_period

# Clean up nets and constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $abc_driver A Y
opt_clean -purge

# Check and count
tee -o $report_dir/synth_check.txt check -assert -mapped
set stat_args {}
foreach lib $cell_libs {
  lappend stat_args -liberty $lib
}
foreach macro $macros {
  lappend stat_args -liberty [kit_macro_lib $macro]
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $output_dir/1_synth.v

# The front end hands the genvars of a black box's body to its instances as
# parameters, which the black box does not have. Drop them from the netlist.
if {[llength $black_boxes] > 0} {
  set handle [open $output_dir/1_synth.v]
  set netlist [read $handle]
  close $handle
  foreach box $black_boxes {
    regsub -all "(\n  $box) #\\(\n(?:    \\.\[^\n\]*\n)*  \\)" $netlist {\1} netlist
  }
  set handle [open $output_dir/1_synth.v w]
  puts -nonewline $handle $netlist
  close $handle
}
