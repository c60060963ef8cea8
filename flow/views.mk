.PHONY: view-checks lef-check lef-check-faults liberty-check sdc-check

# hand-off views, the routed databases they come from and sign-off's export and extraction
VIEW_HANDOFF ?= build/handoff
VIEW_TOP_VIEWS ?= $(VIEW_HANDOFF)/pme_cluster
VIEW_LANE_VIEWS ?= $(VIEW_HANDOFF)/pme_lane
VIEW_TOP_DATABASE ?= build/pme_cluster/eco.odb
VIEW_LANE_DATABASE ?= build/pme_lane/final.odb
VIEW_SIGNOFF_TOP ?= build/signoff/pme_cluster
VIEW_SIGNOFF_LANE ?= build/signoff/pme_lane
VIEW_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEW_WORK ?= build/checks/views
VIEW_TABLES ?= $(VIEW_HANDOFF)

# a model may be this much more optimistic than sign-off, and a written constraint file may
# differ from sign-off by this much (ps); the files take each port's reference register at SS,
# and sign-off takes its own at FF
LIBERTY_MARGIN ?= 5.0
SDC_MARGIN ?= 1.0
SDC_FAST_MARGIN ?= 5.0

# one OpenSTA session, the timer that sign-off runs: $(call view_session,KIND,LEVEL,MODE,CORNER,SDC,VARIABLES)
view_session = VIEW_KIND=$(1) VIEW_LEVEL=$(2) VIEW_MODE=$(3) VIEW_CORNER=$(4) VIEW_SDC=$(5) VIEW_OUT=$(VIEW_WORK)/timing $(6) \
	timeout $(CHECK_TIMEOUT) sta -no_splash -threads $(THREADS) -exit scripts/view_timing.tcl \
	> $(VIEW_WORK)/timing/$(1).$(2).$(3).$(4).log 2>&1 \
	|| { echo "FAIL $(1) $(2) $(3) $(4): see $(VIEW_WORK)/timing/$(1).$(2).$(3).$(4).log"; grep "VIEW FAIL" $(VIEW_WORK)/timing/$(1).$(2).$(3).$(4).log; exit 1; }

# the sessions of each corner side by side, $(call view_corners,COMMAND,NAME,CORNERS);
# the recipe fails if any did
VIEW_KITS := slow:SS typical:TT fast:FF
view_kit = $(lastword $(subst :, ,$(filter $(1):%,$(VIEW_KITS))))

