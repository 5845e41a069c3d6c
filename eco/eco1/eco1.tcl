# ECO 1 on the routed block of release 1.1

source flow/settings.tcl
source flow/read_corners.tcl
source flow/layout_checks.tcl

read_db $::env(ECO1_BASE_DB)
set block [ord::get_db_block]
set tech_db [ord::get_db]
set report_dir $::env(ECO1_REPORT_DIR)
file mkdir $report_dir
set change_log [open $report_dir/changes.rpt w]

# Take up the routed block's global routes, so that only the changed nets are routed again
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source flow/layer_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

set eco_name eco1
source flow/eco_query.tcl

# Add a cell and connect its pins, given as pin and net pairs
set new_cells {}
set touched_nets [dict create]

proc add_cell {name master pins} {
  global block tech_db new_cells touched_nets
  set lib_master [$tech_db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco1: no cell $master"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    dict set touched_nets [$net getName] $net
  }
  lappend new_cells $inst
  note "added $name $master: [join [lmap {pin net} $pins {string cat $pin = [$net getName]}] {, }]"
  return $inst
}

# Find the cluster output registers: the record's seed column and the valid flag
set column_nets {}
set column_complement_nets {}
foreach bit {114 115 116 117} {
  lassign [port_register "cl_data\[$bit\]"] register value complement
  if {![string match "u_cluster_out.record_data*$bit*" [$register getName]]} {
    error "eco1: cl_data\[$bit\] comes from [$register getName]"
  }
  lappend column_nets $value
  lappend column_complement_nets $complement
  note "seed column bit $bit: [$register getName], value [$value getName], complement [$complement getName]"
}
lassign [port_register cl_valid] valid_register valid_net
note "valid: [$valid_register getName], value [$valid_net getName]"

# Find the cell that drives cl_data[126], which is tied low in release 1.1
set boundary_port_net [[$block findBTerm "cl_data\[126\]"] getNet]
set boundary_buffer [[net_driver $boundary_port_net] getInst]
set tie_net [single_input $boundary_buffer]
set tie_cell [[net_driver $tie_net] getInst]
if {![regexp {^TIELO} [[$tie_cell getMaster] getName]]} {
  error "eco1: cl_data\[126\] is driven through [$boundary_buffer getName] from [$tie_cell getName], not from a tie cell"
}
note "cl_data\[126\]: buffer [$boundary_buffer getName], tied low by [$tie_cell getName] on [$tie_net getName]"

# Flag a record whose seed column is 0 or 15 while cl_valid is high
set column_high [add_net eco1_column_15]
set column_low [add_net eco1_column_0]
set boundary [add_net eco1_boundary]
add_cell eco1_column_15_and AND4x1_ASAP7_75t_R [list A [lindex $column_nets 0] B [lindex $column_nets 1] \
  C [lindex $column_nets 2] D [lindex $column_nets 3] Y $column_high]
add_cell eco1_column_0_and AND4x1_ASAP7_75t_R [list A [lindex $column_complement_nets 0] \
  B [lindex $column_complement_nets 1] C [lindex $column_complement_nets 2] D [lindex $column_complement_nets 3] \
  Y $column_low]
add_cell eco1_boundary_gate OA21x2_ASAP7_75t_R [list A1 $column_high A2 $column_low B $valid_net Y $boundary]
move_pin $boundary_buffer A $boundary

# Find the APB read-data register of ID bit 28 and the signals of a register read
lassign [port_register "apb_rdata\[28\]"] rdata_register
if {![string match "u_apb_regs.apb_rdata*28*" [$rdata_register getName]]} {
  error "eco1: apb_rdata\[28\] comes from [$rdata_register getName]"
}
set rdata_next [pin_net $rdata_register D]
note "ID bit 28: [$rdata_register getName], next value [$rdata_next getName]"
set address_nets {}
for {set bit 2} {$bit <= 11} {incr bit} {
  lappend address_nets [port_input_net "apb_addr\[$bit\]"]
}
set write_net [port_input_net apb_write]
set select_net [port_input_net apb_sel]
set ready_register [find_inst {^u_apb_regs\.ready\$}]
set busy_register [find_inst {^u_apb_regs\.counter_busy\$}]
set not_ready_net [pin_net $ready_register QN]
set not_busy_net [pin_net $busy_register QN]
note "read launch: select [$select_net getName], write [$write_net getName],\
  not ready [$not_ready_net getName], not busy [$not_busy_net getName]"

