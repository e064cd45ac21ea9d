Layout runs
===========

Each row is one run of the flow at the slow corner (SS, 0.63 V, 100 C) for
setup and the fast corner (FF) for hold, with the constraints of its commit.
Slack is the worst slack over every path group in ps, from the flow's own
report (``make layout-report``); sign-off's figures are in the run records.
Cells count every standard cell but fill, taps and decap.

.. list-table::
   :header-rows: 1
   :widths: 6 16 12 9 9 9 9 7 7 16

   * - Run
     - Source
     - Stage
     - Setup
     - TNS
     - Hold
     - Overflow
     - DRC
     - Util. %
     - Cells (area um2)
   * - r1
     - working tree, 22:41
     - placed
     - -90 / -26
     - n/a
     - n/a
     - n/a
     - n/a
     - 51.9
     - 93,671 synthesized
   * - r2
     - working tree, 23:14
     - clock tree
     - -83
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 80,878 synthesized
   * - r3
     - working tree, 23:26
     - routed
     - +41.9
     - 0
     - +9.9
     - 0
     - 0
     - 53.2
     - 93,550 (13,675)
   * - r4
     - working tree, 00:16
     - routed, ECO
     - +94.9
     - 0
     - +10.0
     - 0
     - 0
     - 53.2
     - 94,005 (13,770)
   * - r5
     - commit 30a553f
     - routed, ECO, GDS
     - +39.3
     - 0
     - +9.2
     - 0
     - 0
     - 52.9
     - 85,465 (12,539)
   * - r6
     - commit f17dcb5
     - routed, ECO, GDS
     - +88.8
     - 0
     - +10.0
     - 0
     - 0
     - 53.2
     - 99,188 (14,130)
   * - r7
     - commit cc1b0fb
     - routed, ECO, GDS
     - +69.0
     - 0
     - +9.9
     - 0
     - 0
     - 53.0
     - 89,543 (12,982)
   * - r8
     - commit df7c83f
     - routed, ECO, GDS
     - +54.1
     - 0
     - +10.1
     - 0
     - 0
     - 53.0
     - 88,707 (13,048)
   * - b1
     - base e09c85d, stepping B 88a6f0c
     - metal ECO, GDS
     - +54.1
     - 0
     - +10.1
     - n/a
     - 0
     - 53.0
     - 88,707 (13,048)

Runs r1 to r4 used RTL that was still being written, so their netlists cannot
be rebuilt. They are kept because each decided something about the flow.

r1: placement density
---------------------

The first netlist (93,671 cells, the tracker at 32 entries) placed at -90 ps
with a target density of 0.62 and at -26 ps with 0.80, with no overflow in
either global-route estimate. The flow keeps 0.80. The paths of the two runs
were not compared, so the cause of the difference is not known.

r2: clock gates clocked early
-----------------------------

After the clock tree the tracker's clock-gate enables missed setup by up to
83 ps. The tree clocked the ICG cells about 119 ps ahead of the registers
behind them, so each enable lost that much of its cycle. Cloning the clock
gates halved the gap but made setup worse before repair, so it was left out.
The next run (r3) started from a newer netlist and met timing after the tree,
with the gates still clocked about 64 ps early, which remains a risk on the
tracker's enable paths.

r3: first routed layout
-----------------------

With no overflow and setup within the target at global route, the design was
routed in detail. The router left no violation, and setup improved from
+22 ps at global route to +42 ps after extraction.

r4: hold in shift mode
----------------------

A sign-off run of ``slack,electrical`` on the r3 flow with only the functional
constraints loaded failed hold in shift mode by up to 67 ps on 140 to 211
endpoints, on paths between clocks that shift mode times together. The clock
tree and routing stages now load both modes as four scenes (func and shift,
slow and fast), and the ECO repairs them together. The next sign-off run
passed setup (+96 ps) and hold (+10 ps) in both modes.

r5: tracker depth 24, the first committed layout
------------------------------------------------

