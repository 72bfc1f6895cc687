Compact B0 signed off again
===========================

Run r18 signed off the compact B0 with the ECO fixed after run r17. A clean
clone of commit 1ce7603, with an empty build folder, built the synthesis,
the compact A0 layout and the B0 ECO on it, and judged B0 alone with the
release bars::

    RELEASE=1 REVISIONS=b0 make signoff OUTLINES=compact THREADS=4

It ran beside the last part of run r17 and took 78 minutes. The compact A0
that it built has the same final DEF as run r17's, and the B0 the same
final DEF as the fixed ECO gave in the working build.

Verdict
-------

::

    SIGNOFF PASS maturin_prs_compact_b0: 32 passed; not applicable: antenna, levels
    OWN CHECKS FAIL (maturin_prs_compact): b0-views
    8 passed, 0 open, 1 failed

The verdict carries the release bars, the lock check ran and passed, and
every figure lay within 2% of the record. Setup is +26.8 ps at SS (the ECO
now lengthens the read path of ERROR bit 7 for real, where run r16's B0 left
it alone), +251.5 ps at TT and +302.5 ps at FF; hold is +10.2 ps at FF in
shift mode and +10.6 ps in the functional mode. The drop is 1.79%, the
power 82.1 mW, and the frozen check found every instance, clock pin and
base layer as in the compact A0. The planted Active square was caught by
the layer XOR.

Own checks
----------

The B0 equivalence proof, the layer XOR, the SLVT share, the spare check,
the scan shift and reset of the netlist and the twelve bench runs with
unknown macro read data passed. The views check failed as on the compact
A0, on the same placement and port wires; the commit of this run had listed
only the A0's miss in ``tb/pending``, and the B0's row was added after it.
