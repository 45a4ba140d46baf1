Link-weight ECO
===============

The link-weight change lands on the routed plane as an ECO, so that the frozen
RTL, testbench, model and flow stay as they are and ``make`` still rebuilds the
frozen database. This folder holds the change as patches and the make rules that
build it:

===================  ============================================================
File                 Contents
===================  ============================================================
``rtl.patch``        The RTL change, for ``patch -p1`` from the repository root
``model.patch``      The reference model with the weights and the cells in flight
                     ahead of each cell, and the weight parts of the case generator
``tb.patch``         The testbench's stream check (rank rule, undercount and
                     shares) and its choice of case folder
``eco.mk``           Rules of the ECO build, included after ``flow/route.mk``
``cases.mk``         Rules that generate the ECO cases in the patched copy and run
                     the testbench there, every run or only the weight streams
``fix_rtl.patch``    The plane address error fix in the spine's configuration unit
``fix_model.patch``  The fix in the reference model and the case generator
``fix_tb.patch``     The testbench run ``plane_map``, written from the interface
``fix.mk``           Rules of the fix tree, the fix's runs and their negative runs
``metal_fix.txt``    The fix's logic as gates for the spare cells
``metal.mk``         Rules of the metal-only fix on the ECO build's top
===================  ============================================================

Building the ECO
----------------

The rules copy ``rtl/``, ``models/``, ``tb/``, ``model/``, ``tests/`` and ``tools/`` into
``build/eco/tree`` and apply ``rtl.patch``, ``model.patch`` and ``tb.patch``, in this
order.
A patch must apply exactly, with no fuzz and no rejected hunk, or the build
stops. Every later stage starts from the routed plane of the frozen build
(``build/kanoite_plane/final``), so that one is built first if it is missing.

=======================  ===============================================================
Target                   What it builds
=======================  ===============================================================
``eco-tree``             The patched copy of the sources
``eco-synth-plane``      Synthesis of the patched plane, by the frozen plane's script
``eco-plane``            The ECO plane to its views: GDS, DEF, netlist, SPEF, abstract
                         and a timing view per corner
``eco-top``              The top around the ECO plane, timed with its views, and its GDS
``equiv-eco-plane``      Equivalence of the ECO plane's routed netlist with the patched RTL
``scan-shift-eco``       Scan shift through the ECO plane's chains, alone and in the top
``flat-timing-eco``      Flat timing of the top with the ECO plane in each copy
``signoff-eco-plane``    Sign-off of the ECO plane (``signoff/kanoite_plane_eco.toml``)
``signoff-eco-top``      Sign-off of the top around it (``signoff/kanoite_spr_eco.toml``)
``eco-reset-runs``       Four-state and random-start reset runs on the patched RTL
=======================  ===============================================================

Each stage runs again only when the content of its inputs changes, as in the
frozen flow. The build folder is ``ECO_BUILD`` (``build/eco``), and
``ECO_RTL_PATCH`` names another RTL patch for a trial.

The plane's stages
------------------

=================  ===================================================================
Stage              Work
=================  ===================================================================
``synth``          The patched RTL, synthesized as the frozen plane was
``netlist``        The new netlist with scan flops swapped in and the frozen chains
                   stitched in their frozen order
``eco``            The netlist change on the frozen database, placement of the new and
                   changed cells with every other cell locked, the new flops joined to
                   the chains, incremental routing and repair where the change cost slack
``final``          Fill, checks, netlist and parasitics, by the frozen flow's final stage
``views_route``    Abstract and timing views, one corner a session
=================  ===================================================================

The netlist change is made by the layout tool's own command, through the hook
under ``tools/`` that ``ECO_HOOK`` names. It keeps every cell that still serves,
so only the changed cones are replaced. New logic that it hangs on an input port
is moved behind that port's buffer. Each new flop joins
the chain of the nearest chained flop on its own clock net, just ahead of it,
and ``build/eco/kanoite_plane/eco/reports/chains.rpt`` lists the chains that the
scan shift simulation then checks. The stage stops if a chain of the frozen
database differs from its report, or if a locked cell moved.

