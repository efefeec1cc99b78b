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

*The routed layout of run r04 (commit 8a15e89): lane tables in two columns at
the lower left, symbol buffers under the notch, clip list at the top left.*

## Status

The design is **not signed off**. The whole sign-off run on the routed GDS
(run r04) passes every check but the static IR drop, which is 2.98% on VDD
and 3.39% on VSS against 1.6%, and the record check, which needs its first
row. The crossings failed in that run for want of entries and pass with the
entries now listed. The open items stand in [signoff/pending](signoff/pending),
and the runs are recorded in [runs/](runs/README.rst). Figures below come
from run r04 unless the table names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup, slow corner, OCV | 8.33 ns, 0.25 ns uncertainty | +0.501 ns func, +0.434 ns worst mode (shift) | r04 |
| Hold at slow and fast | 0.05 ns uncertainty | +0.027 ns worst (fast, shift and capture) | r04 |
| Scan shift on the core tree | 50 MHz | setup +0.434 ns, hold +0.027 ns | r04 |
| tck | 25 MHz, asynchronous | crossings listed and bounded to 8.33 ns | r04 |
| Modes | func, shift, capture, mbist | all four timed at slow, typical and fast | r04 |
| Ingress input, egress output delay | 3.3 ns, 4.2 ns | met against the mean clock arrival | r04 |
| Test pins | 40% of the tck period | met | r04 |
| Skew within clk_core, macro clock pins included | 0.6 ns | 0.225 ns slow, 0.114 ns fast (own script) | r04 |
| Utilization on the L-shaped core | 52% | 53.4% (own script) | r04 |
| Static IR drop at 1.25 x virus power | 2% per rail (1.6% at virus power) | 2.98% VDD, 3.39% VSS at 76.5 mW, **open** | r04 |
| Iteration | at most 2,300 cycles | 2,219 cycles (virus) | r04 bench |
| Latency at three iterations | at most 7,200 cycles | 6,384 cycles | r04 bench |
| Cycles per symbol, four ports | at most 7,390 | 6,373 | r04 bench |
| Memory BIST in simulation | passes on the final netlist | passes on the final netlist | r04 gatesim |
| DRC, LVS | clean | clean | r04 |
| Size | about 33,000 cells planned | 55,311 placed, 47,584 synthesized; planned size corrected (r01) | r04 |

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
| `make finish` | layout through routing, fill and GDS |
| `make signoff` | layout to GDS, the whole sign-off run and the own checks |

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
