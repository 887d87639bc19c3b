# This file is read ahead of pnr.mk, so its targets and prerequisites name none of that file's variables.
HANDOFF_DIR ?= build/handoff
HANDOFF_FROM ?= $(or $(PNR_DIR),build/pnr)
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
HANDOFF_RUN = laypnr -threads $(HANDOFF_THREADS) -exit
HANDOFF_EXTRACT := openroad -no_init -threads 1 -exit
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_KIT_LEFS := $(addprefix $(HANDOFF_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef)
HANDOFF_CORNERS := slow typ fast
HANDOFF_SLICE := $(HANDOFF_FROM)/merge_slice
HANDOFF_SLICE_VIEWS := $(HANDOFF_SLICE)/merge_slice.lef $(addprefix $(HANDOFF_SLICE)/merge_slice_,$(addsuffix .lib,$(HANDOFF_CORNERS)))
HANDOFF_LEFS_merge_slice := $(HANDOFF_KIT_LEFS)
HANDOFF_LEFS_merge_top := $(HANDOFF_KIT_LEFS) $(HANDOFF_SLICE)/merge_slice.lef
HANDOFF_BLOCKS_merge_top := BLOCK_LEFS=$(HANDOFF_SLICE)/merge_slice.lef BLOCK_LIBS=$(HANDOFF_SLICE)/merge_slice_CORNER.lib
HANDOFF_INPUTS_merge_top := $(HANDOFF_SLICE_VIEWS)

# stage:file of every view, for the manifest
HANDOFF_VIEWS :=

.PHONY: handoff handoff-case

# $(1) level; a failed session shows the end of its log
define handoff_level
HANDOFF_$(1) := $(HANDOFF_DIR)/$(1)/$(1)
HANDOFF_ROUTED_$(1) := $(HANDOFF_FROM)/$(1)
HANDOFF_LOG_$(1) := $(HANDOFF_WORK)/$(1)

.PHONY: handoff-parasitics-$(1) handoff-sdc-$(1) handoff-netlist-$(1)
handoff-parasitics-$(1): $$(addprefix $$(HANDOFF_$(1))_,$$(addsuffix .spef,$(HANDOFF_CORNERS)))
handoff-sdc-$(1): $$(HANDOFF_$(1))_func.sdc $$(HANDOFF_$(1))_shift.sdc
handoff-netlist-$(1): $$(HANDOFF_$(1))_lvs.v

# layout and netlist as routed
$$(HANDOFF_$(1)).gds: $$(HANDOFF_ROUTED_$(1))/final.gds
	mkdir -p $$(@D)
	cp $$< $$@
$$(HANDOFF_$(1)).v: $$(HANDOFF_ROUTED_$(1))/final.v
	mkdir -p $$(@D)
	cp $$< $$@

# parasitics at each corner, by the platform's rules as sign-off extracts them
$$(addprefix $$(HANDOFF_$(1))_,$$(addsuffix .spef,$(HANDOFF_CORNERS))): $$(HANDOFF_$(1))_%.spef: \
    $$(HANDOFF_ROUTED_$(1))/final.def $$(HANDOFF_LEFS_$(1)) scripts/corner_parasitics.tcl
	mkdir -p $$(@D) $$(HANDOFF_LOG_$(1))
	LEFS="$$(HANDOFF_LEFS_$(1))" DEF=$$(HANDOFF_ROUTED_$(1))/final.def CORNER=$$* EXTRACT_RULES=$(HANDOFF_PLATFORM)/rcx_patterns.rules \
	    SPEF=$$@ $(HANDOFF_EXTRACT) scripts/corner_parasitics.tcl > $$(HANDOFF_LOG_$(1))/parasitics_$$*.log 2>&1 \
	    || { rm -f $$@; tail -n 20 $$(HANDOFF_LOG_$(1))/parasitics_$$*.log; exit 1; }

# constraints of each mode written out from the routed database at the slow corner, and in the function session
# the netlist for LVS
HANDOFF_MODE_INPUTS_$(1) := $$(HANDOFF_ROUTED_$(1))/5_route.odb constraints/$(1).sdc flow/handoff.tcl flow/libraries.tcl \
    $$(HANDOFF_$(1))_slow.spef $$(HANDOFF_INPUTS_$(1))
HANDOFF_MODE_ENV_$(1) = CORNER=slow RESULTS=$$(HANDOFF_ROUTED_$(1)) SDC=constraints/$(1).sdc SPEF=$$(HANDOFF_$(1))_slow.spef \
    $$(HANDOFF_BLOCKS_$(1))
$$(HANDOFF_$(1))_func.sdc $$(HANDOFF_$(1))_lvs.v &: $$(HANDOFF_MODE_INPUTS_$(1))
	mkdir -p $$(HANDOFF_LOG_$(1))
	$$(HANDOFF_MODE_ENV_$(1)) TIMING_MODE=func CONSTRAINTS=$$(HANDOFF_$(1))_func.sdc SUPPLY_NETLIST=$$(HANDOFF_$(1))_lvs.v \
	    $$(HANDOFF_RUN) flow/handoff.tcl > $$(HANDOFF_LOG_$(1))/func.log 2>&1 \
	    || { rm -f $$(HANDOFF_$(1))_func.sdc $$(HANDOFF_$(1))_lvs.v; tail -n 20 $$(HANDOFF_LOG_$(1))/func.log; exit 1; }
$$(HANDOFF_$(1))_shift.sdc: $$(HANDOFF_MODE_INPUTS_$(1))
	mkdir -p $$(HANDOFF_LOG_$(1))
	$$(HANDOFF_MODE_ENV_$(1)) TIMING_MODE=shift CONSTRAINTS=$$@ \
	    $$(HANDOFF_RUN) flow/handoff.tcl > $$(HANDOFF_LOG_$(1))/shift.log 2>&1 \
	    || { rm -f $$@; tail -n 20 $$(HANDOFF_LOG_$(1))/shift.log; exit 1; }

HANDOFF_VIEWS += gds-$(1):$$(HANDOFF_$(1)).gds route-$(1):$$(HANDOFF_$(1)).v handoff-netlist-$(1):$$(HANDOFF_$(1))_lvs.v \
    $$(addprefix handoff-parasitics-$(1):$$(HANDOFF_$(1))_,$$(addsuffix .spef,$(HANDOFF_CORNERS))) \
    handoff-sdc-$(1):$$(HANDOFF_$(1))_func.sdc handoff-sdc-$(1):$$(HANDOFF_$(1))_shift.sdc
endef
$(eval $(call handoff_level,merge_slice))
$(eval $(call handoff_level,merge_top))

# the slice's abstract as the top was built with it, and its timing views as the top was built with them, with the
# die's area and the slice's leakage at each corner added
$(HANDOFF_DIR)/merge_slice/merge_slice.lef: $(HANDOFF_SLICE)/merge_slice.lef
	mkdir -p $(@D)
	cp $< $@
HANDOFF_SLICE_MODELS := $(addprefix $(HANDOFF_DIR)/merge_slice/merge_slice_,$(addsuffix .lib,$(HANDOFF_CORNERS)))
$(HANDOFF_SLICE_MODELS): $(HANDOFF_DIR)/merge_slice/merge_slice_%.lib: $(HANDOFF_SLICE)/merge_slice_%.lib \
    $(HANDOFF_SLICE)/5_route.odb flow/slice/liberty_power.tcl flow/liberty_power.tcl flow/slice/settings.tcl flow/libraries.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)/merge_slice
	CORNER=$* RESULTS=$(HANDOFF_SLICE) LIB_SOURCE=$< LIB_TARGET=$@ $(HANDOFF_RUN) flow/slice/liberty_power.tcl \
	    > $(HANDOFF_WORK)/merge_slice/liberty_$*.log 2>&1 || { rm -f $@; tail -n 20 $(HANDOFF_WORK)/merge_slice/liberty_$*.log; exit 1; }
