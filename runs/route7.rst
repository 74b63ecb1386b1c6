Route 7, its timing ECO, and the current-density check's pin links
====================================================================

Route 7 is the flow of 494b03a (placement puts the wall buffers back to ``sg13g2_buf_4``)
run from route 6's power-grid database: placement, tree and global route at eight threads,
detailed route at ten (``make BUILD=... THREADS=10`` from its global-route database). This
record gives its detailed route, a timing-only sign-off of it, the timing ECO on its routed
database in two runs, and a correction to the project's current-density check.

Detailed route
--------------

.. code-block:: text

   status: route: 50 antenna violations before round 1
   status: route: 4 antenna violations before round 2
   status: route: 0 antenna violations before round 3
   status: cells: logic 67936, repair buffers 8606, gain buffers 7041, hold buffers 2684, clock 4951, tie 1193, fill and antenna 119608, macros 317
   status: detailed route written: 0 router markers

Detailed routing took 1 h 0 min at ten threads (22:00 to 22:57).

Timing-only sign-off of the routed database
-------------------------------------------

``signoff run signoff/santolina_corr.toml -D build=<route 7> --only slack,clocks,electrical -j 4``
(a partial run, no sign-off):

.. code-block:: text

   OPEN  electrical   19 of 28 items passed, 258 s
           fail slew/func/slow_1p08V_125C: 45 pins over; worst g_engine[0].u_engine.u_code_data.u_macro/A_DIN[57] 0.9262 ns (at most 0.5952)
   OPEN  slack        55 of 60 items passed, 259 s
           fail setup/func/slow_1p08V_125C: -0.15727 ns (at least 0), g_engine[1].u_engine.u_dump.restore_channel[1]$_DFFE_PN0P_/Q to g_engine[1].u_engine.u_dump.code_span[13]$_DFF_PN0_/D; 19 of 32280 endpoints miss, by 1.592 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.11405 ns (at least 0), fe_data[0] to g_engine[0].u_engine.u_loop.s1_result[181]$_DFF_PN0_/SCD; 1 of 47763 endpoints miss, by 0.1141 ns in all
   OPEN  clocks       21 of 24 items passed, 440 s
           fail slew/func/typ_1p20V_25C: 168.34 ps (at most 150), g_engine[1].u_engine.u_loop.baseband_i3[1]$_DFF_PN0_/CLK; 1 of 15428 pins over

Against route 6: setup -0.157 ns at 19 endpoints (-0.202 at 22), no fast-corner hold miss in
func (-0.015), shift hold -0.114 ns at one chain input (-0.132), 45 ``A_DIN`` slews up to
0.926 ns (41 up to 1.002), and the same flop's clock pin at 168.34 ps (200.67). The ECO's own
extraction of this database read setup -0.157 ns and TNS -1.6 ns, as sign-off did.

The clock pin. ``baseband_i3[1]`` of engine 1 is the only load of ``clkbuf_sink_30``, a leaf
buffer that the tree stage gives sinks hung on an inner tree net. The tree stage placed it
beside the net's driver ``clkbuf_8_208_0_core_clk_regs`` at (1943.5, 1825.7) um, above the
SRAM row, while the flop stands at (1841.3, 1500.7) um, 430 um away: the buffer's
``sg13g2_buf_8`` drove the long wire to a single flop. The tree stage now puts such a leaf
buffer at its sinks' mean place (``flow/scripts/cts.tcl``), so that the tree's own buffer,
which already drives its other leaf buffers over that distance, drives the long wire, and the
ECO moves each such buffer that stands over 50 um from that place (``flow/scripts/eco.tcl``).

Timing ECO on the routed database
---------------------------------

The ECO of route 6 had made setup worse (-0.202 to -3.759 ns) because its ``repair_design``
sized new buffers against nets with no parasitics (EST-0027). The ECO now estimates every net
from placement first and reads the extracted parasitics over the estimate, so that old nets
keep the extraction and only the repairs' new nets carry the estimate. On route 6's routed
database the extraction read back over the estimate gave the same slack as before
(-0.202 ns, TNS -1.6, hold -0.015), and ``repair_design`` printed no EST-0027.

