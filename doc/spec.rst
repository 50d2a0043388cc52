Chaconne-RTA specification
==========================

Chaconne-RTA aligns the receive timing of up to four transmission and
reception points (TRPs) on the four receive antennas of one 100 MHz carrier
with 30 kHz subcarrier spacing and a 4,096-point FFT. For every symbol it
measures each TRP's delay profile and Doppler from that symbol's own
tracking pilots, returns a window offset to the FFT, and sends one copy of
the symbol per TRP to channel estimation, with that TRP's delay and phase
removed. It is built in ASAP7 at 1474.56 MHz as four copies of one antenna
partition, ``rta_antenna``, inside a top, ``rta_top``. The function below
is exact enough to build a bit-exact model from. The ports and registers
are in the Chaconne-RTA interface.

Numbers and notation
--------------------

All arithmetic is on two's complement integers. ``x >>> n`` is an
arithmetic right shift (floor division by 2\ :sup:`n`). ``sat16(x)``
clamps to -32768..32767. ``mod`` gives a result in 0..m-1. Phases are
fractions of a turn: a 16-bit phase ``p`` is ``p/65536`` of a turn, a
32-bit phase ``p/2^32``. Delays are in samples of 122.88 MHz: ``tau16`` is
in 1/16 sample (16 bits, signed) and ``tau256`` in 1/256 sample (24 bits,
signed). Latencies in cycles are counted as in the Chaconne-RTA interface
(Conventions).

The sizing parameter is ``NUM_TRP`` in ``rta_pkg``. It accepts 2 to 4 and
is set to 2 (Size).

Sign convention
---------------

A path at delay tau turns subcarrier k by exp(-j2πk·tau/4096), where k is
the signed subcarrier index from -2048 to 2047 (FFT bin b gives k = b for
b < 2048 and k = b - 4096 otherwise). The correlator's bin at delay tau_d
multiplies by exp(+j2πk·tau_d/4096). The common phase phi of a TRP grows
with time under Doppler. The ramp for TRP t is exp(j(2πk·tau_t/4096 -
phi_t)), which removes both. A positive window offset moves the FFT window
later, which makes every path delay smaller by the offset.

Phasor table
~~~~~~~~~~~~

``sincos(p)`` turns a 16-bit phase into a Q1.15 phasor (cos, sin). Let
``i = ((p + 32) >> 6) mod 1024``, ``q = i >> 8`` and ``j = i mod 256``, and
let ``S[j] = round(32767 · sin(2πj/1024))`` for j = 0 to 256, so that
``S[0] = 0`` and ``S[256] = 32767``.

=====  =============  =============
q      cos            sin
=====  =============  =============
0      S[256-j]       S[j]
1      -S[j]          S[256-j]
2      -S[256-j]      -S[j]
3      S[j]           -S[256-j]
=====  =============  =============

The table is held in ``rta_sine_rom``, written by ``scripts/gen_sine_rom.py``.

Symbol timeline
---------------

A symbol period is 52,608 core cycles, 4,384 samples of 12 cycles (53,376
for the long-prefix symbol). Each antenna's symbol arrives as one burst of
4,096 beats. All of the following runs on ``clk``.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - what happens
   * - burst
     - 4,096
     - each antenna's subcarriers go to its symbol buffer while pilots are
       extracted, correlated and compared with the stored pilots
   * - window
     - at most 24 after the last tracking pilot
     - profiles are combined and the window offset goes out
   * - loops
     - about 64
     - the loop filters update every TRP's delay, Doppler and phase
   * - ramp write
     - 4,096
     - the ramp writer fills the sixteen ramp SRAMs, one bin of every TRP a
       cycle
   * - read-out
     - 4,096 plus pauses
     - the top broadcasts one ramp word a cycle and every partition sends
       its derotated streams

About 12,400 of the 52,608 cycles are used. The ramp write of a symbol
starts only when the symbol has been released (below) and the last ramp
word of the previous symbol has been broadcast. The read-out starts after
the ramp write. The next burst may arrive while a read-out is in progress,
and a partition then accepts a beat only once the word of its buffer that it
overwrites has been read.

A symbol's loop update starts only once the ramp write of the previous
symbol has started, because the ramp writer takes every TRP's centre and
phase when it starts. When channel estimation stalls the read-out for long,
the previous ramp write waits for it, and so do this symbol's loop update
and release.

A partition holds each symbol that it has received until the top settles
it, by a release or a discard, and accepts no beat of the next symbol
meanwhile. The top keeps a ``burst_done`` flag for each partition, set by
the partition's ``burst_done`` and cleared by every release and by every
discard that covers the partition, so a flag stands only for the burst of
the symbol that the partition holds now. In normal traffic the top releases
the symbol in the cycle after the last of three events: the combining of
four profiles of that symbol (Combining), the end of its loop update, and
the setting of every partition's flag. The release clears every flag. It
passes the top's two channel registers and the partition's input register
to the register of ``fft_ready``, so every partition can take the next
first beat five cycles after the release. The next symbol's bins therefore
always use the loop state that this symbol's update left. Every
``fft_ready`` is high again from 9 to 75 cycles after the last antenna's
bin 4095 was accepted, unless a long stall holds back the loop update as
above, so the FFT meets the hold only when it starts a burst within that
time.

Because ``fft_ready`` is a register, a partition cannot tell in time
whether bin 4095 moves in the current cycle. It therefore keeps
``fft_ready`` low in the cycle after every cycle in which bin 4095 could
have moved (bins 0 to 4094 accepted and ``fft_ready`` high), and from the
cycle after bin 4095 has moved until the symbol is settled. A burst without
gaps is still accepted in 4,096 consecutive cycles, and while bin 4095 is
late ``fft_ready`` is high in every other cycle.

Resynchronization
~~~~~~~~~~~~~~~~~

In normal traffic every antenna receives every symbol, so the four profiles
that meet at the combiner always belong to one symbol and nothing is ever
discarded, however long channel estimation stalls the read-out. A stall
only delays when a held symbol is read out, not which symbols the
partitions hold.

The antennas fall out of step when one of them loses the first beat of a
symbol. Its partition then never opens that symbol, drops the rest of its
beats (Chaconne-RTA interface, FFT input) and opens the next one, while the
other partitions hold a symbol that this antenna will never send. A gap in
``fft_valid`` that loses bin 0 does this, and so would a core reset that
began a cycle later in some partitions than in others (see below). The top
finds the fault when four profiles are pending at the combiner and they
carry different symbols, and it then discards the older ones.

The order of symbols is taken from ``profile_symbol`` read as a 12-bit
number s = 512·f + n. With d = (s_y - s_x) mod 4,096, symbol x is older
than symbol y when d lies in 1 to 2,047, or when d is 2,048 and s_x is
2,048 or more. For symbols fewer than 1,120 apart this is their order in
time by the index 280·f + n, across the wrap of the frame bits from 7 to 0.
Of two different values exactly one is older than the other, so every
discard removes something. The rule is:

1. When every partition has a profile pending and two of them differ in
   ``profile_symbol``, every partition whose symbol is older than another
   partition's is to be discarded. The others keep their symbol, their
   pending profile and their ``burst_done`` flag.
2. The top issues the discard in the first cycle in which, in addition,
   every partition to be discarded has its ``burst_done`` flag set and no
   ramp write or read-out is in progress or waiting to start. In that cycle
   the top clears those partitions' pending profiles and ``burst_done``
   flags, advances every TRP's phase by its step (Loop filters), and adds
   one to the discard count, however many partitions the discard covers.
3. The discard passes the same registers as the release. In the cycle
   after it reaches a partition's input register, the partition frees its
   symbol buffer without reading it out, marks every TRP's pilot store
   empty, and returns its recorded ``fft_window_count``, and whether it had
   recorded one, to the values that it held before the discarded symbol.
   It raises ``fft_ready`` at the same edge, so it can take the next beat
   five cycles after the issue.
4. The rule then applies again to the next four pending profiles, so when
   several symbols were lost each discard removes every symbol older than
   the newest one pending, until the four agree.

Because the discard clears the flags, the next release waits for a
``burst_done`` of the next symbol from every partition that discarded, and
never reads out a symbol whose burst is still arriving.

A discarded symbol produces no stream output, no window offset, no Doppler
pair and no loop update other than the phase step, and ``SYMBOLS`` does not
count it. Should it have moved the window in some partitions, nothing of the
move is kept: the offset stays outstanding, the recorded counts return, and
the next symbol moves the window in all four partitions alike. The
discarding partitions pair the next symbol with an empty store, so that
symbol's combined Doppler is not valid, and the pilot symbol after it pairs
as usual.

The table gives the course of one lost first beat: antenna L loses bin 0
of symbol n, and the other three receive n.

