Sign-off run: top
=================

First whole run
---------------

The sign-off command ran whole on the top level ``kanoite_spr``, routed in run
top-route-3 against the routed plane of run plane-route-3, after the plane's own
whole run had passed:

.. code-block:: sh

   signoff run signoff/kanoite_spr.toml -j 4

It took 29 minutes, most of it the mutation runs and the DRC deck, and ended in
SIGNOFF FAIL. Most checks failed only on pending rows written before the top was
routed, which named every check that needs a routed layout. Once those are set
aside, these items failed:

::

   fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": in_data[16], ...
   fail drop/VDD: 3.6217 % (at most 2), 25.4 mV at u_plane0 (52.589, 144.367)
   fail drop/VSS: 3.2661 % (at most 2), 22.9 mV at u_plane0 (52.589, 143.983)
   fail gds/cells: 1 cells differ between the GDS and the database: kanoite_plane is not drawn as in its library
   fail rule/M1.A.1: 46 of 'Min. area of M1 : 504nm2' at (228.67, 32.28) in kanoite_spr, ...
   error run: the connections were not traced, since the cells differ

Everything else passed: setup, hold, clocks, electrical, constraints and
exceptions in both modes at SS and FF, placement, routing, the grid, power, the
bench, coverage, mutants, gate-level simulation, equivalence and the comparison
with the RTL, and the levels check against the plane's passing run.

================================  ==========================  ==================
Figure                            Value                       Limit
================================  ==========================  ==================
Setup slack, worst                +25.4 ps                    0
Hold slack, worst                 +8.2 ps                     0
Clock latency, mean               227 ps
Clock skew                        20.7 ps
Port skew                         11.0 ps                     30 ps (ASAP7)
Clock-pin slew at TT              34.9 ps                     60 ps (ASAP7)
Static IR drop                    3.62%                       2.0%
Power, workload                   364 mW
Placed cells, top alone           32,520
Cells, all levels                 54,549 (netlist cells)
Lines and branches covered        99.7% and 99.6%             90%
Mutants caught                    27 of 30, 20 of 20 control  26 of 30, 14 of 20
================================  ==========================  ==================

The unread inputs are the sequence field of the header (``in_data`` bits 31 to
16), which the design overwrites as the interface states. They are now listed
under ``[[allow]]`` with that reason. The drop lies inside plane 0 and comes
from the top's supply straps over the planes. The GDS fault comes from the
merge of the plane's GDS into the top's. Both are being fixed in the layout
scripts, and the DRC markers lie over the planes, so they are checked again
with the GDS fault.

Second whole run
----------------

The drop and the GDS fault were fixed in the layout scripts (run top-route-4,
recorded in *Route run: top level*): an M7 strap pair now stands over each
plane's centre line, and the merge keeps the plane's GDS whole and compares it
with the plane's own. The sign-off command then ran whole again, with the
testbench of commit 92f604e, and recorded its figures:

.. code-block:: sh

   signoff run signoff/kanoite_spr.toml -j 4 --record

::

   PASS  structure    7 of 7 items passed, 30 s
   PASS  slack        42 of 42 items passed, 209 s
   PASS  lvs          7 of 7 items passed, 236 s
   PASS  ir           2 of 2 items passed, 618 s
   PASS  coverage     3 of 3 items passed, 668 s
   PASS  gatesim      24 of 24 items passed, 765 s
   PASS  mutants      2 of 2 items passed, 1486 s
   PASS  drc          3 of 3 items passed, 1510 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS kanoite_spr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================  ===========  ===========
Figure                            First run    Second run
================================  ===========  ===========
Setup slack, worst                +25.4 ps     +54.3 ps
Hold slack, worst                 +8.2 ps      +8.0 ps
Clock skew                        20.7 ps      24.2 ps
Port skew                         11.0 ps      10.9 ps
Clock-pin slew at TT              34.9 ps      29.0 ps
Static IR drop                    3.62%        1.42%
Placed cells, top alone           32,520       34,500
GDS and LVS                       failed       passed
================================  ===========  ===========

The M1 minimum-area markers of the first run did not return. The DRC deck ran
on 104 of the die's 520 windows, as the command samples them, so the other
windows were not checked in this run. The drop now rests on the command's model
of each plane as a load at its pins' centre line; a load spread along the pins
was not analysed, and that stands in the pending list. Three mutants survive
(two in the in-flight table's round-start bookkeeping, one bank clock enable
that stays on), within the bars.

Drop check on the top with spares, tried again
----------------------------------------------

The top with spares was built again from the flow of commit 0287e46 in an empty
build folder (setup +28.3 ps at SS and hold +5.4 ps at FF in the flow, as in
spare-top-5), and the sign-off command's drop check was run alone on it
(``--only ir -j 4``, own output folder) to try the pending row on the plane
copies' load again.

ir-top-1 ran before the plane had a whole run in the build folder. The check
passed at 1.52% on VDD and 1.46% on VSS, the worst at the sequence macro, but its
script gave each plane copy 0 W, and no note said so. The verdict of such a
run is PARTIAL, and a whole run of the top fails its levels check without the
plane's run, so this does not reach a sign-off verdict. ir-top-2 ran after the
plane's whole run so-plane-3 and gave each copy that run's 83.1 mW: the same
drop, and the largest M6 currents, 4.28 mA each, still flow into the nodes at
x 52.6 um, the centre line of ``u_plane0``, as in so-top-5. The pending row
stays, with ``make check-ir-spread`` standing in. Run on the same build, it
passed with each pin's current at its worst via: 1.96% on VDD and 1.97% on VSS
of the top's 2.0% share, as before.
