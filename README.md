# Santolina-CORR

Santolina-CORR is a radiation-tolerant GNSS baseband correlator in IHP SG13G2 at 137.5 MHz.
Twelve tracking channels share three correlator engines, each with two code SRAMs and one
state SRAM. Every channel correlates every front-end sample (32.736 Msps, two bands of 2-bit
I and Q) against its own code and carrier replica. Its NCOs and carry-save accumulators carry
byte parity that is checked before every write-back, and a mismatch restores the channel from
its last SEC-DED checkpoint, advanced to the present sample. The host loads codes and reads
dumps over SPI, and the TAP runs a March BIST on all nine SRAMs. The chip is one flat level,
`santolina_corr`, in a 48-pad ring.

![routed design](runs/routed.png)

The picture is route 10 (runs/route10.rst, `make routed-image` on its final database), the
database of the last sign-off run, which fails `slack` by 0.049 ns (below): three engine
bands with their SRAMs, the 2 um seams, the middle channel and the empty keep-out at the
north-east corner. Power straps and fill cells are left out.

## RTL

The RTL was frozen at 2c05076. One change followed, because the sign-off report of route 3
called for it: the dump unit's restore control keeps a one-hot copy of its state, so that
every datapath enable is one flop and one gate from its loads (0ed644e, which also makes
the RTL assertions wait for a first reset). The bench, coverage, mutants, equivalence and
the rtl check pass on it. Its synthesis gives 1,223,930 um2 of standard cells (67,503 logic
cells, 797 ties, 15,428 flops), within 0.2% of the frozen outline's figure, so the outline
stays: a core of 1,995.84 um square and a die of 2,704 um square (doc/plan.rst, Floorplan).

## Targets and results

Release 1.1 moves the two SRAM seams from 1 um to 2 um (66d925b). The kit's SRAM layout
runs its array wells to the outline at the edges that face each other, so the seam is the
wells' spacing, and NW.b1 asks 1.8 um between wells that sign-off's black-box view of the
SRAM leaves untied (doc/plan.rst, Floorplan; runs/route10.rst). Route 9's 780 NW.b1 markers
were those facing wells, 1.0 um apart. signoff/pending, left with no row, is removed in 58a6f92. Route 10 (runs/route10.rst) is
one `make signoff THREADS=12` from a clean checkout of 58a6f92, started at 14:25:29 with no
other job on the machine. Its flow ended at 17:36 with setup at -0.049 ns on the flow's own
extraction, at one endpoint (engine 1's `u_loop.snapshot_sum[39]` to `u_dump.entry_cancel[2]`,
0.82 ns of whose path are two hold delay cells on the register's trunk). Its sign-off (lock
compared) ends `SIGNOFF FAIL santolina_corr (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record`:
`drc` passes with no marker, and `slack` fails on that path alone at -0.048864 ns (hold
+0.05015 ns, 175.92 mW, IR drop 0.73% at worst). The own checks pass on it (current
density 50.5% at worst), and the whole `make signoff` took 5 h 23 min. The rows below are route 9's, on the 1 um
seam, the last database whose only open item was a `tool:` row.

