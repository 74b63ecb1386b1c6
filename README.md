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

The picture is route 4 (runs/closure.rst), the database signed off last: three engine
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

Figures are from the run named in each row. Route 4 is the layout built from the scripts of
2c41005 on the RTL of 0ed644e, without the timing ECO, and signed off with
`signoff run signoff/santolina_corr.toml -j 10 --record`. The run ends `SIGNOFF FAIL santolina_corr (not signed off): 25 passed; failed: drc; open: slack, clocks, electrical` (174.4 mW on the peak workload).

| target | limit | measured | run |
|---|---|---|---|
| setup slack, slow corner (func, bist) | 0 ns | -0.489 ns, 25 of 32,280 endpoints (route 3: -2.04 ns, 955) | route 4, sign-off |
| hold slack, every corner and mode | 0 ns | -0.017 ns at one SRAM BIST pin (func, bist, fast); -3.16 ns at 14 port endpoints in shift | route 4, sign-off |
| electrical | Liberty and SDC limits | 33 SRAM A_DIN pins over the slew limit; capacitance and fanout pass | route 4, sign-off |
| clock-pin slew, typical corner | 150 ps | 281.6 ps at three pins | route 4, sign-off |
| dropped samples at peak load | 0 | 0 | bench `test=workload` |
| logic cells (size check) | at most 90,000 (1.5 x 60,000) | 67,503 | synthesis of 0ed644e |
| scan chains | six, balanced | 2,557 to 2,558 flops, shift simulation passes | route 4, `make scan-shift` |
| static IR drop at peak | 1.6% a rail | 0.67% on VDD (8.0 mV), 0.72% on VSS (8.7 mV), at 174 mW | route 4, sign-off |
| current density at 1.25 x peak | 70% of the LEF's DC limit | 68.0% (Metal1 rail at (2137.9, 873.2) um); vias at most 16.7%; supply pads 24 to 38 mA | route 4, `make current-density` |
| March BIST on the final netlist | pass on nine SRAMs | passes, nine SRAMs, four starts | route 4, `make gl-mbist` |
| four-state reset simulation | no unknown control output | passes | synthesis of 0ed644e, `make four-state` |
| line and branch coverage | 90% each | 98.9%, 97.5% | route 4, sign-off |
| mutants caught | 26 of 30 | 27 of 30 with the RTL-only scan run, 25 of 30 by the design's own bench (control 16 of 20); with the bench runs `test=writer` and `test=triple` added, 28 of 30 and 26 of 30 by the design's own bench (control 17 of 20) | route 4, sign-off; the later figures from `signoff run --only mutants` on the bench of this commit |
| DRC, LVS | no marker | LVS clean (24 of 24); DRC: 2 TM2.b at two pad straps of the new grid, and 780 NW.b1 at the SRAM seams (a black-box artefact of sign-off, clean in `make sram-seam`); GFil.j, Metal2 density and the local density windows are clean | route 4, sign-off |

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst), the design review
(doc/design_review.rst), the integration notes (doc/integration.rst), the full RTL at three
engines, the reference model and the bench, which passes on the RTL and, under sign-off's
gatesim check, on the synthesized and the routed netlists. The flow runs from RTL to a
routed, sealed and filled GDS, and its post-route timing is sign-off's own extraction
(runs/parasitics.rst). Every failing item of the last sign-off is listed with its figure and
cause in signoff/pending.

Open, each with its reason in signoff/pending or below:

- Timing, electrical and clocks, at route 4's figures. Their causes were found on route 4's
  database (runs/eco4.rst): write-data nets routed round the SRAM walls through their gap,
  sinks left on inner tree nets, and a hold buffer in series with the error-injection decode.
  The flow's fixes (f04fbb8: wall-crossing buffers, leaf buffers for those sinks, useful skew
  at the tree stage, propagated clocks for shift hold) have no routed database yet. Route 5,
  their first run, read -0.083 ns after the tree but -2.07 ns at global route, on wall
  buffers sized down to the smallest buffer and routed out of the gap at several times their
  straight length (runs/eco4.rst).
- The timing ECO (`make eco`) now routes through with every net routed again (0 markers on
  route 4), but its `repair_design` put weak buffers on the reset tree and left setup at
  -2.17 ns, so the final database is still the routed one.
- DRC: two TopMetal2 spacing markers where route 4's VDD pad straps crossed the pads' own
  TopMetal2 (the straps stop at the pad pin since f04fbb8).
- The NW.b1 `tool:` row was not tried again with sign-off 1.6d, because no full run was made
  after route 4.
- Release 1.0 (`make signoff` from a clean checkout and the `--release` run) has not been run.

## Building and testing

The project needs `signoff` (the sign-off command installed on the machine), Yosys with
read_slang, OpenROAD, Verilator, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`
with the OpenROAD flow scripts' platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's lock, design, bench, coverage and mutants checks, the flow through placement with the floorplan check, and `signoff run --early` on the placed database |
| `make flow` | synthesis, floorplan, scan, power grid and placement into build/santolina_corr |
| `make route gds views` | clock tree, global and detailed route with antenna repair, the sealed and filled GDS, and the hand-off views (netlist, LEF, SPEF and Liberty for each corner, SDC for each mode, pinout and bonding list) |
| `make eco` | timing repair on the routed database into eco.odb, every net routed again (not yet part of the final database) |
| `make signoff` | the release: every result from committed files, `signoff run` and the project's own checks |
| `signoff run signoff/santolina_corr.toml` | the sign-off, on build/santolina_corr/final.odb and final.gds (about an hour at eight cores) |
| `make scan-shift gl-mbist four-state current-density sram-seam` | the project's own checks: a shift through all six chains and the March BIST through JTAG on the final netlist, a four-state reset simulation, current density from sign-off's IR analysis, and the kit's DRC on two full SRAM layouts at the floorplan's seam |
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
