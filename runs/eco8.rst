ECO 8: a third ECO round on route 8's database
==============================================

Route 8 (route8.rst), the release run of 55b42b6, missed sign-off by 0.001004 ns of setup
at one endpoint (``u_fifo.rotation_phase[0]`` to ``u_fifo.sample_count[19]``) and by 5 ps
of slew at one SRAM pin (``A_WEN`` of engine 1's code-data SRAM). The ECO's second round had
left the path at +0.095 ns on its estimates and routed every net again, and the new wires
took about 0.1 ns from it; its pin buffering took only write-data pins.

The flow now has a third ECO round, on the second round's database, that repairs setup to a
margin of 0.2 ns instead of 0.1 (d013db7), and buffers every SRAM input pin over its slew
limit (8eada62). Each round can also keep the wires of the nets that it did not change and
route only the ones it did (7aa519a, c49cbd2, ``ECO_REROUTE = changed``, the default).

Each run below took route 8's build folder as it was (a copy of the folder that route 8's
``make signoff`` wrote, from synthesis to the second ECO round) and ran, in a clean clone of
the commit named:

.. code-block:: text

   make gds views THREADS=<n> -o build/santolina_corr/eco2.odb

``-o`` keeps route 8's ``eco2.odb`` and everything before it as they are, so make ran the
third round, the GDS and the views. Between 55b42b6 and these commits the only changes to
files that the stages up to the second round read are in the ECO's scripts (8eada62's SRAM
pin selection, and the rounds' routing); a clean checkout of these commits would therefore
make its first two ECO rounds again with them, and their results would differ from route
8's. These runs are a third round on route 8's two, not a run from a clean checkout.

The runs
--------

