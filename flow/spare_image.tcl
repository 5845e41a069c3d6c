# Picture of the spare cell groups

source flow/settings.tcl

# Read the views and the final layout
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
set block [ord::get_db_block]

# Drop every wire, so that the macros and pins show
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Find the box of each spare group
set units [expr {double([$block getDbUnitsPerMicron])}]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}_(g\\d+)_" [$inst getName] -> group]} {
    set box [$inst getBBox]
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] x_low y_low x_high y_high
    } else {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
    }
    dict set groups $group [list [expr {min($x_low, [$box xMin])}] [expr {min($y_low, [$box yMin])}] \
      [expr {max($x_high, [$box xMax])}] [expr {max($y_high, [$box yMax])}]]
  }
}

# Draw the die alone, and write each group as a rectangle of the picture, 2 um larger than its cells
set die [$block getDieArea]
set die_width [expr {[$die dx] / $units}]
set die_height [expr {[$die dy] / $units}]
save_image -area [list 0 0 $die_width $die_height] -width $image_width $::env(IMAGE_PNG)
set scale [expr {$image_width / $die_width}]
set draw [open $::env(IMAGE_MARKS) w]
dict for {group box} $groups {
  lassign $box x_low y_low x_high y_high
  puts $draw [format "rectangle %.0f,%.0f %.0f,%.0f" [expr {($x_low / $units - 2.0) * $scale}] \
    [expr {($die_height - $y_high / $units - 2.0) * $scale}] [expr {($x_high / $units + 2.0) * $scale}] \
    [expr {($die_height - $y_low / $units + 2.0) * $scale}]]
}
close $draw
puts "image: written $::env(IMAGE_PNG) and [dict size $groups] spare groups in $::env(IMAGE_MARKS)"
