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

The picture is route 12 (runs/route12.rst, `make routed-image` on its final database): three
engine bands with their SRAMs, the 2 um seams, the middle channel and the empty keep-out at
the north-east corner. Power straps and fill cells are left out.

## RTL

The RTL was frozen at 2c05076. One change followed, because the sign-off report of route 3
called for it: the dump unit's restore control keeps a one-hot copy of its state, so that
every datapath enable is one flop and one gate from its loads (0ed644e, which also makes
the RTL assertions wait for a first reset). The bench, coverage, mutants, equivalence and
the rtl check pass on it. Its synthesis gives 1,223,930 um2 of standard cells (67,503 logic
cells, 797 ties, 15,428 flops), within 0.2% of the frozen outline's figure, so the outline
stays: a core of 1,995.84 um square and a die of 2,704 um square (doc/plan.rst, Floorplan).

After release 1.1 the MBIST status path and the TAP changed (aa05ce6, 84732fb). The TAP
latches the instruction and the MBIST level on the falling TCK edge in Update-IR, and a
second load of MBIST toggles a reload flag that restarts the run, also after `rst_n`. The
status word reaches the TAP by a toggle handshake, so every capture shows a status that
existed. `rst_n` sets codes lost, and of the MBIST runs only one that reached the memories
sets it, at the release that also clears the valid bits. The bench tests each case at the
ports (`test=mbist`, `test=resets`), and `make status-crossing` runs the RTL with a
synchronizer model that takes each changing bit old or new; each test of a mended case was
seen failing on the RTL of release 1.1 (tb/notes.rst). The synthesis gives 1,226,828 um2 of standard cells
(67,623 logic cells, 798 ties, 15,464 flops). Route 12 lays it out (runs/route12.rst).

## Targets and results

Main's RTL differs from release 1.1 in the MBIST status path and the TAP (above). Route 12
(runs/route12.rst) lays it out: `make gds views routed-image THREADS=12` from a clean
checkout of 84732fb in 2 h 28 min, with no stage copied from an earlier build, then
`signoff run signoff/santolina_corr.toml -j 12 --record` (lock compared) on its final
database from the same checkout, brought to 2cc1034 (documents and bench notes only), in
1 h 04 min beside `make -k own-checks` (15 min). The sign-off ends

    SIGNOFF PASS santolina_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every own check passes. `signoff run signoff/santolina_corr.toml --release -j 8` on the
same database, from a clean clone of 0b72448 (documents, records and one RTL comment after
84732fb), ends `SIGNOFF PASS santolina_corr: 30 passed; not applicable: frozen, rebuilt,
levels, faults` in 24 min (runs/route12.rst, The release bars).

Release 1.2 is commit ee2ba2d, whose design is route 12's. Route 13
(runs/route13.rst), its release run, is one `make signoff THREADS=12` from a clean clone in
3 h 27 min: the flow rebuilds route 12's final DEF byte for byte, the sign-off ends SIGNOFF
PASS with 29 passed and the same figures, every own check passes, and `--release` on its
database then ends `SIGNOFF PASS santolina_corr: 30 passed; not applicable: frozen,
rebuilt, levels, faults`. Release 1.1 is commit edaff3b (route 11, runs/route11.rst: `make
signoff` and `--release` both SIGNOFF PASS), on the RTL before the change.

