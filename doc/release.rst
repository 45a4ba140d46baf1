Kanoite-SPR release notes
=========================

Release 1.0
-----------

Release 1.0 is the fabric cell sprayer with the link-weight change. Its design
is that of commit a50c400, whose ``make signoff`` run from a fresh clone, with
an empty build folder (run clean-3), rebuilt both levels of the
frozen design and of the ECO build and ended in SIGNOFF PASS on all four. Later
commits change only documents and run records. You get from it:

- the RTL of both levels (``rtl/``), frozen at commit 86b5de7 and changed once
  after freeze for finding S4 of the design review (the rank count);
- the link-weight change as patches of the RTL, the reference model and the
  testbench (``eco/``), built as an ECO on the routed plane;
- the testbench, the reference model and the protocol models, with the cases;
- the constraints of both modes, and stand-alone copies of them with their
  values written out, for each level;
- the scripts of synthesis, scan, floorplan, power grid, placement, clock tree,
  routing, the ECO and the hand-off views;
- ``make handoff`` and ``make handoff-eco``, which collect each level's GDS,
  abstract, timing views at SS, TT and FF, netlist, SPEF and constraints, with
  the port budgets, the flat timing reports and the run records;
- the sign-off configurations of both levels and both builds (``signoff/``),
  and the run records (``runs/``).

Sign-off
--------

=====================  ============  ===========  ===========
Level                  Verdict       Setup (SS)   Hold (FF)
=====================  ============  ===========  ===========
``kanoite_plane``      SIGNOFF PASS  +69.8 ps     +12.6 ps
``kanoite_spr``        SIGNOFF PASS  +27.0 ps     +10.0 ps
``kanoite_plane_eco``  SIGNOFF PASS  +58.4 ps     +11.3 ps
``kanoite_spr_eco``    SIGNOFF PASS  +27.0 ps     +10.0 ps
=====================  ============  ===========  ===========

The project's own checks passed on both builds (flat timing across both levels,
the clock at the port registers, the scan shift simulation through every chain,
the four-state and random-start reset runs, the floorplan checks, the SLVT
shares, the spread-load drop check and the convergence check), with one listed
miss below. By the project's definition, which asks every check to pass, 1.0 is
therefore not signed off.

What 1.0 does not hold
----------------------

- Two reachable links at line rate keep a count gap of 3,840 bytes
  (``make check-convergence-line-rate``, design review T1), because both link
  queues fill and each freed row goes to the next cell. The streams that the
  links drain converge.
- The sign-off command cannot show the drop of a plane's load spread along its
  pins. The project's own check stands in (1.98% of the top's 2.0% share with
  each pin's whole current at its worst via).

- The register files have only a typical-corner model, so paths through them,
  power and IR drop are estimates.
- The link weights are not known to the spine, whose rank count adds 64 bytes
  for each cell in flight ahead whatever the weight. The interface states the
  bound of that error (Link weights).
- The hand-off abstracts have not been tried in a chip-level placement and
  route, and carry no antenna data, since ASAP7 has no antenna rules.
- The register files are empty cells in the GDS, as the platform gives them.
