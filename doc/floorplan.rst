Sora-LCT floorplan notes
========================

The top, ``sora_lct``, is a rectangle 1.5 times as wide as it is tall. Its core holds the eight SRAMs,
``sora_match`` as a hardened block, and the top's standard cells. Every macro is placed by ``flow/scripts/macro_place_sora_lct.tcl``, which finds the
macros by master name and tells them apart by the copy, bank and table numbers in their instance
names. The floorplan check ``scripts/check_floorplan.py`` holds each placed level to the numbers below.

Outline
-------

Release 2.0 keeps the function, the partition and the pin edges of 1.4 in a slot a quarter smaller:
the die may take at most 3,894,000 um2, three quarters of the 5,192,079 um2 of releases 1.0 to 1.4,
at an aspect of 1.49 to 1.51. The old outline came from the first synthesis at 46% utilization. The
new one comes from the macro field, since the eight SRAMs (2.09 mm2) and the partition (0.19 mm2)
take 60.1% of the new core on their own and the standard cells of the top only 0.20 mm2 after
placement.

The core height is the lookup field's stack: three rows of 416.54 um, a port-1 channel of 120 um, a
port-0 channel of 150 um and two outer bands of at least 30 um, 1,579.6 um in all, or 581 rows. Each
macro's top edge is then snapped to the 6.9 um grid (below), which moves a row of macros by up to
3.45 um, so two rows more keep both bands at 30 um or more: 583 rows (1,585.76 um). The die is 1.5
times as wide as tall, and the core keeps 4 rows and 20 sites of margin inside it (``CORE_ROWS`` in
``flow/sora_lct/config.mk``).

==========  ========================  ===========================  =============
level       die (um)                  core (um)                    die (um2)
==========  ========================  ===========================  =============
sora_lct    2411.28 x 1607.52         2392.46 x 1585.76            3,876,181
sora_match  418.14 x 459.68           408.94 x 448.80              192,211
==========  ========================  ===========================  =============

The die is 74.7% of 1.4's. Across, the core holds the west band (250 um), the west gap (60 um), the two
macro columns (683.1 um each) with the column gap (100 um), the east gap (96.6 um beside the tables
and 98.4 um beside the partition), the LCT tables' column (479.78 um) and the tables' outer channel
(40 um). Utilization counts standard cells, taps and macros over the core: 60.1% for the macros
alone and 66.4% at detailed placement (run p96).

How much further the channels would allow: in height, the snapping left the outer bands at 35.7 and
36.4 um, so two rows could go (0.3% of the die) if the snap took the slack from the bands. The row
channels cannot shrink, since they already carry more than the global router's adjusted capacity
(below). In width, the east gap could go to about 60 um before the copads into the partition's west
edge run short of vertical tracks, which would save 1.5% of the die.

Channel plan
------------