ECO 7 (eight threads, 22:58 to 00:22):

.. code-block:: text

   status: eco: routed setup -0.157 ns, TNS -1.6 ns, hold 0.000 ns
   status: eco: new nets estimated, extraction kept setup -0.157 ns, TNS -1.6 ns, hold 0.000 ns
   (repair_design: 30 slew violations, 13 buffers in 30 nets; repair_timing: 7 resized, 7 pin swaps, -0.075 ns before routing)
   status: eco: 3 registers and gates clocked later through 3 buffers
   status: eco: 15 shift-hold endpoints delayed through 105 cells
   status: eco: 794 nets changed, every net routed again
   status: eco: 0 router markers
   status: eco: repaired setup -0.057 ns, TNS -0.4 ns, hold 0.038 ns

Its database was not kept: the ECO script was changed on disk while the run was still in it
(to add the leaf-buffer move above), the run failed on a line of the new text after writing
the DEF, and make deleted the incomplete ``eco.odb``. Its figures above are the flow's
extraction, not a sign-off.

ECO 7b is the same ECO with the leaf-buffer move, from the same routed database at six
threads (23:10 to 00:51):

.. code-block:: text

   status: eco: 31 leaf buffers moved to their sinks
   status: eco: 3 registers and gates clocked later through 3 buffers
   status: eco: 15 shift-hold endpoints delayed through 105 cells
   status: eco: 1109 nets changed, every net routed again
   status: eco: 0 router markers
   status: eco: repaired setup -0.115 ns, TNS -0.4 ns, hold 0.037 ns

