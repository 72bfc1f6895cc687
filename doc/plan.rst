Maturin-PRS plan
================

Maturin-PRS parses the packet headers of one 200GbE ingress port. Packets
arrive as 32-byte beats on the north edge, and the first eight beats of each
packet are kept in a header buffer. Two packet contexts take turns on one
parse engine, which reads one 512-bit row of a 256-state table for every
state. Each context copies fields from a window of two beats into its own
header vector, and the vectors leave on the south edge in packet order.
Software writes the table and reads the registers over AXI4-Lite on the west
edge. The block is built in ASAP7 as one flat level of about 50,000 cells and
eight macros, and is closed at 1.06 GHz (0.943 ns) at the slow corner.

This is the specification of the block's design. What you can see at the
ports and registers, the row fields and the parse rules are given in the
interface specification. Where this document gives a cycle count, a size or a
budget, the interface specification does not repeat it.

The block is built flat. It has one clock root, and the parse loop and both
crossbars run through almost every unit, so any partition boundary would cut
the widest buses in the design.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``maturin_prs``
     - top level, wires the units below, the clock gate and the
       synchronizers
   * - ``prs_ingress``
     - input register, stream checks (start, end, empty bytes), beat count,
       header-buffer slot of each packet, packet byte length, drop of beats
       after the eighth, lead pool holding the first two beats of the next
       two packets, queue of packets waiting for the pool
   * - ``prs_header_buffer``
     - four 64x64 register files used as one buffer of 64 beats of 256 bits,
       one write and one read per cycle
   * - ``prs_context`` (two)
     - window of two beats, staged beat, header base, stack counts, state
       count, key and length select, next base, descriptor resolution, its
       own header vector of 928 bits
   * - ``prs_crossbar`` (one in each context)
     - ``EXTRACTORS`` extractors on the context's window, their output
       register, and the container write logic
   * - ``prs_extractor``
     - one field: byte select, bit shift, width mask, constant
   * - ``prs_engine``
     - the parse loop shared by both contexts: row fields, compare values
       aligned to the key, masked compares, priority, next-state address,
       table command slot
   * - ``prs_state_table``
     - four 256x128 SRAMs used as one table of 256 rows of 512 bits
   * - ``prs_egress``
     - packet numbers in arrival order (the order queue) and the three
       finished-vector registers that drive the ``hv_`` ports
   * - ``prs_regs``
     - registers in the core domain, row staging register, table commands,
       counters
   * - ``prs_axil_slave``
     - AXI4-Lite protocol in the control domain
   * - ``prs_sram_256x128``, ``prs_rf_64x64``
     - wrappers of the two macros
   * - ``prs_clock_gate``, ``prs_ctl_clock``
     - clock gate cell wrapper, and the control clock with its tick
   * - ``prs_sync``, ``prs_reset_sync``
     - synchronizer and reset synchronizer

``EXTRACTORS`` is the number of extractors in each context. It is 6 in this
build, and the design allows 4 to 6. A state extracts ``2*EXTRACTORS``
fields over two cycles.

The layout finds the macros by master name. Their instances are:

===========================================  ======================  ======================
instance                                     macro                   wrapper
===========================================  ======================  ======================
``u_state_table/u_bank[0..3]/u_macro``       ``fakeram_256x128``     ``prs_sram_256x128``
``u_header_buffer/u_bank[0..3]/u_macro``     ``fakeregfile_64x64``   ``prs_rf_64x64``
===========================================  ======================  ======================

Both macros give their read data registered on the rising edge of their
clock. Bank ``b`` of the table holds row bits ``[128*b+127:128*b]``, and bank
``b`` of the header buffer holds bytes ``8*b`` to ``8*b+7`` of each beat.

The design takes read data only in the cycle after an enabled read, and
writes whole words. The table has an enable in every cycle once the core
reset has acted, because a context that has no state to run reads the start
state in each of its turns. The table below gives what the design needs of
each macro, where "not used" means that the RTL never lets that read data
reach a register that it later uses.

.. list-table::
   :header-rows: 1

   * - case
     - table SRAM (``fakeram_256x128``)
     - header buffer (``fakeregfile_64x64``)
   * - read data in the cycle after an enabled read
     - the addressed word as stored
     - the addressed word as stored
   * - read data after a cycle without a read enable
     - not used (the case does not occur after reset)
     - not used, since a read is taken only with ``read_valid``
   * - read data after a write cycle
     - not used, since ``tbl_rdata`` is taken only for a read command, and
       the context whose turn the write took has no L1 in the next cycle
     - not applicable (separate ports)
   * - a read and a write to one address in one cycle
     - not possible (one port)
     - never issued, and the read data would not be used (the beat comes
       from the ingress, and an assertion in ``prs_header_buffer`` checks
       this)
   * - a read and a write to different addresses in one cycle
     - not possible (one port)
     - the read gives the stored word
   * - a write
     - replaces the whole 128-bit word
     - replaces the whole 64-bit word (``wmask_in`` is tied high)
   * - contents at power-up
     - unknown, and kept by a core reset. Rows that a parse can reach must be
       written first (Maturin-PRS interface, Table access)
     - unknown, never read, since a beat is read only after it has been
       written for the packet in its slot

The simulation models in ``macros/`` hold their read data through a cycle
without a read and give the old word on a table write cycle. The design does
not rely on either, and ``make xmacro`` checks this with other models (see
Verification).

Packet flow
-----------

A beat is taken into the input register of ``prs_ingress``, next to the north
pins. In the next cycle the ingress checks it against the open packet, zeroes
the bytes past the end of a last beat, writes it into the packet's
header-buffer slot if it is one of the first eight beats, and counts it
towards the packet's byte length. A first beat also gives the packet a slot,
and the packet's first two beats go to the lead pool, where the packet gets
its number in arrival order.

The first context that is ready claims the packet from the pool and runs its
states one every second cycle, starting at ``CONTROL.START_STATE``
with header base 0. Every state reads its row from the table, takes its key
and header length from the packet, chooses the next state, and extracts its
fields into the context's header vector. When a state ends the parse, the
context offers the finished vector to the egress, which sends the vectors in
packet order.

Parse loop
----------

A state takes two cycles in its context, L1 and L2. The two contexts run half
a turn apart, so in every cycle one context is in L1 and the other in L2, and
the table is read once a cycle. Each context keeps its own copy of the turn
and drives the engine's inputs only in its own cycles, so the engine merges
the two with an OR rather than a multiplexer. The next-state address that one
context forms in its L2 is the table address of its own next L1.

.. list-table::
   :header-rows: 1

   * - cycle
     - context 0
     - context 1
     - table
   * - n
     - L1 of state k
     - L2 of state j
     - reads row k, takes address of context 1's next state
   * - n+1
     - L2 of state k
     - L1 of state j+1
     - reads row j+1, takes address of context 0's next state
   * - n+2
     - L1 of state k+1
     - L2 of state j+1
     - reads row k+1

The work in each cycle is:

L1 (read)
   The table macros read the row, whose address was registered at the start
   of the cycle. When the row arrives, the context in L1 selects the key's
   three bytes from its state window with one 64-to-1 byte select, indexed
   by the base's place in its beat plus ``key_offset``. The key itself is
   not shifted. Instead the engine shifts the four compare values and masks
   by ``key_shift`` to line up with the three key bytes as they stand, and
   ANDs each value with its mask. It also adds the constant part of the
   header length (``len_add`` shifted by ``len_shift``) to the base, and
   replaces a next state of 255 (END) among the four entries and the default
   by the start state, with a flag that it ends the parse. Every descriptor
   of the row is resolved with the base and stack counts of this state (see
   Extraction). All of these are registered at the end of the cycle, with
   two flags on the key's position. The context keeps the number of bytes
   from the base to the packet's end, once the packet has ended, and to byte
   256, and the engine compares ``key_offset`` with both. The key lies beyond
   the buffer when its first byte is at 256 or more, and ``key_past_end_q``
   is set when it lies at or past the packet's end but below 256.

L2 (decide)
   The engine masks the key bytes with each of the four aligned masks,
   compares them with the aligned values, and takes the candidate of the
   lowest entry that hits, or the default. The state ends the parse if that
   candidate was END, if it is the packet's last allowed state, or if the
   key or the next base lies at 256 or beyond. The next-state address goes
   to the table through one multiplexer. It is the chosen candidate, or,
   when the parse ends, the start state for the context's next packet. A
   table command from software has priority on the address. Meanwhile the
   context reads the length byte from its window, masks and shifts it, and
   adds it to the sum from L1, which gives the next base. It stages
   ``valid_set``, which reaches the validity bits one cycle later with the
   state's first fields, and advances the stack that the row names. The
   first ``EXTRACTORS`` descriptors are extracted in this cycle.

A parse that ends only because the next base lies at 256 or beyond is
known too late for the table address, which has already gone out with the
chosen candidate. The context then starts its next packet one turn later,
which keeps the base adder off the address path.

The four entry hits and the default select are the nets ``key_hit[3:0]`` and
``take_default`` in ``prs_engine``. They are kept through synthesis for the B0
stepping.

A state is not committed in its L2 until both beats of its window have
arrived or the packet has ended, and it never waits for a beat after the
eighth.
The context then issues the same state again, and the table reads the row
once more in the context's next turn.

A table command takes the place of one address. The context whose address
is displaced keeps it and issues it in its next turn, so it loses two cycles.
A write stores the staging register in the row. A read delivers the row on
``tbl_rdata`` in the cycle after the command takes its slot, with the
``tbl_done`` pulse.

