p03, p04: sora_lct to detailed placement
========================================

The top was taken from its synthesized netlist (11,904 cells, 150,781 um2 of standard cells,
3,540 registers) with the partition's LEF and slow and fast views from run p02. The outline is
2790.72 x 1860.48 um for 242,186 um2 of cells in both levels.

Failure at the netlist (p03)
----------------------------

The first run, on an earlier netlist of the RTL, stopped when the netlist was read::

    [ERROR STA-0171] .../1_2_yosys.v line 12581, syntax error: expected a number, at '.'

The line was the partition's black box with its parameter, ``sora_match #(.COPAD_SLOTS(32'sh00000008))
u_match``. The layout's netlist reader takes no parameter on a cell, and a hardened block is
instantiated without an override in any case. The netlist of run p04 writes ``sora_match u_match``.

Placement (p04)
---------------

::

    setup worst slack, slow corner -0.226 ns
    setup total negative slack, slow corner -0.226 ns
    hold worst slack, fast corner 0.064 ns
    [INFO GPL-1019] Final overflow: 0.0987
    [INFO GRT-9041] The design will route. The tightest area, (1076.4, 979.8) (1104.0, 1007.4) um, asks
    for 120% of what detailed routing fills with ease; 1% of the die asks for over 100%, and what
    passes 115% adds up to 29 tracks.
    scan stitch: 18 synchronizer pairs kept together
    scan stitch: 3540 flops in 6 chains

The one failing endpoint is the partition's ``rst_n`` pin, reached from the ``test_mode`` port
(5.0 ns of input delay) through the reset synchronizer's bypass multiplexer and the reset buffer tree
(5.5 ns), against a setup of 1.86 ns in the partition's model. The flow's constraints leave
``test_mode`` free so that shift paths get hold repair. In the functional mode it is held at 0, and
the path from the synchronizer itself has 5.95 ns to spare. The worst functional endpoints are
``u_config.check_valid`` and ``u_copad.formed[7]`` at +0.83 ns.

The tightest routing area lies in the column gap between the lookup copies, level with bank 1,
where the address buses of copy 1's port 0 and copy 0's port 1 meet.

=====================  ==========  ===========
figure                 p03         p04
=====================  ==========  ===========
stage reached          netlist     detailed placement
setup WNS, slow (ns)   --          -0.226 (test_mode), +0.83 functional
hold WNS, fast (ns)    --          +0.064
utilization            --          49.5%
=====================  ==========  ===========

All 59 items of the floorplan check passed, among them the column gaps (69.9 um), the row
channels (142.4 um), the tables' outer channels (at least 40 um), every SRAM top edge on
6.9k + 0.8 um and the six chains (977 and 972 flops on clk_gem, 394 to 401 on clk_core). The early
sign-off on the placed DEF passed its five checks. Not checked yet: the tree, routing of the column
gap, flat timing across the partition, and the drop.
