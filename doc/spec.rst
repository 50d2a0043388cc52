Chaconne-RTA specification
==========================

Chaconne-RTA aligns the receive timing of up to four transmission and
reception points (TRPs) on the four receive antennas of one 100 MHz carrier
with 30 kHz subcarrier spacing and a 4,096-point FFT. For every symbol it
measures each TRP's delay profile and Doppler from that symbol's own
tracking pilots, returns a window offset to the FFT, and sends one copy of
the symbol per TRP to channel estimation, with that TRP's delay and phase
removed. The ports and registers are in the Chaconne-RTA interface; this page
defines the function exactly enough to build a bit-exact model from it, and
then the floorplan, clocking and budgets.

Numbers and notation
--------------------

All arithmetic is on two's complement integers. ``x >>> n`` is an
arithmetic right shift (floor division by 2\ :sup:`n`). ``sat16(x)``
clamps to -32768..32767. ``mod`` gives a result in 0..m-1. Phases are
fractions of a turn: a 16-bit phase ``p`` is ``p/65536`` of a turn, a
32-bit phase ``p/2^32``. Delays are in samples of 122.88 MHz: ``tau16`` is
in 1/16 sample (16 bits, signed) and ``tau256`` in 1/256 sample (24 bits,
signed).

The sizing parameter is ``NUM_TRP`` in ``rta_pkg`` (2 to 4, set to 2; see
Size).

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
starts only when its loop update is done, every partition has reported
``burst_done`` for it, and the last ramp word of the previous symbol has
been broadcast. The read-out starts after the ramp write. The next burst
may arrive while a read-out is in progress; a partition then accepts a beat
only once the word of its buffer that it overwrites has been read.

Pilot extraction
----------------

A TRP's tracking pilots occupy every fourth subcarriers of the carrier band,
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

- the twiddle is w_d = sincos((k · tau16_d) mod 65536);
- the product is y = p · w_d, taken as ``yr = (pI·wc - pQ·ws) >>> 16`` and
  ``yi = (pI·ws + pQ·wc) >>> 16``, where (wc, ws) is w_d;
- the descrambled term is ``zr = sa·yr + sb·yi``, ``zi = sa·yi - sb·yr``;
- the bin accumulates ``A_d += z`` in 28-bit real and imaginary parts,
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
reset and by ``config_restart``; it is set once a pilot symbol has been
stored.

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
symbol the store holds this symbol's pilots and index, and is valid.

Symbol buffer and derotators
----------------------------

Each partition writes every accepted beat to its symbol buffer, four bins a
word, in four SRAMs of 256 words; bin b is in word b/4, SRAM b/1024. In the
read-out the partition reads the oldest complete symbol in bin order and
pairs bin b with ramp word b. For TRP t with ramp value r = (rc, rs) and
sample x:

    out_re = sat16((xI·rc - xQ·rs + 16384) >>> 15)
    out_im = sat16((xI·rs + xQ·rc + 16384) >>> 15)

Each stream has a queue of 16 entries. The partition raises
``readout_hold`` while any queue has 12 or fewer free entries. From the
hold register to the last word that can still arrive is twelve words at
``u_antenna0``, the farthest copy in the round trip: three cycles for the
hold to reach ``rta_sequencer`` and nine for words already read (SRAM and
wrapper register, read mux and broadcast register, two channel registers,
partition input register, three multiplier stages and rounding, less the
one cycle that the hold's own register overlaps). Twelve free entries
therefore always suffice, and an assertion checks that no queue is written
when full.

Combining
---------

When all four partitions have sent ``profile_valid`` for a symbol, the top
adds their powers per TRP and bin into 34-bit sums Pc_d, and their Doppler
sums per TRP into 34-bit parts Dc. The combined Doppler is valid when
``doppler_valid`` was set by all four partitions; its spacing is partition
0's. If the partitions report different ``profile_symbol`` or
``profile_count`` values, ``STATUS.misaligned`` is set and partition 0's
values are used.

Window arbitration
------------------

For each enabled TRP with pilots in the symbol, the main bin m is the index
of the largest Pc_d (the lowest index on a tie), and its main path delay is

    path_t = 16 · (center_t + (2m - 7) · half_spacing)   in 1/256 sample,

where center_t is the bin centre used for this symbol. The TRP's main path
is then valid until a core reset or a ``config_restart`` of the TRP. Over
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
so the same symbol may issue the next offset. ``spread`` keeps the result
of the last symbol for which the rule ran.

Window offset
-------------

Each partition keeps the ``fft_window_count`` of its previous symbol. A
symbol whose count differs from it moves the window when an offset is
outstanding: its bins use center - 16·delta, its Doppler pairs are not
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
      kp_doppler). f and e are formed in 34 bits; Inu and nu keep their
      low 32 bits.

