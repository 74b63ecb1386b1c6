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

The picture is route 14 (runs/route14.rst, `make routed-image` on its final database): three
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
(67,623 logic cells, 798 ties, 15,464 flops). Route 12 lays it out (runs/route12.rst), and
route 14 (runs/route14.rst) lays out the same RTL with antenna diodes at every SRAM and
pad-cell pin.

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

Route 14 (runs/route14.rst) is main's layout: the flow of 891efaa, which places an antenna
diode in front of every SRAM and pad-cell input and beside every gate that such a block
drives (Santolina-CORR design plan, Pin diodes), run by `make diodes` and `make gds views
routed-image THREADS=12` from an empty build folder in the working tree of 891efaa, then
`signoff run signoff/santolina_corr.toml -j 8 --record` (lock compared) on its final
database in 1 h 37 min beside the own checks. The sign-off ends

    SIGNOFF PASS santolina_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

every own check passes, and the strict antenna check (`make antenna-strict`) finds no
marker. `--release` was not run on it, and it was not made by one `make signoff` from a
clean clone.

Figures are from route 14 (891efaa) unless the row says otherwise; route 12 is given where
it differs.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, slow corner (func, bist) | 0 ns | passes, +0.009576 ns at worst, engine 1's `u_loop.s3_result[36]` to `stage4[51]` (route 12: +0.103364 ns) | route 14 (891efaa), sign-off |
| hold slack, every corner and mode | 0 ns | passes, +0.028347 ns at worst, in shift at the fast corner, `u_fifo.read_gray[2]` to its synchronizer (route 12: +0.03795 ns) | route 14 (891efaa), sign-off |
| electrical | Liberty and SDC limits | passes, 28 of 28, no pin over a limit | route 14 (891efaa), sign-off |
| clock-pin slew, typical corner | 150 ps | passes, 119.9 ps at worst (clocks, 24 of 24; route 12: 119.2 ps) | route 14 (891efaa), sign-off |
| routing, DRC and LVS | no marker | 0 router markers and the routing check passes; DRC passes with no marker counted, the kit's extra rules run; LVS clean (24 of 24) | route 14 (891efaa), sign-off |
| clock-domain crossings | every crossing listed, with its structure | passes in func, bist and shift, with the MBIST level, reload flag and status handshake entries | route 14 (891efaa), sign-off |
| Liberty views against sign-off | equal | slow view setup +0.103 ns (sign-off +0.103364); fast view hold 0.050 ns in func (sign-off's func hold at the fast corner +0.0502 ns; its worst, +0.03795 ns, is in shift, and the views are written in func) | route 12 (84732fb), `make views`; route 14's views were written and not compared |
| dropped samples at peak load | 0 | 0 (bench `test=workload`) | route 14 (891efaa), sign-off |
| logic cells (size check) | at most 90,000 (1.5 x 60,000) | 67,625 | route 14 (891efaa), sign-off |
| scan chains | six, balanced | five of 2,559 flops and one of 2,558; the shift simulation of the final netlist passes (43,516 shift cycles) | route 14 (891efaa), `make scan-shift` |
| power on the peak workload, typical corner | (for the grid) | 175.54 mW: internal 137.5, switching 38.0, SRAMs 17.4 (route 12: 175.39 mW) | route 14 (891efaa), sign-off |
| static IR drop at peak | 1.6% a rail | 0.709% (8.50 mV) at worst (route 12: 0.63% on VDD, 0.76% on VSS) | route 14 (891efaa), sign-off |
| current density at 1.25 x peak | 70% of the LEF's DC limit | passes: 46.6% on a 0.44 um Metal1 followpin; Metal5 21.7%, vias at most 16.7% (route 12: 43.2%) | route 14 (891efaa), `make current-density` on its own IR and power analysis |
| March BIST on the final netlist | pass on nine SRAMs | passes, nine SRAMs, four starts | route 14 (891efaa), `make gl-mbist` |
| four-state reset simulation | no unknown control output | passes (the synthesized netlist, route 12's and route 14's alike) | route 14 (891efaa), `make four-state` |
| SRAM seam, the kit's DRC on the full SRAM layouts | no marker | passes at the 2 um seam (16 `metal1_pin_Offgrid` markers of the SRAM's own pins, as the check allows); the wells need 2.000 um | route 14 (891efaa), `make sram-seam` |
| MBIST status crossing into TCK | every captured word one that existed | passes, 160 iterations of four scenarios with a synchronizer model that takes each changing bit old or new | 84732fb, `make status-crossing` in CI |
| line and branch coverage | 90% each | 99.1%, 98.2% | route 14 (891efaa), sign-off |
| mutants caught | 26 of 30 | 28 of 30, 26 of 30 by the design's own bench alone (control 17 of 20) | route 14 (891efaa), sign-off |
| antenna at the SRAM and pad-cell pins, the kit's deck made strict on the GDS | no marker over Ant.b 220, none other | passes: no marker; 3,157 pin diodes on 2,550 block inputs and 599 gates that blocks drive | route 14 (891efaa), `make antenna-strict` |
| restored dumps against the channel's sums from the restore target | every restored dump | 13 held (6 in `test=errors`, 7 in `test=rotation`) | 2feb8a4, bench under sign-off |
| sign-off of main's layout | SIGNOFF PASS | `SIGNOFF PASS santolina_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, own checks pass; `--release` not run | route 14 (891efaa), flow, then `signoff run --record` on its database |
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
SIGNOFF PASS with 30 passed. Route 14, the same RTL with the pin diodes, signs off with
SIGNOFF PASS (+0.009576 ns setup, +0.028347 ns hold), and the strict antenna check finds no
marker on its GDS. Release 1.2 (route 13) repeats it in one `make signoff` from a
clean checkout, and its `--release` run passes too. The DRC item of route 3
to route 9 (NW.b1 at the SRAM seams) is closed by the 2 um seam: route 10, route 11 and route 12 pass
`drc` with no marker, and route 14 too. signoff/pending holds one row, the project's own
'tool:' row for the antenna check (below). `.ci/run` passes on a clean clone of c698cc7 with
an empty HOME (`real 25m55.535s`, nothing heavy beside it).

