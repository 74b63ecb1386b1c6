Santolina-CORR integration notes
================================

Santolina-CORR is a 2,704 um square die in IHP SG13G2 with 48 pads, twelve a side on a
172 um pitch, and 70 um square bond pads. The core runs from a 1.2 V supply and the pad
ring from a 3.3 V supply. This document gives what a package, a board and a test program
need. The ports and the register map are defined in the interface specification
(doc/interface.rst), the function and the physical plan in the design plan (doc/plan.rst).

Pinout
------

The bonding list is ``doc/pinout.csv``. ``make views`` writes it from the routed database
that the GDS is streamed from, so it holds the pad order, the pad cell, the direction, the
drive and the bond-pad centre of every pad as built. Pads are listed counter-clockwise from
the south-west corner, side by side. Each supply pad is named by its side and its position
among the supply pads of that side (``u_pad_north_vdd_1``).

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
met by any board.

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

The three clocks are asynchronous to each other. ``fe_data`` must be valid from 11.6 ns
before to 1.0 ns after each rising ``fe_clk`` edge at the pins. ``jtag_tms`` and
``jtag_tdi`` are sampled on the rising edge of ``jtag_tck`` and ``jtag_tdo`` changes on its
falling edge. The SPI pins are sampled by ``clk_core`` and need no timing relation to it,
but ``spi_sclk`` may run at most at an eighth of ``clk_core`` (see the interface
specification, SPI protocol).

Reset
-----

``rst_n`` resets the core and front-end domains and must stay low for at least 100 ns.
``jtag_trst_n`` resets the TAP alone and must stay low for at least 50 ns. Both may be
asserted at any time, also without clocks. Each release is synchronized inside the chip,
so the board needs no timing relation between a reset's rising edge and any clock. At
power-up both resets are held low until the supplies and ``clk_core`` are stable. The
first SPI frame may start with the rising edge of ``rst_n``. The SRAMs keep their contents
through a reset, so codes must be loaded after power-up only.

Test access
-----------

With ``test_mode`` high, ``clk_core`` clocks every flop, the reset synchronizers are
bypassed by ``rst_n`` and the six scan chains run from ``fe_data[5:0]`` to
``scan_out[5:0]``. ``scan_en`` high shifts them. The chains hold 2,557 to 2,558 flops each
and take up to 25 MHz. ``test_mode`` must be low in operation. The TAP follows IEEE 1149.1
with IDCODE, BYPASS and MBIST. MBIST runs a March C- test on all nine SRAMs and reports
pass or fail in its data register (interface specification, JTAG).

Supplies
--------

VDD and VSS feed the core through six pads each, two on the east and north sides and one
on the west and south sides. IOVDD and IOVSS feed the pad ring through three pads each. The
supply currents and the static drop at the peak workload are given in the README and the
release record, from the sign-off run of the released database.

Keep-out
--------

The north-east corner of the core is left free for a total-dose monitor: a 250 um square
at the core's corner holds no cell, no routing and no fill on Metal1 to Metal5, and no
front-end fill. The core grid's TopMetal1 and TopMetal2 stripes cross it.

Known limits
------------

The open items of the released database are listed in the README with their figures.
