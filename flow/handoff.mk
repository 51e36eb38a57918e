# Hand-off views of the finished chip, for the 100 MHz and the 115 MHz grade of the one layout

HANDOFF_DIR := $(BUILD)/15_handoff
HANDOFF_SCRIPT := flow/scripts/handoff.tcl
HANDOFF_RUN = openroad -no_init -exit -threads $(THREADS) $(HANDOFF_SCRIPT)
HANDOFF_LEFS = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
HANDOFF_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Logs, check sessions and commit records stay beside the hand-off folder, which holds only what
# is handed over.
HANDOFF_LOGS := $(BUILD)/handoff_logs
HANDOFF_CHECKS := $(BUILD)/handoff_checks
HANDOFF_ORIGIN := $(BUILD)/handoff_origin
handoff_origin = python3 flow/scripts/handoff_manifest.py origin --root $(HANDOFF_DIR) --records $(HANDOFF_ORIGIN) $(1)

# The hand-off reads the finished layout as it stands and never starts a layout stage, so make
# gds must run first. No rule makes final.def, so make only checks its date. The GDS does have
# a rule, which would start the merge, so the copy below is run every time and copies only a
# newer GDS.
HANDOFF_DEF := $(FINISH_DIR)/final.def
HANDOFF_GDS := $(GDS_DIR)/munnar_chip.gds

# corners and their libraries
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_LIBS_slow_1p08V_125C = $(SLOW_LIBS)
HANDOFF_LIBS_typ_1p20V_25C = $(TYP_LIBS)
HANDOFF_LIBS_fast_1p32V_m40C = $(FAST_LIBS)
HANDOFF_SPEF_slow = $(HANDOFF_DIR)/$(TOP)_slow_1p08V_125C.spef
HANDOFF_SPEF_typ = $(HANDOFF_DIR)/$(TOP)_typ_1p20V_25C.spef
HANDOFF_SPEF_fast = $(HANDOFF_DIR)/$(TOP)_fast_1p32V_m40C.spef

# grades by their clk_ref frequency in MHz, with the functional constraints and clk period of each
HANDOFF_GRADES := 100 115
HANDOFF_SDC_100 = $(FUNC_100_SDC)
HANDOFF_SDC_115 = $(FUNC_115_SDC)
HANDOFF_PERIOD_100 := 10.000
HANDOFF_PERIOD_115 := 8.696

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP), .gds .lef .v _func_100.sdc _func_115.sdc _shift.sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef $(HANDOFF_DIR)/$(TOP)_$(corner).lib)

# PHY views and model
HANDOFF_PHY := $(HANDOFF_DIR)/phy
PHY_MODEL ?= tb/csi_dphy_rx_model.sv
PHY_MODEL_PACKAGE ?= tb/phy_stim_pkg.sv
PHY_SOURCES = $(PHY_LEF) $(PHY_SLOW_LIB) $(PHY_TYP_LIB) $(PHY_FAST_LIB) $(PHY_MODEL) $(PHY_MODEL_PACKAGE)
HANDOFF_PHY_COPIES = $(addprefix $(HANDOFF_PHY)/,$(notdir $(PHY_SOURCES)))

# pad list, compared with the integration notes
PAD_NOTES ?= doc/integration.rst
HANDOFF_PADS := $(HANDOFF_DIR)/pads/$(TOP)_pads.csv

# Timing reports, one session a corner with the func mode of each grade and the shift mode. The
# grade's figures are Tcl globals that func.sdc sets only where func_115.sdc has not, and they
# stay set for the rest of the session, so the 100 MHz file must be read first. Read the other
# way round, both func modes came out at 8.696 ns, so each report must show clk at its grade's
# period.
HANDOFF_TIMING_CORNERS := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_MODES = func_100 $(HANDOFF_SDC_100) func_115 $(HANDOFF_SDC_115) shift $(FLOW_SHIFT_SDC)
HANDOFF_TIMING := $(foreach corner,$(HANDOFF_TIMING_CORNERS),\
	$(foreach mode,func_100 func_115 shift,$(HANDOFF_DIR)/timing/$(mode)_$(corner).rpt))

