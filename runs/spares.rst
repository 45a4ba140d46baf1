Spare cells and the metal-only fix: stage-by-stage runs
========================================================

These runs added the spare cells to the released plane and top, built the
link-weight ECO on them, and laid the plane address error fix on the ECO top as
a metal-only change. They ran in the working folder, one stage after another,
with ``FLOW_THREADS=8``. The flow and settings of each run are those of the
commit named in its row of ``runs.csv``.

Spare stage
-----------

spare-1 placed the clusters after repair, fixed, over cells that detailed
placement then moved away. The plane took 15 clusters (225 cells, 1.97%) and
every cell lay within 19.1 um of one. The top's global route failed: its repair
put 7,537 buffers into a spine that the clusters had filled, and the routes
that followed overflowed. With fewer clusters over the spine's control logic it
routed, but 7,593 buffers pushed cells 100 um out into the side bands
(``in_data[36]``'s input buffer stood at 2.5, 179.6 um), and one ingress path
gathered 15 slew buffers. The router's lines of the two runs (7,537 buffers and
an overflow of 3,012, then 7,593 buffers) are in *Tool log excerpts*,
Spare stage of the top. The flow's own summary of the second run:

::

   flow: globalroute worst setup slack -137.2 ps, tns -12350.7 ps

The stage moved to right after global placement, and the cells are placed again
around the clusters. With a timing-driven placement there (spare-2), the placer
buffered ``scan_en`` again, and repair then left the port with two loads of its
own, which the floorplan check failed (``pins:port_buffers``,
``scan:enable_tree``). The placement around the clusters is now for wire length.

spare-3 planned on the placed cells alone, and 292 cells that repair later put
beside ports and macro pins lay beyond reach (worst 33.8 um). Ports and macro
pins now count as cells in the plan. The plane then needed 16 clusters, one
over its 2% cap, so the planner takes one out at a time and moves the others in:

::

   spare_plan: 16 clusters reach every cell
   spare_plan: farthest cell at 0.861 of its reach, 1.000 before the clusters moved
   spare_plan: 15 clusters reach every cell with one taken out, farthest at 0.951 of its reach

Register file taps
------------------

The clock tree stage checks every register file against the planned offset at
FF. With the spares the released tap rules missed it in every run: three, five
and six files outside the plan, 5 to 10 ps late. The taps were then judged
against the registers' mean read again with each try, since a tap on a net high
in the tree moves the mean (from 94 to 117 ps in one run), more nets and LVT
sizes were tried, and the files are tapped again after legalizing. Weak sizes
stretched the branches to 90 ps and the offset to 31 ps, and were dropped. What
closed it was the trunk: placed at the files' centre, it left the long wire from
the plane's east edge to the root buffer, and a file 85 um away read its clock
86 ps after the root. Beside the root buffer the trunk drives that wire itself:

::

   flow: planned register file offset 29.0 ps at FF
   flow: cts every register file within 3.6 ps of the planned 29.0 ps offset

Two further trials failed the check again (two files each) and were dropped: the
trunk 12 um from the root toward the files, and M5 pairs every 2.7 um, which
changed the placement. The grade's plane, on its own tree, missed the check in
every run of this series (one to six files, down to 23.0 ps against 29.5 ps;
with the trunk of spare-plane-2, one file 0.3 ps outside, run grade-spare-1),
so the grade was not laid out further.

Plane sign-off
--------------

so-plane-1, a whole run on the plane of commit 9b59a2b's flow (peak 6.2 GB,
1,177 s), failed two checks:

::

   FAIL  ir           1 of 2 items passed, 777 s
           fail drop/VDD: 1.5164 % (at most 1), 10.6 mV at clkbuf_0_clk (96.768, 22.68)
   FAIL  record       13 of 16 items passed, 0 s
           fail cell_area_um2: 1949.3, recorded as 1883.1 (within 37.7)
           fail setup_slack_ns: 0.011568, recorded as 0.082718 (within 0.0178)
           fail wire_length_um: 1.3214e+05, recorded as 1.3557e+05 (within 2.71e+03)
   SIGNOFF FAIL kanoite_plane (not signed off): 27 passed; failed: ir, record

