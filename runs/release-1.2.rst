Release 1.2
===========

Release 1.2 is release 1.1 (commit 8e42e75) with ECO 1, the echo canceller's second phase on two steps in data
mode (run record "ECO 1: two phase-1 steps in data mode"), laid into release 1.1's routed database (run record
"ECO 1 on release 1.1's routed database"). ``make signoff`` now judges two levels one after the other:
``cierzo``, release 1.1 rebuilt from its own RTL, constraints and flow, and ``cierzo_eco1``, the ECO on that
database. Each level's verdict and own checks are written to ``build/signoff/verdicts.txt``, a failing level
does not stop the next, and the run ends on the worse verdict.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - verdict
   * - r7
     - 227bf1f, a fresh clone with an empty build folder, alone on the machine until the ECO level's bench
       had run
     - ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record THREADS=8``
     - cierzo: SIGNOFF OPEN, 28 groups pass, drc open on the 11 density windows over the AFE; every own check
       passes. cierzo_eco1: SIGNOFF OPEN, 29 groups pass, frozen, goals and equivalence among them, drc open on
       the same 11 windows; every own check passes, the echo probe's target check with 26 of 27 met and the
       one open row as listed. Exit 0, worse verdict SIGNOFF OPEN, 2 h 41 min in all.
   * - r8
     - 227bf1f, r7's clone after r7, with the CI dry run and run a1 beside it
     - ``make signoff-level LEVEL=cierzo_eco1 LEVEL_BUILD=eco-final LEVEL_CHECKS=eco-own-checks
       SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release THREADS=8``
     - cierzo_eco1: SIGNOFF FAIL, drc alone fails on the 11 density windows, 30 groups pass, frozen, goals and
       record 17 of 17 among them; own checks pass, 26 of 27 echo targets met and the one open row as listed.
       61 minutes; the bench read 47 s beside the other runs.
   * - r6
     - 75f8f1a, a fresh clone with an empty build folder, alone on the machine
     - ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record THREADS=8``
     - cierzo: SIGNOFF OPEN, 28 groups pass, drc open on the 11 density windows over the AFE; every own check
       passes. cierzo_eco1: SIGNOFF OPEN, 29 groups pass, frozen, goals and equivalence among them, drc open on
       the same 11 windows; every own check passes, the echo probe's target check with 26 of 27 met and the
       one open row as listed. Exit 0, worse verdict SIGNOFF OPEN, 2 h 5 min in all.
   * - f21
     - 9cda218, a fresh clone with an empty build folder
     - ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record THREADS=8``
     - cierzo: SIGNOFF OPEN, 28 groups pass, drc open on the 11 density windows over the AFE; every own check
       passes. cierzo_eco1: the sign-off process was killed by the kernel for memory 27 minutes into its sign-off,
       when a second sign-off started beside it on the same machine, so the run recorded no verdict for it.
   * - f21, ECO level again
     - f8a4d79 (9cda218 and the fix below), same clone
     - ``make signoff-level LEVEL=cierzo_eco1 LEVEL_BUILD=eco-final LEVEL_CHECKS=eco-own-checks`` with the same
       settings, alone on the machine at first
     - cierzo_eco1: SIGNOFF OPEN, 29 groups pass, frozen, goals and equivalence among them, drc open on the
       same 11 windows; 15 figures written to ``runs/signoff.csv``; every own check passes but the echo
       probe's target check (below)
   * - r4
     - f8a4d79, 621b09a from its ECO level, f21's clone
     - ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release THREADS=8``
     - cierzo: SIGNOFF FAIL, drc alone fails, 29 groups pass, record 17 of 17; own checks pass. ECO level
       unfinished when the session ended.
   * - r5
     - 75f8f1a, f21's clone
     - the ECO level alone with ``SIGNOFF_FLAGS=--release`` (below)
     - cierzo_eco1: SIGNOFF FAIL, drc alone fails, 30 groups pass, record 17 of 17; own checks pass.

Run r7
------

