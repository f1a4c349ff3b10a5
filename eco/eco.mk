# Release 1.1 is an ECO on the routed release 1.0 top. The 1.0 sources build the
# base database as before. The patches here change a copy of the sources, which
# is synthesized only as the reference of the checks, and the ECO script edits
# the base database into the 1.1 layout.

# The ECO's flow folder holds the 1.1 top in zrf_top, beside links to the
# quad's views and the top's run-time macro views, so that the flow's scripts
# run on it as on a level of the base build.
ECO_BUILD := $(BUILD)/eco
ECO := $(ECO_BUILD)/zrf_top
ECO_SOURCES := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_BASE := $(call stage_file,zrf_top,finish)
ECO_RUN = DESIGN=zrf_top FLOW_BUILD=$(ECO_BUILD) $(PNR_RUN)

# patched copy of the sources, with a design file whose paths lead into it
$(ECO_BUILD)/stamps/sources: FORCE
	$(call stamp,design.json rtl/*.sv tb/*.sv tb/*/*.sv $(ECO_PATCHES))

$(ECO_DESIGN): $(ECO_BUILD)/stamps/sources
	@rm -rf $(ECO_SOURCES)
	@mkdir -p $(ECO_SOURCES)
	@cp -r design.json rtl tb $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO_SOURCES)/design.json $(ECO_SOURCES) > $@

