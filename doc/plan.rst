Santolina-CORR design plan
==========================

Santolina-CORR is a radiation-tolerant GNSS baseband correlator in IHP SG13G2. Twelve
tracking channels share three correlator engines that run at 137.5 MHz (7.272 ns, slow
corner at 1.08 V and 125 C). Every channel correlates every front-end sample against its own
code and carrier replica. Its NCOs and its early, prompt and late accumulators carry byte
parity that is predicted on every add and checked before the state is written back. At the
end of each integration the channel is written to its engine's state SRAM as a SEC-DED
checkpoint, which the host reads over SPI and which the engine reloads after an upset. The
chip is one flat level, ``santolina_corr``, inside a 48-pad ring.

The ports, the SPI protocol and the register map are given in the interface specification
(doc/interface.rst). This document defines the function bit for bit, the pipeline, the
memories, clocks and resets, test, and the physical plan with its budgets.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
   * - pad ring
     - ``pad_ring``
     - none
   * - front-end capture and sample FIFO
     - ``sample_fifo``
     - ``fe_clk`` write, ``clk_core`` read
   * - SPI slave
     - ``host_spi``
     - ``clk_core`` (SPI oversampled)
   * - register file and decoder
     - ``host_regs``
     - ``clk_core``
   * - TAP controller with IDCODE, BYPASS and MBIST
     - ``jtag_tap``
     - ``tck``
   * - clock muxes and reset synchronizers
     - ``clock_reset``
     - all
   * - correlator engine (``NUM_ENGINES`` copies)
     - ``corr_engine``
     - ``clk_core``
   * - channel loop (NCOs, chip generator, mixer, correlators)
     - ``channel_loop``
     - ``clk_core``
   * - dump, checkpoint and restore
     - ``dump_unit``
     - ``clk_core``
   * - SRAM wrappers and March sequencer
     - ``code_sram``, ``state_sram``, ``mbist_seq``
     - ``clk_core``

``NUM_ENGINES`` is a parameter of ``santolina_corr`` (2 to 4). Each engine serves four
channels, so channel ``c`` of the chip is channel ``c mod 4`` of engine ``c div 4``. Each
engine also holds the host's copies of its four channels' rates and configuration, reached
over the register bus from ``host_regs``, so that the bus between bands stays narrow.

Sample format
-------------

The front end drives ``fe_data[7:0]`` on the rising edge of ``fe_clk`` at 32.736 Msps.
Band ``b`` (0 or 1) has its I code on ``fe_data[4b+1:4b]`` and its Q code on
``fe_data[4b+3:4b+2]``. A 2-bit code is sign and magnitude.

.. list-table::
   :header-rows: 1

   * - code
     - 00
     - 01
     - 10
     - 11
   * - value
     - +1
     - +3
     - -1
     - -3

Channel function
----------------

A channel processes every sample that the engine takes (a valid rotation). All arithmetic is
modular at the stated widths. For one sample the channel does the following, in this order.

Carrier NCO
   ``carrier_phase = (carrier_phase + carrier_rate) mod 2**28``. The sample is mixed with
   the updated phase. ``k = carrier_phase[27:25]`` selects the replica.

Mixing
   With ``I`` and ``Q`` the values of the channel's band and

   .. list-table::
      :header-rows: 1

      * - k
        - 0
        - 1
        - 2
        - 3
        - 4
        - 5
        - 6
        - 7
      * - cos
        - +2
        - +1
        - -1
        - -2
        - -2
        - -1
        - +1
        - +2
      * - sin
        - +1
        - +2
        - +2
        - +1
        - -1
        - -2
        - -2
        - -1

   the baseband sample is ``bI = I*cos + Q*sin`` and ``bQ = Q*cos - I*sin`` (each within
   -12 to +12).

Code NCO and chip position
   ``t = code_phase + code_rate`` (29 bits), ``code_phase = t mod 2**28`` and the carry
   ``a = t >> 28``. The half-chip counter ``hc`` runs from 0 to ``2L - 1`` for a code of
   ``L`` chips. When ``a`` is 1, ``hc`` is incremented, and on reaching ``2L`` it returns to
   0 and the code period count ``periods`` is incremented. A rate of at most ``2**28 - 1``
   gives at most one half-chip a sample.

Chips
   The early chip is code bit ``e = hc >> 1`` of the channel's selected code SRAM (data or
   pilot), in word ``{channel, e[11:6]}`` at bit ``e[5:0]``. The channel keeps three chip
   bits ``E``, ``P`` and ``L``. When ``a`` is 1, ``L`` takes the old ``P`` and ``P`` takes
   the old ``E``. ``E`` then takes the chip read for the new ``hc``. A chip bit of 0 stands
   for +1 and 1 for -1, so prompt and late are the early chips of the two previous half-chip
   positions, and no tap reads across a word boundary.

Accumulation
   Six accumulators (early, prompt and late, each I and Q) add ``s*bI`` and ``s*bQ``, where
   ``s`` is the sign of ``E``, ``P`` or ``L``. Each accumulator is a pair of 20-bit vectors
   in carry-save form. With ``p`` the 20-bit two's complement product, the add is
   ``sum' = sum ^ carry ^ p`` and ``carry' = (maj(sum, carry, p) << 1) mod 2**20``. The
   value is ``(sum + carry) mod 2**20``, read as a signed number. The model and the dump
   give the binary value, so the split between the vectors is free to the RTL as long as the
   parity rules below hold.

Integration end
   An integration ends in the sample in which ``periods`` reaches ``N`` (the programmed
   integration length in code periods). ``periods`` then returns to 0. The sample that ends
   the integration is included in its dump, and the accumulators start from zero with the
   next sample.

Rates
   A host write to a rate register changes the channel's host copy only. The loop takes the
   host copies of both rates at the write-back of every accepted integration end and at a
   configuration write. The checkpoint of an integration end therefore holds the rates that
   apply from the next sample on, and a restore that advances by those rates gives the same
   phases as an uninterrupted channel, whatever the host wrote in between.

Configuration write
   A write to a channel's CONFIG register restarts the channel at its next write-back. The
   phases, accumulators, ``periods`` and the chip bits become 0, ``hc`` takes the start
   half-chip from CONFIG, and both rates take the host copies. Both checkpoint slots of the
   channel lose their valid bits at once. A channel with ``enable`` at 0 holds its state and
   takes no samples.

Parity
------

Every NCO phase, NCO rate and accumulator vector carries one parity bit for each byte
(bits 7:0, 15:8, 23:16 and 27:24 of a 28-bit vector; 7:0, 15:8 and 19:16 of a 20-bit
vector), even parity. The parity travels with the vector around the loop.

