# Scan chains stitched again along the clock tree
#
# Sourced by the tree stage once the trees of clk and pclk are built and before timing repair.
# The chains of the placement stage run by location, so most of their links join flops on
# different leaves of the tree: such a link gets back little common-path pessimism, carries the
# skew between the two leaves, and takes a hold cell in shift. Here each domain's flops are put in
# the order of a depth-first walk of its tree: every leaf's flops stand together, a leaf follows
# its sibling under the same branch, and within a leaf the flops follow each other by location
# (nearest first). The walk is then cut into the same chains as before: 15 clk chains of equal
# length and one pclk chain, each fed from its scan_in port and ending on its scan_out buffer.
# A leaf is split only where a chain ends.

set restitch_chain_file $::env(CTS_SCAN_CHAINS)
lassign $scan_flop_map restitch_plain_flop restitch_scan_flop

# Driver of a clock net in the tree: the instance, or the clock port at the root
proc restitch_tree_parent {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName] NULL]
    }
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "restitch: clock net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    set input_net [[$inst findITerm CLK] getNet]
  } else {
    set inputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        lappend inputs [$mterm getName]
      }
    }
    if {[llength $inputs] != 1} {
      error "restitch: clock net [$net getName] is driven by [$inst getName] ([$master getName])"
    }
    set input_net [[$inst findITerm [lindex $inputs 0]] getNet]
  }
  if {$input_net eq "NULL"} {
    error "restitch: [$inst getName] has no clock input net"
  }
  return [list inst [$inst getName] $input_net]
}

# Greedy nearest-first order of items {name x y} from a start point; returns the names
proc restitch_nearest_order {items x y} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 0]
    set x [lindex $item 1]
    set y [lindex $item 2]
  }
  return $order
}

# Walk up from every scan flop to its clock port and record the tree
set restitch_parent [dict create]
set restitch_children [dict create]
set restitch_leaf_flops [dict create]
set restitch_flop_leaf [dict create]
set restitch_flop_xy [dict create]
set restitch_domain_roots [dict create]
set restitch_listed_name [dict create]
set restitch_count 0
foreach inst [$block getInsts] {
  if {![string match ${restitch_scan_flop}_* [[$inst getMaster] getName]]} {
    continue
  }

  # Leave the spare flops out of the chains
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "restitch: $name has no clock net"
  }
  lassign [$inst getLocation] x y
  dict set restitch_flop_xy $name [list $x $y]
  dict set restitch_listed_name [string map {\\ {}} $name] $name
  lassign [restitch_tree_parent $net] kind node next_net
  set leaf "$kind:$node"
  dict lappend restitch_leaf_flops $leaf $name
  dict set restitch_flop_leaf $name $leaf
  incr restitch_count

  # Climb until a node already known, or the port
  set child $leaf
  while {$kind ne "port" && ![dict exists $restitch_parent $child]} {
    lassign [restitch_tree_parent $next_net] kind node next_net
    set parent "$kind:$node"
    dict set restitch_parent $child $parent
    dict lappend restitch_children $parent $child
    set child $parent
  }
  if {$kind eq "port" && ![dict exists $restitch_parent $child]} {
    dict set restitch_parent $child ""
    dict set restitch_domain_roots $child 1
  }
}
if {$restitch_count == 0} {
  error "restitch: no scan flops"
}

