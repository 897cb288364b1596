Sora-LCT integration notes
==========================

Sora-LCT is delivered as one hard block, ``sora_lct``, of 2,411.28 x 1,607.52 um in releases 2.0 to 2.3 (2,790.72 x
1,860.48 um in releases 1.0 to 1.4). It contains its hardened
partition ``sora_match`` and eight SRAM macros, and chip assembly sees none of them. The block sits between the
pattern finder, which drives the stub bus into its west edge, and the link serializer, which takes the LCTs from its
east edge. It needs two asynchronous clocks, two resets and one supply pair. Every data port is registered at the
block's edge, so the chip sees only pin-to-register and register-to-pin paths.

Measured figures come from run p23, ``make signoff`` on a clean clone of commit ``410ad3b``, unless another run is
named. The signed-off runs p24 and p25 rebuilt the same layouts from a later commit with the same design, with the
same sign-off figures and hand-off views equal to those of p23 (Sora-LCT run records, runs p23 to p27). Every figure
on a path through an SRAM rests on the SRAMs' typical-only views and is an estimate.

Release 2.3
-----------

Release 2.3 never pops a FIFO word of age eight as aligned, and its function differs from 2.2's in that alone, as
the Sora-LCT interface notes list it (Changes from release 2.1). ID reads 0x5C7A05: firmware that checks the ID
must accept it. The GEM lead that aligns at every synchronizer outcome runs from 9 to 14 cycles, where 2.2 reached
15 (run p159), and the nominal 11.5 cycles sit in its middle. It is a drop-in for 2.0 to 2.2 otherwise: the outline,
the ports, every pin's layer, shape, edge and order, the supply points and the partition (1.3's) are 2.0's, and
sign-off's frozen check holds ports, pins, pin order and outline against 2.0's slot (run p165). The top is laid out
again from the mended RTL with 2.2's flow and a spare plan made again from its placement, 25 islands of 465 cells.
The abstract, timing models and spare maps of 2.3 are those in ``views/``, and 2.2's are kept in ``views/2.2/``.

The insertion from an ideal edge at each clock pin to the sinks, with the SDC's 5% derates, on the sign-off layouts
of both levels (``make clock-latency``; 2.3 run p165, 2.2 run p154). Early is the smallest early arrival, late the
largest late one:

==========================  ==================  ==================  ==================  ==================
sinks, early to late (ns)   ss, 2.2             ss, 2.3             tt, 2.3             ff, 2.3
==========================  ==================  ==================  ==================  ==================
clk_core, top registers     2.841 to 3.345      2.572 to 3.055      1.400 to 1.693      0.918 to 1.122
clk_core, port registers    2.848 to 3.334      2.596 to 3.034      1.442 to 1.666      0.953 to 1.101
clk_core, SRAM clock pins   2.686 to 3.343      2.584 to 3.112      1.408 to 1.717      0.921 to 1.133
clk_core, partition         2.906 to 3.299      2.664 to 3.031      1.485 to 1.697      0.956 to 1.105
registers
clk_gem, all registers      1.342 to 1.546      1.460 to 1.664      0.794 to 0.913      0.525 to 0.619
==========================  ==================  ==================  ==================  ==================

The mean clk_core arrival at the top's registers falls from 3.075 to 2.808 ns at ss, and that of clk_gem rises from
1.446 to 1.558 ns. The timing models give the insertion as their clock tree paths (rising edge, sharpest slew,
``scripts/model_arcs.py``):

=====================  ==================  ==================  ==================  ==================
model (ns)             clk_core, 2.2       clk_core, 2.3       clk_gem, 2.2        clk_gem, 2.3
=====================  ==================  ==================  ==================  ==================
slow, min to max       2.802 to 3.186      2.522 to 2.963      1.413 to 1.473      1.536 to 1.585
typical, min to max    1.566 to 1.779      1.420 to 1.634      0.764 to 0.827      0.836 to 0.870
fast, min to max       1.044 to 1.195      0.954 to 1.079      0.513 to 0.570      0.552 to 0.589
=====================  ==================  ==================  ==================  ==================

The models' clk_core maxima of 2.3 equal the latest SRAM clock pin's arrival less its 5% derate (3.112 / 1.05 =
2.964 ns at ss). A chip that balances its tree to the block should take the models of ``views/``: clk_core's
insertion is about 0.25 ns below 2.2's and clk_gem's about 0.1 ns above.

The port arcs of the slow model move with the tree and the placement. The setup arcs of ``gem_cluster`` fall to at
most -0.127 ns (2.2: +0.062 ns) and ``gem_bc0``'s to -0.449 ns (-0.319 ns). The stub inputs' setup arcs fall too
(``stub_strobe`` 2.358 to 1.813 ns, ``stub_bc0`` 2.085 to 1.747 ns), and ``stub_word``'s rise to at most -0.220
ns (-0.609 ns). The outputs come earlier: ``lct_word`` 3.950
to 4.438 ns (2.2: 4.199 to 4.625), ``lct_bc0`` 4.043 to 4.055 ns (4.526 to 4.647) and ``lct_strobe`` 4.505 to 4.676
ns (4.925 to 5.154). Sign-off's port budgets hold at ss: GEM inputs +11.432 ns, stub inputs +2.209 ns
(``stub_strobe``), LCT outputs +3.945 ns (``lct_strobe``); hold at ff +0.114, +0.108 and +0.289 ns.

=====================================  ==================  ==================
figure, run p165 against p154          2.2                 2.3
=====================================  ==================  ==================
setup, func ss (ns)                    +0.853              +1.004
hold, func ff (ns)                     +0.108              +0.108
setup, shift ss (ns)                   +3.600              +3.267
spread of the top's clk_core           0.195               0.202
registers at ss (ns)
partition late, ss / tt / ff (ns)      +0.016 / -0.006 /   +0.021 / +0.018 /
                                       -0.033              -0.019
power at the workload (mW)             81.35               81.84
clock network at the workload (mW)     4.34                4.16
static drop                            0.247%              0.247%
=====================================  ==================  ==================

The scan chains keep 2.2's lengths at both levels (976, 982, 414, 415, 415 and 427 flops at the top and 822 and 822
in the partition), but the top's six chains are stitched in another order, with 3,540 differences against 2.2's
(run p165), so test patterns made for 2.2 do not apply to 2.3. The capture of 2.3's routed netlists was simulated
with patterns of its own, 506,208 bits compared with none wrong (run p165; Sora-LCT verification notes, Release
2.3).

Release 2.2
-----------

