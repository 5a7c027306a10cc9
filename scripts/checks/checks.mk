.PHONY: checks check-flat-timing check-flat-timing-bad check-clock-tree check-clock-tree-bad check-utilization \
        check-utilization-bad check-slvt check-slvt-bad check-channels check-channels-bad check-scan check-scan-bad \
        check-bus-plan check-bus-plan-bad check-estimates bumps check-bumps check-bumps-bad base-digest check-base \
        check-base-bad check-spares check-spares-bad

CHECKS := build/checks
CHECK_THREADS := 3
CHECK_SLICE_LEF := build/mcl_slice/views/mcl_slice.lef
CHECK_SRAM_MODELS := models/fakeram_256x64.v models/fakeram_256x128.v models/fakeram7_256x32.v

# The top's build folder, which CHECK_TOP_BUILD (with CHECKS set to another output folder) turns to another build
# of the same top, such as a metal-only revision's.
CHECK_TOP_BUILD := build/gongga_mcl
CHECK_TOP_CHAINS := $(CHECK_TOP_BUILD)/scan_chains.tsv

# Until the top is routed, the flat runs take its clock-tree layout with parasitics estimated from placement.
CHECK_ESTIMATES := $(CHECKS)/top_estimates
CHECK_TOP_NETLIST := $(if $(wildcard $(CHECK_TOP_BUILD)/6_final.v),$(CHECK_TOP_BUILD)/6_final.v,$(CHECK_ESTIMATES)/4_cts.v)
CHECK_TOP_DEF := $(if $(wildcard $(CHECK_TOP_BUILD)/6_final.def),$(CHECK_TOP_BUILD)/6_final.def,$(CHECK_TOP_BUILD)/4_cts.def)
CHECK_FLAT := CHECK_TOP_BUILD=$(CHECK_TOP_BUILD) CHECK_ESTIMATES=$(CHECK_ESTIMATES)

# SPEED GRADES
# The functional SDC takes the core period from CORE_PERIOD. Every check that reads it runs once at each
# grade's period, set on its own command line rather than taken from the flow's export, and fails when either
# grade fails. Each grade's output goes to a folder named after its period.
CHECK_PERIODS := 889 833

check-estimates check-flat-timing check-clock-tree check-bus-plan: override private THREADS := $(CHECK_THREADS)

checks: check-flat-timing check-clock-tree check-utilization check-slvt check-channels check-scan check-bus-plan

# The checks read the flow's outputs as they stand and never name them as prerequisites, which would make
# them rebuild the layouts. A missing output fails the check.
check-estimates:
ifeq ($(wildcard $(CHECK_TOP_BUILD)/6_final.v),)
	@test -s $(CHECK_TOP_BUILD)/4_cts.def \
	  || { echo "missing $(CHECK_TOP_BUILD)/6_final.v, and $(CHECK_TOP_BUILD)/4_cts.def for estimates"; exit 1; }
	@mkdir -p $(CHECK_ESTIMATES)
	if [ ! -s $(CHECK_ESTIMATES)/4_cts.v ] || [ $(CHECK_TOP_BUILD)/4_cts.def -nt $(CHECK_ESTIMATES)/4_cts.v ] \
	  || [ scripts/checks/top_parasitics.tcl -nt $(CHECK_ESTIMATES)/4_cts.v ]; then \
	  CHECK_TOP_BUILD=$(CHECK_TOP_BUILD) CHECK_OUT=$(CHECK_ESTIMATES) $(PNR) scripts/checks/top_parasitics.tcl \
	    > $(CHECKS)/top_estimates.log 2>&1 \
	    || { tail -5 $(CHECKS)/top_estimates.log; exit 1; }; \
	fi
endif

# FLAT TIMING
# The shift mode runs at 10 ns in both grades, so it is timed once. CORE_PERIOD is removed from that run's
# environment, so that a shift SDC which came to read it would stop the run.
FLAT_TIMING_OUT := $(CHECKS)/flat_timing
FLAT_TIMING_SDC :=
FLAT_TIMING_LINES := "^flat:|worst slack|^flat_timing:|^Error"