Setup repair aims 1 ps under the frozen plane's worst slack, so that the change
leaves the plane's worst path as it was. Hold repair aims at the plane's 15 ps
margin, or 1 ps under the frozen worst where that is lower, so that no endpoint
that the change leaves alone is padded. Repair moves no cell and takes out no
buffer.

The top
-------

The plane keeps its outline and pins, so the top keeps its layout. ``eco-top``
first checks that the ECO plane's abstract equals the frozen one, then times
the frozen top's wires with the ECO plane's views. It repairs only where those
views leave the top under its margins (10 ps of setup, 8 ps of hold), or 1 ps
under its frozen worst slack where that is lower, and otherwise writes the
frozen layout again. Its GDS takes the ECO plane's GDS under the abstract.

Sign-off
--------

Each level has its own configuration, with the same locked limits as the frozen
one. Its ``[frozen]`` table compares the final layout with the frozen database
of that level, and its goals bound what the change may cost. The plane's list of
exceptions names the cells that the ECO stage reports in
``eco/reports/frozen_cells.rpt``, so renew it whenever the patch or the frozen
plane changes. The ECO's testbench runs read the cases that ``cases.mk`` generates in the
patched copy (``+cases=build/eco/tree/tests/cases``). ``make -f eco/cases.mk eco-weights``
builds the copy and runs only ``test=rank`` and ``test=halve``, which carry the weight
streams, in a time that suits CI. The top is compared with
its frozen database before fill,
because its final DEF is the frozen one byte for byte when it needs no change,
and sign-off does not compare a layout with itself.

Plane address error fix
-----------------------

The fix makes a command to a plane address that holds no register answer with
the error bit (Kanoite-SPR interface, Plane registers). Its patches apply after
the link-weight patches in a second copy, ``build/eco/fix_tree``, from which the
1.2 GHz grade is built. The ECO build keeps its own copy without them, since its
layouts predate the fix.

=========================  ===========================================================
Target                     What it does
=========================  ===========================================================
``fix-tree``               The copy with all six patches
``fix-cases``              The cases of that copy, by its patched model
``check-fix``              The fix's runs and the whole ECO regression in that copy
``check-fix-negative``     The fix's runs without ``fix_rtl.patch``, which must fail
``check-fix-fault``        The fix's runs with the new term dropped, which must fail
``fix-reset-runs``         Four-state and random-start runs of that copy
=========================  ===========================================================

The metal-only fix
------------------

The fix lands on the routed top of the ECO build as a scripted stage
(``flow/eco/metal.tcl``) that rewires spare cells and adds no cell. It decodes
the plane address from the inverted outputs of the ``cfg_addr`` register, as the
fix's RTL does, and reads the response's error bit and address bit 15 where the
configuration unit's ring of responses takes them. It builds the gates of
``metal_fix.txt`` on the nearest spare clusters, whose last two gates drive the
bypass's and the ring's error nets with all their loads, and moves the ring's
old driver onto a net of its own. The gates are then moved between the free
cells while that raises the least slack of the paths that the fix makes or
loads, timed on placement wires. Only the nets whose pins
changed are routed again, on M2 to M4, while every other net is held where it
lies, and the stage stops if a cell moved or changed, if a rerouted net reaches
M5, or if a routing violation is left. The ECO plane is used unchanged.

=========================  ===========================================================
Target                     What it builds
=========================  ===========================================================
``metal-top``              The fixed top: DEF, netlist, SPEF and GDS in
                           ``build/metal/kanoite_spr/final``
``metal-synth``            The fix tree's top synthesized, which sign-off compares
``signoff-metal``          Sign-off of the fixed top (``signoff/kanoite_spr_metal.toml``)
``metal-checks``           Flat timing, scan shift, SLVT shares, clock-to-output,
                           spare rules and report, reset runs and equivalence with
                           the RTL under both patches
``handoff-metal``          Hand-off views of the fixed top with the ECO plane
=========================  ===========================================================

Its sign-off configuration holds the ECO top's cells, places, fill, ports, pins,
outline and clock tree, and M5 to M7 with their vias (``[frozen]``), and allows no
cell to be added, removed, resized or moved.