tau256 and Itau keep their low 24 bits. In the window rule and the delay
error, center and half_spacing are used at full width, without wrapping.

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

in bits [32t +: 32], cos in the low half; unused TRP fields are zero. Word
b lives in SRAM b/256 of the top's sixteen at address b mod 256. The ramp
writer writes one word a cycle, and ``rta_ramp_store`` reads one word a
cycle during the read-out into a registered broadcast to all partitions.

Resets
------

The core reset is asynchronous at the port and synchronized in
``rta_clock_reset`` by three stages; the synchronized reset is registered
and sent through the same channel registers to every partition, whose
``rst_n`` is synchronous. A core reset clears every pilot store's valid
flag, every main path's valid flag, the outstanding offset, every queue and
the symbol buffer's pointers, and leaves the loop state and the applied
configuration alone. The fabric reset ``hresetn`` resets the AHB-Lite slave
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

Scan and test
-------------

Every flop is a scan flop. There are sixteen chains; chain c runs from
``scan_in[c]`` through the top's segment on phase 0, then partitions 0 to 3,
to ``scan_out[c]``, and every segment ends on a lockup latch of its own
phase. The top's segments are stitched in placement order, then again once
the clock tree stands, one leaf of the tree after another in a serpentine
over the leaves' places, so that a hop between two flops seldom joins two
leaves, whose unshared clock paths would ask for hold buffers at FF. Each
segment then lies within one slab (the north channel, the centre slab or the
south channel), with the sixteen shared among the slabs by their flops, so
no hop crosses a partition and the top's segments differ in length.
In ``test_mode`` each ``rta_sram`` holds its macro's enable low and
its read-data register takes the write data, so no unknown value reaches a
scan flop in capture. ``scan_en`` changes only in a tester cycle with no
scan clock pulse, and the tester leaves one such cycle after each change.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

Run ``make scan-sim LEVEL=rta_antenna`` or ``make scan-sim LEVEL=rta_top``
to simulate the routed netlist of a level in four states, with the kit's
cell models and no timing. ``scripts/trace_chains.py`` first traces every
chain of the netlist back from ``scan_out[c]`` to ``scan_in[c]`` through
buffers, inverters, lockup latches and partitions. It fails when a chain
ends on another input, a scan flop is on no chain or a flop is not a scan
flop. The testbench ``tb/scan/scan_tb.sv`` then holds ``test_mode`` at 1
and applies the tester protocol above:

1. It shifts a random stream through every chain and takes each chain's
   length and polarity from the delay and inversion with which
   ``scan_out`` follows ``scan_in``. Both must equal the traced netlist's.
2. It loads a random pattern, lowers ``scan_en`` in a cycle without scan
   clock pulses, leaves one more such cycle, pulses every phase once in
   phase order, and raises ``scan_en`` in the same way. Every flop that is
   clocked must be clocked by its own phase (phase i in partition i, phase
   0 in the top).
3. It unloads the chains while it loads the next pattern. Every unloaded
   bit must be known and must equal the flop's D pin just before the edge
   of its own phase, or the loaded value where a clock gate kept the
   flop's clock low.

