Santolina-CORR integration notes
================================

Santolina-CORR is a 2,704 um square die in IHP SG13G2 with 48 pads, twelve a side on a
172 um pitch, and 70 um square bond pads. The core runs from a 1.2 V supply and the pad
ring from a 3.3 V supply. Timing is signed off from 1.08 to 1.32 V on the core, 3.0 to 3.6 V
on the ring and -40 C to 125 C. This document gives what a package, a board and a test
program need. The ports and the register map are defined in the interface specification
(doc/interface.rst), the function and the physical plan in the design plan (doc/plan.rst).

Pinout
------

The bonding list is ``doc/pinout.csv``. ``make views`` writes it from the routed database
that the GDS is streamed from, so it holds the pad order, the pad cell, the direction, the
drive and the bond-pad centre of every pad as built, in um from the die's south-west
corner. The file in the repository was written from route 4, and route 6 and route 8
(the release runs) wrote it again unchanged. Pads are listed
counter-clockwise from the south-west corner, side by side. The bond-pad centres lie 105 um
inside the die edge, and the first of each side 406 um from its corner. Each supply pad is
named by its side and its position among the supply pads of that side
(``u_pad_north_vdd_1``).

.. list-table::
   :header-rows: 1

   * - side
     - signals
     - supplies
   * - west
     - ``fe_data[7:0]``, ``fe_clk``
     - IOVDD, VDD, VSS
   * - south
     - ``test_mode``, ``scan_en``, ``clk_core``, ``rst_n``, ``jtag_trst_n``, ``jtag_tck``,
       ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - IOVSS, VDD, VSS
   * - east
     - ``irq``, ``fault``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - two VDD, two VSS, IOVDD, IOVSS
   * - north
     - ``scan_out[5:0]``
     - two VDD, two VSS, IOVDD, IOVSS

Board load and drive
--------------------

Timing assumes that every input is driven like a ``sg13g2_buf_4`` cell and that every output
drives 5 pF, a short trace and one CMOS input. ``spi_miso`` and ``jtag_tdo`` have 16 mA
tristate pads, and ``irq``, ``fault`` and ``scan_out[5:0]`` have 4 mA pads. Their delay
tables run from 1 to 10 pF, so loads in that range are timed as characterized. The pads'
Liberty limits (0.66 pF and 2.2 pF, 1.2 ns of slew) describe an on-chip load and are not
met by any board. Route 4's sign-off holds the output pad pins to the tables' range instead,
and each carries 5 pF against at most 10 pF there.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - source
   * - ``clk_core``
     - 137.5 MHz (7.272 ns); up to 25 MHz in scan shift
     - board oscillator, free running
   * - ``fe_clk``
     - 32.736 MHz
     - the front end, with ``fe_data`` launched on its rising edge
   * - ``jtag_tck``
     - up to 20 MHz
     - the test controller

The three clocks are asynchronous to each other. ``clk_core`` must run whenever the chip
is in use, and during a reset that may cut a MBIST run short (see Reset). The budgets at the
pins are given below, each from the named clock edge at its pad. The SPI pins are sampled by
``clk_core`` and need no timing relation to it, but ``spi_sclk`` may run at most at an
eighth of ``clk_core`` (interface specification, SPI protocol).

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - budget at the pins
   * - ``fe_data[7:0]``
     - ``fe_clk`` rising
     - changes only from 1.0 ns to 11.6 ns after an edge and is captured on the next one,
       so it is stable from 18.9 ns before to 1.0 ns after each capturing edge
   * - ``jtag_tms``, ``jtag_tdi``
     - ``jtag_tck`` rising
     - change only from 0 ns to 20 ns after an edge and are sampled on the next one
   * - ``jtag_tdo``
     - ``jtag_tck`` falling
     - changes after the falling edge and leaves the board 10 ns of the half period before
       the next rising edge
   * - ``fe_data[5:0]``, ``scan_en`` in scan shift
     - ``clk_core`` rising, 25 MHz
     - change only from 0 ns to 16 ns after an edge
   * - ``scan_out[5:0]`` in scan shift
     - ``clk_core`` rising, 25 MHz
     - valid 22 ns after an edge at the latest, which leaves the tester 18 ns
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``, ``fault``, ``rst_n``,
       ``jtag_trst_n``
     - none
     - asynchronous; the chip holds each path between pad and synchronizer or output
       register to 14.54 ns

Reset
-----