- A sum vector's new parity is the XOR of the stored parities of ``sum`` and ``carry`` and
  the parity of the product, byte by byte. An NCO phase's new parity is the XOR of the stored
  parities of phase and rate and of the internal carries into each bit of the byte.
- A carry vector's new parity is computed from the majority bits as they leave the
  compressor, and a rate keeps its stored parity.
- In S4 the actual parity of every vector in the stage register is compared with the carried
  parity. Any difference is a mismatch.

A single upset in a stored phase, rate, sum or carry vector therefore shows as a mismatch at
the next S4 of that channel at the latest. The half-chip counter, the period count, the chip
bits and the configuration carry no parity. This is a known limit of the scheme.

Pipeline
--------

Each engine has four stage registers, R1 to R4, that hold the full state of one channel
each (about 460 bits). In every cycle R2 takes the S1 result of R1, R3 the S2 result of R2,
R4 the S3 result of R3, and R1 the write-back of R4. A rotation has four phases. In phase
``p`` channel ``p`` is in S1, channel ``p-1`` in S2, ``p-2`` in S3 and ``p-3`` in S4
(mod 4), so every channel comes round every fourth cycle and no register file is needed.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S1 fetch
     - carrier and code NCO adds with parity prediction; ``hc`` and ``periods`` update;
       integration-end flag; the selected code SRAM is read on every valid slot at the word
       of ``hc + 1``, which holds the new early chip when the code NCO carries. The word goes
       unused without a carry, which arrives too late to gate ``A_MEN``
   * - S2 memory
     - the selected code SRAM read, ``A_DOUT`` captured in registers at the macro; mixing to ``bI``,
       ``bQ`` for the channel's band
   * - S3 correlate
     - chip select from the captured word, chip bit shift, six products into the carry-save
       accumulators with parity prediction
   * - S4 check
     - parity of every covered vector compared; write-back or block; snapshot at an
       integration end; merges of host writes, clears and restores

Sample take
   The pop decision is a register that is set at the end of phase 3 when the FIFO is not
   empty and no engine asks for an idle rotation. It is the valid bit of channel 0's S1 in
   phase 0, and it is held so that channels 1 to 3 take the same decision in phases 1 to 3.
   The FIFO read and the sample register load happen at the end of phase 0, so the sample
   is in the sample register when channel 0 enters S2 and stays there through channel 3's
   S2. Each channel carries its valid bit from S1 to S4. A slot without a sample advances
   nothing. The sample counter ``SC`` (24 bits, shared by all engines) counts taken samples
   and increments at the end of phase 0.

Write-back
   At the end of S4 the channel's state returns to R1 only when the check passes. The write
   into R1 merges, in this order of precedence: a restore merge, a configuration write, the
   clear and rate take of an integration end, the one-bit error injection. A configuration
   write that merges at the write-back of an integration end replaces that end, so no
   snapshot is taken and no dump counts as lost. A mismatch blocks the write, so R1 keeps
   its old content, a copy of the channel ahead. The restoring flag of the blocked channel
   (outside the loop) forces that slot's valid bit to 0 and blocks its snapshots until the
   restore merges, so the copy advances nothing and is never dumped.

Restore
   A mismatch sets the channel's restoring flag and the parity fault, discards the
   integration in progress, and starts the restore in the dump unit with the target sample
   count ``T = SC + 256`` (mod ``2**24``), where ``SC`` is the count after the rotation
   whose S4 found the mismatch. The dump unit waits for any pending checkpoint of
   that channel to be written, then reads the most recently completed valid slot (six words),
   corrects single-bit errors, and computes with a serial multiplier and divider, from the
   checkpoint's sample count ``c`` and ``E = (T - c) mod 2**24``:

   - ``carrier_phase = (cp + carrier_rate * E) mod 2**28``;
   - ``u = code_phase + code_rate * E``, ``code_phase = u mod 2**28``, ``q = u >> 28``;
   - ``hc = (hc_c + q) mod 2L`` and ``periods = ((hc_c + q) div 2L) mod N``;
   - the chip bits ``E``, ``P`` and ``L`` of half-chips ``hc``, ``hc - 1`` and ``hc - 2``
     (mod ``2L``), read from the code SRAM in the restoring channel's own S1 cycles, which
     its forced-invalid slot leaves free;
   - rates from the checkpoint, accumulators 0.

   The restored state is written into the channel's slot as soon as it is computed, and the
   slot stays forced invalid until the write-back whose next S1 falls in the first rotation
   that starts with ``SC = T``, so the channel takes sample ``T`` onwards exactly as an
   uninterrupted channel would. One restore datapath serves the engine's channels in turn. The next dump carries the restored flag and covers only the
   samples from ``T``. The 256-sample margin (1,077 core cycles at the lowest sample rate
   the FIFO sustains) covers the worst restore, about 300 cycles. A restore that finds no
   valid slot, or a double-bit error in a word of its slot, stops the channel (``stopped``
   in its status, ``fault`` asserted) until its next configuration write. A configuration
   write during a restore abandons the restore without a merge and restarts the channel.
   No restore starts during a MBIST run.

   A mismatch in the S4 that merges a configuration write sets the parity bit and starts no
   restore, because the merge replaces the whole state. A mismatch in a restoring or stopped
   slot is ignored, because that slot holds a copy of another channel. A mismatch in a
   restored slot that still waits for ``T`` starts a new restore.

   The restore advances by the checkpoint's rates over the whole interval from the
   checkpoint to ``T``. If an integration end falls inside that interval after a host rate
   write, the uninterrupted channel would have changed rate there, so its phases differ from
   the restored ones. The normal case, an upset within the integration that follows the
   checkpoint, is exact. A channel restored before its second code carry since its
   configuration write takes the code's chip for ``P``, and one restored before its third
   carry for ``L``, where the uninterrupted channel still holds 0.

Dump and checkpoint
   At an integration end, when the check passes and the channel is not restoring, S4 copies
   the carry-save accumulators, phases, rates, ``hc``, flags and ``SC`` into the channel's
   entry of the snapshot buffer (four entries). A mismatch in that rotation takes no
   snapshot, writes no checkpoint and sets the channel's dump-lost bit, so the older slot
   stays the last good one. The dump unit takes entries in channel order, resolves each
   accumulator to binary, builds six 57-bit data words, encodes each as a 64-bit SEC-DED
   word and writes them to the channel's next slot. A slot loses its valid bit when its first
   word is written and gains it with the sixth, so a partly written checkpoint never replaces
   the last good one. A completed checkpoint sets the slot's ready bit and asserts ``irq``
   while enabled. A checkpoint that starts on a slot whose ready bit is still set sets the
   channel's overrun bit. A snapshot that finds the channel's entry still occupied is lost
   (dump-lost bit). A configuration write to a channel with a queued snapshot lets it be
   written without setting its valid bit. Such a checkpoint still sets ready, latest and
   overrun. It carries its own sequence number or 0, and the next checkpoint is numbered 0.
   Slots alternate for each channel, starting with slot 0 after reset, and a configuration
   write does not change the order. A host read of the state window that has waited 16
   cycles holds off the next checkpoint start, so host reads are never starved.