Window and staged beat
----------------------

The window of a context holds two beats of its packet, starting with the beat
that holds the header base (byte ``32*(B/32)`` for base ``B``). The staged
beat holds the beat after the window. Beats are loaded from the header
buffer, or from the ingress when the beat is being written in the same
cycle. A beat past the end of a packet that has ended is taken as zeros
without a read.

The window advances one cycle late. A state's fields are taken from the
window as it stood for that state, in the state's L2 and in the cycle after,
which is the next state's L1. The window moves to the next state's beats
only at the end of that L1. The key of the next state is selected in that
same L1, so it reads from the window and the staged beat together. If the
new base lies in the window's second beat, the key select takes the second
beat and the staged beat, and otherwise the two window beats, which gives
each state its own 64 bytes. The length byte is read in L2, when the window
has moved. A state that advances the base by at most 32 bytes moves the
window by at most one beat, and its next key then always lies within those
96 bytes.

A state that advances the base by more than 32 bytes (IPv4 with options, a
long extension header) needs more than one beat of movement. Its next state
is then not ready in its L1, and the context issues it again in every turn
while the window moves one beat a turn. Such packets are not held to line
rate.

The parse of a packet can start before its later beats have arrived. A
context that needs a beat that has not arrived waits for it in the same way.
If the packet ends first, the missing bytes read as 0.

Extraction
----------

In L1 each descriptor of the row is resolved with the base and stack counts
of its own state. The context computes the descriptor's byte position in the
state's window, the bit shift that right-aligns the field, its container
(``dest`` plus the stack count) and three flags: the stack is full, the
field's first byte lies at 256 or beyond, and the descriptor writes nothing.
All ``2*EXTRACTORS`` results are registered at the end of L1.

The descriptors are then extracted over two cycles. Descriptors 0 to
``EXTRACTORS-1`` are extracted in the state's L2, and the other half moves
into their place in the same register and is extracted in the next cycle.
Because every address and container was resolved in L1, a base or stack
count that L2 updates never reaches a field of the same state.

Each extractor right-aligns its field from the 64-byte window, masks it to
``width_m1+1`` bits, or takes ``offset`` as the value for a constant. The
value, its container and its write flag are registered in the crossbar's
extraction register at the end of the selection cycle, and written into the
context's vector one cycle later. Within one write cycle the highest
extractor wins a container, and the later cycle wins over the earlier, which
gives the order of writes that the interface specification requires. The
validity bits and error flags of the state are staged alongside and land in
the same write cycle. A vector is complete two cycles after the L2 of its
last state.

A descriptor with a full stack, a disabled ``dest`` or a first byte at 256 or
more writes nothing. A full stack and a first byte at 256 or more set
``hv_error``, and a full stack also gives the pulse ``ev_stack_overflow`` for
the B0 stepping. A constant descriptor reads no packet byte, so it is never
beyond the buffer.

Packet switch and lead pool
---------------------------

A context starts its next packet in the turn after the last state of the old
one, without a gap. The first two beats of the next two packets wait in the
lead pool of the ingress, which has two entries. A packet enters the pool as
soon as an entry is free, and each lead beat is loaded from the ingress in the
cycle that the beat is written to the header buffer, or read from the header
buffer later.

A packet is not bound to a context until a context starts it. A context that
is ready for a new packet claims the older entry whose first beat is in, at
the edge that sends the start state to the table, whether that is the end of
the L2 that ends its last parse or a turn in which it was idle. The first L1
of the new packet selects its key and length from the first lead beat alone
at base 0, while the crossbar still extracts the second half of the old
packet's last state from the old window. The window takes the two lead beats
at the end of that L1, and the pool entry is freed. A first state that is
issued again after that L1 finds both lead beats in the window, so the
context clears the key bytes past byte 31 for as long as the packet has no
state behind it.

Binding late lets each packet go to whichever context is free first. With a
lead in each context, a packet could wait behind a context that the egress
held up while the other context stood idle, and a stream that alternates
64-byte and 128-byte packets ran at 4.86 cycles a packet. With the pool it
runs at 4.50.

A gap of one turn at every packet would cost two cycles a packet in each
context, and the 64-byte line rate would be lost (see Throughput).

Each context has one vector register. The first L2 of a new packet, whose
fields clear the register, therefore waits until the old vector has left or
is sure to leave in time. That is the case when the egress will take it
within a cycle, which holds for a vector that is one of the next three in
packet order.

Header buffer and packet order
------------------------------

The header buffer has eight slots of eight beats. Beat ``b`` of slot ``s`` is
at address ``8*s+b`` in all four banks. The ingress gives each new packet the
lowest-numbered free slot and writes its first eight beats there, one a
cycle. A slot is freed once the packet's last beat has arrived and its vector
has moved to the egress, in either order. The ingress closes ``pkt_ready``
when seven slots are in use, one cycle ahead, because a first beat may
already be on the pins and needs the eighth.

The read port serves the context in L1 first, so the two contexts read in
turn, and the lead pool reads in a cycle that the context leaves free. Each
context asks for one beat a turn, the window's second beat before the staged
beat. A bank is never read at the address that is written in the same cycle,
since such a beat is taken from the ingress instead, and an assertion in
``prs_header_buffer`` checks this.

Packets that find the lead pool full wait in arrival order, in a queue of
slot numbers in the ingress. As a packet enters the pool it gets the next of
sixteen packet numbers (4 bits). These numbers are the order queue: they
record the arrival order, and the egress sends the vector whose number is
next. At most nine packets hold a number at once, three in the egress, two in
each context and two in the lead pool.

A context offers its finished vector to the egress as soon as the vector is
complete, whether or not the packet's last beat has arrived. The egress has
three finished-vector registers. The head register drives ``hv_valid``,
``hv_data``, ``hv_hdr_valid`` and ``hv_error``. It loads whenever it is empty
or ``hv_ready`` is high, taking the vector that is next in order. Apart
from this load enable, ``hv_ready`` only feeds a flip-flop, from which the
rest of the egress learns of a transfer. The two parking registers take the two
vectors after it when they are finished ahead of their turn, so that their
contexts can go on. Either parking register takes a vector from either
context. Vectors thus leave in packet order whatever order the contexts
finish in.

With only one register behind the head, a context's first L2 could not
commit while its old vector was third in order, behind a long packet still
parsing in the other context. A stream that repeats two 64-byte packets of
one state and a 128-byte packet of six states then took 17 cycles a group
against 13.40 at line rate. With two parking registers it takes 10 cycles a
group when the packets are offered back to back.

Strict alternation between the contexts was not chosen. On a stream that
alternates short and long packets it puts every long packet on one context,
and the block then runs at 82% of line rate.

Row format
----------

The row fields and their bit positions are given in the interface
specification. They do not move with ``EXTRACTORS``: the key and control
fields take bits 0 to 235, and the twelve descriptors of 23 bits take bits
236 to 511. A state uses descriptors 0 to ``2*EXTRACTORS-1``, and the rest are
reserved and ignored by the hardware.

===============  ==================  ==========================
``EXTRACTORS``   descriptors used    reserved row bits
===============  ==================  ==========================
4                0 to 7              420 to 511 (descriptors 8 to 11)
5                0 to 9              466 to 511 (descriptors 10 and 11)
6                0 to 11             none
===============  ==================  ==========================

Twelve descriptors are all that fit in a row, so the row bounds
``EXTRACTORS`` at 6, though four to eight extractors per cycle were
acceptable.

Header vector
-------------

Each context builds its vector in its own register of 928 bits: 16 containers
of 8 bits, 16 of 16 bits and 16 of 32 bits (896 bits, laid out as
``hv_data``) and 32 validity bits. The old packet's contents are cleared in
the write cycle of the new packet's first state, in every container that
this state does not write. Every container has its own write enable, so the
containers are clock-gated separately.

Stacked headers use the three stack counts of the context, which start at 0
for every packet. The workload uses stack 1 for the two VLAN tags, stack 2
for the two MPLS labels and stack 3 for the two IPv6 extension headers. A
descriptor that names a stack writes ``dest`` plus that stack's count, so
the second header of a stack lands in the container after the first.

Throughput
----------

At 200 Gb/s a packet of ``N`` bytes occupies ``N + 20`` bytes of the wire,
with the preamble, start delimiter and inter-packet gap. At 1.06 GHz the
block must finish one packet in the cycles below.

=================  =============  ===========  =========  ================
packets            wire bytes     time (ns)    cycles     states allowed
=================  =============  ===========  =========  ================
64 bytes           84             3.36         3.56       3
128 bytes          148            5.92         6.27       6
64 and 128 mixed   116 (mean)     4.64         4.91       3 and 6
=================  =============  ===========  =========  ================

The engine completes one state a cycle across both contexts, so a packet of
``H`` states costs ``H`` cycles, and 2 for packets of one state. Three states at 64 bytes take 3 cycles, six
states at 128 bytes take 6, and the mixed stream takes 4.5 a packet on
average, all within the figures above. Beats take 2 and 4 cycles at the
input, which is never the limit. One table command from software costs one
cycle of this budget.

The workload run (``+test=workload``, RTL at commit 92e416a) measured
3.000, 6.000 and 4.500 cycles a packet on these three streams.

These margins rest on a packet switch without a gap. Each context runs a
packet in ``2H`` cycles, and one lost turn a packet would make it ``2H+2``,
or 4 cycles a packet at 64 bytes against 3.56.

