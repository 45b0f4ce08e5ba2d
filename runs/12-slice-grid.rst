Slice power grid over the RAMs
==============================

The slice's second sign-off run read 1.48% of static drop on VDD and 1.10% on VSS at 1.0x
power, against the slice's 0.6% (runs/signoff-02-slice.rst). We counted straps and vias on
the floorplan before changing anything, and both worst points came from the core M5 pitch
of 5.4 um, which does not line up with the RAM columns.

* In the channels of the first two column groups only one M5 pair reached the rails, near the
  west end, and the next pair fell in the RAM halo over no rail. The RAM clock buffers at the
  east end drew their current along up to 5.0 um of 18 nm M1 and M2 rail, about 28 ohm/um,
  which gave the 9.3 mV on VDD.
* Each RAM was crossed by one or two core pairs, with 7 to 14 M5-M6 vias a net. Sign-off
  counts each RAM at 7.55 mW (the 2.0 mW of ``macro_mw`` on top of the Liberty's own
  internal power), about 12 mA, which gave 4.6 to 7.2 mV on VSS.

``flow/scripts/slice_pdn.tcl`` now derives the strap pitch and offset from where the RAMs
sit, and leaves M6 and the supply pins as they were, since the top joins them there.

========================================= ========================= ===========================
item                                      before                    after
========================================= ========================= ===========================
core M5 straps                            0.12 um, pitch 5.4 um     0.216 um, pitch 4.368 um
pairs reaching each channel's rails       1                         2, about 0.8 um from the ends
longest rail run to a strap in a channel  5.0 um                    2.1 um
M5 straps per RAM and net                 1 or 2                    5 (RAM grid, pitch 1.6 um)
M5-M6 vias per RAM and net                7 to 14, 2 cuts each      35, 4 cuts each
M6 straps and pins                        0.288 um, pitch 5.4 um    unchanged
========================================= ========================= ===========================

OpenROAD's ``analyze_power_grid``, fed like sign-off from the M6 pins and with the
per-instance power of the second sign-off run, read 1.48% and 1.10% on the old routed grid
(the sign-off figures exactly) and 0.22% and 0.23% with the new grid. A trial build of the
slice with the new grid (4 threads, 64 min to GDS) then read, in
``signoff run --only ir,power,routing,drc,macros,placement,slack``::

    drop/VDD 0.23% (1.45 mV), drop/VSS 0.23% (1.46 mV) at 75.0 mW, worst at
    u_bank1_u_ram3_u_ram_clock (96.876, 33.75)

with no global-route overflow, no routing violation, setup +0.7 ps and hold +1.0 ps. At
1.25 times the power that is 0.29%, inside the slice's 0.75% share. The M3 routing resource
fell by 6% at global route. The trial build ran on the working tree while the clock scripts
were still being edited, so its database is not what the committed files rebuild; the
figures of record come from ``make signoff`` (runs/13-make-signoff.rst).

Open: the RAM power that sign-off counts is 3.8 times the specification's 2.0 mW, so the
drop is pessimistic. The slice's utilization stays over its 54% target, and its setup and
hold margins are under 2 ps.
