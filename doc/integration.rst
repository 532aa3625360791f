Crowberry-TOF integration notes
===============================

``crowberry_tof`` is placed on the chip with the TDCs to its west, the
serializers to its east and the AHB-Lite fabric to its south. It takes one
clock at 160.32 MHz (``clk_fast``) and the 50 MHz bus clock (``hclk``), makes
its 80.16 and 40.08 MHz clocks itself, and outputs no clock. The chip clocks
its serializers and readout from its own clocks, aligned to the ``clk_fast``
port in the divider phase given below. Port behaviour and the register map
are specified in the Crowberry-TOF interface description, and the design in
the Crowberry-TOF specification.

Every figure below is from the routed top of run T10 and the partition of
run P12, which one ``make signoff`` built from a clean checkout of commit
4c95dbf (release 1.0), on the sign-off command's extracted netlists and
parasitics. Release 1.1 (commit 6b8cc53, runs T11 and P13) built the same
databases (equal checksums of the routed netlists and final databases), and
its sign-off figures, flat timing and hand-off report summary equal these
line for line, but for the partition's views (see Views). These notes
describe release 1.1. The design after it sends every proton of a partition
to the boundary merge (see Known limitations), with the same top ports, and
its runs are in the README. The slow
corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C, both with 5%
derates. ``make handoff-reports`` runs every report behind these figures into
``build/handoff/reports`` and collects their result lines in ``summary.txt``,
and each table below names the summary section it is taken from. To refresh
the notes for a later run, rerun the target and copy the lines across.

Pins
----

The die is 2,074 by 3,320 um with its origin at the south-west corner. Signal
pins are 0.2 um wide and 0.72 um deep, on Metal3 (west and east) and Metal2
(south), in the order of the table from south to north or from west to east,
and each bus has bit 0 at its south or west end. The north edge
has no pins. Coordinates are pin centres along the edge (summary section
``pins``).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - along the edge (um)
   * - west
     - ``bx_strobe_3``, ``hit_data_3[47:0]``
     - Metal3
     - y = 397.32 to 457.80
   * - west
     - ``bx_strobe_2``, ``hit_data_2[47:0]``
     - Metal3
     - y = 1,218.84 to 1,279.32
   * - west
     - ``bx_strobe_1``, ``hit_data_1[47:0]``
     - Metal3
     - y = 2,040.36 to 2,100.84
   * - west
     - ``bx_strobe_0``, ``hit_data_0[47:0]``
     - Metal3
     - y = 2,863.14 to 2,923.62
   * - east
     - ``ro_ready``, ``ro_valid``, ``ro_data[31:0]``
     - Metal3
     - y = 1,353.66 to 1,395.24
   * - east
     - ``rst_n``
     - Metal3
     - y = 1,648.50
   * - east
     - ``clk_fast``
     - Metal3
     - y = 1,657.32
   * - east
     - ``l1_accept``
     - Metal3
     - y = 1,683.78
   * - east
     - ``trig_prim_0[23:0]`` to ``trig_prim_3[23:0]``, in that order
     - Metal3
     - y = 1,695.12 to 1,814.82
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - Metal2
     - x = 1,790.40 to 1,814.88
   * - south
     - ``hclk``, ``hresetn``, ``hsel``, ``hready``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``haddr[15:0]``
     - Metal2
     - x = 1,836.48 to 1,872.48
   * - south
     - ``hwdata[31:0]``
     - Metal2
     - x = 1,912.80 to 1,957.44
   * - south
     - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - Metal2
     - x = 1,989.12 to 2,036.64
   * - west to east
     - ``VSS``, ``VDD``: 81 TopMetal2 straps each, every 41.1 um, across the die
       from the west edge to x = 2,073.6 um
     - TopMetal2
     - y = 7.00 to 3,295.00 (VSS), 17.00 to 3,305.00 (VDD)

Each hit bus sits level with its partition, and the east pins gather around
the clock root at mid height. Bits of ``hrdata`` that no register holds (16,
17, 19, 21, 23 and 26 to 29, 31) are driven by tie cells and always read
zero. The LEF abstract is the reference for every pin shape.

The supply pins are the straps themselves, 4.0 um wide with 6.0 um between a
VSS strap and the VDD strap above it. TopMetal2 is the top metal, and the
abstract blocks every layer over the die, so no chip wiring passes over the
block and the chip's grid can join the straps only at their ends, on
TopMetal2, at the west edge or at the east end 0.4 um inside the die. The
sign-off command's IR analysis takes every strap as fed along its whole
length, so it does not show the drop along a strap (see Power and IR drop).

