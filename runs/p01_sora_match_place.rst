p01, p02: sora_match to detailed placement
==========================================

The partition was taken from the synthesized netlist (7,812 cells, 91,405 um2, 1,644 registers)
through the floorplan, scan swap, pin placement, grid, scan stitch, timing-driven global placement,
repair and detailed placement, with the core at 407.56 x 448.80 um.

Failure at the pin plan (p01)
-----------------------------

The first run, on an earlier netlist of the RTL, stopped in the floorplan::

    Error: floorplan.tcl, 158 port cathode_strip[15] has no side in the pin plan

The pin script listed the partition's ports by name, from the plan, and the RTL's port list differs
from it (``cathode_strip`` in place of the stub pass-through, no candidate index). Since the data
flow puts every input on the west edge and every output on the east edge, the script now takes
``all_inputs`` and ``all_outputs`` and the floorplan check holds the sides by direction.

Placement (p02)
---------------

::

    setup worst slack, slow corner 1.035 ns
    hold worst slack, fast corner 0.039 ns
    [INFO GPL-1019] Final overflow: 0.0998
    [INFO GRT-9041] The design will route. The tightest area, (234.6, 358.8) (262.2, 386.4) um, asks
    for 103% of what detailed routing fills with ease; 0% of the die asks for over 100%
    scan stitch: 1644 flops in 2 chains
    scan enable tree: 1650 scan enables and 0 other loads behind 64 buffers, 2 on scan_en

The worst path runs from the window register through a seven-stage carry chain of ``fa_2`` cells
(0.75 ns each) into ``compare_match``. The two chains hold 822 flops each, with no synchronizer.

=====================  ==========  ===========
figure                 p01         p02
=====================  ==========  ===========
stage reached          floorplan   detailed placement
setup WNS, slow (ns)   --          +1.035
hold WNS, fast (ns)    --          +0.039
utilization            --          58.9%
=====================  ==========  ===========

Utilization rose from 50% at synthesis to 58.9%: scan flops, the port buffers and the placer's
repair. The tree, hold repair and routing will add more, so the margin to about 68% is thin if the
RTL grows. The early sign-off on the placed DEF passed its five checks (lock, placement taps,
exceptions, constrained, sdc). Not checked yet: clock tree, routing, antennas and the drop.
