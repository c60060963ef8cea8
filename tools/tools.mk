# synthesis gatesyn, layout laypnr, simulation poppy, equivalence eqcheck

THREADS ?= 4
# synthesis and layout run at a pinned thread count, which neither the environment nor
# make's command line can change, so that a rebuild repeats the released layout exactly;
# THREADS sets only the checks
override LAYOUT_THREADS := 4

# synthesis of one level: $(call synthesize,TOP,OUT_DIR,SDC,FILES)
synthesize = THREADS=$(LAYOUT_THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# one layout session from the project's root, its status left to the caller:
# $(call layout_run,SCRIPT,LOG)
layout_run = laypnr -exit -no_splash -threads $(LAYOUT_THREADS) -log $(2) $(1) > /dev/null 2>&1

# one layout stage, which stops make on an error: $(call layout_stage,SCRIPT,LOG)
layout_stage = $(layout_run) || { grep -E "^(\[?ERROR|Error)" $(2) | head -20; tail -20 $(2); exit 1; }

# equivalence of a layout netlist with the RTL, scan held off, from a reset:
# $(call equivalence,TOP,RTL_FILES,NETLIST,STAGES_DIR,WORK_DIR,RESET)
# the checker refuses paths through links and inputs in its own folder, so it runs in
# the real folder with its inputs one level below; the RTL reads past the end of some
# vectors (x in the reference), which needs golden_x dont_care and so free registers,
# and without a named reset the search found no relation in 15 minutes
define equivalence
	rm -rf $(5) && mkdir -p $(5)/in
	gatesyn ref --top $(1) $(foreach lib,$(LIB_SS) $(MACRO_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(5)/in/findings.txt -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 \
		|| { tail -20 $(5)/ref.log; exit 1; }
	python3 scripts/drop_port.py scan_out < $(3) > $(5)/in/net.v
	cp -r $(4) $(5)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(1)'" \
		"verilog_design2_top: '$(1)'" \
		"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIB_SS) $(MACRO_LIBS),'$(lib)'))]" \
		"mode: reset" \
		"reset: {$(6)}" \
		"reset_cycles: 3" \
		"golden_x: dont_care" \
		"coarse_cells: true" \
		"clock: ['clk_core']" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: 900" \
		"report_json: report.json" > $(5)/job.yaml
	cd $$(realpath $(5)) && eqcheck --config job.yaml > equivalence.log 2>&1; \
		status=$$?; tail -5 equivalence.log; exit $$status
endef

space := $(subst ,, )
comma := ,

tool-versions:
	gatesyn --version && laypnr --version && poppy --version && eqcheck --version

.PHONY: tool-versions
