# Liberty copies for Yosys

# Yosys and ABC read plain Liberty, so the kit's packed files are unpacked
# under the build folder, never into the repository.
source [file dirname [info script]]/kit.tcl
set target [lindex $argv 0]
file mkdir $target
foreach vt {LVT RVT SLVT} {
  foreach corner {slow typical fast} {
    foreach lib [kit_cell_libs $vt $corner] {
      set copy $target/[regsub {\.gz$} [file tail $lib] {}]
      if {[string match *.gz $lib]} {
        exec gunzip -c $lib > $copy
      } else {
        file copy -force $lib $copy
      }
    }
  }
}
puts "Unpacked Liberty into $target"
