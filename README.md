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

The picture is the routed design of route 3 (runs/signoff.rst): three engine bands with
their SRAMs, the middle channel, and the empty keep-out at the north-east corner. Power
straps and fill cells are left out.

## RTL freeze

The RTL is frozen as it stands in rtl/ (last changed in 2c05076). Later RTL changes need a
reason from a report, a review finding or a failing test. Synthesis of the frozen RTL gives
1,222,188 um2 of standard cells (67,386 logic cells, 797 ties, 15,395 flops), which with
the nine SRAMs' 838,625 um2 at 52% sets a core of 1,995.84 um square and a die of
2,704 um square (derivation in doc/plan.rst, Floorplan).

## Targets and results

Figures are from the run named in each row. Nothing is signed off yet.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, slow corner (func, bist) | 0 ns | -2.04 ns, 955 endpoints (func, bist) | route 3, sign-off |
| hold slack, every corner and mode | 0 ns | -0.38 ns (func, bist), -3.12 ns (shift), at the ports | route 3, sign-off |
| dropped samples at peak load | 0 | 0 | bench `test=workload` |
| logic cells (size check) | at most 90,000 (1.5 x 60,000) | 67,386 | synthesis of the frozen RTL |
| scan chains | six, balanced | 2,552 to 2,553 flops, shift simulation passes | route 3, `make scan-shift` |
| utilization | 52% at the floorplan | 51.7% at the floorplan, 66% after global-route repair after routing | route 3 |
| static IR drop at peak | 1.6% a rail | 0.95% (11.5 mV) at 165.4 mW | route 3, sign-off |
| current density at 1.25 x peak | 70% of the LEF's DC limit | fails: 157% on Metal3 to Metal5 in a pad cell, 110.9% on a Metal1 rail | route 3, `make current-density` |
| March BIST on the final netlist | pass on nine SRAMs | passes, nine SRAMs, four starts | route 3, `make gl-mbist` |
| line and branch coverage | 90% each | 98.9%, 97.5% | sign-off coverage check |
| mutants caught | 26 of 30 | 25 of 30 (control 18 of 20) | sign-off mutants check |
| DRC, LVS | no marker | LVS clean; DRC: 13,439 GFil.j in the front-end fill, Metal2 density 32.2% against 35%, and 780 NW.b1 at the SRAM seams (a black-box artefact of sign-off, clean in `make sram-seam`) | route 3, sign-off |

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst), the design review
(doc/design_review.rst), the full RTL at three engines, the reference model, the bench with
nine runs that pass on the RTL and, under sign-off's gatesim check, on the synthesized and
the routed netlists. The flow runs from RTL to a routed, sealed and filled GDS with no
router marker and no antenna violation, and a full sign-off run has been made on it
(runs/signoff.rst). Every failing item is listed with its figure and cause in
signoff/pending.

Open, each with its reason in signoff/pending or below:

- Timing: setup misses by 2.04 ns at the slow corner because the flow's parasitics are far
  below sign-off's and gain buffering spreads mid-fanout nets; hold misses at the ports
  because the layout was repaired against budgets from the mean clock arrival, which the
  constraints have since replaced with pin timing (runs/signoff.rst).
- Electrical: the SPI and JTAG output pads' slew into the board load, SRAM read-data load,
  and the front-end clock root's fanout.
- DRC: GatPoly end caps in the project's front-end fill, Metal2 density under its minimum
  after the kit's filler, and NW.b1 at the SRAM seams, which sign-off's black-box reading
  of the SRAM causes.
- Routing: the port terminals sit on the bond pads' TopMetal2, above the top routing layer.
- Current density on a Metal1 rail near the west core edge and inside the pad cells.
- Mutants: 25 of 30 caught against 26 needed; control logic 18 of 20 passes.
- The timing ECO stage (`make eco`) is written but has not run through.
- RTL assertions that compare with `$past` can fire from a random start state before the
  reset has acted. The sign-off bench starts from a reset and passes, and netlists carry
  no assertions.

## Building and testing

The project needs `signoff` (the sign-off command installed on the machine), Yosys with
read_slang, OpenROAD, Verilator, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`
with the OpenROAD flow scripts' platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's lock, design, bench, coverage and mutants checks, the flow through placement with the floorplan check, and `signoff run --early` on the placed database |
| `make flow` | synthesis, floorplan, scan, power grid and placement into build/santolina_corr |
| `make route gds views` | clock tree, global and detailed route with antenna repair, the sealed and filled GDS, and the hand-off views (netlist, LEF, SPEF, Liberty a corner, SDC, pinout and bonding list) |
| `make eco` | timing repair on the routed database into eco.odb (written, not yet run through) |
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
| doc | plan, interface and design review |
| runs | the runs table, run records and pictures |
