release-1.6-01: make signoff on the scan input margin (not a release)
=====================================================================

``make signoff TILE_SIGNOFF_JOBS=8 TOP_SIGNOFF_JOBS=10 GATE_POWER_THREADS=4
XT_JOBS=4`` ran whole from a clean checkout of ``49f5d69`` in one
invocation, from 02:05 to 03:36 (1 hour 31 minutes), and ended with exit
status 2: "20 passed, 0 open on the pending list, 1 failed", the crosstalk
check (`pictures/release-1.6-01-verdicts.txt
<pictures/release-1.6-01-verdicts.txt>`_). The commit carries the ECO's
scan input margin of ``xtalk-10`` (trial s1) and release 1.5's RTL, tile
and constraints. The layouts are tile DEF ``e55ad425`` (release 1.4's and
1.5's, bit for bit) and top DEF ``f59c99f8``, the same as trial s1.

Sign-off
--------

Both levels give SIGNOFF PASS: the tile with 26 checks, the top with 29
(setup at SS +47.2 ps, hold at FF +14.2 ps, 129.89 mW, 3,301 um2 of
cells, 3,894 excepted endpoints, from the top's report). Every own check
but the crosstalk check passed, flat timing among them (setup and hold in
sign-off's reading; across a tile edge the worst setup is ``scan_in[11]``
into ``u_tile_2`` at +74.68 ps at SS).

Crosstalk
---------

Excerpt: `pictures/crosstalk-1.6-01.txt <pictures/crosstalk-1.6-01.txt>`_.

.. code-block:: text

   FAIL flat func SS: setup under the bound -43.60 ps (-43.60 without the input credit, 15 endpoints)
   FAIL flat mbist SS: setup under the bound -43.60 ps (-43.60 without the input credit, 15 endpoints)
   FAIL pending row glitch:top:*: 275 data nets at or over the switching threshold, more than the 198 it holds

* Flat hold at FF under the bound is met in every mode: +2.28 ps in func
  and mbist, +1.47 ps in shift (register paths and inputs; the worst input
  ``s_axi_wdata[4]`` +2.59 ps in func). The scan inputs that missed on
  release 1.5 read +14.01 ps (``scan_in[5]``) and +23.99 ps
  (``scan_in[11]``).
* The margin took the scan inputs' setup with it: flat at SS under the
  bound, ``scan_in[11]`` into ``u_tile_2`` reads -43.60 ps (15 endpoints),
  against +13.39 ps on release 1.5; ``scan_in[5]`` went from +79.24 to
  +32.79 ps. At the top alone the same path reads +12.87 ps, so the flat
  reading's loss on setup at SS (56.5 ps) is as blind to the ECO as its
  loss on hold. Its hold at FF had been -0.09 ps flat on release 1.5, and
  the margin padded it by 24.1 ps there, which cost 57.0 ps at SS.
* Flat hold at SS, which the check reports but does not judge: -9.13 ps
  on ``pg_addr[20]`` (release 1.5: -6.49 ps on ``pg_valid``).
* Coupled pulses: 275 of the top's data nets, against the 198 held
  (``xtalk-10``), and 245 of the tile's, as held.
* Setup under the bound: tile +10.05 ps, top +3.98 ps (shift +4.43 ps),
  flat register paths +3.98 ps. No slew or capacitance limit broken.

So this commit mends the flat hold at FF and breaks the flat setup at SS on
the scan inputs. The ECO was changed after this run to keep a setup margin
on them too (``xtalk-10``, trial s2), and ``release-1.6-02`` is its run. No ``signoff run --release`` and no
``make handoff`` ran on this commit, since ``make signoff`` failed.
