Spare cells and the metal-only fix: stage-by-stage runs
========================================================

These runs added the spare cells to the released plane and top, built the
link-weight ECO on them, and laid the plane address error fix on the ECO top as
a metal-only change. They ran in the working folder, one stage after another,
with ``FLOW_THREADS=8``. The flow and settings of each run are those of the
commit named in its row of ``runs.csv``; the layouts that the last rows name
are those of commit 0d5e154.

Spare stage
-----------

spare-1 placed the clusters after repair, fixed, over cells that detailed
placement then moved away. The plane took 15 clusters (225 cells, 1.97%) and
every cell lay within 19.1 um of one. The top's global route failed: its repair
put 7,537 buffers into a spine that the clusters had filled, and the routes
that followed overflowed. With fewer clusters over the spine's control logic it
routed, but 7,593 buffers pushed cells 100 um out into the side bands
(``in_data[36]``'s input buffer stood at 2.5, 179.6 um), and one ingress path
gathered 15 slew buffers:

::

   [INFO RSZ-0038] Inserted 7537 buffers in 7084 nets.
   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 3012.
   ...
   [INFO RSZ-0038] Inserted 7593 buffers in 6843 nets.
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
to the bypass too, and the check passed (metal-2). That path runs through the
whole decode:

::

   flow: the error bit also reaches _27919_/B2
   flow: clusters c25, c28, c21, c20, gates taken forward: worst setup -142.6 ps on placement wires
   flow: no cell added, removed, resized or moved; 21 spare cells used; 0 routing violations
   flow: fixed top setup -170.6 ps, tns -212.0 ps, hold 8.7 ps
   eqcheck-top: pass (exit 0), 5 boxes compared at their pins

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

Pictures
--------

.. figure:: spares_top.png
   :width: 480

   The routed top of run spare-top with the routed plane in each copy, the spare
   clusters in red: 34 over the spine and the side bands, 15 in each plane copy.
   Drawn by ``scripts/picture.py``.

.. figure:: spares_plane.png
   :width: 480

   The routed plane of run spare-plane and its 15 clusters, clear of the halos,
   the hold bands and the ECO's room beside the count write-back logic.

Summary
-------

=========================  ===============================  ===============================
Level                      Spares                           Result
=========================  ===============================  ===============================
Plane                      15 clusters, 225 cells, 1.85%    SIGNOFF PASS (so-plane-2)
                           of 12,134, worst 15.96 um
Top                        34 clusters, 510 cells, 1.32%    routed on the earlier plane;
                           of 38,549                        flat timing and clock-to-output
                                                            met; on spare-plane-2 global
                                                            route overflows
ECO plane                  15 clusters, 1.83% of 12,319,    routed
                           worst 18.39 um
ECO top                    as the top                       the top byte for byte
Metal-only fix             21 spare cells used              equal to the RTL; setup
                                                            -170.6 ps
1.2 GHz grade plane        15 clusters                      clock tree stage fails the
                                                            file offset
=========================  ===============================  ===============================