Signal pins stand on the block's routing tracks, which start at the origin:
Metal1 to Metal5 every 0.48 um in x and 0.42 um in y, TopMetal1 every 2.28
um from 1.64 um, and TopMetal2 every 4.0 um from 2.0 um. Pins of one edge are
at least three tracks apart. The die's width and height are not multiples
of these pitches, so the block keeps its tracks on the chip's only when it is
placed in R0 at an origin on the chip's 0.48 by 0.42 um grid. A mirrored or
rotated placement moves the east and north edges off it.

Port timing
-----------

Every port budget in the specification counts from the mean arrival of its
clock at the registers, as the sign-off command's SDC library takes it
(``at_mean_arrival``, in the sign-off command's timing help). At each corner
the library averages the midpoint of early and late arrival over every
register of the clock in the level's own netlist, and the budget counts from
the clock pin of the one register nearest that mean at every corner, which
the constraints name by ``-reference_pin``. At the top the partitions are
blocks, so their registers are not in the mean. Arrivals count from the
clock edge at the input of the driving cell that the constraints put on the
clock port (``sg13g2_buf_8``), from ``clk_fast`` for the three core clocks
and from ``hclk`` for hclk.

A chip that times the block flat with these constraints lets the library
average over the partitions' registers too, and on run T9 that moved the
clk_fast reference 0.054 ns earlier at the fast corner, and every budget with
it. The chip's constraints should therefore name the reference pins below in
place of sourcing the library (``-clock clk_fast -reference_pin
PIN``). The sign-off command loads one corner a session, so each corner
has its reference register (``make flat-boundary``, run T10):

.. list-table:: Reference registers of the port budgets
   :header-rows: 1

   * - clock
     - func, slow corner
     - func, fast corner
   * - clk_fast
     - ``bridge.latency[4]``
     - ``bridge.merge_window[3]``
   * - clk_half
     - ``merge.candidate_q[343]``
     - ``merge.slots[176]``
   * - clk_bx
     - ``merge.window_delay_q[40]``
     - ``merge.window_delay_q[22]``
   * - hclk
     - ``slave.hrdata[15]``
     - ``slave.hrdata[15]``

In shift the slow corner's clk_fast reference is ``merge.slots[35]``. The
instance names are those of the hand-off netlist, whose flops carry a
suffix such as ``$_DFFE_PN0P_``, and the pin is ``CLK``.

The sign-off command holds every register on a port path within 500 ps of
the mean at every corner. ``make port-arrival`` measures those registers
(summary section ``port_arrival``). A port register is a register whose data
input (D or scan input) is reached from an input port through combinational
logic only, or whose output reaches an output port that way, with the
mode's case analysis applied. The clocks, ``rst_n``, ``test_mode`` and
``scan_en`` carry no budget. ``hresetn`` has the AHB inputs' budget of 11.0
ns against hclk, which times its release at the hclk registers' reset pins.
The budgets assume an ``sg13g2_buf_2`` driving each data input, an
``sg13g2_buf_8`` on each clock port and 15 fF on each output. The chip's
drivers and loads must stay near these, and within the slew ranges of the
timing models (see Views).

.. list-table:: Arrival at the port registers in func (ns)
   :header-rows: 1

   * - clock
     - port registers
     - slow mean
     - slow earliest to latest
     - fast mean
     - fast earliest to latest
   * - clk_fast
     - 196 (west hits and strobes)
     - 3.120
     - 2.900 to 3.447
     - 1.349
     - 1.238 to 1.526
   * - clk_half
     - 50 (readout)
     - 3.246
     - 3.063 to 3.443
     - 1.355
     - 1.271 to 1.463
   * - clk_bx
     - 97 (primitives and accept)
     - 3.247
     - 3.034 to 3.622
     - 1.354
     - 1.255 to 1.504
   * - hclk
     - 49 (AHB and scan)
     - 1.243
     - 1.131 to 1.411
     - 0.523
     - 0.473 to 0.597

The divided clocks' port registers are within 0.13 ns of clk_fast's at both
corners (the report's ``port alignment`` lines check 0.5 ns, the crossing
skew). A chip clock that rises with the ``clk_fast`` port edge is therefore
the reference for the east ports, and the budgets move with the tree by the
same amount at every port of the edge. For example, ``trig_prim`` has 11.2 ns
of output budget on clk_bx, counted from about 3.25 ns after the ``clk_fast``
edge at the slow corner, so the primitives are valid 24.95 + 3.25 - 11.2 =
17.0 ns after the edge that launched them, at the latest.

In shift every register is clocked from the ``clk_fast`` port, and the port
registers (392 of them) arrive on average at 3.100 ns (2.851 to 3.473 ns) at
the slow corner and at 1.318 ns (1.187 to 1.526 ns) at the fast corner. The
early end is the hclk registers of the AHB port, which the shift clock
reaches through the host test mux.

East ports against the chip's clocks
------------------------------------

The serializers and the readout take the east ports on the chip's own 40.08
and 80.16 MHz clocks. To give those windows directly, ``make east-window``
times the east ports against ideal clocks of those periods that rise with the
``clk_fast`` port edge on which the block's clk_bx and clk_half rise (F0 and,
for clk_half, every second edge after it). The block's own budgets and
uncertainty stay applied. An output changes between its earliest and latest
arrival after such an edge and is valid from the latest to the earliest of
the next cycle. An input may change between the two times given after the
edge that launches it, so it must be stable from (latest - period) to the
earliest, counted from the edge that samples it. Both ends can lie after that
edge, since the block samples the input late on its own tree. The chip's side should be timed at
the same corner as the block's (summary section ``east_window``, run T10 with
P12).

