ECO record: link weights
========================

What changed and why
--------------------

The late change of the specification adds a 2-bit weight for each link, so that
a grant to link l adds ``64 << weight[l]`` bytes to its count and a half-rate
link fills faster (Kanoite-SPR interface, Link weights). It lands on the plane
alone: four weight registers at local addresses 0x601 to 0x604, the read mux of
the plane's registers, and a step register beside the grant register that sets
the adder's operand to ``1 << weight`` on the granted link. The spine, the
plane's outline, pins and macros stay as they are.

The change is made as an ECO on the routed plane of the frozen build. The RTL,
model and testbench changes are patches in ``eco/``, applied to a copy. The
patched plane is synthesized as the frozen one was (9,382 cells against 9,307),
and the layout tool's netlist change brings it into the routed database. It
gave 74 of the 13,253 inputs of registers, blocks and output ports another
signal, brought 79 gates of the new netlist and moved 154 gate inputs, with 499
nets proved equal and none left undecided; 24 registers came and none went; of
16,143 cells 61 went and 160 came, and 302 nets got other pins (its messages
are in *Tool log excerpts*, Link-weight ECO on the plane of release 1.0).

Only the new and changed cells were placed, with the 13,387 others locked. The
24 new flops joined scan chain 2, each beside the nearest chained flop on its
own clock net, which makes that chain 683 flops long against 659 and 660 for the
others. The changed nets were routed again, and one repair round added three
hold buffers and changed five cells:

::

   flow: after the netlist change setup -1.6 ps, tns -1.6 ps, hold -2.0 ps
   flow: after repair round 1 setup 52.6 ps, tns 0.0 ps, hold 11.0 ps
   flow: the ECO adds 162 cells, removes 60, changes the cell of 3 and moves 1
   flow: 0 routing violations left
   flow: 0 design rule violations in the final layout

The plane's abstract came out equal to the frozen one, byte for byte, so the top
keeps its layout. It was timed again with the ECO plane's views and needed no
repair:

::

   flow: frozen top setup 19.9 ps, tns 0.0 ps, hold 9.6 ps
   flow: with the ECO plane views setup 19.9 ps, tns 0.0 ps, hold 9.6 ps
   eco-top: the top's layout is the frozen one, byte for byte

Before and after
----------------

Figures of the layout flow at commit 78dcbed, the frozen build and the ECO build
of the same run. The sign-off figures of the whole runs are in the README's
target table.

==================================  ============  ============
Figure                              Frozen        ECO
==================================  ============  ============
Plane setup at SS (flow)            +52.5 ps      +52.6 ps
Plane hold at FF (flow)             +11.2 ps      +11.0 ps
Plane synthesized cells             9,307         9,382
Plane flops                         2,637         2,661
Top setup at SS (flow)              +19.9 ps      +19.9 ps
Top hold at FF (flow)               +9.6 ps       +9.6 ps
Cells added, removed, resized       none          162, 60, 3
Cells moved                         none          1
==================================  ============  ============

The count forward loop lost most of its margin: the adder now takes a 4-bit step
into bits 6 to 9 instead of a carry-in at bit 6, which puts a carry chain into
the loop. Flat timing of the ECO build keeps it met in every plane copy.

ECO on the plane of release 1.2
-------------------------------

Release 1.2 rebuilt the frozen plane with a planned clock tree (run record
*Clock plan run: release 1.2*), so the ECO ran again, by the same script and
patches, on a new base: the routed frozen plane of commit c0f9ba8, the layout
that run clean-5 rebuilt from commit baefb71 with the same netlist and DEF. The
outline, pins and macros are those of 1.1. The ECO stage's log in run
clean-5 shows that the netlist change, as on the plane of 1.0, gave 74 inputs
another signal, brought 79 gates and 24 registers and moved 154 gate inputs; it
proved 508 nets equal and left none undecided; of 14,492 cells 61 went
and 160 came, and 305 nets got other pins (its messages are in *Tool log excerpts*,
Link-weight ECO on the plane of release 1.2). The ECO stage's own lines:

::

   flow: grant_step\[8\]$_SDFF_PP0_ moves from clknet_leaf_19_clk to clknet_leaf_66_clk
   flow: 1 new flops moved to a leaf of ungated registers
   flow: after the netlist change setup -129.1 ps, tns -1183.5 ps, hold 12.7 ps
   flow: after repair round 1 setup 30.4 ps, tns 0.0 ps, hold 12.7 ps
   flow: the ECO adds 159 cells, removes 60, changes the cell of 9 and moves 2
   flow: 0 routing violations left
   flow: 0 design rule violations in the final layout

The netlist change hung one new flop, ``grant_step[8]``, on the leaf that
drives the plane's clock gates, 53 ps ahead of the registers' mean; the ECO
stage now moves such a flop to the nearest leaf of ungated registers (run
record *Clock plan run: release 1.2*, Sign-off). After the change 76 endpoints
missed setup by up to 129.1 ps, against 1.6 ps on the plane of 1.1; one repair
round resized 20 cells and met them. The paths behind that figure were not
kept, and its cause was not analysed. The frozen plane has 1,651 fewer cells than
1.1's (14,492 against 16,143), 1,601 of them hold cells (199 against 1,800). The top again took the ECO plane's views with no change:

::

   flow: frozen top setup 26.9 ps, tns 0.0 ps, hold 9.4 ps
   flow: with the ECO plane views setup 26.9 ps, tns 0.0 ps, hold 9.4 ps
   flow: the top takes the ECO plane with 0 cells added, 0 removed and 0 changed, in 0 repair rounds

Cost of the ECO on each base. The flow figures are the ECO stage's; the
sign-off figures are those of whole runs (1.1: record-1; 1.2: plane-1.2,
top-1.2, eco-plane-1.2 and eco-top-1.2, which run clean-5 matched in its record
checks); the die figures are from ``make clock-report`` and
``make clock-report-eco`` in run clean-5.

==================================  ============  ============  ============  ============
Figure                              1.1 frozen    1.1 ECO       1.2 frozen    1.2 ECO
==================================  ============  ============  ============  ============
Cells added, removed, resized       none          162, 60, 3    none          159, 60, 9
Cells moved                         none          1             none          2
Plane flops                         2,637         2,661         2,637         2,661
Plane setup at SS (flow)            +52.5 ps      +52.6 ps      +30.9 ps      +30.4 ps
Plane hold at FF (flow)             +11.2 ps      +11.0 ps      +12.7 ps      +12.7 ps
Count forward at SS (ECO stage)     not reported  +57.6 ps      not reported  +42.5 ps
Plane setup at SS (sign-off)        +69.8 ps      +58.4 ps      +82.7 ps      +43.0 ps
Plane hold at FF (sign-off)         +12.6 ps      +11.3 ps      +2.5 ps       +2.4 ps
Top setup / hold (sign-off)         +27.0/+10.0   +27.0/+10.0   +32.7/+8.4    +32.7/+8.4
Placed cells, die                   93,483        93,891        84,915        85,311
Cell area, die                      14,973.8 um2  not measured  14,158.8 um2  14,220.7 um2
Workload power, die (estimate)      364.1 mW      364.3 mW      362.9 mW      363.1 mW
==================================  ============  ============  ============  ============

Tests
-----

The weight parts of the testbench run at the end of four runs
(``test=halve``, ``test=rank``, ``test=config``, ``test=reset``) of the ECO
build, described in the verification document, Link weights (ECO build). The
sign-off configurations of the ECO build play them through
``+cases=build/eco/tree/tests/cases``.

Not checked
-----------

- A link at weight 2 or 3 beside others under a sustained stream, and the
  spine's undercount with more than two cells in flight ahead. Both were
  checked later, in ``test=rank`` and ``test=halve`` of the ECO build
  (Kanoite-SPR verification, Link weights), on this same layout.
- Eight cells in flight ahead at weight 3: the model reaches five, so the
  largest count reached in the tests is 35,839 of the 37,375 that the halve
  margin allows. Five was later shown to be the most that the pipeline
  timing allows, with or without a hold (specification, Halve margin), so
  the margin's eight cannot be reached by a test.
- The scan chains were not rebalanced after the 24 new flops joined chain 2.
