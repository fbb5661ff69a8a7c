# tile views for the top
# The hand-off views come from the routed tile with its extracted parasitics.
# Each Liberty view is written in a session of its own, so every corner keeps
# its own clock-to-output.
TILE_VIEWS_DIR := $(TILE_DIR)/views
TILE_VIEW_ODB ?= $(TILE_FINAL_ODB)
TILE_VIEW_SPEF ?= $(TILE_FINAL_SPEF)
TILE_LEF := $(TILE_VIEWS_DIR)/ssbic_tile.lef
TILE_SLOW_LIB := $(TILE_VIEWS_DIR)/ssbic_tile_ss.lib
TILE_TYPICAL_LIB := $(TILE_VIEWS_DIR)/ssbic_tile_tt.lib
TILE_FAST_LIB := $(TILE_VIEWS_DIR)/ssbic_tile_ff.lib
TILE_VIEWS := $(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_TYPICAL_LIB) $(TILE_FAST_LIB)

$(TILE_DIR)/stamps/view_lef: $(TILE_VIEW_ODB)
$(TILE_DIR)/stamps/view_lef: STAGE_INPUTS = $(TILE_VIEW_ODB) flow/top/tile_abstract.tcl
$(TILE_DIR)/stamps/view_lef: STAGE_SETTINGS =

$(TILE_LEF): $(TILE_DIR)/stamps/view_lef
	@mkdir -p $(@D) $(TILE_DIR)/logs
	INPUT=$(TILE_VIEW_ODB) OUTPUT=$@ \
	  $(RUN_OPENROAD) -log $(TILE_DIR)/logs/view_lef.log flow/top/tile_abstract.tcl > /dev/null

define tile_view
$(TILE_DIR)/stamps/view_$(1): $(TILE_VIEW_ODB) $(TILE_VIEW_SPEF)
$(TILE_DIR)/stamps/view_$(1): STAGE_INPUTS = $(TILE_VIEW_ODB) $(TILE_FUNC_SDC) flow/top/tile_timing_view.tcl $(TILE_VIEW_SPEF)
$(TILE_DIR)/stamps/view_$(1): STAGE_SETTINGS = $(2)

$(TILE_VIEWS_DIR)/ssbic_tile_$(1).lib: $(TILE_DIR)/stamps/view_$(1) $(2)
	@mkdir -p $$(@D) $(TILE_DIR)/logs $(TILE_DIR)/timing_views
	INPUT=$(TILE_VIEW_ODB) SDC=$(TILE_FUNC_SDC) SPEF="$(TILE_VIEW_SPEF)" CORNER=$(1) CORNER_LIBS="$(2)" OUTPUT=$$@ \
	  VIEW_SDC=$(TILE_DIR)/timing_views/ssbic_tile_$(1).sdc \
	  $(RUN_OPENROAD) -log $(TILE_DIR)/logs/view_$(1).log flow/top/tile_timing_view.tcl > /dev/null
endef

$(eval $(call tile_view,ss,$(SLOW_LIBS)))
$(eval $(call tile_view,tt,$(TYPICAL_LIBS)))
$(eval $(call tile_view,ff,$(FAST_LIBS)))

# routed netlist and SPEF beside the views
TILE_HANDOFF := $(TILE_VIEWS_DIR)/ssbic_tile.v $(TILE_VIEWS_DIR)/ssbic_tile.spef

$(TILE_DIR)/stamps/handoff: $(TILE_FINAL_ODB) $(TILE_FINAL_SPEF)
$(TILE_DIR)/stamps/handoff: STAGE_INPUTS = $(TILE_FINAL_ODB) $(TILE_FINAL_SPEF) $(TILE_FUNC_SDC) flow/common/handoff.tcl
$(TILE_DIR)/stamps/handoff: STAGE_SETTINGS = $(FILL_CELLS) $(TAP_CELL)

$(TILE_HANDOFF) &: $(TILE_DIR)/stamps/handoff
	@mkdir -p $(TILE_VIEWS_DIR)
	INPUT=$(TILE_FINAL_ODB) NETLIST=$(TILE_VIEWS_DIR)/ssbic_tile.v LEF= FILL_CELLS="$(FILL_CELLS)" TAP_CELL=$(TAP_CELL) \
	  $(RUN_OPENROAD) -log $(TILE_DIR)/logs/handoff.log flow/common/handoff.tcl > /dev/null
	cp $(TILE_FINAL_SPEF) $(TILE_VIEWS_DIR)/ssbic_tile.spef

