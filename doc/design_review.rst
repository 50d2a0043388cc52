Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, each working concrete cases through it. Every fault that they could show
is listed below with its fix and the test or run that covers it. A finding
stays open until that test or run exists and passes. The last column gives
its state at the commit that last changed this table, and bench results are
from ``signoff run signoff/rta_top.toml --only bench`` on that commit. That
command leaves out the second bench, which holds ``reset_skew``,
``lost_first`` and ``reset_burst``, so those three runs were made on their
own, in both simulators.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by, state
   * - R1
     - high
     - SRAM clock pins clocked 60 ps after their drivers need 118 ps of
       hold on every SRAM input, two or three hold buffers on each of
       6,624 inputs, well over the 7% hold-buffer allowance
     - tap each SRAM clock about 60 ps early, one stage up the tree
     - SRAM clocks 44 to 84 ps early in the routed partition (run 4).
       Hold buffers take 1.29% of cell area in the partition and 2.97% at
       the top (``make check-cells`` on M19), and hold is clean at FF in
       sign-off at both levels (runs 39 and 43). Closed.
   * - R2
     - high
     - a ramp of exp(-j(phi + 2πkτ/4096)) adds the delay twice
     - ramp exp(j(2πkτ/4096 - phi)), k signed, one sign convention in the
       specification
     - bench run ``fractional`` (10.5 samples and a phase, flat derotated
       pilots) passes
   * - R3
     - high
     - a window move between two pilot symbols turns the next Doppler sum
       by up to 180 degrees and leaves the bins off centre
     - the offset applies from the symbol that the FFT cut with it, bins and
       delays shift there, and the pair that spans it is not used
     - bench run ``window_move`` passes
   * - R4
     - high
     - a toggle crossing lets either reset alone load defaults or a
       half-written set into the core
     - shadow copy with a four-phase request and acknowledge, each reset
       idles only its own half
     - bench runs ``reset_core`` and ``reset_fabric`` pass
   * - R5
     - high
     - ``hresetn`` through a synchronizer drops the first transfers after
       the bus reset
     - ``hresetn`` resets the slave directly and is timed as an AHB-Lite
       input
     - bench run ``reset_fabric`` (write and read-back in the first
       cycle) passes
   * - R6
     - high
     - a long read-out stall lets the next ramp write overwrite words still
       to be broadcast
     - the next ramp write starts only after the last ramp word of the
       symbol has been broadcast
     - bench run ``long_stall`` passes
   * - R7
     - medium
     - ``scan_en`` with a 2 ns tester budget fails setup into the next
       phase by about 1 ns
     - ``scan_en`` changes only in a tester cycle with no scan clock
       pulse, and the capture constraints carry a multicycle of two from
       the port
     - The scan shift simulation drives the protocol and passes at both
       levels on M19. Capture setup and hold pass in sign-off at both
       levels (runs 39 and 43). Closed.
   * - R8
     - medium
     - phase 0 joins the top's ``clk`` tree, its ``hclk`` tree and
       ``u_antenna0`` with nothing to balance them
     - the six clock muxes stand together at the die centre and phase 0 is
       one skew group
     - ``make check-skew`` on M19 gives 77.1 ps on phase 0 and 18.6 ps on
       phases 1 to 3, against 120 ps. Closed.
   * - R9
     - medium
     - the first pilot symbol after power-up or a core reset is compared
       with unwritten Doppler SRAM words
     - a valid flag per pilot store, cleared by reset and by a pilot
       configuration change
     - bench runs ``reset_core`` and ``powerup`` pass, and so does the
       four-state simulation of every reset alone (``make fourstate``)
   * - R10
     - medium
     - a 20 ms pilot period cannot be placed with a 9-bit symbol number
     - ``fft_symbol`` carries three frame bits, and the pattern is a
       period and offset in slots, with a mask of symbols
     - bench run ``pilot_period`` passes
   * - R11
     - medium
     - an eight-entry output queue never clears a 12-cycle hold round trip
     - sixteen-entry queues
     - bench runs ``stalls`` and ``hold`` pass
   * - R12
     - low
     - the partition area counted bare SRAMs where halos belong
     - outline set at RTL freeze from measured cell area
     - ``make check-floorplan`` passes on the placed partition at 61.5%
       utilization (commit 3112bda)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by, state
   * - S1
     - high
     - pilots in symbols 4 and 8 of one slot in every 20 give pair spacings
       of 4 and 276 symbols, so at 100 Hz the phase steps read +5.1 and
       -5.1 degrees and the loop settles at 0 Hz
     - each Doppler sum carries its pair spacing in symbols, the phase is
       scaled by it, and pairs beyond ``max_spacing`` only refresh the store
     - bench run ``doppler_spacing`` passes
   * - S2
     - medium
     - a core reset that reaches two partitions a cycle later leaves the
       antennas one symbol apart
     - Every top-to-partition signal, the reset included, passes the same
       two channel registers. A partition holds each symbol until the top
       releases it, and when four pending profiles carry different
       symbols, the partitions with the older ones discard them. The
       buffer is freed unread, the pilot stores are emptied, the recorded
       window count returns, the profile is dropped and ``DISCARDS``
       counts it (Chaconne-RTA specification, Resynchronization).
     - Equal depth by construction. Bench runs ``reset_skew``,
       ``lost_first`` and ``reset_burst`` pass in both simulators with the
       rule built (F1 to F8 below).
   * - S3
     - medium
     - after a long stall a window offset is applied to a symbol that the
       FFT had already cut with the old window
     - the FFT returns a count of applied offsets with each symbol, and the
       block moves bins and delays only where the count changes
     - bench run ``window_move`` (the FFT applies the offset two symbols
       late) passes
   * - S4
     - medium
     - a hold raised below 12 free entries lets the twelfth word in flight
       overflow the queue
     - hold at 12 or fewer free entries, round trip counted in the
       specification, assertion on a write into a full queue
     - bench run ``hold`` passes
   * - S5
     - high
     - a Gold sequence indexed in arrival order descrambles every pilot
       wrongly
     - the index counts upward in frequency from the band edge, and the
       generator is started at the burst's first pilot and again at bin
       2048
     - every bench run (the model indexes by frequency) passes
   * - S6
     - medium
     - at power-up nothing gives the core's configuration a value
     - the core copy is reset only while the core reset and the
       synchronized fabric reset are both low
     - bench run ``powerup`` passes

