# REVISION C SOURCES
# Revision C's RTL and testbench are release 1.2's with the patches in eco/rev_c applied to a copy. Every
# revision C step reads that copy and the design descriptions written beside it.
REV_C := build/rev_c
REV_C_SRC := $(REV_C)/src
REV_C_PATCHES := eco/rev_c/rtl.patch eco/rev_c/tb.patch
REV_C_TESTS := eco/rev_c/tests.txt
REV_C_DESIGNS := $(REV_C)/design.json $(REV_C)/design_1200.json

.PHONY: rev-c-sources
rev-c-sources: $(REV_C_DESIGNS)

$(REV_C)/.sources.sum: FORCE
	@$(STAMP) $@ $(REV_C_PATCHES) $(REV_C_TESTS) $(wildcard rtl/* tb/*) design.json designs/gongga_mcl_1200.json \
	  scripts/rev_c_design.py

$(REV_C_DESIGNS) &: $(REV_C)/.sources.sum
	rm -rf $(REV_C_SRC) && mkdir -p $(REV_C_SRC)
	cp -r rtl tb $(REV_C_SRC)/
	for patch in $(REV_C_PATCHES); do patch -s -d $(REV_C_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/rev_c_design.py --source design.json --root $(REV_C_SRC) --tests $(REV_C_TESTS) \
	  --out $(REV_C)/design.json
	python3 scripts/rev_c_design.py --source designs/gongga_mcl_1200.json --root $(REV_C_SRC) --tests $(REV_C_TESTS) \
	  --out $(REV_C)/design_1200.json

# FREEZE BOUNDARY
# The freeze_peak test on revision C's RTL, in the four-state simulator. rev-c-freeze-bad runs it on a copy
# whose MERGE_PEAK stops and starts one core edge after the other two counters, and must fail on the
# boundary check.
REV_C_BENCH := $(REV_C_SRC)/tb/mcl_ref_model.sv $(REV_C_SRC)/tb/gongga_mcl_tb.sv
REV_C_FREEZE_BAD := build/rev_c_freeze_bad

.PHONY: rev-c-freeze rev-c-freeze-bad
rev-c-freeze: $(REV_C_DESIGNS)
	@mkdir -p $(REV_C)/freeze
	printf '%s\n' $(addprefix $(REV_C_SRC)/,$(TOP_RTL)) $(XCHECK_MODELS) $(REV_C_BENCH) +test=freeze_peak \
	  > $(REV_C)/freeze/files.f
	$(call SIM_TOP,$(REV_C)/freeze/files.f,gongga_mcl_tb) > $(REV_C)/freeze/run.log 2>&1
	grep "freeze peak:" $(REV_C)/freeze/run.log
	tail -n 1 $(REV_C)/freeze/run.log | grep -x "BENCH PASS"

rev-c-freeze-bad: $(REV_C_DESIGNS)
	rm -rf $(REV_C_FREEZE_BAD) && mkdir -p $(REV_C_FREEZE_BAD)
	cp -r $(REV_C_SRC)/rtl $(REV_C_FREEZE_BAD)/
	patch -s -d $(REV_C_FREEZE_BAD) -p1 < tests/cases/freeze_peak_late.patch
	printf '%s\n' $(addprefix $(REV_C_FREEZE_BAD)/,$(TOP_RTL)) $(XCHECK_MODELS) $(REV_C_BENCH) +test=freeze_peak \
	  > $(REV_C_FREEZE_BAD)/files.f
	-$(call SIM_TOP,$(REV_C_FREEZE_BAD)/files.f,gongga_mcl_tb) > $(REV_C_FREEZE_BAD)/run.log 2>&1
	! tail -n 1 $(REV_C_FREEZE_BAD)/run.log | grep -qx "BENCH PASS"
	grep "BENCH FAIL freeze boundary: .* fit no common start edge" $(REV_C_FREEZE_BAD)/run.log

# PATCHED RTL, SYNTHESIZED
# The same synthesis as the base top's, on the patched copy. The layout never takes this netlist: the ECO stage
# reads from it which cones differ, and equivalence compares the patched layout with it.
REV_C_RTL = $(shell python3 scripts/design_files.py $(REV_C)/design.json)

$(REV_C)/.synth.sum: $(REV_C_DESIGNS) FORCE | $(SLICE_VIEWS)/mcl_slice_slow.lib $(SLICE_VIEWS)/mcl_slice_fast.lib
	@$(STAMP) $@ $(REV_C_RTL) $(TOP_SDC) $(SLICE_LIBS) tools/synth.tcl tools/tools.mk

$(REV_C)/1_synth.v: $(REV_C)/.synth.sum
	@mkdir -p $(REV_C)/logs $(REV_C)/reports
	rm -rf $(REV_C)/synth_stages
	SYNTH_BLACKBOXES=mcl_slice SYNTH_KEEP_MODULES=mcl_reset_sync SYNTH_EXTRA_LIBS="$(filter %_slow.lib,$(SLICE_LIBS))" \
	$(SYNTH) gongga_mcl $@ constraints/gongga_mcl.func.sdc $(REV_C)/synth_stages $(REV_C)/reports $(REV_C_RTL) \
	  2>&1 | tee $(REV_C)/logs/1_synth.log

# METAL-ONLY ECO STAGE
# The stage starts from the release 1.2 top rebuilt from the checkout, and stops unless check-base finds both
# levels equal to the committed digest in every cell, base layer and metal layer. The endpoints whose logic
# differs between the two syntheses must be exactly those listed in eco/rev_c/endpoints.txt, and after the
# patch the same endpoints, and no other, must differ between the base layout's netlist and the patched one.
REV_C_FLOW := flow/common/stage.tcl flow/common/scan.tcl flow/common/metal_eco.tcl flow/gongga_mcl/setup.tcl $(TOP_SDC)
REV_C_CONES := python3 scripts/eco/cones.py --top gongga_mcl --hold scan_en=0 --hold test_mode=0 \
  --expect eco/rev_c/endpoints.txt
REV_C_ROUTE_LAYERS := M2-M4
# M7 carries the spine buses and the clock trunk, and M8 and M9 the grid: no net with wires there may change.
# M5 and M6 are kept as well where the change allows.
REV_C_HELD_LAYERS := M7 M8 M9
REV_C_KEPT_LAYERS := M5 M6 M7 M8 M9

.PHONY: rev-c rev-c-base-check
rev-c: $(REV_C)/6_final.gds

$(REV_C)/base_check.txt: $(TOP)/6_final.gds $(SLICE)/6_final.gds $(wildcard base/*.digest.gz)
	@mkdir -p $(REV_C)
	$(MAKE) --no-print-directory check-base > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

$(REV_C)/.patch.sum: $(REV_C)/base_check.txt $(REV_C)/1_synth.v FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP)/6_final.odb eco/rev_c/freeze.tcl eco/rev_c/endpoints.txt \
	  scripts/eco/cones.py $(REV_C_FLOW) flow/gongga_mcl/rev_c_patch.tcl

$(REV_C)/7_1_patch.def: $(REV_C)/.patch.sum
	@mkdir -p $(REV_C)/logs $(REV_C)/reports
	$(REV_C_CONES) --base $(TOP)/1_synth.v --new $(REV_C)/1_synth.v --out $(REV_C)/reports/cones_synthesis.txt
	ECO_EDITS=eco/rev_c/freeze.tcl ECO_KEPT_LAYERS="$(REV_C_KEPT_LAYERS)" ECO_HELD_LAYERS="$(REV_C_HELD_LAYERS)" \
	  $(PNR) flow/gongga_mcl/rev_c_patch.tcl 2>&1 | tee $(REV_C)/logs/7_1_patch.log
	$(REV_C_CONES) --base $(TOP)/6_final.v --new $(REV_C)/7_1_patch.v --out $(REV_C)/reports/cones_layout.txt \
	  $$(awk -F'\t' '$$5 ~ /^freeze register/ { printf " --rename %s=u_reg_file.freeze", $$3 }' $(REV_C)/eco/spares_taken.tsv)

$(REV_C)/.route.sum: $(REV_C)/7_1_patch.def FORCE
	@$(STAMP) $@ $< $(REV_C_FLOW) flow/gongga_mcl/rev_c_route.tcl flow/gongga_mcl/rev_c.mk

$(REV_C)/7_2_scratch.def: $(REV_C)/.route.sum
	ECO_ROUTE_LAYERS=$(REV_C_ROUTE_LAYERS) $(PNR) flow/gongga_mcl/rev_c_route.tcl 2>&1 | tee $(REV_C)/logs/7_2_route.log

$(REV_C)/7_3_spliced.def: $(REV_C)/7_2_scratch.def scripts/eco/splice_nets.py
	python3 scripts/eco/splice_nets.py --patched $(REV_C)/7_1_patch.def --routed $< \
	  --nets $(REV_C)/eco/touched_nets.txt --out $@

$(REV_C)/.final.sum: $(REV_C)/7_3_spliced.def $(TOP)/extraction.rules FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(REV_C_FLOW) flow/gongga_mcl/rev_c_final.tcl

$(REV_C)/6_final.def: $(REV_C)/.final.sum
	$(PNR) flow/gongga_mcl/rev_c_final.tcl 2>&1 | tee $(REV_C)/logs/6_final.log

$(REV_C)/6_final.gds: $(REV_C)/6_final.def $(SLICE_VIEWS)/mcl_slice.gds flow/gongga_mcl/stream_gds.py
	python3 flow/gongga_mcl/stream_gds.py --def $< --slice-lef $(SLICE_LEF) --slice-gds $(SLICE_VIEWS)/mcl_slice.gds \
	  --out $@ 2>&1 | tee $(REV_C)/logs/6_gds.log

# TABLES
# The stage's tables of the patch, the spares taken and left and the nets routed again, committed for review
# in eco/rev_c/tables. rev-c-tables copies them from the build, and rev-c-tables-check fails when the committed
# tables differ from the build's.
REV_C_TABLES := patch.tsv spares_taken.tsv spares_left.tsv touched_nets.tsv

.PHONY: rev-c-tables rev-c-tables-check
rev-c-tables: $(REV_C)/7_1_patch.def
	mkdir -p eco/rev_c/tables
	cp $(addprefix $(REV_C)/eco/,$(REV_C_TABLES)) eco/rev_c/tables/

rev-c-tables-check:
	for table in $(REV_C_TABLES); do diff -q eco/rev_c/tables/$$table $(REV_C)/eco/$$table || exit 1; done