Open, each with its reason:

- tool: the sign-off command's antenna check reads the SRAMs and the pad cells only through
  their LEF abstracts and counts a driver's diffusion whatever metal joins it, so it passes
  nets that break the kit's antenna ratio in the GDS. `make antenna-strict` stands in
  (above, and signoff/pending). It was not run on route 12's or route 13's GDS, and
  `--release` was not run on route 14.
- Setup margin is very small in route 14: +0.009576 ns at worst, engine 1's
  `u_loop.s3_result[36]` to `stage4[51]`. The third ECO round, at its 0.2 ns margin,
  changed no cell on it, and why its sizing found no move was not examined. Route 12 had
  +0.103364 ns at worst, in engine 1's dump unit (route 11: +0.075991 ns). The ECO sizes cells only, and a round's sizing still judges touched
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
| `make ci` | the test command: model tests, the test of the ECO's SPEF filter, sign-off's lock, design, bench, coverage and mutants checks, a simulation of the RTL in which every synchronizer takes a changing bit old or new at random while JTAG polls the MBIST status (`make status-crossing`), the strict antenna check on its two probe layouts (`make antenna-probe`), the flow through placement with the floorplan check, and `signoff run --early` on the placed database |
| `make flow` | synthesis, floorplan, scan, power grid and placement into build/santolina_corr |
| `make route gds views` | clock tree, antenna diodes at every SRAM and pad-cell pin (`make diodes`), global and detailed route with antenna repair, the sealed and filled GDS, and the hand-off views (netlist, LEF, SPEF and Liberty for each corner, SDC for each mode, pinout and bonding list) |
| `make eco` | timing repair on the routed database in three rounds (eco.odb, eco2.odb on it, and eco3.odb on that at a setup margin of 0.2 ns), each on its input's extraction made in a session of its own, with the nets that its timing repairs change judged on their global routes, each routing only the nets it changed (`ECO_REROUTE=all` routes every net again); the third round's output is the final database |
| `make signoff` | the release: every result from committed files, `signoff run` and the project's own checks |
| `signoff run signoff/santolina_corr.toml` | the sign-off, on build/santolina_corr/final.odb and final.gds (68 min at twelve threads in route 13, drc the longest; 1 h 56 min in route 11); with `--release`, the release bars, which compare the figures with runs/signoff.csv |
| `make scan-shift gl-mbist four-state current-density sram-seam antenna-strict` | the project's own checks (`make own-checks`): a shift through all six chains and the March BIST through JTAG on the final netlist, a four-state reset simulation, current density from sign-off's IR and power analyses, the SRAM seam (the wells' reach and the kit's DRC on two full SRAM layouts at the floorplan's seam), and the kit's antenna deck made strict on the final GDS, with the SRAMs' and pad cells' own layouts |
| `python3 model/generate_cases.py` | regenerates the bench's cases in tests/cases from the reference model |

The project's own checks cover what the sign-off command does not measure. Each has been
seen to fail on a bad input (a raised segment current, a stuck SRAM cell, a broken chain,
an unknown control output, a 0.6 um and a 1 um seam, and a gate on a 300 um Metal4 strip
without a diode, which `make antenna-probe` repeats in CI; `make antenna-strict`'s script
also fails on route 14's database and GDS with the pin diodes taken out, runs/route14.rst,
Without the pin diodes). `make sram-seam` measures where
the SRAM's wells end against its outline, holds the floorplan's seam to the 2 um that NW.b1
then asks (doc/plan.rst, Floorplan), and runs the kit's DRC on two full SRAM layouts, wells
and taps included, at that seam.

`make antenna-strict` stands in for the sign-off command's antenna check where that check
cannot serve this design (signoff/pending, a 'tool:' row): the check reads the SRAMs and the
pad cells only through their LEF abstracts and counts a driver's diffusion whatever metal
joins it, so it passes nets that break the kit's antenna ratio in the GDS. The own check
writes a copy of the kit's antenna deck at run time in which a diode or a driver counts on
a layer only where the metal up to that layer joins it to the gate, runs it on the final
GDS with the blocks' own layouts, and fails on any marker but a cumulative metal ratio
(Ant.b) of at most 220 against the limit of 200, which the sign-off command's notes for
this kit let stand. With the final database it names the instance under each marker.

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
