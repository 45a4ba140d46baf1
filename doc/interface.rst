Kanoite-SPR interface
=====================

Kanoite-SPR takes one 64-byte cell per cycle from the traffic manager, stamps it
with a 16-bit sequence number for its destination and writes it into the queue of
the reachable fabric link that has carried the fewest bytes toward that
destination. This document gives what you see at the ports and registers of both
levels, cycle by cycle where it matters, so that you can verify the design from it.
The reasons behind the numbers are in the specification.

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``. A
transfer on a valid/ready pair happens at an edge where both are 1.

Parameters
----------

================  =======  ===================================================
Name              Value    Meaning
================  =======  ===================================================
``DEST_ENTRIES``  256      Destinations 0 to ``DEST_ENTRIES``-1 carry data
``CONFIG_DEST``   1023     Destination of configuration cells
``QUEUE_ROWS``    32       Cells in one link queue
``CREDIT_MAX``    63       Largest value of a link credit counter
``HOLD_LIMIT``    1024     Reset value of the hold limit register
``CELL_BYTES``    64       Bytes added to a count for one cell at weight 0
================  =======  ===================================================

``DEST_ENTRIES`` is set by the define ``KANOITE_DEST_ENTRIES`` at synthesis
(128 to 384). The destination field of a lookup is ``DEST_BITS`` =
clog2(``DEST_ENTRIES``) wide.

Top-level ports (``kanoite_spr``)
---------------------------------

=======================  =====  ===  ===========================================
Port                     Width  Dir  Function
=======================  =====  ===  ===========================================
``clk``                  1      in   Clock, 1.125 GHz in functional mode (1.2 GHz grade: 1.2 GHz)
``rst_n``                1      in   Reset, asserted low, asynchronous
``in_valid``             1      in   Ingress cell valid
``in_data``              512    in   Ingress cell, beat b in bits 64b+63 to 64b
``in_ready``             1      out  Ingress ready, from a register
``rsp_valid``            1      out  Configuration response valid
``rsp_data``             64     out  Configuration response word
``rsp_ready``            1      in   Configuration response ready
``link_valid``           16     out  Link beat valid
``link_sop``             16     out  First beat of a cell
``link_data``            1024   out  Link L uses bits 64L+63 to 64L
``link_credit``          16     in   One pulse returns one cell of credit
``scan_en``              1      in   Scan shift enable
``scan_in``              20     in   Scan chain inputs
``scan_out``             20     out  Scan chain outputs
=======================  =====  ===  ===========================================

Links 0 to 7 leave on the west edge and 8 to 15 on the east edge. Plane p owns
links 4p to 4p+3. Scan chains 0 to 15 run through the planes (chains 4p to 4p+3
in plane p) and chains 16 to 19 through the spine. ``scan_en`` is 0 in functional
mode, and the scan ports have no function in the RTL (``scan_out`` is 0).

Cell format
-----------

A cell is eight 64-bit beats, beat 0 in ``in_data[63:0]``. Beat 0 is the header:

=============  ==================================================================
Bits           Field
=============  ==================================================================
9 to 0         Destination
31 to 16       Sequence number, written by the design (the value sent in is lost)
47 to 32       Tag of a configuration cell, returned in its responses
other bits     Carried unchanged
=============  ==================================================================

Every other bit of every beat is carried to the link unchanged.

Destinations
------------

==========================================  ==============================================
Destination                                 Outcome
==========================================  ==============================================
0 to ``DEST_ENTRIES``-1                     Data cell, sprayed to one link of plane 0 to 3
1023                                        Configuration cell, see Configuration
``DEST_ENTRIES`` to 1022                    Dropped at ingress, counted in ``drop_range``
==========================================  ==============================================

A data cell receives the next sequence number of its destination at lookup
(numbers start at 0 after reset and wrap from 65535 to 0). A data cell that is
later dropped for reach or for the hold limit has used its number, so the
receiver sees a gap. A cell dropped at ingress uses no number.

Reset
-----

``rst_n`` is asynchronous at the pin and asserted low. It must stay low for at
least 8 rising edges of ``clk``. Reset clears every control register and every
output of both levels and then walks the count and sequence macros to zero. Wide
data registers (cells in flight) are not cleared, and nothing reads them before a
cell is written into them.

