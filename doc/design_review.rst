Maturin-PRS design review
=========================

The plan of Maturin-PRS was reviewed before design work began. The review
worked concrete packets, budgets and mode changes through the plan step by
step, and kept only faults that it could show with a failing case. The plan
was then fixed, and the specification describes the fixed design. The table
below gives each finding, how it was fixed, and the test or run that shows the
fix holds.

Bench runs are named by their plusargs, as in ``+test=workload``. Layout runs
are named by their stage, and their records are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Ethernet, IPv4, TCP with six extractors. IPv4 starts at base 14 and
       has ten fields, so fields 7 to 10 were taken after L2 had moved the
       base to 34, and the source address came from bytes 46 to 49 instead
       of 26 to 29. A second VLAN tag with more than six fields found its
       stack already advanced, and a legal packet got ``hv_error``.
     - serious
     - Every descriptor is resolved in L1 to an absolute byte address and a
       container, with the base and stack counts of its own state, and
       registered. The window advances one cycle late, and the key and
       length of the next state are read from the window and the staged
       beat (96 bytes).
     - ``+test=workload`` and ``+test=random`` (seeds 1 to 3) check every
       field of every vector against the model. The workload's IPv4 and IPv6
       states have more than six fields and cross beat boundaries, and its
       VLAN and MPLS states use the stacks.
   * - R2
     - Back-to-back 128-byte packets of six states. One staged beat had to
       hold both the current packet's next beat and the next packet's first
       beat, which gave 7.0 cycles a packet against 6.27.
     - serious
     - A lead holds the next packet's first two beats, apart from the
       window and staged beat. As built, the leads form a pool of two
       entries in the ingress (see R14).
     - ``cycles_per_packet_128b`` from ``+test=workload``, at most 6.27
       (sign-off goal).
   * - R3
     - A stream that alternates 64-byte packets of three states with
       128-byte packets of six. With strict alternation and one vector
       register per context, every long packet went to one context, the
       header buffer filled, and the block ran at 82% of line rate.
     - serious
     - The first free context takes each packet. The egress numbers the
       packets in arrival order, sends the vectors by number, and holds
       finished vectors (two at first, three since finding R15).
     - ``cycles_per_packet_mixed`` from ``+test=workload``, at most 4.91
       (sign-off goal).
   * - R4
     - The L1 budget left out the fan-out of the key offset and the key's
       bit shift, and undercounted the byte select from 96 bytes. Counted
       with the kit's slow-corner delays, L1 came to about 1,040 ps in LVT.
     - serious
     - The key is taken by one 64-to-1 byte select in the context, indexed
       by the base's place in its beat plus the key offset, and the table is
       clocked 50 ps early. The key's bit shift is applied to the compare
       values and masks in L1, so that L2 compares the key bytes as they
       stand, and the length byte is read in L2. The plan estimates L1 at
       685 ps and L2 at 620 ps with the B0 reserve.
     - Placed timing at SS with the worst L1 and L2 paths (runs r02, r03),
       routed timing of the loop groups (run r04: L1 +85.8 ps, L2 +128.9
       ps) and the sign-off run r05 (setup +56.9 ps at SS).
   * - R5
     - The extraction path from descriptor to container in one cycle came to
       about 1,000 ps in LVT, and closing it with SLVT would have taken a
       fifth to a third of all cells.
     - serious
     - Extractor outputs are registered and written into the containers
       in the next cycle. Byte addresses are formed in L1.
     - Placed timing at SS on the crossbar paths (run r02: select +12.4 ps,
       write +96.0 ps), routed timing (run r04: select +71.3 ps) and the SLVT
       share of the routed netlist (2.4%, run r04).
   * - R6
     - A core reset in mid-traffic dropped packets already taken and
       vectors already finished without a trace, so the match-action stage
       could no longer pair vectors with packets.
     - serious
     - One vector is promised only for packets taken after the last core
       reset. ``hv_valid`` may fall without a transfer only as the core
       enters reset, the ingress drops beats until the next ``pkt_sop``,
       and the stage downstream is reset with this block's core (an
       integration rule).
     - ``+test=core_reset`` resets the core three times in mid-traffic and
       checks the pairing after each reset.
   * - R7
     - A port took a transfer into logic that was already in reset, because
       each ready followed the reset synchronizer's output a cycle late (two
       core cycles for AXI4-Lite). A control reset could also be missed if
       ``ctl_clk_en`` stopped during the reset, or if the reset was shorter
       than a control period.
     - serious
     - Readies close from the synchronizer stage before the last. The
       AXI4-Lite readies close for a reset of either domain. ``ctl_clk_en``
       runs whenever ``clk`` runs, and each reset is held for at least four
       control periods.
     - The testbench's port assertions, which hold in every run and are
       driven hard by ``+test=core_reset`` and ``+test=control_reset``,
       including an access in the first cycle after each reset. The
       four-state simulation after reset.
   * - R8
     - B0 change 1 did not fit. A compare placed in a spare flip-flop lands
       in the other context's L2, an unregistered compare takes more than 30
       gates and about 200 ps, and synthesis removes A0 position registers
       that nothing reads.
     - serious
     - A0 computes the key-past-end condition in L1, registers it
       (``key_past_end_q``) and reports it as an ERROR bit. The nets
       ``key_hit[3:0]`` and ``take_default`` are kept, and L2 keeps 60 ps of
       slack. B0 then needs about six gates.
     - A0: the nets in the routed netlist, and at least 60 ps of slack on
       the L2 next-state paths at routed timing (run r04: +158.4 ps). B0:
       8 spare cells in ``flow/eco_b0.tcl``, +70.8 ps left on those paths,
       and B0's own sign-off with every bench run as ``+revision=b0`` (run
       r09).
   * - R9
     - B0 change 2 needs a spare flip-flop. One on a ``ctl_clk`` leaf or a
       gated leaf would miss overflow pulses, and moving it to another
       leaf would touch the clock tree.
     - serious
     - Every spare flip-flop is clocked from the ungated core clock.
     - The CI check of floorplan and scan, which checks each spare
       flip-flop's clock source, and the clock check of the routed layout
       (run r04: all 255 spare flip-flops on leaves of the ungated tree). B0:
       the bench with ``+revision=b0``, whose stack overflows come from both
       contexts.
   * - R10
     - IPv4 with an IHL of 12 to 15 gives a header of 48 to 60 bytes, which
       moves the window by two beats. Later fields were taken from the wrong
       bytes, without ``hv_error``.
     - serious
     - A longer advance makes the context skip turns while its window moves
       one beat a turn. A field or key past the eighth beat sets
       ``hv_error``.
     - ``+test=limits`` runs long headers (IPv4 with IHL 15, a long IPv6
       extension header) and fields and keys at the end of the buffer.
   * - R11
     - The ``2H+7`` latency bound had no spare cycle, so one more register
       anywhere on the path would have broken it.
     - minor
     - The first beat reaches a free context's lead beat straight from the
       input register. The specification counts the latency cycle by cycle,
       and the worst case is ``2H+7``, when the first two states each
       advance the base by exactly 32 bytes.
     - ``latency_over_bound`` from ``+test=latency``, at most 0 (sign-off
       goal).
   * - R12
     - A key at ``key_offset`` 31 with a nonzero ``key_shift`` in a state whose
       base lies at byte 31 of a beat needs byte ``32*(B/32)+64``. That is
       outside the state's own 64-byte window, and after a 32-byte advance
       it is one byte past the 96 bytes that L1 selects from. Likewise the
       first key of a packet at offset 30 or 31 needs bytes 32 and 33, which
       the first lead beat does not hold.
     - minor
     - The interface specification bounds the key and the length field to
       the state's window, and the first key to the packet's first beat.
       Key bits past them read as 0, in the model and in the RTL.
     - ``+test=random`` with seeds 1 to 3, whose random rows take every key
       offset and shift at bases throughout the buffer, checked against the
       model.
   * - R13
     - A packet of 600 bytes parsed in three states. Its vector was complete
       after about 11 cycles but was held until the packet's last beat, so
       that a ``pkt_sop`` inside the packet could still set ``hv_error``, and
       it left about 21 cycles after the first beat against a bound of 13.
       Any packet of more than ``2H+5`` beats missed the bound.
     - serious
     - The interface specification now reports a packet cut short by
       ``pkt_sop`` in ``ERROR.SOP_IN_PACKET`` alone, and a vector leaves as
       soon as it is complete. Each state waits only for the two beats of
       its window, or for the packet's end.
     - ``latency_over_bound`` from ``+test=latency``, whose packets are up
       to 600 bytes long.
   * - R14
     - A stream that alternates 64-byte and 128-byte packets. Each context
       took the next packet into its own lead as soon as the lead emptied,
       so a packet could wait behind a context that the egress held up
       while the other context was idle. The stream ran at 4.86 cycles a
       packet, 1% inside the 4.91 limit, with first states read twice.
     - minor
     - The leads became a pool of two entries in the ingress, and a packet
       is bound to the context that starts it first. The same stream runs at
       4.50 cycles a packet.
     - ``cycles_per_packet_mixed`` from ``+test=workload``, at most 4.91.

