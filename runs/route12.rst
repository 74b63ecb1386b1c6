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

``signoff run signoff/santolina_corr.toml -j 12 --record`` started at 17:07:34 and had not
ended when this record was written; by 17:29 it had passed lock, design, size, structure,
placement, parasitics, electrical, corners, slack, exceptions, constrained, clocks, sdc,
power, gatesim, routing, ir, mutants and rtl, with drc, lvs and the rest still running.

What was not run
----------------

- The flow ran at twelve threads only, as route 11 did.
- CI ran beside the flow's first half, on the same machine.
