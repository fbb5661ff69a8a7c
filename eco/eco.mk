# status register as an ECO on the final top
# Release 1.0's RTL and flow stay as they are. The RTL change is a patch on a
# copy of the sources, and the edits start from the top's final database.
ECO_DIR := build/eco
ECO_REPORTS := $(ECO_DIR)/reports
ECO_SOURCE := $(ECO_DIR)/source
ECO_DESIGN := $(ECO_SOURCE)/designs/ssbic.json
ECO_PATCH := eco/status_register.patch
ECO_SCRIPT := eco/status_register.tcl
ECO_NETLIST := $(ECO_DIR)/1_synth.v
ECO_START_ODB := $(TOP_FINAL_ODB)
ECO_ODB := $(ECO_DIR)/5_eco.odb
ECO_SCAN_CHAINS := $(ECO_DIR)/scan_chains.json
ECO_FINAL_ODB := $(ECO_DIR)/final.odb
ECO_FINAL_DEF := $(ECO_DIR)/final.def
ECO_FINAL_SPEF := $(ECO_DIR)/final.spef
ECO_GDS := $(ECO_DIR)/final.gds
ECO_PICTURE := $(ECO_REPORTS)/top_routed.png

$(ECO_DIR)/stamps/%: FORCE
	@$(STAMP) $@ $(STAGE_INPUTS) -- '$(STAGE_SETTINGS)'

# patched copy of the sources
# The copy is made under another name and moved in place once the cases and
# the design description are written, so a failed step leaves no copy that
# make would take as current.
ECO_TREE_FILES := $(sort $(shell find rtl tb model designs -type f ! -path '*/__pycache__/*')) tests/make_cases.py

$(ECO_DIR)/stamps/source: STAGE_INPUTS = $(ECO_TREE_FILES) $(ECO_PATCH) eco/relocate_design.py
$(ECO_DIR)/stamps/source: STAGE_SETTINGS =

$(ECO_DESIGN): $(ECO_DIR)/stamps/source
	rm -rf $(ECO_SOURCE) $(ECO_SOURCE).part
	@mkdir -p $(ECO_SOURCE).part $(ECO_DIR)/logs
	cp --parents $(ECO_TREE_FILES) $(ECO_SOURCE).part
	patch -d $(ECO_SOURCE).part -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -i $(CURDIR)/$(ECO_PATCH)
	$(PYTHON) $(ECO_SOURCE).part/tests/make_cases.py > $(ECO_DIR)/logs/source_cases.log 2>&1
	$(PYTHON) eco/relocate_design.py $(ECO_SOURCE).part $(ECO_SOURCE)
	mv $(ECO_SOURCE).part $(ECO_SOURCE)

eco-source: $(ECO_DESIGN)

# four-state reset of the patched RTL, whose taken registers have no reset
reset-x-eco: $(ECO_DESIGN)
	$(PYTHON) tests/reset_x/run.py --rtl $(ECO_SOURCE)/rtl --build build/checks/reset_x_eco

# synthesis of the patched top, as for the release
ECO_RTL = $(shell $(PYTHON) flow/common/rtl_files.py ssbic --rtl $(ECO_SOURCE)/rtl 2>/dev/null)

$(ECO_DIR)/stamps/synth: $(ECO_DESIGN)
$(ECO_DIR)/stamps/synth: STAGE_INPUTS = $(ECO_RTL) flow/common/synth.tcl
$(ECO_DIR)/stamps/synth: STAGE_SETTINGS = $(SYNTH_SETTINGS) $(TOP_BLACKBOXES) $(SRAM_LIB)

$(ECO_NETLIST): $(ECO_DIR)/stamps/synth $(SLOW_LIBS)
	@test -n "$(ECO_RTL)" || { echo "eco-synth: no $(ECO_SOURCE)/rtl/ssbic.sv"; exit 1; }
	@mkdir -p $(ECO_DIR)/logs $(ECO_REPORTS)
	DESIGN=ssbic RTL_FILES="$(ECO_RTL)" BLACKBOXES="$(TOP_BLACKBOXES)" SYNTH_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(SRAM_LIB)" \
	  REPORTS_DIR=$(ECO_REPORTS) NETLIST=$@.part \
	  $(YOSYS) -c flow/common/synth.tcl > $(ECO_DIR)/logs/1_synth.log 2>&1
	mv $@.part $@

eco-synth: $(ECO_NETLIST)

