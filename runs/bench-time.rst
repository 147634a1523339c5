Bench run time
==============

Sign-off runs the top testbench twelve times in the simulator. Its figure ``rtl_simulation_s`` is the sum of
those runs' wall times, and gate simulation and the mutants repeat the runs many times. In run f20 the sum was
33.8 s. An ECO will lengthen one cold run's data mode by a few milliseconds, so the bench needs headroom. This
record covers where the time goes, the three changes on the ``bench-speed`` branch, and what they gained.

Where the time goes
-------------------

We profiled the bench binary that sign-off builds (``perf record`` on the ``registers``, ``workload``,
``cold_r +dur_echo=64`` and ``handshake +reversal_level=18`` runs, and instruction counts of ``save_restart``
under cachegrind). The profile was nearly the same in every run:

.. list-table:: Share of CPU samples, bench built by sign-off at f3d637c
   :header-rows: 1

   * - part
     - share
   * - design evaluation (pair logic, then the top's trigger, act and NBA loops)
     - 71 to 74%
   * - simulator scheduling (delay queue, process resumption, memory)
     - 17 to 19%
   * - bench processes (host model, payload streams, polling)
     - 6 to 7%
   * - line model arithmetic (sine, cosine, power)
     - 2 to 3%

Most of the design's cost is its gated clocks (the equalizer's and echo canceller's clocks), each adding a
pass of the trigger loop on every clk_core edge. The trigger evaluation alone was 11.9% of the instructions. A
dummy process with the host model's two delays per hclk cycle added only 1.6% of instructions, so the bench's
own events are cheap. Wall time therefore follows simulated time at 0.8 to 1.5 ms/s, whatever the phase.

Stamping every check with its simulated time showed the phases of the long runs:

.. list-table:: Phases, simulated time
   :header-rows: 1

   * - run
     - phases
   * - registers (6610 us)
     - register checks to 75 us, tones on eight carriers to 467 us, AGC on a quiet then a loud line to
       3278 us, symbol rate to 3910 us, then ``DISCARD_P0`` saturation (66560 nibbles through the host port,
       2.7 ms) to 6610 us
   * - handshake (9278 us)
     - carrier 7 ignored (a 300 us window) to 311 us, DPSK exchange of both pairs (20 bit periods of 250 us)
       to 5379 us, tone floors of pair 1 (levels held 600 and 700 us, the reversal near the floor) to 9278 us
   * - cold runs (4351 to 6065 us)
     - activation to data mode in 3.8 to 5.0 ms (the exchange alone is 170 x 16 symbols, 1.9 ms), 300 us
       of payload plus the residual echo reads, then the equalizer lock (eight reads 30 us apart) of pair 0
       and then of pair 1
   * - workload (2233 us)
     - warm start to 324 us, payload for 1350 us, residual echo and equalizer lock, compares

The activation, DPSK and tone floor times are set by the runs' durations and windows, and no check can lose
them. What the bench could save was host traffic that waited for nothing and checks that ran one after the
other for no reason.

Changes
-------

``DISCARD_P0`` saturation sent in quiet waits (commit a731ecf). The 260 payload packets of 256 nibbles held
the host port for 2.7 ms after the AGC and symbol rate tests, although those tests leave the port idle for
3.4 ms in fixed waits. A sender process now posts one packet at a time during those waits, only if the
packet ends 12 us before the wait does, and clears the counter with its first read as before. Pair 0 is in
the tone phase there, not in data mode, so the chip discards and counts the payload just as it does for an
idle pair. Every read of the AGC and symbol rate tests happens at the same time as before and returns the
same value, since the line side never sees the discarded payload. The check itself is unchanged: it reads
``FFFF`` after 66560 nibbles, then zero. A copy of the bench that sends 255 packets (65280 nibbles) fails it::

    255 of 255 saturation packets sent in the AGC and symbol rate waits
    BENCH FAIL DISCARD_P0 holds at FFFF after 66560 nibbles: register 05: status 0 data ff00, expected status 0 data ffff (mask ffff)

Equalizer lock of both pairs at once in the cold runs (commit 0898f51). The cold runs checked pair 0's lock
for 240 us and then pair 1's, with the host port idle between reads. They now run side by side, as in the
workload run. Each pair is still read eight times 30 us apart after 300 us of data, so every window keeps
its length. Pair 1's window starts 244 us sooner and its reads may wait one access behind pair 0's.

Payload packet aim without an ``iff`` (commit db4b2fe). The soft reset aimed into a payload packet waited on
``@(posedge hclk iff (ho_start ... ho_data ...))``. That event control put the host transmit logic into the
simulator's trigger evaluation in every run. A loop on the plain edge tests the same values at the same
edge. The instruction count of ``save_restart`` fell from 2.089 to 2.064 billion (1.2%).

Checked figures
---------------

We built both benches with a time stamp on every check and ran all twelve runs. Apart from the intended
shifts, the logs are identical line for line: every check, count, figure (``pass_cycles`` 64,
``payload_kbps`` 5714), rate, residual echo and bit-exact compare. The differences are these:

- ``registers``: the saturation checks come at 3913.4 and 3914.0 us instead of 6609.7 and 6610.3 us, with a
  new line reporting that all 260 packets went out in the quiet waits. All earlier checks have the same times.
- cold runs: pair 1's lock check ends 244 us sooner and its compare lines come ahead of it. Each run ends
  243.8 to 244.0 us sooner. Every printed value is unchanged.

``make echo-probe`` passes before and after. Its ``workload`` figures are identical. In the two cold runs the
echo windows follow the lock checks, so they open 244 us sooner, after the same 60 ms of settling. Their
figures moved as shown below. No run checks them, but the spread shows how much these figures depend on the
exact point in time at which the window opens.

.. list-table:: Probe's silent window, residual rms (dB below the interpolant), before and after
   :header-rows: 1

   * - run
     - pair
     - phase 0 before
     - phase 0 after
     - phase 1 before
     - phase 1 after
   * - cold_c
     - 0, STU-C
     - 10.7 (35.7)
     - 11.2 (35.3)
     - 42.6 (23.4)
     - 37.7 (24.5)
   * - cold_c
     - 1, STU-R
     - 8.9 (35.2)
     - 9.1 (35.5)
     - 28.8 (22.3)
     - 33.4 (21.2)
   * - cold_r
     - 0, STU-R
     - 11.4 (35.5)
     - 11.1 (35.7)
     - 35.7 (25.2)
     - 33.3 (25.8)
   * - cold_r
     - 1, STU-C
     - 12.9 (30.9)
     - 14.6 (30.4)
     - 27.4 (24.4)
     - 27.8 (24.8)

Run times
---------

The machine was shared with other work throughout (load average 5 to 18), so no idle figures could be taken.
The runs were timed one at a time on cores 0 to 5, the old and new binaries alternating, three times each.
The table gives the fastest of the three. The same run took up to 1.9 s longer from one repetition to the
next, so only the simulated times are exact. The sign-off columns are the bench group of two quick runs of
sign-off (``--only design,bench``, six runs at a time beside each other), not a whole ``make signoff``.

.. list-table:: Per-run times
   :header-rows: 1

   * - run
     - simulated before (us)
     - simulated after (us)
     - pinned before (s)
     - pinned after (s)
     - sign-off before (s)
     - sign-off after (s)
   * - registers
     - 6610.3
     - 3914.0
     - 5.10
     - 2.97
     - 8.32
     - 5.82
   * - packets
     - 54.6
     - 54.6
     - 0.04
     - 0.07
     - 0.05
     - 0.09
   * - memory
     - 256.3
     - 256.3
     - 0.32
     - 0.20
     - 0.27
     - 0.40
   * - resets
     - 300.6
     - 300.6
     - 0.27
     - 0.21
     - 0.44
     - 0.24
   * - resets, seed 11
     - 300.6
     - 300.6
     - 0.34
     - 0.31
     - 0.36
     - 0.75
   * - workload
     - 2233.3
     - 2233.3
     - 1.82
     - 1.84
     - 3.71
     - 3.80
   * - isolation
     - 1462.9
     - 1462.9
     - 1.40
     - 1.34
     - 2.28
     - 2.21
   * - cold_c, seed 5
     - 4350.6
     - 4106.6
     - 3.60
     - 3.48
     - 4.42
     - 4.88
   * - cold_r +dur_echo=64
     - 4891.8
     - 4647.9
     - 4.83
     - 4.61
     - 4.97
     - 6.58
   * - cold_c +own_end
     - 6065.3
     - 5821.5
     - 5.72
     - 5.21
     - 9.24
     - 6.76
   * - handshake +reversal_level=18
     - 9277.5
     - 9277.5
     - 8.23
     - 9.51
     - 7.62
     - 8.43
   * - save_restart
     - 480.3
     - 480.3
     - 0.34
     - 0.50
     - 0.75
     - 0.63
   * - sum
     - 36284.1
     - 32856.1
     - 32.0
     - 30.3
     - 42.4
     - 36.7

Simulated time falls by 9.4% and the instructions for each microsecond by about 1%. Scaled by simulated time,
f20's figures give some 30 s for ``rtl_simulation_s`` in a whole sign-off and some 22 s on an idle machine,
with ``registers`` at about 3.9 s and the cold runs 0.2 s shorter each. That meets the 32 s limit only
without the ECO's extra data mode (0.7 s for each millisecond), and it is well short of the 15 s the bench
would need for it. Most of the remaining simulated time is in phases whose length the protocol and the runs' durations set (the
DPSK exchange, the tone floors, the activations), and three quarters of each run's time is the design's own
evaluation.

