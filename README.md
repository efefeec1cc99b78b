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

*The routed layout of release 1.1 (run r17): lane tables in two columns at the
lower left, symbol buffers under the notch, clip list at the top left.*

## Status

This is **release 1.1**, and the design is **signed off**. Release 1.1 differs
from release 1.0 in one respect: the test access port now updates its
instruction register and BIST_CONTROL on the falling edge of `jtag_tck`, as
IEEE 1149.1 requires. The change was made as a functional ECO on the signed-off
layout of release 1.0, not as a new layout (run r16).

`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit c984295
(run r17) rebuilt release 1.0, ran the ECO on it and gave SIGNOFF PASS with 30
checks, and every own check passed. Commit 84297f7 adds the record of that
run and is the release commit. From a clean checkout of it, `make signoff
SIGNOFF_FLAGS=--record` gave SIGNOFF PASS with 31 checks, the fault check
included, passed every own check and read the views back, and
`signoff run signoff/listowel_tre_eco.toml --release` on that layout gave
SIGNOFF PASS with 32 checks and the record 21 of 21 (run r18). Later commits
change documents only. The figures below come from run r17, whose layout
equals that of run r18. [signoff/pending](signoff/pending) is empty, and the
runs are recorded in [runs/](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV | 8.33 ns, 0.25 ns uncertainty | +0.730 ns (func, capture, mbist) | r17 |
| Hold at slow and fast | 0.05 ns uncertainty | +0.039 ns worst (fast), +0.164 ns (slow) | r17 |
| Scan shift on the core tree | 50 MHz | setup +0.819 ns, hold +0.039 ns | r17 |
| tck | 25 MHz, asynchronous | crossings listed, bounded to 8.33 ns | r17 |
| Modes | func, shift, capture, mbist | all four met at slow, typical and fast | r17 |
| Ingress input, egress output delay | 3.3 ns, 4.2 ns | met against the mean clock arrival | r17 |
| Test pins | 40% of the tck period | met | r17 |
| Skew within clk_core, macro clock pins included | 0.6 ns | 0.427 ns slow, 0.168 ns fast (own script) | r17 |
| Utilization on the L-shaped core | 52% | 53.9% routed (own script) | r17 |
| Die area (bounding box) | at most 3,834,000 um2 | 3,834,000 um2 | r17 |
| Static IR drop at 1.25 x virus power | 2% per rail | 0.87% VDD, 0.81% VSS (0.694% and 0.645% at 77.1 mW) | r17 |
| Iteration | at most 2,300 cycles | 2,219 cycles (virus) | r17 bench |
| Latency at three iterations | at most 7,200 cycles | 6,384 cycles | r17 bench |
| Cycles per symbol, four ports | at most 7,390 | 6,373 | r17 bench |
| Memory BIST in simulation | passes on the final netlist | passes, and each of twelve planted faults sets its own macro's flag | r17 gatesim |
| DRC, LVS | clean | clean | r17 |
| Size | about 33,000 cells planned | 55,893 placed, 47,812 synthesized; planned size corrected (r01) | r17 |

The drop at 1.25 times the virus power is 1.25 times the measured static drop,
which is linear in the current. The drop of each rail is drawn in
[doc/images/listowel_tre_ir_VDD.png](doc/images/listowel_tre_ir_VDD.png) and
[doc/images/listowel_tre_ir_VSS.png](doc/images/listowel_tre_ir_VSS.png), with
the five feeds of the rail.

### Closed in this release

- The TAP takes a new instruction on the falling edge of `jtag_tck` in
  Update-IR and a new BIST request on the falling edge in Update-DR, and
  Test-Logic-Reset acts on the falling edge too. A bench check, run in CI,
  stops `jtag_tck` at these edges. It fails on the TAP of release 1.0, which
  the sign-off's fault check confirms in every run (run r16).
- The ECO placed 37 new cells and removed 30, moved and resized none, and
  kept the pins, the outline and the TopMetal1 grid, as the sign-off's frozen
  check shows (run r17).
- The interface now says that BIST_STATUS keeps the last fail flags after
  done falls, as both releases do.

### Open and weak

- Hold at the fast corner has +0.039 ns of margin, on an SRAM input of lane 1.
- Size: 55,893 cells as placed against the 33,000 planned. The size is
  corrected and `LANES` stays at 8 (run r01).
- The sign-off's `rtl` check leaves 415 of its 20,297 compare points to
  20,000 random cycles: `energy_low` in the ingress and the lanes' `phase`
  bits (run r17). The project's own proof (`make eco-equivalence`) covers
  them on the synthesized netlist, with the RTL's x as either value and
  `scan_en` at 0, and the sign-off's `equiv` proves the routed netlist equal
  to that netlist. On the routed netlist alone, the equivalence check ended undecided after
  1,485 s (run r16).
- No port can show the edge on which the instruction register changes. Only
  RTL assertions check it, in the RTL runs (run r16).
- In scan test the release of `jtag_trst_n` can reach the TAP's falling-edge
  flops one falling edge late, so chain 7 must be loaded in full after each
  release. The scan shift check runs such a release but loads the chain in
  full after it.
- Setup in func and mbist at the typical and fast corners fell by 0.68 and
  0.75 ns (+2.161 and +2.719 ns), on the release of `jtag_trst_n` into the
  falling-edge flops (run r17).
- Three mutants survive, with the reason for each in the specification's
  section 12.3: the ingress hold's `bist_active` term, `stream_far` without
  reset, and the lane's clock-enable extension held on.
- The equivalence check passes with the RTL's x treated as don't-care; the read past the
  egress FIFO's end is unreachable.
- Not checked: the kit's density rules (left to the chip's fill), current
  density in the grid, glitch power and dynamic drop.
- The router's own grid analysis disagrees with OpenROAD's; the drop is judged by
  the sign-off command alone (run r05).

## Hand-off

`make views` writes the views of release 1.1 for the chip top to build/views: GDS, netlist,
the SDC of every mode, an abstract LEF clipped to the L with TopMetal2 left
free, and Liberty and SPEF for each corner. `make views-readback` reads the
abstract and each timing view back as the chip top would. The chip team's
notes, with every pin, the feeds, the drop budget, density, clocks, modes,
the test sequence and the inherited weaknesses, are in
[doc/integration.rst](doc/integration.rst). Its section 8.4 lists what the
chip team must change from release 1.0.

## RTL freeze and the ECO

The RTL is frozen at commit 7beb6f3, and rtl/ has not changed since. The
outline that it fixes is a die of 2,130 x 1,800 um with a notch of
852 x 810 um at the upper right, whose bounding box of 3,834,000 um2 the
locked limits hold as a goal. It holds 685,557 um2 of macros and about
808,000 um2 of placed standard cells at the freeze (857,179 um2 routed in run
r17) on an L-shaped core of 2,863,334 um2.

Release 1.1 changes the RTL after the freeze, because the bench check of the
TAP's update edge fails on it (run r16). The change is made as an ECO. rtl/,
tb/ and the scripts of release 1.0 stay as they are, and two patches in eco/
hold the change: `eco/1_tap_update_check.patch` adds the bench check, and
`eco/2_tap_update_edge.patch` changes the TAP and its constraints. `make eco`
builds the ECO layout in these steps:

1. Release 1.0 is rebuilt from its release commit 86a7126, taken from git,
   with that commit's own Makefile, in build/eco/release-1.0.
2. The patches are applied to a copy of the sources in build/eco/source,
   and the copy is synthesized.
3. `flow/eco.tcl` copies the changed registers and their fan-in cones into
   the routed database of release 1.0, sweeps the gates left dead, places
   the new cells alone and routes the touched nets alone, and the flow's own
   steps write the final database and GDS. The patch is written to
   build/eco/patch.txt.

`signoff/listowel_tre_eco.toml` signs the ECO layout off, with the same
limits, a `[frozen]` table on the layout of release 1.0 and goals that keep
its margins. Release 1.0 itself is rebuilt and signed off by `make signoff`
in a checkout of commit 86a7126, and `make eco-start` rebuilds its layout
here.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutant checks on the sources of release 1.0 and on the
patched copy, synthesis and the layout flow through placement, the
project's constraint and floorplan checks, equivalence of the placed netlist
with the RTL and of the patched copy's synthesis with its RTL, and the early
sign-off on the placed DEF. It ends with a count of its steps and took 11
minutes on a clean clone of the release commit. `make signoff` builds the ECO layout from a clean
checkout, release 1.0 included, and runs the whole sign-off, the project's
own checks and the hand-off views, in about 26 minutes on 8 cores
(`SIGNOFF_FLAGS=--record` writes the run's figures to runs/signoff.csv).

| Command | Result |
|---|---|
| `make synth` | synthesized netlist of rtl/ in build/synth |
| `make place` | layout of rtl/ through detailed placement in build/flow |
| `make checks` | constraint, floorplan and equivalence checks of the placed design |
| `make early` | early sign-off of the constraints on the placed DEF |
| `make function` | sign-off checks of rtl/ that need only the sources |
| `make finish` | layout of rtl/ through routing, fill and GDS |
| `make eco-source` | the patched copy of the sources in build/eco/source |
| `make eco-function` | sign-off checks of the patched copy that need only the sources |
| `make eco-equivalence` | the patched copy's synthesized netlist proved equal to its RTL |
| `make eco-start` | release 1.0's layout, rebuilt from its commit |
| `make eco` | the ECO layout of release 1.1 in build/eco/flow, and its patch |
| `make signoff` | the ECO layout, the whole sign-off run, the own checks, the hand-off views and their read-back |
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
| rtl/ | SystemVerilog RTL of release 1.0, one module per file |
| eco/ | the patches of release 1.1 to the RTL, constraints and bench |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact reference model and the generator of the bench's case files |
| tests/cases/ | stimulus and expected output of each bench run, generated |
| tests/faults/ | faults that the sign-off plants to see a check fail |
| constraints/ | SDC by mode, clock and interface |
| flow/ | layout flow settings, the floorplan, grid, pin and scan hooks, and the ECO |
| scripts/ | the project's own checks and layout utilities |
| signoff/ | sign-off configurations of release 1.0 and the ECO, and the locked limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table and records of the runs |
| tools/ | tool layer of the build |
