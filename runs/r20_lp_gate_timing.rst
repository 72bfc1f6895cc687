Low-power derivative: power reading and register file gate timing
=================================================================

Power reading of release 1.1
----------------------------

Before the derivative's RTL, release 1.1's compact A0 of run r19 was read
three ways. ``make power-breakdown OUTLINE=compact`` split sign-off's
per-instance power report of that run (TT, the whole ``test=workload`` run
of 15,331.8 ns) by kind of cell, tracing the clock tree from ``clk``:

==========================  =======  ======  =============================================
part                        cells    mW      note
==========================  =======  ======  =============================================
register files              4        23.57   22.82 of it at ``rclk`` and ``wclk``
table SRAMs                 4        12.54   11.41 of it at ``clk``
clock-tree buffers          1,322    7.94
clock gates                 1,342    1.85
flip-flops                  10,357   7.65
other logic                 49,327   8.31
spare cells                 1,148    0.28
macro power of the limits   8        20.00
total                                82.13   sign-off's report: 82.13 mW, 1,259 nJ
==========================  =======  ======  =============================================

``make enable-duty OUTLINE=compact`` ran the bench's workload on the routed
netlist with a monitor of the clock enables (16,241 cycles after reset):
``ren_in`` high in 33.97% of the cycles, ``wen_in`` in 59.23%, the SRAMs'
``ce_in`` in 100%, and the 1,342 clock gates from synthesis open in 33.7% of
the cycles, 60.7% of their clocked cycles changing no flop behind them. The
bank clocked most often without need, after the register files, is
``u_egress.head_data_q`` (enabled in every cycle, 13.1% of them useful).
``make idle-power OUTLINE=compact`` measured the block with the packet input
idle: 70.44 mW enabled and 69.67 mW with ``CONTROL.ENABLE`` low. The
specification's section on the low-power derivative gives the full tables,
the measures chosen from them and the estimated savings.

Register file gate timing
-------------------------

The derivative puts a clock gate in front of each register file clock pin
(``PRS_RF_CLOCK_GATES``). A gate's enable must settle before the edge reaches
the gate, so either the gate is clocked a gate delay ahead of the pin's
planned arrival (the pin stays on its plan), or the gate is clocked on the
plan and the pin comes a gate delay late. Both were timed on the
derivative's placement before its first full layout, with
``make cts gate-report OUTLINE=lp`` (the tree stage, timing repair at both
corners, and ``flow/report_regfile_gates.tcl`` on ``9_repaired.odb``). Slack
is the router's, on placement estimates, at SS for setup and FF for hold,
with the SDC's uncertainty.

Gate size
~~~~~~~~~

The wrapper's gate is an ICGx1 (RVT). On the first trial its delay from the
clock pin to the 25 fF macro pin was 181 to 200 ps at SS, and even hung on the
root of the tree the pins came 17 to 94 ps after their plan. The other gate
sizes were swapped in on the same database, for bank 1's read gate:

==================  ==========  ==================
gate                delay (ps)  enable setup (ps)
==================  ==========  ==================
ICGx1, RVT          198.2       +139.7
ICGx1, LVT          158.0
ICGx2, LVT          90.7
ICGx3, LVT          70.0
ICGx4, LVT          60.6
ICGx5, LVT          56.4        +152.8
ICGx8DC, LVT        38.7        +121.1
==================  ==========  ==================

The ICGx8DC is the fastest, but its enable needs 31 ps more setup, so it
gains nothing on the enable path. The tree stage now swaps each register
file gate to an ICGx5 (``regfile_gate_cell``) before it hangs the gate.

Early gate against late pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial A clocks each gate about 50 to 57 ps ahead of its pin, and each pin
lands on its plan (``wclk`` 50 ps early, ``rclk`` on time). Trial B clocks
the read gates on the plan, so that the read pins come a gate delay late;
the write side stays as in trial A, since its early pin covers the write
inputs' hold time.

===================================  =================  =================
figure, after timing repair          A: early gate      B: late read pin
===================================  =================  =================
``rclk`` pins from the mean flop     -8.5 to +7.4 ps    +41.1 to +51.7 ps
worst setup of the block, SS         +114.0             +38.7
read gate enable, setup SS           +116.3             +137.9
``ren_in``, setup SS / hold FF       +134.9 / +79.1     +132.6 / +44.7
``raddr_in``, setup SS / hold FF     +123.6 / +31.7     +38.7 / +34.1
``rdata_out`` paths, setup SS        +253.4             +211.6
write gate enable, setup SS          +310.4             +321.4
cells after repair                   61,199             60,796
===================================  =================  =================

The late pin was meant to give the read address the gate's delay. Instead,
the 50 ps it takes from the address's hold margin were repaired with hold
buffers on the shared address nets, and the last of them drives all four
banks' ``raddr_in[4]`` (27.7 fF at 220 ps of slew, 109 ps), so the address
ended 85 ps worse and set the block's worst path. With the early gate the
read enable kept 116 ps after repair at this stage. The derivative therefore
clocks every gate early, and the pins keep release 1.1's plan.

What was not run
~~~~~~~~~~~~~~~~

Neither trial was routed. Trial A went on to the full layout of run r21,
where the enable paths are timed again on the extracted routes.
