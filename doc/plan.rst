Crowberry-TOF specification
===========================

Crowberry-TOF is the trigger and buffer block of one arm's timing station. It
takes the hits of 64 quartz bars from the TDCs on its west edge, corrects their
time walk, groups them into 16 trains of four bars, finds up to two protons per
train, and sends the four earliest protons of each bunch crossing to the
serializers on its east edge. It also keeps the raw hits of the last 256
crossings, so that a level-1 accept can read a crossing out as a 25-word event.
Tables and windows are written over AHB-Lite from the south edge.

The block is built in IHP SG13G2 as two levels. The partition
``tof_partition`` holds 16 channels (four trains) and is hardened once and
placed four times as ``partition_0`` (north) to ``partition_3`` (south).
Partition p holds channels 16p to 16p+15 and trains 4p to 4p+3. The top
``crowberry_tof`` holds the four partitions, the east column of shared logic
and the port buffers. Port-level behaviour and the register map are in the
Crowberry-TOF interface description.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ns)
     - setup uncertainty (ns)
     - hold uncertainty (ns)
   * - clk_fast
     - port ``clk_fast``, 160.32 MHz
     - 6.2375
     - 0.1872
     - 0.05
   * - clk_half
     - divide by 2 of clk_fast, in the top
     - 12.475
     - 0.3743
     - 0.05
   * - clk_bx
     - divide by 4 of clk_fast, in the top
     - 24.95
     - 0.7485
     - 0.05
   * - hclk
     - port ``hclk``, asynchronous
     - 20.0
     - 0.6
     - 0.05

Setup uncertainty is 3% of each period. In mode ``func``, ``test_mode`` and
``scan_en`` are 0. In mode ``shift`` both are 1, the dividers and the hclk
source are bypassed by test muxes, and every register is clocked from the
``clk_fast`` port at 40 ns with 1.2 ns of setup uncertainty. Capture uses the
shift clocking at the same speed and is not a sign-off mode.

Both dividers are one 2-bit counter on clk_fast, so their edges keep a fixed
phase to clk_fast and to each other. The counter is held at the value that
drives both divided clocks low while ``rst_n`` is asserted, and it is clocked
from an early branch near the clk_fast root. Each divided clock leaves the
counter through a ``clock_mux`` wrapper, and the generated clock is defined on
that mux output.

Paths between clk_fast, clk_half and clk_bx are timed as synchronous at the
closest edge pair, with no multicycle and no false path. hclk is asynchronous
to all three. Every hclk crossing is a two-flop synchronizer on a level request
or acknowledge with held data beside it, and is bounded by
``set_max_delay -ignore_clock_latency`` of 6.0 ns with ``set_false_path -hold``.

Divider start
~~~~~~~~~~~~~

We write F0 for the clk_fast edge that samples beat 0 of a crossing at the
west registers, and Fk for the edge k clk_fast periods later. The rising edges
of clk_half and clk_bx coincide with F0 of every crossing.

The counter cannot be started straight from a port, because it sits on the
early branch about 3 to 4 ns ahead of the partition registers. Instead the
strobe of ``partition_1`` is registered at its west edge and again at its
east pin, sent out on ``status_strobe``, registered in the column on the main
clk_fast tree, and passed to the counter through one early-branch flop placed
beside it. The
first strobe sampled after the partitions leave reset therefore reaches the
counter three edges later (at F3), the counter leaves its stopped value at F4,
and F4 is the first rising edge of both divided clocks. It is beat 0 of the
next crossing, so the phase holds. The counter and the start flop are
clock-source registers and are left out of the skew figures for that reason.

Later strobes of ``partition_1`` are only compared with the counter, and a
strobe seen in the wrong beat sets STATUS bit 4. Each partition also keeps its
own beat count from its own strobe (see hit input below) and flags a mismatch
in its STATUS bit.

Data formats
------------

.. list-table:: Hit lane (24 bits, two lanes per beat on ``hit_data``)
   :header-rows: 1

   * - bits
     - field
   * - 23
     - valid
   * - 22:19
     - channel within the partition (bar = channel[1:0], local train = channel[3:2])
   * - 18:8
     - time, unsigned, 12.2 ps steps
   * - 7:0
     - time over threshold (tot)

Lane 0 is ``hit_data[23:0]`` and lane 1 is ``hit_data[47:24]``. A crossing has
four beats, so eight input slots. Slot s = 2 x beat + lane.

