=============================
Listowel-TRE Specification
=============================

1. Design
=========

Listowel-TRE lowers the crest factor of ADSL2+ transmit symbols by tone
reservation. One engine serves four ports, and the central-office DSP places
each engine beside its own IFFT engine. Every symbol of 1,024 real 16-bit
samples is held in a symbol buffer while the engine runs up to three
iterations on it. Each iteration finds the samples above the port's clip
threshold, correlates their clip errors with the port's reserved tones,
rebuilds a correction on those tones in the time domain and subtracts it,
scaled by an adaptive step. Only the reserved tones change, so the data tones
leave the engine as they entered.

The engine is built in the IHP SG13G2 process at 120 MHz as one hardened
level with the top module ``listowel_tre``, and the same layout is signed
off at a 140 MHz speed grade too (section 9.1). It was planned at about 33,000
standard cells, holds about 56,500 as routed (section 17) and 12 single-port
SRAM macros. A derivative with six lanes, ``listowel_tre_6lane``, is built
from the same RTL as a block of its own (section 13). Symbols are worked one at a time in arrival order, so they
leave in the order they arrived. The ports, packets and registers are specified in the Listowel-TRE Interface. The reference
model ``model/listowel_tre_model.py`` implements section 3 exactly, and the
RTL must match it bit for bit.

2. Data flow and units
======================

Samples arrive from the IFFT on a 32-bit valid/ready stream, two samples a
beat and tagged by port. Configuration packets share that stream. The ingress
parser writes each symbol into a free symbol buffer and compares every sample
with the threshold as it arrives, so the first clip list and the clipped
energy of a symbol are ready when its last beat has been written. The work
side then iterates on the oldest loaded symbol, and the egress streamer sends
each finished symbol on a matching 32-bit stream.

The units and their modules are listed below.

=======================  ======================  ==========================================
Unit                     Module                  Function
=======================  ======================  ==========================================
Ingress parser           ``tre_ingress``         Splits samples from packets, writes the
                                                 load buffer, builds the first clip list
                                                 and the clipped energy
Buffer manager           ``tre_buffer_manager``  Owns the three symbol buffers and two
                                                 clip-list banks and grants them to the
                                                 ingress, the work side and the egress
Configuration            ``tre_config``          Per-port threshold, tones, iteration
                                                 count, step limits and reciprocal
Work side                ``tre_work``            Joins the units below to the buffer
                                                 manager
MAC lane (x ``LANES``)   ``tre_lane``            Twiddle table, phase unit, two 16 x 16
                                                 multipliers, two 24-bit accumulators
Projection               ``tre_projection``      Runs the clip list through the lanes and
                                                 fills the coefficient file
Update                   ``tre_update``          Scales and subtracts the correction,
                                                 saturates, writes the next clip list and
                                                 adapts the step
Iteration control        ``tre_iteration``       Sequences the passes and counts the
                                                 iterations
Egress streamer          ``tre_egress``          Drains a finished symbol
Memory BIST              ``tre_mbist``           One March C- sequencer, one comparator per
                                                 macro
Test access port         ``tre_tap``             IEEE 1149.1 controller and data registers
=======================  ======================  ==========================================

An iteration has a projection pass and a correction pass. In the projection
pass the lanes work on tones. Lane l holds tones l, l + ``LANES`` and so on,
and each clip entry (index n, error e) is broadcast to every lane, one entry a
cycle. Each lane forms the phase k·n mod 1024, reads the cosine and sine from
its own table and accumulates e·cos and e·sin. At the end of a slot the lane
sums are scaled by the port's reciprocal 1/T into a coefficient file of 16
tone pairs. With this scaling the correction at an isolated peak equals its
clip error, so a step of 1.0 cancels it.

In the correction pass the lanes work on samples. Lane l holds sample
g·``LANES`` + l of group g, the coefficients of one tone are broadcast each
cycle and each lane accumulates a·cos + b·sin over the tones. The update unit
reads the word of samples 2j and 2j + 1 while their lanes accumulate, takes
the two lane results one a cycle, scales each by the step, subtracts,
saturates and writes the word once. No word is read while its write is
pending. ``LANES`` is even, so a group always covers whole words. Each new
sample is compared with the threshold, every clipped sample adds its squared
error to the clipped energy, and the first 64 clipped samples in sample order
form the clip list of the next iteration.

3. Number formats and rounding
==============================

Every operation below is exact in the RTL and the model. The operator >>> is
an arithmetic shift right, which rounds toward minus infinity. sat16 clamps
to the range -32768 to 32767.

The formats are listed below.

====================  ===========================  ==========================
Quantity              Format                       Range or scale
====================  ===========================  ==========================
Sample x, y           signed, 16 bits              -32768 to 32767
Threshold th          unsigned, 15 bits            0 to 32767
Step mu               unsigned, 16 bits, Q2.14     16384 is 1.0
Clip error e          signed, 16 bits              -32768 to 32767
Clipped energy E      unsigned, 40 bits            sum of e·e, modulo 2^40
Tone index k          unsigned, 9 bits             1 to 511
Tone count T          unsigned, 5 bits             0 to 16
Reciprocal recip(T)   unsigned, 17 bits            65536 / T
Sums A, B, acc        signed, 24 bits              never wrap
Coefficients a, b     signed, 16 bits              saturated
Twiddle C[i], S[i]    16 bits, two's complement    nominally 0 to 32767
====================  ===========================  ==========================

3.1 Clip test
-------------

A sample is clipped when x > th, with e = x - th, or when x < -th, with
e = x + th. Other samples are not clipped. The clipped energy E is the sum of
e·e over every clipped sample of the symbol. It wraps modulo 2^40, which
happens only when all 1,024 samples are -32768 and th is 0. The clip list
holds the first 64 clipped samples in sample order. An entry holds the index
n in bits 25:16 and e in bits 15:0, and bits 31:26 are zero.

3.2 Twiddle lookup
------------------

The phase is p = (k·n) mod 1024 for tone k and sample n. Its bits 9:8 give
the quadrant q and bits 7:0 the table address i. The table word holds C[i] in
bits 15:0 and S[i] in bits 31:16, and both are used as 16-bit two's
complement values. The lookup gives (cos, sin) as follows:

- q = 0 gives (C, S)
- q = 1 gives (-S, C)
- q = 2 gives (-C, -S)
- q = 3 gives (S, -C)

Negation is taken modulo 2^16, so a field of -32768 negates to itself. The
nominal table holds C[i] = round(32767 cos(2πi/1024)) and
S[i] = round(32767 sin(2πi/1024)), but the engine uses whatever the host
loads.

3.3 Projection
--------------

The reciprocal of the tone count is recip(T) = floor((65536 + floor(T/2)) / T)
for T of 1 or more, so T = 1 gives 65536. For each tone t with index k_t, over
the clip entries (n_j, e_j), with cos_j and sin_j looked up at the phase
k_t·n_j:

- A_t = sum over j of ((e_j · cos_j) >>> 15)
- B_t = sum over j of ((e_j · sin_j) >>> 15)
- a_t = sat16((A_t · recip(T)) >>> 16)
- b_t = sat16((B_t · recip(T)) >>> 16)

Each product term is at most 2^15 in magnitude and a list holds 64 entries,
so the 24-bit sums never wrap.

3.4 Correction
--------------

For each sample n, with cos_t(n) and sin_t(n) looked up at the phase k_t·n:

- acc(n) = sum over t of (((a_t · cos_t(n)) >>> 15) + ((b_t · sin_t(n)) >>> 15))
- y(n) = sat16(x(n) - ((acc(n) · mu) >>> 14))

Sixteen tones give 32 terms of at most 2^15, so the 24-bit accumulator never
wraps. Each term is rounded down, so an isolated peak 1,000 over the
threshold with 16 tones and a step of 1.0 is left about 15 LSB above the
threshold after one iteration. The model's self-test
(``python3 model/listowel_tre_model.py --self-test``) checks that the residue
is at most T + 4 LSB.

3.5 Iteration schedule
----------------------

A symbol passes unchanged (bypass) when its port has T = 0, an iteration
count N = 0, or when the twiddle tables are not loaded. Otherwise the work
side runs the schedule below, starting from the clip list and the clipped
energy E built by the ingress:

1. Set mu to the initial step and E_prev to E.
2. Stop if N iterations have run or the clip list is empty. An empty list
   would leave the symbol unchanged, so stopping early saves time and gives
   the same result.
3. Project the clip list into the coefficients a and b.
4. Correct every sample, test the new samples against the threshold and
   build the next clip list and its energy E_new.
5. When E_new is not below E_prev, halve mu (mu >>> 1) and raise it to the
   minimum step if it falls below.
6. Set E_prev to E_new and return to step 2.

4. Iteration schedule and cycle counts
======================================

