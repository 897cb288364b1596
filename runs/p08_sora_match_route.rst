p08, p09: sora_match from the clock tree to sign-off
=====================================================

The placement of p06 (7,710 synthesized cells, 1,644 scan flops in two chains) was taken through the
clock tree, timing repair at both corners, global and detailed routing on met1 to met4, antenna
repair, filler cells and the GDS, and the whole sign-off was run on it. Every stage runs in seconds on
eight cores, so the whole flow from the netlist to the GDS and the views takes about 80 s.

Clock tree and repair
---------------------

The tree is built with a skew bound of 0.2 ns, since the tree builder otherwise spends skew on the
data paths. The constraints are read again once the tree stands, so that the port budgets count from
the registers' mean clock arrival, and setup and hold are then repaired with both corners loaded and
a hold margin of 0.15 ns. The shift paths get their hold repair there too, because the flow leaves
``scan_en`` free. ::

    [INFO CTS-0901]  Latency 1308.7 - 1394.3 ps, skew 85.6 ps, largest slew at a register 152.4 ps
    [INFO CTS-0018]     Created 181 clock buffers.
    set_input_delay 7.8000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {window_low[81]$_DFF_P_/CLK}] ...
    [INFO RSZ-0046] Found 310 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 25 hold buffers.
    setup worst slack, slow corner 0.883 ns
    hold worst slack, fast corner 0.150 ns

The worst of the 310 hold misses was 0.124 ns, on a removal check of ``rst_n``, whose minimum
input delay is 0 from the mean arrival like that of every other input.

Routing and antennas
--------------------

Global routing gives met1 to met4 60, 45, 20 and 15% of their tracks to pin access and the detailed
router. It ends with 64 gcell edges over that adjusted capacity and none over the real one.
Diodes go in on the global routes with a 30% margin below the ratio limits, and the flow's own repair
follows detailed routing. ::

    [INFO GRT-9011] Tightest area (317.4, 193.2) (345.0, 220.8) um: 103% of what detailed routing can fill
    [INFO GRT-0012] Found 4 antenna violations.            (global routes)
    [INFO GRT-0015] Inserted 2 diodes.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 110 antenna violations.          (detailed routes)
    [INFO GRT-0302] Inserted 110 jumpers for 110 nets.
    [INFO GRT-0012] Found 0 antenna violations.

The detailed routes showed far more antenna faults than the global ones. They were mended with
metal jumpers and one diode, and the detailed routing pass that followed ended with no violation.

The GDS is copied from the flow with its pin shapes drawn on metal (datatype 20) as well as on the
pin datatype, so that the top's wires reach into them.

Sign-off
--------

The first whole run (p08) failed on structure, and on record, which had no row yet::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 21 unread inputs not listed under [[allow]] what = "unread_input":
            stub_word[19], stub_word[20], stub_word[21], stub_word[22], stub_word[3] and 16 more

The match reads only the half-strip, quality and wire group of each stub. The cathode pattern bits
(``stub_word[6:3]``, ``[22:19]``) and the reserved anode bits (``[46:41]``, ``[62:57]``) end at the
boundary, and ``test_mode`` has nothing to bypass in the partition, because its reset arrives
synchronized and its clock gates open through ``scan_en``. They are listed under ``[[allow]]`` with
that reason. The figures were then recorded in ``runs/signoff.csv``.

p09 is the same flow from an empty work folder, which gave the same databases bit for bit, the three
timing views and the LEF, and the final whole sign-off.

=============================  ==========  ==========  ===========
figure                         p06 place   p08         p09
=============================  ==========  ==========  ===========
setup WNS, slow (ns)           +1.001      +0.880      +0.880
hold WNS, fast (ns)            +0.039      +0.138      +0.138
shift setup / hold (ns)        --          +35.11 /    +35.11 /
                                           +0.138      +0.138
clock skew / port skew (ns)    --          0.127 /     0.127 /
                                           0.068       0.068
router violations, DRC         --          0, 0        0, 0
antenna violations             --          0           0
static drop                    --          0.03%       0.03%
utilization                    59.3%       61.3%       61.3%
sign-off                       --          FAIL        PASS
=============================  ==========  ==========  ===========

Views
-----

Each Liberty view is written in a session of its own with one corner loaded, from the flow's SDC less
its ``set_driving_cell`` lines, on wires extracted with that corner's rules (maximum, nominal and
minimum RC). The clock-to-output of ``pair_match[0]`` at the smallest slew and load reads 2.20 ns slow,
1.15 ns typical and 0.74 ns fast. The abstract writer already puts antenna gate and diffusion areas
on every pin, so the script that adds them to pins without any had nothing to add.

Not checked
-----------

- Sign-off does not hold the timing views to the layout, and the top has not yet been timed with
  them or flat.
- No metal fill is drawn, and the density rules were not run.
- In one whole run the mutants check stopped at the start of a bench (``Text file busy``). It passed
  when run again alone, and in the final whole run.
