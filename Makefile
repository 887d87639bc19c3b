SHELL := bash
.DEFAULT_GOAL := all
LEVELS := merge_slice merge_top
SIGNOFF_JOBS ?= 4

# stages are redone when the content of an input changed, not its date
CONTENT_DATES := $(shell scripts/content_dates.sh)

include $(sort $(wildcard tools/*.mk))
include scripts/checks.mk
include scripts/integration.mk
include scripts/model_accuracy.mk

.PHONY: all bench mutants early check model ci signoff pictures clean
all: synth gds-merge_slice views-merge_slice gds-merge_top

# bench and sources, as sign-off judges them
bench: $(addprefix bench-,$(LEVELS))
bench-%:
	signoff run signoff/$*.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/$*-bench

mutants: $(addprefix mutants-,$(LEVELS))
mutants-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/$*-mutants

# constraints and taps on the placed design
early: $(addprefix early-,$(LEVELS))
early-%: build/pnr/%/3_place.odb
	signoff run signoff/$*.toml --early build/pnr/$*/3_place.def -j $(SIGNOFF_JOBS) --out build/signoff/$*-early

check: check-floorplan

# protocol models, outside CI
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	bash model/run.sh

ci:
	bash scripts/ci.sh

# both levels from their sources to GDS, then sign-off and the project's own checks with their bad inputs, the
# hand-off views with the checks that read them, and the timing models' accuracy last, four sessions at a time;
# every part runs, and the target fails if any did
SIGNOFF_CHECKS := check-floorplan own-checks own-checks-cases check-antenna-strict check-antenna-strict-case \
    scan-shift scan-shift-cases four-state four-state-cases sram-model-lockstep sram-model-lockstep-case \
    sram-model-rules-case equivalence-routed flat-timing flat-timing-cases peak-power peak-power-cases grid-report \
    handoff handoff-case check-pin-list check-pin-list-case fill-density-case check-cell-area-case cell-area \
    check-gcell-usage-case gcell-usage routing-margin routing-margin-case model-allowances-case
signoff: all
	status=0; \
	signoff run signoff/merge_slice.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/merge_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k $(SIGNOFF_CHECKS) CHECK_HAZARD_LOG=build/signoff/merge_top/bench/run.test=hazard.log || status=1; \
	$(MAKE) -k -j 4 check-model-accuracy check-model-accuracy-case || status=1; \
	exit $$status

# pictures of the routed levels for the documents, from their GDS
pictures: gds-merge_slice gds-merge_top place-merge_slice place-merge_top
	GDS=build/pnr/merge_top/final.gds IMAGE=doc/pictures/merge_top_routing.png WIDTH=1000 klayout -zz -r scripts/gds_picture.py
	GDS=build/pnr/merge_slice/final.gds IMAGE=doc/pictures/merge_slice_routing.png WIDTH=600 klayout -zz -r scripts/gds_picture.py
	cp build/pnr/merge_top/placement.png doc/pictures/merge_top_placement.png
	cp build/pnr/merge_slice/placement.png doc/pictures/merge_slice_placement.png

clean:
	rm -rf build/synth build/pnr build/signoff build/content build/handoff

# the flow's wire resistance and capacitance for each level, fitted to the kit's extraction of its routed layout;
# the results are committed, and made again by hand when a layout changes much
RC_KIT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RC_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
RC_LAYOUTS ?= build/pnr
RC_CELL_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(RC_LAYOUTS)/merge_slice/merge_slice.lef
.PHONY: layer-rc layer-rc-merge_slice layer-rc-merge_top
layer-rc: layer-rc-merge_slice layer-rc-merge_top
layer-rc-merge_slice:
	python3 scripts/layer_rc.py --lef $(RC_TECH_LEF) --rules $(RC_KIT_RULES) --cells $(RC_CELL_LEFS) \
	    --design $(RC_LAYOUTS)/merge_slice/final.def $(RC_LAYOUTS)/merge_slice/final.spef \
	    --check $(RC_LAYOUTS)/merge_top/final.def $(RC_LAYOUTS)/merge_top/final.spef \
	    --out flow/slice/rc.tcl --report flow/slice/rc.txt
layer-rc-merge_top:
	python3 scripts/layer_rc.py --lef $(RC_TECH_LEF) --rules $(RC_KIT_RULES) --cells $(RC_CELL_LEFS) \
	    --design $(RC_LAYOUTS)/merge_top/final.def $(RC_LAYOUTS)/merge_top/final.spef \
	    --check $(RC_LAYOUTS)/merge_slice/final.def $(RC_LAYOUTS)/merge_slice/final.spef \
	    --out flow/top/rc.tcl --report flow/top/rc.txt