tile-views: $(TILE_VIEWS) $(TILE_HANDOFF)

# top floorplan
# Top signals route on M2 to M7. M8 and M9 carry only the supply mesh.
TOP_SIGNAL_LAYERS := M2-M7
TOP_CLOCK_LAYERS := M4-M7
TOP_SUPPLY_LAYERS := M8 M9
TOP_PLACE_DENSITY := 0.60
# port registers are held within these lines of the die (um): input
# registers west of the first, output registers east of the second
TOP_INPUT_REGISTER_MAX_X := 175
TOP_OUTPUT_REGISTER_MIN_X := 200
TOP_FLOORPLAN_ODB := $(TOP_DIR)/2_1_floorplan.odb
TOP_PDN_ODB := $(TOP_DIR)/2_2_pdn.odb
TOP_SCAN_ODB := $(TOP_DIR)/2_3_scan.odb
TOP_GLOBAL_ODB := $(TOP_DIR)/3_1_global.odb
TOP_STITCHED_ODB := $(TOP_DIR)/3_2_stitch.odb
TOP_SCAN_CHAINS := $(TOP_DIR)/scan_chains.json
TOP_PLACED_ODB := $(TOP_DIR)/3_place.odb
TOP_ROUTED_ODB := $(TOP_DIR)/4_global_route.odb
TILE_FEED_POINTS := $(TOP_DIR)/tile_feed_points.txt

$(TOP_DIR)/stamps/floorplan: $(TOP_NETLIST) $(TILE_LEF)
$(TOP_DIR)/stamps/floorplan: STAGE_INPUTS = $(TOP_NETLIST) $(TILE_LEF) flow/top/floorplan.py
$(TOP_DIR)/stamps/floorplan: STAGE_SETTINGS = $(CELL_LEFS) $(SRAM_LEF)

$(TOP_FLOORPLAN_ODB): $(TOP_DIR)/stamps/floorplan
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	NETLIST=$(TOP_NETLIST) TILE_LEF=$(TILE_LEF) SRAM_LEF=$(SRAM_LEF) OUTPUT=$@ REPORTS_DIR=$(TOP_DIR)/reports \
	  $(RUN_PYTHON) flow/top/floorplan.py > $(TOP_DIR)/logs/2_1_floorplan.log 2>&1

floorplan-top: $(TOP_FLOORPLAN_ODB)

# top power grid and the tile feed points
TILE_STACKS := $(TILE_DIR)/reports/supply_stacks.txt

$(TOP_DIR)/stamps/pdn: $(TOP_FLOORPLAN_ODB) $(TILE_STACKS)
$(TOP_DIR)/stamps/pdn: STAGE_INPUTS = $(TOP_FLOORPLAN_ODB) $(TILE_STACKS) flow/top/pdn.tcl
$(TOP_DIR)/stamps/pdn: STAGE_SETTINGS =

$(TOP_PDN_ODB) $(TILE_FEED_POINTS) &: $(TOP_DIR)/stamps/pdn
	INPUT=$(TOP_FLOORPLAN_ODB) OUTPUT=$(TOP_PDN_ODB) FEED_POINTS=$(TILE_FEED_POINTS) TILE_STACKS=$(TILE_STACKS) \
	  $(RUN_OPENROAD) -log $(TOP_DIR)/logs/2_2_pdn.log flow/top/pdn.tcl > /dev/null

pdn-top: $(TOP_PDN_ODB)

# bump plan: the top's IR feed points
# Each rail has a 16 um pad every 43.2 um in both directions, the VSS pads
# 10.8 um west of and 21.6 um above the VDD pads. This is the chip's bump
# map, and the M9 straps under each pad take its current.
TOP_BUMP_PLAN := $(TOP_DIR)/reports/supply_bumps.toml
BUMP_PAD_UM := 16
BUMP_PITCH_UM := 43.2
BUMP_VDD_ORIGIN := 14.8 21.6
BUMP_VSS_ORIGIN := 4.0 43.2

