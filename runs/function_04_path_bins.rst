Main paths on sample boundaries (bench run path_bins)
=====================================================

Window arbitration keeps each main path in 1/16 sample,
center + (2m - 7) · half_spacing, and takes lo and hi in whole samples by
an arithmetic shift (Specification, Window arbitration). A path that is one
unit (1/16 sample) wrong therefore changes ``window_offset`` only where the
right value lies on a sample boundary that the error crosses. No bench run
placed a main path there.

A one-line fault in ``rta_window`` shows the gap. It adds one unit to the
odd multiple 3 · half_spacing, so the main path of bin 5 is 1/16 sample
late and that of bin 2 is 1/16 sample early::

    stage1_offset[1] <= {2'd0, half_spacing, 1'b1} + {3'd0, half_spacing};

Applied to a copy of the RTL, it passed all 25 bench runs in the simulator
at commit e686f3e. Thirteen of them set ``window_enable`` and most of those
issue offsets, but the fault changed none of them.

The run
-------

Bench run ``path_bins`` (seed 26) has TRPs 0 and 1 hold the earliest and
latest main paths, on bins 0 and 7, then 1 and 6, 2 and 5, and 3 and 4, two
symbols each, with ``half_spacing`` 11, ``target_early`` 8, ``cp_length``
32 and ``threshold`` 1. Before every symbol each TRP's bin centre is
preset so that its main bin falls exactly on the channel's path. In the
first symbol of a pair both paths lie one unit before a sample boundary,
and the latest lies ``cp_length - target_early`` samples after the
earliest, so the ``cp_length`` step just does not apply. In the second both
lie on a boundary, and the latest lies ``cp_length`` samples after the
earliest, so the ``cp_length`` step meets the earliest path. Every symbol
asks for an offset of 2 samples. The run also checks the model's main
bins, paths, offset and ``spread`` after each symbol, so it fails when it
no longer tests what it should. A snapshot after each symbol checks
``STATUS`` and the main bins. The run takes eight symbols, about 3 s in the
simulator and 2 s in Verilator. It stands in a third bench of the top,
since the second holds twelve runs.

Results
-------

Each copy of the RTL below was run in the simulator with ``+test=path_bins
+seed=26``. The first error names the first symbol at which the run
departs from the model.

.. list-table::
   :header-rows: 1

   * - RTL
     - result
     - first error
   * - as committed
     - BENCH PASS, 8 offsets of 2, each 23 cycles after the last pilot
     -
   * - 3 · half_spacing one unit large (the fault above)
     - fails
     - ``ERROR [38718] window_offset 3, expected 2`` (symbol 4)
   * - each odd multiple one unit large or small (8 copies)
     - each fails
     - ``window_offset 3, expected 2``, at symbol 0, 2, 4 or 6
   * - the path of one bin alone one unit late (bins 0 to 7)
     - each fails
     - ``window_offset 3, expected 2``, at symbol 0, 2, 4 or 6
   * - the path of one bin alone one unit early (bins 0 to 7)
     - each fails
     - ``window_offset 1, expected 2``, at symbol 1, 3, 5 or 7

The fault above also fails in Verilator. After the first error the bench
follows the offset that the block issued while the model keeps its own,
so the later symbols fail in bulk, and only the first error is the
finding. In the fault's run, bin 2's half lands inside that cascade. The
copy with bin 2 alone one unit early shows that bin 2 is caught by itself
(``[47318] window_offset 1, expected 2``, symbol 5).

Sign-off's function checks
--------------------------

``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants``
was run at both levels at commit 7198ebc, the checks that CI runs, with 7
cores each side by side and sign-off version 1.6d. Both passed every check
that they ran. The RTL is unchanged, so the draws of mutants are those of
runs 67 and 68, and the figures are the same::

    PASS  mutants      2 of 2 items passed, 682 s
            note: survivor 91 (control): rtl/rta_loop_filter.sv:174: g_loop[1].u_loop_filter.begin_update stuck at 1 ...
            note: survivor 99 (control): rtl/rta_sram.sv:17: u_antenna0.g_trp[0].u_doppler.u_store.test_mode stuck at 0 ...

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all / control
     - lines / branches
     - time
   * - ``rta_top``
     - 30 of 30 / 18 of 20
     - 97.5% / 95.2%
     - 11.4 min
   * - ``rta_antenna``
     - 30 of 30 / 20 of 20
     - 99.8% / 99.8%
     - 4.2 min

The fault of this record is not in either draw, so these figures do not
show the new run at work. The two survivors are the two that the README
lists as beyond any legal input.

Limits of the run
-----------------

The run uses TRPs 0 and 1 and one ``half_spacing``, with small positive
paths, so no negative path or wrap of the 17-bit path is placed on a
boundary. It takes every outstanding offset at the next symbol, as the
bench's FFT does. A third bench counts for sign-off's coverage and mutant
checks but not at a release, where only the design's bench of twelve runs
counts.
