Clean sign-off run of the frozen design
========================================

``make signoff`` ran once from a fresh clone of commit c1f27f0 (the frozen RTL
of commit 86b5de7, before the rank-count change), with an empty ``build/``
folder, at ``SIGNOFF_THREADS=4`` and ``FLOW_THREADS=8``:

.. code-block:: sh

   git clone ... repo && cd repo && mkdir ../build && ln -s ../build build
   make signoff SIGNOFF_THREADS=4 FLOW_THREADS=8

It rebuilt both levels from synthesis to GDS, ran the sign-off command on each,
and then the project's own checks. It took 50 minutes of wall time, of which
the plane's flow to GDS took under two minutes and the top's about four. Most of
the rest was the two sign-off runs and the scan shift simulation.

================================  ====================  ====================
Result                            ``kanoite_plane``     ``kanoite_spr``
================================  ====================  ====================
Verdict                           SIGNOFF PASS          SIGNOFF PASS
Setup slack at SS                 +73.6 ps              +54.3 ps
Hold slack at FF                  +8.9 ps               +8.0 ps
Synthesized cells                 9,307                 17,351
Power, workload                   83.3 mW               364.5 mW
================================  ====================  ====================

::

   SIGNOFF PASS kanoite_plane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kanoite_spr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every figure equals that of the stage-by-stage runs plane-route-3 and
top-route-4: at a pinned thread count the flow repeats exactly, and the clean
synthesis gave the same netlists. The lock check was not applicable in the
clone, which has no locked limits beside it. It passes in the working copy.

The project's own checks that ran passed: the four-state and random-start reset
runs, the SLVT shares, the floorplan checks of both levels with their negative
tests, the flow's negative tests, flat timing (44 sections), and the scan shift
simulation of both levels (20 chains at the top, every flop on a traced chain).
``make check-convergence`` ran last and failed, as listed for finding S4 of the
design review at that commit:

::

   make[1]: *** [tb/bench.mk:118: check-convergence] Error 1

The spread-load drop check and the clock figures at the port registers did not
exist at that commit and were not run.
