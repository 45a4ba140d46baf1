Clean sign-off run
==================

``make signoff`` runs from a fresh clone with an empty ``build/`` folder, at
``SIGNOFF_THREADS=4`` and ``FLOW_THREADS=8``:

.. code-block:: sh

   git clone ... repo && cd repo && mkdir ../build && ln -s ../build build
   make signoff SIGNOFF_THREADS=4 FLOW_THREADS=8

The frozen design's run before the rank count is recorded in *Clean sign-off
run of the frozen design*.

clean-2: the rank count, before its figures were recorded
---------------------------------------------------------

Commit 05f305e, the first clean run of the rank-count RTL. It took 45 minutes
and stopped after the top's sign-off run:

::

   SIGNOFF PASS kanoite_plane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL kanoite_spr (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
   fail cell_area_um2: 6811.3, recorded as 5850.6 (within 117)
   fail setup_slack_ns: 0.031607, recorded as 0.054276 (within 0.0178)
   fail synth_cells: 24388, recorded as 17351 (within 347)

Every check of the top passed but the comparison with the recorded figures,
which were those of the frozen RTL: the rank count moved the spine's cells, area,
wire length and setup slack. The figures were then recorded from whole runs of
both levels and both builds on the layouts of commit 2c2380f, with
``SIGNOFF_ARGS=--record``, and committed. Between the two runs the plane's routed
timing views were changed to read its extracted parasitics, and the final stage
to open the routed repair stage, so clean-2's top is not the one released.

record-1: whole sign-off runs that renewed the recorded figures
----------------------------------------------------------------

On the layouts that the flow of commit 2c2380f built stage by stage, the sign-off
command ran whole on each level of both builds, one run at a time, with
``--record`` (``make signoff-plane``, then the top, then ``make signoff-eco-top``,
which runs the ECO plane first):

::

   SIGNOFF PASS kanoite_plane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kanoite_spr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS kanoite_plane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kanoite_spr_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

================================  ==========  ==========  ==========  ==========
Figure                            plane       top         ECO plane   ECO top
================================  ==========  ==========  ==========  ==========
Setup slack at SS                 +69.8 ps    +27.0 ps    +58.4 ps    +27.0 ps
Hold slack at FF                  +12.6 ps    +10.0 ps    +11.3 ps    +10.0 ps
Static IR drop                    0.88%       1.52%       0.88%       1.52%
Synthesized cells                 9,307       24,388      9,382       24,388
Power, workload                   83.2 mW     364.1 mW    83.2 mW     364.3 mW
================================  ==========  ==========  ==========  ==========

The top's worst setup path runs from the stage-1 source select of the rank unit
through the skid's row mux and a pairwise subtract:

::

   0.026968 ns (at least 0), u_spine.u_rank.source_select[0]$_DFF_P_/QN to u_spine.u_rank.stage_order[212]$_DFF_P_/D

The ECO's frozen checks found no change of the kept items, and its goals held:

::

   goals: 162 (at most 270), 60 (at most 135), 3 (at most 70), 1 (at most 13), 394 (at most 735)

The project's own checks on the same layouts passed: flat timing of both builds
(44 sections each, and the clock at the port registers), the spread-load drop
check, the SLVT shares, the ECO's equivalence check and its scan shift through
every chain (2,661 flops in the plane, 21,105 at the top).

clean-3: both builds from a clean checkout
------------------------------------------

Commit a50c400, ``make -k signoff SIGNOFF_THREADS=4 FLOW_THREADS=8`` from a fresh
clone with an empty ``build/`` folder. It took 89 minutes and rebuilt the frozen
design and the ECO build at both levels, with the sign-off command run whole on
all four and the project's own checks of both builds:

::

   SIGNOFF PASS kanoite_plane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kanoite_spr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS kanoite_plane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS kanoite_spr_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   make[1]: *** [tb/bench.mk:122: check-convergence-line-rate] Error 1

The routed plane and top are those of record-1, byte for byte, so the figures
of record-1 above stand for this run, and the record check passed at every
level. The lock check is not applicable in a clone without the locked limits
beside it. The project's own checks passed: the reset runs of both builds, the
SLVT shares (plane 1.0%, spine 21.8%), the floorplan checks and their negative
tests, the flow's negative tests, flat timing of both builds with the clock at
the port registers, the scan shift simulation of both builds, the spread-load
drop check and its negative test, the convergence check on the R1 streams and
the ECO's equivalence check. The line-rate convergence stream ran last and
failed, as listed in the pending items (design review T1).

After the run, ``make handoff`` and ``make handoff-eco`` in the same clone
collected 34 files each into ``build/handoff`` and ``build/handoff_eco``: both
levels' GDS, abstracts, timing views at SS, TT and FF, netlists, SPEF,
stand-alone constraints of both modes and port budgets, with the flat timing
reports, the run records and the documents.

clean-4: release 1.1 from a clean checkout
------------------------------------------

Commit 323c040, ``make signoff`` from a fresh clone with an empty ``build/``
folder, at the default thread counts (``SIGNOFF_THREADS=4``, ``FLOW_THREADS=8``).
The clone stood beside the locked limits, so the lock check ran this time. It
took 172 minutes, part of them beside a CI run of a later commit. It took about twice as long as
clean-3, most of the difference in the mutation checks of the two tops (2,710 s and
3,139 s):

::

   SIGNOFF PASS kanoite_plane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kanoite_spr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kanoite_plane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kanoite_spr_eco: 31 passed; not applicable: antenna, rebuilt, faults
   make[1]: *** [tb/bench.mk:122: check-convergence-line-rate] Error 1

The routed plane and top are those of clean-3, byte for byte (same DEF
checksums as a build of commit 1e6d02f made earlier on this machine), and
the record check passed at every level, so the figures of record-1 stand. The
mutation checks caught every drawn mutant at all four levels (30 of 30 and 20 of 20 each), with the
enable checks that this release adds to the register files' model.

New in this run, the routed SLVT shares (``check-slvt-routed`` and
``check-slvt-routed-eco``):

::

   slvt plane: PASS: SLVT 5.53% of 13448 cells, limit 32%
   slvt top: PASS: SLVT 16.87% of 39691 cells, limit 32%
   slvt die: PASS: SLVT 10.35% of 93483 cells, limit 32%
   slvt plane: PASS: SLVT 5.42% of 13550 cells, limit 32%
   slvt top: PASS: SLVT 16.87% of 39691 cells, limit 32%
   slvt die: PASS: SLVT 10.26% of 93891 cells, limit 32%
   check-slvt-routed-negative: PASS, the count failed on a 1% limit and on a missing netlist

The first three lines are the frozen build, the next three the ECO build. The
top's own cells exclude the plane copies, and the die counts them four times.

The other own checks passed as in clean-3, among them flat timing of both builds
(+19.9 ps setup at SS, +9.6 ps hold at FF) and the spread-load drop check (1.97%
on both rails). The line-rate convergence stream ran
last and failed, as listed in the pending items (design review T1).

After the run, ``make handoff`` and ``make handoff-eco`` in the same clone
collected 34 files each into ``build/handoff`` and ``build/handoff_eco``, as
in clean-3, in under two minutes.

clean-5: release 1.2 from a clean checkout
------------------------------------------

Commit baefb71, ``make signoff`` from a fresh clone with an empty ``build/``
folder, at the default thread counts (``SIGNOFF_THREADS=4``,
``FLOW_THREADS=8``), with the clone beside the locked limits, then
``make handoff handoff-eco`` in the same clone. Beside it ran only
``make clock-report-eco`` in the working tree, for 28 s at its start. ``make signoff`` took 10,685 s (178 minutes), most of it in the four
sign-off runs; the tops' whole runs took about 55 and 49 minutes, the mutation
checks 3,187 s and 2,863 s of them. The hand-off took 98 s.

::

   SIGNOFF PASS kanoite_plane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kanoite_spr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kanoite_plane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kanoite_spr_eco: 31 passed; not applicable: antenna, rebuilt, faults
   make[1]: *** [tb/bench.mk:122: check-convergence-line-rate] Error 1

The netlists and DEF files of all four levels are those that the flow built
stage by stage in the working tree (commits c0f9ba8 and c00dd4f), byte for
byte by their MD5 sums. The GDS files have the same size and the same records
but for the dates of the library and structure headers (173, 257, 170 and 257
such records for the plane, the top, the ECO plane and the ECO top), as read by
a record-by-record comparison. The record check passed at every level against
the whole runs plane-1.2, top-1.2, eco-plane-1.2 and eco-top-1.2, so their
figures stand for this run: setup +82.7, +32.7, +43.0 and +32.7 ps at SS; hold
+2.5, +8.4, +2.4 and +8.4 ps at FF. The mutation checks caught 30 of 30 and
20 of 20 drawn mutants at all four levels.

The project's own checks passed: the reset runs of both builds, the SLVT
shares of both synthesized and routed netlists (die 12.42% of 84,915 cells
frozen, 12.38% of 85,311 ECO), the floorplan checks and their negative tests,
the flow's and the clock stage's negative tests, flat timing of both builds
(76 sections each; setup +23.9 and +25.8 ps at SS, hold +6.6 and +6.8 ps at
FF) with its negative test, the scan shift simulation of both builds with its
negative test, the spread-load drop check (1.96%) with its negative test, the
clock report of both builds with its negative tests, the convergence check on
the R1 streams and the ECO's equivalence check. The clock reports came out
equal to those of the stage-by-stage builds, and ``runs/clock/release_1.2.txt``
and ``release_1.2_eco.txt`` are this run's. The line-rate convergence stream
ran last and failed, as listed in the pending items (design review T1).

``make handoff`` and ``make handoff-eco`` collected 34 files each into
``build/handoff`` and ``build/handoff_eco``. ``make readme-picture`` in the
clone drew the README's picture again, equal byte for byte to the committed
one.

clean-6: release 1.3 from a clean checkout
------------------------------------------

Commit 4dec6be, ``make signoff`` from a fresh clone with an empty ``build/``
folder, at the default thread counts (``SIGNOFF_THREADS=4``,
``FLOW_THREADS=8``), with the clone beside the locked limits, then
``make handoff handoff-eco handoff-grade`` in the same clone. No other build
or run shared the machine: in the working tree only documents were edited, and
the clone's finished outputs were read and compared. ``make signoff`` took
19,867 s (331 minutes): the released and ECO builds with their sign-off runs
and checks about 206 minutes, the grade's two levels, sign-off runs and checks
the rest. The hand-off took
184 s.

::

   SIGNOFF PASS kanoite_plane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kanoite_spr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kanoite_plane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kanoite_spr_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS kanoite_plane_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kanoite_spr_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make[1]: *** [tb/bench.mk:122: check-convergence-line-rate] Error 1

Released levels (design review G5): the netlists and DEF files of the four
released levels are those of run clean-5, release 1.2, byte for byte by their
MD5 sums. The GDS files have the same records but for the dates of the library
and structure headers (173, 257, 170 and 257 such records for the plane, the
top, the ECO plane and the ECO top), as read by a record-by-record comparison
with clean-5's files.

The grade: the netlists and DEF files of both grade levels are those that the
flow built stage by stage in the working tree (run grade-10, commit 6c5f186),
byte for byte by their MD5 sums.

The record check passed at all six levels against the whole runs plane-1.2,
top-1.2, eco-plane-1.2, eco-top-1.2, grade-8 and grade-10, so their figures
stand for this run: setup +82.7, +32.7, +43.0, +32.7, +23.8 and +37.4 ps at
SS; hold +2.5, +8.4, +2.4, +8.4, +12.9 and +8.6 ps at FF. The mutation
checks caught 30 of 30 and 20 of 20 drawn mutants at all six levels. The
grade's plane caught the three mutants that survived its run grade-8, which was
started by hand on a newly made tree (run record *Runs of the 1.2 GHz grade*);
coverage was lines 99.3% and branches 99.1% in the grade's plane and 99.7% and
99.6% in its top.

The project's own checks passed: for the released and ECO builds, the same checks
as in clean-5 with the same figures (flat timing, 76 sections each, setup +23.9
and +25.8 ps at SS, hold +6.6 and +6.8 ps at FF; die SLVT 12.42% and 12.38%;
spread-load drop 1.96%); for the grade, flat timing (76 sections; setup
+29.5 ps at SS, hold +8.9 ps at FF, the count forward +78.7 ps in every plane
copy, the port registers within 15.6 ps of the mean at SS against 41.7 ps) with
its negative test, the scan shift through all 20 chains with its negative test,
the routed SLVT shares (plane 4.43%, top's own 22.49%, die 11.48% of 82,438
cells) with their negative test, the plane's equivalence with the patched RTL,
the clock stage's negative tests, the footprint of both levels against release
1.2 with its negative test (a moved macro and a moved pin fail), the
spread-load drop (1.90% on both rails) with its negative test, the clock report
(equal to ``runs/clock/grade_1200.txt`` but for that file's header line), and
the ECO build's reset runs and weight streams with the bench clock at
833.3 ps. The line-rate convergence stream ran last and failed, as listed in
the pending items (design review T1).

``make handoff``, ``make handoff-eco`` and ``make handoff-grade`` collected
34, 34 and 28 files into ``build/handoff``, ``build/handoff_eco`` and
``build/handoff_1200`` (design review G4).
