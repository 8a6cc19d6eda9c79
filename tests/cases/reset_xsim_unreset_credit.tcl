# Reset X check on a credit counter without reset

# Run from the project's root:
#   tclsh tests/cases/reset_xsim_unreset_credit.tcl

# Run the check on the RTL, with the given files replaced
proc reset_check {args} {
  set status [catch {exec scripts/reset_xsim.sh rtl {*}$args 2>@1} output]
  puts [join [lsearch -all -inline -regexp [split $output "\n"] {^(PASS|FAIL|Reset X check: (PASS|FAIL))}] "\n"]
  return [list $status $output]
}

# The RTL as written
puts "Check: reset X check on the RTL"
lassign [reset_check] status output
set before [expr {[regexp -all -line {^FAIL \S+_credit } $output] == 0}]

# The ingress credits must now be unknown after reset
puts "Check: reset X check with tests/cases/reset_xsim_unreset_credit.sv"
lassign [reset_check rtl/rpu_credit_return.sv=tests/cases/reset_xsim_unreset_credit.sv] status output
set after [regexp -all -line {^FAIL (cmd|dat_new|dat_old|par)_credit } $output]

if {$before && $after == 4 && $status != 0} {
  puts "PASS reset_xsim_unreset_credit: the check fails on the four ingress credits"
} else {
  puts "FAIL reset_xsim_unreset_credit: credits known before $before, credits unknown after $after of 4, exit status $status"
  exit 1
}
