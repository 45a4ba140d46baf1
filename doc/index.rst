Kanoite-SPR documents
=====================

Kanoite-SPR is the fabric cell sprayer of one 400G ingress pipe, built on ASAP7
at 1.125 GHz. It is described in these documents:

- The `Kanoite-SPR specification <specification.rst>`_ gives the design, its
  pipeline, budgets, memories, floorplan, clocking and power.
- The `Kanoite-SPR interface <interface.rst>`_ gives the ports and registers of
  both levels, edge by edge, fully enough to verify the design from.
- The `Kanoite-SPR design review <design_review.rst>`_ lists the faults found in
  the plan, their fixes and the tests that cover them.
- The `Kanoite-SPR integration notes <integration.rst>`_ give the hand-off views,
  the hookup and the pin placement for the chip.
- `Protocol models <model.rst>`_ gives what the Murphi models of the count
  pipeline and the credit protocol check, and what they leave out.
- `Kanoite-SPR verification <verification.rst>`_ gives the testbench, its cases
  and the reference model.
- The `Kanoite-SPR release notes <release.rst>`_ say what release 1.0 holds
  and what it does not.
