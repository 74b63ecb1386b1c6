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

The first round closes setup on the flow's sign-off-like extraction (+0.004 ns, from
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

This record is written while the run goes on: the sign-off and the own checks follow here
as they end.
