PNR_LEVELS := merge_slice merge_top
PNR_DIR ?= build/pnr
PNR_THREADS ?= 4
PNR_RUN = PNR_HOOKS=tools/pnr_hooks.tcl laypnr -threads $(PNR_THREADS) -exit
PNR_RUN_ROUTE = PNR_HOOKS=tools/pnr_hooks.tcl laypnr -threads 8 -exit
PNR_SIDE := laypnr -threads $(PNR_THREADS) -exit
PNR_GDS := klayout -zz -r
PNR_PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -exit
PNR_CHECK := openroad -no_init -exit

merge_slice_NETLIST ?= build/synth/merge_slice/synth.v
merge_top_NETLIST ?= build/synth/merge_top/synth.v
PNR_KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
merge_slice_GDS := $(PNR_KIT_GDS)
merge_top_GDS := $(PNR_DIR)/merge_slice/final.gds $(PNR_KIT_GDS)
merge_slice_FLOW := flow/slice
merge_top_FLOW := flow/top
merge_top_VIEWS := $(addprefix $(PNR_DIR)/merge_slice/,merge_slice.lef merge_slice_slow.lib merge_slice_typ.lib merge_slice_fast.lib)
merge_top_BLOCKS := BLOCK_LEFS=$(PNR_DIR)/merge_slice/merge_slice.lef BLOCK_LIBS=$(PNR_DIR)/merge_slice/merge_slice_CORNER.lib
PNR_COMMON := flow/libraries.tcl flow/scan.tcl flow/spares.tcl tools/pnr_hooks.tcl

.PHONY: pnr check-floorplan check-floorplan-cases
pnr: $(addprefix place-,$(PNR_LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(PNR_LEVELS)) check-floorplan-cases

# $(1) level; a failed step shows the end of its log
define pnr_level
$(1)_ENV = NETLIST=$$($(1)_NETLIST) SDC=constraints/$(1).sdc RESULTS=$(PNR_DIR)/$(1) $$($(1)_BLOCKS)
$(1)_SETTINGS := $$($(1)_FLOW)/settings.tcl

.PHONY: floorplan-$(1) pdn-$(1) place-$(1) cts-$(1) route-$(1) gds-$(1) picture-$(1) check-floorplan-$(1) report-$(1)
floorplan-$(1): $(PNR_DIR)/$(1)/1_floorplan.odb
pdn-$(1): $(PNR_DIR)/$(1)/2_pdn.odb
place-$(1): $(PNR_DIR)/$(1)/3_place.odb $(PNR_DIR)/$(1)/placement.png
cts-$(1): $(PNR_DIR)/$(1)/4_cts.odb
route-$(1): $(PNR_DIR)/$(1)/5_route.odb $(PNR_DIR)/$(1)/routing.png
gds-$(1): $(PNR_DIR)/$(1)/final.gds

$(PNR_DIR)/$(1)/1_floorplan.odb: $$($(1)_NETLIST) constraints/$(1).sdc $$($(1)_FLOW)/floorplan.tcl $$($(1)_SETTINGS) $(PNR_COMMON) $$($(1)_VIEWS)
	mkdir -p $(PNR_DIR)/$(1)
	$$($(1)_ENV) $(PNR_RUN) $$($(1)_FLOW)/floorplan.tcl > $(PNR_DIR)/$(1)/1_floorplan.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/$(1)/1_floorplan.log; exit 1; }

$(PNR_DIR)/$(1)/2_pdn.odb: $(PNR_DIR)/$(1)/1_floorplan.odb $$($(1)_FLOW)/pdn.tcl $$($(1)_SETTINGS)
	$$($(1)_ENV) $(PNR_RUN) $$($(1)_FLOW)/pdn.tcl > $(PNR_DIR)/$(1)/2_pdn.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/$(1)/2_pdn.log; exit 1; }

$(PNR_DIR)/$(1)/3_place.odb: $(PNR_DIR)/$(1)/2_pdn.odb $$($(1)_FLOW)/place.tcl $$($(1)_SETTINGS) $(PNR_COMMON) $$($(1)_FLOW)/rc.tcl
	$$($(1)_ENV) $(PNR_RUN) $$($(1)_FLOW)/place.tcl > $(PNR_DIR)/$(1)/3_place.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/$(1)/3_place.log; exit 1; }
	grep -h -A4 '^wns\|^tns\|^worst slack\|^Design area\|scan chains\|^Endpoint' $(PNR_DIR)/$(1)/3_place.log | grep -v '^--\|^Endpoint\|^ *Delay\|^---'

$(PNR_DIR)/$(1)/4_cts.odb: $(PNR_DIR)/$(1)/3_place.odb $$($(1)_FLOW)/cts.tcl $$($(1)_SETTINGS) $(PNR_COMMON) $$($(1)_FLOW)/rc.tcl
	$$($(1)_ENV) $(PNR_RUN) $$($(1)_FLOW)/cts.tcl > $(PNR_DIR)/$(1)/4_cts.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/$(1)/4_cts.log; exit 1; }
	grep -h 'ahead of its\|^Design area\|^wns\|^tns\|^worst slack\|CTS-0901' $(PNR_DIR)/$(1)/4_cts.log

