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
