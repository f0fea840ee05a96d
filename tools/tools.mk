# Tool calls of the flow: gatesyn (synthesis), laypnr (layout), eqcheck (equivalence)

TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version)

# Layout hooks, sourced by every layout step after its constraints
export FLOW_HOOKS := tools/layout_hooks.tcl

# $(call synthesize,LOG)
# The SYNTH_* variables are set on the rule, see tools/synth.tcl.
define synthesize
	gatesyn --run-record $(basename $(1)).json tools/synth.tcl > $(1) 2>&1 \
	  || { tail -40 $(1); exit 1; }
endef

# $(call layout,SCRIPT,LOG)
define layout
	laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null \
	  || { tail -40 $(2); exit 1; }
endef

# $(call repair_rounds,ROUTE_LOG,OUTPUT)
# A table of the rounds of the repair on extracted wires, from the route step's log
define repair_rounds
	$(PYTHON_EXE) tools/routed_rounds.py $(1) $(2)
endef

# $(call prove_equivalent,TOP,RTL,DEFINES,NETLIST,STAGES,FOLDER,INCLUDE_FOLDERS)
# The reference drops the scan outputs, as the netlist copy does, and scan_en
# is held at 0. eqcheck refuses paths through symbolic links and inputs in its
# own folder, so it runs in the real folder with its inputs in in/.
define prove_equivalent
	rm -rf $(6) && mkdir -p $(6)/in
	@echo "gatesyn ref --top $(1) ... > $(6)/in/reference.v"
	@gatesyn ref --top $(1) $(addprefix --lib ,$(LIBS_SS)) $(addprefix -I ,$(7)) $(addprefix -D ,$(3)) \
	  --remove-port scan_out --findings $(6)/in/findings.txt -o $(6)/in/reference.v $(2) \
	  > $(6)/reference.log 2>&1 || { tail -20 $(6)/reference.log; exit 1; }
	cp $(4) $(6)/in/netlist.v
	cp -r $(5) $(6)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files:"; \
	  $(foreach lib,$(LIBS_SS),echo "  - '$(lib)'";) \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(6)/job.yaml
	cd $$(realpath $(6)) && eqcheck --config job.yaml > run.log 2>&1 \
	  || { tail -30 run.log; echo "equivalence: $(1) not proved"; exit 1; }
	@grep -h "Verdict" $(6)/run.log
endef

# The open extraction that sign-off runs, for the top's repair under crosstalk
# (flow/top_xtalk.tcl): on release 1.4's tile laypnr's own extraction kept
# 2.4 pF of coupling where this one keeps 5.6 pF, as sign-off does.
export COUPLED_EXTRACTOR = openroad -threads $(THREADS) -no_splash -exit

# The layout tool for scripts that a layout step runs on its own database
# (the crosstalk steps' net tables)
export LAYOUT_TOOL = laypnr -threads $(THREADS) -no_splash -exit
