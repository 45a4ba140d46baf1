Placement run: notch
====================

The outline of the previous runs had a notch of 56 x 42 um, as wide as the spine
and ending at the top of the north planes' 50 um interface bands. The
requirement is a notch of a fifth of the die's width by a quarter of its height,
at the middle of the north edge, with the ingress and response pins on its
floor. With the plane (97.2 x 92 um) and the die (258.4 x 192 um) kept, that is
51.68 x 48 um, centred, with its floor at 144 um. The north planes' bands must
end at the floor, so the band now covers 0 to 44 um of the plane's east edge
(R0), and the north and south copies' bands lie at 100 to 144 um and 48 to 92 um.

Both levels were placed from the synthesized netlists in ``build`` (the plane
with 9,317 cells, the top with the spine and four plane black boxes) on commit
e3c9571, with the flow of the working tree and the constraints of commit
9473a6a. Every stage ran on 8 threads:

.. code-block:: sh

   make ci-flow-plane
   make place-top check-floorplan-top check-floorplan-negative-top picture-plane picture-top \
       summary-plane summary-top

``ci-flow-plane`` took 33 to 35 s (placement 14 s, views 5 s, checks and
negative tests the rest) and the top's placement 23 s. Synthesis of the plane,
which ``ci-flow-plane`` runs first when the netlist is missing, took 2 s. The
committed flow on the same netlists reproduced plane-place-2 and top-place-3
figure for figure, so those runs stand for "before" below. Their pin fill is
counted from the tracks, straps and macro as the pin scripts count them, since
those runs did not print it. The picture ``placement_notch.png`` of the placed
top was drawn by ``make picture-top`` (``scripts/picture.py``) from run
top-notch-1.

Changes
-------

The plane's band ends at 44 um and its ``clk`` pin sits at its centre, 22 um.
Inside 0.5 um margins the band has 448 places on every second M4 track and 286
on every second M6 track clear of the straps, so the 656 pins fill 89% of it:

::

   flow: 655 pins on 733 places (89%)

``clk`` is placed first and takes the 734th place. The count macros were left at 52 um. A
trial with them 2 um above the new band end (plane-notch-trial-1) lost 23 ps on
global routes and 36 ps on the count forward path.

The top's notch is derived from the die as a fifth by a quarter, and the
floorplan stops if its floor misses the north bands' end. The 582 notch-floor
pins take 688 places on M5 and M7 (85%), clear of the straps and of the
sequence macro. The spine stays 56 um wide, which leaves a sliver 2.16 um wide
on each side of the notch. A first try gave the slivers top-level rows
(top-notch-trial-1). The placer put 474 cells there, whose wires can leave only
through the 2.16 um gap beside the first notch-floor pins. The global route's
tightest spot lay at the foot of the west sliver (99.2 to 101.5 um across, 143.6
to 145.9 um up), at 156% of what detailed routing can fill, and setup failed:

::

   flow: detailplace worst setup slack -24.5 ps, tns -255.2 ps

A hard placement blockage over the rows failed the placement check instead,
because tapcell puts an endcap on every row under it (710 endcaps under the
blockage). The core now stops at the spine's edges above its floor, so the
slivers have no rows. The core's floor is also rounded down to the row grid (143.64 um). The
first run without rows in the slivers still had a row from 143.64 to 143.91 um,
past the core floor of 143.73 um, and the floorplan check failed it on
``outline:slivers``.

===============================  ==============  ==============  ==============  ==============
Figure                           plane-place-2   plane-notch-1   top-place-3     top-notch-1
===============================  ==============  ==============  ==============  ==============
Notch                            56 x 42 um                      56 x 42 um      51.68 x 48 um
Interface band, plane R0         0 to 50 um      0 to 44 um      0 to 50 um      0 to 44 um
Band pins filled                 79%             89%
Notch-floor pins filled                                          76%             85%
Utilization                      53.2%           53.2%           83.1%           83.0%
Worst setup slack                +4.3 ps         +62.9 ps        +29.5 ps        +40.8 ps
Total negative slack             0               0               0               0
Worst setup, global routes       +3.9 ps         +52.4 ps        +41.0 ps        +35.5 ps
Hold, ideal clock                +9.3 ps         +8.9 ps         +6.7 ps         +4.1 ps
Global route overflow            0               0               0               0
Count forward / stage-2 loop     +141.0 ps       +187.1 ps       +45.6 ps        +40.8 ps
Standard cells (SLVT share)      11,443 (13.1%)  11,407 (12.7%)  23,385 (11.3%)  22,872 (10.5%)
===============================  ==============  ==============  ==============  ==============

