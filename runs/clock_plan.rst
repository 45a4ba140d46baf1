Clock plan run: release 1.2
===========================

Release 1.1 signed off both levels, but hold repair had put 9,494 delay cells
into its routed netlists, a tenth of the die's cells: 1,800 in each plane copy
and 2,294 in the top. Release 1.2 plans the clock from the data flow instead
(specification, Clocking and Budgets) and keeps delay cells for what the clock
cannot fix. The RTL, the testbench and the margins are those of 1.1.

Three changes of the layout and one of the repair gave the result:

- The plane's ten register files are clocked 24.8 ps ahead of its registers at
  FF. The clock tree stage derives the offset from the built tree and hangs
  each file on the register tree through a buffer whose tap and size it picks
  by the arrival that the file then reads.
- The twelve clock gates of the top's delay line share one buffer, so that two
  stages part only at their own gates, and the flow holds consecutive stages
  within 8 ps of each other.
- The plane's inputs from spine registers have a least input delay of 8 ps in
  its constraints and port budgets, in place of 0.
- Hold repair pads only the endpoints under its margin. By default the router's
  repair also padded endpoints that met it, and with the line's gates on one
  buffer that alone put 433 delay cells on stage-to-stage hops whose hold met
  the margin by 2 ps or more (seen by timing those hops at the global-route
  stage before and after its repair).

The first builds tried the file branch with BUFx4f buffers, whose 35 ps into
the files' 50 fF left the far files 15 ps late, and a BUFx16f trunk, which left
four files 5 ps late. The flow now offers each file BUFx16f down to BUFx4f and
the trunk is a BUFx24. A trial that tied the line's gates straight to their
buffer, with no tree cells between, made the tree builder pad the rest of the
tree: 1,999 hold cells at the clock tree stage and 29 minutes of detailed
routing. It was dropped.

Figures
-------

The "before" column is release 1.1 as rebuilt from commit 323c040 in run
clean-4. The "after" column is the build of commit c0f9ba8 (stage by stage in
``build/``, the same layouts that the sign-off runs below read). Both come from
``make clock-report``. Figures through a register file rest on its
typical-only model and are estimates.

Hold cells, by the hold path that each chain serves:

=======================================  ========  ========
Class                                    1.1       1.2
=======================================  ========  ========
Plane: register-file inputs (estimate)   1,377     14
Plane: inputs from the spine             322       60
Plane: credit inputs                     7         6
Plane: scan paths                        94        119
Plane, total (each copy)                 1,800     199
Top: register-file inputs (estimate)     43        11
Top: delay line, stage to stage          816       29
Top: delay line, ends                    37        0
Top: ingress inputs                      1,287     1,344
Top: credit inputs                       0         0
Top: scan paths                          44        11
Top: other                               67        60
Top's own, total                         2,294     1,455
Die (top and four planes)                9,494     2,251
=======================================  ========  ========

The top's "other" cells are ingress register to ingress register and plane
count outputs to the rank stage. The ingress inputs keep theirs, because their
drivers are outside the block and their least delay stays 0.

Cells without taps and fill:

===============================  =====================  =====================
Level                            1.1                    1.2
===============================  =====================  =====================
Plane                            13,448, 2,037.3 um2    11,797, 1,883.1 um2
Top's own                        39,691, 6,824.6 um2    37,727, 6,626.5 um2
Die                              93,483, 14,973.8 um2   84,915, 14,158.8 um2
===============================  =====================  =====================

Clock arrival at FF (mean, and largest less least):

=========================================  ==================  ==================
Group                                      1.1                 1.2
=========================================  ==================  ==================
Plane registers                            100.1 ps, 16.4 ps   107.6 ps, 28.2 ps
Plane register files (estimate)            106.8 ps, 8.2 ps    76.5 ps, 9.2 ps
Top registers                              139.8 ps, 14.0 ps   169.0 ps, 14.8 ps
Delay-line stages 1 to 7 (means)           138.4 to 140.8 ps   167.7 to 170.9 ps
=========================================  ==================  ==================

The plane's registers spread wider than in 1.1 (28.2 ps against 16.4 ps at FF),
and the top's tree is 29 ps longer at FF, because it balances the spine against
the planes' later registers and the line's gates sit one buffer deeper. Both
cost clock power (see Power) and are listed in the README as a weakness.

Paths around the files and the line
-----------------------------------

Worst slacks in ps, func mode (shift mode gives the same hold figures):