# edits on the final database
# The sessions follow the release's ECO stage: extraction before the edits,
# the edits, and extraction after them. The scan chains are carried over with
# the edits.
ECO_ENV = $(filter-out REPORTS_DIR=%,$(TOP_ECO_ENV)) REPORTS_DIR=$(ECO_REPORTS)

$(ECO_DIR)/stamps/eco: $(ECO_START_ODB) $(TOP_SCAN_CHAINS) $(TILE_SLOW_LIB) $(TILE_FAST_LIB)
$(ECO_DIR)/stamps/eco: STAGE_INPUTS = $(ECO_SCRIPT) flow/top/eco.tcl $(ECO_START_ODB) $(TOP_SCAN_CHAINS) \
  $(TILE_SLOW_LIB) $(TILE_FAST_LIB) $(TOP_CORNER_SCRIPTS) $(TOP_FUNC_SDC)
$(ECO_DIR)/stamps/eco: STAGE_SETTINGS = $(TOP_ECO_SLEW_MARGIN) $(TOP_ECO_CAP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_SETUP_MARGIN) \
  $(TOP_ECO_DEMAPPER_SCALE_MARGIN) $(PLACE_DONT_USE) $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) $(CLOCK_WIRE_LAYER) $(TOP_BACKEND_THREADS)

$(ECO_ODB) $(ECO_SCAN_CHAINS) &: $(ECO_DIR)/stamps/eco $(CORNER_LIBS)
	@mkdir -p $(ECO_DIR)/logs $(ECO_REPORTS)
	$(ECO_ENV) ECO_STEP=before INPUT=$(ECO_START_ODB) SPEF=$(ECO_DIR)/5_eco_before.spef \
	  $(RUN_TOP_BACKEND) -log $(ECO_DIR)/logs/5_eco_before.log flow/top/eco.tcl > /dev/null
	rm -f $(ECO_DIR)/5_eco_access.txt $(ECO_SCAN_CHAINS)
	@# A session that meets DRT-1231 exits with 3 and names the net in the
	@# access file, and the edits run again, at most three sessions in all.
	for session in 1 2 3; do \
	  $(ECO_ENV) ECO_STEP=edit INPUT=$(ECO_START_ODB) SPEF=$(ECO_DIR)/5_eco_before.spef OUTPUT=$(ECO_ODB).part \
	    ACCESS_FILE=$(ECO_DIR)/5_eco_access.txt SCAN_CHAINS=$(TOP_SCAN_CHAINS) SCAN_CHAINS_OUTPUT=$(ECO_SCAN_CHAINS) \
	    $(RUN_TOP_BACKEND) -log $(ECO_DIR)/logs/5_eco_$$session.log $(ECO_SCRIPT) > /dev/null; \
	  status=$$?; test $$status -eq 3 || exit $$status; \
	  test $$session -lt 3 || { echo "eco: DRT-1231 in three sessions"; exit 1; }; \
	done
	@test -s $(ECO_SCAN_CHAINS) || { echo "eco: the edits wrote no $(ECO_SCAN_CHAINS)"; exit 1; }
	$(ECO_ENV) ECO_STEP=after INPUT=$(ECO_ODB).part SPEF=$(ECO_DIR)/5_eco_after.spef \
	  $(RUN_TOP_BACKEND) -log $(ECO_DIR)/logs/5_eco_after.log flow/top/eco.tcl > /dev/null
	@grep '^eco:' $(ECO_DIR)/logs/5_eco_after.log
	mv $(ECO_ODB).part $(ECO_ODB)

# fill, the final database and its DEF
$(ECO_DIR)/stamps/fill: $(ECO_ODB)
$(ECO_DIR)/stamps/fill: STAGE_INPUTS = $(ECO_ODB) flow/top/fill.tcl
$(ECO_DIR)/stamps/fill: STAGE_SETTINGS = $(FILL_CELLS) $(TOP_BACKEND_THREADS)

$(ECO_FINAL_ODB) $(ECO_FINAL_DEF) &: $(ECO_DIR)/stamps/fill
	INPUT=$(ECO_ODB) OUTPUT=$(ECO_FINAL_ODB) DEF=$(ECO_FINAL_DEF) FILL_CELLS="$(FILL_CELLS)" \
	  $(RUN_TOP_BACKEND) -log $(ECO_DIR)/logs/5_fill.log flow/top/fill.tcl > /dev/null

