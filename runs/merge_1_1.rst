Merge of release 1.1 into the sources
=====================================

Release 1.1 was built from a copy of the 1.0 sources with the CRC error counter's patch
applied. Revision B starts from the merged sources, so ``rtl/``, ``model/``, ``tb/``,
``design.json`` and ``tests/test_model.py`` now hold the patched files, and the patch, the ECO
configuration and the ECO's make targets have left the head. Releases 1.0 and 1.1 are still
built from commit a653631 (``make release-build``, see the README).

We checked the merge against the copy that release 1.1 was built from, made from commit a653631
with ``git archive a653631 | tar -x`` and ``patch -p1 < eco/eco1.patch``::

    $ for d in rtl model tb; do diff -r $P/$d $d && echo "$d: no difference"; done
    rtl: no difference
    model: no difference
    tb: no difference
    $ for f in design.json tests/test_model.py; do diff $P/$f $f && echo "$f: no difference"; done
    design.json: no difference
    tests/test_model.py: no difference

The patch's mutant list moved from ``tests/cases/`` to ``tests/mutants/crc_counter_mutants.txt``,
since the bench cases are locked, and its first three comment lines name the new script. The
testbench and the bench cases equal the specification's lock::

    $ diff -r LOCK/tb tb
    Only in LOCK/tb: pending
    $ diff -r LOCK/tests/cases tests/cases
    $ signoff lock
    pass files: 0 of 38 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

The lock's pending list is not copied into ``tb/``, because the sign-off command refuses a second
pending list beside ``signoff/pending``.

The command's function checks pass on the merged RTL
(``signoff run signoff/munnar_chip.toml --only lock,design,bench,coverage,mutants``)::

    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