# detailed routing takes most of the time, so this stage gets more threads
# a route stage may time a saved step in a session of its own, as PNR_SIDE_RUN
$(PNR_DIR)/$(1)/5_route.odb $(PNR_DIR)/$(1)/final.def $(PNR_DIR)/$(1)/final.v &: $(PNR_DIR)/$(1)/4_cts.odb $$($(1)_FLOW)/route.tcl $$($(1)_SETTINGS) $(PNR_COMMON) $$($(1)_FLOW)/rc.tcl \
    $$(wildcard $$($(1)_FLOW)/port_hold.tcl)
	PNR_SIDE_RUN="$(PNR_SIDE)" $$($(1)_ENV) $(PNR_RUN_ROUTE) $$($(1)_FLOW)/route.tcl > $(PNR_DIR)/$(1)/5_route.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/$(1)/5_route.log; exit 1; }
	grep -h 'overflow\|adjusted capacity\|^Total .*%\|violations\|^Design area\|^wns\|^tns\|^worst slack' $(PNR_DIR)/$(1)/5_route.log

# the flow's last timing, one mode and corner a session, beside sign-off's
$(1)_REPORTS := $$(foreach mode,func shift,$$(foreach corner,slow fast,$(PNR_DIR)/$(1)/reports/final_$$(mode)_$$(corner).tsv))
report-$(1): $(PNR_DIR)/$(1)/timing.tsv
$(PNR_DIR)/$(1)/timing.tsv: $$($(1)_REPORTS)
	cat $$^ > $$@
	cat $$@
$(PNR_DIR)/$(1)/reports/final_%.tsv: $(PNR_DIR)/$(1)/5_route.odb flow/report.tcl flow/libraries.tcl
	TIMING_MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) SETTINGS=$$($(1)_SETTINGS) $$($(1)_ENV) \
	    $(PNR_RUN) flow/report.tcl > $(PNR_DIR)/$(1)/report_$$*.log 2>&1 || { tail -n 20 $(PNR_DIR)/$(1)/report_$$*.log; exit 1; }

$(PNR_DIR)/$(1)/final.gds: $(PNR_DIR)/$(1)/final.def scripts/merge_gds.py $$($(1)_GDS)
	DEF=$(PNR_DIR)/$(1)/final.def GDS=$$@ CELL_GDS="$$($(1)_GDS)" $$($(1)_BLOCKS) $(PNR_GDS) scripts/merge_gds.py \
	    > $(PNR_DIR)/$(1)/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/$(1)/gds.log; exit 1; }
	tail -n 3 $(PNR_DIR)/$(1)/gds.log

$(PNR_DIR)/$(1)/routing.png: $(PNR_DIR)/$(1)/final.def flow/picture.tcl
	DEF=$(PNR_DIR)/$(1)/final.def IMAGE=$$@ WIRES=1 $$($(1)_BLOCKS) $(PNR_PICTURE) flow/picture.tcl > $(PNR_DIR)/$(1)/picture_route.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/$(1)/picture_route.log; exit 1; }

$(PNR_DIR)/$(1)/placement.png: $(PNR_DIR)/$(1)/3_place.odb flow/picture.tcl
	DEF=$(PNR_DIR)/$(1)/3_place.def IMAGE=$$@ $$($(1)_BLOCKS) $(PNR_PICTURE) flow/picture.tcl > $(PNR_DIR)/$(1)/picture.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/$(1)/picture.log; exit 1; }

check-floorplan-$(1): $(PNR_DIR)/$(1)/3_place.odb scripts/check_floorplan.tcl
	DEF=$(PNR_DIR)/$(1)/3_place.def SETTINGS=$$($(1)_SETTINGS) $$($(1)_BLOCKS) $(PNR_CHECK) scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/$(1)/check_floorplan.log 2>&1; status=$$$$?; \
	    grep '^pass\|^FAIL\|^      \|^check_floorplan' $(PNR_DIR)/$(1)/check_floorplan.log; exit $$$$status
endef

$(eval $(call pnr_level,merge_slice))
$(eval $(call pnr_level,merge_top))

