Chaconne-RTA interface
======================

This page gives everything that can be seen at the ports and registers of
``rta_top`` and of the partition ``rta_antenna``. The arithmetic behind the
data ports is defined in the Chaconne-RTA specification, section by
section. Parameters come from ``rta_pkg``: ``NUM_ANT`` is 4, ``NUM_TRP`` is 2
(accepted 2 to 4), ``NUM_BIN`` is 8.

Conventions
-----------

Every complex sample is 32 bits: the real part (I) in bits 15:0 and the
imaginary part (Q) in bits 31:16, both two's complement. A bus that carries
one field per antenna, TRP or stream holds element ``i`` at bits
``[W*i +: W]``.

Every transfer on ``fft_*`` and ``aligned_*`` is a valid/ready handshake. A
beat moves in a cycle where both are high at the rising edge of ``clk``. A
source must hold its data stable while valid is high and ready is low, and
must not drop valid before the beat moves.

A latency of n cycles after a beat ends at the nth edge after the edge at
which the beat moved, which is the first edge at which the result can be
taken. A latency after any other event counts in the same way from the edge
that registers the event.

Top-level ports
---------------

All ports except ``hclk``, the AHB-Lite group and the scan group are in the
``clk`` domain.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 1474.56 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion and deassertion
   * - ``fft_data``
     - in
     - 128
     - one subcarrier per antenna
   * - ``fft_valid``, ``fft_ready``
     - in, out
     - 4
     - handshake per antenna
   * - ``fft_first``
     - in
     - 4
     - marks FFT bin 0, the first beat of a symbol
   * - ``fft_symbol``
     - in
     - 48
     - per antenna, 12 bits: frame number modulo 8 in bits 11:9, symbol in
       the frame (0 to 279) in bits 8:0. Read with ``fft_first``.
   * - ``fft_window_count``
     - in
     - 8
     - per antenna, 2 bits: number of window offsets that the FFT has
       applied, modulo 4. Read with ``fft_first``.
   * - ``window_offset``
     - out
     - 16
     - signed window move in samples; positive moves the FFT window later
   * - ``window_valid``
     - out
     - 1
     - one-cycle pulse with a new ``window_offset``; there is no ready
   * - ``aligned_data``
     - out
     - ``NUM_ANT*NUM_TRP*32``
     - derotated subcarrier per stream; stream ``s`` is antenna
       ``s / NUM_TRP``, TRP ``s % NUM_TRP``
   * - ``aligned_valid``, ``aligned_ready``
     - out, in
     - ``NUM_ANT*NUM_TRP``
     - handshake per stream
   * - ``aligned_last``
     - out
     - ``NUM_ANT*NUM_TRP``
     - marks FFT bin 4095, the last beat of a symbol
   * - ``hclk``
     - in
     - 1
     - AHB-Lite clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - AHB-Lite reset, active low, deasserted on a rising ``hclk`` edge
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``
     - in
     -
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - AHB-Lite slave outputs
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - scan chains; ``scan_out`` is low until the chains are stitched
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - selects the scan clocks and the SRAM bypass; static in a test
   * - ``scan_clk_0`` to ``scan_clk_3``
     - in
     - 1 each
     - shift and capture clocks, 200 MHz, phases 0, 1.25, 2.5 and 3.75 ns

FFT input
~~~~~~~~~

Each antenna sends a symbol as 4,096 beats in FFT bin order, bin ``b`` from 0
to 4095, with ``fft_first`` on bin 0. Bin ``b`` is subcarrier ``k = b`` for
``b < 2048`` and ``k = b - 4096`` otherwise. The carrier occupies
``k = -1638`` to ``1637``; the remaining bins are guard bins and are passed
through like the others. A symbol opens on a beat with ``fft_first`` high and
closes after its 4,096th beat; ``fft_first`` is looked at only while no
symbol is open. Beats that arrive while no symbol is open with
``fft_first`` low (after a reset, say) are accepted and dropped.

``fft_ready`` is low while the core reset is active in the partition,
while the symbol buffer still holds an unread subcarrier of the previous
symbol at the word that the next beat would take, whether that beat opens
a symbol, belongs to one or is dropped, and while the partition holds a
complete symbol that the top has not yet released or discarded. That hold
starts in the cycle after bin 4095 moves. It also covers the cycle after
every cycle in which bin 4095 could have moved (bins 0 to 4094 accepted and
``fft_ready`` high), so while bin 4095 is late ``fft_ready`` is high in
every other cycle. A burst without gaps in ``fft_valid`` is accepted in
4,096 consecutive cycles while the previous read-out keeps ahead of it.