An iteration with T tones, C clip entries and L = ``LANES`` lanes takes
about ceil(T/L)·(C + L) cycles of projection and ceil(1024/L)·max(T', L)
cycles of correction, plus pipeline fill, where T' is T rounded up to an
even count. The work buffer then sees L accesses in every max(T', L) cycles,
which its single port can serve.

The budget at L = 8, T = 16 and C = 64 is given below. The fill and hand-off
figures are estimates. The bench measures the longest iteration at 2,219
cycles (virus run), an uncontended latency of 6,384 cycles and a mean of
6,373 cycles a symbol with four ports sustained (workload run). These
figures were measured in run r26 and again in the function run of commit
e185302.

================================  =============================  ===========
Item                              Derivation                     Cycles
================================  =============================  ===========
Projection                        ceil(16/8)·(64 + 8)            144
Correction                        ceil(1024/8)·max(16, 8)        2,048
Pipeline fill (estimate)          lane, update and list stages   30
One iteration                     sum of the above               2,222
Iteration limit                                                  2,300
Three iterations                  3 × 2,222                      6,666
Hand-offs (estimate)              clip FIFO, job start, egress   30
Latency, last in to first out     6,666 + 30                     6,696
Latency limit                                                    7,200
================================  =============================  ===========

The line sends 1,088 samples a symbol at 4.416 MS/s, so each port delivers
4,058.8 symbols per second. Four ports need one symbol every
120·10^6 / (4 × 4,058.8) = 7,391 cycles, and the project holds itself to
7,390. Loading and draining a symbol take 512 cycles each, and loading into
an idle engine takes up to 32 cycles more when the first 64 clipped samples
come densely, because the ingress writes one clip entry a cycle while a beat
brings two samples. Both overlap the work on other symbols, because three
buffers are in the pool. The symbol period is therefore set by the work side
at about 6,700 cycles, a margin of about 690 cycles (9%) on 7,390. With
fewer than 8 lanes an iteration would exceed 2,300 cycles and the third
iteration would no longer fit, which is why ``LANES`` is 8 in
``listowel_tre``. The six-lane derivative runs two iterations a symbol
instead. Its bench measures the longest iteration at 2,964 cycles, an
uncontended latency of 5,656 cycles and 5,648 cycles a symbol (run r30, and
the function run of commit e185302), against its budget in section 13.2.

5. Symbol buffers and clip list
===============================

Every memory is a single-port IHP SG13G2 macro behind a wrapper that
registers its read data beside the pins and exposes a BIST port. The access
times below are read from the kit's Liberty at the slow corner (1.08 V,
125 C) for a light load.

==================================  =====  ====================================  ========
Macro                               Count  Role                                  Access
==================================  =====  ====================================  ========
RM_IHPSG13_1P_512x32_c2_bm_bist     3      symbol buffers, 1,024 samples each    6.4 ns
RM_IHPSG13_1P_256x32_c2_bm_bist     8      quarter-wave cosine and sine, one     5.2 ns
                                           table per lane
RM_IHPSG13_1P_64x64_c2_bm_bist      1      clip list, two banks of 64 entries    5.2 ns
==================================  =====  ====================================  ========

The three symbol buffers form a pool. Each buffer carries a state (free,
loading, loaded, working, done, draining) and a port tag. The ingress takes a
free buffer, the work side takes the oldest loaded buffer and the egress the
oldest done buffer, so a finished symbol drains at once and never waits for
the next arrival. A bypassed symbol passes through the work side like any
other, so it keeps its place in the output order.

The clip list holds two banks in bits 31:0 and 63:32, written with the bit
mask. The ingress builds the first list of the symbol it loads in one bank
while the working symbol uses the other. The ingress holds its entries in a
short FIFO, since the work side has priority on the clip-list port. A buffer
becomes loaded only when that FIFO has drained, and the bank keeps the entry
count and the clipped energy with its list. A symbol starts loading only when
a buffer and a bank are free, so at most one symbol waits loaded.

6. Clocks, resets and modes
===========================

The two clocks are asynchronous to each other and are listed below.

=========  =============  =============================  ==============================
Clock      Port           Period                         Domain
=========  =============  =============================  ==============================
clk_core   ``clk_core``   8.33 ns (7.14 ns at the        everything but the TAP, and the
                          140 MHz grade), 20 ns in       TAP in scan test
                          scan shift
tck        ``jtag_tck``   40 ns                          TAP controller and its
                                                         registers in mission mode
=========  =============  =============================  ==============================

The TAP's flops are clocked through the ``tre_clock_mux`` wrapper around
``sg13g2_mux2_2``, whose select is ``test_mode``. They run on tck while
``test_mode`` is low and on clk_core while it is high, so that in scan test
chain 7 shifts on the core tree like the other chains and ``scan_en``
reaches no flop on tck. The TDO flop and the update stages of the
instruction register and BIST_CONTROL take the falling edge of the selected
clock, as IEEE 1149.1 has them. ``test_mode`` is static in every mode, so a plain mux serves. The
rule for changing it is given in the Listowel-TRE Interface.

Every crossing between the domains goes through a two-flop synchronizer
behind the ``tre_sync`` wrapper and is bounded by one clk_core period. In
scan test the TAP runs on clk_core, and these paths are timed as ordinary
clk_core paths. The BIST request and its done status cross on a four-phase
level handshake, and the fail vector is stable whenever the TAP loads it
(section 7). ``rst_n`` is asserted asynchronously and released through the
``tre_reset_sync`` wrapper in clk_core, which ``test_mode`` bypasses so that
scan controls the reset. ``jtag_trst_n`` resets the TAP asynchronously.
The reset lengths and the effect of each reset alone are given in the
Listowel-TRE Interface.

The timing modes are listed below. Their names are used by the constraints
and the sign-off limits.

=========  =========  =========  =====================================================
Mode       clk_core   TAP clock  Held by case analysis
=========  =========  =========  =====================================================
func       8.33 ns    tck        ``test_mode`` = 0, ``scan_en`` = 0, BIST-active
                                 register = 0
shift      20 ns      clk_core   ``test_mode`` = 1, with ``scan_en`` left free so
                                 that the enable tree and the clock-gate test pins
                                 are timed
capture    8.33 ns    clk_core   ``test_mode`` = 1, ``scan_en`` = 0
mbist      8.33 ns    tck        ``test_mode`` = 0, ``scan_en`` = 0, BIST-active
                                 register = 1
=========  =========  =========  =====================================================

At the 140 MHz grade, func, capture and mbist run clk_core at 7.14 ns. tck
is 40 ns in every mode. The case analysis on ``test_mode`` selects the
TAP's clock, so the mux output carries no clock of its own. The mbist mode
sets the BIST-active state at the register that drives it. No case analysis
is placed on the macros' A_BIST_EN pins, because no arc of the macros'
Liberty depends on them.

6.1 Clock tree
--------------

The clk_core tree is designed from the placed sinks and the floorplan, and
the layout builds it with its own script before the stock tree builder,
which only keeps it. The aims are a low tree power on the power virus, an
insertion delay of at most 1.8 ns at the slow corner and a skew of at most
0.6 ns over every clk_core sink, the macros' clock pins included.

The sinks are listed below by region of the floorplan, from the placed
database of run r19. Gated sinks sit behind one of the 15 clock gates, and
the TAP's sinks behind its clock mux.

================  =====  ======  =====  ============  ======================
Region            Sinks  Macro   Gated  Centre (um)   Box, x and y (um)
                         pins
================  =====  ======  =====  ============  ======================
Lane array        2,120  16      2,104  564, 823      55-1,193, 130-1,642
Projection          770  0         512  1,028, 938    774-1,428, 376-1,624
Configuration     1,160  0         792  1,321, 452    886-1,498, 89-1,272
Ingress             851  0         699  1,100, 1,306  789-1,459, 637-1,646
Update              453  0           0  1,119, 1,069  434-1,585, 482-1,639
Buffer manager      346  6           0  1,654, 524    648-2,065, 123-1,642
(symbol buffers
and control)
Egress              250  0         212  1,554, 328    1,476-1,626, 146-849
Clip list            69  2           0  854, 1,626    550-1,191, 1,211-1,697
Iteration, BIST,     98  0           0  840, 1,260    731-994, 1,200-1,351
reset
TAP                  78  0          78  771, 1,274    67-910, 1,227-1,340
================  =====  ======  =====  ============  ======================

The clock gates and the TAP's clock mux each drive one group, as listed
below. Each gate is moved beside one buffer at the centre of its group's
top nodes and drives that buffer alone, because ``sg13g2_slgcp_1`` can
drive 0.3 pF at most and took 1.5 ns into the spread loads of a lane in the
first trial.

=============================  =====  ===============================
Driver                         Sinks  Group
=============================  =====  ===============================
Lane clock gate, 8 off         263    a lane's registers and the two
                                      clock pins of its twiddle table
Coefficient file gate          512    coefficient file
Ingress gate                   699    ingress datapath
Egress gate                    212    egress datapath
Configuration port gate, 4     198    a port's configuration registers
off
TAP clock mux                  78     the TAP, with its five falling-
                                      edge flops behind inverters
=============================  =====  ===============================

Each group is built from its sinks upward. The sinks are split into
clusters of at most eight, the kit's fanout limit, by repeated halving
across the longer side, and a few rounds then move each sink to the nearest
cluster centre with room. A leaf cluster spans at most 150 um (half the
perimeter of its sinks' box) and a cluster of the level above at most
300 um, since a far sink costs more wire than one more small inverter. A
cluster of fewer than four nodes at those levels then joins the nearest
cluster with room, since a nearly empty leaf clocks its registers early.
One cell stands at the centre of each cluster. The level above groups those
cells in the same way, until eight nodes or fewer remain, and a gate or
the mux joins the core tree at the level that its own group's height gives,
so that every register lies the same number of cells below the port.

The two lowest levels are inverters and the levels above are buffers. An
inverter takes about a third of the internal energy of a buffer of the same
drive (1.7 fJ for ``sg13g2_inv_1`` and 9.9 fJ for ``sg13g2_buf_2`` a
transition at the typical corner), and the pair keeps each register's
edge. The clock gates then see the true clock. A leaf of eight flops carries
about 22 fF of clock pins and up to 25 fF of wire. It starts on
``sg13g2_inv_1``, whose input is half that of ``sg13g2_inv_2``, and goes up
one size where the timer's estimate before routing reads its slew above
0.21 ns at the slow corner. The sign-off holds the registers' clock pins to
150 ps at the typical corner, which such an estimate overstates by 1.4 to
2.2 times (run r20). The other cells are sized by their estimated load for
a slew of about 0.2 ns.

The read data of a symbol buffer has 1.36 ns for wire and setup (section 9),
so the clock pins of the three 512x32 macros join the lowest buffer level,
above the two inverter levels, and the macro is clocked about two stages
ahead of the registers that take its read data. Clocked with its registers,
the worst symbol-buffer read would keep about 0.5 ns against the 0.73 ns of
release 1.1. The clip list keeps the same lead, because its data inputs
from the ingress FIFO need it for hold at the fast corner. The twiddle
tables have 2.62 ns, so each takes its clock pins through one
``sg13g2_buf_2`` of its own from that level, which gives back about one
stage of the lead to the skew. Hold into the macros' address and data pins
is repaired with a margin of 0.15 ns.

The 96 read registers of the symbol buffers stand in rows along the
macros' pin edges (section 9.1). Their leaves take four registers each,
since a leaf of eight along a pin edge spans about 100 um, and each leaf
inverter is driven through one ``sg13g2_buf_2``, which clocks them about
0.25 ns after the other registers and gives the 140 MHz read its time.
Their leaf inverters are ``sg13g2_inv_2``, and every inverter above the
delay buffers is at least ``sg13g2_inv_4``, so that the delay buffer alone
sets their lag. An ``sg13g2_inv_1`` above four of the delay buffers had
clocked their read registers 0.15 ns after the other read registers, the
latest sinks of the block (run r46).

Counting cells does not balance the groups. The large gated groups, the
coefficient file and the ingress datapath, came 0.25 to 0.3 ns ahead of
the core tree's registers, and the lanes farthest from the trunk came last
(run r25). Once the trees are built, the timer's estimate at the slow
corner therefore sets each gated group against the median arrival of all
registers. A group whose median lies more than 0.08 ns ahead takes one
``sg13g2_buf_2`` in front of its gate, in up to three rounds, and a group
more than 0.05 ns behind has the inverters of its second level one size up.
Lanes 0.05 to 0.07 ns late by the estimate, left as they were, set the
derivative's skew at 0.652 ns once routed (run r46). A small cluster joins
a neighbour only within the level's span, since a leaf that took in a far
cluster drove 216 fF and missed the clock-pin slew. The ingress FIFO, which
feeds the clip list, then comes after the macro again, which its hold at
the fast corner needs. The ingress group therefore takes buffers until its
median lies within 0.02 ns of the registers', because at 0.036 and
0.061 ns ahead the clip list's hold came to -0.022 and +0.024 ns once
routed (runs r46 and r47).

The routed tree is timed once more, at the slow corner on the sign-off's
own extraction of the routed layout, before the spare groups go in. In the
eight-lane block every leaf whose latest register arrives after 1.78 ns has
its leaf inverter, and the second-level inverter above it, one size larger
(``sg13g2_inv_1`` to ``sg13g2_inv_2``, and so on up to ``sg13g2_inv_8``);
only those cells move, and only their nets are routed again
(``flow/clock_eco.tcl``). The flow's own extraction reads
the leaves about 0.17 ns earlier than the sign-off's, so it cannot judge
them. Every change to the tree script moved the routed latest sink by more
than the 20 ps that this keeps (run r47). The derivative's tree is left as
routed.

A ``sg13g2_buf_16`` beside the ``clk_core`` pin, at 1,127.5 um on the bottom
edge, drives two more, each at the centre of half the top nodes, and those
two drive the top nodes. With the port's buffer alone, about a millimetre
of trunk loaded by every top node reached them with a slew of 0.36 to
0.50 ns at the slow corner (run r46). The trunk and every net above the two
inverter levels are routed on Metal4 and Metal5, and every net of the tree
keeps twice the minimum spacing, which lowers its coupling capacitance and
so its switching power. A repeater pays only where a wire's own slew passes
the aim of 0.2 ns. Taking that slew as 1.1 r c L squared with the
platform's wire values gives the lengths below, so no level below the
trunk needs a repeater.

=======  ===========  ============  ======================
Layer    r (ohm/um)   c (fF/um)     Longest wire for 0.2 ns
=======  ===========  ============  ======================
Metal3   1.54         0.183         0.80 mm
Metal4   0.63         0.166         1.32 mm
Metal5   0.68         0.086         1.76 mm
=======  ===========  ============  ======================

The project's skew script counts five to nine cells from the port to a
sink in the eight-lane block (run r49): the trunk buffer and its repeater,
buffer levels or a clock gate with the buffers that balance it, and the two
inverters, with the macros two levels higher. Every register of
one group lies the same number of cells below the port, but the count
differs between groups by one, and cells of one level differ in delay. The
plan expects an insertion delay of about 1.6 ns at the slow corner and
about 1,000 cells against release 1.1's 2,119. The flops' clock pins,
6,109 of 2.98 fF at the typical corner, switch 3.1 mW at 1.2 V and 120 MHz
whatever the tree, and the leaf wire, at least 64,600 um, about 1.6 mW
more, so the tree's power on the virus is expected at about 6 mW against
release 1.1's 11.3 mW. With the symbol buffers' lead of about 0.45 ns,
the registers must arrive within about 0.15 ns of one another for a skew
of 0.6 ns, which leaves the skew little margin. The measured figures of
the present layouts are given in section 17.

tck reaches the TAP's clock mux from its port through one buffer, and the
TAP's own tree below the mux is the group listed above.

7. Test
=======

Every flop is a scan flop. Chains 0 to 6 hold the clk_core flops, balanced in
length and stitched by location. Chain 7 holds the TAP's flops, which run on
clk_core in scan test, so every chain shifts at 50 MHz on the core tree.
Chain 7 starts on the five falling-edge update flops of the TAP and ends on
the TDO flop, so ``scan_in[7]`` is taken and ``scan_out[7]`` changes on the
falling edge of clk_core. Every link of chain 7 then joins flops of one
edge or a falling-edge flop to a rising-edge one, and each bit moves one
flop a cycle. No chain ends on the
first stage of a synchronizer. ``scan_out`` is tied low in the RTL and
carries the chains once they are stitched. Each chain then reaches its pin
through an AND with ``test_mode``, so that ``scan_out`` stays low outside
scan test, as in the RTL.

In scan test the TDO flop takes ``scan_en`` and ``jtag_trst_n`` on the
falling edge of clk_core, which their budgets leave too little time to
reach (section 9). The flop can therefore see a change of either input one
edge late, and scan patterns must treat its value as unknown in the cycle
in which either input changes. The update flops take ``scan_en`` through a
flop on the rising edge of the TAP clock (``sg13g2_dfrbpq_1``), which the
TAP reset clears. The update flops therefore see a change on the falling
edge after the next rising edge, wherever in the cycle it arrives, and they
capture half a cycle after the rising-edge flops. The release of
``jtag_trst_n`` can still reach them one falling edge late, so chain 7 must
be loaded in full after each release.

Clock gates are instances of the ``tre_clock_gate`` wrapper around
``sg13g2_slgcp_1``, with the test enable tied to ``scan_en``. There is one
per lane, one per configuration port, one for the coefficient file, one for
the ingress and one for the egress.

In shift, ``scan_en`` arrives 16 ns into the 20 ns period and must reach
6,111 SE pins and 15 clock-gate test enables before the next edge, so the
layout builds its distribution from the floorplan rather than from fanout
repair. The flops are halved by location again and again. A buffer stands
at the centre of each leaf of up to eight flops and at every second halving
above it, and a strong buffer beside the port drives the top of the tree.
The clock gates, whose clock comes about 1.2 ns before the registers', have
a shallow tree of their own with leaves of up to four gates. The repairs
keep both trees and add hold buffers on the leaf nets only.

Memory BIST runs March C- on all twelve macros (ten in the six-lane
derivative) in parallel through their BIST ports, clocked by clk_core. One sequencer walks 512 addresses and the smaller
macros take no access above their depth, so a run takes 10 × 512 = 5,120
accesses plus a few cycles of set-up. The kit forbids any access in the cycle
before and the cycle after A_BIST_EN changes, so ``tre_mbist`` holds A_MEN
and A_BIST_MEN low across each change. A_DLY is tied to 1, as the kit's
datasheet requires. The BIST is started and read through the TAP, whose
instructions and registers are given in the Listowel-TRE Interface.

The sequencer writes its fail vector only in its leave phase, the last cycle
of a run, in which it also raises the acknowledge of a reported run.
``rst_n`` does not clear the vector, which holds until the next run ends.
The TAP loads the vector once, on the rising edge of its synchronized
acknowledge, and keeps it until a new request or ``jtag_trst_n``. The vector
therefore never changes while the TAP loads it, and BIST_STATUS keeps the
flags of the last reported BIST through ``rst_n`` alone. A register of the
sequencer records a request that falls while March C- runs, and that run
then ends without an acknowledge, whatever the request's level at its end.
If the request is high again by then, the sequencer goes straight back to
pending, so the ingress stays held until the run of the new request ends.

8. Floorplan
============

The outline is an L. The IFFT engine takes a notch at the upper-right corner
of 40% of the width and 45% of the height, so the L keeps 82% of its bounding
box. The macro areas below follow from the kit's LEF files.

==================================  =====  ==================  ===========
Macro                               Count  Size (um)           Area (um2)
==================================  =====  ==================  ===========
RM_IHPSG13_1P_512x32_c2_bm_bist     3      416.64 x 191.34     239,160
RM_IHPSG13_1P_256x32_c2_bm_bist     8      416.64 x 118.78     395,908
RM_IHPSG13_1P_64x64_c2_bm_bist      1      784.48 x 64.36      50,489
Total                               12                         685,556
==================================  =====  ==================  ===========

The plan estimated 600,000 um2 of standard cells, which gave a trial outline
of 1,940 x 1,640 um. The complete RTL placed with about 808,000 um2 of
standard cells, scan flops and repair buffers included, and filled 63.5% of
that outline. The outline was therefore recomputed from the measured area at
the plan's aspect ratio, and it is fixed at RTL freeze as listed below.
Utilization counts standard-cell and macro area over the L-shaped core,
without fill, and the project measures it with its own script.

========================  ==============================================
Quantity                  Value
========================  ==============================================
Die                       2,130 x 1,800 um, an L
Notch, upper right        852 x 810 um, from corner (1,278, 990)
Core margin               35 um on every edge, for the rings
L-shaped core             2,863,334 um2 of rows
Macros                    685,557 um2
Standard cells, placed    about 808,000 um2 (52.2%, run r05)
Standard cells, routed    about 844,000 um2 (53.4%, run r04)
========================  ==============================================

The die is drawn as a rectilinear area whose rows, pins and grid follow the
L.

The regions follow the data flow and the power entry. The lane array sits in
the lower-left corner against the bottom and left edges, where the supply
enters, so the densest switching lies nearest the feeds. Its eight twiddle
macros stand in two columns of four, with each lane on the pin edge of its
own macro and a channel between the columns for the broadcast buses. The
symbol-buffer pool lies under the notch, between the ingress pins on the
notch edge and the egress pins on the bottom edge, with the buffer manager on
the macros' pin edges. The update unit, the projection, the coefficient file,
the configuration and the clip list use the left leg above the lane array and
the space between the two groups. The TAP and the BIST sequencer lie near the
test pins on the left edge.

Macros are placed in R0 or MX only, so that their Metal2 pins face vertical
routing, and each has a halo of about 40 um. All pins of a macro lie on one
long edge, and that edge faces the logic that uses it.

The pins are placed by side as listed below.

=================  ========================================  =====================
Group              Ports                                     Edge
=================  ========================================  =====================
Ingress            ``in_*``                                  notch inner vertical
                                                             edge, lower part
Egress             ``out_*``                                 bottom, under the
                                                             symbol buffers
Clock and reset    ``clk_core``, ``rst_n``                   bottom, left of the
                                                             egress group
Test access port   ``jtag_*``                                left
Scan               ``scan_en``, ``test_mode``, ``scan_in``,  left
                   ``scan_out``
=================  ========================================  =====================

Signals route on Metal1 to Metal5. The grid uses Metal1 followpins,
horizontal Metal5 straps and vertical TopMetal1 straps, with a ring on both
layers and Metal5 straps across each macro's Metal4 supply pins. Straps are
denser over the lane array. TopMetal2 belongs to the chip and is not drawn.
Each rail enters at five via arrays from the chip's TopMetal2 grid, three
along the bottom edge and two along the left edge, and none on the notch.
They are block pins on TopMetal1 and the only feeds given to the IR
analysis.

9. Timing budgets
=================

The clk_core period of 8.33 ns less the setup uncertainty of 0.25 ns leaves
8.08 ns for logic and wire. Hold is checked with an uncertainty of 50 ps at
the slow and fast corners, and on-chip variation is 5%. The budgets below
follow.

===============================  =================================  ==========
Path                             Derivation                         Budget
===============================  =================================  ==========
512x32 read data to register     8.08 - 6.4 × 1.05                  1.36 ns
Other macros' read data          8.08 - 5.2 × 1.05                  2.62 ns
Ingress input to first flop      8.08 - 3.3                         4.78 ns
Egress flop to output            8.08 - 4.2                         3.88 ns
TAP pins on tck                  40% of 40 ns                       16 ns
Scan pins in shift               40% of the tck period              16 ns
Scan pins in other modes         40% of 8.33 ns                     3.33 ns
TAP pins in shift                40% of 20 ns                       8 ns
TAP pins in capture              40% of 8.33 ns                     3.33 ns
Crossings and async resets       one clk_core period                8.33 ns
Skew within clk_core             all clk_core sinks, macros         0.6 ns
                                 included
===============================  =================================  ==========

A budget of 1.36 ns leaves no room for logic, so the read data of every
macro is registered beside its pins with no logic ahead of the register. The
pool's read mux follows that register, and the twiddle data is registered
again before the quadrant mapping. The broadcast buses and the lane results
are registered at both ends, so each long wire gets a whole cycle. Each lane
accumulator is a 24-bit add with clear that closes in one cycle, and the
multipliers may take two stages. Every port is registered and no path runs
from an input to an output, since 3.3 ns and 4.2 ns of the period are spent
outside. Ingress inputs and egress outputs are timed against the mean clock
arrival, and the ready signals follow the same rule. The clock tree treats
the macros' clock pins as ordinary sinks of the register tree.

The TAP pins get 40% of the period of the TAP's clock, and in scan test
``scan_in[7]`` and ``scan_out[7]`` get the budget of the other scan pins.
On clk_core ``jtag_tdo`` and ``scan_out[7]`` leave on the falling edge, and
their budget counts from that edge, because from the rising edge half of
the 8.33 ns capture cycle less 3.33 ns outside and 0.25 ns of uncertainty
would leave 0.6 ns for the flop and the port buffer. ``scan_in[7]`` is taken
on the falling edge by the first update flop, and its budget counts from
that edge too. The paths from ``scan_en`` to the TDO flop and from
``jtag_trst_n`` to every falling-edge flop of the TAP are timed to the
falling edge one period later (section 7). The paths between the update
flops and the rising-edge flops of the TAP take half a period, 4.17 ns in
capture and 20 ns on tck, and are timed with no exception. In shift ``scan_en`` may change up to
16 ns after a rising edge, after the falling edge at 10 ns, and the budget
of ``jtag_trst_n`` leaves 1.5 ns in shift and 0.4 ns in capture for its
path to that flop.

9.1 140 MHz speed grade
-----------------------

The faster members of the chip family run the engine at 140 MHz. The same
layout is signed off at both grades, so it is built for the 7.14 ns period,
and the 120 MHz sign-off then has about 1.19 ns more in every path that
runs at speed. Shift stays at 20 ns and tck at 40 ns. The ingress input
delay (3.3 ns) and the egress output delay (4.2 ns) are absolute, because
the neighbours' own clock-to-output and setup times do not shrink with the
period. The cycle budgets of section 4 are the same at both grades, so one
RTL serves both.

Release 1.2's routed layout was timed at 7.14 ns with its own parasitics
before any change (run r24). Only three classes of path failed, all at the
slow corner and in every mode that runs at speed. Hold does not depend on
the period and was unchanged. The budgets below are for 7.14 ns less the
0.25 ns setup uncertainty, with the late derate of 5% on the macros'
clock-to-data times from their Liberty at the slow corner (512x32: 6.38 to
6.69 ns, 256x32: 5.13 to 5.44 ns, 64x64: 5.15 to 5.46 ns).

==============================  ===================================  ===========  ==========
Class                           Budget at 7.14 ns                    Run r24      Fix
==============================  ===================================  ===========  ==========
512x32 read data to register    6.89 - 6.45 × 1.05 + lead            -0.309 ns    placement,
                                = 0.12 ns + lead                     64 fail      clock tree
Lane multiplier                 6.89 ns less clock-to-output and     -0.210 ns    synthesis
                                setup, about 6.1 ns                  29 fail      and repair
Update scaling multiplier       as the lane                          -0.121 ns    synthesis
                                                                     8 fail       and repair
Ingress input to register       6.89 - 3.3 = 3.59 ns                 +0.218 ns    none
Twiddle table read data         6.89 - 5.2 × 1.05 + lead = 1.43 ns   +0.661 ns    none
                                + lead
Clip list read data             as the twiddle tables                +1.324 ns    none
Address, data and enables       6.89 - lead - setup (up to 0.85 ns)  +1.345 ns    none
into the macros
Egress register to output       6.89 - 4.2 = 2.69 ns                 +1.433 ns    none
TAP half cycle in capture       3.57 - 0.25 = 3.32 ns                +0.742 ns    none
BIST compare                    one cycle                            +1.300 ns    none
Scan and TAP pins in capture    40% of 7.14 = 2.86 ns outside        +1.686 ns    none
==============================  ===================================  ===========  ==========

The symbol buffers' read data cannot pass through logic at this period, and
the read register already sits behind the macro with nothing ahead of it,
so no pipeline stage helps. The two stages of clock lead that the macros
have over the registers (section 6.1) gave 0.31 ns after the derates and
the clock reconvergence credit, and the path then lost 0.34 ns to a wire of
up to 500 um and a repair buffer, because the placer drew each register
towards the pool's read mux. The fix is twofold. Before global placement
each read register is put on the nearest free site of the three rows just
outside its macro's halo, within 30 um of its own ``A_DOUT`` pin, and held
there (``FIRM``) to the end, since the detailed placer's own improvement
moved registers that were only placed there by up to 225 um. The long wire
then lies on the register's output, where the next path has the time. Each
read register's leaf inverter is also driven through one more buffer, so
that these 96 registers are clocked about 0.25 ns after the others. The
tree is balanced by group (section 6.1), which keeps them inside the
leaves' spread. Only the read registers move, so the macros' own input
timing is that of the tree. With the lead at about 0.35 ns and a setup
time of 0.32 ns for a sharp data edge, the read keeps about 0.1 ns. A
larger lead for the macros themselves would cost the skew, which counts
the macros' clock pins.

The lane's 16 x 16 multiplier and the update's scaling multiplier close in
one cycle once synthesis and repair aim at 7.14 ns. In run r24 the worst
lane path spent 1.6 ns in a ``sg13g2_sdfrbpq_1`` driving 157 fF and its
first inverter, and the update path 1.4 ns in a chain of ``sg13g2_buf_1``,
because the layout had been repaired to 0.8 ns at 8.33 ns, about 7.5 ns in
effect. The layout flow now synthesizes and repairs at 7.14 ns with a setup
margin of 0.15 ns. The architecture allows the multipliers a second stage,
which would add at least one cycle of fill to every pass, and more wherever
the iteration control waits on a lane's result. It is kept in reserve and
was neither built nor counted, since repair closed both classes in the
first layout.

No pipeline stage is added, so the cycle counts of the bench (iteration
2,219 of 2,300, latency 6,384 of 7,200 and symbol 6,373 of 7,390 cycles in
release 1.2) and every latency seen at the ports stay as they are.

The layout flow read the TAP on tck, on which the paths between its
rising-edge and falling-edge flops have 20 ns, and a separate repair in the
capture mode rewrote the tree stage's database. The flow now holds the
TAP's clock select on clk_core instead, so its own repairs time those paths
at half the period, and the separate repair is gone. In the flow,
``test_mode`` is free and reaches the outputs through the reset bypass and
the flops' asynchronous resets, a path that no mode has, so that path is
cut in the flow's reading alone.

The repair at 7.14 ns sizes up the cells of the longest paths, and the
utilization of 53.7% in release 1.2 leaves 0.3 points below the check's
54%. Hold repair keeps its margin of 0.15 ns. The hold buffers are most of
the repair area and do not depend on the period, so the growth is expected
to stay within the check. The layout of release 1.3 measured 53.7% with
55,938 placed cells (run r26).

The virus power at 140 MHz scales with the clock, since leakage is small at
the typical corner: about 72.3 × 140 / 120 = 84 mW. Static drop scales with
current, so release 1.2's 0.71% (VDD) and 0.59% (VSS) become about 0.82%
and 0.69%, and 1.03% and 0.86% at 1.25 times the power, against the limit
of 1.6% at the virus power. Four engines at 140 MHz take about 340 mW from
the chip's grid. Run r26 measured 83.84 mW and 0.81% (VDD) and 0.68% (VSS)
with the virus at 7.14 ns.

Every exception was read again at 7.14 ns. The crossings and ``rst_n`` are
bounded by one period of the grade (``set_max_delay`` of 7.14 ns). The
multicycle paths of the TAP are unchanged in logic. In capture
``jtag_trst_n`` may change 2.86 ns after the rising edge, which leaves
3.57 - 2.86 - 0.25 = 0.46 ns to reach the falling-edge flops, so they take
its release one falling edge late (section 7), as at 120 MHz with 0.4 ns.
``scan_en`` is held by case analysis in capture, so its multicycle path to
the TDO flop applies in shift alone, at 20 ns.

10. Power and IR drop
=====================

The static IR drop is at most 2% per rail at 1.25 times the power of the
power virus. Static drop scales with current, so the limit is 1.6% at the
virus power itself. The power virus is a testbench run of about 28,000
cycles with full-scale alternating samples on all four ports, tones 496 to
511, a threshold of 64 and a small step. Every sample stays above the
threshold, so every clip list is full, three iterations run back to back and
every twiddle table is read on every cycle. The tones lie near 511 so that
the phases and products change on every cycle and every multiplier toggles.
The run prints the start and end of its back-to-back iterations, and the
power window uses them so that reset and loading do not dilute the activity.

11. Sizing
==========

The kit has no full-adder cell, so a 16 x 16 multiplier costs about 900
cells. The plan estimated a lane at about 2,800 cells and the rest of the
engine at 14,000, so 36,000 cells at 8 lanes. The first synthesis counted
3,286 to 3,334 cells a lane and 47,706 cells in all, and the routed layout
holds about 56,500 cells with its tree, repair buffers and spares (56,477 in
run r49). Ten lanes would move the engine further from 33,000 cells and
fewer than 8 would cost the third iteration, which is function. ``LANES`` is
therefore 8, with 12 macros, and the planned size is corrected to the
measured count. The sign-off ceiling of 44,000 cells allows 66,000
synthesized cells, buffers and ties aside. The six-lane derivative is sized
in section 13.3.

12. Verification
================

12.1 Testbench runs
-------------------

The self-checking testbench drives the ports alone. It plays the case files
of ``tests/cases``, which the reference model writes, and compares every
egress beat with the model bit for bit. A run names one test, or several
separated by commas, which follow one another after a single start. Each
block's design description lists the first twelve runs of the table below,
the most that the sign-off command takes, and the command runs each of them
on the RTL and on the synthesized and final netlists. The last run is not in
that list, and ``scripts/bist_status_race.sh`` runs it on the RTL alone
(below). The top module is the one that the bench define
``DUT_MODULE`` names, ``listowel_tre`` unless the design description sets
it, as the derivative's does.

Every run reads the IDCODE through the TAP before its traffic and takes
the lane count L from its part number, 0xA175 for eight lanes and 0xA176
for six. The macro count (L + 4), the length and fail flags of
BIST_STATUS, the fault plan, the workload case and the overlap delay follow
from it. The run stops when the part is unknown or when the lane tables'
models are not ``g_lane[0]`` to ``g_lane[L - 1]``. The ``virus`` run reads
the IDCODE beside its traffic, so that its power window keeps its place,
and ``reset_both`` after its random start.

=====================================  ======================================
Run                                    Content
=====================================  ======================================
``+test=workload``                     Four ports, 16 tones, sustained. It
                                       plays the ``workload`` case at eight
                                       lanes and ``workload_6lane`` at six,
                                       the same stimulus and seed with three
                                       and two iterations. Prints the symbol
                                       period, the latency and the longest
                                       iteration, checks that each peak falls
                                       as the model predicts, and checks the
                                       lane clocks (below).
``+test=virus``                        The power virus of section 10, with
                                       its power window, at three iterations
                                       for both blocks. Prints the longest
                                       iteration, and its cycles a symbol and
                                       latency on a plain line of its own,
                                       which no sign-off goal reads. Checks
                                       that the lane clocks stop after it.
``+test=mbist``                        A twiddle load, a fault-free BIST, one
                                       BIST with a planted fault in each
                                       macro (twelve at eight lanes, ten at
                                       six) and a fault-free BIST again
                                       (section 12.2). Measures the length of
                                       BIST_STATUS.
``+test=peaks``                        An isolated peak, clips in one word
                                       and clips on the last beat.
``+test=config``                       Every packet type in traffic, then the
                                       overlap case below.
``+test=malformed``                    Every malformed input of the
                                       Listowel-TRE Interface.
``+test=stalls``                       Gaps on the ingress and stalls on the
                                       egress, bypassed symbols and a reset.
``+test=tap``                          TAP registers, their lengths, pauses,
                                       Test-Logic-Reset by ``jtag_tms``, the
                                       update edges with ``jtag_tck`` stopped
                                       (below) and the TAP in ``test_mode``.
``+test=reset_core,bist_reset``        ``rst_n`` alone in traffic, in each
                                       pass and around a BIST. Then ``rst_n``
                                       alone after a BIST with a fault planted
                                       in lane 1's table, once while done is 1
                                       and once after done has returned to 0.
                                       BIST_STATUS must read done = 0 with
                                       exactly that fault's flag after each,
                                       and 0 after ``jtag_trst_n``.
``+test=reset_tap``                    ``jtag_trst_n`` alone, and
                                       Test-Logic-Reset by ``jtag_tms``, in
                                       traffic and in each phase of the BIST
                                       handshake.
``+test=reset_both``                   A random start, both resets together,
                                       and ``rst_n`` in each cycle of the
                                       handshake.
``+test=bist_reload,bist_rerequest``   A BIST requested in traffic and
                                       halfway through a twiddle load, and the
                                       reload after it. Then a request
                                       withdrawn while March C- runs, by
                                       BIST_CONTROL = 0, by ``jtag_trst_n``
                                       and by Test-Logic-Reset, and written
                                       high again 10 to 300 cycles later.
                                       Done and the end of the ingress hold
                                       must come no sooner than a whole
                                       March C- (section 7) after the new
                                       request.
``+test=bist_status_race``             Five BISTs with a fault planted in
                                       lane 1's table, whose polls of
                                       BIST_STATUS capture on every tck edge
                                       around the first read of done = 1
                                       (below). Every read of done = 1 must
                                       carry exactly that fault's flag.
=====================================  ======================================

The ``mbist`` and ``tap`` runs measure a register's length by shifting a
single one in behind its captured bits and fail unless BIST_STATUS has
L + 5 bits.

The update edges are checked at the ports with ``jtag_tck`` stopped for a
whole BIST and 128 cycles more. Held low from the falling edge in Update-DR,
the new request must hold a packet after two beats and let March C- end,
so that BIST_STATUS reads done = 1 as soon as the clock goes on. Held high
from the rising edge that enters Update-DR, the request must change
nothing. Held low from the falling edge in Test-Logic-Reset, a request
that an open packet keeps pending must already be withdrawn, so that no
BIST starts when the packet ends. No port can see the edge on which the
instruction register changes, because nothing reads it before the next
rising edge. The RTL asserts it instead (``instruction_updated``,
``instruction_held`` and their twins for the request in ``tre_tap``), in
the RTL runs only.

The TAP loads the fail flags of BIST_STATUS on one tck edge, and done must
not read 1 at a capture on that edge, or it would pair with the flags of
the earlier BIST. The ``bist_status_race`` run polls with the shortest loop
that shifts done out (Select-DR-Scan, Capture-DR, Shift-DR, Exit1-DR and
Update-DR), so a capture comes every five edges, and the flags follow
through Pause-DR only when done reads 1. It makes five BISTs, and the polls
of each start one edge later than those of the one before. Before each
request ``jtag_tck`` is held low until its falling edge lies 1.001 ns after
a rising edge of clk_core, so every request meets clk_core at the same
phase and the flags are loaded on the same edge after each. Over the five
BISTs a capture then falls on every edge from the 14th after the request to
the fourth after the first read of done = 1. The run fails on a read of
done = 1 whose flags are not exactly the planted fault's, and when the
first reads of done = 1 do not fall on five consecutive edges.
``scripts/bist_status_race.sh`` runs it on the RTL of each design
description that it is given, at its clk_core period, and again with the
TAP of commit 5f107d0, whose done rose on the edge that loads the flags.
There each run must fail on such a read.

The lane clock gates only save power, so no data output shows them. The
lane tables' clock pins do, and each table's model counts the edges there
(section 12.2). The ``workload`` run requires every table's clock to stop
for a window of 64 cycles before the traffic and again after it has
drained, and to run during it. The ``virus`` run requires it to stop for
64 cycles after it has drained.

In the overlap case the port 1 symbol clips only on its last 12 beats, and
the testbench offers it so that those beats reach the ingress clip FIFO
during the second projection pass of a port 0 symbol. The work side then
holds the clip-list port, so the FIFO fills and ``in_ready`` falls inside
the symbol. A threshold packet for port 1 and a twiddle load follow right
behind, while the symbol is still loading, and must not change it. The
symbol is offered after the last beat of port 0 by the first iteration's
passes at the design's lane count, ceil(16/L)·(64 + L) + ceil(1024/L)·16
cycles, less a lead of 448 cycles for its first 500 beats and the fill
ahead of the second pass. The delays are listed below.

===========  ===========================  ============  ==========================
Lanes        First iteration's passes     Delay         Tail of 12 beats
===========  ===========================  ============  ==========================
8            144 + 2,048                  1,744 cycles  132 cycles
6            210 + 2,736                  2,498 cycles  187 cycles
===========  ===========================  ============  ==========================

Each tail beat brings two clip entries and the FIFO drains one a cycle, so
on a free clip-list port the last 12 beats take at most 24 cycles. The run
fails unless they take more, because only a port held by the work side
makes them wait longer. The tails above are from the function runs of
commit e185302. With the eight-lane delay at six lanes the tail fell in the
first correction pass, took 18 cycles and failed the run.

12.2 Memory models
------------------

The testbench simulates the macros with its own models, which the sign-off
configuration names for the three macro types. Each model instantiates the
kit's behavioural core from the kit's own file and adds a fault layer and an
assertion. A model finds its group and index from its instance path
(``symbol_buffer[k]``, ``g_lane[k]`` or ``clip_list``), which reads the
same in the RTL and in the netlists. Its position in the BIST_STATUS fail
field follows from the lane count that the testbench reads from the IDCODE.
The symbol buffers take positions 0 to 2, lane k's table 3 + k and the clip
list 3 + L, after the last lane table.

Each lane table's model also marks itself present and counts the rising
edges at its A_CLK, which is the lane's gated clock. The testbench compares
the tables present with the lane count and reads the counts for the lane
clock checks of section 12.1.

The fault layer is idle until the testbench plants a fault through a shared
package. It then keeps its own copy of the victim word and overrides the
victim bits whenever the core returns that word. The fault kinds are listed
below.

==================  ==========================================================
Kind                Behaviour
==================  ==========================================================
Stuck-at-0, -1      The cell always reads 0 or 1.
Transition          The cell cannot rise, or cannot fall.
Address decoder     A write to word A also writes word B.
Coupling            A rising write of cell (A, i) sets cell (B, j) in another
                    word to 1.
==================  ==========================================================

The ``mbist`` run plants one fault in each macro in turn, twelve faults at
eight lanes and ten at six. The plan is taken by position, and the clip
list takes the same transition fault at either lane count. Before the
BISTs the testbench checks the plan at the lane count read: stuck-at,
transition, decoder and coupling faults each in at least two macros, and
the victims of the decoder and coupling faults both above and below their
aggressors, so that the ascending and descending elements of March C- are
both needed. Each BIST must read done with exactly that macro's fail flag
set, and the fault-free BISTs must read done with none.

The assertion checks the kit's rule on A_BIST_EN at every macro. At a rising
edge of A_CLK where A_BIST_EN differs from its value at the previous edge,
A_MEN and A_BIST_MEN must be low at both edges. A_CLK is the gated lane clock
for the twiddle tables, so the lane's clock-enable extension is checked where
it acts. The check starts again one edge after each ``rst_n``, because a
reset stops a running BIST at any cycle. Since the assertion sits in the
testbench side, it also judges the mutants of the RTL.

12.3 Mutants without a test
---------------------------

The sign-off mutant check draws 30 mutants of all the logic and 20 of the
control logic for each block. The function runs of commit e185302 caught
29 of 30 and 19 of 20 at eight lanes, and 28 of 30 and 19 of 20 at six,
as run r30 did. The survivors change nothing that the ports can show,
and the check's own proof leaves them undecided. They are listed below and
kept for the reasons that follow.

===============================================  ===========  ==========
Mutant                                           Eight lanes  Six lanes
===============================================  ===========  ==========
``bist_active`` dropped from the ingress's       survives     survives
BIST hold
``tre_update`` ``stream_far`` never reset        survives     survives
``tre_lane`` ``product_valid`` never reset                    survives
===============================================  ===========  ==========

The ingress hold takes ``bist_pending | bist_active``, and the mutant holds
``u_mbist.bist_active`` at 0 there. The BIST-active register is set in the
cycle that the phase leaves pending for enter and cleared in the cycle that
it leaves drain for leave, and both return to idle together on ``rst_n``.
It is therefore high only while ``bist_pending`` is high, and the hold is
the same in every reachable state. The term is there for the mbist timing
mode, whose case analysis sets the BIST-active register and thereby holds
the ingress.

The update unit's ``stream_far`` register loses its reset in the second
mutant. It is loaded from ``stream_near``, which is reset, on every edge of
clk_core, and ``rst_n`` must be held for at least three rising edges (the
Listowel-TRE Interface, section 9.1). It is therefore zero from the first
edge of every legal reset, while the registers that read it are still held
in reset.

In the third mutant, which only the six-lane draw holds, a lane's
``product_valid`` loses its reset. During reset ``enable_extended`` is
forced to 1, so the lane clock runs, and ``product_valid`` loads
``operand_valid``, which the reset holds at 0, on the first edge. Any legal
reset therefore clears it, and no test at the pins can tell the mutant
apart.

The mutant that holds the lane's ``enable_extended`` at 1 keeps the lane
clock gate open. It survived every run until the testbench counted the lane
clocks. It now fails the ``workload`` and ``virus`` runs at both lane
counts, since each lane table sees about 63 edges in a 64-cycle idle
window, and both draws catch it (function runs of commit e185302). The
opposite mutant, which removes the extension, leaves the table clock
stopped right behind a table write, and the assertion of section 12.2
fails it in the ``mbist`` and ``bist_reload`` runs (run r08).

13. Six-lane derivative
=======================

Chips that run two iterations a symbol use a derivative of the engine with
six MAC lanes, hardened as a block of its own with the top module
``listowel_tre_6lane``. It is the same RTL with the top's parameter
``LANES`` set to 6. ``rtl/listowel_tre_6lane.sv`` is generated from
``rtl/listowel_tre.sv`` by ``scripts/derivative_rtl.py`` and differs only in
its module name and the default of ``LANES``. The units, ports, packets,
clocks, modes, constraints and test structure are those of sections 2 to 9.
The derivative is signed off at 120 MHz only, against locked limits of its
own.

This section was written as the derivative's plan before its layout, with
estimates from its first synthesis (run r28) and from the eight-lane
layout (run r26). The first placement then fixed the width and the lane
band (run r29), and the first whole sign-off measured the layout and the
testbench (run r30). Where a figure has since been measured, it stands
beside the plan's estimate, which is kept and marked as an estimate.
Figures still marked as estimates were not measured.

13.1 Differences from the eight-lane block
------------------------------------------

The figures that differ between the two blocks are listed below. The
register fields are given in the Listowel-TRE Interface, section 7.3.

=================================  ==========================  ==========================
Quantity                           ``listowel_tre``            ``listowel_tre_6lane``
=================================  ==========================  ==========================
``LANES``                          8                           6
Twiddle tables (256x32)            8                           6
Macros                             12, 685,557 um2             10, 586,580 um2
Clock gates                        15, 8 of them lane gates    13, 6 of them lane gates
Registers (run r28)                6,109                       5,579
BIST_STATUS                        13 bits                     11 bits
Fail flags in BIST_STATUS          buffers 3:1, tables 11:4,   buffers 3:1, tables 9:4,
                                   clip list 12                clip list 10
IDCODE                             0x0A175001 (part 0xA175)    0x0A176001 (part 0xA176)
Iterations a symbol at line rate   3                           2
Longest iteration, goal            2,300 cycles                3,450 cycles
Latency, goal                      7,200 cycles at three       7,200 cycles at two
                                   iterations                  iterations
Cycles a symbol, goal              7,390 at three iterations   7,390 at two iterations
Speed grades                       120 and 140 MHz             120 MHz
Cell ceiling of the limits         44,000 (66,000              36,500 (54,750
                                   synthesized)                synthesized)
Synthesized at 8.33 ns (run r28)   47,550 cells                41,086 cells
Die                                2,130 x 1,800 um            1,937 x 1,800 um (run r29)
Notch                              852 x 810 um, 40% of the    852 x 810 um, 44% of the
                                   width                       width
Die area goal (bounding box)       3,834,000 um2               3,486,600 um2
=================================  ==========================  ==========================

13.2 Cycle counts
-----------------

With L = 6 the projection runs three slots of 64 + 6 cycles for 16 tones,
and the correction pass 171 groups of 16 cycles. The last group holds only
samples 1,020 to 1,023, which are two whole words because ``LANES`` is
even. The work buffer sees 6 accesses in every 16 cycles. The budget at
T = 16 and C = 64 is given below, with the fill and hand-off estimates of
section 4, beside the figures that the testbench measured in run r30 and
again in the function run of commit e185302.

================================  ==============================  ========  ========
Item                              Derivation                      Budget    Measured
================================  ==============================  ========  ========
Projection                        ceil(16/6)·(64 + 6)             210
Correction                        ceil(1024/6)·max(16, 6)         2,736
Pipeline fill (estimate)          lane, update and list stages    30
One iteration                     sum of the above                2,976     2,964
Iteration limit                   (7,200 - 300) / 2               3,450
Two iterations                    2 × 2,976                       5,952
Hand-offs (estimate)              clip FIFO, job start, egress    30
Latency, last in to first out     5,952 + 30                      5,982     5,656
Latency limit                                                     7,200
Cycles a symbol, four ports       set by the work side            6,000     5,648
                                  (estimate)
Cycles a symbol, limit            section 4                       7,390
================================  ==============================  ========  ========

The longest iteration is measured by the ``virus`` run, whose clip lists
are always full. The latency and the symbol period are measured by the
``workload`` run at two iterations, whose symbols clip on fewer samples, so
its iterations are shorter (at most 2,841 cycles in the function run of
commit e185302) and its latency lies below twice the longest iteration.

The eight-lane limit of 2,300 cycles an iteration leaves 300 of the 7,200
cycles of latency for loading and draining at three iterations. The
derivative keeps those 300 cycles and shares the rest between its two
iterations. The measured symbol period leaves a margin of 1,742 cycles
(24%) on 7,390. ITERATION_CYCLES has 12 bits and holds the longest
iteration.

An iteration count of 3 is still accepted. The plan estimated three
iterations at 3 × 2,976 = 8,928 cycles, so a symbol would take about
8,940 cycles of the work side and about 8,960 from last sample in to first
sample out. The ``virus`` run works three iterations back to back and
measured 8,905 cycles a symbol and a latency of 8,920 cycles at six lanes,
against 6,670 and 6,685 cycles at eight lanes (function runs of commit
e185302, and run r30 at six lanes). Both six-lane figures exceed the
latency limit of 7,200 cycles and the 7,390 cycles a symbol that four ports
need, so four ports at three iterations fall behind the line rate. What
the ports then show is given in the Listowel-TRE Interface, section 10.2.
The virus prints these figures on a plain line rather than as ``FIGURE``
lines, so the sign-off goals read only the two-iteration workload.

13.3 Sizing
-----------

The first synthesis of the derivative at 8.33 ns counted 41,086 cells, ten
of them macros, and 601,489 um2 of standard cells (run r28). The count by
unit comes from a run that keeps every module, which counts 870 cells
more, and is listed below against the eight-lane block at the same period.

========================  =======  ============  =======  ==============================
Unit                      Cells    Area (um2)    8 lanes  Note
========================  =======  ============  =======  ==============================
MAC lanes                 19,850   240,549       26,542   3,283 to 3,333 a lane
Ingress                   5,461    84,035        5,495
Configuration             4,431    85,144        4,452
Update                    4,261    57,827        4,322
Projection                3,569    62,877        3,542
Buffer manager            1,441    19,328        1,454
Macro wrappers            1,010    24,332        1,195    read register and BIST
                                                          comparator of each macro
Egress                    965      18,838        955
TAP                       304      4,846         301
Memory BIST               218      4,018         225
Iteration control         216      3,501         209
Work side and top         220      2,854         239
Total                     41,946   608,149       48,931
========================  =======  ============  =======  ==============================

A lane costs about 3,300 cells at both lane counts, against the 2,800 of
the plan, so the planned size of 27,400 cells as placed is corrected to the
measured count, as for the eight-lane block (section 11). The eight-lane
block grew from 47,550 synthesized cells at 8.33 ns (run r28) to 55,938
placed cells (run r26), and the same growth gave an estimate of about
48,300 placed cells for the derivative. Its layout holds 47,737 placed
cells from 41,076 synthesized ones (run r30). The flat netlist uses 75% of
the 54,750 synthesized cells that the locked ceiling of 36,500 allows.

13.4 Outline
------------

The outline is an L like that of section 8. The IFFT engine beside the
derivative is the same as beside the eight-lane block and fills a notch of
852 x 810 um, so the notch keeps that size and the die keeps its height of
1,800 um. A notch of 40% of the width and 45% of the height would not hold
the engine. At the eight-lane aspect ratio and 52% the die would be about
2,013 x 1,701 um, and its notch of 805 x 765 um would be 47 um and 45 um
short and would move the ingress pins off the engine's. The width then
follows from the utilization of 52% on the L-shaped core, counted as in
section 8. Every row of the L spans the left leg, so each micron of width
adds one micron to every row.

The plan estimated the routed standard-cell area from the synthesized
area, grown by scan, the clock tree and repair by the ratio of 1.243 that
the eight-lane block showed between run r28 and run r26, and took the width
at which the routed layout would fill 52%. A placement measures the cell
area instead of estimating it, and in the eight-lane block the utilization
rose by only about one point from placement to the routed layout (52.3% in
run r03, 53.4% in run r04), well within the target of 52 ± 2%. The width
was therefore fixed from the first placement, which ran at the width of
1,945 um that the architecture's estimate of 736,000 um2 of placed cells
gave and filled 51.7% of the core (run r29). The derivation of the width
is given below, the plan's estimate beside the one that the first
placement measured.

=============================  ================================  ================================
Quantity                       Plan (estimate)                   First placement (run r29)
=============================  ================================  ================================
Standard cells                 601,489 × 1.243 = 747,700 um2,    729,235 um2, placed at
                               routed                            1,945 um
Macros                         586,580 um2                       586,580 um2
Rows for 52%                   (747,700 + 586,580) / 0.52        (729,235 + 586,580) / 0.52
                               = 2,565,900 um2                   = 2,530,413 um2
Rows at the starting width     2,863,334 um2 at 2,130 um         2,544,637 um2 at 1,945 um
                               (section 8)
Rows a micron of width         457 rows of 3.78 um,              1,730 um2
                               1,727.5 um2
Width removed                  172 um                            8.2 um
Die width                      1,958 um                          1,937 um
Die, bounding box              3.52 mm2                          3,486,600 um2
L-shaped die                   2.83 mm2                          2,796,480 um2
Notch share of the width       43.5%                             44.0%
Left leg of the core           1,036 um                          1,015 um
=============================  ================================  ================================

At 1,937 um the rows measure 2,530,701 um2. The routed layout holds
752,350 um2 of standard cells, 0.6% more than the plan's estimate of the
routed area, and fills 52.9% of the L-shaped core (run r30), within the
target of 52 ± 2%. The derivative's sign-off configuration holds the die
with a die_area_um2 goal of 3,486,600 um2 on the bounding box, which run
r30 met.

The die is drawn as the polygon (0, 0), (1,937, 0), (1,937, 990),
(1,085, 990), (1,085, 1,800), (0, 1,800), with the core 35 um inside every
edge as in section 8.

13.5 Macros
-----------

The macros keep the places of section 8 by role, with six twiddle tables in
two columns of three in place of eight in two columns of four. Their boxes
at the width of 1,937 um, before they are snapped to the rows and sites,
are listed below. All keep halos of 40 um and are placed in R0 or MX only.

=======================  ===============================  ====================  ================================
Macros                   Place and orientation            x (um)                y (um)
=======================  ===============================  ====================  ================================
Tables of lanes 0 to 2   left column, MX, R0, MX from     35.0 to 451.6         35.0 to 153.8, 533.8 to 652.6,
                         the bottom                                             692.6 to 811.4
Tables of lanes 3 to 5   right column, as the left one    591.6 to 1,008.3      as the left column
Symbol buffers 0 to 2    under the notch at the right     1,485.4 to 1,902.0    168.0 to 359.3, 399.3 to 590.7,
                         edge, R0, MX, R0                                       723.7 to 915.0
Clip list                top of the left leg against      265.5 to 1,050.0      1,700.6 to 1,765.0
                         the notch, R0
=======================  ===============================  ====================  ================================

Each lane stands on the pin edge of its own table. The two lower tables of
a column face each other across a lane band of 380 um (153.8 to 533.8 um),
which holds their two lanes, and the third table faces up into the rows
above the column, up to about 1,191 um. The channel of 140 um between the
columns carries the broadcast buses, as in the eight-lane block.

The plan kept the eight-lane band of 300 um. At 1,937 um the lanes of the
right column then spread out of their band into the free rows under the
notch, which the ingress and the configuration fill in the eight-lane
block. All 32 read registers of lane 4's table stood right of the table
instead of under its pin edge, and the floorplan check failed on it
(run r29). A higher placement density failed the same check, and a lower
one passed it but left lane 4 where it was. A wider band gives the two
lanes the room that the density asks for. In the first trial at 380 um the
median x of the cells of lanes 3 and 4 moved from 908 and 1,043 um to 779
and 919 um, inside the column's 591 to 1,008 um, and the check passed. A
band of 440 um passed too, and the smaller one is kept. The band is a
setting, so the eight-lane layout keeps 300 um.

The macros fit the outline with their halos as follows:

- The two columns and their channel span 35.0 to 1,008.3 um, and 1,048.3 um
  with the halo. The left leg's core ends at 1,050 um, so the upper lanes
  fit beside the notch.
- The three symbol buffers take 3 × 191.34 + 40 = 614.0 um of height with
  the gap between the lower two, and leave two bands of 133.0 um, below
  them and between the upper two, as in the eight-lane block. The top halo
  ends at 955 um, on the notch's edge in the core. With its halo the column
  takes 496.6 um of the 852 um under the notch.
- The clip list meets the notch. With its halo it takes 225.5 to 1,050 um
  of the left leg, and about 190 um remain beside the left edge. Below it
  the left leg keeps about 470 um of height above the upper lanes for the
  update, the projection, the coefficient file and the ingress.
- Between the lane array's halo and the symbol buffers' halo the bottom of
  the die keeps 397 um, against 590 um in the eight-lane block. This is
  where the narrower die gives up its width. The eight-lane layout placed
  most of the configuration and the egress there (section 6.1), and the
  clock trunk stands there too.

The floorplan check passed on the final layout with every macro in its
place, no cell inside a halo and the pins in the eight-lane order
(run r30).

13.6 Pins
---------

The pins keep the edges and the order by interface of section 8, and their
places follow from the eight-lane places by rule. The ingress pins keep
their heights on the notch's inner vertical edge, which lies at
x = 1,085 um. The egress pins keep their distance from the right edge, so
they stay under the symbol buffers. The clock and reset pins stay left of
the egress group, between the lane array and the symbol buffers. The test
and scan pins keep their places on the left edge. The count on each edge
is listed below against the edge's length, with the spans read from the
derivative's abstract.

=======================  ===================  ====================  ========================================
Edge                     Length               Pins                  Span
=======================  ===================  ====================  ========================================
Bottom                   1,937 um             39: egress 37,        egress x = 1,505.8 to 1,540.3 um at a
                                              ``clk_core``,         pitch of 0.96 um, under the buffers
                                              ``rst_n``
Notch, inner vertical    810 um               38: ingress           x = 1,084.4 um, y = 1,010 to 1,197 um
                                                                    at 5.04 um
Left                     1,800 um             23: TAP 5, scan 18    y = 1,213 to 1,224 um and 1,708 to
                                                                    1,739 um, at 0.84 um
Top, right, notch        1,085, 990 and       none
horizontal               852 um
=======================  ===================  ====================  ========================================

13.7 Power grid
---------------

The grid is that of section 8, with the same layers, widths and pitches.
Each rail enters at five TopMetal1 via arrays, three on the bottom straps
nearest one sixth, one half and five sixths of the width (VDD at 318.5,
942.2 and 1,603.7 um, VSS at 299.6, 961.1 and 1,641.5 um) and two on the
left ring at one quarter and three quarters of the height (450 and
1,350 um). None lies on the notch's edges, and they are the only feeds of
the IR analysis.

The straps are denser over the lane array. Its width of 973 um is that of
the eight-lane array, so it keeps its 13 second TopMetal1 straps. Its
tables end at 811 um, but the lanes of the top tables lie in the rows
above them. The second Metal5 straps therefore reach 380 um above the top
tables, to about 1,191 um, as they cover the band between the eight-lane
block's third and fourth tables (run r11). The notch corner lies 42 um
right of the lane array's tables, which leaves no room for the second
TopMetal1 straps that the eight-lane block draws between the lane array
and the notch corner (run r12). The grid script leaves them out by its own
rule, and the first straps cover that gap (run r29).

13.8 Clock tree
---------------

The clock tree is that of section 6.1, built by the same script, which
finds its groups by query. The derivative has 13 clock gates (six lane
gates, four configuration port gates and the gates of the coefficient file,
the ingress and the egress) and the TAP's clock mux. A lane's group keeps
its 263 sinks, its registers and the two clock pins of its table, and so
keeps its levels. Each level still takes clusters of at most eight, so the
depth stays at four to six cells from the port to a sink (estimate), with
the two inverter levels at the bottom and the trunk buffer beside
``clk_core``.

The clock pins of the symbol buffers and the clip list join the lowest
buffer level, two stages ahead of the registers, and each twiddle table
takes its clock pins through a buffer of its own from that level. The 96
read registers of the symbol buffers stand on the rows beside their
macros' pins, within 30 um of ``A_DOUT``, and their leaves keep the extra
buffer (section 9.1). At 8.33 ns the symbol-buffer read has the 1.36 ns of
section 9 and needs neither, as release 1.2 showed (run r22, setup
+0.884 ns). Both are kept, because the scripts serve both blocks and the
skew of 0.539 ns (run r26) was measured with them. The skew limit of
0.6 ns counts every clk_core sink, the macros' clock pins included, and the
latest sink must arrive within 1.8 ns at the slow corner.

The plan took the tree's power as the eight-lane tree's less the two lane
groups, which drew 0.37 mW each on the virus (run r28). The tree's figures
are listed below against the plan and the eight-lane block.

=================================  ================  =======================  ======================
Figure                             Plan (estimate)   ``listowel_tre_6lane``   ``listowel_tre``
                                                     (run r30)                (run r26)
=================================  ================  =======================  ======================
Sinks, of them macro clock pins    about 5,530, 20   5,524, 20                6,056, 24
Skew, slow / typical / fast        within 0.6 ns     0.501 / 0.317 /          0.539 / 0.355 /
                                                     0.232 ns                 0.256 ns
Latest and earliest sink, slow     within 1.8 ns     1.624, 1.124 ns          1.779, 1.240 ns
Clock-pin slew, typical corner                       137.0 ps                 134.0 ps
Tree power on the virus, sign-off  5.4 mW            5.38 / 5.37 mW           6.15 / 6.14 mW
/ own script
=================================  ================  =======================  ======================

13.9 Power and IR drop
----------------------

The virus power of the derivative at 120 MHz was estimated from the
eight-lane block's 71.88 mW (run r26) less what two of its lanes draw: a
twiddle table read on every cycle (3.10 mW), the lane's logic (2.96 mW)
and its clock group (0.37 mW), 12.84 mW in all by the split of run r28.
The rest of the engine was kept at its eight-lane power. At six lanes a
symbol takes longer, so the ingress, the egress and the symbol buffers
serve about a quarter fewer symbols a cycle, and the plan expected the
estimate to err high by up to about 1 mW. Static drop scales with the
current. The grid keeps its pitches, its feeds and its height, and the
lane array keeps its width, so the drop was scaled with the power. The
figures are listed below beside those that run r30 measured.

========================================  ===============  ===============  ===============
Figure                                    Eight lanes      Six lanes,       Six lanes
                                          (run r26)        plan (estimate)  (run r30)
========================================  ===============  ===============  ===============
Virus power                               71.88 mW         59.0 mW          57.66 mW
Static drop, VDD / VSS                    0.69% / 0.58%    0.57% / 0.48%    0.45% / 0.42%
The same at 1.25 times the virus power    0.87% / 0.73%    0.71% / 0.60%    0.56% / 0.52%
Limit at the virus power                  1.6%             1.6%             1.6%
========================================  ===============  ===============  ===============

The virus power came 1.3 mW below the estimate, and the macros drew
20.28 mW of it. The drop came lower than the scaled estimate. Its worst
point lies at about (946, 1,010) um on both rails, over the upper lanes of
the right column and about 140 um left of the notch corner, and the drop
there is less than a third of the limit.

13.10 Timing
------------

The derivative is built for 8.33 ns alone, while the eight-lane layout is
built for the 7.14 ns of its faster grade and signed off at 120 MHz too.
The plan made no estimate of the slack. The worst slacks of run r30 are
listed below against the eight-lane block at 120 MHz, setup at the slow
corner and hold at the fast corner.

===================================  =======================  ======================
Slack                                ``listowel_tre_6lane``   ``listowel_tre``
                                     (run r30)                (run r26)
===================================  =======================  ======================
Setup, func, capture and mbist       +0.774 ns                +1.323 ns
Setup, shift                         +1.160 ns                +1.078 ns
Hold, every mode                     +0.082 ns                +0.066 ns
===================================  =======================  ======================

The worst setup path is the update's scaling multiplier, and the lanes'
multipliers follow within 0.03 ns. The worst hold path runs into a twiddle
table's inputs at the fast corner, which the flow repairs with its margin
of 0.15 ns.

13.11 Testbench at six lanes
----------------------------

The testbench of section 12 runs on both blocks and takes the lane count
from the design's IDCODE. At six lanes the ``mbist`` run plants a fault in
each of the ten macros, the overlap case waits 2,498 cycles, and the
``workload`` run plays the two-iteration case ``workload_6lane``, written
by the same model and generator from the same stimulus and seed. The
virus keeps three iterations, since a port may still be configured for
three and the model's output does not depend on the lane count.

Every run passed on the RTL and on the synthesized and final netlists in
run r30. The function run of commit e185302 (``make function
BLOCK=listowel_tre_6lane``, which every landing now runs) passed the lock,
design, bench, coverage and mutant checks in 4 min 36 s. Coverage measured
98.6% of lines and 96.4% of branches at both lane counts, and the mutant
survivors are those of section 12.3.

14. Spare cells and the metal revision
======================================

A block that has gone to masks can be changed only in its metal. Both
blocks therefore carry spare cells in their base layers, and the first
metal-only change is made on the six-lane derivative. That change stores an
iteration count of 3 as 2, so that software written for the eight-lane
block cannot make the derivative fall behind the line rate (section 13.2),
and it sets the IDCODE version to 1. The spares are added to the routed
layouts of releases 1.3 and 1.4 as make rebuilds them. The figures below
were measured on the first build of the spare stage on both blocks
(run r34) and on the patched sources of the metal revision (run r35).

14.1 Spare group
----------------

Each group holds the cells below, from which the usual fixes can be built.
The areas are those of the kit's LEF.

===================  =====  ===========  ======
Cell                 Count  Area (um2)   Inputs
===================  =====  ===========  ======
``sg13g2_inv_1``     2      5.44 each    2
``sg13g2_nand2_1``   1      7.26         2
``sg13g2_nor2_1``    1      7.26         2
``sg13g2_a21oi_1``   1      9.07         3
``sg13g2_mux2_1``    1      18.14        3
``sg13g2_xor2_1``    1      14.52        2
``sg13g2_dfrbpq_1``  1      48.99        3
``sg13g2_tielo``     3      7.26 each
Group                11     137.9        17
===================  =====  ===========  ======

Every input of a group is tied low by a tie cell of the same group, and
every output is left open. The kit's Liberty sets a default fanout limit of
8, so the 17 inputs take three tie cells, with 8, 8 and 1 loads. The
flip-flop is a plain ``sg13g2_dfrbpq_1`` without a scan input. Its D, CLK
and RESET_B pins are tied low, so it is held in reset with Q at 0, the
clock tree does not reach it and it belongs to no scan chain. The stage
leaves the chains and ``scan_chains.txt`` as they are.

The mix was first planned with a buffer as well. It is left out because
two inverters make one, and because the eight-lane budget of section 14.3
holds 54 groups of 137.9 um2 but only 51 with a buffer and its 18th input
(145.2 um2).

Cells are named by group and kind, with a count where a kind repeats
(``spare_07_nand2``, ``spare_07_inv_2``). Tie cell ``spare_07_tie_1``
drives the net ``spare_07_low_1``.

14.2 Placement
--------------

The spare stage (``make spares``) runs on the routed database of each
block. It takes free sites only, so no placed cell moves and the floorplan,
grid and clock tree stay. The fill is removed and every placed
cell is locked, so the legalizer places only the spares, near their
group's point. Hard placement blockages over every macro halo, and over the
channel between the table columns wherever tables stand on both sides, keep
the spares out of both while the legalizer runs, and are removed after it.
The notch lies outside the core and holds no site. Only the new tie nets
are routed, incrementally, and the fill is then placed again. The detailed
router moves the wires of some neighbouring nets on the signal layers to
make room, clock nets among them: the stage compares every net's wires
before and after and lists each such net in its report (82 nets in the
eight-lane block, 4 of them clock nets, and 112 in the derivative, run
r37).

The group points are chosen in three steps:

1. One group stands beside each unit where functional fixes are most
   likely, at the free point nearest to the centre of the unit's cells. The
   units are the configuration's port registers (``u_config.port_registers*``),
   the TAP (``u_tap.*``) and the iteration control
   (``u_work.u_iteration.*``).
2. Groups stand on lines at the pitch, with every other line moved by half
   a pitch. A point that falls in a keep-out moves to the nearest free point
   within half a pitch. It is dropped where no such point is free, or where
   it would lie within 40 um of a group already placed.
3. Every cell outside the channel that is farther than the reach from all
   group points gets a group at the free point nearest to it, until no such
   cell remains.

The cells in the channel are the repeaters of the broadcast buses. They are
flanked by tables and halos, so no point outside the channel reaches them
within 150 um, and the reach is not applied to them.

The floorplan check measures each cell's distance to the nearest spare
cell, since the legalizer spreads a group's cells around its point. It
fails on a cell outside the channel beyond the reach, on a spare in a halo,
the channel or the notch, and on a spare input that is not on a tie net of
its own group. The settings and the check's figures of run r34 are listed
below. The offset places the first point from the core's lower-left corner.

=========================================  ==================  ======================
Quantity                                   ``listowel_tre``    ``listowel_tre_6lane``
=========================================  ==================  ======================
Pitch, x and y                             300 x 220 um        260 x 220 um
Offset, x and y                            150, 110 um         130, 165 um
Reach                                      160 um              150 um
Groups beside units                        3                   3
Groups at the pitch                        39                  38
Groups added for the reach                 10                  10
Groups in all                              52                  51
Spare cells                                572                 561
Spare area                                 7,170.5 um2         7,032.6 um2
Farthest cell outside the channel          155.4 um            141.9 um
Farthest cell in the channel               237.7 um            216.2 um
Utilization with spares                    53.99%              53.19%
=========================================  ==================  ======================

Utilization counts cells and macros over the L-shaped core as in section 8.
With spares the eight-lane layout holds 860,274 um2 of cells and
685,557 um2 of macros over 2,863,334 um2, and the derivative 759,383 um2
and 586,580 um2 over 2,530,701 um2.

``make spare-map`` draws each layout's groups with their numbers over its
rows and macros, and marks the groups whose spares the metal revision uses.
The maps of the present layouts (run r49) are ``listowel_tre_spares.png``,
``listowel_tre_6lane_spares.png`` and ``listowel_tre_6lane_eco_spares.png``
in ``doc/images``.

14.3 Utilization and reach
--------------------------

The spare area counts toward utilization, which must stay within
52 ± 2%. Before the spares the eight-lane layout holds 853,104 um2 of cells
and 685,557 um2 of macros over 2,863,334 um2 of core, which is 53.74%. That
leaves 7,539 um2 below 54.0%, or 54 groups of 137.9 um2. A reach of
150 um, as first planned, needed about 56 groups, so the
eight-lane reach is set at 160 um, which 52 groups meet. The derivative
holds 752,350 um2 of cells and 586,580 um2 of macros (run r30), which
leaves about 27,600 um2 below 54.0%. It meets a reach of 150 um with a
closer pitch and 51 groups.

The spares switch nothing and draw only leakage. By the kit's Liberty a
group leaks 1.52 nW at the typical corner and 6.12 nW at the slow corner,
so 52 groups draw 79 nW at the typical corner and 318 nW at the slow one,
against the eight-lane virus power of 71.88 mW (run r26). The virus power
and the static drop therefore do not change beyond noise.

14.4 Sign-off with spares
-------------------------

Both grades of the eight-lane block and the derivative are signed off
again on their layouts with spares. Each configuration holds the layout to
the final DEF of its release before the spares, which make rebuilds from
the release's commit (``make release-1.3``, ``make release-1.4``), in a
``[frozen]`` table. The metal revision is held to the derivative with
spares in the same way. The tables are listed below.

============================  =================  ==================================  ==============  ============
Configuration                 Start              Kept                                Layers kept     Except
============================  =================  ==================================  ==============  ============
``listowel_tre``,             release 1.3        placement, pins, pin_order,         TopMetal1,      ``spare_*``
``listowel_tre_140``                             outline, clock_tree, netlist        TopVia1
``listowel_tre_6lane``        release 1.4        as above                            as above        ``spare_*``
``listowel_tre_6lane-eco``    derivative with    base_layers, pins, pin_order,       as above        none
                              spares             outline, clock_tree
============================  =================  ==================================  ==============  ============

The exception ``spare_*`` covers the spare cells and their tie cells. The
frozen clock-tree item counts every cell that has a clock pin, whatever
drives that pin, so each spare flip-flop counts as an added sink unless it
is named there, and the reason in the table says that its clock is tied
low. The start of the metal revision already holds the spares.

Release 1.5 is to hold both blocks with spares, signed off at their grades,
and the derivative's metal revision, signed off as the ECO. The released
builds of 1.3 and 1.4 keep building.

14.5 Iteration clamp and IDCODE version
---------------------------------------

Below eight lanes each port's count register stores {next1, next0 AND NOT
next1}, where next is the written value in the cycle that the port's count
is written and the held value otherwise. A count of 3 is therefore stored
and used as 2, and the iteration control and every later symbol see 2. The
clamp acts on the register's input, hold included, so that the RTL is the
same function as the spare gates that the ECO wires to the registers' D
inputs.
The counts stored are listed below.

=============  ===========  ===========================
Count written  Eight lanes  Six lanes, metal revision
=============  ===========  ===========================
0, 1 or 2      as written   as written
3              3            2
=============  ===========  ===========================

The IDCODE version field tells the metal revision from the base. The
IDCODEs are listed below.

=================================================  ==============
Block                                              IDCODE
=================================================  ==============
``listowel_tre``, every release                    0x0A175001
``listowel_tre_6lane``, release 1.4 and with       0x0A176001
spares
``listowel_tre_6lane``, metal revision             0x1A176001
=================================================  ==============

Both changes are made in the RTL first, by the patches
``eco/1_iteration_clamp.patch`` and ``eco/2_idcode_version.patch``, which
make applies to a copy of the sources. The released RTL and scripts stay as
they are, so that make rebuilds the base. At eight lanes the patched RTL
synthesizes to the released netlist byte for byte (md5 5ec8e4f9...,
run r35). The patched RTL's synthesis at six lanes is the reference of the
ECO's equivalence, and its rtl check reads the patched RTL.

14.6 Model, cases and testbench
-------------------------------

The model clamps the count below eight lanes (``eco/4_model_clamp.patch``).
Every case whose packets configure a count of 3 (``virus``, ``config``,
``overlap`` and ``bypass``) has expected outputs of its own for the metal
revision in ``eco/cases``, written by the patched generator, and so has the
new case ``clamp_6lane``. The eight-lane block and the derivative with
spares keep ``tests/cases``. The virus still configures three iterations on
every port, as section 10 defines it. On the metal revision it runs two
back to back, the most that it can, and its power window covers those two.

The testbench and the four-state bench take the IDCODE version from the
design description (define ``IDCODE_VERSION``). They accept an IDCODE with
that version and reject any other (``eco/3_bench_revision.patch``). On the
metal revision the ``config`` run also plays ``clamp_6lane``, whose first
symbol, alone in the engine, must leave within the latency limit of
7,200 cycles, and ``+test=clamp`` plays that case alone.

The expected figures of the metal revision, measured in run r35, are
listed below against release 1.4's derivative RTL. The release's virus
and workload figures are those of run r30.

=====================================  ====================  ====================
Figure                                 Release 1.4's RTL     Metal revision
=====================================  ====================  ====================
IDCODE                                 0x0A176001            0x1A176001
Iterations at a count of 3             3                     2
Virus, cycles a symbol                 8,905                 5,939
Virus, latency                         8,920 cycles          5,954 cycles
``clamp_6lane``, first latency         8,919 cycles, fails   5,953 cycles
Workload, symbol / latency /           5,648 / 5,656 /       5,648 / 5,656 /
longest iteration                      2,964 cycles          2,964 cycles
=====================================  ====================  ====================

14.7 The ECO in metal
---------------------

The ECO stage (``flow/metal_eco.tcl``, ``make eco-layout``) starts from the
derivative's routed layout with spares and rewires spare cells into the
logic. No cell is added, removed, moved or resized. Only the nets whose
pins change lose their wires and are routed again, incrementally; the
router also moved one neighbouring net (``scan_en_flops_1_492``), which the
patch lists beside them (run r37). An antenna fault stops the stage,
because a diode would be a new cell.

For each port, bit 0 of the count register takes bit 0 AND NOT bit 1 of
the register's inputs, which already carry the write or the hold value.
The stage takes the nearest group that still has one of three forms: a mux
whose A1 input stays tied low, an inverter into a NOR2, or an inverter
into an AND-OR-invert with both AND inputs joined. At part 0xA176 bit 27
of the IDCODE is 1, so in Capture-DR bit 27's input carries the IDCODE
selection itself. Bit 28 takes that value through a spare mux in
Capture-DR and its own input otherwise. The mux's select is the inverted
Capture-DR decode, which the stage finds in bit 27's input logic.

The spares used on the derivative's layout of run r34 are listed below.
The distance runs from the register to the centre of the group's cells.

===================  =========  ==============  ==========================================  ========
Function             Group      Cells           Connection                                  Distance
===================  =========  ==============  ==========================================  ========
Port 0 count clamp   spare_02   mux2            S on bit 1's input, A0 on bit 0's input,    86 um
                                                A1 tied low
Port 1 count clamp   spare_02   inv, nor2       NOR of bit 0's input inverted and bit 1's   77 um
                                                input
Port 2 count clamp   spare_02   inv_2, a21oi    A1 and A2 on bit 0's input inverted, B1 on  62 um
                                                bit 1's input
Port 3 count clamp   spare_31   mux2            as port 0                                   118 um
IDCODE bit 28        spare_01   mux2            S on the inverted Capture-DR decode         27 um
                                                (``net10901``), A0 on bit 27's input, A1
                                                on bit 28's input
===================  =========  ==============  ==========================================  ========

Seven spares are used and 22 nets are routed again. The layers that the
ECO may change are listed below.

=========================================  ====================================
Layers                                     In the ECO
=========================================  ====================================
Metal1 to Metal5, Via1 to Via4             may change, signal routing
TopMetal1, TopVia1                         stay, the grid alone
TopMetal2                                  stays, not drawn by the block
Activ, GatPoly, Cont, implants and wells   must not change
=========================================  ====================================

The GDS of the derivative with spares and that of the metal revision are
compared layer by layer (``make check-masks``, ``scripts/compare_masks.py``),
which fails when a base layer differs, and the frozen table holds the base
layers as well. The floorplan check of the metal revision leaves the
spares that the ECO's patch lists out of its tie test, and holds every
other spare to its ties.

15. Current density in the grids
================================

Each wire and via of the power grid has an average current that it can
carry for the product's life, beside the static drop of section 10. The
sign-off command does not judge it, so the project's own check
(``make check-current-density``, ``scripts/current_density.py``) judges both
rails of every configuration against the kit's limits. It changes no
layout. The figures below were measured on the sign-off files of run r37 with
the first version of the check (run r39).

15.1 Currents
-------------

The currents are those of the sign-off command's static analysis at the
virus power, which writes each rail's grid segments and vias with their
currents in amperes (``ir/VDD.current.csv``, ``ir/VSS.current.csv``). They
are read from each configuration's own run of ``make signoff`` and
multiplied by 1.25, as the drop target is. The grid is a linear resistive
network with fixed feeds, so every current scales with the power, and the
140 MHz currents are those at 120 MHz times 1.166. The check reads the
configurations below.

=============================  ===========================  ===========  ========
Configuration                  Layout                       Virus power  Run
=============================  ===========================  ===========  ========
``listowel_tre``               eight lanes with spares      71.88 mW     r37
``listowel_tre_140``           eight lanes with spares      83.84 mW     r37
``listowel_tre_6lane``         six lanes with spares        57.67 mW     r37
``listowel_tre_6lane-eco``     the metal revision           57.84 mW     r37
=============================  ===========================  ===========  ========

A current file is used only when every test below holds. The feed rows
come last in the file, so a file that was cut off still parses, and one
left from an earlier run has the right shape. The tests catch both.

==================================  ====================================================
Test                                Holds when
==================================  ====================================================
Run                                 ``report.json`` names the configuration and its
                                    ``ir`` check passed
Layout                              the run read the DEF being judged, with the same
                                    SHA-256, and its vias, components, special and
                                    signal nets equal those of the layout that the
                                    run exported
Rows                                the row count equals the resistor count in the
                                    analysis log, which finished
Feeds                               the currents leaving the feed areas add up to the
                                    run's power over the supply within 0.1%
Parse                               the header is as expected, every row has two known
                                    layers and a finite current of at least zero
==================================  ====================================================

A feed's current is the sum over the rows that join a TopMetal1 node inside
the feed area to a node outside it. At 120 MHz the VDD feeds carry
59.898 mA against 71.88 mW / 1.2 V = 59.900 mA.

15.2 Limits
-----------

The limits are the maximum average currents of SG13G2 Process
Specification, Rev. 1.2, section 2.15, Maximum Current Densities, for 11
years at 105 C. They are listed below.

============  ==============================  ======================  ============
Layer         Narrow wire                     Wider wire              Via
============  ==============================  ======================  ============
Metal1        0.36 mA from 0.16 to 0.36 um    1 mA per um above
Metal2-5      0.6 mA from 0.2 to 0.3 um       2 mA per um above
TopMetal1                                     15 mA per um
Via1-4                                                                0.4 mA
TopVia1                                                               1.4 mA
TopVia2                                                               10 mA (chip)
============  ==============================  ======================  ============

The wide-wire and via figures equal the DC average figures of the kit's
technology LEF, whose cut-layer figures carry no unit. The check reads the
LEF and stops if they differ. Via limits are per via, as the process
specification states, so an array's limit is its cut count times the
figure. Read per square micron of cut, the worst Via1 stack would stand at
257% and the worst TopVia1 array at 145%, against 9% and 26% per via.

The block's slow corner is 125 C, above the specification's 105 C. The
report gives every ratio at 105 C, and the chip must derate the limits for
its own mission profile (integration notes, section 4). Signal nets are
not judged, because the kit gives no RMS or peak limits.

15.3 Rows and shapes
--------------------

Each row is given to a drawn shape of its rail. The shapes come from the
layout's DEF (special wiring, the via definitions and the block pins) and
from the macro LEFs as placed. The table below lists them.

====================  ==========  ===========================================  ==================
Shape                 Layer       Width or cuts from                           Judged
====================  ==========  ===========================================  ==================
Followpin             Metal1      special wire, 0.44 um                        each row
Cell stub             Metal1      none, inside the kit's cells                 no, counted
Via stack             Via1-Via4   via definition, 1 x 4 cuts                   each array
Landing pad           Metal5      the enclosures of the stack's via            each row
                                  definitions, 0.62 um
Macro supply pin      Metal4      macro LEF, 2.81 um, as placed                each row
Via onto macro pin    Via4        via definition, 4 x 6, 3 x 6 or 1 x 7 cuts   each array
Strap, ring           Metal5      special wire, 2.0, 2.4 or 10 um              each row
Stripe, ring          TopMetal1   special wire, 6 or 10 um, or the top         each row
                                  enclosure of a TopVia1 array
Feed area             TopMetal1   block pin, 6 or 10 um                        each row
TopVia1 array         TopVia1     via definition                               each array
====================  ==========  ===========================================  ==================

A wire row runs along one layer, along its shape, across it or a few
nanometres off an axis. It is clipped to the drawn shapes that it passes
through and takes their drawn width, the narrower side of each. Where
shapes overlap, the widest counts, and where the row crosses from one
shape into another, the narrowest of those parts. A via row is
given to the drawn array where the shape holding its lower node meets the
shape holding its upper node, and each array's rows are summed. This
matters for TopVia1, where the analysis splits one array over several rows
whose nodes can lie off the array. The 1 x 6 array beside the bottom-left
VDD feed carries 2.145 mA at 140 MHz over three rows (0.375, 1.050 and
0.720 mA), 25.5% of its limit, where the largest row alone would read
12.5%. A Via1 row whose Metal1 node lies in a
cell's own pin is given to the array that holds its Metal2 node.

About a tenth of the Metal1 rows run from a followpin into a cell's own
supply pin, inside the kit's cells. They carry no drawn width of the
block and are counted as not judged, with their worst current. Every
other row must find its shape.

15.4 Report and failure
-----------------------

The check writes ``report.txt`` and ``elements.csv`` for each
configuration in the block's own-check folder (``own/GRADE/current_density``
of the build folder for the eight-lane block).
For each rail it gives the current file's tests and the current of each
feed. For each layer it gives the worst element, with its current, width
or cuts, limit, ratio and place, the worst element of each kind of shape,
the number of elements above 50% of their limit, and the rows not judged
with their count and worst current. For the worst via array of each layer
it lists the rows that make it up.

