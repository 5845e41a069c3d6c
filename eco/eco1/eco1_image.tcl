# Pictures of the cells of ECO 1 and their wires

source flow/settings.tcl

# Read the views and the final layout of ECO 1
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

# Keep only the wires of the nets that reach a new cell
set eco_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set eco_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  } elseif {![dict exists $eco_nets [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Frame each group of new cells with a margin
set margin 6.0
foreach {group pattern} {boundary {eco1_column_* eco1_boundary_*} revision {eco1_address_* eco1_id_* eco1_rdata_*}} {
  set boxes {}
  foreach inst [$block getInsts] {
    foreach glob $pattern {
      if {[string match $glob [$inst getName]]} {
        lappend boxes [$inst getBBox]
      }
    }
  }
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set x_low [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / $units - $margin}]
  set y_low [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / $units - $margin}]
  set x_high [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / $units + $margin}]
  set y_high [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / $units + $margin}]
  save_image -area [list $x_low $y_low $x_high $y_high] -width 700 $::env(IMAGE_DIR)/eco1_$group.png
  puts "image: written $::env(IMAGE_DIR)/eco1_$group.png"
}