``rst_n`` resets the core and front-end domains and must stay low for at least 100 ns,
which spans three ``fe_clk`` periods and 13 ``clk_core`` cycles. ``jtag_trst_n`` resets the
TAP alone and must stay low for at least 50 ns. What each reset clears is given in the
design plan (Resets), and what the ports show after each reset in the interface
specification (Resets). The release of ``rst_n`` is synchronized inside the chip and needs
no timing relation to any clock. Because ``jtag_trst_n`` clears the TAP flops directly, TMS
must be held high while it rises (as IEEE 1149.1 recommends), or the first rising TCK edge
must come at least half a TCK period (25 ns) after it.

Either reset may be asserted at any time. ``clk_core`` may be stopped during ``rst_n``,
except where a MBIST run may be in progress, because the SRAMs leave their BIST port on a
``clk_core`` edge under the reset. At power-up the board follows these steps.

1. Hold ``rst_n`` and ``jtag_trst_n`` low, and ``test_mode`` and ``scan_en`` low, until the
   supplies and ``clk_core`` are stable.
2. Release both resets, in either order, each after its minimum low time.
3. Start the first SPI frame at least 21.8 ns (three ``clk_core`` periods) after the rising
   edge of ``rst_n``, load the codes into the code SRAMs and clear codes lost, then write
   each channel's rates and CONFIG.

The front end stores samples again from the fifth ``fe_clk`` edge after the release of
``rst_n``. The SRAMs keep their contents through a reset, but the chip cannot tell a reset
from a power-up, so ``rst_n`` sets codes lost in MBIST_STATUS. Every MBIST run that reached
the memories overwrites the codes and sets it too. The host loads the codes and then clears
codes lost.

Test access
-----------

With ``test_mode`` high, ``clk_core`` clocks every flop, the reset synchronizers are
bypassed by ``rst_n`` and the six scan chains run from ``fe_data[5:0]`` to
``scan_out[5:0]``. ``scan_en`` high shifts them at up to 25 MHz. ``test_mode`` must be low
in operation, where gates at both ends of every chain hold ``scan_out`` low.

.. list-table::
   :header-rows: 1

   * - access
     - pins
     - content
   * - scan
     - ``test_mode``, ``scan_en``, ``clk_core``, ``fe_data[5:0]`` in, ``scan_out[5:0]`` out
     - six chains, five of 2,559 flops and one of 2,558 in route 12; the 111 TAP flops,
       with the MBIST status sender, are off the chains
   * - TAP
     - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_trst_n``
     - IEEE 1149.1 state machine, 4-bit instruction register, IDCODE 0x15C0C001 after reset,
       BYPASS, MBIST (1000)
   * - MBIST
     - the TAP
     - March C- on all nine SRAMs in about 2,600 ``clk_core`` cycles; an 11-bit data register
       with done, running and one fail bit per SRAM (interface specification, JTAG)

No test patterns are delivered with the design. The chains were checked by a shift
simulation of route 6's, route 8's, route 9's, route 11's and route 12's final netlists
(``make scan-shift``; route 11: 43,499 shift cycles through all six chains, route 12:
43,516), and the MBIST through the TAP by a simulation of the same netlists (``make
gl-mbist``, done with no fail from four start states).

Supplies
--------

VDD and VSS feed the core through six pads each, two on the east and north sides and one
on the west and south sides. IOVDD and IOVSS feed the pad ring through three pads each.

