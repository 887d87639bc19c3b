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

# pin list of the top from its hand-off abstract, which make handoff writes
PIN_LIST_PYTHON ?= python3
PIN_LIST_LEF ?= build/handoff/merge_top/merge_top.lef
PIN_LIST ?= doc/pin_list.rst
.PHONY: pin-list check-pin-list check-pin-list-case
pin-list:
	$(PIN_LIST_PYTHON) scripts/pin_list.py $(PIN_LIST_LEF) --out $(PIN_LIST)

check-pin-list:
	$(PIN_LIST_PYTHON) scripts/pin_list.py $(PIN_LIST_LEF) --check $(PIN_LIST)

# stray pins, a list older than its abstract, and an abstract cut short
check-pin-list-case:
	$(call checks_expect_failure,pin_list_stray,$(PIN_LIST_PYTHON) scripts/pin_list.py tests/cases/pin_list_stray.lef \
	    --check tests/cases/pin_list_stale.rst)
	$(call checks_expect_failure,pin_list_stale,$(PIN_LIST_PYTHON) scripts/pin_list.py tests/cases/pin_list_small.lef \
	    --check tests/cases/pin_list_stale.rst)
	$(call checks_expect_failure,pin_list_truncated,$(PIN_LIST_PYTHON) scripts/pin_list.py tests/cases/pin_list_truncated.lef \
	    --check tests/cases/pin_list_stale.rst)
