# Version 2 as a change in metal alone on release 1.2's top layout. This file is not
# included by the Makefile: the rules run at commit 0d681c0, on that commit's base
# layout, and need flow/v2/v2.mk's variables. Version 2 is now laid out by the top's flow.
.PHONY: v2 v2-sources v2-synth v2-patch v2-route v2-layout v2-gds clean-v2

# version 2 of the top, a change in metal alone on the base top's layout: the base's
# sources stay as they are, and eco/ holds the patch that makes version 2 of a copy
V2_DIR := build/pme_cluster_v2
V2_SRC := $(V2_DIR)/src
V2_PATCHES := eco/rtl.patch eco/bench.patch
V2_RTL = $(patsubst rtl/%,$(V2_SRC)/rtl/%,$(TOP_RTL))
V2_COMMON := $(TOP_COMMON) flow/v2/settings.tcl
export V2_BUILD_DIR := $(V2_DIR)

v2: v2-gds
v2-sources: $(V2_SRC)/patched
v2-synth: $(V2_DIR)/synth.v
v2-patch: $(V2_DIR)/patched.odb
v2-route: $(V2_DIR)/scratch.def
v2-layout: $(V2_DIR)/final.odb
v2-gds: $(V2_DIR)/final.gds

$(V2_DIR)/sources.sum: FORCE
	$(call content_sum,$(wildcard rtl/*.sv tb/*.sv) $(V2_PATCHES))

$(V2_SRC)/patched: $(V2_DIR)/sources.sum
	rm -rf $(V2_SRC) && mkdir -p $(V2_SRC)
	cp -r rtl tb $(V2_SRC)/
	for patch in $(V2_PATCHES); do patch -p1 -s -d $(V2_SRC) < $$patch || exit 1; done
	cp $(V2_DIR)/sources.sum $@

# synthesized as the base is, for the equivalence of the final netlist
$(V2_DIR)/synth.sum: $(V2_SRC)/patched FORCE
	$(call content_sum,$(V2_RTL) $(TOP_SDC) tools/synth_top.tcl $(TOP_COMMON) $(TOP_LANE_LEF) $(TOP_LANE_LIB),$(V2_RTL))

$(V2_DIR)/synth.v: $(V2_DIR)/synth.sum
	rm -rf $(V2_DIR)/stages
	$(call synthesize_top,pme_cluster,$(V2_DIR),$(TOP_SDC),$(V2_RTL))

# the base must be the one that release 1.2 recorded, or the change would be made on
# another layout
$(V2_DIR)/patched.sum: $(TOP_DIR)/eco.odb FORCE
	$(call content_sum,$(TOP_DIR)/eco.def $(V2_COMMON) flow/v2/patch.tcl)

$(V2_DIR)/patched.odb: $(V2_DIR)/patched.sum
	$(MAKE) --no-print-directory base-check
	$(call layout_stage,flow/v2/patch.tcl,$(V2_DIR)/patch.log)

# the changed nets routed in a scratch session that holds every other net as it is
$(V2_DIR)/scratch.sum: $(V2_DIR)/patched.odb FORCE
	$(call content_sum,$(V2_DIR)/patched.def $(V2_DIR)/changed_nets.txt $(V2_COMMON) flow/v2/route.tcl)

$(V2_DIR)/scratch.def: $(V2_DIR)/scratch.sum
	$(call layout_stage,flow/v2/route.tcl,$(V2_DIR)/route.log)

# the base's DEF with the changed nets' pins and wires, then its database and netlist
$(V2_DIR)/final.sum: $(V2_DIR)/scratch.def FORCE
	$(call content_sum,$(TOP_DIR)/eco.def $(V2_DIR)/scratch.def $(V2_DIR)/changed_nets.txt scripts/def_splice.py \
		$(V2_COMMON) flow/common/reports.tcl flow/v2/finish.tcl)

$(V2_DIR)/final.odb: $(V2_DIR)/final.sum
	python3 scripts/def_splice.py --base $(TOP_DIR)/eco.def --routed $(V2_DIR)/scratch.def \
		--nets $(V2_DIR)/changed_nets.txt --out $(V2_DIR)/final.def
	$(call layout_stage,flow/v2/finish.tcl,$(V2_DIR)/finish.log)

# streamed as the base is, with the lanes' layout
$(V2_DIR)/klayout.lyt: flow/common/platform.tcl
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $@ \
		--lef-files $(LEFS) $(TOP_LANE_LEF) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --reference-dir $(V2_DIR)

$(V2_DIR)/gds.sum: $(V2_DIR)/final.odb $(V2_DIR)/klayout.lyt $(TOP_DIR)/pme_lane_cells.gds FORCE
	$(call content_sum,$(V2_DIR)/final.def $(V2_DIR)/klayout.lyt $(TOP_DIR)/pme_lane_cells.gds)

$(V2_DIR)/final.gds: $(V2_DIR)/gds.sum
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=pme_cluster \
		-rd in_def=$(V2_DIR)/final.def -rd in_files="$(CELL_GDS) $(TOP_DIR)/pme_lane_cells.gds" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(V2_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
		> $(V2_DIR)/gds.log 2>&1 || { tail -20 $(V2_DIR)/gds.log; exit 1; }

clean-v2:
	rm -rf $(V2_DIR)

# the project's own checks on version 2's layout, with its bench and package, its used
# spares and version 2 as the released version
V2_SIGNOFF := build/signoff/pme_cluster_v2
V2_CHECKS := flat-timing flat-correlation clamp-check upf-check ir-check bump-check target-check spare-check \
	spare-check-used-faults xcheck-top power-cycle scan-shift scan-loss scan-loss-faults version-metal version-metal-faults \
	v2-directed-netlists v2-splice-faults v2-drc-windows v2-drc-windows-faults
V2_CHECK_VARS := TOP_NETLIST=$(V2_DIR)/final.v TOP_DEF=$(V2_DIR)/final.def SIGNOFF_TOP=$(V2_SIGNOFF) \
	CHECK_DIR=build/checks_v2 XCHECK_TOP_NETLIST=$(V2_DIR)/final.v CHECK_BENCH=$(V2_SRC)/tb \
	CHECK_PKG=$(V2_SRC)/rtl/pme_pkg.sv SPARE_USED=$(V2_DIR)/used_spares.txt SCAN_LOSS_FLOPS="$(shell grep _dffhqn $(V2_DIR)/used_spares.txt 2> /dev/null)" \
	VERSION_RELEASED=2 VERSION_CHANGES="1 3" VERSION_FAULT=1

own-checks-v2:
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(V2_CHECKS)" $(V2_CHECK_VARS)

.PHONY: own-checks-v2

# version 2's hand-off views, written as the base's are, beside them; its abstract is
# compared with the base's and each difference named (HANDOFF_DIR is set after this file
# is read, so the folder is a recursive variable)
V2_HANDOFF = $(HANDOFF_DIR)/pme_cluster_v2
v2_handoff = HANDOFF_LEVEL=pme_cluster HANDOFF_DIR=$(V2_HANDOFF) HANDOFF_DATABASE=$(V2_DIR)/final.odb HANDOFF_SIGNOFF=$(V2_SIGNOFF)

handoff-v2:
	$(call check_inputs,$(HANDOFF_DIR)/pme_cluster/pme_cluster.lef $(V2_DIR)/final.odb $(V2_DIR)/final.gds)
	rm -rf $(V2_HANDOFF) && mkdir -p $(V2_HANDOFF)
	for corner in slow typical fast; do \
		$(v2_handoff) HANDOFF_CORNER=$$corner $(call layout_stage,flow/common/handoff.tcl,$(V2_HANDOFF)/pme_cluster_$$corner.log); \
	done
	for mode in func lanes_off shift; do \
		$(v2_handoff) HANDOFF_MODE=$$mode $(call layout_stage,flow/common/handoff.tcl,$(V2_HANDOFF)/pme_cluster_$$mode.log); \
	done
	for corner in slow:SS typical:TT fast:FF; do \
		spef=$(V2_SIGNOFF)/parasitics/$${corner#*:}.spef; \
		test -r $$spef || { echo "handoff-v2: $$spef does not exist, run the sign-off first"; exit 1; }; \
		cp $$spef $(V2_HANDOFF)/pme_cluster_$${corner%:*}.spef; \
	done
	cp $(V2_DIR)/final.gds $(V2_HANDOFF)/pme_cluster.gds
	cp $(V2_DIR)/final.v $(V2_HANDOFF)/pme_cluster.v
	cp upf/pme_cluster.upf $(TOP_DIR)/bump_sites.csv $(V2_HANDOFF)/
	python3 scripts/lef_compare.py $(HANDOFF_DIR)/pme_cluster/pme_cluster.lef $(V2_HANDOFF)/pme_cluster.lef \
		| tee $(V2_HANDOFF)/lef_compare.txt; test $${PIPESTATUS[0]} -le 1
	ls -l $(V2_HANDOFF)

# version 2's abstract against the base's, by content, which must name a shape moved by
# one nanometre
v2-lef-compare:
	$(call check_inputs,$(HANDOFF_DIR)/pme_cluster/pme_cluster.lef $(V2_HANDOFF)/pme_cluster.lef)
	python3 scripts/lef_compare.py $(HANDOFF_DIR)/pme_cluster/pme_cluster.lef $(V2_HANDOFF)/pme_cluster.lef

v2-lef-compare-faults:
	$(call check_inputs,$(HANDOFF_DIR)/pme_cluster/pme_cluster.lef $(V2_HANDOFF)/pme_cluster.lef)
	@mkdir -p $(CHECK_DIR)/v2
	awk '!done && /^ *RECT / { $$2 = sprintf("%.3f", $$2 + 0.001); done = 1 } { print }' $(V2_HANDOFF)/pme_cluster.lef \
		> $(CHECK_DIR)/v2/moved_shape.lef
	@if python3 scripts/lef_compare.py $(HANDOFF_DIR)/pme_cluster/pme_cluster.lef $(CHECK_DIR)/v2/moved_shape.lef \
		> $(CHECK_DIR)/v2/moved_shape.log; then \
		echo "FAIL v2-lef-compare-faults: an abstract with a shape moved compared equal"; exit 1; fi
	cat $(CHECK_DIR)/v2/moved_shape.log
	@grep -q "^DIFFERENCE " $(CHECK_DIR)/v2/moved_shape.log || { echo "FAIL v2-lef-compare-faults: no difference named"; exit 1; }

# the view checks on version 2's views, database and sign-off
view-checks-v2:
	$(MAKE) --no-print-directory view-checks VIEW_CHECKS="lef-check lef-check-faults liberty-check sdc-check v2-lef-compare v2-lef-compare-faults" VIEW_TOP_VIEWS=$(V2_HANDOFF) VIEW_TOP_DATABASE=$(V2_DIR)/final.odb \
		VIEW_SIGNOFF_TOP=$(V2_SIGNOFF) VIEW_WORK=build/checks_v2/views VIEW_TABLES=$(V2_HANDOFF)

.PHONY: handoff-v2 view-checks-v2 v2-lef-compare v2-lef-compare-faults

# version 2's sign-off bench, as far as continuous integration takes it
ci-lock-v2: $(V2_SRC)/patched
	signoff validate signoff/pme_cluster_v2.toml
	signoff run signoff/pme_cluster_v2.toml --only lock,design,bench --out build/signoff_v2_fb

# the directed case of version 2 must fail on the base RTL, whose bit 8 is always clear, and
# on the base top's netlist; on version 2's netlist it must pass
V2_BENCH = $(V2_SRC)/tb/pme_record_check.sv $(V2_SRC)/tb/pme_cluster_tb.sv
V2_DIRECTED_FAILURE := returned bit 8 0 at cycle [0-9]*, expected 1

v2-directed-base: $(V2_SRC)/patched $(CHECK_DIR)/kit_flavours.v
	@mkdir -p $(CHECK_DIR)/v2
	@if $(call check_simulate,pme_cluster_tb,+case=egress_held $(KIT_MODELS) $(CHECK_DIR)/kit_flavours.v $(MACRO_MODELS) \
		$(TOP_RTL) $(V2_BENCH),$(CHECK_DIR)/v2/directed_base_rtl.log); then \
		echo "FAIL v2-directed-base: the directed case passed on the base RTL"; exit 1; fi
	grep -m1 "$(V2_DIRECTED_FAILURE)" $(CHECK_DIR)/v2/directed_base_rtl.log \
		|| { tail -5 $(CHECK_DIR)/v2/directed_base_rtl.log; echo "FAIL v2-directed-base: not failed on bit 8"; exit 1; }

v2-directed-netlists: $(V2_SRC)/patched $(CHECK_DIR)/kit_flavours.v
	$(call check_inputs,$(TOP_DIR)/eco.v $(V2_DIR)/final.v $(LANE_NETLIST))
	@mkdir -p $(CHECK_DIR)/v2
	@if $(call check_simulate,pme_cluster_tb,+case=egress_held $(KIT_MODELS) $(CHECK_DIR)/kit_flavours.v $(MACRO_MODELS) \
		rtl/pme_pkg.sv $(LANE_NETLIST) $(TOP_DIR)/eco.v $(V2_BENCH),$(CHECK_DIR)/v2/directed_base_netlist.log); then \
		echo "FAIL v2-directed-netlists: the directed case passed on the base netlist"; exit 1; fi
	grep -m1 "$(V2_DIRECTED_FAILURE)" $(CHECK_DIR)/v2/directed_base_netlist.log \
		|| { tail -5 $(CHECK_DIR)/v2/directed_base_netlist.log; echo "FAIL v2-directed-netlists: not failed on bit 8"; exit 1; }
	$(call check_simulate,pme_cluster_tb,+case=egress_held $(KIT_MODELS) $(CHECK_DIR)/kit_flavours.v $(MACRO_MODELS) \
		$(V2_SRC)/rtl/pme_pkg.sv $(LANE_NETLIST) $(V2_DIR)/final.v $(V2_BENCH),$(CHECK_DIR)/v2/directed_v2_netlist.log) \
		|| { tail -5 $(CHECK_DIR)/v2/directed_v2_netlist.log; echo "FAIL v2-directed-netlists: version 2's netlist failed"; exit 1; }
	$(call check_passed,$(CHECK_DIR)/v2/directed_v2_netlist.log,BENCH_PASS)

.PHONY: ci-lock-v2 v2-directed-base v2-directed-netlists

# the splice must refuse a scratch DEF in which a net that is not changed has lost a pin
v2-splice-faults:
	$(call check_inputs,$(TOP_DIR)/eco.def $(V2_DIR)/scratch.def $(V2_DIR)/changed_nets.txt)
	@mkdir -p $(CHECK_DIR)/v2
	python3 tests/cases/def_splice_faults/drop_pin.py --def $(V2_DIR)/scratch.def --nets $(V2_DIR)/changed_nets.txt \
		--out $(CHECK_DIR)/v2/dropped_pin.def
	@if python3 scripts/def_splice.py --base $(TOP_DIR)/eco.def --routed $(CHECK_DIR)/v2/dropped_pin.def \
		--nets $(V2_DIR)/changed_nets.txt --out $(CHECK_DIR)/v2/dropped_pin_final.def > $(CHECK_DIR)/v2/dropped_pin.log 2>&1; then \
		echo "FAIL v2-splice-faults: the splice took a net that lost a pin"; exit 1; fi
	cat $(CHECK_DIR)/v2/dropped_pin.log
	@grep -q "is not changed but its pins differ from the base" $(CHECK_DIR)/v2/dropped_pin.log \
		|| { echo "FAIL v2-splice-faults: the net was not named"; exit 1; }

.PHONY: v2-splice-faults

# the DRC windows that hold the changed nets' wires, and which of sign-off's draws of
# version 2 checked them: the sign-off run and any --seed draws given in V2_DRC_DRAWS
V2_DRC_DRAWS ?=

v2-drc-windows:
	$(call check_inputs,$(V2_DIR)/final.def $(V2_DIR)/changed_nets.txt $(V2_SIGNOFF)/report.json)
	@mkdir -p $(CHECK_DIR)/v2
	cd scripts && python3 drc_change_windows.py --def ../$(V2_DIR)/final.def --nets ../$(V2_DIR)/changed_nets.txt \
		--runs $(foreach run,$(V2_SIGNOFF) $(V2_DRC_DRAWS),$(abspath $(run))) | tee ../$(CHECK_DIR)/v2/drc_windows.txt

# the window count must refuse a net that the layout does not hold
v2-drc-windows-faults:
	$(call check_inputs,$(V2_DIR)/final.def $(V2_SIGNOFF)/report.json)
	@mkdir -p $(CHECK_DIR)/v2
	echo no_such_net > $(CHECK_DIR)/v2/missing_net.txt
	@if cd scripts && python3 drc_change_windows.py --def ../$(V2_DIR)/final.def --nets ../$(CHECK_DIR)/v2/missing_net.txt \
		--runs $(abspath $(V2_SIGNOFF)) > ../$(CHECK_DIR)/v2/missing_net.log 2>&1; then \
		echo "FAIL v2-drc-windows-faults: the count took a net that is not in the layout"; exit 1; fi
	cat $(CHECK_DIR)/v2/missing_net.log

.PHONY: v2-drc-windows v2-drc-windows-faults

# the picture of version 2's change in the specification, generated from its layout and
# committed with this recipe
v2-picture: $(V2_DIR)/final.odb
	PICTURE_PNG=doc/images/pme_cluster_v2.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/v2/picture.tcl > $(V2_DIR)/picture.log 2>&1 || { tail -5 $(V2_DIR)/picture.log; exit 1; }

.PHONY: v2-picture
