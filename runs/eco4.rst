Route 4: causes of the remaining misses, and the ECO routed through
===================================================================

Route 4's database (runs/closure.rst) was read again for the causes of its sign-off
misses, and the timing ECO was run on it with every net routed again. The flow changes that
follow from the causes are in f04fbb8. Their first run (route 5) had not reached routing when
this record was written. Its figures below go as far as global routing.

Causes
------

SRAM write-data slew (33 ``A_DIN`` pins, up to 4.4 ns). The code memories' write data is one
net for all three engines. In route 4 the net of ``A_DIN[25]`` ran from a buffer in the
middle band to the top edge of E2's code SRAM and the bottom edge of E0's. The SRAM rows at
y 901 to 1140 um and 1566 to 1805 um are walls with one gap (x 1138.7 to 1565.6 um), so the
router took the wire round through the gap twice. Sign-off's parasitics for that net:

.. code-block:: text

   *D_NET net18887 0.983963          (pF; 5131 ohm over 120 segments)
   g_engine[2].u_engine.u_code_data.u_macro/A_DIN[25]  0.595200  4.403643  -3.808443 (VIOLATED)

Placement and ``repair_design`` estimate the net as if it ran straight over the macros, and
the global-route stage already read 4.82 ns at that pin without being able to buffer it.
231 nets cross a wall with both ends away from the gap. The flow now gives each such group of
loads a buffer in the gap's mouth (``flow/scripts/walls.tcl``, doc/plan.rst, SRAM walls).

TopMetal2 spacing (2 TM2.b). Both markers lie 0.645 um from a VDD pad strap, inside the
pad cell: the strap crossed the pad from its TopMetal1 rail, over the pad's own TopMetal2,
whose outline has notches. A VDD strap only has to meet the pad's TopMetal2 pin, so it now
starts there (``flow/scripts/pdn.tcl``).

Clock-pin slew (3 pins, 281.6 ps). The tree builder left 39 sinks on inner tree nets, beside
the next level's buffers, one of them 360 um from its driver. Each such sink now gets a leaf
buffer of its own beside the driver (``flow/scripts/cts.tcl``).

Setup (25 endpoints, -0.489 ns). The worst path, ``bus_address_held`` into ``u_loop.flip28``
inside engine 1, starts with a hold buffer of 0.63 ns on the launching flop's only output,
ahead of twelve stages of decode. The useful-skew step of the ECO is now also run at the tree
stage, before hold repair, so that the capture registers are clocked later while the hold
buffers are still to be placed.

ECO with every net routed again
-------------------------------

``make eco`` on route 4's routed database (5 threads, 97 minutes, beside other runs). Keeping the wires of
untouched nets had failed twice (DRT-1010, then 1.6 million markers). With every signal and
clock wire destroyed and routed again from the ECO's global route, detailed routing ended
clean:

.. code-block:: text

   status: eco: routed setup -0.489 ns, TNS -2.7 ns, hold -0.017 ns
   status: eco: 2 registers and gates clocked later through 2 buffers
   status: eco: 15 shift-hold endpoints delayed through 105 cells
   status: eco: 1337 nets changed, every net routed again
   status: eco: 0 router markers
   status: eco: repaired setup -2.169 ns, TNS -1870.6 ns, hold 0.020 ns

Routing now goes through, but setup got worse by 1.68 ns. The worst class is the recovery
check from the core reset synchronizer into engine 2. On it, the ECO's ``repair_design``
(75 fanout violations, 104 buffers in 99 nets) put ``sg13g2_buf_1`` buffers on the reset
tree. One of them drives 0.419 pF at 2.6 ns of slew, and the sizing pass that follows does
not repair the asynchronous group. The tree's nets were over the fanout limit only by the
antenna diodes of the route stage. The restore-control paths of the dump unit also lost up
to 1.2 ns (``restore_channel`` into ``code_span``). Their cause was not separated from the
new global route. This database was not signed off and is not the final one.

Route 5, first stages
---------------------

Route 5 runs the flow of f04fbb8 (``make route THREADS=10``). Setup and hold below are the
flow's own, at the slow and fast corners with the calibrated placement parasitics, in func.

.. list-table::
   :header-rows: 1

   * - stage
     - route 4 setup / TNS / hold (ns)
     - route 5 setup / TNS / hold (ns)
   * - placement
     - -0.345 / -2.75 / ideal clocks
     - -0.40 / -8.78 / ideal clocks
   * - tree, before repair
     - -0.703 / -60.8 / -1.800
     - -0.716 / -58.4 / -1.806
   * - tree, after the useful-skew step
     - not run
     - -0.080 / -0.7 / -1.805
   * - tree, repaired
     - -0.423 / -12.1 / -0.258
     - -0.083 / -1.2 / -0.154
   * - shift hold, propagated clocks
     - 0.069 (ideal clocks)
     - 0.050
   * - global route, before repair
     - -4.842 / -1,591.2 / -0.322
     - -2.973 / -2,930.3 / -0.223
   * - global route, repaired
     - -0.470 / -1.5 / 0.032
     - -2.074 / -5.95 / -0.315

Placement put 292 buffers in the gaps for 231 nets, and the tree stage gave 38 inner-net
sinks a leaf buffer. The useful-skew step clocked 45 registers and gates later through 123
buffers. Placement reads 55 ps worse than route 4's, since a wire round a wall is now
estimated at its routed length. Hold at the tree stage is the fast corner's estimate after
``repair_timing -hold``, and global routing repairs it again.

Global routing undid most of the gain. The worst path, ``u_regs.waiting_engine[1]`` into
``u_regs.access_read_data[37]`` (-2.07 ns), runs through two wall buffers that repair had
sized down to ``sg13g2_buf_1``. One of them, in the gap at (1172.6, 1572.5) um, drives a
single load 500 um away in the middle band through 0.753 pF at 4.72 ns of slew, so its
global route is again several times the straight length. Why the router detours from the gap
mouth was not found. The next run is to keep the wall buffers from being sized down and look
at the routes out of the gap (its congestion map and the guides of these nets) before the
detailed route is judged.

.. code-block:: text

   status: global route repaired: setup -2.074 ns, TNS -5.9 ns, hold -0.315 ns
        1    0.753    4.719    2.881   10.202 ^ wall_buffer_46/X (sg13g2_buf_1)

What was not done
-----------------

- Route 5 had not reached detailed routing when this record was written, and was not
  signed off. Its first placement stopped in
  ``repair_design`` (RSZ-3006 on ``test_mode_pin``), because the wall buffers were marked
  dont-touch. They are no longer marked, so a later repair can remove them.
- All 75 fanout violations that the ECO's ``repair_design`` found are nets over the limit of
  8 only by their antenna diodes, which sign-off does not count (its fanout check passed on
  route 4). The ECO now leaves those nets alone (75 found again on route 4's database); it
  has not been run again, and is to be judged on route 5.
