Top clock tree for the 600 ps insertion
=======================================

The first full pass routed the top with 666.1 ps of core insertion at SS against 600 ps
(run 31): 416.5 ps of trunk to slice 0's clock pin and 240.8 ps of slice tree, with the four
trunks 56.0 ps apart. The far slice's trunk was the fastest of the four once routed::

    RESULT func_slow_trunk_u_slice0_ps 416.5
    RESULT func_slow_trunk_u_slice3_ps 360.5
    RESULT func_slow_trunk_spread_ps 56.0

At the tree step every trunk had been padded to the far one, 378.5 ps by the estimate
(``FLW-0963``, eleven delay buffers for slice 0 and none for slice 3). The routed trunk and
spine wires of run 29 read 20.6 ohm/um and 0.095 fF/um once the pin load is taken off (44
nets of 47 to 60 um), while the tree step had used the kit's M5 figures of 19.3 ohm/um and
0.172 fF/um. The estimate therefore overstated the far trunk's 500 um of wire more than the
near ones', the near slices were padded to a delay that the far trunk never reached, and the
top's own taps were all padded to the same high target. Sign-off also found the clock ports
driving the controller's flops and the root muxes with no buffer, and the clock gate clones'
enable nets never repaired (474 pins over the slew limit, 0.969 ns at a clone's SE pin).

The second cause was in the flow. The tree is built with ``test_mode`` held at 0, and that
case analysis stayed in the SDC that the tree step writes for the later steps. It also holds
``scan_en_int``, and with it every scan enable, at 0, and repair_design leaves a constant
net alone, so no step after placement repaired the enable nets that the clones had made long.

Changes, all in the tree step of ``flow/gme_top/config.mk`` and its hooks:

* ``CLOCK_WIRE_RC`` gives the tree step the routed figures, in place of the M5 layer.
* ``TRUNK_STEP_UM`` is 120. A BUFx12f stage costs about 16 ps of its own and 60 um of wire
  about 6 ps, so the far slice passes half as many cells.
* Each clock port drives one BUFx12f (``CLOCK_PORT_BUFFERS``), which drives the root muxes
  and the controller's own flops. Those flops form a skew group of their own in the clock
  report, as the specification gives.
* Behind a tap of clock gates each gate is delayed on its own, since one delay for the tap
  left the gate with the deepest tree 80 ps after the others (run 34).
* ``repair_design`` runs again after the tree with ``test_mode`` free, and the timing repair
  with ``test_mode`` at 0 as before.
* Global route repairs setup only (``flow/scripts/grt_repair.tcl``). Its clock nets take the
  kit's layer figures again, so in run 35 it found 2,440 hold endpoints against the slower
  tree that it saw and put in 1,969 buffers, which took the hold buffers to 10.4% of the
  cell area.

The specification's split of the 600 ps is now 330 ps for the trunk, port buffer included,
250 ps for the slice tree and 20 ps of margin.

Run 34 was the tree alone on a working tree during the grid work, and run 35 carried it to
global route. At the tree step of run 35, timed by placement estimates with the sign-off's
functional SDC, the slices' clock pins landed between 310.3 and 325.7 ps and the top's flops
between 542.3 and 622.7 ps, the latest behind the clones of ``u_issue/u_input/u_gate_data_1``.

Run 36 routed the top with these changes, and the clock report of run 39 read:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at SS, functional mode
     - Run 31 (bf1d957)
     - Run 39 (f5c1468)
   * - Core insertion
     - 666.1 ps
     - 718.4 ps
   * - Trunk, the latest slice
     - 416.5 ps
     - 347.7 ps
   * - Trunks apart
     - 56.0 ps
     - 34.5 ps
   * - Slice tree
     - 240.8 ps
     - 248.7 ps
   * - Skew behind the root muxes
     - 125.3 ps
     - 186.7 ps
   * - Shift phase separation
     - 801.8 ps
     - 731.5 ps
   * - Slew over the limit (sign-off)
     - 474 pins, 0.969 ns
     - 224 pins, 0.460 ns

The trunks now match, but the top's own flops land 42 ps after the slices' flops on average,
and the latest up to 170 ps after them (a lockup latch at 718.4 ps, the drain's
``u_column_3`` at 674 ps). The measured capacitance holds for the sparse trunk wires, and the
tree step applied it to every clock wire, also to the chains of delay cells in front of the
taps, which sit among the cells and read slower once routed. The same late taps close the
shift phases. Sign-off's clock check passes now, with the port buffers, and the controller's
ten flops read 5.8 ps of skew among themselves. Not done: keeping the measured figures for
the trunks and spines alone, which needs the tree step to time those nets apart from the rest.