check-flat-timing: check-estimates
	status=0; for period in $(CHECK_PERIODS); do \
	  out=$(FLAT_TIMING_OUT)/$$period; mkdir -p $$out; \
	  CORE_PERIOD=$$period $(CHECK_FLAT) CHECK_MODE=func $(if $(FLAT_TIMING_SDC),CHECK_SDC=$(FLAT_TIMING_SDC)) \
	    CHECK_OUT=$$out $(PNR) scripts/checks/flat_timing.tcl > $$out/func.log 2>&1 || status=1; \
	  grep -E $(FLAT_TIMING_LINES) $$out/func.log | sed "s/^/$$period ps: /"; \
	done; \
	out=$(FLAT_TIMING_OUT)/shift; mkdir -p $$out; \
	env -u CORE_PERIOD $(CHECK_FLAT) CHECK_MODE=shift CHECK_OUT=$$out $(PNR) scripts/checks/flat_timing.tcl \
	  > $$out/shift.log 2>&1 || status=1; \
	grep -E $(FLAT_TIMING_LINES) $$out/shift.log | sed "s/^/both grades: /"; \
	exit $$status

# The check itself, with a setup uncertainty of 600 ps at the 1.2 GHz grade alone, which takes hundreds of ps
# off its setup slack at the slow corner. The check must fail on that grade even when the other passes.
check-flat-timing-bad:
	@mkdir -p $(CHECKS)/bad
	! $(MAKE) --no-print-directory check-flat-timing FLAT_TIMING_OUT=$(CHECKS)/bad/flat_timing \
	  FLAT_TIMING_SDC=tests/cases/checks/flat_timing_uncertainty.sdc > $(CHECKS)/bad/flat_timing.log 2>&1
	grep -E "worst slack|flat_timing:" $(CHECKS)/bad/flat_timing.log
	grep -Eq "^833 ps: func slow setup worst slack -[1-9][0-9]{2,}\.[0-9] ps \(miss\)" $(CHECKS)/bad/flat_timing.log

# CLOCK TREE
CLOCK_TREE_OUT := $(CHECKS)/clock_tree
CLOCK_TREE_SDC :=

check-clock-tree: check-estimates
	status=0; for period in $(CHECK_PERIODS); do for corner in slow fast; do \
	  out=$(CLOCK_TREE_OUT)/$$period; mkdir -p $$out; \
	  CORE_PERIOD=$$period $(CHECK_FLAT) CHECK_CORNER=$$corner $(if $(CLOCK_TREE_SDC),CHECK_SDC=$(CLOCK_TREE_SDC)) \
	    CHECK_OUT=$$out $(PNR) scripts/checks/clock_tree.tcl > $$out/$$corner.log 2>&1 || status=1; \
	  { grep "^flat: \(top\|core_clk\)" $$out/$$corner.log; sed -n '/^group/,$$p' $$out/$$corner.log | grep -v "^\[\|^read \|^wrote "; \
	    grep "^Error" $$out/$$corner.log; } | sed "s/^/$$period ps: /"; \
	done; done; exit $$status

# The check itself, with a source latency of 400 ps on core_clk at the 1.125 GHz grade alone, which pushes
# every sink there past the insertion limit. The check must fail on that grade even when the other passes.
check-clock-tree-bad:
	@mkdir -p $(CHECKS)/bad
	! $(MAKE) --no-print-directory check-clock-tree CLOCK_TREE_OUT=$(CHECKS)/bad/clock_tree \
	  CLOCK_TREE_SDC=tests/cases/checks/clock_source_latency.sdc > $(CHECKS)/bad/clock_tree.log 2>&1
	grep -E "corner:|FAIL" $(CHECKS)/bad/clock_tree.log
	grep -q "^889 ps: FAIL insertion delay" $(CHECKS)/bad/clock_tree.log

# UTILIZATION
check-utilization:
	python3 scripts/checks/utilization.py --setup flow/mcl_slice/setup.tcl --floorplan build/mcl_slice/2_floorplan.def \
	  $(if $(wildcard build/mcl_slice/6_final.def),--final build/mcl_slice/6_final.def)

# A slice outline with two of its thirteen SRAMs and no cells.
check-utilization-bad:
	@mkdir -p $(CHECKS)/bad
	python3 tests/cases/checks/make_sparse_floorplan.py $(CHECKS)/bad/sparse_floorplan.def
	! python3 scripts/checks/utilization.py --setup flow/mcl_slice/setup.tcl \
	  --floorplan $(CHECKS)/bad/sparse_floorplan.def > $(CHECKS)/bad/utilization.log
	cat $(CHECKS)/bad/utilization.log
	grep -q "^FAIL utilization at the floorplan" $(CHECKS)/bad/utilization.log

# SLVT SHARE
check-slvt: check-estimates
	python3 scripts/checks/slvt_share.py mcl_slice=build/mcl_slice/6_final.v gongga_mcl=$(CHECK_TOP_NETLIST)

