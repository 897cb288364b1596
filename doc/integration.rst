Sora-LCT integration notes
==========================

Sora-LCT is delivered as one hard block, ``sora_lct``, that contains its own hardened partition (``sora_match``) and
eight SRAM macros. Chip assembly places it between the pattern finder, which drives the stub bus on the west edge,
and the link serializer, which takes the LCTs from the east edge. It needs two clocks, two resets and one supply
pair. Every data port is registered at the block's edge, so the chip sees only pin-to-register and
register-to-pin paths.

Ports and budgets
-----------------

The ports, their widths and formats are specified in Sora-LCT interface, Ports. The budgets below bind the chip's
side of each interface.

=======================================  ======  ==========  ==================================================
ports                                    side    clock       budget for the chip
=======================================  ======  ==========  ==================================================
``gem_cluster``, ``gem_bc0``             west    clk_gem     data at the pin at most 11.2 ns after the edge
``stub_word``, ``stub_strobe``,          west    clk_core    data at the pin at most 5.0 ns after the edge
``stub_bc0``
``lct_word``, ``lct_strobe``,            east    clk_core    6.2 ns from the pin to the receiver's next edge
``lct_bc0``
``scan_in``, ``scan_out``                west,   clk_core,   10 ns in and out at the 50 ns shift period
                                         east    clk_gem
``scan_en``, ``test_mode``               west                static in functional mode
``rst_core_n``, ``rst_gem_n``            west    async       asynchronous, see below
=======================================  ======  ==========  ==================================================

The budgets count from the mean arrival of the clock at the block's port registers. The Liberty views give that
latency, and the chip's clock tree must be balanced to it.

The stub source must set every field of an invalid stub to zero, because a nonzero word with no valid bit is read as
a configuration packet. The GEM word of a crossing must reach the pins six crossings ahead of the same crossing's
stubs, and the block works with a lead of five to seven crossings.

Clocks
------

==========  =============  ==========  =================================================================
clock       functional     shift       source
==========  =============  ==========  =================================================================
clk_core    80.16 MHz      20 MHz      chip clock at twice the bunch clock, shared with the stub source
                                       and the LCT receiver
clk_gem     40.08 MHz      20 MHz      recovered from the GEM optical link, asynchronous to clk_core
==========  =============  ==========  =================================================================

clk_gem needs no phase relation to clk_core, since the block crosses between them through its own FIFO. The crossing
phase of clk_core comes in on ``stub_strobe`` (high in phase A) and leaves on ``lct_strobe``, so the chip must drive
``stub_strobe`` from the same crossing count that times the stub source.

Resets and bring-up
-------------------

``rst_core_n`` and ``rst_gem_n`` are active low and may change at any time. ``rst_gem_n`` asserts at once and is
released through a synchronizer. ``rst_core_n`` is sampled by clk_core: the core enters reset at the third clock edge
that sees the pin low and leaves it at the third that sees it high, and the SRAMs are held off one edge before the
core's clears act, so that no clear meets a table write. clk_core must therefore run while ``rst_core_n`` is low.
Either domain can be reset alone: a GEM reset empties the FIFO and stops new copads until the stream is aligned again,
while a core reset clears everything but the table contents. Sora-LCT specification, Resets gives the full effect of
each.

The tables are not reset and must be written after every power-up and every scan test. Bring-up runs in this order:

#. Hold both resets low with both clocks running, then release them in either order.
#. Drive ``stub_strobe`` high in the first cycle of every crossing. The first strobe after the core leaves reset
   locks the phase (STATUS bit 0). Wait for the first ``lct_strobe`` pulse, which comes 11 cycles after the first
   crossing that the core takes, before sending any packet. Packets sent earlier can be ignored without a count.
#. Read the ID register (0x00, which returns 0x5C7A01) to check the packet path. The response comes back in
   ``lct_word[31:0]`` of the same crossing's output with bit 30 set.
#. Write every table word with encoded writes, one packet per crossing: the 1,536 words of the copad table and the
   256 words of the LCT tables, written to both tables at once (table code 3). That is 1,792 crossings, about 45 us.
#. Write ORBIT_LENGTH if the orbit is not 3,564 crossings, and MATCH_WINDOW and COPAD_WINDOW if they differ from
   their reset values.
#. Send ``gem_bc0`` and ``stub_bc0`` on crossing 0 of the orbit and wait until STATUS shows both label sets valid
   (bits 1 and 2) and the stream aligned (bit 3). This takes up to three orbits, because a bc0 that disagrees with
   the labels is taken only when it repeats on the next orbit.
#. Clear the counters (COUNTER_CLEAR), because table writes under traffic can count displaced copads.

Hand-off views
--------------

``make handoff`` builds these views of ``sora_lct`` from the routed database into ``build/handoff/``, with the
partition's own views in ``build/handoff/sora_match/``. They are build products and are not kept in the repository.