Synthesis at depth 32 gave 83,135 cells, and depth 24 gave 73,163, the
nearest the plan's 50,000 that the specification accepts. The flow ran from a
clean worktree of commit 30a553f to GDS in 8 minutes 46 seconds on 8 threads.
Layout added 12,302 cells: port and repair buffers, hold cells and the clock
trees. The north-edge port registers arrive within -5.7 to +8.9 ps of their
clock's mean at the slow corner, and the memories' clock pins within +0.3 to
+9.6 ps.

From ``make layout-report REPORT_STAGE=5_eco``::

   figure setup_worst_slack_slow_ps          39.3
   figure hold_worst_slack_fast_ps           9.2
   figure hold_worst_slack_shift_fast_ps     11.0
   figure global_route_overflow_edges        0
   figure router_drc_markers                 0
   figure cells                              85465
   figure utilization_pct                    52.94
   figure slvt_cells_pct                     0.00


The whole sign-off of this layout (``signoff run``, 96 minutes on 4 cores)
gave 13 checks passed. Among the layout checks placement, grid, routing,
macros, lvs, drc, parasitics, corners and slack passed (setup +50.7 ps,
hold +9.2 ps). Its failures and what followed:

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Check
     - Sign-off's report
     - Fix
   * - electrical
     - 20 pins over the 0.32 ns slew limit, on the scan enable nets
     - a buffer tree for ``scan_en`` and repair with its case analysis
       lifted (r6)
   * - structure
     - lockup latches and 13 unread cluster inputs not listed
     - listed with their reasons
   * - crossings
     - chain-end flops of one clock driving ``scan_out`` timed on another
     - scan outputs taken as carrying nothing in func mode
   * - rtl
     - 826 registers unlike the RTL, among them PARAMS bits 3 to 5
     - synthesis ran at depth 24 while the RTL's default is 32; both are
       now 32
   * - clocks, sdc, constrained, exceptions
     - the func timing audit stopped after an hour at port 1,449 of 1,534
     - five times the tools' time
   * - bench, coverage, mutants, gatesim, power, ir
     - the bench did not build in the sign-off's Verilator
     - the bench's file list in design.json; the bench now passes
   * - goals, record
     - no workload figures (bench), no recorded run
     - open

r6: scan enable and spares
--------------------------

With ``scan_en`` held by case analysis the timer gives its nets no slew, so
repair left them as chains of buffers up to ten deep, and sign-off found 20
pins over the slew limit. ``flow/scan_enable.tcl`` now removes those buffers
and builds a tree of groups of at most 40 pins by location (585 buffers in
four levels), and the electrical repair and its report run with the case
analysis lifted. Spare cells now take fixed legal sites, since detailed
placement had spread each group by up to 7 um and left a core corner 15.5 um
from the nearest group. The tracker is back at its planned depth of 32, so
synthesis gave 85,834 cells. The flow ran from a clean worktree of commit
f17dcb5 in 8 minutes.

From ``make layout-report REPORT_STAGE=5_eco``::

   figure setup_worst_slack_slow_ps          88.8
   figure hold_worst_slack_fast_ps           10.0
   figure hold_worst_slack_shift_fast_ps     10.0
   figure global_route_overflow_edges        0
   figure router_drc_markers                 0
   figure cells                              99188
   figure utilization_pct                    53.23
   figure slvt_cells_pct                     0.00

The 12 chains hold 1,481 or 1,482 flops each. Port registers arrive within
-7.3 to +12.5 ps of their clock's mean, and the memories' clock pins within
-7.3 to +18.2 ps, at both corners. ``doc/layout.png`` is this run's routed
layout, drawn by ``scripts/layout_picture.tcl`` (``make gds`` writes
``build/pnr/final.png``) and reduced to 700 pixels with 48 colours by
ImageMagick.

Its whole sign-off (``signoff run -j 4``, patience 5) ran on the same
worktree. When this record was written these checks had ended: lock, size,
design, placement, structure, lvs, equiv, crossings, grid, rtl, bench (17 of
17), coverage, parasitics, electrical (13 of 13), slack (42 of 42), corners,
routing and power passed, and ir failed. Setup slack is +89.1 ps in func and
+696.5 ps in shift at SS, and hold +9.7 ps and +9.9 ps at FF::

   FAIL  ir           0 of 2 items passed, 3411 s
           fail drop/VDD: 5.9561 % (at most 3), 41.7 mV at u_clu_bridge.u_req_ram.u_macro (216.502, 125.184)
           fail drop/VSS: 4.4389 % (at most 3), 31.1 mV at u_clu_bridge.u_snp_ram.u_macro (105.64, 124.416)

