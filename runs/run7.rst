Closure run 7
=============

Run 7 took the frozen RTL (ef4fe11) through the flow of commit fa610c3: the
clock tree built without the tree builder's latency balancer and balanced by
the flow, hold repair at 15 ps, and the post-route hold ECO stage. Its early
stages up to scan stitching were those of run 6, whose inputs it shares. We
ran the whole sign-off on it (``signoff run`` with ``-D result=``, without
``--record``) and every own check.

.. code-block:: text

   cts: WNS 6.8 ps (slow), worst hold 12.3 ps (fast), Branch balancing inserted 260 delay buffers
   groute: WNS 10.4 ps, TNS 0.0 ps, worst hold 10.2 ps, 42247 cells
   Detailed route left 0 violations
   Before: hold 10.0 ps (slow), 7.2 ps (fast), 0 endpoints under the 5 ps margin, 3858 hold buffers
   No hold miss within 5 ps: 11_eco.odb is 10_droute.odb unchanged
   PASS  clocks       16 of 16 items passed
   FAIL  slack        36 of 37 items passed
         fail pending/hold/*: nothing fails under the pending row mukdahan_fdr:slack:hold/*: remove the row
   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row mukdahan_fdr:electrical:slew/*: remove the row

The only failures left were the pending rows, whose misses no longer exist,
and the figure record, which still held run 5's hold, power and cell area.
The rows were removed and the record is rewritten by the release run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 5
     - run 6
     - run 7
   * - setup func SS / TT / FF (ps)
     - 21.3 / 151.1 / 206.4
     - 16.8 / 162.0 / 217.9
     - 21.9 / 161.7 / 216.5
   * - hold func and shift, SS / TT / FF (ps)
     - -13.5 / -8.7 / -8.1
     - -2.9 / -0.05 / +0.4
     - +10.5 / +12.0 / +7.4
   * - setup shift SS (ps)
     - 385.8
     - 401.8
     - 508.7
   * - slew, capacitance, fanout
     - 21 pins over
     - none
     - none
   * - clk mean insertion at SS (ps)
     - 425.7
     - 409.4
     - 305.0
   * - clock skew / port-register skew (ps)
     - not read / 30.9
     - not read / 46.0
     - 39.3 / 19.7
   * - hold buffers (on scan links)
     - 2,768 (381)
     - 3,002
     - 3,858 (1,522)
   * - placed cells (sign-off count)
     - not read
     - not read
     - 38,850
   * - IR drop VDD, power
     - 1.32%, 76.4 mW
     - not read
     - 1.32%, 78.3 mW
   * - own-fourstate / own-scan-timing
     - miss / -4.8 ps
     - pass / not run
     - pass / +13.3 ps SS, +9.1 ps FF

Each class
----------

- Hold at the ports and on the scan paths. The head of chain 6 is fed from
  ``scan_in[6]`` and clocked 61 ps after the mean arrival that the port budget
  counts from. Global route saw its port wire at twice the extracted
  capacitance, so repair on the estimate left it met. In run 7 sign-off finds no hold miss
  (worst +7.4 ps at FF), and the ECO stage, which times the extracted database
  with the extracted tree's port budgets, found nothing below its 5 ps margin.
  On run 5's database the same stage repaired that path with 11 buffers
  (-13.0 to +14.2 ps at SS, 0 route violations, 17 minutes at four threads). The margin of 15 ps at global route raised the hold
  buffers from 3,002 to 3,858, most of them on scan links, where a QN drives
  the next SI directly and the branches now differ by up to 40 ps.
- Electrical. The 65-load net was the select of the per-block delay mux,
  ``u_timing_acc.read_index[0]`` through one BUFx10. A fanout limit of 32 in
  the flow's repair split it and every other net above 32 loads.
- Four-state outputs. Each chain leaves through an AND with ``scan_en``, so
  ``scan_out`` is low in functional mode whatever its last flop holds. The
  scan shift simulation passes through every chain and gate.
- Setup and the clock tree. The worst setup paths are the clock-gate enables
  launched by ``core_rst_n`` (+21.9 ps) and the table reads into the Booth
  multipliers (+22.2 ps). The mean insertion fell by 120 ps, with less
  unshared clock on every path, but the stage gates whose branches took no
  chain still get their clock about 150 ps before their flops.
- Outline. The core is fixed in the flow's settings and held by the floorplan
  check, and the die is 14,341 um2 against 14,342.

If more setup margin were needed, the next attempt would place each large
stage gate at the middle of its flops and clone the gates of the 232-flop
stage per half lane, which shortens the branch below the gate that sets the
enable budget. The hold buffers on scan links would fall with a hold margin
that applies at the slow corner alone, where the estimate gap was measured.

Not run here: TT hold repair, a second seed of the DRC windows, and the
hand-off views (built from the release run).