=========  ==========================================================================================
view       content
=========  ==========================================================================================
GDS        merged layout, with ``sora_match`` and the SRAM layouts in place
LEF        abstract with the outline, signal pins, met5 supply pins and obstructions
Liberty    timing model at each corner: ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
netlist    routed gate-level Verilog of both levels, with the SRAMs as instances
SPEF       parasitics of the top at the max, nom and min RC corners, each from its own extraction
SDC        constraints of the ``func`` and ``shift`` modes, with the port budgets above
=========  ==========================================================================================

The SRAM paths inside the block are timed with the kit's SRAM views, which exist at the typical corner only and are
derated by 10% at the other corners. Their timing is an estimate, and so is every figure in the Liberty views that
rests on it. We plan those paths at twice their typical delay. No port arc of the block runs through an SRAM.

Power
-----

The block has one supply net (VDD) and one ground net (VSS), at 1.8 V nominal and 1.60 V at the slow corner. Both
leave the block as met5 straps across the whole core, which are its power pins. Inside, met5 crosses the SRAMs and ``sora_match`` and joins their met4
supply pins, with met4 straps and met1 rails below. The chip's grid must join the block's met5 straps along their
length. Chip signals must not cross the block on met1 to met4.

The block's own static IR drop is at most 3% per rail, counting each SRAM at 5 mW, split as 2% for the top level and
1% for ``sora_match``. It is measured from the block's met5 pins, so the chip's drop up to those pins is part of the
chip's own budget.

Test mode
---------

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 20 MHz. ``test_mode`` bypasses the reset
synchronizers and holds every SRAM chip select and write enable inactive, so scan shift never writes a table. In
functional mode both must be tied to 0.

========  =================================  ========
chains    registers                          clock
========  =================================  ========
0, 1      FIFO write side                    clk_gem
2 to 5    top-level core registers           clk_core
6, 7      ``sora_match``                     clk_core
========  =================================  ========

``scan_in[i]`` and ``scan_out[i]`` are the two ends of chain i. Each chain stays within one clock domain. The chain
lengths follow the scan stitching after placement. After a scan test the block must be reset and every table written
again.

Partition port budgets
----------------------

The match array is timed on its own, so its SDC carries the share of each boundary path that lies
in the top. We derive those shares from the top's floorplan: the partition sits in the middle of the
east region, its west edge about 1.8 mm from the west pins and 0.1 to 1.5 mm from the lookup field's
data channels. Delays below are at ss, 1.60 V, 100 C. We take 0.5 ns for a register's clock to
output, 0.75 ns per mm for a buffered met3 or met4 route, and 0.3 ns for the skew between the top's
registers and the partition's, since the budgets count from the mean clock arrival at each level's
own registers.

====================  ===========  ======================  ==================  ==================
ports                 direction    top's path              top needs (est.)    budget (of 12.475)
====================  ===========  ======================  ==================  ==================
copad_valid,          input        read data register,     5.0 ns              7.8 ns (63%)
copad_data                         SEC-DED decode, route
stub_word, phase_a,   input        west-band register,     2.2 ns              4.5 ns (36%)
flush, match_window,               1.8 mm route
rst_n, scan ports
pair_*,               output       route to the LCT        5.3 ns              7.5 ns (60%)
cathode_strip                      builder, ranking, bend
                                   angle, table address
====================  ===========  ======================  ==================  ==================

- Copads. The decode is not registered at the top, so its whole cone lies outside: the syndrome's
  XOR tree (about 1.6 ns), the correction and double-error flag (about 1.2 ns), the clock to output
  of the read data register and up to 1.5 mm of route (1.5 ns), and the skew. That is 5.0 ns, and
  we give the top 7.8 ns. The partition keeps 12.475 - 7.8 - 0.37 = 4.3 ns for its input buffers and
  the window register's load enable, which need about 1.5 ns.
- Stubs and controls. These leave registers in the west band and only cross the die. The route
  follows a row channel of the lookup field, so we allow 1.8 mm (1.4 ns), and the total is 2.2 ns.
  The budget of 4.5 ns leaves room for the detour at the channel mouths. Inside, the partition only
  registers them, so 7.6 ns is far more than it needs.
- Pairing outputs. They are registered in the partition and reach their pins in about 1.5 ns
  (clock to output, output buffer and up to 0.7 mm inside). The top then ranks the four pairings
  (about 2.5 ns for the compares of quality, distance and index), picks the complementary pairing
  (1 ns), forms the bend angle (1.2 ns) and registers the LCT table address. With 0.5 mm of route
  that is 5.3 ns, and the top gets 7.5 ns.
- Hold. Every minimum delay is 0 ns, as if the top launched or captured right at the partition's
  pins. This is the hard case for hold inside the partition, and the top's paths are longer.

In shift mode every port of both levels has 10 ns outside, a fifth of the 50 ns tester period.
