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

   metal-only cases: PASS, 25 cases, 3 metal-only changes passed and 22 others failed

The three that pass are the unchanged file; a spare NAND2 wired in (one
input moved from its tie net to a logic net, which is routed again on M2 to
M4, and the output on a new net on M5 to M7); and a spare flop's clock pin
moved from one clock net to another, both routed again. The 22 that fail are
a moved, flipped, resized, LVT-swapped, added or removed cell (a decap among
them), a wire on M8, a V7 via from the LEF and one from the DEF's own vias,
an unknown via, a clock net rerouted with its pins unchanged, a changed
rail, strap, port, outline and row, a wrong section count, a cut file, a
missing END DESIGN, an unclosed statement, an unknown section and a missing
file. Each fails with its own reason, which the cases script checks.

On run 21
---------

The final DEF of the rebuild of 21c8930 (runs/run19.rst, section Rebuild)
against run 21's passes, with nothing changed:

.. code-block:: text

   check-metal-only: PASS, .../rebuild21/mukdahan_fdr/final.def against .../release21/mukdahan_fdr/final.def:
     83546 components, 914 pins, 2 special nets compared; nets: 0 changed, 0 added, 0 removed
     (0 clock nets with moved pins, 0 clock nets rerouted with the same pins), changed and added nets on no layer

The trial change of ``make check-spare-access``, run on a copy of run 21's
final.odb at 4 threads and written out with ``TRIAL_DEF``, wires every gate
and flop of all 90 groups into a ring: 1,080 new nets and 180 tie nets that
lose a pin. Its route took 12 min 22 s. It touched no cell, port or supply
net, and kept every wire on M1 to M6, but it fails the clock rule:

.. code-block:: text

   check-spare-access: PASS, 1080 trial nets through 90 groups routed with 0 violations;
     every one of 3690 spare pins is routed, on a tie net or a trial net
   check-metal-only: FAIL, .../mo/trial.def is not a metal-only change of .../release21/mukdahan_fdr/final.def
     NETS: 3 clock nets rerouted with the same pins, first clknet_4_4_0_hclk
     83546 components, 914 pins, 2 special nets compared; nets: 197 changed, 1080 added, 0 removed
     (0 clock nets with moved pins, 3 clock nets rerouted with the same pins), changed and added nets on
     M1,M2,M3,M4,M5,M6,V1,V2,V3,V4,V5

Of the 197 changed nets, 180 are the tie nets and 17 are nets that the
detailed router moved to make room. Three of those are clock nets,
``clknet_4_4_0_hclk``, ``clock_delay_863515`` and a lane's gated clock
``gclk_2``, whose pins the trial does not move; in the first two the router
moved M2 and M3 jogs by 0.47 and 0.36 um near a pin. The specification lets a
change touch the clock routing only at the pins that it moves.

A second trial, with a scratch copy of the access script that set the
wiring of all 640 clock nets to FIXED before the route and back to ROUTED
before writing the DEF (13 min 51 s at 4 threads), gave the same 1,080 nets,
0 violations and the same three rerouted clock nets: the detailed router
rips up FIXED wiring of ordinary nets near its own changes. Keeping the
router off the clock nets in a real change is open.

The access check's purpose, that the router reaches every spare pin, is not
changed by this: the trial change reached all 3,690 pins in both runs. Each
run of the metal-only check on the full block takes about 6 s. The check
reads the DEF only and was not run on a GDS.