The demand comes from the global route of the 1.3 top that the 1.4 release run rebuilt (p66, the base
of 1.4's metal-only change, whose 18 rerouted nets do not change it). ``scripts/channel_use.py`` cuts
each channel across at every gcell along it and counts the nets whose route guides cross the cut on
the layers that run along the channel (met1 and met3 in a row channel, met2 and met4 in a column
gap). The worst cut of each channel is the demand. Capacity is the track count across the channel,
and the adjusted capacity is what the global router may fill after the layer adjustments of
``route_layers_sora_lct.tcl`` (0.6, 0.45, 0.2 and 0.15 on met1 to met4). The last column is the
measured use of the signed-off layout (p96) against the same adjusted capacity.

=========================  ==========  ==============  =========  ==========  ============  ============
channel                    1.3 width   1.3 demand      2.0 width  2.0         1.3 demand    2.0 use
                           (um)        (nets, layers)  (um)       adjusted    against       (p96)
                                                                  capacity    2.0
=========================  ==========  ==============  =========  ==========  ============  ============
port-1, copy 1             142.4       101 / 131       114.8      135 / 135   75% / 97%     92% / 104%
port-0, copy 1             142.4       202 / 188       149.3      176 / 176   115% / 107%   98% / 109%
column gap, bank 1         69.9        109 / 93        99.8       119 / 92    92% / 101%    92% / 103%
outer band, bank 0 south   153.0       26 / 34         35.7       42 / 42     62% / 81%     60% / 57%
west band and gap          320.2       330 / 299       310.0      370 / 286   89% / 105%    72% / 85%
copy 1 to the partition    298.5       148 / 99        98.4       117 / 91    126% / 109%   108% / 130%
=========================  ==========  ==============  =========  ==========  ============  ============

Demand is given as met1 / met3 for row channels and bands, and met2 / met4 for the vertical ones. In
1.3, copy 0's channels carried less than copy 1's (34% and 45% of their raw tracks against 36% and
61%). In 2.0 copy 0's port-1 and port-0 channels carry nearly as much as copy 1's (121 / 143 and 120 /
138 nets), since the west band's overflow of logic now reaches them.

Read as a plan, the table says:

* The row channels lose height against 1.3 (142.4 um each), the port-1 channel more than the port-0
  channel, which also carries the write data to every bank and is 34.5 um wider after snapping. At
  1.3's demand the port-0 channel of copy 1 runs about 10% over its adjusted capacity. The outer
  bands, which 1.3 used to 8%, give up their height for it.
* The column gap grows from 70 to 100 um, since it was the tightest area of 1.3's route (110% at the
  mouth of the bank-1 gap). It carries copy 1's port-0 address and copy 0's port-1 address, and every
  net between the row channels.
* The east gap is where 1.3 had 1,016 um and used a quarter. The partition's 291 input pins span
  its west edge from 575 to 1,031 um, in front of copy 1's bank 1, so every input turns there from a
  row channel's mouth. At 1.3's demand the gap runs over on met4 by a tenth.
* The west band keeps 250 um with the 60 um gap before copy 0's port-0 address pins; its length falls
  from 1,839 to 1,586 um.

At this outline, then, the row channels and the east gap cannot be routed within the adjusted
capacity at 1.3's demand, and the signed-off layout confirms it: its global route leaves 2,836 gcell
edges over the adjusted capacity by 3,475 tracks, mostly met1 in the row channels, and no edge short
of tracks (1.3: 4,642 edges and 7,818 tracks). Holding the worst cuts of the row channels at their adjusted met3
capacity would take about 21 um more of height (7 um for the port-1 channel of copy 0, 14 um for the
port-0 channel of copy 1), 8 rows, or a die of about 3.98 mm2 at aspect 1.5, above the 3,894,000 um2
of the target.

Data flow
---------

* The copads: read data of both copies leave their row channels east, copy 0's across the column gap
  and through copy 1's channels, to the decoders and the partition's input buffers in the east gap.
* The stubs: from the west pins through the west band's input registers and the row channels to the
  partition, about 1,600 um.
* Table writes: from configuration in the west band to the din0 pins of the tables on their outer
  edges, over 2,000 um, through the outer bands.
* Addresses: copy 0's port-0 address from the west gap, copy 1's port-0 and copy 0's port-1 address
  in the column gap, copy 1's port-1 address in the east gap.
* Outputs: the partition's outputs east to the LCT builder in the band east of the partition and
  between it and the tables, and on to the east pins.

Lookup field
------------

The six 512x32 macros stand in three rows of two, one column per table copy: copy 0 in the west
column and copy 1 in the east column, bank 0 at the bottom and bank 2 at the top. Bank 1 is mirrored
(MX), so that banks 0 and 1 face each other with their port-1 data and banks 1 and 2 with their
port-0 data. The address pins on the macros' side edges reach the column gaps.

* Copy 0 starts at x = 319.24 um, after the 250 um west band and the 60 um west gap, and copy 1 at
  x = 1,102.16 um after the 100 um column gap.
* The stack is centred in the core. Each macro's top edge is snapped to 0.8 um above a multiple of
  6.9 um, which gives row channels of 114.76 um over bank 0 and 149.26 um over bank 1, and outer bands
  of 35.68 and 36.44 um.

East region
-----------

The two 256x32 LCT tables stand in one column 40 um inside the east core edge, table 0 mirrored
36.4 um below the north core edge and table 1 upright 34.0 um above the south edge, each with its
port-1 edge toward the partition. ``sora_match`` stands between them, 129.1 and 131.5 um from each,
with its east edge 100 um inside the core edge: that band and the two gaps between the partition and
the tables hold the LCT builder and the output registers.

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

