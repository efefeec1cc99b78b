# Listowel-TRE

Listowel-TRE is a four-port ADSL2+ tone-reservation peak-reduction engine. It
takes time-domain DMT symbols of 1,024 samples from an IFFT engine, runs up to
three iterations of clip detection, projection onto the port's reserved tones
and correction on each symbol, and sends the symbol on with a lower crest
factor. It is hardened in IHP SG13G2 as two blocks from one RTL, each laid
out as an L beside the IFFT engine:

- `listowel_tre`, with eight MAC lanes and twelve SRAM macros, for three
  iterations a symbol. One layout is signed off at two speed grades: 120 MHz,
  the specification's clock, and 140 MHz for the faster members of the chip
  family.
- `listowel_tre_6lane`, the derivative with six MAC lanes and ten SRAM
  macros, for chips that run two iterations a symbol, signed off at 120 MHz.
  Its metal revision, `listowel_tre_6lane-eco`, stores an iteration count of
  3 as 2 and is the derivative's hand-off.

Both blocks carry groups of spare cells in their base layers for later
metal-only changes and decap cells on their free sites, and the current
density of both supply grids is judged against the kit's limits.

The specification is in [doc/specification.rst](doc/specification.rst)
(section 13 for the derivative, section 14 for the spares and the metal
revision, section 15 for current density, section 16 for the decap cells) and the ports and registers of
both blocks in [doc/interface.rst](doc/interface.rst).

<img src="doc/images/listowel_tre_routed.png" width="360" alt="Routed layout">

*The routed eight-lane layout of release 1.7.1 (run r49): lane tables in
two columns at the lower left, symbol buffers under the notch, clip list
at the top left. The derivative's routed layout is
[doc/images/listowel_tre_6lane_routed.png](doc/images/listowel_tre_6lane_routed.png).*

## Status

This is **release 1.7.1**, a repair of the memory BIST handshake in the
RTL of both blocks, laid out again:

- A request that falls while March C- runs withdraws that run for good:
  the run completes unacknowledged even if the request rises again before
  it ends, and a request that is high again by then starts a March C- of
  its own, with the ingress still held (Interface 7.4). Release 1.7
  acknowledged the new request with the withdrawn run.
- BIST_STATUS keeps the fail flags of the last reported BIST through
  `rst_n` alone; only a new request or `jtag_trst_n` clears them. The core
  writes its fail vector only at the end of a run and no longer resets it,
  and the TAP loads it once, on the rising edge of its synchronized
  acknowledge. Release 1.7 cleared or kept the flags by handshake phase.
- Done reads 1 from the tck edge after the flags are loaded. In release
  1.7 a capture on the loading edge read done = 1 with the flags of the
  earlier BIST.

The bench has a run for each (`bist_rerequest`, `bist_reset`, riding on
two of the sign-off's twelve bench entries, so the sign-off runs them on
the synthesized and final netlists too), and `make bist-status-race`, in
CI, captures BIST_STATUS on every tck edge around the flag load. Each
fails on release 1.7's RTL and passes on the repair (runs r46 and r47).
The Interface, the specification and the integration notes state the new
rules, with nine further places of the Interface and the specification
made exact.

Both blocks were laid out again from synthesis by the committed scripts;
floorplan, pins, grid and feeds are unchanged. The clock tree script was
mended for the new placements (run r47): the trunk drives two repeaters at
the top of the tree, the read registers' leaves lag the others by their
delay buffer alone, and the group balance is tighter. A stage on the routed
eight-lane layout then widens the clock leaves that arrive after 1.78 ns on
the sign-off's own extraction (`make clock-eco`, run r49), since the
routed latest sink had missed the 1.8 ns aim by 6 ps. The metal
revision's ECO was made again on the new derivative base with a new search
for IDCODE bit 27's capture term, and a spare copy of that term's gate
keeps its fanout within the kit's limit. `make signoff` schedules its four
runs by their measured peak memory, two at a time on the project's
machine, after three side by side ran out of memory.