The top releases a symbol once its four profiles have been combined, its
loop update has ended and every antenna's bin 4095 has moved. Every
``fft_ready`` is then high again from 9 to 75 cycles after the last
antenna's bin 4095 moved, later only when a long stall of the read-out
holds back the loop update (Chaconne-RTA specification, Symbol timeline).
A burst that starts before the previous symbol's read-out takes up to 16
beats, into the words that the buffer has read ahead, and then waits until
the read-out frees each word. At the symbol rate every burst starts after
the previous read-out and is accepted in 4,096 consecutive cycles.
The FFT may offer the next symbol's first beat at any time, because no
beat of it moves before every profile of the previous symbol has been
sent.

Window offset
~~~~~~~~~~~~~

``window_valid`` pulses once after a symbol in which at least one enabled
TRP had tracking pilots, when the rule of the specification (Window
arbitration) asks for a move. It pulses at most 24 cycles after the
symbol's last tracking pilot moved on the last antenna.
No new offset is issued while one is outstanding: an offset is outstanding
from its pulse until the first symbol whose ``fft_window_count`` differs
from the count of the last symbol before it that was not discarded. The FFT
must increment its count for each offset it applies, starting with the
first symbol it cuts with the new window. The partitions see the offset
three cycles after ``window_valid`` rises. The pulse comes before the loop
update of its symbol ends, and no partition accepts the next first beat
before that symbol is released, so every symbol after the pulse finds the
offset in place. ``window_offset`` holds the last offset between pulses and
is 0 after a core reset.

Each partition compares the count of every symbol with that of its
previous symbol, leaving out a discarded one. The outcomes are:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - the rule asks for a move while an offset is outstanding
     - No pulse. The move is not kept for later, and the symbol still
       updates ``spread``, the main paths and the loops.
   * - the count differs while an offset is outstanding
     - The symbol moves the window. Its bins use the centre less the
       offset, every TRP's pilot store is marked empty at its first beat,
       and the top subtracts the offset from every TRP's delay. The offset
       stops being outstanding before the rule runs for this symbol, so
       the symbol may issue the next offset.
   * - the count differs with no offset outstanding
     - The count is recorded and nothing else happens. The bins are not
       shifted and the pilot stores are kept.
   * - the count differs by two or three
     - One move by the outstanding offset, as for a difference of one.
   * - the count differs on a symbol that is then discarded
     - Nothing of the move is kept. The offset stays outstanding, the
       discarding partitions return to the count that they held before
       the symbol, and the next symbol moves the window in all four
       partitions alike.
   * - the four antennas of a combined symbol report different counts
     - Each partition applies the rule to its own count. The top clears
       the outstanding offset and adjusts the delays only when antenna 0
       moved, and ``STATUS.misaligned`` is set.
   * - an apply while an offset is outstanding
     - The offset stays outstanding. Clearing ``window_enable`` or
       ``track_enable`` stops only new offsets.
   * - a core reset
     - See Core reset.

Aligned output
~~~~~~~~~~~~~~

For each symbol that is released, every stream sends 4,096 beats in bin
order with ``aligned_last`` on bin 4095. A discarded symbol sends nothing.
Streams are independent at the handshake: a stream whose ready is low does
not stop the others until the block's read-out pauses, which happens when
any stream of any antenna has four or more beats waiting. While every ready
is high, a symbol leaves in 4,096 consecutive cycles.

A stream's waiting beats are the one on ``aligned_data`` while
``aligned_valid`` is high, the beats queued behind it, and the beat that
its derotator completes in that cycle. While beats arrive every cycle and
the stream is ready, two are waiting. Each cycle in which the stream shows
``aligned_valid`` with ``aligned_ready`` low adds one, and the count falls
only when beats stop arriving. Once a stream has run empty, two such
cycles on it therefore pause the read-out, whether or not they are
consecutive. ``aligned_valid`` never falls before its beat has moved, and
``aligned_data`` stays stable while it waits, except in a core reset.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``aligned_ready`` low on one stream, high on the others
     - That stream keeps its beat and queues the following ones. The other
       streams run on.
   * - a stream reaches four waiting beats in cycle n
     - No subcarrier is read from cycle n + 4 on. The beats already read,
       at most 12 after cycle n, still reach every stream, and each
       stream's 16 entries hold them.
   * - during the pause
     - Streams that are ready pass what they hold and then keep
       ``aligned_valid`` low.
   * - every stream has three or fewer waiting beats from cycle m on
     - The read-out resumes in cycle m + 4, and its next beat reaches
       ``aligned_data`` of every empty stream in cycle m + 14, in the same
       cycle on all of them.
   * - a stream's ready stays low
     - The read-out stays paused. The next burst is accepted only into
       words already read, the window offset and the loop updates go on,
       and the next ramp write waits for this read-out to end.