.. list-table:: East outputs (ns after the edge)
   :header-rows: 1

   * - port
     - clock
     - slow: changes
     - slow: valid
     - fast: changes
     - fast: valid
   * - ``trig_prim_0``
     - 40.08 MHz
     - 3.706 to 4.987
     - 4.987 to 28.656
     - 1.550 to 2.064
     - 2.064 to 26.500
   * - ``trig_prim_1``
     - 40.08 MHz
     - 3.699 to 5.098
     - 5.098 to 28.649
     - 1.551 to 2.059
     - 2.059 to 26.501
   * - ``trig_prim_2``
     - 40.08 MHz
     - 3.809 to 5.097
     - 5.097 to 28.759
     - 1.550 to 2.062
     - 2.062 to 26.500
   * - ``trig_prim_3``
     - 40.08 MHz
     - 3.795 to 4.769
     - 4.769 to 28.745
     - 1.545 to 1.958
     - 1.958 to 26.495
   * - ``ro_data``
     - 80.16 MHz
     - 3.771 to 4.774
     - 4.774 to 16.246
     - 1.560 to 1.979
     - 1.979 to 14.035
   * - ``ro_valid``
     - 80.16 MHz
     - 3.864 to 4.325
     - 4.325 to 16.339
     - 1.589 to 1.777
     - 1.777 to 14.064

.. list-table:: East inputs (ns)
   :header-rows: 1

   * - port
     - clock
     - slow: may change after launch
     - slow: stable, relative to the sampling edge
     - fast: may change after launch
     - fast: stable, relative to the sampling edge
   * - ``l1_accept``
     - 40.08 MHz
     - 2.352 to 25.918
     - +0.968 to +2.352
     - 1.060 to 24.976
     - +0.026 to +1.060
   * - ``ro_ready``
     - 80.16 MHz
     - 2.004 to 11.361
     - -1.114 to +2.004
     - 0.912 to 11.906
     - -0.569 to +0.912

Sampled at the next edge of an ideal 40.08 MHz clock, the primitives leave
19.85 ns of setup and 1.55 ns of hold at the worse corners. The inputs need
care on hold. The accept register sees its clock about 3.45 ns after the
port edge at the slow corner, so ``l1_accept`` must not change until 2.352
ns after the edge that samples it. A chip flop that launches it on that edge
must add this delay itself. ``ro_ready`` needs 2.004 ns in the same way.

West and south ports
---------------------

The west and south budgets follow from the reference arrivals in the same
way, and no report times them against chip clocks. A budget of D ns on an
input counts from the clock's reference register, which sees its edge R ns
after the port edge. The input may therefore change from R to R + D ns after
each port edge and must be stable for the rest of the cycle. Taking R as
the mean arrival at the port registers above (the reference register lies
near it, but its own arrival is not reported), the windows are:

.. list-table:: West and south inputs, estimated (ns after the port edge)
   :header-rows: 1

   * - ports
     - clock, budget
     - slow: may change
     - fast: may change
   * - ``hit_data_p``, ``bx_strobe_p``
     - clk_fast, 2.5
     - 3.12 to 5.62
     - 1.35 to 3.85
   * - AHB inputs, ``hresetn``
     - hclk, 11.0
     - 1.24 to 12.24
     - 0.52 to 11.52

A TDC output launched by a flop on the ``clk_fast`` port edge must
therefore hold for about 3.1 ns at the slow corner and 1.35 ns at the fast
corner, which the chip meets by clocking the TDC's output flops from a tree
of about the block's insertion delay or by delay on the hit bus. Outputs on
hclk (10.0 ns) change between R and R + 10 ns after each hclk port edge.
These windows are estimates: the port registers of a clock spread by up to
0.55 ns (table above), and no report times the west and south ports against
chip clocks.

Resets
------

``rst_n`` resets the clk_fast, clk_half and clk_bx domains. It asserts
asynchronously and is released inside the block through a synchronizer per
clock. ``hresetn`` resets the hclk domain and is taken as an AHB-Lite reset,
released in step with hclk, so a transfer may start in the first cycle after
it. Both clocks must run during both resets.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - reason
   * - ``rst_n``
     - 16 clk_fast cycles (99.8 ns) and three hclk periods
     - the hclk side must see the core in reset across two hclk edges after a
       whole period, so that an access waiting on the handshake is answered
       with ERROR
   * - ``hresetn``
     - 4 hclk cycles (80 ns)
     - the clk_fast side must see the request fall and drop its acknowledge,
       and the acknowledge must pass its own synchronizer (about 65 ns)