Number the rising edges of ``clk`` from the edge at which the first stage of the
reset synchronizer first samples ``rst_n`` high (edge 1). Because ``rst_n`` is
asynchronous, edge 1 is the first or the second rising edge after ``rst_n``
rises.

==========  ====================================================================
Edge        Event
==========  ====================================================================
1           First synchronizer stage samples 1
2           Second stage samples 1, the synchronized reset ends
3           Spine reset register and the planes' reset outputs end reset
4           Plane reset register ends reset. First normal edge of the spine
5           First normal edge of the planes
4 to 131    Spine walks the sequence macro (rows 0 to 63 at edges 4 to 67)
5 to 132    Planes walk both count macros (row r written at edge 5+r)
134         ``in_ready`` rises (it is 1 from this edge on, unless the design holds)
==========  ====================================================================

The first cell can therefore be accepted at edge 135. While ``rst_n`` is low,
``in_ready`` is 0, asynchronously. ``rsp_valid`` is 0 from the second rising edge
after ``rst_n`` falls, and ``link_valid``, ``link_sop`` and ``que_free`` from the
third, until the walk ends. ``link_data`` is 0 on every link over the same
edges, whatever ``link_valid`` shows. A reset
aborts a cell in progress on a link; the link partner is reset with the design.

Link credits after reset
~~~~~~~~~~~~~~~~~~~~~~~~

A ``link_credit`` pulse is sampled by a register of the plane and counted one
cycle later. A pulse sampled at edge 5 or later is counted. Because edge 1 can
fall one cycle late, count the edges from the rise of ``rst_n`` (the first rising
edge after the rise is edge n = 1): a pulse sampled at edge n = 6 or later is
always counted, and a pulse sampled at n = 4 or earlier never is. The receiver
must send no pulse that is sampled before n = 6. Every pulse from n = 6 on counts.

Ingress
-------

``in_ready`` comes from a register. Behind it a two-cell skid buffer takes the
cells that arrive while a hold reaches the pin. Cells are processed in the order
accepted, and no accepted cell is lost or duplicated. The design takes
``in_data`` only at a transfer, so a cell that has not been transferred may be
withdrawn or changed.

``in_ready`` falls when the spine holds at rank stage 2, while a configuration
cell waits or runs, while the response FIFO is full and during the reset walk.
It may fall one or two cycles after the cause, and the skid takes those cells.
Once the reset walk has ended, ``in_ready`` is 1 after edge t+1 when edge t was
no hold edge and, after edge t, the skid is empty, no configuration cell is in
the ingress register and the response FIFO has room. It can therefore rise for
a single edge between two held cells.

A cell dropped at ingress takes the ingress register for one edge, during a
hold too, and issues no lookup.

Pipeline timing
---------------

Edges count from the edge E that accepts a cell with the skid empty. Without a
hold, every data cell follows this timing exactly:

=====  ======  ==========================================================================
Edge   Level   Action
=====  ======  ==========================================================================
E      spine   Ingress register loaded
E+1    spine   Lookup issued: ``lkp_valid`` 1 for one cycle. Sequence macro read
E+2    plane   Lookup registered
E+3    plane   Count macro samples the row address
E+4    plane   Row formed (macro data or forward) and registered on ``lkp_counts``,
               copy pushed into the pending-row FIFO
E+5    spine   Rows of the four planes and the reach bits registered
E+6    spine   Rank stage 1 registered
E+7    spine   Rank stage 2: link selected, queue credit taken
E+8    spine   Grant and stamped cell registered on ``gnt_*`` and ``cel_data``
E+9    plane   Grant registered, head of the pending-row FIFO read, new row formed
E+10   plane   Cell written to the link queue, new row written to the count macro,
               head removed from the FIFO
=====  ======  ==========================================================================

A link reads a cell's eight beats at its own bank slots (see Links), so the first
beat of an uncontended cell is on the link output from edge E+12+w, with w from 0
to 7 the wait for the slot. Ingress to link buffer is 10 cycles, within the bound
of 11.

While the spine holds, the stages from the lookup issue to rank stage 1 stop
together. The ingress register stops only while it holds a data or
configuration cell: an empty one takes the next cell at a hold edge too, and
that cell issues at the first edge without a hold. Lookups already issued
complete in the planes and their rows wait in a skid in the spine, so a held
cell and the cells behind it keep the rows formed at their lookups. A stage from
the lookup issue to rank stage 1 that is empty when a hold starts stays empty
until the hold ends, so the gaps between issued cells are kept: a cell is
decided at rank stage 2 six edges after its issue edge, plus every edge on which
the spine held between its issue edge and its arrival at rank stage 2. Stages
from rank stage 2 on never stop.

