Release run of release 1.1
==========================

Run r17 is the release run of release 1.1. A clean clone of commit ffc00a0,
with an empty build folder, rebuilt both outlines from the frozen RTL
(commit e5ff72c), applied the B0 ECO to each, built the hand-off views and
judged all four configurations with the release bars, the compact outline
first::

    RELEASE=1 make signoff THREADS=10 OUTLINES="compact default"

It took 158 minutes on this machine, the last 40 beside run r18. The clone
stood where the sign-off command found no folder of locked files at first,
so the compact A0's lock check was not applicable. The folder was made
reachable during the run, and the lock check ran in the later three
configurations. Peak memory was 44.2 GB with run r18 beside it, and each
revision's own checks ran beside its sign-off run.

Verdicts
--------

::

    SIGNOFF PASS maturin_prs_compact: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF FAIL maturin_prs_compact_b0 (not signed off): 28 passed; failed: gatesim, equiv, rtl, rebuilt; not applicable: antenna, levels
    OWN CHECKS FAIL (maturin_prs_compact): b0-equivalence b0-macro-x b0-sign-off b0-views views
    SIGNOFF PASS maturin_prs: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS maturin_prs_b0: 32 passed; not applicable: antenna, levels
    OWN CHECKS PASS (maturin_prs)
    18 passed, 0 failed

Every verdict carries the release bars (``release: true`` in each
``report.json``), and every run's figures lay within 2% of the record. Release
1.0's layouts are the same as run r12's (identical final DEFs of A0 and B0),
and its figures are run r12's: setup +58.2 ps at SS on A0 and +47.3 ps on B0,
hold +12.2 ps at FF. The compact A0's figures are run r16's: setup +33.6 ps
at SS, hold +8.7 ps at FF in shift mode, drop 1.79%, coverage 99.6% of lines,
all mutants caught, five faults of five caught. Its lock check, not
applicable in the run, passed afterwards in the same clone (``signoff run
signoff/maturin_prs_compact.toml --only lock``).

The compact A0's own checks all passed but its views, whose slow timing
model misses at the AXI4-Lite write data (run r16, ``tb/pending``).

The compact B0
--------------

The compact B0 failed the gate-level bench, equivalence and the RTL match,
and the project's own equivalence and unknown-macro runs failed with it:
in four of the twelve bench runs on its netlist, ``ERROR`` read with bit 7
clear after a stack overflow. The ECO takes the read value of bit 7 from
the read mux in front of ``u_regs.read_data_q[7]``, an OA33 whose B inputs
are the value and two read controls that every bit shares. It took the value
from B1, where release 1.0's layout has it, but the compact layout's repair
had swapped the B pins, and B1 there carries a shared read control
(``net3549``, 17 loads), while the value came on B3. Change 2 then ANDed the
sticky bit with the wrong net. Equivalence and the bench on the netlist
caught it; the timing and layout checks, which passed, cannot.

The ECO now takes as the value the one B input that feeds nothing else
(commit 6de4613). On the compact layout it chooses B3, the B0 netlist is
proved equal to the patched RTL, and all twelve bench runs pass on it.
Release 1.0's B0 is rebuilt identical (the same final DEF), since its value
lies on B1.

The compact B0's ``rebuilt`` check also failed: the sign-off run compares
the committed layer XOR with the run's own, and the own checks that make it
ran beside the sign-off run and had not made it yet. The sign-off target now
makes the XOR first (commit 1ce7603). In this run the XOR of release 1.0's
B0 was made by the same make target in the clone before its sign-off began.

The compact B0 was signed off again from a clean clone of commit 1ce7603
(run r18).
