SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE all lane synth floorplan pdn place cts route gds abstract lane-pictures lane-checks lane-equivalence \
	floorplan-check cell-check early-lane lock-lane ci-lock-top ci clean-lane lane-checks-faults floorplan-check-faults

all: lane

include tools/tools.mk
-include flow/top/top.mk
include flow/checks.mk
include flow/views.mk
include flow/base.mk
-include flow/v2/v2.mk

ifndef FLOW_HOME
$(error FLOW_HOME must name the installed flow, whose platforms/asap7 holds the kit)
endif

# kit views, listed once in flow/common/platform.tcl
LIB_SS := $(shell echo 'source flow/common/platform.tcl; puts [kit_libs SS]' | tclsh)
MACRO_LIBS := $(shell echo 'source flow/common/platform.tcl; puts $$macro_libs' | tclsh)
LEFS := $(shell echo 'source flow/common/platform.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)
CELL_GDS := $(shell echo 'source flow/common/platform.tcl; puts $$cell_gds' | tclsh)
KLAYOUT_TECH := $(shell echo 'source flow/common/platform.tcl; puts $$klayout_tech' | tclsh)

# a stage's sum file is rewritten only when the content of its inputs changes, so a
# stage runs again for new content and never for a new date alone; each shell writes its own
# temporary file, since the two makes of `make layouts` check the lane's sums at the same time
define content_sum
	@mkdir -p $(@D)
	@next=$@.next.$$$$; sha256sum $(1) > $$next || { rm -f $$next; exit 1; }; echo '$(2)' >> $$next; \
	if cmp -s $$next $@; then rm $$next; else mv $$next $@; echo "new inputs: $@"; fi
endef

# lane partition
LANE_DIR := build/pme_lane
LANE_JSON := designs/pme_lane.json
LANE_SDC := constraints/pme_lane.sdc
LANE_DEFAULT_RTL := rtl/pme_pkg.sv rtl/pme_lane.sv $(sort $(wildcard rtl/lane_*.sv)) \
	rtl/pme_sram_256x128.sv rtl/pme_sram_128x64.sv
LANE_RTL ?= $(filter-out rtl/models/%,$(or $(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LANE_JSON) 2>/dev/null),$(LANE_DEFAULT_RTL)))
LANE_COMMON := flow/common/platform.tcl flow/common/load.tcl flow/common/scan.tcl flow/common/spares.tcl flow/lane/settings.tcl

lane: place
synth: $(LANE_DIR)/synth.v
floorplan: $(LANE_DIR)/floorplan.odb
pdn: $(LANE_DIR)/pdn.odb
place: $(LANE_DIR)/placed.odb

$(LANE_DIR)/synth.sum: FORCE
	$(call content_sum,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl flow/common/platform.tcl,$(LANE_RTL))

$(LANE_DIR)/synth.v: $(LANE_DIR)/synth.sum
	rm -rf $(LANE_DIR)/stages
	$(call synthesize,pme_lane,$(LANE_DIR),$(LANE_SDC),$(LANE_RTL))
	python3 scripts/check_cells.py --netlist $@ --settings flow/lane/settings.tcl --out $(LANE_DIR)/cells.txt

$(LANE_DIR)/floorplan.sum: $(LANE_DIR)/synth.v FORCE
	$(call content_sum,$< $(LANE_SDC) $(LANE_COMMON) flow/lane/floorplan.tcl)

$(LANE_DIR)/floorplan.odb: $(LANE_DIR)/floorplan.sum
	$(call layout_stage,flow/lane/floorplan.tcl,$(LANE_DIR)/floorplan.log)

$(LANE_DIR)/pdn.sum: $(LANE_DIR)/floorplan.odb FORCE
	$(call content_sum,$< $(LANE_COMMON) flow/lane/pdn.tcl)

$(LANE_DIR)/pdn.odb: $(LANE_DIR)/pdn.sum
	$(call layout_stage,flow/lane/pdn.tcl,$(LANE_DIR)/pdn.log)

$(LANE_DIR)/placed.sum: $(LANE_DIR)/pdn.odb FORCE
	$(call content_sum,$< $(LANE_SDC) $(LANE_COMMON) flow/common/reports.tcl flow/lane/place.tcl)

$(LANE_DIR)/placed.odb: $(LANE_DIR)/placed.sum
	$(call layout_stage,flow/lane/place.tcl,$(LANE_DIR)/place.log)

cts: $(LANE_DIR)/cts.odb

$(LANE_DIR)/cts.sum: $(LANE_DIR)/placed.odb FORCE
	$(call content_sum,$< $(LANE_SDC) $(LANE_COMMON) flow/common/reports.tcl flow/lane/cts.tcl)

$(LANE_DIR)/cts.odb: $(LANE_DIR)/cts.sum
	$(call layout_stage,flow/lane/cts.tcl,$(LANE_DIR)/cts.log)

route: $(LANE_DIR)/final.odb

