.PHONY: v2 v2-sources v2-synth v2-gds clean-v2

# version 2 of the top: the base's sources with eco/'s patches applied to a copy, laid out
# by the top's own flow in a folder of its own
V2_DIR := build/pme_cluster_v2
V2_SRC := $(V2_DIR)/src
V2_PATCHES := eco/rtl.patch eco/bench.patch
V2_RTL = $(patsubst rtl/%,$(V2_SRC)/rtl/%,$(TOP_RTL))

v2: v2-gds
v2-sources: $(V2_SRC)/patched

$(V2_DIR)/sources.sum: FORCE
	$(call content_sum,$(wildcard rtl/*.sv tb/*.sv) $(V2_PATCHES))

$(V2_SRC)/patched: $(V2_DIR)/sources.sum
	rm -rf $(V2_SRC) && mkdir -p $(V2_SRC)
	cp -r rtl tb $(V2_SRC)/
	for patch in $(V2_PATCHES); do patch -p1 -s -d $(V2_SRC) < $$patch || exit 1; done
	cp $(V2_DIR)/sources.sum $@

# the top's stages, each run again only when its inputs' content changes
v2_flow = $(MAKE) --no-print-directory TOP_DIR=$(V2_DIR) TOP_BUILD_DIR=$(V2_DIR) TOP_RTL="$(V2_RTL)" $(1)

v2-synth: $(V2_SRC)/patched
	$(call v2_flow,top-synth)

v2-gds: $(V2_SRC)/patched
	$(call v2_flow,top-gds)

clean-v2:
	rm -rf $(V2_DIR)

# the project's own checks on version 2's layout, with its bench and package, and version 2
# as the released version
V2_SIGNOFF := build/signoff/pme_cluster_v2
V2_CHECKS := $(filter-out loss-table,$(OWN_CHECKS)) v2-directed-netlists
V2_CHECK_VARS := CHECK_TOP_DIR=$(V2_DIR) SIGNOFF_TOP=$(V2_SIGNOFF) CHECK_DIR=build/checks_v2 CHECK_BENCH=$(V2_SRC)/tb \
	CHECK_PKG=$(V2_SRC)/rtl/pme_pkg.sv VERSION_RELEASED=2 VERSION_CHANGES="1 3" VERSION_FAULT=1

own-checks-v2:
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(V2_CHECKS)" $(V2_CHECK_VARS)

.PHONY: own-checks-v2

# version 2's hand-off views, written as the base's are, beside them (HANDOFF_DIR is set
# after this file is read, so the folder is a recursive variable)
V2_HANDOFF = $(HANDOFF_DIR)/pme_cluster_v2
v2_handoff = HANDOFF_LEVEL=pme_cluster HANDOFF_DIR=$(V2_HANDOFF) HANDOFF_DATABASE=$(V2_DIR)/eco.odb HANDOFF_SIGNOFF=$(V2_SIGNOFF)

handoff-v2:
	$(call check_inputs,$(V2_DIR)/eco.odb $(V2_DIR)/final.gds)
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
	cp $(V2_DIR)/eco.v $(V2_HANDOFF)/pme_cluster.v
	cp upf/pme_cluster.upf $(V2_DIR)/bump_sites.csv $(V2_HANDOFF)/
	ls -l $(V2_HANDOFF)

# the view checks on version 2's views, database and sign-off
view-checks-v2:
	$(MAKE) --no-print-directory view-checks VIEW_CHECKS="lef-check lef-check-faults liberty-check sdc-check" VIEW_TOP_VIEWS=$(V2_HANDOFF) VIEW_TOP_DATABASE=$(V2_DIR)/eco.odb \
		VIEW_SIGNOFF_TOP=$(V2_SIGNOFF) VIEW_WORK=build/checks_v2/views VIEW_TABLES=$(V2_HANDOFF)

.PHONY: handoff-v2 view-checks-v2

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
	$(call check_inputs,build/pme_cluster/eco.v $(V2_DIR)/eco.v $(LANE_NETLIST))
	@mkdir -p $(CHECK_DIR)/v2
	@if $(call check_simulate,pme_cluster_tb,+case=egress_held $(KIT_MODELS) $(CHECK_DIR)/kit_flavours.v $(MACRO_MODELS) \
		rtl/pme_pkg.sv $(LANE_NETLIST) build/pme_cluster/eco.v $(V2_BENCH),$(CHECK_DIR)/v2/directed_base_netlist.log); then \
		echo "FAIL v2-directed-netlists: the directed case passed on the base netlist"; exit 1; fi
	grep -m1 "$(V2_DIRECTED_FAILURE)" $(CHECK_DIR)/v2/directed_base_netlist.log \
		|| { tail -5 $(CHECK_DIR)/v2/directed_base_netlist.log; echo "FAIL v2-directed-netlists: not failed on bit 8"; exit 1; }
	$(call check_simulate,pme_cluster_tb,+case=egress_held $(KIT_MODELS) $(CHECK_DIR)/kit_flavours.v $(MACRO_MODELS) \
		$(V2_SRC)/rtl/pme_pkg.sv $(LANE_NETLIST) $(V2_DIR)/eco.v $(V2_BENCH),$(CHECK_DIR)/v2/directed_v2_netlist.log) \
		|| { tail -5 $(CHECK_DIR)/v2/directed_v2_netlist.log; echo "FAIL v2-directed-netlists: version 2's netlist failed"; exit 1; }
	$(call check_passed,$(CHECK_DIR)/v2/directed_v2_netlist.log,BENCH_PASS)

.PHONY: ci-lock-v2 v2-directed-base v2-directed-netlists

# the top's proof on version 2's final netlist against version 2's RTL
top-equivalence-v2:
	$(MAKE) --no-print-directory top-equivalence CHECK_TOP_DIR=$(V2_DIR) CHECK_DIR=build/checks_v2 \
		TOP_EQUIVALENCE_NETLIST=$(V2_DIR)/eco.v TOP_JSON=designs/pme_cluster_v2.json

.PHONY: top-equivalence-v2
