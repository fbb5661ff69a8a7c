TOP_FINAL_ODB := $(TOP_DIR)/final.odb
TOP_FINAL_DEF := $(TOP_DIR)/final.def
TOP_FINAL_SPEF := $(TOP_DIR)/final.spef
TOP_GDS := $(TOP_DIR)/final.gds
TOP_PICTURE := $(TOP_DIR)/reports/top_routed.png

# ECO on the routed top, with extracted parasitics and the tile's hand-off
# views, then an incremental route
TOP_ECO_ODB := $(TOP_DIR)/5_3_eco.odb
TOP_ECO_SLEW_MARGIN := 10
TOP_ECO_CAP_MARGIN := 10
TOP_ECO_HOLD_MARGIN := 5
TOP_ECO_SETUP_MARGIN := 5
TOP_ECO_DEMAPPER_SCALE_MARGIN := 6

$(TOP_DIR)/stamps/eco: $(TOP_DETAIL_ROUTE_ODB) $(TILE_SLOW_LIB) $(TILE_FAST_LIB)
$(TOP_DIR)/stamps/eco: STAGE_INPUTS = $(TOP_DETAIL_ROUTE_ODB) $(TILE_SLOW_LIB) $(TILE_FAST_LIB) flow/top/eco.tcl \
  $(TOP_CORNER_SCRIPTS) $(TOP_FUNC_SDC)
$(TOP_DIR)/stamps/eco: STAGE_SETTINGS = $(TOP_ECO_SLEW_MARGIN) $(TOP_ECO_CAP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_DEMAPPER_SCALE_MARGIN) \
  $(PLACE_DONT_USE) $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) $(CLOCK_WIRE_LAYER) $(TOP_BACKEND_THREADS)

TOP_ECO_ENV = SDC=$(TOP_FUNC_SDC) REPORTS_DIR=$(TOP_DIR)/reports \
  SLOW_LIBS="$(TOP_FINAL_SLOW_LIBS)" FAST_LIBS="$(TOP_FINAL_FAST_LIBS)" \
  SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
  SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) CAP_MARGIN=$(TOP_ECO_CAP_MARGIN) HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
  DEMAPPER_SCALE_MARGIN=$(TOP_ECO_DEMAPPER_SCALE_MARGIN)

$(TOP_ECO_ODB): $(TOP_DIR)/stamps/eco $(CORNER_LIBS)
	$(TOP_ECO_ENV) ECO_STEP=before INPUT=$(TOP_DETAIL_ROUTE_ODB) SPEF=$(TOP_DIR)/5_3_eco_before.spef \
	  $(RUN_TOP_BACKEND) -log $(TOP_DIR)/logs/5_3_eco_before.log flow/top/eco.tcl > /dev/null
	rm -f $(TOP_DIR)/5_3_eco_access.txt
	@# A session that meets DRT-1231 exits with 3 and names the net in the
	@# access file; the edits then run again from the routed database, at most
	@# three sessions in all.
	for session in 1 2 3; do \
	  $(TOP_ECO_ENV) ECO_STEP=edit INPUT=$(TOP_DETAIL_ROUTE_ODB) SPEF=$(TOP_DIR)/5_3_eco_before.spef OUTPUT=$@.part \
	    ACCESS_FILE=$(TOP_DIR)/5_3_eco_access.txt \
	    $(RUN_TOP_BACKEND) -log $(TOP_DIR)/logs/5_3_eco_$$session.log flow/top/eco.tcl > /dev/null; \
	  status=$$?; test $$status -eq 3 || exit $$status; \
	  test $$session -lt 3 || { echo "eco: DRT-1231 in three sessions"; exit 1; }; \
	done
	$(TOP_ECO_ENV) ECO_STEP=after INPUT=$@.part SPEF=$(TOP_DIR)/5_3_eco_after.spef \
	  $(RUN_TOP_BACKEND) -log $(TOP_DIR)/logs/5_3_eco_after.log flow/top/eco.tcl > /dev/null
	@grep '^eco:' $(TOP_DIR)/logs/5_3_eco_after.log
	mv $@.part $@

eco-top: $(TOP_ECO_ODB)

# fill of the spine rows, the final database and its DEF
$(TOP_DIR)/stamps/fill: $(TOP_ECO_ODB)
$(TOP_DIR)/stamps/fill: STAGE_INPUTS = $(TOP_ECO_ODB) flow/top/fill.tcl
$(TOP_DIR)/stamps/fill: STAGE_SETTINGS = $(FILL_CELLS) $(TOP_BACKEND_THREADS)

$(TOP_FINAL_ODB) $(TOP_FINAL_DEF) &: $(TOP_DIR)/stamps/fill
	INPUT=$(TOP_ECO_ODB) OUTPUT=$(TOP_FINAL_ODB) DEF=$(TOP_FINAL_DEF) FILL_CELLS="$(FILL_CELLS)" \
	  $(RUN_TOP_BACKEND) -log $(TOP_DIR)/logs/5_3_fill.log flow/top/fill.tcl > /dev/null

# extracted timing at both corners with the tile's hand-off views
TOP_FINAL_SLOW_LIBS = $(SLOW_LIBS) $(SRAM_LIB) $(TILE_SLOW_LIB)
TOP_FINAL_FAST_LIBS = $(FAST_LIBS) $(SRAM_LIB) $(TILE_FAST_LIB)
TILE_FINAL_CLOCK_REPORT := $(TILE_DIR)/reports/final_clock.txt

