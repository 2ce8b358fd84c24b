Lane timing ECO, route markers
==============================

The timing ECO on the routed lane (``flow/scripts/lane_timing_eco.tcl``, run
by ``make -f flow/lane/lane_eco.mk lane-eco-run``) swaps cells to their LVT
twins, puts delay cells in front of the meta SRAM's inputs and splits two far
clock leaves. It then routes again only the nets that it touched and keeps
the wiring of every other net. On lane run 4 it touched 227 nets and kept
28,671, and sign-off (``signoff/sav_lane_timing_eco.toml``) failed its
``routing`` and ``drc`` checks on corner-to-corner spacing.

Cause
-----

The script held the kept nets as special wiring during the detailed route:
each kept net's wire was detached and replaced by a ``ROUTED`` special wire
with one box for every segment, via and patch, and the net was marked
special. The router then saw 231 ordinary nets and 28,673 special nets, and
reported no marker::

    lane_timing_eco: 227 nets to route (89 of them over new cells), 28671 held as fixed wiring
    Number of snets:          28673
    Number of nets:           231
    [INFO DRT-0199]   Number of violations = 0.

Sign-off's router check, which reads every net as ordinary wiring, found 37
corner-spacing markers (7 on M2, 30 on M3), and the DRC deck found 18 on the
38 windows it ran (5 ``M2.S.6``, 13 ``M3.S.6``, "Min. corner-to-corner
spacing between two M2 : 20nm"). Every marker pairs a rerouted net with a
kept one:

.. list-table::
   :header-rows: 1

   * - Router check
     - Deck
     - Rerouted net
     - Kept net
   * - ``Corner Spacing/M2: _00679_ and _00680_ at 54.276 31.725 um``
     - ``M2.S.6 54.26925 31.71425 54.28375 31.73575``
     - ``_00679_``
     - ``_00680_``
   * - ``Corner Spacing/M3: _00649_ and net4840 at 54.711 31.181 um``
     - ``M3.S.6 54.702 31.17225 54.72 31.18975``
     - ``net4840``
     - ``_00649_``
   * - ``Corner Spacing/M2: _18795_ and net4840 at 54.749 33.111 um``
     - ``M2.S.6 54.74225 33.10025 54.75675 33.12175``
     - ``net4840``
     - ``_18795_``
   * - ``Corner Spacing/M3: _04937_ and _12111_ at 50.211 14.280 um``
     - ``M3.S.6 50.20025 14.27325 50.22175 14.28775``
     - ``_12111_``
     - ``_04937_``

A net counts as rerouted where its wiring in the ECO's DEF differs from the
frozen lane's (225 nets, 68 of them new), and as kept where it is the same
(28,677). The kept nets' DEF text was unchanged, so the markers come from the
new wiring. The technology LEF gives M2 and M3
``CORNERSPACING CONVEXCORNER WIDTH 0.0 SPACING 0.02``.

The router's checker was run (``drt::check_drc``, 3 um boxes) on the ECO's
layout around four markers, first as written and then with the four kept
nets turned into special wiring as the script does. As ordinary wiring the
boxes held 8 corner-spacing markers. As special wiring the 6 that involve
those nets were gone, and the 2 left were with other kept nets that were
still ordinary. With the four nets ordinary but marked ``FIXED`` and
do-not-touch, all 8 stayed. The router does not check corner spacing against special
wiring, so the ECO's route could not see these markers.

Fix tried
---------

The script in the repository is the one that ran on lane run 4 and left
the markers above; the change below was tried on it and is not in it.
The kept nets stay special for the global route, which then routes only the
touched nets. Before the detailed route, every kept net with a shape within
2 um of a touched net's route guides becomes an ordinary net again, on a
copy of its own wiring (9,188 nets on lane run 4). These nets have no
guides. The router's rip-up test (``FlexDRWorker::canRipup``, read from the
disassembly of the installed binary) refuses a net whose list at the place
of the guides is empty, so the router should route only the touched nets
and still check them against the kept wiring. After
the route the copy is dropped and the original wire is attached again, so
the kept nets' wiring stays byte for byte as it was. Nets further away stay
special, which keeps the route's passes short.