$(TOP_DIR)/stamps/bumps: $(TOP_PDN_ODB)
$(TOP_DIR)/stamps/bumps: STAGE_INPUTS = $(TOP_PDN_ODB) flow/top/bump_plan.py
$(TOP_DIR)/stamps/bumps: STAGE_SETTINGS = $(BUMP_PAD_UM) $(BUMP_PITCH_UM) $(BUMP_VDD_ORIGIN) $(BUMP_VSS_ORIGIN)

$(TOP_BUMP_PLAN): $(TOP_DIR)/stamps/bumps
	INPUT=$(TOP_PDN_ODB) OUTPUT=$@ BUMP_PAD_UM=$(BUMP_PAD_UM) BUMP_PITCH_UM=$(BUMP_PITCH_UM) \
	  BUMP_VDD_ORIGIN="$(BUMP_VDD_ORIGIN)" BUMP_VSS_ORIGIN="$(BUMP_VSS_ORIGIN)" \
	  $(RUN_PYTHON) flow/top/bump_plan.py > $(TOP_DIR)/logs/2_2_bumps.log 2>&1

# scan flops for the top's own registers
$(TOP_DIR)/stamps/scan: $(TOP_PDN_ODB)
$(TOP_DIR)/stamps/scan: STAGE_INPUTS = $(TOP_PDN_ODB) flow/common/scan.py
$(TOP_DIR)/stamps/scan: STAGE_SETTINGS =

$(TOP_SCAN_ODB): $(TOP_DIR)/stamps/scan
	SCAN_STEP=replace INPUT=$(TOP_PDN_ODB) OUTPUT=$@ \
	  $(RUN_PYTHON) flow/common/scan.py > $(TOP_DIR)/logs/2_3_scan.log 2>&1

# top global placement, timed with the tile's slow view
TOP_TIMING_LIBS = $(SLOW_LIBS) $(SRAM_LIB) $(TILE_SLOW_LIB)
TOP_PLACE_SETTINGS = $(PLACE_DONT_USE) $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) $(CLOCK_WIRE_LAYER)

$(TOP_DIR)/stamps/place_global: $(TOP_SCAN_ODB) $(TILE_SLOW_LIB)
$(TOP_DIR)/stamps/place_global: STAGE_INPUTS = $(TOP_SCAN_ODB) $(TILE_SLOW_LIB) flow/top/place_global.tcl $(TIMING_SCRIPTS) $(TOP_FUNC_SDC)
$(TOP_DIR)/stamps/place_global: STAGE_SETTINGS = $(TOP_PLACE_DENSITY) $(TAP_CELL) $(TOP_PLACE_SETTINGS) \
  $(TOP_INPUT_REGISTER_MAX_X) $(TOP_OUTPUT_REGISTER_MIN_X)

$(TOP_GLOBAL_ODB): $(TOP_DIR)/stamps/place_global $(SLOW_LIBS) $(TILE_SLOW_LIB)
	INPUT=$(TOP_SCAN_ODB) OUTPUT=$@ SDC=$(TOP_FUNC_SDC) \
	  SLOW_LIBS="$(TOP_TIMING_LIBS)" SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	  TAP_CELL=$(TAP_CELL) PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	  INPUT_REGISTER_MAX_X=$(TOP_INPUT_REGISTER_MAX_X) OUTPUT_REGISTER_MIN_X=$(TOP_OUTPUT_REGISTER_MIN_X) \
	  $(RUN_OPENROAD) -log $(TOP_DIR)/logs/3_1_global.log flow/top/place_global.tcl > /dev/null

# Four chains of the top's own registers on scan_in[35:32] and
# scan_out[35:32], stitched by location, output registers first and input
# registers last.
TOP_SCAN_CHAIN_COUNT := 4
TOP_SCAN_FIRST_PORT := 32
TOP_SCAN_NOT_LAST := u_sync[^a-z]+meta_rst_n_reg

$(TOP_DIR)/stamps/stitch: $(TOP_GLOBAL_ODB)
$(TOP_DIR)/stamps/stitch: STAGE_INPUTS = $(TOP_GLOBAL_ODB) flow/common/scan.py
$(TOP_DIR)/stamps/stitch: STAGE_SETTINGS = $(TOP_SCAN_CHAIN_COUNT) $(TOP_SCAN_FIRST_PORT) $(TOP_SCAN_NOT_LAST) port-order