Antennas out of step
~~~~~~~~~~~~~~~~~~~~

Each partition opens its symbols on its own antenna's ``fft_first``. An
antenna that loses the first beat of a symbol (bin 0 never moves, or a
reset clears it) or skips a symbol opens a later symbol than the others,
while their partitions hold the one that it lost. An antenna that repeats a
symbol holds an older one than the others. The top finds this when four
profiles are pending and carry different ``fft_symbol`` values. It never
combines them, but discards the older symbols in their partitions, as the
Chaconne-RTA specification states (Resynchronization), and the antennas
continue in step from the newest symbol. Of two symbols fewer than 1,120
apart, the older is the one that comes first by 280·f + n, across the wrap
of the frame bits. When several symbols were lost, one discard follows
another until the four agree. Different symbols are never combined, so
``STATUS.misaligned`` reports only different window counts (Window
offset). The ports show a discard as follows.

.. list-table::
   :header-rows: 1

   * - port
     - during a discard
   * - ``fft_ready``
     - Low on every holding antenna from the cycle after its bin 4095
       moved until the discard reaches it. With no read-out in progress it
       rises at most 24 cycles after the lagging antenna's last tracking
       pilot of its newer symbol moved (its bin 4095 if that symbol has
       none). A read-out in progress delays the discard, and ``fft_ready``
       then rises at most 8 cycles after the top broadcasts the read-out's
       last ramp word. On the lagging antenna ``fft_ready`` behaves as
       usual.
   * - ``aligned_*``
     - Nothing of the discarded symbol on any stream. The read-out of
       earlier symbols goes on with its usual handshake.
   * - ``window_offset``, ``window_valid``
     - No pulse for the discarded symbol. The next symbol's pulse follows
       the usual rule, and an offset outstanding before stays outstanding.
   * - ``DISCARDS``
     - One more after the next snapshot, for each discard.
   * - ``SYMBOLS``
     - The discarded symbol is not counted.
   * - ``TRP_PHASE``
     - Advanced by the phase step once for each discard, as for a symbol
       without pilots.

The next symbol gives no combined Doppler estimate, because the discarding
partitions have emptied their pilot stores, and the pilot symbol after it
pairs as usual. A core reset during a discard clears the block's state as
any core reset does, but not the symbols that wait at the FFT ports. If the
antennas' ports stand at different symbols when the reset ends, the
partitions open different symbols, and the block discards the older ones
again and counts them in the cleared ``DISCARDS``.

A partition takes its configuration at a symbol's first beat, and after a
lost first beat the lagging antenna opens the next symbol before the others
do. An apply that lands between those first beats gives that symbol two
configurations. The block does not prevent this, so you must not apply
while ``DISCARDS`` may change, that is, while an antenna may be losing
first beats or a discard may still be settling.

Core reset
~~~~~~~~~~

``rst_n`` passes a three-stage synchronizer, a register and the top's
channel registers, so it reaches every partition and the top's own logic
in the same cycle. Count the ``clk`` edges from the first one that samples
the new level of ``rst_n`` as edge 1. Because of the synchronizer, that
can be the second edge after the port changes.

.. list-table::
   :header-rows: 1

   * - signal
     - after ``rst_n`` falls
     - after ``rst_n`` rises
   * - partition ``rst_n`` ports, the top's logic
     - low after edge 6
     - high after edge 6
   * - ``window_valid``
     - low after edge 7
     - pulses again only for a symbol accepted after the reset
   * - ``fft_ready``
     - low after edge 8
     - high after edge 8
   * - every ``aligned_valid`` and ``aligned_last``
     - low after edge 8
     - high again with the next read-out

