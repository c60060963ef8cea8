include tools/checks.mk

.PHONY: flat-timing flat-correlation clamp-check upf-check ir-check bump-check target-check xcheck xcheck-lane xcheck-top power-cycle \
	scan-shift own-checks loss-table spare-check spare-check-faults spare-check-used-faults scan-loss scan-loss-faults \
	version-metal version-metal-faults end-gaps end-gaps-faults \
	version-select-proof version-select-proof-faults top-equivalence top-equivalence-faults \
	top-equivalence-faults-deep rate-random rate-random-faults

THREADS ?= 4
CHECK_TIMEOUT ?= 1800
CHECK_DIR := build/checks

# final layouts of both levels, and sign-off's export and extraction of each
CHECK_LANE_DIR := build/pme_lane
CHECK_TOP_DIR := build/pme_cluster
LANE_NETLIST ?= $(CHECK_LANE_DIR)/final.v
TOP_NETLIST ?= $(CHECK_TOP_DIR)/eco.v
LANE_DEF ?= $(CHECK_LANE_DIR)/final.def
TOP_DEF ?= $(CHECK_TOP_DIR)/eco.def
LANE_LEF ?= $(CHECK_LANE_DIR)/pme_lane.lef
SIGNOFF_LANE ?= build/signoff/pme_lane
SIGNOFF_TOP ?= build/signoff/pme_cluster

