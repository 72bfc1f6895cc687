Maturin-PRS interface
=====================

Maturin-PRS takes the packets of one 200GbE ingress port as a stream of 32-byte
beats, runs each packet's headers through a programmable table of parse states,
and sends one header vector per packet to the first match-action stage. This
page gives everything that you can see at the ports and registers. The
specification (Maturin-PRS plan) explains how the block does it.

Ports
-----

All ports except the resets are synchronous to ``clk``. The AXI4-Lite ports are
sampled on the control clock, which is ``clk`` gated by ``ctl_clk_en`` inside
the block, so they change only after a rising edge of ``clk`` on which the
control clock ticks.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 0.943 ns in functional mode, 10 ns in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - core reset, asynchronous, active low
   * - ``ctl_rst_n``
     - in
     - 1
     - control reset, asynchronous, active low
   * - ``ctl_clk_en``
     - in
     - 1
     - control clock enable from the chip's clock controller, high in every
       other core cycle
   * - ``pkt_valid``
     - in
     - 1
     - a beat is offered
   * - ``pkt_ready``
     - out
     - 1
     - the block takes the beat
   * - ``pkt_data``
     - in
     - 256
     - beat data, byte 0 of the beat (first on the wire) in bits 7:0
   * - ``pkt_sop``
     - in
     - 1
     - first beat of a packet
   * - ``pkt_eop``
     - in
     - 1
     - last beat of a packet
   * - ``pkt_empty``
     - in
     - 5
     - bytes not used at the end of the last beat, read only with ``pkt_eop``
   * - ``hv_valid``
     - out
     - 1
     - a header vector is offered
   * - ``hv_ready``
     - in
     - 1
     - the next stage takes the vector
   * - ``hv_data``
     - out
     - 896
     - the 48 containers
   * - ``hv_hdr_valid``
     - out
     - 32
     - validity bits
   * - ``hv_error``
     - out
     - 1
     - the packet's parse had an error
   * - ``s_axil_*``
     - in, out
     -
     - AXI4-Lite slave with 16-bit addresses and 32-bit data: ``awvalid``,
       ``awready``, ``awaddr[15:0]``, ``awprot[2:0]``, ``wvalid``, ``wready``,
       ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``,
       ``bresp[1:0]``, ``arvalid``, ``arready``, ``araddr[15:0]``,
       ``arprot[2:0]``, ``rvalid``, ``rready``, ``rdata[31:0]``,
       ``rresp[1:0]``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

A transfer happens on a rising edge of ``clk`` at which both valid and ready
are high. Once valid is high, the sender holds it and the data until the
transfer. The block never makes ``pkt_ready`` depend on ``pkt_valid`` in the
same cycle, and ``hv_valid`` never waits for ``hv_ready``.

Packet stream
-------------

A packet is one or more beats, the first with ``pkt_sop`` and the last with
``pkt_eop``; a beat can carry both. Bytes are numbered from 0 in wire order,
so byte ``n`` of the packet is bits ``8*(n%32)+7 : 8*(n%32)`` of beat
``n/32``. The packet's length is ``32*beats - pkt_empty`` of its last beat.

Only the first eight beats (256 bytes) of a packet are kept. Later beats are
taken at full rate and counted in the length, and their data is dropped.

The block handles these stream faults:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a beat with ``pkt_sop`` while a packet is open
     - the open packet ends at its previous beat, with a length of 32 bytes
       for each beat it has, ``ERROR.SOP_IN_PACKET`` is set, and the new
       packet starts with this beat. The open packet's vector is parsed
       with that length, and its ``hv_error`` is not set by the fault, so
       it is the same whether the vector left before the cut or after it
   * - a beat without ``pkt_sop`` while no packet is open
     - the beat is dropped, ``ERROR.STRAY_BEAT`` is set and ``DROP_COUNT``
       is incremented
   * - ``pkt_empty`` on a beat without ``pkt_eop``
     - ignored

``pkt_ready`` is low while ``CONTROL.ENABLE`` is 0, while the core is in reset,
and while the block has no room for another beat. It can fall at any beat.

Header vector
-------------

Every packet whose ``pkt_sop`` beat is taken after the last core reset gives
exactly one vector, in the order in which the packets arrived. A vector whose
parse had any error still comes out, with ``hv_error`` set.

