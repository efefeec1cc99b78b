.. ============================================================================
.. r39_current_density.rst    Current density and hand-off checks on release 1.5
.. ============================================================================

==================================================
r39: current density and hand-off checks on r37
==================================================

The current-density check (``scripts/current_density.py``, Listowel-TRE
Specification, section 15) ran for the first time on the sign-off files of
run r37, which are those of release 1.5: the four configurations' runs,
their final DEFs, the via definitions and the macro LEFs. It ran from r37's
clone, so that the runs' input paths resolve, with the script of each
commit named below. The kit's density rules, the bound range checks and
the pictures of this release were made in the same session.

1. First version
================

The check of commit 17afa84 passed all four configurations. Every row of
the eight current files was given to a drawn shape or counted as a cell
stub, the row counts equalled the analysis logs' resistor counts, and the
feed sums came within 0.004% of the power over the supply:

::

   FILE VDD rows 327680 resistors 327680 feeds 59.898 mA against 59.900 mA PASS
   NOT JUDGED VDD Metal1 cell stubs 31591 worst 0.150 mA
   UNMATCHED VDD 0
   PASS current density listowel_tre_140: worst wire 50.9% (Metal1), worst via 25.5% (TopVia1), at 1.25 times the virus power

Two tries before that commit matched too few rows. The first read the
macros' supply pin names from the block pin VDD instead of the special
net, and so drew no macro pin: 2,760 Metal4 rows had no shape. The second
took a component line with ``+ SOURCE DIST`` for a line without a
placement, and so drew none of the filler cells: 3,673 Metal1 stubs in
them had no cell around them. Both were fixed before the commit, and each
showed the check failing on rows without a shape.

A review of the check as built (design review R31) then found that a row
which crosses its shape, or runs a few nanometres off its axis, was judged
against the shape's length. The VDD Metal5 row across the ring inside the
bottom-left feed's array read 0.19% for 40.7%. It also found that a run's
frozen reference DEF passed the layout test (R32). Commit 780e8eb clips
every row to the shapes it passes through and judges it at their drawn
width, and requires the judged DEF to match the layout that the run
exported. The figures before and after the fix at 140 MHz are below.

=========================  ==================  ==================
Element                    17afa84             780e8eb
=========================  ==================  ==================
VDD Metal5, 140 MHz        39.9%, ring row     40.7%, ring row
                           along the ring      across the ring
Six-lane worst wire        31.8%, Metal5       36.5%, Metal5
Metal revision worst wire  31.8%, Metal5       36.6%, Metal5
Worst wire, 140 MHz        50.9%, Metal1       50.9%, Metal1
=========================  ==================  ==================

With release 1.3's base DEF given for ``listowel_tre`` and the six-lane DEF
with spares for the metal revision, the fixed check failed:

::

   FAIL build/releases/1.3/build/flow/results/ihp-sg13g2/listowel_tre/base/6_final.def: its COMPONENTS differ from those of the layout that the run analysed (build/signoff/listowel_tre/layout/final.def)
   FAIL build/flow_6lane/results/ihp-sg13g2/listowel_tre_6lane/spares/6_final.def: its NETS differ from those of the layout that the run analysed (build/signoff/listowel_tre_6lane_eco/layout/final.def)

2. Figures
==========

The check of commit 780e8eb gave the figures below at 1.25 times the
virus power.

=============================  ===========  ===========  ===========  ===========
Figure                         120 MHz      140 MHz      6 lanes      metal rev.
=============================  ===========  ===========  ===========  ===========
Metal1 followpin, VDD          43.6%        50.9%        29.3%        29.4%
Metal4 macro pin, VDD          18.3%        21.3%        18.4%        18.4%
Metal5, VDD                    34.9%        40.7%        36.5%        36.6%
Metal5, VSS                    40.8%        47.6%        28.1%        28.2%
TopMetal1, VDD                 10.4%        12.2%        11.3%        11.3%
Via1 to Via4, VDD              8.0%         9.3%         6.1%         6.1%
TopVia1, VDD                   21.9%        25.5%        24.1%        24.2%
Cell stubs, VDD (not judged)   31,591       31,591       27,701       27,701
Worst feed, VDD                21.22 mA     24.75 mA     20.56 mA     20.61 mA
=============================  ===========  ===========  ===========  ===========

