# Hold paths padded by hold cells in function mode

source flow/settings.tcl
if {![info exists ::env(VIEW_CORNER)] || $::env(VIEW_CORNER) eq ""} {
  error "hold_cause: VIEW_CORNER must name one corner"
}
source flow/read_corners.tcl

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
read_sdc constraints/$::env(TOP)_func.sdc
source flow/layer_rc.tcl
read_spef -corner $corner $::env(REPORT_SPEF)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Find the sinks of every hold cell
# A chain is followed through further hold cells to the first other pins, as the closure report
# does when it counts the cells, so that the two counts agree.
set hold_cells {}
set cell_sinks [dict create]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_cells $inst
  }
}
foreach inst $hold_cells {
  set sinks {}
  set frontier [list $inst]
  while {[llength $frontier]} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[string match hold* [[$load getInst] getName]]} {
          lappend frontier [$load getInst]
        } else {
          lappend sinks [list [$load getMTerm] $load]
        }
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        lappend sinks [list port $bterm]
      }
    }
  }
  dict set cell_sinks [$inst getName] $sinks
}

# Sort the cells by the pins they reach and gather the function sinks
# Only scan inputs count as shift sinks, and every other pin, output ports included, is timed in function.
set kind_counts [dict create func 0 both 0 shift 0]
set sink_cells [dict create]
foreach name [dict keys $cell_sinks] {
  set scan 0
  set data {}
  foreach sink [dict get $cell_sinks $name] {
    lassign $sink mterm object
    if {$mterm ne "port" && [$mterm getName] eq "SI"} {
      set scan 1
    } elseif {$mterm eq "port"} {
      lappend data [sta::get_port_pin [get_ports [$object getName]]]
    } else {
      lappend data [sta::db_to_sta_pin $object]
    }
  }
  set kind [expr {$scan && [llength $data] ? "both" : ($scan ? "shift" : "func")}]
  dict incr kind_counts $kind
  if {$kind eq "shift"} {
    continue
  }
  if {[llength $data] == 0} {
    error "hold_cause: hold cell $name reaches no pin"
  }
  foreach pin $data {
    dict lappend sink_cells $pin $name
  }
}
puts "hold_cause: [llength $hold_cells] hold cells, [dict get $kind_counts func] function,\
  [dict get $kind_counts both] both, [dict get $kind_counts shift] shift, [dict size $sink_cells] function sinks"

# Find the endpoint behind each function sink
# A sink on logic is followed to the endpoint of its worst hold path, which is the path that
# the repair padded. A sink that no hold check reaches is kept under its own name.
set endpoint_sinks [dict create]
set endpoint_cells [dict create]
set untimed {}
dict for {pin names} $sink_cells {
  set path_end [lindex [find_timing_paths -through $pin -path_delay min -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    set key [get_full_name $pin]
    lappend untimed $key
  } else {
    set key [get_full_name [get_property $path_end endpoint]]
  }
  dict lappend endpoint_sinks $key $pin
  foreach name $names {
    dict set endpoint_cells $key $name 1
  }
}

# Name the kind of a pin at either end of a path
proc pin_kind {pin role} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return [expr {$role eq "end" ? "output_port" : "input_port"}]
  }
  set master [get_property [get_property [get_property $pin instance] liberty_cell] name]
  if {[string match fakeram* $master] || [string match fakeregfile* $master]} {
    return [expr {$role eq "end" ? "macro_input" : "macro_output"}]
  }
  if {[string match ICG* $master]} {
    return [expr {$role eq "end" ? "clock_gate_enable" : "clock_gate"}]
  }
  return [expr {$role eq "end" ? "register_data" : "register"}]
}