# Centre of the flops under each node, from the leaves up
set restitch_sum [dict create]
dict for {leaf flops} $restitch_leaf_flops {
  set node $leaf
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    lassign [dict get $restitch_flop_xy $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  while {$node ne ""} {
    if {[dict exists $restitch_sum $node]} {
      lassign [dict get $restitch_sum $node] sx sy count
    } else {
      lassign {0.0 0.0 0} sx sy count
    }
    dict set restitch_sum $node [list [expr {$sx + $sum_x}] [expr {$sy + $sum_y}] [expr {$count + [llength $flops]}]]
    set node [dict get $restitch_parent $node]
  }
}
proc restitch_centre {node} {
  global restitch_sum
  lassign [dict get $restitch_sum $node] sx sy count
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Depth-first walk of one tree, as a list of flop groups: at each node its own flops and its
# branches, nearest first from the group before by the centres of their flops
proc restitch_groups {root x y} {
  global restitch_children restitch_leaf_flops
  set groups {}
  set cursor [list $x $y]
  set pending [list [list node $root]]
  while {[llength $pending] > 0} {
    set item [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lassign $item kind value
    if {$kind eq "flops"} {
      lappend groups [dict get $restitch_leaf_flops $value]
      set cursor [restitch_centre $value]
      continue
    }
    set items {}
    if {[dict exists $restitch_leaf_flops $value]} {
      lappend items [list [list flops $value] {*}[restitch_centre $value]]
    }
    if {[dict exists $restitch_children $value]} {
      foreach child [dict get $restitch_children $value] {
        lappend items [list [list node $child] {*}[restitch_centre $child]]
      }
    }
    set pending [concat [restitch_nearest_order $items {*}$cursor] $pending]
  }
  return $groups
}

proc restitch_distance {a b} {
  return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

# Path through one group of flops: from the flop nearest the flop before, nearest first, then
# shortened by reversing sections (2-opt). The path's far end counts its distance to the nearest flop
# of the next group, so that the path ends near where the walk goes on.
proc restitch_path {flops from next} {
  global restitch_flop_xy
  set items {}
  foreach flop $flops {
    lappend items [list $flop {*}[dict get $restitch_flop_xy $flop]]
  }
  if {[llength $items] == 1} {
    return $flops
  }
  set start {}
  set best -1
  foreach item $items {
    set distance [expr {abs([lindex $item 1] - [lindex $from 0]) + abs([lindex $item 2] - [lindex $from 1])}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set start $item
    }
  }
  set rest [lsearch -exact -all -inline -not -index 0 $items [lindex $start 0]]
  set path [list $start]
  foreach name [restitch_nearest_order $rest [lindex $start 1] [lindex $start 2]] {
    lappend path [lsearch -exact -index 0 -inline $rest $name]
  }

  # Distance of each flop to the next group, 0 for the last group
  set onward [dict create]
  foreach item $items {
    set best 0
    if {[llength $next] > 0} {
      set best -1
      foreach flop $next {
        lassign [dict get $restitch_flop_xy $flop] x y
        set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
        }
      }
    }
    dict set onward [lindex $item 0] $best
  }

  # Reverse path(i..j) wherever that shortens the path with its onward step
  set count [llength $path]
  for {set round 0} {$round < 100} {incr round} {
    set better 0
    for {set i 1} {$i < $count - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set a [lindex $path [expr {$i - 1}]]
        set b [lindex $path $i]
        set c [lindex $path $j]
        if {$j + 1 < $count} {
          set d [lindex $path [expr {$j + 1}]]
          set old [expr {[restitch_distance $a $b] + [restitch_distance $c $d]}]
          set new [expr {[restitch_distance $a $c] + [restitch_distance $b $d]}]
        } else {
          set old [expr {[restitch_distance $a $b] + [dict get $onward [lindex $c 0]]}]
          set new [expr {[restitch_distance $a $c] + [dict get $onward [lindex $b 0]]}]
        }
        if {$new < $old} {
          set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] [lrange $path [expr {$j + 1}] end]]
          set better 1
        }
      }
    }
    if {!$better} {
      break
    }
  }
  return [lmap item $path {lindex $item 0}]
}

# Flop order of one tree: its groups in walk order, each crossed from the flop before towards the next
proc restitch_walk {root x y} {
  global restitch_flop_xy
  set groups [restitch_groups $root $x $y]
  set order {}
  set from [list $x $y]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set path [restitch_path [lindex $groups $index] $from [lindex $groups [expr {$index + 1}]]]
    lappend order {*}$path
    set from [dict get $restitch_flop_xy [lindex $path end]]
  }
  return $order
}

