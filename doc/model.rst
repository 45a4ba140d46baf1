Kanoite-SPR protocol models
===========================

Two parts of Kanoite-SPR are message protocols whose faults show only in rare
interleavings: the count pipeline of a plane, which reads a count row at lookup
and writes it back six cycles or more later, and the credits of the link queues
and the links. Each has a Murphi model, checked exhaustively with Rumur at a
reduced size. The models follow the Kanoite-SPR interface (Reset, Pipeline
timing, Counts, Link selection and Links) edge by edge.

Running the models
------------------

Run ``make model`` from the repository root. It calls ``model/murphi/run.sh``,
which generates each verifier with ``rumur --threads 4``, compiles it with
``cc -O2 -mcx16`` and runs it under a limit of 300 s. Every output goes to
``build/count/murphi/``, one ``.log`` for each run. You need the Debian package
``rumur`` and a C compiler.

The script prints a line for each step and a ``PASS`` or ``FAIL`` line for each
run, then ``model: N passed, N failed``. It exits non-zero when any run fails,
including a generation or compile error and a time-out. ``MODEL_BUILD_DIR``
moves the outputs, ``MODEL_THREADS`` sets the threads and ``MODEL_TIME_LIMIT``
changes the limit.

Each configuration is a copy of a model with some constants replaced. A run
marked "must fail" has a fault put in and passes only when the verifier stops
with the expected message, so you can see that each check can fail.

Count pipeline model
--------------------

``model/murphi/count_pipeline.m`` steps one clock edge per rule. It holds the
count path of one plane and the spine's rank stages, and the spine ranks each
cell's links by rank count as Link selection states. At each edge the
environment chooses whether a lookup is issued and to which destination, and
what the cell at rank stage 2 finds:

- no eligible link, so the cell holds;
- a set of eligible links of the modeled plane, among which the spine picks;
- a drop, or a link of another plane that wins the rank;
- a link of another plane whose count has bit 15 set, so the grant carries a
  halve.

The counts of the other planes are not held, so their links may win at any
time. A drop for reach or at the hold limit leaves the counts as a grant to
another plane without a halve does, and one choice stands for both. Because a
held cell may be dropped at any cycle, every hold limit is covered.

The model holds every register between lookup and write-back:

=============================  ==========  ==========================================
Register or table              Edge        Contents
=============================  ==========  ==========================================
Issue register (spine)         E+1         Lookup sent to the plane. The cell's
                                           in-flight entry is opened with its
                                           destination
Lookup register                E+2         Destination, addresses the macro. The
                                           spine records the same-destination
                                           cells in flight ahead
Macro output                   E+3         Row, or poison when a write to the same
                                           row takes effect at this edge
Row register and FIFO push     E+4         Row with the two-level forward
Row register (spine)           E+5         Row copy, held during a hold. Rows of
                                           lookups already issued wait in a
                                           four-entry skid
Rank stage 1                   E+6         Rank counts without the cell directly
                                           ahead, each pair compared three ways,
                                           and any halve of the older cells
Rank stage 2                   E+7         Term of the cell directly ahead, link
                                           and halve. The cell's entry takes its
                                           link and halve
Grant registers                E+8, E+9    Spine output, then the plane's
Write-back and FIFO pop        E+10        New row into the macro, into every FIFO
                                           entry of that row and into the saved
                                           write
In-flight table (spine)        E+1 on      16 entries by issue order, each with
                                           destination, link and halve
=============================  ==========  ==========================================

A cell records at E+2 how many grants have left the spine, and every older cell
whose grant leaves later is in flight ahead of it. Of those, it keeps the ones
of its own destination, which it reads from the table. Rank stage 1 adds one
step to a link's rank count for each of them that took the link, except the
cell directly ahead. Rank stage 2 reads the entry of the cell directly ahead in
every cycle, held or not, and picks one of the three compares of each pair from
the link that cell took. A halve is sent when the row's count of the chosen link
has the top bit set and no cell counted at either stage carries a halve.

