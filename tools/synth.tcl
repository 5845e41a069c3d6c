# Synthesis of clu

set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set macro_list [open $::env(MACRO_LIST)]
foreach line [split [read $macro_list] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  read_liberty [lindex $line 2]
}
close $macro_list
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register under its RTL name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group the cells by unit for their counts, with optimization across the borders
set_keep_hierarchy -all -min_size $::env(SYNTH_KEEP_MIN_SIZE) -across

# Keep the synchronizer wrappers so that their flops can be listed
set_keep_hierarchy $::env(SYNTH_KEEP_MODULES)

# Read the RTL
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
link_design

# List the synchronizer wrappers by their flat names
set sync_file [open $out/sync_instances.txt w]
foreach module $::env(SYNTH_KEEP_MODULES) {
  set instances [get_cells -hierarchical -filter "ref_name == $module" *]
  if {[llength $instances] == 0} {
    error "synthesis: no instance of $module, so the scan swap would take its flops"
  }
  foreach cell $instances {
    puts $sync_file "[string map {/ .} [get_full_name $cell]] $module"
  }
}
close $sync_file

# Keep every clock gate, also those whose enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
puts "synthesis: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# Constraints of the func mode
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Write results and reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$::env(TOP).v
puts "synthesis: netlist in $out/$::env(TOP).v"