.. list-table:: Primitive and candidate (24 bits)
   :header-rows: 1

   * - bits
     - field
   * - 23:20
     - quality, 0 for an empty slot
   * - 19:16
     - train (global, 0 to 15)
   * - 15:0
     - corrected time, signed two's complement, 12.2 ps steps

.. list-table:: Quality code
   :header-rows: 1

   * - bit
     - meaning
   * - 3
     - resolved: the train had no bar with two hits, or the proton is A or B of a split train
   * - 2
     - clean: for a single proton, no bar was rejected as an outlier; for a split proton,
       no bar of the train had a hit beyond its first two; always 0 for an unsplit proton
   * - 1:0
     - hits in the proton's time minus 1; for an unsplit proton, the trigger-path hits of the
       train minus 1, capped at 3

An unsplit proton always has at least two trigger-path hits, so no proton has
quality 0. Quality compares as an unsigned number, so resolved beats
unresolved and clean beats not clean.

Corrected time is signed 16-bit from the correction output to the primitive
port, and every comparison, sort and difference on it is signed. With the
widths below it lies between -6111 and 4095, so no stage can wrap.

The raw record of a crossing is its eight slots, 192 bits, with slot s at bits
24s+23 to 24s. A slot whose valid bit is 0 is stored as all zeros. The record
is striped over the three SRAMs, SRAM i holding bits 64i+63 to 64i, at address
``crossing_number``. Partition word w of an event (w = 0 to 5) is record bits
32w+31 to 32w.

Event
~~~~~

An event is 25 words: the header, then six words of each partition, north
first (``partition_0`` words 0 to 5, then ``partition_1`` and so on).

.. list-table:: Event header
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - number of the named crossing, modulo 256
   * - 15:8
     - event number, counting accepted events since ``rst_n`` from 0, modulo 256
   * - 23:16
     - accepts dropped since the previous accepted one, saturating at 255
   * - 24
     - overflow: bits 23:16 are not zero
   * - 25
     - unwritten: the named crossing was not written since the functional reset ended;
       all 24 hit words are zero
   * - 26
     - strobe error: any STATUS bit is set as STATUS stands before F2 after the edge that
       sampled the accept (a bit that changes on F2 itself counts with its old value)
   * - 31:27
     - zero

Correction
----------

Each hit is corrected as

.. code-block:: text

   walk   = (gain[channel] * shape[tot >> 2]) >> 4
   t_corr = time - offset[channel] - walk

Gain and shape are unsigned 8-bit, so the product is 16 bits and ``walk`` is 0
to 4064. Offset is signed 12-bit (-2048 to 2047). The result is sign-extended
to 16 bits. The shape table has 64 entries shared by the 16 channels of a
partition, and every partition keeps its own copy, written together by one AHB
write. Gain and offset are per channel. Each lane has its own table read ports
and its own multiplier. The multiply is split into a partial-product and
carry-save stage and a final-add stage, so that no clk_fast stage holds more
than one carry-propagate adder.

Trigger path
------------

For clustering and the search a bar keeps the two earliest hits of the
crossing by corrected time (on equal times, the lower slot). A further hit on
the bar is dropped from the trigger path and clears the clean bit of the
train's split protons. The raw record keeps all eight.

A train is double-occupied when any of its bars keeps two hits. The assignment
search splits the first ``SCORERS / 4`` double-occupied trains of the
partition, rounded down, in local train order (two at ``SCORERS`` = 8, one at 4
to 7). Every other train goes through clustering: a single-occupied train as
itself, and a double-occupied train beyond the resolvable number as one
unsplit proton built from the earliest hit of each bar.

Clustering
~~~~~~~~~~

Clustering takes one time per bar with a hit, n of them. With n of 3 or 4 it
sorts them (t1 to tn, on equal times by bar number) and takes the median,
t2 for n = 3 and floor((t2 + t3) / 2) for n = 4. It then compares d_low =
median - t1 with d_high = tn - median. The larger one names the bar farthest
from the median, and on a tie the later one (tn) is named. That bar is
rejected when its distance is greater than the outlier window. The proton's
time is floor(sum / m) over the m remaining times, rounded towards minus
infinity. A train with n = 0 gives no proton.

Assignment search
~~~~~~~~~~~~~~~~~