The testbench runs eight patterns (``SCAN_PATTERNS``) and ends on ``SCAN
PASS`` or ``SCAN FAIL``, with a nonzero exit on failure. In each 5 ns
tester cycle phase i rises at 1.25i ns, ``scan_out`` is sampled at 2 ns,
and ``scan_in`` and ``scan_en`` are driven at 4.5 ns. With no delays, a
sample at 2 ns sees the bit that the constraints strobe at the next
falling edge of phase 3 (Port budgets). At 2 ns the last
lockup latch of a chain shows the previous cycle's shift at either level,
so the delay of a chain equals its number of flops. The partition has one
clock, which takes the place of phase 0. Because the simulation has no
timing, it shows that the chains, lockup latches, clock muxes and capture
protocol work and that no unknown value is captured, but not that they meet
timing, which the capture and shift modes of sign-off cover.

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
     - run M13 (routed at 66cdae6)
     - 16
     - 3,424 to 3,799, 59,915 in all
     - pass, 8 patterns, no unknown or wrong bit
     - about 60 s

The partition's figures are from ``make scan-sim LEVEL=rta_antenna`` at the
commit that added this section, on the routed partition of run 5 in the
table of runs. The top's are from ``make scan-sim LEVEL=rta_top`` on the
routed netlist of run M13, with the partition of that build. The top's
segments differ in length, since each lies within one slab. A chain inverts when
it holds an odd number of flops, since every flop drives the next from its
QN.

Size
----

The first synthesis at four TRPs gave 126,103 cells for one partition
(about 28,400 cells a TRP: correlator 16,600, Doppler estimator 5,400,
derotator 5,100, Gold generator 1,400), against the planned 68,000. The
sizing parameter was then set to two TRPs, which comes nearest the plan:
62,426 cells for the partition and 52,215 for the top's own logic, with its
sixteen ramp SRAMs and the partitions as black boxes. These counts are from
the synthesis runs of the commit that set ``NUM_TRP``; the run records in
``runs/`` carry the later ones.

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

Six ``rta_clock_mux`` instances stand together at the die centre: one per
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
     - free, with a multicycle of two from its port
   * - clocks
     - ``clk``, ``hclk``
     - four scan phases
     - four scan phases, one capture pulse per phase in phase order

``scan_en`` changes only in a tester cycle with no scan clock pulse, and
the shift-phase plan leaves one such cycle after each change, so its
capture-mode paths have two tester cycles; no phase is 2 ns after another.

Six ``rta_clock_gate`` instances clock registers that load only with a
qualifier: the second stage of each partition's profile channel and both
stages of antenna combining. A gate passes a rising edge of its clock only
when its enable or ``scan_en`` was high before the edge, so a register
behind it holds its value in every cycle whose enable is low while
``scan_en`` is low, and loads on every edge while ``scan_en`` is high. The
testbench's clock gate check (``tb/rta_clock_gate_check.sv``) stops a run at
the first edge that a closed gate lets through, judging each gate against
the ``scan_en`` port rather than its own pin. Sign-off's own bench may not
reach inside the design, so the check runs there as a second bench of the
top (``[[extra_bench]]`` in ``signoff/rta_top.toml``, the ``powerup`` run),
which the mutant and coverage checks count and a release does not. Every
run that reads ``tb/rta_tb.f``, such as ``make fourstate``, binds it too.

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
       tester protocol above and checks every captured bit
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

Port budgets
------------

