# Bump columns of the top

# The columns stand an eighth of the bank pitch apart, so that one falls on
# the centre line of every bank, and each column holds three M9 pairs. The
# pitch comes from the placed banks, because the bank's outline follows its
# sizing (149.47 um in run F5, 154.44 um in run F9).
set bank_origins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "rpu_bank" && [$inst getOrient] eq "R0"} {
    lappend bank_origins [ord::dbu_to_microns [[$inst getBBox] xMin]]
  }
}
set bank_origins [lsort -real $bank_origins]
if {[llength $bank_origins] < 2} {
  error "Bump columns: [llength $bank_origins] banks in the row, no pitch to take"
}
set bank_pitch [expr {[lindex $bank_origins 1] - [lindex $bank_origins 0]}]
for {set index 2} {$index < [llength $bank_origins]} {incr index} {
  set step [expr {[lindex $bank_origins $index] - [lindex $bank_origins [expr {$index - 1}]]}]
  if {abs($step - $bank_pitch) > 0.01} {
    error "Bump columns: the banks stand [format %.3f $bank_pitch] and [format %.3f $step] um apart"
  }
}
set bump_column_pitch [expr {$bank_pitch / 8}]
set m9_pitch [expr {$bump_column_pitch / 3}]
set column_origin [expr {[lindex $bank_origins 0] + [ord::dbu_to_microns [[[ord::get_db] findMaster rpu_bank] getWidth]] / 2}]