drc, clocks, sdc, constrained, exceptions, gatesim, mutants, macros and
goals were still running. The mutant check is expected to stop as the
pending list says, and the goals on throughput are open.

The project's own checks on this layout (``make check-floorplan own-checks``)
all pass::

   84 passed, 0 failed
   PASS scan shift: 12 of 12 chains shift, 17778 flops, 1546 cycles at 100 MHz
   PASS reset check: 0 unknown control outputs after reset (RTL and netlist)
   PASS spares: 1.89% of standard-cell area in 122 groups, every core point within 14.8 um, 345 of 345 flops clocked and chained
   PASS threshold share: SLVT 0.0% of cells, limit 28%

r7: tracker depth 24 with the WR_DONE queue
-------------------------------------------

A writeback's tracker entry now frees once its WR_DONE is queued (review row
27). That also cured the three bench runs that had failed at depth 24, so the
tracker is built at 24, the accepted depth nearest 50,000 cells. Synthesis of
commit cc1b0fb gave 77,114 cells, against 85,834 at 32, and layout 89,543. The
flow ran from a clean worktree in 10 minutes 45 seconds on 4 threads::

   figure setup_worst_slack_slow_ps          69.0
   figure hold_worst_slack_fast_ps           9.9
   figure hold_worst_slack_shift_fast_ps     9.9
   figure global_route_overflow_edges        0
   figure router_drc_markers                 0
   figure cells                              89543
   figure utilization_pct                    53.03

Its whole sign-off passed lock, size, design, placement, structure, grid,
crossings, lvs, rtl, power, parasitics, electrical, slack, corners, equiv,
macros, routing, bench and coverage, and ir failed as in r6 (5.96% and
4.49%). drc passed later. While it ran, a seed sweep of the bench showed that
the random run failed for about one seed in five, so the RTL and bench moved
on. Its gate-level runs then failed 20 of 24, every one from random start
values and from all ones::

   FAIL  gatesim      4 of 24 items passed, 6150 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: 267 errors,
           after: BENCH ERROR at ring cycle 1120: home answered 2 (1 retry, 2 ordered, 3 WB_GO,
           4 WB_DROP) to op 1 line 007a22facc stop 7 tag 3 ...; allowed 1/1

The cause was in the bench: a new entry of an associative array of
structures took its other fields from the random start values, so a freed
home line came back reserved for a random stop (review row 41). The bench's
structures now start at zero, and ``make bench-seeds`` runs each test once
from random values.

r8: seed sweep fixes and the new power grid
-------------------------------------------

``make bench-seeds`` runs every test with three more seeds and the random run
with 40. At commit cc1b0fb it passed 64 of 73 runs, and the random run failed
32 of seeds 1 to 200. The causes, each a row of ``doc/design_review.rst``
(28 to 40), were five design faults (a data ring that could stop on write
data waiting for a command entry, a grant that overtook a WBBUF, memory read
beats lost in a link reset, write data matched to a read's entry under a
reused tag, and the EVICT of an E line, now forbidden) and eight checks of the
bench that were stricter than the specification. At commit 57086af the sweep
passes 73 of 73, and the random run passes all of seeds 1 to 200.

The power grid gives the register files M5 straps of their own every 1.08 um
and halves the M7 pitch to 10.8 um (``flow/pdn.tcl``). A sign-off run of
power and ir on a layout with this grid read 1.36% on VDD and 2.02% on VSS,
against 5.96% and 4.44% before. The M7 straps cost 6.5% of that layer's
routing capacity, of which the signal wires use under 10%.

Commit df7c83f, from a clean worktree, 4 threads::

   figure setup_worst_slack_slow_ps          54.1
   figure hold_worst_slack_fast_ps           10.1
   figure hold_worst_slack_shift_fast_ps     10.1
   figure global_route_overflow_edges        0
   figure router_drc_markers                 0
   figure cells                              88707
   figure cell_area_um2                      13048.0
   figure utilization_pct                    53.04
   figure slvt_cells_pct                     0.00

