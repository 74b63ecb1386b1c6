Route 10: release 1.1, the SRAM seam at NW.b1 and one clean release run
=========================================================================

Route 10 is one ``make signoff THREADS=12`` from a clean checkout of 58a6f92: ``git clone``
of the repository into an empty folder beside the project's working tree (so that sign-off
finds and compares the lock), ``build`` a link to an empty folder, then the make run, with
no stage copied from an earlier build and no other job on the machine while it ran. It
started at 14:25:29; the flow wrote its last view at 17:36 (3 h 11 min), and sign-off then started.

A first start, from a clean checkout of 66d925b at 13:57:39, was stopped by hand at its
global route: that commit still carried the NW.b1 row in signoff/pending, and sign-off fails
a check whose pending row has nothing under it, so with the seam clean that run could not
have passed. 58a6f92 removes the row and changes nothing else. Up to the tree stage the
stopped run's status lines matched run A's (below) figure for figure.

Then ``signoff run signoff/santolina_corr.toml --release`` ran on the same database from the
same checkout, whose runs/signoff.csv the make run's ``--record`` had just written.

The seam
--------

Route 9 signed off OPEN on ``drc`` alone: 780 NW.b1 markers in the seams where two SRAMs
face each other, top edge to top edge, at 1 um. ``scripts/sram_seam/wells.py`` measures the
kit's SRAM layout:

.. code-block:: text

   NWell at the top (array) edge: 0.0 um inside the outline, 260 strips reach within 1 um of it, widths [0.78, 1.15] um
   NWell at the bottom (pin) edge: -0.225 um inside the outline
   seam for NW.b1 1.8 um with a 0.2 um margin: 2.000 um

The array's NWell strips (256 tap columns, 1.15 um wide, and 4 edge columns, 0.78 um) run
to the LEF outline at the array edge. The floorplan puts an R0 SRAM below an MX SRAM at
each seam, so the facing strips stand exactly the seam apart; no two SRAMs face each other
with their pin edges, where the wells stand 0.225 um beyond the outline. Route 9's wells
report (the kit's deck as sign-off ran it, ``tables=nwell nbulay``) lists 2,328 NW.b1
items. 780 of them lie in the seams, each 1.0 um tall and as wide as one strip: 260 at the
E0 to E1 seam (west) and 520 at the E1 to E2 seam (west and east), one per facing pair of
strips. They are the 780 that sign-off counted. The other 1,548 lie inside the six SRAMs at
the seams, between neighbouring strips 1.66 um apart. The earlier pending row's "1.66 um
apart" named that spacing, not the spacing across the seam.

Sign-off reads the SRAM as a black box whose array strips have no tap, so facing strips of
two SRAMs count as wells of different nets, for which NW.b1 asks 1.8 um. With a 0.2 um
margin the seam is 2.0 um; each facing SRAM moves 0.5 um away from the band edge, on the
0.005 um placement grid. A clip of route 9's checked layout around one seam (x 1800 to
2000 um, y 1540 to 1830 um), run through the kit's deck with sign-off's options, gave 51
seam markers at 1 um; with the two halves moved 0.5 um apart, none. Both kept the 98
markers inside the two SRAMs (a scratch check, not kept).

``make check-floorplan`` now holds ``SEAM_GAP_UM`` to 1.8 + 0.2 um and measures the wells
of every pair of SRAMs that stand above one another as placed. On route 8's placed database
with ``SEAM_GAP_UM = 1.0`` it fails:

.. code-block:: text

   MISS: flow setting SEAM_GAP_UM is 1.0, under the 2.00 um that facing SRAM wells need
   MISS: wells of g_engine[0].u_engine.u_code_data.u_macro and g_engine[1].u_engine.u_state.u_macro stand 1.000 um apart, under 2.00 um
   MISS: wells of g_engine[1].u_engine.u_code_data.u_macro and g_engine[2].u_engine.u_code_data.u_macro stand 1.000 um apart, under 2.00 um
   MISS: wells of g_engine[1].u_engine.u_code_pilot.u_macro and g_engine[2].u_engine.u_code_pilot.u_macro stand 1.000 um apart, under 2.00 um

