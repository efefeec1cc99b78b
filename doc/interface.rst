==========================
Listowel-TRE Interface
==========================

1. Design
=========

Listowel-TRE takes time-domain DMT symbols for four ports from the IFFT on an
ingress stream and returns them, with their peaks reduced, on an egress
stream. Configuration packets and twiddle-table loads travel in-band on the
ingress stream. A test access port starts the memory BIST and reads the
status, and scan pins serve production test. The function and the number
formats are given in the Listowel-TRE Specification. This document gives
what is seen at the ports and registers.

Two blocks are built from the same RTL: ``listowel_tre`` with eight MAC
lanes, and the derivative ``listowel_tre_6lane`` with six, for chips that
run two iterations a symbol. Their ports, streams, packets and registers
behave alike, and section 10 gives the figures that differ.

2. Ports
========

The top modules ``listowel_tre`` and ``listowel_tre_6lane`` have the same
ports, which are listed below. Outputs come straight from flops and every
input goes into a flop before any decision, so no path runs from an input
to an output. The reset value is the value of an output while the reset of
its domain is asserted.

===============  ====  =====  ============  =====  ===================================
Port             Dir   Width  Clock         Reset  Function
===============  ====  =====  ============  =====  ===================================
``clk_core``     in    1                           core clock, 120 MHz (140 MHz grade)
``rst_n``        in    1      asynchronous         core reset, active low
``in_valid``     in    1      clk_core             ingress beat valid
``in_ready``     out   1      clk_core      0      ingress beat accepted
``in_data``      in    32     clk_core             two samples or a packet word
``in_port``      in    2      clk_core             port tag, read on a frame's first
                                                   beat
``in_cfg``       in    1      clk_core             configuration packet, read on a
                                                   frame's first beat
``in_last``      in    1      clk_core             last beat of a frame
``out_valid``    out   1      clk_core      0      egress beat valid
``out_ready``    in    1      clk_core             egress beat accepted
``out_data``     out   32     clk_core      0      two corrected samples
``out_port``     out   2      clk_core      0      port tag of the symbol
``out_last``     out   1      clk_core      0      last beat of a symbol
``jtag_tck``     in    1                           test clock, 25 MHz
``jtag_tms``     in    1      tck                  test mode select
``jtag_tdi``     in    1      tck                  test data in
``jtag_tdo``     out   1      tck, falling  0      test data out
``jtag_trst_n``  in    1      asynchronous         test reset, active low
``scan_en``      in    1                           scan shift enable
``test_mode``    in    1                           scan test mode
``scan_in``      in    8                           scan chain inputs
``scan_out``     out   8                    0      scan chain outputs
===============  ====  =====  ============  =====  ===================================

``jtag_tdo`` changes on the falling edge of ``jtag_tck``. It carries the
shifted register in the Shift-IR and Shift-DR states and is low in every
other state. ``scan_out`` is low in the RTL and carries chains 0 to 7 once
they are stitched, while ``test_mode`` is high. It stays low while
``test_mode`` is low. ``scan_en`` and ``test_mode`` must be low in functional
operation.

``test_mode`` selects the clock of the TAP. While it is high the TAP runs on
``clk_core`` for scan test, and its pins are timed against ``clk_core``, with
``scan_in[7]`` taken and ``jtag_tdo`` and ``scan_out[7]`` changing on its
falling edge. The clock
select has no glitch protection, so a change of ``test_mode`` while the
clocks run can cut a pulse of the TAP's clock. After ``test_mode`` returns
low, the TAP must therefore be reset through ``jtag_trst_n`` before it is
used.

3. Streams
==========

3.1 Transfer rules
------------------

Both streams follow the usual valid/ready rule. A beat is transferred on a
rising edge of ``clk_core`` at which valid and ready are both high. Once the
source raises valid, it holds valid, the data and the tags unchanged until
the beat is transferred. The sink may raise or lower ready in any cycle. The
host may leave gaps between beats anywhere. The engine holds ``out_valid``
with ``out_data``, ``out_port`` and ``out_last`` until the beat is accepted,
and it never makes ready depend on valid in the same cycle.

3.2 Frames
----------