The top's utilization is cells, taps and macros (the planes among them) over its
core. The worst setup path of the plane is now ``scan_en`` into the link data
registers (+62.9 ps), and between registers ``access_address[7]`` into
``u_config.cfg_rdata[2]`` (+70.1 ps). The top's worst path is the stage-2 loop,
``u_spine.u_queue_credit.credit[88]`` into ``credit[70]`` (+40.8 ps), then
``scan_en`` into plane 2 (+46.3 ps).

Flow checks
-----------

The flow now stops on four kinds of fault. In every stage, reading the
constraints fails on a pattern that matches nothing. ``check_setup`` then fails on an unconstrained
endpoint, a port without a delay, an unclocked register or a loop, leaving out
only the scan inputs that are not stitched yet and, at the top, ``rst_n``, which
is bounded by its ``set_max_delay``. The floorplan and detailed placement check
every macro (placed and fixed, unturned, inside the die, clear of the others and
their halos, pins on the tracks), and detailed placement also runs
``check_placement``. The grid stage, the scan swap and detailed placement check
that every supply pin is on a supply net.

The supply check found a fault in the committed flow. The scan swap creates the
2,637 scan flops of the plane anew, and nothing connected their supplies: from
the scan swap on, 5,274 supply pins of the plane had no net, up to the placed
DEF. (At the top the scan-enable branch runs ``global_connect``, which hid it.)
The scan swap now connects them.

``check-flow-negative`` breaks one input of a plane stage for each kind and
passes only if the stage stops at the check, after finding each check's pass
line in the good run's logs:

::

   flow_negative: macro-halo stopped the stage: macro faults, first: u_cell_buffer.g_bank\[1\].u_bank.u_macro is inside the halo of u_cell_buffer.g_bank\[0\].u_bank.u_macro
   flow_negative: supply-unconnected stopped the stage: 12002 of 24004 supply pins unconnected
   flow_negative: 13 passed, 0 failed

The lines of the constraint-unmatched, endpoint-unconstrained and macro-moved
cases quote the layout tool's messages (the port that is not found, the 89
spine outputs without an output delay, and the detailed placer's stop), so they
stand in *Tool log excerpts*, Negative tests of the flow's checks; all three
stopped their stage.

An overlap or a macro outside the core cannot serve as the floorplan's case,
because the macro placer refuses both, so that case puts two banks inside each
other's halo. A one-off probe, which is not part of the
target, also saw the macro check fail at both levels on a macro left PLACED,
one moved 10 nm off the M4 tracks, one turned R90 and one moved out of the die.

The floorplan check holds the notch to a fifth by a quarter of the die within
the manufacturing grid (0.001 um), centred, with its floor at the north bands'
end, and the plane's band to 0 to 44 um and used from end to end. Its negative
tests gained four faults (a band pin moved above 44 um, the notch floor raised
to 150 um, the notch 2 nm too wide, a buffer placed in a sliver), and each of
the 8 plane and 7 top faults failed a check that the good design passes.
``check-floorplan-plane`` passed 22 checks and ``check-floorplan-top`` 26.

Each stage now reruns when the content of its inputs changes: the stage
script, the shared scripts, the level's settings and constraints, the previous
stage's database or the netlist, the plane's views at the top, and the thread
count and tool command. A second ``make place-plane`` after touching the
netlist, the settings and ``flow.tcl`` ran nothing, and a changed line in
``detail_place.tcl`` reran only that stage. A rerun of both levels after the
last comment edits wrote byte-identical DEFs and views.

Early sign-off
--------------

``signoff run signoff/kanoite_plane.toml --early`` on the placed plane's DEF took
48 s with 4 jobs and gave SIGNOFF PARTIAL, the best verdict of an early run: lock,
placement (taps), sdc, constrained and exceptions passed. The top's run on its
placed DEF, with the new plane views, took 90 s and also gave SIGNOFF PARTIAL with
the same five checks passed. It notes that ``rst_n`` is timed by its
``set_max_delay`` alone, with no port budget, as the constraints intend.

Not checked
-----------

- Hold is on ideal clocks only, and slack on placement estimates and global
  routes. No clock tree, detailed routing, DRC or extraction ran on the new
  outline in these runs.
- The routed plane's views and the routing stages were not rerun on the new
  band, so the top's port timing rests on the placed plane's views.
- The flow's checks were shown failing on the plane only. The top runs the same
  procedures, but ``check-flow-negative`` has no case of its own there.
- The sliver trial is one placement. It shows where the cells went and the
  congestion at the gap, not a slack that another draw would repeat.
