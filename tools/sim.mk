SIM_DIR ?= build/sim
SIM_SEED ?= 1
SIM_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SIM_CELL_LIB := $(SIM_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib
SIM_SRAM_LIB := $(SIM_LIBS)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
SIM_SRAM := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
    RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v)
SIM_CELLS := $(SIM_DIR)/cells.v tb/cells/sg13g2_slgcp_1.sv
SIM_RTL := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' designs/merge_top.json)
SIM_RUN := poppy sim --timescale 1ns/1ps -DFUNCTIONAL --seed $(SIM_SEED)

.PHONY: scan-shift scan-shift-cases four-state four-state-rtl four-state-netlist four-state-cases
scan-shift: scan-shift-merge_slice scan-shift-merge_top

# cells as their Liberty functions, without delays; the clock gate has no function there and comes from its own model
$(SIM_DIR)/cells.v: $(SIM_CELL_LIB)
	mkdir -p $(SIM_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# scan shift through every chain of a level's routed netlist: the trace gives each chain's length, and the
# simulation must show each chain's own pattern after exactly that many cycles
merge_slice_SCAN_NETLISTS = $(PNR_DIR)/merge_slice/final.v
merge_slice_SCAN_OPTIONS := --clock clk
merge_top_SCAN_NETLISTS = $(PNR_DIR)/merge_slice/final.v $(PNR_DIR)/merge_top/final.v
merge_top_SCAN_OPTIONS := --clock clk --clock jtag_tck
merge_top_SCAN_DEFINES := -DSCAN_TOP
SIM_SCAN_FILES := scripts/scan_shift.py tb/scan/scan_shift_tb.sv $(SIM_CELLS)

# $(1) level
define scan_shift_level
.PHONY: scan-shift-$(1)
scan-shift-$(1): $$($(1)_SCAN_NETLISTS) $(SIM_SCAN_FILES)
	mkdir -p $(SIM_DIR)/$(1)
	python3 scripts/scan_shift.py --top $(1) --liberty $(SIM_CELL_LIB) --liberty $(SIM_SRAM_LIB) $$($(1)_SCAN_OPTIONS) \
	    --arguments $(SIM_DIR)/$(1)/scan_shift.args $$($(1)_SCAN_NETLISTS) > $(SIM_DIR)/$(1)/scan_trace.log 2>&1; \
	    trace=$$$$?; cat $(SIM_DIR)/$(1)/scan_trace.log; \
	    $(SIM_RUN) $$($(1)_SCAN_DEFINES) $(SIM_CELLS) $(SIM_SRAM) $$($(1)_SCAN_NETLISTS) tb/scan/scan_shift_tb.sv \
	    -f $(SIM_DIR)/$(1)/scan_shift.args --top scan_shift_tb > $(SIM_DIR)/$(1)/scan_shift.log 2>&1; \
	    shift=$$$$?; grep '^pass\|^FAIL\|^ERROR\|passed' $(SIM_DIR)/$(1)/scan_shift.log; \
	    test $$$$trace -eq 0 && test $$$$shift -eq 0 && grep -q '^scan shift passed' $(SIM_DIR)/$(1)/scan_shift.log
endef

$(eval $(call scan_shift_level,merge_slice))
$(eval $(call scan_shift_level,merge_top))

# both parts of the check must fail on the bad netlist, each on its own chains
scan-shift-cases: tests/cases/scan_shift_bad.v tests/cases/scan_shift_bad.expected $(SIM_SCAN_FILES)
	mkdir -p $(SIM_DIR)/cases
	python3 scripts/scan_shift.py --top merge_slice --liberty $(SIM_CELL_LIB) --clock clk \
	    --arguments $(SIM_DIR)/cases/scan_shift_bad.args tests/cases/scan_shift_bad.v > $(SIM_DIR)/cases/scan_shift_bad.log 2>&1; \
	    test $$? -eq 1
	$(SIM_RUN) $(SIM_CELLS) tests/cases/scan_shift_bad.v tb/scan/scan_shift_tb.sv -f $(SIM_DIR)/cases/scan_shift_bad.args \
	    --top scan_shift_tb >> $(SIM_DIR)/cases/scan_shift_bad.log 2>&1; test $$? -eq 1
	awk '/^FAIL/ {sub(":", "", $$4); print $$2, $$3, $$4}' $(SIM_DIR)/cases/scan_shift_bad.log > $(SIM_DIR)/cases/scan_shift_bad.failed
	diff tests/cases/scan_shift_bad.expected $(SIM_DIR)/cases/scan_shift_bad.failed

# four-state runs from reset: no control output may be unknown once reset is released
four-state: four-state-rtl four-state-netlist
four-state-rtl: four-state-rtl-merge_top four-state-rtl-merge_slice
four-state-netlist: four-state-netlist-merge_top four-state-netlist-merge_slice

# $(1) run, $(2) defines, $(3) files
define four_state_run
.PHONY: four-state-$(1)
four-state-$(1): $(3) tb/scan/four_state_tb.sv
	mkdir -p $(SIM_DIR)/four_state
	$(SIM_RUN) $(2) $(3) tb/scan/four_state_tb.sv --top four_state_tb > $(SIM_DIR)/four_state/$(1).log 2>&1; \
	    status=$$$$?; grep '^note\|^FAIL\|^ERROR\|passed' $(SIM_DIR)/four_state/$(1).log; \
	    test $$$$status -eq 0 && grep -q '^four-state passed' $(SIM_DIR)/four_state/$(1).log
endef

$(eval $(call four_state_run,rtl-merge_top,,$(SIM_RTL) tb/cells/sg13g2_slgcp_1.sv tb/cells/sg13g2_dllrq_1.sv $(SIM_SRAM)))
$(eval $(call four_state_run,rtl-merge_slice,-DFOUR_STATE_SLICE,$(SIM_RTL) tb/cells/sg13g2_slgcp_1.sv tb/cells/sg13g2_dllrq_1.sv $(SIM_SRAM)))
$(eval $(call four_state_run,netlist-merge_top,-DFOUR_STATE_NETLIST,$(SIM_CELLS) $(SIM_SRAM) $(merge_top_SCAN_NETLISTS)))
$(eval $(call four_state_run,netlist-merge_slice,-DFOUR_STATE_SLICE -DFOUR_STATE_NETLIST,$(SIM_CELLS) $(SIM_SRAM) $(merge_slice_SCAN_NETLISTS)))

# the check must fail on the bad module, on its one unknown output
four-state-cases: tests/cases/four_state_bad.sv tests/cases/four_state_bad.expected tb/scan/four_state_tb.sv
	mkdir -p $(SIM_DIR)/cases
	$(SIM_RUN) -DFOUR_STATE_SLICE tests/cases/four_state_bad.sv tb/scan/four_state_tb.sv --top four_state_tb \
	    > $(SIM_DIR)/cases/four_state_bad.log 2>&1; test $$? -eq 1
	awk '/^FAIL/ {print $$3}' $(SIM_DIR)/cases/four_state_bad.log > $(SIM_DIR)/cases/four_state_bad.failed
	diff tests/cases/four_state_bad.expected $(SIM_DIR)/cases/four_state_bad.failed

# the bench's model of the macro against the kit's model, the same pins in every cycle; the kit's model is
# compiled under another name so that both can stand in one run
SIM_LOCKSTEP_DIR := $(SIM_DIR)/sram_lockstep
SIM_LOCKSTEP_FILES := $(SIM_LOCKSTEP_DIR)/sram_kit_model.v $(word 1,$(SIM_SRAM)) tb/sram_lockstep_tb.sv

$(SIM_LOCKSTEP_DIR)/sram_kit_model.v: $(word 2,$(SIM_SRAM))
	mkdir -p $(@D)
	sed 's/^module RM_IHPSG13_1P_512x64_c2_bm_bist\b/module sram_kit_model/' $< > $@
	grep -q '^module sram_kit_model ' $@

.PHONY: sram-model-lockstep sram-model-lockstep-case
sram-model-lockstep: tb/sram_model.sv $(SIM_LOCKSTEP_FILES)
	$(SIM_RUN) tb/sram_model.sv $(SIM_LOCKSTEP_FILES) --top sram_lockstep_tb > $(SIM_LOCKSTEP_DIR)/lockstep.log 2>&1; \
	    status=$$?; grep -v '^poppy\|^ *$$' $(SIM_LOCKSTEP_DIR)/lockstep.log | tail -n 20; \
	    test $$status -eq 0 && grep -q '^sram model lockstep passed' $(SIM_LOCKSTEP_DIR)/lockstep.log

# a copy of the bench's model with one deliberate fault must fail, with the lines its .expected file lists
sram-model-lockstep-case: tests/cases/sram_model_bist_mask.sv tests/cases/sram_model_bist_mask.expected $(SIM_LOCKSTEP_FILES)
	mkdir -p $(SIM_DIR)/cases
	$(SIM_RUN) tests/cases/sram_model_bist_mask.sv $(SIM_LOCKSTEP_FILES) --top sram_lockstep_tb \
	    > $(SIM_DIR)/cases/sram_model_bist_mask.log 2>&1; test $$? -eq 1
	while read -r pattern; do grep -Eq -- "$$pattern" $(SIM_DIR)/cases/sram_model_bist_mask.log \
	    || { echo "sram_model_bist_mask: no line matches $$pattern"; exit 1; }; done < tests/cases/sram_model_bist_mask.expected
	tail -n 1 $(SIM_DIR)/cases/sram_model_bist_mask.log

# the macro's access rules in the bench's model: the design's sequence around a test run passes, and each breach
# that the .expected file names fails on its own rule, with the message given there
SIM_RULES_FILES := tb/sram_model.sv tests/cases/sram_rules_bad.sv

.PHONY: sram-model-rules-case
sram-model-rules-case: $(SIM_RULES_FILES) tests/cases/sram_rules_bad.expected
	mkdir -p $(SIM_DIR)/cases
	$(SIM_RUN) $(SIM_RULES_FILES) --top sram_rules_bad +breach=none < /dev/null > $(SIM_DIR)/cases/sram_rules_none.log 2>&1 \
	    || { cat $(SIM_DIR)/cases/sram_rules_none.log; exit 1; }
	! grep 'u_macro: ' $(SIM_DIR)/cases/sram_rules_none.log
	while read -r breach pattern; do \
	    log=$(SIM_DIR)/cases/sram_rules_$$breach.log; \
	    $(SIM_RUN) $(SIM_RULES_FILES) --top sram_rules_bad +breach=$$breach < /dev/null > $$log 2>&1; \
	    test $$? -eq 1 || { echo "$$breach: the run did not fail"; exit 1; }; \
	    test "$$(grep -c 'u_macro: ' $$log)" -eq 1 || { echo "$$breach: not exactly one breach reported"; exit 1; }; \
	    grep -E -- "u_macro: $$pattern" $$log || { echo "$$breach: no line matches $$pattern"; exit 1; }; \
	    done < tests/cases/sram_rules_bad.expected