# extracted timing at both corners with the tile's hand-off views
$(ECO_DIR)/stamps/report_final: $(ECO_FINAL_ODB) $(TILE_SLOW_LIB) $(TILE_FAST_LIB) $(TILE_DIR)/reports/final_timing.txt
$(ECO_DIR)/stamps/report_final: STAGE_INPUTS = $(ECO_FINAL_ODB) $(TILE_SLOW_LIB) $(TILE_FAST_LIB) $(TILE_FINAL_CLOCK_REPORT) \
  flow/top/report_final.tcl $(TOP_CORNER_SCRIPTS) $(TOP_FUNC_SDC)
$(ECO_DIR)/stamps/report_final: STAGE_SETTINGS = $(PLACE_DONT_USE) $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) $(CLOCK_WIRE_LAYER) \
  $(TOP_BACKEND_THREADS)

$(ECO_FINAL_SPEF) $(ECO_REPORTS)/final_timing.txt &: $(ECO_DIR)/stamps/report_final $(CORNER_LIBS)
	INPUT=$(ECO_FINAL_ODB) SPEF=$(ECO_FINAL_SPEF) SDC=$(TOP_FUNC_SDC) REPORTS_DIR=$(ECO_REPORTS) \
	  SLOW_LIBS="$(TOP_FINAL_SLOW_LIBS)" FAST_LIBS="$(TOP_FINAL_FAST_LIBS)" TILE_CLOCK_REPORT=$(TILE_FINAL_CLOCK_REPORT) \
	  SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	  $(RUN_TOP_BACKEND) -log $(ECO_DIR)/logs/6_report.log flow/top/report_final.tcl > /dev/null

# GDS and layout picture
$(ECO_DIR)/stamps/gds: $(ECO_FINAL_DEF) $(TILE_GDS) $(TILE_LEF)
$(ECO_DIR)/stamps/gds: STAGE_INPUTS = $(ECO_FINAL_DEF) $(TILE_GDS) $(TILE_LEF) flow/top/stream.py
$(ECO_DIR)/stamps/gds: STAGE_SETTINGS = $(KLAYOUT_TECH) $(CELL_LEFS) $(CELL_GDS) $(SRAM_LEF) $(TOP_EMPTY_CELLS)

$(ECO_GDS): $(ECO_DIR)/stamps/gds
	DEF=$(ECO_FINAL_DEF) OUTPUT=$(@:.gds=.part.gds) DESIGN=ssbic TECH_FILE=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" \
	  TILE=ssbic_tile TILE_LEF=$(TILE_LEF) TILE_GDS=$(TILE_GDS) MACRO_LEFS="$(SRAM_LEF)" BLACK_BOXES="$(TOP_EMPTY_CELLS)" \
	  $(KLAYOUT_PYTHON) flow/top/stream.py > $(ECO_DIR)/logs/6_gds.log 2>&1
	mv $(@:.gds=.part.gds) $@

$(ECO_DIR)/stamps/picture: $(ECO_GDS)
$(ECO_DIR)/stamps/picture: STAGE_INPUTS = $(ECO_GDS) flow/tile/picture.py
$(ECO_DIR)/stamps/picture: STAGE_SETTINGS = $(TOP_PICTURE_LAYERS)

$(ECO_PICTURE): $(ECO_DIR)/stamps/picture
	GDS=$(ECO_GDS) OUTPUT=$@ SHOWN_LAYERS="$(TOP_PICTURE_LAYERS)" \
	  WIDTH=900 HEIGHT=500 $(KLAYOUT_PYTHON) flow/tile/picture.py > $(ECO_DIR)/logs/6_picture.log 2>&1

eco-top: $(ECO_FINAL_ODB) $(ECO_REPORTS)/final_timing.txt $(ECO_GDS) $(ECO_PICTURE)

eco: eco-source eco-synth eco-top eco-picture

# hand-off views: abstract LEF, routed netlist and SPEF
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_HANDOFF := $(ECO_VIEWS_DIR)/ssbic.lef $(ECO_VIEWS_DIR)/ssbic.v $(ECO_VIEWS_DIR)/ssbic.spef

$(ECO_DIR)/stamps/handoff: $(ECO_FINAL_ODB) $(ECO_FINAL_SPEF)
$(ECO_DIR)/stamps/handoff: STAGE_INPUTS = $(ECO_FINAL_ODB) $(ECO_FINAL_SPEF) $(TOP_FUNC_SDC) flow/common/handoff.tcl
$(ECO_DIR)/stamps/handoff: STAGE_SETTINGS = $(FILL_CELLS) $(TAP_CELL)

