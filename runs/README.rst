Runs
====

One row a run that decided something. Stage is the last stage reached. Timing is at the slow
corner in ``func`` unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - placement 1 to 7
     - before 630904e
     - placement
     - -17.29 to -0.26
     - 
     - not repaired
     - not run
     - not run
     - see placement.rst
   * - placement 8
     - 630904e
     - placement
     - -0.16
     - -0.23
     - -0.38 (ideal clocks)
     - not run
     - not run
     - 67,379 cells, 1.22 mm2, 63%
   * - placement 9 (CI on a clean checkout, 12.6 minutes in all)
     - 68737ea
     - placement
     - -0.03
     - -0.06
     - -0.36 (ideal clocks)
     - not run
     - not run
     - 67,388 cells, 1.22 mm2, 63%
   * - route 1 (routing.rst)
     - 092b44a
     - detailed route, stopped after two passes
     - -0.30 (global route)
     - -4.3
     - -0.051
     - 0 (global route)
     - 101,285 router markers; 774 NW.b1 and 3,866 M2.b at back-to-back SRAMs in the kit's DRC of the global-route GDS
     - 2.69 mm2 of cells, 68%
   * - route 2 (routing.rst)
     - 7a434f3, synthesis from before a9b5624
     - routed, sealed and filled GDS; full sign-off run
     - -1.98 (sign-off, slow)
     - -398.3
     - -0.074 (fast)
     - 0 (global route)
     - 0 router markers; 43 antenna nets; 2,328 NW.b1 in the kit's DRC
     - 2.64 mm2 with SRAMs after global-route repair, 66%
   * - route 3 (signoff.rst)
     - 57ab3a2
     - routed, sealed and filled GDS; full sign-off run
     - -2.04 (sign-off, slow)
     - -426.3
     - -0.38 (func, slow); -3.12 (shift)
     - 0 (global route)
     - 0 router markers, no antenna violation, LVS clean; DRC 780 NW.b1, 13,439 GFil.j, Metal2 density
     - 2.63 mm2 with SRAMs after global-route repair, 66%
   * - route 4 (closure.rst)
     - 2c41005, RTL 0ed644e
     - routed, sealed and filled GDS; full sign-off run; ECO stopped in detailed route
     - -0.489 (sign-off, slow)
     - -2.7
     - -0.017 (func, fast); -3.16 (shift)
     - 0 (global route)
     - 0 router markers, LVS clean; DRC 2 TM2.b, 780 NW.b1
     - 1.82 mm2 of cells, 62% after placement
   * - route 4 with the ECO (eco4.rst)
     - f04fbb8 on route 4's database
     - ECO with every net routed again
     - -2.169 (flow's sign-off extraction, slow)
     - -1870.6
     - 0.020 (func, fast)
     - 
     - 0 router markers; not streamed or signed off
     - 4,796 clock cells, 2,796 hold buffers
   * - route 5 (eco4.rst)
     - f04fbb8
     - global route (detailed route stopped unfinished)
     - -0.083 after the tree; -2.074 at global route, repaired (flow)
     - -1.2; -5.95
     - -0.154 after the tree; -0.315 at global route (func, fast); 0.050 (shift)
     - 0 congested regions
     - not run
     - 4,951 clock cells, 2,954 hold buffers
   * - global-route experiments (route6.rst)
     - 6da62b9, from route 5's tree
     - global route, Metal2 and Metal3 at 0.45 and 0.3
     - -0.449 (flow, repaired)
     - -2.0
     - 0.029 (func, fast)
     - 0 congested regions
     - not run
     - 
   * - route 4 with the fixed ECO (route6.rst)
     - 6da62b9 on route 4's database
     - ECO with every net routed again
     - -0.144 (flow's sign-off extraction, slow)
     - -0.15
     - 0.029 (func, fast)
     - 
     - 0 router markers; not streamed or signed off
     - 4,796 clock cells, 2,795 hold buffers
   * - route 6, release 1.0 (route6.rst; ``make signoff`` from a clean checkout)
     - 6da62b9
     - routed, sealed and filled GDS; full sign-off run and own checks
     - -0.202 (sign-off, slow)
     - -1.57
     - -0.015 (func, fast); -0.132 (shift)
     - 0 congested regions
     - 0 router markers, LVS clean; DRC 780 NW.b1 only
     - 1.82 mm2 of cells, 67% with SRAMs
   * - route 7 (route6.rst, route7.rst)
     - 494b03a, from route 6's grid database
     - routed; timing-only sign-off (slack, clocks, electrical)
     - -0.157 (sign-off, slow)
     - -1.59
     - no func miss; -0.114 (shift, fast)
     - 0 congested regions
     - 0 router markers; 45 A_DIN slews up to 0.926 ns; one clock pin at 168.34 ps
     - 287 wall buffers back to sg13g2_buf_4
   * - ECO 7 (route7.rst)
     - ad1cba5 and the new-net estimate, on route 7's routed database
     - ECO with every net routed again (database lost; DEF read back)
     - -0.057 (flow and sign-off, slow)
     - -0.38
     - 0.038 (func, fast); shift passes
     - 
     - 0 router markers; 29 A_DIN slews up to 0.803 ns; one clock pin at 186.92 ps
     - 
   * - ECO 7b (route7.rst)
     - ECO 7 and the leaf-buffer move, on route 7's routed database
     - ECO, streamed, full sign-off run (``--record``)
     - -0.115 (sign-off, slow)
     - -0.35
     - 0.037 (func, fast); every mode passes
     - 
     - routing: 18,575 Min_Area (patches lost by the ECO's write order), 11 Metal2 spacing; LVS clean; DRC see route7.rst
     - clock pins pass; 29 A_DIN slews up to 0.787 ns
   * - ECO 7c (route7.rst)
     - 7c8766a's ECO on route 7's routed database
     - ECO, streamed; sign-off of slack, clocks, electrical and routing only
     - -0.0075 (sign-off, slow), 1 endpoint
     - -0.0075
     - 0.032 (func, fast); every mode passes
     - 
     - 0 router markers; routing check passes; drc not run
     - 28 A_DIN slews up to 0.792 ns
   * - ECO 7d (eco7e.rst)
     - f64be61's ECO on route 7's routed database
     - stopped in detailed routing (ECO 7e is the same run with two more steps)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ECO 7e (eco7e.rst)
     - 0e0184c's ECO on route 7's routed database
     - ECO, streamed, full sign-off run (``--record``)
     - +0.020 (sign-off, slow); every endpoint passes
     - 0
     - 0.036 (func, fast); every mode passes
     - 
     - 0 router markers; routing, LVS pass; DRC: NW.b1 780 (``tool:`` row) only
     - clock pins pass; 1 A_DIN slew at 0.712 ns
   * - ECO 7f (eco7e.rst)
     - ECO 7e keeping the wires of unchanged nets
     - stopped: DRT-1010 at SRAM pin jogs; with SRAM and pad nets rerouted, 1,664,584 violations after the first iteration
     - 
     - 
     - 
     - 
     - 
     - 
   * - ECO 7e2 (eco7e.rst)
     - 2767c29's second ECO round on ECO 7e's database
     - second ECO round, streamed, full sign-off run (``--record``)
     - +0.005 (sign-off, slow); every endpoint passes
     - 0
     - 0.032 (func, fast); every mode passes
     - 
     - 0 router markers; routing, LVS pass; DRC: NW.b1 780 (``tool:`` row) only; SIGNOFF OPEN, 28 passed
     - clock pins pass; no pin over a slew, capacitance or fanout limit
   * - ECO 7g (eco7e.rst)
     - 2767c29's ECO as one round on route 7's routed database
     - ECO (not streamed, not signed off)
     - -0.016 (flow's extraction, slow)
     - -0.0
     - 0.027 (flow's extraction, func, fast)
     - 
     - 0 router markers
     - no SRAM pin over its slew limit in the flow's extraction
   * - route 8 (route8.rst), the release run
     - 55b42b6, ``make signoff THREADS=12`` from a clean checkout
     - the ECO in two rounds, streamed with its views; full sign-off (``--record``), own checks
     - -0.001 (sign-off, slow); 1 of 32,280 endpoints misses
     - -0.001
     - +0.044 (shift, fast); every mode passes
     - 0 congested regions at global route
     - 0 router markers; routing passes; LVS clean (24 of 24); DRC: NW.b1 780 (``tool:`` row) only; SIGNOFF FAIL, 25 passed
     - clock pins pass; 1 SRAM A_WEN slew at 0.6003 ns
   * - ECO 8a (eco8.rst)
     - d013db7's third ECO round on route 8's second round, at ten threads
     - third ECO round (every net routed again), streamed with its views; its sign-off ended by the kernel for memory after 18 minutes
     - +0.056 (flow's extraction, slow)
     - 0
     - +0.042 (flow's extraction, func, fast)
     - 
     - 0 router markers
     - every sign-off check that finished passed, slack and electrical only on route 8's stale pending rows
   * - ECO 8b (eco8.rst)
     - 7aa519a's third ECO round on route 8's second round, at four threads
     - third ECO round, changed nets only: DRT-1010 on unchanged nets after the extraction in the same session; fell back to every net, stopped by hand
     - 
     - 
     - 
     - 
     - 
     - 
   * - ECO 8c (eco8.rst), sign-off OPEN
     - c49cbd2's third ECO round on route 8's second round, at four threads; sign-off in the working tree at f636e77
     - third ECO round (81 changed nets routed, every other net keeps its wires), streamed with its views; full sign-off (``--record``), own checks
     - +0.009848 (sign-off, slow); every endpoint passes
     - 0
     - +0.043543 (shift, fast); every mode passes
     - 
     - 0 router markers; routing, LVS pass; DRC: NW.b1 780 (``tool:`` row) only; SIGNOFF OPEN, 28 passed
     - clock pins pass; no pin over a slew, capacitance or fanout limit
   * - ECO 9 check (eco9.rst)
     - 2a6d681's third ECO round on the trial's second round (route 8's routed database), at four threads
     - third ECO round with the timing repairs judged on global routes (99 changed nets routed); not streamed or signed off
     - +0.101 (flow's extraction, slow; the trial on placement estimates: -0.002)
     - 0
     - +0.023 (flow's extraction, func, fast)
     - 
     - 0 router markers
     - 
   * - route 9 (eco9.rst), sign-off OPEN
     - 2a6d681, ``make signoff THREADS=11 -o build/santolina_corr/routed.odb`` in a clean clone on route 8's build folder up to its routed database
     - three ECO rounds (984, 82 and 137 changed nets routed), streamed with its views; full sign-off (``--record``), own checks
     - +0.060118 (sign-off, slow); every endpoint passes
     - 0
     - +0.040545 (shift, fast); every mode passes
     - 
     - 0 router markers; routing, LVS pass; DRC: NW.b1 780 (``tool:`` row) only; SIGNOFF OPEN, 28 passed
     - clock pins pass; no pin over a slew, capacitance or fanout limit
   * - seam run A (route10.rst)
     - 66d925b's flow (2 um seam) from route 8's synthesized netlist, at 12 threads, outside the build folder
     - global route, repaired
     - -0.068 (placement, func: -0.342)
     - -0.4
     - +0.047
     - 0 congested regions
     - not run
     - cells after placement: repair buffers 8,112, gain buffers 7,054
   * - seam run B (route10.rst)
     - run A's placement; tree and route stages with the hold repair's 0.3 ns setup margin and a buffer every 100 um to far leaf buffers, at 4 threads; not committed
     - global route, repaired
     - -0.083 (tree stage: -0.105)
     - -0.4
     - +0.039
     - 0 congested regions
     - not run
     - 49 buffers on the way to 40 leaf buffers
   * - seam run C (route10.rst)
     - run A's placement; the hold repair's 0.3 ns setup margin only, at 3 threads; not committed
     - global route, repaired
     - -0.582 (tree stage: -0.105)
     - -1.8
     - +0.049
     - 0 congested regions
     - not run
     - 
   * - route 10 (route10.rst), release run
     - 58a6f92, ``make signoff THREADS=12`` from a clean checkout, nothing else on the machine
     - three ECO rounds (881, 71 and 143 changed nets routed), GDS and views in 3 h 11 min; full sign-off (``--record``, lock compared) in 1 h 49 min
     - -0.048864 (sign-off, slow; one endpoint)
     - -0.049
     - +0.05015 (sign-off)
     - 0 congested regions at global route
     - 0 router markers; routing, LVS pass; DRC passes, no marker; SIGNOFF FAIL, 28 passed, failed: slack
     - 1,824,098 um2 of cells (sign-off)
   * - ECO 10 check (route10.rst)
     - 396c26f's third ECO round on route 10's second round, at eight threads
     - third ECO round with trunk hold chains taken out and hold repaired first at a 0.3 ns setup margin (147 changed nets routed); not streamed or signed off
     - +0.044 (flow's extraction, slow; route 10's round: -0.049)
     - 0
     - +0.050 (flow's extraction)
     - 
     - 0 router markers
     - 
   * - route 11 (route11.rst), release run of release 1.1
     - edaff3b, ``make signoff THREADS=12`` from a clean checkout, no other heavy job on the machine
     - three ECO rounds (884, 192 and 151 changed nets routed), GDS and views in 3 h 01.5 min; full sign-off (``--record``, lock compared) in 1 h 56 min; own checks; then ``--release``
     - +0.075991 (sign-off, slow); every endpoint passes
     - 0
     - +0.050763 (shift, fast); every mode passes
     - 0 congested regions at global route
     - 0 router markers; routing, LVS pass; DRC passes, no marker; SIGNOFF PASS, 29 passed; ``--release``: SIGNOFF PASS santolina_corr: 30 passed
     - 1,824,125 um2 of cells (sign-off); clock pins pass; no pin over a slew, capacitance or fanout limit
   * - route 12 (route12.rst), the mended MBIST status path and TAP
     - 84732fb, ``make gds views routed-image THREADS=12`` from a clean checkout; sign-off and own checks on its final database
     - three ECO rounds (868, 40 and 61 changed nets routed), GDS and views in 2 h 28 min; full sign-off (``--record``, lock compared) in 1 h 04 min; own checks pass; then ``--release`` from 0b72448
     - +0.103364 (sign-off, slow); every endpoint passes
     - 0
     - +0.03795 (shift, fast); every mode passes
     - 0 congested regions at global route
     - 0 router markers; routing, LVS pass; DRC passes, no marker; SIGNOFF PASS, 29 passed; ``--release``: SIGNOFF PASS santolina_corr: 30 passed
     - 1,826,526 um2 of cells (sign-off); clock pins pass; no pin over a slew, capacitance or fanout limit
   * - route 13 (route13.rst), release run of release 1.2
     - ee2ba2d (route 12's design), ``make signoff THREADS=12`` from a clean checkout
     - every stage as route 12's, final DEF byte for byte the same; GDS and views in 2 h 03 min; full sign-off (``--record``, lock compared) in 68 min; own checks; then ``--release``
     - +0.103364 (sign-off, slow); every endpoint passes
     - 0
     - +0.03795 (shift, fast); every mode passes
     - 0 congested regions at global route
     - 0 router markers; routing, LVS pass; DRC passes, no marker; SIGNOFF PASS, 29 passed; ``--release``: SIGNOFF PASS santolina_corr: 30 passed
     - 1,826,526 um2 of cells (sign-off)
   * - route 14 (route14.rst), antenna diodes at the SRAM and pad-cell pins
     - 891efaa's flow, ``make diodes`` then ``make gds views routed-image THREADS=12`` from an empty build folder; sign-off and own checks on its final database
     - 3,157 pin diodes; three ECO rounds (953, 68 and 89 changed nets routed), GDS and views in 2 h 56 min from the floorplan; full sign-off (``--record``, lock compared) in 1 h 37 min; own checks pass, ``make antenna-strict`` with no marker; ``--release`` not run
     - +0.009576 (sign-off, slow); every endpoint passes
     - 0
     - +0.028347 (shift, fast); every mode passes
     - 0 congested regions at global route
     - 0 router markers; routing, LVS pass; DRC passes, no marker; SIGNOFF PASS, 29 passed
     - 1,845,414 um2 of cells (sign-off); clock pins pass; no pin over a slew, capacitance or fanout limit