# the routed slice as the top sees it: an abstract and one timing view a corner, each written in a session of its
# own from that corner's parasitics, which are extracted from the routed DEF as sign-off extracts them
PNR_EXTRACT := openroad -no_init -threads 1 -exit
PNR_EXTRACT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
PNR_KIT_LEFS := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef)
.PHONY: views-merge_slice
views-merge_slice: $(merge_top_VIEWS)
$(PNR_DIR)/merge_slice/corner_%.spef: $(PNR_DIR)/merge_slice/final.def scripts/corner_parasitics.tcl
	LEFS="$(PNR_KIT_LEFS)" DEF=$< CORNER=$* EXTRACT_RULES=$(PNR_EXTRACT_RULES) SPEF=$@.part \
	    $(PNR_EXTRACT) scripts/corner_parasitics.tcl > $(PNR_DIR)/merge_slice/corner_$*.log 2>&1 \
	    || { rm -f $@.part; tail -n 20 $(PNR_DIR)/merge_slice/corner_$*.log; exit 1; }
	mv $@.part $@
$(PNR_DIR)/merge_slice/merge_slice.lef $(PNR_DIR)/merge_slice/merge_slice_slow.lib &: $(PNR_DIR)/merge_slice/5_route.odb \
    $(PNR_DIR)/merge_slice/corner_slow.spef flow/slice/views.tcl
	CORNER=slow VIEW_SPEF=$(PNR_DIR)/merge_slice/corner_slow.spef $(merge_slice_ENV) $(PNR_RUN) flow/slice/views.tcl \
	    > $(PNR_DIR)/merge_slice/views_slow.log 2>&1 || { tail -n 20 $(PNR_DIR)/merge_slice/views_slow.log; exit 1; }
$(PNR_DIR)/merge_slice/merge_slice_typ.lib $(PNR_DIR)/merge_slice/merge_slice_fast.lib: $(PNR_DIR)/merge_slice/merge_slice_%.lib: \
    $(PNR_DIR)/merge_slice/5_route.odb $(PNR_DIR)/merge_slice/corner_%.spef flow/slice/views.tcl
	CORNER=$* VIEW_SPEF=$(PNR_DIR)/merge_slice/corner_$*.spef $(merge_slice_ENV) $(PNR_RUN) flow/slice/views.tcl \
	    > $(PNR_DIR)/merge_slice/views_$*.log 2>&1 || { tail -n 20 $(PNR_DIR)/merge_slice/views_$*.log; exit 1; }

# the check must fail on each fault that its bad input holds
check-floorplan-cases: scripts/check_floorplan.tcl tests/cases/floorplan_bad.def tests/cases/floorplan_bad.expected \
    tests/cases/floorplan_bad_top.def tests/cases/floorplan_bad_top.expected
	mkdir -p $(PNR_DIR)/cases
	DEF=tests/cases/floorplan_bad.def SETTINGS=flow/slice/settings.tcl $(PNR_CHECK) scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/cases/floorplan_bad.log 2>&1; test $$? -eq 1
	grep '^FAIL' $(PNR_DIR)/cases/floorplan_bad.log | awk '{print $$2}' > $(PNR_DIR)/cases/floorplan_bad.failed
	diff tests/cases/floorplan_bad.expected $(PNR_DIR)/cases/floorplan_bad.failed
	DEF=tests/cases/floorplan_bad_top.def SETTINGS=flow/top/settings.tcl $(PNR_CHECK) scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/cases/floorplan_bad_top.log 2>&1; test $$? -eq 1
	grep '^FAIL' $(PNR_DIR)/cases/floorplan_bad_top.log | awk '{print $$2}' > $(PNR_DIR)/cases/floorplan_bad_top.failed
	diff tests/cases/floorplan_bad_top.expected $(PNR_DIR)/cases/floorplan_bad_top.failed

# routing margin of the top: its placed database with the clock trees, globally routed with each signal layer's
# usable capacity 10% below the flow's; the case halves it and must fail
.PHONY: routing-margin routing-margin-case
routing-margin: $(PNR_DIR)/merge_top/4_cts.odb flow/top/margin.tcl
	mkdir -p $(PNR_DIR)/merge_top/reports
	MARGIN_REPORT=$(PNR_DIR)/merge_top/reports/margin_congestion.rpt $(merge_top_ENV) $(PNR_RUN) flow/top/margin.tcl \
	    > $(PNR_DIR)/merge_top/margin.log 2>&1; status=$$?; grep '^routing margin\|margin is not met' $(PNR_DIR)/merge_top/margin.log; \
	    exit $$status
routing-margin-case: $(PNR_DIR)/merge_top/4_cts.odb flow/top/margin.tcl tests/cases/routing_margin_tight.tcl \
    tests/cases/routing_margin_tight.expected
	mkdir -p $(PNR_DIR)/cases
	MARGIN_CASE=tests/cases/routing_margin_tight.tcl MARGIN_REPORT=$(PNR_DIR)/cases/margin_congestion.rpt \
	    $(merge_top_ENV) $(PNR_RUN) flow/top/margin.tcl > $(PNR_DIR)/cases/routing_margin_tight.log 2>&1; test $$? -ne 0
	grep -q -f tests/cases/routing_margin_tight.expected $(PNR_DIR)/cases/routing_margin_tight.log
	grep '^routing margin' $(PNR_DIR)/cases/routing_margin_tight.log