Checkpoint layout
   Slot ``s`` of channel ``k`` occupies state SRAM words ``16k + 8s`` to ``16k + 8s + 5``.
   Bits are given as data bits of the 57-bit payload, which the SEC-DED layout in the
   interface specification places in the 64-bit word.

   .. list-table::
      :header-rows: 1

      * - word
        - data bits
      * - 0
        - early I [19:0], early Q [39:20], flags [56:40]
      * - 1
        - prompt I [19:0], prompt Q [39:20], ``hc`` [52:40]
      * - 2
        - late I [19:0], late Q [39:20], ``periods`` [47:40]
      * - 3
        - carrier phase [27:0], carrier rate [55:28]
      * - 4
        - code phase [27:0], code rate [55:28]
      * - 5
        - sample count ``SC`` after the last sample [23:0], dump sequence number [31:24]

   The flags are restored (bit 40), an earlier dump of this channel lost (41), and the
   channel number within the engine (43:42). Unused bits are 0. The sequence number counts
   the channel's written checkpoints from its last configuration write, modulo 256, so the
   first checkpoint of a snapshot taken after a configuration write has number 0. ``hc`` and ``periods`` are
   always 0 in a checkpoint, because an integration end leaves both at 0, so the snapshot
   does not store them.

Error injection
   The ERR_INJECT register arms one fault. A state fault inverts bit ``bit`` of vector
   ``field`` of the chosen channel in the write into R1 after its next passing check that
   merges nothing else (no restore, configuration write or integration end), on a channel
   that is neither restoring nor stopped, leaving the carried parity as it was. Idle slots
   count. It is found at the channel's next S4. A checkpoint fault
   inverts one or two chosen bits of the next checkpoint word written for the chosen channel,
   after encoding.

Memories
--------

Each engine has three ``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros behind wrappers. A wrapper
ties ``A_DLY`` to 1 and ``A_BM`` to all ones, passes the BIST port from ``mbist_seq``
unchanged, and captures ``A_DOUT`` in a register right at the macro's pins.

.. list-table::
   :header-rows: 1

   * - macro
     - content
     - access
   * - code data, code pilot
     - 4 channels x 64 words (codes of up to 4,096 chips)
     - S1 reads on valid slots; restore chip reads in the restoring slot; host writes in
       idle rotations
   * - state
     - two checkpoint slots a channel, six words each
     - dump writes, restore reads, host reads, in that priority, one a cycle

A host code write waits for a rotation that no engine uses. After 32 cycles of waiting
the engine asks for the next rotation to be idle, which bounds the wait to 40 cycles.
The FIFO takes up the skipped sample. The clock to ``A_DOUT`` is 5.15 to 5.4 ns at the slow
corner, so every read is captured at the macro and used in the following stage.

MBIST
-----

The TAP's MBIST instruction starts a March C- run on all nine SRAMs, each engine's
``mbist_seq`` on its own three macros in parallel. The sequence is
``{up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}`` over the 256 words
with all-zero and all-one data. Before switching a memory to its BIST port the sequencer
asks for idle rotations and waits eight cycles with no sample taken and the dump unit
quiet. A restore that only waits for its target does not hold the run back. The TAP sets
the MBIST level on the falling TCK edge in Update-IR, and a run starts on the rise of the
synchronized level. Loading MBIST again toggles a reload flag instead, which crosses on a
synchronizer of its own, arms the enable also after ``rst_n`` and holds it low until every
sequencer is idle, so the run starts again. ``A_MEN`` and ``A_BIST_MEN`` are low in the cycle before and
the cycle after every change of ``A_BIST_EN``, also when a run is cut short by
``jtag_trst_n``, a new instruction or ``rst_n``. A run reaches the memories when its
sequencer leaves the drain after the eight quiet cycles. Every such run ends in the release
state, even one cut short by an instruction, Test-Logic-Reset or ``jtag_trst_n``, and the
release clears every checkpoint valid bit and sets the codes-lost status bit, which tells
the host to reload codes. A run cut short in the drain changes neither. ``rst_n`` clears
the valid bits and sets codes lost by itself. Done is set only by a complete run, and the
fail bits of a partial run are kept. The ``A_BIST_EN`` register has no asynchronous reset, so
that under ``rst_n`` it falls on a clock edge with both enables already low. This needs
``clk_core`` to run during a reset, which the minimum reset length of 100 ns (13 cycles)
covers. A run takes
about 2,600 core cycles.

The status reaches the TAP as one word. A sender in ``clk_core`` sends the word once it has
stood unchanged for a cycle and the previous word has been acknowledged, and the TAP loads
it once the sender's toggle has passed its synchronizer. A capture therefore always shows a
status that existed, also when ``rst_n`` clears it. Samples that arrive while the engines idle are dropped and counted
by the FIFO.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - port
     - frequency
     - domain
   * - ``clk_core``
     - ``clk_core``
     - 137.5 MHz (7.272 ns), 25 MHz in ``shift``
     - engines, FIFO read, SPI, registers, MBIST
   * - ``fe_clk``
     - ``fe_clk``
     - 32.736 MHz (30.547 ns)
     - capture and FIFO write
   * - ``tck``
     - ``jtag_tck``
     - up to 20 MHz (50 ns)
     - TAP; TDO changes on the falling edge

The three clocks are mutually asynchronous. The crossings are the FIFO's Gray pointers
(two-stage synchronizers each way), the reset release into each domain, the SPI pins into
``clk_core``, the MBIST level and reload flag from ``tck`` to ``clk_core``, and the MBIST
status back as a word with a toggle handshake.

Resets
------

``rst_n`` resets the core and front-end domains. Each domain has its own synchronizer, which
asserts at once and releases on the second rising edge of its clock. ``jtag_trst_n`` resets
the TAP alone, which also resets after five TCK cycles with TMS high.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_n``
     - 100 ns (3 ``fe_clk`` periods)
     - engines, dump units, FIFO both sides, SPI slave, registers, MBIST sequencers and
       every checkpoint valid bit, and sets codes lost; a running MBIST stops with the access
       rule kept
   * - ``jtag_trst_n``
     - 50 ns
     - TAP state (Test-Logic-Reset), instruction (IDCODE); a running MBIST stops

