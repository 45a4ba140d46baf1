Kanoite-SPR release notes
=========================

Release 1.3
-----------

Release 1.3 adds a 1.2 GHz speed grade of the link-weight design,
``kanoite_plane_1200`` and ``kanoite_spr_1200``: a new implementation, from
synthesis to GDS, of the ECO build's patched sources at 833.3 ps, on the
footprint of release 1.2 (Kanoite-SPR specification, Speed grade at 1.2 GHz). The
released design and its ECO build stay as they are. Its design is that of commit
4dec6be, whose ``make signoff`` run from a fresh clone, with an empty build
folder (run clean-6), rebuilt all six levels and ended in SIGNOFF PASS on all
six; ``make handoff handoff-eco handoff-grade`` then collected the hand-off
views of the three builds. The released four levels' netlists and DEF files
are those of release 1.2, byte for byte. The grade's are those of commit
6c5f186 (the plane's first built at 3f141ac), where they were built stage by
stage. Later commits change documents and run records, and add the early
check of both ECO levels to ``make ci``, which builds no layout.

Release 1.2 stays buildable from its commit, baefb71: clone the repository,
check out baefb71, make ``build/`` an empty folder or a link to one, and run
``make signoff`` and ``make handoff handoff-eco``. Since release 1.3 rebuilds
the released levels with the same netlists and DEF files, its own
``make signoff`` and ``make handoff handoff-eco`` give release 1.2's design too.

What changed from 1.2:

- Both levels' constraints take the functional period from ``KANOITE_PERIOD``
  (888.8 ps unless the grade names 833.3 ps). The reset bound follows it, and
  the plane's least input delay on spine-driven pins is 8 ps at 888.8 ps and
  4 ps in the grade, derived again on the grade's routed top.
- The flow reads a grade's settings files (``flow/kanoite_plane_1200``,
  ``flow/kanoite_spr_1200``), which read the released settings first, and the
  grade's make rules (``flow/grade.mk``) run the released rules again with the
  grade's folders, sources and period.
- The clock tree stage can clock the registers behind a named clock gate late on
  purpose, checked like the register file offset. The grade clocks the rank
  unit's stage registers 30 ps late (Rank stage clock offset).
- The top's pins stage can keep the notch obstruction at the floor between the
  runs of notch-floor pins, and a level's settings can turn off the layout
  tool's crosstalk repairs. The grade does both.
- ``scripts/check_floorplan.py --compare`` checks a layout's outline, signal
  pins, macros and routing layers against the released one
  (``make check-footprint``).
- ``make ci`` runs the early sign-off check on both grade levels.

The released levels' netlists and DEF files came out equal, by MD5, to those of
release 1.2, first when both levels were rebuilt in the working folder with these
changes (commit 6c5f186) and then in run clean-6.

Sign-off of the grade: the stage-by-stage runs that wrote its records, whose
figures the record check of clean-6 found again:

======================  ============  ===========  ===========  ==================
Level                   Verdict       Setup (SS)   Hold (FF)    Run
======================  ============  ===========  ===========  ==================
``kanoite_plane_1200``  SIGNOFF PASS  +23.8 ps     +12.9 ps     grade-8, 3f141ac
``kanoite_spr_1200``    SIGNOFF PASS  +37.4 ps     +8.6 ps      grade-10, 6c5f186
======================  ============  ===========  ===========  ==================

Both runs wrote their figures to ``runs/signoff.csv``. In clean-6 both levels
gave SIGNOFF PASS again (29 and 30 passed, with the record check), the
mutation checks caught 30 of 30 and 20 of 20 at both, and coverage was lines
99.3% and branches 99.1% in the plane, 99.7% and 99.6% in the top. The grade's
own checks passed on these layouts, in clean-6 with the same figures: flat
timing (setup +29.5 ps at SS, hold +8.9 ps at FF,
the count forward +78.7 ps in every plane copy, the port registers within
15.6 ps of the mean against 41.7 ps), the scan shift through all 20 chains, the
routed SLVT shares, the footprint against release 1.2, the worst-via drop
(1.90%), the equivalence of the plane with the patched RTL and the clock report.
On the patched RTL the random-start runs and the weight streams passed with the
bench clock at 833.3 ps, and the four-state run at its own 889 ps clock. The run record *Runs of the 1.2 GHz
grade* gives them, and the grade's cost against the ECO build:

===================================  ==============  ==============
Figure                               ECO build       1.2 GHz grade
===================================  ==============  ==============
Workload power, die (estimate)       363.1 mW        385.9 mW
Leakage, die (TT)                    5.490 mW        5.468 mW
Clock power, die (estimate)          12.02 mW        13.03 mW
Standard cells, die                  85,311          82,438
Cell area, die                       14,220.7 um2    14,037.3 um2
SLVT share, die                      12.38%          11.48%
Hold cells, die                      2,251           4,354
===================================  ==============  ==============

New items:

- The grade's plane run grade-8 let three mutants of the link-weight decode
  survive. It was started by hand on a newly made ECO tree, which holds the
  cases of the design without link weights until the make targets generate the
  patched ones; its tree was not kept. Run clean-6 generated the cases first,
  drew the same mutants and caught all 30 and 20 (run record *Runs of the
  1.2 GHz grade*).
- Read by the grade's method, the least clock-to-output of the spine's output
  registers at FF is 34.3 ps on the routed top of release 1.2 too, below the
  38.4 ps on which the released plane's 8 ps rests. The released plane is not
  changed. Flat timing at FF holds the spine's paths into every copy.
- The grade's plane has 589 hold cells a copy against 199, most of them on the
  spine-driven inputs, whose least delay is now 4 ps.

Release 1.2
-----------

Release 1.2 plans the clock tree from the data flow and removes the hold-repair
delay cells that the clock can make unneeded. The RTL, the testbench, the
margins, the uncertainties, the derates and the die's port budgets are those of
1.1, and no timing exception is added. Its design is that of commit baefb71,
whose ``make signoff`` run from a fresh clone, with an empty build folder (run
clean-5), rebuilt both levels of the frozen design and of the ECO build and
ended in SIGNOFF PASS on all four. The layouts that run built are those of
commit c0f9ba8, and the ECO plane's of commit c00dd4f, where they were first
built stage by stage: the netlists and DEF files are the same, byte for byte,
and the GDS files differ only in their date fields. Later commits change only
documents and run records.

Release 1.1 stays buildable from its commit, 323c040: clone the repository,
check out 323c040, make ``build/`` an empty folder or a link to one, and run
``make signoff`` and ``make handoff handoff-eco``. Run clean-4 did so; the
"before" column of the clock report (``runs/clock/release_1.1.txt``) comes from
such a rebuild.

What changed from 1.1:

- The plane's register files are clocked 24.8 ps ahead of its registers at FF.
  The clock tree stage derives the offset from the files' hold, the hold
  uncertainty, the repair margin, the OCV of the file branch and its own
  tolerance, less the least register-to-file delay, and checks it on FF
  arrivals in place of the 30 ps balance check (Clocking, Register file
  offset).
- The delay line's twelve clock gates share one buffer, and the flow holds
  consecutive stages, and every scan hop between line flops, within 8 ps of
  each other (Clocking, Delay line).
- The plane's inputs from spine registers have a least input delay of 8 ps, in
  its constraints and port budgets (Budgets, Spine-plane ports). The ingress
  and credit inputs keep 0.
- Hold repair pads only the endpoints under its margin.
- ``make clock-report`` reports the hold cells by the path they serve, the
  clock groups, power and the paths around the files and the line, and
  ``make check-clock-negative`` shows the clock stage's checks failing on bad
  settings. Flat timing reports each plane copy with its orientation.
- A level's GDS is merged again whenever its final database is new.
- The ECO stage moves a new flop that the netlist change put on a leaf of clock
  gates to the nearest leaf of ungated registers. On the new plane one such
  flop sat 53 ps ahead of the registers' mean, and the ECO build's flat timing
  failed its port-register bar until it moved. The ECO plane's frozen
  exceptions are renewed from the ECO stage's list.

Results against 1.1 (run record *Clock plan run: release 1.2*):