The top's budgets are the specification's. The partition's are derived
here. Its west and east edges lie 3.5 um inside the die's, and the top
drives or takes each ``fft_*`` and ``aligned_*`` pin through one port
buffer beside it, since sign-off wants a buffer at every port. The top's
budgets of 250 ps and 270 ps still count from the mean clock arrival at
the top's registers, so the partition must also allow for the spread
between that mean and its own (up to 30 ps), the 5% derate on the 530 ps
of clock path that the top's tree and the partition's do not share (about
55 ps), the wire (5 ps) and the port buffer (31 ps at SS, 15 ps at FF).
The partition therefore gives the outside 370 ps on ``fft_*`` and 390 ps
on the ``aligned_*`` outputs. Hold is set by the partition's budgets: its
inputs on these edges hold for 25 ps and its outputs for 45 ps after its
mean clock arrival. The top's clock may arrive up to 40 ps and 60 ps
earlier than the partition's (68 ps at FF on the first top tree), and the
top's port buffer takes back at least 15 ps of that. With less hold
allowed, the input registers, which stand up to 30 ps late in the
partition's tree, could not be held without missing setup.
``aligned_ready`` is the exception, because it steers the output queues in
its own cycle: the budgets of the other outputs (360 ps and 60 ps before
the port buffer was counted) left it 26 ps short of setup and 35 ps short
of hold at once, so it takes 40 ps less setup and 10 ps less hold than the
other inputs, 330 ps and 15 ps, and the top must balance its tree against
the partition's to within 30 ps. On the
partition routed at commit 46cc387 the repairs of hold padded these inputs
with up to five buffers (about 200 ps at SS), which left 6 ps of setup slack at the
earlier budgets of 340 ps and 300 ps. Every other partition port
meets one of the top's channel registers. On the top's side of such a path
at SS, clock to output is about 70 ps, a BUFx4 repeater about 35 ps, 100 um
of M7 about 10 ps, the spread of the top's channel registers about the mean
arrival up to 30 ps, and the 5% derate the rest: about 150 ps. The
partition therefore gives the outside 200 ps each way on those ports. Every
partition input is registered at the edge and every output comes from a
register, so the 418 ps that remain on the partition's side leave well over
the 100 ps that its port buffer and register need.

The top balances its tree against the partition's at SS, and the two scale
differently with the corner: the partition's pin and its own tree lose a
third of their delay from SS to FF, the top's buffer-dominated tree half.
At FF the partition's registers therefore stand about 55 to 70 ps after the
top's, and its ``fft_*`` inputs and ``aligned_ready`` need the data up to
about 35 ps later than one port buffer brings it. Hold repair pads these
nets with delay cells in the side rows next to the port buffers
(Floorplan); at SS they keep about 90 ps of setup for that. The top's hold
repair pads with SLVT buffers and delay cells alone, because an SLVT cell
loses less of its delay from SS to FF than an RVT one (in the kit's
Liberty, HB2xp67 is 1.74 times slower at SS than at FF at SLVT and 1.98
at RVT), so the same hold at FF costs less setup at SS.

In shift and capture every port is a tester pin at 2 ns. Phase 0 clocks
the top's registers and ``u_antenna0`` and is balanced over both, so the
budgets of ``u_antenna0``'s ``fft_*`` and ``aligned_*`` ports count from
the mean arrival of phase 0, as those of the top's own ports do. The
budgets of the other partitions' ports count from that partition's clock
pin on its own phase, because the registers behind them are inside the
partition's timing view, which hides their clock arrival. The pin sees the
clock earlier than those registers by the partition's insertion delay, so
the top checks output setup more strictly than the budget and output hold
less strictly. The tester drives these inputs at
the falling edge of their phase, half a tester cycle from the capture
edges on either side: counted from the rising edge at the pin, their hold
would need the top to pad each input with the partition's insertion
delay, which the functional budget of ``aligned_ready`` cannot take. The
partition's own sign-off holds the same ports to the budgets against its
registers' mean arrival. ``scan_out`` is strobed at the falling edge of
phase 3, 2 ns after its data must settle. That edge opens the lockup latch
that ends every chain in ``u_antenna3``, so each bit is held for a whole
tester cycle, 3 ns of which cover the path from ``u_antenna3`` to the north
edge.

Window loop budget
------------------

Cycle 0 is the edge at which the symbol's last tracking pilot enters the
partition's input register.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - pilot select
     - 1
   * - twiddle multiply
     - 3
   * - last pilot's eight bins on two lanes
     - 4
   * - bin power, overlapped with the bins as they close
     - 2
   * - partition output register
     - 1
   * - top channel registers
     - 2
   * - antenna combining
     - 2
   * - main-path search over eight bins
     - 3
   * - joint window choice
     - 2
   * - output register on the west edge
     - 1
   * - total
     - 21, against 24