$(TOP_STITCHED_ODB) $(TOP_SCAN_CHAINS) &: $(TOP_DIR)/stamps/stitch
	SCAN_STEP=stitch SCAN_CHAINS=$(TOP_SCAN_CHAIN_COUNT) SCAN_FIRST_PORT=$(TOP_SCAN_FIRST_PORT) SCAN_PORT_ORDER=1 \
	  SCAN_NOT_LAST='$(TOP_SCAN_NOT_LAST)' INPUT=$(TOP_GLOBAL_ODB) OUTPUT=$(TOP_STITCHED_ODB) CHAINS_JSON=$(TOP_SCAN_CHAINS) \
	  $(RUN_PYTHON) flow/common/scan.py > $(TOP_DIR)/logs/3_2_stitch.log 2>&1

# top repair and legal placement
$(TOP_DIR)/stamps/place: $(TOP_STITCHED_ODB) $(TILE_SLOW_LIB)
$(TOP_DIR)/stamps/place: STAGE_INPUTS = $(TOP_STITCHED_ODB) $(TILE_SLOW_LIB) flow/top/place.tcl $(TIMING_SCRIPTS) $(TOP_FUNC_SDC)
$(TOP_DIR)/stamps/place: STAGE_SETTINGS = $(TOP_PLACE_SETTINGS) $(TIE_HIGH) $(TIE_LOW)

$(TOP_PLACED_ODB): $(TOP_DIR)/stamps/place $(SLOW_LIBS) $(TILE_SLOW_LIB)
	INPUT=$(TOP_STITCHED_ODB) OUTPUT=$@ SDC=$(TOP_FUNC_SDC) REPORTS_DIR=$(TOP_DIR)/reports \
	  SLOW_LIBS="$(TOP_TIMING_LIBS)" SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	  $(RUN_OPENROAD) -log $(TOP_DIR)/logs/3_place.log flow/top/place.tcl > /dev/null

place-top: $(TOP_PLACED_ODB)

# tile views with the tile's own tree
# The views beside the tile's stages come from its placed database and so
# have an ideal clock inside. Once the top's clock is propagated, the tile's
# boundary registers must be seen behind its tree, so these views are written
# from the tile's clock tree database, one corner per session.
TILE_TREE_ODB := $(TILE_DIR)/4_cts.odb
TOP_TILE_VIEWS_DIR := $(TOP_DIR)/tile_views

# The top's back end takes either these views (tree) or the routed hand-off
# views (routed), each with the tile's clock report from the same database.
TOP_TILE_VIEWS ?= routed
ifeq ($(TOP_TILE_VIEWS),routed)
TILE_CLOCK_REPORT := $(TILE_DIR)/reports/final_clock.txt
TOP_TILE_SLOW_LIB := $(TILE_SLOW_LIB)
TOP_TILE_FAST_LIB := $(TILE_FAST_LIB)
else ifeq ($(TOP_TILE_VIEWS),tree)
TILE_CLOCK_REPORT := $(TILE_DIR)/reports/cts_clock.txt
TOP_TILE_SLOW_LIB := $(TOP_TILE_VIEWS_DIR)/ssbic_tile_ss.lib
TOP_TILE_FAST_LIB := $(TOP_TILE_VIEWS_DIR)/ssbic_tile_ff.lib
else
$(error TOP_TILE_VIEWS is tree or routed, not $(TOP_TILE_VIEWS))
endif

define tile_tree_view
$(TOP_DIR)/stamps/tile_view_$(1): $(TILE_TREE_ODB)
$(TOP_DIR)/stamps/tile_view_$(1): STAGE_INPUTS = $(TILE_TREE_ODB) $(TILE_FUNC_SDC) flow/top/tile_timing_view.tcl
$(TOP_DIR)/stamps/tile_view_$(1): STAGE_SETTINGS = $(2)

$(TOP_TILE_VIEWS_DIR)/ssbic_tile_$(1).lib: $(TOP_DIR)/stamps/tile_view_$(1) $(2)
	@mkdir -p $$(@D) $(TOP_DIR)/logs
	INPUT=$(TILE_TREE_ODB) SDC=$(TILE_FUNC_SDC) SPEF="" CORNER=$(1) CORNER_LIBS="$(2)" OUTPUT=$$@ \
	  VIEW_SDC=$(TOP_TILE_VIEWS_DIR)/ssbic_tile_$(1).view.sdc \
	  $(RUN_OPENROAD) -log $(TOP_DIR)/logs/tile_view_$(1).log flow/top/tile_timing_view.tcl > /dev/null
