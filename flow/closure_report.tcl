# Timing of one mode at one corner on the final layout

source flow/settings.tcl
source flow/read_corners.tcl

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
set mode $::env(REPORT_MODE)
set corner $::env(VIEW_CORNER)
read_sdc constraints/$::env(TOP)_$mode.sdc
source flow/layer_rc.tcl
read_spef -corner $corner $::env(REPORT_SPEF)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set tag ${mode}_$corner

# Report the worst paths of each check in full, with the clock paths and input pins
# A hundred in each group leave the worst paths inside the block in view behind those at ports.
foreach {check delay} {setup max hold min} {
  report_checks -path_delay $delay -group_path_count 100 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {input_pins} -digits 1 > $report_dir/${check}_$tag.rpt
}

# Report the worst path between registers and macros of each check
set register_clocks [all_registers -clock_pins]
set register_data [all_registers -data_pins]
foreach {check delay} {setup max hold min} {
  report_checks -path_delay $delay -from $register_clocks -to $register_data -group_path_count 5 \
    -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {input_pins} -digits 1 \
    > $report_dir/internal_${check}_$tag.rpt
}

# Report the worst path of each port group
# Each row gives the group, the check, the worst slack, its start and end, and the data arrival
# at the end, so that the block's own part can be read beside the budget.
set port_groups {
  streams rx* in
  clusters cl_* out
  halo_receive halo_*_rx* in
  halo_transmit halo_*_tx* out
  apb_in {apb_sel apb_enable apb_write apb_addr* apb_wdata*} in
  apb_out {apb_rdata* apb_ready apb_slverr} out
  scan_in scan_in* in
  scan_out scan_out* out
  sector_id sector_id* in
  core_reset rst_n in
  apb_reset presetn in
}
set port_file [open $report_dir/ports_$tag.rpt w]
puts $port_file [format "%-14s %-5s %-6s %5s %10s %10s  %s" group check mode ports slack_ps arrival_ps "start -> end"]
foreach {group pattern direction} $port_groups {
  set ports [get_ports $pattern]
  if {[llength $ports] == 0} {
    error "closure_report: no port matches $pattern"
  }
  foreach {check delay} {setup max hold min} {
    if {$direction eq "in"} {
      set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    } else {
      set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    if {[llength $ends] == 0} {
      puts $port_file [format "%-14s %-5s %-6s %5d %10s %10s  %s" $group $check $mode [llength $ports] untimed - -]
      continue
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set arrival [get_property [lindex $points end] arrival]
    puts $port_file [format "%-14s %-5s %-6s %5d %10.1f %10.1f  %s -> %s" $group $check $mode [llength $ports] \
      [get_property $end slack] $arrival [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
}
close $port_file

# Give sample ports' timing in the terms of the Liberty view, measured from the clock port
# An input's setup is the period less the setup uncertainty, its input delay and its slack, and
# its hold is its least input delay less the hold uncertainty and its slack. An output's delay is
# its arrival. The uncertainties are those of the constraints, which the views leave out.
set setup_uncertainty 30
set hold_uncertainty 8
set arc_file [open $report_dir/port_arcs_$tag.rpt w]
puts $arc_file [format "%-20s %-6s %-6s %10s %10s" port mode corner setup_ps hold_ps]
foreach port {rx0_data[0] halo_s_rx_valid halo_n_rx_valid cl_data[0] halo_n_tx_valid halo_s_tx_valid apb_rdata[0]} {
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set setup_end [lindex [find_timing_paths -from $object -path_delay max] 0]
    set hold_end [lindex [find_timing_paths -from $object -path_delay min] 0]
    set period [get_property [get_property $setup_end endpoint_clock] period]
    set setup_delay [get_property [lindex [get_property $setup_end points] 0] arrival]
    set hold_delay [get_property [lindex [get_property $hold_end points] 0] arrival]
    set setup [expr {$period - $setup_uncertainty - $setup_delay - [get_property $setup_end slack]}]
    set hold [expr {$hold_delay - $hold_uncertainty - [get_property $hold_end slack]}]
    puts $arc_file [format "%-20s %-6s %-6s %10.1f %10.1f" $port $mode $corner $setup $hold]
  } else {
    set late_end [lindex [find_timing_paths -to $object -path_delay max] 0]
    set early_end [lindex [find_timing_paths -to $object -path_delay min] 0]
    set late [get_property [lindex [get_property $late_end points] end] arrival]
    set early [get_property [lindex [get_property $early_end points] end] arrival]
    puts $arc_file [format "%-20s %-6s %-6s %10.1f %10.1f" $port $mode $corner $late $early]
  }
}
close $arc_file

# Read the latency and skew of each clock at this corner
set clock_file [open $report_dir/clocks_$tag.rpt w]
puts $clock_file [format "%-6s %-6s %-6s %12s %12s %10s" clock mode corner earliest_ps latest_ps skew_ps]
foreach clock {clk pclk} {
  with_output_to_variable latency_text {report_clock_latency -clock $clock -digits 1}
  if {![regexp {rise -> rise\s+min\s+max.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\n} $latency_text -> early late]} {
    error "closure_report: no latency of $clock in\n$latency_text"
  }
  with_output_to_variable skew_text {report_clock_skew -clock $clock -digits 1}
  if {![regexp {\n\s*(-?[0-9.]+)\s+clock uncertainty\n.*\n\s*(-?[0-9.]+)\s+setup skew} $skew_text -> uncertainty skew]} {
    error "closure_report: no skew of $clock in\n$skew_text"
  }
  puts $clock_file [format "%-6s %-6s %-6s %12.1f %12.1f %10.1f" $clock $mode $corner $early $late [expr {$skew - $uncertainty}]]
}
close $clock_file

# Report the hold path into every scan input in full
# Shift mode at the fast corner is where the chains need their hold cells, so the study of their
# cause reads each chain link's clock paths, hold time and cells.
if {$mode eq "shift" && $corner eq "fast"} {
  set scan_inputs [get_pins -quiet */SI]
  if {[llength $scan_inputs] == 0} {
    error "closure_report: no scan input pins"
  }
  report_checks -path_delay min -to $scan_inputs -group_path_count [expr {[llength $scan_inputs] + 10}] \
    -endpoint_path_count 1 -format full_clock_expanded -fields {input_pins} -digits 2 > $report_dir/scan_hold_$tag.rpt
  puts "closure_report: [llength $scan_inputs] scan inputs reported"
}

# Count the hold cells by the pin that each chain of them ends on
# A scan input is timed only in shift, and every other data pin only in function.
if {$mode eq "func" && $corner eq "slow"} {
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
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
            lappend sinks [[$load getMTerm] getName]
          }
        }
      }
    }
    set scan [expr {[lsearch -exact $sinks SI] >= 0}]
    set data [expr {[llength [lsearch -all -inline -not -exact $sinks SI]] > 0}]
    set kind [expr {$scan && $data ? "both" : ($scan ? "shift" : "func")}]
    set master [[$inst getMaster] getName]
    dict incr counts "$kind $master"
  }
  set hold_file [open $report_dir/hold_cells.rpt w]
  puts $hold_file [format "%-6s %-22s %6s" mode cell count]
  dict for {key count} $counts {
    puts $hold_file [format "%-6s %-22s %6d" {*}$key $count]
  }
  close $hold_file
}

# Count the register endpoints by setup slack, for the reach of the spare cells
# A fix that adds one spare gate costs up to 100 ps at the slow corner (plan, section Spare cells).
set share_file [open $report_dir/setup_share_$tag.rpt w]
set shares [dict create]
set register_ends 0
foreach path [find_timing_paths -path_delay max -to $register_data -group_path_count 1000000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  incr register_ends
  foreach bound {50 100 140 200} {
    if {$slack >= $bound} {
      dict incr shares $bound
    }
  }
}
puts $share_file [format "%-14s %8s %8s" "setup slack" endpoints share]
foreach bound {50 100 140 200} {
  set count [expr {[dict exists $shares $bound] ? [dict get $shares $bound] : 0}]
  puts $share_file [format "%-14s %8d %7.1f%%" ">= $bound ps" $count [expr {100.0 * $count / $register_ends}]]
}
puts $share_file [format "%-14s %8d" "register ends" $register_ends]
close $share_file

puts [format "closure_report: %s at %s, setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
