# The timing models against the layouts that they stand for. The check reads the routed levels, the corner
# parasitics of make flat-timing and the hand-off's models as they are, and never builds them: a missing one fails.
# OpenROAD adds a thread of its own to the ones that -threads asks for above one, so each session runs on one
# thread, and make -j 4 keeps to four.
MODEL_DIR ?= build/checks/model_accuracy
MODEL_LAYOUTS ?= build/pnr
MODEL_PARASITICS ?= build/flat/parasitics
MODEL_HANDOFF ?= build/handoff/merge_top
MODEL_THREADS ?= 1
MODEL_RUN := openroad -no_init -threads $(MODEL_THREADS) -exit
MODEL_CORNERS := slow fast
MODEL_MODES := func shift
MODEL_SLICES := u_slice0 u_slice1 u_slice2 u_slice3
MODEL_SCRIPTS := scripts/model_accuracy.tcl constraints/merge_top.sdc

# both levels as one network, joined at the slices' pins
$(MODEL_DIR)/merge_block_%.spef: $(MODEL_PARASITICS)/merge_top_%.spef $(MODEL_PARASITICS)/merge_slice_%.spef \
    scripts/stitch_parasitics.py
	mkdir -p $(@D)
	python3 scripts/stitch_parasitics.py --top $< --slice $(word 2,$^) --instances $(MODEL_SLICES) --out $@.part \
	    > $(MODEL_DIR)/merge_block_$*.log 2>&1 || { cat $(MODEL_DIR)/merge_block_$*.log; rm -f $@.part; exit 1; }
	mv $@.part $@

# $(1) view, $(2) mode, $(3) corner; a failed session leaves no summary and shows the end of its log. The layouts,
# parasitics and models that a session reads have rules of their own, which can start a layout run, so they are no
# prerequisites: the recipe fails where one is missing and runs the session again where one is newer than its summary.
.PHONY: model-session-inputs
model-session-inputs:
define model_session
$(MODEL_DIR)/$(1)-$(2)-$(3)/summary.txt: $(MODEL_SCRIPTS) $$(MODEL_INPUTS_$(1)_$(2)_$(3)) model-session-inputs
	for input in $$(MODEL_READS_$(1)_$(2)_$(3)); do [ -f $$$$input ] || { echo "no $$$$input"; exit 1; }; done
	if [ -f $$@ ] && [ -z "$$$$(find $(MODEL_SCRIPTS) $$(MODEL_INPUTS_$(1)_$(2)_$(3)) $$(MODEL_READS_$(1)_$(2)_$(3)) -newer $$@)" ]; then \
	    echo "$(1)-$(2)-$(3) is current"; \
	else \
	    rm -rf $(MODEL_DIR)/$(1)-$(2)-$(3) $(MODEL_DIR)/$(1)-$(2)-$(3).part && mkdir -p $(MODEL_DIR) && \
	    $$(MODEL_ENV_$(1)_$(2)_$(3)) TIMING_VIEW=$(1) TIMING_MODE=$(2) CORNER=$(3) SDC=constraints/merge_top.sdc \
	        REPORTS=$(MODEL_DIR)/$(1)-$(2)-$(3).part $(MODEL_RUN) scripts/model_accuracy.tcl > $(MODEL_DIR)/$(1)-$(2)-$(3).log 2>&1 \
	        || { tail -n 20 $(MODEL_DIR)/$(1)-$(2)-$(3).log; exit 1; }; \
	    mv $(MODEL_DIR)/$(1)-$(2)-$(3).part $(MODEL_DIR)/$(1)-$(2)-$(3); \
	fi
MODEL_SUMMARIES += $(MODEL_DIR)/$(1)-$(2)-$(3)/summary.txt
endef

# the top with the slices' Liberty views, as sign-off times it
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(eval \
    MODEL_READS_models_$(mode)_$(corner) := $(MODEL_LAYOUTS)/merge_top/final.v $(MODEL_LAYOUTS)/merge_slice/merge_slice.lef \
        $(MODEL_LAYOUTS)/merge_slice/merge_slice_$(corner).lib $(MODEL_PARASITICS)/merge_top_$(corner).spef)$(eval \
    MODEL_ENV_models_$(mode)_$(corner) := TOP_NETLIST=$(MODEL_LAYOUTS)/merge_top/final.v \
        SLICE_LEF=$(MODEL_LAYOUTS)/merge_slice/merge_slice.lef SLICE_LIB=$(MODEL_LAYOUTS)/merge_slice/merge_slice_$(corner).lib \
        TOP_SPEF=$(MODEL_PARASITICS)/merge_top_$(corner).spef)$(eval $(call model_session,models,$(mode),$(corner)))))

