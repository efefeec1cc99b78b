============================
Listowel-TRE Design Review
============================

1. Findings
===========

The plan of Listowel-TRE was reviewed before design work by working concrete
cases through it, and the detailed interface and numerics were reviewed the
same way before the RTL. Every fault below was shown by a failing case. The
table gives that case, its severity, the fix taken or the reason for none, and
the test or run that covers it. Testbench runs are named by their ``+test``
argument. A cover marked planned has not run yet. The clock plan of
release 1.2 (Listowel-TRE Specification, section 6.1) was reviewed in the
same way by one reviewer who had no part in it, and R19 to R22 are its
findings. The plan of the 140 MHz speed grade (section 9.1) was reviewed
likewise against its first layout (run r25, design A), and R23 to R26 are
that reviewer's findings. The plan of the six-lane derivative is reviewed
in section 2, whose findings are numbered D1 to D4. One more reviewer who
had no part in the derivative's section of the specification (section 13)
then worked cases through it, its locked limits and the RTL at six lanes,
and R27 and R28, at the end of the table below, are that reviewer's
findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - One sample 1,000 over the threshold, 16 tones, step 1.0. With
       coefficients scaled by 2/1024 the correction at the sample is 31, so
       three iterations remove 9% of the excess and the step never adapts.
     - serious
     - Coefficients are scaled by 1/T through a per-port reciprocal, so a step
       of 1.0 cancels an isolated peak.
     - Model self-test (run, residue 15 LSB). ``+test=peaks`` and the peak
       check of ``+test=workload`` (run r03, pass).
   * - R2
     - 8 lanes and 16 tones with a read and a write per sample need 16
       accesses in 16 cycles on one port. Samples 2w and 2w + 1 share a word,
       so the write of 2w + 1 restores the old 2w.
     - serious
     - The update unit reads each word once while its two lanes accumulate
       and writes it once. ``LANES`` is even.
     - RTL assertion that no word is read while its write is pending, and
       clips on samples 600 and 601 in ``+test=peaks`` (run r03, pass).
   * - R3
     - At 2,800 cells a lane the rule "nearest 33,000 cells" picks 6 or 7
       lanes, whose iterations take 2,976 and 2,595 cycles against 2,300.
     - serious
     - ``LANES`` is 8, or 10 if that comes nearer 33,000 cells. The planned
       size is corrected rather than dropping below 8 lanes.
     - Cell count of the first synthesis and placement and the lane choice,
       recorded in runs r01 and r03.
   * - R4
     - After a completed BIST the request stays high. A reset of one domain
       alone made the other side see a new request, so March C- started in
       mission mode and overwrote the tables and buffers.
     - serious
     - A four-phase level handshake whose sides each return to idle on their
       own reset. The core acts only on a request seen low since its reset.
     - ``+test=reset_core``, ``+test=reset_tap`` and ``+test=reset_both``
       (run r03, pass).
   * - R5
     - ``scan_en`` held by case analysis in every mode, so its fall between
       the last shift edge and the capture edge is timed nowhere.
     - serious
     - ``scan_en`` is left free in the shift mode and timed as an input with
       the test-pin budget.
     - Shift-mode timing in the sign-off run (run r14, pass, setup
       +0.818 ns, with ``scan_en`` timed into every SE pin through the
       scan-enable trees of run r10).
   * - R6
     - A throughput goal of 7,500 cycles passes a design at 7,450, which falls
       behind a line that needs a symbol every 7,391 cycles on four ports.
     - minor
     - The goal is 7,390 cycles a symbol.
     - ``FIGURE symbol_cycles`` of ``+test=workload`` (run r03, 6,373).
   * - R7
     - Clips on the last beat's samples reach the bank after the buffer is
       marked loaded, and the projection reads the bank's old entries.
     - minor
     - A buffer becomes loaded only when the ingress clip FIFO has drained,
       and the bank keeps its entry count and energy.
     - Clips on samples 1022 and 1023 with the work side idle in
       ``+test=peaks`` (run r03, pass).
   * - R8
     - Only the workload printed the iteration length, but the longest
       iteration (64 clips, 16 tones) occurs in the virus.
     - minor
     - Every run that iterates reports the longest iteration.
     - ``FIGURE iteration_cycles`` of ``+test=virus`` (run r03, 2,219).
   * - R9
     - Scan pins held to 40% of the clk_core period in shift, where the test
       pins get 40% of the tck period (16 ns).
     - minor
     - 16 ns in shift for ``scan_in``, ``scan_out`` and ``scan_en``, and 40%
       of the clk_core period in the other modes.
     - Port budgets in the sign-off run (run r07, pass).
   * - R10
     - Reset, loads and coefficient collection leave the tables idle on
       about 7% of the virus cycles, which dilutes its power.
     - minor
     - The virus prints the start and end of its back-to-back iterations,
       and the power window uses them.
     - ``+test=virus`` and the power and IR checks of the sign-off run
       (run r07, pass, window 7,767 to 230,137 ns).
   * - R11
     - Case analysis on A_BIST_EN changes no timed path, and the kit's rule
       of no access in the cycle before and after A_BIST_EN changes is
       checked nowhere.
     - minor
     - The mbist mode sets the BIST-active register. ``tre_mbist`` holds
       A_MEN and A_BIST_MEN low across each change.
     - Assertion of the kit's rule at the clock pin of every macro, in the
       testbench's macro models, so that it also judges mutants (run r08,
       pass). It fails the mutant that removes the lanes' clock-enable
       extension.
   * - N1
     - A limit of 44,000 cells reads as a relaxed size target.
     - not taken
     - The figure is a ceiling on synthesized logic. The target of 33,000
       cells as placed is counted by the project's own script and decides
       ``LANES``.
     - Cell count of the placement run (run r03, 52,355 cells).
   * - N2
     - The sign-off limits give no skew goal.
     - not taken
     - The command's skew figure counts registers only. The 0.6 ns skew
       within clk_core is measured by the project's own script over every
       clk_core sink, macro clock pins included.
     - Skew script in the sign-off run (run r14, 0.427 ns at the slow
       corner).
   * - R12
     - A configuration packet right behind a symbol whose last beats clip
       passed the hold while the symbol was still loading, so the symbol was
       worked with the new configuration.
     - serious
     - A symbol counts as loading until its clip FIFO has drained, and
       loading holds configuration packets and twiddle loads like loaded and
       working.
     - ``+test=config`` (run r08, pass). The run places each packet right
       behind a clipping symbol. In its overlap case a threshold packet and
       a twiddle load follow a port 1 symbol whose last beats wait for the
       clip-list port during a port 0 projection pass.
   * - R13
     - Full-scale alternating samples carry their energy at tone 512. On
       tones that are multiples of 16 their coefficients come out within
       2 LSB of zero, so the correction multipliers stay nearly idle.
     - serious
     - The virus uses tones 496 to 511, a threshold of 64 and a step of 1/256.
       Every output sample stays above the threshold and the correction is
       not zero.
     - Checks in the case generator (run, largest coefficient 32768,
       smallest output sample 26612). ``+test=virus`` (run r03, pass).
   * - R14
     - Memory BIST overwrites the twiddle tables while they still count as
       loaded, so later symbols are corrected with test patterns.
     - serious
     - The end of a BIST marks the tables not loaded and the host reloads
       them. Symbols bypassed for lack of tables set flag 6.
     - ``+test=bist_reload`` (run r03, pass).
   * - R15
     - ``rst_n`` alone with the request held high resets the request
       synchronizer to 0, which then reads 1 as a new request and restarts
       the BIST.
     - serious
     - The request synchronizer resets to 1, so a request must be seen low
       after ``rst_n`` before it acts.
     - ``+test=reset_core`` and ``+test=reset_both`` (run r03, pass).
   * - R16
     - In shift, ``scan_en`` is budgeted 16 ns of the 20 ns clk_core period
       and also drives the SE pins of the 76 TAP flops on tck. Those paths
       cross from clk_core to tck, which the limits bound to 8.33 ns, so
       shift setup missed by 9.485 ns at placement, and a false path there
       would leave a crossing without a bound.
     - serious
     - In ``test_mode`` the TAP's flops are clocked from clk_core through
       the ``tre_clock_mux`` wrapper around ``sg13g2_mux2_2``, so chain 7
       shifts on the core tree and ``scan_en`` reaches only clk_core flops.
       The TDO flop stays on the falling edge. In scan test ``jtag_tdo`` and
       ``scan_out[7]`` are timed from that edge, and the paths from
       ``scan_en`` and ``jtag_trst_n`` into it to the falling edge a period
       later.
     - Shift-mode timing of the placed layout (run, setup WNS +0.686 ns,
       other modes met as before) and the early sign-off (run, constrained
       and exceptions pass). The multicycle paths into the TDO flop rest on
       the assertion ``tdo_one_cycle`` of the scan shift simulation on the
       final netlist, which changes ``scan_en`` and ``jtag_trst_n`` at the
       latest times their budgets allow (run, pass).
   * - R17
     - Release 1.0 updated the instruction register and BIST_CONTROL on the
       rising edge that leaves Update-IR and Update-DR. A chip test
       controller written to IEEE 1149.1 may stop ``jtag_tck`` low after
       the falling edge in Update-DR and expect the request to act, which
       1.0 does not until the next rising edge.
     - serious
     - Release 1.1, an ECO on the release 1.0 layout: the update stages and
       Test-Logic-Reset act on the falling edge, and a new request flop
       keeps the clearing of the fail flags on the rising edge that leaves
       Update-DR.
     - The update-edge check of ``+test=tap``, which fails on the RTL of
       release 1.0 (run r16, and the fault of the ECO's sign-off).
   * - R18
     - With the update flops on the falling edge, ``scan_en``, which may
       change up to 16 ns into the 20 ns shift cycle, reaches them after
       the falling edge at 10 ns: setup in shift missed by 8.066 ns, and a
       multicycle path would let them capture on either falling edge
       around a capture cycle, which changed 15 bits of chain 7's output.
     - serious
     - A rising-edge flop passes ``scan_en`` to the update flops, which
       lead chain 7. ``scan_in[7]`` is taken on the falling edge. Only the
       release of ``jtag_trst_n`` keeps a multicycle path into them, and
       chain 7 is loaded in full after a release.
     - Shift and capture timing, and the scan shift simulation of the ECO's
       final netlist with late edges (run r16).
   * - R19
     - The clock plan puts the symbol buffers' clock pins two inverter
       stages, 0.39 to 0.48 ns at the slow corner, ahead of the registers.
       Skew counts every sink, so the 6,171 flops must then arrive within
       0.12 to 0.21 ns of one another, and one leaf inverter alone spreads
       0.27 to 0.34 ns between a normal and a long leaf. A trial measured
       0.594 ns.
     - serious
     - The twiddle tables, whose read data has 2.62 ns, take their clock
       through one buffer of their own and give back one stage of the
       lead. The symbol buffers keep it, because their worst
       read measured +0.897 ns with it (run r19), about 0.45 ns more than
       without it, and the target is +0.730 ns. The skew still measures
       0.616 ns in that design. Clusters of fewer than four nodes now join
       a neighbour, since a nearly empty leaf clocks its registers early,
       and with larger leaves for slew the skew measures 0.551 ns.
     - Own skew script (runs r19 and r22).
   * - R20
     - The plan's power arithmetic counts 6,032 flops at the slow corner's
       2.75 fF. At the typical corner, which the power figure uses, 6,171
       clock sinks of 2.98 fF switch 3.18 mW, and the leaf level alone,
       with its measured wire of at least 64,600 um, comes to about
       6.0 mW, which leaves the levels above almost nothing of 6.5 mW.
     - serious
     - The plan's figures are corrected and state the small margin. The
       tree power is measured from the sign-off's instance table by the
       skew script, against 6.5 mW, and the sign-off's clock power is a
       goal of its configuration.
     - Own tree power and the goal on clock_power_mw (runs r19 and r22).
   * - R21
     - A leaf of eight flops on ``sg13g2_inv_1`` with 22.3 fF of pins and
       10 fF of wire has a slew of 0.228 ns at the slow corner, over the
       plan's aim of 0.2 ns, and a leaf of 150 um span carries 22 to 27 fF
       of wire, for 0.314 ns.
     - minor
     - The sign-off's clock check holds the registers' clock pins to 150 ps
       at the typical corner, which design G missed at 168 ps (run r20). A
       leaf now goes up one size where the estimate before routing reads
       its slew above 0.22 ns at the slow corner.
     - The sign-off's clocks check (run r22).
   * - R22
     - The plan says every register lies seven cells below the port, but a
       lane's group has four cells under its gate and the ingress group
       five, and a gate with one buffer takes 0.19 to 0.21 ns where a
       buffer into eight spread nodes takes 0.25 to 0.44 ns.
     - minor
     - The plan states five to seven cells as counted. Sizing inverters by
       timed arrival was tried and dropped, since it narrowed the spread
       from 0.71 to 0.53 ns only at about 10% more tree power (run r19).
     - Own skew script (run r22).
   * - R23
     - The plan keeps the macros' input timing, yet the rebuilt tree clocked
       the clip list 0.143 ns after the ingress FIFO registers that feed it
       at the fast corner (0.021 ns in release 1.2). Hold into its
       ``A_DIN[14]`` measured +0.018 ns against the 120 MHz goal of
       +0.039 ns, although the flow's repair reported its 0.15 ns margin as
       met.
     - serious
     - The tree now balances its gated groups by the timer's estimate
       (section 6.1). The ingress datapath's group, which came 0.25 ns
       early, takes two delay buffers in front of its gate, so the FIFO is
       clocked after the clip list again.
     - Hold at the fast corner in both sign-offs, held to +0.039 ns by the
       120 MHz goals: +0.066 ns into the clip list (run r25, design E, and
       the release runs).
   * - R24
     - The read registers came 0.24 to 0.28 ns later, not 0.15 ns, and the
       whole tree moved. Skew over every clk_core sink measured 0.616 ns at
       the slow corner, from the coefficient file at 1.153 ns to lane 4 at
       1.769 ns, and the latest sink kept 0.031 ns against 1.8 ns.
     - serious
     - Gated groups more than 0.08 ns ahead of the registers' median take
       up to three delay buffers in front of their gates, groups more than
       0.1 ns behind it have their second-level inverters one size up, and
       a small leaf joins another only within the level's span.
     - Own skew script at all three corners for both grades: 0.539 ns at
       the slow corner, latest sink 1.779 ns (run r25, design E, and the
       release runs).
   * - R25
     - Both grades share design.json, whose clk_core period of 8.33 ns the
       sign-off gives the bench, so the 140 MHz virus ran at 120 MHz. Its
       power read 72.0 mW where about 84 mW is expected, and the drop
       would be judged at 86% of the grade's power.
     - serious
     - The 140 MHz configuration reads ``design_140.json``, which
       ``scripts/grade_design.py`` writes from design.json with the grade's
       period, so its bench and virus run at 7.14 ns.
     - The power check of the 140 MHz sign-off, which holds the workload
       to the SDC's period (it failed on design A, run r25), and
       ``make check-grade-design`` in CI.
   * - R26
     - Utilization measured 53.94% against the check's 54%, which leaves
       about 1,700 um2 for the fixes of R23 and R24 and any later repair.
     - minor
     - The fixes add buffers to the tree only (about 60 cells), and design
       E measured 53.7%. The margin is stated in the README.
     - Own floorplan check (run r25 and the release runs).
   * - R27
     - The plan has the six-lane virus measure three iterations, whose
       latency from last sample in to first sample out read 8,920 cycles in
       a run of the six-lane RTL. The sign-off takes
       ``bench_max_latency_cycles`` as the largest ``latency_cycles``
       figure of any run, so a virus that prints its latency under that
       name fails the locked goal of 7,200 cycles. The two-iteration
       workload that the goal is meant for keeps it (5,656 cycles in a run
       of the six-lane RTL with a two-iteration case).
     - minor
     - The virus reports its figures at three iterations in a line of its
       own that no goal reads, and the specification and the interface say
       so. Only the workload prints ``latency_cycles``.
     - The goals check of the six-lane sign-off passes at a latency of
       5,656 cycles, with the virus's plain line ``virus: three iterations
       at 6 lanes, 8905 cycles a symbol, latency 8920 cycles`` in its log
       (run r30).
   * - R28
     - The derivative's section names no build or landing check of its
       own. ``make ci`` and ``make signoff`` run the eight-lane
       configurations, and CI checks only that the derivative's top is
       regenerated from the eight-lane one. Its sign-off configuration
       names ``design_6lane.json``, which the checkout does not hold, so
       the sign-off stops at its design check. At six lanes the testbench
       as committed fails its ``mbist``, ``tap``, ``reset_tap`` and
       ``reset_both`` runs (run of the six-lane RTL), which no landing
       check runs, and the six-lane netlist has not been proved equal to
       its RTL (run r28).
     - serious
     - The plan lists the derivative's steps and make runs them. Every
       landing runs its function sign-off (lock, design, bench, coverage
       and mutants), its flow to global placement with the early sign-off,
       and the equivalence check of its placed netlist. ``make signoff``
       builds and signs off ``listowel_tre_6lane`` beside the two grades.
     - CI runs ``make derivative-checks``, which runs the derivative's
       function sign-off, its constraint and floorplan checks and the
       equivalence check of its placed netlist, and ``make early``, which
       places it and runs its early sign-off. The function sign-off passed
       in 4 min 36 s (commit e185302). ``make signoff`` runs all three
       configurations, and its clean run of release 1.4 is run r31.

2. Six-lane derivative
======================

The plan of the six-lane derivative (Listowel-TRE Specification, section
13) and its locked limits were reviewed by one reviewer who had no part in
them, against the released RTL, testbench and floorplan. The cycle figures
at six lanes, the RTL's widths and its partial last group of samples, the
work buffer's port use, the macro area of 586,580 um2, the cell ceiling and
the drop were worked through and passed. The four faults found are listed
below in the same form as section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - The IFFT engine beside the block fills a notch of 852 x 810 um. At
       the eight-lane aspect ratio and 52% the derivative's die is about
       2,013 x 1,701 um, and a notch of 40% of its width and 45% of its
       height is 805 x 765 um, 47 um and 45 um short. The engine does not
       fit, and the ingress pins no longer face its own.
     - serious
     - The notch keeps 852 x 810 um and the die its height of 1,800 um. The
       width follows from 52% utilization. The first placement fixed it at
       1,937 um, with the notch at 44% of the width, and a die_area_um2
       goal of 3,486,600 um2 holds it. The left leg keeps 1,015 um of core
       for two table columns, their channel and their halos.
     - Outline and macro fit in the Listowel-TRE Specification, sections
       13.4 and 13.5. The floorplan check of the first placement, which
       fixed the width and the lane band (run r29), and of the final
       layout, with every macro in place, the ingress pins on the notch
       edge and the die_area_um2 goal met (run r30).
   * - D2
     - At six lanes BIST_STATUS has 11 bits and the clip list's flag is bit
       10, not 12, and the IDCODE is 0x0A176001. The testbench was fixed to
       twelve macros and the eight-lane IDCODE, and its fault plan names
       lane tables 6 and 7, which do not exist, so the ``mbist``, ``tap``
       and reset runs fail on every six-lane netlist.
     - serious
     - The testbench takes the macro count, the flag positions and the
       IDCODE from the design, and plants a fault in each of the ten macros
       with each fault kind in at least two. The interface gives the
       register map of both blocks.
     - Listowel-TRE Interface, section 7.3. ``+test=mbist`` at six lanes,
       with a planted fault in each of the ten macros and each kind in at
       least two, reads exactly that macro's flag every time, and
       ``+test=tap`` and the reset runs pass at six lanes, on the RTL and
       in the simulation of the synthesized and final netlists (run r30).
       The bench reads the lane count from the IDCODE.
   * - D3
     - An iteration count of 3 is still accepted at six lanes. A symbol
       then takes about 8,940 cycles against the latency bound of 7,200
       and the 7,390 cycles a symbol that four ports need, so software
       written for the eight-lane block loses the line rate without
       notice.
     - minor
     - The interface states what an iteration count of 3 does at six
       lanes, and that a port should take at most two iterations where
       four ports run at the line rate.
     - Listowel-TRE Interface, section 10.2, with the figures that
       ``+test=virus`` measured at six lanes and three iterations: 8,905
       cycles a symbol, a latency of 8,920 cycles and a longest iteration
       of 2,964 cycles (run r30 and the function run of commit
       e185302).
   * - D4
     - The overlap case's delay follows the eight-lane schedule. At six
       lanes the port 1 symbol arrives during the first correction pass of
       the port 0 symbol, not its second projection pass, so the clip-list
       contention that the case aims at goes untested while the run still
       passes.
     - minor
     - The delay follows the lane count, so that the symbol's last beats
       reach the ingress clip FIFO during the second projection pass at
       both lane counts.
     - ``+test=config`` at eight and at six lanes, which fails unless the
       last 12 beats of the port 1 symbol take more than 24 cycles. Its log
       shows them taking 132 cycles at eight lanes and 187 at six
       (function runs of commit e185302). A run of the six-lane RTL with
       the eight-lane delay failed it, with a tail of 18 cycles.

3. Spare cells and the metal revision
=====================================

The plan of the spare cells and of the derivative's metal revision
(Listowel-TRE Specification, section 14) was reviewed by one reviewer who
had no part in it, against the released RTL, testbench, cases and
floorplan check and the sign-off command's help. The clamp at the
configuration write, the clamp in metal on each count register's own
inputs, the IDCODE version bit in metal (at part 0xA176 the capture value
of bit 27 is the IDCODE selection itself), the timing and scan of the
rewired logic, the structure and constraint checks on tied spares, the
kept placement, the layers that may change and the rebuilds of both
starting layouts were worked through and passed. The four faults found
are listed below in the same form as section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The testbench aborts unless the IDCODE version is 0, and every run
       reads the IDCODE first. At version 1 all twelve runs fail on the
       patched RTL and in the simulation of the ECO netlist, the ``mbist``
       run among them. The four-state bench accepts only the two base
       IDCODEs.
     - serious
     - The patches carry both benches, which take the expected version
       from the design description (define ``IDCODE_VERSION``) and reject
       every other.
     - ``make eco-function`` on the patched sources, bench 16 of 16
       (run r35). On the patched RTL the patched ``+test=peaks`` fails
       with version 0 or 2 in the define and passes with 1, and the
       four-state bench fails with 0 (run r35, by hand with the
       simulator). The
       runs on the ECO netlist are planned with the sign-off of the four
       configurations (run r36).
   * - E2
     - The virus configures a count of 3 on all four ports, and the
       ``config`` and ``overlap`` cases on two. Their expected outputs and
       peaks assume three iterations, so the clamped derivative fails
       them, the locked power workload included.
     - serious
     - The model clamps below eight lanes, and the metal revision has
       expected outputs of its own in ``eco/cases`` for every case that
       sets 3, written by the patched generator. ``tests/cases`` stays for
       the eight-lane block and the derivative with spares. On the metal
       revision the virus runs two iterations back to back, and the
       specification says so.
     - ``make check-eco-cases``. ``make eco-function``, in which the
       virus ran two iterations at 5,939 cycles a symbol with its power
       window over both, and ``+test=clamp``, which fails on release 1.4's
       RTL at a latency of 8,919 cycles and passes on the patched RTL at
       5,953 (run r35).
   * - E3
     - The frozen clock-tree item lists every instance whose cell has a
       clock pin, whatever drives that pin. Each spare flip-flop is then
       an added sink against releases 1.3 and 1.4, although its clock is
       tied low.
     - serious
     - The spare cells, their flip-flops among them, are named in the
       ``except`` list of the three configurations with spares, with
       their reason. The start of the metal revision already holds them.
     - The frozen check in the sign-off of the four configurations
       (run r36).
   * - E4
     - The plan took the eight-lane utilization as 53.7%, which is
       53.74% rounded (853,104 um2 of cells and 685,557 um2 of macros over
       2,863,334 um2 of core). It then allowed about 8,500 um2 of spares,
       where 7,539 um2 remain below the band's edge at 54%.
     - minor
     - The budget is 7,539 um2, or 54 groups of 137.9 um2, and it sets the
       eight-lane reach at 160 um (Listowel-TRE Specification,
       section 14.3).
     - The floorplan check of the eight-lane layout with spares: 52
       groups, 7,170.5 um2 and 53.99% (run r34).

4. Spare cells and the metal revision as built
==============================================

Section 14 of the Listowel-TRE Specification and the stages that build it
were reviewed by one reviewer who had no part in them, against the layouts
with spares of run r34, the ECO layout and the sign-off runs of the four
configurations (run r36). The reach of the spare groups to the count
registers (41 to 89 um to ``spare_02``, 118 um to ``spare_31``) and to
IDCODE bits 27 and 28 (26 and 27 um to ``spare_01``), the cells that those
groups hold, the utilization with spares (53.99% and 53.19%, with
7,170.5 um2 of spares against the eight-lane budget of 7,539 um2), the
setup and hold of the rewired paths at the slow and fast corners, the
equality of the metal fix and the patched RTL, the spare flip-flops outside
the scan chains, the scan shift and four-state checks of all three layouts,
the tied clock pins in the crossing, timing and skew checks, and the frozen
tables of the four configurations were worked through and passed. The two
faults found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R29
     - The stages route more than the nets that they change. A comparison
       of each net's wires in the final DEFs before and after shows that
       the spare stage changed 82 existing nets of the eight-lane layout
       and 112 of the derivative's, among them 4 and 10 clock-tree nets
       (``clock_tap_1_3_net``, ``clock_gate13_1_22_net``), where section
       14.2 says that only the tie nets are routed and that the clock tree
       and routing stay. The ECO changed 16 existing nets, and one of them
       (``scan_en_flops_1_492``) is missing from the 22 that its patch
       lists. The frozen check of run r36 counts the same, 238, 265 and 23
       nets rerouted in all, against 156 and 153 tie nets and 22 listed
       nets. Its tables hold only TopMetal1 and TopVia1, and the
       clock-tree item only the tree's cells, places and sinks, so no
       check fails on it.
     - minor
     - Fixed. The detailed router clears its own violations by moving
       neighbouring wires, which only the signal layers carry. Each stage
       now compares every net's wire data before and after routing and
       lists each net that it did not route but whose wires moved: 82 and
       112 in the spare stage, 1 in the ECO. Section 14 and run r34 say
       that neighbours move. Timing, skew and routing are checked again
       on the whole of every layout, so no limit rests on the old wires.
     - Run r37: the stages' lists (156 + 82, 153 + 112 and 22 + 1 nets)
       equal the frozen check's nets rerouted (238, 265 and 23), and
       slack, routing, drc and lvs passed on every layout. Run r36: the
       skew script on the eight-lane layout with spares gave 0.539 ns and
       a latest sink of 1.779 ns, as in run r26.
   * - R30
     - The group beside the configuration stands at the centre of all 796
       cells of ``u_config.port_registers*``, which spread over
       881 x 412 um of the derivative. It lies 282 to 327 um from the eight
       count registers that the ECO changes (154 to 222 um in the
       eight-lane block), and only 240 of the 796 cells (200 in the
       eight-lane block) lie within 150 um of it. The clamp took its cells
       from the iteration control's group ``spare_02`` and from
       ``spare_31``, which leaves ``spare_02`` with a NAND2, an XOR and
       the flip-flop for any later fix of those registers.
     - minor
     - Open. The configuration's groups should stand beside each port's
       control registers (count, threshold and steps), found by the
       registers' own names, and not at the centre of the whole unit.
       Every cell is still within the reach of section 14.2, so a later
       fix is farther away but not out of reach.
     - Open. The spare report of the next build, with a group within the
       reach of the centre of each port's control registers, and the
       floorplan check of that build.

5. Current density in the grids
===============================

The plan of the current-density check (Listowel-TRE Specification,
section 15) was reviewed by one reviewer who had no part in it, against
the sign-off command's current files and the DEFs of release 1.5 at 120
and 140 MHz and of the derivative. The linear scaling with power (the
140 MHz currents are 1.166 times the 120 MHz ones), the sign of the
currents, the absence of overlapping shapes of different widths on Metal5
and TopMetal1, the one-to-one match of Via1 to Via4 rows with drawn vias,
and the wire figures (Metal1 followpin 51%, Metal5 ring 41 to 46% and
TopMetal1 12% at 140 MHz and 1.25 times) were worked through and held. The
five faults found are listed below in the same form as section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - About 12% of each rail's rows have no drawn width in the DEF. On
       VDD at 120 MHz, 2,760 Metal4 rows lie on the macros' own supply
       pins (2.81 um wide in the macro LEF, up to 1.2 mA), 5,301 Metal5
       rows on the landing pads of the followpin stacks and 31,591 Metal1
       rows on stubs into cell pins. A check that fails on an unmatched
       row fails everywhere, and one that skips them leaves the macro pins
       unjudged.
     - serious
     - Fixed. Macro pins are drawn from the macro LEF as placed, landing
       pads from the via definitions' enclosures, and the cell stubs are
       counted and reported as not judged with their worst current. Any
       other row without a shape fails the check.
     - Run r39: on VDD at 120 MHz 2,760 macro-pin rows (worst 18.3%),
       5,301 landing-pad rows and 31,591 cell stubs (worst 0.150 mA), and
       no row without a shape, in all four configurations.
   * - F2
     - A TopVia1 array is split over several rows whose nodes lie off the
       array. The 1 x 6 array beside the bottom-left VDD feed appears at
       140 MHz as three rows (0.300, 0.840 and 0.576 mA), with Metal5
       nodes at x = 333.615, 336.18 and 338.70 um against a drawn array
       from 335.13 to 339.75 um. Judged row by row, the worst array reads
       12.5% against 25.5% summed.
     - serious
     - Fixed. Each via row is given to the drawn array where the shape
       holding its lower node meets the shape holding its upper node, and
       each array's rows are summed and judged against its cuts.
     - Run r39: the TopVia1 line of each configuration lists the worst
       array's rows. At 140 MHz the array at (335.13, 51.59) um carries
       0.375, 1.050 and 0.720 mA at 1.25 times, 25.5%.
   * - F3
     - A stale or cut-off current file passes. A file that was being
       rewritten had the new file's size and older currents, and the feed
       stripes' rows come last, so a file cut short loses them first while
       still parsing.
     - serious
     - Fixed. A file is used only from a run whose ``ir`` check passed on
       the DEF judged (same SHA-256), with its row count equal to the
       analysis log's resistor count and the feed currents within 0.1% of
       the power over the supply (59.90 mA = 71.88 mW / 1.2 V at
       120 MHz).
     - Run r39: ``make check-current-density-planted`` on a copy cut to
       90% of its rows fails on the row count, while the good input
       passes beside it.
   * - F4
     - The fewest TopVia2 cuts that current allows break the chip's drop
       budget. The worst VDD feed carries 21.2 mA at 1.25 times at
       120 MHz, so 10 mA per cut gives three cuts, which drop 15.6 mV at
       2.2 ohm a cut, more than the 13.6 mV left to the chip's grid
       (18.2 mV against about 11.9 mV at 140 MHz). The feed shares also
       hold only with every feed at one potential.
     - serious
     - Fixed. The integration notes give each feed's current with that
       condition, the drop of the floor array and that of a full array on
       the pin, against the drop left to the chip's grid of each rail.
     - Integration notes, section 4.5, from the reports of run r39.
   * - F5
     - The via reading decided pass or fail and was settled by
       plausibility. Read per square micron of cut, the worst Via1 stack
       is at 257% and the worst TopVia1 array at 145%, against 9% and 26%
       per via.
     - serious
     - Fixed. The limits are those of SG13G2 Process Specification, Rev.
       1.2, section 2.15, for 11 years at 105 C: 0.4 mA per via for Via1
       to Via4, 1.4 mA for TopVia1 and 10 mA for TopVia2, and fixed
       currents for narrow wires. The check judges per via, reads the
       technology LEF's figures and stops if they differ, and the report
       and notes state the temperature against the block's 125 C corner.
     - Specification, section 15.2, and the limits line of every report
       of run r39.

Two minor points were taken as well. The metal revision's run folder is
named after its file (``listowel_tre_6lane_eco``) and its configuration
``listowel_tre_6lane-eco``, so the check takes the configuration's name
from the file and fails when the run's report names another. Each planted
run must find its expected failing line while a good input passes beside
it.

6. Current-density check as built
=================================

The current-density check of section 15 of the Listowel-TRE
Specification, and its planted runs, were reviewed by one reviewer who had
no part in them. The review used the current files, logs and reports of
run r37, the three final DEFs, the macro LEFs and the check's own outputs
of run r39. Every figure below was recomputed from the raw rows at 1.25
times the virus power, for VDD at 140 MHz unless stated. The cases below
held:

* The worst element of each layer sits on the right shape at the right
  width. The Metal1 row from (1017.53, 207.90) to (1017.79, 207.90) lies on
  the 0.44 um followpin (9.04 to 1637.76 um) and carries 0.2237 mA (50.9%).
  The Metal4 row at x = 333.615 um, y = 71.80 to 74.457 um, lies on a
  2.81 um ``VDDARRAY!`` pin of the lane-0 table (FS at (35.04, 37.80), LEF
  x = 297.17 to 299.98 um) and carries 1.198 mA (21.3%). The TopMetal1 feed
  row at x = 337.44 um carries 10.94 mA on 6 um (12.2%). The Via1 array
  ``via1_2_10000_440_1_4_410_410`` at (14.04, 1296.54) has 4 cuts and
  0.1486 mA (9.3%). The 1 x 6 TopVia1 array at (337.44, 51.80) takes three
  rows (0.375 + 1.050 + 0.720 = 2.145 mA, 25.5%). The Metal5 ring row from
  x = 1074.96 to 1091.34 um at y = 19.32 um lies inside the 10 um ring
  (y = 11.8 to 21.8 um) and carries 7.976 mA (39.9%), but it is not the
  worst Metal5 element (R31).
* The VDD feed with the most current at 140 MHz (x = 1074.54 um) carries
  19.801 mA over seven rows, 24.751 mA at 1.25 times. Six of them enter
  the 66-cut TopVia1 array under the feed (15.941 mA, 17.3%) and one runs
  up the stripe (8.810 mA). Twelve 1 x 4 arrays follow along the stripe up
  to y = 125 um, each from two rows whose Metal5 nodes lie at x = 1073.28
  and 1075.80 um and whose TopMetal1 nodes lie up to 5 um off the array
  (0.106 mA down to 0.041 mA). The hand sums equal ``elements.csv`` to
  four digits for all 13 arrays.
* On the lane-0 table (``RM_IHPSG13_1P_256x32_c2_bm_bist``, FS), the
  68 VDD pins on Metal4 as placed (36 ``VDD!``, 32 ``VDDARRAY!``) hold all
  216 Metal4 rows inside the macro, at 2.81 um. Each of its 216 Via4 arrays
  (184 of 4 x 6 cuts, 32 of 1 x 7 cuts just below the ``VDDARRAY!`` pins'
  top edge at y = 111.115 um) takes exactly one row, and the worst (0.618 mA
  at (333.615, 71.80), 6.4%) equals ``elements.csv``. The special nets
  connect ``VDD!`` and ``VDDARRAY!`` to VDD and ``VSS!`` to VSS, the
  supply pins of the macro LEF.
* The followpin stack at (337.44, 298.62) under a 6 um stripe has 4 cuts
  on each of Via1 to Via4, one row each (0.0266 mA, 1.7%). Its Metal5 pad
  row from 336.18 to 338.70 um (0.0062 mA) is judged at 0.62 um, which is
  the bottom enclosure of the 1 x 4 TopVia1 array (3.14 x 0.62 um) and not
  the Via4 top enclosure (1.52 x 0.20 um). The TopVia1 array takes two
  rows (0.0204 + 0.0062 = 0.0266 mA, 0.5%).
* In all eight rails the rows judged, the rows in arrays and the cell
  stubs add up to the file's rows (VDD at 140 MHz: 257,342 + 38,747 +
  31,591 = 327,680), and every array of the DEF gets at least one row.
  Of the 31,683 Metal1 rows that do not run along a followpin, 31,591 are
  the check's stubs and 92 are judged (R31). Those 31,683 are 31,531
  diagonal rows into cell pins and 152 short rows off the followpin lines,
  all inside cells. The worst stub (0.175 mA) lies inside ``_064104_``
  (``sg13g2_and2_1`` at (1063.68, 207.90)). None is a grid shape.
