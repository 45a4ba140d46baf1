Kanoite-SPR specification
=========================

Kanoite-SPR is the fabric cell sprayer of one 400G ingress pipe. It takes one
64-byte cell per cycle from the traffic manager, gives the cell the next 16-bit
sequence number of its destination and queues it on the reachable fabric link
that has carried the fewest bytes toward that destination. The block owns 16
links, four in each of its four planes. It is built on ASAP7 and runs at
1.125 GHz (888.8 ps) at SS, 0.63 V and 100 C with 5% OCV. Hold is also closed
at FF.

This is the plan of the block, with its floorplan, clocking and power. What you
see at the ports and registers, edge by edge, is given in the Kanoite-SPR
interface and is not repeated here.

Levels
------

The block has two levels. The plane partition ``kanoite_plane`` is hardened once
and placed four times. The top level ``kanoite_spr`` contains the four plane
instances and the spine, which runs up the middle of the die between them.

The spine takes cells in, reads and stamps the sequence numbers, ranks the 16
links and carries each cell in a delay line until its link is chosen. It also
decodes configuration cells and returns their responses. A plane keeps the byte
counts and reach bits of its four links, stores cells in its link queues and
sends them on its links toward the SerDes.

Every wire between the spine and a plane has a register at both ends. Each
crossing therefore gets a whole cycle, and the plane can be closed on its own
against fixed port budgets.

Configuration arrives as cells to destination 1023. A configuration cell waits
at ingress until every earlier cell has written back its count, so a register
write never reaches a cell that was accepted before it. The spine passes a
plane's local address through unchanged, which lets a register be added to the
plane later without a change to the spine.

Clock, modes and reset
----------------------

There is one clock, ``clk``, and one clock domain. The constraints are written
per mode:

=========  ==============  ===========  ===================================
Mode       Period          ``scan_en``  Use
=========  ==============  ===========  ===================================
``func``   888.8 ps        0            Normal operation
``shift``  5.0 ns          1            Scan shift at 200 MHz
=========  ==============  ===========  ===================================

The 1.2 GHz grade runs ``func`` at 833.3 ps (see Speed grade at 1.2 GHz).
Setup uncertainty is 27 ps and hold uncertainty 8 ps. Placement and routing
read the constraints without a mode. They then see the functional clock with
``scan_en`` left free, so the shift paths get hold repair as well.

The register files have a typical view only. Their cell delays are derated by
10% in place of 5%, and every timing figure that rests on them is an estimate.

The reset ``rst_n`` is asserted low and is asynchronous at the pin. It goes only
to a two-stage synchronizer (``kanoite_sync``) in the spine. From there it
reaches every register of both levels as a synchronous reset through a short
register tree. No other register uses an asynchronous reset, because the ASAP7
scan flops have none. After the reset ends, the count and sequence macros are
walked to zero, and ``in_ready`` stays low until the walk is done. Because there
is a single domain, no part of the block can be reset on its own. The minimum
reset length, the release edge by edge and the first edge from which link
credits count are given in the Kanoite-SPR interface, Reset.

The wire from the ``rst_n`` pin to the synchronizer is bounded to one functional
cycle, without clock latency, and it has no hold check. The synchronizer takes
the release at either of two edges, so a hold check on that pin has no meaning.

Units
-----

The planned sizes below are cells as placed, with scan, clock tree and repair
buffers.

=====  ===============  =======  =================================================
Level  Unit             Cells    Contents
=====  ===============  =======  =================================================
spine  ingress          1,800    Input register, two-cell skid, header decode,
                                 configuration and range filter
spine  sequence         500      64x64 macro with four numbers a row,
                                 read-modify-write with a one-cycle forward, stamp
spine  in-flight table  800      Granted link and halve of recent cells, by issue
                                 order
spine  delay line       4,500    The 512-bit cell from ingress to grant, one clock
                                 gate per stage
spine  ranking          7,500    16-way rank by rank count, selection, halve and
                                 drop
spine  queue credits    500      Free rows of the 16 link queues
spine  configuration    2,500    Command decode, plane register bus, counters,
                                 response FIFO
plane  count            3,500    Two 128x64 macros, pending-row FIFO with
                                 forwarding, write-back and halving
plane  reach            2,500    Reach flops (``DEST_ENTRIES`` x 4), write decode,
                                 read mux
plane  cell buffer      1,500    Eight 128x64 banks, one beat each
plane  crossbar, links  3,500    Rotating bank-to-link crossbar, link output
                                 registers, credit counters
plane  configuration    500      Register decode
=====  ===============  =======  =================================================

The plan gave about 19,000 cells for the spine and 20,000 for each plane, as
placed. Trial synthesis measured far fewer in the plane, so the sizes below are
the measured ones and the floorplan was sized from them (run records *Trial
synthesis* and *Placement run: plane*). Synthesized cells hold no scan swap,
clock tree or repair buffers. Placed cells hold the scan flops, port buffers and
repair buffers, but no clock tree yet.

.. list-table:: Measured cells and macros
   :header-rows: 1

   * - ``DEST_ENTRIES``
     - Spine cells, synthesized
     - Plane cells, synthesized
     - Macros in the die
   * - 128
     - 17,323
     - 8,167
     - 37
   * - 256
     - 17,351
     - 9,307
     - 41
   * - 384
     - 17,426
     - 10,475
     - 46

These sizes come from the trial synthesis of the RTL before the rank count of
finding S4. The rank count raised the spine at 256 destinations to 24,388
synthesized cells (4,885 um2 against 3,915), with the plane unchanged, so the
placed spine fills 76% of its rows (run record *Top routing after the
rank-count change*).

``DEST_ENTRIES`` stays at 256, the only size that gives the 41 macros, because
the cell count changes little with it. At 256 the placed plane holds 11,443
cells and the placed spine 23,385 (runs plane-place-2 and top-place-3 of the
runs table), so the die holds about 69,000 cells before its clock trees against
the plan's 99,000. The plane's units together come close to the unit table
above (11,500 cells); the plan's 20,000 allowed far more for scan, clock tree
and repair than placement has added so far.

Pipeline
--------

A cell passes through the spine and a plane, back to the spine and out to a
plane again. The edges are listed in the Kanoite-SPR interface, Pipeline timing.
Ingress to link buffer takes 10 cycles against an allowed 11, for these reasons:

==========================================================  ======
Cause                                                       Cycles
==========================================================  ======
Ingress register to lookup issue (sequence read, search      1
of the in-flight table)
Spine to plane crossing of the lookup                        1
Count macro address, then read data and forward              2
Plane to spine crossing of the rows and reach bits           1
Rank stage 1 (rank counts, 120 pairwise compares, 3 ways)    1
Rank stage 2 (term of the cell ahead, selection, credit)     1
Grant and cell register at the spine's edge                  1
Spine to plane crossing of the grant and cell                1
Bank write and count write-back                              1
Total                                                        10
==========================================================  ======

