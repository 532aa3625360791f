Crowberry-TOF interface
=======================

This is what is seen at the ports of ``crowberry_tof`` and ``tof_partition``
and in the register map, in enough detail to verify the block from. Timing
refers to clk_fast edges as in the specification: F0 samples beat 0 of a
crossing at the west registers, and Fk is k clk_fast periods later. clk_half
rises at every even Fk and clk_bx at every F0.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - interface
     - port
     - dir
     - clock
     - delay (ns)
   * - west, p = 0 to 3
     - ``hit_data_p[47:0]``, ``bx_strobe_p``
     - in
     - clk_fast
     - 2.5
   * - east trigger
     - ``trig_prim_p[23:0]``, p = 0 to 3
     - out
     - clk_bx
     - 11.2
   * - east accept
     - ``l1_accept``
     - in
     - clk_bx
     - 11.2
   * - east readout
     - ``ro_data[31:0]``, ``ro_valid``
     - out
     - clk_half
     - 6.2
   * - east readout
     - ``ro_ready``
     - in
     - clk_half
     - 6.2
   * - south AHB-Lite
     - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``,
       ``hready``, ``hresetn``
     - in
     - hclk
     - 11.0
   * - south AHB-Lite
     - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - hclk
     - 10.0
   * - clocks, reset
     - ``clk_fast``, ``hclk``, ``rst_n`` (asynchronous)
     - in
     -
     -
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - clk_fast in shift, hclk in func
     - 10.0

The block outputs no divided clock. Port delays count from the mean arrival of
the port's clock at its registers, and the clock tree makes clk_half and
clk_bx arrive at the east registers with clk_fast, within the 0.5 ns crossing
skew. The receiving chip clocks its serializer and readout from its own
clk_fast-aligned clocks, in the divider phase given below.

West hits
~~~~~~~~~

Each beat carries two lanes in the hit format of the specification. A crossing
is four beats, and ``bx_strobe_p`` is high in beat 0 and low in beats 1 to 3.
The TDCs drive all four strobes alike. A lane with valid 0 is ignored, and its
other bits are free. Any channel may appear in any slot, and a channel may
appear more than once in a crossing.