Coverage and mutants
--------------------

One run of sign-off's lock, design, bench, coverage and mutants checks on db4b2fe, at six jobs on cores 0 to 5,
passed all five. Its bench group gave ``rtl_simulation_s`` 31.2 s, with coverage and mutants running beside
it on the loaded machine. Coverage is unchanged from the release, and so are the mutants:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - db4b2fe
   * - lines, branches (%)
     - 99.37, 99.32
     - 99.37, 99.32
   * - mutants caught, all modules
     - 27 of 30
     - 27 of 30
   * - mutants caught, control
     - 16 of 20
     - 16 of 20
   * - proved equivalent
     - 2
     - 2

The mutants check took 844 s.

Open items
----------

- No idle-machine timing and no whole ``make signoff`` were run. The figures above come from a loaded machine.
- The handshake run could start pair 1's DPSK exchange and tone floors at once instead of after pair 0's
  300 us carrier 7 window, which would save 0.36 ms. It was not done, because pair 1's line noise and far-end
  timing would then no longer match this release's logs.
- The line model's pulse shape takes a sine and a cosine for each nonzero tap of each word of its 16-word ring
  within the pulse span, and its ``** 2`` calls the power function. Checking the span once a word and
  squaring by multiplication would save perhaps 2% of the run time. It was not done, because any change to the
  sums can move a sample by one code, and from then on every adaptive loop differs from these logs. The AFE
  model's 11 ns receive delay adds one time slot each afe_clk cycle, about 1% of the run time, and would need
  a change to the model itself.
