.. ============================================================================
.. r05_power_grid.rst    Static drop of the power grid under the virus
.. ============================================================================

===================================================
r05: rails under the Metal5 straps tied to the grid
===================================================

The static drop of the first routed layouts was concentrated in whole rows
across the width of the block. Every one of those rows lies on a rail that a
core Metal5 strap covers. In the grid of commit b8c0a76 each Metal5 strap sat
on a rail of its own net, and pdngen then made no stacked via from that rail
to the TopMetal1 straps or to the ring. The only tie left was the Metal1 to
Metal5 connection, which is limited to four columns, so it became a single
array of four cuts in the middle of the rail. In all, 87 rail segments (43 on
VDD, 44 on VSS), up to 2,112 um long, hung on that one via, and their Metal1
(0.31 ohm/um) carried the current of two half-rows over up to 1 mm. The worst
cells sat at the rail ends beside the left ring.

The Metal5 straps now run half a row off the rails, between a VDD and a VSS
rail, and touch neither. Every rail then gets its four-column stack at each
TopMetal1 strap it crosses, like the other rails, and the Metal1 to Metal5
connection is removed. The straps narrow from 3.0 to 2.4 um, which leaves
0.38 um between a strap and the 0.62 um Metal5 pads of the stacks on either
side, against the kit's 0.24 um. The pitch of 26 rows, the second set over
the lane array, the TopMetal1 straps, the ring, the SRAM grid and the five
feeds of each rail are unchanged.

Both layouts were built to GDS in one folder from the same netlist and flow
settings (``make finish BUILD=build/grid``). The drop was measured by the
sign-off command on the power virus, each rail fed only at its five TopMetal1
feeds, with the command below, and with the same command on the layout before
the fix:

::

   signoff run signoff/listowel_tre.toml --only power,ir \
       -D results=build/grid/flow/results/ihp-sg13g2/listowel_tre/base \
       -D synth=build/grid/synth --out build/signoff/grid_5 -j 4

Its lines before the fix:

::

   FAIL  ir           0 of 2 items passed, 450 s
         fail drop/VDD: 2.9627 % (at most 1.6), 35.6 mV at load_slew9859 (54.791, 820.537)
         fail drop/VSS: 3.1784 % (at most 1.6), 38.1 mV at _050674_ (52.355, 378.155)

and after it:

::

   PASS  ir           2 of 2 items passed, 347 s
   drop/VDD  0.73258 % (at most 1.6), 8.79 mV at _054355_ (1168.21, 1402.71)
   drop/VSS  0.69133 % (at most 1.6), 8.3 mV at u_buffer_manager.job_clip_count[0]$_DFF_PP0_ (1229.22, 1444.26)

The worst point moved from the lane band beside the left ring to the upper
leg beside the notch, the farthest place from all five feeds, and the drop
now rises smoothly towards it. The figures of both runs are listed below.
Timing is from ``make stage-report`` on the routed layout, at the slow and
fast corners.

=================================== ================ ================
Figure                              Before           After
=================================== ================ ================
Virus power                         76.5 mW          76.6 mW
Worst drop, VDD                     2.96% (35.6 mV)  0.73% (8.8 mV)
Worst drop, VSS                     3.18% (38.1 mV)  0.69% (8.3 mV)
Worst drop at 1.25 times the power  3.97%            0.92%
Rail segments with no stack         87               0
Setup WNS, slow                     +0.571 ns        +0.615 ns
Hold WNS, slow                      +0.192 ns        +0.178 ns
Hold WNS, fast                      +0.047 ns        +0.067 ns
Clock skew, slow                    0.19 ns          0.15 ns
Standard cells                      56,489           55,258
Utilization at placement            52.2%            52.2%
Global routing overflow             0                0
Router markers                      38               38
Signal wire length                  2,800,300 um     2,790,300 um
=================================== ================ ================

The drop at 1.25 times the power is scaled from the virus run, since static
drop is linear in current. Placement is the same in both runs (808,281 um2 of
cells, setup +0.781 and +0.782 ns). The fix adds about 1,200 stacks, each
four Metal2 tracks wide, on the 87 rails, and gives back about one Metal5
track under each core strap. Global routing had no overflow in either run.
The 38 router markers are the same ingress pins on the notch edge in both
runs, and the sign-off's routing check passed both layouts.

Some things were not checked. DRC and LVS were not run on these layouts, so
the spacing of the straps to the stacks rests on the router's checker alone,
and the Metal5 density rule was not checked. Current density is not judged.
The power comes from the sign-off's typical corner without glitches. The
router's own grid analysis does not agree with OpenROAD, the engine of the
sign-off. After the fix it gave 0.85% to 1.26% per rail on the same layout
and powers, depending on whether it read the database or the DEF. On an
earlier build of the old grid it gave 30.6% on VDD, on the same rails, which
scaled to 0.145 W is close to the 57% that a first rough analysis of a routed
trial had shown. Only OpenROAD's figures are quoted above.
