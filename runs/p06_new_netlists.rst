p06, p07: both levels on the next netlists
==========================================

After RTL changes in the alignment, configuration, FIFO and lookup units, both levels were placed
again with the flow of p02 and p04 (gaps back at 70 um). The partition now has 7,710 cells
(92,009 um2) and the top 11,980 (152,260 um2 of standard cells). Both levels together come to
244,269 um2, 0.9% over the outline's 242,186 um2, so the outline stays.

::

    sora_match: setup worst slack, slow corner 1.001 ns
    sora_match: [INFO GRT-9041] The design will route. The tightest area, (317.4, 193.2) (345.0, 220.8)
                um, asks for 105% of what detailed routing fills with ease
    sora_lct:   setup worst slack, slow corner -0.551 ns
    sora_lct:   u_match/rst_n (sora_match)  9.83  10.38  -0.55 (VIOLATED)
    sora_lct:   u_match/copad_data[60] (sora_match)  11.57  11.08  0.49 (MET)
    sora_lct:   [INFO GRT-9041] The design will route. The tightest area, (1628.4, 621.0) (1656.0,
                648.6) um, asks for 118% of what detailed routing fills with ease; 3% of the die asks
                for over 100%, and what passes 115% adds up to 62 tracks.
    scan stitch: 17 synchronizer pairs kept together
    scan stitch: 3546 flops in 6 chains

===============================  ===========  ===========
figure                           p04          p07
===============================  ===========  ===========
setup WNS, slow (ns)             -0.226       -0.551
worst functional endpoint (ns)   +0.83        +0.49
tightest area                    120%         118%
tracks over 115%                 29           62
===============================  ===========  ===========

The worst endpoint of the top is again the partition's ``rst_n``, reached from the ``test_mode``
port through the reset synchronizer's bypass multiplexer (``_5294_``) and the reset tree. Over
p04, p05 and p07 it ranged from -0.23 to -1.53 ns while the functional endpoints stayed between
+0.49 and +0.87 ns. The flow's constraints leave ``test_mode`` free with 5.0 ns of input delay,
while both sign-off modes hold it by case analysis, so this path exists only in the flow. Timing
``test_mode`` as a static input in the flow's constraints would take it out; ``scan_en`` must stay
free for the shift paths' hold repair.

The worst functional endpoint is now a copad data pin of the partition (+0.49 ns). The crowded spot
moved from the column gap to the port-1 channel between banks 0 and 1 of copy 1, about 110 um from
its east mouth.

Not checked: the tree, routing, and the partition's views after its own routing.
