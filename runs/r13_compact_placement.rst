Compact outline: first placements
=================================

The compact outline (206.82 x 103.41 um, 21,387 um2) was built from the
frozen netlist (RTL e5ff72c) with the flow of release 1.0 and only the
outline changed, and judged at global route. The netlist fills 60.4% of the
core less the macros at the floorplan, against 47.7% on release 1.0's die.

Trial 1 kept release 1.0's grid and set the placement density to 0.70.
Trial 2 set it to 0.63, just above the utilization. Both ran ``make
build/compact/layout/10_global_route.odb OUTLINE=compact`` with 8 and 7
threads on the working tree after commit 9bd8665.

Trial 1
-------

The placer's own routing estimate stayed high: its fullest 1% of gcells
needed 1.39 times their tracks after three rounds of cell inflation, and it
raised its target density to 0.785 to fit the inflated cells. The first
routes overflowed by 22,647 tracks on 9,599 gcell edges, and the router
counted 21.0% of the die above what detailed routing can fill (6.2% on
release 1.0), with the tightest area at (42.2, 92.3) um at the pin edge of
the west register file. Its rip-up cleared the overflow with detours::

    global route: 37.84 % of the tracks used, overflow 0
    global route: routed: setup slow -350.2, hold slow 13.0, setup fast 252.4, hold fast -2.3, ...
    global route: repaired: setup slow -132.2, hold slow 27.8, setup fast 299.9, hold fast 9.7, ...

The worst path on the global routes runs from ``u_ingress.empty_q[1]`` to
``u_context[1].beat_q[206]`` through an INVx1 left by repair that drives
42.6 fF, a wire of about 200 um where the placement had a short one.

Trial 2
-------

At 0.63 the placer spread the crossbars more evenly. It still raised its
target to 0.82 as it inflated cells, but the first routes overflowed on
7,097 edges and 12.6% of the die, twice release 1.0's share, and the wire was 6%
shorter. Repair on the global routes reached -24.0 ps. The worst path is now
an extraction select of context 0, ``window0_q[112]`` to
``u_crossbar.value_q[183]``, whose launch register's gated branch ends
40 ps after the capture register's (294 against 254 ps).

Figures
-------

=====================================  ==============  ==============  ==============
figure                                 release 1.0     trial 1         trial 2
                                       (run r12)
=====================================  ==============  ==============  ==============
placement density                      0.60            0.70            0.63
overflow of the first routes (tracks)  16,744          22,647          16,719
gcell edges short of tracks            6,983           9,599           7,097
die above 100%, router's measure       6.2%            21.0%           12.6%
tracks used after rip-up               29.4%           37.8%           35.7%
global route wire (um)                 845,892         888,950         839,184
setup at SS on the global routes       -98.9 ps        -350.2 ps       -94.8 ps
the same after repair                  +45.4 ps        -132.2 ps       -24.0 ps
hold at FF after repair                +10.2 ps        +9.7 ps         +0.3 ps
=====================================  ==============  ==============  ==============

The congestion maps (``make congestion-map``) show the usage of each gcell
after the rip-up. In both outlines the fullest area lies at the pin edge of
the west register file, and the crowded logic is the crossbar area under the
register files. Of the gcells, 14.0% lie above 80% of their tracks in trial
1 and 9.8% in trial 2, against 5.8% on release 1.0. Trial 1's map was drawn
from a rebuild of its settings up to the repaired tree (the first build's
folder had been reused).

.. image:: images/r13_congestion_release.png
   :width: 600
   :alt: Congestion map of release 1.0 at global route

.. image:: images/r13_congestion_trial1.png
   :width: 600
   :alt: Congestion map of trial 1 at global route

.. image:: images/r13_congestion_trial2.png
   :width: 600
   :alt: Congestion map of trial 2 at global route

Both trials still had the drop of release 1.0's grid, estimated at 3.2% on
VDD (run r14), and neither was routed in detail. Trial 2's density went
into the compact outline's settings.
