.PHONY: synth-top floorplan-top place-top cts-top early-top early-top-placed

# TOP
TOP := build/gongga_mcl
TOP_RTL := $(shell python3 scripts/design_files.py design.json)
TOP_SDC := constraints/gongga_mcl.func.sdc constraints/gongga_mcl.shift.sdc
TOP_FLOW := flow/common/stage.tcl flow/common/scan.tcl flow/gongga_mcl/setup.tcl $(TOP_SDC)

# Every stage of the top runs on the same number of threads, whatever THREADS the caller gives, so that a
# rebuild repeats its layout. Private keeps the count from the slice's stages when the top rebuilds them.
TOP_THREADS := 4
$(TOP)/%: override private THREADS := $(TOP_THREADS)

# The slices are hardened blocks. The layout reads the abstract and timing views that the slice flow writes,
# and synthesis keeps each slice an instance, timed by its slow view where one exists, so that CI can
# synthesize the top without building the slice.
export SLICE_VIEWS ?= build/mcl_slice/views
SLICE_LEF := $(SLICE_VIEWS)/mcl_slice.lef
SLICE_LIBS := $(wildcard $(SLICE_VIEWS)/mcl_slice_slow.lib $(SLICE_VIEWS)/mcl_slice_fast.lib)

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.def
place-top: $(TOP)/3_place.def
cts-top: $(TOP)/4_cts.def

# Synthesis of the spine, slices kept as blocks
$(TOP)/.synth.sum: FORCE
	@$(STAMP) $@ $(TOP_RTL) $(TOP_SDC) $(SLICE_LIBS) tools/synth.tcl tools/tools.mk

$(TOP)/1_synth.v: $(TOP)/.synth.sum
	@mkdir -p $(TOP)/logs $(TOP)/reports
	rm -rf $(TOP)/synth_stages
	SYNTH_BLACKBOXES=mcl_slice SYNTH_KEEP_MODULES=mcl_reset_sync SYNTH_EXTRA_LIBS="$(filter %_slow.lib,$(SLICE_LIBS))" \
	$(SYNTH) gongga_mcl $@ constraints/gongga_mcl.func.sdc $(TOP)/synth_stages $(TOP)/reports $(TOP_RTL) \
	  2>&1 | tee $(TOP)/logs/1_synth.log
	python3 scripts/cell_mix.py $@ | tee $(TOP)/reports/synth_mix.txt

# Floorplan, power grid and scan flops
$(TOP)/.floorplan.sum: $(TOP)/1_synth.v $(SLICE_LEF) $(SLICE_VIEWS)/mcl_slice_slow.lib $(SLICE_VIEWS)/mcl_slice_fast.lib FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_FLOW) flow/gongga_mcl/floorplan.tcl

$(TOP)/2_1_floorplan.odb: $(TOP)/.floorplan.sum
	$(PNR) flow/gongga_mcl/floorplan.tcl 2>&1 | tee $(TOP)/logs/2_1_floorplan.log

$(TOP)/.pdn.sum: $(TOP)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $< $(TOP_FLOW) flow/gongga_mcl/pdn.tcl

$(TOP)/2_2_pdn.odb: $(TOP)/.pdn.sum
	$(PNR) flow/gongga_mcl/pdn.tcl 2>&1 | tee $(TOP)/logs/2_2_pdn.log

$(TOP)/.scan.sum: $(TOP)/2_2_pdn.odb FORCE
	@$(STAMP) $@ $< $(TOP_FLOW) flow/gongga_mcl/scan.tcl

$(TOP)/2_floorplan.def: $(TOP)/.scan.sum
	$(PNR) flow/gongga_mcl/scan.tcl 2>&1 | tee $(TOP)/logs/2_3_scan.log

# Placement of the spine, with its chains stitched after the first global placement
$(TOP)/.place.sum: $(TOP)/2_floorplan.def FORCE
	@$(STAMP) $@ $< $(TOP_FLOW) flow/gongga_mcl/place.tcl

$(TOP)/3_place.def: $(TOP)/.place.sum
	$(PNR) flow/gongga_mcl/place.tcl 2>&1 | tee $(TOP)/logs/3_place.log

# Clock tree: the slices' trunk and taps, the spine's branch tree and the first timing repair
$(TOP)/.cts.sum: $(TOP)/3_place.def FORCE
	@$(STAMP) $@ $< $(TOP_FLOW) flow/gongga_mcl/clock.tcl

$(TOP)/4_cts.def: $(TOP)/.cts.sum
	$(PNR) flow/gongga_mcl/clock.tcl 2>&1 | tee $(TOP)/logs/4_cts.log

# Early sign-off: CI does not place the top, so it judges the synthesized netlist; after place-top the
# placed layout serves.
early-top: $(TOP)/1_synth.v
	signoff run signoff/gongga_mcl.toml --early $(TOP)/1_synth.v

early-top-placed: $(TOP)/3_place.def
	signoff run signoff/gongga_mcl.toml --early $(TOP)/3_place.def
