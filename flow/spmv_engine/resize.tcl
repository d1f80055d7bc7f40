# spmv_engine port buffers and electrical repair
source $::env(PROJECT_DIR)/flow/spmv_engine/views.tcl
read_sdc $::env(PROJECT_DIR)/flow/spmv_engine/flow.sdc
set_dont_use $::env(ENGINE_DONT_USE)
estimate_parasitics -placement

# Buffer the ports, then repair slew, capacitance, fanout and long wires
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 150
puts "resize: [llength [get_cells *]] instances after repair"

# Repair setup on the placed wires
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin 0
puts "resize: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

write_db $::env(ENGINE_OUT)
