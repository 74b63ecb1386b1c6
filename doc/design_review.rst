Design review
=============

The plan was reviewed against the requirements alone, by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and corners,
clock and power plans, and the design's own hazards. Each fault below was shown with a
failing case, and the plan carries its fix. The fifth column names the bench run, check or
flow run that covers it, and the last gives the result. Bench runs are named by their
plusargs (``test=errors`` is the run started with ``+test=errors``). A bench run that passes
in route 6, route 8 (the release runs), ECO 8c (route 8's database after a third ECO
round, runs/eco8.rst), route 9 (the present flow's ECO rounds on route 8's routed
database, runs/eco9.rst) and route 11 (release 1.1 on the 2 um seam, runs/route11.rst) passed each database's sign-off on the RTL (bench) and on the synthesized and
routed netlists from three random start states and from all ones (gatesim).

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 24 17 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - DR-1
     - The sample was loaded at the start of a rotation, so channel 3, whose S2 falls in the
       next rotation's first cycle, mixed sample ``n + 1`` with the NCO state of sample
       ``n``, and an idle rotation gave it sample ``n`` twice. Channels 3, 7 and 11 were
       biased by one sample.
     - serious
     - The pop decision is taken at channel 0's S1, the sample is held from channel 0's S2
       through channel 3's S2, and each channel carries its own valid bit from S1 to S4.
     - ``test=workload``: dumps of all twelve channels equal the model's, with idle
       rotations present
     - passes in route 6, route 8, ECO 8c, route 9 and route 11, with no sample dropped on the peak workload
   * - DR-2
     - A restore reloaded the phases of the last dump. An upset 0.4 ms into a 1 ms
       integration left the code replica about 409 chips behind the signal, and rates
       written after the dump were lost.
     - serious
     - Checkpoints record the sample count, and the restore advances phases, chip position
       and period count by rate times the elapsed samples up to a fixed target.
     - ``test=errors``: injection mid-integration; the dumps after the restored one equal
       the model's uninterrupted dumps; ``test=triple``: a slot word that SEC-DED corrects
       into a half-chip of 4 starts the restored channel four half-chips ahead
     - ``test=errors`` and ``test=triple`` pass in route 6, route 8, ECO 8c, route 9 and route 11
   * - DR-3
     - With no checkpoint for the channel's current assignment (after reassignment,
       power-up or MBIST, whose all-zero words decode cleanly), a restore loaded another
       satellite's state or zero rates.
     - serious
     - Each slot has a valid bit, cleared by ``rst_n``, MBIST and CONFIG writes. A restore
       with no valid slot or a double-bit error stops the channel and asserts ``fault``.
     - ``test=restart``: injection before the first dump after a CONFIG write;
       ``test=mbist``: injection after MBIST; ``test=errors``: double-bit error in the slot
     - all three pass in route 6, route 8, ECO 8c, route 9 and route 11
   * - DR-4
     - An upset found in S4 in the rotation where the integration ended was still copied
       into the snapshot, dumped with fresh check bits, and became the last good
       checkpoint.
     - serious
     - The snapshot and the slot switch are gated by the same S4 check. Such a dump is
       reported as lost and the older slot stays valid.
     - ``test=rotation``: injection swept across the dump rotation; no bad dump is reported,
       the lost bit is set, and the restore uses the older slot
     - passes in route 6, route 8, ECO 8c, route 9 and route 11
   * - DR-5
     - MBIST raised ``A_BIST_EN`` while S1 held ``A_MEN`` high and a dump write could be
       in progress, against the macro's rule of no access in the cycle on each side of the
       change. The run then left zeros that channels and restores used unnoticed.
     - serious
     - The sequencer idles the engines and waits for the dump unit, keeps ``A_MEN`` and
       ``A_BIST_MEN`` low around every ``A_BIST_EN`` change (early stops too), clears the
       valid bits and sets codes lost.
     - ``test=mbist``: run started while channels track and a dump is pending, run cut short
       by ``jtag_trst_n``; ``test=resets``: runs cut by ``rst_n`` across the start and 5 us
       in; assertion on the macro pins in ``state_sram`` and ``code_sram``, held through
       ``rst_n``
     - both runs pass in route 6, route 8, ECO 8c, route 9, route 11 and route 12, with the assertions on in the RTL runs. ``make gl-mbist``
       passes on route 6's, route 8's, ECO 8c's, route 9's, route 11's and route 12's final netlists (nine SRAMs, four start states)
   * - DR-6
     - At 17 MHz SCLK the slave changed MISO after the launching edge plus two
       synchronizer stages and an edge detect, so MISO settled about 27.6 ns into a 29.1 ns
       half period.
     - serious
     - MISO changes on the detected sampling edge and its first bit is driven at the fall
       of ``spi_cs_n``, so each bit has a whole SCLK period.
     - ``test=spi``: reads at the highest SCLK with the master sampling on its rising edge;
       timing run: the ``spi_miso`` maximum-delay path
     - ``test=spi`` passes in route 6, in route 8, in ECO 8c, in route 9, in route 11 and in ECO 7e's sign-off. The ``spi_miso`` path has
       9.17 ns of slack against its 14.54 ns bound at the slow corner in ECO 7e's sign-off
       (route 4: 9.11 ns)
   * - DR-7
     - The code pair strip with three channels was 1,849 um wide, but 52% utilization with
       real cell areas gives a core of about 1.72 to 1.78 mm.
     - serious
     - Code SRAMs sit flush with the west and east core edges, and the remaining width is
       one middle channel. A channel under 100 um sends the floorplan back to review.
     - floorplan check in CI (utilization, macros inside the core, channel width); global
       route overflow at the first placement run
     - route 4, route 6 and route 8 (one floorplan): core 1,995.84 um at 51.8%, middle channel 426.9 um, every SRAM inside the
       core, no global-route overflow. The floorplan check passes in CI (placement 9)
   * - DR-8
     - The engine-count rule, applied to a raw instance count that ABC buffers roughly
       double, could pick two engines and eight channels.
     - serious
     - The count is the size check's logic cells, buffers and ties aside, taken at three
       engines, and the channel count and workload follow ``NUM_ENGINES``.
     - first synthesis: the count and the choice of ``NUM_ENGINES`` in the runs table
     - the first synthesis counts 64,134 logic cells at three engines, and ``NUM_ENGINES``
       stays 3. Route 4's size check counts 67,505 (at most 90,000)
   * - DR-9
     - The early tap at half-chip 127 of a word, and the late tap at half-chip 0, fell in a
       word that S1 had not read, giving wrong chips on about 0.8% of samples.
     - minor
     - S1 reads the word holding the early chip, and prompt and late come from the two
       earlier early chips kept in the channel state.
     - ``test=workload``: codes whose chips differ across every word boundary, dumps
       against the model
     - passes in route 6, route 8, ECO 8c, route 9 and route 11
   * - DR-10
     - The flop count was about 7,400, but stage registers, snapshots and SRAM captures
       alone hold about 8,700.
     - minor
     - About 9,200 flops, chains of about 1,530 and about 0.8 mm2 of cells.
     - first synthesis: the flop count in the runs table; scan chain lengths in the
       floorplan check
     - the count came out higher still, 14,954 flops at the first synthesis and 15,428 in
       route 6 and route 8, in chains of 2,557 and 2,558 (``make scan-shift`` passes on
       both, on ECO 8c, on route 9 and on route 11). The plan carries
       these figures
   * - DR-11
     - E0's west channel ran into E1's state SRAM, which covered it, so the channels were
       not aligned across strips.
     - minor
     - One middle channel only, with E1's state SRAM back to back over E0's west code SRAM.
     - floorplan picture and the floorplan check in CI
     - route 4, route 6 and route 8 have the one middle channel (426.9 um) and E1's state SRAM 1 um above E0's
       west code SRAM; from 66d925b the seam is 2 um (seam run A, runs/route10.rst; route 11, runs/route11.rst), with the same channel. The
       floorplan check passes in CI (placement 9; on 66d925b, 27 min 41 s; on 81c1e7c, 37 min)
   * - DR-12
     - A checkpoint is taken at sample 0 of a 1 ms integration. The host raises the carrier
       rate by 500 Hz at sample 16,368 and an upset is caught at sample 24,552. Multiplying
       the last written rate by all 24,552 samples adds 0.375 cycle where 0.125 is true, so
       the channel resumes 90 degrees off.
     - serious
     - Rate writes change only the host copies. The loop takes them at an accepted
       integration end or a CONFIG merge, the checkpoint stores the rates that follow it,
       and the restore uses the stored rates.
     - ``test=errors``: rate change between checkpoint and upset; the dumps after the
       restored one equal the model's
     - passes in route 6, route 8, ECO 8c, route 9 and route 11
   * - DR-13
     - Channel 1 fails in S4 while channel 0 is in S1. The blocked write leaves a copy of
       channel 0 with good parity in channel 1's slot, which advances during the restore
       and, if channel 0's integration ends, is dumped and checkpointed as channel 1.
     - serious
     - A restoring flag per channel, outside the loop, set by the mismatch, forces that
       slot's valid bit to 0 and blocks its snapshots until the restored state merges.
     - ``test=errors``: an upset on channel 1 found just before channel 0's integration
       end; no dump of the blocked channel appears until after the merge
     - passes in route 6, route 8, ECO 8c, route 9 and route 11
   * - DR-14
     - With dumps aligned, channel 3's snapshot waits in the buffer when the host
       reconfigures the channel. The queued dump then marks its slot valid, and a later
       upset restores the old satellite's phases.
     - serious
     - A CONFIG write lets the channel's queued snapshot be written without its valid bit,
       and abandons a running restore.
     - ``test=restart``: CONFIG write with a queued snapshot, then an upset before the first
       new dump; the channel stops
     - passes in route 6, route 8, ECO 8c, route 9 and route 11
   * - DR-15
     - With 1 ms integrations and codes streaming, the host starts reading dump ``n`` about
       2 ms after it was written, and dump ``n + 2`` overwrites the slot while the host
       reads it. Every word passes SEC-DED, so the mixed dump goes unnoticed.
     - serious
     - Each slot has a ready bit that the host clears after its last word, and a sticky
       overrun bit is set when a checkpoint starts on a slot that is still ready.
     - ``test=restart``: a slot left ready over two integrations; the overrun bit is set
     - passes in route 6, route 8, ECO 8c, route 9 and route 11