.. list-table::
   :header-rows: 1

   * - step
     - what happens
     - when
   * - 1
     - the other partitions accept n, report its profile and
       ``burst_done``, and hold it with ``fft_ready`` low
     - as in normal traffic
   * - 2
     - partition L drops the beats of n and opens n+1 at its first beat
     - at the FFT's pace
   * - 3
     - L's profile of n+1 arrives, so four profiles of two symbols are
       pending, and the top discards n in the other three
     - at most 24 cycles after n+1's last tracking pilot enters L's
       input register (bin 4095 if n+1 has none), measured to the rise of
       their ``fft_ready``, or, when a read-out is still in progress, at
       most 8 cycles after its last ramp word leaves the ramp store
   * - 4
     - the other three accept n+1, and their profiles complete the four
       pending profiles of n+1 with L's
     - at the FFT's pace
   * - 5
     - n+1 is combined, its window offset goes out, and n+1 is released
       and read out on all four antennas
     - as in normal traffic

While this goes on, the ports show the following.

.. list-table::
   :header-rows: 1

   * - port
     - behaviour
   * - ``fft_ready``
     - low in the holding partitions from bin 4095 of n until the discard
       reaches them, and in L as usual
   * - ``window_offset``, ``window_valid``
     - no pulse for n, and the pulse for n+1 at most 24 cycles after its
       last tracking pilot on the last antenna to accept it
   * - ``aligned_*``
     - the read-out of earlier symbols goes on, and no word of n is sent
   * - partition ``profile_*``, ``doppler_*``
     - every partition reports each symbol that it opened once, and the
       combiner drops the reports of n, and ``doppler_valid`` of n+1 is
       low in the discarding partitions

The discard count saturates at 65,535. The core reset clears it, and a
snapshot reads it (``DISCARDS`` in the Chaconne-RTA interface).

A partition takes its configuration at a symbol's first beat, so after a
discard partition L has taken its configuration for n+1 before the others.
An apply that lands between these first beats therefore gives n+1 two
configurations. The block does not guard against this, so software must not
apply while the antennas may be out of step (Chaconne-RTA interface,
Antennas out of step).

The channel registers deliver the core reset to every partition in the same
cycle. If a fault let it reach some partitions a cycle later, two things
could happen. A reset that ends a cycle later only delays their first beat,
because ``fft_ready`` is low during the reset and the FFT holds the beat.
A reset that begins a cycle later lets them accept one more beat, which the
reset then loses. If that was the first beat of a symbol, the other
partitions hold that symbol after the reset and discard it as above.

A core reset clears only the block's own state: afterwards no partition
holds a symbol, every symbol buffer and pilot store is empty, and the
discard count is zero. It does not change the symbol that waits at each FFT
port. If those differ when the reset comes, as they can during a discard,
the partitions open different symbols after the reset, and the rule above
brings them back into step and counts the discard.

Pilot extraction
----------------

A TRP's tracking pilots occupy every fourth subcarrier of the carrier band,
k = -1638 + c + 4m, where c is the TRP's ``comb`` and m the pilot index,
0 to 818. Pilot m is used when ``band_first <= m <= band_last``. A symbol
carries the TRP's pilots when the TRP is enabled, the symbol's slot holds
them and the symbol's bit is set in ``symbol_mask``. With frame f (0 to 7)
and symbol n (0 to 279) from ``fft_symbol``, the slot is s = n / 14 and the
symbol in the slot l = n mod 14. The slot holds pilots when

    20 · (f mod 2^period) + s = slot_offset,

so a period code of 0 gives one slot every 20 (10 ms), and 3 one slot every
160 (80 ms).

Each pilot was sent as a QPSK value of the Gold sequence of the 5G
specification (TS 38.211, section 5.2.1), counted upward in frequency from
the lower band edge, which is the common resource block reference: pilot m
carries sequence elements 2m and 2m+1. With c(n) the Gold sequence of
length-31 generators x1 and x2, Nc = 1600, x1 started at 1 followed by
thirty zeros, and x2 started at

    c_init = (2^10 · (n + 1) · (2 · nid + 1) + nid) mod 2^31,

where n + 1 = 14·s + l + 1 is one more than the symbol in the frame, define
``sa = 1 - 2·c(2m)`` and ``sb = 1 - 2·c(2m+1)``. The sent pilot is
(sa + j·sb)/√2, and the unscaled conjugate (sa - j·sb) removes it.

The FFT delivers the burst with k = 0 first. The pilot indices therefore
arrive from m0 = ceil((1638 - c)/4) up to 818, then from 0 up to m0 - 1.
The generator must be started at element 2·m0 for the first part and at
element 0 at bin 2048.

Correlators
-----------

For every symbol that carries its pilots, a TRP's correlator forms eight
bins at delays

    tau16_d = center + (2d - 7) · half_spacing,   d = 0 to 7,

where ``center`` is the TRP's bin centre from the top and ``half_spacing``
half the bin spacing. If the symbol moved the window (see Window offset),
``center`` is first reduced by 16 times the outstanding offset. For each
used pilot with received value p (16-bit I and Q) at subcarrier k:

- The twiddle is w_d = sincos((k · tau16_d) mod 65536).
- The product is y = p · w_d, taken as ``yr = (pI·wc - pQ·ws) >>> 16`` and
  ``yi = (pI·ws + pQ·wc) >>> 16``, where (wc, ws) is w_d.
- The descrambled term is ``zr = sa·yr + sb·yi``, ``zi = sa·yi - sb·yr``.
- The bin accumulates ``A_d += z`` in 28-bit real and imaginary parts,
  starting from zero at the symbol's first beat.

When the TRP's last used pilot has been added, the bin power is

    P_d = (Ar >>> 12)^2 + (Ai >>> 12)^2,

each square taken from a 16-bit value (the low 16 bits of the shifted
accumulator), giving a 32-bit unsigned power. A TRP without pilots in the
symbol reports zero powers. The hardware uses two complex multiply lanes
per TRP, lane 0 for bins 0 to 3 and lane 1 for bins 4 to 7, each taking one
bin a cycle, with a three-stage multiplier and an accumulator that closes
in one cycle. ``profile_valid`` rises when every TRP's bins are closed, or
after the last beat if no TRP had pilots.

Doppler estimator
-----------------

Each TRP keeps a pilot store of the descrambled pilots of its last pilot
symbol, in an SRAM of 256 words of four pilots; pilot m is in word m/4,
lane m mod 4. The stored value is

    d = ((sa·pI + sb·pQ) >>> 1) + j·((sa·pQ - sb·pI) >>> 1),

16 bits each. The store also keeps that symbol's absolute index
a = 280·f + n (0 to 2,239) and a valid flag. The flag is cleared by the core
reset, by ``config_restart`` and by a discard (Resynchronization). It is set
at the bin 4095 of a symbol with the TRP's pilots, at the second edge after
that bin enters the input register, and a clear at the same edge wins. A
clear after the edge that takes the symbol's first beat keeps the flag
clear through that symbol's bin 4095, because the symbol's pilots were
taken with the settings in use at its first beat. The next symbol then
gives no Doppler estimate and stores its own pilots. A clear at the edge of
the first beat itself lets the symbol set the flag.

In a symbol with the TRP's pilots, each used pilot's new value d meets the
stored value e of the same m, and the estimator accumulates

    D += ((er·dr + ei·di) >>> 16) + j·((er·di - ei·dr) >>> 16)

in 32-bit parts, then writes d in place of e. Stored pilots outside this
symbol's band are kept. A symbol that moves the window marks every TRP's
pilot store empty at its first beat, whether or not the TRP has pilots in
it, so a pair that spans a move is never used; the moved symbol's own
pilots are stored and pair with later ones. ``doppler_valid`` is set for the
TRP when the store was valid at the start of the symbol, after that rule;
``doppler_spacing`` is (a_now - a_stored) mod 2,240. After the
symbol the store holds this symbol's pilots and index.

Each 32-bit part of D is kept as two 16-bit halves. The carry out of the
low half is registered and joins the high half in the next cycle, so
``doppler_sum`` is exact from the second cycle after the last add and can be
short by 2^16 in the cycle between. The top takes ``doppler_sum`` only in the
cycle of ``profile_valid``. That signal follows the same last pilot through
the correlator, whose pipeline has no stalls and ends one cycle later than
the estimator's, so ``profile_valid`` comes two or more cycles after the last
add. ``make accumulator-proof`` proves the sum equal to that of a one-cycle
accumulator in every cycle that does not follow an add.

Symbol buffer and derotators
----------------------------

Each partition writes every accepted beat to its symbol buffer, four bins a
word, in four SRAMs of 256 words. Bin b is in buffer word b/4, which lies
in SRAM b/1024. In the
read-out the partition reads the oldest complete symbol in bin order and
pairs bin b with ramp word b. For TRP t with ramp value r = (rc, rs) and
sample x:

    out_re = sat16((xI·rc - xQ·rs + 16384) >>> 15)
    out_im = sat16((xI·rs + xQ·rc + 16384) >>> 15)

Each stream has a queue of 16 entries. The partition raises
``readout_hold`` while any queue has 12 or fewer free entries. Up to
twelve words can still arrive after the hold (Read-out hold budget), so
twelve free entries always suffice. An assertion checks that no queue is
written
when full.

Combining
---------