Four of the ten cycles are crossings, because each spine-plane wire has a
register at both ends. The count macro needs one cycle for the address and one
for the data. The 16-way rank does not fit one cycle, so it is split. The stage-2
loop runs from the live queue credits through selection and back to the credits.
It closes in one cycle because the rank counts and their compares are formed in
stage 1. Only the term of the cell directly ahead (the cell issued just before,
counted when it has the same destination and is in flight ahead), which is
decided in stage 2 in the same cycle, is left for stage 2. Stage 1 therefore forms each of the 120
compares three ways (as they are, with 64 bytes more on the first link, and with
64 bytes more on the second) and stage 2 picks one of the three for each pair
from the link that the cell ahead took. The grant register keeps that loop apart from the long wires
into the planes.

The one spare cycle is kept in reserve. If a crossing or the ranking fails to
close at placement, a register can be added without breaking the bound.

The wait for a link's bank slot comes after the link buffer and lies outside the
bound.

A cell whose eligible links are all full holds at rank stage 2. The spine stages
from the lookup issue to rank stage 1 stop through their clock gates, lookups
already issued land in a skid in the spine, and the planes never stall. The
ingress register stops only while it holds a data or configuration cell, so an
empty one takes the next cell during a hold, and that cell issues at the first
edge without a hold. ``in_ready`` comes from
a register, and a two-cell skid at ingress takes the cells that arrive while a
hold reaches the pin. A hold ends at the hold limit, so a dead link cannot keep a
configuration cell out for good.

Counts and link choice
----------------------

Each plane keeps a 16-bit byte count for each link and destination, four counts
to a row. A lookup reads the row in all four planes. Every plane keeps its own
copy of the row in a pending-row FIFO until the grant comes back, so it can
write back the counts in the grant's cycle without a second read. Every
write-back is forwarded into the FIFO entries of the same row and into a read
of that row in the same or the next cycle. The write-back is therefore an exact
read-modify-write, although the macro has one read port and the lookups use it
every cycle. The design never depends on the macro's data for a read and a
write of one row at one edge. The macro models return a poison value there so
that a test finds such a dependence.

The spine ranks 16 counts that can be a few write-backs old. Cells to the same
destination in flight together would all pick the same link without a
correction. Each cell therefore ranks a link by its rank count: the row's count
plus 64 bytes for each same-destination cell in flight ahead of it that took
that link. Unless one of those cells carries a halve, that is the count the link
will hold once they have written back, so equal counts give the links in turn,
and a link far below the others takes every cell until it has caught up, as
long as its queue has a free row. The counts of the reachable links therefore
converge when the links drain the traffic offered to them. Links that cannot
drain it fill their queues, each freed row then goes to the next cell, and a gap
between them closes only by halving. That outcome is settled (design review,
T1). Eligibility keeps every freed row in use, because a link that stops
returning credits must not stall the ingress pipe, and no rule that keeps both
links busy can close a count gap at line rate. The line-rate stream of two links
(``make check-convergence-line-rate``) therefore stays a listed miss with its
figure. After a halve, the few cells whose rows
were formed before it rank unhalved counts and can take a link that is up to
half their increments above the lowest. The selection rule is given in the
Kanoite-SPR interface, Link selection.

The Halve margin allows for eight cells in flight ahead of a cell, of which at
most five occur, so a rank count is at most 65,535 + 512 and takes 17 bits. The terms of the cells ahead
of the one directly ahead are known when the cell enters stage 1, from the
table entries written as those cells left stage 2.

The in-flight table holds the destination, granted link and halve of each cell,
indexed by issue order. It is sixteen entries deep. When its lookup reaches the
planes (E+2), a cell records which grants have left the spine by then. Every
later grant is in flight ahead of it, which tells it exactly which entries to
count. An entry stays in the table after its write-back until
every cell whose row was formed before that write-back has left rank stage 2.
A held cell can therefore still see the link of a cell that wrote back during
the hold.

Memories
--------

There are 41 macros. Each is behind a wrapper, as are the clock gates and the
reset synchronizer:

==================  ==================  =========  =====  =====  ==============================
Macro or cell       Wrapper             Per plane  Spine  Total  Use
==================  ==================  =========  =====  =====  ==============================
fakeregfile_128x64  kanoite_ram_128x64  2                 8      Counts, 128 destinations each
fakeregfile_128x64  kanoite_ram_128x64  8                 32     Cell banks, beat b in bank b
fakeregfile_64x64   kanoite_ram_64x64              1      1      Sequence numbers
ICGx1_ASAP7_75t_R   kanoite_clock_gate                           Delay-line stages, test enable
                                                                 on ``scan_en``
Two flops           kanoite_sync                   1             Reset synchronizer
==================  ==================  =========  =====  =====  ==============================

A count row holds the four 16-bit counts of one destination, so a 128x64 macro
serves 128 destinations. A sequence row holds four 16-bit numbers, so the 64x64
macro serves 256 destinations. The cell banks give each of the four links a
32-cell queue, and each bank holds one 64-bit beat of each of the 128 cells. The
four links read the banks through a rotating crossbar and never meet at a bank.

``DEST_ENTRIES`` sets the reach flops and the destination range. The count and
sequence tables follow it in whole macros:

================  ============  =============  ==========  ===========  ======
``DEST_ENTRIES``  Count macros  Sequence       All macros  Reach flops  Lookup
                  per plane     macros                     per plane    width
================  ============  =============  ==========  ===========  ======
128               1             1 (half used)  37          512          7
256               2             1              41          1,024        8
384               3             2              46          1,536        9
================  ============  =============  ==========  ===========  ======

Only 256 gives the 41 macros of the plan.

Macro and beat register enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A macro read or a register load costs power even when nothing uses its result,
and the Power section assumes 1.5 mW for each macro. The enables are therefore
part of the design. A macro is read or written, and the beat register in front
of a cell bank is loaded, only in these cycles. E+n are the edges of a cell in
the Kanoite-SPR interface, Pipeline timing, and the walk edges are those of its
Reset section.

==============================  =====================================================
Event                           When
==============================  =====================================================
Beat register of bank b loads   At E+9 of a cell granted to a link L of this plane
                                (``gnt_valid`` and ``gnt_hit``), with beat b of
                                ``cel_data``. It is cleared at every edge while the
                                plane is in reset and holds at all other edges.
Cell bank written               At E+10 of the same cell, all eight banks at row
                                32L + the queue tail of L, with the beat registers
                                as data
Cell bank read                  Bank (t + 2L) mod 8 in cycle t for link L, while L
                                sends a cell, at row 32L + its queue head. L starts
                                at its bank-0 slot when its queue holds a cell and
                                its credit counter is above 0, and reads banks 0 to 7
                                on eight consecutive edges.