Latency
-------

The vector of a packet of ``H`` states, none of which advances the base by
more than 32 bytes, is transferred at most ``2H+7`` cycles after the transfer
of its first beat, when no other packet or table command is in the way and
``hv_ready`` is high. Count the cycles from the rising edge that takes the
first beat, edge 0. An idle context claims the packet in the next cycle, and
the start-state address goes to the table at the end of that cycle if it is
the context's turn to issue, or one cycle later (``w`` = 0 or 1).

=============  ==============================================================
edge           event
=============  ==============================================================
0              first beat into the input register
1              beat into the header buffer and into the lead pool, start-state
               address into the table if ``w`` = 0
``2k+w``       end of L1 of state ``k``
``2k+1+w``     end of L2 of state ``k``, next address into the table
``2H+1+w``     end of the last L2, first half of its fields registered
``2H+2+w``     second half registered, first half written
``2H+3+w``     second half written, vector complete
``2H+4+w``     vector into the egress head register, ``hv_valid`` high
``2H+5+w``     transfer
=============  ==============================================================

The worst case is ``2H+7`` cycles, with no cycle to spare. It comes when the
first two states each advance the base by exactly 32 bytes, since the third
state then loses one turn. It holds only
because the first beat reaches the lead pool straight from the ingress.
Reading it back from the header buffer would cost two more cycles. The count
does not depend on the packet's length, because a state waits only for the
two beats of its window. The latency run (``+test=latency``, same commit)
measured at most ``2H+5`` over its 81 packets (``latency_over_bound`` -2), and
the worst case above gives 0.

Clocks
------

================  ==========================  ===============  ======================
clock             source                      period           domain
================  ==========================  ===============  ======================
``clk``           port                        0.943 ns         everything but the
                                                               AXI4-Lite protocol
``ctl_clk``       ``clk`` through the ICG     1.886 ns         ``prs_axil_slave``
                  of ``u_ctl_clock``
``clk`` (shift)   port                        10 ns            every flip-flop
================  ==========================  ===============  ======================

The chip's clock controller drives ``ctl_clk_en`` high in every other core
cycle. ``u_ctl_clock`` gates ``clk`` with it in one ICG cell, whose test
enable is ``scan_en``, and so passes every second rising edge of ``clk``. The
SDC defines ``ctl_clk`` on the ICG's output as a clock generated from ``clk``
with the edges 1, 2 and 5. Both clocks hang on one tree, so paths between
them are ordinary single-cycle paths at the core period, and no exception is
needed.

``ctl_tick`` is high in the core cycle that ends on a control edge. It comes
from a flip-flop on ``ctl_clk_en`` (the inverse of its last value), which is
right because the enable alternates. ``prs_regs`` takes a request from the
AXI4-Lite slave only in a cycle with ``ctl_tick``, so it takes each request
once, and its response is held until the control edge samples it. An
assertion in ``prs_ctl_clock`` reports an enable that fails to alternate.

In the shift mode ``scan_en`` opens the ICG, only ``clk`` is defined, and
every flip-flop shifts at 100 MHz.

Resets
------

``core_rst_n`` and ``ctl_rst_n`` are asynchronous and active low. Each passes
a synchronizer of three flip-flops on its own domain's clock
(``u_core_reset`` and ``u_ctl_reset``). Every flip-flop behind them has a
synchronous reset or none, since no ASAP7 scan flip-flop has an asynchronous
reset. Each synchronizer gives ``rst``, the reset in effect, and
``rst_early``, one clock earlier. ``pkt_ready`` is closed from the core's
``rst_early``, so that no beat is taken in the cycle in which the core reset
takes effect. The AXI4-Lite readies close for a reset of either domain, at the
first control edge after ``rst_early``, which can be the edge on which the
core reset acts. The slave therefore marks every request that it holds whole
or in part, and has not sent to the registers, at a control edge where the
core reset acts. It never sends such a request, and answers it with SLVERR
once it is whole, since the registers that it would reach have been reset.
A core reset lasts at least four control periods, so the slave sees it at a
control edge.

A core reset alone clears the ingress, both contexts, the egress and the
registers, and drops every packet and vector in flight. The table macros have
no reset and keep their rows. A table command whose slot has not come is
dropped with the staging register, and no command takes the slot in a cycle
whose edge the reset acts on, since the same edge clears the command's
answer. Once the reset ends, the ingress drops
beats until the next ``pkt_sop``. An AXI4-Lite transfer to the registers that
is in flight when the core enters reset is answered with SLVERR.

A control reset alone clears the AXI4-Lite slave and abandons the transfer in
flight. A request that the core had already taken is carried out, so an
abandoned write may or may not have taken effect. Nothing else in the core
changes, and packets keep flowing.

The interface specification gives the edges at which each reset acts and what
each port does meanwhile.

Timing budgets
--------------

Every path is budgeted at the slow corner in LVT cells, with 30 ps of setup
uncertainty and 5% on-chip variation. The macros have a typical view only,
so their arcs carry 10%. The figures below were worked out from the kit's
Liberty tables (a multiplexer level of about 35 to 40 ps, a flip-flop's clock
to output of about 65 ps) and are estimates until placed timing replaces
them.

The table macros are clocked 50 ps ahead of the flip-flops (see Clock tree).
L1 gains those 50 ps at the read, and L2 gives them up at the address setup.

L1, from the table's clock to the L1/L2 register:

==========================================================  ======
step                                                        ps
==========================================================  ======
macro clock to read data, 218 ps with 10% derate            240
less the early clock                                        -50
wire from the table edge into the context, about 80 um      60
``key_offset`` added to the base's place in its beat        60
byte index buffered to the 24 select trees                  80
six levels of 64-to-1 byte select                           210
setup, uncertainty and variation                            85
total                                                       685
==========================================================  ======

L2, from the L1/L2 register to the table's address pins:

==========================================================  ======
step                                                        ps
==========================================================  ======
register clock to output, wire to the engine                90
four masked compares (AND, XOR) and their 24-bit
reductions                                                  140
priority, default, end checks, next-state and command
multiplexers, wire to the table pins                        170
macro setup with derate, uncertainty, variation             110
early clock of the table                                    50
total                                                       560
reserve for the B0 change on the next-state select          60
total with reserve                                          620
==========================================================  ======

L1 keeps about 260 ps and L2 about 320 ps of slack in this estimate, and L1
is now the tighter half. The loop
cannot take a third cycle, so if timing shows either short, the early clock of
the table is moved first, within 40 to 80 ps.

The first placement (run r02) measured these worst slacks, with ideal clocks
and so without the table's early clock:

=====================  ====================================  ==========
path group             worst endpoint                        slack (ps)
=====================  ====================================  ==========
L1                     ``u_engine.key_past_end_q``           -14
L1, key bytes          ``u_engine.key_bytes_q``              +59
L2, table enable       ``u_state_table`` ``ce_in``           +41
L2, next state         ``u_state_table`` ``addr_in``         +58
extraction select      ``u_crossbar.value_q``                +12
extraction write       ``containers_q``                      +96
=====================  ====================================  ==========

The estimate was optimistic. Once the table is clocked 50 ps early, L1 gains
those 50 ps, but the next-state paths fall to about 10 ps, 50 ps short of the
B0 reserve, and the table enable to about -10 ps. Synthesis therefore builds
the paths into the table's address, enable and write pins 120 ps shorter than
the period requires, which covers the early clock and the B0 reserve. With
the same RTL that took the placed L2 slack from +41 ps to +108 ps, and the
extraction select from +12 ps to +61 ps, for 442 more cells (run r03). The
RTL was then changed to the form described under Parse loop, which takes the
key shift and the length constant out of L2, as in the table above.

The extraction path is split the same way. Its select cycle (descriptor
register, address fan-out to 40 byte selects, 64-to-1 byte select, bit
shift, width mask) is about 760 ps. Its write cycle (fan-out of each value to
the containers, destination decode, six-way AND-OR, clock-gate enable) is
about 370 ps. Done in one cycle, the path would take about 1,000 ps, which
would need SLVT on a fifth to a third of all cells.

The ports are budgeted from the mean clock arrival at the registers, and
every packet and vector port has a flip-flop next to its pin.

=====================  ===============  ===============  ============================
port                   outside (ps)     inside (ps)      path inside
=====================  ===============  ===============  ============================
``pkt_*`` inputs       425              488              pin to input register
``pkt_ready``          425              488              flip-flop to pin
``hv_*`` outputs       375              538              head register to pin
``hv_ready``           375              538              pin to the load enable of
                                                         the 929-bit head register
``ctl_clk_en``         375              about 300        pin to the ICG enable, whose
                                                         clock is early, just below
                                                         the root
``s_axil_*``           1,040            816              on ``ctl_clk``, 1.886 ns
``core_rst_n``,        bounded          943              pin to the first
``ctl_rst_n``                                            synchronizer stage
``scan_*`` (shift)     4,000            about 6,000      at 10 ns
=====================  ===============  ===============  ============================

The inside figure is the period less the outside delay and the 30 ps of
uncertainty. ``hv_ready`` and ``ctl_clk_en`` are the only ports without a
flip-flop at the pin. ``hv_ready`` fans out to the load enables of the head
register through a buffer tree along the egress strip.

Floorplan
---------

The core is sized so that the standard cells of the scan netlist, with the
taps, fill 48% of the core area less the macros. That is the starting
utilization. The clock tree, timing repair and hold buffers come on top.

