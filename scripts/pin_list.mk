# density of the top's unfilled GDS by the kit's deck, with the slices merged in; about a quarter of an hour
FILL_DENSITY_PYTHON ?= $(or $(PYTHON_EXE),python3)
FILL_DENSITY_THREADS ?= 3
.PHONY: fill-density fill-density-case
fill-density:
	$(FILL_DENSITY_PYTHON) scripts/fill_density.py $(CHECK_TOP_GDS) --top-cell merge_top --slice-cell merge_slice \
	    --threads $(FILL_DENSITY_THREADS) --out $(CHECKS_DIR)/fill_density

# the same layout with the slices as black boxes, as the top's DRC takes them
fill-density-case:
	$(call checks_expect_failure,fill_density_black_box,$(FILL_DENSITY_PYTHON) scripts/fill_density.py $(CHECK_TOP_GDS) \
	    --top-cell merge_top --slice-cell merge_slice --empty-cell merge_slice --out $(CHECKS_CASES)/fill_density_black_box)