# power and static drop maps of the rails that the stand-in analyses, at each grade
HANDOFF_RAILS := VDD VSS
HANDOFF_POWER := $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_DIR)/power/power_ir_$(grade).rpt \
	$(foreach rail,$(HANDOFF_RAILS),$(HANDOFF_DIR)/power/$(rail)_$(grade).voltage.csv))

# the PHY boundary and the clock targets at each grade
HANDOFF_CHECK_REPORTS := $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_DIR)/timing/phy_slack_$(grade).rpt \
	$(HANDOFF_DIR)/timing/clock_targets_$(grade).rpt)

HANDOFF_FILES = $(HANDOFF_PADS) $(HANDOFF_DIR)/pads/pad_check.rpt $(HANDOFF_VIEWS) $(HANDOFF_PHY_COPIES) \
	$(HANDOFF_PHY)/README.txt $(HANDOFF_TIMING) $(HANDOFF_CHECK_REPORTS) $(HANDOFF_POWER)

.PHONY: handoff handoff-clear-manifest test-pad-list
handoff: $(HANDOFF_DIR)/MANIFEST.txt
	@cat $<
	@grep -H -E '^[0-9]+ passed, [0-9]+ failed$$|^power_ir: ' $(HANDOFF_DIR)/pads/pad_check.rpt \
		$(HANDOFF_CHECK_REPORTS) $(filter %.rpt,$(HANDOFF_POWER))

# The old manifest is removed first, so that a hand-off that stops on the way leaves none to
# vouch for the folder.
$(HANDOFF_DIR)/MANIFEST.txt: handoff-clear-manifest $(HANDOFF_FILES) flow/scripts/handoff_manifest.py
	python3 flow/scripts/handoff_manifest.py write --root $(HANDOFF_DIR) --records $(HANDOFF_ORIGIN) --top $(TOP) --out $@

handoff-clear-manifest:
	rm -f $(HANDOFF_DIR)/MANIFEST.txt

# pad list
$(HANDOFF_PADS): $(HANDOFF_DEF) $(HANDOFF_LEFS) flow/scripts/pad_list.py checks/clock_targets.py
	@mkdir -p $(@D)
	python3 flow/scripts/pad_list.py write --def $(HANDOFF_DEF) $(LAYOUT_LEFS) --out $@
	$(call handoff_origin,$@)

# A pad list that differs from the notes stops the hand-off, and its report stays in the
# check folder. The comparison is quick and runs every time, since a date alone cannot tell
# that PAD_NOTES names another file.
$(HANDOFF_DIR)/pads/pad_check.rpt: $(HANDOFF_PADS) $(PAD_NOTES) flow/scripts/pad_list.py FORCE
	@mkdir -p $(HANDOFF_CHECKS)
	rm -f $@
	python3 flow/scripts/pad_list.py compare --pads $< --notes $(PAD_NOTES) --report $(HANDOFF_CHECKS)/pad_check.rpt
	cp $(HANDOFF_CHECKS)/pad_check.rpt $@
	$(call handoff_origin,$@)

test-pad-list: $(HANDOFF_DEF)
	python3 flow/tests/test_pad_list.py --def $< $(LAYOUT_LEFS) --notes $(PAD_NOTES) --work $(BUILD)/pad_list_test

# layout and constraints
$(HANDOFF_DIR)/$(TOP).gds: FORCE
	@mkdir -p $(@D)
	test -s $(HANDOFF_GDS)
	if [ ! -e $@ ] || [ $(HANDOFF_GDS) -nt $@ ] || [ ! -e $(HANDOFF_ORIGIN)/$(@F).commit ]; then \
		cp $(HANDOFF_GDS) $@ && $(call handoff_origin,$@); fi
	test -s $@

