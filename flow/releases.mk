# Earlier releases, each built from its release commit in a work tree of its own under build/.
#
# Releases 1.0 and 1.1 are both built from commit a653631, which names release 1.1 (commit
# 474bd48) in its README and holds release 1.0's sources and flow unchanged beside the ECO that
# made 1.1:
#   make release-build RELEASE_GOALS="signoff SIGNOFF_ECOS= handoff"   release 1.0
#   make release-build RELEASE_GOALS="eco-signoff eco-handoff"         release 1.1 (after 1.0's route)
# Releases 1.3 and 1.4 are both built from commit 4f8078f, whose make signoff builds revision C
# (release 1.3) and then the metal-only fix of release 1.4 on it:
#   make release-build RELEASE_COMMIT=4f8078f RELEASE_GOALS="signoff handoff"
# The work tree has its own build folder. The command finds no specification lock beside the
# work tree and reports its lock check as not applicable.
RELEASE_COMMIT ?= a653631
RELEASE_TREE ?= build/release/$(RELEASE_COMMIT)
RELEASE_GOALS ?= signoff

.PHONY: release-tree release-build counter-mutants clear-mutants burst-end-mutants merge-diff

release-tree:
	git cat-file -e $(RELEASE_COMMIT)^{commit}
	if [ ! -e $(RELEASE_TREE)/.git ]; then mkdir -p $(dir $(RELEASE_TREE)) && git worktree add --detach $(RELEASE_TREE) $(RELEASE_COMMIT); fi
	test "$$(git -C $(RELEASE_TREE) rev-parse HEAD)" = "$$(git rev-parse $(RELEASE_COMMIT)^{commit})"
	test -z "$$(git -C $(RELEASE_TREE) status --porcelain --untracked-files=no)"

release-build: release-tree
	$(MAKE) -C $(RELEASE_TREE) $(RELEASE_GOALS)

# Mutants of the lines that the CRC error counter of release 1.1 added to the RTL, each through
# the testbench runs that must catch it. The counter's lines are those that differ from release
# 1.0's csi_rx.sv and reg_bank.sv, which are read from commit bd16c29.
COUNTER_MUTANTS_OUT ?= build/counter_mutants
COUNTER_BEFORE_COMMIT := bd16c29

counter-mutants:
	@mkdir -p $(COUNTER_MUTANTS_OUT)/release_1.0/rtl
	for file in csi_rx.sv reg_bank.sv; do \
		git show $(COUNTER_BEFORE_COMMIT):rtl/$$file > $(COUNTER_MUTANTS_OUT)/release_1.0/rtl/$$file; done
	python3 tools/counter_mutants.py --tree . --release $(COUNTER_MUTANTS_OUT)/release_1.0 \
		--list tests/mutants/crc_counter_mutants.txt --out $(COUNTER_MUTANTS_OUT)

# Mutants of the lines that release 1.4 changed, where a count in the clearing cycle is kept, each
# through the testbench runs that must catch it. Those lines differ from release 1.3's files,
# which are read from commit 0f77c35.
CLEAR_MUTANTS_OUT ?= build/clear_mutants
CLEAR_BEFORE_COMMIT := 0f77c35

clear-mutants:
	@mkdir -p $(CLEAR_MUTANTS_OUT)/release_1.3/rtl
	for file in csi_rx.sv reg_bank.sv; do \
		git show $(CLEAR_BEFORE_COMMIT):rtl/$$file > $(CLEAR_MUTANTS_OUT)/release_1.3/rtl/$$file; done
	python3 tools/counter_mutants.py --tree . --release $(CLEAR_MUTANTS_OUT)/release_1.3 \
		--list tests/mutants/clear_mutants.txt --out $(CLEAR_MUTANTS_OUT)

# Mutants of the lines that the burst-end rule of revision D changed, each through the testbench
# runs that must catch it. Those lines differ from the files of commit 3f2736f, which carry
# release 1.4's function.
BURST_END_MUTANTS_OUT ?= build/burst_end_mutants
BURST_END_BEFORE_COMMIT := 3f2736f

burst-end-mutants:
	@mkdir -p $(BURST_END_MUTANTS_OUT)/release_1.4/rtl
	for file in csi_rx.sv reg_bank.sv; do \
		git show $(BURST_END_BEFORE_COMMIT):rtl/$$file > $(BURST_END_MUTANTS_OUT)/release_1.4/rtl/$$file; done
	python3 tools/counter_mutants.py --tree . --release $(BURST_END_MUTANTS_OUT)/release_1.4 \
		--list tests/mutants/burst_end_mutants.txt --out $(BURST_END_MUTANTS_OUT)

# The head's rtl/, model/, tests/ and tb/ against the patched copy that release 1.4 was built
# from: those folders of commit 4f8078f with that commit's eco/eco2.patch applied. Written to
# runs/merge_1.4.diff.
MERGE_COMMIT := 4f8078f
MERGE_OUT ?= build/merge_1.4
MERGE_DIFF ?= runs/merge_1.4.diff

merge-diff:
	rm -rf $(MERGE_OUT) && mkdir -p $(MERGE_OUT)/a $(MERGE_OUT)/b
	git archive $(MERGE_COMMIT) rtl model tests tb | tar -x -C $(MERGE_OUT)/a
	git show $(MERGE_COMMIT):eco/eco2.patch | patch -p1 --quiet --no-backup-if-mismatch -d $(MERGE_OUT)/a
	git archive HEAD rtl model tests tb | tar -x -C $(MERGE_OUT)/b
	{ echo "# Written by make merge-diff: a/ is release 1.4's patched copy (commit $(MERGE_COMMIT) with its"; \
	  echo "# eco/eco2.patch), b/ is commit $$(git rev-parse --short HEAD), in rtl/, model/, tests/ and tb/."; \
	  cd $(MERGE_OUT) && git diff --no-index --no-prefix --no-color -M a b || test $$? -eq 1; } > $(MERGE_DIFF)
	grep "^diff " $(MERGE_DIFF) || true
