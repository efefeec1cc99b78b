.. ============================================================================
.. r01_first_synthesis.rst    First synthesis and the lane count
.. ============================================================================

====================================
r01: first synthesis and lane count
====================================

The first complete RTL was synthesized flat and by unit at the slow corner,
with registers kept as written (``make synth`` and ``make synth-units``). The
flat netlist held 47,706 cells, 6,108 of them registers, and 686,617 um2 of
cells beside 685,557 um2 of macros. The count by unit is listed below.

======================== ====== =============================================
Unit                     Cells  Note
======================== ====== =============================================
Eight MAC lanes          26,426 3,286 to 3,334 each, against 2,800 planned
Ingress                  5,541  energy square split in three 8 x 8 products
Configuration            4,435  216 flops of registered port outputs
Update                   4,307  step multiplier 24 x 17
Projection               3,537  coefficient file of 16 pairs
Buffer manager           1,440  four macros not counted
Egress                   958
TAP                      297
Memory BIST              225
Iteration control        215
======================== ====== =============================================

Each lane's two 16 x 16 multipliers take about 1,840 cells, since the kit
has no full-adder cell. Eight lanes therefore stay above the planned 33,000
cells for the whole engine. Ten lanes would add about 6,600 cells and move
the engine further from 33,000, and fewer than eight would give up the third
iteration. ``LANES`` stays at 8, and, as the plan's sizing rule says, the
planned size is corrected to the measured count. The locked cell ceiling of
44,000 allows 66,000 synthesized cells, buffers and ties aside, so the
netlist is within it.

The outline follows from the measured area (r02).
