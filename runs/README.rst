.. ============================================================================
.. README.rst    Table of runs
.. ============================================================================

====
Runs
====

Each run that decided something has a record beside this table. A run is
named by its number and by the commit that it built. Timing is at the slow
corner (1.08 V, 125 C) with 5% derates and the specification's uncertainty.
Before the clock tree, clocks are ideal, so setup and hold are estimates.
From r04 on, setup is the worst mode at the slow corner and hold the worst
mode at the fast corner, from the sign-off command on extracted parasitics.
In r09 the DRC column counts the router's own markers. Rows r11 to r13 give
the layout with every hot-spot fix of its record on; "+ pad" marks the
clock-buffer padding of r13, which was later left out. Row r10 gives the
layout that r14 signed off, on which its after figures were measured. Row
r16 gathers the trials of the ECO on the working tree before its commits,
and r17 gives the ECO layout of release 1.1. Row r19 gives the worst
setup and hold among the routed trials of release 1.2's clock tree, whose
sign-off ran only the slack, power, clocks and frozen checks. From r24 on,
WNS and TNS are the 140 MHz grade's setup at 7.14 ns; r24 timed release
1.2's layout there, r25 gives design E of the trials, and r26 the same
layout built again from a clean checkout (120 MHz setup: +1.323 ns).
Rows marked "6 lanes" give the six-lane derivative, timed at 8.33 ns, its
only grade. Row r29 gives its committed design from the flow's own
extraction, as the stage report reads it. Row r34 gives the eight-lane
layout with spares, which was not timed, and r35 the synthesis of the
derivative's patched RTL. Row r36 has no 140 MHz figure, since that run
stopped before its verdict; the eight-lane layout with spares gave
+1.323 ns at 120 MHz. Row r39 ran no layout or timing; it gives run r37's
figures, on whose files it judged the current density. From r42 on, the
standard cells and utilization leave out the decap cells, which are of the
fill class, as the sign-off and the floorplan check do.

The table lists the runs so far.