Let b0 be the lowest-numbered bar of the train that keeps two hits. Each bar
with hits is given a select bit. With bit 0, a bar with one hit gives it to A,
and a bar with two hits gives its earlier hit to A and its later one to B. Bit
1 does the reverse. Bar b0 always has bit 0, so A is the proton that holds
b0's earlier hit, and swapping A and B never gives a second candidate. The
other three bars, in increasing bar number, give bits 0 to 2 of the candidate
index, so a train has exactly eight candidates (bars without hits make some of
them equal).

A candidate's score is spread(A) + spread(B), where spread is the latest minus
the earliest corrected time of the proton's hits (0 for one hit). The search
scores ``SCORERS`` candidates per clk_half cycle and keeps the least score, on
a tie the lower index. A and B then get the time floor(sum / m) of their own
hits.

Candidate select and merge
~~~~~~~~~~~~~~~~~~~~~~~~~~

Protons are ordered by the key (time, train, sub), with sub 0 for a single
proton or A and 1 for B. Each partition sends every one of its protons on
``cand_data``, in key order, empty slots last and all zero. That is 4 +
``SCORERS`` / 4 candidates (five at ``SCORERS`` = 4), because each of the four
trains gives at most two protons and only the resolved trains give two.

At each partition boundary (p and p+1, for p = 0 to 2) the top compares the
candidates of train 4p+3 (at most two, from partition p) with those of train
4p+4 (at most two, from partition p+1). A pair is eligible when the absolute
difference of the times is less than the merge window. The eligible pair with
the least difference merges first (on a tie, the lower slot of partition p,
then the lower slot of partition p+1), and then the other two candidates, if
they are an eligible pair. A candidate takes part in at most one merge. The
merged proton takes the earlier time and the higher quality, and the train of
the member with the higher quality (on equal quality, train 4p+3). It stays in
the slot of the partition p member, and the other slot becomes empty.

The merge sees every proton of both boundary trains, so the pairing is the
one that a merge over all protons of the crossing gives. The top then sends
the four first of all slots by the key (time, train, slot), with slot = Cp + i
for candidate i of partition p and C = 4 + ``SCORERS`` / 4 candidates a
partition (slot = 5p + i at ``SCORERS`` = 4), in order on ``trig_prim_0`` to
``trig_prim_3``, empty slots last and all zero.

For example, with MERGE_WINDOW at 37, let partition 2 hold protons at 101 and
138 (train 11, split), 112 (train 10), 132 (train 8) and 132 (train 9), and
partition 3 protons at 124 (train 12) and 142 (train 13), all of quality 0xC.
Pair 138 and 124 is 14 apart and pair 101 and 124 is 23 apart, so 138 and 124
merge into one proton at 124 with train 11, and the primitives are 101, 112,
124 and 132 (train 8). The proton at 138 is partition 2's fifth, so without it the
merge would pair 101 with 124 and lose the proton at 124.

Pipeline and latency
--------------------

The crossing of beats F0 to F3 is processed as follows. The last column gives
the edge that registers each stage's result.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - clock
     - result at
   * - west input register
     - hit_input
     - clk_fast
     - F1 to F4
   * - table read, partial products, final add
     - walk_correction
     - clk_fast
     - F4 to F7
   * - crossing record complete
     - crossing_record
     - clk_fast
     - F7
   * - hand-off
     - crossing_record
     - clk_half
     - F8
   * - bar select and clustering
     - train_cluster
     - clk_half
     - F10, F12
   * - assignment search, best score, proton time
     - assignment_search
     - clk_half
     - F14, F16, F18
   * - key order, ``cand_data`` port register
     - candidate_select
     - clk_half
     - F20, F22
   * - top input register
     - boundary_merge
     - clk_half
     - F24
   * - duplicate merge
     - boundary_merge
     - clk_half
     - F26
   * - four earliest of all slots
     - proton_sort
     - clk_half
     - F28, F30
   * - primitive register
     - primitive_output
     - clk_bx
     - F32
   * - ``trig_prim`` port register
     - primitive_output
     - clk_bx
     - F36

The primitives of a crossing leave on the clk_bx edge F36, exactly 9 clk_bx
cycles after the edge that samples its beat 0 and 8.25 cycles after its last
beat, against the 10 allowed. The testbench reports 9 (rounded up from the
last beat). The last clk_bx register is the reserve that a stage added for
timing would replace. ``cand_data`` of a crossing changes at F22 and holds
until F26, and the top samples it at F24.

Partition units
---------------