`make signoff` from a clean checkout of commit 70e6cc3 (run r50) passed,
with no flags, in 171 minutes: SIGNOFF PASS for all four configurations
(32 checks each, the record check among them), 0 failed own checks for
each of the three layouts, and the hand-off views written and read back.
This signs off release 1.7.1. The command's release bars (`signoff run
--release`) have not been run on these layouts; release 1.7 (commit
cc25c2a) is the last release that passed them.

Run r49, the same command on commit 9119438, built the same layouts and
gave every configuration SIGNOFF PASS and 0 failed own checks, but failed
its memory guard: the derivative's run peaked 25% above the figure that
run r48 had measured. Commit 70e6cc3 renewed the memory table from both
runs and raised the schedule's budget to 80% of the machine's memory; it
changes no design, layout or sign-off input. The figures below are run
r49's. [signoff/pending](signoff/pending) holds one row of the
project's own: with decap cells the sign-off's static analysis carries the
rail current through the cells' supply pins (design review R33), so the
analysis of each layout with spares, the same grid without decap cells,
stands in for the drop and the current density.
The runs are recorded in [runs/](runs/README.rst).

The table gives each configuration's figures against the specification's
targets (run r49 unless another run is named). Where the derivative's goal
differs, it is given in its column.

| Target | Specification | `listowel_tre` 120 MHz | `listowel_tre_140` | `listowel_tre_6lane` 120 MHz | metal revision `listowel_tre_6lane-eco` |
|---|---|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.25 ns uncertainty | 8.33 ns; 7.14 ns | +1.260 ns | +0.070 ns | +1.161 ns | +1.161 ns |
| Hold at slow and fast, 0.05 ns uncertainty | met | +0.062 ns (fast) | the same | +0.013 ns (fast) | +0.013 ns (fast) |
| Scan shift on the core tree | 50 MHz | setup +1.266 ns | the same | setup +1.123 ns | setup +1.123 ns |
| tck | 25 MHz, asynchronous | crossings bounded to 8.33 ns | to 7.14 ns | to 8.33 ns | to 8.33 ns |
| Modes | func, shift, capture, mbist | all four met at slow, typical and fast | the same | the same | the same |
| Ingress input, egress output delay | 3.3 ns, 4.2 ns | met against the mean clock arrival | met | met | met |
| Test pins | 40% of the tck period | met | met | met | met |
| Skew within clk_core, macro clock pins included | 0.6 ns | 0.444 / 0.312 / 0.234 ns (slow, typical, fast; own script) | the same | 0.564 / 0.342 / 0.208 ns | 0.564 / 0.342 / 0.208 ns |
| Latest clk_core sink at 120 MHz, slow corner | 1.8 ns (specification section 6.1) | 1.774 ns (own script) | not judged at 140 MHz | not judged | not judged |
| Utilization on the L-shaped core, spares included | 52 +- 2% (at most 54.0%) | 53.89% (own script) | the same layout | 53.07% | 53.07% |
| Die area (bounding box) | 3,834,000 um2; derivative 3,486,600 um2 | 3,834,000 um2 (2,130 x 1,800 um) | the same | 3,486,600 um2 (1,937 x 1,800 um) | the same |
| Virus power, decap leakage included | | 72.28 mW | 84.30 mW | 57.92 mW | 58.09 mW (two iterations) |
| Clock power (`clock_power_mw`) | | 6.34 mW | 7.39 mW | 5.38 mW | 5.39 mW |
| Static IR drop at the virus power, the same grid without decap cells (stand-in, R33) | 1.6% per rail | 0.65% VDD, 0.59% VSS | 0.76%, 0.69% | 0.49%, 0.40% | not run |
| Static IR drop at 1.25 x virus power, the same | 2% per rail | 0.82%, 0.74% | 0.95%, 0.86% | 0.61%, 0.50% | not run |
| Static IR drop at the virus power, the sign-off's analysis with decap cells (R33) | 1.6% per rail | 0.65%, 0.57% | 0.75%, 0.67% | 0.46%, 0.38% | 0.46%, 0.38% |
| Iteration | 2,300 cycles; derivative 3,450 | 2,219 cycles (virus) | the same | 2,964 cycles | 2,964 cycles |
| Latency, uncontended | 7,200 cycles at three iterations; two below eight lanes | 6,384 cycles | the same | 5,656 cycles at two iterations | 5,656 cycles |
| Cycles per symbol, four ports | at most 7,390 | 6,373 | the same | 5,648 at two iterations | 5,648 |
| Memory BIST in simulation | passes on the final netlist | passes; each of twelve planted faults sets its own macro's flag; the withdrawn-run and `rst_n` cases pass | passes at 7.14 ns | passes; each of ten planted faults sets its own macro's flag; the withdrawn-run and `rst_n` cases pass | the same, with the clamp case |
| DRC, LVS | clean | clean, decap cells included | the same layout | clean | clean |
| Frozen against | | its own layout with spares: placement, netlist, clock tree, pins, pin order, outline, Metal1 to TopMetal1 and every via | the same | the same items | derivative with decap cells: base layers, clock tree, pins, outline |
| Decap capacitance, typical, quasi-static (own measurement) | | 2.257 nF, 67,951 cells | the same layout | 2.170 nF, 64,899 cells | the same cells |
| Free sites holding decap cells | every site the screen allows | 93.21% (none refused) | the same | 93.89% (none refused) | the same |
| Decap count against the decap stage | no unlisted loss | equal (own script) | the same | equal | equal to its base |
| Spare cells | reach about 150 um | 51 groups, 7,032.6 um2, farthest cell 155.7 um | the same layout | 49 groups, 6,756.8 um2, 141.1 um | 8 spares used |
| Current density at 1.25 x virus power, worst wire / via array, the same grid without decap cells (stand-in) | kit's average limits at 105 C | 40.9% / 22.1% | 47.7% / 25.8% | 36.6% / 24.3% | not run |
| The same, the sign-off's analysis with decap cells (R33) | | 41.6% / 21.7% | 48.5% / 25.3% | 48.4% / 23.3% | 48.6% / 23.4% |
| Window mean inside the power window | the sign-off's power within 1% | +0.00%; whole run -4.52% | +0.00%; -4.66% | +0.00%; -3.23% | -0.00%; -4.72% |
| Size | 33,000 cells planned; derivative 27,400 | 56,477 placed (561 spares), 48,151 synthesized | the same | 48,882 placed (539 spares), 41,165 synthesized | 48,882 placed, 41,190 synthesized |

The drop at 1.25 times the virus power is 1.25 times the measured static
drop, which is linear in the current. The drop maps of each rail are in
doc/images/ (`listowel_tre_ir_*.png`, `listowel_tre_140_ir_*.png`,
`listowel_tre_6lane_ir_*.png` and the metal revision's
`listowel_tre_6lane_eco_ir_*.png`, run r49), with the five feeds of the
rail. The current of each grid element against its limit at 140 MHz is
drawn in
[doc/images/listowel_tre_140_current_VDD.png](doc/images/listowel_tre_140_current_VDD.png)
and [doc/images/listowel_tre_140_current_VSS.png](doc/images/listowel_tre_140_current_VSS.png),
the spare groups of each layout in
[doc/images/listowel_tre_spares.png](doc/images/listowel_tre_spares.png),
[doc/images/listowel_tre_6lane_spares.png](doc/images/listowel_tre_6lane_spares.png)
and [doc/images/listowel_tre_6lane_eco_spares.png](doc/images/listowel_tre_6lane_eco_spares.png),
and the decap cells and plain fill of the eight-lane layout in
[doc/images/listowel_tre_decap.png](doc/images/listowel_tre_decap.png)
(all run r49).

### Current density

The worst element of each kind, over both rails, at 1.25 times the virus
power against the kit's average limits at 105 C, from the sign-off's
analysis of the eight-lane layout with decap cells (run r49), with the
analysis of the same grid without them in brackets where it was read:

| Element, worst of VDD and VSS | `listowel_tre` 120 MHz | `listowel_tre_140` |
|---|---|---|
| Metal1 followpin, 0.44 um | 40.3% (32.5%) | 47.0% |
| Metal4 macro supply pin, 2.81 um | 18.1% | 21.1% |
| Metal5 strap, ring or landing pad | 41.6% (40.9%) | 48.5% (47.7%) |
| TopMetal1 stripe, ring or feed | 10.5% | 12.2% |
| Via1 to Via4 array | 9.4% | 10.9% |
| TopVia1 array, rows summed | 21.7% (22.1%) | 25.3% (25.8%) |
| Worst VDD feed at 1.25 x | 21.23 mA | 24.76 mA |

The derivative and the metal revision: the sign-off's analysis with decap cells reads the worst wire, a Metal1 followpin, at 48.4% (48.6% in the metal revision) and the worst via array at 23.3% (23.4%); without decap cells the derivative's worst wire is a Metal5 element at 36.6% and its worst via array 24.3% (run r49).

### Spares against releases 1.3 and 1.4 (release 1.5's layouts)

The spares move no figure of the layouts beyond noise. The table compares
the layouts with spares (run r37) with releases 1.3 and 1.4 (runs r26 and
r32); slack is in ns.

| Figure | `listowel_tre` r26 | with spares r37 | `listowel_tre_6lane` r32 | with spares r37 | metal revision r37 |
|---|---|---|---|---|---|
| Setup, func / shift | +1.323 / +1.078 | +1.323 / +1.078 | +0.774 / +1.160 | +0.774 / +1.160 | +0.774 / +1.160 |
| Hold, fast corner | +0.066 | +0.066 | +0.082 | +0.082 | +0.082 |
| Skew, slow corner | 0.539 | 0.539 | 0.501 | 0.501 | 0.501 |
| Virus power | 71.88 mW | 71.88 mW | 57.66 mW | 57.67 mW | 57.84 mW |
| Static drop, worst rail | 0.69% | 0.69% | 0.45% | 0.45% | 0.45% |
| Utilization | 53.74% | 53.99% | 52.91% | 53.19% | 53.19% |

The metal revision's virus runs two iterations back to back on every port,
in a window that ends at 205,780 ns against the base's 304,607 ns, which
gives its 0.3% more power. Its setup in func is 0.2 ps lower than the
base's. The eight-lane block keeps release 1.3's targets at 120 MHz in its
configuration's goals (virus power at most 73.5 mW, clock power at most
6.5 mW, setup at least +0.730 ns and +0.819 ns in shift, hold at least
+0.039 ns), and the 140 MHz grade its locked limits.

The spare groups against the plan of specification section 14 (run r34):

| Block | Groups | Pitch | Spare area | Farthest cell outside the channel | In the channel |
|---|---|---|---|---|---|
| `listowel_tre` | 52 (3 beside units, 39 at the pitch, 10 for the reach) | 300 x 220 um | 7,170.5 um2 | 155.4 um (reach 160 um) | 237.7 um |
| `listowel_tre_6lane` | 51 | 260 x 220 um | 7,032.6 um2 | 141.9 um (reach 150 um) | 216.2 um |

### Closed in release 1.7.1

- The BIST handshake: a withdrawn March C- is never acknowledged and a
  re-request gets a run of its own (`rtl/tre_mbist.sv`); the fail flags
  survive `rst_n` alone and are loaded once, on the synchronized
  acknowledge's rising edge, with done one edge after (`rtl/tre_tap.sv`).
  The crossing's reason in the sign-off configuration states this.
- Bench runs `bist_rerequest` (withdrawn by BIST_CONTROL, `jtag_trst_n`
  and Test-Logic-Reset, done no sooner than a whole March C- after the new
  request, the ingress held until then) and `bist_reset` (a planted lane-1
  fault, `rst_n` with done at 1 and at 0), on RTL and netlists; `make
  bist-status-race` in CI. Each was seen to fail on release 1.7's RTL, the
  race run on the TAP of commit 5f107d0.
- The release equivalence proves the eight-lane netlist equal to release
  1.3's RTL with the repair applied (`patches/release_1.3_bist_repair.patch`,
  `make release-1.3-repair-patch`). It was seen to fail on a changed IDCODE.
- The sign-off's planted fault of release 1.0's TAP applies to the
  repaired TAP again.
- `make signoff` schedules its runs by `runs/signoff_memory.csv` within
  80% of the machine's memory and fails if a run's measured peak exceeds
  its figure by more than 15% (`scripts/side_by_side.py`, seen to fail on
  a job over its figure and on a failing job, and in run r49 on the
  derivative's run, which peaked 25% above run r48's figure).
- A stage on the routed eight-lane layout widens the clock leaves that
  arrive after 1.78 ns on the sign-off's extraction (`make clock-eco`):
  the latest sink came from 1.806 to 1.774 ns and the skew from 0.476 to
  0.444 ns, with setup, hold and power as they were (run r49).
- The Interface and the specification: the nine places of correction
  cycles for odd T, loading time, the configuration a symbol sees, clip
  FIFO back-pressure, port change, flags of short frames, tables after a
  withdrawn request, a held packet under a BIST, and the release of
  `jtag_trst_n`.

### Closed in release 1.7

- Decap cells on the free sites of both blocks (`make decap`), placed by a
  Metal1 site screen with the technology LEF's spacing table, the
  wide-metal rule and corner distances included; 93.1% of the eight-lane
  block's free sites and 93.8% of the derivative's hold decap cells, the
  rest being gaps of one to three sites and gap remainders. The screen was
  seen to refuse a site beside a planted wire that breaks only the
  wide-metal spacing, and to take it again without that rule (`make
  check-decap-screen-planted`). The kit's DRC and LVS pass on all three
  layouts.
- `frozen` holds each configuration to its layout with spares: placement,
  netlist, clock tree, pins, their order and the outline, and every wire
  and via from Metal1 to TopMetal1, with no exception. The metal revision
  was made again on the new derivative base; it still changes Metal2 to
  Metal5 and Via1 to Via4 only and keeps its base's decap cells.
- The decap count of each layout against the stage (`make check-decap`),
  seen to fail when the spare stage runs again on a copy of a final layout
  (`make check-decap-planted`, design review G4).
- Every slack, skew and clock arrival of all four configurations equals
  release 1.6's within 2 ps (`make check-timing-figures`, 0.0 ps in runs
  r43 and r44), and the virus power rises by the decap cells' leakage,
  which the sign-off's power counts.
- The cells' capacitance, series resistance and leakage at three corners
  (`make decap-capacitance`), with the model mode stated and cross-checked
  against the gate oxide; the fit fails on the quasi-static resistance
  (`make check-decap-capacitance-planted`, design review G3).
- The chip's part of the dynamic analysis in the integration notes, section
  4.6: decap and switched capacitance by tile (`make decap-tiles`), the
  virus's supply current in windows split at the sign-off's power window
  (`make current-windows`, design review G1), and each feed's resistance
  into the grid. The kit's density rules on the three new GDS (section 5).

### Closed in release 1.6

- Current density of both grids in all four configurations, judged by a
  check of the project's own from each configuration's sign-off run. Rows
  that cross their shape are judged at its drawn width, a TopVia1 array's
  rows are summed, the macros' own Metal4 pins come from the macro LEF as
  placed and the landing pads from the via definitions; cell stubs are
  counted and not judged. The check takes a current file only from a run
  whose `ir` check passed on the same DEF and layout, with the analysis
  log's row count and a feed sum within 0.1% of the power over the supply.
  It was seen to fail on a narrowed feed stripe, the frozen reference DEF,
  a ring row raised above its limit and a cut current file (run r39).
  Design review sections 5 and 6 list the plan's faults F1 to F5 and the
  review of the check as built, R31 and R32, all fixed.
- The feed table of the integration notes (section 4.5, `make
  feed-table`): each feed's current at 1.25 times, with the condition that
  every feed of a rail sits at one potential, the TopVia2 floor that
  10 mA per cut allows and its drop, and the drop of a full array on the
  pin, against the drop left to the chip's grid.
- The kit's density rules on the GDS of release 1.5's three layouts (run
  r39, `make density`). Activ, Metal1 to TopMetal1 and, in the eight-lane
  block, GatPoly (14.92%) lie below the kit's minimum, which the chip's
  fill covers.
- The synthesis warnings of both blocks are explained in tools/README.rst,
  and the two reads that can pass an array's end are held by bound
  assertions in every bench run (`make bounds`, in CI), each seen to fail
  on a forced bad index.
- Maps of the spare groups of each layout, with the groups that the metal
  revision uses (`make spare-map`), and of each rail's current against its
  limit (`make current-map`).

### Closed in release 1.5

- Spare cells in the base layers of both blocks. A group holds two
  inverters, a NAND2, a NOR2, an AND-OR-invert, a mux, an XOR and a
  flip-flop with reset (137.9 um2 with its three tie cells). Every input
  is tied low by the group's own tie cells, every output is open, and the
  flip-flop is held in reset with its clock tied low, out of the scan
  chains and the clock tree. The stage locks every placed cell and keeps
  the halos and the channel free while it places the spares, routes only
  the tie nets, and fills again. The floorplan check reports the groups,
  area and reach, and fails on a spare in a halo, the channel or the notch
  or on an untied input.
- `frozen` holds the eight-lane layout with spares to release 1.3's layout
  and the derivative's to release 1.4's (`make release-1.3`, `make
  release-1.4`): placement, netlist, clock tree, pins, their order and the
  outline, and TopMetal1 with its vias, with the spare groups excepted.
- The metal revision of the derivative. The clamp, the IDCODE version, the
  model and the benches are patches in eco/, and the released sources still
  build the base. The clamp case fails on release 1.4's RTL (`make
  eco-clamp-base`, in CI) and passes on the patched RTL and on the final
  netlist. Every case that sets a count of 3 has expected outputs of the
  revision in eco/cases, written by the patched generator and checked in CI.
  Both benches take the IDCODE version from the design description, and a
  wrong version fails them (run r35). The patched RTL synthesizes the
  eight-lane block to the released netlist, byte for byte (in CI).
- The ECO uses spares only: four clamps in two groups beside the iteration
  control and one mux beside the TAP for IDCODE bit 28, 23 nets rerouted.
  The sign-off proves the routed netlist equal to the patched RTL's
  synthesis, and holds the base layers, clock tree, pins and outline to the
  layout with spares. `make check-masks` compares the GDS layer by layer:
  Metal2 to Metal5 and Via1 to Via4 changed, and no base layer. The
  comparison was seen to fail on a copy with one moved inverter (`make
  check-compare-masks`).
- The integration notes' derivative tables are written by
  `scripts/pin_table.py` from the abstract.

### Open and weak

- The eight-lane block's latest clk_core sink at the slow corner keeps
  26 ps against the 1.8 ns aim of specification section 6.1 (1.774 ns,
  run r49), after the clock leaf stage widened four inverters on the
  routed layout. The stage reads the sign-off command's extraction, so a
  new layout costs one more 3-minute sign-off step before its spares go
  in, and it judges each leaf once, on the extraction before its own
  change.
- The derivative's latest clk_core sink is 1.866 ns at the slow corner,
  where specification section 13.8 asks for 1.8 ns too; its own check
  reports it and does not judge it, as for the 140 MHz grade (run r49).
  Its hold keeps +0.013 ns, from lane 1's phase register into its table's
  address input.
- The eight-lane block's spares reach every cell outside the channel within
  155.7 um, not the 150 um planned; the channel's cells are up to 254.7 um
  (eight lanes) and 220.7 um (six lanes) from a spare (run r49).
- The eight-lane utilization is 53.89%, 0.11 points under the band's edge,
  so a later ECO that adds cells in place of rewiring spares may leave the
  band.
- The ECO finds IDCODE bit 27's capture term by the structure of its input
  logic in this netlist, which differs from release 1.7's. The script
  stops if that structure differs, and the sign-off's equivalence check
  proves the result.
- The derivative's setup margin at 120 MHz is +1.161 ns; it is built for
  8.33 ns alone and has no 140 MHz grade. Its skew keeps 0.036 ns of the
  0.6 ns and its hold +0.013 ns (run r49).
- One trial of the derivative's layout, with its lane band given on make's
  command line, came to +1.297 ns of setup in the flow's estimate where the
  committed settings give +0.513 ns, from the same global placement, and
  the cause was not found (run r29). The
  committed settings build the same final DEF in every build folder.
- The margins are thin. Setup at 140 MHz keeps +0.070 ns, on a symbol
  buffer's read data, whose registers' clock the latest-sink aim holds
  back (run r47). The eight-lane hold keeps +0.062 ns, on a lane table's
  inputs (run r49).
- The tree's group balance acts on the timer's estimate before routing,
  which reads the registers' arrivals about 0.2 ns later than the
  sign-off's parasitics, so a new placement can move the routed skew. Run
  r47 saw it: any change to the tree moved the routed latest sink and the
  hold by up to 0.07 ns, more than their margins.
- The release equivalence (`make release-equivalence`) also passed
  against release 1.3's RTL without the BIST repair: a difference that
  needs a whole March C- to show lies beyond what the equivalence tool
  resolves. The bench's runs stand for the repair.
- The repaired layouts keep release 1.7's IDCODE versions (0, and 1 in the
  metal revision), so test software cannot tell them from release 1.7's by
  IDCODE.
- `scripts/bound_checks.sh` and the metal revision's clamp runs read the
  timescale file before the kit's cell models, whose own timescale then
  sets clk_core to 8.34 ns in those runs; the sign-off's bench and `make
  bist-status-race` run at 8.33 ns.
- `bist_rerequest` polls done about 130 cycles apart and does not check
  that the withdrawn run marks the tables not loaded; `bist_status_race`
  rests on every request meeting clk_core at the same phase, which only a
  probe inside the design showed, and runs on the RTL alone.
- The equivalence check of the placed netlist (`make equivalence`, in CI)
  takes the TAP update flops' scan enable from the input of the layout's
  scan-enable flop, which it holds at 0. The sign-off's equiv check proves
  the routed netlist, that flop included, equal to the synthesis.
- The sign-off's `rtl` check leaves 414 of its 20,295 compare points to
  20,000 random cycles: `energy_low` in the ingress and the lanes' `phase`
  bits. The equivalence check proves the placed netlist equal to the RTL
  with the RTL's x as either value and `scan_en` at 0 (in CI), and the
  sign-off's `equiv` proves the routed netlist equal to the synthesis.
- Size: 56,477 cells as placed, 561 of them spares, against the 33,000
  planned. The size is corrected and `LANES` stays at 8 (run r01). The
  derivative places 48,882 cells against the 27,400 planned for six lanes,
  since a lane takes about 3,300 cells, not 2,800 (run r28).
- No port can show the edge on which the instruction register changes. Only
  RTL assertions check it, in the RTL runs (run r16).
- In scan test the release of `jtag_trst_n` can reach the TAP's falling-edge
  flops one falling edge late, so chain 7 must be loaded in full after each
  release. The scan shift check runs such a release but loads the chain in
  full after it.
- Mutants that survive, with the reason for each in the specification's
  section 12.3: the ingress hold's `bist_active` term and `stream_far`
  without reset at both lane counts, and at six lanes a lane's
  `product_valid` without reset, which the first clock edge of any legal
  reset clears. The metal revision's sources keep the same three (run r35).
- The wrong-version runs of both benches were made by hand with the
  simulator (run r35); no make target repeats them.
- The equivalence check passes with the RTL's x treated as don't-care. The
  reads past the egress FIFO's end and, at six lanes, past the last lane
  result are unreachable, and bound assertions hold both in the RTL bench
  runs, not in the netlist runs.
- The current limits are the kit's at 105 C, below the block's 125 C slow
  corner, so the chip must derate them for its own mission profile. The
  worst element stands at 48.5% at 140 MHz (run r49). The feed currents hold only
  with every feed of a rail at one potential.
- Not checked: the dynamic drop (the chip's analysis, for which the block
  gives its decoupling and current data), the supply current of scan shift
  and memory BIST, the kit's density rules in the sign-off (run by hand
  with `make density` and left to the chip's fill), the current density of
  signal nets (the kit gives no RMS or peak limits) and glitch power.
- With decap cells the sign-off's static analysis carries the rail current
  through the cells' supply pins (design review R33, the pending row
  `decap_pin_current`). Run again with sign-off 1.6d on the layouts of run
  r48, its drop still reads 1.5% to 2.7% lower and its worst Metal1
  followpin at 120 MHz 40.3% against 32.5% of the limit on the same grid
  without decap cells, so the analysis of the layouts with spares stands
  in (runs r46 and r48); the metal revision has no such layout and was not
  run so.
- Counted at each clock edge, the macros' enables give about 13% more macro
  clock energy inside the power window than pricing each enable on its
  own, which the sign-off's power appears to do. If so, the virus power is
  about 5% above the signed-off figure, about 75.4 mW at 120 MHz against
  release 1.2's goal of 73.5 mW; the static drop keeps ample margin.
- The window currents reproduce the sign-off's power inside its window by
  construction, so the 1% bound checks the simulation's activity and the
  windows' coverage, not their energies; the windows before and after it
  are estimates (design review R36).
- The decap capacitance is the quasi-static models' figure, a floor; the
  RF models give 1.7 times as much, more than the drawn gate's oxide holds,
  and their series resistance is a model estimate. The incidental
  capacitance of the logic, the macros and the grid is not measured.
- The router's own grid analysis disagrees with OpenROAD's; the drop is
  judged by the sign-off command alone (run r05).

## Hand-off

`make signoff` writes the views for the chip top to build/views/NAME
(`listowel_tre`, `listowel_tre_140`, and `listowel_tre_6lane_eco` for the
derivative's metal revision): GDS, netlist, the SDC of every mode with a
top file that sets the clock, an abstract LEF clipped to the L with
TopMetal2 left free, and Liberty and SPEF for each corner. The derivative's
views are those of its metal revision and name its cell
`listowel_tre_6lane` throughout; the derivative's layout with spares is
signed off but not handed off. `make views-readback` reads the abstract and
each timing view back as the chip top would. The chip team's notes, with
every pin, the feeds, the drop budget, each feed's current and the
TopVia2 arrays it needs (section 4.5), the decoupling and supply-current
data for the chip's dynamic analysis (section 4.6), density, clocks, modes, the test
sequence and the inherited weaknesses, are in
[doc/integration.rst](doc/integration.rst). Its section 8.6 gives the
140 MHz grade, section 8.8 the derivative, section 8.9 the spare groups and
how a later ECO uses them, and section 8.10 the metal revision and the
masks it changes.

## Releases

| Release | Commit | Built by | What changed |
|---|---|---|---|
| 1.0 | 86a7126 | `make release-1.0` (that commit's own Makefile) | first signed-off layout (runs r14, r15) |
| 1.1 | 84297f7 | `make release-1.1` (that commit's `make eco`, which rebuilds 1.0) | TAP update edge, as an ECO on 1.0 (runs r16 to r18) |
| 1.2 | 2d3602e | `make release-1.2` (that commit's `make finish`) | clock tree for power, new layout (runs r19 to r23) |
| 1.3 | 804f245 | `make release-1.3` (that commit's `make finish`) | 140 MHz grade on one layout with 120 MHz (runs r24 to r27) |
| 1.4 | 27ff81d | `make release-1.4` (that commit's `make finish BLOCK=listowel_tre_6lane`) | six-lane derivative `listowel_tre_6lane`; eight-lane layout unchanged (runs r28 to r33) |
| 1.5 | 774b72b | `make signoff` | spare cells in both blocks; the derivative's metal revision as an ECO (runs r34 to r38) |
| 1.6 | 7b9063c | `make signoff` | current density of both grids in the sign-off, the feed table and density rules for the chip; no layout change (runs r39 to r41) |
| 1.7 | cc25c2a | `make signoff` | decap cells on the free sites of both blocks, every wire frozen; decoupling and supply-current data for the chip (runs r42 to r45) |
| 1.7.1 | 70e6cc3 | `make signoff` | BIST handshake repair, both blocks laid out again, late clock leaves widened on the routed eight-lane layout; the release bars not yet run (runs r46 to r50) |

Each earlier release is rebuilt from its commit into build/releases, with
that commit's Makefile, scripts and tools layer. `make signoff` builds
release 1.3 first, since the eight-lane floorplan check holds the macros to
its places, which are release 1.2's. The frozen checks compare each
layout with its own layout with spares, which the same run builds on the
way. Scripts that earlier layouts needed and the present ones do not stay
in the tree outside the build: the metal revision's ECO of releases 1.5 to
1.7 (`flow/release_1.7/metal_eco.tcl`, which ran as `flow/metal_eco.tcl`
up to commit 39073dc), and `make check-timing-figures` with
`runs/release_1.6_timing.csv`, which held release 1.7's decap cells to
release 1.6's timing in `make signoff` up to commit 39073dc.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutant checks, the bench runs of both blocks with the
range assertions bound and their fault runs, the BIST_STATUS capture race
at both lane counts and both periods with its planted TAP, synthesis and
the layout flow through placement, the project's constraint and floorplan
checks and the equivalence of the placed netlist with the RTL, for both
blocks; the equivalence of the eight-lane netlist with release 1.3's RTL
and the repair; the metal revision's checks of its sources (its cases
against the patched generator, the patched RTL's eight-lane netlist, the
clamp case failing on release 1.4's RTL, and the revision's bench,
coverage and mutants); and the early sign-off of every configuration on
its placed DEF. It ends with a count of its steps and took 56 minutes, beside run r49 (16.3 minutes alone for release 1.7) on a
clean clone of commit 9119438.

`make signoff` builds release 1.3, both layouts with their spares and
decap cells and the metal revision from a clean checkout, runs the whole
sign-off of all four configurations, then the project's own checks of the
three layouts (among them the decap count, and for every configuration
the skew, the current density and the window currents), and the hand-off
views. It starts each sign-off run only when the run's expected peak
memory from [runs/signoff_memory.csv](runs/signoff_memory.csv) fits into
80% of the machine's memory beside the runs still going, which on the
project's machine (15 cores, 47 GB) means two at a time, and it writes
each run's measured peak to build/signoff/memory.csv; it fails if a run
peaks more than 15% above its figure. The table holds the higher peak of
runs r48 and r49, 14.2 to 19.3 GB a run, since one layout's run peaked
25% higher in one run than in the other. Two runs side by side held at
most 33.5 GB together, and the machine kept at least 12.3 GB available.
In run r50 the four runs peaked at 17.1, 14.7, 15.9 and 12.3 GB and took
63 to 72 minutes each, two side by side; the largest sum of two was
29.4 GB and the machine kept at least 17.9 GB available. The whole
command took 171 minutes on 15 cores: 12 of layout, the clock leaf stage's
extraction included, 142 of sign-off and 18 of own checks and views.
With `SIGNOFF_FLAGS=--record`, which writes the runs' figures to
runs/signoff.csv, the configurations run one after the other.

Most targets take `BLOCK=listowel_tre_6lane` for the derivative, which builds
in build/synth_6lane and build/flow_6lane; the eight-lane block is the
default. The own checks and views take `BLOCK=listowel_tre_6lane_eco` for
the metal revision.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist of rtl/ |
| `make place` | layout through detailed placement |
| `make checks` | constraint, floorplan and equivalence checks of the placed design, and the generated files (design_140.json, design_6lane.json, the derivative's top and pins) against their generators |
| `make derivative-checks` | the derivative's function sign-off checks and its placed checks |
| `make early` | early sign-off of the constraints on the placed DEF |
| `make function` | sign-off checks of rtl/ that need only the sources |
| `make cts` | clock tree |
| `make finish` | layout through routing, fill and GDS |
| `make clock-eco` | the eight-lane block's late clock leaves widened on the routed layout, timed on the sign-off's extraction of it |
| `make spares` | the layout with its spare groups, from the routed layout (the eight-lane block's after `make clock-eco`) |
| `make decap` | the layout with decap cells on its free sites, from the layout with spares |
| `make check-decap` | the final layout's decap cells against the decap stage's list and report |
| `make check-decap-planted` | the spare stage run again on a copy of the final layout, which the decap count must catch |
| `make check-decap-screen-planted` | the site screen on a planted wire beside a decap, with and without the wide-metal rule |
| `make decap-capacitance` | flow/decap_cells.csv measured again in ngspice |
| `make check-decap-capacitance-planted` | the quasi-static fit, which must fail, beside the RF fit |
| `make check-timing-figures` | every slack, skew and clock arrival of a grade's run against release 1.6 (`GRADE=`); ran in `make signoff` up to commit 39073dc |
| `make current-windows` | the virus's supply current in windows over the whole run (`GRADE=`) |
| `make current-windows-planted` | the window check on a copy with one inside window removed, all four configurations |
| `make decap-tiles` | decap and switched capacitance by tile and the feed resistances, into the integration notes |
| `make decap-map` | a picture of the layout's decap cells and plain fill |
| `make eco-source`, `make eco-synth` | the patched copy of the sources for the metal revision, and its synthesis |
| `make eco-layout` | the metal revision: the ECO on the derivative's layout with spares |
| `make eco-checks` | the metal revision's checks of its sources (in CI) |
| `make eco-cases` | eco/cases written again by the patched generator |
| `make check-masks` | the metal revision's GDS against its start's, layer by layer |
| `make check-compare-masks` | the layer comparison seen to pass on a layout against itself and fail on one moved cell |
| `make signoff` | release 1.3, both layouts with spares and decap cells, the metal revision, the whole sign-off of all four configurations, the own checks, the hand-off views and their read-back |
| `make release-1.0` to `make release-1.4` | an earlier release's layout, rebuilt from its commit |
| `make release-equivalence` | the synthesized eight-lane netlist proved equal to release 1.3's RTL with the BIST repair |
| `make release-1.3-repair-patch` | patches/release_1.3_bist_repair.patch written again from the repair's commits |
| `make bist-status-race` | BIST_STATUS captured on every tck edge around the fail flags' load, both lane counts and periods, and on the TAP of commit 5f107d0, which must fail (in CI) |
| `make derivative-rtl`, `make derivative-design`, `make derivative-pins` | the derivative's top, design description and pin places written again from the eight-lane ones |
| `make pin-places` | flow/pin_places.tcl written again from release 1.1's layout |
| `make check-skew` | skew, latest sink, levels, cells and power of the clk_core tree (`GRADE=` picks the configuration's run) |
| `make views` | hand-off views of one configuration: GDS, abstract LEF, Liberty and SPEF by corner, netlist, SDC |
| `make grade-design` | design_140.json written again from design.json |
| `make views-readback` | the views read back as the chip top reads them |
| `make ir-map` | one picture of the static drop for each rail, from the sign-off run |
| `make check-current-density` | current of every grid wire and via array against the kit's limits, from the grade's sign-off run (`GRADE=` picks it) |
| `make check-current-density-planted` | the current-density check on four planted inputs beside the good one |
| `make current-map` | one picture of each rail's current against its limit, from the check's report |
| `make feed-table` | the feed table of the integration notes, from the checks' reports |
| `make density` | the kit's density rules alone on the block's GDS |
| `make spare-map` | a map of the layout's spare groups |
| `make bounds` | every bench run of both blocks with the range assertions bound, and the fault runs |
| `make scan-enable-report` | depth and insertion delay of the scan-enable trees |

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator, git, GNU patch, ngspice with the kit's models, a C++ compiler
and Python 3 with NumPy. The synthesis, layout,
simulation and equivalence tools and their versions are listed in
[tools/README.rst](tools/README.rst). `build/` holds every result and is
never committed.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| patches/ | the BIST repair as a patch on release 1.3's RTL, for the release equivalence |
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