# both levels flat, with the port budgets counted from the register that the model session chose
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(eval \
    MODEL_READS_flat_$(mode)_$(corner) := $(MODEL_LAYOUTS)/merge_top/final.v $(MODEL_LAYOUTS)/merge_slice/final.v)$(eval \
    MODEL_INPUTS_flat_$(mode)_$(corner) := $(MODEL_DIR)/merge_block_$(corner).spef \
        $(MODEL_DIR)/models-$(mode)-$(corner)/summary.txt)$(eval \
    MODEL_ENV_flat_$(mode)_$(corner) := TOP_NETLIST=$(MODEL_LAYOUTS)/merge_top/final.v \
        SLICE_NETLIST=$(MODEL_LAYOUTS)/merge_slice/final.v FLAT_SPEF=$(MODEL_DIR)/merge_block_$(corner).spef \
        REFERENCE=$(MODEL_DIR)/models-$(mode)-$(corner)/reference.tsv \
        MODEL_PINS=$(MODEL_DIR)/models-$(mode)-$(corner)/slice_pins.tsv)$(eval $(call model_session,flat,$(mode),$(corner)))))

# the top's own model in an empty level, in each mode, since one model holds the arcs of both
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(eval \
    MODEL_READS_wrapper_$(mode)_$(corner) := $(MODEL_LAYOUTS)/merge_top/final.v $(MODEL_HANDOFF)/merge_top.lef \
        $(MODEL_HANDOFF)/merge_top_$(corner).lib)$(eval \
    MODEL_ENV_wrapper_$(mode)_$(corner) := TOP_NETLIST=$(MODEL_LAYOUTS)/merge_top/final.v TOP_LEF=$(MODEL_HANDOFF)/merge_top.lef \
        TOP_LIB=$(MODEL_HANDOFF)/merge_top_$(corner).lib)$(eval $(call model_session,wrapper,$(mode),$(corner)))))

# The derate that the slice's views carry, from the slice alone with and without derates against every arc of
# its views; and the other mode's share, from views and top models written in func alone, in shift alone and with
# both modes by OpenROAD's own writer, compared arc by arc. The reset is apart in both: its arcs come from a maximum
# delay that ignores clock latency, and the merged models give it the scan-mode path to every register's clear.
MODEL_ARCS := $(MODEL_DIR)/arcs
MODEL_ARCS_APART := rst_n
# the clock-to-output values of views and slice differ by up to 0.005 ns, and derated and underated timing by
# 0.02 ns or more
MODEL_DERATE_TOLERANCE := 0.01
# each view's load axis starts at the pin's own capacitance and goes on at one of these
MODEL_OUTPUT_LOADS := 0.0234 0.039
MODEL_MODE_ALLOWANCE_slices := 0.0004
MODEL_MODE_ALLOWANCE_top := 0.0003
MODEL_ARCS_FILES := $(foreach corner,$(MODEL_CORNERS),$(MODEL_ARCS)/derate_$(corner).tsv \
    $(foreach level,merge_slice merge_top,$(foreach mode,func shift both,$(MODEL_ARCS)/$(level)_$(mode)_$(corner).lib)))

$(MODEL_ARCS)/derate_%.tsv: scripts/model_derate.tcl constraints/merge_slice.sdc model-session-inputs
	for input in $(MODEL_LAYOUTS)/merge_slice/final.v $(MODEL_PARASITICS)/merge_slice_$*.spef; do \
	    [ -f $$input ] || { echo "no $$input"; exit 1; }; done
	mkdir -p $(@D)
	CORNER=$* SLICE_NETLIST=$(MODEL_LAYOUTS)/merge_slice/final.v SLICE_SPEF=$(MODEL_PARASITICS)/merge_slice_$*.spef \
	    SDC=constraints/merge_slice.sdc OUTPUT_LOADS="$(MODEL_OUTPUT_LOADS)" FIGURES=$@.part $(MODEL_RUN) \
	    scripts/model_derate.tcl > $(MODEL_ARCS)/derate_$*.log 2>&1 || { tail -n 20 $(MODEL_ARCS)/derate_$*.log; exit 1; }
	mv $@.part $@