.. list-table::
   :header-rows: 1

   * - run
     - commit, threads
     - third round's routing
     - setup, slow (flow's extraction)
     - hold (flow's extraction)
     - time (round, GDS and views)
   * - ECO 8a
     - d013db7, 10
     - every net again (195 nets changed)
     - +0.056 ns
     - +0.042 ns
     - 90 min
   * - ECO 8b
     - 7aa519a, 4
     - changed nets only; stopped on DRT-1010 and fell back to every net; stopped by hand
     - 
     - 
     - 
   * - ECO 8c
     - c49cbd2, 4
     - changed nets only (81 nets), every other net keeps its wires
     - +0.010 ns
     - +0.051 ns
     - 45 min

The repairs were the same in all three, line for line: on route 8's final database, with
its extraction, setup -0.001 ns and hold +0.045 ns; ``repair_timing`` found 20 endpoints
under the margin of 0.2 ns, resized 16 cells up and swapped pins on 14, and reached +0.130
ns on its estimates with one endpoint left under the margin (``u_fifo.sample_count[19]``);
one hold delay cell was shortened (``hold19632``, to ``sg13g2_buf_1``, keeping 0.103 ns of
hold through it); the pin step buffered one SRAM pin over its limit; hold repair added 7
buffers.

.. code-block:: text

   status: eco3: routed setup -0.001 ns, TNS -0.0 ns, hold 0.045 ns
   status: eco3: 1 hold delay cells on setup-critical paths shortened, 1 kept for hold
   status: eco3: 0 leaf buffers moved to their sinks
   status: eco3: 0 registers and gates clocked later through 0 buffers
   status: eco3: 1 SRAM data pins on 1 shared or long nets buffered at the pin (1 over their slew limit)
   status: eco3: 0 shift-hold endpoints delayed through 0 cells

ECO 8a, every net routed again (d013db7):

.. code-block:: text

   status: eco3: 195 nets changed, every net routed again
   status: eco3: 29 antenna violations before round 1
   status: eco3: 4 antenna violations before round 2
   status: eco3: 1 antenna violations before round 3
   status: eco3: 0 router markers
   status: eco3: 0 antenna violations after routing
   status: eco3: repaired setup 0.056 ns, TNS 0.0 ns, hold 0.042 ns

ECO 8c, only the changed nets routed (c49cbd2):

.. code-block:: text

   status: eco3: 81 nets changed and routed again, every other net keeps its wires
   status: eco3: 1 antenna violations before round 1
   status: eco3: 0 antenna violations before round 2
   status: eco3: 0 router markers
   status: eco3: 0 antenna violations after routing
   status: eco3: repaired setup 0.010 ns, TNS 0.0 ns, hold 0.051 ns
   status: cells: logic 68428, repair buffers 8610, gain buffers 7043, hold buffers 2778, clock 4970, tie 1193, fill and antenna 119390, macros 317

In ECO 8c the detailed router started from 749 violations (against 55,336 in ECO 8a, which
routed every net) and had none after its fifth pass; the antenna loop needed one pass.

ECO 8b and the extraction
-------------------------

A first trial outside the repository, on a copy of route 8's final database read from its
file, resized 86 cells, locked every other cell around ``detailed_placement``, destroyed the
wires of the 192 nets that changed and ran ``detailed_route``: 431 violations after the
first pass, none after the fourth, no DRT-1010. (It then stopped on a missing report
folder, ODB-0269, before its antenna loop.)

ECO 8b was the flow's round with that change (7aa519a). Its detailed route stopped at once:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1900.8, 319.2) end=(2296.32, 319.855), layer Metal3 on net net4283
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2268, 1566.73) end=(2268.96, 1548), layer Metal2 on net write_data_buffer_net_240

on nets that the round had not changed, and the round fell back to routing every net, as
written; it was stopped by hand since it would only repeat ECO 8a's kind of run. The
difference from the trial was that the round had extracted the database in the same session
before routing, and ``extract_parasitics`` rewrites the wires that it reads (the reason why
the ECO writes its database before its last extraction, runs/eco7e.rst). Since c49cbd2 the
round's input is extracted in a session of its own (``flow/scripts/extract_db.tcl``), and
the round reads the SPEFs. ECO 8c, with that, routed with no DRT-1010. This is also the
likely cause of ECO 7f's stop (runs/eco7e.rst), which was not run again.

The worst path
--------------

In both runs the worst endpoint is still ``u_fifo.sample_count[19]``: a 20-bit count whose
increment starts at ``rotation_phase[0]``, crosses an SRAM wall through two wall buffers and
three long-wire buffers and then runs through a 14-gate carry chain. It was read with
``report_checks -format full_clock_expanded`` on each run's database and its own extraction
(a script outside the repository): +0.056 ns in ECO 8a and +0.010 ns in ECO 8c, +0.205 ns on
placement estimates for every net of either. The loss against the estimates lies on the
long nets across the wall (``wall_buffer_236``, ``wire10161`` to ``wire10163``,
``wall_buffer_2``), where each stage takes 0.01 to 0.02 ns more in ECO 8c than in ECO 8a;
the sizing judged those nets on estimates once it had resized their drivers. The next
endpoint is at +0.14 ns in ECO 8c and +0.10 ns in ECO 8a.

Sign-off of ECO 8c
------------------

``signoff run signoff/santolina_corr.toml -D build=<ECO 8c's build folder> --out <own folder>
-j 12 --record``, in the project's working tree at f636e77 (c49cbd2 with route 8's slack and
electrical rows taken out of signoff/pending), from 00:13 to 01:44 (91 min, drc the longest
at 5,479 s). Its lines, with the notes left out and the long line cut:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  bench        16 of 16 items passed, 85 s
   PASS  placement    3 of 3 items passed, 109 s
   PASS  antenna      1 of 1 items passed, 156 s
   PASS  crossings    13 of 13 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 167 s
   PASS  coverage     3 of 3 items passed, 167 s
   PASS  macros       7 of 7 items passed, 285 s
   PASS  parasitics   3 of 3 items passed, 421 s
   PASS  electrical   28 of 28 items passed, 456 s
   PASS  grid         11 of 11 items passed, 473 s
   PASS  slack        60 of 60 items passed, 512 s
   PASS  corners      15 of 15 items passed, 513 s
   PASS  gatesim      22 of 22 items passed, 576 s
   PASS  power        5 of 5 items passed, 630 s
   PASS  exceptions   3 of 3 items passed, 633 s
   PASS  constrained  26 of 26 items passed, 634 s
   PASS  clocks       24 of 24 items passed, 634 s
   PASS  sdc          34 of 34 items passed, 634 s
   PASS  ir           2 of 2 items passed, 804 s
   PASS  routing      5 of 5 items passed, 868 s
   PASS  mutants      2 of 2 items passed, 1025 s
   PASS  rtl          7 of 7 items passed, 1125 s
   PASS  lvs          24 of 24 items passed, 2518 s
   OPEN  drc          3 of 4 items passed, 5479 s
           fail rule/NW.b1: 780 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2111.02, 1685.88) in santolina_corr, (2127.89, 1685.88) in santolina_corr, (2200.94, 1685.88) in santolina_corr ...
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_dropped_samples=0 synth_cells=68330 die_area_um2=7.3116e+06 core_area_um2=3.9834e+06 cell_area_um2=1.8289e+06 wire_length_um=8.1675e+06 power_mw=176.09 period_ns=7.272 setup_slack_ns=0.009848 hold_slack_ns=0.043543 timed_endpoints=1.5865e+05 exceptions=15 excepted_endpoints=31488 max_delays_ns=21.812
   SIGNOFF OPEN santolina_corr (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The sign-off ends ``SIGNOFF OPEN`` with 28 checks passed and only ``drc`` open, on the
NW.b1 ``tool:`` row (780 markers at the SRAM seams, as in every full sign-off since route 3;
its stand-in ``make sram-seam`` passes, below). The lock was compared and passes. Setup
passes at every endpoint, +0.009848 ns at worst (slow corner, func and bist, the FIFO path
above; the flow's extraction read +0.010 ns); hold passes, +0.043543 ns at worst (shift, fast
corner, ``u_fifo.drop_gray[0]`` into the drop pointer's synchronizer). Every pin is within its
slew, capacitance and fanout limits, the SRAM write-enable among them. Power on the peak
workload 176.09 mW at the typical corner, static drop 0.64% on VDD (7.63 mV) and 0.72% on
VSS (8.65 mV), lines 99.1% and branches 98.0% by the design's own bench, mutants 28 of 30
(26 of 30 by the design's own bench alone; survivors 14 and 20, registers that are never
reset), LVS clean (24 of 24) with the kit's cells and SRAMs as black boxes, as before.
``--record`` wrote the figures to runs/signoff.csv. ``--release`` was not run on this
database.

Own checks
----------

Each run as ``make <check> BUILD=<ECO 8c's build folder>`` in the working tree, one after
another (four-state, sram-seam, scan-shift and gl-mbist while the sign-off ran, and
current-density after it, since two sign-off sessions side by side had run out of memory):

.. code-block:: text

   FOUR-STATE PASS
   metal1_pin_Offgrid: 16
   SEAM PASS
   chains: 2558 2558 2558 2558 2558 2557
   capture: 0 unknown flops
   43499 shift cycles
   SCAN PASS
   GL-MBIST PASS: done, nine SRAMs without a fail, 20.000 us after Update-IR   (each of four starts)
   GL-MBIST PASS
   currents scaled by 1.25, limit 70% of DCCURRENTDENSITY AVERAGE in .../sg13g2_tech.lef
   Metal1        50.7%    0.5071 mA/um, 0.44 um wide, VSS Metal1 (1110.43, 2207.52)
   Metal2         7.8%    0.1559 mA/um, 0.29 um wide, VDD Metal2 (1745.04, 2324.7)
   Metal3         4.9%    0.0988 mA/um, 18 um wide, VSS Metal3 (2415, 1913)
   Metal4        16.5%    0.3291 mA/um, 2.81 um wide, VSS Metal4 (2327.55, 960.71)
   Metal5        21.7%    0.4343 mA/um, 2.4 um wide, VDD Metal5 (562.225, 376.32)
   TopMetal1     12.2%    1.8350 mA/um, 10 um wide, VSS TopMetal1 (2359.08, 925.19)
   TopMetal2     10.1%    1.6085 mA/um, 6 um wide, VSS TopMetal2 (347.2, 1443.61)
   TopVia1       16.8%    0.2354 mA per cut, 12 cuts over 2 segments, VSS Metal5 (2327.55, 967.32)
   TopVia2       10.8%    1.0815 mA per cut, 15 cuts over 3 segments, VDD TopMetal1 (2371.08, 762.92)
   (Via1 9.9%, Via2 4.7%, Via3 4.7%, Via4 6.2%)
   supply pads: VDD 25.3 to 35.3 mA, VSS 24.7 to 38.4 mA
   CURRENT DENSITY PASS: worst 50.7%

Every own check passes, with route 8's figures: the third round changed 81 nets and no
supply, so the grid's currents are the same to the printed digit.

A trial of the present flow's three rounds
------------------------------------------

To try the present flow's ECO as a clean checkout would run it, the three rounds were
started on route 8's routed database (a copy of route 8's build folder without its ECO
databases) in a clean clone of f636e77: ``make eco THREADS=4 -o
build/santolina_corr/routed.odb``, at 00:36, beside ECO 8c's sign-off. The stages up to the
routed database read no file that changed since 55b42b6, so at twelve threads they would give
route 8's results again; the rounds here run at four. Its first round, against route 8's:

.. code-block:: text

   status: eco: routed setup -0.411 ns, TNS -3.9 ns, hold -0.016 ns
   status: eco: 14 hold delay cells on setup-critical paths shortened, 1 kept for hold
   status: eco: 5 registers and gates clocked later through 18 buffers
   status: eco: 387 SRAM data pins on 197 shared or long nets buffered at the pin (20 over their slew limit)
   status: eco: 15 shift-hold endpoints delayed through 105 cells
   status: eco: 959 nets changed and routed again, every other net keeps its wires
   status: eco: 56 antenna violations before round 1
   status: eco: 14 antenna violations before round 2

The first round ended at 02:22 (1 h 46 min at four threads; route 8's first round took
1 h 55 min at twelve), and the second at 02:49:

.. code-block:: text

   status: eco: 4 antenna violations before round 3
   status: eco: 0 router markers
   status: eco: 0 antenna violations after routing
   status: eco: repaired setup -0.012 ns, TNS -0.0 ns, hold 0.020 ns
   status: eco2: routed setup -0.012 ns, TNS -0.0 ns, hold 0.020 ns
   status: eco2: 3 hold delay cells on setup-critical paths shortened, 1 kept for hold
   status: eco2: 30 nets changed and routed again, every other net keeps its wires
   status: eco2: 0 antenna violations before round 1
   status: eco2: 0 router markers
   status: eco2: repaired setup -0.033 ns, TNS -0.0 ns, hold 0.020 ns

Both rounds end short, at the same endpoint as everywhere since route 8,
``u_fifo.rotation_phase[0]`` to ``u_fifo.sample_count[19]`` (``reports/eco_after.rpt`` and
``reports/eco2_after.rpt``); the next endpoints are at +0.03 ns (a recovery path from the
core reset's synchronizer) after the first round and +0.08 ns after the second. The second
round's sizing resized two cells and swapped pins on four, and judged the result at +0.105
ns; routed, the path lost 0.021 ns instead. This is the weakness that ECO 8c showed in
small (+0.130 ns judged, +0.010 ns routed). The likely cause, not confirmed: once the sizing
has resized a driver, the timer takes that driver's net from the placement estimate and no
longer from the extraction, and along this path the estimate reads the long nets across the
SRAM wall about 0.2 ns faster than their extraction. A scratch session meant to show it
(``repair_timing`` on the trial's first-round database with its extraction, then the path's
loads read again) crashed in ``repair_timing`` with a segmentation fault, since it left out
the round's routing setup; it was not run again. With
every net routed again the same error was hidden in the reroute's own spread. The third
round (margin 0.2 ns), 02:52 to 03:19, found 34 endpoints under its margin, resized 15
cells and swapped pins on 18, judged the path at +0.191 ns, and routed 82 nets:

.. code-block:: text

   status: eco3: routed setup -0.033 ns, TNS -0.0 ns, hold 0.020 ns
   status: eco3: 3 hold delay cells on setup-critical paths shortened, 1 kept for hold
   status: eco3: 82 nets changed and routed again, every other net keeps its wires
   status: eco3: 0 antenna violations before round 1
   status: eco3: 0 router markers
   status: eco3: repaired setup -0.002 ns, TNS -0.0 ns, hold 0.035 ns

The trial's final database thus misses setup by about 2 ps on the same path in the flow's
own extraction (the next endpoint at +0.14 ns); it was not streamed or signed off. Its three
rounds took 2 h 43 min at four threads.

Route 8's first round changed 3,674 nets, since its legalization moved unchanged cells too;
here 959 nets changed, and only they were routed. The routing of the changed nets took 26
minutes at four threads, but each antenna pass, which routes again after the diodes are
placed, took about as long.

What was not run, and the weaknesses found
------------------------------------------

- No run from a clean checkout of the present flow. A clean checkout makes the first two
  ECO rounds again with the present scripts (every SRAM input pin over its slew limit, the
  changed nets alone routed), so its results will differ from ECO 8c's; that run is the
  release run still to come. With the rounds routing only their changed nets, the whole run
  may take about five and a half hours at twelve threads, an estimate not yet measured
  (route 8's flow took 6 h 56 min, of which 3 h 11 min for two ECO rounds that routed every
  net; ECO 8c's round took 45 minutes and the trial's three rounds 2 h 43 min at four
  threads).
- ECO 8a's database (every net routed again, +0.056 ns) did not finish its sign-off: two
  sign-off runs side by side (ECO 8a's and a first one of ECO 8c's, at seven threads each)
  exhausted the machine's memory (47 GB), and the kernel ended ECO 8a's after 18 minutes.
  Every check that it had finished passed, except slack and electrical, which failed only
  because route 8's pending rows for them had nothing left under them. The first sign-off
  of ECO 8c, which read the same, was then stopped by hand, the two rows were removed, and
  ECO 8c's sign-off was run again alone (below).
- The FIFO count's path keeps the thinnest slack of the chip (+0.010 ns in the flow). It is
  a structural limit of the RTL as placed (an increment across an SRAM wall into a ripple
  carry); the ECO only sizes it.
- The ECO appears to judge a resized driver's net on placement estimates, which read the long nets
  across the SRAM walls about 0.2 ns faster along this path than their extraction. With
  only the changed nets routed, that error decides the FIFO path: +0.010 ns in ECO 8c, and
  -0.012, -0.033 and -0.002 ns after the trial's three rounds. A clean checkout of the
  present flow is therefore likely to end its rounds short on that path. Fixes to try in the
  next run: keep the extraction for nets whose pins did not change (a resized driver keeps
  its wire), and clock the FIFO count's registers later from the extracted slack before any
  sizing, as the skew step does for endpoints the sizing leaves under 0.05 ns; at the cause,
  the count's increment should not cross an SRAM wall.

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of a724613 with an empty HOME (30 min 23 s, beside the
trial at four threads). The later commits change records, documents and a comment in the
Makefile only.
