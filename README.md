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

The picture is ECO 7e2 (runs/eco7e.rst), the last database signed off in full: three engine
bands with their SRAMs, the middle channel and the empty keep-out at the north-east corner.
Power straps and fill cells are left out.

## RTL

The RTL was frozen at 2c05076. One change followed, because the sign-off report of route 3
called for it: the dump unit's restore control keeps a one-hot copy of its state, so that
every datapath enable is one flop and one gate from its loads (0ed644e, which also makes
the RTL assertions wait for a first reset). The bench, coverage, mutants, equivalence and
the rtl check pass on it. Its synthesis gives 1,223,930 um2 of standard cells (67,503 logic
cells, 797 ties, 15,428 flops), within 0.2% of the frozen outline's figure, so the outline
stays: a core of 1,995.84 um square and a die of 2,704 um square (doc/plan.rst, Floorplan).

## Targets and results

Figures are from the run named in each row. Route 6 is release 1.0's run: `make signoff
THREADS=10` from a clean checkout of 6da62b9, which rebuilt every result from committed files,
ran `signoff run signoff/santolina_corr.toml -j 10 --record` and the project's own checks
(runs/route6.rst). Its sign-off ends `SIGNOFF FAIL santolina_corr (not signed off): 24 passed;
failed: drc; open: slack, clocks, electrical`; drc failed only on the pending row for TM2.b,
which had nothing under it and was removed afterwards (a7a4b6f).

ECO 7e is the timing ECO of 0e0184c on route 7's routed database (route 7 is the flow of
494b03a), streamed with its views and signed off in full with `signoff run
signoff/santolina_corr.toml -D build=<ECO 7e> -j 7 --record` (runs/eco7e.rst). It ends
`SIGNOFF FAIL santolina_corr (not signed off): 26 passed; failed: slack; open: drc,
electrical`. Slack failed only on its pending row, which had nothing under it and is removed:
setup and hold pass at every endpoint. What keeps the design from sign-off is one SRAM
write-data pin over its slew limit (the ECO now buffers such pins; not yet signed off) and the
NW.b1 `tool:` row. ECO 7e was made from route 7's database, not from a clean checkout: the
release run of the present flow is still to be made. The design is not signed off.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, slow corner (func, bist) | 0 ns | passes, +0.005 ns at worst (ECO 7e: +0.020 ns; ECO 7b: -0.115 ns at 7 endpoints; route 6: -0.202 ns at 22) | ECO 7e2 (2767c29's second round on ECO 7e), sign-off |
| hold slack, every corner and mode | 0 ns | passes, +0.032 ns at worst (route 6: -0.015 ns in func and -0.132 ns in shift) | ECO 7e2 (2767c29's second round on ECO 7e), sign-off |
| electrical | Liberty and SDC limits | passes (ECO 7e: 1 SRAM `A_DIN` pin at 0.712 ns; route 6: 41 up to 1.002 ns) | ECO 7e2 (2767c29's second round on ECO 7e), sign-off |
| clock-pin slew, typical corner | 150 ps | passes (route 6: 200.67 ps at one pin) | ECO 7e (0e0184c on route 7, 494b03a), sign-off |
| routing, DRC and LVS | no marker | 0 router markers and the routing check passes; DRC: 780 NW.b1 at the SRAM seams only (the `tool:` row; `make sram-seam` passes); LVS clean (24 of 24) | ECO 7e2 (2767c29's second round on ECO 7e), sign-off |
| Liberty views against sign-off | equal | slow view setup 0.020 ns (sign-off 0.020145), fast view hold 0.036 ns (sign-off 0.036317) | ECO 7e (0e0184c on route 7, 494b03a), `make views` |
| dropped samples at peak load | 0 | 0 | ECO 7e (0e0184c on route 7, 494b03a), sign-off (bench `test=workload`) |
| logic cells (size check) | at most 90,000 (1.5 x 60,000) | 67,505 | ECO 7e (0e0184c on route 7, 494b03a), sign-off |
| scan chains | six, balanced | 2,557 to 2,558 flops (route 6's scan stage, which route 7 shares), shift simulation passes | ECO 7e (0e0184c on route 7, 494b03a), `make scan-shift` |
| power on the peak workload, typical corner | (for the grid) | 175.88 mW: internal 137.8, switching 38.1, clock network 56.6 (route 6: 175.95 mW) | ECO 7e (0e0184c on route 7, 494b03a), sign-off |
| static IR drop at peak | 1.6% a rail | 0.63% on VDD (7.56 mV), 0.71% on VSS (8.57 mV) | ECO 7e (0e0184c on route 7, 494b03a), sign-off |
| current density at 1.25 x peak | 70% of the LEF's DC limit | passes: 50.8% on a 0.44 um Metal1 followpin; Metal5 21.7%, vias at most 16.8%; supply pads 24.7 to 38.3 mA. Route 6 read 74.4% before the check judged a cell pin's finger at that cell's own current (runs/route7.rst) | ECO 7e (0e0184c on route 7, 494b03a), `scripts/current_density.py` on its sign-off's IR and power |
| March BIST on the final netlist | pass on nine SRAMs | passes, nine SRAMs, four starts | ECO 7e (0e0184c on route 7, 494b03a), `make gl-mbist` |
| four-state reset simulation | no unknown control output | passes | ECO 7e (0e0184c on route 7, 494b03a) (route 7's synthesized netlist), `make four-state` |
| line and branch coverage | 90% each | 99.1%, 98.0% | ECO 7e (0e0184c on route 7, 494b03a), sign-off |
| mutants caught | 26 of 30 | 28 of 30, 26 of 30 by the design's own bench alone (control 17 of 20) | ECO 7e (0e0184c on route 7, 494b03a), sign-off |
| release 1.0 | one `make signoff` from a clean checkout | route 6 (6da62b9): `SIGNOFF FAIL ... 24 passed; failed: drc; open: slack, clocks, electrical`, DRC NW.b1 780 only, LVS clean; the present flow has not had its release run | route 6, `make signoff` |

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst), the design review
(doc/design_review.rst), the integration notes (doc/integration.rst), the full RTL at three
engines, the reference model and the bench, which passes on the RTL and, under sign-off's
gatesim check, on the synthesized and the routed netlists. The flow runs from RTL to a
routed, sealed and filled GDS in one `make signoff` from a clean checkout (3 h 10 min at ten
threads for route 6, before the timing ECO became the last stage; ECO 7 took 1 h 24 min at
eight threads), and its post-route timing is sign-off's own extraction (runs/parasitics.rst).
Every failing item of the last sign-off is listed with its figure and cause in
signoff/pending.

Open, each with its reason in signoff/pending or below:

- SRAM write-data slew: one `A_DIN` pin at 0.712 ns in ECO 7e, the last full sign-off. The
  ECO now buffers every SRAM data pin that is still over its limit on the extracted wires:
  ECO 7e2, a second round on ECO 7e's database, passes electrical, slack (+0.005 ns), clocks
  and routing, and its full sign-off ends `SIGNOFF OPEN santolina_corr (not signed off): 28
  passed; open: drc`, drc open only on the NW.b1 `tool:` row (runs/eco7e.rst). It was not
  made from a clean checkout. The flow now runs the ECO in two rounds.
- DRC: the NW.b1 `tool:` row, tried again with sign-off 1.6d on ECO 7b and ECO 7e (780
  markers, as in route 3, route 4 and route 6); `make sram-seam` stands in and passes.
- The release run of the present flow: ECO 7e was made on route 7's database, and no
  `make signoff` from a clean checkout has run the flow with its present ECO.
- Release 1.0 is made (runs/route6.rst): `make signoff` from a clean checkout of 6da62b9,
  tagged `v1.0`, and `signoff run signoff/santolina_corr.toml --release` on its database,
  which ends `SIGNOFF FAIL santolina_corr (not signed off): 25 passed; failed: drc, slack,
  clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults`. `drc` fails
  there on the NW.b1 `tool:` row alone. Both runs were made in a checkout outside the
  working tree, where the locked limits are not found, so neither compared the lock
  (`signoff lock`, which CI runs, does).

## Building and testing

The project needs `signoff` (the sign-off command installed on the machine), Yosys with
read_slang, OpenROAD, Verilator, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`
with the OpenROAD flow scripts' platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's lock, design, bench, coverage and mutants checks, the flow through placement with the floorplan check, and `signoff run --early` on the placed database |
| `make flow` | synthesis, floorplan, scan, power grid and placement into build/santolina_corr |
| `make route gds views` | clock tree, global and detailed route with antenna repair, the sealed and filled GDS, and the hand-off views (netlist, LEF, SPEF and Liberty for each corner, SDC for each mode, pinout and bonding list) |
| `make eco` | timing repair on the routed database in two rounds (eco.odb, then eco2.odb on it), every net routed again in each; the second round's output is the final database |
| `make signoff` | the release: every result from committed files, `signoff run` and the project's own checks |
| `signoff run signoff/santolina_corr.toml` | the sign-off, on build/santolina_corr/final.odb and final.gds (about an hour at eight cores) |
| `make scan-shift gl-mbist four-state current-density sram-seam` | the project's own checks: a shift through all six chains and the March BIST through JTAG on the final netlist, a four-state reset simulation, current density from sign-off's IR and power analyses, and the kit's DRC on two full SRAM layouts at the floorplan's seam |
| `python3 model/generate_cases.py` | regenerates the bench's cases in tests/cases from the reference model |

The project's own checks cover what the sign-off command does not measure. Each has been
seen to fail on a bad input (a raised segment current, a stuck SRAM cell, a broken chain,
an unknown control output and a 0.6 um seam). `make sram-seam` stands in for the sign-off's
DRC at the SRAM seams, where sign-off reads the kit's SRAM as a black box whose array wells
are left floating (the `tool:` row in signoff/pending).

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
