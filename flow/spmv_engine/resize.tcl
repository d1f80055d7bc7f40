# spmv_engine port buffers and electrical repair
source $::env(PROJECT_DIR)/flow/spmv_engine/views.tcl
read_sdc $::env(PROJECT_DIR)/flow/spmv_engine/flow.sdc
set_dont_use $::env(ENGINE_DONT_USE)

# Give each constant load a tie cell of its own
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement

# Buffer the ports, then repair slew, capacitance, fanout and long wires
# test_mode is freed for this step only, because repair skips a net held constant, and its pin
# on the west edge reaches the reset synchronizers hundreds of um away.
unset_case_analysis [get_ports test_mode]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 150
set_case_analysis 0 [get_ports test_mode]
puts "resize: [llength [get_cells *]] instances after repair"

# Repair setup on the placed wires
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin 0
puts "resize: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

write_db $::env(ENGINE_OUT)
