Kanoite-SPR integration notes
=============================

Kanoite-SPR (``kanoite_spr``) is the fabric cell sprayer of one 400G ingress
pipe. It sits between the output stage of the traffic manager, which fills the
notch in the middle of its north edge, and the PCS of its 16 fabric links at the
west and east die edges. It is a hard block of 258.4 x 192 um less a 51.68 x 48 um
notch, built on ASAP7 for 1.125 GHz. Its ports and registers are given in the
Kanoite-SPR interface, and its floorplan, budgets and power in the Kanoite-SPR
specification.

Placing the block
-----------------

You place ``kanoite_spr`` as one block, in R0, with the notch facing the traffic
manager and links 0 to 7 on the west edge. The notch runs from x 103.36 to
155.04 um above y 144 um. It is outside the block, so you can place and route
your own logic there on every layer.

The abstract blocks M1 to M7 over the whole die less the notch, and nothing
above M7. You can therefore route over the block on M8 and M9, and your supply
grid comes down onto its M7 straps. The block has its own rows, taps and
fillers. Each link port has a buffer in the 4 um band of rows along the west and
east edges.

Pins
----

==========================================  ==================================  =====  ======
Pins                                        Place                               Count  Layers
==========================================  ==================================  =====  ======
``clk``, ``rst_n``                          Middle of the notch floor           2      M7
``in_valid``, ``in_data``, ``in_ready``     Notch floor, west of the responses  515    M5, M7
``rsp_ready``, ``rsp_valid``, ``rsp_data``  Notch floor, east end               66     M5, M7
Links 0 to 7 (``link_*``)                   West edge                           536    M4
Links 8 to 15                               East edge                           536    M4
``scan_en``, ``scan_in``, ``scan_out``      South edge, under the spine         41     M5
``VDD``, ``VSS``                            Straps over the die                 2      M7
==========================================  ==================================  =====  ======

The exact shapes are in the abstract. ``in_data[31:16]`` carry the sequence
field of the header, which the block overwrites (Kanoite-SPR interface, Cell
format). They load nothing inside, so the timing model has no check on them.

Supply
------

The block's supply pins are its M7 straps, which run north to south over the
die outside the notch, each rail once in every pair:

=====================  ===========================
Straps                 Value
=====================  ===========================
Pitch over the planes  3.559 um
Pitch over the spine   10.677 um, every third pair
Width                  0.544 um
Spacing within a pair  0.072 um
=====================  ===========================

Static IR drop is limited to 3.0% per rail inside the block, counted from its
M7 straps, of which the planes take 1.0% and the top level 2.0%. The block's
analyses hold each strap at the supply along its whole length. The drop along a
strap between two of your vias, and the drop in your grid, therefore come on top
of the block's 3.0%, so cross every strap often enough to keep them within your
own share. The strap pitch and the drop shares are derived in the Kanoite-SPR
specification, Power.

Clock and reset
---------------

``clk`` runs at 1.125 GHz in functional mode and at 200 MHz in scan shift. The
block's own tree runs from the pin to every register and macro of both levels,
and its insertion delay comes with the timing views. The port budgets count
from the mean clock arrival at the block's registers, so your clock tree must
clock the traffic manager's output stage and the link PCS at that same arrival.
The arrival is given under Clock figures at the ports.

``rst_n`` is asserted low and may be asserted and released at any time. It is
synchronized inside the block, and a reset clears the whole block. Hold it low
for at least 8 rising edges of ``clk``. The Kanoite-SPR interface, Reset, gives
the edge at which ``in_ready`` first rises and the first edge at which link
credits count. The path from the pin to the synchronizer is bounded to one
functional cycle (888.8 ps), without clock latency, and has no hold check.

Scan
----

The block has 20 scan chains between ``scan_in[19:0]`` and ``scan_out[19:0]``.
Chains 0 to 15 run through the planes (chains 4p to 4p+3 in plane p) and chains
16 to 19 through the spine. They are shifted at 200 MHz with ``scan_en`` at 1.
Drive or tie ``scan_en`` to 0 in functional mode. ``scan_en`` reaches the planes
through a buffer branch of its own and is budgeted like the other test inputs.

Spare cells
-----------

Every level carries spare cells for a logic fix on metal masks alone: clusters
of two inverters, two buffers, NAND, NOR, AND, OR, XOR, AND-OR and OR-AND gates,
two flops and a tie-high and a tie-low cell, all RVT, named
``spare_c<NN>_<role>``. Their inputs are tied, their outputs open, and the flops
are clocked by the level's tree but stay out of the scan chains, so a fix that
uses one must make it scannable. Every cell of a level lies within 20 um of a
cluster. Each hand-off set holds a spare-cell report for both levels
(``spares/``): every cluster with its place and bounding box, and every cell
with its role, master, place and whether a fix has used it.

Hookup
------