A shorter ``rst_n`` pulse is a hazard. If the hclk synchronizer misses it,
an AHB access that was waiting on the old handshake waits for good
(HREADYOUT stays low), because the clk_fast side serves a request only after
it has seen it low since its own reset. The chip's reset generator must
therefore hold ``rst_n`` low for at least 16 clk_fast cycles and three hclk
periods, with hclk running at 50 MHz or slower.

After ``rst_n`` rises the sequence is as follows, with edges counted on
clk_fast from the rise.

#. The clk_fast synchronizer releases on the second edge (on silicon possibly
   the third), and the partitions leave reset one edge later, all four in
   the same cycle.
#. The first ``bx_strobe_1`` sampled on the fourth edge or later starts the
   dividers (see below). Until then clk_half and clk_bx are stopped low.
#. The clk_half and clk_bx synchronizers release on their second edges, and
   crossing 0 begins eight clk_fast cycles after the dividers start.
#. From crossing 0 the block runs. Hits and accepts before it are ignored,
   and the primitives stay zero until crossing 0's own primitives leave.

An AHB access whose address phase is sampled while ``rst_n`` is low, or on
the first or second hclk edge after it rises, is answered with ERROR. On the
third edge either answer can come, and from the fourth it is served. While
``rst_n`` is low the dividers are stopped, ``ro_valid`` is low and the
primitives are zero. ``hresetn`` alone leaves every table and register as it
was. In test mode the synchronizers are bypassed and the resets follow the
port.

Bunch strobe and divider phase
------------------------------

The TDCs drive all four ``bx_strobe_p`` alike, high in beat 0 of every
crossing and low in beats 1 to 3. We call F0 the clk_fast edge that samples
beat 0 at the west registers and Fk the edge k cycles later. Only
``bx_strobe_1`` phases the dividers: it is registered twice in
``partition_1``, once in the column and once more beside the counter, so the
first strobe that starts them reaches the counter at F3, and clk_half and
clk_bx rise first at F4, the next beat 0. From then on clk_bx rises at every
F0 and clk_half at every F0 and F2.

The chip's 40.08 MHz bunch clock for the serializers must therefore rise with
the ``clk_fast`` port edge that samples beat 0, and its 80.16 MHz readout
clock with that edge and the one two cycles later. The primitives of a
crossing leave at its F36, 9 clk_bx cycles after its beat 0 and 8.25 after
its last beat, and hold for one clk_bx cycle. The bench measures 9 clk_bx
cycles (``latency_bx``, summary section ``bench``, runs T10 and P12).
``l1_accept`` is sampled at every F0 and names the crossing L crossings
earlier.

The dividers never follow a later change of phase. A strobe of
``bx_strobe_1`` outside beat 0 sets STATUS bit 4, and one of ``bx_strobe_p``
outside that partition's beat 0 sets STATUS bit p. Neither moves a count, so
a new phase needs ``rst_n``.

Registers
---------

The register map, with reset values, bit fields, wait states and the
responses to bad transfers, is in the interface description (section AHB-Lite
slave). Only word transfers to these addresses are served.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
   * - 0x0000
     - ID (0x43540001)
     - read
   * - 0x0004
     - LATENCY, L from 2 to 255
     - read, write
   * - 0x0008
     - MERGE_WINDOW
     - read, write
   * - 0x000C
     - OUTLIER_WINDOW
     - read, write
   * - 0x0010
     - STATUS
     - read, write 1 to clear
   * - 0x0014
     - DROPPED
     - read
   * - 0x0018
     - EVENTS
     - read
   * - 0x0100 to 0x01FC
     - SHAPE[0] to SHAPE[63]
     - read, write
   * - 0x0200 to 0x02FC
     - GAIN[0] to GAIN[63], one per channel
     - read, write
   * - 0x0300 to 0x03FC
     - OFFSET[0] to OFFSET[63], one per channel
     - read, write

Scan
----

The block has full scan in eight chains, each from ``scan_in[i]`` to
``scan_out[i]`` on the south edge. Shift runs at 25 MHz on the ``clk_fast``
port with the dividers and the hclk source bypassed, so one clock reaches
every register. Capture uses the same clocking at the same speed and is not
timed at sign-off.

