# Listowel-TRE

Listowel-TRE is a four-port ADSL2+ tone-reservation peak-reduction engine. It
takes time-domain DMT symbols of 1,024 samples from an IFFT engine, runs up to
three iterations of clip detection, projection onto the port's reserved tones
and correction on each symbol, and sends the symbol on with a lower crest
factor. It is one hardened block, `listowel_tre`, in IHP SG13G2 at 120 MHz,
with eight MAC lanes and twelve SRAM macros, laid out as an L beside the IFFT
engine. The specification is in [doc/specification.rst](doc/specification.rst)
and the ports and registers in [doc/interface.rst](doc/interface.rst).

<img src="doc/images/listowel_tre_placed.png" width="360" alt="Placed layout">

*The placed layout of run r03 (commit 9834022): lane tables in two columns at
the lower left, symbol buffers under the notch, clip list at the top left.*

## Status

The design is **not signed off**. The RTL is complete and passes its bench,
coverage and mutant checks, and the layout is built through detailed
placement. The clock tree, routing, GDS and the whole sign-off run are not
done yet, and shift mode misses timing (runs/r02_first_placement.rst). The
figures below come from run r03 on commit 9834022 unless the table says
otherwise, and the runs are recorded in [runs/](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup, slow corner, OCV | 8.33 ns, 0.25 ns uncertainty | +0.744 ns WNS, placed, ideal clocks | r03 |
| Hold, slow and fast | 0.05 ns uncertainty | -0.504 ns at slow, placed (SRAM pins); fast not run | r03 |
| Scan shift on the core tree | 50 MHz | -9.075 ns, open | r03 |
| tck | 25 MHz, asynchronous | constrained; crossings bounded to 8.33 ns | r03 |
| Modes | func, shift, capture, mbist | all four constrained; early sign-off passes | r03 |
| Ingress input, egress output delay | 3.3 ns, 4.2 ns | constrained against the mean clock arrival | r03 |
| Test pins | 40% of the tck period | constrained | r03 |
| Skew within clk_core | 0.6 ns | not measured (no clock tree yet) | |
| Utilization on the L-shaped core | 52% | 52.3% | r03 |
| Static IR drop at 1.25 x virus power | 2% per rail | not measured | |
| Iteration | at most 2,300 cycles | 2,219 cycles (virus) | r03 bench |
| Latency at three iterations | at most 7,200 cycles | 6,384 cycles | r03 bench |
| Cycles per symbol, four ports | at most 7,390 | 6,373 | r03 bench |
| Memory BIST in simulation | passes on the final netlist | passes on RTL; final netlist not built | r03 bench |
| Size | about 33,000 cells planned | 52,355 placed, 47,571 synthesized; planned size corrected (r01) | r03 |

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutant checks, synthesis and the layout flow through
placement, the project's constraint and floorplan checks, equivalence of the
placed netlist with the RTL, and the early sign-off on the placed DEF. It
ends with a count of its steps and takes about eleven minutes.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in build/synth |
| `make place` | layout through detailed placement in build/flow |
| `make checks` | constraint, floorplan and equivalence checks of the placed design |
| `make early` | early sign-off of the constraints on the placed DEF |
| `make function` | sign-off checks that need only the sources |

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