Review of the resynchronization rule
------------------------------------

The rule that holds each symbol in its partition until the top releases or
discards it (Chaconne-RTA specification, Resynchronization) was reviewed
in the same way before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by, state
   * - F1
     - high
     - antenna L loses symbol n and the other three discard it, but their
       ``burst_done`` of n still counts, so n+1 is released while they are
       still receiving it
     - a discard clears the discarded partitions' ``burst_done`` flags with
       their profiles, and a release counts only flags set since each
       partition last settled
     - bench run ``lost_first`` passes in both simulators
   * - F2
     - medium
     - after a core reset of a few cycles, profiles and ``burst_done`` in
       the partitions' output registers and the channel registers reach
       the top after its own reset has ended
     - the synchronized core reset lasts at least four cycles
     - By construction, with the count in the specification (Resets). No
       bench run resets for fewer than four cycles.
   * - F3
     - medium
     - a core reset during a discard does not end it when the antennas'
       FFT ports stand at different symbols
     - the core reset clears only the block's state, and the rule brings
       the antennas back into step after it. The model keeps the FFT
       ports' backlog across a core reset.
     - Bench run ``reset_burst`` passes in both simulators. No bench run
       resets during a discard.
   * - F4
     - medium
     - a discarded symbol does not advance the phase, so every later
       symbol carries a phase step
     - a discard steps every TRP's phase once, as for a symbol without
       pilots
     - Bench run ``lost_first`` passes, and fails with 25,015 word errors
       on a copy of the RTL that leaves the phase step out.
   * - F5
     - medium
     - in a long read-out stall the loop update of n+1 can come before
       the ramp write of n, which takes the centres and phases at its start
     - a loop update starts only once the previous symbol's ramp write
       has started
     - By construction. No bench run reaches the case, because n+1 can
       only be written as n is read, so it needs a profile from the first
       few bins of n+1. Bench runs ``long_stall`` and ``hold`` pass.
   * - F6
     - low
     - at a distance of exactly 2,048 each symbol counts as older than the
       other
     - at that distance only the upper value is older
     - Model and RTL alike. No bench run sends symbols 2,048 apart.
   * - F7
     - low
     - an apply during a discard gives the next symbol two configurations
     - not built, and stated as a limitation in the interface (Antennas
       out of step), where software is told not to apply while
       ``DISCARDS`` may change
     - Open as a limitation.
   * - F8
     - low
     - the interface's text on outstanding offsets and on ``DISCARDS``
       disagrees with the specification
     - both corrected
     - document only

