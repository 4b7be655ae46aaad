R6: rebuffer chains and the comb's line differences
===================================================

R6 was the first run with the changes that R5 called for: the comb's stage 2 holds the magnitudes of the line differences, the scan outputs are gated by ``test_mode``, shift-mode hold has sessions of its own, and the flow reads the standard-cell Liberty that sign-off reads (the platform's revision 0.1.3 in place of the kit's 0.1.4). It was stopped at the clock tree stage.

The first attempt stopped in placement. The platform's copy of the 512x64 SRAM Liberty gives the ``A_DOUT`` capacitance limit as ``"6.4e-14"`` in a file whose unit is the picofarad:

.. code-block:: text

   [ERROR RSZ-0169] Max cap for driver u_core.u_cld1.u_mem/A_DOUT[9] of type RM_IHPSG13_1P_512x64_c2_bm_bist is unreasonably small 0.000pF.

The kit's copy says 0.064 and differs in nothing else, so the flow reads the kit's SRAM views and the sign-off configuration names them under ``[[macro]]``.

After placement the worst path ran through 40 ``rebuffer`` cells of ``sg13g2_buf_1`` in a row, each with a fanout of one, which setup repair had strung onto the comb's stage 1 and could not repair:

.. code-block:: text

   4.480 ^ _64454_/Y (sg13g2_xnor2_1)
   4.654 ^ rebuffer5852/X (sg13g2_buf_1)
   ...
   8.460 ^ rebuffer5783/X (sg13g2_buf_1)
   -1.057   slack (VIOLATED)

The flow now removes every ``rebuffer`` cell that feeds or is fed by another one after each setup repair, and repairs again without buffering (``repair_setup`` in ``flow/setup.tcl``).

.. list-table::
   :header-rows: 1

   * - R6 placement
     - WNS (ns)
     - TNS (ns)
   * - setup repair
     - -1.057
     - -1.78
   * - chains removed (98 cells), repair without buffering
     - 0.000
     - 0.000
   * - flow with the removal, after placement
     - -0.089
     - -0.421

At global route the comb's stage 1 then failed by 1.476 ns (TNS -19.8 ns) from ``s1_slot`` to ``s2_lower_diff``. About 1.6 ns of that path is the fanout of the 3-bit slot, which selects six samples from each of six words, before the four-operand sum and the new magnitude. The slot is now decoded one stage earlier into one-hot selects (``s1_pick``, ``s1_back_pick``, ``s1_pair_pick``), and the samples are picked by AND-OR. The 92 unit runs pass on the changed comb. R7 carries this change and a scan stitching fix: a synchronizer's first stage fed a lockup latch (``crossings`` failed on ``u_mbist.u_start_sync``), so no clock branch of a chain now ends on a first stage.