check-slvt-bad:
	@mkdir -p $(CHECKS)/bad
	! python3 scripts/checks/slvt_share.py mcl_slice=build/mcl_slice/6_final.v \
	  slvt_heavy=tests/cases/checks/slvt_heavy.v > $(CHECKS)/bad/slvt.log
	cat $(CHECKS)/bad/slvt.log
	grep -q "^FAIL slvt_heavy" $(CHECKS)/bad/slvt.log

# CHANNELS
check-channels:
	python3 scripts/checks/channels.py --def $(CHECK_TOP_DEF) --lef $(CHECK_SLICE_LEF)

# Pair 2 moved 5 um north, which opens the channel below it to about 15 um.
check-channels-bad:
	@mkdir -p $(CHECKS)/bad
	! python3 scripts/checks/channels.py --def tests/cases/checks/wide_channel.def --lef $(CHECK_SLICE_LEF) \
	  > $(CHECKS)/bad/channels.log
	cat $(CHECKS)/bad/channels.log
	grep -q "u_slice2 to u_slice4 *14.984  over the limit" $(CHECKS)/bad/channels.log

# SCAN SHIFT
# The slice's routed netlist with its 16 chains, and the top's netlist with the spine's chains, the slices
# standing as empty blocks. CHECK_SCAN_LEVELS picks the levels, and CHECK_TOP_CHAINS the top's chain listing.
CHECK_SCAN_SLICE := --netlist build/mcl_slice/6_final.v --top mcl_slice --clocks core_clk --resets core_rst_n \
  --scan-in scan_in --scan-out scan_out --memory-models $(CHECK_SRAM_MODELS)
CHECK_SCAN_TOP := --netlist $(CHECK_TOP_NETLIST) --top gongga_mcl --clocks core_clk,reg_clk \
  --resets core_rst_n,reg_rst_n --scan-in scan_in_sp --scan-out scan_out_sp --block mcl_slice build/mcl_slice/6_final.v
CHECK_SCAN_slice := $(CHECK_SCAN_SLICE) --chains build/mcl_slice/scan_chains.tsv
CHECK_SCAN_top := $(CHECK_SCAN_TOP) --chains $(CHECK_TOP_CHAINS)
CHECK_SCAN_LEVELS := slice top

check-scan: check-estimates
	$(foreach level,$(CHECK_SCAN_LEVELS),python3 scripts/checks/scan_shift.py $(CHECK_SCAN_$(level)) \
	  --out $(CHECKS)/scan_$(level) &&) true
	status=0; for level in $(CHECK_SCAN_LEVELS); do \
	  $(call SIM_TOP,$(CHECKS)/scan_$$level/files.f,scan_shift_tb) > $(CHECKS)/scan_$$level/sim.log 2>&1 || status=1; \
	  grep "^SCAN" $(CHECKS)/scan_$$level/sim.log | sed "s/^/$$level: /"; \
	  grep -q "^SCAN PASS" $(CHECKS)/scan_$$level/sim.log || status=1; \
	done; exit $$status

# The slice's chain listing with two neighbours of chain 3 swapped, as if the stitching had changed.
check-scan-bad:
	@mkdir -p $(CHECKS)/bad
	python3 tests/cases/checks/swap_chain_flops.py build/mcl_slice/scan_chains.tsv 3 100 $(CHECKS)/bad/swapped_chains.tsv
	python3 scripts/checks/scan_shift.py $(CHECK_SCAN_SLICE) --chains $(CHECKS)/bad/swapped_chains.tsv \
	  --out $(CHECKS)/bad/scan_slice
	! $(call SIM_TOP,$(CHECKS)/bad/scan_slice/files.f,scan_shift_tb) > $(CHECKS)/bad/scan_slice/sim.log 2>&1
	grep "^SCAN chain 3 position\|mismatches" $(CHECKS)/bad/scan_slice/sim.log
	grep -q "SCAN FAIL" $(CHECKS)/bad/scan_slice/sim.log

# SPARE GROUPS
# The nearest spare group of every unit on the placed layouts, as the tables of the physical design notes. The
# spine lies between the slices' inner edges.
SPARE_SPINE := 171.234 208.656

