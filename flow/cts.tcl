# Clock tree of clu

source flow/settings.tcl
source flow/read_corners.tcl
source flow/layout_checks.tcl

read_db $::env(PLACE_DB)
read_sdc $::env(LAYOUT_SDC)
source flow/layer_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use

set block [ord::get_db_block]
set report_dir $::env(CTS_REPORT_DIR)
file mkdir $report_dir

# Put a buffer on each input and output port ahead of its logic
buffer_ports -inputs -outputs -buffer_cell $buffer_master

# Keep the port buffers through every later repair
# buffer_ports leaves a port alone where placement repair had already put a buffer, and timing
# repair then took that buffer out on rst_n in run route-7, so the port drove logic directly.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers {}
set tied_ports 0
set held_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }

  # Leave out ports that the constraints hold still, as buffer_ports does
  if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports [$bterm getName]]]] in {0 1}} {
    incr held_ports
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set master_name [[[[lindex $iterms 0] getInst] getMaster] getName]
  if {[llength $iterms] == 1 && [string match TIE* $master_name]} {
    incr tied_ports
    continue
  }
  if {[llength $iterms] != 1 || ![string match BUF* $master_name]} {
    error "cts: port [$bterm getName] meets [llength $iterms] cell pins and no single buffer"
  }
  lappend port_buffers [[[lindex $iterms 0] getInst] getName]
}
set_dont_touch [get_cells $port_buffers]
puts "cts: [llength $port_buffers] port buffers kept from repair, $tied_ports ports tied, $held_ports held by case analysis"

# Take the macro clock pins off their nets and note the registers on each net
# The tree builder would put the macros on a tree of their own, clocked well before the registers
# that read them, and hold repair would then pad every macro output.
set macro_clocks {}
set net_registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name $macro_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set net_name [$net getName]
    if {![dict exists $net_registers $net_name]} {
      set registers {}
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {![$master isBlock] && ![string match ICG* [$master getName]] && [[$load getMTerm] getName] eq "CLK"
            && ![string match ${spare_prefix}_* [[$load getInst] getName]]} {
          lappend registers $load
        }
      }
      dict set net_registers $net_name $registers
    }
    lappend macro_clocks [list $iterm $net_name]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# Take the spare flops off the clock roots, noting the registers that share each root
# As sinks of the root the spare flops, spread over the whole core, made the tree 25 ps slower.
# Hung on register leaves once the tree is built, they are clocked with their neighbours and a
# fix that uses one still needs no change to the tree.
set spare_clocks {}
set root_registers [dict create]
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "cts: spare flop [$inst getName] has no clock"
  }
  set net_name [$net getName]
  if {![dict exists $root_registers $net_name]} {
    set registers {}
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {[regexp {^(SDF|DFF)} [[$load_inst getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"
          && ![string match ${spare_prefix}_* [$load_inst getName]]} {
        lappend registers $load
      }
    }
    dict set root_registers $net_name $registers
  }
  lappend spare_clocks [list $iterm $net_name]
  $iterm disconnect
}
puts "cts: [llength $spare_clocks] spare flops taken off the clock roots"

# Build the trees of clk and pclk
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$::env(PNR_CTS_ARGS)

# Give each macro a clock buffer of its own, on a branch above the leaf of its nearest register
# A macro clock pin (25 fF) loads a leaf as much as fifty flops, so each macro gets a buffer of its
# own. Driven from the leaf's own branch, the macros were clocked 8 to 24 ps after the registers
# that write them at the fast corner, and 35 to 52 ps with the derates, which cost 596 hold
# cells on their write data (release 1.0). The buffer now hangs macro_clock_climb levels higher.
set macro_buffers [dict create]
foreach entry $macro_clocks {
  lassign $entry iterm net_name
  set macro [$iterm getInst]
  if {![dict exists $macro_buffers [$macro getName]]} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      error "cts: [$macro getName] has no shape on its clock pin"
    }
    set nearest NULL
    set nearest_distance 0
    foreach register [dict get $net_registers $net_name] {
      lassign [[$register getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "NULL" || $distance < $nearest_distance} {
        set nearest $register
        set nearest_distance $distance
      }
    }
    if {$nearest eq "NULL"} {
      error "cts: no register shares the clock of [$macro getName]"
    }
    set leaf_driver NULL
    foreach other [[$nearest getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set leaf_driver [$other getInst]
      }
    }
    if {$leaf_driver eq "NULL" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
      error "cts: the register leaf next to [$macro getName] has no tree buffer"
    }
    set branch [[$leaf_driver findITerm A] getNet]
    set climb [dict get $macro_clock_climb [[$macro getMaster] getName]]
    for {set level 0} {$level < $climb} {incr level} {
      set branch_driver NULL
      foreach other [$branch getITerms] {
        if {[$other isOutputSignal]} {
          set branch_driver [$other getInst]
        }
      }
      if {$branch_driver eq "NULL" || ![string match BUF* [[$branch_driver getMaster] getName]]} {
        break
      }
      set branch [[$branch_driver findITerm A] getNet]
    }
    set index [dict size $macro_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] macro_clock_buffer_$index]
    set macro_net [odb::dbNet_create $block macro_clock_$index]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $macro_net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    dict set macro_buffers [$macro getName] $macro_net
  }
  $iterm connect [dict get $macro_buffers [$macro getName]]
}
global_connect
puts "cts: [dict size $macro_buffers] macros clocked from leaf buffers of their own"

# Hang each spare flop on the leaf of the nearest register of its root
foreach entry $spare_clocks {
  lassign $entry iterm net_name
  lassign [[$iterm getInst] getLocation] spare_x spare_y
  set nearest NULL
  set nearest_distance 0
  foreach register [dict get $root_registers $net_name] {
    lassign [[$register getInst] getLocation] x y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $register
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    error "cts: no register shares the clock root of [[$iterm getInst] getName]"
  }
  set leaf [$nearest getNet]
  set leaf_driver NULL
  foreach other [$leaf getITerms] {
    if {[$other isOutputSignal]} {
      set leaf_driver [$other getInst]
    }
  }
  if {$leaf_driver eq "NULL" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    error "cts: the register leaf next to [[$iterm getInst] getName] has no tree buffer"
  }
  $iterm connect $leaf
}
puts "cts: [llength $spare_clocks] spare flops hung on register leaves"

# Give a buffer to each gated clock that the tree builder left without one
# A small gated clock can keep its gate as the only driver, which counts as no tree.
set bare_clocks 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set buffered 0
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {[$load isInputSignal] && [string match BUF* [$master getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell $clock_leaf_buffer -net [$net getName] -buffer_name gated_clock_buffer
    incr bare_clocks
  }
}
puts "cts: $bare_clocks gated clocks given a buffer"

# Stitch the scan chains again along the trees, ahead of hold repair
source flow/scan_restitch.tcl

# Time port budgets against the tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement
report_clock_latency -digits 1 > $report_dir/latency_before_repair.rpt

# Repair setup and hold with SLVT cells free
unset_dont_use *_ASAP7_75t_SL
set_dont_use $repair_dont_use
unset_dont_use $hold_cells
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$::env(PNR_HOLD_ARGS)
detailed_placement
check_placement -verbose

# Report the trees and the timing at both corners
estimate_parasitics -placement
source flow/clock_report.tcl
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/hold_paths.rpt
puts [format "cts: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

check_macros $block
check_supplies $block

write_db $::env(CTS_DB)
write_def $::env(CTS_DEF)
puts "cts: written $::env(CTS_DB)"