The table gives the plan's estimate beside the figures of the first
floorplan (run r02), which read the netlist of the first synthesis
(``EXTRACTORS`` = 6).

==========================================  =============  ================
item                                        estimate       r02
==========================================  =============  ================
flip-flops                                  8,700          9,293
cells                                       50,000         46,822
scan cells at 0.365 um2 a flip-flop (um2)   3,170          3,387
other cells (um2)                           3,300          4,325
taps and end caps (um2)                     150            58
cells and taps (um2)                        6,620          7,770
at 48%, the core less the macros (um2)      13,800         16,080
macros (um2)                                6,554          6,554
core (um2)                                  20,360         22,633
==========================================  =============  ================

The macros are four ``fakeram_256x128`` of 16.72 x 84.0 um and four
``fakeregfile_64x64`` of 8.36 x 28.0 um. The outline (the die) is twice as
wide as it is tall, and the core is inset by 1.08 um (four rows) on each side
for the pins. The core is therefore ``2*H + 2.16`` um wide for a height
``H``, and ``H`` is rounded to an even number of rows. The first floorplan
made the core 213.84 x 105.84 um (392 rows of 0.27 um) and the die
216.0 x 108.0 um, at 48.3%. The core must be taller than the 84 um SRAMs
and their halo. Row pieces narrower than 14 um get no taps, which blocks the
channels between the macros; the rows above the SRAMs are wide and get taps
at any height. The floorplan script repeats this sum on every netlist that
it reads, so the outline follows the design until the floorplan is frozen.

Macro places
~~~~~~~~~~~~

The four table SRAMs stand side by side against the east edge of the core,
flush with its south edge, each in N orientation with its pins facing west.
They are 4.32 um apart. A channel that narrow has no taps, so it is blocked
for cells and only carries the wires of the bank to its east up to M5 and M6.
The table then spans 79.8 um of the width, and with a halo of 1.08 um on its
west side 132.9 um are left for the logic.

The farther three banks reach the engine over the nearer ones on M6, since
the macros block M1 to M4. Over the westmost bank that is about 800 wires
(267 signal pins a bank) on 1,312 M6 tracks, and the M6 power straps take
about a seventh of the tracks as well. M6 over the table is therefore the
first place to look after global routing, and the M6 straps over the table
are the first to thin if it is crowded.

The four header-buffer register files stand in a row under the north edge,
centred over the boundary between the two contexts. The western two are in N
orientation with their pins facing west, towards context 0, and the eastern
two are mirrored (MY) with their pins facing east, towards context 1. A
channel of 4.32 um lies in front of the pins of each inner bank.

The floorplan script places only the macros, pins, grid and spare cells. The
logic is placed by the timing-driven placer without regions, and the
floorplan picture at the head of the README (drawn by ``make
picture-floorplan`` from the routed layout) shows where it went. The engine
and the registers sit against the pin edge of the table and above it. The
ingress lies under the packet pins, and the egress along the south edge
under the vector pins and up the west edge. The two contexts are not two
blocks side by side, as first planned, but interleave across the middle of
the core, each with its crossbar, between the register files and the egress.
The few cells of the AXI4-Lite slave sit near the registers that they reach.
The routed layout itself, wires included, is drawn below (``make
picture-routed``).

.. image:: images/routed.png
   :width: 800
   :alt: Routed layout of A0

Pins
~~~~

========================  ======  ======  ====================================
group                     pins    edge    layers
========================  ======  ======  ====================================
packet input              265     north   M5, M7
header vector             931     south   M5, M7
AXI4-Lite                 120     west    M4, M6
clock, resets, test       37      west    M4, M6
========================  ======  ======  ====================================

The vector pins (930 outputs and ``hv_ready``) are the tight group. They sit
along the 132.9 um of the south edge west of the table, over the egress
strip, about 0.14 um apart on average. Alternating between M5 (0.048 um
tracks) and M7 (0.064 um tracks), each layer carries about 466 pins, 0.29 um
apart, against 1,384 and 1,038 places at two tracks a pin. The packet pins spread
along the north edge, outside the stretch above the register files and their
halos (x 49.7 to 94.0 um on release 1.0's die, 40.8 to 85.1 um on the compact
one), which stays free of pins: a pin there has no row beneath it, so its
input buffer would stand beyond the files. The west pins are about 0.6 um
apart.

Routing layers
~~~~~~~~~~~~~~

Signals are routed on M2 to M7 and clocks on M4 to M7. M1 holds only the
cell pins and rails, and M8 and M9 carry only the power grid. Pins are on M4
to M7.

Spare cells
~~~~~~~~~~~

About 2% of the instances are spare cells, in clusters on a grid over the
core. A cluster at the centre of a square grid cell of pitch ``p`` is at most
``p/sqrt(2)`` from any point of the cell, so a pitch of at most 21 um keeps
every point within 15 um. On the core of the routed development run that is
a grid of 11 columns by 6 rows (19.73 x 17.91 um). Grid sites that fall on a
macro or a blocked channel move to the nearest row, where several can land on
one place and merge, which leaves 49 grid clusters. Two more clusters stand
beside the engine and beside the error register of ``prs_regs``, where the B0
changes need them, 51 in all. The rule is applied to every point where a
standard cell can be placed, and that run put every such point within 13.3 um
of a cluster. The spare stage aims 1 um inside the reach: it puts a cluster's
cells on one point, legalization spreads them round it, and the spare check
measures the reach from the mean place of the legalized cells.

Each cluster holds the same mix: two NAND2, two NOR2, four inverters, two
AOI22, two OAI22, two XOR2, two buffers and five scan flip-flops, 21 cells.
The run had 1,071 spare cells in all (1.96% of its 54,770 instances). Each
cluster has a tie cell that holds the inputs low. Every spare flip-flop is clocked from the
ungated core clock, never from ``ctl_clk`` or a gated clock, so that the tree
puts it on an ungated leaf, and it is on a scan chain. The floorplan check in
CI confirms each spare flip-flop's clock source and the 15 um reach.

Power grid
~~~~~~~~~~

==============  ===========  ==================================================
layer           direction    use
==============  ===========  ==================================================
M1, M2          horizontal   rails along the rows
M5              vertical     straps down to the rails, and across the SRAMs'
                             M4 supply pins
M6              horizontal   straps
M7              vertical     straps between M6 and M8
M8              horizontal   grid
M9              vertical     grid, and the landing of the chip's bumps
==============  ===========  ==================================================

The chip feeds each rail from a bump array of 40 um pitch, with the VSS bumps
offset from the VDD bumps by 20 um in both directions. Each bump lands on a
16 um pad on the M9 straps under it. The model centres the two arrays on the
core, with VDD 10 um below and left of the centre and VSS 10 um above and
right of it. On the first floorplan's core that puts 13 bumps of each rail
over the block. M9 straps of 1.6 um run every 8 um for each net, on a pitch
that puts a strap of the right net under every bump column, and M8 straps of
1.6 um every 10 um spread the current across. Each pad is given to sign-off
as five feed points, 4 um apart, on the strap under its centre.

The north strip under the packet pins lies beyond the last VDD bump row, so
its current reaches it along M9 from that row. With a single M9 strap for
each bump column the drop there was 3.26% (run r06). The dense M9 straps
took it to 2.86% on VDD and 2.54% on VSS (run r07). Both still peak at the
register files, where the current comes down to their M4 pins.

The static drop must stay within 3% of the supply on each rail, with every
256x128 SRAM taken at 3 mW and every 64x64 register file at 2 mW on top of
the power that its Liberty view gives on the workload. The first estimate
counted the 20 mW of the specification alone. On the workload of run r12 the
macros draw 56.1 mW (each register file about 7.9 mW, each SRAM about
6.1 mW) and the whole block 82.4 mW, about 118 mA a rail, or about 8 mA a
pad.

Clock tree
----------

The tree has one root, the ``clk`` pin on the west edge. It is built of LVT
buffers, sized for wires on M5, routed on M4 to M7 and spaced twice as wide
as signals. The ICG of
``u_ctl_clock`` hangs on the first buffer level below the root, and the
branch below it is balanced with the rest, so that ``ctl_clk`` reaches the
AXI4-Lite slave at the same time as ``clk`` reaches the flip-flops around
it. Because that gate is clocked early, ``ctl_clk_en`` has about 300 ps to
reach its enable. Clock gates from synthesis sit at the head of their
branches. The flip-flops of a domain must lie within 40 ps of each other at
either corner, and the tree stage gives the builder that limit (see Skew
limit).

The macros' clock pins are taken off the tree and hung on buffers of their
own, each at a planned arrival against the mean arrival at the flip-flops:

=============================  ===========  ====================================
pins                           arrival      reason
=============================  ===========  ====================================
table SRAMs, ``clk``           50 ps early  gives L1 time, and covers the 50 ps
                                            hold time of the SRAM inputs
register files, ``wclk``       50 ps early  covers the 50 ps hold time of the
                                            write inputs without delay cells
register files, ``rclk``       on time      the read address comes from the
                                            contexts in the same cycle
=============================  ===========  ====================================

Each macro pin must land within 15 ps of its planned arrival. The write side
of the register files has several hundred picoseconds of setup slack, so its
early clock costs nothing. The first clock tree put the mean flip-flop
arrival at 238 ps at the slow corner, and every macro pin within 9 ps of its
plan.

The registers on port paths must lie within 30 ps of the mean clock arrival,
and the clock slew at the typical corner within 60 ps.

