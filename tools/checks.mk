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