The check fails on any of the following:

* an element above its limit;
* a current file that is missing, empty or unparsable, or fails a test of
  section 15.1;
* a row that it cannot give to a drawn shape, other than the cell stubs;
* a drawn wire narrower than any width that has a limit;
* a configuration whose sign-off run is missing.

``make signoff`` runs it for every grade among its own checks.

It is seen to fail on four inputs made from the real ones of
``listowel_tre_140`` (``make check-current-density-planted``), while the
good input passes beside them. Each must give its expected line, as
listed below.

=======================================================  ==========================================
Planted input                                            Expected line
=======================================================  ==========================================
The TopMetal1 stripe of the VDD feed with the most       that stripe, 0.5 um wide, above its limit
current narrowed to 0.5 um in a copy of the DEF, with
a copy of the run that read and exported it
The frozen check's reference DEF, which the run also     its components differ from the layout that
read                                                     the run analysed
The VDD row across the ring inside the bottom-left       that row above the ring's 10 um limit
feed's array raised to 120% of its limit
The VDD current file cut to its first 90% of rows        the row count against the resistor count
=======================================================  ==========================================

Judged against the ring's length, as a first version of the check did
(design review R31), the third would pass.

15.5 Figures
------------

The worst element of each kind at 1.25 times the virus power, for both
rails of the eight-lane block at 140 MHz (run r39), is listed below.