A frame is every beat from the first beat after reset, or after a beat with
``in_last``, up to and including the next beat with ``in_last``. A symbol
frame is also closed by its 512th beat, as section 6 describes. ``in_cfg`` and
``in_port`` are read on the first beat of a frame only. A frame whose first
beat has ``in_cfg`` low is a symbol, and one whose first beat has ``in_cfg``
high is a configuration packet.

3.3 Symbols
-----------

A symbol is 512 beats of one port. Beat b carries sample 2b in bits 15:0 and
sample 2b + 1 in bits 31:16, both signed, and ``in_last`` is high on beat
511. The port tag is ``in_port`` of the first beat. The egress sends every
symbol as 512 beats with the same packing, with ``out_port`` equal to the
symbol's tag on every beat and ``out_last`` high on beat 511 only.

Symbols leave in the order in which their first beats were accepted,
bypassed symbols included. A symbol that is discarded (section 6) sends
nothing.

4. Configuration packets
========================

4.1 Packet types
----------------

The header beat carries the packet type in bits 31:28. Bits not named below
are ignored. The packet's ``in_port`` selects the port that it configures,
and a twiddle load, which is global, ignores it. The packet types are listed
below.

====  ===============  ================================  ================================  =====
Type  Name             Header fields                     Following beats                   Beats
====  ===============  ================================  ================================  =====
1     threshold        bits 14:0 threshold               none                              1
2     reserved tones   bits 4:0 tone count T (0 to 16)   T beats, bits 8:0 tone index      1 + T
                                                         from 1 to 511
3     iteration count  bits 1:0 count (0 to 3)           none                              1
4     step limits      none                              one beat, bits 15:0 initial       2
                                                         step, bits 31:16 minimum step
5     twiddle load     none                              256 beats, table words 0 to 255   257
====  ===============  ================================  ================================  =====

Types 0 and 6 to 15 are unknown. The step limits are Q2.14 values, in which
16384 is 1.0. A tone index may appear twice in one packet, and the tones
are then used as given. A tone count of 0 makes the port bypass its
symbols. Both blocks accept an iteration count of 3, which costs the
six-lane derivative the line rate (section 10.2).

4.2 Twiddle table words
-----------------------

Word i of a twiddle load (i from 0 to 255) holds C[i] in bits 15:0 and S[i] in
bits 31:16. The nominal table is C[i] = round(32767 cos(2πi/1024)) and
S[i] = round(32767 sin(2πi/1024)). The words are written to every lane table
at once. The tables count as loaded once the 257th beat has been accepted.

4.3 Reset values
----------------

After ``rst_n`` every port has the configuration below and the tables are not
loaded. A port must therefore be configured and the tables loaded before its
symbols are processed.

==================  ===============
Field               Reset value
==================  ===============
Threshold           32767
Tone count T        0
Iteration count     0
Initial step        16384 (1.0)
Minimum step        1024 (1/16)
Tables loaded       no
==================  ===============

5. Ordering and shared resources
================================

5.1 Configuration and twiddle loads against symbols in flight
-------------------------------------------------------------

A symbol is in flight for the hold rules from the acceptance of its first
beat until the work side has finished it. It is loading until its last beat
has been written and the ingress clip FIFO has drained, and then loaded until
the work side takes it. The hold rules are the following:

- A configuration packet for port p is held at its header beat until no
  symbol of port p is loading, loaded or working. The header and at most one
  beat behind it can be accepted into the ingress's two-entry input buffer
  before ``in_ready`` falls, so the hold acts on processing, not on
  acceptance.
- A twiddle load is held in the same way until no symbol of any port is
  loading, loaded or working.
- Symbols that are done or draining hold nothing.

Every symbol is therefore processed with the configuration and tables set
by the frames ahead of it in the stream, and the configuration applies in
stream order. A packet right behind a symbol of its port never changes that
symbol, and the next symbol of the port always sees the packet. The stream
keeps its order, so a held packet also holds every beat behind it, whatever
its port.

5.2 Buffer pool
---------------