The vector holds 48 containers: 16 of 8 bits, 16 of 16 bits and 16 of 32
bits. Container ``c`` lies in ``hv_data`` as follows.

.. list-table::
   :header-rows: 1

   * - containers
     - width
     - bits of ``hv_data``
   * - 0 to 15
     - 8
     - ``8*c`` upward
   * - 16 to 31
     - 16
     - ``128 + 16*(c-16)`` upward
   * - 32 to 47
     - 32
     - ``384 + 32*(c-32)`` upward

A container that no extraction of the packet writes is 0, and so is every
validity bit that no state of the packet sets.

Parse states
------------

The parse table has 256 rows of 512 bits, one row for each parse state. A
packet's parse starts at header base 0 in state ``CONTROL.START_STATE``. Each
state reads a key from the packet, compares it with up to four values, and
takes the next state from the first that matches, or its default next state.
It also extracts up to twelve fields, sets validity bits, advances a header
stack and moves the header base by its header length. The next state 255
(END) ends the parse. A ``START_STATE`` of 255 starts the parse in row 255,
which is END only as a next state.

In the rules below, ``B`` is the header base of the state (a byte address in
the packet) and ``P[n]`` is byte ``n`` of the packet. Bit ``k`` of a byte
address ``n`` counts from the most significant bit of ``P[n]``, as bits go on
the wire. A byte at or past the packet's length reads as 0, and so does a
byte at 256 or beyond.

Row format
~~~~~~~~~~

Bits are given as ``[msb:lsb]`` of the 512-bit row. In the table's memory
map, word ``w`` of a row holds row bits ``[32*w+31:32*w]``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[4:0]``
     - ``key_offset``
     - byte offset of the key from ``B``, 0 to 31
   * - ``[5]``
     -
     - reserved, write 0
   * - ``[8:6]``
     - ``key_shift``
     - bit offset of the key within its first byte
   * - ``[24:9]``, ``[64:49]``, ``[104:89]``, ``[144:129]``
     - ``key_value[0..3]``
     - the four compare values
   * - ``[40:25]``, ``[80:65]``, ``[120:105]``, ``[160:145]``
     - ``key_mask[0..3]``
     - the four compare masks; a mask of 0 disables its entry
   * - ``[48:41]``, ``[88:81]``, ``[128:121]``, ``[168:161]``
     - ``next_state[0..3]``
     - the next state of each entry
   * - ``[176:169]``
     - ``default_next``
     - the next state when no entry matches
   * - ``[181:177]``
     - ``len_offset``
     - byte offset of the length field from ``B``, 0 to 31
   * - ``[182]``
     -
     - reserved, write 0
   * - ``[190:183]``
     - ``len_mask``
     - mask on the length field; 0 gives a fixed length
   * - ``[196:191]``
     - ``len_add``
     - added to the masked field
   * - ``[198:197]``
     - ``len_shift``
     - left shift of the sum (times 1, 2, 4 or 8)
   * - ``[230:199]``
     - ``valid_set``
     - validity bits that the state sets
   * - ``[232:231]``
     - ``stack_advance``
     - header stack that the state advances, 1 to 3, or 0 for none
   * - ``[235:233]``
     -
     - reserved, write 0
   * - ``[236+23*j+22 : 236+23*j]``
     - ``descriptor[j]``, ``j`` = 0 to 11
     - extraction descriptor, as below

Each 23-bit descriptor holds:

.. list-table::
   :header-rows: 1

   * - bits within the descriptor
     - field
     - meaning
   * - ``[5:0]``
     - ``offset``
     - byte offset of the field from ``B``, or the constant
   * - ``[10:6]``
     - ``width_m1``
     - field width in bits, less one (1 to 32 bits)
   * - ``[13:11]``
     - ``shift``
     - bit offset of the field within its first byte
   * - ``[19:14]``
     - ``dest``
     - destination container; 48 to 63 disable the descriptor
   * - ``[20]``
     - ``constant``
     - write ``offset`` itself instead of packet bits
   * - ``[22:21]``
     - ``stack``
     - header stack whose count is added to ``dest``, 1 to 3, or 0 for none

A disabled descriptor does nothing.

The block is built with ``EXTRACTORS`` extractors per context, and a state
extracts ``2*EXTRACTORS`` fields. Descriptors ``2*EXTRACTORS`` to 11 are then
ignored, and you should write them with ``dest`` 63. This build has
``EXTRACTORS`` = 6, so all twelve are used.