# reference netlist of the changed design, with the top's libraries and constraints
$(ECO)/stamps/synth: $(ECO_DESIGN) $(zrf_top_SYNTH_LIBS) $(zrf_top_SYNTH_LEFS) FORCE
	$(call stamp,$(ECO_DESIGN) $(ECO_SOURCES)/rtl/*.sv $(zrf_top_SDC) $(zrf_top_SYNTH_LIBS) $(zrf_top_SYNTH_LEFS) \
	  tools/synth.tcl,$(SYNTH_RUN) $(TOOL_VERSIONS) $(SLOW_LIB) $(DONT_USE))

$(ECO)/01_synth.v: $(ECO)/stamps/synth
	@mkdir -p $(@D)/logs
	@echo "synthesis of the release 1.1 sources"
	@DESIGN=zrf_top RTL_FILES="$(call json_files,$(ECO_DESIGN))" SDC_FILE=$(zrf_top_SDC) THREADS=$(THREADS) \
	  EXTRA_LIBS="$(zrf_top_SYNTH_LIBS)" EXTRA_LEFS="$(zrf_top_SYNTH_LEFS)" BLACKBOXES="$(zrf_top_BLACKBOXES)" \
	  RESULTS=$(@D) REPORTS=$(@D)/reports $(SYNTH_RUN) > $(@D)/logs/01_synth.log 2>&1 \
	  || { tail -40 $(@D)/logs/01_synth.log; exit 1; }
	@grep -h "^SYNTH:" $(@D)/logs/01_synth.log || true

$(ECO)/views: | $(BUILD)/zrf_top/views
	@mkdir -p $(@D)
	ln -sfn ../../zrf_top/views $@

$(ECO_BUILD)/zrf_quad: | $(BUILD)/zrf_quad/views.done
	@mkdir -p $(@D)
	ln -sfn ../zrf_quad $@

# the ECO on the finished 1.0 database
$(ECO)/stamps/eco: $(ECO_BASE).odb FORCE
	$(call stamp,$(call level_inputs,zrf_top) eco/eco.tcl $(BUILD)/zrf_top/stamps/finish,$(PNR) $(TOOL_VERSIONS))

$(ECO)/08_finish.odb: $(ECO)/stamps/eco $(ECO_BASE).odb | $(ECO)/views $(ECO_BUILD)/zrf_quad
	@mkdir -p $(@D)/logs
	@echo "ECO of zrf_top"
	@STAGE=finish BASE_DB=$(ECO_BASE).odb $(ECO_RUN) eco/eco.tcl > $(@D)/logs/08_eco.log 2>&1 \
	  || { tail -40 $(@D)/logs/08_eco.log; rm -f $@; exit 1; }
	@grep -h "^ECO:" $(@D)/logs/08_eco.log || true

$(ECO)/views.done: $(ECO)/08_finish.odb
	@for corner in slow typical fast; do \
	  STAGE=views CORNER=$$corner $(ECO_RUN) flow/lib/stage.tcl > $(ECO)/logs/views_$$corner.log 2>&1 \
	    || { tail -40 $(ECO)/logs/views_$$corner.log; exit 1; }; \
	done
	@touch $@

$(ECO)/08_finish.gds: $(ECO)/08_finish.odb
	klayout -zz -r flow/lib/gds_merge.py -rd layout_def=$(ECO)/08_finish.def -rd out=$@ \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(zrf_top_LEFS))" -rd gds="$(abspath $(CELL_GDS) $(zrf_top_GDS))" \
	  -rd tech=$(LAYER_TECH) -rd top=zrf_top > $(ECO)/logs/gds.log 2>&1 || { tail -20 $(ECO)/logs/gds.log; exit 1; }

eco-sources: $(ECO_DESIGN)
eco-synth: $(ECO)/01_synth.v
eco: $(ECO)/08_finish.gds $(ECO)/views.done $(ECO)/01_synth.v

.PHONY: eco eco-sources eco-synth

# The ECO's netlist against the changed sources, with the top's settings. The
# folder of the changed sources' synthesis gives the check no hints, since the
# ECO netlist is not that synthesis.
eco-equiv: $(ECO)/08_finish.odb $(ECO_DESIGN) $(zrf_top_EQUIV_LIBS)
	@EQUIV_CLOCKS="$(zrf_top_EQUIV_CLOCKS)" EQUIV_CONSTANTS="$(zrf_top_EQUIV_CONSTANTS)" \
	  EQUIV_LIBS="$(zrf_top_EQUIV_LIBS)" EQUIV_BLACKBOXES="$(zrf_top_EQUIV_BLACKBOXES)" \
	  EQUIV_REMOVE_PORTS="$(zrf_top_EQUIV_REMOVE_PORTS)" THREADS=$(THREADS) FLOW_BUILD=$(ECO_BUILD) EQUIV_HINTS=no \
	  $(EQUIV_CHECK) zrf_top $(ECO)/08_finish.v $(call json_files,$(ECO_DESIGN))

.PHONY: eco-equiv

# make signoff for release 1.1: the base builds and the ECO, the base's checksums against release 1.0,
# the sign-off of the quad and of the ECO, and the project's checks on the ECO's top
SIGNOFF_BUILDS := eco
SIGNOFF_BASE_CHECKS := base-check
SIGNOFF_RUNS := zrf_quad zrf_top_eco
TOP_BUILD := $(ECO)
TOP_SIGNOFF := zrf_top_eco
TOP_DESIGN := $(ECO_DESIGN)

signoff-equiv-eco:
	$(MAKE) --no-print-directory eco-equiv

signoff-base-check:
	$(MAKE) --no-print-directory base-check

# The rebuilt base and the quad's views equal those of release 1.0 by content. eco/release_1.0.sha256
# was written by base-sums in the build of the release 1.0 sign-off (a fresh clone of commit 85d5442).
BASE_FILES := zrf_quad/08_finish.def zrf_quad/zrf_quad.lef $(foreach corner,slow typical fast,zrf_quad/zrf_quad_$(corner).lib) \
  zrf_top/08_finish.def

base-check: $(ECO_BASE).def $(QUAD_VIEWS)
	cd $(BUILD) && sha256sum --check --strict $(abspath eco/release_1.0.sha256)

base-sums: $(ECO_BASE).def $(QUAD_VIEWS)
	cd $(BUILD) && sha256sum $(BASE_FILES) > $(abspath eco/release_1.0.sha256)

.PHONY: base-check base-sums signoff-equiv-eco signoff-base-check

# A metal-only change of the release on a scratch copy of the ECO's layout, to
# show that one changes a release bit by a wire alone (judged by
# signoff/zrf_top_release_trial.toml, keep base_layers).
TRIAL_BUILD := $(BUILD)/release_trial
TRIAL := $(TRIAL_BUILD)/zrf_top
TRIAL_RELEASE ?= 1 2

$(TRIAL)/08_finish.odb: $(ECO)/08_finish.odb eco/release_change.tcl
	@mkdir -p $(@D)/logs
	ln -sfn ../../zrf_top/views $(@D)/views
	ln -sfn ../zrf_quad $(TRIAL_BUILD)/zrf_quad
	@STAGE=finish BASE_DB=$(ECO)/08_finish.odb MAJOR=$(word 1,$(TRIAL_RELEASE)) MINOR=$(word 2,$(TRIAL_RELEASE)) \
	  DESIGN=zrf_top FLOW_BUILD=$(TRIAL_BUILD) $(PNR_RUN) eco/release_change.tcl > $(@D)/logs/release.log 2>&1 \
	  || { tail -40 $(@D)/logs/release.log; exit 1; }
	@grep -h "^RELEASE:" $(@D)/logs/release.log

$(TRIAL)/08_finish.gds: $(TRIAL)/08_finish.odb
	klayout -zz -r flow/lib/gds_merge.py -rd layout_def=$(TRIAL)/08_finish.def -rd out=$@ \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(zrf_top_LEFS))" -rd gds="$(abspath $(CELL_GDS) $(zrf_top_GDS))" \
	  -rd tech=$(LAYER_TECH) -rd top=zrf_top > $(TRIAL)/logs/gds.log 2>&1 || { tail -20 $(TRIAL)/logs/gds.log; exit 1; }

release-trial: $(TRIAL)/08_finish.gds $(ECO_DESIGN)
	BUILD=$(BUILD) scripts/id_read $(TRIAL)/08_finish.v $(call stage_file,zrf_quad,finish).v $(ECO_SOURCES)/tb/zrf_tb.sv \
	  $(shell printf '5a52%02x%02x' $(TRIAL_RELEASE))

.PHONY: release-trial

# continuous integration of the ECO: its bench and mutants on the changed sources, the ECO stage on the
# rebuilt base, its equivalence with the changed sources, and the checksums of the rebuilt base and the
# quad's views against those of 1.0. The 1.0 top's sources and bench are frozen,
# so its mutants, recorded at release 1.0, would give the same result in every run; the ECO's mutants on
# the changed sources stand for the top.
CI_STEPS := $(filter-out mutants-zrf_top,$(CI_STEPS)) bench-zrf_top_eco mutants-zrf_top_eco flow-eco equiv-eco base-check
ci-bench-zrf_top_eco ci-mutants-zrf_top_eco: $(ECO_DESIGN)

ci-flow-eco:
	@$(MAKE) --no-print-directory eco

ci-equiv-eco:
	@$(MAKE) --no-print-directory eco-equiv

ci-base-check:
	@$(MAKE) --no-print-directory base-check

.PHONY: ci-flow-eco ci-equiv-eco ci-base-check
