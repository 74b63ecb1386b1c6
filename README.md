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

The picture is ECO 8c (runs/eco8.rst), the database of the last sign-off run: three engine bands with
their SRAMs, the middle channel and the empty keep-out at the north-east corner. Power
straps and fill cells are left out.

## RTL

The RTL was frozen at 2c05076. One change followed, because the sign-off report of route 3
called for it: the dump unit's restore control keeps a one-hot copy of its state, so that
every datapath enable is one flop and one gate from its loads (0ed644e, which also makes
the RTL assertions wait for a first reset). The bench, coverage, mutants, equivalence and
the rtl check pass on it. Its synthesis gives 1,223,930 um2 of standard cells (67,503 logic
cells, 797 ties, 15,428 flops), within 0.2% of the frozen outline's figure, so the outline
stays: a core of 1,995.84 um square and a die of 2,704 um square (doc/plan.rst, Floorplan).

## Targets and results

Figures are from the run named in each row. ECO 8c is the database of the last sign-off run: route 8's
(`make signoff THREADS=12` from a clean checkout of 55b42b6, runs/route8.rst) from
synthesis to its second ECO round, then the third ECO round of c49cbd2 (setup margin 0.2 ns,
every SRAM input pin over its slew limit buffered, only the changed nets routed), the sealed
and filled GDS and the views, made by `make gds views THREADS=4 -o
build/santolina_corr/eco2.odb` in a clean clone of c49cbd2 on a copy of route 8's build
folder (runs/eco8.rst). Its sign-off, `signoff run signoff/santolina_corr.toml -j 12 --record`
in the working tree at f636e77, ends `SIGNOFF OPEN santolina_corr (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record`: every check passes but
`drc`, which is open on the NW.b1 `tool:` row alone, and its stand-in `make sram-seam`
passes. The own checks pass on that database. It is not a run from a clean checkout of the
present flow: such a checkout makes the first two ECO rounds again with the present scripts,
and that run has not been made.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, slow corner (func, bist) | 0 ns | passes, +0.009848 ns at worst, `u_fifo.rotation_phase[0]` to `u_fifo.sample_count[19]` (route 8: -0.001004 ns at that endpoint; ECO 8a, every net routed again: +0.056 ns in the flow's extraction) | ECO 8c (c49cbd2), sign-off |
| hold slack, every corner and mode | 0 ns | passes, +0.043543 ns at worst, in shift at the fast corner (route 8: +0.044283 ns) | ECO 8c (c49cbd2), sign-off |
| electrical | Liberty and SDC limits | passes, 28 of 28 (route 8: `A_WEN` of engine 1's code-data SRAM at 0.6003 ns against 0.5952 ns) | ECO 8c (c49cbd2), sign-off |
| clock-pin slew, typical corner | 150 ps | passes (clocks, 24 of 24) | ECO 8c (c49cbd2), sign-off |
| routing, DRC and LVS | no marker | 0 router markers and the routing check passes; DRC: 780 NW.b1 at the SRAM seams only (the `tool:` row); LVS clean (24 of 24) | ECO 8c (c49cbd2), sign-off |
| Liberty views against sign-off | equal | slow view setup +0.010 ns (sign-off +0.009848); fast view hold 0.051 ns in func, where sign-off's worst hold is +0.043543 ns in shift (the views are written in func) | ECO 8c (c49cbd2), `make views` |
| dropped samples at peak load | 0 | 0 (bench `test=workload`) | ECO 8c (c49cbd2), sign-off |
| logic cells (size check) | at most 90,000 (1.5 x 60,000) | 67,505 | route 8 (55b42b6), sign-off; the same netlist in ECO 8c |
| scan chains | six, balanced | five of 2,558 flops and one of 2,557; the shift simulation of the final netlist passes (43,499 shift cycles) | ECO 8c (c49cbd2), `make scan-shift` |
| power on the peak workload, typical corner | (for the grid) | 176.09 mW: internal 137.9, switching 38.2, clock network 56.8, SRAMs 17.4 (route 8: 176.09 mW) | ECO 8c (c49cbd2), sign-off |
| static IR drop at peak | 1.6% a rail | 0.64% on VDD (7.63 mV), 0.72% on VSS (8.65 mV) | ECO 8c (c49cbd2), sign-off |
| current density at 1.25 x peak | 70% of the LEF's DC limit | passes: 50.7% on a 0.44 um Metal1 followpin; Metal5 21.7%, vias at most 16.8%; supply pads 24.7 to 38.4 mA | route 8 (55b42b6), `make current-density` on its sign-off's IR and power |
| March BIST on the final netlist | pass on nine SRAMs | passes, nine SRAMs, four starts (three random, all ones), IDCODE 0x15C0C001 | ECO 8c (c49cbd2), `make gl-mbist` |
| four-state reset simulation | no unknown control output | passes (route 8's synthesized netlist, which ECO 8c keeps) | ECO 8c (c49cbd2), `make four-state` |
| SRAM seam, the kit's DRC on the full SRAM layouts | no marker | passes at the 1 um seam (16 `metal1_pin_Offgrid` markers of the SRAM's own pins, as the check allows) | ECO 8c (c49cbd2), `make sram-seam` |
| line and branch coverage | 90% each | 99.1%, 98.0% | ECO 8c (c49cbd2), sign-off |
| mutants caught | 26 of 30 | 28 of 30, 26 of 30 by the design's own bench alone (control 17 of 20) | ECO 8c (c49cbd2), sign-off |
| release 1.0 | one `make signoff` from a clean checkout | route 8 (55b42b6): `SIGNOFF FAIL santolina_corr (not signed off): 25 passed; failed: slack, electrical; open: drc; not applicable: lock, frozen, rebuilt, levels, faults, record`; `--release`: `SIGNOFF FAIL santolina_corr (not signed off): 26 passed; failed: drc, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults` | route 8, `make signoff`, and `signoff run --release` on its database |

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst), the design review
(doc/design_review.rst), the integration notes (doc/integration.rst), the full RTL at three
engines, the reference model and the bench, which passes on the RTL and, under sign-off's
gatesim check, on the synthesized and the routed netlists. The flow runs from RTL to a
routed, sealed and filled GDS with its timing ECO in one `make signoff` from a clean checkout
(route 8: 6 h 56 min at twelve threads, with two ECO rounds that routed every net), and its
post-route timing is sign-off's own extraction (runs/parasitics.rst). ECO 8c's database
passes every sign-off check but the `drc` check's NW.b1 `tool:` row, the only row left in
signoff/pending.

Open, each with its reason in signoff/pending or below:

- A run of the present flow from a clean checkout. ECO 8c is route 8's database with a third
  ECO round of the present flow, not a clean-checkout run: the present flow's first two
  rounds also buffer every SRAM input pin over its slew limit and route only the nets they
  change, so a clean checkout gives other rounds than route 8's. A trial of those rounds on
  route 8's routed database at four threads ended its three rounds at -0.012, -0.033 and
  -0.002 ns, on the FIFO path below (runs/eco8.rst): the likely cause, not yet
  confirmed, is that once a round has resized a driver it times that driver's long net on the
  placement estimate, which reads the nets
  across the SRAM wall about 0.2 ns fast, and with only the changed nets routed the error is
  no longer hidden in a reroute's spread. That has to be fixed before the clean-checkout run.
- DRC: the NW.b1 `tool:` row, tried again with sign-off 1.6d on ECO 8c (780 markers), as in
  route 3, route 4, route 6, ECO 7b, ECO 7e, ECO 7e2 and route 8; `make sram-seam` stands in
  and passes.
- Setup margin: the FIFO count's path (`u_fifo.rotation_phase[0]` to
  `u_fifo.sample_count[19]`) is the worst in every run since route 8, at +0.009848 ns in ECO
  8c: an increment across an SRAM wall into a 14-gate carry chain, which the ECO only sizes.