The minimum lengths cover the slowest clock that must see the reset: the synchronizers
assert asynchronously, and 100 ns holds the front-end domain through at least two
``fe_clk`` edges so that the write pointer and its synchronizers clear before the release.

Each domain alone behaves as follows.

- While the core domain is in reset, SPI frames are ignored, ``spi_miso`` is released and
  ``irq`` and ``fault`` are low. A frame whose ``spi_cs_n`` falls at least 21.8 ns (three
  ``clk_core`` periods) after the rise of ``rst_n`` is served, and one whose ``spi_cs_n``
  falls within 21.8 ns of that rise, before or after, is either served or ignored. The
  window is the 14.54 ns that the two pad paths may differ by and one ``clk_core`` period.
  The select synchronizer and its edge register have no reset, so they keep sampling
  ``spi_cs_n`` during a reset and a frame begun in reset is never taken for a new one.
- The FIFO accepts no sample until both of its sides are out of reset. Its write side
  releases two ``fe_clk`` edges after ``rst_n`` rises and then waits until the read side's
  reset release has crossed over. Samples before that are neither stored nor counted.
  Dropped samples are counted in ``fe_clk`` as a 3-bit Gray count that crosses into
  ``clk_core``. A W1C clear in the cycle of a new drop keeps the overflow bit set and
  restarts the count at the new drops.
- ``jtag_trst_n`` alone leaves the core running. A MBIST run in progress is stopped as for a
  new instruction, and the engines resume. It clears the TAP flops and the status sender
  directly, without a synchronizer, so a rising TCK edge within their recovery time after
  the release may be lost, and the TAP is then still in Test-Logic-Reset or already in
  Run-Test/Idle. The next edge moves the state machine.
- ``rst_n`` alone leaves the TAP state and instruction unchanged. MBIST_STATUS reads 0x4
  (codes lost alone) until the next run, because the SRAMs keep what a run or the power-up
  left in them and the chip cannot tell a reset from a power-up. A MBIST instruction still loaded starts no run after ``rst_n``
  until it is loaded again after the limit that the interface specification gives under JTAG.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - all three at speed
   * - ``shift``
     - 1
     - free (shift and capture both timed)
     - ``clk_core`` at 25 MHz clocks every scan flop
   * - ``bist``
     - 0
     - 0
     - ``clk_core`` at speed, March runs

Test
----

Full scan in six chains. In test mode the scan inputs are
``fe_data[5:0]``, the outputs ``scan_out[5:0]``, the front-end flops are clocked by
``clk_core`` through the clock mux wrapper, and the reset synchronizers are bypassed by
``rst_n``. Clock gates are ``sg13g2_slgcp_1`` cells behind the ``clock_gate`` wrapper, with
the test enable on ``scan_en``. The TAP flops stay off the chains so that the TAP works in
test mode. No chain ends on a synchronizer's first stage. The RTL declares ``scan_out`` and
drives it low. The flow replaces flops by scan flops and stitches the chains by placement.
The design has 15,353 scan flops, so a chain holds about 2,560. Each chain runs through
the flops of one clock root (a clock gate or the ungated clock) before it moves to the
next, because a shift from one gated branch into another sees the skew between them. On
route 3, where chains crossed branches at random, 2,216 of the 2,225 hold buffers on scan
paths sat on such crossings.

The chains are stitched after global placement. The scan flops of each clock root are
ordered along a serpentine of 40 um strips, the roots follow one another by the place of
their centres, and the sequence is cut into six chains whose lengths differ by one at most.
Where a chain would end on a synchronizer's first stage, that flop moves one place up. An
``sg13g2_and2_1`` gated by ``test_mode`` sits at each end of every chain, so that in
functional operation no front-end path enters a chain and ``scan_out`` stays low.

.. list-table::
   :header-rows: 1

   * - figure
     - route 4
     - route 6
     - route 8
     - route 12
   * - scan flops, TAP flops kept off the chains
     - 15,347 and 81
     - 15,347 and 81
     - 15,347 and 81
     - 15,353 and 111
   * - chain lengths
     - five of 2,558 flops and one of 2,557
     - five of 2,558 flops and one of 2,557
     - five of 2,558 flops and one of 2,557
     - five of 2,559 flops and one of 2,558
   * - hold buffers on scan data pins (``SCD``) after global route
     - 64 (route 3: 2,663)
     - 54
     - 54
     - 50
   * - shift simulation of the final netlist (``make scan-shift``)
     - SCAN PASS, 43,499 shift cycles
     - SCAN PASS, 43,499 shift cycles
     - SCAN PASS, 43,499 shift cycles
     - SCAN PASS, 43,516 shift cycles
   * - hold in ``shift`` at sign-off, slow corner
     - -3.16 ns at 14 port endpoints (the chain inputs and the front-end capture flops)
     - -0.132 ns at one endpoint, from ``fe_data[0]`` to the first flop of its chain
     - passes, +0.145 ns (+0.044 ns at the fast corner), after the ECO's delay lines
     - passes, +0.1678 ns (+0.03795 ns at the fast corner)

The shift hold misses of route 4 come from its clock-tree stage, which repaired shift hold
with ideal clocks. From 2c63598 on it repairs with propagated clocks (+0.050 ns at that stage
in route 6). Route 6 misses by 0.132 ns at one chain input after routing, since shift hold is
not repaired again after the tree stage. The timing ECO now puts a line of seven
``sg13g2_dlygate4sd3_1`` on each chain input and front-end capture flop (15 endpoints), and
hold passes in every mode and corner in ECO 7b and ECO 7e (+0.036 ns at worst,
runs/eco7e.rst) and in route 8 (+0.044 ns at worst, in shift at the fast corner,
runs/route8.rst).

Pads
----

Twelve pads a side. ``VDD`` and ``VSS`` feed the core and ``IOVDD`` and ``IOVSS`` the ring.
The order below is the one in ``pad_ring`` and in the floorplan script. It runs
anticlockwise from the north-west corner, so the west side is listed north to south, the
south side west to east, the east side south to north and the north side east to west.

.. list-table::
   :header-rows: 1

   * - side
     - pads in order
   * - west
     - IOVDD, fe_data[7], fe_data[6], fe_data[5], fe_data[4], VSS, fe_clk, VDD,
       fe_data[3], fe_data[2], fe_data[1], fe_data[0]
   * - south
     - IOVSS, VDD, test_mode, scan_en, clk_core, rst_n, VSS, jtag_trst_n, jtag_tck,
       jtag_tms, jtag_tdi, jtag_tdo
   * - east
     - irq, fault, VDD, VSS, spi_sclk, spi_cs_n, spi_mosi, spi_miso, VDD, VSS, IOVDD, IOVSS
   * - north
     - IOVSS, VSS, scan_out[5], scan_out[4], scan_out[3], VDD, scan_out[2], scan_out[1],
       scan_out[0], IOVDD, VSS, VDD

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut4mA``. ``spi_miso`` and
``jtag_tdo`` use ``sg13g2_IOPadTriOut16mA`` so that they release their bus. The 4 mA
tri-state pad gave 2.1 ns of slew into the board load at the slow corner, too slow for a
17 MHz SPI clock.