* The feed sums are within 0.0042% of the power over the supply in all
  eight rails, and no current is negative. The metal revision's power is
  0.30% above the six-lane layout's, so the 0.1% test tells their files
  apart.
* The planted runs show what they claim. The stripe of the feed at
  x = 1074.54 um narrowed to 0.5 um fails with 11 lines (117.5% down to
  107.2%). The VDD file cut to 294,911 of 327,680 rows fails with the row
  count line and also with the feed sum (0.471 mA). The good input passes
  beside them.

The 512x32 and 64x64 macros and the 120 MHz rows were not worked by hand.
The two faults found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R31
     - Rows that run across their shape, or a few nanometres off its axis,
       are judged against the shape's length. The check takes every row
       that is not exactly horizontal as vertical and uses the holding
       shape's extent across it as the width. At 140 MHz the VDD Metal5
       row from (337.86, 16.80) to (337.86, 19.32) crosses the 10 um ring
       inside the 66-cut TopVia1 array of the bottom-left feed. It carries
       8.131 mA and is judged at 2,121.68 um (limit 4,243 mA, 0.19%). At
       the ring's 10 um it reads 40.7%. The three parallel rows beside it
       (y = 12.6, 16.8 and 19.32 um, x = 335.34 to 337.86 um) carry
       8.775 mA together (43.9%), while each alone reads 7.5 to 24.4%.
       Both are above the 39.9% that the report and section 15.5 give as
       the worst Metal5 element. In both six-lane configurations the same
       row (x = 942.66 um, 7.298 and 7.316 mA) reads 36.5 and 36.6%, against
       the 31.8% that is reported as their worst wire. The element lists hold 421 VDD and
       353 VSS Metal5 rows and 92 VDD and 451 VSS Metal1 rows judged at
       such widths, up to 1,629 um. Among them are followpin rows whose
       nodes differ by 3 nm in y (from (262.935, 1538.457) to
       (263.195, 1538.460), 0.117 mA, 26.6% at 0.44 um, judged at
       1,234 um) and cell stubs that clip a followpin (VSS, from
       (908.265, 211.895) to (908.285, 211.680), 0.104 mA). No limit is
       broken today, but a hot spot on such a row would read about 200
       times low.
     - serious
     - Fixed in part. Every row is now clipped to the shapes that it
       passes through, whatever its direction, and judged at their drawn
       width (the smaller side), so no width can exceed its layer's widest
       shape. Rows that cross one line of a shape side by side are not
       summed. Each is judged against the shape's whole drawn width
       already, and their sum (43.9% here) stays below the limit. The
       Metal5 figures and place of section 15.5 are those of the fixed
       check.
     - Run r39, after the fix: the VDD Metal5 worst at 140 MHz is the row
       at (337.86, 16.80), 40.7%, and the VSS ring 45.6%. In the two
       six-lane configurations 36.5% and 36.6%. The planted run that
       raises that row to 120% of the ring's limit fails on it
       (``make check-current-density-planted``).
   * - R32
     - The layout test accepts any DEF that the run read, the frozen
       start included. The check on the run of ``listowel_tre`` with
       release 1.3's base DEF passes (worst wire 43.6%, worst via 21.9%).
       So does the check on the run of ``listowel_tre_6lane-eco`` with
       the six-lane DEF with spares (31.8%, 24.2%). The ``ir`` check of
       those runs analysed the DEF with spares and the ECO DEF. The
       figures are unchanged only because those grids are the same.
     - minor
     - Fixed. The judged DEF's vias, components, special and signal nets
       must also equal those of the layout that the run exported from the
       database that its ``ir`` check analysed (``layout/final.def``).
       The settings name the layout through the flow's variables, so the
       run's own export is the surer reference.
     - Run r39: the two cases above now fail on the components and on the
       signal nets, and the planted run with the frozen start DEF fails
       with the layout line.

