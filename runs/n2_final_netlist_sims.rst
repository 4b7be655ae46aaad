N2: scan and BIST on the final netlist of run R10
=================================================

``make netsims-final`` (part of ``make own-checks``, which ``make signoff`` runs after the sign-off command)
simulated the final netlist of run R10, ``build/vdec_chip/6_final.v``, the netlist of release 1.0, with the
kit's cell models. The figures below are from the run at the end of ``make signoff`` on R10's database
(flow of commit ``01cc74d``).

Scan
----

``scripts/scan_shift.sh`` traces each chain from ``scan_in[i]`` through the scan-data pins to ``scan_out[i]``,
then shifts a pattern through every chain, pulses one capture cycle with ``scan_en`` low, and unloads.

=====  =====  ==============  ==================================================================
chain  flops  lockup latches  result
=====  =====  ==============  ==================================================================
0      1,163  8               pattern after 1,163 cycles; capture; 0 of 201 unloaded bits wrong
1      1,163  5               pattern after 1,163 cycles; capture; 0 of 201 unloaded bits wrong
2      1,163  3               pattern after 1,163 cycles; capture; 0 of 201 unloaded bits wrong
3      1,164  1               pattern after 1,164 cycles; capture; 0 of 200 unloaded bits wrong
=====  =====  ==============  ==================================================================

All 4,653 scan flops lie on a chain, and no chain inverts: 17 of 17 passed. The bad case
(``make scan-shift-bad``) moves the scan input of flop 600 of chain 2 to its data net: the tracer reports
chain 2 broken after 600 flops, 563 flops on no chain, and the shift, capture and unload of chain 2 fail while
the other chains pass (12 passed, 5 failed, as required).

Memory BIST
-----------

``scripts/bist_netlist.sh`` runs March C- on all six SRAMs in eight cases, each started once from the
``bist_start`` pad and once from ``CTRL`` bit 2 over SPI: a clean run, a run with the fault hook present but no
fault, and one stuck cell in each SRAM (``u_cld0`` bit 5 of address 163 at 1, ``u_cld1`` bit 63 of address 0 at
0, ``u_chd0`` bit 40 of address 511 at 1, ``u_chd1`` bit 32 of address 300 at 0, and one in each of ``u_olb0``
and ``u_olb1``). Every case checks the run length, ``bist_done`` and ``bist_fail`` at the pads, and ``STATUS``
and the per-SRAM flags of ``BIST`` over SPI.

- 48 of 48 rules passed. Runs took 5,131 cycles from the pad and 5,133 from the register (5,130 to 5,210
  expected).
- Each fault set ``bist_fail`` and its own SRAM's flag alone, in the composite line delays (``u_cld0``,
  ``u_cld1``), the chroma line delays (``u_chd0``, ``u_chd1``) and the output line buffers (``u_olb0``,
  ``u_olb1``).
- The bad case (``make bist-netlist-bad``) drops the ``u_chd1`` fault and swaps the expected flags of the
  composite and output groups: exactly the 12 rules that should fail do (36 passed, 12 failed).

Both came out the same in a separate ``make own-checks`` on the same database, and all 9 own checks passed in
each.
