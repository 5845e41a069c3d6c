# Floorplan of clu

source flow/settings.tcl
source flow/read_libraries.tcl
source flow/layout_checks.tcl

# Read the synthesized netlist
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(FUNC_SDC)
source flow/layer_rc.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir [file dirname $::env(FLOORPLAN_DB)]

# Read the synchronizer instances, which keep plain flops
set sync_prefixes {}
set sync_file [open $::env(SYNC_LIST)]
foreach line [split [read $sync_file] "\n"] {
  if {[llength $line] > 0} {
    lappend sync_prefixes "[lindex $line 0]."
  }
}
close $sync_file

# Find the flops that take a scan twin
lassign $scan_flop_map plain_flop scan_flop
set scan_flops {}
set sync_flops 0
foreach inst [$block getInsts] {
  if {![regexp "^${plain_flop}_ASAP7_75t_(R|L|SL)\$" [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set in_sync 0
  foreach prefix $sync_prefixes {
    if {[string first $prefix $name] == 0} {
      set in_sync 1
      break
    }
  }
  if {$in_sync} {
    incr sync_flops
  } else {
    lappend scan_flops $inst
  }
}
puts "floorplan: [llength $scan_flops] flops to swap, $sync_flops synchronizer flops kept plain"

# Sum the cell area after the scan swap
set plain_master [$db findMaster ${plain_flop}_ASAP7_75t_R]
set scan_master [$db findMaster ${scan_flop}_ASAP7_75t_R]
set scan_growth [expr {([$scan_master getWidth] - [$plain_master getWidth]) * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_area [expr {$cell_area + [llength $scan_flops] * $scan_growth}]

# Size the core for the target utilization
set site NULL
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
# The die, which is the block's boundary in the chip's column, is east-west aspect_ratio times
# north-south. The core lies core_margin inside it on every side and holds the cells at
# core_utilization: (r H - 2 m) (H - 2 m) = A gives the die height H.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set margins [expr {2 * $core_margin}]
set quad_b [expr {$margins * ($aspect_ratio + 1)}]
set quad_c [expr {$margins * $margins - $core_area}]
set die_height [expr {($quad_b + sqrt($quad_b * $quad_b - 4 * $aspect_ratio * $quad_c)) / (2 * $aspect_ratio)}]
# Round the core up to whole rows, then the die's width to the nearest site of ratio times height
set core_height [expr {ceil(($die_height - $margins) / $row_height - 1e-6) * $row_height}]
set die_height [expr {$core_height + $margins}]
set core_width [expr {round(($aspect_ratio * $die_height - $margins) / $site_width) * $site_width}]
set die_width [expr {$core_width + $margins}]
set solved_width $die_width
set solved_height $die_height

# Keep the frozen outline, if it starts placement near the planned utilization
if {[llength $frozen_die] == 2} {
  lassign $frozen_die die_width die_height
  set core_width [expr {$die_width - $margins}]
  set core_height [expr {$die_height - $margins}]
  set frozen_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  puts [format "floorplan: solved die %.3f x %.3f um, frozen die %.3f x %.3f um at %.2f%% utilization" \
    $solved_width $solved_height $die_width $die_height [expr {100 * $frozen_utilization}]]
  if {abs($frozen_utilization - $core_utilization) > $frozen_utilization_tolerance} {
    error "floorplan: the frozen die starts placement at [format %.2f [expr {100 * $frozen_utilization}]]%, too far from [expr {100 * $core_utilization}]%"
  }
}
set outline [open $report_dir/outline.rpt w]
puts $outline [format "cell_area_um2 %.3f" $cell_area]
puts $outline [format "scan_growth_um2 %.4f" $scan_growth]
puts $outline [format "scan_flops %d" [llength $scan_flops]]
puts $outline [format "sync_flops %d" $sync_flops]
puts $outline [format "macro_area_um2 %.3f" $macro_area]
puts $outline [format "core_width_um %.3f" $core_width]
puts $outline [format "core_height_um %.3f" $core_height]
puts $outline [format "die_width_um %.3f" $die_width]
puts $outline [format "die_height_um %.3f" $die_height]
puts $outline [format "die_ratio %.5f" [expr {$die_width / $die_height}]]
puts $outline [format "solved_die_width_um %.3f" $solved_width]
puts $outline [format "solved_die_height_um %.3f" $solved_height]
puts $outline [format "utilization %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $outline
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

source flow/macros.tcl
source flow/taps.tcl
source flow/power_grid.tcl
source flow/pins.tcl
source flow/scan_swap.tcl

# Check the floorplan before it is written
check_macros $block
check_supplies $block

write_db $::env(FLOORPLAN_DB)
write_def $::env(FLOORPLAN_DEF)
puts "floorplan: written $::env(FLOORPLAN_DB)"
