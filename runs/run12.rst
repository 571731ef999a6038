Clock tree, hold buffers and power (run 12)
===========================================

Release 1.1 spent 8.7 mW of its 25.9 mW of logic power in the clock network
(runs/power_run11.rst), placed 246 branch-balancing delay buffers and 4,305
hold buffers, and ended 2.2 ps under its TT clock-pin slew limit. Run 12 is
the release run of the changes below, made in one ``make signoff`` from a
clean clone of commit 2d8faea.

Causes
------

In run 11 the tree builder gave every clock gate's output a tree of its own.
The root tree reached the 57 clock gates at about 200 ps at SS, and each gated
net then had two more BUFx12 levels below its ICGx1. Ungated registers hung
directly on the root tree's leaves, about 75 ps earlier, so branch balancing
padded them with chains of delay buffers up to the latest branch. Run 11's
clock tree stage:

.. code-block:: text

   82 branch roots, latest mean arrival 365.6 ps at the slow corner
   Branch balancing inserted 246 delay buffers
   [INFO RSZ-0046] Found 2370 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3991 hold buffers.

The hold buffers fell into three groups. We traced each buffer chain on run
11's final netlist to its source and its load:

- 1,254 on paths from the input ports (``fe_data``, ``te_bin_data``,
  ``xbi_data``). Their minimum input delay is 0 from the registers' mean
  clock arrival, and the capturing registers sat on late branches. At the
  fast corner a BUFx2 gives 13 ps, so a path that needed 40 ps took three or
  four buffers.
- 1,109 on scan links. The chains were stitched before the tree existed, so
  neighbouring flops often hung on different gated subtrees.
- Most of the rest on register paths between branches that the balancing
  left apart by tens of ps, repaired at 15 ps, a margin that the fast corner
  does not need: in run 5 hold read 11.8 ps better at global route than
  extracted at SS, and 3.2 ps at FF.

Changes
-------

- Clock gate clones (flow/cts.tcl). Each clock gate is cloned until every copy
  drives at most 16 registers within 20 um, and only ``clk`` and ``hclk`` get
  a tree. The 55 register gates became 415 gates at the leaves of one tree,
  sized x2, x3 or x5 by their load. Leaves take at most 14 sinks on a BUFx12.
- SRAM clocks. Each SRAM gate (ICGx5, LVT) hangs one level above its leaf,
  which clocks the SRAMs about 15 ps ahead of the registers. Their inputs need
  50 ps of hold, and their outputs come 218 ps after the clock into registers
  with hundreds of ps of setup slack.
- Branch balancing pads each branch towards the mean register arrival in
  whole delay buffers. Later branches are left as they are.
- Scan order by clock leaf (flow/restitch.tcl). After the tree, each chain's
  flops are reordered so that the flops of one leaf net follow each other,
  leaf groups in tree order. Chain membership, lengths, ends and synchronizer
  pairs stay as stitched.
- Hold repair keeps 5 ps at both corners (the fast corner's 3.2 ps gap and
  2 ps more) and runs again at 14 ps only where the slow corner's own slack
  is below that. It may use the HB delay cells, which give 34 ps at FF for
  1.4 times a BUFx2's area.

Trials
------

Each idea was judged at the clock tree stage or at global route on run 11's
netlist, in scratch build folders. Power is an estimate of our own at global
route: the TT libraries, global-route parasitics and the activity of release
1.1's workload simulation, with new clock and repair cells given the activity
of the net that feeds them. On run 11's own global-route database it read
26.63 mW, against sign-off's 25.95 mW on the routed block.

.. list-table:: Clock tree trials at global route
   :header-rows: 1

   * - build
     - change
     - delay buffers
     - hold buffers
     - cells
     - area (um2)
     - setup SS (ps)
     - logic power (mW)
   * - run 11
     - release 1.1
     - 246
     - 4,302
     - 42,682
     - 5,699
     - -1.7
     - 26.63
   * - x12
     - clones, balanced to the latest branch
     - 824
     - not routed
     - 41,900 at the tree
     - 5,708 at the tree
     - 5.2 at the tree
     - not read
   * - x12b
     - balanced to the mean, SRAM gates two levels up, hold margin 5 ps
     - 84
     - 2,143
     - 39,909
     - 5,451
     - 0.4
     - 22.04
   * - x12c
     - and scan order by leaf, HB delay cells
     - 84
     - 748
     - 38,516
     - 5,372
     - -3.7
     - 21.45
   * - x12d
     - as x12c with a hold margin of 10 ps
     - 84
     - 996
     - 38,767
     - 5,398
     - -2.8
     - 21.54
   * - x12e
     - clusters within 20 um, leaves of 14 on BUFx12, SRAM gates one level up, margins 5 and 14 ps
     - 111
     - 504
     - 38,500
     - 5,402
     - 23.1
     - see below

