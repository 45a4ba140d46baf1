Flat timing across the hierarchy
================================

The routed top (run top-route-3, recorded in *Route run: top level*) and the
routed plane (run plane-route-3, in *Route run: plane*) were timed as one
design. ``make flat-timing`` runs ``scripts/flat_timing.tcl`` once for each
mode and corner, each in a session of its own with one corner's libraries.
A session reads:

- the cells of the corner and the register files' single view,
- the plane's final netlist, then the top's, and links ``kanoite_spr``,
- the top's SPEF, and the plane's SPEF once for each of the four copies with
  ``read_spef -path u_planeN``,
- the top's constraints with ``SIGNOFF_MODE`` set to ``func`` or ``shift``
  and the clock propagated, after which the top's SPEF is read again, because
  a load set after a SPEF is timed wrongly until it is read anew.

Each session writes ``MODE_CORNER.rpt`` with the paths and
``MODE_CORNER.summary`` with one slack a section, into
``build/kanoite_spr/flat``. The target passes only when all 76 sections (44
before release 1.2) are
reported and none has negative slack.

.. code-block:: sh

   make flat-timing

The four sessions took about 15 s together on 8 threads.

Sections
--------

Each session reports eleven sections for the whole design and, since release
1.2, eight for the plane copies. The boundary sections take paths from a
register to a register through the planes' pins, clock aside, and leave port
paths that pass a plane pin to the whole design's sections.

============================  ==================================================
Section                       Paths
============================  ==================================================
setup, worst                  every path
hold, worst                   every path
setup, spine into planes      through a plane input pin
hold, spine into planes       through a plane input pin
setup, planes into spine      through a plane output pin
hold, planes into spine       through a plane output pin
hold, inside the planes       from and to cells of the four copies
setup, count forward in N     ``u_planeN/u_count.*`` to
                              ``u_planeN/u_count.lkp_counts*``, one for each copy
spine into N, setup or hold   through an input pin of ``u_planeN``, with the
                              copy's orientation in the top's DEF
inside N, setup or hold       from and to cells of ``u_planeN``
============================  ==================================================

Results
-------

===============================  ==========  ==========  ==========  ==========
Section (slack, ps)              func SS     func FF     shift SS    shift FF
===============================  ==========  ==========  ==========  ==========
Setup, worst                     +23.2       +239.8      +889.0      +887.8
Hold, worst                      +23.0       +8.4        +23.0       +8.4
Setup, spine into planes         +286.4      +581.5      +4,397.6    +4,692.7
Hold, spine into planes          +129.7      +53.1       +129.7      +53.1
Setup, planes into spine         +315.4      +603.3      +4,426.6    +4,714.5
Hold, planes into spine          +88.3       +32.9       +88.3       +32.9
Hold, inside the planes          +35.3       +14.6       +35.3       +14.6
Setup, count forward, each copy  +121.9      +434.4      +4,233.1    +4,545.6
===============================  ==========  ==========  ==========  ==========

The worst setup path at SS in ``func`` mode runs from ``in_data[8]`` into
``u_spine.u_config.u_count_range.count[13]``. In ``shift`` mode the clock
period is 5 ns, and the worst setup figure is the reset pin's bound of one
functional cycle (``set_max_delay 888.8`` from ``rst_n``). The worst hold path
at FF, +8.4 ps, stays inside the spine, from ``u_spine.u_ingress.lkp_dest[1]``
into the delay line. It equals the top's own figure with the planes as views.

The count forward path has the same slack in all four copies. Its two ends lie
in one copy, every copy has the same SPEF, and the copies' clock pins differ by
about 6 ps, which the common clock path cancels.

Hold inside the planes reads +14.6 ps at FF, as in the plane's own run. The
loss of 4 to 6 ps that the plane's margin allows for did not appear here.

The annotation report lists 39 drivers without parasitics in every session:
the ``CON`` outputs of three full adders of the top and of nine in each plane
copy. These outputs drive nothing, so their nets have no wires.

A missing input stops the run
-----------------------------

With the plane's SPEF pointed at a file that is not there, every session
stopped before reading anything and the target failed:

.. code-block:: sh

   make flat-timing FLAT_DIR=build/route_scratch/flat_missing \
       FLAT_PLANE_SPEF=build/kanoite_plane/final/no_such.spef

::

   Error: flat_timing.tcl, 15 flat_timing: no plane_spef at build/kanoite_plane/final/no_such.spef
   flat-timing: shift at FF failed, see build/route_scratch/flat_missing/shift_FF.log
   flat-timing: FAIL, 0 of 44 sections reported

A section that reports no path fails its session in the same way, and the
summary then misses lines. That case was not provoked.

Not checked
-----------

- The planes' clock pins and their trees are timed from the extracted wires,
  so the planes' views play no part here. Whether the views agree with the
  flat timing of the boundary was not compared path by path.
- The sessions read the single extraction of each level. No corner of the
  wires was applied.
- Sign-off times the top with the planes as their views, not flat (see *Route
  run: top level*), so no flat figure of its own stands beside these. Its
  setup and hold at the top, +25.4 ps at SS and +8.2 ps at FF, agree with the
  whole design's sections here within 2.2 ps.

Rerun on top-route-4
--------------------

After the top's grid and merge fix (run top-route-4, recorded in *Route run:
top level*), ``make flat-timing`` ran again on the same routed plane and passed
all 44 sections.

===============================  ==========  ==========
Section (func, slack, ps)        SS          FF
===============================  ==========  ==========
Setup, worst                     +47.0       +242.3
Hold, worst                      +29.3       +7.6
Setup, spine into planes         +295.2      +579.9
Hold, spine into planes          +130.5      +49.3
Setup, planes into spine         +303.6      +597.5
Hold, planes into spine          +92.3       +35.7
Hold, inside the planes          +35.3       +14.6
Count forward, each copy         +121.9      +434.4
===============================  ==========  ==========