When all four partitions have sent ``profile_valid`` for one symbol, the top
adds their powers per TRP and bin into 34-bit sums Pc_d, and their Doppler
sums per TRP into 34-bit parts Dc. The combined Doppler is valid when
``doppler_valid`` was set by all four partitions; its spacing is partition
0's. A TRP has pilots in the symbol when partition 0 reports them, and
window arbitration takes it as enabled when the top's configuration
enables it at the combining. Only four profiles with one
``profile_symbol`` are combined. Profiles of different symbols are not
combined, and the older ones are discarded (Resynchronization). The compare
of the four symbols is registered, so four pending profiles are combined,
or found to differ, in the cycle after the last of them arrives. If the
four combined profiles report different ``profile_count`` values,
``STATUS.misaligned`` is set, and partition 0's ``profile_moved`` decides
whether the symbol moved the window.

Window arbitration
------------------

For each enabled TRP with pilots in the symbol, the main bin m is the index
of the largest Pc_d (the lowest index on a tie), and its main path delay is

    path_t = 16 · (center_t + (2m - 7) · half_spacing)   in 1/256 sample,

where center_t is the bin centre used for this symbol. The TRP's main path
is then valid until a core reset or a ``config_restart`` of the TRP. A moved
symbol also subtracts 256·delta from the main path kept for every TRP
without pilots in it, so that the rule measures that TRP against the moved
window. Over
all enabled TRPs with a valid main path, lo = min(path_t) >>> 8 and hi =
max(path_t) >>> 8, in samples. The offset is

1. delta = lo - target_early;
2. if hi - delta > cp_length, delta = hi - cp_length and ``spread`` is set;
3. if delta > lo, delta = lo.

The block issues delta on ``window_offset`` when ``window_enable`` and
``track_enable`` are set, no offset is outstanding, at least one enabled TRP
had pilots in the symbol, and ``|delta| >= max(threshold, 1)``. The offset
is then outstanding (``config_window_pending``, ``config_window_shift``).
A moved symbol clears the outstanding offset before the rule runs for it,
so the same symbol may issue the next offset. The rule runs, and sets
``spread`` and the main paths, for every combined symbol in which an
enabled TRP had pilots, whatever ``window_enable`` and ``track_enable``
say. ``spread`` keeps the result of the last symbol for which the rule ran.

Window offset
-------------

Each partition keeps the ``fft_window_count`` of its previous symbol,
leaving out a discarded one. A symbol whose count differs from it moves the
window when an offset is outstanding: its bins use center - 16·delta, its Doppler pairs are not
used, and ``profile_moved`` is set. The top then subtracts 256·delta from
every TRP's delay before the loop update and clears the outstanding
offset. A count that changes with no offset outstanding is only recorded.
After a core reset the first symbol's count is only recorded.

Loop filters
------------

Each TRP has a delay loop (tau256, integrator Itau, both 24-bit signed) and
a Doppler loop (phase phi, 32-bit unsigned; step nu and integrator Inu,
32-bit signed). An apply with ``preset`` loads tau256 = 16·``delay`` and
zeros the rest. At power-up, with both resets low, every loop state is
zero. After every symbol, in this order:

1. If the symbol moved the window, tau256 -= 256·delta.
2. phi += nu (mod 2^32).
3. If ``track_enable`` is set, the TRP is enabled and had pilots:

   a. The delay error in 1/256 sample is
      e = 16·(2m - 7)·half_spacing + q, where q is 0 if m is 0 or 7 and
      otherwise, with a = Pc_(m-1), b = Pc_(m+1), num = b - a and
      den = 2·(2·Pc_m - a - b), q = trunc(num · 32 · half_spacing / den)
      rounded toward zero (0 if den is 0).
      Then Itau += e >>> ki_delay, and tau256 += (e >>> kp_delay) + Itau.
   b. If the combined Doppler is valid and 1 <= spacing <= max_spacing,
      theta = atan2(Dci, Dcr) as a 16-bit phase by the CORDIC below,
      f = theta · R(spacing) with R(s) = (65536 + s/2) / s in integers,
      e = f - nu, then Inu += e >>> ki_doppler and nu = Inu + (e >>>
      kp_doppler). f and e are formed in 34 bits, and Inu and nu keep
      their low 32 bits.

tau256 and Itau keep their low 24 bits. In the window rule and the delay
error, center and half_spacing are used at full width, without wrapping.

A discard (Resynchronization) runs step 2 alone, once, so phi advances by
nu in every symbol period whether its symbol was combined or discarded.

The CORDIC takes x = Dcr and y = Dci in 36-bit registers. If x < 0 it
starts with x = -x, y = -y, z = 32768, else z = 0. Then for i = 0 to 15: if
y >= 0, x += y >>> i, y -= x_old >>> i, z += A_i; otherwise x -= y >>> i,
y += x_old >>> i, z -= A_i, with A_i = round(65536 · atan(2^-i) / 2π).
theta is z mod 65536, read as signed.

The ramp and the next symbol's bin centres use center_t, the low 16 bits
of tau256 >>> 4, and phi >> 16, after the update. A moved symbol's bins use
(center - 16·delta) mod 2^16, which equals the center_t that the top forms
after step 1.

Ramp
----

Ramp word b holds, for each TRP t below ``NUM_TRP``,

    sincos((k · center_t - (phi_t >> 16)) mod 65536)

in bits [32t +: 32], cos in the low half. Unused TRP fields are zero. Word
b lives in SRAM b/256 of the top's sixteen at address b mod 256. The ramp
writer writes one word a cycle, and ``rta_ramp_store`` reads one word a
cycle during the read-out into a registered broadcast to all partitions.

Resets
------

The core reset is asynchronous at the port and synchronized in
``rta_clock_reset`` by three stages; the synchronized reset is registered
and sent through the same channel registers to every partition, whose
``rst_n`` is synchronous. A core reset clears every pilot store's valid
flag, every main path's valid flag, the outstanding offset, every queue,
the symbol buffer's pointers, every held symbol, every pending profile and
``burst_done`` flag and the discard count. It leaves the loop state, the
applied configuration, each TRP's main bin and ``spread`` alone, so a
snapshot after the reset reports the main bins and ``spread`` of the last
window choice that finished before it. Power-up, with both resets low,
clears the main bins and ``spread``.

The synchronized core reset is held low for at least four cycles in
``rta_clock_reset``, however short the pulse at ``rst_n``. The top leaves
reset in the same cycle as the partitions' ``rst_n`` pins, but a report
that a partition had in its output register or in the two channel
registers when the reset began reaches the top's logic up to the fourth
cycle of the top's reset. A shorter reset would let the top count the
profile or ``burst_done`` of a symbol that the reset cleared.

The fabric reset ``hresetn`` resets the AHB-Lite slave
and register file directly, with no synchronizer, so that the first
transfer after it is taken. The core sees the fabric reset through a register on
``hclk`` and a three-stage synchronizer, so one ``hclk`` cycle and two or
three core cycles after the port. The core's copy of the configuration is
reset only while the core reset is active and the synchronized fabric reset
is also low, which happens at power-up.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

An apply loads the shadow copy and raises a request that stays high until
the synchronized acknowledge returns. The core loads its copy when it sees
the request with its acknowledge low, then raises its acknowledge, which
stays high until the request falls. A partition takes the configuration
that it uses for a symbol at the symbol's first beat, and the top's units
take theirs when the symbol's profiles are combined. Software therefore
applies between symbols; an apply that lands between a symbol's first beat
and its combining is used by the top for that symbol and by the partitions
from the next. A reset
of either side returns only its own half to idle and never raises a
request, so neither reset alone changes the configuration in use. The
snapshot crossing works the same way in the other direction.

An apply pending across a core reset, or written during it, waits for the
end of the reset, because the core neither loads nor acknowledges while its
half of the crossing is in reset. That half takes its reset from the
register in ``rta_clock_reset``, two cycles ahead of the top's logic and the
partitions' ``rst_n`` pins. It therefore loads the copy while the
partitions are still in reset, and the configuration and a preset's bin
centre reach every partition before the first beat after the reset can
move. Edges are counted as in the Chaconne-RTA interface (Core reset).

.. list-table::
   :header-rows: 1

   * - edge
     - what happens
   * - 4
     - the core reset register in ``rta_clock_reset`` rises
   * - 5
     - the core loads its copy, raises its acknowledge, and registers the
       ``config_restart`` and preset pulses
   * - 6
     - the top's logic and the partitions' ``rst_n`` pins leave reset, and
       a preset TRP's loop state, and with it its bin centre, is loaded
   * - 7
     - the pilot settings, ``half_spacing`` and ``config_restart`` are at
       the partitions' pins
   * - 8
     - these are in the partitions' input registers, the bin centres are
       at their pins, and ``fft_ready`` rises
   * - 9
     - the bin centres are in the partitions' input registers and in
       ``rta_sequencer``, and the first beat after the reset can move

The first symbol after the reset therefore uses the new configuration in
every partition and in the top, whichever edge its first beat moves at.
Without a reset in the way, the copy loaded at edge L is at the
``config_*`` pins after edge L+2, and a preset's bin centre after edge
L+3.

