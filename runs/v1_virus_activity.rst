V1: the power virus at full activity
====================================

The virus run (``+test=virus``) was timed by phase in RTL simulation with Verilator, built as sign-off builds the bench, with ``$display`` lines and monitors on the macro enables, the equalizer's tap updates and the comb's adaptive decisions in a copy of the bench that was not kept. Full activity begins at the first picture word on ``vout_data``: by then the comb holds two lines and is adaptive, every tap adapts, all six macros run at their full access rate and the port streams.

.. list-table::
   :header-rows: 1

   * - phase (core cycles)
     - before (run R8)
     - share
     - after
     - share
   * - reset and capture calibration
     - 1,340
     - 2.9%
     - 1,340
     - 2.7%
   * - register writes over SPI
     - 3,231 (20 writes)
     - 6.9%
     - 2,262 (14 writes)
     - 4.6%
   * - wait for the start line
     - 3,506
     - 7.5%
     - 739
     - 1.5%
   * - fill after the locked start (comb sends black until it holds two lines)
     - 5,820
     - 12.4%
     - 5,820
     - 11.8%
   * - full activity
     - 30,979
     - 65.9%
     - 38,980
     - 79.3%
   * - read-back with the ADC held constant
     - 2,100
     - 4.5%
     - 0
     - 0%
   * - whole run
     - 46,976 (391,497.7 ns)
     -
     - 49,141 (409,539.7 ns)
     -

The virus now writes only the six taps that the chip has, the generator places the source so that the locked start follows the writes (``tests/gen_cases.py``, ``prompt_start``), 17 lines play after the start instead of 14, and the status and taps are read during the last line but one while the video runs. Its checks are kept: 14 delivered lines, line lock, every tap moved from its written value, the taps above 6 reading 0, and the 50,000-cycle limit. Each changed check was seen to fail once (``LOOP = 000B`` gives "0 of 6 equalizer taps adapted", a black picture gives "no picture word left the port").

The fill and the locked start cannot be cut below about a fifth of the run, so the run prints ``FIGURE full_activity_ns`` at the first picture word (84,678 ns), and the sign-off configuration takes power and IR from there to the end (``[power] from_ns``). Weighted by RTL toggles, the whole run averaged 81% of its full-activity toggle rate before and 90% after.

The bench (twelve runs), coverage and mutants passed on the changed bench in a copy of the repository. Gate-level power of the new virus comes with the next sign-off run.
