Santolina-CORR interface
========================

The host sees Santolina-CORR through an SPI slave with a flat space of 64-bit registers and
memory windows, two status pins and a JTAG port. The front end drives samples on eight pins
with their own clock. Function and timing behind the registers are defined in the design
plan (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``clk_core``
     - in
     - 
     - core clock, 137.5 MHz; 25 MHz scan shift clock in test mode
   * - ``rst_n``
     - in
     - async
     - core and front-end reset, active low
   * - ``fe_clk``
     - in
     - 
     - front-end sample clock, 32.736 MHz
   * - ``fe_data[7:0]``
     - in
     - ``fe_clk``
     - band 0 I, Q and band 1 I, Q codes; scan inputs ``[5:0]`` in test mode
   * - ``spi_sclk``
     - in
     - async
     - SPI clock, mode 0, at most 1/8 of ``clk_core``
   * - ``spi_cs_n``
     - in
     - async
     - SPI select, active low
   * - ``spi_mosi``
     - in
     - async
     - SPI data in
   * - ``spi_miso``
     - out, tri-state
     - async
     - SPI data out, driven while ``spi_cs_n`` is low
   * - ``irq``
     - out
     - async
     - a checkpoint is ready and the interrupt is enabled
   * - ``fault``
     - out
     - async
     - any channel or FIFO fault bit is set
   * - ``test_mode``
     - in
     - static
     - scan test mode
   * - ``scan_en``
     - in
     - ``clk_core``
     - scan shift enable in test mode
   * - ``scan_out[5:0]``
     - out
     - ``clk_core``
     - scan chain outputs; 0 outside test mode
   * - ``jtag_tck``
     - in
     - 
     - TAP clock, up to 20 MHz
   * - ``jtag_tms``
     - in
     - ``tck``
     - TAP mode select
   * - ``jtag_tdi``
     - in
     - ``tck``
     - TAP data in
   * - ``jtag_tdo``
     - out, tri-state
     - ``tck`` falling
     - TAP data out, driven in Shift-IR and Shift-DR
   * - ``jtag_trst_n``
     - in
     - async
     - TAP reset, active low

``test_mode`` and ``scan_en`` must be 0 in normal operation.

Front end
---------

The front end launches ``fe_data`` on a rising edge of ``fe_clk``, at least 1.0 ns and at
most 11.6 ns after it, and the chip captures it on the next rising edge. Each sample enters an eight-entry FIFO. When the FIFO
is full the sample is dropped, the dropped count increments and the overflow bit is set.

SPI protocol
------------

The slave works in SPI mode 0: ``spi_sclk`` idles low, both sides sample on the rising edge
and change on the falling edge, most significant bit first. ``spi_sclk`` runs at most at
1/8 of ``clk_core`` (17.19 MHz), and each of its levels lasts at least four ``clk_core``
periods (29.1 ns). ``spi_cs_n`` falls at least half an SCLK period before the first rising
edge, rises no earlier than the last falling edge of ``spi_sclk`` and stays high at least
50 ns between frames.

A frame starts with a 16-bit header. Bit 15 is 1 for a write and 0 for a read, bits 14:0 are
the word address.

Write frame
   The header is followed by 64-bit data words. Each word is written to the address when
   its last bit is sampled, and the address then increments. A word cut short by the rise of
   ``spi_cs_n`` is dropped.

Read frame
   The header is followed by eight turnaround bits, then by 64-bit words from the address
   and the following ones, as long as the master keeps clocking. ``spi_mosi`` is ignored
   after the header.

In both frames the address wraps from 0x7FFF to 0x0000.

``spi_miso`` is driven from the fall of ``spi_cs_n`` until its rise and is high impedance
otherwise. Bit 0 of the outgoing stream is driven when the slave detects the fall of
``spi_cs_n``, and bit ``n`` when it detects the ``n``-th rising edge of ``spi_sclk``, so
every bit is stable around the master's next rising edge for a whole SCLK period. The
outgoing stream is 0 during the header and the turnaround. A read word is fetched when the
previous word's first bit is sent (the first word after the header), and every access that
the slave makes is complete within the 64 core cycles that the turnaround lasts at the
highest SCLK.

Register map
------------

Addresses are word addresses. ``c`` is a chip channel (0 to ``4*NUM_ENGINES - 1``), ``e``
an engine. Reserved bits read 0 and ignore writes. A read of an unmapped address returns 0,
and a write to one is ignored. W1C bits are cleared by writing 1.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ID
     - R
     - 
     - [31:0] 0x53434F52, [35:32] ``NUM_ENGINES``, [47:40] revision 1
   * - 0x0001
     - IRQ_ENABLE
     - RW
     - 0
     - [0] ``irq`` follows the ready bits
   * - 0x0002
     - FAULT_SUMMARY
     - R
     - 0x20000
     - [4*NUM_ENGINES-1:0] channel fault (any of stopped, parity, lost, overrun,
       uncorrectable), [16] FIFO overflow, [17] codes lost
   * - 0x0003
     - READY_SUMMARY
     - R
     - 0
     - [4*NUM_ENGINES-1:0] channel has a ready slot
   * - 0x0004
     - FIFO_STATUS
     - R, W1C
     - 0
     - [15:0] dropped samples (saturates), [16] overflow (W1C, also clears the count)
   * - 0x0005
     - SAMPLE_COUNT
     - R
     - 0
     - [23:0] samples taken (``SC``)
   * - 0x0006
     - MBIST_STATUS
     - R, W1C
     - 0x4
     - [0] done, [1] running, [2] codes lost (W1C), [3 + 3e + s] fail of engine ``e``
       SRAM ``s`` (0 code data, 1 code pilot, 2 state)
   * - 0x0100 + 16c
     - CARRIER_RATE
     - RW
     - 0
     - [27:0] carrier NCO rate (host copy)
   * - 0x0101 + 16c
     - CODE_RATE
     - RW
     - 0
     - [27:0] code NCO rate in half-chips (host copy)
   * - 0x0102 + 16c
     - CONFIG
     - RW
     - 0
     - [11:0] code length ``L - 1``, [19:12] integration length ``N - 1`` in code
       periods, [32:20] start half-chip (below ``2L``), [33] band, [34] code select
       (0 data, 1 pilot), [35] enable
   * - 0x0103 + 16c
     - STATUS
     - R, W1C
     - 0
     - see below
   * - 0x0104 + 16c
     - ERR_INJECT
     - RW
     - 0
     - see below
   * - 0x4000 + 0x200e + 0x100s + w
     - CODE window
     - W
     - 
     - word ``w`` of engine ``e``'s code SRAM ``s`` (0 data, 1 pilot); reads return 0
   * - 0x6000 + 0x100e + w
     - STATE window
     - R
     - 
     - word ``w`` of engine ``e``'s state SRAM, raw 64-bit SEC-DED word

A code word of channel ``k`` of an engine is word ``64k + i``. Bit ``j`` of word ``i``
holds chip ``64i + j``.

Channel STATUS
   .. list-table::
      :header-rows: 1

      * - bit
        - name
        - access
        - meaning
      * - 0
        - enabled
        - R
        - the enable bit of CONFIG, or 0 while the channel is stopped (1 during a restore
          of an enabled channel)
      * - 1
        - restoring
        - R
        - a restore is in progress
      * - 2
        - stopped
        - R
        - a restore found no valid slot or a double error; cleared by a CONFIG write
      * - 3, 4
        - ready 0, ready 1
        - W1C
        - slot 0 or 1 holds a checkpoint that the host has not released
      * - 5
        - latest
        - R
        - slot of the last completed checkpoint
      * - 6, 7
        - valid 0, valid 1
        - R
        - slot 0 or 1 holds a complete checkpoint of the current configuration
      * - 8
        - parity
        - W1C
        - a parity mismatch was found
      * - 9
        - lost
        - W1C
        - a dump was lost (mismatch in its rotation, or snapshot entry busy)
      * - 10
        - overrun
        - W1C
        - a checkpoint was written over a slot that was still ready
      * - 11
        - corrected
        - W1C
        - a restore corrected a single-bit error
      * - 12
        - uncorrectable
        - W1C
        - a restore found a double-bit error
      * - 13
        - restored
        - W1C
        - a restore merged into the loop

ERR_INJECT
   [0] arm a state fault, [1] arm a checkpoint fault, [5:2] field, [10:6] bit, [16:11]
   first checkpoint bit, [22:17] second checkpoint bit, [23] invert both checkpoint bits.
   Each arm bit clears itself when its fault has been applied. Fields: 0 carrier phase,
   1 carrier rate, 2 code phase, 3 code rate, 4 to 9 sum vector of early I, early Q, prompt
   I, prompt Q, late I, late Q, 10 to 15 carry vector in the same order. A bit beyond the
   field's width inverts nothing. The checkpoint fault inverts the chosen bits of the next
   word written for the channel, after encoding. A bit named twice with [23] set is inverted
   twice, so the word is written unchanged.

Interrupt and fault pins
   ``irq`` is IRQ_ENABLE[0] and any ready bit. ``fault`` is any channel's stopped, parity,
   lost, overrun or uncorrectable bit, or the FIFO overflow bit. Both are registered in
   ``clk_core``.

SEC-DED word
------------

A checkpoint word is an extended Hamming code. Word bit ``j`` (1 to 63) is code position
``j``. Positions 1, 2, 4, 8, 16 and 32 hold check bits, and the 57 data bits go, lowest
first, into the other positions from 3 upwards. The check bit at position ``2**i`` makes the
XOR of all positions with bit ``i`` set equal to 0. Bit 0 makes the XOR of all 64 bits 0.
Decoding, the syndrome is the XOR of the positions of all set bits 1 to 63, and the parity is
the XOR of all 64 bits. A syndrome of 0 with parity 0 is a clean word, parity 1 is a single
error at the syndrome's position (position 0 for a syndrome of 0), and a nonzero syndrome with
parity 0 is a double error. Three errors in a word can therefore decode as a single error at
another position, and a restore then uses the word as decoded.

JTAG
----

The TAP follows the IEEE 1149.1 state machine. The instruction register has four bits and
captures 0001.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE (after reset)
     - 0001
     - 32 bits, 0x15C0C001 (version 1, part 0x5C0C, no manufacturer code claimed)
   * - MBIST
     - 1000
     - ``2 + 3*NUM_ENGINES`` bits: [0] done, [1] running, [2 + 3e + s] fail
   * - BYPASS
     - 1111 and every other code
     - 1 bit, captures 0

TDI is sampled on the rising edge of ``jtag_tck`` and TDO changes on the falling edge.
An instruction takes effect on the falling TCK edge in Update-IR, and TCK may stop low
after it. Loading MBIST starts a run, loading it again starts a new one. A load whose
Update-IR falling edge comes during ``rst_n`` or less than 36.4 ns (five ``clk_core``
periods) after its rise may start no run. Loading any other instruction, Test-Logic-Reset
or ``jtag_trst_n`` cuts a run short. Capture-DR under MBIST takes the status, which is also
readable as MBIST_STATUS. Each capture shows the status of one moment. After TCK has
stopped, the first capture may show an older status than the newest, and the next one
shows the newest, so a tester polls until done. Done and the fail bits stay until the next
run or ``rst_n``.

Resets
------

``rst_n`` resets the core and front-end domains, each through its own synchronizer, and
``jtag_trst_n`` resets the TAP alone. The minimum low times and what each reset clears are
given in the design plan, Resets. No reset clears the SRAMs. The table gives what the ports show
in each case that the testbench applies, and the run that applies it. Resets are applied at
their minimum lengths, and the gate-level runs start from random register and memory contents.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - case
     - seen at the ports
     - run
   * - both resets from power-up
     - every register at its reset value, IDCODE selected, samples taken from the release on
     - ``test=resets``
   * - ``rst_n`` alone from power-up, ``jtag_trst_n`` held high
     - the core as after both resets; the TAP is left to the five TCK cycles with TMS high
     - ``test=spi``
   * - ``jtag_trst_n`` alone from power-up, ``rst_n`` held high
     - IDCODE and BYPASS from the first TCK edge after the release; no core output is defined
     - ``test=jtag``
   * - ``jtag_trst_n`` during a TAP shift, channels tracking
     - the first TCK edge after the release moves the TAP, which answers IDCODE; checkpoints
       go on
     - ``test=resets``
   * - ``rst_n`` during an SPI read frame
     - ``irq`` and ``fault`` low in the reset; a frame whose ``spi_cs_n`` falls at least
       21.8 ns after ``rst_n`` rises is served, and one that falls within 21.8 ns of the rise
       is served or ignored; registers read their reset values; the TAP keeps its instruction
     - ``test=resets``
   * - each reset alone and both, released at twelve points of the ``fe_clk`` period, during
       an SPI read, a MBIST run, a channel start or a TAP shift
     - an SPI frame started at least 21.8 ns after the release of ``rst_n`` and the first TCK
       edge after ``jtag_trst_n`` are served; an SPI frame across ``jtag_trst_n`` alone
       completes; samples flow again
     - ``test=resets``
   * - ``rst_n`` in each of the six ``clk_core`` cycles after an ``fe_clk`` edge (sample
       word, pointer synchronizer stages, pop)
     - nothing of the cut transfer is stored or counted as dropped. The front end captures
       again on the fifth ``fe_clk`` edge after the release and stores each sample on the
       edge after its capture, so ``N`` edges and then a stopped ``fe_clk`` give a
       SAMPLE_COUNT of ``N - 5`` and a FIFO_STATUS of 0
     - ``test=resets``
   * - front-end side alone in reset (``fe_clk`` stopped across ``rst_n``)
     - an SPI frame started at least 21.8 ns after the release is served; SAMPLE_COUNT and
       FIFO_STATUS stay 0 until ``fe_clk`` returns, and then count as in the row above
     - ``test=resets``
   * - core side alone in reset (``clk_core`` stopped across ``rst_n``, no MBIST run)
     - ``irq`` and ``fault`` low; samples are neither stored nor counted as dropped. Once
       ``clk_core`` runs, its release crosses in two ``fe_clk`` edges, so ``N`` edges give
       ``N - 3``
     - ``test=resets``
   * - an SPI write frame that starts in ``rst_n`` and ends after it
     - ignored, the register keeps its reset value
     - ``test=resets``
   * - a TAP walk through Update-IR under ``jtag_trst_n``
     - ignored, the TAP leaves the reset in Test-Logic-Reset with IDCODE
     - ``test=resets``
   * - ``rst_n``, alone and with ``jtag_trst_n``, from 20 ns before the MBIST request rises
       to 57 ns after it in 7 ns steps, and 5 us into a run
     - no run starts after the reset, although MBIST stays loaded; MBIST_STATUS reads 0x4;
       the next load after the limit given in JTAG runs and passes. ``A_MEN`` and
       ``A_BIST_MEN`` are low around every ``A_BIST_EN`` change, through the reset as well
     - ``test=resets``
   * - ``rst_n`` in each TCK cycle of the status transfer before a Capture-DR under MBIST
     - the data register holds 0 if ``rst_n`` falls 50.9 ns (seven ``clk_core`` periods) or
       more before the rising TCK edge two before the capture edge, the status of the run if
       it falls after that edge, and one of the two in between, never a mix; MBIST_STATUS
       then reads 0x4
     - ``test=resets``
   * - ``rst_n`` in a checkpoint burst, 11 ``clk_core`` cycles after ``irq`` rises, with all
       four channels of every engine queued
     - the state SRAM keeps the complete checkpoints of a leading run of each engine's
       channels in channel order, two or three of them
     - ``test=resets``
   * - ``jtag_trst_n`` across the MBIST start and the switch to the BIST ports, in 7.3 ns steps
     - the run stops with the access rule kept and samples flow again; codes lost is set
       only where the run had left the drain, never for a cut less than 65 ns after the
       falling TCK edge in Update-IR
     - ``test=mbist``

Meeting requests
----------------

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - host code write, code reads by the channels
     - the write waits for a rotation that no channel uses (the engine forces one after 32
       cycles), so no read sees a partly written word; reads from the next rotation on see
       the new word
   * - host code write, restore chip reads
     - the restore reads in its own slot; the write takes an idle rotation; either order
       gives the same result unless the host rewrites the restoring channel's code, whose
       outcome is then either the old or the new chip
   * - dump writes, restore reads, host reads on the state SRAM
     - one access a cycle in that priority; a host read returns the word as stored at its
       access; words of one slot read while a checkpoint overwrites it may mix two dumps, and
       the overrun bit then shows it, since the host clears the ready bit only after reading
   * - checkpoints of several channels, host read of the state window
     - the writer, once free, takes the first queued entry in channel order from the
       channel after the one written last; a host read that has waited 16 cycles holds off
       the next checkpoint start until it is served, and the writer then goes on in the same
       order
   * - host CONFIG or rate write, the channel's write-back
     - the host copy changes at once; a CONFIG write merges at the channel's next
       write-back, a rate write at the next accepted integration end or CONFIG merge; the
       order of two writes between merges is free, the last value of each register counts
   * - host CONFIG write, queued snapshot or running restore
     - the snapshot is written without its valid bit; the restore is abandoned and the
       channel restarts from the configuration; a CONFIG write accepted up to and including
       the write-back that releases the restore at its target counts as during the restore
   * - host CONFIG write, stopped channel
     - clears stopped and restarts the channel
   * - MBIST, functional access
     - engines idle and finish the checkpoint in progress first; during the run host code
       writes are dropped, state reads return 0 and channel register writes update the host
       copies; at the end of a run that reached the memories all valid bits clear and codes
       lost is set
   * - error injection, parity check
     - a state fault applies at the channel's next passing write-back and is found at the
       following S4
   * - W1C write, the same bit set by the hardware in that cycle
     - the bit stays set