Figures are from route 12 (84732fb) unless the row says otherwise; route 11 is given where
it differs.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, slow corner (func, bist) | 0 ns | passes, +0.103364 ns at worst, engine 1's `u_loop.stage4[49]` to `u_dump.lost_flag[2]` (route 11: +0.075991 ns) | route 12 (84732fb), sign-off |
| hold slack, every corner and mode | 0 ns | passes, +0.03795 ns at worst, in shift at the fast corner, `u_fifo.read_gray[2]` to its synchronizer (route 11: +0.050763 ns) | route 12 (84732fb), sign-off |
| electrical | Liberty and SDC limits | passes, 28 of 28, no pin over a limit | route 12 (84732fb), sign-off |
| clock-pin slew, typical corner | 150 ps | passes, 119.2 ps at worst (clocks, 24 of 24; route 11: 98.1 ps) | route 12 (84732fb), sign-off |
| routing, DRC and LVS | no marker | 0 router markers and the routing check passes; DRC passes with no marker counted, the kit's extra rules run; LVS clean (24 of 24) | route 12 (84732fb), sign-off |
| clock-domain crossings | every crossing listed, with its structure | passes in func, bist and shift, with the MBIST level, reload flag and status handshake entries | route 12 (84732fb), sign-off |
| Liberty views against sign-off | equal | slow view setup +0.103 ns (sign-off +0.103364); fast view hold 0.050 ns in func (sign-off's func hold at the fast corner +0.0502 ns; its worst, +0.03795 ns, is in shift, and the views are written in func) | route 12 (84732fb), `make views` |
| dropped samples at peak load | 0 | 0 (bench `test=workload`) | route 12 (84732fb), sign-off |
| logic cells (size check) | at most 90,000 (1.5 x 60,000) | 67,625 | route 12 (84732fb), sign-off |
| scan chains | six, balanced | five of 2,559 flops and one of 2,558; the shift simulation of the final netlist passes (43,516 shift cycles) | route 12 (84732fb), `make scan-shift` |
| power on the peak workload, typical corner | (for the grid) | 175.39 mW: internal 137.5, switching 37.9, SRAMs 17.4 (sign-off's instance table) | route 12 (84732fb), sign-off |
| static IR drop at peak | 1.6% a rail | 0.63% on VDD (7.53 mV), 0.76% on VSS (9.16 mV) | route 12 (84732fb), sign-off |
| current density at 1.25 x peak | 70% of the LEF's DC limit | passes: 43.2% on a 0.44 um Metal1 followpin; Metal5 21.7%, vias at most 16.7%; supply pads 24.6 to 38.2 mA (route 11: 50.7%) | route 12 (84732fb), `make current-density` on its own IR and power analysis |
| March BIST on the final netlist | pass on nine SRAMs | passes, nine SRAMs, four starts (three random, all ones), IDCODE 0x15C0C001 | route 12 (84732fb), `make gl-mbist` |
| four-state reset simulation | no unknown control output | passes (route 12's synthesized netlist) | route 12 (84732fb), `make four-state` |
| SRAM seam, the kit's DRC on the full SRAM layouts | no marker | passes at the 2 um seam (16 `metal1_pin_Offgrid` markers of the SRAM's own pins, as the check allows); the wells need 2.000 um | route 12 (84732fb), `make sram-seam` |
| MBIST status crossing into TCK | every captured word one that existed | passes, 160 iterations of four scenarios with a synchronizer model that takes each changing bit old or new | 84732fb, `make status-crossing` in CI |
| line and branch coverage | 90% each | 99.1%, 98.2% | route 12 (84732fb), sign-off |
| mutants caught | 26 of 30 | 28 of 30, 26 of 30 by the design's own bench alone (control 17 of 20) | route 12 (84732fb), sign-off |
| sign-off of main's layout | SIGNOFF PASS | `SIGNOFF PASS santolina_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, own checks pass; `--release` not run | route 12 (84732fb), flow, then `signoff run --record` on its database |
| release 1.1 | one `make signoff` from a clean checkout, then `--release` | `make signoff`: `SIGNOFF PASS santolina_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, own checks pass; `--release`: `SIGNOFF PASS santolina_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults` | route 11 (edaff3b), `make signoff THREADS=12`, and `signoff run --release` on its database |

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst), the design review
(doc/design_review.rst), the integration notes (doc/integration.rst), the full RTL at three
engines, the reference model and the bench, which passes on the RTL and, under sign-off's
gatesim check, on the synthesized and the routed netlists. The flow runs from RTL to a
routed, sealed and filled GDS with its timing ECO in one `make signoff` (route 13, from a
clean checkout at twelve threads: flow 2 h 03 min, sign-off 68 min, own checks 15 min; route
11: flow 3 h 01.5 min, sign-off 1 h 56 min), and its
post-route timing is sign-off's own extraction (runs/parasitics.rst; route 11: +0.076 ns in
the flow, +0.075991 ns in sign-off). Release 1.1 signs off: `make signoff` and `--release` on its database both end SIGNOFF PASS (above). Route 12, main's RTL, signs off
with SIGNOFF PASS (+0.103364 ns setup, +0.03795 ns hold), and its `--release` run ends
SIGNOFF PASS with 30 passed. Release 1.2 (route 13) repeats it in one `make signoff` from a
clean checkout, and its `--release` run passes too. The DRC item of route 3
to route 9 (NW.b1 at the SRAM seams) is closed by the 2 um seam: route 10, route 11 and route 12 pass
`drc` with no marker, and signoff/pending is gone since 58a6f92. `.ci/run` passes on a clean clone of 720e9a1 with an empty HOME
(`real 19m30.402s`, nothing else heavy beside it).

Open, each with its reason:

- Setup margin is small: +0.103364 ns at worst in route 12, in engine 1's dump unit (route
  11: +0.075991 ns). The ECO sizes cells only, and a round's sizing still judges touched
  long nets about 6% fast on their global routes (runs/eco9.rst); the third round of route
  10 missed by 0.049 ns in the same logic, so a change upstream of the ECO can move this
  path either way. Route 12's first round ended at -0.061 ns on route 9's path
  (`s3_result[36]`, a 0.168 pF wire from the register to its gain buffer).
- The tree stage's trunk hold cells and far leaf buffers: the fixes written for them in the
  tree and route stages each ended worse at the global route's repair than the flow without
  them (-0.083 and -0.582 ns against -0.068 ns, runs/route10.rst), so both faults are
  still left to the ECO, which in route 11 took the one trunk cell on a critical path out
  (`hold17361` on engine 1's `snapshot_sum[39]`) and put no delay cell back on a trunk.
  The two runs that judged the stage fixes differ from the baseline in thread count too.
- The ECO change was judged as a whole: how much the trunk step and the hold repair's
  setup margin each gave was not separated.

## Building and testing

The project needs `signoff` (the sign-off command installed on the machine), Yosys with
read_slang, OpenROAD, Verilator, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`
with the OpenROAD flow scripts' platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the test of the ECO's SPEF filter, sign-off's lock, design, bench, coverage and mutants checks, a simulation of the RTL in which every synchronizer takes a changing bit old or new at random while JTAG polls the MBIST status (`make status-crossing`), the flow through placement with the floorplan check, and `signoff run --early` on the placed database |
| `make flow` | synthesis, floorplan, scan, power grid and placement into build/santolina_corr |
| `make route gds views` | clock tree, global and detailed route with antenna repair, the sealed and filled GDS, and the hand-off views (netlist, LEF, SPEF and Liberty for each corner, SDC for each mode, pinout and bonding list) |
| `make eco` | timing repair on the routed database in three rounds (eco.odb, eco2.odb on it, and eco3.odb on that at a setup margin of 0.2 ns), each on its input's extraction made in a session of its own, with the nets that its timing repairs change judged on their global routes, each routing only the nets it changed (`ECO_REROUTE=all` routes every net again); the third round's output is the final database |
| `make signoff` | the release: every result from committed files, `signoff run` and the project's own checks |
| `signoff run signoff/santolina_corr.toml` | the sign-off, on build/santolina_corr/final.odb and final.gds (68 min at twelve threads in route 13, drc the longest; 1 h 56 min in route 11); with `--release`, the release bars, which compare the figures with runs/signoff.csv |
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
