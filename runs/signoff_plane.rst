Sign-off run: plane
===================

The sign-off command ran whole on the plane partition ``kanoite_plane``, routed
in run plane-route-3 (the 97.2 x 92 um outline with its interface band at 0 to
44 um), with the RTL and testbench of commit 50e7edb:

.. code-block:: sh

   signoff run signoff/kanoite_plane.toml -j 4

It ended in SIGNOFF PASS after about 11 minutes. An earlier whole run on the same
layout, with ``--record``, passed every check but ``record``, which failed only on its own pending
row. That run wrote ``runs/signoff.csv``, the row was removed, and the run below
followed.

::

   PASS  slack        36 of 36 items passed, 146 s
   PASS  bench        15 of 15 items passed, 450 s
   PASS  coverage     3 of 3 items passed, 538 s
   PASS  ir           2 of 2 items passed, 548 s
   PASS  gatesim      24 of 24 items passed, 606 s
   PASS  drc          3 of 3 items passed, 611 s
   PASS  mutants      2 of 2 items passed, 631 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kanoite_plane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

==============================  ===========================  ==================
Figure                          Value                        Limit
==============================  ===========================  ==================
Setup slack, worst mode/corner  +73.6 ps                     0
Hold slack, worst mode/corner   +8.9 ps                      0
Clock latency, mean             149 ps
Clock skew                      26.9 ps
Port skew                       14.9 ps                      30 ps (ASAP7)
Clock-pin slew at TT            34.5 ps                      60 ps (ASAP7)
Static IR drop                  0.88%                        1.0%
Utilization (final)             55.4%
Placed cells                    13,445
Lines and branches covered      99.3% and 99.0%              90%
Mutants caught                  30 of 30, 16 of 20 control   26 of 30, 14 of 20
==============================  ===========================  ==================

What was not judged: the register files have a typical view only, so paths
through them are estimates with a 10% derate, and their power and IR drop are
the Liberty's and the specification's figures. ASAP7 has no LVS deck; the
command traced the GDS's metal to the cells' pins instead. The plane's timing
inside the top is judged by the flat timing run (*Flat timing*), not here.

Least input delay bound
-----------------------

The sign-off configurations of the plane, the ECO plane and the grade plane
bind the constraints' least input delay on the pins that spine registers drive
to 1.0 ps in both modes, the figure that the specification derives (Budgets,
Spine-plane ports) and that the constraints set. Until commit 4f8bfe3 they let
it go up to 8 ps (grade 4 ps), so a plane constraint file that went back to
those figures would still have passed the port-budget check. Neither the
constraints nor the layouts changed.

Runs budget-plane, budget-eco-plane and budget-grade-plane ran the sign-off
command's timing checks alone (``--only timing --record -j 4``, each with its own
output folder, side by side) on the three levels, built again from the flow of
commit 8bccd3d in an empty build folder. The plane's flow gave setup +19.4 ps at
SS and hold +11.4 ps at FF, as in spare-plane-2. At each level the eight timing
checks passed, the port budgets of both modes among them, and the figures equal
those that so-plane-2, so-eco-plane-6 and so-grade-plane-1 recorded, so
``runs/signoff.csv`` did not change:

::

   SIGNOFF PARTIAL kanoite_plane (not signed off): 8 passed; not applicable: record; ...
   figures: period_ns=0.8888 setup_slack_ns=0.021304 hold_slack_ns=0.013636 timed_endpoints=13390 ...
   SIGNOFF PARTIAL kanoite_plane_eco (not signed off): 8 passed; not applicable: record; ...
   figures: period_ns=0.8888 setup_slack_ns=0.019727 hold_slack_ns=0.013636 timed_endpoints=13486 ...
   SIGNOFF PARTIAL kanoite_plane_1200 (not signed off): 8 passed; not applicable: record; ...
   figures: period_ns=0.8333 setup_slack_ns=0.077281 hold_slack_ns=0.01219 timed_endpoints=13486 ...

Each run took about 180 s and peaked at 3.8 to 3.9 GB. A whole run on the same
plane followed (so-plane-3, ``make signoff-plane`` at commit 0287e46, 588 s, peak
6.7 GB): SIGNOFF PASS with 29 checks passed, the record check among them (16 of
16 figures within their bounds of ``runs/signoff.csv``). The ECO plane and the
grade plane were not run whole again.

::

   SIGNOFF PASS kanoite_plane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
