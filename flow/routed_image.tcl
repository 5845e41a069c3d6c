# Picture of the routed layout

source flow/settings.tcl

# Read the views and the routed design
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt $layout_vts {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_list [open $::env(MACRO_LIST)]
foreach line [split [read $macro_list] "\n"] {
  if {![regexp {^\s*(#|$)} $line]} {
    read_lef [lindex $line 1]
  }
}
close $macro_list
read_def $::env(IMAGE_DEF)

# Drop the supply wires from this copy, since they cover the signal wires
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width $image_width $::env(IMAGE_PNG)
puts "image: written $::env(IMAGE_PNG)"