Release 2.2 mends the alignment and the GEM reset of 2.1, and its function differs from 2.1's as the Sora-LCT
interface notes list it (Changes from release 2.1). ID reads 0x5C7A04: firmware that checks the ID must accept it.
It is a drop-in for 2.0 and 2.1 otherwise: the outline, the ports, every pin's layer, shape, edge and order, the
supply points and the partition (1.3's) are 2.0's, and sign-off's frozen check holds ports, pins, pin order and
outline against 2.0's slot (run p154). The top is laid out again from the mended RTL with the clock plan of 2.1, the
trim's rules of 2.2 (Sora-LCT floorplan notes, Clock tree) and a spare plan made again from 2.2's placement, 24
islands of 480 planned cells. The abstract, timing models and spare maps of 2.2 are those in ``views/``, and 2.1's
are kept in ``views/2.1/``.

The insertion from an ideal edge at each clock pin to the sinks, with the SDC's 5% derates, on the sign-off layouts
of both levels (``make clock-latency``; 2.2 run p154, 2.1 run p129). Early is the smallest early arrival, late the
largest late one:

==========================  ==================  ==================  ==================  ==================
sinks, early to late (ns)   ss, 2.1             ss, 2.2             tt, 2.2             ff, 2.2
==========================  ==================  ==================  ==================  ==================
clk_core, top registers     2.715 to 3.187      2.841 to 3.345      1.567 to 1.868      1.032 to 1.255
clk_core, port registers    2.729 to 3.187      2.848 to 3.334      1.580 to 1.857      1.042 to 1.240
clk_core, SRAM clock pins   2.718 to 3.314      2.686 to 3.343      1.502 to 1.861      1.007 to 1.235
clk_core, partition         2.721 to 3.099      2.906 to 3.299      1.609 to 1.834      1.041 to 1.199
registers
clk_gem, all registers      1.653 to 1.880      1.342 to 1.546      0.725 to 0.868      0.488 to 0.598
==========================  ==================  ==================  ==================  ==================

The mean clk_core arrival at the top's registers rises from 2.923 to 3.075 ns at ss, 1.608 to 1.717 ns at tt and
1.062 to 1.146 ns at ff, and that of clk_gem falls from 1.770 to 1.446 ns at ss. The timing models give the insertion as their clock tree paths (rising edge, sharpest
slew, ``scripts/model_arcs.py``):

=====================  ==================  ==================  ==================  ==================
model (ns)             clk_core, 2.1       clk_core, 2.2       clk_gem, 2.1        clk_gem, 2.2
=====================  ==================  ==================  ==================  ==================
slow, min to max       2.540 to 3.157      2.802 to 3.186      1.740 to 1.790      1.413 to 1.473
typical, min to max    1.422 to 1.726      1.566 to 1.779      0.952 to 0.977      0.764 to 0.827
fast, min to max       0.950 to 1.121      1.044 to 1.195      0.635 to 0.656      0.513 to 0.570
=====================  ==================  ==================  ==================  ==================

The models' maxima of 2.2 equal the latest register's arrival less its 5% derate at every corner (3.345 / 1.05 =
3.186 ns at ss, 1.868 / 1.05 = 1.779 ns at tt, 1.255 / 1.05 = 1.195 ns at ff; clk_gem 1.546 / 1.05 = 1.472 ns at
ss). Which sink sets their minima was not traced. A chip that balances its tree to the block should take the models
of ``views/``: clk_gem's insertion is about 0.3 ns below 2.1's.

The port arcs of the slow model move with the tree and the placement. The setup arcs of ``gem_cluster`` and
``gem_bc0`` grow by about 0.35 ns (to at most +0.062 ns) and their hold arcs fall by as much, with clk_gem's
insertion. The stub inputs' setup arcs fall (``stub_strobe`` 2.550 to 2.358 ns, ``stub_bc0`` 2.394 to 2.085 ns,
``stub_word`` at most -0.609 ns). The outputs come later: ``lct_word`` 4.199 to 4.625 ns (2.1: 4.001 to 4.344),
``lct_bc0`` 4.526 to 4.647 ns (4.207 to 4.266) and ``lct_strobe`` 4.925 to 5.154 ns (4.238 to 4.260), since the
placer put ``lct_strobe``'s register 565 um west of its pin. Sign-off's port budgets hold at ss: GEM inputs +11.340
ns, stub inputs +1.440 ns (``stub_strobe``), LCT outputs +3.723 ns (``lct_strobe``); hold at ff +0.115, +0.124 and
+0.288 ns.

=====================================  ==================  ==================
figure, run p154 against p129          2.1                 2.2
=====================================  ==================  ==================
setup, func ss (ns)                    +1.115              +0.853
hold, func ff (ns)                     +0.111              +0.108
setup, shift ss (ns)                   +3.389              +3.600
spread of the top's clk_core           0.178               0.195
registers at ss (ns)
partition late, ss / tt / ff (ns)      -0.047 / +0.003 /   +0.016 / -0.006 /
                                       -0.012              -0.033
SRAM clock pins to their registers     0.312               0.316
at ss (ns)
power at the workload (mW)             81.26               81.35
clock network at the workload (mW)     4.07                4.34
static drop                            0.246%              0.247%
=====================================  ==================  ==================

The scan chains change with the mend, which adds flops to the FIFO, the alignment and the read side's reset: 976,
982, 414, 415, 415 and 427 flops at the top and 822 and 822 in the partition (2.1: 975, 981, 407, 407, 409, 417,
822, 822). Test patterns made for 2.1 do not apply to 2.2. The capture of 2.2's routed netlists was simulated with
patterns of its own, 253,104 bits compared with none wrong (run p154; Sora-LCT verification notes, Release 2.2).

Release 2.1
-----------