endef

$(eval $(call tile_tree_view,ss,$(SLOW_LIBS)))
$(eval $(call tile_tree_view,ff,$(FAST_LIBS)))

# The back-end stages of the top run on a pinned thread count, because repair
# and detailed routing do not give the same result on another.
TOP_BACKEND_THREADS := 8
RUN_TOP_BACKEND := $(OPENROAD) -no_init -no_splash -exit -threads $(TOP_BACKEND_THREADS)
TOP_SLOW_LIBS = $(SLOW_LIBS) $(SRAM_LIB) $(TOP_TILE_SLOW_LIB)
TOP_FAST_LIBS = $(FAST_LIBS) $(SRAM_LIB) $(TOP_TILE_FAST_LIB)
TOP_CORNER_SCRIPTS := flow/top/open_corners.tcl flow/common/timing_setup.tcl flow/top/reports.tcl \
  flow/top/port_check.tcl flow/checks/flat_timing.sdc
TOP_TRUNK_ODB := $(TOP_DIR)/4_1_trunk.odb
TOP_CTS_ODB := $(TOP_DIR)/4_2_cts.odb
TOP_TREE_ROUTE_ODB := $(TOP_DIR)/5_1_global_route.odb
TOP_DETAIL_ROUTE_ODB := $(TOP_DIR)/5_2_route.odb

# clock trunk from the pin to the middle of the spine and a tap per column
# The trunk nets take a rule of wide wires on the trunk layers, and the tree
# stages route every clock net above the leaves on those layers only, because
# the router gives no range to single nets. The estimates use M6.
# M5 to M7 also kept the trunk on M6, but one such run left the tile pins at
# 282 to 302 ps.
TOP_TRUNK_BUFFER := BUFx12_ASAP7_75t_L
# Routed, release build 6 had the tile clock pins of the west half at up to
# 281.4 ps against the 280 ps budget (the east half at 266.4 ps): the detailed
# route added 16 to 26 ps to the taps over the global route's estimate. The
# column taps are the same buffer in its SLVT flavor, which has the same
# footprint and pins.
TOP_TAP_BUFFER := BUFx12_ASAP7_75t_SL
TOP_TRUNK_STEP_UM := 200
# delay at the pin, about 90 ps at the slow corner (plan, Clock)
TOP_TRUNK_DELAY_BUFFER := BUFx4_ASAP7_75t_L
TOP_TRUNK_DELAY_COUNT := 3
TOP_TRUNK_LAYERS := M6-M7
TOP_TREE_CLOCK_LAYERS := $(TOP_TRUNK_LAYERS)
TOP_TREE_WIRE_LAYER := M6

$(TOP_DIR)/stamps/trunk: $(TOP_PLACED_ODB)
$(TOP_DIR)/stamps/trunk: STAGE_INPUTS = $(TOP_PLACED_ODB) flow/top/clock_trunk.py
$(TOP_DIR)/stamps/trunk: STAGE_SETTINGS = $(TOP_TRUNK_BUFFER) $(TOP_TAP_BUFFER) $(TOP_TRUNK_STEP_UM) $(TOP_TRUNK_LAYERS) \
  $(TOP_TRUNK_DELAY_BUFFER) $(TOP_TRUNK_DELAY_COUNT)

$(TOP_TRUNK_ODB): $(TOP_DIR)/stamps/trunk
	INPUT=$(TOP_PLACED_ODB) OUTPUT=$@ TRUNK_BUFFER=$(TOP_TRUNK_BUFFER) TAP_BUFFER=$(TOP_TAP_BUFFER) TRUNK_STEP_UM=$(TOP_TRUNK_STEP_UM) TRUNK_LAYERS=$(TOP_TRUNK_LAYERS) \
	  TRUNK_DELAY_BUFFER=$(TOP_TRUNK_DELAY_BUFFER) TRUNK_DELAY_COUNT=$(TOP_TRUNK_DELAY_COUNT) \
	  $(OPENROAD) -python -exit -threads $(TOP_BACKEND_THREADS) flow/top/clock_trunk.py > $(TOP_DIR)/logs/4_1_trunk.log 2>&1

