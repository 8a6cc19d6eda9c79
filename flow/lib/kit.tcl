# ASAP7 kit files

set platform_dir /opt/orfs/flow/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# Corner names as the Liberty files end
set corner_tags {slow SS typical TT fast FF}

# Vt tags as the cell names end
set vt_tags {LVT L RVT R SLVT SL}

# Standard cell LEF of one Vt flavour
proc kit_cell_lef {vt} {
  global lef_dir vt_tags
  set tag [dict get $vt_tags $vt]
  return $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Standard cell Liberty files of one Vt flavour at one corner
proc kit_cell_libs {vt corner} {
  global lib_dir corner_tags
  set process [dict get $corner_tags $corner]
  set libs {}
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    lappend libs $lib_dir/asap7sc7p5t_[format $group $vt $process]
  }
  return $libs
}

# Standard cell GDS of one Vt flavour
proc kit_cell_gds {vt} {
  global platform_dir vt_tags
  set tag [dict get $vt_tags $vt]
  return $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}

# Macro views, typical Liberty only
proc kit_macro_lef {name} {
  global lef_dir
  return $lef_dir/$name.lef
}

proc kit_macro_lib {name} {
  global lib_dir
  return $lib_dir/$name.lib
}

# Parasitics of the placed design
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set klayout_tech $platform_dir/KLayout/asap7.lyt
set klayout_layers $platform_dir/KLayout/asap7.lyp
set rcx_rules $platform_dir/rcx_patterns.rules