``make sram-seam`` measures the wells first (``SEAM FAIL: the seam of 1.0 um is under the
2.000 um that the wells need`` at 1 um) and then runs the kit's deck on two full SRAM
layouts at the seam; at 2 um it passes (16 ``metal1_pin_Offgrid`` markers of the SRAM's own
pins, which the check allows).

Judged at placement and global route
------------------------------------

Before the release run, the seam was run from route 8's synthesized netlist (the synthesis
inputs are unchanged since 55b42b6) through floorplan, placement, tree and global route at
12 threads, outside the repository's build folder (run A). Only the SRAMs, their halos and
the seam obstructions moved; the floorplan check passed.

.. list-table::
   :header-rows: 1

   * - stage
     - route 8 (1 um seam)
     - run A (2 um seam)
   * - placement, func, worst setup (``make report``'s estimate)
     - -0.401 ns
     - -0.342 ns
   * - cells after placement (repair, gain buffers)
     - 8,131, 7,061
     - 8,112, 7,054
   * - tree: func repaired
     - -0.083 ns, TNS -1.2 ns, hold -0.187 ns
     - -0.132 ns, TNS -1.8 ns, hold -0.167 ns
   * - global route before repair
     - -1.540 ns, TNS -631.2 ns, hold -0.205 ns
     - -1.047 ns, TNS -57.4 ns, hold -0.285 ns
   * - global route repaired
     - -0.345 ns, TNS -1.6 ns, hold 0.037 ns
     - -0.068 ns, TNS -0.4 ns, hold 0.047 ns
   * - congested regions left
     - 0
     - 0

The two faults that only the ECO repaired
-----------------------------------------

Run A's tree stage was read for both faults (a scratch script on its ``cts.odb`` with
placement estimates, not kept).

- Hold delay cells right after a register's Q, ahead of the buffer that feeds all its loads:
  976 such cells. Most have setup room (1.8 to 5 ns at their output), but several sit on the
  tree stage's worst paths: ``hold17361`` after engine 1's ``snapshot_sum[39]`` with -0.132 ns
  of setup slack at its output, ``hold17194`` after ``snapshot_carry[119]`` (-0.089 ns),
  ``hold18911`` after engine 0's ``snapshot_sum[40]`` (-0.057 ns) and three more under zero.
  Run A's worst paths at global route start at ``snapshot_sum[39]`` (-0.07 ns to
  ``lost_flag[3]`` and ``[2]``). The fault shows on the new floorplan, on other registers
  than route 8's ``bus_address_held[1]``.
- Leaf buffers far from the inner tree net that drives them: 40 inner nets carry sinks, and
  their leaf buffers stand up to several hundred um from the driver as in route 8. The most
  loaded such net in run A is ``clkbuf_8_69_0_core_clk_regs`` at 0.176 pF (estimate), 0.357
  ns of slew at its loads; engine 1's ``s3_result[36]`` to ``stage4[50]`` is at -0.06 ns at
  global route.

Two fixes were written in the stages that make the faults and run from run A's placed
database through the tree and global route:

- Hold repair with a setup margin: ``repair_timing -hold -setup_margin 0.3`` in the tree and
  route stages. The hold repair places a delay cell at the first driver along a hold path
  whose hold-failing loads have setup slack for it; the margin keeps it off drivers with
  less room than that, so the cell goes nearer the loads that need it. On the tree stage it
  left one such cell under 0.3 ns of setup slack, against 976 in run A with six under zero.
- A buffer every ``CTS_BUF_DISTANCE_UM`` (100 um) on the way from an inner tree net to a far
  leaf buffer, so that the inner net reaches at most that far (49 buffers on 40 nets).