The three symbol buffers each carry a state (free, loading, loaded, working,
done, draining). A symbol frame starts only when a buffer and a clip-list
bank are free. Until then its first two beats can wait in the ingress input
buffer, and ``in_ready`` stays low after them. The work side takes the oldest
loaded buffer and the egress the oldest done buffer. Each state has one
owner, so two units never claim one buffer. Which free buffer a symbol
takes is not visible at the ports. A buffer freed in a cycle can be taken in
a later cycle, and the order of these events is free. With ``out_ready`` held
low, finished symbols wait in their buffers and ``in_ready`` stays low once
no buffer is free. Nothing is lost, and the streams resume when
``out_ready`` rises.

5.3 Clip-list port
------------------

The work side and the ingress share the single port of the clip-list macro.
When both ask in the same cycle, the work side is served. The ingress keeps
its clip entries in a short FIFO and lowers ``in_ready`` while the FIFO is
full. No entry is lost and the entries keep sample order, so the first list
of every symbol holds exactly its first 64 clipped samples. The depth of the
FIFO is free and is seen only as ``in_ready`` low inside a symbol and before
the first beat of the frame that follows it.

6. Malformed input
==================

No malformed input can hang a stream. Each case below sets a sticky flag of
the STATUS register (section 7.3), in the bit given.

.. list-table::
   :header-rows: 1
   :widths: 35 55 10

   * - Case
     - Outcome
     - Flag
   * - Short symbol (``in_last`` before beat 511)
     - The symbol is discarded, its buffer and bank are freed and nothing is sent.
     - 0
   * - Long symbol (no ``in_last`` on beat 511)
     - Beat 511 closes the symbol, which is processed normally. The beats up to and including the next ``in_last`` are discarded.
     - 1
   * - Port change in a symbol (``in_port`` of a later beat differs from beat 0)
     - Ignored. The first beat's tag stands.
     - 2
   * - Unknown packet type
     - The packet is discarded up to ``in_last``.
     - 3
   * - Short packet (``in_last`` before its length)
     - The packet is discarded and the configuration is unchanged. After a short twiddle load the tables are not loaded.
     - 4
   * - Long packet (no ``in_last`` on its last beat)
     - The packet is applied as complete. The beats up to the next ``in_last`` are discarded.
     - 5
   * - Symbol of a port with T > 0 and a count above 0 while the tables are not loaded
     - The symbol passes unchanged (bypass).
     - 6
   * - Tone count above 16
     - The packet is discarded up to ``in_last``, whatever its length.
     - 7
   * - Tone index 0 in a full-length tones packet
     - The packet is discarded and the configuration is unchanged.
     - 7

Beats discarded after a long symbol or a long packet set no further flag.
A short tones packet with a count of 16 or less sets flag 4 only, whatever its
indices, and a tones packet with a count above 16 sets flag 7 only, whatever
its length. A short symbol never sets flag 6. A long tones packet with a tone
index of 0 sets flags 5 and 7 and changes nothing. A twiddle load that is cut
short has already overwritten the table words before the cut.

7. Test access port
===================

7.1 Controller
--------------

The TAP follows IEEE 1149.1 and is clocked by ``jtag_tck`` while
``test_mode`` is low (section 2). ``jtag_tms`` and ``jtag_tdi`` are sampled
on the rising edge. The instruction register has 4 bits, captures 0001 in
Capture-IR and holds IDCODE after Test-Logic-Reset. Registers shift least
significant bit first, from ``jtag_tdi`` toward ``jtag_tdo``. The block has
no pads, so it has no boundary-scan register, and the standard's EXTEST and
SAMPLE/PRELOAD opcodes select BYPASS here. The instruction register takes
its new value on the falling edge of ``jtag_tck`` in Update-IR, and
BIST_CONTROL on the falling edge in Update-DR, as the standard requires.
On the falling edge in Test-Logic-Reset the instruction register is loaded
with IDCODE and the request is cleared. ``jtag_trst_n`` does both at once.
Neither register changes on any other edge, so ``jtag_tck`` may stop low
after an update and the new value holds.

7.2 Instructions
----------------

The instructions are listed below.

==========  ==================  ====  ==========  ========================================
IR          Register            Bits  Access      Content
==========  ==================  ====  ==========  ========================================
0001        IDCODE              32    read        0x0A175001, 0x0A176001 at six lanes,
                                                  0x1A176001 in the metal revision
