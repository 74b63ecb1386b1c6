Route 8: the release run of the present flow
============================================

Route 8 is one ``make signoff`` from a clean checkout of 55b42b6: ``git clone`` of the
repository into an empty folder, ``build`` a link to an empty folder, then ``make signoff
THREADS=12``. It rebuilt every result from committed files (synthesis, floorplan, scan,
power grid, placement, tree, global and detailed route, the timing ECO in two rounds, the
sealed and filled GDS and the views), ran ``signoff run signoff/santolina_corr.toml -j 12
--record`` and the project's own checks. It started at 14:12:33 on this machine.

An earlier start of the same run, from a clean clone of the same commit at the same thread
count, was ended by a restart of the machine during its second ECO round, with nothing of it
kept but the status lines read while it ran. Where the two reached the same stage, the
figures are compared below: at a fixed thread count the flow repeats exactly.

Stages
------

Synthesis, floorplan, scan, power grid and placement came out as in route 7, to the last
cell (after placement's repair: logic 67,936, repair buffers 8,131, gain buffers 7,061). The
tree stage places each leaf buffer of an inner tree net at its sinks (7c8766a), which route
7's tree did not. Every status line below is the same, figure for figure, as in the earlier
start that the restart ended.

.. code-block:: text

   status: after the tree: setup -0.716 ns, TNS -58.8 ns, hold -1.806 ns
   status: useful skew: 45 registers and gates clocked later through 123 buffers: setup -0.080 ns, TNS -0.7 ns, hold -1.805 ns
   status: func repaired: setup -0.083 ns, TNS -1.2 ns, hold -0.187 ns
   status: shift hold repaired: setup 6.662 ns, TNS 0.0 ns, hold 0.050 ns
   status: global route: 0 congested regions left
   status: global route: setup -1.540 ns, TNS -631.2 ns, hold -0.205 ns
   status: global route repaired: setup -0.345 ns, TNS -1.6 ns, hold 0.037 ns
   status: route: 52 antenna violations before round 1
   status: route: 8 antenna violations before round 2
   status: route: 1 antenna violations before round 3
   status: detailed route written: 0 router markers
   status: eco: routed setup -0.411 ns, TNS -3.9 ns, hold -0.016 ns

The routed database, timed on the ECO's own extraction (the kit's OpenRCX rules, the
capacitance scaled by 1.12 at the slow corner, as sign-off extracts), misses setup by
0.411 ns at its worst and at 26 endpoints, launched by four registers: engine 2's
``bus_address_held[1]`` (18 endpoints), engine 1's ``u_loop.s3_result[36]`` (5), engine 1's
``u_dump.restore_channel[1]`` (2) and engine 2's ``u_loop.phase[1]`` (1). The two worst groups
were read with ``report_checks
-format full_clock_expanded`` on that extraction (a script outside the repository, on the
routed database of this run):

- Engine 1's loop, ``s3_result[36]`` to ``stage4[48..51]`` (-0.411 ns at worst). The launch
  clock arrives at 4.071 ns and the capture clock at 3.189 ns (early, after the 0.166 ns
  reconvergence credit), so 0.88 ns of skew stands against the path. Most of it is one
  inner net of the register tree: ``clkbuf_8_176_0_core_clk_regs`` (sg13g2_buf_8) drives
  0.370 pF at a slew of 0.284 ns, and the leaf buffer behind it then takes 0.423 ns, against
  0.14 to 0.16 ns for a leaf elsewhere. The net is long because the tree stage moves each
  leaf buffer to its sinks, which lengthens the net above it. The launching register's Q
  drives 0.222 pF to its first gain buffer (0.843 ns).
- Engine 2's bus decode, ``bus_address_held[1]`` to ``flip28`` and ``flip_field`` (-0.315
  ns at worst). A hold delay cell (``hold18764``, sg13g2_dlygate4sd3_1, 0.648 ns) sits on
  the trunk of the net right after the register's Q, so every load, the setup-critical
  ones too, pays its delay for the hold need of one of them.

ECO rounds
----------

