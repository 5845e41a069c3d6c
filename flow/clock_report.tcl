# Clock tree report

# Read latency and skew of each clock at each corner from the timer's reports
# Latencies carry the early and late derates. The skew is the timer's worst setup skew with CRPR,
# less the clock uncertainty that the timer adds to it.
set clock_rows {}
foreach corner {slow fast} {
  foreach clock {clk pclk} {
    with_output_to_variable latency_text {report_clock_latency -clock $clock -corner $corner -digits 1}
    if {![regexp {rise -> rise\s+min\s+max.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\n} $latency_text -> early late]} {
      error "clock_report: no latency of $clock at $corner in\n$latency_text"
    }
    with_output_to_variable skew_text {report_clock_skew -clock $clock -corner $corner -digits 1}
    if {![regexp {\n\s*(-?[0-9.]+)\s+clock uncertainty\n.*\n\s*(-?[0-9.]+)\s+setup skew} $skew_text -> uncertainty skew]} {
      error "clock_report: no skew of $clock at $corner in\n$skew_text"
    }
    set skew [expr {$skew - $uncertainty}]
    lappend clock_rows [list $clock $corner $early $late $skew]
  }
}

# Write the table
set clock_file [open $report_dir/clocks.rpt w]
puts $clock_file [format "%-6s %-6s %12s %12s %10s" clock corner earliest_ps latest_ps skew_ps]
foreach row $clock_rows {
  puts $clock_file [format "%-6s %-6s %12.1f %12.1f %10.1f" {*}$row]
}
close $clock_file
puts "clock_report: written $report_dir/clocks.rpt"
