# SLVT share check on a swapped bank

# Run from the project's root:
#   openroad -exit -no_splash tests/cases/slvt_share_swapped.tcl

set database build/rpu_bank/3_place.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set scratch build/checks/slvt_share
file mkdir $scratch

# Swap every RVT and LVT cell with an SLVT twin to SLVT, a share far over the limit
read_db $database
set db [ord::get_db]
set swapped 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $name match base vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$vt ne "SL" && $twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
write_db $scratch/swapped.odb
puts "Check: $swapped of $cells cells swapped to SLVT in $scratch/swapped.odb"

# The check must fail on that level and on the total
set ::env(DATABASES) $scratch/swapped.odb
set status [catch {exec openroad -exit -no_splash scripts/slvt_share.tcl 2>@1} output]
puts $output
set level_failed [regexp -line {^FAIL rpu_bank: \d+ SLVT of} $output]
set total_failed [regexp -line {^FAIL total } $output]

if {$status != 0 && $level_failed && $total_failed} {
  puts "PASS slvt_share_swapped: the check fails on a bank swapped to SLVT"
} else {
  puts "FAIL slvt_share_swapped: level $level_failed, total $total_failed, exit status $status"
  exit 1
}
