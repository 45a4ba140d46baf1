Kanoite-SPR design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it. They were given the customer's requirements and the plan and nothing else.
They worked concrete cases through the plan step by step, recomputed its budgets
and reported only faults that they could show with a failing case. The plan was
then fixed. Rows R1 to R10 come from that review. A second review of the fixed
plan found the faults in rows S1 to S3, and the plan and the Kanoite-SPR
interface were fixed for them. S4 was found while testing S3's fix. Its fix, the
rank count, changed the architecture, so it was reviewed on its own by a
reviewer who had no part in it, given the requirements, the interface and the
specification (rows T1 to T7). The link weights of the later change were
reviewed in the same way (rows W1 to W5), and so was the planned clock structure
of release 1.2 (rows C1 to C4). The plan of the 1.2 GHz speed grade and its draft
limits were reviewed by one reviewer, who recomputed its budgets at 833.3 ps
(rows G1 to G5), and so was the plan of the spare cells and the metal-only fix
(rows M1 to M5).

Each finding names the testbench run (``test=NAME``) or the flow check that
covers it. The status column gives the result of the runs at the commit that the
README names.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Destination 7 reaches 16 links, link 0 at 0 bytes and the rest at 4,096.
       Under the old burst-index rule every back-to-back cell after the sixth
       took rank 5 of its view, so link 0 never got another cell. With two
       reachable links every cell went to the heavier one.
     - high
     - The in-flight table records each granted link. A cell masks the links
       taken by same-destination cells in flight ahead of it and takes the
       least-loaded eligible link left, or the least-loaded eligible link if none
       is left.
     - ``test=rank``, ``make check-convergence``
     - passes on streams that the links drain; see T1 for line rate
   * - R2
     - Link 6 has one free row. Cell A takes it at stage 2 while cell B, one
       cycle behind, has already found it eligible at stage 1. B takes it too,
       the credit counter wraps and an unsent cell is overwritten. A held cell
       also kept its old eligibility and never saw a row come free.
     - high
     - Stage 2 reads free rows from the live queue credits, which already hold
       the take of the cell ahead, and reads them again every cycle it holds.
       Only the last mask term, selection and the credit take stay in stage 2.
     - ``test=hold``, and the stage-2 loop in placed timing at SS
     - passes; stage-2 loop +40.8 ps at placement (top-notch-1)
   * - R3
     - All counts of destination 7 sit just above 32,768 and six cells arrive
       back to back. Each ranks a row formed before the first halving, so all six
       halve and the row is divided by 64.
     - medium
     - A cell sends no halve when a same-destination cell in flight ahead of it
       already carries one.
     - ``test=halve``
     - passes
   * - R4
     - The only reachable links of destination 9 stop returning credits. Their
       queues fill, the next cell holds and ``in_ready`` stays low. The
       configuration cell that would clear their reach bits cannot enter, so all
       16 links stop until reset.
     - high
     - A cell that has held for the hold limit (a register, 1,024 cycles after
       reset) is dropped and counted.
     - ``test=drops``
     - passes
   * - R5
     - A register write reached the planes before the write-backs of cells
       accepted ahead of it, so those cells saw the new value (after the weight
       ECO, 512 bytes in place of 64). The way to reach a plane register added
       later was also open.
     - medium
     - A configuration cell waits at ingress until every earlier cell has written
       back, then runs its commands. The spine passes the plane's local address
       through unchanged on the addressed plane's own ``cfg_valid``.
     - ``test=config``
     - passes
   * - R6
     - The plane's credit counters leave reset six or more cycles after
       ``rst_n`` rises. A receiver that returns credits in the first cycles after
       reset loses some of them.
     - medium
     - The Kanoite-SPR interface, Reset, gives the cycle after the rise of
       ``rst_n`` from which pulses are counted (revised under S1).
     - ``test=credits``
     - passes
   * - R7
     - The planes' link edges were the die edge, so the 1,072 link ports had no
       top-level row for the port buffer that sign-off requires.
     - medium
     - A 4 um band of top-level rows along the west and east edges. In the
       plan the die became 280 x 216 um. Sized from the measured plane, it is
       258.4 x 192 um with a 51.68 x 48 um notch.
     - The top's electrical check on every link port, after routing
     - port buffers placed in the side bands (floorplan check); electrical check not run, top not routed
   * - R8
     - A hold starts at the ranking unit, 55 to 80 um from the ``in_ready`` pin.
       That path takes about 530 ps with OCV against 461 ps. Registering
       ``in_ready`` alone would lose the cell that arrives in the next cycle.
     - medium
     - ``in_ready`` comes from a register, and a two-cell skid at ingress takes
       the cells that arrive while the hold reaches the pin.
     - ``test=hold``, and the output budget on ``in_ready`` at SS
     - passes; in_ready met at placement (top-notch-1)
   * - R9
     - The north planes' interface band ran to 164 um while the notch floor is at
       162 um. The band's pins and the notch floor's 582 pins do not fit on one
       layer at two tracks a pin.
     - medium
     - The band ends at the notch floor in the north copies. On the measured
       outline it spans 0 to 44 um of the plane's east edge (100 to 144 um in
       the north copies). Band pins go on M4 and M6, notch-floor pins on M5 and
       M7.
     - Floorplan check in CI (``scripts/check_floorplan.py``)
     - passes in CI
   * - R10
     - The limits left the top's supply layer open, so the grid could rise above
       M7. The size bar at twice each estimate would pass a plane too large for a
       core sized at 53%.
     - medium
     - ``top_supply_layer`` is M7 in the top's limits. The size bar stays at
       twice the estimate, because the estimates are rough and synthesis
       settings alone move the count by half. The 53% is held by the project's
       utilization check instead.
     - Utilization check in CI
     - passes in CI (53.2%, plane-notch-1)
   * - S1
     - The stated first credit cycle assumed the early release of the reset
       synchronizer. Because ``rst_n`` is asynchronous, the release can come one
       cycle later, and then the first pulse of each link is lost for good. A
       receiver with one cell of buffer never gets a cell.
     - high, because a link can stop for good after a normal reset
     - Edges are counted from the rise of ``rst_n``, and the earliest permitted
       pulse is set by the late release (n = 6). Every pulse from then on
       counts.
     - ``test=credits``, with the rise of ``rst_n`` moved against the clock edge
       (a pulse at n = 6 counted, one at n = 4 not)
     - passes
   * - S2
     - Cells X, H, Z and Y are accepted back to back, with X and Y to one
       destination whose count has bit 15 set. H holds at stage 2 while X writes
       back. A table that kept entries only until write-back would forget X's
       link and halve, so Y could take X's link again and halve the row a second
       time.
     - high, because it corrupts the counts of a destination, as R3 did
     - At lookup each cell records which grants have left the spine. The
       in-flight table is indexed by issue order and is sixteen deep, and an
       entry stays until every cell whose row was formed before its write-back
       has left stage 2.
     - ``test=hold``
     - passes
   * - S3
     - Two reachable links with equal counts and six back-to-back cells split 5
       to 1. Each cell that found both links masked fell back to the same stale
       row, and the tie chose the same link each time.
     - high, because balancing the links is the block's main job
     - At the time a fallback started a new mask round, and later cells
       masked only the links taken in the current round. The rank count of S4
       replaced the rounds, and the six cells still take A, B, A, B, A, B.
     - ``test=rank``
     - passes
   * - S4
     - Found while writing the R1 test. With two or three reachable links and
       back-to-back cells, the round rule of S3 alternates the links whatever
       their counts: with link A 4,096 bytes below link B, six cells in flight
       together take A, B, A, B, A, B, and the gap never closes. R1 asks that
       every link's count converge, and S3's fix defeats it for few links.
     - medium, because the gap stays bounded and closes under spaced traffic
       and with many reachable links
     - Each eligible link is ranked by its rank count: the row's count plus 64
       bytes for each same-destination cell in flight ahead that took it.
       Stage 1 forms the 120 compares three ways and stage 2 picks one with the
       link of the cell directly ahead. The rounds and the mask are gone.
     - ``test=rank`` (destinations 32 to 36), ``make check-convergence``
     - passes
   * - T1
     - Link A is 4,096 bytes below link B and cells arrive one per cycle. A
       sends one cell every 8 cycles, so its 32-row queue fills after about 35
       cells and the next cells go to B while A's rank count is still below
       B's. Once both queues are full each freed row goes to the next cell, so
       the gap stays (3,840 bytes after 800 cells).
     - medium, because the interface's example and the claim that the counts
       converge did not hold
     - The interface and the specification now say that a link far below
       takes every cell while its queue has a free row, and that the counts
       converge when the links drain the traffic offered to them. Eligibility
       keeps every freed row in use, because a link that stops returning
       credits must not stall the ingress pipe, and no rule that keeps both
       links busy can close the gap at line rate, so none is changed. This is
       settled, and no further rule is planned.
     - ``make check-convergence`` (steady streams), ``make
       check-convergence-line-rate``
     - the line-rate stream keeps its gap, listed in the pending items
   * - T2
     - After the weight change, a link of weight 3 beside one of weight 0 with
       equal counts: six back-to-back cells take 0, 1, 0, 1, 0, 1, while the
       true loads grow as 512 against 64.
     - medium
     - Kept as planned: the spine's rank count adds 64 bytes for a cell in
       flight ahead whatever the weight, because the change lands on the plane
       alone. The interface (Link weights) states the bound of the error, at
       most 2,240 bytes with five cells ahead, and that it ends as the cells
       write back. See W1.
     - ``test=rank`` and ``test=halve`` of the ECO build
     - as W1
   * - T3
     - Counts 32,800 and 32,900 and six back-to-back cells. The first halves
       the row, and the cells behind it rank the unhalved row, so they can
       take a link whose true load is a few bytes above the other's.
     - low
     - The specification no longer claims that the rank count is the count
       after write-back when a halve is in flight, and gives the bound.
     - ``test=halve``
     - passes
   * - T4
     - A cell holds at stage 2 behind a cell that took link 0, and links 0 and
       4 return a row at the same edge. Unless the link of the cell directly
       ahead is kept through the hold, the tie goes to link 0.
     - low
     - The interface says that the link and halve of the cell directly ahead
       are kept while the cell behind it holds.
     - ``test=protocol`` (``count_held_ahead``)
     - passes
   * - T5
     - Two equal links and back-to-back cells: counting the grant of the cell
       issued two edges before as in flight ahead makes cell 7 take link 1
       instead of link 0.
     - low
     - The specification says that a cell records the grants that have left
       the spine by E+2, and the interface that the cells in flight ahead are
       fixed at the issue edge + 1.
     - ``test=protocol`` (``count_window_edge``)
     - passes
   * - T6
     - A cell behind one that carries a halve sends none, so its row count can
       exceed 32,767, against the premise of the halve margin.
     - low
     - The halve margin now covers that case: the halve ahead is applied
       first, so the bound of 37,375 bytes holds.
     - ``test=halve``, ``test=protocol`` (``count_halve_pair``)
     - passes
   * - T7
     - A hold before a cell's issue edge was counted in its decision edge by
       the wording of Pipeline timing.
     - low
     - The interface counts only the holds between the issue edge and rank
       stage 2.
     - ``test=hold``
     - passes
   * - W1
     - A link of weight 3 beside one of weight 0, equal counts, six
       back-to-back cells: the cells in flight together alternate the links
       while the weighted link's load grows eight times faster.
     - medium
     - Accepted and stated with its bound in the interface (Link weights). The
       long-run share of each link follows its weight.
     - ``test=rank`` and ``test=halve`` of the ECO build (shares of streams at
       weights 0 to 3 over 2, 4 and 16 links, and bursts that reach the
       undercount bound at five cells ahead)
     - passes in the ECO build
   * - W2
     - A data cell accepted behind a configuration cell that writes a weight,
       while it still sits in the ingress skid. "The weight in force when the
       cell was accepted" gave it the old weight, the write-back rule the new.
     - medium
     - The interface says that a cell's write-back uses the weights written by
       every configuration cell accepted before it and by none after it.
     - ``test=config`` of the ECO build (a cell in the skid behind each weight
       write)
     - passes in the ECO build
   * - W3
     - Weight 3, count 32,767, back-to-back cells: cells behind the one that
       halves are granted without a halve at row counts above 32,767.
     - low
     - As T6.
     - ``test=halve``
     - passes
   * - W4
     - The examples of Link selection and the 64 bytes of ``CELL_BYTES`` hold
       only with every weight at 0.
     - low
     - Both now say so.
     - none needed
     - fixed in the text
   * - W5
     - A register access at the plane's ports during its reset walk has no
       stated outcome.
     - low
     - The plane's port table says that no access is sampled before edge 133,
       when the walk has ended. At the top no configuration cell is accepted
       before the walk ends.
     - ``test=reset``
     - passes
   * - C1
     - An offset of the file's hold less the least register-to-pin delay leaves
       the worst file input at -8 ps at FF before the 15 ps repair margin, so
       about half of the file-input delay cells stay, and OCV on the file branch
       takes a few ps more. The old balance check read SS arrivals, where the
       same buffers give a larger offset.
     - serious
     - The offset covers the hold, the uncertainty, the repair margin, the OCV of
       the file branch and the check's tolerance, less the least register-to-file
       delay (24.8 ps, Clocking). The flow checks it on FF arrivals in place of
       the balance check, and setup into the files is timed at SS with the offset
       as built.
     - The flow's offset check at the clock tree stage; ``make clock-report``
       (file-input delay cells and the paths on both sides of the files, before
       and after, both modes)
     - passes; files within 2.7 ps of the offset, file-input delay cells 1,377
       to 14 a plane (release 1.2)
   * - C2
     - The delay line's ends are port registers near the mean arrival, so
       stage-to-stage skews add up to about zero along every bit. A planned drift
       gives the inner hops hold and takes the same from the entry or exit hop,
       on all 512 bits.
     - serious
     - No drift. The line's twelve gates share one buffer and their subtrees are
       balanced to one target. The skew between consecutive stages and on every
       scan hop between line flops is bounded by 8 ps either way (Clocking).
     - The flow's line check at the clock tree stage; ``make clock-report``
       (stage-to-stage hold and delay cells on the line and at its ends, before
       and after, both modes)
     - passes; stages within 6.1 ps, stage-to-stage delay cells 816 to 29
       (release 1.2)
   * - C3
     - The file's hold and the offset come from the typical-only model.
     - minor
     - Marked as estimates in the specification and the clock report.
     - none needed
     - fixed in the text
   * - C4
     - The spine's output registers sit beside the bands, so the nearest copy
       has about 1 um of wire. A channel wire in the least delay would set it
       too high.
     - minor
     - The least input delay is the least clock-to-output at FF less the skew
       allowed between the levels' registers, with no wire: 8 ps (Budgets).
     - Flat timing at FF of every plane copy, both modes (``make flat-timing``)
     - passes; flat hold at FF spine into each copy +64.4 to +67.4 ps in both
       modes (release 1.2). The 8 ps gave way to the bound of M2.
   * - G1
     - Once the grade's levels are in the repository, a grade path listed after
       three attempts leaves a level at SIGNOFF OPEN, so the design is not
       signed off although the released levels pass.
     - serious
     - The grade joins ``make signoff`` and the release's clean run. A grade
       miss would stand in ``signoff/pending`` with its figure, and the README
       would say that the grade is not signed off and give the released levels'
       verdicts apart.
     - The clean ``make signoff`` of all six levels
     - passes; SIGNOFF PASS on all six levels in run clean-6 (commit
       4dec6be), and no grade row is pending
   * - G2
     - The released plane is 53.7% placed. Upsizing for speed could take it past
       the floorplan check's 55%, and a reported excess would quietly relax the
       53% target.
     - minor
     - The released bar holds (53% placed, two points). Threshold-voltage swaps
       come before upsizing, and an excess would be listed with its figure.
     - The floorplan check on the grade's plane (``make check-footprint-plane``)
     - passes; 53.5% placed (run grade-8)
   * - G3
     - The top's stronger grid is derived from the worst-via check (1.96% x
       1200/1125 = 2.09%), while the sign-off command's own figure would pass at
       about 1.62% without it.
     - minor
     - The grade's done condition names the worst-via check at 2.0% beside the
       command's; the M7 pairs over the planes stand at 3.194 um
       (specification, Power grid of the grade).
     - ``make check-ir-spread`` on the grade's top (``make grade-checks``)
     - passes; 1.90% on both rails with each pin's load at its worst via, and
       the sign-off command's 1.62% (run grade-10)
   * - G4
     - The done condition could be met with no hand-off views of the grade.
     - minor
     - Both grade levels' GDS, LEF, Liberty, netlist, SPEF, constraints and port
       budgets, with the grade's flat timing, are built by ``make handoff-grade``.
     - The grade's hand-off from the clean clone
     - passes; ``make handoff-grade`` collected 28 files in the clean clone
       (run clean-6)
   * - G5
     - Grade settings added to shared stage scripts behind a switch would edit
       the released design's scripts although its layouts came out equal.
     - minor
     - The grade's settings stand in ``flow/kanoite_plane_1200`` and
       ``flow/kanoite_spr_1200``, which read the released settings first. Shared
       scripts changed only where the grade needs it, each change inert without
       the grade's settings.
     - Checksums of the released levels' netlists and DEFs in the clean run
     - passes; the netlists and DEF files of the four released levels in run
       clean-6 equal those of release 1.2 by MD5. This rule ends with the
       spare cells, which change every released layout (M1); release 1.3 stays
       buildable from its commit.
   * - M1
     - The spares change all four released levels, which G5 checked equal to
       release 1.2. The grade's testbench was that of release 1.2, which expects
       no error bit at plane address 0x605, so it fails once the grade's sources
       carry the fix.
     - serious
     - The unchanged-layout rule of G5 ends with this release. The grade is
       built from the RTL under the link-weight and fix patches
       (``build/eco/fix_tree``), with the fix's model and testbench patches; the
       fix's run ``plane_map`` joins the grade's ``config`` run.
     - The clean run of all seven levels, with the grade's bench passing the
       fix's tests; ``make check-fix``, ``check-fix-negative``,
       ``check-fix-fault``
     - open: the fix's runs pass on the fix tree (13 of 13) and fail without the
       fix and with its term dropped, also with the decode from ``cfg_addr``;
       the grade is laid out from the fix tree (grade-11); the seven-level
       clean run has not run
   * - M2
     - The plane's least input delay on spine-driven pins was read from an older
       top (38.4 ps assumed), while the top of release 1.2 gave 34.3 ps. The
       plane is closed before its top is placed, so a clean run could only
       reuse an older top's figure.
     - serious
     - The least input delay rests on a bound that every top keeps: the
       registers are ``SDFHx1`` RVT, which layout never changes, and their least
       clock-to-output at FF from the Liberty table, 31.2 ps, less the 30 ps of
       skew, gives 1.0 ps at both periods (Budgets). A check on each routed top
       fails where a plane-driving spine register is another cell or gives less
       than 31.0 ps.
     - ``make check-c2o`` with ``check-c2o-negative`` on every top, and flat
       hold at FF in every copy (``make flat-timing``)
     - passes on the top of spare-top-5, its ECO top and the metal-only fix:
       2,228 pins, least 38.8 ps; the negative run fails at 60 ps; flat hold
       at FF +1.7 ps in every copy (+1.2 ps on the ECO build)
   * - M3
     - With a tie cell for every spare input a cluster is about 35 cells, and
       the plane's 20 um coverage then needs at least 245 cells, over its 2% cap
       of 236.
     - minor
     - One tie-high and one tie-low cell per cluster, 15 cells; the plane takes
       15 clusters.
     - The spare checks of the floorplan check on the plane
       (``spares:count``, ``spares:reach``), with the negative copies
     - passes on the plane built stage by stage (spare-plane-2): 225 spares,
       1.85% of 12,134 cells, every cell within 15.96 um; SIGNOFF PASS in
       so-plane-2
   * - M4
     - Clusters over count control would sit in the plane's room for the
       link-weight ECO; the ECO's legalization could move them, or the ECO could
       use them and leave the ECO plane under its coverage rule.
     - minor
     - Spares are placed fixed and clear of the ECO's room (67 to 86 um by 30 to
       46 um), the ECO adds its own cells, and the spare rules are checked on
       the ECO plane too.
     - ``make check-spares-eco`` on the ECO plane
     - passes on the ECO plane of spare-eco-plane-5, built on the plane of
       so-plane-2: 15 whole clusters, 1.84% of 12,237 cells, worst 15.96 um,
       none in a keep-out
   * - M5
     - "A spare draws only leakage" is false for spare flops, which the tree
       clocks every cycle.
     - minor
     - Power figures count the spare flops' clock pins; the coverage and count
       rules hold on each level before any fix, and the fix's record lists the
       clusters it used.
     - ``make clock-report`` and ``make check-spares-eco`` on the ECO top
     - passes: the spare rules hold on the ECO top (32 clusters, 1.27% of
       37,903 cells, worst 16.91 um); the clock report on the layouts with
       spares reads 13.0 mW of clock power on the die against 12.0 mW in
       release 1.3, from the sign-off runs so-plane-2 and so-top-5