Scan and test
-------------

Every flop is a scan flop, swapped in at the floorplan stage. Sixteen
chains run from ``scan_in[c]`` through a segment of the top on phase 0,
then through one segment of each partition in the order 0 to 3, to
``scan_out[c]``. Every segment ends on a lockup latch of its own phase.
The partition's segments are stitched after placement and balanced within
ten flops.

The top's segments are stitched in placement order, each starting on a
``clk`` register because the scan inputs are timed against ``clk`` in
functional mode, then again once the clock tree stands, with the same
start, one leaf of the tree after another in a serpentine over
the leaves' places. A hop between two flops therefore seldom joins two
leaves, whose unshared clock paths would ask for hold buffers at FF. Each
of the top's segments lies within one slab (the north channel, the centre
slab or the south channel), and the sixteen are shared among the slabs by
their flops (1, 14 and 1 on M12). No hop crosses a
partition, and the top's segments differ in length.

In ``test_mode`` each ``rta_sram`` holds its macro's enable low and its
read-data register takes the write data, so no unknown value reaches a
scan flop in capture. The tester's protocol is given under Shift-phase
plan.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

Run ``make scan-sim LEVEL=rta_antenna`` or ``make scan-sim LEVEL=rta_top``
to simulate the routed netlist of a level in four states, with the kit's
cell models and no timing. ``scripts/trace_chains.py`` first traces every
chain of the netlist back from ``scan_out[c]`` to ``scan_in[c]`` through
buffers, inverters, lockup latches and partitions. It fails when a chain
ends on another input, a scan flop is on no chain or a flop is not a scan
flop. The testbench ``tb/scan/scan_tb.sv`` then holds ``test_mode`` at 1
and applies the tester's protocol:

1. Measure. It shifts a random stream through every chain and takes each
   chain's length and polarity from the delay and inversion with which
   ``scan_out`` follows ``scan_in``. Both must equal the traced netlist's.
2. Capture. It loads a random pattern, lowers ``scan_en`` in a cycle
   without scan clock pulses, leaves one more such cycle, pulses every
   phase once in phase order, and raises ``scan_en`` in the same way.
   Every flop that is clocked must be clocked by its own phase (phase i in
   partition i, phase 0 in the top).
3. Unload. It unloads the chains while it loads the next pattern. Every
   unloaded bit must be known and must equal the flop's D pin just before
   the edge of its own phase, or the loaded value where a clock gate kept
   the flop's clock low.

The testbench runs eight patterns (``SCAN_PATTERNS``) and ends on ``SCAN
PASS`` or ``SCAN FAIL``, with a nonzero exit on failure. In each 5 ns
tester cycle phase i rises at 1.25i ns, ``scan_out`` is sampled at 2 ns,
and ``scan_in`` and ``scan_en`` are driven at 4.5 ns. With no delays, a
sample at 2 ns sees the bit that the constraints strobe at the next
falling edge of phase 3 (Port budgets). At 2 ns the last lockup latch of a
chain shows the previous cycle's shift at either level, so the delay of a
chain equals its number of flops. The partition has one clock, which takes
the place of phase 0. Because the simulation has no timing, it shows that
the chains, lockup latches, clock muxes and capture protocol work and that
no unknown value is captured. It does not show that they meet timing,
which the capture and shift modes of sign-off cover.

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - chains
     - flops per chain
     - result
     - run time
   * - ``rta_antenna``
     - run 5 (routed at e61edfc)
     - 16
     - 695 (chain 0) and 696, 11,135 in all
     - pass, 8 patterns, no unknown or wrong bit
     - about 15 s with the trace
   * - ``rta_top``
     - M13 (routed at 66cdae6)
     - 16
     - 3,424 to 3,799, 59,915 in all
     - pass, 8 patterns, no unknown or wrong bit
     - about 60 s
   * - ``rta_top``
     - M19 (routed at d21c216)
     - 16
     - 3,424 to 3,799, 59,915 in all
     - pass, 8 patterns, no unknown or wrong bit
     -

The partition's figures are from ``make scan-sim LEVEL=rta_antenna`` at
commit 71368d1. The top's are from ``make scan-sim LEVEL=rta_top`` on the
routed netlists of M13 and M19, each with the partition of its build. A
chain inverts when it holds an odd number of flops, since every flop
drives the next from its QN.

Shift-phase plan
----------------

The four scan clocks are phases of one 5 ns tester cycle, so that the
partitions do not shift at once and the shift current is spread over the
cycle. ``scan_clk_i`` rises at 1.25·i ns and falls 2.5 ns later. Phase 0
clocks every register of the top and ``u_antenna0``, and phase i clocks
``u_antenna<i>``, through the clock muxes that select the phases when
``test_mode`` is 1.

Chain c runs from ``scan_in[c]`` through a segment of the top, then one
segment of each partition in the order 0 to 3, to ``scan_out[c]``. Every
segment ends on a DLLx1 lockup latch on its own phase, which is open while
its clock is low. The last flop of a segment shifts at the rising edge of
its phase, the latch passes the bit on at the falling edge, and the first
flop of the next segment takes it at the next rising edge of its own
phase.

.. list-table::
   :header-rows: 1

   * - hop
     - hold
     - setup
   * - from partition i to partition i + 1
     - 1.25 ns less the difference between the two phases' clock arrivals
     - 3.75 ns
   * - from the top's segment to ``u_antenna0``, both on phase 0
     - 2.5 ns
     - 2.5 ns

The tester keeps these rules:

- ``scan_en`` is held at 1 in shift. It changes only in a tester cycle in
  which no scan clock pulses, and the tester leaves one more such cycle
  after every change. Its capture-mode paths therefore have two tester
  cycles, and the capture constraints carry a multicycle of 2 for setup
  and 1 for hold from the port, since no phase is 2 ns after another.
- In capture every phase pulses once, in phase order.
- The tester strobes ``scan_out`` against the falling edge of phase 3,
  which opens the last latch of every chain, so each bit stands for a
  whole tester cycle.

On build M20 (run 48, commit 6bc2bf2) the top's segments differ by up to
522 flops, since each lies within one slab, and each partition's by one.

.. list-table::
   :header-rows: 1

   * - figure on M20
     - measured
     - limit
   * - skew within phase 0 (the top and ``u_antenna0``), SS
     - 66.8 ps
     - 120 ps
   * - skew within phases 1 to 3, SS
     - 24.5 ps
     - 120 ps
   * - static IR drop in shift at 1.25 times the shift peak (156.2 mW for
       the block), the top's and the partition's drops added
     - 4.947 mV VDD (0.79%), 5.344 mV VSS (0.85%)
     - 18.9 mV

The hold margin on the clocks at each phase change is in the generated
table below, before the lockup latch's own delay. The IR figures are from
``make shift-ir LEVEL=rta_top`` in run 48.

The tables below are generated from that build by
``scripts/shift_plan.py``. ``make handoff`` writes them again as
``build/handoff/rta_top/rta_top_shift_plan.rst``, with every flop and
lockup latch of every chain in shift order in ``rta_top_scan_chains.csv``,
and ``make handoff-doc`` copies them here.

.. include:: shift_plan.inc

Size
----

The sizing parameter ``NUM_TRP`` is set to 2. The first synthesis of the
partition at four TRPs (run 1, commit 924ac5b) gave 126,103 cells, about
28,400 a TRP and 12,000 shared, against the planned 68,000.

.. list-table::
   :header-rows: 1

   * - unit, synthesized alone
     - cells per TRP
     - area per TRP (um2)
   * - ``rta_correlator``
     - 16,584
     - 2,185
   * - ``rta_doppler``
     - 5,355
     - 732
   * - ``rta_derotator``
     - 5,071
     - 764
   * - ``rta_gold_sequence``
     - 1,418
     - 201

Sign-off fits about 110,000 synthesized cells in one level on ASAP7 on
this machine, so a partition of 126,103 cells could not be signed off as
one level. At 62% utilization it would also have needed a slab about
480 um wide against the planned 312 um. Two TRPs is the value within the
accepted 2 to 4 that comes nearest the plan. At three TRPs the same count
gives about 97,700 cells a partition, within the sign-off limit but 44%
over the plan.

No single level could hold the whole block, which comes to about 309,000
synthesized cells. It is built as one partition, hardened once and placed
four times, and a top. The top holds what serves all four antennas at
once: the window loop, which combines the four partitions' profiles and
must return its offset within 24 cycles, the loop filters and ramp writer,
and the sixteen ramp SRAMs, whose words are broadcast to every partition.

.. list-table::
   :header-rows: 1

   * - level
     - copies
     - synthesized cells
     - registers
     - cells after the ECO
     - cell area after the ECO (um2)
     - SRAMs
   * - ``rta_antenna``
     - 4
     - 64,014
     - 11,135
     - 70,696
     - 10,706
     - 6
   * - ``rta_top``
     - 1
     - 53,026
     - 15,375
     - 86,468
     - 13,218
     - 16
   * - block
     -
     - 309,082
     - 59,915
     - 369,252
     - 56,043
     - 40