Review of the split Doppler accumulator
---------------------------------------

The Doppler estimator's 32-bit sums add in two 16-bit halves with a
registered carry between them (Chaconne-RTA specification, Doppler
estimator). The change was read against the RTL by a reviewer who had no
part in it, cycle by cycle, with the proof of the accumulator and a
simulation of the partition beside a plain accumulator.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by, state
   * - A1
     - medium
     - The FFT starts the next burst within 9 cycles of bin 4095, which the
       port accepts, since the symbol buffer reads ahead. The first beat
       clears the sums and the correlators, so the last symbol's
       ``profile_valid`` is never sent and its last pilots are added into
       the next symbol. With the first beat one or two cycles after bin
       4095, the top also reads a Doppler sum in the cycle after an add,
       short by 2^16. The lost profile is older than the split
       accumulator.
     - Hold off the next symbol's first beat while a profile is still
       owed. The resynchronization rule, which keeps ``fft_ready`` low from
       bin 4095 until the top releases the symbol, does that. A
       simulation assertion in the partition fails on any read of a
       Doppler sum with a carry pending.
     - The rule is built. Bench run ``burst_close`` (seed 18) offers first
       beats 3, 6, 10, 10 and 9 cycles after the previous bin 4095 on all
       four antennas, and every output word matches the model. Closed.

Checked and found sound: the timing of the last add against
``profile_valid`` in every lane and store phase (smallest margin 2 cycles
in 206 reads), a last pilot at bin 4095, an empty store, a window move, a
TRP without pilots, a core reset during the accumulation, a clear with a
carry pending, the proof's start state and read condition, and the prefix
adder's width and sign handling.

Faults found in the built design
--------------------------------

These were found by reading the specification and the RTL after layout,
each with a failing input, and are mended or listed here in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by, state
   * - W1
     - high
     - A moved symbol subtracts the offset from every delay but keeps the
       main path of a TRP without pilots in it, so window arbitration
       measures that TRP against the old window. TRP 0 with pilots in
       every symbol at 40 samples and TRP 1 with pilots in symbol 0 only
       at 24 samples give two offsets of +15, and TRP 1's path ends 7
       samples before the window start until its next pilot slot.
     - a moved symbol also moves the main path kept for every TRP without
       pilots in it (Chaconne-RTA specification, Window arbitration), in
       the RTL and the model
     - Bench run ``kept_path`` (seed 19) passes, and fails with 65,145
       errors on the RTL before the fix. Closed.
   * - W2
     - medium
     - A snapshot taken at the edge after an offset's pulse shows
       ``window_outstanding`` set while ``SYMBOLS[31:16]`` does not yet
       count the offset, because the count stepped one edge later.
     - the count steps at the edge that makes the offset outstanding. The
       discard count and the phase step of a discard already change at
       one edge, and no other snapshot field changes with a release.
     - Bench run ``snapshot_offset`` (seed 20) takes 24 copies around the
       pulse and passes, and fails with 6 mixed copies on the RTL before
       the fix. Closed.
   * - W3
     - high
     - An apply that changes a TRP's comb, band or ``nid`` after a
       symbol's first beat empties its pilot store, which that symbol's
       bin 4095 then fills with pilots taken with the old settings. The
       next symbol, taken with the new settings, pairs with them. With
       TRP 1 at 200 samples moved from comb 3 to comb 1 at bin 1000 of
       symbol 7, ``TRP_DOPPLER`` reads 1689 after symbol 8 in place of the
       -55 that it read after symbol 7, and TRP 1's streams carry the
       false step in their phase.
     - a store emptied after the symbol's first beat stays empty through
       that symbol's bin 4095, so the next symbol gives no Doppler
       estimate (Chaconne-RTA specification, Doppler estimator), in the
       RTL and the model
     - Bench run ``apply_in_symbol`` (seed 25) passes, and fails with
       32,104 errors on the RTL before the fix. Closed.
