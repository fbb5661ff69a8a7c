include flow/common/settings.mk

TILE_DIR := build/tile
TOP_DIR := build/top
STAMP := $(PYTHON) flow/common/stamp.py
RUN_OPENROAD := $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
RUN_PYTHON := $(OPENROAD) -python -exit -threads $(THREADS)

# what the top's flow reads of the tile
TILE_NETLIST := $(TILE_DIR)/1_synth.v
TILE_GLOBAL_ODB := $(TILE_DIR)/3_place_global.odb
TILE_PLACED_ODB := $(TILE_DIR)/3_place.odb
TILE_SCAN_CHAINS := $(TILE_DIR)/scan_chains.json
TILE_FUNC_SDC := constraints/ssbic_tile.func.sdc
TILE_SHIFT_SDC := constraints/ssbic_tile.shift.sdc
TOP_NETLIST := $(TOP_DIR)/1_synth.v
TOP_FUNC_SDC := constraints/ssbic.func.sdc
TOP_SHIFT_SDC := constraints/ssbic.shift.sdc

export PLATFORM_DIR THREADS TECH_LEF CELL_LEFS SLOW_LIBS FLOP_LIB ABC_DELAY_PS
export TIE_HIGH TIE_LOW PORT_BUFFER SYNTH_DONT_USE PLACE_DONT_USE
export SIGNAL_LAYERS CLOCK_LAYERS CLOCK_WIRE_LAYER
export FLOW_DIR := $(CURDIR)/flow

.PHONY: check-tile reset-x tap-delay all synth-tile place-tile cts-tile global-route-tile route-tile report-tile gds-tile synth-top cells ci-flow scan-shift-placed check-stage check-floorplan clean-tile clean-top FORCE
all: gds-tile report-tile tile-views gds-top report-top top-views eco eco-views

# kit liberty, unpacked
$(KIT_DIR)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@.part && mv $@.part $@

$(KIT_DIR)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# A stage reruns when the hash of its inputs and settings changes, not their
# dates. The stamp is rewritten only when the hash differs.
$(TILE_DIR)/stamps/%: FORCE
	@$(STAMP) $@ $(STAGE_INPUTS) -- '$(STAGE_SETTINGS)'

$(TOP_DIR)/stamps/%: FORCE
	@$(STAMP) $@ $(STAGE_INPUTS) -- '$(STAGE_SETTINGS)'

FORCE:

# tile synthesis
TILE_RTL := $(shell $(PYTHON) flow/common/rtl_files.py ssbic_tile)
SYNTH_SETTINGS = $(VT_FLAVORS) $(ABC_DELAY_PS) $(SYNTH_DONT_USE) $(FLOP_LIB) $(TIE_HIGH) $(TIE_LOW) $(PORT_BUFFER) $(SLOW_LIBS)

$(TILE_DIR)/stamps/synth: STAGE_INPUTS = $(TILE_RTL) flow/common/synth.tcl
$(TILE_DIR)/stamps/synth: STAGE_SETTINGS = $(SYNTH_SETTINGS)

$(TILE_NETLIST): $(TILE_DIR)/stamps/synth $(SLOW_LIBS)
	@mkdir -p $(TILE_DIR)/logs $(TILE_DIR)/reports
	DESIGN=ssbic_tile RTL_FILES="$(TILE_RTL)" BLACKBOXES="" SYNTH_LIBS="$(SLOW_LIBS)" MACRO_LIBS="" \
	  REPORTS_DIR=$(TILE_DIR)/reports NETLIST=$@.part \
	  $(YOSYS) -c flow/common/synth.tcl > $(TILE_DIR)/logs/1_synth.log 2>&1
	mv $@.part $@

synth-tile: $(TILE_NETLIST)

# tile floorplan and pins
SCAN_GROWTH := 1.12
REPAIR_GROWTH := 1.16
UTILIZATION := 0.60
ASPECT := 3
# The outline is frozen: run tile-5 routed 3,522 um2 of cells and taps, so
# a core of 47.736 x 124.2 um holds them at 60% with room for the tap copies.
# The width is kept for the pin field on the south edge.
CORE_SIZE ?= 47.736 124.2

$(TILE_DIR)/stamps/floorplan: $(TILE_NETLIST)
$(TILE_DIR)/stamps/floorplan: STAGE_INPUTS = $(TILE_NETLIST) flow/tile/floorplan.py
$(TILE_DIR)/stamps/floorplan: STAGE_SETTINGS = $(SCAN_GROWTH) $(REPAIR_GROWTH) $(UTILIZATION) $(ASPECT) $(CORE_SIZE) $(CELL_LEFS)

