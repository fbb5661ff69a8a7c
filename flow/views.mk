# hand-off constraints of each mode, at both levels
# Each is written in a session with the routed database and its SPEF at every
# corner, where the port budgets' reference register is found.
VIEW_MODES := func shift
TILE_MODE_SDCS := $(foreach mode,$(VIEW_MODES),$(TILE_VIEWS_DIR)/ssbic_tile.$(mode).sdc)
TOP_MODE_SDCS := $(foreach mode,$(VIEW_MODES),$(TOP_VIEWS_DIR)/ssbic.$(mode).sdc)

define tile_mode_sdc
$(TILE_DIR)/stamps/handoff_$(1): $(TILE_FINAL_ODB) $(TILE_FINAL_SPEF)
$(TILE_DIR)/stamps/handoff_$(1): STAGE_INPUTS = $(TILE_FINAL_ODB) $(TILE_FINAL_SPEF) constraints/ssbic_tile.$(1).sdc flow/common/handoff.tcl
$(TILE_DIR)/stamps/handoff_$(1): STAGE_SETTINGS = $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)

$(TILE_VIEWS_DIR)/ssbic_tile.$(1).sdc: $(TILE_DIR)/stamps/handoff_$(1) $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)
	@mkdir -p $$(@D) $(TILE_DIR)/logs
	INPUT=$(TILE_FINAL_ODB) SPEF=$(TILE_FINAL_SPEF) SDC=constraints/ssbic_tile.$(1).sdc SDC_OUTPUT=$$@ \
	  SS_LIBS="$(SLOW_LIBS)" TT_LIBS="$(TYPICAL_LIBS)" FF_LIBS="$(FAST_LIBS)" \
	  $(RUN_OPENROAD) -log $(TILE_DIR)/logs/handoff_$(1).log flow/common/handoff.tcl > /dev/null
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call tile_mode_sdc,$(mode))))

TOP_SS_LIBS = $(SLOW_LIBS) $(SRAM_LIB) $(TILE_SLOW_LIB)
TOP_TT_LIBS = $(TYPICAL_LIBS) $(SRAM_LIB) $(TILE_TYPICAL_LIB)
TOP_FF_LIBS = $(FAST_LIBS) $(SRAM_LIB) $(TILE_FAST_LIB)

define top_mode_sdc
$(TOP_DIR)/stamps/handoff_$(1): $(TOP_FINAL_ODB) $(TOP_FINAL_SPEF) $(TILE_SLOW_LIB) $(TILE_TYPICAL_LIB) $(TILE_FAST_LIB)
$(TOP_DIR)/stamps/handoff_$(1): STAGE_INPUTS = $(TOP_FINAL_ODB) $(TOP_FINAL_SPEF) $(TILE_SLOW_LIB) $(TILE_TYPICAL_LIB) $(TILE_FAST_LIB) \
  constraints/ssbic.$(1).sdc flow/common/handoff.tcl
$(TOP_DIR)/stamps/handoff_$(1): STAGE_SETTINGS = $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(SRAM_LIB)

$(TOP_VIEWS_DIR)/ssbic.$(1).sdc: $(TOP_DIR)/stamps/handoff_$(1) $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)
	@mkdir -p $$(@D) $(TOP_DIR)/logs
	INPUT=$(TOP_FINAL_ODB) SPEF=$(TOP_FINAL_SPEF) SDC=constraints/ssbic.$(1).sdc SDC_OUTPUT=$$@ \
	  SS_LIBS="$(TOP_SS_LIBS)" TT_LIBS="$(TOP_TT_LIBS)" FF_LIBS="$(TOP_FF_LIBS)" \
	  $(RUN_OPENROAD) -log $(TOP_DIR)/logs/handoff_$(1).log flow/common/handoff.tcl > /dev/null
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call top_mode_sdc,$(mode))))

# top Liberty, one corner per session
# The tiles are timed through their hand-off view of the same corner. The
# SRAMs have a typical view only, which serves every corner.
TOP_VIEW_SDC_DIR := $(TOP_DIR)/timing_views
TOP_LIBS := $(foreach corner,ss tt ff,$(TOP_VIEWS_DIR)/ssbic_$(corner).lib)

define top_view
$(TOP_DIR)/stamps/view_$(1): $(TOP_FINAL_ODB) $(TOP_FINAL_SPEF) $(TOP_VIEWS_DIR)/ssbic.func.sdc $(3)
$(TOP_DIR)/stamps/view_$(1): STAGE_INPUTS = $(TOP_FINAL_ODB) $(TOP_FINAL_SPEF) $(TOP_VIEWS_DIR)/ssbic.func.sdc $(3) flow/top/top_timing_view.tcl
$(TOP_DIR)/stamps/view_$(1): STAGE_SETTINGS = $(2) $(SRAM_LIB)

$(TOP_VIEWS_DIR)/ssbic_$(1).lib: $(TOP_DIR)/stamps/view_$(1) $(2)
	@mkdir -p $$(@D) $(TOP_VIEW_SDC_DIR) $(TOP_DIR)/logs
	INPUT=$(TOP_FINAL_ODB) SPEF=$(TOP_FINAL_SPEF) SDC=$(TOP_VIEWS_DIR)/ssbic.func.sdc VIEW_SDC=$(TOP_VIEW_SDC_DIR)/ssbic_$(1).sdc \
	  CORNER=$(1) CORNER_LIBS="$(2) $(SRAM_LIB) $(3)" OUTPUT=$$@.part \
	  $(RUN_OPENROAD) -log $(TOP_DIR)/logs/view_$(1).log flow/top/top_timing_view.tcl > /dev/null
	mv $$@.part $$@
endef

$(eval $(call top_view,ss,$(SLOW_LIBS),$(TILE_SLOW_LIB)))
$(eval $(call top_view,tt,$(TYPICAL_LIBS),$(TILE_TYPICAL_LIB)))
$(eval $(call top_view,ff,$(FAST_LIBS),$(TILE_FAST_LIB)))

tile-views: $(TILE_MODE_SDCS)
top-views: $(TOP_MODE_SDCS) $(TOP_LIBS)

# own check of the views of both levels
# The top's port timing is held to flat timing, whose run must have read the
# database that the views were written from.
VIEWS_CHECK_BUILD ?= build/checks/views
VIEWS_CHECK = $(PYTHON) flow/checks/views.py --openroad $(OPENROAD) --threads $(THREADS) --tech-lef $(TECH_LEF) --cell-lefs $(CELL_LEFS)

check-views: $(TILE_VIEWS) $(TILE_HANDOFF) $(TILE_MODE_SDCS) $(TOP_HANDOFF) $(TOP_MODE_SDCS) $(TOP_LIBS)
	$(VIEWS_CHECK) --design ssbic_tile --views $(TILE_VIEWS_DIR) --build $(VIEWS_CHECK_BUILD)/tile \
	  --slow-libs $(SLOW_LIBS) --typical-libs $(TYPICAL_LIBS) --fast-libs $(FAST_LIBS)
	$(VIEWS_CHECK) --design ssbic --views $(TOP_VIEWS_DIR) --build $(VIEWS_CHECK_BUILD)/top \
	  --macro-lefs $(SRAM_LEF) $(TILE_LEF) --slow-libs $(TOP_SS_LIBS) --typical-libs $(TOP_TT_LIBS) --fast-libs $(TOP_FF_LIBS) \
	  --flat-logs $(FLAT_BUILD)/slow.log $(FLAT_BUILD)/fast.log --flat-inputs $(FLAT_BUILD)/inputs.txt --database $(TOP_FINAL_ODB)

.PHONY: check-views
