First sign-off run of the top
=============================

We ran ``signoff run signoff/gme_top.toml -j 4`` in full on the first routed top of run 19
(files of commit a20f9d4, on the slice views of run 15). It took 68 min 32 s, of which the
DRC deck took 4,108 s over 220 windows. Nineteen checks passed and eleven failed::

    PASS  lock size placement design structure grid macros parasitics corners power
          coverage bench routing constrained exceptions sdc gatesim mutants goals
    FAIL  equiv rtl crossings ir drc lvs slack clocks electrical levels record

The run was meant to sort the misses by class, and the classes are below with the worst
figure of each. Most of them come from the top's first clock tree, which put every root at
1.1 to 1.5 ns and left hold unrepaired (runs/10-top-route.rst).

=================== ============================================================ ===================
class               worst item                                                   cause
=================== ============================================================ ===================
clock tree          slack: hold/capture/SS -1,476 ps, 5,255 endpoints;           first tree,
                    setup/shift/SS -651 ps; port_skew/capture/SS 1,244 ps;       hold not repaired
                    clock pin slew 462.6 ps at TT; slew at the slice 2 root
                    mux 1,282 ps
timing, data        setup/func/SS -204.5 ps in the issue stage's tag buffer;     first tree
                    ahb_hrdata -32.2 ps at SS
constraints         setup/shift: the broadcast into slice 1 timed between        no exception yet
                    shift_ph0 and shift_ph1 (-651 ps)
scan stitching      crossings: fabric flops drive u_slice0/scan_in; the          chain order
                    synchronizer source u_csr.u_crossing.req reaches it
equivalence         equiv, rtl: u_slice0/scan_in differ from the synthesized     tool, see below
                    netlist, since the flow rewires them
RTL                 rtl: u_csr.u_crossing.status[0] differs, its partner         RTL
                    core_snapshot[352] was removed by synthesis
power grid          ir: VSS 15.0% at wire7527 (151.578, 38.88) against 1.8%      row on the halo line
drc, top            V6.S.1-2-3 42,722 markers in the grid's M2-M7 vias;          grid
                    M6.W.2 16 markers over the run RAMs
drc, slice          M4.W.3 1,439, M4.S.1 222, M4.AUX.3 37 markers at the same    slice routing
                    place in slices 1 and 3 (slice x 45.9 um, y 94.3 um)
lvs, levels         the slice has no passing report for its GDS                  configuration
record              runs/signoff.csv has no row for the top                      not run with --record
=================== ============================================================ ===================

What changed since
------------------

* The top's tree was rebuilt from regional taps on spines of our own
  (runs/11-top-clock-taps.rst), and hold is repaired under the flow SDC.
* The chains end on a core-domain flop ahead of slice 0, so the crossings check sees no
  fabric flop at a slice input.
* ``constraints/gme_top/phases.sdc`` makes the slices' functional inputs and outputs false
  between shift_ph0 and the other phases in shift mode, with its reason.
* The CSR sets ``STATUS.CORE_READY`` directly (commit 93e14b6).
* Rows stop 1.35 um short of the slices, so that the last row's rail meets the M7 straps. The
  grid's M2-M7 vias take a 0.34 by 0.08 um cut pitch, and the run RAMs reach M8 through M6 and
  M7 straps of their own.
* The top's slice macro names the slice's own report on the same GDS, which ``make signoff``
  writes first.

Two items are not ours to mend. ``[[inserted]] ports`` accepts only ports of the level, so
the rewired scan inputs of u_slice0 cannot be declared, and equiv and rtl fail on them.
``u_slice0/scan_in*`` was tried and refused ("matches no port of the final netlist"). Both
stand in signoff/pending as tool rows, with the shift simulation through every chain as the
check that the rewiring is right. The slice's M4 markers need a look at the slice's routing
around its broadcast inputs, and were not worked on in this pass.