# The APB reset is the second synchronizer stage, bypassed in test mode: its QN feeds one
# gate besides the scan chain, whose output is the reset, high while asserted
set reset_stage [find_inst {^u_reset_sync_pclk\.stages\\\[1\\\]\$}]
set reset_gates {}
foreach iterm [[pin_net $reset_stage QN] getITerms] {
  if {[$iterm isInputSignal] && ![regexp {^SDF|^DFF} [[[$iterm getInst] getMaster] getName]]} {
    lappend reset_gates [$iterm getInst]
  }
}
if {[llength $reset_gates] != 1} {
  error "eco1: the APB reset stage feeds [llength $reset_gates] gates"
}
set reset_net [pin_net [lindex $reset_gates 0] Y]
note "APB reset, high while asserted: [$reset_net getName] from [[lindex $reset_gates 0] getName]"

# Load revision 1 into bit 28 at a read of ID: an access launched at word address 0,
# not a write, not in reset, and not waiting on a counter
set address_low [add_net eco1_address_2_5]
set address_mid [add_net eco1_address_6_9]
set address_high [add_net eco1_address_10_11]
set id_address [add_net eco1_id_address]
set id_read [add_net eco1_id_read]
set rdata_next_new [add_net eco1_rdata_28_next]
add_cell eco1_address_2_5_or OR4x1_ASAP7_75t_R [list A [lindex $address_nets 0] B [lindex $address_nets 1] \
  C [lindex $address_nets 2] D [lindex $address_nets 3] Y $address_low]
add_cell eco1_address_6_9_or OR4x1_ASAP7_75t_R [list A [lindex $address_nets 4] B [lindex $address_nets 5] \
  C [lindex $address_nets 6] D [lindex $address_nets 7] Y $address_mid]
add_cell eco1_address_10_11_or OR4x1_ASAP7_75t_R [list A [lindex $address_nets 8] B [lindex $address_nets 9] \
  C $write_net D $reset_net Y $address_high]
add_cell eco1_id_address_nor NOR3x1_ASAP7_75t_R [list A $address_low B $address_mid C $address_high Y $id_address]
add_cell eco1_id_read_and AND4x1_ASAP7_75t_R [list A $id_address B $select_net C $not_ready_net \
  D $not_busy_net Y $id_read]
add_cell eco1_rdata_28_or OR2x2_ASAP7_75t_R [list A $rdata_next B $id_read Y $rdata_next_new]
move_pin $rdata_register D $rdata_next_new

