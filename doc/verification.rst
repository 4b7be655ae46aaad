Verification
============

The top-level testbench drives ``vdec_chip`` at its pins only, as a board would, and judges everything that the interface note makes observable. The chip is instanced once as ``dut``. The bench is ``tb/vdec_tb.sv`` (top module ``vdec_tb``) with its include files in ``tb/``, and it reads its stimulus and expected lines from ``tests/cases/``, which ``tests/gen_cases.py`` writes from the reference model. Each run is one plusargs entry, started from the repository root with ``+period_ns`` last, and it ends with ``BENCH PASS`` or ``BENCH FAIL``.

Testbench
---------

The bench has four parts:

- Clocks and pins. ``core_clk`` runs at ``+period_ns`` (8.333 ns), ``adc_clk`` at ``+adc_period_ns`` (10 ns) and ``spi_sclk`` at 40 ns inside frames. ``rst_n`` is pulled low at the start of every run. ``scan_en`` and ``scan_in`` stay 0, and so does ``test_mode`` except in the last part of ``+test=regs``.
- ADC source. Samples come from the case files, one per ``adc_clk`` edge, changing 1 ns after the rising edge. The bench records when the first sample at or after each sync edge is captured, and uses these times to tie output lines to source lines. The source can leave out rising edges of ``adc_clk`` while it waits (see Sample gaps).
- SPI host. Mode 0 frames of 32 bits: ``spi_cs_n`` falls 26 ns before the first rising edge, ``spi_mosi`` changes 4 ns after a falling edge and ``spi_miso`` is sampled 1 ns before a rising edge. Read data is taken at edges 17 to 32. At every other sampling point ``spi_miso`` must be driven low.
- Video port checker, running in every run from the first reset on (below).

Every run has a watchdog of 1 to 2 ms of simulated time.

Port checker
~~~~~~~~~~~~

Words are taken at the falling edge of ``vout_clk``, in the middle of their valid window. The checker enforces:

- every SAV and EAV is ``FF 00 00 XY`` with both bytes equal, ``F = 0`` and the protection bits of the interface note;
- a SAV is followed by exactly the active width of words (1,920 or 1,280) and an EAV with the same ``V``, so no SAV comes without the previous line's EAV;
- words between lines are blanking (``1080``), and so are the words of every line with ``V = 1``;
- active pixels never use the codes ``00`` or ``FF``;
- while ``+test=regs`` writes ``FORMAT`` with lines running, a line may end after 1,280 or 1,920 words, and the run judges the width of each line;
- ``V`` of each line matches its line number, which is the number of the source line that started it, less one;
- during ``ctrl.dp_reset``, a BIST run and until the first source line after the release, only blanking words appear. A line in progress may be cut within 300 ns of the reset write;
- ``vout_clk`` is exactly two ``core_clk`` periods;
- ``spi_miso`` is high impedance at every falling ``core_clk`` edge while ``spi_cs_n`` is high or ``rst_n`` is low;
- in ``+test=adc_return``, every line that is not free-running starts within 100 ns of the delay from its source line's sync edge that the first lines of the run showed (3,960 ns at 720p60), with the time that the source stood still added for a line whose start was still to come.

A line that starts at least 1 us after a source line's sync edge belongs to that source line, so each source line is counted as sent once, not at all, or twice. The rule holds for any latency from the sync edge to the SAV between 1 us and one line.

Exact starts
~~~~~~~~~~~~

With the reset gains the carrier loop moves the phase by 1/4096 of a cycle per code of burst error and line. A start that is one ADC sample off turns the chroma by about 67 degrees, which takes tens of lines to settle, and a start near half a cycle off hardly settles at all. We therefore start the datapath on a known sample, with the registers that the model also starts from, and compare from the first line on.

