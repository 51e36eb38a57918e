# Layer fingerprints of a build, the check of a build against committed tables, and the mask comparison

MASK_DIR ?= $(BUILD)/masks
MASK_THREADS ?= 3

.PHONY: fingerprints check-fingerprints mask-compare mask-xor test-mask-compare test-mask-compare-chip

# Tables of every layer of the finished GDS and of the finished DEF. A metal-only fix starts from
# a released build whose tables are committed beside the fix.
FINGERPRINT_GDS ?= $(GDS_DIR)/munnar_chip.gds
FINGERPRINT_DEF ?= $(FINISH_DIR)/final.def
FINGERPRINT_OUT ?= $(MASK_DIR)/fingerprints
FINGERPRINT_SOURCE ?= this build

fingerprints:
	@mkdir -p $(FINGERPRINT_OUT)
	python3 flow/scripts/layer_fingerprint.py gds $(FINGERPRINT_GDS) --top $(TOP) --threads $(MASK_THREADS) \
		--command "make fingerprints" --source "$(FINGERPRINT_SOURCE): $(notdir $(FINGERPRINT_GDS))" \
		--out $(FINGERPRINT_OUT)/$(TOP).gds.tsv
	python3 flow/scripts/layer_fingerprint.py def $(FINGERPRINT_DEF) --command "make fingerprints" \
		--source "$(FINGERPRINT_SOURCE): $(notdir $(FINGERPRINT_DEF))" --out $(FINGERPRINT_OUT)/final.def.tsv

# A build must match the tables in FINGERPRINT_REFERENCE exactly, labels included. Neither file
# is rebuilt here: a missing one fails the check.
FINGERPRINT_REFERENCE ?=

check-fingerprints:
	@test -n "$(FINGERPRINT_REFERENCE)" || { echo "check-fingerprints: set FINGERPRINT_REFERENCE to a folder of tables"; exit 1; }
	python3 flow/scripts/mask_compare.py --top $(TOP) --threads $(MASK_THREADS) --report $(MASK_DIR)/reference.rpt \
		reference --reference $(FINGERPRINT_REFERENCE) --gds $(FINGERPRINT_GDS) --def $(FINGERPRINT_DEF)

# Masks that differ between two builds, each a GDS or a fingerprint table, outside the allowed
# layers
MASK_ALLOWED ?= Metal1 Metal2 Metal3 Via1 Via2
MASK_BEFORE ?=
MASK_AFTER ?=

mask-compare:
	@test -n "$(MASK_BEFORE)" -a -n "$(MASK_AFTER)" || { echo "mask-compare: set MASK_BEFORE and MASK_AFTER"; exit 1; }
	python3 flow/scripts/mask_compare.py --top $(TOP) --threads $(MASK_THREADS) --report $(MASK_DIR)/masks.rpt \
		masks $(MASK_BEFORE) $(MASK_AFTER) --allow $(MASK_ALLOWED)

# The merged geometry of chosen layers of the same two GDS files, compared by XOR: a layer whose
# drawn shapes changed can still give the same mask where the shapes taken out lay inside others.
MASK_XOR_LAYERS ?= TopMetal1=126/0 TopMetal2=134/0

mask-xor:
	@test -n "$(MASK_BEFORE)" -a -n "$(MASK_AFTER)" || { echo "mask-xor: set MASK_BEFORE and MASK_AFTER"; exit 1; }
	python3 flow/scripts/mask_xor.py $(MASK_BEFORE) $(MASK_AFTER) --top $(TOP) $(addprefix --layer ,$(MASK_XOR_LAYERS)) \
		--report $(MASK_DIR)/xor.rpt

# the comparison seen failing on a moved GatPoly shape, on a small chip and on the finished one
test-mask-compare:
	python3 flow/tests/test_mask_compare.py --work $(MASK_DIR)/test

test-mask-compare-chip:
	python3 flow/tests/test_mask_compare.py --gds $(FINGERPRINT_GDS) --def $(FINGERPRINT_DEF) --top $(TOP) \
		--threads $(MASK_THREADS) --work $(MASK_DIR)/test_chip