Run r7 is the release run of record for the bench whose waits are one event control (commit 227bf1f, run
record "Bench run time", section on run b8). It is one ``make signoff`` from a fresh clone of 227bf1f with an
empty build folder. Nothing else ran on the machine until the ECO level's bench group had ended; from then
until 40 minutes before the end, cachegrind counted the instructions of run b8 on four other cores, which
made the ECO level's later groups slower but read none of its files. It took 12 minutes from the empty folder
to release 1.1's GDS, 61 minutes for the release level's sign-off, 5 minutes for its own checks, 9 minutes to
lay ECO 1 into the database, 62 minutes for the ECO level's sign-off and 12 minutes for its own checks, 2 h 41
min in all, over half an hour more than r6 on the same steps; the release level's sign-off, with nothing else
running, took 14 minutes more than r6's. The release
DEF is f19's file (SHA-256 1b479c41...) and ECO 1's DEF that of runs g1, f21 and r6 (SHA-256 76088127...).
``--record`` left ``runs/signoff.csv`` unchanged.

.. code-block:: text

    SIGNOFF OPEN cierzo (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN cierzo_eco1 (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    sign-off of every level:
    cierzo: SIGNOFF OPEN, sign-off exit 0, own checks pass
    cierzo_eco1: SIGNOFF OPEN, sign-off exit 0, own checks pass
    worse verdict: SIGNOFF OPEN

Every figure that r6 reports is the same in r7 but the bench time and the groups' run times: setup +0.187 ns
(func) and +0.348 ns (shift) on ECO 1, +0.357 ns in shift on release 1.1, hold +0.064 ns, 249.2 mW, IR drop
1.58%, coverage 99.37% of lines and 99.32% of branches, mutants 27 of 30 and 16 of 20 with the same survivors,
and the echo probe's 27 figures (26 met, cold_r's pair 1 at 31.2 against 27.8 rms open as listed). Sign-off's
bench figure read 35.6 s on cierzo and 39.6 s on cierzo_eco1, against 37.7 and 35.6 s in r6, though ECO 1's
runs now take 12.0% fewer instructions: cold_r alone took 12.2 s in r7 and 11.4 s in r6, and some 8.8 s on a
quiet core.

Run r6
------

Run r6 was the release run of record before the bench's waits changed: one ``make signoff`` from a fresh
clone of 75f8f1a with an empty build folder, on a machine with nothing else running. It took 9.5 minutes from the empty folder to release 1.1's
GDS, 47 minutes for the release level's sign-off, 2 minutes for its own checks, 9 minutes to lay ECO 1 into the
database, 47 minutes for the ECO level's sign-off and 11 minutes for its own checks, 2 h 5 min in all. The
release DEF is f19's file (SHA-256 1b479c41...) and ECO 1's DEF that of runs g1 and f21 (SHA-256
76088127...). ``--record`` found every figure equal to the ones in ``runs/signoff.csv`` and left the file
unchanged.

.. code-block:: text

    SIGNOFF OPEN cierzo (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN cierzo_eco1 (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    sign-off of every level:
    cierzo: SIGNOFF OPEN, sign-off exit 0, own checks pass
    cierzo_eco1: SIGNOFF OPEN, sign-off exit 0, own checks pass
    worse verdict: SIGNOFF OPEN

Both levels' own checks pass: equivalence of the routed netlist with the RTL (EQUIVALENT on each level), the
scan shift on the routed netlist (ECO 1: chains of 4776, 4807, 4776 and 4777 flops, 0 wrong bits, AFE pins
unchanged over 4871 shifts), the four-state reset, the IR drop at the AFE pins (ECO 1: VDD 18.35 mV, 1.53%,
VSS 9.86 mV, 0.82%), the clock report, the AFE check, the pad table on the ECO level (0 differences from
``doc/pads.rst``), and the echo probe's targets, whose 27 figures equal f21's (26 met, cold_r's pair 1 at
31.2 against 27.8 rms open as listed).

Run f21
-------

The kill showed a fault of the make rule itself: with no verdict in the level's log, the shell line that reads
it failed and ended the whole ``make signoff`` before the level's own checks and its line in the verdict file.
Commit f8a4d79 records such a level as "no verdict" and goes on. The ECO layout was not made again for the
second pass: ``make eco-final`` found every input unchanged. Both levels' layouts are the ones that f21 built
from the empty folder, and ECO 1's DEF equals that of run g1 (SHA-256 76088127...).

``make final`` gave release 1.1's DEF byte for byte: SHA-256
1b479c41cd91338afe31fbf192267cb511f6f62bf9a00a231dc72e482d53bbd7, the file of runs f19, r3 and f20.

Sign-off's last lines for the ECO level:

.. code-block:: text

    OPEN  drc          3 of 9 items passed, 2007 s
    PASS  gatesim      24 of 24 items passed, 2170 s
    PASS  rtl          7 of 7 items passed, 2565 s
    PASS  mutants      2 of 2 items passed, 2640 s
    PASS  lvs          25 of 25 items passed, 3126 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN cierzo_eco1 (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

The ECO level's own checks: equivalence of the routed netlist with the patched RTL (EQUIVALENT, 163 s), the
scan shift on the routed netlist (chains of 4776, 4807, 4776 and 4777 flops, 0 wrong bits, AFE pins unchanged
over 4871 shifts), the four-state reset on the patched RTL, the IR drop at the AFE pins (VDD 18.35 mV, 1.53%,
VSS 9.86 mV, 0.82%), the clock report, the AFE check and the pad table from the ECO's database pass. The echo
probe's target check failed, and as it should: cold_c's pair 1 (STU-R) met its 20 ms target in this probe
(30.5 against 33.4 rms), though ``signoff/pending`` listed it as missed from run e3 (31.6 against 28.8). The
bench of f21 is the faster one, whose cold runs open the probe's windows 244 us sooner, and single windows of
these figures move by several rms (run record "Bench run time"). The row was removed and the other open row
given f21's figure (cold_r's pair 1, STU-C, 31.2 against 27.8 rms). ``make eco-echo-targets`` on f21's probe
logs then passes: 26 of 27 met, 1 open as listed.

.. code-block:: text

    FAIL listed but met: cold_c pair 1 STU-R phase 1 at 20 ms no higher than release 1.1 at 60 ms: 30.5 rms against 33.4
    OPEN cold_r pair 1 STU-C phase 1 at 20 ms no higher than release 1.1 at 60 ms: 31.2 rms against 27.8
    echo targets: 0 of 27 missed, 1 listed but met, 0 input problems

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - cierzo_eco1 (r6, equal in f21)
     - cierzo (r6, equal in f21)
   * - setup slack, func and shift, slow corner
     - +0.187 ns, +0.348 ns
     - +0.187 ns, +0.357 ns
   * - hold slack, fast corner
     - +0.064 ns
     - +0.064 ns
   * - ECO stage's own timing of its layout (flow's extraction)
     - +0.204 ns setup, +0.058 ns hold
     -
   * - power, workload run, typical corner
     - 249.2 mW, 123.1 mW in the pads
     - 249.3 mW, 123.1 mW
   * - static IR drop, VDD
     - 19.0 mV (1.58%)
     - 19.0 mV (1.58%)
   * - synthesized cells, registers
     - 105,563 (100,978 without buffers and ties), 19,136
     - 105,489 (101,140), 19,106
   * - placed cells, wire length, vias
     - 122,415, 6.69 m, 935,779
     - 122,096, 6.65 m, 932,208
   * - frozen: cells added, removed, moved, resized; nets rerouted
     - 387, 68, 0, 0; 815
     -
   * - netlist simulations, coverage (lines, branches), mutants (all, control)
     - 24 of 24; 99.37%, 99.32%; 27 of 30, 16 of 20
     - 24 of 24; 99.37%, 99.32%; 27 of 30, 16 of 20
   * - bench time, twelve runs
     - 35.6 s in r6 (51.5 s in f21, 59.4 s in r5)
     - 37.7 s in r6 (42.3 s in f21, 35.4 s in r4)
   * - density windows over the AFE below the minimum
     - 11, the same windows and figures as f19
     - 11

The ECO stage's timing and sign-off's agree within 18 ps on setup and 6 ps on hold. The ECO's worst setup path
is the release's (pair 1's echo step register to its LMS stage), and no path through the new cells comes near
it. Shift mode lost 9 ps of setup.

Every figure of r6 equals f21's but the bench time. The bench time is the sum of the twelve runs' wall times
while sign-off's other groups ran beside them. In r6 nothing else ran on the machine, and it read 37.7 s on the
release level and 35.6 s on the ECO level: both miss the 32 s target. In f21 other runs shared the machine (two
sign-offs and a CI dry run during the release level's bench, the release-bars run's flow during the ECO
level's), and r5 held its make to 12 of the 15 cores. The ECO level's bench holds 41.0 ms of simulated time,
of which ECO 1's switch check adds 8.2 ms in cold_r; one run at a time on a quiet core, the twelve runs take
31.6 s (run b7, run record "Bench run time").

Hand-off
--------

``make handoff`` and ``make reports`` were first run in f21's clone from the ECO level's database and a copy of
its sign-off output (``HANDOFF_SIGNOFF``), since the release-bars run was about to rewrite that folder. The
hand-off check found the DEF, GDS and both SDCs to be the files that sign-off read, and all 15 views were read
back: the GDS, the LEF abstract, both netlists, six timing models (37 pins each), and each corner's SPEF with
each mode's SDC, which timed the chip at +0.187 ns setup (func) and +0.348 ns (shift) at the slow corner and
+0.064 ns hold at the fast one, sign-off's own figures. The timing report gives pair 1's receive data bound as
the AFE pin with the least margin, 0.348 ns (0.357 ns on release 1.1); the integration notes take it.

After run r6, ``make handoff`` ran again in r6's clone from its ECO level (267 s): the same 15 views, each read
back with the same figures. Their SHA-256 sums in ``MANIFEST`` equal f21's but for the GDS and the three SPEF
files, which differ only in their time stamps (the SPEF's ``*DATE`` line, the GDS's library and cell dates).
``make handoff-fault`` on r6's views also passed (every bad view failed its read-back).

Release bars
------------

Run r4 judged both levels with ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release THREADS=8`` in f21's
clone, started at f8a4d79 and brought to 621b09a (which changes only ``runs/signoff.csv``, the open items and
documents) before its ECO level. The release level gave SIGNOFF FAIL: 29 groups pass, drc fails on the same
11 windows alone, the record group finds all 17 figures within their bands, the own checks pass, and the bench
read 35.4 s. Its ECO level had just begun when the session ended, and no verdict was written for it.

Run r5 judged the ECO level again with the release bars, in the same clone brought to 75f8f1a (documents only
since 621b09a): ``make signoff-level LEVEL=cierzo_eco1 LEVEL_BUILD=eco-final LEVEL_CHECKS=eco-own-checks
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release THREADS=8``, with the make process held to cores 0 to 11 so that
three cores stayed free for the bench timings of run b7. ``make eco-final`` found every input unchanged, so the
ECO level's layout is f21's. Its last lines:

.. code-block:: text

    FAIL  drc          3 of 9 items passed, 2307 s
    PASS  gatesim      24 of 24 items passed, 2330 s
    PASS  ir           2 of 2 items passed, 2502 s
    PASS  rtl          7 of 7 items passed, 2698 s
    PASS  mutants      2 of 2 items passed, 2887 s
    PASS  lvs          25 of 25 items passed, 3326 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL cierzo_eco1 (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

At the release bars the open drc group fails, and nothing else does: frozen, goals, equivalence and the record
of f21's figures (17 of 17 within their bands) pass. Every figure equals f21's: setup +0.187 ns (func) and
+0.348 ns (shift), hold +0.064 ns, 249.2 mW, IR drop 19.0 mV (1.58%), 105,563 synthesized cells, mutants 27 of
30 and 16 of 20. The bench read 59.4 s, with the make held to 12 cores (below, and run record "Bench run
time"). The own checks pass: equivalence of the routed netlist, the scan shift, the four-state reset, the IR
drop at the AFE pins, the clock report, the AFE check, the pad table and the echo probe's targets, whose 27
figures repeat f21's to the printed digit (26 met, cold_r's pair 1 open as listed, 31.2 against 27.8 rms).

Hand-off fault cases
--------------------

``make handoff-fault`` (run h12) ran on f21's hand-off views of the ECO level and a copy of its sign-off
output, in 71 s. Each bad copy failed its read-back: the signed-off input check rejected an SDC that is not
the one sign-off read, a GDS cut at 1 MB does not read ("Unexpected end-of-file"), a LEF cut in half stops
the parser (LEFPARS-1), a netlist without its last 50 lines stops the timer (STA-0171), a timing model cut in
half does not parse ("unterminated string constant"), a SPEF cut at three quarters stops its read (STA-1670),
and the SDC that names a port the chip does not have fails the timing read-back (STA-0366, port
``afe_ref_out`` not found).