check-spares:
	@mkdir -p $(CHECKS)/spares
	python3 scripts/spare_distances.py --def build/mcl_slice/3_place.def --groups 16 \
	  --title "Slice regions against their nearest spare group" > $(CHECKS)/spares/slice.rst
	tail -n 1 $(CHECKS)/spares/slice.rst
	python3 scripts/spare_distances.py --def build/gongga_mcl/3_place.def --x-range $(SPARE_SPINE) --groups 21 \
	  --title "Spine units against their nearest spare group" > $(CHECKS)/spares/top.rst
	tail -n 1 $(CHECKS)/spares/top.rst

# The slice's floorplan, which has no spare cells yet.
check-spares-bad:
	@mkdir -p $(CHECKS)/bad
	! python3 scripts/spare_distances.py --def build/mcl_slice/2_floorplan.def --groups 16 > $(CHECKS)/bad/spares.log 2>&1
	cat $(CHECKS)/bad/spares.log
	grep -q "^FAIL 0 spare groups" $(CHECKS)/bad/spares.log

# BUS PLAN
BUS_PLAN_DOC := doc/bus_plan.rst

check-bus-plan: check-estimates
	for period in $(CHECK_PERIODS); do \
	  out=$(CHECKS)/bus_plan/$$period; mkdir -p $$out; \
	  CORE_PERIOD=$$period $(CHECK_FLAT) CHECK_OUT=$$out $(PNR) scripts/checks/bus_slack.tcl > $$out/bus_slack.log 2>&1 \
	    || { grep "^Error" $$out/bus_slack.log | sed "s/^/$$period ps: /"; exit 1; }; \
	done
	python3 scripts/checks/bus_plan.py --stages scripts/checks/bus_stages.tsv \
	  $(foreach period,$(CHECK_PERIODS),--slack $(period)=$(CHECKS)/bus_plan/$(period)/bus_slack.tsv) \
	  --def $(CHECK_TOP_DEF) --lef $(CHECK_SLICE_LEF) --out $(BUS_PLAN_DOC)

# Hand-written slack tables of the two grades, with one station below zero at 833 ps alone.
check-bus-plan-bad:
	@mkdir -p $(CHECKS)/bad
	! python3 scripts/checks/bus_plan.py --stages tests/cases/checks/bus_stages.tsv \
	  --slack 889=tests/cases/checks/bus_slack_positive.tsv --slack 833=tests/cases/checks/bus_slack_negative.tsv \
	  --def $(CHECK_TOP_DEF) --lef $(CHECK_SLICE_LEF) --out $(CHECKS)/bad/bus_plan.rst > $(CHECKS)/bad/bus_plan.log
	cat $(CHECKS)/bad/bus_plan.log
	grep -q "^FAIL 833 ps install_trunk at south station: setup -12.0 ps" $(CHECKS)/bad/bus_plan.log
	! grep -q "^FAIL 889 ps" $(CHECKS)/bad/bus_plan.log

# BUMPS
# The top's drop analysis feeds each rail at its bumps, whose points on the M9 straps are generated from the
# routed top and committed with its sign-off configuration. check-bumps fails when they no longer match the
# layout, and its bad twin compares against a copy with one point moved.
bumps:
	python3 scripts/bump_sources.py --def build/gongga_mcl/6_final.def --out signoff/gongga_mcl.bumps.toml

check-bumps:
	@mkdir -p $(CHECKS)
	python3 scripts/bump_sources.py --def build/gongga_mcl/6_final.def --out $(CHECKS)/bumps.toml
	diff signoff/gongga_mcl.bumps.toml $(CHECKS)/bumps.toml

check-bumps-bad:
	@mkdir -p $(CHECKS)/bad
	python3 scripts/bump_sources.py --def build/gongga_mcl/6_final.def --out $(CHECKS)/bad/bumps.toml
	sed -i '0,/"M9", [0-9.]*, /s//"M9", 1.000, /' $(CHECKS)/bad/bumps.toml
	! diff signoff/gongga_mcl.bumps.toml $(CHECKS)/bad/bumps.toml

# BASE DIGEST
# A metal-only change must leave every layer below M1 as released. base-digest writes each level's cell places,
# base-layer checksums and metal and via checksums from the final DEF and GDS into the committed folder, and
# check-base compares the current build with them, rebuilding nothing. BASE_BUILD names another build folder.
# Both print the GDS layers that are neither base nor metal, which the digest leaves out.
BASE_DIR := base
BASE_BUILD := build
BASE_LEVELS := mcl_slice gongga_mcl
BASE_OUT := $(CHECKS)/base
BASE_DIGEST := python3 scripts/base_digest.py

