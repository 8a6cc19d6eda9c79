# View merge on models that differ outside their checks

# Run from the project's root:
#   tclsh tests/cases/merge_models_bad_model.tcl

source flow/lib/merge_models.tcl
set scratch build/checks/merge_models
file mkdir $scratch

# Write a model of one input pin with a setup value and a clock-to-output delay
proc write_model {file setup delay} {
  set handle [open $file w]
  puts $handle "library(part) \{
  cell(part) \{
    pin(\"d\") \{
      direction : input;
      timing() \{
        related_pin : \"clk\";
        timing_type : setup_rising;
        rise_constraint(scalar) \{
          values(\"$setup\");
        \}
        fall_constraint(scalar) \{
          values(\"$setup\");
        \}
      \}
    \}
    pin(\"q\") \{
      direction : output;
      intrinsic : $delay;
    \}
  \}
\}"
  close $handle
}

# A good pair merges into tables with the corrections added
write_model $scratch/model_0.lib 10.0 50.0
write_model $scratch/model_100.lib 30.0 50.0
set corrections {}
foreach edge {rise fall} {
  dict set corrections [list d max $edge] {1.0 2.0}
}
merge_timing_models {0 100} [list $scratch/model_0.lib $scratch/model_100.lib] $corrections $scratch/merged.lib
set handle [open $scratch/merged.lib]
set text [read $handle]
close $handle
if {![string match {*values("11.00000, 32.00000")*} $text]} {
  puts "FAIL the good pair did not merge into the expected table"
  exit 1
}
puts "Check: the good pair merged into a table"

# A pair whose clock-to-output delay differs must stop the merge
write_model $scratch/model_100.lib 30.0 60.0
if {[catch {merge_timing_models {0 100} [list $scratch/model_0.lib $scratch/model_100.lib] $corrections \
    $scratch/bad.lib} message]} {
  puts "Check: the merge stopped as it must: $message"
  exit 0
}
puts "FAIL the merge accepted models that differ outside their checks"
exit 1