====================  ===============  ===============  ====================================
Element               VDD              VSS              Place of the VDD worst (um)
====================  ===============  ===============  ====================================
Metal1 followpin      50.9%            46.0%            (1017.5, 207.9)
Metal4 macro pin      21.3%            16.1%            (333.6, 71.8)
Metal5 strap or ring  40.7% (ring)     47.6% (strap)    (337.9, 16.8), across the ring
TopMetal1             12.2%            12.4%            feed at (337.4, 16.8)
Via1 to Via4 stack    9.3%             8.6%             (13.3, 1296.4)
TopVia1 array         25.5%            23.9%            (335.1, 51.6)
====================  ===============  ===============  ====================================

The VSS ring carries at most 45.6% of its limit. No element is above 50%
of its limit apart from one followpin segment on VDD at 140 MHz (50.9%).
Of the VDD rows, 31,591 are cell stubs, which carry at most 0.175 mA at
140 MHz. The worst wire and via array of each configuration (run r39) are
listed below.

=============================  ===========================  ====================
Configuration                  Worst wire                   Worst via array
=============================  ===========================  ====================
``listowel_tre``               43.6%, Metal1 followpin      21.9%, TopVia1
``listowel_tre_140``           50.9%, Metal1 followpin      25.5%, TopVia1
``listowel_tre_6lane``         36.5%, Metal5 ring           24.1%, TopVia1
``listowel_tre_6lane-eco``     36.6%, Metal5 ring           24.2%, TopVia1
=============================  ===========================  ====================

