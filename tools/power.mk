# Flat timing and peak power read the routed levels as they are. Like the other own checks they never start a
# routing run, and they fail where a netlist or parasitics file is missing.
OWN_LAYOUTS ?= $(or $(PNR_DIR),build/pnr)
OWN_SLICE_NETLIST ?= $(OWN_LAYOUTS)/merge_slice/final.v
OWN_SLICE_SPEF ?= $(OWN_LAYOUTS)/merge_slice/final.spef
OWN_TOP_NETLIST ?= $(OWN_LAYOUTS)/merge_top/final.v
OWN_TOP_ROUTED ?= $(OWN_LAYOUTS)/merge_top/5_route.odb
FLAT_DIR ?= build/flat
POWER_DIR ?= build/power

# A top whose routing left faults gets no parasitics from its flow. They are extracted here with the faults kept,
# and the figures that rest on them are estimates.
OWN_TOP_SPEF ?= $(or $(wildcard $(OWN_LAYOUTS)/merge_top/final.spef),$(FLAT_DIR)/merge_top_faults.spef)
OWN_RUN := laypnr -threads 4 -exit
OWN_ENV = SLICE_NETLIST=$(OWN_SLICE_NETLIST) SLICE_SPEF=$(OWN_SLICE_SPEF) TOP_NETLIST=$(OWN_TOP_NETLIST) \
    TOP_SPEF=$(OWN_TOP_SPEF) SDC=constraints/merge_top.sdc

.PHONY: own-top-parasitics flat-timing flat-timing-cases peak-power peak-power-cases $(POWER_DIR)/files.f
own-top-parasitics:
ifneq ($(filter $(FLAT_DIR)/%,$(OWN_TOP_SPEF)),)
	mkdir -p $(FLAT_DIR)
	[ $(OWN_TOP_SPEF) -nt $(OWN_TOP_ROUTED) ] || { \
	    printf '%s\n' 'read_db $(OWN_TOP_ROUTED)' \
	        'extract_parasitics -ext_model_file $$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules -allow_connection_faults' \
	        'write_spef $(OWN_TOP_SPEF)' > $(FLAT_DIR)/extract_top.tcl; \
	    $(OWN_RUN) $(FLAT_DIR)/extract_top.tcl > $(FLAT_DIR)/extract_top.log 2>&1 || { tail -n 20 $(FLAT_DIR)/extract_top.log; exit 1; }; }
	@echo "estimate: parasitics of the top extracted from $(OWN_TOP_ROUTED), routing faults kept"
endif

# Flat timing reads both levels at sign-off's slow and fast corners, extracted by OpenROAD from the routed DEFs
# with the platform's rules, as sign-off extracts them. Each corner's parasitics are extracted again only when the
# layout, an abstract or the script is newer.
OWN_SLICE_DEF ?= $(OWN_LAYOUTS)/merge_slice/final.def
OWN_SLICE_LEF ?= $(OWN_LAYOUTS)/merge_slice/merge_slice.lef
OWN_TOP_DEF ?= $(OWN_LAYOUTS)/merge_top/final.def
OWN_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
OWN_KIT_LEFS := $(addprefix $(OWN_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef)
FLAT_EXTRACT := openroad -no_init -threads 1 -exit
FLAT_EXTRACT_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FLAT_CORNERS := slow fast
FLAT_DEF_merge_slice = $(OWN_SLICE_DEF)
FLAT_LEFS_merge_slice = $(OWN_KIT_LEFS)
FLAT_DEF_merge_top = $(OWN_TOP_DEF)
FLAT_LEFS_merge_top = $(OWN_KIT_LEFS) $(OWN_SLICE_LEF)

# $(1) level, $(2) corner
define flat_parasitics
.PHONY: flat-parasitics-$(1)-$(2)
flat-parasitics-$(1)-$(2):
	mkdir -p $(FLAT_DIR)/parasitics
	spef=$(FLAT_DIR)/parasitics/$(1)_$(2).spef; \
	    for input in $(FLAT_DEF_$(1)) $(FLAT_LEFS_$(1)) scripts/corner_parasitics.tcl; do \
	        [ -f $$$$input ] || { echo "no $$$$input"; exit 1; }; \
	        [ $$$$spef -nt $$$$input ] || rm -f $$$$spef; \
	    done; \
	    [ -f $$$$spef ] || { LEFS="$(FLAT_LEFS_$(1))" DEF=$(FLAT_DEF_$(1)) CORNER=$(2) EXTRACT_RULES=$(FLAT_EXTRACT_RULES) \
	        SPEF=$$$$spef $(FLAT_EXTRACT) scripts/corner_parasitics.tcl > $(FLAT_DIR)/parasitics/$(1)_$(2).log 2>&1 \
	        && [ -s $$$$spef ]; } || { rm -f $$$$spef; tail -n 20 $(FLAT_DIR)/parasitics/$(1)_$(2).log; exit 1; }
FLAT_PARASITICS += flat-parasitics-$(1)-$(2)
endef
$(foreach level,merge_slice merge_top,$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_parasitics,$(level),$(corner)))))