Every signal pin of the top keeps the layer (met3), shape, edge and order of the slot of 1.1, which
1.2 to 1.4 kept. Along its edge each pin's height is scaled by the ratio of the die heights
(0.8640), snapped to the met3 tracks and kept at least 1.36 um above the pin below
(``flow/scripts/pins_sora_lct.tcl``). The 321 west pins span 606.90 to 1,486.82 um, and 293 of their
320 gaps are at the 1.36 um minimum (271 were in the slot of 1.1). The 74 east pins span 406.98 to
1,155.66 um. The sign-off configuration holds ports and pin order against that slot.

A run with the pins spread over the whole edge height (p72) drew the west band's logic into the
port-1 channel, and its overflow grew by a fifth, so the scaled positions stay.

Channels and keep-outs
----------------------

Global placement fills channels between macros with logic, and global routing then overflows where
the channels open. ``flow/scripts/placement_blockages.tcl`` puts soft placement blockages over every
channel between SRAMs, or between an SRAM and the core edge, up to 110 um wide: the column gap, the
gaps between copy 1 and the tables, the outer bands and the tables' outer channels. The row
channels, 115 to 160 um, get one over each mouth, 40 um deep, and keep their middle for the registers
that take the SRAMs' read data. The partition bounds no channel, since its input buffers stand in
the gap west of it and the LCT builder east of it. The macro placer adds a soft halo of 10 um round
each macro. Repair buffers may go into a soft blockage.

With the column gap open (p69), 1,000 cells of the lookup and repair buffers stood in it and its
vertical overflow was 991 tracks. Blocking every channel up to 160 um (p76) pushed the alignment
and configuration units west, lengthened the nets across the field, and doubled the overflow. A
fence that held those two units in the west band (p73, p79) did worse still.

No macro leaves a sliver of row against the core edge, since a row under 14 um gets no tap.

Clock tree
----------

Both clocks enter on met3 pins of the west edge, ``clk_core`` 1,486.8 um up and ``clk_gem`` 1,149.5 um
up. The placement before the tree is the same in 2.0 and 2.1, so the sinks below hold for both.

=======================  =================  =========  =================
region                   clk_core           of them    clk_gem
                         registers          gated      registers
=======================  =================  =========  =================
west band                276                257        1,736
west gap                 90                 71         220
copy 0 port-1 channel    115                114
copy 0 port-0 channel    83                 59
column gap               54                 51
copy 1 port-1 channel    115                115
copy 1 port-0 channel    411                150
east gap                 36                 36
east region              460                367
all                      1,640              1,220      1,956
=======================  =================  =========  =================

``clk_core`` also clocks the 16 SRAM pins, each behind its port's clock gate, and the partition's pin,
which the tree builder does not see (below). Ten register clock gates of ``clk_core`` stand between the
tree and 1,220 registers. Seven serve one region each. Three span the lookup field: the hold gate
(``u_lookup.u_hold_gate``, 170 registers from 294 to 1,808 um across), the read gate (256 registers,
807 to 1,821 um) and the configuration check gate (47 registers, 597 to 1,467 um). The eight entry
gates of the GEM FIFO take 242 registers each of ``clk_gem``, all in the west band and gap.

Release 2.0's tree spread the top's ``clk_core`` registers over 0.457 ns at ss, with a mean arrival of
3.609 ns (p97). The builder had balanced them to 0.136 ns on placement estimates at 12 to 15 cells from
the port, many of them ``buf_1``, ``buf_2`` and ``clkbuf_1`` cells that it adds as delay. Once routed,
the branches through the crowded row channels and the column gap ran longer and on met1 and met2 in
places, and their weak cells slowed most. The table gives how well each estimate on 2.0's routed
layout (p96, signed off in p97) followed sign-off's arrival at each register.

===========================================  ==================  =========  =========
estimate                                     spread of the       error,     error,
                                             arrivals (ns)       std. dev.  range (ns)
