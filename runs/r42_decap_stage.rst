.. ============================================================================
.. r42_decap_stage.rst    Decap stage, capacitance and planted runs
.. ============================================================================

================================================
r42: decap stage, capacitance and planted runs
================================================

The decap stage of Listowel-TRE Specification, section 16, ran for the
first time in a working build of commits ff65e92 to 72bd469. The checkout
was new, so ``make decap`` rebuilt both blocks from synthesis through the
spare stage first, in 2 min 45 s for the eight-lane block. Both layouts
with spares came out equal to release 1.5's, byte for byte (DEF md5
b20c8097... and 91c27be3...).

1. Site screen and stage
========================

The screen found no placement that breaks the Metal1 spacing to a routed
shape or to a cell beside it, in either block. The only routed Metal1
shapes are the Via1 landing pads on the cells' own pins (196,994 in the
eight-lane block), since the router starts at Metal2, and the closest of
them keeps 40 nm more than its rule asks. The stage's reports give:

::

   DECAP cells 69379 decap_8 57200 decap_4 12179 sites 449116 free 480532 capacitance_nf 2.2474
   DECAP cells 66195 decap_8 55545 decap_4 10650 sites 431415 free 458190 capacitance_nf 2.1613
   decap.tcl: 69379 decap cells placed, every supply pin connected, no wire moved
   decap.tcl: 66195 decap cells placed, every supply pin connected, no wire moved

=========================================  ===========  ===========
Sites                                      Eight lanes  Six lanes
=========================================  ===========  ===========
Free                                       480,532      458,190
With decap cells                           93.46%       94.16%
Left in gaps of one to three sites         2.82%        2.44%
Left as the remainder of a gap             3.72%        3.40%
Refused for a routed shape or a cell       0            0
=========================================  ===========  ===========

The first try of the screen keyed the rows by their y coordinate alone, so it
lost the rows that the macros split, 13,729 sites, which its own sum of
taken and left sites caught. It then refused 253,961 sites for the Metal1
of the cells beside them, because it read their rails as plates. Cell
shapes inside the followpin band are now left out, as the decap's own are.

The metal revision was made again on the derivative's layout with decap
cells. Its ECO used the same seven spares, rerouted the same 22 nets and
moved one other, as in release 1.5. Its layer comparison lists Metal2 to
Metal5 and Via1 to Via4 only, and it holds the derivative's 66,195 decap
cells:

::

   PASS compare_masks: 8 metal and via layers changed, no base layer, 35 layers compared (174 s)
   PASS decap count listowel_tre_6lane_eco: 66195 decap cells, 2.1613 nF, as the decap stage placed them

2. Capacitance
==============

``make decap-capacitance`` wrote ``flow/decap_cells.csv`` from twelve fits
in under a second. For ``sg13g2_decap_8`` at the typical corner the
quasi-static mode gives 35.475 fF and the RF mode 60.676 fF, against
48.0 fF of oxide on the drawn gate and 2.5 fF of overlap, and the RF mode's
series resistance is 209.3 ohm. The quasi-static fit fails as it must:

::

   FAIL sg13g2_decap_8 qs typical: series resistance not resolved, leakage is 96% of the real part at 38.0 MHz (bound 50%)
   PASS decap planted: the quasi-static fit fails on its series resistance and the RF fit passes

The script also failed on each bad input tried: ngspice missing, failing
or printing nothing, a cut or garbled output file, an unknown subcircuit,
a netlist with an extra RC branch, one with a 10 Mohm resistor, and a
changed NMOS width.

3. Planted runs
===============

Each planted run failed with its expected line while the good input passed
beside it:

::

   PASS decap_screen_planted: 2 sites of decap_0 refused for the planted wire
   FAIL decap count planted: 69379 decap cells lost without a listed removal, first decap_0, decap_1, decap_10
   PASS check-decap-planted: the final layout passes, and the spare stage run again loses its decap cells
   FAIL timing figures listowel_tre_6lane: setup_slack_func_slow_1p08V_125C_ns moved by +3.0 ps
   planted (six lanes): exit 1: FAIL window at line 76 starts at 159173.080 ns, +2132.480 ns from the end of the one before (a gap)

The planted wire runs 1.8 um long, 0.20 um from the wide VDD plate of the
first decap cell of the eight-lane block, where the technology LEF asks
0.22 um. The screen put an ``sg13g2_decap_4`` there instead and left two
sites to fill. The spare stage, run again on a copy whose spare cells were
renamed, removed all 69,379 decap cells with the fill (design review G4).
On the metal revision the window with one inside window removed also moved
the mean by 1.10%. On the other configurations that removal moves the mean
by less than 1%, so the check fails on the gap itself.

Not checked in this run: the kit's DRC and LVS of the new layouts, which
run r43 ran in the sign-off.

Not checked by this run either: the dynamic drop, the supply current of
scan shift and memory BIST, the kit's density rules in the sign-off,
glitch power and the current density of signal nets.
