Top routing after the rank-count change
=======================================

The rank count of finding S4 (commit bff7ee6) raised the spine's synthesized
area from 3,915 to 4,885 um2 (17,351 to 24,393 cells). The rows of the spine
beside the sequence macro hold about 7,800 um2, so the placed spine went from
62% to 76% of them. These runs on the top decided how it is placed. The plane
was not changed by them.

==============  ===========================================  ===============  ====================
Run             Change                                       Reached          Result
==============  ===========================================  ===============  ====================
top-route-5     density 0.65, M7 straps of the drop          global route     overflow on M6,
                derivation                                                    1,729 edges
top-route-6     density 0.82, the same straps                global route     stopped (GRT-0232)
top-route-7     density 0.82, the earlier straps             global route     6 edges over
top-route-8     density 0.82, the new straps, link bands     final            +24.0 ps, hold +9.6
                blocked for global placement                                  ps, 0 violations
==============  ===========================================  ===============  ====================

At a density of 0.65 the global placer spread about 1,900 spine cells into the
4 um link bands at the die edges, 100 um from their logic (2,446 cells in the
west band, against 579 before the change, most of them delay-line and ingress
flops). Global routing then overflowed on M6 beside the west band: 6% of the
die asked for more than detailed routing can fill, up to 228% near
(4.6, 106.0) um (the router's message is in *Tool log excerpts*, Global route
of top-route-5).

At 0.82 about 500 spine cells still went into the east band. Placement repair
then stopped with the worst path at -199 ps, from the stage-1 source select
through the skid's row mux and the pairwise subtract, and the repair after
global routing found 5,895 long wires and added 20,956 buffers, which overflowed
(top-route-6). With the earlier, sparser M7 straps the same placement routed
globally but left 6 edges over capacity beside the east band (top-route-7).

A soft placement blockage over both link bands keeps global placement out of
them and still lets the link ports' buffers be placed there. With it the spine
holds its own cells, placement repair ends at +30.4 ps and the top routes
(top-route-8):

::

   flow: repair worst setup slack 30.4 ps, tns 0.0 ps
   flow: 0 routing violations left
   flow: routed setup 24.0 ps, hold 9.6 ps, margins 0.0 and 4.0 ps
   flow: nothing to repair
   SS setup 24.0 ps tns 0.0 ps hold 21.9 ps tns 0.0 ps
   FF setup 220.2 ps tns 0.0 ps hold 9.6 ps tns 0.0 ps

Hold cells
----------

``scripts/hold_cells.py`` sorts the hold buffers of a routed netlist by the
logic that drives each chain of them and by its loads. Chains of scan flops are
now stitched one clock net at a time, so that a chain crosses from one gated
clock net to the next only once. Shift paths, from QN straight into SI of the
next flop, meet the skew between gated nets, and those paths held most of the
top's hold cells before:

======================================  ==============  ==============
Hold buffers of the top                 top-route-4     top-route-8
======================================  ==============  ==============
Shift paths into SI                     3,363           68
Delay-line stage to stage (D)           1,019           1,509
Top-level input ports (D)               1,247           1,186
Other                                   181             159
All                                     5,810           2,922
======================================  ==============  ==============

In the plane the shift paths went from 275 to 106 hold buffers (1,895 to 1,800
in all). Most of the plane's are at the register files' data inputs (1,299),
whose model asks for hold at every corner. The delay-line stages are each behind
a clock gate of their own, and the tree builder balances gated nets only to
its skew bound, so consecutive stages meet enough skew to need delay. The
ingress inputs carry the limits' least input delay of 0, counted from the mean
clock arrival. Both are left as they are.

The plane's routed timing views were then written from its extracted
parasitics rather than from an estimate at placement, which had moved the
plane's setup arcs by up to 41 ps and its hold arcs by up to 37 ps. The top
built against them (top-route-9) ends at +19.9 ps of setup at SS and +9.6 ps of
hold at FF, with no routing violation.

Not checked in these runs: the sign-off command, flat timing and the scan shift
simulation, which run in the clean run that follows.
