# flat timing through both levels
# Each run folder is a sign-off run's output, and FLAT_TOP_DB the database
# that the top's run read. The tile's netlist and SPEF are read once for every
# instance.
FLAT_TOP_RUN ?= build/signoff/ssbic
FLAT_TOP_DB ?= $(TOP_FINAL_ODB)
FLAT_TILE_RUN ?= build/signoff/ssbic_tile
FLAT_BUILD ?= build/checks/flat_timing
FLAT_SDC ?= $(TOP_FUNC_SDC)

flat-timing: $(SLOW_LIBS) $(FAST_LIBS)
	$(PYTHON) flow/checks/flat_timing.py --threads $(THREADS) --build $(FLAT_BUILD) --sdc $(FLAT_SDC) --database $(FLAT_TOP_DB) \
	  --top-netlist $(FLAT_TOP_RUN)/layout/final.v \
	  --top-spef $(FLAT_TOP_RUN)/parasitics/SS.spef $(FLAT_TOP_RUN)/parasitics/FF.spef \
	  --tile-netlist $(FLAT_TILE_RUN)/layout/final.v \
	  --tile-spef $(FLAT_TILE_RUN)/parasitics/SS.spef $(FLAT_TILE_RUN)/parasitics/FF.spef \
	  --slow-libs $(SLOW_LIBS) $(SRAM_LIB) --fast-libs $(FAST_LIBS) $(SRAM_LIB)

# own checks of the routed top
# The top's four chains pass no tile and no memory, so both are stubs here
# and each tile's chains are flushed in check-tile.
CHECK_TOP_ODB ?= $(TOP_FINAL_ODB)

check-top: $(CHECK_TOP_ODB)
	$(OPENROAD_CHECK) flow/checks/vt_mix.py --db $(CHECK_TOP_ODB)
	$(OPENROAD_CHECK) flow/checks/broadcast_fanout.py --db $(CHECK_TOP_ODB)
	$(PYTHON) tests/scan_shift/run.py --db $(CHECK_TOP_ODB) --chains $(TOP_SCAN_CHAINS) \
	  --stub ssbic_tile --stub fakeregfile_64x64

.PHONY: flat-timing check-top

# hold repair's buffers on the routed top, grouped by what they reach
HOLD_ODB ?= $(TOP_FINAL_ODB)
HOLD_BUILD ?= build/checks/hold_buffers

hold-buffers: $(HOLD_ODB)
	@mkdir -p $(HOLD_BUILD)
	$(OPENROAD_CHECK) flow/checks/hold_buffers.py --db $(HOLD_ODB) --json $(HOLD_BUILD)/hold_buffers.json \
	  --boxes $(HOLD_BUILD)/hold_buffers.tsv > $(HOLD_BUILD)/hold_buffers.txt || { cat $(HOLD_BUILD)/hold_buffers.txt; exit 1; }
	@cat $(HOLD_BUILD)/hold_buffers.txt
	$(KLAYOUT_PYTHON) flow/checks/hold_buffers_picture.py $(HOLD_BUILD)/hold_buffers.tsv $(HOLD_BUILD)/hold_buffers.png 900

# The ECO's variables are read after this file, so the ECO'd top goes
# through a second make.
hold-buffers-eco:
	@$(MAKE) --no-print-directory hold-buffers HOLD_ODB=$(ECO_FINAL_ODB) HOLD_BUILD=build/checks/hold_buffers_eco

.PHONY: hold-buffers hold-buffers-eco

# workload power of the top's sign-off run by group of cells
POWER_ODB ?= $(TOP_FINAL_ODB)
POWER_RUN ?= build/signoff/ssbic

power-groups: $(POWER_ODB)
	$(OPENROAD_CHECK) flow/checks/power_groups.py --db $(POWER_ODB) --power $(POWER_RUN)/power/instances.tsv

power-groups-eco:
	@$(MAKE) --no-print-directory power-groups POWER_ODB=$(ECO_FINAL_ODB) POWER_RUN=build/signoff/ssbic_eco

.PHONY: power-groups power-groups-eco
