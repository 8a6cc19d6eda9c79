# Timing model merge

# Join timing models of one cell, written at the given input transitions,
# into one Liberty file whose setup and hold values are tables over the
# constrained pin's transition. Each value gets its correction added, from
# a list by transition under the key {pin max|min rise|fall}. The models must
# differ in those values alone, so an input-to-output arc or any other
# difference stops the merge.
proc merge_timing_models {transitions models corrections merged} {
  if {[llength $transitions] != [llength $models] || [llength $models] < 2} {
    error "merge_timing_models: [llength $models] models for [llength $transitions] transitions"
  }

  # Read the models
  set texts {}
  foreach model $models {
    set handle [open $model]
    lappend texts [split [read $handle] \n]
    close $handle
  }
  set base [lindex $texts 0]
  foreach model $models text $texts {
    if {[llength $text] != [llength $base]} {
      error "merge_timing_models: $model has [llength $text] lines, [lindex $models 0] has [llength $base]"
    }
  }

  set index [join [lmap transition $transitions {format %.5f $transition}] ", "]
  set template transition_template
  set output {}
  set tables 0
  set template_written 0
  set pin ""
  set timing_type ""
  for {set line_number 0} {$line_number < [llength $base]} {incr line_number} {
    set line [lindex $base $line_number]

    # Add the template ahead of the first library-level group
    if {!$template_written && [regexp {^\s*(lu_table_template|type|cell)\s*\(} $line]} {
      lappend output "  lu_table_template($template) \{" \
        "    variable_1 : constrained_pin_transition;" \
        "    index_1(\"$index\");" "  \}"
      set template_written 1
    }

    # Follow the pin and the check that a value belongs to
    regexp {^\s*pin\("([^"]+)"\)} $line match pin
    regexp {^\s*timing_type\s*:\s*(\w+);} $line match timing_type

    # Turn a scalar check value into a table
    if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line match indent edge]} {
      if {$timing_type ni {setup_rising hold_rising}} {
        error "merge_timing_models: $timing_type value of pin $pin at line [expr {$line_number + 1}]"
      }
      set side [dict get {setup_rising max hold_rising min} $timing_type]
      set key [list $pin $side $edge]
      if {![dict exists $corrections $key] || [llength [dict get $corrections $key]] != [llength $models]} {
        error "merge_timing_models: no [llength $models] corrections for the $edge $timing_type value of pin $pin\
          at line [expr {$line_number + 1}]"
      }
      incr line_number
      set values {}
      foreach model $models text $texts correction [dict get $corrections $key] {
        set value_line [lindex $text $line_number]
        if {![regexp {^\s*values\("([-+0-9.eE]+)"\);$} $value_line match value]} {
          error "merge_timing_models: $model line [expr {$line_number + 1}] is not a scalar value: $value_line"
        }
        lappend values [format %.5f [expr {$value + $correction}]]
      }
      lappend output "$indent${edge}_constraint($template) \{" \
        "$indent  index_1(\"$index\");" \
        "$indent  values(\"[join $values ", "]\");"
      incr tables
      continue
    }

    # Check that every other line is the same in every model
    foreach model $models text $texts {
      if {[lindex $text $line_number] ne $line} {
        error "merge_timing_models: $model differs from [lindex $models 0] outside the setup and hold values\
          at line [expr {$line_number + 1}]: [string trim [lindex $text $line_number]]"
      }
    }
    lappend output $line
  }
  if {!$template_written || $tables == 0} {
    error "merge_timing_models: no library group or no setup and hold value in [lindex $models 0]"
  }

  # Write the merged view
  set handle [open $merged w]
  puts -nonewline $handle [join $output \n]
  close $handle
  puts "Views: $merged, $tables setup and hold tables over $transitions ps"
}
