Floorplan and power
===================

The top, ``sora_lct``, is a rectangle 1.5 times as wide as it is tall. Its core holds the eight SRAMs
and the standard cells of both levels at 46% utilization, with ``sora_match`` placed in it as a
hardened block. Every macro is placed by ``flow/scripts/macro_place_sora_lct.tcl``, which finds the
macros by master name and tells them apart by the copy, bank and table numbers in their instance
names. The floorplan check ``scripts/check_floorplan.py`` holds each placed level to the numbers below.

Outline
-------

We size the core from the measured synthesized area of the frozen RTL. Both netlists together hold
247,582 um2 of standard cells (155,572 at the top and 92,010 in the partition), and the SRAMs take
2,088,636 um2 (six of 683.1 x 416.54 um and two of 479.78 x 397.5 um). At 46% that asks for 5.08 mm2
of core. The core height is rounded to whole rows, the die is 1.5 times as wide as tall, and the core
keeps 4 rows and 20 sites of margin inside it.

==========  ========================  ===========================
level       die (um)                  core (um)
==========  ========================  ===========================
sora_lct    2790.72 x 1860.48         2771.96 x 1838.72 (45.8%)
sora_match  418.14 x 459.68           408.94 x 448.80 (50.1%)
==========  ========================  ===========================

``OUTLINE_CELL_AREA`` in each level's ``config.mk`` carries the measured area, and the outline is
computed from it, so it changes only when that figure is set again. The check fails when the figure
is more than 5% away from the area of the current netlists. The first synthesis gave 242,186 um2,
which led to the same top outline, since the core height rounds to the same 676 rows.

The plan's core of 2,934 x 1,956 um assumed 0.55 mm2 of cells. The first synthesis came to less than
half of that, so the core is 162 um narrower and 117 um lower. The lookup field keeps its size, and
the east region, which takes the difference in width, is 1,016 um wide instead of about 1,200 um.

Lookup field
------------

The six 512x32 macros stand in three rows of two, one column per table copy: copy 0 in the west
column and copy 1 in the east column, bank 0 at the bottom and bank 2 at the top. Bank 1 is mirrored
(MX), so that banks 0 and 1 face each other with their port-1 data and banks 1 and 2 with their
port-0 data. The address pins on the macros' side edges reach the column gaps.

* The west band, where the GEM FIFO, the stub input, configuration and the copad builder are
  placed, is 250 um wide. Copy 0 follows after a gap of 70 um, at x = 329.36 um.
* The column gap is 69.9 um, and copy 1 ends at x = 1765.48 um.
* The rows are centred in the core. Each macro's top edge is snapped to 0.8 um above a multiple of
  6.9 um, which leaves row channels of 142.4 um and about 152 um to the core edge above and below.

East region
-----------

The east region is 1,016 um wide. The two 256x32 LCT tables sit in its corners, 40 um inside the
north, south and east core edges, with their port-1 edge toward the partition: table 0 mirrored in
the north-east and table 1 upright in the south-east. The 40 um channels carry the write data and
the side-edge address pins. ``sora_match`` is centred between the lookup field and the east edge
(300 um on each side) and between the tables (250 um to each). The LCT builder fills the space
between the partition, the tables and the east pins.

Pins
----

=====================================================  =====  ==========================================
ports                                                  edge   reason
=====================================================  =====  ==========================================
gem_cluster, gem_bc0, stub_word, stub_strobe,          west   the west band takes them first
stub_bc0, clk_core, clk_gem, rst_core_n, rst_gem_n,
scan_en, test_mode, scan_in
lct_word, lct_strobe, lct_bc0, scan_out                east   the LCT builder drives them, and every
                                                              scan chain runs west to east
sora_match inputs (copads, stubs, controls, clock,     west   copads come from the lookup field and
reset, test controls, scan_in)                                stubs from the west band
sora_match outputs (pairings, cathode strips,          east   the LCT builder lies east of the block
scan_out)
=====================================================  =====  ==========================================

The pin scripts only fix the edge. The placer chooses positions along it after a first placement of
the cells. Signal pins are on met3 at both levels.

Channels and keep-outs
----------------------