Review of the changed architecture
----------------------------------

Findings R12 to R14 changed the architecture, so the changed design was
reviewed again in the same way, from the requirements and the specification
alone. The review worked streams, resets and the B0 change through the
specification with a cycle model of its rules, which reproduced the measured
3.000, 6.000 and 4.500 cycles a packet.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R15
     - A stream that repeats 128 bytes of six states, 64 bytes of three and
       64 bytes of two. A context's first L2 could not commit while its old
       vector was third in order, behind a long packet still parsing and the
       vector in the second egress register. Each group of three took 15
       cycles against a line-rate budget of 13.40 (89% of line rate), and
       21 of 7,380 repeating patterns of up to four packets were over budget.
     - serious
     - A third finished-vector register in the egress, so that a vector can
       leave while it is among the first three unsent, with packet numbers
       widened to four bits.
     - The two mixes of the finding in ``+test=workload``, each checked
       against its line-rate budget.
   * - R16
     - A start state with ``key_offset`` 31 and a packet with P[31] = 0xAB
       and P[32] = 0xCD. The first state's key must read byte 32 as 0, but a
       re-issued first state selected its key from both window beats and
       took another branch, so the vector depended on egress timing.
     - serious
     - Key bytes at or past byte 32 read as 0 whenever the packet's state
       count is 0, not only in its first L1.
     - A start state keyed at offsets 30 and 31 under stalls, checked
       against the model.
   * - R17
     - The 60 ps B0 reserve on the L2 next-state paths was shown only with
       ideal clocks before the table clock was advanced, and the B0 gating
       with the spare mix's polarities adds about two cell levels and a
       detour to a cluster, some 70 to 95 ps.
     - serious
     - Measured on the routed layout with the table clocked 50 ps early:
       +158.4 ps on the next-state paths through ``key_hit`` and
       ``take_default``, which leaves room for the two levels and the
       detour.
     - Routed timing at SS, run r04, and each later routed run. B0: the ECO
       script and its own sign-off.
   * - R18
     - A packet whose second beat comes 20 cycles after its first. The
       IPv4 state waits for it, so the vector leaves after the
       ``2H + 7`` bound, which the interface specification stated for any
       packet.
     - minor
     - The interface specification now states the bound for beats offered
       back to back.
     - ``+test=latency``, whose packets are offered back to back.
   * - R19
     - The plan's spare-cell mix added up to 19 cells with four flip-flops
       while its text said 20 with five, and its grid gave 68 clusters
       against the 51 built. The list of spare cells delivered with B0
       depends on these figures.
     - minor
     - The plan gives the mix and the count as the layout builds them: 21
       cells a cluster, five of them flip-flops, 51 clusters.
     - The spare-cell stage's log of each layout run.

