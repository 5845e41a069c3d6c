# Constraint that matches nothing

source flow/settings.tcl
source flow/read_libraries.tcl
read_db $::env(PLACE_DB)
read_sdc $::env(FUNC_SDC)
read_sdc tests/cases/layout/missing_object.sdc
