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

State at 13:56, when this record was written, with the run still going:

* The layouts it built are tile DEF ``e55ad425`` and top DEF ``42de7aad``,
  the same as trial p8's, and its top's route stage database is
  byte for byte p8's.
* The tile gave SIGNOFF PASS (26 checks passed).
* The top's sign-off had passed 24 checks and failed none: size,
  structure, crossings, design, placement, equiv, bench, rtl, grid,
  parasitics, electrical, slack (63 of 63 items), corners, coverage, power,
  gatesim, macros, exceptions, clocks, constrained, sdc, lvs, ir (2 of 2,
  static, at the bumps) and mutants. drc, routing and the rest were still
  running, and the project's own checks (crosstalk among them) had not
  started.

No verdict of the run is recorded here: the session ended before the run.
The top's sign-off verdict, its slack figures, the own checks and the
crosstalk check's reading of row ``glitch:top:*`` on this layout are
still to be read from a run of ``make signoff`` on this commit.

A ``make signoff`` of ``849bbdf`` (the flow of ``release-1.6-02``) ran
before it from 10:26 and was stopped by hand at 11:57 in the top's
sign-off, to run this one: its tile gave SIGNOFF PASS (26 checks), its
layouts were tile DEF ``e55ad425`` and top DEF ``f2a0ff34`` as in
``release-1.6-02``, and the top's run had passed ``ir`` and ``mutants``
when it was stopped.
