Spare flops off the clock tree (runs 19 to 21)
==============================================

Run 18 met every target of release 1.3 but the logic power, 21.40 mW
against 21.20 mW (runs/run16.rst). Its spares took 0.381 mW, 0.124 mW in
the spare flops' clock pins and 0.256 mW in the tree cells that drove them.
The tree builder clustered the scattered spare flops into short branches of
their own, and the flow's branch balancing padded each of them to the mean
register arrival. The tree had 137 clock delay buffers and 193 tree
buffers, against 111 and 181 in release 1.2.

The clock tree stage now takes the spare flops off ``clk`` before the tree
is built and balanced, and hangs each one on a clock net afterwards, before
the scan reorder and the timing repair. No buffer is added for them, and a
tied clock pin stays out, since the timer and sign-off read it as an
unclocked register. Runs 19 to 21 chose the net.

Run 19: trial at global route
-----------------------------

Run 19 copied run 18's build folder and ran the clock tree stage and global
route at 8 threads, so everything up to the stitched database is run 18's.
Its first version took only the ungated leaves that clock registers, of
which there are 44, because most registers sit behind clock gates. The
farthest spare flop was then 78.5 um from the nearest pin of such a leaf.
The stage was stopped and changed to take every net of the ungated tree
that a tree buffer drives, nets ahead of the clock gates included, but no
net that feeds an SRAM clock gate. That gave 191 nets and 9.21 um at most.

The TT logic power was estimated on the stage databases with sign-off's
workload activity and the placement parasitics, in a scratch session that
is not part of the flow. It reads higher than sign-off, so only the change
counts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - run 18
     - run 19
   * - clock delay buffers, tree buffers
     - 137, 193
     - 111, 181
   * - estimated logic power after the tree
     - 21.876 mW
     - 21.546 mW
   * - estimated logic power at global route
     - 21.922 mW
     - 21.590 mW (-0.33)
   * - worst setup at SS, worst hold at FF (global route)
     - +20.3 ps, +3.1 ps
     - +18.5 ps, +2.2 ps
   * - wire length, overflow
     - 272,827 um, 0
     - 272,888 um, 0

Run 20: the first full build
----------------------------

Run 20 is ``make signoff`` of commit a0fdc38 from a clean clone with empty
build and home folders, 8 threads, with the lock compared. It gave::

    SIGNOFF PASS mukdahan_fdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check passed, the spare access check's failing case among
them, so ``make signoff`` ended with status 0. The logic power fell to
21.145 mW (``make power-breakdown``), and every other target of release 1.3
was met. The tree had 111 delay buffers and 181 tree buffers.

