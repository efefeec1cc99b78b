# Listowel-TRE

Listowel-TRE is a four-port ADSL2+ tone-reservation peak-reduction engine. It
takes time-domain DMT symbols of 1,024 samples from an IFFT engine, runs up to
three iterations of clip detection, projection onto the port's reserved tones
and correction on each symbol, and sends the symbol on with a lower crest
factor. It is one hardened block, `listowel_tre`, in IHP SG13G2 at 120 MHz,
with eight MAC lanes and twelve SRAM macros, laid out as an L beside the IFFT
engine. The specification is in [doc/specification.rst](doc/specification.rst)
and the ports and registers in [doc/interface.rst](doc/interface.rst).

<img src="doc/images/listowel_tre_routed.png" width="360" alt="Routed layout">

*The routed layout of release 1.2 (run r22): lane tables in two columns at the
lower left, symbol buffers under the notch, clip list at the top left.*

## Status

This is **release 1.2**, a new layout of release 1.1's design with a clock
tree designed from the floorplan for power. The RTL, outline, pins, macros
and grid are those of release 1.1. `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
6a25299 (run r22) gave SIGNOFF PASS with 31 checks, the fault check and the
frozen check against release 1.1 included, passed every own check and read
the views back at every corner. Commit 2d3602e adds the record of that run
and is the release commit. On its layout, `signoff run
signoff/listowel_tre.toml --release` gave SIGNOFF PASS with 32 checks and
the record 21 of 21, and `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of it gave SIGNOFF PASS with 31 checks, passed every own check and
built the same layout (run r23). Later commits change documents only. Every
target of the release is met, with the figures below from run r22.
[signoff/pending](signoff/pending) is empty, and the runs are recorded in
[runs/](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV | 8.33 ns, 0.25 ns uncertainty | +0.884 ns (func, capture, mbist) | r22 |
| Hold at slow and fast | 0.05 ns uncertainty | +0.041 ns worst (fast), +0.254 ns (slow) | r22 |
| Scan shift on the core tree | 50 MHz | setup +1.124 ns, hold +0.041 ns | r22 |
| tck | 25 MHz, asynchronous | crossings listed, bounded to 8.33 ns | r22 |
| Modes | func, shift, capture, mbist | all four met at slow, typical and fast | r22 |
| Ingress input, egress output delay | 3.3 ns, 4.2 ns | met against the mean clock arrival | r22 |
| Test pins | 40% of the tck period | met | r22 |
| Skew within clk_core, macro clock pins included | 0.6 ns | 0.551 ns slow, 0.289 ns fast (own script) | r22 |
| Utilization on the L-shaped core | 52% | 53.7% routed (own script) | r22 |
| Die area (bounding box) | at most 3,834,000 um2 | 3,834,000 um2 | r22 |
| Static IR drop at 1.25 x virus power | 2% per rail | 0.88% VDD, 0.74% VSS (0.705% and 0.589% at 72.3 mW) | r22 |
| Iteration | at most 2,300 cycles | 2,219 cycles (virus) | r22 bench |
| Latency at three iterations | at most 7,200 cycles | 6,384 cycles | r22 bench |
| Cycles per symbol, four ports | at most 7,390 | 6,373 | r22 bench |
| Memory BIST in simulation | passes on the final netlist | passes, and each of twelve planted faults sets its own macro's flag | r22 gatesim |
| DRC, LVS | clean | clean | r22 |
| Size | about 33,000 cells planned | 56,051 placed, 47,812 synthesized; planned size corrected (r01) | r22 |

The drop at 1.25 times the virus power is 1.25 times the measured static drop,
which is linear in the current. The drop of each rail is drawn in
[doc/images/listowel_tre_ir_VDD.png](doc/images/listowel_tre_ir_VDD.png) and
[doc/images/listowel_tre_ir_VSS.png](doc/images/listowel_tre_ir_VSS.png), with
the five feeds of the rail.

### Targets of release 1.2

Release 1.2 had the targets below against release 1.1 (run r17). The
clock figures come from the project's skew script, which reads every pin
of the tree, and the tree's power from the sign-off's power of each
instance on the virus.

| Figure | Release 1.1 (r17) | Target | Release 1.2 (r22) |
|---|---|---|---|
| Virus power (`power_mw`) | 77.14 mW | at most 73.5 mW | 72.28 mW |
| clk_core tree power: buffers, inverters, clock gates | 11.31 mW | at most 6.5 mW | 6.12 mW |
| Latest clk_core sink, slow corner, macro clock pins included | 2.73 ns | at most 1.8 ns | 1.623 ns |
| Skew within clk_core, macro clock pins included | 0.427 ns | within 0.6 ns | 0.551 ns |
| Setup, slow corner, func, capture and mbist | +0.730 ns | at least +0.730 ns | +0.884 ns |
| Setup, slow corner, shift | +0.819 ns | at least +0.819 ns | +1.124 ns |
| Hold, fast corner, every mode | +0.039 ns | at least +0.039 ns | +0.041 ns |

The tree before and after is compared below.

| Tree figure | Release 1.1 (r17) | Release 1.2 (r22) |
|---|---|---|
| Cells on the clk_core tree, clock gates and the TAP's mux included | 2,151 | 1,003 |
| Leaf drivers, and cells above them | 1,217, 934 | 832, 171 |
| Levels, port to sink | 27 to 33 | 4 to 6 |
| Insertion delay, slow corner | 2.389 to 2.811 ns (flow's parasitics) | 1.072 to 1.623 ns |
| Skew, slow and fast corner | 0.427 and 0.168 ns | 0.551 and 0.289 ns |
| Tree power: leaf drivers, above them, clock gates | 5.27, 5.97, 0.06 mW | 3.89, 2.17, 0.07 mW |
| Virus power | 77.14 mW | 72.28 mW |

Release 1.1's cell, level and delay figures are the skew script's on its
layout with the flow's parasitics, since its sign-off parasitics are not
kept. Its tree power is the same script on its sign-off power table.

### Closed in this release

- The clock tree is built by the project's own script from the placed
  sinks (specification, section 6.1), and every target of the release is
  met (run r22). Design choices and the trials behind them are in run r19.
- Release 1.1's TAP change is folded into rtl/, tb/ and constraints/. The
  synthesized netlist of the folded sources is proved equal to release
  1.1's patched RTL (`make release-equivalence`, in CI), and the bench's
  fault check still fails on release 1.0's TAP, now as a patch on rtl/.
- The pins, their order and the outline are release 1.1's, as the
  sign-off's frozen check shows, and the macros stand where release 1.1 has
  them (own floorplan check). The chip keeps release 1.1's abstract.

### Open and weak

- The margins of release 1.2 are thin: the skew keeps 0.049 ns of its
  0.6 ns, hold at the fast corner is +0.041 ns against the release's target of
  +0.039 ns, on a data input of a lane's twiddle table, and the worst
  clock-pin slew at the typical corner is 143.3 ps against the sign-off's
  150 ps (run r22).
- The tree balances its groups by the count of cells, not by delay, so the
  registers of one group spread by 0.2 to 0.3 ns at the slow corner, and
  the symbol buffers and the clip list are clocked about two stages ahead
  of their registers by design (run r19).
- The capture mode's setup repair runs in a session of its own after the
  tree and rewrites the tree stage's database, with a marker file beside it
  (`flow/capture_repair.tcl`).
- The equivalence check of the placed netlist (`make equivalence`, in CI)
  takes the TAP update flops' scan enable from the input of the layout's
  scan-enable flop, which it holds at 0. The sign-off's equiv check proves
  the routed netlist, that flop included, equal to the synthesis.
- The sign-off's `rtl` check leaves 413 of its 20,295 compare points to
  20,000 random cycles: `energy_low` in the ingress and the lanes' `phase`
  bits (run r22). The equivalence check proves the placed netlist equal to
  the RTL with the RTL's x as either value and `scan_en` at 0 (in CI), and
  the sign-off's `equiv` proves the routed netlist equal to the synthesis.
- Size: 56,051 cells as placed against the 33,000 planned. The size is
  corrected and `LANES` stays at 8 (run r01).
- No port can show the edge on which the instruction register changes. Only
  RTL assertions check it, in the RTL runs (run r16).
- In scan test the release of `jtag_trst_n` can reach the TAP's falling-edge
  flops one falling edge late, so chain 7 must be loaded in full after each
  release. The scan shift check runs such a release but loads the chain in
  full after it.
- Three mutants survive, with the reason for each in the specification's
  section 12.3: the ingress hold's `bist_active` term, `stream_far` without
  reset, and the lane's clock-enable extension held on.
- The equivalence check passes with the RTL's x treated as don't-care; the
  read past the egress FIFO's end is unreachable.
- Not checked: the kit's density rules (left to the chip's fill), current
  density in the grid, glitch power and dynamic drop.
- The router's own grid analysis disagrees with OpenROAD's; the drop is
  judged by the sign-off command alone (run r05).

## Hand-off

`make views` writes the views of release 1.2 for the chip top to
build/views: GDS, netlist, the SDC of every mode, an abstract LEF clipped to
the L with TopMetal2 left free, and Liberty and SPEF for each corner.
`make views-readback` reads the abstract and each timing view back as the
chip top would. The chip team's notes, with every pin, the feeds, the drop
budget, density, clocks, modes, the test sequence and the inherited
weaknesses, are in [doc/integration.rst](doc/integration.rst). Its section
8.5 lists what the chip team must change from release 1.1.

## Releases

| Release | Commit | Built by | What changed |
|---|---|---|---|
| 1.0 | 86a7126 | `make release-1.0` (that commit's own Makefile) | first signed-off layout (runs r14, r15) |
| 1.1 | 84297f7 | `make release-1.1` (that commit's `make eco`, which rebuilds 1.0) | TAP update edge, as an ECO on 1.0 (runs r16 to r18) |
| 1.2 | 2d3602e | `make signoff` | clock tree for power, new layout (runs r19 to r23) |

Each earlier release is rebuilt from its commit into build/releases, with
that commit's Makefile, scripts and tools layer. `make signoff` builds
release 1.1 first, since the frozen check and the floorplan check compare
with its layout.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutant checks, synthesis and the layout flow through
placement, the project's constraint and floorplan checks, equivalence of
the placed netlist with the RTL and of the synthesized netlist with release
1.1's RTL, and the early sign-off on the placed DEF. It ends with a count
of its steps and took 6 minutes on a clean clone. `make signoff` builds the
layout and release 1.1 from a clean checkout and runs the whole sign-off,
the project's own checks and the hand-off views, in about 28 minutes
on 8 cores (`SIGNOFF_FLAGS=--record` writes the run's figures to
runs/signoff.csv).

| Command | Result |
|---|---|
| `make synth` | synthesized netlist of rtl/ in build/synth |
| `make place` | layout of rtl/ through detailed placement in build/flow |
| `make checks` | constraint, floorplan and equivalence checks of the placed design |
| `make early` | early sign-off of the constraints on the placed DEF |
| `make function` | sign-off checks of rtl/ that need only the sources |
| `make cts` | clock tree and the capture-mode setup repair |
| `make finish` | layout of rtl/ through routing, fill and GDS |
| `make signoff` | the layout, release 1.1's layout, the whole sign-off run, the own checks, the hand-off views and their read-back |
| `make release-1.0`, `make release-1.1` | an earlier release's layout, rebuilt from its commit |
| `make release-equivalence` | the synthesized netlist proved equal to release 1.1's patched RTL |
| `make pin-places` | flow/pin_places.tcl written again from release 1.1's layout |
| `make check-skew` | skew, latest sink, levels, cells and power of the clk_core tree |
| `make views` | hand-off views in build/views: GDS, abstract LEF, Liberty and SPEF by corner, netlist, SDC |
| `make views-readback` | the views read back as the chip top reads them |
| `make ir-map` | one picture of the static drop for each rail, from the sign-off run |
| `make scan-enable-report` | depth and insertion delay of the scan-enable trees |

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator, git, GNU patch and Python 3 with NumPy. The synthesis, layout,
simulation and equivalence tools and their versions are listed in
[tools/README.rst](tools/README.rst). `build/` holds every result and is
never committed.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench, and the scan and four-state benches |
| model/ | bit-exact reference model and the generator of the bench's case files |
| tests/cases/ | stimulus and expected output of each bench run, generated |
| tests/faults/ | faults that the sign-off plants to see a check fail |
| constraints/ | SDC by mode, clock and interface |
| flow/ | layout flow settings, the floorplan, grid, pin, scan and clock tree hooks |
| scripts/ | the project's own checks and layout utilities |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table and records of the runs |
| tools/ | tool layer of the build |
