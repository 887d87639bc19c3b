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

# figures of the views and the kit's Liberty that the allowances are derived from (Integration notes, Model accuracy)
MODEL_KIT_LIBS := slow:sg13g2_stdcell_slow_1p08V_125C.lib fast:sg13g2_stdcell_fast_1p32V_m40C.lib
.PHONY: model-allowances
model-allowances:
	mkdir -p $(MODEL_DIR)
	for pair in $(MODEL_KIT_LIBS); do corner=$${pair%%:*}; \
	    python3 scripts/model_allowances.py --corner $$corner --slice-lib $(MODEL_LAYOUTS)/merge_slice/merge_slice_$$corner.lib \
	        --top-lib $(MODEL_HANDOFF)/merge_top_$$corner.lib --kit-lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$${pair#*:} \
	        --top-netlist $(MODEL_LAYOUTS)/merge_top/final.v || exit 1; \
	    CORNER=$$corner SLICE_NETLIST=$(MODEL_LAYOUTS)/merge_slice/final.v SDC=constraints/merge_slice.sdc \
	        SLICE_SPEF=$(MODEL_PARASITICS)/merge_slice_$$corner.spef $(MODEL_RUN) scripts/model_allowances.tcl \
	        > $(MODEL_DIR)/allowances_$$corner.log 2>&1 || { tail -n 20 $(MODEL_DIR)/allowances_$$corner.log; exit 1; }; \
	    grep 'clock common path' $(MODEL_DIR)/allowances_$$corner.log; done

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