Route 11, the release run of release 1.1, draws 175.90 mW on the peak workload at
the typical corner (1.2 V), about 147 mA a rail: internal 137.4 mW, switching 38.4 mW,
leakage 0.03 mW, the SRAMs 17.4 mW (sign-off's power figures). Its sign-off
finds a static drop of 8.11 mV (0.68%) on VDD and 8.78 mV (0.73%) on VSS at that load,
against 1.6%. ``make current-density`` on that database gives, at 1.25 times peak and
against 70% of the technology LEF's DC limit: Metal1 50.7% on a 0.44 um VDD followpin at
(1934.11, 1054.62) um, Metal2 5.5%, Metal3 4.9%, Metal4 16.5%, Metal5 21.7%, TopMetal1 12.3%,
TopMetal2 10.2%, and the vias at most 16.9% (TopVia1), 10.8% (TopVia2) and 14.7% (Via1; Via2
to Via4 at most 7.8%), with the pad currents below. The check judges a link on a row cell's pin off the grid
at that cell's own current (design plan, Power grid). The SRAMs' share of these figures is
an estimate (design plan, Power grid). IOVDD and IOVSS currents were not analyzed. Route 9
drew 176.02 mW with 0.64% and 0.72%; route 8,
the release run of 55b42b6, drew 176.09 mW (the clock network 56.8 mW in sign-off's power
groups) with the same drop; route 6, the first release run, 175.95 mW with 0.62% and 0.74%.

.. list-table::
   :header-rows: 1

   * - side
     - VDD pads (mA)
     - VSS pads (mA)
   * - west
     - 27.8
     - 34.1
   * - south
     - 30.1
     - 38.2
   * - east (``_0``, ``_1``)
     - 34.2, 30.7
     - 32.2, 24.7
   * - north (``_0``, ``_1``)
     - 35.2, 25.2
     - 25.2, 28.6

Keep-out
--------

The north-east corner of the core is left free for a total-dose monitor: a 250 um square
at the core's corner, from (2100.08, 2101.16) to (2350.08, 2351.16) um in die coordinates,
holds no cell, no routing and no fill on Metal1 to Metal5, and no front-end fill. The core
grid's TopMetal1 and TopMetal2 stripes cross it, with no vias down.

Known limits
------------

Route 14 (runs/route14.rst) is the layout that main builds: main's RTL (unchanged since
84732fb) with the flow of 891efaa, which puts an antenna diode in front of every SRAM and
pad-cell input and beside every gate that such a block drives (Santolina-CORR design plan,
Pin diodes). ``signoff run`` with ``--record`` on its final database ends ``SIGNOFF PASS
santolina_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, and
the own checks pass on the same database. Setup passes at the slow corner by +0.009576 ns at
worst, from engine 1's ``u_loop.s3_result[36]`` to ``stage4[51]``, so the chip meets
137.5 MHz at the slow corner with under 10 ps to spare. Hold passes in every mode at every
corner (+0.028347 ns at worst, in shift at the fast corner, ``u_fifo.read_gray[2]`` to its
synchronizer), ``drc`` passes with no marker at the 2 um SRAM seams, and the strict copy of
the kit's antenna deck (``make antenna-strict``) finds no marker in its GDS. The sign-off's
``--release`` run was not made on route 14, and route 14 was not built by one ``make
signoff`` from a clean checkout (runs/route14.rst, What was not run).

Route 12 (runs/route12.rst) laid out the same RTL with the flow before the pin diodes, from a
clean checkout of 84732fb with ``make gds views routed-image THREADS=12``; its sign-off with
``--record`` ended ``SIGNOFF PASS santolina_corr: 29 passed``, with setup +0.103364 ns at the
slow corner (engine 1's ``u_loop.stage4[49]`` to ``u_dump.lost_flag[2]``) and hold
+0.03795 ns (shift, fast corner, ``u_fifo.read_gray[2]`` to its synchronizer), and its
``--release`` run ended ``SIGNOFF PASS santolina_corr: 30 passed; not applicable: frozen,
rebuilt, levels, faults``. Route 13 (runs/route13.rst), the release run of release 1.2
(ee2ba2d, a clean ``make signoff THREADS=12``), rebuilds route 12's layout and passes the
sign-off, the own checks and the ``--release`` run with the same figures.

Route 11 (runs/route11.rst), the release run of release 1.1 (edaff3b, a clean ``make
signoff THREADS=12``), signs off with setup +0.075991 ns and hold +0.050763 ns, and the
sign-off's ``--release`` run on the same database ends ``SIGNOFF PASS santolina_corr: 30
passed; not applicable: frozen, rebuilt, levels, faults``.

Releases 1.1 and 1.2 (routes 11 and 13) were laid out without the pin diodes, their GDS was
not held to the strict antenna check, and a GDS of their flow (commit 5f9b0a8, whose RTL and
flow are release 1.2's) breaks the kit's antenna ratio at two SRAM address inputs of engine
0, 249 and 239 on Metal4 against 200, by the strict copy of the kit's deck; that figure was
not reproduced with ``make antenna-strict``.

Route 10 (runs/route10.rst), the first run of the 2 um seam (58a6f92), failed ``slack`` by
0.048864 ns at one endpoint in the same logic, through a hold delay cell on a register's
trunk, which the ECO now takes out. Route 9 (runs/eco9.rst), on the 1 um seam, passed every
check but ``drc``, whose 780 NW.b1 markers at the seams the 2 um seam removes. Route 8, the
release run of 55b42b6, missed setup by 1 ps on the FIFO's sample counter and one SRAM
write-enable's slew by 5 ps (runs/route8.rst).
