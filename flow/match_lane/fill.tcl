source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_lane/setup.tcl
load_stage 7_route

# Every gap in the rows gets a filler, the padding sites too. Left empty, a
# padding site cut the n-well, and 462 islands of cells reached no tap.
filler_placement $filler_cells
global_connect
check_supplies
check_placement -verbose
save_stage 8_fill
