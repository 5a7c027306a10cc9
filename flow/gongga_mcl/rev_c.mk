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