.PHONY: handoff-models-merge_slice
handoff-models-merge_slice: $(HANDOFF_SLICE_MODELS)
HANDOFF_VIEWS += views-merge_slice:$(HANDOFF_DIR)/merge_slice/merge_slice.lef \
    $(addprefix handoff-models-merge_slice:,$(HANDOFF_SLICE_MODELS))

# the top's abstract, and its timing models one corner a session, at that corner's parasitics with the slices'
# views of the same corner
HANDOFF_TOP_VIEW_INPUTS := $(HANDOFF_FROM)/merge_top/5_route.odb constraints/merge_top.sdc flow/top/views.tcl \
    flow/top/settings.tcl flow/libraries.tcl flow/liberty_power.tcl $(HANDOFF_SLICE)/merge_slice.lef $(HANDOFF_SLICE_MODELS)
HANDOFF_TOP_VIEW_ENV = RESULTS=$(HANDOFF_FROM)/merge_top SDC=constraints/merge_top.sdc OUT=$(HANDOFF_DIR)/merge_top \
    WORK=$(HANDOFF_WORK)/merge_top BLOCK_LEFS=$(HANDOFF_SLICE)/merge_slice.lef \
    BLOCK_LIBS=$(HANDOFF_DIR)/merge_slice/merge_slice_CORNER.lib
