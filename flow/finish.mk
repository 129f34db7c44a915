# Fill, final report and GDS

# The fakeram views come without a layout, so their cells stay empty in the
# merged GDS.
export GDS_ALLOW_EMPTY = fakeram_256x.*

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_rc.tcl