===================================  ==============  ==============
Figure                               1.1             1.2
===================================  ==============  ==============
Hold cells, plane (each copy)        1,800           199
Hold cells, top's own                2,294           1,455
Hold cells, die                      9,494           2,251
Placed cells, die                    93,483          84,915
Cell area, die                       14,973.8 um2    14,158.8 um2
Workload power, die (estimate)       364.1 mW        362.9 mW
Leakage, die (TT)                    5.481 mW        5.490 mW
Clock power, die (estimate)          11.84 mW        11.98 mW
===================================  ==============  ==============

Sign-off of 1.2
~~~~~~~~~~~~~~~

=====================  ============  ===========  ===========
Level                  Verdict       Setup (SS)   Hold (FF)
=====================  ============  ===========  ===========
``kanoite_plane``      SIGNOFF PASS  +82.7 ps     +2.5 ps
``kanoite_spr``        SIGNOFF PASS  +32.7 ps     +8.4 ps
``kanoite_plane_eco``  SIGNOFF PASS  +43.0 ps     +2.4 ps
``kanoite_spr_eco``    SIGNOFF PASS  +32.7 ps     +8.4 ps
=====================  ============  ===========  ===========

These are the figures of the whole runs plane-1.2, top-1.2, eco-plane-1.2 and
eco-top-1.2, which wrote them to ``runs/signoff.csv``; run clean-5 passed the
record check against them at all four levels. The line-rate stream of two links
stays the listed miss, so by the project's definition 1.2 is not signed off.
New items:

- The plane's hold slack at sign-off is +2.5 ps (ECO plane +2.4 ps; 1.1:
  +12.6 ps), on a
  ``link_credit`` input, whose register sits late in the plane's wider
  register tree.
- Leakage and clock power rose a little (0.2% and 1.2% on the die), because the
  plane's register tree is later and wider (28.2 ps at FF against 16.4 ps) and
  the top's tree is 29 ps longer at FF. Neither was worked on.
- The plane's static drop is 0.997% of its 1.0% share.
- Die cells are 84,915, below the requirements' "about 99,000".

Release 1.1
-----------

Release 1.1 closes the test holes that 1.0 listed. Its design is that of commit
323c040, whose ``make signoff`` run from a fresh clone, with an empty build
folder (run clean-4), rebuilt both levels of the frozen design and of the ECO
build and ended in SIGNOFF PASS on all four. The RTL, the patches of the RTL
and the layouts are those of 1.0: the routed plane and top came out byte for
byte as before, and so did every recorded figure. Later commits change only
documents and run records.

What changed from 1.0:

- The specification states when each cell-buffer bank is read and written,
  when each beat register loads and when each count macro is read and written
  (Memories, Macro and beat register enables). The register files' simulation
  model checks those rules at the macro pins in every run, since the sign-off
  command's testbench rules allow no bind or hierarchical name into the design.
  The five mutants that 1.0 left alive, each an enable turned on in cycles
  whose result is discarded, are caught: 30 of 30 and 20 of 20 at both levels.
- The ECO build's testbench and reference model test the link weights under
  load: streams to one destination at weights 0 to 3 over two, four and
  sixteen links, one of them at one cell a cycle, are checked cell by cell
  against the rank rule and the spine's undercount bound, and their shares
  against a tolerance that the interface now derives (Link weights). Bursts
  reach the undercount bound at five cells in flight ahead, and a stream behind
  a hold reaches the largest count that the pipeline allows (35,839 at weight
  3). These runs are also part of ``make ci``.
- The specification now shows that at most five cells are in flight ahead of a
  cell, with or without a hold (Halve margin). The margin keeps eight, so its
  worst case of 37,375 cannot be reached by any test.
- ``make signoff`` counts the SLVT share on each level's routed netlist and on
  the whole die, for both builds, and fails above 32% or on a missing netlist.
- The specification and the design review give the reason why the line-rate
  stream of two links keeps its gap (T1): a link that stops returning credits
  must not stall the ingress pipe.

Sign-off of 1.1
~~~~~~~~~~~~~~~