$(TILE_DIR)/2_1_floorplan.odb: $(TILE_DIR)/stamps/floorplan
	NETLIST=$(TILE_NETLIST) DESIGN=ssbic_tile OUTPUT=$@ REPORTS_DIR=$(TILE_DIR)/reports \
	  SCAN_GROWTH=$(SCAN_GROWTH) REPAIR_GROWTH=$(REPAIR_GROWTH) UTILIZATION=$(UTILIZATION) ASPECT=$(ASPECT) CORE_SIZE="$(CORE_SIZE)" \
	  $(RUN_PYTHON) flow/tile/floorplan.py > $(TILE_DIR)/logs/2_1_floorplan.log 2>&1

# scan flops
$(TILE_DIR)/stamps/scan: $(TILE_DIR)/2_1_floorplan.odb
$(TILE_DIR)/stamps/scan: STAGE_INPUTS = $(TILE_DIR)/2_1_floorplan.odb flow/common/scan.py
$(TILE_DIR)/stamps/scan: STAGE_SETTINGS =

$(TILE_DIR)/2_2_scan.odb: $(TILE_DIR)/stamps/scan
	SCAN_STEP=replace INPUT=$(TILE_DIR)/2_1_floorplan.odb OUTPUT=$@ \
	  $(RUN_PYTHON) flow/common/scan.py > $(TILE_DIR)/logs/2_2_scan.log 2>&1

# taps
$(TILE_DIR)/stamps/tapcell: $(TILE_DIR)/2_2_scan.odb
$(TILE_DIR)/stamps/tapcell: STAGE_INPUTS = $(TILE_DIR)/2_2_scan.odb flow/tile/tapcell.tcl
$(TILE_DIR)/stamps/tapcell: STAGE_SETTINGS = $(TAP_CELL)

$(TILE_DIR)/2_3_tapcell.odb: $(TILE_DIR)/stamps/tapcell
	INPUT=$(TILE_DIR)/2_2_scan.odb OUTPUT=$@ TAP_CELL_NAME=$(TAP_CELL) MACRO_ROWS_HALO_X=2 MACRO_ROWS_HALO_Y=2 \
	  $(RUN_OPENROAD) -log $(TILE_DIR)/logs/2_3_tapcell.log flow/tile/tapcell.tcl > /dev/null

# power grid
STRAP_PITCH := 5.4

$(TILE_DIR)/stamps/pdn: $(TILE_DIR)/2_3_tapcell.odb
$(TILE_DIR)/stamps/pdn: STAGE_INPUTS = $(TILE_DIR)/2_3_tapcell.odb flow/tile/pdn.tcl
$(TILE_DIR)/stamps/pdn: STAGE_SETTINGS = $(STRAP_PITCH)

$(TILE_DIR)/2_4_pdn.odb $(TILE_DIR)/reports/supply_stacks.txt &: $(TILE_DIR)/stamps/pdn
	INPUT=$(TILE_DIR)/2_3_tapcell.odb OUTPUT=$@ REPORTS_DIR=$(TILE_DIR)/reports STRAP_PITCH=$(STRAP_PITCH) \
	  $(RUN_OPENROAD) -log $(TILE_DIR)/logs/2_4_pdn.log flow/tile/pdn.tcl > /dev/null

# global placement
PLACE_DENSITY := 0.62
TIMING_SCRIPTS := flow/common/open.tcl flow/common/timing_setup.tcl

$(TILE_DIR)/stamps/place_global: $(TILE_DIR)/2_4_pdn.odb
$(TILE_DIR)/stamps/place_global: STAGE_INPUTS = $(TILE_DIR)/2_4_pdn.odb flow/tile/place_global.tcl $(TIMING_SCRIPTS) $(TILE_FUNC_SDC)
$(TILE_DIR)/stamps/place_global: STAGE_SETTINGS = $(PLACE_DENSITY) $(PLACE_DONT_USE) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(CLOCK_WIRE_LAYER)

$(TILE_DIR)/3_1_global.odb: $(TILE_DIR)/stamps/place_global $(SLOW_LIBS)
	INPUT=$(TILE_DIR)/2_4_pdn.odb OUTPUT=$@ SDC=$(TILE_FUNC_SDC) PLACE_DENSITY=$(PLACE_DENSITY) \
	  $(RUN_OPENROAD) -log $(TILE_DIR)/logs/3_1_global.log flow/tile/place_global.tcl > /dev/null

