Release run (run 10)
====================

Run 10 is one ``make signoff`` from a clean clone of commit b3fc0db with an
empty build folder, 8 threads, followed in the same folder by ``make views``,
``make picture`` and ``signoff run signoff/mukdahan_fdr.toml --release``. It
is release 1.0. Commit b3fc0db changed the timing models and the stage stamps
only, so run 10 is the flow of run 9 on a fresh synthesis.

Why run 9 was not kept
----------------------

Run 9 signed off, but its views were never built. The model check failed on
``ahb_hreadyout`` (2.2 ps at 10 fF against 2 ps), and a second ``make views``
in its build folder redid the flow from the floorplan. The stamps hashed each
input with its path, so a make called with the build folder spelled another
way saw every stage as changed. They now hash the content alone. We checked
this on the CI build: ``make flow-ci`` with the same folder given by its
absolute path redid no stage.

The model check failure was the model's fault. ``write_timing_model``
indexes each output's tables by the load outside the block, yet also gives
the output pin the port's own capacitance (0.81 fF on ``ahb_hreadyout``),
which a reader adds to the load a second time:

.. code-block:: text

   ahb_hreadyout rise, SS     design    model, pin cap kept    model, pin cap 0
   at 1.44 fF                  362.3    364.8                  362.4
   at 10 fF                    385.2    387.4                  385.3
   at 20 fF                    410.7    412.9                  410.8
   at 0 fF (below the table)   360.5    360.5                  358.1

These rows are from run 9's routed database as the second ``make views``
left it. The views now write output pins without capacitance, and the check
shows the 0 fF rows without judging them. ``make views`` also runs the check
on the uncorrected model and fails unless the check rejects it. In run 10 the
check rejected it on one figure, and passed the written model on all 20
judged figures within 0.1 ps.

Results
-------

.. code-block:: text

   place:  WNS 37.7 ps    (run 9: 56.9 ps)
   cts:    WNS 10.0 ps    (run 9: 6.7 ps)
   groute: WNS -1.5 ps    (run 9: +0.8 ps)
   eco:    WNS 21.7 ps, worst hold 11.0 ps, 3,902 hold buffers (run 9: 15.5 ps, 10.0 ps, 3,950)
   SIGNOFF PASS mukdahan_fdr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The synthesized netlist differs from run 9's in 10 lines, both from clean
clones at the same path, so placement again started from another order.
From the same netlist the flow repeats exactly: the stray rebuild of run 9's
folder placed at 56.9 ps and built the tree at 6.7 ps, as run 9 had.

.. list-table:: Run 9 and run 10 at sign-off
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - setup, func, SS / TT / FF (ps)
     - 15.5 / 158.4 / 215.5
     - 22.0 / 167.1 / 220.5
   * - hold, SS / TT / FF (ps)
     - 32.0 / 18.1 / 10.0
     - 32.1 / 19.7 / 11.0
   * - setup, shift, SS (ps)
     - 513.3
     - 503.1
   * - IR drop VDD / VSS
     - 1.32% / 1.06%
     - 1.32% / 1.17%
   * - power at TT (mW)
     - 78.2
     - 78.4
   * - port-register skew, clk, SS (ps)
     - 17.8
     - 17.3
   * - mutants, all / control
     - 30 of 30 / 17 of 20
     - 29 of 30 / 17 of 20

The TT and FF setup figures include the output checks, which bind there.

One mutant changed its verdict. Mutant 10 takes the reset away from the stall
register (``stall_q``). In run 9 sign-off counted it equivalent, and in run 10
its proof reached the frame limit without a decision, so it counts as
surviving. The README lists it with its argument.

Notes
-----

- ``make integration-figures`` was written after the release commit and run
  on run 10's build folder.
- ``signoff run signoff/mukdahan_fdr.toml --release`` on the same build gave
  SIGNOFF PASS, 28 passed, the figure record against runs/signoff.csv among
  them.
