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
and the layout tool's netlist change brings it into the routed database:

::

   [INFO ECO-0020] Of 13253 inputs of registers, blocks and output ports 74 get another signal. 79 gates of the new netlist come, 0 signals are mended by a few gates, 154 inputs of gates move. The solver proved 499 nets equal and gave up on 0.
   [INFO ECO-0022] Registers, blocks and cells that pair by name: 24 come, 0 go, 0 change their kind, 0 their name, 0 hold the inverse. Ports: 0 come, 0 go.
   [INFO ECO-0023] Of 16143 cells 61 go and 160 come; 0 pins of cells that stay change nets; 302 nets have other pins.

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
