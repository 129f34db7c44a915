# Tools of the flow, and the synthesis and equivalence targets

# The including Makefile keeps its own default target.
flow_mk_default_goal := $(.DEFAULT_GOAL)

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
OPENROAD_EXE ?= $(shell command -v laypnr)
FLOW_HOME ?= /opt/orfs/flow
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
comma := ,
empty :=
space := $(empty) $(empty)

# synthesis
SYNTH_TOP ?= wrp
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/wrp_func.sdc
SYNTH_VT ?= RVT LVT SLVT
SYNTH_THREADS ?= 8
SYNTH_RTL := rtl/wrp_pkg.sv $(filter-out rtl/wrp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT),$(sort $(wildcard $(NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
              $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeram_256x64.lib

.PHONY: synth equiv

synth: $(SYNTH_DIR)/$(SYNTH_TOP).v

$(SYNTH_DIR)/$(SYNTH_TOP).v: $(SYNTH_RTL) $(SYNTH_SDC) tools/synth.tcl tools/flow.mk
	rm -rf $(SYNTH_DIR)/stages $@
	mkdir -p $(SYNTH_DIR)
	start=$$(date +%s); \
	FLOW_HOME=$(FLOW_HOME) SYNTH_TOP=$(SYNTH_TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_VT="$(SYNTH_VT)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_RTL="$(SYNTH_RTL)" \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1; \
	status=$$?; \
	echo "wall $$(( $$(date +%s) - start )) s" >> $(SYNTH_DIR)/synth.log; \
	grep -E '^(ERROR|Note: \[FLOW-04[0-2]\])' $(SYNTH_DIR)/synth.log; \
	exit $$status

# Equivalence of a netlist with the RTL: the synthesized one by default, or the
# one that the layout flow writes (make equiv EQUIV_NETLIST=...). scan_en is held
# low and scan_out is taken off both sides. The checker refuses paths through a
# link and inputs in its own folder, so it runs in the real folder with its
# inputs one level below.
EQUIV_SYNTH ?= $(SYNTH_DIR)/$(SYNTH_TOP).v
EQUIV_NETLIST ?= $(EQUIV_SYNTH)
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_DIR ?= build/equiv
EQUIV_WALL_S ?= 600
EQUIV_THREADS ?= 8
EQUIV_CLOCKS ?= clk pclk
EQUIV_REMOVED ?= scan_out

# The job takes an x of the reference as any value, which holds only for the
# read of the AXI skid queue past its end. Any other x, or a read past an end
# elsewhere, stops the check.
EQUIV_X_FOUND := ^(x|z|undriven|full_case|parallel_case) |can pass the end
EQUIV_X_KNOWN := ^x (Index in wrp|Const in wrp|u_axi\.head_id|u_axi\.beat_data)$$|^warning (\S*/)?rtl/wrp_axi_rd\.sv:[0-9]+: this read of queue_(id|data) can pass

EQUIV_FILL = sed -e 's|@TOP@|$(SYNTH_TOP)|g' -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL_S@|$(EQUIV_WALL_S)|' \
  -e 's|@CLOCKS@|$(subst $(space),$(comma)$(space),$(strip $(EQUIV_CLOCKS)))|' \
  -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))|'

# The stage hints fit the synthesized netlist alone, so a netlist of the layout
# is proved in two steps: the RTL against the synthesized netlist, then that
# netlist against the layout's, register by register. The layout's spare
# cells have no partner and are taken off its copy.
equiv: $(EQUIV_SYNTH) $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	  --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(SYNTH_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	! grep -E '$(EQUIV_X_FOUND)' $(EQUIV_DIR)/in/ref.found | grep -vE '$(EQUIV_X_KNOWN)' \
	  || { echo "equiv: the reference has x beyond the skid queue read"; exit 1; }
	tclsh tools/remove_ports.tcl $(EQUIV_SYNTH) $(EQUIV_DIR)/in/net.v $(SYNTH_TOP) $(EQUIV_REMOVED)
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/hints
	$(EQUIV_FILL) tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml
ifneq ($(abspath $(EQUIV_NETLIST)),$(abspath $(EQUIV_SYNTH)))
	mkdir -p $(EQUIV_DIR)/layout/in
	cp $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/ref.v.boxes $(EQUIV_DIR)/layout/in/
	tclsh tools/remove_ports.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/layout/in/layout.v $(SYNTH_TOP) $(EQUIV_REMOVED)
	tclsh tools/remove_spares.tcl $(EQUIV_DIR)/layout/in/layout.v $(EQUIV_DIR)/layout/in/layout.v
	$(EQUIV_FILL) tools/equiv_layout.yaml.in > $(EQUIV_DIR)/layout/job.yaml
	cd $$(realpath $(EQUIV_DIR)/layout) && $(EQCHECK) --config job.yaml
endif

.DEFAULT_GOAL := $(flow_mk_default_goal)
