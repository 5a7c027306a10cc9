SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE ci signoff versions design-grades model xcheck xcheck-bad counter-preset counter-preset-bad reg-port-bench reg-port-bench-bad freeze-bad synth-slice place-slice cts-slice global-route-slice route-slice final-slice gds-slice \
        views-slice image-slice slice eco-slice check-floorplan check-floorplan-bad equivalence-slice early-slice \
        signoff-slice port-budget port-paths-slice path-groups slice-window check-revision check-revision-bad

export FLOW_HOME ?= /opt/orfs/flow
export THREADS ?= 8

# SPEED GRADE OF THE LAYOUT
# One layout serves both grades. It is built at the 1.2 GHz grade's period and signed off at 889 and 833 ps,
# each grade's sign-off configuration setting CORE_PERIOD for its modes. The period is written to a file that
# every stage's stamp reads, so that a change of period rebuilds the layout.
override export CORE_PERIOD := 833
PERIOD_FILE := build/core_period.txt
$(shell mkdir -p build && { [ "$$(cat $(PERIOD_FILE) 2>/dev/null)" = "$(CORE_PERIOD)" ] || echo $(CORE_PERIOD) > $(PERIOD_FILE); })

include tools/tools.mk

# A stage reruns when the contents of its inputs change: each stage depends on a stamp that stamp.sh rewrites
# only when the sum of those contents differs from the one it holds.
STAMP := scripts/stamp.sh

KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(KIT_LIB)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
SRAM_LIBS := $(addprefix $(KIT_LIB)/,fakeram_256x64.lib fakeram_256x128.lib fakeram7_256x32.lib)

# CI
# Landing check, run by .ci/run
ci:
	scripts/ci.sh

# SIGN-OFF
# Both levels from the checkout to GDS, the sign-off command on each, and the own checks. It takes hours.
signoff:
	scripts/signoff.sh

# The 1.2 GHz grade's design descriptions, written from the 1.125 GHz ones with the core clock at 833 ps
design-grades:
	python3 scripts/design_grades.py

versions:
	$(SYNTH_VERSION); $(PNR_VERSION); $(SIM_VERSION); $(EQUIV_VERSION)

# SLICE
SLICE := build/mcl_slice
SLICE_RTL := $(shell python3 scripts/design_files.py designs/mcl_slice.json)
SLICE_SDC := constraints/mcl_slice.func.sdc constraints/mcl_slice.shift.sdc $(PERIOD_FILE)
SLICE_FLOW := flow/common/stage.tcl flow/common/scan.tcl flow/common/spares.tcl flow/mcl_slice/setup.tcl flow/mcl_slice/checks.tcl $(SLICE_SDC)
SLICE_VIEWS := $(SLICE)/views

$(SLICE)/logs:
	mkdir -p $@ $(SLICE)/reports

synth-slice: $(SLICE)/1_synth.v
place-slice: $(SLICE)/3_place.def
cts-slice: $(SLICE)/4_cts.def
global-route-slice: $(SLICE)/5_1_global_route.odb
route-slice: $(SLICE)/5_2_route.odb
final-slice: $(SLICE)/6_final.def
gds-slice: $(SLICE)/6_final.gds
views-slice: $(SLICE_VIEWS)/mcl_slice.lef $(SLICE_VIEWS)/mcl_slice_slow.lib $(SLICE_VIEWS)/mcl_slice_fast.lib \
  $(SLICE_VIEWS)/mcl_slice_typical.lib $(SLICE_VIEWS)/mcl_slice.func.sdc $(SLICE_VIEWS)/mcl_slice.shift.sdc \
  $(SLICE_VIEWS)/mcl_slice_1200.func.sdc $(SLICE_VIEWS)/mcl_slice_1200.shift.sdc
image-slice: doc/images/mcl_slice.png
slice: gds-slice views-slice

# Synthesis
$(SLICE)/.synth.sum: FORCE
	@$(STAMP) $@ $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk

$(SLICE)/1_synth.v: $(SLICE)/.synth.sum | $(SLICE)/logs
	rm -rf $(SLICE)/synth_stages
	$(SYNTH) mcl_slice $@ constraints/mcl_slice.func.sdc $(SLICE)/synth_stages $(SLICE)/reports $(SLICE_RTL) \
	  2>&1 | tee $(SLICE)/logs/1_synth.log
	python3 scripts/cell_mix.py $@ | tee $(SLICE)/reports/synth_mix.txt

