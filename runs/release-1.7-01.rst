release-1.7-01: make signoff on the M7 crossing stretch
=======================================================

``make signoff TILE_SIGNOFF_JOBS=8 TOP_SIGNOFF_JOBS=10 GATE_POWER_THREADS=4
XT_JOBS=4`` was started from a clean checkout of ``c3d5441`` in one
invocation at 11:58. The commit carries the flow of ``f22dde5``, trial p8
of ``xtalk-11``: one M7 strap pair in four over the tile row within 55 um
of the centre channel, the crossing nets at three times the minimum
spacing on M7, and the ECO's second detailed route. The layouts it builds
are expected to be tile DEF ``e55ad425`` (the tile's flow is unchanged)
and top DEF ``42de7aad`` (p8's, from the same flow at the same thread
count); the run's own hashes decide.

Result: not yet recorded. This record is completed when the run ends.

A ``make signoff`` of ``849bbdf`` (the flow of ``release-1.6-02``) ran
before it from 10:26 and was stopped by hand at 11:57 in the top's
sign-off, to run this one: its tile gave SIGNOFF PASS (26 checks), its
layouts were tile DEF ``e55ad425`` and top DEF ``f2a0ff34`` as in
``release-1.6-02``, and the top's run had passed ``ir`` and ``mutants``
when it was stopped.