Setup is 15 ps below r7's. The worst path now runs inside the home tracker,
from a waiting-set bit to the registered choice of the next stop, and has not
been looked at further. The die is 285.282 x 144.990 um and the core 280.962
x 140.670 um (39,523 um2). A second build of the same sources in another
worktree gave a byte-identical placed database.

``doc/layout.png`` is this run's routed layout (``make gds`` writes
``build/pnr/final.png``, reduced to 700 pixels with 48 colours by
ImageMagick).

Its whole sign-off (``signoff run -j 4 --record``, patience 5) ran from a
clean worktree at commit 57086af, which builds the same layout as df7c83f
(the content stamps rebuilt nothing). When this record was written these
checks had passed: lock, size, placement, structure, grid, design, lvs,
equiv, crossings, routing, coverage, power, parasitics, electrical, slack,
corners, macros, ir, rtl, bench and drc. Worst slack from its timing reports:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +64.4 ps
     - +31.1 ps
   * - func
     - FF
     - +278.2 ps
     - +9.9 ps
   * - shift
     - SS
     - +700.9 ps
     - +31.1 ps
   * - shift
     - FF
     - +856.6 ps
     - +9.9 ps

The run ended in 2 hours 1 minute::

   PASS  drc          3 of 3 items passed, 6620 s
   PASS  exceptions   3 of 3 items passed, 6893 s
   PASS  constrained  19 of 19 items passed, 6895 s
   PASS  clocks       22 of 22 items passed, 6895 s
   PASS  sdc          22 of 22 items passed, 6898 s
   OPEN  mutants      1 of 2 items passed, 7254 s
   OPEN  goals        1 of 3 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row bayamo_rs:record: remove the row
   SIGNOFF FAIL bayamo_rs (not signed off): 25 passed; failed: gatesim, record; open: mutants, goals

The timing audit passed for the first time (each of its two runs took about
70 minutes). gatesim failed 22 of 24 as in r7, and the mutant check fell
short, both on the bench of this commit. ``runs/signoff.csv`` is this run's
figures as ``signoff run --record`` wrote them, and the pending row for the
record is gone. Its bench is that of commit 57086af, before the fix of review row
41 and the mutant tests, so its gatesim and mutants results will not stand
for the frozen design.

The function group ran again at commit 331f672, with the bench's last changes
(``signoff run --only bench,coverage,mutants,gatesim,power,goals``, 35
minutes)::

   PASS  bench        17 of 17 items passed, 1094 s
   PASS  coverage     3 of 3 items passed, 1262 s
   PASS  gatesim      24 of 24 items passed, 1461 s
   PASS  power        5 of 5 items passed, 1770 s
   PASS  mutants      2 of 2 items passed, 2080 s
   OPEN  goals        1 of 3 items passed, 0 s
           fail bench_req_flits_per_kcycle: 875 (at least 980)
           fail bench_dat_flits_per_kcycle: 965 (at least 980)

Coverage is 98.8% of lines and 97.6% of branches, the mutant check caught 27
of 30 over all modules and 18 of 20 in control logic, and the workload draws
132.1 mW at TT, 102.4 mW of it in the memories.

The project's own checks on this layout (``make check-floorplan own-checks``)
all pass::

   84 passed, 0 failed
   PASS scan shift: 12 of 12 chains shift, 16869 flops, 1470 cycles at 100 MHz
   PASS reset check: 0 unknown control outputs after reset (RTL and netlist)
   PASS spares: 1.88% of standard-cell area in 123 groups, every core point within 14.7 um, 317 of 317 flops clocked and chained
   PASS threshold share: SLVT 0.0% of cells, limit 28%

After three more bench checks (survivors 5, 16 and 104), the function group
ran once more at commit 829b148 (33 minutes)::

   PASS  coverage     3 of 3 items passed, 1256 s
   PASS  bench        17 of 17 items passed, 1277 s
   PASS  gatesim      24 of 24 items passed, 1452 s
   PASS  power        5 of 5 items passed, 1693 s
   PASS  mutants      2 of 2 items passed, 1959 s
   OPEN  goals        1 of 3 items passed, 0 s