Synthesized cells are sign-off's count, which leaves out the SRAMs and
partitions (the top's synthesis reports 53,046 with them). The partition's
figures are those of its signed-off layout (S9, run 39, commit c5adeb5)
and the top's those of M19 (commit d21c216, sign-off run 43). Each
partition has two Doppler stores, one per TRP, and four symbol-buffer
SRAMs, so the block holds 40 SRAMs against the 48 of a four-TRP build.
Each ramp word still holds four TRP fields of 32 bits, of which two are
used. The partition's synthesis at commit b5699e9, which adds the split
Doppler accumulator, gives 63,699 cells with its six SRAMs and 11,139
registers (``make floorplan LEVEL=rta_antenna``). That netlist has not
been routed.

Floorplan
---------

The die is tall, so that its long west and east edges take the FFT inputs
and the output streams. Partitions are slabs that span the width, so each
antenna's data runs west to east through its own partition and never
crosses another. The top's signals cross partitions only on M7, which is
vertical, so every top connection between a partition and the centre runs
north to south.

``flow/rta_top/floorplan.tcl`` takes the partition's size from its
abstract, makes the die as wide as a partition and two side margins of
3.456 um, and stacks the slabs of the top's settings from the north edge
down. Every slab is a whole number of 0.27 um rows.

.. list-table::
   :header-rows: 1

   * - slab, north to south
     - height (um)
     - from the south edge (um)
     - contents
   * - north strip
     - 4.05
     - 636.12 to 640.17
     - AHB-Lite, ``hclk`` and scan pins
   * - ``u_antenna0`` (R0)
     - 90.18
     - 545.94 to 636.12
     -
   * - north channel
     - 11.88
     - 534.06 to 545.94
     - channel registers and repeaters of ``u_antenna0``
   * - ``u_antenna1`` (R0)
     - 90.18
     - 443.88 to 534.06
     -
   * - centre
     - 199.8
     - 244.08 to 443.88
     - sixteen ramp SRAMs, the six clock muxes and every top unit
   * - ``u_antenna2`` (MX)
     - 90.18
     - 153.90 to 244.08
     -
   * - south channel
     - 11.88
     - 142.02 to 153.90
     - channel registers and repeaters of ``u_antenna3``
   * - ``u_antenna3`` (MX)
     - 90.18
     - 51.84 to 142.02
     -
   * - south strip
     - 51.84
     - 0 to 51.84
     - PLL keep-out, ``clk`` and ``rst_n`` pins, the clock root

The die is 309.312 by 640.17 um, 2.07 to 1. The partitions are placed
fixed at x = 3.456 um. ``u_antenna2`` and ``u_antenna3`` are mirrored
about the x axis, so that every partition's centre-facing pins, which lie
on its south edge, face the centre slab.

The PLL keep-out covers 50 by 50 um in the south-east corner (x from
259.312 um). A placement blockage keeps cells out, and routing obstructions
on M1 to M9 keep out both signal wires and the power grid.

Rows run across the die, 0.54 um inside its edges, in every slab but the
south strip. There rows stand only in a clock zone 40 um wide west of the
PLL, because repair buffers would otherwise be legalized into the strip's
empty rows, far off their nets. Beside each partition, the side margins
hold short rows, 0.54 um of free sites each, that take only the buffers of
that partition's ``fft_*`` or ``aligned_*`` ports, level with their pins,
two to a row. Placement blockages keep every other cell out of them. The
sequencer also reads antenna 0's ``fft_valid``, ``fft_first`` and
``fft_ready``, so each of these gets a second buffer in the side row for
the top's own loads. The two rows on each side of a row with port buffers
stay open for the delay cells of hold repair. Rows stay 2.16 um from every
macro across the rows and 0.54 um along them.

The ramp SRAMs stand in two rows of eight, each row 10.8 um inside the
centre slab, so that the top can reach the partition pins beneath it. With
the rows 1.08 um from the partitions, the top's global route overflowed in
2,941 gcell edges, and in 98 with the same netlist once the rows moved
(runs 10 and 11). The columns are paired so that the pins of each pair
face one shared channel of 10.8 um. The west SRAM of a pair is mirrored
(MY) to put its pins on its east side. The pairs stand 4.32 um apart from
4.32 um off the west edge, so the SRAMs span x = 4.32 to 194.24 um. The
``window_*`` pins stand on the west edge in the 10.2 um between the two
rows. The six clock muxes stand in one row at the same height (y = 343.98
um), just east of the SRAMs, where the ``clk`` trunk from the south meets
the scan clocks and ``hclk`` from the north.

The top's cells are fenced into the centre slab for the first global
placement. The channel registers of ``u_antenna0`` and ``u_antenna3``, and
the logic that feeds only them, may also stand in the two channels.
Once the fences are lifted and the top is placed again, every register
of the top that an FFT input reaches through at most four gates moves,
with those gates, to the west end of the top's row nearest the port. These
are the sequencer's copies of antenna 0's ``fft_first`` and of its
handshake, which stand at the west end of the north channel. The FFT
budget leaves the top about 400 ps from the port at SS, and left in the
centre slab near their loads they took 350 ps of wire from it.

The ``fft_*`` and ``aligned_*`` pins are placed on M4, level with the
partition pin on the same net. The ``window_*`` pins are on the west edge
between the SRAM rows. AHB-Lite and ``hclk`` take the west half of the
north edge and the scan pins its east half, on M7. ``clk`` and ``rst_n``
are on the south edge, on M7, within 20 um west of the PLL keep-out. The
Chaconne-RTA integration notes (Pin order) give the order. The top routes
signals on M2 to M7, and its clock tree above the leaves on M5 to M7. The
partitions route up to M6.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

``flow/rta_antenna/floorplan.tcl`` builds the partition as one slab of 334
rows (90.18 um), enough for the 84 um SRAM column and its 2 um halos, with
an even count so that VSS rails lie on both edges. The six SRAMs stand in
one column at y = 3.072 um, on the M4 pin tracks, as three back-to-back
pairs whose pin sides face logic. The two Doppler stores stand west of
centre near pilot extraction, and the four symbol-buffer SRAMs east of
them near the derotators. In each pair the west SRAM stands at R0 and the
east one is mirrored (MY).

The 189.0 um of row width beside the SRAMs is shared between the regions
west of, between and east of the pairs, in shares of 35%, 20%, 20% and 25%
from west to east. The ``fft_*`` pins lie on the west edge and the
``aligned_*`` pins on the east edge, on M4. Every other pin lies on the
south edge, on M3, by interface. The configuration pins lie under pilot
extraction, the profile and Doppler results from the Doppler stores to the
first buffer pair, and the ramp and ``readout_hold`` from the first buffer
pair east. Rows stand 0.54 um inside the west and east edges, where the
power grid would otherwise make supply pins of the rail ends.

Outline
~~~~~~~

The outline was fixed at RTL freeze (commit 698abbb), and the partition's
width has been a setting since commit e9eb4b9. The floorplan stage derives
the width from the synthesized cell area A after the scan swap, at 62%
utilization of the rows that the SRAM column leaves:

    width = 2 · 0.54 + (A · 1.06 / 0.62 + S) / 90.18,

rounded up to 1.728 um, a whole number of sites and of M3, M5 and M7
pitches, so that every copy's vertical tracks line up with the top's. The
factor 1.06 allows for the taps, port buffers and timing repair that
placement adds. S is the area of the rows that the SRAMs and their halos
block, three pairs of 37.44 um (2 · 16.72 + 2 · 2) over 327 rows. The
stage stops if the netlist needs more than the width fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cell area after the scan swap (A), commit b5699e9
     - 10,073 um2
   * - rows for the cells, A · 1.06 / 0.62
     - 17,222 um2
   * - rows blocked by the SRAMs and halos (S), 112.32 um by 88.29 um
     - 9,917 um2
   * - width needed
     - 302.01 um, rounded to 302.4 um
   * - cell area that still fits 302.4 um
     - 10,002 to 10,093 um2
   * - core area, 301.32 um by 90.18 um
     - 27,173 um2
   * - utilization as placed (``make check-floorplan``, commit 3112bda)
     - 61.5%

The netlist of commit b5699e9 leaves 20 um2 (0.2%) of cell area before the
floorplan stage stops.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - area (um2)
     - basis
   * - ``rta_antenna``
     - 302.4 x 90.18
     - 27,270
     - 61.5% utilization of the rows beside the SRAMs, as placed
   * - ``rta_top``
     - 309.312 x 640.17
     - 198,012
     - the partition's width and side margins, and the slabs above

Channels
~~~~~~~~

The specification allows plain channels of at most 12 um between
partitions. Each channel is 44 rows (11.88 um), the most whole rows within
that limit. Only the two outer partitions have one, since ``u_antenna1``
and ``u_antenna2`` abut the centre slab. A channel holds the channel
registers of its outer partition. Each of the partition's 990
centre-facing signal pins passes two registers on its way to or from the
top's logic (Chaconne-RTA interface, Partition ports), at most 1,980 scan
flops of 0.3645 um2, about 720 um2. That is a fifth of the channel's
3,660 um2 of rows, if every one stood there, and leaves the rest for
repeaters and hold buffers. From the channel these signals cross the inner
partition on M7. Over the 302.4 um of a partition, M7 has 4,725 tracks at
its 64 nm pitch, less about 12% under the supply stubs, so the 990 signals
and the 126 AHB-Lite, ``hclk`` and scan pins of the north edge take about
a quarter of them.

Power grid
----------

``flow/rta_top/pdn.tcl`` and ``flow/rta_antenna/pdn.tcl`` build the grid.
The top's bumps feed an M8 and M9 mesh, M7 stubs join the mesh to the
partitions' M6 supply pins, and each level's M5 and M6 straps feed its
rails.

.. list-table::
   :header-rows: 1

   * - layer
     - ``rta_top``
     - ``rta_antenna``
   * - M1, M2
     - rails of 0.018 um along the rows
     - the same
   * - M5
     - straps of 0.12 um, VDD and VSS 0.072 um apart, a pair every
       5.4 um, also across the ramp SRAMs, whose M4 supply pins they join
     - the same, a pair every 2.7 um, and over the SRAMs every 5.4 um
   * - M6
     - straps of 0.288 um, 0.096 um apart, a pair every 5.4 um
     - the same, and these straps are the partition's supply pins
   * - M7
     - stubs of 0.544 um, 0.256 um apart, a pair every 10.8 um, also over
       the partitions, where they join the M6 supply pins
     -
   * - M8, M9
     - mesh straps of 1.6 um, 3.4 um apart, a pair every 10 um, M8
       horizontal and M9 vertical, and on M9 straps of 3.0 um, 2.0 um
       apart, in the five pairs over the PLL keep-out
     -

A VDD strap of the mesh is centred 2.5 um before every bump column and row
and a VSS strap 2.5 um after, so that each bump's pad of 20 um covers
straps of its own net. VDD and VSS bumps alternate on a 50 um grid that
starts 25 um from the die's south-west corner, with VDD at the corner. The
grid holds 39 VDD and 38 VSS bumps. The one at (275, 25) um would stand
over the PLL and is left out. ``scripts/bumps.tcl`` writes the feed points
under every bump pad that sign-off takes as its sources (390 for VDD, 380
for VSS), and ``make check-bumps`` holds the committed copy to the grid.
The top's supply pins are its M9 straps alone.

The partition's M5 straps stand 2.7 um apart because at 5.4 um the rows
that start beside an SRAM's halo were fed from one side over 3.5 um of
rail, and the partition dropped 0.87% against its 0.6% (S1, run 7).

In the top's pin channels between two ramp SRAMs, one M5 pair crosses
6.4 um of row and stands up to 4.4 um from an end of it. The ECO stage
moves each SRAM clock tap that stands more than 3 um from that pair next to
it, shifting the cells between by the tap's width
(``flow/rta_top/eco_placement.tcl``), because a BUFx12f at the far end of
its rails dropped 4.8 mV along them alone (run 64). The tap move leaves
1.4 mV there (run 66).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - clocks
   * - ``clk``
     - ``clk``
     - 678.168 ps
     - every datapath and control register, from the sample-clock PLL
   * - ``hclk``
     - ``hclk``
     - 2.5 ns
     - the AHB-Lite slave and the register file
   * - ``scan_clk_0`` to ``scan_clk_3``
     - ports of those names
     - 5 ns, rising at 0, 1.25, 2.5 and 3.75 ns
     - in shift and capture, phase i clocks partition i, and phase 0 also
       clocks every register of the top

Six ``rta_clock_mux`` instances stand in one row in the middle of the
centre slab, east of the ramp SRAMs (Floorplan). There is one per
partition clock, one for the top's ``clk`` registers and one for its
``hclk`` registers. Each selects its scan phase when ``test_mode`` is 1.
The partition has one clock port, ``clk``, which its constraints call
``clk`` in func and ``scan_clk`` in shift and capture.

.. list-table::
   :header-rows: 1

   * - signal
     - func
     - shift
     - capture
   * - ``test_mode``
     - 0 by case analysis
     - 1 by case analysis
     - 1 by case analysis
   * - ``scan_en``
     - 0 by case analysis
     - 1 by case analysis
     - free, with a multicycle of two from its port (Shift-phase plan)
   * - clocks
     - ``clk``, ``hclk``
     - four scan phases
     - four scan phases, one capture pulse per phase in phase order

Six ``rta_clock_gate`` instances clock registers that load only with a
qualifier: the second stage of each partition's profile channel and both
stages of antenna combining. A gate passes a rising edge of its clock only
when its enable or ``scan_en`` was high before the edge. A register behind
it therefore holds its value in every cycle whose enable is low while
``scan_en`` is low, and loads on every edge while ``scan_en`` is high. The
testbench's clock gate check (``tb/rta_clock_gate_check.sv``) stops a run
at the first edge that a closed gate lets through, judging each gate
against the ``scan_en`` port rather than its own pin. Sign-off's own bench
may not reach inside the design, so the check runs there as a second bench
of the top (``[[extra_bench]]`` in ``signoff/rta_top.toml``, the
``powerup`` run), which the mutant and coverage checks count and a release
does not. Every run that reads ``tb/rta_tb.f``, such as ``make
fourstate``, binds it too.

The only crossings are in ``rta_ahb_regs``: the configuration request and
acknowledge, the held configuration copy, the snapshot request and
acknowledge, the held status copy, and the synchronized fabric reset used
for the power-up load. Each is bounded by ``set_max_delay`` with the clock
latencies ignored, at most 1.35 ns, two core cycles.

Every other exception lies inside one clock and rests on the check in the
last column.

.. list-table::
   :header-rows: 1

   * - exception
     - mode
     - shown by
   * - multicycle of two (hold one) from the ``scan_en`` port
     - capture
     - the scan shift simulation (``make scan-sim``), which drives the
       tester's protocol and checks every captured bit
   * - setup false path to the partition's ``scan_out`` ports
     - func
     - the equivalence check (``make equivalence``), which holds
       ``scan_en`` at 0, leaves ``scan_in`` free and proves every output and
       register equal to the RTL, which never reads ``scan_in``, so no chain's
       end is observed in this mode
   * - setup false paths from the top's ``scan_in`` ports and to its
       ``scan_out`` ports, and a 1.35 ns ``set_max_delay`` in place of the
       core clock on the hops into the partitions' ``scan_in`` pins
     - func
     - the same proof at the top

Clock trees
~~~~~~~~~~~

Each level's clock tree stage (``flow/LEVEL/cts.tcl``) builds its trees of
buffers alone, so every level has the clock's polarity. The trees aim at
30 ps of skew. The top's trees also aim at 60 ps of slew at the register
clock pins, sign-off's limit at the typical corner, which a few ``hclk``
pins broke on the first routed top. At the top the tree above its leaves
routes on M5 to M7, the layers that its estimate assumes. On the
signal layers the same tree reached its registers at 757 ps on
global-route wires, and on M5 to M7 at 643 ps (M5 and M6). The top's
stage runs these steps:

1. SRAM clocks off. The SRAM clock pins leave their nets before the tree
   is built, or the builder would give them a tree of their own, clocked
   well after the registers.
2. Trees. The builder counts each partition's clock pin with the insertion
   delay of its view, and copies the channel registers' clock gates down
   to their clusters.
3. Chains. The top's segments are stitched again leaf by leaf (Scan and
   test).