15.6 Feeds for the chip
-----------------------

The integration notes give each feed's current at 1.25 times the virus
power, by rail and configuration. The shares hold only when every feed of
a rail sits at one potential. The chip sizes the TopVia2 array of each
feed from the drop that the notes leave to its own grid, at about 2.2 ohm
a cut. The count that 10 mA per via allows is only a floor. At the worst
VDD feed, 21.2 mA at 120 MHz, three cuts would carry the current but drop
15.6 mV, more than the 13.6 mV left to the chip's grid.

16. On-die decoupling
=====================

Both blocks filled every free site with plain fill up to release 1.6, so
the only decoupling between VDD and VSS was the incidental capacitance of
the logic, the macros and the grid. The virus switches about 0.42 nF a
cycle in the eight-lane block (71.88 mW over 1.2 V squared at 120 MHz), and
all twelve macros and most registers switch on the same clock edge.
Release 1.7 places the kit's decap cells on the free sites of both blocks,
measures the capacitance that they add, and gives the chip the block's
part of its dynamic analysis. No wire, via or logic cell of release 1.5's
layouts moves.

16.1 Cells and sites
--------------------

The kit has two decap cells, both made of low-voltage MOS capacitors whose
gates tie to the opposite rail. They are listed below with their gate
area from the kit's netlist.

