Hastingsite-VDEC interface
==========================

The decoder is seen from the board through its pads: a source-synchronous ADC port, a 16-bit video port with a forwarded clock, an SPI register port and a few test pins. This note gives everything that can be observed at those pins, so that a testbench can be written from it alone.

Ports
-----

Every output drives a 10 pF board load, except ``spi_miso``, which drives at most 9.5 pF. Every tri-state and bidirectional pad of the kit is characterized only up to 10 pF on its pad pin, and the pad itself adds 0.25 pF. Every input is driven by a board buffer. Times are at the pads.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock, 120 MHz (25 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - chip reset, active low, asynchronous
   * - ``adc_clk``
     - in
     - 1
     - ADC forwarded clock, 100 MHz, asynchronous to ``core_clk``
   * - ``adc_data``
     - in
     - 10
     - ADC sample, offset binary, captured on the rising edge of ``adc_clk``
   * - ``vout_clk``
     - out
     - 1
     - forwarded video clock, ``core_clk`` divided by two (60 MHz)
   * - ``vout_data``
     - out
     - 16
     - video word, changes after the rising edge of ``vout_clk``
   * - ``spi_sclk``
     - in
     - 1
     - SPI clock, 25 MHz at most, mode 0
   * - ``spi_cs_n``
     - in
     - 1
     - SPI select, active low
   * - ``spi_mosi``
     - in
     - 1
     - SPI data in, sampled on the rising edge of ``spi_sclk``
   * - ``spi_miso``
     - out
     - 1
     - SPI data out, tri-state; driven only while ``spi_cs_n`` is low
   * - ``test_mode``
     - in
     - 1
     - 1 selects the ``core_clk`` pad for every clock and ``rst_n`` for every reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs, low until the chains are stitched
   * - ``bist_start``
     - in
     - 1
     - a rising edge starts memory BIST
   * - ``bist_done``
     - out
     - 1
     - high once a BIST run has finished, until the next start or reset
   * - ``bist_fail``
     - out
     - 1
     - high with ``bist_done`` when any macro failed

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - budget
   * - ``adc_data``
     - valid from 0.0 to 4.5 ns after the rising edge of ``adc_clk`` at the pin (the ADC promises no hold time)
   * - ``vout_data``
     - valid at the pin from 7.5 ns before the next rising edge of ``vout_clk`` and held until that edge, 10 pF load
   * - ``spi_cs_n``, ``spi_mosi``
     - change 0.0 to 16.0 ns after the rising edge of ``spi_sclk`` at the pin, sampled at the next rising edge (40 ns period)
   * - ``spi_miso``
     - valid at the pin from 16 ns before the next rising edge of ``spi_sclk`` and held until that edge, 9.5 pF load
   * - ``scan_in``, ``scan_en``
     - change 0.0 to 16.0 ns after the rising edge of ``core_clk`` at the pin (40 ns shift clock)
   * - ``scan_out``
     - valid at the pin from 16 ns before the next rising edge of ``core_clk`` and held until that edge

Source signal
-------------

The ADC digitises an analog-HD composite signal at 100 Msps. The decoder expects the following levels at the ADC codes after the cable. These are the levels that the reference model generates.

.. list-table::
   :header-rows: 1

   * - level
     - ADC code
   * - sync tip
     - 64
   * - blanking and black
     - 256
   * - white (luma 235)
     - 896
   * - burst amplitude
     - 96 (peak)

Luma ``Y`` (8-bit, 16 to 235) is carried at ``256 + (Y - 16) * 640 / 219``. Chroma is a quadrature carrier added to luma, ``U * sin(theta) + V * cos(theta)``, with ``U`` and ``V`` scaled so that 8-bit ``Cb`` or ``Cr`` of 16 or 240 gives a peak of 320 codes. The burst is ``-96 * sin(theta)`` (on the minus ``U`` axis).

The carrier phase ``theta`` is continuous. Its frequency is ``f_grid * (N + 1/2) / T`` with ``f_grid`` = 74.25 MHz, ``T`` the line length in grid samples and ``N = floor(T / 4)``, so the carrier advances by an odd number of half cycles in every line and the chroma of adjacent lines is in antiphase at the same position. The nominal carrier frequency word of register ``CFREQ`` is ``round(2^32 * (N + 1/2) / T)``.

Line timing is counted in samples of the 74.25 MHz grid from the sync edge, the 50% point of the falling edge of the horizontal sync. A line of the source at the grid lasts exactly ``T`` samples.

.. list-table::
   :header-rows: 1

   * - format
     - ``FORMAT``
     - ``T``
     - active samples
     - active start
     - sync width
     - lines
     - active lines
   * - 1080p25
     - 0
     - 2640
     - 1920
     - 192
     - 44
     - 1125
     - 42 to 1121
   * - 720p25
     - 1
     - 3960
     - 1280
     - 260
     - 40
     - 750
     - 26 to 745
   * - 720p30
     - 2
     - 3300
     - 1280
     - 260
     - 40
     - 750
     - 26 to 745
   * - 720p50
     - 3
     - 1980
     - 1280
     - 260
     - 40
     - 750
     - 26 to 745
   * - 720p60
     - 4
     - 1650
     - 1280
     - 260
     - 40
     - 750
     - 26 to 745

The burst occupies grid samples 64 to 127 after the sync edge. Lines 1 to 5 of each frame carry a broad sync pulse, low for the first ``T / 2`` samples, in place of the normal one. Vertical blanking lines carry blanking level outside the sync and the burst. Every line from 6 on carries the burst.

With the reset ``HGAIN`` and ``CGAIN``, ``h_locked`` holds with uniform noise of up to plus or minus 16 codes on every sample, and ``HERROR`` stays within 19/64 of a grid sample. ``c_locked`` holds over the same range at 1080p25, 720p50 and 720p60, and up to plus or minus 4 codes at 720p25 and 720p30. From 6 codes it drops now and then in those two formats, because the line lock's integral path turns edge noise into about 10 ppm of grid-rate wander, which is 3.6 degrees of carrier a line at 720p25.

The equalizer trains on the sync edges and the burst of the source, so both must meet these limits:

- Sync edges fall and rise in at most 32 ns (10 to 90%), with a shape symmetric about their 50% point, such as a raised cosine. Faster edges are taken as they are. A slower edge, or one with a longer tail, is treated as cable loss and sharpened.
- The burst amplitude lies within 94 to 98 codes peak. The equalizer holds the burst at its output within that band, so a source burst outside it changes the gain at the carrier.

Video output
------------

Each word on ``vout_data`` is one pixel: luma in bits 15 to 8 and chroma in bits 7 to 0, with Cb on even pixels and Cr on odd pixels (4:2:2, co-sited with the even pixel). Codes follow ITU-R BT.709 levels (luma 16 to 235, chroma 16 to 240). Timing reference codes are sent on both bytes at once.

An output line is sent in this order:

#. SAV: ``FF``, ``00``, ``00``, ``XY`` (on both bytes).
#. The active pixels of the line, 1,920 or 1,280 words. Lines in vertical blanking carry ``Y = 10``, ``C = 80`` (hex) instead.
#. EAV: ``FF``, ``00``, ``00``, ``XY``.

Between lines the port sends blanking words (``Y = 10``, ``C = 80``). ``XY`` is ``1 F V H P3 P2 P1 P0`` with ``F = 0`` (progressive), ``V = 1`` in vertical blanking, ``H = 0`` in SAV and 1 in EAV, and the protection bits ``P3 = V ^ H``, ``P2 = F ^ H``, ``P1 = F ^ V``, ``P0 = F ^ V ^ H``.

Pacing:

- The decoder has one line of latency. Source line ``n`` leaves the port as output line ``n - 1``, carrying the comb's centre line.
- A line starts with its SAV when a source line starts and the port is idle. A started line always finishes, EAV included. A source line that starts while the port is still sending is not sent, and the port returns to blanking words until the next source line finds it idle. This keeps every line that the receiver sees complete.
- A line holds the port for its 1,288 words plus three output clocks of start delay, about 1,291 output clocks in all. Source lines 1,290 output clocks apart make the port send every other line, and lines 1,302 apart every line. At 720p60 the source line lasts 1,333.3 output clocks, so no line is lost in steady state. Every format leaves at least 42 clocks of margin.
- While ``ctrl.dp_reset`` is set or BIST runs, the port sends blanking words only, also with the ADC clock lost. Otherwise a lost ADC clock starts free-running lines, also before the first source line after a release.
- When the ADC clock is lost (``STATUS.adc_lost``), the port free-runs: it starts a line every ``T * 80 / 99`` output clocks (the source line time), with black active video and line numbers that continue from the last ones. The decoder returns to source timing at the first source line that finds the port idle after the ADC clock is back. The line in progress when the clock stops and the first two lines after it returns can carry wrong pixels, and the colours stay wrong until the carrier loop has pulled in again (Resets).

Every active word is a pixel. A pixel pair whose word the formatter has not yet written, or whose read has not returned, when the port reaches the first pixel of the pair is sent black (``Y = 10``, ``C = 80``) in both pixels, and that word is never sent later in the line. This happens in the line in progress when samples stop (see Resets), and when the grid runs slower than the port (``HSTEP`` above about 1.66), from the pixel at which the port overtakes the formatter. The timing codes and the word count of the line stay correct.

A ``FORMAT`` write takes effect when the port is idle, which is at once between lines and otherwise right after the EAV of the line being sent. A line whose SAV is due within three output clocks counts as being sent. Until then the line finishes with the words and the EAV of the old format. When the format changes, every unit takes the new one together, and the datapath is cleared for two core cycles as by ``ctrl.dp_reset``, with the samples read in those cycles dropped. The port then sends blanking words until the first source line that starts after the change, which is sent in the new format, or a free-running line when the ADC clock is lost. Line timing, line numbers and the line delays start again as after a release of ``ctrl.dp_reset``.

SPI register port
-----------------

The port is SPI mode 0, MSB first, with 32-bit frames. The host drives ``spi_mosi`` and samples ``spi_miso`` on rising ``spi_sclk`` edges. The part drives ``spi_miso`` after rising edges, never after falling ones.

.. list-table::
   :header-rows: 1

   * - frame bits
     - content
   * - 31
     - 1 for a read, 0 for a write
   * - 30 to 24
     - register address
   * - 23 to 16
     - turnaround, ignored
   * - 15 to 0
     - write data, or read data on ``spi_miso``

Rules:

- ``spi_cs_n`` falls at least 24 ns before the first rising ``spi_sclk`` edge and rises after the 32nd. It stays high for at least 40 ns between frames. Before the first frame after ``rst_n`` it has also been high for at least 40 ns with ``core_clk`` running, and that time may lie inside the reset.
- The read address is complete at rising edge 8 of the frame. The register is sampled in one core cycle at most 8 core cycles later, and its value is shifted out from rising edge 16, so bit 15 is sampled by the host at edge 17. All bits of one read come from the same core cycle.
- A read whose ``spi_cs_n`` rises after rising edge 8 is still made by the core, and only its data is lost. A cut ``HSTEP_LO`` or ``CFREQ_LO`` read therefore still captures the high half, and the next read of the matching ``_HI`` register returns that captured value.
- ``spi_miso`` is driven low while ``spi_cs_n`` is low outside the read data, and is high impedance whenever ``spi_cs_n`` is high or ``rst_n`` is low.
- A write takes effect when all 32 bits have arrived. The core applies it at most 8 core cycles after rising edge 32. A frame cut short by ``spi_cs_n`` is discarded, and an earlier completed write still takes effect.
- Clocks: the port works with ``spi_sclk`` from 0 to 25 MHz and ``spi_sclk`` low while idle.

Registers
---------

Registers are 16 bits. Unlisted addresses read 0 and ignore writes. Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - content
   * - 00
     - ``ID``
     - R
     - 5644
     - chip identifier
   * - 01
     - ``CTRL``
     - RW
     - 0000
     - bit 0 ``dp_reset``, bit 1 ``adc_reset``, bit 2 ``bist_start`` (write 1 to start, reads 0), bit 3 ``gap_clear`` (write 1 to clear ``STATUS.adc_gap``, reads 0)
   * - 02
     - ``LOOP``
     - RW
     - 000B
     - bit 0 ``hloop_en``, bit 1 ``cloop_en``, bit 2 ``eq_adapt``, bit 3 ``comb_adapt``
   * - 03
     - ``FORMAT``
     - RW
     - 0000
     - bits 2 to 0 format code (0 to 4; 5 to 7 act as 4); reads return the code written; a write takes effect when the port is idle (Video output)
   * - 04
     - ``STATUS``
     - R
     - 
     - bit 0 ``h_locked``, bit 1 ``c_locked``, bit 2 ``adc_lost``, bit 3 ``bist_busy``, bit 4 ``bist_done``, bit 5 ``bist_fail``, bit 6 ``adc_gap`` (sticky, see ADC sample gaps)
   * - 05
     - ``BIST``
     - R
     - 0000
     - fail flags, bit 0 ``u_cld0``, bit 1 ``u_cld1``, bit 2 ``u_chd0``, bit 3 ``u_chd1``, bit 4 ``u_olb0``, bit 5 ``u_olb1``
   * - 06
     - ``LINES``
     - R
     - 0000
     - count of lines sent at the video port, counts each line once its EAV has been sent, wraps at 65,536
   * - 07
     - ``VLINE``
     - RW
     - 0001
     - bits 10 to 0: a write sets the number of the next source line to start; reads give the current line number. Values outside 1 to the frame's line count are not supported
   * - 08
     - ``HSTEP_LO``
     - RW
     - 8C80
     - line-lock step, bits 15 to 0
   * - 09
     - ``HSTEP_HI``
     - RW
     - 0015
     - line-lock step, bits 23 to 16. ``HSTEP`` above 1.66 (a grid under 60 Msps with the 100 MHz ADC) is not supported, because the port then overtakes the formatter
   * - 0A
     - ``HGAIN``
     - RW
     - 0042
     - bits 3 to 0 proportional shift ``kp``, bits 7 to 4 integral shift ``ki``
   * - 0B
     - ``HERROR``
     - R
     - 0000
     - last horizontal phase error, signed, 1/64 grid sample
   * - 10
     - ``CFREQ_LO``
     - RW
     - 6981
     - carrier frequency word, bits 15 to 0
   * - 11
     - ``CFREQ_HI``
     - RW
     - 400C
     - carrier frequency word, bits 31 to 16
   * - 12
     - ``CPHASE``
     - RW
     - 0000
     - carrier phase, bits 31 to 16; a write sets the phase accumulator (low bits cleared)
   * - 13
     - ``CGAIN``
     - RW
     - 0082
     - bits 3 to 0 proportional shift, bits 7 to 4 integral shift
   * - 14
     - ``BURST_REF``
     - RW
     - 0060
     - bits 9 to 0 target burst amplitude
   * - 15
     - ``BURST_AMP``
     - R
     - 0000
     - bits 9 to 0 measured burst amplitude of the last line. A 96-code burst reads 94 to 95 at unity ``CHROMA_GAIN``, because the chroma low-pass fills and empties inside the window, so the reset ``BURST_REF`` leaves chroma up to about 1% strong
   * - 16
     - ``CHROMA_GAIN``
     - RW
     - 0400
     - bits 11 to 0 chroma gain, unsigned, 1024 is unity; adapted by the burst loop while ``cloop_en`` is set
   * - 18
     - ``SLICE``
     - R
     - 00A0
     - slice level
   * - 19
     - ``TIP``
     - R
     - 0040
     - measured sync tip level
   * - 1A
     - ``BLANK``
     - R
     - 0100
     - measured blanking level
   * - 20 to 2B
     - ``EQ_TAP0`` to ``EQ_TAP11``
     - RW
     - see text
     - equalizer coefficients, signed, 16384 is unity; taps at or above ``EQ_TAPS`` read 0 and ignore writes
   * - 2C
     - ``EQ_MU``
     - RW
     - 0008
     - bits 3 to 0 adaptation step shift, within the stable range of *Equalizer step*
   * - 30
     - ``COMB_THRESH``
     - RW
     - 0010
     - bits 9 to 0 comb decision threshold
   * - 31
     - ``Y_GAIN``
     - RW
     - 015E
     - bits 11 to 0 luma scale, 1024 is unity
   * - 32
     - ``C_GAIN``
     - RW
     - 0166
     - bits 11 to 0 chroma scale, 1024 is unity

The equalizer taps reset to a unit cursor at tap 1 (``EQ_TAP1`` = 4000 hex) and zero elsewhere. ``HSTEP`` resets to the nominal step ``round(2^20 * 100 / 74.25)`` = 15_8C80 hex (Q4.20 input samples per grid sample). ``CFREQ`` resets to the 1080p25 word, 400C_6981 hex.

Equalizer step
~~~~~~~~~~~~~~

``EQ_MU`` sets the step of every tap update as a right shift, so a larger value trains more slowly. The stable range below holds for every ``EQ_TAPS`` of the build. Below it the delayed update oscillates once a cable keeps the taps moving (``EQ_MU`` 5 diverges through the 9.5 MHz cable with 6 and with 8 to 12 taps). Above the training range the rounded updates of a weak burst are 0, so the taps stop short of the cable.

.. list-table::
   :header-rows: 1

   * - ``EQ_TAPS``
     - stable ``EQ_MU``
     - ``EQ_MU`` that trains a 9.5 MHz first-order cable within 2,000 lines
   * - 6 and 7
     - 6 to 15
     - 6 to 10
   * - 8 to 12
     - 6 to 15
     - 6 to 11

On a loss-free cable every tap stays within 32 of the unit cursor (16,384 at tap 1, 0 elsewhere). We hold this over 2,000 lines of a 720p60 source with sync and picture edges of 16 and 32 ns (10 to 90%, raised cosine), with 6 and 12 taps at every ``EQ_MU`` of the stable range and with 7 to 11 taps at ``EQ_MU`` 6 to 8, and over three frames of 1080p25 colour bars with 6 and 12 taps at ``EQ_MU`` 6, 7 and 10.

Wide registers:

- Writing ``HSTEP_LO`` or ``CFREQ_LO`` stages the low half. Writing the matching ``_HI`` register commits both halves in one cycle. A ``_HI`` write with no staged low half since the last commit keeps the current low half.
- A read of ``HSTEP_LO`` or ``CFREQ_LO`` returns the committed value; a staged low half is not visible.
- Reading ``HSTEP_LO`` or ``CFREQ_LO`` also captures the high half, and the next read of the matching ``_HI`` returns the captured value, so a low-then-high read is consistent.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - transfer in flight
     - first transfer after release
   * - ``rst_n`` low
     - everything; registers return to their reset values
     - lost; ``spi_miso`` goes to high impedance at once
     - SPI: the first frame whose ``spi_cs_n`` falls after ``rst_n`` rises. A frame whose ``spi_cs_n`` fell earlier is discarded whole, even when its ``spi_sclk`` edges come after the release. Video: the first source line that starts at least 4 core cycles after release
   * - ``ctrl.dp_reset``
     - resampler, line lock, video timing, equalizer state, chroma, comb, formatter and ``video_out``; registers (taps and loop states written over SPI included) are kept
     - ADC samples are dropped; ``vout_data`` carries blanking words without timing codes; an output line in progress is cut
     - the first ADC sample read from the FIFO in the second core cycle after the clear is written; video from the first source line that then starts
   * - ``ctrl.adc_reset``
     - ``adc_capture``, both FIFO pointers and the core-side pointer synchronizer
     - samples in the FIFO are discarded, never replayed
     - the first sample written once the synchronized flag shows the write side out of reset; none before
   * - ``spi_cs_n`` high
     - the SPI shift logic
     - a frame cut short is discarded
     - the frame whose ``spi_cs_n`` falls next
   * - BIST start
     - as ``ctrl.dp_reset`` for the length of the run
     - as ``ctrl.dp_reset``
     - as ``ctrl.dp_reset``, with the line delays refilled before their data is used

The loops keep their written state across ``ctrl.dp_reset``, so a host can write the states, release the reset and find the decoder locked on the first lines.

After a clear the line number starts at 1 and follows the source from its next vertical sync, up to a frame later, unless ``VLINE`` is written. A release inside the broad pulses numbers that frame from the first broad pulse seen.

Samples that stop inside a line, because of ``ctrl.adc_reset`` or a pause of ``adc_clk`` shorter than the 64 cycles of the clock monitor, leave the output line in progress with wrong pixels from about that point on. Pixel pairs that the port reaches before their samples are sent black (Video output), and the others are legal pixels, possibly shifted. Its timing codes stay correct. The interrupted source line stays in the comb's line delays, so the next two output lines can also carry wrong pixels from about the same point on. The following lines carry wrong colours until the carrier loop has pulled in again, while the line lock corrects their position (ADC sample gaps).

ADC sample gaps
---------------

``STATUS.adc_gap`` tells the host that the sample stream paused, so that it can count and conceal the damaged lines. It catches the pauses that are too short for ``STATUS.adc_lost``. The monitor watches the samples that the FIFO hands to the core, one in each core cycle in which the synchronized write pointer has moved.

The bound comes from the clocks. ``adc_clk`` is 100 MHz and ``core_clk`` 120 MHz, each within 100 ppm, so writes are ``r`` = 1.1998 to 1.2002 core cycles apart. A write is seen at the first core edge after it, or one edge later when its Gray bit resolves late in the first synchronizer stage. Only a write within the synchronizer's window of an edge can resolve late, and for a fractional ``r`` its neighbours then lie far from an edge. Two writes ``d`` core cycles apart are therefore seen ``floor(d)`` or ``ceil(d)`` cycles apart. The unbroken stream leaves at most one empty cycle between samples, and this holds for any ratio strictly between 1 and 2 (ADC clocks from 60 to 120 MHz).

.. list-table::
   :header-rows: 1

   * - ``adc_clk`` edges missing
     - write spacing (core cycles)
     - empty cycles between samples
     - ``adc_gap``
   * - 0 (unbroken stream)
     - 1.2
     - 0 or 1
     - never set
   * - 1
     - 2.4
     - 1 or 2
     - set in 40% of phases
   * - 2
     - 3.6
     - 2 or 3
     - set
   * - 3 to 52
     - 4.8 to 63.6
     - 3 to 63
     - set, ``adc_lost`` clear
   * - 54 or more
     - 66 or more
     - 65 or more
     - set, and ``adc_lost`` is set

Rules:

- The flag is set on the second core cycle in a row without a sample. It is set within three core cycles of the first core cycle without a sample.
- It stays set until ``rst_n`` or a write of 1 to ``CTRL`` bit 3. That write also writes ``CTRL`` bits 0 and 1, so the host writes them at their current values.
- A gap in the cycle in which the clear is applied sets the flag again. While a pause lasts, every cycle without a sample is a new gap, so a clear during a pause or a loss of the clock leaves the flag set.
- The monitor rests while ``ctrl.adc_reset``, ``ctrl.dp_reset``, a BIST run or a format change holds the FIFO or the datapath, and after ``rst_n`` or any of them until the first sample is read. A pause that begins in that time is not flagged, and one whose second empty cycle comes before the hold takes effect is. ``ctrl.adc_reset`` neither sets nor clears the flag.
- A pause of 64 or more core cycles without an ``adc_clk`` edge sets both flags, which takes 53 missing edges in some phases and 54 in all. ``adc_lost`` clears itself when the clock returns, and ``adc_gap`` stays set.

The ADC converts on its clock, so one missing edge is one missing sample. Every later sample then stands one ADC period late against the resampler's step, and the rest of the signal moves by 0.74 grid samples, which is 67 degrees of carrier against the carrier NCO. One missing edge is therefore the shortest pause that damages video. The line lock corrects the position at the following sync edges, but the burst loop with the reset ``CGAIN`` pulls the carrier back over tens of lines, and the colours are wrong meanwhile. On 75% colour bars at 720p60 the worst chroma error per line after one missing edge can run 5, 28, 74, 71 and 40 codes, and is still 20 to 26 codes twenty lines on, so about 21 lines are visibly wrong. ``ctrl.adc_reset`` does the same, because it discards samples. ``STATUS.adc_gap`` marks the start of such damage. The flag catches it only when the missing write falls where the spacing reads 3 cycles, in about 40% of phases, and catches every pause of two or more missing edges.

Requests that meet
------------------

- An SPI write to an equalizer tap, ``HSTEP``, ``CFREQ``, ``CPHASE`` or ``CHROMA_GAIN`` in the cycle that the loop updates it: the write wins, and the loop continues from the written value.
- ``bist_start`` pad edge and ``ctrl.bist_start`` in the same run, or a start while BIST is busy: one run; starts during a run are ignored.
- ``ctrl.dp_reset`` set during BIST: BIST finishes unchanged; the datapath stays in reset until both have released it.
- ``ctrl.dp_reset`` and ``ctrl.adc_reset`` in one write: both act; the order of release is free.
- A read of a status bit in the cycle that it changes: the old or the new value; every bit of the word is from the same cycle.
- A ``VLINE`` write while a line start is being processed: it applies to the next line start after the write.
- A ``VLINE`` write during ``ctrl.dp_reset``: it applies at the first line start after the release. Until then ``VLINE`` reads the last line number before the reset.

Memory BIST
-----------

A start (``ctrl.bist_start`` or a rising edge on the ``bist_start`` pad, seen through a two-stage synchronizer) asserts the datapath reset at once. Two cycles later ``A_BIST_EN`` rises on all six macros, and a March C- runs on all of them in parallel at the core clock:

``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``

with 0 meaning the all-zeros word and 1 all-ones, over the 512 addresses. After the last element ``A_BIST_EN`` falls, and the datapath reset is released two cycles later. ``STATUS.bist_done`` and the ``bist_done`` pad rise when the run ends, with ``bist_fail`` and the per-macro flags of ``BIST``. A run takes 5,130 to 5,210 core cycles, counted from the rising edge at the ``bist_start`` pad, or from rising edge 32 of the ``CTRL`` write, to the rise of ``bist_done``.
