Route run: plane
================

The plane partition ``kanoite_plane`` was taken from its detailed placement
(run plane-place-2, 97.2 x 92 um, 13,236 cells with taps and 10 register files)
through the clock tree, global and detailed routing, fill, the GDS merge and the
hand-off views. The tree has 2,657 sinks: flops, clock gates and the register
files' 20 clock pins. The flow and constraints were those of commit 3828d64,
with the route stages of this record in the working tree. Runs plane-route-1
and plane-route-2 differ only in the hold margin. Run plane-route-3 repeats
plane-route-2 on the placement of the notched outline, and its layout is the
one in ``build/kanoite_plane/final`` now (see *Run on the notched outline*).

Runs
----

Every stage ran on 4 threads from the repository root. ``CTS_ARGS`` held the
tree builder's skew bound of 30 ps, in the form that tools/ gives for the
router.

.. code-block:: sh

   make -f Makefile -f flow/route.mk CTS_ARGS=... \
       -o build/kanoite_plane/detailplace/kanoite_plane.odb \
       -o build/kanoite_plane/synth/kanoite_plane.v \
       final-plane gds-plane views-plane
   signoff run signoff/kanoite_plane.toml -j 4 \
       --only timing,routing,grid,placement,macros,drc

==================  ==============
Step                Seconds
==================  ==============
cts                 8
globalroute         6
detailroute         13
final               4
GDS merge           4
views, each corner  2 to 3
sign-off, as above  about 380, 420
==================  ==============

The machine was shared with other runs, so the times are not exact.

Global routing
--------------

The first route held back 5% of every layer and left 2 gcell edges over that
capacity on M6, east of bank 6, where the flow stopped. At 2% there were
still 2. The register files block M1 to M4, so every wire that crosses the
banks from west to east runs on M6 above them. With nothing held back the route
had no edge over capacity, and detailed routing closed with no violation. The
flow now holds back nothing, and still stops on an edge over capacity.

==================  ===================
Capacity held back  Edges over capacity
==================  ===================
5%                  2
2%                  2
0                   0
==================  ===================

Hold margin
-----------

========================  =============  =============
Figure                    plane-route-1  plane-route-2
========================  =============  =============
Hold margin of repair     10 ps          15 ps
Hold cells added          1,622          1,822
Cell area, sign-off       2,024.4 um2    2,042.3 um2
Flow: hold at FF          +7.5 ps        +13.0 ps
Sign-off: hold at FF      +4.1 ps        +8.6 ps
Sign-off: setup at SS     +59.7 ps       +69.2 ps
Sign-off: clock skew      25.8 ps        28.9 ps
Sign-off: port skew       16.2 ps        13.5 ps
Sign-off: clock slew, TT  34.2 ps        41.1 ps
========================  =============  =============

Sign-off read 3.4 to 4.4 ps less hold slack than the flow's own extraction.
Hold inside a block reads 4 to 6 ps worse again in the top's flat timing, so
plane-route-1 would have left little or nothing there. The flow keeps 15 ps,
for 200 more hold cells. Most hold cells serve the spine inputs, whose least
delay is 0 at the mean clock arrival, and the 50 ps of hold that the register
files ask at their inputs.

Results
-------

The figures are those of plane-route-2, on the placement before the notch.
Its layout has since been replaced by that of plane-route-3.

===========================  ===================  ==========================
Figure                       Flow (extracted)     Sign-off
===========================  ===================  ==========================
Setup slack, SS              +52.6 ps             +69.2 ps
Setup TNS, SS                0                    0
Hold slack, FF               +13.0 ps             +8.6 ps
Hold slack, SS               +40.5 ps             +33.0 ps
Hold slack, TT               +22.1 ps             +17.1 ps
Clock latency, SS            127 to 186 ps        156 ps (mean)
Clock latency, FF            77 to 121 ps         not reported
Clock skew                   see below            28.9 ps
Port skew                    not reported         13.5 ps
Clock pin slew, TT           52.9 ps at most      41.1 ps
Register files to registers  within 8.7 ps        not reported
Overflow at global route     0                    not judged
Routing violations           0                    0
DRC                          0 (router's check)   passed (36 of 100 windows)
Wire length                  162,697 um (global)  134,184 um
===========================  ===================  ==========================

The flow's latency ranges hold the 5% derates on both sides. Its skew report is
led by the clock gates' enable checks, whose clock pins sit 90 ps ahead of the
registers by design, so sign-off's register skew is the figure to read. The
flow's slew check at TT takes every pin of the clock network; its worst pin is
a clock buffer input (52.9 ps), and the worst sink, a clock gate's clock pin,
reads 42.9 ps. The tree
has 149 SLVT buffers. The register files stay on the tree as sinks, clocked
within 8.7 ps of the registers' mean arrival of 169.4 ps at SS (on estimated
wires). The ``scan_en`` net reaches its loads through 9 levels of buffers, with
32 loads on a net at most.

Sign-off's DRC ran the deck on 36 windows of the die, drawn at random, and
passed them. Its 15,924 markers of 12 rules that stock blocks break too were
not judged. The register files have no GDS and were taken as their LEF pins.