.. list-table::
   :header-rows: 1

   * - signal
     - shift
     - capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``clk_fast``
     - 40 ns period
     - 40 ns period
   * - ``rst_n``, ``hresetn``
     - 1 (a low level clears the flops, since test mode takes the resets
       straight from the ports)
     - 1
   * - ``hclk``
     - unused
     - unused
   * - ``scan_in``, other inputs
     - driven within 10 ns of the edge
     - driven within 10 ns of the edge
   * - ``scan_out``, other outputs
     - valid 10 ns before the next edge
     - valid 10 ns before the next edge

The 10 ns budgets count from the shift clock's reference register, as in
func. ``scan_en`` and ``test_mode`` are held constant by case analysis in
both sign-off modes, so their own switching is timed in neither. The flow
builds the ``scan_en`` tree to reach every flop within 30 ns of the port
(implementation constraints), so ``scan_en`` must change within 10 ns after
a ``clk_fast`` edge and then stay for a whole 40 ns cycle before the edge
that shifts or captures. ``test_mode`` selects the clocks at plain mux cells
and can glitch them, so it may change only with ``clk_fast`` and ``hclk``
stopped low, and ``rst_n`` must be pulsed after the block leaves test mode,
since the dividers are phased only at reset.

The scan description (``LEVEL_scan.stil``) gives the chains and a shift
procedure with a 40 ns cycle in which inputs change at 0 ns, ``clk_fast``
rises at 20 ns and outputs are compared at 15 ns. Its inputs therefore
change 20 ns after the previous edge, 10 ns later than the constraints'
budget. Shift setup slack at the slow corner (+16.47 ns) covers the
difference, and hold gains by it. The description holds no capture
procedure, which the pattern generator adds from the settings above. Each top chain starts and ends on an hclk register
beside the south scan ports, then runs through a lockup latch, the column
registers nearest its partition and two chains of that partition, so chain
2p + j takes chains 2j and 2j + 1 of ``partition_p``. The lockup latch holds
each bit for half a cycle and adds no shift cycle. A load takes as many shift
cycles as the longest chain has flops (summary section ``scan_chains``, from
the flow's stitching reports of T10 and P12).

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - of which top registers
   * - 0, 4, 6, 7
     - 2,171
     - 237
   * - 1, 2, 3, 5
     - 2,172
     - 238

Every partition chain has 967 flops, and the eight top chains hold 17,372
flops in all. ``make scan-top`` shifts random bits through every chain of the
T10 netlist in simulation, and all eight arrived after exactly their length.
That simulation takes about 12 minutes and is not part of
``handoff-reports``.

SRAM test pins
--------------

Each partition holds three ``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros, twelve
in the block, behind the ``sram_256x64`` wrapper. The wrapper ties every BIST
pin inactive and sets the two configuration inputs.

.. list-table::
   :header-rows: 1

   * - pin
     - tied to
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - 0
   * - ``A_BIST_ADDR[7:0]``, ``A_BIST_DIN[63:0]``, ``A_BIST_BM[63:0]``
     - 0
   * - ``A_DLY``
     - 1
   * - ``A_BM[63:0]``
     - all ones (every bit written)

No port of the block reaches the BIST pins, and the macros are not in the
scan chains. A pattern generator must treat them as black boxes with unknown
outputs. The only test of the memories from the chip is functional: hits
written into the ring and read back in events through ``l1_accept`` and the
readout port.

Power and IR drop
-----------------

Power is the sign-off command's analysis of the bench's workload run (eight
hits per partition every crossing, an accept every 13 crossings, ``ro_ready``
high) at the typical corner, 1.2 V and 25 C. The activity comes from a run
without cell delays, so glitch power is left out. IR drop is static, with
ideal supplies at each level's pins (summary section ``power``, runs T10 and
P12, and ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - quantity
     - top (T10)
     - each partition (P12)
   * - power at the workload
     - 181.2 mW, with the four partitions
     - 40.35 mW
   * - of which clock network
     - 8.31 mW (top's own)
     - 13.38 mW
   * - of which SRAMs
     - in the partitions
     - 4.73 mW
   * - leakage
     - 0.005 mW (top's own)
     - 0.009 mW
   * - static IR drop, VDD
     - 0.156% (1.87 mV), limit 1.0%
     - 0.154% (1.84 mV), limit 2.0%
   * - static IR drop, VSS
     - 0.146% (1.75 mV), limit 1.0%
     - 0.137% (1.65 mV), limit 2.0%

The top's own logic takes 181.2 - 4 x 40.35 = 19.8 mW. At 1.2 V the block
draws about 151 mA, through 81 TopMetal2 straps on each supply. The two
levels' drops add to at most 0.31% against the specification's 3% per rail,
and the chip's own grid adds its drop to that.

Both figures take every strap as fed along its length. Fed from its west
end alone, a strap adds the drop of its own length, which we estimate by
hand: 2,073.6 um of 4.0 um TopMetal2 at the kit's 0.0145 ohm per square is
7.5 ohm, and with 151 mA shared evenly by 81 straps and drawn evenly along
them, the far end sits I R / 2 = 7.0 mV (0.59%) below the feed. Fed from both
ends it is I R / 8 = 1.8 mV (0.15%). The estimate leaves out the lower
grid's share of the current and the partitions' larger share of the load in
the west, so it errs high, and with it the total stays within 3% per rail.
The chip should still feed the straps from both ends where it can.

Views
-----

``make handoff`` writes the views of both levels to ``build/handoff`` with a
manifest of sizes and checksums, and reads each of them in OpenROAD and
OpenSTA around a small wrapper. The README lists how each is made.

.. list-table::
   :header-rows: 1

   * - view
     - files, for each level
     - use
   * - layout
     - ``LEVEL.gds`` (the top's holds the partitions and SRAMs)
     - chip assembly
   * - abstract
     - ``LEVEL.lef``, supply pins on TopMetal1 (partition) and TopMetal2 (top)
     - chip placement and routing
   * - timing models
     - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``, both levels in both
       modes (in release 1.1 the top's in func mode only)
     - chip timing with the block as a cell
   * - netlist and parasitics
     - ``LEVEL.v``, ``LEVEL_CORNER.spef``
     - flat chip timing
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, written flat
     - the block's own flat timing
   * - scan
     - ``LEVEL_scan.stil``
     - pattern generation and test

The SRAMs' Liberty in the kit gives ``A_DOUT`` a ``max_capacitance`` of
6.4e-14 in a library whose capacitance unit is the pF, which stops OpenROAD's
repair (RSZ-0169) and makes every load a violation. The flow reads copies
that state the intended 0.064 pF (``make`` writes them to ``build/flow/sram``
from the kit's files), and a chip flow that reads the partition's netlist
needs the same correction. The kit has the SRAMs' fast model at -55 C where
the cells' is at -40 C, and the fast corner pairs the two.

Each SPEF file is the sign-off command's own extraction of the level at that
corner, the file that its timing read (release 1.1 handed off the flow's
extraction, scaled). The corner's capacitance scale is in its unit (C_UNIT
1.12 PF slow, 1 PF typical, 0.88 PF fast), and resistance is not scaled. The
divider is ``|``, because the flat netlists keep ``/`` inside net names (such
as ``hit_buffer/net14049``), so a reader must take the divider from the
file. The typical corner is 1.2 V and 25 C.

Each timing model is merged from 15 models written at five input slews
(0.02 to 1.8 ns) and three clock slews (0.03 to 0.35 ns). Setup and hold
values are timed with the block's 5% derates and without clock uncertainty,
so the chip applies its own uncertainty and no further derate to them.
Clock-to-output arcs are not derated, and the chip's derates apply to them as
to any cell. Each output has one arc for its longest path, so hold through
the model can read up to 0.06 ns better than flat timing (partition views,
``make flat-boundary``).

The partition is characterized twice at each corner, with ``test_mode`` at 0
and at 1. With ``test_mode`` at 1 its flops take ``rst_fast_n`` and
``rst_half_n`` through the test bypass, so recovery at those two pins is
3.3 ns (``rst_fast_n``) and 4.9 ns (``rst_half_n``) longer at the slow
corner than in func (P13's views), where they reach one retiming flop each. The two
characterizations differ in no other arc. In the partition's models every
arc of those two pins is given twice, with ``when : "!test_mode"`` and
``when : "test_mode"``, so a tool that holds ``test_mode`` by case analysis
times each mode with its own arcs, and one that leaves it free takes the
worse. All arcs between the reset pins and their clocks are conditional,
since OpenSTA disables an arc without a condition between two pins that
also have conditional arcs (``sta_cond_default_arcs_disabled``, on by
default). The top is characterized in both modes in the same way. In shift
the AHB and scan ports are timed from clk_fast, which the host mux puts on
the hclk registers, and hclk is a clock in func only, so its clock-tree arcs
carry ``when : "!test_mode"``. ``make handoff-modes`` checks that each
joined model times every port as its func and shift models do.

The clock-tree arcs (``min_clock_tree_path``, ``max_clock_tree_path``) of
both levels' models are the clock's latency to its earliest and latest
register, as OpenSTA's ``report_clock_latency -include_internal_latency``
gives it in the characterization session, without derates like the other
arcs. OpenSTA's model writer leaves out the internal latency where the
latest register is a hardened block's clock pin: on T11 the top's shift
model read 1.445 ns at the slow corner, the network latency to a
partition's ``clk_fast`` pin, where that partition's registers see 3.18 ns.
In func the latest register is a top register behind the divided clocks'
balancing delay, so the writer's arc was right there. The merge of the
characterization grid now puts in the timed latency. OpenSTA reads the first
of two conditional clock-tree arcs whatever ``test_mode`` holds, which is
the func arc; the two modes' arcs differ by about 0.05 ns at the slow corner.

In the top's models the arcs of ports timed by clk_half and clk_bx count from
the clk_fast edge on which that clock rises, because the model writer makes
arcs only to clocks on ports. Chip timing against a model sees these ports
as clk_fast ports, so it must move each check to the divided clock's edges.
With the chip's bunch clock ``chip_bx`` (40.08 MHz) and readout clock
``chip_ro`` (80.16 MHz) both rising with the ``clk_fast`` edge F0, and the
block instance ``tof``, the lines are:

.. code-block:: tcl

   # outputs launched by clk_bx and clk_half: launch at F0, not at F3 or F1
   set_multicycle_path -setup 4 -start -from [get_clocks clk_fast] -to [get_clocks chip_bx] -through [get_pins tof/trig_prim_*]
   set_multicycle_path -hold 3 -start -from [get_clocks clk_fast] -to [get_clocks chip_bx] -through [get_pins tof/trig_prim_*]
   set_multicycle_path -setup 2 -start -from [get_clocks clk_fast] -to [get_clocks chip_ro] -through [get_pins {tof/ro_data* tof/ro_valid}]
   set_multicycle_path -hold 1 -start -from [get_clocks clk_fast] -to [get_clocks chip_ro] -through [get_pins {tof/ro_data* tof/ro_valid}]

   # inputs captured by clk_bx and clk_half: capture at F4 or F2, not at F1
   set_multicycle_path -setup 4 -end -from [get_clocks chip_bx] -to [get_clocks clk_fast] -through [get_pins tof/l1_accept]
   set_multicycle_path -hold 3 -end -from [get_clocks chip_bx] -to [get_clocks clk_fast] -through [get_pins tof/l1_accept]
   set_multicycle_path -setup 2 -end -from [get_clocks chip_ro] -to [get_clocks clk_fast] -through [get_pins tof/ro_ready]
   set_multicycle_path -hold 1 -end -from [get_clocks chip_ro] -to [get_clocks clk_fast] -through [get_pins tof/ro_ready]

These hold only with the divider phase of the section on the bunch strobe,
which the chip must establish at ``rst_n``. ``make handoff-multicycle`` puts
the top's slow and fast models in a wrapper with chip registers on one port
of each group, under exactly these lines, and checks that setup is timed
over 24.95 or 12.475 ns and hold on the launching edge. On run T10's models
it passes, and without the lines every setup relation falls to 6.24 ns, as
it must. It passes on the two-mode models made on T11's database as well.

The hand-off constraints are the block's own, in the block's port and
instance names, and they source the sign-off command's SDC library from its
install path. Their port budgets use ``-reference_pin`` on internal register
clock pins and need the flat netlist. A chip that times the block flat must
carry over the following, while a chip that uses the models needs none of
them:

* the clocks of ``clocks.sdc``, with the generated clocks on the divider test
  muxes, their uncertainty and the host mux's disabled arc
* the case analysis of the mode on ``test_mode`` and ``scan_en``
* the bounds of ``crossings.sdc``: 6.0 ns between hclk and the clk_fast
  family both ways with hold cut, and 6.0 ns from ``rst_n`` with removal cut
* the 5% early and late derates on cells and nets (``derates.sdc``)

The port budgets, driving cells and loads of ``ports.sdc`` are the block's
assumptions about the chip and are replaced by the chip's own timing of
those nets.

Hand-off reports
----------------

``make handoff-reports`` gives these reports with the views. On T10 with
P12 the summary ends with 11 reports, 0 failed.

.. list-table::
   :header-rows: 1

   * - report
     - content
     - result on T10 with P12
   * - ``timing``
     - worst setup and hold, flat over both levels, func and shift, both
       corners
     - passes: func setup +0.082 ns (slow), func hold +0.046 ns (fast),
       shift setup +16.472 ns (slow), shift hold +0.012 ns (fast)
   * - ``crossing_skew``
     - skew of every register pair between clk_fast and a divided clock
     - passes: worst +0.492 ns (slow) of 1,618 pairs, limit 0.5 ns
   * - ``clock_pairs``
     - worst setup and hold slack per clock pair, with its edge relation and
       exceptions
     - passes: every pair at both corners, the clk_fast family among
       itself on its edge relations, the hclk crossings for setup under
       their 6.0 ns bound with hold cut at the synchronizers
   * - ``clock_tree``
     - skew within each domain and insertion from the port
     - passes: skew at the slow corner 0.537 ns (clk_fast), 0.435 ns
       (clk_half), 0.280 ns (clk_bx), 0.172 ns (hclk); insertion 3.571 ns
       (clk_fast), 3.572 ns (clk_half), 3.622 ns (clk_bx)
   * - ``floorplan``
     - column utilization and channel widths
     - passes: 38.5%, channels of 29.94 um and 5.28 um
   * - ``port_arrival``, ``east_window``
     - the port timing above
     - passes
   * - ``pins``, ``scan_chains``, ``bench``, ``power``
     - the pins, chains, bench figures and power above
     - figures only

Known limitations
-----------------

Both levels give SIGNOFF PASS from one ``make signoff`` of commit 4c95dbf
(runs P12 and T10), and every figure above is from that run. Commit
6b8cc53 (release 1.1, runs P13 and T11) rebuilt the same databases, with the
partition's views in both modes, and every own check of that run passes,
the boundary check in shift among them. The shift-mode
hold of the top is its thinnest margin: 0.016 ns at sign-off and 0.012 ns in
flat timing at the fast corner, from the input ``hwrite`` to
``slave.state_q[3]``, which assumes the shift input budget of 0 to 10 ns
after the edge. The flat crossing-pair skew is 0.492 ns against 0.5 ns at
the slow corner.

The following are not covered by the hand-off and are left to the chip, or
to a later release of the block:

* Releases 1.0 and 1.1 cut each partition to its four first protons before
  the boundary merge. A boundary train's fifth proton then takes no part in
  the merge, so its partner pairs with the other member of that train, which
  can lose a proton or send one with the wrong train and quality.

* Release 1.1's LEF abstracts carry no antenna areas, so with them each
  chip net into the block should get a diode beside the pin. After release
  1.1 both abstracts give every signal pin the gate area behind it
  (ANTENNAGATEAREA) and every output the diffusion of its driver
  (ANTENNADIFFAREA), summed from the kit's cell LEF over the pin's net inside
  the level. A diode inside the block counts as diffusion on the pin it
  protects (``clk_fast``, ``test_mode``, ``scan_in[4]`` and ``scan_in[5]``
  at the top). With these the chip's antenna check sees the block's gates
  like those of any cell, and a diode is needed only on a chip net that
  violates. The smallest gate behind a top input is 0.109 um2, so every chip
  net into the block must be checked. The abstracts give no
  ANTENNAPARTIALMETALAREA, since each level's own antenna check holds its
  inner wiring.
* Release 1.1's hand-off SPEF files are the flow's own extraction. After
  release 1.1 they are the sign-off command's, and ``make
  handoff-flat-read`` reads both levels' hand-off netlists and SPEF together
  in one OpenSTA session per corner and mode. On T11 and P13 every loaded
  driver is annotated (183,679 nets), and the worst setup and hold of each
  mode and each func clock pair agree with ``make flat-check`` within
  0.001 ns.
* The drop along the supply straps, fed from their ends only, is the hand
  estimate under Power and IR drop, not an analysis.
* The partition's models are compared with flat timing at every partition
  pin (``make flat-boundary``) in both modes, where they read at most
  0.033 ns of setup and 0.051 ns of hold better than flat timing (run T11,
  both modes; the tolerance is 0.06 ns). The top's two-mode models are
  compared in the same way at every top port (``make flat-top-models``),
  counted from each clock's edge at its port: on T11 they read at most
  0.049 ns better than flat timing (shift, slow, minimum arrival at
  ``hrdata[22]``). On T12 (commit 34fb5b1, not a release) they read up to
  0.088 ns better at the slow corner, over the comparison's tolerance of
  0.06 ns, because the clk_fast port drove the 1.2 mm clock net itself and
  the model gives the chip's clock driver that net's 0.245 pF as one lumped
  load. From T13 (commit 5f3093e, not a release) the port drives one buffer,
  the model's pin is 0.017 pF, and the models read at most 0.032 ns better
  than flat timing in both modes at both corners, with clock latencies
  within 0.002 ns. The released hand-off (T11) holds func-only top models.
* In T13 the flat crossing-pair skew is 0.523 ns against 0.5 ns at the slow
  corner, inside ``partition_3``, whose clk_fast pin takes the clock
  0.224 ns after its clk_half pin once routed. The top's repair stage of commit
  4b2d200 puts buffers ahead of such a clk_half pin (0.398 ns on T13's
  routed database); a clean run with that change has not been made.
* Capture is not timed, and the switching of ``scan_en`` and ``test_mode``
  is timed in neither sign-off mode (see Scan).
* No port or register shows that the dividers have started or in which
  phase. The chip can only see that the primitives of a crossing with known
  hits leave at its F36.
* The SRAMs have no test access beyond their function, as above.
* The testbench's AHB master issues one transfer at a time, so the bench
  sees only the wait states of an idle handshake (5 for a read, 6 for a
  write). Those of an access that directly follows another, and the margin
  for a synchronizer's extra edge, are derived from the RTL. The bench's check
  of a DROPPED or EVENTS read accepts any count from 50 ns before the address
  phase to 60 ns before the end of the transfer, which is looser than the
  edge that the interface description gives.