Figures are from the run named in each row. Route 9 is the database of the last sign-off
run: `make signoff THREADS=11 -o build/santolina_corr/routed.odb` in a clean clone of 2a6d681
on a copy of route 8's build folder up to its routed database (runs/eco9.rst). Route 8 was
`make signoff THREADS=12` from a clean checkout of 55b42b6 (runs/route8.rst), and no file
that the stages up to the routed database read changed between the two commits, so route 9
restarts the flow at the stage whose inputs changed: it made the three ECO rounds of the
present flow, the sealed and filled GDS and the views, then ran `signoff run
signoff/santolina_corr.toml -j 11 --record` and the project's own checks, as the release
target does. The sign-off ends `SIGNOFF OPEN santolina_corr (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record`: every check passes but
`drc`, which is open on the NW.b1 `tool:` row alone, and its stand-in `make sram-seam`
passes. The own checks pass on that database.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, slow corner (func, bist) | 0 ns | passes, +0.060118 ns at worst, `g_engine[1].u_engine.u_loop.s3_result[36]` to `stage4[50]` (ECO 8c: +0.009848 ns on the FIFO count's path; route 8: -0.001004 ns) | route 9 (2a6d681), sign-off |
| hold slack, every corner and mode | 0 ns | passes, +0.040545 ns at worst, in shift at the fast corner (ECO 8c: +0.043543 ns) | route 9 (2a6d681), sign-off |
| electrical | Liberty and SDC limits | passes, 28 of 28 (route 8: `A_WEN` of engine 1's code-data SRAM at 0.6003 ns against 0.5952 ns) | route 9 (2a6d681), sign-off |
| clock-pin slew, typical corner | 150 ps | passes (clocks, 24 of 24) | route 9 (2a6d681), sign-off |
| routing, DRC and LVS | no marker | 0 router markers and the routing check passes; DRC: 780 NW.b1 at the SRAM seams only (the `tool:` row); LVS clean (24 of 24) | route 9 (2a6d681), sign-off |
| Liberty views against sign-off | equal | slow view setup +0.060 ns (sign-off +0.060118); fast view hold 0.049 ns in func (sign-off's func hold at the fast corner +0.049359 ns; its worst, +0.040545 ns, is in shift, and the views are written in func) | route 9 (2a6d681), `make views` |
| dropped samples at peak load | 0 | 0 (bench `test=workload`) | route 9 (2a6d681), sign-off |
| logic cells (size check) | at most 90,000 (1.5 x 60,000) | 67,505 | route 8 (55b42b6), sign-off; the same netlist in route 9 |
| scan chains | six, balanced | five of 2,558 flops and one of 2,557; the shift simulation of the final netlist passes (43,499 shift cycles) | route 9 (2a6d681), `make scan-shift` |
| power on the peak workload, typical corner | (for the grid) | 176.02 mW: internal 137.9, switching 38.1, SRAMs 17.4 (sign-off's instance table; ECO 8c: 176.09 mW) | route 9 (2a6d681), sign-off |
| static IR drop at peak | 1.6% a rail | 0.64% on VDD (7.62 mV), 0.72% on VSS (8.63 mV) | route 9 (2a6d681), sign-off |
| current density at 1.25 x peak | 70% of the LEF's DC limit | passes: 50.6% on a 0.44 um Metal1 followpin; Metal5 21.7%, vias at most 16.8%; supply pads 24.7 to 38.3 mA | route 9 (2a6d681), `make current-density` on its sign-off's IR and power |
| March BIST on the final netlist | pass on nine SRAMs | passes, nine SRAMs, four starts (three random, all ones), IDCODE 0x15C0C001 | route 9 (2a6d681), `make gl-mbist` |
| four-state reset simulation | no unknown control output | passes (route 8's synthesized netlist, which route 9 keeps) | route 9 (2a6d681), `make four-state` |
| SRAM seam, the kit's DRC on the full SRAM layouts | no marker | passes at the 1 um seam (16 `metal1_pin_Offgrid` markers of the SRAM's own pins, as the check allows) | route 9 (2a6d681), `make sram-seam` |
| line and branch coverage | 90% each | 99.1%, 98.0% | route 9 (2a6d681), sign-off |
| mutants caught | 26 of 30 | 28 of 30, 26 of 30 by the design's own bench alone (control 17 of 20) | route 9 (2a6d681), sign-off |
| release 1.0 | one `make signoff` from a clean checkout | route 9 (2a6d681, a clean clone restarted at the ECO on route 8's routed database): `SIGNOFF OPEN santolina_corr (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record`, own checks pass; `--release` not run on it. Route 8 (55b42b6, tagged `v1.0`): `SIGNOFF FAIL santolina_corr (not signed off): 25 passed; failed: slack, electrical; open: drc; not applicable: lock, frozen, rebuilt, levels, faults, record`; `--release`: `SIGNOFF FAIL santolina_corr (not signed off): 26 passed; failed: drc, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults` | route 9, `make signoff -o build/santolina_corr/routed.odb`; route 8, `make signoff`, and `signoff run --release` on its database |

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst), the design review
(doc/design_review.rst), the integration notes (doc/integration.rst), the full RTL at three
engines, the reference model and the bench, which passes on the RTL and, under sign-off's
gatesim check, on the synthesized and the routed netlists. The flow runs from RTL to a
routed, sealed and filled GDS with its timing ECO in one `make signoff` (route 8, from a
clean checkout: 6 h 56 min at twelve threads; route 9's three ECO rounds, GDS and views took
1 h 41 min at eleven threads, and its sign-off 1 h 48 min), and its post-route timing is
sign-off's own extraction (runs/parasitics.rst; route 9: +0.060 ns in the flow, +0.060118 ns
in sign-off). Route 9's database passes every sign-off check but the `drc` check's NW.b1
`tool:` row, the only row left in signoff/pending, and the own checks pass on it.

Open, each with its reason below:

- DRC: route 9's 780 NW.b1 markers, the `tool:` row of route 3 to route 9, were the facing
  array wells across the 1 um seam. The seam is 2 um from 66d925b and the row has left
  signoff/pending. Route 10's sign-off, the first on the 2 um seam, passes `drc` with no
  marker, so this item is closed.
- Setup: route 10's flow ended at -0.049 ns (above). Setup margin: +0.060118 ns at worst in route 9, on engine 1's loop (`s3_result[36]`, whose
  flop drove a 0.224 pF wire after the first ECO round, to `stage4[50..52]`), which the ECO's
  sizing and its skew step repair; the FIFO count's path, the worst from route 8 to ECO 8c, is at +0.188906 ns.
  The ECO sizes cells only, and a round's sizing still judges touched long nets about 6% fast
  on their global routes (runs/eco9.rst).
- Release 1.1: not signed off. Route 10 (58a6f92) fails `slack` by 0.048864 ns and passes
  every other check; `--release` was not run on it and `v1.1` is not tagged. The next release run is a
  clean `make signoff` of a commit that carries the ECO change above; the release commit,
  when one signs off, is to be named here.
- The tree stage's trunk hold cells and far leaf buffers: both faults show on the 2 um
  floorplan, and the fixes written for them in the tree and route stages (a setup margin for
  the hold repair; a buffer every 100 um to a far leaf buffer) each ended worse at the
  global route's repair than the flow without them (-0.083 and -0.582 ns against -0.068 ns),
  so they were left out. The ECO repaired both in route 8 and route 9; in route 10 it left the
  trunk hold cell of `snapshot_sum[39]` on the one failing path, which the third round's own
  hold repair had put there. An ECO step that moves loads ahead of such cells moved none of
  the critical ones in a probe, since the hold need and the setup-critical path share the
  dump unit's logic. The ECO now takes out hold delay chains on register trunks of paths
  under 0.3 ns and repairs hold first with a 0.3 ns setup margin (396c26f); run again as the
  third round on route 10's second-round database, it ended at +0.044 ns in the flow's
  extraction against -0.049 ns (not signed off; runs/route10.rst).

## Building and testing

The project needs `signoff` (the sign-off command installed on the machine), Yosys with
read_slang, OpenROAD, Verilator, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`
with the OpenROAD flow scripts' platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the test of the ECO's SPEF filter, sign-off's lock, design, bench, coverage and mutants checks, the flow through placement with the floorplan check, and `signoff run --early` on the placed database |
| `make flow` | synthesis, floorplan, scan, power grid and placement into build/santolina_corr |
| `make route gds views` | clock tree, global and detailed route with antenna repair, the sealed and filled GDS, and the hand-off views (netlist, LEF, SPEF and Liberty for each corner, SDC for each mode, pinout and bonding list) |
| `make eco` | timing repair on the routed database in three rounds (eco.odb, eco2.odb on it, and eco3.odb on that at a setup margin of 0.2 ns), each on its input's extraction made in a session of its own, with the nets that its timing repairs change judged on their global routes, each routing only the nets it changed (`ECO_REROUTE=all` routes every net again); the third round's output is the final database |
| `make signoff` | the release: every result from committed files, `signoff run` and the project's own checks |
| `signoff run signoff/santolina_corr.toml` | the sign-off, on build/santolina_corr/final.odb and final.gds (1 h 48 min at eleven threads on route 9, drc the longest) |
| `make scan-shift gl-mbist four-state current-density sram-seam` | the project's own checks: a shift through all six chains and the March BIST through JTAG on the final netlist, a four-state reset simulation, current density from sign-off's IR and power analyses, and the SRAM seam (the wells' reach and the kit's DRC on two full SRAM layouts at the floorplan's seam) |
| `python3 model/generate_cases.py` | regenerates the bench's cases in tests/cases from the reference model |

The project's own checks cover what the sign-off command does not measure. Each has been
seen to fail on a bad input (a raised segment current, a stuck SRAM cell, a broken chain,
an unknown control output, and a 0.6 um and a 1 um seam). `make sram-seam` measures where
the SRAM's wells end against its outline, holds the floorplan's seam to the 2 um that NW.b1
then asks (doc/plan.rst, Floorplan), and runs the kit's DRC on two full SRAM layouts, wells
and taps included, at that seam.

## Layout of the repository

| folder | content |
|---|---|
| rtl | SystemVerilog, one module a file |
| tb | the top-level testbench |
| model | the bit-exact reference model and the case generator |
| tests | generated bench cases and the model's unit tests |
| flow | Yosys and OpenROAD scripts, one a stage, settings and SDC by mode |
| signoff | the sign-off configuration, the locked limits and the pending list |
| scripts | the floorplan check and the CI target |
| doc | plan, interface, design review, integration notes and the generated pinout |
| runs | the runs table, run records and pictures |
