DESIGN ?= zrf_quad
# The routers and placers repeat exactly only at one thread count; the signed-off layouts were built at 6.
THREADS ?= 6
BUILD ?= build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.NOTINTERMEDIATE:
.DEFAULT_GOAL := all

include tools/flow.mk

# kit and platform
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
export PLATFORM_DIR
export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export KIT_TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
export CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
export LAYER_TECH := $(PLATFORM_DIR)/sky130hd.lyt
export SLOW_LIB := $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
export TYPICAL_LIB := $(KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib
export FAST_LIB := $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export RC_RULES_SLOW := $(RC_RULES).max.calibre
export RC_RULES_TYPICAL := $(RC_RULES).nom.calibre
export RC_RULES_FAST := $(RC_RULES).min.calibre
# probe cells carry metal on every layer, and lpflow cells belong to power domains. Clock buffers, inverters
# and delay cells serve the clock trees alone: synthesis and data repair never use them, and the tree scripts
# lift the bar around the commands that build the trees.
export CLOCK_CELLS := sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv* sky130_fd_sc_hd__clkdly*
export DONT_USE := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* $(CLOCK_CELLS)
export FLOW_BUILD := $(BUILD)
export PNR_HOOKS

# levels. Each has its design JSON, the SDC for synthesis and its modes. A level may add Liberty files, LEFs
# and black boxes for synthesis (NAME_SYNTH_LIBS, NAME_SYNTH_LEFS, NAME_BLACKBOXES), a slew limit for
# synthesis in place of the constraints' (NAME_SYNTH_SLEW_LIMIT), files whose content its
# stages depend on (NAME_INPUTS), and the LEFs and GDS of its macros for the GDS merge (NAME_LEFS, NAME_GDS).
zrf_quad_JSON := designs/zrf_quad.json
zrf_quad_SDC := constraints/zrf_quad_func.sdc
# synthesis holds the kit's slew limit at ss, and the layout's repairs the constraints' 0.5 ns
zrf_quad_SYNTH_SLEW_LIMIT := 1.5
zrf_quad_MODES := func shift
zrf_quad_EQUIV_CLOCKS := core_clk
zrf_quad_EQUIV_CONSTANTS := scan_en: 0

-include flow/zrf_top/top.mk

# The top is compared with the quads and SRAMs as boxes at their pins. Its scan outputs are left out,
# because every chain end is gated with scan_en there while the RTL passes the quads' chains straight through.
zrf_top_EQUIV_CLOCKS := core_clk fab_clk
zrf_top_EQUIV_CONSTANTS := scan_en: 0, test_mode: 0
zrf_top_EQUIV_LIBS = $(TOP_SRAM_LIBS)
zrf_top_EQUIV_BLACKBOXES := zrf_quad
zrf_top_EQUIV_REMOVE_PORTS := scan_out

LEVELS ?= zrf_quad $(TOP_LEVELS)
STAGES := floorplan place cts grt drt eco finish
ALL_STAGES := synth $(STAGES)

json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
rtl_files = $(or $($(1)_RTL),$(call json_files,$($(1)_JSON)))
number = $(word $(1),01 02 03 04 05 06 07 08)
index = $(strip $(foreach i,1 2 3 4 5 6 7 8,$(if $(filter $(1),$(word $(i),$(ALL_STAGES))),$(i))))
stage_file = $(BUILD)/$(1)/$(call number,$(call index,$(2)))_$(2)

# a stamp holds a hash of a stage's inputs by content and is rewritten only when that changes, so make
# restarts a level from the first stage whose scripts, constraints or sources changed.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(sort $(wildcard $(1))); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

FLOW_LIB := flow/lib/flow.tcl flow/lib/stage.tcl
level_inputs = $(FLOW_LIB) $(wildcard flow/$(1)/setup.tcl flow/$(1)/pins.tcl) $(wildcard constraints/$(1)*.sdc) $(PNR_HOOKS) \
  $($(1)_INPUTS)
stage_scripts = $(wildcard flow/lib/$(2).tcl flow/$(1)/$(2).tcl)
script_of = $(patsubst cts,clock,$(patsubst grt,global_route,$(patsubst drt,detail_route,$(1))))
scan_inputs = $(if $(filter floorplan place,$(1)),flow/lib/scan.tcl)

# synthesis, which reads the constraints of its level (the SDC and the files that it sources)
$(BUILD)/%/stamps/synth: FORCE
	$(call stamp,$(call rtl_files,$*) $($*_SDC) $(wildcard constraints/$*_*.sdc) $($*_SYNTH_LIBS) $($*_SYNTH_LEFS) tools/synth.tcl,$(SYNTH_RUN) $(TOOL_VERSIONS) $(SLOW_LIB) \
	  $(DONT_USE) $(call rtl_files,$*) $($*_SDC) $($*_SYNTH_LIBS) $($*_BLACKBOXES) $($*_SYNTH_SLEW_LIMIT))

$(BUILD)/%/01_synth.v: $(BUILD)/%/stamps/synth
	@mkdir -p $(@D)/logs
	@echo "synthesis of $*"
	@DESIGN=$* RTL_FILES="$(call rtl_files,$*)" SDC_FILE=$($*_SDC) SYNTH_SLEW_LIMIT="$($*_SYNTH_SLEW_LIMIT)" THREADS=$(THREADS) \
	  EXTRA_LIBS="$($*_SYNTH_LIBS)" EXTRA_LEFS="$($*_SYNTH_LEFS)" BLACKBOXES="$($*_BLACKBOXES)" \
	  RESULTS=$(@D) REPORTS=$(@D)/reports $(SYNTH_RUN) > $(@D)/logs/01_synth.log 2>&1 \
	  || { tail -40 $(@D)/logs/01_synth.log; exit 1; }
	@grep -h "^SYNTH:" $(@D)/logs/01_synth.log || true

# place and route, one session a stage. The stamp names the tool and its version but not the thread count,
# which does not change the results, so that runs with other THREADS reuse the stages.
define pnr_stage
$$(BUILD)/%/stamps/$(1): $$(BUILD)/%/$(4) FORCE
	$$(call stamp,$$(call level_inputs,$$*) $$(call stage_scripts,$$*,$$(call script_of,$(1))) $$(call scan_inputs,$(1)) $$(BUILD)/$$*/stamps/$(2),$$(PNR) $$(TOOL_VERSIONS))

$$(BUILD)/%/$(3)_$(1).odb: $$(BUILD)/%/stamps/$(1) $$(BUILD)/%/$(4)
	@mkdir -p $$(@D)/logs
	@echo "$(1) of $$*"
	@DESIGN=$$* STAGE=$(1) $$(PNR_RUN) flow/lib/stage.tcl > $$(@D)/logs/$(3)_$(1).log 2>&1 \
	  || { tail -40 $$(@D)/logs/$(3)_$(1).log; exit 1; }
	@grep -h "^$(shell echo $(1) | tr a-z A-Z):" $$(@D)/logs/$(3)_$(1).log || true
endef

$(eval $(call pnr_stage,floorplan,synth,02,01_synth.v))
$(eval $(call pnr_stage,place,floorplan,03,02_floorplan.odb))
$(eval $(call pnr_stage,cts,place,04,03_place.odb))
$(eval $(call pnr_stage,grt,cts,05,04_cts.odb))
$(eval $(call pnr_stage,drt,grt,06,05_grt.odb))
$(eval $(call pnr_stage,eco,drt,07,06_drt.odb))
$(eval $(call pnr_stage,finish,eco,08,07_eco.odb))

# timing of a stage in each mode, for the run records
timing-%:
	@for mode in $($(DESIGN)_MODES); do \
	  DESIGN=$(DESIGN) STAGE=timing TIMING_STAGE=$* MODE=$$mode $(PNR_RUN) flow/lib/stage.tcl \
	    > $(BUILD)/$(DESIGN)/logs/timing_$*_$$mode.log 2>&1 \
	    || { tail -40 $(BUILD)/$(DESIGN)/logs/timing_$*_$$mode.log; exit 1; }; \
	  grep -h "^TIMING" $(BUILD)/$(DESIGN)/logs/timing_$*_$$mode.log; \
	done

# views of a hardened level: GDS, abstract, Liberty for each corner, netlist. The LEF paths are made absolute,
# since the reader takes a relative one from the DEF's folder and would place a turned macro by a dummy abstract.
$(BUILD)/%/08_finish.gds: $(BUILD)/%/08_finish.odb
	klayout -zz -r flow/lib/gds_merge.py -rd layout_def=$(BUILD)/$*/08_finish.def -rd out=$@ \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $($*_LEFS))" -rd gds="$(abspath $(CELL_GDS) $($*_GDS))" -rd tech=$(LAYER_TECH) -rd top=$* \
	  > $(BUILD)/$*/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$*/logs/gds.log; exit 1; }