The floorplan script builds the ring. Pads stand on a 172 um pitch between 180 um corner
cells that start 140 um inside the die edge, so the first pad centre of a side lies 406 um
from the corner. The kit's I/O fillers close every gap, and each pad cell carries a 70 um
bond pad whose centre is 105 um from the die edge. Signal ports are drawn on the bond pad's
Metal5 square, because a port on its TopMetal2 lies above the top routing layer, which
route 3's sign-off failed on 30 ports. The bonding list with every bond-pad centre is
``doc/pinout.csv``.

Floorplan
---------

The core is square. It is sized so that the standard cells of the first synthesis plus the
nine SRAMs fill 52% of it. With ``A`` the cell area in mm2 and 0.839 mm2 of SRAM, the core
side is ``sqrt((A + 0.839) / 0.52)`` mm. The die adds 350 um a side for the core ring, the
pad ring with its bond pads, and the seal ring. The scripts compute the outline from the
synthesized area.

The synthesis of the frozen RTL gives the outline below. The core side is rounded to a
multiple of 30.24 um, the least common multiple of the 0.48 um site and the 3.78 um row.
The die holds twelve pads a side on a whole-micron pitch between 180 um corner cells, which
start 140 um inside the die edge.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after synthesis (67,388 logic cells, 796 ties)
     - 1,222,310 um2
   * - nine SRAMs
     - 838,625 um2
   * - core area at 52%
     - 3,963,337 um2, a side of 1,990.8 um
   * - core side
     - 66 x 30.24 = 1,995.84 um (51.7% utilization)
   * - pad pitch
     - ceil((1,995.84 + 2 x 350 - 2 x 320) / 12) = 172 um
   * - die side
     - 2 x 320 + 12 x 172 = 2,704 um
   * - middle channel
     - 1,995.84 - 2 x 784.48 = 426.9 um

The plan's estimate of about 30,000 instances is corrected to about 67,000 logic cells at
three engines, which the frozen RTL gives. Three engines stay, because the nine SRAM macros,
the March BIST on all nine and the twelve-channel peak workload fix the count.

The RTL of route 4 (0ed644e) synthesizes to 1,223,930 um2 of standard cells, 0.13% above the
figure in the table, so the outline stands. In route 4 the cells and SRAMs fill 51.8% of the
core at the floorplan, 62% after placement and 66.7% in the routed database, where sign-off
counts 1,818,863 um2 of cells.

The core is split into three horizontal bands, E0 to E2 from south to north, one a engine.
In every band the engine's logic lies between its state SRAM and its code SRAM pair, facing
both pin edges.

.. list-table::
   :header-rows: 1

   * - band
     - south edge of band
     - north edge of band
   * - E0
     - state SRAM, west, flush with the core edge, MX (pins north)
     - code pair, R0 (pins south)
   * - E1
     - state SRAM, west, MX, back to back with E0's west code SRAM
     - code pair, R0
   * - E2
     - code pair, MX, back to back with E1's code pair
     - state SRAM, west, flush with the core edge, R0

Two SRAMs that sit back to back keep a 2 um seam between them, half on each side of the
band edge. Metal2 to Metal4 are blocked in the seam, since the SRAMs' edge Metal2 shapes
would otherwise be closer than M2.b allows. The seam's width follows from the kit's SRAM
layout and rule NW.b1:

- In the kit's layout of the SRAM, the array's NWell runs in vertical strips (the bit-cell
  column wells, 0.78 um wide, and the tap columns, 1.15 um wide, 1.66 um apart side by
  side). At the array edge, the macro's top edge in its own frame, the strips reach the LEF
  outline: 0 um inside it. At the pin edge they stand 0.225 um beyond the outline (the
  layout reaches y = -0.225 um). ``scripts/sram_seam/wells.py`` measures both.
- Back to back, the macros face each other with their array edges (R0 below, MX above), so
  facing strips stand exactly the seam apart. No two SRAMs face each other with a pin edge.
- Sign-off's DRC reads the SRAM as a black box and keeps of it the array NWell strips
  without the taps that tie them, so strips of facing SRAMs count as wells of different
  nets, for which NW.b1 asks 1.8 um.
- The plan keeps 0.2 um beyond that, so the seam is 1.8 + 0.2 = 2.0 um. Its half, 1.0 um,
  lies on the 0.005 um grid that the floorplan places the SRAMs on.

At the 1 um seam of route 9, sign-off counted 780 NW.b1 markers: one across the seam for
each facing pair of strips, 1.0 um long (260 at the E0 to E1 seam and 520 at the E1 to E2
seams). The floorplan check (``make check-floorplan``) holds ``SEAM_GAP_UM`` to this
minimum and measures the facing wells of every pair of SRAMs as placed; it fails at 1 um.
The kit's deck on two full SRAM layouts back to back, wells and taps included (``make
sram-seam``), still checks the seam as drawn.

Every SRAM keeps a 20 um halo free of rows. The macros stand as follows at the 2 um seam (the
floorplan of route 10 and route 11; route 4 to route 9 had each facing SRAM 0.5 um nearer its seam), in die
coordinates, with the core from (354.24, 355.32) to (2350.08, 2351.16) um.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower left (um)
     - upper right (um)
   * - E0 state
     - MX
     - 354.24, 355.32
     - 1138.72, 474.10
   * - E0 code data, code pilot
     - R0
     - 354.24 and 1565.60, 900.82
     - 1138.72 and 2350.08, 1019.60
   * - E1 state
     - MX
     - 354.24, 1021.60
     - 1138.72, 1140.38
   * - E1 code data, code pilot
     - R0
     - 354.24 and 1565.60, 1566.10
     - 1138.72 and 2350.08, 1684.88
   * - E2 code data, code pilot
     - MX
     - 354.24 and 1565.60, 1686.88
     - 1138.72 and 2350.08, 1805.66
   * - E2 state
     - R0
     - 354.24, 2232.38
     - 1138.72, 2351.16