``fft_ready`` falls at the edge at which the partitions' registers take
their reset, so no beat is taken by logic in reset. Every beat of the
symbol in progress is lost, the one that moves at edge 8 included, and so
is every held symbol. No symbol is held after the reset, so the first beat
can move at edge 9. It must carry ``fft_first``, since beats without it are
dropped until a symbol opens.

The block keeps its own reset low for at least four cycles, so that the
words in the channel registers between the top and the partitions drain
while both are in reset. If fewer than four edges sample ``rst_n`` low, the
rise column is counted as though edge 5 of the fall had been the first to
sample ``rst_n`` high.

.. list-table::
   :header-rows: 1

   * - what the core reset meets
     - outcome
   * - a burst
     - The symbol is lost on every antenna. It gives no profile, no window
       offset and no read-out, and ``SYMBOLS`` does not count it.
   * - a read-out
     - ``aligned_valid`` falls without its beat moving, and the rest of
       the symbol is lost. The beats that moved before are complete and
       correct.
   * - a held symbol or a discard
     - Lost. No partition holds a symbol after the reset, and the top
       keeps no pending profile. The symbols that wait at the FFT ports
       are not changed (Antennas out of step).
   * - an outstanding window offset
     - Dropped, and the first symbol after the reset only records its
       ``fft_window_count``. If the FFT applies an offset whose pulse came
       before the reset, the loops see the move as a change of path delay.
   * - AHB-Lite transfers
     - Taken as usual, with the configuration and status registers
       unchanged. ``STATUS.apply_pending`` and ``snapshot_pending`` stay
       as they are.
   * - an apply pending, or written during the reset
     - The request stands until the core has left reset. Writes to a
       configuration register or to ``APPLY`` wait with ``hreadyout`` low
       until the core acknowledges, so a long core reset holds the bus.
       The core loads the copy at edge 5 of the release. The pilot
       settings reach the partitions' input registers at edge 8 and a
       preset's bin centre at edge 9, in time for a first beat at edge 9,
       so the first symbol after the reset uses the copy throughout, in
       the top and in every partition.
   * - an apply acknowledged before the reset
     - Not loaded again, so a preset is never applied twice.
   * - a snapshot pending, or written during the reset
     - Completes after the reset and reports the state after it.
   * - the configuration in use and every TRP's loop state (delay, phase,
       Doppler, integrators)
     - Kept.
   * - pilot stores and main paths
     - Every pilot store is marked empty, so no Doppler estimate is made
       until one pilot symbol has been stored again. Every main path is
       invalid (``TRP_PATH`` bit 8), while the main bin and
       ``STATUS.spread`` keep the results of the last window choice.
   * - counters and records
     - ``SYMBOLS`` and ``DISCARDS`` count from 0, and the misaligned
       record is cleared.

Fabric reset
~~~~~~~~~~~~

``hresetn`` resets the AHB-Lite slave and the register file directly. The
core sees it only after an ``hclk`` register and a three-stage
synchronizer, and uses it for nothing but power-up. Whenever the core sees
both resets low at once, its copy of the configuration takes the defaults
and every TRP's loop state returns to zero. That happens at power-up, and
also when one reset is asserted while the other is low, so a reset of one
domain alone must not overlap the other.

.. list-table::
   :header-rows: 1

   * - what the fabric reset meets
     - outcome
   * - the core and its ports
     - Unaffected. The core keeps the configuration in use until the next
       apply.
   * - the registers
     - Every configuration register returns to its default. ``STATUS``,
       ``SYMBOLS``, ``DISCARDS`` and the TRP status registers read 0 until
       the next snapshot. ``hreadyout`` is high and no transfer is taken
       while ``hresetn`` is low.
   * - a transfer whose data phase ends while ``hresetn`` is low
     - Lost. An ``APPLY`` lost this way sends nothing.
   * - an apply whose request has been raised
     - The core still loads the copy and acknowledges, and the slave
       ignores the acknowledge. An ``APPLY`` written while that
       acknowledge is still on its way waits with ``hreadyout`` low for at
       most two ``hclk`` cycles, and the core then loads both copies in
       order.
   * - a snapshot pending
     - Abandoned. A ``SNAPSHOT`` written afterwards waits inside the slave
       until the core's earlier acknowledge has fallen, then completes as
       usual.
   * - the first transfer after ``hresetn`` rises
     - Taken normally, with its address phase in the first cycle in which
       ``hresetn`` is high. A read returns the default, and a write lands.

AHB-Lite registers
------------------