Skew limit
~~~~~~~~~~

A path loses at most the whole skew of its domain, when it is launched from
the latest leaf and captured at the earliest, and a path in the other
direction gains it. The 40 ps limit is set from the two budgets that this
touches.

* Setup, at SS. The tightest flip-flop to flip-flop stage of the budgets is
  the extraction select cycle, about 760 ps of logic and wire with 85 ps of
  setup, uncertainty and variation (as in L1), which leaves 98 ps of the
  943 ps period. The tree takes 40 ps of it. The other 58 ps cover the
  routed wires, which are longer than the placement's estimate: in the
  layout of run r11 the worst path went from +22.3 ps after repair on the
  placement's estimate to -8.1 ps on the extracted routes, a loss of 30 ps,
  before the routed repair took it to +44.5 ps.
* Hold, at FF. The shortest flip-flop to flip-flop path is a scan link
  between neighbours, 28.8 ps from clock to ``QN`` in LVT at the smallest
  load (27.4 ps with the 5% early derate) against a hold time of -4.2 ps on
  ``SI``. With 8 ps of uncertainty a link holds 23.6 ps of skew without a
  delay cell. The tree's skew at FF is about 0.7 of its skew at SS in these
  layouts, so 40 ps at SS is about 28 ps at FF, and a link across the widest
  skew needs at most 5 ps of delay, one delay cell of hold repair.

The clock check (``make check-clock-final``, run by ``make signoff``) holds
every flip-flop of ``clk`` and of ``ctl_clk`` to this limit, at SS and at FF,
each corner read in a session of its own, and reports the branches below.

The layouts up to run r09 built the tree without a limit, and the check was
held to 60 ps. Their tree spread 41.2 ps at SS once routed. Most flip-flops
(8,641 of 10,518 on ``clk``) hang below one of the 1,341 clock gates from
synthesis, with a buffer or two under each gate, and the tree balanced these
branches against the ungated ones only coarsely. Timing repair moves no
leaf: the placed tree spread 35.1 ps after the tree stage and the same
35.1 ps after repair. With the limit, the placed tree spread 26.2 ps for
6 ps more latency. Setup at SS after the global route's repair went from
-43.1 ps to +45.4 ps, the detailed route took 223 s instead of 782 s, and
the routed layout has 255 fewer cells and ends at +44.5 ps by the router's
extraction instead of +9.9 ps (run r11).

The clock check gave these figures on the extracted layouts, as insertion
delay from the ``clk`` pin (ps) with the skew after it, and for the macro pins
as the distance from the mean flip-flop. The first columns are the flow of
run r09, rebuilt at commit f946985, and the others run r11.

===============================  ==================  ==================  ==================  ==================
branch                           SS, r09 flow        SS, r11             FF, r09 flow        FF, r11
===============================  ==================  ==================  ==================  ==================
``clk``, ungated (1,877 flops)   242.3-277.0, 34.7   249.8-274.0, 24.3   145.7-166.6, 20.8   149.4-164.5, 15.1
``clk``, gated (8,641 flops)     235.7-276.3, 40.6   243.4-279.3, 35.9   139.1-167.9, 28.7   142.7-167.0, 24.4
``clk``, all 10,518 flops        235.7-277.0, 41.2   243.4-279.3, 35.9   139.1-167.9, 28.7   142.7-167.0, 24.4
``ctl_clk`` (114 flops)          240.9-264.6, 23.7   251.5-265.2, 13.7   143.1-162.6, 19.4   148.2-159.4, 11.1
table SRAMs, ``clk`` (4)         -54.0 to -49.0      -56.1 to -52.0      -29.7 to -24.5      -28.9 to -27.0
register files, ``wclk`` (4)     -51.5 to -43.5      -55.8 to -42.7      -28.4 to -20.2      -30.7 to -22.5
register files, ``rclk`` (4)     -7.0 to 2.2         -6.1 to 5.5         -1.8 to 3.7         -1.8 to 6.3
===============================  ==================  ==================  ==================  ==================

The mean ``ctl_clk`` flip-flop lies within 6 ps of the mean ``clk`` flip-flop
in every column.

Scan
----

Every flip-flop is a mux-D scan flip-flop on one of 16 chains, spare
flip-flops included. The first placement has 9,548 of them, in chains of 596
and 597. The
flip-flops are swapped for scan flip-flops after the floorplan, and the
chains are stitched by location after the first global placement, from
``scan_in[i]`` to ``scan_out[i]``. No chain ends on the first stage of a
synchronizer. Clock gates from synthesis have ``scan_en`` on their test
enable, as has the ICG of the control clock, so every flip-flop is clocked in
shift. The chains shift at 100 MHz, about 6 us a load.

Threshold voltages
------------------

LVT and RVT cells are used freely. SLVT cells may make up at most 32% of all
cells. Synthesis maps with LVT and RVT, and SLVT is left to timing repair on
the loop and the extraction paths. The share is counted on the routed
netlist.

The B0 stepping
---------------

The A0 database is built without two changes. They go into B0, a stepping in
the metal layers only, and both revisions are delivered.

1. A key whose first byte lies at or past the packet's length (and below 256)
   forces the state's default branch. In A0 this only sets
   ``ERROR.KEY_PAST_END``.
2. A sticky bit records a header-stack overflow, and reads as bit 7 of
   ``ERROR`` (``STACK_OVERFLOW``), which is reserved and reads 0 in A0. It is
   cleared by writing 1, an overflow in the same cycle wins over the clear,
   and a core reset clears it.

A0 carries these hooks, so that each change needs only a few spare cells:

* ``key_past_end_q`` is computed in L1 and registered at the L1/L2 boundary.
  The nets ``key_hit[3:0]`` and ``take_default`` are kept, and L2 keeps 60 ps
  of setup slack on the next-state paths. Change 1 gates the four hits with
  the flag and forces the default, in about six gates.
* Each context gives the overflow pulse ``ev_stack_overflow``. The ERROR
  register's clear strobe is one named net per bit (``error_clear``), and bit
  7 already passes through the read-data flip-flops. Change 2 uses one spare
  flip-flop on the ungated core clock and a few gates.

Each change is a script on the routed A0 database. It connects spare cells of
the nearby clusters, reroutes only the nets that it touches, and moves no
placed instance and no part of the clock tree. Each change must use at most
30 gates. The RTL change is a patch in ``eco/``, which make applies to a copy
of the RTL, so that A0 still rebuilds from the unchanged sources. The B0
netlist is proved equivalent to the patched RTL and signed off to the same
limits as A0, with the A0 database as its frozen start.

The ECO is the stage ``flow/eco_b0.tcl``. It uses 8 spare cells for change 1
and 20 for change 2. Synthesis had merged the A0 overflow pulse into the
``hv_error`` term, so change 2 rebuilds each context's pulse from the
overflow bits of the fields being selected. The spare flip-flop of change 2
takes the name of its RTL register, ``u_regs.stack_overflow_q``, so that the
equivalence checks pair the two. The revision B0 document lists the spare
cells used and the XOR result.

A layer XOR of the A0 and B0 GDS may show differences on M1 and the layers
above it only. The wells, implants, active, gate and contact layers must be
identical. The XOR result and the list of spare cells used are delivered
with B0.

Compact outline
---------------

The switch carries 64 copies of the block, so its die is paid for 64 times.
The compact outline builds the same frozen RTL, with the same bench, clocks,
modes, port budgets, layers, threshold voltages, drop limit and spare rules,
on a die of at most 85% of release 1.0's 25,232 um2, that is 21,447 um2. The
die stays twice as wide as tall, with the packet input on the north edge,
the header vector on the south edge and control on the west edge. Only the
starting utilization rises. ``make layout OUTLINE=compact`` builds it in
``build/compact`` from ``flow/outline_compact.tcl``, which sets what differs
from release 1.0, and its sign-off configurations are
``signoff/maturin_prs_compact.toml`` (A0) and
``signoff/maturin_prs_compact_b0.toml`` (B0).

Outline
~~~~~~~

The core is inset by 1.08 um on each side, so a core of ``n`` rows of
0.27 um is ``0.27 n`` tall and ``0.54 n + 2.16`` wide, a whole number of
0.054 um sites. The largest such die within 21,447 um2 has 375 rows:

=====================================  =====================  =====================
item                                   release 1.0            compact
=====================================  =====================  =====================
rows and sites                         408 x 4,120            375 x 3,790
core (um)                              222.48 x 110.16        204.66 x 101.25
die (um)                               224.64 x 112.32        206.82 x 103.41
die area (um2)                         25,232                 21,387 (84.8%)
core less the macros (um2)             17,954                 14,168
scan cells and taps (um2)              8,562                  8,552
utilization at the floorplan           47.7%                  60.4%
=====================================  =====================  =====================

The height follows from the area goal, since a die of 376 rows would be
21,499 um2. The table SRAMs are 84.0 um tall and stand on the south edge of
the core, raised 0.024 um to put their pins on the M4 tracks, with a halo of
1.08 um above them, so the strip of rows above them is
101.25 - 84.024 - 1.08 = 16.15 um tall. Its rows are 120 um wide and get
taps, since only row pieces narrower than 14 um go without. The strip holds
the engine, the registers and the table's spare clusters, about 1,900 um2 of
rows.

Macro places
~~~~~~~~~~~~

