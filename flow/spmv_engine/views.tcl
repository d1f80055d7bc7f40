# Design and slow corner views for one stage
set platform $::env(FLOW_HOME)/platforms/asap7
set vt_list {L R SL}

# Load the previous stage's database, or the abstracts and netlist for the first stage
if { $::env(ENGINE_IN) != "" } {
  read_db $::env(ENGINE_IN)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_256x32.lef
  read_lef $::env(ENGINE_SLICE_LEF)
}

# Read the SS timing views of cells, y RAM and slice
source $platform/liberty_suppressions.tcl
foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $::env(ENGINE_SLICE_LIB)
if { $::env(ENGINE_IN) == "" } {
  read_verilog $::env(ENGINE_NETLIST)
  link_design spmv_engine
}

# Set wire parasitics, with resistance on the bump layers
source $::env(PROJECT_DIR)/flow/common/rc.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
