Metal-only check on release 1.3's database
==========================================

``make check-metal-only`` (specification, section Spares) compares the DEF of
a changed block with the DEF that the change starts from. It was run on the
routed block of run 21 (release 1.3, commit 21c8930) with the check as
committed after release 1.3; the flow and run 21's database are unchanged.

Cases
-----

``make check-metal-only-cases``, in ``make test``, edits a small DEF in
tests/cases and runs the check on each edit:

.. code-block:: text

   metal-only cases: PASS, 23 cases, 2 metal-only changes passed and 21 others failed

The two that pass are the unchanged file and a spare NAND2 wired in: one
input moved from its tie net to a logic net, which is routed again on M2 to
M4, and the output on a new net on M5 to M7. The 21 that fail are a moved,
flipped, resized, LVT-swapped, added or removed cell (a decap among them), a
wire on M8, a V7 via from the LEF and one from the DEF's own vias, an
unknown via, a changed rail, strap, port, outline and row, a wrong section
count, a cut file, a missing END DESIGN, an unclosed statement, an unknown
section and a missing file. Each fails with its own reason, which the cases
script checks.

On run 21
---------

The final DEF of the rebuild of 21c8930 (runs/run19.rst, section Rebuild)
against run 21's:

.. code-block:: text

   check-metal-only: PASS, .../rebuild21/mukdahan_fdr/final.def against .../release21/mukdahan_fdr/final.def:
     83546 components, 914 pins, 2 special nets compared; nets: 0 changed, 0 added, 0 removed,
     changed and added nets on no layer

The trial change of ``make check-spare-access`` on a copy of run 21's
final.odb, 4 threads, written out with ``TRIAL_DEF`` (the route took 12 min
22 s), against run 21's final DEF. The trial wires every gate and flop of
all 90 groups into a ring, which is a metal-only change of 1,080 new nets:

.. code-block:: text

   check-spare-access: PASS, 1080 trial nets through 90 groups routed with 0 violations;
     every one of 3690 spare pins is routed, on a tie net or a trial net
   check-metal-only: PASS, .../mo/trial.def against .../release21/mukdahan_fdr/final.def:
     83546 components, 914 pins, 2 special nets compared; nets: 197 changed, 1080 added, 0 removed,
     changed and added nets on M1,M2,M3,M4,M5,M6,V1,V2,V3,V4,V5

The router kept the trial's wires on M1 to M6 and touched no cell, port or
supply net. Of the 197 changed nets, 180 are the groups' tie nets, which lost
a pin; the other 17 are nets that the router moved to make room, and three
of those are clock nets (``clknet_4_4_0_hclk``, ``clock_delay_863515`` and a
lane's gated clock ``gclk_2``). The specification lets a change touch the
clock routing only at the pins that it moves, so a real change would keep
the router off the clock nets or time those three again; this check counts
them and does not fail on them. Each check of a full block takes about 6 s.

The check reads the DEF only. It was not run on a GDS, and a change to the
clock routing beyond the moved pins' wires is counted with the other nets,
not told apart.