$(HANDOFF_DIR)/$(TOP)_shift.sdc: $(FLOW_SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@
	test -s $@
	$(call handoff_origin,$@)

# abstract and netlist
$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v &: $(HANDOFF_DEF) $(HANDOFF_LEFS) $(HANDOFF_SCRIPT)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_VIEW=abstract HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) \
		HANDOFF_LEF=$(HANDOFF_DIR)/$(TOP).lef HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
		$(HANDOFF_RUN) 2>&1 | tee $(HANDOFF_LOGS)/abstract.log
	test -s $(HANDOFF_DIR)/$(TOP).lef
	test -s $(HANDOFF_DIR)/$(TOP).v
	$(call handoff_origin,$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v)

# PHY views as committed, with the note that the integrator reads first
$(HANDOFF_PHY_COPIES) &: $(PHY_SOURCES)
	@mkdir -p $(HANDOFF_PHY)
	cp $^ $(HANDOFF_PHY)/
	$(call handoff_origin,$(HANDOFF_PHY_COPIES))

$(HANDOFF_PHY)/README.txt: $(HANDOFF_PHY_COPIES)
	printf '%s\n' \
		"csi_dphy_rx views, written by the project from the PHY's data sheet" \
		"" \
		"Every figure taken from the data sheet is an estimate, and so are the pin capacitances," \
		"the output drive and the antenna areas, which the data sheet does not give." \
		"The typical view $(notdir $(PHY_TYP_LIB)) is interpolated halfway between the slow and the fast view." \
		"Figures of the chip that rest on these views are estimates too." \
		"" \
		"$(notdir $(PHY_MODEL)) is the simulation model. It takes its byte stream from" \
		"$(notdir $(PHY_MODEL_PACKAGE)), which must be compiled before it." > $@
	$(call handoff_origin,$@)

.SECONDEXPANSION:

# The 115 MHz file is the grade's figures and func.sdc joined, as the layout read them.
$(HANDOFF_DIR)/$(TOP)_func_%.sdc: $$(HANDOFF_SDC_$$*)
	@mkdir -p $(@D)
	@test -n "$(HANDOFF_SDC_$*)"
	cp $< $@
	test -s $@
	$(call handoff_origin,$@)

# parasitics, one corner a session
$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_DEF) $(HANDOFF_LEFS) $(HANDOFF_RULES) $(HANDOFF_SCRIPT)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_VIEW=parasitics HANDOFF_CORNER=$* HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) \
		HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_OUT=$@ $(HANDOFF_RUN) 2>&1 | tee $(HANDOFF_LOGS)/parasitics_$*.log
	test -s $@
	$(call handoff_origin,$@)

# Timing models, one corner a session. A set_driving_cell in the constraints would tie every
# model to the library that it names, so the step stops on one. One model a corner serves both
# grades: written from func.sdc and from the 115 MHz file on the same parasitics, the slow
# corner's models were the same file.
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DEF) $(HANDOFF_LEFS) $$(HANDOFF_LIBS_$$*) \
		$(HANDOFF_SDC_115) $(HANDOFF_SCRIPT)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@if grep -n set_driving_cell $(HANDOFF_SDC_115); then \
		echo "handoff: strip set_driving_cell from a copy of $(HANDOFF_SDC_115)"; exit 1; fi
	@test -n "$(HANDOFF_LIBS_$*)"
	HANDOFF_VIEW=model HANDOFF_CORNER=$* HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" \
		HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_SDC=$(HANDOFF_SDC_115) HANDOFF_SPEF=$< HANDOFF_OUT=$@ \
		$(HANDOFF_RUN) 2>&1 | tee $(HANDOFF_LOGS)/model_$*.log
	test -s $@
	$(call handoff_origin,$@)