Counts
------

Each plane keeps a 16-bit byte count for each of its four links and each
destination. A grant writes the row of its destination in every plane:

.. code-block:: text

   new[l] = (gnt_halve ? old[l] >> 1 : old[l]) + (gnt_hit && gnt_link == l ? 64 : 0)

A grant with neither ``gnt_hit`` nor ``gnt_halve`` writes nothing. The row that a
lookup reads includes every write-back that takes effect at or before its edge
E+4, so the read-modify-write is exact. The count macro is never relied upon for
a read and a write of one row at one edge; the forward supplies the value.

A cell X is *in flight ahead* of a later cell Y when X's write-back takes effect
after Y's row is formed, that is when X's grant leaves the spine at or after
Y's issue edge + 2. Without a hold that is every cell issued within the five
cycles before Y.

Link selection
--------------

Rank stage 2 sees the 16 counts of the cell's row, the 16 reach bits, the links
taken by the same-destination cells in flight ahead of the cell, and the live
queue credits. It decides as follows.

1. ``reach`` = reach bits of the destination. If ``reach`` is 0, the cell is
   dropped and counted in ``drop_reach``.
2. ``eligible`` = ``reach`` and the links whose queue has a free row. If
   ``eligible`` is 0, the cell holds and reads the credits again next cycle. A
   cell that finds ``eligible`` 0 when it has already held for the hold limit
   cycles is dropped instead, and counted in ``drop_hold``.
3. The rank count of link l is the row's count of l plus 64 for each
   same-destination cell in flight ahead of the cell that took l. It is an
   unsigned 17-bit sum and never wraps.
4. The cell takes the eligible link with the lowest rank count. Ties go to the
   lower link number.
5. ``gnt_halve`` is 1 when bit 15 of the chosen link's count in the row (not its
   rank count) is 1 and no same-destination cell in flight ahead of the cell
   carries a halve. A dropped cell sends ``gnt_halve`` 0.

A taken link consumes one free row at once, so the next cell sees it. A queue
row is returned when its cell's last beat has left the bank. With ``link_sop`` 1
after edge S, the row of that cell can be taken at rank stage 2 from edge S+9.

The rank count adds exactly 64 bytes for a cell in flight ahead, whatever that
cell adds to the count when it writes back. The following cases follow from the
rule and the definition of in flight ahead, and are stated so that you need not
derive them:

- A dropped cell takes no link and adds nothing to any rank count. A cell in
  flight ahead with a halve adds its 64 bytes to the rank count all the same,
  and the counts that are ranked are the row's, which lack that halve.
- A hold at rank stage 2 does not change the rank counts of the held cell or of
  the cells behind it. Their rows were formed at their lookups, and the cells in
  flight ahead of each are fixed at its issue edge + 1. The link and halve of the cell
  directly ahead of the held cell are kept while it holds. The held cell reads
  only the credits again.
- Cells to other destinations, interleaved with the cell's own destination,
  neither add to its rank counts nor end the in-flight state of its cells.
- A configuration cell starts only when every earlier cell has written back,
  and the reset clears every count, so neither leaves a cell in flight ahead of
  a later one.

Examples:

- Destination 7 reaches links A and B with equal counts, and six cells arrive
  back to back. They take A, B, A, B, A, B: cell 2 sees A at 64 more than B and
  takes B, cell 3 sees both at 64 more and takes A.
- Link A is 4,096 bytes below link B, and cells to the destination arrive
  while A's queue has a free row. Every cell takes A until A's rank count
  reaches B's (64 cells), and from then on the cells alternate, so the counts
  of A and B end within 64 bytes of each other. A link sends one cell every
  eight cycles, so a stream of one cell per cycle fills A's queue (32 rows)
  after about 35 cells, and the cells then go to B while A has no free row.

Links
-----

Link L reads bank (t + 2L) mod 8 in cycle t, where t counts cycles from the
planes' first normal edge. A link starts a cell only at the slot of bank 0, when
its queue holds a cell and its credit counter is above 0, and then sends all
eight beats on consecutive cycles with ``link_sop`` on beat 0. Consequences you
can check at the pins:

- cells on one link start a multiple of 8 cycles apart;
- (start cycle + 2L) mod 8 is the same for every link of every plane: with the
  edges numbered as in the Reset table, ``link_sop`` of link L is 1 after edges e
  with (e + 2L) mod 8 = 7;
- a link starts no more cells than credits it has received.

Credit counters reset to 0 and count ``link_credit`` pulses. A pulse sampled at
edge n can start a cell whose ``link_sop`` is 1 after edge n+3. A pulse that would
take a counter above 63 is dropped and counted in the plane's
``credit_overflow``. A drop at the edge that clears the counter by a register
write is counted after the clear.

Configuration
-------------

A configuration cell carries up to seven commands in beats 1 to 7. A command is
present when its bit 63 is 1; commands run in beat order.

==========  ===============================================================
Bits        Command field
==========  ===============================================================
63          Present
62          Write (1) or read (0)
47 to 32    Address
15 to 0     Write data
==========  ===============================================================

Other bits of a command, the write data of a read, every bit of a beat whose
bit 63 is 0 and every header bit of a configuration cell but the destination and
tag are ignored.

=========  ===============================================================
Bits       Address field
=========  ===============================================================
15         Spine register (1) or plane register (0)
14         All planes (plane registers only)
13 to 12   Plane
11 to 0    Local address, passed to the plane unchanged
=========  ===============================================================

With bit 14 set, bits 13 to 12 are ignored. The response returns the address as
sent.

Each present command gives one response word on ``rsp_data``:

==========  ===============================================================
Bits        Response field
==========  ===============================================================
63          1
62          Write
61          Error: the address holds no register (see Spine registers and Plane
            registers)
50 to 48    Beat of the command (1 to 7)
47 to 32    Address
31 to 16    Tag of the configuration cell
15 to 0     Read data (0 for a write). A read of all planes returns the OR
other bits  0
==========  ===============================================================

``rsp_valid`` stays 1 and ``rsp_data`` unchanged until the word is transferred.

The configuration cell waits at the ingress register until every earlier data
cell has written back its count or been dropped. A drop counter that it reads
counts every earlier cell and no later one. Its commands then run in order, and
ingress takes the next cell only after the last response is in the response FIFO
(eight words). Every earlier cell therefore sees the old state and every later
cell the new one. A full response FIFO stops the commands until ``rsp_ready``
frees a word.

With the response FIFO free, a beat takes one edge when it holds no command or a
spine command, seven edges for a command to a count register (0x800 + 4d + l)
and five for any other plane command. A configuration cell ends at most 8 edges a
beat after the later of its entry into the ingress register and the last
write-back or drop of an earlier data cell, not counting edges on which a full
response FIFO stops its commands, and the next cell enters the ingress register
at the edge after the cell ends.

Spine registers
~~~~~~~~~~~~~~~

=========  =======  ================  ==================================================
Address    Access   Reset             Contents
=========  =======  ================  ==================================================
0x000      R        0x4B53            Identification
0x001      RW       1024              Hold limit in cycles
0x002      R, W0    0                 ``drop_range``: cells dropped at ingress
0x003      R, W0    0                 ``drop_reach``: cells dropped with no reachable link
0x004      R, W0    0                 ``drop_hold``: cells dropped at the hold limit
0x005      R        ``DEST_ENTRIES``  Destinations
=========  =======  ================  ==================================================

Counters saturate at 0xFFFF. A write of any value clears a counter (W0). A spine
address whose bits 14 to 0 are not 0x000 to 0x005 holds no register: it reads 0,
a write to it changes nothing, and its response has the error bit set. This holds
in every build. In the 1.2 GHz grade and the metal-fixed ECO build the spine also
sets the error bit for a plane address that holds no register (see Plane
registers).

Plane registers
~~~~~~~~~~~~~~~

===========================  =======  ======  ===========================================
Local address                Access   Reset   Contents
===========================  =======  ======  ===========================================
0x000 + d                    RW       0xF     Reach bits of destination d (bit l: link 4p+l)
0x600                        R, W0    0       ``credit_overflow``: credit pulses dropped
0x610 + l                    R        0       Credit counter of link l
0x620 + l                    R        0       Cells in the queue of link l
0x800 + 4d + l               RW       0       Count of destination d on link l
other                        R        0       Spare: reads 0, writes are ignored
===========================  =======  ======  ===========================================