==================  =====  ==========  ======================================
Cell                Sites  Gate area   Metal1 inside the cell
==================  =====  ==========  ======================================
``sg13g2_decap_8``  7      2.84 um2    rails, a 0.94 um wide VDD plate and
                                       four narrow plates
``sg13g2_decap_4``  4      1.42 um2    rails, a 0.73 um wide VDD plate and
                                       two narrow plates
==================  =====  ==========  ======================================

A decap stage (``flow/decap.tcl``, ``make decap``) runs on each routed
database with spares, after the spare stage, for the eight-lane block and
the derivative. It removes the fill, places the decap cells that the site
screen chose under the name prefix ``decap_``, fills the rest with the plain
fill cells, connects the supplies and writes the DEF and GDS through the
layout flow's last steps. It stops if any net's wiring differs from the
start, or if a decap supply pin is left unconnected.

The site screen (``scripts/decap_sites.py``) reads the DEF with spares. The
free sites are the sites that plain fill covers. Each run of free sites in
a row is packed with ``sg13g2_decap_8`` and ``sg13g2_decap_4`` for the most
gate area, then the fewest cells, in the row's own orientation. Gate areas
are summed in whole square nanometres, so that two packings of equal area
tie exactly and the one with fewer cells is taken. A
placement is allowed only where every Metal1 shape of the cell, outside its
rails, keeps the technology LEF's Metal1 spacing to the following shapes.

