E2: metal-only ECO trial on release 1.2
=======================================

The trial ran ``make -o build/vdec_chip/6_final.odb eco-metal THREADS=4 JOBS=4`` with the default change
``eco/trial_inverters.tcl`` on the final database of run R13's second build (flow of commit ``bd1cbf5``),
the database of release 1.2. ``-o`` keeps make from rebuilding the start database, since that build's own
checks were running beside it. It is the stage of ``runs/r12_eco_trial.rst`` (E1), run this time as one
command, to the GDS and through the sign-off run that the target makes.

The change puts two spare inverters in series behind the ``adc_lost`` status flag of the ADC FIFO, between
the flag's register and its loads (the STATUS read multiplexer, the free-running output timing and the next
flop of its scan chain). The pair keeps the function, so the ``rtl`` check holds without an RTL change. The
flag changes only when the ADC clock stops or returns.

Cells and nets
--------------

The stage (``flow/eco_metal.tcl``, log ``build/eco_metal/9_eco.log``) took the nearest free spare inverters
to the flag's register:

- ``spare_g70_inv_0``, 61.1 um from ``u_core.u_adc_fifo.adc_lost$_DFFE_PN0P_``, and ``spare_g70_inv_1``,
  63.0 um from it;
- four nets lost their wires and were routed again: ``eco_adc_lost_source`` (register to the first
  inverter), ``eco_adc_lost_inverted`` (first to second), ``u_core.adc_lost`` (second inverter to the flag's
  old loads) and ``spare_g70_tie_net_2`` (the tie net that the two inputs left).

The incremental detailed route ended with no violation after four iterations (12, 4, 3, then 0). The
antenna check of the stage found 0 faults on the rerouted nets, and 0 on the start database. Wire length
stayed at 2,288,440 um in the router's count. From the start of the stage to the GDS with fill took
34 minutes (9_eco.odb after 18 minutes), beside the release's sign-off runs.

Sign-off of the trial
---------------------

``signoff/vdec_chip_eco.toml`` includes the release configuration and adds ``[frozen]`` with
``keep = ["base_layers", "pins", "outline"]`` against ``build/vdec_chip/6_final.odb``. The target ran it
with ``-D build=build/eco_metal -j 4 --only lock,frozen,routing,antenna,lvs,drc,slack`` and
``--out build/signoff/eco_metal``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``frozen``
     - pass, 3 of 3: ``base_layers``, ``pins`` and ``outline`` with 0 changes each; cells added, removed,
       resized and moved 0; nets rerouted 7 (the 4 touched nets and 3 that the router moved)
   * - ``routing``
     - pass, 6 of 6 (0 router violations)
   * - ``antenna``
     - pass, 1 of 1
   * - ``slack``
     - pass, 60 of 60 in every mode and corner; setup 0.059 ns at the slow corner and hold 0.051 ns at the
       fast corner, as on the release database. The paths from the flag's register lost 0.138 ns of setup
       at the slow corner (7.269 to 7.131 ns, into the next flop of its scan chain) and gained hold (0.192
       to 0.236 ns at the fast corner)
   * - ``lvs``
     - pass, 26 of 26 (in 2,076 s)
   * - ``drc``
     - pass, 3 of 3 (the kit's deck, its extra rules and density on the trial's GDS, in 6,330 s; 817
       ``Pad.fR`` markers inside the pads' black boxes noted and not counted, as on the release database)
   * - ``lock``
     - pass

The run ended ``SIGNOFF PARTIAL vdec_chip (not signed off): 7 passed``, as any ``--only`` run does: every
check that the trial asks for passed. The stage therefore holds the base layers, pins and outline of
release 1.2, and its GDS is clean in DRC and LVS. Against E1 on R12, the stage now ran as one command, and
the start database has no antenna fault of its own.

Not run or not checked
----------------------

- The trial's function was not simulated: the command's ``rtl`` and ``gatesim`` checks were not in the
  trial's ``--only`` list. Two inverters in series keep the flag's value, and LVS compares the layout with
  the trial's own netlist, not with the RTL.
- The trial was not released and its database is not kept in the repository; ``make eco-metal`` rebuilds
  it from the release database.
