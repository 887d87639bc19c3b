SYNTH_LEVELS := merge_slice merge_top
SYNTH_DIR := build/synth
SYNTH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_CELL_LIB := $(SYNTH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SYNTH_SRAM_LIB := $(SYNTH_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
EQCHECK_WALL_S := 3600
SYNTH_TOP_CLOCKS := 'clk', 'jtag_tck'

.PHONY: synth equivalence $(addprefix synth-,$(SYNTH_LEVELS)) $(addprefix equivalence-,$(SYNTH_LEVELS))
synth: $(addprefix synth-,$(SYNTH_LEVELS))
equivalence: $(addprefix equivalence-,$(SYNTH_LEVELS))

# $(1) level, $(2) black box, $(3) clocks
define synth_level
$(1)_SOURCES := $$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' designs/$(1).json)

synth-$(1): $(SYNTH_DIR)/$(1)/synth.v

$(SYNTH_DIR)/$(1)/synth.v: tools/synth.tcl constraints/$(1).sdc designs/$(1).json $$($(1)_SOURCES)
	mkdir -p $(SYNTH_DIR)/$(1)
	gatesyn tools/synth.tcl $(1) $(SYNTH_DIR)/$(1) $$($(1)_SOURCES) > $(SYNTH_DIR)/$(1)/synth.log 2>&1 \
	    || { tail -n 20 $(SYNTH_DIR)/$(1)/synth.log; exit 1; }
	grep -h 'ERROR\|Warning\|FLOW-040' $(SYNTH_DIR)/$(1)/synth.log || true
	cat $(SYNTH_DIR)/$(1)/counts.txt

$(SYNTH_DIR)/$(1)/ref.v: designs/$(1).json $$($(1)_SOURCES)
	mkdir -p $(SYNTH_DIR)/$(1)
	gatesyn ref --top $(1) $(if $(2),--blackbox $(2)) --lib $(SYNTH_CELL_LIB) --lib $(SYNTH_SRAM_LIB) \
	    --findings $(SYNTH_DIR)/$(1)/findings.txt -o $$@ $$($(1)_SOURCES)

# eqcheck refuses links and inputs in its own folder, so it runs in the real build folder, one level above its inputs
$(SYNTH_DIR)/$(1).eq.yaml: tools/synth.mk
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['$(1)/ref.v', '$(1)/ref.v.boxes']" \
	    "  - ['$(1)/synth.v', '$(1)/ref.v.boxes']" \
	    "verilog_design1_top: '$(1)'" \
	    "verilog_design2_top: '$(1)'" \
	    "liberty_files: ['$(SYNTH_CELL_LIB)', '$(SYNTH_SRAM_LIB)']" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [$(3)]" \
	    "constants: {scan_en: 0, scan_mode: 0}" \
	    $(if $(2),"control_rule: off") \
	    "hints: ['$(1)/stages']" \
	    "threads: 4" \
	    "budget_wall_s: $(EQCHECK_WALL_S)" \
	    "report_json: '$(1)/eqcheck.json'" \
	    > $$@

equivalence-$(1): $(SYNTH_DIR)/$(1)/synth.v $(SYNTH_DIR)/$(1)/ref.v $(SYNTH_DIR)/$(1).eq.yaml
	cd $$(realpath $(SYNTH_DIR)) && eqcheck --config $(1).eq.yaml > $(1)/eqcheck.log 2>&1; \
	    status=$$$$?; tail -n 1 $(1)/eqcheck.log; exit $$$$status
endef

$(eval $(call synth_level,merge_slice,,'clk'))
# two clocks, so the pulse rule is off and the tck to clk crossing rests on the crossings check
$(eval $(call synth_level,merge_top,merge_slice,$(SYNTH_TOP_CLOCKS)))
