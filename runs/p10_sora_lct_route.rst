p10 to p13: sora_lct from the clock tree to sign-off
=====================================================

The top (12,293 synthesized cells, 3,586 scan flops) was taken from its placement through the clock
tree, timing repair at both corners, global and detailed routing on met1 to met4, antenna repair,
decap, filler cells and the GDS, with the partition's routed views of run p09. The flow runs through
``make layout-sora_lct``, which leaves the partition's own rules alone, and takes about two minutes
on eight cores from the netlist to the GDS. A whole sign-off run of the top takes 32 minutes, most
of it in DRC and LVS.

Clock tree (p10)
----------------

Three trees were built on the same placement and timed at the slow corner with placement parasitics.

===================================  ==================  =========================================
tree                                 register latency    macro clock pins against the registers
===================================  ==================  =========================================
macros left in the tree              5.37 to 5.43 ns     SRAMs -0.18 to +0.09 ns, partition about
                                                         -0.2 ns, both against the mean of all
all macro clock pins taken off       3.82 to 3.87 ns     --
partition pin alone taken off        3.77 to 3.80 ns     SRAMs -0.35 to +0.16 ns against the
                                                         registers that talk to each SRAM
===================================  ==================  =========================================

The tree builder balanced the partition by the insertion delay in its model (1.21 to 1.32 ns), and
since no tree net passes near the partition's clock pin it delayed every register by 1.6 ns to do
so. It clocked the SRAMs with the registers next to them, better than hanging their pins on the
nearest register net afterwards, which left them up to 0.53 ns late because most registers beside
the SRAMs sit behind clock gates. So only the partition's clock pin is taken off before the tree
(``cts_detach_macros.tcl``). Afterwards (``cts_repair_sora_lct.tcl``) a buffer beside that pin is
fed from the ungated net, among the five nearest, that brings the partition's registers closest to
the top's mean arrival, and each SRAM pin more than 0.15 ns off the registers that talk to its SRAM
gets a buffer of its own the same way. The constraints are then read again for the port budgets and
timing is repaired. The row p10 gives the tree of that flow with placement parasitics::

    clk_core registers: mean 3.614 ns at the slow corner
    u_match/clk_core fed by a buffer of its own, -0.001 ns from its aim
    u_lookup.gen_copy\[0\].gen_bank\[0\].u_ram.u_macro/clk1   3.483  -0.115 ...
    u_match/clk_core                                          3.598  -0.011 ...

On the routed layout of p13, extracted with the maximum and minimum RC rules, the registers of
``clk_core`` have a mean latency of 4.09 ns at the slow corner and 1.48 ns at the fast one. The SRAM
clock pins lie within -0.29 and +0.30 ns (slow) and -0.10 and +0.05 ns (fast) of the mean of the
registers that talk to each SRAM, and the partition's registers, counted with their insertion delay,
within -0.12 and -0.04 ns.

Routing (p11)
-------------

Global routing leaves met1 to met4 60, 45, 20 and 15% of their tracks to pin access. It ends with no
edge over the real capacity, but the column gap between the lookup copies, level with bank 1, asks
for 126 to 128% of what the detailed router fills with ease. 139 of the 216 nets that cross that
bank's height are SRAM read data on their way to the read multiplexers: port 1 of bank 2 (top
channel) and port 0 of bank 0 (bottom channel) are alone in their channels, and the multiplexers
sit with the other two banks. The detailed router cleared it in 18 s with no violation.

Diodes and repeaters from ``repair_antennas`` on the global routes took setup from +0.22 to
-1.67 ns (LCT table 1 ``din0[2]`` behind a net of 0.58 pF), so antennas are left to the repair after
detailed routing, which bridges with metal. The first sign-off of the routed top (slack, clocks,
electrical and the layout checks) passed slack at +0.518 / +0.095 ns and the static drop at 0.38%,
and failed on two points::

    fail capacitance/func/ss_100C_1v60: worst u_lookup.gen_copy[1].gen_bank[0].u_ram.u_macro/dout0[1]
         28.33 fF (at most 27.56)
    fail nets: 6 nets break an antenna rule: _3223_ on met3 at u_match/copad_valid[5] (ratio 2329.78,
         at most 400.00) and 5 more

Repairs (p12, p13)
------------------

From p12 on the floorplan step applies the approved cell list before its own timing repair, which
changed the placement a little.

- Routed load. ``repair_routed_timing`` repairs timing and limits on wires extracted with the slow
  corner's rules after detailed routing, and routes the changed nets again.
- Partition inputs. The partition's abstract gives up to 2,300 times an input's gate area of its own
  met3 side area, which sign-off's check adds to the top's wire and the router's check leaves out.
  One diode per pin left ``copad_valid[5]`` at 3,166 of 2,774. Each of the 290 signal inputs now has
  a ``buf_4`` beside its pin, whose diffusion allows about 2,950 on a net of a few microns. These
  inputs had over 1.7 ns of setup slack.
- SRAM select net. Nets that ``test_mode`` holds constant get no slew in the repairs, and one came to
  1.62 ns in sign-off. The repair after routing frees ``test_mode`` for a pass of ``repair_design``
  with 15% in hand.
- Decap. 200 pF of decap cells (about 5,000) go into free rows where the vectorless drop is deepest,
  before detailed routing.

The whole sign-off of p12 failed on one antenna net and on record, which had no row for the top yet::

    fail nets: 1 nets break an antenna rule: net2042 on met4 at
         u_lookup.gen_copy[0].gen_bank[0].u_ram.u_macro/addr1[0] (ratio 6160.40, at most 400.00)

The router had put a via under that met4 pin in the strip along the SRAM's north edge that its
obstructions leave free on met3, and sign-off's check found no diffusion on the pin, while the
router's check found the driver's (2,068 of 3,313). With the same via moved just outside the
outline in a copy of the DEF, sign-off's check passes. For p13 met1 to met3 are closed over each
SRAM but for the strips of its met3 pins along the west and east edges, so that the met4 pins are
reached from outside. The whole sign-off of p13 passed, and its figures are recorded in
``runs/signoff.csv``.

=============================  ==========  ==========  ==========
figure                         p11         p12         p13
=============================  ==========  ==========  ==========
setup WNS, slow (ns)           +0.518      +0.525      +0.714
hold WNS, fast (ns)            +0.095      +0.133      +0.135
shift setup / hold (ns)        --          --          +3.096 /
                                                       +0.135
register latency, slow (ns)    --          --          4.24
port skew, slow (ns)           --          --          0.135
router violations, DRC         0, --       0, 0        0, 0
antenna nets                   6           1           0
slew / load misses             0 / 1       0 / 0       0 / 0
static drop                    0.38%       --          0.39%
sign-off                       subsets     FAIL        PASS
=============================  ==========  ==========  ==========

Not checked
-----------

- Flat timing across the partition: the top is timed by the partition's Liberty views, and the
  SRAM paths rest on typical-only views, so every slack above is an estimate.
- No metal fill is drawn, and the density rules were not run.
- The top reads the partition's views and GDS of run p09. A new partition run calls for a new top run.