The mutant check caught 29 of 30 and 18 of 20, coverage is 98.8% of lines
and 97.4% of branches, and every bench figure equals the one recorded in
``runs/signoff.csv``.

b1: stepping B on the routed base
---------------------------------

Stepping B was built by ``flow/eco_b.tcl`` (commit 88a6f0c) on the final
database of the base, which ``make eco`` had built from commit e09c85d. The
ten cells of the override and the flag took free spares from five groups:

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 22 22

   * - Role
     - Master
     - Spare
     - From the hook (um)
     - From the status mux (um)
   * - retry_three
     - NOR2x1
     - spare_75_0_2
     - 58.8
     - 73.4
   * - retry_three_n
     - INVx1
     - spare_74_1_4
     - 38.4
     - 53.0
   * - link_ok
     - NOR2x1
     - spare_81_0_2
     - 38.7
     - 66.0
   * - override_blocked
     - NAND2x1
     - spare_79_0_1
     - 17.1
     - 25.5
   * - override_enable
     - NOR2x1
     - spare_79_2_2
     - 16.4
     - 26.2
   * - reserved_other
     - NOR2x1
     - spare_79_1_2
     - 16.5
     - 26.1
   * - override_next
     - AO22x1
     - spare_79_0_5
     - 16.1
     - 26.5
   * - override_flag_d
     - NAND2x1
     - spare_79_1_1
     - 16.8
     - 25.8
   * - override_flag
     - SDFHx1
     - spare_79_0_0
     - 18.0
     - 24.7
   * - ring_reset_n
     - INVx1
     - spare_80_0_4
     - 18.0
     - 46.2

Distances run centre to centre, along x plus y. retry_three sits 3.6 um
from the request register that it decodes. The plan's table has nine cells.
``link_ok`` and the synchronized ring reset in its true polarity exist in
the base only inside unnamed gates and repair inverters, so a NOR2 rebuilds
``link_ok`` from the QN pins of the link-up and link-reset registers, and an
inverter follows the reset synchronizer's QN. The plan's inverter of
``take_reserved`` is not needed, because the base already has that signal
inverted (below). The order strobe is taken at the D pin of
``u_cfg_regs.events[3]``, where it is gated by the ring reset, which the
flag's own reset gate makes redundant.

The first version took ``take_reserved`` from the AND2 that the hook's
output drives. Its fan-in shows that its other input is the decision enable
(an OR4 of the link, hold, stage D valid and stale-writeback terms, then an
inverter), not the reservation match, so the flag would have been set by any
order of a request with a count of 3, a free entry included. The base's
order strobe is built from an OAI21 (two clones) with the hook's output at B
and the OR of the reservation matches at A1 and A2, and the table now takes
its output as ``take_reserved`` inverted.

The 26 touched nets were routed in about 10 seconds on 4 threads with no
router violation, while the other 89,030 nets were held. Against the base's
final DEF, the components, pins, special nets and every other net are
unchanged. Timing from ``make stepping-b-report`` equals the base's with
both versions (setup +54.1 ps at SS, hold +10.1 ps at FF in both modes, 0
router markers), and in the first the path through the flag's AO22 and
NAND2 ended at the flop with 156 ps of setup slack.

The base-layer XOR (``make base-layer-xor``) found 0 differences on each of
the 18 layers up to M1. On a copy with the westmost NAND2x1 moved by one site
it failed, with 16 of 18 layers differing.

