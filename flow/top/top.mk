.PHONY: top top-synth top-floorplan top-pdn top-place top-cts top-route top-eco top-gds top-timing top-ir top-pictures top-cells \
	top-bumps-check power-sources top-early clean-top

# cluster top
TOP_DIR := build/pme_cluster
TOP_JSON := designs/pme_cluster.json
TOP_SDC := constraints/pme_cluster.sdc
TOP_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(TOP_JSON) 2>/dev/null)
TOP_COMMON := flow/common/platform.tcl flow/common/load.tcl flow/common/spares.tcl flow/top/settings.tcl flow/top/common.tcl

# the lane's abstract and slow timing view once the lane flow has written them, else a
# stand-in outline with the lane's ports on its north edge and no timing view
TOP_LANE_SIZE ?= 150.012 135.0
TOP_LANE_VIEWS := build/pme_lane
TOP_LANE_LEF ?= $(firstword $(wildcard $(TOP_LANE_VIEWS)/pme_lane.lef) $(TOP_DIR)/pme_lane_outline.lef)
TOP_LANE_LIB ?= $(firstword $(wildcard $(TOP_LANE_VIEWS)/pme_lane_slow.lib))
TOP_LANE_GDS ?= $(TOP_LANE_VIEWS)/final.gds
export TOP_LANE_LEF TOP_LANE_LIB
# the lane's views come from the lane flow, which the top's stages never start
TOP_LANE_OUTLINE := $(if $(wildcard $(TOP_LANE_VIEWS)/pme_lane.lef),,$(TOP_DIR)/pme_lane_outline.lef)

# the top's synthesis script differs from the lane's in its macros and in the black box
synthesize_top = $(subst tools/synth.tcl,tools/synth_top.tcl,$(call synthesize,$(1),$(2),$(3),$(4)))

top: top-gds
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/placed.odb

$(TOP_DIR)/pme_lane_outline.lef: $(LANE_RTL) flow/top/lane_outline.tcl
	@mkdir -p $(@D)
	yosys -q -m slang -p "read_slang --top pme_lane $(LANE_RTL) $(wildcard rtl/models/*.sv); write_json $(TOP_DIR)/lane_ports.json"
	tclsh flow/top/lane_outline.tcl $(TOP_DIR)/lane_ports.json $(TOP_LANE_SIZE) $@