The testbench prints the largest latency that it sees as
``FIGURE window_latency_cycles``.

Floorplan
---------

The die is tall, about 320 um wide and 640 um high, so that the long west
and east edges take the FFT inputs and the output streams. Partitions are
slabs that span the width, so each antenna's data runs west to east
through its own partition. Top signals cross partitions only on M7, which
is vertical.

.. list-table::
   :header-rows: 1

   * - region, north to south
     - height (um)
     - contents
   * - north edge
     - 4
     - AHB-Lite, ``hclk`` and scan pins
   * - ``u_antenna0`` (R0)
     - 90
     -
   * - channel
     - 12
     - channel registers and repeaters for ``u_antenna0``
   * - ``u_antenna1`` (R0)
     - 90
     -
   * - centre slab
     - 200
     - sixteen ramp SRAMs in two rows of eight, paired so that their pin
       sides face a shared logic channel, every top unit east of them, the
       clock muxes and the scan-enable tree root
   * - ``u_antenna2`` (MX)
     - 90
     -
   * - channel
     - 12
     - channel registers and repeaters for ``u_antenna3``
   * - ``u_antenna3`` (MX)
     - 90
     -
   * - south strip
     - 52
     - PLL keep-out of 50 by 50 um in the south-east corner, ``clk`` and
       ``rst_n`` pins west of it, the clock root

The partition is one slab of 90.18 um (334 rows) whose width follows from
its cell area at 62% utilization. Its eight SRAMs stand in columns as two
groups of four with their pin sides facing logic: the Doppler SRAMs west of
centre near pilot extraction, and the symbol-buffer SRAMs east of centre
near the derotators. ``fft_*`` pins are on its west edge and ``aligned_*``
on its east edge, on M4. Every other pin is on its south edge, on M3,
which faces the die centre at ``u_antenna0`` and ``u_antenna1`` and, after
mirroring, at ``u_antenna2`` and ``u_antenna3``. The partition routes on M1
to M6 with its supply pins on M6. The top routes signals on M1 to M7, and
M8 and M9 carry only its power mesh, joined to the partitions by M7 stubs.
The partitions stand 3.456 um from the die's west and east edges. In each
side margin a column of short rows, 0.54 um of free sites each, holds the
buffers of that partition's ``fft_*`` or ``aligned_*`` ports level with
their pins, two to a row. The sequencer also reads antenna 0's
``fft_valid``, ``fft_first`` and ``fft_ready``, so each of these gets a
second buffer in the side row for the top's own loads. The two rows on each
side of a row with port buffers stay open for the delay cells of hold
repair, and placement blockages keep every other cell out of the column. The
PLL keep-out has no cells, no signal routing on M1 to M7 and no power
grid. VDD and VSS bumps alternate on a 50 um grid that starts 25 um from
the die's south-west corner, with none over the PLL.

The outline was fixed at RTL freeze (commit 698abbb) from the measured
cell area.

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

Power and IR budget
-------------------

The static IR limit is 3% per rail at 1.25 times each mode's peak, which is
2.4% at the peak. It is shared as 1.8% for the top (bumps to partition
supply pins) and 0.6% for the partition (its pins to its cells). The
functional peak is the phase of highest power among burst, ramp write and
read-out with two TRPs on the full band, each SRAM counted at 3 mW when
accessed every cycle and 0.3 mW when idle. The shift peak has half of every
chain toggling at 200 MHz with every clock gate open.

The specification states the functional peak for four TRPs. The design is
built with ``NUM_TRP = 2`` (see Size), so the peak is taken at that size,
which is the one signed off.

An SRAM accessed in a share a of the cycles is counted at 0.3 + 2.7·a mW.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - burst
     - ramp write
     - read-out
   * - symbol buffer, four per partition
     - one written, a word in four cycles: 0.975 mW
     - idle
     - one read, a word in four cycles: 0.975 mW
   * - Doppler store, one per TRP
     - a read and a write in sixteen cycles: 0.6375 mW
     - idle
     - idle
   * - ramp, sixteen in the top
     - idle
     - one written every cycle: 3 mW
     - one read every cycle: 3 mW

