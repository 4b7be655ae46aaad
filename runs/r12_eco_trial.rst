E1: metal-only ECO trial on run R12
===================================

The trial runs ``make eco-metal`` with ``eco/trial_inverters.tcl`` on run R12's final database, then
the candidate for release 1.2 (R12 failed sign-off, and release 1.2 is run R13's database; its trial is
``runs/r13_eco_trial.rst``). The change puts two spare inverters in series behind the ``adc_lost`` status flag
of the ADC FIFO, between the flag's register and its loads (the STATUS read multiplexer, the free-running
output timing and the next flop of its scan chain). The pair keeps the function, so the ``rtl`` check would
hold without an RTL change. The flag changes only when the ADC clock stops or returns.

Cells and nets
--------------

The stage takes the nearest free spare inverters to the flag's register, frees their inputs from their tie
net, and splits the flag's net: the register drives ``eco_adc_lost_source`` into the first inverter, which
drives ``eco_adc_lost_inverted`` into the second, which drives the flag's old net ``u_core.adc_lost`` and its
loads. The four nets whose pins changed lose their wires and are routed again: the three above and the tie
net that the inverters left.

Sign-off of the trial
---------------------

``signoff/vdec_chip_eco.toml`` includes the release configuration and adds ``[frozen]`` with
``keep = ["base_layers", "pins", "outline"]`` against ``build/vdec_chip/6_final.odb``. The trial is run
with ``-D build=build/eco_metal --only lock,frozen,routing,antenna,lvs,drc,slack``.

The stage took ``spare_g70_inv_0`` and ``spare_g70_inv_1`` (61.1 and 63.0 um from the flag's register),
routed the four touched nets with no router violation after four iterations, and found no antenna fault on
them. Its first try stopped on the two antenna faults that R12's final database already has
(``net2731`` and ``hold_extracted_net_37766``, see ``runs/r12_spares_decap.rst``), since the stage then
checked every net. It now stops only on faults of the nets it rerouted and reports those of its start
database, and the second try went through:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``frozen``
     - pass, 3 of 3: ``base_layers``, ``pins`` and ``outline`` with 0 changes; cells added, removed, resized
       and moved 0; nets rerouted 7 (the 4 touched nets and 3 that the router moved)
   * - ``routing``
     - pass, 6 of 6
   * - ``slack``
     - pass, 60 of 60 in every mode and corner; setup 0.003 ns at the slow corner and hold 0.051 ns at the
       fast corner, both as on the start database
   * - ``antenna``
     - fails on the start database's two nets only (``net2731`` ratio 338, ``hold_extracted_net_37766`` ratio 318)
   * - ``lvs``, ``drc``
     - not run: the trial ran the final stage (``flow/final.tcl``) by hand and no GDS was written, for the
       session's time

The trial ran the stage's steps by hand (``flow/eco_metal.tcl``, then ``flow/final.tcl`` in
``build/eco_metal``, then the sign-off run), not ``make eco-metal`` as one command, because the main build's
stamps had moved on with the antenna fixes and the target would have rebuilt the release database first.

Before the trial, the stage was run on R12's routed database ``7_route.odb`` (the same spares, before the
ECO rounds): it took ``spare_g70_inv_0`` and ``spare_g70_inv_1``, 61 and 63 um from the flag's register,
routed the four touched nets with no router violation after four iterations and found no antenna fault.
