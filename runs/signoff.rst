Sign-off of route 3
===================

Route 3 is the first full ``signoff run`` on a routed, sealed and filled GDS. The layout was
built by ``make`` with the stage scripts of dcd24fd (seven threads, build folder
``build/fixed``, the frozen RTL with the synthesis fix of a9b5624). Its repairs still used
port budgets counted from the registers' mean clock arrival, which 0a873ee replaced with
pin timing before sign-off read the constraints. It was signed off with::

   signoff run signoff/santolina_corr.toml -D build=build/fixed -j 8 --record

in every mode (``func``, ``shift``, ``bist``) at the slow, typical and fast corners, with the
bench's ``test=workload`` as the power run. The figures are in runs/signoff.csv. Route 2,
the same flow on the netlist from before the synthesis fix, ran the same checks first and
differed as noted below.

.. image:: routed.png
   :width: 400

The run took about 80 minutes, most of it in the DRC's extra rules. Its last line::

   SIGNOFF FAIL santolina_corr (not signed off): 23 passed; failed: routing, drc, slack,
   clocks, electrical; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every failing item is in signoff/pending with its figure.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, design, size, placement, structure, grid, macros, crossings, equiv, rtl,
       corners, parasitics, constrained, exceptions, sdc, bench, coverage, gatesim, power,
       ir, lvs
     - pass
     - rtl 7 of 7 (route 2 failed it before the synthesis fix); sdc 34 of 34 with the port
       budgets at the pin (route 2 failed 6 items with them at the mean arrival)
   * - antenna
     - pass
     - the route stage's antenna loop took 32 violations to 0 (route 2: 43)
   * - slack
     - fail
     - setup -2.04 ns, 955 endpoints; hold -0.38 ns in func and bist, -3.12 ns in shift
   * - electrical
     - fail
     - pad slew 2.73 ns, SRAM A_DOUT 115 fF, the fe_clk root at fanout 16
   * - clocks
     - fail
     - one clock pin at 182.7 ps at the typical corner (limit 150)
   * - routing
     - fail
     - 30 port terminals on the bond pads' TopMetal2
   * - drc
     - fail
     - 3 of 10 items: 780 NW.b1 at the two SRAM seams; 13,439 GFil.j in the front-end fill;
       Metal2 global density 32.2% (35% needed) and 37 local windows under their minimum on
       Metal2 to Metal5; 615 Pad.fR that sign-off notes and does not count
   * - mutants
     - open
     - 25 of 30 (26 needed)

Timing
------

The worst setup path runs through the dump unit's restore control, where gain buffers of
fanout 8 drive 180 to 240 fF each::

     1  131.0944    0.8523    0.7466    5.0344 ^ _51902_/Y (sg13g2_nor2_2)
     8  224.0971    0.3720    0.7183    5.7527 ^ gain3578/X (sg13g2_buf_4)
     2  223.8464    1.1487    1.1413    6.8940 v _51903_/Y (sg13g2_inv_1)
     8  178.5978    0.2559    0.6745    7.5686 v gain3348/X (sg13g2_buf_4)
     1  180.8218    1.1687    1.0260    8.5945 ^ _52978_/Y (sg13g2_nor2_2)
     8  243.3626    0.4040    0.8468    9.4414 ^ gain2743/X (sg13g2_buf_4)
                                       -2.0434   slack (VIOLATED)

Two causes add up. Sign-off extracts with the kit's nominal rules scaled by 1.12 at the slow
corner and 20 ohm on each via cut, while the flow's estimates are far lower: on route 2 the
flow's own extraction read +0.77 ns where sign-off read -1.98 ns. And gain buffering still
groups loads by required time rather than by place on nets under 300 loads. The next run
calibrates the flow's layer and via resistance and capacitance to sign-off's and leaves
more nets to ``repair_design``.

