# Hand-off views of the finished chip
# The top-level Makefile includes this file last, after its views and layout folders.

HANDOFF_DIR := $(BUILD)/13_handoff
HANDOFF_SCRIPT := flow/scripts/handoff.tcl
HANDOFF_RUN = openroad -no_init -exit -threads $(THREADS) $(HANDOFF_SCRIPT)
HANDOFF_LEFS = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
HANDOFF_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# The hand-off reads the finished layout as it stands and never starts a layout stage, so make
# gds must run first. No rule makes final.def, so make only checks its date. The GDS does have
# a rule, which would start the merge, so the copy below is run every time and copies only a
# newer GDS.
HANDOFF_DEF := $(FINISH_DIR)/final.def
HANDOFF_GDS := $(GDS_DIR)/munnar_chip.gds

# corners and their libraries
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PHY_TYP_LIB ?= views/csi_dphy_rx_typ.lib
HANDOFF_LIBS_slow_1p08V_125C = $(SLOW_LIBS)
HANDOFF_LIBS_typ_1p20V_25C = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib) \
	$(PHY_TYP_LIB)
HANDOFF_LIBS_fast_1p32V_m40C = $(FAST_LIBS)

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP), .gds .lef .v _func.sdc _shift.sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef $(HANDOFF_DIR)/$(TOP)_$(corner).lib)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	ls -l $^

# layout and constraints
$(HANDOFF_DIR)/$(TOP).gds: FORCE
	@mkdir -p $(@D)
	test -s $(HANDOFF_GDS)
	cp -u $(HANDOFF_GDS) $@
	test -s $@

$(HANDOFF_DIR)/$(TOP)_func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	cp $< $@
	test -s $@

$(HANDOFF_DIR)/$(TOP)_shift.sdc: $(FLOW_SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@
	test -s $@

# abstract and netlist
$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v &: $(HANDOFF_DEF) $(HANDOFF_LEFS) $(HANDOFF_SCRIPT)
	@mkdir -p $(@D)
	HANDOFF_VIEW=abstract HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) \
		HANDOFF_LEF=$(HANDOFF_DIR)/$(TOP).lef HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
		$(HANDOFF_RUN) 2>&1 | tee $(HANDOFF_DIR)/abstract.log
	test -s $(HANDOFF_DIR)/$(TOP).lef
	test -s $(HANDOFF_DIR)/$(TOP).v

.SECONDEXPANSION:

# parasitics, one corner a session
$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_DEF) $(HANDOFF_LEFS) $(HANDOFF_RULES) $(HANDOFF_SCRIPT)
	@mkdir -p $(@D)
	HANDOFF_VIEW=parasitics HANDOFF_CORNER=$* HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) \
		HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_OUT=$@ $(HANDOFF_RUN) 2>&1 | tee $(HANDOFF_DIR)/parasitics_$*.log
	test -s $@

# Timing models, one corner a session. A set_driving_cell in the constraints would tie every
# model to the library that it names, so the step stops on one.
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DEF) $(HANDOFF_LEFS) $$(HANDOFF_LIBS_$$*) \
		$(FUNC_SDC) $(HANDOFF_SCRIPT)
	@mkdir -p $(@D)
	@if grep -n set_driving_cell $(FUNC_SDC); then echo "handoff: strip set_driving_cell from a copy of $(FUNC_SDC)"; exit 1; fi
	@test -n "$(HANDOFF_LIBS_$*)"
	HANDOFF_VIEW=model HANDOFF_CORNER=$* HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" \
		HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_SDC=$(FUNC_SDC) HANDOFF_SPEF=$< HANDOFF_OUT=$@ \
		$(HANDOFF_RUN) 2>&1 | tee $(HANDOFF_DIR)/model_$*.log
	test -s $@