7. On-die decoupling
====================

The plan of the decap cells (Listowel-TRE Specification, section 16) was
reviewed by one reviewer who had no part in it, against the released
flow, the sign-off's power settings and help, the kit's cell views and
small ngspice decks of one decap cell with the kit's models. The switched
capacitance (0.416 nF a cycle at both grades), the cells' widths (7 and 4
sites) and gate area (2.84 um2), their leakage (0.79 nW at the typical
corner), the unchanged utilization (both the project's check and the
sign-off skip the fill class) and the expected DRC time held. The four
faults found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The window sum cannot meet 1% on a correct analysis. The sign-off's
       power is taken between the virus's start and end, while the windows
       cover the whole run. Reset, loading and drain, about 1,500 cycles,
       draw at most about 29% of the virus power with the lane clocks
       stopped, so the whole run's mean reads about 3% low, and about 4%
       on the metal revision.
     - serious
     - Fixed. The windows are split at the power window's edges. Only
       the time-weighted mean of the windows inside it is held to the
       sign-off's power within 1%, and the whole run's mean is given
       without a bound.
     - The window script on all four configurations, and its planted
       copy with one inside window removed, which must fail.
   * - G2
     - The expected capacitance counted the macro halos. The flow cuts the
       rows 40 um around every macro, so about 0.44 mm2 has no sites.
       About 0.88 mm2 of free sites remains, a ceiling of about 2.5 nF at
       2.79 fF per um2 of ``sg13g2_decap_8``, and about 2 nF once narrow
       gaps stay plain, a ratio of about five to the switched capacitance
       and not five to seven.
     - serious
     - Fixed. The expected figure comes from the free sites outside the
       halos, and the stage reports the free sites by gap width and the
       sites taken and refused by reason.
     - The decap stage's report on both blocks, whose taken and left
       sites must add up to the free sites.
   * - G3
     - The series resistance read from the quasi-static models is
       leakage. At 120 MHz and the typical corner they give 35.5 fF and a
       real part of 5.85 ohm, but the real part falls as the square of the
       frequency (417 ohm at 12 MHz, 1.74 ohm at 1.2 GHz), which is the
       gate leakage of about 3 nS seen through the capacitor. The models'
       RF mode gives about 211 ohm, nearly flat, and 60.7 fF.
     - serious
     - Fixed. A series resistance and capacitance are fitted from 10 MHz
       to 1 GHz with the leakage as a parallel conductance. The model
       mode is stated with its reason and the capacitance cross-checked
       against the oxide capacitance of the gate area. Both modes'
       figures are given if they cannot be reconciled.
     - The measuring script fails when the fitted resistance changes by
       more than 20% over the decade around 120 MHz, and is seen to fail
       on the quasi-static fit.
   * - G4
     - A later stage strips every decap cell unseen. The decap cells are
       of the fill cells' LEF class, so ``remove_fillers`` in the spare
       stage or in an ECO round deletes them and the stage refills with
       plain fill. The sign-off's freeze does not count such cells (run
       r37 reported 572 cells added and none removed after every fill
       cell had been replaced), so the loss would pass the freeze, DRC,
       LVS and timing.
     - serious
     - Fixed. Decap cells carry the prefix ``decap_``, later stages remove
       only named decap cells on the sites that they need, and a check of
       the project's own compares each layout's decap cells, count and
       capacitance with the decap stage's list and report.
     - ``make check-decap`` among the own checks of ``make signoff``, and
       ``make check-decap-planted``, which runs the spare stage again on a
       copy of a final layout and must fail.