.. list-table:: Estimated cells at ``SCORERS`` = 8
   :header-rows: 1

   * - unit
     - function
     - clock
     - cells
   * - hit_input
     - west registers, beat count, strobe check
     - clk_fast
     - 300
   * - walk_correction
     - two lanes, shape table, gain and offset
     - clk_fast
     - 4,100
   * - crossing_record
     - eight corrected hits, raw record, hand-off to clk_half
     - both
     - 1,000
   * - train_cluster
     - bar select, four trains, outlier rejection, mean
     - clk_half
     - 2,000
   * - assignment_search
     - candidate scoring and select
     - clk_half
     - 6,600
   * - candidate_select
     - every proton of the partition in key order
     - clk_half
     - 800
   * - hit_buffer
     - three SRAMs, write and read slots, four-event buffer, event words
     - clk_half
     - 2,800
   * - partition_config
     - configuration decode, tables' write ports, status
     - clk_fast
     - 500

``hit_input`` counts beats from its own strobe. Its first strobe after reset
starts the count, and a later strobe outside beat 0 sets the partition's
strobe error bit without moving the count. The first synthesis counts the
cells, and ``SCORERS`` is then set within 4 to 8 to come nearest to 17,000
cells per partition.

The three SRAMs are ``RM_IHPSG13_1P_256x64_c2_bm_bist`` behind the
``sram_256x64`` wrapper, which ties the BIST pins off, sets A_DLY to 1 and
A_BM to all ones. clk_half has two edges per crossing: the write slot at F0
and the read slot at F2. Each SRAM is written once and read at most once per
crossing, so a read and a write never meet.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - clock_divider
     - 2-bit counter, start flop, strobe compare, ``clock_mux`` test bypass of both divided clocks and of hclk
   * - reset_control
     - reset synchronizers for clk_fast, clk_half and clk_bx, the synchronizer of ``rst_n`` into hclk,
       test bypass, the start of crossing 0, the crossing counter
   * - ahb_slave
     - AHB-Lite slave on hclk, held address, data and direction, request and acknowledge
   * - config_bridge
     - clk_fast side of configuration, top registers, broadcast bus to the partitions
   * - boundary_merge
     - top input register of the candidates, duplicate merge at the three boundaries
   * - proton_sort
     - four earliest of the merged slots
   * - primitive_output
     - clk_bx registers of the four primitives, empty before crossing 0
   * - l1_readout
     - accept register, event slots, header queue, readout engine, ``ro_data`` port

Ring buffer and readout
-----------------------

The crossing counter numbers crossings from 0 at the start (see resets) and
runs modulo 256 on ``crossing_number``. Crossing m is written at its write
slot F12, that is at clk_bx edge 3 counted from its own beat 0. An accept
sampled at the clk_bx edge of crossing k names crossing m = k - L, where L is
the LATENCY register. Every partition reads the named crossing in the read
slot six clk_fast cycles after that edge (F6 of crossing k) into its
four-event buffer of flops, and the top queues the header beside it.

The legal range of L follows from these two slots.

* Lower end: the write of m at 4m + 12 must come before the read at 4k + 6, so
  k - m > 1.5 and L is at least 2.
* Upper end: crossing m + 256 rewrites the slot at 4m + 1036, which must come
  after the read, so k - m < 257.5. The 8-bit register reaches 255 first, so
  L is at most 255, which is 6.36 us of the ring's 6.39 us.

A LATENCY write whose 32-bit write data lies outside this range is answered
with ERROR and leaves the register unchanged.

The readout engine streams the 25 words of the oldest held event at one word
per clk_half cycle while ``ro_ready`` is high, and starts the next event on
the following cycle, so back-to-back events leave no gap. One event per 25
clk_half cycles is 12.5 crossings, so accepts are sustainable at one every 13
crossings. A stall of ``ro_ready`` only fills the four event slots. An accept
sampled at clk_bx edge A is dropped when four accepted events are still held
after the transfers made up to and including edge A. A dropped accept is
counted in the DROPPED register and in the next accepted event's header.

An accept at crossing k with k < L names a crossing from before crossing 0.
Its event is sent with the unwritten flag and zero hit words, because the ring
then holds hits from before the reset or power-up contents.

Configuration
-------------

The AHB-Lite slave holds the address, data and direction of an access, raises
a level request, and waits with HREADYOUT low. A two-flop synchronizer brings
the request into clk_fast. The config bridge then performs the access and
raises the acknowledge, which a two-flop synchronizer brings back to hclk; the
slave ends the transfer and drops the request, and the bridge drops the
acknowledge after it sees the request low. The wait states that this
four-phase handshake inserts are given in the interface description (section
AHB-Lite slave).