The code SRAMs of each pair sit flush with the west and east core edges. The rest of the
width (core width less 1,569 um) is one middle channel, aligned across the strips, that
carries the sample bus, the register bus, scan, MBIST control and the clock trunk between
bands on Metal2 and Metal4. A channel under 100 um sends the floorplan back to review. The
sample FIFO lies at the west end of E1 beside the west pads, the SPI slave and registers at
the east end of E1, the TAP and clock and reset logic in E0's south-east, and the scan
outputs at E2's north edge between the state SRAM and the keep-out. The 250 um square at the
north-east core corner, from (2100.08, 2101.16) to (2350.08, 2351.16) um, is a placement
blockage and a routing blockage on Metal1 to Metal5. Its rows are cut back to its west edge,
so that no Metal1 followpin enters it.

SRAM walls
----------

Two SRAM rows stand away from the core edge: E0's code pair with E1's state SRAM on top of
its west macro (y 901.3 to 1139.9 um), and the code pairs of E1 and E2 back to back (y 1566.6
to 1805.2 um). Each is a wall across the core between two engine bands. The macros block
Metal1 to Metal4 and carry the SRAM straps on Metal5, so a signal crosses a wall only
through the gap between its west and east macros, the middle channel from x 1138.7 to
1565.6 um. The state SRAMs of E0 and E2 lie on the core edge and wall off nothing.

The placer and ``repair_design`` estimate a net by its Steiner tree, which runs straight
over the macros, while the router takes it round through the gap. A net whose driver and
loads lie on either side of a wall, both away from the gap, is therefore routed several
times longer than its estimate, and nothing before routing repairs it. In route 4 a
write-data net of the code memories was routed to 0.98 pF and 5.1 kOhm and reached
``A_DIN[25]`` of E2's data code SRAM with 4.4 ns of slew against a limit of 0.595 ns. It is
the worst of the 33 ``A_DIN`` pins in the electrical item of route 4's sign-off.

The placement script therefore gives such nets their path through the gap before any
repair, right after the chains are stitched (``flow/scripts/walls.tcl``). The walls are
the rows of SRAMs that touch neither the north nor the south core edge, with macros less
than 10 um apart merged into one row, and the gap of a wall is the widest free span of its
row. The nets considered are the signal nets with a cell driver, no port and at most 300
loads, because wider nets are buffered by ``repair_design`` along their own tree. A load in
another band than the driver is taken when neither it nor the driver lies within the gap's
x range. The loads taken are grouped by band, and each group gets an ``sg13g2_buf_4`` of its
own, placed 15 um beyond the wall on the loads' side, in the mouth of the gap, at the loads'
mean x kept 15 um inside the gap. The buffer is marked do-not-touch so that the repairs keep it, and every
estimated path across a wall then runs through the gap, as the routed wire will.

Global routing also closes the free band between the pad ring and the die edge on Metal1
to Metal5, which would otherwise serve as a detour round the walls across the pads, and opens
it again afterwards. Route 4 had this, but no wall buffers. The next run is the first with
them.

Pin diodes
----------

The SRAMs and the pad cells are read by the router and by OpenROAD's antenna check only
through their LEF abstracts. The check sees neither the metal nor the gates inside them, and
counts a driver's diffusion whatever metal joins it to the gate. An SRAM input's own wire
already takes up to 41% of the technology LEF's ratio, so a net that reaches such a pin
over a higher metal than the one that joins it to its driver can break the kit's antenna
ratio in the GDS while the check passes it.

After the clock tree, the flow therefore places an ``sg13g2_antennanp`` in front of each
signal input of an SRAM or a pad cell, just outside the SRAM's 20 um halo or at the core's
edge in front of a pad, and one beside each gate that such a block drives, on every net that
reaches no port (``flow/scripts/diodes.tcl``). A short wire on the low metals then joins the
diode to the pin, whatever route the rest of the net takes. Each diode records the pin that
it serves. The repairs at global route and in each ECO round can buffer a net and leave a
diode on the driver's side, or give a block's output a new gate, so after each of them the
flow moves every diode back onto its pin's net and adds the diodes that are missing, before
the cells are legalized. The route and each ECO round check that every such pin has its
diode on its net, and stop otherwise. ``repair_antennas`` still repairs the rest of the
design after the global and the detailed route.

The GDS is held to a strict copy of the kit's antenna deck, in which a diode or a driver
counts on a layer only where the metal up to that layer joins it to the gate, with the
SRAMs' and pad cells' own layouts in place (``make antenna-strict``).

Power grid
----------

A core ring on TopMetal1 and TopMetal2 takes current from the six VDD and six VSS pads, each
of which is tied to its ring side by straps of its own. TopMetal1 carries vertical and
TopMetal2 horizontal stripes over the core in VDD and VSS pairs, tied down to the Metal1
followpins. Over each SRAM strip, Metal5 straps cross the macros' Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` stripes and tie up to TopMetal1. They are 2.4 um wide at a 30 um
pitch. Only the top metals cross the keep-out, with no vias down.

The limit is 2% static drop a rail at 1.25 times peak power, so 1.6% (19.2 mV at 1.2 V) at
peak. Current density is held below 70% of the technology LEF's DC limit at 1.25 times peak
by the project's own check on the per-segment currents of the IR analysis
(``make current-density``).

The grid is sized for the power that the route 3 sign-off measured, 165.4 mW at peak, so
206.8 mW and 172 mA a rail at 1.25 times peak. In that analysis the west VSS pad carried
55.3 mA and the west VDD pad 46.0 mA at 1.25 times peak, because the west side has a single
supply pair and the north and south pads reached the ring only through the pad ring. Every
pad connection is sized for 60 mA. A strap is at most 24 um wide, below the 30 um above which
the kit's layout rules ask for slits in metal (Slt.c), and a pad gets two where the stripes
leave room.

.. list-table::
   :header-rows: 1

   * - part
     - size
     - current at 1.25 times peak
     - density or drop
   * - pad strap, on TopMetal2, or TopMetal1 for VSS on the north and south sides
     - 24 um wide, 30 to 60 um long, one or two a pad
     - 60 mA a pad
     - 2.5 mA/um (16% of 16 mA/um), at most 2.1 mV
   * - TopVia2 array, strap to ring and strap to a VSS pad's rail
     - 60 cuts (24 x 10 um) and 108 cuts (24 x 18 um)
     - 60 mA
     - 1.0 mA a cut (10% of 10 mA)
   * - core ring
     - 10 um on TopMetal1 and TopMetal2, 2 um apart, 4 um from the core
     - at most 30 mA each way from a pad
     - 3.0 mA/um (20% of 15 mA/um)
   * - stripe pairs
     - 6 um VDD and VSS stripes 4 um apart, 21 pairs at a 98.39 um pitch, the outer pairs
       6 um inside the core edges
     - 172 mA over the core
     - 3.6 mV (0.0737 x 172 mA x 0.29 ohm/sq, a square fed on four sides)
   * - followpins
     - 0.44 um on Metal1
     - 0.234 mA, the busiest half pitch (49 um) of a rail in route 3
     - 0.53 mA/um (53% of 1 mA/um)
   * - via stacks, Metal1 to TopMetal1
     - 14 cuts a layer under a 6 um stripe
     - 0.47 mA, both sides of a stripe
     - 0.034 mA a cut (8% of 0.4 mA)

