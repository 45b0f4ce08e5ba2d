Top power grid from a current budget
====================================

The top's sign-off in run 30 (commit bf1d957) read, at 1.0 times the functional peak power::

    Net              : VDD
    Total power      : 3.38e-01 W
    Worstcase IR drop: 3.48e-02 V
    Percentage drop  : 5.52 %

    Net              : VSS
    Worstcase IR drop: 3.06e-02 V
    Percentage drop  : 4.86 %

against the top's 1.8%, worst at ``u_slice1`` on VDD and ``u_slice2`` on VSS. Sign-off had no
``power.sources`` for the top, so it fed each net over its M9 pins, which are whole straps.

Set-up
------

We repeated sign-off's analysis with OpenROAD's ``analyze_power_grid`` outside the flow, with its
layer and via resistances (0.401 ohm a square on M7, M8 and M9, 8.2 ohm a V6 and V7 cut, 6.3 ohm
a V8 cut), its instance power (each slice at the 75.0 mW of its own sign-off) and its sources.
On run 30's routed database this gave 5.526% and 4.864%, sign-off's figures to the last digit.
New grids were then built on run 30's placed database (``3_place.odb``) after removing its
supply wires and pins: ``flow/scripts/top_pdn.tcl``, ``pdngen`` and ``flow/scripts/top_bumps.tcl``
of the working tree on top of commit 592388b.
The placed database has no clock tree or hold buffers yet, so 329.2 mW of the 338.1 mW finds an
instance there.

Cause
-----

The solver ties a hardened block's current to the midpoint of each of its supply pin shapes.
Each slice's 119 mA per rail therefore entered the top at the middles of its 18 M6 pins, and in
``u_slice1`` the current file shows 5.0 mA running 2.3 um along the 0.288 um pin to the nearest
VDD strap and 2.1 mA running 8.5 um the other way::

    M6,266.5320,80.8410,M6,268.8320,80.8410,4.976e-03
    M6,258.0320,80.8410,M6,266.5320,80.8410,2.123e-03

Holding every strap of one layer at the supply split the drop by layer:

=============================== ========= =========
run 30 grid, fed at             VDD       VSS
=============================== ========= =========
M9 pins (as sign-off)           5.53%     4.86%
every M8 strap                  4.16%     3.39%
every M7 strap                  3.35%     2.52%
the bumps (top_bumps.tcl)       11.51%    13.91%
=============================== ========= =========

So about 3.4% came from the pin midpoints to M7 alone, through 6-cut V6 arrays on straps 10.8 um
apart. Fed from the bumps, as the requirements ask, the 1.6 um M9 straps at 25 um a pair read
over 11%. The top's own cells in the southwest corner read 1.86% and 2.48% because their rails
ran up to 6.4 um to the nearest M7 strap.

Fix
---

``flow/scripts/top_pdn.tcl`` now finds the slice's pin midpoint and the bump pitch by query and
builds:

* M8 and M9 meshes of 2.0 um straps, eight pairs a bump pitch (6.25 um), each bump between a
  VSS and a VDD strap with three straps of its net under its pad;
* a VDD and a VSS M7 strap 48 nm either side of each slice's pin midpoint, and a pair every
  2.56 um across the slice;
* M6 to M7 via arrays with cuts 78 nm apart (21 cuts a crossing, 6 before), on the slices and
  the run RAMs;
* core M7 pairs every 5.4 um (10.8 um before), and the run RAMs' own M7 at the same pitch. With
  the core pairs left at 10.8 um, the first row of the north strip above slice 2 read 1.31%
  on VDD fed at the M9 pins, against 0.55% at 5.4 um.

A test array of 21-cut V6 vias on 0.544 um M7 straps gave only ``V6.M7.AUX.2`` in the flow's
KLayout deck, a rule that stock blocks break and sign-off counts as stock.

Result
------

All figures at the slices' own sign-off power unless named, worst instance of the top:

============================================ ============ ============ ============
case                                         VDD          VSS          limit
============================================ ============ ============ ============
run 30 grid, routed, M9 pins (sign-off)      5.53%        4.86%        1.8%
new grid, placed, M9 pins                    0.79%        0.73%        1.8%
new grid, placed, bumps                      2.70%        2.59%        1.8%
new grid, placed, bumps, 8 points a strap    2.68%        2.55%        1.8%
new grid, pairs every 1.28 um over slices    2.38%        2.32%        1.8%
new grid, bumps, four pin shapes a strap     0.96%        1.13%        1.8%
new grid, bumps, own functional peak, 1.25x  1.38%        1.33%        2.25%
new grid, bumps, shift quarter 0, 1.25x      1.03%        1.05%        2.25%
============================================ ============ ============ ============

The functional peak of the project's own IR script counts the accumulator RAMs at the
requirements' 2.0 mW (30.6 mW a slice) and the shift quarter at four times the shifting flops'
average power, both from commit bf1d957's routed design, here at 1.25 times. Fed at the M9
pins, as sign-off was configured in run 30, the new grid has more than half of the top's share
to spare. Fed from the bumps with sign-off's slice power, it still misses 1.8%. Holding each
layer at the supply in turn gave 0.34% from the pin midpoints to M7, 0.28% (VSS 0.22%) in M7,
0.17% (VSS 0.16%) in M8 and about 1.9% in the mesh between the bumps and M8. Denser feed points
under each pad changed that by 0.03%, and M7 pairs every 1.28 um over the slices by 0.3%, at
the cost of most of M7 over them.

The mesh term comes from the solver's lumping. With the slice's abstract read again with each
M6 supply pin as four abutting shapes, one over each column group, and nothing else changed,
the same grid read 0.96% on VDD and 1.13% on VSS from the bumps; the same database read back with the original
abstract gave 2.701% again. The metal is the same, and the current then enters near the loads
that draw it.

The maps ``runs/14-top-grid-func.png`` (functional peak at the slices' sign-off power, bumps,
1.0x, VDD) and ``runs/14-top-grid-shift.png`` (shift quarter 0 at 1.25x, bumps, VSS) show the
drop at each instance of these trial runs, drawn by ``flow/scripts/ir_picture.py``. Bands are
0.25% wide up to 1.5%, then 1.8% and 2.25%, green to red, with dark red above 2.25%. A slice is
one square at its middle.

Not run
-------

The grid has not been through a flow run: routing on M7 over the slices, DRC of the whole
layout, and sign-off's grid and IR checks on a routed database are still to come. The solver
found every shape of both nets connected, and ``check_power_grid`` passed on both on the placed
trial database. The slice's height will grow by 5.4 um, which the script finds by query but was
not tried. Sign-off counts each accumulator RAM at 7.55 mW, 3.8 times the requirements'
estimate, so its figures are pessimistic for the specification's workload.