Only bits that a register holds are written; the rest read 0. A write to a
read-only register is ignored and answered without error. ``credit_overflow``
saturates at 0xFFFF. A cell counts in 0x620 + l from its bank write until its
last beat has left the bank. A read of 0x600, 0x610 + l or 0x620 + l during
traffic returns the value at one edge between the command's start and its
response; which edge is free.

A spare address reads 0, and a write to it changes nothing, in every build. The
error bit of its response depends on the build:

==================================  ==========================================================
Build                               Error bit for a spare plane address
==================================  ==========================================================
Frozen build                        0
ECO build                           0
ECO build with the metal-only fix   1, for a command to one plane and for a broadcast
(``kanoite_spr_metal``)
1.2 GHz grade                       1, for a command to one plane and for a broadcast
==================================  ==========================================================

In the builds that set it, a local address (bits 11 to 0) holds a register when it
lies in one of these ranges, which include the link weights (see Link weights):

- 0x000 to ``DEST_ENTRIES``-1, the reach bits
- 0x600 to 0x604, ``credit_overflow`` and the four weights
- 0x610 to 0x613 and 0x620 to 0x623, the credit counters and queue fills
- 0x800 to 0x800 + 4 x ``DEST_ENTRIES`` - 1, the counts

Every other local address is spare. The spine decodes the local address itself,
so the error bit does not depend on the planes' read data. A command to a spare
address still goes to the planes that it names and takes as long as any plane
command.

The hold limit is 16 bits wide. With a limit of 0, a cell that finds no eligible
link is dropped at once. Each cycle in which ``link_credit`` is 1 returns one
credit, so a level held for k cycles returns k credits. A count is 16 bits and
wraps at 65,536, which the halve margin of the specification keeps out of reach.

Link weights
~~~~~~~~~~~~

The link weights exist in the ECO build (the link-weight change), which the
metal-only fix and the 1.2 GHz grade build on. In the frozen build their
addresses are spare. Each plane holds a 2-bit weight for
each of its four links:

===========================  =======  ======  ===========================================
Local address                Access   Reset   Contents
===========================  =======  ======  ===========================================
0x601 + l                    RW       0       Weight of link l in bits 1 to 0
0x605 to 0x60F               R        0       Spare, as above (error bit in the 1.2 GHz grade)
===========================  =======  ======  ===========================================

A grant to link l adds ``64 << weight[l]`` bytes to its count (64, 128, 256 or
512), so in the ECO build the write-back of Counts reads

.. code-block:: text

   new[l] = (gnt_halve ? old[l] >> 1 : old[l]) + (gnt_hit && gnt_link == l ? 64 << weight[l] : 0)

These rules complete the change:

- A cell's write-back uses the weights written by every configuration cell
  accepted before it and by none accepted after it. A configuration cell runs
  only when every earlier cell has written back, and the next cell enters only
  after its last response, so a weight write never meets a cell in flight, and
  the edge at which the plane reads the weight cannot be seen at the pins.
- The spine does not know the weights. Its rank count adds 64 bytes for each
  cell in flight ahead whatever the weight, so during a burst it undercounts a
  link of weight w by (64 << w) - 64 bytes for each such cell that took the
  link. Same-destination cells in flight together can then take a weighted
  link ahead of a less loaded one. At most five cells are in flight ahead,
  because a hold stops issue as well (see Pipeline timing), so the undercount
  is at most 2,240 bytes, with five cells ahead at weight 3. The halve margin
  of the specification allows for eight, which would give 3,584 bytes.
  The counts themselves are exact, so the error ends as those cells write
  back, and the long-run share of each link follows its weight (see Shares of
  a stream below). This is accepted, because the change lands on the plane
  alone. The halve rule covers the largest increment (see the specification,
  Halve margin).
- The examples of Link selection, and every figure of 64 bytes for a grant,
  assume every weight at 0.
- With every weight at 0 the ECO build behaves exactly as the frozen build.
- The weights are written and read like every plane register, by plane or by
  broadcast (a broadcast read returns the OR of the four planes). Bits 15 to 2
  of a write are ignored and read 0.