The macros keep the places that the data flow gave release 1.0. The table
row stands against the east edge, flush with the south edge, and takes
79.84 um of the width, so 123.74 um of the south edge remain for the logic
and the vector pins. The register files stand in a row under the north edge,
from x 41.90 to 83.98 um, centred over the boundary between the contexts at
62.95 um, halfway between the west core edge and the table's halo. The
engine and the registers stand against the table's pin edge and in the strip
above it, and the contexts and their crossbars fill the rest, as in release
1.0.

Pins
~~~~

The pin groups and edges are those of release 1.0, in the same order along
each edge. The 931 vector pins now share the 123.74 um of the south edge west
of the table. Alternating between M5 and M7, each layer carries about 466
pins, against 1,289 places on M5 and 967 on M7 at two tracks a pin. The 265
packet pins spread along the 204.66 um of the north edge and the 157 west
pins along its 101.25 um.

Power grid and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bump arrays are laid as in release 1.0, 40 um apart for each rail and
centred on the core, which puts 15 bumps of each rail over the compact core
(VDD columns at x 13.4 to 173.4 um and rows at y 1.7, 41.7 and 81.7 um, VSS
20 um up and right of them). Each pad gives sign-off five feed points on the
M9 strap under it, 65 in all on each rail, since the pads on the south and
north rows stand partly off the core.

The drop was estimated before the first layout with the flow's own solver
(``make drop-estimate``, the script ``flow/drop_estimate.tcl``). It gives
each cell the power that release 1.0's sign-off run measured for it on the
workload, gives new cells the mean power per area, and adds the
specification's macro power, and it feeds each rail at the feed points
only. On release 1.0's routed layout it reads 2.92% on VDD and 2.73% on VSS,
against sign-off's 2.86% and 2.54%, so it is about 0.1 to 0.2 points
pessimistic. On the compact layout with release 1.0's grid it reads 3.22%
and 3.06% (run r14).

The worst drop lies at the header-buffer register files, not where the
logic is densest. Each register file draws about 7.9 mW on the workload
(5.9 mW by its Liberty view and the 2 mW that the specification adds) in
234 um2, about 11 mA, and takes it through its M4 supply pins. On release
1.0's grid only one M7 strap of each net crosses a bank, 8.36 um wide under
M7 straps every 10.8 um, and M8 straps every 10 um meet it at three vias or
fewer, so most of the current reaches the bank through one M7 strap and a
few M7 to M8 vias. The smaller die raises the logic's own current density by
about 27%, since the macros keep their area (17,954 against 14,168 um2 of
core less the macros), but the open logic reads 0.4 to 1.0% in 20 um tiles
on either outline, which leaves the banks the worst place by far.

The compact grid therefore adds M7 straps of 0.544 um every 4.32 um over the
register files, in their macro grid, and lays the M8 straps of 1.6 um every
5.4 um instead of every 10 um. M8 carries no signals, and 5.4 um leaves
1.1 um between the straps of the two nets, where M8 wants 1.0 um beside
wires wider than 1 um (a trial at 5.0 um left 0.9 um gaps, which the router
found). M7 straps every 2.16 um gained 0.1 point more, but took about 79 of
the 130 M7 tracks over a bank, and a trial's router gave up over the first
bank. With 4.32 um they take about 45. On the same layout the estimate fell
from 3.22% to 2.10% on VDD and from 3.06% to 1.74% on VSS (run r14), and
sign-off measured 1.79% and 1.61% on the routed compact layout (run r16),
and 1.90% and 1.61% on the release layout of run r19.
M5 and M6 straps, M9 straps and the bumps are as in release 1.0.

Spare cells
~~~~~~~~~~~

The spare clusters are laid as in release 1.0, on a grid of at most 21 um
pitch. At 21 um this core takes 10 columns by 5 rows at 20.47 x 20.25 um,
whose cell corners lie 14.4 um from the nearest cluster, and the merged sites
left row points up to 18.4 um from a cluster under the north edge; on the
routed layout of run r23 one row point beside the register files lay
15.16 um from the cells of its cluster. The compact outline therefore uses a
pitch of 20 um: 11 columns by 6 rows at 18.61 x 16.88 um, whose cell corners
lie 12.7 um away. Of its 66 grid sites, those on the table and the register
files' channels move off the macros and merge, which leaves 49 clusters, with
two more beside the engine and the error register for B0, 51 in all. The
spare stage adds a cluster at the farthest row point while any row point
lies more than 14 um (the reach less the 1 um margin) from a cluster; on the
layout of run r24 it added none, and every row point lay within 12.56 um at
the spare stage. Each cluster holds the mix of release 1.0, sized to 2% of
the instances at that stage (1,122 cells, 1.99% of 56,247).

The clusters are held in place once the placed design is legalized. Without
that, the legalization after the clock tree and after repair moved spare
cells up to 22 um from their cluster on this denser core, and the routed
layout had row points 28 um from the nearest cluster. The spare check of the
routed layout (``make check-spares``) measures the reach from the mean place
of each cluster's cells.

Clock tree
~~~~~~~~~~

The tree is built as in release 1.0, with the skew limit of 40 ps that the
plan derives in the clock tree section, and the macro clock pins hang at the
same planned arrivals. The derivation does not depend on the outline: the
extraction select cycle and the scan link are the same logic, and the wires
of the compact core are no longer than release 1.0's.

B0 on the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~

B0 is built on the compact A0 database by the same ECO stage (``make
layout-b0 OUTLINE=compact``) and signed off with
``signoff/maturin_prs_compact_b0.toml``, which freezes the compact A0 DEF.
The compact layout is denser than release 1.0's, and its repairs leave less
slack on the paths that the two changes lengthen, so A0 reserves it:

================================  ======================================  ==========
paths                             lengthened by                           reserve
================================  ======================================  ==========
into the table's pins             change 1, in L2                         60 ps
into every register and clock     change 1, whose gated hits also reach   60 ps
gate behind the four hit nets     16 clock gates and the contexts
into ``read_data_q[7]``           change 2, two gates before the read     60 ps
                                  mux of ERROR bit 7
================================  ======================================  ==========

Release 1.0 reserves the first only, and its layout left the others
enough (128.5 ps on the read path of bit 7). On the compact layout the read
path kept 21.4 ps without a reserve, because the register block stands in
the strip above the table, about 180 um from the AXI4-Lite slave, and B0
then missed by 18.0 ps there. Each reserve is a setup uncertainty on the
clock pins of those registers while the flow repairs, so the repair keeps the
paths 60 ps longer than the margin. The branch of change 2 that starts at
the ERROR read select exists in B0 only, and is judged by the ECO's report
of the read bit paths and by B0's sign-off.

Timing repair
~~~~~~~~~~~~~

The compact layout's repair may spend up to 10% of cell area for 1% of the
period, at a higher effort than release 1.0's. With the router's defaults the
repair on the extracted routes stopped with a quarter of the core free and
the extraction selects of context 0 at -41.6 ps, since by its measure of
area against speed further steps cost more than they gained (run r15).

Input buffers
~~~~~~~~~~~~~

Every input's buffer is held at its pin in the compact layout. The AXI4-Lite
slave stands at the west edge, but the write data registers stand beside
the register block in the north-east strip, and repair had moved the buffers
of ``s_axil_wdata`` and ``s_axil_wstrb`` up to 70 um towards them. Those
ports then drove about 20 fF of wire at up to 136 ps of slew, and the slow
timing model, which holds only the port's pin capacitance, asked up to
9.1 ps less hold than the block (runs r16 and r17). With the buffers at the
pins the ports drive under 3 fF, the long wire is driven by a buffer, and the
model lay within 1 ps of the block (run r19). Holding the port buffers alone
left repair free to hang buffers of its own on the pins' nets, so every
outline now puts each input pin's buffer beside its pin and holds the pin's
net (run r23). Legalized together with the logic, the buffers of close pins
were still pushed up to 40 um into the core, and a pin above the register
files had its buffer beyond them: on the layouts of run r23 the model asked
18.2 ps less hold than the block at ``pkt_data[150]`` on the compact outline
and 1.38 ps at ``s_axil_wdata[30]`` on release 1.0's. Each held buffer is now
put on the free row sites nearest its pin before the logic is legalized, and
the north edge above the register files carries no pins (see Pins). On the
layouts of run r24 every input pin's buffer stands within 5 um of its pin.
The derivative keeps its layout of run r23, laid out before these two
steps.

Low-power derivative
--------------------

The switch carries 64 copies of the block, so its power is paid 64 times:
5.26 W for release 1.1's compact outline. The low-power derivative keeps the
compact outline, the function, the bench and every target, and draws at least
10% less on the same workload run. ``make layout OUTLINE=lp`` builds it in
``build/lp`` from ``flow/outline_lp.tcl``, which sources the compact
outline's settings and adds what differs. Its RTL is the frozen RTL with the
define ``PRS_RF_CLOCK_GATES``, which its design description
``design_lp.json`` names, so that every check of its configurations
``signoff/maturin_prs_lp.toml`` (A0) and ``signoff/maturin_prs_lp_b0.toml``
(B0) elaborates the gated RTL, and the released configurations the frozen
RTL. A bench may not override parameters, so a parameter default could not
serve. Its limits fix the power run to ``test=workload`` and bound
``power_mw`` (at most 73.9), ``workload_energy_nj`` (at most 1,133.2) and
``workload_ns`` (15,301 to 15,362), so the saving must be energy and not a
shorter window or a slower design.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's power check of release 1.1's compact A0 (run r19, TT, the whole
workload run of 15,332 ns) gives 82.1 mW and 1,259 nJ. Its per-instance
report, split by ``make power-breakdown`` (``scripts/power/breakdown.py``,
which traces the clock tree from ``clk`` through the netlist), reads:

==========================  =======  ======  =============================================
part                        cells    mW      note
==========================  =======  ======  =============================================
register files              4        23.57   22.82 of it at ``rclk`` and ``wclk``
table SRAMs                 4        12.54   11.41 of it at ``clk``
clock-tree buffers          1,322    7.94    1,310 from the tree builder, 12 macro clock
                                             buffers
clock gates                 1,342    1.85
flip-flops                  10,357   7.65    mostly clock-pin power
other logic                 49,327   8.31
spare cells                 1,148    0.28    205 spare flip-flops
macro power of the limits   8        20.00   3 mW a table SRAM, 2 mW a register file
total                                82.13   leakage 1.10 mW in all
==========================  =======  ======  =============================================

The register files' Liberty charges 1.345 pJ for each edge at each clock pin,
whatever the enables, so each bank draws 5.7 mW at its two clock pins at
0.943 ns.

Clock enables on the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make enable-duty`` (``scripts/power/enable_duty.py``) runs the bench's
workload on a gate netlist with a monitor that counts, at each rising edge of
``clk`` after reset, every clock gate's enable, the macros' enables, and
whether any flip-flop behind a gate changes. On release 1.1's compact A0
(16,241 cycles):

=================================  =========  ====================================================
clock pin or gate                  duty       cycles clocked that change nothing
=================================  =========  ====================================================
register file ``rclk`` (4)         100%       66.0% (``ren_in`` high 33.97%), 1.88 mW a bank
register file ``wclk`` (4)         100%       40.8% (``wen_in`` high 59.23%), 1.16 mW a bank
table SRAM ``clk`` (4)             100%       none (``ce_in`` high 100%)
1,342 clock gates, 8,755 flops     33.7%      60.7% of the clocked cycles
=================================  =========  ====================================================

The banks clocked most often while they hold their value are the register
files, then ``u_egress.head_data_q`` (128 gates, 894 flops, enabled in every
cycle, 13.1% of them useful, about 2.1 mW at the flops' clock pins and in the
gated tree), ``u_ingress.entry_beat_q`` (about 0.8 mW behind gates and
0.43 mW ungated) and the 580 ungated flops of ``u_regs`` (0.71 mW), which
change in 0.03% of cycles. The table SRAMs are enabled in every cycle,
because the engine reads a row in every turn, idle turns included, and idle
turns read the start state, so gating their clocks saves nothing at full load
or idle. The spare flops look like banks clocked without need, but B0's
sticky bit needs one on an ungated leaf, so they stay there.

Measures
~~~~~~~~

The goal needs 8.2 mW.

======================================  ==========  ==================================  ========
measure                                 estimate    timing cost                         taken
======================================  ==========  ==================================  ========
a gate on each ``rclk``, by the read    7.5 mW      the gate's delay off the read       yes
request                                             enable's cycle
a gate on each ``wclk``, by the write   4.7 mW      the gate's delay off the write      yes
request                                             enable's cycle, which has several
                                                    hundred ps
``head_data_q`` loaded only with a      2.1 mW      the head's source select on 128     no
new vector                                          gate enables
gates on ``u_regs``' ungated            0.7 mW      new gates on the register block     no
registers
table SRAM clock gates                  0           none                                no
======================================  ==========  ==================================  ========

Both register file gates are needed, since read gating alone falls short of
8.2 mW. Each uses the project's clock-gate wrapper, with ``scan_en`` on its
test enable, so that both gates are open in scan shift. Each is enabled by
the request that drives ``ren_in`` or ``wen_in`` itself, so no assertion is
needed on its enable. The other measures were left out, because the gates
alone meet the goal with a margin of 3.5 mW (run r21) and each would
change the logic of a unit beyond the header buffer.

Sign-off's power check of the delivered derivative A0 (run r21, seventh
layout, split by ``make power-breakdown OUTLINE=lp``) measures the saving:

==========================  ===============  ===============  ==========
part, mW at TT              release 1.1      derivative       change
==========================  ===============  ===============  ==========
register files              23.57            11.37            -12.20
table SRAMs                 12.54            12.53            -0.01
clock-tree buffers          7.94 (1,322)     8.99 (1,569)     +1.05
clock gates                 1.85 (1,342)     1.77 (1,350)     -0.08
flip-flops                  7.65             7.70             +0.05
other logic                 8.31             7.69             -0.62
spare cells                 0.28             0.40             +0.12
macro power of the limits   20.00            20.00
total                       82.13            70.45            -11.68
==========================  ===============  ===============  ==========

The two register file gates saved 12.20 mW against the 12.2 mW estimated
(7.5 and 4.7). The tree that the builder built for 20 ps of skew has 247
more buffers and draws 1.05 mW more, and the spares sized for the routed
count draw 0.12 mW more. In all the block draws 14.2% less: 70.45 mW and
1,080.1 nJ on the workload of 15,331.8 ns, against the goals of 73.9 mW and
1,133.2 nJ.

Gate timing
~~~~~~~~~~~

The read request comes from the logic that sets the block's worst path
(ingress beat count to the read address, +49.9 ps at SS in run r19), and it
cannot be taken a cycle earlier, since it follows the base that L2 computes.
A gate clocked early takes its own delay from the enable's cycle. A pin
clocked a gate delay late gives that delay to the read address and enable,
and takes it from the read data and from the hold of ``ren_in`` and
``raddr_in``. Both choices were timed on the derivative's placement (run
r20). With the read pins late, hold repair put buffers on the shared read
address, whose last buffer drives all four banks, and the address ended
85 ps worse than with the early gate. Every gate is therefore clocked early,
and the pins keep their plan: ``wclk`` 50 ps before the mean flop, ``rclk``
on it.

The wrapper's gate is an ICGx1, which took about 200 ps at SS from its clock
to the 25 fF pin. The tree stage swaps each register file gate to an ICGx5
(about 56 ps). An ICGx8DC was faster still but asked 31 ps more setup of its
enable.

Clock tree
~~~~~~~~~~

The released outlines' tree stage takes each macro clock pin off its net and
hangs it on a buffer of its own on the ungated tree. For the derivative the
stage takes each register file gate's clock pin off the net instead, hangs it
on a buffer at the arrival that puts the pin behind the gate on its plan, and
keeps the net from the gate to the pin. The gate and its net are kept out of
repair. ``make check-regfile-gates`` checks in a routed netlist that each
register file clock pin is driven by its own gate, whose clock comes from
``clk`` through buffers, whose enable comes from the net that drives the
port's request and whose test enable comes from ``scan_en``.

Release 1.1's compact tree met the 40 ps limit with nothing to spare: 40.0 ps
at SS between ``u_context[0].containers_q[111]`` (226.0 ps) and
``u_egress.head_data_q[892]`` (266.0 ps), both behind clock gates from
synthesis. The tree builder balances gated branches against each other only
coarsely. Given the limit of 40 ps as its aim, it built the derivative's tree
with 53.6 ps at SS. The derivative aims it at 20 ps, and the tree then came
to 33.1 ps at the trial.

Each register file pin must come about 85 ps after its gate's clock pin, so
the buffers in front of the gates hang high in the tree, some on nets two
levels below the root. Standing at their macros, as the released outlines'
macro buffers do, they added their long wires to those nets, and one layout's
tree came to 59.5 ps. The derivative stands each gate's buffer beside the
driver of the net that it hangs on, so that the buffer drives the long wire
itself. The table SRAMs' buffers stay at their macros: the placement
estimate takes a buffer's net to an SRAM clock pin for a signal net, and
with the buffer at its driver it put the SRAM pins up to 52 ps later than
the router's extraction did. The delivered layout's tree is 29.7 ps at SS
and 18.5 ps at FF, set by ``u_egress.head_data_q[865]`` (253.7 ps) and
``u_context[0].error_q`` (283.4 ps) at SS (run r21, seventh layout). The
register file gates are not flops, so they do not count in the skew.

Spares and B0
~~~~~~~~~~~~~

The spare stage sized the compact outline's clusters at 2% of the instances
counted at global placement, and the routed layout then held 1.74%, since
the instances grew from 55,211 to 63,496. The derivative sizes them for the
routed count (``spare_growth`` 1.15), and its routed layout holds 2.02%
(1,290 of 63,725 standard cells, every row point within 14.66 um of a
cluster, run r21).

B0 is built on the derivative's A0 database by the same ECO stage and keeps
the compact outline's reserves for both changes. Synthesis of the gated RTL
built three of the ECO's hooks differently and repair changed a fourth, and
the ECO now finds each:

* a context's select comes from a spare inverter of its stage flop's D, where
  synthesis folded the core reset and the select into one gate;
* the ERROR read select gates bit 3 in a NOR2 rather than in an OR-AND gate;
* repair cloned the OR4 gate of the ERROR read select on the delivered
  layout and gated four bits by the copy, so where no one net gates all
  five bits, the ECO compares the candidates by their logic;
* ``u_engine.key_hit[0]`` drives 18 loads over 95 um, where the released
  layouts have at most four within 9 um, and the spare INVx1 that drives it
  in B0 reached 397 ps of slew once routed, over the limit of 320 ps. The ECO
  therefore estimates each spare inverter's slew before routing, and puts a
  spare buffer in front of the farther group of loads where the estimate
  passes 60% of the limit. The estimate moves the routes that the router
  lays, so it runs only where the outline asks, and the released B0 layouts
  rebuild as released.

