# Endpoints under each timing exception of one mode

source flow/settings.tcl
source flow/read_corners.tcl

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
set mode $::env(REPORT_MODE)
read_sdc constraints/$::env(TOP)_$mode.sdc
source flow/layer_rc.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Name each endpoint by its register or port, with bit indices taken out
proc bus_name {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(.*)/([^/]+)$} $name -> instance pin_name]} {
    set name $instance
  }
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {\$_[A-Z_]+\$?$} $name {} name
  return $name
}

# Find the endpoints of the paths that each exception takes
# Each entry gives the exception as the constraints write it and the path search that covers it.
set exceptions {
  "set_max_delay 1111 -from clk -to pclk" {-from [get_clocks clk] -to [get_clocks pclk] -path_delay max}
  "set_false_path -hold -from clk -to pclk" {-from [get_clocks clk] -to [get_clocks pclk] -path_delay min}
  "set_max_delay 1111 -from pclk -to clk" {-from [get_clocks pclk] -to [get_clocks clk] -path_delay max}
  "set_false_path -hold -from pclk -to clk" {-from [get_clocks pclk] -to [get_clocks clk] -path_delay min}
  "set_max_delay 1111 -from rst_n" {-from [get_ports rst_n] -path_delay max}
  "set_false_path -hold -from rst_n" {-from [get_ports rst_n] -path_delay min}
  "set_max_delay 10000 -from presetn" {-from [get_ports presetn] -path_delay max}
  "set_false_path -hold -from presetn" {-from [get_ports presetn] -path_delay min}
}
set total [llength [sta::endpoints]]
set report [open $report_dir/exceptions_$mode.rpt w]
puts $report "mode $mode, $total timing endpoints"
foreach {exception search} $exceptions {
  # A false path hides its paths from the search, so hold exceptions are found as setup paths
  regsub -- {-path_delay min} $search {-path_delay max} search
  set ends [find_timing_paths {*}[subst $search] -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set endpoints [dict create]
  foreach end $ends {
    dict set endpoints [get_full_name [get_property $end endpoint]] [bus_name [get_property $end endpoint]]
  }
  set buses [dict create]
  dict for {pin bus} $endpoints {
    dict incr buses $bus
  }
  puts $report [format "%-44s %6d endpoints, %4d registers or ports" $exception [dict size $endpoints] [dict size $buses]]
  foreach bus [lsort [dict keys $buses]] {
    puts $report [format "    %6d  %s" [dict get $buses $bus] $bus]
  }

  # List where the paths into each register start, up to 20 paths an endpoint
  set pairs [dict create]
  foreach end [find_timing_paths {*}[subst $search] -group_path_count 1000000 -endpoint_path_count 20] {
    dict set pairs "[bus_name [get_property $end startpoint]] -> [bus_name [get_property $end endpoint]]" 1
  }
  if {[dict size $pairs] <= 60} {
    foreach pair [lsort [dict keys $pairs]] {
      puts $report "            from $pair"
    }
  } else {
    puts $report "            [dict size $pairs] pairs of start and end"
  }
}
close $report
puts "exception_report: $mode written to $report_dir/exceptions_$mode.rpt"