- The weights return to 0 at every reset, with the rest of the plane. No
  configuration cell is accepted before the reset walk ends, so the first
  access after a reset finds every weight at 0.

Shares of a stream. Take a stream of cells to one destination that its links
drain, so that no queue of its reach fills and every cell takes the reachable
link of the lowest rank count. A link of weight w then carries 2^-w / S of the
cells, where S is the sum of 2^-w over the reach, so that every link of the
reach reaches the same count. A link sends at most one cell in 8 cycles, so a
stream of one cell every s cycles is drained when

.. code-block:: text

   8 x 2^-wmin <= s x S

with wmin the least weight of the reach. Sixteen links with four of each weight
(S = 7.5) drain one cell every 2 cycles but not one a cycle, which needs S of at
least 8 with a link at weight 0, for example eight links at weight 0. Two links
of different weights need at least 6 cycles between cells. Where the links
cannot drain the stream, their queues fill and a gap between their counts can
stay, as in the second example of Link selection.

How far the shares can stray follows from the undercount. For a cell of the
stream, let T(l) be the count of link l with the increments of every earlier
cell of the stream, in flight or not, and n(l) the number of its cells in
flight ahead that took l. The cell ranks l at T(l) - U(l), with the undercount
U(l) = n(l) x ((64 << w(l)) - 64), and takes a link c of the least rank count.
So T(c) is at most U(c) above the least count of the reach, and a cell never
takes a link further above the least than its own undercount. The grant then
adds 64 << w(c). With at most k cells in flight ahead, and counts that start
within B of each other, no count rises more than

.. code-block:: text

   B = max over the reach of ((k + 1) x (64 << w) - 64 x k) bytes

above the least. Counted in cells, the number of cells of link l times 2^w(l)
differs between two links of the reach by at most B / 64, which is the
tolerance of the shares. Without a hold, k is the number of cells of the
stream issued in the five cycles before a cell, so one cell every s cycles gives
k = 5 / s, rounded down:

==================  ==  ============================================
Stream              k   Tolerance for the largest weight 0, 1, 2, 3
==================  ==  ============================================
One cell a cycle    5   1, 7, 19, 43
One in 2 cycles     2   1, 4, 10, 22
One in 3 to 5       1   1, 3, 7, 15
One in 6 or more    0   1, 2, 4, 8
==================  ==  ============================================

Plane partition ports (``kanoite_plane``)
-----------------------------------------

Every plane port is registered inside the plane, and the spine side of each is
registered in the spine.

====================  =========  ===  =====================================================
Port                  Width      Dir  Function
====================  =========  ===  =====================================================
``clk``               1          in   Clock
``rst_n``             1          in   Synchronous reset from the spine, asserted low
``scan_en``           1          in   Scan shift enable
``scan_in``           4          in   Scan chain inputs
``scan_out``          4          out  Scan chain outputs
``lkp_valid``         1          in   Count lookup for one cell
``lkp_dest``          DEST_BITS  in   Destination of the lookup
``lkp_counts``        64         out  Row read for the lookup, after forwarding, link l in
                                      bits 16l+15 to 16l, three cycles after ``lkp_valid``
``lkp_reach``         4          out  Reach bits of the destination, with ``lkp_counts``
``gnt_valid``         1          in   One grant for every lookup, in lookup order
``gnt_hit``           1          in   The cell goes to this plane
``gnt_link``          2          in   Link within the plane
``gnt_halve``         1          in   Halve the row
``cel_data``          512        in   Stamped cell, with ``gnt_hit``
``que_free``          4          out  A pulse for each cell that leaves a link queue
``cfg_valid``         1          in   Register access, one cycle
``cfg_write``         1          in   Write (1) or read (0)
``cfg_addr``          12         in   Local address
``cfg_wdata``         16         in   Write data
``cfg_ack``           1          out  Access done, one cycle
``cfg_rdata``         16         out  Read data, with ``cfg_ack``
``link_valid``        4          out  Link beat valid
``link_sop``          4          out  First beat of a cell
``link_data``         256        out  Link l uses bits 64l+63 to 64l
``link_credit``       4          in   Credit pulses
====================  =========  ===  =====================================================

A register access is sent only when no lookup or grant is in flight, never
sampled before edge 133 of the Reset table, when the walk has ended, and the next one
only after ``cfg_ack``.