The partition's peak is the burst, in which the correlators, the Doppler
estimators and the symbol buffer work together. The top's own peak is the
read-out, in which the ramp store feeds the broadcast to all four
partitions. A count of signal changes in the RTL workload run (seed 1),
over 1,000 cycles inside each phase, ranks them so: 6,700 a cycle in a
partition during the burst against 3,300 in the read-out, and 470 a cycle
in the top's own logic during the read-out against 200 in the ramp write.
The testbench starts bursts 8,600 cycles apart, so each burst after the
first runs beside the previous read-out. Sign-off therefore measures the
partition over the workload's first burst and the top over its last
read-out, the only ones of their kind that nothing overlaps, between the
times that the testbench prints as ``first_burst_start_ns`` and
``first_burst_end_ns``, and ``last_readout_start_ns`` and
``last_readout_end_ns``. At the top each partition counts with its own
burst power, which adds the peaks of two phases and over-counts. The first
burst finds the Doppler stores empty and accumulates no Doppler sums, which
costs about 1.5% of the partition's signal changes against a later burst.

Sign-off takes one power figure per macro name, so every SRAM of a level is
counted at the highest figure of its peak phase, wherever the active one
stands: 0.975 mW in the partition (5.85 mW for its six SRAMs, against
3.15 mW in the burst) and 3 mW in the top (48 mW for its sixteen, against
7.5 mW in the read-out). Sign-off adds that figure to the power of the
SRAM's Liberty, which charges 1.345 pJ on every clock edge and 0.13 mW of
leakage, 4.10 mW at 1474.56 MHz whether or not the SRAM is accessed. Each
level's figure therefore takes those 4.10 mW off, which gives -3.125 mW in
the partition and -1.1 mW in the top, and must be derived again if the
clock or that Liberty changes.

Sign-off measures power in the func mode only, so ``make shift-ir``
measures the shift peak on the routed databases. It gives every scan flop
and lockup latch output, and every input, 0.5 transitions per 5 ns scan
cycle, holds ``test_mode`` and ``scan_en`` at 1, counts each SRAM idle, and
scales every instance to 1.25 times its power at the SS supply of 0.63 V.
The partition is fed at its M6 supply pins and the top at its bumps, with
each partition drawing its own shift power. The partition's worst drop must
stay within its share of 0.75%, 4.725 mV, and the sum of the top's worst
drop and the partition's, per rail, within 3%, 18.9 mV.

Power grid
~~~~~~~~~~

The top's grid has rails on M1 and M2, straps on M5 and M6 in its own
areas, M7 stubs over the partitions that join their M6 supply pins to the
mesh, and a mesh on M8 and M9 fed at the bumps. M7 also carries the top's
signals over the partitions, so the stubs are kept narrow. M8 and M9 carry
nothing else, and each has a VDD and a VSS strap every 10 um, centred
2.5 um before and after every bump column and row, so that each bump's pad
covers straps of its own net.

.. list-table::
   :header-rows: 1

   * - layer
     - width of a strap (um)
     - pitch of a VDD and VSS pair (um)
   * - M7 stubs
     - 0.544
     - 10.8
   * - M8
     - 1.6 (the layer's maximum is 2.0)
     - 10
   * - M9
     - 1.6, and 3.0 on the five pairs over the PLL keep-out
     - 10

The M9 pairs over the PLL keep-out stop at its north edge, and no bump lies
beneath them. The VSS current of the east end of ``u_antenna3`` must
therefore run about 70 um to the nearest VSS bumps, at (275, 125) north
and (225, 75) west, and these pairs also serve the 34 um strip east of the
last bump column. They are 3.0 um wide, with 2.0 um between the nets, and
begin 1.7 um east of the keep-out's west edge. With them ``make func-ir``
reads 11.23 mV on VDD and 11.75 mV on VSS on the routed top, within the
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