.. code-block:: text

   status: eco: routed setup -0.411 ns, TNS -3.9 ns, hold -0.016 ns
   status: eco: 14 hold delay cells on setup-critical paths shortened, 1 kept for hold
   status: eco: 0 leaf buffers moved to their sinks
   status: eco: 5 registers and gates clocked later through 18 buffers
   status: eco: 386 SRAM data pins on 196 shared or long nets buffered at the pin (19 over their slew limit)
   status: eco: 15 shift-hold endpoints delayed through 105 cells
   status: eco: 3674 nets changed, every net routed again
   status: eco: 78 antenna violations before round 1
   status: eco: 21 antenna violations before round 2
   status: eco: 4 antenna violations before round 3
   status: eco: 0 router markers
   status: eco: repaired setup 0.004 ns, TNS 0.0 ns, hold 0.019 ns
   status: cells: logic 68427, repair buffers 8610, gain buffers 7043, hold buffers 2761, clock 4970, tie 1193, fill and antenna 119343, macros 317
   status: eco2: routed setup 0.004 ns, TNS 0.0 ns, hold 0.019 ns
   status: eco2: 6 hold delay cells on setup-critical paths shortened, 2 kept for hold
   status: eco2: 0 leaf buffers moved to their sinks
   status: eco2: 0 registers and gates clocked later through 0 buffers
   status: eco2: 0 SRAM data pins on 0 shared or long nets buffered at the pin (0 over their slew limit)
   status: eco2: 0 shift-hold endpoints delayed through 0 cells
   status: eco2: 121 nets changed, every net routed again
   status: eco2: 39 antenna violations before round 1
   status: eco2: 1 antenna violations before round 2
   status: eco2: 0 antenna violations before round 3
   status: eco2: 0 router markers
   status: eco2: repaired setup -0.001 ns, TNS -0.0 ns, hold 0.045 ns
   status: cells: logic 68427, repair buffers 8610, gain buffers 7043, hold buffers 2771, clock 4970, tie 1193, fill and antenna 119403, macros 317
   status: views: slow Liberty written, setup -0.001 ns, hold 0.145 ns
   status: views: typical Liberty written, setup 2.668 ns, hold 0.089 ns
   status: views: fast Liberty written, setup 4.171 ns, hold 0.045 ns

The first round's lines, and the second round's up to its reroute, are the earlier start's
too. The first round closes setup on the flow's sign-off-like extraction (+0.004 ns, from
-0.411 ns) and keeps hold (+0.019 ns). Its antenna loop stops after three rounds with 4
violations before the third; the check after the third round (``reports/eco_antennas.rpt``)
still finds two nets over the cumulative ratio of 200 on Metal3, 385.5 and 288.1, both
nets into an SRAM write-data buffer that the round had added (``net19084`` into
``write_data_buffer_263/A``, ``net19097`` into ``write_data_buffer_11/A``). The
flow prints no status line for that last check, so its count shows only in the report: a
weakness of the flow, listed below. The second round starts from the first round's database
and extraction.

The second round leaves the design 1 ps short on its own extraction. It sized the paths
within its 0.1 ns margin and shortened six hold cells, then routed every net again, and the
new wires took about 0.06 ns from one path: the FIFO's
``u_fifo.rotation_phase[0]`` to ``u_fifo.sample_count[19]``, at +0.06 ns before the round
(``reports/eco2_before.rpt``) and -0.001 ns after it (``reports/eco2_after.rpt``). On that
path the register's Q drives 0.222 pF to its gain buffer (0.783 ns), and that buffer
(``gain5209``, sg13g2_buf_16) drives 0.487 pF into an SRAM wall buffer. The round judges its
edits on estimates for the nets it changed and then routes every net again, so a path inside
the margin can lose more than its headroom when the router moves the wires around it. The
antenna loop of the second round ends clean (0 violations before its third pass).

Sign-off
--------