The minor points below were taken as well.

* The site screen uses the technology LEF's spacing table, the wide-metal
  rule among them, with corner distances (specification, section 16.1).
* The freeze's ``except`` list names no fill, since the freeze does not
  count it and a name that matches nothing fails.
* Leakage adds about 0.06 mW at the typical corner and 0.2 mW at the fast
  corner, and the notes say whether the sign-off's power counts it.
* The slow and fast capacitance is measured at 1.2 V, and the notes say
  so.
* The data for the chip cover the virus alone, not scan shift or memory
  BIST.
* The tile ratio is left blank on tiles without rows.
* GatPoly rises only about 0.7 points, since plain fill already carries
  dummy poly.

8. On-die decoupling as built
=============================

The decap stage of section 16 of the Listowel-TRE Specification, its site
screen, its checks and the window script were reviewed by one reviewer who
had no part in them. The review used the layouts, lists and reports of run
r42, the planted runs beside them, the sign-off runs of release 1.6 (run
r40) and of release 1.7 (run r43), the kit's cell LEF and GDS, its KLayout
deck and its PSP model cards. Every figure below was recomputed from the
DEF, LEF, GDS, power and current files. The cases below held.

* The LEF Metal1 of ``sg13g2_decap_8`` and ``sg13g2_decap_4`` equals layer
  8/0 of the kit's cell GDS exactly, as it does for all 84 cells that the
  LEF and the GDS both hold, so the screen may trust the LEF.