* Every routed signal wire, via pad and patch on Metal1.
* Every supply shape on Metal1 that does not lie inside a followpin rail.
* The Metal1 of the placed cells on either side, outside their rails.

The spacing comes from the LEF's spacing table: 0.18 um, or 0.22 um where
either shape is at least 0.30 um wide (the kit's rule M1.e). The table asks
for the wider figure only beyond a parallel run of 1 um. The screen applies
it to any parallel run, which is stricter. Corners are measured as the
Euclidean distance and held to 0.18 um. The decap's rails and the
followpin rails lie on each other and are the same net, so neither is
screened. Gaps of one to three sites stay plain fill, gaps of five and six
take one ``sg13g2_decap_4`` and plain fill, and a gap's sites that no
packing covers stay plain fill as its remainder. The kit's DRC and the
router's checker in the sign-off judge the result.

The stage's report (``decap.txt`` beside the layout) gives the free sites by
gap width, the sites taken by each cell, the sites left to plain fill by
reason (a gap of fewer than four sites, a refusal for a routed shape or for
a cell beside it, or the remainder of a gap) and the capacitance from the
measured figure of each cell (section 16.5). The taken and left sites must
add up to the free sites. ``make check-decap-screen-planted`` places a
Metal1 wire 0.20 um beside the wide VDD plate of a decap cell that the
screen took, over a parallel run of 1.26 um and at least 0.21 um from
every other shape of the cell, so that it breaks the wide-metal spacing
alone. The screen must refuse the site, and must take it again with a copy
of the technology LEF whose wide-metal spacing is set to 0.18 um.

The stage's figures for both layouts (run r44) are listed below. No
placement was refused for a routed shape or for a cell beside it. The
router reaches the cells' pins from Metal2 down, so the only routed Metal1
shapes are the 196,994 Via1 landing pads in the eight-lane block, all on
the cells' own pins, and none lies within its spacing of a decap plate.
The closest keeps 40 nm more than its rule asks (run r42).

==========================================  ================  ================
Figure                                      Eight lanes       Six lanes
==========================================  ================  ================
Free sites                                  480,532           458,190
Free area                                   0.872 mm2         0.831 mm2
``sg13g2_decap_8`` cells                    58,798            56,993
``sg13g2_decap_4`` cells                    8,983             7,754
Sites with decap cells                      93.13%            93.84%
Left in gaps of one to three sites          2.82%             2.44%
Left as the remainder of a gap              4.05%             3.72%
Refused for a routed shape or a cell        0                 0
Decap capacitance, typical                  2.247 nF          2.161 nF
==========================================  ================  ================

16.2 Keeping the decap cells
----------------------------

The decap cells are of the fill cells' LEF class. The layout flow's
``remove_fillers`` deletes them with the fill, and the sign-off's freeze
counts neither kind. A later stage that ran the spare stage again, or an
ECO round that removed the fill, would strip every decap cell with no
failing check (design review G4). A later stage therefore removes only
named decap cells on the sites that it needs, and lists them with a reason.
The metal revision removes none, since it keeps placement and fill.

The check ``make check-decap`` (``scripts/check_decap.py``), one of the own
checks of ``make signoff`` for every layout, compares the final layout's
decap cells with the stage's list. Each must stand with its master, place
and orientation, unless it is listed as removed. The count and the
capacitance must equal the stage's report, less the listed removals. Any
other decap cell fails the check too. ``make check-decap-planted`` runs the
spare stage again on a copy of the final layout, with the spare cells
renamed so that the stage accepts it. The check must fail on that copy.

16.3 Freeze and the metal revision
----------------------------------

Each configuration is signed off with a ``[frozen]`` table against its
release 1.5 layout with spares, which the spare stage builds in the same
run. The table keeps the placement, the clock tree, the netlist, the pins,
their order and the outline. Its layers are Metal1 to TopMetal1 with all
their vias, so every wire and via of the signal nets and the grid must be
unchanged. The freeze does not count fill-class cells, so no ``except``
entry is needed or given. The base layers change, and that is the point of
the release.

The metal revision ``listowel_tre_6lane-eco`` is made again by its scripted
ECO on the derivative's layout with decap cells, with the same patches. Its
freeze keeps the base layers of that layout. Its layer comparison must
still list only Metal2 to Metal5 and Via1 to Via4, and its decap count must
equal that of its base.

16.4 Expected figures
---------------------

Decap cells have no signal pins, so the netlist, its parasitics and every
slack and skew figure stay those of release 1.6. A difference of more than
2 ps would mean that a wire moved or that the extraction read the cells'
own shapes, and is found before the release. ``make check-timing-figures``,
one of the own checks of every configuration, holds every slack, skew and
clock arrival figure of the sign-off run within 2 ps of release 1.6's
(``runs/release_1.6_timing.csv``, written from run r40's reports), and is
seen to fail on a copy of a report with one slack moved by 3 ps. The kit's Liberty gives each
decap cell a leakage of about 0.8 nW at the typical corner, so about
70,000 cells add about 0.06 mW to the virus power, and the drop and
current density move only by rounding. The sign-off's power lists every
leaf instance with its Liberty leakage, so the decap cells' leakage is
counted. In run r43 the leakage of the eight-lane block rose from
0.0124 mW to 0.0625 mW, and its virus power from 71.880 to 71.930 mW.

The drop and the current density did not move only by rounding. With
decap cells in the layout the sign-off's static analysis carries each
followpin's current through the cells' supply pins, whose shapes it joins
at one node. Under a decap cell the rail rows read almost no current, and
between two cells they read the whole rail current. On the same grid and
at 0.07% more power, the eight-lane analysis holds 675,801 VDD resistors
against 327,680 in release 1.6, its drop falls from 8.33 to 8.28 mV, and
the worst followpin row of the current-density check rises from 39.4% to
53.6% of its limit on VSS at 120 MHz (run r43, design review R33). After
the packing was changed (design review R34), run r44 gave 50.9% there and
59.3% in the derivative against 30.1% in release 1.6, so the figure
follows the cells' arrangement and not the metal. The metal is the
same, and a decap cell's rail lies on the followpin, so the analysis of
release 1.6 on the same grid (run r40), scaled by the power, stands for
the drop and the current density of release 1.7. The current-density check
still judges the new files, which read high on Metal1, and the item stands
open in the pending list.

The flow cuts the rows 40 um around every macro, so the halos, about
0.44 mm2 of the eight-lane core, hold no sites. About 0.88 mm2 of free
sites remains (design review G2). At 2.8 fF per um2 of ``sg13g2_decap_8``
that is a ceiling of about 2.5 nF, and about 2 nF once the narrow gaps stay
plain, about five times the capacitance that the virus switches per cycle.
The derivative is expected to hold somewhat less. A capacitance far from
this, or many refused sites, would send the screen or the measurement back
for review before the figure is used.

16.5 Capacitance
----------------

Each decap cell is measured in ngspice from the kit's netlist of the cell
and its PSP device models (``scripts/decap_capacitance.py``,
``make decap-capacitance``, run r42). The impedance between VDD and VSS is
swept from 10 MHz to 1 GHz at 50 points a decade with 1.2 V across the
cell at every corner: the typical models at 25 C, the slow models at 125 C
and the fast models at -40 C. The slow and fast cells' own supplies are
1.08 V and 1.32 V, so those two figures hold at 1.2 V only. A series
resistance and capacitance, with the gate leakage as a conductance in
parallel, are fitted to the whole sweep, and every point must lie within
2% of the fit.

The kit's MOS subcircuits select their model cards with the instance
parameter ``rfmode``. The default, 0, takes the quasi-static PSP cards, and
1 takes the RF cards, which add non-quasi-static charge and gate
resistance and widen the gate charge of every finger by about 0.48 um. For
``sg13g2_decap_8`` at the typical corner the two modes give 35.5 fF and
60.7 fF. Its drawn gate of 2.84 um2 holds 48.0 fF at the cards' oxide
capacitance of 15.41 fF/um2 (NMOS) and 17.53 fF/um2 (PMOS), plus 2.5 fF of
overlap. The quasi-static figure is 0.74 of the oxide, while the RF figure
exceeds oxide and overlap together by 20%. Taken over each mode's own
charge area, both modes give about 0.8 of the oxide, so the widened charge
accounts for the whole difference. The two cannot be reconciled on the
drawn gate, so both are given, and the block takes its capacitance from the
quasi-static mode, the lower one, as a floor on its decoupling.

The quasi-static cards have no channel or gate resistance. Their real part
at 120 MHz, 5.85 ohm, is mostly the leakage seen through the capacitor, and
1.7 ohm remains once the fitted conductance is taken out (design review
G3). The series resistance is therefore taken from the RF mode, 209 ohm at
the typical corner. With the conductance taken out, the script fails if the
series resistance changes by more than 20% from 38 to 380 MHz, or if the
leakage is more than half of the real part anywhere in that decade. The RF
fit stays within 0.13% and its leakage share at most 14%. The
quasi-static fit fails on a leakage share of 93% to 98%, which
``make check-decap-capacitance-planted`` shows. The fitted conductance
matches the slope of the cell's DC current at 1.2 V within 1%, and its DC
leakage at each Liberty's own supply lies within 2% of the Liberty's.

The table ``flow/decap_cells.csv``, written by the script, holds one row per
cell, mode and corner. Its ``block_figure`` column names the figures that
the block takes from each row. The typical figures are listed below.

==================  =====  ==========  ==========  ========  ============
Cell                Mode   C (fF)      R (ohm)     G (nS)    Leakage (nW)
==================  =====  ==========  ==========  ========  ============
``sg13g2_decap_8``  QS     35.475      1.70        2.969     0.802
``sg13g2_decap_8``  RF     60.676      209.29      2.973     0.802
``sg13g2_decap_4``  QS     17.921      3.43        1.459     0.395
``sg13g2_decap_4``  RF     30.708      394.36      1.461     0.395
==================  =====  ==========  ==========  ========  ============

Over the corners the quasi-static capacitance of ``sg13g2_decap_8`` runs
from 33.9 fF (slow) to 36.9 fF (fast), and the RF resistance from 168 to
280 ohm. The block's capacitance is the sum over its placed decap cells,
2.247 nF in the eight-lane block and 2.161 nF in the derivative at the
typical corner (run r44). The incidental capacitance of the logic, the macros and the
grid is not measured, so the figure is a floor on the block's decoupling.
The RF resistance is a model estimate that rests on cards which also widen
the gate charge, and the oxide bound leaves out fringe capacitance.

16.6 Data for the chip
----------------------

The dynamic drop depends on the package and on the chip's own decoupling,
so it stays the chip's analysis. The integration notes give the block's
part of it for each configuration.

* The decap capacitance, series resistance and leakage, in total and on a
  map of tiles of about 200 um, with tiles that hold no row left blank.
* The capacitance that the virus switches per cycle on the same tiles,
  from the sign-off's power by instance, and the ratio of the two.
* The virus's supply current in windows of at most 256 cycles over the
  whole run, reset and loading included, split at the edges of the
  sign-off's power window. The time-weighted mean of the windows inside
  the power window must equal the sign-off's power within 1% (design
  review G1). The mean over the whole run is given without a bound.
* The resistance from each feed into the grid, from the static analysis.

The window script (``scripts/current_windows.py``, ``make
current-windows``, one of the own checks of every configuration) simulates
the virus on the final netlist without cell delays and counts every net's
toggles in each window. Each cell's internal power in the sign-off is
shared over the toggles of its signal pins, clock pins included, and its
switching power over the toggles of its outputs. A macro's power follows
its clock edges, priced by the state of its enables. Leakage is constant.
The energies are calibrated on the sign-off's own activity, so the 1%
bound checks that the simulation repeats that activity and that the
windows cover the run without a gap or overlap. It does not test the
energies of the windows outside the power window (design review R36).
``make check-current-windows-planted`` removes one window inside the power
window and must fail on the gap.

The data cover the virus alone. Scan shift with every clock gate open and
memory BIST with all twelve macros busy are not covered, and no target is
set on these figures.

17. BIST handshake repair (release 1.7.1)
==========================================

Release 1.7.1 repairs the BIST handshake of section 7 in ``tre_mbist`` and
``tre_tap``. A register of the sequencer (``withdrawn``) records a request
that falls while March C- runs. That run then ends without an acknowledge,
and a request that is high again at its end starts a run of its own. The
sequencer's fail vector has no reset and changes only in the leave phase.
The TAP keeps a copy of its synchronized acknowledge from the previous
rising edge of its clock (``ack_seen``). It loads the fail flags once, on
the edge on which the acknowledge is first high, and done reads 1 only from
the next edge, so a capture never pairs done with the flags of an earlier
BIST. The two registers add one flop to chains 0 to 6 and one to chain 7 of
each block. The runs ``bist_reset`` and ``bist_rerequest`` of section 12.1
fail on release 1.7's RTL, ``bist_status_race`` fails on the TAP of commit
5f107d0, and all three pass on the repaired RTL.

Both blocks were synthesized and laid out again. The floorplan, the pins and
their order, the grid, the feeds and the macros' places are those of release
1.7, and the floorplan check of run r49 found every eight-lane macro in its
place of release 1.3 and every pin in its order. Placement, routing, the
clock tree, the spare groups, the decap cells and the metal revision are
new. The clock tree script of section 6.1 gained its trunk repeaters and its
tighter balance in this release, because the first layouts of the repair
missed its aims (run r46), and the eight-lane block's late leaves are
widened on the routed layout (section 6.1, run r49). Each layout with decap cells is frozen against
its own layout with spares from the same build, on the items of section
16.3, and the metal revision against the derivative's layout with decap
cells, as before. The check of section 16.4 against release 1.6's timing no
longer applies, since no wire of release 1.6 remains, and ``make signoff``
no longer runs it.

The metal revision is made again on the new derivative base by
``flow/metal_eco.tcl``. In that base, bit 27's input is a NAND2B of its
capture term and an AOI22 of its hold and shift terms. The stage checks that
bits 27 and 28 hold and shift under the same decodes and ORs the capture
term into bit 28's input through a spare mux whose select and input 1 take
the term. The NOR2 that drives the term already drives the kit's fanout
limit of eight pins, so a spare NOR2 on the same inputs makes the copy that
drives the mux. The script's form for release 1.7's base is kept in
``flow/release_1.7/``, outside the build, and ran as ``flow/metal_eco.tcl``
up to commit 39073dc.

Sections 13 to 16 keep the figures of the releases that they planned, each
with its run. The figures of the present layouts are those of run r49,
``make signoff`` from a clean checkout of commit 9119438, and are listed
below. Run r50, ``make signoff`` from a clean checkout of commit 70e6cc3,
built the same layouts and signed them off.

17.1 Size and scan
------------------

The size and the scan chains of the present layouts are listed below. The
cell counts are the sign-off's, and the utilization is that of the
project's floorplan check, counted as in section 8 with the spares.

====================================  ==================  ======================  ==================
Figure (run r49)                      ``listowel_tre``    ``listowel_tre_6lane``  Metal revision
====================================  ==================  ======================  ==================
Registers                             6,111               5,581                   5,581
Synthesized cells                     48,151              41,165                  41,190
Placed cells                          56,477              48,882                  48,882
Standard-cell area                    857,416 um2         756,587 um2             756,587 um2
Utilization of the L-shaped core      53.89%              53.07%                  53.07%
Chains 0 to 6                         861 or 862 flops    786 or 787 flops        786 or 787 flops
Chain 7                               78 flops,           76 flops,               76 flops,
                                      77 shifts           75 shifts               75 shifts
====================================  ==================  ======================  ==================

17.2 Timing and clock tree
--------------------------

The worst slacks and the clock trees of the present layouts are listed
below, setup at the slow corner and hold at the fast corner. The skew, the
sinks' arrivals and the second figure of the tree's power come from the
project's own script, which counts every clk_core sink, the macros' clock
pins included.

=====================================  ===============  ===============  ===============  ===============
Figure (run r49)                       120 MHz          140 MHz          Six lanes        Metal revision
=====================================  ===============  ===============  ===============  ===============
Setup, func, capture and mbist         +1.260 ns        +0.070 ns        +1.161 ns        +1.161 ns
Setup, shift                           +1.266 ns        +1.266 ns        +1.123 ns        +1.123 ns
Hold, every mode                       +0.062 ns        +0.062 ns        +0.013 ns        +0.013 ns
Skew, slow / typical / fast            0.444 / 0.312 /  as at 120 MHz    0.564 / 0.342 /  as six lanes
                                       0.234 ns                          0.208 ns
Latest and earliest sink, slow         1.774, 1.330 ns  as at 120 MHz    1.866, 1.302 ns  as six lanes
Sinks, of them macro clock pins        6,057, 24        6,057, 24        5,525, 20        5,525, 20
Clock-pin slew, typical corner         136.6 ps         136.6 ps         139.3 ps         139.3 ps
Tree power, sign-off / own script      6.34 / 6.33 mW   7.39 / 7.39 mW   5.38 / 5.37 mW   5.39 / 5.39 mW
=====================================  ===============  ===============  ===============  ===============

The worst setup path at both grades is a read of symbol buffer 0 into its
read register, and in the derivative a lane's multiplier. The worst hold
path of both blocks runs from a lane's phase register into the address
input of its twiddle table. The eight-lane block's latest sink, a read
register of symbol buffer 2, arrives 26 ps before the aim of 1.8 ns of
section 6.1. As routed, four result registers of the update unit arrived
at 1.806 ns; the stage of section 6.1 widened their leaf inverter and the
inverter above it, and two more leaves, on the routed layout (run r49),
which took the skew at the slow corner from 0.476 to 0.444 ns and left the
slacks as they were. The derivative's latest sink, a product register of
lane 1, arrives 66 ps after the same aim (section 13.8), which its own
check does not hold. Run r47 records the trials of the clock tree script.

17.3 Power, drop and current density
------------------------------------

The sign-off's static analysis carries the rail current through the decap
cells' supply pins (section 16.4). The drop and the current density of each
layout are therefore also taken from the same analysis of its layout with
spares, which has the same grid and no decap cells. That analysis was made
for the eight-lane block at both grades and for the derivative, and not for
the metal revision. The figures are listed below, at 1.25 times the virus
power for the current density.

==========================================  ===============  ===============  ===============  ===============
Figure (run r49)                            120 MHz          140 MHz          Six lanes        Metal revision
==========================================  ===============  ===============  ===============  ===============
Virus power, decap leakage included         72.28 mW         84.30 mW         57.92 mW         58.09 mW
Virus power without decap cells             72.23 mW         84.25 mW         57.87 mW         not analysed
Drop without decap cells, VDD / VSS         0.655% /         0.764% /         0.487% /         not analysed
                                            0.590%           0.688%           0.404%
The same at 1.25 times the power            0.818% /         0.954% /         0.609% /         not analysed
                                            0.737%           0.860%           0.505%
Drop with decap cells, VDD / VSS            0.645% /         0.753% /         0.458% /         0.459% /
                                            0.574%           0.669%           0.382%           0.383%
Worst wire / via array, no decap cells      40.9% / 22.1%    47.7% / 25.8%    36.6% / 24.3%    not analysed
Worst wire / via array, decap cells         41.6% / 21.7%    48.5% / 25.3%    48.4% / 23.3%    48.6% / 23.4%
Worst Metal1 followpin, no decap / decap    32.5% / 40.3%    37.9% / 47.0%    27.8% / 48.4%    48.6% with decap
Window mean over the whole run              -4.52%           -4.66%           -3.23%           -4.72%
==========================================  ===============  ===============  ===============  ===============

Without decap cells the worst wire is a Metal5 strap of VSS beside the
upper left feed in the eight-lane block and the VDD ring beside the middle
bottom feed in the derivative. The worst element of each kind in the
eight-lane block at 140 MHz, without decap cells, is listed below.

====================  ===============  ===============  ====================================
Element               VDD              VSS              Place of the VDD worst (um)
====================  ===============  ===============  ====================================
Metal1 followpin      37.9%            37.8%            (489.9, 344.0)
Metal4 macro pin      21.5%            16.1%            (333.6, 71.8)
Metal5 strap or ring  41.0% (ring)     47.7% (strap)    (337.9, 16.8), across the ring
TopMetal1             12.3%            12.5%            feed at (337.4, 16.8)
Via1 to Via4 stack    9.6%             9.0%             (13.3, 1341.8)
TopVia1 array         25.8%            24.1%            (335.1, 51.6)
====================  ===============  ===============  ====================================

The window mean over the whole run is given against the sign-off's power,
and every window table reproduces that power inside its power window
within 1%.

17.4 Spare groups
-----------------

The spare stage placed the groups below on the new routed layouts, with
the settings of section 14.2. The figures come from the stage's report and
the floorplan check.

=========================================  ==================  ======================
Figure (run r49)                           ``listowel_tre``    ``listowel_tre_6lane``
=========================================  ==================  ======================
Groups beside units                        3                   3
Groups at the pitch                        39                  37
Groups added for the reach                 9                   9
Groups in all                              51                  49
Spare cells                                561                 539
Spare area                                 7,032.6 um2         6,756.8 um2
Farthest cell outside the channel          155.7 um            141.1 um
Farthest cell in the channel               254.7 um            220.7 um
Nets whose wires the router moved          88, 4 of them       91, 6 of them
                                           clock nets          clock nets
=========================================  ==================  ======================

17.5 The metal revision
-----------------------

The ECO used the spares below on the derivative's layout of run r49,
eight cells in three groups. It routed 24 nets again and moved no other
net. The distance runs from the register to the centre of the group's
cells.

===================  =========  ==============  ==========================================  ========
Function             Group      Cells           Connection                                  Distance
===================  =========  ==============  ==========================================  ========
Port 0 count clamp   spare_30   mux2            S on bit 1's input, A0 on bit 0's input,    120 um
                                                A1 tied low
Port 1 count clamp   spare_30   inv, nor2       NOR of bit 0's input inverted and bit 1's   103 um
                                                input
Port 2 count clamp   spare_30   inv_2, a21oi    A1 and A2 on bit 0's input inverted, B1 on  102 um
                                                bit 1's input
Port 3 count clamp   spare_31   mux2            as port 0                                   158 um
IDCODE bit 28        spare_01   nor2, mux2      a copy of the NOR2 that drives bit 27's     53 um
                                                capture term, whose output takes S and
                                                A1, with A0 on bit 28's input
===================  =========  ==============  ==========================================  ========

The layer comparison of run r49 found Metal2 to Metal5 and Via1 to Via4
changed, and none of the other 26 of the 34 layers compared.

17.6 Decap cells
----------------

The decap stage's figures for the new layouts are listed below. No
placement was refused for a routed shape or for a cell beside it, and the
metal revision keeps the derivative's decap cells.

==========================================  ================  ================
Figure (run r49)                            Eight lanes       Six lanes
==========================================  ================  ================
Free sites                                  482,107           459,731
Free area                                   0.875 mm2         0.834 mm2
``sg13g2_decap_8`` cells                    59,182            57,348
``sg13g2_decap_4`` cells                    8,769             7,551
Sites with decap cells                      93.21%            93.89%
Left in gaps of one to three sites          2.80%             2.51%
Left as the remainder of a gap              4.00%             3.60%
Refused for a routed shape or a cell        0                 0
Decap capacitance, typical                  2.257 nF          2.170 nF
==========================================  ================  ================