$(ECO_HANDOFF) &: $(ECO_DIR)/stamps/handoff
	@mkdir -p $(ECO_VIEWS_DIR) $(ECO_DIR)/logs
	INPUT=$(ECO_FINAL_ODB) NETLIST=$(ECO_VIEWS_DIR)/ssbic.v LEF=$(ECO_VIEWS_DIR)/ssbic.lef FILL_CELLS="$(FILL_CELLS)" TAP_CELL=$(TAP_CELL) \
	  $(RUN_OPENROAD) -log $(ECO_DIR)/logs/handoff.log flow/common/handoff.tcl > /dev/null
	cp $(ECO_FINAL_SPEF) $(ECO_VIEWS_DIR)/ssbic.spef

# constraints of each mode
ECO_MODE_SDCS := $(foreach mode,$(VIEW_MODES),$(ECO_VIEWS_DIR)/ssbic.$(mode).sdc)

define eco_mode_sdc
$(ECO_DIR)/stamps/handoff_$(1): $(ECO_FINAL_ODB) $(ECO_FINAL_SPEF) $(TILE_SLOW_LIB) $(TILE_TYPICAL_LIB) $(TILE_FAST_LIB)
$(ECO_DIR)/stamps/handoff_$(1): STAGE_INPUTS = $(ECO_FINAL_ODB) $(ECO_FINAL_SPEF) $(TILE_SLOW_LIB) $(TILE_TYPICAL_LIB) $(TILE_FAST_LIB) \
  constraints/ssbic.$(1).sdc flow/common/handoff.tcl
$(ECO_DIR)/stamps/handoff_$(1): STAGE_SETTINGS = $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(SRAM_LIB)

$(ECO_VIEWS_DIR)/ssbic.$(1).sdc: $(ECO_DIR)/stamps/handoff_$(1) $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)
	@mkdir -p $$(@D) $(ECO_DIR)/logs
	INPUT=$(ECO_FINAL_ODB) SPEF=$(ECO_FINAL_SPEF) SDC=constraints/ssbic.$(1).sdc SDC_OUTPUT=$$@ \
	  SS_LIBS="$(TOP_SS_LIBS)" TT_LIBS="$(TOP_TT_LIBS)" FF_LIBS="$(TOP_FF_LIBS)" \
	  $(RUN_OPENROAD) -log $(ECO_DIR)/logs/handoff_$(1).log flow/common/handoff.tcl > /dev/null
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call eco_mode_sdc,$(mode))))

# Liberty, one corner per session
ECO_VIEW_SDC_DIR := $(ECO_DIR)/timing_views
ECO_LIBS := $(foreach corner,ss tt ff,$(ECO_VIEWS_DIR)/ssbic_$(corner).lib)

define eco_view
$(ECO_DIR)/stamps/view_$(1): $(ECO_FINAL_ODB) $(ECO_FINAL_SPEF) $(ECO_VIEWS_DIR)/ssbic.func.sdc $(3)
$(ECO_DIR)/stamps/view_$(1): STAGE_INPUTS = $(ECO_FINAL_ODB) $(ECO_FINAL_SPEF) $(ECO_VIEWS_DIR)/ssbic.func.sdc $(3) flow/top/top_timing_view.tcl
$(ECO_DIR)/stamps/view_$(1): STAGE_SETTINGS = $(2) $(SRAM_LIB)

$(ECO_VIEWS_DIR)/ssbic_$(1).lib: $(ECO_DIR)/stamps/view_$(1) $(2)
	@mkdir -p $$(@D) $(ECO_VIEW_SDC_DIR) $(ECO_DIR)/logs
	INPUT=$(ECO_FINAL_ODB) SPEF=$(ECO_FINAL_SPEF) SDC=$(ECO_VIEWS_DIR)/ssbic.func.sdc VIEW_SDC=$(ECO_VIEW_SDC_DIR)/ssbic_$(1).sdc \
	  CORNER=$(1) CORNER_LIBS="$(2) $(SRAM_LIB) $(3)" OUTPUT=$$@.part \
	  $(RUN_OPENROAD) -log $(ECO_DIR)/logs/view_$(1).log flow/top/top_timing_view.tcl > /dev/null
	mv $$@.part $$@
endef