# Floorplan, power grid and scan flops
$(SLICE)/.floorplan.sum: $(SLICE)/1_synth.v FORCE
	@$(STAMP) $@ $< $(SLICE_FLOW) flow/mcl_slice/floorplan.tcl flow/mcl_slice/pins.tsv

$(SLICE)/2_1_floorplan.odb: $(SLICE)/.floorplan.sum | $(SLICE)/logs
	$(PNR) flow/mcl_slice/floorplan.tcl 2>&1 | tee $(SLICE)/logs/2_1_floorplan.log

$(SLICE)/.pdn.sum: $(SLICE)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $< $(SLICE_FLOW) flow/mcl_slice/pdn.tcl

$(SLICE)/2_2_pdn.odb: $(SLICE)/.pdn.sum | $(SLICE)/logs
	$(PNR) flow/mcl_slice/pdn.tcl 2>&1 | tee $(SLICE)/logs/2_2_pdn.log

$(SLICE)/.scan.sum: $(SLICE)/2_2_pdn.odb FORCE
	@$(STAMP) $@ $< $(SLICE_FLOW) flow/mcl_slice/scan.tcl

$(SLICE)/2_floorplan.def: $(SLICE)/.scan.sum | $(SLICE)/logs
	$(PNR) flow/mcl_slice/scan.tcl 2>&1 | tee $(SLICE)/logs/2_3_scan.log

# Placement, with the scan chains stitched after the first global placement
$(SLICE)/.place.sum: $(SLICE)/2_floorplan.def FORCE
	@$(STAMP) $@ $< $(SLICE_FLOW) flow/mcl_slice/place.tcl

$(SLICE)/3_place.def: $(SLICE)/.place.sum | $(SLICE)/logs
	$(PNR) flow/mcl_slice/place.tcl 2>&1 | tee $(SLICE)/logs/3_place.log

# Clock tree
$(SLICE)/.cts.sum: $(SLICE)/3_place.def FORCE
	@$(STAMP) $@ $< $(SLICE_FLOW) flow/mcl_slice/clock.tcl

$(SLICE)/4_cts.def: $(SLICE)/.cts.sum | $(SLICE)/logs
	$(PNR) flow/mcl_slice/clock.tcl 2>&1 | tee $(SLICE)/logs/4_cts.log

# Global route and the repairs on its wires
$(SLICE)/.global_route.sum: $(SLICE)/4_cts.def FORCE
	@$(STAMP) $@ $< $(SLICE_FLOW) flow/mcl_slice/global_route.tcl

$(SLICE)/5_1_global_route.odb: $(SLICE)/.global_route.sum | $(SLICE)/logs
	$(PNR) flow/mcl_slice/global_route.tcl 2>&1 | tee $(SLICE)/logs/5_1_global_route.log

# Fill and detailed route
$(SLICE)/.route.sum: $(SLICE)/5_1_global_route.odb FORCE
	@$(STAMP) $@ $< $(SLICE_FLOW) flow/mcl_slice/detail_route.tcl

$(SLICE)/5_2_route.odb: $(SLICE)/.route.sum | $(SLICE)/logs
	$(PNR) flow/mcl_slice/detail_route.tcl 2>&1 | tee $(SLICE)/logs/5_2_route.log

# Extraction rules of the flow: the kit's, with every capacitance scaled by the level's factor, which brings the
# total capacitance of the level's nets to that of sign-off's parasitics on the layout of release 1.1 (Gongga-MCL
# slice physical design, section Extraction against sign-off).
KIT_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
EXTRACTION_SCALE_SLICE := 0.9324
EXTRACTION_SCALE_TOP := 0.9429

$(SLICE)/extraction.rules: scripts/extraction_rules.py $(KIT_RULES) Makefile | $(SLICE)/logs
	python3 scripts/extraction_rules.py --rules $(KIT_RULES) --coupling $(EXTRACTION_SCALE_SLICE) --ground $(EXTRACTION_SCALE_SLICE) --out $@

