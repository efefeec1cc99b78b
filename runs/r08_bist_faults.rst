.. ============================================================================
.. r08_bist_faults.rst    BIST fault runs, BIST-enable rule, mutant survivors
.. ============================================================================

======================================================================
r08: memory BIST fault runs, the BIST-enable rule and mutant survivors
======================================================================

Until this run the memory BIST was only seen to pass. Nothing showed that a
faulty macro sets its own fail flag, and the mutant check kept a lane table
whose BIST read enable was stuck at 0, which leaves that table untested. The
kit's rule on A_BIST_EN was asserted only inside the RTL wrappers, which the
mutant check reads without assertions, so the mutants of the lanes' table
enable and clock-enable extension survived.

The testbench now simulates the macros with its own models, named in the
sign-off configuration for the three macro types. Each wraps the kit's
behavioural core with a fault layer and the kit's rule as an assertion at
the macro's clock pin (the specification, section 12.2). The ``mbist`` run
loads the tables, runs a fault-free BIST, then one BIST with one planted
fault in each of the twelve macros, and a fault-free BIST again. The
``config`` run gained the overlap case of design review row R12. The RTL is
unchanged. The figures below were taken on commit 036b7dd, with the
testbench, models, case and configuration of this change in the working
tree.

1. Fault runs
=============

The command below ran the bench, coverage and mutant checks:

::

   signoff run signoff/listowel_tre.toml --only lock,design,bench,coverage,mutants \
       --out OUT -j 4

All five checks passed. Its ``mbist`` run printed one line for each BIST,
which the table below repeats. BIST_STATUS is bit 0 done and bits 12:1 the
fail flags, with symbol buffers 0 to 2 in bits 3:1, lane tables 0 to 7 in
bits 11:4 and the clip list in bit 12. Addresses are hexadecimal.

================  ====================================================  =============  ======
Macro             Fault                                                 BIST_STATUS    Result
================  ====================================================  =============  ======
none              none                                                  0000000000001  pass
symbol_buffer[0]  stuck-at-0, word 1a5 bit 7                            0000000000011  pass
symbol_buffer[1]  address decoder, word 0f0 also writes word 10f        0000000000101  pass
symbol_buffer[2]  coupling, word 1ff bit 31 rise sets word 000 bit 0    0000000001001  pass
g_lane[0]         stuck-at-1, word 000 bit 0                            0000000010001  pass
g_lane[1]         transition, no rise, word 080 bit 15                  0000000100001  pass
g_lane[2]         coupling, word 010 bit 3 rise sets word 011 bit 4     0000001000001  pass
g_lane[3]         stuck-at-0, word 0ff bit 31                           0000010000001  pass
g_lane[4]         address decoder, word 07f also writes word 040        0000100000001  pass
g_lane[5]         transition, no fall, word 033 bit 16                  0001000000001  pass
g_lane[6]         stuck-at-1, word 0c4 bit 22                           0010000000001  pass
g_lane[7]         coupling, word 0a0 bit 9 rise sets word 021 bit 30    0100000000001  pass
clip_list         transition, no rise, word 03f bit 63                  1000000000001  pass
none              none                                                  0000000000001  pass
================  ====================================================  =============  ======

The same ``mbist`` run was repeated on the synthesized netlist of
``build/synth`` (47,596 cells) in the four-state simulator, with the kit's
cell models and timing checks off, and gave the same fourteen lines and
BENCH PASS. The ``config`` and ``bist_reload`` runs passed there too. The
check was seen to fail on a bad input. With the kit's own macro models,
which have no fault layer, in a copy of the project, the fault-free BIST
passed and the first ten fault lines read FAIL with BIST_STATUS
0000000000001, after which the run stopped at the bench's limit of ten
errors.

The overlap case forced the meeting that R12 describes. The ``config`` run
printed the line below, and the model's output matched bit for bit.

::

   overlap: 6 of the last 12 beats of the port 1 symbol waited for the clip-list port

2. BIST-enable rule and the clock-enable extension
==================================================

The drawn survivor of the extension holds ``enable_extended`` at 1, which
only adds clock edges, so no assertion of the rule can fail it (the
specification, section 12.3). The mutant that removes the extension was
built by hand in a copy of the RTL in the build folder,
with the gate enable of ``tre_lane`` reduced to ``clock_enable`` and the
wrappers' own assertions removed, as the mutant check reads them. The bench
check on that copy failed the ``mbist`` and ``bist_reload`` runs, with this
first line in each:

::

   [5885000] %Error: listowel_tre_sram_models.sv:203: Assertion failed in
   listowel_tre_tb.dut.u_work.g_lane[0].u_lane.u_table.sram.model.bist_enable_quiet:
   access at the clock edge before or after A_BIST_EN changed

With the kit's macro models in place of the bench's, the same copy passed
every run but the fault lines of ``mbist``, so before this change the mutant
would have survived. The drawn mutant of the table enable (``phase_ready``
stuck at 1) now fails ``bist_reload`` on the same assertion, at lane 2, and
the lane 4 BIST read enable stuck at 0 fails ``mbist`` with
``BIST_STATUS 0000000000001 ... expected 0000100000001``.

3. Before and after
===================

The before figures come from the same checks on a clean export of commit
036b7dd (``--only design,bench,coverage,mutants``).
The mutant draw is the same in both runs.

=============================  ========================  ========================
Figure                         Before (036b7dd)          After (this change)
=============================  ========================  ========================
Mutants, all                   29 of 30 (96.7%)          29 of 30 (96.7%)
Mutants, control logic         16 of 20 (80%)            18 of 20 (90%)
Survivors                      16, 92, 100, 107, 110     16, 100, 110
Line coverage                  97.99%                    98.41%
Branch coverage                95.82%                    96.25%
``mbist`` run                  6,185 cycles (one BIST)   78,358 cycles
Bench, all twelve runs         2.7 s                     2.7 s of 40 s
=============================  ========================  ========================

The bench time is the sum of the simulator's own CPU line over the twelve
runs. The three survivors that remain change nothing at the ports, and the
specification, section 12.3, gives the reason for each.

4. Not run
==========

The sign-off gate-level check (``gatesim``) was not run on either netlist,
and the final netlist of the layout was not simulated at all, so the fault
runs and the overlap case are not yet seen on it. The overlap rests on cycle
timing that the netlists share with the RTL. The locked limits already list
the three macros, so the configuration now names each twice. The layout's
macro check passed on the layout of commit 5862a5e with each macro's items
reported twice and the macro LEFs read twice, but the timing, layout and
deck checks were not run with the doubled entries.
