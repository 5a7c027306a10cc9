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