# scan chains by location
$(TILE_DIR)/stamps/stitch: $(TILE_DIR)/3_1_global.odb
$(TILE_DIR)/stamps/stitch: STAGE_INPUTS = $(TILE_DIR)/3_1_global.odb flow/common/scan.py
$(TILE_DIR)/stamps/stitch: STAGE_SETTINGS =

$(TILE_GLOBAL_ODB): $(TILE_DIR)/stamps/stitch
	SCAN_STEP=stitch INPUT=$(TILE_DIR)/3_1_global.odb OUTPUT=$@ CHAINS_JSON=$(TILE_SCAN_CHAINS) \
	  $(RUN_PYTHON) flow/common/scan.py > $(TILE_DIR)/logs/3_2_stitch.log 2>&1

# repair and detailed placement
$(TILE_DIR)/stamps/place_detail: $(TILE_GLOBAL_ODB)
$(TILE_DIR)/stamps/place_detail: STAGE_INPUTS = $(TILE_GLOBAL_ODB) flow/tile/place_detail.tcl $(TIMING_SCRIPTS) $(TILE_FUNC_SDC)
$(TILE_DIR)/stamps/place_detail: STAGE_SETTINGS = $(PLACE_DONT_USE) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(TIE_HIGH) $(TIE_LOW)

$(TILE_PLACED_ODB): $(TILE_DIR)/stamps/place_detail $(SLOW_LIBS)
	INPUT=$(TILE_GLOBAL_ODB) OUTPUT=$@ SDC=$(TILE_FUNC_SDC) \
	  $(RUN_OPENROAD) -log $(TILE_DIR)/logs/3_3_place_detail.log flow/tile/place_detail.tcl > /dev/null

# placed timing at the slow corner
CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

$(TILE_DIR)/stamps/report_place: $(TILE_PLACED_ODB)
$(TILE_DIR)/stamps/report_place: STAGE_INPUTS = $(TILE_PLACED_ODB) flow/tile/report_place.tcl $(TIMING_SCRIPTS) $(TILE_FUNC_SDC)
$(TILE_DIR)/stamps/report_place: STAGE_SETTINGS = $(CLOCK_BUFFERS)

$(TILE_DIR)/reports/place_timing.txt: $(TILE_DIR)/stamps/report_place
	INPUT=$(TILE_PLACED_ODB) SDC=$(TILE_FUNC_SDC) REPORTS_DIR=$(TILE_DIR)/reports CLOCK_BUFFERS="$(CLOCK_BUFFERS)" \
	  $(RUN_OPENROAD) -log $(TILE_DIR)/logs/3_4_report.log flow/tile/report_place.tcl > /dev/null

place-tile: $(TILE_DIR)/reports/place_timing.txt

# back-end stages, on a fixed number of threads
BACKEND_THREADS := 8
RUN_BACKEND := $(OPENROAD) -no_init -no_splash -exit -threads $(BACKEND_THREADS)
CORNER_SCRIPTS := flow/tile/open_corners.tcl flow/common/timing_setup.tcl flow/tile/reports.tcl
CORNER_LIBS := $(SLOW_LIBS) $(FAST_LIBS)
TILE_CTS_ODB := $(TILE_DIR)/4_cts.odb
TILE_GLOBAL_ROUTE_ODB := $(TILE_DIR)/5_1_global_route.odb
TILE_ROUTED_ODB := $(TILE_DIR)/5_2_route.odb
TILE_FINAL_ODB := $(TILE_DIR)/final.odb
TILE_FINAL_DEF := $(TILE_DIR)/final.def
TILE_FINAL_SPEF := $(TILE_DIR)/final.spef
TILE_GDS := $(TILE_DIR)/final.gds
TILE_PICTURE := $(TILE_DIR)/reports/tile_routed.png

# clock tree, then repair at the slow and fast corners
CLOCK_ROOT_BUFFER := BUFx12_ASAP7_75t_L
CLOCK_CLUSTER_SIZE := 10
CLOCK_CLUSTER_DIAMETER := 50
CLOCK_GATE_CLUSTER_DIAMETER := 10
SETUP_MARGIN := 5
HOLD_MARGIN := 12
REPAIR_SETTINGS = $(SETUP_MARGIN) $(HOLD_MARGIN) $(PLACE_DONT_USE) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(CLOCK_WIRE_LAYER) $(BACKEND_THREADS)