Hold fails at the ports. The layout was repaired against port budgets counted from the
registers' mean clock arrival (3.5 to 3.8 ns after the pin edge), and sign-off counts from
the pin. The constraints now do the same, so the next run repairs ``scan_en``, the chain
inputs and ``jtag_tms`` against the pin.

Power and drop
--------------

The workload draws 165.4 mW (131 mW internal, 34.6 mW switching, 47.0 mW in the clock
network, 17.6 mW in the SRAMs), and the static drop is 0.95% (11.5 mV) against 1.6%, fed at
the six VDD and six VSS pads. The plan's estimate of about 100 mW at peak was low by two
thirds, so the pads carry more current than the plan's grid sizing assumed. The project's current-density check on the same IR
analysis fails (``make current-density``, 1.25 times peak, 70% of the LEF's DC limit)::

   Metal1       110.9%    1.1087 mA/um, 0.26 um wide, VDD Metal1 (383.055, 1357.02)  over
   Metal3       157.2%    3.1437 mA/um, 1 um wide, VDD Metal3 (365.5, 2395)  over
   Metal4       138.1%    2.7625 mA/um, 1 um wide, VDD Metal4 (365.5, 2416.1)  over
   Metal5       157.2%    3.1437 mA/um, 1 um wide, VDD Metal5 (365.5, 2415)  over
   TopMetal2     88.3%   14.1333 mA/um, 3 um wide, VSS TopMetal2 (135, 1438)  over
   CURRENT DENSITY FAIL: over 70% on Metal1, Metal3, Metal4, Metal5, TopMetal2

The Metal1 segment is a cell rail near the west core edge. The Metal3 to Metal5 shapes lie
inside the north-west VDD pad cell, and the TopMetal2 one where the west VSS pad meets its
bond pad. The vias stay under 18%.

Own checks on the final netlist
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift`` on final.odb
     - SCAN PASS, six chains of 2,552 and 2,553 flops, 43,414 shift cycles
   * - ``make gl-mbist`` on final.odb
     - GL-MBIST PASS from three random starts and all ones, nine SRAMs without a fail
   * - ``scripts/four_state/run.sh`` on the final netlist
     - FOUR-STATE PASS, 1,606 core cycles
   * - ``make current-density`` on sign-off's IR analysis
     - fails, as above

DRC
---

Sign-off counts 780 NW.b1 markers; its wells deck's own report holds 2,328, in the two seams where SRAMs sit top edge to top
edge, in 1.66 um strips reaching 73 um into both macros. The 1 um seam did not clear them
(774 with the macros abutting in route 1). Sign-off reads the kit's SRAM as a black box and
keeps only these array NWell strips, without the taps that tie them to ``VDDARRAY!``, so
each strip is a floating net. The kit's deck on two full SRAM layouts back to back
(``make sram-seam``) finds nothing at the 1 um seam and 260 NW.b markers at 0.6 um, so the
markers are listed as a sign-off limitation. The density deck finds Metal2 at 32.2% over the
die against a minimum of 35%, and 37 windows of 800 um under their local minimum on Metal2
to Metal5 (Metal2 down to 23.4% against 25%). The kit's metal filler, run as it is, leaves
that much room. The extra rules find 13,439 GFil.j markers: the project's front-end fill draws GatPoly
tiles that end on their Activ tiles without the 0.18 um end cap. The front-end deck finds
nothing else.

Views
-----

``make views`` wrote the netlist, abstract LEF, SPEF, SDC, a Liberty model for each corner
(each in a session of its own) and the pinout with the bonding list (48 pads) of route 3.
The models report the flow's own extraction, setup -1.37 ns and hold -0.39 ns at the slow
corner, so they are as optimistic as the flow (sign-off: -2.04 ns). Supply pads keep
instance names from the pad ring (``u_pad_east_iovss`` sits on the south side), which the
pinout lists by side and order.

Not run
-------

- The timing ECO, since the misses are too many for it and the flow's parasitics have to
  be calibrated first.