4. SRAM taps. Each SRAM clock pin gets a branch of one or two BUFx12f from
   the level of the tree within 150 um that brings it nearest 60 ps ahead
   of the registers' mean arrival (SRAM clock lead).
5. Partition branches. On global-route wires, the top's own tree is
   delayed below its mux, in BUFx4 stages of about 30 ps (at most 16),
   until no partition's registers stand behind the top's by more than
   half a stage. Each partition's branch is then delayed until its pin
   leads the top's registers by the mean clock arrival at the partition's
   own registers, which the partition's view stage writes at SS.
6. Bus clock. The ``hclk`` tree is delayed below its mux to the depth of
   the ``clk`` tree, because in the test modes both muxes pass
   ``scan_clk_0`` and the two trees and ``u_antenna0`` make one shift
   phase.
7. Repair. Setup and hold are repaired at both corners, and the cells
   legalized.

The partition's stage runs steps 1, 2, 4 and 7. Step 5 took its present
form at commit da8d49d, after M19. On M19 the builder aimed each partition
pin by the middle of the view's clock paths, which start at the SRAMs'
early taps, and the partitions' registers stood level with the top's at
SS and about 48 ps behind them at FF (run 41). No layout with the present
step 5 is recorded.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rta_antenna``
     - ``rta_top``
     - run
   * - setup and hold after the tree stage
     - +18.6 and +5.2 ps
     - -9.4 and +2.5 ps
     - run 4, M19
   * - SRAM clock lead, aim 60 ps
     - 44 to 84 ps
     - not measured
     - run 4
   * - skew within each shift phase, SS
     - 18.6 ps
     - 77.1 ps in phase 0, 18.6 ps in phases 1 to 3
     - M19 (``make check-skew``)
   * - hold buffers, share of cell area
     - 1.29%
     - 2.97%
     - M19 (``make check-cells``)