$(BUILD)/%/views.done: $(BUILD)/%/08_finish.odb
	@for corner in slow typical fast; do \
	  DESIGN=$* STAGE=views CORNER=$$corner $(PNR_RUN) flow/lib/stage.tcl > $(BUILD)/$*/logs/views_$$corner.log 2>&1 \
	    || { tail -40 $(BUILD)/$*/logs/views_$$corner.log; exit 1; }; \
	done
	@python3 scripts/view_corners.py $(foreach corner,slow typical fast,$(BUILD)/$*/$*_$(corner).lib) \
	  > $(BUILD)/$*/logs/view_corners.log 2>&1 || { cat $(BUILD)/$*/logs/view_corners.log; exit 1; }
	@touch $@

# shortcuts for DESIGN
$(ALL_STAGES): %:
	@$(MAKE) --no-print-directory $(call stage_file,$(DESIGN),$*).$(if $(filter synth,$*),v,odb)

views: finish
	@$(MAKE) --no-print-directory $(BUILD)/$(DESIGN)/views.done $(BUILD)/$(DESIGN)/08_finish.gds

# The last netlist of the flow is that of the latest stage of the current run, whose files are each
# no older than the stage before. A database short of the finish stage gets its netlist written first.
equiv_stage_files = $(foreach stage,$(ALL_STAGES),$(call stage_file,$(DESIGN),$(stage)).$(if $(filter synth,$(stage)),v,odb))

