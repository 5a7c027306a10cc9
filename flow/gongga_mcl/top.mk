.PHONY: synth-top floorplan-top place-top cts-top global-route-top route-top eco-stage-top final-top gds-top image-top views-top handoff \
        early-top early-top-placed signoff-top congestion-map-top eco-top

# TOP
TOP := build/gongga_mcl
TOP_RTL := $(shell python3 scripts/design_files.py design.json)
TOP_SDC := constraints/gongga_mcl.func.sdc constraints/gongga_mcl.shift.sdc $(PERIOD_FILE)
TOP_FLOW := flow/common/stage.tcl flow/common/scan.tcl flow/common/spares.tcl flow/gongga_mcl/setup.tcl $(TOP_SDC)

# Every stage of the top runs on the same number of threads, whatever THREADS the caller gives, so that a
# rebuild repeats its layout. Private keeps the count from the slice's stages when the top rebuilds them.
TOP_THREADS := 4
$(TOP)/%: override private THREADS := $(TOP_THREADS)

# The slices are hardened blocks. The layout reads the abstract and timing views that the slice flow writes,
# and synthesis keeps each slice an instance, timed by its slow view where one exists, so that CI can
# synthesize the top without building the slice.
export SLICE_VIEWS ?= build/mcl_slice/views

# The top reads the slice's views where the slice flow writes them, so a change to the slice rebuilds the top.
SLICE_LEF := $(SLICE_VIEWS)/mcl_slice.lef
SLICE_LIBS = $(wildcard $(SLICE_VIEWS)/mcl_slice_slow.lib $(SLICE_VIEWS)/mcl_slice_fast.lib)

# The top is synthesized with the slice's timing views, which are built first. TOP_SYNTH_ALONE=1 lets the landing
# check synthesize the top for its early constraint check without building the slice, and the stamp then lacks
# the views, so that a later layout build synthesizes again with them.
TOP_SYNTH_NEEDS := $(if $(TOP_SYNTH_ALONE),,$(SLICE_VIEWS)/mcl_slice_slow.lib $(SLICE_VIEWS)/mcl_slice_fast.lib)

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.def
place-top: $(TOP)/3_place.def
cts-top: $(TOP)/4_cts.def
global-route-top: $(TOP)/5_1_global_route.odb
route-top: $(TOP)/5_2_route.odb
eco-stage-top: $(TOP)/5_3_eco.odb
final-top: $(TOP)/6_final.def
gds-top: $(TOP)/6_final.gds
image-top: doc/images/gongga_mcl.png

# Synthesis of the spine, slices kept as blocks
$(TOP)/.synth.sum: FORCE | $(TOP_SYNTH_NEEDS)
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
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_FLOW) flow/gongga_mcl/floorplan.tcl flow/gongga_mcl/pins.tsv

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

# Global route and the repairs on its wires
$(TOP)/.global_route.sum: $(TOP)/4_cts.def FORCE
	@$(STAMP) $@ $< $(TOP_FLOW) flow/gongga_mcl/global_route.tcl

$(TOP)/5_1_global_route.odb: $(TOP)/.global_route.sum
	$(PNR) flow/gongga_mcl/global_route.tcl 2>&1 | tee $(TOP)/logs/5_1_global_route.log

# Fill and detailed route
$(TOP)/.route.sum: $(TOP)/5_1_global_route.odb FORCE
	@$(STAMP) $@ $< $(TOP_FLOW) flow/gongga_mcl/detail_route.tcl

$(TOP)/5_2_route.odb: $(TOP)/.route.sum
	$(PNR) flow/gongga_mcl/detail_route.tcl 2>&1 | tee $(TOP)/logs/5_2_route.log

# ECO stage on the routed top: hold buffers on paths that miss setup are made faster where their hold allows
# (flow/gongga_mcl/hold_trade.tcl), and the nets that change are routed again.
$(TOP)/extraction.rules: scripts/extraction_rules.py $(KIT_RULES) Makefile
	@mkdir -p $(TOP)
	python3 scripts/extraction_rules.py --rules $(KIT_RULES) --coupling $(EXTRACTION_SCALE_TOP) --ground $(EXTRACTION_SCALE_TOP) --out $@

$(TOP)/.eco.sum: $(TOP)/5_2_route.odb $(TOP)/extraction.rules FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_FLOW) flow/gongga_mcl/eco.tcl flow/gongga_mcl/hold_trade.tcl

$(TOP)/5_3_eco.odb: $(TOP)/.eco.sum
	ECO_FROM=5_2_route ECO_EDITS=flow/gongga_mcl/hold_trade.tcl ECO_NAME=5_3_eco \
	  $(PNR) flow/gongga_mcl/eco.tcl 2>&1 | tee $(TOP)/logs/5_3_eco.log

# Final database, DEF for sign-off, netlist and parasitics
$(TOP)/.final.sum: $(TOP)/5_3_eco.odb $(TOP)/extraction.rules FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_FLOW) flow/gongga_mcl/final.tcl

$(TOP)/6_final.def: $(TOP)/.final.sum
	$(PNR) flow/gongga_mcl/final.tcl 2>&1 | tee $(TOP)/logs/6_final.log