Count macro read                At E+3 of a lookup, the macro of the destination in
                                every plane. At an access to a count register, the
                                macro of the destination in the addressed plane.
Count macro written             Both macros at the walk, row r at edge 5 + r. At E+10
                                of a grant with ``gnt_hit`` or ``gnt_halve``, the
                                macro of the destination. One edge after the read of
                                a count register write, the macro that was read.
==============================  =====================================================

Macro m of the count table holds destinations 128m to 128m + 127 at row d mod
128. The four banks that no link owns in a cycle (the other parity) are not
read. A grant that reached the plane's grant register before its reset is still
written at the next edge, and a reset drops the queued cells, whose rows are
never read.

These rules give the following at the pins of the macros, where the testbench
checks them (Kanoite-SPR verification, Checks made by the testbench alone):

- A bank's write data changes only at an edge that is followed by a write, or to
  zero in reset. It is zero at every edge of the walk.
- The eight banks of a plane write the same row at the same edges.
- A bank reads a row at most once for each write of that row.
- At most one count macro of a plane reads at an edge.

Budgets
-------

Spine-plane ports
~~~~~~~~~~~~~~~~~

Each spine-plane path runs from a register on one level to a register on the
other. The plane gets 45% of the cycle, and its port delays are the other 55%:

=============================================  ========
Item                                           ps
=============================================  ========
Period                                         888.8
Port delay at the plane pins (55%)             488.8
Plane share, pin to register or back (45%)     400.0
Plane share after the setup uncertainty        373.0
=============================================  ========

The spine's side gets the larger share. Its end of a wire crosses up to half
the spine and runs along a band 44 um long, and the cell and grant fan out to
all four planes. In the plane, the port register stands behind its pin, and
400 ps is far more than that path needs. Budgets count from the mean clock
arrival at the registers, so the insertion delay of either level is not taken
from them. Flat timing with extracted parasitics across both levels checks the
whole path.

A spine-to-plane path starts at a spine register beside the band, and the
nearest copy's wire is about 1 um, which is not counted. The plane's least input
delay on the pins that spine registers drive is therefore that register's least
clock-to-output at FF less the skew that the top's tree allows between the
spine's registers and a plane's. The plane is closed before the top that it
ships in is placed, so the clock-to-output is not read from a top. It is a bound
that every top keeps: those registers are ``SDFHx1`` RVT flops, and layout never
resizes or swaps a flop, so their least clock-to-output is that of the Liberty
table at its least clock slew and at the lightest plane pin with no wire:

=====================================================  ========  ==========================================
Term                                                   ps        Source
=====================================================  ========  ==========================================
``SDFHx1`` RVT, CLK to QN falling, FF, 5 ps slew       32.86     Liberty table, extrapolated from its first
at 0.625 fF                                                      two loads to the lightest plane pin
Early derate 0.95                                      31.2      The constraints' derate
Skew allowed between the spine's and a plane's         -30.0     The top's plane balance check
registers
Least input delay at the plane pins                    1.0       Rounded down from 1.2, both periods
=====================================================  ========  ==========================================

A check on each routed top (``make check-c2o``) times every plane pin that a
spine register drives, in every copy, at FF with the top's extracted wires, and
fails where the launching register is another cell or where its clock-to-output
is below the 31.0 ps that the plane assumes. On the tops of release 1.3 the
least was 38.8 ps over 2,228 pins. Releases 1.1 to 1.3 used 8 ps (1.2 GHz grade:
4 ps), read from older tops: the top of release 1.2 gave 34.3 ps against the
38.4 ps that 8 ps rested on, when read at the register's own output.

It holds in both modes for every spine input but ``scan_en`` and ``scan_in``,
which come from the die's pins and keep 0. The plane's timing view then asks for
the hold that remains at its pins, and the top's hold repair adds delay only
where a spine path is short. Flat timing at FF across both levels checks it in
every copy. The ingress inputs come from the traffic manager, whose output stage
is not this block's, so their least delay stays 0 at the mean clock arrival and
their delay cells stay. The credit inputs keep 0 for the same reason.

Die ports
~~~~~~~~~

The die ports have the budgets below. A plane's link ports get the die budget
plus 50 ps for the top's port buffer and the wire through the 4 um band
to the die edge:

===========================================  ==========  ========  ===========  ========
Port                                         Port delay  In block  Plane port   In plane
                                             (ps)        (ps)      delay (ps)   (ps)
===========================================  ==========  ========  ===========  ========
``link_valid``, ``link_sop``, ``link_data``  480         408.8     530          358.8
``link_credit``                              445         443.8     495          393.8
``in_valid``, ``in_data``, ``rsp_ready``     355         533.8
``in_ready``, ``rsp_valid``, ``rsp_data``    400         488.8
===========================================  ==========  ========  ===========  ========

The "in block" and "in plane" columns give the time left inside, before the
setup uncertainty of 27 ps. In shift mode every port has a port delay of
2.0 ns.

``in_ready`` is registered beside its pin. A hold decided at the ranking unit,
55 to 80 um away, would take about 530 ps with OCV against the 461.8 ps left
after the uncertainty.

Count forward
~~~~~~~~~~~~~

Two cells to one destination accepted back to back write back in consecutive
cycles. The second cell forms its new row one cycle after the first writes,
so the first write-back must reach it within one cycle. The loop runs from the
new-row register through the forward compare and mux, the halve and the add of
the increment, and back to the new-row register. That is a compare, two muxes and
a 16-bit add, with the cycle less the uncertainty (861.8 ps) for them and the
register overhead. The risk is wire, not logic. The FIFO, the write-back logic
and the count macros' pins are therefore placed together (see Floorplan). The loop lies wholly inside the
plane, on the plane's own clock tree, so it is laid out once and has the same
wires in all four placements. Flat timing checks it in each of them.

Halve margin
~~~~~~~~~~~~

Counts are 16 bits wide. A cell sets ``gnt_halve`` when bit 15 of its row's
count for its chosen link is set, so a link that is granted without a halve had
a row count of at most 32,767. The row count misses the increments of the
cells in flight ahead of the cell, and the cell then adds its own. The rank
count allows 64 bytes for each of them, which is exact until the weights
exist. The margin below allows for the largest weight.

A cell behind one that carries a halve sends none, and its row count can exceed
32,767. The halve of the cell ahead is applied first, so that row reaches at
most 65,535 >> 1 = 32,767 before the increments, and the bound below holds for
it too.

The cells in flight ahead were issued earlier and had not written back when the
row was formed. They sit in the pipeline from issue (edge E+1) to write-back
(edge E+10), which has nine stages, one of them the cell's own, so the margin
below allows for eight.