.. list-table::
   :header-rows: 1

   * - run (from run A's placement)
     - threads
     - tree: func repaired
     - global route before repair
     - global route repaired
   * - A: neither fix
     - 12
     - -0.132 ns, TNS -1.8 ns
     - -1.047 ns, TNS -57.4 ns, hold -0.285 ns
     - -0.068 ns, TNS -0.4 ns, hold 0.047 ns
   * - B: both fixes
     - 4
     - -0.105 ns, TNS -0.6 ns
     - -0.888 ns, TNS -64.1 ns, hold -0.430 ns
     - -0.083 ns, TNS -0.4 ns, hold 0.039 ns
   * - C: the hold repair's setup margin only
     - 3
     - -0.105 ns, TNS -0.6 ns
     - -0.878 ns, TNS -57.2 ns, hold -0.386 ns
     - -0.582 ns, TNS -1.8 ns, hold 0.049 ns

Both fixes improve the tree stage and the global route before its repair, and both end
worse than run A after the global route's repair: B by 0.015 ns, C by 0.514 ns. C's worst
paths are the FIFO count's (``u_fifo.rotation_phase[0]`` to ``sample_count[19]``, -0.58 ns):
the flop drives 0.427 pF to ``gain5209``, and the path starts 0.635 ns late on the launch
clock against its capture; it carries no hold delay cell, and why run A's repair met it and
C's did not was not read. B's worst is engine 1's ``s3_result[36]`` to ``stage4[47]`` (-0.08
ns), so the leaf-buffer chain did not help the path that it was written for. Since each fix
costs setup at global route, both are left out and the release runs with neither, leaving
both faults to the ECO. The runs differ in thread count as well as in the fixes (the
tree stage's status lines of A and C agree to the last figure up to the hold repair, so the
count did not change the tree itself); no run at equal threads was made.

Route 10's stages
-----------------

Synthesis, floorplan, scan, power grid, placement, tree and global route gave run A's figures
to the last digit (same thread count, same inputs). The status lines from the global route on:

.. code-block:: text

   14:55 flow: global route: 0 congested regions left
   14:55 flow: global route: setup -1.047 ns, TNS -57.4 ns, hold -0.285 ns
   15:10 flow: global route repaired: setup -0.068 ns, TNS -0.4 ns, hold 0.047 ns
   15:46 flow: route: 54 antenna violations before round 1
   15:55 flow: route: 4 antenna violations before round 2
   16:02 flow: route: 0 antenna violations before round 3
   16:02 flow: detailed route written: 0 router markers
   16:05 flow: eco: routed setup -0.402 ns, TNS -1.3 ns, hold -0.065 ns
   16:07 flow: eco: 10 nets changed and 10 made by repair_design on global-route estimates, 92091 kept extracted setup -0.402 ns, TNS -1.3 ns, hold -0.104 ns
   16:08 flow: eco: 5 hold delay cells on setup-critical paths shortened, 1 kept for hold
   16:08 flow: eco: 389 SRAM data pins on 195 shared or long nets buffered at the pin (29 over their slew limit)
   16:08 flow: eco: 15 shift-hold endpoints delayed through 105 cells
   16:08 flow: eco: 881 nets changed and routed again, every other net keeps its wires
   16:51 flow: eco: 0 router markers
   16:52 flow: eco: repaired setup -0.025 ns, TNS -0.0 ns, hold 0.041 ns
   16:58 flow: eco2: 4 hold delay cells on setup-critical paths shortened, 1 kept for hold
   16:58 flow: eco2: 1 registers and gates clocked later through 1 buffers
   16:58 flow: eco2: 71 nets changed and routed again, every other net keeps its wires
   17:15 flow: eco2: repaired setup 0.026 ns, TNS 0.0 ns, hold 0.050 ns
   17:20 flow: eco3: 1 hold delay cells on setup-critical paths shortened, 1 kept for hold
   17:21 flow: eco3: 143 nets changed and routed again, every other net keeps its wires
   17:30 flow: eco3 written
   17:31 flow: eco3: repaired setup -0.049 ns, TNS -0.0 ns, hold 0.050 ns
   17:31 flow: cells: logic 68430, repair buffers 8568, gain buffers 7017, hold buffers 2790, clock 4839, tie 1193, fill and antenna 119853, macros 317
   17:35 flow: views: slow Liberty written, setup -0.049 ns, hold 0.114 ns