===========================================  ==================  =========  =========
placement, platform wire values              0.124               0.081      0.383
placement, extraction rules                  0.281               0.068      0.348
global routes, extraction rules              0.393               0.029      0.159
routed wires, the flow's extraction          0.452               0.022      0.114
sign-off                                     0.457
===========================================  ==================  =========  =========

The tree of 2.1 to 2.3 is built, evened and trimmed in that order of estimates; the trim took its
present rules in 2.2 (Sora-LCT run records, runs p150 to p153):

* Builder. The tree builder aims at 0.25 ns of slew at the registers at ss, in place of its own
  0.16 ns, and keeps its skew bound of 0.2 ns, which its reserve for routing takes up, so it
  balances as far as its placement estimates go. At 0.25 ns it builds 8 to 10 cells from the port
  and reaches the registers in 2.62 to 2.69 ns (p111), against 12 to 15 cells and 3.39 to 3.44 ns.
  The leaves drive up to the builder's 64 register pins; a cap of 32 took the tree to 3.5 ns (p112). No
  cluster diameter is set. The cells are the builder's choice of buffers and inverters, which still
  holds delay cells where branches are balanced (``bufbuf_8``, ``buf_2``, ``clkbuf_2``); a list of
  clock buffers alone took 13 levels and 3.7 ns (p106). The aim binds at the registers only, and the
  trunk's slew reaches about 0.48 ns at ss where an ``inv_12`` drives 288 fF.
* Evening. Within the tree step, before the macros are fed, the tree is evened out on a global route
  of the placed design, with estimates from the slow extraction rules and the SRAM clock pins held off
  (``flow/scripts/cts_repair_sora_lct.tcl``). It aims at 0.08 ns and a slew of 0.21 ns and reaches
  0.171 ns from 0.345 ns with the slew unchanged at 0.216 ns, since its later rounds gain nothing; the
  trims below take it further.
* Trim. On the routing step's own global routes, and again on the extracted wires after detailed
  routing, each leaf whose registers sit more than 0.05 ns (then 0.03 ns) off the registers' mean is
  tried at the other sizes of its cell and of up to six cells above it, through clock gates
  (``flow/scripts/clock_trim.tcl``). A cell above the leaf is tried only while no leaf below it sits
  beyond the band on the other side of the mean, so that a gated branch that runs late as a whole is
  brought in at its root. A size is kept if it brings the leaf at least 5 ps nearer the mean, the
  spread of the leaves does not grow, and no other leaf leaves the band, or the offset it had when the
  pass began, by more than 0.02 ns. No trial may take a leaf's register clock slew over 0.225 ns at
  ss, about 135 ps at tt against sign-off's limit of 150 ps, or further over it. A leaf that no size
  brings under that limit is split in two on the global routes if it is over 0.24 ns, since a split
  leaf runs early and stays so. On the global routes, where new nets are still routed afterwards, an
  early leaf that no size brings within the band gets a buffer beside it on its input net, of the
  size from ``clkbuf_1`` to ``buf_8`` that brings it nearest the mean under the same rules.
* Feed and repair. On the extracted wires the partition's feed is aimed again, its tap and buffer
  tried at other sizes (``flow/scripts/clock_feed.tcl``), since its 2.5 mm wire came out 0.16 ns off
  its placement estimate. The repair on the routed wires then runs once more, since the trims and
  the feed follow its first pass.

The estimate of the arrival by region is the routing step's, on its global routes after the first trim
(``make clock-tree-estimate ESTIMATE_STAGE=5_1_grt``), beside sign-off's on the routed layout (``make clock-tree``),
at ss, for the release layouts of 2.1 (p129) and 2.2 (p154):