# Feed point of each chain: the net behind the scan_in port's buffers
proc restitch_head_net {chain} {
  global block
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "restitch: scan_in\[$chain\] has no net"
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set next NULL
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set next [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    if {$next eq "NULL"} {
      error "restitch: scan_in\[$chain\] reaches no scan input through buffers"
    }
    set net $next
  }
  error "restitch: scan_in\[$chain\] passes more than 16 buffers"
}

# Pin where the scan_out path of a chain leaves its last flop's logic: the input of the buffer
# nearest the flop on the part of the path that serves scan_out alone. Placement repair can put
# the old last flop's functional loads on a buffer of that path, so the walk from the port stops
# at the first net that has loads besides the path, and the buffers behind it stay with the logic.
# Placement repair can also rebuffer the path with inverters, one of them shared with the logic,
# so the pin is taken where the cells between it and the port invert an even number of times, and
# an inverter left without a load is removed with the buffers.
proc restitch_tail_pin {chain} {
  global block restitch_scan_flop
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "restitch: scan_out\[$chain\] has no net"
  }
  set net [$bterm getNet]
  set tail NULL
  set even_tail NULL
  set inversions 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver NULL
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$tail ne "NULL" && $loads > 1} {
      if {$even_tail eq "NULL"} {
        error "restitch: scan_out\[$chain\] leaves the logic through an inverter alone"
      }
      return $even_tail
    }
    if {$driver eq "NULL"} {
      error "restitch: scan_out\[$chain\] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ${restitch_scan_flop}_* $master]} {
      if {$tail eq "NULL"} {
        error "restitch: scan_out\[$chain\] has no buffer after its last flop"
      }
      if {$even_tail eq "NULL"} {
        error "restitch: scan_out\[$chain\] leaves its last flop through an inverter alone"
      }
      return $even_tail
    }
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      error "restitch: scan_out\[$chain\] is driven through [$driver getName] ($master)"
    }
    set tail [$driver findITerm A]
    if {$inversions % 2 == 0} {
      set even_tail $tail
    }
    set net [$tail getNet]
  }
  error "restitch: scan_out\[$chain\] passes more than 16 buffers"
}

