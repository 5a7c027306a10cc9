.PHONY: checks check-flat-timing check-flat-timing-bad check-clock-tree check-clock-tree-bad check-utilization \
        check-utilization-bad check-slvt check-slvt-bad check-channels check-channels-bad check-scan check-scan-bad \
        check-bus-plan check-bus-plan-bad check-estimates bumps check-bumps check-bumps-bad

CHECKS := build/checks
CHECK_THREADS := 3
CHECK_SLICE_LEF := build/mcl_slice/views/mcl_slice.lef
CHECK_SRAM_MODELS := models/fakeram_256x64.v models/fakeram_256x128.v models/fakeram7_256x32.v

# Until the top is routed, the flat runs take its clock-tree layout with parasitics estimated from placement.
CHECK_ESTIMATES := $(CHECKS)/top_estimates
CHECK_TOP_NETLIST := $(if $(wildcard build/gongga_mcl/6_final.v),build/gongga_mcl/6_final.v,$(CHECK_ESTIMATES)/4_cts.v)
CHECK_TOP_DEF := $(if $(wildcard build/gongga_mcl/6_final.def),build/gongga_mcl/6_final.def,build/gongga_mcl/4_cts.def)
CHECK_FLAT := CHECK_ESTIMATES=$(CHECK_ESTIMATES)

check-estimates check-flat-timing check-clock-tree check-bus-plan check-flat-timing-bad check-clock-tree-bad: \
  override private THREADS := $(CHECK_THREADS)

checks: check-flat-timing check-clock-tree check-utilization check-slvt check-channels check-scan check-bus-plan

# The checks read the flow's outputs as they stand and never name them as prerequisites, which would make
# them rebuild the layouts. A missing output fails the check.
check-estimates:
ifeq ($(wildcard build/gongga_mcl/6_final.v),)
	@test -s build/gongga_mcl/4_cts.def || { echo "missing build/gongga_mcl/4_cts.def"; exit 1; }
	@mkdir -p $(CHECK_ESTIMATES)
	if [ ! -s $(CHECK_ESTIMATES)/4_cts.v ] || [ build/gongga_mcl/4_cts.def -nt $(CHECK_ESTIMATES)/4_cts.v ] \
	  || [ scripts/checks/top_parasitics.tcl -nt $(CHECK_ESTIMATES)/4_cts.v ]; then \
	  CHECK_OUT=$(CHECK_ESTIMATES) $(PNR) scripts/checks/top_parasitics.tcl > $(CHECKS)/top_estimates.log 2>&1 \
	    || { tail -5 $(CHECKS)/top_estimates.log; exit 1; }; \
	fi
endif

# FLAT TIMING
check-flat-timing: check-estimates
	@mkdir -p $(CHECKS)/flat_timing
	status=0; for mode in func shift; do \
	  $(CHECK_FLAT) CHECK_MODE=$$mode CHECK_OUT=$(CHECKS)/flat_timing $(PNR) scripts/checks/flat_timing.tcl \
	    > $(CHECKS)/flat_timing/$$mode.log 2>&1 || status=1; \
	  grep -E "^flat:|worst slack|^flat_timing:|^Error" $(CHECKS)/flat_timing/$$mode.log; \
	done; exit $$status

# A setup uncertainty of 600 ps leaves no path with positive slack.
check-flat-timing-bad: check-estimates
	@mkdir -p $(CHECKS)/bad
	! $(CHECK_FLAT) CHECK_MODE=func CHECK_SDC=tests/cases/checks/flat_timing_uncertainty.sdc CHECK_OUT=$(CHECKS)/bad \
	  $(PNR) scripts/checks/flat_timing.tcl > $(CHECKS)/bad/flat_timing.log 2>&1
	grep -E "worst slack|^flat_timing:" $(CHECKS)/bad/flat_timing.log
	grep -q "func slow setup worst slack -[0-9.]* ps (miss)" $(CHECKS)/bad/flat_timing.log

# CLOCK TREE
check-clock-tree: check-estimates
	@mkdir -p $(CHECKS)/clock_tree
	status=0; for corner in slow fast; do \
	  $(CHECK_FLAT) CHECK_CORNER=$$corner CHECK_OUT=$(CHECKS)/clock_tree $(PNR) scripts/checks/clock_tree.tcl \
	    > $(CHECKS)/clock_tree/$$corner.log 2>&1 || status=1; \
	  sed -n '/^group/,$$p' $(CHECKS)/clock_tree/$$corner.log | grep -v "^\[\|^read \|^wrote "; \
	  grep "^Error" $(CHECKS)/clock_tree/$$corner.log; \
	done; exit $$status

# A source latency of 400 ps on core_clk pushes every sink past the insertion limit.
check-clock-tree-bad: check-estimates
	@mkdir -p $(CHECKS)/bad
	! $(CHECK_FLAT) CHECK_CORNER=fast CHECK_SDC=tests/cases/checks/clock_source_latency.sdc CHECK_OUT=$(CHECKS)/bad \
	  $(PNR) scripts/checks/clock_tree.tcl > $(CHECKS)/bad/clock_tree.log 2>&1
	grep -E "corner:|^FAIL" $(CHECKS)/bad/clock_tree.log
	grep -q "^FAIL insertion delay" $(CHECKS)/bad/clock_tree.log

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
# standing as empty blocks.
CHECK_SCAN_SLICE := --netlist build/mcl_slice/6_final.v --top mcl_slice --clocks core_clk --resets core_rst_n \
  --scan-in scan_in --scan-out scan_out --memory-models $(CHECK_SRAM_MODELS)
