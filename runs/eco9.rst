ECO 9: the rounds' timing repairs judged on global routes
========================================================

A trial of the flow's three ECO rounds on route 8's routed database (runs/eco8.rst) ended
them at -0.012, -0.033 and -0.002 ns in the flow's extraction, all on the FIFO count's path
(``u_fifo.rotation_phase[0]`` to ``u_fifo.sample_count[19]``), although the sizing of the
second and third rounds had judged the design at +0.105 and +0.191 ns. This record finds the
cause, shows the fix on the trial's third round, and holds the release run that follows.

The cause
---------

Each round reads its input's extraction over a placement estimate of every net, so that the
nets that its repairs make have parasitics. OpenROAD's resizer, though, estimates again every
net that a repair touches (a resized load or driver, a swapped pin), and did so on the
placement source, a Steiner tree at the flow's fitted wire RC that does not see the detours
around the SRAMs.

``runs/eco9_netcaps.tcl`` read the wire capacitance of nets of the trial's second-round
database (the third round's input) on three sources: the round's own extraction, the
placement estimate and the global-route estimate (``global_route`` with the flow's layer
adjustments, then ``estimate_parasitics -global_routing``). For the nets of the FIFO path,
in pF at the slow corner:

.. list-table::
   :header-rows: 1

   * - net (its driver)
     - extracted
     - placement
     - global route
   * - ``rotation_phase[0]`` (the flop's Q)
     - 0.2044
     - 0.1038
     - 0.1689
   * - ``net5208`` (``gain5209``)
     - 0.4638
     - 0.3467
     - 0.4170
   * - ``net5206`` (``gain5207``)
     - 0.6145
     - 0.4357
     - 0.6126
   * - ``wall_net_236`` (``wall_buffer_236``)
     - 0.1768
     - 0.1397
     - 0.1375
   * - ``wall_net_2`` (``wall_buffer_2``)
     - 0.1662
     - 0.1620
     - 0.1642

For the 300 signal nets of most extracted wire capacitance, the ratio of the estimate to the
extraction:

.. list-table::
   :header-rows: 1

   * - source
     - median
     - 10th percentile
     - 90th percentile
     - least
     - most
   * - placement
     - 0.817
     - 0.549
     - 1.081
     - 0.290
     - 1.435
   * - global route
     - 0.935
     - 0.845
     - 1.075
     - 0.786
     - 1.409

A first version of the script also timed the design on each source for every net (clock
nets included): the worst path through ``u_fifo.rotation_phase[*]/Q`` read -0.033 ns on the
extraction, +0.205 ns on placement estimates and -0.002 ns on global routes. The placement
estimate of a long net across the SRAM wall is about half its routed capacitance here, so a
repair that touched such a net saw the path about 0.2 ns faster than it would route.

The fix (2a6d681)
-----------------

Each round now runs ``repair_design`` as before (placement source, extraction over it), then
routes every net globally (``global_route -congestion_iterations 100 -allow_congestion``),
estimates on those routes, and reads back a copy of its input's extraction without the nets
that ``repair_design`` changed (``filter_spef`` in ``flow/scripts/extract.tcl``), so every
unchanged net keeps its extraction and the nets that the timing repairs touch are estimated
again on their global routes. ``repair_design`` itself stays on the placement source: on
global routes it stopped at once with

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'wire8320/X' and net 'net8319' at grid (925200, 1278000): found route to 1 pins, expected 2

``filter_spef`` fails when a named net is missing from the SPEF; ``tests/flow/test_filter_spef.tcl``
(in ``make ci``) checks that, and was seen failing on a filter that skips nothing and on one
that only warns.

The check on the trial's third round
------------------------------------

The third round was run again on the trial's second-round database and its extraction, with
the fix (4 threads, ``ECO_SETUP_MARGIN_NS = 0.2``, outside the repository's build folder):

.. list-table::
   :header-rows: 1

   * - third round
     - sizing's judgement (worst endpoint)
     - changed nets routed
     - setup after routing (flow's extraction)
     - hold
   * - trial, placement estimates (runs/eco8.rst)
     - +0.191 ns (``u_fifo.sample_count[19]``); 15 cells resized, 18 pin swaps
     - 82
     - -0.002 ns (``u_fifo.sample_count[19]``)
     - +0.035 ns
   * - with the fix
     - +0.156 ns (``g_engine[1].u_engine.u_loop.stage4[52]``); 19 resized, 22 pin swaps
     - 99
     - +0.101 ns (``u_fifo.sample_count[19]``)
     - +0.023 ns

.. code-block:: text

   status: eco3: 0 nets changed and 0 made by repair_design on global-route estimates, 92832 kept extracted setup -0.033 ns, TNS -0.0 ns, hold 0.020 ns
   status: eco3: 99 nets changed and routed again, every other net keeps its wires
   status: eco3: 1 antenna violations before round 1
   status: eco3: 0 antenna violations before round 2
   status: eco3: 0 router markers
   status: eco3: 0 antenna violations after routing
   status: eco3: repaired setup 0.101 ns, TNS 0.0 ns, hold 0.023 ns

The FIFO path is still the worst endpoint after routing, 0.055 ns under what the sizing
judged for the design: the global-route estimate is itself low on such nets (0.169 against
0.204 pF above). This check was not streamed or signed off.

Weaknesses left
---------------

- The global routes of 8 nets missed a pin when every net was estimated (those nets then
  took their extraction), and during the sizing the resizer warned so for 20 more nets that
  it had touched (``EST-0026 Missing route to pin``): their estimates leave out a branch. The same
  global routes stopped ``repair_design`` (RSZ-0074), which therefore stays on placement
  estimates for the nets that it makes.
- The global-route estimate of the longest nets is still about 6% under the extraction
  (median of the 300 above), so a round's sizing still judges a touched long net a little
  fast.

Route 9: the release run of 2a6d681
-----------------------------------

Between 55b42b6 (route 8, a ``make signoff`` from a clean checkout, runs/route8.rst) and
2a6d681 no file that the stages up to ``routed.odb`` read changed (``git diff --stat``): the
changes are in the ECO's scripts (``eco.tcl``, ``extract.tcl``, ``extract_db.tcl``,
``write_data.tcl``, read only by the ECO rounds and, for ``extract.tcl``, the views), the Makefile's ECO rules and comments,
documents and records. Route 9
therefore took route 8's build folder up to ``routed.odb`` (a copy without its ECO rounds,
GDS, views and sign-off) and ran, in a clean clone of 2a6d681:

.. code-block:: text

   make signoff THREADS=11 -o build/santolina_corr/routed.odb

which made the three ECO rounds, the GDS and the views, then ran the sign-off with
``--record`` and the project's own checks, as the release target does.

The rounds, in the flow's extraction at the slow corner (sizing's judgement on its
estimates, before routing):

.. list-table::
   :header-rows: 1

   * - round
     - input
     - sizing judged
     - registers clocked later
     - nets routed again
     - after routing (setup, hold)
     - time
   * - eco
     - -0.411 ns, TNS -3.9 ns
     - -0.187 ns (``stage4[49]`` of engine 1's loop); 29 resized, 36 pin swaps
     - 1 (3 buffers)
     - 984 (387 SRAM pins buffered, 105 shift-hold cells)
     - -0.176 ns, +0.040 ns
     - 53 min
   * - eco2
     - -0.176 ns
     - -0.285 ns (``stage4[48]``); 12 resized, 9 pin swaps
     - 5 (10 buffers)
     - 82
     - +0.002 ns, +0.050 ns
     - 17 min
   * - eco3 (margin 0.2 ns)
     - +0.002 ns
     - +0.079 ns (``stage4[50]``); 29 resized, 39 pin swaps
     - 0
     - 137
     - +0.060 ns, +0.049 ns
     - 26 min

The worst endpoints after the first round are all ``u_loop.stage4[48..52]`` of engine 1,
from ``s3_result[36]``, whose Q drives a 0.224 pF wire (0.85 ns at the flop) into three
gain buffers; the skew step of the second round clocked them later. In the second round the
sizing ended worse than it started (-0.176 to -0.285 ns) and the path routed at +0.002 ns:
the likely reason, not checked, is that a move that the resizer tries and undoes still leaves
the nets that it touched on their global-route estimate, which for some nets lies above the
extraction (up to 1.41 times it above).

The sign-off (``signoff run signoff/santolina_corr.toml -j 11 --record``, from the release
target in the clean clone, which holds the locked limits' folder in its place, so the lock
was compared):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        60 of 60 items passed, 446 s
   PASS  electrical   28 of 28 items passed, 393 s
   PASS  clocks       24 of 24 items passed, 661 s
   PASS  routing      5 of 5 items passed, 868 s
   PASS  gatesim      22 of 22 items passed, 1204 s
   PASS  ir           2 of 2 items passed, 1233 s
   PASS  mutants      2 of 2 items passed, 1551 s
   PASS  lvs          24 of 24 items passed, 3236 s
   OPEN  drc          3 of 4 items passed, 6453 s
           fail rule/NW.b1: 780 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' [...] [open: tool: ...]
   figures: bench_dropped_samples=0 synth_cells=68330 die_area_um2=7.3116e+06 core_area_um2=3.9834e+06 cell_area_um2=1.8279e+06 wire_length_um=8.1806e+06 power_mw=176.02 period_ns=7.272 setup_slack_ns=0.060118 hold_slack_ns=0.040545 timed_endpoints=1.5864e+05 exceptions=15 excepted_endpoints=31472 max_delays_ns=21.812
   SIGNOFF OPEN santolina_corr (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed too (design, size, placement, structure, antenna, crossings, equiv,
macros, grid, coverage, bench, parasitics, corners, exceptions, constrained, sdc, power,
rtl, goals). Worst slack by mode and corner in sign-off's timing tables:

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup, hold
     - typical setup, hold
     - fast setup, hold
   * - func, bist
     - +0.060118, +0.140143
     - +2.761705, +0.096752
     - +4.202259, +0.049359
   * - shift
     - +7.430205, +0.140049
     - +10.203897, +0.096752
     - +11.610149, +0.040545

The flow's extraction read +0.060 ns of setup after the third round, and the slow view
+0.060 ns, as sign-off did (+0.060118 ns); the fast view's hold in func, 0.049 ns, is
sign-off's +0.049359 ns. The worst setup endpoints are ``stage4[50]``, ``[51]`` and ``[52]``
of engine 1's loop from ``s3_result[36]`` (+0.060118, +0.077195, +0.082428 ns). Power on the
peak workload is 176.02 mW (internal 137.89, switching 38.10, leakage 0.03; the nine SRAMs
17.39, summed from sign-off's instance table), static drop 0.64% on VDD (7.62 mV) and 0.72%
on VSS (8.63 mV). The sign-off took 1 h 48 min at eleven threads; drc was the last to end.

The own checks, run by the release target on route 9's database after the sign-off:

.. code-block:: text

   SCAN PASS                       (six chains, 2,558 x 5 and 2,557 flops, 43,499 shift cycles)
   GL-MBIST PASS                   (nine SRAMs, four start states, IDCODE 15c0c001)
   FOUR-STATE PASS                 (1,606 core cycles checked)
   CURRENT DENSITY PASS: worst 50.6%   (Metal1 0.44 um VSS followpin at (1110.43, 2207.52))
   SEAM PASS                       (metal1_pin_Offgrid: 16, the SRAM's own pins)

``make signoff`` ended with both results 0 (``signoff.rc`` and ``own_checks.rc``).
``--release`` was not run on route 9: under its bars the open NW.b1 row fails ``drc``, as it
did on route 8.

``.ci/run`` passed on a clean clone of 8486805 with an empty HOME (26 min 37 s; the SPEF
filter's test, the function checks, the flow through placement with the floorplan check and
the early sign-off); the later commit changes the README only.