The picture ``route_plane.png`` shows the routed placement of plane-route-2 with
its worst setup paths.

Hand-off views
--------------

``build/kanoite_plane/views_route`` holds the abstract LEF, Liberty at SS, TT
and FF (one corner a session, from the constraints without their driving cells)
and the Verilog netlist without taps and fillers. The timing views give the
clock pin 1.3 to 1.6 fF and a clock tree delay of 161 to 181 ps at SS, 124 to
138 ps at TT and 105 to 115 ps at FF, by input slew. The views of the placed
plane in ``build/kanoite_plane/views`` give the clock pin 1,538 fF, the load of
the whole unbuilt tree, and no built tree.

Run on the notched outline
--------------------------

The notch moved the plane's interface band to 0 to 44 um of its east edge, so
the plane was routed again from the placement of run plane-notch-1 (commit
e3c9571 with the working tree's flow, 11,407 standard cells before the tree).
The route stages were those of plane-route-2, with the same hold margin and the
tool layer's skew bound of 30 ps (``CTS_ARGS``), on 8 threads:

.. code-block:: sh

   make final-plane gds-plane views-routed-plane

The four stages took 3 to 9 s each, the GDS merge 4 s and each view 2 to 3 s.
The route stages now rerun when the content of their inputs changes, as the
placement stages do. Later runs after changes to the flow's shared scripts
reproduced every figure below.

===========================  ==============  ==============
Figure (flow, extracted)     plane-route-2   plane-route-3
===========================  ==============  ==============
Interface band               0 to 50 um      0 to 44 um
Setup slack, SS              +52.6 ps        +59.6 ps
Hold slack, FF               +13.0 ps        +14.6 ps
Hold slack, SS               +40.5 ps        +30.9 ps
Hold slack, TT               +22.1 ps        +24.7 ps
Hold cells added             1,822           1,895
Clock buffers                149             148
Tree latency, builder        not kept        147 to 169 ps
Clock skew, builder          not kept        21.5 ps
Register files to registers  within 8.7 ps   within 8.7 ps
Clock pin slew, TT           52.9 ps         51.1 ps
Overflow at global route     0               0
Routing violations           0               0
DRC, router's check          0               0
Wire length, global          162,697 um      166,076 um
Design area                  4,930 um2       4,927 um2
Cells, final netlist         not kept        13,455
===========================  ==============  ==============

The final netlist counts every cell but the taps and fillers, the 10 register
files among them. The worst clock slew at TT is again at a clock buffer input
(``clkbuf_2_0__f_clk/A``). The tree builder reported the registers 50.3 ps
apart by the timer, derates and clock gates' enables included, and the tree's
own skew at 21.5 ps, with up to 18.1 ps more from routing, within the 30 ps
bound on it (its message is in *Tool log excerpts*, Clock tree of the routed
plane):

::

   flow: register files clocked within 8.7 ps of the registers' mean arrival of 163.7 ps
   flow: SS setup 59.6 ps tns 0.0 ps hold 30.9 ps tns 0.0 ps
   flow: FF setup 197.4 ps tns 0.0 ps hold 14.6 ps tns 0.0 ps

The views in ``build/kanoite_plane/views_route`` give the clock pin 1.3 to
1.6 fF and a clock tree delay (``max_clock_tree_path``, by input slew from 0 to
320 ps) of 160 to 180 ps at SS, 121 to 134 ps at TT and 102 to 112 ps at FF.

Sign-off's timing and layout groups ran on plane-route-3 with 8 jobs in 4
minutes (``signoff run signoff/kanoite_plane.toml --only timing,layout -j 8``).
All 14 groups that ran passed, antenna is not applicable, and DRC, LVS,
equivalence and the function groups were not run.

==========================  ==============  ==============
Figure (sign-off)           plane-route-2   plane-route-3
==========================  ==============  ==============
Setup slack, SS             +69.2 ps        +73.6 ps
Hold slack, FF              +8.6 ps         +8.9 ps
Hold slack, SS              +33.0 ps        +33.6 ps
Clock latency (mean)        156 ps          149 ps
Clock skew                  28.9 ps         26.9 ps
Port skew                   13.5 ps         14.9 ps
Clock slew, TT              41.1 ps         34.5 ps
Router violations           0               0
Wire length                 134,184 um      137,617 um
IR drop                     not kept        0.88%
==========================  ==============  ==============

Sign-off read hold at FF 5.7 ps below the flow's +14.6 ps.

What was not checked
--------------------

- Sign-off's antenna, power, drop, LVS, equivalence and function groups were not
  run. ASAP7's LEF states no antenna rules, so the flow's antenna check counted
  nothing and says nothing about the wiring.
- The DRC deck covered 36 of 100 windows.
- The timing views were written on placement estimates of the routed wires,
  because the plane's views script estimates parasitics itself. They were not
  compared with the extracted timing of the routed plane.
- On plane-route-3 sign-off ran its timing and layout groups only. DRC was not
  run on the new layout.