An entry stays open after its write-back until every cell whose row was formed
before that write-back has left rank stage 2, as the Kanoite-SPR specification
(Counts and link choice) states, and is closed at the end of that edge.

These checks are made at every edge:

==============  ===============================================================
Check           Property
==============  ===============================================================
Ownership       The FIFO head at write-back equals the golden row, which
                applies every grant's halve and increment in grant order. Each
                count is therefore its start value plus one step for each cell
                granted the link, with the halvings applied
Data            Every FIFO entry equals the golden row of its destination, and
                the macro holds the golden rows
Spine copy      The row the spine ranked, with the write-backs of exactly the
                cells in flight ahead applied, equals the row written back. The
                plane's view of the window equals the interface rule, and at
                most five cells are in flight ahead
Rank count      In every cycle at rank stage 2, each rank count equals the
                row's count plus one step for each same-destination cell in
                flight ahead that took the link. The reference is built from
                the decisions as they are made, not from the table
Count ahead     Where no cell counted carries a halve, the rank counts equal
                the row at the cell's write-back, that is the counts once the
                cells in flight ahead have written back
Selection       The cell takes the eligible link of lowest rank count, ties to
                the lower link
Halve           A halve on a link of the plane lands only on a row whose count
                of that link still has the top bit set, so a row is halved once
                for each crossing. The halve that rank stage 2 sees in flight
                ahead is the one the cells counted carry
Table           Every entry that rank stage 1 or 2 reads is open, belongs to
                its cell and holds its decision, in held cycles too. No issue
                reuses an open entry
Poison          No row formed from a macro read that met a write is used
Order           Grants leave in lookup order, and each pop is the cell pushed
Capacity        The FIFO (six entries) and the spine skid (four) never overflow,
                no count passes 15 and no rank count passes 31
Progress        Every edge that issues nothing and finds the credits back moves
                the pipeline on, so a held cell leaves once a credit returns
                and the pipeline drains
==============  ===============================================================

The bound of five cells in flight ahead holds with and without a hold. It is
tighter than the eight that the Kanoite-SPR specification, Halve margin, allows
for, so that margin holds.

Counts are scaled. A count runs from 0 to 15, one step stands for 64 bytes and
bit 3 stands for bit 15, so the margin above the halve point is eight steps. A
rank count is one bit wider than a count, 0 to 31. Every count starts at 7 after
the walk, so the first hits cross the top bit. Two links are the fewest at which
cells in flight together contend for a link, and the runs use two destinations
with five cells and one destination with seven.

The count model leaves out the counts of the other planes, the hold limit as a
number, the reset walk, the register access, the link weights, sequence numbers
and the cell data. The table never wraps in the passing runs, because they issue
at most seven cells into 16 entries. The depth of 16 is therefore not checked,
only that a table too short for five cells fails (``count_short_table``).

No must-fail run shows these checks failing: the grant order and FIFO pop
checks, the head row against the golden and spine rows, the plane's view of the
window, the count and rank count limits, and the macro invariant.

Credit model
------------

``model/murphi/credit_protocol.m`` also steps one edge per rule. It holds the
spine's free-row counters with the take at rank stage 2, the three grant stages
to the queue write at E+10, the queues, the senders at their bank slots, the
``que_free`` registers at both ends, the plane's credit sample register and
counter, and one receiver for each link. The environment offers cells with any
reach, picks between two eligible links, and lets each receiver drain a row and
return a credit at any edge. The synchronizer's extra cycle is a choice made in
the start state, and edges are numbered n from the rise of ``rst_n``.

A message that its receiver cannot take is an error:

================================  =============================================
Message                           Error
================================  =============================================
Queue credit take                 The free-row counter is 0
``que_free`` at the spine         The counter is already at ``QUEUE_ROWS``
Cell into a queue                 The queue is full
Cell at the receiver              The receiver granted no row for it
``link_credit`` pulse             The plane's sample register is still in reset
================================  =============================================

Invariants hold the queue credits and the link credits constant in total,
counting the pulses dropped at the counter limit, and allow drops only where the
receiver has more rows than the counter can hold. At any edge the environment
may turn calm, after which it offers no cells and drains and returns at once.
Within 64 edges of that, every credit must be home and no cell held. This is the
deadlock check.

