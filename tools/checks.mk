# Own checks beside sign-off: scan shift, outputs after reset, SLVT share

# The including Makefile keeps its own default target.
checks_mk_default_goal := $(.DEFAULT_GOAL)

POPPY ?= poppy
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= build/checks
CHECK_TIMEOUT ?= 1200

KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_MODELS := $(addprefix $(KIT_VERILOG)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SRAM_MODELS := macros/fakeram_256x128.v macros/fakeram_256x64.v

.PHONY: own-checks check-scan check-reset check-slvt

# every check runs, and any failure fails the whole
own-checks:
	@status=0; \
	for check in check-scan check-reset check-slvt; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# scan shift through every chain of the placed netlist
SCAN_PLACED ?= build/flow/results/asap7/wrp/base/3_place.odb
SCAN_WORK ?= $(CHECKS_DIR)/scan
SCAN_NETLIST ?= $(SCAN_WORK)/wrp_placed.v
SCAN_LEFS := $(addprefix $(KIT_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)

# The place-and-route tool reads its own database, and openroad a DEF
# (SCAN_PLACED=....def).
$(SCAN_WORK)/wrp_placed.v: $(SCAN_PLACED) scripts/check_scan.tcl
	mkdir -p $(@D)
	rm -f $@
	NETLIST_OUT=$@ $(if $(filter %.def,$(SCAN_PLACED)),LEF_FILES="$(SCAN_LEFS)" DEF_IN=$(SCAN_PLACED) $(OPENROAD), \
	  STAGE_DB=$(SCAN_PLACED) $(or $(OPENROAD_EXE),laypnr)) -no_init -exit scripts/check_scan.tcl \
	  > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
	test -s $@

check-scan: $(SCAN_NETLIST) scripts/check_scan.py tests/scan/scan_tb.sv
	mkdir -p $(SCAN_WORK)/include
	rm -f $(SCAN_WORK)/chains.txt $(SCAN_WORK)/include/scan_chains.svh $(SCAN_WORK)/sim_netlist.v
	@status=0; \
	python3 scripts/check_scan.py $(SCAN_NETLIST) --table $(SCAN_WORK)/chains.txt \
	  --header $(SCAN_WORK)/include/scan_chains.svh --sim-netlist $(SCAN_WORK)/sim_netlist.v || status=$$?; \
	timeout $(CHECK_TIMEOUT) $(POPPY) sim -nospecify --top scan_tb --threads 4 -I $(SCAN_WORK)/include \
	  tests/scan/scan_tb.sv $(SCAN_WORK)/sim_netlist.v $(SRAM_MODELS) $(addprefix -v ,$(CELL_MODELS)) \
	  > $(SCAN_WORK)/sim.log 2>&1 || status=$$?; \
	grep -E '^(pass|FAIL|FATAL|SCAN)' $(SCAN_WORK)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(SCAN_WORK)/sim.log; then \
	  echo "check-scan failed (exit $$status), see $(SCAN_WORK)/sim.log"; exit 1; fi

# control outputs after both resets, RTL from an all-X start
RESET_RTL ?= $(sort $(wildcard rtl/*.sv))
RESET_WORK ?= $(CHECKS_DIR)/reset

check-reset: tests/reset/reset_tb.sv
	mkdir -p $(RESET_WORK)
	@status=0; \
	timeout $(CHECK_TIMEOUT) $(POPPY) sim -nospecify --top reset_tb --seed 1 tests/reset/reset_tb.sv \
	  $(filter %_pkg.sv,$(RESET_RTL)) $(filter-out %_pkg.sv,$(RESET_RTL)) $(SRAM_MODELS) \
	  -v $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(RESET_WORK)/sim.log 2>&1 || status=$$?; \
	grep -E '^(resets|FAIL|FATAL|RESET|[0-9]+ clk)' $(RESET_WORK)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^RESET PASS' $(RESET_WORK)/sim.log; then \
	  echo "check-reset failed (exit $$status), see $(RESET_WORK)/sim.log"; exit 1; fi

# SLVT share of the synthesized netlist, or of the one named
SLVT_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/wrp.v)

check-slvt:
	python3 scripts/check_slvt.py $(SLVT_NETLIST)

.DEFAULT_GOAL := $(checks_mk_default_goal)
