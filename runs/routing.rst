Clock tree, routing and GDS
===========================

The back end runs from the placed database to a sealed and filled GDS with
``make route gds views``, each stage in its own OpenROAD session that writes a database:
``cts.tcl`` and ``cts_shift.tcl`` (clock tree and repair, ``cts.odb``), ``grt.tcl`` (global
route, repair, antennas and fill cells, ``grt.odb``), ``route.tcl`` (detailed route and
antenna repair on the routed wires, ``routed.odb``), then KLayout streams the DEF with the
cells', SRAMs' and pads' layouts, adds the kit's seal ring, the front-end fill of
``fill.py`` and the kit's metal fill into the top cell (``final.gds``). ``eco.tcl`` is a
timing repair on the routed database that reroutes only the nets it touched. It is written
but has not yet run through (see below), so ``final.odb`` is a copy of ``routed.odb``.

Route 2
-------

Route 2 is the first run that reached a routed, sealed and filled GDS. It started from the
synthesis of the frozen RTL before the synthesis fix of a9b5624 (the SPI select
synchronizer's flops), at eight threads, and ran the scripts of 7a434f3 with two
exceptions: the SRAM seam, placement, tree and global-route changes below were in place,
while the antenna loop after detailed routing was not. Timing is at the slow corner in
``func`` with the flow's own parasitics, unless a row says otherwise.

Placement
~~~~~~~~~

Route 1 had not converged in detailed routing (101,285 markers after two passes). Its
global route carried 13.1 m of wire, about 180 um a net, and the congestion was spread over
the whole core rather than held in the middle channel. The placed design showed why:
``repair_design -buffer_gain`` groups a net's loads by required time and not by place, so
the leaf nets of the reset and scan-enable trees (15,000 loads each) ran across the die.
Nets of more than 300 loads are now kept out of the gain pass and buffered by
``repair_design`` along the placed Steiner tree.

.. list-table::
   :header-rows: 1

   * - placement
     - HPWL (m)
     - global-route wire (m)
     - overflow, Metal2 to Metal5 at 0.35, 0.25, 0.05, 0.05
     - WNS (ns)
   * - gain buffering on every net
     - 8.80
     - 13.7
     - 335 after 30 iterations
     - -0.00
   * - nets over 300 loads left to repair_design
     - 6.25
     - 9.2
     - 0
     - 0.00
   * - no gain buffering
     - 5.12
     - not run
     - not run
     - -0.37

The middle row is the flow's. With it the kit's own adjustments (0.65, 0.5, 0.15, 0.15)
left 218 overflows before the tree, most of them on Metal5 over the SRAM strips, so the
flow uses 0.55, 0.4, 0.1 and 0.05.

Clock tree
~~~~~~~~~~

``repair_timing`` after the tree had strung 14 ``sg13g2_buf_1`` one after another on a
clock-gate enable path (1.4 ns). The tree stage now removes such rebuffer chains (65 cells)
and repairs again without buffering, which took the stage from -0.497 ns to -0.439 ns. The
same removal inside incremental global routing crashed in ``GlobalRouter::removeNet``, so
the global-route repair neither removes nor adds buffers in ``repair_timing``.

Global and detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing converged with no overflow in its first pass, at 9.9 m of wire::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          344670        202503           58.75%             0 /  0 /  0
   Metal3          640154        360582           56.33%             0 /  0 /  0
   Metal4          748385        227745           30.43%             0 /  0 /  0
   Metal5         1026689        277848           27.06%             0 /  0 /  0
   Total          2759898       1068678           38.72%             0 /  0 /  0

Detailed routing at eight threads took 26 minutes and ended clean::

   [INFO DRT-0199]   Number of violations = 34998.
   [INFO DRT-0199]   Number of violations = 10054.
   [INFO DRT-0199]   Number of violations = 10108.
   [INFO DRT-0199]   Number of violations = 184.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

Antenna checking after the router found 43 nets over the ratio (up to 206.8 against
200). The route stage now repairs antennas on the routed wires with the fill taken out, in
up to three rounds, and places the fill again afterwards. Route 2 ran without that loop.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - placement
     - 0.00
     - 0.00
     - not repaired
   * - clock tree, before repair
     - -1.64
     - -34.6
     - -1.34
   * - clock tree, repaired
     - -0.44
     - -3.0
     - +0.045
   * - global route, before repair
     - -1.65
     - -102.5
     - -0.64
   * - global route, repaired
     - -0.27
     - -2.7
     - -0.100
   * - routed, the flow's own extraction
     - +0.77
     - 0.0
     - -0.66 (SRAM inputs at the slow corner)
   * - routed, sign-off
     - -1.98
     - -398.3
     - -0.074 at the fast corner

The flow and sign-off disagree by 2.7 ns on the routed database. Sign-off extracts with the
kit's nominal rules scaled by 1.12 for the slow corner and 20 ohm on every via cut, while
the flow's estimates and its own extraction use the platform's layer values and the LEF's
via resistance. The worst sign-off path runs from ``u_loop.phase[0]`` through a
``sg13g2_nand2_1`` that drives 99 fF at 0.93 ns slew, and its capture clock passes a
clock net of 528 fF. The flow has to be calibrated to sign-off's parasitics before timing
repair can converge on them.

Timing ECO
~~~~~~~~~~

``eco.tcl`` extracts the routed wires, repairs setup by sizing and hold by buffering, and
reroutes the touched nets. On route 2 it found 2,434 hold endpoints at SRAM inputs (the
SRAM's slow-corner hold time is 1.03 ns), rerouted 4,211 nets, and then stopped in
detailed routing with ``DRT-1010 Unsupported non-orthogonal wire`` on 39 Metal2 wires. That
database had been read back from the routed DEF, since the route session had ended with an
error after writing it. Sign-off itself finds no such SRAM hold misses, so the ECO's target
was wrong as well. It has not been run on a database written directly by the route stage.

GDS
~~~

The DEF was streamed with the cells' layouts, sealed and filled in 4 minutes in all (front
end: 63,583 GatPoly tiles, 0.636 mm2).

Not run
-------

- The timing ECO to completion, and any stage with the parasitics calibrated to sign-off's.
- The antenna loop of the route stage, on route 2.