The sheet resistance of the stripe pairs is that of TopMetal1 (0.021 ohm/sq) and TopMetal2
(0.0145 ohm/sq) over 6 um in every 98.39 um, 0.34 and 0.24 ohm/sq, whose geometric mean is
used. The followpins end at the core edge and take current only from the stripes. Tied to the
ring, as in route 3, they run beside the top metals from the ring into the core and carry its
current, up to 0.40 mA at 1.25 times peak there. Every TopMetal2 stripe must reach both ring
sides, and every pad needs a strap to its ring side. The ring's pad connections in OpenROAD
(``-connect_to_pads``) sat in the filler gaps, stopped 2 um short of the north and south ring
sides and kept most TopMetal2 stripes off the west and east ones, so the grid script draws
the pad straps itself, 2 um from every other supply shape.

The kit's I/O documentation rates only the output drivers, at 4, 16 and 30 mA (its drive
strength simulation, SimOutDriveStrength, sections Sink current and Source current), and
gives no current for the supply pads. Its cell library datasheets (sg13g2_io Cell Library,
one a corner, sections SG13G2_IOPADVDD and SG13G2_IOPADVSS) list only area and leakage for
``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``. In the kit's layout of these pads and of the I/O
fillers, the ring rails of the abstract are the drawn metal, 18 um wide on Metal3, Metal5 and
TopMetal1 and 15.8 um on Metal4, unbroken from cell to cell, so the check judges them like any
wire, across the current. The analysis joins a pad cell's pins without resistance, so the
pad's own metal between its bond pad and its rails is not judged. The check prints each supply
pad's current with that note.

The analysis puts nodes on the row cells' supply pins as well as on the followpins, and strings
a followpin's nodes through the pin nodes beside it, so that the rail's current runs, in the
analysis, through the fingers of the cells' pins off the rail. In route 6 that put 0.155 mA
(0.194 mA at 1.25 times peak) through a 0.26 um finger of one ``sg13g2_buf_4`` whose own power
is 0.78 uW, 0.65 uA. A row cell's supply pin meets one rail only, so its metal off the rail
carries that cell's own current. The check therefore judges a link with an end on a row cell's
pin, away from every grid wire, with the lesser of the analysis's current and the largest own
current of the cells whose pins hold that end (the cell's power in sign-off's power report over
1.2 V, times 1.25), at the narrowest metal along it. Macro and pad pins, which can carry the
grid's current beside it, keep the analysis's current. With every cell's power raised a
thousandfold the check fails again at route 6's 74.4%.

Route 4 draws 174.4 mW on the peak workload at the typical corner (136.8 mW internal and
37.6 mW switching, of which 55.3 mW in the clock network and 17.4 mW in the SRAMs), 5% above
the power that the grid was sized for, so 218.0 mW and 181.7 mA a rail at 1.25 times peak. Its grid has
21 pad straps. The table compares the sizing with route 4's sign-off, which gives the static
drop at peak, and with ``make current-density`` on that sign-off's IR analysis, which gives
the densities at 1.25 times peak.

.. list-table::
   :header-rows: 1

   * - quantity
     - sized for
     - route 4
     - route 6
     - route 8
   * - static drop at peak
     - 19.2 mV (1.6%)
     - 8.0 mV (0.67%) on VDD, 8.7 mV (0.72%) on VSS
     - 7.48 mV (0.62%) on VDD, 8.84 mV (0.74%) on VSS
     - 7.63 mV (0.64%) on VDD, 8.65 mV (0.72%) on VSS
   * - supply pad current
     - 60 mA a pad
     - 25.2 to 35.2 mA on VDD pads, 24.4 to 38.2 mA on VSS pads
     - 25.3 to 35.3 mA on VDD pads, 24.7 to 38.3 mA on VSS pads
     - 25.3 to 35.3 mA on VDD pads, 24.7 to 38.4 mA on VSS pads
   * - pad straps, ring and stripes, TopMetal1 and TopMetal2
     - 16% (straps) to 20% (ring)
     - 12.2% on TopMetal1, 13.3% on TopMetal2
     - 12.2% on TopMetal1, 10.0% on TopMetal2
     - 12.2% on TopMetal1, 10.1% on TopMetal2
   * - TopVia2
     - 10%
     - 10.2%
     - 10.8%
     - 10.8%
   * - Metal1
     - 53%
     - 68.0%, a 0.26 um wide segment at (2137.9, 873.2) um, just south of the halo of E0's
       east code SRAM
     - 74.4%, a 0.26 um wide shape inside a cell's VSS pin at (765.4, 1541.9) um (runs/route6.rst);
       50.7% on a 0.44 um followpin at (1110.4, 2207.5) um with pin links judged at the
       cell's own current (runs/route7.rst)
     - 50.7% on a 0.44 um followpin at (1110.4, 2207.5) um, pin links judged at the
       cell's own current (runs/route8.rst)
   * - via stacks, Metal1 to TopMetal1
     - 8%
     - at most 9.6% on Via1 to Via4; 16.7% on TopVia1, at an SRAM strap over E0's east code
       SRAM
     - at most 8.5% on Via1 to Via4; 16.8% on TopVia1
     - at most 9.9% on Via1 to Via4; 16.8% on TopVia1

Metal1 stands closest to its limit: 2 points under 70% in route 4, and in route 6 (175.95 mW
on the peak workload) 4.4 points over it on a cell pin's finger, or 19.3 points under it
once such a finger is judged at its cell's own current; route 8 (176.09 mW) reads 50.7%. The SRAMs' share of these figures is
an estimate, because the kit's SRAM Liberty gives one energy figure per access on each pin
and no leakage, and of a macro's own grid the drop analysis sees only the Metal4 stripes of
its abstract. IOVDD and IOVSS are not analyzed, since they feed no core cell.

Route 4's DRC found two TopMetal2 spacing markers (TM2.b, under 2.0 um) where pad straps meet
other TopMetal2 supply shapes, at (279.8, 1107.9) um beside the west VDD pad and at (2424.2,
1796.0) um beside the upper east VDD pad. Since the straps stop at the pad's pin (f04fbb8), route 6's DRC
finds none.

Clock tree
----------