Global placement fills channels between macros with logic, and global routing then overflows where
the channels open. ``flow/scripts/placement_blockages.tcl`` puts soft placement blockages over every
channel narrower than 80 um (the column gaps and the tables' outer channels) and over both mouths,
40 um deep, of the channels between 80 and 160 um (the row channels). The middle of each row
channel stays open for the registers that take the SRAMs' read data. The macro placer adds a soft
halo of 10 um round each macro. Repair buffers may go into a soft blockage.

No macro leaves a sliver of row against the core edge, since a row under 14 um gets no tap.

SRAM read data
--------------

Every SRAM dout pin is buffered within about 100 um. ``make sram-dout`` (``scripts/sram_dout.tcl``)
measures this on the top's sign-off layout. For each used dout pin it takes the Manhattan distance
from the centre of the pin to the centre of its nearest load pin, and the routed length of the net,
and it fails when a distance exceeds 100 um (``SRAM_DOUT_LIMIT``). Antenna diodes are not counted as
loads. The LCT tables are read on port 1 only, so their 64 dout0 pins have no load and are listed
as unused.

The table gives the worst pin of each port in run p23, make signoff on a clean clone of 410ad3b, and
the signed-off run p25 gave the same figures.

===============  ============  ==========  ============  ==========
macro            dout0         dout0       dout1         dout1
                 distance      routed      distance      routed
                 (um)          (um)        (um)          (um)
===============  ============  ==========  ============  ==========
copy 0, bank 0   51.8          51.6        81.8          83.1
copy 0, bank 1   51.9          52.4        76.8          76.5
copy 0, bank 2   52.1          52.0        64.3          66.2
copy 1, bank 0   39.3          38.2        76.1          76.5
copy 1, bank 1   59.7          59.9        61.9          62.2
copy 1, bank 2   80.1          79.8        63.4          63.2
LCT table 0      unused        unused      83.0          83.5
LCT table 1      unused        unused      82.6          82.1
===============  ============  ==========  ============  ==========

All 448 used pins are within the limit. The worst is dout1[2] of LCT table 0 at 83.0 um, which
feeds its read data register in the LCT builder directly. That register stands in the channel
between the table's port-1 edge and the partition, 57 um east of the pin and 24 um below it. The
lookup pins feed buffers that the timing repair placed next to the macros.

Partition
---------

``sora_match`` is sized for 50% of its core at its synthesized area and is 1.1 times as tall as it is
wide, because its 291 input pins stand on its west edge (about 1.5 um apart). Its inputs are on the west
edge and its outputs on the east edge. It routes on met1 to met4 like the top, and its supply pins
are its met4 straps.

Power grid
----------

==========  =================  =====================  ==========================================
level       layer              width / pitch (um)     use
==========  =================  =====================  ==========================================
both        met1               0.48 / rows            rails on every row
both        met4               1.6 / 108.8            straps over the logic; the partition's are
                                                      its supply pins
sora_lct    met5               3.2 / 54.4             straps across the whole core, the SRAMs and
                                                      the partition; the top's supply pins
==========  =================  =====================  ==========================================

Pitches are between straps of the same net. The SRAMs' vccd1 and vssd1 and the partition's VDD and
VSS are met4 straps, and a macro grid on each joins them to the met5 straps that cross them. The
flow checks after the grid is built that every macro supply pin sits on a supply net and that every
shape of VDD and VSS is connected.

The static drop limits are 2% (36 mV) at the top and 1% (18 mV) in the partition. We size the grid
for 125 mW: 40 mW for the SRAMs at 5 mW each, and about 60 mW of top logic and 25 mW of partition
logic, which is the vectorless estimate at placement (43 mW and 18 mW at the slow corner) with room
for the clock tree. The average current density is 69 mA over 5.10 mm2, or 1.36e-8 A/um2.

* met5, fed only at both ends on the die's west and east edges: a strap collects
  1.36e-8 x 54.4 x 2,772 = 2.05 mA, and its 24.7 ohm (0.0285 ohm/sq over 3.2 um, 2,772 um long) drop
  2.05 mA x 24.7 / 8 = 6.3 mV, or 0.35%, at the middle.
* The partition draws 13.9 mA through the 8 met5 straps of each net that cross it, 1.7 mA each.
  With 508 um to the east edge and 2,264 um to the west edge in parallel (3.7 ohm), that adds
  6.3 mV, so the worst point of the top is about 0.7%.
* met1 rails between met4 straps 108.8 um apart, at the partition's density (7.6e-8 A/um2, or
  2.1e-7 A per um of rail at 0.26 ohm/um): 2.1e-7 x 0.26 x 108.8^2 / 8 = 0.08 mV.