==============================================  ==============  ==============
Group                                           1.1 setup/hold  1.2 setup/hold
==============================================  ==============  ==============
Plane: file address inputs (estimate)           228.2 / 19.4    204.6 / 39.4
Plane: file write data (estimate)               174.0 / 21.7    105.3 / 12.7
Plane: read data to the count forward logic     286.7 / 177.2   287.0 / 168.3
Plane: read data to the link registers          376.0 / 209.5   426.7 / 156.4
Top: delay line, stage to stage                 633.2 / 11.6    633.5 / 9.6
Top: delay line, ingress to stage 1             443.9 / 12.8    431.0 / 12.8
Top: delay line, stage 7 to output registers    395.1 / 25.6    355.5 / 18.9
Top: delay line, output registers to planes     423.4 / 52.4    400.3 / 64.5
Top: sequence file inputs (estimate)            40.6 / 23.4     137.2 / 10.0
==============================================  ==============  ==============

Setup into the files is read at SS with the offset as built: 56.7 ps at SS
against 30.8 ps at FF in the routed plane. The banks' read data go to the link
registers, and the beat registers feed the write data, so no read-data path
ends at a beat register; the report lists that group as empty.

Sign-off
--------

One whole run of the sign-off command on each level, from ``build/``, with
``--record`` so that ``runs/signoff.csv`` took the new figures:

::

   SIGNOFF PASS kanoite_plane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kanoite_spr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first plane run failed drc and lvs with every wire of the database missing
from the GDS: the make rule had kept the GDS of the layout before, because the
final stage had written the DEF in the same make run. The rule now also names
the database, and the rerun passed. The first ECO plane run failed its frozen
check, whose exceptions still named the cells that the ECO changed in 1.1, and
its sdc check, whose port budgets lacked the plane's new least input delay.
Both are fixed in its configuration. That rerun passed, but ``make
flat-timing-eco`` then failed: four port registers lay over the 44.4 ps bar,
the worst the ECO's new ``grant_step[8]``, 53 ps ahead of the mean at SS,
because the netlist change had hung it on the leaf that drives the plane's
clock gates. The ECO stage now moves such a flop to the nearest leaf of
ungated registers; flat-timing-eco then passed all 76 sections (setup +25.8 ps
at SS, hold +6.8 ps at FF, count forward +42.5 ps at SS), and the ECO plane
was signed off again on that layout:

::

   SIGNOFF PASS kanoite_plane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +43.0 ps at SS and hold +2.4 ps at FF. One earlier rerun of it failed
its bench on a missing ECO case file, because the ECO reset runs rebuilt the
patched tree while it ran; the cases were made again and the run repeated.

The ECO build's top ran whole after these, on the same layouts, also
with ``--record`` (run eco-top-1.2, 48 minutes):

::

   SIGNOFF PASS kanoite_spr_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +32.7 ps at SS, hold +8.4 ps at FF, drop 1.52% of the 2.0% share
and workload power of the die 363.1 mW. ``make clock-report-eco`` then read it:
2,251 hold cells on the die as in the frozen build (199 a plane, 1,455 in the
top), 85,311 cells and 14,220.7 um2, and setup into the register files' write
data at SS +33.4 ps (frozen build +105.3 ps), on a path from the count's
``entry_row`` registers. Run clean-5 then rebuilt all four levels from a fresh
clone of commit baefb71 and passed the record check on each (run record *Clean
sign-off run*, clean-5).

The top figures: setup +32.7 ps at SS, hold +8.4 ps at FF, workload power of
the die 362.9 mW (1.1: 364.1 mW), leakage of the die 5.490 mW (1.1: 5.481 mW).
The plane: setup +82.7 ps, hold +2.5 ps, drop 0.997% of its 1.0% share.

Flat timing (``make flat-timing``) passed all 76 sections: setup +23.9 ps at
SS, hold +6.6 ps at FF, count forward +156.6 ps at SS in every copy (1.1:
+234.4 ps). Hold from the spine into each copy at FF, in both modes:

==========  =============  ==========
Copy        Orientation    Hold (ps)
==========  =============  ==========
u_plane0    N              +67.0
u_plane1    FS, mirrored   +67.4
u_plane2    FN, mirrored   +65.1
u_plane3    S              +64.4
==========  =============  ==========

The clock stage's negative tests (``make check-clock-negative``) stopped the
plane's stage with its files held to 0.1 ps (20.1 ps outside) and the top's with
its stages held to 0.5 ps (4.6 ps apart at bit 283).

Plane picture
-------------

.. image:: plane_1.2.png
   :width: 480

The routed plane of release 1.2, drawn from its final DEF (the same by MD5
sum in the stage-by-stage build of commit c0f9ba8 and in run clean-5) by ``scripts/picture.py --def
build/kanoite_plane/final/kanoite_plane.def --out runs/plane_1.2.png --width
640``: register files in blue, flops and clock gates in dark green, other logic
in light green, buffers and delay cells in orange, straps in pale violet and
pins in red. The top with its four copies is the README's picture.

Not done
--------

- The rebuilt top's longer tree and the plane's wider register spread were not
  worked on.