The kit limits every net to a fanout of 8, clock nets too, so the tree's leaves drive 8
flops at most and a root that the tree builder gives more clusters than that gets one
more level. The SRAM clock pins are taken off the tree before it is built and hung on
the register tree beside their capture registers.

A clock gate sits ahead of its whole subtree, so its clock pin is early by the subtree's
delay and its enable path loses that time. A gate with more than 48 flops is therefore
cloned before the tree is built, one clone for each compact group of its flops. The tree
builder does not balance gated subtrees against the ungated flops (the 24 flops of a
target gate arrived 1.1 ns early), so buffers ahead of each gate bring its group's mean
arrival to a target. The targets are the ungated flops' mean plus a useful skew of
0.6 ns for stage 1, 0.7 ns for the restore targets and 0.3 ns for the snapshot entries,
which load stage 4 straight from its flops.
Every gate enable comes from the parity check of stage 4 and gains that time, and each
skew is less than the slack of the paths that the group launches.

The tree is built from ``sg13g2_buf_4`` and ``sg13g2_buf_8`` cells with an ``sg13g2_buf_16``
root, in clusters of at most 8 sinks within 60 um and with a buffer every 100 um of trunk,
on Metal2 to Metal5 without non-default rules. The tree of route 4 is as follows. Arrival
times at the clock-tree stage are on placement parasitics, and the others are route 4's
sign-off at the slow corner unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - route 4
   * - clock nets given to the tree builder
     - 161
   * - ungated register sinks of ``clk_core``
     - 9,073, in 1,549 clusters
   * - clock gates
     - 27 of the netlist and 129 clones
   * - buffers ahead of the gates, and the gated groups' mean arrival
     - 976 buffers; from 0.050 ns before to 0.172 ns after their targets, against 4.039 ns
       for the ungated flops
   * - SRAM clock pins
     - nine, each through a buffer of its own on a register leaf net of fanout 6
   * - ``fe_clk``
     - 97 sinks; the root's 16 loads split over two buffers
   * - clock cells after global route
     - 4,794 (122,599 um2)
   * - clock power on the peak workload, typical corner
     - 55.3 mW of 174.4 mW
   * - ``clk_core`` mean arrival
     - 3.58 ns (2.23 ns at the typical and 1.48 ns at the fast corner)
   * - clock skew figure of the sign-off report
     - 1.46 ns, which contains the useful skew above
   * - skew of the port registers
     - 1.10 ns on ``tck`` (limit 1.5 ns), 0.006 ns on ``fe_clk`` (limit 0.92 ns), and in
       ``shift`` 1.00 ns on ``clk_core`` (limit 1.2 ns)
   * - clock pin slew, typical corner
     - 281.6 ps at three pins against 150 ps (``stage2[260]`` of each engine)

The three slow clock pins hang on an inner net of the tree, 360 um from its driver, where
the tree builder left them beside the next level's buffers.

Timing budget
-------------

At the slow corner a stage has 7.272 ns, less 0.22 ns setup uncertainty, about 0.35 ns of
5% derate and about 0.3 ns of clock skew and setup, so about 6.4 ns of logic and wire, of
which a scan mux takes 0.18 ns. An SRAM read leaves about 1.3 ns after clock to output,
which is why its capture register sits at the pins. SPI, ``irq``, ``fault`` and the resets
are asynchronous and held to two core periods (14.54 ns) between pad and flop by
``set_max_delay``, because their synchronizers must see them within a bounded skew. FIFO
pointers are bounded to one core period so that a Gray code change reaches the
synchronizer as a single-bit step.

Integration notes
-----------------

Instance names are fixed, because the floorplan and the constraints find objects by them:
``u_pads``, ``u_clock_reset``, ``u_fifo``, ``u_spi``, ``u_regs``, ``u_tap`` and
``g_engine[e].u_engine`` at the top; ``u_loop``, ``u_dump``, ``u_code_data``,
``u_code_pilot``, ``u_state`` and ``u_mbist`` in an engine; ``u_macro`` in an SRAM wrapper.
Every cell that must stay is a kit cell behind one of three wrappers: ``clock_gate``
(``sg13g2_slgcp_1``), ``clock_mux`` (``sg13g2_mux2_1``) and ``synchronizer`` (two flops).

The engine's ports, all in ``clk_core``:

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - 1
     - in
     - core clock, synchronized core reset, clock gate test enable
   * - ``rotation_phase``
     - 2
     - in
     - phase of the rotation, shared by all engines
   * - ``take``
     - 1
     - in
     - the rotation's pop decision, a register set at the end of phase 3, held phases 0 to 3
   * - ``sample``
     - 8
     - in
     - sample register, loaded at the end of phase 0 of a taken rotation
   * - ``sample_count``
     - 24
     - in
     - ``SC``, incremented at the end of phase 0 of a taken rotation
   * - ``idle_request``
     - 1
     - out
     - the next rotation must be idle (sampled in phase 3)
   * - ``bus_request``, ``bus_write``
     - 1
     - in
     - one-cycle access request from ``host_regs`` and its direction
   * - ``bus_address``
     - 10
     - in
     - engine address: channel registers ``16k + r`` (0x000 to 0x03F), code data 0x100 to
       0x1FF, code pilot 0x200 to 0x2FF, state 0x300 to 0x3FF
   * - ``bus_write_data``
     - 64
     - in
     - write data, held until acknowledge
   * - ``bus_ack``, ``bus_read_data``
     - 1, 64
     - out
     - one-cycle acknowledge, at most 48 cycles after the request, with the read data
   * - ``channel_ready``, ``channel_fault``
     - 4, 4
     - out
     - a channel has a ready slot; a channel has a fault bit set (registered)
   * - ``mbist_enable``
     - 1
     - in
     - synchronized MBIST instruction level; a fall cuts a run short
   * - ``mbist_running``, ``mbist_done``, ``mbist_fail``
     - 1, 1, 3
     - out
     - March status of the engine's three SRAMs (data, pilot, state)

``sample_fifo`` drives ``rotation_phase``, ``take``, ``sample`` and ``sample_count`` from
its read side and ORs the engines' ``idle_request`` into the pop decision. ``host_regs``
serves the global registers itself and passes channel and window accesses to the engine
that the address names.

Each engine, its loop and its dump unit keep a local copy of the rotation phase, which
counts from the same reset in every cycle, so that the phase decode does not fan out across
the die. Assertions hold each copy equal to ``rotation_phase``. The slot count and its
comparison with a restore target are registered a cycle ahead, which relies on ``SC``
changing only at the end of phase 0. R1 and the restore target counts are clock gated by
their load. The snapshot entry registers load in every integration-end rotation, and only
the entry's bookkeeping waits for the S4 check, so an entry loaded in a failing rotation
stays free and is never read.