* met4 straps between met5 crossings 54.4 um apart: 7.6e-8 x 108.8 x 0.029 x 54.4^2 / 8 = 0.09 mV.
* Each SRAM draws 2.8 mA through about 15 via stacks a net from met5 to its met4 ring, 0.2 mA each,
  against 2.49 mA for a single via4 cut.

Sign-off feeds the top at both ends of each met5 strap, at 12 um and 2,778 um from the west edge,
as in the end-fed case above. It read 0.370% on VDD and 0.379% on VSS in run p23, close to the
0.35% estimated for the middle of a strap. The margin lets met4, which is also the top signal layer, keep its straps 108.8 um apart,
and the wide met5 straps cost no signal track.

Scan
----

``flow/scripts/scan_swap.tcl`` runs after the floorplan and replaces every flop by its scan twin of
the same drive (``sdfrtp``, ``sdfxtp`` and so on) under the same name, with the scan enable on
``scan_en`` and the scan data open. The clock gates (``sdlclkp``) keep their own test enable. The
swap stops if a flop has no approved scan twin.

``flow/scripts/scan_stitch.tcl`` runs on the first global placement. It traces each flop's clock back
to its port and stitches chains by location.

=====  ==========  =====================  =======================================
level  chains      clock                  ports
=====  ==========  =====================  =======================================
top    0, 1        clk_gem                scan_in[1:0], scan_out[1:0]
top    2 to 5      clk_core               scan_in[5:2], scan_out[5:2]
top    6, 7        clk_core (partition)   through sora_match's own scan ports
block  0, 1        clk_core               scan_in[1:0], scan_out[1:0] of sora_match
=====  ==========  =====================  =======================================

* Each clock's flops are split into as many horizontal bands as it has chains. A chain starts at
  the west edge and snakes through 50 um columns to the east edge, where its scan output is.
* A synchronizer's first stage (a flop fed by the other clock or by a constant, which feeds only the
  next flop) is stitched right before its second stage. No chain ends on a first stage, and a
  first stage drives no other scan input.
* The tie cells that held ``scan_out`` low in the RTL are removed.
* ``scan_en`` gets a buffer tree at the same step, before timing-driven placement: loads are split
  by location into groups of at most 32 behind a ``buf_4``, and ``buf_8`` cells drive the groups.
  The tree's buffers are marked so that the buffer removal ahead of timing-driven placement keeps
  them. Left to the placer's own repair, ``scan_en`` was buffered with pairs of inverters.

Flow settings
-------------

===============  ==========================================================================
stage            settings
===============  ==========================================================================
libraries        ``CORNERS = slow fast``, ss 100 C 1.60 V and ff -40 C 1.95 V, each with the
                 SRAMs' typical views and, at the top, the partition's view of that corner
cells            every cell outside the approved list in ``DONT_USE_CELLS``
floorplan        outline from ``OUTLINE_CELL_AREA``, scan swap, pin edges, macro placement,
                 blockages, grid and grid check as hooks
placement        timing-driven and routability-driven, density 0.60 (top) and 0.62 (block),
                 scan stitch and ``scan_en`` tree on the first placement
routing layers   signals on met1 to met4 at both levels
later stages     padding round ``conb_1``, hold margin 0.15 ns
===============  ==========================================================================

The clock periods, the 5% derate and the uncertainties come from ``constraints/LEVEL.flow.sdc``. The
partition's LEF and its slow and fast Liberty views are written from its placed database, one
corner a session and from the constraints less ``set_driving_cell``
(``flow/scripts/partition_abstract.tcl``), and the top reads them until the partition is routed.