The slave decodes ``haddr[11:2]``. Every access is a 32-bit word, whatever
``hsize`` says, and ``hresp`` is always OKAY. A read of an unmapped address
returns 0 and a write to it is ignored. Writes to read-only registers are
ignored. Transfers with ``htrans`` IDLE or BUSY, or with ``hsel`` low, are
ignored. A write takes effect in the register at the end of its data
phase, and a read in the next transfer returns the new value.

Configuration registers (marked C) form the shadow copy. Writing 1 to
``APPLY`` sends the shadow copy to the core. ``STATUS.apply_pending`` reads
1 from that write until the core's acknowledge arrives. Meanwhile a write
to any configuration register or to ``APPLY`` is held with ``hreadyout``
low, and reads and other writes are taken without wait. A further write to
``APPLY`` also waits until the acknowledge has fallen again, a few ``hclk``
cycles after ``apply_pending`` reads 0. The partitions take the applied
configuration at each symbol's first beat and the top's units when the
symbol's profiles are combined. A symbol whose first beat moves after a
read of ``STATUS`` has returned ``apply_pending`` 0 therefore uses the new
configuration throughout.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields (bits, default)
   * - 0x000
     - ``ID``
     - RO
     - 31:0 constant 0x5254_4101
   * - 0x004
     - ``CONTROL``
     - C
     - 0 ``track_enable`` (0): loops update; 1 ``window_enable`` (0):
       window offsets are issued
   * - 0x008
     - ``APPLY``
     - WO
     - 0 apply: write 1 to send the configuration; reads 0
   * - 0x00C
     - ``STATUS``
     - RO
     - 0 ``apply_pending``; 1 ``snapshot_pending``; 2 ``spread`` (the last
       window choice could not keep every main path inside the cyclic
       prefix); 3 ``misaligned`` (the four antennas of a combined symbol
       reported different window counts since the last snapshot); 4
       ``window_outstanding``. Bits 2 to 4 are taken with the snapshot.
   * - 0x010
     - ``WINDOW``
     - C
     - 7:0 ``target_early`` (8) samples; 15:8 ``threshold`` (2) samples,
       0 is taken as 1; 25:16 ``cp_length`` (288) samples
   * - 0x014
     - ``BINS``
     - C
     - 7:0 ``half_spacing`` (8) in 1/16 sample; 13:8 ``max_spacing`` (14)
       symbols, 0 disables Doppler estimation
   * - 0x018
     - ``GAINS``
     - C
     - 3:0 ``kp_delay`` (2); 7:4 ``ki_delay`` (6); 11:8 ``kp_doppler``
       (2); 15:12 ``ki_doppler`` (6); each a right shift
   * - 0x01C
     - ``SNAPSHOT``
     - WO
     - 0 write 1 to copy the core's status into the status registers
   * - 0x020
     - ``SYMBOLS``
     - RO
     - 15:0 symbols released for read-out, 31:16 window offsets issued
       (snapshot). Both count modulo 65,536 and are cleared by the core
       reset.
   * - 0x024
     - ``DISCARDS``
     - RO
     - 15:0 discards issued (snapshot). A discard counts once however
       many partitions it covers, and a fault that cost several symbols
       counts once for each discard that it needed. Saturates at 65,535,
       and is cleared by the core reset.
   * - 0x100 + 0x20·t
     - ``TRP_CONTROL``
     - C
     - 0 ``enable`` (0); 2:1 ``comb`` (0); 3 ``preset`` (0), write 1 to
       load the TRP's loop state with the next apply; reads 0 once
       applied
   * - 0x104 + 0x20·t
     - ``TRP_PATTERN``
     - C
     - 1:0 ``period`` (0): 20·2\ :sup:`period` slots; 9:2
       ``slot_offset`` (0); 23:10 ``symbol_mask`` (0x0110, symbols 4 and
       8)
   * - 0x108 + 0x20·t
     - ``TRP_BAND``
     - C
     - 9:0 ``band_first`` (0); 19:10 ``band_last`` (818); 29:20 ``nid``
       (0). ``band_first`` must not be above ``band_last`` or above 818.
   * - 0x10C + 0x20·t
     - ``TRP_PRESET``
     - C
     - 15:0 ``delay`` (0) in 1/16 sample, signed
   * - 0x110 + 0x20·t
     - ``TRP_DELAY``
     - RO
     - 15:0 ``center_t``, the low 16 bits of ``tau256 >>> 4``, in 1/16
       sample (snapshot)
   * - 0x114 + 0x20·t
     - ``TRP_DOPPLER``
     - RO
     - 15:0 ``nu >> 16``, the phase step per symbol in 1/65536 turn
       (snapshot)
   * - 0x118 + 0x20·t
     - ``TRP_PHASE``
     - RO
     - 15:0 ``phi >> 16``, the common phase in 1/65536 turn (snapshot)
   * - 0x11C + 0x20·t
     - ``TRP_PATH``
     - RO
     - 2:0 main bin of the last pilot symbol; 8 main path valid (snapshot)

