Runs 185 to 187: a block whose PI walk waits, for mutant 108
=============================================================

The expansion now looks one PI value ahead, so a value from P to P1-1 costs
no cycle unless the next value is from that range too. For every supported
K', P1 - P is 0 or 1, so no walk of the bench ever waited, and the mutants
check found a new survivor in the expansion's control on the RTL of commit
42c34bd::

    survivor 108 (control): rtl/fec_tuple_expand.sv:66: u_tuple_gen.u_expand.pi_usable stuck at 1 in
    'in_lt || pi_usable', in the logic of u_tuple_gen.u_expand.emit

The mutant sends row W + b1 in the cycle where the walk should wait. A
fifth block was added to the ``back_to_back`` case: K' = 10 loaded with P1 =
13 in place of 11, which the COMMIT check takes, 3 repair symbols at B = 4
from ISI 191, with its own program. The values 10, 11 and 12 are then passed
over. ISI 191 (tuple 2, 11, 1, 3, 12, 12) has b1 = 12, which steps to 11 and
10 on the two LT rows and then waits once. ISI 193 (tuple 2, 1, 15, 3, 1, 9)
sends row W + 9, lands on 10 and looks ahead to 11, and waits on 11 and 12.
Nothing under ``rtl/`` changed, and the supply model's timing is as before.

What changed
------------

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``model/raptorq.py``, ``model/encoder.py``
     - a P1 loaded in place of the RFC's value, used by Tuple, the PI walk
       and the precode matrix, and read back from PRECODE2
   * - ``model/gen_cases.py``, ``tests/cases/back_to_back/``
     - the fifth block, ``pi_walk_waits()`` and the ``pi_gap`` check, which
       needs a symbol that waits after its first b1 and one that waits within
       the walk. The other four blocks and every other case are unchanged
   * - ``tests/model/``
     - the check fails on the case with the RFC's P1, the waits of both ISIs
       by hand, and the register round trip with P1 = 13
   * - ``model/gen_doc.py``, ``doc/model.rst``
     - the case table marks a loaded P1. Regenerating it also brought the
       ``sizes`` row up to its current eleven blocks

Results
-------

``make cases-check`` and ``make model-test`` (126 tests) pass. Run 186 is
``scripts/run_bench.sh build/bench`` with SEED=1 on the tree of commit
ecef82c. All 12 runs pass, and the ``back_to_back`` run holds its 5 blocks
to the supply model's span (the new block takes 18 cycles from its first
repair beat to its last)::

    PASS test=back_to_back           0.9 s
    NOTE 306819.919 ns [back_to_back] back_to_back: 5 blocks held to the supply model's span
    12 passed, 0 failed

The same bench on a scratch copy of the RTL with ``(in_lt || 1'b1)`` in
``emit``, outside the repository, fails the ``back_to_back`` run on the
four beats of each of ISI 191 and 193 and passes ISI 192, which has no wait::

    ERROR 305818.454 ns [back_to_back] output beat 256 (cycle 35839, SBN 2 ESI 191 beat 0, repair, expect line 256) differs: tuser 0x020000bf expected 0x020000bf, tlast 0 expected 0, tdata 0x6e8e9d91...fc9375b expected 0xb8de5fd0...125aa99
    ERROR 305946.449 ns [back_to_back] output beat 264 (cycle 35854, SBN 2 ESI 193 beat 0, repair, expect line 264) differs: tuser 0x020000c1 expected 0x020000c1, tlast 0 expected 0, tdata 0xf0e2f24e...aeaaa21 expected 0x00757369...372f171
    BENCH FAIL: 8 errors

Run 185 is ``signoff run signoff/sanaga_fec.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff_185`` on commit
ecef82c. Mutant 108 is caught by ``test=back_to_back``. Run 187 is the same
mutants check (without coverage) on commit 42c34bd, for the figures before.

.. list-table::
   :header-rows: 1

   * - mutants
     - before (run 187)
     - after (run 185)
   * - all modules
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%, bar 85%)
   * - control logic
     - 15 of 20 (75%)
     - 16 of 20 (80%, bar 70%)
   * - survivors
     - 8, 16, 25, 26, 92, 100, 102, 107, 108
     - 8, 16, 25, 26, 92, 100, 102, 107

The eight survivors after are those listed in Verification, section
Mutants, under the new numbers. Coverage in run 185 is 99.64% of
lines and 98.867% of branches.

Not passed
----------

Runs 185 and 187 end in SIGNOFF FAIL. The bench, coverage and mutants checks
each meet their own items but fail one item, ``nothing fails under the
pending row``, for the rows that the ``sizes`` run's miss of run 170 left in
``signoff/pending`` on this branch's start. That run passes on the RTL with
the lookahead, and the branch it came from removes those rows after this
branch's start commit, so they were left as they are. The ``back_to_back`` run was not
repeated with other seeds or clock phases. ``python3 model/gen_doc.py
--check`` passes on the model document.