# local trees, delay matching to the tiles, then repair at the slow and fast corners
TOP_CLUSTER_SIZE := 10
TOP_CLUSTER_DIAMETER := 40
TOP_MATCH_TOLERANCE_PS := 10
# The port registers end at most this far after the earliest other flop of
# either level, which keeps the skew over both levels under 100 ps. A delay
# buffer is added to their roots only where a step of this size still fits.
TOP_PORT_CEILING_PS := 97
TOP_PORT_STEP_PS := 30
# Sign-off holds every register on a port path within 5% of the period
# (44.45 ps) of the mean clock arrival of the top's registers. The output
# roots stay under the mean late arrival plus the limit at the slow corner at
# the tree stage, and the input roots under the mean itself:
# from global route to the routed layout of release build 5, the mean rose
# 27.5 ps and the latest output register 6.7 ps. Run top-8, with the roots
# held under the mean plus 44 ps, had its input registers at most 37.2 ps
# after the mean at global route and 47.4 ps after it once routed: the route
# added 10.2 ps. The roots are therefore held 12 ps under the limit.
TOP_PORT_SKEW_PS := 32
# No sink may be clocked later than 575 ps once routed. From the tree stage to
# the routed top, release build 8's latest top flop rose 21.8 ps and latest
# tile flop 31.6 ps, so the port groups stay under 545 ps here.
TOP_SINK_CEILING_PS := 545
TOP_SETUP_MARGIN := 5
TOP_HOLD_MARGIN := 12
TOP_REPAIR_SETTINGS = $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(PLACE_DONT_USE) $(TOP_SIGNAL_LAYERS) $(TOP_TREE_CLOCK_LAYERS) \
  $(TOP_TREE_WIRE_LAYER) $(CLOCK_BUFFERS) $(TOP_MATCH_TOLERANCE_PS) $(TOP_PORT_CEILING_PS) $(TOP_PORT_STEP_PS) $(TOP_PORT_SKEW_PS) $(TOP_SINK_CEILING_PS) $(TOP_BACKEND_THREADS)
TOP_REPAIR_ENV = SDC=$(TOP_FUNC_SDC) REPORTS_DIR=$(TOP_DIR)/reports SLOW_LIBS="$(TOP_SLOW_LIBS)" FAST_LIBS="$(TOP_FAST_LIBS)" \
  SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_TREE_CLOCK_LAYERS) CLOCK_WIRE_LAYER=$(TOP_TREE_WIRE_LAYER) \
  TILE_CLOCK_REPORT=$(TILE_CLOCK_REPORT) CLOCK_BUFFERS="$(CLOCK_BUFFERS)" MATCH_TOLERANCE_PS=$(TOP_MATCH_TOLERANCE_PS) \
  PORT_CEILING_PS=$(TOP_PORT_CEILING_PS) PORT_STEP_PS=$(TOP_PORT_STEP_PS) PORT_SKEW_PS=$(TOP_PORT_SKEW_PS) SINK_CEILING_PS=$(TOP_SINK_CEILING_PS) \
  SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN)

$(TOP_DIR)/stamps/cts: $(TOP_TRUNK_ODB) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB) $(TILE_CLOCK_REPORT)
$(TOP_DIR)/stamps/cts: STAGE_INPUTS = $(TOP_TRUNK_ODB) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB) $(TILE_CLOCK_REPORT) \
  flow/top/cts.tcl flow/top/clock_match.tcl $(TOP_CORNER_SCRIPTS) $(TOP_FUNC_SDC)
$(TOP_DIR)/stamps/cts: STAGE_SETTINGS = $(TOP_CLUSTER_SIZE) $(TOP_CLUSTER_DIAMETER) $(TOP_REPAIR_SETTINGS)

$(TOP_CTS_ODB): $(TOP_DIR)/stamps/cts $(SLOW_LIBS) $(FAST_LIBS)
	INPUT=$(TOP_TRUNK_ODB) OUTPUT=$@ $(TOP_REPAIR_ENV) \
	  CLOCK_CLUSTER_SIZE=$(TOP_CLUSTER_SIZE) CLOCK_CLUSTER_DIAMETER=$(TOP_CLUSTER_DIAMETER) \
	  $(RUN_TOP_BACKEND) -log $(TOP_DIR)/logs/4_2_cts.log flow/top/cts.tcl > /dev/null

cts-top: $(TOP_CTS_ODB)

# global route of the tree, with the load at each memory cut, and repair on it
TOP_ROUTING_ADJUSTMENT := 0.25