What a state does
~~~~~~~~~~~~~~~~~

Key and next state
   The key is the 16 bits that start at bit ``key_shift`` of byte
   ``B + key_offset``. Entry ``i`` matches when ``key_mask[i]`` is not 0 and
   ``(key ^ key_value[i]) & key_mask[i]`` is 0. The next state is
   ``next_state`` of the lowest entry that matches, else ``default_next``.

Header length
   The length is ``((P[B + len_offset] & len_mask) + len_add) << len_shift``
   bytes, and the next state's base is ``B`` plus the length. For example,
   IPv4 uses ``len_offset`` 0, ``len_mask`` 0x0F, ``len_add`` 0 and
   ``len_shift`` 2, and an IPv6 extension header uses 1, 0xFF, 1 and 3.

Fields
   Descriptor ``j`` with ``dest`` below 48 writes container
   ``dest + count[stack]`` (``count[0]`` is always 0). Its value is the
   ``width_m1 + 1`` bits that start at bit ``shift`` of byte ``B + offset``,
   taken as an unsigned number whose last bit is the least significant. With
   ``constant`` set, the value is ``offset`` itself, and ``width_m1`` and
   ``shift`` are not used. The value is placed at the low end of the
   container; a value wider than its container keeps its low bits. A
   descriptor whose container would be 48 or more writes nothing.

Window
   A state reads its key, its length field and its fields from a window of 64
   bytes that starts at the beginning of the 32-byte beat that holds ``B``
   (``32*(B/32)``). Bits past the end of that window read as 0, so what you
   need must end within byte ``32*(B/32) + 63``. A header longer than that is
   parsed as two states. The first state of a packet takes its key from the
   first beat alone, so its key bits past byte 31 read as 0.

Header stacks
   There are three header stacks (1 to 3), each with a count that starts at 0
   for every packet. Every descriptor of a state sees the counts as they were
   before the state. If the ``stack`` count of a descriptor with ``dest`` below 48
   has reached its limit in ``STACK_LIMIT``, the descriptor writes nothing and the packet's
   ``hv_error`` is set. After its fields, a state with ``stack_advance`` not 0
   adds one to that count, which stops at 3.

Validity
   The state ORs ``valid_set`` into the packet's validity bits.

Order of writes
   When several descriptors of one packet write one container, the last one
   in the parse wins: a later state over an earlier one, and within a state
   the higher descriptor number.

End of the parse
~~~~~~~~~~~~~~~~

The parse of a packet ends, and its vector is sent, after the first state
for which one of these holds. That state's fields, validity bits and stack
advance are applied in every case. Where several hold, the first row of the
table decides, so a state that goes to END never sets an error here.

.. list-table::
   :header-rows: 1

   * - condition
     - ``hv_error``
     - error register
   * - the next state is 255 (END)
     - no change
     -
   * - the state's number in the packet, the first being 1, is
       ``CONTROL.STATE_LIMIT`` or more, the limit taken as it stands when
       the state's row is read
     - set
     - ``STATE_LIMIT``
   * - the next state's base is 256 or more
     - set
     - ``BEYOND_BUFFER``
   * - the key's first byte ``B + key_offset`` is 256 or more
     - set
     - ``BEYOND_BUFFER``

Each of these also sets ``hv_error``, without ending the parse:

* a descriptor with ``dest`` below 48 whose first byte ``B + offset`` is 256
  or more (the descriptor writes nothing, ``ERROR.BEYOND_BUFFER`` is set),
  also when its stack is full or its container would be 48 or more; a
  constant descriptor reads no packet byte and never counts as beyond;
* a descriptor with ``dest`` below 48 whose stack is full (``ERROR`` has no bit for this in this
  revision).

A key whose first byte lies at or past the packet's length (and below 256)
sets ``ERROR.KEY_PAST_END``, in every state, the last state of the parse and
a state with no enabled entry included. In this revision the state still branches on the
key as read (bytes past the end read as 0), and ``hv_error`` is not changed.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The engine completes one state per cycle across the two contexts. A packet of
``H`` states whose headers advance the base by at most 32 bytes a state takes
``H`` cycles of the engine, so a stream of such packets runs at ``H`` cycles a
packet, and 2 for packets of one state, plus one engine slot for each table access by software. Without
contention, and with the packet's beats offered back to back, the vector's
transfer comes at most ``2H + 7`` cycles after the transfer of the packet's
first beat, when ``hv_ready`` is high, however long the packet is. Each state waits until both beats of
its window have arrived or the packet has ended, and never for a beat after
the eighth, so the bound assumes beats that arrive at line rate. A state that
advances the base by more than 32 bytes can delay its context by one turn for
each further beat.

