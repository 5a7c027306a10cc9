SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE ci versions synth-slice place-slice cts-slice eco-slice check-floorplan check-floorplan-bad \
        eqcheck-slice early-slice

export FLOW_HOME ?= /opt/orfs/flow
export THREADS ?= 8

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
ci:
	signoff run signoff/mcl_slice.toml --only lock,design,bench
	$(MAKE) place-slice eqcheck-slice check-floorplan check-floorplan-bad early-slice

versions:
	$(SYNTH_VERSION); $(PNR_VERSION); $(SIM_VERSION); $(EQCHECK_VERSION)

# SLICE
SLICE := build/mcl_slice
SLICE_RTL := $(shell python3 scripts/design_files.py designs/mcl_slice.json)
SLICE_SDC := constraints/mcl_slice.func.sdc constraints/mcl_slice.shift.sdc
SLICE_FLOW := flow/common/stage.tcl flow/common/scan.tcl flow/mcl_slice/setup.tcl $(SLICE_SDC)

$(SLICE)/logs:
	mkdir -p $@ $(SLICE)/reports

synth-slice: $(SLICE)/1_synth.v
place-slice: $(SLICE)/3_place.def
cts-slice: $(SLICE)/4_cts.def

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
	@$(STAMP) $@ $< $(SLICE_FLOW) flow/mcl_slice/floorplan.tcl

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

eqcheck-slice: $(SLICE)/3_place.def
	REMOVE_PORTS="scan_out" CONSTANT_LOW="scan_en" LIBERTY="$(SLOW_LIBS) $(SRAM_LIBS)" \
	  $(EQCHECK) $(SLICE)/eqcheck mcl_slice $(SLICE)/3_place.v $(SLICE)/synth_stages core_clk -- $(SLICE_RTL) \
	  2>&1 | tee $(SLICE)/logs/eqcheck.log

early-slice: $(SLICE)/3_place.def
	signoff run signoff/mcl_slice.toml --early $(SLICE)/3_place.def
