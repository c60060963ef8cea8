.PHONY: base-digest base-check base-check-faults

# the base of a metal-only change: the files that sign-off judges at each level
BASE_LANE_DEF ?= build/pme_lane/final.def
BASE_TOP_DEF ?= build/pme_cluster/eco.def
BASE_DIR := build/base
BASE_RECORD ?= runs/base_1_2.digest
BASE_SAVED ?= $(BASE_DIR)
BASE_LINES ?= $(BASE_DIR)/check

# the record of both levels, with the instance lines that let a later comparison name what moved;
# the release copies the record into runs/ and leaves the lines here
base-digest:
	python3 scripts/layout_digest.py --record $(BASE_DIR)/base.digest --lines $(BASE_DIR) $(BASE_LANE_DEF) $(BASE_TOP_DEF)
	cat $(BASE_DIR)/base.digest

base-check:
	python3 scripts/layout_digest.py --compare $(BASE_RECORD) --saved $(BASE_SAVED) --lines $(BASE_LINES) \
		$(BASE_LANE_DEF) $(BASE_TOP_DEF)

# base-check must fail on the top with one fill cell moved by one site, and without a record
BASE_FAULTS := $(BASE_DIR)/faults

base-check-faults:
	python3 scripts/layout_digest.py --record $(BASE_FAULTS)/base.digest --lines $(BASE_FAULTS) \
		$(BASE_LANE_DEF) $(BASE_TOP_DEF)
	awk -v moved_file=$(BASE_FAULTS)/moved_fill.txt ' \
		/^ROW / && !step { step = $$(NF - 2) } \
		/^COMPONENTS / { inside = 1 } \
		/^END COMPONENTS/ { inside = 0 } \
		inside && !moved && $$3 ~ /^(FILLER|DECAP)/ && / \+ PLACED \( / { \
			for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += step; break } \
			moved = $$2; print moved > moved_file } \
		{ print } \
		END { if (!moved || !step) exit 1 }' $(BASE_TOP_DEF) > $(BASE_FAULTS)/moved_fill.def
	@if $(MAKE) --no-print-directory base-check BASE_RECORD=$(BASE_FAULTS)/base.digest BASE_SAVED=$(BASE_FAULTS) \
		BASE_LINES=$(BASE_FAULTS)/check BASE_TOP_DEF=$(BASE_FAULTS)/moved_fill.def > $(BASE_FAULTS)/moved_fill.log 2>&1; then \
		echo "FAIL base-check-faults: base-check passed the top with $$(cat $(BASE_FAULTS)/moved_fill.txt) moved"; exit 1; fi
	grep -A8 "^FAIL base" $(BASE_FAULTS)/moved_fill.log
	@grep -qF "  $$(cat $(BASE_FAULTS)/moved_fill.txt)  recorded" $(BASE_FAULTS)/moved_fill.log \
		|| { echo "FAIL base-check-faults: the moved fill cell was not named"; exit 1; }
	@if $(MAKE) --no-print-directory base-check BASE_RECORD=$(BASE_FAULTS)/missing.digest BASE_LINES=$(BASE_FAULTS)/check \
		> $(BASE_FAULTS)/missing.log 2>&1; then \
		echo "FAIL base-check-faults: base-check passed without a record"; exit 1; fi
	grep "^FAIL" $(BASE_FAULTS)/missing.log