The routed database's worst path, on the ECO's own extraction, was no longer engine 1's
loop but the FIFO's ``sample_count[3]`` to engine 1's ``u_dump.target_reached`` (-0.402 ns),
then engine 1's ``restore_channel[1]`` to ``code_span[12]`` (-0.38 ns) and engine 2's
``phase[1]`` to ``adder_left[25]`` (-0.10 ns); ``s3_result[36]`` was not among the 20 worst endpoints of the core clock's group, which
reach +0.09 ns (the ECO's ``eco_before`` report).

The final database misses setup
-------------------------------

The second round ended at +0.026 ns; the third judged its edits at +0.03 ns on its
estimates (``snapshot_sum[80]`` of engine 1 to ``entry_cancel[2]``), routed 143 changed nets
again and ended at -0.049 ns on its extraction, at one endpoint (TNS -0.049 ns):

.. code-block:: text

   g_engine[1].u_engine.u_loop.snapshot_sum[39]$_DFF_PN0_/CLK            3.636
   g_engine[1].u_engine.u_loop.snapshot_sum[39]$_DFF_PN0_/Q   0.332      3.968
   hold19739/X (sg13g2_dlygate4sd3_1)                          0.642      4.611
   hold17361/X (sg13g2_buf_1)                                  0.174      4.785
   gain6475/X (sg13g2_buf_8, fanout 8)                         0.175      4.960
   ... 17 cells through engine 1's dump unit ...
   g_engine[1].u_engine.u_dump.entry_cancel[2]$_DFFE_PN0P_/D             10.139
   required (capture clock 3.247 ns, uncertainty, reconvergence, setup)  10.090
   slack                                                                 -0.049

This is the second of the two faults above (the trunk hold cells), on the register that run A's tree stage
showed: ``hold17361``, placed by the tree stage's hold repair right after the Q of
``snapshot_sum[39]`` ahead of the gain buffer that feeds all eight loads, and ``hold19739``, a
second delay cell placed ahead of it by a later hold repair (the ECO's first round shortened ``hold17361`` to
a buffer and kept the other for hold). 0.82 ns of the path is hold delay that every load of
the register pays. The third round's estimate had the same shape on ``snapshot_sum[80]``
(``hold18915`` and ``hold17301``, 1.33 ns). The ECO's sizing and skew steps did not close it,
and its hold easing keeps each cell that the hold need of one load requires.

Engine 1's ``s3_result[36]``, route 9's worst path, is not among the 20 worst endpoints of
the third round's extraction (the report's 20 worst reach +0.13 ns).

A step for the ECO was written and probed on route 10's second-round database with the
third round's extraction (one thread, in a scratch folder beside the running sign-off, not
routed): for each buffer that a setup path under 0.3 ns reaches right after a register's
trunk delay cells, a copy of the buffer driven from Q ahead of them, and each load of the
buffer moved to the copy if its hold slack there stays at 0.1 ns or more. It found one such
buffer (``gain6429`` behind ``hold18915`` on ``snapshot_sum[80]``) and moved 2 of its 8
loads; the worst endpoint stayed at +0.026 ns, because the setup-critical load itself lies
on a hold path that needs the delay: the hold need and the setup-critical path share the
dump unit's logic below the gain buffer, so no load split separates them. The step was not
committed. Which capture registers carry that hold need (the dump unit's gated groups are
clocked 0.3 and 0.7 ns later by the tree stage's useful skew) was not read.

The third round again, with the trunk fixed in the ECO
-------------------------------------------------------

Route 10's ``hold19739`` is not in its second-round database: the third round's own hold
repair put it right after ``snapshot_sum[39]``'s Q, ahead of ``hold17361`` (a buffer since
the first round), on a path that the round had sized to +0.03 ns on its estimates, and the
reroute then ended the path at -0.049 ns. The ECO now (flow/scripts/eco.tcl,
flow/scripts/hold_delays.tcl):