* The first planted refusal was right. The planted wire (0.16 um wide,
  x = 494.355 to 494.515 um, y = 39.32 to 41.28 um with its end
  extensions) lay 0.200 um from the 0.935 um VDD plate of ``decap_0``
  (edge at x = 494.155 um) over a parallel run of 1.96 um. The kit's M1.e
  asks 0.22 um there, so the two sites under the wire, (493.92, 37.80) and
  (494.40, 37.80) um, had to be refused, and were (but see R35).
* In the eight-lane layout the decap Metal1 closest to any other Metal1,
  outside the shared rails, is the VSS finger of ``decap_13234``
  (``sg13g2_decap_4``, FS at (179.52, 268.38) um, x = 181.030 to
  181.310 um, y = 271.225 to 271.940 um). It lies 0.235 um from pin A of
  ``_062530_`` (``sg13g2_and2_1``, x = 181.545 to 182.220 um, y = 271.200
  to 271.755 um). The pin is 0.555 um wide, but the parallel run is
  0.53 um, so M1.b applies and 55 nm remain (15 nm under the screen's
  stricter 0.22 um). The closest Via1 pad, a ``Via1_YY`` at x = 235.810 to
  236.020 um and y = 267.395 to 267.685 um, lies 0.260 um from the
  0.725 um VDD plate of ``decap_12987`` over 0.29 um. That is 80 nm above
  M1.b and 40 nm above the screen's rule, as section 16.1 states. The
  tightest M1.e pairs are a ``sg13g2_decap_4`` VDD plate beside the next
  cell's VDD finger, 0.260 um apart over 1.24 to 1.34 um, 40 nm above
  0.22 um. Decap cells beside each other are not screened, and hold by the
  cells' own margins of 0.13 to 0.185 um to their edges. All 196,994 Via1
  pads have their cut on a cell's signal pin.
