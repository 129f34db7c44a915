# Clock tree and the timing repair behind it (flow/scripts/cts.tcl)

# slew limit of the tree at the slow corner, in ps
export CTS_MAX_SLEW = 50

# Behind the tree the constraints are read again, now with scan_en free, so
# that the shift paths get hold repair too. Margins in ps.
export FLOW_CONSTRAINTS = $(PROJECT_DIR)/constraints/wrp_flow.sdc
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