At most five occur, with or without a hold. A cell is decided on the sixth edge
without a hold from its issue edge, and cells are issued only on such edges, so
a cell issued six or more of them before another has been decided by the
other's issue edge and is not in flight ahead of it. The count pipeline model
checks the bound with seven cells to one destination through holds and a full
skid, and fails when it is set to four (Kanoite-SPR protocol models, runs
``count_one_row`` and ``count_four_ahead``). The in-flight table asserts it in
every RTL run, and the ECO build's ``test=halve`` reaches five
cells ahead at weight 3, behind a hold too, with a largest count of 35,839. The
margin keeps eight, which no test can reach.

With the largest increment that the link weight can give (512 bytes):

=========================================================  ========
Term                                                       Bytes
=========================================================  ========
Largest row count without a halve                          32,767
Eight cells in flight ahead, 512 each                      4,096
The cell's own increment                                   512
Largest count reached                                      37,375
Overflow                                                   65,536
=========================================================  ========

The largest count stays 28,161 below overflow. Put the other way, the headroom
above the trigger is 32,768 bytes, which is 64 increments of 512 against the
nine that can be outstanding. Even if all sixteen entries of the in-flight table
were counted, the count would reach at most 32,767 + 16 x 512 = 40,959. A halve
applies once per crossing and leaves about half of such a value, well below the
trigger.

Floorplan
---------

The plane is sized from its macros and its placed cells. Ten 128x64 macros of
8.36 x 33.6 um take 2,809 um2, and the plane's cells and taps, placed with scan
and repair buffers, take about 1,930 um2 (run plane-place-1). At 53% utilization
(cells, taps and macros over the core) the plane needs 8,940 um2. That gives a
plane of 97.2 x 92 um around a core of 1,798 sites by 339 rows (8,887 um2),
which run plane-notch-1 fills to 53.2%.

Across, the die holds a 4 um band, a plane, the 56 um spine, a plane and another
4 um band, so it is 2 x (4 + 97.2) + 56 = 258.4 um wide. Up, it holds two planes
and the 8 um channel, so it is 2 x 92 + 8 = 192 um high. The notch is a fifth of
the width by a quarter of the height, 51.68 x 48 um, centred on the north edge
from x 103.36 to 155.04 um. Its floor at 144 um is where the north planes'
interface bands end.

=================  ====================  ==================================================
Item               Size or place         Reason
=================  ====================  ==================================================
Plane              97.2 x 92 um          From the macros and placed cells above
Die                258.4 x 192 um        4 um band, plane, spine, plane, 4 um band across.
                                         Two planes and the channel up.
Notch              51.68 x 48 um         A fifth of the width by a quarter of the height,
                                         in the middle of the north edge
Spine              56 x 144 um           From the south edge to the notch floor
Slivers            2.16 x 48 um          Between the notch and the north planes, without
                                         rows
Channel            8 um (at most 12)     Between stacked planes, supply and clock only
Link port bands    4 um                  Top-level rows on the west and east edges for the
                                         link port buffers
=================  ====================  ==================================================

The spine's size is set by the notch above it rather than by its cells. In run
top-notch-1 its placed cells take 4,867 um2, which with the sequence macro fill
65% of its rows and leave room for the clock tree and the hold buffers.

The spine is 4.32 um wider than the notch, which leaves a sliver 2.16 um wide on
each side of the notch. The slivers are left out of the core, so they hold no
rows and no cells. No pin faces them, and the wires of cells there could leave
only through the 2.16 um gap beside the first notch-floor pins. With rows there
(run top-notch-trial-1) the placer put 474 cells in the slivers, the global
route needed 156% of the routing at that gap, and setup missed by 24.5 ps.

=========  ===========  ============================  =============================
Plane      Orientation  Outline (um)                  Interface band on the die
=========  ===========  ============================  =============================
NW         R0           4 to 101.2, 100 to 192        East edge, 100 to 144 um
SW         MX           4 to 101.2, 0 to 92           East edge, 48 to 92 um
NE         MY           157.2 to 254.4, 100 to 192    West edge, 100 to 144 um
SE         R180         157.2 to 254.4, 0 to 92       West edge, 48 to 92 um
=========  ===========  ============================  =============================

The east pair is mirrored from the west pair, so every plane has its links on
the die edge. The south pair is flipped so that all four interface bands meet at
the middle of the spine. Planes 0 and 1 form the west column (links 0 to 7) and
planes 2 and 3 the east column (links 8 to 15).

Inside the plane (R0, links on the west edge) the spine interface pins sit in
the band from 0 to 44 um of the east edge, with ``clk`` at its centre. The north
copies' bands thus end at the notch floor. The count macros stand north of the
band, from 52 um up, with their pins facing the count logic, and the reach flops
lie next to that logic. The eight banks form the middle of the plane, with their
pin edges facing channels that carry the write bus from the east and the read
beats to the west. The crossbar and the link output registers run along the west
edge, and each link pin sits in front of its register. Every macro keeps a halo
for the hold buffers on its inputs.

In the spine, the ingress register, the sequence macro and the configuration
decoder sit at the notch floor. The delay line runs down the spine to the
ranking unit, which sits at the height where the four bands meet. The grant and
cell output registers sit beside the bands.

Pins
~~~~

A pin takes two tracks. On the east and west edges pins are on horizontal
layers, and on the notch floor on vertical layers. The places below count every
second track inside a 0.5 um margin at each end, less the tracks under the
supply straps and, on the notch floor, those above the sequence macro (runs
plane-notch-1 and top-notch-1).

======================  =====  ==========  ========  ======================  ========
Pin group               Pins   Length      Layers    Places                  Filled
======================  =====  ==========  ========  ======================  ========
Plane interface band    656    44 um       M4, M6    448 + 286 = 734         89%
Notch floor             582    51.68 um    M5, M7    411 + 277 = 688         85%
Plane link edge         268    92 um       M4        876                     31%
======================  =====  ==========  ========  ======================  ========