# Aim each new cell at the mean place of the cells it connects, new ones included
proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set targets [dict create]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[lsearch -exact $new_cells $other_inst] >= 0} {
          if {![dict exists $targets [$other_inst getName]]} {
            continue
          }
          lassign [dict get $targets [$other_inst getName]] x y
        } else {
          lassign [cell_center $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    dict set targets [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}

# Index the fillers of the rows around the targets
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set window 20000
set x_low 1e12
set x_high -1e12
set y_low 1e12
set y_high -1e12
dict for {name target} $targets {
  lassign $target x y
  set x_low [expr {min($x_low, $x - $window)}]
  set x_high [expr {max($x_high, $x + $window)}]
  set y_low [expr {min($y_low, $y - $window)}]
  set y_high [expr {max($y_high, $y + $window)}]
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $x_low || [$box xMin] > $x_high || [$box yMax] < $y_low || [$box yMin] > $y_high} {
    continue
  }
  dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# Place each cell on the free sites nearest its target, taking out the fillers there and
# filling what they leave over
set removed_fillers {}
set added_fillers {}
set filler_count 0
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] target_x target_y
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost 1e12
  dict for {row_y row_fillers} $fillers {
    set row_cost [expr {abs($row_y + $row_height / 2.0 - $target_y)}]
    if {$row_cost >= $best_cost} {
      continue
    }
    set row_fillers [lsort -integer -index 0 $row_fillers]
    set count [llength $row_fillers]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $row_fillers $first 0]
      set end [lindex $row_fillers $first 1]
      set last $first
      while {$end - $start < $width && $last + 1 < $count && [lindex $row_fillers [expr {$last + 1}] 0] == $end} {
        incr last
        set end [lindex $row_fillers $last 1]
      }
      if {$end - $start < $width} {
        continue
      }
      set cost [expr {$row_cost + abs($start + $width / 2.0 - $target_x)}]
      if {$end != $start + $width} {
        set cost [expr {$cost + 500}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $row_y $start $end [lrange $row_fillers $first $last]]
      }
    }
  }
  if {$best eq {}} {
    error "eco1: no free sites for [$inst getName]"
  }
  lassign $best row_y start end taken
  set kept {}
  foreach filler [dict get $fillers $row_y] {
    if {[lsearch -exact $taken $filler] < 0} {
      lappend kept $filler
    }
  }
  set flavor _R
  foreach filler $taken {
    set filler_inst [lindex $filler 2]
    regexp {(_[A-Z]+)$} [[$filler_inst getMaster] getName] -> flavor
    lappend removed_fillers [$filler_inst getName]
    odb::dbInst_destroy $filler_inst
  }
  $inst setOrient [dict get $row_orient $row_y]
  $inst setLocation $start $row_y
  $inst setPlacementStatus PLACED
  note "placed [$inst getName] at ([expr {$start / 1000.0}], [expr {$row_y / 1000.0}]) um,\
    [format %.1f [expr {$best_cost / 1000.0}]] um from its target, in place of [llength $taken] fillers"
  for {set x [expr {$start + $width}]} {$x < $end} {} {
    set sites [expr {min(2, ($end - $x) / $site_width)}]
    set master [expr {$sites == 2 ? "FILLER_ASAP7_75t$flavor" : "FILLERxp5_ASAP7_75t$flavor"}]
    set filler_inst [odb::dbInst_create $block [$tech_db findMaster $master] eco1_filler_[incr filler_count]]
    $filler_inst setOrient [dict get $row_orient $row_y]
    $filler_inst setLocation $x $row_y
    $filler_inst setPlacementStatus PLACED
    lappend added_fillers [$filler_inst getName]
    lappend kept [list $x [expr {$x + $sites * $site_width}] $filler_inst]
    set x [expr {$x + $sites * $site_width}]
  }
  dict set fillers $row_y $kept
}
note "fillers removed: [llength $removed_fillers] ([join $removed_fillers {, }])"
note "fillers added: [llength $added_fillers]"
global_connect
check_placement -verbose

route_changed_nets $report_dir

# Time the new paths on extracted wires at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set path_report [open $report_dir/new_paths.rpt w]
foreach inst $new_cells {
  set name [$inst getName]
  if {[string match eco1_filler_* $name]} {
    continue
  }
  set line [format "%-24s" $name]
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -through [get_pins $name/Y] -path_delay $delay -corner $corner]
      if {[llength $ends] == 0} {
        error "eco1: no $check path through $name/Y at the $corner corner"
      }
      set slack [get_property [lindex $ends 0] slack]
      append line [format "  %s %s %7.1f" $check $corner $slack]
      if {$slack < 0} {
        error "eco1: the $check path through $name/Y misses by $slack ps at the $corner corner"
      }
    }
  }
  puts $path_report $line
  note $line
}
close $path_report

write_db $::env(ECO1_DB)
write_def $::env(ECO1_DEF)
note "written $::env(ECO1_DB)"
close $change_log