Sizes and runtimes
------------------

The figures are those of one run of ``make model`` on the project machine (15
cores, four threads used, other jobs running), 203 s in all.

=======================  ==============================================  ==========  =====
Run                      Size                                            States      Time
=======================  ==============================================  ==========  =====
count_two_rows           Two destinations in one macro, two links, five  4,486,040   37 s
                         cells
count_one_row            One destination, two links, seven cells         3,483,552   49 s
credit_two_links         Two links, queues of 2, counters to 2,          458,498     13 s
                         receivers of 2, two-beat cells
credit_overflow          As above with counters to 1, so pulses drop     771,462     21 s
=======================  ==============================================  ==========  =====

The count model reaches more than five cells only with one destination. A run
of six cells to two destinations with four threads had explored 29.2 million
states when the 300 s limit stopped it, so two destinations run with five.
The one-destination run fills the FIFO with six rows, and both runs fill the
skid. The covers that ``run.sh`` prints show that both runs reach a macro read
that meets a write, a write-back at a row register edge of its row, a halve
from a ranked count, a halve withheld for one in flight ahead, a term of the
cell directly ahead at rank stage 2, and reads at both rank stages of an entry
whose cell has already written back.

The credit model leaves out the reset walk, the register access, the ranking's
rank counts and link choice (the link is a free choice), the hold limit, sequence
numbers and the cell data. The count model's omissions are listed with it. The credit model's receivers stay within the rule of the
interface, Link credits after reset, except in the run that breaks it.

Decisions in the models
-----------------------

- The FIFO head is read in the cycle after the grant is registered (E+9) and
  leaves the FIFO at the write-back edge (E+10). A row is held from E+4 to E+10,
  so the FIFO needs six entries, one more than with a pop at E+9.
- The interface gives the four-entry skid of the spine. The spine RTL keeps the
  row registered at E+5 in a five-entry skid, which holds the same rows.
- The saved write is the write-back that took effect at the previous edge. The
  write presented in the current cycle takes priority over it.
- The cell directly ahead is the cell issued just before, of any destination.
  Its term counts only when it has the same destination and is in flight
  ahead, and it is added at rank stage 2 even when that cell left stage 2
  cycles earlier, so the split does not depend on the gaps between cells.
- Rank stage 2 reads the link and halve of the cell directly ahead from its
  table entry, which that cell wrote as it left stage 2, no later than the
  edge at which the reading cell entered stage 2.
- The spine picks the same-destination cells in flight ahead at E+2 from the
  destinations in the table, so the rank stages read only the entries of those
  cells.
- An entry is closed at the end of the first edge at which every cell whose
  row was formed before its write-back has left rank stage 2. A row formed at
  the write-back edge holds the write-back through the forward and does not
  count.
- A dropped cell carries no halve. A halve from another plane's link is not
  checked against a count, because that count is not held.
- ``que_free`` is set in the plane at the edge that reads a cell's last beat,
  registered in the spine one edge later and counted one edge after that.
- Rumur's liveness check took four times as long, so the count model checks
  progress at every edge instead, and the credit model uses the calm
  environment.

Counterexamples and testbench cases
-----------------------------------

The models as listed found no counterexample. A first settle limit of 24 edges
failed the overflow run, because a link left with one credit needs about nine
edges for each cell, and the limit was raised to 64. Each run that must fail
gives the counterexample below. Edges count from the first issue (edge 1 is E+1
of the first cell), and each case should become a ``Case`` in
``PROTOCOL_REPLAYS``:

=========================  ===========================================  ============================
Run                        Counterexample                               Testbench case
=========================  ===========================================  ============================
count_no_write_forward     Cells to destination D issued at edges 1,    ``count_forward_write``
                           2, 4 and 7, and one to another destination
                           at 5, all hits. The last row is formed at
                           edge 10, where the first cell writes back,
                           and misses that write-back