The traffic manager sends cells on ``in_valid`` and ``in_data``, and a cell
moves at an edge where ``in_valid`` and ``in_ready`` are both 1. ``in_ready``
comes from a register and can fall one or two cycles after the block stops
taking cells. A skid in the block takes the cells sent in those cycles, so you
can keep ``in_valid`` high and wait for ``in_ready``. Configuration uses cells to
destination 1023, and every command gives one 64-bit response word on the
``rsp_valid``, ``rsp_data`` and ``rsp_ready`` stream. A full response FIFO stops
ingress, so ``rsp_ready`` must not wait for ``in_ready`` or for a cell to be
accepted, to avoid a deadlock.

Each link sends a cell as eight 64-bit beats on consecutive cycles, with
``link_sop`` on the first, and starts a cell only while it holds a credit. One
pulse on ``link_credit`` returns one cell of credit. A link receiver must be
reset together with the block, must send no pulse sampled before edge n = 6
(Kanoite-SPR interface, Link credits after reset) and must send no more credits
than the counter holds (Kanoite-SPR interface, Links). A cell dropped after it
received its sequence number leaves a gap in the numbers of its destination.

Port budgets
------------

Every port delay counts from the mean clock arrival at the block's registers,
and every port has a least delay of 0. Your logic and wires outside must fit in
the port delay:

===========================================  ===============  =============
Ports                                        Port delay (ps)  In block (ps)
===========================================  ===============  =============
``in_valid``, ``in_data``, ``rsp_ready``     355              533.8
``in_ready``, ``rsp_valid``, ``rsp_data``    400              488.8
``link_valid``, ``link_sop``, ``link_data``  480              408.8
``link_credit``                              445              443.8
``scan_en``, ``scan_in``                     355              533.8
``scan_out``                                 400              488.8
===========================================  ===============  =============

The last column is what is left of the 888.8 ps period for the block, before
its setup uncertainty of 27 ps. In shift mode every port has a port delay of
2.0 ns. ``rst_n`` has no port delay (see Clock and reset). The plane's own
ports, which you need only when you time both levels flat, take 55% of the cycle (488.8 ps)
on the spine side, and the die budget plus 50 ps on the link side. The reasons
for these budgets are in the Kanoite-SPR specification, Budgets.
``make handoff`` writes both levels' budgets, read from their stand-alone SDCs,
beside the views.

Hand-off views
--------------

``make handoff`` builds the views of both levels from the routed databases and
collects them into ``build/handoff``:

=======================================  ===================================================================
File                                     Contents
=======================================  ===================================================================
``kanoite_spr/kanoite_spr.lef``          Abstract with every pin and the M7 straps
``kanoite_spr/kanoite_spr_SS.lib``       Timing model at SS, and likewise ``_TT`` and ``_FF``
``kanoite_spr/kanoite_spr.v``            Netlist after routing, without taps and fillers
``kanoite_spr/kanoite_spr.spef``         Extracted parasitics of the top level's nets
``kanoite_spr/kanoite_spr.gds``          Layout, with the plane's layout in each copy
``kanoite_spr/kanoite_spr.def``          Routed top level
``kanoite_spr/kanoite_spr_func.sdc``     Stand-alone constraints of functional mode, and likewise ``_shift``
``kanoite_spr/kanoite_spr_budgets.txt``  Port delays of both modes, as read from the SDCs
``kanoite_plane/``                       The same views of the plane, without a DEF
``flat/summary.txt``                     Setup and hold across both levels, by mode and corner
``flat/clock.txt``                       Clock arrival at the port registers
``runs/``                                Run records of the routed and signed-off levels
``doc/``                                 These notes, the interface and the specification
=======================================  ===================================================================

You use the ``kanoite_spr`` views to place and time the block. The
``kanoite_plane`` views are needed only for flat timing across both levels, with
the plane's netlist and SPEF under each of the four plane instances. Times are
in ps and capacitances in fF. The views name the ASAP7 cells of three threshold
voltages and the platform's ``fakeregfile_128x64`` and ``fakeregfile_64x64``
register files.

Each timing model is written in a session of its own corner, from the routed
database with its extracted parasitics, the planes timed by their own models,
the clock propagated, and without the driving cell of the constraints. The
models leave ``scan_en`` free, so they hold the paths of both modes.

The stand-alone SDCs hold every value written out and source nothing. Their
port delays name one register of the level (``-reference_pin``), the one
nearest the mean clock arrival at SS, so the delays follow the built tree. Read
them with the routed netlist and SPEF of their level, and for the top level
with the plane's timing model.

``make handoff`` collects the reports of ``make flat-timing`` but does not run
it, so run that first. It stops and names any file that is missing. The
abstract and each timing model are read back and must list all 1,695 signal
ports. The abstract must also hold the M7 straps of both supply nets and no
obstruction in the notch or above M7. Each SDC is read back in a new session and
must give the same worst setup and hold slack at SS as the level's own
constraints, within 0.5 ps. ``make handoff-eco`` collects the same set from the
ECO build into ``build/handoff_eco``.