=======================  ====================  ====================  ====================  ====================
region                   estimate, 2.1 (ns)    sign-off, 2.1 (ns)    estimate, 2.2 (ns)    sign-off, 2.2 (ns)
=======================  ====================  ====================  ====================  ====================
west band                2.960 to 3.028        3.040 to 3.101        3.097 to 3.193        3.194 to 3.290
west gap                 2.963 to 3.024        3.044 to 3.129        3.081 to 3.199        3.159 to 3.280
copy 0 port-1 channel    2.983 to 3.033        3.084 to 3.177        3.081 to 3.148        3.218 to 3.235
copy 0 port-0 channel    2.959 to 3.072        3.048 to 3.218        3.082 to 3.188        3.179 to 3.298
column gap               2.961 to 3.075        3.081 to 3.217        3.088 to 3.216        3.217 to 3.295
copy 1 port-1 channel    2.958 to 3.060        3.133 to 3.166        3.124 to 3.217        3.214 to 3.296
copy 1 port-0 channel    2.953 to 3.067        3.079 to 3.203        3.055 to 3.237        3.162 to 3.354
east gap                 2.985 to 3.056        3.155 to 3.165        3.081 to 3.236        3.176 to 3.346
east region              2.970 to 3.023        3.051 to 3.195        3.090 to 3.239        3.180 to 3.344
all, spread              0.122                 0.178                 0.185                 0.195
all, mean                3.012                 3.105                 3.140                 3.244
=======================  ====================  ====================  ====================  ====================

The goal is 0.25 ns at ss, 2% of the period and two thirds of the setup uncertainty of 0.37 ns. The
trim on the global routes can only foretell the routed arrivals to within about 0.1 ns, so the last
trim works on the extracted wires, whose error against sign-off was 0.11 ns at most.

The root cell stands beside the port, and the first net runs down the west band into copy 0's port-0
channel. There the trunk splits west to the west band and east along the port-0 channels, across the
column gap, to the east region. No clock wire crosses a macro, since met1 to met3 are closed over the
SRAMs. No routing rule is added to the builder's own, which gives its upper levels double spacing.
In the development layout p124 that was 48 nets (the two port nets and the outputs of the eight FIFO
entry gates among them) and 10.3 mm, 95% of it on met3 and met4, each wire taking about 2.5 tracks
where a signal takes one. A trunk along a row channel thus takes under 2% of its adjusted met3
capacity (135 to 176 tracks).

The partition's pin and the SRAM gates' clock pins are fed after the evening and before the trims, as
below, on placement estimates with the extraction rules. The SRAM pins are left to the tree where
those put them within 0.15 ns of their registers, and the partition's feed is aimed again once routed.

Clock feeds of the macros
-------------------------

The tree is built without the partition's clock pin, and ``flow/scripts/cts_repair_sora_lct.tcl`` feeds it
afterwards, aimed at the mean arrival of the top's registers that talk to the partition less the partition's own
insertion. Every SRAM clock pin stands behind its port's clock gate, and a pin more than 0.15 ns off the registers
that talk to its SRAM has the gate's clock input fed the same way. Every net of the tree that no gate or odd count of
inverters lies ahead of is a candidate, the clock port's own net among them, tapped at its pin nearest the macro and
at its driver. A tap buffer there drives the wire to a ``buf_8`` beside the pin, so the tree net takes one short
stub. The candidates are ranked by their estimated arrival at the pin, the best 16 are connected in turn and timed
on the placement's parasitics, faster or slower tap cells are tried where a ``buf_8`` tap misses by more than 0.1 ns,
and a net whose other sinks the feed delays by more than 0.05 ns is passed over. In 2.0's release layout (p96) the
partition is fed from ``clknet_0_clk_core`` at its driver, +0.052 ns from its aim, and six SRAM pins within 0.02 ns
of theirs.

In 2.1 the feeds follow the evened tree, whose mean arrival at the registers is 2.746 ns on the tree step's
estimates against 3.432 ns in 2.0, so the partition's aim moved 0.7 ns earlier. No tree net reaches it in time but
the port's own, and the partition is fed from ``clk_core`` at the pin through a ``clkbuf_16`` tap, -0.059 ns from
its aim on those estimates (run p129). Once routed, the 2.5 mm feed came out -0.167 ns from its aim, and the routed
repair took the buffer beside the pin from ``buf_8`` to ``clkbuf_8``, which brings it to -0.064 ns. Every SRAM pin
lies within 0.15 ns of its registers' mean on the tree step's estimates, so none is fed (2.0: six), and the routed
layout puts them within 0.312 ns of their registers at ss (limit 0.5 ns).

SRAM read data
--------------