# Worst paths and summaries of the three modes, one session a corner, on the parasitics above
$(HANDOFF_DIR)/timing/func_100_%.rpt $(HANDOFF_DIR)/timing/func_115_%.rpt $(HANDOFF_DIR)/timing/shift_%.rpt &: \
		$(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DEF) $(HANDOFF_LEFS) $$(HANDOFF_LIBS_$$*) $(HANDOFF_SDC_100) \
		$(HANDOFF_SDC_115) $(FLOW_SHIFT_SDC) $(HANDOFF_SCRIPT)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@test -n "$(HANDOFF_LIBS_$*)"
	HANDOFF_VIEW=timing HANDOFF_CORNER=$* HANDOFF_TOP=$(TOP) HANDOFF_LEFS="$(HANDOFF_LEFS)" \
		HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_MODES="$(HANDOFF_MODES)" \
		HANDOFF_SPEF=$< HANDOFF_OUT=$(@D) $(HANDOFF_RUN) 2>&1 | tee $(HANDOFF_LOGS)/timing_$*.log
	for grade in $(HANDOFF_GRADES); do \
		period=$$([ $$grade = 100 ] && echo $(HANDOFF_PERIOD_100) || echo $(HANDOFF_PERIOD_115)); \
		grep -qE "^ +$$period +$$period +clock clk \(rise edge\)$$" $(@D)/func_$${grade}_$*.rpt \
			|| { echo "handoff: func_$${grade}_$*.rpt does not time clk at $$period ns"; exit 1; }; \
	done
	$(call handoff_origin,$(@D)/func_100_$*.rpt $(@D)/func_115_$*.rpt $(@D)/shift_$*.rpt)

# Reports of other targets, made on the finished layout with the parasitics above, one folder a
# grade. The finished DEF has no rule, so a sub-make that sets FUNC_SDC starts no stage.
handoff_check_vars = CHECK_LAYOUT=$(HANDOFF_DEF) CHECK_SPEF_SLOW=$(HANDOFF_SPEF_slow) CHECK_SPEF_FAST=$(HANDOFF_SPEF_fast) \
	FUNC_SDC=$(HANDOFF_SDC_$(1)) CHECK_CONFIG=$(HANDOFF_CONFIG_$(1)) CHECKS_OUT=$(HANDOFF_CHECKS)/$(1)