Release 2.1 is release 2.0 with a new clock tree at the top (Sora-LCT floorplan notes, Clock tree), and a drop-in
for it. The function and ID (0x5C7A03), the outline, the ports, every pin's layer, shape, edge and order, the supply
points and the partition (1.3's) are 2.0's; sign-off's frozen check holds ports, pins, pin order and outline against
2.0's slot (``views/2.0/sora_lct_slot.def``, run p129). The spare islands keep 2.0's plan. Nothing changes at the
pins, but the clock insertion does, and the timing models with it. The abstract, timing models and spare maps of 2.1
are those in ``views/``, and 2.0's are kept in ``views/2.0/``.

The insertion from an ideal edge at each clock pin to the sinks, with the SDC's 5% derates, on the sign-off layouts
of both levels (``make clock-latency``; 2.1 run p129, 2.0 the release layout p97). Early is the smallest early
arrival, late the largest late one:

==========================  ==================  ==================  ==================  ==================
sinks, early to late (ns)   ss, 2.0             ss, 2.1             tt, 2.1             ff, 2.1
==========================  ==================  ==================  ==================  ==================
clk_core, top registers     3.159 to 3.971      2.715 to 3.187      1.485 to 1.777      0.969 to 1.172
clk_core, port registers    3.241 to 3.971      2.729 to 3.187      1.485 to 1.777      0.969 to 1.172
clk_core, SRAM clock pins   3.197 to 3.903      2.718 to 3.314      1.491 to 1.812      0.977 to 1.177
clk_core, partition         3.359 to 3.803      2.721 to 3.099      1.512 to 1.726      0.973 to 1.123
registers
clk_gem, all registers      1.595 to 1.820      1.653 to 1.880      0.904 to 1.026      0.603 to 0.689
==========================  ==================  ==================  ==================  ==================

The mean clk_core arrival at the top's registers falls from 3.524 to 2.923 ns at ss, 1.968 to 1.608 ns at tt and
1.321 to 1.062 ns at ff, and that of clk_gem rises from 1.709 to 1.770 ns at ss. The timing models give the
insertion as their clock tree paths (rising edge, sharpest slew, ``scripts/model_arcs.py``):

=====================  ==================  ==================  ==================  ==================
model (ns)             clk_core, 2.0       clk_core, 2.1       clk_gem, 2.0        clk_gem, 2.1
=====================  ==================  ==================  ==================  ==================
slow, min to max       2.851 to 3.782      2.540 to 3.157      1.679 to 1.733      1.740 to 1.790
typical, min to max    1.561 to 2.083      1.422 to 1.726      0.930 to 0.969      0.952 to 0.977
fast, min to max       1.034 to 1.391      0.950 to 1.121      0.625 to 0.658      0.635 to 0.656
=====================  ==================  ==================  ==================  ==================

The models' maxima equal the latest SRAM clock pin's arrival less its 5% derate at every corner (3.314 / 1.05 =
3.156 ns at ss, 1.812 / 1.05 = 1.726 ns at tt, 1.177 / 1.05 = 1.121 ns at ff). Their minima lie below the
registers' earliest arrival, since the model's shortest clock path may end at any sink; which sink sets it was not
broken down. A chip that balances
its tree to the block should take the models of ``views/``, since 2.0's overstate clk_core's insertion by about
0.6 ns at ss.

The partition's port registers are clocked with the top's registers that talk to them to within 0.047 ns at ss,
0.003 ns at tt and 0.012 ns at ff (2.0: 0.076, 0.052 and 0.116 ns). At the workload the block draws 81.26 mW
(2.0: 82.84 mW), 4.07 mW of it in the clock network (2.0: 5.28 mW), and the static drop is 0.246% on VDD.

=====================================  ==================  ==================
figure, run p129 against p97           2.0                 2.1
=====================================  ==================  ==================
setup, func ss (ns)                    +1.069              +1.115
hold, func ff (ns)                     +0.133              +0.111
setup, shift ss (ns)                   +2.949              +3.389
spread of the top's clk_core           0.457               0.178
registers at ss (ns)
partition late, ss / tt / ff (ns)      +0.076 / -0.052 /   -0.047 / +0.003 /
                                       -0.116              -0.012
SRAM clock pins to their registers     0.305               0.312
at ss (ns)
power at the workload (mW)             82.84               81.26
static drop                            0.247%              0.246%
=====================================  ==================  ==================

The scan chains are 2.0's (975, 981, 407, 407, 409, 417, and 822 and 822 in the partition), flop for flop: the chain
maps of the two routed tops hold the same flop at every position of every chain, with the same inversion from
``scan_in`` and the same clock (``make chain-compare``, runs p145 and p146), and no chain inverts. Test patterns made
for 2.0 therefore shift into and out of 2.1's chains bit for bit. Their expected responses rest on the logic as well,
which both releases synthesize to the same netlists; sign-off proves each layout netlist equal to its synthesized one.
No 2.0 pattern set was applied to 2.1. The capture of 2.1's routed netlists was simulated with patterns of its own
(Sora-LCT verification notes, Release 2.1).

Release 2.0
-----------

Release 2.0 has the function and ID of release 1.4 (0x5C7A03) and needs no firmware change. It is a new layout of
the top in a smaller slot, 2,411.28 x 1,607.52 um (3,876,181 um2, 74.7% of 1.4's 2,790.72 x 1,860.48 um), with
1.3's ``sora_match`` inside as released. Every signal pin keeps its layer, shape, edge and order. Along its edge
each pin moved: the west pins span 606.90 to 1,486.82 um and the east pins 406.98 to 1,155.66 um, most of them
1.36 um apart (Sora-LCT floorplan notes, Pins). Sign-off's frozen check holds the ports and the pin order against
1.1's slot (run p97). The abstract, timing models and spare maps of 2.0 are kept in ``views/2.0/`` (``make
handoff`` at its release commit), and 1.4's in ``views/1.4/``.

The supply comes in at both ends of each met5 strap that spans the core, 12.0 um and 2,399.3 um from the west edge,
29 straps and 58 points a net. At the workload the block draws 82.84 mW (1.4: 83.02 mW), and the static drop is
0.247% on VDD and 0.245% on VSS (1.4: 0.301%).

==================================  ==================  ==================
figure, run p97 against p63         1.4                 2.0
==================================  ==================  ==================
setup, func ss (ns)                 +0.874              +1.069
hold, func ff (ns)                  +0.126              +0.133
setup, shift ss (ns)                +3.231              +2.949
clk_core insertion at ss (ns)       3.35 to 3.74        3.78 to 4.00
partition late, ss / tt / ff (ns)   +0.014 / +0.023 /   +0.076 / -0.052 /
                                    +0.016              -0.116
SRAM clock pins to their registers  0.368               0.305
at ss (ns)
power at the workload (mW)          83.02               82.84
static drop                         0.301%              0.247%
==================================  ==================  ==================

The timing models follow the new tree and placement. At the slow corner (``scripts/model_arcs.py``, 20 fF outside
each output) ``lct_strobe`` and ``lct_bc0`` come 0.66 to 0.88 ns earlier than in 1.4 (4.65 to 4.73 ns), since their
registers now stand at the east pins, and ``lct_word`` at 4.50 to 4.81 ns. The hold arcs of the stub inputs grow by
up to 0.29 ns (``stub_strobe`` 2.30 to 2.43 ns, ``stub_word`` up to 3.02 ns) and their setup arcs shrink by up to
0.7 ns. The reset pins' setup arcs are more negative, and ``gem_cluster``'s hold arcs rise from -0.011 to 0.602 ns
at their least. Budgets in the chip's constraints should be checked against the models of ``views/``.

The scan chains were stitched again, now by location (Sora-LCT design review, R58), and the lengths of chains 2, 4
and 5 changed (1.4 from the scan trace of p66):

=====  =====  =====  =========
chain  1.4    2.0    clock
=====  =====  =====  =========
0      975    975    clk_gem
1      981    981    clk_gem
2      412    407    clk_core
3      407    407    clk_core
4      413    409    clk_core
5      408    417    clk_core
6, 7   822    822    clk_core (partition)
=====  =====  =====  =========

Test patterns must be made again for 2.0. The top holds 23 spare islands (29 units, 435 spare cells and 29 tie
cells), listed with their places in ``views/sora_lct_spares.csv``; the partition's 15 are 1.3's.

Release 1.4
-----------

Release 1.4 is a metal-only change on the routed 1.3 block. It adds STATUS[4] (ALIGN_LOST) and reads ID 0x5C7A03
(Sora-LCT interface, Changes from release 1.3), and it clocks the partition's port registers with the top's, which
1.3 had 0.440 ns late at the slow corner. Firmware that checks the ID must accept 0x5C7A03. Nothing changes at the
pins: sign-off's frozen table holds the ports, pin shapes, pin order and outline, and every cell with its master and
place, fill included (run p63). The partition and its views are 1.3's.

For a foundry order, the masks that change are mcon, met1, via, met2, via2, met3, via3 and met4 (``make eco-masks``,
p63). li1 and every layer below it, via4 and met5 are those of 1.3, so the chip's base layers stay as they are and
only the block's metal masks above li1 are made again. The hand-off views of 1.4 are those in ``views/`` (``make
eco-handoff``), and 1.3's are kept in ``views/1.3/``. The spare map marks the five spares that 1.4 uses, all in island
13 of the top, and every other spare is still free.

Scan chain 2 is one flip-flop longer, 412 against 411: the new register sits after ``u_align.aligned_status``. Test
patterns made for 1.3 must be made again for chain 2.

