Clock tree built to the skew limit
==================================

The clock check had been held to 60 ps, because the routed tree spread about
40 ps at SS. The layout of run r09's flow was rebuilt at commit f946985, and
every register clock pin's arrival was read after the tree stage, after
timing repair and on the extracted layout, one corner a session.

Cause
-----

Timing repair moves no leaf. On the placement's estimate the flip-flops of
``clk`` spread 35.1 ps at SS after the tree stage and the same 35.1 ps after
repair, flop by flop. The spread is the tree's own. Of the 10,518 flip-flops
on ``clk``, 8,641 hang below one of the 1,341 clock gates from synthesis,
with one or two buffers under each gate, and these branches end from 242 to
278 ps while the ungated flip-flops end from 246 to 274 ps. The latest
leaves were, for example, ``u_context[1].fields_q[77:83]``: their gate hangs
on a leaf net at level seven and has a BUFx16f below it. The earliest were
``u_context[1].containers_q``, whose gate hangs a level higher. The tree had
no skew limit, and without one the builder balances the gated branches
against the rest only coarsely.

Fix
---

The plan now derives the limit from the setup budget of the tightest stage
at SS and from the hold of a scan link at FF (Clock tree, Skew limit): 40 ps
at each corner. The tree stage passes that limit to the builder (commit
f9639ff), and the clock check applies it to ``clk`` and ``ctl_clk`` at SS and
at FF, each corner in a session of its own (commit 11b374c). A trial with
the limit at 20 ps gave a placed spread of 29.4 ps and 17 ps more latency,
and one at 40 ps a spread of 26.2 ps and 6 ps more latency, so the flow keeps
the derived 40 ps. The placement is the same, since the earlier stages did
not change.

Results
-------

``make layout`` at commit 11b374c, 8 threads, 13 minutes. Slack by the
router's timing, with its own extraction after routing:

=========================================  ==============  ==============
figure                                     r09 flow        r11
=========================================  ==============  ==============
placed tree, skew at SS (estimate)         35.1 ps         26.2 ps
setup at SS after repair (estimate)        +29.6 ps        +22.3 ps
hold buffers from that repair              1,751           1,626
setup at SS after global route's repair    -43.1 ps        +45.4 ps
detailed route                             782 s           223 s
setup at SS before the routed repair       -13.3 ps        -8.1 ps
setup at SS, routed                        +9.9 ps         +44.5 ps
hold at FF, routed                         +13.3 ps        +12.3 ps
routed cells                               63,653          63,398
routed tree skew at SS / FF (extracted)    41.2 / 28.7 ps  35.9 / 24.4 ps
=========================================  ==============  ==============

``make check-clock-final`` on the new layout::

    ok   slow: clk insertion 243.4 to 279.3 ps, mean 254.6, skew 35.9 ps over 10518 flops
    ok   slow: ctl_clk insertion 251.5 to 265.2 ps, mean 255.2, skew 13.7 ps over 114 flops
    ok   fast: clk insertion 142.7 to 167.0 ps, mean 151.7, skew 24.4 ps over 10518 flops
    ok   fast: ctl_clk insertion 148.2 to 159.4 ps, mean 152.6, skew 11.1 ps over 114 flops

and on the layout of the old flow, which it fails::

    FAIL slow: clk insertion 235.7 to 277.0 ps, mean 247.5, skew 41.2 ps over 10518 flops, over 40

The B0 ECO ran on the new layout unchanged: 8 and 20 spare cells, every
instance and clock net as in A0, 0 router violations. The next-state paths
through the hit nets keep +136.4 ps in A0 and +66.7 ps in B0 by the router's
extraction. The spare list and the layer XOR were written again (commit
7648b46). The whole sign-off of this layout is the release run.

The sign-off command's timing, clock, power and drop checks on this layout
(``signoff run signoff/maturin_prs.toml --only
slack,clocks,electrical,power,ir,placement,goals``, 6 jobs) passed each of
them: setup +58.2 ps at SS (+28.0 ps in r09), hold +12.2 ps at FF, clock skew
37.6 ps by its own measure, 0 pins over slew or load, 82.4 mW, drop 2.858% on
VDD, and the die area goal at 25,232 um2. Its bench goals had no figures in
that partial run.