# GDS: the DEF merged in KLayout with the cells' layouts and the slice's, placed eight times
$(TOP)/6_final.gds: $(TOP)/6_final.def $(SLICE_VIEWS)/mcl_slice.gds flow/gongga_mcl/stream_gds.py
	python3 flow/gongga_mcl/stream_gds.py --def $< --slice-lef $(SLICE_LEF) --slice-gds $(SLICE_VIEWS)/mcl_slice.gds \
	  --out $@ 2>&1 | tee $(TOP)/logs/6_gds.log

# Hand-off views of the top: the netlist, parasitics and assembled GDS of the routed top, and its constraints
# of both modes in each speed grade with every mean-arrival budget written out as the register pin that it
# resolves to on the routed layout and the grade's core period as a number, each corner resolved alone first
# for the note in the file. handoff gathers those of both levels.
TOP_VIEWS := $(TOP)/views
TOP_SDC_VIEWS := $(TOP_VIEWS)/gongga_mcl.func.sdc $(TOP_VIEWS)/gongga_mcl.shift.sdc \
  $(TOP_VIEWS)/gongga_mcl_1200.func.sdc $(TOP_VIEWS)/gongga_mcl_1200.shift.sdc
views-top: $(TOP_VIEWS)/gongga_mcl.gds $(TOP_SDC_VIEWS)
handoff: views-slice views-top

$(TOP_VIEWS)/gongga_mcl.gds $(TOP_SDC_VIEWS) &: $(TOP)/6_final.gds $(TOP_SDC) flow/common/handoff_sdc.tcl
	mkdir -p $(TOP_VIEWS) $(TOP)/logs
	cp $(TOP)/6_final.v $(TOP_VIEWS)/gongga_mcl.v
	cp $(TOP)/6_final.spef $(TOP_VIEWS)/gongga_mcl.spef
	for grade in $(HANDOFF_GRADES); do for mode in func shift; do for corners in slow fast "slow fast"; do \
	  CORE_PERIOD=$${grade%:*} HANDOFF_NAME=gongga_mcl$${grade#*:} HANDOFF_DESIGN=gongga_mcl HANDOFF_MODE=$$mode \
	    HANDOFF_CORNERS="$$corners" HANDOFF_WORK=$(TOP)/handoff HANDOFF_OUT=$(TOP_VIEWS) \
	    $(PNR) flow/common/handoff_sdc.tcl || exit 1; \
	done; done; done 2>&1 | tee $(TOP)/logs/handoff_sdc.log
	cp $(TOP)/6_final.gds $(TOP_VIEWS)/gongga_mcl.gds

# Picture of the routed top: the slices with their SRAMs, and the spine's cells coloured by unit
PICTURE_LEF := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,fakeram_256x64 fakeram_256x128 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef)

doc/images/gongga_mcl.png: $(TOP)/6_final.def $(SLICE)/6_final.def $(SLICE_LEF) scripts/layout_picture.py
	mkdir -p $(@D)
	python3 scripts/layout_picture.py --def $< --slice-def $(SLICE)/6_final.def --slice-lef $(SLICE_LEF) \
	  --lef $(PICTURE_LEF) --out $@

# Usage of each gcell of the top's global route, from the stage's route guides and free tracks. The stage is
# read as it stands and never rebuilt for the picture. MAP_RUN names the run that made it.
MAP_STAGE ?= 5_1_global_route
MAP_OUT := build/congestion_map

congestion-map-top: override private THREADS := 2
congestion-map-top:
	@mkdir -p $(MAP_OUT) doc/images
	CONGESTION_STAGE=$(MAP_STAGE) CONGESTION_OUT=$(MAP_OUT) $(PNR) scripts/congestion_map.tcl 2>&1 \
	  | tee $(MAP_OUT)/$(MAP_STAGE).log
	python3 scripts/congestion_map.py --map $(MAP_OUT)/$(MAP_STAGE)_congestion.csv \
	  --outlines $(MAP_OUT)/$(MAP_STAGE)_congestion_outlines.csv --stage $(MAP_STAGE) \
	  $(if $(MAP_RUN),--run $(MAP_RUN)) --out doc/images/gongga_mcl_congestion.png

# An ECO round on the routed top: make eco-top ECO_EDITS=eco/NAME.tcl ECO_NAME=NAME [ECO_FROM=STAGE]. It writes its
# own stage and leaves 6_final as it is.
eco-top: override private THREADS := $(TOP_THREADS)
eco-top: $(TOP)/extraction.rules
	@mkdir -p $(TOP)/logs
	ECO_EDITS=$(ECO_EDITS) ECO_NAME=$(ECO_NAME) $(if $(ECO_FROM),ECO_FROM=$(ECO_FROM)) \
	  $(PNR) flow/gongga_mcl/eco.tcl 2>&1 | tee $(TOP)/logs/$(ECO_NAME).log

# Early sign-off: CI does not place the top, so it judges the synthesized netlist; after place-top the
# placed layout serves.
early-top: $(TOP)/1_synth.v
	signoff run signoff/gongga_mcl.toml --early $(TOP)/1_synth.v

early-top-placed: $(TOP)/3_place.def
	signoff run signoff/gongga_mcl.toml --early $(TOP)/3_place.def

# The whole sign-off of the routed top. The slice's own whole run must come first, since the top's checks of
# levels and layout rest on it.
signoff-top: $(TOP)/6_final.gds
	signoff run signoff/gongga_mcl.toml -j 6