``signoff run signoff/santolina_corr.toml -j 12 --record``, as ``make signoff`` calls it, on
the final database and GDS (sign-off 1.6d). Its lines, with the notes left out and long
lines cut:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (the locked limits were not found, so nothing was compared)
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    6 of 6 items passed, 55 s
   PASS  bench        16 of 16 items passed, 87 s
   PASS  placement    3 of 3 items passed, 90 s
   PASS  antenna      1 of 1 items passed, 127 s
   PASS  coverage     3 of 3 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  grid         11 of 11 items passed, 204 s
   PASS  crossings    13 of 13 items passed, 309 s
   PASS  macros       7 of 7 items passed, 349 s
   PASS  parasitics   3 of 3 items passed, 354 s
   FAIL  electrical   25 of 28 items passed, 356 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst g_engine[1].u_engine.u_code_data.u_macro/A_WEN 0.6003 ns (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst g_engine[1].u_engine.u_code_data.u_macro/A_WEN 0.6003 ns (at most 0.5952)
           fail slew/bist/slow_1p08V_125C: 1 pins over; worst g_engine[1].u_engine.u_code_data.u_macro/A_WEN 0.6003 ns (at most 0.5952)
   PASS  corners      15 of 15 items passed, 365 s
   FAIL  slack        58 of 60 items passed, 397 s
           fail setup/func/slow_1p08V_125C: -0.001004 ns (at least 0), u_fifo.rotation_phase[0]$_DFF_PN0_/Q to u_fifo.sample_count[19]$_DFFE_PN0P_/D; 1 of 32280 endpoints miss, by 0.001004 ns in all
           fail setup/bist/slow_1p08V_125C: -0.001004 ns (at least 0), u_fifo.rotation_phase[0]$_DFF_PN0_/Q to u_fifo.sample_count[19]$_DFFE_PN0P_/D; 1 of 32280 endpoints miss, by 0.001004 ns in all
   PASS  exceptions   3 of 3 items passed, 600 s
   PASS  clocks       24 of 24 items passed, 606 s
   PASS  sdc          34 of 34 items passed, 606 s
   PASS  constrained  26 of 26 items passed, 606 s
   PASS  gatesim      22 of 22 items passed, 757 s
   PASS  power        5 of 5 items passed, 783 s
   PASS  routing      5 of 5 items passed, 871 s
   PASS  ir           2 of 2 items passed, 968 s
   PASS  mutants      2 of 2 items passed, 1119 s
   PASS  rtl          7 of 7 items passed, 1191 s
   PASS  lvs          24 of 24 items passed, 2552 s
   OPEN  drc          3 of 4 items passed, 5080 s
           fail rule/NW.b1: 780 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2111.02, 1685.88) in santolina_corr, (2127.89, 1685.88) in santolina_corr, (2200.94, 1685.88) ...
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_dropped_samples=0 synth_cells=68330 die_area_um2=7.3116e+06 core_area_um2=3.9834e+06 cell_area_um2=1.8286e+06 wire_length_um=8.1676e+06 power_mw=176.09 period_ns=7.272 setup_slack_ns=-0.001004 hold_slack_ns=0.044283 timed_endpoints=1.5865e+05 exceptions=15 excepted_endpoints=31488 max_delays_ns=21.812
   SIGNOFF FAIL santolina_corr (not signed off): 25 passed; failed: slack, electrical; open: drc; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup misses by 0.001004 ns at the one endpoint that the second ECO round moved (above),
the same figure as the flow's own extraction and the slow Liberty view (-0.001 ns): the flow
sees what sign-off sees. Hold passes everywhere, at +0.044283 ns at worst (shift, fast
corner). The one electrical miss is ``A_WEN`` of engine 1's code-data SRAM, 5 ps over the
macro's limit: the flow's own report held it at 0.61 ns on the routed wires
(``reports/eco_before.rpt``) and at 0.60 ns after both rounds (``reports/eco2_after.rpt``),
and the ECO buffered SRAM pins over their limit only when they were write-data pins. The ECO
now takes every SRAM input pin over its limit (8eada62); on route 8's final database, with
its extraction, the new selection picks that one pin and no other (a trial outside the
repository, without routing). No flow run has used it yet.

