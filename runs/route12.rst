Route 12: the mended MBIST status path and TAP, from RTL
=========================================================

Route 12 lays out the RTL after release 1.1, in which the TAP latches the instruction and
the MBIST level on the falling TCK edge in Update-IR, a second load of MBIST toggles a
reload flag, the MBIST status reaches the TAP by a toggle handshake, and ``rst_n`` and the
release of a run that reached the memories set codes lost (aa05ce6, 84732fb). The change
adds gates and flops in the TAP and the register block, so the chip is laid out again from
synthesis with the flow of release 1.1 unchanged.

The flow ran as ``make gds views routed-image THREADS=12`` from a clean clone of 84732fb
(``git clone`` into an empty folder beside the project's working tree, ``build`` a link to an
empty folder), with no stage copied from an earlier build. It started at 14:39:02 and
exited 0 at 17:07:10 (``real 148m7.455s``). Beside it ran CI on a clone of the same commit
(14:40 to 15:05) and nothing else heavy. A first run of the same flow from aa05ce6 was
stopped in its first ECO round, because the bench then showed that a run loaded again after
``rst_n`` never started (84732fb mends it); its placement and routed figures are not used
here.

The checkout was then brought to 2cc1034, which changes documents and bench notes only
(``make -n`` found every target up to date), and ``signoff run
signoff/santolina_corr.toml -j 12 --record`` and ``make -k own-checks`` started on the final
database at 17:07, side by side.

Stages
------

.. code-block:: text

   14:40 flow: scan: 15353 flops replaced, 111 TAP flops kept off the chains
   14:57 flow: repair_design, repair_timing and detailed placement done
   14:59 flow: after the tree: setup -0.612 ns, TNS -51.7 ns, hold -1.933 ns
   15:06 flow: global route: 0 congested regions left
   15:11 flow: global route repaired: setup -0.104 ns, TNS -0.6 ns, hold 0.042 ns
   16:00 flow: detailed route written: 0 router markers
   16:02 flow: eco: routed setup -0.150 ns, TNS -0.9 ns, hold -0.004 ns
   16:07 flow: eco: 2 hold delay chains on register trunks taken out (2 cells)
   16:07 flow: eco: 868 nets changed and routed again, every other net keeps its wires
   16:36 flow: eco: repaired setup -0.061 ns, TNS -0.1 ns, hold 0.025 ns
   16:40 flow: eco2: 40 nets changed and routed again, every other net keeps its wires
   16:52 flow: eco2: repaired setup 0.038 ns, TNS 0.0 ns, hold 0.050 ns
   16:56 flow: eco3: 61 nets changed and routed again, every other net keeps its wires
   17:03 flow: eco3: repaired setup 0.103 ns, TNS 0.0 ns, hold 0.050 ns
   17:06 flow: views: slow Liberty written, setup 0.103 ns, hold 0.168 ns

Synthesis gives 1,226,828 um2 of standard cells (67,623 logic cells, 798 ties, 15,464
flops), 2,898 um2 more than route 11's RTL. The scan stage keeps 111 TAP flops off the
chains (route 11: 81), now with the status sender, and stitches five chains of 2,559 flops
and one of 2,558.

The global route repaired to -0.104 ns, against route 11's -0.068 ns, with no congested
region, and the routed database started the ECO at -0.150 ns (route 11: -0.402 ns). The
worst path at both stages was route 9's, engine 1's ``s3_result[36]`` to ``stage4[48]`` and
``stage4[49]``: the register drives one 16x gain buffer over 0.168 pF, so Q takes 0.751 ns at
0.546 ns of slew. The first round's trunk step took out ``hold17131`` and ``hold18034``, and
the round ended at -0.061 ns on that path. The second round changed 40 nets and the third 61,
to +0.038 and +0.103 ns.

The final database's worst paths on the flow's extraction (``eco3_after``) run from engine
1's ``stage4[49]`` to the dump unit's ``lost_flag[2]`` (+0.10 ns) and to four more of its
flags (+0.11 to +0.15 ns); ``s3_result[36]`` to ``stage4[49]`` stands at +0.16 ns.

Before and after
----------------