The strips of obstruction that keep new routes off the tracks beside frozen
clock wiring (M3 to M5) then become a problem, because the router marks
every overlap of a strip with an ordinary net as an error that it cannot
repair. Two changes were needed:

- Each strip is cut where ordinary kept wiring runs closer than one spacing
  beside it, or lies within a pitch of its ends.
- The strips were two pitches wide at one spacing from the clock wire. On
  M4 and M5 a shape wider than 25 nm needs 72 nm of spacing (the LEF's
  ``SPACINGTABLE``), so each strip is now two bars one wire wide, on the
  next two tracks.

Other methods were weighed on what was measured. Held nets left ordinary
with guides are ripped up and routed again (``flow/scripts/eco.tcl`` on lane
run 2 found 1,649 markers in its first pass over the whole lane and stopped
with DRT-1231 at a pin of a net it had not touched). In a trial on the
ECO's layout with six nets routed again and every other net ordinary,
without guides, 80% of the first pass took 32 min, against 4 min 10 s for
the whole first pass of the ECO. A
repair pass over the whole block after the route would have to rip up
kept nets to clear a marker, and routing the neighbours again as well only
moves the unchecked edge outward.

Runs
----

Each try ran ``make -f flow/lane/lane_eco.mk lane-eco-run`` on the frozen
lane of lane run 4 with ``LANE_ECO_THREADS=4``. The markers are the
router's after each pass.

.. list-table::
   :header-rows: 1

   * - Layout
     - Ordinary kept nets
     - Strips
     - Pass 0
     - Later passes
     - Result
   * - ECO as it was
     - none
     - 11,416, two pitches wide
     - 1,097
     - 180, 81, 8, 7, 7, 0
     - route 19 min 44 s (4 min 5 s of it pin access), 37 markers in the
       router check and 18 in the deck
   * - Try 1
     - 9,303
     - as before
     - 26,701 (16,521 M3 shorts)
     - not run
     - stopped in pass 1
   * - Try 2
     - 9,216
     - 7,601 of 11,416 cut
     - 5,613 (1,861 M4 and 706 M5 spacing)
     - 5,064 at 30% of pass 1
     - stopped in pass 1
   * - Try 3
     - 9,188
     - 10,056 of 22,832 bars cut
     - 4,351 (538 M3 shorts, 432 M4 and 263 M5 spacing, 29 M1 spacing)
     - 3,755 at 50% of pass 1
     - stopped in pass 1 at the end of the time for this work

Pin access took 8 min 3 s with the ordinary kept nets, against 4 min 5 s,
and the first pass took 17 min 57 s in try 2 and 21 min 25 s in try 3,
against 4 min 10 s.

The kept nets' wiring was compared in the DEF text (the ``+ ROUTED`` part
of each net) between the frozen lane and the ECO's layout: 28,677
nets are the same and 225 differ, all of them touched or new.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO as it was
     - Fixed ECO
   * - Router check, corner spacing (M2, M3)
     - 37 (7, 30)
     - not run
   * - Deck, ``M2.S.6`` and ``M3.S.6``
     - 18 (5, 13)
     - not run
   * - ECO's own route markers
     - 0
     - not reached
   * - Setup at SS, sign-off (ps)
     - +3.5
     - not run
   * - Hold at FF, sign-off (ps)
     - +1.0
     - not run
   * - Hold at TT, sign-off (ps)
     - +8.4
     - not run

Not checked
-----------

- No try of the changed script finished its route, so no sign-off run of
  it was started.
- Try 3 was not seen to converge. Its first pass left 4,351 markers against
  1,097 for the ECO as it was, and the 29 M1 spacing markers and part of the
  rest may lie between kept nets, which the router cannot repair. They were
  not classified.
- That the router leaves a net without guides alone was read from the
  disassembly and was not measured on a finished route. The script counts
  the ordinary kept nets whose wire length changed in the route, and puts
  the original wiring back in any case.
- The cut strips protect fewer tracks beside the frozen clock wiring than
  before (10,056 of 22,832 bars cut in try 3), so the meta SRAM's clock may
  come later at FF than in the first layout. This was not timed.
- The trial with every kept net ordinary ended at its own time limit in the
  first pass, so the markers it found (575 at 80%) were not classified.