$(TILE_DIR)/stamps/cts: $(TILE_PLACED_ODB)
$(TILE_DIR)/stamps/cts: STAGE_INPUTS = $(TILE_PLACED_ODB) flow/tile/cts.tcl $(CORNER_SCRIPTS) $(TILE_FUNC_SDC)
$(TILE_DIR)/stamps/cts: STAGE_SETTINGS = $(CLOCK_BUFFERS) $(CLOCK_ROOT_BUFFER) $(CLOCK_CLUSTER_SIZE) $(CLOCK_CLUSTER_DIAMETER) $(CLOCK_GATE_CLUSTER_DIAMETER) $(REPAIR_SETTINGS)

$(TILE_CTS_ODB): $(TILE_DIR)/stamps/cts $(CORNER_LIBS)
	INPUT=$(TILE_PLACED_ODB) OUTPUT=$@ SDC=$(TILE_FUNC_SDC) REPORTS_DIR=$(TILE_DIR)/reports FAST_LIBS="$(FAST_LIBS)" \
	  CLOCK_BUFFERS="$(CLOCK_BUFFERS)" CLOCK_ROOT_BUFFER=$(CLOCK_ROOT_BUFFER) CLOCK_CLUSTER_SIZE=$(CLOCK_CLUSTER_SIZE) \
	  CLOCK_CLUSTER_DIAMETER=$(CLOCK_CLUSTER_DIAMETER) CLOCK_GATE_CLUSTER_DIAMETER=$(CLOCK_GATE_CLUSTER_DIAMETER) \
	  SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
	  $(RUN_BACKEND) -log $(TILE_DIR)/logs/4_cts.log flow/tile/cts.tcl > /dev/null

cts-tile: $(TILE_CTS_ODB)

# global route and repair on its parasitics
ROUTING_ADJUSTMENT := 0.25

$(TILE_DIR)/stamps/global_route: $(TILE_CTS_ODB)
$(TILE_DIR)/stamps/global_route: STAGE_INPUTS = $(TILE_CTS_ODB) flow/tile/global_route.tcl $(CORNER_SCRIPTS) $(TILE_FUNC_SDC)
$(TILE_DIR)/stamps/global_route: STAGE_SETTINGS = $(ROUTING_ADJUSTMENT) $(REPAIR_SETTINGS)

$(TILE_GLOBAL_ROUTE_ODB): $(TILE_DIR)/stamps/global_route $(CORNER_LIBS)
	INPUT=$(TILE_CTS_ODB) OUTPUT=$@ SDC=$(TILE_FUNC_SDC) REPORTS_DIR=$(TILE_DIR)/reports FAST_LIBS="$(FAST_LIBS)" \
	  ROUTING_ADJUSTMENT=$(ROUTING_ADJUSTMENT) SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
	  $(RUN_BACKEND) -log $(TILE_DIR)/logs/5_1_global_route.log flow/tile/global_route.tcl > /dev/null

global-route-tile: $(TILE_GLOBAL_ROUTE_ODB)

# detailed route
$(TILE_DIR)/stamps/detail_route: $(TILE_GLOBAL_ROUTE_ODB)
$(TILE_DIR)/stamps/detail_route: STAGE_INPUTS = $(TILE_GLOBAL_ROUTE_ODB) flow/tile/detail_route.tcl
$(TILE_DIR)/stamps/detail_route: STAGE_SETTINGS = $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(BACKEND_THREADS)

$(TILE_ROUTED_ODB): $(TILE_DIR)/stamps/detail_route
	INPUT=$(TILE_GLOBAL_ROUTE_ODB) OUTPUT=$@ REPORTS_DIR=$(TILE_DIR)/reports \
	  $(RUN_BACKEND) -log $(TILE_DIR)/logs/5_2_route.log flow/tile/detail_route.tcl > /dev/null

