Route 11: release 1.1, one clean release run with the ECO's trunk repair
========================================================================

Route 11 is one ``make signoff THREADS=12`` from a clean checkout of edaff3b: ``git clone``
of the repository into an empty folder beside the project's working tree (so that sign-off
finds and compares the lock), ``build`` a link to an empty folder, then the make run, with
no stage copied from an earlier build and no other heavy job on the machine while it ran
(beside it, only reads of its logs and reports). It started at 20:19:30; the flow wrote its
last view at 23:21:00 (3 h 01.5 min), and sign-off then started. edaff3b differs from route
10's 58a6f92 in the ECO (396c26f, runs/route10.rst) and in records only.

Then ``signoff run signoff/santolina_corr.toml --release -j 12 --out build/signoff/release``
ran on the same database from the same checkout, whose runs/signoff.csv the make run's
``--record`` had just written; a script started it at 01:44:35, once the make run had
exited 0.

Stages up to the routed database
--------------------------------

Every status line from synthesis to the detailed route equals route 10's, figure for
figure (same inputs, same thread count): placement -0.342 ns on ``make report``'s estimate,
global route repaired at -0.068 ns (TNS -0.4 ns, hold 0.047 ns), 0 router markers, and the
routed database at -0.402 ns (TNS -1.3 ns, hold -0.065 ns) on the ECO's extraction.

The three ECO rounds
--------------------

.. code-block:: text

   22:02 flow: eco: 1 hold delay chains on register trunks taken out (1 cells)
   22:02 flow: eco: 5 hold delay cells on setup-critical paths shortened, 0 kept for hold
   22:02 flow: eco: 389 SRAM data pins on 195 shared or long nets buffered at the pin (29 over their slew limit)
   22:02 flow: eco: 15 shift-hold endpoints delayed through 105 cells
   22:02 flow: eco: 884 nets changed and routed again, every other net keeps its wires
   22:42 flow: eco: 0 router markers
   22:43 flow: eco: repaired setup -0.009 ns, TNS -0.0 ns, hold 0.030 ns
   22:49 flow: eco2: 4 hold delay cells on setup-critical paths shortened, 0 kept for hold
   22:49 flow: eco2: 192 nets changed and routed again, every other net keeps its wires
   22:58 flow: eco2: 0 router markers
   22:59 flow: eco2: repaired setup 0.019 ns, TNS 0.0 ns, hold 0.051 ns
   23:05 flow: eco3: 151 nets changed and routed again, every other net keeps its wires
   23:14 flow: eco3: 0 router markers
   23:15 flow: eco3: repaired setup 0.076 ns, TNS 0.0 ns, hold 0.051 ns
   23:15 flow: cells: logic 68430, repair buffers 8568, gain buffers 7017, hold buffers 2793, clock 4838, tie 1193, fill and antenna 119847, macros 317
   23:19 flow: views: slow Liberty written, setup 0.076 ns, hold 0.112 ns

- The first round's trunk step took out ``hold17361``, the tree stage's delay cell right
  after the Q of engine 1's ``snapshot_sum[39]``, ahead of the gain buffer that feeds its
  eight loads: the cell that route 10's failing path ran through (runs/route10.rst). No
  delay cell came back on that trunk in any round.
- The hold repair at the 0.3 ns setup margin found 90 hold endpoints in the first round and
  repaired them all with 47 delay cells, and 13 in the second with 9 cells; the pass without
  the margin then found none in either round. The third round found no hold endpoint to repair
  and changed sizes only.
- The easing of delay cells on setup-critical paths shortened 5, 4 and 0 of them to buffers
  in the three rounds and kept none for hold; route 10's rounds shortened 5, 4 and 1 and kept
  one in each.

The final database's worst paths on the flow's extraction (the ECO's ``eco3_after``
report) are engine 1's ``snapshot_sum[80]`` to ``u_dump.entry_cancel[2]`` (+0.08 ns) and to
four more of the dump unit's flags (+0.12 to +0.19 ns), engine 1's ``s1_result[0]`` to
``stage2[40]`` and ``stage2[33]`` (+0.10, +0.11 ns), and the FIFO count's path
(``rotation_phase[0]`` to ``sample_count[19]``, +0.13 ns).

