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

.PHONY: own-checks check-scan check-reset check-link-reset check-shift-checks check-slvt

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

# AXI and pixel valids low at every clk edge of a core reset, RTL
TB_MODELS := tb/wrp_tb_pkg.sv tb/wrp_tb_apb_master.sv tb/wrp_tb_axi_memory.sv tb/wrp_tb_consumer.sv
LINK_RTL ?= $(sort $(wildcard rtl/*.sv))
LINK_WORK ?= $(CHECKS_DIR)/link-reset
LINK_SEED ?= 1
LINK_TIMEOUT ?= 300

check-link-reset: tests/reset/link_reset_tb.sv tests/reset/case_tasks.svh $(TB_MODELS)
	mkdir -p $(LINK_WORK)
	@status=0; log=$(LINK_WORK)/sim.log; \
	timeout $(LINK_TIMEOUT) $(POPPY) sim -nospecify --top link_reset_tb --threads 4 --seed $(LINK_SEED) -I tests/reset \
	  $(TB_MODELS) tests/reset/link_reset_tb.sv $(filter %_pkg.sv,$(LINK_RTL)) $(filter-out %_pkg.sv,$(LINK_RTL)) \
	  $(SRAM_MODELS) -v $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v +seed=$(LINK_SEED) > $$log 2>&1 || status=$$?; \
	errors=$$(grep -c '^ERROR: ' $$log); \
	grep -E '^(resets|after the resets|FAIL|ERROR|FATAL)' $$log | head -40; \
	if [ $$status -eq 124 ]; then \
	  echo "check-link-reset: FAIL, timed out after $(LINK_TIMEOUT) s, see $$log"; exit 1; fi; \
	if [ $$errors -ne 0 ]; then \
	  echo "check-link-reset: FAIL, $$errors design errors, see $$log"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q '^LINK PASS' $$log; then \
	  echo "check-link-reset: FAIL (exit $$status) $$(grep -m1 '^LINK' $$log || echo 'no summary line'), see $$log"; exit 1; fi; \
	echo "check-link-reset: PASS $$(grep -m1 '^LINK PASS' $$log | sed 's/^LINK PASS: //')"

# Scan shift in mid-frame, both resets and a whole case, one run a seed. The
# RTL's assertions print through the simulator's error call, and any such line
# fails the seed, as does a non-zero exit.
SHIFT_RTL ?= $(sort $(wildcard rtl/*.sv))
SHIFT_WORK ?= $(CHECKS_DIR)/shift-checks
SHIFT_SEEDS ?= 1 2 3 4
SHIFT_TIMEOUT ?= 300

check-shift-checks: tests/reset/shift_reset_tb.sv tests/reset/case_tasks.svh $(TB_MODELS)
	mkdir -p $(SHIFT_WORK)
	@failed=""; \
	for seed in $(SHIFT_SEEDS); do \
	  status=0; log=$(SHIFT_WORK)/sim_$$seed.log; \
	  timeout $(SHIFT_TIMEOUT) $(POPPY) sim -nospecify --top shift_reset_tb --threads 4 --seed $$seed -I tests/reset \
	    $(TB_MODELS) tests/reset/shift_reset_tb.sv $(filter %_pkg.sv,$(SHIFT_RTL)) $(filter-out %_pkg.sv,$(SHIFT_RTL)) \
	    $(SRAM_MODELS) -v $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v +seed=$$seed > $$log 2>&1 || status=$$?; \
	  errors=$$(grep -c '^ERROR: ' $$log); \
	  grep -E '^(FAIL|FATAL)' $$log | head -20; \
	  if [ $$status -eq 124 ]; then \
	    echo "seed $$seed: FAIL, timed out after $(SHIFT_TIMEOUT) s, see $$log"; failed="$$failed $$seed"; \
	  elif [ $$errors -ne 0 ]; then \
	    echo "seed $$seed: FAIL, $$errors design errors, first $$(grep -m1 '^ERROR: ' $$log | sed 's/^ERROR: //')"; \
	    failed="$$failed $$seed"; \
	  elif [ $$status -ne 0 ] || ! grep -q '^SHIFT PASS' $$log; then \
	    echo "seed $$seed: FAIL (exit $$status) $$(grep -m1 '^SHIFT' $$log || echo 'no summary line'), see $$log"; \
	    failed="$$failed $$seed"; \
	  else \
	    echo "seed $$seed: PASS, $$(grep -m1 '^SHIFT PASS' $$log | sed 's/^SHIFT PASS: seed [0-9]*, //')"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "check-shift-checks: FAIL, seeds$$failed of $(SHIFT_SEEDS)"; exit 1; fi; \
	echo "check-shift-checks: PASS, seeds $(SHIFT_SEEDS)"

# SLVT share of the synthesized netlist, or of the one named
SLVT_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/wrp.v)

check-slvt:
	python3 scripts/check_slvt.py $(SLVT_NETLIST)

.DEFAULT_GOAL := $(checks_mk_default_goal)