Dividers and crossing 0
~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` rises, the first ``bx_strobe_1`` sampled on the fourth
clk_fast edge after the rise, or later, starts the dividers (on silicon the
synchronizer can add one edge, so the fourth edge may also be missed). If that
strobe is sampled at edge F0, clk_half and clk_bx rise first at F4, and
crossing 0 is the crossing whose beat 0 is sampled at F12. Later strobes on
``bx_strobe_1`` outside beat 0 set STATUS bit 4, and on ``bx_strobe_p``
outside that partition's beat 0 set STATUS bit p. Neither moves any count. A
missing strobe sets no bit and moves no count.

Trigger primitives
~~~~~~~~~~~~~~~~~~

The four primitives of crossing n (n at least 0) appear on ``trig_prim_0`` to
``trig_prim_3`` at the clk_bx edge F36 of that crossing and hold for one
clk_bx cycle. They are the four first of the crossing's protons by the
specification's key, in order, with empty slots (all zero) last. Before F36 of
crossing 0 and while ``rst_n`` is low all four ports are zero.

Level-1 accept and readout
~~~~~~~~~~~~~~~~~~~~~~~~~~

``l1_accept`` is sampled on every clk_bx edge from F0 of crossing 0 on. An
accept sampled at F0 of crossing k names crossing k - L, with L the LATENCY
register at that edge. It is accepted unless four accepted events are still
held after the word transfers made up to and including that edge; a held
event is one whose last word has not been transferred. A dropped accept adds
one to DROPPED and to the dropped count of the next accepted event's header.

A word is transferred at a clk_half edge where ``ro_valid`` and ``ro_ready``
are both high. Events leave in the order of their accepts, each as 25
consecutive words: the header, then the six words of ``partition_0``, and so
on to ``partition_3``. While ``ro_ready`` is high, a word is transferred at every
clk_half edge from 8 clk_half cycles after an event's accept until its last
word, so events that are held back to back leave no gap between them. While
``ro_valid`` is high and ``ro_ready`` is low, ``ro_data`` holds. With the
readout idle, the header of an accepted event is valid on ``ro_data`` at most
8 clk_half cycles after the edge that sampled its accept. ``ro_valid`` is low
while no event is held and while ``rst_n`` is low.

.. list-table:: Event words
   :header-rows: 1

   * - word
     - content
   * - 0
     - header, as in the specification
   * - 1 + 6p + w
     - record bits 32w+31 to 32w of partition p, w = 0 to 5; zero when the header's unwritten bit is set

Record slot s (bits 24s+23 to 24s) holds lane s mod 2 of beat s / 2 as it was
received, or zero when its valid bit was 0.

AHB-Lite slave
--------------

The slave takes a transfer when ``hsel``, ``hready`` and ``htrans[1]`` are
high in an address phase. IDLE and BUSY transfers get a zero-wait OKAY.
Only word transfers (``hsize`` = 2, ``haddr[1:0]`` = 0) to the addresses below
are served. Any other transfer, a write to a read-only register, a LATENCY
write whose 32-bit write data is outside 2 to 255, and any access while the
core is in reset get the two-cycle ERROR response (HREADYOUT low with HRESP
high, then both high) and have no effect. Read data is zero in the bits that a
register does not have.

A served access inserts wait states (HREADYOUT low) until the clk_fast side
has acknowledged it. With hclk at 50 MHz and clk_fast at 160.32 MHz, a read
inserts 5 wait states and a write 6 when the handshake is idle. An access whose
address phase is sampled on the edge that ends the previous served access's
data phase inserts 7, and a read one hclk cycle later inserts 6, because the
previous handshake is still returning to idle. On silicon each synchronizer can take one more edge
whenever its input changes, and each such edge adds at most one wait state,
also with the crossing paths at their maximum delay. An access on an idle
handshake waits on two changes (request and acknowledge rising) and can insert
up to 2 more wait states. One that directly follows another also waits on both
falling, up to 4 more. No served access waits more than 11 hclk cycles, and a
slower hclk gives no more wait states than these.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000
     - ID
     - read
     - 0x43540001
     - 31:0 block identifier
   * - 0x0004
     - LATENCY
     - read, write
     - 128
     - 7:0 L in crossings, written with 32-bit data from 2 to 255
   * - 0x0008
     - MERGE_WINDOW
     - read, write
     - 16
     - 9:0 merge window, 12.2 ps steps
   * - 0x000C
     - OUTLIER_WINDOW
     - read, write
     - 64
     - 9:0 outlier window, 12.2 ps steps, written to all partitions
   * - 0x0010
     - STATUS
     - read, write 1 to clear
     - 0
     - 3:0 strobe error of partition p, 4 divider strobe error. A strobe on ``bx_strobe_p``
       sampled outside beat 0 at edge W sets bit p at W+1, and on ``bx_strobe_1`` also bit 4
       at W+4. A write of 1 clears bits 3:0 at S+5 and bit 4 at S+4, with S as in the
       specification's configuration section, and an error at the clearing edge wins.
   * - 0x0014
     - DROPPED
     - read
     - 0
     - 15:0 accepts dropped since ``rst_n``, saturating at 65,535
   * - 0x0018
     - EVENTS
     - read
     - 0
     - 15:0 accepts taken since ``rst_n``, modulo 65,536
   * - 0x0100 + 4i
     - SHAPE[i], i = 0 to 63
     - read, write
     - 0
     - 7:0 walk shape entry; a write goes to every partition, a read returns ``partition_0``'s copy
   * - 0x0200 + 4c
     - GAIN[c], c = 0 to 63
     - read, write
     - 0
     - 7:0 gain of channel c (partition c / 16, channel c mod 16)
   * - 0x0300 + 4c
     - OFFSET[c], c = 0 to 63
     - read, write
     - 0
     - 11:0 offset of channel c, two's complement, read back without sign extension

Resets at the AHB port
~~~~~~~~~~~~~~~~~~~~~~

A transfer in the first cycle after ``hresetn`` rises is served like any
other. A transfer whose address phase is sampled while ``rst_n`` is low, or on
the first or second hclk edge after it rises, gets ERROR; on the third edge
either answer is possible, and from the fourth it is served. ``hresetn`` alone
leaves every register and table as it was, and ``rst_n`` alone sets them to
their reset values.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AHB write to a table entry (SHAPE, GAIN, OFFSET) while lanes read it
     - The entry changes at one clk_fast edge, and each hit uses the whole old or the whole new
       value. Hits sampled at the west port from the fourth clk_fast edge after the request
       synchronizer first samples the request use the new value, and earlier hits the old one
       (the specification's configuration section gives that edge). Hits sampled after the
       write's data phase ends therefore always use the new value, and hits sampled before its
       address phase the old one.
   * - AHB write to OUTLIER_WINDOW or MERGE_WINDOW in traffic
     - As for a table: crossings whose beat 0 is sampled after the data phase ends use the new
       value, crossings whose last beat was sampled before the address phase use the old one,
       and crossings in between may use either.
   * - one crossing's windows
     - A crossing uses one value of each window for all its trains and boundaries:
       OUTLIER_WINDOW as it stands at F12 and MERGE_WINDOW as it stands at F4 of that crossing.
   * - AHB write to LATENCY in traffic
     - Accepts sampled after the data phase ends use the new value, accepts sampled before the
       address phase the old one, and an accept in between either.
   * - accept against the write slot
     - Never meet: a crossing is written at F0 and read at F2, and L of 2 to 255 keeps the named
       crossing written and not yet overwritten.
   * - accept with four events held
     - Dropped exactly as stated above; a transfer at the accept's own edge frees its slot in time.
   * - ``ro_ready`` low at an event boundary
     - The next header waits on ``ro_data`` with ``ro_valid`` high; nothing is lost or repeated.
   * - read of DROPPED or EVENTS in traffic
     - An accept sampled at F0 moves DROPPED or EVENTS at F2, and a read returns the count
       as it stood at one clk_fast edge of its data phase.
   * - AHB access while ``rst_n`` is low
     - ERROR, no effect.
   * - ``rst_n`` during an AHB access
     - ERROR if the clk_fast side had not acknowledged before the reset; never repeated.
   * - ``hresetn`` during an AHB access
     - The access is completed once or not at all, and its answer is lost with the reset.
   * - hits or accepts while the core is in reset or before crossing 0
     - Ignored.

Partition ports
---------------

Every partition port is registered next to its pin, so each input below is
taken one edge after the top drives it, and each output comes from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_fast``, ``clk_half``
     - in
     -
     - clocks from the top
   * - ``rst_fast_n``, ``rst_half_n``
     - in
     - asynchronous assert
     - synchronized resets of the two domains, retimed by one flop inside
   * - ``hit_data[47:0]``, ``bx_strobe``
     - in
     - clk_fast
     - west hits and strobe of the partition
   * - ``crossing_number[7:0]``
     - in
     - clk_half
     - number of the crossing whose beat 0 was sampled at the last clk_bx edge; changes at F0
   * - ``cfg_valid``, ``cfg_write``, ``cfg_address[6:0]``, ``cfg_wdata[15:0]``
     - in
     - clk_fast
     - one-cycle configuration access for this partition
   * - ``cfg_rdata[15:0]``
     - out
     - clk_fast
     - read data of the last read access
   * - ``cand_data[119:0]``
     - out
     - clk_half
     - every proton of the partition, candidate i at bits 24i+23 to 24i, in key order with empty slots
       (all zero) last; changes at F22.
       The port has 24 (4 + ``SCORERS`` / 4) bits, 120 at ``SCORERS`` = 4.
       The train field holds the local train (0 to 3), and the top makes it global (4p + local)
   * - ``evt_read``, ``evt_read_address[7:0]``, ``evt_read_slot[1:0]``
     - in
     - clk_half
     - read the ring at the address into an event slot
   * - ``evt_word_slot[1:0]``, ``evt_word_index[2:0]``
     - in
     - clk_half
     - selects one word of one event slot
   * - ``evt_word[31:0]``
     - out
     - clk_half
     - the selected word
   * - ``status_strobe``
     - out
     - clk_fast
     - ``bx_strobe`` as sampled by the west register, registered again at the east pin
       (high at F1 for a strobe sampled at F0)
   * - ``status_strobe_error``
     - out
     - clk_fast
     - sticky strobe error of the partition
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     -
     - test controls and chains

Partition resets
~~~~~~~~~~~~~~~~

Both resets assert together and asynchronously with ``rst_n``. In mode func
they leave in a fixed order. ``rst_fast_n`` rises after the second clk_fast
edge after ``rst_n`` rises. ``rst_half_n`` waits for the dividers, which stay
stopped while the core is in reset and start only from a strobe, so its release
has one phase whatever the phase of ``rst_n`` against the strobes. With F0 the
edge that samples the starting strobe of ``bx_strobe_1``, clk_half first rises
at F4 and ``rst_half_n`` rises after F6, the edge at which the west register
samples beat 2. That is 8 to 11 clk_fast cycles after ``rst_fast_n``. After
the partition's retiming flop the clk_half units leave reset at F8, a write
slot, and the first clk_half edge that they act on is the read slot F10. In
test mode both follow ``rst_n``.

Partition configuration
~~~~~~~~~~~~~~~~~~~~~~~

If ``cfg_valid`` is taken at edge C, a write changes the addressed register at
C+1, and a read's data is on ``cfg_rdata`` from C+2 until the next read.
A hit taken at the west register on edge W is corrected with the tables as
they stand after edge W+1. It therefore uses a table write taken at C when W is
C or later, and the old entry when W is C-1 or earlier.

.. list-table::
   :header-rows: 1

   * - cfg_address
     - register
   * - 0x00 to 0x3F
     - shape entry, bits 7:0
   * - 0x40 to 0x4F
     - gain of local channel 0 to 15, bits 7:0
   * - 0x50 to 0x5F
     - offset of local channel 0 to 15, bits 11:0
   * - 0x60
     - outlier window, bits 9:0
   * - 0x61
     - strobe error; writing bit 0 as 1 clears it

Other addresses read as zero and ignore writes.

Partition events
~~~~~~~~~~~~~~~~

``evt_read`` is only taken at F0 edges. Taken at F0 of a crossing, it reads
the ring at ``evt_read_address`` in that crossing's read slot F2 and writes
the six words into event slot ``evt_read_slot`` at F4. A word select taken at
edge W is shown on ``evt_word`` from W+1. The top keeps the slots in step in
all four partitions and never reads a slot that is being written.