==================================  ==================  ==================
figure                              1.3 (p56, p58)      1.4 (p63)
==================================  ==================  ==================
setup, func ss (ns)                 +0.883              +0.874
hold, func ff (ns)                  +0.126              +0.126
setup, shift ss (ns)                +3.232              +3.231
clock skew at the registers (ns)    0.257               0.354
partition late, ss / tt / ff (ns)   +0.440 / +0.259 /   +0.014 / +0.023 /
                                    +0.171              +0.016
power at the workload (mW)          83.01               83.02
static drop, VDD (%)                0.300               0.301
==================================  ==================  ==================

The timing models of 1.4 follow the moved clock tree. At the slow corner (``scripts/model_arcs.py``, 20 fF outside
each output) the clk_core insertion is 3.35 to 3.74 ns (1.3: 3.54 to 3.74 ns), ``lct_strobe`` comes 0.10 ns later
(5.32 to 5.52 ns), ``lct_word`` and ``lct_bc0`` 0.02 ns earlier, and the minimum period is 11.602 ns (11.593 ns).
The stub input registers are clocked 0.10 ns later, below the level-5 net that gained the branch, so the hold arcs of
``stub_word``, ``stub_strobe`` and ``stub_bc0`` grow by 0.10 ns (to 2.79, 2.03 and 2.19 ns) and their setup arcs
shrink by up to 0.09 ns. The GEM and reset arcs are unchanged. The setup arcs of ``scan_en`` and ``scan_in`` grow by
up to 0.38 ns, to 2.93 and 0.80 ns, since they reach the partition, which is now clocked earlier.

Release 1.3
-----------

Release 1.3 keeps 1.2's function at the ports, its slot and its power, and adds islands of spare cells to both
levels, so that a later fix can be made in the block's metal and via layers alone (Sora-LCT specification, Spare
cells). For chip assembly nothing changes at the pins: sign-off's frozen check holds the ports, the pin shapes and
positions, their order along each edge and the outline against 1.1's slot (run p56). The met5 straps and their feeds
are unchanged. The hand-off views of 1.3 are those in ``views/`` (``make handoff``), with the spare maps of both
levels (``views/sora_lct_spares.csv``, ``views/sora_match_spares.csv``); 1.2's are kept in ``views/1.2/``. The chip
should take 1.3's views for a 1.3 block.

The block holds 23 islands at the top (29 units, 435 spare cells and 29 tie cells) and 15 in ``sora_match`` (15
units, 225 and 15), each spare fixed in place, with its inputs on its unit's tie cell and its outputs open. They draw
no power at the workload but their leakage, 3.6 nW in all at the typical corner.

A metal-only fix of the block is ordered as a new block release on 1.3's routed database: the block's team maps the
change onto the islands near the changed registers, wires the spares and routes only the changed nets with every
other wire held, and signs the block off again. Its frozen table keeps 1.3's base layers (every cell, its place and the
fill), the ports, pins, pin order and outline, and holds via4 and met5, so that the change lies in mcon and met1 to
met4. The chip then takes the new GDS, abstract and timing models of the block, and its own masks below mcon stay as
they are. The trial fix of run p61 showed the procedure on 1.3's layout (Sora-LCT run records, release 1.3).

==================================  ==================  ==================
figure                              1.2 (p44)           1.3 (p56)
==================================  ==================  ==================
setup, func ss (ns)                 +0.921              +0.883
hold, func ff (ns)                  +0.121              +0.126
setup, shift ss (ns)                +3.435              +3.232
clock skew at the registers (ns)    0.400               0.257
power at the workload (mW)          82.97               83.01
static drop, VDD (%)                0.296               0.300
==================================  ==================  ==================

The timing models of 1.3 follow the new clock tree of the top. At the slow corner (``scripts/model_arcs.py``, 20 fF
outside each output) the clk_core insertion is 3.54 to 3.74 ns (1.2: 3.98 to 4.52 ns) and clk_gem's 1.64 to 2.12 ns
(1.27 to 1.79 ns). The outputs come 0.3 to 0.7 ns earlier (``lct_strobe`` 5.22 to 5.43 ns against 5.89 to 6.12
ns), and the setup arcs of ``stub_strobe`` and ``stub_bc0`` grow by up to 0.51 and 0.32 ns, to 2.22 and 2.24 ns, which
the 5.0 ns input budget still covers. The clk_core minimum period of the slow model is 11.593 ns (11.555 ns).

Release 1.2
-----------

Release 1.2 keeps 1.1's function at the ports and lowers the power at the workload. It is a new layout of both
levels from the sources, and it drops into 1.1's place: the pin plan places every signal pin as 1.1 has it, and
sign-off's frozen check holds the ports, the pin shapes and positions, their order along each edge and the outline
against 1.1's (run p44). The met5 straps and their feeds are unchanged. The hand-off views of 1.2 are those in
``views/`` (``make handoff``); 1.0's are kept in ``views/1.0/`` and 1.1's in ``views/1.1/``. The chip should take
1.2's views for a 1.2 block.

Each SRAM port's clock now passes a clock gate (sky130_fd_sc_hd__sdlclkp_4) that is open in the cycles that select
the port, at a table write on port 1 and in the cycle after a write on port 0, and during scan shift
(Sora-LCT specification, Memories). For chip assembly this changes nothing but the figures below. The gates sit
inside the block, their test enable is ``scan_en``, and the tester holds scan as before.

==================================  ==================  ==================
figure                              1.1 (p32)           1.2 (p44)
==================================  ==================  ==================
setup, func ss (ns)                 +0.753              +0.921
hold, func ff (ns)                  +0.125              +0.121
setup, shift ss (ns)                +3.122              +3.435
flat timing, setup / hold (ns)      +0.752 / +0.122     +0.920 / +0.102
power at the workload (mW)          105.0               82.97
static drop, VDD (%)                0.379               0.296
==================================  ==================  ==================

The SRAM clock pins are the gates' outputs. Their insertion from the clock pin, measured on the routed netlists
of both levels with extracted parasitics (flat timing of run p44), is 3.78 to 4.18 ns at ss, 2.13 to 2.33 ns at
tt and 1.43 to 1.54 ns at ff, against means of 3.79 to 3.95, 2.12 to 2.23 and 1.42 to 1.49 ns at the registers
that talk to each SRAM. The flat target check puts every SRAM clock pin within 0.344 ns of the registers that talk to it at ss (limit 0.5 ns). Every SRAM pin
meets its setup with the SRAM's typical arc counted twice (worst +1.487 ns, a 512x32 web0), and every used dout
pin reaches its first load within 80.1 um.

The power by part at the workload (run p44):

=============================================  ============  =================================================
part                                           power (mW)    source
=============================================  ============  =================================================
top-level cells                                22.04         instance table of the top's power run
six 512x32 SRAMs (1.22 to 1.68 each)           8.68          the same
two 256x32 SRAMs (0.77 each)                   1.54          the same
``sora_match``                                 10.70         the partition's power run
workload total                                 42.97
5 mW added to each SRAM for the drop           40.00         ``power.macro_mw`` of the specification's limits
sign-off figure ``power_mw``                   82.97         sign-off power, p44
=============================================  ============  =================================================

The SRAM figures come from the kit's typical views, which charge a flat energy for each edge of each port clock,
selected or not. A deselected edge costs the macro far less than that in its netlist, so the saving in silicon is
smaller than these figures show (Sora-LCT design review, R31). Sign-off still adds 5 mW for each SRAM, so the drop
above assumes the same SRAM currents as before.