.PHONY: handoff-views-merge_top
handoff-views-merge_top: $(HANDOFF_DIR)/merge_top/merge_top.lef $(addprefix $(HANDOFF_DIR)/merge_top/merge_top_,$(addsuffix .lib,$(HANDOFF_CORNERS)))
$(HANDOFF_DIR)/merge_top/merge_top.lef $(HANDOFF_DIR)/merge_top/merge_top_slow.lib &: $(HANDOFF_DIR)/merge_top/merge_top_slow.spef \
    $(HANDOFF_TOP_VIEW_INPUTS)
	mkdir -p $(HANDOFF_WORK)/merge_top
	CORNER=slow SPEF=$(HANDOFF_DIR)/merge_top/merge_top_slow.spef $(HANDOFF_TOP_VIEW_ENV) \
	    $(HANDOFF_RUN) flow/top/views.tcl > $(HANDOFF_WORK)/merge_top/views_slow.log 2>&1 \
	    || { rm -f $(HANDOFF_DIR)/merge_top/merge_top.lef $(HANDOFF_DIR)/merge_top/merge_top_slow.lib; \
	        tail -n 20 $(HANDOFF_WORK)/merge_top/views_slow.log; exit 1; }
$(HANDOFF_DIR)/merge_top/merge_top_typ.lib $(HANDOFF_DIR)/merge_top/merge_top_fast.lib: $(HANDOFF_DIR)/merge_top/merge_top_%.lib: \
    $(HANDOFF_DIR)/merge_top/merge_top_%.spef $(HANDOFF_TOP_VIEW_INPUTS)
	mkdir -p $(HANDOFF_WORK)/merge_top
	CORNER=$* SPEF=$< $(HANDOFF_TOP_VIEW_ENV) $(HANDOFF_RUN) flow/top/views.tcl > $(HANDOFF_WORK)/merge_top/views_$*.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(HANDOFF_WORK)/merge_top/views_$*.log; exit 1; }
HANDOFF_VIEWS += handoff-views-merge_top:$(HANDOFF_DIR)/merge_top/merge_top.lef \
    $(addprefix handoff-views-merge_top:$(HANDOFF_DIR)/merge_top/merge_top_,$(addsuffix .lib,$(HANDOFF_CORNERS)))

# every view, then the check of the folder and its manifest, which run each time
handoff: $(foreach view,$(HANDOFF_VIEWS),$(lastword $(subst :, ,$(view))))
	tclsh scripts/handoff_manifest.tcl $(HANDOFF_DIR)/manifest.tsv $(HANDOFF_VIEWS)

# the check must fail on each fault of its bad input: a view missing, one empty, a file that no stage made, and
# constraints that source a file of an installation
handoff-case:
	$(call checks_expect_failure,handoff_bad,tclsh scripts/handoff_manifest.tcl $(CHECKS_CASES)/handoff_bad.tsv \
	    gds-merge_top:tests/cases/handoff_bad/merge_top.gds handoff-views-merge_top:tests/cases/handoff_bad/merge_top.lef \
	    handoff-sdc-merge_top:tests/cases/handoff_bad/merge_top_func.sdc)
