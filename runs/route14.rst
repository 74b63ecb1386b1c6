Route 14: antenna diodes at the SRAM and pad-cell pins
======================================================

Route 14 lays out main's RTL (unchanged since route 12) with the flow of 891efaa, which adds
the pin-diode stage (Santolina-CORR design plan, Pin diodes). The strict copy of the kit's
antenna deck, run on the GDS of route 12's design (not repeated here), reports two SRAM
inputs of engine 0 over the Metal4 ratio, 249 on ``u_state.u_macro/A_ADDR[6]`` and 239 on
``u_code_pilot.u_macro/A_BIST_ADDR[6]`` against 200, which the sign-off command's antenna
check and OpenROAD's ``check_antennas`` both passed.

The flow ran at twelve threads in the working tree whose flow files are 891efaa's, from an
empty build folder: the synthesis at 14:30, then ``make diodes`` rebuilt the floorplan to the
clock tree with the final ``common.tcl`` (15:00 to 15:26; every status line equal to the
first build's but for its clock time) and placed the diodes, and ``make gds views
routed-image THREADS=12`` took the global route to the views (15:26 to 17:56, ``real
149m45.127s``). The sign-off (``-j 8 --record``, lock compared) and the own checks then ran
on the final database from 18:01, beside ``.ci/run`` on a clean clone of 891efaa for their
first minutes.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - route 12
     - route 14
   * - pin diodes (clock-tree database, setup, TNS, hold)
     - none
     - 3,153 placed (2,550 block inputs, 603 gates that blocks drive); -0.345 ns, -1.6 ns,
       0.050 ns before, -0.348 ns, -1.7 ns, 0.040 ns after legalizing; the farthest 200.2 um
       from its pin (``u_pads.u_pad_north_scan_out_0/c2p``, whose pad lies outside the rows)
   * - global route repaired (setup, TNS, hold)
     - -0.104 ns, -0.6 ns, 0.042 ns
     - -0.148 ns, -0.7 ns, 0.039 ns; 138 diodes put back on their pins' nets, 4 added
   * - antenna nets before the route's repair rounds
     - not recorded
     - 48, 3, 0
   * - routed database (setup, TNS, hold)
     - -0.150 ns, -0.9 ns, -0.004 ns
     - -0.044 ns, -0.1 ns, -0.014 ns
   * - ECO rounds (setup after each reroute, flow's extraction)
     - -0.061, +0.038, +0.103 ns
     - -0.019, +0.010, +0.010 ns
   * - nets changed and routed again in the three rounds
     - 868, 40, 61
     - 953, 68, 89; the first round's SRAM data-pin buffering moved 428 diodes back onto
       their pins' nets
   * - antenna nets left by each round's three repair passes
     - not recorded
     - 1, 0, 0
   * - cells in the final database: logic, repair, gain, hold, clock buffers
     - 68,549; 8,623; 7,034; 2,734; 4,834
     - 68,594; 8,808; 7,034; 2,731; 4,835; 3,157 pin diodes on 2,550 block inputs and 599
       gates, each on its pin's net
   * - flow from the floorplan
     - 2 h 28 min (with the synthesis)
     - 2 h 56 min

The third ECO round, at its 0.2 ns margin, changed no cell: its sizing left engine 1's
``u_loop.s3_result[36]`` to ``stage4[51]`` at +0.010 ns in the flow's extraction, the path of
route 9's first round, and the next endpoints at +0.11 ns and more. Why the sizing found no
move on it was not examined.

Sign-off
--------

``signoff run signoff/santolina_corr.toml -j 8 --record`` ran on the final database from
18:01 to 19:38 (``real 96m54.484s``; ``lvs`` 2,670 s, ``drc`` 5,805 s with the kit's extra
rules), with the lock compared (``PASS lock``) and signoff/pending holding only the
project's own 'tool:' row. It ends:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 721 s
   PASS  antenna      1 of 1 items passed, 185 s
   PASS  lvs          24 of 24 items passed, 2670 s
   PASS  drc          3 of 3 items passed, 5805 s
           note: not counted: 615 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_dropped_samples=0 synth_cells=68452 die_area_um2=7.3116e+06 core_area_um2=3.9834e+06 cell_area_um2=1.8454e+06 wire_length_um=8.1603e+06 power_mw=175.54 period_ns=7.272 setup_slack_ns=0.009576 hold_slack_ns=0.028347 timed_endpoints=1.5891e+05 exceptions=15 excepted_endpoints=32032 max_delays_ns=21.812
   SIGNOFF PASS santolina_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passes. From its report:

- setup at the slow corner +0.009576 ns in ``func`` and ``bist``, engine 1's
  ``u_loop.s3_result[36]`` to ``stage4[51]``, the path that the flow's extraction also put
  first (+0.010 ns); +2.850773 ns at the typical corner and +4.383347 ns at the fast one;
- hold +0.028347 ns at worst, in ``shift`` at the fast corner, from ``u_fifo.read_gray[2]`` to
  its synchronizer's first stage (``func`` at the fast corner +0.046451 ns);
- electrical 28 of 28; clock-pin slew 119.921 ps at worst (limit 150 ps);
- 175.54 mW on the peak workload at the typical corner (internal 137.49, switching 38.02,
  SRAMs 17.42); static IR drop 0.709% (8.50 mV) at worst;
- 96,926 placed cells, 1,845,414 um2 of cells (route 12: 93,649 and 1,826,526, the
  difference being mostly the pin diodes); 67,625 logic cells against the 90,000 bound;
- the bench with the restored-dump check (2feb8a4) passes on the RTL and, under
  ``gatesim``, on the synthesized and the final netlists (22 of 22); lines 99.1% and
  branches 98.2%; mutants 28 of 30 (26 of 30 by the design's own bench alone), control 17 of
  20.

runs/signoff.csv is this run's ``--record``. The release bars (``--release``) were not run
on this database.

Own checks
----------

Beside the sign-off, on the final database: ``SCAN PASS`` (43,516 shift cycles), ``GL-MBIST
PASS`` on four starts, ``FOUR-STATE PASS``, ``CURRENT DENSITY PASS: worst 46.6%`` (a 0.44 um
Metal1 followpin of VSS at (363.87, 1542.24) um; Metal5 21.7%; route 12: 43.2%) and ``SEAM
PASS`` (``make -k scan-shift gl-mbist four-state current-density sram-seam``, 22 min 37 s).

``make antenna-strict`` (the kit's antenna deck made strict, three threads, 43 min 53 s) on
the final GDS ends ``ANTENNA PASS: markers: 0, 0 standing (Ant.b up to 220), 0 misses``. The
deck's log shows every rule from Ant.a to Ant.i executed. ``make antenna-probe`` on its two
probe layouts passes: the gate on a 300 um Metal4 strip gives Ant.b markers at a ratio of
302.3, and the same gate with a diode on its Metal1 gives none.

Without the pin diodes
----------------------

A scratch copy of the final database and GDS with the 3,157 pin diodes taken out (the
``pin_diode_*`` instances deleted from the database, and their instances in the GDS, matched
by place and orientation; the 573 other antenna cells and all wires kept) shows what the
diodes carry on this routing. The two scripts that made the copy are not in the repository.

- ``scripts/antenna_strict/run.sh`` on the copy, with its ODB for naming (eight threads,
  37 min 18 s), ends ``ANTENNA FAIL: markers: 290, 22 standing (Ant.b up to 220), 268
  misses``, all Ant.b; 270 markers lie on SRAM instances (engine 0's state, code and pilot
  SRAMs, engine 1's state and code SRAMs, engine 2's state and code SRAMs) and 20 on two
  gates beside them; the worst is 485.5 on TopMetal2 at engine 1's state SRAM, nearest
  its ``A_ADDR[1]``. A first run at six threads gave the same markers, but its naming step
  failed (the ODB was given to ``openroad`` after its script, which it does not take); ``name.tcl`` now
  reads it from the environment, and the second run named all 290 markers.
- ``signoff run signoff/santolina_corr.toml --only antenna`` on the copy (its own ``--out``)
  fails: 33 nets break a rule, among them inputs of gates that pad cells drive and SRAM
  inputs.

What was not run
----------------

- The strict deck was not run on route 12's or route 13's GDS here, so the two faults that
  this route mends were not reproduced with the project's script.
- No layout was routed without the pin diodes: the copy above keeps route 14's wires, so it
  does not show what a flow without the diodes would leave.
- ``make signoff`` was not run as one command from a clean clone: the flow ran in the
  working tree (its flow files 891efaa's), and the sign-off and the own checks were started
  by hand on its database. ``--release`` was not run.
- The run was made at twelve threads only.