Release 1.1
-----------

Release 1.1 changes the counter clear and the ID (Sora-LCT interface, Changes from release 1.0), by an ECO on the
routed 1.0 top. For chip assembly nothing changes at the pins: sign-off's frozen check holds the ports, the pin
shapes and their order, the outline, the clock tree, the place of every cell of 1.0 but the 31 removed gates, and
met5 with its vias as they are in 1.0 (runs p29 and p32). The hand-off views of 1.1 are committed in ``views/1.1/`` and
written by ``make eco-handoff``. Its abstract differs from 1.0's only in the antenna figures of four pins
(``stub_word[18]``, ``[25]``, ``[31]`` and ``[43]``), whose nets inside the block the ECO routed again, one of them
with a diode. Its timing models keep 1.0's clock insertion and clock-to-output arcs to within 5 ps. The setup
arcs of ``stub_strobe`` and ``stub_bc0`` grow by up to 0.10 ns at ss, because the new cones load those inputs'
nets inside the block, and the clk_core minimum period of the slow model grows from 11.491 to 11.723 ns with the
new worst path. The chip should take 1.1's views for a 1.1 block.

==================================  ==================  ==================
figure                              1.0 (p25)           1.1 (p29)
==================================  ==================  ==================
setup, func ss (ns)                 +0.985              +0.753
hold, func ff (ns)                  +0.125              +0.125
setup, shift ss (ns)                +3.334              +3.122
power at the workload (mW)          105.0               105.0
static drop, VDD (%)                0.379               0.379
==================================  ==================  ==================

The other figures of these notes are those of release 1.0 unless a section names release 1.2 or 1.3. Release 1.1
keeps them within the differences above, and 1.2 and 1.3 within their own tables.

Ports and budgets
-----------------

The ports, their widths and formats are specified in Sora-LCT interface, Ports. The budgets below bind the chip's
side of each interface in functional mode.

=======================================  ======  ==========  ==================================================
ports                                    edge    clock       budget for the chip
=======================================  ======  ==========  ==================================================
``gem_cluster``, ``gem_bc0``             west    clk_gem     data at the pin at most 11.2 ns after the edge
``stub_word``, ``stub_strobe``,          west    clk_core    data at the pin at most 5.0 ns after the edge
``stub_bc0``
``lct_word``, ``lct_strobe``,            east    clk_core    6.2 ns from the pin to the receiver's next edge
``lct_bc0``
``scan_in``                              west    by chain    5.0 ns in functional mode, 10 ns in shift
``scan_out``                             east    by chain    6.2 ns in functional mode, 10 ns in shift
``scan_en``, ``test_mode``               west    both        static in functional mode, 10 ns in shift
``rst_core_n``, ``rst_gem_n``            west    none        asynchronous (Resets and bring-up)
``clk_core``, ``clk_gem``                west
=======================================  ======  ==========  ==================================================

Every minimum delay is 0 ns. The budgets count from the mean arrival of the clock at the block's registers, not
from the edge at the clock pin (Clocks). The chip's clock tree must therefore reach the stub source, the GEM link
register and the LCT receiver about as late as the block's own tree reaches its registers. The timing model gives the
same contract referred to the pins.

The stub source must set every field of an invalid stub to zero, because a nonzero word with no valid bit is read as
a configuration packet. The GEM word of a crossing must reach the pins six crossings ahead of the same crossing's
stubs, and the block works with a lead of five to seven crossings.

Pins
----

Every signal pin is a met3 rectangle at the die edge, 0.3 um wide along the edge and 0.8 um deep, and neighbouring
pins are at least 1.36 um (two met3 tracks) apart. No pin stands on the north or south edge. The placer chooses the
positions along the edge, so they can move from run to run, and the abstract LEF of the delivered run is the
reference. The routed DEF of p23 gives (``scripts/pin_report.py``):

=====  =====  ====  ===================  ==================================
edge   layer  pins  extent in y (um)     pitch, smallest and mean (um)
=====  =====  ====  ===================  ==================================
west   met3   321   702.10 to 1,720.74   1.36 and 3.18
east   met3   74    470.90 to 1,333.14   1.36 and 11.81
=====  =====  ====  ===================  ==================================

=================  ====  =====  ====================
ports              pins  edge   y (um)
=================  ====  =====  ====================
``scan_in``        8     west   702.10 to 1,240.66
``test_mode``      1     west   835.38
``gem_cluster``    240   west   838.10 to 1,392.98
``scan_en``        1     west   1,021.70
``stub_word``      64    west   1,101.94 to 1,242.02
``stub_bc0``       1     west   1,174.02
``stub_strobe``    1     west   1,188.98
``rst_core_n``     1     west   1,228.42
``rst_gem_n``      1     west   1,232.50
``gem_bc0``        1     west   1,278.74
``clk_gem``        1     west   1,311.38
``clk_core``       1     west   1,720.74
``lct_word``       64    east   470.90 to 1,331.78
``scan_out``       8     east   473.62 to 1,333.14
``lct_bc0``        1     east   1,180.82
``lct_strobe``     1     east   1,182.18
=================  ====  =====  ====================

The abstract obstructs li1 to met5 over the whole outline, so no chip wire crosses the block on any layer. The
chip reaches the signal pins on met3 from outside the outline.

Supply
------

The layout names its supply nets VDD and VSS (1.8 V nominal, 1.60 V at the slow corner). The standard cells'
VPWR and VPB, the SRAMs' vccd1 and the partition's VDD are joined to VDD inside the block, and VGND, VNB, vssd1 and
VSS to VSS. The supply pins are the block's met5 straps, which run east to west across the core:

=====  ======  =========  ===========  =========================  ===========================
net    straps  width      pitch        strap centres, y (um)      extent in x (um)
=====  ======  =========  ===========  =========================  ===========================
VDD    34      3.2 um     54.4 um      51.68 to 1,846.88          9.20 to 2,781.16
VDD    1       3.2 um                  15.30                      2,157.20 to 2,702.80
VSS    34      3.2 um     54.4 um      24.48 to 1,819.68          9.20 to 2,781.16
=====  ======  =========  ===========  =========================  ===========================

VDD and VSS straps alternate 27.2 um apart. Under them the grid has met4 straps of 1.6 um every 108.8 um over the
logic, the SRAMs' and the partition's met4 supply pins, and met1 rails on every row (Sora-LCT floorplan notes,
Power grid).

Sign-off feeds each full strap at both of its ends, at x = 12.0 um and x = 2,778.0 um, which is 68 points for each
net. The short VDD strap in the south-east corner is fed through the grid. The chip must join every full strap at
both ends in the same way, for example from a met5 ring round the block. The strap ends lie 9.2 um inside the west
edge and 9.56 um inside the east edge, under the abstract's met5 obstruction, so the chip's met5 must reach into the
outline onto the pin shapes there. A chip grid that also joins the straps along their length only lowers the drop.

The block's static drop limit is 3% per rail, split as 2% for the top level and 1% for ``sora_match`` because their
drops add. Both are measured from the feed points, so the chip's drop up to the strap ends is part of the chip's own
budget.