Estimates
---------

These figures rest on models that are not sign-off quality, and you should
treat them as estimates:

- The register files have a typical-corner model only, derated by 10% in place
  of 5%. Every path through them, at every corner, is an estimate, and so are
  the block's power and IR drop, which count them at their Liberty power plus
  an assumed 1.5 mW each (Kanoite-SPR specification, Power).
- The register files have no layout. They are empty cells in the GDS.
- The plane's timing models are written with estimated wire parasitics, not its
  SPEF, and the top level's models time the planes by them. Only flat timing
  reads the extracted parasitics of both levels.
- The SDCs count from a register chosen at SS. Read at FF, the files written
  from the databases of run top-route-8 gave the same worst hold as the levels'
  own constraints and a worst setup up to 3.7 ps lower.

The sign-off run of the frozen design (run clean-frozen-1, commit c1f27f0) gave
364.5 mW for the block and 83.3 mW for each plane under the testbench's
sustained workload. The rank-count change of the spine came after that run.

Later change
------------

A 2-bit weight for each link will be added by an ECO on the plane, in plane
addresses 0x601 to 0x604 (Kanoite-SPR interface, Link weights). The weights are
set through configuration cells. The outline, pins and macros of both levels
stay as they are, so your floorplan, pin hookup and supply do not change. The
ECO build keeps the top level's layout only while the ECO plane's abstract
equals the frozen one. The timing models, netlists, SPEF, GDS and run records of
both levels do change, so time the block again with the ECO set.

Clock figures at the ports
--------------------------

The clock arrival at the block's port registers was read across both levels by
``make flat-timing``, in the flat timing session of the routed top with its four
plane copies. The port registers are those of the top's ports and those on both
sides of every spine-plane wire. Each must lie within 44.4 ps (5% of the period,
which is more than 30 ps) of the mean arrival at all flip-flops, the point from
which the port budgets count. ``make flat-timing-negative`` shows that the check
fails with the bar at 0 ps.

======  ==============================  =========  =========  ===============
Corner  Group                           Mean (ps)  Skew (ps)  Worst from mean
======  ==============================  =========  =========  ===============
SS      All flip-flops                  225.8      34.2       19.9
SS      Port registers (7,738)          228.6      34.0       19.8
FF      All flip-flops                  141.0      26.4       14.0
FF      Port registers (7,738)          142.6      22.5       12.3
======  ==============================  =========  =========  ===============

These figures come from the frozen build of commit c1f27f0 (run
clean-frozen-1 in the table of runs).

The 1.2 GHz grade
-----------------

The 1.2 GHz grade (levels ``kanoite_plane_1200`` and ``kanoite_spr_1200``) is a
new implementation of the block with the link weights, at 833.3 ps. It drops into
the floorplan that you made for release 1.2: the outline, the notch, every signal
pin, the planes' and the sequence macro's places, and the routing layers (up to
M7, nothing above) are those of release 1.2, which ``make check-footprint``
compares. Only its supply straps and its clock differ.

=======================  ==============================  ==============================
M7 straps                Release 1.2                     1.2 GHz grade
=======================  ==============================  ==============================
Over each plane column   27 pairs at 3.559 um            31 pairs at 3.194 um
                         from x 4.0 and x 157.2          from x 4.0 and x 157.2
Over the spine           5 pairs at 10.677 um            The same 5 pairs
Width, spacing           0.544 um, 0.072 um              The same
=======================  ==============================  ==============================

All pairs count from the same origin in both builds. The outer pair of each
column stands on the planes' outer pin ends, as in release 1.2, and in the grade
the inner pair of each column stands within 0.22 um of the planes' spine edges.
Cross the grade's straps over the planes as often as the released ones, or
more.

``clk`` runs at 1.2 GHz in functional mode and still at 200 MHz in scan shift.
The port delays keep their values in ps, so the time left inside the block
shrinks by 55.5 ps:

===========================================  ===============  =============
Ports                                        Port delay (ps)  In block (ps)
===========================================  ===============  =============
``in_valid``, ``in_data``, ``rsp_ready``     355              478.3
``in_ready``, ``rsp_valid``, ``rsp_data``    400              433.3
``link_valid``, ``link_sop``, ``link_data``  480              353.3
``link_credit``                              445              388.3
``scan_en``, ``scan_in``                     355              478.3
``scan_out``                                 400              433.3
===========================================  ===============  =============

The path from ``rst_n`` to the synchronizer is bounded to one functional cycle
of the grade (833.3 ps). The plane's own ports take 458.3 ps on the spine side,
and the spine's paths into a plane have a least delay of 1.0 ps, as in the
released plane. ``make handoff-grade`` collects the grade's views
of both levels into ``build/handoff_1200``, with its flat timing, in the same
set of files as ``make handoff``.