- Release 1.0: route 8 is one `make signoff` from a clean checkout of 55b42b6, which is
  tagged `v1.0`, and its
  `--release` run on the same database ends `SIGNOFF FAIL santolina_corr (not signed off): 26 passed; failed: drc, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults`. Route 6 (6da62b9), the first
  release run, ended `SIGNOFF FAIL` with 24 passed (runs/route6.rst). The make run's checkout
  lay outside the project's working tree, where the locked limits are not found, so its lock
  row reads N/A; the `--release` run, made in the working tree, compared the lock and passed.
  Under the release bars the open NW.b1 row fails `drc`. `--release` was not run on ECO 8c.

## Building and testing

The project needs `signoff` (the sign-off command installed on the machine), Yosys with
read_slang, OpenROAD, Verilator, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`
with the OpenROAD flow scripts' platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the test of the ECO's SPEF filter, sign-off's lock, design, bench, coverage and mutants checks, the flow through placement with the floorplan check, and `signoff run --early` on the placed database |
| `make flow` | synthesis, floorplan, scan, power grid and placement into build/santolina_corr |
| `make route gds views` | clock tree, global and detailed route with antenna repair, the sealed and filled GDS, and the hand-off views (netlist, LEF, SPEF and Liberty for each corner, SDC for each mode, pinout and bonding list) |
| `make eco` | timing repair on the routed database in three rounds (eco.odb, eco2.odb on it, and eco3.odb on that at a setup margin of 0.2 ns), each on its input's extraction made in a session of its own, each routing only the nets it changed (`ECO_REROUTE=all` routes every net again); the third round's output is the final database |
| `make signoff` | the release: every result from committed files, `signoff run` and the project's own checks |
| `signoff run signoff/santolina_corr.toml` | the sign-off, on build/santolina_corr/final.odb and final.gds (91 minutes at twelve threads on ECO 8c, drc the longest) |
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