=========  ====================  ===============================  ========================================
net        top level (p23)       ``sora_match`` (p23)             worst point of the top
=========  ====================  ===============================  ========================================
VDD        0.370% (6.66 mV)      0.028% (0.51 mV)                 u_lookup copy 1 bank 1 (1,423.93, 931.03)
VSS        0.379% (6.83 mV)      0.026% (0.47 mV)                 the same
=========  ====================  ===============================  ========================================

The drop is static, at the typical corner (1.8 V) and at the 105 mW of the next section, which counts each SRAM at
5 mW above its workload figure.

Power
-----

The sign-off power is taken on the bench's sustained workload (``+test=workload``, 33.0 us), in functional mode at
the typical corner, with extracted parasitics and the activity of every pin. It leaves out glitches. The partition
counts with the power of its own run on the same workload.

=============================================  ============  =================================================
part                                           power (mW)    source
=============================================  ============  =================================================
top-level cells                                21.31         instance table of the top's power run
six 512x32 SRAMs (4.46 each)                   26.78         the same
two 256x32 SRAMs (3.10 each)                   6.19          the same
``sora_match``                                 10.70         the partition's power run
workload total                                 64.99
5 mW added to each SRAM for the drop           40.00         ``power.macro_mw`` of the specification's limits
sign-off figure ``power_mw``                   104.99        sign-off power, p23
=============================================  ============  =================================================

At the workload each SRAM draws less than the 5 mW that the requirements count for the static drop. Sign-off adds
the 5 mW to each SRAM's own figure, so the drop above assumes 9.46 mW for each 512x32 SRAM and 8.10 mW for each
256x32 SRAM, 72.97 mW for the eight. The sign-off figure ``macro_power_mw`` (83.67 mW) is that sum with the
partition's 10.70 mW. The SRAM figures come from the kit's typical views and are estimates.

Clocks
------

==========  ==========  ========  =================================================================
clock       functional  shift     source
==========  ==========  ========  =================================================================
clk_core    80.16 MHz   20 MHz    chip clock at twice the bunch clock, shared with the stub source
                                  and the LCT receiver
clk_gem     40.08 MHz   20 MHz    recovered from the GEM optical link, asynchronous to clk_core
==========  ==========  ========  =================================================================