SRAM clock lead
~~~~~~~~~~~~~~~

Every SRAM input needs 50 ps of hold at every corner, 55 ps with the 10%
derate that the constraints give the typical-only SRAM view. The
registers that drive those inputs are clocked at the tree's mean arrival.
With the SRAM clock pin L ps earlier than those registers, hold asks the
data to arrive 55 + 8 - L ps after the launching edge, with 8 ps of hold
uncertainty. At L = 60 ps that is 3 ps, less than any register's clock to
output, so no SRAM input needs a hold buffer. Setup pays for the lead,
and the input paths keep 678 - 60 - 55 - 20 = 543 ps before derates, about
520 ps with them. The read path gains the 60 ps, because the SRAM's output
(0.22 ns at the typical corner) starts that much earlier and goes straight
into the wrapper's register. An SRAM clock 60 ps later than its drivers
would instead ask about 120 ps of hold on each of the 5,520 SRAM inputs
at two TRPs (40 SRAMs of 138 inputs), two or three hold buffers each, most
of the 7% hold-buffer allowance (design review, R1).

Port budgets
------------

The top's budgets are the specification's, and the Chaconne-RTA
integration notes (Port timing) list them. The partition's are derived
here.

.. list-table::
   :header-rows: 1

   * - partition ports
     - delay, max (ps)
     - delay, min (ps)
   * - ``fft_*`` inputs
     - 370
     - -25
   * - ``fft_ready``
     - 370
     - -45
   * - ``aligned_data``, ``aligned_valid``, ``aligned_last``
     - 390
     - -45
   * - ``aligned_ready``
     - 330
     - -15
   * - every centre-facing port
     - 200
     - 0

Each delay counts from the mean clock arrival at the partition's
registers. The partition's west and east edges lie 3.456 um inside the
die's, and the top drives or takes each ``fft_*`` and ``aligned_*`` pin
through one port buffer beside it, since sign-off wants a buffer at every
port. The top's budgets of 250 ps and 270 ps count from the mean clock
arrival at the top's registers. The partition must also allow for the
spread between that mean and its own (up to 30 ps), the 5% derate on the
530 ps of clock path that the top's tree and the partition's do not share
(about 55 ps), the wire (5 ps) and the port buffer (31 ps at SS, 15 ps at
FF). That gives the outside 370 ps on ``fft_*`` and 390 ps on the
``aligned_*`` outputs.

The partition's inputs on these edges hold for 25 ps and its outputs for
45 ps after its mean clock arrival. The top's clock may arrive up to 40 ps
and 60 ps earlier than the partition's (68 ps at FF on the first top
tree), and the top's port buffer takes back at least 15 ps of that. With
less hold allowed, the input registers, which stand up to 30 ps late in
the partition's tree, could not be held without missing setup.

``aligned_ready`` is the exception, because it steers the output queues
in its own cycle. The budgets of the other outputs (360 ps and 60 ps
before the port buffer was counted) left it 26 ps short of setup and 35 ps
short of hold at once. It therefore takes 40 ps less setup and 10 ps less
hold than the other inputs, and the top must balance its tree against the
partition's to within 30 ps. On the partition routed at commit 46cc387 the
repairs of hold padded these inputs with up to five buffers (about 200 ps
at SS), which left 6 ps of setup slack at the earlier budgets of 340 ps
and 300 ps.

Every other partition port meets one of the top's channel registers. On
the top's side of such a path at SS, clock to output is about 70 ps, a
BUFx4 repeater about 35 ps, 100 um of M7 about 10 ps, the spread of the
top's channel registers about the mean arrival up to 30 ps, and the 5%
derate the rest, about 150 ps in all. The partition therefore gives the
outside 200 ps each way on those ports. Every partition input is
registered at the edge and every output comes from a register, so the
418 ps that remain on the partition's side leave well over the 100 ps that
its port buffer and register need.

The top balances its tree against the partition's at SS, and the two scale
differently with the corner. The partition's pin and its own tree lose a
third of their delay from SS to FF, and the top's buffer-dominated tree
half. At FF the partition's registers therefore stand after the top's, by
about 48 ps on M19 (run 41) and 55 to 70 ps on the first routed tops. Its
``fft_*`` inputs and ``aligned_ready`` then need the data later than one
port buffer brings it. Hold repair pads these nets with delay cells in the
side rows next to the port buffers (Floorplan), which costs setup at SS.
The top's hold repair pads with SLVT buffers and delay cells alone,
because an SLVT cell loses less of its delay from SS to FF than an RVT one
(in the kit's Liberty, HB2xp67 is 1.74 times slower at SS than at FF at
SLVT and 1.98 at RVT), so the same hold at FF costs less setup at SS.

A partition's timing view folds its clock and data paths from an input pin
into one arc, so the 5% OCV derate reaches only that arc, and on M24 the
view read the setup of the ``aligned_ready`` paths 16.5 ps better than flat
timing of both netlists did. The ECO stage therefore takes each HB1xp67
hold cell off a port path into a partition where the view keeps under
20 ps of setup and the hold at FF keeps 8 ps without the cell
(``flow/rta_top/eco_placement.tcl``), and ``make flat-timing`` judges the
result.

In shift and capture every port is a tester pin at 2 ns. Phase 0 clocks
the top's registers and ``u_antenna0`` and is balanced over both, so the
budgets of ``u_antenna0``'s ``fft_*`` and ``aligned_*`` ports count from
the mean arrival of phase 0, as those of the top's own ports do. The
budgets of the other partitions' ports count from that partition's clock
pin on its own phase, because the registers behind them are inside the
partition's timing view, which hides their clock arrival. The pin sees the
clock earlier than those registers by the partition's insertion delay, so
the top checks output setup more strictly than the budget and output hold
less strictly. The tester drives every partition's inputs at the falling
edge of their phase, half a tester cycle from the capture edges on either
side. Counted from the rising edge at the pin, their hold would need the
top to pad each input with the partition's insertion delay, which the
functional budget of ``aligned_ready`` cannot take. The partition's own
sign-off holds the same ports to the budgets against its registers' mean
arrival. ``scan_out`` is strobed at the falling edge of phase 3, 2 ns
after its data must settle. That edge opens the lockup latch that ends
every chain in ``u_antenna3``, so each bit is held for a whole tester
cycle, 3 ns of which cover the path from ``u_antenna3`` to the north edge.

Window loop budget
------------------

The window loop sets the architecture. Cycle 0 is the edge at which the
symbol's last tracking pilot enters the partition's input register, and
the sample buffer must be able to take the offset from ``window_offset`` by
cycle 24.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - pilot select and descrambling
     - 1
   * - twiddle multiply, three multiplier stages
     - 3
   * - last pilot's eight bins, four on each of the two lanes, one a cycle
     - 4
   * - bin power, two stages overlapped with the bins as they close
     - 2
   * - partition output register
     - 1
   * - top channel registers
     - 2
   * - symbol compare
     - 1
   * - antenna combining, an adder tree over four partitions
     - 2
   * - main-path search over eight bins
     - 3
   * - joint window choice
     - 2
   * - output register on the west edge
     - 1
   * - the sample buffer takes the offset at the next edge
     - 1
   * - total
     - 23, 1 cycle inside the 24

The testbench prints the largest latency that it sees as ``FIGURE
window_latency_cycles``, counted in the same way. It reads 23 cycles in
the top's bench runs.

Read-out hold budget
--------------------

Every stream has an output queue of 16 entries, and the partition raises
``readout_hold`` while any queue has 12 or fewer free entries. After the
hold is registered, words still arrive for the round trip of the hold to
the sequencer and back, counted at ``u_antenna0``, the farthest copy. One
hardened partition serves all four positions, so the farthest sets it.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - the hold to ``rta_sequencer``
     - 3
   * - SRAM read and wrapper register
     - 2
   * - read mux and broadcast register
     - 1
   * - two channel registers
     - 2
   * - partition input register
     - 1
   * - three multiplier stages
     - 3
   * - rounding
     - 1
   * - less the cycle that the hold's own register overlaps
     - -1
   * - round trip
     - 12

A queue that raises the hold at 12 free entries therefore never
overflows, and an assertion in the partition checks that no queue is
written when full. The four entries above the round trip let a stream
hold up to three waiting beats before the read-out pauses, so a short
stall of one stream does not stop the others (Chaconne-RTA interface,
Aligned output). An eight-entry queue could never clear the round trip
(design review, R11). The bench runs ``stalls``, ``hold`` and
``long_stall`` pass, and the workload reads out every symbol in 4,096
cycles while channel estimation is ready (run 42).

Power and IR budget
-------------------

