Closure run 6 and the clock tree trials
=======================================

Run 6 took the frozen RTL through the flow of commit 7f5bf07: the outline
fixed at 139.104 x 99.360 um, a fanout limit of 32 in repair, and each scan
output gated by ``scan_en``. The clock tree was still the tree builder's own,
and hold repair kept the 10 ps margin of run 5. We ran the whole sign-off on
it (``signoff run`` with ``-D result=`` pointing at the run, without
``--record``) and the two netlist checks of our own that the changes touched.

Results
-------

.. code-block:: text

   final: WNS 16.8 ps, TNS 0.0 ps, worst hold -14.9 ps, 41178 cells, 5550.3 um2 of cells, utilization 58.4%
   Detailed route left 0 violations
   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row mukdahan_fdr:electrical:slew/*: remove the row
   OPEN  slack        32 of 36 items passed
         fail hold/func/SS: -0.00285 ns (at least 0), scan_in[6] to g_lane[3].u_lane.r7_real[2][25]$_DFF_P_/SI
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.045978 ns (at most 0.0444), g_lane[1].u_lane.r1_data[15]$_DFF_P_/CLK at 0.3634, mean 0.4094
   own-fourstate: PASS, ... netlist: PASS: 301 samples of 16 control outputs, none unknown
   own-scan-shift: PASS, 8 chains of 675, 674, 675, 675, 675, 674, 675, 157 flops

The fanout limit split the 65-load select of the per-block delay mux
(``u_timing_acc.read_index[0]``), and sign-off found no slew, capacitance or
fanout miss at any corner, so the slew row in the pending list had to go. The
gate on each scan output holds ``scan_out`` low in functional mode, and the
four-state simulation of the netlist passed. The scan shift simulation passed
through every chain and its gate.

Hold still missed on the head of chain 6 (-2.9 ps at SS, met at FF), the
port path that the global-route estimate cannot see (see run 5). Port-register
skew missed by 1.6 ps: four port registers sat 46 ps before the mean arrival
of 409 ps. Run 5 had passed the same check with 30.9 ps, so the stock tree
leaves no margin there.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, SS unless named)
     - run 5
     - run 6
   * - setup func SS / TT / FF (ps)
     - 21.3 / 151.1 / 206.4
     - 16.8 / 162.0 / 217.9
   * - hold func SS / FF (ps)
     - -13.5 / -8.1
     - -2.9 / +0.4
   * - setup shift SS (ps)
     - 385.8
     - 401.8
   * - slew misses
     - 21 pins
     - none
   * - port-register skew (ps, limit 44.4)
     - 30.9
     - 46.0
   * - cells, hold buffers
     - 40,895, 2,768
     - 41,178, 3,002

Clock tree
----------

The run 5 record shows where the 426 ps of insertion came from: the tree
builder's latency balancer put 71 BUFx12 delay buffers into the tree, 133 to
283 ps on every flop's path, and the flops ended about 100 ps later than the
slowest branch, which needed no padding. With ``-delay_buffer_derate 0`` it
still inserts them, and ``-balance_levels`` changed nothing. We built trees on
the stitched database of run 6 and repaired them as the clock-tree stage does,
with two threads, and read them at the end of that stage (placement
parasitics, slow corner):

.. list-table::
   :header-rows: 1

   * - tree
     - flop mean arrival (ps)
     - WNS after repair (ps)
     - hold buffers
     - worst port register from the mean (ps)
   * - stock, as run 6
     - 450
     - +4.2
     - 2,772
     - -52.7
   * - ``-no_insertion_delay``
     - 312
     - +12.4
     - 2,893
     - -107.8
   * - ``-no_insertion_delay`` and branch balancing, chains after the gates
     - 346
     - -0.5
     - 2,328
     - not read
   * - ``-no_insertion_delay`` and branch balancing, chains ahead of the gates
     - 346
     - +7.0
     - not read
     - -19.6

Without the balancer the gated flops trail the ungated ones by up to 165 ps,
which the port-register check cannot take. Our own branch balancing in the
clock-tree stage finds each branch root (a clock gate's output, or the net
above a run of ungated registers) and hangs a chain of BUFx12, about 24 ps
each, ahead of it, until the mean arrival of its registers meets the latest
branch's (352 ps). It added 260 buffers. The flops' arrival then spans 325 to
368 ps at SS. With the chains after the gates, the gates got their clock still
earlier against their flops and a stage-gate enable missed by 0.5 ps. With
the chains ahead of the gates the enable gains the chain's delay, and setup
came to +7.0 ps. The SRAM clocks are left early, as in the stock tree, since
their read paths and the hold of their inputs gain from it.

Decision: the clock-tree stage builds the tree without the balancer and
balances branches itself, and hold repair keeps 15 ps at global route (the
run 5 record derives it). Both go into run 7.

Not checked here: the balanced tree's port-register skew and hold at FF with
extracted parasitics (run 7 reads them), and the TT corner of the trials.