$(TOP_DIR)/stamps/report_final: $(TOP_FINAL_ODB) $(TILE_SLOW_LIB) $(TILE_FAST_LIB) $(TILE_DIR)/reports/final_timing.txt
$(TOP_DIR)/stamps/report_final: STAGE_INPUTS = $(TOP_FINAL_ODB) $(TILE_SLOW_LIB) $(TILE_FAST_LIB) $(TILE_FINAL_CLOCK_REPORT) \
  flow/top/report_final.tcl $(TOP_CORNER_SCRIPTS) $(TOP_FUNC_SDC)
$(TOP_DIR)/stamps/report_final: STAGE_SETTINGS = $(PLACE_DONT_USE) $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) $(CLOCK_WIRE_LAYER) \
  $(TOP_BACKEND_THREADS)

$(TOP_FINAL_SPEF) $(TOP_DIR)/reports/final_timing.txt &: $(TOP_DIR)/stamps/report_final $(CORNER_LIBS)
	INPUT=$(TOP_FINAL_ODB) SPEF=$(TOP_FINAL_SPEF) SDC=$(TOP_FUNC_SDC) REPORTS_DIR=$(TOP_DIR)/reports \
	  SLOW_LIBS="$(TOP_FINAL_SLOW_LIBS)" FAST_LIBS="$(TOP_FINAL_FAST_LIBS)" TILE_CLOCK_REPORT=$(TILE_FINAL_CLOCK_REPORT) \
	  SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	  $(RUN_TOP_BACKEND) -log $(TOP_DIR)/logs/6_report.log flow/top/report_final.tcl > /dev/null

report-top: $(TOP_DIR)/reports/final_timing.txt

# GDS from the final DEF, the kit's cell layouts and the tile's GDS
# The SRAMs have no layout in the kit and stay empty cells.
TOP_EMPTY_CELLS := fakeregfile_64x64

$(TOP_DIR)/stamps/gds: $(TOP_FINAL_DEF) $(TILE_GDS) $(TILE_LEF)
$(TOP_DIR)/stamps/gds: STAGE_INPUTS = $(TOP_FINAL_DEF) $(TILE_GDS) $(TILE_LEF) flow/top/stream.py
$(TOP_DIR)/stamps/gds: STAGE_SETTINGS = $(KLAYOUT_TECH) $(CELL_LEFS) $(CELL_GDS) $(SRAM_LEF) $(TOP_EMPTY_CELLS)

$(TOP_GDS): $(TOP_DIR)/stamps/gds
	DEF=$(TOP_FINAL_DEF) OUTPUT=$(@:.gds=.part.gds) DESIGN=ssbic TECH_FILE=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" \
	  TILE=ssbic_tile TILE_LEF=$(TILE_LEF) TILE_GDS=$(TILE_GDS) MACRO_LEFS="$(SRAM_LEF)" BLACK_BOXES="$(TOP_EMPTY_CELLS)" \
	  $(KLAYOUT_PYTHON) flow/top/stream.py > $(TOP_DIR)/logs/6_gds.log 2>&1
	mv $(@:.gds=.part.gds) $@

# layout picture, signal layers M2 to M7
TOP_PICTURE_LAYERS := $(PICTURE_LAYERS) 70:9050c0

$(TOP_DIR)/stamps/picture: $(TOP_GDS)
$(TOP_DIR)/stamps/picture: STAGE_INPUTS = $(TOP_GDS) flow/tile/picture.py
$(TOP_DIR)/stamps/picture: STAGE_SETTINGS = $(TOP_PICTURE_LAYERS)

$(TOP_PICTURE): $(TOP_DIR)/stamps/picture
	GDS=$(TOP_GDS) OUTPUT=$@ SHOWN_LAYERS="$(TOP_PICTURE_LAYERS)" \
	  WIDTH=900 HEIGHT=500 $(KLAYOUT_PYTHON) flow/tile/picture.py > $(TOP_DIR)/logs/6_picture.log 2>&1

gds-top: $(TOP_GDS) $(TOP_PICTURE)

.PHONY: eco-top report-top gds-top top-views

# hand-off of the top: abstract LEF, routed netlist and SPEF
TOP_VIEWS_DIR := $(TOP_DIR)/views
TOP_HANDOFF := $(TOP_VIEWS_DIR)/ssbic.lef $(TOP_VIEWS_DIR)/ssbic.v $(TOP_VIEWS_DIR)/ssbic.spef

$(TOP_DIR)/stamps/handoff: $(TOP_FINAL_ODB) $(TOP_FINAL_SPEF)
$(TOP_DIR)/stamps/handoff: STAGE_INPUTS = $(TOP_FINAL_ODB) $(TOP_FINAL_SPEF) $(TOP_FUNC_SDC) flow/common/handoff.tcl
$(TOP_DIR)/stamps/handoff: STAGE_SETTINGS = $(FILL_CELLS) $(TAP_CELL)

$(TOP_HANDOFF) &: $(TOP_DIR)/stamps/handoff
	@mkdir -p $(TOP_VIEWS_DIR)
	INPUT=$(TOP_FINAL_ODB) NETLIST=$(TOP_VIEWS_DIR)/ssbic.v LEF=$(TOP_VIEWS_DIR)/ssbic.lef FILL_CELLS="$(FILL_CELLS)" TAP_CELL=$(TAP_CELL) \
	  $(RUN_OPENROAD) -log $(TOP_DIR)/logs/handoff.log flow/common/handoff.tcl > /dev/null
	cp $(TOP_FINAL_SPEF) $(TOP_VIEWS_DIR)/ssbic.spef

top-views: $(TOP_HANDOFF)
