Resynchronization of the antennas
=================================

This work was built and checked on its own line of work (merged at
dbf12ac) and taken out of the landing again at 6bc2bf2, because the top did
not close with it (below). It came back at 26d4186, and the top closed with
it in run 56, once its FFT port registers stood beside the port
(``top_10_resync_closure.rst``). The row ``antenna_resync`` is gone.

Fault
-----

Each partition's symbol buffer holds one symbol. When one antenna lost the
first beat of symbol n, its partition dropped the rest of n and opened
n+1, while the other three held n unread and stalled the next burst. From
then on the top combined and read out symbol n of three antennas with
symbol n+1 of the fourth, until the next core reset. ``STATUS.misaligned``
reported it, and nothing corrected it (pending row ``antenna_resync``).

Rule
----

The rule is in the specification (Resynchronization). A partition now holds
each received symbol with ``fft_ready`` low until the top releases or
discards it. When four pending profiles carry different symbols, the
partitions with the older ones discard them: the buffer is freed unread,
the pilot stores are emptied, the recorded window count returns, the
profile is dropped, every phase steps once, and ``DISCARDS`` (0x024)
counts the discard. The rule was reviewed before its RTL was written. The
review found eight faults, each mended in the rule before the RTL:

- F1 (high): a discard left the discarded partitions' ``burst_done``
  counted, so the next symbol was released while they still received it.
- F2: partition reports from before a short core reset reached the top
  after its reset ended; the core reset now lasts at least four cycles.
- F3: a reset during a discard does not end it when the FFT ports stand at
  different symbols; the rule brings the antennas into step after it.
- F4: a discarded symbol did not advance the phase; a discard now steps it.
- F5: a loop update could overtake the previous symbol's ramp write.
- F6: symbols exactly 2,048 apart were each older than the other.
- F7: an apply during a discard splits a symbol's configuration; stated as
  a limitation of the interface rather than built.
- F8: two sentences of the interface contradicted the rule.

Runs
----

Three bench runs were added. They check every word of all eight streams
against the reference model, and that every read-out carries one input
symbol on all antennas.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - RTL of 6903517
     - RTL of dbf12ac
   * - ``reset_skew`` (seed 13)
     - the core reset ends at ``u_antenna0`` and ``u_antenna3`` one cycle
       after ``u_antenna1`` and ``u_antenna2``, at the first beat of
       symbol 4
     - passes
     - passes
   * - ``lost_first`` (seed 14)
     - antenna 2 drops bin 0 of symbol 4 and goes on from bin 1
     - fails, 65,020 errors
     - passes
   * - ``reset_burst`` (seed 15)
     - a 30-cycle core reset 1,500 cycles into symbol 3's burst
     - passes
     - passes

``lost_first`` on the old RTL failed first with these lines::

    ERROR [34274] stream 0: word 04cd0dd8 with no symbol outstanding
    ERROR [50924] read-out 2 should carry frame.symbol 0.5 on every stream, streams 0 to 7 carry 0.5 0.5 0.5 0.5 0.6 0.6 0.5 0.5
    ERROR [58765] no aligned read-out two or more symbols after the fault at frame.symbol 0.4
    BENCH FAIL lost_first: 65020 errors

``reset_skew`` does not fail on the old RTL. The partitions' ``fft_ready``
is a register held low in reset, so the two late partitions took the first
beat one cycle later (cycles 18109, 18108, 18108 and 18109 on antennas 0
to 3), and all four opened the same symbol. The run stays in as a check of
that behaviour.

Each run makes an AHB-Lite write and read-back and presents a symbol's
first beat in the first cycle after each reset ends. The design's bench
may hold twelve runs, so the three runs form a second bench of each level
(``[[extra_bench]]``). ``reset_skew`` forces two partitions' reset pins
from ``tb/rta_reset_skew.sv`` and runs in the partition's configuration
only, because the top's mutant check flattens the top and the forced pins
no longer exist there.

Results on dbf12ac with the configurations of 73212c1
-------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - design
     - bench
     - coverage, lines and branches
     - mutants, all and control
   * - ``rta_top``
     - 14 of 14
     - 20 of 20
     - 97.3%, 95.0%
     - pass, 29 of 30 and 18 of 20
   * - ``rta_antenna``
     - 14 of 14
     - 15 of 15
     - 99.2%, 99.3%
     - pass, 26 of 30 (the bar) and 19 of 20

The window latency rose from 22 to 23 cycles against the limit of 24, the
extra cycle being the registered symbol compare. ``fft_ready`` was high
again 9 to 74 cycles after the last bin 4095 in the runs. ``make
fourstate`` passed.

Layout
------

The partition closed with the rule: its routed ECO stage read +9.6 ps
setup and +7.1 ps hold with no router violation, once its pins were
spaced four tracks apart (the pin placer had packed the results pins at
two tracks, and the global route had overflowed in four gcells). The top
did not. Its clock tree stage read -35.5 ps setup (-1,733 ps in all), on
the loop filter's divider (``divisor`` to ``delay_error``, -96 ps on the
placement estimate), the window's path search (-40 ps) and the FFT valid
input into the sequencer (-46 ps). After the global route's repair it read
-45.9 ps with 204 gcells over their tracks and 2,097 congested edges,
nearly all in the centre slab between x = 100 and 150 um and y = 300 and
400 um, against 1 and 241 on M19. Why the same top units that met timing
on M19 missed it here, with 253 more synthesized cells, was not found.

Not covered
-----------

No bench run resets the core for fewer than four cycles (F2), resets
during a discard (F3), sends symbols exactly 2,048 apart (F6), or loses
first beats on several symbols in a row. Two mutants of the last-beat
``fft_ready`` rule survive in the partition's draw. A run with a gap in
``fft_valid`` just before bin 4094 or 4095, followed at once by the next
symbol's bin 0, would catch them. The loop filter's ``symbol_delta``
register became redundant when the window took over the offset, and its
mutant cannot be caught.
