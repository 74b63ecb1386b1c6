ECO rounds on route 7: hold delay cells, the reroute, ECO 7e and its second round
=================================================================================

This record continues route 7's (runs/route7.rst). Every run here starts from route 7's
routed database (the flow of 494b03a through detailed routing). It gives what the reroute of
ECO 7c did to its worst paths, the ECO runs 7d, 7e, 7f and ECO 7e's second round, the full
sign-off of ECO 7e, the project's own checks on it, and one tree-stage run.

What the reroute did to ECO 7c's worst paths
--------------------------------------------

ECO 7c ended 7.5 ps short at ``adder_left[27]`` of engine 0. The ECO's steps were run again
on route 7's database with ECO 7c's extraction, in a scratch session that stopped before
routing, printing four endpoints after each step (slow corner, func, ns):

.. code-block:: text

   endpoint                              before ECO   after sizing   after the ECO's reroute (ECO 7c)
   engine 0 adder_left[27]                 +0.049        +0.158          -0.008
   engine 1 code_span[13]                  -0.157        +0.228          +0.02
   engine 1 stage4[51]                     -0.014        +0.024          +0.04
   engine 2 stage2[39]                     -0.136        +0.305          +0.04
   worst endpoint                          -0.157        -0.087          -0.0075

The leaf-buffer move, the skew step, the write-data buffers, the shift delay lines, hold
repair and detailed placement changed none of the four before routing. The worst endpoint
after sizing (``stage4[49]`` of engine 1, -0.087 ns) came out of the reroute better; the
paths above came out 0.17 to 0.26 ns worse. On ``adder_left[27]`` the reroute made three of
the path's nets 10 to 25% more capacitive (``_55893_/Y`` 0.059 to 0.074 pF, ``_55883_/Y``
0.063 to 0.070, ``gain2172`` 0.160 to 0.171) while the total wire length stayed at 8.16 to
8.17 m in route 7, ECO 7c and ECO 7e. The reroute moves single paths by a few tenths of a
nanosecond either way; it does not lengthen the wiring as a whole.

The same path carries two hold delay cells from the tree and route stages,
``hold17573`` and ``hold18863`` (``sg13g2_dlygate4sd3_1``, 0.66 and 0.64 ns at the slow
corner), with 0.50 and 0.30 ns of hold slack through them at the fast corner. The ECO now
replaces each delay cell on the worst path of an endpoint under ``ECO_EASE_MARGIN_NS`` by the
shortest of ``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1`` that keeps
``ECO_EASE_HOLD_NS`` of hold slack through it, and puts the cell back if none does
(``flow/scripts/hold_delays.tcl``). Run on ECO 7c's database with its extraction in a
scratch session (no routing, a reach of 0.1 ns and 0.05 ns of hold kept), it replaced five
cells by ``sg13g2_buf_1``, one each on the paths to ``adder_left[12]``, ``[14]``, ``[20]``,
``[21]`` and ``[27]`` (``hold17573``), and the worst endpoint went from -0.008 to +0.02 ns.

ECO 7d and ECO 7e
-----------------

ECO 7d was the ECO of f64be61 (write-data pins chosen first) on route 7's routed database.
It was stopped after 40 minutes in detailed routing, since ECO 7e, started four minutes later
at the same seven threads, is the same ECO with two more steps: the hold delay cells above,
with a reach of 0.1 ns of setup slack and 0.05 ns of hold slack kept, and the skew step
taking every endpoint under 0.05 ns rather than under 0 (the ECO of 0e0184c). ECO 7e ran from
03:46 to 05:45:

.. code-block:: text

   status: eco: routed setup -0.157 ns, TNS -1.6 ns, hold 0.000 ns
   (repair_design: 30 slew violations, 13 buffers in 30 nets; repair_timing: 37 endpoints, 31 resized, 25 pin swaps, -0.087 ns before routing)
   status: eco: 0 hold delay cells on setup-critical paths shortened, 0 kept for hold
   status: eco: 31 leaf buffers moved to their sinks
   status: eco: 2 registers and gates clocked later through 3 buffers
   status: eco: 384 SRAM data pins on 198 shared or long nets buffered at the pin
   status: eco: 15 shift-hold endpoints delayed through 105 cells
   status: eco: 3654 nets changed, every net routed again
   status: eco: 91 antenna violations before round 1
   status: eco: 16 antenna violations before round 2
   status: eco: 2 antenna violations before round 3
   status: eco: 0 router markers
   status: eco: repaired setup 0.020 ns, TNS 0.0 ns, hold 0.036 ns
   status: cells: logic 68425, repair buffers 8619, gain buffers 7041, hold buffers 2718, clock 4954, tie 1193, fill and antenna 119361, macros 317

