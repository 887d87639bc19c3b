CHECKS_DIR ?= build/checks
CHECKS_PNR ?= build/pnr
CHECKS_PYTHON ?= python3
CHECKS_OPENROAD ?= openroad -no_init -exit
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_TECH_LEF := $(CHECKS_PLATFORM)/lef/sg13g2_tech.lef
CHECKS_KIT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CHECKS_KIT_LEFS := $(CHECKS_TECH_LEF) $(CHECKS_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(CHECKS_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# the databases under check
CHECK_SLICE_DEF ?= $(CHECKS_PNR)/merge_slice/final.def
CHECK_SLICE_NETLIST ?= $(CHECKS_PNR)/merge_slice/final.v
CHECK_SLICE_SPEF ?= $(CHECKS_PNR)/merge_slice/final_CORNER.spef
CHECK_SLICE_GDS ?= $(CHECKS_PNR)/merge_slice/final.gds
CHECK_SLICE_LEF ?= $(CHECKS_PNR)/merge_slice/merge_slice.lef
CHECK_SLICE_LIB ?= $(CHECKS_PNR)/merge_slice/merge_slice_CORNER.lib
CHECK_TOP_DEF ?= $(CHECKS_PNR)/merge_top/final.def
CHECK_TOP_NETLIST ?= $(CHECKS_PNR)/merge_top/final.v
CHECK_TOP_SPEF ?= $(CHECKS_PNR)/merge_top/final_CORNER.spef
CHECK_TOP_GDS ?= $(CHECKS_PNR)/merge_top/final.gds
CHECK_HAZARD_LOG ?= build/signoff/merge_top-bench/bench/run.test=hazard.log

# peak power in watts, until the summaries of the peak-power runs replace the estimate
CHECK_PEAK_POWER_W ?= 0.25
CHECK_PEAK_POWER_ORIGIN ?= the specification's estimate, above the MBIST run's measured peak (make peak-power)
CHECK_PEAK_POWER_RUNS ?=

OWN_CHECKS := ir-drop current-density tm2-spacing clock-slew clock-tree bist-read utilization spares latency-figures \
    layer-rc
.PHONY: check-antenna-strict check-antenna-strict-case own-checks own-checks-cases $(addprefix check-,$(OWN_CHECKS)) $(addsuffix -case,$(addprefix check-,$(OWN_CHECKS)))
own-checks: $(addprefix check-,$(OWN_CHECKS))
own-checks-cases: $(addsuffix -case,$(addprefix check-,$(OWN_CHECKS)))
.PHONY: own-check-names
own-check-names:
	@echo $(OWN_CHECKS)

# static power grid analysis of both levels, shared by the drop and current density checks
CHECKS_GRID_LAYOUTS = --slice-def $(CHECK_SLICE_DEF) --slice-netlist $(CHECK_SLICE_NETLIST) --slice-lef $(CHECK_SLICE_LEF) \
    --top-def $(CHECK_TOP_DEF) --top-netlist $(CHECK_TOP_NETLIST) --lefs $(CHECKS_KIT_LEFS)
.PHONY: checks-power-grid
checks-power-grid:
	$(CHECKS_PYTHON) scripts/ir_drop.py analyse --out $(CHECKS_DIR)/power_grid --peak-w $(CHECK_PEAK_POWER_W) \
	    --peak-origin "$(CHECK_PEAK_POWER_ORIGIN)" $(if $(CHECK_PEAK_POWER_RUNS),--peak-from $(CHECK_PEAK_POWER_RUNS)) \
	    $(CHECKS_GRID_LAYOUTS) --openroad "$(CHECKS_OPENROAD)"

# the grid at the specification's estimate and at the measured peak, spread by cell class or by instance from the
# peak run's activity, for the integration notes
GRID_DIR ?= $(CHECKS_DIR)/grid_peak
GRID_POWER_RUNS ?= $(POWER_DIR)/workload.summary.txt $(POWER_DIR)/mbist.summary.txt
GRID_ACTIVITY ?= mbist
GRID_OPENROAD ?= openroad -no_init -threads 1 -exit
GRID_ANALYSES := estimate measured activity
GRID_PICTURE ?= doc/pictures/merge_top_ir.png
grid_peak_estimate := --peak-w $(CHECK_PEAK_POWER_W) --peak-origin "the specification's estimate"
grid_peak_measured = --peak-from $(GRID_POWER_RUNS)
grid_peak_activity = --peak-from $(GRID_POWER_RUNS) --instance-power $(POWER_DIR)/instances/$(GRID_ACTIVITY).txt
.PHONY: $(addprefix grid-analysis-,$(GRID_ANALYSES))
$(addprefix grid-analysis-,$(GRID_ANALYSES)): grid-analysis-%:
	$(CHECKS_PYTHON) scripts/ir_drop.py analyse --out $(GRID_DIR)/$* $(grid_peak_$*) $(CHECKS_GRID_LAYOUTS) \
	    --openroad "$(GRID_OPENROAD)"
grid-analysis-activity: $(POWER_DIR)/instances/$(GRID_ACTIVITY).txt

# drops, tap currents and the worst current density of every analysis as one table; the analyses take two
# threads each, so they run one at a time
.PHONY: grid-report grid-picture
.NOTPARALLEL: grid-report
grid-report: $(addprefix grid-analysis-,$(GRID_ANALYSES))
	$(CHECKS_PYTHON) scripts/grid_report.py --analyses $(foreach name,$(GRID_ANALYSES),$(name)=$(GRID_DIR)/$(name)) \
	    --tech-lef $(CHECKS_TECH_LEF) --out $(GRID_DIR)/report.rst

# the drop map of the analysis at the measured peak, by instance, as grid-report left it
grid-picture:
	ANALYSIS=$(GRID_DIR)/activity IMAGE=$(GRID_PICTURE) WIDTH=1200 klayout -zz -r scripts/ir_map.py

check-ir-drop: checks-power-grid
	$(CHECKS_PYTHON) scripts/ir_drop.py judge --out $(CHECKS_DIR)/power_grid

check-current-density: checks-power-grid
	$(CHECKS_PYTHON) scripts/current_density.py --analysis $(CHECKS_DIR)/power_grid --tech-lef $(CHECKS_TECH_LEF)

# TopMetal2 spacing on the GDS of each level, or on its DEF while the GDS is not written
check-tm2-spacing:
	$(CHECKS_PYTHON) scripts/tm2_spacing.py $(or $(wildcard $(CHECK_TOP_GDS)),$(CHECK_TOP_DEF)) $(or $(wildcard $(CHECK_SLICE_GDS)),$(CHECK_SLICE_DEF)) \
	    --lefs $(CHECKS_KIT_LEFS)

# clock trees: one timing session for each level, mode and corner
CHECKS_CORNER_LIBS = $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_$(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C).lib \
    $(CHECKS_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m55C).lib
# a top routed without parasitics of its own gets them extracted here
CHECKS_TOP_PARASITICS := $(or $(and $(wildcard $(subst CORNER,slow,$(CHECK_TOP_SPEF))),$(CHECK_TOP_SPEF)),$(CHECKS_DIR)/clocks/merge_top/extracted.spef)
checks_slice_env = LEFS="$(CHECKS_KIT_LEFS)" DEF=$(CHECK_SLICE_DEF) SPEF=$(subst CORNER,$(2),$(CHECK_SLICE_SPEF)) SDC=constraints/merge_slice.sdc \
    LIBS="$(call CHECKS_CORNER_LIBS,$(2))"
checks_top_env = LEFS="$(CHECKS_KIT_LEFS) $(CHECK_SLICE_LEF)" DEF=$(CHECK_TOP_DEF) SPEF=$(subst CORNER,$(2),$(CHECKS_TOP_PARASITICS)) SDC=constraints/merge_top.sdc \
    LIBS="$(call CHECKS_CORNER_LIBS,$(2)) $(subst CORNER,$(2),$(CHECK_SLICE_LIB))"

# extracted again only when the layout is newer; the layout's own make rule is left alone, so a check never
# starts a routing run
.PHONY: checks-top-parasitics
checks-top-parasitics:
	mkdir -p $(CHECKS_DIR)/clocks/merge_top
	[ $(CHECKS_TOP_PARASITICS) -nt $(CHECK_TOP_DEF) ] || { LEFS="$(CHECKS_KIT_LEFS) $(CHECK_SLICE_LEF)" DEF=$(CHECK_TOP_DEF) SPEF=$(CHECKS_TOP_PARASITICS) \
	    EXTRACT_RULES=$(CHECKS_KIT_RULES) $(CHECKS_OPENROAD) scripts/clock_tree.tcl \
	    > $(CHECKS_DIR)/clocks/merge_top/extract.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/clocks/merge_top/extract.log; exit 1; }; }

# $(1) level, $(2) mode, $(3) corner
define checks_clock_session
.PHONY: checks-clocks-$(1)-$(2)-$(3)
checks-clocks-$(1)-$(2)-$(3): $(if $(and $(filter merge_top,$(1)),$(filter $(CHECKS_DIR)/%,$(CHECKS_TOP_PARASITICS))),checks-top-parasitics)
	mkdir -p $(CHECKS_DIR)/clocks/$(1)
	$(call checks_$(if $(filter merge_top,$(1)),top,slice)_env,$(2),$(3)) TIMING_MODE=$(2) OUT=$(CHECKS_DIR)/clocks/$(1)/$(2)_$(3) \
	    $(CHECKS_OPENROAD) scripts/clock_tree.tcl > $(CHECKS_DIR)/clocks/$(1)/$(2)_$(3).log 2>&1 \
	    || { tail -n 20 $(CHECKS_DIR)/clocks/$(1)/$(2)_$(3).log; exit 1; }
CHECKS_CLOCK_SESSIONS += checks-clocks-$(1)-$(2)-$(3)
endef
$(foreach level,merge_slice merge_top,$(foreach mode,func shift,$(foreach corner,slow fast,\
    $(eval $(call checks_clock_session,$(level),$(mode),$(corner))))))

check-clock-slew: $(CHECKS_CLOCK_SESSIONS)
	$(CHECKS_PYTHON) scripts/clock_slew.py --sessions $(CHECKS_DIR)/clocks

check-clock-tree: $(filter %-func-slow %-func-fast,$(CHECKS_CLOCK_SESSIONS))
	$(CHECKS_PYTHON) scripts/clock_tree.py --sessions $(CHECKS_DIR)/clocks

# a March read launches A_DOUT from A_BIST_CLK, which the kit's Liberty does not time: the slice's read paths from
# A_CLK are moved by the arrival of A_BIST_CLK against A_CLK, at both corners
check-bist-read: checks-clocks-merge_slice-func-slow checks-clocks-merge_slice-func-fast
	$(CHECKS_PYTHON) scripts/bist_read.py --sessions $(CHECKS_DIR)/clocks

# the flow's wire figures against each routed level's own nominal extraction
CHECKS_RC_CELLS := $(CHECKS_PLATFORM)/lef/sg13g2_stdcell.lef $(CHECKS_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
check-layer-rc:
	$(CHECKS_PYTHON) scripts/layer_rc.py --verify flow/slice/rc.tcl --cells $(CHECKS_RC_CELLS) \
	    --design $(CHECK_SLICE_DEF) $(CHECKS_PNR)/merge_slice/final.spef
	$(CHECKS_PYTHON) scripts/layer_rc.py --verify flow/top/rc.tcl --cells $(CHECKS_RC_CELLS) $(CHECK_SLICE_LEF) \
	    --design $(CHECK_TOP_DEF) $(CHECKS_PNR)/merge_top/final.spef

check-utilization:
	$(CHECKS_PYTHON) scripts/utilization.py --slice-def $(CHECK_SLICE_DEF) --top-def $(CHECK_TOP_DEF) \
	    --lefs $(CHECKS_KIT_LEFS) $(CHECK_SLICE_LEF)

# spare cells of both routed levels against the plan in each level's settings
check-spares:
	mkdir -p $(CHECKS_DIR)
	DEF=$(CHECK_SLICE_DEF) SETTINGS=flow/slice/settings.tcl $(CHECKS_OPENROAD) scripts/check_spares.tcl \
	    > $(CHECKS_DIR)/spares_slice.log 2>&1; status=$$?; grep '^pass\|^FAIL\|^      \|^spares\|^check_spares' $(CHECKS_DIR)/spares_slice.log; \
	    DEF=$(CHECK_TOP_DEF) SETTINGS=flow/top/settings.tcl BLOCK_LEFS=$(CHECK_SLICE_LEF) $(CHECKS_OPENROAD) scripts/check_spares.tcl \
	    > $(CHECKS_DIR)/spares_top.log 2>&1; top=$$?; grep '^pass\|^FAIL\|^      \|^spares\|^check_spares' $(CHECKS_DIR)/spares_top.log; \
	    test $$status -eq 0 -a $$top -eq 0

# antennas of the top's GDS with the slices merged in, by the kit's deck made stricter across the slices' edges;
# a run takes about 12 minutes on one core
check-antenna-strict:
	$(CHECKS_PYTHON) scripts/antenna_strict.py $(CHECK_TOP_GDS) --top-cell merge_top --out $(CHECKS_DIR)/antenna

CHECK_HAZARD_RTL := rtl/common/clock_gate.sv tb/cells/sg13g2_slgcp_1.sv rtl/top/hazard_table.sv
check-latency-figures:
	$(CHECKS_PYTHON) scripts/latency_figures.py --hazard-log "$(CHECK_HAZARD_LOG)" \
	    --rtl $(CHECK_HAZARD_RTL) --out $(CHECKS_DIR)/latency

# the top's own cells by origin and by region, from the stage layouts of one run; CELL_AREA_DIR points at another
# run's folder
CELL_AREA_DIR ?= $(CHECKS_PNR)/merge_top
CELL_AREA_NETLIST ?= build/synth/merge_top/synth.v
CELL_AREA_LEFS = $(CHECKS_PLATFORM)/lef/sg13g2_stdcell.lef $(CHECK_SLICE_LEF)
.PHONY: cell-area check-cell-area-case
cell-area:
	$(CHECKS_PYTHON) scripts/cell_area.py --layout $(CELL_AREA_DIR) --netlist $(CELL_AREA_NETLIST) \
	    --lefs $(CELL_AREA_LEFS) --out $(CELL_AREA_DIR)/cell_area.tsv

# each check must fail on its bad input, with the failures that its .expected file lists
CHECKS_CASES := $(CHECKS_DIR)/cases
# $(1) case name, $(2) command
define checks_expect_failure
	mkdir -p $(CHECKS_CASES)
	$(2) > $(CHECKS_CASES)/$(1).log 2>&1; test $$? -eq 1 || { cat $(CHECKS_CASES)/$(1).log; exit 1; }
	while read -r pattern; do grep -Eq -- "$$pattern" $(CHECKS_CASES)/$(1).log || { echo "$(1): no line matches $$pattern"; exit 1; }; \
	    done < tests/cases/$(1).expected
	tail -n 1 $(CHECKS_CASES)/$(1).log
endef

check-ir-drop-case:
	$(call checks_expect_failure,ir_drop_over,$(CHECKS_PYTHON) scripts/ir_drop.py judge --out tests/cases/ir_drop_over)

# a list of instance power that does not sum to the peak it is said to come from, and an analysis whose taps
# carry less than its cells draw
.PHONY: grid-report-case
own-checks-cases: grid-report-case
grid-report-case:
	$(call checks_expect_failure,ir_drop_instance_sum,$(CHECKS_PYTHON) scripts/ir_drop.py analyse \
	    --out $(CHECKS_CASES)/ir_drop_instance_sum --peak-from tests/cases/ir_drop_instance_sum/mbist.summary.txt \
	    --instance-power tests/cases/ir_drop_instance_sum/instances.txt $(CHECKS_GRID_LAYOUTS))
	$(call checks_expect_failure,grid_report_bad,$(CHECKS_PYTHON) scripts/grid_report.py \
	    --analyses bad=tests/cases/grid_report_bad --tech-lef $(CHECKS_TECH_LEF) --out $(CHECKS_CASES)/grid_report_bad.rst)

check-current-density-case:
	$(call checks_expect_failure,current_density_narrow,$(CHECKS_PYTHON) scripts/current_density.py \
	    --analysis tests/cases/current_density_narrow --tech-lef $(CHECKS_TECH_LEF))

check-tm2-spacing-case:
	$(call checks_expect_failure,tm2_spacing_bad,$(CHECKS_PYTHON) scripts/tm2_spacing.py tests/cases/tm2_spacing_bad.def \
	    --lefs $(CHECKS_TECH_LEF))

# the slice's own tree under an SDC that limits the slew on its clock paths
check-clock-slew-case:
	mkdir -p $(CHECKS_CASES)/clock_slew_limit/merge_slice
	$(call checks_slice_env,func,slow) SDC=tests/cases/clock_slew_limit.sdc TIMING_MODE=func \
	    OUT=$(CHECKS_CASES)/clock_slew_limit/merge_slice/func_slow $(CHECKS_OPENROAD) scripts/clock_tree.tcl \
	    > $(CHECKS_CASES)/clock_slew_limit/session.log 2>&1 || { tail -n 20 $(CHECKS_CASES)/clock_slew_limit/session.log; exit 1; }
	$(call checks_expect_failure,clock_slew_limit,$(CHECKS_PYTHON) scripts/clock_slew.py \
	    --sessions $(CHECKS_CASES)/clock_slew_limit --levels merge_slice --modes func --corners slow)

check-clock-tree-case:
	$(call checks_expect_failure,clock_tree_late_macro,$(CHECKS_PYTHON) scripts/clock_tree.py \
	    --sessions tests/cases/clock_tree_late_macro --corners slow)

check-bist-read-case:
	$(call checks_expect_failure,bist_read_late,$(CHECKS_PYTHON) scripts/bist_read.py --sessions tests/cases/bist_read_late)

check-utilization-case:
	$(call checks_expect_failure,utilization_bad,$(CHECKS_PYTHON) scripts/utilization.py \
	    --slice-def tests/cases/utilization_bad_slice.def --top-def tests/cases/utilization_bad_top.def \
	    --lefs $(CHECKS_KIT_LEFS) $(CHECK_SLICE_LEF))

# figures with every layer's capacitance a fifth high, on the routed slice
check-layer-rc-case:
	$(call checks_expect_failure,layer_rc_high,$(CHECKS_PYTHON) scripts/layer_rc.py --verify tests/cases/layer_rc_high.tcl \
	    --cells $(CHECKS_RC_CELLS) --design $(CHECK_SLICE_DEF) $(CHECKS_PNR)/merge_slice/final.spef)

# one group of the slice with a fault of each kind, and too few groups
check-spares-case:
	$(call checks_expect_failure,spares_bad,env DEF=tests/cases/spares_bad.def SETTINGS=flow/slice/settings.tcl \
	    $(CHECKS_OPENROAD) scripts/check_spares.tcl)

# the routed top without its antenna diodes; the slice's router mends its own antennas by changing layer and
# places no diode
check-antenna-strict-case:
	$(call checks_expect_failure,antenna_strict_no_diodes,$(CHECKS_PYTHON) scripts/antenna_strict.py $(CHECK_TOP_GDS) \
	    --top-cell merge_top --remove-cell sg13g2_antennanp --out $(CHECKS_CASES)/antenna_strict_no_diodes)

check-latency-figures-case:
	$(call checks_expect_failure,latency_figures_bad,$(CHECKS_PYTHON) scripts/latency_figures.py \
	    --hazard-log tests/cases/latency_figures_bad.log \
	    --rtl rtl/common/clock_gate.sv tb/cells/sg13g2_slgcp_1.sv tests/cases/latency_figures_two_stage.sv \
	    --out $(CHECKS_CASES)/latency_figures_bad)

# a master that no LEF gives, a cell over a slice and a cell of no known origin
check-cell-area-case:
	$(call checks_expect_failure,cell_area_bad,$(CHECKS_PYTHON) scripts/cell_area.py --layout tests/cases/cell_area_bad \
	    --netlist tests/cases/cell_area_bad/synth.v --lefs $(CHECKS_PLATFORM)/lef/sg13g2_stdcell.lef \
	    tests/cases/cell_area_bad/merge_slice.lef --out $(CHECKS_CASES)/cell_area_bad.tsv)

# gcell capacity and usage of the top's global routes, before and after their repair, and of its routed wires,
# with pictures of the strip north of the slices
GCELL_DIR ?= $(CHECKS_PNR)/merge_top
GCELL_OUT ?= $(GCELL_DIR)/gcell_usage
gcell_usage = $(CHECKS_PYTHON) scripts/gcell_usage.py --tech-lef $(CHECKS_TECH_LEF) --settings flow/top/settings.tcl
.PHONY: gcell-usage check-gcell-usage-case
gcell-usage:
	$(gcell_usage) --first-guide $(GCELL_DIR)/5_1_first.guide --repaired-guide $(GCELL_DIR)/5_1_repaired.guide \
	    --placed-def $(GCELL_DIR)/4_cts.def --routed-def $(GCELL_DIR)/final.def --block-lef $(CHECK_SLICE_LEF) --out $(GCELL_OUT)

# a guide line that can't be read, a guide and a wire on layers that the technology lacks, a net that the layout
# lacks, and a signal layer without tracks
check-gcell-usage-case:
	$(call checks_expect_failure,gcell_usage_bad,$(gcell_usage) --first-guide tests/cases/gcell_usage_bad/top.guide \
	    --repaired-guide tests/cases/gcell_usage_bad/top.guide --placed-def tests/cases/gcell_usage_bad/top.def \
	    --routed-def tests/cases/gcell_usage_bad/top.def --block-lef tests/cases/gcell_usage_bad/block.lef \
	    --out $(CHECKS_CASES)/gcell_usage_bad)