$(LANE_DIR)/final.sum: $(LANE_DIR)/cts.odb FORCE
	$(call content_sum,$< $(LANE_SDC) $(LANE_COMMON) flow/common/reports.tcl flow/lane/route.tcl)

$(LANE_DIR)/final.odb: $(LANE_DIR)/final.sum
	$(call layout_stage,flow/lane/route.tcl,$(LANE_DIR)/route.log)

# the routed lane streamed with the kit's cells; the macros have no layout of their own
gds: $(LANE_DIR)/final.gds

$(LANE_DIR)/klayout.lyt: flow/common/platform.tcl
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $@ \
		--lef-files $(LEFS) --reference-dir $(LANE_DIR)

$(LANE_DIR)/gds.sum: $(LANE_DIR)/final.odb $(LANE_DIR)/klayout.lyt FORCE
	$(call content_sum,$(LANE_DIR)/final.def $(LANE_DIR)/klayout.lyt)

$(LANE_DIR)/final.gds: $(LANE_DIR)/gds.sum
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=pme_lane \
		-rd in_def=$(LANE_DIR)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(LANE_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
		> $(LANE_DIR)/gds.log 2>&1 || { tail -20 $(LANE_DIR)/gds.log; exit 1; }

# views for the top: the abstract and one timing view a corner, each in its own session
abstract: $(LANE_DIR)/pme_lane.lef

$(LANE_DIR)/abstract.sum: $(LANE_DIR)/final.odb FORCE
	$(call content_sum,$< $(LANE_SDC) $(LANE_COMMON) flow/lane/abstract.tcl)

$(LANE_DIR)/pme_lane.lef: $(LANE_DIR)/abstract.sum
	for corner in fast typical slow; do \
		ABSTRACT_CORNER=$$corner $(call layout_stage,flow/lane/abstract.tcl,$(LANE_DIR)/abstract_$$corner.log); \
	done

# pictures of the placed and routed lane
lane-pictures: $(LANE_DIR)/final.odb
	for stage in placed final; do \
		LANE_STAGE=$$stage QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/lane/picture.tcl \
			> $(LANE_DIR)/picture_$$stage.log 2>&1 || exit 1; \
	done

# checks on the placed lane
lane-checks: $(LANE_DIR)/placed.odb
	SIGNOFF_MODE=func $(call layout_stage,flow/lane/check.tcl,$(LANE_DIR)/check_func.log)
	SIGNOFF_MODE=shift $(call layout_stage,flow/lane/check.tcl,$(LANE_DIR)/check_shift.log)

# the lane checks must fail on a damaged copy, once for each kind of fault
lane-checks-faults: $(LANE_DIR)/placed.odb
	FAULT_DATABASE=$(LANE_DIR)/faults.odb $(call layout_stage,tests/cases/lane_check_faults/damage.tcl,$(LANE_DIR)/faults_damage.log)
	if CHECK_DATABASE=$(LANE_DIR)/faults.odb CHECK_SDC=tests/cases/lane_check_faults/faults.sdc \
		$(call layout_run,flow/lane/check.tcl,$(LANE_DIR)/faults_check.log); then \
		echo "the lane checks passed a damaged layout"; exit 1; fi
	grep "^FAULT" $(LANE_DIR)/faults_check.log
	grep -q "^FAULT constraints.*not found" $(LANE_DIR)/faults_check.log
	grep -q "^FAULT setup check.*rpt_valid" $(LANE_DIR)/faults_check.log
	grep -q "^FAULT macro .* is turned R180" $(LANE_DIR)/faults_check.log
	grep -q "^FAULT supply:" $(LANE_DIR)/faults_check.log

floorplan-check: $(LANE_DIR)/placed.odb
	python3 scripts/check_floorplan.py --def $(LANE_DIR)/placed.def --settings flow/lane/settings.tcl --lef $(LEFS)

# the floorplan check must fail on each damaged copy of the placed lane
floorplan-check-faults: $(LANE_DIR)/placed.odb
	python3 tests/cases/floorplan_check_faults/run.py --def $(LANE_DIR)/placed.def --settings flow/lane/settings.tcl --lef $(LEFS)

cell-check: $(LANE_DIR)/synth.v $(LANE_DIR)/placed.odb
	python3 scripts/check_cells.py --netlist $(LANE_DIR)/synth.v --settings flow/lane/settings.tcl
	python3 scripts/check_cells.py --netlist $(LANE_DIR)/placed.v --settings flow/lane/settings.tcl

lane-equivalence: $(LANE_DIR)/placed.odb
	$(call equivalence,pme_lane,$(LANE_RTL),$(LANE_DIR)/placed.v,$(LANE_DIR)/stages,$(LANE_DIR)/equivalence,lane_rst: 1)

# sign-off runs of the lane, each with its own folder
lock-lane:
	signoff validate signoff/pme_lane.toml
	signoff run signoff/pme_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff_lane_fb

early-lane: $(LANE_DIR)/placed.odb
	signoff run signoff/pme_lane.toml --early $(LANE_DIR)/placed.def --out build/signoff_lane_early

clean-lane:
	rm -rf $(LANE_DIR)

# the top's level, as far as continuous integration takes it
ci-lock-top:
	signoff validate signoff/pme_cluster.toml
	signoff run signoff/pme_cluster.toml --only lock,design,bench,coverage,mutants --out build/signoff_top_fb

# continuous integration: every step runs, and the last line counts them
CI_STEPS ?= tool-versions lock-lane ci-lock-top synth place cell-check lane-checks lane-checks-faults \
	lane-equivalence early-lane top-early floorplan-check floorplan-check-faults \
	version-select-proof version-select-proof-faults v2-sources ci-lock-v2 v2-directed-base

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# hand-off views of both levels: GDS, abstract, one timing view a corner, netlist,
# sign-off's parasitics at each corner, constraints of each mode and the UPF. The
# lane's abstract and timing views are the ones that the top's sign-off reads.
HANDOFF_DIR := build/handoff
HANDOFF_SIGNOFF := build/signoff

# the top reads the lane's views only if they exist when make starts, so the lane is
# finished by one make and the top built by another, which must not inherit this make's
# choice of the lane's views
layouts:
	$(MAKE) --no-print-directory abstract gds
	env -u TOP_LANE_LEF -u TOP_LANE_LIB $(MAKE) --no-print-directory -j 2 top-gds v2-gds

handoff: layouts
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/pme_lane $(HANDOFF_DIR)/pme_cluster
	for corner in slow typical fast; do \
		HANDOFF_LEVEL=pme_cluster HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR)/pme_cluster \
			$(call layout_stage,flow/common/handoff.tcl,$(HANDOFF_DIR)/pme_cluster_$$corner.log); \
	done
	for mode in func lanes_off shift; do \
		HANDOFF_LEVEL=pme_cluster HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF_DIR)/pme_cluster \
			$(call layout_stage,flow/common/handoff.tcl,$(HANDOFF_DIR)/pme_cluster_$$mode.log); \
	done
	for mode in func shift; do \
		HANDOFF_LEVEL=pme_lane HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF_DIR)/pme_lane \
			$(call layout_stage,flow/common/handoff.tcl,$(HANDOFF_DIR)/pme_lane_$$mode.log); \
	done
	for level in pme_lane pme_cluster; do \
		for corner in slow:SS typical:TT fast:FF; do \
			spef=$(HANDOFF_SIGNOFF)/$$level/parasitics/$${corner#*:}.spef; \
			test -r $$spef || { echo "handoff: $$spef does not exist, run the sign-off first"; exit 1; }; \
			cp $$spef $(HANDOFF_DIR)/$$level/$${level}_$${corner%:*}.spef; \
		done; \
	done
	cp $(LANE_DIR)/final.gds $(HANDOFF_DIR)/pme_lane/pme_lane.gds
	cp $(LANE_DIR)/final.v $(HANDOFF_DIR)/pme_lane/pme_lane.v
	cp $(LANE_DIR)/pme_lane.lef $(LANE_DIR)/pme_lane_slow.lib $(LANE_DIR)/pme_lane_typical.lib \
		$(LANE_DIR)/pme_lane_fast.lib $(HANDOFF_DIR)/pme_lane/
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/pme_cluster/pme_cluster.gds
	cp $(TOP_DIR)/eco.v $(HANDOFF_DIR)/pme_cluster/pme_cluster.v
	cp upf/pme_cluster.upf $(TOP_DIR)/bump_sites.csv $(HANDOFF_DIR)/pme_cluster/
	ls -l $(HANDOFF_DIR)/*
	$(MAKE) --no-print-directory handoff-v2

# each part runs even when one before it fails, and the target fails if any did
SIGNOFF_JOBS ?= 8

signoff-all: layouts
	@failed=0; \
	signoff run signoff/pme_lane.toml -j $(SIGNOFF_JOBS) --record || failed=1; \
	signoff run signoff/pme_cluster.toml -j $(SIGNOFF_JOBS) --record || failed=1; \
	signoff run signoff/pme_cluster_v2.toml -j $(SIGNOFF_JOBS) --record || failed=1; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	$(MAKE) --no-print-directory own-checks-v2 || failed=1; \
	test $$failed -eq 0

.PHONY: layouts handoff signoff-all signoff
signoff: signoff-all

# the README's picture and the lane's picture in the specification, generated from the
# routed layouts and committed with these recipes
readme-picture: $(TOP_DIR)/eco.odb $(LANE_DIR)/final.odb
	PICTURE_DEF=$(TOP_DIR)/eco.def PICTURE_LANE_DEF=$(LANE_DIR)/final.def PICTURE_PNG=doc/images/pme_cluster.png \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/common/readme_picture.tcl > $(TOP_DIR)/readme_picture.log 2>&1

lane-picture: $(LANE_DIR)/final.odb
	LANE_STAGE=final LANE_PICTURE=doc/images/pme_lane.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/lane/picture.tcl > $(LANE_DIR)/lane_picture.log 2>&1
.PHONY: readme-picture lane-picture