HANDOFF_CONFIG_100 := signoff/munnar_chip.toml
HANDOFF_CONFIG_115 := signoff/munnar_chip_115.toml
HANDOFF_CHECK_INPUTS = $(HANDOFF_DEF) $(HANDOFF_SPEF_slow) $(HANDOFF_SPEF_fast) $(PHY_SLOW_LIB) $(PHY_FAST_LIB) \
	$(wildcard checks/*.py checks/*.tcl)

$(HANDOFF_CHECKS)/%/phy_slack.rpt: $(HANDOFF_CHECK_INPUTS) $$(HANDOFF_SDC_$$*)
	rm -f $@
	$(MAKE) --no-print-directory phy-slack $(call handoff_check_vars,$*)

# The clock report also judges utilization and pad order. The hand-off needs its clock items
# only, since the pad list is compared above and utilization has its own row in the pending
# list, so the clock items alone must all be there and pass.
HANDOFF_CLOCK_ITEMS := 'port register skew' 'clock insertion' 'PHY clock pin' 'SRAM clock'

$(HANDOFF_CHECKS)/%/clock_targets.rpt: $(HANDOFF_CHECK_INPUTS) $$(HANDOFF_SDC_$$*) $$(HANDOFF_CONFIG_$$*) \
		doc/integration.rst
	rm -f $@
	$(MAKE) --no-print-directory clock-targets $(call handoff_check_vars,$*) || true
	grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $@
	! grep -E '^FAIL (port register skew|clock insertion|PHY clock pin|SRAM clock|listed offset|offset list) ' $@
	for corner in slow fast; do for item in $(HANDOFF_CLOCK_ITEMS); do \
		grep -qE "^PASS $$item (\S+ )?$$corner: " $@ || { echo "handoff: no $$item at $$corner in $@"; exit 1; }; \
	done; done

# The reports stay in the check folder beside their sessions.
.PRECIOUS: $(HANDOFF_CHECKS)/%/phy_slack.rpt $(HANDOFF_CHECKS)/%/clock_targets.rpt $(HANDOFF_CHECKS)/%/power_ir.rpt

$(HANDOFF_DIR)/timing/phy_slack_%.rpt: $(HANDOFF_CHECKS)/%/phy_slack.rpt
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_origin,$@)

$(HANDOFF_DIR)/timing/clock_targets_%.rpt: $(HANDOFF_CHECKS)/%/clock_targets.rpt
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_origin,$@)

# Static drop, the project's stand-in while the sign-off command's ir item is open, under each
# grade's level in the pending list
HANDOFF_PENDING_KEY_100 ?= $(TOP)
HANDOFF_PENDING_KEY_115 ?= $(TOP)_115

$(STANDIN_ACTIVITY): $(STANDIN_NETLIST)
	$(MAKE) --no-print-directory gate-sim

# A power sub-make names the grade's activity as STANDIN_ACTIVITY, and then it gets one rule.
ifneq ($(STANDIN_ACTIVITY_115),$(STANDIN_ACTIVITY))
$(STANDIN_ACTIVITY_115): $(STANDIN_NETLIST)
	$(MAKE) --no-print-directory gate-periods
endif

# each grade's power run on the hand-off's typical parasitics, with the activity of that grade's
# workload run
HANDOFF_ACTIVITY_100 = $(STANDIN_ACTIVITY)
HANDOFF_ACTIVITY_115 = $(STANDIN_ACTIVITY_115)
HANDOFF_WORKLOAD_100 := 10 ns
HANDOFF_WORKLOAD_115 := $(GRADE_115_PERIOD) ns

$(HANDOFF_CHECKS)/%/power_ir.rpt: $$(HANDOFF_ACTIVITY_$$*) $$(HANDOFF_SDC_$$*) $(HANDOFF_DEF) $(HANDOFF_SPEF_typ) \
		checks/power_ir.py checks/power_ir.tcl
	rm -f $@
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory power-ir STANDIN_DEF=$(HANDOFF_DEF) STANDIN_SPEF=$(HANDOFF_SPEF_typ) \
		POWER_SDC=$(HANDOFF_SDC_$*) STANDIN_ACTIVITY=$(HANDOFF_ACTIVITY_$*) POWER_IR_WORK=$(HANDOFF_CHECKS)/$*/power_ir

$(HANDOFF_DIR)/power/power_ir_%.rpt: $(HANDOFF_CHECKS)/%/power_ir.rpt signoff/pending
	@mkdir -p $(@D)
	{ echo "Power and static IR drop at the typical corner for the $* MHz grade, from the activity of the"; \
	  echo "gate-level workload run with clk_ref at $(HANDOFF_WORKLOAD_$*), on the constraints of that grade"; \
	  echo; \
	  if grep -qE '^$(HANDOFF_PENDING_KEY_$*):ir\s' signoff/pending; then \
		echo "This is the project's own analysis (make power-ir). It stands in for the sign-off command's"; \
		echo "ir check, which is open in signoff/pending:"; \
		grep -E '^$(HANDOFF_PENDING_KEY_$*):ir\s' signoff/pending; \
	  else \
		echo "This is the project's own analysis (make power-ir). signoff/pending holds no open ir item."; \
	  fi; \
	  echo; \
	  echo "The drop map of each rail is RAIL_$*.voltage.csv, the voltage at every supply pin with its place."; \
	  echo; \
	  cat $<; } > $@
	$(call handoff_origin,$@)

$(HANDOFF_DIR)/power/VDD_%.voltage.csv: $(HANDOFF_CHECKS)/%/power_ir.rpt
	@mkdir -p $(@D)
	cp $(HANDOFF_CHECKS)/$*/power_ir/VDD.voltage.csv $@
	$(call handoff_origin,$@)

$(HANDOFF_DIR)/power/VSS_%.voltage.csv: $(HANDOFF_CHECKS)/%/power_ir.rpt
	@mkdir -p $(@D)
	cp $(HANDOFF_CHECKS)/$*/power_ir/VSS.voltage.csv $@
	$(call handoff_origin,$@)