1000        BIST_CONTROL        1     read/write  BIST request
1001        BIST_STATUS         13    read        BIST done and fail flags, 11 bits
                                                  at six lanes
1010        STATUS              8     read        sticky flags of section 6
1011        ITERATION_CYCLES    12    read        longest iteration since ``rst_n``
1111        BYPASS              1     read        captures 0
all others  BYPASS              1     read        captures 0
==========  ==================  ====  ==========  ========================================

A read register captures its content in Capture-DR, and the bits shifted
into it are discarded.

7.3 Register fields
-------------------

The fields of the data registers are given below.

=================  ======  ======================================================
Register           Bits    Field
=================  ======  ======================================================
IDCODE             31:28   version, 0, or 1 in the six-lane metal revision
IDCODE             27:12   part number, 0xA175, or 0xA176 at six lanes
IDCODE             11:1    manufacturer, 0x000, set by the chip's integrator
IDCODE             0       1
BIST_CONTROL       0       request, written on the falling edge in
                           Update-DR and cleared in Test-Logic-Reset
BIST_STATUS        0       done, the acknowledge of the handshake after its
                           synchronizer, from the tck edge after the fail
                           flags are loaded
BIST_STATUS        3:1     fail, symbol buffers 0 to 2
BIST_STATUS        3+L:4   fail, lane twiddle tables 0 to L - 1
BIST_STATUS        4+L     fail, clip list
STATUS             7:0     bit n is flag n of section 6
ITERATION_CYCLES   11:0    clk_core cycles from the start of projection to the
                           clip test of the last sample, largest since ``rst_n``
=================  ======  ======================================================

In the table, L is the lane count, ``LANES``. The BIST numbers its fail
flags from 0, the symbol buffers 0 to 2, the lane tables 3 to 2 + L and the
clip list 3 + L, and flag n reads at BIST_STATUS bit n + 1. The register
has L + 5 bits. The values of both blocks are listed below.

=============================  ==================  ======================
Field                          ``listowel_tre``    ``listowel_tre_6lane``
=============================  ==================  ======================
IDCODE                         0x0A175001          0x0A176001, metal
                                                   revision 0x1A176001
BIST_STATUS length             13 bits             11 bits
Done                           bit 0               bit 0
Symbol buffers 0 to 2          bits 3:1            bits 3:1
Lane twiddle tables            bits 11:4, 0 to 7   bits 9:4, 0 to 5
Clip list                      bit 12              bit 10
=============================  ==================  ======================

Test software tells the blocks apart by the IDCODE's part number, and the
derivative's two revisions by its version field (section 10.2). The fail
bits are valid while done is 1. They keep the result of the last reported
BIST after done returns to 0, until a new request or ``jtag_trst_n`` clears
them. Each STATUS bit is synchronized into tck on its own, which is safe
because the flags only rise. A flag that rises during Capture-DR may read as 0 or 1, and
it reads 1 at every later capture. ITERATION_CYCLES crosses without a
handshake, so it must be read while no symbol is working. STATUS and
ITERATION_CYCLES read 0 after ``rst_n``, and BIST_STATUS reads done = 0 with
the fail flags of the last reported BIST.

7.4 BIST handshake
------------------

A memory BIST is started and read as follows:

1. The host writes BIST_CONTROL with the request set. The request rises on
   the falling edge of ``jtag_tck`` in Update-DR, and the fail flags of the
   previous BIST are cleared on the rising edge that follows.
2. The core domain sees the request through a synchronizer and marks the
   BIST pending. From then on no frame is processed. The first two beats
   of a frame offered meanwhile can wait in the ingress input buffer.
3. When the engine is idle, the BIST-active register is set and March C- runs
   on every macro, twelve in ``listowel_tre`` and ten in
   ``listowel_tre_6lane`` (section 8).
4. At the end, the tables are marked not loaded, the fail flags are held and
   the acknowledge rises. The TAP loads the fail flags on the rising edge of
   ``jtag_tck`` that first sees the acknowledge, and BIST_STATUS reads
   done = 1 with them from the next rising edge on.
5. Frames start again as soon as March C- ends, with the request still set.
   The host then writes BIST_CONTROL with the request clear, the
   acknowledge falls and done returns to 0.