Registers
---------

The registers are 32 bits wide at word addresses. Bits 1:0 of ``awaddr`` and
``araddr`` are ignored. Reads of addresses that
hold no register return 0, and writes to them are ignored. Both always give
the response OKAY, except as noted under Resets. ``awprot`` and ``arprot`` are
ignored. A write applies only the bytes whose ``wstrb`` bit is set.

The slave holds one write and one read. ``awready`` is low from an AW
handshake, and ``wready`` from a W handshake, until that write's response is
taken, and ``arready`` is low from an AR handshake until the read's response
is taken.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x50525301
     - block identifier and revision
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0x00100000
     - ``[0]`` ENABLE, ``[15:8]`` START_STATE, ``[20:16]`` STATE_LIMIT
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` TABLE_BUSY, ``[2:1]`` context busy, one bit a context,
       ``[6:3]`` header-buffer slots in use
   * - 0x000C
     - ``ERROR``
     - W1C
     - 0
     - ``[0]`` SOP_IN_PACKET, ``[1]`` STRAY_BEAT, ``[2]`` KEY_PAST_END,
       ``[3]`` STATE_LIMIT, ``[4]`` BEYOND_BUFFER, ``[7:5]`` reserved
   * - 0x0010
     - ``STACK_LIMIT``
     - RW
     - 0x0000002A
     - ``[1:0]`` limit of stack 1, ``[3:2]`` stack 2, ``[5:4]`` stack 3
   * - 0x0020
     - ``PKT_COUNT``
     - RO
     - 0
     - ``pkt_sop`` beats taken
   * - 0x0024
     - ``HV_COUNT``
     - RO
     - 0
     - vectors sent
   * - 0x0028
     - ``HV_ERROR_COUNT``
     - RO
     - 0
     - vectors sent with ``hv_error``
   * - 0x002C
     - ``DROP_COUNT``
     - RO
     - 0
     - stray beats dropped
   * - 0x0040
     - ``TABLE_ADDR``
     - RW
     - 0
     - ``[7:0]`` row for the next table command
   * - 0x0044
     - ``TABLE_CMD``
     - WO
     - 0
     - ``[0]`` write the staging register to the row, ``[1]`` read the row
       into the staging register; reads as 0
   * - 0x0100 to 0x013C
     - ``ROW_DATA0`` to ``ROW_DATA15``
     - RW
     - 0
     - the 512-bit staging register, word ``w`` at 0x0100 + 4*w

Fields of a register that the table does not name read as 0 and ignore
writes. The counters wrap at 2^32 and clear only with a core reset.

ERROR bits are set by the events above and cleared by writing 1. A new event in
the same cycle as the write that clears its bit wins, and the bit stays set.
Bits 7 to 5 read as 0 in this revision.

STATE_LIMIT counts states per packet; a value of 0 acts as 1. A STACK_LIMIT of
0 makes every extraction on that stack overflow. ``CONTROL.ENABLE`` at 0
closes ``pkt_ready``; packets already taken are still parsed and sent.

A packet in flight sees a new ``CONTROL`` or ``STACK_LIMIT`` from one of its
states on, each state using the values that stand when its row is read. A
packet whose first beat is taken after the write is answered uses the new
values throughout.

A read includes every event of a beat or vector transfer made at or before
its address handshake, and a packet's parse errors are in ``ERROR`` before
its vector is offered. No beat is taken after a write that clears
``CONTROL.ENABLE`` has been answered.

Table access
~~~~~~~~~~~~

To write a row, write its 16 words to ``ROW_DATA``, its number to
``TABLE_ADDR``, and 1 to ``TABLE_CMD``. To read one, write its number to
``TABLE_ADDR`` and 2 to ``TABLE_CMD``, and read ``ROW_DATA`` once that write
is answered. TABLE_BUSY is set from the write to ``TABLE_CMD`` until the
command is done. The command is done before its write is answered, whatever
the traffic. A write of 3 to ``TABLE_CMD`` does nothing.

The table's contents are unknown after power-up, and a core reset keeps
them. Write every row that a parse can reach before you set
``CONTROL.ENABLE``, since a packet that reaches an unwritten row gets an
undefined vector.

A command takes one slot of the parse engine, and the context whose slot it
takes waits one turn. Every state reads a whole row, either all of it before a
write or all of it after. Rows can be written during traffic, and a packet
whose parse spans the write can see old rows in some states and new rows in
later ones.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - an AXI4-Lite read and write taken in one control cycle, to any
       addresses, one address included
     - the write is done first, and the read returns the new value
   * - a table command and a context's state read in one engine slot
     - the command takes the slot, and the context's state waits one turn
   * - a beat written into the header buffer and a read of that beat in the
       same cycle
     - never happens; the context takes that beat from the input register
   * - two descriptors of one state to one container in one cycle
     - the higher descriptor number wins
   * - descriptors of different states to one container
     - the later state wins
   * - an ERROR write of 1 and a new event on that bit in one cycle
     - the bit stays set

Clocks and resets
-----------------

The control clock runs at half the core rate. The chip's clock controller
must drive ``ctl_clk_en`` high in exactly every other cycle of ``clk``
whenever ``clk`` runs, resets included. The block's control logic ticks on the
rising edges of ``clk`` that follow a cycle in which ``ctl_clk_en`` was high.
An assertion in the RTL flags a ``ctl_clk_en`` that fails to alternate.

Hold each reset low for at least four control periods (eight core cycles),
with ``clk`` running.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it keeps
   * - ``core_rst_n`` alone
     - the packet path, contexts, vectors, registers and counters; packets
       and vectors in flight are dropped
     - the parse table
   * - ``ctl_rst_n`` alone
     - the AXI4-Lite slave; a transfer in flight is abandoned with no
       response, and an abandoned write may or may not have taken effect
     - everything in the core

Each reset passes a synchronizer of three flip-flops on its own domain's
clock (``clk`` for the core, the control clock for the control domain). It
acts on the fourth rising edge of that clock after its input falls, and stops
acting on the fourth after its input rises. No port takes a transfer while the
logic behind it is in reset: the packet and vector ports during a core reset,
the AXI4-Lite ports during either reset. ``pkt_ready`` is low from the third rising edge of
``clk`` after ``core_rst_n`` falls until the core reset ends. ``awready``,
``wready`` and ``arready`` are low from the first control edge at or after
the third rising edge of ``clk`` after ``core_rst_n`` falls until the core
reset ends, and from the third control edge after ``ctl_rst_n`` falls until
the control reset ends. ``hv_valid`` can fall without a
transfer only when the core enters reset.

Every transfer that the AXI4-Lite slave takes gets a response, whatever a
core reset does meanwhile. A transfer taken in the few control cycles before
the readies close for a core reset completes either with OKAY, having taken
effect before the reset acted, or with SLVERR (``rdata`` 0), having had no
effect. Which of the two it gets depends on how far the request had gone
when the reset acted. A request that the slave holds whole or in part, and
has not passed to the registers, when the core reset acts gets SLVERR once it
is whole. The readies are high again from the first control edge
after the core reset ends, unless a transfer still waits for its response to
be taken, and a transfer taken there is served normally.
After a core reset, the block drops beats until the next
``pkt_sop``, so the stage that takes the vectors must be reset with this
block's core.

Revision B0
-----------

The metal-only stepping B0 changes two things that you can see, and nothing
else.

* A state whose key's first byte lies at or past the packet's length (and
  below 256) takes ``default_next``, whatever the entries hold.
  ``ERROR.KEY_PAST_END`` is still set.
* ``ERROR[7]`` becomes STACK_OVERFLOW. It is set by every descriptor with
  ``dest`` below 48 that finds its stack full, and it is cleared by writing 1, like the other bits.

``ID`` is the same in both revisions.


Scan
----

``scan_en`` high shifts every flip-flop of the block along 16 chains from
``scan_in[i]`` to ``scan_out[i]``, at up to 100 MHz on ``clk``. Keep
``scan_en`` low in functional mode. ``scan_out`` is 0 in the RTL and is wired
to the chains when they are stitched in the layout.
