# Parasitics of a routed level for the hand-off, one corner a session

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/extraction.tcl
read_corner $::env(VIEW_CORNER)
read_db $build_dir/$::env(STAGE).odb
extract_with_cuts
write_spef $::env(SPEF_OUT)
