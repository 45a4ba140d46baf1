Runs of the 1.2 GHz grade
=========================

The grade was built from the ECO build's patched sources at 833.3 ps, from
synthesis to GDS, with the released flow and the grade's settings files. These
runs decided the grade's settings. Runs grade-1 to grade-7 ran on the working
tree between commits 7150772 and 56afc12, and run grade-8 on the files of commit
3f141ac, run grade-9 on those of commit af0731d and run grade-10 on those of
commit 6c5f186. Every stage ran on 8 threads, and each sign-off run on 4.

Synthesis at 833.3 ps gave 9,383 plane cells (SLVT 1.0%) and 24,631 top cells
(SLVT 23.9%), against 9,317 and 24,388 for the released netlists at 888.8 ps.

Plane
-----

========  ========================================  ================  ==================================
Run       Change                                    Reached           Result
========  ========================================  ================  ==================================
grade-1   released settings, M5 straps at 2.7 um    clock tree        stopped: a count macro 5.1 ps off
                                                                      the file offset, over 5 ps
grade-2   24 file-tap tries                         final, sign-off   setup +26.0 ps, hold +13.2 ps;
                                                                      SIGNOFF PASS, +24.9 / +12.4 ps
grade-8   least input delay 4 ps on spine pins      final, sign-off   setup +31.5 ps, hold +13.8 ps;
                                                                      SIGNOFF PASS, +23.8 / +12.9 ps
========  ========================================  ================  ==================================

In grade-1 the twelve tree nets nearest each count macro's file buffer left it
9.5 to 15.7 ps from its tap target, and after the last repair one count macro
stood 19.6 ps ahead of the registers' mean against the planned 24.7 +/- 5 ps.
With 24 nets tried, every file came within 3 ps of the plan. The plane met
timing at every stage from placement on (+13.9 ps on global routes at
placement), so no other change was needed. Its placed utilization is 53.5%, and
its routed SLVT share 4.4%.

The plane's drop fell from 0.997% of its 1.0% share in release 1.2 to 0.62%
(VSS, at ``file_clock_4``) with the M5 straps at half the pitch, at 88.3 mW
against 82.9 mW in release 1.2.

Run grade-8 followed the new derivation of the least input delay on the
spine-driven pins (Kanoite-SPR specification, Speed grade at 1.2 GHz): 4 ps in
place of 8 ps, in the constraints and the sign-off configuration.

Top
---

========  ========================================  ================  ==================================
Run       Change                                    Reached           Result
========  ========================================  ================  ==================================
grade-1   released settings, M7 over the planes     global route      after the tree -36.1 ps (tns
          at 3.114 um                                                 -1,823 ps); overflow, 4,350 edges
grade-2   rank stage gate 55 ps late                global route      after the tree -40.7 ps (tns
                                                                      -345 ps); overflow, 588 edges
grade-3   gate 30 ps late, M7 back at 3.559 um      global route      overflow; 10,041 buffers put in
grade-4   SLVT scan_en branch, M7 at 3.114 um       final             setup +2.5 ps, hold +8.3 ps,
                                                                      0 violations
grade-5   gate taps off the delay line's subtree,   global route      overflow; 7,670 buffers put in
          10 ps routed setup margin
grade-6   a scan_en buffer beside each plane pin    global route      after the tree -47.5 ps; 24,078
                                                                      buffers put in, overflow
grade-7   crosstalk repairs off                     final             setup +0.6 ps, hold +7.9 ps;
                                                                      sign-off timing +7.7 / +7.4 ps
grade-8   the plane of grade-8                      final             setup +24.7 ps, hold +7.3 ps;
                                                                      worst-via drop 3.15%
grade-9   M7 over the planes at 3.194 um            final, sign-off   setup +29.5 ps, hold +8.9 ps;
                                                                      worst-via drop 1.90%; sign-off's
                                                                      routing check failed, 1 spacing
grade-10  notch obstruction kept at the floor       final, sign-off   setup +29.5 ps, hold +8.9 ps;
          between the pin runs                                        SIGNOFF PASS, +37.4 / +8.6 ps
========  ========================================  ================  ==================================

After the tree of grade-1, 151 endpoints missed setup at SS, in four classes:

=============================================  =========  ==========  ============================
Class                                          Endpoints  Worst (ps)  Cause
=============================================  =========  ==========  ============================
Rank stage 1, into the stage registers         130        -34.4       logic depth, about 20 cells
``scan_en`` into the four plane pins           4          -35.4       wire of the branch
``in_data`` into the configuration registers   16         -9.4        delay cells for hold on the
                                                                      shared input net
A plane's ``scan_out`` to the die pin          1          -2.3        wire
=============================================  =========  ==========  ============================

The rank stage's launch and capture registers were both within 1 ps of the
registers' mean, so no skew of the tree was at fault. The paths out of the stage
registers had slack to give, so the stage gate is tapped late on purpose. At
55 ps (grade-2) the first stage met, but the stage's ahead bit missed into the
credit counters by 34.9 ps, so the offset is 30 ps, which leaves both sides
the same (Kanoite-SPR specification, Rank stage clock offset). After that the
rank unit had no endpoint under 10 ps after the tree.

The ``scan_en`` class exists only in the layout's view, which leaves ``scan_en``
free at 833.3 ps. Sign-off holds it at 0 in func mode and times it at 5 ns in
shift mode. The planes take it at 458.3 ps, 103.3 ps after the die pin's budget,
and the branch of RVT buffers took about 135 ps there by the placement's wire
estimate. The repair after the tree chased this miss and resized 8,000 to
11,700 cells in each run. In grade-6, whose log was read for it, the repair
ended worse than it began and was taken back. SLVT
buffers of the largest size took 10 ps off. One buffer beside each plane pin
(grade-6) made it worse: the legalizer moved the east buffer 26 um off its pin,
and the shared input net grew longer. In the routed tops of grade-8 and grade-9
the four plane pins keep +24.9 to +30.3 ps and +45.8 to +53.4 ps with extracted
wires, in the layout's view.