# $* is the mode and the corner
$(MODEL_ARCS)/merge_slice_%.lib: scripts/model_modes.tcl constraints/merge_slice.sdc model-session-inputs
	for input in $(MODEL_LAYOUTS)/merge_slice/final.v $(MODEL_PARASITICS)/merge_slice_$(lastword $(subst _, ,$*)).spef; do \
	    [ -f $$input ] || { echo "no $$input"; exit 1; }; done
	mkdir -p $(@D)
	LEVEL=merge_slice CORNER=$(lastword $(subst _, ,$*)) TIMING_MODE=$(firstword $(subst _, ,$*)) \
	    NETLIST=$(MODEL_LAYOUTS)/merge_slice/final.v SPEF=$(MODEL_PARASITICS)/merge_slice_$(lastword $(subst _, ,$*)).spef \
	    SDC=constraints/merge_slice.sdc OUT=$@ $(MODEL_RUN) scripts/model_modes.tcl > $(MODEL_ARCS)/merge_slice_$*.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(MODEL_ARCS)/merge_slice_$*.log; exit 1; }
$(MODEL_ARCS)/merge_top_%.lib: scripts/model_modes.tcl constraints/merge_top.sdc model-session-inputs
	for input in $(MODEL_LAYOUTS)/merge_top/final.v $(MODEL_HANDOFF)/merge_top_$(lastword $(subst _, ,$*)).spef \
	    $(MODEL_LAYOUTS)/merge_slice/merge_slice.lef $(MODEL_LAYOUTS)/merge_slice/merge_slice_$(lastword $(subst _, ,$*)).lib; do \
	    [ -f $$input ] || { echo "no $$input"; exit 1; }; done
	mkdir -p $(@D)
	LEVEL=merge_top CORNER=$(lastword $(subst _, ,$*)) TIMING_MODE=$(firstword $(subst _, ,$*)) \
	    BLOCK_LEF=$(MODEL_LAYOUTS)/merge_slice/merge_slice.lef \
	    BLOCK_LIB=$(MODEL_LAYOUTS)/merge_slice/merge_slice_$(lastword $(subst _, ,$*)).lib \
	    NETLIST=$(MODEL_LAYOUTS)/merge_top/final.v SPEF=$(MODEL_HANDOFF)/merge_top_$(lastword $(subst _, ,$*)).spef \
	    SDC=constraints/merge_top.sdc OUT=$@ $(MODEL_RUN) scripts/model_modes.tcl > $(MODEL_ARCS)/merge_top_$*.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(MODEL_ARCS)/merge_top_$*.log; exit 1; }