$(TOP_DIR)/stamps/tree_route: $(TOP_CTS_ODB) $(TILE_CLOCK_REPORT)
$(TOP_DIR)/stamps/tree_route: STAGE_INPUTS = $(TOP_CTS_ODB) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB) $(TILE_CLOCK_REPORT) \
  flow/top/global_route_tree.tcl flow/top/memory_cuts.tcl flow/top/clock_match.tcl $(TOP_CORNER_SCRIPTS) $(TOP_FUNC_SDC)
$(TOP_DIR)/stamps/tree_route: STAGE_SETTINGS = $(TOP_ROUTING_ADJUSTMENT) $(TOP_REPAIR_SETTINGS)

$(TOP_TREE_ROUTE_ODB): $(TOP_DIR)/stamps/tree_route $(SLOW_LIBS) $(FAST_LIBS)
	INPUT=$(TOP_CTS_ODB) OUTPUT=$@ $(TOP_REPAIR_ENV) ROUTING_ADJUSTMENT=$(TOP_ROUTING_ADJUSTMENT) \
	  $(RUN_TOP_BACKEND) -log $(TOP_DIR)/logs/5_1_global_route.log flow/top/global_route_tree.tcl > /dev/null

global-route-tree-top: $(TOP_TREE_ROUTE_ODB)

# Detailed route, only from a global route without overflow and with setup
# after the tree no worse than the limit below.
TOP_ROUTE_SETUP_LIMIT_PS := -30

$(TOP_DIR)/stamps/detail_route: $(TOP_TREE_ROUTE_ODB)
$(TOP_DIR)/stamps/detail_route: STAGE_INPUTS = $(TOP_TREE_ROUTE_ODB) flow/top/detail_route.tcl \
  $(TOP_DIR)/logs/5_1_global_route.log $(TOP_DIR)/reports/cts_timing.txt
$(TOP_DIR)/stamps/detail_route: STAGE_SETTINGS = $(TOP_ROUTE_SETUP_LIMIT_PS) $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_BACKEND_THREADS)

$(TOP_DETAIL_ROUTE_ODB): $(TOP_DIR)/stamps/detail_route
	INPUT=$(TOP_TREE_ROUTE_ODB) OUTPUT=$@ REPORTS_DIR=$(TOP_DIR)/reports SETUP_LIMIT_PS=$(TOP_ROUTE_SETUP_LIMIT_PS) \
	  GLOBAL_ROUTE_LOG=$(TOP_DIR)/logs/5_1_global_route.log \
	  SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	  $(RUN_TOP_BACKEND) -log $(TOP_DIR)/logs/5_2_route.log flow/top/detail_route.tcl > /dev/null

route-top: $(TOP_DETAIL_ROUTE_ODB)

# first global route, with the load at each memory cut
$(TOP_DIR)/stamps/global_route: $(TOP_PLACED_ODB) $(TILE_SLOW_LIB)
$(TOP_DIR)/stamps/global_route: STAGE_INPUTS = $(TOP_PLACED_ODB) flow/top/global_route.tcl flow/top/memory_cuts.tcl $(TIMING_SCRIPTS) $(TOP_FUNC_SDC)
$(TOP_DIR)/stamps/global_route: STAGE_SETTINGS = $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS)

$(TOP_ROUTED_ODB): $(TOP_DIR)/stamps/global_route $(SLOW_LIBS) $(TILE_SLOW_LIB)
	INPUT=$(TOP_PLACED_ODB) OUTPUT=$@ SDC=$(TOP_FUNC_SDC) REPORTS_DIR=$(TOP_DIR)/reports \
	  SLOW_LIBS="$(TOP_TIMING_LIBS)" SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	  $(RUN_OPENROAD) -log $(TOP_DIR)/logs/4_global_route.log flow/top/global_route.tcl > /dev/null

global-route-top: $(TOP_ROUTED_ODB)

# floorplan check of the placed top
check-floorplan-top: $(TOP_PLACED_ODB)
	$(RUN_PYTHON) flow/top/check_floorplan_top.py --db $(TOP_PLACED_ODB) \
	  --signal-layers $(TOP_SIGNAL_LAYERS) --clock-layers $(TOP_CLOCK_LAYERS) --supply-layers $(TOP_SUPPLY_LAYERS)

.PHONY: tile-views floorplan-top pdn-top place-top global-route-top check-floorplan-top cts-top global-route-tree-top route-top
