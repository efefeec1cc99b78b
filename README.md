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

*The routed layout of runs r06 and r07 (commit 1804052): lane tables in two columns at
the lower left, symbol buffers under the notch, clip list at the top left.*

## Status

The design is **signed off**. `make signoff` from a clean checkout of
commit b0c7ec3 (run r07), and again of commit 7d70c5b with the hand-off
views, gives SIGNOFF PASS, with 30 checks passed and the record within 2% of
run r06, and the project's own checks all pass on the same layout. Later
commits change documents only. [signoff/pending](signoff/pending) is empty. The runs are
recorded in [runs/](runs/README.rst), and the figures below come from runs
r06 and r07, which built the same layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV | 8.33 ns, 0.25 ns uncertainty | +0.609 ns (func, capture, mbist) | r06 |
| Hold at slow and fast | 0.05 ns uncertainty | +0.054 ns worst (fast) | r06 |
| Scan shift on the core tree | 50 MHz | setup +0.035 ns, hold +0.054 ns | r06 |
| tck | 25 MHz, asynchronous | crossings listed, bounded to 8.33 ns | r06 |
| Modes | func, shift, capture, mbist | all four met at slow, typical and fast | r06 |
| Ingress input, egress output delay | 3.3 ns, 4.2 ns | met against the mean clock arrival | r06 |
| Test pins | 40% of the tck period | met | r06 |
| Skew within clk_core, macro clock pins included | 0.6 ns | 0.154 ns slow, 0.071 ns fast (own script) | r06 |
| Utilization on the L-shaped core | 52% | 52.2% placed, 53.4% routed (own script) | r05, r06 |
| Static IR drop at 1.25 x virus power | 2% per rail (1.6% at virus power) | 0.73% VDD, 0.69% VSS at 76.6 mW | r06 |
| Iteration | at most 2,300 cycles | 2,219 cycles (virus) | r06 bench |
| Latency at three iterations | at most 7,200 cycles | 6,384 cycles | r06 bench |
| Cycles per symbol, four ports | at most 7,390 | 6,373 | r06 bench |
| Memory BIST in simulation | passes on the final netlist | passes on the final netlist | r06 gatesim |
| DRC, LVS | clean | clean | r06 |
| Size | about 33,000 cells planned | 55,258 placed, 47,584 synthesized; planned size corrected (r01) | r06 |

The static drop of the virus is drawn in
[doc/images/listowel_tre_ir_virus.png](doc/images/listowel_tre_ir_virus.png).

## RTL freeze

The RTL is frozen at commit 7beb6f3, and rtl/ has not changed since. The
outline that it fixes is a die of 2,130 x 1,800 um with a notch of
852 x 810 um at the upper right, which holds 685,557 um2 of macros and about
808,000 um2 of placed standard cells (843,000 um2 routed) on an L-shaped core
of 2,863,334 um2. An RTL change after the freeze names the report, review
finding or failing test that needs it.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutant checks, synthesis and the layout flow through
placement, the project's constraint and floorplan checks, equivalence of the
placed netlist with the RTL, and the early sign-off on the placed DEF. It
ends with a count of its steps and takes six to eleven minutes. `make
signoff` rebuilds the layout from a clean checkout to GDS and runs the whole
sign-off and the project's own checks, in about 25 minutes on 8 cores.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in build/synth |
| `make place` | layout through detailed placement in build/flow |
| `make checks` | constraint, floorplan and equivalence checks of the placed design |
| `make early` | early sign-off of the constraints on the placed DEF |
| `make function` | sign-off checks that need only the sources |
| `make finish` | layout through routing, fill and GDS |
| `make signoff` | layout to GDS, the whole sign-off run, the own checks and the hand-off views |
| `make views` | hand-off views in build/views: GDS, abstract LEF, Liberty and SPEF by corner, netlist, SDC |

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
