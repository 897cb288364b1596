p62 to p68: release 1.4, a metal-only ECO on the routed 1.3 top
===============================================================

Release 1.4 adds STATUS[4] (ALIGN_LOST), moves ID to 0x5C7A03 and feeds the partition's clock pin from an earlier
net of the clk_core tree, all with spare cells and wiring on the routed top of release 1.3 (Sora-LCT specification,
Release 1.4 plan). Every cell of 1.3 keeps its master and place, and only mcon and met1 to met4 change. The
partition is 1.3's.

Runs
----

- p62 was the first layout of the plan, in a working build on the 1.3 release layouts, with the partition's feed
  moved to ``clknet_5_2_0_clk_core`` by routing that net again whole. Sign-off passed every check up to LVS (frozen,
  equiv, structure, routing, antenna, slack, clocks, power, ir, rtl, gatesim, lvs and the rest) and was stopped in
  DRC once the reading of the plan (R49) showed what the reroute did to the clock net.
- p63 is the layout of the release in a second working build: the level-5 net keeps its wires and gains a branch.
  Its sign-off passed every check but ``record`` (33 passed), since 1.4 had no row yet, and every own check of
  ``make eco-checks`` passed once the floorplan check counted a clocked spare (below).
- p64 is ``--record`` on p63's layout with the checks that give the main figures, which wrote the 1.4 rows of
  ``runs/signoff.csv``. Its goals failed there, as the frozen figures were not computed in that partial run.
- p65 and p66 are ``make signoff`` on a clean clone of the release commit, and p67 and p68 ``signoff run
  --release`` at both levels.

Release runs
------------

On a clean clone of the release commit ``7b7fba3``, with ``build/`` empty, ``make signoff`` (p65 and p66) ran 54
minutes and exited 0. p65 gave SIGNOFF PASS at ``sora_match`` (28 passed) with 1.3's figures (+0.970 ns setup,
+0.140 ns hold). The 1.3 top rebuilt and equalled the released layout (``make eco-base``), the ECO stage laid the
change out on it, and p66 gave SIGNOFF PASS at ``sora_lct_eco`` (34 passed, the ECO sign-off 31 minutes, DRC its
longest check at 1,857 s) with every figure of p63 to the last digit: setup +0.874 ns, hold +0.126 ns, shift +3.231
ns, skew 0.354 ns, ``power_mw`` 83.02, drop 0.301%, ``nets_rerouted`` 18, no cell added, removed, resized or moved,
16 of 16 planted faults caught. Every own check of ``make eco-checks`` passed: the flat target check at ss, tt and
ff (the partition's port registers +0.014, +0.023 and +0.016 ns from the top's), flat timing, both scan shift
simulations, the chain trace (chain 2 at 412), the mask list and its two bad cases, the li1 pad check and its bad
case, the cross check of the two benches, the spare check of the unused spares and the paths through the used
ones. The flat target check of p66, and the end of its sign-off:

::

   PASS clocks: ss_100C_1v60 u_match: insertion 1.910 ns at its clock pin, 500 port registers inside at 3.489 ns
        mean, 343 outside at 3.475 ns mean (3.379 to 3.731), skew +0.014 ns (limit 0.3)
   PASS clocks: tt_025C_1v80 u_match: insertion 1.103 ns at its clock pin, ... skew +0.023 ns (limit 0.3)
   PASS clocks: ff_n40C_1v95 u_match: insertion 0.742 ns at its clock pin, ... skew +0.016 ns (limit 0.3)

   PASS  frozen       7 of 7 items passed, 228 s
   PASS  lvs          12 of 12 items passed, 1091 s
   PASS  drc          3 of 3 items passed, 1857 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       16 of 16 items passed, 114 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sora_lct_eco: 34 passed

``signoff run --release`` on that build then gave SIGNOFF PASS at ``sora_match`` (p67, 28 passed) and at
``sora_lct_eco`` (p68, 34 passed, 19 of 19 planted faults caught), with the same figures; the rebuilt views and spare
maps equalled the committed ones and the record of ``runs/signoff.csv`` held (21 of 21 items).

Plan against the result
-----------------------

=======================================  ===========================  ===========================================
figure                                   plan (estimate)              1.4 (p63)
=======================================  ===========================  ===========================================
spares used                              5: inv_2, a22o_2, sdfrtp_1,  5, as planned, all in island 13 unit 0
                                         mux2_2, o22a_2
nets routed again                        17 and one branch (goal 27)  ``nets_rerouted`` 18
wire of those nets                       2,920 um, about +1,200 um    2,919 um to 4,126 um (+1,207 um), of which
                                                                      375 um the clock branch
setup through the change, ss             +1.09 ns                     +1.32 ns (into ``response[4]``)
hold through the change, ff              +0.34 ns (shift path)        +0.344 ns (ALIGN_LOST to gem_label[0])
partition pin, ss / tt / ff (ns)         1.556 / 0.927 / 0.655        1.910 / 1.104 / 0.742
partition late, ss / tt / ff (ns)        +0.13 / +0.08 / +0.05        +0.014 / +0.023 / +0.016
top setup, ss                            below +0.883 ns              +0.874 ns
=======================================  ===========================  ===========================================