# List the drivers of a clock path from the clock port to the leaf, and the clock gate on it
# The pins of a path run from its end back to the clock port, so the outputs are read in reverse.
proc clock_drivers {pins} {
  set drivers {}
  set gate -
  foreach pin $pins {
    if {[sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_property $pin instance]
    set drivers [linsert $drivers 0 [get_full_name $inst]]
    if {[string match ICG* [get_property [get_property $inst liberty_cell] name]]} {
      set gate [get_full_name $inst]
    }
  }
  return [list $drivers $gate]
}

# Time the worst padded hold path into each endpoint
set rows {}
set picoseconds 1e12
dict for {key pins} $endpoint_sinks {
  set names [lsort [dict keys [dict get $endpoint_cells $key]]]
  if {$key in $untimed} {
    lappend rows [list $key untimed {*}[lrepeat 21 -] [llength $names] [join $names ,]]
    continue
  }
  set path_end [lindex [find_timing_paths -through $pins -path_delay min -group_path_count 1 -sort_by_slack] 0]
  set endpoint [get_property $path_end endpoint]
  set startpoint [get_property $path_end startpoint]
  set points [get_property $path_end points]
  set arrival [get_property [lindex $points end] arrival]
  set slack [get_property $path_end slack]
  set margin [expr {[$path_end margin] * $picoseconds}]
  set crpr [expr {0.0 - [$path_end check_crpr] * $picoseconds}]
  set capture [expr {[$path_end target_clk_arrival] * $picoseconds}]
  set required [expr {[$path_end data_required_time] * $picoseconds}]
  set uncertainty [expr {$required - $capture - $margin + $crpr}]

  # Split the launch clock path from the data path
  # Every register and macro of the block takes the rising edge. The late launch and early capture
  # arrivals are kept beside those of the check, so that the derates can be told from the tree.
  set path_pins [[$path_end path] pins]
  set start_index [lsearch -exact $path_pins $startpoint]
  set launch_pins [lrange $path_pins [expr {$start_index + 1}] end]
  if {[llength $launch_pins]} {
    set launch [get_property [lindex $launch_pins 0] arrival_min_rise]
    set launch_late [format %.2f [get_property [lindex $launch_pins 0] arrival_max_rise]]
  } else {
    set launch [get_property [lindex $points 0] arrival]
    set launch_late -
  }

  # Add up the hold cells on the data path with the wires into them
  # Taking this sum off the slack leaves out that the driver would then see the sink's own load.
  set cell_delay 0.0
  set path_cells 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    if {$previous ne "" && ![sta::Pin_is_top_level_port $pin]
        && [string match hold* [get_full_name [get_property $pin instance]]]} {
      set cell_delay [expr {$cell_delay + [get_property $point arrival] - $previous}]
      if {[get_property $pin direction] eq "output"} {
        incr path_cells
      }
    }
    set previous [get_property $point arrival]
  }

  # Compare the launch and capture clock paths
  lassign [clock_drivers $launch_pins] launch_drivers launch_gate
  set capture_drivers {}
  set capture_gate -
  set capture_early -
  set target_path [$path_end target_clk_path]
  if {$target_path ne "NULL" && $target_path ne ""} {
    set capture_pins [$target_path pins]
    lassign [clock_drivers $capture_pins] capture_drivers capture_gate
    if {[llength $capture_drivers]} {
      set capture_early [format %.2f [get_property [lindex $capture_pins 0] arrival_min_rise]]
    }
  }
  if {[llength $launch_drivers] == 0 || [llength $capture_drivers] == 0} {
    set relation port
    set common 0
    set part_at -
  } else {
    set common 0
    while {$common < [llength $launch_drivers] && $common < [llength $capture_drivers]
           && [lindex $launch_drivers $common] eq [lindex $capture_drivers $common]} {
      incr common
    }
    set part_at [expr {$common ? [lindex $launch_drivers [expr {$common - 1}]] : "-"}]
    set relation [expr {[lindex $launch_drivers end] eq [lindex $capture_drivers end] ? "same_leaf" : "branches"}]
  }
  set launch_leaf [expr {[llength $launch_drivers] ? [lindex $launch_drivers end] : "-"}]
  set capture_leaf [expr {[llength $capture_drivers] ? [lindex $capture_drivers end] : "-"}]

  lappend rows [list [get_full_name $endpoint] [pin_kind $endpoint end] \
    [get_full_name $startpoint] [pin_kind $startpoint start] \
    [format %.2f $launch] [format %.2f $capture] $launch_late $capture_early [format %.2f $crpr] \
    [format %.2f $margin] [format %.2f $uncertainty] [format %.2f [expr {$arrival - $launch}]] [format %.2f $cell_delay] \
    [format %.2f $slack] [format %.2f [expr {$slack - $cell_delay}]] $path_cells \
    $relation $common [llength $launch_drivers] [llength $capture_drivers] $part_at \
    $launch_leaf/$capture_leaf $launch_gate/$capture_gate \
    [llength $names] [join $names ,]]
}

# Write one line for each padded endpoint
set columns {endpoint endpoint_kind startpoint startpoint_kind launch_ps capture_ps launch_late_ps
  capture_early_ps crpr_ps hold_ps uncertainty_ps data_ps cells_ps slack_ps slack_without_cells_ps path_cells
  relation common_depth launch_depth capture_depth parted_at leaves gates cell_count cells}
set report [open $report_dir/hold_cause_endpoints.rpt w]
puts $report "# generated by flow/hold_cause.tcl from $::env(FINAL_DB) and $::env(REPORT_SPEF), mode func, corner $corner"
puts $report "# hold_cells [llength $hold_cells] func [dict get $kind_counts func] both [dict get $kind_counts both]\
  shift [dict get $kind_counts shift] endpoints [llength $rows] untimed [llength $untimed]"
puts $report "# [join $columns { }]"
foreach row [lsort -index 0 $rows] {
  puts $report [join $row { }]
}
close $report
puts "hold_cause: [llength $rows] padded endpoints, [llength $untimed] untimed sinks, written to $report_dir/hold_cause_endpoints.rpt"
