# MASK LISTING
# Lists every layer and datatype of two GDS files of a level, release 1.2's and a revision's, as unchanged or
# changed with its shape counts, and fails on a change to a held layer. A metal-only revision of the top
# may touch M1 to M6 and V1 to V5 but no base layer and nothing from V6 up, and the slice must stay release
# 1.2's, both in the view that the revision reads and in the slice cell inside the revision's top.
# MASK_BASE and MASK_NEW name the top's two files, MASK_SLICE_BASE and MASK_SLICE_NEW the slice's.
.PHONY: check-masks check-masks-bad
MASK_BASE := build/gongga_mcl/6_final.gds
MASK_NEW := build/rev_c/6_final.gds
MASK_HELD := V6 M7 V7 M8 V8 M9 base
MASK_SLICE_BASE := build/mcl_slice/6_final.gds
MASK_SLICE_NEW := build/mcl_slice/views/mcl_slice.gds
MASK_OUT := $(CHECKS)/masks
MASK_CHANGES := python3 scripts/mask_changes.py

check-masks:
	@mkdir -p $(MASK_OUT)
	status=0; \
	$(MASK_CHANGES) --name gongga_mcl --held "$(MASK_HELD)" --out $(MASK_OUT)/gongga_mcl.txt \
	  $(MASK_BASE) $(MASK_NEW) || status=1; \
	$(MASK_CHANGES) --name mcl_slice --held all --out $(MASK_OUT)/mcl_slice.txt \
	  $(MASK_SLICE_BASE) $(MASK_SLICE_NEW) || status=1; \
	$(MASK_CHANGES) --name mcl_slice_in_top --cell mcl_slice --held all --out $(MASK_OUT)/mcl_slice_in_top.txt \
	  $(MASK_SLICE_BASE) $(MASK_NEW) || status=1; \
	exit $$status

# Three copies of the top's GDS: one with an M3 signal wire of the top cell moved 0.08 um across, one with an
# M7 wire of the top cell moved, and one with an M3 wire moved inside the slice cell. The first must pass
# with M3 listed as changed, the second must fail naming M7, and the third must pass at the top with M3
# changed in all eight slices but fail when the slice cell is compared with the slice's GDS.
MASK_BAD := $(CHECKS)/bad/masks
MASK_BAD_TOP = $(MASK_CHANGES) --name gongga_mcl --held "$(MASK_HELD)" --out $(MASK_BAD)/$(1).txt \
  $(MASK_BASE) $(MASK_BAD)/$(1).gds > $(MASK_BAD)/$(1).log 2>&1

check-masks-bad:
	rm -rf $(MASK_BAD) && mkdir -p $(MASK_BAD)
	python3 tests/cases/checks/move_wire.py $(MASK_BASE) 30/0 $(MASK_BAD)/M3.gds > $(MASK_BAD)/M3_wire.txt
	python3 tests/cases/checks/move_wire.py $(MASK_BASE) 70/0 $(MASK_BAD)/M7.gds > $(MASK_BAD)/M7_wire.txt
	python3 tests/cases/checks/move_wire.py $(MASK_BASE) 30/0 $(MASK_BAD)/slice_M3.gds mcl_slice > $(MASK_BAD)/slice_M3_wire.txt
	$(call MASK_BAD_TOP,M3)
	grep -v " unchanged$$" $(MASK_BAD)/M3.txt
	grep -q "^30/0  *M3 drawing  *no .* 1  *1  *changed$$" $(MASK_BAD)/M3.txt
	grep -q "^masks gongga_mcl: 1 of [0-9]* layers changed (30/0 M3 drawing), no held layer changed$$" $(MASK_BAD)/M3.txt
	! $(call MASK_BAD_TOP,M7)
	grep -v " unchanged$$" $(MASK_BAD)/M7.txt
	grep -q "^70/0  *M7 drawing  *yes .* 1  *1  *changed, held$$" $(MASK_BAD)/M7.txt
	grep -q "^FAIL masks gongga_mcl: 1 of [0-9]* layers changed, held layers changed: 70/0 M7 drawing$$" $(MASK_BAD)/M7.txt
	$(call MASK_BAD_TOP,slice_M3)
	grep -q "^30/0  *M3 drawing  *no .* 8  *8  *changed$$" $(MASK_BAD)/slice_M3.txt
	! $(MASK_CHANGES) --name mcl_slice_in_top --cell mcl_slice --held all --out $(MASK_BAD)/slice_M3_in_top.txt \
	  $(MASK_SLICE_BASE) $(MASK_BAD)/slice_M3.gds > $(MASK_BAD)/slice_M3_in_top.log 2>&1
	grep -v " unchanged$$" $(MASK_BAD)/slice_M3_in_top.txt
	grep -q "^FAIL masks mcl_slice_in_top: 1 of [0-9]* layers changed, held layers changed: 30/0 M3 drawing$$" \
	  $(MASK_BAD)/slice_M3_in_top.txt

# REVISION C
# Revision C's patched top (build/rev_c) through every check that reads the top, with outputs in their own
# folder. The slice is release 1.2's, so its checks are not repeated. The ECO moved no flop on or off a chain
# and the freeze register is a spare flop that keeps its place on chain 11, so the shift runs against the base's
# chain listing. The bus plan is written beside the other outputs and leaves doc/bus_plan.rst to release 1.2.
# Every check runs even when one before it fails, and the target fails if any did.
.PHONY: rev-c-checks
REV_C_CHECKS := $(CHECKS)/rev_c
REV_C_CHECK_TARGETS := check-flat-timing check-clock-tree check-scan check-bus-plan check-slvt check-channels
REV_C_CHECK_SETTINGS := CHECK_TOP_BUILD=$(REV_C) CHECKS=$(REV_C_CHECKS) CHECK_SCAN_LEVELS=top \
  CHECK_TOP_CHAINS=build/gongga_mcl/scan_chains.tsv BUS_PLAN_DOC=$(REV_C_CHECKS)/bus_plan.rst

rev-c-checks:
	@mkdir -p $(REV_C_CHECKS)
	@failed=""; for target in $(REV_C_CHECK_TARGETS); do \
	  echo "== $$target on $(REV_C)"; \
	  $(MAKE) --no-print-directory $$target $(REV_C_CHECK_SETTINGS) 2>&1 | tee $(REV_C_CHECKS)/$$target.log \
	    || failed="$$failed $$target"; \
	done; \
	for target in $(REV_C_CHECK_TARGETS); do \
	  case " $$failed " in *" $$target "*) echo "rev_c: $$target FAILED";; *) echo "rev_c: $$target passed";; esac; \
	done; \
	[ -z "$$failed" ]
