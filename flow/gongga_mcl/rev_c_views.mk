# REVISION C HAND-OFF VIEWS
# The views of the patched top as views-top writes release 1.2's, under the revision's own file names in
# build/rev_c/views. The design and the GDS top cell stay gongga_mcl, so the chip swaps the revision into the
# same slot. The slice's views are release 1.2's, since the revision does not change the slice.
.PHONY: handoff-rev-c check-handoff-rev-c
REV_C_VIEWS := $(REV_C)/views
REV_C_VIEW_NAME := gongga_mcl_rev_c
REV_C_LAYOUT := $(REV_C)/6_final.odb $(REV_C)/6_final.def $(REV_C)/6_final.v $(REV_C)/6_final.spef $(REV_C)/6_final.gds
REV_C_VIEW_FILES := $(addprefix $(REV_C_VIEWS)/$(REV_C_VIEW_NAME),.gds .v .spef .func.sdc .shift.sdc _1200.func.sdc \
  _1200.shift.sdc)

$(REV_C_VIEWS)/%: override private THREADS := $(TOP_THREADS)

# The layout is read as rev-c left it and never named as a prerequisite, so that the views never rebuild the
# ECO stage. The views follow the contents of its files through the stamp.
$(REV_C_VIEWS)/.layout.sum: FORCE
	@for file in $(REV_C_LAYOUT); do test -s $$file || { echo "missing $$file"; exit 1; }; done
	@$(STAMP) $@ $(REV_C_LAYOUT) $(TOP_SDC) flow/common/handoff_sdc.tcl

$(REV_C_VIEW_FILES) &: $(REV_C_VIEWS)/.layout.sum
	mkdir -p $(REV_C_VIEWS) $(REV_C)/logs
	cp $(REV_C)/6_final.v $(REV_C_VIEWS)/$(REV_C_VIEW_NAME).v
	cp $(REV_C)/6_final.spef $(REV_C_VIEWS)/$(REV_C_VIEW_NAME).spef
	for grade in $(HANDOFF_GRADES); do for mode in func shift; do for corners in slow fast "slow fast"; do \
	  CORE_PERIOD=$${grade%:*} HANDOFF_NAME=$(REV_C_VIEW_NAME)$${grade#*:} HANDOFF_DESIGN=gongga_mcl HANDOFF_MODE=$$mode \
	    HANDOFF_CORNERS="$$corners" HANDOFF_BUILD=$(REV_C) HANDOFF_WORK=$(REV_C)/handoff HANDOFF_OUT=$(REV_C_VIEWS) \
	    $(PNR) flow/common/handoff_sdc.tcl || exit 1; \
	done; done; done 2>&1 | tee $(REV_C)/logs/handoff_sdc.log
	cp $(REV_C)/6_final.gds $(REV_C_VIEWS)/$(REV_C_VIEW_NAME).gds

# A GDS streamed before the last final stage may hold an older patch than the netlist and parasitics beside it.
# With no prerequisites make cannot see that, so the target fails on it.
handoff-rev-c: $(REV_C_VIEW_FILES)
	@if [ $(REV_C)/6_final.gds -ot $(REV_C)/6_final.def ]; then \
	  echo "FAIL $(REV_C)/6_final.gds is older than $(REV_C)/6_final.def, so the views' GDS may hold an older patch"; \
	  exit 1; \
	fi
	@echo "handoff-rev-c: $(REV_C_VIEW_FILES)"

# The revision's top views with release 1.2's slice views, in both grades, as check-handoff reads release 1.2's.
check-handoff-rev-c:
	$(MAKE) --no-print-directory check-handoff HANDOFF_TOP_VIEWS=$(REV_C_VIEWS) HANDOFF_TOP_NAME=$(REV_C_VIEW_NAME) \
	  HANDOFF_CHECK_OUT=$(CHECKS)/rev_c/handoff
