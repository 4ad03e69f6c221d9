12-beam derivative
==================

``rumonge_bfn_b12`` is release 1.2 with ``NUM_TILES`` fixed at 12, for radio
units that form 12 beams. Its function is that of release 1.2. A subcarrier
still takes eight cycles, now with six link words, PARAM reads 12 tiles and 6
words, a beam mask keeps its low 12 bits and the scan ports carry 18 chains.
The tile is release 1.2's ``beam_tile``, reused as a hardened macro.

Sign-off's testbench does not override parameters, so the derivative is a
patch series of its own. It applies after the restart and symbol patches, to
a copy of release 1.2's sources that ``make b12-src`` builds under
``build/b12/src``. No committed source, case or testbench changes, so the
builds of releases 1.0 to 1.3 and their case lists stay as they are.

Patches
-------

The series applies in the order of the table.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - patch
     - change
   * - ``rtl.patch``
     - ``rtl/rumonge_bfn.sv`` becomes ``rtl/rumonge_bfn_b12.sv``, whose
       module ``rumonge_bfn_b12`` holds ``NUM_TILES`` as a local parameter
       of 12, so that no tool can build another size from it.
   * - ``model.patch``
     - The model writes the five kinds of 16-tile case (``full_load``,
       ``arith``, ``masks``, ``chain_head`` and ``slip``) again at 12 tiles,
       named with the suffix 12 and drawn from seeds of their own. The last
       mask of ``masks12`` is written as 0x8801 and must read back as 0x0801.
       The 16-tile cases come out unchanged.
   * - ``tests.patch``
     - The 12-tile cases, as the patched model writes them, their five lines
       in ``index.txt`` and their rows in the cases' description.
   * - ``tb.patch``
     - The testbench instantiates ``rumonge_bfn_b12``, its own
       ``NUM_TILES`` is 12 (chains and word counts follow), and it reads the
       cases of the copy, because the 12-tile cases exist only there. The
       partial-load run, and the ``head_saturate`` run where it narrows the
       beam mask at a symbol start in chain-head mode, enable beams 0, 5, 7
       and 10 (0x04A1): one in each tile row, two in the middle column and
       one in each outer one. At 16 tiles both runs write 0x8421, one beam
       in each row and column, which would leave beams 0, 5 and 10 at 12
       tiles. The later mask of ``head_saturate``, 0x7FFE, is kept and
       enables beams 1 to 11 at 12 tiles. The check benches
       for the reset run, the operand hold and the scan flush (18 chains)
       instantiate ``rumonge_bfn_b12`` at 12 tiles. Beyond these the patch
       changes only two expectations that held eight words per subcarrier,
       described below.

Building and checking the copy
------------------------------

``make b12-src`` copies ``build/symbol/src`` (RTL, model, SRAM models,
testbenches, design description, model tests and cases), applies the four
patches, lets the patched model write every case again and compares the
result with the copy's cases, and then checks the cases against the model.
Any difference stops the build. The stage is redone only when release 1.2's
sources, the restart, symbol or derivative patches or the derivative's design
description change. A patch in ``eco/b12`` that is not in the series stops
the build too. The build was seen to fail on one expected word changed in
``masks12``, on the series without the model patch, and on a list of
patches that left out ``tb.patch``.

``make ci-function-b12`` runs the model's unit tests in the copy (56 pass),
then sign-off's function group (lock, design, bench, coverage and mutants)
on ``designs/rumonge_bfn_b12.json``, whose RTL, testbench, model and cases
are those of the copy.

Testbench expectations at six words
-----------------------------------

Two checks of release 1.2's testbench hold numbers that are right only at
eight link words per subcarrier. The bench patch writes them in the
testbench's own word count ``num_pairs`` (``NUM_TILES`` / 2), and at 16 tiles
they give release 1.2's values again.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - check
     - release 1.2
     - derivative
   * - ``test=neighbour_reset``, words sent to a stalled downstream node
     - 1,024, the receiver depth
     - (1024 / ``num_pairs``) x ``num_pairs``, 1,020 at 12 tiles
   * - ``test=slip,lost_marker``, lag of a held upstream start behind the
       local one
     - 8 x 127 to 8 x 128 cycles
     - ``LATE_128`` + ``num_pairs`` - 8 x (``LAG_LEAD`` + 1 + m) to
       8 x 128 cycles, with m the upstream subcarriers that the plan lacks
       before the start. 1,006 to 1,024 cycles at 12 tiles in this run.

The node never holds more credits than the receiver's depth, 1,024 words at
12 tiles as at 16, and it reserves the six credits of a subcarrier when it
admits the subcarrier (interface specification, Link protocol, Words and
credits). A stalled receiver that returns the depth and 24 credits more
therefore gets 170 whole subcarriers, 1,020 words, and four credits stay
unused. At eight words 128 subcarriers fill the depth exactly.

