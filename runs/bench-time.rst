Bench time and the BIST fault run
=================================

The bench gained a twelfth run, ``bist_stuck``, and a table-driven register check in ``spi_regs``, and its
runs were shortened so that all of them together simulate less time than the eleven runs did before. The
figures below come from ``signoff run signoff/windflower.toml --only bench`` on the previous bench (commit
9846d52) and on commit 89414ee, run alternately twice while other jobs used the machine.

Where the time goes
-------------------

A profile of the ``uncorr`` and ``spi_regs`` runs (``perf`` on the bench as the bench check builds it)
puts well over 95% of the time in the design's own evaluation, most of it the trigger evaluation of its
clock-gated groups. The reference model takes under 1%, so a faster model gains nothing, and stopping
``phy_clk`` while only registers are read saved nothing either. The time of a run therefore follows the
simulated time, at about 3.1 to 3.9 s per simulated ms, depending on how busy the machine is. Signoff builds
the bench with fixed options, so compile options are not the project's to change.

What was changed
----------------

No run and no assertion was removed. The last drain of each run sends one idle DTU per line instead of
three, and ``wait_delivered`` waits 0.5 us after the last frame instead of 2 us. The runs that do not test
the slot size (``uncorr``, ``crc_error``, ``delineation``, ``backpressure``, ``bist``, ``resets``) plan DTUs
of half a slot, which halves the time of every round of DTUs. ``workload``, ``slots``, ``gap_skip`` and
``frame_length`` keep their full-slot DTUs. In ``delineation`` the lost-codeword part counts the DTUs of
line 2 and waits for line 3's SID restart instead of waiting for every line. In ``frame_length`` an idle
line's counters are read while the other lines run, and SPI transfers take a semaphore so that the two never
overlap. BIST's status is read back to back from 0.45 ms after its start instead of every 50 us.

Results
-------

.. list-table:: Simulated time of each run (us)
   :header-rows: 1

   * - run
     - before
     - after
   * - ``workload``
     - 335
     - 320
   * - ``gap_skip``
     - 327
     - 321
   * - ``uncorr``
     - 614
     - 445
   * - ``crc_error``
     - 525
     - 368
   * - ``frame_length``
     - 832
     - 756
   * - ``delineation``
     - 774
     - 476
   * - ``backpressure``
     - 654
     - 481
   * - ``spi_regs``
     - 656
     - 830
   * - ``bist``
     - 950
     - 789
   * - ``bist_stuck``
     - 
     - 541
   * - ``resets``
     - 516
     - 421
   * - ``slots``
     - 905
     - 886
   * - all runs
     - 7,088
     - 6,634

With the new run and the register table but before the cuts (commit b33ef29) the runs simulated 7,780 us.

.. list-table:: ``rtl_simulation_s`` of the bench check, the two benches run alternately
   :header-rows: 1

   * - measurement
     - before (11 runs)
     - after (12 runs)
   * - first pair
     - 26.8 s
     - 20.3 s
   * - second pair
     - 21.9 s
     - 25.7 s
   * - with gatesim and coverage (commit 89414ee)
     - 
     - 21.1 s

The machine's load moves the figure by about 25% from one measurement to the next, more than the change
itself. The README's 38.1 s for commit 3f5e39e was not reproduced, as the previous bench measured 21.9 to
26.8 s here. Against the same bench the cut is 6% of the simulated time with one run more,
and 15% against the same runs and checks before the cuts.

Open points
-----------

Half-slot DTUs carry fewer frames in the six runs that use them (``uncorr`` 56 frames instead of 86,
``crc_error`` 124 instead of 178, ``backpressure`` 46 instead of 59, ``resets`` 32 instead of 42, ``bist`` 38
instead of 47), so fewer frames are compared there. Coverage rose to 99.3% of lines and 98.9% of branches.
The mutant check was not run on this bench. Mutant 90 was run alone (``runs/bench-bist-stuck-mutant90.txt``).

The relock pattern in crc_error
-------------------------------

A thirteenth run, ``sync_relock``, was written for mutant 100, which the other runs left alive. It simulated
221 us, and ``signoff run --only bench,mutants`` on commit a670a0b measured 15.5 s of RTL simulation for the
13 runs. The design check then failed on the number of runs (13, at most 12 in the specification), so the
run was taken out again.

Its stimulus is now the last step of ``crc_error`` (commit 56e7f6a). Short frames (16 to 48 bytes, none with
a bad CRC) are queued eight deep, and every line gets the relock pattern, so the codewords after the relock
carry frame starts. The steps before it are unchanged. ``crc_error`` simulates 408 us instead of 368 us, and
the 12 runs together simulate 6,673 us.

The figures below come from
``signoff run signoff/windflower.toml --only lock,design,bench --out build/signoff-bench -j 4``, run
alternately on the testbench of commit 45322f9 (with ``--out build/signoff-bench-before``) and of commit
56e7f6a while a flow run used the machine (load average about 4). Every run passed in each of them.

.. list-table:: ``rtl_simulation_s`` of the bench check, 12 runs each
   :header-rows: 1

   * - measurement
     - commit 45322f9
     - commit 56e7f6a
   * - first run
     -
     - 27.0 s
   * - first pair
     - 27.8 s
     - 26.4 s
   * - second pair
     - 27.5 s
     - 29.4 s

The 40 us of simulated time that the step adds is under 1% of the bench, well inside the spread of the
measurements.