The estimate runs on the placement's parasitics, which put the pin earlier than the routed clock wire does, and
took the move of the registers that talk to the partition from the mean of all registers. Those 343 registers did
not move (3.460 to 3.475 ns at ss), so the lateness came out smaller than the plan said, and well inside the 0.3 ns.

Before and after
----------------

=======================================  =======================  ========================  =====================
figure                                   1.3 (p56, p58)           1.4 (p63)                 source
=======================================  =======================  ========================  =====================
partition pin arrival, ss / tt / ff      2.322 / 1.332 / 0.893    1.910 / 1.104 / 0.742     flat timing
partition's port registers late,         +0.440 / +0.259 /        +0.014 / +0.023 /         flat target check
ss / tt / ff (ns, limit 0.3)             +0.171                   +0.016
setup, func ss                           +0.883 ns                +0.874 ns                 sign-off slack
hold, func ff                            +0.126 ns                +0.126 ns                 sign-off slack
setup, shift ss                          +3.232 ns                +3.231 ns                 sign-off slack
across the boundary: setup ss,           +1.327, +0.302, +0.302   +1.661, +0.255, +0.255    flat timing
hold ff func, hold ff shift (ns)
clock skew at the registers              0.257 ns                 0.354 ns                  sign-off clocks
SRAM clock pins to their registers, ss   0.268 ns                 0.368 ns (limit 0.5)      flat target check
SRAM paths at twice the arc              +1.283 ns                +1.236 ns                 review paths
``power_mw``                             83.01                    83.02                     sign-off power
static drop                              0.300%                   0.301%                    sign-off ir
DRC, LVS, antennas                       0, clean, 0              0, clean, 0               sign-off
cells added, removed, resized, moved     --                       0, 0, 0, 0                sign-off frozen
chain 2                                  411 flip-flops           412                       chain trace, scan
mask layers                              --                       mcon, met1, via, met2,    ``make eco-masks``
                                                                  via2, met3, via3, met4
=======================================  =======================  ========================  =====================

The skew at the registers grows from 0.257 to 0.354 ns, and the SRAM clock pins of copy 1 bank 1 come 0.10 ns later
against their registers. ``clknet_7_5_0_clk_core`` lost its branch of about 360 um to the partition's buffer, so its subtree
is clocked earlier, and ``clknet_5_2_0_clk_core`` gained 375 um and the buffer's input, so its 839 sinks are clocked
later. The setup margin falls by 0.009 ns for the same reason: the worst path is still 1.3's, from
``u_config.check_opcode[0]`` into the alignment's offset. Neither moves a limit: port skew is 0.204 ns against
0.5, and the worst SRAM pin 0.368 against 0.5.

Across the boundary, setup at ss rises from +1.327 to +1.661 ns and hold at ff falls from +0.302 to +0.255 ns in
both modes. The partition now launches and captures earlier, which helps paths out of it at setup and costs them at
hold, and costs paths into it at setup. The flat timing reports the worst figure of each kind, not the path.

The partition's feed
--------------------

In p62 the ECO stage routed ``clknet_5_2_0_clk_core`` again whole to reach the buffer: 1,476 um against 878 um, 183
um of it without the tree's non-default rule, and the level-6 inputs later by 0.05 to 0.14 ns with more slew. In
p63 the net keeps its wires and rule. A pin is placed on its met4 wire at (1,950.625, 1,176.0) um for the routing
session only, the branch is routed from it to the buffer as a net of its own under the same rule, with the net's
held wire cut for a window of 0.9 um around the pin, and the splice adds the branch's wiring to the net. The net now
has 1,253 um, of which 5.3 um is taper at pin access, and ``clknet_7_5_0_clk_core``, routed again without the branch,
771 um (1,130 um before, 10.4 um of taper at pin access).

The router first put an antenna diode on the branch, taking two filler cells out of its way, and the splice refused
the result, since cells were gone. The branch's own net reaches no driver in the routing session, so the router saw
an antenna violation. With ``-bridge_antennas`` it cures such a fault by metal alone: the branch runs 88 um on met2
under its met4, and the spliced layout has no antenna violation (sign-off antenna passes).

What failed on the way
----------------------

- The floorplan check of the ECO's layout stopped with a key error on the used spare flip-flop, which it had left
  out of the clock domains but found on chain 2. A spare whose clock has left its unit's tie net now counts as a
  scan flop (3,596 of 3,596 in the chains).
- The comparison of the two syntheses (``make`` target of release 1.1) ended undecided rather than different, as the
  new register has no partner in 1.3. Its diagnosis named the three changed points that the plan uses.

Not checked
-----------

Scan capture of the new flip-flop and test patterns for chain 2 at 412 are not run; only shift is simulated. The
GEM reset's setup window (R54) is stated, not simulated. The trial fix of 1.3 and the counter-clear mapping were not
run again.

Pictures
--------

``doc/sora_lct_eco_nets.png`` shows the rerouted nets and ``clknet_5_2_0_clk_core`` in orange over the band from the
partition's clock buffer (lower right) to island 13, and ``doc/sora_lct_eco_island.png`` island 13 with the five used
spares in green (``make picture-eco-1.4``, p63, reduced to 16 colours).
