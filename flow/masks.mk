# Revision C's masks: run 053's fingerprints, the check of a build against them, and the mask comparison

MASK_DIR ?= $(BUILD)/masks
MASK_THREADS ?= 3
REVISION_C := eco/revision_c

.PHONY: mask-reference check-revision-c mask-compare test-mask-compare test-mask-compare-chip

# Rewrites the committed tables from run 053's build folder (its flow/ folder), which is the
# reference of every release on revision C.
REVISION_C_FLOW ?=

mask-reference:
	@test -n "$(REVISION_C_FLOW)" || { echo "mask-reference: set REVISION_C_FLOW to run 053's flow folder"; exit 1; }
	@mkdir -p $(REVISION_C)
	python3 flow/scripts/layer_fingerprint.py gds $(REVISION_C_FLOW)/14_gds/munnar_chip.gds --top $(TOP) \
		--threads $(MASK_THREADS) --command "make mask-reference" --source "run 053's 14_gds/munnar_chip.gds" \
		--out $(REVISION_C)/munnar_chip.gds.tsv
	python3 flow/scripts/layer_fingerprint.py def $(REVISION_C_FLOW)/13_finish/final.def \
		--command "make mask-reference" --source "run 053's 13_finish/final.def" --out $(REVISION_C)/final.def.tsv

# A build that an ECO on revision C starts from must match the committed tables exactly, labels
# included. Neither file is rebuilt here: a missing one fails the check.
REVISION_C_CHECK_GDS ?= $(GDS_DIR)/munnar_chip.gds
REVISION_C_CHECK_DEF ?= $(FINISH_DIR)/final.def

check-revision-c:
	python3 flow/scripts/mask_compare.py --top $(TOP) --threads $(MASK_THREADS) --report $(MASK_DIR)/revision_c.rpt \
		reference --reference $(REVISION_C) --gds $(REVISION_C_CHECK_GDS) --def $(REVISION_C_CHECK_DEF)

# Release 1.4 may change only these masks against revision C. Either side can be a GDS or a
# fingerprint table.
MASK_ALLOWED ?= Metal1 Metal2 Metal3 Via1 Via2
MASK_BEFORE ?= $(REVISION_C)/munnar_chip.gds.tsv
MASK_AFTER ?=

mask-compare:
	@test -n "$(MASK_AFTER)" || { echo "mask-compare: set MASK_AFTER to the GDS to compare"; exit 1; }
	python3 flow/scripts/mask_compare.py --top $(TOP) --threads $(MASK_THREADS) --report $(MASK_DIR)/masks.rpt \
		masks $(MASK_BEFORE) $(MASK_AFTER) --allow $(MASK_ALLOWED)

# the comparison seen failing on a moved GatPoly shape, on a small chip and on the finished one
test-mask-compare:
	python3 flow/tests/test_mask_compare.py --work $(MASK_DIR)/test

test-mask-compare-chip:
	python3 flow/tests/test_mask_compare.py --gds $(REVISION_C_CHECK_GDS) --def $(REVISION_C_CHECK_DEF) --top $(TOP) \
		--threads $(MASK_THREADS) --work $(MASK_DIR)/test_chip
