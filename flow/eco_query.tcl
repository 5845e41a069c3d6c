# Procedures of an ECO on a routed database

proc note {line} {
  global change_log
  puts "$::eco_name: $line"
  puts $change_log $line
}

# Find the net that a pin drives or the one it reads
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "eco: net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  if {[llength $inputs] != 1} {
    error "eco: [$inst getName] has [llength $inputs] inputs, a buffer or inverter was expected"
  }
  return [lindex $inputs 0]
}

# Walk back from an output port through its buffer and inverters to the register, and
# return the register with the nets that carry its value and its complement
proc port_register {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set net [$bterm getNet]
  set inverted 0
  set nets [dict create]
  for {set step 0} {$step < 4} {incr step} {
    set driver [net_driver $net]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$step > 0} {
      dict set nets $inverted $net
    }
    if {[regexp {^SDFH} $master]} {
      # The scan flop has only QN, so its output pin carries the complement
      if {!$inverted || ![dict exists $nets 0]} {
        error "eco: $port is not its register's QN through one inverter"
      }
      return [list $inst [dict get $nets 0] [dict get $nets 1]]
    }
    if {[regexp {^INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^BUF} $master]} {
      error "eco: $port leads back to $master, not to a register"
    }
    set net [single_input $inst]
  }
  error "eco: no register within four cells of $port"
}

# Find the buffered net of an input port
proc port_input_net {port} {
  global block
  set bterm [$block findBTerm $port]
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "eco: input $port does not enter through one buffer"
  }
  return [pin_net [[lindex $loads 0] getInst] Y]
}

proc find_inst {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc add_net {name} {
  global block touched_nets
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  dict set touched_nets $name $net
  return $net
}

proc move_pin {inst pin net} {
  global touched_nets
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  # Port buffers are kept from repair, so lift that for the move alone
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
  dict set touched_nets [$old getName] $old
  dict set touched_nets [$net getName] $net
  note "moved [$inst getName]/$pin from [$old getName] to [$net getName]"
}

# Route the changed nets again from scratch, and no other, and stop on any router violation or
# antenna fault
proc route_changed_nets {report_dir} {
  global touched_nets signal_layers
  set net_list [open $report_dir/nets.rpt w]
  dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $net_list $name
  }
  close $net_list
  note "nets routed again: [dict size $touched_nets]"
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/route_drc.rpt -verbose 1
  set drc_file [open $report_dir/route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $drc_file]]
  close $drc_file
  if {$violations > 0} {
    error "eco: the router left $violations violations, see $report_dir/route_drc.rpt"
  }
  set antenna_faults [check_antennas -report_file $report_dir/antennas.rpt]
  if {$antenna_faults > 0} {
    error "eco: $antenna_faults nets break the antenna rules, see $report_dir/antennas.rpt"
  }
  note "routed with no router violation and no antenna fault"
}
