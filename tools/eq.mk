# This file is read ahead of pnr.mk and synth.mk, so its targets and prerequisites name none of their variables.
EQ_ROUTED_LEVELS := merge_slice merge_top
EQ_ROUTED_DIR ?= build/eq
EQ_ROUTED_FROM ?= $(or $(PNR_DIR),build/pnr)
EQ_ROUTED_WALL_S := 3600
EQ_ROUTED_TOP_CLOCKS := 'clk', 'jtag_tck'

.PHONY: equivalence-routed $(addprefix equivalence-routed-,$(EQ_ROUTED_LEVELS))
equivalence-routed: $(addprefix equivalence-routed-,$(EQ_ROUTED_LEVELS))

# $(1) level, $(2) black box, $(3) clocks
define eq_routed_level
$(1)_ROUTED_SOURCES := $$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' designs/$(1).json)

equivalence-routed-$(1): $(EQ_ROUTED_DIR)/$(1)/final.v $(EQ_ROUTED_DIR)/$(1)/ref.v $(EQ_ROUTED_DIR)/$(1).eq.yaml
	cd "$$$$(realpath $(EQ_ROUTED_DIR))" && eqcheck --config $(1).eq.yaml > $(1)/eqcheck.log 2>&1; \
	    status=$$$$?; tail -n 1 $(1)/eqcheck.log; exit $$$$status

# The chains drive scan_out in the netlist while the RTL ties it low, so the port leaves both sides.
$(EQ_ROUTED_DIR)/$(1)/ref.v: designs/$(1).json $$($(1)_ROUTED_SOURCES)
	mkdir -p $(EQ_ROUTED_DIR)/$(1)
	gatesyn ref --top $(1) $(if $(2),--blackbox $(2)) --lib $$(SYNTH_CELL_LIB) --lib $$(SYNTH_SRAM_LIB) \
	    --remove-port scan_out --findings $(EQ_ROUTED_DIR)/$(1)/findings.txt -o $$@ $$($(1)_ROUTED_SOURCES)

# the copy loses the scan outputs, and scan_en is held low; the lockup latches where the chains enter the slices
# are the RTL's, and those where they leave them drive only scan_out
$(EQ_ROUTED_DIR)/$(1)/final.v: $(EQ_ROUTED_FROM)/$(1)/final.v
	mkdir -p $(EQ_ROUTED_DIR)/$(1)
	perl -0pe 's/,\s*scan_out\)/)/; s/\n\s*scan_out,//; s/\n(\s*)output (\[\d+:0\]) scan_out;/\n$$$$1wire $$$$2 scan_out;/' \
	    $$< > $$@
	! grep -qE '^ *(scan_out[,)]|output .*scan_out;)' $$@

$(EQ_ROUTED_DIR)/$(1).eq.yaml: tools/eq.mk
	mkdir -p $(EQ_ROUTED_DIR)
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['$(1)/ref.v', '$(1)/ref.v.boxes']" \
	    "  - ['$(1)/final.v', '$(1)/ref.v.boxes']" \
	    "verilog_design1_top: '$(1)'" \
	    "verilog_design2_top: '$(1)'" \
	    "liberty_files: ['$$(SYNTH_CELL_LIB)', '$$(SYNTH_SRAM_LIB)']" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [$(3)]" \
	    "constants: {scan_en: 0, scan_mode: 0}" \
	    $(if $(2),"control_rule: off") \
	    "threads: 4" \
	    "budget_wall_s: $(EQ_ROUTED_WALL_S)" \
	    "report_json: '$(1)/eqcheck.json'" \
	    > $$@
endef

$(eval $(call eq_routed_level,merge_slice,,'clk'))
$(eval $(call eq_routed_level,merge_top,merge_slice,$(EQ_ROUTED_TOP_CLOCKS)))
