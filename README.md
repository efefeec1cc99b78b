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

*The routed layout of release 1.0 (run r14): lane tables in two columns at the
lower left, symbol buffers under the notch, clip list at the top left.*

## Status

This is **release 1.0**, and the design is **signed off**. `make signoff` from
a clean checkout of commit 3291b63 (run r14) gave SIGNOFF PASS with 29 checks
passed, the project's own checks all passed, and the hand-off views were
written and read back. Commit 86a7126 adds the record of that run, and is the
release commit: `signoff run signoff/listowel_tre.toml --release` on its layout
gave SIGNOFF PASS with 30 checks and the record, and so did `make signoff`
from a clean checkout of it, with every own check passed (run r15). Later
commits change documents only. [signoff/pending](signoff/pending) is empty.
The runs are recorded in [runs/](runs/README.rst), and the figures below come
from run r14.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV | 8.33 ns, 0.25 ns uncertainty | +0.730 ns (func, capture, mbist) | r14 |
| Hold at slow and fast | 0.05 ns uncertainty | +0.039 ns worst (fast), +0.166 ns (slow) | r14 |
| Scan shift on the core tree | 50 MHz | setup +0.818 ns, hold +0.039 ns | r14 |
| tck | 25 MHz, asynchronous | crossings listed, bounded to 8.33 ns | r14 |
| Modes | func, shift, capture, mbist | all four met at slow, typical and fast | r14 |
| Ingress input, egress output delay | 3.3 ns, 4.2 ns | met against the mean clock arrival | r14 |
| Test pins | 40% of the tck period | met | r14 |
| Skew within clk_core, macro clock pins included | 0.6 ns | 0.427 ns slow, 0.169 ns fast (own script) | r14 |
| Utilization on the L-shaped core | 52% | 53.9% routed (own script) | r14 |
| Die area (bounding box) | at most 3,834,000 um2 | 3,834,000 um2 | r14 |
| Static IR drop at 1.25 x virus power | 2% per rail | 0.87% VDD, 0.81% VSS (0.694% and 0.645% at 77.1 mW) | r14 |
| Iteration | at most 2,300 cycles | 2,219 cycles (virus) | r14 bench |
| Latency at three iterations | at most 7,200 cycles | 6,384 cycles | r14 bench |
| Cycles per symbol, four ports | at most 7,390 | 6,373 | r14 bench |
| Memory BIST in simulation | passes on the final netlist | passes, and each of twelve planted faults sets its own macro's flag | r14 gatesim |
| DRC, LVS | clean | clean | r14 |
| Size | about 33,000 cells planned | 55,886 placed, 47,584 synthesized; planned size corrected (r01) | r14 |

The drop at 1.25 times the virus power is 1.25 times the measured static drop,
which is linear in the current. The drop of each rail is drawn in
[doc/images/listowel_tre_ir_VDD.png](doc/images/listowel_tre_ir_VDD.png) and
[doc/images/listowel_tre_ir_VSS.png](doc/images/listowel_tre_ir_VSS.png), with
the five feeds of the rail.

### Closed in this release

- The router ends with no markers: the ingress pins keep one Metal3 spacing
  inside the notch edge (run r09).
- Shift setup went from +0.035 to +0.818 ns with a scan-enable distribution
  built from the floorplan, 2 to 7 cells deep in place of up to 16 (run r10).
- The memory BIST is seen to find a planted fault in each of the twelve
  macros, on the RTL and on both netlists; the kit's rule on A_BIST_EN is
  asserted at every macro; the configuration overlap case of the design
  review's row R12 is run (run r08).
- Hot-spot fixes in the grid hook, each with its record: rail stacks under
  the Metal5 straps (r05), second straps over the lane array (r11) and beside
  the notch corner (r12). Padding around the clock buffers did not help and
  is left out (r13).

### Open and weak

- Hold at the fast corner has +0.039 ns of margin, on an SRAM input of lane 1.
- Size: 55,886 cells as placed against the 33,000 planned. The size is
  corrected and `LANES` stays at 8 (run r01).
- Three mutants survive, with the reason for each in the specification's
  section 12.3: the ingress hold's `bist_active` term, `stream_far` without
  reset, and the lane's clock-enable extension held on.
- eqcheck passes with the RTL's x treated as don't-care; the read past the
  egress FIFO's end is unreachable.
- Not checked: the kit's density rules (left to the chip's fill), current
  density in the grid, glitch power and dynamic drop.
- laypnr's own grid analysis disagrees with OpenROAD's; the drop is judged by
  the sign-off command alone (run r05).
- The TAP updates IR and BIST_CONTROL on the rising edge leaving Update-IR and
  Update-DR, half a cycle after the standard's falling edge.

## Hand-off

`make views` writes the views for the chip top to build/views: GDS, netlist,
the SDC of every mode, an abstract LEF clipped to the L with TopMetal2 left
free, and Liberty and SPEF for each corner. `make views-readback` reads the
abstract and each timing view back as the chip top would. The chip team's
notes, with every pin, the feeds, the drop budget, density, clocks, modes,
the test sequence and the inherited weaknesses, are in
[doc/integration.rst](doc/integration.rst).

## RTL freeze

The RTL is frozen at commit 7beb6f3, and rtl/ has not changed since. The
outline that it fixes is a die of 2,130 x 1,800 um with a notch of
852 x 810 um at the upper right, whose bounding box of 3,834,000 um2 the
locked limits now hold as a goal. It holds 685,557 um2 of macros and about
808,000 um2 of placed standard cells at the freeze (856,941 um2 routed in
run r14) on an L-shaped core of 2,863,334 um2. An RTL change after the freeze names the report, review
finding or failing test that needs it.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutant checks, synthesis and the layout flow through
placement, the project's constraint and floorplan checks, equivalence of the
placed netlist with the RTL, and the early sign-off on the placed DEF. It
ends with a count of its steps and takes five to eleven minutes. `make
signoff` rebuilds the layout from a clean checkout to GDS and runs the whole
sign-off and the project's own checks, in about 25 minutes on 8 cores
(`SIGNOFF_FLAGS=--record` writes the run's figures to runs/signoff.csv).

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in build/synth |
| `make place` | layout through detailed placement in build/flow |
| `make checks` | constraint, floorplan and equivalence checks of the placed design |
| `make early` | early sign-off of the constraints on the placed DEF |
| `make function` | sign-off checks that need only the sources |
| `make finish` | layout through routing, fill and GDS |
| `make signoff` | layout to GDS, the whole sign-off run, the own checks, the hand-off views and their read-back |
| `make views` | hand-off views in build/views: GDS, abstract LEF, Liberty and SPEF by corner, netlist, SDC |
| `make views-readback` | the views read back as the chip top reads them |
| `make ir-map` | one picture of the static drop for each rail, from the sign-off run |
| `make scan-enable-report` | depth and insertion delay of the scan-enable trees |

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator and Python 3 with NumPy. The synthesis, layout, simulation and
equivalence tools and their versions are listed in
[tools/README.rst](tools/README.rst). `build/` holds every result and is
never committed.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact reference model and the generator of the bench's case files |
| tests/cases/ | stimulus and expected output of each bench run, generated |
| constraints/ | SDC by mode, clock and interface |
| flow/ | layout flow settings and the floorplan, grid, pin and scan hooks |
| scripts/ | the project's own checks and layout utilities |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table and records of the runs |
| tools/ | tool layer of the build |
