# RTL file list of one block

# Return the package files and the files of every module below top, found in
# the folders in order. The files below a black box are listed too, because
# the front end elaborates a black box's body before it drops it.
proc block_rtl_files {top folders} {
  set defined {}
  set packages {}
  foreach folder $folders {
    foreach file [lsort [glob -nocomplain -directory $folder *.sv]] {
      set handle [open $file]
      set text [read $handle]
      close $handle
      foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
        if {![dict exists $defined $name]} {
          dict set defined $name [list $file $text]
        }
      }
      if {[regexp -line {^\s*package\s+\w+} $text]} {
        lappend packages $file
      }
    }
  }

  set files $packages
  set pending [list $top]
  set seen {}
  while {[llength $pending] > 0} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $name] || ![dict exists $defined $name]} {
      continue
    }
    dict set seen $name 1
    lassign [dict get $defined $name] file text
    if {$file ni $files} {
      lappend files $file
    }

    # Instances look like "name u_x (" or "name #(", at the start of a line
    foreach {match child} [regexp -all -inline -line {^\s*(\w+)\s+(?:#\s*\(|\w+\s*\()} $text] {
      if {[dict exists $defined $child] && ![dict exists $seen $child]} {
        lappend pending $child
      }
    }
  }
  return $files
}

# From make: tclsh rtl_files.tcl TOP "FOLDERS"
if {[info exists argv0] && [file tail $argv0] eq "rtl_files.tcl"} {
  lassign $argv top folders
  puts [join [block_rtl_files $top $folders] " "]
}