- The echo probe's cold-run figures move by up to 5 rms in phase 1 when the windows open 244 us sooner (see
  above), so a single probe run gives no more than a rough figure for phase 1.

ECO 1's bench on a quiet core and in sign-off (run b7)
------------------------------------------------------

Run b7 timed the twelve runs of both benches one at a time on one core (core 13, the simulator's own wall time
from its closing report), while run r5's sign-off ran on cores 0 to 11. Both benches were built with
sign-off's own build command (the simulator at ``-O1``, from its ``build.log.cmd``): release 1.1's from
``tb/`` at 75f8f1a, ECO 1's from ``build/cierzo_eco1/src`` with both patches applied. Release 1.1's bench was
run twice, ECO 1's three times, the first of them while a bench build ran on the two cores beside it. The table
gives the fastest pass of each run, and beside it each run's wall time in the release-bars sign-offs: run r4's
release level (all 15 cores) and run r5's ECO level (make held to cores 0 to 11).

.. list-table:: Per-run times, run b7 and sign-off
   :header-rows: 1

   * - run
     - simulated, ECO 1 (us)
     - release 1.1, quiet core (s)
     - ECO 1, quiet core (s)
     - release 1.1, r4 sign-off (s)
     - ECO 1, r5 sign-off (s)
   * - registers
     - 3914.0
     - 2.73
     - 2.83
     - 5.40
     - 6.05
   * - packets
     - 54.6
     - 0.04
     - 0.04
     - 0.04
     - 0.05
   * - memory
     - 256.3
     - 0.17
     - 0.18
     - 0.26
     - 0.38
   * - resets
     - 300.6
     - 0.20
     - 0.22
     - 0.25
     - 0.39
   * - resets, seed 11
     - 300.6
     - 0.20
     - 0.22
     - 0.43
     - 0.57
   * - workload
     - 2238.9
     - 1.63
     - 1.71
     - 2.78
     - 3.54
   * - isolation
     - 1462.9
     - 1.06
     - 1.13
     - 1.31
     - 2.38
   * - cold_c, seed 5
     - 4106.6
     - 2.96
     - 3.04
     - 3.84
     - 4.75
   * - cold_r +dur_echo=64
     - 12821.8
     - 3.89
     - 9.87
     - 4.43
     - 21.61
   * - cold_c +own_end
     - 5821.5
     - 4.99
     - 4.62
     - 7.85
     - 8.86
   * - handshake +reversal_level=18
     - 9277.5
     - 6.50
     - 7.37
     - 7.95
     - 10.12
   * - save_restart
     - 480.3
     - 0.31
     - 0.35
     - 0.85
     - 0.77
   * - sum
     - 41035.6
     - 24.7
     - 31.6
     - 35.4
     - 59.4