A further reading of the plan, from the requirements and the plan alone, gave
the five cases below. Each held against the plan as first written. None of
them failed on the RTL as built, so the design was not changed for them. The
specification now states the outcome of each where it had left it open, and
each has a directed section in a bench run that was seen to fail on a
scratch copy of the RTL with the fault put in.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R20
     - A packet of ten states in one context, followed by three-state
       packets in the other. Two younger vectors finish first and fill both
       finished-vector registers of the plan, the older vector finds none
       free, and the younger ones may not leave before it, so the port
       hangs.
     - serious
     - Already so in the design: the head register takes only the oldest
       unsent vector, the two parking registers take only the two after
       it, and a context whose vector is further back keeps it and starts
       no new packet (see the plan, Header buffer and packet order).
     - ``+test=backpressure``: a ten-state packet ahead of short ones, with
       ``hv_ready`` high and with ``hv_ready`` low across its end, and two
       ten-state packets with a run of short ones; every vector tagged with
       its packet number and checked for order.
   * - R21
     - An AXI4-Lite write taken on the last control edge before the readies
       close for a core reset reaches the registers when they are in reset.
       The slave is not reset, and either never answers or answers OKAY for
       a lost write.
     - serious
     - The slave answers SLVERR (``rdata`` 0) for a request that the core
       dropped, and for every request that it holds whole or in part, and
       has not sent, when the core reset acts; it never sends such a
       request. No table command takes the table in a cycle whose edge the
       reset acts on. The interface specification states that every taken
       transfer gets a response, OKAY with effect or SLVERR without, and
       when the readies open again.
     - ``+test=core_reset``: one write and one read swept from six cycles
       before to six after ``core_rst_n`` falls, in both control phases,
       each checked for a response and its effect, an access at the first
       control edge after the reset, writes split by a reset, a read and a
       write taken on the edge on which the reset acts, and a table write
       swept across a reset, each answer checked against the row.
   * - R22
     - A 64-byte packet whose state keys at bytes 64 and 65. The plan gave
       no value to bytes past the end, so hardware could compare a beat
       left in the header buffer by an earlier packet, and so could
       extractions and empty bytes.
     - serious
     - Already so in the design and the specification: every byte at or
       past the packet's length reads as 0, for keys, lengths and fields,
       in both revisions.
     - ``+test=limits``: every header-buffer slot filled with a pattern
       that the table's keys match, then short packets with keys, lengths
       and fields at and past their end and empty bytes holding the
       pattern, checked against the model (also run as B0 on the patched
       RTL).
   * - R23
     - A 20-beat packet cut by a ``pkt_sop`` at beat 15, after its vector
       has left. The plan set ``hv_error`` on every packet with an error,
       which the vector can no longer carry, and changing it while the
       vector waits would break the handshake.
     - minor
     - Already so in the design: a cut sets ``ERROR.SOP_IN_PACKET`` only.
       The interface specification now states that the cut packet's
       ``hv_error`` is as parsed, whenever its vector leaves.
     - ``+test=stream_errors``: a three-state packet cut after its vector
       left, and cut while its vector waits behind ``hv_ready`` low.
   * - R24
     - A packet's last L2 in cycle 10 and the next packet's first L2 in the
       same context in cycle 12. With validity bits written in L2, egress
       would copy the old containers with the new packet's validity bits,
       and with egress full the new packet's first fields would land in the
       old vector.
     - serious
     - Already so in the design: validity and error bits land with the
       state's first fields, one cycle after L2, and a packet's first L2
       waits until the old vector has left or is sure to leave within a
       cycle. The plan's text on L2 now says so.
     - ``+test=backpressure``: packets alternating between contexts with
       ``hv_ready`` held low and in twelve short patterns around vector
       completion, each vector tagged in two containers, and the RTL
       assertion ``vector_kept``.