===== ================ ==================== ======== ======== ========= ======== ===== ====== =========
Run   Commit           Stage reached        WNS (ns) TNS (ns) Hold (ns) Overflow DRC   Util % Std cells
===== ================ ==================== ======== ======== ========= ======== ===== ====== =========
r01   e0c09b9 + edits  synthesis            n/a      n/a      n/a       n/a      n/a   n/a    47,706
r02   e0c09b9 + edits  detailed placement   +0.718   0.00     -0.506    n/a      n/a   52.1   n/a
r03   9834022          detailed placement   +0.744   0.00     -0.504    n/a      n/a   52.3   52,355
r04   8a15e89          GDS, whole sign-off  +0.434   0.00     +0.027    0        0     53.4   55,311
r05   b8c0a76 + grid   GDS, power and ir    +0.615   0.00     +0.067    0        n/a   52.2   55,258
r06   1804052          GDS, whole sign-off  +0.035   0.00     +0.054    0        0     53.4   55,258
r07   b0c7ec3          make signoff, clean  +0.035   0.00     +0.054    0        0     53.4   55,258
r08   036b7dd + bench  bench and mutants    n/a      n/a      n/a       n/a      n/a   n/a    n/a
r09   023b961          detailed routing     n/a      n/a      n/a       0        0     n/a    n/a
r10   3291b63          make signoff, clean  +0.730   0.00     +0.039    0        0     53.9   55,886
r11   023b961 + pad    GDS, power and ir    +0.584   0.00     +0.048    0        n/a   n/a    n/a
r12   023b961 + pad    GDS, power and ir    +0.584   0.00     +0.048    0        n/a   n/a    n/a
r13   023b961 + pad    GDS, power and ir    +0.584   0.00     +0.048    0        n/a   n/a    n/a
r14   3291b63          make signoff, clean  +0.730   0.00     +0.039    0        0     53.9   55,886
r15   86a7126          release, clean       +0.730   0.00     +0.039    0        0     53.9   55,886
r16   b5f615f + edits  ECO trials           n/a      n/a      n/a       0        0     n/a    n/a
r17   c984295          ECO, make signoff    +0.730   0.00     +0.039    0        0     53.9   55,893
r18   84297f7          release 1.1, clean   +0.730   0.00     +0.039    0        0     53.9   55,893
r19   975d9d1 + edits  tree trials, GDS     +0.822   0.00     +0.038    0        n/a   n/a    n/a
r20   b973b8e          make signoff, clean  +0.837   0.00     +0.054    0        0     53.7   56,153
r21   2eb4812          make signoff, clean  +0.839   0.00     +0.079    0        0     54.5   58,507
r22   6a25299          make signoff, clean  +0.884   0.00     +0.041    0        0     53.7   56,051
r23   2d3602e          release 1.2, clean   +0.884   0.00     +0.041    0        0     53.7   56,051
r24   6a25299 layout   timing at 7.14 ns    -0.309   -11.39   +0.041    n/a      n/a   53.7   56,051
r25   5d43beb          140 MHz trials, GDS  +0.133   0.00     +0.066    0        0     53.7   55,938
r26   0d4d693          make signoff, clean  +0.133   0.00     +0.066    0        0     53.7   55,938
r27   804f245          release 1.3, clean   +0.133   0.00     +0.066    0        0     53.7   55,938
r28   3e80a94          6 lanes, synthesis   n/a      n/a      n/a       n/a      n/a   n/a    41,086
r29   6211b14          6 lanes, GDS trials  +0.513   0.00     +0.099    0        0     52.9   47,736
r30   628b84c          6 lanes, sign-off    +0.774   0.00     +0.082    0        0     52.9   47,737
r31   4c68375          make signoff, clean  +0.133   0.00     +0.066    0        0     53.7   55,938
r32   e185302          make signoff, clean  +0.133   0.00     +0.066    0        0     53.7   55,938
r33   e185302          release 1.4, clean   +0.133   0.00     +0.066    0        0     53.7   55,938
r34   1953f30 + edits  spares, both blocks  n/a      n/a      n/a       n/a      n/a   53.99  56,510
r35   d2aa7a4 + edits  6 lanes, ECO sources n/a      n/a      n/a       n/a      n/a   n/a    41,104
r36   1763e16 + edits  sign-off, spares     n/a      n/a      +0.066    0        0     53.99  56,510
r37   fc1d4de          make signoff, clean  +0.133   0.00     +0.066    0        0     53.99  56,510
r38   fc1d4de          release 1.5, clean   +0.133   0.00     +0.066    0        0     53.99  56,510
r39   780e8eb on r37   current density      +0.133   0.00     +0.066    0        0     53.99  56,510
r40   fca923e          make signoff, clean  +0.133   0.00     +0.066    0        0     53.99  56,510
r41   fca923e          release 1.6, clean   +0.133   0.00     +0.066    0        0     53.99  56,510
r42   ff65e92          decap stage          n/a      n/a      n/a       n/a      n/a   53.99  56,510
r43   ff65e92 + edits  sign-off, decap      +0.133   0.00     +0.066    0        0     53.99  56,510
r44   c44c85c          make signoff, clean  +0.133   0.00     +0.066    0        0     53.99  56,510
r45   c44c85c          release 1.7, clean   +0.133   0.00     +0.066    0        0     53.99  56,510
r46   844bbf1          sign-off, BIST fix   +0.117   0.00     +0.082    0        0     54.00  56,698
r47   15642d1 + edits  clock tree trials    +0.070   0.00     +0.062    0        0     53.89  56,477
r48   15642d1          make signoff, clean  +0.070   0.00     +0.062    0        0     53.89  56,477
r49   9119438          make signoff, clean  +0.070   0.00     +0.062    0        0     53.89  56,477
r50   70e6cc3          make signoff, clean  +0.070   0.00     +0.062    0        0     53.89  56,477
===== ================ ==================== ======== ======== ========= ======== ===== ====== =========

In r01 to r03, WNS and TNS are the functional mode's setup. Utilization
counts standard cells and macros over the L-shaped core, without fill. Std cells counts the
synthesized netlist in r01 and the placed design, buffers included, in r03.
Runs r01 and r02 built the RTL of commit e0c09b9 with uncommitted edits that
later commits hold, so they cannot be repeated exactly. Shift mode is left
out of the table: it misses by over 9 ns in r02 and r03 (see r02).

The records are listed below.

- r01_first_synthesis.rst: the first cell count and the choice of ``LANES``.
- r02_first_placement.rst: the outline, placed timing and the shift-mode
  conflict.
- r03_continuous_integration.rst: the first complete CI run, and the
  unmutated RTL that failed the mutant check's own run.
- r04_first_signoff.rst: the first whole sign-off run on the routed GDS.
- r05_power_grid.rst: the rails tied to the grid, and the static drop.
- r06_signoff_pass.rst: the whole sign-off run after the grid fix.
- r07_clean_signoff.rst: ``make signoff`` from a clean checkout.
- r08_bist_faults.rst: memory BIST fault runs, the BIST-enable rule and the
  mutant survivors.