CHECK_SCAN_TOP := --netlist $(CHECK_TOP_NETLIST) --top gongga_mcl --clocks core_clk,reg_clk \
  --resets core_rst_n,reg_rst_n --scan-in scan_in_sp --scan-out scan_out_sp --block mcl_slice build/mcl_slice/6_final.v

check-scan: check-estimates
	python3 scripts/checks/scan_shift.py $(CHECK_SCAN_SLICE) --chains build/mcl_slice/scan_chains.tsv \
	  --out $(CHECKS)/scan_slice
	python3 scripts/checks/scan_shift.py $(CHECK_SCAN_TOP) --chains build/gongga_mcl/scan_chains.tsv \
	  --out $(CHECKS)/scan_top
	status=0; for level in slice top; do \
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

# BUS PLAN
check-bus-plan: check-estimates
	@mkdir -p $(CHECKS)/bus_plan
	$(CHECK_FLAT) CHECK_OUT=$(CHECKS)/bus_plan $(PNR) scripts/checks/bus_slack.tcl > $(CHECKS)/bus_plan/bus_slack.log 2>&1 \
	  || { grep "^Error" $(CHECKS)/bus_plan/bus_slack.log; exit 1; }
	python3 scripts/checks/bus_plan.py --stages scripts/checks/bus_stages.tsv --slack $(CHECKS)/bus_plan/bus_slack.tsv \
	  --def $(CHECK_TOP_DEF) --lef $(CHECK_SLICE_LEF) --out doc/bus_plan.rst

# One station with a negative slack in a hand-written slack table.
check-bus-plan-bad:
	@mkdir -p $(CHECKS)/bad
	! python3 scripts/checks/bus_plan.py --stages tests/cases/checks/bus_stages.tsv \
	  --slack tests/cases/checks/bus_slack_negative.tsv --def $(CHECK_TOP_DEF) --lef $(CHECK_SLICE_LEF) \
	  --out $(CHECKS)/bad/bus_plan.rst > $(CHECKS)/bad/bus_plan.log
	cat $(CHECKS)/bad/bus_plan.log
	grep -q "^FAIL install_trunk at south station: -12.0 ps" $(CHECKS)/bad/bus_plan.log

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

# HAND-OFF VIEWS
# Outside CI. The views of both levels are read together in clean sessions, from the kit and the two views folders
# alone: the top with the slice's abstract and its timing view of each corner, the top with the slice's netlist and
# its parasitics read into every instance, and the slice by itself, each with the hand-off SDC of both modes. It
# times nothing, and fails on a missing view, an SDC that sources a file and any name that matches nothing.
.PHONY: check-handoff check-handoff-bad
HANDOFF_CHECK = openroad -exit -no_splash -threads 2 scripts/checks/handoff.tcl
HANDOFF_SESSIONS := slice:slow top:slow top:fast top:typical flat:slow

check-handoff:
	@mkdir -p $(CHECKS)/handoff
	status=0; for session in $(HANDOFF_SESSIONS); do for mode in func shift; do \
	  log=$(CHECKS)/handoff/$${session/:/_}_$$mode.log; \
	  CHECK_SLICE_VIEWS=$(SLICE_VIEWS) CHECK_TOP_VIEWS=$(TOP_VIEWS) CHECK_SESSION=$${session%:*} \
	    CHECK_CORNER=$${session#*:} CHECK_MODE=$$mode $(HANDOFF_CHECK) > $$log 2>&1 || status=1; \
	  grep -E "^handoff|^Error" $$log; \
	done; done; exit $$status

# Two copies of the top's views, each with one SDC replaced: in one, the functional SDC names rp_request for
# rp_req, and in the other it is the committed one, which sources the sign-off helper. Both must fail.
HANDOFF_BAD := $(CHECKS)/handoff_bad

check-handoff-bad:
	rm -rf $(HANDOFF_BAD)
	for copy in renamed committed; do \
	  mkdir -p $(HANDOFF_BAD)/$$copy && cp -s $(abspath $(TOP_VIEWS))/* $(HANDOFF_BAD)/$$copy/ \
	    && rm $(HANDOFF_BAD)/$$copy/gongga_mcl.func.sdc || exit 1; \
	done
	sed 's/\<rp_req\>/rp_request/' $(TOP_VIEWS)/gongga_mcl.func.sdc > $(HANDOFF_BAD)/renamed/gongga_mcl.func.sdc
	grep -q rp_request $(HANDOFF_BAD)/renamed/gongga_mcl.func.sdc
	cp constraints/gongga_mcl.func.sdc $(HANDOFF_BAD)/committed/
	for copy in renamed committed; do \
	  ! CHECK_SLICE_VIEWS=$(SLICE_VIEWS) CHECK_TOP_VIEWS=$(HANDOFF_BAD)/$$copy CHECK_SESSION=top CHECK_CORNER=slow \
	    CHECK_MODE=func $(HANDOFF_CHECK) > $(HANDOFF_BAD)/$$copy.log 2>&1 || exit 1; \
	  grep -E "^handoff|^Error" $(HANDOFF_BAD)/$$copy.log; \
	done
	grep -q "port 'rp_request' not found" $(HANDOFF_BAD)/renamed.log
	grep -q "committed/gongga_mcl.func.sdc sources a file" $(HANDOFF_BAD)/committed.log