Compact outline
---------------

The specification's section on the compact outline was reviewed in the same
way once it was written, while its layout trials ran: the outline, pin,
feed-point, drop, spare-reach and skew sums were worked again from the
requirements, the section and the settings. Six sums held (outline and
aspect, starting utilization, vector pin places, feed points, the M8 gap,
the spare grid's reach). The faults found are below, each fixed in the
section before the release run.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The section gave M7 straps every 2.16 um over the register files
       while the settings had 4.32 um. At 2.16 um the straps take about 79
       of the 130 M7 tracks over a bank, and the drop it quoted (2.2% and
       1.6%) was that of the M8 pitch of 5.0 um, which it also rejected.
     - serious
     - The section now gives the grid that is built (M7 every 4.32 um over
       the banks, M8 every 5.4 um) and its estimate, 2.10% and 1.74%.
     - Run r14 (estimates), run r15 (trial 6's router gave up over the
       first bank at 2.16 um), and the sign-off drop of the compact
       revisions (run r16).
   * - C2
     - The logic's current density was said to rise by 18%, the die's
       ratio. The macros keep their area, so the core less the macros
       falls from 17,954 to 14,168 um2 and the density rises by 27%.
     - minor
     - Corrected, with the open logic's drop by 20 um tile as measured.
     - Run r14.
   * - C3
     - Release 1.0's power grid section took the macros at 20 mW, which
       the section's 7.9 mW a register file contradicts. Sign-off adds the
       specification's power to the macros' Liberty power: 56.1 mW on the
       workload of run r12.
     - minor
     - The release 1.0 paragraph now gives the measured macro power and the
       current a rail and a pad.
     - Sign-off's power and drop checks (runs r12 and r16).
   * - C4
     - Two spare grid sites fall on the register files' channels, not four,
       so 18 sites move off the macros.
     - minor
     - Corrected. Since run r24 the compact outline uses a 20 um grid, and
       the section gives its count of sites and clusters instead.
     - The spare stage's log and ``make check-spares`` (runs r16 and r24).
   * - C5
     - The 14.8 um reach was measured at the spare stage, before later
       legalization, which on this core moved spare cells up to 22 um and
       left row points 28 um from a cluster.
     - minor
     - The spare cells are held once the placed design is legalized, and
       the section says so and gives the reach of the routed layout. Since
       run r24 the spare stage also aims 1 um inside the reach, for the
       spread of each cluster's cells at legalization.
     - ``make check-spares`` on the routed compact A0 and B0 (runs r16 and
       r24; 12.80 um in run r24).
   * - C6
     - The tap rule of 14 um was read as a least height of the strip above
       the SRAMs. It is the least width of a row piece, and the strip's
       rows are 120 um wide, so the height follows from the area goal.
     - minor
     - The compact section and release 1.0's floorplan text now say so.
     - The floorplan check (no short rows, every row with taps) and
       sign-off's placement check.
   * - C7
     - The 60 ps kept for change 2 on the read path of ERROR bit 7 was not
       in the section, and the branch of change 2 that starts at the ERROR
       read select exists in B0 only, so no reserve in A0 bounds it.
     - minor
     - The section lists the three reserves with their reasons. The B0-only
       branch is left to the ECO's report of the read bit paths and B0's
       sign-off, since an A0 reserve on the read select's own loads (ERROR
       bits 0 to 4) would bound a different path.
     - The ECO's read bit figure and the B0 sign-off's setup slack (run
       r16).