A partial sign-off of the first version (``--only
frozen,placement,routing,antenna,grid,parasitics,slack,electrical,corners,lvs,drc,goals``,
29 minutes on 4 jobs) gave::

   PASS  placement    4 of 4 items passed, 49 s
   PASS  grid         7 of 7 items passed, 160 s
   FAIL  frozen       7 of 8 items passed, 340 s
           fail layer/M1: 25 changes: _02385_ (VIA12 new at 132.975 72.441), ...
   PASS  lvs          7 of 7 items passed, 412 s
   PASS  electrical   13 of 13 items passed, 855 s
   PASS  parasitics   3 of 3 items passed, 860 s
   PASS  slack        42 of 42 items passed, 863 s
   PASS  corners      11 of 11 items passed, 863 s
   PASS  routing      5 of 5 items passed, 1042 s
   PASS  drc          3 of 3 items passed, 1708 s
           note: the deck ran on 87 of the die's 435 windows; --seed draws others
   FAIL  goals        5 of 9 items passed, 0 s
           fail die_area_um2/min: 41363 (at least 41700)

cells_added, cells_removed, cells_resized and cells_moved were all 0. The
three throughput goals had no figure, because the bench did not run, and the
die area goal, locked after the base was built, fails on the base's outline,
which a metal-only change cannot move. The worst slack equals the base's of
run r8 to within 1 ps (func SS setup +64.4 ps and hold +31.1 ps, FF hold
+9.9 ps, shift SS setup +700.9 ps).

Every M1 change that frozen found is a new VIA12 on a pin of a rerouted net.
The ECO now writes those nets to ``frozen_except.toml`` with the reason, and
the configuration includes it. A first list of every rerouted net failed,
because two of them only took over vias that the base had at the same places
on the spares' tie nets::

   FAIL  frozen       8 of 9 items passed, 191 s
           fail listed: 2 frozen.except names that match no change: _16456_, _16549_

The ECO now lists only the nets that own a V1 via or M1 shape that is new or
gone, and frozen passed on the first version::

   PASS  frozen       9 of 9 items passed, 169 s
           note: layer/M1: frozen.except allows 25 changes

The ten-cell version of commit 88a6f0c was signed off again with ``--only
frozen,placement,routing,grid,parasitics,slack,electrical,corners,lvs,goals``
(19 minutes on 3 jobs), drc and antenna left out::

   PASS  placement    4 of 4 items passed, 48 s
   PASS  frozen       9 of 9 items passed, 240 s
           note: layer/M1: frozen.except allows 24 changes
   PASS  lvs          7 of 7 items passed, 294 s
   PASS  grid         7 of 7 items passed, 417 s
   PASS  electrical   13 of 13 items passed, 692 s
   PASS  parasitics   3 of 3 items passed, 696 s
   PASS  slack        42 of 42 items passed, 698 s
   PASS  corners      11 of 11 items passed, 698 s
   PASS  routing      5 of 5 items passed, 1106 s
   FAIL  goals        5 of 9 items passed, 0 s
           fail die_area_um2/min: 41363 (at least 41700)

It rerouted 26 nets and added, removed, resized and moved no cell. Worst
slack, the same as the first version's but for FF setup:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +64.4 ps
     - +31.1 ps
   * - func
     - FF
     - +278.9 ps
     - +9.9 ps
   * - shift
     - SS
     - +700.9 ps
     - +31.1 ps
   * - shift
     - FF
     - +856.6 ps
     - +9.9 ps

``make handoff``, with the base's parasitics and timing from a sign-off run of
``signoff/bayamo_rs.toml --only parasitics,slack`` (setup +64.4 ps, hold
+9.9 ps) and stepping B's from the run above, wrote both revisions' views in
2 minutes on 4 threads. The fast Liberty's clock-to-output of ``cfg_ack``
starts at 119 ps against 237 ps in the slow one, so each corner's view holds
its own delays.

The equivalence checker compared the final netlist with the RTL of
``eco/rtl_stepping_b.patch`` (from the stepping B sources, applied to this
commit's RTL) and its synthesis, with the project's job
(``tools/eqcheck/prove.py``). The base's final netlist against the base's
RTL, with the same job, is equivalent (4 minutes on 4 threads). For stepping
B the verdict was INCONCLUSIVE (exit 2) with both versions. With the second,
the synthesis hints left one compare point undecided when their budget ran
out, ``u_cfg_port.ring_rdata[3]``, the register that reads STATUS[3] and so
the flag, whose register has no partner by name. The flag's set condition is
therefore not proved, and the AND2 of the first version shows that an
unproved one can be wrong.
