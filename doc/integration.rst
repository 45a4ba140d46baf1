Kanoite-SPR integration notes
=============================

Kanoite-SPR (``kanoite_spr``) is the fabric cell sprayer of one 400G ingress
pipe. It sits between the output stage of the traffic manager, which fills the
notch in the middle of its north edge, and the PCS of its 16 fabric links at the
west and east die edges. It is a hard block of 258.4 x 192 um less a 51.68 x 48 um
notch, built on ASAP7 for 1.125 GHz. Its ports and registers are given in the
Kanoite-SPR interface, and its floorplan, budgets and power in the Kanoite-SPR
specification.

Hand-off views
--------------

The views below are built from a checkout by ``make handoff`` for both levels,
once the flow reaches them (see Not yet delivered). They are generated and are
not kept in the repository. The tools that make each
of them are listed in ``tools/README.rst``.

=============  ===========================================================
View           Contents
=============  ===========================================================
GDS            Layout of ``kanoite_plane`` and of ``kanoite_spr`` with the
               four plane instances merged in
LEF            Abstract of each level, with pins, blockages and supply straps
Liberty        Timing model of each level at SS, TT and FF
Netlist        Verilog netlist of each level after routing
SPEF           Parasitics of each level after routing
SDC            Constraints of each level, one set per mode (``func``,
               ``shift``)
=============  ===========================================================

You use the ``kanoite_spr`` views to place the block. The ``kanoite_plane``
views are needed for flat timing across both levels.

Clock and reset
---------------

Connect ``clk`` at the centre of the notch floor. It runs at 1.125 GHz in
functional mode and at 200 MHz in scan shift. The block's own tree runs from the
pin to every register and macro. Its port budgets count from the mean clock
arrival at its registers. Your clock tree must therefore clock the traffic
manager's output stage and the link PCS at that same arrival. The block's
insertion delay comes with its timing views.

``rst_n`` is asserted low and may be asserted and released at any time. It is
synchronized inside the block. Hold it low for at least the minimum length given
in the Kanoite-SPR interface, Reset. The same section gives the edge at which
``in_ready`` first rises and the first edge at which link credits count. There is
no other reset, and a reset clears the whole block.

Traffic manager
---------------

The traffic manager sends cells on ``in_valid`` and ``in_data``, and a cell
moves at an edge where ``in_valid`` and ``in_ready`` are both 1. ``in_ready``
comes from a register and can fall one or two cycles after the block stops
taking cells. A skid in the block takes the cells sent in those cycles. You can
keep ``in_valid`` high
and wait for ``in_ready``. An accepted cell is never lost at ingress. Cells are
dropped only for the reasons given in the Kanoite-SPR interface, Destinations and
Link selection, and every drop is counted.

Configuration uses cells to destination 1023. Every command in such a cell gives
one 64-bit response word on the ``rsp_valid``, ``rsp_data`` and ``rsp_ready``
stream, in command order. A full response FIFO stops ingress. ``rsp_ready`` must
therefore not wait for ``in_ready`` or for any cell to be accepted, to avoid a
deadlock.

Link receivers
--------------

Each link sends a cell as eight 64-bit beats on consecutive cycles, with
``link_sop`` on the first. It starts a cell only while it holds a credit. One
pulse on ``link_credit`` returns one cell of credit. A receiver has these
obligations:

- It must send no credit pulse that is sampled before edge n = 6, counted from
  the rise of ``rst_n`` as the Kanoite-SPR interface, Reset, defines it. Every
  pulse from then on is counted.
- It must send no more credits than the counter holds (Kanoite-SPR interface,
  Links). Extra pulses are dropped and counted in the plane's
  ``credit_overflow``.
- It must be reset together with the block, because a reset aborts a cell in
  progress on a link.

A cell dropped after it received its sequence number leaves a gap in the numbers
of its destination, which the receiver sees.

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

Port budgets
------------

The block is constrained with the input and output delays given in the
Kanoite-SPR specification, Budgets. Your logic and wiring outside the block must
fit in the rest of the cycle. Each link port has a buffer in the 4 um band of
rows beside the die edge.

Pins
----

=========================================  ======================  =====  ========
Pins                                       Place                   Count  Layers
=========================================  ======================  =====  ========
``clk``, ``rst_n``, ingress, responses     Notch floor             582    M5, M7
Links 0 to 7 (``link_*``)                  West edge               536    see LEF
Links 8 to 15                              East edge               536    see LEF
``scan_en``, ``scan_in``, ``scan_out``     South edge              41     see LEF
Supply (``VDD``, ``VSS``)                  M7 straps over the die         M7
=========================================  ======================  =====  ========

Each link's pins sit in front of its output registers in the plane.

Supply
------

The block's supply pins are its M7 straps, and no metal of the block lies above
M7. Connect your grid to those straps from the layers above. The block's static
IR drop limit of 3% per rail is counted from its M7 straps, so the drop in your
grid comes on top of it. The power assumed for the macros is given in the
Kanoite-SPR specification, Power.

Scan
----

The block has 20 scan chains between ``scan_in`` and ``scan_out``, shifted at
200 MHz with ``scan_en`` at 1. Tie or drive ``scan_en`` to 0 in functional mode.

Later change
------------

A weight for each link will be added by an ECO on the plane. The outline, pins
and macros of both levels stay as they are, so your floorplan and wiring do not
change. The weights are set through configuration cells.

Not yet delivered
-----------------

Both levels are routed and pass the sign-off command, as the README's table
shows with the run behind each figure. ``make handoff`` collects the views that
exist into ``build/handoff``: for the plane its GDS, LEF, Liberty at SS, TT and
FF, netlist and SPEF, and for the top its GDS, DEF, netlist and SPEF, with the
constraints of both levels. The top's own LEF and Liberty are not written yet.
The link weight ECO has not been made, so these views are not the final
hand-off.