# $(1) corner
flat_env = SLICE_NETLIST=$(OWN_SLICE_NETLIST) SLICE_SPEF=$(FLAT_DIR)/parasitics/merge_slice_$(1).spef \
    TOP_NETLIST=$(OWN_TOP_NETLIST) TOP_SPEF=$(FLAT_DIR)/parasitics/merge_top_$(1).spef CORNER=$(1)

# one session a mode and corner; all four run, then the judge reads every summary and fails on a negative slack,
# a latch past its borrow or a missing section
FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast
flat-timing: $(FLAT_PARASITICS)
	mkdir -p $(FLAT_DIR)
	failed=0; \
	for session in $(FLAT_SESSIONS); do \
	    mode=$${session%-*}; corner=$${session#*-}; \
	    rm -rf $(FLAT_DIR)/$$session; \
	    $(call flat_env,$$corner) SDC=constraints/merge_top.sdc TIMING_MODE=$$mode REPORTS=$(FLAT_DIR)/$$session \
	        $(OWN_RUN) scripts/flat_timing.tcl > $(FLAT_DIR)/$$session.log 2>&1 \
	        || { failed=1; grep -h '^Error' $(FLAT_DIR)/$$session.log | sed "s/^/$$session /"; }; \
	done; \
	tclsh scripts/flat_timing_judge.tcl $(addprefix $(FLAT_DIR)/,$(FLAT_SESSIONS)) > $(FLAT_DIR)/judged.txt 2>&1 || failed=1; \
	cat $(FLAT_DIR)/judged.txt; \
	exit $$failed

# the judge must fail on a clock that no layout meets, and on a session whose summary and latch report lack
# sections; each case fails with every line that its .expected file lists
# $(1) case name, $(2) session folder
define flat_case
	tclsh scripts/flat_timing_judge.tcl $(2) > $(FLAT_DIR)/cases/$(1).log 2>&1; test $$? -eq 1 \
	    || { cat $(FLAT_DIR)/cases/$(1).log; exit 1; }
	while read -r pattern; do grep -Eq -- "$$pattern" $(FLAT_DIR)/cases/$(1).log \
	    || { echo "$(1): no line matches $$pattern"; exit 1; }; done < tests/cases/$(1).expected
	grep '^FAIL' $(FLAT_DIR)/cases/$(1).log
endef

flat-timing-cases: $(FLAT_PARASITICS)
	mkdir -p $(FLAT_DIR)/cases
	rm -rf $(FLAT_DIR)/cases/tight
	$(call flat_env,slow) SDC=tests/cases/flat_timing_tight.sdc TIMING_MODE=func REPORTS=$(FLAT_DIR)/cases/tight \
	    $(OWN_RUN) scripts/flat_timing.tcl > $(FLAT_DIR)/cases/tight.session.log 2>&1 \
	    || { tail -n 20 $(FLAT_DIR)/cases/tight.session.log; exit 1; }
	$(call flat_case,flat_timing_tight,$(FLAT_DIR)/cases/tight)
	$(call flat_case,flat_timing_sections,tests/cases/flat_timing_sections/func-slow)

# bench on the routed netlists with the kit's cell and memory models, zero delay
POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_SIM = poppy sim -f $(POWER_DIR)/files.f --top merge_tb --top peak_power -nospecify --timescale 1ns/1ps \
    --seed 1 --threads 2 -initreg random:1 --cache $(POWER_DIR)/cache
# The workload's window is printed only at its end, so its whole run is dumped. MBIST is dumped in its first run.
POWER_DUMP_workload := +dump_from_ns=0
POWER_DUMP_mbist := +dump_bist
POWER_WINDOW_workload := workload_from_ns workload_to_ns
POWER_WINDOW_mbist := dump_from_ns dump_to_ns

$(POWER_DIR)/files.f: designs/merge_top.json tools/power.mk
	mkdir -p $(POWER_DIR)
	{ echo -DFUNCTIONAL; \
	  echo $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
	  echo $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	  echo $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v; \
	  echo $(OWN_SLICE_NETLIST) $(OWN_TOP_NETLIST); \
	  python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["files"])' $<; \
	  echo scripts/peak_power.sv; } | tr ' ' '\n' > $@

# $(1) bench run
define power_run
.PHONY: power-sim-$(1) power-$(1)
power-sim-$(1): $(POWER_DIR)/files.f
	$(POWER_SIM) +test=$(1) $(POWER_DUMP_$(1)) +dump_file=$(POWER_DIR)/$(1).vcd > $(POWER_DIR)/$(1).log 2>&1; \
	    grep -h '^FIGURE\|^BENCH' $(POWER_DIR)/$(1).log; grep -q '^BENCH PASS' $(POWER_DIR)/$(1).log

power-$(1): power-sim-$(1) own-top-parasitics
	window=($$$$(for figure in $(POWER_WINDOW_$(1)); do awk -v name=$$$$figure '$$$$1 == "FIGURE" && $$$$2 == name {print $$$$3}' \
	    $(POWER_DIR)/$(1).log | tail -n 1; done)); \
	    [ $$$${#window[@]} -eq 2 ] || { echo "no window $(POWER_WINDOW_$(1)) in $(POWER_DIR)/$(1).log"; exit 1; }; \
	    $(OWN_ENV) TIMING_MODE=func WORKLOAD=$(1) VCD=$(POWER_DIR)/$(1).vcd FROM_NS=$$$${window[0]} TO_NS=$$$${window[1]} \
	    REPORTS=$(POWER_DIR) $(OWN_RUN) scripts/peak_power.tcl > $(POWER_DIR)/$(1).power.log 2>&1 \
	    || { tail -n 20 $(POWER_DIR)/$(1).power.log; exit 1; }
	cat $(POWER_DIR)/$(1).summary.txt
endef
$(eval $(call power_run,workload))
$(eval $(call power_run,mbist))

# each cell's power in the window of a dump already made, for the grid analysis; the session writes its own
# summary beside the list, which the grid analysis holds the list to
$(POWER_DIR)/instances/%.txt: $(POWER_DIR)/%.vcd $(POWER_DIR)/%.log scripts/peak_power.tcl
	mkdir -p $(@D)
	window=($$(for figure in $(POWER_WINDOW_$*); do awk -v name=$$figure '$$1 == "FIGURE" && $$2 == name {print $$3}' \
	    $(POWER_DIR)/$*.log | tail -n 1; done)); \
	    [ $${#window[@]} -eq 2 ] || { echo "no window $(POWER_WINDOW_$*) in $(POWER_DIR)/$*.log"; exit 1; }; \
	    $(OWN_ENV) TIMING_MODE=func WORKLOAD=$* VCD=$< FROM_NS=$${window[0]} TO_NS=$${window[1]} REPORTS=$(@D) \
	    INSTANCE_POWER=$@.part $(OWN_RUN) scripts/peak_power.tcl > $(@D)/$*.power.log 2>&1 \
	    || { tail -n 20 $(@D)/$*.power.log; rm -f $@.part; exit 1; }
	mv $@.part $@
	grep '^instance power' $(@D)/$*.power.log

# the peak workload is whichever draws more
peak-power: power-workload power-mbist
	sort -k2 -g -r <(grep -H '^power_mw' $(POWER_DIR)/workload.summary.txt $(POWER_DIR)/mbist.summary.txt) \
	    | head -n 1 | sed 's|^$(POWER_DIR)/\(.*\)\.summary\.txt:power_mw|peak workload \1,|; s|$$| mW|'

# the script must fail on a dump that gives the activity of a few pins only
peak-power-cases: own-top-parasitics
	mkdir -p $(POWER_DIR)/cases
	$(OWN_ENV) TIMING_MODE=func WORKLOAD=sparse VCD=tests/cases/peak_power_sparse.vcd FROM_NS=0 TO_NS=16 \
	    REPORTS=$(POWER_DIR)/cases $(OWN_RUN) scripts/peak_power.tcl > $(POWER_DIR)/cases/sparse.log 2>&1; test $$? -eq 1
	grep -Eq -f tests/cases/peak_power_sparse.expected $(POWER_DIR)/cases/sparse.log
	grep '^FAIL' $(POWER_DIR)/cases/sparse.log
