# Libraries of the layout

set platform_dir $::env(PLATFORM_DIR)

# Read the technology and cell views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $layout_vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Read the macro views of the release
set macro_libs {}
set macro_list [open $::env(MACRO_LIST)]
foreach line [split [read $macro_list] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  read_lef [lindex $line 1]
  lappend macro_libs [lindex $line 2]
}
close $macro_list

# Read the slow corner, macros last
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
