Route 4: closure of route 3's failures
======================================

Route 4 is the flow of 2c41005 and later on the RTL of 0ed644e, built by ``make`` in
``build/santolina_corr`` with eight threads to global route and ten from detailed route on.
Each class of route 3's sign-off failures was fixed at its cause, and all fixes went into
this one run. Its sign-off is recorded at the end.

Parasitics
----------

The flow had timed route 3 with the platform's RC values, a tenth of sign-off's via
resistance, no capacitance scale at the slow corner and, after routing, no parasitics at
all. The calibration and its correlation table are in runs/parasitics.rst. With it the
placement of the same netlist read -0.345 ns instead of -0.14 ns, and the post-route flow
timing is sign-off's own extraction.

Setup
-----

The worst class of route 3 (-2.04 ns) ran from the restore state through five decodes, each
a wide enable net behind gain buffers. The RTL now keeps a one-hot copy of the restore
state, so each datapath enable is one flop and one gate from its loads. The class is gone
from every report of route 4.

After the clock tree the worst class was the clock gates' enables (-1.76 ns before repair).
The report gave the cause::

   3.997    3.997   clock network delay (propagated)       launch flop
   1.929    9.201   clock network delay (propagated)       g_target[2] gate, CLK
  -0.880   slack (VIOLATED)

A gate is clocked ahead of its subtree, and the tree builder had hung the target gates'
24-flop subtrees off the trunk without balancing them, 1.1 ns before the ungated flops.
Gates with more than 48 flops are now cloned by place before the tree, buffers ahead of
each gate bring its group's mean arrival to the ungated flops' mean plus a useful skew
(0.6 ns for stage 1, 0.7 ns for the restore targets, 0.3 ns for the snapshot entries), and
the chains run through one clock root at a time. A first try gave the entries 0.9 ns and
found 20,257 hold violations, because the entries load stage 4 straight from its flops.

.. list-table::
   :header-rows: 1

   * - step of route 4
     - setup WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - placement, calibrated RC
     - -0.345
     - -2.75
     - ideal clocks
   * - tree, before repair, no clones or balancing
     - -1.762
     - -104.1
     - -1.442
   * - tree, before repair, clones, balancing and skew
     - -0.703
     - -60.8
     - -1.800
   * - tree, repaired
     - -0.423
     - -12.1
     - -0.258 (shift 0.069)
   * - global route, before repair
     - -4.842
     - -1,591.2
     - -0.322
   * - global route, repaired
     - -0.470
     - -1.5
     - 0.032

Global routing itself read -4.84 ns before its repair: nets between the central register
and FIFO blocks and the engines detour around the SRAM strips, which the placement estimate
cannot see (one ``sg13g2_nor2b_1`` drove 0.70 pF with 8.9 ns of slew). ``repair_design`` at
global route buffered them.

What the clock-tree repair left is the parity check of stage 4 into the dump unit's status
and restore flags (-0.44 ns, about 30 flops an engine) and the code memory's read data into
stage 4 (-0.41 ns). The timing ECO on the routed database sizes cells first and then clocks
each register or gate that still fails later by buffers ahead of its clock pin, as far as
the paths that it launches allow, before its hold repair. On the clock-tree database that
step took setup from -0.42 ns to 0.00 ns with 135 buffers at 58 registers and gates.

Cells by kind
-------------

Placement of route 3 inserted 14,624 buffers, about half by gain buffering and half by
``repair_design``'s slew, load and wire repair. The cells grew from 51.7% of the core at the
floorplan to 66% after global-route repair, mostly through the scan flops, which take
0.22 mm2 more than the plain flops that synthesis counts, the fill-free repairs and the
tree. Kinds are read from the master and from the name that each repair step gives.

.. list-table::
   :header-rows: 1

   * - kind (cells, um2)
     - route 3, placed
     - route 3, global route
     - route 4, placed
     - route 4, global route
   * - logic, scan flops among them
     - 67,398; 1,442,399
     - 67,398; 1,443,361
     - 67,644; 1,449,978
     - 67,644; 1,452,139
   * - repair buffers
     - 7,375; 67,659
     - 7,834; 77,640
     - 7,960; 78,440
     - 8,821; 97,194
   * - gain buffers
     - 7,249; 88,612
     - 7,242; 89,158
     - 7,080; 88,873
     - 7,062; 90,999
   * - hold buffers
     - 0
     - 4,533; 74,011
     - 0
     - 2,735; 44,710
   * - clock buffers
     - 0
     - 4,092; 98,413
     - 0
     - 4,794; 122,599
   * - ties
     - 1,193; 8,658
     - 1,193; 8,658
     - 1,193; 8,658
     - 1,193; 8,658