- The release of ``ctrl.dp_reset`` is written with ``adc_clk`` stopped for 330 ns around rising edge 32 of the frame, well under the 64 core cycles of the ADC clock monitor. No sample is in flight when the core applies the write, so the first sample read is the oldest one that ``adc_capture`` still holds.
- Once per run the bench measures how many samples ``adc_capture`` holds. It releases the datapath on a shallow ramp under the slice level, stops it again before a line can start and reads ``TIP``, which the sync tip window of the first line has measured on the ramp. The case files list ``TIP`` for every possible first sample.
- The start sample lies 30 ns ahead of a sync edge, so ``h = 0`` falls on the edge. Before the release the bench writes ``FORMAT``, ``HSTEP``, ``CFREQ``, ``CPHASE`` (the source's carrier phase at the first output), ``CHROMA_GAIN``, ``LOOP`` and all twelve taps. After it, ``VLINE`` gets the number of the next source line.
- Restarts after ``ctrl.dp_reset`` and BIST are made the same way, on a sync edge that lies a whole number of ADC samples after the first start (every 9 lines at 1080p25, 720p30 and 720p60, every 3 at 720p25 and 720p50). The model decodes each start separately.
- For ``ctrl.adc_reset`` the run also measures how many samples are lost after the release, with the same ramp, and then resends exactly the samples that the reset discards. The datapath sees an unbroken stream, so the model's lines still apply after the reset, and a repeated or stale sample shows up as a mismatch and in ``HERROR``. The line that carries the resumed samples as the comb's centre line is compared, since there the comb cannot hide a wrong sample behind its line decision. The output line in progress during the reset is not compared, because the formatter stops with the samples while the port keeps sending.

Two runs leave the exact start on purpose, and the model still follows them sample for sample:

- ``+test=lock +fmt=1`` releases the datapath with the reset state of the line lock about 690 ADC samples ahead of a sync edge, chosen so that the first reported edge has ``edge_h = 512``. The lock has to snap on it. The written ``VLINE`` then applies at the next line start, and a line that starts before the first sync edge is not tied to a source line. The run keeps ``hloop_en`` clear, because the pull-in of the closed loop after the snap would take the hardware beyond the tolerance from the model.
- ``+test=lock +fmt=3`` plays a source line that is 183 ADC samples (136 grid samples, and a whole number of carrier cycles within 1.3 degrees) longer than the others. Its sync edge arrives at ``h = 138``, after the tags have passed the burst window once more on blanking, so the burst loop takes a measurement of zero amplitude and ``CHROMA_GAIN`` rises by 192 before the lock snaps back.

Comparison and tolerance
~~~~~~~~~~~~~~~~~~~~~~~~

Every compared line is checked word by word against the model's output line for the same source line. With both closed loops open (``hloop_en`` and ``cloop_en`` clear, ``+test=exact``) every unit is bit-exact to the model, and a line passes only when every word is equal. Otherwise a line passes when no word differs by more than 4 codes in luma or chroma and at most one word in 100 differs by more than 1 code. The bench prints the largest difference of every compared line, and in the exact run each differing word.

The carrier loop is a closed loop as well. Its phase and frequency corrections reach the NCO a cycle-dependent number of samples after the burst, so a run with ``cloop_en`` set differs from the model by single codes, and those runs use the tolerance.

The tolerance covers what the model cannot know. The model applies a line-lock correction 7 resampler outputs after the sync edge sample, while the hardware applies it at most 11 core cycles after it, which is 6 to 8 outputs depending on how the ADC samples fall into core cycles. The first sync edge after a start is also sliced at the tip level that the calibration left (63 to 66 instead of 64). ``tests/gen_cases.py`` decodes every compared line again with the correction after 5, 6, 8 and 9 outputs and with those tip levels, and reports the largest difference. A few single words move by 1 or 2 codes. In the exact run no word moves, and the generator checks that. Luma and chroma errors of a design fault are much larger (a wrong ``C_GAIN`` gives 25 codes on most words, a missing word of a line delay or a shifted picture gives tens of codes at the bar edges).

Runs
----

All runs are 720p60 unless noted. Times are simulated time and CPU time on the RTL with Verilator.

.. list-table::
   :header-rows: 1
   :widths: 18 38 34 10

   * - plusargs
     - covers
     - checks
     - time
   * - ``+test=regs``
     - register map with the ADC on a constant blanking level, then cut reads, a frame across ``rst_n`` and ``FORMAT`` changes while lines of the decoder's own timing run
     - reset values; writable and reserved bits with four patterns; ``EQ_TAPS`` found from which taps take a write, higher taps read 0; ``HSTEP`` and ``CFREQ`` staging, commit, high write alone and capture on a low read; read-only and unlisted addresses (all up to 3F, and a sample above) read 0 and change nothing; a frame cut short after 20 and 31 bits is discarded while the write before it stands; the next frame counts; frames at 1 MHz and with ``spi_sclk`` stopped; ``STATUS.adc_gap`` on the blanking level (Sample gaps); ``rst_n`` in read data releases ``spi_miso`` at once and clears ``adc_gap``; a write in the first frame after ``rst_n``; then ``test_mode`` set, with blanking level on ``adc_data`` around every rising ``core_clk`` edge and white around every falling one, and ``VLINE`` written in the one frame that the SPI logic then takes after ``rst_n``: the first active line that leaves the port is black in all 1,920 pixels; then reads cut 16 ns after rising edge 8: one of ``CFREQ_LO`` or ``HSTEP_LO`` still captures the high half for the next high read, one of ``CFREQ_HI`` leaves no held half; a write of ``COMB_THRESH`` in a frame whose ``spi_cs_n`` fell 100 ns before a 150 ns ``rst_n`` pulse is lost (0010); ``FORMAT`` written 0 to 4, 4 to 0, 0 to 2, 2 to 0 and 0 to 3 with rising edge 32 at 1,600, 300, 1,000, 20 and 1,900 words after a SAV of an active line: the line in progress keeps its width and EAV, the next line has either width, the one after it the new width, every pixel code legal
     - 1.50 ms, 1.46 s
   * - ``+test=lock +fmt=0``
     - 1080p25 colour bars, then ``rst_n`` in mid-traffic; then 720p60 on a loss-free cable with sync and luma edges rising in 32 ns (10 to 90%), ``LOOP = 000F``, ``EQ_MU`` 6
     - 5 lines against the model; after ``rst_n`` rises 50 ns before a sync edge, the first frame writes ``Y_GAIN``, reset values read back, the first two source lines each send one line, ``LINES`` counts them; clean cable: every tap within 256 of the unit cursor after 6 and 12 lines of adaptation (a miss on the present RTL, ``EQ_TAP0`` to ``EQ_TAP5`` 342, 16853, 101, -296, -273, -57 after 12 lines)
     - 0.78 ms, 0.67 s at light load
   * - ``+test=lock +fmt=1``
     - 720p25 colour bars, started with the line lock unlocked and the first sync edge at ``h = 512``, ``LOOP = 000A``; then the bright case (720p60, every active line flat at its own level of ADC code 500 to 900), started locked, with ``rst_n`` low from the middle of a line to 1,300 ADC samples after its sync edge and ``FORMAT`` written after it
     - the snap at the first edge; 5 lines against the model, last pixels included; bright relock: 32 and 36 lines after the release ``h_locked`` set, ``TIP`` 48 to 80, ``BLANK`` 240 to 272, and the line start within 100 ns of its delay from the sync edge before the event (a miss on the present RTL in all three runs, ``TIP`` 256, ``BLANK`` 861, ``h_locked`` 0, lines 2.45 us after the sync edge against 3.96 us)
     - 1.32 ms, 0.92 s at light load
   * - ``+test=lock +fmt=2``
     - 720p30 colour bars; then the bright case, with ``ctrl.dp_reset`` set and released in the middle of a line
     - 5 lines against the model, last pixels included; bright relock after the release
     - 1.30 ms, 0.89 s at light load
   * - ``+test=lock +fmt=3``
     - 720p50 colour bars with one line 136 grid samples long; then the bright case, with the source moved 700 grid samples ahead 100 ADC samples after a sync edge (a camera switch)
     - the snap to the late edge and the burst measurement ahead of it; 7 lines against the model; bright relock after the move
     - 1.19 ms, 0.95 s at light load
   * - ``+test=workload``
     - sustained 720p60 from line 740 over the frame end to line 30, started locked
     - one output line for every source line, blanking lines included; ``FIGURE lines_per_ms``; 10 lines against the model; ``V`` across the frame end and vertical sync; ``VLINE`` read a quarter into source lines 749, 750, 1 and 2 gives their numbers; ``STATUS`` locked, ``HERROR`` within 16, ``LINES``
     - 1.0 ms, 1.70 s
   * - ``+test=exact``
     - 1080p25 colour bars from line 1114 over the frame end to line 7, ``LOOP = 000C`` (equalizer adapting, comb adaptive, both closed loops open)
     - 8 lines equal to the model word for word; ``STATUS``, ``HERROR``, ``HSTEP``, ``CFREQ``, ``BURST_AMP``, ``CHROMA_GAIN``, ``SLICE``, ``TIP``, ``BLANK`` and the six taps equal to the model state after the windows of lines 1123 and 5 (read from 400 ADC samples after the sync edge, and done 1 us before the next one); ``VLINE`` in lines 1124, 1125, 1 and 2; one output line for every source line
     - 0.74 ms, 1.55 s
   * - ``+test=virus``
     - power virus: alternate black and white pixels, saturated chroma changing every pair, inverted every line, through a cable, ``LOOP = 000F`` with trained taps written, active lines only; the source starts right after the register writes, and the status and taps are read back while the video still runs
     - one output line per source line, line lock, every tap below ``EQ_TAPS`` moved from its written value and the taps above read 0, under 50,000 core cycles (49,141); prints ``FIGURE full_activity_ns`` at the first picture word (84,678 ns), from which sign-off takes power and IR
     - 0.41 ms, 0.81 s
   * - ``+test=resets``
     - ``spi_cs_n``, ``ctrl.dp_reset`` and ``ctrl.adc_reset`` alone in mid-traffic, then sample stalls early in a line
     - frames cut short during video; ``ctrl.dp_reset`` in active video gives blanking without codes and, after an exact restart, lines against the model; ``ctrl.adc_reset`` in active video keeps ``adc_lost`` clear and the lock, the stream resumes without a repeated, stale or extra sample (``HERROR`` within 16, the line with the resumed samples at the comb's centre and three more against the model); no line lost outside the resets; the pause of the ``ctrl.adc_reset`` write sets ``adc_gap``, the reset keeps it, a clear written as ``000A`` during the reset holds through the release, and a later gap is flagged again; six stalls in every other line, 20, 53, 100 and 150 missing ``adc_clk`` edges at 0, 100, 180 and 275 output clocks after a SAV and ``ctrl.adc_reset`` for about 300 and 360 core cycles from 20 and 250 clocks after it: no assertion, timing codes correct and only pixel codes (01 to FE in each byte) in the line of each stall and the next, ``adc_gap`` clear at the end
     - 0.82 ms, 1.07 s
   * - ``+test=bist``
     - BIST once before video, from the pad in mid-video and from the register in mid-video
     - run length 5,130 to 5,210 cycles, later runs within 3 of the first; ``bist_done`` low from the start, high at the end, ``bist_fail`` low; ``STATUS`` busy during and done after, ``BIST`` 0; blanking without codes during; a pad start, a second register start and ``ctrl.dp_reset`` during a run give one run and keep the datapath in reset; ``CTRL`` bit 2 reads 0; lines against the model after each run
     - 0.62 ms, 1.70 s
   * - ``+test=adc_loss``
     - ``adc_clk`` stopped in mid-line for 90 us, ``FORMAT`` written as 7; then 720p60 colour bars from line 742, with ``adc_clk`` stopped for 12 edges 889 ADC samples into line 744 and those samples lost, so that the next sync edge comes 8.9 grid samples early and the lock snaps
     - ``FORMAT`` 7 acts as 720p60; ``STATUS.adc_lost`` set and cleared again, ``adc_gap`` set with it, still set after a clear during the loss and after the return; at least three free-running lines, complete, black, 1,332 to 1,335 words apart, with ``V`` from the continued line numbers; six gaps under the clock monitor after the return (Sample gaps); lines against the model after the clock returns, and both locks held; early edge snap: ``VLINE`` in the middle of source lines 745 to 747 gives their numbers, one line for each of source lines 745 to 748 with ``V`` of its number (the last active line is 745), ``adc_gap`` set (a miss on the present RTL, ``VLINE`` one less and output line 746 with ``V = 0``)
     - 0.64 ms, 0.42 s at light load
   * - ``+test=adc_return``
     - ``adc_clk`` stopped seven times with the samples held, and brought back at a different place each time (table below)
     - ``STATUS.adc_lost`` set during each loss and clear after it, ``adc_gap`` set during each loss and after it, and cleared before the next stop, the 300 ns stop setting ``adc_gap`` alone; locks kept; every free-running line complete and black; no free-running line once the port has finished the line in progress at the return; every line at source timing from then on; a source line that starts while the port is idle sends one line, one that starts during a free-running line sends none; two or three lines against the model after each return
     - 0.93 ms, 2.13 s

Every run reads ``STATUS`` at its end and requires ``adc_gap`` clear. The runs that pause ``adc_clk`` while samples flow clear the flag after their checks, and ``+test=regs`` reads it after its last ``rst_n``, since the SPI logic takes a single frame in test mode.

The twelve runs, which is the most that the sign-off bench takes, need 10.3 s of simulation together (``rtl_simulation_s`` of the sign-off bench step on the repaired RTL, commit ``66dc8d1``, on a loaded machine), against the bar of 40 s. The times in the table come from single runs at different loads, so they compare only roughly. The times marked at light load were taken on a lightly loaded machine, where the other runs take about half the times listed.

ADC clock returns
~~~~~~~~~~~~~~~~~

Each event of ``+test=adc_return`` stops ``adc_clk`` at a grid position ``h`` of a source line and holds the samples, so the datapath sees an unbroken stream and the model's lines still apply after the return. The return is timed against the port, from the SAV or EAV of the first free-running line or from the stop. At 720p60 a free-running line lasts 21.5 us and leaves 0.75 us of blanking before the next one.

.. list-table::
   :header-rows: 1

   * - stop at ``h``
     - return
     - place at the port
     - loss
   * - 100 (burst, before the line's start)
     - 300 ns after the EAV of the first free-running line
     - blanking between free-running lines
     - 24.4 us
   * - 400 (early active video)
     - 2 us after that SAV
     - early in a free-running line
     - 22.8 us
   * - 900 (middle)
     - 11 us after that SAV
     - middle of a free-running line
     - 25.1 us
   * - 1500 (late)
     - 20.5 us after that SAV
     - late in a free-running line
     - 26.5 us
   * - 1640 (10 samples before the line end)
     - 21.43 us after that SAV
     - inside the EAV of a free-running line
     - 25.5 us
   * - 700
     - 3 us after the stop
     - inside the line that the source line started; no free-running line
     - 3.0 us
   * - 700
     - 300 ns after the stop
     - under the 64-cycle clock monitor
     - 0.3 us

A source line whose start falls within 150 ns of the moment the port becomes idle is not judged, because the bench takes its start from the SAV delay.

Sample gaps
~~~~~~~~~~~

Gaps for ``STATUS.adc_gap`` are placed in four runs, every run reads the flag at its end, and the monitor and the flag are also checked at their own ports in two unit benches.

The bench makes a gap by leaving out rising edges of ``adc_clk`` while the source waits, so no sample is lost and the model's lines still apply. Only the early-edge scenario of ``+test=adc_loss`` loses its samples, and its lines after the pause are not compared with the model. It leaves them out after an edge whose lead to the next ``core_clk`` edge puts the writes on both sides of the gap exactly the wanted number of core cycles apart, which is one more than the cycles without a sample, with 0.3 ns to spare at both ends of the window. A write is seen at the first core edge after it in zero-delay simulation, so the count is exact. One missing edge leaves one or two empty cycles depending on this lead, and that is how both sides of the threshold are placed. A gap that sets the flag is followed by a clear (``CTRL = 0008``, the reset bits written at their current value of 0), and the next gap below the threshold reads 0, which shows that the clear acted.

The pauses stay out of the first 350 samples after a sync edge, where the line lock and the burst loop act a number of core cycles after a sample, and out of the lines whose output is compared. At 720p60 the front porch starts 2,074 ADC samples after the sync edge, and the porch gaps start at 2,085.

.. list-table::
   :header-rows: 1
   :widths: 14 36 10 12 28

   * - run
     - place
     - edges left out
     - core cycles without a sample
     - ``STATUS`` after it
   * - ``+test=adc_loss``
     - active video of source line 105, 400 ADC samples after its sync edge
     - 1
     - 1
     - ``adc_gap`` 0
   * - ``+test=adc_loss``
     - the same line, 700 samples
     - 1
     - 2
     - ``adc_gap`` 1
   * - ``+test=adc_loss``
     - the same line, 1,050 samples
     - 8
     - 10
     - ``adc_gap`` 1
   * - ``+test=adc_loss``
     - the same line, 1,400 samples
     - 52
     - 63
     - ``adc_gap`` 1 and ``adc_lost`` 0, sampled 20 to 87 ns after the clock returns, where an ``adc_lost`` set by mistake would still stand
   * - ``+test=adc_loss``
     - front porch of line 105
     - 1
     - 1
     - ``adc_gap`` 0
   * - ``+test=adc_loss``
     - front porch of line 106
     - 2
     - 3
     - ``adc_gap`` 1
   * - ``+test=adc_loss``
     - middle of line 103, stopped for more than 90 us
     - 
     - 
     - both flags 80 cycles into the loss and after a clear written during it, ``adc_gap`` alone after the return
   * - ``+test=adc_return``
     - the six losses of 3.0 to 26.5 us above
     - 
     - 
     - both flags 700 ns into each loss, ``adc_gap`` alone after the return, 0 after the clear before the next stop
   * - ``+test=adc_return``
     - the 300 ns stop at ``h = 700``
     - 30
     - about 36
     - ``adc_gap`` 1
   * - ``+test=resets``
     - the 330 ns pause of the ``ctrl.adc_reset`` write in active video, at least 86 ns of it before the write is applied
     - 33
     - about 40
     - ``adc_gap`` 1 during the reset, 0 after a clear during the reset and after the release
   * - ``+test=resets``
     - front porch of source line 118, after the compared lines
     - 2
     - 3
     - ``adc_gap`` 1
   * - ``+test=regs``
     - blanking level, ``ctrl.dp_reset`` set
     - 3
     - 4
     - ``adc_gap`` 0
   * - ``+test=regs``
     - released, with the port idle
     - 1
     - 1
     - ``adc_gap`` 0
   * - ``+test=regs``
     - released, with the port idle
     - 1
     - 2
     - ``adc_gap`` 1, kept over bit 3 written to ``FORMAT``, ``STATUS`` and an unlisted address and when ``ctrl.dp_reset`` is set again, cleared by ``CTRL = 0009``, which keeps ``dp_reset``
   * - ``+test=regs``
     - ``ctrl.dp_reset`` set
     - 2
     - 3
     - ``adc_gap`` 0
   * - ``+test=regs``
     - ``ctrl.dp_reset`` set at twelve phases a core cycle apart, each counted from the same step of the pattern of five samples in six core cycles, so that the first held cycle follows an empty one, released for 2 to 3 us between them
     - 
     - 
     - ``adc_gap`` 0
   * - ``+test=regs``
     - ``ctrl.adc_reset`` set the same way, with the datapath released
     - 
     - 
     - ``adc_gap`` 0
   * - ``+test=regs``
     - the 330 ns pause of the write that releases ``ctrl.dp_reset``
     - 33
     - about 40
     - ``adc_gap`` 0
   * - ``+test=regs``
     - released, with the port idle
     - 2
     - 3
     - ``adc_gap`` 1, then 0 after ``rst_n``

The bench already stopped ``adc_clk`` in other places, and the flag must read as follows after them:

- The 330 ns pause of every exact start begins about 86 ns before rising edge 32 of the write that releases ``ctrl.dp_reset``, so it begins while the datapath is held and is not flagged. Every run but ``+test=regs`` starts this way, and ``+test=adc_loss`` reads the flag right after its start.
- The calibration writes pause the clock while ``ctrl.dp_reset`` or ``ctrl.adc_reset`` is set, and are not flagged either.
- The pause that ends the pad BIST run of ``+test=bist`` begins about 12 core cycles before the run ends. It is not flagged, so ``STATUS`` reads 0010 after it as before.
- The pause of the ``ctrl.adc_reset`` write in ``+test=resets`` begins with samples flowing and is flagged. So are every stop of ``+test=adc_return`` and the loss of ``+test=adc_loss``, which therefore clear the flag before they end.

Unit benches
~~~~~~~~~~~~

``tests/unit/run.sh`` runs two benches on the gap monitor and the flag. ``adc_gap_tb`` drives ``adc_capture`` and ``adc_fifo`` with the clock and reset block, and places each rising edge of ``adc_clk`` itself. A reference model judges ``gap_event`` in every core cycle. It expects an event in each cycle without a sample that follows another cycle without one, once a sample has been read after the last cycle held by ``rd_clear`` or ``adc_reset``. Since the FIFO output is registered, a hold acts from the cycle after the one in which it is set.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bench and plusargs
     - checks
   * - ``adc_gap_tb`` with ``+adc_ps`` of 10000, 9998 and 10002, ``+core_ps=8333``
     - no event in steady flow; gaps of exactly 1, 2, 3, 10, 63, 64, 65 and 100 empty cycles (both edges in the middle of a core cycle, a whole number of core periods apart) give that longest run, one event fewer than the empty cycles, and one rise of ``adc_lost`` from 64 empty cycles on and none up to 63, clear again after the return; 1, 2 and 52 missing edges at the phases that leave each of their two possible counts of empty cycles (1 or 2, 2 or 3, 62 or 63), and 53 and 54 missing edges at 64 and 65 empty cycles; one missing edge at 40 successive phases leaves exactly the empty cycles that the spacing of its two writes predicts, and is flagged in 16 of 39 judged phases at 10 ns (17 of 38 at 9.998 ns); ``rd_clear`` and ``adc_reset`` each set with the clock running, the clock stopped during them and released while it is stopped give no event until the first sample, and a gap after it is flagged; the same with the hold set in the middle of a pause; ``rst_n`` in a pause
   * - ``adc_gap_tb +stream=200000`` with ``+seed`` 1 to 3 at 9998 ps and 4 to 6 at 10002 ps
     - 200,000 samples of an unbroken stream from a start phase drawn from the seed, with no event, never two empty cycles in a row and no ``adc_lost``; the two clocks drift through every phase many times in a run
   * - ``spi_reg_tb``
     - ``STATUS`` bit 6 after a one-cycle event, beside the other status bits, and held; kept over ``CTRL`` writes without bit 3 (both reset bits, their release, ``bist_start``) and over bit 3 written to ``LOOP``, ``FORMAT``, ``STATUS`` and an unlisted address; ``CTRL = 000B`` and ``0009`` clear it and write ``dp_reset`` and ``adc_reset``, and ``CTRL`` reads 0003 and 0001; an event in the cycle of the clear (the cycle of the register bus write) leaves it set; events up to the cycle before the clear leave it clear; an event in the cycle after sets it; events in every cycle leave it set; ``bist_start`` and the clear in one write; ``rst_n`` clears it

On release 1.2's RTL neither bench builds, because ``adc_fifo`` has no ``gap_event`` and ``reg_file`` no ``adc_gap_event``.

``equalizer_tb`` compares the unit with vectors that ``tests/unit/gen_equalizer.py`` writes from the reference model, after checking the model against a second reading of the arithmetic. Two cases cover the training rule:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bench and plusargs
     - checks
   * - ``equalizer_tb`` with ``eq_hold_t6`` and ``eq_hold_t12``, ``+hold=16``
     - 44 lines of clean 720p60 colour bars with 32 ns sync and picture edges at ``EQ_MU`` 6 (7 with 12 taps). Besides the exact comparison, the run fails if any tap moves more than 16 from the unit cursor at any time. The equalizer of commit 7f95db3 moves tap 1 by 961 and 587.
   * - ``equalizer_tb`` with ``eq_cable_t6``, ``eq_cable_t8`` and ``eq_cable_t12``
     - 24 lines through a 9.5 MHz first-order cable at ``EQ_MU`` 6, so that the burst updates and the level errors near the sync edges are compared in the exact run.

The longer runs that set the ``EQ_MU`` ranges of the interface note take minutes and run on the model alone: ``python3 scripts/eq_training_runs.py`` (families ``clean16``, ``clean32``, ``cable`` and ``bars1080``, with ``--taps``, ``--mu`` and ``--lines``).

ADC clock tolerance
~~~~~~~~~~~~~~~~~~~

``adc_clk`` and ``core_clk`` are each within 100 ppm, so the ratio ends are an ADC period of 9.998 and 10.002 ns against the nominal core period. ``make gap-streams`` (``scripts/gap_streams.sh``) builds the bench with Verilator (``--binary --timing``, top ``vdec_tb``, the RTL and bench files of ``design.json``, include folders ``rtl`` and ``tb``) into ``build/gap_streams``. It runs ``+test=workload``, ``+test=virus``, the four ``+test=lock`` runs, ``+test=exact`` and ``+test=bist`` with ``+adc_period_ns`` at both ends and ``+period_ns=8.333`` last, four at a time. These runs stop ``adc_clk`` only while the datapath is held. A run passes with exit status 0, ``BENCH PASS`` as its last bench line, no error line, and ``adc_gap 0 at the end of the run`` in its log. A missing tool or file, a failed build, a time-out of 300 s or a crash fails the target.

All 16 runs pass. ``GAP_PERIODS`` sets other periods. With ``GAP_PERIODS=17.0`` (a ratio of 2.04, so that the unbroken stream leaves two empty cycles now and then) all eight runs fail. Their calibration misses, since its timing assumes 10 ns, the assertion of ``video_out`` stops each of them, and ``+test=bist`` reads ``STATUS = 0050`` after its first BIST run. With ``verilator`` off the path the script stops with ``verilator not found``.

Design review findings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - finding
     - failing case
     - run
   * - 1
     - BIST start next to a functional macro access, March data on the port
     - ``+test=bist``: starts from the pad and the register in mid-video, blanking only during the run, lines against the model after it
   * - 2
     - ``ctrl.adc_reset`` replays stale FIFO entries
     - ``+test=resets``: reset in mid-traffic with an unbroken sample stream, lines against the model, ``HERROR``
   * - 3
     - first SPI frame after ``rst_n`` loses bits
     - ``+test=regs`` and ``+test=lock +fmt=0``: a write in the first frame after ``rst_n``, and in the frame after a cut one
   * - 5
     - chroma line delay overflows at 1080p25
     - ``+test=lock +fmt=0``: whole 1,920-pixel lines against the model
   * - 6
     - last word of the line delays never written at 720p25 and 720p30
     - ``+test=lock +fmt=1`` and ``+fmt=2``: the last 16 pixels are saturated blue and compared with the model
   * - 7
     - ``lines_per_ms`` read 44.997 or 45.001 by where the window fell
     - ``+test=workload``: source from exact time, figure over the source's own duration of the lines sent, fail on any line lost or repeated
   * - 8
     - ``spi_miso`` driven while the part is deselected
     - port checker in every run, ``rst_n`` during read data in ``+test=regs``

The other findings concern the floorplan, constraints and pads, and are covered by sign-off.

Case files
----------

``python3 tests/gen_cases.py`` writes every file in ``tests/cases/`` (about 2.7 MB) in a few minutes; a case name as argument writes that case alone. It builds each source with ``model/source.py`` from exact time, adds the calibration ramps, decodes every exact start with ``model/vdec_model.py`` and prints the tolerance check. The model decodes with the six equalizer taps that ``+test=regs`` finds in the chip, since the taps above them take no part in adaptation. The files of a case are:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``NAME.adc.hex``
     - ADC samples, four 10-bit samples a word
   * - ``NAME.lines.hex``
     - per source line: slot of its expected line, line number, first sample at or after the sync edge
   * - ``NAME.expect.hex``
     - the model's active words of each compared line
   * - ``NAME.regs.hex``
     - the register writes of each exact start
   * - ``NAME.state.hex``
     - count, then per readback word: source line, register address and the model's value 1,000 ADC samples after that line's sync edge
   * - ``NAME.info.hex``
     - format, counts, ramp origins, ``TIP`` for each first sample, starts, exact comparison and event lines

Coverage
--------

``signoff run signoff/vdec_chip.toml --only lock,design,bench,coverage,mutants`` with the twelve runs, on the repaired RTL of commit ``66dc8d1`` with this bench, counts 2,122 of 2,148 RTL lines (98.8%) and 1,085 of 1,101 branches (98.5%) against bars of 90%. No exclusion is used.

The 16 branches not reached are:

- saturation arms that colour bars and the virus never reach: ``chroma_demod`` U and V beyond 511, ``comb_filter`` luma outside 0 to 1023, ``equalizer`` level, error, burst power and tap limits, and ``resampler`` output limits;
- ``line_lock``: two far errors in a row that drop the lock, and a negative corrected step;
- ``sync_slicer``: a box mean that is lower than the line's lowest so far in the cycle where the lowest is handed on, which needs the lowest sample of a line at its last position;
- the ``default`` arm of the ``mbist`` phase case, which no input reaches because the sequencer only moves between its six codes.

Mutants
-------

The same run catches 26 of 30 mutants of the draw over all modules (bar 26) and 15 of 20 in control logic (bar 14). The survivors:

- ``rtl/sync_slicer.sv:200``, bit 7 of ``last_mean`` stuck at 0 in the compare that sets ``lower``. A box mean of 128 to 255 then compares 128 lower, and such a mean after the line's lowest replaces it. The mutant's ``low`` is therefore never below the real one, and the limit ``tip <= low + 32`` can only loosen. The chip bench still does not catch it, and its twelve runs pass on a copy of the RTL with the mutant. The case ``slicer_low_f4`` of ``sync_slicer_tb`` does. It drives a 720p60 line with its sync tip at 64 and one sample at 192 on the rising edge (box means 96, 144, 192 and 240), then a line whose sync tip sits at 130, where the limit holds ``tip_level`` at 96. On the mutant copy the level stays at 130 (``levels after sample 1689: 130 256 193, expected 96 256 176``). ``slicer_steps_f4`` fails on that copy as well. With the bit stuck for every reader of ``last_mean`` instead, ``low`` drops, and nine of the twelve runs of the chip bench fail.
- ``rtl/resampler.sv:120``, bit 6 of ``partial[0] + partial[1]`` stuck at 1. It is equivalent. The output changes only when the sum's low 11 bits lie in 960 to 1023, and all of those have bit 6 set, so forcing the bit never moves ``total[24:11]``. The tool's proof did not finish.
- ``rtl/clock_gate.sv:9``, the test enable of tap 0's clock gate in the equalizer stuck at 1. The gate then opens on every cycle, and the tap takes ``tap + step``, where the error product is 0 outside the training windows, so only power changes.
- ``rtl/mbist_lane.sv:21``, ``|dout`` stuck at 0. Only a macro that reads a 1 where a 0 was written shows it, and the bench cannot put a fault into a macro.

In control logic:

- ``rtl/comb_filter.sv``, ``s1_stored`` without reset, and ``window_step`` stuck at 1 in the slot writes of ``line_word``. Both only change a slot before the sample that it is read for has been written again.
- ``rtl/output_formatter.sv:264``, the line number taken on every sample rather than at ``h = S``. The samples that follow within the four cycles to the line start carry the same line number.
- ``rtl/video_out.sv:50``, ``tick`` inverted. The port then takes each word one core cycle earlier, the word order is unchanged, and the interface states no latency from the source to the port at that resolution.
- ``rtl/vdec_pkg.sv:14``, ``fmt_line_total`` of 1080p25 taken as 1650 in ``video_timing``. There it adds to ``h`` only when a snap moves it below zero, which needs a 1080p25 edge within about seven samples of the line end and more than eight samples off, and it sets the half line of a backward snap, which needs a 1080p25 edge more than 825 samples early. No run starts unlocked at 1080p25 or moves a 1080p25 source.

The draw holds no mutant of the gap monitor in ``adc_fifo`` or of the flag in ``reg_file``, so we changed that code by hand, one change at a time in a copy of the RTL, and ran the twelve runs of the bench and the two unit benches on it:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - change
     - caught by
   * - ``gap_event`` without ``~rd_valid``, so the first empty cycle is an event
     - all twelve runs, ``adc_gap_tb``
   * - ``gap_empty`` without ``rd_clear`` in its hold term
     - ``+test=regs`` (both phase sweeps), ``adc_gap_tb``
   * - ``gap_empty`` without ``rd_reset`` in its hold term
     - ``+test=regs`` (the ``ctrl.adc_reset`` sweep), ``adc_gap_tb``
   * - ``gap_armed`` without ``rd_reset``
     - ``+test=resets`` (after the release of ``ctrl.adc_reset``), ``adc_gap_tb``
   * - ``adc_gap`` without its reset
     - ``+test=regs`` (after ``rst_n``)
   * - ``gap_clear`` on bit 3 written to any address
     - ``+test=regs``, ``spi_reg_tb``
   * - the clear winning over an event in its own cycle
     - ``spi_reg_tb`` only
   * - ``gap_armed`` without its reset
     - ``adc_gap_tb`` only

The last two cannot be seen at the pins (see Limits).

Limits
------

- The bench does not vary the ADC data timing within its 0 to 4.5 ns window. Zero-delay simulation cannot check it.
- The read queue and the line buffer of the port hold words of earlier lines, which are legal codes, so in ``+test=resets`` a word sent ahead of its read is still a pixel code. Such a word then shows only through the queue assertion of ``video_out``, which on commit ``7f95db3`` fires for some stall positions only (20 missing edges within 12 output clocks of the SAV, 53 at 70 to 100 clocks, 100 at 180 clocks, and none for ``ctrl.adc_reset``). The 0000 words that reset or BIST contents give are not reproduced.
- Reads are cut after rising edge 8 only at 16 ns and only for ``CFREQ`` and ``HSTEP``. Two-state simulation cannot show the metastable mix of the read address that a real cut can leave (a ``CFREQ_HI`` read taken as ``CFREQ_LO``), so the bench checks only that the read is made at the frame's address.
- ``FORMAT`` is changed on the blanking level with the decoder's own timing, not with a source in either format. The interface note does not fix the line on which a change takes effect, so the bench accepts one more line of the old width after the line in progress. The line numbers and ``V`` after a change are not checked.
- ``CPHASE`` reads the moving accumulator, so its reset value is not checked.
- The bench does not compare the virus and the workload for power. ``make measure-power`` does, from gate-level activity of the final netlist over three active 720p60 lines of each run, every pin simulated, on the final database with the typical extraction (run R8: 57.74 mW against 54.60 mW of standard-cell power, ratio 0.946). The same method over the whole virus run gives sign-off's figure (77.32 mW in all against 77.30 mW). The earlier figure of 144.7 mW came from register activity propagated by the timer, which put 1.15 transitions a cycle on combinational outputs where the simulation has 0.145. The margin is thin, since about 80% of the standard-cell power (clock tree and flop clock pins) does not depend on the data. Glitches are not counted, by this check or by sign-off, as both simulate without delays.
- The spare cells are outside the bench. On the final netlist they take part in the scan, BIST and power simulations as tied logic only, and ``make spare-groups`` checks their reach and that they are locked. No spare has been simulated in a function, since the metal-only trial wires two inverters that keep the function.
- Scan shift is outside this bench. Test mode is used only to check the capture edge of ``adc_data``, and there the SPI logic takes a single frame after ``rst_n``, because ``spi_cs_n`` no longer resets it.
- The ADC clock returns with the samples held where they stopped, so the source never jumps. A return into a moved source, and the snap of the line lock that follows, is not tested.
- The interface note does not give the time that the clock monitor needs to see the clock back (four ADC edges and a synchronizer in the RTL). The bench lets a free-running line start up to 200 ns after the return and only requires it to finish. A return just as the next free-running line is due was not placed; the nearest is the return inside the EAV, 0.75 us ahead of it.
- The interface note says that the line in progress when the ADC clock is lost for longer than the monitor, and the first two lines after it returns, can carry wrong pixels, but not which. The bench checks the timing codes and length of the line in progress only, and holds its samples through the loss, so the damage to the lines after the return is not simulated. While ``adc_lost`` is set, the RTL lets the port read the buffer without waiting for the formatter, so after the 3 us loss the line that the source line started may carry wrong pixels.
- The RTL simulates without metastability, so a write is never seen one edge late, and the spread between ``floor(d)`` and ``ceil(d)`` that the interface note derives for the gap monitor is not exercised. Every gap is placed with its writes at least 0.3 ns from a core edge.
- A missing edge of a real ADC loses its sample and moves the rest of the line. The bench holds the samples, so its gaps move nothing, and the damage that ``adc_gap`` reports is not simulated.
- That the flag is set within three core cycles of a pause is checked in ``adc_gap_tb`` only, where the event comes in the second empty cycle. At the pins a read is sampled up to 8 core cycles after edge 8, so the bench reads the flag after each gap.
- ``adc_lost`` at 63 and 64 empty cycles is judged in ``adc_gap_tb``. At the pins the 63-cycle gap is sampled once just after the return, and no gap of 53 to 56 missing edges is placed. The interface note gives ``adc_lost`` for a pause of 64 or more core cycles without saying whether that is the time without edges or the cycles without a sample. Its table starts at 54 missing edges, and 53 missing edges (63 or 64 empty cycles) set ``adc_lost`` in some phases only.
- The interface note does not say whether a pause that begins a cycle or two before a hold is applied is flagged. The bench keeps every pause that must not be flagged inside a hold.
- The ends of the ADC clock tolerance are run by ``make gap-streams`` only, for the eight runs without pauses of their own, and not by the sign-off bench or CI. The runs with pauses use 10 ns.
- The event that meets the clear in the clear's own cycle is checked in ``spi_reg_tb`` only. At the pins the cycle in which the core applies a write is known only to within 8 core cycles, so a gap that ends exactly there cannot be placed, and during a longer pause the flag stays set either way.
- The reset of the monitor by ``rst_n`` cannot be seen at the pins, because the core reset also sets the datapath clear, which disarms the monitor. ``adc_gap_tb`` checks it.
- A clear during a BIST run and a gap in test mode are not tested.
- A pause shorter than the monitor, and ``ctrl.adc_reset``, leave the line in progress with wrong pixels, as the interface note states (within the first 95 or so pixels of a 1080p25 line the port overtakes the formatter, and after ``ctrl.adc_reset`` the line is wrong from about pixel 636 on). The bench does not compare that line. It compares the lines after it, following a 300 ns pause in ``+test=adc_return`` and the reset in ``+test=resets``. The stalls of ``+test=resets`` check only that its codes are legal.