Repair had also remapped the inverter and mux in front of
``u_regs.read_data_q[7]``, which change 2 rewires, so the derivative keeps
those two cells as synthesis built them.

Power with the packet input idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make idle-power`` measures the block with the packet input idle, in the
same way on both outlines: a small bench (``scripts/power/idle_tb.sv``)
resets the block, sets ``CONTROL.ENABLE`` over AXI4-Lite, and then holds
``pkt_valid`` low and ``hv_ready`` high. The activity of the last 2,000 of
16,258 cycles is read with the flow's extracted parasitics and the typical
Liberty, and the macro power of the limits is added. The figure has no
target. Run on the workload instead, the same method gives 81.7 mW on
release 1.1's compact A0, against sign-off's 82.1 mW.

==============================  ==================  ==================
part, mW at TT                  release 1.1         derivative
==============================  ==================  ==================
register files                  22.82               0.00
table SRAMs                     11.41               11.41
clock tree and clock gates      9.32                10.23
flip-flops                      5.69                5.87
other logic and leakage         1.21                1.21
macro power of the limits       20.00               20.00
total, enabled                  70.44               48.72
total, ``CONTROL.ENABLE`` 0     69.67               47.95
==============================  ==================  ==================

With no beats the register file gates never open, so the derivative's idle
block saves the whole 22.8 mW of the register file clocks. The table SRAMs
draw the same idle as on the workload, since the engine reads the start
state in every idle turn. The table is unwritten in this run, so its read
data are unknown in the simulation. The power step counts a net that stays
unknown as quiet, and a net that moves between a known value and unknown at
half the power of a full toggle. Release 1.1's figures come from its
layout of run r19, the derivative's from its delivered layout (run r21,
seventh layout).

Verification
------------

A reference model in SystemVerilog (``model/prs_model.sv``) computes the
vector of each packet from the parse rules of the interface specification.
The testbench is written from the specifications independently of the RTL.
It drives the ports, checks every vector against the model and
every port against the valid and ready rules, and runs with at most 12
plusargs sets in under 40 s in total.

The workload run offers the testbench stack (Ethernet, two VLAN tags, two
MPLS labels, IPv4 or IPv6 with two extension headers, then TCP, UDP or ICMP)
back to back and prints these figures:

=============================  ==========  ========================================
figure                         limit       measured on
=============================  ==========  ========================================
``cycles_per_packet_64b``      3.56        64-byte packets of three states
``cycles_per_packet_128b``     6.27        128-byte packets of six states
``cycles_per_packet_mixed``    4.91        the two alternating
``latency_over_bound``         0           widely spaced packets, cycles from first
                                           beat to vector transfer less ``2H+7``
=============================  ==========  ========================================

The runs, each named by its plusargs, are:

==========================  ==================================================
run                         what it drives and checks
==========================  ==================================================
``+test=workload``          the stack back to back and at line rate, with the
                            three throughput figures
``+test=latency``           single packets far apart, with
                            ``latency_over_bound``, and ``CONTROL.ENABLE`` low
``+test=registers``         reset values, fields and byte strobes, unmapped
                            addresses, a read and a write in one control
                            cycle, table rows, ERROR and the counters
``+test=core_reset``        core resets in mid-traffic, the pairing of packets
                            and vectors after each, an access in the first
                            cycle after it, a write split by a reset, a read
                            and a write taken on the edge on which the reset
                            acts, and a table write swept across a reset, each
                            answer checked against its effect
``+test=control_reset``     control resets with an access in flight, traffic
                            going on
``+test=backpressure``      random and long stalls on ``hv_ready``, and
                            ``CONTROL.ENABLE`` falling in traffic
``+test=stream_errors``     the stream faults, mixed and back to back
``+test=limits``            stack overflow, the state limit, long headers and
                            the end of the buffer, a start state inside the
                            stack, and a state limit lowered while a looping
                            packet is parsed
``+test=table_update``      rows rewritten during traffic
``+test=random +seed=N``    random tables and packets against the model,
                            with seeds 1, 2 and 3
==========================  ==================================================

Every run checks each vector against the model and each port against its
valid and ready rules. Sign-off repeats the runs on the netlists, and
measures line and branch coverage (90%) and the share of mutants caught.

The project's own checks add a shift simulation through every chain of a
netlist (``make scan-check``), and a four-state simulation of the RTL or a
netlist through the shortest reset of both domains, in which no ready, valid
or response code may be unknown afterwards (``make xcheck`` and
``make xcheck-netlist``).

Unknown macro read data
~~~~~~~~~~~~~~~~~~~~~~~

``make xmacro`` runs the twelve bench runs in the four-state simulator with
the macro models of ``tb/macro_x`` in place of those in ``macros/``. Their
read data is unknown in every case that the macro table in Units marks as not
used or unknown. That is after a cycle without a read enable, after a table
write, on a buffer read of the word being written, and from power-up, when
the contents are unknown too. An enable, write or address that is itself
unknown also makes the read data unknown, and spoils the words that a write
could reach. ``make xmacro-b0`` does the same for B0's patched RTL, and
``make xmacro-netlist`` for a netlist (``CHECK_NETLIST``).

A checker bound into ``maturin_prs`` (``tb/macro_x/output_x_check.sv``)
watches the ports alone, so it serves the RTL and a netlist alike. It samples
the outputs before every rising edge of ``clk`` once each reset input has been
low for five edges of its clock, one more than the reset needs to act. It
fails the run when ``pkt_ready``, ``hv_valid``, any AXI4-Lite ready, valid or
response code or ``s_axil_rdata`` is unknown, or when ``hv_data``,
``hv_hdr_valid`` or ``hv_error`` is unknown while ``hv_valid`` is high.
``scan_out`` is left out, since in a netlist it shows the last flip-flop of a
chain. The bench still compares every vector and register read with the model.
The vector registers have no reset, so the vector is partly unknown in some
cycles while ``hv_valid`` is low, mostly before the first vectors. The script
therefore runs each bench run with the models of ``macros/`` as well, and
fails when the two runs differ in the number of such cycles.

On the frozen RTL all twelve runs pass for A0 and for B0. For A0 they cover
124,040 cycles after reset, 7,885 vectors, 1,238 register reads and 3,937
write responses, and the idle vector is partly unknown in 1,885 to 8,697
cycles a run with either set of models. The table is read or written in every
cycle after reset, so its read data is unknown only after its 17 to 35 writes
a run. The header buffer has no read in 4,989 to 13,934 cycles a run, and no
read meets a write to its word. The whole check takes about 25 s. The placed
netlist of the frozen RTL (58,303 instances, ``build/layout/placed.v``) passes
all twelve runs with the same cycle, vector and register counts in about 140
s. The full sign-off script runs the check on the RTL and the routed netlist
of each revision, which has not been done yet.

The check was seen to fail on two scratch copies of the RTL. In the first,
the table wrapper left ``ce_in`` low for a read of the row read in the cycle
before, relying on the macro to hold it. All twelve runs passed with the
models of ``macros/`` and all twelve failed with the unknown read data, with
the parse stalled and ``s_axil_rdata`` unknown on the reads of ``ERROR`` that
followed. In the second, the top level drove ``hv_data`` from the table's read
data while ``hv_valid`` was low. Three runs (``table_update`` and random seeds
1 and 2) failed on the count of unknown idle cycles.

Note that the simulator takes an ``if`` whose condition is unknown as false,
so in the RTL, unknown read data that reaches only the condition of such a
branch is not seen. The netlist run is not limited in this way, because
the cell models are built from gate primitives.

Estimates and measured figures
------------------------------

The plan's estimates stand until a run measures the figure. The layout runs
are recorded in ``runs/`` under the names given here, and the bench runs
(``workload``, ``latency``) were made on the RTL at commit 92e416a.

===========================  =================  =================  ======
figure                       estimate           measured           run
===========================  =================  =================  ======
cells                        50,000             46,822             r01
flip-flops                   8,700              9,293              r01
SLVT share                   under 32%          3.6% / 10.0%       r01 / r02
cell area with taps          6,620 um2          7,770 um2          r02
core                         203.0 x 100.4 um   213.8 x 105.8 um   r02
L1 / L2 slack                260 / 320 ps       -14 / +41 ps       r02
64-byte stream               3 cycles           3.000              workload
128-byte stream              6 cycles           6.000              workload
mixed stream                 4.5 cycles         4.500              workload
latency over ``2H+7``        -1                 -2, worst case 0   latency
power at typical             50 mW                                 not run
===========================  =================  =================  ======

The first synthesis (run r01) counted 46,822 cells at ``EXTRACTORS`` = 6,
6% under the planned 50,000. A smaller ``EXTRACTORS`` would move the count
further away, so the parameter stays at 6 and the planned size stands.

RTL freeze
----------

The RTL is frozen at commit e5ff72c, which adds the second parking register
of the egress (review finding R15) to the datapath of the first routed runs.
At that commit the bench passes all twelve runs, synthesis gives 50,445
standard cells (10,357 flip-flops, 7,747 um2) and meets its estimate of the
0.943 ns clock, and the outline is fixed at 408 rows of 4,120 sites (a core
of 222.48 x 110.16 um), which the standard cells fill to 47.7% at the
floorplan. From the freeze on, an RTL change needs a reason from a report, a
review or a failing test, and CI measures coverage with every landing.