The first trial showed that balancing to the latest branch undoes the gain.
A few clones whose registers were spread over 50 um came 60 ps late, and
every other branch was padded up to them. x12c then broke the TT clock-pin
slew limit on the same estimates (108 ps on a lane's r1 registers, 123 ps on
an SRAM gate that had moved onto a trunk net). The clones' span limit, the
smaller leaves and the SRAM gate one level up brought the worst clock pin to
46.9 ps in x12e, where run 11's database reads 67.9 ps (57.8 ps at sign-off).

Release run
-----------

Run 12 is ``make signoff`` from a clean clone of 2d8faea with an empty build
folder and an empty home folder, 8 threads.

.. code-block:: text

   Clock gate clones: 360 added to 55 gates, at most 16 registers within 20 um each
   460 branch roots, mean register arrival 273.4 ps at the slow corner
   Branch balancing inserted 111 delay buffers
   Restitched 4880 scan flops by clock leaf: links across leaf nets 1486 -> 610
   [INFO RSZ-0032] Inserted 491 hold buffers.
   Slow corner hold after repair: 19.6 ps, margin 14 ps
   groute: WNS 23.1 ps, TNS 0.0 ps, worst hold 3.9 ps, 38500 cells, 5402.4 um2 of cells
   Detailed route left 0 violations
   13 hold buffers added at a margin of 5 ps, 0 route violations
   SIGNOFF PASS mukdahan_fdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 37 minutes to GDS (detailed route 14 minutes, ECO 10) and the
sign-off checks 24 more. The lock was compared and passed. Every own check
passed.

.. list-table:: Release 1.1 (run 11) and run 12, sign-off figures
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - logic power at TT, workload (mW)
     - 25.95
     - 21.34
   * - clock network power (mW)
     - 8.67
     - 5.49
   * - sequential power (mW)
     - 8.75
     - 8.77
   * - combinational power (mW)
     - 8.53
     - 7.08
   * - placed cells
     - 39,288
     - 35,116
   * - hold buffers
     - 4,305
     - 517
   * - delay buffers
     - 246
     - 111
   * - cell area (um2)
     - 5,600.5
     - 5,304.7
   * - clk mean insertion at SS (ps)
     - 323.6
     - 236.1
   * - clock skew (ps)
     - 46.5
     - 41.2
   * - clock-pin slew at TT (ps)
     - 57.8
     - 39.0
   * - port-register skew at SS (ps)
     - 18.3
     - 20.4
   * - setup, func at SS (ps)
     - +20.0
     - +33.4
   * - hold at SS, TT, FF (ps)
     - +15.7, +12.7, +5.6
     - +20.7, +12.2, +4.6
   * - static IR drop, VDD and VSS
     - 1.34%, 1.09%
     - 1.31%, 1.06%
   * - stall register to its endpoints (own-stall, ps)
     - +119.6
     - +160.0

Fast-corner hold missed this job's own margin of 5 ps by 0.4 ps, on the scan
link from u_reader.read_last to a lane register's SI. The ECO read the same
4.6 ps after its repair at a margin of 5 ps: repair_timing stopped short of
its margin there, and the flow's extracted reading agreed with sign-off's.
Commit b460959 raises the ECO margin to 8 ps.

Not done in this run: the ECO still takes the clock nets' rule off for its
routing, and no threshold swap or down-sizing runs after routing.

The ECO stage alone was then run again at a margin of 8 ps on a copy of run
12's build folder (flow of b460959), and sign-off's slack, clocks and
electrical checks were run on the result: 90 more hold buffers (594 in all),
FF hold +8.0 ps, TT +12.6 ps, SS +20.6 ps, setup at SS +33.4 ps, clock-pin
slew 39.0 ps, all three checks passed. The other checks were not run on it.

Run 13 (release 1.2)
--------------------

Run 13 is ``make signoff`` from a clean clone of b460959 with an empty build
folder and an empty home folder, 8 threads, in a checkout where the lock is
compared. It repeated run 12 to detailed route, and its ECO matched the copy
above:

.. code-block:: text

   90 hold buffers added at a margin of 8 ps, 0 route violations
   final: WNS 33.4 ps, TNS 0.0 ps, worst hold 8.0 ps, 38590 cells, 5411.6 um2 of cells
   SIGNOFF PASS mukdahan_fdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own-checks-fail: PASS, every own check rejected its damaged input

Sign-off read logic power 21.36 mW (73.76 mW with the SRAMs), 35,193 placed
cells of 5,312.5 um2, 594 hold buffers, setup +33.4 ps at SS, hold +20.6,
+12.6 and +8.0 ps at SS, TT and FF, clock-pin slew 39.0 ps at TT and
port-register skew 20.5 ps. Every own check passed. ``make views`` on the same
build built and read back every view, with the SS model within 2 ps of the
block on 20 of 24 judged figures. ``make power-breakdown`` and
``make integration-figures`` were not run on run 13.