The drop stands at the root buffer and the trunk beside it, on the plane's east
edge, where release 1.3's grid already read 0.997% of the 1.0% share. A trial
in a scratch folder with a ``BUFx16f`` trunk in place of the ``BUFx24`` (t1)
met the file offset (within 2.3 ps of 28.4 ps) and read 1.22% at the same
root buffer (``--only ir``), still over the share. A second (t2) put the
``BUFx16f`` 6 um from the root buffer toward the files' centre: every file
within 4.8 ps of the planned 29.7 ps, and 0.978% on VDD and 0.932% on VSS, the
worst at a file's clock buffer (``--only ir``). The flow takes it, and the
plane built so is run spare-plane-2: setup +19.4 ps at SS and hold +11.4 ps at
FF in the flow, the same figures as t2.

::

   drop/VDD: 0.97771 % (at most 1), 6.84 mV at file_clock_9 (77.922, 83.7)
   drop/VSS: 0.93171 % (at most 1), 6.52 mV at file_clock_9 (77.922, 83.97)

In so-plane-1 the equivalence, gate-level simulation, mutation and coverage
checks passed with the spares. The record failed because the spares moved the
main figures.

so-plane-2, a whole run with ``--record`` on spare-plane-2 (commit 6b5e832;
peak 6.0 GB, 1,016 s), passed every check and renewed the plane's rows of
``runs/signoff.csv``:

::

   PASS  ir           2 of 2 items passed, 758 s
   PASS  mutants      2 of 2 items passed, 1008 s
   figures: ... cell_area_um2=1947.1 wire_length_um=1.3205e+05 power_mw=83.111 period_ns=0.8888
            setup_slack_ns=0.021304 hold_slack_ns=0.013636 ...
   SIGNOFF PASS kanoite_plane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, ECO and metal-only fix
---------------------------

spare-top was built on the plane before its trunk change. The top took 34
clusters (510 cells, 1.32% of 38,549 cells), every cell within 20 um. It routed with 0 design rule violations, setup +25.5 ps at SS and hold
+8.7 ps at FF in the flow. Flat timing met all 76 sections, and the clock-to-output
check read 2,228 pins in four copies, least 39.2 ps against 31.0 ps. The ECO
plane added 165 cells, removed 61, changed 24 and moved 3, and kept its spares
whole and out of its ECO room (1.83% of 12,319 cells, worst 18.39 um). The ECO
top is the released top byte for byte.

The metal-only fix first took the fix's gates from the first clusters in order
and routed its nets on M2 to M4 alone: setup -157.9 ps, from x1 gates driving
35 um wires. Mapping the logic to five levels on three clusters, with tied
AND-OR and OR-AND cells standing in for ANDs and ORs, brought it to +6.6 ps, but
the sign-off command's frozen check found the router had moved 26 neighbouring
nets, with new vias on V4 to V6. The other nets are now held while the fix's
nets are routed, and the frozen check passed (13 of 13 items). On the top above,
which the final stages of this series built, the fix met no cluster set with
slack (metal-1, -27.1 ps): the configuration unit holds two clusters within
8 um, and the third is 20 um away.

The equivalence check of metal-1's netlist with the RTL under both patches
then failed at ``rsp_data[61]``: the ring takes the error bit from an inverter,
whose input also feeds the output register's bypass, which still carried the
old bit when the ring is empty. The fix's gate ``true`` now gives the fixed bit
to the bypass too, and the check passed (metal-2), with 5 black boxes compared
at their pins (the line is in *Tool log excerpts*, Top-level equivalence of
metal-2). That path runs through the whole decode:

::

   flow: the error bit also reaches _27919_/B2
   flow: clusters c25, c28, c21, c20, gates taken forward: worst setup -142.6 ps on placement wires
   flow: no cell added, removed, resized or moved; 21 spare cells used; 0 routing violations
   flow: fixed top setup -170.6 ps, tns -212.0 ps, hold 8.7 ps

The sign-off command's frozen check passed on metal-2 too (13 of 13 items,
``--only frozen``), with 0 cells added, removed, resized or moved and 42 nets
routed again.

A closer reach over the configuration unit (9 um) gave it three clusters, but
that top's global route overflowed after repair (5,093) and the trial was
dropped.