equiv: $($(DESIGN)_EQUIV_LIBS)
	@last=""; \
	for file in $(equiv_stage_files); do \
	  [[ -f $$file && ( -z $$last || ! $$file -ot $$last ) ]] || break; \
	  last=$$file; \
	done; \
	[[ -n $$last ]] || { echo "equiv: $(DESIGN) has no netlist in $(BUILD)"; exit 1; }; \
	netlist=$${last%.*}.v; \
	if [[ $$last == *.odb && ! $$netlist -nt $$last ]]; then \
	  stage=$${last##*/}; stage=$${stage#*_}; stage=$${stage%.odb}; \
	  mkdir -p $(BUILD)/$(DESIGN)/logs; \
	  DESIGN=$(DESIGN) STAGE=netlist NETLIST_STAGE=$$stage $(PNR_RUN) flow/lib/netlist.tcl \
	    > $(BUILD)/$(DESIGN)/logs/netlist_$$stage.log 2>&1 || { tail -20 $(BUILD)/$(DESIGN)/logs/netlist_$$stage.log; exit 1; }; \
	fi; \
	EQUIV_CLOCKS="$($(DESIGN)_EQUIV_CLOCKS)" EQUIV_CONSTANTS="$($(DESIGN)_EQUIV_CONSTANTS)" \
	  EQUIV_LIBS="$($(DESIGN)_EQUIV_LIBS)" EQUIV_BLACKBOXES="$($(DESIGN)_EQUIV_BLACKBOXES)" \
	  EQUIV_REMOVE_PORTS="$($(DESIGN)_EQUIV_REMOVE_PORTS)" THREADS=$(THREADS) \
	  $(EQUIV_CHECK) $(DESIGN) $$netlist $(call rtl_files,$(DESIGN))

image:
	@mkdir -p $(BUILD)/$(DESIGN)/reports
	DESIGN=$(DESIGN) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/lib/image.tcl

# the clock power of a level's last sign-off run, by tree level and by gated or full rate
clock-power:
	python3 scripts/clock_power.py --def $(BUILD)/$(DESIGN)/08_finish.def \
	  --instances $(SIGNOFF_OUT)/$(DESIGN)/power/instances.tsv --report $(SIGNOFF_OUT)/$(DESIGN)/report.json

early:
	signoff run signoff/$(DESIGN).toml --early $(firstword $(wildcard $(call stage_file,$(DESIGN),place).def $(call stage_file,$(DESIGN),floorplan).def))

$(LEVELS): %:
	@$(MAKE) --no-print-directory views DESIGN=$*

all: $(LEVELS)

# Sign-off rebuilds every level to GDS, quad first, runs the sign-off command on one level at a time
# and then the project's own checks on the top. Every step runs even after a failure, and the summary gives each
# result. A level passes only with the verdict PASS, since OPEN leaves items pending. SIGNOFF_ARGS can
# add options to the command, such as --only for a partial run, whose verdict then fails the step.
SIGNOFF_OUT := $(BUILD)/signoff
OWN_CHECKS := reset-xcheck collar-check flat-timing clock-report floorplan-checks exceptions-check antenna-gds
SIGNOFF_STEPS = $(addprefix build-,$(LEVELS)) $(addprefix equiv-,$(LEVELS)) $(addprefix run-,$(LEVELS)) \
  $(OWN_CHECKS) $(addprefix scan-shift-,$(LEVELS))

signoff:
	@mkdir -p $(SIGNOFF_OUT)/steps
	@rm -f $(SIGNOFF_OUT)/summary
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory signoff-$$step > $(SIGNOFF_OUT)/steps/$$step.log 2>&1; then \
	    result=pass; \
	  else \
	    result=FAIL; \
	    failed=$$((failed + 1)); \
	    tail -n 30 $(SIGNOFF_OUT)/steps/$$step.log | sed 's/^/  | /'; \
	  fi; \
	  printf '%-24s %-4s %6d s\n' $$step $$result $$((SECONDS - start)) | tee -a $(SIGNOFF_OUT)/summary; \
	done; \
	echo "$$failed of $(words $(SIGNOFF_STEPS)) steps failed" | tee -a $(SIGNOFF_OUT)/summary; \
	[[ $$failed -eq 0 ]]

signoff-build-%:
	$(MAKE) --no-print-directory $*

signoff-equiv-%:
	$(MAKE) --no-print-directory equiv DESIGN=$*

signoff-run-%:
	signoff run signoff/$*.toml --out $(SIGNOFF_OUT)/$* -j $(THREADS) $(SIGNOFF_ARGS)
	@python3 -c 'import json, sys; verdict = json.load(open(sys.argv[1]))["verdict"]; print("verdict", verdict); sys.exit(verdict != "PASS")' \
	  $(SIGNOFF_OUT)/$*/report.json

$(addprefix signoff-,$(OWN_CHECKS)): signoff-%:
	$(MAKE) --no-print-directory $*

signoff-scan-shift-zrf_quad:
	scripts/scan_shift.tcl -top zrf_quad -netlist $(call stage_file,zrf_quad,finish).v \
	  -chains $(BUILD)/zrf_quad/scan_chains.tsv -sim "$(SIM_RUN)"

signoff-scan-shift-zrf_top:
	scripts/scan_shift.tcl -top zrf_top -netlist $(call stage_file,zrf_top,finish).v \
	  -chains $(BUILD)/zrf_top/scan_chains.tsv -quad_netlist $(call stage_file,zrf_quad,finish).v \
	  -quad_chains $(BUILD)/zrf_quad/scan_chains.tsv -sim "$(SIM_RUN)"

# Hand-off views in one folder, packed from the release build without running the flow. GDS, abstracts,
# timing views and chain order come from each level's flow. Netlist and parasitics come from its sign-off
# run, because that export is the netlist that sign-off judged and the one its parasitics name. The
# constraints of each mode are written from the final database, where the port budgets that follow the
# clock tree take their values. A source that is missing, or older than what it was made from, stops it.
HANDOFF := $(BUILD)/handoff
CORNERS := ss tt ff
flow_corner_ss := slow
flow_corner_tt := typical
flow_corner_ff := fast
signoff_corner_ss := ss_100C_1v60
signoff_corner_tt := tt_025C_1v80
signoff_corner_ff := ff_n40C_1v95
MODES := $(sort $(foreach level,$(LEVELS),$($(level)_MODES)))

# the folders of a level's final layout and of its sign-off run
layout_dir = $(BUILD)/$(1)
signoff_dir = $(SIGNOFF_OUT)/$(1)

# source file, the command that makes it, and the files it was made from
define handoff_source
@[[ -s $(1) ]] || { echo "handoff: missing $(1), which $(2) makes"; exit 1; }
@for base in $(3); do \
  [[ -e $$base ]] || { echo "handoff: missing $$base, from which $(1) was made"; exit 1; }; \
  [[ ! $$base -nt $(1) ]] || { echo "handoff: $(1) is older than $$base, so $(2) must run again"; exit 1; }; \
done
endef

# a checksum file from an earlier run must not outlive a view that this run replaces
handoff-begin:
	@mkdir -p $(HANDOFF)
	@rm -f $(HANDOFF)/SHA256SUMS

$(HANDOFF)/%.gds: FORCE | handoff-begin
	$(call handoff_source,$(call layout_dir,$*)/08_finish.gds,make views DESIGN=$*,$(call layout_dir,$*)/08_finish.odb $($*_GDS))
	cp $(call layout_dir,$*)/08_finish.gds $@

$(HANDOFF)/%.lef: FORCE | handoff-begin
	$(call handoff_source,$(call layout_dir,$*)/$*.lef,make views DESIGN=$*,$(call layout_dir,$*)/08_finish.odb)
	cp $(call layout_dir,$*)/$*.lef $@

$(HANDOFF)/%.v: FORCE | handoff-begin
	$(call handoff_source,$(call signoff_dir,$*)/layout/final.v,make signoff-run-$*,$(call layout_dir,$*)/08_finish.def)
	cp $(call signoff_dir,$*)/layout/final.v $@

define corner_views
$$(HANDOFF)/%_$(1).lib: FORCE | handoff-begin
	$$(call handoff_source,$$(call layout_dir,$$*)/$$*_$(flow_corner_$(1)).lib,make views DESIGN=$$*,$$(call layout_dir,$$*)/08_finish.odb)
	cp $$(call layout_dir,$$*)/$$*_$(flow_corner_$(1)).lib $$@

$$(HANDOFF)/%_$(1).spef: FORCE | handoff-begin
	$$(call handoff_source,$$(call signoff_dir,$$*)/parasitics/$(signoff_corner_$(1)).spef,make signoff-run-$$*,$$(call layout_dir,$$*)/08_finish.def)
	cp $$(call signoff_dir,$$*)/parasitics/$(signoff_corner_$(1)).spef $$@
endef
$(foreach corner,$(CORNERS),$(eval $(call corner_views,$(corner))))

define mode_constraints
$$(HANDOFF)/%_$(1).sdc: FORCE | handoff-begin
	$$(call handoff_source,$$(call layout_dir,$$*)/08_finish_slow.spef,make views DESIGN=$$*,$$(call layout_dir,$$*)/08_finish.odb)
	@mkdir -p $$(@D)/logs
	@DESIGN=$$* STAGE=sdc MODE=$(1) SDC_OUT=$$@ $$(PNR_RUN) flow/lib/sdc.tcl > $$(@D)/logs/sdc_$$*_$(1).log 2>&1 \
	  || { tail -20 $$(@D)/logs/sdc_$$*_$(1).log; exit 1; }
endef
$(foreach mode,$(MODES),$(eval $(call mode_constraints,$(mode))))

# The chain order is written when the chains are stitched, after the floorplan. The chain map is read
# against the netlist of the hand-off, and the top's also follows its chains through the quads.
$(HANDOFF)/%_scan_chains.tsv: FORCE | handoff-begin
	$(call handoff_source,$(BUILD)/$*/scan_chains.tsv,make views DESIGN=$*,$(call stage_file,$*,floorplan).odb)
	cp $(BUILD)/$*/scan_chains.tsv $@

zrf_top_CHAIN_MAP_ARGS := -quad_chains $(HANDOFF)/zrf_quad_scan_chains.tsv -quad_netlist $(HANDOFF)/zrf_quad.v
$(HANDOFF)/zrf_top_chain_map.tsv: $(HANDOFF)/zrf_quad_scan_chains.tsv $(HANDOFF)/zrf_quad.v

$(HANDOFF)/%_chain_map.tsv: $(HANDOFF)/%_scan_chains.tsv $(HANDOFF)/%.v scripts/scan_chain_map.tcl
	scripts/scan_chain_map.tcl -top $* -chains $(HANDOFF)/$*_scan_chains.tsv -netlist $(HANDOFF)/$*.v \
	  $($*_CHAIN_MAP_ARGS) -out $@

$(HANDOFF)/bist_register_map.rst: doc/interface.rst doc/specification.rst scripts/bist_register_map.tcl | handoff-begin
	scripts/bist_register_map.tcl -interface doc/interface.rst -specification doc/specification.rst -out $@

handoff_files = $(foreach level,$(LEVELS),$(addprefix $(HANDOFF)/$(level), \
  .gds .lef .v _scan_chains.tsv _chain_map.tsv $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$($(level)_MODES),_$(mode).sdc))) $(HANDOFF)/bist_register_map.rst

