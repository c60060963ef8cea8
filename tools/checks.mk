# the project's own checks: the simulator poppy, layout sessions in laypnr

# a four-state netlist simulation from X, the kit's cells without their timing:
# $(call check_simulate,TOPS,FILES AND PLUSARGS,LOG); its status is left to the caller
check_simulate = timeout $(CHECK_TIMEOUT) poppy sim -nospecify --threads $(THREADS) $(addprefix --top ,$(1)) $(2) > $(3) 2>&1

# one timing session of the router's timer: $(call check_layout_run,SCRIPT,LOG)
check_layout_run = timeout $(CHECK_TIMEOUT) laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1

# an RTL simulation with one macro defined: $(call rtl_simulate,TOP,DEFINE,FILES AND PLUSARGS,LOG)
rtl_simulate = timeout $(CHECK_TIMEOUT) poppy sim --threads $(THREADS) --top $(1) -D $(2) $(3) > $(4) 2>&1

# settings that have the router's timer read a netlist as the sign-off timer does
check_timer_settings := tools/timer.tcl

# an RTL mutant held to its RTL through a netlist of the RTL, since eqcheck takes only
# a netlist as its second design; both jobs start from the reset with the clocks named:
# $(call mutant_equivalence,TOP,RTL_FILES,MUTANT_FILES,WORK_DIR,RESET,CLOCKS)
# WORK_DIR/rtl.status and WORK_DIR/mutant.status get the checker's exit status
define mutant_equivalence
	rm -rf $(4) && mkdir -p $(4)/in
	gatesyn ref --top $(1) $(foreach lib,$(LIB_SS),--lib $(lib)) --all-boxes -o $(4)/in/rtl.v $(2) \
		> $(4)/rtl_ref.log 2>&1 || { tail -20 $(4)/rtl_ref.log; exit 1; }
	gatesyn ref --top $(1) $(foreach lib,$(LIB_SS),--lib $(lib)) --all-boxes -o $(4)/in/mutant.v $(3) \
		> $(4)/mutant_ref.log 2>&1 || { tail -20 $(4)/mutant_ref.log; exit 1; }
	THREADS=$(THREADS) gatesyn --top $(1) $(foreach lib,$(LIB_SS),--lib $(lib)) --threads $(THREADS) --same-polarity \
		-o $(4)/in/net.v $(2) > $(4)/net.log 2>&1 || { tail -20 $(4)/net.log; exit 1; }
	@for design in rtl mutant; do \
		printf '%s\n' \
			"input_paths:" \
			"  - ['in/$$design.v', 'in/$$design.v.boxes']" \
			"  - ['in/net.v', 'in/$$design.v.boxes']" \
			"verilog_design1_top: '$(1)'" \
			"verilog_design2_top: '$(1)'" \
			"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIB_SS),'$(lib)'))]" \
			"mode: reset" \
			"reset: {$(5)}" \
			"reset_cycles: 3" \
			"golden_x: dont_care" \
			"coarse_cells: true" \
			"clock: [$(subst $(space),$(comma) ,$(foreach clock,$(6),'$(clock)'))]" \
			"control_rule: off" \
			"threads: $(THREADS)" \
			"budget_wall_s: 300" \
			"report_json: $$design.json" > $(4)/$$design.yaml; \
	done
	@cd $$(realpath $(4)) && for design in rtl mutant; do \
		timeout $(CHECK_TIMEOUT) eqcheck --config $$design.yaml > $$design.log 2>&1; echo $$? > $$design.status; \
		grep "Verdict" $$design.log | sed "s/^.*Verdict/$$design: Verdict/"; \
	done
endef

# a netlist with black boxes held to its RTL from the resets, scan held off, every clock
# named: $(call boxed_equivalence,TOP,RTL_FILES,NETLIST,STAGES_DIR,WORK_DIR,RESETS,CLOCKS,BOXES,LIBRARIES)
# WORK_DIR/status gets the checker's exit status. The synthesis stages instantiate the
# boxes without defining them, and the checker leaves out every stage that it cannot
# elaborate, so each stage's copy gets the boxes' ports appended.
define boxed_equivalence
	rm -rf $(5) && mkdir -p $(5)/in
	gatesyn ref --top $(1) $(foreach lib,$(9),--lib $(lib)) $(addprefix --blackbox ,$(8)) --remove-port scan_out \
		--findings $(5)/in/findings.txt -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
	python3 scripts/drop_port.py scan_out < $(3) > $(5)/in/net.v
	cp -rL $(4) $(5)/in/stages
	$(if $(8),for stage in $(5)/in/stages/*.v; do cat $(5)/in/ref.v.boxes >> $$stage || exit 1; done)
	@printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(1)'" \
		"verilog_design2_top: '$(1)'" \
		"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(9),'$(lib)'))]" \
		"mode: reset" \
		"reset: {$(6)}" \
		"reset_cycles: 3" \
		"golden_x: dont_care" \
		"coarse_cells: true" \
		"clock: [$(subst $(space),$(comma) ,$(foreach clock,$(7),'$(clock)'))]" \
		$(if $(word 2,$(7)),"control_rule: off") \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: 1500" \
		"report_json: report.json" > $(5)/job.yaml
	@cd $$(realpath $(5)) && { timeout $(CHECK_TIMEOUT) eqcheck --config job.yaml > equivalence.log 2>&1; echo $$? > status; }; \
		grep -m1 "Verdict:" equivalence.log | sed "s/^.*\] Verdict:/Verdict:/" | grep . || tail -5 equivalence.log; \
		python3 -c 'import json; report = json.load(open("report.json")); counted = report["counted"]; used = report["resources"]; \
			print("%d outputs and %d box pins compared in %.0f s, peak %d MB" % (counted["outputs_compared"], \
			counted["box_pins_compared"], used["wall_s"], used["peak_rss_mb"]))' 2> /dev/null || true
endef