Each check took 14 to 20 s. ``make feed-table`` wrote the feed table of
the integration notes' section 4.5 from these reports.

3. Planted runs
===============

``scripts/current_density_planted.py`` of commit 8d06522, as ``make
check-current-density-planted`` runs it, on the run of ``listowel_tre_140``:

::

   good: exit 0: PASS current density listowel_tre_140: worst wire 50.9% (Metal1), worst via 25.5% (TopVia1), at 1.25 times the virus power
   narrow: exit 1: FAIL VDD TopMetal1: stripe 0.500 um wide carries 8.810 mA against 7.500 mA (117.5%) from (1074.540, 26.800) to (1074.540, 36.800)
   reference: ... exit 1: FAIL ...: its COMPONENTS differ from those of the layout that the run analysed (build/signoff/listowel_tre_140/layout/final.def)
   crossing: exit 1: FAIL VDD Metal5: ring 10.000 um wide carries 24.000 mA against 20.000 mA (120.0%) from (337.860, 16.800) to (337.860, 19.320)
   cut: exit 1: FAIL /var/cache/cd_planted/cut_run/ir/VDD.current.csv: 294911 rows against 327680 resistors in the analysis log
   PASS planted runs: the good input passes and the four planted inputs fail with their expected lines

The cut file also failed the feed sum, since it lost the feed rows. The
four runs took 61 s.

4. Bound range checks
=====================

``make bounds`` ran every bench run of both blocks with the range
assertions of ``tb/listowel_tre_bounds.sv`` bound into the RTL, and the
two fault runs. All 12 runs of each block passed, and each fault run
failed on its own assertion:

::

   BOUND CHECKS PASS 12 runs of design.json
   BOUND CHECKS PASS 12 runs of design_6lane.json
   ERROR: tb/listowel_tre_bounds.sv:36: listowel_tre_bounds_fault_tb.u_egress.u_bounds.fifo_read_in_range: FIFO read pointer 5 is past the last entry 4
   ERROR: tb/listowel_tre_bounds.sv:70: listowel_tre_bounds_fault_tb.u_update.u_bounds.lane_result_in_range: lane index 6 is past the last lane 5
   BOUND CHECKS PASS both checks fail on a bad index and pass without one

With the binding file in the bench's file list, the sign-off's design
check failed on ``bench/inside`` (2 places where the bench reaches inside
the design), so the file stays out of the design descriptions.

5. Density rules
================

``scripts/density_rules.py``, as ``make density`` runs it, ran the kit's
density set alone (``run_drc.py --density_only``) on the GDS of the three
layouts of run r37, one thread each, side by side. It took 941 s on the
eight-lane block and 692 s and 689 s on the derivative and its metal
revision. The global densities, over each bounding box:

============ ============ ============ ============ ============
Layer        Eight lanes  Six lanes    Metal rev.   Kit's range
============ ============ ============ ============ ============
Activ        22.62%       22.28%       22.28%       35% to 55%
GatPoly      14.92%       15.03%       15.03%       at least 15%
Metal1       19.02%       18.49%       18.49%       35% to 60%
Metal2       10.59%       9.85%        9.85%        35% to 60%
Metal3       12.05%       11.45%       11.45%       35% to 60%
Metal4       12.69%       11.45%       11.45%       35% to 60%
Metal5       13.18%       12.76%       12.76%       35% to 60%
TopMetal1    21.88%       21.33%       21.33%       25% to 70%
TopMetal2    0.00%        0.00%        0.00%        25% to 70%
============ ============ ============ ============ ============

Against run r07's views, the eight-lane GatPoly density fell from 15.0% to
14.92% and now breaks GFil.g, and TopMetal1 rose from 20.8% to 21.88%. On a
GDS cut at 20 MB the script stopped with ``DENSITY FAIL the kit's runner
stopped without a verdict: RuntimeError: Unexpected end-of-file``.

6. Not checked
==============

This run did not judge the current density of signal nets, for which the
kit gives no RMS or peak limits, glitch power or dynamic drop. The limits
are those at 105 C, below the block's 125 C corner.