- r09_router_markers.rst: the router's markers at the ingress pins.
- r10_scan_enable.rst: the scan-enable distribution and slack by mode.
- r11_lane_straps.rst: the second straps over the lane array.
- r12_notch_straps.rst: the straps beside the notch corner.
- r13_clock_buffer_spread.rst: clock buffers spread by padding, left out.
- r14_clean_signoff.rst: ``make signoff`` from a clean checkout with the
  record, and the clean runs before it.
- r15_release.rst: the sign-off command's release run and ``make signoff``
  from a clean checkout of the release commit.
- r16_tap_update_edge.rst: the TAP's update edge, the check that fails on
  release 1.0, the scan of the falling-edge flops and the ECO stage.
- r17_eco_signoff.rst: ``make signoff`` of the ECO from a clean checkout
  with the record, against release 1.0.
- r18_release.rst: the release run and ``make signoff`` from a clean checkout
  of release 1.1.
- r19_clock_tree.rst: the designs of release 1.2's clock tree, with their
  figures.
- r20_first_signoff.rst: the first whole sign-off of release 1.2's layout,
  which failed on the pins and the clock-pin slew.
- r21_utilization.rst: the sign-off of design J, over the utilization
  target.
- r22_signoff.rst: ``make signoff`` of release 1.2 from a clean checkout with
  the record.
- r23_release.rst: the release run and ``make signoff`` from a clean checkout
  of release 1.2.
- r24_speed_grade_study.rst: release 1.2's layout timed at 7.14 ns, with
  the endpoints grouped by class of path.
- r25_speed_grade_layout.rst: the layouts of release 1.3 for both grades,
  with their figures.
- r26_signoff.rst: ``make signoff`` of release 1.3 at both grades from a
  clean checkout with the record.
- r27_release.rst: the release runs of both grades and ``make signoff`` from
  a clean checkout of release 1.3.
- r28_derivative_synthesis.rst: the first synthesis of the six-lane
  derivative, by unit against eight lanes.
- r29_derivative_floorplan.rst: the derivative's width from its first
  placement, and the lane band that keeps its lanes on their tables.
- r30_derivative_signoff.rst: the derivative's first whole sign-off, with
  the record, its own checks and views.
- r31_signoff_both_blocks.rst: ``make signoff`` of both blocks and all three
  configurations from a clean checkout.
- r32_signoff.rst: ``make signoff`` of release 1.4, all three
  configurations, from a clean checkout with the record.
- r33_release.rst: the release runs of the three configurations of
  release 1.4.
- r34_spare_cells.rst: the spare groups of both blocks, their first try in
  the halos and the reach that the budget allows.
- r35_metal_revision_sources.rst: the patched sources of the derivative's
  metal revision, the clamp case on both RTLs and the benches' version
  check.
- r36_signoff_spares.rst: the first sign-off of the four configurations on
  the layouts with spares, and their figures against runs r26 and r32.
- r37_signoff.rst: ``make signoff`` of release 1.5, all four
  configurations, from a clean checkout with the record.
- r38_release.rst: the release runs of the four configurations of
  release 1.5.
- r39_current_density.rst: the current-density check on run r37's files,
  its fix, the planted runs, the kit's density rules and the bound range
  checks.
- r40_signoff.rst: ``make signoff`` of release 1.6, all four
  configurations with the current-density check, from a clean checkout
  with the record.
- r41_release.rst: the release runs of the four configurations of
  release 1.6.
- r42_decap_stage.rst: the decap stage, the capacitance measurement and
  the planted runs of the site screen, the decap count, the timing figures
  and the window currents, in a working build.
- r43_signoff_working.rst: the sign-off of the four configurations on the
  layouts with decap cells of run r42, the own checks, the static
  analysis's decap pin current and a release run with its pending row.
- r44_signoff.rst: ``make signoff`` of release 1.7, all four
  configurations with the decap cells, from a clean checkout with the
  record, and the planted runs and density rules in its clone.
- r45_release.rst: the release runs of the four configurations of
  release 1.7.
- r46_signoff_repair.rst: the bench's new runs on release 1.7's RTL and
  the repair, and the first sign-off of the repaired layouts, with the
  planted fault, the metal revision's fanout and the clock tree that it
  found.
- r47_clock_tree_trials.rst: the trials of the clock tree script on the
  repaired layouts, and the one committed.
- r48_signoff.rst: ``make signoff`` of the repaired layouts from a clean
  checkout with no flags, its memory and time, and the static analysis
  without decap cells.
- r49_signoff.rst: ``make signoff`` with the clock leaf stage on the
  eight-lane block, from a clean checkout with no flags: every
  configuration signed off, the memory guard failed.
- r50_signoff.rst: ``make signoff`` of release 1.7.1 from a clean checkout
  with no flags, after the memory table was renewed.