$(TOP_DIR)/synth.sum: $(TOP_LANE_OUTLINE) FORCE
	$(call content_sum,$(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl $(TOP_COMMON) $(TOP_LANE_LEF) $(TOP_LANE_LIB),$(TOP_RTL))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.sum
	rm -rf $(TOP_DIR)/stages
	$(call synthesize_top,pme_cluster,$(TOP_DIR),$(TOP_SDC),$(TOP_RTL))
	python3 scripts/check_cells.py --netlist $@ --settings flow/top/settings.tcl --out $(TOP_DIR)/cells.txt

$(TOP_DIR)/floorplan.sum: $(TOP_DIR)/synth.v FORCE
	$(call content_sum,$< $(TOP_SDC) $(TOP_COMMON) $(TOP_LANE_LEF) flow/common/scan.tcl flow/top/floorplan.tcl)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.sum
	$(call layout_stage,flow/top/floorplan.tcl,$(TOP_DIR)/floorplan.log)

$(TOP_DIR)/pdn.sum: $(TOP_DIR)/floorplan.odb FORCE
	$(call content_sum,$< $(TOP_COMMON) flow/top/bumps.tcl flow/top/grid.tcl flow/top/pdn.tcl)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.sum
	$(call layout_stage,flow/top/pdn.tcl,$(TOP_DIR)/pdn.log)

$(TOP_DIR)/placed.sum: $(TOP_DIR)/pdn.odb FORCE
	$(call content_sum,$< $(TOP_SDC) $(TOP_COMMON) flow/common/scan.tcl flow/top/place.tcl)

$(TOP_DIR)/placed.odb: $(TOP_DIR)/placed.sum
	$(call layout_stage,flow/top/place.tcl,$(TOP_DIR)/place.log)

top-cts: $(TOP_DIR)/cts.odb
top-route: $(TOP_DIR)/final.odb
top-eco: $(TOP_DIR)/eco.odb
top-gds: $(TOP_DIR)/final.gds

$(TOP_DIR)/cts.sum: $(TOP_DIR)/placed.odb FORCE
	$(call content_sum,$< $(TOP_SDC) $(TOP_COMMON) $(TOP_LANE_LIB) flow/common/reports.tcl flow/top/cts.tcl)

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.sum
	$(call layout_stage,flow/top/cts.tcl,$(TOP_DIR)/cts.log)

$(TOP_DIR)/final.sum: $(TOP_DIR)/cts.odb FORCE
	$(call content_sum,$< $(TOP_SDC) $(TOP_COMMON) flow/common/reports.tcl flow/top/route.tcl)

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.sum
	$(call layout_stage,flow/top/route.tcl,$(TOP_DIR)/route.log)

# the last violations of the routed top mended on its database
$(TOP_DIR)/eco.sum: $(TOP_DIR)/final.odb FORCE
	$(call content_sum,$< $(TOP_SDC) $(TOP_COMMON) flow/common/reports.tcl flow/top/eco.tcl)

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.sum
	$(call layout_stage,flow/top/eco.tcl,$(TOP_DIR)/eco.log)

# the routed top streamed with the kit's cells and the four lanes' layout; the SRAMs
# have no layout of their own
$(TOP_DIR)/klayout.lyt: flow/common/platform.tcl
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $@ \
		--lef-files $(LEFS) $(TOP_LANE_LEF) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --reference-dir $(TOP_DIR)

# the lane's layout with its via cells renamed, since the top's DEF makes via cells of the
# same names and the merge joins cells by name
$(TOP_DIR)/pme_lane_cells.gds: $(TOP_LANE_GDS) flow/top/lane_cells.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd in_file=$(TOP_LANE_GDS) -rd out_file=$@ -rd prefix=pme_lane_ \
		-r flow/top/lane_cells.py

$(TOP_DIR)/gds.sum: $(TOP_DIR)/eco.odb $(TOP_DIR)/klayout.lyt $(TOP_DIR)/pme_lane_cells.gds FORCE
	$(call content_sum,$(TOP_DIR)/eco.def $(TOP_DIR)/klayout.lyt $(TOP_DIR)/pme_lane_cells.gds)

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.sum
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=pme_cluster \
		-rd in_def=$(TOP_DIR)/eco.def -rd in_files="$(CELL_GDS) $(TOP_DIR)/pme_lane_cells.gds" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(TOP_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
		> $(TOP_DIR)/gds.log 2>&1 || { tail -20 $(TOP_DIR)/gds.log; exit 1; }

# placed timing in every mode
top-timing: $(TOP_DIR)/placed.odb
	for mode in func lanes_off shift; do \
		TOP_MODE=$$mode $(call layout_stage,flow/top/report.tcl,$(TOP_DIR)/report_$$mode.log); \
		grep "^report $$mode:" $(TOP_DIR)/report_$$mode.log; \
	done

# drop of each supply net on the routed top, fed at the bump table's points, with a map
# of each net and the table of bumps (one row a bump)
top-ir: $(TOP_DIR)/eco.odb
	$(call layout_stage,flow/top/ir.tcl,$(TOP_DIR)/ir.log)
	grep -E "^(Net|Percentage drop)" $(TOP_DIR)/ir.log
	python3 -c 'import csv, sys; rows = list(csv.DictReader(open(sys.argv[1]))); \
		sites = sorted({(row["net"], row["bump_x"], row["bump_y"]) for row in rows}, key=lambda site: (-float(site[2]), float(site[1]))); \
		print("net,x,y", *(",".join(site) for site in sites), sep="\n", file=open(sys.argv[2], "w"))' \
		$(TOP_DIR)/bumps.csv $(TOP_DIR)/bump_sites.csv
	die=$$(awk '/^DIEAREA/{print $$7 / 1000, $$8 / 1000}' $(TOP_DIR)/eco.def); \
	for net in VDD VDD_LANE VSS; do \
		volts=$$([ $$net = VSS ] && echo 0.0 || echo 0.63); \
		python3 flow/top/ir_map.py $(TOP_DIR)/ir_$$net.csv $(TOP_DIR)/bumps.csv $$net $$volts $$die \
			$(TOP_DIR)/ir_$$net.png 1.6 $(TOP_DIR)/ir_blocks.csv || exit 1; \
	done

# pictures of each stage's DEF
top-pictures: $(TOP_DIR)/placed.odb
	for stage in floorplan pdn placed; do \
		TOP_STAGE=$$stage QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/top/picture.tcl \
			> $(TOP_DIR)/picture_$$stage.log 2>&1 || exit 1; \
	done

# own cells of the top, and with four lanes against the planned total
top-cells: $(TOP_DIR)/synth.v
	python3 scripts/check_cells.py --netlist $< --settings flow/top/settings.tcl
	python3 -c 'import sys; top, lane = (int(dict(l.split() for l in open(f))["cells"]) for f in sys.argv[1:3]); \
		print(f"top {top}, lane {lane}, total {top + 4 * lane} of {sys.argv[3]} planned")' \
		$(TOP_DIR)/cells.txt $(LANE_DIR)/cells.txt 112000

# sign-off's [power] sources must be the bump table that the grid was built for
top-bumps-check: $(TOP_DIR)/pdn.odb
	python3 -c 'import sys, tomllib; \
		built = tomllib.loads(open(sys.argv[1]).read())["sources"]; \
		used = tomllib.load(open(sys.argv[2], "rb"))["power"]["sources"]; \
		sys.exit(0 if built == used else f"{sys.argv[2]}: [power] sources differ from {sys.argv[1]}")' \
		$(TOP_DIR)/power_sources.toml signoff/pme_cluster.toml

# writes the pdn stage's bump table into sign-off's [power] sources, which follow it
power-sources: $(TOP_DIR)/pdn.odb
	python3 -c 'import re, sys; \
		built = open(sys.argv[1]).read().strip(); \
		text = open(sys.argv[2]).read(); \
		new, count = re.subn(r"^sources\.VDD = \[.*?^sources\.VSS = \[.*?^\]$$", lambda match: built, text, flags=re.S | re.M); \
		sys.exit(f"{sys.argv[2]}: no [power] sources to replace") if count != 1 else open(sys.argv[2], "w").write(new)' \
		$(TOP_DIR)/power_sources.toml signoff/pme_cluster.toml

top-early: $(TOP_DIR)/placed.odb
	signoff run signoff/pme_cluster.toml --early $(TOP_DIR)/placed.def --out build/signoff_top_early

clean-top:
	rm -rf $(TOP_DIR)
