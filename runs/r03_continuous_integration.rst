.. ============================================================================
.. r03_continuous_integration.rst    First complete CI run
.. ============================================================================

==================================
r03: first complete CI run
==================================

``make ci`` ran on a clean clone of commit 9834022 with an empty HOME, in
about eleven minutes, and passed all three steps.

================================ ===========================================
Check                            Result
================================ ===========================================
lock, design, bench              pass, twelve runs in 34 s
coverage                         pass (lines and branches over 90%)
mutants                          pass, 2 of 2 bars, 216 s
synthesis                        47,571 cells, 6,108 registers
placement                        52,355 standard cells and 12 macros, 52.3%
floorplan check                  pass
constraint check, func           setup +0.744 ns, hold -0.504 ns
constraint check, capture        setup +0.505 ns, hold -0.504 ns
constraint check, shift          setup -9.075 ns (see r02)
equivalence, placed netlist      equivalent, exit 0
early sign-off on the placed DEF pass (PARTIAL, its best verdict)
================================ ===========================================

Before this run, the mutant check failed with no mutant switched on: every
bench run failed on the RTL as the check reads it, while the same runs passed
on the RTL and on the synthesized netlist, and the four-state simulator
passed that reading too. Three variable part-selects (the tone of a beat,
the tone slot of a packet and the threshold of a port) came back from the
reading as shifts with negative part-select offsets, which the bench
simulator evaluates differently. They are now written as decoders, and the
check passed.

The surviving mutants of this run were the TAP's Pause-IR exit, a redundant
term of the ingress BIST hold, a lane table's BIST read enable, the ingress
idle flag, a register of the update unit never reset, a lane's phase-ready
term, port 2's minimum-step write and a lane's clock-enable extension. They
get better tests next.

The project's own checks in CI were each run once on a bad input before this
run, and each failed with exit 1:

- The floorplan check, on a copy of the placed database with the clip list
  turned R90 and moved into the notch and one cell's VDD pin cut, failed six
  items: orientation, grid, inside the L, supply pins, and the power grid of
  both rails.
- The constraint check, with an SDC holding a misspelt port, reported one
  name that matches nothing.
- The constraint check, with an SDC missing the test-pin budgets, listed 13
  inputs without a delay and 6,048 unconstrained endpoints.