Its database was streamed and signed off in full (``make ... final.gds views`` with
``final.odb`` taken from ``eco.odb``, then ``signoff run signoff/santolina_corr.toml -D
build=<ECO 7b> -j 8 --record``, next to ECO 7c's run at seven threads). The lines that
decided something:

.. code-block:: text

   OPEN  electrical   19 of 28 items passed, 526 s
           fail slew/func/slow_1p08V_125C: 29 pins over; worst g_engine[0].u_engine.u_code_data.u_macro/A_DIN[38] 0.7867 ns (at most 0.5952), g_engine[0].u_engine.u_code_data.u_macro/A_DIN[53] 0.7194 ns (at most 0.5952)
   OPEN  slack        58 of 60 items passed, 530 s
           fail setup/func/slow_1p08V_125C: -0.1151 ns (at least 0), g_engine[1].u_engine.u_dump.restore_channel[0]$_DFFE_PN0P_/Q to g_engine[1].u_engine.u_dump.code_span[12]$_DFF_PN0_/D; 7 of 32280 endpoints miss, by 0.3504 ns in all
   PASS  power        5 of 5 items passed, 594 s
   PASS  ir           2 of 2 items passed, 929 s
   FAIL  clocks       24 of 25 items passed, 1242 s
           fail pending/*: nothing fails under the pending row santolina_corr:clocks: remove the row
   FAIL  routing      4 of 8 items passed, 1256 s
           fail rules/Metal_Spacing/Metal2: 11 in .../routing/violations.txt: net1400 at 691.688 584.033 um, net1400 at 691.695 584.033 um, net2522 at 743.037 1392.952 um and 8 more
           fail rules/Min_Area/Metal2: 15141 in .../routing/violations.txt
           fail rules/Min_Area/Metal3: 2582 in .../routing/violations.txt
           fail rules/Min_Area/Metal4: 852 in .../routing/violations.txt
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   PASS  gatesim      22 of 22 items passed, 1682 s
   PASS  mutants      2 of 2 items passed, 2332 s
   PASS  lvs          24 of 24 items passed, 2350 s

Hold passes in every mode and corner, shift included: the delay lines on the chain inputs
took the last shift miss (-0.114 ns at the fast corner before the ECO). The leaf-buffer move
cleared the one clock pin (its pending row now has nothing under it). Setup is -0.115 ns at
7 endpoints, worse than ECO 7's -0.057 ns: the move changed the clock arrival of engine 1's
dump unit, and the path ``restore_channel[0]`` to ``code_span[12]``, at -0.04 ns in ECO 7,
came out at -0.115 ns; the ECO's setup repair had worked on 3 of the 19 violating endpoints
and by sizing only. Write-data slew: 29 pins, worst 0.787 ns; the ECO's ``repair_design``
had left none on the extracted wires before routing every net again, which moved them back.

Routing fails on the ECO's own write order: the ECO wrote its database after its closing
extraction, which drops the router's patches, so 18,575 Min_Area markers on Metal2 to Metal4
are wires whose patches were lost. The 11 Metal2 spacing markers were not examined further.
The ECO now writes its database before that extraction.

Own check on the same run's IR and power (``scripts/current_density.py`` on ECO 7b's
database): Metal1 50.7% on a 0.44 um followpin at (1110.43, 2207.52) um, Metal5 21.7%,
TopVia1 16.8%, every other layer and via lower; supply pads 24.7 to 38.3 mA;
``CURRENT DENSITY PASS: worst 50.7%``. Static drop: 0.63% on VDD (7.56 mV), 0.71% on VSS
(8.58 mV), against 1.6%.

Current-density check: links on a cell's pin
--------------------------------------------

Route 6's failing figure, 74.4% on Metal1, was a 0.26 um link from (765.39, 1541.915) to
(765.525, 1542.24) um carrying 0.1548 mA, the same current as the next link along the VSS
followpin at y 1542.24 um. The analysis's segments around that place
(``ir/VSS.current.csv``):

.. code-block:: text

   Metal1,765.1300,1542.2400,Metal1,765.2650,1542.7350,8.549e-06
   Metal1,765.2650,1542.7350,Metal1,765.3900,1541.9150,8.549e-06
   Metal1,765.3900,1541.9150,Metal1,765.5250,1542.2400,1.548e-04
   Metal1,765.5250,1542.2400,Metal1,766.2700,1542.2400,1.548e-04

The analysis puts nodes on the row cells' supply pins as well as on the followpins and strings
the rail's nodes through the pin nodes on either side of it, so the rail's current passes, in
the analysis, through the fingers of the pins off the rail. The finger at 765.39 um belongs to
``gain5185``, an ``sg13g2_buf_4`` whose power in the same sign-off is 0.78 uW (0.65 uA). A row
cell's supply pin meets one rail only, so in the layout its metal off the rail carries that
cell's own current. The check now judges a link with an end on a row cell's pin, away from
every grid wire, with the lesser of the analysis's current and the largest own current of the
cells whose pins hold that end (power from sign-off's power report over 1.2 V, times 1.25), at
the narrowest metal along it; macro and pad pins keep the analysis's current
(``scripts/current_density.py``, ad1cba5). ``make current-density`` runs sign-off's ``ir`` and
``power`` checks for it.

On route 6's release database and analysis:

.. code-block:: text

   Metal1        50.7%    0.5074 mA/um, 0.44 um wide, VSS Metal1 (1110.43, 2207.52)
   Metal4        16.5%    0.3292 mA/um, 2.81 um wide, VSS Metal4 (2327.55, 960.71)
   Metal5        21.7%    0.4341 mA/um, 2.4 um wide, VDD Metal5 (562.225, 376.32)
   TopVia1       16.8%    0.2354 mA per cut, 12 cuts over 2 segments, VSS Metal5 (2327.55, 967.32)
   55289 links on a row cell's pin off the grid judged at the cell's own current, below the solver's
   CURRENT DENSITY PASS: worst 50.7%

With every instance's power in the report multiplied by 1000, so that no cell's own current
binds, the same check fails as before:

.. code-block:: text

   Metal1        74.4%    0.7442 mA/um, 0.26 um wide, VSS Metal1 (765.39, 1541.91)  over
   CURRENT DENSITY FAIL: over 70% on Metal1

Only Metal1 moved: the other layers' figures are those of route 6's record. A cell's own
current through its pin is the analysis's average power over the supply voltage; the check
does not know how a cell's current divides between its fingers, and takes all of it through
the finger that holds the node.

ECO 7c
------

ECO 7c adds to ECO 7b a buffer at each SRAM data pin on a shared write-data net, setup repair
on every violating endpoint with 0.1 ns of margin (``ECO_SETUP_MARGIN_NS``), and the database
written before the closing extraction (the ECO of 7c8766a), on route 7's routed database at
seven threads. Its first start was stopped after half an hour to take in the write order,
and it ran again from 01:20 to 03:02:

.. code-block:: text

   (repair_timing: 37 of 37 endpoints, 31 resized, 25 pin swaps, -0.087 ns before routing)
   status: eco: 31 leaf buffers moved to their sinks
   status: eco: 1 registers and gates clocked later through 1 buffers
   status: eco: 186 SRAM data pins on 110 shared nets buffered at the pin
   status: eco: 15 shift-hold endpoints delayed through 105 cells
   status: eco: 2135 nets changed, every net routed again
   status: eco: 96 antenna violations before round 1
   status: eco: 29 antenna violations before round 2
   status: eco: 6 antenna violations before round 3
   status: eco: 0 router markers
   status: eco: repaired setup -0.008 ns, TNS -0.0 ns, hold 0.032 ns

Streamed with its views at fourteen threads, then ``signoff run ... --only
slack,clocks,electrical,routing -j 14`` (a partial run, no sign-off):

.. code-block:: text

   OPEN  electrical   19 of 28 items passed, 253 s
           fail slew/func/slow_1p08V_125C: 28 pins over; worst g_engine[0].u_engine.u_code_data.u_macro/A_DIN[38] 0.7915 ns (at most 0.5952), g_engine[2].u_engine.u_code_data.u_macro/A_DIN[10] 0.7296 ns (at most 0.5952)
   OPEN  slack        58 of 60 items passed, 254 s
           fail setup/func/slow_1p08V_125C: -0.007524 ns (at least 0), g_engine[0].u_engine.u_loop.phase[1]$_DFF_PN0_/Q to g_engine[0].u_engine.u_loop.adder_left[27]$_DFF_PN0_/D; 1 of 32280 endpoints miss, by 0.007524 ns in all

.. code-block:: text

   PASS  clocks       24 of 24 items passed, 353 s
   PASS  routing      5 of 5 items passed, 422 s
   figures: wire_length_um=8.1663e+06 period_ns=7.272 setup_slack_ns=-0.007524 hold_slack_ns=0.031651
   SIGNOFF PARTIAL santolina_corr (not signed off): 2 passed; open: slack, electrical

With the database written before the extraction, routing passes: the Min_Area and Metal2
spacing markers of ECO 7b are gone. Its slow Liberty view reads setup -0.008 ns and its fast
view hold 0.032 ns (sign-off: -0.0075 and 0.0317).

Setup is 7.5 ps short at one endpoint and hold passes. The write-data slews stayed (28
pins): the buffers went in as the SRAMs on a net were counted, so the last SRAM of each
shared net kept its long wire (``A_DIN[10]`` of engine 2's code SRAM, 0.73 ns), and nets to
a single SRAM from a buffer across the macro were not chosen (``A_DIN[38]`` of engine 0's code
SRAM, 0.79 ns, from a ``sg13g2_buf_8`` at (1076.6, 1394.8) um to a pin at the SRAM's bottom
edge, y 901 um). ``flow/scripts/write_data.tcl`` now chooses the pins first, and also takes
each SRAM data pin whose driver stands more than 150 um from it. Run on ECO 7c's database in
a scratch session (no routing), it chose 198 more pins, the two above among them. No ECO with
that change was run.

What was not done
-----------------

- No ECO output with its patches kept was signed off in full: ECO 7c's drc, lvs, power, ir
  and the rest were not run.
- The ECO with the corrected choice of write-data pins was not run. A second ECO round on ECO
  7c's database, for its last 7.5 ps, was not run either.
- The tree stage's new leaf-buffer placement has not been through a tree run; only the ECO's
  move of the same buffers has.
- The 11 Metal2 spacing markers and 5 M2.b of ECO 7b were not traced; they may be lost patches
  too.
- The flow's placement does not yet give write-data pins their buffers; the ECO does.
- The own checks other than current density (scan-shift, gl-mbist, four-state, sram-seam)
  were not run on ECO 7b or 7c.