# Measures of a chain order: links that leave a leaf, and wire length between flops in um
proc restitch_measure {chains} {
  global restitch_flop_leaf restitch_flop_xy dbu
  set links 0
  set crossing 0
  set length 0.0
  foreach members $chains {
    set previous ""
    foreach flop $members {
      if {$previous ne ""} {
        incr links
        if {[dict get $restitch_flop_leaf $flop] ne [dict get $restitch_flop_leaf $previous]} {
          incr crossing
        }
        lassign [dict get $restitch_flop_xy $flop] x1 y1
        lassign [dict get $restitch_flop_xy $previous] x0 y0
        set length [expr {$length + double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
      }
      set previous $flop
    }
  }
  return [list $links $crossing $length]
}

# The chains of the placement stage, to compare against
set restitch_old_members [dict create]
set chain_in [open $::env(SCAN_CHAINS) r]
foreach line [split [read $chain_in] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain position clock name
  if {![dict exists $restitch_listed_name $name]} {
    error "restitch: $name of the placement's chain list is no scan flop of the tree stage"
  }
  dict lappend restitch_old_members $chain [dict get $restitch_listed_name $name]
}
close $chain_in
set restitch_old_chains [lmap chain [lsort -integer [dict keys $restitch_old_members]] {dict get $restitch_old_members $chain}]

# New order: each domain walked from its port, the clk walk cut into equal chains
set dbu [$block getDefUnits]
foreach root [dict keys $restitch_domain_roots] {
  if {$root ni {port:clk port:pclk}} {
    error "restitch: scan flops are clocked from $root"
  }
}
set restitch_chains {}
set clk_start [[$block findBTerm "scan_in\[0\]"] getBBox]
set clk_order [restitch_walk port:clk [$clk_start xMin] [$clk_start yMin]]
set count [llength $clk_order]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last [expr {($chain + 1) * $count / $clk_chains - 1}]
  lappend restitch_chains [lrange $clk_order $first $last]
}
set pclk_start [[$block findBTerm "scan_in\[$pclk_chain\]"] getBBox]
lappend restitch_chains [restitch_walk port:pclk [$pclk_start xMin] [$pclk_start yMin]]
set placed_total [llength [concat {*}$restitch_chains]]
if {$placed_total != $restitch_count} {
  error "restitch: the walks reach $placed_total of $restitch_count scan flops"
}
if {[llength [lsort -unique [concat {*}$restitch_chains]]] != $restitch_count} {
  error "restitch: a flop stands twice in the walks"
}
foreach members $restitch_old_chains index [lsort -integer [dict keys $restitch_old_members]] {
  set new_members [lindex $restitch_chains $index]
  if {[llength $members] != [llength $new_members]} {
    error "restitch: chain $index has [llength $new_members] flops, [llength $members] at placement"
  }
}

# Take every scan input and every scan_out buffer off its net
set restitch_old_nets [dict create]
set head_nets {}
for {set chain 0} {$chain < [llength $restitch_chains]} {incr chain} {
  lappend head_nets [restitch_head_net $chain]
}
foreach flop [concat {*}$restitch_chains] {
  set iterm [[$block findInst $flop] findITerm SI]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set restitch_old_nets [$net getName] 1
    $iterm disconnect
  }
}
set tail_pins {}
for {set chain 0} {$chain < [llength $restitch_chains]} {incr chain} {
  set iterm [restitch_tail_pin $chain]
  dict set restitch_old_nets [[$iterm getNet] getName] 1
  $iterm disconnect
  lappend tail_pins $iterm
}

# Connect the new order and write the chain list
set chain_file [open $restitch_chain_file w]
puts $chain_file "# generated by flow/scan_restitch.tcl after the clock tree: chain, position from scan_in, clock, instance; each flop inverts"
for {set chain 0} {$chain < [llength $restitch_chains]} {incr chain} {
  set clock [expr {$chain == $pclk_chain ? "pclk" : "clk"}]
  set previous [lindex $head_nets $chain]
  set position 0
  foreach flop [lindex $restitch_chains $chain] {
    set inst [$block findInst $flop]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "restitch: $flop has no net on QN"
    }
    puts $chain_file "$chain $position $clock [string map {\\ {}} $flop]"
    incr position
  }
  set tail [lindex $tail_pins $chain]
  $tail connect $previous
  lassign [dict get $restitch_flop_xy [lindex $restitch_chains $chain end]] x y
  [$tail getInst] setLocation $x $y
  [$tail getInst] setPlacementStatus PLACED
}
close $chain_file

# Remove the buffers and inverters that placement repair had put on scan nets and that now drive nothing
set removed 0
set queue [dict keys $restitch_old_nets]
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input_net ne "NULL"} {
    lappend queue [$input_net getName]
  }
}

lassign [restitch_measure $restitch_old_chains] links old_crossing old_length
lassign [restitch_measure $restitch_chains] links new_crossing new_length
set leaves [dict size $restitch_leaf_flops]
puts [format "restitch: %d scan flops on %d leaves in %d chains, %d links" $restitch_count $leaves [llength $restitch_chains] $links]
puts [format "restitch: links across leaves %d at placement, %d now; flop-to-flop scan wire %.0f um at placement, %.0f um now" \
  $old_crossing $new_crossing $old_length $new_length]
puts "restitch: $removed unloaded scan buffers removed, chain list $restitch_chain_file"
global_connect
