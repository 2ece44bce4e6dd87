source $::env(FLOW_DIR)/scripts/common.tcl
load_stage 2_1_floorplan slow

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(FLOW_DIR)/scripts/pdn_$level.tcl
pdngen

check_supplies

save_stage 2_2_pdn