Two figures then showed that the spare flops sat too high in the tree. Of
the 90, 64 arrived at SS before the earliest register (111.0 to 251.3 ps,
against 218.9 to 260.8 ps for the registers in sign-off's timing). The
block's SS timing model, which ``make views`` writes from the routed
database, took its shortest clock tree path from a spare flop: 67.7 ps,
against 167.4 ps in run 18. A top-level tree balanced to that figure would
take the block's internal clock skew for 160 ps. Sign-off's worst clock-pin
slew at TT, 53.6 ps, was also on a spare flop (``spare_g18_sdfhx1_0``, on a
net ahead of clock gates), while the registers' worst was 35.6 ps.
Release 1.3's limit is 55 ps.

Run 21 therefore hangs each spare flop on the nearest leaf of ``clk`` that
already clocks registers, gated or not. The spare then arrives with the
registers of its leaf. At the clock tree stage, with placement parasitics,
the spares arrived at 255.8 to 299.6 ps and the registers at 249.2 to
299.7 ps, and the farthest spare was 6.86 um from a pin of its leaf, of 459
leaves. Global route gave +16.9 ps of setup at SS, +3.4 ps of hold at FF,
no overflow, and an estimated 21.579 mW.

A spare flop on a gated leaf is clocked only while that gate is open. A
metal-only change that needs a free-running clock moves the clock pin to
an ungated leaf (specification, section Spares).

Run 21: release 1.3
-------------------

Run 21 is ``make signoff`` of commit 21c8930 from a clean clone with empty
build and home folders, 8 threads, with the lock compared. It gave::

    SIGNOFF PASS mukdahan_fdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed, the failing cases were rejected, the spare access
check's among them, and ``make signoff`` ended with status 0. The ECO::

                                           before      after
    slow setup (ps)                          37.8       24.5
    fast hold (ps)                           -4.6        8.9
    hold buffers                              620        702
    cell leakage at SS (uW)                257.24     115.29
    stall register, setup at SS (ps)        153.6      152.9
    delay broadcast, setup at SS (ps)       192.0      136.4
    6832 cells moved to RVT and 515 down-sized at a setup margin of 30 ps
    499 stall cone, 1014 delay broadcast and 227 AHB output cells and the spares kept their masters

The floorplan check on the final database::

    PASS: 90 spare groups, each of the 14 cells of SPARE_GROUP (0 not: )
    PASS: spares take 140.4 um2, 2.59% of the 5413.9 um2 of other cells, within 1.5% to 3.0%
    PASS: every one of 4880 registers lies within 15 um of a complete spare group (worst 13.28 um, u_xbus.west_data\[111\]$_DFF_P_)
    PASS: every spare input is tied within its group or clocked from clk, and every spare output is open (0 not: )
    PASS: the 1260 spares of 4_spares.odb keep their masters, places and orientations (0 not: )

and the trial change::

    check-spare-access: PASS, 1080 trial nets through 90 groups routed with 0 violations; every one of 3690 spare pins is routed, on a tie net or a trial net

.. list-table:: Release 1.3's own targets, runs 18, 20 and 21 (sign-off unless named)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - run 18
     - run 20
     - run 21
   * - logic power at TT (target 21.20 mW)
     - 21.397 mW
     - 21.145 mW
     - 21.052 mW
   * - spares' share of it
     - 0.381 mW
     - 0.123 mW
     - 0.116 mW
   * - clock delay buffers, tree buffers
     - 137, 193
     - 111, 181
     - 111, 181
   * - setup, func at SS (target +20 ps)
     - +28.8 ps
     - +22.4 ps
     - +23.9 ps
   * - hold at FF (target +5 ps)
     - +9.4 ps
     - +7.7 ps
     - +8.9 ps
   * - clock-pin slew at TT (target 55 ps)
     - 37.5 ps
     - 53.6 ps, a spare flop
     - 41.4 ps
   * - spare flops' arrival at SS, registers'
     - 225.9 to 253.2 ps, 218.0 to 260.5 ps
     - 111.0 to 251.3 ps, 218.9 to 260.8 ps
     - 220.7 to 252.8 ps, 218.5 to 252.9 ps
   * - stall register, delay broadcast (target +60 ps, own-stall)
     - +132.2, +136.7 ps
     - +152.6, +131.8 ps
     - +152.9, +136.4 ps
   * - hold buffers (target 2,000)
     - 610
     - 732
     - 702
   * - cell area without the spares (target 5,330 um2)
     - 5,313.7 um2
     - 5,318.8 um2
     - 5,314.8 um2

The logic power is 0.148 mW under the target (runs/power_run21.rst). The
hand-off views were built and read back on run 21's build (``make views``),
and the model check judged 20 of 24 SS figures, all within 2 ps. The SS
model's shortest clock tree path to a register is 166.5 ps (rise) again,
against 67.7 ps in run 20 and 167.4 ps in run 18, and ``ahb_hreadyout``'s
clock-to-output is 346.8 ps (rise, 1.44 fF).

``signoff run signoff/mukdahan_fdr.toml --release`` on the same build, in a
folder of its own, gave::

    SIGNOFF PASS mukdahan_fdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst clock-pin slew at TT, 41.4 ps, is shared by a spare flop
(``spare_g10_sdfhx1_0``) and a register of the same leaf
(``eq_push_data[95]``). Setup at SS is 4.9 ps lower than in run 18, on a
crossing bus output (``xbo_data[105]``); the recovery stops at 30 ps on the
ECO's own extraction, and sign-off's reads lower on that path.

The clock tree stage did not repeat exactly in one case. Run 19's second
trial of this script, in a copy of run 18's folder and with another home
folder, mirrored 10,446 cells in the stage's detailed placement where run
21 mirrored 10,447, from the same stitched database. Its global route then
gave +16.9 ps and +3.4 ps where run 21 gave +16.8 ps and +4.3 ps. The cause
was not found. The two clean builds below agree.

Rebuild
^^^^^^^

Release 1.3's routed database is the start of the coming metal-only ECO, so
commit 21c8930 was built a second time: a clean clone, an empty build
folder and an empty home folder, ``make gds THREADS=8``, started while run
21's sign-off ran and held to 7 of the 15 cores, with run 21 held to the
other 8. The two final DEFs are the same, byte for byte::

    $ cmp release/final.def rebuild/final.def && echo same
    same
    $ sha256sum release/final.def rebuild/final.def
    2604b814e518d712...  release/final.def
    2604b814e518d712...  rebuild/final.def

The synthesized netlist, every stage database from the stitch to the ECO,
and the final netlist are the same as well. The GDS files have the same
size and 5,236,935 records each, and differ in the library's BGNLIB record
and 143 BGNSTR records, which hold the modification dates that the stream
writer takes from the clock, and in no other record. So ``make`` rebuilt
release 1.3's routed database exactly in these two environments at 8
threads; other environments follow below.

Rebuilds in other environments
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The two builds above agree, but a clean ``make signoff`` of 21c8930 in
another folder, with an empty home folder and 8 threads, did not. Its clock
tree stage mirrored 10,446 cells where run 21 mirrored 10,447, and its final
DEF has sha256 ``e3cda315e37d1656...``. That build still gave SIGNOFF PASS.

We ran the clock tree stage alone from copies of run 21's stitched database
(``7_stitch.odb``, sha256 ``f30f4874...``) through the make rule's own
recipe. Every run used 8 threads, and they ran one at a time. The source is a
tar of 21c8930 in ``FOLDER/src`` with ``build`` linked to ``FOLDER/build``::

    cd FOLDER/src
    env -i HOME=H PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin \
      FLOW_HOME=/opt/orfs/flow LANG=C.UTF-8 TERM=xterm make THREADS=8 \
      --eval 'cts-only: ; $(call run_stage,$(TWO_CORNERS) $(OPENROAD) $(FLOW_DIR)/cts.tcl,cts)' cts-only

The environment of each openroad process was read from ``/proc``.
Address-space randomization was on (``randomize_va_space`` 2, personality 0).

.. list-table:: Clock tree stage from run 21's stitched database, 8 threads
   :header-rows: 1
   :widths: 34 16 14 12 24

   * - environment of openroad
     - HOME (characters)
     - PWD (characters)
     - mirrored
     - ``8_cts.odb`` sha256
   * - run 21 (``release21``)
     - 32, inferred
     -
     - 10,447
     - ``2dfb04f5...``
   * - folder ``a``, twice
     - 41
     - 40
     - 10,447
     - ``2dfb04f5...`` both
   * - longer folder, twice
     - 74
     - 73
     - 10,446
     - ``3b613e13...`` both
   * - folder ``a``, one more variable of 66 bytes
     - 41
     - 40
     - 10,447
     - ``2dfb04f5...``
   * - folder ``b``, home ``home_b``
     - 41
     - 40
     - 10,447
     - ``2dfb04f5...``
   * - folder ``a``, long home
     - 74
     - 40
     - 10,446
     - ``3b613e13...``
   * - folder ``a``, long home, under strace
     - 74
     - 40
     - 10,446
     - ``3b613e13...``
   * - longer folder, short home
     - 41
     - 73
     - 10,447
     - ``2dfb04f5...``
   * - longer folder, HOME a missing folder
     - 32
     - 73
     - 10,447
     - ``2dfb04f5...``
   * - folder ``a``, HOME ``/nope``
     - 5
     - 40
     - 10,446
     - ``3b613e13...``
   * - folder ``a``, HOME another missing folder
     - 74
     - 40
     - 10,446
     - ``3b613e13...``
   * - cleared environment, HOME and PATH pinned, folder ``a``
     - 32
     - 40
     - 10,446
     - ``3b613e13...``
   * - the same, longer folder
     - 32
     - 73
     - 10,447
     - ``2dfb04f5...``

``2dfb04f5...`` is run 21's and the rebuild's ``8_cts.odb``, and
``3b613e13...`` is that of run 19's trial. The two differ in one cell. Every
line of the stage's log before the mirroring is the same in both, the 111
delay buffers and 613 hold buffers included. From the written DEFs::

    < - _53823_ XNOR2x2_ASAP7_75t_R + PLACED ( 41148 13770 ) S ;
    > - _53823_ XNOR2x2_ASAP7_75t_R + PLACED ( 41148 13770 ) FS ;

What we found:

- The stage repeats exactly in one environment, so the result is not
  random between runs.
- It changes with the environment of the openroad process, and not with the
  build folder as such. With the rest of make's environment as it was, the
  home folder's path decided it. Neither a longer working folder nor an
  extra variable changed it. Once the environment was cleared and HOME and
  PATH pinned, the working folder decided it instead, through the PWD that
  the ``openroad`` launcher script sets. We found no simple rule.
- openroad opens nothing in the home folder (``strace -f -e trace=%file``
  of the stage), so only the string reaches the tool. The public source of
  ``optimize_mirroring`` visits nets of equal length in the order of a hash
  map keyed by the nets' addresses, which would tie the result to the
  process's memory layout. We did not check the source of the installed
  build.

A full build with the home folder of openroad pinned to 32 characters, as
long as run 21's, was also tried. This was a scratch copy of 21c8930 whose
``flow/flow.mk`` had
``OPENROAD := env HOME=/nonexistent/openroad/home/fixed openroad -no_init -no_splash -exit``,
with ``make final THREADS=8``, a folder of another length and a 74-character
home folder (51 min 44 s). Its ``1_synth.v`` to ``5_repair.odb`` and its
``7_stitch.odb`` equal run 21's. The detailed placement stage mirrored
12,343 cells against 12,342, and the stitch stage then wrote the same
database again. The clock tree stage mirrored 10,446, and the final DEF is
the other user's exactly::

    e3cda315e37d1656df17658db7bd4d7945fc74210b1d9c27588a6093b21dbe97  final.def
    final: WNS 25.4 ps, TNS 0.0 ps, worst hold 7.2 ps, 38700 cells, 5415.2 um2 of cells
      slow: worst setup 25.4 ps worst hold 31.0 ps
      fast: worst setup 215.7 ps worst hold 7.2 ps

So that build differs from run 21 only by the mirroring of ``_53823_``.
Neither change that we tried rebuilds run 21 in every folder: not the pinned
home folder (full build) and not the cleared environment with pinned HOME
and PATH (clock tree stage). No stage of the flow is changed.

Release 1.3's routed database is therefore kept in the repository as a
tape-out database would be. ``eco/base/final.def.xz`` is run 21's
``final.def`` packed with ``xz -9`` (3,760,288 bytes, from 40,532,245;
``gzip -9`` gave 5,532,056). ``eco/base/checksum.txt`` gives its sha256
(``2604b814...a45e4``), commit 21c8930 and run 21. The ECO starts from
this kept copy, and ``make`` still rebuilds release 1.3 from its commit for
that release's own sign-off.

.. list-table:: Targets of the kept base
   :header-rows: 1
   :widths: 26 56 18

   * - target
     - action
     - time
   * - ``eco-base``
     - unpacks the kept DEF to ``build/eco1/base/final.def``, and fails and
       removes that file unless its sha256 is the kept one
     - 1.6 s
   * - ``eco-base-guard-fails``
     - changes one byte of the kept DEF and passes only if ``eco-base``
       refuses it with its checksum message and leaves no start DEF
     - 3.3 s
   * - ``eco-base-compare``
     - prints the kept and the rebuilt sha256 (``REBUILT_DEF``, by default
       ``build/mukdahan_fdr/final.def``) and whether they are equal, and
       never fails
     - under 1 s

``eco-base-guard-fails`` itself failed when the record was given the changed
DEF's checksum. ``eco-base`` failed on a missing packed file and on a record
without a sha256. ``eco-base-compare`` reported the second build of the
release as equal and the pinned-home build as different.

Not checked: another machine, another thread count, the source of the
installed OpenROAD, and sign-off of the ``e3cda315`` DEF here (its figures
above are the flow's own; the sign-off figures are the other user's).