The ``--release`` run
---------------------

``signoff run signoff/santolina_corr.toml --release -j 3 --out build/signoff_release_r8 -D
build=<route 8's build folder>``, in the project's working tree, started at 19:26:58 while the make run's sign-off went on
and this record was being written (the working tree differed from 55b42b6 in records, in
signoff/pending and, from 19:46, in one flow script, the ECO's SRAM pin selection):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    6 of 6 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 189 s
   PASS  antenna      1 of 1 items passed, 276 s
   PASS  placement    3 of 3 items passed, 373 s
   PASS  crossings    13 of 13 items passed, 438 s
   PASS  bench        16 of 16 items passed, 1901 s
   PASS  coverage     3 of 3 items passed, 2089 s
   PASS  lvs          24 of 24 items passed, 2652 s
   FAIL  drc          3 of 4 items passed, 2693 s
           fail rule/NW.b1: 780 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2111.02, 1685.88) in santolina_corr, (2127.89, 1685.88) in santolina_corr, (2200.94, 1685.88) ...
   PASS  power        5 of 5 items passed, 2741 s
   PASS  grid         11 of 11 items passed, 2796 s
   PASS  parasitics   3 of 3 items passed, 2843 s
   FAIL  electrical   25 of 28 items passed, 2844 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst g_engine[1].u_engine.u_code_data.u_macro/A_WEN 0.6003 ns (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst g_engine[1].u_engine.u_code_data.u_macro/A_WEN 0.6003 ns (at most 0.5952)
           fail slew/bist/slow_1p08V_125C: 1 pins over; worst g_engine[1].u_engine.u_code_data.u_macro/A_WEN 0.6003 ns (at most 0.5952)
   PASS  corners      15 of 15 items passed, 2845 s
   FAIL  slack        58 of 60 items passed, 2845 s
           fail setup/func/slow_1p08V_125C: -0.001004 ns (at least 0), u_fifo.rotation_phase[0]$_DFF_PN0_/Q to u_fifo.sample_count[19]$_DFFE_PN0P_/D; 1 of 32280 endpoints miss, by 0.001004 ns in all
           fail setup/bist/slow_1p08V_125C: -0.001004 ns (at least 0), u_fifo.rotation_phase[0]$_DFF_PN0_/Q to u_fifo.sample_count[19]$_DFFE_PN0P_/D; 1 of 32280 endpoints miss, by 0.001004 ns in all
   PASS  macros       7 of 7 items passed, 2940 s
   PASS  ir           2 of 2 items passed, 3019 s
   PASS  routing      5 of 5 items passed, 3315 s
   PASS  exceptions   3 of 3 items passed, 3440 s
   PASS  constrained  26 of 26 items passed, 3440 s
   PASS  clocks       24 of 24 items passed, 3440 s
   PASS  sdc          34 of 34 items passed, 3441 s
   PASS  gatesim      22 of 22 items passed, 3569 s
   PASS  rtl          7 of 7 items passed, 3719 s
   PASS  mutants      2 of 2 items passed, 4090 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       15 of 16 items passed, 0 s
           fail excepted_endpoints: 31488, recorded as 31502 (within 0.02)
   figures: bench_dropped_samples=0 synth_cells=68330 die_area_um2=7.3116e+06 core_area_um2=3.9834e+06 cell_area_um2=1.8286e+06 wire_length_um=8.1676e+06 power_mw=176.09 period_ns=7.272 setup_slack_ns=-0.001004 hold_slack_ns=0.044283 timed_endpoints=1.5865e+05 exceptions=15 excepted_endpoints=31488 max_delays_ns=21.812
   SIGNOFF FAIL santolina_corr (not signed off): 26 passed; failed: drc, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

It ends ``SIGNOFF FAIL`` with 26 passed. The lock was compared and passes. Under the
release bars the open NW.b1 row fails ``drc`` (780 markers, as in the make run; the kit's
extra rules were not run at this size), slack and electrical fail as in the make run, and
``record`` failed because the working tree's runs/signoff.csv still held ECO 7e2's figures
(excepted endpoints 31,502 against this database's 31,488); the make run's ``--record``
wrote route 8's figures, which this record's commit carries. The mutants check lists two
more survivors here than in the make run (the clock gates' test enable, 3 and 30), which the
project's scan bench run catches and a release does not count; it passes at 26 of 30 all the
same.

Own checks
----------

``make -k own-checks`` on the final database, as ``make signoff`` calls it after the
sign-off:

.. code-block:: text

   chains: 2558 2558 2558 2558 2558 2557
   capture: 0 unknown flops
   43499 shift cycles
   SCAN PASS
   GL-MBIST PASS: done, nine SRAMs without a fail, 20.000 us after Update-IR   (each of four starts)
   GL-MBIST PASS
   reset released at 300 ns, 427 core cycles checked since 100 ns, 0 errors
   FOUR-STATE PASS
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
   Via1           9.9%    0.0397 mA per cut, 14 cuts over 8 segments, VSS Metal1 (2327.58, 876.96)
   (Via2 4.7%, Via3 4.7%, Via4 6.2%)
   supply pads: VDD 25.3 to 35.3 mA, VSS 24.7 to 38.4 mA (each listed in doc/integration.rst)
   CURRENT DENSITY PASS: worst 50.7%
   metal1_pin_Offgrid: 16
   SEAM PASS

Every own check passes. ``make signoff`` itself ends with an error, as it must while the
sign-off is not a pass: its last step requires both the sign-off and the own checks to exit
0, and the sign-off exited 1. The whole run took 6 h 56 min (``real 416m12.553s``).

Before the own checks ran, the current-density script was also run by hand on the make
run's own sign-off IR and power results (the own check runs those analyses again in a folder
of its own); it printed the same figures.


Timings
-------

At twelve threads, with the earlier start's times for comparison (the stages took longer
this time, for a reason not examined; the figures are the same):

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - earlier start
   * - start
     - 14:12:33
     - 10:12:50
   * - synthesis
     - 14:13:50
     - 10:13:55
   * - floorplan, scan, power grid
     - 14:14:19
     - 10:14:16
   * - placement
     - 14:35:52
     - 10:31:29
   * - tree (func, then shift hold)
     - 14:45:22
     - 10:39:29
   * - global route
     - 15:00:03
     - 10:51:33
   * - detailed route
     - 16:05:20
     - 11:50:24
   * - ECO, first round
     - 18:00:34
     - 13:11:41
   * - ECO, second round
     - 19:16:54
     - (ended by the restart)
   * - GDS and views
     - 19:22:46
     -
   * - sign-off
     - 20:47:38
     -
   * - own checks
     - 21:08:46
     -

What was not run, and the weaknesses found
------------------------------------------

- No ECO round beyond the flow's two was run on route 8, so the 1 ps setup miss and the
  ``A_WEN`` slew stand in the release. The ECO's last round routes every net again after it
  has judged its edits on estimates, and here that cost one path about 0.06 ns; a last round
  that routes only the nets it changed failed on route 7's database (ECO 7f, DRT-1010 at the
  SRAM pins' jogs), so it needs that fault solved first.
- The tree's inner net above ``clkbuf_leaf_203`` (0.370 pF on an sg13g2_buf_8) and the hold
  cell on the trunk of ``bus_address_held[1]`` were repaired by the ECO, not at their cause in
  the tree and hold stages.
- The antenna loop prints no line for the check after its third pass; after the first ECO
  round that check held two nets over the ratio, which the second round cleared. Sign-off's
  antenna check passes.
- The make run's checkout lay outside the project's working tree, so its ``lock`` row reads
  N/A; the ``--release`` run, in the working tree, compared the lock.

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of 0a7f2f3 with an empty HOME (26 min 50 s, while the
own checks of route 8 were still running in part), and earlier on a clean clone of 17cb8a8
(41 min 50 s, beside the release run's second ECO round). The later commits change records,
documents and signoff/pending only.