Route 9's worst path, engine 1's ``s3_result[36]`` to ``stage4[50]``, was read again on the
final database (a scratch script, not kept: ``report_checks`` from that register on
``final.odb`` with the flow's slow SPEF in ``func``, one thread, beside the ``--release``
run). Its worst path is to ``stage4[50]`` at +0.289 ns, then ``stage4[49]`` at +0.404 ns. The
cause that route 9 showed is still there in part: the register (``sg13g2_sdfrbpq_2``) drives
one load, a 16x gain buffer, over a net of 0.126 pF (route 9: 0.224 pF after its first ECO
round), so Q takes 0.668 ns at a 0.415 ns slew; and the launching clock arrives at 3.748 ns
against 3.187 ns at ``stage4[50]``'s clock pin, so the path starts 0.56 ns late. Through
``stage4[49]`` the capture clock is later (3.987 ns), which gives that path its room. The
flow does not move the register nearer its gain buffer; the path is met by the ECO's sizing
and by the tree's balance, not by the placement.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/santolina_corr.toml -j 12 --record`` from 23:21 to
01:17 (1 h 56 min; ``drc`` 6,969 s, ``lvs`` 3,100 s). The lock was compared (``PASS lock``).
It ends:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 449 s
   PASS  lvs          24 of 24 items passed, 3100 s
   PASS  drc          3 of 3 items passed, 6969 s
           note: not counted: 615 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_dropped_samples=0 synth_cells=68330 die_area_um2=7.3116e+06 core_area_um2=3.9834e+06 cell_area_um2=1.8241e+06 wire_length_um=8.1774e+06 power_mw=175.9 period_ns=7.272 setup_slack_ns=0.075991 hold_slack_ns=0.050763 timed_endpoints=1.5864e+05 exceptions=15 excepted_endpoints=31462 max_delays_ns=21.812
   SIGNOFF PASS santolina_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passes. From its report:

- setup at the slow corner +0.075991 ns in ``func`` and ``bist``, engine 1's
  ``snapshot_sum[80]`` to ``u_dump.entry_cancel[2]``, the path that the flow's extraction
  also put first (+0.076 ns); at the typical and fast corners the FIFO count's path leads
  (+2.7448 and +4.1922 ns);