clk_core and clk_gem are asynchronous and need no phase or frequency relation. The only paths between them lie
inside the block (the FIFO's Gray pointers into two-stage synchronizers, FIFO words read after their pointer, the
overflow toggle, and each reset into the other domain's synchronizer). The block's constraints bound each of them by
one core period without the clock trees and give them no hold check. At chip level the two clocks can be declared
asynchronous. The crossing phase of clk_core comes in on ``stub_strobe`` (high in phase A) and leaves on
``lct_strobe``, so the chip must drive ``stub_strobe`` from the same crossing count that times the stub source.

The insertion delay from each clock pin to the block's sinks was measured on the p23 routed netlists of both levels
with their extracted parasitics (maximum RC at ss, minimum at ff), the functional SDC and its 5% derates
(``scripts/clock_latency.tcl``). Early is the smallest minimum-delay arrival of the rising edge, late the largest
maximum-delay one, and the mean is taken midway between the two, as the port budgets count it.

====================================  =====  ==================  =========  ==================  =========
sinks of the clock                    pins   ss early to late    ss mean    ff early to late    ff mean
====================================  =====  ==================  =========  ==================  =========
clk_core, top registers               1,631  3.221 to 3.828      3.544      1.229 to 1.455      1.338
clk_core, port registers              199    3.272 to 3.823      3.534      1.230 to 1.413      1.323
clk_core, SRAM clk0 pins              8      3.139 to 3.809      3.477      1.189 to 1.407      1.300
clk_core, SRAM clk1 pins              8      3.170 to 3.804      3.494      1.222 to 1.397      1.303
clk_core, ``sora_match`` clock pin    1      1.924 to 2.127      2.025      0.762 to 0.842      0.802
clk_core, ``sora_match`` registers    1,644  3.155 to 3.654      3.380      1.212 to 1.400      1.303
clk_gem, all registers                1,956  1.479 to 1.698      1.589      0.542 to 0.629      0.588
clk_gem, port registers               1,928  1.482 to 1.698      1.589      0.542 to 0.629      0.588
====================================  =====  ==================  =========  ==================  =========

All figures are in ns. The partition's clock pin stands for the first cell input behind it, since a hierarchical
pin has no arrival of its own. Port registers are those on the data ports, scan ports left out. The SDC drives each
clock pin through a ``buf_4``. From an ideal edge at the pin the clk_core figures are about 0.23 ns lower at ss and
0.09 ns lower at ff, and the clk_gem figures about 0.12 ns and 0.05 ns lower.

Sign-off's own clock figures in p23 agree: the mean clk_core arrival at the top's registers is 3.544 ns at ss,
1.996 ns at tt and 1.338 ns at ff, and that of clk_gem 1.589, 0.872 and 0.588 ns. The port registers lie within
0.099 ns (clk_core) and 0.031 ns (clk_gem) of that mean at ss, the skew over the top's registers is 0.256 ns, and the
clock slew at the register pins is at most 111 ps at tt. The flat clock check puts each SRAM clock pin within
0.355 ns of the registers that talk to it at ss (limit 0.5 ns).

Resets and bring-up
-------------------

``rst_core_n`` and ``rst_gem_n`` are active low and asynchronous, and the chip may change them at any time.

- clk_core must run while ``rst_core_n`` is low, because the core reset is sampled. The core enters reset at the
  third rising clk_core edge that samples the pin low and leaves it at the third that samples it high again. A pulse
  that only one edge samples is enough. The SRAMs are held off from the second of those edges, one edge before the
  core's clears act, so that no clear meets a table write.
- While the core is in reset, the stub pins are ignored and ``lct_word``, ``lct_strobe`` and ``lct_bc0`` are zero.
  The stub source may send stub words from the release of ``rst_core_n`` on. It must send configuration packets only
  after the first ``lct_strobe`` pulse that follows the release, which comes 11 cycles after the first crossing that
  the core takes. A packet sent earlier can be ignored without a count.
- ``rst_gem_n`` asserts at once on the GEM write side and is released through a synchronizer. The write side
  leaves reset at the second rising clk_gem edge at which both reset pins, each synchronized into that domain, are
  high. The FIFO's read side is cleared right after the second clk_core edge that follows the fall of either pin,
  however short the pulse, and leaves reset at the third clk_core edge at which both are high. A low on either pin
  empties the FIFO, and every word dropped before a GEM reset is still counted.

Either domain can be reset alone. A GEM reset stops new copads until the stream is aligned again, while a core reset
clears everything but the table contents. Sora-LCT interface, Resets and restarts gives the full effect of each.

The tables are not reset and must be written after every power-up and every scan test. Bring-up runs in this order:

#. Hold both resets low with both clocks running, then release them in either order.
#. Drive ``stub_strobe`` high in the first cycle of every crossing. The first strobe after the core leaves reset
   locks the phase (STATUS bit 0). Wait for the first ``lct_strobe`` pulse before sending any packet.
#. Read the ID register (0x00, which returns 0x5C7A05 in release 2.3, 0x5C7A04 in 2.2 and 0x5C7A03 in releases 1.4 to 2.1) to check
   the packet path. The response comes back in ``lct_word[31:0]`` of the same crossing's output with bit 30 set.
#. Write every table word with encoded writes, one packet per crossing: the 1,536 words of the copad table and the
   256 words of the LCT tables, written to both tables at once (table code 3). That is 1,792 crossings, about 45 us.
#. Write ORBIT_LENGTH if the orbit is not 3,564 crossings, and MATCH_WINDOW and COPAD_WINDOW if they differ from
   their reset values. A write that changes ORBIT_LENGTH before the stub labels are valid makes both label sets
   wait for their next markers.
#. Send ``gem_bc0`` and ``stub_bc0`` on crossing 0 of the orbit and wait until STATUS shows both label sets valid
   (bits 1 and 2) and the stream aligned (bit 3). This takes up to three orbits, because a bc0 that disagrees with
   the labels is taken only when it repeats on the next orbit.
#. Clear the counters (COUNTER_CLEAR), because table writes under traffic can count displaced copads.

Test mode
---------

The design is full scan with eight chains. Each chain stays within one clock domain, so the chains need no lockup
latch and the two tester clocks no phase relation. ``scan_in[i]`` and ``scan_out[i]`` are the two ends of chain i.
The lengths are those traced from the p23 routed netlists, and the scan shift simulation of p23 passed a pattern
through every chain in exactly its length.

=====  ======  ========  =======================================================
chain  flops   clock     registers
=====  ======  ========  =======================================================
0      975     clk_gem   FIFO write side
1      981     clk_gem   FIFO write side
2      404     clk_core  top-level core registers
3      405     clk_core  top-level core registers
4      406     clk_core  top-level core registers
5      416     clk_core  top-level core registers
6      822     clk_core  ``sora_match``, through its own scan ports
7      822     clk_core  ``sora_match``, through its own scan ports
=====  ======  ========  =======================================================

The 5,231 flops load in 981 shifts, 49 us at 20 MHz. During shift the tester must hold:

- ``scan_en`` and ``test_mode`` at 1,
- ``rst_core_n`` and ``rst_gem_n`` high, because ``test_mode`` bypasses the reset synchronizers and the core reset
  sequencer, so a low reset pin clears registers directly,
- both clocks running at 20 MHz or slower.

The other inputs are free, and the simulation holds them at 0. ``test_mode`` holds every SRAM chip select and write
enable inactive, so neither shift nor capture writes a table, and a table read in test mode returns no data. The
clock gates are open while ``scan_en`` is 1 and follow their enables in capture cycles (``scan_en`` 0, ``test_mode``
1). In functional mode ``scan_en`` and ``test_mode`` must be tied to 0. After a scan test the block must be reset
and every table written again.

The constraints time shift as a mode of its own (Constraints). Capture cycles are not a mode of the SDC. Their
functional paths are timed at 80.16 MHz in functional mode, but with ``test_mode`` at 0.

Constraints
-----------

The hand-off carries the block's own SDC, which sign-off read in p23:

==========================  ===============================================================================
file                        content
==========================  ===============================================================================
``sora_lct.func.sdc``       functional mode: clk_core 12.475 ns, clk_gem 24.95 ns, ``scan_en`` and
                            ``test_mode`` at 0, the port budgets
``sora_lct.shift.sdc``      scan shift: both clocks 50 ns, ``scan_en`` and ``test_mode`` at 1, every port
                            10 ns against its domain's clock
``sora_lct.common.sdc``     read by both: driver, load, slew limit, derates, the crossings and the resets
==========================  ===============================================================================

=========================================  ====================  ========================  ========================
ports                                      clock                 func, max / min (ns)      shift, max / min (ns)
=========================================  ====================  ========================  ========================
``gem_cluster``, ``gem_bc0``               clk_gem               input 11.2 / 0            input 10 / 0
``stub_word``, ``stub_strobe``,            clk_core              input 5.0 / 0             input 10 / 0
``stub_bc0``
``lct_word``, ``lct_strobe``, ``lct_bc0``  clk_core              output 6.2 / 0            output 10 / 0
``scan_in[1:0]``, ``scan_out[1:0]``        clk_gem               input 5.0, output 6.2     10 / 0
``scan_in[7:2]``, ``scan_out[7:2]``        clk_core              input 5.0, output 6.2     10 / 0
``scan_en``, ``test_mode``                 both                  input 5.0 / 0 (case 0)    input 10 / 0 (case 1)
``rst_core_n``, ``rst_gem_n``              none                  max delay 12.475          max delay 12.475
=========================================  ====================  ========================  ========================

Both modes assume the clock uncertainties of the requirements (setup 0.37 ns on clk_core and 0.75 ns on clk_gem,
hold 0.05 ns on both), a ``sky130_fd_sc_hd__buf_4`` driving every input, 20 fF on every output, a slew limit of
1.5 ns, a derate of 5% either way on cells and nets and 10% on the SRAMs, and clocks propagated through the block's
own trees. The input and output delays refer to the register nearest the mean clock arrival of the Clocks section,
through ``at_mean_arrival`` from the sign-off command's SDC helper, which the mode files source. The reset pins have
no hold check. A chip flow without that helper must name the clock alone, add the measured mean arrival to each input
delay and subtract it from each output delay.

With the timing model the chip needs none of these files for the block. The chip's SDC defines both clocks at the
chip's sources, declares them asynchronous and reads the block's arcs from the model. The block's files serve a flat
chip run on the block's netlist and parasitics, where the mode settings and the exceptions of the common file must be
carried over with their reasons.

Timing model and abstract
-------------------------

``make handoff`` writes the abstract and the timing models of the routed top with ``flow/scripts/block_views.tcl``,
one corner a session, and ``make views`` copies them into ``views/``, where they are committed. Sign-off compares the
committed copies with those that the hand-off writes from its own layout. The models are timed on the extraction
that sign-off uses, OpenROAD's extraction of the exported DEF with the kit's nominal cut resistances, which
``make view-parasitics-sora_lct`` writes for each corner. The figures below are read from the models of the 1.0
layout (``scripts/model_arcs.py``, with ideal edges at the pins and 20 fF outside each output).

=====================  ====================  ==========================  ==============================
model                  cells                 parasitics of the top       ``sora_match``
=====================  ====================  ==========================  ==============================
``sora_lct_slow``      ss, 1.60 V, 100 C     sign-off's, maximum RC      its slow model
``sora_lct_typical``   tt, 1.80 V, 25 C      sign-off's, nominal RC      its typical model
``sora_lct_fast``      ff, 1.95 V, -40 C     sign-off's, minimum RC      its fast model
=====================  ====================  ==========================  ==============================

All three read the SRAMs' typical views under the SDC's 10% derate, so every SRAM figure in them is an estimate.

Each model is one cell in one mode. It is written from the flow's SDC, which is the functional one with ``scan_en``
left free, so the clocks run at 12.475 and 24.95 ns, ``test_mode`` is 0 and the scan paths are timed at the
functional clocks. The input drivers are left out, so every arc starts at the pin. The model holds:

- setup and hold arcs from each clock to each input that it captures, referred to the edge at the block's clock pin,
- clock-to-output arcs (``rising_edge``) to each output, a late group and an early one,
- the insertion delay of each clock (``min_clock_tree_path``, ``max_clock_tree_path``), its minimum period and
  minimum pulse width,
- setup arcs from the reset pins to both clocks, into the reset synchronizers' first stages, and no hold arcs for
  them. The pins are asynchronous, and the chip need not time them.

It has no combinational arc, no arc in shift mode and no arc through an SRAM, since every port is registered. The
crossing bounds, which name the clock at their end, are left out of the model, and they bear only on paths inside
the block. The minimum periods come from the paths inside the block, SRAM paths among them, so they are estimates.

============================================  ==================  ==================  ==================
arc (ns)                                      slow                typical             fast
============================================  ==================  ==================  ==================
clk_core insertion, min to max                3.071 to 3.413      1.742 to 1.926      1.167 to 1.300
clk_gem insertion, min to max                 1.432 to 1.492      0.782 to 0.817      0.524 to 0.553
``gem_cluster``, ``gem_bc0`` setup, largest   0.011               -0.055              -0.085
``gem_cluster``, ``gem_bc0`` hold, largest    0.888               0.505               0.354
``stub_word`` setup, largest                  -0.485              -0.411              -0.386
``stub_strobe``, ``stub_bc0`` setup, largest  1.985               0.893               0.532
``stub_*`` hold, largest                      2.934               1.634               1.106
``lct_*`` clock to output                     4.438 to 5.695      2.449 to 3.116      1.642 to 2.021
``scan_in`` setup, largest                    0.790               0.416               0.198
``scan_in`` hold, largest                     2.547               1.408               0.945
``scan_out`` clock to output                  4.169 to 5.778      2.290 to 3.170      1.487 to 2.140
``scan_en`` setup, largest                    2.421               1.286               0.800
``scan_en`` hold, largest                     2.406               1.367               0.899
clk_core minimum period                       11.491              6.312               4.873
clk_gem minimum period                        7.537               4.145               2.805
============================================  ==================  ==================  ==================

The insertion delays and the clock-to-output arcs of the model are nominal, while its setup and hold arcs already
carry the SDC's derates on both the data and the clock side. The timing tool writes the earliest and the latest sink
of each clock without the 5% derates, and the arrivals of Clocks carry them. The model's minimum times 0.95 is the
earliest arrival measured from an ideal edge, and its maximum times 1.05 the latest, to within 1 ps at ss and
ff. For clk_core at ss, 3.071 ns gives 2.917 ns at an SRAM clk0 pin and 3.413 ns gives 3.584 ns against 3.583 ns at
the registers. At ff, 1.167 and 1.300 ns give 1.109 and 1.365 ns against 1.109 and 1.366 ns. The mean arrival, from
which the budgets count, lies midway between early and late and is therefore a nominal figure too (clk_core
3.310 ns at ss and 1.253 ns at ff, clk_gem 1.464 and 0.541 ns, all from an ideal edge). The chip balances its tree
to that mean.

The chip's timing must apply its own derates to the model's clock-to-output arcs and none to its setup and hold arcs,
as ``set_timing_derate`` does without ``-cell_check``. With 5% either way on the model's delays, a chip run on the model
gives the block's flat sign-off figures to within 6 ps on every port compared, at ss and ff.

The models handed off with release 1.0 were timed on the router's own extraction, which puts the clock trees 0.11 to
0.12 ns (ss) and 0.07 to 0.09 ns (ff) earlier than sign-off's. Against sign-off, their hold arcs are up to 0.20 ns (ss) and 0.10 ns
(ff) too small and their clock-to-output arcs up to 0.22 ns and 0.12 ns too early, both on the optimistic side for
the chip. Together with the derates above, this made the 0.28 ns (ss) and 0.15 ns (ff) between the 1.0 model's
insertion and the measured arrivals. Those models must be replaced by the ones above, which are timed on the same
1.0 layout. The 1.0 layout, its abstract and its GDS are unchanged.

The hold arcs are large because the block's clock tree delays capture by its insertion delay. A source clocked at
the chip's root without a matching delay would break hold at the block's inputs, so the chip balances its tree to
the block's insertion as the budgets assume.

The abstract ``views/sora_lct.lef`` gives the outline (CLASS BLOCK, 2,790.72 x 1,860.48 um), the 395 signal pins
on met3 with their antenna areas, VDD and VSS as met5 pins on the straps above, and obstructions on li1 to met5
over the whole outline.

The other hand-off views are build products in ``build/handoff/`` and are not kept in the repository.

=========  ==========================================================================================
view       content
=========  ==========================================================================================
GDS        merged layout, with ``sora_match`` and the SRAM layouts in place, without metal fill
netlist    routed gate-level Verilog of the top, and that of ``sora_match`` with its views in a folder
           of its own
SPEF       parasitics of the top at the maximum, nominal and minimum RC corners, from the extraction
           that sign-off times the block on
SDC        the three files of Constraints
=========  ==========================================================================================

A flat chip run also needs the partition's parasitics. The hand-off carries them beside the partition's views, at
the same three RC corners. Since release 1.2 they and the partition's own timing models are written on the
extraction that sign-off uses, from the partition's exported layout, as the top's are. In 1.0 and 1.1 they were the
router's own. The top's models above hold the partition's paths as sign-off times them.

Fill and density
----------------

The block is delivered without metal fill, and the GDS of p23 holds no fill layer. Sign-off ran the kit's main
KLayout deck (236 rules, no marker), which does not read fill. The kit's density rules were not run, because the
sign-off configuration does not ask for them: the clear-area density rules li1.pd.1d and m1.pd.1d to m5.pd.1d of
the kit's density deck. Chip assembly fills the block's outline with the rest of the die and runs the density rules
there.

Partition port budgets
----------------------

The match array is timed on its own, so its SDC carries the share of each boundary path that lies
in the top. Those shares come from the top's floorplan: the partition sits in the middle of the
east region, its west edge about 1.8 mm from the west pins and 0.1 to 1.5 mm from the lookup field's
data channels. Delays below are at ss, 1.60 V, 100 C, with 0.5 ns for a register's clock to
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
  the top is given 7.8 ns. The partition keeps 12.475 - 7.8 - 0.37 = 4.3 ns for its input buffers and
  the window register's load enable, which need about 1.5 ns.
- Stubs and controls. These leave registers in the west band and only cross the die. The route
  follows a row channel of the lookup field, so 1.8 mm (1.4 ns) is allowed, and the total is 2.2 ns.
  The budget of 4.5 ns leaves room for the detour at the channel mouths. Inside, the partition only
  registers them, so 7.6 ns is far more than it needs.
- Pairing outputs. They are registered in the partition and reach their pins in about 1.5 ns
  (clock to output, output buffer and up to 0.7 mm inside). The top then ranks the four pairings
  (about 2.5 ns for the compares of quality, distance and index), picks the complementary pairing
  (1 ns), forms the bend angle (1.2 ns) and registers the LCT table address. With 0.5 mm of route
  that is 5.3 ns, and the top gets 7.5 ns.
- Hold. Every minimum delay is 0 ns, as if the top launched or captured right at the partition's
  pins. This is the hard case for hold inside the partition, and the top's paths are longer.

In shift mode every port of both levels has 10 ns outside, a fifth of the 50 ns tester period. In p23 the
partition's port registers sat 0.148 ns ahead of the top's registers on the other side at ss, within the 0.3 ns
allowed, and flat timing across both levels left +0.962 ns of setup and +0.119 ns of hold over both modes and all
corners.
