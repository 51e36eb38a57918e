# The finished chip timed at the base period and at the 115 MHz grade's, with the sign-off
# command's extracted wires

# The grade's constraints are func_115.sdc read ahead of func.sdc. The checks read one file, so
# they get the two joined.
GRADE_SDC ?= constraints/func_115.sdc constraints/func.sdc
# The layout's files go by their absolute paths, which no rule names, so make takes them as
# plain files and redoes no stage of the flow. A finished build can then be timed where it
# lies, read-only, with GRADE_OUT outside it.
GRADE_DB ?= $(abspath $(FINISH_DIR)/final.odb)
GRADE_DEF ?= $(abspath $(FINISH_DIR)/final.def)
GRADE_HOP_DB ?= $(abspath $(HOLD_DIR)/hold.odb)
GRADE_SIGNOFF_BASE ?= $(SIGNOFF_OUT)
GRADE_SIGNOFF ?= build/signoff/full_115
GRADE_CENSUS ?= $(BREAKDOWN_OUT)/census
GRADE_OUT ?= build/grade_baseline
GRADE_SPEF_SLOW = $(GRADE_SIGNOFF_BASE)/parasitics/slow_1p08V_125C.spef
GRADE_SPEF_FAST = $(GRADE_SIGNOFF_BASE)/parasitics/fast_1p32V_m40C.spef
GRADE_TIMING = timing/func/slow_1p08V_125C/sta.tsv
GRADE_JOINED_SDC = $(GRADE_OUT)/func_grade.sdc

.PHONY: grade-baseline grade-path-groups grade-phy-slack grade-spare-hop

$(GRADE_JOINED_SDC): $(GRADE_SDC)
	@mkdir -p $(@D)
	cat $^ > $@

# path groups of path_groups.tcl, one corner a session, at each period
grade-path-groups: $(GRADE_DB) flow/scripts/path_groups.tcl $(FUNC_100_SDC) $(GRADE_JOINED_SDC)
	for period in base grade; do \
		sdc=$$([ $$period = base ] && echo $(FUNC_100_SDC) || echo $(GRADE_JOINED_SDC)); \
		mkdir -p $(GRADE_OUT)/path_groups_$$period; \
		FLOW_IN=$(GRADE_DB) FLOW_OUT=$(GRADE_OUT)/path_groups_$$period FLOW_SDC=$$sdc PATH_GROUPS_CORNER=slow \
			PATH_GROUPS_SPEF=$(GRADE_SPEF_SLOW) $(call pnr_run,flow/scripts/path_groups.tcl) \
			> $(GRADE_OUT)/path_groups_$$period/path_groups_slow.log 2>&1; \
		FLOW_IN=$(GRADE_DB) FLOW_OUT=$(GRADE_OUT)/path_groups_$$period FLOW_SDC=$$sdc PATH_GROUPS_CORNER=fast \
			FLOW_LIBS="$(FAST_LIBS)" PATH_GROUPS_SPEF=$(GRADE_SPEF_FAST) $(call pnr_run,flow/scripts/path_groups.tcl) \
			> $(GRADE_OUT)/path_groups_$$period/path_groups_fast.log 2>&1; \
	done

# The boundary check at each period. A miss at the grade is a result here, so its exit status
# is kept in the report and does not stop the target.
grade-phy-slack: $(GRADE_DEF) $(FUNC_100_SDC) $(GRADE_JOINED_SDC)
	for period in base grade; do \
		sdc=$$([ $$period = base ] && echo $(FUNC_100_SDC) || echo $(GRADE_JOINED_SDC)); \
		mkdir -p $(GRADE_OUT)/phy_slack_$$period; \
		python3 checks/phy_slack.py --def $(GRADE_DEF) $(LAYOUT_LEFS) --sdc $$sdc --phy-lib slow=$(PHY_SLOW_LIB) \
			--phy-lib fast=$(PHY_FAST_LIB) --timer "$(PNR_SCRIPT)" --spef slow=$(GRADE_SPEF_SLOW) \
			--spef fast=$(GRADE_SPEF_FAST) --work $(GRADE_OUT)/phy_slack_$$period \
			--report $(GRADE_OUT)/phy_slack_$$period/phy_slack.rpt > /dev/null \
			|| echo "exit $$?" >> $(GRADE_OUT)/phy_slack_$$period/phy_slack.rpt; \
	done

# the spare hop on each period's endpoint slacks, against that period's setup target
grade-spare-hop: $(GRADE_HOP_DB) $(GRADE_JOINED_SDC)
	mkdir -p $(GRADE_OUT)/hop_base $(GRADE_OUT)/hop_grade
	-$(MAKE) --no-print-directory spare-hop HOP_DB=$(GRADE_HOP_DB) HOP_OUT=$(GRADE_OUT)/hop_base \
		HOP_TIMING=$(GRADE_SIGNOFF_BASE)/$(GRADE_TIMING) > $(GRADE_OUT)/hop_base/make.log 2>&1
	-$(MAKE) --no-print-directory spare-hop HOP_DB=$(GRADE_HOP_DB) HOP_OUT=$(GRADE_OUT)/hop_grade FUNC_SDC=$(GRADE_JOINED_SDC) \
		HOP_TIMING=$(GRADE_SIGNOFF)/$(GRADE_TIMING) HOP_TARGET=0.15 > $(GRADE_OUT)/hop_grade/make.log 2>&1

grade-baseline: grade-path-groups grade-phy-slack grade-spare-hop
	python3 checks/grade_baseline.py --def $(GRADE_DEF) $(LAYOUT_LEFS) --sdc $(FUNC_100_SDC) --grade-sdc $(GRADE_JOINED_SDC) \
		--shift-sdc $(FLOW_SHIFT_SDC) --phy-lib slow=$(PHY_SLOW_LIB) --phy-lib fast=$(PHY_FAST_LIB) \
		--spef slow=$(GRADE_SPEF_SLOW) --spef fast=$(GRADE_SPEF_FAST) --timer "$(PNR_SCRIPT)" \
		--signoff base=$(GRADE_SIGNOFF_BASE) --signoff grade=$(GRADE_SIGNOFF) \
		--path-groups base=$(GRADE_OUT)/path_groups_base --path-groups grade=$(GRADE_OUT)/path_groups_grade \
		--phy-slack base=$(GRADE_OUT)/phy_slack_base/phy_slack.rpt --phy-slack grade=$(GRADE_OUT)/phy_slack_grade/phy_slack.rpt \
		--hop base=$(GRADE_OUT)/hop_base/spare_hop.rpt --hop grade=$(GRADE_OUT)/hop_grade/spare_hop.rpt \
		--census $(GRADE_CENSUS) --work $(GRADE_OUT)/sessions --report $(GRADE_OUT)/grade_baseline.rpt