The bridge serves a request only after it has seen the request low since its
own reset ended, so an access in flight across a reset of either side is
completed once or answered with ERROR, never repeated. The held address, data,
direction and returned read data have no reset and change only when a new
access starts, so a reset that falls on a handshake can never leave the other
side sampling half-cleared bits.

Table and window writes go out on a registered broadcast bus, one ``cfg_valid``
per partition. A shape or outlier-window write goes to all four partitions at
once, a gain or offset write to the partition that owns the channel. The
bridge acknowledges a write only after the partitions have applied it, and a
read after the partition's read data has come back, both after a fixed number
of clk_fast cycles.

A table write reaches the hits at a fixed clk_fast edge. We count from S, the
first clk_fast edge at which the bridge's request synchronizer samples the
request high. The bridge takes the access at S+2 and drives the partition bus
at S+3, the partition registers the bus at S+4, and the entry changes at S+5.
A lane reads the tables two edges after its west register has sampled the hit,
so a hit sampled at the west port on S+4 or later uses the new entry, and a
hit sampled on S+3 or earlier uses the old one. For example, if S is F3 of one
crossing, beats 0 to 2 of the next crossing use the old entry and its beat 3
uses the new one. For a write the slave raises the request on the hclk edge
that ends the first cycle of the data phase, unless the acknowledge of the
previous access is still seen high (as in the first hclk cycles after either
reset), and S is then the first clk_fast edge after that hclk edge. On silicon
the synchronizer can add one edge.

Resets
------

``rst_n`` resets the clk_fast, clk_half and clk_bx domains. It asserts
asynchronously everywhere and releases through the synchronizers in
``reset_control``. ``hresetn`` resets the hclk domain. AHB-Lite already
releases it in step with hclk and lets a master start a transfer in the first
cycle after, so the hclk registers take it directly, timed as an AHB input. In
test mode the synchronizers are bypassed and the resets follow the ports.

Release of ``rst_n``
~~~~~~~~~~~~~~~~~~~~

The clk_fast synchronizer releases on the second clk_fast edge after ``rst_n``
rises (a third may be needed on silicon), and each partition retimes its
resets by one flop, so the partitions leave reset on the third edge and all
four in the same cycle. The first ``bx_strobe_1`` sampled on the fourth
clk_fast edge after ``rst_n`` rises, or later, starts the dividers as above.
The clk_half and clk_bx synchronizers then release on their second edges, and
crossing 0 is the crossing whose beat 0 falls on the third rising edge of
clk_bx, that is eight clk_fast cycles after the dividers start. From crossing 0
on, the block is running.

Hits of crossings before crossing 0 are ignored: their primitives are empty
(the ``trig_prim`` ports stay zero until F36 of crossing 0) and they are never
counted as written. Accepts sampled before crossing 0's beat-0 edge are
ignored.

Minimum lengths
~~~~~~~~~~~~~~~

* ``rst_n``: at least 16 clk_fast cycles (99.8 ns) and three hclk periods,
  with hclk at 50 MHz or slower. Every functional register clears
  asynchronously, and the dividers stop at once, so no clock is needed to
  clear the core. The length is set by the hclk side, which must see the core
  in reset so that an access waiting on the old handshake is answered with
  ERROR. Its synchronizer needs the reset across two hclk edges after one
  whole period, which at 50 MHz is 60 ns and lies inside the 16 clk_fast
  cycles.
  A shorter pulse that the hclk synchronizer misses leaves an access that was
  waiting on the old handshake waiting for good, because the bridge serves
  a request only after it has seen it low since its reset.
* ``hresetn``: 4 hclk cycles (80 ns). While it is asserted the request is low,
  and the clk_fast side must see that and drop its acknowledge before the
  slave can start anew: two synchronizer stages and one cycle of the bridge
  (about 19 ns) plus the 6.0 ns bound of the crossing, then the acknowledge
  synchronizer's own two stages on hclk, about 65 ns in all.

A reset of one side alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone clears the tables, windows, latency, counters, event slots and
the trigger pipeline, stops the dividers and drives ``ro_valid`` and the
primitives low. While it is asserted, and for the first two hclk edges after
it rises, an AHB access is answered with ERROR and has no effect. On the third
edge it may be answered either way, and from the fourth it is served. An
access that was already in the bridge when ``rst_n`` asserted is answered with
ERROR.

