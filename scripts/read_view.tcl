# One hand-off view in a fresh session

set kind $::env(VIEW_KIND)
set view $::env(VIEW_FILE)
set top $::env(VIEW_TOP)

# Link the netlist for the views that annotate or constrain it
if {$kind in {netlist spef sdc}} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(VIEW_NETLIST)
  link_design $top
  puts "view: instances [llength [get_cells *]]"
}

switch $kind {
  lef {
    # Read the abstract over the technology and cell LEFs
    foreach lef $::env(VIEW_LEFS) {
      read_lef $lef
    }
    read_lef $view
    set block [[ord::get_db] findMaster $top]
    if {$block eq "NULL"} {
      error "read_view: $view has no macro $top"
    }
    set microns [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
    puts "view: size [expr {[$block getWidth] / $microns}] [expr {[$block getHeight] / $microns}]"
    set supply [lsearch -all -regexp [lmap term [$block getMTerms] {$term getSigType}] {POWER|GROUND}]
    puts "view: pins [llength [$block getMTerms]] [llength $supply]"
  }
  liberty {
    # Read the block's Liberty alone
    read_liberty $view
    puts "view: cells [lmap cell [get_lib_cells */*] {get_name $cell}]"
    puts "view: pins [llength [get_lib_pins */$top/*]]"
  }
  spef {
    read_spef $view

    # Count the drivers without parasitics, and list those whose net reaches a load. A driver with
    # no load (an unused macro data bit, the carry of a half adder) has no wire to extract, so only
    # the loaded ones fail the view.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set drivers [lmap {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {set name}]
    set loaded {}
    foreach name $drivers {
      set driver [expr {[string match */* $name] ? [get_pins $name] : [get_ports $name]}]
      set net [get_nets -of_objects $driver]
      if {[llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] > 1} {
        lappend loaded $name
      }
    }
    puts "view: unannotated [llength $drivers] [llength $loaded] [lrange $loaded 0 4]"
  }
  sdc {
    # Read the mode's constraints and list its clocks
    read_sdc $view
    puts "view: clocks [lmap clock [all_clocks] {format %s:%g [get_name $clock] [get_property $clock period]}]"
  }
  netlist {}
  default {
    error "read_view: no view kind $kind"
  }
}
