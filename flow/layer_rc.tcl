# Wire values of the layout

source $platform_dir/setRC.tcl

# Give the mesh layers the resistance of the extraction rules, which the platform leaves out
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