``hresetn`` alone returns the slave to idle with HREADYOUT high and leaves
every table, window and count unchanged. An access whose request the bridge
had already taken is completed once, with the held data, and its answer is
discarded. The next access waits until the acknowledge of the old one has
fallen.

Scan and clock gating
---------------------

The design has full scan with ``sg13g2_sdfrbp`` and ``sg13g2_sdfrbpq`` flops,
stitched by location. Each partition has four chains (``scan_in[3:0]``,
``scan_out[3:0]``), and the top has eight (``scan_in[7:0]``,
``scan_out[7:0]``), which run through the partitions' chains so that the eight
are within 10% of each other. The scan setup arc of these flops has no
condition on the scan enable, so scan paths are timed in func too. Each top
chain therefore starts and ends on an hclk register beside the south scan
ports, and in func the scan ports are timed against hclk with 10 ns. No chain
ends on the first stage of a synchronizer.

Top chain 2p + j runs from ``scan_in[2p+j]`` through the hclk registers dealt
to it, a lockup latch, the top's clk_fast-family registers of its band, and
chains 2j and 2j + 1 of ``partition_p``, and back to one more hclk register
before ``scan_out[2p+j]``. The bands split the column by height, north to
south for ``partition_0`` to ``partition_3``, so each pair of chains takes the
top registers nearest its partition. The lockup latch (``sg13g2_dllrq_1``,
open while its hclk register's clock is low) holds each bit for half a shift
cycle. In shift the test muxes put clk_fast on the hclk registers through a
short tree of their own, which can reach them before the clk_fast tree
reaches the column and partitions, so without the latch the first clk_fast
register could take the new bit in the same edge. At the tail the order is
the safe one (the later clock launches).

Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with
``scan_en`` on the test enable. The shape, gain and offset tables, the
assignment search and the event word registers are gated. Scan ports stand in
the RTL, with outputs tied low until the chains are stitched.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's port delays count from the mean clock arrival at its
registers, like the top's. The top's side of a partition port is a column
register, up to 1.3 mm of buffered wire and the 0.5 ns skew allowance, about
1.9 ns on clk_fast at the slow corner. Giving the top 60% of each period
leaves the partition 40%, which is ample against a register beside the pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay (ns)
   * - ``hit_data``, ``bx_strobe`` (in)
     - clk_fast
     - 3.0 (the top's 2.5 plus the west strip's buffer and wire)
   * - ``cfg_`` inputs, ``rst_fast_n``, ``scan_in``
     - clk_fast
     - 3.74
   * - ``cfg_rdata``, ``status_``, ``scan_out``
     - clk_fast
     - 3.74
   * - ``crossing_number``, ``evt_`` inputs, ``rst_half_n``
     - clk_half
     - 7.49
   * - ``cand_data``, ``evt_word``
     - clk_half
     - 7.49
   * - every port in shift
     - the 40 ns scan clock
     - 10.0

Drivers are ``sg13g2_buf_8`` on the clock ports and ``sg13g2_buf_2`` elsewhere,
and every output drives 15 fF, as at the top.

Floorplan
---------

The outline is 2,074 by 3,320 um (1.6 to 1), origin at the south-west corner.
The partitions are 1,746 by 792 um each, at x = 30, stacked from y = 30
(``partition_3``) to y = 2,496 (``partition_0``) with 30 um channels between
them, all in R0. A 30 um strip along the west edge holds the top's port
buffers for the hit buses. The east column, 288 um wide from x = 1,786 to the
east edge, holds the top's logic: the clock root and dividers at mid height (y
near 1,659, level with the channel between ``partition_1`` and
``partition_2``), the merge, sort, primitive and readout logic around them,
and ``ahb_slave`` at the south end beside the AHB and scan ports.

Inside a partition two SRAMs lie along the north edge in R0 with their pins
facing south, and the third along the south edge at the east end in MX with
its pins facing north, so all pins face the logic band between them. Halos are
25 um on the pin side and 10 um elsewhere. Hits enter at the middle of the
west edge and flow east through correction, record, clustering and search.
Every other partition pin faces the column on the east edge, and every
partition port is registered next to its pin.

Utilization is the placed standard-cell area (scan flops, gates and repair
buffers in; fill, decap and taps out) over the core area less the SRAMs and
their halos, measured after detailed placement before the clock tree, with a
target of 52% in each partition.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 674aeb5, with ``SCORERS`` at 4. The full runs of
both levels to GDS called for no further RTL change: every miss they showed
was mended in the flow, the constraints or the testbench. From freeze on, an
RTL change needs a reason from a report, a review finding or a failing test,
and coverage runs in CI.