define view_corners
	@mkdir -p $(VIEW_WORK)/timing
	@for pair in $(foreach corner,$(3),$(corner):$(call view_kit,$(corner))); do \
		corner=$${pair%:*}; kit=$${pair#*:}; \
		( $(1) ) > $(VIEW_WORK)/timing/$(2).$$corner.out 2>&1 & \
	done; \
	status=0; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat $(foreach corner,$(3),$(VIEW_WORK)/timing/$(2).$(corner).out); \
	exit $$status
endef

# the top's timing view of each corner as a black box, and the netlist with sign-off's
# parasitics of that corner, port group by port group in func
LIBERTY_CORNERS ?= slow typical fast

liberty-check:
	$(call check_inputs,$(VIEW_TOP_VIEWS)/pme_cluster.v $(VIEW_SIGNOFF_TOP)/layout/final.v $(VIEW_SIGNOFF_TOP)/report.json \
		$(foreach corner,$(LIBERTY_CORNERS),$(VIEW_TOP_VIEWS)/pme_cluster_$(corner).lib $(VIEW_LANE_VIEWS)/pme_lane_$(corner).lib \
		$(VIEW_SIGNOFF_TOP)/parasitics/$(call view_kit,$(corner)).spef))
	@rm -f $(VIEW_WORK)/timing/model.pme_cluster.* $(VIEW_WORK)/timing/flat.pme_cluster.*
	$(call view_corners,$(call view_session,model,pme_cluster,func,$$corner,constraints/pme_cluster.sdc,\
		VIEW_MODEL=$(VIEW_TOP_VIEWS)/pme_cluster_$$corner.lib VIEW_NETLIST=$(VIEW_TOP_VIEWS)/pme_cluster.v) \
		&& $(call view_session,flat,pme_cluster,func,$$corner,constraints/pme_cluster.sdc,\
		VIEW_NETLIST=$(VIEW_SIGNOFF_TOP)/layout/final.v VIEW_SPEF=$(VIEW_SIGNOFF_TOP)/parasitics/$$kit.spef \
		VIEW_LANE_LIB=$(VIEW_LANE_VIEWS)/pme_lane_$$corner.lib),liberty,$(LIBERTY_CORNERS))
	python3 scripts/view_tables.py liberty --results $(VIEW_WORK)/timing --report $(VIEW_SIGNOFF_TOP)/report.json \
		--corners $(LIBERTY_CORNERS) --margin $(LIBERTY_MARGIN) --out $(VIEW_TABLES)

# each written constraint file on the final netlist with sign-off's parasitics, against
# sign-off's figures of its mode and corner
SDC_TOP_MODES ?= func lanes_off shift
SDC_LANE_MODES ?= func shift

sdc-check:
	$(call check_inputs,$(foreach mode,$(SDC_TOP_MODES),$(VIEW_TOP_VIEWS)/pme_cluster_$(mode).sdc) \
		$(foreach mode,$(SDC_LANE_MODES),$(VIEW_LANE_VIEWS)/pme_lane_$(mode).sdc) \
		$(VIEW_LANE_VIEWS)/pme_lane_slow.lib $(VIEW_LANE_VIEWS)/pme_lane_fast.lib \
		$(VIEW_SIGNOFF_TOP)/layout/final.v $(VIEW_SIGNOFF_TOP)/parasitics/SS.spef $(VIEW_SIGNOFF_TOP)/parasitics/FF.spef \
		$(VIEW_SIGNOFF_LANE)/layout/final.v $(VIEW_SIGNOFF_LANE)/parasitics/SS.spef $(VIEW_SIGNOFF_LANE)/parasitics/FF.spef \
		$(VIEW_SIGNOFF_TOP)/report.json $(VIEW_SIGNOFF_LANE)/report.json)
	@rm -f $(VIEW_WORK)/timing/sdc.*
	$(call view_corners,for mode in $(SDC_TOP_MODES); do \
		$(call view_session,sdc,pme_cluster,$$mode,$$corner,$(VIEW_TOP_VIEWS)/pme_cluster_$$mode.sdc,\
		VIEW_NETLIST=$(VIEW_SIGNOFF_TOP)/layout/final.v VIEW_SPEF=$(VIEW_SIGNOFF_TOP)/parasitics/$$kit.spef \
		VIEW_LANE_LIB=$(VIEW_LANE_VIEWS)/pme_lane_$$corner.lib); done \
		&& for mode in $(SDC_LANE_MODES); do \
		$(call view_session,sdc,pme_lane,$$mode,$$corner,$(VIEW_LANE_VIEWS)/pme_lane_$$mode.sdc,\
		VIEW_NETLIST=$(VIEW_SIGNOFF_LANE)/layout/final.v VIEW_SPEF=$(VIEW_SIGNOFF_LANE)/parasitics/$$kit.spef); done,sdc,slow fast)
	python3 scripts/view_tables.py sdc --results $(VIEW_WORK)/timing --corners slow fast --margin $(SDC_MARGIN) \
		--other-margin $(SDC_FAST_MARGIN) --out $(VIEW_TABLES) \
		--levels pme_cluster:$(subst $(space),$(comma),$(SDC_TOP_MODES)):$(VIEW_SIGNOFF_TOP)/report.json \
		pme_lane:$(subst $(space),$(comma),$(SDC_LANE_MODES)):$(VIEW_SIGNOFF_LANE)/report.json

# both abstracts read back into a fresh database and held to the routed layouts; the top's
# edges are those of its floorplan, and the lane keeps exact shapes within 2 um of its outline
# and its M6 bands open to the top
LEF_TOP_EDGES ?= east=m_axis_*,scan_out* west=*
LEF_LANE_EDGES ?= north=*
LEF_TOP_LAYERS ?= M1 M2 M3 M4 M5 M6 M7
LEF_LANE_LAYERS ?= M1 M2 M3 M4 M5 M6
LEF_LANE_EDGE_DETAIL ?= 2.0

# $(call lef_read_back,LEF,LEVEL,TABLE,LOG), LEVEL named by make
lef_read_back = timeout $(CHECK_TIMEOUT) openroad -python -exit -no_splash -threads $(THREADS) scripts/check_lef.py -- \
	--lef $(1) --tech-lef $(VIEW_TECH_LEF) --layout $(VIEW_WORK)/lef/$(2).json --design $(2) --table $(3) \
	$(if $(filter pme_cluster,$(2)),--netlist $(VIEW_TOP_VIEWS)/pme_cluster.v $(foreach edge,$(LEF_TOP_EDGES),--edge '$(edge)') \
		--cover $(LEF_TOP_LAYERS),--netlist $(VIEW_LANE_VIEWS)/pme_lane.v $(foreach edge,$(LEF_LANE_EDGES),--edge '$(edge)') \
		--cover $(LEF_LANE_LAYERS) --edge-detail $(LEF_LANE_EDGE_DETAIL) --open-bands M6) > $(4) 2>&1

$(VIEW_WORK)/lef/%.json: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	PINS_DATABASE=$(if $(filter pme_cluster,$*),$(VIEW_TOP_DATABASE),$(VIEW_LANE_DATABASE)) PINS_OUT=$@ \
		$(call check_layout_run,scripts/layout_pins.tcl,$(@D)/$*_pins.log) \
		|| { echo "FAIL $@: see $(@D)/$*_pins.log"; exit 1; }
	@test -s $@ || { echo "FAIL $@: not written"; exit 1; }

# one level's read-back in a recipe that counts failures in status
define lef_level
	$(call lef_read_back,$(1),$(2),$(VIEW_WORK)/lef/$(2).csv,$(VIEW_WORK)/lef/$(2).log) || status=1; \
	grep -E "^(LEF|FAULT)" $(VIEW_WORK)/lef/$(2).log | head -40; \
	grep -qx "LEF PASS $(2)" $(VIEW_WORK)/lef/$(2).log || status=1;
endef

lef-check: $(VIEW_WORK)/lef/pme_cluster.json $(VIEW_WORK)/lef/pme_lane.json
	$(call check_inputs,$(VIEW_TECH_LEF) $(VIEW_TOP_VIEWS)/pme_cluster.lef $(VIEW_TOP_VIEWS)/pme_cluster.v \
		$(VIEW_LANE_VIEWS)/pme_lane.lef $(VIEW_LANE_VIEWS)/pme_lane.v)
	@rm -f $(VIEW_WORK)/lef/pme_cluster.csv $(VIEW_WORK)/lef/pme_lane.csv
	@status=0; \
	$(call lef_level,$(VIEW_TOP_VIEWS)/pme_cluster.lef,pme_cluster) \
	$(call lef_level,$(VIEW_LANE_VIEWS)/pme_lane.lef,pme_lane) \
	python3 scripts/view_tables.py lef --tables $(VIEW_WORK)/lef/pme_cluster.csv $(VIEW_WORK)/lef/pme_lane.csv \
		--out $(VIEW_TABLES) > $(VIEW_WORK)/lef/tables.log || status=1; \
	cat $(VIEW_WORK)/lef/tables.log; \
	exit $$status

# the read-back must fail on a copy of the top's abstract with one pin moved by 1 um
LEF_FAULT_PIN ?= s_axis_tvalid

lef-check-faults: $(VIEW_WORK)/lef/pme_cluster.json
	$(call check_inputs,$(VIEW_TECH_LEF) $(VIEW_TOP_VIEWS)/pme_cluster.lef $(VIEW_TOP_VIEWS)/pme_cluster.v)
	python3 tests/cases/lef_check_faults/move_pin.py --lef $(VIEW_TOP_VIEWS)/pme_cluster.lef --pin $(LEF_FAULT_PIN) \
		--out $(VIEW_WORK)/lef/moved_pin.lef
	@if $(call lef_read_back,$(VIEW_WORK)/lef/moved_pin.lef,pme_cluster,$(VIEW_WORK)/lef/moved_pin.csv,$(VIEW_WORK)/lef/moved_pin.log); then \
		echo "FAIL lef-check-faults: the read-back passed an abstract with $(LEF_FAULT_PIN) moved"; exit 1; fi
	grep "^FAULT" $(VIEW_WORK)/lef/moved_pin.log
	@grep -q "^FAULT pin $(LEF_FAULT_PIN) of the layout at .* is not in the abstract" $(VIEW_WORK)/lef/moved_pin.log \
		|| { echo "FAIL lef-check-faults: the moved pin was not named"; exit 1; }

# every view check, each counted, so that one failure does not hide the rest; version 2's
# views are checked by the same list in a make of their own
VIEW_CHECKS ?= lef-check lef-check-faults liberty-check sdc-check view-checks-v2

view-checks:
	@passed=0; failed=0; \
	for check in $(VIEW_CHECKS); do \
		echo "== $$check"; \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "FAILED $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
