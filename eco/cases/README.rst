Cases of the derivative's metal revision
========================================

The metal revision of ``listowel_tre_6lane`` stores an iteration count of 3
as 2. Every case whose packets configure a count of 3 therefore has expected
outputs of its own here, and so has ``clamp_6lane``, which shows the clamp.
The files are written by the generator of the patched sources at six lanes
and are never edited by hand. The stimulus of each base case is the same as
in ``tests/cases``, whose files the eight-lane block and the base derivative
keep. To write them again, run the following from the project root::

    make eco-cases

``make check-eco-cases`` fails when these files differ from what the
generator writes, or when the patched generator changes ``tests/cases`` at
eight lanes. The file formats are those of ``tests/cases/README.rst``. The
testbench reads a case from here in place of ``tests/cases`` when the design
description gives an IDCODE version other than 0.

The cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case
     - Content at the metal revision
   * - virus
     - Every port configured for 3 iterations runs two back to back, with
       full clip lists.
   * - config
     - Ports 0 and 2 run two iterations where the base runs three. The two
       step limits packets leave their symbols unchanged, because the
       raised minimum step would first be used in a third iteration.
   * - overlap
     - Port 0 runs two iterations with full clip lists.
   * - bypass
     - Port 0 is configured for 3 iterations but has no tones, so the
       outputs equal the base's.
   * - clamp_6lane
     - Twiddle load, ports 2 and 0 configured with 16 tones, threshold
       5,000, 3 iterations and step 1.0 with minimum 0.75, a multitone
       symbol of each, then an iteration count packet of 1 for port 2 and
       a third symbol of port 2. The first two symbols run two iterations
       at full clip lists, the second of them at the minimum step, and a
       third iteration would change both. The third symbol runs one
       iteration.