The band holds every plane pin except the links. That is 645 interface signals
at ``DEST_ENTRIES`` 256, and ``clk``, ``rst_n``, ``scan_en`` and the eight scan
pins. The notch floor holds ``clk``, ``rst_n``, the ingress bus and the response
stream. The track pitch is 48 nm on M4 and M5 and 64 nm on M6 and M7. One layer
alone cannot take either group (448 places on M4 for the band's 656 pins, and
411 on M5 for the notch floor's 582). The scan ports of the top (41 pins) sit on
the south edge under the spine, and the 536 link pins of each column on the west
or east edge.

Clocking
--------

The clock enters at the notch floor and runs as a trunk down the middle of the
spine. Each plane's ``clk`` pin sits at the centre of its interface band, so all
four pins are 28 um from the trunk. The plane's own insertion delay is kept small
and is the same in all four copies, because they share one layout. The top's
tree balances the spine's registers against the planes' registers, not against
the plane pins, with the plane's insertion delay taken as the latency behind its
pin. The tree is planned from the data flow. The registers of each level are
balanced to one target, the plane's register files are clocked ahead of them by
a planned offset, and the delay line's stages are matched. Hold repair adds
delay cells only where the clock cannot help, such as the ingress and credit
inputs, whose drivers are outside the block.

Register file offset
~~~~~~~~~~~~~~~~~~~~

Each register file of the plane asks about 50 ps of hold at its inputs, and most
of them are driven straight from a register. Clocked with the registers, each
input would need two or three delay cells. The files are therefore clocked ahead
of the registers by an offset set at FF, which the clock tree stage derives from
the built tree and the level's constraints:

=====================================================  ========  ==========================================
Term                                                   ps        Source
=====================================================  ========  ==========================================
Hold of the file's inputs (largest)                    50.0      The file's Liberty (typical view only)
Hold uncertainty                                       8.0       Constraints
Repair hold margin of the plane                        15.0      Flow settings
OCV of the file branch below its tap                   8.2       10% of the longest branch, 78.2 ps at FF
Tolerance of the flow's offset check                   5.0       Flow settings
Least delay from a register to a file input at FF      -56.6     Timed with the tree built (``wdata_in``)
Offset                                                 29.7
=====================================================  ========  ==========================================

The figures are those of the plane with spare cells (run spare-plane-2); release
1.3's plane had 24.8 ps, with a branch of 43.5 ps. A file's branch leaves the
register tree at a tap ahead of every clock gate: a net of the tree, or a trunk
buffer 6 um from the root buffer toward the files' centre. The root buffer
stands at the plane's east edge, some 85 um from the farthest files, and the
trunk drives that wire itself; placed at the files' centre, as in release 1.3,
it left the wire to the root buffer, and with the spares' tree five files could
not be clocked early enough. The grade makes the trunk's net a clock net, so
that its wire is estimated on the clock layers like the tree's own, and leaves
``BUFx4f`` out of the file buffers, whose long branches raised the offset. Its
plane plans 28.1 ps and holds every file within 1.8 ps of it (run grade-11).
Each file has a buffer beside its clock pins, and the stage chooses its tap and
its size by the arrival that the file then reads. The flow checks every file on
FF arrivals against the registers' mean, at the clock tree stage, and stops when
one lies outside the planned offset +/- 5 ps. Extracted wires move it a little: the routed
plane of release 1.3 read 30.8 ps at FF (mean over the files), which only adds
hold margin. The offset grows at SS with the same buffers (56.7 ps in that
plane), and
setup into the files is timed there with the offset as built. Read data then launches earlier, which helps the paths out
of the files. The count forward loop runs from register to register and keeps
its timing. All four plane copies share the offset, because they share one
layout. The file's hold, and so the offset, rest on its typical-only model and
are estimates.

The top's register file (the sequence table) stays a sink of the register tree,
at an offset of 0 within the tree's 30 ps, because its inputs took only about
thirty delay cells.

Delay line
~~~~~~~~~~

Each delay-line stage of the spine has its own clock gate, which stops the stage
while the spine holds. Consecutive stages pass the cell with no logic between
them, so the skew between their flops decides the hop's hold. The twelve gates
of the line (the entry register's, the seven stages' and the four output
registers') share one buffer, ``clkbuf_line``, so that two stages part only at
their own gates and subtrees, and the tree builder balances each gate's subtree
to the same target. The line's ends are port registers near the mean arrival, so
no drift from stage to stage is planned. The bound on the skew between
consecutive stages, either way, comes from the stage-to-stage path at FF:

=====================================================  ========
Term                                                   ps
=====================================================  ========
Clock-to-output of the launching flop (falling QN)     39.2
Hold of the next stage's flop (falling D)              -4.5
Hold uncertainty                                       -8.0
Repair hold margin of the top                          -8.0
OCV below the shared buffer (10% of 78 ps at most)     -8.2
Skew left to the hop                                   10.5
=====================================================  ========

The terms are those of the stage-to-stage hop with the least hold slack in the
routed top. The flow holds consecutive stages within 8 ps either way, which
leaves 2.5 ps for flops with a lighter load, whose clock-to-output goes down to
34.8 ps. A hop where that is not enough gets a delay cell, and 29 of the 2,992
hops have one (make clock-report).

The flow checks every bit of every hop against 8 ps at the clock tree stage. The
scan chains are stitched by place, and the same check covers every scan hop that
joins two delay-line flops, so that shift mode keeps the bound too.

Hold repair adds delay cells only at the endpoints under its margin, and pads
none that already meet it.

Power
-----

The plane grid uses M1 rails, M5 straps over the macros and cells, and M6 straps,
which are the plane's supply pins. The top adds M7 straps joined to the planes'
M6 and to the spine's grid. These M7 straps are the block's supply pins, and no
metal of the block lies above M7. Planes route up to M6 and the top up to M7.

Static IR drop is limited to 3% per rail. Because the drops of the two levels
add, the limit is split between them:

==========================  ==========  ==========================================
Level                       IR limit    Macro power assumed
==========================  ==========  ==========================================
Plane                       1.0%        10 x 1.5 mW = 15 mW per plane
Top                         2.0%        4 x 15 mW in the planes, 1 mW in the spine
Block                       3.0%        61 mW in macros
==========================  ==========  ==========================================

The top gets the larger share because its straps carry the current of all four
planes and the spine. The logic's power comes from the activity of the sustained
workload run of the testbench.

M7 straps over the planes
~~~~~~~~~~~~~~~~~~~~~~~~~

A plane's load reaches the top through its M6 pins, at the vias of the plane's
M5 straps, and the cells and register files behind a pin can sit anywhere along
it. You therefore size the M7 pitch over the planes for a pin's whole current at
the worst place between two M7 crossings of its rail, not for where the load
happens to sit today. The inputs are these:

=========================  ==============  ==============================================
Quantity                   Value           Source
=========================  ==============  ==============================================
Plane power                83.28 mW        Plane sign-off run of the clean build at c1f27f0
Plane current per rail     119.0 mA        Plane power at the 0.70 V of the drop analysis
Busiest M6 pin             10.54 mA        Current map of the same run (VSS, VDD 10.53 mA)
M6 pin width               0.288 um        Plane abstract
M6 sheet resistance        0.380 ohm/sq    ASAP7 RC settings of OpenROAD-flow-scripts
V6 cut                     8.2 ohm         Same RC settings
V6 cuts at a crossing      28              The grid's via array of 4 x 7 cuts
M7 strap width             0.544 um        The top's grid
M7 sheet resistance        0.401 ohm/sq    Same RC settings
Top's share of the drop    14.0 mV         2.0% of 0.70 V
=========================  ==============  ==============================================

The ASAP7 technology LEF gives no resistance, so the resistances are those that
the sign-off command applies. The plane power counts each of the ten register files
at its Liberty power plus the 1.5 mW assumed above, 7.7 mW each. The M7 straps
are the block's supply pins along their whole length, so their own resistance
falls to the level above, and their width only sets the number of V6 cuts.

With the current I of the busiest pin at the middle of a span of pitch p, each
crossing takes I/2 through its 28 cuts (R_v = 0.29 ohm) and a quarter pitch of
pin at r = 1.32 ohm/um. The drop is I (r p / 4 + R_v / 2), which stays within
14.0 mV for p up to 3.58 um. The straps over the planes stand at 3.559 um, where
the worst case is 13.9 mV (1.99%). At the pin ends the current has one way out.
The plane's outermost M5 straps stand 0.35 um inside its outer edge, so a
crossing of each rail must lie within 0.78 um of them. Seventy pitches of
3.559 um span the outer pin ends of both columns, so the outer pair of each
column stands on the pin ends, with 0.072 um between its straps. That leaves at
most 0.59 um from an outermost M5 strap to a crossing of its rail. Over the
spine, which hangs no block on the M7 straps, every third pair is kept
(10.677 um), so the notch floor keeps its pin places.

The sign-off command gives each plane copy the power of the plane's own run and
feeds it in at one node of each M6 pin, the one nearest the plane's vertical
centre line. It cannot show the drop of a spread load, so ``make check-ir-spread``
stands in for that part. It solves the M7 straps, the V6 vias and the planes' M6
pins of the routed top, fed at the block pins as the sign-off command feeds them,
with each copy drawing the current map of the plane's own run. It then puts each
pin's whole current at its worst via of the plane's M5 straps, and fails above
2.0%. On the top routed at these pitches from the clean build's netlist it gave:

=======================================  ========  ========
Load on the plane pins                   VDD       VSS
=======================================  ========  ========
Spread as in the plane's own run         0.32%     0.32%
Each pin's current at its worst via      1.97%     1.98%
=======================================  ========  ========

The sign-off command's drop analysis of the same top read 1.51% (VDD) and 1.46%
(VSS), both at the spine's sequence register file, and 1.26% at the plane copies.

The flow stops at the power grid if a plane's M6 pin lacks a via of its net
within one plane pitch, or if its end vias leave the plane's outermost M5 straps
farther from a via than the bounds above allow.

Cell mix and scan
-----------------

SLVT cells stay at or below 32% of the cells at each level, for leakage. The
limit holds at each level separately, so the spine cannot use the planes' share.

Each plane has 4 scan chains and the spine 4, which gives 20 at the top. The
chains are stitched by place after global placement. No chain ends on the first
stage of a synchronizer, because that flop samples an asynchronous input.

Spare cells
-----------

Every level that would be taped out carries spare cells, so that a logic fix
found after tape-out needs new metal masks only. They stand in clusters, each of
which holds what a small fix needs, all RVT:

==========================  ==========================  ==========================================
Cells                       Masters                     Inputs
==========================  ==========================  ==========================================
Two inverters               ``INVx1``, ``INVx2``        Tie-low
Two buffers                 ``BUFx2``, ``BUFx4``        Tie-low
NAND, AND, AND-OR           ``NAND2x1``, ``AND2x2``,    Tie-high
                            ``AO21x1``
NOR, OR, XOR, OR-AND        ``NOR2x1``, ``OR2x2``,      Tie-low
                            ``XOR2x1``, ``OA21x2``
Two flops                   ``DFFHQNx1``                D tie-low, CLK on the clock
One tie-high, one tie-low   ``TIEHIx1``, ``TIELOx1``    Shared by the cluster's inputs
==========================  ==========================  ==========================================

A cluster is 15 cells in two rows 3.1 um long, named ``spare_c<NN>_<role>``.
The outputs are left open. Every cell is placed fixed, and the gates, ties and
tie nets are kept from repair. The flops are left free, so that the tree builder
clocks them from the local register tree at the mean arrival. They are not scan
flops and stay out of the chains, so the scan shift and the chain order do not
change: a fix that uses one must make it scannable or say why not. Each spare
flop is a clock sink, and the power figures count its clock pin and branch.

A flow stage places the clusters after global placement and before scan
stitching, repair and the clock tree. It plans them to reach every placed cell,
every signal port and every macro pin, where repair puts its buffers, within a
planned reach: 19 um from the cluster's nearest edge against the 20 um of the
rule, to leave room for legalization, and closer over the control logic, 17 um
in the plane (register decode, credits and count control) and 15 um in the spine
(configuration unit, the rank unit's control and credits). The control regions
are the middle 60% of the registers that name each unit, grown by 3 um. A greedy
cover chooses the slots, the clusters then move to nearby slots while that
lowers the farthest cell, and where the share's cap asks for fewer, one cluster
at a time is taken out and the others move in. The cells are then spread again
around the fixed clusters by an incremental placement. The plane's is for wire
length. The top's is timing-driven, as its global placement is, and keeps none
of the placer's virtual buffering, which would leave ports that repair buffers
with loads of their own: spread for wire length alone, the top's global route
overflowed west of the sequence macro (4,017 gcell edges) on the plane with
spares.

No cluster stands in a macro halo or the register files' hold bands, over a
hardened block, in the notch, in the channels between stacked plane copies, or
in the plane's room for the link-weight ECO (67 to 86 um by 30 to 46 um, where
the ECO of release 1.3 placed most of its 159 cells beside the count write-back
logic). The ECO adds its own cells there, so the rules hold on the ECO plane too.

The rules, on every level as built and before any fix, are checked by the
floorplan check (``spares:count``, ``spares:reach``):

=====================================  ==============================================
Rule                                   Limit
=====================================  ==============================================
Spares, of the level's other standard  1% to 2% (taps and fillers not counted)
cells
Distance from each standard cell to    20 um or less
the nearest whole cluster
=====================================  ==============================================

The share is judged on the routed layout, which repair, the clock tree and hold
repair take to 1.2 (plane) and 1.31 (top) times the cells placed, by release
1.3's layouts. The plane's macros leave its cells in strips between the banks,
so about 15 clusters reach them all, which is the most that 2% allows at some
11,800 cells. The size against the estimate of about 99,000 cells is read
without the spares, and every cell count is given with and without them.

Link weight change
------------------

A 2-bit weight per link will shift the bytes that a grant adds to that link's
count, from 64 up to 512 bytes, so that a half-rate link fills faster. It will
land as an ECO on the plane master, with outline, pins and macros unmoved, and
sign off at the same targets on both levels. The plane is prepared for it:

- The weights go in spare plane addresses, 0x601 to 0x604 (see the interface,
  Link weights). Local addresses 0x601 to 0x60F are kept free and, like every
  other spare address, read 0 until then. The 12-bit ``cfg_addr`` already
  reaches them, so no pin is added.
- The core is placed at 53%, so the change can place its new cells in the free
  sites beside the logic it changes. No spare cells are placed, because the
  change is not limited to the metal layers.
- Room is left beside the count write-back logic. The weight can select the
  increment from the grant register ahead of the adder, so the forward loop
  keeps its length.

The spine needs no change. It passes plane addresses through unchanged, and its
halve rule already allows 512-byte increments (see Halve margin). Because a
configuration cell waits for every earlier write-back, a weight write reaches
only the cells accepted after it.

The change is made as a block owner makes a late change. The frozen RTL,
testbench and flow stay as they are, so the frozen database can always be
rebuilt. The RTL, model and testbench changes are patches in ``eco/``, applied
to a copy. The ECO stage starts from the routed plane database of the frozen
build: the patched RTL is synthesized, the changed cones are brought into the
database, only new and resized cells are placed with the rest locked, the
changed nets are routed again, and the views are written. The top is then
rebuilt around the new plane views. Each level has its own ECO sign-off
configuration with the same limits and a record of what the frozen database
held.

Speed grade at 1.2 GHz
----------------------

The 1.2 GHz grade is a second implementation of the link-weight design, from
synthesis to GDS, at a functional period of 833.3 ps. Its sources are those of
the ECO build with the plane address error fix (the RTL with ``eco/rtl.patch``
and ``eco/fix_rtl.patch`` applied), so its netlists carry the changes that the
ECO build carries as an ECO and as a metal-only fix. Its levels are
``kanoite_plane_1200`` and ``kanoite_spr_1200``, with the top modules
``kanoite_plane`` and ``kanoite_spr``. The released design and its ECO build
stay as they are. Each build's clock:

======================  =========  ======================  ===================================
Build                   ``func``   Levels                  Sources
======================  =========  ======================  ===================================
Release (frozen)        888.8 ps   ``kanoite_plane``,      RTL
                                   ``kanoite_spr``
ECO build               888.8 ps   ``*_eco``               RTL and ``eco/rtl.patch``
Metal-only fix          888.8 ps   ``kanoite_spr_metal``   RTL, ``eco/rtl.patch`` and
                                                           ``eco/fix_rtl.patch``
1.2 GHz grade           833.3 ps   ``*_1200``              RTL, ``eco/rtl.patch`` and
                                                           ``eco/fix_rtl.patch``
======================  =========  ======================  ===================================

``shift`` stays at 5.0 ns, and the uncertainty (27 ps setup, 8 ps hold) and the
derates are those of the released design. Both levels' constraints take the
functional period from ``KANOITE_PERIOD``, which the grade's sign-off
configurations set as a mode variable and its flow in the environment. Without
it the period is 888.8 ps, so the released builds read the same constraints as
before.

Budgets at 833.3 ps
~~~~~~~~~~~~~~~~~~~

The die's port budgets are delays outside the block, so they keep their values
in ps. The time left inside shrinks by the 55.5 ps that the period loses:

===========================================  ==========  ====================
Port                                         Port delay  Left inside, after
                                             (ps)        the 27 ps (ps)
===========================================  ==========  ====================
``in_valid``, ``in_data``, ``rsp_ready``     355         451.3
``in_ready``, ``rsp_valid``, ``rsp_data``    400         406.3
``link_credit``                              445         361.3
``link_valid``, ``link_sop``, ``link_data``  480         326.3 (276.3 from
                                                         the plane pin)
===========================================  ==========  ====================

The plane's budgets follow the period. The spine keeps 55% of the cycle at the
spine-plane ports, 458.3 ps, and the plane 375.0 ps, or 348.0 ps after the setup
uncertainty. The link pins of the plane get the die budget plus the same 50 ps of
port buffer and wire as before. The reset input is bounded to one functional
cycle, 833.3 ps.

The plane's least input delay on the pins that spine registers drive is the
1.0 ps of Spine-plane ports: the registers, the Liberty bound and the 30 ps of
skew are those of the released build. Release 1.3 read it from the grade's
routed tops instead (34.3 ps, which gave 4 ps). The same check holds each grade
top to 31.0 ps.

Rank stage clock offset
~~~~~~~~~~~~~~~~~~~~~~~

The rank unit's first stage runs from the link counts and the source select to
the stage registers, and it is the longest logic in the spine. At 833.3 ps it
missed setup by 34.4 ps after the clock tree in the grade's first layout, while
the paths out of the stage registers had about 24 ps to spare (the stage's ahead
bit into the credit counters). The stage registers are the 278 registers behind the
rank's stage clock gate, so the grade clocks them late on purpose. The clock tree
stage taps the gate's clock pin from the tree net that brings their mean late
arrival nearest to the registers' mean plus the offset, at SS:

=====================================================  ========  ==========================================
Term                                                   ps        Source
=====================================================  ========  ==========================================
Setup into the stage registers, gate at the mean       -34.4     First grade layout, after the tree, SS
Setup out of the stage registers, gate at the mean     +24.1     Second layout: -34.9 ps with the registers
                                                                 59.0 ps late (stage ahead bit to credits)
Offset that leaves both sides the same                 29.3      Half the difference
Planned offset                                         30.0      Flow settings of the grade's top
Tolerance of the flow's offset check                   10.0      Flow settings of the grade's top
=====================================================  ========  ==========================================

Both sides then start 4 to 6 ps short after the tree, which the repair after the
tree and on global routes closes. The flow checks the offset after the tree's
repair and stops outside 30 +/- 10 ps. In the routed grade top (run grade-9) the
gate's registers read 25.6 ps after the mean at the tree stage, and with
extracted wires the first stage keeps 29.5 ps and the paths out of the stage
registers 54.3 ps.
Hold into the stage registers is repaired at FF like any other path, and flat
timing covers both sides.

Power grid of the grade
~~~~~~~~~~~~~~~~~~~~~~~

The register files' power scales with the clock, so the grade assumes 1.6 mW for
each 128x64 file and 1.067 mW for the 64x64 (1.5 and 1.0 mW times 1200/1125).
The drop keeps its shares, 1.0% in the plane and 2.0% at the top. About 7% more
current would take the released grids to 1.063% and 2.09%, so both are made
stronger on the same layers:

- The plane's M5 straps stand 2.7 um apart in place of 5.4 um, from the same
  origin. The released plane's worst node lay on an M1 rail under a file clock
  buffer, halfway between two M5 straps. The M6 straps, which are the plane's
  supply pins, stay where they are, so the signal pins keep their places between
  them.
- At the top, the M7 pairs over the plane columns stand 3.194 um apart in place
  of 3.559 um, 78 pitches over the 249.13 um that 70 spanned, from the same
  origin, 31 pairs over each column. With the busiest pin's current raised by
  1200/1125 to 11.25 mA, the drop between two crossings stays within 14.0 mV
  for a pitch up to 3.33 um, and 3.194 um gives 13.5 mV (1.93%). The denser M5
  straps of the grade's plane reach to 2.4 um from its spine edge, where the
  released plane's stopped 4.85 um short of it, so the last pair of each column
  must stand at the spine edge: a load past the last crossing leaves its pin one
  way only. Seventy-eight pitches put the last pair of the west column 0.22 um
  inside the planes' spine edge and the first pair of the east column 0.11 um
  inside theirs. At 3.114 um (80 pitches) they stood 2.6 um inside, and the
  worst-via check read 3.15%.
- The pairs over the spine stay at 10.677 um, so the notch-floor pins keep their
  places.

On the grade's routed top ``make check-ir-spread`` reads 1.90% on both rails
with each pin's current at its worst via, and 0.16% with the load spread as in
the plane's own run. The grade's plane reads 0.62% of its 1.0% share at
sign-off (VSS, at a file clock buffer).

Footprint
~~~~~~~~~

The grade drops into the chip floorplan of release 1.2. The top's outline and
notch, every signal pin of both levels, every macro's place and orientation, the
channels, and the routing layers (plane up to M6, top up to M7) are those of
release 1.2. Only the supply straps differ, as above. The plane's utilization
keeps the released bar, 53% placed within two points. Closure swaps threshold
voltage, which keeps a cell's size, before it upsizes, and SLVT cells stay within
32% at each level and on the die. ``make check-footprint`` compares the grade's
placed and routed layouts with the released ones for these items.

Plane address error
~~~~~~~~~~~~~~~~~~~

The grade's spine answers a command to a plane address that holds no register
with the error bit of the response, as every build already does for a spine
address (Kanoite-SPR interface, Plane registers). A plane answers every local
address, with 0 for a spare one, so the planes cannot report it. The spine
decodes the plane map itself from the address that it sent the planes, which
its register ``cfg_addr`` holds from the start of the access to its end, when
the response leaves; the error bit of a broadcast therefore does not wait for or
depend on the planes' read data. A spine address is answered in the cycle that
it starts, so its decode still reads the command's address. The
change is ``eco/fix_rtl.patch`` in the spine's configuration unit, applied after
the link-weight patches, so the grade's sources are the RTL with
``eco/rtl.patch`` and ``eco/fix_rtl.patch``. The frozen build, whose plane map
has no weights, and the ECO build keep their sources and answer a spare plane
address without the error bit, as before.

The map is that of the plane's decode in the link-weight change. Where a is the
local address (bits 11 to 0), these ranges hold registers:

=======================================  =========================  ====================================
Range                                    Registers                  Decode at 256 destinations
=======================================  =========================  ====================================
0 to ``DEST_ENTRIES``-1                  Reach bits                 a[11:8] = 0
0x600 to 0x604                           Overflow and four weights  a[11:3] = 0x0C0 and a[2:0] at most 4
0x610 to 0x613                           Credit counters            a[11:2] = 0x184
0x620 to 0x623                           Queue fills                a[11:2] = 0x188
0x800 to 0x800 + 4 x ``DEST_ENTRIES``-1  Counts                     a[11] = 1 and a[10] = 0
=======================================  =========================  ====================================

The first and last ranges are compares with ``DEST_ENTRIES``, as in the plane's
own decode, so the map holds for every value from 128 to 384. The last range
needs a[10:2] below ``DEST_ENTRIES``, and 4 x 384 - 1 still fits in the 11 bits
below a[11]. Note that a plane register added later must be added to the spine's
map as well, or its commands will be answered with the error bit.

The three middle ranges share a[11:6] = 011000 and a[3] = 0, which takes six
two-input gates. Their low bits (a[5:4] = 00 with a[2:0] at most 4, or a[2] = 0
with a[5:4] = 01 or 10) take seven, and one gate joins the two parts. At 256
destinations the reach bits take three gates and the counts one, two gates join
the three terms, and the error bit becomes a select between the spine's and the
plane's decode, two gates more than the AND that it replaces. That gives 22
two-input gates and no register. At 128 or 384 destinations each of the two
compares takes one gate more.

The decode starts at the ``cfg_addr`` register, not behind the command's beat
select, so it runs beside the response's path and joins it at the select, one
gate, which is the only gate that the fix adds to the path from the beat select
to the response register and its ring. The decode's longest branch, from a[1:0]
through the low bits of the middle ranges and the two joins, is eight gate
levels deep. At some 25 ps a level at SS that is about 200 ps from a register
output, and the grade's sign-off timing covers the path as it covers every
other. A first form that decoded the command's address put the whole decode on
the response's path, and the metal-only fix below missed setup by 170.6 ps that
way (run metal-2).

Metal-only fix
~~~~~~~~~~~~~~

The ECO build's top, the database that would be taped out, takes the same fix
on its spare cells and upper wires stay as they are: no cell is added, removed,
moved or resized, the fill and every base layer stay, and wires and vias change
on M1 to M4 and V1 to V3 alone. Its level is ``kanoite_spr_metal``, with the
ECO plane unchanged in every copy.

The fix reads the plane address at the inverted outputs of the ``cfg_addr``
register, and the response where the configuration unit's ring of seven
responses takes it, inverted: the error bit (bit 51 of a packed response) and
the address bit 15 (bit 47), which tells a plane address from a spine one.
Every ring entry takes the error bit from one net, driven by an inverter whose
input also feeds the output register's bypass. The fix's last gates take over
both nets' loads, and the inverter moves onto a net of its own, which the fix
reads:

.. code-block:: text

   true  = error | b15 & ~plane_hit(a11..a0)            (bypass)
   fixed = error_inverted & (~b15 | plane_hit(a11..a0))  (ring)

where b15 is the response's address bit 15 inverted and a the ``cfg_addr``
register. With p its inverted outputs, plane_hit is
p10 (~p11 | p9 p8) | ~p10 ~p9 p11 p8 p7 p6 p3 (p2 (p5 | p4) | p5 p4 p1 p0),
which ``eco/metal_fix.txt`` builds from 20 gates. The response's path gains
only the last gate of each polarity: an AND-OR for the bypass and an AND for
the ring. A gate takes a spare of its own function, or one that serves it
with an input tied by its cluster's tie cells: an AND-OR or an OR-AND with one
input tied serves as an AND or an OR, and a NAND, NOR or XOR as an inverter.
Each gate takes the free cell nearest the places of its inputs, and a cell that
a later gate can take alone is left to it. The stage times each assignment that
it tries on placement wires and keeps the best.

Only the nets whose pins change are routed again: the fix's own nets, the two
error nets and the net that the moved inverter now drives, the register outputs
and the address net that gain a load, and the tie nets of the clusters used. They keep to M2 to M4, and every
other net is held where it lies while they are routed, since the router would
otherwise move a neighbour's wires, on any layer, to make way. The stage stops
if a cell moved or changed, if a rerouted net reaches M5 or if a routing
violation is left. Sign-off compares the result with the ECO top
(``[frozen]``: ports, pins, pin order, outline, clock tree, placement and base
layers, with M5 to M7 and V4 to V6 held) and allows no cell to be added,
removed, resized or moved.