# Final database, DEF for sign-off, netlist and parasitics
$(SLICE)/.final.sum: $(SLICE)/5_2_route.odb $(SLICE)/extraction.rules FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SLICE_FLOW) flow/mcl_slice/final.tcl

$(SLICE)/6_final.def: $(SLICE)/.final.sum | $(SLICE)/logs
	$(PNR) flow/mcl_slice/final.tcl 2>&1 | tee $(SLICE)/logs/6_final.log

# GDS: the DEF merged with the cells' layouts in KLayout
$(SLICE)/6_final.gds: $(SLICE)/6_final.def flow/mcl_slice/stream_gds.py
	python3 flow/mcl_slice/stream_gds.py --def $< --out $@ 2>&1 | tee $(SLICE)/logs/6_gds.log

# Hand-off views. Each Liberty view is written in a session with its corner alone.
$(SLICE_VIEWS)/mcl_slice_%.lib: $(SLICE)/6_final.def flow/mcl_slice/views.tcl | $(SLICE)/logs
	mkdir -p $(SLICE_VIEWS)
	VIEW_CORNER=$* $(PNR) flow/mcl_slice/views.tcl 2>&1 | tee $(SLICE)/logs/views_$*.log

$(SLICE_VIEWS)/mcl_slice.lef: $(SLICE_VIEWS)/mcl_slice_slow.lib $(SLICE)/6_final.gds
	cp $(SLICE)/6_final.gds $(SLICE)/6_final.v $(SLICE)/6_final.spef $(SLICE_VIEWS)/
	cd $(SLICE_VIEWS) && mv 6_final.gds mcl_slice.gds && mv 6_final.v mcl_slice.v && mv 6_final.spef mcl_slice.spef
	test -s $@

$(SLICE_VIEWS)/mcl_slice.gds $(SLICE_VIEWS)/mcl_slice.v $(SLICE_VIEWS)/mcl_slice.spef: $(SLICE_VIEWS)/mcl_slice.lef

# Hand-off constraints of both modes in each speed grade, with every mean-arrival budget written out as the
# register pin that it resolves to on the routed layout and the grade's core period as a number. Each corner is
# resolved alone first, for the note in the file. A grade is given as its core period in ps and the suffix of
# its files' names, as in its sign-off configuration.
HANDOFF_GRADES := 889: 833:_1200