* M1.b and M1.e as the kit's deck writes them (merged Metal1, the wide part
  found by sizing down and up by 0.15 um, a parallel run over 1.001 um)
  give no marker on the whole eight-lane GDS of run r42 (100 s on four
  threads). The same two rules mark a small test layout with a 0.17 um
  space and a 0.20 um space beside a 0.40 um line over 2 um, and not the
  same space over 0.8 um. The sign-off's DRC of release 1.7 ran 862 rules
  with no violation in all three layouts.
* The kit's netlist gives ``sg13g2_decap_8`` w = 0.84 um (NMOS) and 2.0 um
  (PMOS), l = 1 um, ng = 2 and m = 1, so 2.84 um2 of gate. The cards'
  oxide (toxo 2.2404 and 1.9704 nm, epsroxo 3.9) holds 15.41 and
  17.53 fF/um2, which gives 48.0 fF on the drawn gate and 2.5 fF of
  overlap (lov 29.4 and 25.3 nm on both sides of each finger). With the
  cards' charge dimensions (lap, wot, lvaro, dlq and dwq) the gate charge
  area holds 45.0 fF in the quasi-static cards and 75.9 fF in the RF
  cards, whose dwq adds 0.48 um to every finger. The table's 35.475 fF and
  60.676 fF are 0.79 and 0.80 of these. A deck of the cell at 1.2 V and
  25 C gives 35.475 fF at 12 MHz, 120 MHz and 1.2 GHz in quasi-static mode
  and 60.70 fF at 120 MHz in RF mode.
