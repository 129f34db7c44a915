# Liberty model of the routed block in one mode at one corner

# This corner's libraries alone, since with two corners loaded the fast model
# took the slow corner's minimum period. The SRAMs have one view for all three.
set corner $::env(HANDOFF_CORNER)
foreach file [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}

read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# The model must hold the block's own delays only. The integrator's clock
# source latency and port drive come from the top.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(HANDOFF_LIB_OUT)
