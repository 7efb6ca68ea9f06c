P2: latency of vectors of every length
======================================

P2 measures, in simulation of the RTL of 9d7ddc5, the header latency for vectors of 1 to ceil(N/4) + 3 beats and
chains of 1 to 8 descriptors, at every ``CONTAINERS`` (N) from 10 to 16. Vectors longer than ceil(N/4) beats are
legal (Fernbird-DPR interface, Header vector metadata), and run record P1 had measured only up to ceil(N/4)
beats, at N of 10 and 16. As in P1, the probe is a run added to a copy of the testbench outside the repository,
built with Verilator 5.046 once for each N (the package's constant changed in a copy of the RTL), with a model
of the kit's clock gate cell added to the copy. It is not part of the bench and was not committed.

Method
------

Lanes 0 and 3 in turn, every other lane idle, every credit free and no register traffic. Template 4 is loaded in
full. The chain of n descriptors is n - 1 one-byte descriptors in output beat 0 (containers at even offsets,
original at odd ones) followed by a template descriptor to byte 64. Each vector is offered at least 40 cycles
after its original header is stored, four times, at each phase of the template rotation (cycle modulo 4), and
the run checks before each that the lane is idle and holds all 16 credits. The latency is the bench's own count,
as ``test=latency`` counts it: from the edge that takes the last vector beat at the pins to the edge that
launches the first header beat from the top's output register. The scoreboard checked every header, and all
seven probe runs ended with ``BENCH PASS``. Each build took 3 to 5 minutes on two threads, and each probe run
under 4 s. ``test=latency`` at each N gave 13 cycles at N of 10 to 12 and 12 at N of 13 to 16.

The case of a six-beat vector with a chain of four descriptors (containers, 1 byte from offset 0; original, 1
byte from offset 1; containers, 1 byte from offset 2; template 4, 61 bytes from offset 3, last) was also run at
N of 10 and 16, and with seven beats at N of 16. Each gave 11 cycles.

Results
-------

Cycles, the same at every N from 10 to 16 (N sets only how many rows were run: k up to 6 at N of 10 to 12, up to
7 at N of 13 to 16), on both lanes and at all four phases:

.. list-table::
   :header-rows: 1

   * - k
     - n = 1 to 5
     - 6
     - 7
     - 8
   * - 1
     - 15
     - 16
     - 17
     - 18
   * - 2
     - 14
     - 15
     - 16
     - 17
   * - 3
     - 13
     - 14
     - 15
     - 16
   * - 4
     - 12
     - 13
     - 14
     - 15
   * - 5
     - 11
     - 12
     - 13
     - 14
   * - 6
     - 11
     - 11
     - 12
     - 13
   * - 7
     - 11
     - 11
     - 11
     - 12

Every figure equals max(11, 16 - k + max(0, n - 5)). The floor bounds the whole latency, the cycles of long
chains included: a six-beat vector with seven descriptors takes 12 cycles, not 13. Fernbird-DPR specification
(Pipeline and latency, Latency) states the rule with this floor. At N of 10 to 12, vectors of four and five
beats lie beyond ceil(N/4) and still follow 16 - k; the floor first binds at six beats.

Not run
-------

Lanes 1 and 2, other template indices, chains whose last descriptor supplies bytes beyond output beat 0, and
register traffic or credit stalls during the measurement.
