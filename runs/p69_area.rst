p69 to p103: release 2.0, release 1.4's function in a die a quarter smaller
===========================================================================

Release 2.0 lays the top out again from RTL in a slot of at most 3,894,000 um2, three quarters of the die of
releases 1.0 to 1.4, with 1.4's function and ID, 1.3's partition as it was released, and the pins on their edges and
in their order (Sora-LCT floorplan notes, from Outline to Channels and keep-outs). The die is 2,411.28 x 1,607.52 um,
3,876,181 um2 (74.7% of 1.4's). The plan came first, from the channel use of the 1.3 top's global route, and one
reading of it (R58 to R70 of the design review) was made with the first full layout of the plan at hand.

Runs
----

The floorplan was judged at global route, on the overflow over the global router's adjusted capacity and its map,
and on setup after the clock tree (placement parasitics, slow corner). The overflow is the router's count of the
tracks over the adjusted capacity at the end of the global route step, with the gcell edges that carry them; no run
but p73 and p80 had an edge short of its tracks.

===========  ====================================================  ======================  ===========
run          change                                                overflow (edges,        setup after
                                                                   tracks)                 the tree
===========  ====================================================  ======================  ===========
p69          first plan: west band 200 um, column gap with         4,892, 6,926            +0.940 ns
             blockages on its mouths only
p70          west band 250 um, the column gap blocked whole        2,879, 3,777            +0.873 ns
p71          p70 at a placement density of 0.70                    3,792, 4,744            +0.546 ns
p72          p70 with the pins spread over the whole edge          3,406, 4,755            +0.400 ns
p73          p70 with a fence holding alignment and configuration  19,781 edges short      +0.177 ns
             in the west band
p74          p70 with the spare planner's registers over macros    3,288, 4,113            +1.165 ns
             moved to free rows
p75, p81     port-1 channel 108 um and fully blocked, port-0       8,580, 19,861           +0.384 ns
             channel 156 um
p76          every channel up to 160 um blocked                    5,877, 7,972            +0.489 ns
p77          p74 with 100 congestion iterations                    3,288, 4,113            +1.165 ns
p78, p79     p74 to GDS with the committed spare plan; p79 is      4,265, 5,650            +0.539 ns
             the layout that the plan's reading used
p80          a fence for the two units in the west band's north    306 edges short         +0.076 ns
p83          the stitch places the flops first (R58), only SRAMs   2,619, 2,990            +0.856 ns
             bound channels (R63), SRAM gates fed (R61)
p84          p83 to GDS                                            2,182, 2,799            +0.274 ns
p86          taps that delay a tree net's sinks by over 0.05 ns    2,628, 2,970            +1.004 ns
             passed over (R62)
p87          a tap buffer at the candidate net                     2,729, 3,154            +1.024 ns
p88 to p90   to GDS; the port's net as a candidate; repeaters on   2,017 to 2,053,         +0.791 to
             the feed (p90, slower, dropped)                       2,626 to 2,658          +0.856 ns
p91          taps at the driver too, faster and slower tap cells   2,412, 3,005            +0.791 ns
p93 to p95   spare plans on the routed places of the run before,   2,005 to 2,748,         +0.684 to
             setup margin 0.4 ns in repair                         2,325 to 3,339          +0.856 ns
p96          the counter clear's groups on islands of their own    2,836, 3,475            +1.069 ns
===========  ====================================================  ======================  ===========

p82 is the sign-off of the partition on this build (SIGNOFF PASS, 28 passed), p85 the top's sign-off of p84, stopped
once electrical and clocks had failed (below), p92 that of p91 and p97 that of p96, the layout of the release. p98
and p99 are ``make signoff`` on a clean clone of ``0d9d9da``, the first commit with the views of 2.0, p100 and p101
on a clean clone of the release commit ``4f6a7e3``, and p102 and p103 its release runs.

What moved the overflow
-----------------------

- The column gap, open in p69 but for its mouths, filled with 1,000 cells of the lookup and repair buffers, and its
  vertical overflow was 991 tracks. Blocking it whole (p70) and widening the west band by 50 um from the east gap
  halved the overflow.
- The row channels carry the rest. A placement density of 0.70 (p71) packed the west band's logic tighter but pushed
  more into the port-0 channel. Pins spread over the whole edge (p72) drew the west band's logic into the port-1
  channel. Fences for the alignment and configuration units (p73, p80) lengthened their nets across the field, and
  p73's fence over the whole west band pushed the copad builder and the FIFO into the channels. Blocking every
  channel up to 160 um (p76) did the same. A fully blocked port-1 channel (p75) left the port-0 channel the only
  place for the lookup's logic. All were dropped.
- The scan stitch (R58): the top's pins are placed at the floorplan, so the flow skipped its placement without pins
  and the chains were stitched in name order, 108.7 mm of scan wiring that pulled the placement across the field.
  With the flops placed before the stitch (p83) the overflow fell to 2,990 tracks. The guard added with it stops the
  stitch when a tenth of the flops share one place, and it did so on the unplaced netlist of p91's floorplan::

     All pins are placed. Skipping global placement without IOs
     Error: global_place_skip_io.tcl, 17 scan stitch: 3080 of 3596 scan flops share one place; the flops are not placed

  Releases 1.2 to 1.4, whose pins came from 1.1's slot, were stitched the same way; their shift simulations passed,
  so their chains work, but run across the die.

The release layout, p96, leaves 2,836 gcell edges over the adjusted capacity by 3,475 tracks (met1 the most), and no
edge short of tracks; detailed routing ended with 0 violations. 1.3's global route had 4,642 edges over by 7,818
tracks. The target of a global route without overflow is not met: at 1.3's demand the row channels need about 21 um
more of height, a die of about 3.98 mm2, above the target (Sora-LCT floorplan notes, Channel plan).

.. image:: ../doc/sora_lct_congestion_2.0.png

The gcells of p96's global route over the adjusted capacity, yellow for one track and red for ten or more (``make
channel-use``, ``scripts/congestion_map.py``, from the router's report at the end of its own iterations, 2,221 gcells
by 3,627 tracks, before the repairs' incremental routes). The hot spots are the row channels at the column gap's
mouths and the port-0 channel of copy 1, where copy 0's read data cross.

Channel use of p96
------------------

The worst cut of each channel, in nets against its tracks (``make channel-use``, the raw tracks; the floorplan notes
give the same against the adjusted capacity):

================  ========  ==================  ==================  ========
channel           gap (um)  along, first        along, second       both
================  ========  ==================  ==================  ========
c0b0/S            35.68     met1 21 of 104      met3 26 of 52       28.8%
c0b0/W            310.04    met2 24 of 674      met4 8 of 337       3.0%
c0b0/c0b1         114.76    met1 121 of 337     met3 143 of 168     51.1%
c0b0/c1b0         99.82     met2 55 of 217      met4 41 of 108      29.5%
c0b1/W            310.04    met2 266 of 674     met4 242 of 337     50.2%
c0b1/c0b2         149.26    met1 120 of 439     met3 138 of 219     37.5%
c0b1/c1b1         99.82     met2 109 of 217     met4 95 of 108      60.9%
c0b2/N            36.44     met1 15 of 107      met3 17 of 53       20.0%
c0b2/W            310.04    met2 160 of 674     met4 112 of 337     26.5%
c0b2/c1b2         99.82     met2 44 of 217      met4 27 of 108      21.8%
c1b0/S            35.68     met1 25 of 104      met3 24 of 52       30.1%
c1b0/c1b1         114.76    met1 124 of 337     met3 141 of 168     49.1%
c1b0/table1       96.60     met2 30 of 210      met4 16 of 105      14.0%
c1b1/c1b2         149.26    met1 173 of 439     met3 192 of 219     53.8%
c1b1/u_match      98.44     met2 126 of 214     met4 118 of 107     76.0%
c1b2/N            36.44     met1 10 of 107      met3 10 of 53       12.5%
c1b2/table0       96.60     met2 49 of 210      met4 24 of 105      22.5%
table0/E          40.44     met2 8 of 87        met4 0 of 43        6.2%
table0/N          36.44     met1 16 of 107      met3 15 of 53       18.8%
table1/E          40.44     met2 14 of 87       met4 1 of 43        11.5%
table1/S          34.02     met1 16 of 100      met3 20 of 50       23.3%
table1/u_match    131.52    met1 18 of 386      met3 39 of 193      9.2%
u_match/E         100.24    met2 45 of 217      met4 35 of 108      23.4%
u_match/table0    129.10    met1 32 of 379      met3 68 of 189      16.9%
================  ========  ==================  ==================  ========

Channels are named by the macros on each side (c0b1 is copy 0, bank 1; N, S and W the core edges). The first
layer runs along a row channel (met1) or a column gap (met2), the second is met3 or met4.

Clock feeds of the macros
-------------------------

The partition's clock pin and the SRAM clock pins behind their gates are fed by the clock hook after the tree. In p84
the partition's buffer hung on ``clknet_1_0_0`` with about 700 um of wire and the SRAM gates on level-3 nets, which
slowed the tree above them: its sign-off (p85) failed electrical on ``clkbuf_3_0_0_clk_core/Y`` (1.698 ns slew, 414
fF) and clocks on the port skew (0.926 ns, 49 of 212 port registers over 0.5 ns). Each candidate's other sinks are
now timed before and after, and a net delayed by more than 0.05 ns is passed over (p86). A tap buffer at the
candidate net's nearest pin then drives the wire to the buffer beside the macro's pin, so that the tree net sees one
short stub, and the estimates came within 0.13 ns of the measured arrivals (p87). In the tree of p88 the
partition's aim lay 0.33 ns before the earliest net that could be reached; the clock port's own net as a candidate
(p89), repeaters on the feed (p90, later by 0.2 to 1.2 ns, dropped) and taps at the driver with a ``clkbuf_16`` tap
(p91) brought it to +0.163 ns, and in p96 the feed is +0.052 ns off its aim, through a ``buf_8`` tap at
the driver of ``clknet_0_clk_core``, the tree's root net. Six SRAM clock pins are fed the same way, each within
0.02 ns of its aim.

Spare islands
-------------

The committed plan of p91 was made on a placement without islands and left four registers up to 292.3 um from their
island, over the 250 um limit, and 555 spare cells, 3.30% of the placed cells, over 3.0%. Plans made on the
register places of the routed layout before them (p93 to p95) brought the distances in, but the counter clear's
enlarged islands either drifted off their group (p95: the response group's five-unit island 259 um from its nearest
register) or were taken by an earlier group (p94: the stub and overflow groups short of an ``a22o_2``, an
``and3_2`` and an ``o211a_2``). In p96 each group that needs more than one unit has an island of its own on its
register with the most others in reach, and the cover starts from those: 23 islands, 29 units, 435 spare cells,
2.57% of 16,958 placed cells, every register within 246.1 um, and every group's fix mapped within 250 um.

Sign-off of the release layout
------------------------------

p97 judged the release layout in 24 minutes, with ``--record``, and gave SIGNOFF PASS (33 passed, ``record`` not
applicable while it is written). Its main lines, and the own checks of ``make signoff-checks`` on the same build,
every one passing:

::

   pass setup/func/ss_100C_1v60: 1.0686 ns (at least 0), u_stub_in.fields[56]$_DFF_P_/Q to u_config.bad_packet_pending$_DFF_PP0_/D
   pass hold/func/ff_n40C_1v95: 0.13265 ns (at least 0), gem_cluster[65] to u_gem_fifo.gen_entry[6].word[65]$_DFF_P_/D
   pass setup/shift/ss_100C_1v60: 2.9485 ns (at least 0)
   pass port_skew/func/ss_100C_1v60/clk_core: 0.25822 ns (at most 0.5); 0 of 209 port registers over
   pass drop/VDD: 0.24733 % (at most 2), 4.45 mV at u_lookup.gen_copy[1].gen_bank[1].u_ram.u_macro
   pass total: 82.84 mW on the run test=workload, mode func, corner tt_025C_1v80
   pass die_area_um2: 3.8762e+06 (at most 3.894e+06)
   pass ports: 0 changes
   pass pin_order: 0 changes
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS sora_lct: 33 passed; not applicable: record

   PASS clocks: ss_100C_1v60 u_match: insertion 2.257 ns at its clock pin, 500 port registers inside at 3.841 ns
        mean, 343 outside at 3.765 ns mean (3.703 to 3.896), skew +0.076 ns (limit 0.3)
   flat timing func ss_100C_1v60: setup 0.967, hold 0.489, u_match setup 1.401, u_match hold 1.457 ns
   flat timing func ff_n40C_1v95: setup 4.302, hold 0.106, u_match setup 5.134, u_match hold 0.317 ns
   sram dout: 8 macros, 448 pins used, 64 unused, worst distance 80.4 um, limit 100 um: PASS
   PASS sora_lct: 435 spare cells, 2.57% of 16958 placed standard cells
   PASS sora_lct: every register within 250 um (Manhattan) of an island's centre; worst 246.1 um
   PASS base print: the layouts match views/1.3/base.txt
   PASS supply points: signoff/sora_lct.toml feeds every met5 strap of build/sora_lct/final/sora_lct.def at both ends

The worst setup path runs from the stub input registers in copy 0's port-0 channel to the packet check's register
in copy 1's, about 700 um along the channel. With repair stopping at zero slack (p91) it came to +0.496 ns at
sign-off, 0.38 ns below 1.4's, its wire into the check driven by two ``inv_2`` through 121 fF. Repair now keeps
0.4 ns in hand (``SETUP_SLACK_MARGIN``), and the same path meets with +1.069 ns.

Release runs
------------

``make signoff`` on a clean clone of ``0d9d9da`` (p98, p99) ran 38 minutes and exited 0, with SIGNOFF PASS at both
levels and every own check passing. That run showed the planted fault of the tables' channels (R7) unable to reach
its check: with the tables on the north and south core edges too, the flow stopped in detailed placement on a tap
cell under the planned spare ``spare_i01_u2_a22o_2_0``. The fault now moves the tables onto the east edge alone, and
the floorplan check refuses it there (``FAIL channels: outer channels of the tables: 36.4 um north, 34.0 um south,
0.0 and 0.0 um east``). The release commit ``4f6a7e3`` holds that patch.

On a clean clone of ``4f6a7e3``, with ``build/`` empty, ``make signoff`` (p100, p101) ran 35 minutes and exited 0:
SIGNOFF PASS at ``sora_match`` (28 passed) and at ``sora_lct`` (34 passed, record, rebuilt, frozen and goals
included; DRC 1,269 s, LVS 828 s), every own check passing, and every figure equal to p97's. ``signoff run
--release`` on that build then gave SIGNOFF PASS at ``sora_match`` (p102, 28 passed) and at ``sora_lct`` (p103, 34 passed,
28 minutes): the rebuilt views and spare maps equalled the committed ones, the record held (21 of 21 items), and all
19 planted faults were caught, the three that need synthesis or a layout among them.

Before and after
----------------

=========================================  ==========================  ==========================
figure                                     1.4 (p63, p66)              2.0 (p96, p97)
=========================================  ==========================  ==========================
die (um)                                   2,790.72 x 1,860.48         2,411.28 x 1,607.52
die and core (mm2)                         5.192, 5.097                3.876, 3.794
utilization (cells, taps, macros)          49.9%                       66.6%
cell area (um2)                            217,386                     222,852
wire length (m)                            2.09                        1.87
busiest channel at its worst cut           column gap, bank 1, 88%     copy 1 to the partition, 76%
global route over adjusted capacity        4,642 edges, 7,818 tracks   2,836 edges, 3,475 tracks
setup, func ss (ns)                        +0.874                      +1.069
hold, func ff (ns)                         +0.126                      +0.133
setup, shift ss (ns)                       +3.231                      +2.949
clock skew at the registers (ns)           0.354                       0.457
partition's clock pin ss / tt / ff (ns)    1.910 / 1.103 / 0.742       2.257 / 1.197 / 0.740
partition late ss / tt / ff (ns)           +0.014 / +0.023 / +0.016    +0.076 / -0.052 / -0.116
SRAM clock pins to their registers (ns)    0.368                       0.305
``power_mw``                               83.02                       82.84
static drop                                0.301%                      0.247%
DRC, LVS, antennas                         0, clean, 0                 0, clean, 0
=========================================  ==========================  ==========================

The 1.4 global route and channel figures are those of its 1.3 base (p66), which 1.4's 18 rerouted nets leave as
they were.

.. image:: ../doc/sora_lct_route_2.0.png

What failed or was not run
--------------------------

- The global route of the release layout is not free of overflow (above).
- The skew at the registers grew from 1.3's 0.257 ns to 0.457 ns with the new tree; where the spread comes from was
  not analysed.
- Scan capture and test patterns for the new chain lengths are not run, and the trial metal-only fix of 1.3 was not
  made on 2.0.
- The plan of the spare islands depends on the routed top that it is made after; a clean clone uses the committed
  plan, so ``make signoff`` does not make it again.
