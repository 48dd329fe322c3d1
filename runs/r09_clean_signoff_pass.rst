r09 Clean-checkout sign-off of commit 056bcfd
=============================================

``make signoff`` ran on a fresh clone of commit 056bcfd, with an empty build folder,
at eight threads. The commit holds the flow of r08 (43b902d) and the figure record
that ``signoff --record`` wrote on r08's database. The run took 68 minutes.

.. code-block:: text

   route: done in 1031 s
   eco: done in 496 s
   final.odb: 3274 scripted registers, 2075 moved, 0 over 2.0 um, 0 missing
   scan shift PASS on build/ludlow_dpd/final.odb: chains of 793 793 793 793 793 793 793 104 flops flushed, 5655 flops, 79 s
   reset x PASS on build/ludlow_dpd/synth.v: both, core and axi resets leave every control output known, 15 s
   reset x PASS on build/ludlow_dpd/final.odb: both, core and axi resets leave every control output known, 20 s
   slvt: 1696 of 53164 cells (3.19%), limit 25%
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ludlow_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rebuild repeated r08 exactly at the same thread count: the tree, global-route and
final timing reports matched line for line, and the final netlist was byte for byte
r08's. Every figure in the r08 record therefore holds for r09, and the figure record
passed on all 23 items. The four checks marked not applicable have nothing to judge
in this block: no frozen design, no antenna rules in the kit, no rebuilt views and no
hardened sub-block, and no project-specific fault.

``make views-check`` is not part of ``make signoff``; run on r08's database, it
failed at all three corners on the Liberty views' output arcs (*Ludlow-DPD integration
notes*, section Hand-off views, and review row I4).