No delay cell lay on a path under 0.1 ns before routing, so the new step changed nothing in
this run; the skew step took ``stage4[51]`` of engine 1 from +0.024 to +0.134 ns. The views
(``make ... final.gds views`` at fourteen threads) read setup +0.020 ns in the slow Liberty
model and hold +0.036 ns in the fast one.

Sign-off of ECO 7e
------------------

``signoff run signoff/santolina_corr.toml -D build=<ECO 7e> -j 7 --record`` (05:50 to 07:10,
next to ECO 7e's second round at seven and eight threads). The lines that decided something:

.. code-block:: text

   PASS  power        5 of 5 items passed, 574 s
   PASS  ir           2 of 2 items passed, 861 s
   OPEN  electrical   25 of 28 items passed, 986 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst g_engine[1].u_engine.u_state.u_macro/A_DIN[63] 0.7118 ns (at most 0.5952)
           (the same pin in shift and bist)
   FAIL  slack        60 of 61 items passed, 991 s
           fail pending/*: nothing fails under the pending row santolina_corr:slack: remove the row
   PASS  clocks       24 of 24 items passed, 1793 s
   PASS  routing      5 of 5 items passed, 2013 s
   PASS  gatesim      22 of 22 items passed, 2140 s
   PASS  lvs          24 of 24 items passed, 2201 s
   PASS  mutants      2 of 2 items passed, 2580 s
   OPEN  drc          3 of 4 items passed, 4535 s
           fail rule/NW.b1: 780 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' ... [open: tool: ...]
   figures: ... power_mw=175.88 period_ns=7.272 setup_slack_ns=0.020145 hold_slack_ns=0.036317 ...
   SIGNOFF FAIL santolina_corr (not signed off): 26 passed; failed: slack; open: drc, electrical; not applicable: frozen, rebuilt, levels, faults, record

Setup passes at every endpoint in every mode and corner (+0.020 ns at worst, slow corner) and
hold passes (+0.036 ns); the slack check failed only on its pending row, which had nothing
under it and is removed. Clock pins, routing, LVS, gatesim and mutants pass. DRC has only the
NW.b1 ``tool:`` row's 780 markers, the same as in every full sign-off since route 3 (its
stand-in, ``make sram-seam``, passes). One SRAM write-data pin is over its slew limit:
``A_DIN[63]`` of engine 1's state SRAM, 0.712 ns against 0.595, on a net to that SRAM alone
from an ``sg13g2_xnor2_1`` at (1069.0, 1183.1) um, 110 um from the pin at (1135.2, 1139.6).
It was over the limit in route 7 (0.676 ns) and in ECO 7b and 7c, under the 150 um of the
write-data step, and the ECO's ``repair_design``, which reports it on the extracted wires,
left it as it was each time. The ECO now buffers at the pin every SRAM data pin that the
timer reports over its limit after ``repair_design`` (``sram_data_pins_over_slew`` in
``flow/scripts/write_data.tcl``); on ECO 7e's database in a scratch session it chose that
one pin. Static drop 0.63% on VDD and 0.71% on VSS, power 175.9 mW (internal 137.8,
switching 38.1, clock network 56.6), lines 99.1% and branches 98.0%, mutants 28 of 30.

ECO 7f: keeping the wires of unchanged nets
-------------------------------------------

ECO 7f was ECO 7e with the ECO's detailed route limited to the changed nets (3,678), the
others keeping their wires, to take away the reroute's effect above. It stopped at once:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(511.68, 1139.75) end=(512.16, 1140.3), layer Metal2 on net net747
   (23 such errors, all at SRAM pin rows: y 1139.75, 1566.73, 1805.03, 2232.51 um)

With every net on an SRAM or pad pin routed again as well (1,760 more nets), the router read
1,664,584 violations after its first iteration (1,236,000 shorts, mostly on Metal3 to
Metal5, and 353,000 Min_Area), as route 4's ECO had, and the run was stopped. The committed
ECO routes every net again.

ECO 7e2: a second round on ECO 7e's database
---------------------------------------------

ECO 7e2 is the ECO of this commit's flow run as a second round (``make ... eco2.odb``, the
ECO on ``eco.odb`` with that database's own extraction) on ECO 7e's database at eight
threads, with a reach of 0.3 ns for the hold delay cells and 0.1 ns of hold kept through
them (``ECO_EASE_MARGIN_NS=0.3 ECO_EASE_HOLD_NS=0.1`` on the command line). A first start at
0.3 ns without the step for SRAM pins over their slew limit was stopped in detailed routing
once ECO 7e's sign-off showed ``A_DIN[63]``. The run, 06:19 to 07:42:

.. code-block:: text

   status: eco2: routed setup 0.020 ns, TNS 0.0 ns, hold 0.036 ns
   (repair_design: 1 slew violation, no cell changed; repair_timing: 13 endpoints under the margin, 3 resized, 10 pin swaps, +0.075 ns before routing)
   status: eco2: 12 hold delay cells on setup-critical paths shortened, 0 kept for hold
   status: eco2: 0 leaf buffers moved to their sinks
   status: eco2: 0 registers and gates clocked later through 0 buffers
   status: eco2: 1 SRAM data pins on 1 shared or long nets buffered at the pin (1 over their slew limit)
   status: eco2: 0 shift-hold endpoints delayed through 0 cells
   status: eco2: 248 nets changed, every net routed again
   status: eco2: 0 router markers
   status: eco2: repaired setup 0.005 ns, TNS 0.0 ns, hold 0.034 ns

The second round found the steps of the first in place (no leaf buffer, shift line or
write-data pin added twice). Nine of the twelve delay cells went to ``sg13g2_buf_1``, two to
``sg13g2_dlygate4sd1_1`` and one to ``sg13g2_dlygate4sd2_1``, each keeping 0.11 to 0.40 ns of
hold through it. The write-data step
buffered ``A_DIN[63]``, and the flow's extraction after routing shows no SRAM pin over its
slew limit. Its reroute took the worst endpoint from +0.020 to +0.005 ns (``stage2[39]`` of
engine 2, a path with no delay cell): a second round is not better in setup than the first.

Streamed with its views at eight threads, then ``signoff run ... --only
slack,clocks,electrical,routing -j 8`` (a partial run, no sign-off):

.. code-block:: text

   FAIL  electrical   28 of 29 items passed, 209 s
           fail pending/*: nothing fails under the pending row santolina_corr:electrical: remove the row
   PASS  slack        60 of 60 items passed, 210 s
   PASS  clocks       24 of 24 items passed, 292 s
   PASS  routing      5 of 5 items passed, 355 s
   figures: wire_length_um=8.1623e+06 period_ns=7.272 setup_slack_ns=0.004943 hold_slack_ns=0.031897

No pin is over a slew, capacitance or fanout limit any more, so the electrical pending row
is removed; setup passes at +0.005 ns, hold at +0.032 ns, clock pins and routing pass. A full
sign-off of ECO 7e2 (``signoff run ... -D build=<ECO 7e2> -j 8 --record``) was started at
08:13. It ended at 09:41 (drc 5,224 s):

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 512 s
   PASS  slack        60 of 60 items passed, 514 s
   PASS  power        5 of 5 items passed, 692 s
   PASS  clocks       24 of 24 items passed, 842 s
   PASS  routing      5 of 5 items passed, 950 s
   PASS  ir           2 of 2 items passed, 1015 s
   PASS  gatesim      22 of 22 items passed, 1034 s
   PASS  lvs          24 of 24 items passed, 1836 s
   OPEN  drc          3 of 4 items passed, 5224 s
           fail rule/NW.b1: 780 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' ... [open: tool: ...]
   figures: ... power_mw=175.88 period_ns=7.272 setup_slack_ns=0.004943 hold_slack_ns=0.031897 ...
   SIGNOFF OPEN santolina_corr (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Every check passes but drc, which is open only on the NW.b1 ``tool:`` row (780 markers at the
SRAM seams; its stand-in ``make sram-seam`` passes). The own checks on ECO 7e2's database:
``SCAN PASS``, ``GL-MBIST PASS``, and ``CURRENT DENSITY PASS: worst 50.8%`` (the script on
this sign-off's IR and power outputs); four-state and sram-seam are those of ECO 7e
(same synthesized netlist; the seam check does not read the database).

ECO 7g: the present ECO as a first round
----------------------------------------

ECO 7g is the ECO of the present flow (the reach of 0.3 ns and 0.1 ns of hold as defaults,
SRAM pins over their slew limit buffered) as the one round on route 7's routed database, at
seven threads from 07:12. Before routing:

.. code-block:: text

   status: eco: 12 hold delay cells on setup-critical paths shortened, 0 kept for hold
   status: eco: 31 leaf buffers moved to their sinks
   status: eco: 2 registers and gates clocked later through 3 buffers
   status: eco: 385 SRAM data pins on 199 shared or long nets buffered at the pin (21 over their slew limit)
   status: eco: 15 shift-hold endpoints delayed through 105 cells
   status: eco: 3684 nets changed, every net routed again

.. code-block:: text

   status: eco: 82 antenna violations before round 1
   status: eco: 13 antenna violations before round 2
   status: eco: 6 antenna violations before round 3
   status: eco: 0 router markers
   status: eco: repaired setup -0.016 ns, TNS -0.0 ns, hold 0.027 ns

(flow extraction, which sign-off has matched within a few picoseconds in every ECO run here;
ECO 7g was not signed off.) No SRAM pin is over its slew limit; setup misses by 0.016 ns at
``stage2[40]`` of engine 2, launched by that engine's ``phase[1]``, the same class as ECO
7e2's worst endpoint, which has no delay cell and which the sizing does not improve. One
round ended at +0.020 ns (ECO 7e) and at -0.016 ns (ECO 7g) after its reroute; the flow now
runs two rounds, as ECO 7e2 did (its first round was 0e0184c's ECO, without the 0.3 ns reach
and the step for pins over their slew limit), and its second round's database is the final
one. The ``phase[1]`` paths of each engine's loop carry the class; duplicating that register
by consumer group in the RTL is the fix at its cause and has not been made.

Own checks on ECO 7e
--------------------

Run on ECO 7e's database and build (``make ... BUILD=<ECO 7e> OWN_DB=<ECO 7e>/final.odb``):

.. code-block:: text

   four-state (its synthesized netlist, route 7's): FOUR-STATE PASS
   sram-seam:                                       SEAM PASS
   scan-shift:                                      SCAN PASS
   gl-mbist:                                        GL-MBIST PASS (nine SRAMs, four starts)
   current density (scripts/current_density.py on the sign-off's IR and power of ECO 7e):
     Metal1        50.8%    0.5080 mA/um, 0.44 um wide, VSS Metal1 (1110.43, 2207.52)
     Metal5        21.7%    0.4338 mA/um, 2.4 um wide, VDD Metal5 (562.225, 376.32)
     TopVia1       16.8%    0.2352 mA per cut, 12 cuts over 2 segments, VSS Metal5 (2327.55, 967.32)
     supply pads 24.7 to 38.3 mA
     CURRENT DENSITY PASS: worst 50.8%

Scan-shift first failed because the scratch build lacked the chain list
(``SCAN FAIL: .../scan_chains.txt is missing``); it passed with route 7's list copied in.
The current-density figures come from the script run on the full sign-off's own IR and power
outputs of the same database rather than from ``make current-density``, which runs the same
two sign-off checks again.

The tree stage's leaf buffers
-----------------------------

The tree stage now places the leaf buffer of an inner tree net at its sinks' mean place
(7c8766a). Run from route 7's placed database at one thread (``make ... cts.odb``, 03:46 to
03:57), the tree stage left no leaf buffer more than 50 um from its sinks' mean place (38
buffers, farthest 12.3 um); route 7's tree had 31 such, the farthest at 490.3 um, which the
ECO moves. The tree's figures otherwise stayed as in route 7: after the tree setup -0.716 ns
and TNS -58.8 ns, after useful skew -0.080 ns, func repaired -0.083 ns, shift hold +0.050
ns; func hold after repair -0.187 ns (route 7: -0.154), taken up by the later stages. This
tree was not routed.

What was not done
-----------------

- No ``make signoff`` from a clean checkout ran the present flow; ECO 7d to 7g all start from
  route 7's routed database, which the flow of 494b03a made.
- ECO 7d was stopped unfinished; ECO 7f was stopped after its router's first iteration.
- The tree stage's run above was not taken through global and detailed routing.
- Keeping the wires of unchanged nets in the ECO (ECO 7f) was not pursued past the two
  starts above; the reroute of every net stays, with its effect on single paths.
- ``make current-density`` was not run on ECO 7e; the same script was run on the full
  sign-off's IR and power outputs of that database.
- ``.ci/run`` passed on a clean clone of 2767c29 with an empty HOME (23 min 52 s); later commits change records only.