Freeze outline
~~~~~~~~~~~~~~

The outline was set at RTL freeze from the areas measured in the placement
and routing runs (see the run records). The first outline (1,920 by 3,072 um,
partitions of 1,660 by 730 um) gave 61% utilization, because ``train_cluster``
came out near five times its estimate. We kept the logic and grew the outline
instead.

The partition area follows from 52% utilization with about one point of
margin for the tree and repair. The column width follows from the top's own
cell area. A column sized for 50% utilization (204 um) could not be routed:
its sort and merge logic and the buses from the four partitions need long
vertical wires, and global routing overflowed on Metal2 and Metal4 (run T5).
The column is therefore sized for 35% utilization at placement. The 1.6 ratio
is then kept by moving the partition width and height together.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - partition cell area
     - measured at placement, scan flops in
     - 528,518 um2
   * - SRAMs with halos, as the utilization check counts them
     - measured, three per partition
     - 347,004 um2
   * - partition free area
     - 528,518 / 0.51
     - 1,036,000 um2
   * - partition outline
     - width x height = 1,036,000 + 347,004 um2, with the ratio below
     - 1,746 x 792 um
   * - logic band height
     - 792 - 2 x (118.78 + 25) um
     - 504 um
   * - top cell area
     - measured at placement, scan flops in
     - 334,849 um2
   * - die height
     - 4 x 792 + 3 x 30 um channels + 30 + 32 um margins
     - 3,320 um
   * - column width
     - 334,849 um2 / (0.35 x 3,320 um)
     - 288 um
   * - die width
     - 30 + 1,746 + 10 + 288 um
     - 2,074 um
   * - ratio
     - 3,320 / 2,074
     - 1.60
   * - die area
     - 2,074 x 3,320 um
     - 6.89 mm2

The width cannot go below about 1,630 um (two SRAMs and their gap), so a
smaller partition would take a taller and narrower outline with a wider
column.

The table is the derivation at the freeze. With five candidates a partition
the top's cells in the column are 351,642 um2 at placement, 36.2% of it,
and 39.7% after the tree and repair against the 40% allowed (run T16); the
rule above would ask for a column of about 303 um. The outline stays as
frozen, since the die-area goal holds it. The column's tree is built of
sg13g2_buf_8 below a sg13g2_buf_16 root.

Power
-----

Partitions use Metal1 to Metal5 for signals. Their grid is Metal1 rails,
Metal5 stripes (also across the SRAMs' Metal4 supply pins) and TopMetal1
stripes, with the partition's supply pins on TopMetal1. The top routes signals
up to TopMetal1 and has TopMetal2 stripes for power, joined to the partitions'
TopMetal1 where they cross. The static IR-drop limit of 3% per rail is shared
out as 2.0% inside a partition and 1.0% in the top's grid.

Clock tree
----------

The clk_fast port is on the east edge at mid height. The dividers are clocked
from an early branch of clk_fast near the root, and the clk_fast tree is
delayed to match the divider and mux, so that clk_fast and clk_half arrive at
each partition's clock pins within 100 ps of each other. Trunks of equal
length run north and south in the column to the clock pins at mid height on
the east edge of each partition. Inside a partition the clk_fast and clk_half
trees are built separately and then matched at their roots.

At the top the tree builder makes one tree per clock net, and the project's
scripts relate them. Before the tree, each clock's registers in the column
move behind a register root buffer, so that they get a tree apart from the
partitions' clock pins. After the tree, the counter, the start flop and both
clock gates move to a buffer of their own on the clk_fast port net (the early
branch), and each register root moves up to its clock's root net. Delay
buffers then go ahead of each tree's root: the trees to the partitions' pins
are brought to one arrival, and each register tree to that arrival plus the
partition's own clock latency for that clock (read from the partition's slow
timing view), so that a column register sees the clock when the partition's
registers do. clk_bx registers go with clk_half's. Last, the earlier of each
partition's clk_fast and clk_half pins gets strong buffers until the two are
within 50 ps. The tree builder's own latency balancing is switched off,
because across the divided clocks it strung over a hundred delay buffers and
left clk_half 5 ns behind clk_fast (see the run records).