# Files of an earlier hand-off that this one does not make stop it, rather than stand unchecked beside it.
handoff: $(handoff_files)
	@others=$$(cd $(HANDOFF) && find . -maxdepth 1 -type f ! -name SHA256SUMS -printf '%f\n' | sort | \
	  grep -vxF -f <(printf '%s\n' $(notdir $(handoff_files))) || true); \
	[[ -z $$others ]] || { echo "handoff: $(HANDOFF) holds files that are no views of this hand-off:" $$others; exit 1; }
	cd $(HANDOFF) && sha256sum $(notdir $(handoff_files)) > SHA256SUMS

clean:
	rm -rf $(BUILD)/$(DESIGN)

FORCE:

# A change of the release in metal alone, on a scratch copy of the finished top, judged against that top
# with every base layer kept. The copy is rebuilt at each call and is no release, since its ID differs
# from that of the sources.
TRIAL_BUILD := $(BUILD)/release_trial
TRIAL := $(TRIAL_BUILD)/zrf_top
TRIAL_RELEASE ?= 1 3
TRIAL_ID = $(shell printf '5a52%02x%02x' $(TRIAL_RELEASE))
TOP_FINISH := $(call stage_file,zrf_top,finish)

$(TRIAL)/08_finish.odb: $(TOP_FINISH).odb flow/zrf_top/release_change.tcl FORCE
	@mkdir -p $(@D)/logs
	ln -sfn ../../zrf_top/views $(@D)/views
	ln -sfn ../zrf_quad $(TRIAL_BUILD)/zrf_quad
	@STAGE=finish BASE_DB=$(TOP_FINISH).odb MAJOR=$(word 1,$(TRIAL_RELEASE)) MINOR=$(word 2,$(TRIAL_RELEASE)) \
	  DESIGN=zrf_top FLOW_BUILD=$(TRIAL_BUILD) $(PNR_RUN) flow/zrf_top/release_change.tcl > $(@D)/logs/release.log 2>&1 \
	  || { tail -40 $(@D)/logs/release.log; rm -f $@; exit 1; }
	@grep -h "^RELEASE:" $(@D)/logs/release.log

$(TRIAL)/08_finish.gds: $(TRIAL)/08_finish.odb $(zrf_top_LEFS) $(zrf_top_GDS)
	klayout -zz -r flow/lib/gds_merge.py -rd layout_def=$(TRIAL)/08_finish.def -rd out=$@ \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(zrf_top_LEFS))" -rd gds="$(abspath $(CELL_GDS) $(zrf_top_GDS))" \
	  -rd tech=$(LAYER_TECH) -rd top=zrf_top > $(TRIAL)/logs/gds.log 2>&1 || { tail -20 $(TRIAL)/logs/gds.log; exit 1; }

release-trial: $(TRIAL)/08_finish.gds
	signoff run signoff/zrf_top_release_trial.toml --only lock,frozen -D build=$(BUILD) -j $(THREADS) \
	  --out $(TRIAL_BUILD)/signoff
	BUILD=$(BUILD) scripts/id_read $(TRIAL)/08_finish.v $(call stage_file,zrf_quad,finish).v $(TRIAL_ID)

# project checks
-include scripts/ci.mk

.PHONY: all clean clock-power early equiv handoff handoff-begin image release-trial signoff views FORCE $(ALL_STAGES) $(LEVELS)
