TOP_LEVELS := zrf_top
zrf_top_JSON := design.json
zrf_top_SDC := constraints/zrf_top_func.sdc
zrf_top_MODES := func bist shift

SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TOP_SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
TOP_VIEWS := $(BUILD)/zrf_top/views
TOP_SRAM_LIBS := $(foreach sram,$(TOP_SRAMS),$(TOP_VIEWS)/$(sram)_TT_1p8V_25C.lib)
TOP_SRAM_LEFS := $(foreach sram,$(TOP_SRAMS),$(TOP_VIEWS)/$(sram).lef)
QUAD_VIEWS := $(BUILD)/zrf_quad/views.done
QUAD_FILES := $(BUILD)/zrf_quad/zrf_quad.lef $(foreach corner,slow typical fast,$(BUILD)/zrf_quad/zrf_quad_$(corner).lib)

# The kit's SRAM views limit the address and mask slews to 0.04 ns, which no
# cell meets. The copies drop that limit, and the SDC sets its own.
$(TOP_VIEWS)/%_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# The SRAM abstracts have no antenna values, so the router would not protect
# the nets into them. The copies give every input pin a gate area.
$(TOP_VIEWS)/%.lef: $(SRAM_KIT)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(QUAD_FILES): $(QUAD_VIEWS)

# The quad is a black box to synthesis, timed by its slow view.
zrf_top_SYNTH_LIBS := $(TOP_SRAM_LIBS) $(BUILD)/zrf_quad/zrf_quad_slow.lib
zrf_top_SYNTH_LEFS := $(TOP_SRAM_LEFS) $(BUILD)/zrf_quad/zrf_quad.lef
zrf_top_BLACKBOXES := zrf_quad
$(BUILD)/zrf_top/stamps/synth: $(zrf_top_SYNTH_LIBS) $(zrf_top_SYNTH_LEFS)

# files that the floorplan sources, and the views that every stage reads
zrf_top_INPUTS := flow/zrf_top/grid.tcl flow/zrf_top/utilization.tcl flow/zrf_top/static.tcl $(TOP_SRAM_LIBS) $(TOP_SRAM_LEFS) $(QUAD_FILES)
$(BUILD)/zrf_top/stamps/floorplan: $(TOP_SRAM_LIBS) $(TOP_SRAM_LEFS) $(QUAD_FILES)

# macros of the GDS merge and the picture
zrf_top_LEFS := $(TOP_SRAM_LEFS) $(BUILD)/zrf_quad/zrf_quad.lef
zrf_top_GDS := $(foreach sram,$(TOP_SRAMS),$(SRAM_KIT)/gds/$(sram).gds) $(BUILD)/zrf_quad/08_finish.gds
image: export EXTRA_LEFS := $(if $(filter zrf_top,$(DESIGN)),$(zrf_top_LEFS))
