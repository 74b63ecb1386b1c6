Route 13: release 1.2, one clean release run of route 12's design
=================================================================

Route 13 is the release run of ee2ba2d, whose design is route 12's: the commits after
84732fb change documents, records, one crossing reason's text and one comment in
rtl/host_spi.sv. It checks that ``make signoff`` rebuilds route 12's layout from committed
files in one command, and gives the release its sign-off and its release bars.

``make signoff THREADS=12`` ran from a clean clone of ee2ba2d (``git clone`` into an empty
folder beside the project's working tree, ``build`` a link to an empty folder). It started at
19:52:53 and exited 0 at 23:19:30 (``real 206m37.015s``). The flow took 2 h 03 min (views
written at 21:56), the sign-off (``-j 12 --record``, lock compared) 68 min, and the own
checks 15 min. Beside it ran the bench and ``gatesim`` on route 12's database (11 min, three
jobs), a status-crossing run and CI twice (20 min each), and nothing else heavy.

Reproduction
------------

Every line of the flow's stage log equals route 12's but for its clock times, and the final
DEF is byte for byte route 12's. The two GDS files differ in their time stamps and in the
order of the shapes in a cell; a comparison of the elements of each of the 257 cells, made
by a script outside the project, found the same elements in every cell. The sign-off's
figures equal route 12's in every digit (``rtl_simulation_s`` aside), and its ``--record``
left runs/signoff.csv unchanged.

Sign-off
--------

.. code-block:: text

   PASS  slack        60 of 60 items passed, 209 s
   PASS  lvs          24 of 24 items passed, 1636 s
   PASS  drc          3 of 3 items passed, 4056 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_dropped_samples=0 synth_cells=68452 die_area_um2=7.3116e+06 core_area_um2=3.9834e+06 cell_area_um2=1.8265e+06 wire_length_um=8.103e+06 power_mw=175.39 period_ns=7.272 setup_slack_ns=0.10336 hold_slack_ns=0.03795 timed_endpoints=1.5889e+05 exceptions=15 excepted_endpoints=31982 max_delays_ns=21.812
   SIGNOFF PASS santolina_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup passes by +0.103364 ns at the slow corner and hold by +0.03795 ns in shift at the fast
corner, on route 12's paths (runs/route12.rst). ``drc`` ran the kit's extra rules and counted
no marker. The own checks then passed: ``SCAN PASS`` (43,516 shift cycles), ``GL-MBIST
PASS`` on four starts, ``FOUR-STATE PASS``, ``CURRENT DENSITY PASS: worst 43.2%`` and ``SEAM
PASS``, and the target's test of the two exit codes passed (``0 0``).

The release bars
----------------

``signoff run signoff/santolina_corr.toml --release -j 12 --out build/signoff/release`` ran
on the same database from the same checkout at 23:19:55, with the lock compared, for ``real
24m48.738s`` and with nothing else heavy beside it. It ends:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1177 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          24 of 24 items passed, 1482 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS santolina_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` passes 16 of 16 against runs/signoff.csv. Coverage by the design's own bench alone
is 99.1% of lines and 98.2% of branches, and the mutants check catches 26 of 30 (control 17
of 20). The kit's extra DRC rules were left out of this run by sign-off (its note above);
the make run's sign-off ran them and counted no marker.

What was not run
----------------

- The run was made at twelve threads only, as routes 11 and 12 were.
- The bench of ee2ba2d is the one signed off here. The test and the status-crossing scenario
  that f1d91df adds came after it. That bench passed ``gatesim`` on route 12's netlists,
  which route 13's equal (runs/route12.rst).