The TRP registers exist for ``t`` below ``NUM_TRP``. The others read 0, and
writes to them are ignored without wait. ``tau256``, ``nu`` and ``phi`` are
the TRP's loop state at the snapshot (Chaconne-RTA specification, Loop
filters).

Snapshot
~~~~~~~~

Writing 1 to ``SNAPSHOT`` asks the core for a copy of its status.
``STATUS.snapshot_pending`` reads 1 until the copy arrives, a few
``hclk`` cycles plus four ``clk`` cycles later. ``SYMBOLS``, ``DISCARDS``,
the TRP status registers and ``STATUS`` bits 2 to 4 then hold the copy
until the next snapshot. The core takes every field in one ``clk`` cycle,
and the status registers and ``snapshot_pending`` change at one ``hclk``
edge, so a read never mixes two copies. The snapshot and the apply cross
separately and can be pending together.

Requests that meet
~~~~~~~~~~~~~~~~~~

A read followed by a write of the same register in the next transfer
returns the value before the write. A write followed by a read gives:

.. list-table::
   :header-rows: 1

   * - register written
     - read of it in the next transfer
   * - a configuration register
     - The bits written, with undefined bits 0. During a pending apply the
       write waits and the read waits behind it.
   * - ``TRP_CONTROL`` with ``preset`` set
     - ``preset`` reads 1 until the acknowledge of the apply that carries
       it, and 0 after.
   * - ``APPLY``
     - It reads 0. A read of ``STATUS`` in its place returns
       ``apply_pending`` 1.
   * - ``SNAPSHOT``
     - It reads 0. A read of ``STATUS`` in its place returns
       ``snapshot_pending`` 1, and the status registers still hold the
       previous copy.
   * - ``ID``, ``STATUS``, ``SYMBOLS``, ``DISCARDS``, a TRP status
       register
     - The value before the write, which is ignored.
   * - an unmapped word, a TRP register with ``t`` not below ``NUM_TRP``
     - It reads 0.

An apply passes through two states that the bus can see:

.. list-table::
   :header-rows: 1

   * - state
     - configuration write
     - ``APPLY`` write
     - other transfers
   * - request raised, ``apply_pending`` reads 1
     - waits with ``hreadyout`` low until the acknowledge arrives, then
       lands in the shadow for the next apply
     - waits until the acknowledge has arrived and fallen again
     - taken without wait
   * - acknowledge falling, ``apply_pending`` reads 0
     - taken
     - waits until the acknowledge has fallen
     - taken without wait

A write of 0 to ``APPLY`` waits the same way and then does nothing. While
the core is in reset it does not acknowledge, so these waits last until the
reset has ended (Core reset).

.. list-table::
   :header-rows: 1

   * - what the apply meets
     - outcome
   * - a TRP's loop update
     - A TRP's loop state changes from the copy only where ``preset`` was
       written. A preset that lands while the update of a symbol runs
       replaces the result of that update, so the preset value wins.
   * - a change of a TRP's ``comb``, pattern, band, ``nid`` or
       ``enable``, or a set ``preset``
     - That TRP's pilot store is marked empty in every partition and its
       main path becomes invalid.
   * - a symbol between its first beat and its combining
     - The top uses the new configuration for that symbol and the
       partitions use it from the next. When the core loads the copy at
       edge L, the partitions' input registers take it at edge L + 3 and
       the apply empties the pilot stores at edge L + 4. A pilot store
       that the apply empties after the symbol's first beat stays empty
       through its bin 4095, so the next symbol gives no Doppler estimate.
   * - a pending snapshot
     - Nothing. Each crossing completes on its own.
   * - a discard
     - The next symbol can be taken with two configurations (Antennas out
       of step).
   * - a core reset or a fabric reset
     - See Core reset and Fabric reset.

