# Scan flop swap

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
  error "scan: port $scan_enable_port has no net"
}

# Replace each flop by its twin under the same name, pin for pin
foreach inst $scan_flops {
  set name [$inst getName]
  set twin_name [string map [list $plain_flop $scan_flop] [[$inst getMaster] getName]]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan: no master $twin_name for $name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable_net
}
global_connect
puts "scan: [llength $scan_flops] flops swapped"
