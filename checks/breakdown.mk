# Power breakdown and buffer census of a finished layout, on the work folder of its power run

BREAKDOWN_DEF ?= $(STANDIN_DEF)
BREAKDOWN_NETLIST ?= $(STANDIN_NETLIST)
BREAKDOWN_POWER_WORK ?= $(POWER_IR_WORK)
BREAKDOWN_SDC ?= $(POWER_SDC)
BREAKDOWN_OUT ?= $(STANDIN_OUT)/breakdown

# Stage DEFs and logs in flow order, as NAME=DEF:LOG. The census finds at which stage each cell
# first appears and reads there what the repair steps inserted.
BREAKDOWN_STAGES ?= gpl=$(GPL_DIR)/gpl.def:$(GPL_DIR)/global_place.log \
	stitch=$(STITCH_DIR)/stitch.def:$(STITCH_DIR)/scan_stitch.log \
	place=$(PLACE_DIR)/place.def:$(PLACE_DIR)/detail_place.log \
	cts=$(CTS_DIR)/cts.def:$(CTS_DIR)/cts.log \
	grt=$(GRT_DIR)/grt.def:$(GRT_DIR)/global_route.log \
	route=$(ROUTE_DIR)/route.def:$(ROUTE_DIR)/detail_route.log \
	recovery=$(RECOVERY_DIR)/recovery.def:$(RECOVERY_DIR)/power_recovery.log \
	hold=$(HOLD_DIR)/hold.def:$(HOLD_DIR)/hold_eco.log

# An ECO's mapping file in SPARE_MAP puts its spares in use, and both checks count them.
BREAKDOWN_ARGS = --def $(BREAKDOWN_DEF) $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	$(foreach lib,$(STANDIN_LIBS),--lib $(lib)) --sdc $(BREAKDOWN_SDC) --power-work $(BREAKDOWN_POWER_WORK) \
	--openroad "openroad -no_init -exit -threads $(THREADS)" $(if $(SPARE_MAP),--spare-map $(SPARE_MAP))
CENSUS_ARGS = --netlist $(BREAKDOWN_NETLIST) $(foreach lib,$(FAST_LIBS),--fast-lib $(lib)) \
	$(foreach stage,$(BREAKDOWN_STAGES),--stage $(stage))

.PHONY: power-breakdown power-breakdown-115 buffer-census test-breakdown

power-breakdown:
	python3 checks/power_breakdown.py $(BREAKDOWN_ARGS) --out $(BREAKDOWN_OUT)/power

# the 115 MHz grade's power run by group, with its SRAM cycles counted at 8.696 ns
power-breakdown-115: $(FUNC_115_SDC)
	$(MAKE) --no-print-directory power-breakdown BREAKDOWN_SDC=$(FUNC_115_SDC) \
		BREAKDOWN_POWER_WORK=$(STANDIN_OUT)/power_ir_115 BREAKDOWN_OUT=$(STANDIN_OUT)/breakdown_115

buffer-census:
	python3 checks/buffer_census.py $(BREAKDOWN_ARGS) $(CENSUS_ARGS) --out $(BREAKDOWN_OUT)/census

# both checks must fail on spoiled inputs
test-breakdown:
	python3 checks/tests/test_breakdown.py $(BREAKDOWN_ARGS) $(CENSUS_ARGS) --work $(BREAKDOWN_OUT)/test

# Both checks on a copy of the routed chip with two spare clusters added, with its own power
# run: they must pass there, and the test must see each fail where one spare carries a design
# cell's name.
SPARES_DB ?= $(HOLD_DIR)/hold.odb
SPARES_OUT ?= $(BREAKDOWN_OUT)/spares

.PHONY: test-breakdown-spares
test-breakdown-spares: $(SPARES_DB)
	@mkdir -p $(SPARES_OUT)
	FLOW_IN=$< FLOW_OUT=$(SPARES_OUT) FLOW_SETTINGS=flow/tests/spare_settings.tcl \
		$(call pnr_run,flow/tests/add_spares.tcl) > $(SPARES_OUT)/add_spares.log 2>&1
	$(MAKE) --no-print-directory power-ir STANDIN_DEF=$(SPARES_OUT)/spares.def STANDIN_OUT=$(SPARES_OUT) \
		STANDIN_ACTIVITY=$(STANDIN_ACTIVITY)
	$(MAKE) --no-print-directory power-breakdown buffer-census test-breakdown BREAKDOWN_DEF=$(SPARES_OUT)/spares.def \
		BREAKDOWN_NETLIST=$(SPARES_OUT)/spares.v BREAKDOWN_POWER_WORK=$(SPARES_OUT)/power_ir BREAKDOWN_OUT=$(SPARES_OUT)

# Both checks on a copy of the finished chip with the spares hooked up as a mapping file gives,
# unrouted, with its own power run: they must count the spares in use, and fail where the
# mapping leaves one out.
MAPPING_DB ?= $(FINISH_DIR)/final.odb
MAPPING_TEST_MAP ?= flow/tests/spare_mapping.tsv
MAPPING_OUT ?= $(BREAKDOWN_OUT)/mapping

.PHONY: test-breakdown-mapping
test-breakdown-mapping: $(MAPPING_DB) $(MAPPING_TEST_MAP)
	@mkdir -p $(MAPPING_OUT)
	FLOW_IN=$< FLOW_OUT=$(MAPPING_OUT) SPARE_MAP=$(MAPPING_TEST_MAP) \
		$(call pnr_run,flow/tests/apply_spare_mapping.tcl) > $(MAPPING_OUT)/apply_spare_mapping.log 2>&1
	$(MAKE) --no-print-directory power-ir STANDIN_DEF=$(MAPPING_OUT)/used.def STANDIN_OUT=$(MAPPING_OUT) \
		STANDIN_ACTIVITY=$(STANDIN_ACTIVITY)
	$(MAKE) --no-print-directory power-breakdown buffer-census test-breakdown BREAKDOWN_DEF=$(MAPPING_OUT)/used.def \
		BREAKDOWN_NETLIST=$(MAPPING_OUT)/used.v BREAKDOWN_POWER_WORK=$(MAPPING_OUT)/power_ir BREAKDOWN_OUT=$(MAPPING_OUT) \
		SPARE_MAP=$(MAPPING_TEST_MAP)