base-digest:
	mkdir -p $(BASE_DIR)
	for level in $(BASE_LEVELS); do \
	  $(BASE_DIGEST) write --def $(BASE_BUILD)/$$level/6_final.def --gds $(BASE_BUILD)/$$level/6_final.gds \
	    --out $(BASE_DIR)/$$level.digest.gz || exit 1; \
	done

check-base:
	@mkdir -p $(BASE_OUT)
	status=0; for level in $(BASE_LEVELS); do \
	  $(BASE_DIGEST) write --def $(BASE_BUILD)/$$level/6_final.def --gds $(BASE_BUILD)/$$level/6_final.gds \
	    --out $(BASE_OUT)/$$level.digest.gz > $(BASE_OUT)/$$level.log 2>&1 || { cat $(BASE_OUT)/$$level.log; status=1; continue; }; \
	  grep "^base_digest: other layer" $(BASE_OUT)/$$level.log; \
	  $(BASE_DIGEST) compare $(BASE_DIR)/$$level.digest.gz $(BASE_OUT)/$$level.digest.gz || status=1; \
	done; exit $$status

# Copies of the final layouts with one logic cell of the slice moved a site east in its DEF and GDS, and one
# M7 signal wire of the top moved 0.08 um across in its GDS (the top's DEF is linked unchanged, since the
# digest reads only the components from it), against digests of the build itself. The check must fail on
# both levels, naming the cell and the layers that its move changes, and M7 as the top's only change.
BASE_BAD := $(CHECKS)/bad/base

check-base-bad:
	rm -rf $(BASE_BAD) && mkdir -p $(BASE_BAD)/build/gongga_mcl
	$(MAKE) --no-print-directory base-digest BASE_DIR=$(BASE_BAD)/reference
	python3 tests/cases/checks/move_cell.py $(BASE_BUILD)/mcl_slice/6_final.def $(BASE_BUILD)/mcl_slice/6_final.gds \
	  $(BASE_BAD)/build/mcl_slice > $(BASE_BAD)/moved.txt
	ln -s $(abspath $(BASE_BUILD)/gongga_mcl/6_final.def) $(BASE_BAD)/build/gongga_mcl/6_final.def
	python3 tests/cases/checks/move_wire.py $(BASE_BUILD)/gongga_mcl/6_final.gds 70/0 \
	  $(BASE_BAD)/build/gongga_mcl/6_final.gds > $(BASE_BAD)/wire.txt
	! $(MAKE) --no-print-directory check-base BASE_DIR=$(BASE_BAD)/reference \
	  BASE_BUILD=$(BASE_BAD)/build BASE_OUT=$(BASE_BAD)/digest > $(BASE_BAD)/check.log 2>&1
	grep "^base\|^FAIL" $(BASE_BAD)/check.log
	grep -Fq "base mcl_slice: moved $$(cat $(BASE_BAD)/moved.txt) (" $(BASE_BAD)/check.log
	grep -q "base mcl_slice: layer 7/0 Gate checksum differs" $(BASE_BAD)/check.log
	grep -q "^FAIL base mcl_slice differs .*: 1 moved, [0-9]* layer, [0-9]* metal$$" $(BASE_BAD)/check.log
	grep -q "base gongga_mcl: metal 70/0 M7 checksum differs" $(BASE_BAD)/check.log
	grep -q "^FAIL base gongga_mcl differs .*: 1 metal$$" $(BASE_BAD)/check.log

# MASK CHANGES
# HAND-OFF VIEWS
# Outside CI. The views of both levels are read together in clean sessions, from the kit and the two views folders
# alone: the top with the slice's abstract and its timing view of each corner, the top with the slice's netlist and
# its parasitics read into every instance, and the slice by itself, each with the hand-off SDC of both modes in
# both grades. It times nothing, and fails on a missing view, an SDC that sources a file or reads the environment,
# a core_clk at another period than the grade's, and any name that matches nothing.
# HANDOFF_TOP_VIEWS and HANDOFF_TOP_NAME name another folder and file name of the top's views (a revision's),
# and HANDOFF_CHECK_OUT the folder of the logs.
.PHONY: check-handoff check-handoff-bad
HANDOFF_CHECK = openroad -exit -no_splash -threads 2 scripts/checks/handoff.tcl
HANDOFF_SESSIONS := slice:slow top:slow top:fast top:typical flat:slow
HANDOFF_TOP_VIEWS := $(TOP_VIEWS)
HANDOFF_TOP_NAME := gongga_mcl
HANDOFF_CHECK_OUT := $(CHECKS)/handoff