On a quiet core ECO 1's bench takes 31.6 s, 6.9 s more than release 1.1's, almost all of it cold_r's
8,174 us of added data mode (12,821.8 us against 4,647.9 us; the workload run's warm-flag reads add 5.6 us). The sums of single passes were 27.6 and 28.3 s
for release 1.1 and 31.8, 35.5 and 44.2 s for ECO 1: the same binary on the same core took from 3.9 to 5.0 s
for release 1.1's cold_r and from 9.9 to 15.7 s for ECO 1's, as the rest of the machine changed. In sign-off
the runs go beside sign-off's other groups and each other, and each took up to 2.7 times its quiet time;
cold_r of ECO 1 took 21.6 s in r5, on a make held to 12 of the 15 cores.

A profile of ECO 1's cold_r (``perf record`` at 499 Hz on a quiet core, 7,011 samples, 14.0 s) gives the same
picture as the release's: 49% in the design's module functions, 15% in the top's act and NBA evaluation (the
logic behind the gated clocks), 8% in trigger evaluation, 20% in the simulator's scheduling (resumption of
processes waiting on edges, the delay queue), 1.5% in the line model's sine, cosine and power calls, and 6%
elsewhere. The bench's own processes and the scheduling they cause are at most a quarter of the time, so no
change in ``tb/`` can take a third off the sign-off figure, and the switch check's 12,288 symbols of cold data
mode (8.6 ms at the default symbol period) cannot be shortened: the symbol period is already at its minimum of
98 cycles, and both pairs must stay in data mode to be read on both sides of the switch. The registers run
was read for room to take the handshake run's tone floors of pair 1 (3.9 ms): its AGC test runs both pairs,
so it has none.

The 32 s target holds for the quiet-core sum of ECO 1's bench (31.6 s) and not for sign-off's own figure,
which in a ``make signoff`` at eight jobs counts the runs' time beside sign-off's other work.

Wait expressions in the trigger loop (run b8)
---------------------------------------------

Run b8 read the code that the simulator generates for ECO 1's bench (sign-off's build command, as in run b7)
and counted the instructions of every run under cachegrind (no cache model), which gives the same count on a
loaded machine as on a quiet one. The function that computes the triggers took 14% of the instructions of ECO
1's isolation run, the schedulers' resume and queue calls 7.7% more. The trigger function is computed in every
pass of the loop that evaluates a time slot, several passes a slot, whatever the run does. It took the edges
of 30 signals, 26 of them the design's clocks, gated clocks and resets and four the bench's clocks and reset,
and 12 conditions from the bench's ``wait ()`` statements, each of which the simulator turns into a trigger of
its own and a scheduler that it resumes in every pass. Two of them are release 1.1's, in the memory run's
aimed accesses and its test mode check, and ten are ECO 1's: the switch check's two waits, and the drift
task's two waits once for each of the four copies that the build inlines, since each copy waits on a variable
of its own. Each wait compared 64-bit counts, so these 12 cost more than the design's one-bit clocks.