- hold +0.050763 ns at worst, in ``shift`` at the fast corner (engine 1's
  ``u_dump.build_data[22]`` to the state SRAM's ``A_DIN[28]``; ``func`` +0.050768 ns there);
- electrical 28 of 28 with no pin over a slew, capacitance or fanout limit; clock-pin slew
  98.098 ps at worst at the typical corner (limit 150 ps);
- ``drc`` with no marker counted (``drc_violations`` 0), ``lvs`` 24 of 24, the routing check 5
  of 5 with 0 router markers;
- 175.90 mW on the peak workload at the typical corner (internal 137.45, switching 38.43,
  SRAMs 17.39); static IR drop 0.676% on VDD (8.11 mV) and 0.732% on VSS (8.78 mV);
- 93,560 placed cells, 1,824,125 um2 of cells; 67,505 logic cells against the 90,000 bound;
- lines 99.1% and branches 98.0%; mutants 28 of 30 (26 of 30 by the design's own bench
  alone), control 17 of 20; no dropped sample on the peak workload.

runs/signoff.csv is this run's ``--record``.

The own checks then ran on the same database (01:17 to 01:44, 27 min) and all passed:
``SCAN PASS`` (six chains, 2,558 x 5 and 2,557, 43,499 shift cycles), ``GL-MBIST PASS``
(nine SRAMs, four starts, IDCODE 0x15C0C001), ``FOUR-STATE PASS``, ``CURRENT DENSITY PASS:
worst 50.7%`` (a 0.44 um Metal1 followpin at (1934.11, 1054.62) um; Metal5 21.7%, vias at
most 16.9%, supply pads 24.7 to 38.2 mA) and ``SEAM PASS`` at 2 um (16
``metal1_pin_Offgrid`` markers of the SRAM's own pins, which the check allows). ``make
signoff`` then passed its test of the two exit codes (``0 0``) and exited 0 at ``real
324m54.664s`` (5 h 25 min).

The release bars
----------------

``signoff run signoff/santolina_corr.toml --release`` was started on the same database at
01:44:35, from the same checkout, whose runs/signoff.csv the make run's ``--record`` had
written, and ran for 61 min with nothing else heavy beside it (the picture and a one-thread
timing read ran beside it). It ends:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 390 s
   PASS  drc          3 of 3 items passed, 2190 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          24 of 24 items passed, 3666 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_dropped_samples=0 synth_cells=68330 die_area_um2=7.3116e+06 core_area_um2=3.9834e+06 cell_area_um2=1.8241e+06 wire_length_um=8.1774e+06 power_mw=175.9 period_ns=7.272 setup_slack_ns=0.075991 hold_slack_ns=0.050763 timed_endpoints=1.5864e+05 exceptions=15 excepted_endpoints=31462 max_delays_ns=21.812
   SIGNOFF PASS santolina_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passes, and ``record`` passes 16 of 16: the run's figures lie within the bars of
runs/signoff.csv, which the make run's ``--record`` wrote on the same database. Its figures
equal the make run's (setup +0.075991 ns, hold +0.050763 ns, 175.9 mW). ``drc`` took
2,190 s here against 6,969 s in the make run, because sign-off left the kit's extra rules
out of this release run (its note above, for a design of over 10,000 cells); the make run's
sign-off ran them (its ``drc`` folder holds the extra rules' reports) and counted no marker.
``lvs`` took 3,666 s. The whole run took ``real 61m22.514s``.

Before and after
----------------

Route 9 is the flow's three ECO rounds on route 8's routed database (1 um seam, 2a6d681);
route 10 is 58a6f92's release run and route 11 this run. Flow figures are the flow's own
extraction; stage times are from the build folder's log and file times.

.. list-table::
   :header-rows: 1

   * - figure
     - route 9
     - route 10
     - route 11
   * - setup, flow, after the last ECO round
     - +0.060 ns
     - -0.049 ns (one endpoint)
     - +0.076 ns
   * - hold, flow, after the last ECO round
     - +0.049 ns
     - +0.050 ns
     - +0.051 ns
   * - routed database before the ECO (setup, TNS, hold)
     - -0.411 ns, -3.9 ns, -0.016 ns (route 8's)
     - -0.402 ns, -1.3 ns, -0.065 ns
     - -0.402 ns, -1.3 ns, -0.065 ns
   * - ECO rounds (setup after each reroute)
     - -0.176, +0.002, +0.060 ns
     - -0.025, +0.026, -0.049 ns
     - -0.009, +0.019, +0.076 ns
   * - nets changed and routed again in the three rounds
     - 984, 82, 137
     - 881, 71, 143
     - 884, 192, 151
   * - cells in the final database: logic, repair, gain, hold, clock buffers
     - 68,428; 8,610; 7,043; 2,767; 4,965
     - 68,430; 8,568; 7,017; 2,790; 4,839
     - 68,430; 8,568; 7,017; 2,793; 4,838
   * - their area (the flow's cell table, um2): logic, repair, gain, hold, clock
     - 1,461,532; 92,415; 90,725; 45,001; 125,426
     - 1,461,456; 91,556; 90,511; 45,438; 122,521
     - 1,461,456; 91,556; 90,526; 45,498; 122,506
   * - synthesis; floorplan, scan and power grid
     - route 8's (not rerun)
     - 1 min; 19 s
     - 1 min; 22 s
   * - placement; tree; global route with repair
     - route 8's (not rerun)
     - 18.5 min; 8 min; 18.5 min
     - 19 min; 8.5 min; 20.5 min
   * - detailed route
     - route 8's (not rerun)
     - 51 min
     - 49 min
   * - ECO rounds 1, 2, 3 (each with its extraction)
     - 57, 16.5, 26 min (11 threads)
     - 48, 22.5, 16.5 min
     - 46, 16, 16 min
   * - GDS; views
     - 4 min; 3 min
     - 3.5 min; 3 min
     - 2 min; 3.5 min
   * - flow in all
     - 1 h 46 min from the routed database
     - 3 h 11 min from a clean checkout
     - 3 h 01.5 min from a clean checkout
   * - sign-off: verdict
     - OPEN, 28 passed, open: drc
     - FAIL, 28 passed, failed: slack
     - PASS, 29 passed
   * - sign-off: setup, hold
     - +0.060118 ns, +0.040545 ns
     - -0.048864 ns, +0.05015 ns
     - +0.075991 ns, +0.050763 ns
   * - sign-off: DRC markers
     - 780 (NW.b1, seams)
     - 0
     - 0
   * - sign-off: power on the peak workload, typical
     - 176.02 mW
     - 175.92 mW
     - 175.90 mW (internal 137.4, switching 38.4, SRAMs 17.4)
   * - sign-off: static IR drop at worst
     - 0.72% (8.63 mV)
     - 0.73% (8.79 mV)
     - 0.73% (8.78 mV)
   * - sign-off: cell area, placed cells
     - 1,827,926 um2, 93,772
     - 1,824,098 um2, 93,564
     - 1,824,125 um2, 93,560
   * - sign-off: time (threads)
     - 1 h 48 min (11)
     - 1 h 49 min (12)
     - 1 h 56 min (12; ``drc`` 6,969 s)
   * - own checks; current density at worst
     - all pass; 50.6%
     - all pass; 50.5%
     - all pass (27 min); 50.7%
   * - the whole ``make signoff``
     - not one run
     - 5 h 23 min, exit 2
     - 5 h 25 min, exit 0

What was not run
----------------

- The two parts of the ECO change (the trunk step and the hold repair's setup margin) were
  run together, in every round; how much each gave was not separated.
- The stage fixes for the trunk hold cells and the far leaf buffers (runs B and C,
  runs/route10.rst) were not run again at twelve threads; both faults are still left to the
  ECO.
- The run was made at twelve threads only. The stages repeat figure for figure at a fixed
  thread count (route 10 and route 11 agree up to the routed database); at another count
  the routed database, and so the ECO's result, may differ.
- The picture (runs/routed.png) was made by ``make routed-image`` on this run's final
  database after the make run, beside the ``--release`` run.