# kit views and models, by path in the installed platform
CHECK_KIT := $(FLOW_HOME)/platforms/asap7
KIT_MODELS = $(wildcard $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_*.v) $(CHECK_KIT)/verilog/stdcell/empty.v
MACRO_MODELS = $(wildcard rtl/models/*.sv)
KIT_LEFS = $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef $(wildcard $(CHECK_KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(CHECK_KIT)/lef/fakeram_256x128.lef $(CHECK_KIT)/lef/fakeram_256x64.lef $(CHECK_KIT)/lef/fakeram7_128x64.lef
# the bench and package that the simulations read; version 2 names its patched copies
CHECK_BENCH ?= tb
CHECK_PKG ?= rtl/pme_pkg.sv
SIM_MODELS = $(KIT_MODELS) $(CHECK_DIR)/kit_flavours.v $(MACRO_MODELS) $(CHECK_PKG)

# a check stops at the first input that is missing
define check_inputs
	@for file in $(1); do \
		if [ ! -r $$file ]; then echo "FAIL $@: $$file does not exist"; exit 1; fi; \
	done
endef

# a simulation passes with every pass line, each written with underscores for spaces:
# $(call check_passed,LOG,LINES)
define check_passed
	@grep -E "^(ERROR|FATAL|XCHECK|SCAN|POWER|BENCH)" $(1) | tail -30
	@for line in $(2); do \
		grep -q "^$${line//_/ }$$" $(1) || { echo "FAIL $@: no '$${line//_/ }' in $(1)"; exit 1; }; \
	done
endef

$(CHECK_DIR)/kit_flavours.v: scripts/kit_flavours.py
	@mkdir -p $(@D)
	python3 scripts/kit_flavours.py --models $(KIT_MODELS) --out $@

# flat timing in every mode at the slow and the fast corner
FLAT_TOP_NETLIST ?= $(SIGNOFF_TOP)/layout/final.v
FLAT_LANE_NETLIST ?= $(SIGNOFF_LANE)/layout/final.v
FLAT_TOP_PARASITICS ?= $(SIGNOFF_TOP)/parasitics
FLAT_LANE_PARASITICS ?= $(SIGNOFF_LANE)/parasitics

flat-timing:
	$(call check_inputs,$(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) $(FLAT_TOP_PARASITICS)/SS.spef $(FLAT_TOP_PARASITICS)/FF.spef \
		$(FLAT_LANE_PARASITICS)/SS.spef $(FLAT_LANE_PARASITICS)/FF.spef)
	@mkdir -p $(CHECK_DIR)/flat
	@status=0; \
	for mode in func lanes_off shift; do \
		for corner in slow fast; do \
			spef=$$([ $$corner = slow ] && echo SS || echo FF); \
			FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(CHECK_DIR)/flat FLAT_TIMER_SETTINGS=$(check_timer_settings) \
			FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
			FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$$spef.spef FLAT_LANE_SPEF=$(FLAT_LANE_PARASITICS)/$$spef.spef \
			$(call check_layout_run,scripts/flat_timing.tcl,$(CHECK_DIR)/flat/$$mode.$$corner.log) || status=1; \
			grep -E "^FLAT" $(CHECK_DIR)/flat/$$mode.$$corner.log || { echo "FAIL $$mode $$corner: no figures"; status=1; }; \
		done; \
	done; \
	exit $$status

# the worst paths of flat timing inside the top and through the lanes' pins, against the
# slack that sign-off's own runs of both levels give at the same endpoints
FLAT_TOP_TIMING ?= $(SIGNOFF_TOP)/timing
FLAT_LANE_TIMING ?= $(SIGNOFF_LANE)/timing
FLAT_TOLERANCE ?= 1.0

flat-correlation:
	$(call check_inputs,$(foreach mode,func lanes_off shift,$(foreach corner,slow fast,$(CHECK_DIR)/flat/$(mode).$(corner).paths)))
	python3 scripts/flat_correlation.py --flat $(CHECK_DIR)/flat --top $(FLAT_TOP_TIMING) --lane $(FLAT_LANE_TIMING) \
		--tolerance $(FLAT_TOLERANCE) --out $(CHECK_DIR)/flat/correlation.txt

# every lane output clamped as the UPF declares
CLAMP_NETLIST ?= $(TOP_NETLIST)

clamp-check:
	$(call check_inputs,$(CLAMP_NETLIST) $(LANE_NETLIST) upf/pme_cluster.upf)
	python3 scripts/check_clamps.py --netlist $(CLAMP_NETLIST) --lane $(LANE_NETLIST) --upf upf/pme_cluster.upf \
		--models $(KIT_MODELS) --macros $(MACRO_MODELS)

# static drop of each level against its share, maps of both rails, bumps over the lanes
IR_LANE ?= $(SIGNOFF_LANE)
IR_TOP ?= $(SIGNOFF_TOP)
BUMPS ?= $(CHECK_TOP_DIR)/bumps.csv

ir-check:
	$(call check_inputs,$(BUMPS) $(TOP_DEF) $(LANE_LEF))
	python3 scripts/check_ir.py --lane $(IR_LANE) --top $(IR_TOP) \
		--lane-limits signoff/pme_lane.limits.toml --top-limits signoff/pme_cluster.limits.toml \
		--bumps $(BUMPS) --top-def $(TOP_DEF) --lef $(LANE_LEF) --out $(CHECK_DIR)/ir

# SLVT share of both final layouts, the lane's utilization and the top's channels
target-check:
	$(call check_inputs,$(LANE_DEF) $(TOP_DEF) $(LANE_LEF))
	python3 scripts/check_targets.py --lane-def $(LANE_DEF) --top-def $(TOP_DEF) --lane-settings flow/lane/settings.tcl \
		--top-settings flow/top/settings.tcl --lef $(KIT_LEFS) $(LANE_LEF)

# no control output unknown after reset, on each level's synthesized netlist
XCHECK_LANE_NETLIST ?= $(CHECK_LANE_DIR)/synth.v
XCHECK_TOP_NETLIST ?= $(CHECK_TOP_DIR)/synth.v

xcheck: xcheck-lane xcheck-top

xcheck-lane: $(CHECK_DIR)/kit_flavours.v
	$(call check_inputs,$(XCHECK_LANE_NETLIST))
	$(call check_simulate,pme_lane_xcheck_tb,$(SIM_MODELS) $(XCHECK_LANE_NETLIST) $(CHECK_BENCH)/gate/pme_lane_xcheck_tb.sv,$(CHECK_DIR)/xcheck_lane.log) \
		|| { tail -20 $(CHECK_DIR)/xcheck_lane.log; exit 1; }
	$(call check_passed,$(CHECK_DIR)/xcheck_lane.log,XCHECK_PASS)

xcheck-top: $(CHECK_DIR)/kit_flavours.v
	$(call check_inputs,$(XCHECK_TOP_NETLIST) $(XCHECK_LANE_NETLIST))
	$(call check_simulate,pme_cluster_xcheck_tb,$(SIM_MODELS) $(XCHECK_LANE_NETLIST) $(XCHECK_TOP_NETLIST) \
		$(CHECK_BENCH)/gate/pme_cluster_xcheck_tb.sv,$(CHECK_DIR)/xcheck_top.log) || { tail -20 $(CHECK_DIR)/xcheck_top.log; exit 1; }
	$(call check_passed,$(CHECK_DIR)/xcheck_top.log,XCHECK_PASS)

# the power case with every lane output unknown while the lanes are off; until the top is
# routed it runs on the top's latest netlist, and says so
POWER_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_NETLIST) $(CHECK_TOP_DIR)/synth.v))
POWER_CASE ?= power

power-cycle: $(CHECK_DIR)/kit_flavours.v
	$(call check_inputs,$(POWER_TOP_NETLIST) $(LANE_NETLIST))
	@if [ "$(POWER_TOP_NETLIST)" != "$(TOP_NETLIST)" ]; then \
		echo "NOTE power-cycle: the top is $(POWER_TOP_NETLIST), not the final netlist $(TOP_NETLIST)"; fi
	$(call check_simulate,pme_cluster_tb pme_lane_power_off,+case=$(POWER_CASE) $(SIM_MODELS) $(LANE_NETLIST) \
		$(POWER_TOP_NETLIST) $(CHECK_BENCH)/pme_record_check.sv $(CHECK_BENCH)/pme_cluster_tb.sv $(CHECK_BENCH)/gate/pme_lane_power_off.sv,$(CHECK_DIR)/power_cycle.log) \
		|| { tail -20 $(CHECK_DIR)/power_cycle.log; exit 1; }
	$(call check_passed,$(CHECK_DIR)/power_cycle.log,BENCH_PASS POWER_CYCLE_PASS)

# a pattern through every chain at the shift clock
SCAN_TOP_NETLIST ?= $(TOP_NETLIST)

scan-shift: $(CHECK_DIR)/kit_flavours.v
	$(call check_inputs,$(SCAN_TOP_NETLIST) $(LANE_NETLIST))
	python3 scripts/scan_chains.py --top $(SCAN_TOP_NETLIST) --lane $(LANE_NETLIST) --models $(KIT_MODELS) \
		--macros $(MACRO_MODELS) --out $(CHECK_DIR)/scan_chains.hex
	$(call check_simulate,pme_cluster_scan_tb,+chains=$(CHECK_DIR)/scan_chains.hex $(SIM_MODELS) $(LANE_NETLIST) \
		$(SCAN_TOP_NETLIST) $(CHECK_BENCH)/gate/pme_cluster_scan_tb.sv,$(CHECK_DIR)/scan_shift.log) || { tail -25 $(CHECK_DIR)/scan_shift.log; exit 1; }
	$(call check_passed,$(CHECK_DIR)/scan_shift.log,SCAN_PASS)

# bytes a cycle lost to each cause in the measured windows, on the RTL with the loss monitor
# and the bound on row read waits, which the sign-off bench leaves out since both reach
# into the design
LOSS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pme_cluster.json"))["files"]))')
LOSS_CASES ?= workload:peak_bytes_per_cycle midtuple:midtuple_bytes_per_cycle large:large_bytes_per_cycle

loss-table: $(CHECK_DIR)/kit_flavours.v
	@mkdir -p $(CHECK_DIR)/loss
	@for entry in $(LOSS_CASES); do \
		case=$${entry%%:*}; \
		$(call rtl_simulate,pme_cluster_tb,LOSS_MONITOR,+case=$$case $(filter-out rtl/pme_pkg.sv,$(SIM_MODELS)) $(LOSS_RTL) tb/pme_loss_monitor.sv tb/pme_row_wait_monitor.sv \
			tb/pme_record_check.sv tb/pme_cluster_tb.sv,$(CHECK_DIR)/loss/$$case.log) || { tail -20 $(CHECK_DIR)/loss/$$case.log; exit 1; }; \
		grep -q "^BENCH PASS$$" $(CHECK_DIR)/loss/$$case.log || { echo "FAIL loss-table: $$case did not pass"; exit 1; }; \
		python3 scripts/loss_table.py $(CHECK_DIR)/loss/$$case.log --figure $${entry#*:} || exit 1; \
	done

# line rate with flows in random order, on the RTL with sign-off's file list: the model
# writes the cases into the build, four simulations run at a time on one thread each,
# and the table fails while a paced case with a retry on every step falls below the
# line rate, which is a listed miss
RATE_DIR := $(CHECK_DIR)/rate_cases
RATE_LOGS := $(CHECK_DIR)/rate_logs
RATE_JOBS ?= 4
RATE_THREADS ?= 1
RATE_MODEL := model/gen_cases.py model/cluster.py model/compiler.py model/lane.py rtl/pme_pkg.sv
RATE_BENCH := tb/pme_record_check.sv tb/pme_cluster_tb.sv
rate_cases = python3 model/gen_cases.py --rate --list

.NOTINTERMEDIATE: $(RATE_DIR)/%/plan.hex

$(RATE_DIR)/%/plan.hex: $(RATE_MODEL)
	@mkdir -p $(RATE_DIR)
	python3 model/gen_cases.py --out $(RATE_DIR) $*

$(RATE_LOGS)/%.pass: $(RATE_DIR)/%/plan.hex $(CHECK_DIR)/kit_flavours.v $(RATE_BENCH) designs/pme_cluster.json \
	$(wildcard rtl/*.sv) $(MACRO_MODELS)
	@mkdir -p $(@D)
	@rm -f $@
	$(call rtl_simulate,pme_cluster_tb,RATE_TRAFFIC,+case=$* +cases=$(RATE_DIR) $(filter-out rtl/pme_pkg.sv,$(SIM_MODELS)) \
		$(LOSS_RTL) $(RATE_BENCH),$(@D)/$*.log) || { tail -20 $(@D)/$*.log; echo "FAIL rate-random: $* did not finish"; exit 1; }
	@grep -q "^BENCH PASS$$" $(@D)/$*.log || { echo "FAIL rate-random: $* did not pass"; exit 1; }
	@grep "^FIGURE" $(@D)/$*.log | sed "s/^/$*: /"
	@touch $@

rate-random:
	@cases=$$($(rate_cases)) && test -n "$$cases" || { echo "FAIL rate-random: the model named no case"; exit 1; }; \
	$(MAKE) --no-print-directory -k -j$(RATE_JOBS) THREADS=$(RATE_THREADS) $$(printf '$(RATE_LOGS)/%s.pass ' $$cases) \
		|| { echo "FAIL rate-random: a case did not run to BENCH PASS"; exit 1; }; \
	python3 scripts/rate_table.py --logs $(RATE_LOGS) --csv $(CHECK_DIR)/rate_table.csv $$cases

# the table must pass an intact log and a paced case exactly at the line rate, and fail
# a log without a figure, a figure that it cannot read, a case without a log, and a
# paced case one byte short of the line rate
RATE_FAULT_CASE ?= rate_full_1
RATE_FAULT_PACED ?= rate_paced_retry_1
RATE_FAULT_DIR := $(CHECK_DIR)/rate_faults
rate_fault_log = python3 tests/cases/rate_table_faults/edit_log.py --log $(RATE_LOGS)/$(2).log --out $(RATE_FAULT_DIR)/$(1)/$(2).log $(3)

# one set of logs: $(call rate_fault_table,SET,CASES,EXPECTED); EXPECTED is pass, or
# text that the table must print when it fails
define rate_fault_table
	@if python3 scripts/rate_table.py --logs $(RATE_FAULT_DIR)/$(1) --csv $(RATE_FAULT_DIR)/$(1)/rate_table.csv $(2) \
		> $(RATE_FAULT_DIR)/$(1)/table.log 2>&1; then passed=1; else passed=0; fi; \
	if [ "$(3)" = pass ]; then \
		test $$passed = 1 || { cat $(RATE_FAULT_DIR)/$(1)/table.log; echo "FAIL rate-random-faults: the $(1) logs failed"; exit 1; }; \
		echo "rate-random-faults: $(1): passed"; \
	else \
		test $$passed = 0 || { echo "FAIL rate-random-faults: the table passed the $(1) logs"; exit 1; }; \
		grep -Fq "$(3)" $(RATE_FAULT_DIR)/$(1)/table.log \
			|| { cat $(RATE_FAULT_DIR)/$(1)/table.log; echo "FAIL rate-random-faults: the $(1) logs failed for another reason"; exit 1; }; \
		echo "rate-random-faults: $(1): $$(grep -F -m1 "$(3)" $(RATE_FAULT_DIR)/$(1)/table.log)"; \
	fi
endef

rate-random-faults: $(RATE_LOGS)/$(RATE_FAULT_CASE).pass $(RATE_LOGS)/$(RATE_FAULT_PACED).pass
	@rm -rf $(RATE_FAULT_DIR) && mkdir -p $(addprefix $(RATE_FAULT_DIR)/,intact dropped unparsed missing at_line_rate short)
	$(call rate_fault_log,intact,$(RATE_FAULT_CASE))
	$(call rate_fault_log,dropped,$(RATE_FAULT_CASE),--drop peak_bytes_per_cycle)
	$(call rate_fault_log,unparsed,$(RATE_FAULT_CASE),--value peak_bytes_per_cycle n/a)
	$(call rate_fault_log,missing,$(RATE_FAULT_CASE))
	$(call rate_fault_log,at_line_rate,$(RATE_FAULT_PACED),--margin 0)
	$(call rate_fault_log,short,$(RATE_FAULT_PACED),--margin -1)
	$(call rate_fault_table,intact,$(RATE_FAULT_CASE),pass)
	$(call rate_fault_table,dropped,$(RATE_FAULT_CASE),FAIL $(RATE_FAULT_CASE): no FIGURE peak_bytes_per_cycle)
	$(call rate_fault_table,unparsed,$(RATE_FAULT_CASE),FAIL $(RATE_FAULT_CASE): unparsed FIGURE line 'FIGURE peak_bytes_per_cycle n/a')
	$(call rate_fault_table,missing,$(RATE_FAULT_CASE) $(RATE_FAULT_PACED),FAIL $(RATE_FAULT_PACED): no log $(RATE_FAULT_DIR)/missing/$(RATE_FAULT_PACED).log)
	$(call rate_fault_table,at_line_rate,$(RATE_FAULT_PACED),pass)
	$(call rate_fault_table,short,$(RATE_FAULT_PACED),bytes a cycle$(comma) below the line rate 6.94)

# every check, each counted, so that one failure does not hide the rest
# bump sites over the lanes and tied to each lane's supply pins
BUMP_SITES ?= $(CHECK_TOP_DIR)/bump_sites.csv

bump-check:
	$(call check_inputs,$(BUMP_SITES) $(TOP_DEF) $(LANE_LEF))
	python3 scripts/check_bumps.py --sites $(BUMP_SITES) --def $(TOP_DEF) --lef $(LANE_LEF) --settings flow/top/settings.tcl

# supplies, domains and power states of the UPF against both routed layouts
upf-check:
	$(call check_inputs,upf/pme_cluster.upf $(TOP_DEF) $(LANE_DEF) $(LANE_LEF))
	python3 scripts/check_upf.py --upf upf/pme_cluster.upf --top-def $(TOP_DEF) --lane-def $(LANE_DEF) --lef $(KIT_LEFS) $(LANE_LEF)

# spare groups of both final layouts against their plan: cells, grid points, locking,
# connections and reach, and the spare ties beside the top's version gates
# with SPARE_USED, the spares that a change in metal uses, and reach to the unused groups
SPARE_USED ?=

spare-check:
	$(call check_inputs,$(LANE_DEF) $(TOP_DEF) $(LANE_LEF) $(KIT_LEFS) flow/lane/settings.tcl flow/top/settings.tcl $(SPARE_USED))
	@mkdir -p $(CHECK_DIR)
	python3 scripts/check_spares.py --lane-def $(LANE_DEF) --top-def $(TOP_DEF) --lane-settings flow/lane/settings.tcl \
		--top-settings flow/top/settings.tcl --lef $(KIT_LEFS) $(LANE_LEF) --table $(CHECK_DIR)/spare_groups.csv \
		$(if $(SPARE_USED),--used $(SPARE_USED))

# the spare check on a copy of the lane without one group
SPARE_FAULT_GROUP ?= spare_g007

spare-check-faults:
	$(call check_inputs,$(LANE_DEF) $(LANE_LEF) $(KIT_LEFS) flow/lane/settings.tcl)
	@mkdir -p $(CHECK_DIR)/spares
	python3 tests/cases/spare_check_faults/drop_group.py --def $(LANE_DEF) --group $(SPARE_FAULT_GROUP) \
		--out $(CHECK_DIR)/spares/dropped_group.def
	@if python3 scripts/check_spares.py --lane-def $(CHECK_DIR)/spares/dropped_group.def --lane-settings flow/lane/settings.tcl \
		--lef $(KIT_LEFS) $(LANE_LEF) > $(CHECK_DIR)/spares/dropped_group.log 2>&1; then \
		echo "FAIL spare-check-faults: the check passed a lane without $(SPARE_FAULT_GROUP)"; exit 1; fi
	grep -E "^(FAULT|FAIL)" $(CHECK_DIR)/spares/dropped_group.log
	@grep -q "^FAULT lane: the grid point at .* has no group ($(SPARE_FAULT_GROUP))" $(CHECK_DIR)/spares/dropped_group.log \
		|| { echo "FAIL spare-check-faults: the missing group $(SPARE_FAULT_GROUP) was not named"; exit 1; }

# the spare check must fail on a changed layout checked without its list of used cells,
# with one used cell left off the list, and with a tied cell added to it
SPARE_FAULT_DROP ?= $(firstword $(shell cat $(SPARE_USED) 2> /dev/null))
SPARE_FAULT_ADD ?= spare_g000_nand20
spare_top_check = python3 scripts/check_spares.py --top-def $(TOP_DEF) --top-settings flow/top/settings.tcl --lef $(KIT_LEFS) $(LANE_LEF)

spare-check-used-faults:
	$(call check_inputs,$(TOP_DEF) $(LANE_LEF) $(SPARE_USED))
	@mkdir -p $(CHECK_DIR)/spares
	@if $(spare_top_check) > $(CHECK_DIR)/spares/unlisted.log 2>&1; then \
		echo "FAIL spare-check-used-faults: the check passed the layout without its used cells"; exit 1; fi
	@for cell in $$(cat $(SPARE_USED)); do \
		grep -q "^FAULT top: .* of $$cell " $(CHECK_DIR)/spares/unlisted.log \
			|| { echo "FAIL spare-check-used-faults: $$cell was not named"; exit 1; }; \
	done
	@echo "spare-check-used-faults: without the list, $$(grep -c '^FAULT' $(CHECK_DIR)/spares/unlisted.log) faults name every used cell"
	python3 tests/cases/spare_check_faults/edit_used.py --used $(SPARE_USED) --drop $(SPARE_FAULT_DROP) --out $(CHECK_DIR)/spares/used_short.txt
	@if $(spare_top_check) --used $(CHECK_DIR)/spares/used_short.txt > $(CHECK_DIR)/spares/used_short.log 2>&1; then \
		echo "FAIL spare-check-used-faults: the check passed a list without $(SPARE_FAULT_DROP)"; exit 1; fi
	grep "^FAULT" $(CHECK_DIR)/spares/used_short.log
	@grep -q "^FAULT top: .* of $(SPARE_FAULT_DROP) " $(CHECK_DIR)/spares/used_short.log \
		|| { echo "FAIL spare-check-used-faults: $(SPARE_FAULT_DROP) was not named"; exit 1; }
	python3 tests/cases/spare_check_faults/edit_used.py --used $(SPARE_USED) --add $(SPARE_FAULT_ADD) --out $(CHECK_DIR)/spares/used_tied.txt
	@if $(spare_top_check) --used $(CHECK_DIR)/spares/used_tied.txt > $(CHECK_DIR)/spares/used_tied.log 2>&1; then \
		echo "FAIL spare-check-used-faults: the check passed a list with the tied $(SPARE_FAULT_ADD)"; exit 1; fi
	grep "^FAULT" $(CHECK_DIR)/spares/used_tied.log
	@grep -q "^FAULT top: $(SPARE_FAULT_ADD) is listed as used, but " $(CHECK_DIR)/spares/used_tied.log \
		|| { echo "FAIL spare-check-used-faults: $(SPARE_FAULT_ADD) was not named"; exit 1; }

# gates that only a flop on no chain observes, which scan test therefore does not cover;
# the count must refuse a scan flop
SCAN_LOSS_FLOPS ?=
SCAN_LOSS_FAULT ?= u_config.top_data_q[72]$$_SDFFE_PP0P_
scan_loss = python3 scripts/scan_loss.py --netlist $(TOP_NETLIST) --models $(KIT_MODELS) --macros $(MACRO_MODELS) rtl/pme_lane.sv

scan-loss:
	@test -n "$(SCAN_LOSS_FLOPS)" || { echo "FAIL scan-loss: no flop named"; exit 1; }
	$(call check_inputs,$(TOP_NETLIST))
	@mkdir -p $(CHECK_DIR)
	$(scan_loss) --flops $(SCAN_LOSS_FLOPS) > $(CHECK_DIR)/scan_loss.txt
	cat $(CHECK_DIR)/scan_loss.txt

scan-loss-faults:
	$(call check_inputs,$(TOP_NETLIST))
	@mkdir -p $(CHECK_DIR)
	@if $(scan_loss) --flops '$(SCAN_LOSS_FAULT)' > $(CHECK_DIR)/scan_loss_fault.log 2>&1; then \
		echo "FAIL scan-loss-faults: the count took the scan flop $(SCAN_LOSS_FAULT)"; exit 1; fi
	cat $(CHECK_DIR)/scan_loss_fault.log
	@grep -q "is a scan flop" $(CHECK_DIR)/scan_loss_fault.log || { echo "FAIL scan-loss-faults: no reason given"; exit 1; }

# the IDCODE's version changed in metal alone: the final top netlist reads the released
# version, and copies with version bits moved to their spare ties read each new one
VERSION_TOP_NETLIST ?= $(TOP_NETLIST)
VERSION_RELEASED ?= 1
VERSION_CHANGES ?= 2 14
VERSION_DIR = $(CHECK_DIR)/version

# the IDCODE case expecting a version: $(call version_case,NETLIST,VERSION,LOG)
version_case = $(call check_simulate,pme_cluster_tb,+case=idcode +idcode_version=$(2) $(SIM_MODELS) $(LANE_NETLIST) $(1) \
	$(CHECK_BENCH)/pme_record_check.sv $(CHECK_BENCH)/pme_cluster_tb.sv,$(3))

# one run in a recipe that counts failures in status
define version_run
	if $(call version_case,$(1),$(2),$(VERSION_DIR)/v$(2).log) && grep -q "^BENCH PASS$$" $(VERSION_DIR)/v$(2).log \
		&& grep -q "^jtag IDCODE $$(printf %x $(2))[0-9a-f]\{7\} " $(VERSION_DIR)/v$(2).log; then \
		echo "version-metal: version $(2) on $(1): $$(grep -m1 "^jtag IDCODE" $(VERSION_DIR)/v$(2).log)"; \
	else \
		tail -5 $(VERSION_DIR)/v$(2).log; echo "FAIL version-metal: version $(2) on $(1)"; status=1; \
	fi;
endef

version-metal: $(CHECK_DIR)/kit_flavours.v
	$(call check_inputs,$(VERSION_TOP_NETLIST) $(LANE_NETLIST))
	@mkdir -p $(VERSION_DIR)
	@status=0; \
	$(call version_run,$(VERSION_TOP_NETLIST),$(VERSION_RELEASED)) \
	for version in $(VERSION_CHANGES); do \
		if python3 scripts/version_metal.py --netlist $(VERSION_TOP_NETLIST) --version $$version \
			--out $(VERSION_DIR)/pme_cluster_v$$version.v; then \
			$(call version_run,$(VERSION_DIR)/pme_cluster_v$$version.v,$$version) \
		else \
			status=1; \
		fi; \
	done; \
	exit $$status

# the released netlist must fail the case when another version is expected, and the
# rewiring must refuse a netlist without one of the spare ties
VERSION_FAULT ?= 2
VERSION_FAULT_CELL ?= spare_version_30

version-metal-faults: $(CHECK_DIR)/kit_flavours.v
	$(call check_inputs,$(VERSION_TOP_NETLIST) $(LANE_NETLIST))
	@mkdir -p $(VERSION_DIR)
	@if $(call version_case,$(VERSION_TOP_NETLIST),$(VERSION_FAULT),$(VERSION_DIR)/released_v$(VERSION_FAULT).log); then \
		echo "FAIL version-metal-faults: the released netlist passed as version $(VERSION_FAULT)"; exit 1; fi
	grep -E "^(IDCODE|BENCH)" $(VERSION_DIR)/released_v$(VERSION_FAULT).log
	@grep -q "^IDCODE read $$(printf %x $(VERSION_RELEASED))[0-9a-f]\{7\}, expected $$(printf %x $(VERSION_FAULT))[0-9a-f]\{7\}$$" \
		$(VERSION_DIR)/released_v$(VERSION_FAULT).log || { echo "FAIL version-metal-faults: the run did not fail on the version"; exit 1; }
	python3 tests/cases/version_metal_faults/drop_cell.py --netlist $(VERSION_TOP_NETLIST) --cell $(VERSION_FAULT_CELL) \
		--out $(VERSION_DIR)/dropped_cell.v
	@if python3 scripts/version_metal.py --netlist $(VERSION_DIR)/dropped_cell.v --version $(VERSION_FAULT) \
		--out $(VERSION_DIR)/dropped_cell_v$(VERSION_FAULT).v > $(VERSION_DIR)/dropped_cell.log 2>&1; then \
		echo "FAIL version-metal-faults: the rewiring passed a netlist without $(VERSION_FAULT_CELL)"; exit 1; fi
	cat $(VERSION_DIR)/dropped_cell.log
	@grep -q "^version_metal: FAIL .*no spare tie $(VERSION_FAULT_CELL)$$" $(VERSION_DIR)/dropped_cell.log \
		|| { echo "FAIL version-metal-faults: the missing $(VERSION_FAULT_CELL) was not named"; exit 1; }

# a mutant of the cluster bench that no test can kill: bit 28's version gate with its
# select held at 1, proved equal to the TAP's RTL; held at 0 it reads another version
# and must be found unequal
TAP_RTL := rtl/pme_pkg.sv rtl/pme_sync.sv rtl/pme_sync_async.sv rtl/pme_version_bit.sv
TAP_RESET := trst_n: 0, rst: 1
TAP_CLOCKS := tck clk_core
MUTANT_DIR := $(CHECK_DIR)/mutants

# bit 28's select held at a level in a copy of the TAP: $(call select_mutant,LEVEL,DIR)
select_mutant = mkdir -p $(2) && sed "s/\.select(capture_idcode),/.select(i == 0 ? 1'b$(1) : capture_idcode),/" \
	rtl/pme_tap.sv > $(2)/pme_tap.sv && ! cmp -s rtl/pme_tap.sv $(2)/pme_tap.sv \
	|| { echo "FAIL: the select of the version gate was not found in rtl/pme_tap.sv"; exit 1; }

version-select-proof:
	@$(call select_mutant,1,$(MUTANT_DIR)/select_high)
	$(call mutant_equivalence,pme_tap,$(TAP_RTL) rtl/pme_tap.sv,$(TAP_RTL) $(MUTANT_DIR)/select_high/pme_tap.sv,$(MUTANT_DIR)/select_high/proof,$(TAP_RESET),$(TAP_CLOCKS))
	@test "$$(cat $(MUTANT_DIR)/select_high/proof/rtl.status)" = 0 \
		|| { echo "FAIL version-select-proof: the TAP's netlist was not proved equal to its RTL"; exit 1; }
	@test "$$(cat $(MUTANT_DIR)/select_high/proof/mutant.status)" = 0 \
		|| { echo "FAIL version-select-proof: the mutant was not proved equal to the RTL"; exit 1; }
	@echo "version-select-proof: the select held at 1 is equal to the RTL from the reset"

version-select-proof-faults:
	@$(call select_mutant,0,$(MUTANT_DIR)/select_low)
	$(call mutant_equivalence,pme_tap,$(TAP_RTL) rtl/pme_tap.sv,$(TAP_RTL) $(MUTANT_DIR)/select_low/pme_tap.sv,$(MUTANT_DIR)/select_low/proof,$(TAP_RESET),$(TAP_CLOCKS))
	@test "$$(cat $(MUTANT_DIR)/select_low/proof/rtl.status)" = 0 \
		|| { echo "FAIL version-select-proof-faults: the TAP's netlist was not proved equal to its RTL"; exit 1; }
	@test "$$(cat $(MUTANT_DIR)/select_low/proof/mutant.status)" = 1 \
		|| { echo "FAIL version-select-proof-faults: the select held at 0 was not found unequal"; exit 1; }
	@echo "version-select-proof-faults: the select held at 0 is found unequal, as it must be"

# the final top netlist proved equal to its RTL from the resets, with the lanes as black
# boxes; every output and every pin of the lanes and the SRAMs is compared, so registers
# that a comparison of register inputs leaves to random cycles rest on the proof too
TOP_EQUIVALENCE_NETLIST ?= $(TOP_NETLIST)
TOP_EQUIVALENCE_STAGES ?= $(CHECK_TOP_DIR)/stages
TOP_EQUIVALENCE_RTL ?= $(TOP_RTL)
TOP_EQUIVALENCE_LIBS = $(LIB_SS) $(shell echo 'source flow/common/platform.tcl; source flow/top/settings.tcl; puts $$sram_libs' \
	| TOP_LANE_LEF= TOP_LANE_LIB= tclsh)
TOP_EQUIVALENCE_RESETS = rst_n: 0$(comma) jtag_trst_n: 0
TOP_EQUIVALENCE_DIR := $(CHECK_DIR)/top_equivalence

# one proof: $(call top_equivalence_run,NETLIST,WORK_DIR)
top_equivalence_run = $(call boxed_equivalence,pme_cluster,$(TOP_EQUIVALENCE_RTL),$(1),$(TOP_EQUIVALENCE_STAGES),$(2),$(TOP_EQUIVALENCE_RESETS),clk_core tck,pme_lane,$(TOP_EQUIVALENCE_LIBS))

top-equivalence:
	@test -n "$(TOP_EQUIVALENCE_RTL)" || { echo "FAIL $@: no RTL files for the top"; exit 1; }
	$(call check_inputs,$(TOP_EQUIVALENCE_NETLIST) $(TOP_EQUIVALENCE_STAGES)/ladder.txt $(TOP_EQUIVALENCE_RTL))
	$(call top_equivalence_run,$(TOP_EQUIVALENCE_NETLIST),$(TOP_EQUIVALENCE_DIR)/proof)
	@status=$$(cat $(TOP_EQUIVALENCE_DIR)/proof/status); test "$$status" = 0 \
		|| { echo "FAIL top-equivalence: exit $$status, $(TOP_EQUIVALENCE_NETLIST) was not proved equal to the RTL"; exit 1; }

# a gate in front of a register with two inputs swapped on a copy of the netlist, which
# the proof must find unequal: $(call top_equivalence_fault,TARGET,REGISTER,PINS,WORK_DIR)
define top_equivalence_fault
	@test -n "$(TOP_EQUIVALENCE_RTL)" || { echo "FAIL $(1): no RTL files for the top"; exit 1; }
	$(call check_inputs,$(TOP_EQUIVALENCE_NETLIST) $(TOP_EQUIVALENCE_STAGES)/ladder.txt $(TOP_EQUIVALENCE_RTL))
	@mkdir -p $(4)
	python3 tests/cases/top_equivalence_faults/swap_pins.py --netlist $(TOP_EQUIVALENCE_NETLIST) \
		--register '$(2)' --pins $(3) --out $(4)/swapped_pins.v
	$(call top_equivalence_run,$(4)/swapped_pins.v,$(4)/proof)
	@status=$$(cat $(4)/proof/status); test "$$status" = 1 \
		|| { echo "FAIL $(1): exit $$status, the swapped pins were not found unequal"; exit 1; }
	@echo "$(1): the swapped pins are found unequal, as they must be"
endef

# in the TAP: the gate in front of the first bit of the data shift register
TOP_EQUIVALENCE_FAULT_REGISTER ?= u_tap.dr_shift_q[0]
TOP_EQUIVALENCE_FAULT_PINS ?= A2 B

top-equivalence-faults:
	$(call top_equivalence_fault,$@,$(TOP_EQUIVALENCE_FAULT_REGISTER),$(TOP_EQUIVALENCE_FAULT_PINS),$(TOP_EQUIVALENCE_DIR)/faults)

# in the record path: the gate in front of a data register of the merge's top buffer.
# On route 13 the proof ended with no answer at its budget here, so this case fails: a
# listed miss. The check itself still fails on this netlist, since only a proof passes
TOP_EQUIVALENCE_DEEP_FAULT_REGISTER ?= u_report_merge.top_entry_q[0]
TOP_EQUIVALENCE_DEEP_FAULT_PINS ?= A2 B1

top-equivalence-faults-deep:
	$(call top_equivalence_fault,$@,$(TOP_EQUIVALENCE_DEEP_FAULT_REGISTER),$(TOP_EQUIVALENCE_DEEP_FAULT_PINS),$(TOP_EQUIVALENCE_DIR)/faults_deep)

# line-end gaps of M4 to M7 (the kit's M4.S.2 to M7.S.2, 40 nm) over the whole of the
# lane's and the top's layouts, which sign-off's DRC samples by windows; the lane routes
# up to M6
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
end_gaps = $(KLAYOUT_PYTHON) scripts/end_gaps.py --threads $(THREADS)

end-gaps:
	$(call check_inputs,$(CHECK_LANE_DIR)/final.gds $(CHECK_TOP_DIR)/final.gds)
	@mkdir -p $(CHECK_DIR)
	@{ $(end_gaps) --layers M4,M5,M6 $(CHECK_LANE_DIR)/final.gds; lane=$$?; $(end_gaps) $(CHECK_TOP_DIR)/final.gds; \
		top=$$?; test $$lane -eq 0 -a $$top -eq 0; } > $(CHECK_DIR)/end_gaps.log 2>&1; status=$$?; \
		grep -E "^(GAP|FAIL|PASS)|gaps on" $(CHECK_DIR)/end_gaps.log; \
		test $$status -eq 0 || { echo "FAIL end-gaps: see $(CHECK_DIR)/end_gaps.log"; exit 1; }

# the same check on a copy of the lane with gaps planted beside real wire ends: it must
# name each short one at its place, and neither the legal one nor any other
end-gaps-faults:
	$(call check_inputs,$(CHECK_LANE_DIR)/final.gds)
	@mkdir -p $(CHECK_DIR)/end_gaps
	$(KLAYOUT_PYTHON) tests/cases/end_gaps_faults/plant_gaps.py --gds $(CHECK_LANE_DIR)/final.gds \
		--out $(CHECK_DIR)/end_gaps/planted.gds --list $(CHECK_DIR)/end_gaps/planted.txt
	@if $(KLAYOUT_PYTHON) scripts/end_gaps.py --threads $(THREADS) --layers M4,M5 $(CHECK_DIR)/end_gaps/planted.gds \
		> $(CHECK_DIR)/end_gaps/planted.log 2>&1; then \
		echo "FAIL end-gaps-faults: the check passed a layout with planted gaps"; exit 1; fi
	grep -E "^GAP" $(CHECK_DIR)/end_gaps/planted.log
	python3 tests/cases/end_gaps_faults/compare.py --list $(CHECK_DIR)/end_gaps/planted.txt --log $(CHECK_DIR)/end_gaps/planted.log

OWN_CHECKS ?= flat-timing flat-correlation clamp-check upf-check ir-check bump-check target-check spare-check spare-check-faults \
	xcheck power-cycle scan-shift version-metal version-metal-faults loss-table end-gaps end-gaps-faults

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check"; \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "FAILED $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