The core domain acts on a request only after it has seen the request low
since its own reset. A second BIST therefore needs the request to be written
low and then high again. If the request falls while the BIST is pending, no
BIST runs and the tables stay loaded.

If the request falls while March C- runs, the run is withdrawn for good. It
completes and marks the tables not loaded, but the acknowledge does not rise
and its result is never reported, even if the request is written high again
before the run ends. A request written high again after the withdrawal
starts a March C- of its own once the withdrawn run ends. Done then rises no
sooner than a whole March C- (Listowel-TRE Specification, section 7) after
that write, and the ingress stays held until the second run ends. Because
the ports do not show whether a withdrawn request had started March C-, the
host must reload the tables after every withdrawn request.

8. Memory BIST during traffic
=============================

A BIST request that arrives during traffic is held until the engine is idle
at a frame boundary. Idle means that every symbol buffer is free, so no
symbol is loading, loaded, working, done or draining, and that the ingress is
between frames. A frame that has started, configuration packets included, is
completed first, and no new frame starts while the BIST is pending or
running. A frame has started once the ingress has taken its first beat from
the input buffer. A packet held at its header (section 5.1) is processed
after the BIST. The first two beats of a frame offered meanwhile are taken
into the ingress input buffer, and ``in_ready`` stays low after them until
the BIST ends.
Symbols in flight are worked and drained normally, so ``out_ready`` must
accept them before the BIST can start.

March C- overwrites the symbol buffers, the clip list and the twiddle tables.
At its end the tables are not loaded, while the port configuration is kept.
The host must reload the tables. Until it does, every symbol of a port with
T > 0 and an iteration count above 0 passes unchanged and sets flag 6.

9. Resets
=========

9.1 Minimum lengths
-------------------

Each reset is asserted asynchronously and must be held for the length below,
which is long enough for the synchronizers and the handshake between the
domains. The release of ``rst_n`` is synchronized in clk_core.
``jtag_trst_n`` acts on the TAP's flops directly, without a synchronizer, and
the TAP follows ``jtag_tms`` from the first rising edge of ``jtag_tck`` after
the release.

===============  =============================  ==================================
Reset            Minimum length                 Domain
===============  =============================  ==================================
``rst_n``        3 rising edges of clk_core     clk_core logic, the core side of
                                                every crossing, except the BIST
                                                fail flags
``jtag_trst_n``  2 rising edges of tck          TAP controller and its registers
===============  =============================  ==================================

No port accepts a transfer while the logic behind it is in reset.
``in_ready`` and ``out_valid`` are low while ``rst_n`` is low and stay low
until its release has passed the reset synchronizer. A beat offered in the
first cycle after a reset ends is held by the host, as section 3.1 requires,
and is accepted normally once ``in_ready`` rises. ``jtag_tdo`` is low while
``jtag_trst_n`` is low.

9.2 ``rst_n`` alone
-------------------

A reset of the core domain alone has the following effects:

- The engine empties and the symbols in flight are lost. Nothing of them is
  sent after the reset.
- The configuration of every port returns to its reset value and the tables
  are not loaded.
- The STATUS flags and ITERATION_CYCLES are cleared.
- The core side of the BIST handshake returns to idle and a running BIST
  stops. The acknowledge is low, so BIST_STATUS reads done = 0, and its fail
  flags keep the result of the last reported BIST.
- The request synchronizer resets to 1, so a request held high by the TAP
  never starts a BIST after ``rst_n`` alone. The host must write the request
  low and then high to start one.

The TAP keeps its state and its BIST_CONTROL register.

9.3 ``jtag_trst_n`` alone
-------------------------

A reset of the TAP alone puts the controller in Test-Logic-Reset, with IDCODE
in the instruction register, returns the request low and clears the fail
flags of BIST_STATUS. A BIST that is pending is withdrawn and does not run.
A BIST that is running is withdrawn as section 7.4 describes, and a request
written after the reset starts a BIST of its own. The streams, the
configuration, the STATUS flags and ITERATION_CYCLES are not affected.
Test-Logic-Reset reached through ``jtag_tms`` has the same effects, except
that the fail flags are kept.

9.4 Both resets
---------------