$(eval $(call eco_view,ss,$(SLOW_LIBS),$(TILE_SLOW_LIB)))
$(eval $(call eco_view,tt,$(TYPICAL_LIBS),$(TILE_TYPICAL_LIB)))
$(eval $(call eco_view,ff,$(FAST_LIBS),$(TILE_FAST_LIB)))

# The ECO keeps the outline, pins and blockages, so its abstract must be the
# release's, byte for byte.
eco-views: $(ECO_HANDOFF) $(ECO_MODE_SDCS) $(ECO_LIBS) $(TOP_VIEWS_DIR)/ssbic.lef
	@cmp $(ECO_VIEWS_DIR)/ssbic.lef $(TOP_VIEWS_DIR)/ssbic.lef || \
	  { echo "eco-views: $(ECO_VIEWS_DIR)/ssbic.lef differs from $(TOP_VIEWS_DIR)/ssbic.lef"; exit 1; }

# sign-off of the ECO'd top
ECO_SIGNOFF_RUN := build/signoff/ssbic_eco

signoff-eco: $(ECO_DESIGN) $(ECO_NETLIST) $(ECO_START_ODB) $(ECO_FINAL_ODB) $(ECO_GDS) $(TILE_VIEWS) $(TILE_GDS) signoff-supply eco-top
	$(SIGNOFF) run signoff/ssbic_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# own checks on the ECO'd top's databases, views and sign-off run
ECO_FLAT_BUILD := build/checks/flat_timing_eco
ECO_VIEWS_CHECK_BUILD := build/checks/views_eco

flat-timing-eco:
	@$(MAKE) --no-print-directory flat-timing FLAT_TOP_RUN=$(ECO_SIGNOFF_RUN) FLAT_TOP_DB=$(ECO_FINAL_ODB) FLAT_BUILD=$(ECO_FLAT_BUILD)

check-top-eco: $(ECO_FINAL_ODB) $(ECO_SCAN_CHAINS)
	$(OPENROAD_CHECK) flow/checks/vt_mix.py --db $(ECO_FINAL_ODB)
	$(OPENROAD_CHECK) flow/checks/broadcast_fanout.py --db $(ECO_FINAL_ODB)
	$(PYTHON) tests/scan_shift/run.py --db $(ECO_FINAL_ODB) --chains $(ECO_SCAN_CHAINS) \
	  --stub ssbic_tile --stub fakeregfile_64x64 --build build/checks/scan_shift_eco

check-views-eco: $(TILE_VIEWS) $(ECO_HANDOFF) $(ECO_MODE_SDCS) $(ECO_LIBS)
	$(VIEWS_CHECK) --design ssbic --views $(ECO_VIEWS_DIR) --build $(ECO_VIEWS_CHECK_BUILD)/top \
	  --macro-lefs $(SRAM_LEF) $(TILE_LEF) --slow-libs $(TOP_SS_LIBS) --typical-libs $(TOP_TT_LIBS) --fast-libs $(TOP_FF_LIBS) \
	  --flat-logs $(ECO_FLAT_BUILD)/slow.log $(ECO_FLAT_BUILD)/fast.log --flat-inputs $(ECO_FLAT_BUILD)/inputs.txt --database $(ECO_FINAL_ODB)

.PHONY: eco eco-source reset-x-eco eco-synth eco-top eco-views signoff-eco flat-timing-eco check-top-eco check-views-eco

# picture of the new cells on the routed top
ECO_CELLS_PICTURE := $(ECO_REPORTS)/eco_cells.png

$(ECO_DIR)/stamps/cells_picture: $(ECO_FINAL_ODB)
$(ECO_DIR)/stamps/cells_picture: STAGE_INPUTS = $(ECO_FINAL_ODB) $(ECO_REPORTS)/eco_changes.txt eco/picture_boxes.py flow/common/picture.py
$(ECO_DIR)/stamps/cells_picture: STAGE_SETTINGS =

$(ECO_CELLS_PICTURE): $(ECO_DIR)/stamps/cells_picture
	$(OPENROAD) -python -exit eco/picture_boxes.py $(ECO_FINAL_ODB) $(ECO_REPORTS)/eco_changes.txt $(ECO_DIR)/eco_cells.tsv \
	  > $(ECO_DIR)/logs/6_cells_picture.log 2>&1
	$(KLAYOUT_PYTHON) flow/common/picture.py $(ECO_DIR)/eco_cells.tsv $@ 900 >> $(ECO_DIR)/logs/6_cells_picture.log 2>&1

eco-picture: $(ECO_CELLS_PICTURE)

.PHONY: eco-picture