- takes out each pure chain of hold delay cells between a register's Q and the rest of its
  net on a setup path under ``ECO_EASE_MARGIN_NS`` (0.3 ns), before the easing of delay
  cells, and removes the cells once incremental global routing has ended;
- repairs hold in two passes: first with ``-setup_margin`` at the same 0.3 ns, so that a
  delay cell goes only where the paths through its driver keep that much setup slack
  beside it, then without it, for what the first pass left.

The third round was run again with this ECO on route 10's second-round database (``make
eco3.odb`` with the database marked old, 8 threads, a scratch folder, beside the tail of
route 10's sign-off; not streamed or signed off):

.. code-block:: text

   18:48 flow: eco3: routed setup 0.026 ns, TNS 0.0 ns, hold 0.050 ns
   18:52 flow: eco3: 1 hold delay chains on register trunks taken out (1 cells)
   18:52 flow: eco3: 3 hold delay cells on setup-critical paths shortened, 0 kept for hold
   18:52 flow: eco3: 147 nets changed and routed again, every other net keeps its wires
   19:07 flow: eco3: 0 router markers
   19:09 flow: eco3: repaired setup 0.044 ns, TNS 0.0 ns, hold 0.050 ns

The chain taken out was ``hold17740`` on engine 1's ``snapshot_sum[37]``; no delay cell came
back on ``snapshot_sum[39]``'s trunk (its Q drives ``hold17361`` alone, as in the second
round). The worst endpoint is engine 1's ``stage4[49]`` to ``entry_cancel[2]`` at +0.04 ns,
on the flow's extraction, against -0.049 ns for the round as route 10 ran it. The two changes
were run together, so how much each gave was not separated. This database was not signed off;
a clean ``make signoff`` of the commit that carries the change is the next release run.

Before and after
----------------