Power recovery
--------------

The specification's section on the low-power derivative was reviewed in the
same way before its RTL was written, with the rest of the plan and the
implemented compact outline as context: faults at the limits, at mode changes
and against the section's budgets. Each finding gives the failing case and
the fix now in the section.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - The tree stage of the released outlines takes every register file
       ``rclk`` and ``wclk`` pin off its net and hangs it on a buffer of its
       own on the ungated tree. With a gate in front of the pin, the stage
       would put the pin back on the ungated tree, the eight gates would
       drive nothing, the power would stay near 82 mW, and the netlist would
       no longer match its RTL at the macro clock pins.
     - serious
     - The derivative's tree stage takes each gate's clock pin off the tree
       instead, hangs it so that the pin behind it lands on its planned
       arrival, and keeps the net from the gate to the pin. The released
       outlines keep the old path.
     - The own check ``scripts/check_regfile_gates.py`` on each routed
       derivative netlist (and its planted fault ``ungated_regfile_clock``),
       equivalence of the routed netlists with the gated RTL, and the
       sign-off power check (runs r21 and r22).
   * - P2
     - The read gate's enable comes from the logic that sets the block's
       worst path (+49.9 ps at SS in run r19). A gate clocked early takes its
       own delay out of the enable's cycle. Registering the request a cycle
       early is not possible, since it follows the base computed in L2. Read
       gating alone saves about 7.5 mW against 8.2 mW needed.
     - serious
     - Both choices were timed on the derivative's placement before its
       first layout: the early gate kept the read enable +116.3 ps after
       repair, and the late read pin cost the read address 85 ps through hold
       buffers. The gates are clocked early and sized to an ICGx5, whose delay
       is about 56 ps against 198 ps for the wrapper's ICGx1. Both gates are
       used.
     - Run r20, and setup at SS and hold at FF in sign-off (runs r21 and r22).
   * - P3
     - An RTL parameter, off by default to keep the released outlines
       unchanged, cannot be set per configuration, because the bench may not
       override parameters. The derivative's bench, gate simulation,
       coverage, mutants, equivalence and B0 netlist would elaborate the
       ungated RTL.
     - serious
     - The gates are switched by the define ``PRS_RF_CLOCK_GATES``, which
       the derivative's design description ``design_lp.json`` names. B0's
       patched copy keeps it, and synthesis, equivalence and the own
       simulations take it.
     - Every function and logic check of ``maturin_prs_lp`` and
       ``maturin_prs_lp_b0``, and the released outlines' layouts rebuilt
       identical (``scripts/compare_layouts.py``, run r22).
   * - P4
     - The goal was on ``power_mw`` alone, while the run and the window that
       give it are set in the unlocked configuration. A window over an idle
       stretch, the register run, or a slower design would pass it without
       saving energy.
     - serious
     - The derivative's limits fix the power run to ``test=workload`` and add
       goals on ``workload_energy_nj`` and ``workload_ns``.
     - The sign-off command's power check and goals on A0 (runs r21 and r22); on B0 they cannot start, and the items stand in ``tb/pending``.
   * - P5
     - Idle turns read the table's start state, so table SRAM gating saves
       nothing with the packet input idle either. The spare flops would look
       like banks clocked without need, but B0's sticky bit needs one on an
       ungated leaf. An enable check is empty where the enable is the
       request itself.
     - minor
     - The idle power is reported with no target. Spare flops stay on
       ungated leaves. Both gates are enabled by the request itself, so no
       enable assertion is added.
     - The spare and clock checks (``make check-spares``,
       ``make check-clock-final``) on the derivative (runs r21 and r22), and
       the idle measurement ``make idle-power`` (run r21).