When both resets are asserted together, the whole block returns to the state
described in sections 9.2 and 9.3, and either reset may be released first.

10. Six-lane derivative
=======================

10.1 Figures that differ
------------------------

The derivative ``listowel_tre_6lane`` has the ports, streams, packets,
ordering rules, malformed-input outcomes, TAP registers and resets of
sections 2 to 9. The figures that differ are listed below. The limits are
those of each block's sign-off. The longest iteration is measured by the
``virus`` run, whose clip lists always hold 64 entries at 16 tones, and
the latency and the cycles a symbol by the ``workload`` run, at three
iterations on the eight-lane block and at two on the derivative. The
eight-lane figures were measured by the testbench in run r26, the six-lane
ones in run r30, and both again in the function runs of commit e185302.

=================================  =========================  =========================
Figure                             ``listowel_tre``           ``listowel_tre_6lane``
=================================  =========================  =========================
MAC lanes and twiddle tables       8                          6
Macros tested by the BIST          12                         10
IDCODE                             0x0A175001                 0x0A176001, metal
                                                              revision 0x1A176001
BIST_STATUS                        13 bits, clip list at 12   11 bits, clip list at 10
Speed grades of ``clk_core``       120 and 140 MHz            120 MHz
Iterations a symbol at the line    3                          2
rate
Longest iteration, limit           2,300 cycles               3,450 cycles
Longest iteration                  2,219 cycles               2,964 cycles
Latency without contention, limit  7,200 cycles at three      7,200 cycles at two
                                   iterations                 iterations
Latency without contention         6,384 cycles               5,656 cycles
Cycles a symbol, four ports,       7,390 at three             7,390 at two iterations
limit                              iterations
Cycles a symbol, four ports        6,373                      5,648
=================================  =========================  =========================

Latency is counted from the last sample in to the first sample out.
ITERATION_CYCLES reads the longest iteration at both lane counts, and its
12 bits hold either.

10.2 Iteration count of 3 at six lanes
--------------------------------------

The derivative has two revisions with the same ports, packets and registers.
They differ only in what an iteration count of 3 does, and test software
tells them apart by the IDCODE version field, as listed below.

===========================  ==========  =======  ================================
Revision                     IDCODE      Version  Iteration count of 3
===========================  ==========  =======  ================================
Base, release 1.4            0x0A176001  0        stored as 3, three iterations
Metal revision, release 1.5  0x1A176001  1        stored as 2, two iterations
===========================  ==========  =======  ================================

On the metal revision an iteration count packet with a count of 3 is
accepted as usual and stored as 2. Every later symbol of that port runs at
most two iterations until the next iteration count packet. Counts of 0, 1
and 2 are stored as they come, and no STATUS flag is set. No register reads
the count back, and the clamp shows only in the output samples and their
timing. The eight-lane block keeps version 0 and runs three iterations.

With every port at a count of 3 the metal revision keeps the line rate and
the latency limit of section 10.1. The base revision runs three iterations,
which take 8,905 cycles of the work side a symbol at 16 tones and 64 clip
entries, against the 7,390 cycles that four ports need. Four such ports
then fall behind the line rate. The buffer pool fills and ``in_ready`` stays
low until a buffer is free, so the source is held and nothing is lost. No
STATUS flag is set. On the base revision a port should be configured for at
most two iterations where four ports run at the line rate.

The testbench's ``virus`` run configures every port for 3 and keeps the
clip lists full at 16 tones. Its figures are listed below beside the
estimates of the Listowel-TRE Specification, section 13.2. The base figures
are those of run r30, which the six-lane function run of commit e185302
repeated, and the eight-lane figures come from the eight-lane function run
of the same commit. The metal revision's figures come from its function
check (``make eco-function``).

===========================  ============  =======  ==============  ===========
Figure at a count of 3       Estimate,     Base     Metal revision  Eight lanes
                             six lanes
===========================  ============  =======  ==============  ===========
Iterations a symbol          3             3        2               3
Cycles a symbol, four ports  about 8,940   8,905    5,939           6,670
Latency, last in to first    about 8,960   8,920    5,954           6,685
out, without contention
Longest iteration            about 2,976   2,964    2,964           2,219
===========================  ============  =======  ==============  ===========