* On the tile from x = 200 to 400 um and y = 200 to 400 um, the centres of
  1,036 ``sg13g2_decap_8`` and 352 ``sg13g2_decap_4`` give 43.06 pF at the
  table's typical figures. The 2,403 instances whose centres lie there
  draw 1.0539 mW internal and 0.7941 mW switching power in run r40, which
  is 10.69 pF over 1.2 V squared at 120 MHz, a ratio of 4.03. Over all
  tiles the sums are 2.2474 nF and 0.4159 nF, a ratio of 5.40 (but see
  R37).
* The row at y = 1013.04 um (N) holds 13 gaps of 17, 7, 17, 35, 15, 27, 2,
  6, 4, 11, 30, 17 and 55 sites, 243 free sites in all, taken from the fill
  of the start DEF. ``sites.csv`` places 28 ``sg13g2_decap_8`` and 7
  ``sg13g2_decap_4`` there (224 sites), and ``left.csv`` leaves 2 sites as
  a narrow gap and 17 as remainders, each in its own gap. Every gap but the
  last is packed as section 16.1 states (R34). The report's twelve gap
  bands, its 24,467 gaps and 480,532 free sites equal a count made from
  the start DEF, the taken and left sites add up (449,116 + 13,542 +
  17,874), and the capacitance is 57,200 x 35.475 fF + 12,179 x 17.921 fF
  = 2.2474 nF (2.1613 nF in the derivative). The final DEF holds exactly
  480,532 sites of decap and fill cells.