Route 9 is the flow's three ECO rounds on route 8's routed database (1 um seam, 2a6d681);
route 10 is this run. Flow figures are the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - route 9
     - route 10
   * - setup, flow, after the last ECO round
     - +0.060 ns
     - -0.049 ns (one endpoint)
   * - hold, flow, after the last ECO round
     - +0.049 ns
     - +0.050 ns
   * - routed database before the ECO (setup, TNS, hold)
     - -0.411 ns, -3.9 ns, -0.016 ns (route 8's)
     - -0.402 ns, -1.3 ns, -0.065 ns
   * - ECO rounds (setup after each reroute)
     - -0.176, +0.002, +0.060 ns
     - -0.025, +0.026, -0.049 ns
   * - cells in the final database: logic, repair, gain, hold, clock buffers
     - 68,428; 8,610; 7,043; 2,767; 4,965
     - 68,430; 8,568; 7,017; 2,790; 4,839
   * - their area (the flow's cell table, um2): logic, repair, gain, hold, clock
     - 1,461,532; 92,415; 90,725; 45,001; 125,426
     - 1,461,456; 91,556; 90,511; 45,438; 122,521
   * - synthesis; floorplan, scan and power grid
     - route 8's (not rerun)
     - 1 min; 19 s
   * - placement; tree; global route with repair
     - route 8's (not rerun)
     - 18.5 min; 8 min; 18.5 min
   * - detailed route
     - route 8's (not rerun)
     - 51 min
   * - ECO rounds 1, 2, 3 (each with its extraction)
     - 57, 16.5, 26 min (11 threads)
     - 48, 22.5, 16.5 min
   * - GDS; views
     - 4 min; 3 min
     - 3.5 min; 3 min
   * - flow in all
     - 1 h 46 min from the routed database
     - 3 h 11 min from a clean checkout
   * - sign-off: verdict
     - OPEN, 28 passed, open: drc
     - FAIL, 28 passed, failed: slack
   * - sign-off: setup, hold
     - +0.060118 ns, +0.040545 ns
     - -0.048864 ns (func and bist, slow), +0.05015 ns
   * - sign-off: DRC markers
     - 780 (NW.b1, seams)
     - 0
   * - sign-off: power on the peak workload, typical
     - 176.02 mW
     - 175.92 mW (internal 137.4, switching 38.4, SRAMs 17.4)
   * - sign-off: static IR drop at worst
     - 0.72% (8.63 mV)
     - 0.73% (8.79 mV)
   * - sign-off: cell area, placed cells
     - 1,827,926 um2, 93,772
     - 1,824,098 um2, 93,564
   * - sign-off: time at 11 and 12 threads
     - 1 h 48 min
     - 1 h 49 min
   * - own checks; current density at worst
     - all pass; 50.6%
     - all pass; 50.5%
   * - the whole ``make signoff``
     - not one run
     - 5 h 23 min

Sign-off
--------

``make signoff`` ran ``signoff run signoff/santolina_corr.toml -j 12 --record`` from 17:36 to
19:25 (1 h 49 min; ``drc`` 6,459 s, its one-core extra rules the longest). The lock was
compared (``PASS lock``). It ends:

.. code-block:: text

   FAIL  slack        58 of 60 items passed, 402 s
           fail setup/func/slow_1p08V_125C: -0.048864 ns (at least 0), g_engine[1].u_engine.u_loop.snapshot_sum[39]$_DFF_PN0_/Q to g_engine[1].u_engine.u_dump.entr...
           fail setup/bist/slow_1p08V_125C: -0.048864 ns (at least 0), g_engine[1].u_engine.u_loop.snapshot_sum[39]$_DFF_PN0_/Q to g_engine[1].u_engine.u_dump.entr...
   PASS  drc          3 of 3 items passed, 6459 s
   PASS  lvs          24 of 24 items passed, 2782 s
   figures: bench_dropped_samples=0 synth_cells=68330 die_area_um2=7.3116e+06 core_area_um2=3.9834e+06 cell_area_um2=1.8241e+06 wire_length_um=8.1769e+06 power_mw=175.92 period_ns=7.272 setup_slack_ns=-0.048864 hold_slack_ns=0.05015 timed_endpoints=1.5864e+05 exceptions=15 excepted_endpoints=31462 max_delays_ns=21.812
   SIGNOFF FAIL santolina_corr (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

``drc`` passes: the kit's deck as sign-off runs it finds no NW.b1 marker in the seams. Its
wells report still lists 1,548 NW.b1 items, all inside the six SRAMs at the seams between
neighbouring strips 1.66 um apart, as in route 9, and sign-off's count leaves them out
(``drc_violations`` 0). Every other check passes but ``slack``, on the one path above; the
flow's extraction read it at -0.049 ns. runs/signoff.csv is this run's ``--record``.

The own checks then ran on the same database and all passed: ``SCAN PASS`` (six chains,
2,558 x 5 and 2,557), ``GL-MBIST PASS`` (nine SRAMs, four starts), ``FOUR-STATE PASS``,
``CURRENT DENSITY PASS: worst 50.5%`` (a 0.44 um Metal1 followpin; Metal5 21.7%, vias at
most 16.9%, supply pads 24.7 to 38.2 mA) and ``SEAM PASS`` at 2 um. ``make signoff`` then
stopped on its test of the two exit codes (sign-off 1, own checks 0), at ``real
322m41.252s`` in all (5 h 23 min).

What was not run
----------------

- ``signoff run --release`` on route 10's database: the make run's own sign-off and its
  own checks took the rest of the available time, and with ``slack`` failing it could not
  pass.
- A second clean ``make signoff`` with the failing path burned down at its cause: the ECO
  change above was only run as a third round on route 10's second-round database.
- Runs B and C at twelve threads (they ran at four and three beside run A and each other).
- No release was named at this commit: no database of it has signed off.