.. list-table::
   :header-rows: 1

   * - what the snapshot meets
     - outcome
   * - status that changes in the cycle of the copy
     - The field gives its value from before the change, so a discard
       issued in that cycle is counted by the next snapshot. The
       misaligned record includes that cycle and starts again after it.
   * - a read of a status register while ``snapshot_pending`` reads 1
     - The previous copy.
   * - a ``SNAPSHOT`` write while ``snapshot_pending`` reads 1
     - Ignored, also in the cycle in which the copy arrives.
   * - a core reset or a fabric reset
     - See Core reset and Fabric reset.

Partition ports
---------------

``rta_antenna`` is one antenna's slice. Every input is registered at the
partition's edge and every output comes from a register. The top places the
same number of registers, two, between every partition port and the top's
logic, for all four copies, so every copy sees every top signal in the same
cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - ``clk`` in func, the partition's scan phase in test modes
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - the partition's chain segments
   * - ``fft_data``, ``fft_valid``, ``fft_ready``, ``fft_first``
     - 
     - 32, 1, 1, 1
     - this antenna's slice of the top ports
   * - ``fft_symbol``, ``fft_window_count``
     - in
     - 12, 2
     - this antenna's slice
   * - ``aligned_data``, ``aligned_valid``, ``aligned_last``,
       ``aligned_ready``
     -
     - ``NUM_TRP*32``, ``NUM_TRP`` each
     - this antenna's streams
   * - ``ramp_data``
     - in
     - 128
     - broadcast ramp word, TRP ``t`` in bits ``[32t +: 32]``
   * - ``ramp_valid``, ``ramp_last``
     - in
     - 1
     - one ramp word per valid cycle, in bin order; last on bin 4095
   * - ``readout_hold``
     - out
     - 1
     - asks the top to pause the broadcast
   * - ``burst_done``
     - out
     - 1
     - pulse: the last beat of a symbol was accepted, and the symbol is
       held
   * - ``symbol_release``
     - in
     - 1
     - pulse: the held symbol is released, and the next symbol's first
       beat may be accepted
   * - ``symbol_discard``
     - in
     - 1
     - pulse: the held symbol is discarded. Free the symbol buffer without
       read-out, mark every pilot store empty, return the recorded window
       count to its value before the symbol, and accept the next symbol.
   * - ``profile_valid``
     - out
     - 1
     - pulse: every TRP's bins of this symbol are closed
   * - ``profile_pilots``
     - out
     - ``NUM_TRP``
     - TRP had tracking pilots in this symbol
   * - ``profile_power``
     - out
     - ``NUM_TRP*NUM_BIN*32``
     - bin power, TRP ``t`` bin ``d`` at ``[32(8t+d) +: 32]``
   * - ``profile_symbol``
     - out
     - 12
     - ``fft_symbol`` of this symbol
   * - ``profile_count``
     - out
     - 2
     - ``fft_window_count`` of this symbol
   * - ``profile_moved``
     - out
     - 1
     - the bins of this symbol were shifted by the outstanding offset
   * - ``doppler_valid``
     - out
     - ``NUM_TRP``
     - with ``profile_valid``: a Doppler sum was formed for the TRP
   * - ``doppler_sum``
     - out
     - ``NUM_TRP*64``
     - real part in bits ``[64t +: 32]``, imaginary in ``[64t+32 +: 32]``
   * - ``doppler_spacing``
     - out
     - ``NUM_TRP*12``
     - symbols between the pilot symbols of the pair, modulo 2,240
   * - ``config_enable``, ``config_comb``, ``config_period``,
       ``config_slot_offset``, ``config_symbol_mask``,
       ``config_band_first``, ``config_band_last``, ``config_nid``
     - in
     - ``NUM_TRP`` times 1, 2, 2, 8, 14, 10, 10, 10
     - the applied TRP configuration
   * - ``config_center``
     - in
     - ``NUM_TRP*16``
     - bin centre delay per TRP, 1/16 sample, signed
   * - ``config_half_spacing``
     - in
     - 8
     - half the bin spacing, 1/16 sample
   * - ``config_restart``
     - in
     - ``NUM_TRP``
     - one-cycle pulse: mark the TRP's pilot store empty
   * - ``config_window_pending``
     - in
     - 1
     - an offset is outstanding
   * - ``config_window_shift``
     - in
     - 16
     - the outstanding offset in samples, signed