check-handoff:
	status=0; for grade in $(HANDOFF_GRADES); do for session in $(HANDOFF_SESSIONS); do for mode in func shift; do \
	  period=$${grade%:*}; mkdir -p $(HANDOFF_CHECK_OUT)/$$period; \
	  log=$(HANDOFF_CHECK_OUT)/$$period/$${session/:/_}_$$mode.log; \
	  CHECK_SLICE_VIEWS=$(SLICE_VIEWS) CHECK_TOP_VIEWS=$(HANDOFF_TOP_VIEWS) CHECK_TOP_NAME=$(HANDOFF_TOP_NAME) \
	    CHECK_PERIOD=$$period CHECK_SUFFIX=$${grade#*:} CHECK_SESSION=$${session%:*} CHECK_CORNER=$${session#*:} \
	    CHECK_MODE=$$mode $(HANDOFF_CHECK) > $$log 2>&1 || status=1; \
	  grep -E "^handoff|^Error" $$log | sed "s/^/$$period ps: /"; \
	done; done; done; exit $$status

# Four copies of the top's views, each with one functional SDC replaced. At 889 ps, one names rp_request for
# rp_req and another is the committed SDC, which sources the sign-off helper. At 833 ps, the third is the
# 889 ps hand-off, and the fourth reads its period from CORE_PERIOD, which the Makefile exports as 833 and a
# consumer of the hand-off would not set. All four must fail.
HANDOFF_BAD := $(CHECKS)/handoff_bad
HANDOFF_BAD_RUNS := renamed/889: committed/889: regraded/833:_1200 environment/833:_1200

check-handoff-bad:
	rm -rf $(HANDOFF_BAD)
	for copy in renamed committed regraded environment; do \
	  mkdir -p $(HANDOFF_BAD)/$$copy && cp -s $(abspath $(TOP_VIEWS))/* $(HANDOFF_BAD)/$$copy/ || exit 1; \
	done
	rm $(HANDOFF_BAD)/renamed/gongga_mcl.func.sdc $(HANDOFF_BAD)/committed/gongga_mcl.func.sdc \
	  $(HANDOFF_BAD)/regraded/gongga_mcl_1200.func.sdc $(HANDOFF_BAD)/environment/gongga_mcl_1200.func.sdc
	sed 's/\<rp_req\>/rp_request/' $(TOP_VIEWS)/gongga_mcl.func.sdc > $(HANDOFF_BAD)/renamed/gongga_mcl.func.sdc
	grep -q rp_request $(HANDOFF_BAD)/renamed/gongga_mcl.func.sdc
	cp constraints/gongga_mcl.func.sdc $(HANDOFF_BAD)/committed/
	cp $(TOP_VIEWS)/gongga_mcl.func.sdc $(HANDOFF_BAD)/regraded/gongga_mcl_1200.func.sdc
	sed 's/^set core_period 833$$/set core_period $$::env(CORE_PERIOD)/' $(TOP_VIEWS)/gongga_mcl_1200.func.sdc \
	  > $(HANDOFF_BAD)/environment/gongga_mcl_1200.func.sdc
	grep -q 'env(CORE_PERIOD)' $(HANDOFF_BAD)/environment/gongga_mcl_1200.func.sdc
	for run in $(HANDOFF_BAD_RUNS); do \
	  copy=$${run%%/*}; grade=$${run#*/}; \
	  ! CHECK_SLICE_VIEWS=$(SLICE_VIEWS) CHECK_TOP_VIEWS=$(HANDOFF_BAD)/$$copy CHECK_PERIOD=$${grade%:*} \
	    CHECK_SUFFIX=$${grade#*:} CHECK_SESSION=top CHECK_CORNER=slow CHECK_MODE=func $(HANDOFF_CHECK) \
	    > $(HANDOFF_BAD)/$$copy.log 2>&1 || exit 1; \
	  grep -E "^handoff|^Error" $(HANDOFF_BAD)/$$copy.log; \
	done
	grep -q "port 'rp_request' not found" $(HANDOFF_BAD)/renamed.log
	grep -q "committed/gongga_mcl.func.sdc sources a file" $(HANDOFF_BAD)/committed.log
	grep -q "regraded/gongga_mcl_1200.func.sdc sets core_clk to 889 ps, not to the grade's 833 ps" \
	  $(HANDOFF_BAD)/regraded.log
	grep -q "environment/gongga_mcl_1200.func.sdc reads the environment" $(HANDOFF_BAD)/environment.log