# fill, the final database and its DEF
FILL_CELLS := $(foreach vt,$(VT_FLAVORS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

$(TILE_DIR)/stamps/fill: $(TILE_ROUTED_ODB)
$(TILE_DIR)/stamps/fill: STAGE_INPUTS = $(TILE_ROUTED_ODB) flow/tile/fill.tcl
$(TILE_DIR)/stamps/fill: STAGE_SETTINGS = $(FILL_CELLS)

$(TILE_FINAL_ODB) $(TILE_FINAL_DEF) &: $(TILE_DIR)/stamps/fill
	INPUT=$(TILE_ROUTED_ODB) OUTPUT=$(TILE_FINAL_ODB) DEF=$(TILE_FINAL_DEF) FILL_CELLS="$(FILL_CELLS)" \
	  $(RUN_BACKEND) -log $(TILE_DIR)/logs/5_3_fill.log flow/tile/fill.tcl > /dev/null

route-tile: $(TILE_FINAL_ODB)

# extracted timing and the SPEF for the views
$(TILE_DIR)/stamps/report_final: $(TILE_FINAL_ODB)
$(TILE_DIR)/stamps/report_final: STAGE_INPUTS = $(TILE_FINAL_ODB) flow/tile/report_final.tcl $(CORNER_SCRIPTS) $(TILE_FUNC_SDC)
$(TILE_DIR)/stamps/report_final: STAGE_SETTINGS = $(BACKEND_THREADS)

$(TILE_FINAL_SPEF) $(TILE_DIR)/reports/final_timing.txt $(TILE_DIR)/reports/final_clock.txt &: $(TILE_DIR)/stamps/report_final $(CORNER_LIBS)
	INPUT=$(TILE_FINAL_ODB) SDC=$(TILE_FUNC_SDC) SPEF=$(TILE_FINAL_SPEF) REPORTS_DIR=$(TILE_DIR)/reports FAST_LIBS="$(FAST_LIBS)" \
	  $(RUN_BACKEND) -log $(TILE_DIR)/logs/6_report.log flow/tile/report_final.tcl > /dev/null

report-tile: $(TILE_DIR)/reports/final_timing.txt

# GDS from the final DEF and the kit's cell layouts
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_DIR)/stamps/gds: $(TILE_FINAL_DEF)
$(TILE_DIR)/stamps/gds: STAGE_INPUTS = $(TILE_FINAL_DEF) flow/tile/stream.py
$(TILE_DIR)/stamps/gds: STAGE_SETTINGS = $(KLAYOUT_TECH) $(CELL_LEFS) $(CELL_GDS)

$(TILE_GDS): $(TILE_DIR)/stamps/gds
	DEF=$(TILE_FINAL_DEF) OUTPUT=$(@:.gds=.part.gds) DESIGN=ssbic_tile TECH_FILE=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" \
	  $(KLAYOUT_PYTHON) flow/tile/stream.py > $(TILE_DIR)/logs/6_gds.log 2>&1
	mv $(@:.gds=.part.gds) $@

# layout picture, wiring layers M2 to M6 by their GDS numbers and colours
PICTURE_LAYERS := 20:3060c0 30:30a050 40:d0b030 50:e07020 60:c03040

$(TILE_DIR)/stamps/picture: $(TILE_GDS)
$(TILE_DIR)/stamps/picture: STAGE_INPUTS = $(TILE_GDS) flow/tile/picture.py
$(TILE_DIR)/stamps/picture: STAGE_SETTINGS = $(PICTURE_LAYERS)

$(TILE_PICTURE): $(TILE_DIR)/stamps/picture
	GDS=$(TILE_GDS) OUTPUT=$@ SHOWN_LAYERS="$(PICTURE_LAYERS)" \
	  WIDTH=300 HEIGHT=900 $(KLAYOUT_PYTHON) flow/tile/picture.py > $(TILE_DIR)/logs/6_picture.log 2>&1

gds-tile: $(TILE_GDS) $(TILE_PICTURE)

# CI: the tile through global placement, with its constraint and supply checks
check-stage: $(TILE_GLOBAL_ODB) $(SLOW_LIBS)
	INPUT=$(TILE_GLOBAL_ODB) SDC=$(TILE_FUNC_SDC) REPORTS_DIR=$(TILE_DIR)/reports \
	  $(RUN_OPENROAD) -log $(TILE_DIR)/logs/check_stage.log flow/check_stage.tcl > /dev/null

ci-flow: check-stage check-floorplan

# scan shift through the stitched chains of the placed tile, for CI
scan-shift-placed: $(TILE_GLOBAL_ODB)
	$(PYTHON) tests/scan_shift/run.py --db $(TILE_GLOBAL_ODB) --chains $(TILE_SCAN_CHAINS) --build build/checks/scan_shift_placed

check-floorplan: $(TILE_GLOBAL_ODB)
	$(RUN_PYTHON) flow/check_floorplan.py --level tile --db $(TILE_GLOBAL_ODB) --limits signoff/ssbic_tile.limits.toml \
	  --utilization 0.40 $(UTILIZATION) --tap-distance 30 --signal-layers $(SIGNAL_LAYERS) --clock-layers $(CLOCK_LAYERS)

# own checks of the routed tile and of the RTL that sign-off does not make
OPENROAD_CHECK := $(OPENROAD) -no_splash -python -exit -threads $(THREADS)

check-tile: $(TILE_FINAL_ODB)
	$(OPENROAD_CHECK) flow/checks/vt_mix.py --db $(TILE_FINAL_ODB)
	$(OPENROAD_CHECK) flow/checks/broadcast_fanout.py --db $(TILE_FINAL_ODB)
	$(PYTHON) tests/scan_shift/run.py --db $(TILE_FINAL_ODB) --chains $(TILE_SCAN_CHAINS)

reset-x:
	$(PYTHON) tests/reset_x/run.py

tap-delay:
	sh tests/tap_delay/run.sh

# top synthesis, the tile and the delay memories as black boxes
TOP_BLACKBOXES := ssbic_tile fakeregfile_64x64
# slang checks the body of a black box too, so the tile units are read as well
TOP_RTL := $(shell $(PYTHON) flow/common/rtl_files.py ssbic 2>/dev/null)

$(TOP_DIR)/stamps/synth: STAGE_INPUTS = $(TOP_RTL) flow/common/synth.tcl
$(TOP_DIR)/stamps/synth: STAGE_SETTINGS = $(SYNTH_SETTINGS) $(TOP_BLACKBOXES) $(SRAM_LIB)

$(TOP_NETLIST): $(TOP_DIR)/stamps/synth $(SLOW_LIBS)
	@test -n "$(TOP_RTL)" || { echo "synth-top: no rtl/ssbic.sv"; exit 1; }
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	DESIGN=ssbic RTL_FILES="$(TOP_RTL)" BLACKBOXES="$(TOP_BLACKBOXES)" SYNTH_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(SRAM_LIB)" \
	  REPORTS_DIR=$(TOP_DIR)/reports NETLIST=$@.part \
	  $(YOSYS) -c flow/common/synth.tcl > $(TOP_DIR)/logs/1_synth.log 2>&1
	mv $@.part $@

synth-top: $(TOP_NETLIST)

cells:
	$(PYTHON) flow/common/cell_count.py $(wildcard $(TILE_NETLIST) $(TOP_NETLIST)) \
	  $(addprefix --lef ,$(CELL_LEFS))

clean-tile:
	rm -rf $(TILE_DIR)

clean-top:
	rm -rf $(TOP_DIR)/1_synth.v $(TOP_DIR)/stamps $(TOP_DIR)/logs/1_synth.log $(TOP_DIR)/reports/synth_*

-include flow/top.mk
-include flow/top_final.mk
-include flow/checks.mk
-include flow/views.mk

# sign-off of both levels
# The tile's feed points in signoff/ are a committed copy of the list that
# its grid stage writes, so a changed grid stops here until the copy follows.
SIGNOFF := signoff
SIGNOFF_JOBS := 8
SIGNOFF_FLAGS ?=

signoff-supply: $(TILE_DIR)/reports/supply_stacks.toml $(TOP_BUMP_PLAN)
	@cmp -s $(TILE_DIR)/reports/supply_stacks.toml signoff/ssbic_tile.supply.toml || \
	  { echo "signoff/ssbic_tile.supply.toml differs from $(TILE_DIR)/reports/supply_stacks.toml"; exit 1; }
	@cmp -s $(TOP_BUMP_PLAN) signoff/ssbic.supply.toml || { echo "signoff/ssbic.supply.toml differs from $(TOP_BUMP_PLAN)"; exit 1; }

signoff-tile: $(TILE_NETLIST) $(TILE_FINAL_ODB) $(TILE_GDS) signoff-supply
	$(SIGNOFF) run signoff/ssbic_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: $(TOP_NETLIST) $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TILE_VIEWS) $(TILE_GDS) signoff-supply report-top gds-top
	$(SIGNOFF) run signoff/ssbic.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# every level's sign-off, views and own checks on one build
# Each step runs whatever an earlier one gave, and any failed step makes the
# exit status 1. signoff-checks runs the own checks alone.
signoff:
	@MAKE="$(MAKE)" bash flow/signoff.sh

signoff-checks:
	@MAKE="$(MAKE)" bash flow/signoff.sh --checks

.PHONY: signoff signoff-checks signoff-tile signoff-top signoff-supply

include eco/eco.mk
