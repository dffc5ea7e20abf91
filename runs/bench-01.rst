Bench: the response of a tile access after an error
====================================================

Commit ``39f81c6``; bench and RTL runs only, no layout. The figures below
come from the runs named in each line, on 2026-12-29.

Fault
-----

``rtl/top/mdg_regfile.sv`` line 231, in ``TILE_WAIT``: ``ack_resp <=
RESP_OKAY;`` replaced by an empty statement. A tile register access goes from
``DECODE`` to ``TILE_WAIT`` and never passes ``EXECUTE``, where the other
accesses set their response, so with the fault a tile access repeats the
response of the register-file access before it. It shows at the AXI ports of
``minotaur_dg`` only when a tile access directly follows a DECERR or a SLVERR.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Bench of ``e3e6a03`` with the fault built in (all twelve runs, built
       without optimization, outside the repository)
     - 12 of 12 runs printed BENCH PASS: the fault escaped
   * - ``make bench`` with the new checks, real RTL
     - "12 passed, 0 failed"
   * - ``make -j3 review-mutants`` (mutants ``tile_resp_decerr`` and
       ``tile_resp_slverr`` added)
     - "6 passed, 0 failed": ``isolated`` fails with "read 8080: DECERR,
       expected OKAY", ``bist`` with "read 8c84: SLVERR, expected OKAY"; the
       four earlier mutants are still caught
   * - ``make bench-x`` (four-state reset simulation)
     - ``isolated`` and ``resets_core`` passed
   * - ``.ci/run`` on a clean clone of ``39f81c6`` with an empty HOME
     - "15 passed, 0 failed", exit 0, 1,329 s; the top's sign-off design,
       bench (17 items), coverage and mutants checks passed

Decision
--------

The checks stay in ``isolated`` and ``bist`` (tests/review/README.rst,
Response of a tile access). The layout of release 1.5 is unchanged, and its
``signoff run --release`` was not repeated at this commit.