Every wait on the far ends' word counts is now a loop on one event control, ``@(rx_count[0] or
rx_count[1])``, in ``tb/`` and in ECO 1's bench patch (commit 227bf1f). The loop tests the same condition each
time a count changes, and the only other variable in the conditions, ``chip_data_start``, is set in the same
call of the line model that counts the word, so each wait ends in the same time slot as before. All twelve
runs of both benches give the same logs, line for line, as before (runs compared with the simulator's time and
speed lines taken out). ECO 1's bench has 4 schedulers left of 15, release 1.1's 4 of 5.

.. list-table:: Instructions per run (billions, cachegrind), and the fastest of two to four passes on one
   core (s), before (75f8f1a) and after (227bf1f)
   :header-rows: 1

   * - run
     - release 1.1 before
     - release 1.1 after
     - ECO 1 before
     - ECO 1 after
     - ECO 1 change
     - ECO 1 before (s)
     - ECO 1 after (s)
   * - registers
     - 17.208
     - 17.046
     - 19.356
     - 17.078
     - -11.8%
     - 3.03
     - 2.65
   * - packets
     - 0.260
     - 0.257
     - 0.290
     - 0.258
     - -11.0%
     - 0.04
     - 0.04
   * - memory
     - 1.126
     - 1.114
     - 1.267
     - 1.116
     - -11.9%
     - 0.19
     - 0.17
   * - resets
     - 1.301
     - 1.288
     - 1.466
     - 1.290
     - -12.0%
     - 0.22
     - 0.22
   * - resets, seed 11
     - 1.305
     - 1.292
     - 1.470
     - 1.294
     - -11.9%
     - 0.22
     - 0.20
   * - workload
     - 10.115
     - 10.024
     - 11.372
     - 10.070
     - -11.5%
     - 1.76
     - 1.62
   * - isolation
     - 6.464
     - 6.405
     - 7.258
     - 6.417
     - -11.6%
     - 1.07
     - 0.98
   * - cold_c, seed 5
     - 18.405
     - 18.236
     - 20.663
     - 18.274
     - -11.6%
     - 3.09
     - 2.84
   * - cold_r +dur_echo=64
     - 20.792
     - 20.601
     - 65.546
     - 57.297
     - -12.6%
     - 9.75
     - 8.78
   * - cold_c +own_end
     - 26.068
     - 25.829
     - 29.269
     - 25.882
     - -11.6%
     - 4.28
     - 4.00
   * - handshake +reversal_level=18
     - 40.305
     - 39.907
     - 45.396
     - 39.982
     - -11.9%
     - 6.46
     - 6.08
   * - save_restart
     - 2.064
     - 2.044
     - 2.328
     - 2.048
     - -12.0%
     - 0.34
     - 0.31
   * - sum
     - 145.41
     - 144.04
     - 205.68
     - 181.01
     - -12.0%
     - 30.5
     - 27.9

ECO 1's bench now takes 12.0% fewer instructions and release 1.1's 0.9% fewer. Apart from cold_r's added data
mode, ECO 1's runs now cost what release 1.1's do. The passes on one core were run on cores 8 to 14 of this
machine, one bench a core or one bench at a time, and the same binary took up to 1.5 times as long from one
pass to the next; the figures in seconds are therefore rough, and the instruction counts exact.

Three other changes were measured on ECO 1's isolation run and not made:

- the host model driving and sampling at hclk's falling edge instead of 10 and 30 ns after the rising edge:
  3.2% fewer instructions, but the bench would no longer drive inside the input window it models (2 to 18 ns
  after the edge) nor sample after the outputs' valid time (20 ns);
- the AFE model's receive data at afe_clk's falling edge instead of 11 ns after the rising edge: 1.0% fewer,
  but the model is a hand-off view, and its 11 ns is the receive timing that its Liberty views state;
- the host model's request server waiting on an event instead of looking at each hclk edge: 1.1% more, since
  the event added a trigger of its own.

What remains is the design's own evaluation: its 26 clock and reset signals in every pass, and the logic
behind each clk_core edge.

In run r7, a whole ``make signoff`` from a clean checkout of 227bf1f with nothing else on the machine during
either bench group, sign-off's figure read 35.6 s on release 1.1 and 39.6 s on ECO 1, against 37.7 and 35.6
s in r6 before the change. ECO 1's cold_r took 12.2 s there (11.4 s in r6), some 8.8 s on one core of a quiet
machine. With 12% fewer instructions the figure still rose, so on this machine one sign-off's figure follows
the machine's speed at that moment more than the bench, and the 32 s target stays open (``signoff/pending``).