In shift the test muxes put clk_fast on every register. The test inputs of
the clk_half and clk_bx muxes are taken from the early branch, so that in
shift the column's divided-clock registers see clk_fast when its clk_fast
registers do (the repair after routing makes this connection). The host mux
puts clk_fast on the hclk registers, and the hclk tree's root is delayed
until they see it when the column's clk_fast registers do. Both arrivals are taken through the mux's clk_fast input. The
strobe error flag stays on the main tree, and hold repair delays its inputs
from the early branch.

The trims match each partition's two clock pins on estimated parasitics. After
routing they were up to 0.16 ns apart (run T7), so the partition's flow
repairs hold between clk_fast and clk_half with 0.25 ns of uncertainty in
place of 0.05 ns.

Parasitics and the last repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command reads one extraction at every corner, with its
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, and
extraction gives the vias the technology LEF's resistance. The flow's
estimates take both at the top. The partition's timing views are written from
its extraction at each corner's scale. After routing, the top is repaired
once more on its own extraction, read at those scales: the shift-mode hold
misses are listed in shift, and in func their endpoints get delay cells, then
slew, capacitance, setup and hold are repaired, the new and resized cells are
legalized with every other cell fixed, and the changed nets are routed again.
Setup is repaired once more on placement estimates, because the resizer times
the nets that it makes on wire-load models. The electrical repair lifts the
case analysis of ``test_mode``, whose net the resizer would otherwise leave
alone. Port nets and their buffers are left as routed. Three such passes run,
since each pass's routing and antenna diodes can leave new misses.

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - skew within a domain
     - 0.6 ns
   * - skew between clk_fast and a divided clock at crossing registers
     - 0.5 ns
   * - insertion from the block port, clk_fast
     - 5.1 ns
   * - insertion from the block port, divided clocks
     - 5.6 ns
   * - static IR drop, per rail
     - 3% (2.0% partition, 1.0% top)

All of these are measured flat over both levels by the project's own scripts.

Verification
------------

The reference model is a transaction-level SystemVerilog package beside the
testbench. It takes
the hits of each crossing, the tables and windows, and the accepts, and gives
the primitives of each crossing and the words of each event. The self-checking
top-level testbench drives the ports, checks every primitive in its exact
clk_bx cycle, every event word and every AHB response against the model, and
has a watchdog. Its runs are listed with the design review
table. The workload run prints the figures
``crossing_cycles``, ``event_cycles``, ``latency_bx`` and ``lost_hits``.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - what it drives and checks
   * - ``workload``
     - eight hits per partition every crossing, an accept every 13 crossings, ``ro_ready`` high;
       prints the four figures
   * - ``resets``
     - each reset alone in mid-traffic, then a write and a read in the first cycle after it ends;
       then a quiet session in test mode with the resets taken from the port
   * - ``reset_min``
     - both resets at their minimum length, alone and together, in each hclk cycle of a transfer,
       from random traffic and tables, checked by read-back
   * - ``stall``
     - ``ro_ready`` throttled and held low with accept bursts at L = 2 and L = 255
   * - ``unwritten``
     - accepts naming crossings before crossing 0, from power-up and after ``rst_n``
   * - ``occupancy``
     - (3,1,1,1), (8,0,0,0), four double-occupied trains and random split trains
   * - ``strobe``
     - every release phase of ``rst_n`` against the strobe, strobe errors and their clear
   * - ``tables``
     - every table entry and channel written and used, unmapped addresses, writes in traffic,
       every shape entry written among hits that use it in every beat
   * - ``merge``
     - boundary duplicates, equal quality, one proton near two, a boundary train's fifth proton,
       negative times
   * - ``boundary_cut``
     - the two cases where a partition's fifth proton changes the boundary pairing (the example
       above, and the same start with MERGE_WINDOW at 1023), checked against stated primitives
   * - ``overflow``
     - accept bursts with ``ro_ready`` high and low, header count saturation, counter reads
   * - ``random``
     - random traffic, configuration, bad transfers and both resets

Every run checks the exact clk_bx cycle of every primitive. Both resets start
high and fall after four clk_fast edges, so that every reset net has a real
falling edge whatever state the registers start in, and the primitives and
the readout port are judged from the first clk_bx and clk_half edge after the
power-up reset (F4 of the divider start). A simulator runs an asynchronous
reset only on an edge, so before that edge a register on a stopped divided
clock can still hold its start value in gate-level runs from random states,
where silicon holds it in reset. ``SCORERS`` is
taken from the package, so the runs test the value that is built (4).
