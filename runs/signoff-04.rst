Sign-off of the second pass
===========================

Both levels were rebuilt from the files of commit f5c1468: the slice as run 33, the top as
run 36 on the slice's views. The slice was signed off with ``--record`` (run 37), the top
with ``--record`` (run 38), and the project's own scripts ran on the routed levels (run 39).
These runs were made by stage from a copy of the working tree, not by one ``make signoff``
from a clean checkout, so they do not close the work item that asks for that.

The slice gives SIGNOFF PASS with 28 checks::

    SIGNOFF PASS gme_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top fails on three checks and on two rows of the pending list that now pass::

    SIGNOFF FAIL gme_top (not signed off): 24 passed; failed: ir, clocks; open: drc, slack, electrical
    fail pending/*: nothing fails under the pending row gme_top:ir: remove the row
    fail pending/*: nothing fails under the pending row gme_top:clocks: remove the row
    fail setup/func/SS: -0.050242 ns (at least 0), drain_tready to u_drain/u_gate_out/u_cell_r8_0/ENA
    fail hold/func/FF: -0.073107 ns (at least 0), u_slice2/scan_out[0] to g_link[3].g_chain[0].u_lockup/u_cell/D; 1026 of 19231 endpoints miss
    fail hold/shift/SS: -0.061656 ns (at least 0), scan_in[4] to u_index/u_build/discards[12]$_SDFFE_PP0P_/SI
    fail slew/func/SS: 224 pins over; worst u_broadcast/_2978_/Y 0.4599 ns (at most 0.32)
    fail rule/M4.S.2: 2328 of 'Min. horizontal spacing between M4 : 40nm' at (317.89, 64.08) in gme_top

Both pending rows that passed were removed from ``signoff/pending``. The equiv and rtl checks
pass with the scan inputs of ``u_slice0`` held under ``[[inserted]]``. The M4.W.3 markers of
run 30 are gone, and the M4.S.2 markers come from the new RAM rail vias, whose landings stand
12 nm apart where the RAMs' layout is empty (``runs/16-slice-outline-and-ram-vias.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 28, 30, 31 (bf1d957)
     - Runs 37, 38, 39 (f5c1468)
     - Target
   * - Slice die, routed utilization
     - 10,822 um2, 57.07%
     - 11,413 um2, 53.71%
     - 11,100 to 11,700 um2, 54%
   * - Slice setup, hold (sign-off)
     - +0.65 ps, +0.98 ps
     - +11.9 ps, +2.2 ps
     - 0 ps
   * - Top die
     - 104,298 um2
     - 107,401 um2
     - at most 110,000 um2
   * - Top setup, func SS (sign-off)
     - -17.9 ps
     - -50.2 ps
     - 0 ps
   * - Top setup, capture SS (sign-off)
     - -133.2 ps, output -254.9 ps
     - -57.2 ps (the same gate clone)
     - 0 ps
   * - Top hold, worst mode and corner (sign-off)
     - -100.0 ps (shift SS)
     - -73.1 ps (FF)
     - 0 ps
   * - Top static IR at 1.0x (sign-off)
     - 5.53% VDD, 4.86% VSS from the M9 pins
     - 1.39% from the bumps
     - 1.8%
   * - Both levels' IR at 1.25x (own script)
     - 5.55% VDD, 7.07% VSS (functional peak)
     - 1.30% VDD, 1.93% VSS (functional peak), 1.14%, 1.58% (shift)
     - 3%
   * - Core insertion, skew at SS (own script)
     - 666.1 ps, 125.3 ps
     - 718.4 ps, 186.7 ps
     - 600 ps, 100 ps
   * - Trunks apart at SS (own script)
     - 56.0 ps
     - 34.5 ps
     - 40 ps
   * - Shift phase separation at SS (own script)
     - 801.8 ps
     - 731.5 ps
     - 800 ps
   * - Slew over the limit (sign-off)
     - 474 pins, worst 0.969 ns
     - 224 pins, worst 0.460 ns
     - none
   * - Flat timing, setup and hold (own script)
     - -252.3 ps (capture), -95.5 ps
     - -33.1 ps (capture), -99.6 ps
     - 0 ps
   * - Hold buffers of the cell area (own script)
     - slice 7.72%, top 9.04%
     - slice 6.93%, top 8.95%
     - 10%

The clock report's regression has one cause. The tree step now estimates every clock wire
at the capacitance measured on the routed trunks, which are sparse, and that also sets the
delay chains in front of the top's taps. Those chains sit among the cells and read slower
once routed, so the top's flops land 42 ps after the slices on average and up to 170 ps later
(a lockup at 718.4 ps), which also closes the shift phases to 731.5 ps. The trunks themselves
now match within 34.5 ps. The next run keeps the measured figures for the trunks and spines
only.

The clock report of f5c1468 stopped on a flag that OpenSTA's get_pins does not take
(``-leaf``) while it looked for the controller's flops. It ran again with the script of the
commit that records this pass, which takes them as the flops that the core clock's port
buffer drives, and its figures are those above.

The shift simulation passed through every chain in all four divider states on the final
netlists (SCAN PASS), and the chain map ``doc/scan_map.tsv`` was written again from them.
The clock edge test passed. The area report passed.

``make handoff`` ran on these results and wrote every view of the hand-off table with its
manifest. Each view read back, apart from the power pictures and copies, which the manifest
lists as not read back, and the six timing models. Those carry only the late clock-to-output
delay, so in early analysis the top's model is up to 171.6 ps optimistic at SS
(``grad_tready``) and the slice's up to 24.0 ps (``scan_out[3]``), which the read-back fails.
Since the copy of the working tree had no git history, the manifest gives the commit as
unknown.