spare-top-3, the top on spare-plane-2's views, overflowed in global routing
after repair too (4,017 gcell edges, 7,903 buffers), as spare-top-1 and the
9 um trial had. The overflow lies west of the sequence macro, from the spine's
west edge over the west planes (x 90 to 120 um, y 100 to 140 um), mostly
horizontal. Clusters stand in that channel in every top of the series, and the
planner found no cover without them. The ECO levels and metal-1 and metal-2
above are built on spare-top and its planes.

Top on the closed plane
-----------------------

In all of these tops the cells were spread around the clusters for wire length
alone, while the top's global placement is timing-driven. spare-top-4 ran the
top's stages from the spares to global routing in a scratch folder with a
timing-driven spread that keeps none of the placer's virtual buffering, on the
same plane views. Its global route had no overflow after repair. The placer
grew no cell for timing, and the tightest gcells stood at 119% of what detailed
routing can fill, over 1.2% of the die (router's lines in
*Tool log excerpts*, Timing-driven spread of the top):

::

   flow: globalroute worst setup slack 24.0 ps, tns 0.0 ps

The top's settings take that spread (``spare_spread_timing``), and the plane
keeps its own: its spares stage, run again with the new script, gave the same
database by MD5, so no later plane stage ran again. spare-top-5 is the top so
built (commit fcd00be): 32 clusters, 480 cells, 1.27% of 37,903 routed cells
and every cell within 16.91 um, 0 design rule violations, setup +28.3 ps at SS
and hold +5.4 ps at FF in the flow. Its ECO plane (spare-eco-plane-5) added 168
cells, removed 65, changed 30 and moved 2, with setup +18.1 ps and hold
+12.6 ps, and the ECO top is the top byte for byte. The project's checks on the
layouts (own checks, ECO checks): flat timing met in all 76 sections (setup
+28.3 ps, hold +1.7 ps at FF; ECO build +19.0 ps and +1.2 ps), 20 scan chains
flushed, clock-to-output least 38.8 ps against 31.0 ps, worst-via drop 1.96%
and 1.97% of the top's 2.0%, and the footprint of the plane (placed and routed)
and the top against release 1.3 rebuilt from its commit (``make
check-footprint-release``: 31, 30 and 35 checks passed).

Metal-only fix from the plane bus register
------------------------------------------

metal-2's decode lay on the response's path. Read on its start, the address
bits reach the ring's inputs at 627 to 736 ps at SS, the error bit at 853 to
894 ps, and the bypass needs the error bit by about 936 ps, so even the error
input of the fix's last gate, through an OR-AND and an inverter, came too late.
The command's address is the beat select's output, and it holds for the whole
access, as does ``cfg_addr``, which sends it to the planes. A plane's response
leaves only in the access phase, so the fix's RTL now decodes ``cfg_addr``
(specification, Plane address error), and the gates start at a register
output. The bypass takes the error bit through one AND-OR of its own and the
ring through one OR-AND, and the decode runs beside them (``eco/metal_fix.txt``,
18 gates). ``make check-fix`` and its negative and fault runs pass on the new
patch.

On metal-2's start this gave +22.9 ps (metal-3, scratch). On spare-top-5's ECO
top, with the gates taken by distance alone, it gave +4.9 ps (metal-4): the
worst path ran from ``cfg_addr[11]`` through a cluster 30 um west of the
register, with a 330 ps slew at its input. The stage now moves each gate to a
free cell, or swaps two, while that raises the least slack on placement wires.
Judged at the fix's two last gates alone (metal-5, scratch) it reached +73.2 ps
there, but put two loads of ``cfg_addr[9]`` in far clusters, and the register's
path to the planes missed setup by 5.1 ps after routing, its output driving
21 fF. The least slack is now also read at the drivers of the nets that the fix
reads. metal-6, on commit f5e92dc:

::

   flow: clusters c25, c23, c19, c20, gates taken backward: least setup slack 64.8 ps by the fix on placement wires
   flow: pass 1 by timing changed 2 gates: least setup slack 73.1 ps by the fix on placement wires
   flow: no cell added, removed, resized or moved; 18 spare cells used; 0 routing violations
   flow: fixed top setup 28.3 ps, tns 0.0 ps, hold 5.4 ps
   flow: fixed path through fixed (spare_c19_oa21) at SS: setup slack 112.0 ps
   flow: fixed path through fixed (spare_c19_oa21) at FF: hold slack 129.0 ps
   flow: fixed path through true (spare_c23_ao21) at SS: setup slack 55.4 ps
   flow: fixed path through true (spare_c23_ao21) at FF: hold slack 121.7 ps

The top's worst setup slack is that of the ECO top, +28.3 ps. The fix used 18
cells of clusters c19, c20, c23 and c25 (``make metal-spare-report``), and 41
nets were routed again. Against the ECO top's DEF, 47 nets differ (the rerouted
ones and the nets that gained or lost a pin), with wires on M1 to M4 and vias
``VIA12``, ``VIA23`` and ``VIA34`` alone, so the masks that change are M1 to M4
and V1 to V3. The routed netlist is equivalent to the RTL under both patches
(``make equiv-top``), and ``make metal-checks`` passed: flat timing in all 76
sections (setup +19.0 ps, hold +1.7 ps at FF), 20 scan chains flushed, SLVT
1.76% in the plane, 25.42% in the top and 12.05% on the die, clock-to-output
least 38.8 ps, the clusters whole and in place, and the fix tree's four-state
and random-start runs. The netlist now leaves out the fill, as every other
final netlist does; with it the scan shift run had no model for the fillers.

1.2 GHz grade
-------------

On the grade's tree one file still ended outside the plan (grade-spare-2, at
commit 1ccf355: ``g_bank[7]`` 24.0 ps ahead against 29.4 +/- 5.0 ps). Trials of
the clock tree stage in scratch folders, with the choices printed, found two
causes. The trunk's net was made as a signal net, so its wire was estimated on
the signal layers: 20.7 ps and a 69 ps slew to the farthest bank, against
11.3 ps and 39 ps as a clock net. The far files then hung on the root's net,
behind its ``BUFx6f``, and slowed each other there. And ``BUFx4f`` gave long
branches, which raised the plan through the branch OCV, and 120 ps slews at
two files' clock pins. Seven trials:

=================================================  =========================================================================
Change                                             Clock tree stage
=================================================  =========================================================================
none (grade-spare-2)                               one file 5.4 ps late, plan 29.4 ps
trunk a clock net                                  one file 6.2 ps off after taps moved between root and trunk, plan 28.6 ps
same, retap trying the file's own net first        within 3.0 ps, but two ``BUFx4f`` with 120 ps slews
own net first alone                                as none
trunk a clock net, own net first, no ``BUFx4f``    within 1.6 ps
trunk a clock net, no ``BUFx4f`` (grade-spare-10)  within 1.8 ps of 28.1 ps, setup +29.2 ps
no ``BUFx4f`` alone                                passes with one file 4.6 ps late
=================================================  =========================================================================

The grade's plane settings take the trunk as a clock net and the buffers
without ``BUFx4f`` (commit 946a5d1); the released plane's clock tree stage,
run again with the changed script, gave its database by MD5. grade-11 built
both grade levels from the fix tree: the plane's files within 1.8 ps of
28.1 ps, 14 clusters (1.72% of 12,207 cells, worst 19.41 um), setup +39.0 ps
and hold +13.7 ps; the top 33 clusters (1.55% of 31,944, worst 16.88 um),
setup +27.7 ps and hold +7.0 ps, 0 design rule violations at both levels.
``make grade-checks-layout`` passed: flat timing in 76 sections (setup
+27.7 ps, hold +6.9 ps at FF, the port registers within 10.1 ps of the mean
against 41.7 ps), clock-to-output least 38.5 ps, SLVT 7.92%, 16.72% and 11.39%,
the footprint against the frozen build, and the spares.

Sign-off runs
-------------

Each whole run of the sign-off command on a layout with spares, in the working
folder with ``-j 4`` (so-grade-top-1 with ``-j 6``). The peak memory and the wall time are those that
``scripts/peak_memory.py`` wrote for the run.

