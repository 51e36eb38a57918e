# ECO 2 of release 1.3: a count in the clearing cycle is kept (release 1.4, revision C1)

ECO2_NAME := eco2
ECO2_ROOT ?= build/eco2
ECO2_TREE := $(ECO2_ROOT)/tree
ECO2_PATCH := eco/eco2.patch
ECO2_DESIGN_JSON := $(ECO2_ROOT)/design.json
ECO2_SYNTH_DIR := $(ECO2_TREE)/build/flow/1_synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/netlist.v

.PHONY: eco2-tree eco2-synth eco2-model eco2-bench eco2-function eco2-mutants

# The copy's design description names the copy's RTL, bench sources, specification and model.
# The bench data, flow settings and constraints stay the checkout's, which the patch leaves
# alone. The file is rewritten only when its text changes.
define ECO2_DESIGN_SCRIPT
import json, os, sys
tree, out = sys.argv[1:]
description = json.load(open(os.path.join(tree, 'design.json')))
def in_tree(path):
    return os.path.join(tree, path)
description['files'] = [in_tree(path) for path in description['files']]
description['inc'] = [in_tree(path) for path in description['inc']]
description['bench']['files'] = [in_tree(path) for path in description['bench']['files']]
description['bench']['inc'] = [in_tree(path) for path in description['bench']['inc']]
description['spec'] = in_tree(description['spec'])
description['model'] = in_tree(description['model'])
text = json.dumps(description, indent=2) + '\n'
if not os.path.exists(out) or open(out).read() != text:
    open(out, 'w').write(text)
endef
export ECO2_DESIGN_SCRIPT

# Patched copy of this checkout. rsync compares content, so only changed files are written,
# and the patch always meets a fresh copy of each file that it touches.
eco2-tree:
	@mkdir -p $(ECO2_TREE)
	rsync -a --checksum --delete --exclude /build --exclude /.git ./ $(ECO2_TREE)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(ECO2_TREE) < $(ECO2_PATCH)
	python3 -c "$$ECO2_DESIGN_SCRIPT" $(ECO2_TREE) $(ECO2_DESIGN_JSON)

# The copy's own make runs 1.3's synthesis script into the copy's build folder. BUILD and
# DESIGN_JSON are given again because a value from this make's command line would reach it.
ECO2_COPY_MAKE = $(MAKE) --no-print-directory -C $(ECO2_TREE) BUILD=build/flow DESIGN_JSON=design.json

eco2-synth: eco2-tree
	$(ECO2_COPY_MAKE) synth

# reference model of the copy
eco2-model: eco2-tree
	cd $(ECO2_TREE) && python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# every testbench run on the patched RTL in the team's simulator
eco2-bench: eco2-tree
	$(ECO2_COPY_MAKE) bench-rtl STANDIN_OUT=build/standin

# Lock, design, bench (in Verilator), coverage and mutants of the patched copy
ECO2_SIGNOFF_CONFIG ?= signoff/munnar_chip_eco2.toml
ECO2_FUNCTION_OUT ?= $(ECO2_ROOT)/signoff_function

eco2-function: eco2-tree
	@mkdir -p $(dir $(ECO2_FUNCTION_OUT))
	signoff run $(ECO2_SIGNOFF_CONFIG) -D eco=$(ECO2_ROOT) --only lock,design,bench,coverage,mutants \
		--out $(ECO2_FUNCTION_OUT) -j $(THREADS) 2>&1 | tee $(ECO2_FUNCTION_OUT).txt
	tail -n 1 $(ECO2_FUNCTION_OUT).txt | grep -qE '^SIGNOFF (PASS|PARTIAL)'

# mutants of the lines that the patch adds to the RTL, each through the runs that must catch it
ECO2_MUTANTS_OUT ?= $(ECO2_ROOT)/mutants

eco2-mutants: eco2-tree
	python3 tools/counter_mutants.py --tree $(ECO2_TREE) --release . --list tests/mutants/eco2_mutants.txt \
		--out $(ECO2_MUTANTS_OUT)

include tools/eco2_equiv.mk