The lag check makes sure that the testbench really holds a reference start
back by the largest skew, 128 subcarriers. A subcarrier still takes eight
cycles at the antenna input, so that limit is 1,024 cycles at every tile
count and stays the upper bound. The lower bound is the lag with the
upstream model as far ahead as its pacing lets it be. The model sends a word
in a cycle in which it holds a credit and its count of subcarriers is below
the antenna source's count plus ``LAG_LEAD`` (2), and it sends the words of
a subcarrier in consecutive cycles. The source counts a subcarrier when it
offers beat 0, once every eight cycles. At the earliest, then, the model
starts its last subcarrier before a held start ``LAG_LEAD`` + 1 source
subcarriers (24 cycles) ahead of the local start, ends it ``num_pairs``
cycles later and holds the start for ``LATE_128`` = 8 x 129 cycles. The link
delay of one cycle matches the cycle from offer to acceptance at the antenna
input, so the smallest lag is ``LATE_128`` + ``num_pairs`` - 24 cycles:
8 x 127 at eight words and 1,014 at six.

At eight words the model sends exactly as fast as the source offers, so once
the source has waited for it at a symbol start it stays one subcarrier ahead
and never reaches that bound. Release 1.2 measured 1,024 cycles at every held
start. At six words it gains two cycles on every subcarrier and runs up to
its allowance, so the lag sits on the bound. Note that the allowance
compares counts, not symbols. The slip run plans upstream symbol 18 as lost
(one subcarrier) and runs first in the same simulation, so at every later
start the model can lead by one subcarrier more, and the check counts such
missing subcarriers in m. With m = 0 and eight words the window is release
1.2's.

.. list-table::
   :header-rows: 1
   :widths: 36 38 26

   * - run
     - lags of the held starts (cycles)
     - window (cycles)
   * - ``slip,lost_marker``, 12 tiles (m = 1)
     - 1,006 (10 starts), 1,010 (2), 1,014, 1,016
     - 1,006 to 1,024
   * - ``lost_marker`` alone, 12 tiles (m = 0)
     - 1,014 (12 starts), 1,016
     - 1,014 to 1,024
   * - ``slip,lost_marker``, 16 tiles (m = 1)
     - 1,024 (14 starts)
     - 1,008 to 1,024
   * - ``lost_marker`` alone, 16 tiles (m = 0)
     - 1,024 (13 starts)
     - 1,016 to 1,024

The rows outside sign-off's run come from separate builds of the testbench,
with a line that prints the window and two settings for bad inputs. The
16-tile builds take release 1.2's testbench with these two changes only, on
release 1.2's RTL. At 12 tiles both checks were seen to fail on a bad input.
Holding the starts 16 cycles longer gave lags up to 1,030 cycles and failed
the upper bound, 16 cycles shorter gave 990 and failed the lower one, and a
stalled receiver that returned 1,000 credits got 996 words, which failed
the word count. In the run of sign-off's mutants, whose simulation drops the RTL's
delays, the lags come out one cycle later (1,007 in place of 1,006).

Results
-------

The run below is ``make ci-function-b12 THREADS=4`` (sign-off's folder
``build/signoff/ci-function-b12``) with the bench patch that gives
``head_saturate`` the mask 0x04A1. It took 7 min 13 s of wall time, the
model's unit tests included, while the copy was up to date. The run before
that change, with the same results, took 6 min 26 s.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - result
   * - lock
     - pass, 3 of 3 items
   * - design
     - pass, 14 of 14 items
   * - bench
     - pass, 12 of 12 runs and 16 of 16 items. Every run checks that PARAM
       reads 0x060C (12 tiles, 6 words), ``test=vectors`` compares 3,420 words
       of the five 12-tile cases, and the workload runs at 140.61
       subcarriers per us with a latency of 17 cycles.
   * - coverage
     - pass, 100% of 1,012 lines and 99.7% of branches (325 of 326), as in
       release 1.2. The branch not taken is the fourth code of the
       sequencer's read pointer, which counts 0 to 2.
   * - mutants
     - pass, 30 of 30 caught (control 20 of 20). One more mutant was proved
       equivalent, and one that changes only a macro's enable was set aside
       by sign-off's rule and drawn again. No mutant survived.

The ``head_saturate`` run checks 192 subcarriers (1,152 downstream words)
and expects 132 saturated words at the high rail and 151 at the low rail,
the same figures as with the 16-tile mask, because the rails come in the
symbol before the mask changes.

The partial-load run has four beams. The copy's operand-hold testbench on
that run counted 27,648 operand loads, which is 4 tiles times 864 active
subcarriers times 8 beats, and 8 tiles masked throughout, with no toggle on
a masked or idle beat.

Open items
----------

- At 16 tiles the lag window is release 1.2's only while no upstream
  subcarrier is missing from the plan. In the ``slip,lost_marker`` run it
  begins at 1,008 cycles, one subcarrier below release 1.2's 8 x 127,
  because release 1.2's check did not count the slip run's lost symbol.
- At six words the lag meets its lower bound with equality, because the
  upstream model waits at its allowance. A source that paused just before
  a held start in these runs would move the lag below it.