# figures of the views and the kit's Liberty that the allowances are derived from (Integration notes, Model accuracy),
# then the two measured sources, each corner printed in full before the target fails
MODEL_KIT_LIBS := slow:sg13g2_stdcell_slow_1p08V_125C.lib fast:sg13g2_stdcell_fast_1p32V_m40C.lib
.PHONY: model-allowances model-allowances-case
model-allowances: $(MODEL_ARCS_FILES)
	mkdir -p $(MODEL_DIR)
	for pair in $(MODEL_KIT_LIBS); do corner=$${pair%%:*}; \
	    python3 scripts/model_allowances.py --corner $$corner --slice-lib $(MODEL_LAYOUTS)/merge_slice/merge_slice_$$corner.lib \
	        --top-lib $(MODEL_HANDOFF)/merge_top_$$corner.lib --kit-lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$${pair#*:} \
	        --top-netlist $(MODEL_LAYOUTS)/merge_top/final.v || exit 1; \
	    CORNER=$$corner SLICE_NETLIST=$(MODEL_LAYOUTS)/merge_slice/final.v SDC=constraints/merge_slice.sdc \
	        SLICE_SPEF=$(MODEL_PARASITICS)/merge_slice_$$corner.spef $(MODEL_RUN) scripts/model_allowances.tcl \
	        > $(MODEL_DIR)/allowances_$$corner.log 2>&1 || { tail -n 20 $(MODEL_DIR)/allowances_$$corner.log; exit 1; }; \
	    grep 'clock common path' $(MODEL_DIR)/allowances_$$corner.log; done
	status=0; for corner in $(MODEL_CORNERS); do \
	    python3 scripts/model_arcs.py derate --corner $$corner --view $(MODEL_LAYOUTS)/merge_slice/merge_slice_$$corner.lib \
	        --session $(MODEL_ARCS)/derate_$$corner.tsv --tolerance $(MODEL_DERATE_TOLERANCE) --apart $(MODEL_ARCS_APART) \
	        || status=1; \
	    for level in slices top; do prefix=$(MODEL_ARCS)/merge_slice; release=$(MODEL_LAYOUTS)/merge_slice/merge_slice; \
	        [ $$level = top ] && { prefix=$(MODEL_ARCS)/merge_top; release=$(MODEL_HANDOFF)/merge_top; }; \
	        python3 scripts/model_arcs.py modes --corner $$corner --level $$level --merged $${prefix}_both_$$corner.lib \
	            --release $${release}_$$corner.lib \
	            --func $${prefix}_func_$$corner.lib --shift $${prefix}_shift_$$corner.lib \
	            --allowance $$( [ $$level = slices ] && echo $(MODEL_MODE_ALLOWANCE_slices) || echo $(MODEL_MODE_ALLOWANCE_top) ) \
	            --apart $(MODEL_ARCS_APART) || status=1; done; done; \
	exit $$status

# a slice view whose clock-to-output arcs carry the derate, and a single-mode view with one arc 0.01 ns slower
model-allowances-case:
	$(call checks_expect_failure,model_allowances_derated_outputs,python3 scripts/model_arcs.py derate --corner slow \
	    --view tests/cases/model_allowances_derated_outputs/view.lib \
	    --session tests/cases/model_allowances_derated_outputs/session.tsv --tolerance $(MODEL_DERATE_TOLERANCE) \
	    --apart $(MODEL_ARCS_APART))
	$(call checks_expect_failure,model_allowances_mode_arc,python3 scripts/model_arcs.py modes --corner slow --level slices \
	    --merged tests/cases/model_allowances_mode_arc/merged.lib --release tests/cases/model_allowances_mode_arc/merged.lib \
	    --func tests/cases/model_allowances_mode_arc/func.lib \
	    --shift tests/cases/model_allowances_mode_arc/shift.lib --allowance $(MODEL_MODE_ALLOWANCE_slices) \
	    --apart $(MODEL_ARCS_APART))

.PHONY: check-model-accuracy check-model-accuracy-case
check-model-accuracy: $(MODEL_SUMMARIES)
	tclsh scripts/model_accuracy_judge.tcl $(MODEL_DIR) $(foreach mode,$(MODEL_MODES),$(addprefix $(mode)-,$(MODEL_CORNERS))) > $(MODEL_DIR)/judged.txt 2>&1; status=$$?; \
	    cat $(MODEL_DIR)/judged.txt; exit $$status

# a slice view with one arc made faster must fail against the same flat sessions
MODEL_CASE := $(CHECKS_CASES)/model_accuracy_fast_arc
$(MODEL_CASE)/merge_slice_slow.lib: tests/cases/model_accuracy_fast_arc.tcl model-session-inputs
	mkdir -p $(@D)
	tclsh tests/cases/model_accuracy_fast_arc.tcl $(MODEL_LAYOUTS)/merge_slice/merge_slice_slow.lib $@

check-model-accuracy-case: $(MODEL_CASE)/merge_slice_slow.lib $(MODEL_DIR)/flat-func-slow/summary.txt \
    $(MODEL_DIR)/wrapper-func-slow/summary.txt
	rm -rf $(MODEL_CASE)/models-func-slow $(MODEL_CASE)/flat-func-slow $(MODEL_CASE)/wrapper-func-slow
	TOP_NETLIST=$(MODEL_LAYOUTS)/merge_top/final.v SLICE_LEF=$(MODEL_LAYOUTS)/merge_slice/merge_slice.lef \
	    SLICE_LIB=$(MODEL_CASE)/merge_slice_slow.lib TOP_SPEF=$(MODEL_PARASITICS)/merge_top_slow.spef TIMING_VIEW=models \
	    TIMING_MODE=func CORNER=slow SDC=constraints/merge_top.sdc REPORTS=$(MODEL_CASE)/models-func-slow \
	    $(MODEL_RUN) scripts/model_accuracy.tcl > $(MODEL_CASE)/session.log 2>&1 || { tail -n 20 $(MODEL_CASE)/session.log; exit 1; }
	cp -r $(MODEL_DIR)/flat-func-slow $(MODEL_DIR)/wrapper-func-slow $(MODEL_CASE)
	$(call checks_expect_failure,model_accuracy_fast_arc,tclsh scripts/model_accuracy_judge.tcl $(MODEL_CASE) func-slow)