================  ==================  =================  =========  ========  ========  =====  ========  =======  =======
Run               Level               Layout             Verdict    Setup     Hold      Drop   Power     Peak     Time
================  ==================  =================  =========  ========  ========  =====  ========  =======  =======
so-plane-1        kanoite_plane       spare-plane        FAIL       +11.6 ps  +12.4 ps  1.52%  \-        6.2 GB   1,177 s
so-plane-2        kanoite_plane       spare-plane-2      PASS       +21.3 ps  +13.6 ps  0.98%  83.1 mW   6.0 GB   1,016 s
so-top-5          kanoite_spr         spare-top-5        PASS       +36.6 ps  +5.9 ps   1.52%  364.3 mW  11.5 GB  3,766 s
so-eco-plane-5    kanoite_plane_eco   spare-eco-plane-5  FAIL       \-        \-        \-     \-        6.9 GB   1,162 s
so-eco-plane-6    kanoite_plane_eco   spare-eco-plane-5  PASS       +19.7 ps  +13.6 ps  0.98%  83.2 mW   6.7 GB   1,026 s
so-eco-top-5      kanoite_spr_eco     spare-top-5        PASS       +36.6 ps  +5.9 ps   1.52%  364.5 mW  13.8 GB  3,238 s
so-grade-plane-1  kanoite_plane_1200  grade-11 plane     PASS       +77.3 ps  +12.2 ps  0.44%  88.6 mW   6.7 GB   1,635 s
so-metal-1        kanoite_spr_metal   metal-6            not ended  \-        \-        \-     \-        \-       \-
so-grade-top-1    kanoite_spr_1200    grade-11 top       not ended  \-        \-        \-     \-        \-       \-
================  ==================  =================  =========  ========  ========  =====  ========  =======  =======

so-plane-1 failed the drop and the record (Plane sign-off above). so-eco-plane-5
failed the frozen check alone: its list of the cells that the ECO may change
was that of the plane without spares. The list was renewed from the ECO's own
report of the frozen cells (commit 03b542a), and so-eco-plane-6 passed on the
same layout. so-metal-1 and so-grade-top-1 were started in the working folder
before commit 8bccd3d and were stopped by a restart of the machine before they
ended, so neither gave a verdict, and neither was run again. The metal-only fix and the grade's top
with spares are therefore not signed off by the sign-off command. The grade
plane's hold and setup are those at 833.3 ps.

Pictures
--------

.. figure:: spares_top.png
   :width: 480

   The routed top of run spare-top-5 with the routed plane of spare-plane-2 in
   each copy, the spare clusters in dark red: 32 over the spine and the side
   bands, 15 in each plane copy. Drawn by ``scripts/picture.py``.

.. figure:: spares_plane.png
   :width: 480

   The routed plane of run spare-plane-2 and its 15 clusters, clear of the
   halos, the hold bands and the ECO's room beside the count write-back logic.

Summary
-------

=========================  ===============================  ===============================
Level                      Spares                           Result
=========================  ===============================  ===============================
Plane                      15 clusters, 225 cells, 1.85%    SIGNOFF PASS (so-plane-2)
                           of 12,134, worst 15.96 um
Top                        32 clusters, 480 cells, 1.27%    SIGNOFF PASS (so-top-5)
                           of 37,903, worst 16.91 um
ECO plane                  15 clusters, 1.84% of 12,237,    SIGNOFF PASS (so-eco-plane-6)
                           worst 15.96 um
ECO top                    as the top                       the top byte for byte; SIGNOFF
                                                            PASS (so-eco-top-5)
Metal-only fix             18 cells of 4 clusters used      equal to the RTL under both
                                                            patches, setup +28.3 ps in the
                                                            flow (metal-6), own checks
                                                            passed; whole run not ended
1.2 GHz grade plane        14 clusters, 210 cells, 1.72%    SIGNOFF PASS (so-grade-plane-1)
                           of 12,207, worst 19.41 um
1.2 GHz grade top          33 clusters, 495 cells, 1.55%    routed (grade-11), setup
                           of 31,944, worst 16.88 um        +27.7 ps in the flow, layout
                                                            checks passed; whole run not
                                                            ended
=========================  ===============================  ===============================
