# four-state simulation of every bench run, for the Makefile's include

SIM_DIR := build/xcheck
SIM_CELLS ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_RUNS = $(shell python3 -c 'import json; print("\n".join(r.replace(" ", ",") for r in json.load(open("designs/eca_top.json"))["bench"]["plusargs"]))')

.PHONY: xcheck

# every run must end in BENCH PASS from an unknown start: the bench fails a
# run where a control output is unknown after reset
xcheck:
	@mkdir -p $(SIM_DIR)
	@{ ls rtl/macros/*.sv; python3 scripts/design_files.py eca_top files; \
		python3 scripts/design_files.py eca_top bench; } > $(SIM_DIR)/files.f
	@status=0; for run in $(SIM_RUNS); do \
		log=$(SIM_DIR)/$$(echo $$run | tr -d '+' | tr '=' '_').log; \
		poppy sim -v $(SIM_CELLS) -f $(SIM_DIR)/files.f --top eca_tb $$(echo $$run | tr ',' ' ') +period_ns=1 \
			> $$log 2>&1 || true; \
		last=$$(tail -n 1 $$log); echo "poppy $$run: $$last"; \
		[ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log || status=1; \
	done; exit $$status

# gate-level simulation of the final netlists with the kit's cell models,
# timing checks and paths off
GATE_SIM ?= poppy sim --threads $(or $(CHECK_JOBS),4) -nospecify