count_no_saved_forward     Cells to D issued at edges 1, 3, 4, 5 and    ``count_forward_sample``
                           8. The last cell's macro read is sampled at
                           edge 10, where the first cell writes back,
                           and returns poison
count_no_fifo_forward      Cells to D at edges 1, 6 and 7, two to       ``count_forward_pending``
                           another destination at 4 and 5. The cell
                           of edge 6 is in the FIFO when the first
                           writes back and keeps the old row
count_short_fifo           Back-to-back cells to D. Six rows are        ``count_fifo_six``
                           pending at edge 9, before the first
                           write-back
count_short_skid           Six back-to-back cells, the first held at    ``count_skid_four``
                           rank stage 2 for four cycles. Four lookups
                           land in the skid
count_four_ahead           Six back-to-back cells to D. The sixth has   ``count_five_ahead``
                           five cells in flight ahead
count_no_direct_term       Cells to D at edges 1 and 2. The second      ``two_links``
                           misses the first cell's link at rank stage
                           2 and takes link 4 again instead of link 5
count_direct_at_stage_one  As above. The second cell enters rank stage  ``two_links``
                           1 while the first is still at stage 2, so
                           the first cell's entry holds no link yet
count_no_direct_halve      Counts of D with bit 15 set, cells to D at   ``count_halve_pair``
                           edges 1 and 2. The first takes link 4 with
                           a halve, the second takes link 5 and halves
                           the row again
count_no_halve_suppress    As above                                     ``count_halve_pair``
count_freed_at_write       Cells to D at edges 1 and 6. The first       ``count_window_edge``,
                           writes back at edge 10, before the second    ``count_held_ahead``
                           decides at edge 12, and its entry is gone.
                           Also cells at edges 1 and 2 with the second
                           held at rank stage 2 at edges 8 to 11 and
                           both links eligible from edge 12
count_late_window          Cells to D at edges 1 and 6. The first       ``count_window_edge``
                           cell's grant leaves at edge 8, the second's
                           issue edge + 2, so it is in flight ahead.
                           Recorded one edge late, the window misses
                           it and the second takes link 4
count_short_table          Five back-to-back cells into a table of      none
                           four entries. The fifth issue finds the
                           first cell's entry open
count_ties_high            One cell to D at equal counts takes link 5   ``rank`` case
count_hold_on_skid         Cells to D at edges 1, 2 and 3, the first    ``count_skid_four``
                           held at rank stage 2 at edge 7. The third
                           row waits in the skid and the spine never
                           resumes
credit_early_receiver      Synchronizer one cycle late and a pulse      ``credit_pulse_n5``
                           sampled at n = 5, which the plane loses
credit_stale_rows          Queues of two rows, three back-to-back       ``credit_last_row``
                           cells that reach one link. Counting from a
                           free-row count one cycle old, the third
                           takes a row that is not there
=========================  ===========================================  ============================

For the ranking runs the table gives a short sequence rather than the
verifier's trace. Each was checked by running the faulty model with the
environment fixed to that sequence, both links eligible wherever no hold is
named, outside ``run.sh``. From equal counts ``count_halve_pair`` and
``count_window_edge`` give link 4, then link 5. In ``count_halve_pair``, counts
of 0x8100 on both links end at 16,576 on both, and only the first cell halves.
``count_held_ahead`` gives D links 4 and 8, which share a slot phase, so that a
credit on each frees a row on both at one edge. Its held cell then takes link 8. ``count_short_table`` has no
case, because the table of 16 entries cannot be filled at the model's size.

For the count cases, give D two reachable links with equal counts in one plane
and end each case with a configuration cell that reads the counts of D.
``count_forward_sample`` starts link 5 one cell above link 4 instead. With
equal counts its last cell takes link 4 whether or not its row misses the
first write-back, so the fault would not show at the ports. The
links must follow the reference model, and every count must equal 64 bytes for
each cell that the link received, so that a lost write-back shows. The last two
cases repeat existing ones: ``credit_pulse_n5`` is part of the ``credits`` case
(S1), and ``credit_last_row`` is the one-free-row part of the ``hold`` case
(R2).