Global routing overflowed west of the sequence macro in runs grade-1, 2, 3, 5
and 6, in the area from (100.3, 115.1) to (117.4, 192.0) um, where about 1,500
to 1,800 nets leave the notch floor past the north-west plane. The first routes
were within capacity every time (20 to 24% of the tracks). The repair of slew
and load on the global routes then put in 7,321 to 24,078 buffers, against
5,746 in release 1.2. It marked 6,100 to 6,900 nets into or over the planes,
which the layout tool buffers against crosstalk that no sign-off limit asks
for, and 1,213 to 18,937 nets as too close to their limits for what routing may
add (424 in release 1.2). In grade-6 the spine's rows had no room left for the
repair, and 1,590 drivers stayed over their slew limit. The M7 straps were not
the cause:
with the released pitch (grade-3) the overflow stayed. The grade turns the
crosstalk repairs off (``noise_cures`` in the top's settings), after which the
same repair put in 4 buffers and global routing had no edge over capacity
(grade-7, grade-8). Slew, capacitance and timing repairs stay, and sign-off's
electrical check covers them.

On the top of grade-8, ``make check-ir-spread`` failed with each pin's current
at its worst via: 3.15% (VDD, ``u_plane2`` at x = 159.35 um) and 2.77% (VSS,
``u_plane0`` at x = 98.85 um), both 2.2 to 2.4 um inside a plane's spine edge.
The grade's plane has its M5 straps 2.7 um apart, so its last M5 strap stands
2.4 um from the spine edge, where the released plane's stopped 4.85 um short of
it. At 3.114 um the last M7 pair of each column stood 2.6 um inside the spine
edge, so the load of that M5 strap left its M6 pin toward one crossing only.
In grade-9 the pairs stand 3.194 um apart, 78 pitches over the same span, which
puts the inner pair of each column within 0.22 um of the spine edge. The check
then read 1.90% on both rails, in the middle of a span, and 0.16% with the load
spread as in the plane's run.

The sign-off run of grade-9 passed every check that it reached in its first
932 s (lvs, equivalence, parasitics, electrical, slack,
corners, macros, crossings, grid) and failed the routing check on one M5
spacing: a via of a delay-line net (``net5648``) ended 0.071 um below the notch
floor at (118.43, 143.93) um, over the sequence macro, where the rule asks for
0.072 um beside wide metal. The flow's router saw no violation there, because the
top's pins stage lifts the notch obstruction on M5 and M7 by 0.1 um along the
whole floor, so that the notch-floor pins do not abut it, while sign-off's check
measures against the notch itself. The run was stopped there. In grade-10 the
obstruction stays at the floor outside 0.1 um of each pin (64 stretches on M5
and M7, among them the sequence macro's span, where no pin stands). Placement
and timing came out as in grade-9.

Grade-4 closed too, but its stage gate was tapped from a net inside the delay
line's clock subtree, which would load the line's stages. The taps are now
chosen outside that subtree. Grade-5 and grade-6 overflowed again, as the
number of crosstalk buffers changed from run to run.

From grade-5 on, the grade's top is repaired on the routed database to 10 ps of
setup. In grade-7 the ingress paths into the configuration registers, which
grade-4 left at +2.5 ps, still came out at +0.6 ps, as the repair did not reach
them. In grade-8 they kept +63 ps, with the layout changed by the plane's new
views, and in grade-9 and grade-10 +43.8 ps. There the worst setup path at SS
is in the first rank stage (+29.5 ps with extracted wires), and the paths out of
the stage registers keep +54.3 ps.

Flat timing of grade-10
-----------------------

``make grade-flat`` timed both levels flat with extracted parasitics:

==========================================  ========  ========
Section                                     SS (ps)   FF (ps)
==========================================  ========  ========
func, worst setup                           29.5      197.7
func, worst hold                            26.3      8.9
func, count forward, each plane copy        78.7      432.1
Port registers, worst from the mean         15.6      9.6
==========================================  ========  ========

All 76 sections met. The bar for the port registers is 41.7 ps, 5% of the
period.

Other checks of grade-10
------------------------

``make grade-checks-layout`` passed on the layouts of grade-10 (and before on those
of grade-9): the scan shift through all 20 chains of the
placed and routed top and of the plane (21,105 and 2,661 scan flops), with its
negative run; the routed SLVT shares (plane 4.43% of 12,562 cells, top 22.49% of
32,190, die 11.48% of 82,438), with the negative run; the equivalence of the
grade's routed plane with the patched RTL (``scan_en`` held at 0); the clock
tree stage's checks with their negative runs on both levels, the new gate
offset check included; and the footprint of both levels against release 1.2,
placed and routed, with the moved-macro and moved-pin copies caught.
``make grade-checks-signoff`` passed after both sign-off runs: the worst-via
drop (1.90% on both rails) with its negative run, the clock report, and on the
patched RTL the weight streams (``test=rank``, ``test=halve``) with the bench
clock at 833.3 ps, the four-state run at its own 889 ps clock and its unreset
negative run. Its random-start runs first ran at the testbench's default clock,
and were run again (``make eco-reset-runs`` with ``PERIOD_NS=0.8333``) at
833.3 ps, where seeds 1 to 3 passed and the unreset synchronizer was rejected.
``make check-early-grade`` gave SIGNOFF PARTIAL with every early check passed
on both levels (on the placed plane of grade-8 and the top's netlist).

Sign-off of the grade
---------------------

Each level had one whole run of the sign-off command with ``--record``, which
wrote its figures to ``runs/signoff.csv``. The plane's run read the layout of
grade-8 (19 minutes), and the top's that of grade-10 (56 minutes). Their last
lines:

::

   SIGNOFF PASS kanoite_plane_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kanoite_spr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts of their items:

::

   kanoite_plane_1200  setup/func/SS   +23.8 ps
   kanoite_plane_1200  hold            +12.9 ps
   kanoite_plane_1200  ir drop/VSS     0.623 % (at most 1), 4.36 mV at file_clock_4
   kanoite_plane_1200  power total     88.33 mW on test=workload at period_ns=0.8333
   kanoite_plane_1200  mutants         all 28 of 30 caught, control 19 of 20 caught
   kanoite_plane_1200  coverage        lines 98.6 %, branches 98.1 %
   kanoite_spr_1200    setup/func/SS   +37.4 ps, gen_skid[0].entry_inverted[4] to stage_order[208]
   kanoite_spr_1200    hold            +8.6 ps
   kanoite_spr_1200    ir drop/VDD     1.6173 % (at most 2), 11.3 mV at the sequence register file
   kanoite_spr_1200    ir drop/VSS     1.5607 % (at most 2), 10.9 mV at the sequence register file
   kanoite_spr_1200    power total     385.9 mW on test=workload at period_ns=0.8333
   kanoite_spr_1200    mutants         all 30 of 30 caught, control 20 of 20 caught
   kanoite_spr_1200    coverage        lines 99.4 %, branches 99.2 %

The workload runs clk at 0.834 ns, as the sign-off command reports, so the power
and the drop are those of the grade's clock.

Three mutants of the plane survived, all in the plane's configuration decode of
the link weights: bit 1 of link 2's weight stuck at 0; bit 3 of the constant in
the weight address compare inverted; and the write enable of the weight
registers stuck at 1, so that a read would write them. The ECO build's plane run
drew other mutants and caught all of them. Tests that would catch these three
are a stream at weight 2 or 3 on link 2 of each plane, a write to an address
that differs from a weight address in bit 3, with the weights read back, and a
read of a weight register with non-zero write data, with the weights read back.
The testbench is locked in this work, so they are not added, and the three stay
listed.

Correction, from run clean-6 (record *Clean sign-off run*): the three survived
in a run started by hand (``signoff run ... --record``), not through
``make signoff-grade-plane``, after the ECO build's patched tree had been made
again. A new tree holds the released design's cases until ``make eco-cases``
generates the patched model's cases in it; the sign-off make targets do that
before each run, and a run started by hand does not. That run's tree was not
kept, so which cases it read is inferred, not seen: clean-6 ran the same
configuration through ``make signoff`` with the cases generated, drew the same
mutants by number and change, and caught all of them (30 of 30 and 20 of 20),
mutants 0 and 11 by test=reset and mutant 110 by test=config, two of the four
runs whose cases differ between the released and the patched model (config,
halve, rank and reset); and the plane's earlier run through the make target
(``make signoff-grade-plane``) logged no survivor. Clean-6 covered lines 99.3%
and branches 99.1%. The figures above stay as that run gave them; the README
and the release notes take clean-6's.

The grade's top run above was also started by hand, and which cases its tree
held then was not recorded. In clean-6 the top caught 30 of 30 and 20 of 20 as
here, with lines 99.7% and branches 99.6% covered (99.4% and 99.2% above), and
setup, hold, drop and power as above.

Cost against the ECO build
--------------------------

``make grade-checks-signoff`` runs ``make clock-report`` on the grade's layouts
and sign-off reports (``runs/clock/grade_1200.txt``). Against the ECO build of
release 1.2 (``runs/clock/release_1.2_eco.txt``), with no target:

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
Hold cells, plane (each copy)        199             589
Hold cells, top's own                1,455           1,998
===================================  ==============  ==============

Power grows with the clock, 6.3% for 6.7% more clock. The plane's hold cells
went up where its least input delay on spine-driven pins went down from 8 to
4 ps: 494 of its 589 pad those inputs (60 in the ECO plane). The top's went up
on the ingress inputs (1,879 against 1,344), whose budget keeps 0 ps of least
delay. The die has fewer cells mostly because the top's crosstalk repairs are
off: the top's own cells are 32,190 against 37,727, and the released top's
repair on global routes put in 5,746 buffers, the grade's 4.

Hand-off
--------

``make handoff-grade`` collected 28 files into ``build/handoff_1200``: both
levels' GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, stand-alone
constraints of both modes and port budgets, the top's DEF, the grade's flat
timing, this record and the ECO record, and the three documents. Each
stand-alone SDC gave the same worst setup and hold at SS as the level's own
constraints.

Released levels
---------------

With the grade's changes in the scripts (commit 6c5f186), ``make gds-top
views-routed-plane`` rebuilt the released plane and top in the working folder.
Their netlists and DEF files came out equal by MD5 to those of release 1.2
(run clean-5). The ECO build was not rebuilt there. The clean run of all six
levels from a fresh clone, which the release needs, has not run.

Commit cf22e44 computes the planned gates' late means with the register mean
that the file offset already used. Both grade levels and both released levels
ran their tree stages again with it, and every netlist and DEF file stayed the
same by MD5, so the figures of this record stand for that commit too.