Gain buffering stays. Placement without it read -0.55 ns and -106.9 ns of TNS against
-0.34 ns and -2.75 ns with it, at 61% against 62% of the core. Nets over 300 loads stay out
of the gain pass, as in route 3.

Hold buffers by the pin that they delay:

.. list-table::
   :header-rows: 1

   * - pin
     - route 3, global route
     - route 4, global route
   * - scan data (``SCD``)
     - 2,663
     - 64
   * - register data (``D``)
     - 859
     - 532
   * - logic ahead of a register
     - 1,695
     - 2,282
   * - SRAM and clock-gate pins
     - 17
     - 16

In route 3, 2,216 of the scan-path hold buffers sat where a chain went from one clock root
to another, and 9 inside one root. The logic class grew with the useful skew of stage 1 and
the targets.

Electrical, clocks, routing
---------------------------

- The SDC sets 0.064 pF on the SRAMs' ``A_DOUT`` pins, and placement moves each read-data
  register to its pin before the chains are stitched.
- The board load is 5 pF, inside the output pads' delay tables (1 to 10 pF), and the pad
  pins are held to those tables under ``[[timing.macro_pin]]``.
- A clock net whose driver has more than 8 loads after the tree gets one more level, split
  by place.
- Signal ports are drawn on the bond pads' Metal5 square, which the pad's layout carries,
  instead of TopMetal2.

Power grid and fill
-------------------

The grid changes and their figures on route 3's layout are in doc/plan.rst, Power grid.
The GDS fill is new: front-end fill cells with GatPoly end caps of 0.4 um, and an own
Metal1 to Metal5 fill cut to the free space between routes. On route 3's sealed layout,
run by hand through the kit's filler and density decks, the old fill gave 13,439 GFil.j,
Metal2 at 32.2% of the die and 37 windows under their minimum, and the new fill none
(Metal2 41.9%, worst window 35.2%).

Sign-off
--------

The timing ECO did not route through. It first stopped on DRT-1010: the router writes
non-orthogonal jogs to the off-grid pins of the SRAMs and pad cells and cannot read them
back. With those nets rerouted as well, its first detailed-route pass left 1,636,631
markers (514,452 shorts on Metal3), and the run was stopped. Route 4 was therefore signed
off on the routed database with::

   signoff run signoff/santolina_corr.toml -j 10 --record

which took 75 minutes and ended::

   SIGNOFF FAIL santolina_corr (not signed off): 25 passed; failed: drc; open: slack,
   clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The flow's own post-route timing read -0.489 ns, as sign-off did.

.. list-table::
   :header-rows: 1

   * - check
     - route 3
     - route 4
   * - setup, slow corner, func and bist
     - -2.04 ns, 955 endpoints
     - -0.489 ns, 25 endpoints (error-injection decode into stage 1, 16 of them)
   * - hold
     - -0.38 ns (func), -3.12 ns (shift)
     - -0.017 ns at one SRAM BIST pin (func, fast); -3.16 ns at 14 port endpoints in shift,
       because the tree stage repaired shift hold with ideal clocks (fixed in 2c63598)
   * - electrical
     - pad slew, A_DOUT 115 fF, fe_clk fanout 16
     - 33 SRAM A_DIN slews (up to 4.4 ns); capacitance and fanout pass
   * - clocks
     - one pin at 182.7 ps
     - three pins at 281.6 ps, sinks on an inner tree net
   * - routing
     - 30 ports on TopMetal2
     - pass
   * - drc
     - GFil.j, Metal2 density, 37 windows, NW.b1
     - 2 TM2.b at pad straps; NW.b1 (tool row)
   * - static drop, power
     - 0.95%, 165.4 mW
     - 0.67% VDD, 0.72% VSS, 174.4 mW
   * - current density at 1.25 times peak (own check)
     - 110.9%
     - 68.0% (Metal1)
   * - mutants
     - 25 of 30
     - 27 of 30 (25 by the design's own bench)

scan-shift, gl-mbist, four-state and sram-seam pass on route 4. The views agree with
sign-off: the slow Liberty model reads -0.489 ns of setup, the fast one -0.017 ns of hold.
