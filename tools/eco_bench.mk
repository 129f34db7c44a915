# Release 1.0's bench on the ECO's netlist: it must fail, and on a falloff case

ECO_NETLIST ?= build/eco/flow/results/asap7/wrp/eco/6_final.v
ECO_BENCH_WORK ?= $(or $(ECO_DIR),build/eco)/old-bench
ECO_BENCH_TIMEOUT ?= 600
ECO_BENCH_THREADS ?= 4
ECO_BENCH_FILES := tb/wrp_tb_pkg.sv tb/wrp_tb_apb_master.sv tb/wrp_tb_axi_memory.sv tb/wrp_tb_consumer.sv tb/wrp_tb.sv

# The register tests at the start of every run hold the falloff cases. The
# small case's three frames follow in about 16,000 clk cycles.
ECO_BENCH_ARGS ?= +test=register +case=small +seed=1 +timeout_cycles=40000 +period_ns=0.8888

.PHONY: eco-old-bench

# The kit models its RVT cells only, so the copy names the RVT twin of
# every LVT and SLVT cell. The run passes only when the first error that
# the bench reports is on a falloff case.
eco-old-bench: $(ECO_NETLIST) $(ECO_BENCH_FILES)
	mkdir -p $(ECO_BENCH_WORK)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(ECO_NETLIST) > $(ECO_BENCH_WORK)/netlist.v
	@status=0; log=$(ECO_BENCH_WORK)/sim.log; \
	timeout $(ECO_BENCH_TIMEOUT) $(POPPY) sim -nospecify --top wrp_tb --threads $(ECO_BENCH_THREADS) \
	  --timescale 1ns/1ps $(ECO_BENCH_FILES) $(ECO_BENCH_WORK)/netlist.v $(SRAM_MODELS) \
	  $(addprefix -v ,$(CELL_MODELS)) $(ECO_BENCH_ARGS) > $$log 2>&1 || status=$$?; \
	first=$$(grep -m1 '^ERROR' $$log); \
	grep -E '^(ERROR|SUMMARY|BENCH)' $$log | head -12; \
	if [ $$status -eq 124 ]; then \
	  echo "eco-old-bench: FAIL, the simulation timed out after $(ECO_BENCH_TIMEOUT) s, see $$log"; exit 1; fi; \
	if grep -q '^BENCH PASS' $$log; then \
	  echo "eco-old-bench: FAIL, the release 1.0 bench passes on $(ECO_NETLIST)"; exit 1; fi; \
	if ! grep -q '^BENCH FAIL' $$log; then \
	  echo "eco-old-bench: FAIL, the simulation ended without a verdict (exit $$status), see $$log"; exit 1; fi; \
	case "$$first" in \
	  *"falloff limit"*) ;; \
	  *) echo "eco-old-bench: FAIL, the bench failed before any falloff case: $$first"; exit 1 ;; \
	esac; \
	echo "eco-old-bench: PASS, the release 1.0 bench fails on $(ECO_NETLIST) at its falloff cases, as it must"
