CI time on a clean clone
========================

CI took 1,816 s on a clean clone of commit f946985, against the 20 minutes
that the requirements aim at. Every figure below comes from one run of
``time .ci/run`` with an empty home folder, on a fresh clone with its build
folder inside it, on this 15-core machine. The
machine was shared with layout and simulation jobs, so the one-minute load
average was read every 30 s. Those readings include the CI run's own
processes.

Cause
-----

The sign-off command's bench, coverage and mutant checks run in the
background of CI, and they took the whole run::

    PASS  bench        15 of 15 items passed, 886 s
    PASS  coverage     3 of 3 items passed, 891 s
    PASS  mutants      2 of 2 items passed, 1812 s

The three checks build the testbench in Verilator three times (the bench, its
line coverage build and the mutant build), and nearly all of that time went
into the C++ compiler. The simulator copies a module task into every call.
The run tasks make about 260 calls of the access and check tasks, which call
further tasks, so the initial block of each run became one coroutine of up to
66,486 lines, and one build was 31 MB of C++. On the loaded machine the
compiler spent over seven minutes at ``-O1`` on a single file of it. The
bench and coverage builds ran side by side from 11:45:53 to 12:00:11, the
mutant build ended at 12:12:36, and the mutant runs and proofs took the last
three minutes.

The flow's steps ran one after another, with the early sign-off last but one.
It took 766 s with three jobs, because its six timing runs (two modes at
three corners) went in two waves before its two audits.

Fix
---

The testbench keeps its tasks in a class, ``bench_steps``, declared inside the
testbench module (commit 245b881). The simulator compiles a class method once
and calls it, so one build is now 7.1 MB of C++ whose largest coroutine
(``run_limits``) has 6,652 lines, and it compiles in about 30 s. The tasks,
their stimulus and their checks are unchanged. Only their place and the
calls from the run blocks differ.

CI starts the early sign-off in the background as soon as placement passes,
with six jobs (commit abbb0f9), and runs the scan shift, reset, equivalence
and floorplan steps beside it. The reset and unknown-macro simulations of the
RTL need no layout, so they run there too instead of before synthesis
(commit 4c3eae8). Make calls that run side by side all check the stamps of
the stages that they share, and the stamp rule wrote the hashes of every
call into one ``.new`` file. Twelve parallel calls of the old rule gave three
failed ``mv`` and eight false "inputs changed" lines. Each call now hashes
into a temporary file of its own (commit dfe4093). The sign-off checks keep
their 8 jobs and the flow its 3 threads.

Results
-------

The first pair of clones was measured on commit f946985 and on 9b49aa2,
which held the changes of 245b881, dfe4093 and abbb0f9 before they were
rebased on main. The second pair was measured on main at commit cd8d231
(which adds the unknown-macro simulation to CI) and on 4c3eae8. Times are in
seconds, as CI prints them. A step marked (bg) runs in the background.

=========================  =========  =========  =========  =========
step                       f946985    9b49aa2    cd8d231    4c3eae8
=========================  =========  =========  =========  =========
tools                      1          0          1          0
reset simulation, RTL      1          1          2          1
unknown-macro simulation   -          -          47         21
synthesis                  58         44         93         47
placement                  142        120        134        93
scan and reset, placed     15         17         14         10
equivalence                134        180        103        107
early sign-off             766        448 (bg)   772        411 (bg)
floorplan check            33         33         33         37
sign-off checks (bg)       1,815      340        1,773      248
of which bench             886        43         870        46
of which coverage          891        46         873        50
of which mutants           1,812      337        1,769      244
**whole CI**               **1,816**  **613**    **1,774**  **551**
load, median (max)         11.7 (19)  16.0 (26)  7.8 (18)   6.2 (16)
=========================  =========  =========  =========  =========

A second run before the rebase (commit f8e44f8, the same changes with one
comment reworded) took 661 s at a median load of 14.3. On the second pair the
whole run fell from 29 min 34 s to 9 min 11 s by ``time``.
The early sign-off is now the path that sets the time: placement ends after
140 s, and the early run takes the next 411 s, 150 s of it for the six timing
runs side by side and four minutes for its two audits. The background checks
end five minutes before it.

Nothing that CI judges moved. On both pairs the synthesized netlist, the
placed DEF and the placed netlist are identical, and the early sign-off gives
the same figures (48,344 timed endpoints, 6 exceptions). The twelve bench
runs print the same lines apart from the simulator's wall-time lines, so the
FIGURE lines and the bench figures are identical. Coverage is 758 of 761
lines and 358 of 359 branches on both, with the same list of what was not
reached. The same 52 mutants are drawn, with the same verdicts (30 of 30 and
20 of 20 caught, one proved equivalent, one set aside). Every drawn mutant
was also run under all twelve runs on the mutant builds of cd8d231 and
4c3eae8, and the 624 logs are identical. Only the column of ``mutants.csv``
that names the catching run moves, because it names the first failing run to
finish. It also differs between the two clones of the old bench (mutant 0 was
caught first by ``test=latency`` in one and by ``test=stream_errors`` in the
other). The 24 logs of ``make xmacro`` are identical apart from file paths
and the order of the simulator's warnings.

The sign-off command's gate-level check, which runs the same bench on the
synthesized and routed netlists, passed with the new bench on the clone of
4c3eae8, with ``-D layout=`` naming a routed layout of the frozen RTL built
the same day::

    signoff run signoff/maturin_prs.toml --only gatesim -D layout=... -j 4
    PASS  gatesim      24 of 24 items passed, 533 s

Not checked
-----------

CI was not measured on an idle machine, which is what CI runs on, and the
whole sign-off was not run with the new bench.
