# continuous integration

CI_OUT = $(BUILD)/ci
CI_CORES ?= 8

# Two lanes side by side: the benches and mutants (sign-off's simulation, CI_CORES jobs) and the flow
# (THREADS threads) with the checks of its layouts; then the steps that read both levels' placement. The
# flow repeats exactly at its thread count whatever else runs; the two lanes take 8 + 6 cores.
CI_SIM_LANE := bench-zrf_quad bench-zrf_top exceptions mutants-zrf_quad mutants-zrf_top
CI_FLOW_LANE := flow-zrf_quad flow-zrf_top flow-check-zrf_quad flow-check-zrf_top equiv-zrf_quad equiv-zrf_top
CI_LAST := early-zrf_quad early-zrf_top floorplan-zrf_quad floorplan-zrf_top

ci:
	@BUILD=$(BUILD) scripts/ci_steps "$(CI_SIM_LANE)" "$(CI_FLOW_LANE)" then "$(CI_LAST)"

# a step that needs an earlier one to have passed
ci_needs = test -f $(CI_OUT)/$(1).passed || { echo "not run: $(1) did not pass"; exit 1; }

ci-bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage -j $(CI_CORES) --out $(CI_OUT)/signoff_$*

ci-exceptions:
	@BUILD=$(BUILD) scripts/exceptions_check

ci-mutants-%:
	@$(call ci_needs,bench-$*)
	signoff run signoff/$*.toml --only mutants -j $(CI_CORES) --out $(CI_OUT)/mutants_$*

# Each level is built through the finish stage, which writes the routed netlist, and the quad also
# gives the views that the top needs. Until a level first routes, signoff/pending lists it open.
ci_flow_goal = $(if $(filter zrf_quad,$(1)),views,finish)

ci-flow-%:
	@$(MAKE) --no-print-directory $(call ci_flow_goal,$*) DESIGN=$* || scripts/pending_lists $*:routing:opens

# The later steps take whatever stage the flow reached, and fail where theirs is missing.
# Timing is judged on the last routed database, after the scripted repair and fill where the flow got there.
ci_routed_stage = $(lastword $(foreach stage,drt eco finish,$(if $(wildcard $(call stage_file,$(1),$(stage)).odb),$(stage))))

ci-flow-check-%:
	@rm -f $(BUILD)/$*/logs/timing_$(or $(call ci_routed_stage,$*),drt)_*.log
	@if [ -n "$(call ci_routed_stage,$*)" ]; then $(MAKE) --no-print-directory timing-$(call ci_routed_stage,$*) DESIGN=$* || true; fi
	@BUILD=$(BUILD) ROUTED_STAGE=$(or $(call ci_routed_stage,$*),drt) scripts/flow_check $*

ci-equiv-%:
	@$(MAKE) --no-print-directory equiv DESIGN=$*

ci-early-%:
	@$(MAKE) --no-print-directory early DESIGN=$*

ci-floorplan-%:
	@BUILD=$(BUILD) scripts/floorplan_check $* || scripts/pending_lists floorplan_check

# the project's own checks of the final layouts, for make signoff
own-checks: reset-xcheck collar-check flat-timing clock-report floorplan-checks exceptions-check antenna-gds

reset-xcheck:
	BUILD=$(BUILD) scripts/reset_xcheck
	BUILD=$(BUILD) scripts/reset_xcheck --netlist $(call stage_file,zrf_top,finish).v $(call stage_file,zrf_quad,finish).v

collar-check:
	scripts/collar_check $(call stage_file,zrf_top,finish).v $(BUILD)/zrf_quad/zrf_quad.lef

flat-timing:
	BUILD=$(BUILD) scripts/flat_timing

clock-report:
	BUILD=$(BUILD) scripts/clock_report

exceptions-check:
	BUILD=$(BUILD) scripts/exceptions_check

floorplan-checks:
	BUILD=$(BUILD) scripts/floorplan_check zrf_quad
	BUILD=$(BUILD) scripts/floorplan_check zrf_top $(call stage_file,zrf_top,finish).def

# The kit's antenna rule on each level's GDS, through the macros in it, in the order the layers are made.
# Both levels run, and either one's violations or failure to run fails the step.
PYTHON_EXE ?= python3
antenna-gds:
	@mkdir -p $(BUILD)/antenna
	@status=0; \
	for level in zrf_quad zrf_top; do \
	  $(PYTHON_EXE) scripts/antenna_gds.py --gds $(BUILD)/$$level/08_finish.gds --top $$level --tech-lef $(KIT_TECH_LEF) \
	    --def $(BUILD)/$$level/08_finish.def --report $(BUILD)/antenna/$$level.rpt --jobs $(THREADS) || status=1; \
	done; \
	exit $$status

.PHONY: ci own-checks reset-xcheck collar-check flat-timing clock-report floorplan-checks exceptions-check antenna-gds