* In the window table of ``listowel_tre`` on the data of run r40, the 105
  windows inside the power window cover 7,767 to 230,137 ns with no gap,
  are split exactly at both edges and are none longer than 256 cycles.
  Their time-weighted mean is 71.8798 mW, the sign-off's figure. The mean
  over the whole run is 68.63 mW (-4.52%), with 31.02 mW before the power
  window and 13.10 mW after it. Every window carries the instances'
  0.0124 mW of leakage, and the clock-tree cells take about 6.1 mW in the
  sign-off, below the lowest window's 11.51 mW (but see R36).
* The sign-off's leakage in the eight-lane block rises from 0.0124 mW in
  release 1.6 to 0.0625 mW in release 1.7, which is 57,200 x 0.791 nW +
  12,179 x 0.396 nW = 0.0501 mW, so the decap cells' leakage is counted,
  and the power rises from 71.880 to 71.930 mW. The frozen tables of both
  blocks list Metal1 to TopMetal1 with their vias, and the frozen check
  passed. The metal revision holds 66,195 decap cells, as its base does.
  The decap check passes on all three layouts and fails on the spare stage
  run again on a copy (69,379 cells lost). The metal revision's slack and
  skew figures equal release 1.6's within 0.0 ps.

The derivative's closest approach, the slow and fast capacitance, the RF
series resistance, the 140 MHz grade and the tile script, which had not
been written, were not worked by hand. The five faults found are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R33
     - The sign-off's static analysis reads the decap cells' supply pins as
       grid. On the same grid and with 0.07% more power, the eight-lane
       analysis of release 1.7 (run r43) holds 675,801 VDD and 773,680 VSS
       resistors against 327,680 and 319,939 in release 1.6 (run r40), and
       283,128 of its 364,093 VSS Metal1 rows off the followpins lie inside
       decap cells. Rail current is carried through the cells' pins. On the
       metal revision the VSS followpin at y = 1617.84 um carries 0.139 mA
       from x = 148.755 to 149.455 um, where release 1.6 had 0.025 mA, and
       almost none under the decap cells on either side, so each pin node
       gains or loses about 0.13 mA that no listed row carries. In the
       eight-lane block at 120 MHz and 1.25 times the virus power, the
       worst followpin row moves from 39.4% to 53.6% of its limit (VSS) and
       from 43.6% to 49.3% (VDD). The worst drop falls from 8.33 to 8.28 mV
       (VDD) and from 6.98 to 6.81 mV (VSS). With the packing of R34's fix
       (run r44) the worst rows read 50.9% in the eight-lane block and
       59.3% in the derivative, against 30.1% there in release 1.6. The plan's sections said that
       the drop and the current density would move only by rounding.
     - serious
     - Open, as a fault of the command. The pending row
       ``decap_pin_current`` records it, and the analysis of release 1.6
       on the same grid (run r40), scaled by the power, stands for the
       drop and the current density. Specification section 16.4 and
       integration notes sections 4.4 and 8.12 say so. The check still
       judges the new files, which read high on Metal1 and so err on the
       safe side there, and it is not made to refuse them, since that
       would fail every configuration's own checks on the command's own
       analysis.
     - The pending row, and the current-density check of all four
       configurations in run r44.
   * - R34
     - Ties in gate area are broken by floating-point noise, so the packing
       does not take the fewest cells that section 16.1 states.
       ``sg13g2_decap_8`` has exactly twice the gate of ``sg13g2_decap_4``
       (2.84 and 1.42 um2). For a gap of 50 sites, six ``sg13g2_decap_8``
       and two ``sg13g2_decap_4`` sum to 19.880000000000003 um2 against
       19.88 um2 for seven ``sg13g2_decap_8``, so the packing of eight
       cells wins. 88 of the gap widths from 4 to 300 sites are packed so.
       The eight-lane block holds 57,200 and 12,179 cells (69,379) where
       the stated rule gives 58,798 and 8,983 (67,781), at 2.2474 against
       2.2468 nF.
     - minor
     - Fixed. Gate areas are summed in whole square nanometres, so that
       equal packings tie exactly, and the tie rule is stated in section
       16.1. Packing for the most measured capacitance would take two
       ``sg13g2_decap_4`` (35.84 fF) before one ``sg13g2_decap_8``
       (35.48 fF) and add cells for 1%, so the gate area stays the rule.
     - The stage's report on both blocks in run r44.
   * - R35
     - The planted wire does not show the wide-metal rule. Besides its
       0.200 um to the wide VDD plate of ``decap_0``, it lies 0.070 um
       from the cell's VSS finger over 0.29 um, which breaks the plain
       0.18 um rule. A screen whose spacing table lacks the wide row
       (0.18 um in every column) refuses the same two sites, and the
       planted run still passes with it.
     - minor
     - Fixed. The wire now runs 0.20 um left of the wide plate over a
       parallel run of 1.26 um, and keeps at least 0.21 um to every other
       shape of the cell and to the rail. The screen refuses the site, and
       with a copy of the technology LEF whose wide row is 0.18 um it
       takes the site again.
     - ``make check-decap-screen-planted``, in runs r42 and r44.
   * - R36
     - The 1% bound on the window mean cannot fail on a run that repeats
       the sign-off's activity, so it does not test the windows' energies.
       Each pin's energy per toggle is its instance's power in the
       sign-off over its annotated toggle rate, and each macro's clock
       energy is scaled to the sign-off's pricing inside the power window.
       The mean inside therefore equals the sign-off's power by
       construction, +0.00% in all four configurations. The windows
       outside the power window price the toggles of reset and loading at
       each cell's mean toggle energy over the iterations, and no run
       compares any of them with another figure.
     - minor
     - Not fixed. Section 16.6 states that the bound checks the
       simulation's activity and the windows' coverage only. Pricing a
       window outside the power window on its own activity would need a
       power analysis of each window, which no run has made, and the notes
       list the outside windows as estimates.
     - Specification section 16.6 and integration notes section 4.6.
   * - R37
     - The tile ratio is left blank where the virus switches the most.
       Each 256x32 table switches about 17.9 pF (3.09 mW). With each
       instance given to the tile of its centre, the tables of lanes 0 and
       4 put 17.90 and 17.91 pF into the tiles from x = 200 to 400 um and
       600 to 800 um at y = 0 to 200 um, which hold no row, so their ratio
       is blank. The tiles that hold the other six tables read 0.011 to
       0.32, against 5.40 for the block.
     - minor
     - Fixed. Each macro's switched capacitance is shared over the tiles
       by its area, so every tile that the tables cover and that holds
       rows shows its ratio, 0.2 to 0.6 over the tables, and section 4.6
       of the integration notes names those tiles as the block's weakest
       decoupling. Tiles that hold no row stay blank, as the plan asks.
     - ``make decap-tiles`` on all four configurations in run r44.