$(SLICE_VIEWS)/mcl_slice.func.sdc $(SLICE_VIEWS)/mcl_slice.shift.sdc $(SLICE_VIEWS)/mcl_slice_1200.func.sdc \
  $(SLICE_VIEWS)/mcl_slice_1200.shift.sdc &: $(SLICE_VIEWS)/mcl_slice_slow.lib $(SLICE_VIEWS)/mcl_slice_fast.lib \
  $(SLICE_VIEWS)/mcl_slice_typical.lib $(SLICE_SDC) flow/common/handoff_sdc.tcl | $(SLICE)/logs
	for grade in $(HANDOFF_GRADES); do for mode in func shift; do for corners in slow fast "slow fast"; do \
	  CORE_PERIOD=$${grade%:*} HANDOFF_NAME=mcl_slice$${grade#*:} HANDOFF_DESIGN=mcl_slice HANDOFF_MODE=$$mode \
	    HANDOFF_CORNERS="$$corners" HANDOFF_WORK=$(SLICE)/handoff HANDOFF_OUT=$(SLICE_VIEWS) \
	    $(PNR) flow/common/handoff_sdc.tcl || exit 1; \
	done; done; done 2>&1 | tee $(SLICE)/logs/handoff_sdc.log

# Picture of the routed slice, drawn by OpenROAD from the DEF
doc/images/mcl_slice.png: $(SLICE)/6_final.def flow/mcl_slice/image.tcl
	mkdir -p doc/images
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/mcl_slice/image.tcl

# Delay of the top's outer-edge port buffer at both corners, which the slice's outer budgets add
port-budget:
	mkdir -p build/port_strip
	sta -exit scripts/port_strip_budget.tcl | tee build/port_strip/budget.txt

# Worst slack of the slice's outer-edge port groups on its routed layout
port-paths-slice: $(SLICE)/6_final.def | $(SLICE)/logs
	$(PNR) flow/mcl_slice/port_paths.tcl 2>&1 | tee $(SLICE)/logs/port_paths.log

# Worst endpoints of a level's saved stage, grouped by launching and capturing unit, setup at SS and hold at FF:
# make path-groups GROUPS_DESIGN=gongga_mcl GROUPS_STAGE=5_1_global_route [GRADE_PERIOD=889]
GROUPS_DESIGN ?= gongga_mcl
GROUPS_STAGE ?= 6_final
GRADE_PERIOD ?= 833

path-groups:
	@mkdir -p build/path_groups
	for corner in slow fast; do \
	  CORE_PERIOD=$(GRADE_PERIOD) GROUPS_DESIGN=$(GROUPS_DESIGN) GROUPS_STAGE=$(GROUPS_STAGE) GROUPS_CORNER=$$corner \
	    GROUPS_OUT=build/path_groups $(PNR) scripts/path_groups.tcl > build/path_groups/$(GROUPS_DESIGN)_$$corner.log 2>&1 \
	    || { tail -5 build/path_groups/$(GROUPS_DESIGN)_$$corner.log; exit 1; }; \
	  head -20 build/path_groups/$(GROUPS_DESIGN)_$(GROUPS_STAGE)_$${corner}_$(GRADE_PERIOD).txt; \
	done

# The flow's extraction against sign-off's parasitics of the same layout, from a sign-off run whose out folder
# FIT_RUN names: the capacitance of every net, and the factor on the kit's rules that matches the total
# (make extraction-fit FIT_DESIGN=gongga_mcl FIT_RUN=build/signoff/NAME [FIT_STAGE=6_final])
FIT_DESIGN ?= gongga_mcl
FIT_STAGE ?= 6_final
EXTRACTION_SCALE_gongga_mcl = $(EXTRACTION_SCALE_TOP)
EXTRACTION_SCALE_mcl_slice = $(EXTRACTION_SCALE_SLICE)

.PHONY: extraction-fit extraction-residual
extraction-fit: build/$(FIT_DESIGN)/extraction.rules
	python3 scripts/extraction_fit.py --flow build/$(FIT_DESIGN)/$(FIT_STAGE).spef \
	  --signoff $(FIT_RUN)/parasitics/SS.spef --scale $(EXTRACTION_SCALE_$(FIT_DESIGN))

# The same layout's worst endpoints, setup at SS and hold at FF, under the flow's extraction and under
# sign-off's parasitics
RESIDUAL_COUNT ?= 100

extraction-residual: build/$(FIT_DESIGN)/extraction.rules
	@mkdir -p build/extraction_residual
	for corner in slow fast; do \
	  CORE_PERIOD=$(GRADE_PERIOD) RESIDUAL_DESIGN=$(FIT_DESIGN) RESIDUAL_STAGE=$(FIT_STAGE) RESIDUAL_CORNER=$$corner \
	    RESIDUAL_SPEF=$(FIT_RUN)/parasitics/SS.spef RESIDUAL_COUNT=$(RESIDUAL_COUNT) RESIDUAL_OUT=build/extraction_residual \
	    $(PNR) scripts/extraction_residual.tcl > build/extraction_residual/$(FIT_DESIGN)_$$corner.log 2>&1 \
	    || { tail -5 build/extraction_residual/$(FIT_DESIGN)_$$corner.log; exit 1; }; \
	  grep "^residual: flow" build/extraction_residual/$(FIT_DESIGN)_$$corner.log; \
	done

# The slice's port windows against the top's WINDOW_STAGE, from the layouts as they stand
WINDOW_STAGE ?= 6_final

slice-window:
	@mkdir -p build/slice_window
	for corner in slow fast; do \
	  for session in slice top; do \
	    CORE_PERIOD=$(GRADE_PERIOD) WINDOW_SESSION=$$session WINDOW_STAGE=$(WINDOW_STAGE) WINDOW_CORNER=$$corner \
	      WINDOW_OUT=build/slice_window $(PNR) scripts/slice_window.tcl > build/slice_window/$${session}_$$corner.log 2>&1 \
	      || { tail -5 build/slice_window/$${session}_$$corner.log; exit 1; }; \
	  done; \
	  cat build/slice_window/offsets_$$corner.txt; \
	done

# An ECO round on a routed database: make eco-slice ECO_EDITS=eco/NAME.tcl ECO_NAME=NAME [ECO_FROM=STAGE]
eco-slice: | $(SLICE)/logs
	ECO_EDITS=$(ECO_EDITS) ECO_NAME=$(ECO_NAME) $(if $(ECO_FROM),ECO_FROM=$(ECO_FROM)) \
	  $(PNR) flow/mcl_slice/eco.tcl 2>&1 | tee $(SLICE)/logs/$(ECO_NAME).log

# CHECKS
check-floorplan: $(SLICE)/3_place.def
	python3 scripts/check_floorplan.py --setup flow/mcl_slice/setup.tcl \
	  --floorplan $(SLICE)/2_floorplan.def --placed $(SLICE)/3_place.def

# The same check on a small layout with a turned SRAM, a lookup pin on the inner edge, an M7 pin and a chain
# of 401 flops. It must fail, and name each of them.
check-floorplan-bad:
	python3 tests/cases/make_bad_floorplan.py build/tests/bad_floorplan
	! python3 scripts/check_floorplan.py --setup flow/mcl_slice/setup.tcl \
	  --floorplan build/tests/bad_floorplan/floorplan.def --placed build/tests/bad_floorplan/placed.def \
	  > build/tests/bad_floorplan/check.log
	cat build/tests/bad_floorplan/check.log
	grep -q "orientation E" build/tests/bad_floorplan/check.log
	grep -q "pin lkp_req_valid is not on the outer" build/tests/bad_floorplan/check.log
	grep -q "on M7, above M6" build/tests/bad_floorplan/check.log
	grep -q "401 flops, over 400" build/tests/bad_floorplan/check.log

equivalence-slice: $(SLICE)/3_place.def
	REMOVE_PORTS="scan_out" CONSTANT_LOW="scan_en" LIBERTY="$(SLOW_LIBS) $(SRAM_LIBS)" \
	  $(EQUIV) $(SLICE)/equivalence mcl_slice $(SLICE)/3_place.v $(SLICE)/synth_stages core_clk -- $(SLICE_RTL) \
	  2>&1 | tee $(SLICE)/logs/equivalence.log

early-slice: $(SLICE)/3_place.def
	signoff run signoff/mcl_slice.toml --early $(SLICE)/3_place.def

# The whole sign-off of the routed slice, which takes over 20 minutes
signoff-slice: $(SLICE)/6_final.gds
	signoff run signoff/mcl_slice.toml -j 8

# PROTOCOL MODELS
# Outside CI: needs the rumur package, and takes about three minutes.
model:
	sh model/run.sh

# FOUR-STATE CHECK
# No control output of the top may be unknown once reset has acted, from unknown registers and memories.
# xcheck-bad runs the same check on a copy of the RTL whose request valid flag is never reset, and must fail.
XCHECK_MODELS := models/fakeram_256x64.v models/fakeram_256x128.v models/fakeram7_256x32.v models/ICGx2_ASAP7_75t_L.v \
  models/TIEHIx1_ASAP7_75t_L.v models/TIELOx1_ASAP7_75t_L.v
XCHECK_TB := tests/xcheck/gongga_mcl_xcheck_tb.sv

xcheck:
	@mkdir -p build/xcheck
	printf '%s\n' $(TOP_RTL) $(XCHECK_MODELS) $(XCHECK_TB) > build/xcheck/files.f
	$(call SIM_TOP,build/xcheck/files.f,gongga_mcl_xcheck_tb) 2>&1 | tee build/xcheck/xcheck.log
	grep -q "XCHECK PASS" build/xcheck/xcheck.log

xcheck-bad:
	rm -rf build/xcheck_bad && mkdir -p build/xcheck_bad
	cp -r rtl build/xcheck_bad/
	patch -s -d build/xcheck_bad -p1 < tests/cases/xcheck_unreset_valid.patch
	printf '%s\n' $(addprefix build/xcheck_bad/,$(TOP_RTL)) $(XCHECK_MODELS) $(XCHECK_TB) > build/xcheck_bad/files.f
	! $(call SIM_TOP,build/xcheck_bad/files.f,gongga_mcl_xcheck_tb) > build/xcheck_bad/xcheck.log 2>&1
	grep "control outputs unknown" build/xcheck_bad/xcheck.log

# COUNTER SATURATION
# The testbench's counter_saturation run, with the merge table counters preset near 2^32 - 1 by a wrapper
# that forces the RTL's registers. The sign-off runs of the bench cannot make the preset.
# counter-preset-bad runs it on a copy of the RTL whose counters wrap, and must fail.
PRESET_TB := tb/mcl_ref_model.sv tb/gongga_mcl_tb.sv tests/counters/counter_preset_tb.sv

counter-preset:
	@mkdir -p build/counter_preset
	printf '%s\n' $(TOP_RTL) $(XCHECK_MODELS) $(PRESET_TB) +test=counter_saturation > build/counter_preset/files.f
	$(call SIM_TOP,build/counter_preset/files.f,counter_preset_tb) > build/counter_preset/run.log 2>&1
	grep "presets made" build/counter_preset/run.log
	tail -n 1 build/counter_preset/run.log | grep -x "BENCH PASS"

counter-preset-bad:
	rm -rf build/counter_preset_bad && mkdir -p build/counter_preset_bad
	cp -r rtl build/counter_preset_bad/
	patch -s -d build/counter_preset_bad -p1 < tests/cases/counter_wrap.patch
	printf '%s\n' $(addprefix build/counter_preset_bad/,$(TOP_RTL)) $(XCHECK_MODELS) $(PRESET_TB) +test=counter_saturation \
	  > build/counter_preset_bad/files.f
	-$(call SIM_TOP,build/counter_preset_bad/files.f,counter_preset_tb) > build/counter_preset_bad/run.log 2>&1
	! tail -n 1 build/counter_preset_bad/run.log | grep -qx "BENCH PASS"
	grep "BENCH FAIL register 24 (FULL_REPLIES from 2^32 - 1 - 3 after an add of 4)" build/counter_preset_bad/run.log

# REGISTER PORT AND CORE RESET
# A bench of mcl_reg_port with a stand-in register file, in which a core reset begins at the core edge that
# completes an access and at the reg_clk edge at which the host takes rp_ack. It makes by deposits each state that
# the flip-flops sampling the reset can be left in, and checks that the cut-off access ends after the reset with
# its own data, that later accesses return theirs, and that no handshake hangs.
# reg-port-bench-bad runs it on a copy of the RTL with the port's old reset logic, and must fail.
REG_PORT_RTL := rtl/mcl_sync.sv rtl/mcl_reset_sync.sv rtl/mcl_clock_gate.sv rtl/mcl_reg_port.sv
REG_PORT_TB := models/ICGx2_ASAP7_75t_L.v tests/reg_port/reg_port_tb.sv

reg-port-bench:
	@mkdir -p build/reg_port
	printf '%s\n' $(REG_PORT_RTL) $(REG_PORT_TB) > build/reg_port/files.f
	$(call SIM_TOP,build/reg_port/files.f,reg_port_tb) > build/reg_port/run.log 2>&1
	grep "REG PORT BENCH: 14 cases" build/reg_port/run.log
	tail -n 1 build/reg_port/run.log | grep -x "REG PORT BENCH PASS"

reg-port-bench-bad:
	rm -rf build/reg_port_bad && mkdir -p build/reg_port_bad
	cp -r rtl build/reg_port_bad/
	patch -s -d build/reg_port_bad -p1 < tests/cases/reg_port_reset_split.patch
	printf '%s\n' $(addprefix build/reg_port_bad/,$(REG_PORT_RTL)) $(REG_PORT_TB) > build/reg_port_bad/files.f
	-$(call SIM_TOP,build/reg_port_bad/files.f,reg_port_tb) > build/reg_port_bad/run.log 2>&1
	! tail -n 1 build/reg_port_bad/run.log | grep -qx "REG PORT BENCH PASS"
	grep "split: ack_toggle sees the reset, request_done not: read of 0x20 not acknowledged (hang)" build/reg_port_bad/run.log
	grep "split: request_done sees the reset, ack_toggle not: read of 0x20 not acknowledged (hang)" build/reg_port_bad/run.log
	grep "split: host takes rp_ack as before the reset, the port as after: read of 0x30 returned a0000020, the value of 0x20" \
	  build/reg_port_bad/run.log

# FREEZE BOUNDARY
# The bench's freeze_peak test on a copy of the RTL whose MERGE_PEAK stops and starts one core edge after the
# other two counters, which must fail on the boundary check.
FREEZE_BAD := build/freeze_bad

freeze-bad:
	rm -rf $(FREEZE_BAD) && mkdir -p $(FREEZE_BAD)
	cp -r rtl $(FREEZE_BAD)/
	patch -s -d $(FREEZE_BAD) -p1 < tests/cases/freeze_peak_late.patch
	printf '%s\n' $(addprefix $(FREEZE_BAD)/,$(TOP_RTL)) $(XCHECK_MODELS) tb/mcl_ref_model.sv tb/gongga_mcl_tb.sv \
	  +test=freeze_peak > $(FREEZE_BAD)/files.f
	-$(call SIM_TOP,$(FREEZE_BAD)/files.f,gongga_mcl_tb) > $(FREEZE_BAD)/run.log 2>&1
	! tail -n 1 $(FREEZE_BAD)/run.log | grep -qx "BENCH PASS"
	grep "BENCH FAIL freeze boundary: .* fit no common start edge" $(FREEZE_BAD)/run.log

# REVISION CELLS
# Both tie cells of every revision bit stand in the synthesized top, and the used one's output reaches the
# register read path. check-revision-bad runs the check on a copy with one cell removed and one read of a used
# output folded to a constant, and must fail on both.
REVISION_BAD := build/tests/bad_revision

check-revision: build/gongga_mcl/1_synth.v
	python3 scripts/check_revision.py $< rtl/mcl_reg_file.sv

check-revision-bad: build/gongga_mcl/1_synth.v
	rm -rf $(REVISION_BAD) && mkdir -p $(REVISION_BAD)
	sed -E -e '/TIEHIx1_ASAP7_75t_L \\u_reg_file\.u_revision\.g_bit\[3\]\.u_tie_high /,/\);/d' \
	  -e "s/\.([A-GI-KM-Z][A-Za-z0-9]*)\(\\\\u_reg_file\.revision\[1\] \)/.\1(1'b1)/" $< > $(REVISION_BAD)/1_synth.v
	! python3 scripts/check_revision.py $(REVISION_BAD)/1_synth.v rtl/mcl_reg_file.sv > $(REVISION_BAD)/check.log
	cat $(REVISION_BAD)/check.log
	grep -q "bit 3: TIEHIx1_ASAP7_75t_L u_reg_file.u_revision.g_bit\[3\].u_tie_high missing" $(REVISION_BAD)/check.log
	grep -q "bit 1: u_reg_file.u_revision.g_bit\[1\].u_tie_high output .* reaches no register" $(REVISION_BAD)/check.log

# FROZEN PINS
# The floorplans' frozen pin table with a port left out and one added must stop the slice's floorplan.
.PHONY: pins-bad
pins-bad: $(SLICE)/2_1_floorplan.odb
	mkdir -p build/tests/pins_bad
	PINS_BAD_OUT=build/tests/pins_bad $(PNR) tests/cases/frozen_pins_bad.tcl > build/tests/pins_bad/pins.log 2>&1
	grep "^pins-bad" build/tests/pins_bad/pins.log
	grep -q "^pins-bad: stopped: .*leaves out 1 ports .*lists 1 others (lkp_req_extra)" build/tests/pins_bad/pins.log

# INTEGRATION NOTES
# The pin tables of the integration notes, from the top's DEF and the slice's abstract as they stand. Neither is a
# prerequisite, so the layouts are never rebuilt for them. PIN_RUN names the run whose floorplan the DEF holds.
.PHONY: pin-tables
PIN_DEF ?= build/gongga_mcl/2_floorplan.def

pin-tables:
	python3 scripts/pin_tables.py --def $(PIN_DEF) --lef build/mcl_slice/views/mcl_slice.lef --doc doc/integration.rst \
	  $(if $(PIN_RUN),--run $(PIN_RUN))

# TOP LEVEL
include flow/gongga_mcl/top.mk

# OWN CHECKS
include scripts/checks/checks.mk