The static IR limit is 3% per rail at 1.25 times each mode's peak. A
static drop grows in proportion to the current, so that is 2.4% at the
peak. The levels' drops add, so the limit is shared between them. The top
takes 1.8%, from the bumps to the partition supply pins, and the partition
0.6%, from its pins to its cells. The top takes the larger share because its
current, which includes all four partitions', comes from bumps 50 um apart
through the mesh and the M7 stubs, while each partition feeds its cells
from M6 pins 5.4 um apart over its whole area.

.. list-table::
   :header-rows: 1

   * - level
     - share at the peak
     - at 1.25 times the peak, in mV at 0.63 V
     - measured
     - run
   * - ``rta_antenna``, func
     - 0.6%
     - 0.75%, 4.725 mV
     - 0.49% VDD, 0.52% VSS at the peak, every SRAM at 4.10 mW
     - sign-off of M24, run 67
   * - ``rta_top``, func
     - 1.8%
     - 2.25%, 14.175 mV
     - 11.785 mV VDD (1.87%), 12.351 mV VSS (1.96%) at 1.25 times
     - ``make func-ir`` on M24, run 68
   * - both, func
     - 2.4%
     - 3%, 18.9 mV
     - about 16.1 mV VDD (2.56%) and 16.9 mV VSS (2.68%) at 1.25 times,
       the top's drop added to 1.25 times the partition's
     - derived
   * - both, shift
     - 2.4%
     - 3%, 18.9 mV
     - 5.428 mV VDD (0.86%), 5.514 mV VSS (0.88%)
     - ``make shift-ir LEVEL=rta_top`` on M24, run 68

The functional sum adds the worst drops of the two levels, which need not
stand at the same place, so it bounds the drop from above. Sign-off's
percentages count from 0.7 V (S1 read 6.08 mV as 0.868%), so the
partition's drops are 3.45 mV VDD and 3.65 mV VSS at the peak, and 4.31 mV
and 4.56 mV at 1.25 times. The two levels' figures rest on different
supplies, so the sum is an estimate. Sign-off's own static IR check of the
top reads 4.97% VDD and 4.03% VSS against 1.8% (run 68), because, once it
finds the partition's own run, its solver hangs each partition's whole
current on one node at the middle of its supply straps. ``make func-ir``
spreads that current over the partition's straps at the pitch of its M5
straps and stands in, with each partition at 66.75 mW (its 73.35 mW in
sign-off, with its six SRAMs at the specification's 3 mW in place of
4.10 mW). On M24 it reads 11.785 mV VDD and 12.351 mV VSS against
14.175 mV (run 68).

The functional peak is the phase of highest power among burst, ramp write
and read-out with two TRPs on the full band, each SRAM counted at 3 mW
when accessed every cycle and 0.3 mW when idle. The specification states
the functional peak for four TRPs. The design is built with ``NUM_TRP =
2`` (Size), so the peak is taken at that size, which is the size that
sign-off judges. The shift peak has half of every chain toggling at 200 MHz with every
clock gate open.

An SRAM accessed in a share a of the cycles is counted at 0.3 + 2.7·a mW.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - burst
     - ramp write
     - read-out
   * - symbol buffer, four per partition
     - 0.975 mW (one written, a word in four cycles)
     - idle
     - 0.975 mW (one read, a word in four cycles)
   * - Doppler store, one per TRP
     - 0.6375 mW (a read and a write in sixteen cycles)
     - idle
     - idle
   * - ramp, sixteen in the top
     - idle
     - 3 mW (one written every cycle)
     - 3 mW (one read every cycle)

The partition's peak is the burst, in which the correlators, the Doppler
estimators and the symbol buffer work together. The top's own peak is the
read-out, in which the ramp store feeds the broadcast to all four
partitions. A count of signal changes in the RTL workload run (seed 1),
over 1,000 cycles inside each phase, ranks them so. A partition makes
6,700 a cycle during the burst against 3,300 in the read-out, and the
top's own logic 470 a cycle during the read-out against 200 in the ramp
write. The testbench starts bursts 8,600 cycles apart, so each burst after
the first runs beside the previous read-out. Sign-off therefore measures
the partition over the workload's first burst and the top over its last
read-out, the only ones of their kind that nothing overlaps. The testbench
prints their bounds as ``first_burst_start_ns`` and
``first_burst_end_ns``, and ``last_readout_start_ns`` and
``last_readout_end_ns``. At the top each partition counts with its own
burst power, which adds the peaks of two phases and over-counts. The first
burst finds the Doppler stores empty and accumulates no Doppler sums,
which costs about 1.5% of the partition's signal changes against a later
burst.

Sign-off takes one power figure per macro name and adds it to the power of
the SRAM's Liberty, which charges 1.345 pJ on every clock edge and 0.13 mW
of leakage, 4.10 mW at 1474.56 MHz whether or not the SRAM is accessed.
Sign-off refuses a figure of zero or below, so each level gives 0.001 mW
and every SRAM counts at 4.101 mW, more than the specification's figure
for any phase. The partition's six SRAMs thus count 24.6 mW against the
specification's 5.85 mW at most, and the top's sixteen 65.6 mW against
48 mW. Sign-off's power and functional IR figures over-count the SRAMs by
that much, and rest on a typical-only SRAM model, so they are estimates.

Sign-off measures power in the func mode only, so ``make shift-ir``
measures the shift peak on the routed databases. It gives every scan flop
and lockup latch output, and every input, 0.5 transitions per 5 ns scan
cycle, holds ``test_mode`` and ``scan_en`` at 1, counts each SRAM idle, and
scales every instance to 1.25 times its power at the SS supply of 0.63 V.
The partition is fed at its M6 supply pins and the top at its bumps, with
each partition drawing its own shift power. The partition's worst drop must
stay within its share of 0.75%, 4.725 mV, and the sum of the top's worst
drop and the partition's, per rail, within 3%, 18.9 mV.

Mesh by the PLL corner
~~~~~~~~~~~~~~~~~~~~~~

The M9 pairs over the PLL keep-out stop at its north edge, and no bump lies
beneath them. The VSS current of the east end of ``u_antenna3`` must
therefore run about 70 um to the nearest VSS bumps, at (275, 125) north
and (225, 75) west, and these pairs also serve the 34 um strip east of the
last bump column. They are 3.0 um wide, with 2.0 um between the nets, and
begin 1.7 um east of the keep-out's west edge. With them ``make func-ir``
reads 11.23 mV on VDD and 11.75 mV on VSS on a rebuild of M19 with this grid, within the
top's share with 2.4 mV to spare. The worst VSS point is still the feed of
``u_antenna3`` next to the PLL corner, and the worst VDD point is now a
clock buffer of the centre slab. ``make shift-ir`` reads 5.58 and 5.71 mV.

Mesh resistance
~~~~~~~~~~~~~~~

The platform's RC settings, which give the router and the grid solver their
resistance per length, stop at M7, so the solver would take the M8 and M9
mesh as free of resistance. ``make func-ir`` and ``make shift-ir`` therefore
set both layers with ``set_layer_rc`` (``m8_resistance`` and
``m9_resistance`` in the top's settings). The figure is read in the units
of the loaded Liberty, kilohm per micron, and the solver turns it into a
sheet resistance by multiplying it by the layer's default width in the
technology LEF, 0.04 um on M8 and M9. A mesh strap of 1.6 um thus has 1/40
of the figure per micron.

Sign-off sets its own resistance on every layer, whatever ``set_layer_rc``
said: ohms per square on a metal and ohms per cut on a via. On M1 to M7 its
figure is the platform's value per length times the layer's LEF width
(0.401 ohm on M7), on the vias it is the platform's value per cut (6.3 ohm
on V8), and M8 and M9, which the platform leaves out, get M7's 0.401 ohm.
The project's IR checks must not be kinder than sign-off on the same
layers, so both figures are sign-off's 0.401 ohm per square over the LEF
width of 0.04 um, 1.0025e-2 kilohm per micron. The kit's extraction rules
for the two layers at 0.04 um (8.44656e-3 and 8.89465e-3 kilohm per
micron) are lower and must not be used.

.. list-table::
   :header-rows: 1

   * - layer
     - strap width (um)
     - kit's rules, per square
     - flow and sign-off, per square
     - 50 um strap, flow and sign-off
   * - M8
     - 1.6
     - 0.338 ohm
     - 0.401 ohm
     - 12.5 ohm
   * - M9
     - 1.6
     - 0.356 ohm
     - 0.401 ohm
     - 12.5 ohm

With the kit's rules (rounded down to 8.4e-3 and 8.9e-3) ``make func-ir``
read 12.21 mV on VDD and 13.30 mV on VSS on the routed top M19. With
sign-off's figure it reads 13.34 and 14.82 mV, and VSS misses the top's
share of 14.175 mV at the east end of ``u_antenna3``, next to the PLL
corner. The shift drop rises from 6.23 and 6.30 mV to 6.66 and 6.88 mV,
well within 18.9 mV. The wider M9 pairs over the PLL keep-out (see Power
grid) remove that miss.