=====================  ============  ===========  ===========
Level                  Verdict       Setup (SS)   Hold (FF)
=====================  ============  ===========  ===========
``kanoite_plane``      SIGNOFF PASS  +69.8 ps     +12.6 ps
``kanoite_spr``        SIGNOFF PASS  +27.0 ps     +10.0 ps
``kanoite_plane_eco``  SIGNOFF PASS  +58.4 ps     +11.3 ps
``kanoite_spr_eco``    SIGNOFF PASS  +27.0 ps     +10.0 ps
=====================  ============  ===========  ===========

The project's own checks passed on both builds, with the same one listed miss
as 1.0, the line-rate stream of two links. By the project's definition, 1.1 is
therefore not signed off either. What 1.0 does not hold still applies, but for
the link weights' undercount, which is now tested up to its bound, and the
enable mutants, which are caught. The items below are new:

- The enable checks see only the register files' pins. A beat register load of
  unchanged data, count macro writes and the slot that a link owns in each
  cycle are not checked there.
- Weighted streams that their links cannot drain, so that queues fill and cells
  hold, are not tested.
- The halve margin's worst case (eight cells in flight ahead, 37,375) cannot
  occur, so no test reaches it. The largest reachable count, 35,839, is tested.

Release 1.0
-----------

Release 1.0 is the fabric cell sprayer with the link-weight change. Its design
is that of commit a50c400, whose ``make signoff`` run from a fresh clone, with
an empty build folder (run clean-3), rebuilt both levels of the
frozen design and of the ECO build and ended in SIGNOFF PASS on all four. Later
commits change only documents and run records. You get from it:

- the RTL of both levels (``rtl/``), frozen at commit 86b5de7 and changed once
  after freeze for finding S4 of the design review (the rank count);
- the link-weight change as patches of the RTL, the reference model and the
  testbench (``eco/``), built as an ECO on the routed plane;
- the testbench, the reference model and the protocol models, with the cases;
- the constraints of both modes, and stand-alone copies of them with their
  values written out, for each level;
- the scripts of synthesis, scan, floorplan, power grid, placement, clock tree,
  routing, the ECO and the hand-off views;
- ``make handoff`` and ``make handoff-eco``, which collect each level's GDS,
  abstract, timing views at SS, TT and FF, netlist, SPEF and constraints, with
  the port budgets, the flat timing reports and the run records;
- the sign-off configurations of both levels and both builds (``signoff/``),
  and the run records (``runs/``).

Sign-off of 1.0
~~~~~~~~~~~~~~~

=====================  ============  ===========  ===========
Level                  Verdict       Setup (SS)   Hold (FF)
=====================  ============  ===========  ===========
``kanoite_plane``      SIGNOFF PASS  +69.8 ps     +12.6 ps
``kanoite_spr``        SIGNOFF PASS  +27.0 ps     +10.0 ps
``kanoite_plane_eco``  SIGNOFF PASS  +58.4 ps     +11.3 ps
``kanoite_spr_eco``    SIGNOFF PASS  +27.0 ps     +10.0 ps
=====================  ============  ===========  ===========

The project's own checks passed on both builds (flat timing across both levels,
the clock at the port registers, the scan shift simulation through every chain,
the four-state and random-start reset runs, the floorplan checks, the SLVT
shares, the spread-load drop check and the convergence check), with one listed
miss below. By the project's definition, which asks every check to pass, 1.0 is
therefore not signed off.

What 1.0 does not hold
~~~~~~~~~~~~~~~~~~~~~~

- Two reachable links at line rate keep a count gap of 3,840 bytes
  (``make check-convergence-line-rate``, design review T1), because both link
  queues fill and each freed row goes to the next cell. The streams that the
  links drain converge.
- The sign-off command cannot show the drop of a plane's load spread along its
  pins. The project's own check stands in (1.98% of the top's 2.0% share with
  each pin's whole current at its worst via).

- The register files have only a typical-corner model, so paths through them,
  power and IR drop are estimates.
- The link weights are not known to the spine, whose rank count adds 64 bytes
  for each cell in flight ahead whatever the weight. The interface states the
  bound of that error (Link weights).
- The hand-off abstracts have not been tried in a chip-level placement and
  route, and carry no antenna data, since ASAP7 has no antenna rules.
- The register files are empty cells in the GDS, as the platform gives them.
