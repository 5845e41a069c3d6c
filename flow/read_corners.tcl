# Libraries of the layout at both corners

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

# Pick the corners of this session
set corner_libs [dict create slow $::env(LAYOUT_LIBS) fast $::env(FAST_LIBS)]
if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) ne ""} {
  set corner_libs [dict filter $corner_libs key $::env(VIEW_CORNER)]
  if {[dict size $corner_libs] != 1} {
    error "read_corners: no corner named $::env(VIEW_CORNER)"
  }
}
define_corners {*}[dict keys $corner_libs]

# Read the cells of each corner, macros last
# The macros have only a typical view, so it serves both corners under the derates of the constraints.
dict for {corner libs} $corner_libs {
  foreach lib [concat $libs $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