Every SRAM dout pin is buffered within about 100 um. ``make sram-dout`` (``scripts/sram_dout.tcl``)
measures this on the top's sign-off layout. For each used dout pin it takes the Manhattan distance
from the centre of the pin to the centre of its nearest load pin, and the routed length of the net,
and it fails when a distance exceeds 100 um (``SRAM_DOUT_LIMIT``). Antenna diodes are not counted as
loads. The LCT tables are read on port 1 only, so their 64 dout0 pins have no load and are listed
as unused.

The table gives the worst pin of each port of release 2.0 in run p97, the sign-off of the release layout p96.

===============  ============  ==========  ============  ==========
macro            dout0         dout0       dout1         dout1
                 distance      routed      distance      routed
                 (um)          (um)        (um)          (um)
===============  ============  ==========  ============  ==========
copy 0, bank 0   24.3          24.5        73.0          72.5
copy 0, bank 1   58.4          59.6        80.4          80.8
copy 0, bank 2   60.3          60.6        62.3          61.9
copy 1, bank 0   21.4          21.4        79.7          79.3
copy 1, bank 1   76.2          76.3        70.9          71.6
copy 1, bank 2   76.7          76.2        31.7          30.6
LCT table 0      unused        unused      76.0          77.0
LCT table 1      unused        unused      72.8          73.1
===============  ============  ==========  ============  ==========

All 448 used pins are within the limit. The worst is dout1[11] of copy 0 bank 1 at 80.4 um, which feeds a buffer
that the timing repair placed in the port-1 channel. The three ports whose worst pins the reading of the plan
measured at 100 to 106 um on the first layout (R66) are within 80.4 um here.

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

The static drop limits are 2% (36 mV) at the top and 1% (18 mV) in the partition. The grid is sized
for 125 mW: 40 mW for the SRAMs at 5 mW each, and about 60 mW of top logic and 25 mW of partition
logic, the vectorless estimate of the first layouts with room for the clock tree. The average
current density is 69.4 mA over the 3.794 mm2 core of release 2.0, or 1.83e-8 A/um2.

* met5, fed only at both ends on the die's west and east edges: a strap collects
  1.83e-8 x 54.4 x 2,387 = 2.38 mA between its feeds, and its 21.3 ohm (0.0285 ohm/sq over 3.2 um,
  2,387 um long) drop 2.38 mA x 21.3 / 8 = 6.3 mV, or 0.35%, at the middle. This is the figure of
  releases 1.0 to 1.4, since the current a strap collects and its resistance both shrink with its
  length.
* The partition draws 13.9 mA, through the 9 VDD and 8 VSS straps that cross it, about 1.7 mA each.
  Its centre is 306 um from the east feed and 2,081 um from the west one (2.38 ohm in parallel), which
  adds 4.1 mV there. Superposed, the worst point of the top is about 8.7 mV, or 0.48%.
* met1 rails between met4 straps 108.8 um apart, at the partition's density (7.6e-8 A/um2, or
  2.1e-7 A per um of rail at 0.26 ohm/um): 2.1e-7 x 0.26 x 108.8^2 / 8 = 0.08 mV.
* met4 straps between met5 crossings 54.4 um apart: 7.6e-8 x 108.8 x 0.029 x 54.4^2 / 8 = 0.09 mV.
* Each SRAM draws 2.8 mA through about 15 via stacks a net from met5 to its met4 ring, 0.2 mA each,
  against 2.49 mA for a single via4 cut.

Sign-off feeds the top at both ends of each met5 strap that spans the core, at 12 um and 2,399.3 um
from the west edge, 58 points a net (``power.sources``). ``scripts/supply_points.py`` lists them from
the routed DEF, and ``make supply-points`` holds the configuration to the routed straps; its bad case
is the list of releases 1.0 to 1.4, whose east points lie outside the new die. Sign-off read
0.247% on VDD and 0.245% on VSS in run p97, at copy 1 bank 1, below the 0.48% estimated beside the
partition, since the workload draws 83 mW rather than the 125 mW of the sizing. The margin lets met4, which is also the
top signal layer, keep its straps 108.8 um apart, and the wide met5 straps cost no signal track.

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