Route 11 is release 1.1 (edaff3b, runs/route11.rst), laid out by the same flow at the same
thread count. Flow figures are the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - route 11
     - route 12
   * - synthesis: cell area, logic cells, flops
     - 1,223,930 um2, 67,503, 15,428 (0ed644e's synthesis)
     - 1,226,828 um2, 67,623, 15,464
   * - scan flops, TAP flops off the chains
     - 15,347 and 81
     - 15,353 and 111
   * - global route repaired (setup, TNS, hold)
     - -0.068 ns, -0.4 ns, 0.047 ns
     - -0.104 ns, -0.6 ns, 0.042 ns
   * - routed database (setup, TNS, hold)
     - -0.402 ns, -1.3 ns, -0.065 ns
     - -0.150 ns, -0.9 ns, -0.004 ns
   * - ECO rounds (setup after each reroute)
     - -0.009, +0.019, +0.076 ns
     - -0.061, +0.038, +0.103 ns
   * - nets changed and routed again in the three rounds
     - 884, 192, 151
     - 868, 40, 61
   * - cells in the final database: logic, repair, gain, hold, clock buffers
     - 68,430; 8,568; 7,017; 2,793; 4,838
     - 68,549; 8,623; 7,034; 2,734; 4,834
   * - flow in all
     - 3 h 01.5 min
     - 2 h 28 min

Sign-off
--------

The own checks ran on the final database beside the sign-off (17:07 to 17:22, 14 min 49
s) and all passed: ``SCAN PASS`` (six chains, 2,559 x 5 and 2,558, 43,516 shift cycles),
``GL-MBIST PASS`` (nine SRAMs without a fail, four starts, IDCODE 0x15C0C001), ``FOUR-STATE
PASS``, ``CURRENT DENSITY PASS: worst 43.2%`` (a 0.44 um Metal1 followpin of VSS at
(2322.41, 876.96) um; Metal5 21.7%, vias at most 16.7%, supply pads 24.6 to 38.2 mA) and
``SEAM PASS`` at 2 um (16 ``metal1_pin_Offgrid`` markers of the SRAM's own pins, which the
check allows).

``signoff run signoff/santolina_corr.toml -j 12 --record`` ran from 17:07:34 to 18:11:52
(``real 64m19.670s``; ``lvs`` 1,537 s, ``drc`` 3,852 s with the kit's extra rules), with the
lock compared (``PASS lock``). It ends:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 246 s
   PASS  lvs          24 of 24 items passed, 1537 s
   PASS  drc          3 of 3 items passed, 3852 s
           note: not counted: 615 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_dropped_samples=0 synth_cells=68452 die_area_um2=7.3116e+06 core_area_um2=3.9834e+06 cell_area_um2=1.8265e+06 wire_length_um=8.103e+06 power_mw=175.39 period_ns=7.272 setup_slack_ns=0.10336 hold_slack_ns=0.03795 timed_endpoints=1.5889e+05 exceptions=15 excepted_endpoints=31982 max_delays_ns=21.812
   SIGNOFF PASS santolina_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passes. From its report:

- setup at the slow corner +0.103364 ns in ``func`` and ``bist``, engine 1's ``stage4[49]``
  to ``u_dump.lost_flag[2]``, the path that the flow's extraction also put first; +2.874495
  ns at the typical corner and +4.3684 ns at the fast one;
- hold +0.03795 ns at worst, in ``shift`` at the fast corner, from ``u_fifo.read_gray[2]`` to
  its synchronizer's first stage (``func`` at the fast corner +0.0502 ns);
- crossings pass on the final netlist in every mode, with the new entries
  (``u_tap.mbist_request``, ``u_tap.status_toggle``, ``u_tap.status_sent``);
- electrical 28 of 28 with no pin over a limit; clock-pin slew 119.17 ps at worst at the
  typical corner (limit 150 ps; route 11: 98.1 ps);
- ``drc`` with no marker counted, ``lvs`` 24 of 24, the routing check with 0 router markers;
- 175.39 mW on the peak workload at the typical corner (internal 137.50, switching 37.87,
  SRAMs 17.39); static IR drop 0.628% on VDD (7.53 mV) and 0.763% on VSS (9.16 mV);
- 93,649 placed cells, 1,826,526 um2 of cells; 67,625 logic cells against the 90,000 bound;
- lines 99.1% and branches 98.2%; mutants 28 of 30 (26 of 30 by the design's own bench
  alone), control 17 of 20; no dropped sample on the peak workload.

runs/signoff.csv is this run's ``--record``. The sign-off ran with the configuration of
2cc1034; 68c9d23 then completed the written reason of the MBIST level and reload flag's
crossing entry (reason text only, which the check does not read).

The release bars
----------------

``signoff run signoff/santolina_corr.toml --release -j 8`` ran on the same final database
from a clean clone of 0b72448 (``build`` a link to the route's build folder), whose changes
after 84732fb are documents, records, one crossing reason's text and one comment in
rtl/host_spi.sv, with the lock compared. It started at 19:26:41 and ran for ``real
24m21.774s``, beside CI on another clone for its first 18 minutes. It ends:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1315 s
   PASS  drc          3 of 3 items passed, 1368 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          24 of 24 items passed, 1453 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_dropped_samples=0 synth_cells=68452 die_area_um2=7.3116e+06 core_area_um2=3.9834e+06 cell_area_um2=1.8265e+06 wire_length_um=8.103e+06 power_mw=175.39 period_ns=7.272 setup_slack_ns=0.10336 hold_slack_ns=0.03795 timed_endpoints=1.5889e+05 exceptions=15 excepted_endpoints=31982 max_delays_ns=21.812
   SIGNOFF PASS santolina_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passes, and ``record`` passes 16 of 16 against runs/signoff.csv, which the
``--record`` run above wrote on the same database; the figures equal that run's. Coverage
by the design's own bench alone, which binds at a release, is 99.1% of lines and 98.2% of
branches, and the mutants check catches 26 of 30 (control 17 of 20). ``equiv`` and ``rtl`` ran
on the RTL of 0b72448, with the changed comment, and pass. The kit's extra
DRC rules were left out by sign-off at this release run (its note above); the ``--record``
run ran them and counted no marker.

The bench after the layout
--------------------------

f1d91df adds a test to ``test=mbist`` (codes kept by a run cut in the drain, tb/notes.rst)
and a scenario to ``make status-crossing``, and changes nothing else. ``signoff run
signoff/santolina_corr.toml --only gatesim,bench -j 3`` on route 12's database, from a clean
clone of f1d91df, ends ``PASS bench 16 of 16`` and ``PASS gatesim 22 of 22 items passed,
702 s``, so the new test passes on the synthesized and the routed netlists as well. ``.ci/run`` on a
clean clone of f728cc8 ran coverage (99.1% of lines, 98.2% of branches) and mutants (86.7%
by the design's own bench, control 85.0%) with that bench, and passed in ``real
20m22.222s``.

Before and after, sign-off
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route 11
     - route 12
   * - verdict
     - PASS, 29 passed
     - PASS, 29 passed
   * - ``--release`` verdict
     - PASS, 30 passed (61 min)
     - PASS, 30 passed (24 min, eight jobs)
   * - setup, hold
     - +0.075991 ns, +0.050763 ns
     - +0.103364 ns, +0.03795 ns
   * - DRC markers; LVS
     - 0; clean
     - 0; clean
   * - power on the peak workload, typical
     - 175.90 mW
     - 175.39 mW
   * - static IR drop at worst
     - 0.73% (8.78 mV)
     - 0.76% (9.16 mV)
   * - cell area, placed cells
     - 1,824,125 um2, 93,560
     - 1,826,526 um2, 93,649
   * - sign-off time (threads)
     - 1 h 56 min (12)
     - 1 h 04 min (12, beside the own checks)
   * - own checks; current density at worst
     - all pass (27 min); 50.7%
     - all pass (15 min, beside the sign-off); 43.2%

What was not run
----------------

- The flow ran at twelve threads only, as route 11 did.
- CI ran beside the flow's first half, and the own checks beside the sign-off, on the same
  machine.
- No release tag was made.
- The flow, the sign-off and the release bars were three commands, not one ``make
  signoff``, with the checkout brought from 84732fb to 2cc1034 for the sign-off and to
  0b72448 for the release bars (documents, records, reason text and one RTL comment).
